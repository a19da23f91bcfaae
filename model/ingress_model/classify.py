VLAN_TPID = 0x8100
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD


def _field16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def dscp_of(data):
    """DSCP of an IPv4 or IPv6 packet, untagged or behind one tag, else None."""
    ethertype = _field16(data, 12)
    header = 14
    if ethertype == VLAN_TPID:
        ethertype = _field16(data, 16)
        header = 18
    if ethertype == ETHERTYPE_IPV4:
        return data[header + 1] >> 2
    if ethertype == ETHERTYPE_IPV6:
        traffic_class = ((data[header] & 0x0F) << 4) | (data[header + 1] >> 4)
        return traffic_class >> 2
    return None


def pcp_of(data):
    if _field16(data, 12) == VLAN_TPID:
        return data[14] >> 5
    return None


def classify(first_cell, dscp_mode, pcp_map, dscp_map, default_class):
    """Class of a packet from its first 32 bytes and the port's maps."""
    if dscp_mode:
        dscp = dscp_of(first_cell)
        if dscp is not None:
            return dscp_map[dscp]
    pcp = pcp_of(first_cell)
    if pcp is not None:
        return pcp_map[pcp]
    return default_class
