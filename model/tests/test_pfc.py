from ingress_model.port import Port


def occupy(queue, count):
    while queue.occupancy < count:
        queue.allocate()
    while queue.occupancy > count:
        queue.release()


def test_xoff_and_xon_hysteresis():
    port = Port(0)
    queue = port.queues[1]
    queue.xoff = 20
    queue.xon = 10
    states = []
    for level in [19, 20, 15, 11, 10, 15, 25, 9]:
        occupy(queue, level)
        port.tick()
        states.append(queue.xoff_state)
    assert states == [False, True, True, True, False, False, True, False]


def test_pfc_output_follows_the_pcp_map_one_cycle_later():
    port = Port(0)
    queue = port.queues[1]
    queue.xoff = 4
    occupy(queue, 4)
    port.tick()
    assert queue.xoff_state
    assert port.pfc_xoff == 0
    port.tick()
    assert port.pfc_xoff == 0b0000_1100
    port.pcp_map = [1, 0, 0, 0, 0, 0, 0, 1]
    port.tick()
    assert port.pfc_xoff == 0b1000_0001


def test_unmapped_pcp_never_pauses():
    port = Port(0, classes=4)
    port.pcp_map = [7, 1, 1, 1, 1, 1, 1, 1]
    for queue in port.queues:
        queue.xoff = 0
    port.tick()
    port.tick()
    assert port.pfc_xoff == 0b1111_1110


def test_defaults_never_pause():
    port = Port(3)
    occupy(port.queues[0], 64)
    port.tick()
    port.tick()
    assert port.pfc_xoff == 0
