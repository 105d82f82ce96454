import random
import unittest

from cellfabric import cell, fabric, receive

WRAP = 8
LINKS = 8

# EVENT CODES
IN_NONE, IN_FORWARDED, IN_IDLE, IN_EPOCH, IN_SOURCE, IN_NO_ENTRY, IN_MISSING, IN_NOT_LIVE = range(8)
(OUT_DATA, OUT_DISABLED, OUT_PARITY, OUT_NOT_LIVE, OUT_MISSING, OUT_IDLE, OUT_EPOCH, OUT_SOURCE, OUT_UNSYNC,
 OUT_TEST_MODE) = range(10)

ZERO_PAYLOAD = bytes(104)


def source_of(link):
    return 0x100 + 0x11 * link


def payload_of(link, serial):
    generator = random.Random(link * 100003 + serial)
    return bytes(generator.randrange(256) for _ in range(104))


def uncorrectable(header):
    generator = random.Random(header.slot)
    symbols = list(cell.build_cell(header, ZERO_PAYLOAD))
    for position in generator.sample(range(2, 128), 14):
        byte, is_k = symbols[position]
        symbols[position] = (byte ^ generator.randrange(1, 256), is_k)
    rx = receive.receive_symbols(symbols)
    assert not rx.fec_ok
    return rx


def entry(link, source=None, enable=True):
    value = (link << 12) | (source_of(link) if source is None else source)
    return value | (0x8000 if enable else 0)


class Harness:
    """Feeds one cell per link and slot, with the upstream slot counter running freely."""

    def __init__(self):
        self.fabric = fabric.Fabric(slots=WRAP)
        self.serial = 0
        self.sent = {}
        self.framed = [True] * LINKS
        self.rx_test = [False] * LINKS
        self.tx_mode = [0] * LINKS
        self.next = None

    def cells(self, slot, epoch=0, overrides=None):
        overrides = overrides or {}
        cells = []
        self.serial += 1
        for link in range(LINKS):
            choice = overrides.get(link, "data")
            if choice is None:
                cells.append(None)
                continue
            if choice == "uncorrectable":
                cells.append(uncorrectable(cell.Header(epoch=epoch, slot=slot, type=1, source=source_of(link))))
                continue
            cell_epoch, cell_type, source, cell_slot = epoch, cell.TYPE_DATA, source_of(link), slot
            if isinstance(choice, dict):
                cell_epoch = choice.get("epoch", epoch)
                cell_type = choice.get("type", cell_type)
                source = choice.get("source", source)
                cell_slot = choice.get("slot", slot)
            payload = payload_of(link, self.serial) if cell_type == cell.TYPE_DATA else ZERO_PAYLOAD
            header = cell.Header(epoch=cell_epoch, slot=cell_slot, type=cell_type, source=source)
            self.sent[(link, slot)] = payload
            cells.append(receive.receive_symbols(cell.build_cell(header, payload)))
        return cells

    def step(self, slot, epoch=0, overrides=None, lost=None):
        self.next = (slot + 1) % WRAP
        return self.fabric.step(slot, self.cells(slot, epoch, overrides), framed=list(self.framed),
                                lost=lost, rx_test=list(self.rx_test), tx_mode=list(self.tx_mode))

    def run_to(self, slot, epoch=0):
        while self.next != slot:
            self.step(self.next, epoch)

    def at(self, slot, epoch=0, overrides=None):
        self.run_to(slot, epoch)
        return self.step(slot, epoch, overrides)

    def wrap(self, epoch=0, overrides=None, first=0):
        return [self.step(slot, epoch, overrides) for slot in range(first, WRAP)]

    def bring_up(self):
        """Acquire at slot 5, run to slot 7 and return the slot-0 result."""
        for slot in (5, 6, 7):
            self.step(slot)
        return self.step(0)

    def load_shadow(self, table):
        for slot in range(WRAP):
            for output in range(8):
                value = table(slot, output)
                if value is not None:
                    assert self.fabric.write_shadow(slot, output, value)


def identity_table(slot, output):
    return entry(output)


class Acquisition(unittest.TestCase):

    def check_unsynchronized(self, result):
        self.assertIsNone(result.slot)
        self.assertEqual(list(result.out_codes), [OUT_UNSYNC] * 8)
        for egress in result.outputs:
            self.assertEqual((egress.header.type, egress.header.slot, egress.header.source),
                             (cell.TYPE_IDLE_UNSYNC, 0, 0))
            self.assertEqual(bytes(egress.payload), ZERO_PAYLOAD)

    def test_unsynchronized_idle_before_acquisition(self):
        harness = Harness()
        self.check_unsynchronized(harness.fabric.step(3, [None] * 8))
        unsync = {link: {"type": cell.TYPE_IDLE_UNSYNC} for link in range(8)}
        self.check_unsynchronized(harness.step(4, overrides=unsync))
        failed = {link: "uncorrectable" for link in range(8)}
        self.check_unsynchronized(harness.step(5, overrides=failed))
        reserved = {link: {"type": 5} for link in range(8)}
        self.check_unsynchronized(harness.step(6, overrides=reserved))
        harness.framed = [False] * 8
        self.check_unsynchronized(harness.step(7))

    def test_acquire_and_egress_slot(self):
        harness = Harness()
        for slot in (5, 6, 7, 0, 1, 2, 3):
            result = harness.step(slot, overrides={link: {"type": cell.TYPE_IDLE} for link in range(8)})
            self.assertEqual(result.slot, slot)
            for egress in result.outputs:
                self.assertEqual(egress.header.slot, (slot + 6) % WRAP)
                self.assertEqual((egress.header.type, egress.header.epoch, egress.header.source),
                                 (cell.TYPE_IDLE, 0, 0))
                self.assertEqual(bytes(egress.payload), ZERO_PAYLOAD)
                self.assertIsNone(egress.link)
            self.assertEqual(list(result.out_codes), [OUT_DISABLED] * 8)

    def test_timer_drops_after_a_wrap_without_live_links(self):
        harness = Harness()
        harness.framed = [True] + [False] * 7
        self.assertEqual(harness.step(5, overrides={0: {"type": cell.TYPE_IDLE}}).slot, 5)
        harness.framed = [False] * 8
        results = [harness.fabric.step(slot % WRAP, [None] * 8, framed=[False] * 8)
                   for slot in range(6, 6 + 3 * WRAP)]
        self.assertEqual(results[0].slot, 6)
        self.assertIsNone(results[-1].slot)
        harness.framed = [True] * 8
        self.assertEqual(harness.step(2).slot, 2)


class LiveLinks(unittest.TestCase):

    def test_live_from_slot_zero(self):
        harness = Harness()
        harness.framed[3] = False
        for slot in (5, 6, 7):
            result = harness.step(slot)
            self.assertEqual(list(result.live), [False] * 8)
            self.assertEqual(result.in_codes[0], IN_NOT_LIVE)
        result = harness.step(0, overrides={5: None})
        expected = [True] * 8
        expected[3] = expected[5] = False
        self.assertEqual(list(result.live), expected)
        self.assertEqual(result.in_codes[0], IN_NO_ENTRY)
        self.assertEqual(result.in_codes[3], IN_NOT_LIVE)
        self.assertEqual(result.in_codes[5], IN_NONE)
        harness.framed[3] = True
        harness.wrap(first=1)
        self.assertEqual(list(harness.step(0).live), [True] * 8)

    def test_loss_stops_forwarding_and_rejoins_at_a_wrap(self):
        harness = Harness()
        harness.bring_up()
        harness.load_shadow(identity_table)
        self.assertTrue(harness.fabric.arm(7))
        harness.wrap(first=1)
        result = harness.step(0, epoch=7)
        self.assertTrue(result.committed)
        result = harness.step(1, epoch=7)
        self.assertEqual(result.outputs[2].link, 2)
        self.assertFalse(result.outputs[2].cut)

        harness.framed[2] = False
        lost = [link == 2 for link in range(8)]
        after = harness.step(2, epoch=7, overrides={2: None}, lost=lost)
        self.assertTrue(result.outputs[2].cut)
        self.assertEqual(list(after.fill), lost)
        self.assertFalse(after.live[2])
        self.assertEqual(after.out_codes[2], OUT_NOT_LIVE)
        self.assertIsNone(after.outputs[2].link)
        self.assertEqual(after.outputs[2].header.type, cell.TYPE_IDLE)
        self.assertEqual(after.in_codes[2], IN_NONE)
        self.assertEqual(after.out_codes[3], OUT_DATA)

        harness.framed[2] = True
        for slot in range(3, WRAP):
            result = harness.step(slot, epoch=7)
            self.assertEqual(result.in_codes[2], IN_NOT_LIVE)
            self.assertEqual(result.out_codes[2], OUT_NOT_LIVE)
        result = harness.step(0, epoch=7)
        self.assertTrue(result.live[2])
        self.assertEqual(result.out_codes[2], OUT_DATA)
        self.assertEqual(bytes(result.outputs[2].payload), harness.sent[(2, 0)])


class Forwarding(unittest.TestCase):

    def committed_harness(self, epoch=0x21):
        harness = Harness()
        harness.framed[7] = False
        harness.bring_up()

        def table(slot, output):
            if output == 3:
                return None
            if output in (0, 1):
                return entry(1)
            if output == 2:
                return entry(2, source=0x777)
            return entry(output)
        harness.load_shadow(table)
        self.assertTrue(harness.fabric.arm(epoch))
        harness.wrap(first=1)
        result = harness.step(0, epoch=epoch)
        self.assertTrue(result.committed)
        return harness

    def test_codes_in_order(self):
        harness = self.committed_harness()
        overrides = {4: {"type": cell.TYPE_IDLE}, 5: None, 6: {"epoch": 0x20}}
        result = harness.at(1, epoch=0x21, overrides=overrides)
        self.assertEqual(list(result.out_codes),
                         [OUT_DATA, OUT_DATA, OUT_SOURCE, OUT_DISABLED,
                          OUT_IDLE, OUT_MISSING, OUT_EPOCH, OUT_NOT_LIVE])
        self.assertEqual(list(result.in_codes),
                         [IN_NO_ENTRY, IN_FORWARDED, IN_SOURCE, IN_NO_ENTRY,
                          IN_IDLE, IN_MISSING, IN_EPOCH, IN_NOT_LIVE])

    def test_multicast_and_egress_cells(self):
        harness = self.committed_harness()
        result = harness.at(3, epoch=0x21)
        for output, link in ((0, 1), (1, 1), (4, 4), (5, 5), (6, 6)):
            egress = result.outputs[output]
            self.assertEqual(egress.link, link)
            self.assertEqual(egress.header, cell.Header(epoch=0x21, slot=(3 + 6) % WRAP,
                                                        type=cell.TYPE_DATA, source=source_of(link)))
            self.assertEqual(bytes(egress.payload), harness.sent[(link, 3)])
        self.assertEqual(result.in_codes[0], IN_NO_ENTRY)

    def test_idle_cells_carry_active_epoch(self):
        harness = self.committed_harness()
        result = harness.at(4, epoch=0x21)
        for output in (2, 3, 7):
            egress = result.outputs[output]
            self.assertIsNone(egress.link)
            self.assertEqual(egress.header, cell.Header(epoch=0x21, slot=(4 + 6) % WRAP,
                                                        type=cell.TYPE_IDLE, source=0))
            self.assertEqual(bytes(egress.payload), ZERO_PAYLOAD)

    def test_wrong_epoch_before_wrong_source(self):
        harness = self.committed_harness()
        result = harness.at(2, epoch=0x21, overrides={2: {"epoch": 0x22}})
        self.assertEqual(result.out_codes[2], OUT_EPOCH)
        self.assertEqual(result.in_codes[2], IN_EPOCH)

    def test_idle_type_before_epoch(self):
        harness = self.committed_harness()
        result = harness.at(2, epoch=0x21, overrides={4: {"type": cell.TYPE_IDLE, "epoch": 0x30}})
        self.assertEqual(result.out_codes[4], OUT_IDLE)
        self.assertEqual(result.in_codes[4], IN_IDLE)

    def test_wrong_header_slot_is_missing(self):
        harness = self.committed_harness()
        result = harness.at(2, epoch=0x21, overrides={4: {"slot": 3}})
        self.assertEqual(result.out_codes[4], OUT_MISSING)
        self.assertEqual(result.in_codes[4], IN_MISSING)

    def test_unsynchronized_idle_is_missing(self):
        harness = self.committed_harness()
        unsync = {4: {"type": cell.TYPE_IDLE_UNSYNC}}
        result = harness.at(2, epoch=0x21, overrides=unsync)
        self.assertEqual(result.out_codes[4], OUT_IDLE)
        self.assertEqual(result.in_codes[4], IN_MISSING)
        self.assertTrue(result.live[4])
        self.assertEqual(result.outputs[4].header,
                         cell.Header(epoch=0x21, slot=(2 + 6) % WRAP, type=cell.TYPE_IDLE, source=0))

    def test_unsynchronized_idle_leaves_the_ring_alone(self):
        harness = self.committed_harness()
        early = harness.at(2, epoch=0x21, overrides={4: {"slot": 3}})
        self.assertEqual(early.in_codes[4], IN_MISSING)
        sent = harness.sent[(4, 2)]
        result = harness.step(3, epoch=0x21, overrides={4: {"type": cell.TYPE_IDLE_UNSYNC, "slot": 3}})
        self.assertEqual(result.out_codes[4], OUT_DATA)
        self.assertEqual(result.in_codes[4], IN_FORWARDED)
        self.assertEqual(bytes(result.outputs[4].payload), sent)

    def test_uncorrectable_cell_is_missing(self):
        harness = self.committed_harness()
        result = harness.at(2, epoch=0x21, overrides={4: "uncorrectable"})
        self.assertEqual(result.out_codes[4], OUT_MISSING)
        self.assertEqual(result.in_codes[4], IN_MISSING)
        self.assertTrue(result.live[4])

    def test_parity_error_sends_idle(self):
        harness = self.committed_harness()
        active = harness.fabric.active_page
        for bit in (0, 7, 8, 12, 15, 16, 17):
            harness.fabric.calendar.flip_bit(active, 5, 4, bit)
            result = harness.at(5, epoch=0x21)
            with self.subTest(bit=bit):
                self.assertEqual(result.out_codes[4], OUT_PARITY)
                self.assertIsNone(result.outputs[4].link)
                self.assertEqual(result.outputs[4].header,
                                 cell.Header(epoch=0x21, slot=(5 + 6) % WRAP, type=cell.TYPE_IDLE, source=0))
                self.assertEqual(result.out_codes[5], OUT_DATA)
            harness.fabric.calendar.flip_bit(active, 5, 4, bit)
            self.assertEqual(harness.at(5, epoch=0x21).out_codes[4], OUT_DATA)

        # a disabled entry with bad parity still counts as a parity error
        harness.fabric.calendar.flip_bit(active, 5, 3, 2)
        self.assertEqual(harness.at(5, epoch=0x21).out_codes[3], OUT_PARITY)

    def test_entry_layout(self):
        self.assertEqual(fabric.make_entry(5, 0xABC), 0x8000 | (5 << 12) | 0xABC)
        self.assertEqual(fabric.make_entry(5, 0xABC, enable=False), (5 << 12) | 0xABC)
        self.assertEqual(tuple(fabric.entry_fields(0xDABC)), (True, 5, 0xABC))
        self.assertEqual(fabric.with_parity(0x0001), 0x10001)
        self.assertEqual(fabric.with_parity(0x0100), 0x20100)
        self.assertEqual(fabric.with_parity(0x0303), 0x00303)
        self.assertEqual(fabric.with_parity(0x8001), 0x38001)


class EpochFlip(unittest.TestCase):

    def setUp(self):
        self.harness = Harness()
        self.harness.bring_up()
        self.harness.load_shadow(identity_table)

    def test_commit_on_slot_zero(self):
        harness = self.harness
        self.assertTrue(harness.fabric.arm(0x40))
        self.assertTrue(harness.fabric.armed)
        results = harness.wrap(epoch=0x40, first=1)
        self.assertFalse(any(result.committed for result in results))
        self.assertEqual(set(code for result in results for code in result.out_codes), {OUT_DISABLED})
        result = harness.step(0, epoch=0x40)
        self.assertTrue(result.committed)
        self.assertFalse(harness.fabric.armed)
        self.assertEqual(harness.fabric.active_epoch, 0x40)
        self.assertEqual(list(result.out_codes), [OUT_DATA] * 8)
        self.assertEqual(list(result.in_codes), [IN_FORWARDED] * 8)
        self.assertEqual(result.outputs[6].header.epoch, 0x40)

    def test_link_on_old_epoch_blocks(self):
        harness = self.harness
        self.assertTrue(harness.fabric.arm(0x40))
        result = harness.step(1, epoch=0x40)
        for slot in range(2, WRAP):
            harness.step(slot, epoch=0x40)
        result = harness.step(0, epoch=0x40, overrides={3: {"epoch": 0}})
        self.assertFalse(result.committed)
        self.assertTrue(harness.fabric.armed)
        self.assertEqual(result.in_codes[3], IN_NO_ENTRY)
        self.assertEqual(result.in_codes[0], IN_NO_ENTRY)
        harness.wrap(epoch=0x40, first=1)
        self.assertTrue(harness.step(0, epoch=0x40).committed)

    def test_idle_cell_votes(self):
        harness = self.harness
        self.assertTrue(harness.fabric.arm(0x40))
        harness.wrap(epoch=0x40, first=1)
        idle_old = {3: {"type": cell.TYPE_IDLE, "epoch": 0}}
        self.assertFalse(harness.step(0, epoch=0x40, overrides=idle_old).committed)
        harness.wrap(epoch=0x40, first=1)
        only_idle = {link: None for link in range(1, 8)}
        only_idle[0] = {"type": cell.TYPE_IDLE}
        self.assertTrue(harness.step(0, epoch=0x40, overrides=only_idle).committed)

    def test_abstaining_links(self):
        for abstain in ("uncorrectable", None, {"type": 9, "epoch": 0}, {"slot": 1, "epoch": 0},
                        {"type": cell.TYPE_IDLE_UNSYNC, "epoch": 0}):
            harness = Harness()
            harness.bring_up()
            harness.load_shadow(identity_table)
            self.assertTrue(harness.fabric.arm(0x40))
            harness.wrap(epoch=0x40, first=1)
            result = harness.step(0, epoch=0x40, overrides={3: abstain})
            with self.subTest(abstain=abstain):
                self.assertTrue(result.committed)
                self.assertTrue(result.live[3])
                self.assertEqual(result.out_codes[2], OUT_DATA)
                if not isinstance(abstain, dict) or "slot" in abstain or abstain["type"] != cell.TYPE_IDLE:
                    self.assertEqual(result.in_codes[3], IN_MISSING)
                    unsync = isinstance(abstain, dict) and abstain.get("type") == cell.TYPE_IDLE_UNSYNC
                    self.assertEqual(result.out_codes[3], OUT_IDLE if unsync else OUT_MISSING)

    def test_no_vote_no_commit(self):
        harness = self.harness
        self.assertTrue(harness.fabric.arm(0x40))
        harness.wrap(epoch=0x40, first=1)
        result = harness.step(0, epoch=0x40, overrides={link: "uncorrectable" for link in range(8)})
        self.assertFalse(result.committed)
        self.assertTrue(harness.fabric.armed)

    def test_link_not_live_does_not_block(self):
        harness = Harness()
        harness.framed[6] = False
        harness.bring_up()
        harness.load_shadow(identity_table)
        self.assertTrue(harness.fabric.arm(0x40))
        harness.wrap(epoch=0x40, first=1)
        result = harness.step(0, epoch=0x40, overrides={6: {"epoch": 0}})
        self.assertTrue(result.committed)
        self.assertEqual(result.in_codes[6], IN_NOT_LIVE)

    def test_commit_only_on_slot_zero(self):
        harness = self.harness
        harness.wrap(first=1)
        harness.step(0)
        harness.step(1)
        self.assertTrue(harness.fabric.arm(0x40))
        results = [harness.step(slot, epoch=0x40) for slot in range(2, WRAP)]
        self.assertFalse(any(result.committed for result in results))
        self.assertTrue(harness.fabric.armed)

    def test_refused_while_armed_and_no_cancel(self):
        harness = self.harness
        self.assertTrue(harness.fabric.arm(0x40))
        shadow = harness.fabric.shadow_page
        before = harness.fabric.read_shadow(2, 2)
        self.assertFalse(harness.fabric.write_shadow(2, 2, entry(5)))
        self.assertEqual(harness.fabric.read_shadow(2, 2), before)
        self.assertFalse(harness.fabric.arm(0x41))
        self.assertEqual(harness.fabric.armed_epoch, 0x40)
        for _ in range(3):
            harness.wrap(epoch=0, first=1)
            self.assertFalse(harness.step(0, epoch=0).committed)
            self.assertTrue(harness.fabric.armed)
        harness.wrap(epoch=0x41, first=1)
        self.assertFalse(harness.step(0, epoch=0x41).committed)
        harness.wrap(epoch=0x40, first=1)
        self.assertTrue(harness.step(0, epoch=0x40).committed)
        self.assertEqual(harness.fabric.active_page, shadow)

    def test_old_page_kept_as_shadow(self):
        harness = self.harness
        self.assertTrue(harness.fabric.arm(0x40))
        harness.wrap(epoch=0x40, first=1)
        self.assertTrue(harness.step(0, epoch=0x40).committed)

        def rotated(slot, output):
            return entry((output + 1) % 8)
        harness.load_shadow(rotated)
        self.assertTrue(harness.fabric.arm(0x41))
        results = harness.wrap(epoch=0x40, first=1)
        self.assertTrue(all(result.outputs[0].link == 0 for result in results))

        # link 3 still stamps the old epoch, so the flip waits a wrap
        lagging = {3: {"epoch": 0x40}}
        result = harness.step(0, epoch=0x41, overrides=lagging)
        self.assertFalse(result.committed)
        result = harness.step(1, epoch=0x41, overrides=lagging)
        self.assertEqual(result.outputs[3].link, 3)
        self.assertEqual(result.outputs[3].header.epoch, 0x40)
        self.assertEqual(result.in_codes[0], IN_EPOCH)
        self.assertEqual([code for output, code in enumerate(result.out_codes) if output != 3],
                         [OUT_EPOCH] * 7)

        harness.wrap(epoch=0x41, first=2)
        result = harness.step(0, epoch=0x41)
        self.assertTrue(result.committed)
        self.assertEqual(harness.fabric.active_epoch, 0x41)
        self.assertEqual(result.outputs[0].link, 1)
        self.assertEqual(result.outputs[0].header.epoch, 0x41)
        self.assertEqual(harness.fabric.read_shadow(2, 0), entry(0))
        self.assertEqual(harness.fabric.read_shadow(7, 5), entry(5))


# TEST MODES

def armed_pair():
    """Two harnesses on the identity table at epoch 0x21 with a flip to 0x22 armed, at slot 0."""
    harnesses = []
    for _ in range(2):
        harness = Harness()
        harness.bring_up()
        harness.load_shadow(identity_table)
        assert harness.fabric.arm(0x21)
        harness.wrap(epoch=0x21, first=1)
        assert harness.step(0, epoch=0x21).committed
        harness.load_shadow(identity_table)
        assert harness.fabric.arm(0x22)
        harnesses.append(harness)
    return harnesses


class ReceiveTestMode(unittest.TestCase):

    def test_link_in_test_mid_epoch(self):
        harness, reference = armed_pair()
        for slot in (1, 2):
            result = harness.step(slot, epoch=0x21)
            reference.step(slot, epoch=0x21)
        self.assertEqual(result.out_codes[2], OUT_DATA)

        # from slot 3 link 2 is not live, and its cells keep the old epoch
        harness.rx_test[2] = True
        for slot in list(range(3, WRAP)) + [0, 1]:
            epoch = 0x22 if slot < 3 else 0x21
            result = harness.step(slot, epoch=epoch, overrides={2: {"epoch": 0x21}})
            expected = reference.step(slot, epoch=epoch)
            with self.subTest(slot=slot):
                self.assertEqual(result.committed, slot == 0)
                self.assertEqual(expected.committed, slot == 0)
                self.assertEqual(result.fill, [False] * 8)
                self.assertFalse(result.live[2])
                self.assertEqual((result.out_codes[2], result.in_codes[2]), (OUT_NOT_LIVE, IN_NONE))
                self.assertIsNone(result.outputs[2].link)
                self.assertEqual(result.outputs[2].header.type, cell.TYPE_IDLE)
                for other in (0, 1, 3, 4, 5, 6, 7):
                    self.assertEqual(result.outputs[other], expected.outputs[other])
                    self.assertEqual(result.out_codes[other], expected.out_codes[other])
                    self.assertEqual(result.in_codes[other], expected.in_codes[other])
        self.assertEqual(harness.fabric.active_epoch, 0x22)
        self.assertEqual(result.outputs[5].header.epoch, 0x22)

        # back to normal at slot 2, framed again at slot 6 after training, live at slot 0
        harness.rx_test[2] = False
        harness.framed[2] = False
        for slot in range(2, WRAP):
            if slot == 6:
                harness.framed[2] = True
            result = harness.step(slot, epoch=0x22)
            self.assertEqual(result.out_codes[2], OUT_NOT_LIVE)
        result = harness.step(0, epoch=0x22)
        self.assertTrue(result.live[2])
        self.assertEqual(result.out_codes[2], OUT_DATA)
        self.assertEqual(bytes(result.outputs[2].payload), harness.sent[(2, 0)])

    def test_entry_cuts_no_cell(self):
        for lost in (False, True):
            harness, _ = armed_pair()
            harness.step(1, epoch=0x21)
            self.assertEqual(harness.step(2, epoch=0x21).outputs[2].link, 2)
            harness.rx_test[2] = True
            result = harness.step(3, epoch=0x21, lost=[link == 2 and lost for link in range(8)])
            with self.subTest(lost=lost):
                self.assertEqual(result.fill, [False] * 8)
                self.assertEqual(result.out_codes[2], OUT_NOT_LIVE)

        # the same loss without the test mode cuts the cell
        harness, _ = armed_pair()
        harness.step(1, epoch=0x21)
        harness.step(2, epoch=0x21)
        self.assertTrue(harness.step(3, epoch=0x21, lost=[link == 2 for link in range(8)]).fill[2])

    def test_no_acquisition_and_no_join_in_test(self):
        harness = Harness()
        harness.rx_test = [True] * 8
        result = harness.step(5)
        self.assertIsNone(result.slot)
        harness.rx_test[3] = False
        self.assertEqual(harness.step(6).slot, 6)
        harness.step(7)
        result = harness.step(0)
        self.assertEqual(result.live, [link == 3 for link in range(8)])
        self.assertEqual(result.in_codes, [IN_NONE] * 3 + [IN_NO_ENTRY] + [IN_NONE] * 4)

    def test_timer_drops_when_every_link_is_in_test(self):
        harness = Harness()
        harness.bring_up()
        harness.rx_test = [True] * 8
        results = [harness.step(slot % WRAP) for slot in range(1, WRAP + 2)]
        self.assertEqual(results[WRAP - 1].slot, 0)
        self.assertFalse(harness.fabric.acquired)
        self.assertIsNone(results[WRAP].slot)


class TransmitTestMode(unittest.TestCase):

    def test_output_in_test_sends_nothing(self):
        self.assertEqual(fabric.OUT_TEST_MODE, OUT_TEST_MODE)
        for mode in (1, 2, 3):
            harness, reference = armed_pair()
            for slot in (1, 2):
                harness.step(slot, epoch=0x21)
                reference.step(slot, epoch=0x21)
            harness.tx_mode[4] = mode
            for slot in range(3, 6):
                result = harness.step(slot, epoch=0x21)
                expected = reference.step(slot, epoch=0x21)
                with self.subTest(mode=mode, slot=slot):
                    self.assertEqual(result.out_codes[4], OUT_TEST_MODE)
                    self.assertIsNone(result.outputs[4])
                    self.assertEqual(result.ports[4], 4)
                    self.assertEqual(result.fill, [False] * 8)
                    # no other entry names link 4
                    self.assertEqual(result.in_codes[4], IN_NO_ENTRY)
                    for other in (0, 1, 2, 3, 5, 6, 7):
                        self.assertEqual(result.outputs[other], expected.outputs[other])
                        self.assertEqual(result.out_codes[other], expected.out_codes[other])
            harness.tx_mode[4] = 0
            result = harness.step(6, epoch=0x21)
            self.assertEqual(result.out_codes[4], OUT_DATA)
            self.assertEqual(bytes(result.outputs[4].payload), harness.sent[(4, 6)])

    def test_code_nine_before_every_other_code(self):
        harness = Harness()
        harness.tx_mode[0] = 3
        result = harness.fabric.step(3, [None] * 8, tx_mode=harness.tx_mode)
        self.assertEqual(result.out_codes, [OUT_TEST_MODE] + [OUT_UNSYNC] * 7)
        self.assertIsNone(result.outputs[0])
        self.assertEqual(result.outputs[1].header.type, cell.TYPE_IDLE_UNSYNC)

        harness = Harness()
        harness.framed[7] = False
        harness.bring_up()
        harness.load_shadow(lambda slot, output: entry(output, enable=output != 3))
        self.assertTrue(harness.fabric.arm(0x21))
        harness.wrap(epoch=0x21, first=1)
        self.assertTrue(harness.step(0, epoch=0x21).committed)
        harness.fabric.calendar.flip_bit(harness.fabric.active_page, 2, 2, 5)
        result = harness.at(2, epoch=0x21, overrides={5: None, 6: {"epoch": 0x20}, 1: {"source": 0x5}})
        self.assertEqual(result.out_codes, [OUT_DATA, OUT_SOURCE, OUT_PARITY, OUT_DISABLED,
                                            OUT_DATA, OUT_MISSING, OUT_EPOCH, OUT_NOT_LIVE])
        harness.tx_mode = [1] * 8
        result = harness.at(2, epoch=0x21, overrides={5: None, 6: {"epoch": 0x20}, 1: {"source": 0x5}})
        self.assertEqual(result.out_codes, [OUT_TEST_MODE] * 8)
        self.assertEqual(result.outputs, [None] * 8)
        self.assertEqual(result.in_codes[:7], [IN_NO_ENTRY] * 5 + [IN_MISSING, IN_NO_ENTRY])

    def test_cut_of_the_cell_before_the_switch(self):
        harness, _ = armed_pair()
        harness.step(1, epoch=0x21)
        self.assertEqual(harness.step(2, epoch=0x21).out_codes[4], OUT_DATA)
        harness.tx_mode[4] = 1
        result = harness.step(3, epoch=0x21, lost=[link == 4 for link in range(8)])
        self.assertEqual(result.fill, [output == 4 for output in range(8)])
        self.assertIsNone(harness.fabric.previous_outputs[4])

        # a loss after the switch finds no cell on output 4 to cut
        harness, _ = armed_pair()
        harness.step(1, epoch=0x21)
        harness.tx_mode[4] = 1
        harness.step(2, epoch=0x21)
        harness.tx_mode[4] = 0
        result = harness.step(3, epoch=0x21, lost=[link == 4 for link in range(8)])
        self.assertEqual(result.fill, [False] * 8)
        self.assertEqual(result.out_codes[4], OUT_NOT_LIVE)


class MissingSlots(unittest.TestCase):

    def forwarding_harness(self):
        harness = Harness()
        harness.bring_up()
        harness.load_shadow(identity_table)
        self.assertTrue(harness.fabric.arm(7))
        harness.wrap(first=1)
        self.assertTrue(harness.step(0, epoch=7).committed)
        return harness

    def test_live_link_leaves_after_a_wrap_without_its_tag(self):
        harness = self.forwarding_harness()
        late = {2: "uncorrectable"}
        results = [harness.step(slot % WRAP, epoch=7, overrides=late) for slot in range(1, 1 + WRAP)]
        for result in results:
            self.assertTrue(result.live[2])
            self.assertEqual(result.out_codes[2], OUT_MISSING)
            self.assertEqual(result.in_codes[2], IN_MISSING)
        self.assertEqual(results[-1].fill, [False] * 8)
        self.assertFalse(harness.fabric.live[2])
        after = harness.step(1, epoch=7, overrides=late)
        self.assertEqual(after.out_codes[2], OUT_NOT_LIVE)
        self.assertEqual(after.in_codes[2], IN_NONE)
        self.assertEqual(after.fill, [False] * 8)
        self.assertEqual(after.out_codes[:2] + after.out_codes[3:], [OUT_DATA] * 7)
        self.assertTrue(harness.fabric.acquired)

        # back at the next slot 0 once its tag is there again
        harness.run_to(0, epoch=7)
        result = harness.step(0, epoch=7)
        self.assertTrue(result.live[2])
        self.assertEqual(result.out_codes[2], OUT_DATA)

    def test_present_tag_clears_the_count(self):
        harness = self.forwarding_harness()
        for present in ({"type": cell.TYPE_IDLE}, "data", {"epoch": 0x55}, {"source": 0x3}):
            for slot in range(1, WRAP):
                harness.step(slot, epoch=7, overrides={4: None})
            harness.step(0, epoch=7, overrides={4: present})
            results = [harness.step(slot, epoch=7, overrides={4: None}) for slot in range(1, WRAP)]
            self.assertTrue(harness.fabric.live[4])
            self.assertEqual(results[-1].out_codes[4], OUT_MISSING)
            harness.step(0, epoch=7)

    def test_unsynchronized_idle_sets_no_tag(self):
        harness = self.forwarding_harness()
        unsync = {5: {"type": cell.TYPE_IDLE_UNSYNC}}
        results = [harness.step(slot % WRAP, epoch=7, overrides=unsync) for slot in range(1, 1 + WRAP)]
        self.assertEqual(results[-1].out_codes[5], OUT_IDLE)
        self.assertFalse(harness.fabric.live[5])

    def test_wrap_drop_follows_the_leave_by_a_whole_wrap(self):
        harness = self.forwarding_harness()
        late = {link: None for link in range(LINKS)}
        for slot in range(1, 1 + WRAP):
            result = harness.step(slot % WRAP, epoch=7, overrides=late)
        self.assertTrue(all(result.live))
        self.assertEqual(harness.fabric.live, [False] * LINKS)
        for slot in range(1, WRAP):
            result = harness.step(slot, epoch=7, overrides=late)
            self.assertEqual(result.slot, slot)
            self.assertTrue(harness.fabric.acquired)
        result = harness.step(0, epoch=7, overrides=late)
        self.assertEqual(result.slot, 0)
        self.assertEqual(result.out_codes, [OUT_NOT_LIVE] * 8)
        self.assertFalse(harness.fabric.acquired)

        # acquired again on the new numbers, joined at their slot 0
        result = harness.step(3, epoch=7)
        self.assertEqual(result.slot, 3)
        harness.run_to(0, epoch=7)
        result = harness.step(0, epoch=7)
        self.assertEqual(result.out_codes, [OUT_DATA] * 8)

    def test_count_cleared_by_loss_sym_reset_and_acquisition(self):
        harness = self.forwarding_harness()
        for slot in range(1, WRAP):
            harness.step(slot, epoch=7, overrides={6: None})
        harness.fabric.sym_reset()
        harness.fabric.sym_release()
        self.assertEqual(harness.fabric.missing_slots, [0] * LINKS)
        for slot in (3, 4, 5, 6, 7):
            harness.step(slot, epoch=7)
        harness.step(0, epoch=7)
        self.assertTrue(harness.fabric.live[6])
        results = [harness.step(slot, epoch=7, overrides={6: None}) for slot in range(1, WRAP)]
        self.assertTrue(harness.fabric.live[6])
        self.assertEqual(harness.fabric.missing_slots[6], WRAP - 1)

        # a loss clears the count with live, and the rejoin starts it again
        harness.framed[6] = False
        harness.step(0, epoch=7, overrides={6: None}, lost=[link == 6 for link in range(LINKS)])
        self.assertEqual(harness.fabric.missing_slots[6], 0)
        harness.framed[6] = True
        harness.wrap(epoch=7, first=1)
        harness.step(0, epoch=7)
        self.assertTrue(harness.fabric.live[6])
        self.assertEqual(results[-1].out_codes[6], OUT_MISSING)


class OutsideCount(unittest.TestCase):
    """Links 0 to 3 land just outside the tag window from one slot on, links 4 to 7 stay inside."""

    SLOTS = 32

    def setUp(self):
        self.fabric = fabric.Fabric(slots=self.SLOTS)
        for slot in range(self.SLOTS):
            for output in range(8):
                self.assertTrue(self.fabric.write_shadow(slot, output, entry(output)))
        self.assertTrue(self.fabric.arm(9))
        self.slot = 30
        self.framed = [True] * LINKS
        self.step()
        self.run_to(0)
        self.assertTrue(self.step().committed)
        self.assertTrue(all(self.fabric.live))

    def cells(self, slot, outside):
        cells = []
        for link in range(LINKS):
            if link in outside:
                cells.append(None)
                continue
            header = cell.Header(epoch=9, slot=slot, type=cell.TYPE_DATA, source=source_of(link))
            cells.append(receive.receive_symbols(cell.build_cell(header, payload_of(link, slot))))
        return cells

    def step(self, outside=(), place=8, events=None, lost=None):
        slot = self.slot
        if events is None:
            read = (slot - 2) % self.SLOTS
            events = [[((read + 1 + (place if link in outside else 1)) % self.SLOTS, read)]
                      for link in range(LINKS)]
        result = self.fabric.step(slot, self.cells(slot, outside), framed=list(self.framed), lost=lost,
                                  events=events)
        self.slot = (slot + 1) % self.SLOTS
        return result

    def run_to(self, slot, **details):
        while self.slot != slot:
            self.step(**details)

    def split(self, place=8):
        """Run until links 0 to 3 leave live on their missing-slot count and return the step count."""
        early = range(4)
        for _ in range(self.SLOTS):
            self.step(outside=early, place=place)
        self.assertEqual(self.fabric.live, [False] * 4 + [True] * 4)
        self.assertEqual(self.fabric.outside_slots, [0] * LINKS)

    def test_landing(self):
        slots = self.SLOTS
        places = {0: fabric.LANDED_INSIDE, 7: fabric.LANDED_INSIDE, 8: fabric.LANDED_JUST_OUTSIDE,
                  10: fabric.LANDED_JUST_OUTSIDE, 11: fabric.LANDED_OUTSIDE, slots - 3: fabric.LANDED_OUTSIDE,
                  slots - 2: fabric.LANDED_JUST_OUTSIDE, slots - 1: fabric.LANDED_JUST_OUTSIDE}
        for place, expected in places.items():
            self.assertEqual(fabric.landing((5 + 1 + place) % slots, 5, slots), expected, place)
        self.assertIsNone(fabric.landing(slots, 5, slots))
        self.assertEqual(fabric.landing(2, 0, 8), fabric.LANDED_INSIDE)

    def test_whole_wrap_just_outside_drops_the_timer(self):
        self.fabric.offsets = [4] * LINKS
        self.split()
        early = range(4)
        for count in range(1, self.SLOTS):
            result = self.step(outside=early)
            self.assertEqual(self.fabric.outside_slots, [count] * 4 + [0] * 4)
            self.assertTrue(self.fabric.acquired)
        result = self.step(outside=early)
        self.assertEqual(result.out_codes, [OUT_NOT_LIVE] * 4 + [OUT_DATA] * 4)
        self.assertFalse(self.fabric.acquired)
        self.assertEqual((self.fabric.outside_drops, self.fabric.stale_drops), (1, 0))
        self.assertEqual(self.fabric.offsets, [None] * LINKS)
        self.assertEqual(self.fabric.outside_slots, [0] * LINKS)

        # taken again at once, every link forwarding from the next slot 0
        result = self.step()
        self.assertEqual(result.slot, (self.slot - 1) % self.SLOTS)
        self.assertEqual(result.out_codes, [OUT_NOT_LIVE] * 8)
        self.run_to(0)
        self.assertEqual(self.step().out_codes, [OUT_DATA] * 8)

    def test_every_place_just_outside_counts(self):
        for place in (8, 9, 10, self.SLOTS - 2, self.SLOTS - 1):
            self.setUp()
            self.split(place)
            for _ in range(self.SLOTS):
                self.step(outside=range(4), place=place)
            self.assertFalse(self.fabric.acquired, place)

    def test_event_elsewhere_or_inside_clears_and_no_event_keeps(self):
        self.split()
        early = range(4)
        for _ in range(5):
            self.step(outside=early)
        self.assertEqual(self.fabric.outside_slots[:4], [5] * 4)

        # no good event, and an event of a slot beyond the wrap, keep the count
        events = [[] for _ in range(LINKS)]
        events[1] = [(self.SLOTS + 3, 0)]
        self.step(outside=early, events=events)
        self.assertEqual(self.fabric.outside_slots[:4], [5] * 4)

        # an event elsewhere or inside the window clears it
        read = (self.slot - 2) % self.SLOTS
        events = [[((read + 1 + 11) % self.SLOTS, read)] for _ in range(LINKS)]
        events[2] = [((read + 1 + 8) % self.SLOTS, read), ((read + 2) % self.SLOTS, read)]
        events[3] = [((read + 1 + 8) % self.SLOTS, read)]
        self.step(outside=early, events=events)
        self.assertEqual(self.fabric.outside_slots[:4], [0, 0, 0, 6])

    def test_no_count_while_live_or_alone(self):
        # live links count nothing
        for _ in range(self.SLOTS - 1):
            self.step(outside=range(4))
        self.assertEqual(self.fabric.outside_slots, [0] * LINKS)
        self.assertTrue(all(self.fabric.live))

        # every link just outside: they leave live, the wrap drop follows and keeps the offsets
        self.fabric.offsets = [4] * LINKS
        every = range(LINKS)
        for _ in range(self.SLOTS + 1):
            self.step(outside=every)
        self.assertTrue(self.fabric.acquired)
        self.assertEqual(self.fabric.live, [False] * LINKS)
        self.assertEqual(self.fabric.outside_slots, [0] * LINKS)
        for _ in range(self.SLOTS):
            self.step(outside=every)
        self.assertFalse(self.fabric.acquired)
        self.assertEqual(self.fabric.outside_drops, 0)
        self.assertEqual(self.fabric.offsets, [4] * LINKS)

    def test_count_cleared_by_loss_and_sym_reset(self):
        self.split()
        early = range(4)
        for _ in range(6):
            self.step(outside=early)
        self.framed[0] = False
        self.step(outside=early, lost=[link == 0 for link in range(LINKS)])
        self.assertEqual(self.fabric.outside_slots[:4], [0, 7, 7, 7])
        self.framed[0] = True
        self.fabric.sym_reset()
        self.assertEqual(self.fabric.outside_slots, [0] * LINKS)
        self.fabric.sym_release()
        self.step(outside=early)
        self.assertTrue(self.fabric.acquired)
        self.assertEqual(self.fabric.outside_slots, [0] * LINKS)


if __name__ == "__main__":
    unittest.main()
