from .constants import (
    CELL_BYTES,
    META_LAST_ERROR,
    META_LAST_FULL,
    META_LAST_PARTIAL,
    META_MIDDLE,
    WORD_BYTES,
)


def packet_words(data, error=False):
    """Split a packet into MAC words as (sop, eop, empty, err, data) tuples."""
    words = []
    count = (len(data) + WORD_BYTES - 1) // WORD_BYTES
    for index in range(count):
        chunk = data[index * WORD_BYTES:(index + 1) * WORD_BYTES]
        last = index == count - 1
        empty = WORD_BYTES - len(chunk) if last else 0
        chunk = chunk + bytes(WORD_BYTES - len(chunk))
        words.append((index == 0, last, empty, error and last, chunk))
    return words


def last_cell(payload, error):
    """Pad the final bytes of a packet into a cell and return (data, meta)."""
    if len(payload) == CELL_BYTES:
        return bytes(payload), META_LAST_ERROR if error else META_LAST_FULL
    marker = (len(payload) - 1) | (0x80 if error else 0)
    data = bytes(payload) + bytes(CELL_BYTES - 1 - len(payload)) + bytes([marker])
    return data, META_LAST_PARTIAL


def cut_cell(data):
    return bytes(data), META_LAST_ERROR


def middle_cell(data):
    return bytes(data), META_MIDDLE


def cells_needed(length):
    return (length + CELL_BYTES - 1) // CELL_BYTES


def words_needed(length):
    return (length + WORD_BYTES - 1) // WORD_BYTES
