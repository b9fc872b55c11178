#!/usr/bin/env python3
"""Writes the packet, expected-result and acceptance case files of the testbench from the models.

<name>_accepts.hex holds one line per packet, FOOTPRINT or not, as 16 hex digits: the cycle in
which the packet transfers, counted from the transfer of the first packet, when the source offers
every packet as soon as the previous one has transferred. The last line has bit 63 set and carries
no packet. Its bits 31:16 and 15:0 give the sink pattern for which the cycles hold: res_ready is
high in cycle c (counted like the packets) when c mod (ready + stall) < ready, so a stall count of
zero means an always-ready sink. The cycles come from the slot simulation in model/slots.py.

The results do not depend on the lane count, but the cycles do. With --lanes 2 only the accepts file
is written, to tests/cases_2lane/, and it goes with the packets and results of tests/cases/.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TWO_LANE_CASES = os.path.join(HERE, "..", "cases_2lane")
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from case_format import format_accepts, format_packets, format_results  # noqa: E402
from hiz_model import (ALWAYS, BIN_START, CLEAR_DEPTH, CODE_MAX, DEPTH_FUNC, EQUAL, FOOTPRINT,  # noqa: E402
                       FOOTPRINTS, FOOTPRINTS_X, GEQUAL, GREATER, LANE_OPTIONS, LANES, LEQUAL, LESS, NEVER,
                       NOTEQUAL, ONE, TILE_MASK, WRITES_OFF, HizModel, Record, merge_tile, run_packets, tile_bound)
from slots import LANE_CREDITS, OUTPUT_SLOTS, SIZES, WBUF_ENTRIES, SlotSimulation  # noqa: E402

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
        self.current_function = LESS
        self.current_writes_off = False
        self.footprints = 0
        self.stale_watch = []

    def footprint(self, index, cover=FULL, z0=0, dzdx=0, dzdy=0):
        self.packets.append((FOOTPRINT, self.tag, index % FOOTPRINTS_X, index // FOOTPRINTS_X, cover,
                             z0 & 0xFFFFFFFF, dzdx & 0xFFFFFFFF, dzdy & 0xFFFFFFFF))
        self.tag = (self.tag + 1) & 0xFFF
        self.footprints += 1

    def function(self, function, junk=0, writes_off=False):
        # Junk stays clear of bit 3, which turns depth writes off
        value = junk & ~0xF | function | (WRITES_OFF if writes_off else 0)
        self.packets.append((DEPTH_FUNC, 0, 0, 0, 0, value & 0xFFFFFFFF, 0, 0))
        self.current_function = function
        self.current_writes_off = writes_off

    def bubbles(self, count):
        """Packets that read no bank and take no credit, since the source never idles."""
        for _ in range(count):
            self.function(self.current_function, writes_off=self.current_writes_off)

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


# Partial covers of one tile
CHECKER = 0x55AA55AA55AA55AA
TILE_PATTERNS = (
    columns(0, 3), columns(4, 7), columns(0, 1), columns(2, 7), (1 << 32) - 1, TILE_MASK ^ ((1 << 32) - 1),
    sum(1 << (8 * row + column) for row in range(8) for column in range(8) if column + row < 8),
    sum(1 << (8 * row + column) for row in range(8) for column in range(8) if column > row),
    CHECKER, CHECKER ^ TILE_MASK, 1, 1 << 63, 1 << 27, TILE_MASK, 0,
)


def plane_at(index, level, dzdx, dzdy):
    """Plane whose value at the footprint origin is `level`."""
    x, y = index % FOOTPRINTS_X, index // FOOTPRINTS_X
    return level - dzdx * 16 * x - dzdy * 16 * y, dzdx, dzdy


@scenario
def bypass_chains(case):
    generator = random.Random(11)
    levels = [flat(value) for value in (0x0800, 0x2000, 0x3800, 0x5000, 0x6800, 0x8000, 0x9800, 0xB000,
                                        0xC800, 0xE000, 0xF800)] + [ONE, -ONE // 8, ONE + ONE // 8]
    slopes = (0, 0, 1 << 12, -(1 << 12), 1 << 15, -(1 << 15), 1 << 17, -(1 << 17))
    functions = [LESS, LEQUAL, GREATER, GEQUAL, EQUAL, NOTEQUAL, ALWAYS, LESS, GREATER, NEVER]
    for chain in range(150):
        tile = generator.randrange(FOOTPRINTS)
        if chain % 5 == 0:
            case.clear(generator.choice((CODE_MAX, 0, 0x8000, generator.randrange(0x10000))))
            case.bin_start()
        case.function(functions[chain % len(functions)] if chain % 3 else generator.choice(functions))
        for _ in range(generator.randint(3, 8)):
            cover = 0
            for lane in range(LANES):
                cover |= generator.choice(TILE_PATTERNS) << (64 * lane)
            z0, dzdx, dzdy = plane_at(tile, generator.choice(levels), generator.choice(slopes),
                                      generator.choice(slopes))
            case.footprint(tile, cover, z0, dzdx, dzdy)


def stale_drain(case, bank, position, gap, tail, tile):
    """Tile `tile` written in one bin and again in the next while its first entry waits for a busy bank."""
    busy = (index for index in range(bank, FOOTPRINTS, 3) if index != tile)
    case.start(LESS, CODE_MAX)
    case.bubbles(16)
    for _ in range(position):
        case.footprint(next(busy), FULL, depth(0.9))
    case.footprint(tile, FULL, depth(0.2))
    for _ in range(gap):
        case.footprint(next(busy), FULL, depth(0.9))
    case.bin_start()
    case.footprint(tile, FULL, depth(0.8))
    for _ in range(tail):
        case.footprint(next(busy), FULL, depth(0.9))
    case.bubbles(20)

    # Only the new bin's record lets the first of these through
    case.footprint(tile, FULL, depth(0.5))
    case.footprint(tile, FULL, depth(0.85))


@scenario
def stale_drain_order(case):
    for bank in range(3):
        for position in range(1, LANE_CREDITS):
            stale_drain(case, bank, position, position % 3, 2 + 4 * (position % 2), 300 + 3 * position + bank)



@scenario
def bank_conflicts(case):
    bank_traffic(case, random.Random(1))


@scenario
def stale_entry_per_lane(case):
    """In each lane, a tile left stale in buffer entry 0 to 7 and written again by the next bin.

    All traffic of one step covers a single lane and reads one bank, so that the bank never drains
    and that lane alone runs out of credits. A new-bin footprint that took the stale entry instead of
    a free one would return its credit at W, and ras_ready would fall one footprint later.
    """
    case.start(LESS, CODE_MAX)
    case.bubbles(16)
    for entry in range(8):
        for lane in range(LANES):
            bank = (lane + entry) % 3
            tile = bank + 3 * (60 + 8 * entry + 2 * lane)
            others = (index for index in range(bank, FOOTPRINTS, 3) if index != tile)
            cover = TILE_MASK << (64 * lane)
            case.bubbles(4)
            for _ in range(entry):
                case.footprint(next(others), cover, depth(0.9))
            case.footprint(tile, cover, depth(0.2))

            # Two more writers, so that the bank write in the bin start's free cycle comes after the
            # tile's allocation
            for _ in range(2):
                case.footprint(next(others), cover, depth(0.9))
            case.bin_start()
            case.stale_watch.append((case.footprints, lane, entry, tile))
            case.footprint(tile, cover, depth(0.8))
            for _ in range(4):
                case.footprint(next(others), cover, depth(0.9))

            # Only the new bin's record lets the first of these through
            case.footprint(tile, cover, depth(0.5))
            case.footprint(tile, cover, depth(0.85))


class EntryTrace(SlotSimulation):
    """Slot simulation that notes, for every footprint at W, the stale entries of its tile and the
    entries that it takes, by accept cycle and lane."""

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.notes = {}

    def buffer_write(self, write, lane_number, lane):
        stale = [(number, entry.state) for number, entry in enumerate(lane.entries)
                 if entry.state != "free" and entry.stale and entry.index == write.index]
        kept = super().buffer_write(write, lane_number, lane)
        taken = [number for number, entry in enumerate(lane.entries)
                 if entry.state == "dirty" and entry.index == write.index and entry.age == self.age_counter]
        self.notes[(write.accept_cycle, lane_number)] = (self.cycle, stale, taken)
        return kept


def check_stale_entries(packets, watch):
    """Print where each watched footprint finds the stale copy of its tile and which entry it takes,
    and stop when the stale copy is not in the intended entry alone."""
    if not watch:
        return
    simulation = EntryTrace(WBUF_ENTRIES, LANE_CREDITS, OUTPUT_SLOTS)
    simulation.run(packets)
    for number, lane, entry, tile in watch:
        cycle, stale, taken = simulation.notes[(simulation.accept_cycles[number], lane)]
        found = ", ".join(f"entry {position} ({state})" for position, state in stale) or "no entry"
        print(f"lane {lane} tile {tile}: stale copy in {found} when footprint {number} is at W in cycle {cycle}, "
              f"and it takes entry {', '.join(map(str, taken))}")
        if [position for position, _ in stale] != [entry] or entry in taken:
            raise SystemExit(f"lane {lane} tile {tile}: the stale copy is not in entry {entry} alone")


def directed(only=None):
    case = Case()
    chosen = [function for function in SCENARIOS if only is None or function.__name__ in only]
    if only is not None and len(chosen) != len(only):
        raise SystemExit(f"unknown scenario among {only}")
    for function in chosen:
        function(case)
    return case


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


# Depth writes off

def writes_off_directed(case):

    # Opaque 0.5, transparent 0.3 with writes off, then opaque 0.4, which the depth stage draws
    case.start(LESS, CODE_MAX)
    case.footprint(0, FULL, depth(0.5))
    case.function(LESS, writes_off=True)
    case.footprint(0, FULL, depth(0.3))
    case.function(LESS)
    case.footprint(0, FULL, depth(0.4))

    # Each order on one tile, 1 to 8 footprints apart
    for distance in range(1, 9):
        for first_off, second_off in ((True, False), (False, True), (True, True)):
            tile = 40 + 24 * distance + (first_off + 2 * second_off)
            case.start(LESS, CODE_MAX)
            case.footprint(tile, every_tile(columns(0, 3)), depth(0.6))
            case.function(LESS, writes_off=first_off)
            case.footprint(tile, FULL, depth(0.5))
            case.fillers(distance - 1, tile, same_bank=bool(distance & 1))
            case.function(LESS, writes_off=second_off)
            case.footprint(tile, every_tile(columns(2, 7)), depth(0.3))
            case.function(LESS)
            case.fillers(distance - 1, tile)
            case.footprint(tile, FULL, depth(0.4))
            case.footprint(tile, FULL, depth(0.55))

    # Bin starts at every distance ahead of and behind a writes-off footprint
    for ahead in range(0, 7):
        for behind in range(0, 3):
            tile = 400 + 7 * behind + ahead
            case.start(LESS, CODE_MAX)
            case.footprint(tile, FULL, depth(0.2))
            case.function(LESS, writes_off=True)
            case.footprint(tile, FULL, depth(0.1))
            case.fillers(ahead, tile, same_bank=bool(behind & 1))
            case.clear(code(0.6))
            case.bin_start()
            case.fillers(behind, tile)
            case.footprint(tile, FULL, depth(0.7))
            case.footprint(tile, FULL, depth(0.5))
            case.function(LESS)
            case.footprint(tile, FULL, depth(0.65))
            case.footprint(tile, FULL, depth(0.55))

    # Writes off on a clear tile, then writes on
    case.start(LESS, code(0.5))
    case.function(GREATER, writes_off=True)
    case.footprint(700, FULL, depth(0.6))
    case.footprint(700, FULL, depth(0.4))
    case.function(LESS)
    case.footprint(700, FULL, depth(0.55))
    case.footprint(700, FULL, depth(0.45))


def writes_off_case(seed, count):
    """The directed writes-off sequences, then random traffic on a few hot tiles with about a quarter of the
    footprints under writes off."""
    generator = random.Random(seed)
    case = Case()
    writes_off_directed(case)
    functions = [LESS, LESS, LESS, LEQUAL, LEQUAL, GREATER, GEQUAL, EQUAL, NOTEQUAL, ALWAYS, NEVER]
    levels = [depth(value) for value in (0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9)] + [ONE, -ONE // 8]
    slopes = (0, 0, 1 << 12, -(1 << 12), 1 << 15, -(1 << 15))
    hot = []
    while len(case.packets) < count:
        choice = generator.random()
        if choice < 0.02 or not hot:
            hot = [generator.randrange(FOOTPRINTS) for _ in range(4)]
            case.clear(generator.choice((CODE_MAX, CODE_MAX, 0, generator.randrange(0x10000))),
                       generator.getrandbits(32))
            case.bin_start()
        elif choice < 0.08:
            case.function(generator.choice(functions), generator.getrandbits(32), generator.random() < 0.25)
        elif choice < 0.09:
            case.bin_start()
        else:
            if choice < 0.6:
                index = generator.choice(hot)
            elif choice < 0.85:
                index = (generator.choice(hot) + generator.choice((3, 6, 9, 32, 64))) % FOOTPRINTS
            else:
                index = generator.randrange(FOOTPRINTS)
            cover = 0
            for lane in range(LANES):
                cover |= generator.choice(TILE_PATTERNS) << (64 * lane)
            z0, dzdx, dzdy = plane_at(index, generator.choice(levels) + generator.randint(-ONE // 64, ONE // 64),
                                      generator.choice(slopes), generator.choice(slopes))
            case.footprint(index, cover, z0, dzdx, dzdy)
    return case.packets[:count]


def writes_off_share(packets):
    """Footprints and the number of them under writes off."""
    writes_off = False
    footprints = off = 0
    for packet in packets:
        if packet[0] == DEPTH_FUNC:
            writes_off = bool(packet[5] & WRITES_OFF)
        elif packet[0] == FOOTPRINT:
            footprints += 1
            off += writes_off
    return footprints, off


# Bank traffic for exact acceptance cycles

def bank_case(seed):
    case = Case()
    bank_traffic(case, random.Random(seed))
    return case.packets


def bank_traffic(case, generator):

    # Stride-3 bursts on each bank, of several lengths
    case.start(LESS, CODE_MAX)
    for bank in range(3):
        for length in (12, 30, 5):
            start = bank + 3 * generator.randrange(40)
            for number in range(length):
                case.footprint((start + 3 * number) % FOOTPRINTS, generator.choice((FULL, FULL, every_tile(CHECKER))),
                               depth(generator.uniform(0.1, 0.9)), generator.randint(-300, 300))
            case.bubbles(generator.choice((0, 3, 14)))

    # Old and new bin copies of one tile waiting for a busy bank
    for bank in range(3):
        for position in (1, 2, 5, 8):
            stale_drain(case, bank, position, generator.randrange(3), generator.randrange(2, 9),
                        bank + 3 * generator.randrange(256))

    # Narrow raster-order rectangles
    case.start(LESS, CODE_MAX)
    for width in (3, 4, 7, 10, 13, 1, 2):
        left = generator.randrange(FOOTPRINTS_X - width + 1)
        top = generator.randrange(24 - 5)
        for row in range(top, top + 5):
            for column in range(left, left + width):
                case.footprint(FOOTPRINTS_X * row + column, FULL, depth(0.3 + 0.05 * (width % 5)), 50, -40)
        case.bubbles(generator.choice((0, 2, 12)))

    # Random indices, mostly on one bank, with partial covers and configuration
    for phase in range(6):
        bank = phase % 3
        hot = [bank + 3 * generator.randrange(256) for _ in range(5)]
        for _ in range(220):
            choice = generator.random()
            if choice < 0.02:
                case.bin_start()
            elif choice < 0.05:
                case.function(generator.choice((LESS, LEQUAL, GREATER, ALWAYS, NOTEQUAL)))
            elif choice < 0.07:
                case.bubbles(generator.randint(1, 6))
            else:
                if choice < 0.5:
                    index = generator.choice(hot)
                elif choice < 0.85:
                    index = bank + 3 * generator.randrange(256)
                else:
                    index = generator.randrange(FOOTPRINTS)
                cover = 0
                for lane in range(LANES):
                    cover |= generator.choice(TILE_PATTERNS) << (64 * lane)
                case.footprint(index, cover, depth(generator.uniform(-0.05, 1.05)), generator.randint(-2000, 2000),
                               generator.randint(-2000, 2000))


def merge_tally(packets):
    """Merge branches, and layer-1 lows taken from the tile minimum, of footprints right behind a footprint
    with coverage on the same tile and lane."""
    model = HizModel()
    tally = {}
    previous = None
    for packet in packets:
        kind, _, x, y, cover, z0, dzdx, dzdy = packet
        if kind == FOOTPRINT:
            index = FOOTPRINTS_X * y + x
            for lane in range(LANES):
                lane_cover = (cover >> (64 * lane)) & TILE_MASK
                if not lane_cover:
                    continue
                behind = (previous is not None and previous[0] == index and (previous[1] >> (64 * lane)) & TILE_MASK)
                if behind:
                    record = model.read_record(lane, index)
                    tmin, tmax = tile_bound(x, y, lane, z0, dzdx, dzdy)
                    _, merged, branch = merge_tile(record, tmin, tmax, lane_cover, model.function)
                    tally[branch] = tally.get(branch, 0) + 1
                    if merged.zmin1 == tmin != record.zmin1 and merged.select:
                        tally["low1_from_tmin"] = tally.get("low1_from_tmin", 0) + 1
                    if branch != "unchanged" and merged.select == 0:
                        tally["all_layer0"] = tally.get("all_layer0", 0) + 1
            previous = (index, cover)
        else:
            previous = None
        model.packet(*packet)
    return tally


# Two-lane timing: packets between footprints, same tiles at the full rate, bank waits

def derivative_case(seed):
    generator = random.Random(seed)
    case = Case()
    case.start(LESS, CODE_MAX)

    # A DEPTH_FUNC, CLEAR_DEPTH or BIN_START between footprints of one tile, and two of them
    for first, second in ((DEPTH_FUNC, None), (CLEAR_DEPTH, None), (BIN_START, None), (DEPTH_FUNC, BIN_START),
                          (CLEAR_DEPTH, BIN_START), (BIN_START, BIN_START)):
        tile = generator.randrange(FOOTPRINTS)
        case.footprint(tile, FULL, depth(0.5))
        for kind in (first, second):
            if kind == DEPTH_FUNC:
                case.function(generator.choice((LESS, LEQUAL, GREATER)), generator.getrandbits(32))
            elif kind == CLEAR_DEPTH:
                case.clear(generator.choice((0x4000, 0xC000)), generator.getrandbits(32))
            elif kind == BIN_START:
                case.bin_start()
        case.footprint(tile, FULL, depth(0.4))
        case.footprint(tile, FULL, depth(0.45))
        case.function(LESS)

    # One tile back to back, in one half, in the other and in both, with partial covers
    for halves in (0x3, 0xC, 0x5, 0xF):
        tile = generator.randrange(FOOTPRINTS)
        for number in range(6):
            cover = 0
            for position in range(4):
                if halves >> position & 1:
                    cover |= generator.choice(TILE_PATTERNS[:9]) << (64 * position)
            z0, dzdx, dzdy = plane_at(tile, depth(generator.uniform(0.2, 0.8)), generator.choice((0, 1 << 12)),
                                      generator.choice((0, -(1 << 12))))
            case.footprint(tile, cover, z0, dzdx, dzdy)

    # Records of one bank of one lane: tile 2h + l of footprints i = k mod 3, a DEPTH_FUNC after every
    # second footprint so that a write meets the read of its bank, and each index twice
    for lane in range(2):
        for bank in range(6):
            half, pair = bank & 1, bank >> 1
            tile = 2 * half + lane
            indices = [pair + 3 * generator.randrange(256) for _ in range(6)]
            case.start(generator.choice((LESS, LEQUAL, GREATER)), generator.choice((CODE_MAX, 0x8000, 0)))
            for number, index in enumerate(indices + indices[::-1]):
                case.footprint(index, generator.choice((TILE_MASK, CHECKER, columns(0, 3))) << (64 * tile),
                               depth(generator.uniform(0.1, 0.9)), generator.randint(-400, 400),
                               generator.randint(-400, 400))
                if number % 2 == 1:
                    case.function(case.current_function)

    # Depth writes off in flight at the full rate
    case.start(LESS, CODE_MAX)
    for number in range(40):
        tile = generator.randrange(4)
        if generator.random() < 0.3:
            case.function(generator.choice((LESS, GREATER, ALWAYS)), writes_off=generator.random() < 0.5)
        case.footprint(100 + 3 * tile, generator.choice((FULL, every_tile(CHECKER))), depth(generator.uniform(0.2, 0.8)))

    # Guard rows between the rows they alias, back to back
    case.start(LESS, CODE_MAX)
    for number in range(24):
        row, column = generator.randrange(8), generator.randrange(FOOTPRINTS_X)
        index = FOOTPRINTS_X * row + column
        case.footprint(index, FULL, depth(generator.uniform(0.3, 0.6)))
        case.footprint(index + FOOTPRINTS, FULL, depth(generator.uniform(0.1, 0.9)))
        case.footprint(index, FULL, depth(generator.uniform(0.3, 0.6)))
    return case.packets


# Files

def sink_pattern(ready, stall):
    if stall == 0:
        return None
    return lambda cycle: cycle % (ready + stall) < ready


def accept_cycles(packets, ready=1, stall=0, lanes=LANES):
    simulation = SlotSimulation(*SIZES[lanes], lanes=lanes)
    results = simulation.run(packets, sink_ready=sink_pattern(ready, stall))
    first = simulation.packet_cycles[0]
    return [cycle - first for cycle in simulation.packet_cycles], results


def write_case(directory, name, header, packets, sink=(1, 0), lanes=LANES):
    results = run_packets(packets, HizModel(lanes))
    accepts, slot_results = accept_cycles(packets, *sink, lanes=lanes)
    if slot_results != results:
        raise SystemExit(f"{name}: the slot simulation and the functional model disagree")
    if lanes == LANES:
        with open(os.path.join(directory, f"{name}_packets.hex"), "w") as stream:
            stream.write(format_packets(header, packets))
        with open(os.path.join(directory, f"{name}_results.hex"), "w") as stream:
            stream.write(format_results(header, results))
    with open(os.path.join(directory, f"{name}_accepts.hex"), "w") as stream:
        stream.write(format_accepts(header, accepts, *sink))
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write case files from the functional model.")
    parser.add_argument("--out", default=None, help="output directory (not recorded in the header)")
    parser.add_argument("--lanes", type=int, choices=LANE_OPTIONS, default=LANES,
                        help="lane count of the acceptance cycles; at 2 only the accepts file is written")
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
    bank_parser = kinds.add_parser("banks", help="bank conflicts, stale writes and narrow rectangles")
    bank_parser.add_argument("--seed", type=int, default=1)
    bank_parser.add_argument("--sink", default="1,0", metavar="READY,STALL",
                             help="sink ready for READY cycles, then stalled for STALL")
    bank_parser.add_argument("--name", default="banks")
    writes_off_parser = kinds.add_parser("writes_off", help="depth writes off mixed into same-tile traffic")
    writes_off_parser.add_argument("--seed", type=int, default=1)
    writes_off_parser.add_argument("--packets", type=int, default=3000)
    writes_off_parser.add_argument("--name", default="writes_off")
    derivative_parser = kinds.add_parser("derivative", help="packets between footprints, same tiles at the "
                                         "two-lane rate, one bank of each lane, guard rows")
    derivative_parser.add_argument("--seed", type=int, default=1)
    derivative_parser.add_argument("--name", default="derivative")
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

    sink = (1, 0)
    if arguments.kind == "directed":
        case = directed(arguments.only)
        packets = case.packets
        name = arguments.name or (arguments.only[0] if arguments.only else "directed")
        check_stale_entries(packets, case.stale_watch)
    elif arguments.kind == "random":
        packets = random_case(arguments.seed, arguments.packets)
        name = arguments.name
    elif arguments.kind == "writes_off":
        packets = writes_off_case(arguments.seed, arguments.packets)
        name = arguments.name
        footprints, off = writes_off_share(packets)
        print(f"{name}: {off} of {footprints} footprints with depth writes off")
    elif arguments.kind == "derivative":
        packets = derivative_case(arguments.seed)
        name = arguments.name
    elif arguments.kind == "banks":
        packets = bank_case(arguments.seed)
        name = arguments.name
        sink = tuple(int(value) for value in arguments.sink.split(","))
    else:
        packets = raster_case(arguments.seed)
        name = arguments.name
    directory = arguments.out or (HERE if arguments.lanes == LANES else TWO_LANE_CASES)
    results = write_case(directory, name, header, packets, sink, arguments.lanes)
    print(f"{name}: {len(packets)} packets, {len(results)} results, {arguments.lanes} lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
