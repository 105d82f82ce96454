#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cellfabric import cell, lane  # noqa: E402

LINKS = 8
SLOTS = 4096


def source_of(link):
    return (0x5A0 + 0x123 * link) & 0xFFF


def main():
    parser = argparse.ArgumentParser(description="8b/10b code groups of every input pair for the four-state run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", type=int, default=160)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # Data cells in epoch 0, the epoch of both pages after a board reset
    for link in range(LINKS):
        encoders = [lane.LaneEncoder(), lane.LaneEncoder()]
        codes = [[], []]
        for index in range(args.cells):
            header = cell.Header(epoch=0, slot=index % SLOTS, type=cell.TYPE_DATA, source=source_of(link))
            payload = bytes(rng.randrange(256) for _ in range(cell.PAYLOAD_BYTES))
            for lane_index, symbols in enumerate(lane.stripe(cell.build_cell(header, payload))):
                codes[lane_index] += encoders[lane_index].encode(symbols)
        for lane_index in range(2):
            with open(os.path.join(args.out, "stim_%02d.hex" % (2 * link + lane_index)), "w") as handle:
                handle.writelines("%03x\n" % code for code in codes[lane_index])


if __name__ == "__main__":
    main()
