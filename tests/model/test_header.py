import random
import unittest

from tests.model import reference

from cellfabric import cell, crc8


class Crc(unittest.TestCase):

    def test_check_value(self):
        # CRC-8/I-432-1 catalogue check value
        self.assertEqual(crc8.crc8(b"123456789"), 0xA1)

    def test_worked_values(self):
        # Zeros leave the register at 0, so only the final XOR remains.
        self.assertEqual(crc8.crc8(bytes(5)), 0x55)
        # 0x01 reaches bit 7 after seven shifts and the eighth shift leaves 0x07.
        self.assertEqual(crc8.crc8(b"\x01"), 0x07 ^ 0x55)

    def test_random_against_bitwise(self):
        generator = random.Random(21)
        for _ in range(500):
            data = bytes(generator.randrange(256) for _ in range(generator.randrange(1, 12)))
            self.assertEqual(crc8.crc8(data), reference.crc8(data))


class HeaderLayout(unittest.TestCase):

    def test_worked_example(self):
        # epoch 0x5A, slot 0x123, data, source 0xABC; CRC worked by polynomial division
        header = cell.Header(epoch=0x5A, slot=0x123, type=cell.TYPE_DATA, source=0xABC)
        self.assertEqual(list(cell.header_bytes(header)), [0x5A, 0x12, 0x31, 0xAB, 0xC0, 0x72])
        header = cell.Header(epoch=0x03, slot=0x005, type=cell.TYPE_IDLE, source=0)
        self.assertEqual(list(cell.header_bytes(header)), [0x03, 0x00, 0x52, 0x00, 0x00, 0x01])

    def test_type_codes(self):
        self.assertEqual((cell.TYPE_DATA, cell.TYPE_IDLE, cell.TYPE_IDLE_UNSYNC), (1, 2, 3))

    def test_fields_round_trip(self):
        generator = random.Random(22)
        for _ in range(500):
            epoch = generator.randrange(256)
            slot = generator.randrange(4096)
            cell_type = generator.randrange(16)
            source = generator.randrange(4096)
            header = cell.Header(epoch=epoch, slot=slot, type=cell_type, source=source)
            data = list(cell.header_bytes(header))
            self.assertEqual(data, reference.header_bytes(epoch, slot, cell_type, source))
            parsed, crc_ok = cell.parse_header(bytes(data))
            self.assertTrue(crc_ok)
            self.assertEqual((parsed.epoch, parsed.slot, parsed.type, parsed.source),
                             (epoch, slot, cell_type, source))

    def test_every_single_bit_error_caught(self):
        data = reference.header_bytes(0x5A, 0x123, 1, 0xABC)
        for bit in range(48):
            damaged = list(data)
            damaged[bit // 8] ^= 1 << (bit % 8)
            self.assertFalse(cell.parse_header(bytes(damaged))[1], bit)

    def test_all_zero_header_fails(self):
        self.assertFalse(cell.parse_header(bytes(6))[1])

    def test_reserved_nibble_ignored(self):
        data = reference.header_bytes(0x11, 0x222, 1, 0x333, reserved=0xF)
        parsed, crc_ok = cell.parse_header(bytes(data))
        self.assertTrue(crc_ok)
        self.assertEqual((parsed.epoch, parsed.slot, parsed.type, parsed.source),
                         (0x11, 0x222, 1, 0x333))


if __name__ == "__main__":
    unittest.main()
