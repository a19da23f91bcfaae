import pytest
from frames import ethernet

from ingress_model.port import Port
from ingress_model.registers import RegisterFile, TopRegisters

BASE_0 = 0x1100
LIMIT_0 = 0x1104
HEADROOM_0 = 0x1108
STATUS_0 = 0x1114
PENDING = 1 << 17
ENABLE = 1 << 16


@pytest.fixture
def port_zero():
    ports = [Port(index) for index in range(8)]
    return ports[0], RegisterFile(TopRegisters(), ports, 8)


def addresses(writes):
    return [write.address for write in writes]


def drain(port, cls):
    while port.queues[cls].occupancy:
        port.release(cls)


def test_base_alone_keeps_the_region_in_use(port_zero):
    port, registers = port_zero
    queue = port.queues[0]

    # BASE only stages
    assert not registers.write(BASE_0, 128)
    port.tick()
    assert registers.read(BASE_0) == (128, False)
    assert registers.read(STATUS_0) == (0, False)
    assert (queue.base, queue.limit, queue.pending) == (0, 63, False)

    # Old region still admits
    assert addresses(port.packet(ethernet(64, pcp=0))) == [0, 1]
    assert (queue.pkts, queue.drops) == (1, 0)
    drain(port, 0)
    port.tick()
    assert (queue.base, queue.limit) == (0, 63)

    # LIMIT completes the pair
    assert not registers.write(LIMIT_0, ENABLE | 191)
    assert registers.read(STATUS_0) == (PENDING, False)
    port.tick()
    assert registers.read(STATUS_0) == (0, False)
    assert (queue.base, queue.limit, queue.head, queue.tail) == (128, 191, 128, 128)
    assert addresses(port.packet(ethernet(64, pcp=0))) == [128, 129]


def test_base_after_limit_waits_for_the_next_limit(port_zero):
    port, registers = port_zero
    queue = port.queues[0]

    # LIMIT alone applies with the base in use
    assert not registers.write(LIMIT_0, ENABLE | 47)
    port.tick()
    assert (queue.base, queue.limit, queue.pending) == (0, 47, False)

    # Later BASE stays staged
    assert not registers.write(BASE_0, 16)
    port.tick()
    port.tick()
    assert registers.read(BASE_0) == (16, False)
    assert registers.read(LIMIT_0) == (ENABLE | 47, False)
    assert (queue.base, queue.limit, queue.pending) == (0, 47, False)
    assert addresses(port.packet(ethernet(64, pcp=0))) == [0, 1]
    drain(port, 0)

    # Next LIMIT applies both
    assert not registers.write(LIMIT_0, ENABLE | 63)
    port.tick()
    assert (queue.base, queue.limit, queue.head, queue.tail) == (16, 63, 16, 16)
    assert addresses(port.packet(ethernet(64, pcp=0))) == [16, 17]



def test_base_while_pending_belongs_to_the_next_pair(port_zero):
    port, registers = port_zero
    queue = port.queues[0]

    # The class holds cells, so the pair (64, 127) is pending
    assert not registers.write(HEADROOM_0, 2)
    assert addresses(port.packet(ethernet(64, pcp=0))) == [0, 1]
    assert not registers.write(BASE_0, 64)
    assert not registers.write(LIMIT_0, ENABLE | 127)
    port.tick()
    assert registers.read(STATUS_0) == (PENDING | 2, False)

    # BASE of the next pair, written while the first is pending
    assert not registers.write(BASE_0, 248)
    port.tick()
    assert registers.read(BASE_0) == (248, False)
    assert registers.read(LIMIT_0) == (ENABLE | 127, False)

    # The pending pair takes effect as its LIMIT write completed it
    drain(port, 0)
    port.tick()
    assert registers.read(STATUS_0) == (0, False)
    assert (queue.base, queue.limit, queue.head, queue.tail) == (64, 127, 64, 64)
    assert addresses(port.packet(ethernet(64, pcp=0))) == [64, 65]
    drain(port, 0)

    # The next LIMIT completes (248, 255)
    assert not registers.write(LIMIT_0, ENABLE | 255)
    port.tick()
    assert (queue.base, queue.limit, queue.head, queue.tail) == (248, 255, 248, 248)
    assert addresses(port.packet(ethernet(64, pcp=0))) == [248, 249]
