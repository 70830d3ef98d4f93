# =============================================================================
# dlx_link.py: event model of reorder, replay and release
# =============================================================================

from dlx_codes import bch_decode, secded_check
from dlx_frame import POISON_LINE, line_beats, parse_frame, poison_marker

# -----------------------------------------------------------------------------
# Protocol sizes
# -----------------------------------------------------------------------------

SEQ_MODULUS  = 256
WINDOW       = 64
MAX_ATTEMPTS = 3

FREE     = "free"
CLAIMED  = "claimed"
PRESENT  = "present"
POISONED = "poisoned"

COUNTERS = (
    "frames", "corrected", "bits", "failed", "unident", "discard",
    "drop", "down", "nak", "poison", "released",
)


class ProtocolError(Exception):
    pass


class Slot:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = FREE
        self.attempts = 0
        self.turned_away = False
        self.nak_pending = False
        self.owner = None
        self.frame = None


class SliceFrame:
    """A frame held by a slice between the dispatcher and its last output word."""

    def __init__(self, generation, received, tag_ok, tag_number, result):
        self.generation = generation
        self.received = received
        self.tag_ok = tag_ok
        self.tag_number = tag_number
        self.result = result
        self.claimed = False
        self.claimed_number = None
        self.resolved = False

    @property
    def number(self):
        return self.result.number

    @property
    def failed(self):
        return self.result.failed


# -----------------------------------------------------------------------------
# Receiver
# -----------------------------------------------------------------------------

class Receiver:
    """Reorder and replay state of the top level, stepped by events instead of cycles.

    After every event the drain takes what it can (when drain_ready) and the NAK
    queue is emptied (when auto_nak), which is what the hardware does over the
    following cycles when nothing else happens.
    """

    def __init__(self, width=64, correct_enable=True, auto_nak=True):
        self.width = width
        self.correct_enable = correct_enable
        self.auto_nak = auto_nak
        self.drain_ready = True
        self.generation = 0
        self.lines = []
        self.commands = []
        self.naks = []
        self.acks = []
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.reset()

    # Core reset
    def reset(self):
        self.generation += 1
        self.head = 0
        self.slots = [Slot() for _ in range(WINDOW)]
        self.refusal_waiting = False
        self.link_enable = False
        self.link_up = False
        self.ack = SEQ_MODULUS - 1
        self.counters = dict.fromkeys(COUNTERS, 0)

    def set_link_enable(self):
        self.link_enable = True

    def quiet_elapsed(self):
        if not self.link_enable:
            raise ProtocolError("lnk_up cannot rise before LINK_EN is set")
        self.link_up = True

    # Window
    def in_window(self, number):
        return (number - self.head) % SEQ_MODULUS < WINDOW

    def slot(self, number):
        return self.slots[number % WINDOW]

    # Dispatcher and slice
    def arrive(self, received):
        if not self.link_up:
            self.counters["down"] += 1
            return None
        self.counters["frames"] += 1
        tag_ok, tag_number = secded_check(received & 0x1FFF)
        result = bch_decode(received, self.width, self.correct_enable)
        return SliceFrame(self.generation, received, tag_ok, tag_number, result)

    def drop_at_door(self):
        self.counters["drop"] += 1

    # Claim at the first word
    def claim(self, frame):
        if frame is None or frame.generation != self.generation:
            return
        number = frame.number
        slot = self.slot(number)
        if self.in_window(number) and slot.state == FREE:
            slot.state = CLAIMED
            slot.owner = frame
            frame.claimed = True
            frame.claimed_number = number
            return
        self.counters["discard"] += 1
        if self.in_window(number) and slot.state == CLAIMED:
            slot.turned_away = True

    # Resolve at the last word
    def resolve(self, frame):
        if frame is None or frame.generation != self.generation:
            return
        if frame.resolved:
            raise ProtocolError("frame resolved twice")
        frame.resolved = True

        head_claim = frame.claimed and frame.claimed_number == self.head
        if not frame.failed:
            if head_claim:
                self.refusal_waiting = False
            if frame.result.corrected_bits:
                self.counters["corrected"] += 1
                self.counters["bits"] += frame.result.corrected_bits
            if frame.claimed:
                slot = self.slot(frame.claimed_number)
                if slot.state != CLAIMED or slot.owner is not frame:
                    raise ProtocolError(f"slot {frame.claimed_number} changed under a claim")
                slot.state = PRESENT
                slot.owner = None
                slot.turned_away = False
                slot.frame = frame.result.output
            self._settle()
            return

        self.counters["failed"] += 1
        if frame.claimed:
            slot = self.slot(frame.claimed_number)
            if slot.state != CLAIMED or slot.owner is not frame:
                raise ProtocolError(f"slot {frame.claimed_number} changed under a claim")
            slot.state = FREE
            slot.owner = None
            if slot.turned_away:
                slot.turned_away = False
                self._queue_nak(frame.claimed_number)
        if frame.tag_ok:
            self._count_failure(frame.tag_number)
        else:
            self.counters["unident"] += 1
        if head_claim and self.refusal_waiting:
            self.refusal_waiting = False
            self._count_failure(self.head)
        self._settle()

    def deliver(self, received):
        """A frame that passes through a slice with nothing else in flight."""
        frame = self.arrive(received)
        self.claim(frame)
        self.resolve(frame)
        return frame

    def _count_failure(self, number):
        slot = self.slot(number)
        if not self.in_window(number) or slot.state != FREE:
            return
        if slot.attempts < MAX_ATTEMPTS:
            slot.attempts += 1
            self._queue_nak(number)
        elif self.sent_proof(number):
            slot.state = POISONED
        else:
            self._queue_nak(number)

    def sent_proof(self, number):
        """A later number of the window already received shows that the number was sent."""
        offset = (number - self.head) % SEQ_MODULUS
        return any(
            self.slot(self.head + k).state in (PRESENT, POISONED) for k in range(offset + 1, WINDOW)
        )

    # Head stall timer
    def stall_running(self):
        if self.slot(self.head).state in (PRESENT, POISONED):
            return False
        return any(
            self.slot(self.head + k).state in (PRESENT, POISONED) for k in range(1, WINDOW)
        )

    def stall_expire(self):
        if not self.stall_running():
            raise ProtocolError("the stall timer is not running")
        # A refusal that finds head claimed waits for the claim to resolve
        if self.slot(self.head).state == FREE:
            self._count_failure(self.head)
        elif self.slot(self.head).state == CLAIMED:
            self.refusal_waiting = True
        self._settle()

    # NAK queue
    def _queue_nak(self, number):
        self.slot(number).nak_pending = True

    def send_nak(self):
        for k in range(WINDOW):
            number = (self.head + k) % SEQ_MODULUS
            slot = self.slot(number)
            if slot.nak_pending:
                slot.nak_pending = False
                self.naks.append(number)
                self.counters["nak"] += 1
                return number
        return None

    # Release at head
    def release(self):
        slot = self.slot(self.head)
        if not self.drain_ready or slot.state not in (PRESENT, POISONED):
            return False
        if slot.state == POISONED:
            self.lines.append((self.head, line_beats(POISON_LINE, poison=True), True))
            self.commands.append((self.head, poison_marker(self.head)))
            self.counters["poison"] += 1
        else:
            _, commands, line = parse_frame(slot.frame)
            if line is not None:
                self.lines.append((self.head, line_beats(line), False))
            for command in commands:
                if command is not None:
                    self.commands.append((self.head, command))
        self.counters["released"] += 1
        self.refusal_waiting = False
        slot.clear()
        self.ack = self.head
        self.acks.append(self.head)
        self.head = (self.head + 1) % SEQ_MODULUS
        return True

    def set_drain_ready(self, ready):
        self.drain_ready = ready
        self._settle()

    def _settle(self):
        while self.release():
            pass
        if self.auto_nak:
            while self.send_nak() is not None:
                pass
