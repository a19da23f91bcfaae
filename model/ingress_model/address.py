from .constants import ADDRESS_BITS


def fold(address):
    bits = (address >> 2) & 0x3
    bits ^= (address >> 4) & 0x3
    bits ^= (address >> 6) & 0x3
    bits ^= (address >> 8) & 0x3
    bits ^= (address >> 10) & 0x1
    return bits


def cell_group(address, folded=True):
    if folded:
        return (address & 0x3) ^ fold(address)
    return address & 0x3


def group_row(address):
    """Row within a group: depth half in bit 8, macro row in bits 7:0."""
    return (address >> 2) & ((1 << (ADDRESS_BITS - 2)) - 1)


def group_location(address, folded=True):
    return cell_group(address, folded), group_row(address)
