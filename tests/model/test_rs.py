import random
import unittest

from tests.model import reference

from cellfabric import cell, rs


def random_codeword(generator):
    message = [generator.randrange(256) for _ in range(reference.MESSAGE)]
    return message + reference.rs_parity(message)


def corrupt(word, positions, generator):
    received = list(word)
    values = {}
    for position in positions:
        values[position] = generator.randrange(1, 256)
        received[position] ^= values[position]
    return received, values


class Encoder(unittest.TestCase):

    def test_generator_is_full_weight(self):
        self.assertEqual(len(reference.GENERATOR), 17)
        self.assertTrue(all(reference.GENERATOR))

    def test_parity_matches_division(self):
        generator = random.Random(31)
        messages = [[0] * 110, [0xFF] * 110, [1] + [0] * 109, [0] * 109 + [1]]
        messages += [[generator.randrange(256) for _ in range(110)] for _ in range(200)]
        for message in messages:
            parity = list(rs.encode(bytes(message)))
            self.assertEqual(parity, reference.rs_parity(message))

    def test_codewords_have_zero_syndromes(self):
        generator = random.Random(32)
        for _ in range(100):
            message = [generator.randrange(256) for _ in range(110)]
            word = message + list(rs.encode(bytes(message)))
            self.assertEqual(reference.syndromes(word), [0] * 16)

    def test_syndromes_are_evaluations(self):
        generator = random.Random(33)
        for _ in range(100):
            word = [generator.randrange(256) for _ in range(126)]
            self.assertEqual(list(rs.syndromes(bytes(word))), reference.syndromes(word))


class Decoder(unittest.TestCase):

    def check_corrected(self, word, received, values):
        result = rs.decode(bytes(received))
        self.assertTrue(result.ok)
        self.assertEqual(list(result.corrected), word)
        self.assertEqual(result.nerr, len(values))
        found = dict(zip(result.positions, result.values))
        self.assertEqual(found, values)

    def test_every_count_up_to_eight(self):
        generator = random.Random(34)
        for count in range(9):
            for _ in range(40):
                word = random_codeword(generator)
                positions = generator.sample(range(126), count)
                received, values = corrupt(word, positions, generator)
                with self.subTest(count=count, positions=sorted(positions)):
                    self.check_corrected(word, received, values)

    def test_header_and_parity_positions(self):
        generator = random.Random(35)
        cases = [range(0, 6), range(110, 126), [0, 5, 110, 125, 60, 61, 1, 124], [0], [125]]
        for positions in cases:
            for chosen in (list(positions)[:8], list(positions)[-8:]):
                word = random_codeword(generator)
                received, values = corrupt(word, chosen, generator)
                with self.subTest(positions=chosen):
                    self.check_corrected(word, received, values)

    def test_bursts_on_one_lane(self):
        # Codeword byte j is cell symbol j + 2 and travels on lane j mod 2.
        generator = random.Random(36)
        for start in range(0, 126 - 14):
            word = random_codeword(generator)
            positions = [start + 2 * i for i in range(8)]
            received, values = corrupt(word, positions, generator)
            with self.subTest(start=start):
                self.check_corrected(word, received, values)

    def test_bursts_on_both_lanes(self):
        generator = random.Random(37)
        for _ in range(150):
            start_even = 2 * generator.randrange(0, 60)
            start_odd = min(max(start_even + generator.choice([-3, -1, 1, 3, 5]), 1), 119)
            positions = [start_even + 2 * i for i in range(4)] + [start_odd + 2 * i for i in range(4)]
            word = random_codeword(generator)
            received, values = corrupt(word, positions, generator)
            with self.subTest(positions=positions):
                self.check_corrected(word, received, values)

    def test_beyond_the_bound_never_silently_wrong(self):
        # Any ok result must be a real codeword within 8 symbols of the input.
        # Random patterns are mixed with patterns pushed next to another codeword,
        # so that the ok branch is exercised too.
        generator = random.Random(38)
        words = []
        for count in list(range(9, 21)) + [40, 126]:
            for _ in range(25):
                word = random_codeword(generator)
                words.append(corrupt(word, generator.sample(range(126), count), generator)[0])
        for count in range(9, 17):
            word = random_codeword(generator)
            first = generator.randrange(110)
            factor = generator.randrange(1, 256)
            for offset in generator.sample(range(17), count):
                word[first + offset] ^= reference.gf_mul(reference.GENERATOR[offset], factor)
            words.append(word)
        accepted = 0
        for received in words:
            result = rs.decode(bytes(received))
            if not result.ok:
                continue
            accepted += 1
            corrected = list(result.corrected)
            self.assertTrue(reference.is_codeword(corrected))
            self.assertLessEqual(reference.distance(corrected, received), 8)
            self.assertEqual(result.nerr, reference.distance(corrected, received))
        self.assertGreaterEqual(accepted, 8)

    def test_nine_errors_near_another_codeword(self):
        # Nine of the 17 symbols of a shifted generator take the word to within
        # 8 of a different codeword, which a bounded-distance decoder must return.
        generator = random.Random(39)
        for shift in (0, 40, 109):
            for _ in range(5):
                word = random_codeword(generator)
                factor = generator.randrange(1, 256)
                other = list(word)
                first = 109 - shift
                for offset, coefficient in enumerate(reference.GENERATOR):
                    other[first + offset] ^= reference.gf_mul(coefficient, factor)
                self.assertTrue(reference.is_codeword(other))
                hit = generator.sample(range(first, first + 17), 9)
                received = list(word)
                for position in hit:
                    received[position] = other[position]
                self.assertEqual(reference.distance(received, word), 9)
                result = rs.decode(bytes(received))
                with self.subTest(shift=shift):
                    self.assertTrue(result.ok)
                    self.assertEqual(list(result.corrected), other)
                    self.assertEqual(result.nerr, 8)

    def test_header_check_catches_miscorrection(self):
        generator = random.Random(40)
        caught = 0
        for _ in range(20):
            header = cell.Header(epoch=generator.randrange(256), slot=generator.randrange(4096),
                                 type=cell.TYPE_DATA, source=generator.randrange(4096))
            message = reference.header_bytes(header.epoch, header.slot, header.type, header.source)
            message += [generator.randrange(256) for _ in range(104)]
            word = message + reference.rs_parity(message)
            factor = generator.randrange(1, 256)
            received = list(word)
            for offset in generator.sample(range(17), 9):
                received[offset] ^= reference.gf_mul(reference.GENERATOR[offset], factor)
            result = rs.decode(bytes(received))
            self.assertTrue(result.ok)
            miscorrected = list(result.corrected)[:6]
            self.assertNotEqual(miscorrected, word[:6])
            expected = reference.crc8(miscorrected[:5]) == miscorrected[5]
            self.assertEqual(cell.parse_header(bytes(miscorrected))[1], expected)
            caught += not expected
        self.assertGreater(caught, 15)


if __name__ == "__main__":
    unittest.main()
