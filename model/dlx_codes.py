# =============================================================================
# dlx_codes.py: BCH, SEC-DED and RS(10,8) reference codes
# =============================================================================

from gen_gf_pkg import GF11_POLY, GF8_POLY, bch_generator, power_table

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

FRAME_BITS   = 1024
BCH_M        = 11
BCH_T        = 10
PARITY_BITS  = 110
INFO_BITS    = FRAME_BITS - PARITY_BITS
LEGAL_WIDTHS = (32, 48, 64, 80)

POISON_SYMBOL = 0xA5


# -----------------------------------------------------------------------------
# Galois fields
# -----------------------------------------------------------------------------

class GaloisField:
    def __init__(self, poly, bits):
        self.bits = bits
        self.order = (1 << bits) - 1
        self.exp = power_table(poly, bits)
        self.log = {v: i for i, v in enumerate(self.exp)}

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[(self.log[a] + self.log[b]) % self.order]

    def div(self, a, b):
        if b == 0:
            raise ZeroDivisionError("division by zero in GF")
        if a == 0:
            return 0
        return self.exp[(self.log[a] - self.log[b]) % self.order]

    def power(self, k):
        return self.exp[k % self.order]


GF11 = GaloisField(GF11_POLY, 11)
GF8 = GaloisField(GF8_POLY, 8)
BCH_GENERATOR = bch_generator(GF11.exp, GF11.log, BCH_T, BCH_M)


# -----------------------------------------------------------------------------
# Bit operations
# -----------------------------------------------------------------------------

def bit(value, i):
    return (value >> i) & 1


def reverse_bits(value, width):
    result = 0
    for i in range(width):
        if (value >> i) & 1:
            result |= 1 << (width - 1 - i)
    return result


def words_for(width):
    if width not in LEGAL_WIDTHS:
        raise ValueError(f"decode width {width} is not one of {LEGAL_WIDTHS}")
    return -(-FRAME_BITS // width)


def pad_for(width):
    return words_for(width) * width - FRAME_BITS


# -----------------------------------------------------------------------------
# BCH encoder
# -----------------------------------------------------------------------------

def poly_mod(dividend, divisor):
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


def bch_encode(info):
    """Frame value (frame bit i at value bit i) with parity bits 914..1023 filled in."""
    info &= (1 << INFO_BITS) - 1
    message = reverse_bits(info, INFO_BITS)
    remainder = poly_mod(message << PARITY_BITS, BCH_GENERATOR)
    frame = info
    for r in range(PARITY_BITS):
        if (remainder >> (PARITY_BITS - 1 - r)) & 1:
            frame |= 1 << (INFO_BITS + r)
    return frame


# -----------------------------------------------------------------------------
# BCH decoder
# -----------------------------------------------------------------------------

def extended_words(frame, width):
    """Decoder words of the frame extended with zero pad bits, word bit j = extended bit wW+j."""
    mask = (1 << width) - 1
    return [(frame >> (w * width)) & mask for w in range(words_for(width))]


def bch_syndromes(frame, width):
    length = words_for(width) * width
    odd = {}
    for j in range(1, 2 * BCH_T, 2):
        total = 0
        for i in range(FRAME_BITS):
            if (frame >> i) & 1:
                total ^= GF11.power(j * (length - 1 - i))
        odd[j] = total
    syndromes = [0] * (2 * BCH_T + 1)
    for j in range(1, 2 * BCH_T + 1):
        if j % 2:
            syndromes[j] = odd[j]
        else:
            syndromes[j] = GF11.mul(syndromes[j // 2], syndromes[j // 2])
    return syndromes


def berlekamp_massey(syndromes):
    """Error locator coefficients, lowest degree first, from S_1..S_2t."""
    locator = [1]
    previous = [1]
    degree = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(2 * BCH_T):
        discrepancy = syndromes[n + 1]
        for i in range(1, degree + 1):
            if i < len(locator):
                discrepancy ^= GF11.mul(locator[i], syndromes[n + 1 - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = GF11.div(discrepancy, previous_discrepancy)
        update = [0] * shift + [GF11.mul(scale, c) for c in previous]
        candidate = [
            (locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
            for i in range(max(len(locator), len(update)))
        ]
        if 2 * degree <= n:
            previous = locator
            degree = n + 1 - degree
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, degree


def chien_roots(locator, width):
    """Extended bit positions i whose X = alpha^(N'-1-i) is an inverse root of the locator."""
    length = words_for(width) * width
    roots = []
    for i in range(length):
        inverse = GF11.power(-(length - 1 - i))
        value = 0
        x_power = 1
        for coefficient in locator:
            value ^= GF11.mul(coefficient, x_power)
            x_power = GF11.mul(x_power, inverse)
        if value == 0:
            roots.append(i)
    return roots


class DecodeResult:
    def __init__(self, output, failed, corrected_bits, positions):
        self.output = output
        self.failed = failed
        self.corrected_bits = corrected_bits
        self.positions = positions

    @property
    def number(self):
        return self.output & 0xFF


def bch_decode(received, width=64, correct_enable=True):
    """Decode one frame at decode width W.

    The output is what the slice sends: a failed frame keeps the flips at the roots
    that the Chien pass found before the count mismatch was known, and none when
    the locator degree is above t or correction is off.
    """
    syndromes = bch_syndromes(received, width)
    if not any(syndromes[1:]):
        return DecodeResult(received, False, 0, [])
    if not correct_enable:
        return DecodeResult(received, True, 0, [])

    locator, degree = berlekamp_massey(syndromes)
    if degree > BCH_T or len(locator) - 1 != degree:
        return DecodeResult(received, True, 0, [])

    # Roots on pad bits are not counted, so such a frame fails
    roots = [i for i in chien_roots(locator, width) if i < FRAME_BITS]
    corrected = received
    for i in roots:
        corrected ^= 1 << i
    if len(roots) != degree:
        return DecodeResult(corrected, True, 0, roots)
    return DecodeResult(corrected, False, degree, roots)


# -----------------------------------------------------------------------------
# Sequence check, Hamming(12,8) plus overall parity
# -----------------------------------------------------------------------------

# Codeword position of data bit k and of check bit k
DATA_POSITIONS  = (3, 5, 6, 7, 9, 10, 11, 12)
CHECK_POSITIONS = (1, 2, 4, 8)


def secded_encode(number):
    """13 header bits: number in bits 0..7, checks c0..c3 in 8..11, overall parity in 12."""
    number &= 0xFF
    checks = 0
    for k in range(4):
        parity = 0
        for d, position in enumerate(DATA_POSITIONS):
            if position & (1 << k):
                parity ^= bit(number, d)
        checks |= parity << k
    overall = (bin(number).count("1") + bin(checks).count("1")) & 1
    return number | (checks << 8) | (overall << 12)


def secded_check(header):
    """Tag from the 13 header bits: (check_ok, number)."""
    positions = {}
    for d, position in enumerate(DATA_POSITIONS):
        positions[position] = bit(header, d)
    for k, position in enumerate(CHECK_POSITIONS):
        positions[position] = bit(header, 8 + k)
    syndrome = 0
    for position, value in positions.items():
        if value:
            syndrome ^= position
    overall = bin(header & 0x1FFF).count("1") & 1

    raw = header & 0xFF
    if syndrome == 0 and overall == 0:
        return True, raw
    if overall == 1:
        if syndrome == 0:
            return True, raw
        if syndrome <= 12:
            positions[syndrome] ^= 1
            number = sum(positions[p] << d for d, p in enumerate(DATA_POSITIONS))
            return True, number
        return False, raw
    return False, raw


def tag_value(check_ok, number):
    return (int(check_ok) << 8) | number


# -----------------------------------------------------------------------------
# Drain code, RS(10,8) over GF(2^8)
# -----------------------------------------------------------------------------

# gr(x) = x^2 + (1 + beta) x + beta
RS_G1 = 1 ^ GF8.power(1)
RS_G0 = GF8.power(1)


def rs_encode(data, poison=False):
    """Ten symbols D_0..D_7, P_1, P_0 for eight data symbols."""
    if len(data) != 8:
        raise ValueError("RS(10,8) takes eight data symbols")
    high = 0
    low = 0
    for symbol in data:
        feedback = symbol ^ high
        high = low ^ GF8.mul(feedback, RS_G1)
        low = GF8.mul(feedback, RS_G0)
    if poison:
        high ^= POISON_SYMBOL
        low ^= POISON_SYMBOL
    return list(data) + [high, low]


def rs_syndromes(symbols):
    """S0 = c(1) and S1 = c(beta), symbol s at degree 9 - s."""
    s0 = 0
    s1 = 0
    for s, value in enumerate(symbols):
        s0 ^= value
        s1 ^= GF8.mul(value, GF8.power(9 - s))
    return s0, s1


def rs_single_symbol_correct(symbols):
    """Memory-side single-symbol corrector: ('ok' | 'corrected' | 'uncorrectable', symbols)."""
    s0, s1 = rs_syndromes(symbols)
    if s0 == 0 and s1 == 0:
        return "ok", list(symbols)
    if s0 == 0 or s1 == 0:
        return "uncorrectable", list(symbols)
    degree = GF8.log[GF8.div(s1, s0)]
    if degree > 9:
        return "uncorrectable", list(symbols)
    fixed = list(symbols)
    fixed[9 - degree] ^= s0
    return "corrected", fixed


def codeword_value(symbols):
    return sum(value << (8 * s) for s, value in enumerate(symbols))


def codeword_symbols(value):
    return [(value >> (8 * s)) & 0xFF for s in range(10)]
