from frames import ethernet

from ingress_model.cells import packet_words
from ingress_model.port import Port
from ingress_model.queues import Outcome


def fill(port, cls, cells):
    queue = port.queues[cls]
    for _ in range(cells):
        queue.allocate()


def test_accepted_packet_cells_and_metadata():
    port = Port(0)
    writes = port.packet(ethernet(64, pcp=0))
    assert [write.meta for write in writes] == [0, 1]
    assert [write.address for write in writes] == [0, 1]
    writes = port.packet(ethernet(65, pcp=0))
    assert [write.meta for write in writes] == [0, 0, 3]
    assert writes[-1].data[31] == 0
    assert writes[-1].data[1:31] == bytes(30)
    queue = port.queues[0]
    assert (queue.pkts, queue.octets, queue.occupancy) == (2, 129, 5)


def test_errored_packet_is_written_and_counted():
    port = Port(1)
    writes = port.packet(ethernet(95, pcp=2), error=True)
    assert writes[-1].meta == 3
    assert writes[-1].data[31] == 0x80 | 30
    writes = port.packet(ethernet(96, pcp=2), error=True)
    assert writes[-1].meta == 2
    assert port.assembler.errors == 2
    assert port.queues[1].pkts == 2


def test_runt_writes_nothing():
    port = Port(0)
    assert port.packet(ethernet(63, pcp=0)) == []
    assert port.packet(ethernet(20, pcp=0), error=True) == []
    assert port.assembler.runts == 2
    assert port.assembler.errors == 0
    assert port.queues[0].occupancy == 0
    assert port.assembler.last_outcome is Outcome.RUNT


def test_unmapped_class():
    port = Port(0, classes=4)
    port.pcp_map[7] = 6
    assert port.packet(ethernet(128, pcp=7)) == []
    assert port.assembler.unmapped == 1


def test_tail_drop_below_headroom():
    port = Port(0)
    fill(port, 0, 17)
    assert port.packet(ethernet(64, pcp=0)) == []
    assert port.queues[0].drops == 1
    port.queues[0].release()
    assert len(port.packet(ethernet(64, pcp=0))) == 2


def test_headroom_below_two_still_needs_two_cells():
    port = Port(0)
    port.queues[0].headroom = 0
    fill(port, 0, 63)
    assert port.packet(ethernet(64, pcp=0)) == []
    assert port.queues[0].drops == 1


def test_cut_when_the_region_runs_out():
    port = Port(0)
    queue = port.queues[0]
    queue.headroom = 3
    fill(port, 0, 61)
    writes = port.packet(ethernet(160, pcp=0))
    assert [write.meta for write in writes] == [0, 0, 2]
    assert queue.free() == 0
    assert queue.cuts == 1
    assert queue.pkts == 0
    assert port.assembler.last_outcome is Outcome.CUT


def test_packet_exactly_as_long_as_the_free_space_fits():
    port = Port(0)
    queue = port.queues[0]
    queue.headroom = 5
    fill(port, 0, 59)
    writes = port.packet(ethernet(160, pcp=0))
    assert [write.meta for write in writes] == [0, 0, 0, 0, 1]
    assert queue.free() == 0


def test_last_cell_needs_its_own_space():
    port = Port(0)
    queue = port.queues[0]
    queue.headroom = 2
    fill(port, 0, 62)
    writes = port.packet(ethernet(96, pcp=0))
    assert [write.meta for write in writes] == [0, 2]
    assert queue.cuts == 1


def test_occupancy_and_credit_return():
    port = Port(0)
    writes = port.packet(ethernet(128, pcp=0))
    queue = port.queues[0]
    assert queue.occupancy == 4
    assert [port.release(0) for _ in range(4)] == [write.address for write in writes]
    assert queue.occupancy == 0
    assert queue.head == queue.tail == 4


def test_region_wraps():
    port = Port(2)
    queue = port.queues[1]
    base = queue.base
    for _ in range(62):
        queue.allocate()
        queue.release()
    writes = port.packet(ethernet(128, pcp=2))
    assert [write.address for write in writes] == [base + 62, base + 63, base, base + 1]


def test_sop_inside_a_packet_closes_it_in_error():
    port = Port(0)
    words = packet_words(ethernet(96, pcp=0))
    writes = []
    for word in words[:4]:
        writes += port.word(*word)
    for word in packet_words(ethernet(64, pcp=0)):
        writes += port.word(*word)
    assert [write.meta for write in writes] == [0, 2, 0, 1]
    assert port.assembler.errors == 1
    assert port.queues[0].pkts == 2


def test_words_outside_a_packet_are_discarded():
    port = Port(0)
    assert port.word(False, False, 0, False, bytes(16)) == []
    assert port.word(False, True, 0, False, bytes(16)) == []
    assert port.queues[0].occupancy == 0


def test_overflow_close_marks_the_packet():
    port = Port(0)
    writes = []
    for word in packet_words(ethernet(200, pcp=0))[:5]:
        writes += port.word(*word)
    writes += port.close(overflow=True)
    assert [write.meta for write in writes] == [0, 0, 3]
    assert writes[-1].data[31] == 0x80 | 15
    assert (port.assembler.errors, port.assembler.overflows) == (1, 1)
