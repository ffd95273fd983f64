#!/usr/bin/env python3
"""Transaction-level model of the ingress parser and the control unit."""

import random
import sys

TAPS = 4
N = 3 * TAPS

OP_MARKER, OP_WRITE, OP_READ, OP_COMMAND, OP_RESET, OP_EVENT = 1, 2, 3, 4, 5, 6
CFG_WRITE, CFG_READ, CFG_COMMAND = 0, 1, 2
CMD_COMMIT, CMD_LEARN, CMD_ABORT, CMD_CLEAR_STATUS = 1, 2, 4, 8

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_CAPTURE_LENGTH = 0x03
REG_DELAY_MAX = 0x04
REG_MIN_SAMPLES = 0x05
REG_ENERGY_MIN = 0x06
REG_PEAK_MIN = 0x07
REG_REGULARIZATION = 0x08
REG_ALIGN_ITERATIONS = 0x09
REG_SAT_COUNT = 0x0A
REG_DELAY_RESULT = 0x0B
REG_GAIN_RESULT = 0x0C
REG_CORR_CYCLES = 0x0D
REG_COEF_BASE = 0x10

ERR_NONE = 0
ERR_CAPTURE_GAP = 1
ERR_RESET_ABORT = 9
ERR_ABORTED = 10
ERR_BAD_LENGTH = 12

COEF_ONE = 1024 << 12

# writable fields: (mask, reset value)
WRITABLE = {
    REG_CONTROL: (0x1, 1),
    REG_CAPTURE_LENGTH: (0x3FFF, 8192),
    REG_DELAY_MAX: (0x3F, 32),
    REG_MIN_SAMPLES: (0x3FFF, 24),
    REG_ENERGY_MIN: (0xFFFFFFFF, 0x00010000),
    REG_PEAK_MIN: (0xFFFF, 0x8000),
    REG_REGULARIZATION: (0xFFFFFFFF, 0),
    REG_ALIGN_ITERATIONS: (0xF, 6),
}


def header(opcode, address=0, argument=0):
    return (opcode << 28) | ((address & 0xFF) << 16) | (argument & 0xFFFF)


def parse(slots):
    """Turn (valid, tag, data) slots into events, as the ingress does.

    Events are ('entry', kind, address, data), ('marker',), ('reset', bits)
    and ('bad_opcode',).
    """
    events = []
    write_address = None
    for valid, tag, data in slots:
        if not (valid and tag):
            continue
        if write_address is not None:
            events.append(('entry', CFG_WRITE, write_address, data))
            write_address = None
            continue
        opcode = data >> 28
        address = (data >> 16) & 0xFF
        if opcode == OP_MARKER:
            events.append(('marker',))
        elif opcode == OP_WRITE:
            write_address = address
        elif opcode == OP_READ:
            events.append(('entry', CFG_READ, address, 0))
        elif opcode == OP_COMMAND:
            events.append(('entry', CFG_COMMAND, address, data & 0xFFFF))
        elif opcode == OP_RESET:
            events.append(('reset', data & 0x7))
        else:
            events.append(('bad_opcode',))
    return events


class Control:
    """Register file, status and sequencer at the level of transactions.

    The coefficient bank is the plain one of the unit testbench: host writes
    always land and no commit stays pending.
    """

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.n = 3 * taps
        self.reset_q()
        self.sat_count = 0
        self.corr_cycles = 0

    def reset_q(self):
        self.regs = {address: reset for address, (_, reset) in WRITABLE.items()}
        self.coefs = [COEF_ONE] + [0] * (self.n - 1)
        self.busy = False
        self.learn_done = False
        self.learn_error = False
        self.error_code = 0
        self.cfg_overflow = False
        self.bad_opcode = False
        self.coef_refused = False
        self.transfer_dropped = False
        self.saturated = False
        self.delay_result = 0
        self.gain_result = 0
        self.event_pending = False
        self.responses = []

    def status(self):
        return (int(self.busy)
                | int(self.learn_done) << 1
                | int(self.learn_error) << 2
                | self.error_code << 4
                | int(self.cfg_overflow) << 16
                | int(self.bad_opcode) << 17
                | int(self.coef_refused) << 18
                | int(self.transfer_dropped) << 19
                | int(self.saturated) << 20)

    def length_min(self):
        floor = max(self.regs[REG_MIN_SAMPLES], 2 * self.n)
        return self.regs[REG_DELAY_MAX] + 3 + (self.taps - 1) + floor

    def length_ok(self):
        length = self.regs[REG_CAPTURE_LENGTH]
        return length % 2 == 0 and length <= 8192 and length >= self.length_min()

    def is_coef(self, address):
        return REG_COEF_BASE <= address < REG_COEF_BASE + self.n

    def read(self, address):
        if address == REG_ID:
            return 0x44500100 | self.taps
        if address in WRITABLE:
            return self.regs[address]
        if address == REG_STATUS:
            return self.status()
        if address == REG_SAT_COUNT:
            return self.sat_count
        if address == REG_DELAY_RESULT:
            return self.delay_result
        if address == REG_GAIN_RESULT:
            return self.gain_result
        if address == REG_CORR_CYCLES:
            return self.corr_cycles
        if self.is_coef(address):
            value = self.coefs[address - REG_COEF_BASE]
            return ((value >> 12) << 16) | (value & 0xFFF)
        return 0

    def write(self, address, data):
        if address in WRITABLE:
            mask = WRITABLE[address][0]
            value = data & mask
            if address == REG_DELAY_MAX:
                value = max(value, 2)
            self.regs[address] = value
        elif self.is_coef(address):
            self.coefs[address - REG_COEF_BASE] = (((data >> 16) & 0xFFF) << 12) | (data & 0xFFF)

    def end_run(self, code):
        self.busy = False
        self.learn_done = code == ERR_NONE
        self.learn_error = code != ERR_NONE
        self.error_code = code
        self.event_pending = True
        # STATUS as the run ends, ahead of a CLEAR_STATUS in the same command
        self.event_status = self.status()

    def send_event(self):
        if self.event_pending:
            self.event_pending = False
            self.responses += [header(OP_EVENT), self.event_status]

    def finish_run(self, code=ERR_NONE, delay=0, mu=0, gain=0, corr_cycles=None):
        """End a run in progress as the units report it."""
        if code == ERR_NONE or code > 1:
            self.delay_result = (delay << 16) | mu
            self.gain_result = gain
        if corr_cycles is not None:
            self.corr_cycles = corr_cycles
        self.end_run(code)
        self.send_event()

    def command(self, argument):
        if argument & CMD_LEARN and not self.busy:
            self.learn_done = self.learn_error = False
            self.error_code = 0
            if self.length_ok():
                self.busy = True
            else:
                self.end_run(ERR_BAD_LENGTH)
        if argument & CMD_ABORT and self.busy:
            self.end_run(ERR_ABORTED)
        if argument & CMD_CLEAR_STATUS:
            self.learn_done = self.learn_error = False
            self.error_code = 0
            self.cfg_overflow = self.bad_opcode = False
            self.coef_refused = self.transfer_dropped = self.saturated = False

    def execute(self, kind, address, data):
        if kind == CFG_WRITE:
            self.write(address, data)
        elif kind == CFG_READ:
            self.responses += [header(OP_READ, address), self.read(address)]
        else:
            self.command(data)
        self.send_event()

    def apply(self, events):
        for event in events:
            if event[0] == 'entry':
                self.execute(*event[1:])
            elif event[0] == 'bad_opcode':
                self.bad_opcode = True


def slots_for(packets, rng, gap=6):
    """Tagged words with random untagged slots between and after them.

    A CLEAR_STATUS is followed by 32 empty slots, since it clears the
    ingress flags several cycles after its packet and would also clear a
    flag that a later packet had set in that time.
    """
    slots = []
    for packet in packets:
        for word in packet:
            slots.append((1, 1, word))
            for _ in range(rng.randint(0, gap) + (2 if packet[0] >> 28 == OP_READ else 0)):
                slots.append((rng.randint(0, 1), 0, rng.getrandbits(32)))
        if packet[0] >> 28 == OP_COMMAND and packet[0] & CMD_CLEAR_STATUS:
            slots += [(0, 0, 0)] * 32
    return slots


def random_packets(rng, count):
    """Random WRITE, READ, COMMAND and unknown packets, no LEARN."""
    addresses = list(range(0x00, 0x0E)) + list(range(0x10, 0x10 + N)) + [0x0E, 0x1C, 0x1F, 0x80, 0xFF]
    packets = []
    for _ in range(count):
        choice = rng.random()
        address = rng.choice(addresses)
        if choice < 0.4:
            packets.append([header(OP_WRITE, address), rng.getrandbits(32)])
        elif choice < 0.8:
            packets.append([header(OP_READ, address)])
        elif choice < 0.9:
            packets.append([header(OP_COMMAND, 0, rng.choice([CMD_CLEAR_STATUS, CMD_COMMIT, CMD_ABORT]))])
        else:
            packets.append([(rng.choice([0, 7, 8, 15]) << 28) | rng.getrandbits(16)])
    return packets


def write_vectors(folder, seed, count=120):
    """Write the slot stream and the expected response words of one run."""
    rng = random.Random(seed)
    model = Control()
    packets = random_packets(rng, count)
    packets += [[header(OP_READ, address)] for address in range(0x00, 0x0E)]
    slots = slots_for(packets, rng)
    model.apply(parse(slots))
    with open(f"{folder}/slots.hex", "w") as handle:
        for valid, tag, data in slots:
            handle.write(f"{valid << 33 | tag << 32 | data:09x}\n")
    with open(f"{folder}/expected.hex", "w") as handle:
        for word in model.responses:
            handle.write(f"{word:08x}\n")
    with open(f"{folder}/counts.hex", "w") as handle:
        handle.write(f"{len(slots):08x}\n{len(model.responses):08x}\n")
    return len(slots), len(model.responses)


def self_test():
    model = Control()
    assert model.read(REG_ID) == 0x44500104
    assert model.read(REG_COEF_BASE) == 1024 << 16
    model.write(REG_DELAY_MAX, 1)
    assert model.read(REG_DELAY_MAX) == 2
    model.write(REG_DELAY_MAX, 0x7F)
    assert model.read(REG_DELAY_MAX) == 63
    model.write(REG_CAPTURE_LENGTH, 0xFFFF_FFFF)
    assert model.read(REG_CAPTURE_LENGTH) == 0x3FFF
    assert model.read(0x1C) == 0 and model.read(0x0E) == 0

    # L_min at the reset values is 32 + 3 + 3 + 24
    model = Control()
    assert model.length_min() == 62
    for length, good in ((62, True), (61, False), (60, False), (8192, True), (8194, False)):
        model.regs[REG_CAPTURE_LENGTH] = length
        assert model.length_ok() == good, length

    # a WRITE split by untagged slots, then a READ back
    slots = [(1, 1, header(OP_WRITE, REG_PEAK_MIN)), (0, 1, 5), (1, 0, 7), (1, 1, 0x1234_ABCD),
             (1, 1, header(OP_READ, REG_PEAK_MIN)), (1, 1, 0x7000_0000), (1, 1, header(OP_MARKER))]
    events = parse(slots)
    assert events[-1] == ('marker',) and events[-2] == ('bad_opcode',)
    model.apply(events)
    assert model.responses == [header(OP_READ, REG_PEAK_MIN), 0xABCD]
    assert model.read(REG_STATUS) >> 17 & 1

    # learning with a bad length ends at once with one event
    model = Control()
    model.write(REG_CAPTURE_LENGTH, 63)
    model.execute(CFG_COMMAND, 0, CMD_LEARN)
    assert model.responses == [header(OP_EVENT), 4 | ERR_BAD_LENGTH << 4]
    model.execute(CFG_COMMAND, 0, CMD_CLEAR_STATUS)
    assert model.status() == 0

    # CLEAR_STATUS acts after LEARN, so the event keeps the outcome and STATUS is cleared
    model = Control()
    model.write(REG_CAPTURE_LENGTH, 63)
    model.execute(CFG_COMMAND, 0, CMD_LEARN | CMD_CLEAR_STATUS)
    assert model.responses == [header(OP_EVENT), 4 | ERR_BAD_LENGTH << 4]
    assert model.status() == 0

    # LEARN then ABORT in one command
    model = Control()
    model.execute(CFG_COMMAND, 0, CMD_LEARN | CMD_ABORT)
    assert model.responses == [header(OP_EVENT), 4 | ERR_ABORTED << 4]
    model = Control()
    model.execute(CFG_COMMAND, 0, CMD_LEARN | CMD_ABORT | CMD_CLEAR_STATUS)
    assert model.responses == [header(OP_EVENT), 4 | ERR_ABORTED << 4]
    assert model.status() == 0
    print("model/control.py: self-test passed")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "vectors":
        print(*write_vectors(sys.argv[2], int(sys.argv[3])))
    else:
        self_test()
