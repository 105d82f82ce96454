import random
import unittest

from tests.model import reference

from cellfabric import cell, code8b10b, lane, receive

DEAD = code8b10b.decode(0x000, -1)
DEAD_TRIP_INDEX = 34  # the 35th dead lane symbol


def encode_lanes(symbols):
    lanes = []
    for lane_symbols in (symbols[0::2], symbols[1::2]):
        rd = -1
        codes = []
        for byte, is_k in lane_symbols:
            code, rd = reference.encode(byte, bool(is_k), rd)
            codes.append(code)
        lanes.append(codes)
    return lanes


def decode_lanes(lanes):
    return [lane.LaneDecoder().decode(codes) for codes in lanes]


def data_cell(generator, cell_type=cell.TYPE_DATA):
    header = cell.Header(epoch=generator.randrange(256), slot=generator.randrange(4096),
                         type=cell_type, source=generator.randrange(4096))
    payload = bytes(generator.randrange(256) for _ in range(104))
    return header, payload, cell.build_cell(header, payload)


def with_byte_errors(symbols, positions, generator):
    damaged = list(symbols)
    for position in positions:
        byte, is_k = damaged[position + 2]
        damaged[position + 2] = (byte ^ generator.randrange(1, 256), is_k)
    return damaged


class CellSummary(unittest.TestCase):

    def test_clean_cell(self):
        generator = random.Random(71)
        header, payload, symbols = data_cell(generator)
        rx = receive.receive_cell(*decode_lanes(encode_lanes(symbols)))
        self.assertEqual((rx.comma_miss, rx.violations, rx.fec_ok, rx.nerr, rx.crc_ok, rx.hdr_ok),
                         (False, 0, True, 0, True, True))
        self.assertEqual(rx.header, header)
        self.assertEqual(bytes(rx.data), bytes(cell.header_bytes(header)) + payload)

    def test_comma_hit_only_marks_the_cell(self):
        generator = random.Random(72)
        for lane_index in (0, 1):
            for bit in range(10):
                header, payload, symbols = data_cell(generator)
                lanes = encode_lanes(symbols)
                lanes[lane_index][0] ^= 1 << bit
                rx = receive.receive_cell(*decode_lanes(lanes))
                with self.subTest(lane=lane_index, bit=bit):
                    self.assertTrue(rx.comma_miss)
                    self.assertTrue(rx.fec_ok and rx.hdr_ok)
                    self.assertEqual(rx.nerr, 0)
                    self.assertEqual(bytes(rx.data), bytes(cell.header_bytes(header)) + payload)

    def test_lane_burst_corrected(self):
        generator = random.Random(73)
        for lane_index in (0, 1):
            for start in (1, 20, 56):
                header, payload, symbols = data_cell(generator)
                lanes = encode_lanes(symbols)
                for index in range(start, start + 8):
                    lanes[lane_index][index] = generator.choice(
                        [code for code in range(1024) if code != lanes[lane_index][index]])
                rx = receive.receive_cell(*decode_lanes(lanes))
                with self.subTest(lane=lane_index, start=start):
                    self.assertTrue(rx.fec_ok and rx.hdr_ok)
                    self.assertLessEqual(rx.nerr, 8)
                    self.assertGreater(rx.violations, 0)
                    self.assertEqual(bytes(rx.data), bytes(cell.header_bytes(header)) + payload)

    def test_uncorrectable_cell(self):
        generator = random.Random(74)
        header, payload, symbols = data_cell(generator)
        damaged = with_byte_errors(symbols, generator.sample(range(126), 14), generator)
        rx = receive.receive_cell(*decode_lanes(encode_lanes(damaged)))
        self.assertFalse(rx.fec_ok)
        self.assertFalse(rx.hdr_ok)
        self.assertEqual(rx.nerr, 0)

    def test_header_check_catches_miscorrection(self):
        # Nine symbols of a generator multiple at the codeword start leave the
        # word within 8 of another codeword whose header is wrong.
        generator = random.Random(75)
        header, payload, symbols = data_cell(generator)
        word = [byte for byte, _ in symbols[2:]]
        factor = 0x35
        received = list(word)
        for offset in generator.sample(range(17), 9):
            received[offset] ^= reference.gf_mul(reference.GENERATOR[offset], factor)
        other = list(word)
        for offset in range(17):
            other[offset] ^= reference.gf_mul(reference.GENERATOR[offset], factor)
        self.assertNotEqual(reference.crc8(other[:5]), other[5])
        damaged = symbols[:2] + [(byte, False) for byte in received]
        rx = receive.receive_cell(*decode_lanes(encode_lanes(damaged)))
        self.assertTrue(rx.fec_ok)
        self.assertEqual(rx.nerr, 8)
        self.assertFalse(rx.crc_ok)
        self.assertFalse(rx.hdr_ok)

    def test_reserved_types_fail_the_header(self):
        generator = random.Random(76)
        for cell_type in (0, 4, 7, 15):
            _, _, symbols = data_cell(generator, cell_type)
            rx = receive.receive_cell(*decode_lanes(encode_lanes(symbols)))
            with self.subTest(cell_type=cell_type):
                self.assertTrue(rx.fec_ok and rx.crc_ok)
                self.assertFalse(rx.hdr_ok)
        for cell_type in (cell.TYPE_DATA, cell.TYPE_IDLE, cell.TYPE_IDLE_UNSYNC):
            _, _, symbols = data_cell(generator, cell_type)
            self.assertTrue(receive.receive_cell(*decode_lanes(encode_lanes(symbols))).hdr_ok)


class LossOfLink(unittest.TestCase):

    def clean_lanes(self, seed):
        return decode_lanes(encode_lanes(data_cell(random.Random(seed))[2]))

    def test_dead_input_trips_after_35_symbols(self):
        rules = receive.LossRules()
        dead = [[DEAD] * 64, [DEAD] * 64]
        self.assertIsNone(rules.lanes(*self.clean_lanes(81)))
        self.assertEqual(rules.lanes(*dead), DEAD_TRIP_INDEX)

    def test_dead_input_from_mid_cell(self):
        rules = receive.LossRules()
        first = self.clean_lanes(82)
        first[0] = first[0][:40] + [DEAD] * 24
        self.assertIsNone(rules.lanes(*first))
        second = self.clean_lanes(83)
        second[0] = [DEAD] * 64
        self.assertEqual(rules.lanes(*second), 10)

    def test_worst_in_bound_window(self):
        rules = receive.LossRules()
        first = self.clean_lanes(84)
        first[0] = first[0][:47] + [DEAD] * 17
        second = self.clean_lanes(85)
        second[0] = [DEAD] * 17 + second[0][17:]
        self.assertIsNone(rules.lanes(*first))
        self.assertIsNone(rules.lanes(*second))

        rules = receive.LossRules()
        third = self.clean_lanes(86)
        third[0] = [DEAD] * 18 + third[0][18:]
        self.assertIsNone(rules.lanes(*first))
        self.assertEqual(rules.lanes(*third), 17)

    def test_lanes_count_separately(self):
        rules = receive.LossRules()
        for seed in range(87, 91):
            lanes = self.clean_lanes(seed)
            lanes[0] = [DEAD] * 30 + lanes[0][30:]
            lanes[1] = lanes[1][:34] + [DEAD] * 30
            self.assertIsNone(rules.lanes(*lanes))

    def test_alternate_violations_never_trip(self):
        rules = receive.LossRules()
        for seed in range(91, 97):
            lanes = self.clean_lanes(seed)
            lanes[1] = [DEAD if index % 2 else decoded for index, decoded in enumerate(lanes[1])]
            self.assertIsNone(rules.lanes(*lanes))

    def summary(self, generator, comma_miss, correctable):
        _, _, symbols = data_cell(generator)
        if not correctable:
            symbols = with_byte_errors(symbols, generator.sample(range(126), 14), generator)
        lanes = encode_lanes(symbols)
        if comma_miss:
            lanes[1][0] = 0x000
        rx = receive.receive_cell(*decode_lanes(lanes))
        self.assertEqual((rx.comma_miss, rx.fec_ok), (comma_miss, correctable))
        return rx

    def test_comma_rule(self):
        generator = random.Random(97)
        rules = receive.LossRules()
        self.assertFalse(rules.cell(self.summary(generator, True, False)))
        self.assertTrue(rules.cell(self.summary(generator, True, False)))

    def test_comma_rule_needs_both_conditions_twice(self):
        generator = random.Random(98)
        rules = receive.LossRules()
        sequence = [(True, False), (False, True), (True, False), (True, True), (True, False),
                    (False, False), (True, False), (True, True), (True, True), (False, False)]
        for comma_miss, correctable in sequence:
            self.assertFalse(rules.cell(self.summary(generator, comma_miss, correctable)))


if __name__ == "__main__":
    unittest.main()
