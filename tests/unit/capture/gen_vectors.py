#!/usr/bin/env python3
"""Vectors for the dpd_capture unit testbench, from model/capture.py."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import capture  # noqa: E402
from capture import Slot  # noqa: E402

# Record formats, one a line, numbers in hex:
#   A length          wait for a clk_q edge, set capture_length
#   S dac dv mk fb fv arm   one clk_fs cycle at the pins
#   M v               1: capture_done must stay low from here on
#   C done gap        check the capture outputs now
#   R stream port addr data   read (stream 0 x, 1 y; port 0 al, 1 co)
#   W addr data       write through al_y
#   H n               n idle clk_h cycles
#   E                 end

SETTLE = 24


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.banks = capture.Banks()
        self.phases = set()

    def sample(self):
        return self.rng.getrandbits(32)

    def valid(self, arm):
        return Slot(self.sample(), 1, 0, self.sample(), 1, arm)

    def line(self, s):
        self.lines.append(
            f"S {s.dac_data:x} {s.dac_valid} {s.out_marker} "
            f"{s.fb_data:x} {s.fb_valid} {s.arm}"
        )

    def armed_capture(self, lead, body, length, hold=SETTLE):
        """Arm, stream lead and body, hold arm for a while, then drop it.

        Arm changes only on clk_q edges, which are the lines at multiples
        of 4 from the start of a segment.
        """
        armed = lead + body + [self.valid(1) for _ in range(hold)]
        while len(armed) % 4:
            armed.append(self.valid(1))
        idle = [self.valid(0) for _ in range(12)]
        cap = capture.run(armed + idle, length)
        finished = cap.status in ("done", "gap")
        slots = armed + idle
        for n in range(1, len(slots)):
            assert slots[n].arm == slots[n - 1].arm or n % 4 == 0

        # Cycle in which capture_done is first seen, from the pipeline of
        # the unit: two clk_fs registers, the clk_h crossing register, the
        # bank registers and the macro write.
        done_line = -1
        if finished:
            crossing = cap.end + 4 - (cap.end % 2)
            done_line = crossing + (2 if cap.status == "gap" else 4)
            assert done_line < len(armed)

        self.lines.append(f"A {length:x}")
        self.lines.append("M 1")
        for n, s in enumerate(armed):
            if n == done_line:
                self.lines.append("M 0")
            self.line(s)
            if n == done_line:
                self.lines.append(f"C 1 {int(cap.status == 'gap')}")
        for s in idle:
            self.line(s)
        self.lines.append("M 0")
        self.lines.append("C 0 0")

        if cap.t0 >= 0:
            self.phases.add(cap.t0 % 2)
        self.banks.apply(cap)
        return cap

    def read_all(self, port):
        for stream, image in ((0, self.banks.x), (1, self.banks.y)):
            for w in range(capture.WORDS):
                assert image[w] is not None, f"word {w} unknown"
                self.lines.append(f"R {stream} {port} {w:x} {image[w]:x}")
        self.lines.append("H 4")


def build(seed):
    rng = random.Random(seed)
    out = Writer(rng)
    marker = lambda arm: Slot(0, 0, 1, rng.getrandbits(32), rng.getrandbits(1), arm)
    bubble = lambda arm: Slot(0, 0, 0, rng.getrandbits(32), rng.getrandbits(1), arm)
    out.lines.append("H 2")
    out.lines.append("C 0 0")

    # full length, marker before arm is ignored, bubbles after the marker
    lead = [out.valid(0), out.valid(0), out.valid(0), marker(0)]
    lead += [out.valid(1) for _ in range(5)] + [marker(1), bubble(1), bubble(1), bubble(1)]
    body = [out.valid(1) for _ in range(2 * capture.WORDS)]
    cap = out.armed_capture(lead, body, 2 * capture.WORDS)
    assert cap.status == "done" and cap.t0 == 13
    out.read_all(0)

    # other phase, valid sample right after the marker
    lead = [out.valid(1) for _ in range(5)] + [marker(1)]
    body = [out.valid(1) for _ in range(2000)]
    cap = out.armed_capture(lead, body, 2000)
    assert cap.status == "done" and cap.t0 == 6

    # gap on the actuator side, odd sample
    lead = [out.valid(1) for _ in range(4)] + [marker(1)]
    body = [out.valid(1) for _ in range(1000)]
    body[301].dac_valid = 0
    body[301].dac_data = 0
    cap = out.armed_capture(lead, body, 1000)
    assert cap.status == "gap" and len(cap.words_x) == 150

    # gap on the feedback side, even sample, other phase
    lead = [out.valid(1) for _ in range(5)] + [marker(1)]
    body = [out.valid(1) for _ in range(1000)]
    body[500].fb_valid = 0
    cap = out.armed_capture(lead, body, 1000)
    assert cap.status == "gap" and len(cap.words_y) == 250 and cap.t0 == 6

    # gap on the first sample
    lead = [out.valid(1) for _ in range(4)] + [marker(1)]
    body = [out.valid(1) for _ in range(10)]
    body[0].fb_valid = 0
    cap = out.armed_capture(lead, body, 600)
    assert cap.status == "gap" and not cap.words_x

    # arm falls in the middle of a capture
    lead = [out.valid(1) for _ in range(4)] + [marker(1)]
    body = [out.valid(1) for _ in range(400 - len(lead) + 3)]
    cap = out.armed_capture(lead, body, 1000, hold=0)
    assert cap.status == "aborted" and len(cap.unknown) <= 200

    # overwrite the words left unknown
    lead = [out.valid(1) for _ in range(8)] + [marker(1), bubble(1)]
    body = [out.valid(1) for _ in range(1200)]
    cap = out.armed_capture(lead, body, 1200)
    assert cap.status == "done"
    assert out.phases == {0, 1}

    out.read_all(0)
    out.read_all(1)

    # write-back through al_y, alternating read and write as the aligner does
    words = sorted(set(range(0, capture.WORDS, 7)) | {255, 256, 4095})
    for w in words:
        value = rng.getrandbits(64)
        out.lines.append(f"R 1 0 {w:x} {out.banks.y[w]:x}")
        out.lines.append(f"W {w:x} {value:x}")
        out.banks.write_y(w, value)
    out.lines.append("H 4")
    for w in words:
        out.lines.append(f"R 1 0 {w:x} {out.banks.y[w]:x}")
        out.lines.append(f"R 1 1 {w:x} {out.banks.y[w]:x}")
    out.lines.append("H 4")
    out.lines.append("E")
    return out.lines


def main():
    path = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(build(seed)) + "\n")


if __name__ == "__main__":
    main()
