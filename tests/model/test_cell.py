import random
import unittest

from tests.model import reference

from cellfabric import cell


def expected_symbols(epoch, slot, cell_type, source, payload):
    data = reference.header_bytes(epoch, slot, cell_type, source) + list(payload)
    codeword = data + reference.rs_parity(data)
    return [(0xBC, True), (0xBC, True)] + [(byte, False) for byte in codeword]


class Layout(unittest.TestCase):

    def test_data_cell(self):
        generator = random.Random(51)
        for _ in range(50):
            epoch, slot, source = generator.randrange(256), generator.randrange(4096), generator.randrange(4096)
            payload = bytes(generator.randrange(256) for _ in range(104))
            header = cell.Header(epoch=epoch, slot=slot, type=cell.TYPE_DATA, source=source)
            symbols = [(byte, bool(is_k)) for byte, is_k in cell.build_cell(header, payload)]
            self.assertEqual(len(symbols), 128)
            self.assertEqual(symbols, expected_symbols(epoch, slot, 1, source, payload))

    def test_symbol_regions(self):
        header = cell.Header(epoch=7, slot=9, type=cell.TYPE_DATA, source=0x123)
        payload = bytes(range(1, 105))
        symbols = cell.build_cell(header, payload)
        self.assertEqual([symbols[0][0], symbols[1][0]], [0xBC, 0xBC])
        self.assertTrue(symbols[0][1] and symbols[1][1])
        self.assertEqual([byte for byte, _ in symbols[2:8]], list(cell.header_bytes(header)))
        self.assertEqual(bytes(byte for byte, _ in symbols[8:112]), payload)
        self.assertFalse(any(is_k for _, is_k in symbols[2:]))
        self.assertTrue(reference.is_codeword([byte for byte, _ in symbols[2:]]))

    def test_idle_cells(self):
        for epoch, slot in ((0, 0), (0x42, 0x7FF), (0xFF, 0xFFF)):
            symbols = [(byte, bool(is_k)) for byte, is_k in cell.idle_cell(epoch, slot)]
            self.assertEqual(symbols, expected_symbols(epoch, slot, 2, 0, bytes(104)))
            symbols = [(byte, bool(is_k)) for byte, is_k in cell.idle_cell(epoch, slot, unsync=True)]
            self.assertEqual(symbols, expected_symbols(epoch, slot, 3, 0, bytes(104)))

    def test_words(self):
        generator = random.Random(52)
        header = cell.Header(epoch=1, slot=2, type=cell.TYPE_DATA, source=3)
        payload = bytes(generator.randrange(256) for _ in range(104))
        symbols = cell.build_cell(header, payload)
        words = list(cell.cell_words(symbols))
        self.assertEqual(len(words), 64)
        self.assertEqual(words[0], 0xBCBC)
        for w in range(64):
            self.assertEqual(words[w], symbols[2 * w][0] | (symbols[2 * w + 1][0] << 8))
        # codeword word j is cell word j + 1
        data = list(cell.header_bytes(header)) + list(payload)
        self.assertEqual(words[1], data[0] | (data[1] << 8))
        parity = reference.rs_parity(data)
        self.assertEqual(words[56], parity[0] | (parity[1] << 8))


if __name__ == "__main__":
    unittest.main()
