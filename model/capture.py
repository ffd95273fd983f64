"""Reference model of the capture unit (dpd_capture)."""

from dataclasses import dataclass, field

BANKS = 16
ROWS = 256
WORDS = BANKS * ROWS
MASK32 = 0xFFFFFFFF


@dataclass
class Slot:
    """Pin values of one clk_fs cycle."""

    dac_data: int = 0
    dac_valid: int = 0
    out_marker: int = 0
    fb_data: int = 0
    fb_valid: int = 0
    arm: int = 0


@dataclass
class Capture:
    """Outcome of one armed period.

    status is "done", "gap", "aborted" (arm fell during the capture) or
    "idle" (no capture started). words_x and words_y map a word address to
    the 64-bit word that reaches the banks. After an abort the words before
    the arm fell may or may not be written, and are listed in unknown.
    """

    status: str = "idle"
    t0: int = -1
    end: int = -1
    words_x: dict = field(default_factory=dict)
    words_y: dict = field(default_factory=dict)
    unknown: range = range(0)


def bank_row(word):
    return word >> 8, word & 0xFF


def run(slots, length):
    """Run the capture over a list of Slot values, one per clk_fs cycle.

    Only the first armed period that starts a capture is modelled, since
    the unit captures once per arm.
    """
    assert length % 2 == 0 and 2 <= length <= 2 * WORDS
    result = Capture()
    state = "idle"
    samples_x = []
    samples_y = []

    for t, slot in enumerate(slots):
        if state == "idle":
            if slot.arm and slot.out_marker:
                state = "wait"
            continue
        if state == "end":
            break
        if not slot.arm:
            result.status = "aborted"
            result.end = t
            result.unknown = range(len(samples_x) // 2)
            return result
        if state == "wait":
            if not slot.dac_valid:
                continue
            state = "run"
            result.t0 = t
        if not (slot.dac_valid and slot.fb_valid):
            result.status = "gap"
            result.end = t
            state = "end"
            break
        samples_x.append(slot.dac_data & MASK32)
        samples_y.append(slot.fb_data & MASK32)
        if len(samples_x) == length:
            result.status = "done"
            result.end = t
            state = "end"
            break

    for w in range(len(samples_x) // 2):
        result.words_x[w] = samples_x[2 * w] | (samples_x[2 * w + 1] << 32)
        result.words_y[w] = samples_y[2 * w] | (samples_y[2 * w + 1] << 32)
    return result


class Banks:
    """Contents of the 32 capture banks as word images, None where unknown."""

    def __init__(self):
        self.x = [None] * WORDS
        self.y = [None] * WORDS

    def apply(self, capture):
        for w, value in capture.words_x.items():
            self.x[w] = value
        for w, value in capture.words_y.items():
            self.y[w] = value
        for w in capture.unknown:
            self.x[w] = None
            self.y[w] = None

    def write_y(self, word, value):
        self.y[word] = value


def _self_test():
    import random

    rng = random.Random(5)

    def sample():
        return rng.getrandbits(32)

    def stream(prefix, count, arm=1):
        return prefix + [Slot(sample(), 1, 0, sample(), 1, arm) for _ in range(count)]

    marker = Slot(0, 0, 1, sample(), 1, 1)
    bubble = Slot(0, 0, 0, sample(), 0, 1)

    # start on the first valid sample after the marker, even after bubbles
    lead = stream([], 5) + [marker, bubble, bubble]
    slots = stream(lead, 40)
    cap = run(slots, 20)
    assert cap.status == "done" and cap.t0 == len(lead)
    assert len(cap.words_x) == 10
    first = slots[cap.t0]
    second = slots[cap.t0 + 1]
    assert cap.words_x[0] == first.dac_data | (second.dac_data << 32)
    assert cap.words_y[0] == first.fb_data | (second.fb_data << 32)
    assert cap.end == cap.t0 + 19

    # no start without arm at the marker
    unarmed = [Slot(arm=0, out_marker=1)] + stream([], 10)
    assert run(unarmed, 4).status == "idle"

    # gap on an odd sample keeps the complete words only
    slots = stream(stream([marker], 0), 7)
    slots[7].fb_valid = 0
    cap = run(slots + stream([], 10), 16)
    assert cap.status == "gap" and sorted(cap.words_y) == [0, 1, 2]

    # gap on the first sample writes nothing
    slots = [marker, Slot(sample(), 1, 0, sample(), 0, 1)] + stream([], 10)
    cap = run(slots, 4)
    assert cap.status == "gap" and not cap.words_x

    # arm falling ends the capture with unknown words
    slots = stream([marker], 9) + stream([], 10, arm=0)
    cap = run(slots, 16)
    assert cap.status == "aborted" and cap.unknown == range(4)

    # addresses of a full capture
    slots = stream([marker], 2 * WORDS)
    cap = run(slots, 2 * WORDS)
    assert len(cap.words_x) == WORDS
    assert bank_row(WORDS - 1) == (15, 255)
    banks = Banks()
    banks.apply(cap)
    assert banks.x[WORDS - 1] == slots[-2].dac_data | (slots[-1].dac_data << 32)
    print("capture model self-test passed")


if __name__ == "__main__":
    _self_test()
