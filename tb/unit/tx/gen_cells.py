import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from cellfabric.cell import (Header, PAYLOAD_BYTES, TYPE_DATA, TYPE_IDLE,  # noqa: E402
                             TYPE_IDLE_UNSYNC, ZERO_PAYLOAD, build_cell)


def cell_list(rng, count):
    cells = []
    for index in range(count):
        slot = (0xF00 + index) & 0xFFF
        if index < 3:
            header, payload = Header(0, 0, TYPE_IDLE_UNSYNC, 0), ZERO_PAYLOAD
        elif index == 3:
            header, payload = Header(0xFF, 0xFFF, TYPE_DATA, 0xFFF), bytes([0xFF] * PAYLOAD_BYTES)
        elif index == 4:
            header, payload = Header(0, 0, TYPE_DATA, 0), ZERO_PAYLOAD
        elif rng.random() < 0.3:
            header, payload = Header(0x5A, slot, TYPE_IDLE, 0), ZERO_PAYLOAD
        else:
            header = Header(rng.randrange(256), slot, TYPE_DATA, rng.randrange(4096))
            payload = bytes(rng.randrange(256) for _ in range(PAYLOAD_BYTES))
        cells.append((header, payload, build_cell(header, payload)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="directory for cells.hex and cell_count.hex")
    parser.add_argument("--count", type=int, default=72)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    # Each cell is 233 hex lines: the header fields {epoch, slot, type, source}
    # in 36 bits, the 104 payload bytes, then the 128 expected symbols
    # {is_k, byte}. The number of cells goes to a file of its own.
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    with open(os.path.join(args.out, "cells.hex"), "w") as out:
        for header, payload, symbols in cell_list(rng, args.count):
            fields = (header.epoch << 28) | (header.slot << 16) | (header.type << 12) | header.source
            out.write("%09x\n" % fields)
            for byte in payload:
                out.write("%02x\n" % byte)
            for byte, is_k in symbols:
                out.write("%03x\n" % ((int(is_k) << 8) | byte))
    with open(os.path.join(args.out, "cell_count.hex"), "w") as out:
        out.write("%08x\n" % args.count)
    print("%d cells written to %s" % (args.count, args.out))


if __name__ == "__main__":
    main()
