import unittest

from tests.model import reference

from cellfabric import gf


class Field(unittest.TestCase):

    def test_worked_products(self):
        self.assertEqual(gf.mul(0x02, 0x02), 0x04)
        self.assertEqual(gf.mul(0x80, 0x02), 0x1D)
        self.assertEqual(gf.mul(0x02, 0x8E), 0x01)
        self.assertEqual(gf.mul(0x00, 0xA7), 0x00)
        self.assertEqual(gf.mul(0x01, 0xA7), 0xA7)

    def test_every_product(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(gf.mul(a, b), reference.gf_mul(a, b), (a, b))

    def test_powers_of_alpha(self):
        self.assertEqual(gf.power(2, 8), 0x1D)
        self.assertEqual(gf.power(2, 255), 1)
        seen = set()
        for i in range(255):
            value = gf.power(2, i)
            self.assertEqual(value, reference.ALPHA_POWERS[i])
            seen.add(value)
        self.assertEqual(len(seen), 255)

    def test_inverse(self):
        self.assertEqual(gf.inverse(1), 1)
        self.assertEqual(gf.inverse(2), 0x8E)
        for a in range(1, 256):
            self.assertEqual(reference.gf_mul(a, gf.inverse(a)), 1, a)


if __name__ == "__main__":
    unittest.main()
