from ingress_model.address import cell_group, fold, group_location, group_row
from ingress_model.port import reset_carve


def test_map_is_one_to_one():
    locations = {group_location(address) for address in range(2048)}
    assert len(locations) == 2048
    assert {group for group, _ in locations} == {0, 1, 2, 3}
    assert max(row for _, row in locations) == 511


def test_every_row_spans_four_groups():
    for row in range(512):
        groups = {cell_group(4 * row + low) for low in range(4)}
        assert groups == {0, 1, 2, 3}
        assert {group_row(4 * row + low) for low in range(4)} == {row}


def test_fold_formula():
    assert cell_group(0) == 0
    assert fold(0b000_0000_0100) == 0b01
    assert cell_group(0b000_0000_0100) == 0b01
    assert cell_group(0b100_0000_0000) == 0b01
    assert cell_group(0b011_0000_0011) == 0b00
    assert cell_group(0b011_0000_0011, folded=False) == 0b11


def test_consecutive_cells_rotate_through_groups():
    for base in range(0, 2048, 64):
        for start in range(base, base + 64, 4):
            assert {cell_group(address) for address in range(start, start + 4)} == {0, 1, 2, 3}


def test_reset_carve_offsets_fall_in_different_groups():
    for port in range(8):
        for offset in range(64):
            groups = {cell_group(reset_carve(port, cls)[0] + offset) for cls in range(4)}
            assert groups == {0, 1, 2, 3}


def test_equal_carve_of_eight_spreads_two_classes_per_group():
    for port in range(8):
        for offset in range(32):
            groups = [cell_group(256 * port + 32 * cls + offset) for cls in range(8)]
            assert sorted(groups) == [0, 0, 1, 1, 2, 2, 3, 3]
            plain = {cell_group(256 * port + 32 * cls + offset, folded=False) for cls in range(8)}
            assert len(plain) == 1
