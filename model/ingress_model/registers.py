from .constants import CALENDAR_SLOTS, DEFAULT_WEIGHT, ID_MAGIC, PORTS
from .queues import COUNTER_MASK

PORT_BLOCK = 0x1000
CLASS_STRIDE = 0x20
CLASS_CONFIG = 0x100
CLASS_COUNTERS = 0x400
FIELD_11 = 0x7FF


class TopRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pause = 0
        self.weights = [DEFAULT_WEIGHT] * PORTS
        self.calendar = [slot % PORTS for slot in range(CALENDAR_SLOTS)]
        self.cells_out = 0
        self.urgent_loss = 0


class AccessError(Exception):
    pass


class RegisterFile:
    """APB view of the top and port registers."""

    def __init__(self, top, ports, classes):
        self.top = top
        self.ports = ports
        self.classes = classes
        self.core_in_reset = False
        self.octets_hi = {}

    def read(self, address):
        """Return (data, pslverr)."""
        try:
            return self._access(address & 0xFFFC, None), False
        except AccessError:
            return 0, True

    def write(self, address, data):
        """Return pslverr."""
        try:
            self._access(address & 0xFFFC, data & 0xFFFFFFFF)
            return False
        except AccessError:
            return True

    def _access(self, address, data):
        if self.core_in_reset:
            raise AccessError
        if address < PORT_BLOCK:
            return self._top(address, data)
        port = address // PORT_BLOCK - 1
        if port >= PORTS:
            raise AccessError
        return self._port(port, address % PORT_BLOCK, data)

    # TOP
    def _top(self, offset, data):
        top = self.top
        if offset == 0x000:
            self._read_only(data)
            return (ID_MAGIC << 16) | (PORTS << 8) | self.classes
        if offset == 0x004:
            if data is not None:
                top.pause = data & 0xFF
            return top.pause
        if offset == 0x008:
            if data is not None:
                top.weights = [(data >> (4 * port)) & 0xF for port in range(PORTS)]
            return sum(weight << (4 * port) for port, weight in enumerate(top.weights))
        if offset == 0x010:
            self._read_only(data)
            return top.cells_out & COUNTER_MASK
        if offset == 0x014:
            self._read_only(data)
            return top.urgent_loss & COUNTER_MASK
        if 0x100 <= offset < 0x100 + 4 * CALENDAR_SLOTS:
            slot = (offset - 0x100) // 4
            if data is not None:
                top.calendar[slot] = data & 0x7
            return top.calendar[slot]
        raise AccessError

    # PORTS
    def _port(self, index, offset, data):
        port = self.ports[index]
        if offset == 0x000:
            if data is not None:
                port.dscp_mode = bool(data & 1)
                port.default_class = (data >> 4) & 0x7
            return int(port.dscp_mode) | (port.default_class << 4)
        if offset == 0x004:
            if data is not None:
                port.urgent_level = data & 0x1F
            return port.urgent_level
        if offset == 0x008:
            self._read_only(data)
            return (port.fifo_words & 0x3F) | (int(port.mac_up) << 8)
        if offset == 0x010:
            if data is not None:
                port.pcp_map = [(data >> (3 * pcp)) & 0x7 for pcp in range(8)]
            return _pack3(port.pcp_map)
        if 0x020 <= offset < 0x040:
            row = (offset - 0x020) // 4
            if data is not None:
                for column in range(8):
                    port.dscp_map[8 * row + column] = (data >> (3 * column)) & 0x7
            return _pack3(port.dscp_map[8 * row:8 * row + 8])
        if 0x600 <= offset <= 0x60C:
            self._read_only(data)
            assembler = port.assembler
            counts = [assembler.runts, assembler.overflows, assembler.errors, assembler.unmapped]
            return counts[(offset - 0x600) // 4]
        if CLASS_CONFIG <= offset < CLASS_CONFIG + 8 * CLASS_STRIDE:
            return self._class_config(index, offset - CLASS_CONFIG, data)
        if CLASS_COUNTERS <= offset < CLASS_COUNTERS + 8 * CLASS_STRIDE:
            return self._class_counter(index, offset - CLASS_COUNTERS, data)
        raise AccessError

    def _class_config(self, index, offset, data):
        cls, field = divmod(offset, CLASS_STRIDE)
        if cls >= self.classes:
            raise AccessError
        queue = self.ports[index].queues[cls]
        if field == 0x00:
            if data is not None:
                queue.stage_base(data & FIELD_11)
            return queue.staged_base
        if field == 0x04:
            if data is not None:
                queue.stage_limit(data & FIELD_11, bool(data >> 16 & 1))
            return queue.staged_limit | (int(queue.staged_enabled) << 16)
        if field in (0x08, 0x0C, 0x10):
            name = {0x08: "headroom", 0x0C: "xoff", 0x10: "xon"}[field]
            if data is not None:
                setattr(queue, name, data & FIELD_11)
            return getattr(queue, name)
        if field == 0x14:
            self._read_only(data)
            status = queue.occupancy | (int(queue.xoff_state) << 16)
            status |= int(queue.pending) << 17
            status |= int(queue.open_packet) << 18
            return status
        raise AccessError

    def _class_counter(self, index, offset, data):
        cls, field = divmod(offset, CLASS_STRIDE)
        if cls >= self.classes or field > 0x10:
            raise AccessError
        self._read_only(data)
        queue = self.ports[index].queues[cls]
        if field == 0x00:
            return queue.pkts
        if field == 0x04:
            self.octets_hi[(index, cls)] = queue.octets >> 32
            return queue.octets & COUNTER_MASK
        if field == 0x08:
            return self.octets_hi.get((index, cls), 0)
        if field == 0x0C:
            return queue.drops
        return queue.cuts

    @staticmethod
    def _read_only(data):
        if data is not None:
            raise AccessError

    def core_reset(self):
        self.top.reset()
        for port in self.ports:
            port.reset()
        self.octets_hi = {}


def _pack3(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0x7) << (3 * position)
    return word
