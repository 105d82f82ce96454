import random
import unittest

from tests.model import reference

from cellfabric import cell, lane


def sample_cell(seed):
    generator = random.Random(seed)
    header = cell.Header(epoch=generator.randrange(256), slot=generator.randrange(4096),
                         type=cell.TYPE_DATA, source=generator.randrange(4096))
    return cell.build_cell(header, bytes(generator.randrange(256) for _ in range(104)))


class Striping(unittest.TestCase):

    def test_symbol_k_on_lane_k_mod_2(self):
        symbols = sample_cell(61)
        lane0, lane1 = lane.stripe(symbols)
        self.assertEqual(list(lane0), list(symbols[0::2]))
        self.assertEqual(list(lane1), list(symbols[1::2]))
        self.assertEqual(list(lane.merge(lane0, lane1)), list(symbols))

    def test_each_lane_starts_with_a_comma(self):
        lane0, lane1 = lane.stripe(sample_cell(62))
        self.assertEqual(tuple(lane0[0]), (0xBC, True))
        self.assertEqual(tuple(lane1[0]), (0xBC, True))


class LaneCoding(unittest.TestCase):

    def test_encoder_carries_disparity(self):
        encoder = lane.LaneEncoder()
        rd = -1
        for seed in range(63, 68):
            lane0, _ = lane.stripe(sample_cell(seed))
            codes = encoder.encode(lane0)
            expected = []
            for byte, is_k in lane0:
                code, rd = reference.encode(byte, bool(is_k), rd)
                expected.append(code)
            self.assertEqual(list(codes), expected)

    def test_encoder_starts_negative(self):
        codes = lane.LaneEncoder().encode([(0xBC, True)])
        self.assertEqual(reference.code_to_bits(codes[0])[:7], "0011111")

    def test_decoder_round_trip(self):
        encoder = lane.LaneEncoder()
        decoder = lane.LaneDecoder()
        for seed in range(68, 72):
            _, lane1 = lane.stripe(sample_cell(seed))
            decoded = decoder.decode(encoder.encode(lane1))
            self.assertEqual([(d.byte, bool(d.is_k)) for d in decoded],
                             [(byte, bool(is_k)) for byte, is_k in lane1])
            self.assertFalse(any(d.violation or d.disparity_error for d in decoded))

    def test_serialize_bit_0_first(self):
        codes = [reference.encode(0xBC, True, -1)[0], 0x2AA]
        bits = list(lane.serialize(codes))
        self.assertEqual(bits[:10], [0, 0, 1, 1, 1, 1, 1, 0, 1, 0])
        self.assertEqual(bits[10:], [0, 1] * 5)
        self.assertEqual(list(lane.deserialize(bits)), codes)
        self.assertEqual(list(lane.deserialize([1, 1, 1] + bits, offset=3)), codes)


if __name__ == "__main__":
    unittest.main()
