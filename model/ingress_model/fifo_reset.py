import random

from .constants import MAC_FIFO_WORDS, SYNC_STAGES

POINTER_BITS = 6
POINTER_MASK = (1 << POINTER_BITS) - 1
SETTLE_CYCLES = 8
CORE_PERIOD = 0.94118
MAC_PERIOD = 2.56


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


class Crossing:
    """A bus driven in one clock domain and sampled in another.

    Each bit reaches the first synchronizer stage after its own skew, and a bit
    that changes within the capture window of an edge may be taken old or new.
    """

    def __init__(self, value, width, rng, skew, window):
        self.value = value
        self.previous = value
        self.changed = -1.0e9
        self.width = width
        self.rng = rng
        self.skew = [rng.uniform(0.0, skew) for _ in range(width)]
        self.window = window

    def drive(self, value, time):
        if value != self.value:
            self.previous = self.value
            self.value = value
            self.changed = time

    def capture(self, time):
        result = 0
        for bit in range(self.width):
            arrival = self.changed + self.skew[bit]
            old = (self.previous >> bit) & 1
            new = (self.value >> bit) & 1
            if time < arrival:
                taken = old
            elif time < arrival + self.window:
                taken = self.rng.choice((old, new))
            else:
                taken = new
            result |= taken << bit
        return result


class Synchronizer:
    def __init__(self, crossing, stages=SYNC_STAGES):
        self.crossing = crossing
        self.stages = [crossing.value] * stages

    def clock(self, time):
        self.stages = [self.crossing.capture(time)] + self.stages[:-1]
        return self.stages[-1]


class FifoResetModel:
    """MAC FIFO pointer pair of one port with the reset handshake of both sides."""

    def __init__(self, seed, skew=0.3, window=0.05, idle=0.25, core_period=CORE_PERIOD,
                 mac_period=MAC_PERIOD):
        self.rng = random.Random(seed)
        rng = self.rng
        self.core_period = core_period
        self.mac_period = mac_period
        self.next_core = rng.uniform(0.0, core_period)
        self.next_mac = rng.uniform(0.0, mac_period)
        self.time = 0.0

        # Neither pointer has a reset, so power-up leaves any value.
        self.mac_reset = True
        self.mac_state = "down"
        self.wptr = rng.randrange(1 << POINTER_BITS)
        self.memory = [None] * MAC_FIFO_WORDS
        self.epoch = 0
        self.idle = idle
        self.sequence = 0
        self.packet_left = 0
        self.in_packet = False
        self.held = None

        self.core_reset = True
        self.core_state = "down"
        self.rptr = rng.randrange(1 << POINTER_BITS)
        self.stable = 0
        self.last_seen = None
        self.aligned_epoch = None
        self.open_packet = False
        self.mac_seen_up = False

        self.wptr_bus = Crossing(gray(self.wptr), POINTER_BITS, rng, skew, window)
        self.mac_up_bus = Crossing(0, 1, rng, skew, window)
        self.parked_bus = Crossing(0, 1, rng, skew, window)
        self.core_up_bus = Crossing(0, 1, rng, skew, window)
        self.rptr_bus = Crossing(gray(self.rptr), POINTER_BITS, rng, skew, window)
        self.core_wptr = Synchronizer(self.wptr_bus)
        self.core_mac_up = Synchronizer(self.mac_up_bus)
        self.core_parked = Synchronizer(self.parked_bus)
        self.mac_core_up = Synchronizer(self.core_up_bus)
        self.mac_rptr = Synchronizer(self.rptr_bus)

        self.wptr_history = {self.wptr}
        self.rptr_history = {self.rptr}
        self.read_words = []
        self.errored_ends = 0
        self.errored_closes = 0
        self.dropped_words = 0
        self.violations = []

    # MAC SIDE
    def _mac_edge(self, time):
        core_up = self.mac_core_up.clock(time)
        rptr_seen = binary(self.mac_rptr.clock(time))
        fill = (self.wptr - rptr_seen) & POINTER_MASK
        word = self._next_mac_word()

        if not core_up:
            if self.mac_state != "parked":
                self.epoch += 1
            self._step_wptr(0)
            self.wptr_history = {0}
            self.mac_state = "parked"
            self.held = None
            self.in_packet = False
        elif self.mac_state == "up" and self.mac_reset:
            # The held word ends its packet at the reset edge, and up stays high for
            # this edge so that the core side sees the pointer step before up falls.
            if self.held is not None:
                sequence, sop, eop = self.held
                self._write((sequence, sop, True, not eop), fill)
            self.held = None
            self.in_packet = False
            self.mac_state = "leaving"
        elif self.mac_state == "leaving":
            self.mac_state = "down"
        elif self.mac_state == "parked" and not self.mac_reset:
            self.mac_state = "up"

        if self.mac_state in ("up", "leaving") and rptr_seen not in self.rptr_history:
            self.violations.append(("mac saw a read pointer never held", time, rptr_seen))
        if self.mac_state == "up":
            word = self._frame(word, fill)
        if word is not None:
            self.dropped_words += 1
        self.wptr_bus.drive(gray(self.wptr), time)
        self.mac_up_bus.drive(int(self.mac_state in ("up", "leaving")), time)
        self.parked_bus.drive(int(self.mac_state == "parked"), time)

    def _next_mac_word(self):
        if self.rng.random() < self.idle:
            return None
        if self.packet_left == 0:
            self.packet_left = self.rng.randint(1, 9)
            sop = True
        else:
            sop = False
        self.packet_left -= 1
        self.sequence += 1
        return (self.sequence, sop, self.packet_left == 0)

    def _frame(self, word, fill):
        """Hold the newest word of the stream; return the word if it is not taken."""
        taken = word is not None and (word[1] or self.in_packet)
        if self.held is not None and (self.held[2] or taken):
            sequence, sop, eop = self.held
            self._write((sequence, sop, eop, False), fill)
            self.held = None
        if not taken:
            return word
        self.held = word
        self.in_packet = not word[2]
        return None

    def _write(self, word, fill):
        if fill >= MAC_FIFO_WORDS:
            self.violations.append(("write into a full FIFO", self.time, word))
            return
        self.memory[self.wptr % MAC_FIFO_WORDS] = (word, self.epoch)
        self._step_wptr((self.wptr + 1) & POINTER_MASK)

    def _step_wptr(self, value):
        if value == self.wptr:
            return
        if self.core_state != "down" and value != (self.wptr + 1) & POINTER_MASK:
            self.violations.append(("write pointer jumped while the core reads it", self.time, self.wptr, value))
        self.wptr = value
        self.wptr_history.add(value)

    # CORE SIDE
    def _core_edge(self, time):
        wptr_seen = binary(self.core_wptr.clock(time))
        mac_up = self.core_mac_up.clock(time)
        parked = self.core_parked.clock(time)
        unchanged = wptr_seen == self.last_seen
        self.last_seen = wptr_seen

        if self.core_reset:
            self._core_down()
        elif self.core_state in ("up", "draining"):
            drained = unchanged and self.rptr == wptr_seen
            if self.core_state == "draining" and drained:
                self._core_down()
            else:
                # Stay up and read the FIFO empty, because the MAC side's last word
                # may still be crossing when up is seen low.
                if self.core_state == "up" and self.mac_seen_up and not mac_up:
                    self.core_state = "draining"
                self.mac_seen_up = self.mac_seen_up or bool(mac_up)
                if wptr_seen not in self.wptr_history:
                    self.violations.append(("core saw a write pointer never held", time, wptr_seen))
                if self.rptr != wptr_seen:
                    self._core_read()
        elif self.core_state == "loaded":
            self.core_state = "up"
        else:
            if parked and not mac_up and unchanged:
                self.stable += 1
            else:
                self.stable = 0
            if self.stable >= SETTLE_CYCLES:
                if wptr_seen != self.wptr:
                    self.violations.append(("read pointer loaded from an unsettled value", time, wptr_seen, self.wptr))
                self._step_rptr(wptr_seen)
                self.rptr_history = {self.rptr}
                self.aligned_epoch = self.epoch
                # Load one cycle before reporting up, so the MAC side never sees
                # up together with a read pointer still in flight.
                self.core_state = "loaded"
        self.core_up_bus.drive(int(self.core_state in ("up", "draining")), time)
        self.rptr_bus.drive(gray(self.rptr), time)

    def _core_down(self):
        if self.core_state in ("up", "draining") and not self.core_reset and self.rptr != self.wptr:
            self.violations.append(("core went down with words left in the FIFO", self.time, self.rptr, self.wptr))
        if self.core_state in ("up", "draining") and self.open_packet:
            self.errored_closes += 1
        self.open_packet = False
        self.core_state = "down"
        self.mac_seen_up = False
        self.stable = 0

    def _core_read(self):
        entry = self.memory[self.rptr % MAC_FIFO_WORDS]
        if entry is None:
            self.violations.append(("read of a word never written", self.time, self.rptr))
            self._step_rptr((self.rptr + 1) & POINTER_MASK)
            return
        word, epoch = entry
        sequence, sop, eop, error = word
        if epoch != self.aligned_epoch:
            self.violations.append(("stale word read", self.time, word))
        if self.read_words and sequence <= self.read_words[-1][0]:
            self.violations.append(("word read twice or out of order", self.time, word))
        if sop and self.open_packet:
            self.errored_closes += 1
        if sop or self.open_packet:
            self.open_packet = not eop
        else:
            self.violations.append(("word outside a packet", self.time, word))
        if eop and error:
            self.errored_ends += 1
        self.read_words.append(word)
        self._step_rptr((self.rptr + 1) & POINTER_MASK)

    def _step_rptr(self, value):
        if value == self.rptr:
            return
        if self.mac_state in ("up", "leaving") and value != (self.rptr + 1) & POINTER_MASK:
            self.violations.append(("read pointer jumped while the MAC side reads it", self.time, self.rptr, value))
        self.rptr = value
        self.rptr_history.add(value)

    # TIME
    def run_until(self, end):
        while True:
            edge = min(self.next_core, self.next_mac)
            if edge > end:
                break
            self.time = edge
            if self.next_mac <= self.next_core:
                self._mac_edge(edge)
                self.next_mac += self.mac_period
            else:
                self._core_edge(edge)
                self.next_core += self.core_period
        self.time = end

    def both_up(self):
        return self.mac_state == "up" and self.core_state == "up"
