import random
from collections import defaultdict, deque
from fractions import Fraction
from dataclasses import dataclass

from .address import cell_group
from .arbiter import BankScheduler, Head, SlotArbiter, eligibility
from .constants import (
    CALENDAR_SLOTS,
    CELL_BYTES,
    CLASSES,
    DEFAULT_HEADROOM,
    DEFAULT_URGENT_LEVEL,
    DESCRIPTOR_DEPTH,
    ETHERNET_GAP_BYTES,
    MAC_FIFO_WORDS,
    MAC_WORDS_PER_CORE_CYCLE,
    META_LAST_ERROR,
    META_LAST_FULL,
    META_LAST_PARTIAL,
    META_MIDDLE,
    PORTS,
    STAGING_ENTRIES,
    WORD_BYTES,
)
from .port import reset_carve
from .queues import Assembler, ClassQueue

MAC_STEP = MAC_WORDS_PER_CORE_CYCLE.numerator
MAC_PERIOD = MAC_WORDS_PER_CORE_CYCLE.denominator
ERROR_WORD = "error"

# Grant, rd_credit, partition credit count, class pick into rd_*, spine register
# and FIFO write: the returned credit is a grantable descriptor five cycles on.
CREDIT_LOOP = 5
CREDIT_TO_PICK = 2


@dataclass
class Settings:
    folded: bool = True
    descriptor_depth: int = DESCRIPTOR_DEPTH
    credit_loop: int = CREDIT_LOOP
    urgent_level: int = DEFAULT_URGENT_LEVEL


@dataclass
class Report:
    name: str
    window: tuple
    reads_permille: float
    writes_permille: float
    lost_words: int
    urgent_loss: int
    tail_drops: int
    cuts: int

    def line(self):
        start, end = self.window
        return (
            f"{self.name:<34} {start:>6}-{end:<6} {self.reads_permille:>7.1f} "
            f"{self.writes_permille:>7.1f} {self.lost_words:>5} {self.urgent_loss:>6} "
            f"{self.tail_drops:>6} {self.cuts:>5}"
        )


class MacSource:
    """Words of one MAC bus, at the MAC clock rate, seen from the core clock."""

    def __init__(self, frames, gaps, phase=0):
        self.frames = iter(frames)
        self.gaps = gaps
        self.phase = phase
        self.budget = 0
        self.remaining = 0

    def core_cycle(self):
        self.phase += MAC_STEP
        if self.phase < MAC_PERIOD:
            return None
        self.phase -= MAC_PERIOD
        return self._mac_cycle()

    def _mac_cycle(self):
        self.budget += WORD_BYTES
        sop = False
        if self.remaining == 0:
            if self.gaps and self.budget < 0:
                return None
            try:
                self.length, self.cls = next(self.frames)
            except StopIteration:
                return None
            if self.gaps:
                self.budget -= self.length + ETHERNET_GAP_BYTES
            self.remaining = self.length
            sop = True
        count = min(WORD_BYTES, self.remaining)
        self.remaining -= count
        return (sop, self.remaining == 0, count, self.cls)


class PortSim:
    def __init__(self, index, carve, source, settings, classes):
        self.index = index
        self.classes = classes
        self.queues = []
        for base, limit, enabled, headroom in carve:
            queue = ClassQueue(base, limit, enabled)
            queue.headroom = headroom
            self.queues.append(queue)
        self.assembler = Assembler(self.queues, classes)
        self.source = source
        self.settings = settings
        self.fifo = deque()
        self.dropping = False
        self.lost_words = 0
        self.urgent = False
        self.to_stage = deque()
        self.staging = deque()
        self.unread = [deque() for _ in range(classes)]
        self.pick_last = classes - 1
        self.credits = settings.descriptor_depth
        self.in_packet = False

    def preload(self, cls, count):
        for _ in range(count):
            self.unread[cls].append(self.queues[cls].allocate())

    # MAC SIDE
    def mac_cycle(self):
        word = self.source.core_cycle() if self.source else None
        if word is None:
            return
        if word[0]:
            self.dropping = False
        if self.dropping:
            self.lost_words += 1
            return
        if len(self.fifo) >= MAC_FIFO_WORDS - 1:
            self.lost_words += 1
            self.dropping = not word[1]
            if not word[0]:
                self.fifo.append(ERROR_WORD)
            return
        self.fifo.append(word)

    # CORE SIDE
    def pick(self):
        """Class round robin into a descriptor, or None."""
        if self.credits == 0:
            return None
        for step in range(1, self.classes + 1):
            cls = (self.pick_last + step) % self.classes
            if self.unread[cls]:
                self.pick_last = cls
                self.credits -= 1
                return cls, self.unread[cls].popleft()
        return None

    def assemble(self):
        if self.to_stage or not self.fifo:
            return
        word = self.fifo.popleft()
        if word is ERROR_WORD:
            if self.in_packet:
                self._close(overflow=True)
            return
        sop, eop, count, cls = word
        if sop:
            if self.in_packet:
                self._close(overflow=False)
            self.in_packet = True
            self.first = True
            self.cell_words = 0
            self.cell_bytes = 0
            self.total = 0
            self.cls = cls
        elif not self.in_packet:
            return
        self.cell_words += 1
        self.cell_bytes += count
        self.total += count
        if self.cell_words == 2 or eop:
            if eop:
                meta = META_LAST_FULL if self.cell_bytes == CELL_BYTES else META_LAST_PARTIAL
            else:
                meta = META_MIDDLE
            self._cell(meta, eop)
        if eop:
            self.in_packet = False

    def _cell(self, meta, last, error=False, overflow=False):
        if self.first:
            self.assembler.begin(self.cls)
            self.first = False
        self.to_stage.extend(self.assembler.cell(None, meta, last, self.total, error, overflow))
        self.cell_words = 0
        self.cell_bytes = 0

    def _close(self, overflow):
        if self.cell_words:
            meta = META_LAST_ERROR if self.cell_bytes == CELL_BYTES else META_LAST_PARTIAL
            self._cell(meta, True, True, overflow)
        else:
            self.to_stage.extend(self.assembler.close(self.total, overflow=overflow))
        self.in_packet = False

    def end_cycle(self, granted):
        if granted:
            written = self.staging.popleft()
            self.unread[written.cls].append(written.address)
        while self.to_stage and len(self.staging) < STAGING_ENTRIES:
            self.staging.append(self.to_stage.popleft())
        self.urgent = len(self.fifo) > self.settings.urgent_level


class ThroughputModel:
    """Cycle model of the calendar, descriptor FIFOs, credit loop and bank groups."""

    def __init__(self, carves, sources, settings=None, classes=CLASSES):
        self.settings = settings or Settings()
        self.classes = classes
        self.ports = [
            PortSim(port, carves[port], sources[port], self.settings, classes)
            for port in range(PORTS)
        ]
        self.arbiter = SlotArbiter()
        self.banks = BankScheduler()
        self.pause = 0
        self.descriptors = [deque() for _ in range(PORTS)]
        self.arrivals = defaultdict(list)
        self.credits_due = defaultdict(list)
        self.granted_last = set()
        self.cycle = 0
        self.reads = 0
        self.writes = 0
        self.urgent_loss = 0

    def group(self, address):
        return cell_group(address, self.settings.folded)

    def step(self):
        now = self.cycle
        settings = self.settings

        # Descriptors and credits arriving
        for port, cls, address in self.arrivals.pop(now, ()):
            self.descriptors[port].append((cls, address))
        for port, cls in self.credits_due.pop(now, ()):
            self.ports[port].credits += 1
            self.ports[port].queues[cls].release()

        # Read grant
        heads = []
        for port in self.ports:
            if port.staging:
                heads.append(Head(self.group(port.staging[0].address), port.urgent, port.index in self.granted_last))
            else:
                heads.append(None)
        next_groups = [self.group(fifo[0][1]) if fifo else None for fifo in self.descriptors]
        eligible, held_back = eligibility(next_groups, self.pause, heads)
        if any(held_back):
            self.urgent_loss += 1
        granted, _ = self.arbiter.grant(now % CALENDAR_SLOTS, eligible)
        read_group = None
        if granted is not None:
            cls, address = self.descriptors[granted].popleft()
            read_group = self.group(address)
            self.reads += 1
            self.credits_due[now + CREDIT_TO_PICK].append((granted, cls))

        # Write placement
        placed = self.banks.place(read_group, heads)
        self.writes += len(placed)

        # Partitions
        for port in self.ports:
            descriptor = port.pick()
            if descriptor:
                delay = settings.credit_loop - CREDIT_TO_PICK
                self.arrivals[now + delay].append((port.index, *descriptor))
            port.assemble()
            port.mac_cycle()
        for port in self.ports:
            port.end_cycle(port.index in self.granted_last)
        self.granted_last = set(placed.values())
        self.cycle += 1

    def losses(self):
        total = 0
        for port in self.ports:
            total += sum(queue.drops + queue.cuts for queue in port.queues)
        return total

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def measure(self, name, start, end, stop_at_loss=True):
        """Rates over [start, end), ended early after the first tail drop or cut."""
        self.run(start - self.cycle)
        reads = self.reads
        writes = self.writes
        losses = self.losses()
        while self.cycle < end:
            self.step()
            if stop_at_loss and self.losses() != losses:
                break
        length = self.cycle - start
        return Report(
            name,
            (start, self.cycle),
            1000.0 * (self.reads - reads) / length,
            1000.0 * (self.writes - writes) / length,
            sum(port.lost_words for port in self.ports),
            self.urgent_loss,
            sum(queue.drops for port in self.ports for queue in port.queues),
            sum(queue.cuts for port in self.ports for queue in port.queues),
        )


# WORKLOADS

def reset_carves(headroom=None):
    carves = []
    for port in range(PORTS):
        rows = []
        for cls in range(CLASSES):
            base, limit, enabled = reset_carve(port, cls)
            rows.append((base, limit, enabled, DEFAULT_HEADROOM if headroom is None else headroom))
        carves.append(rows)
    return carves


def equal_carves(classes, headroom):
    size = 256 // classes
    return [
        [(256 * port + size * cls, 256 * port + size * cls + size - 1, True, headroom) for cls in range(classes)]
        for port in range(PORTS)
    ]


def random_frames(seed, classes_in_use, shortest=64, longest=1518):
    generator = random.Random(seed)
    while True:
        yield generator.randint(shortest, longest), generator.randrange(classes_in_use)


def rotating_frames(length, classes):
    cls = 0
    while True:
        yield length, cls
        cls = (cls + 1) % classes


def port_regions(headroom=DEFAULT_HEADROOM):
    """Each port's 256 cells as one region, class 0."""
    return [
        [(256 * port, 256 * port + 255, True, headroom)] + [(0, 0, False, headroom)] * (CLASSES - 1)
        for port in range(PORTS)
    ]


def full_rate(cycles=4000, full_cycles=4000, settings=None):
    """All eight ports offer a word every MAC cycle, frames of 64 to 1,518 bytes.

    Each port's 256 cells form one region so that the window before the first drop is long.
    """
    sources = [
        MacSource(random_frames(port + 1, 1), gaps=False, phase=(9 * port) % MAC_PERIOD)
        for port in range(PORTS)
    ]
    model = ThroughputModel(port_regions(), sources, settings)
    window = model.measure("full rate, before any drop", 400, cycles)
    model.run(cycles)
    start = model.cycle
    full = model.measure("full rate, buffer full", start, start + full_cycles, stop_at_loss=False)
    return window, full


def offered_writes(frame_bytes, gaps, ports=PORTS):
    """Cell writes per core cycle that the MAC buses offer at line rate."""
    cells = Fraction(-(-frame_bytes // CELL_BYTES))
    if gaps:
        mac_cycles = Fraction(frame_bytes + ETHERNET_GAP_BYTES, WORD_BYTES)
    else:
        mac_cycles = Fraction(-(-frame_bytes // WORD_BYTES))
    return ports * MAC_WORDS_PER_CORE_CYCLE * cells / mac_cycles


def aligned(frame_bytes, folded=True, cycles=4000, preload=8):
    """Equal 32-cell regions, all 64 classes backlogged from one offset, ports in step."""
    cells = (frame_bytes + CELL_BYTES - 1) // CELL_BYTES
    sources = [MacSource(rotating_frames(frame_bytes, CLASSES), gaps=False) for _ in range(PORTS)]
    model = ThroughputModel(equal_carves(CLASSES, cells), sources, Settings(folded=folded))
    for port in model.ports:
        for cls in range(CLASSES):
            port.preload(cls, preload)
    fold = "folded" if folded else "plain a[1:0]"
    return model.measure(f"aligned {frame_bytes} B, {fold}", 64, cycles)


def single_port(descriptor_depth=DESCRIPTOR_DEPTH, cycles=1500):
    """Port 0 backlogged over the whole buffer, the other seven idle."""
    carves = [[(0, 0, False, DEFAULT_HEADROOM)] * CLASSES for _ in range(PORTS)]
    carves[0] = [(256 * cls, 256 * cls + 255, True, DEFAULT_HEADROOM) for cls in range(CLASSES)]
    sources = [None] * PORTS
    model = ThroughputModel(carves, sources, Settings(descriptor_depth=descriptor_depth))
    for cls in range(CLASSES):
        model.ports[0].preload(cls, 240)
    return model.measure(f"one port, {descriptor_depth}-entry FIFO", 16, cycles)


def main():
    print(f"{'run':<34} {'window':>13} {'reads':>7} {'writes':>7} {'lost':>5} {'urgent':>6} {'drops':>6} {'cuts':>5}")
    reports = list(full_rate())
    reports.append(aligned(64))
    reports.append(aligned(65))
    reports.append(single_port())
    for report in reports:
        print(report.line())


if __name__ == "__main__":
    main()
