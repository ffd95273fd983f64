"""Bit-exact model of the actuator (dpd_actuator) and the shadow bank (dpd_coef_bank)."""

import random

# pipeline registers from act_data to dac_data, and the stage whose basis
# meets the coefficients
LATENCY = 13
COEF_STAGE = 7

ACC_BITS = 40
OUT_MAX = 32767
ORDER_SHIFT = (0, 2, 3)

COEF_ONE = (1024, 0)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split(sample):
    """Parts I (bits 31:16) and Q (bits 15:0) of a 32-bit sample word."""
    return wrap(sample >> 16, 16), wrap(sample, 16)


def join(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def basis(i, q):
    """Basis values b1, b3 and b5 of one sample, each a pair (re, im)."""
    m2 = (i * i + q * q) >> 15
    m4 = (m2 * m2) >> 15
    b3 = ((i * m2) >> 17, (q * m2) >> 17)
    b5 = ((i * m4) >> 18, (q * m4) >> 18)
    return [(i, q), b3, b5]


def identity(taps):
    return [COEF_ONE] + [(0, 0)] * (3 * taps - 1)


def pack_coefs(coefs):
    """Coefficient list as the coef_shadow word, coefficient j in bits 24j+23:24j."""
    word = 0
    for j, (re, im) in enumerate(coefs):
        word |= (((re & 0xFFF) << 12) | (im & 0xFFF)) << (24 * j)
    return word


def unpack_coefs(word, taps):
    coefs = []
    for j in range(3 * taps):
        field = (word >> (24 * j)) & 0xFFFFFF
        coefs.append((wrap(field >> 12, 12), wrap(field, 12)))
    return coefs


def saturate(value):
    if value > OUT_MAX:
        return OUT_MAX, True
    if value < -OUT_MAX:
        return -OUT_MAX, True
    return value, False


def output(history, coefs):
    """Output part pair and saturation flag for the basis of samples n, n-1, ..."""
    acc_re = 0
    acc_im = 0
    for j, (cr, ci) in enumerate(coefs):
        k, order = divmod(j, 3)
        br, bi = history[k][order]
        shift = ORDER_SHIFT[order]
        acc_re += (br * cr - bi * ci) << shift
        acc_im += (br * ci + bi * cr) << shift
    acc_re = wrap(acc_re, ACC_BITS)
    acc_im = wrap(acc_im, ACC_BITS)
    re, sat_re = saturate((acc_re + 512) >> 10)
    im, sat_im = saturate((acc_im + 512) >> 10)
    return re, im, sat_re or sat_im


class Actuator:
    """Cycle model of dpd_actuator at its ports.

    step() takes the inputs of one clk_fs cycle and returns the outputs of
    that cycle, then takes the clock edge that ends it. Every pipeline
    register is modelled as one slot record, so resets act as in the RTL.
    """

    def __init__(self, taps=4):
        self.taps = taps
        self.slots = [self._empty() for _ in range(LATENCY)]
        self.active = identity(taps)
        self.shadow_fs = pack_coefs(identity(taps))
        self.req_fs = 0
        self.ack = 0
        self.sat_count = 0
        self.dac_valid = 0

    @staticmethod
    def _empty():
        return {"basis": basis(0, 0), "valid": 0, "marker": 0,
                "re": 0, "im": 0, "sat": False}

    def outputs(self, rst_async_n=1):
        last = self.slots[LATENCY - 1]
        return {
            "dac_data": join(last["re"], last["im"]),
            "dac_valid": self.dac_valid if rst_async_n else 0,
            "out_marker": last["marker"],
            "commit_ack_tgl": self.ack,
            "sat_count": self.sat_count,
        }

    def step(self, act_data=0, act_valid=0, act_marker=0, commit_req_tgl=0,
             coef_shadow=None, rst_fs=0, rst_fs_q=0, rst_async_n=1, rst_q=0):
        seen = self.outputs(rst_async_n)
        if coef_shadow is None:
            coef_shadow = self.shadow_fs

        # swap on the edge at which the marker leaves the coefficient stage
        coef_slot = self.slots[COEF_STAGE - 1]
        swap = coef_slot["marker"] and self.req_fs != self.ack and not rst_fs_q

        # products of the coefficient stage, all taps on one coefficient set
        history = [self.slots[COEF_STAGE - 1 + k]["basis"] for k in range(self.taps)]
        re, im, sat = output(history, self.active)

        # output stage and counter
        before_last = self.slots[LATENCY - 2]
        count = before_last["valid"] and before_last["sat"] and not rst_fs
        if count and self.sat_count != 0xFFFFFFFF:
            self.sat_count += 1

        shifted = [None] + self.slots[:-1]
        i, q = split(act_data)
        shifted[0] = {"basis": basis(i, q), "valid": act_valid,
                      "marker": act_marker, "re": 0, "im": 0, "sat": False}
        stage = dict(shifted[COEF_STAGE])
        stage.update(re=re, im=im, sat=sat)
        shifted[COEF_STAGE] = stage
        # a bubble leaves the saturation stage as zero
        gated = dict(shifted[LATENCY - 2])
        if not gated["valid"]:
            gated.update(re=0, im=0, sat=False)
        shifted[LATENCY - 2] = gated
        self.slots = shifted
        self.dac_valid = shifted[LATENCY - 1]["valid"]

        if swap and not rst_fs:
            self.active = unpack_coefs(self.shadow_fs, self.taps)
        self.ack = 0 if rst_fs_q else self.ack ^ int(bool(swap))
        self.req_fs = commit_req_tgl
        self.shadow_fs = coef_shadow

        if rst_fs:
            self.slots = [self._empty() for _ in range(LATENCY)]
            self.active = identity(self.taps)
            self.dac_valid = 0
        # the count is the clk_q register SAT_COUNT, so only the clk_q reset clears it
        if rst_q:
            self.sat_count = 0
        if not rst_async_n:
            self.dac_valid = 0
        return seen

    def run(self, slots, commits=None):
        """Steady stream helper.

        slots is a list of (sample, valid, marker); commits maps a slot
        index to a new coefficient list, committed in the cycle that slot
        is on act_data. Returns (dac_data, dac_valid) of each slot.
        """
        commits = commits or {}
        shadow = pack_coefs(self.active)
        req = self.req_fs
        stream = []
        for index, (sample, valid, marker) in enumerate(slots + [(0, 0, 0)] * LATENCY):
            if index in commits:
                shadow = pack_coefs(commits[index])
                req ^= 1
            seen = self.step(sample if valid else 0, valid, marker, req, shadow)
            if index >= LATENCY:
                stream.append((seen["dac_data"], seen["dac_valid"]))
        return stream


class CoefBank:
    """Cycle model of dpd_coef_bank on clk_q."""

    def __init__(self, taps=4):
        self.taps = taps
        self.n = 3 * taps
        self.shadow = identity(taps)
        self.owner = "none"
        self.req = 0
        self.ack_q = 0
        self.pending_q = 0

    def pending(self):
        return int(self.req != self.ack_q)

    def current_owner(self):
        # the acknowledge ends the pending commit and releases the owner together
        if self.pending_q and not self.pending():
            return "none"
        return self.owner

    def load_ok(self):
        return int(self.current_owner() != "host" and not self.pending())

    def outputs(self, rd_index=0, host_wr=0, host_commit=0, solver_load=0, solver_commit=0):
        pending = self.pending()
        take = solver_load and self.load_ok()
        write_ok = host_wr and not pending and self.current_owner() != "solver" and not take
        commit_ok = host_commit and not pending and not (take and solver_commit)
        refused = (host_wr and not write_ok) or (host_commit and not commit_ok)
        value = self.shadow[rd_index] if rd_index < self.n else (0, 0)
        return {
            "commit_req_tgl": self.req,
            "coef_shadow": pack_coefs(self.shadow),
            "commit_pending": pending,
            "owner_host": int(self.current_owner() == "host"),
            "owner_solver": int(self.current_owner() == "solver"),
            "solver_load_ok": self.load_ok(),
            "refused": int(bool(refused)),
            "rd_value": ((value[0] & 0xFFF) << 12) | (value[1] & 0xFFF),
        }

    def step(self, host_wr=0, host_index=0, host_value=0, host_commit=0,
             release_owner=0, rd_index=0, solver_load=0, solver_commit=0,
             solver_coefs=None, commit_ack_tgl=0, rst_q=0, rst_fs_q=0):
        seen = self.outputs(rd_index, host_wr, host_commit, solver_load, solver_commit)
        pending = self.pending()
        take = solver_load and self.load_ok()
        write_ok = host_wr and not pending and self.current_owner() != "solver" and not take
        commit_ok = host_commit and not pending and not (take and solver_commit)

        if take:
            self.shadow = list(solver_coefs)
        elif write_ok and host_index < self.n:
            self.shadow[host_index] = (wrap(host_value >> 12, 12), wrap(host_value, 12))

        if take:
            self.owner = "solver"
        elif write_ok:
            self.owner = "host"
        elif release_owner or (self.pending_q and not pending):
            self.owner = "none"

        self.req ^= int(bool(take and solver_commit)) ^ int(bool(commit_ok))
        self.pending_q = pending
        self.ack_q = commit_ack_tgl

        if rst_q:
            self.shadow = identity(self.taps)
        if rst_fs_q:
            self.owner = "none"
            self.req = 0
            self.ack_q = 0
            self.pending_q = 0
        return seen


def _self_test():
    # basis table bounds, corner input included
    assert basis(-32768, -32768) == [(-32768, -32768), (-16384, -16384), (-16384, -16384)]
    assert basis(32767, -32768)[1:] == [(16383, -16384), (16382, -16383)]
    assert basis(0, 0) == [(0, 0), (0, 0), (0, 0)]
    assert basis(-32768, 0) == [(-32768, 0), (-8192, 0), (-4096, 0)]

    # identity passes samples through, and -32768 clips to -32767
    taps = 4
    history = [basis(1234, -5678)] + [basis(0, 0)] * (taps - 1)
    assert output(history, identity(taps)) == (1234, -5678, False)
    history = [basis(-32768, 100)] + [basis(0, 0)] * (taps - 1)
    assert output(history, identity(taps)) == (-32767, 100, True)

    # a gain of 2 saturates a full-scale tone
    gain = [(2047, 0)] + [(0, 0)] * (3 * taps - 1)
    model = Actuator(taps)
    tone = [(join(int(32767 * 0.9 * (1 if n % 2 else -1)), 0), 1, 0) for n in range(8)]
    stream = model.run(tone, {0: gain})
    assert all(valid for _, valid in stream)
    assert model.sat_count == 0
    model = Actuator(taps)
    marked = [(0, 0, 1)] + tone
    stream = model.run(marked, {0: gain})
    assert stream[0] == (0, 0)
    assert [split(data)[0] for data, _ in stream[1:]] == [-32767, 32767] * 4
    assert model.sat_count == 8

    # a commit seen after the marker left the coefficient stage waits
    model = Actuator(taps)
    stream = model.run(marked, {COEF_STAGE: gain})
    assert model.ack == 0
    assert split(stream[1][0])[0] == int(-32767 * 0.9)

    # latency from act_data to dac_data
    model = Actuator(taps)
    for cycle in range(LATENCY + 2):
        seen = model.step(join(100, 200) if cycle == 0 else 0, int(cycle == 0))
        if cycle == LATENCY:
            assert seen["dac_valid"] == 1 and seen["dac_data"] == join(100, 200)
        else:
            assert seen["dac_valid"] == 0

    # sum of the taps against a direct evaluation of the polynomial
    rng = random.Random(7)
    coefs = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(3 * taps)]
    samples = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(taps)]
    direct = 0
    for j, (cr, ci) in enumerate(coefs):
        k, order = divmod(j, 3)
        i, q = samples[k]
        b = complex(*basis(i, q)[order])
        direct += b * complex(cr, ci) * 2 ** ORDER_SHIFT[order]
    history = [basis(i, q) for i, q in samples]
    re, im, _ = output(history, coefs)
    assert re == max(-OUT_MAX, min(OUT_MAX, (int(direct.real) + 512) >> 10))
    assert im == max(-OUT_MAX, min(OUT_MAX, (int(direct.imag) + 512) >> 10))

    # shadow bank ownership
    bank = CoefBank(taps)
    bank.step(host_wr=1, host_index=1, host_value=0x123456)
    assert bank.owner == "host" and bank.shadow[1] == (0x123, 0x456)
    assert bank.outputs(solver_load=1)["solver_load_ok"] == 0
    bank.step(host_commit=1)
    assert bank.pending() and bank.outputs(host_wr=1)["refused"]
    bank.step(commit_ack_tgl=1)
    assert bank.pending() == 0 and bank.outputs()["owner_host"] == 0
    assert bank.outputs(solver_load=1)["solver_load_ok"] == 1
    bank.step(commit_ack_tgl=1)
    assert bank.owner == "none"
    bank.step(host_wr=1, solver_load=1, solver_coefs=identity(taps), commit_ack_tgl=1)
    assert bank.owner == "solver"

    # ABORT releases the owner with a commit pending, which still keeps writers out
    bank = CoefBank(taps)
    bank.step(host_wr=1, host_index=0, host_value=0x040000)
    bank.step(host_commit=1)
    bank.step(release_owner=1)
    assert bank.owner == "none" and bank.pending()
    assert bank.outputs(host_wr=1)["refused"] and bank.outputs(solver_load=1)["solver_load_ok"] == 0
    print("actuator model self-test passed")


if __name__ == "__main__":
    _self_test()
