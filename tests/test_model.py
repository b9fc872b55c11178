"""Tests of the functional model, the slot model and the committed case files."""

import copy
import os
import random
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, CASES)

import gen_cases  # noqa: E402
import slots  # noqa: E402
from case_format import read_accepts, read_header, read_packets, read_results  # noqa: E402
from hiz_model import (ALWAYS, BIN_START, CLEAR_DEPTH, CODE_MAX, DEPTH_FUNC, EQUAL, FOOTPRINT,  # noqa: E402
                       GEQUAL, GREATER, LEQUAL, LESS, NEVER, NOTEQUAL, ONE, WRITES_OFF, HizModel, Record,
                       lane_tiles, layer_culled, merge_tile, quantize_ceil, quantize_floor, record_address,
                       record_tile, run_packets, survivor_range, tile_bound)

FULL = (1 << 256) - 1
TILE = (1 << 64) - 1
LEFT = gen_cases.columns(0, 3)
RIGHT = gen_cases.columns(4, 7)


def cols(first, last):
    return gen_cases.columns(first, last)


# Bound and quantization

def test_quantize_at_exact_values():
    assert (quantize_floor(0), quantize_ceil(0)) == (0, 0)
    assert (quantize_floor(ONE), quantize_ceil(ONE)) == (0xFFFF, 0xFFFF)
    assert (quantize_floor(ONE // 2), quantize_ceil(ONE // 2)) == (0x7FFF, 0x8000)
    for code in (1, 0x1234, 0x8000, 0xFFFE):
        exact = gen_cases.flat(code)
        assert (quantize_floor(exact), quantize_ceil(exact)) == (code, code + 1)
        assert quantize_floor(exact - 1) == code - 1
        assert quantize_ceil(exact - 1) == code


def test_quantize_clamps():
    assert (quantize_floor(-1), quantize_ceil(-1)) == (0, 0)
    assert (quantize_floor(-(1 << 42)), quantize_ceil(-(1 << 42))) == (0, 0)
    assert (quantize_floor(ONE + 1), quantize_ceil(ONE + 1)) == (0xFFFF, 0xFFFF)
    assert (quantize_floor(ONE - 1), quantize_ceil(ONE - 1)) == (0xFFFE, 0xFFFF)
    assert (quantize_floor(1), quantize_ceil(1)) == (0, 1)


def test_bound_corners_follow_slope_signs():
    # Footprint (1, 2), lane 3: tile origin (24, 40). dzdx < 0 puts the near corner at x = 31.
    near = (1 << 23) - 256 * 31 + 512 * 40
    far = (1 << 23) - 256 * 24 + 512 * 47
    assert (near, far) == (8401152, 8406528)
    assert tile_bound(1, 2, 3, 1 << 23, -256, 512) == (32816, 32838)
    assert tile_bound(1, 2, 3, 1 << 23, 0xFFFFFF00, 512) == (32816, 32838)

    # Mirrored slopes: near corner (24, 47), far corner (31, 40)
    assert (1 << 23) + 256 * 24 - 512 * 47 == 8370688
    assert tile_bound(1, 2, 3, 1 << 23, 256, -512) == (32697, 32719)


def test_bound_extremes_need_more_than_32_bits():
    assert tile_bound(31, 23, 3, -(1 << 31), (1 << 31) - 1, (1 << 31) - 1) == (0xFFFF, 0xFFFF)
    assert tile_bound(0, 0, 0, (1 << 31) - 1, -(1 << 31), -(1 << 31)) == (0, 0xFFFF)
    assert tile_bound(0, 0, 0, 0x80000000, 0, 0) == (0, 0)


def test_bound_flat_plane_at_one_and_just_below():
    assert tile_bound(5, 5, 2, ONE, 0, 0) == (0xFFFF, 0xFFFF)
    assert tile_bound(5, 5, 2, ONE - 1, 0, 0) == (0xFFFE, 0xFFFF)


# Cull and range rules

@pytest.mark.parametrize("function, tmin, tmax, culled", [
    (NEVER, 0, 0, True),
    (LESS, 199, 300, False), (LESS, 200, 300, True),
    (LEQUAL, 200, 300, False), (LEQUAL, 201, 300, True),
    (GREATER, 0, 100, True), (GREATER, 0, 101, False),
    (GEQUAL, 0, 99, True), (GEQUAL, 0, 100, False),
    (EQUAL, 0, 99, True), (EQUAL, 201, 300, True), (EQUAL, 0, 100, False), (EQUAL, 200, 300, False),
    (NOTEQUAL, 150, 150, False), (NOTEQUAL, 500, 600, False),
    (ALWAYS, 500, 600, False),
])
def test_cull_rule(function, tmin, tmax, culled):
    assert layer_culled(function, tmin, tmax, 100, 200) == culled


@pytest.mark.parametrize("function, expected", [
    (LESS, (50, 200)), (LEQUAL, (50, 200)),
    (GREATER, (100, 250)), (GEQUAL, (100, 250)),
    (EQUAL, (100, 200)), (NOTEQUAL, (50, 250)), (ALWAYS, (50, 250)),
])
def test_survivor_range(function, expected):
    assert survivor_range(function, 50, 250, 100, 200) == expected


# Merge and fold

def test_no_survivor_keeps_record():
    record = Record(10, 20, 30, 40, LEFT)
    assert merge_tile(record, 50, 60, TILE, LESS) == (0, record, "unchanged")


def test_whole_layer_0_replaced():
    survivors, record, branch = merge_tile(Record.clear(CODE_MAX), 100, 200, TILE, LESS)
    assert (survivors, record, branch) == (TILE, Record(100, 200, CODE_MAX, CODE_MAX, 0), "new_in_layer0")


def test_partial_cover_goes_to_layer_1():
    survivors, record, branch = merge_tile(Record.clear(CODE_MAX), 100, 200, LEFT, LESS)
    assert (survivors, record, branch) == (LEFT, Record(CODE_MAX, CODE_MAX, 100, 200, LEFT), "new_in_layer1")


def test_survivors_from_both_layers_join_ranges():
    record = Record(300, 400, 500, 600, LEFT)
    survivors, record, branch = merge_tile(record, 100, 200, cols(2, 5), LESS)
    assert survivors == cols(2, 5)
    assert record == Record(300, 600, 100, 200, cols(2, 5)) and branch == "fold01"

    # Layer 0 survivors give [100, 400], layer 1 survivors [100, 450]
    survivors, record, branch = merge_tile(Record(300, 400, 500, 600, LEFT), 100, 450, cols(2, 5), LESS)
    assert record == Record(300, 600, 100, 450, cols(2, 5))


def test_fold_tie_w01_w0n_goes_to_w01():
    record = Record(0x7FFF, 0x7FFF, 0, 0, LEFT)
    survivors, record, branch = merge_tile(record, 0xFFFD, 0xFFFE, cols(2, 5), ALWAYS)
    assert branch == "fold01"
    assert record == Record(0, 0x7FFF, 0xFFFD, 0xFFFE, cols(2, 5))


def test_fold_tie_w0n_w1n_goes_to_w0n():
    record = Record(0, 0, 0xFFFF, 0xFFFF, LEFT)
    survivors, record, branch = merge_tile(record, 0x7FFF, 0x8000, cols(2, 5), ALWAYS)
    assert branch == "fold0n"
    assert record == Record(0, 0x8000, 0xFFFF, 0xFFFF, cols(0, 1))


def test_fold_w1n_selects_all_but_rest_of_layer_0():
    record = Record(0, 0, 0x9000, 0x9000, LEFT)
    survivors, record, branch = merge_tile(record, 0xA000, 0xA000, cols(2, 5), ALWAYS)
    assert branch == "fold1n"
    assert record == Record(0, 0, 0x9000, 0xA000, cols(0, 5))


def test_fold_three_way_tie_goes_to_w01():
    record = Record(0, 10, 0, 10, LEFT)
    assert merge_tile(record, 0, 10, cols(2, 5), ALWAYS)[2] == "fold01"


def test_record_packing():
    record = Record(0x1111, 0x2222, 0x3333, 0x4444, 0x0123456789ABCDEF)
    assert record.pack() == 0x1111_2222_3333_4444_0123456789ABCDEF
    assert Record.unpack(record.pack()) == record


# Packet order, configuration and valid bits

def footprint(index, z0, cover=FULL, tag=0, dzdx=0, dzdy=0):
    return (FOOTPRINT, tag, index % 32, index // 32, cover, z0, dzdx, dzdy)


def covers(packets):
    return [result.cover for result in run_packets(packets)]


def test_reset_state_is_less_and_clear_one():
    # The second footprint at 1.0 - 2^-24 still survives, because its bound is [0xFFFE, 0xFFFF]
    packets = [footprint(0, ONE), footprint(1, ONE - 1), footprint(1, ONE - 1), footprint(1, ONE)]
    assert covers(packets) == [0, FULL, FULL, 0]


def test_zero_cover_gives_empty_result_and_touches_nothing():
    model = HizModel()
    result = model.packet(*footprint(37, 0, cover=0, tag=0xABC))
    assert result == (0xABC, 5, 1, 0)
    model.packet(CLEAR_DEPTH, z0=0x4000)
    model.packet(BIN_START)
    assert model.packet(*footprint(37, ONE // 2)).cover == 0


def test_clear_record_after_bin_start_and_clear_depth():
    packets = [footprint(5, gen_cases.depth(0.2)), (CLEAR_DEPTH, 0, 0, 0, 0, 0xFFFF4000, 0, 0),
               (BIN_START, 0, 0, 0, 0, 0, 0, 0),
               footprint(5, gen_cases.flat(0x4000)), footprint(6, gen_cases.flat(0x3FFE)),
               footprint(6, gen_cases.flat(0x3000))]
    assert covers(packets) == [FULL, 0, FULL, FULL]


def test_clear_depth_waits_for_the_next_bin_start():
    packets = [footprint(8, gen_cases.depth(0.8)), (CLEAR_DEPTH, 0, 0, 0, 0, gen_cases.code(0.1), 0, 0),
               footprint(8, gen_cases.depth(0.5)), footprint(9, gen_cases.depth(0.5)),
               (BIN_START, 0, 0, 0, 0, 0, 0, 0), footprint(9, gen_cases.depth(0.5))]
    assert covers(packets) == [FULL, FULL, FULL, 0]


def test_culled_footprint_still_writes_clear_record():
    packets = [(CLEAR_DEPTH, 0, 0, 0, 0, gen_cases.code(0.5), 0, 0), (BIN_START, 0, 0, 0, 0, 0, 0, 0),
               footprint(3, gen_cases.depth(0.8)), (CLEAR_DEPTH, 0, 0, 0, 0, gen_cases.code(0.2), 0, 0),
               footprint(3, gen_cases.depth(0.3)), footprint(4, gen_cases.depth(0.3))]
    assert covers(packets) == [0, FULL, FULL]


def test_depth_function_ignores_upper_bits():
    packets = [(DEPTH_FUNC, 0, 0, 0, 0, 0xFFFFFFF0 | GREATER, 0, 0), footprint(0, ONE)]
    assert covers(packets) == [0]
    packets = [(DEPTH_FUNC, 0, 0, 0, 0, 0xFFFFFFF0 | LEQUAL, 0, 0), footprint(0, ONE), footprint(0, ONE)]
    assert covers(packets) == [FULL, FULL]


def test_lanes_keep_their_own_tiles():
    lane_2 = TILE << 128
    packets = [footprint(0, gen_cases.depth(0.3), cover=lane_2), footprint(0, gen_cases.depth(0.5))]
    assert covers(packets) == [lane_2, FULL & ~lane_2]


# Depth writes off

def depth_func(function, writes_off=False):
    return (DEPTH_FUNC, 0, 0, 0, 0, function | (WRITES_OFF if writes_off else 0), 0, 0)


def transparent_pass(writes_off):
    return [footprint(9, gen_cases.depth(0.5)), depth_func(LESS, writes_off), footprint(9, gen_cases.depth(0.3)),
            depth_func(LESS), footprint(9, gen_cases.depth(0.4))]


def test_opaque_behind_writes_off_pass_survives():
    assert covers(transparent_pass(writes_off=True)) == [FULL, FULL, FULL]


def test_opaque_behind_writes_on_pass_is_culled():
    assert covers(transparent_pass(writes_off=False)) == [FULL, FULL, 0]


def test_writes_off_footprint_leaves_record_and_valid_bit():
    model = HizModel()
    model.packet(*footprint(9, gen_cases.depth(0.5), cover=LEFT))
    before = (model.records[0][9], model.valid[0][9], model.valid[1][9])
    model.packet(*depth_func(ALWAYS, writes_off=True))
    assert model.packet(*footprint(9, gen_cases.depth(0.2))).cover == FULL
    assert (model.records[0][9], model.valid[0][9], model.valid[1][9]) == before


@pytest.mark.parametrize("first_off, second_off, expected", [
    (False, True, [FULL, FULL, FULL, 0]),
    (True, False, [FULL, FULL, 0, 0]),
    (True, True, [FULL, FULL, FULL, FULL]),
    (False, False, [FULL, FULL, 0, 0]),
])
def test_writes_off_back_to_back_orders(first_off, second_off, expected):
    # 0.3 and then 0.2 on a clear tile, and two probes with writes off that show the record left behind
    packets = [depth_func(LESS, first_off), footprint(4, gen_cases.depth(0.3)),
               depth_func(LESS, second_off), footprint(4, gen_cases.depth(0.2)),
               depth_func(LESS, True), footprint(4, gen_cases.depth(0.25)), footprint(4, gen_cases.depth(0.35))]
    assert covers(packets) == expected


def test_writes_off_off_then_off_keep_clear_tile():
    packets = [depth_func(LESS, True), footprint(4, gen_cases.depth(0.3)), footprint(4, gen_cases.depth(0.6)),
               depth_func(LESS), footprint(4, gen_cases.depth(0.9)), footprint(4, gen_cases.depth(0.95))]
    assert covers(packets) == [FULL, FULL, FULL, 0]


def test_writes_off_resets_to_zero():
    model = HizModel()
    assert model.writes_off is False
    model.packet(*depth_func(GREATER, True))
    assert model.writes_off is True
    model.reset()
    assert (model.function, model.writes_off) == (LESS, False)


def test_bin_start_and_clear_depth_keep_writes_off():
    model = HizModel()
    model.packet(*depth_func(LESS, True))
    model.packet(CLEAR_DEPTH, z0=gen_cases.code(0.5))
    model.packet(BIN_START)
    assert model.writes_off is True

    # A writes-off footprint culls against the new clear depth and leaves the tile clear
    assert model.packet(*footprint(6, gen_cases.depth(0.7))).cover == 0
    assert model.packet(*footprint(6, gen_cases.depth(0.4))).cover == FULL
    assert not any(model.valid[lane][6] for lane in range(4))
    model.packet(*depth_func(LESS))
    assert model.packet(*footprint(6, gen_cases.depth(0.45))).cover == FULL


def test_only_bit_3_sets_writes_off():
    model = HizModel()
    model.packet(DEPTH_FUNC, z0=0xFFFFFFF0 | LESS)
    assert model.writes_off is False
    model.packet(DEPTH_FUNC, z0=WRITES_OFF | LESS)
    assert model.writes_off is True


def test_writes_on_gives_old_results_on_random_stream():
    # The committed random results predate depth writes off, and the stream keeps bit 3 clear
    packets = read_packets(os.path.join(CASES, "random_packets.hex"))
    functions = [packet for packet in packets if packet[0] == DEPTH_FUNC]
    assert functions and not any(packet[5] & WRITES_OFF for packet in functions)
    assert any(packet[5] >> 4 for packet in functions)
    assert run_packets(packets) == read_results(os.path.join(CASES, "random_results.hex"))

    # The same kind of stream with bit 3 set gives other results
    traffic = slots.random_traffic(random.Random(3), 1500)
    assert all(packet[5] & WRITES_OFF == 0 for packet in traffic if packet[0] == DEPTH_FUNC)
    forced = [packet[:5] + (packet[5] | WRITES_OFF,) + packet[6:] if packet[0] == DEPTH_FUNC else packet
              for packet in traffic]
    assert run_packets(traffic) != run_packets(forced)


def test_writes_off_case_starts_with_transparent_pass_and_has_a_quarter_off():
    packets = read_packets(os.path.join(CASES, "writes_off_packets.hex"))
    footprints, off = gen_cases.writes_off_share(packets)
    assert 0.2 * footprints <= off <= 0.3 * footprints
    assert [result.cover for result in read_results(os.path.join(CASES, "writes_off_results.hex"))[:3]] == [FULL] * 3


def test_cycle_model_agrees_with_writes_off():
    case = gen_cases.Case()
    gen_cases.writes_off_directed(case)
    packets = case.packets + gen_cases.writes_off_case(5, 1500)
    expected = run_packets(packets)
    generator = random.Random(9)
    assert slot_simulation().run(packets) == expected
    assert slot_simulation().run(packets, slots.random_pattern(generator, 0.7, 4),
                                 slots.random_pattern(generator, 0.5, 15)) == expected


# Guard band

GUARD_FIRST = 32 * 24


def guard(tile, z0, cover=FULL, tag=0, dzdx=0, dzdy=0):
    """Footprint of row 24 + y at the column of tile (x, y) of rows 0 to 7."""
    return footprint(GUARD_FIRST + tile % 256, z0, cover, tag, dzdx, dzdy)


def model_state(model):
    return (copy.deepcopy(model.records), copy.deepcopy(model.valid), model.function, model.writes_off,
            model.pending_clear_code, model.clear_code)


def in_bin_results(packets):
    return [result for result in run_packets(packets) if result.y < 24]


def test_guard_rows_wrap_onto_rows_0_to_7_of_the_record_address():
    # Bank i mod 3 and 8-bit entry i div 3, as the plan places a record
    for index in range(GUARD_FIRST, 1024):
        assert (index % 3, (index // 3) % 256) == ((index - GUARD_FIRST) % 3, (index - GUARD_FIRST) // 3)


@pytest.mark.parametrize("function", range(8))
@pytest.mark.parametrize("writes_off", (False, True))
def test_guard_footprint_keeps_its_coverage_and_changes_no_state(function, writes_off):
    generator = random.Random(function + 8 * writes_off)
    model = HizModel()
    model.packet(CLEAR_DEPTH, z0=gen_cases.code(0.5))
    model.packet(BIN_START)
    for row in range(8):
        model.packet(*footprint(32 * row + 3 * row, gen_cases.depth(0.3), cover=LEFT | (RIGHT << 128)))
    model.packet(*depth_func(function, writes_off))
    model.packet(CLEAR_DEPTH, z0=gen_cases.code(0.7))
    before = model_state(model)
    for row in range(8):
        for column in (0, 1, 2, 31, 3 * row):
            for value in (-0.1, 0.1, 0.3, 0.5, 0.9, 1.2):
                cover = generator.choice((FULL, 0, LEFT << 64, generator.getrandbits(256)))
                slope = generator.choice((0, 1 << 14, -(1 << 14)))
                packet = guard(32 * row + column, gen_cases.depth(value), cover, 0x5A5, slope, -slope)
                assert model.packet(*packet) == (0x5A5, column, 24 + row, cover)
    assert model_state(model) == before


def test_guard_example_of_the_interface():
    # Row 24, column 5 under NEVER keeps 0xFF in tile 0, and row 0, column 5 culls against its old record
    packets = [footprint(5, gen_cases.depth(0.4)), depth_func(NEVER), guard(5, gen_cases.depth(0.9), cover=0xFF),
               depth_func(LESS), footprint(5, gen_cases.depth(0.45)), footprint(5, gen_cases.depth(0.35))]
    assert covers(packets) == [FULL, 0xFF, 0, FULL]


@pytest.mark.parametrize("column", (0, 1, 2, 31))
@pytest.mark.parametrize("row", range(8))
def test_guard_footprint_next_to_its_aliased_tile(row, column):
    tile = 32 * row + column
    deep, shallow = gen_cases.depth(0.9), gen_cases.depth(0.3)

    # bin footprint then guard footprint, guard then bin, bin-guard-bin and guard-guard-bin
    orders = [
        ([footprint(tile, shallow), guard(tile, deep), footprint(tile, gen_cases.depth(0.25)),
          footprint(tile, gen_cases.depth(0.27))], [FULL, FULL, FULL, 0]),
        ([guard(tile, shallow), footprint(tile, gen_cases.depth(0.5)), footprint(tile, gen_cases.depth(0.55))],
         [FULL, FULL, 0]),
        ([footprint(tile, gen_cases.depth(0.5)), guard(tile, shallow), footprint(tile, gen_cases.depth(0.4)),
          footprint(tile, gen_cases.depth(0.45))], [FULL, FULL, FULL, 0]),
        ([guard(tile, shallow), guard(tile, deep), footprint(tile, gen_cases.depth(0.95)),
          footprint(tile, gen_cases.depth(0.97))], [FULL, FULL, FULL, 0]),
    ]
    for packets, expected in orders:
        assert covers(packets) == expected
        assert in_bin_results(packets) == in_bin_results([packet for packet in packets if packet[3] < 24])


def test_guard_footprint_leaves_a_clear_tile_clear():
    # The tile's last record is from the bin before, and the new bin clears to 0.5
    packets = [footprint(70, gen_cases.depth(0.1)), (CLEAR_DEPTH, 0, 0, 0, 0, gen_cases.code(0.5), 0, 0),
               (BIN_START, 0, 0, 0, 0, 0, 0, 0), guard(70, gen_cases.depth(0.3)), depth_func(LESS, True),
               footprint(70, gen_cases.depth(0.45)), footprint(70, gen_cases.depth(0.55))]
    assert covers(packets) == [FULL, FULL, FULL, 0]


def test_guard_footprint_first_after_bin_start_and_reset():
    model = HizModel()
    model.packet(*footprint(9, gen_cases.depth(0.3)))
    model.packet(CLEAR_DEPTH, z0=gen_cases.code(0.5))
    model.packet(BIN_START)
    assert model.packet(*guard(9, gen_cases.depth(0.9))).cover == FULL
    assert model.packet(*footprint(9, gen_cases.depth(0.55))).cover == 0
    assert model.packet(*footprint(9, gen_cases.depth(0.45))).cover == FULL

    model.packet(*depth_func(GREATER, True))
    model.reset()
    assert model.packet(*guard(9, ONE)).cover == FULL
    assert (model.function, model.writes_off, model.clear_code) == (LESS, False, CODE_MAX)
    assert model.packet(*footprint(9, gen_cases.depth(0.5))).cover == FULL
    assert model.packet(*footprint(9, gen_cases.depth(0.55))).cover == 0


@pytest.mark.parametrize("seed", range(3))
def test_guard_footprints_in_random_traffic_change_no_bin_result(seed):
    generator = random.Random(seed)
    traffic = gen_cases.writes_off_case(seed + 11, 1500)
    mixed = []
    for packet in traffic:
        mixed.append(packet)
        if packet[0] == FOOTPRINT and generator.random() < 0.2:
            tile = packet[2] + 32 * packet[3] if generator.random() < 0.7 else generator.randrange(256)
            mixed.append(guard(tile, generator.getrandbits(32), generator.getrandbits(256), generator.getrandbits(12),
                               generator.randint(-(1 << 16), 1 << 16), generator.randint(-(1 << 16), 1 << 16)))
    results = run_packets(mixed)
    guards = [packet for packet in mixed if packet[0] == FOOTPRINT and packet[3] >= 24]
    assert len(guards) > 150
    assert [result for result in results if result.y >= 24] == [packet[1:5] for packet in guards]
    assert [result for result in results if result.y < 24] == run_packets(traffic)


def test_rows_below_the_guard_band_are_refused():
    with pytest.raises(ValueError):
        HizModel().packet(FOOTPRINT, 0, 0, 32, FULL, 0, 0, 0)
    with pytest.raises(ValueError):
        HizModel().packet(FOOTPRINT, 0, 32, 24, FULL, 0, 0, 0)


# Review cases

def scenario_covers(function):
    case = gen_cases.Case()
    function(case)
    return case.packets, covers(case.packets)


def test_two_bin_starts_leave_tile_clear():
    case = gen_cases.Case()
    case.footprint(40, FULL, gen_cases.depth(0.2))
    case.bin_start()
    case.bin_start()
    case.footprint(40, FULL, gen_cases.depth(0.5))
    case.footprint(40, FULL, gen_cases.depth(0.6))
    assert covers(case.packets) == [FULL, FULL, 0]


def test_culled_footprint_does_not_lose_update():
    packets, results = scenario_covers(gen_cases.review_lost_update)
    indices = [packet[2] + 32 * packet[3] for packet in packets if packet[0] == FOOTPRINT]
    assert results[:2] == [FULL, 0]
    probes = [cover for index, cover, packet in zip(indices, results, [p for p in packets if p[0] == FOOTPRINT])
              if index == 0 and packet[5] == gen_cases.depth(0.3)]
    assert probes and all(cover == 0 for cover in probes)
    assert results[-1] == FULL


def test_culled_footprint_on_clear_tile_writes_record():
    packets, results = scenario_covers(gen_cases.review_culled_on_clear_tile)
    assert results[0] == FULL
    assert results[-3:] == [0, FULL, 0]


def test_clear_depth_one_keeps_triangles_just_in_front():
    model = HizModel()
    assert model.packet(*footprint(0, ONE - 1)).cover == FULL
    assert model.packet(*footprint(1, gen_cases.flat(0xFFFE))).cover == FULL
    assert model.packet(*footprint(2, ONE)).cover == 0


def slot_simulation(track_data=True):
    return slots.SlotSimulation(slots.WBUF_ENTRIES, slots.LANE_CREDITS, slots.OUTPUT_SLOTS, track_data)


@pytest.mark.parametrize("function", gen_cases.SCENARIOS, ids=lambda function: function.__name__)
def test_cycle_model_agrees_on_directed_scenarios(function):
    case = gen_cases.Case()
    function(case)
    expected = run_packets(case.packets)
    generator = random.Random(7)
    assert slot_simulation().run(case.packets) == expected
    assert slot_simulation().run(case.packets, slots.random_pattern(generator, 0.7, 4),
                                 slots.random_pattern(generator, 0.5, 15)) == expected


# Case files

def committed_cases():
    names = sorted(name[:-len("_packets.hex")] for name in os.listdir(CASES) if name.endswith("_packets.hex"))
    assert {"directed", "random", "raster"} <= set(names)
    return names


@pytest.mark.parametrize("name", committed_cases())
def test_case_files_regenerate_identically(name, tmp_path):
    header = read_header(os.path.join(CASES, f"{name}_packets.hex"))
    prefix = "// Generated by tests/cases/gen_cases.py "
    assert header.startswith(prefix)
    assert read_header(os.path.join(CASES, f"{name}_results.hex")) == header
    assert read_header(os.path.join(CASES, f"{name}_accepts.hex")) == header
    gen_cases.main(["--out", str(tmp_path)] + header[len(prefix):].split())
    for suffix in ("_packets.hex", "_results.hex", "_accepts.hex"):
        with open(os.path.join(CASES, name + suffix), "rb") as committed:
            with open(os.path.join(tmp_path, name + suffix), "rb") as fresh:
                assert committed.read() == fresh.read(), f"{name}{suffix} is out of step with the model"


@pytest.mark.parametrize("name", committed_cases())
def test_case_files_stay_small_and_match_model(name):
    packets_path = os.path.join(CASES, f"{name}_packets.hex")
    results_path = os.path.join(CASES, f"{name}_results.hex")
    assert os.path.getsize(packets_path) + os.path.getsize(results_path) < 1_100_000
    assert run_packets(read_packets(packets_path)) == read_results(results_path)


@pytest.mark.parametrize("name", committed_cases())
def test_accept_cycles_cover_every_packet(name):
    cycles, (ready, stall) = read_accepts(os.path.join(CASES, f"{name}_accepts.hex"))
    assert len(cycles) == len(read_packets(os.path.join(CASES, f"{name}_packets.hex")))
    assert cycles[0] == 0 and all(later > earlier for earlier, later in zip(cycles, cycles[1:]))
    assert ready >= 1


def test_bank_cases_stall_and_use_a_stalling_sink():
    stalls = {}
    for name in ("banks", "banks_stalls"):
        cycles, sink = read_accepts(os.path.join(CASES, f"{name}_accepts.hex"))
        stalls[name] = (sum(later - earlier - 1 for earlier, later in zip(cycles, cycles[1:])), sink)
    assert stalls["banks"][0] > 200 and stalls["banks"][1] == (1, 0)
    assert stalls["banks_stalls"][0] > 200 and stalls["banks_stalls"][1][1] > 0


def test_accept_reader_rejects_missing_end_marker(tmp_path):
    path = tmp_path / "broken_accepts.hex"
    path.write_text("// broken\n" + "0" * 16 + "\n")
    with pytest.raises(ValueError):
        read_accepts(str(path))


def test_bypass_chains_reach_every_merge_branch():
    case = gen_cases.Case()
    gen_cases.bypass_chains(case)
    tally = gen_cases.merge_tally(case.packets)
    for branch in ("unchanged", "new_in_layer0", "new_in_layer1", "fold01", "fold0n", "fold1n", "low1_from_tmin",
                   "all_layer0"):
        assert tally.get(branch, 0) >= 20, branch


def test_stale_drain_order_needs_the_new_bin_record():
    case = gen_cases.Case()
    gen_cases.stale_drain(case, 1, 3, 1, 4, 301)
    results = run_packets(case.packets)
    assert results[-2].cover == FULL and results[-1].cover == 0

    # Under the old record the first read is culled
    stale_last = [packet for packet in case.packets if packet[0] != BIN_START]
    assert run_packets(stale_last)[-2].cover == 0


class StaleMatchLane(slots.SlotSimulation):
    """Slot model in which one lane's write at W also takes a stale entry of its tile, for one entry."""

    def __init__(self, lane, entry):
        super().__init__(slots.WBUF_ENTRIES, slots.LANE_CREDITS, slots.OUTPUT_SLOTS)
        self.lane = lane
        self.entry = entry
        self.stale_matches = 0

    def buffer_write(self, write, lane_number, lane):
        entry = lane.entries[self.entry]
        if (lane_number == self.lane and not write.stale and entry.stale and entry.state != "free"
                and entry.index == write.index):
            entry.stale = False
            self.stale_matches += 1
        return super().buffer_write(write, lane_number, lane)


@pytest.mark.parametrize("lane", range(4))
def test_stale_entry_match_moves_acceptance_cycles(lane):
    case = gen_cases.Case()
    gen_cases.stale_entry_per_lane(case)
    reference = slot_simulation()
    expected = reference.run(case.packets)
    for entry in range(8):
        matching = StaleMatchLane(lane, entry)

        # The merged record is the same either way, so only the credit and ras_ready show it
        assert matching.run(case.packets) == expected
        assert matching.stale_matches > 0, f"entry {entry}"
        assert matching.packet_cycles != reference.packet_cycles, f"entry {entry}"


def test_case_reader_rejects_missing_end_marker(tmp_path):
    path = tmp_path / "broken_packets.hex"
    path.write_text("// broken\n" + "0" * 96 + "\n")
    with pytest.raises(ValueError):
        read_packets(str(path))


# Slot model

PACKAGE_SIZES = ("WBUF_ENTRIES", "LANE_CREDITS", "OUTPUT_SLOTS")


def package_sizes(names=PACKAGE_SIZES):
    path = os.path.join(ROOT, "rtl", "hiz_pkg.sv")
    assert os.path.exists(path), "rtl/hiz_pkg.sv is missing"
    with open(path) as stream:
        text = stream.read()
    sizes = []
    for name in names:
        match = re.search(rf"localparam\s+(?:int\s+(?:unsigned\s+)?)?{name}\s*=\s*(\d+)\s*;", text)
        assert match, f"{name} not found in rtl/hiz_pkg.sv"
        sizes.append(int(match.group(1)))
    return tuple(sizes)


def test_package_sizes_match_slot_simulation():
    assert slots.sizes() == package_sizes() == tuple(getattr(slots, name) for name in PACKAGE_SIZES)


def test_two_lane_package_sizes_match_slot_simulation():
    # At two lanes the write buffer size is the proof's, the simulation only
    # bounds it from below, and the lanes have no credits to compare
    wbuf_entries, output_slots = package_sizes(("TWO_LANE_WBUF_ENTRIES", "TWO_LANE_OUTPUT_SLOTS"))
    assert output_slots == slots.SIZES[2][2] == 4
    assert wbuf_entries >= slots.SIZES[2][0]
    assert "TWO_LANE_CREDITS" not in open(os.path.join(ROOT, "rtl", "hiz_pkg.sv")).read()


def test_narrow_rectangle_needs_one_more_credit():
    rectangle = slots.rectangle(4, 8, 0, 0)
    short = slots.SlotSimulation(slots.WBUF_ENTRIES, 9, slots.OUTPUT_SLOTS, track_data=False)
    short.run(rectangle)
    assert short.stall_cycles > 0 and short.worst_bank_wait == 1
    enough = slots.SlotSimulation(slots.WBUF_ENTRIES, 10, slots.OUTPUT_SLOTS, track_data=False)
    enough.run(rectangle)
    assert enough.stall_cycles == 0
    assert enough.accept_cycles == list(range(len(rectangle)))


def test_full_bin_keeps_full_rate():
    simulation = slot_simulation(track_data=False)
    simulation.run(slots.raster_traffic().__next__()[1])
    assert simulation.stall_cycles == 0 and simulation.worst_bank_wait == 0
    assert simulation.result_cycles[0] - simulation.accept_cycles[0] == 6


def test_stride_three_fills_buffer_then_drains():
    behaviour = slots.stride3_behaviour(11, 11, 7)
    assert behaviour["accepted_before_low"] == 11
    assert behaviour["peak_entries"] <= 11


@pytest.mark.parametrize("wbuf_entries, lane_credits, output_slots, seed",
                         [(11, 11, 7, 0), (11, 11, 7, 1), (3, 3, 2, 2), (5, 5, 9, 3)])
def test_random_traffic_never_finds_buffer_full(wbuf_entries, lane_credits, output_slots, seed):
    slots.random_check(wbuf_entries, lane_credits, output_slots, seed, packets=1500)


def test_eight_entries_hold_ten_credits():
    behaviour = slots.stride3_behaviour(8, 10, slots.OUTPUT_SLOTS)
    assert behaviour["accepted_before_low"] == 10
    assert behaviour["peak_entries"] == 8

    # Seed 0 reaches all eight entries
    peaks = [slots.random_check(8, 10, slots.OUTPUT_SLOTS, seed, packets=1500).peak_entries for seed in range(3)]
    assert max(peaks) == 8


def test_seven_entries_run_out_with_ten_credits():
    simulation = slots.SlotSimulation(7, 10, slots.OUTPUT_SLOTS, track_data=False)
    with pytest.raises(slots.BufferFull):
        simulation.run(slots.stride3_traffic())
    assert slots.first_overflow(7, 10, slots.OUTPUT_SLOTS, seeds=0)[0] == "stride 3"


# Two lanes

TWO_LANE_CASES = os.path.join(ROOT, "tests", "cases_2lane")


def two_lane_simulation(track_data=True, wbuf_entries=None, lane_credits=None, output_slots=None):
    sizes = slots.SIZES[2]
    return slots.SlotSimulation(wbuf_entries or sizes[0], lane_credits or sizes[1], output_slots or sizes[2],
                                track_data, lanes=2)


@pytest.mark.parametrize("lanes", (2, 4))
def test_every_record_has_its_own_address(lanes):
    addresses = {record_address(index, tile, lanes) for index in range(768) for tile in range(4)}
    assert len(addresses) == 4 * 768
    assert {lane for lane, _, _ in addresses} == set(range(lanes))
    assert {bank for _, bank, _ in addresses} == set(range(12 // lanes))
    assert {entry for _, _, entry in addresses} == set(range(256))
    for index in range(768):
        for tile in range(4):
            assert record_tile(*record_address(index, tile, lanes), lanes) == (index, tile)


def test_two_lane_records_follow_the_halves():
    # Lane l owns tiles l and l + 2; half h is bank 2 (i mod 3) + h, entry i div 3
    assert [record_address(37, tile, 2) for tile in range(4)] == [(0, 2, 12), (1, 2, 12), (0, 3, 12), (1, 3, 12)]
    assert lane_tiles(1, 2) == [1, 3] and lane_tiles(1, 4) == [1]

    # Raster order reads the six banks in turn, stride 3 one pair, and a column walks the pairs
    assert [record_address(index, 2 * half, 2)[1] for index in range(4) for half in range(2)] == [0, 1, 2, 3, 4, 5, 0, 1]
    assert {record_address(3 * number + 1, tile, 2)[1] for number in range(256) for tile in range(4)} == {2, 3}
    assert [record_address(32 * row, 0, 2)[1] for row in range(4)] == [0, 4, 2, 0]

    # Guard rows wrap onto rows 0 to 7
    assert record_address(32 * 24 + 5, 3, 2) == record_address(5, 3, 2)


def test_model_results_do_not_depend_on_the_lanes():
    traffic = slots.random_traffic(random.Random(5), 1200)
    two, four = HizModel(2), HizModel(4)
    assert run_packets(traffic, two) == run_packets(traffic, four)
    for lane, bank, entry in ((0, 0, 0), (1, 5, 255), (0, 3, 17)):
        index, tile = record_tile(lane, bank, entry, 2)
        assert two.stored(lane, bank, entry) == (four.records[tile][index], four.valid[tile][index])
    with pytest.raises(ValueError):
        HizModel(3)


def test_two_lane_bin_at_half_rate_with_latency_7():
    simulation = two_lane_simulation(track_data=False)
    packets = slots.raster_traffic().__next__()[1]
    simulation.run(packets)
    assert simulation.accept_cycles == list(range(0, 2 * len(packets), 2))
    assert simulation.stall_cycles == 0 and simulation.worst_bank_wait == 0
    assert {result - accept for accept, result in zip(simulation.accept_cycles, simulation.result_cycles)} == {7}

    # Low exactly in the cycle after each footprint
    assert simulation.ready_trace[:8] == [True, False] * 4


def test_two_lane_packet_between_footprints_costs_one_cycle():
    for kind in (DEPTH_FUNC, CLEAR_DEPTH, BIN_START):
        simulation = two_lane_simulation()
        packets = [footprint(0, 0), (kind, 0, 0, 0, 0, LESS, 0, 0), footprint(0, 0), footprint(1, 0)]
        simulation.run(packets)
        assert simulation.packet_cycles == [0, 2, 3, 5]
        assert simulation.ready_trace[:6] == [True, False, True, True, False, True]


def test_two_lane_sizes_are_ten_credits_and_four_slots():
    assert slots.smallest("credits", lanes=2)[0] == 10
    assert slots.SIZES[2][1:] == (10, 4)
    assert slots.stalls_on_raster(10, 10, 4, lanes=2) == []
    assert slots.stalls_on_raster(10, 10, 3, first_only=True, lanes=2)
    assert slots.stalls_on_raster(9, 9, 4, first_only=True, lanes=2)


def test_two_lane_stride_3_waits_only_off_the_grid():
    steady = slots.stride3_behaviour(8, 10, 4, lanes=2)
    assert steady["stall_cycles"] == 0 and steady["worst_bank_wait"] == 0
    spaced = slots.stride3_behaviour(8, 10, 4, lanes=2, spacer=2)
    assert spaced["stall_cycles"] == 0 and spaced["worst_bank_wait"] == 1
    short = two_lane_simulation(track_data=False, wbuf_entries=9, lane_credits=9)
    short.run(slots.stride3_traffic(2))
    assert short.stall_cycles > 0


@pytest.mark.parametrize("seed", range(3))
def test_two_lane_random_traffic_matches_the_model(seed):
    simulation = slots.random_check(*slots.SIZES[2], seed, packets=1500, lanes=2)
    assert simulation.peak_output <= 4


@pytest.mark.parametrize("function", gen_cases.SCENARIOS, ids=lambda function: function.__name__)
def test_two_lane_cycle_model_agrees_on_directed_scenarios(function):
    case = gen_cases.Case()
    function(case)
    assert two_lane_simulation().run(case.packets) == run_packets(case.packets)


def test_guard_footprint_takes_no_entry_in_the_cycle_model():
    for lanes in (2, 4):
        simulation = slots.SlotSimulation(*slots.SIZES[lanes], lanes=lanes)
        packets = [footprint(5, gen_cases.depth(0.3)), footprint(5 + 768, gen_cases.depth(0.9)),
                   footprint(5, gen_cases.depth(0.5)), footprint(5, gen_cases.depth(0.2))]
        assert simulation.run(packets) == run_packets(packets)
        assert [result.cover for result in simulation.results] == [FULL, FULL, 0, FULL]


def two_lane_cases():
    return sorted(name[:-len("_accepts.hex")] for name in os.listdir(TWO_LANE_CASES) if name.endswith("_accepts.hex"))


def test_every_case_has_two_lane_cycles():
    assert two_lane_cases() == committed_cases()
    assert not [name for name in os.listdir(TWO_LANE_CASES) if not name.endswith("_accepts.hex")]


@pytest.mark.parametrize("name", two_lane_cases())
def test_two_lane_accepts_regenerate_identically(name, tmp_path):
    path = os.path.join(TWO_LANE_CASES, f"{name}_accepts.hex")
    header = read_header(path)
    prefix = "// Generated by tests/cases/gen_cases.py --lanes 2 "
    assert header.startswith(prefix)
    four_lane = read_header(os.path.join(CASES, f"{name}_packets.hex"))
    assert four_lane == "// Generated by tests/cases/gen_cases.py " + header[len(prefix):]
    gen_cases.main(["--out", str(tmp_path), "--lanes", "2"] + header[len(prefix):].split())
    assert sorted(os.listdir(tmp_path)) == [f"{name}_accepts.hex"]
    with open(path, "rb") as committed, open(os.path.join(tmp_path, f"{name}_accepts.hex"), "rb") as fresh:
        assert committed.read() == fresh.read(), f"{name}_accepts.hex is out of step with the model"


@pytest.mark.parametrize("name", two_lane_cases())
def test_two_lane_accepts_keep_the_rate(name):
    cycles, sink = read_accepts(os.path.join(TWO_LANE_CASES, f"{name}_accepts.hex"))
    packets = read_packets(os.path.join(CASES, f"{name}_packets.hex"))
    assert len(cycles) == len(packets) and cycles[0] == 0
    assert sink == read_accepts(os.path.join(CASES, f"{name}_accepts.hex"))[1]
    for (kind, *_), cycle, later in zip(packets, cycles, cycles[1:]):
        assert later - cycle >= (2 if kind == FOOTPRINT else 1)


def test_derivative_case_reaches_every_bank_of_both_lanes():
    packets = read_packets(os.path.join(CASES, "derivative_packets.hex"))
    banks = set()
    for kind, _, x, y, cover, *_ in packets:
        if kind == FOOTPRINT and y < 24:
            for tile in range(4):
                if (cover >> (64 * tile)) & TILE:
                    banks.add(record_address(32 * y + x, tile, 2)[:2])
    assert banks == {(lane, bank) for lane in range(2) for bank in range(6)}
    simulation = two_lane_simulation()
    simulation.run(packets)
    assert simulation.worst_bank_wait == 1 and simulation.stall_cycles == 0
