import pytest

from ingress_model.port import Port
from ingress_model.registers import RegisterFile, TopRegisters


@pytest.fixture
def registers():
    return RegisterFile(TopRegisters(), [Port(index) for index in range(8)], 8)


def port_address(port, offset):
    return 0x1000 * (port + 1) + offset


def test_top_defaults(registers):
    assert registers.read(0x000) == (0x1BAF0808, False)
    assert registers.read(0x004) == (0, False)
    assert registers.read(0x008) == (0x11111111, False)
    assert registers.read(0x010) == (0, False)
    assert registers.read(0x014) == (0, False)
    for slot in range(64):
        assert registers.read(0x100 + 4 * slot) == (slot % 8, False)


def test_port_defaults(registers):
    for port in range(8):
        assert registers.read(port_address(port, 0x000)) == (0, False)
        assert registers.read(port_address(port, 0x004)) == (16, False)
        assert registers.read(port_address(port, 0x010)) == (0o33221100, False)
        for row in range(8):
            value = row >> 1
            expected = sum(value << (3 * column) for column in range(8))
            assert registers.read(port_address(port, 0x020 + 4 * row)) == (expected, False)
        for cls in range(8):
            block = port_address(port, 0x100 + 0x20 * cls)
            if cls < 4:
                base = 256 * port + 64 * cls
                assert registers.read(block) == (base, False)
                assert registers.read(block + 4) == ((1 << 16) | (base + 63), False)
            else:
                assert registers.read(block) == (0, False)
                assert registers.read(block + 4) == (0, False)
            assert registers.read(block + 0x08) == (48, False)
            assert registers.read(block + 0x0C) == (0x7FF, False)
            assert registers.read(block + 0x10) == (0, False)
            assert registers.read(block + 0x14) == (0, False)


def test_unmapped_addresses_fail(registers):
    for address in [0x00C, 0x018, 0x200, 0x0FFC, 0x9000, 0xFFFC, port_address(0, 0x00C),
                    port_address(0, 0x118), port_address(0, 0x414), port_address(0, 0x610),
                    port_address(0, 0x200), port_address(0, 0x040)]:
        assert registers.read(address) == (0, True)
        assert registers.write(address, 1)


def test_class_blocks_at_or_above_classes_fail():
    registers = RegisterFile(TopRegisters(), [Port(index, classes=5) for index in range(8)], 5)
    assert registers.read(0x000) == (0x1BAF0805, False)
    assert registers.read(port_address(0, 0x100 + 0x20 * 4)) == (0, False)
    assert registers.read(port_address(0, 0x100 + 0x20 * 5)) == (0, True)
    assert registers.read(port_address(0, 0x400 + 0x20 * 7)) == (0, True)


def test_read_only_registers_refuse_writes(registers):
    for address in [0x000, 0x010, 0x014, port_address(1, 0x008), port_address(1, 0x114),
                    port_address(1, 0x400), port_address(1, 0x404), port_address(1, 0x600)]:
        before = registers.read(address)
        assert registers.write(address, 0xFFFFFFFF)
        assert registers.read(address) == before


def test_low_address_bits_and_unlisted_fields(registers):
    assert not registers.write(0x006, 0xFFFFFFFF)
    assert registers.read(0x004) == (0xFF, False)
    assert not registers.write(port_address(2, 0x000), 0xFFFFFFFF)
    assert registers.read(port_address(2, 0x000)) == (0x71, False)
    assert not registers.write(port_address(2, 0x004), 0xFFFFFFFF)
    assert registers.read(port_address(2, 0x004)) == (0x1F, False)


def test_access_during_core_reset_fails(registers):
    registers.core_in_reset = True
    assert registers.read(0x000) == (0, True)
    assert registers.write(0x004, 0xFF)
    registers.core_in_reset = False
    assert registers.read(0x004) == (0, False)


def test_core_reset_restores_defaults(registers):
    registers.write(0x008, 0)
    registers.write(port_address(0, 0x010), 0)
    registers.core_reset()
    assert registers.read(0x008) == (0x11111111, False)
    assert registers.read(port_address(0, 0x010)) == (0o33221100, False)
