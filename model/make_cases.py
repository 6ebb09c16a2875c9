#!/usr/bin/env python3
# =============================================================================
# make_cases.py    writes the testbench programs into tests/cases
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference as ref

# -----------------------------------------------------------------------------
# Program operations
# -----------------------------------------------------------------------------

OP_END        = 0x00
OP_CMD        = 0x01
OP_TX         = 0x02
OP_RX         = 0x03
OP_PUT        = 0x04
OP_PUTTIME    = 0x05
OP_SYNC       = 0x06
OP_DRAIN      = 0x07
OP_RSEND      = 0x08
OP_RWAIT      = 0x09
OP_WAIT       = 0x0A
OP_READY      = 0x0B
OP_MARK       = 0x0C
OP_LOOP       = 0x0D
OP_LOOPEND    = 0x0E
OP_LOOPSWITCH = 0x0F
OP_CALL       = 0x10
OP_CLEAR      = 0x11
OP_TRAFFIC    = 0x12
OP_RRAW       = 0x13
OP_CMDGAP     = 0x14
OP_NOTE       = 0x15
OP_WAITPUT    = 0x16

MARK_WORKLOAD_BEGIN = 1
MARK_WORKLOAD_END   = 2
MARK_RATE_BEGIN     = 3
MARK_RATE_END       = 4
MARK_BURST          = 5

READY_HIGH   = 0
READY_RANDOM = 1
READY_LOW    = 2

CALL_CORE_RESET   = 1
CALL_RING_RESET   = 2
CALL_BOTH_RESET   = 3
CALL_COUNTER_RACE = 4
CALL_VERIFY_PUTS  = 5
CALL_CROSSING     = 6

SOURCE_LITERAL   = 0
SOURCE_LAUNCHES  = 1

CHECK_STATUS     = 0x04
ALLOW_CORE_RESET = 0x08
ALLOW_SECOND     = 0x10
ALLOW_SILENCE    = 0x20
IN_RANGE         = 0x40

CLEAR_LAUNCHES  = 1

GROUP_MAY_BE_EMPTY = 0x80

# Descriptors 2040 to 2047 and counters 1016 to 1023 belong to the
# testbench's own procedures.
BENCH_DESCRIPTORS = range(2040, 2048)
BENCH_COUNTERS    = range(1016, 1024)

MASK128 = (1 << 128) - 1
PROGRAM_WORDS = 16384

# Puts of one chain keep their order; tags from CHAIN_TAGS up are for
# sequences that the generator writes by hand.
CHAIN_TAGS = 240


def encode(op, a=0, b=0, c=0, data=0):
    return (op << 184) | ((a & 0xFFFF) << 168) | ((b & 0xFFFF) << 152) | ((c & 0xFF) << 144) | (data & ((1 << 144) - 1))


# -----------------------------------------------------------------------------
# Program builder
# -----------------------------------------------------------------------------

class Program:
    """Keeps the model in step with the stimulus. Puts that the model issues
    are written ahead of the segment whose stimulus causes them, because the
    testbench reads every non-blocking operation of a segment at once."""

    def __init__(self, name, seed, command, entries=ref.ENTRIES):
        self.name = name
        self.command = command
        self.entries = entries
        self.random = random.Random(seed)
        self.model = ref.TriggerEngine(entries)
        self.lines = []
        self.segment = []
        self.segment_commands = 0
        self.timing = {}
        self.next_descriptor = 0
        self.next_counter = 0
        self.used_counters = set()
        self.section_number = 0

    # Resources
    def descriptor(self):
        while True:
            index = self.next_descriptor
            self.next_descriptor += 1
            if index not in BENCH_DESCRIPTORS:
                return index

    def counter(self, bank=None):
        for index in range(1016):
            if index not in self.used_counters and (bank is None or ref.bank_of(index) == bank):
                self.used_counters.add(index)
                return index
        raise RuntimeError("counters used up")

    def fields(self):
        return self.random.getrandbits(128)

    # Segment handling
    def _add(self, line):
        self.segment.append(line)

    def flush(self, blocking_line=None):
        for put in self.model.take_launched():
            descriptor = put["descriptor"]
            if descriptor in self.timing:
                not_before, deadline, offset = self.timing.pop(descriptor)
                self.lines.append(encode(OP_PUTTIME, not_before, deadline, 0, offset))
            self.lines.append(encode(OP_PUT, put["chain"] % CHAIN_TAGS, 0, 0, put["word"]))
        self.lines.extend(self.segment)
        self.segment = []
        self.segment_commands = 0
        if blocking_line is not None:
            self.lines.append(blocking_line)

    def expect_put(self, word, tag, group=0, alternative=0, may_be_empty=False):
        if self.segment:
            self.flush()
        flags = alternative | (GROUP_MAY_BE_EMPTY if may_be_empty else 0)
        self.lines.append(encode(OP_PUT, tag, group, flags, word))

    # Stimulus
    def cmd(self, opcode, index, payload=0, gap=0, model=True):
        if model:
            self.model.command(opcode, index, payload)
        self._add(encode(OP_CMD, gap, 0, 0, ref.command_word(opcode, index, payload)))
        self.segment_commands += 1
        return self.segment_commands

    def tx(self, counter, increment, flags=0, gap=0, model=True):
        if model:
            self.model.event(ref.TX, counter, increment, flags)
        self._add(encode(OP_TX, gap, 0, 0, ref.event_word(counter, increment, flags)))

    def rx(self, counter, increment, flags=0, gap=0, model=True):
        if model:
            self.model.event(ref.RX, counter, increment, flags)
        self._add(encode(OP_RX, gap, 0, 0, ref.event_word(counter, increment, flags)))

    def timed(self, descriptor, not_before, deadline, offset):
        self.timing[descriptor] = (not_before, deadline, offset)

    def cmd_gap(self, limit):
        self._add(encode(OP_CMDGAP, limit))

    # Blocking operations
    def sync(self, extra=0):
        self.flush(encode(OP_SYNC, extra))

    def wait(self, cycles):
        self.flush(encode(OP_WAIT, cycles))

    def drain(self, settle=48, timeout=6000):
        self.flush(encode(OP_DRAIN, settle, timeout))

    def wait_put(self, count=1):
        self.flush(encode(OP_WAITPUT, count))

    def ready(self, mode, percent=50):
        self.model.set_launch_ready(mode != READY_LOW)
        self._add(encode(OP_READY, mode, percent))

    def mark(self, kind, argument=0):
        self._add(encode(OP_MARK, kind, argument))

    def clear(self, what):
        self._add(encode(OP_CLEAR, what))

    def traffic(self, percent):
        self._add(encode(OP_TRAFFIC, percent))

    def section(self):
        self.section_number += 1
        self._add(encode(OP_NOTE, self.section_number))

    def call(self, procedure, argument=0, data=0):
        self.flush(encode(OP_CALL, procedure, argument, 0, data))

    # Register ring
    def ring_send(self, address, write=False, value=0, node=ref.RING_NODE):
        word = ((1 if write else 0) << 62) | ((node & 0x3F) << 56) | ((address & 0xFF) << 40) | (value & 0xFFFFFFFF)
        self.flush(encode(OP_RSEND, address, 0, 0, word))

    def ring_wait(self, expected=0, mask=0xFFFFFFFF, status=ref.STATUS_OK, flags=CHECK_STATUS,
                  second=0, source=SOURCE_LITERAL, which=0):
        data = (expected & 0xFFFFFFFF) | ((mask & 0xFFFFFFFF) << 32) | ((status & 0xFF) << 64) | ((second & 0xFFFFFFFF) << 72)
        self.flush(encode(OP_RWAIT, which, 0, flags | source, data))

    def read(self, address, mask=0xFFFFFFFF, source=SOURCE_LITERAL, expected=None, flags=0, second=0):
        status, value = self.model.read_register(address)
        if expected is not None:
            value = expected
        if source != SOURCE_LITERAL:
            mask = 0xFFFFFFFF
        self.ring_send(address)
        self.ring_wait(value, mask, status, CHECK_STATUS | flags, second, source)

    def read_range(self, address, low, high):
        self.ring_send(address)
        self.ring_wait(low, 0xFFFFFFFF, ref.STATUS_OK, CHECK_STATUS | IN_RANGE, high)

    def write(self, address, value, flags=0):
        status = self.model.write_register(address, value)
        if address == ref.REG_LAUNCHES:
            self.clear(CLEAR_LAUNCHES)
        self.ring_send(address, True, value)
        self.ring_wait(0, 0xFFFFFFFF, status, CHECK_STATUS | flags)

    def raw_ring(self, word, gap=0):
        self._add(encode(OP_RRAW, gap, 0, 0, word))

    # Common checks
    def check_registers(self, launches_from_bench=False, conflicts=True):
        self.read(ref.REG_STATUS, ref.STATUS_BITS)
        self.read(ref.REG_REFUSED_ARMS)
        self.read(ref.REG_BAD_COMMANDS)
        if launches_from_bench:
            self.read(ref.REG_FIRES, source=SOURCE_LAUNCHES)
            self.read(ref.REG_LAUNCHES, source=SOURCE_LAUNCHES)
        else:
            self.read(ref.REG_FIRES)
            self.read(ref.REG_LAUNCHES)
        if conflicts:
            self.read(ref.REG_BANK_CONFLICTS)
        self.read(ref.REG_EVENT_FLAGS, ref.FLAG_BITS)

    def write_descriptor(self, index, word, fields=None, gap=0):
        self.cmd(ref.WRITE_TRIGGER, index, word, gap)
        self.cmd(ref.WRITE_PUT, index, self.fields() if fields is None else fields)

    def check_value(self, counter, value):
        """Shows a counter's value exactly: one descriptor at the value fires,
        one at the value plus one stays armed and is then disarmed."""
        zero = self.zero_counter()
        at = self.descriptor()
        above = self.descriptor()
        self.write_descriptor(at, ref.trigger_word(counter, zero, value, 0))
        self.write_descriptor(above, ref.trigger_word(counter, zero, (value + 1) & ref.COUNTER_MASK, 0))
        self.cmd(ref.ARM, at)
        if value < ref.COUNTER_MASK:
            self.cmd(ref.ARM, above)
        self.sync(24)
        if value < ref.COUNTER_MASK:
            self.cmd(ref.DISARM, above)

    def fill_entries(self, count):
        """Arms descriptors that never fire, so that the next arm takes a
        higher entry."""
        if not hasattr(self, "filler_counter"):
            self.filler_counter = self.counter()
        fillers = []
        for number in range(count):
            index = self.descriptor()
            self.write_descriptor(index, ref.trigger_word(self.filler_counter, self.filler_counter, 1, 1))
            self.cmd(ref.ARM, index)
            fillers.append(index)
        return fillers

    def release(self, fillers):
        for index in fillers:
            self.cmd(ref.DISARM, index)

    def each_entry(self, body):
        """Runs body once for every entry, with the entries below it held by
        descriptors that never fire; body must leave its own entry free."""
        fillers = []
        for entry in range(self.entries):
            body(entry)
            fillers += self.fill_entries(1)
            self.sync(4)
        self.release(fillers)
        self.sync(8)

    def zero_counter(self):
        if not hasattr(self, "zero"):
            self.zero = self.counter()
        return self.zero

    # Output
    def write_file(self, folder):
        self.flush()
        self.lines.append(encode(OP_END))
        if len(self.lines) > PROGRAM_WORDS:
            raise RuntimeError("%s: %d lines, more than the testbench holds" % (self.name, len(self.lines)))
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// " + "=" * 77 + "\n")
            handle.write("// %s    generated testbench program\n" % (self.name + ".hex"))
            handle.write("// " + "=" * 77 + "\n")
            handle.write("// Generated by %s; do not edit.\n" % self.command)
            for line in self.lines:
                handle.write("%048x\n" % line)
        return path, len(self.lines)


# -----------------------------------------------------------------------------
# Ring-step chains
# -----------------------------------------------------------------------------

def ring_step(program, chains, steps, send_bank, recv_bank, flags=True, descriptor_filter=None, lag=0):
    """Chain c step k fires on the k-th tx and rx events of chain c. Chains
    take turns every cycle, so one chain step completes per cycle. With a lag
    the transmit events trail the receive events by that many cycles, and
    events to spare counters keep both ports busy at the head and the tail."""
    send = []
    recv = []
    for chain in range(chains):
        send.append(program.counter(send_bank(chain)))
        recv.append(program.counter(recv_bank(chain)))
    spare = [program.counter(bank) for bank in range(8)] if lag else []
    increments = [(program.random.randint(1, 0xFFFF), program.random.randint(1, 0xFFFF)) for _ in range(chains)]

    def pick():
        while True:
            number = program.descriptor()
            if descriptor_filter is None or descriptor_filter(number):
                return number
    index = [[pick() for _ in range(steps)] for _ in range(chains)]

    for step in range(steps):
        for chain in range(chains):
            last = step == steps - 1
            word = ref.trigger_word(
                send[chain], recv[chain],
                (step + 1) * increments[chain][0], (step + 1) * increments[chain][1],
                0 if last else index[chain][step + 1], not last)
            program.write_descriptor(index[chain][step], word)
    for chain in range(chains):
        program.cmd(ref.ARM, index[chain][0])
    program.sync(16)

    def stream():
        total = steps * chains
        for slot in range(total + lag):
            tx_flags = program.random.getrandbits(6) if flags else 0
            rx_flags = program.random.getrandbits(6) if flags else 0
            rx_chain = slot % chains if slot < total else None
            tx_chain = (slot - lag) % chains if slot >= lag else None
            tx_bank = send_bank(tx_chain) if tx_chain is not None else None
            rx_bank = recv_bank(rx_chain) if rx_chain is not None else None
            if rx_chain is not None:
                program.rx(recv[rx_chain], increments[rx_chain][1], rx_flags)
            else:
                program.rx(spare[(tx_bank + 1) % 8], 1, rx_flags)
            if tx_chain is not None:
                program.tx(send[tx_chain], increments[tx_chain][0], tx_flags)
            else:
                program.tx(spare[(rx_bank + 2) % 8], 1, tx_flags)
    return stream


def case_workload(program):
    stream = ring_step(program, 24, 40, lambda c: c % 8, lambda c: (c + 3) % 8, lag=12)
    program.mark(MARK_WORKLOAD_BEGIN)
    stream()
    program.drain()
    program.mark(MARK_WORKLOAD_END)
    program.check_registers()


def case_samebank(program):
    stream = ring_step(program, 24, 36, lambda c: 0, lambda c: 1, lag=5)
    program.mark(MARK_RATE_BEGIN)
    stream()
    program.drain()
    program.mark(MARK_RATE_END)
    program.check_registers()


def case_stalls(program):
    stream = ring_step(program, 24, 30, lambda c: (2 * c) % 8, lambda c: (2 * c + 1) % 8)
    program.ready(READY_RANDOM, 50)
    stream()
    program.wait(160)
    program.ready(READY_LOW)
    program.wait(300)
    program.ready(READY_HIGH)
    program.mark(MARK_BURST, 24)
    program.wait(80)
    program.ready(READY_RANDOM, 20)
    program.wait(200)
    program.ready(READY_RANDOM, 70)
    program.drain(timeout=12000)
    program.ready(READY_HIGH)
    program.drain()
    program.check_registers()

    # Long stalls on a single chain keep the order within the chain
    program.section()
    chain = [program.descriptor() for _ in range(12)]
    send = program.counter(4)
    recv = program.counter(5)
    for step, index in enumerate(chain):
        last = step == len(chain) - 1
        program.write_descriptor(index, ref.trigger_word(send, recv, step, step, 0 if last else chain[step + 1], not last))
    program.ready(READY_LOW)
    program.cmd(ref.ARM, chain[0])
    program.sync(200)
    program.tx(send, 11)
    program.rx(recv, 11)
    program.wait(400)
    program.ready(READY_RANDOM, 10)
    program.drain(timeout=12000)
    program.ready(READY_HIGH)
    program.check_registers()


# -----------------------------------------------------------------------------
# Banks and counters
# -----------------------------------------------------------------------------

def case_banks(program):
    model = program.model

    # Isolated pairs on one bank
    program.section()
    pairs = []
    for bank in range(8):
        pairs.append((program.counter(bank), program.counter(bank)))
    for first, second in pairs:
        program.tx(first, 3, 1)
        program.rx(second, 5, 2)
        model.note_bank_conflicts(1)
        program.sync(4)
    program.read(ref.REG_BANK_CONFLICTS)
    for first, second in pairs[:4]:
        program.check_value(first, 3)
        program.check_value(second, 5)
    program.drain()

    # Both ports streaming into one bank
    program.section()
    program.write(ref.REG_BANK_CONFLICTS, 0)
    stream_counters = [program.counter(3) for _ in range(4)]
    for step in range(40):
        program.tx(stream_counters[step % 2], step + 1, 4)
        program.rx(stream_counters[2 + step % 2], 2 * step + 1, 8)
    program.sync(8)
    program.read_range(ref.REG_BANK_CONFLICTS, 40, 79)
    for counter in stream_counters:
        program.check_value(counter, model.counters[counter])
    program.drain()

    # Back-to-back updates of one counter
    program.section()
    single = program.counter(6)
    for step in range(32):
        program.tx(single, program.random.randint(0, 0xFFFF))
    program.sync(4)
    program.check_value(single, model.counters[single])

    # Both ports on one counter in every cycle
    program.section()
    program.write(ref.REG_BANK_CONFLICTS, 0)
    shared = program.counter(7)
    for step in range(32):
        program.tx(shared, program.random.randint(1, 0xFFFF), 16)
        program.rx(shared, program.random.randint(1, 0xFFFF), 32)
    program.sync(4)
    program.read_range(ref.REG_BANK_CONFLICTS, 32, 63)
    program.check_value(shared, model.counters[shared])
    program.drain()

    # Random traffic on a few counters
    program.section()
    pool = [program.counter() for _ in range(8)]
    for step in range(160):
        program.tx(program.random.choice(pool), program.random.choice([0, 1, 0xFFFF, program.random.randint(0, 0xFFFF)]),
                   program.random.getrandbits(6), program.random.choice([0, 0, 0, 1, 3]))
        program.rx(program.random.choice(pool), program.random.choice([0, 1, 0xFFFF, program.random.randint(0, 0xFFFF)]),
                   program.random.getrandbits(6), program.random.choice([0, 0, 0, 2]))
    program.sync(8)
    for counter in pool:
        program.check_value(counter, model.counters[counter])
    program.drain()

    # Every entry against updates of other counters
    program.section()
    sends = [program.counter() for _ in range(program.entries)]
    recvs = [program.counter() for _ in range(program.entries)]
    others = [program.counter(bank) for bank in range(8)]
    table = []
    for number in range(program.entries):
        index = program.descriptor()
        program.write_descriptor(index, ref.trigger_word(sends[number], recvs[number], 1000 + number, 2000 + number))
        program.cmd(ref.ARM, index)
        table.append(index)
    program.sync(16)
    for step in range(64):
        program.tx(others[step % 8], 0xFFFF)
        program.rx(others[(step + 4) % 8], 0xFFFF)
    program.drain(settle=16)
    for number in range(program.entries):
        program.tx(sends[number], 1000 + number)
    program.drain(settle=16)
    for number in program.random.sample(range(program.entries), program.entries):
        program.rx(recvs[number], 2000 + number, gap=program.random.choice([0, 0, 3]))
    program.drain()

    # Large values in every bank
    program.section()
    for bank in range(8):
        counter = program.counter(bank)
        value = program.random.getrandbits(48) & ~0xFFFFF
        for shown in (value, (value ^ ref.COUNTER_MASK) & ~0xFFFFF):
            program.cmd(ref.WRITE_COUNTER, counter, shown)
            program.sync(4)
            program.tx(counter, 0xFFFF)
            program.rx(counter, 0x8001)
            program.sync(4)
            program.check_value(counter, model.counters[counter])
    program.drain()

    # Counter write against events on the same counter
    program.section()
    for position in (0, 3, 9, 17, 26):
        race = program.counter(2)
        program.call(CALL_COUNTER_RACE, position, race)
    program.write(ref.REG_FIRES, 0)
    program.write(ref.REG_LAUNCHES, 0)

    # Counter write under a continuous transmit stream to its bank
    program.section()
    for write_wait, stream_bank in ((16, 5), (4, 5), (16, 3)):
        program.write(ref.REG_CONFIG, (write_wait << 8) | 64)
        program.write(ref.REG_BANK_CONFLICTS, 0)
        target = program.counter(5)
        streamed = program.counter(stream_bank)
        for step in range(120):
            program.tx(streamed, 7)
        value = program.random.getrandbits(47)
        program.cmd(ref.WRITE_COUNTER, target, value, gap=20)
        program.cmd_gap(write_wait + 8)
        program.cmd(ref.WRITE_PUT, program.descriptor(), program.fields())
        program.sync(8)
        model.note_bank_conflicts(1)
        program.read(ref.REG_BANK_CONFLICTS)
        program.check_value(target, value)
        program.check_value(streamed, model.counters[streamed])
        program.drain()
    program.write(ref.REG_CONFIG, ref.CONFIG_RESET)

    # Wrap modulo 2^48
    program.section()
    wrap = program.counter(1)
    program.cmd(ref.WRITE_COUNTER, wrap, ref.COUNTER_MASK - 4)
    high = program.descriptor()
    program.write_descriptor(high, ref.trigger_word(wrap, program.zero_counter(), ref.COUNTER_MASK - 2, 0))
    program.cmd(ref.ARM, high)
    program.sync(16)
    program.tx(wrap, 10)
    program.sync(24)
    program.cmd(ref.DISARM, high)
    program.check_value(wrap, 5)
    top = program.counter(0)
    program.cmd(ref.WRITE_COUNTER, top, ref.COUNTER_MASK)
    program.sync(4)
    program.check_value(top, ref.COUNTER_MASK)
    program.rx(top, 1)
    program.sync(4)
    program.check_value(top, 0)
    program.drain()

    # Event flags
    program.section()
    program.read(ref.REG_EVENT_FLAGS, ref.FLAG_BITS)
    program.write(ref.REG_EVENT_FLAGS, 0x0505)
    program.read(ref.REG_EVENT_FLAGS, ref.FLAG_BITS)
    program.tx(program.zero_counter(), 0, 0x3F)
    program.sync(4)
    program.read(ref.REG_EVENT_FLAGS, ref.FLAG_BITS)
    program.write(ref.REG_EVENT_FLAGS, 0xFFFFFFFF)
    program.read(ref.REG_EVENT_FLAGS, ref.FLAG_BITS)
    program.check_registers(launches_from_bench=True)


# -----------------------------------------------------------------------------
# Arm, install and probe
# -----------------------------------------------------------------------------

def case_probes(program):
    model = program.model

    # Threshold already met, and thresholds of zero
    program.section()
    send = program.counter(0)
    recv = program.counter(1)
    program.cmd(ref.WRITE_COUNTER, send, 100)
    program.cmd(ref.WRITE_COUNTER, recv, 200)
    program.sync(4)
    for limits in ((50, 150), (100, 200), (0, 0)):
        index = program.descriptor()
        program.write_descriptor(index, ref.trigger_word(send, recv, limits[0], limits[1]))
        program.cmd(ref.ARM, index)
        program.cmd_gap(16 + 6 + 4)
    program.cmd(ref.WRITE_COUNTER, program.zero_counter(), 0)
    program.drain()

    # Late probe behind a transmit stream into its bank
    program.section()
    for number, probe_wait in enumerate((64, 8, 0, 12, 20, 8)):
        program.write(ref.REG_CONFIG, (16 << 8) | probe_wait)
        program.write(ref.REG_BANK_CONFLICTS, 0)
        wait = probe_wait if probe_wait else 128
        fillers = program.fill_entries(3 * number)
        watched = program.counter(2)
        other = program.counter(2)
        idle = program.counter(6)
        program.cmd(ref.WRITE_COUNTER, watched, 100)
        program.cmd(ref.WRITE_COUNTER, idle, 100)
        index = program.descriptor()
        if number % 2:
            program.write_descriptor(index, ref.trigger_word(idle, watched, 10, 50))
        else:
            program.write_descriptor(index, ref.trigger_word(watched, idle, 50, 10))
        program.sync(4)
        for step in range(wait + 120):
            program.tx(other, 1)
        offset = program.cmd(ref.ARM, index, gap=20)
        program.timed(index, wait, 16 + 6 + wait + 24, offset)
        program.drain()
        model.note_bank_conflicts(1)
        program.read(ref.REG_BANK_CONFLICTS)
        program.release(fillers)
    program.write(ref.REG_CONFIG, ref.CONFIG_RESET)
    program.write(ref.REG_BANK_CONFLICTS, 0)

    # One counter met around the install, the other not, in every entry
    program.section()

    flag_send = program.counter(1)
    flag_recv = program.counter(4)

    def one_flag(entry):
        send = flag_send
        recv = flag_recv
        for delay in range(9):
            program.cmd(ref.WRITE_COUNTER, send, 0)
            program.cmd(ref.WRITE_COUNTER, recv, 4)
            index = program.descriptor()
            if (delay + entry) % 2:
                program.write_descriptor(index, ref.trigger_word(recv, send, 5, 100))
            else:
                program.write_descriptor(index, ref.trigger_word(send, recv, 100, 5))
            program.sync(4)
            program.cmd(ref.ARM, index)
            program.rx(recv, 1, gap=delay)
            program.drain(settle=24)
            program.tx(send, 100)
            program.drain(settle=4)
    program.each_entry(one_flag)

    # Disarm and links in every entry: a disarm that matched nothing cuts no
    # later link, and a disarm of the successor cuts an armed entry's link
    program.section()

    def links(entry):
        counter = program.counter()
        head = program.descriptor()
        follower = program.descriptor()
        program.write_descriptor(follower, ref.trigger_word(counter, counter, 0, 0))
        program.write_descriptor(head, ref.trigger_word(counter, counter, 1, 1, follower, True))
        program.cmd(ref.DISARM, follower)
        program.sync(8)
        program.cmd(ref.ARM, head)
        program.sync(8)
        program.tx(counter, 1)
        program.drain(settle=8)
        counter = program.counter()
        head = program.descriptor()
        follower = program.descriptor()
        program.write_descriptor(follower, ref.trigger_word(counter, counter, 0, 0))
        program.write_descriptor(head, ref.trigger_word(counter, counter, 1, 1, follower, True))
        program.cmd(ref.ARM, head)
        program.cmd(ref.DISARM, follower)
        program.sync(8)
        program.tx(counter, 1)
        program.drain(settle=8)
        counter = program.counter()
        head = program.descriptor()
        follower = program.descriptor()
        program.write_descriptor(follower, ref.trigger_word(counter, counter, 0, 0))
        program.write_descriptor(head, ref.trigger_word(counter, counter, 1, 1, follower, True))
        program.cmd(ref.ARM, head)
        program.write_descriptor(follower, ref.trigger_word(counter, counter, 0, 0))
        program.cmd(ref.WRITE_LINK, follower, ref.link_payload(0, False))
        program.sync(8)
        program.tx(counter, 1)
        program.drain(settle=8)
    program.each_entry(links)

    # Late probe and probe left over from a disarm, in every entry
    program.section()
    program.write(ref.REG_CONFIG, (16 << 8) | 6)
    program.write(ref.REG_BANK_CONFLICTS, 0)

    watched = program.counter(2)
    other = program.counter(2)
    idle = program.counter(6)
    later = program.counter(5)

    def late_and_left(entry):
        for side in range(2):
            program.cmd(ref.WRITE_COUNTER, watched, 100)
            program.cmd(ref.WRITE_COUNTER, idle, 100)
            index = program.descriptor()
            if side:
                program.write_descriptor(index, ref.trigger_word(idle, watched, 10, 50))
            else:
                program.write_descriptor(index, ref.trigger_word(watched, idle, 50, 10))
            program.sync(4)
            for step in range(60):
                program.tx(other, 1)
            offset = program.cmd(ref.ARM, index, gap=10)
            program.timed(index, 6, 16 + 6 + 6 + 24, offset)
            program.drain(settle=8)
            model.note_bank_conflicts(1)
        for delay in (0, 1, 2, 3, 4, 5):
            program.cmd(ref.WRITE_COUNTER, later, 10)
            first = program.descriptor()
            second = program.descriptor()
            if (delay + entry) % 2:
                program.write_descriptor(first, ref.trigger_word(idle, watched, 1000, 1000))
                program.write_descriptor(second, ref.trigger_word(idle, later, 0, 20))
            else:
                program.write_descriptor(first, ref.trigger_word(watched, idle, 1000, 1000))
                program.write_descriptor(second, ref.trigger_word(later, idle, 20, 0))
            program.sync(4)
            program.cmd(ref.ARM, first)
            program.cmd(ref.DISARM, first, gap=delay)
            program.cmd(ref.ARM, second)
            program.sync(24)
            program.tx(later, 10)
            program.drain(settle=8)
    program.each_entry(late_and_left)
    program.read(ref.REG_BANK_CONFLICTS)
    program.write(ref.REG_CONFIG, ref.CONFIG_RESET)
    program.write(ref.REG_BANK_CONFLICTS, 0)

    # Dropped probe: an update of its counter passes first
    program.section()
    watched = program.counter(4)
    other = program.counter(4)
    idle = program.counter(7)
    program.cmd(ref.WRITE_COUNTER, idle, 1)
    index = program.descriptor()
    program.write_descriptor(index, ref.trigger_word(watched, idle, 30, 1))
    program.sync(4)
    for step in range(40):
        program.tx(other, 1)
    program.tx(watched, 10)
    for step in range(200):
        program.tx(other, 1)
    program.cmd(ref.ARM, index, gap=20)
    program.sync(8)
    program.read(ref.REG_BANK_CONFLICTS)
    program.tx(watched, 25)
    program.drain()

    # Update in the install cycle, on either port and on both
    program.section()
    for delay in range(14):
        for port in ("tx", "rx", "both"):
            send = program.counter()
            recv = program.counter((ref.bank_of(send) + 1 + delay) % 8)
            program.cmd(ref.WRITE_COUNTER, send, 4 if port != "rx" else 5)
            program.cmd(ref.WRITE_COUNTER, recv, 6 if port != "tx" else 7)
            index = program.descriptor()
            program.write_descriptor(index, ref.trigger_word(send, recv, 5, 7))
            program.cmd(ref.ARM, index)
            program.sync()
            if port in ("tx", "both"):
                program.tx(send, 1, gap=delay)
            if port in ("rx", "both"):
                program.rx(recv, 1, gap=delay)
            program.drain(settle=8)

    # Both counters of an entry in one bank, with and without a stream
    program.section()
    for streamed in (False, True):
        program.write(ref.REG_BANK_CONFLICTS, 0)
        send = program.counter(3)
        recv = program.counter(3)
        other = program.counter(3)
        program.cmd(ref.WRITE_COUNTER, send, 9)
        program.cmd(ref.WRITE_COUNTER, recv, 9)
        index = program.descriptor()
        program.write_descriptor(index, ref.trigger_word(send, recv, 9, 8))
        program.sync()
        if streamed:
            for step in range(200):
                program.tx(other, 1)
            offset = program.cmd(ref.ARM, index, gap=10)
            program.timed(index, 64, 16 + 6 + 64 + 24, offset)
        else:
            program.cmd(ref.ARM, index)
        program.drain()
        if streamed:
            model.note_bank_conflicts(2)
        program.read(ref.REG_BANK_CONFLICTS)

    # One counter watched by several entries
    program.section()
    shared = program.counter(5)
    program.cmd(ref.WRITE_COUNTER, shared, 9)
    for number in range(3):
        recv = program.counter()
        program.cmd(ref.WRITE_COUNTER, recv, 1)
        index = program.descriptor()
        program.write_descriptor(index, ref.trigger_word(shared, recv, 10, 1))
        program.cmd(ref.ARM, index)
    program.sync(40)
    program.mark(MARK_BURST, 3)
    program.tx(shared, 1)
    program.drain()
    for number in range(5):
        index = program.descriptor()
        if number % 2:
            word = ref.trigger_word(shared, shared, 11 + number, 0)
        else:
            word = ref.trigger_word(program.zero_counter(), shared, 0, 11 + number)
        program.write_descriptor(index, word)
        program.cmd(ref.ARM, index)
    program.sync(40)
    for number in range(5):
        program.rx(shared, 1, gap=12)
    program.drain()

    # Successor completed while its predecessor is walked
    program.section()
    for delay in range(16):
        first = program.counter(1)
        second = program.counter(2)
        third = program.counter(4)
        program.cmd(ref.WRITE_COUNTER, first, 9)
        program.cmd(ref.WRITE_COUNTER, second, 10)
        program.cmd(ref.WRITE_COUNTER, third, 4)
        predecessor = program.descriptor()
        successor = program.descriptor()
        program.write_descriptor(successor, ref.trigger_word(third, second, 5, 10))
        program.write_descriptor(predecessor, ref.trigger_word(first, second, 10, 10, successor, True))
        program.cmd(ref.ARM, predecessor)
        program.sync(40)
        program.tx(first, 1)
        program.tx(third, 1, gap=delay)
        program.drain(settle=8)

    # A fired entry does not fire again before its successor's install
    program.section()
    send = program.counter(6)
    recv = program.counter(7)
    program.cmd(ref.WRITE_COUNTER, send, 90)
    program.cmd(ref.WRITE_COUNTER, recv, 90)
    successor = program.descriptor()
    head = program.descriptor()
    program.write_descriptor(successor, ref.trigger_word(send, recv, 1000, 1000))
    program.write_descriptor(head, ref.trigger_word(send, recv, 100, 100, successor, True))
    program.cmd(ref.ARM, head)
    program.sync(12)
    for step in range(30):
        program.tx(send, 1)
        program.rx(recv, 1)
    program.drain()
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.cmd(ref.DISARM, successor)
    program.sync(4)
    replay_counterexamples(program)
    program.check_registers()


# -----------------------------------------------------------------------------
# Table, disarm and bad commands
# -----------------------------------------------------------------------------

def case_table(program):
    model = program.model

    # Fill the table, refuse, and go on to a counter write
    program.section()
    armed = []
    counters = []
    for number in range(program.entries + 1):
        counter = program.counter()
        index = program.descriptor()
        program.write_descriptor(index, ref.trigger_word(counter, counter, 1, 1))
        counters.append(counter)
        armed.append(index)
    for index in armed[:program.entries]:
        program.cmd(ref.ARM, index)
    program.sync(8)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.cmd(ref.ARM, armed[program.entries])
    program.cmd_gap(16 + 8)
    program.cmd(ref.WRITE_COUNTER, counters[0], 1)
    program.drain()
    program.read(ref.REG_REFUSED_ARMS)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.cmd(ref.ARM, armed[1])
    program.cmd(ref.ARM, armed[2])
    program.sync(8)
    program.read(ref.REG_REFUSED_ARMS)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.write(ref.REG_REFUSED_ARMS, 0)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)

    # Disarm and arm again
    program.section()
    program.cmd(ref.DISARM, armed[5])
    program.cmd(ref.ARM, armed[program.entries])
    program.sync(8)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.tx(counters[program.entries], 1)
    program.tx(counters[5], 1)
    program.drain()
    program.read(ref.REG_STATUS, ref.STATUS_BITS)

    # Disarm that matches nothing, and one that frees two entries
    program.section()
    program.cmd(ref.DISARM, program.descriptor())
    program.sync(4)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.cmd(ref.DISARM, armed[1])
    program.sync(4)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    for index in armed[2:program.entries]:
        if index != armed[5]:
            program.cmd(ref.DISARM, index)
    program.sync(4)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)

    # One descriptor in two entries fires twice
    program.section()
    counter = program.counter()
    twice = program.descriptor()
    program.write_descriptor(twice, ref.trigger_word(counter, counter, 2, 2))
    program.cmd(ref.ARM, twice)
    program.cmd(ref.ARM, twice)
    program.sync(8)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.rx(counter, 2)
    program.drain()

    # Bad commands have no effect
    program.section()
    victim = program.descriptor()
    victim_counter = program.counter()
    program.write_descriptor(victim, ref.trigger_word(victim_counter, victim_counter, 0, 0))
    program.cmd(ref.WRITE_COUNTER, victim_counter, 77)
    program.sync(4)
    for opcode in (0x0, 0x7, 0x8, 0xB, 0xF):
        program.cmd(opcode, victim, program.fields())
    program.cmd(ref.WRITE_TRIGGER, 0x800 | victim, ref.trigger_word(victim_counter, victim_counter, 1000, 1000))
    program.cmd(ref.WRITE_PUT, 0x800 | victim, program.fields())
    program.cmd(ref.WRITE_COUNTER, 0x400 | victim_counter, 5)
    program.cmd(ref.WRITE_COUNTER, 0x800 | victim_counter, 5)
    program.cmd(ref.WRITE_LINK, 0x800 | victim, ref.link_payload(victim, True))
    program.cmd(ref.ARM, 0x800 | victim)
    program.cmd(ref.DISARM, 0xC00 | victim)
    program.sync(8)
    program.read(ref.REG_BAD_COMMANDS)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.cmd(ref.ARM, victim)
    program.drain()
    program.check_value(victim_counter, 77)
    program.drain()
    program.write(ref.REG_BAD_COMMANDS, 0)
    program.check_registers()


# -----------------------------------------------------------------------------
# Disarm races, loops, links and put fields
# -----------------------------------------------------------------------------

def case_chains(program):
    model = program.model
    group = 1

    # Disarm of fired entries while the launch path is full
    program.section()
    program.ready(READY_LOW)
    queued = []
    for number in range(4):
        counter = program.counter()
        index = program.descriptor()
        follower = program.descriptor()
        program.write_descriptor(follower, ref.trigger_word(counter, counter, 100, 100))
        program.write_descriptor(index, ref.trigger_word(counter, counter, 1, 1, follower, number == 0))
        program.cmd(ref.ARM, index)
        program.sync(4)
        program.tx(counter, 1)
        program.sync(16)
        queued.append((index, follower))
    held_counter = program.counter()
    held = program.descriptor()
    held_next = program.descriptor()
    program.write_descriptor(held_next, ref.trigger_word(held_counter, held_counter, 0, 0))
    program.write_descriptor(held, ref.trigger_word(held_counter, held_counter, 1, 1, held_next, True))
    linked_counter = program.counter()
    linked = program.descriptor()
    linked_next = program.descriptor()
    program.write_descriptor(linked_next, ref.trigger_word(linked_counter, linked_counter, 0, 0))
    program.write_descriptor(linked, ref.trigger_word(linked_counter, linked_counter, 1, 1, linked_next, True))
    program.cmd(ref.ARM, held)
    program.cmd(ref.ARM, linked)
    program.sync(4)
    program.tx(held_counter, 1)
    program.rx(linked_counter, 1)
    program.sync(16)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.cmd(ref.DISARM, held)
    program.cmd(ref.DISARM, linked_next)
    program.cmd(ref.DISARM, queued[0][0])
    program.sync(8)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.ready(READY_HIGH)
    program.drain()
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.cmd(ref.DISARM, queued[0][1])
    program.sync(4)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)

    # Disarm of an armed predecessor's successor clears its link
    program.section()
    counter = program.counter()
    predecessor = program.descriptor()
    successor = program.descriptor()
    program.write_descriptor(successor, ref.trigger_word(counter, counter, 0, 0))
    program.write_descriptor(predecessor, ref.trigger_word(counter, counter, 1, 1, successor, True))
    program.cmd(ref.ARM, predecessor)
    program.cmd(ref.DISARM, successor)
    program.sync(8)
    program.tx(counter, 1)
    program.drain()
    program.read(ref.REG_STATUS, ref.STATUS_BITS)

    # Disarm of the successor while the predecessor is walked
    program.section()
    for delay in range(12):
        first = program.counter(1)
        second = program.counter(3)
        predecessor = program.descriptor()
        successor = program.descriptor()
        program.write_descriptor(successor, ref.trigger_word(second, second, 50, 50))
        program.write_descriptor(predecessor, ref.trigger_word(first, first, 1, 1, successor, True))
        program.cmd(ref.ARM, predecessor)
        program.sync(12)
        program.tx(first, 1)
        program.wait_put()
        program.cmd(ref.DISARM, successor, gap=delay)
        program.sync(12)
        program.rx(second, 50)
        program.drain(settle=16)
        program.read(ref.REG_STATUS, ref.STATUS_BITS)

    # The same in every entry
    program.section()
    walk_first = program.counter(1)
    walk_second = program.counter(3)

    def disarm_walked(entry):
        program.cmd(ref.WRITE_COUNTER, walk_first, 0)
        program.cmd(ref.WRITE_COUNTER, walk_second, 0)
        predecessor = program.descriptor()
        successor = program.descriptor()
        program.write_descriptor(successor, ref.trigger_word(walk_second, walk_second, 50, 50))
        program.write_descriptor(predecessor, ref.trigger_word(walk_first, walk_first, 1, 1, successor, True))
        program.cmd(ref.ARM, predecessor)
        program.sync(12)
        program.tx(walk_first, 1)
        program.wait_put()
        program.cmd(ref.DISARM, successor, gap=entry % 8)
        program.sync(12)
        program.rx(walk_second, 50)
        program.drain(settle=16)
    program.each_entry(disarm_walked)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)

    # Disarm of the predecessor around its fire and walk
    program.section()
    for delay in range(14):
        first = program.counter(2)
        second = program.counter(5)
        predecessor = program.descriptor()
        successor = program.descriptor()
        program.write_descriptor(successor, ref.trigger_word(second, second, 50, 50))
        program.write_descriptor(predecessor, ref.trigger_word(first, first, 1, 1, successor, True))
        program.cmd(ref.ARM, predecessor)
        program.sync(12)
        # Armed or fired: no put. Picked or walked: its put alone. Successor
        # already installed: both puts.
        predecessor_put = ref.put_word(predecessor, model.put_fields[predecessor])
        successor_put = ref.put_word(successor, model.put_fields[successor])
        program.expect_put(predecessor_put, 40, group, 1, may_be_empty=True)
        program.expect_put(predecessor_put, 41, group, 2, may_be_empty=True)
        program.expect_put(successor_put, 42, group, 2, may_be_empty=True)
        program.tx(first, 1, model=False)
        program.cmd(ref.DISARM, predecessor, gap=delay, model=False)
        program.sync(12)
        program.rx(second, 50, model=False)
        program.drain(settle=16)
        group += 1
        model._disarm(predecessor)
        model.counters[first] = 1
        model.counters[second] = 50
        program.write(ref.REG_FIRES, 0)
        program.write(ref.REG_LAUNCHES, 0)
        program.read(ref.REG_STATUS, ref.STATUS_BITS)

    # Probe left over from a disarmed entry
    program.section()
    for delay in range(10):
        watched = program.counter(2)
        idle = program.counter(6)
        later = program.counter(5)
        program.cmd(ref.WRITE_COUNTER, watched, 50)
        program.cmd(ref.WRITE_COUNTER, idle, 50)
        program.cmd(ref.WRITE_COUNTER, later, 10)
        first = program.descriptor()
        second = program.descriptor()
        program.write_descriptor(first, ref.trigger_word(watched, idle, 1000, 1000))
        program.write_descriptor(second, ref.trigger_word(later, idle, 20, 0))
        program.sync(4)
        program.cmd(ref.ARM, first)
        program.cmd(ref.DISARM, first, gap=delay)
        program.cmd(ref.ARM, second)
        program.sync(40)
        program.read(ref.REG_STATUS, ref.STATUS_BITS)
        program.tx(later, 10)
        program.drain(settle=16)
    program.write(ref.REG_BANK_CONFLICTS, 0)
    watched = program.counter(2)
    other = program.counter(2)
    idle = program.counter(6)
    later = program.counter(5)
    program.cmd(ref.WRITE_COUNTER, watched, 50)
    program.cmd(ref.WRITE_COUNTER, idle, 50)
    program.cmd(ref.WRITE_COUNTER, later, 10)
    first = program.descriptor()
    second = program.descriptor()
    program.write_descriptor(first, ref.trigger_word(watched, idle, 40, 40))
    program.write_descriptor(second, ref.trigger_word(later, idle, 20, 0))
    program.sync(4)
    for step in range(220):
        program.tx(other, 1)
    # The waiting probe of the first descriptor would be forced only after
    program.section()
    # PROBE_WAIT, long after its disarm.
    program.section()
    program.cmd(ref.ARM, first, gap=16, model=False)
    program.cmd(ref.DISARM, first, gap=12, model=False)
    program.cmd(ref.ARM, second)
    program.sync(8)
    program.read(ref.REG_BANK_CONFLICTS)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.tx(later, 10)
    program.drain()

    # Disarm of every descriptor of a chain around the head's fire
    program.section()
    for delay in range(6):
        counter = program.counter(3)
        head = program.descriptor()
        follower = program.descriptor()
        program.write_descriptor(follower, ref.trigger_word(counter, counter, 5, 5))
        program.write_descriptor(head, ref.trigger_word(counter, counter, 1, 1, follower, True))
        program.cmd(ref.WRITE_COUNTER, counter, 1)
        program.sync(4)
        program.expect_put(ref.put_word(head, model.put_fields[head]), 40, group, 1, may_be_empty=True)
        program.cmd(ref.ARM, head, model=False)
        program.cmd(ref.DISARM, follower, model=False)
        program.cmd(ref.DISARM, head, gap=delay, model=False)
        program.sync(16)
        program.tx(counter, 4, model=False)
        program.drain(settle=16)
        group += 1
        model.counters[counter] = 5
        program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.write(ref.REG_FIRES, 0)
    program.write(ref.REG_LAUNCHES, 0)

    # A counter write that lowers a counter just before a successor's install
    program.section()
    for delay in range(6):
        first = program.counter(1)
        second = program.counter(2)
        head = program.descriptor()
        follower = program.descriptor()
        program.write_descriptor(follower, ref.trigger_word(second, first, 2, 2))
        program.write_descriptor(head, ref.trigger_word(second, second, 1, 1, follower, True))
        program.cmd(ref.ARM, head)
        program.sync(8)
        program.rx(first, 2)
        program.cmd(ref.WRITE_COUNTER, first, 0, gap=delay)
        program.tx(second, 1)
        program.sync(16)
        # Whether the install counts the value before the write is free, so
        # the follower fires at either of the next two events.
        program.expect_put(ref.put_word(follower, model.put_fields[follower]), 251)
        program.tx(second, 1, model=False)
        program.sync(16)
        program.rx(first, 2, model=False)
        program.drain()
        model.event(ref.TX, second, 1)
        model.event(ref.RX, first, 2)
        model.take_launched()

    # Looping chains run until disarmed
    program.section()
    loop_counter = program.counter()
    single = program.descriptor()
    old_fields = program.fields()
    new_fields = program.fields()
    program.write_descriptor(single, ref.trigger_word(loop_counter, loop_counter, 0, 0, single, True), old_fields)
    ring_loop = [program.descriptor() for _ in range(3)]
    ring_fields = [program.fields() for _ in ring_loop]
    for position, index in enumerate(ring_loop):
        follower = ring_loop[(position + 1) % len(ring_loop)]
        program.write_descriptor(index, ref.trigger_word(loop_counter, loop_counter, 0, 0, follower, True), ring_fields[position])
    program.sync(4)
    program.write(ref.REG_FIRES, 0)
    program.write(ref.REG_LAUNCHES, 0)
    program._add(encode(OP_LOOP, 0, 0, 0, ref.put_word(single, old_fields)))
    program._add(encode(OP_LOOP, 0, 1, 0, ref.put_word(single, new_fields)))
    program.cmd(ref.ARM, single, model=False)
    program._add(encode(OP_LOOPSWITCH, 0, 0, 0, 1))
    program.cmd(ref.WRITE_PUT, single, new_fields, gap=120, model=False)
    program.cmd(ref.DISARM, single, gap=120, model=False)
    program.flush(encode(OP_LOOPEND, 10, 48))
    # A loop of three ends at the fire after its link is cleared, or at the
    # disarm of each of its descriptors, within one more round.
    for method in ("link", "each"):
        for position, index in enumerate(ring_loop):
            program._add(encode(OP_LOOP, position, 0, 0, ref.put_word(index, ring_fields[position])))
        program.cmd(ref.ARM, ring_loop[0], model=False)
        if method == "link":
            program.cmd(ref.WRITE_LINK, ring_loop[2], ref.link_payload(0, False), gap=200, model=False)
            program.cmd(ref.DISARM, ring_loop[2], model=False)
        else:
            program.cmd(ref.DISARM, ring_loop[0], gap=200, model=False)
            program.cmd(ref.DISARM, ring_loop[1], model=False)
            program.cmd(ref.DISARM, ring_loop[2], model=False)
        program.flush(encode(OP_LOOPEND, 10, 96, 64))
        program.cmd(ref.WRITE_LINK, ring_loop[2], ref.link_payload(ring_loop[0], True), model=False)
        program.sync(4)
    model.put_fields[single] = new_fields
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.read(ref.REG_FIRES, source=SOURCE_LAUNCHES)
    program.read(ref.REG_LAUNCHES, source=SOURCE_LAUNCHES)
    program.write(ref.REG_FIRES, 0)
    program.write(ref.REG_LAUNCHES, 0)

    # Chain-link writes to an idle and to an armed descriptor
    program.section()
    counter = program.counter()
    head = program.descriptor()
    old_next = program.descriptor()
    new_next = program.descriptor()
    program.write_descriptor(old_next, ref.trigger_word(counter, counter, 0, 0))
    program.write_descriptor(new_next, ref.trigger_word(counter, counter, 0, 0))
    program.write_descriptor(head, ref.trigger_word(counter, counter, 3, 3, old_next, True))
    program.cmd(ref.WRITE_LINK, head, ref.link_payload(new_next, True))
    program.cmd(ref.ARM, head)
    program.sync(16)
    program.cmd(ref.WRITE_LINK, head, ref.link_payload(old_next, True))
    program.cmd(ref.WRITE_TRIGGER, head, ref.trigger_word(counter, counter, 100, 100, old_next, True))
    program.sync(4)
    program.tx(counter, 3)
    program.drain()
    program.cmd(ref.WRITE_LINK, head, ref.link_payload(0, False))
    program.cmd(ref.ARM, head)
    program.sync(8)
    program.tx(counter, 97)
    program.drain()

    # Chain-link write against the walker's read of the same descriptor
    program.section()
    for delay in range(12):
        counter = program.counter()
        head = program.descriptor()
        middle = program.descriptor()
        old_next = program.descriptor()
        new_next = program.descriptor()
        fields = {index: program.fields() for index in (head, middle, old_next, new_next)}
        program.write_descriptor(old_next, ref.trigger_word(counter, counter, 0, 0), fields[old_next])
        program.write_descriptor(new_next, ref.trigger_word(counter, counter, 0, 0), fields[new_next])
        program.write_descriptor(middle, ref.trigger_word(counter, counter, 0, 0, old_next, True), fields[middle])
        program.write_descriptor(head, ref.trigger_word(counter, counter, 1, 1, middle, True), fields[head])
        program.cmd(ref.ARM, head)
        program.sync(12)
        program.expect_put(ref.put_word(head, fields[head]), 250)
        program.expect_put(ref.put_word(middle, fields[middle]), 250)
        program.expect_put(ref.put_word(old_next, fields[old_next]), 40, group, 1)
        program.expect_put(ref.put_word(new_next, fields[new_next]), 41, group, 2)
        program.tx(counter, 1, model=False)
        program.cmd(ref.WRITE_LINK, middle, ref.link_payload(new_next, True), gap=delay, model=False)
        program.drain(settle=16)
        group += 1
        model._disarm(head)
        model.counters[counter] = 1
        model.trigger[middle] = ref.trigger_word(counter, counter, 0, 0, new_next, True)
        model.fires += 3
        model.launches += 3

    # Put-field write under a launch stream from one put-field memory
    program.section()
    stream = ring_step(program, 8, 12, lambda c: c % 8, lambda c: (c + 4) % 8, flags=False,
                       descriptor_filter=lambda index: index % 8 == 0)
    target = program.descriptor()
    while target % 8 != 0:
        target = program.descriptor()
    target_counter = program.counter()
    program.write_descriptor(target, ref.trigger_word(target_counter, target_counter, 0, 0))
    program.sync(4)
    stream()
    program.cmd(ref.WRITE_PUT, target, program.fields(), gap=30)
    program.cmd_gap(16 + 8)
    program.cmd(ref.ARM, target)
    program.drain()
    program.check_registers(launches_from_bench=True)


# -----------------------------------------------------------------------------
# Register ring
# -----------------------------------------------------------------------------

def ring_word(response, write, node, tag, address, status, data):
    return ((response & 1) << 63) | ((write & 1) << 62) | ((node & 0x3F) << 56) | ((tag & 0xFF) << 48) | \
        ((address & 0xFF) << 40) | ((status & 0xFF) << 32) | (data & 0xFFFFFFFF)


def case_ring(program):
    model = program.model

    # Reset values of every register
    program.section()
    for address in range(9):
        program.read(address, ref.STATUS_BITS if address == ref.REG_STATUS else 0xFFFFFFFF)

    # Writes of every type
    program.section()
    program.write(ref.REG_CONFIG, 0x0A05)
    program.read(ref.REG_CONFIG)
    program.write(ref.REG_CONFIG, 0xFFFFFFFF)
    program.read(ref.REG_CONFIG, ref.CONFIG_BITS)
    program.write(ref.REG_CONFIG, ref.CONFIG_RESET)
    program.read(ref.REG_CONFIG, ref.CONFIG_BITS)
    program.write(ref.REG_ID, 0x12345678)
    program.read(ref.REG_ID)
    program.write(ref.REG_STATUS, 0xFFFFFFFF)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    for number in range(3):
        program.cmd(0x9, number)
    program.tx(program.counter(), 1, 0x15)
    program.rx(program.counter(), 1, 0x2A)
    program.sync(8)
    program.read(ref.REG_BAD_COMMANDS)
    program.read(ref.REG_EVENT_FLAGS, ref.FLAG_BITS)
    program.write(ref.REG_EVENT_FLAGS, 0x0001)
    program.read(ref.REG_EVENT_FLAGS, ref.FLAG_BITS)
    program.write(ref.REG_BAD_COMMANDS, 0x5A5A)
    program.read(ref.REG_BAD_COMMANDS)

    # Addresses with no register
    program.section()
    for address in (0x09, 0x0F, 0x40, 0xFF):
        program.read(address)
        program.write(address, 0xFFFF)
    program.read(ref.REG_CONFIG, ref.CONFIG_BITS)

    # Words for other nodes, with and without background traffic
    program.section()
    for node in (0, 2, 63):
        program.raw_ring(ring_word(0, 1, node, 0x11, 0x01, 0, 0xCAFE0000 | node))
        program.raw_ring(ring_word(1, 0, node, 0x22, 0x02, 0, 0xBEEF0000 | node), gap=1)
    program.raw_ring(ring_word(1, 0, ref.RING_NODE, 0x33, 0x00, 0, 0x12345678))
    program.raw_ring(ring_word(1, 1, ref.RING_NODE, 0x34, 0x01, 2, 0))
    program.wait(200)
    for percent in (40, 90):
        program.traffic(percent)
        for address in range(9):
            program.read(address, ref.STATUS_BITS if address == ref.REG_STATUS else 0xFFFFFFFF)
        program.write(ref.REG_CONFIG, 0x0C33)
        program.read(ref.REG_CONFIG)
    program.traffic(0)
    program.write(ref.REG_CONFIG, ref.CONFIG_RESET)

    # A second request while one is in progress
    program.section()
    for address in (ref.REG_ID, ref.REG_CONFIG):
        program.ring_send(address)
        program.ring_send(ref.REG_STATUS)
        program.ring_wait(0, 0xFFFFFFFF, ref.STATUS_BUSY, CHECK_STATUS, which=1)
        program.ring_wait(model.read_register(address)[1], 0xFFFFFFFF, ref.STATUS_OK, CHECK_STATUS)

    # Status while the table holds entries
    program.section()
    counter = program.counter()
    index = program.descriptor()
    program.write_descriptor(index, ref.trigger_word(counter, counter, 5, 5))
    for number in range(3):
        program.cmd(ref.ARM, index)
    program.cmd(ref.ARM, 0x900)
    program.sync(8)
    program.read(ref.REG_STATUS, ref.STATUS_BITS)
    program.tx(counter, 5)
    program.drain()
    program.check_registers()


# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

def after_core_reset(program):
    program.model.reset_core()
    program.model.launched = []
    program.clear(CLEAR_LAUNCHES)


def reset_mid_traffic(program, kind, length):
    model = program.model
    written = [program.descriptor() for _ in range(16)]
    for index in written:
        program.write_descriptor(index, ref.trigger_word(program.zero_counter(), program.zero_counter(), 0, 0))
    stream = ring_step(program, 8, 20, lambda c: (c + kind) % 8, lambda c: (c + kind + 4) % 8)
    program.traffic(30)
    stream()

    # Put-field writes around the reset are checked by the testbench itself
    program.section()
    for index in written:
        program.cmd(ref.WRITE_PUT, index, program.fields(), gap=4, model=False)
    program.wait(60)
    program.ring_send(ref.REG_ID)
    flags = {CALL_CORE_RESET: ALLOW_CORE_RESET, CALL_RING_RESET: ALLOW_SILENCE,
             CALL_BOTH_RESET: ALLOW_CORE_RESET | ALLOW_SILENCE}[kind]
    program.flush(encode(OP_CALL, kind, length, 0, 1 | ((written[0] + 1) << 16)))
    if kind == CALL_RING_RESET:
        program.ring_wait(ref.ID_VALUE, 0xFFFFFFFF, ref.STATUS_OK, CHECK_STATUS | flags)
        program.drain(timeout=8000)
        program.read(ref.REG_CONFIG)
        program.read(ref.REG_BAD_COMMANDS)
    else:
        after_core_reset(program)
        program.ring_wait(ref.ID_VALUE, 0xFFFFFFFF, ref.STATUS_OK, CHECK_STATUS | flags)

        # First-cycle accesses after the reset
        send = program.counter(2)
        recv = program.counter(3)
        program.cmd(ref.WRITE_COUNTER, send, 5)
        program.tx(recv, 3)
        program.rx(send, 0)
        program.read(ref.REG_CONFIG, flags=ALLOW_CORE_RESET)
        program.sync(4)
        check = program.descriptor()
        program.write_descriptor(check, ref.trigger_word(send, recv, 5, 3))
        program.cmd(ref.ARM, check)
        program.drain()
        program.read(ref.REG_STATUS, ref.STATUS_BITS)
        program.read(ref.REG_CONFIG)
        program.read(ref.REG_FIRES)
        program.read(ref.REG_LAUNCHES)
    program.call(CALL_VERIFY_PUTS, 0, written[0] | (len(written) << 16))
    for index in written:
        model.trigger[index] = None
        model.put_fields[index] = None
    program.write(ref.REG_FIRES, 0)
    program.write(ref.REG_LAUNCHES, 0)
    program.traffic(0)


def case_resets(program):
    model = program.model

    program.write(ref.REG_CONFIG, 0x0A30)
    for number in range(3):
        program.cmd(0xE, number)
    program.sync(4)

    # Each reset alone and both together, at the minimum length
    program.section()
    reset_mid_traffic(program, CALL_RING_RESET, 8)
    program.write(ref.REG_CONFIG, 0x0A31)
    reset_mid_traffic(program, CALL_CORE_RESET, 8)
    program.write(ref.REG_CONFIG, 0x0A32)
    reset_mid_traffic(program, CALL_BOTH_RESET, 8)

    # Longer resets, and a request waiting when the core reset arrives
    program.section()
    program.write(ref.REG_CONFIG, 0x0A33)
    program.read(ref.REG_ID)
    program.ring_send(ref.REG_CONFIG)
    program.wait(12)
    program.flush(encode(OP_CALL, CALL_CORE_RESET, 40, 0, 0))
    program.ring_wait(0x0A33, 0xFFFFFFFF, ref.STATUS_OK, CHECK_STATUS | ALLOW_CORE_RESET)
    after_core_reset(program)
    program.read(ref.REG_CONFIG, flags=ALLOW_CORE_RESET)
    program.wait(200)
    program.read(ref.REG_CONFIG)
    program.write(ref.REG_CONFIG, 0x0A34)
    program.call(CALL_RING_RESET, 40, 1)
    program.read(ref.REG_CONFIG)
    program.write(ref.REG_CONFIG, ref.CONFIG_RESET)

    program.check_registers()


def case_crossing(program):
    program.call(CALL_CROSSING, 0)
    after_core_reset(program)
    program.check_registers()


# -----------------------------------------------------------------------------
# Counterexamples of the ordering models
# -----------------------------------------------------------------------------

# Each entry is a named list of steps taken from a Murphi counterexample:
#   ("trigger", descriptor, send, recv, send_limit, recv_limit, next, next_valid)
#   ("counter", counter, value)   ("arm", descriptor)   ("disarm", descriptor)
#   ("link", descriptor, next, next_valid)   ("put", descriptor)
#   ("tx", counter, increment)   ("rx", counter, increment)   ("wait", cycles)
# Descriptor and counter numbers are offsets from the block that the replay
# takes for each counterexample.
COUNTEREXAMPLES = {
    # C1: an ARM followed at once by a DISARM of the same descriptor leaves
    # it free, so events that meet its thresholds later fire nothing.
    "C1": [("trigger", 0, 0, 1, 1, 1, 0, False), ("put", 0), ("arm", 0), ("disarm", 0),
           ("wait", 8), ("tx", 0, 1), ("rx", 1, 1), ("wait", 16)],
    # M2 and M3: probes left from a disarmed install set no flag of the next
    # install in that entry, and take none of its probes.
    "M2": [("tx", 0, 1), ("trigger", 1, 1, 0, 5, 1, 0, False), ("put", 1),
           ("trigger", 0, 0, 1, 1, 1, 0, False), ("put", 0),
           ("arm", 1), ("disarm", 1), ("arm", 0), ("wait", 24), ("rx", 1, 1), ("wait", 8)],
}


def replay_counterexamples(program):
    for name, steps in sorted(COUNTEREXAMPLES.items()):
        program.section()
        descriptors = [program.descriptor() for _ in range(8)]
        counters = [program.counter() for _ in range(8)]
        for step in steps:
            kind = step[0]
            if kind == "trigger":
                _, index, send, recv, send_limit, recv_limit, follower, valid = step
                word = ref.trigger_word(counters[send], counters[recv], send_limit, recv_limit, descriptors[follower], valid)
                program.cmd(ref.WRITE_TRIGGER, descriptors[index], word)
            elif kind == "put":
                program.cmd(ref.WRITE_PUT, descriptors[step[1]], program.fields())
            elif kind == "counter":
                program.cmd(ref.WRITE_COUNTER, counters[step[1]], step[2])
            elif kind == "arm":
                program.cmd(ref.ARM, descriptors[step[1]])
            elif kind == "disarm":
                program.cmd(ref.DISARM, descriptors[step[1]])
            elif kind == "link":
                program.cmd(ref.WRITE_LINK, descriptors[step[1]], ref.link_payload(descriptors[step[2]], step[3]))
            elif kind == "tx":
                program.tx(counters[step[1]], step[2])
            elif kind == "rx":
                program.rx(counters[step[1]], step[2])
            elif kind == "wait":
                program.sync(step[1])
            else:
                raise ValueError("%s: unknown step %r" % (name, step))
        program.drain()
        for index in descriptors:
            program.cmd(ref.DISARM, index)
        program.sync(8)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

CASES = [
    ("workload", 11, case_workload),
    ("samebank", 12, case_samebank),
    ("stalls",   13, case_stalls),
    ("banks",    14, case_banks),
    ("probes",   15, case_probes),
    ("table",    16, case_table),
    ("chains",   17, case_chains),
    ("ring",     18, case_ring),
    ("resets",   19, case_resets),
    ("crossing", 20, case_crossing),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench programs.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--entries", type=int, default=ref.ENTRIES, help="size of the armed-trigger table")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, seed, builder in CASES:
        if arguments.only and name not in arguments.only:
            continue
        command = "model/make_cases.py" + ("" if arguments.entries == ref.ENTRIES else " --entries %d" % arguments.entries)
        program = Program(name, seed, command, arguments.entries)
        builder(program)
        path, count = program.write_file(arguments.out)
        print("%-10s %6d lines  %s" % (name, count, os.path.relpath(path)))


if __name__ == "__main__":
    main()
