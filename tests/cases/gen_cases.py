#!/usr/bin/env python3
"""Writes the packet and expected-result case files of the testbench from the functional model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from case_format import format_packets, format_results  # noqa: E402
from hiz_model import (ALWAYS, BIN_START, CLEAR_DEPTH, CODE_MAX, DEPTH_FUNC, EQUAL, FOOTPRINT,  # noqa: E402
                       FOOTPRINTS, FOOTPRINTS_X, GEQUAL, GREATER, LEQUAL, LESS, NEVER, NOTEQUAL, ONE,
                       HizModel, run_packets)

FULL = (1 << 256) - 1
TILE = (1 << 64) - 1


# Depth and coverage helpers

def depth(value):
    """Plane value in 2^-24 units for a real depth."""
    return round(value * ONE)


def flat(code):
    """Smallest plane value whose floor code is `code` (its ceiling code is code + 1 below 1.0)."""
    return -(-code * ONE // CODE_MAX)


def code(value):
    return round(value * CODE_MAX)


def columns(first, last):
    """Samples of columns first..last in every row of one tile."""
    row = sum(1 << column for column in range(first, last + 1))
    return sum(row << (8 * sample_row) for sample_row in range(8))


def every_tile(tile_cover):
    return sum(tile_cover << (64 * lane) for lane in range(4))


def half_plane(x, y, a, b, c):
    """Samples of footprint (x, y) with a*SX + b*SY + c >= 0 at the sample centre."""
    cover = 0
    for lane in range(4):
        for sample_y in range(8):
            for sample_x in range(8):
                position_x = 16 * x + 8 * (lane & 1) + sample_x + 0.5
                position_y = 16 * y + 8 * (lane >> 1) + sample_y + 0.5
                if a * position_x + b * position_y + c >= 0:
                    cover |= 1 << (64 * lane + 8 * sample_y + sample_x)
    return cover


class Case:
    """A packet list under construction."""

    def __init__(self):
        self.packets = []
        self.tag = 0

    def footprint(self, index, cover=FULL, z0=0, dzdx=0, dzdy=0):
        self.packets.append((FOOTPRINT, self.tag, index % FOOTPRINTS_X, index // FOOTPRINTS_X, cover,
                             z0 & 0xFFFFFFFF, dzdx & 0xFFFFFFFF, dzdy & 0xFFFFFFFF))
        self.tag = (self.tag + 1) & 0xFFF

    def function(self, function, junk=0):
        self.packets.append((DEPTH_FUNC, 0, 0, 0, 0, (junk & ~0x7 | function) & 0xFFFFFFFF, 0, 0))

    def clear(self, clear_code, junk=0):
        self.packets.append((CLEAR_DEPTH, 0, 0, 0, 0, (junk & ~0xFFFF | clear_code) & 0xFFFFFFFF, 0, 0))

    def bin_start(self):
        self.packets.append((BIN_START, 0, 0, 0, 0, 0, 0, 0))

    def start(self, function=LESS, clear_code=CODE_MAX):
        self.clear(clear_code)
        self.bin_start()
        self.function(function)

    def fillers(self, count, avoid, same_bank=False):
        """Footprints on other tiles, on the bank of `avoid` or off it."""
        step = 3 if same_bank else 1
        index = avoid
        for _ in range(count):
            index = (index + step) % FOOTPRINTS
            while not same_bank and index % 3 == avoid % 3:
                index = (index + 1) % FOOTPRINTS
            self.footprint(index, FULL, depth(0.9))


# Directed scenarios, in file order

SCENARIOS = []


def scenario(function):
    SCENARIOS.append(function)
    return function


@scenario
def footprint_after_reset(case):
    case.footprint(0, FULL, depth(0.5))
    case.footprint(0, FULL, depth(0.6))
    case.footprint(1, 0, depth(0.1))
    case.footprint(2, FULL, ONE)
    case.footprint(3, FULL, ONE - 1)
    case.footprint(3, FULL, flat(0xFFFE))


@scenario
def same_tile_distance(case):
    for distance in range(1, 9):
        for same_bank in (False, True):
            tile = 40 * distance + (1 if same_bank else 0)
            case.start()
            case.footprint(tile, every_tile(columns(0, 3)), depth(0.3))
            case.fillers(distance - 1, tile, same_bank)
            case.footprint(tile, FULL, depth(0.5))
            case.fillers(distance - 1, tile, same_bank)
            case.footprint(tile, every_tile(columns(2, 7)), depth(0.4))
            case.fillers(distance - 1, tile, same_bank)
            case.footprint(tile, FULL, depth(0.45))


@scenario
def culled_then_same_tile(case):
    for behind in range(1, 6):
        tile = 300 + 5 * behind
        case.start()
        case.footprint(tile, FULL, depth(0.2))
        case.fillers(12, tile)
        case.footprint(tile, FULL, depth(0.8))
        case.fillers(behind - 1, tile, same_bank=True)
        case.footprint(tile, FULL, depth(0.5))
        case.footprint(tile, FULL, depth(0.1))

        # Culled right behind the record's writer
        case.footprint(tile + 1, FULL, depth(0.2))
        case.footprint(tile + 1, FULL, depth(0.8))
        case.fillers(behind - 1, tile + 1)
        case.footprint(tile + 1, FULL, depth(0.5))

        # Culled on a clear tile by the clear depth of a new bin
        case.clear(code(0.5))
        case.bin_start()
        case.footprint(tile + 2, FULL, depth(0.8))
        case.fillers(behind - 1, tile + 2)
        case.footprint(tile + 2, FULL, depth(0.6))
        case.footprint(tile + 2, FULL, depth(0.3))


@scenario
def bin_start_between(case):
    for ahead in range(0, 8):
        for behind in range(0, 4):
            tile = 500 + ahead
            case.start()
            case.footprint(tile, FULL, depth(0.2))
            case.fillers(ahead, tile, same_bank=bool(behind & 1))
            case.bin_start()
            case.fillers(behind, tile)
            case.footprint(tile, FULL, depth(0.5))
            case.footprint(tile, FULL, depth(0.6))


@scenario
def two_bin_starts(case):
    for behind in range(1, 9):
        tile = 600 + behind
        case.start()
        case.footprint(tile, FULL, depth(0.2))
        case.bin_start()
        case.bin_start()
        case.fillers(behind - 1, tile)
        case.footprint(tile, FULL, depth(0.5))
        case.fillers(behind - 1, tile)
        case.footprint(tile, FULL, depth(0.6))

    # Bin starts between writers of one tile
    case.start()
    case.footprint(700, FULL, depth(0.3))
    case.footprint(700, FULL, depth(0.2))
    case.bin_start()
    case.footprint(700, FULL, depth(0.7))
    case.bin_start()
    case.bin_start()
    case.footprint(700, FULL, depth(0.8))
    case.footprint(700, FULL, depth(0.9))


@scenario
def clear_depth_one(case):
    case.start(LESS, CODE_MAX)
    case.footprint(10, FULL, ONE)
    case.footprint(11, FULL, ONE - 1)
    case.footprint(12, FULL, flat(0xFFFE))
    case.footprint(12, FULL, flat(0xFFFE))
    case.footprint(13, FULL, ONE + 5000)
    case.footprint(14, FULL, ONE - 600, 100, 0)
    case.footprint(15, FULL, ONE - 60000, 0, 300)
    case.footprint(16, FULL, ONE + 2000, -100, -100)
    case.function(LEQUAL)
    case.footprint(17, FULL, ONE)
    case.footprint(17, FULL, ONE + 100)
    case.footprint(18, FULL, ONE - 1)
    case.footprint(18, FULL, ONE)
    case.function(GEQUAL)
    case.footprint(19, FULL, ONE)
    case.function(GREATER)
    case.footprint(20, FULL, ONE)
    case.footprint(21, FULL, ONE + 1)
    case.function(EQUAL)
    case.footprint(22, FULL, ONE)
    case.footprint(23, FULL, ONE - 1)
    case.start(LESS, 0)
    case.footprint(24, FULL, 0)
    case.footprint(25, FULL, -1000)
    case.function(LEQUAL)
    case.footprint(26, FULL, -1000)


@scenario
def every_function(case):
    probes = [(0.10, 0, 0), (0.25, 0, 0), (0.40, 0, 0), (0.50, 0, 0), (0.75, 0, 0),
              (0.30, 20000, 0), (0.45, 0, -20000)]
    for function in range(8):
        case.start(ALWAYS, code(0.5))
        tiles = [100 + 8 * number for number in range(len(probes))]
        for tile in tiles:
            case.footprint(tile, every_tile(columns(0, 3)), flat(code(0.25)))
        case.function(function)
        for tile, (value, dzdx, dzdy) in zip(tiles, probes):
            case.footprint(tile, FULL, depth(value), dzdx, dzdy)
            case.footprint(tile, every_tile(columns(2, 5)), depth(value + 0.05))


@scenario
def fold_ties(case):
    # w01 = w0n = 0x7FFF (layer 0 at 0x7FFF, layer 1 at 0, new at 0xFFFD..0xFFFE): fold01
    case.start(ALWAYS, 0x7FFF)
    case.footprint(200, every_tile(columns(0, 3)), 0)
    case.footprint(200, every_tile(columns(2, 5)), flat(0xFFFD))
    case.function(LESS)
    case.footprint(200, FULL, flat(0x7FFE))

    # w0n = w1n = 0x8000 (layer 0 at 0, layer 1 at 0xFFFF, new at 0x7FFF..0x8000): fold0n
    case.start(ALWAYS, 0)
    case.footprint(210, every_tile(columns(0, 3)), ONE)
    case.footprint(210, every_tile(columns(2, 5)), flat(0x7FFF))
    case.function(GREATER)
    case.footprint(210, FULL, flat(0x7FFF))

    # Layer 1 and the new group close together: fold1n
    case.start(ALWAYS, 0)
    case.footprint(220, every_tile(columns(0, 3)), depth(0.9))
    case.footprint(220, every_tile(columns(2, 5)), depth(0.8))
    case.function(NOTEQUAL)
    case.footprint(220, FULL, depth(0.5))

    # Survivors fill a whole layer: new group replaces layer 0, then layer 1
    case.start(LESS, CODE_MAX)
    case.footprint(230, every_tile(columns(0, 3)), depth(0.6))
    case.footprint(230, every_tile(columns(4, 7)), depth(0.5))
    case.footprint(230, every_tile(columns(0, 7)), depth(0.55))
    case.footprint(230, every_tile(columns(0, 3)), depth(0.2))


@scenario
def review_lost_update(case):
    case.start(LESS, CODE_MAX)
    case.footprint(0, FULL, depth(0.2))
    case.footprint(0, FULL, depth(0.8))
    for index in (1, 2, 4):
        case.footprint(index, FULL, depth(0.9))
    case.footprint(3, FULL, depth(0.9))
    for distance in range(8):
        case.footprint(0, FULL, depth(0.3))
        case.fillers(distance, 0)
    case.fillers(20, 0)
    case.footprint(0, FULL, depth(0.3))
    case.footprint(0, FULL, depth(0.1))


@scenario
def review_culled_on_clear_tile(case):
    case.start(LESS, CODE_MAX)
    case.footprint(77, FULL, depth(0.1))
    case.fillers(20, 77)
    case.clear(code(0.5))
    case.bin_start()
    case.footprint(77, FULL, depth(0.8))
    case.fillers(20, 77)
    case.footprint(77, FULL, depth(0.3))
    case.footprint(77, FULL, depth(0.35))


@scenario
def narrow_rectangle(case):
    case.start(LESS, CODE_MAX)
    for value, slope in ((0.6, 3000), (0.7, -2000), (0.4, 1500), (0.5, 0)):
        for row in range(6):
            for column in range(4):
                case.footprint(32 * row + column, FULL, depth(value), slope, slope // 2)


@scenario
def stride_three(case):
    case.start(LESS, CODE_MAX)
    for value in (0.7, 0.8, 0.5, 0.6):
        for index in range(0, 60, 3):
            case.footprint(index, every_tile(columns(0, 5)), depth(value), 700, -300)


def directed(only=None):
    case = Case()
    chosen = [function for function in SCENARIOS if only is None or function.__name__ in only]
    if only is not None and len(chosen) != len(only):
        raise SystemExit(f"unknown scenario among {only}")
    for function in chosen:
        function(case)
    return case.packets


# Random traffic

def random_triangle(generator, region):
    """Footprints in raster order of a triangle inside `region`, with coverage by its three edges."""
    left, top, right, bottom = region
    vertices = [(generator.uniform(16 * left, 16 * right), generator.uniform(16 * top, 16 * bottom))
                for _ in range(3)]
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if abs(area) < 50:
        return []
    if area < 0:
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
    edges = [(y0 - y1, x1 - x0, x0 * y1 - x1 * y0), (y1 - y2, x2 - x1, x1 * y2 - x2 * y1),
             (y2 - y0, x0 - x2, x2 * y0 - x0 * y2)]

    # Depth plane through the vertices, now and then running outside [0, 1]
    spread = generator.choice((0.02, 0.1, 0.4))
    centre = generator.uniform(-0.05, 1.05)
    depths = [centre + generator.uniform(-spread, spread) for _ in range(3)]
    determinant = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    dzdx = ((depths[1] - depths[0]) * (y2 - y0) - (depths[2] - depths[0]) * (y1 - y0)) / determinant
    dzdy = ((depths[2] - depths[0]) * (x1 - x0) - (depths[1] - depths[0]) * (x2 - x0)) / determinant
    z0 = depths[0] - dzdx * x0 - dzdy * y0
    plane = (round(z0 * ONE), round(dzdx * ONE), round(dzdy * ONE))
    if any(abs(value) >= 1 << 31 for value in plane):
        return []

    footprints = []
    for y in range(int(min(y0, y1, y2)) // 16, int(max(y0, y1, y2)) // 16 + 1):
        for x in range(int(min(x0, x1, x2)) // 16, int(max(x0, x1, x2)) // 16 + 1):
            if not (0 <= x < FOOTPRINTS_X and 0 <= y < 24):
                continue
            cover = FULL
            for a, b, c in edges:
                cover &= half_plane(x, y, a, b, c)
            if cover:
                footprints.append((32 * y + x, cover, plane))
    return footprints


def random_case(seed, count):
    generator = random.Random(seed)
    case = Case()
    functions = [LESS, LESS, LESS, LEQUAL, LEQUAL, GREATER, GEQUAL, EQUAL, NOTEQUAL, ALWAYS, NEVER]
    region = (0, 0, 4, 4)
    while len(case.packets) < count:
        choice = generator.random()
        if choice < 0.03:
            case.bin_start()
            if generator.random() < 0.3:
                case.bin_start()
        elif choice < 0.08:
            case.function(generator.choice(functions), generator.getrandbits(32))
        elif choice < 0.11:
            clear_code = generator.choice((CODE_MAX, 0, generator.randrange(0x10000)))
            case.clear(clear_code, generator.getrandbits(32))
        elif choice < 0.14:
            width = generator.randint(2, 8)
            height = generator.randint(2, 6)
            left = generator.randint(0, FOOTPRINTS_X - width)
            top = generator.randint(0, 24 - height)
            region = (left, top, left + width, top + height)
        elif choice < 0.16:
            index = generator.randrange(FOOTPRINTS)
            case.footprint(index, generator.choice((0, generator.getrandbits(256))),
                           generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32))
        else:
            for index, cover, (z0, dzdx, dzdy) in random_triangle(generator, region):
                case.footprint(index, cover, z0, dzdx, dzdy)
    return case.packets[:count]


# Raster order

def raster_case(seed):
    generator = random.Random(seed)
    case = Case()
    case.function(LESS)
    case.clear(CODE_MAX)
    for bin_number in range(2):
        case.bin_start()
        z0 = depth(generator.uniform(0.3, 0.7))
        dzdx = generator.randint(-200, 200)
        dzdy = generator.randint(-200, 200)
        edge = (generator.uniform(-1, 1), generator.uniform(-1, 1), 0.0)
        edge = (edge[0], edge[1], -(edge[0] * 256 + edge[1] * 192))
        for index in range(FOOTPRINTS):
            x, y = index % FOOTPRINTS_X, index // FOOTPRINTS_X
            cover = FULL if bin_number == 0 else half_plane(x, y, *edge) | every_tile(columns(0, 1))
            case.footprint(index, cover, z0, dzdx, dzdy)
    return case.packets


# Files

def write_case(directory, name, header, packets):
    results = run_packets(packets, HizModel())
    with open(os.path.join(directory, f"{name}_packets.hex"), "w") as stream:
        stream.write(format_packets(header, packets))
    with open(os.path.join(directory, f"{name}_results.hex"), "w") as stream:
        stream.write(format_results(header, results))
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write case files from the functional model.")
    parser.add_argument("--out", default=HERE, help="output directory (not recorded in the header)")
    kinds = parser.add_subparsers(dest="kind", required=True)
    directed_parser = kinds.add_parser("directed", help="directed scenarios")
    directed_parser.add_argument("--only", nargs="+", metavar="SCENARIO",
                                 help="write only these scenarios, to a file named after the first")
    directed_parser.add_argument("--name", default=None)
    random_parser = kinds.add_parser("random", help="random triangles, configuration and bin starts")
    random_parser.add_argument("--seed", type=int, default=1)
    random_parser.add_argument("--packets", type=int, default=4000)
    random_parser.add_argument("--name", default="random")
    raster_parser = kinds.add_parser("raster", help="two bins in raster order")
    raster_parser.add_argument("--seed", type=int, default=1)
    raster_parser.add_argument("--name", default="raster")
    kinds.add_parser("list", help="names of the directed scenarios")
    arguments = parser.parse_args(argv)

    if arguments.kind == "list":
        print("\n".join(function.__name__ for function in SCENARIOS))
        return 0

    # The header repeats the arguments, less the output directory, so that a test can regenerate the file
    recorded = list(argv if argv is not None else sys.argv[1:])
    if "--out" in recorded:
        position = recorded.index("--out")
        del recorded[position:position + 2]
    header = "Generated by tests/cases/gen_cases.py " + " ".join(recorded)

    if arguments.kind == "directed":
        packets = directed(arguments.only)
        name = arguments.name or (arguments.only[0] if arguments.only else "directed")
    elif arguments.kind == "random":
        packets = random_case(arguments.seed, arguments.packets)
        name = arguments.name
    else:
        packets = raster_case(arguments.seed)
        name = arguments.name
    results = write_case(arguments.out, name, header, packets)
    print(f"{name}: {len(packets)} packets, {len(results)} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
