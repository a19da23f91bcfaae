from frames import ethernet

from ingress_model.classify import classify, dscp_of, pcp_of

PCP_MAP = [7, 6, 5, 4, 3, 2, 1, 0]
DSCP_MAP = [dscp % 8 for dscp in range(64)]


def run(frame, dscp_mode, default=5):
    return classify(frame[:32], dscp_mode, PCP_MAP, DSCP_MAP, default)


def test_untagged_ipv4_in_dscp_mode():
    frame = ethernet(64, tos=46 << 2)
    assert dscp_of(frame) == 46
    assert run(frame, True) == 46 % 8


def test_tagged_ipv4_in_dscp_mode_uses_dscp():
    frame = ethernet(64, pcp=3, tos=10 << 2)
    assert run(frame, True) == 10 % 8


def test_ipv6_untagged_and_tagged():
    untagged = ethernet(80, ethertype=0x86DD, ipv6_class=(35 << 2) | 1)
    tagged = ethernet(80, pcp=1, ethertype=0x86DD, ipv6_class=(35 << 2))
    assert dscp_of(untagged) == 35
    assert dscp_of(tagged) == 35
    assert run(untagged, True) == 3
    assert run(tagged, True) == 3


def test_tagged_without_dscp_mode_uses_pcp():
    frame = ethernet(64, pcp=2, tos=46 << 2)
    assert pcp_of(frame) == 2
    assert run(frame, False) == PCP_MAP[2]


def test_tagged_non_ip_in_dscp_mode_uses_pcp():
    frame = ethernet(64, pcp=6, ethertype=0x88CC)
    assert run(frame, True) == PCP_MAP[6]


def test_untagged_falls_back_to_default_class():
    assert run(ethernet(64, ethertype=0x88CC), True) == 5
    assert run(ethernet(64), False) == 5


def test_only_one_tag_is_parsed():
    frame = bytearray(ethernet(64, pcp=4, ethertype=0x8100))
    frame[18:20] = b"\x08\x00"
    assert run(bytes(frame), True) == PCP_MAP[4]
