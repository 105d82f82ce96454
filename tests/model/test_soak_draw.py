import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
GENERATOR = os.environ.get("SOAK_GENERATOR", os.path.join(ROOT, "tb", "top", "gen_soak.py"))
SEEDS = range(1, 41)
SPREAD_NS = 1915


def draw(seed, folder, length_us=3000, name=None):
    path = os.path.join(folder, name or "soak_%d.json" % seed)
    subprocess.run([sys.executable, GENERATOR, str(seed), "--length-us", str(length_us), "--out", path],
                   check=True, capture_output=True)
    with open(path, "rb") as handle:
        return handle.read()


class SoakDraw(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.cases = {seed: json.loads(draw(seed, cls.folder.name)) for seed in SEEDS}

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def test_same_seed_same_bytes(self):
        for seed in (1, 4, 1001):
            first = draw(seed, self.folder.name, 5000, "first.json")
            second = draw(seed, self.folder.name, 5000, "second.json")
            self.assertEqual(first, second, "seed %d" % seed)

    def test_seeds_differ(self):
        programs = {json.dumps(case["program"]) for case in self.cases.values()}
        self.assertEqual(len(programs), len(self.cases))

    def test_links_within_one_and_a_half_slots(self):
        for seed, case in self.cases.items():
            delays = list(case["links"]["delay_ns"])
            self.assertLessEqual(max(delays) - min(delays), SPREAD_NS, "seed %d" % seed)
            for change in case.get("delay_changes", []):
                self.assertNotEqual(change["link"], case["acquiring_link"], "seed %d" % seed)
                delays[change["link"]] = change["delay_ns"]
                self.assertLessEqual(max(delays) - min(delays), SPREAD_NS, "seed %d after a change" % seed)

    def test_stops_long_enough_for_a_loss(self):
        for seed, case in self.cases.items():
            for stop in case["stops"]:
                self.assertGreaterEqual(stop["cells"], 2, "seed %d link %d" % (seed, stop["link"]))
                self.assertIn("lands", stop)

    def test_pages_loaded_directly(self):
        for seed, case in self.cases.items():
            direct = [flip for flip in case["flips"] if "host_slots" in flip]
            self.assertLessEqual(len(direct), 2, "seed %d" % seed)

    def test_last_flip_on_every_link(self):
        for seed, case in self.cases.items():
            self.assertNotIn("lagging_link", case["flips"][-1], "seed %d" % seed)
            tail = [list(step)[0] for step in case["program"][-4:]]
            self.assertEqual(tail[-2:], ["read_counters", "read_pairs"], "seed %d" % seed)

    def test_events_stated(self):
        for seed, case in self.cases.items():
            soak = case["soak"]
            self.assertEqual((soak["seed"], soak["generator"]), (seed, "tb/top/gen_soak.py"))
            for event in soak["events"]:
                self.assertEqual(set(event["at"]), {"wrap", "slot", "cycle"}, "seed %d %s" % (seed, event["kind"]))
                self.assertTrue(0 <= event["at"]["cycle"] < 128 and 0 <= event["at"]["slot"] < 32)
            self.assertEqual(sum(soak["crosses"].values()),
                             sum(len(event["states"]) for event in soak["events"]), "seed %d" % seed)


if __name__ == "__main__":
    unittest.main()
