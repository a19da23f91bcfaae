def ethernet(length, pcp=None, ethertype=0x0800, tos=0, ipv6_class=None, fill=0x5A):
    """A frame of the given length with an optional 0x8100 tag and an IP header."""
    frame = bytearray([0x02] * 6 + [0x04] * 6)
    if pcp is not None:
        frame += bytes([0x81, 0x00, pcp << 5, 0x01])
    frame += ethertype.to_bytes(2, "big")
    if ethertype == 0x0800:
        frame += bytes([0x45, tos])
    elif ethertype == 0x86DD:
        traffic_class = ipv6_class or 0
        frame += bytes([0x60 | (traffic_class >> 4), (traffic_class & 0xF) << 4])
    frame += bytes([fill]) * (length - len(frame))
    return bytes(frame[:length])
