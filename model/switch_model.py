#!/usr/bin/env python3
# Cell switch reference model

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

PORTS = 4
CLASSES = 2
QUEUES = PORTS * CLASSES


def package_constant(name, default):
    """Read an integer constant of the design package, so the model follows the RTL's setting."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "switch_pkg.sv"
    for line in package.read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 5 and words[:3] == ["localparam", "int", name] and words[3] == "=":
            return int(words[4])
    return default


DOWNLINK_CHANNELS = package_constant("DOWNLINK_CHANNELS", 4)
BUS_WORDS = 16
INGRESS_CELLS = 128
EGRESS_CELLS = 64
DESTINATION_LIMIT = 64
SLOT_CYCLES = 8
FRAME_SLOTS = 256
FRAME_CYCLES = SLOT_CYCLES * FRAME_SLOTS
SOURCE_SLOT_LIMIT = 128
EGRESS_STOP_FREE = 3
COUNTER_MAX = 0xFFFF

CELL_USER = 0
CELL_SIGNALING = 1
CELL_IDLE = 2
CELL_RESERVED = 3

COUNTER_NAMES = [
    "CELLS_IN",
    "HEADER_CORRECTED",
    "HEADER_UNCORRECTABLE",
    "INVALID_DROPS",
    "BROKEN_CELLS",
    "LOW_PRIORITY_DROPS",
    "FULL_DROPS",
    "DESTINATION_DROPS",
    "SIGNALING_CELLS",
    "EXPIRY_DROPS",
    "POINTER_CORRECTED",
    "POINTER_RESTARTS",
    "RESTART_LOST",
    "XBAR_SENT",
    "XBAR_RECEIVED",
    "MOD_SENT",
    "STATUS",
    "INGRESS_OCCUPANCY",
    "EGRESS_OCCUPANCY",
]
COUNTER = {name: index for index, name in enumerate(COUNTER_NAMES)}

# Header outcome codes shared with the testbench's vector file
OUTCOME_CODES = {
    "user": 0,
    "signaling": 1,
    "idle": 2,
    "invalid": 3,
    "uncorrectable": 4,
}


# Header SEC-DED code

def _data_positions():
    return [position for position in range(1, 32) if position & (position - 1)]


DATA_POSITIONS = _data_positions()


def _parity(value):
    return bin(value).count("1") & 1


def _syndrome(word):
    syndrome = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (word >> (6 + index)) & 1:
            syndrome ^= position
    for bit in range(5):
        if (word >> bit) & 1:
            syndrome ^= 1 << bit
    return syndrome


def header_check_bits(word):
    """Return bits 5:0 for the header bits 31:6 of word."""
    data = word & 0xFFFFFFC0
    hamming = _syndrome(data)
    overall = _parity(data) ^ _parity(hamming)
    return (overall << 5) | hamming


def encode_header(priority, bitmap, channel, cell_type, label):
    word = ((priority & 1) << 31) | ((bitmap & 0xF) << 27) | ((channel & 7) << 24)
    word |= ((cell_type & 3) << 22) | ((label & 0xFFFF) << 6)
    return word | header_check_bits(word)


def check_header(word):
    """Return (status, corrected word) with status ok, corrected or uncorrectable."""
    syndrome = _syndrome(word)
    overall = _parity(word)
    if syndrome == 0 and overall == 0:
        return "ok", word
    if overall == 0:
        return "uncorrectable", word
    if syndrome == 0:
        return "corrected", word ^ (1 << 5)
    if syndrome & (syndrome - 1) == 0:
        bit = syndrome.bit_length() - 1
    else:
        bit = 6 + DATA_POSITIONS.index(syndrome)
    return "corrected", word ^ (1 << bit)


@dataclass(frozen=True)
class Header:
    priority: int
    bitmap: int
    channel: int
    cell_type: int
    label: int

    @classmethod
    def unpack(cls, word):
        return cls(
            priority=(word >> 31) & 1,
            bitmap=(word >> 27) & 0xF,
            channel=(word >> 24) & 7,
            cell_type=(word >> 22) & 3,
            label=(word >> 6) & 0xFFFF,
        )

    @property
    def queue_beam(self):
        return (self.bitmap & -self.bitmap).bit_length() - 1

    @property
    def queue(self):
        return 2 * self.queue_beam + self.priority


@dataclass
class Verdict:
    outcome: str
    corrected: bool
    header: int


def classify(word, channels=DOWNLINK_CHANNELS):
    """Classify a received header as the ingress does before admission."""
    status, fixed = check_header(word)
    if status == "uncorrectable":
        return Verdict("uncorrectable", False, word)
    corrected = status == "corrected"
    header = Header.unpack(fixed)
    if header.cell_type == CELL_RESERVED:
        return Verdict("invalid", corrected, fixed)
    if header.cell_type == CELL_IDLE:
        return Verdict("idle", corrected, fixed)
    if header.cell_type == CELL_SIGNALING:
        return Verdict("signaling", corrected, fixed)
    if header.bitmap == 0 or header.channel >= channels:
        return Verdict("invalid", corrected, fixed)
    return Verdict("user", corrected, fixed)


def bandwidth_request(word):
    """Return (slots, beam, class) of a signaling cell's bus word 1."""
    return min(word & 0xFF, 128), (word >> 8) & 3, (word >> 10) & 1


def request_address(source, beam, cell_class):
    return 0x040 + 8 * source + 2 * beam + cell_class


# Counters

class Counters:
    def __init__(self):
        self.values = [0] * len(COUNTER_NAMES)

    def bump(self, name, amount=1):
        index = COUNTER[name]
        self.values[index] = min(COUNTER_MAX, self.values[index] + amount)

    def __getitem__(self, name):
        return self.values[COUNTER[name]]

    def clear(self, name):
        self.values[COUNTER[name]] = 0


# Ingress buffer and queues

@dataclass
class Cell:
    header: int
    tag: int = 0
    residual: int = 0
    head_slot: int = -1

    @property
    def fields(self):
        return Header.unpack(self.header)


@dataclass
class Port:
    number: int
    low_threshold: int = 0x60
    enabled: bool = True
    counters: Counters = field(default_factory=Counters)
    queues: list = field(default_factory=lambda: [deque() for _ in range(QUEUES)])
    requests: list = field(default_factory=list)

    @property
    def occupancy(self):
        return sum(len(queue) for queue in self.queues)

    def beam_count(self, beam):
        return len(self.queues[2 * beam]) + len(self.queues[2 * beam + 1])

    def receive(self, header, word1=0, tag=0):
        """Take one whole cell from the demodulator and return its outcome."""
        verdict = classify(header)
        if verdict.corrected:
            self.counters.bump("HEADER_CORRECTED")
        if verdict.outcome == "uncorrectable":
            self.counters.bump("HEADER_UNCORRECTABLE")
            return "uncorrectable"
        if verdict.outcome == "idle":
            return "idle"
        if verdict.outcome == "invalid":
            self.counters.bump("INVALID_DROPS")
            return "invalid"
        if verdict.outcome == "signaling":
            self.counters.bump("SIGNALING_CELLS")
            self.requests.append(bandwidth_request(word1))
            return "signaling"
        return self.admit(Cell(verdict.header, tag))

    def admit(self, cell):
        fields = cell.fields

        # check full, then the destination limit, then the threshold
        if self.occupancy >= INGRESS_CELLS:
            self.counters.bump("FULL_DROPS")
            return "full"
        if self.beam_count(fields.queue_beam) >= DESTINATION_LIMIT:
            self.counters.bump("DESTINATION_DROPS")
            return "destination"
        if fields.priority == 0 and self.occupancy >= self.low_threshold:
            self.counters.bump("LOW_PRIORITY_DROPS")
            return "low"

        cell.residual = fields.bitmap
        self.queues[fields.queue].append(cell)
        self.counters.bump("CELLS_IN")
        return "admitted"

    def broken(self):
        self.counters.bump("BROKEN_CELLS")

    def head(self, queue):
        cells = self.queues[queue]
        return cells[0] if cells else None

    def grant(self, queue, bitmap, slot):
        """Serve the head of queue on the beams in bitmap; return the cell sent."""
        cell = self.queues[queue][0]
        if bitmap & ~cell.residual:
            raise ValueError("grant names a beam outside the residual bitmap")
        cell.residual &= ~bitmap
        self.counters.bump("XBAR_SENT")
        if cell.residual == 0:
            self.queues[queue].popleft()
            self.form_head(queue, slot + 1)
        return cell

    def form_head(self, queue, slot):
        cell = self.head(queue)
        if cell is not None and cell.head_slot < 0:
            cell.head_slot = slot

    def expire(self, slot):
        """Drop residual beams of heads that have waited one frame."""
        expired = []
        for queue in range(QUEUES):
            cell = self.head(queue)
            if cell is None:
                continue
            if cell.head_slot < 0:
                cell.head_slot = slot
            if slot - cell.head_slot >= FRAME_SLOTS:
                self.counters.bump("EXPIRY_DROPS")
                expired.append((cell, cell.residual))
                self.queues[queue].popleft()
                self.form_head(queue, slot)
        return expired


# Bandwidth-on-demand allocator

def allocate(requests, enabled=True):
    """Build a 256-entry plan from requests[source][beam][class]."""
    plan = [0] * FRAME_SLOTS
    if not enabled:
        return plan
    remaining = [[[min(requests[s][o][c], 128) for c in range(CLASSES)]
                  for o in range(PORTS)] for s in range(PORTS)]
    used = [0] * PORTS
    for slot in range(FRAME_SLOTS):
        busy = set()
        entry = 0
        for output in range(slot % 2, PORTS, 2):
            # rank by request, then high class, then lowest source
            best = None
            for source in range(PORTS):
                if source in busy or used[source] >= SOURCE_SLOT_LIMIT:
                    continue
                for cell_class in (1, 0):
                    amount = remaining[source][output][cell_class]
                    rank = (amount, cell_class, -source)
                    if amount and (best is None or rank > best):
                        best = rank
            if best is None:
                continue
            _, cell_class, source = best
            source = -source
            remaining[source][output][cell_class] -= 1
            used[source] += 1
            busy.add(source)
            entry |= (0x8 | (cell_class << 2) | source) << (4 * output)
        plan[slot] = entry
    return plan


def plan_reservation(entry, output):
    """Return (source, class) reserved for output in a plan entry, or None."""
    nibble = (entry >> (4 * output)) & 0xF
    if not nibble & 0x8:
        return None
    return nibble & 3, (nibble >> 2) & 1


# Slot planner

class Planner:
    def __init__(self):
        self.start = [0] * PORTS
        self.held = [False] * PORTS
        self.past_winner = [0] * PORTS
        self.first_turn = 0
        self.reserve_held = [False] * PORTS
        self.last_outputs = 0
        self.last_queues = set()

    def decide(self, ports, plan, slot, xoff_all, xoff_low, reserve_whole=False):
        """Return grants {source: (queue, bitmap)} for one slot."""
        entry = plan[slot % FRAME_SLOTS]
        next_entry = plan[(slot + 1) % FRAME_SLOTS]
        grants = {}
        taken = 0

        def asked(source, queue, output, reserved=False):
            cell = ports[source].head(queue)
            if cell is None or not cell.residual & (1 << output):
                return False
            if (source, queue) in self.last_queues:
                return False
            if xoff_all[output]:
                return False
            if xoff_low[output] and not reserved and (queue % 2 == 0 or self.reserve_held[output]):
                return False
            return True

        def usable(source, queue, output, reserved=False):
            if not asked(source, queue, output, reserved):
                return False
            return source not in grants or grants[source][0] == queue

        # serve reservations, which only egress_xoff[0] holds back
        for output in range(PORTS):
            self.reserve_held[output] = self.reserve_held[output] and xoff_low[output] and not reserve_whole
        for output in range(PORTS):
            reserved = plan_reservation(entry, output)
            if reserved is None or self.last_outputs & (1 << output):
                continue
            source, cell_class = reserved
            queue = 2 * output + cell_class
            if usable(source, queue, output, reserved=True):
                # a reserved cell above the reserve holds back arbitration until the egress drains,
                # unless the reserve is the whole egress, which never drains below it
                if xoff_low[output] and not reserve_whole:
                    self.reserve_held[output] = True
                old = grants.get(source, (queue, 0))[1]
                grants[source] = (queue, old | (1 << output))
                taken |= 1 << output

        # arbitrate the rest in this slot's order, high class first
        arbitrated = []
        for output in [(self.first_turn + turn) % PORTS for turn in range(PORTS)]:
            if taken & (1 << output) or self.last_outputs & (1 << output):
                continue
            upcoming = plan_reservation(next_entry, output)
            if upcoming is not None:
                source, cell_class = upcoming
                cell = ports[source].head(2 * output + cell_class)
                if cell is not None and cell.residual & (1 << output):
                    continue

            pointer = self.start[output]
            order = [(pointer + offset) % PORTS for offset in range(PORTS)]

            def requests(cell_class, test=usable, sources=order):
                return [(source, 2 * beam + cell_class) for source in sources
                        for beam in range(output + 1)
                        if test(source, 2 * beam + cell_class, output)]

            # while the pointer holds the turn of an input that asked in the class, the
            # others rank from one past the last winner behind it
            winner = None
            for cell_class in (1, 0):
                ranking = order
                if self.held[output] and requests(cell_class, test=asked, sources=[pointer]):
                    ranking = [pointer] + [(self.past_winner[output] + offset) % PORTS
                                           for offset in range(PORTS)
                                           if (self.past_winner[output] + offset) % PORTS != pointer]
                found = requests(cell_class, sources=ranking)
                if found:
                    winner = found[0]
                    break
            if winner is None:
                continue
            source, queue = winner
            old = grants.get(source, (queue, 0))[1]
            grants[source] = (queue, old | (1 << output))
            taken |= 1 << output
            arbitrated.append(output)

            # the pointer stops at the first input that asked in the winner's class, which
            # keeps its turn when another grant of the slot took it
            first = requests(queue % 2, test=asked)[0][0]
            self.start[output] = (source + 1) % PORTS if first == source else first
            self.held[output] = first != source
            self.past_winner[output] = (source + 1) % PORTS

        # the next slot's turns start after the first output that arbitration granted
        if arbitrated:
            self.first_turn = (arbitrated[0] + 1) % PORTS
        self.last_outputs = taken
        self.last_queues = {(source, grant[0]) for source, grant in grants.items()}
        return grants


# Slot-level switch

class SlotSwitch:
    """Ports, planner and egress drains advanced one slot at a time."""

    def __init__(self, requests=None, allocator_enabled=True):
        self.ports = [Port(number) for number in range(PORTS)]
        self.planner = Planner()
        self.requests = requests or [[[0, 0] for _ in range(PORTS)] for _ in range(PORTS)]
        self.allocator_enabled = allocator_enabled
        self.active_plan = [0] * FRAME_SLOTS
        self.shadow_plan = allocate(self.requests, allocator_enabled)
        self.egress = [deque() for _ in range(PORTS)]
        self.drain_credit = [0] * PORTS
        self.modulator_ready = [True] * PORTS
        self.egress_reserve = 16
        self.slot = 0
        self.delivered = [[] for _ in range(PORTS)]
        self.grant_log = []

    def xoff(self):
        free = [EGRESS_CELLS - len(queue) for queue in self.egress]
        return ([f <= EGRESS_STOP_FREE for f in free],
                [f <= self.egress_reserve for f in free])

    def step(self):
        """Advance one slot: swap plans, expire heads, grant, drain."""
        if self.slot % FRAME_SLOTS == 0 and self.slot > 0:
            self.active_plan = self.shadow_plan
            self.shadow_plan = allocate(self.requests, self.allocator_enabled)

        for port in self.ports:
            port.expire(self.slot)

        xoff_all, xoff_low = self.xoff()
        grants = self.planner.decide(self.ports, self.active_plan, self.slot, xoff_all, xoff_low,
                                     reserve_whole=self.egress_reserve >= EGRESS_CELLS)
        self.grant_log.append((self.slot, grants))
        for source, (queue, bitmap) in grants.items():
            cell = self.ports[source].grant(queue, bitmap, self.slot)
            for output in range(PORTS):
                if bitmap & (1 << output):
                    self.egress[output].append((source, cell))
                    self.ports[output].counters.bump("XBAR_RECEIVED")

        # drain one 16-word cell every two slots per ready modulator
        for output in range(PORTS):
            if not self.modulator_ready[output] or not self.egress[output]:
                self.drain_credit[output] = 0
                continue
            self.drain_credit[output] += 1
            if self.drain_credit[output] == 2:
                self.drain_credit[output] = 0
                source, cell = self.egress[output].popleft()
                self.delivered[output].append((self.slot, source, cell))
                self.ports[output].counters.bump("MOD_SENT")

        self.slot += 1


# Register file

REGISTER_RESET = {
    0x000: 0x5053,
    0x001: 0x003F,
    0x002: 0x0060,
    0x003: 0x0010,
    0x004: 0x0000,
    0x005: 0x0000,
    0x006: 0x0000,
    0x007: 0x0000,
    0x008: 0x0000,
    0x009: 0x0000,
}
CRITICAL_MASKS = {0x001: 0x003F, 0x002: 0x00FF, 0x003: 0x007F}
CLEAR_ON_WRITE = {0x004, 0x007}
SCRUB_COUNT = 0x004
SWAP_MISSES = 0x007
STICKY = 0x009


class Registers:
    def __init__(self):
        self.values = dict(REGISTER_RESET)
        self.copies = {address: [value] * 3 for address, value in self.values.items()
                       if address in CRITICAL_MASKS}
        self.requests = [[[0, 0] for _ in range(PORTS)] for _ in range(PORTS)]
        self.counters = [Counters() for _ in range(PORTS)]

    def write(self, address, data):
        data &= 0xFFFF
        if address in CRITICAL_MASKS:
            self.copies[address] = [data & CRITICAL_MASKS[address]] * 3
        elif address in CLEAR_ON_WRITE:
            self.values[address] = 0
        elif address == STICKY:
            for counters in self.counters:
                counters.values[COUNTER["STATUS"]] &= ~1
        elif address == 0x005:
            self.inject(data)
        elif 0x040 <= address <= 0x05F:
            offset = address - 0x040
            self.requests[offset // 8][(offset % 8) // 2][offset % 2] = min(data & 0xFF, 128)
        elif 0x100 <= address <= 0x17F:
            port, number = divmod(address - 0x100, 32)
            if number < COUNTER["STATUS"]:
                self.counters[port].values[number] = 0
            elif number == COUNTER["STATUS"]:
                self.counters[port].values[number] &= ~1

    def cycle(self, write=None, scrub=False, restarts=(), swap_miss=False, increments=()):
        """Run one clk cycle in which a write (address, data) meets the events given.

        The write goes first and the scrub, restarts and swap miss after it, so an event
        outlives the write that clears its register. A port counter's clear still wins
        over an increment (port, name, amount) of the same cycle.
        """
        cleared = None
        if write is not None:
            address, data = write
            self.write(address, data)
            if 0x100 <= address <= 0x17F:
                cleared = divmod(address - 0x100, 32)
        for port, name, amount in increments:
            if cleared != (port, COUNTER[name]):
                self.counters[port].bump(name, amount)
        if scrub:
            self.scrub()
        for port in restarts:
            self.restart(port)
        if swap_miss:
            self.swap_miss()

    def restart(self, port):
        """Set the restart sticky bit of port, bit 0 of its STATUS."""
        self.counters[port].values[COUNTER["STATUS"]] |= 1

    def swap_miss(self):
        """Count a frame boundary at which the rebuild had not finished."""
        self.values[SWAP_MISSES] = min(COUNTER_MAX, self.values[SWAP_MISSES] + 1)

    def inject(self, data):
        kind = data & 3
        target = (data >> 2) & 3
        copy = (data >> 4) & 3
        bit = (data >> 6) & 0xF
        if kind == 1 and target < 3 and copy < 3:
            address = 0x001 + target
            self.copies[address][copy] ^= 1 << bit

    def scrub(self):
        """Rewrite disagreeing copies, as the next cycle does."""
        for address, copies in self.copies.items():
            value = self.majority(address)
            for index in range(3):
                if copies[index] != value:
                    copies[index] = value
                    self.values[SCRUB_COUNT] = min(COUNTER_MAX, self.values[SCRUB_COUNT] + 1)

    def majority(self, address):
        a, b, c = self.copies[address]
        return ((a & b) | (a & c) | (b & c)) & CRITICAL_MASKS[address]

    def read(self, address):
        if address in CRITICAL_MASKS:
            return self.majority(address)
        if address == 0x005:
            return 0
        if address == STICKY:
            return sum((counters.values[COUNTER["STATUS"]] & 1) << port
                       for port, counters in enumerate(self.counters))
        if address in self.values:
            return self.values[address]
        if 0x040 <= address <= 0x05F:
            offset = address - 0x040
            return self.requests[offset // 8][(offset % 8) // 2][offset % 2]
        if 0x100 <= address <= 0x17F:
            port, number = divmod(address - 0x100, 32)
            if number < len(COUNTER_NAMES):
                return self.counters[port].values[number]
        return 0


# Directed cases for the testbench

def header_vectors():
    """Return (sent, expected header, outcome code) triples."""
    vectors = []
    labels = [0x0000, 0xFFFF, 0x1234, 0xA5C3]
    clean = []
    for index, label in enumerate(labels):
        clean.append(encode_header(index & 1, 1 << index, index, CELL_USER, label))
    clean.append(encode_header(1, 0xF, 3, CELL_USER, 0x5A5A))
    clean.append(encode_header(0, 0x6, 1, CELL_SIGNALING, 0x0042))
    clean.append(encode_header(1, 0x1, 0, CELL_IDLE, 0x0000))
    clean.append(encode_header(0, 0x0, 0, CELL_USER, 0x0101))
    clean.append(encode_header(1, 0x2, 4, CELL_USER, 0x0202))
    clean.append(encode_header(0, 0x4, 7, CELL_USER, 0x0303))
    clean.append(encode_header(1, 0x8, 2, CELL_RESERVED, 0x0404))
    for word in clean:
        verdict = classify(word)
        vectors.append((word, verdict.header, OUTCOME_CODES[verdict.outcome]))

    # flip every single bit of one user header
    base = encode_header(1, 0x5, 2, CELL_USER, 0x7E81)
    for bit in range(32):
        word = base ^ (1 << bit)
        verdict = classify(word)
        vectors.append((word, verdict.header, OUTCOME_CODES[verdict.outcome]))

    # flip pairs of bits
    for first, second in [(0, 1), (5, 31), (6, 7), (27, 30), (4, 16), (5, 0), (12, 29), (22, 23)]:
        word = base ^ (1 << first) ^ (1 << second)
        verdict = classify(word)
        vectors.append((word, verdict.header, OUTCOME_CODES[verdict.outcome]))
    return vectors


def write_cases(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    banner = "// Generated by model/switch_model.py cases; do not edit"

    vectors = header_vectors()
    lines = [banner, "// sent header, expected header, outcome (0 user, 1 signaling,"
             " 2 idle, 3 invalid, 4 uncorrectable)"]
    for sent, expected, outcome in vectors:
        lines.append(f"{sent:08x} {expected:08x} {outcome:08x}")
    (folder / "header_vectors.hex").write_text("\n".join(lines) + "\n")

    lines = [banner, "// address, reset value"]
    for address, value in sorted(REGISTER_RESET.items()):
        lines.append(f"{address:04x} {value:04x}")
    (folder / "register_reset.hex").write_text("\n".join(lines) + "\n")
    return len(vectors)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cell switch reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the testbench's directed cases")
    cases.add_argument("--out", default="tests/cases")
    encode = commands.add_parser("encode", help="print a header code word")
    encode.add_argument("priority", type=int)
    encode.add_argument("bitmap", type=lambda text: int(text, 0))
    encode.add_argument("channel", type=int)
    encode.add_argument("type", type=int)
    encode.add_argument("label", type=lambda text: int(text, 0))
    plan = commands.add_parser("plan", help="print the plan for REQUEST entries")
    plan.add_argument("entries", nargs="*", help="SOURCE:BEAM:CLASS:SLOTS")
    arguments = parser.parse_args(argv)

    if arguments.command == "cases":
        count = write_cases(arguments.out)
        print(f"wrote {count} header vectors and the register resets to {arguments.out}")
    elif arguments.command == "encode":
        word = encode_header(arguments.priority, arguments.bitmap, arguments.channel,
                             arguments.type, arguments.label)
        print(f"{word:08x}")
    elif arguments.command == "plan":
        requests = [[[0, 0] for _ in range(PORTS)] for _ in range(PORTS)]
        for entry in arguments.entries:
            source, beam, cell_class, slots = (int(part, 0) for part in entry.split(":"))
            requests[source][beam][cell_class] = slots
        for slot, entry in enumerate(allocate(requests)):
            print(f"{slot:3d} {entry:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
