import unittest

from cellfabric import calendar_edits as edits
from cellfabric.calendar_edits import (COPY_FIRST, COPY_STATUS, ERROR_VALUE, FLIP, LAST_STATUS, Edits,
                                       packed_address, page_address, shadow_address)
from cellfabric.fabric import make_entry, with_parity

SLOTS = 4096

# LAST_STATUS BITS
ERROR = 1 << 0
IN_RESET = 1 << 1
WRITE_DROPPED = 1 << 2
RESET_SEEN = 1 << 3
BURST_REFUSED = 1 << 4
BURST_DROPPED = 1 << 5


def entry_of(slot, output):
    return make_entry((slot + output) % 8, (slot * 7 + output * 3) & 0xFFF, enable=(slot + output) % 5 != 0)


def ready():
    """Edits after one commit, so the pages are known and page 1 is active."""
    model = Edits()
    assert not model.arm(0x11)
    model.commit()
    model.last_status_read()
    return model


def fill_active(model, slots=SLOTS):
    for slot in range(slots):
        for output in range(8):
            model.calendar.write(model.active_page, slot, output, entry_of(slot, output))


def refused(result):
    return result == (ERROR_VALUE, True)


class Windows(unittest.TestCase):

    def test_window_bounds(self):
        cases = [(0x0FFFFF, None), (0x100000, "shadow"), (0x107FFF, "shadow"), (0x108000, "packed"),
                 (0x10BFFF, "packed"), (0x10C000, None), (0x1FFFFF, None), (0x200000, "page"),
                 (0x20FFFF, "page"), (0x210000, None), (FLIP, None)]
        for address, name in cases:
            self.assertEqual(edits.window_of(address), name, hex(address))
        self.assertEqual([edits.window_last(name) for name in ("shadow", "packed", "page")],
                         [0x107FFF, 0x10BFFF, 0x20FFFF])

    def test_address_layout(self):
        self.assertEqual(shadow_address(0, 0), 0x100000)
        self.assertEqual(shadow_address(4095, 7), 0x107FFF)
        self.assertEqual(shadow_address(0x123, 5), 0x100000 | 0x123 << 3 | 5)
        self.assertEqual(packed_address(4095, 3), 0x10BFFF)
        self.assertEqual(packed_address(0x123, 2), 0x108000 | 0x123 << 2 | 2)
        self.assertEqual(page_address(1, 4095, 7), 0x20FFFF)
        self.assertEqual(page_address(1, 0x123, 5), 0x208000 | 0x123 << 3 | 5)
        self.assertEqual(edits.window_of(packed_address(4095, 3)), "packed")

    def test_unmapped_window_addresses_refused(self):
        model = ready()
        for address in (0x10C000, 0x1FFFFF, 0x210000, 0x2FFFFF):
            self.assertTrue(refused(model.read(address)), hex(address))
            self.assertTrue(refused(model.write(address, 0x8001)), hex(address))
        self.assertTrue(refused(model.write(page_address(0, 3, 1), 0x8001)))
        self.assertEqual(model.calendar.read(0, 3, 1), 0)


class Refusals(unittest.TestCase):

    def assert_calendar_refused(self, model, page_served):
        for address in (shadow_address(5, 2), packed_address(5, 1)):
            self.assertTrue(refused(model.write(address, 0x80018002)), hex(address))
            self.assertTrue(refused(model.read(address)), hex(address))
        self.assertEqual(model.calendar.read(model.shadow_page, 5, 2), 0)
        self.assertEqual(model.calendar.read(model.shadow_page, 5, 3), 0)
        self.assertEqual(refused(model.read(page_address(0, 5, 2))), not page_served)

    def test_refused_while_armed(self):
        model = ready()
        self.assertFalse(model.arm(0x22))
        self.assert_calendar_refused(model, page_served=True)
        self.assertEqual(model.last_status & 3, 0)
        model.write(shadow_address(5, 2), 1)
        self.assertEqual(model.last_status & 3, ERROR)

    def test_refused_in_sym_reset(self):
        model = ready()
        model.sym_reset(True)
        self.assert_calendar_refused(model, page_served=True)
        model.write(shadow_address(5, 2), 1)
        self.assertEqual(model.last_status & 3, ERROR | IN_RESET)
        model.sym_reset(False)
        self.assertEqual(model.write(shadow_address(5, 2), 0x8003), (0, False))
        self.assertEqual(model.last_status & 3, 0)

    def test_refused_during_copy(self):
        model = ready()
        self.assertFalse(model.copy_start())
        self.assert_calendar_refused(model, page_served=False)
        self.assertTrue(model.arm(0x22))
        self.assertFalse(model.armed)
        self.assertTrue(model.copy_start())
        for address in (FLIP, COPY_STATUS, COPY_FIRST):
            self.assertFalse(model.read(address)[1], hex(address))
        model.copy_run()
        self.assertEqual(model.read(page_address(0, 5, 2))[1], False)
        self.assertFalse(model.arm(0x22))

    def test_flip_arm_and_copy_together_refused(self):
        model = ready()
        before = model.flip_value()
        self.assertTrue(refused(model.write(FLIP, 0x300 | 0x44)))
        self.assertEqual(model.flip_value(), before)
        self.assertFalse(model.copy_busy)
        self.assertEqual(model.write(FLIP, 0x44), (0, False))
        self.assertEqual(model.flip_value(), before)

    def test_copy_start_refusals(self):
        model = Edits()
        self.assertTrue(model.copy_start())
        self.assertEqual(model.last_status & 3, ERROR)

        model = ready()
        model.arm(0x22)
        self.assertTrue(model.copy_start())
        self.assertEqual(model.last_status & 3, ERROR)

        model = ready()
        model.sym_reset(True)
        self.assertTrue(model.copy_start())
        self.assertEqual(model.last_status & 3, ERROR | IN_RESET)
        self.assertFalse(model.copy_busy)

        model = ready()
        self.assertFalse(model.copy_start())
        self.assertTrue(model.copy_start())
        self.assertTrue(model.copy_busy)

    def test_copy_registers_refuse_writes(self):
        model = ready()
        for address in (COPY_STATUS, COPY_FIRST, LAST_STATUS):
            self.assertTrue(refused(model.write(address, 0)), hex(address))
        self.assertEqual(model.last_status & 3, ERROR)

    def test_status_bits_follow_accesses(self):
        model = ready()
        model.read(0x10C000)
        self.assertEqual(model.read(LAST_STATUS), (ERROR, False))
        self.assertEqual(model.read(LAST_STATUS), (ERROR, False))
        model.read(FLIP)
        self.assertEqual(model.last_status & 3, 0)


class Copy(unittest.TestCase):

    def test_copy_moves_stored_words_unchanged(self):
        model = ready()
        fill_active(model)
        model.calendar.flip_bit(model.active_page, 9, 4, 16)
        model.calendar.flip_bit(model.active_page, 4000, 7, 3)
        source = list(model.calendar.pages[model.active_page])
        self.assertFalse(model.copy_start())
        self.assertEqual(model.copy_run(), SLOTS)
        self.assertEqual(model.calendar.pages[model.shadow_page], source)
        self.assertEqual(model.calendar.pages[model.active_page], source)
        self.assertEqual(model.read(shadow_address(9, 4)), (1 << 31 | source[9 * 8 + 4], False))
        self.assertEqual(model.copy_status(), 2 << 16)

    def test_copy_finds_first_corrupt_word(self):
        model = ready()
        fill_active(model)
        page = model.active_page
        for slot, output, bits in ((3000, 1, (5,)), (700, 6, (16, 17)), (700, 2, (12, 2)), (2, 0, (0, 1))):
            for bit in bits:
                model.calendar.flip_bit(page, slot, output, bit)
        model.copy_start()
        model.copy_run()
        self.assertEqual(model.copy_first, (700, 2))
        self.assertEqual(model.copy_parity_errors, 3)
        self.assertEqual(model.read(COPY_FIRST), (1 << 31 | 700 << 3 | 2, False))
        self.assertEqual(model.read(COPY_STATUS), (3 << 16, False))

    def test_clean_copy_reports_nothing(self):
        model = ready()
        fill_active(model)
        model.copy_start()
        model.copy_run()
        self.assertEqual(model.read(COPY_FIRST), (0, False))
        self.assertEqual(model.read(COPY_STATUS), (0, False))

    def test_copy_advances_one_slot_per_cycle(self):
        model = ready()
        fill_active(model)
        model.copy_start()
        self.assertEqual(model.copy_run(100), 100)
        shadow = model.shadow_page
        self.assertEqual(model.calendar.read(shadow, 99, 7), with_parity(entry_of(99, 7)))
        self.assertEqual(model.calendar.read(shadow, 100, 0), 0)
        self.assertEqual(model.read(COPY_STATUS), (1, False))
        self.assertEqual(model.read(FLIP)[0] >> 20, 1)
        self.assertEqual(model.copy_run(SLOTS), SLOTS - 100)
        self.assertEqual(model.read(FLIP)[0] >> 20, 0)

    def test_partial_copy_after_sym_reset(self):
        model = ready()
        fill_active(model)
        page = model.active_page
        model.calendar.flip_bit(page, 40, 3, 9)
        model.calendar.flip_bit(page, 300, 0, 9)
        model.copy_start()
        model.copy_run(200)
        model.sym_reset(True)
        self.assertEqual(model.copy_run(), 0)
        self.assertEqual(model.read(COPY_STATUS), (1 << 16 | 2, False))
        self.assertEqual(model.copy_first, (40, 3))
        shadow = model.shadow_page
        self.assertNotEqual(model.calendar.read(shadow, 199, 7), 0)
        self.assertEqual(model.calendar.read(shadow, 200, 0), 0)

        model.sym_reset(False)
        self.assertFalse(model.copy_start())
        self.assertEqual(model.read(COPY_STATUS), (1 | 2, False))
        self.assertEqual(model.read(COPY_FIRST), (0, False))
        model.copy_run()
        self.assertEqual(model.read(COPY_STATUS), (2 << 16, False))

    def test_soft_reset_keeps_copy(self):
        model = ready()
        fill_active(model)
        model.calendar.flip_bit(model.active_page, 10, 1, 0)
        model.copy_start()
        model.copy_run(50)
        model.soft_reset()
        self.assertTrue(model.copy_busy)
        self.assertEqual(model.read(COPY_STATUS), (1 << 16 | 1, False))
        model.copy_run()
        self.assertEqual(model.read(COPY_STATUS), (1 << 16, False))
        self.assertEqual(model.read(COPY_FIRST), (1 << 31 | 10 << 3 | 1, False))
        self.assertEqual(model.calendar.pages[0], model.calendar.pages[1])

    def test_board_reset_ends_copy_and_pages_unknown(self):
        model = ready()
        fill_active(model)
        model.calendar.flip_bit(model.active_page, 10, 1, 0)
        model.copy_start()
        model.copy_run(50)
        model.sym_reset(True)
        model.board_reset()
        self.assertEqual(model.read(COPY_STATUS), (4, False))
        self.assertEqual(model.read(COPY_FIRST), (0, False))
        self.assertEqual(model.copy_run(), 0)
        self.assertEqual(model.calendar.read(0, 60, 0), 0)
        self.assertFalse(model.sym_in_reset)
        self.assertEqual(model.flip_value() & 0x1FFFFF, 1 << 19)

        self.assertTrue(model.copy_start())
        self.assertFalse(model.arm(0x33))
        self.assertTrue(model.copy_start())
        model.commit()
        self.assertEqual(model.read(COPY_STATUS), (0, False))
        self.assertFalse(model.copy_start())


class Formats(unittest.TestCase):

    def test_packed_write_splits(self):
        model = ready()
        shadow = model.shadow_page
        self.assertEqual(model.write(packed_address(77, 2), 0x9234 << 16 | 0x8765), (0, False))
        self.assertEqual(model.calendar.read(shadow, 77, 4), with_parity(0x8765))
        self.assertEqual(model.calendar.read(shadow, 77, 5), with_parity(0x9234))
        self.assertEqual(model.calendar.read(shadow, 77, 3), 0)
        self.assertEqual(model.calendar.read(shadow, 77, 6), 0)

    def test_packed_read_joins_without_parity(self):
        model = ready()
        shadow = model.shadow_page
        model.calendar.write(shadow, 4095, 6, 0x80FF)
        model.calendar.write(shadow, 4095, 7, 0xF001)
        model.calendar.flip_bit(shadow, 4095, 7, 17)
        self.assertEqual(model.read(packed_address(4095, 3)), (0xF001 << 16 | 0x80FF, False))

    def test_unpacked_read_format(self):
        model = ready()
        shadow = model.shadow_page
        model.write(shadow_address(12, 3), 0x8303)
        self.assertEqual(model.read(shadow_address(12, 3)), (with_parity(0x8303), False))
        self.assertEqual(with_parity(0x8303) >> 16, 0b10)
        model.calendar.flip_bit(shadow, 12, 3, 0)
        self.assertEqual(model.read(shadow_address(12, 3)), (1 << 31 | with_parity(0x8303) ^ 1, False))
        self.assertEqual(model.read(page_address(shadow, 12, 3)), model.read(shadow_address(12, 3)))

    def test_flip_read(self):
        model = ready()
        self.assertFalse(model.arm(0x5A))
        self.assertEqual(model.read(FLIP), (1 << 19 | 0 << 18 | 1 << 17 | 1 << 16 | 0x5A << 8 | 0x11, False))
        model.commit()
        model.copy_start()
        self.assertEqual(model.read(FLIP), (1 << 20 | 1 << 19 | 0x11 << 8 | 0x5A, False))


class Bursts(unittest.TestCase):

    def test_burst_words_at_window_ends(self):
        for kind in ("write", "read"):
            self.assertEqual(edits.burst_words(0x107FFE, 3, kind),
                             [(0x107FFE, True), (0x107FFF, True), (0x108000, False)])
            self.assertEqual(edits.burst_words(0x10BFFF, 2, kind), [(0x10BFFF, True), (0x10C000, False)])
            self.assertEqual(edits.burst_words(0x10C000, 1, kind), [(0x10C000, False)])
            self.assertEqual(edits.burst_words(0x0FFFFF, 2, kind), [(0x0FFFFF, False), (0x100000, False)])
        self.assertEqual(edits.burst_words(0x20FFFF, 2, "read"), [(0x20FFFF, True), (0x210000, False)])
        self.assertEqual(edits.burst_words(0x200000, 2, "write"), [(0x200000, False), (0x200001, False)])
        self.assertEqual(edits.burst_words(0xFFFFFF, 2, "read"), [(0xFFFFFF, False), (0x000000, False)])

    def test_burst_write_past_the_end(self):
        model = ready()
        outcomes = model.burst_write(shadow_address(4095, 6), [0x8001, 0x8002, 0x8003, 0x8004])
        self.assertEqual(outcomes, ["written", "written", "refused", "refused"])
        shadow = model.shadow_page
        self.assertEqual(model.calendar.read(shadow, 4095, 7), with_parity(0x8002))
        self.assertEqual(model.calendar.read(shadow, 0, 0), 0)
        self.assertEqual(model.last_status_read(), 0x108000 << 8 | BURST_REFUSED | ERROR)

    def test_burst_write_outside_its_windows(self):
        model = ready()
        self.assertEqual(model.burst_write(page_address(0, 0, 0), [0x8001]), ["refused"])
        self.assertEqual(model.calendar.read(0, 0, 0), 0)
        self.assertEqual(model.last_status_read(), 0x200000 << 8 | BURST_REFUSED | ERROR)

    def test_packed_burst_fills_a_page(self):
        model = ready()
        words = [edits.pack(entry_of(slot, 2 * pair), entry_of(slot, 2 * pair + 1))
                 for slot in range(SLOTS) for pair in range(4)]
        self.assertEqual(set(model.burst_write(edits.PACKED_FIRST, words)), {"written"})
        shadow = model.shadow_page
        self.assertEqual(model.calendar.pages[shadow],
                         [with_parity(entry_of(slot, output)) for slot in range(SLOTS) for output in range(8)])
        self.assertEqual(model.burst_read(packed_address(4094, 2), 2), words[-6:-4])
        self.assertEqual(model.last_status_read(), 0)

    def test_burst_write_cut_word(self):
        model = ready()
        start = shadow_address(20, 0)
        self.assertEqual(model.burst_write(start, [0x8001, 0x8002], cut_nibbles=5), ["written", "written"])
        self.assertEqual(model.calendar.read(model.shadow_page, 20, 2), 0)
        self.assertEqual(model.last_status_read(), (start + 2) << 8 | BURST_DROPPED)

    def test_burst_write_dropped_word(self):
        model = ready()
        start = packed_address(20, 0)
        outcomes = model.burst_write(start, [0x80018002, 0x80038004, 0x80058006], dropped={1})
        self.assertEqual(outcomes, ["written", "dropped", "written"])
        shadow = model.shadow_page
        self.assertEqual(model.calendar.read(shadow, 20, 2), 0)
        self.assertEqual(model.calendar.read(shadow, 20, 5), with_parity(0x8005))
        self.assertEqual(model.last_status_read(), (start + 1) << 8 | BURST_DROPPED)

        model.burst_write(start, [1, 2], dropped={1})
        self.assertEqual(model.last_status_read(), (start + 1) << 8 | BURST_DROPPED | WRITE_DROPPED)
        model.burst_write(start, [3])
        self.assertEqual(model.last_status_read(), 0)

    def test_burst_write_in_sym_reset(self):
        model = ready()
        model.sym_reset(True)
        start = shadow_address(1, 1)
        self.assertEqual(model.burst_write(start, [0x8001, 0x8002]), ["refused", "refused"])
        self.assertEqual(model.last_status_read(), start << 8 | BURST_REFUSED | IN_RESET | ERROR)

    def test_burst_read_latch_outcomes(self):
        model = ready()
        shadow = model.shadow_page
        model.calendar.write(shadow, 4095, 5, 0x8555)
        model.calendar.write(shadow, 4095, 7, 0x8777)
        data = model.burst_read(shadow_address(4095, 5), 4, not_ready={1})
        self.assertEqual(data, [with_parity(0x8555), 0, with_parity(0x8777), ERROR_VALUE])
        self.assertEqual(model.last_status_read(),
                         shadow_address(4095, 6) << 8 | BURST_DROPPED | BURST_REFUSED | ERROR)
        self.assertEqual(model.burst_read(FLIP, 1), [ERROR_VALUE])
        self.assertEqual(model.last_status_read(), FLIP << 8 | BURST_REFUSED | ERROR)

    def test_burst_read_during_copy_and_sym_reset(self):
        model = ready()
        model.calendar.write(0, 9, 1, 0x8123)
        model.sym_reset(True)
        self.assertEqual(model.burst_read(page_address(0, 9, 1), 1), [with_parity(0x8123)])
        self.assertEqual(model.burst_read(shadow_address(9, 1), 1), [ERROR_VALUE])
        self.assertEqual(model.last_status_read(), shadow_address(9, 1) << 8 | BURST_REFUSED | IN_RESET | ERROR)
        model.sym_reset(False)
        model.copy_start()
        self.assertEqual(model.burst_read(page_address(0, 9, 1), 1), [ERROR_VALUE])
        self.assertEqual(model.last_status_read(), page_address(0, 9, 1) << 8 | BURST_REFUSED | ERROR)

    def test_record_accumulates_until_read(self):
        model = ready()
        first = shadow_address(3, 0)
        model.burst_write(first, [1], cut_nibbles=2)
        model.burst_write(shadow_address(4095, 7), [1, 2])
        model.burst_read(shadow_address(8, 0), 1)
        self.assertEqual(model.last_status, (first + 1) << 8 | BURST_REFUSED | BURST_DROPPED)
        self.assertEqual(model.read(LAST_STATUS), ((first + 1) << 8 | BURST_REFUSED | BURST_DROPPED, False))
        self.assertEqual(model.read(LAST_STATUS), (0, False))
        model.burst_read(0x10C000, 1)
        self.assertEqual(model.last_status_read(), 0x10C000 << 8 | BURST_REFUSED | ERROR)

    def test_reset_bit(self):
        model = Edits()
        self.assertEqual(model.last_status_read(), RESET_SEEN)
        self.assertEqual(model.last_status_read(), 0)
        model.burst_write(0, [1], dropped={0})
        model.soft_reset()
        self.assertEqual(model.last_status_read(), RESET_SEEN)
        model.burst_write(shadow_address(0, 0), [1, 2], dropped={1})
        model.board_reset()
        self.assertEqual(model.last_status_read(), RESET_SEEN)
        self.assertEqual(model.last_status_read(), 0)


class PortTime(unittest.TestCase):

    def test_single_transfers(self):
        self.assertEqual(round(edits.port_time_us("single_write"), 2), 5.75)
        self.assertEqual(round(edits.port_time_us("single_read"), 2), 9.09)
        self.assertEqual(round(edits.port_time_us("burst_write", 1), 2), 5.75)

    def test_whole_page(self):
        self.assertEqual(round(edits.port_time_us("page_burst") / 1000, 1), 43.7)
        self.assertLess(edits.port_time_us("page_burst"), 50000)
        self.assertEqual(round(edits.port_time_us("page_single_writes") / 1000, 1), 188.5)

    def test_copy_with_polls(self):
        self.assertEqual(round(edits.port_time_us("copy") / 1000, 2), 0.18)
        copy_us = edits.COPY_CYCLES * edits.CLK_MGMT_PERIOD_US
        self.assertGreater(edits.port_time_us("copy") - edits.port_time_us("single_write"), copy_us)
        self.assertEqual(edits.port_time_us("copy", 19), edits.port_time_us("copy"))
        self.assertEqual(edits.port_time_us("copy", copy_cycles=0),
                         edits.port_time_us("single_write") + edits.port_time_us("single_read"))

    def test_scattered_edit(self):
        self.assertEqual(round(edits.port_time_us("edit", 512) / 1000, 2), 2.96)
        self.assertAlmostEqual(edits.port_time_us("edit", 0), 14.84, places=2)
        with_copy = edits.port_time_us("edit_with_copy", 512)
        self.assertEqual(round(with_copy / 1000, 2), 3.14)
        self.assertLess(with_copy, 3200)


if __name__ == "__main__":
    unittest.main()
