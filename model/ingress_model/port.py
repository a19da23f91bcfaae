from .cells import last_cell, middle_cell, packet_words
from .classify import classify
from .constants import (
    CELL_BYTES,
    CLASSES,
    DEFAULT_URGENT_LEVEL,
    WORD_BYTES,
)
from .queues import Assembler, ClassQueue

RESET_REGION_CELLS = 64
RESET_REGIONS = 4
PORT_CELLS = 256


def reset_carve(port, cls):
    """Reset (base, limit, enabled) of one class of one port."""
    if cls < RESET_REGIONS:
        base = PORT_CELLS * port + RESET_REGION_CELLS * cls
        return base, base + RESET_REGION_CELLS - 1, True
    return 0, 0, False


class Port:
    """Core side of one port partition, from the MAC FIFO to write staging."""

    def __init__(self, index, classes=CLASSES):
        self.index = index
        self.classes = classes
        self.reset()

    def reset(self):
        self.dscp_mode = False
        self.default_class = 0
        self.urgent_level = DEFAULT_URGENT_LEVEL
        self.pcp_map = [pcp >> 1 for pcp in range(8)]
        self.dscp_map = [dscp >> 4 for dscp in range(64)]
        self.queues = [ClassQueue(*reset_carve(self.index, cls)) for cls in range(self.classes)]
        self.assembler = Assembler(self.queues, self.classes)
        self.pfc_xoff = 0
        self.fifo_words = 0
        self.mac_up = True
        self.in_packet = False
        self.buffer = bytearray()
        self.total = 0
        self.first = True

    # WORD INPUT
    def word(self, sop, eop, empty, err, data):
        writes = []
        if sop and self.in_packet:
            writes += self.close()
        if not self.in_packet:
            if not sop:
                return writes
            self.in_packet = True
            self.buffer = bytearray()
            self.total = 0
            self.first = True
        count = WORD_BYTES - empty if eop else WORD_BYTES
        self.buffer += bytes(data[:count])
        self.total += count
        if len(self.buffer) == CELL_BYTES and not eop:
            writes += self._emit(*middle_cell(self.buffer), last=False)
            self.buffer = bytearray()
        if eop:
            writes += self._emit(*last_cell(self.buffer, err), last=True, error=err)
            self.buffer = bytearray()
            self.in_packet = False
        return writes

    def close(self, overflow=False):
        """Close the open packet as errored: framing break, FIFO overflow or MAC reset."""
        if not self.in_packet:
            return []
        self.in_packet = False
        if self.buffer:
            writes = self._emit(*last_cell(self.buffer, True), last=True, error=True, overflow=overflow)
        else:
            writes = self.assembler.close(self.total, overflow=overflow)
        self.buffer = bytearray()
        return writes

    def _emit(self, data, meta, last, error=False, overflow=False):
        if self.first:
            header = bytes(data) + bytes(CELL_BYTES - len(data))
            cls = classify(header, self.dscp_mode, self.pcp_map, self.dscp_map, self.default_class)
            self.assembler.begin(cls)
            self.first = False
        return self.assembler.cell(data, meta, last, self.total, error, overflow)

    def packet(self, data, error=False):
        writes = []
        for word in packet_words(data, error):
            writes += self.word(*word)
        return writes

    # CREDITS AND CYCLES
    def release(self, cls):
        return self.queues[cls].release()

    def tick(self):
        """One core cycle: registered PFC output, XOFF states, staged carves."""
        output = 0
        for pcp, cls in enumerate(self.pcp_map):
            if cls < self.classes and self.queues[cls].xoff_state:
                output |= 1 << pcp
        self.pfc_xoff = output
        for queue in self.queues:
            queue.update_pfc()
            queue.apply_staged()
