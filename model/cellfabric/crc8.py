"""Header check: CRC-8, polynomial 0x07, initial 0, MSB first, final XOR 0x55."""

POLY = 0x07
XOROUT = 0x55


def _build_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ POLY) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    return table


_TABLE = _build_table()


def crc8(data):
    crc = 0
    for byte in data:
        crc = _TABLE[crc ^ byte]
    return crc ^ XOROUT
