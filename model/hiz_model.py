"""Bit-exact functional model of the Apatite-HiZ cull unit."""

import argparse
import sys
from typing import NamedTuple

# Geometry
FOOTPRINTS_X = 32
FOOTPRINTS_Y = 24
GUARD_ROWS = 8
FOOTPRINTS = FOOTPRINTS_X * FOOTPRINTS_Y
LANES = 4
LANE_OPTIONS = (2, 4)
ENTRIES = 256
TILE_SIZE = 8
FOOTPRINT_SIZE = 2 * TILE_SIZE
TILE_MASK = (1 << 64) - 1

# Packet kinds
FOOTPRINT = 0
DEPTH_FUNC = 1
CLEAR_DEPTH = 2
BIN_START = 3
KIND_NAMES = ("FOOTPRINT", "DEPTH_FUNC", "CLEAR_DEPTH", "BIN_START")

# Depth functions
NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)
FUNCTION_NAMES = ("NEVER", "LESS", "EQUAL", "LEQUAL", "GREATER", "NOTEQUAL", "GEQUAL", "ALWAYS")

# DEPTH_FUNC value bit for depth writes off
WRITES_OFF = 1 << 3

# Depth formats
ONE = 1 << 24
CODE_MAX = 0xFFFF


class Record(NamedTuple):
    zmin0: int
    zmax0: int
    zmin1: int
    zmax1: int
    select: int

    @classmethod
    def clear(cls, code):
        return cls(code, code, code, code, 0)

    def pack(self):
        return (self.zmin0 << 112) | (self.zmax0 << 96) | (self.zmin1 << 80) | (self.zmax1 << 64) | self.select

    @classmethod
    def unpack(cls, word):
        return cls((word >> 112) & 0xFFFF, (word >> 96) & 0xFFFF, (word >> 80) & 0xFFFF,
                   (word >> 64) & 0xFFFF, word & TILE_MASK)


class Result(NamedTuple):
    tag: int
    x: int
    y: int
    cover: int


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def footprint_index(x, y):
    return FOOTPRINTS_X * y + x


def record_address(index, tile, lanes=LANES):
    """Lane, bank and entry that hold the record of tile position `tile` of footprint `index`.

    At two lanes the record number r = 2i + h of half h (the tile row) falls in bank r mod 6 and entry
    r div 6 of lane tx. Guard rows have indices from 768 and wrap onto the entries of rows 0 to 7.
    """
    if lanes == 4:
        return tile, index % 3, (index // 3) % ENTRIES
    if lanes == 2:
        return tile & 1, 2 * (index % 3) + (tile >> 1), (index // 3) % ENTRIES
    raise ValueError(f"no block with {lanes} lanes")


def record_tile(lane, bank, entry, lanes=LANES):
    """Footprint index and tile position of the bin record at a lane, bank and entry."""
    if lanes == 4:
        return 3 * entry + bank, lane
    if lanes == 2:
        return 3 * entry + bank // 2, 2 * (bank & 1) + lane
    raise ValueError(f"no block with {lanes} lanes")


def lane_tiles(lane, lanes=LANES):
    """Tile positions that a lane serves, in the order of the halves."""
    return [lane] if lanes == 4 else [lane, lane + 2]


def plane_depth(z0, dzdx, dzdy, sample_x, sample_y):
    return signed32(z0) + signed32(dzdx) * sample_x + signed32(dzdy) * sample_y


def quantize_floor(depth):
    depth = min(max(depth, 0), ONE)
    return depth * CODE_MAX // ONE


def quantize_ceil(depth):
    depth = min(max(depth, 0), ONE)
    return -(-depth * CODE_MAX // ONE)


def tile_bound(x, y, lane, z0, dzdx, dzdy):
    """Codes (tmin, tmax) of the plane over all 64 sample positions of one tile."""
    origin_x = FOOTPRINT_SIZE * x + TILE_SIZE * (lane & 1)
    origin_y = FOOTPRINT_SIZE * y + TILE_SIZE * (lane >> 1)
    near_x = 7 if signed32(dzdx) < 0 else 0
    near_y = 7 if signed32(dzdy) < 0 else 0
    near = plane_depth(z0, dzdx, dzdy, origin_x + near_x, origin_y + near_y)
    far = plane_depth(z0, dzdx, dzdy, origin_x + 7 - near_x, origin_y + 7 - near_y)
    return quantize_floor(near), quantize_ceil(far)


def layer_culled(function, tmin, tmax, low, high):
    if function == NEVER:
        return True
    if function == LESS:
        return tmin >= high
    if function == LEQUAL:
        return tmin > high
    if function == GREATER:
        return tmax <= low
    if function == GEQUAL:
        return tmax < low
    if function == EQUAL:
        return tmax < low or tmin > high
    return False


def survivor_range(function, tmin, tmax, low, high):
    if function in (LESS, LEQUAL):
        return min(tmin, low), min(tmax, high)
    if function in (GREATER, GEQUAL):
        return max(tmin, low), max(tmax, high)
    if function == EQUAL:
        return low, high
    if function == NOTEQUAL:
        return min(tmin, low), max(tmax, high)
    if function == ALWAYS:
        return tmin, tmax
    raise ValueError("no survivors under NEVER")


def joint(first, second):
    return min(first[0], second[0]), max(first[1], second[1])


def width(span):
    return span[1] - span[0]


def merge_tile(record, tmin, tmax, cover, function):
    """Cull one tile and fold the survivors into its record.

    Returns (survivors, new record, branch), where branch names the rule that built the record.
    """
    layer0 = (record.zmin0, record.zmax0)
    layer1 = (record.zmin1, record.zmax1)
    select = record.select

    # Survivors
    keep0 = 0 if layer_culled(function, tmin, tmax, *layer0) else TILE_MASK
    keep1 = 0 if layer_culled(function, tmin, tmax, *layer1) else TILE_MASK
    survivors = cover & ((~select & keep0) | (select & keep1)) & TILE_MASK
    if survivors == 0:
        return 0, record, "unchanged"

    # New group
    from0 = survivors & ~select
    from1 = survivors & select
    if from1 == 0:
        new = survivor_range(function, tmin, tmax, *layer0)
    elif from0 == 0:
        new = survivor_range(function, tmin, tmax, *layer1)
    else:
        new = joint(survivor_range(function, tmin, tmax, *layer0),
                    survivor_range(function, tmin, tmax, *layer1))

    # Remaining groups
    rest0 = ~select & ~survivors & TILE_MASK
    rest1 = select & ~survivors & TILE_MASK
    if rest0 == 0:
        return survivors, Record(*new, *layer1, rest1), "new_in_layer0"
    if rest1 == 0:
        return survivors, Record(*layer0, *new, survivors), "new_in_layer1"

    # Fold of three groups, ties to the first in the order w01, w0n, w1n
    width01 = width(joint(layer0, layer1))
    width0n = width(joint(layer0, new))
    width1n = width(joint(layer1, new))
    if width01 <= width0n and width01 <= width1n:
        return survivors, Record(*joint(layer0, layer1), *new, survivors), "fold01"
    if width0n <= width1n:
        return survivors, Record(*joint(layer0, new), *layer1, rest1), "fold0n"
    return survivors, Record(*layer0, *joint(layer1, new), ~rest0 & TILE_MASK), "fold1n"


class HizModel:
    """Takes packets in order and returns one Result per FOOTPRINT (None for other packets).

    Results depend on the packet order alone, so they are the same at every lane count. The lane count
    only decides where a record is held (stored()).
    """

    def __init__(self, lanes=LANES):
        if lanes not in LANE_OPTIONS:
            raise ValueError(f"no block with {lanes} lanes")
        self.lanes = lanes
        self.records = [[Record.clear(CODE_MAX)] * FOOTPRINTS for _ in range(LANES)]
        self.reset()

    def reset(self):
        # Records survive a reset, as the banks do, but the cleared valid bits hide them.
        self.function = LESS
        self.writes_off = False
        self.pending_clear_code = CODE_MAX
        self.clear_code = CODE_MAX
        self.valid = [[False] * FOOTPRINTS for _ in range(LANES)]
        self.branches = {}

    def packet(self, kind, tag=0, x=0, y=0, cover=0, z0=0, dzdx=0, dzdy=0):
        if kind == DEPTH_FUNC:
            self.function = z0 & 0x7
            self.writes_off = bool(z0 & WRITES_OFF)
            return None
        if kind == CLEAR_DEPTH:
            # takes effect at the next bin start, which is when the depth stage clears
            self.pending_clear_code = z0 & 0xFFFF
            return None
        if kind == BIN_START:
            self.clear_code = self.pending_clear_code
            self.valid = [[False] * FOOTPRINTS for _ in range(LANES)]
            return None
        if kind != FOOTPRINT:
            raise ValueError(f"unknown packet kind {kind}")
        if not (0 <= x < FOOTPRINTS_X and 0 <= y < FOOTPRINTS_Y + GUARD_ROWS):
            raise ValueError(f"footprint ({x}, {y}) is outside the bin and its guard band")

        # A guard-band footprint has no record: all of its coverage survives and nothing changes.
        if y >= FOOTPRINTS_Y:
            return Result(tag, x, y, cover)
        return Result(tag, x, y, self.footprint(x, y, cover, z0, dzdx, dzdy))

    def footprint(self, x, y, cover, z0, dzdx, dzdy):
        index = footprint_index(x, y)
        result = 0
        for lane in range(LANES):
            lane_cover = (cover >> (64 * lane)) & TILE_MASK
            if lane_cover == 0:
                continue
            record = self.read_record(lane, index)
            tmin, tmax = tile_bound(x, y, lane, z0, dzdx, dzdy)
            survivors, record, branch = merge_tile(record, tmin, tmax, lane_cover, self.function)
            self.branches[branch] = self.branches.get(branch, 0) + 1
            result |= survivors << (64 * lane)

            # With writes off the depth stage keeps its depth, so the tile keeps its record and valid bit.
            # Otherwise every covered tile is written back, changed or not.
            if self.writes_off:
                continue
            self.records[lane][index] = record
            self.valid[lane][index] = True
        return result

    def read_record(self, lane, index):
        if self.valid[lane][index]:
            return self.records[lane][index]
        return Record.clear(self.clear_code)

    def stored(self, lane, bank, entry):
        """The record and valid bit held at a lane, bank and entry of the block."""
        index, tile = record_tile(lane, bank, entry, self.lanes)
        return self.records[tile][index], self.valid[tile][index]


def run_packets(packets, model=None):
    model = model or HizModel()
    results = []
    for packet in packets:
        result = model.packet(*packet)
        if result is not None:
            results.append(result)
    return results


def main():
    from case_format import read_packets, read_results

    parser = argparse.ArgumentParser(description="Run a packet case file through the model.")
    parser.add_argument("packets", help="<name>_packets.hex")
    parser.add_argument("--check", metavar="RESULTS", help="compare with a <name>_results.hex file")
    parser.add_argument("--lanes", type=int, choices=LANE_OPTIONS, default=LANES,
                        help="merge lanes of the block (the results are the same)")
    arguments = parser.parse_args()

    results = run_packets(read_packets(arguments.packets), HizModel(arguments.lanes))
    if arguments.check is None:
        for result in results:
            print(f"{result.tag:03x} {result.x:2d} {result.y:2d} {result.cover:064x}")
        return 0

    expected = read_results(arguments.check)
    mismatches = [number for number, (got, want) in enumerate(zip(results, expected)) if got != want]
    if len(results) != len(expected):
        print(f"FAIL: {len(results)} results from the model, {len(expected)} in {arguments.check}")
        return 1
    for number in mismatches[:10]:
        print(f"result {number}: model {results[number]} file {expected[number]}")
    print(f"{'FAIL' if mismatches else 'PASS'}: {len(results)} results, {len(mismatches)} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
