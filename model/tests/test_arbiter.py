from ingress_model.arbiter import BankScheduler, Head, SlotArbiter, eligibility

NONE = [False] * 8


def only(*ports):
    return [port in ports for port in range(8)]


def test_owner_keeps_its_slot():
    arbiter = SlotArbiter()
    assert arbiter.grant(10, only(2, 5)) == (2, False)
    assert arbiter.last_reassigned == 7


def test_idle_slot_goes_to_the_heaviest_port():
    arbiter = SlotArbiter()
    arbiter.weights = [1, 1, 1, 3, 1, 3, 1, 1]
    assert arbiter.grant(0, only(1, 3, 5)) == (3, True)
    assert arbiter.grant(0, only(1, 3, 5)) == (5, True)
    assert arbiter.grant(0, only(1, 3, 5)) == (3, True)


def test_equal_weights_round_robin_after_last_reassigned():
    arbiter = SlotArbiter()
    picks = [arbiter.grant(0, only(2, 4, 6))[0] for _ in range(4)]
    assert picks == [2, 4, 6, 2]
    assert arbiter.grant(4, only(2, 4, 6)) == (4, False)
    assert arbiter.grant(0, only(2, 4, 6)) == (4, True)


def test_weight_zero_never_takes_another_slot():
    arbiter = SlotArbiter()
    arbiter.weights = [1, 0, 1, 1, 1, 1, 1, 1]
    assert arbiter.grant(0, only(1)) == (None, False)
    assert arbiter.grant(1, only(1)) == (1, False)


def test_no_eligible_port_no_read():
    assert SlotArbiter().grant(0, NONE) == (None, False)


def test_eligibility_pause_and_urgency():
    heads = [None] * 8
    heads[6] = Head(group=2, urgent=True)
    heads[7] = Head(group=3, urgent=True, granted_last_cycle=True)
    next_groups = [0, 2, 3, None, 2, 1, 0, 1]
    eligible, held = eligibility(next_groups, 0b0000_0001, heads)
    assert eligible == [False, False, True, False, False, True, True, True]
    assert held == [False, True, False, False, True, False, False, False]


def test_writes_avoid_the_read_group():
    banks = BankScheduler()
    heads = [Head(group=port % 4) for port in range(8)]
    placed = banks.place(1, heads)
    assert set(placed) == {0, 2, 3}
    assert placed == {0: 0, 2: 2, 3: 3}
    assert banks.place(None, heads) == {0: 4, 1: 1, 2: 6, 3: 7}


def test_urgent_first_then_round_robin():
    banks = BankScheduler()
    heads = [Head(group=0) for _ in range(8)]
    heads[5] = Head(group=0, urgent=True)
    assert banks.place(2, heads) == {0: 5}
    heads[5] = Head(group=0)
    assert banks.place(2, heads) == {0: 6}


def test_port_granted_last_cycle_is_skipped():
    banks = BankScheduler()
    heads = [None] * 8
    heads[3] = Head(group=1, granted_last_cycle=True)
    heads[4] = Head(group=1, urgent=True, granted_last_cycle=True)
    assert banks.place(None, heads) == {}
