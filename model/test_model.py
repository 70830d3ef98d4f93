#!/usr/bin/env python3
# =============================================================================
# test_model.py: self-test of the reference model
# =============================================================================

import random
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dlx_codes import (
    BCH_GENERATOR, FRAME_BITS, LEGAL_WIDTHS, POISON_SYMBOL, bch_decode, bch_encode,
    bch_syndromes, codeword_symbols, rs_encode, rs_single_symbol_correct, rs_syndromes,
    secded_check, secded_encode,
)
from dlx_frame import (
    POISON_LINE, Frame, beat_codewords, line_beats, parse_frame, poison_marker,
)
from dlx_link import CLAIMED, FREE, PRESENT, ProtocolError, Receiver

REPOSITORY = Path(__file__).resolve().parents[1]


# -----------------------------------------------------------------------------
# Frame generators
# -----------------------------------------------------------------------------

def random_frame(rng, number):
    commands = [rng.getrandbits(120) << 8 | rng.randrange(0xFF) if rng.random() < 0.7 else None
                for _ in range(3)]
    line = [rng.randrange(256) for _ in range(64)] if rng.random() < 0.8 else None
    return Frame(number, commands, line)


def flip(value, positions):
    for p in positions:
        value ^= 1 << p
    return value


def failing_copy(rng, encoded, width=64, header_errors=(), want_number=None):
    """A received copy with more than t errors that the decoder rejects."""
    for _ in range(200):
        count = rng.randrange(14, 24)
        positions = rng.sample(range(13, FRAME_BITS), count) + list(header_errors)
        received = flip(encoded, positions)
        result = bch_decode(received, width)
        if not result.failed:
            continue
        if want_number is not None and result.number != want_number:
            continue
        return received
    raise AssertionError("no failing copy found")


def released_numbers(receiver):
    return list(receiver.acks)


# -----------------------------------------------------------------------------
# BCH code
# -----------------------------------------------------------------------------

def test_generator_matches_rtl_package():
    text = (REPOSITORY / "rtl" / "dlx_gf_pkg.sv").read_text()
    match = re.search(r"BCH_GENERATOR = 111'h([0-9a-f]+);", text)
    assert match, "generator not found in the package"
    assert int(match.group(1), 16) == BCH_GENERATOR
    assert BCH_GENERATOR.bit_length() - 1 == 110


def test_codeword_has_zero_syndromes_at_every_width():
    rng = random.Random(1)
    for _ in range(4):
        encoded = random_frame(rng, rng.randrange(256)).encode()
        for width in LEGAL_WIDTHS:
            assert not any(bch_syndromes(encoded, width)[1:])


def test_round_trip_up_to_t_errors():
    rng = random.Random(2)
    for width in LEGAL_WIDTHS:
        for errors in range(11):
            for _ in range(3):
                encoded = random_frame(rng, rng.randrange(256)).encode()
                positions = rng.sample(range(FRAME_BITS), errors)
                result = bch_decode(flip(encoded, positions), width)
                assert not result.failed, (width, errors)
                assert result.output == encoded, (width, errors)
                assert result.corrected_bits == errors
                assert sorted(result.positions) == sorted(positions)


def test_errors_in_parity_and_last_bits():
    rng = random.Random(3)
    encoded = random_frame(rng, 7).encode()
    positions = [1023, 1022, 914, 913, 0, 512, 255, 256, 767, 768]
    for width in LEGAL_WIDTHS:
        result = bch_decode(flip(encoded, positions), width)
        assert not result.failed and result.output == encoded


def test_beyond_t_detection_rate():
    rng = random.Random(4)
    trials = 150
    for errors in (11, 12):
        detected = 0
        for n in range(trials):
            width = LEGAL_WIDTHS[n % len(LEGAL_WIDTHS)]
            encoded = random_frame(rng, rng.randrange(256)).encode()
            result = bch_decode(flip(encoded, rng.sample(range(FRAME_BITS), errors)), width)
            if result.failed:
                detected += 1
            else:
                assert result.output != encoded
        print(f"    {errors} errors: {detected} of {trials} detected")
        assert detected == trials


def test_same_outcome_at_every_width():
    rng = random.Random(5)
    for errors in (3, 10, 11, 16):
        encoded = random_frame(rng, 9).encode()
        received = flip(encoded, rng.sample(range(FRAME_BITS), errors))
        outcomes = {(r.failed, r.output, r.corrected_bits)
                    for r in (bch_decode(received, width) for width in LEGAL_WIDTHS)}
        assert len(outcomes) == 1, errors


def test_detect_only_fails_any_error():
    rng = random.Random(6)
    encoded = random_frame(rng, 3).encode()
    assert not bch_decode(encoded, 64, correct_enable=False).failed
    result = bch_decode(flip(encoded, [100]), 64, correct_enable=False)
    assert result.failed and result.output == flip(encoded, [100])


# -----------------------------------------------------------------------------
# Sequence check
# -----------------------------------------------------------------------------

def test_secded_clean_and_single_errors():
    for number in range(256):
        header = secded_encode(number)
        assert secded_check(header) == (True, number)
        for k in range(13):
            assert secded_check(header ^ (1 << k)) == (True, number), (number, k)


def test_secded_double_errors_fail_with_raw_number():
    for number in range(256):
        header = secded_encode(number)
        for a in range(13):
            for b in range(a + 1, 13):
                damaged = header ^ (1 << a) ^ (1 << b)
                assert secded_check(damaged) == (False, damaged & 0xFF)


def test_secded_triple_errors_can_miscorrect():
    wrong = 0
    total = 0
    header = secded_encode(0x5A)
    for a in range(13):
        for b in range(a + 1, 13):
            for c in range(b + 1, 13):
                ok, number = secded_check(header ^ (1 << a) ^ (1 << b) ^ (1 << c))
                total += 1
                if ok and number != 0x5A:
                    wrong += 1
    print(f"    triple header errors passing with a wrong number: {wrong} of {total}")
    assert wrong > 0


# -----------------------------------------------------------------------------
# Drain code
# -----------------------------------------------------------------------------

def test_rs_codewords_and_single_symbol_correction():
    rng = random.Random(7)
    for _ in range(200):
        data = [rng.randrange(256) for _ in range(8)]
        codeword = rs_encode(data)
        assert rs_syndromes(codeword) == (0, 0)
        position = rng.randrange(10)
        damaged = list(codeword)
        damaged[position] ^= rng.randrange(1, 256)
        status, fixed = rs_single_symbol_correct(damaged)
        assert status == "corrected" and fixed == codeword


def test_rs_poison_is_always_flagged():
    rng = random.Random(8)
    for _ in range(1000):
        data = [rng.randrange(256) for _ in range(8)]
        poisoned = rs_encode(data, poison=True)
        assert poisoned[8] == rs_encode(data)[8] ^ POISON_SYMBOL
        assert poisoned[9] == rs_encode(data)[9] ^ POISON_SYMBOL
        status, _ = rs_single_symbol_correct(poisoned)
        assert status == "uncorrectable"


def test_rs_poison_with_one_symbol_error():
    poisoned = rs_encode([0] * 8, poison=True)
    flagged = 0
    total = 0
    for position in range(10):
        for value in range(1, 256):
            damaged = list(poisoned)
            damaged[position] ^= value
            status, _ = rs_single_symbol_correct(damaged)
            total += 1
            if status == "uncorrectable":
                flagged += 1
    print(f"    poisoned codeword plus one symbol error: {flagged} of {total} flagged")
    assert flagged < total


def test_line_beat_layout():
    line = list(range(64))
    beats = line_beats(line)
    for b, beat in enumerate(beats):
        low, high = beat_codewords(beat)
        assert codeword_symbols(low)[:8] == line[16 * b:16 * b + 8]
        assert codeword_symbols(high)[:8] == line[16 * b + 8:16 * b + 16]
        assert beat < 1 << 160


# -----------------------------------------------------------------------------
# Frame fields
# -----------------------------------------------------------------------------

def test_frame_fields_round_trip():
    rng = random.Random(9)
    for number in (0, 1, 127, 255):
        frame = random_frame(rng, number)
        encoded = frame.encode()
        parsed_number, commands, line = parse_frame(encoded)
        assert parsed_number == number
        assert commands == frame.commands
        assert line == frame.line
        assert (encoded >> 17) & 1 == 0


def test_poison_marker_command():
    assert poison_marker(0x3C) == 0x3CFF
    assert poison_marker(0x3C) >> 16 == 0


# -----------------------------------------------------------------------------
# Protocol cases
# -----------------------------------------------------------------------------

def link_up_receiver(**options):
    receiver = Receiver(**options)
    receiver.set_link_enable()
    receiver.quiet_elapsed()
    return receiver


def test_release_in_order_from_any_arrival_order():
    rng = random.Random(10)
    receiver = link_up_receiver()
    frames = [random_frame(rng, n) for n in range(12)]
    order = list(range(12))
    rng.shuffle(order)
    for n in order:
        receiver.deliver(frames[n].encode())
    assert released_numbers(receiver) == list(range(12))
    expected_commands = [(n, c) for n in range(12) for c in frames[n].commands if c is not None]
    assert receiver.commands == expected_commands
    expected_lines = [(n, line_beats(frames[n].line), False) for n in range(12) if frames[n].line]
    assert receiver.lines == expected_lines


def test_idle_link_loses_nothing():
    rng = random.Random(11)
    receiver = link_up_receiver()
    frames = [random_frame(rng, n) for n in range(11)]
    for n in range(10):
        receiver.deliver(frames[n].encode())
    assert receiver.head == 10
    assert not receiver.stall_running()
    try:
        receiver.stall_expire()
        raise AssertionError("stall timer expired on an idle link")
    except ProtocolError:
        pass
    receiver.deliver(frames[10].encode())
    assert released_numbers(receiver) == list(range(11))
    assert receiver.counters["poison"] == 0 and receiver.naks == []


def test_poisoned_slot_does_not_take_a_good_replay():
    rng = random.Random(12)
    receiver = link_up_receiver()
    frame0 = random_frame(rng, 0)
    encoded0 = frame0.encode()
    for _ in range(3):
        receiver.deliver(failing_copy(rng, encoded0))
    assert receiver.naks == [0, 0, 0]
    assert receiver.slot(0).attempts == 3
    receiver.deliver(random_frame(rng, 1).encode())
    assert receiver.stall_running()

    # Good replay claims, the timer expires under the claim, the replay resolves
    replay = receiver.arrive(encoded0)
    receiver.claim(replay)
    assert receiver.slot(0).state == CLAIMED
    receiver.stall_expire()
    assert receiver.slot(0).state == CLAIMED
    receiver.resolve(replay)
    assert released_numbers(receiver) == [0, 1]
    assert receiver.counters["poison"] == 0
    assert receiver.commands[:len([c for c in frame0.commands if c is not None])] == \
        [(0, c) for c in frame0.commands if c is not None]


def test_refusal_waits_for_a_failing_claim_of_head():
    rng = random.Random(21)
    receiver = link_up_receiver()
    encoded0 = random_frame(rng, 0).encode()
    receiver.deliver(random_frame(rng, 1).encode())
    assert receiver.stall_running()

    # Each copy claims head and fails unidentified, and each expiry meets
    # the claim, so every refusal waits for the copy to resolve
    for attempt in range(4):
        copy = receiver.arrive(failing_copy(rng, encoded0, header_errors=(8, 11), want_number=0))
        receiver.claim(copy)
        assert receiver.slot(0).state == CLAIMED
        receiver.stall_expire()
        assert receiver.slot(0).attempts == attempt
        receiver.resolve(copy)
    assert receiver.naks == [0, 0, 0]
    assert released_numbers(receiver) == [0, 1]
    assert receiver.lines[0] == (0, line_beats(POISON_LINE, poison=True), True)


def test_fourth_failure_poisons_and_late_replay_is_discarded():
    rng = random.Random(13)
    receiver = link_up_receiver()
    encoded0 = random_frame(rng, 0).encode()
    receiver.deliver(Frame(1).encode())
    for _ in range(4):
        receiver.deliver(failing_copy(rng, encoded0))
    assert receiver.naks == [0, 0, 0]
    assert released_numbers(receiver) == [0, 1]
    assert receiver.lines == [(0, line_beats(POISON_LINE, poison=True), True)]
    assert receiver.commands == [(0, poison_marker(0))]
    receiver.deliver(encoded0)
    assert receiver.counters["discard"] == 1
    assert released_numbers(receiver) == [0, 1]


def test_last_frame_sent_is_not_poisoned_without_proof():
    rng = random.Random(21)
    receiver = link_up_receiver()
    encoded0 = random_frame(rng, 0).encode()
    for _ in range(5):
        receiver.deliver(failing_copy(rng, encoded0))
    assert receiver.naks == [0] * 5
    assert receiver.slot(0).state == FREE
    receiver.deliver(encoded0)
    assert released_numbers(receiver) == [0] and receiver.counters["poison"] == 0


def test_turned_away_neighbour_gets_a_nak():
    rng = random.Random(14)
    receiver = link_up_receiver()
    for n in range(4):
        receiver.deliver(random_frame(rng, n).encode())
    encoded4 = random_frame(rng, 4).encode()
    encoded5 = random_frame(rng, 5).encode()
    bad4 = failing_copy(rng, encoded4, header_errors=[0], want_number=5)
    assert secded_check(bad4 & 0x1FFF) == (True, 4)

    first = receiver.arrive(bad4)
    receiver.claim(first)
    assert receiver.slot(5).state == CLAIMED
    second = receiver.arrive(encoded5)
    receiver.claim(second)
    receiver.resolve(second)
    assert receiver.slot(5).turned_away
    receiver.resolve(first)
    assert receiver.naks == [4, 5]
    assert receiver.slot(5).attempts == 0
    assert receiver.slot(4).attempts == 1

    receiver.deliver(encoded4)
    receiver.deliver(encoded5)
    assert released_numbers(receiver) == list(range(6))


def test_ack_is_255_after_reset_and_link_waits_for_enable():
    rng = random.Random(15)
    receiver = Receiver()
    assert receiver.ack == 255 and not receiver.link_up
    try:
        receiver.quiet_elapsed()
        raise AssertionError("link rose without LINK_EN")
    except ProtocolError:
        pass
    assert receiver.deliver(random_frame(rng, 0).encode()) is None
    assert receiver.counters["down"] == 1

    receiver.set_link_enable()
    receiver.quiet_elapsed()
    for n in range(3):
        receiver.deliver(random_frame(rng, n).encode())
    assert receiver.ack == 2

    # Core reset in mid-traffic
    in_flight = receiver.arrive(random_frame(rng, 3).encode())
    receiver.claim(in_flight)
    receiver.reset()
    receiver.resolve(in_flight)
    assert receiver.ack == 255 and receiver.head == 0 and not receiver.link_up
    assert all(slot.state == FREE for slot in receiver.slots)
    receiver.set_link_enable()
    receiver.quiet_elapsed()
    receiver.deliver(random_frame(rng, 0).encode())
    assert receiver.ack == 0


def test_unidentified_failure_reaches_poison_through_the_timer():
    rng = random.Random(16)
    receiver = link_up_receiver()
    encoded0 = random_frame(rng, 0).encode()
    receiver.deliver(random_frame(rng, 1).encode())
    for attempt in range(4):
        bad = failing_copy(rng, encoded0, header_errors=[0, 1])
        assert secded_check(bad & 0x1FFF)[0] is False
        receiver.deliver(bad)
        assert receiver.counters["unident"] == attempt + 1
        receiver.stall_expire()
    assert receiver.naks == [0, 0, 0]
    assert released_numbers(receiver) == [0, 1]
    assert receiver.lines[0][2] is True


def header_errors_naming(number, wrong):
    header = secded_encode(number)
    for a in range(13):
        for b in range(a + 1, 13):
            for c in range(b + 1, 13):
                if secded_check(header ^ (1 << a) ^ (1 << b) ^ (1 << c)) == (True, wrong):
                    return [a, b, c]
    raise AssertionError("no such header error")


def test_miscorrected_tag_never_poisons_an_unsent_number():
    rng = random.Random(20)
    receiver = link_up_receiver()
    encoded0 = random_frame(rng, 0).encode()
    errors = header_errors_naming(0, 1)
    for _ in range(5):
        bad = failing_copy(rng, encoded0, header_errors=errors)
        assert secded_check(bad & 0x1FFF) == (True, 1)
        receiver.deliver(bad)
    assert receiver.slot(1).state == FREE and receiver.slot(1).attempts == 3
    assert receiver.naks == [1] * 5
    assert released_numbers(receiver) == []

    # A later number shows that 1 was sent, so the next failure of 1 poisons it
    receiver.deliver(random_frame(rng, 2).encode())
    receiver.deliver(encoded0)
    assert receiver.stall_running()
    receiver.stall_expire()
    assert released_numbers(receiver) == [0, 1, 2]
    assert (1, poison_marker(1)) in receiver.commands


def test_repeated_nak_is_merged():
    rng = random.Random(17)
    receiver = link_up_receiver(auto_nak=False)
    encoded0 = random_frame(rng, 0).encode()
    receiver.deliver(failing_copy(rng, encoded0))
    receiver.deliver(failing_copy(rng, encoded0))
    assert receiver.send_nak() == 0
    assert receiver.send_nak() is None
    assert receiver.slot(0).attempts == 2


def test_failure_of_a_claimed_number_is_not_counted():
    rng = random.Random(18)
    receiver = link_up_receiver()
    encoded0 = random_frame(rng, 0).encode()
    good = receiver.arrive(encoded0)
    receiver.claim(good)
    receiver.deliver(failing_copy(rng, encoded0))
    assert receiver.slot(0).attempts == 0 and receiver.naks == []
    receiver.resolve(good)
    assert released_numbers(receiver) == [0]


def test_window_edge_and_duplicate_discard():
    rng = random.Random(19)
    receiver = link_up_receiver()
    receiver.deliver(random_frame(rng, 64).encode())
    assert receiver.counters["discard"] == 1
    receiver.deliver(random_frame(rng, 63).encode())
    assert receiver.slot(63).state == PRESENT
    receiver.deliver(random_frame(rng, 63).encode())
    assert receiver.counters["discard"] == 2
    assert receiver.slot(63).state == PRESENT and receiver.slot(0).state == FREE


# -----------------------------------------------------------------------------
# Runner without pytest
# -----------------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
