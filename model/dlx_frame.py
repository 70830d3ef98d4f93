# =============================================================================
# dlx_frame.py: frame fields, line beats and commands
# =============================================================================

from dlx_codes import bch_encode, codeword_value, rs_encode, secded_encode

# -----------------------------------------------------------------------------
# Field positions
# -----------------------------------------------------------------------------

SEQ_LO        = 0
CHECK_LO      = 8
SLOT_VALID_LO = 13
LINE_VALID    = 16
RESERVED      = 17
CMD_LO        = 18
CMD_BITS      = 128
CMD_SLOTS     = 3
LINE_LO       = 402
LINE_BITS     = 512
LINE_BYTES    = 64

BEAT_BITS      = 256
LINE_BEAT_BITS = 160
POISON_OPCODE  = 0xFF


# -----------------------------------------------------------------------------
# Frame build and parse
# -----------------------------------------------------------------------------

class Frame:
    def __init__(self, number, commands=(None, None, None), line=None):
        self.number = number & 0xFF
        self.commands = list(commands) + [None] * (CMD_SLOTS - len(commands))
        self.line = line

    def info(self):
        value = secded_encode(self.number)
        for k, command in enumerate(self.commands):
            if command is not None:
                value |= 1 << (SLOT_VALID_LO + k)
                value |= (command & ((1 << CMD_BITS) - 1)) << (CMD_LO + CMD_BITS * k)
        if self.line is not None:
            value |= 1 << LINE_VALID
            value |= line_value(self.line) << LINE_LO
        return value

    def encode(self):
        return bch_encode(self.info())


def line_value(line_bytes):
    if len(line_bytes) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    return sum(b << (8 * j) for j, b in enumerate(line_bytes))


def parse_frame(frame):
    """Fields of a corrected frame: number, commands by slot (None if not valid), line bytes or None."""
    commands = []
    for k in range(CMD_SLOTS):
        if (frame >> (SLOT_VALID_LO + k)) & 1:
            commands.append((frame >> (CMD_LO + CMD_BITS * k)) & ((1 << CMD_BITS) - 1))
        else:
            commands.append(None)
    line = None
    if (frame >> LINE_VALID) & 1:
        value = (frame >> LINE_LO) & ((1 << LINE_BITS) - 1)
        line = [(value >> (8 * j)) & 0xFF for j in range(LINE_BYTES)]
    return frame & 0xFF, commands, line


def header_bits(frame):
    return frame & 0x1FFF


def pcs_beats(frame):
    mask = (1 << BEAT_BITS) - 1
    return [(frame >> (BEAT_BITS * b)) & mask for b in range(4)]


# -----------------------------------------------------------------------------
# Drain output
# -----------------------------------------------------------------------------

def line_beats(line_bytes, poison=False):
    """Four 160-bit beats, codeword 2b in bits 79:0 and 2b+1 in bits 159:80."""
    codewords = [codeword_value(rs_encode(line_bytes[8 * k:8 * k + 8], poison)) for k in range(8)]
    return [codewords[2 * b] | (codewords[2 * b + 1] << 80) for b in range(4)]


def beat_codewords(beat):
    mask = (1 << 80) - 1
    return beat & mask, beat >> 80


def poison_marker(number):
    return POISON_OPCODE | ((number & 0xFF) << 8)


# A poisoned slot holds no trusted data, so its line is sent with zero data symbols.
POISON_LINE = [0] * LINE_BYTES
