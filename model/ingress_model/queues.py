from dataclasses import dataclass
from enum import Enum

from .constants import (
    DEFAULT_HEADROOM,
    DEFAULT_XOFF,
    DEFAULT_XON,
    META_LAST_ERROR,
    MIN_PACKET_BYTES,
)

OCTET_MASK = (1 << 48) - 1
COUNTER_MASK = (1 << 32) - 1


class Outcome(Enum):
    ACCEPTED = "accepted"
    CUT = "cut"
    TAIL_DROP = "tail drop"
    RUNT = "runt"
    UNMAPPED = "unmapped"


@dataclass
class Written:
    cls: int
    address: int
    data: object
    meta: int


class ClassQueue:
    """One class region used as a circular FIFO, with its staged carve."""

    def __init__(self, base=0, limit=0, enabled=False):
        self.base = base
        self.limit = limit
        self.enabled = enabled
        self.staged_base = base
        self.pair_base = base
        self.staged_limit = limit
        self.staged_enabled = enabled
        self.pending = False
        self.head = base
        self.tail = base
        self.occupancy = 0
        self.headroom = DEFAULT_HEADROOM
        self.xoff = DEFAULT_XOFF
        self.xon = DEFAULT_XON
        self.xoff_state = False
        self.open_packet = False
        self.pkts = 0
        self.octets = 0
        self.drops = 0
        self.cuts = 0

    # SPACE
    def size(self):
        if not self.enabled or self.limit < self.base:
            return 0
        return self.limit - self.base + 1

    def free(self):
        return self.size() - self.occupancy

    def admits(self):
        if self.pending or self.size() == 0:
            return False
        return self.free() >= max(self.headroom, 2)

    def _next(self, address):
        return self.base if address == self.limit else address + 1

    def allocate(self):
        if self.free() <= 0:
            raise RuntimeError("class region overrun")
        address = self.tail
        self.tail = self._next(address)
        self.occupancy += 1
        return address

    def release(self):
        if self.occupancy <= 0:
            raise RuntimeError("credit for an empty class")
        address = self.head
        self.head = self._next(address)
        self.occupancy -= 1
        return address

    # CARVE CHANGES
    def stage_base(self, base):
        # The base of the next pair; a pair that is pending keeps its own base.
        self.staged_base = base

    def stage_limit(self, limit, enabled):
        # Only LIMIT completes a pair and raises pending; the pair applies as written.
        self.pair_base = self.staged_base
        self.staged_limit = limit
        self.staged_enabled = enabled
        self.pending = True

    def apply_staged(self):
        if not self.pending or self.occupancy or self.open_packet:
            return False
        self.base = self.pair_base
        self.limit = self.staged_limit
        self.enabled = self.staged_enabled
        self.head = self.base
        self.tail = self.base
        self.pending = False
        return True

    # PFC
    def update_pfc(self):
        # Set wins when XON is at or above XOFF, so a bad pair pauses rather than floods.
        if self.occupancy >= self.xoff:
            self.xoff_state = True
        elif self.occupancy <= self.xon:
            self.xoff_state = False


class Assembler:
    """Admission and the hold-one-cell rule for the packets of one port."""

    def __init__(self, queues, classes):
        self.queues = queues
        self.classes = classes
        self.open = False
        self.runts = 0
        self.unmapped = 0
        self.errors = 0
        self.overflows = 0
        self.last_outcome = None

    def begin(self, cls):
        self.open = True
        self.cls = cls
        self.held = None
        self.cut = False
        self.cells = 0
        if cls >= self.classes:
            self.state = Outcome.UNMAPPED
        elif self.queues[cls].admits():
            self.state = Outcome.ACCEPTED
            self.queues[cls].open_packet = True
        else:
            self.state = Outcome.TAIL_DROP

    def _write(self, data, meta):
        queue = self.queues[self.cls]
        return Written(self.cls, queue.allocate(), data, meta)

    def cell(self, data, meta, last=False, total=0, error=False, overflow=False):
        writes = []
        self.cells += 1
        runt = last and total < MIN_PACKET_BYTES
        if self.state is Outcome.ACCEPTED and not self.cut and not runt:
            if self.held is None:
                self.held = (data, meta)
            elif self.queues[self.cls].free() >= 2:
                writes.append(self._write(*self.held))
                if last:
                    writes.append(self._write(data, meta))
                    self.held = None
                else:
                    self.held = (data, meta)
            else:
                writes.append(self._write(self.held[0], META_LAST_ERROR))
                self.held = None
                self.cut = True
        if last:
            self._finish(total, error, overflow)
        return writes

    def close(self, total, overflow=False):
        """End the open packet in error with no bytes left to place."""
        writes = []
        runt = total < MIN_PACKET_BYTES
        if self.state is Outcome.ACCEPTED and not self.cut and not runt and self.held is not None:
            writes.append(self._write(self.held[0], META_LAST_ERROR))
            self.held = None
        self._finish(total, True, overflow)
        return writes

    def _finish(self, total, error, overflow):
        queue = self.queues[self.cls] if self.cls < self.classes else None
        if total < MIN_PACKET_BYTES:
            outcome = Outcome.RUNT
            self.runts = (self.runts + 1) & COUNTER_MASK
        else:
            outcome = self.state
            if self.state is Outcome.ACCEPTED and self.cut:
                outcome = Outcome.CUT
            if outcome is Outcome.UNMAPPED:
                self.unmapped = (self.unmapped + 1) & COUNTER_MASK
            elif outcome is Outcome.TAIL_DROP:
                queue.drops = (queue.drops + 1) & COUNTER_MASK
            elif outcome is Outcome.CUT:
                queue.cuts = (queue.cuts + 1) & COUNTER_MASK
            else:
                queue.pkts = (queue.pkts + 1) & COUNTER_MASK
                queue.octets = (queue.octets + total) & OCTET_MASK
            if error or overflow:
                self.errors = (self.errors + 1) & COUNTER_MASK
            if overflow:
                self.overflows = (self.overflows + 1) & COUNTER_MASK
        if self.state is Outcome.ACCEPTED:
            queue.open_packet = False
        self.held = None
        self.open = False
        self.last_outcome = outcome
