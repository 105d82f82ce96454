import random
import unittest

from tests.model import reference

from cellfabric import code8b10b

COMMA_MINUS = "0011111"
COMMA_PLUS = "1100000"


def wire_bits(codes):
    return "".join(reference.code_to_bits(code) for code in codes)


class TableSelfCheck(unittest.TestCase):
    """Properties of the typed-in sub-block tables, so that a typing slip shows up here."""

    def test_published_groups(self):
        # abcdei fghj as printed in the standard tables
        published = [
            (0x00, False, -1, "100111 0100"), (0x00, False, 1, "011000 1011"),
            (0xBC, True, -1, "001111 1010"), (0xBC, True, 1, "110000 0101"),
            (0xFE, True, -1, "011110 1000"), (0xFE, True, 1, "100001 0111"),
            (0xF1, False, -1, "100011 0111"), (0xF1, False, 1, "100011 0001"),
            (0xEB, False, 1, "110100 1000"), (0xEB, False, -1, "110100 1110"),
            (0xB5, False, -1, "101010 1010"), (0x3C, True, 1, "110000 0110"),
            (0xF7, True, -1, "111010 1000"), (0x07, False, 1, "000111 0100"),
        ]
        for byte, is_k, rd, text in published:
            self.assertEqual(reference.encode_bits(byte, is_k, rd)[0], text.replace(" ", ""))

    def test_group_disparity_and_runs(self):
        for code, (byte, is_k, columns) in reference.DECODE_TABLE.items():
            bits = reference.code_to_bits(code)
            disparity = bits.count("1") - bits.count("0")
            for rd in columns:
                self.assertIn(disparity, (0, 2) if rd < 0 else (0, -2))
            self.assertNotIn("000000", bits)
            self.assertNotIn("111111", bits)


class Encode(unittest.TestCase):

    def test_every_character_both_disparities(self):
        for byte, is_k in reference.all_characters():
            for rd in (-1, 1):
                with self.subTest(byte=hex(byte), is_k=is_k, rd=rd):
                    self.assertEqual(tuple(code8b10b.encode(byte, is_k, rd)),
                                     reference.encode(byte, is_k, rd))

    def test_constants(self):
        self.assertEqual(code8b10b.K28_5, 0xBC)
        self.assertEqual(code8b10b.K30_7, 0xFE)

    def test_k28_5_carries_comma(self):
        code, rd = code8b10b.encode(0xBC, True, -1)
        self.assertEqual(reference.code_to_bits(code)[:7], COMMA_MINUS)
        self.assertEqual(rd, 1)
        code, rd = code8b10b.encode(0xBC, True, 1)
        self.assertEqual(reference.code_to_bits(code)[:7], COMMA_PLUS)
        self.assertEqual(rd, -1)

    def test_running_disparity_on_a_stream(self):
        # Checked from first principles: digital sum stays within one of zero at
        # every group boundary and the running disparity names its sign.
        generator = random.Random(11)
        rd = -1
        total = -1
        codes = []
        for _ in range(4000):
            if generator.random() < 0.05:
                byte, is_k = generator.choice(reference.K_BYTES), True
            else:
                byte, is_k = generator.randrange(256), False
            code, new_rd = code8b10b.encode(byte, is_k, rd)
            bits = reference.code_to_bits(code)
            disparity = bits.count("1") - bits.count("0")
            self.assertIn(disparity, (0, 2) if rd < 0 else (0, -2))
            total += disparity
            self.assertEqual(total, new_rd)
            rd = new_rd
            codes.append(code)
        stream = wire_bits(codes)
        self.assertNotIn("000000", stream)
        self.assertNotIn("111111", stream)

    def test_comma_only_in_k28_5(self):
        # Data, K28.5 and K30.7 never form the comma across group boundaries.
        generator = random.Random(12)
        rd = -1
        codes = []
        comma_starts = set()
        for index in range(6000):
            choice = generator.random()
            if choice < 0.05:
                byte, is_k = 0xBC, True
                comma_starts.add(10 * index)
            elif choice < 0.08:
                byte, is_k = 0xFE, True
            else:
                byte, is_k = generator.randrange(256), False
            code, rd = code8b10b.encode(byte, is_k, rd)
            codes.append(code)
        stream = wire_bits(codes)
        found = set()
        for pattern in (COMMA_MINUS, COMMA_PLUS):
            start = stream.find(pattern)
            while start >= 0:
                found.add(start)
                start = stream.find(pattern, start + 1)
        self.assertEqual(found, comma_starts)


class Decode(unittest.TestCase):

    def test_every_group_both_disparities(self):
        for code in range(1024):
            for rd in (-1, 1):
                byte, is_k, violation, disparity_error, new_rd = reference.decode(code, rd)
                result = code8b10b.decode(code, rd)
                with self.subTest(code=hex(code), rd=rd):
                    if violation:
                        self.assertTrue(result.violation)
                        self.assertFalse(result.disparity_error)
                        continue
                    self.assertEqual((result.byte, bool(result.is_k)), (byte, is_k))
                    self.assertEqual(bool(result.disparity_error), disparity_error)
                    self.assertEqual(result.rd, new_rd)
                    if not disparity_error:
                        self.assertFalse(result.violation)

    def test_round_trip(self):
        for byte, is_k in reference.all_characters():
            for rd in (-1, 1):
                code, new_rd = reference.encode(byte, is_k, rd)
                result = code8b10b.decode(code, rd)
                self.assertEqual((result.byte, bool(result.is_k), bool(result.violation),
                                  bool(result.disparity_error), result.rd),
                                 (byte, is_k, False, False, new_rd))

    def test_disparity_error_takes_received_disparity(self):
        # D.0.0 sent at RD+ (011000 1011) arrives while the receiver holds RD-.
        # The group is balanced and its 4b sub-block leaves the disparity positive.
        code, _ = reference.encode(0x00, False, 1)
        result = code8b10b.decode(code, -1)
        self.assertTrue(result.disparity_error)
        self.assertEqual(result.byte, 0x00)
        self.assertEqual(result.rd, 1)
        # K28.5 of the other column
        code, _ = reference.encode(0xBC, True, -1)
        result = code8b10b.decode(code, 1)
        self.assertTrue(result.disparity_error)
        self.assertTrue(result.is_k)
        self.assertEqual(result.rd, 1)


if __name__ == "__main__":
    unittest.main()
