#!/usr/bin/env python3
"""Stimulus and expected outputs of dpd_actuator and dpd_coef_bank, from model/actuator.py."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from actuator import (COEF_STAGE, LATENCY, Actuator, CoefBank, identity, join,  # noqa: E402
                      pack_coefs)

CORNER = join(-32768, -32768)


def random_coefs(rng, taps, scale=2048):
    return [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(3 * taps)]


def random_sample(rng):
    kind = rng.random()
    if kind < 0.05:
        return CORNER
    if kind < 0.15:
        return join(rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    return join(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))


class ActuatorStimulus:
    """Cycle-by-cycle inputs of the actuator, with the clk_q side of the commit."""

    def __init__(self, taps, rng):
        self.taps = taps
        self.rng = rng
        self.cycles = []
        self.req = 0
        self.shadow = pack_coefs(identity(taps))
        self.phase = 0

    def cycle(self, data=0, valid=0, marker=0, rst_fs=0, rst_fs_q=0, rst_async_n=1, rst_q=0):
        # the toggle and the shadow bank change on clk_q edges only
        self.cycles.append({
            "act_data": data if valid else 0, "act_valid": valid, "act_marker": marker,
            "commit_req_tgl": self.req, "coef_shadow": self.shadow,
            "rst_fs": rst_fs, "rst_fs_q": rst_fs_q, "rst_async_n": rst_async_n, "rst_q": rst_q,
        })
        self.phase = (self.phase + 1) % 4

    def commit(self, coefs):
        self.shadow = pack_coefs(coefs)
        self.req ^= 1

    def stream(self, count, bubble=0.1, scale=1.0):
        for _ in range(count):
            if self.rng.random() < bubble:
                self.cycle(self.rng.getrandbits(32) if self.rng.random() < 0.5 else 0, 0, 0)
            else:
                sample = random_sample(self.rng)
                if scale != 1.0:
                    i = int(((sample >> 16) ^ 0x8000) - 0x8000)
                    q = int((sample & 0xFFFF ^ 0x8000) - 0x8000)
                    sample = join(int(i * scale), int(q * scale))
                self.cycle(sample, 1, 0)

    def marker(self):
        self.cycle(0, 0, 1)

    def reset(self, count, kind="power"):
        # kind: "power" (rst_n, every domain), "fs" (soft reset of clk_fs) or "q" (of clk_q)
        for index in range(count):
            # the clk_q side clears its toggle on its next edge in reset
            if self.phase == 0 and index > 0:
                self.req = 0
            if kind == "power":
                self.cycle(0, 0, 0, rst_fs=1, rst_fs_q=1, rst_async_n=int(index > 1), rst_q=1)
            elif kind == "fs":
                self.cycle(0, 0, 0, rst_fs=1, rst_fs_q=1)
            elif self.rng.random() < 0.3:
                self.cycle(0, 0, 1, rst_fs_q=1, rst_q=1)
            else:
                self.cycle(random_sample(self.rng), 1, 0, rst_fs_q=1, rst_q=1)
        self.req = 0


def actuator_program(taps, rng, length):
    stim = ActuatorStimulus(taps, rng)
    stim.reset(8)

    # identity, with bubbles and markers that find no commit
    stim.stream(100)
    stim.marker()
    stim.stream(40, bubble=0.3)
    stim.marker()
    stim.marker()
    stim.stream(30)

    # a lone sample after a quiet spell
    for _ in range(20):
        stim.cycle(0, 0, 0)
    stim.cycle(join(1000, -2000), 1, 0)
    for _ in range(20):
        stim.cycle(0, 0, 0)

    # commits against a marker at every offset around the coefficient stage
    for offset in range(-4, COEF_STAGE + 6):
        stim.stream(rng.randrange(8, 16))
        if offset < 0:
            stim.commit(random_coefs(rng, taps))
            stim.stream(-offset, bubble=0)
            stim.marker()
            stim.stream(COEF_STAGE + 8)
        else:
            stim.marker()
            stim.stream(offset, bubble=0)
            stim.commit(random_coefs(rng, taps))
            stim.stream(COEF_STAGE + 8)
            # a later marker takes a commit that was still pending
            stim.marker()
        stim.stream(LATENCY + 4)

    # full scale with large coefficients: saturation, corner input
    stim.commit([(-2048, -2048)] * (3 * taps))
    stim.stream(4)
    stim.marker()
    for _ in range(30):
        stim.cycle(CORNER, 1, 0)
    for n in range(80):
        angle = 2 * math.pi * n / 16
        stim.cycle(join(int(32767 * math.cos(angle)), int(32767 * math.sin(angle))), 1, 0)
    stim.commit([(2047, 0)] + [(0, 0)] * (3 * taps - 1))
    stim.stream(4)
    stim.marker()
    for n in range(80):
        angle = 2 * math.pi * n / 10
        stim.cycle(join(int(30000 * math.cos(angle)), int(-30000 * math.sin(angle))), 1, 0)
    stim.commit([(2047, -2048)] * (3 * taps))
    stim.stream(3)
    stim.marker()
    for n in range(40):
        stim.cycle(join(32767, -32768) if n % 2 else CORNER, 1, 0)

    # a soft reset of clk_fs with a commit pending, then of clk_q alone
    stim.commit(random_coefs(rng, taps))
    stim.stream(12)
    stim.reset(40, "fs")
    stim.stream(30)
    stim.marker()
    stim.stream(30)
    for lead in range(COEF_STAGE + 1):
        stim.commit(random_coefs(rng, taps, 512))
        stim.marker()
        stim.stream(lead, bubble=0)
        stim.reset(32, "q")
        stim.stream(20)
    stim.stream(6)
    stim.marker()
    stim.stream(30)

    # random traffic
    while len(stim.cycles) < length:
        choice = rng.random()
        if choice < 0.03:
            stim.marker()
        elif choice < 0.045:
            stim.commit(random_coefs(rng, taps, rng.choice([64, 512, 2048])))
        elif choice < 0.052:
            stim.reset(rng.randrange(8, 20), rng.choice(["power", "fs", "q"]))
        else:
            stim.stream(rng.randrange(1, 30), bubble=rng.random() * 0.3,
                        scale=rng.choice([1.0, 0.5, 0.1]))
    return stim.cycles


def actuator_vectors(taps, cycles):
    model = Actuator(taps)
    model.saturated = 0
    model.last_count = 0
    stim_lines = []
    expect_lines = []
    stim_bits = 7 + 32 + 72 * taps
    stim_digits = (stim_bits + 3) // 4
    for inputs in cycles:
        seen = model.step(**inputs)
        model.saturated += seen["sat_count"] != model.last_count and seen["sat_count"] != 0
        model.last_count = seen["sat_count"]
        word = inputs["coef_shadow"]
        word |= inputs["act_data"] << (72 * taps)
        flags = (inputs["act_valid"] | inputs["act_marker"] << 1 | inputs["commit_req_tgl"] << 2
                 | inputs["rst_fs"] << 3 | inputs["rst_fs_q"] << 4 | inputs["rst_async_n"] << 5
                 | inputs["rst_q"] << 6)
        word |= flags << (72 * taps + 32)
        stim_lines.append(f"{word:0{stim_digits}x}")
        expect = (seen["sat_count"] | seen["dac_data"] << 32 | seen["dac_valid"] << 64
                  | seen["out_marker"] << 65 | seen["commit_ack_tgl"] << 66)
        expect_lines.append(f"{expect:017x}")
    return stim_lines, expect_lines, model


def bank_program(taps, rng, length):
    n = 3 * taps
    bank = CoefBank(taps)
    cycles = []
    ack = 0
    ack_delay = None

    def step(**inputs):
        nonlocal ack, ack_delay
        inputs.setdefault("rd_index", rng.randrange(16))
        inputs.setdefault("solver_coefs", random_coefs(rng, taps))
        inputs["commit_ack_tgl"] = ack
        cycles.append(dict(inputs))
        seen = bank.step(**inputs)
        # the actuator answers a pending commit after a few clk_q cycles
        if bank.req != ack and not inputs.get("rst_fs_q", 0):
            if ack_delay is None:
                ack_delay = rng.choice([0, 1, 2, 5, 12])
            elif ack_delay == 0:
                ack ^= 1
                ack_delay = None
            else:
                ack_delay -= 1
        if inputs.get("rst_fs_q", 0):
            ack = 0
            ack_delay = None
        return seen

    def host_value():
        return rng.getrandbits(24)

    for _ in range(4):
        step(rst_q=1, rst_fs_q=1)

    # host writes, commits, is refused while pending, and is released by the ack
    for j in range(16):
        step(host_wr=1, host_index=j, host_value=host_value(), rd_index=j)
    step(solver_load=1)
    step(host_commit=1)
    step(host_commit=1)
    step(host_wr=1, host_index=1, host_value=host_value())
    step(release_owner=1)
    for _ in range(16):
        step()

    # solver load with and without a commit, and meeting a host write
    step(solver_load=1, solver_commit=0)
    step(host_wr=1, host_index=2, host_value=host_value())
    step(host_commit=1, solver_load=1, solver_commit=1)
    for _ in range(16):
        step()
    step(host_wr=1, host_index=3, host_value=host_value(), solver_load=1, solver_commit=1)
    step(host_commit=1)
    for _ in range(16):
        step()
    step(release_owner=1)
    step(host_wr=1, host_index=4, host_value=host_value())
    step(release_owner=1)
    step(host_commit=1)
    for _ in range(16):
        step()

    # resets with a commit pending
    step(host_wr=1, host_index=0, host_value=host_value())
    step(host_commit=1)
    step(rst_fs_q=1)
    step(rst_fs_q=1)
    step(host_wr=1, host_index=5, host_value=host_value())
    step(host_commit=1)
    step(rst_q=1, rst_fs_q=1)
    step()

    while len(cycles) < length:
        choice = rng.random()
        inputs = {}
        if choice < 0.01:
            inputs.update(rst_fs_q=1, rst_q=int(rng.random() < 0.5))
        else:
            inputs.update(host_wr=int(rng.random() < 0.2), host_index=rng.randrange(16),
                          host_value=host_value(), host_commit=int(rng.random() < 0.08),
                          release_owner=int(rng.random() < 0.03),
                          solver_load=int(rng.random() < 0.05),
                          solver_commit=int(rng.random() < 0.5))
        step(**inputs)

    model = CoefBank(taps)
    stim_lines = []
    expect_lines = []
    stim_bits = 2 + 1 + 4 + 24 + 1 + 1 + 4 + 1 + 1 + 1 + 72 * taps
    stim_digits = (stim_bits + 3) // 4
    expect_digits = (6 + 24 + 72 * taps + 3) // 4
    for inputs in cycles:
        seen = model.step(**inputs)
        fields = [
            (inputs.get("rst_q", 0), 1), (inputs.get("rst_fs_q", 0), 1),
            (inputs.get("host_wr", 0), 1), (inputs.get("host_index", 0), 4),
            (inputs.get("host_value", 0), 24), (inputs.get("host_commit", 0), 1),
            (inputs.get("release_owner", 0), 1), (inputs["rd_index"], 4),
            (inputs.get("solver_load", 0), 1), (inputs.get("solver_commit", 0), 1),
            (inputs["commit_ack_tgl"], 1), (pack_coefs(inputs["solver_coefs"]), 72 * taps),
        ]
        word = 0
        for value, bits in fields:
            word = (word << bits) | value
        stim_lines.append(f"{word:0{stim_digits}x}")
        fields = [
            (seen["commit_req_tgl"], 1), (seen["commit_pending"], 1), (seen["owner_host"], 1),
            (seen["owner_solver"], 1), (seen["solver_load_ok"], 1), (seen["refused"], 1),
            (seen["rd_value"], 24), (seen["coef_shadow"], 72 * taps),
        ]
        word = 0
        for value, bits in fields:
            word = (word << bits) | value
        expect_lines.append(f"{word:0{expect_digits}x}")
    return stim_lines, expect_lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed * 16 + args.taps)
    os.makedirs(args.out, exist_ok=True)

    cycles = actuator_program(args.taps, rng, args.cycles)
    stim, expect, model = actuator_vectors(args.taps, cycles)
    write(os.path.join(args.out, "actuator_stim.hex"), stim)
    write(os.path.join(args.out, "actuator_expect.hex"), expect)

    stim, expect = bank_program(args.taps, rng, args.cycles // 4)
    write(os.path.join(args.out, "bank_stim.hex"), stim)
    write(os.path.join(args.out, "bank_expect.hex"), expect)

    with open(os.path.join(args.out, "cycles.txt"), "w") as handle:
        handle.write(f"{len(cycles)} {len(stim)}\n")
    print(f"TAPS={args.taps}: {len(cycles)} actuator cycles, {len(stim)} bank cycles, "
          f"{model.saturated} saturated samples")


if __name__ == "__main__":
    main()
