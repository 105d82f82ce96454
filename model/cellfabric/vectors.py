"""Hex vector files for the RTL unit testbenches, read with $readmemh.

Every file holds one value per line with no address marks, and records
follow each other without gaps. rd_pos is 1 for positive running disparity.

enc8b10b.hex
    1024 lines of 11 bits, address {is_k, rd_pos, byte}, value
    {new_rd_pos, code10}. Code bit a is bit 0. Addresses with is_k set and a
    byte that is not a K character hold 0.
dec8b10b.hex
    2048 lines of 12 bits, address {rd_pos, code10}, value {violation,
    disparity_error, new_rd_pos, is_k, byte[7:0]}.
rs_cases.hex
    253 lines of 8 bits per case: 126 received codeword bytes (byte 0 is
    cell symbol 2), the 126 bytes the decoder must deliver (the received
    bytes when uncorrectable), then {ok, nerr[3:0]} in bits 4:0.
crc_cases.hex
    6 lines of 8 bits per case: header bytes 0 to 4, then the CRC-8.
cell_words.hex
    64 lines of 16 bits per cell, the cell words of a run of cells on one
    link (symbol 2w in bits 7:0).
cell_codes.hex
    64 lines of 20 bits per cell for the same cells, {lane 1 code group,
    lane 0 code group}, with both lanes starting at negative disparity
    before the first cell.
counts.hex
    Three lines of 32 bits: the number of RS cases, CRC cases and cells.
"""

import argparse
import os
import random

from . import code8b10b, gf, rs
from .cell import Header, TYPE_DATA, build_cell, cell_words, idle_cell
from .crc8 import crc8
from .inject import burst_positions, byte_errors
from .lane import LaneEncoder, stripe


def _write(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write("%0*x\n" % (digits, value))


# 8B/10B TABLES

def encode_table():
    values = []
    for address in range(1024):
        is_k = bool(address >> 9)
        rd = 1 if (address >> 8) & 1 else -1
        byte = address & 0xFF
        if is_k and byte not in code8b10b.K_CODES:
            values.append(0)
            continue
        code, new_rd = code8b10b.encode(byte, is_k, rd)
        values.append(((new_rd > 0) << 10) | code)
    return values


def decode_table():
    values = []
    for address in range(2048):
        d = code8b10b.decode(address & 0x3FF, 1 if address >> 10 else -1)
        values.append((d.violation << 11) | (d.disparity_error << 10) | ((d.rd > 0) << 9)
                      | (d.is_k << 8) | d.byte)
    return values


# RS CASES

def _random_codeword(rng):
    data = bytes(rng.randrange(256) for _ in range(rs.K))
    return data + rs.encode(data)


def rs_cases(rng, per_count=8):
    """(received, expected, ok, nerr) cases in and beyond the code's bound."""
    cases = []

    def inside(codeword, positions):
        received, _ = byte_errors(codeword, positions, rng)
        result = rs.decode(received)
        if not (result.ok and result.corrected == codeword and result.nerr == len(positions)):
            raise AssertionError("RS decoder missed an error pattern inside the bound")
        cases.append((received, codeword, True, len(positions)))

    def beyond(received):
        result = rs.decode(received)
        cases.append((received, result.corrected, result.ok, result.nerr))

    # inside the bound
    cases.append((bytes(rs.N), bytes(rs.N), True, 0))
    for count in range(rs.T + 1):
        for _ in range(per_count):
            inside(_random_codeword(rng), sorted(rng.sample(range(rs.N), count)))
    for lane in (0, 1):
        for start in (1, 20, 56):
            inside(_random_codeword(rng), burst_positions(lane, start, 8))
    for start in (1, 30, 59):
        positions = burst_positions(0, start, 4) + burst_positions(1, start + 1, 4)
        inside(_random_codeword(rng), sorted(positions))
    inside(_random_codeword(rng), list(range(rs.N - 8, rs.N)))

    # beyond the bound
    for count in range(rs.T + 1, 2 * rs.T + 1):
        for _ in range(max(1, per_count // 2)):
            codeword = _random_codeword(rng)
            beyond(byte_errors(codeword, sorted(rng.sample(range(rs.N), count)), rng)[0])
    for lane, start, length in ((0, 1, 9), (1, 10, 12), (0, 40, 16), (1, 50, 14)):
        codeword = _random_codeword(rng)
        beyond(byte_errors(codeword, burst_positions(lane, start, length), rng)[0])
    for start, length in ((0, 20), (60, 17), (100, 26)):
        codeword = _random_codeword(rng)
        beyond(byte_errors(codeword, list(range(start, start + length)), rng)[0])

    # nine symbols of a shifted generator polynomial, miscorrected to the
    # neighbouring codeword at distance 8
    for shift in (0, 37, 109):
        codeword = bytearray(_random_codeword(rng))
        factor = rng.randrange(1, 256)
        received = bytearray(codeword)
        for offset in rng.sample(range(len(rs.GENERATOR)), 9):
            received[shift + offset] ^= gf.mul(rs.GENERATOR[offset], factor)
        beyond(bytes(received))
    return cases


def rs_values(cases):
    values = []
    for received, expected, ok, nerr in cases:
        values.extend(received)
        values.extend(expected)
        values.append((ok << 4) | nerr)
    return values


# CRC CASES

def crc_cases(rng, count=64):
    headers = [bytes(5), bytes([0xFF] * 5)]
    headers += [(1 << bit).to_bytes(5, "big") for bit in range(40)]
    headers += [bytes(rng.randrange(256) for _ in range(5)) for _ in range(count)]
    return [header + bytes((crc8(header),)) for header in headers]


# CELLS

def cell_run(rng):
    """A run of cells on one link: unsynchronized idle, idle and data cells."""
    symbols = [idle_cell(0, 0, unsync=True), idle_cell(3, 100), idle_cell(0xFF, 0xFFF)]
    for slot in range(101, 111):
        header = Header(3, slot, TYPE_DATA, rng.randrange(4096))
        symbols.append(build_cell(header, bytes(rng.randrange(256) for _ in range(104))))
    symbols.append(build_cell(Header(0xFF, 0xFFF, TYPE_DATA, 0xFFF, 0), bytes([0xFF] * 104)))
    symbols.append(build_cell(Header(0, 0, TYPE_DATA, 0), bytes(104)))
    return symbols


def cell_values(cells):
    words = []
    codes = []
    encoders = (LaneEncoder(), LaneEncoder())
    for symbols in cells:
        words.extend(cell_words(symbols))
        lane0, lane1 = stripe(symbols)
        codes0 = encoders[0].encode(lane0)
        codes1 = encoders[1].encode(lane1)
        codes.extend((second << 10) | first for first, second in zip(codes0, codes1))
    return words, codes


# MAIN

def write_all(out, seed=1, per_count=8):
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    _write(os.path.join(out, "enc8b10b.hex"), encode_table(), 3)
    _write(os.path.join(out, "dec8b10b.hex"), decode_table(), 3)
    cases = rs_cases(rng, per_count)
    _write(os.path.join(out, "rs_cases.hex"), rs_values(cases), 2)
    crcs = crc_cases(rng)
    _write(os.path.join(out, "crc_cases.hex"), [b for case in crcs for b in case], 2)
    cells = cell_run(rng)
    words, codes = cell_values(cells)
    _write(os.path.join(out, "cell_words.hex"), words, 4)
    _write(os.path.join(out, "cell_codes.hex"), codes, 5)
    _write(os.path.join(out, "counts.hex"), [len(cases), len(crcs), len(cells)], 8)
    return len(cases), len(crcs), len(cells)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m cellfabric.vectors")
    parser.add_argument("--out", required=True, help="directory for the hex files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-count", type=int, default=8,
                        help="random RS cases for each error count inside the bound")
    args = parser.parse_args()
    counts = write_all(args.out, args.seed, args.per_count)
    print("%d RS cases, %d CRC cases, %d cells written to %s" % (counts + (args.out,)))


if __name__ == "__main__":
    main()
