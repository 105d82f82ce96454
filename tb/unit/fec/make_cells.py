#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from cellfabric import gf, inject, rs, vectors  # noqa: E402
from cellfabric.cell import Header, codeword  # noqa: E402
from cellfabric.code8b10b import K28_5, Decoded  # noqa: E402
from cellfabric.receive import receive_cell  # noqa: E402

# CELL KINDS, as the testbench drives them
NORMAL = 0      # all 64 words in order
TRUNCATE = 1    # words 0 to at-1, then the next cell starts
JUMP = 2        # word at is skipped
STALL = 3       # words 0 to at-1, then a pause longer than the decoder waits
HEADLESS = 4    # words at to 63 after a complete cell
FRAGMENT = 5    # words at to 63 while the decoder hunts for a cell start
RESET_DEC = 6   # clk_dec reset from word at, words keep coming
RESET_SYM = 7   # clk_sym reset at word at, no words during it

DROPPED = (TRUNCATE, JUMP, STALL, HEADLESS, RESET_SYM)

CLEAN = "clean"
DISPARITY = "disparity"
VIOLATION = "violation"


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.records = []
        self.cells = 0
        self.drops = 0

    def add(self, received, kind=NORMAL, at=0, commas=None, lane_errors=None,
            k_inside=False, pause_at=0, pause=0, lead=0):
        """Append one cell built from 126 received codeword bytes.

        commas is ((byte, is_k, error), (byte, is_k, error)) for lanes 0 and 1.
        lane_errors maps (lane, index) to DISPARITY or VIOLATION.
        """
        if commas is None:
            commas = ((K28_5, True, CLEAN), (K28_5, True, CLEAN))
        lane_errors = dict(lane_errors or {})
        decoded = ([], [])
        words = []
        for index in range(64):
            word = 0
            for lane in (0, 1):
                if index == 0:
                    byte, is_k, error = commas[lane]
                else:
                    byte = received[2 * (index - 1) + lane]
                    is_k = k_inside and self.rng.random() < 0.05
                    error = lane_errors.get((lane, index), CLEAN)
                if error == VIOLATION:
                    byte, is_k = 0, False
                decoded[lane].append(Decoded(byte, is_k, error == VIOLATION, error == DISPARITY, -1))
                word |= byte << (8 * lane)
                word |= int(is_k) << (16 + lane)
                word |= int(error != CLEAN) << (18 + lane)
            words.append(word)

        raw = bytes(b for index in range(1, 64) for b in (words[index] & 0xFF, (words[index] >> 8) & 0xFF))
        rx = receive_cell(decoded[0], decoded[1])
        result = rs.decode(raw)
        if result.corrected[:110] != rx.data or result.ok != rx.fec_ok:
            raise AssertionError("model summary and decoder disagree")
        expected = [result.corrected[2 * j] | (result.corrected[2 * j + 1] << 8) for j in range(63)]
        summary = ((int(rx.fec_ok) << 53) | (int(rx.hdr_ok) << 52) | (rx.nerr << 48)
                   | (int(rx.comma_miss) << 47) | (rx.violations << 40) | rx.hdr_word)
        control = kind | (at << 4) | (pause_at << 10) | (pause << 16) | (lead << 24)
        self.records.append([control] + words + expected + [summary])
        if kind == NORMAL:
            self.cells += 1
        elif kind in DROPPED and (kind != RESET_SYM or at > 0):
            self.drops += 1
        return rx

    # Every expected value comes from the reference model: rs.decode for the
    # corrected bytes and receive.receive_cell for the summary. A record is
    # 129 lines of 64-bit hex:
    #   line 0, control: kind in 3:0, at in 9:4, pause_at in 15:10, pause in
    #     23:16 and lead in 31:24 (idle clk_sym cycles before the cell)
    #   lines 1 to 64, the cell words as driven: {viol[1:0], k[1:0], data[15:0]}
    #   lines 65 to 127, the expected out_data of codeword words 0 to 62
    #   line 128, the expected summary: {fec_ok, hdr_ok, nerr[3:0], comma_miss,
    #     viol[6:0], hdr[39:0]}
    # counts.hex holds the number of records.
    def write(self, out):
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "cells.hex"), "w") as handle:
            for record in self.records:
                for value in record:
                    handle.write("%016x\n" % value)
        with open(os.path.join(out, "counts.hex"), "w") as handle:
            handle.write("%08x\n" % len(self.records))


# CODEWORDS

def random_codeword(rng, cell_type=None):
    header = Header(rng.randrange(256), rng.randrange(4096),
                    cell_type if cell_type is not None else rng.choice((1, 2, 3)),
                    rng.randrange(4096))
    return codeword(header, bytes(rng.randrange(256) for _ in range(104)))


def with_errors(rng, word, positions):
    return inject.byte_errors(word, positions, rng)[0]


def single_syndrome_pattern(index, factor):
    """Error pattern g(x) / (x + a^index) in the parity bytes.

    Its only nonzero syndrome is S_index, so the locator comes out shorter
    than its LFSR length, which a degree-only check would accept.
    """
    root = gf.power(index)
    quotient = []
    carry = 0
    for coefficient in rs.GENERATOR[:-1]:
        carry = coefficient ^ gf.mul(carry, root)
        quotient.append(carry)
    pattern = bytearray(rs.N)
    for offset, value in enumerate(quotient):
        pattern[rs.N - len(quotient) + offset] = gf.mul(value, factor)
    return bytes(pattern)


def xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def build(seed, random_cells):
    rng = random.Random(seed)
    stream = Stream(rng)
    bad_comma = ((0x3C, True, CLEAN), (K28_5, True, CLEAN))

    # start in the middle of a cell, which the decoder must ignore
    stream.add(random_codeword(rng), kind=FRAGMENT, at=40)

    # model cases, in and beyond the bound
    for received, _, _, _ in vectors.rs_cases(rng):
        stream.add(received, lead=rng.choice((0, 0, 1)))

    # header checks on clean codewords
    for cell_type in range(16):
        stream.add(random_codeword(rng, cell_type))
    for _ in range(4):
        word = bytearray(random_codeword(rng))
        word[5] ^= 1 << rng.randrange(8)
        data = bytes(word[:110])
        stream.add(data + rs.encode(data))

    # locators shorter than their length
    for index in range(16):
        pattern = single_syndrome_pattern(index, rng.randrange(1, 256))
        stream.add(xor(random_codeword(rng), pattern))
    for index in (0, 5, 15):
        pattern = single_syndrome_pattern(index, 1)
        stream.add(xor(random_codeword(rng), pattern[3:] + bytes(3)))

    # 9 to 16 symbols of a shifted generator polynomial, which decode to the
    # neighbouring codeword at distance 17 - kept
    for kept in range(9, 17):
        for shift in (0, 50, 109):
            word = bytearray(random_codeword(rng))
            factor = rng.randrange(1, 256)
            for offset in rng.sample(range(len(rs.GENERATOR)), kept):
                word[shift + offset] ^= gf.mul(rs.GENERATOR[offset], factor)
            stream.add(bytes(word))

    # errors on header and parity bytes
    for count in range(1, 9):
        stream.add(with_errors(rng, random_codeword(rng), list(range(count))))
        stream.add(with_errors(rng, random_codeword(rng), list(range(rs.N - count, rs.N))))
        stream.add(with_errors(rng, random_codeword(rng), sorted(rng.sample(range(6), min(count, 6))
                                                             + rng.sample(range(110, 126), max(0, count - 6)))))

    # lane bursts
    for lane in (0, 1):
        for start in range(1, 57, 5):
            stream.add(with_errors(rng, random_codeword(rng), inject.burst_positions(lane, start, 8)))
            stream.add(with_errors(rng, random_codeword(rng), inject.burst_positions(lane, start, 9)))

    # commas and violations
    word = random_codeword(rng)
    stream.add(word, commas=((K28_5, True, DISPARITY), (K28_5, True, CLEAN)))
    stream.add(word, commas=((K28_5, True, CLEAN), (K28_5, True, DISPARITY)))
    stream.add(word, commas=((K28_5, True, VIOLATION), (K28_5, True, CLEAN)))
    stream.add(word, commas=((K28_5, False, CLEAN), (K28_5, True, CLEAN)))
    stream.add(word, commas=((K28_5, True, CLEAN), (0xBD, True, CLEAN)))
    stream.add(word, commas=((0x00, False, CLEAN), (0x00, False, CLEAN)))
    every = {(lane, index): rng.choice((DISPARITY, VIOLATION)) for lane in (0, 1) for index in range(64)}
    stream.add(word, commas=((K28_5, True, DISPARITY), (K28_5, True, DISPARITY)), lane_errors=every)
    some = {(lane, index): DISPARITY for lane in (0, 1) for index in range(1, 64, 2)}
    stream.add(word, lane_errors=some, k_inside=True)
    stream.add(word, lane_errors={(0, 3): VIOLATION, (1, 3): DISPARITY, (1, 60): VIOLATION})

    # comma rule: runs of missing commas on uncorrectable cells
    def hopeless():
        return with_errors(rng, random_codeword(rng), sorted(rng.sample(range(rs.N), 16)))

    for run in (1, 2, 3, 4, 5):
        for _ in range(run):
            stream.add(hopeless(), commas=bad_comma)
        stream.add(random_codeword(rng))
    stream.add(hopeless(), commas=bad_comma)
    stream.add(hopeless())
    stream.add(hopeless(), commas=bad_comma)
    stream.add(with_errors(rng, random_codeword(rng), [7, 8]), commas=bad_comma)
    stream.add(hopeless(), commas=bad_comma)
    stream.add(random_codeword(rng))

    # dropped cells, alone and next to comma-rule cells
    stream.add(random_codeword(rng), kind=TRUNCATE, at=30)
    stream.add(random_codeword(rng))
    stream.add(random_codeword(rng), kind=JUMP, at=17)
    stream.add(random_codeword(rng), kind=JUMP, at=63)
    stream.add(random_codeword(rng))
    stream.add(random_codeword(rng), kind=STALL, at=50)
    stream.add(random_codeword(rng))
    stream.add(random_codeword(rng), kind=HEADLESS, at=9)
    stream.add(random_codeword(rng))
    stream.add(hopeless(), commas=bad_comma)
    stream.add(random_codeword(rng), kind=TRUNCATE, at=1)
    stream.add(random_codeword(rng), kind=TRUNCATE, at=63)
    stream.add(random_codeword(rng), kind=STALL, at=5)
    stream.add(random_codeword(rng))
    stream.add(random_codeword(rng), kind=TRUNCATE, at=20)
    stream.add(random_codeword(rng), kind=TRUNCATE, at=40)
    stream.add(random_codeword(rng))
    stream.add(random_codeword(rng), kind=JUMP, at=0)
    stream.add(random_codeword(rng))

    # pauses inside cells and phase changes between them
    for pause in range(1, 9):
        stream.add(random_codeword(rng), pause_at=rng.randrange(64), pause=pause, lead=pause % 2)

    # resets in mid traffic
    for at in (3, 20, 45):
        stream.add(random_codeword(rng))
        stream.add(hopeless(), commas=bad_comma)
        stream.add(random_codeword(rng), kind=RESET_DEC, at=at)
        stream.add(hopeless(), commas=bad_comma)
        stream.add(random_codeword(rng))
    stream.add(random_codeword(rng), kind=RESET_SYM, at=33)
    stream.add(random_codeword(rng))
    stream.add(random_codeword(rng), kind=RESET_SYM, at=0)
    stream.add(random_codeword(rng))

    # random traffic, 0 to 16 errors anywhere
    for _ in range(random_cells):
        count = rng.choice(list(range(0, 9)) * 3 + list(range(9, 17)))
        received = with_errors(rng, random_codeword(rng), sorted(rng.sample(range(rs.N), count)))
        stream.add(received, lead=rng.choice((0,) * 12 + (1, 2, 3)))
    return stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-cells", type=int, default=1000)
    args = parser.parse_args()
    stream = build(args.seed, args.random_cells)
    stream.write(args.out)
    print("%d records, %d cells out, %d drops" % (len(stream.records), stream.cells, stream.drops))


if __name__ == "__main__":
    main()
