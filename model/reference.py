# =============================================================================
# reference.py    transaction model of the trigger engine
# =============================================================================

import copy

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

ENTRIES       = 32
COUNTERS      = 1024
DESCRIPTORS   = 2048
BANKS         = 8
LAUNCH_PLACES = 4
RING_NODE     = 1
ID_VALUE      = 0x54524745
COUNTER_MASK  = (1 << 48) - 1
REGISTER_MASK = (1 << 32) - 1

WRITE_TRIGGER = 0x1
WRITE_PUT     = 0x2
WRITE_COUNTER = 0x3
WRITE_LINK    = 0x4
ARM           = 0x5
DISARM        = 0x6

REG_ID             = 0x00
REG_CONFIG         = 0x01
REG_STATUS         = 0x02
REG_REFUSED_ARMS   = 0x03
REG_BAD_COMMANDS   = 0x04
REG_FIRES          = 0x05
REG_LAUNCHES       = 0x06
REG_BANK_CONFLICTS = 0x07
REG_EVENT_FLAGS    = 0x08

STATUS_OK          = 0
STATUS_CORE_RESET  = 1
STATUS_BUSY        = 2
STATUS_BAD_ADDRESS = 3

CONFIG_RESET   = 0x1040
CONFIG_BITS    = 0x1F7F
STATUS_BITS    = 0x3F03
FLAG_BITS      = 0x3F3F

TX = 0
RX = 1


def bank_of(counter):
    return counter % BANKS


# -----------------------------------------------------------------------------
# Words
# -----------------------------------------------------------------------------

def trigger_word(send_counter, recv_counter, send_limit, recv_limit,
                 next_descriptor=0, next_valid=False):
    word = (1 if next_valid else 0) << 127
    word |= (next_descriptor & 0x7FF) << 116
    word |= (send_counter & 0x3FF) << 106
    word |= (recv_counter & 0x3FF) << 96
    word |= (send_limit & COUNTER_MASK) << 48
    word |= recv_limit & COUNTER_MASK
    return word


def split_trigger(word):
    return {
        "next_valid": (word >> 127) & 1 == 1,
        "next": (word >> 116) & 0x7FF,
        "send_counter": (word >> 106) & 0x3FF,
        "recv_counter": (word >> 96) & 0x3FF,
        "send_limit": (word >> 48) & COUNTER_MASK,
        "recv_limit": word & COUNTER_MASK,
    }


def command_word(opcode, index, payload):
    return ((opcode & 0xF) << 140) | ((index & 0xFFF) << 128) | (payload & ((1 << 128) - 1))


def event_word(counter, increment, flags=0):
    return ((counter & 0x3FF) << 22) | ((increment & 0xFFFF) << 6) | (flags & 0x3F)


def put_word(descriptor, fields):
    return ((descriptor & 0x7FF) << 128) | (fields & ((1 << 128) - 1))


def link_payload(next_descriptor, next_valid):
    return ((1 if next_valid else 0) << 11) | (next_descriptor & 0x7FF)


def is_bad_command(opcode, index):
    if opcode in (WRITE_TRIGGER, WRITE_PUT, WRITE_LINK, ARM, DISARM):
        return index > 0x7FF
    if opcode == WRITE_COUNTER:
        return index > 0x3FF
    return True


# -----------------------------------------------------------------------------
# Armed-trigger entry
# -----------------------------------------------------------------------------

class Entry:

    def __init__(self):
        self.state = "free"
        self.descriptor = 0
        self.fields = None
        self.send_reached = False
        self.recv_reached = False
        self.chain = 0

    def watch(self, counter, value):
        if self.state != "armed":
            return
        if self.fields["send_counter"] == counter and value >= self.fields["send_limit"]:
            self.send_reached = True
        if self.fields["recv_counter"] == counter and value >= self.fields["recv_limit"]:
            self.recv_reached = True


class UnwrittenDescriptor(Exception):
    pass


class LoopRunning(Exception):
    pass


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class TriggerEngine:
    """Order of operations is the order of the calls. Between calls the model
    settles: every fire that is due is picked and walked at once, so an entry
    is seen fired only while the launch path is full, and never walking."""

    def __init__(self, entries=ENTRIES):
        self.entry_count = entries
        self.trigger = [None] * DESCRIPTORS
        self.put_fields = [None] * DESCRIPTORS
        self.launch_ready = True
        self.launched = []
        self.reset_core()

    def copy(self):
        return copy.deepcopy(self)

    # Reset
    def reset_core(self):
        self.counters = [0] * COUNTERS
        self.entries = [Entry() for _ in range(self.entry_count)]
        self.pick_pointer = 0
        self.chain_count = 0
        self.launch_fifo = []
        self.config = CONFIG_RESET
        self.refused_arms = 0
        self.bad_commands = 0
        self.fires = 0
        self.launches = 0
        self.bank_conflicts = 0
        self.event_flags = 0
        self.table_full = False

    # Command port
    def command(self, opcode, index, payload):
        if is_bad_command(opcode, index):
            self.bad_commands = (self.bad_commands + 1) & REGISTER_MASK
            return "bad"
        result = "done"
        if opcode == WRITE_TRIGGER:
            self.trigger[index] = payload & ((1 << 128) - 1)
        elif opcode == WRITE_PUT:
            self.put_fields[index] = payload & ((1 << 128) - 1)
        elif opcode == WRITE_COUNTER:
            self._update(index, payload & COUNTER_MASK)
        elif opcode == WRITE_LINK:
            if self.trigger[index] is None:
                raise UnwrittenDescriptor(index)
            keep = self.trigger[index] & ~(0xFFF << 116)
            self.trigger[index] = keep | ((payload & 0xFFF) << 116)
        elif opcode == ARM:
            result = self._arm(index)
        elif opcode == DISARM:
            self._disarm(index)
        self.settle()
        return result

    def _arm(self, descriptor):
        for entry in self.entries:
            if entry.state == "free":
                self._install(entry, descriptor)
                self.chain_count += 1
                entry.chain = self.chain_count
                return "armed"
        self.refused_arms = (self.refused_arms + 1) & REGISTER_MASK
        self.table_full = True
        return "refused"

    def _install(self, entry, descriptor):
        if self.trigger[descriptor] is None:
            raise UnwrittenDescriptor(descriptor)
        entry.state = "armed"
        entry.descriptor = descriptor
        entry.fields = split_trigger(self.trigger[descriptor])
        entry.send_reached = False
        entry.recv_reached = False
        entry.watch(entry.fields["send_counter"], self.counters[entry.fields["send_counter"]])
        entry.watch(entry.fields["recv_counter"], self.counters[entry.fields["recv_counter"]])

    def _disarm(self, descriptor):
        for entry in self.entries:
            if entry.state in ("armed", "fired") and entry.descriptor == descriptor:
                entry.state = "free"
            elif (entry.state in ("armed", "fired") and entry.fields["next_valid"]
                  and entry.fields["next"] == descriptor):
                entry.fields["next_valid"] = False

    # Event ports
    def event(self, port, counter, increment, flags=0):
        value = (self.counters[counter] + (increment & 0xFFFF)) & COUNTER_MASK
        shift = 0 if port == TX else 8
        self.event_flags |= (flags & 0x3F) << shift
        self._update(counter, value)
        self.settle()

    def _update(self, counter, value):
        self.counters[counter] = value
        for entry in self.entries:
            entry.watch(counter, value)

    def note_bank_conflicts(self, cycles):
        self.bank_conflicts = (self.bank_conflicts + cycles) & REGISTER_MASK

    # Launch port
    def set_launch_ready(self, ready):
        self.launch_ready = ready
        self.settle()

    def settle(self, fire_limit=100000):
        fired_now = 0
        while True:
            for entry in self.entries:
                if entry.state == "armed" and entry.send_reached and entry.recv_reached:
                    entry.state = "fired"
            moved = False
            if self.launch_ready:
                while self.launch_fifo:
                    self.launched.append(self.launch_fifo.pop(0))
                    self.launches = (self.launches + 1) & REGISTER_MASK
                    moved = True
            if len(self.launch_fifo) < LAUNCH_PLACES:
                picked = self._pick()
                if picked is not None:
                    moved = True
                    fired_now += 1
                    if fired_now > fire_limit:
                        raise LoopRunning(picked.descriptor)
            if not moved:
                return

    def _pick(self):
        for step in range(self.entry_count):
            number = (self.pick_pointer + step) % self.entry_count
            entry = self.entries[number]
            if entry.state != "fired":
                continue
            self.pick_pointer = (number + 1) % self.entry_count
            fields = self.put_fields[entry.descriptor]
            if fields is None:
                raise UnwrittenDescriptor(entry.descriptor)
            self.launch_fifo.append({
                "entry": number,
                "chain": entry.chain,
                "descriptor": entry.descriptor,
                "word": put_word(entry.descriptor, fields),
            })
            self.fires = (self.fires + 1) & REGISTER_MASK
            if entry.fields["next_valid"]:
                self._install(entry, entry.fields["next"])
            else:
                entry.state = "free"
            return entry
        return None

    def take_launched(self):
        puts = self.launched
        self.launched = []
        return puts

    # Register ring
    def entries_in_use(self):
        return sum(1 for entry in self.entries if entry.state != "free")

    def status(self):
        value = 1
        value |= (1 if self.table_full else 0) << 1
        value |= (self.entries_in_use() & 0x3F) << 8
        return value

    def read_register(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_CONFIG: self.config,
            REG_STATUS: self.status(),
            REG_REFUSED_ARMS: self.refused_arms,
            REG_BAD_COMMANDS: self.bad_commands,
            REG_FIRES: self.fires,
            REG_LAUNCHES: self.launches,
            REG_BANK_CONFLICTS: self.bank_conflicts,
            REG_EVENT_FLAGS: self.event_flags,
        }
        if address not in values:
            return STATUS_BAD_ADDRESS, 0
        return STATUS_OK, values[address]

    def write_register(self, address, data):
        if address > REG_EVENT_FLAGS:
            return STATUS_BAD_ADDRESS
        if address == REG_CONFIG:
            self.config = data & CONFIG_BITS
        elif address == REG_REFUSED_ARMS:
            self.refused_arms = 0
            self.table_full = False
        elif address == REG_BAD_COMMANDS:
            self.bad_commands = 0
        elif address == REG_FIRES:
            self.fires = 0
        elif address == REG_LAUNCHES:
            self.launches = 0
        elif address == REG_BANK_CONFLICTS:
            self.bank_conflicts = 0
        elif address == REG_EVENT_FLAGS:
            self.event_flags &= ~data & FLAG_BITS
        return STATUS_OK

    def probe_wait(self):
        value = self.config & 0x7F
        return value if value else 128

    def write_wait(self):
        value = (self.config >> 8) & 0x1F
        return value if value else 32
