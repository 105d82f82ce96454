import unittest

from cellfabric import cell, fabric, receive

WRAP = 8
LINKS = 8
BASE = 10000
PAYLOAD = bytes(104)


def entry(link):
    return 0x8000 | (link << 12) | (0x100 + link)


class Line:
    """Upstream cells with a fixed delay per link and a time from which each link is framed.

    Cell n of link i completes in clk_sym cycle BASE + 128 n + delay[i] and
    carries slot n mod WRAP. A link's cell is counted when it completes at
    or after the link came up and before it went down.
    """

    def __init__(self, delays, read_delay=fabric.READ_DELAY):
        self.fabric = fabric.Fabric(slots=WRAP, read_delay=read_delay)
        for slot in range(WRAP):
            for output in range(8):
                self.fabric.write_shadow(slot, output, entry(output))
        self.fabric.arm(0)
        self.delays = list(delays)
        self.up = [None] * LINKS
        self.down = [None] * LINKS
        self.loss_due = [False] * LINKS
        self.index = 0
        self.results = []

    def completes(self, link, n):
        return BASE + fabric.SLOT_CYCLES * n + self.delays[link]

    def counted(self, link, n):
        cycle = self.completes(link, n)
        return (self.up[link] is not None and cycle >= self.up[link]
                and (self.down[link] is None or cycle < self.down[link]))

    def cells(self, n):
        cells, arrival = [], []
        for link in range(LINKS):
            if self.counted(link, n):
                header = cell.Header(epoch=0, slot=n % WRAP, type=cell.TYPE_DATA, source=0x100 + link)
                cells.append(receive.receive_symbols(cell.build_cell(header, PAYLOAD)))
                arrival.append(self.completes(link, n))
            else:
                cells.append(None)
                arrival.append(None)
        return cells, arrival

    def step(self, n, acquire=True):
        cells, arrival = self.cells(n)
        framed = [c is not None for c in cells]
        lost = list(self.loss_due)
        self.loss_due = [False] * LINKS
        result = self.fabric.step(n % WRAP, cells, framed=framed, lost=lost, arrival=arrival,
                                  acquire=acquire)
        self.results.append((n, result))
        return result

    def run(self, steps):
        """Steps read slots in order. With the timer not acquired, the slot
        of the earliest cell that may acquire is stepped when the reads reach
        it, or again when the timer jumps back to a slot already read, and
        the reads before it only record their cells."""
        for _ in range(steps):
            if self.fabric.acquired:
                self.index += 1
                self.step(self.index)
                continue
            best = None
            for n in range(self.index - 4, self.index + 4):
                cells, arrival = self.cells(n)
                link = self.fabric.acquiring_link(cells, [c is not None for c in cells], arrival)
                if link is not None and (best is None or arrival[link] < best[1]):
                    best = (n, arrival[link])
            if best is None or best[0] > self.index + 1:
                self.index += 1
                self.step(self.index, acquire=False)
            else:
                self.index = best[0]
                self.step(self.index)

    def link_up(self, link, cycle):
        self.up[link] = cycle
        self.down[link] = None

    def link_down(self, link, cycle):
        self.down[link] = cycle
        self.loss_due[link] = True

    def phase(self):
        """Completion cycle of an on-time cell of the next read slot."""
        return self.fabric.expected


class Offsets(unittest.TestCase):

    def start(self, delays, links, read_delay=fabric.READ_DELAY):
        line = Line(delays, read_delay)
        for link in links:
            line.link_up(link, 0)
        line.index = 4
        line.run(2 * WRAP)
        return line

    def test_latest_offset(self):
        self.assertEqual(fabric.Fabric(slots=WRAP).latest_offset, 237)
        self.assertEqual(fabric.Fabric(slots=WRAP, read_delay=400).latest_offset, 392)

    def test_offsets_measured_and_kept(self):
        line = self.start([0, 192, 192, 60, 0, 0, 0, 0], [0, 1, 2, 3])
        model = line.fabric
        self.assertTrue(model.acquired)
        self.assertEqual(model.offsets[:4], [0, 192, 192, 60])
        self.assertEqual(model.stale_drops, 0)
        self.assertEqual(line.results[-1][1].live[:4], [True] * 4)
        model.sym_reset()
        model.sym_release()
        self.assertEqual(model.offsets[:4], [0, 192, 192, 60])
        model.board_reset()
        self.assertEqual(model.offsets, [None] * LINKS)

    def stale_case(self, by_wrap):
        # links 0, 1 and 2 at 0, 1.5 and 1.5 slots, link 0 takes the timer
        line = self.start([0, 192, 192, 0, 0, 0, 0, 0], [0, 1, 2])
        model = line.fabric
        self.assertEqual(model.offsets[:3], [0, 192, 192])
        outage = line.completes(0, line.index) + 10
        for link in range(3):
            line.link_down(link, outage)
        if by_wrap:
            line.run(WRAP + 2)
            self.assertFalse(model.acquired)
        else:
            model.sym_reset()
            model.sym_release()
        # link 1 moves to 0 and trains first, links 0 and 2 follow a slot later
        line.delays[1] = 0
        line.index += 2
        acquired_at = line.index + 1
        line.link_up(1, line.completes(1, acquired_at))
        late_up = line.completes(1, acquired_at + 1) + 1
        line.link_up(0, late_up)
        line.link_up(2, late_up)
        line.run(1)
        self.assertTrue(model.acquired)
        self.assertEqual(line.index, acquired_at)
        self.assertEqual(line.phase(), line.completes(1, acquired_at + 1) - 192)
        line.run(6 * WRAP)
        # link 2's first cell is 384 cycles late, and link 0 acquires again with no offset
        self.assertEqual(model.stale_drops, 1)
        self.assertTrue(model.acquired)
        self.assertEqual(model.offsets[:3], [0, 0, 192])
        first_late = min(n for n in range(acquired_at - 4, acquired_at + 8) if line.counted(2, n))
        dropped = [n for n, result in line.results if result.slot is None and n > acquired_at]
        self.assertTrue(dropped)
        self.assertEqual(line.results[-1][1].live[:3], [True] * 3)
        forwarded = [n for n, result in line.results[-WRAP:] if 2 in [o.link for o in result.outputs]]
        self.assertTrue(forwarded)
        return line, first_late

    def test_stale_after_sym_reset(self):
        line, first_late = self.stale_case(False)
        # the drop comes 10 cycles after link 2's first cell, which is 384
        # cycles late, so it lands after the decision of the next slot
        late_cycle = line.completes(2, first_late)
        self.assertEqual(line.fabric.acquire_after, None)
        reads = [n for n, _ in line.results]
        self.assertEqual(reads.count(first_late + 2), 2)
        self.assertGreater(late_cycle + 10, BASE + 128 * (first_late + 1) - 192 + 245 + 10)

    def test_stale_after_timer_drop(self):
        self.stale_case(True)

    def test_offset_moves_within_range(self):
        line = self.start([0, 0, 0, 0, 138, 0, 0, 0], [0, 1, 2, 3, 4])
        model = line.fabric
        for delay in (40, model.latest_offset):
            line.link_down(4, line.completes(4, line.index) + 1)
            line.run(2)
            line.delays[4] = delay
            line.link_up(4, line.completes(0, line.index + 1))
            line.run(2 * WRAP)
            self.assertEqual(model.offsets[4], delay)
            self.assertEqual(model.stale_drops, 0)
            self.assertTrue(line.results[-1][1].live[4])
            self.assertTrue(any(4 in [o.link for o in result.outputs] for _, result in line.results[-WRAP:]))

    def threshold_case(self, offset, read_delay):
        # link 6 keeps 192 as its offset, moves next to link 1 and acquires
        line = self.start([0, 0, 0, 0, 0, 0, 192, 0], [1, 6], read_delay)
        model = line.fabric
        self.assertEqual(model.offsets[6], 192)
        model.sym_reset()
        model.sym_release()
        line.delays[6] = 0
        line.delays[1] = offset - 192
        line.link_down(1, 0)
        line.index += 2
        line.link_up(6, line.completes(6, line.index + 1))
        line.link_up(1, 1 << 30)
        line.run(2)
        self.assertTrue(model.acquired)
        line.link_up(1, line.completes(6, line.index + 1))
        line.run(3 * WRAP)
        return line

    def test_threshold(self):
        for read_delay in (245, 400):
            latest = read_delay - 8
            for offset in (latest - 1, latest):
                line = self.threshold_case(offset, read_delay)
                self.assertEqual(line.fabric.stale_drops, 0, (read_delay, offset))
                self.assertEqual(line.fabric.offsets[1], offset)
                self.assertTrue(line.results[-1][1].live[1])
            for offset in (latest + 1, latest + 2):
                line = self.threshold_case(offset, read_delay)
                self.assertEqual(line.fabric.stale_drops, 1, (read_delay, offset))
                self.assertEqual(line.fabric.offsets[1], offset - 192)
                self.assertEqual(line.fabric.offsets[6], 0)
                self.assertTrue(line.results[-1][1].live[1])

    def test_drop_before_and_after_the_decision(self):
        # a late cell whose event comes before cycle 10 of its own slot sends
        # that slot unsynchronized, a later one lets the slot go out
        for offset, unsynchronized in ((245, True), (246, False)):
            line = self.threshold_case(offset, 245)
            model = line.fabric
            late = [n for n, _ in line.results if line.counted(1, n)]
            first = min(late)
            results = [result for n, result in line.results if n == first]
            self.assertEqual(results[0].slot is None, unsynchronized, offset)
            self.assertEqual(model.stale_drops, 1)
            # the late cell never has a tag, so its slot sees no cell of the link
            self.assertEqual(results[0].in_codes[1], fabric.IN_NONE)

    def test_late_cells_of_earlier_slots(self):
        # Link 2 comes up just after link 1's acquiring cell, so its first
        # cell belongs to the slot before and is late against the new timer
        # as soon as it completes.
        line = self.start([0, 192, 192, 0, 0, 0, 0, 0], [0, 1, 2])
        model = line.fabric
        model.sym_reset()
        model.sym_release()
        for link in range(3):
            line.link_down(link, 0)
        line.delays[1] = 0
        line.index += 2
        acquired_at = line.index + 2
        line.link_up(1, line.completes(1, acquired_at))
        line.link_up(2, line.completes(1, acquired_at) + 5)
        line.run(4 * WRAP)
        first = min(n for n in range(acquired_at - 4, acquired_at + 4) if line.counted(2, n))
        self.assertEqual(first, acquired_at - 1)
        reads = [(n, result.slot is None) for n, result in line.results if n >= acquired_at]
        self.assertEqual(reads[:3], [(acquired_at, False), (acquired_at + 1, True), (acquired_at + 1, False)])
        self.assertEqual(model.stale_drops, 1)
        self.assertEqual(model.offsets[1:3], [0, 192])


if __name__ == "__main__":
    unittest.main()
