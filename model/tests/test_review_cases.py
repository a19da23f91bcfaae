import random

import pytest
from frames import ethernet

from ingress_model.cells import packet_words
from ingress_model.constants import MAC_WORDS_PER_CORE_CYCLE
from ingress_model.fifo_reset import FifoResetModel
from ingress_model.port import Port
from ingress_model.queues import Outcome
from ingress_model.registers import RegisterFile, TopRegisters
from ingress_model.throughput import MacSource, aligned, offered_writes, single_port

MAC_STEP = MAC_WORDS_PER_CORE_CYCLE.numerator
MAC_PERIOD = MAC_WORDS_PER_CORE_CYCLE.denominator


# R1: aligned heads with a plain a[1:0] interleave
@pytest.mark.parametrize("frame_bytes", [64, 65])
def test_r1_fold_keeps_one_read_per_cycle(frame_bytes):
    folded = aligned(frame_bytes)
    plain = aligned(frame_bytes, folded=False)
    assert folded.reads_permille >= 999.0
    assert folded.urgent_loss == 0
    assert plain.urgent_loss > 200
    assert plain.reads_permille < 970.0


# R2: sustained oversubscription with 1,500-byte frames
def oversubscribed(headroom, frames=60, drain_every=9):
    port = Port(0)
    queue = port.queues[0]
    queue.headroom = headroom
    words = []
    for _ in range(frames):
        words += packet_words(ethernet(1500, pcp=0))
        words += [None] * 2
    written = []
    outcomes = []
    phase = 0
    cycle = 0
    while words:
        phase += MAC_STEP
        if phase >= MAC_PERIOD:
            phase -= MAC_PERIOD
            word = words.pop(0)
            if word is not None:
                written += port.word(*word)
                if word[1]:
                    outcomes.append(port.assembler.last_outcome)
        if cycle % drain_every == 0 and queue.occupancy:
            port.release(0)
        cycle += 1
    return queue, outcomes, written


def test_r2_headroom_admission_never_cuts_a_full_frame():
    queue, outcomes, written = oversubscribed(headroom=48)
    assert queue.cuts == 0
    assert queue.drops > 0
    assert outcomes.count(Outcome.ACCEPTED) == queue.pkts
    assert sum(1 for cell in written if cell.meta == 2) == 0


def test_r2_one_free_cell_admission_cuts_frames():
    queue, outcomes, _ = oversubscribed(headroom=1)
    assert queue.cuts > 10
    assert queue.pkts < 0.6 * len(outcomes)


def test_r2_jumbo_longer_than_headroom_is_cut_and_counted():
    port = Port(0)
    writes = port.packet(ethernet(9000, pcp=0))
    assert len(writes) == 64
    assert writes[-1].meta == 2
    assert (port.queues[0].cuts, port.queues[0].drops, port.queues[0].pkts) == (1, 0, 0)


# R6: descriptor FIFO depth against the five-cycle credit loop
def test_r6_four_entries_starve_a_lone_port():
    assert single_port(descriptor_depth=4).reads_permille == pytest.approx(800, abs=2)


def test_r6_eight_entries_read_a_lone_port_every_cycle():
    assert single_port(descriptor_depth=8).reads_permille == 1000.0


# R8: write rate with partial last cells
def test_r8_write_rates():
    assert float(offered_writes(64, gaps=False)) == pytest.approx(1.4706, abs=1e-4)
    assert float(offered_writes(65, gaps=True)) == pytest.approx(1.661, abs=1e-3)
    assert float(offered_writes(65, gaps=False)) == pytest.approx(1.765, abs=1e-3)


def test_r8_mac_source_with_gaps_offers_1_66():
    frames = iter([(65, 0)] * 100000)
    source = MacSource(frames, gaps=True)
    starts = 0
    cycles = 68000
    for _ in range(cycles):
        word = source.core_cycle()
        if word and word[0]:
            starts += 1
    assert 8 * 3 * starts / cycles == pytest.approx(1.661, abs=0.002)


def test_r8_aligned_65_byte_run_writes_1_76():
    report = aligned(65)
    assert report.writes_permille >= 1750
    assert report.reads_permille >= 999.0
    assert report.lost_words == 0


# S1: eight live classes with equal carves cannot hold the default headroom
def carve_equal(registers, port, classes, size):
    for cls in range(classes):
        base = 256 * port + size * cls
        block = 0x1000 * (port + 1) + 0x100 + 0x20 * cls
        registers.write(block, base)
        registers.write(block + 4, (1 << 16) | (base + size - 1))


def test_s1_thirty_two_cell_regions_drop_every_packet_at_default_headroom():
    ports = [Port(index) for index in range(8)]
    registers = RegisterFile(TopRegisters(), ports, 8)
    registers.write(0x1010, 0o76543210)
    carve_equal(registers, 0, 8, 32)
    ports[0].tick()
    for pcp in range(8):
        assert ports[0].packet(ethernet(64, pcp=pcp)) == []
    assert sum(queue.drops for queue in ports[0].queues) == 8


def test_s1_reset_carve_takes_traffic_on_every_priority():
    port = Port(5)
    for pcp in range(8):
        assert len(port.packet(ethernet(64, pcp=pcp))) == 2
    assert [queue.pkts for queue in port.queues] == [2, 2, 2, 2, 0, 0, 0, 0]
    assert set(port.dscp_map) == {0, 1, 2, 3}


def test_s1_largest_frame_of_a_thirty_two_cell_region():
    port = Port(0)
    registers = RegisterFile(TopRegisters(), [port] + [Port(index) for index in range(1, 8)], 8)
    carve_equal(registers, 0, 8, 32)
    port.tick()
    port.queues[0].headroom = 32
    assert len(port.packet(ethernet(1024, pcp=0))) == 32
    assert port.queues[0].pkts == 1
    for _ in range(32):
        port.release(0)
    assert len(port.packet(ethernet(1025, pcp=0))) == 32
    assert port.queues[0].cuts == 1


# S2: carve change while a class holds cells
def test_s2_carve_change_waits_until_the_class_is_empty():
    ports = [Port(index) for index in range(8)]
    registers = RegisterFile(TopRegisters(), ports, 8)
    port = ports[0]
    queue = port.queues[0]
    old = port.packet(ethernet(640, pcp=0))
    assert [write.address for write in old] == list(range(20))

    # Rewritten at once, cells 0 to 19 would sit in class 1's new region 0 to 95.
    assert not registers.write(0x1100, 128)
    assert not registers.write(0x1104, (1 << 16) | 191)
    assert not registers.write(0x1120, 0)
    assert not registers.write(0x1124, (1 << 16) | 95)
    port.tick()
    assert registers.read(0x1100) == (128, False)
    assert registers.read(0x1114)[0] == (1 << 17) | 20
    assert (queue.base, queue.limit) == (0, 63)
    assert port.packet(ethernet(64, pcp=0)) == []
    assert queue.drops == 1

    # Class 1 is empty, so its change applies at once. Class 0 waits for its credits.
    assert port.queues[1].pending is False
    assert (port.queues[1].base, port.queues[1].limit) == (0, 95)
    for write in old:
        assert port.release(0) == write.address
        assert queue.pending
        port.tick()
    assert not queue.pending
    assert (queue.base, queue.limit, queue.head, queue.tail) == (128, 191, 128, 128)
    assert port.packet(ethernet(64, pcp=0))[0].address == 128


def test_s2_open_packet_holds_the_change():
    ports = [Port(index) for index in range(8)]
    registers = RegisterFile(TopRegisters(), ports, 8)
    port = ports[0]
    words = packet_words(ethernet(96, pcp=0))
    port.word(*words[0])
    port.word(*words[1])
    registers.write(0x1100, 32)
    registers.write(0x1104, (1 << 16) | 95)
    port.tick()
    assert port.queues[0].pending
    assert registers.read(0x1114)[0] == (1 << 17) | (1 << 18)
    for word in words[2:]:
        port.word(*word)
    for _ in range(3):
        port.release(0)
    port.tick()
    assert (port.queues[0].base, port.queues[0].limit) == (32, 95)


# S3: 48-bit octet counter read in two halves
def test_s3_octet_pair_is_one_snapshot():
    ports = [Port(index) for index in range(8)]
    registers = RegisterFile(TopRegisters(), ports, 8)
    queue = ports[0].queues[0]
    queue.octets = 0xFFFFFFF0
    low, _ = registers.read(0x1404)
    ports[0].packet(ethernet(64, pcp=0))
    high, _ = registers.read(0x1408)
    assert (high << 32) | low == 0xFFFFFFF0
    assert queue.octets >> 32 == 1
    low, _ = registers.read(0x1404)
    high, _ = registers.read(0x1408)
    assert (high << 32) | low == 0x1_0000_0030


# S4: no reset gives the FIFO pointers a known value
def reset_sequence(seed, skew=0.4, window=0.15, idle=0.25, model_class=FifoResetModel):
    rng = random.Random(seed)
    model = model_class(seed, skew=skew, window=window, idle=idle)
    model.run_until(rng.uniform(5, 40))
    model.core_reset = False
    model.run_until(rng.uniform(40, 90))
    model.mac_reset = False
    model.run_until(500)
    return model, rng


@pytest.mark.parametrize("seed", range(12))
def test_s4_power_up_clears_both_pointers(seed):
    model, _ = reset_sequence(seed)
    assert model.both_up()
    assert model.violations == []
    assert model.read_words
    assert model.read_words[0][1]


@pytest.mark.parametrize("seed", range(12))
def test_s4_mac_reset_alone_mid_packet(seed):
    model, rng = reset_sequence(seed)
    while not (model.packet_left and model.wptr >= 17):
        model.run_until(model.time + 1.0)
    held = model.held
    assert held is not None and not held[2]
    ends = model.errored_ends
    closes = model.errored_closes
    before = len(model.read_words)
    model.mac_reset = True
    model.run_until(model.time + rng.uniform(1, 40))
    model.mac_reset = False
    model.run_until(model.time + 300)
    assert model.violations == []
    assert (held[0], held[1], True, True) in model.read_words
    assert (model.errored_ends, model.errored_closes) == (ends + 1, closes)
    assert model.both_up()
    resumed = model.read_words[before:]
    assert resumed and any(word[1] for word in resumed)


def run_until_held(model, ending):
    while not (model.held and model.held[2] == ending and model.wptr >= 5):
        model.run_until(model.time + 0.5)
    return model.held


@pytest.mark.parametrize("seed", range(12))
def test_s4_mac_reset_writes_a_held_end_as_sent(seed):
    model, _ = reset_sequence(seed, idle=0.0)
    held = run_until_held(model, ending=True)
    ends = model.errored_ends
    closes = model.errored_closes
    model.mac_reset = True
    model.run_until(model.time + 60)
    model.mac_reset = False
    model.run_until(model.time + 300)
    assert model.violations == []
    assert (held[0], held[1], True, False) in model.read_words
    assert (model.errored_ends, model.errored_closes) == (ends, closes)

    # The words sampled at the reset edge and the edge after it are never taken.
    sequences = [word[0] for word in model.read_words]
    after = sequences[sequences.index(held[0]) + 1:]
    assert after and after[0] > held[0] + 2
    assert model.read_words[sequences.index(after[0])][1]
    assert model.both_up()


@pytest.mark.parametrize("seed", range(12))
def test_s4_mac_reset_writes_a_waiting_middle_word_as_an_errored_end(seed):
    model, rng = reset_sequence(seed)
    held = run_until_held(model, ending=False)
    model.idle = 1.0
    wptr = model.wptr
    model.run_until(model.time + 4 * model.mac_period)
    assert (model.held, model.wptr) == (held, wptr)
    assert held[0] not in [word[0] for word in model.read_words]

    ends = model.errored_ends
    closes = model.errored_closes
    model.mac_reset = True
    model.run_until(model.time + rng.uniform(1, 40))
    model.mac_reset = False
    model.idle = 0.25
    model.run_until(model.time + 300)
    assert model.violations == []
    assert model.read_words[model.read_words.index((held[0], held[1], True, True)) + 1][1]
    assert (model.errored_ends, model.errored_closes) == (ends + 1, closes)
    assert model.both_up()


class LeavesAtOnce(FifoResetModel):
    """Drops up at the edge of its last write, and the core side goes down without a drain."""

    def _mac_edge(self, time):
        super()._mac_edge(time)
        if self.mac_state == "leaving":
            self.mac_up_bus.drive(0, time)

    def _core_edge(self, time):
        super()._core_edge(time)
        if self.core_state == "draining":
            self._core_down()
            self.core_up_bus.drive(0, time)


def test_s4_leaving_at_once_loses_the_last_word():
    losses = 0
    for seed in range(60):
        model, rng = reset_sequence(seed, skew=0.5, window=0.2, model_class=LeavesAtOnce)
        run_until_held(model, ending=False)
        model.mac_reset = True
        model.run_until(model.time + rng.uniform(1, 40))
        model.mac_reset = False
        model.run_until(model.time + 300)
        losses += any(kind == "core went down with words left in the FIFO" for kind, *_ in model.violations)
    assert losses > 0


@pytest.mark.parametrize("seed", range(12))
def test_s4_core_reset_alone(seed):
    model, rng = reset_sequence(seed)
    while model.wptr != 20:
        model.run_until(model.time + 1.0)
    model.core_reset = True
    model.run_until(model.time + rng.uniform(1, 40))
    model.core_reset = False
    model.run_until(model.time + 300)
    assert model.violations == []
    assert model.both_up()
    sequence = [word[0] for word in model.read_words]
    assert sequence == sorted(set(sequence))


class UpWithLoad(FifoResetModel):
    """Reports up in the cycle of the read pointer load."""

    def _core_edge(self, time):
        super()._core_edge(time)
        if self.core_state == "loaded":
            self.core_state = "up"
            self.core_up_bus.drive(1, time)


def test_s4_up_in_the_load_cycle_lets_the_mac_side_see_a_stale_pointer():
    failures = 0
    for seed in range(60):
        rng = random.Random(seed)
        model = UpWithLoad(seed, skew=0.5, window=0.2)
        model.mac_reset = False
        model.run_until(rng.uniform(5, 40))
        model.core_reset = False
        model.run_until(300)
        model.core_reset = True
        model.run_until(model.time + rng.uniform(1, 30))
        model.core_reset = False
        model.run_until(model.time + 300)
        failures += any(kind == "mac saw a read pointer never held" for kind, *_ in model.violations)
    assert failures > 0


def test_s4_pointer_wraps_after_alignment():
    model, _ = reset_sequence(99)
    model.run_until(3000)
    assert model.violations == []
    assert len(model.read_words) > 64
