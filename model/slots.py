"""Cycle model of the bank ports, write buffers, credits and output slots."""

import argparse
import itertools
import random
import sys

from hiz_model import (ALWAYS, BIN_START, CLEAR_DEPTH, CODE_MAX, DEPTH_FUNC, ENTRIES, FOOTPRINT, FOOTPRINTS,
                       FOOTPRINTS_X, FOOTPRINTS_Y, LANE_OPTIONS, LANES, LESS, TILE_MASK, WRITES_OFF, HizModel, Record,
                       Result, footprint_index, merge_tile, record_address, run_packets, tile_bound)

VISIBLE_CYCLES = 1
TILES = 4

# The sizes that sizes() finds and the RTL package holds, by lane count. At two lanes the simulation
# sees at most four entries busy, which the proof on the RTL confirms, and its ten credits never
# bind, so the RTL has none there.
SIZES = {4: (8, 10, 7), 2: (4, 10, 4)}
WBUF_ENTRIES, LANE_CREDITS, OUTPUT_SLOTS = SIZES[LANES]
LATENCY = {4: 6, 2: 7}
SEEDS = 20
FULL_COVER = (1 << 256) - 1

# Stage positions, cycle 0 = transfer
STAGE_I, STAGE_D, STAGE_R, STAGE_S, STAGE_M, STAGE_W = range(6)


class BufferFull(AssertionError):
    def __init__(self, cycle, lane):
        super().__init__(f"cycle {cycle}: lane {lane} write buffer full at allocation")
        self.cycle = cycle
        self.lane = lane


class Entry:
    def __init__(self):
        self.state = "free"
        self.index = None
        self.record = None
        self.stale = False
        self.age = 0
        self.dirty_since = 0
        self.written_cycle = None
        self.owner = None
        self.credit_returned = False


class Lane:
    def __init__(self, entries, credits, banks):
        # Bank contents are not reset, so start them with a record that no rule produces.
        self.banks = [[Record(0xDEAD, 0xBEEF, 0xDEAD, 0xBEEF, TILE_MASK)] * ENTRIES for _ in range(banks)]
        self.valid = [[False] * ENTRIES for _ in range(banks)]
        self.entries = [Entry() for _ in range(entries)]
        self.credits = credits


class Slot:
    """One packet in the pipeline, with the state that its passes share."""

    def __init__(self, packet, cycle):
        self.kind, self.tag, self.x, self.y, self.cover, self.z0, self.dzdx, self.dzdy = packet
        self.accept_cycle = cycle
        self.index = footprint_index(self.x, self.y) if self.kind == FOOTPRINT else None
        self.tile_cover = [(self.cover >> (64 * tile)) & TILE_MASK for tile in range(TILES)]
        self.old = False
        self.stale = False
        self.function = None
        self.writes_off = False
        self.clear_code = None
        self.survivors = [0] * TILES


class Pass:
    """One trip of a packet through the lanes: the whole footprint at four lanes, or one half (tile row)
    at two lanes. Lane l of half h serves tile position 2h + l."""

    def __init__(self, slot, half, lanes):
        self.slot = slot
        self.half = half
        self.tiles = [lane + 2 * half if lanes == 2 else lane for lane in range(lanes)]
        self.index = None
        if slot.kind == FOOTPRINT:
            self.index = record_address(slot.index, self.tiles[0], lanes)[1:]
        self.valid_read = [False] * lanes
        self.bank_data = [None] * lanes
        self.source = [None] * lanes
        self.new_record = [None] * lanes

    @property
    def kind(self):
        return self.slot.kind

    @property
    def stale(self):
        return self.slot.stale

    @property
    def old(self):
        return self.slot.old

    @property
    def writes_off(self):
        return self.slot.writes_off

    @property
    def accept_cycle(self):
        return self.slot.accept_cycle

    def covers(self, lane):
        return self.slot.kind == FOOTPRINT and self.slot.tile_cover[self.tiles[lane]] != 0

    def writes(self, lane):
        return self.covers(lane) and not self.slot.writes_off


class SlotSimulation:
    def __init__(self, wbuf_entries, lane_credits, output_slots, track_data=True, lanes=LANES):
        if lanes not in LANE_OPTIONS:
            raise ValueError(f"no block with {lanes} lanes")
        self.lanes_count = lanes
        self.halves = TILES // lanes
        self.wbuf_entries = wbuf_entries
        self.lane_credits = lane_credits
        self.output_slots = output_slots
        self.track_data = track_data
        self.lanes = [Lane(wbuf_entries, lane_credits, 3 * self.halves) for _ in range(lanes)]
        self.output_credits = output_slots
        self.output_queue = []
        self.pipeline = [None] * 6
        self.feed = []
        self.function = LESS
        self.writes_off = False
        self.pending_clear_code = CODE_MAX
        self.clear_code = CODE_MAX
        self.ras_ready = lane_credits >= self.halves and output_slots >= 1
        self.rate_low = False
        self.age_counter = 0
        self.cycle = 0

        # Statistics
        self.results = []
        self.accept_cycles = []
        self.packet_cycles = []
        self.result_cycles = []
        self.ready_trace = []
        self.stall_cycles = 0
        self.worst_bank_wait = 0
        self.bank_writes = 0
        self.peak_entries = 0
        self.peak_output = 0
        self.lane_credit_life = 0
        self.output_credit_life = 0

    def run(self, packets, source_valid=None, sink_ready=None, max_cycles=1_000_000):
        source_valid = source_valid or (lambda cycle: True)
        sink_ready = sink_ready or (lambda cycle: True)
        pending = list(packets)
        position = 0
        footprints = sum(1 for packet in pending if packet[0] == FOOTPRINT)
        while position < len(pending) or any(self.pipeline) or self.feed or self.output_queue:
            offered = position < len(pending) and source_valid(self.cycle)
            accepted = None
            if offered and self.ras_ready:
                accepted = pending[position]
                position += 1
                self.packet_cycles.append(self.cycle)
            elif offered and not self.rate_low:
                # The cycle after a two-lane FOOTPRINT is low by rule and not counted
                self.stall_cycles += 1
            self.ready_trace.append(self.ras_ready)
            self.step(accepted, sink_ready(self.cycle))
            if self.cycle > max_cycles:
                raise RuntimeError("simulation does not finish")
        assert len(self.results) == footprints
        return self.results

    def step(self, packet, res_ready):
        cycle = self.cycle
        lane_count = self.lanes_count
        lane_returns = [0] * lane_count
        output_returns = 0
        lane_takes = 0

        # Transfer into stage I; a two-lane footprint's second half follows one cycle later
        if packet is not None:
            slot = Slot(packet, cycle)
            passes = self.halves if slot.kind == FOOTPRINT else 1
            self.feed.extend(Pass(slot, half, lane_count) for half in range(passes))
            if slot.kind == FOOTPRINT:
                lane_takes = self.halves
                self.output_credits -= 1
                self.accept_cycles.append(cycle)
        self.pipeline = [self.feed.pop(0) if self.feed else None] + self.pipeline[:-1]

        # Written entries stay visible for one cycle after their bank write
        for lane_number, lane in enumerate(self.lanes):
            for entry in lane.entries:
                if entry.state != "written":
                    continue
                if not entry.credit_returned and entry.written_cycle <= cycle - 1 - VISIBLE_CYCLES:
                    entry.credit_returned = True
                    lane_returns[lane_number] += 1
                    self.note_lane_return(entry.owner)
                if entry.written_cycle <= cycle - 1 - VISIBLE_CYCLES:
                    entry.state = "free"

        # Result transfer (a result is visible the cycle after it enters)
        if self.output_queue and res_ready:
            result, accept_cycle = self.output_queue.pop(0)
            self.results.append(result)
            self.result_cycles.append(cycle)
            self.output_credit_life = max(self.output_credit_life, cycle + 1 - accept_cycle)
            output_returns += 1

        # D: configuration in force (taken by the first pass), valid bits and bank reads
        decode = self.pipeline[STAGE_D]
        read_banks = [set() for _ in range(lane_count)]
        if decode is not None and decode.kind == FOOTPRINT:
            slot = decode.slot
            if decode.half == 0:
                guard = slot.y >= FOOTPRINTS_Y
                slot.function = ALWAYS if guard else self.function
                slot.writes_off = True if guard else self.writes_off
                slot.clear_code = self.clear_code
            for lane_number, lane in enumerate(self.lanes):
                if decode.covers(lane_number):
                    bank, entry = decode.index
                    read_banks[lane_number].add(bank)
                    decode.valid_read[lane_number] = lane.valid[bank][entry]
                    decode.bank_data[lane_number] = lane.banks[bank][entry]

        # Bank writes: oldest dirty entry of every bank that is not read
        for lane_number, lane in enumerate(self.lanes):
            for bank in range(len(lane.banks)):
                if bank in read_banks[lane_number]:
                    continue
                dirty = [entry for entry in lane.entries if entry.state == "dirty" and entry.index[0] == bank]
                if not dirty:
                    continue
                entry = min(dirty, key=lambda candidate: candidate.age)
                lane.banks[bank][entry.index[1]] = entry.record
                entry.state = "written"
                entry.written_cycle = cycle
                self.worst_bank_wait = max(self.worst_bank_wait, cycle - entry.dirty_since)
                self.bank_writes += 1

        # M: cull, merge and fold
        merge = self.pipeline[STAGE_M]
        if self.track_data and merge is not None and merge.kind == FOOTPRINT:
            slot = merge.slot
            for lane_number in range(lane_count):
                if not merge.covers(lane_number):
                    continue
                tile = merge.tiles[lane_number]
                source = merge.source[lane_number]
                record = source.new_record[lane_number] if isinstance(source, Pass) else source
                tmin, tmax = tile_bound(slot.x, slot.y, tile, slot.z0, slot.dzdx, slot.dzdy)
                survivors, new_record, _ = merge_tile(record, tmin, tmax, slot.tile_cover[tile], slot.function)
                slot.survivors[tile] = survivors

                # With writes off the record seen passes on unchanged, so a same-tile follower's bypass
                # finds what it would have read without this footprint
                merge.new_record[lane_number] = record if slot.writes_off else new_record

        # S: record select, newest copy first
        select = self.pipeline[STAGE_S]
        if self.track_data and select is not None and select.kind == FOOTPRINT:
            for lane_number, lane in enumerate(self.lanes):
                if select.covers(lane_number):
                    select.source[lane_number] = self.select_record(select, lane_number, lane)

        # W: write buffer, valid bits, result (joined from both halves at two lanes)
        write = self.pipeline[STAGE_W]
        if write is not None and write.kind == FOOTPRINT:
            for lane_number, lane in enumerate(self.lanes):
                if not write.writes(lane_number):
                    lane_returns[lane_number] += 1
                    self.note_lane_return(write)
                    continue
                if self.buffer_write(write, lane_number, lane):
                    lane_returns[lane_number] += 1
                    self.note_lane_return(write)
                if not write.old:
                    bank, entry = write.index
                    lane.valid[bank][entry] = True
            self.peak_entries = max(self.peak_entries, max(
                sum(entry.state != "free" for entry in lane.entries) for lane in self.lanes))
            if write.half == self.halves - 1:
                slot = write.slot
                cover = sum(slot.survivors[tile] << (64 * tile) for tile in range(TILES))
                self.output_queue.append((Result(slot.tag, slot.x, slot.y, cover), slot.accept_cycle))
                if len(self.output_queue) > self.output_slots:
                    raise AssertionError(f"cycle {cycle}: output queue overflow")
                self.peak_output = max(self.peak_output, len(self.output_queue))

        # D: configuration and bin start at the end of the cycle
        if decode is not None and decode.kind == DEPTH_FUNC:
            self.function = decode.slot.z0 & 0x7
            self.writes_off = bool(decode.slot.z0 & WRITES_OFF)
        if decode is not None and decode.kind == CLEAR_DEPTH:
            self.pending_clear_code = decode.slot.z0 & 0xFFFF
        if decode is not None and decode.kind == BIN_START:
            self.clear_code = self.pending_clear_code
            for lane in self.lanes:
                lane.valid = [[False] * ENTRIES for _ in lane.banks]
            for ahead in self.pipeline[STAGE_R:]:
                if ahead is not None:
                    ahead.slot.old = True

        # S: bin start marks buffer entries and the footprints ahead stale
        if select is not None and select.kind == BIN_START:
            for lane in self.lanes:
                for entry in lane.entries:
                    entry.stale = True
            for ahead in self.pipeline[STAGE_M:]:
                if ahead is not None:
                    ahead.slot.stale = True

        # Credits and the registered ras_ready, which a two-lane FOOTPRINT also holds low for a cycle
        for lane_number, lane in enumerate(self.lanes):
            lane.credits += lane_returns[lane_number] - lane_takes
            assert 0 <= lane.credits <= self.lane_credits
        self.output_credits += output_returns
        assert 0 <= self.output_credits <= self.output_slots
        self.rate_low = lane_count == 2 and lane_takes > 0
        self.ras_ready = (not self.rate_low and self.output_credits >= 1
                          and all(lane.credits >= self.halves for lane in self.lanes))
        self.cycle += 1

    def note_lane_return(self, owner):
        # Cycles from the accept until the credit can be taken again (ras_ready is registered)
        self.lane_credit_life = max(self.lane_credit_life, self.cycle + 1 - owner.accept_cycle)

    def select_record(self, select, lane_number, lane):
        def same_tile(older):
            return (older is not None and older.covers(lane_number) and not older.stale
                    and older.index == select.index)

        merge = self.pipeline[STAGE_M]
        write = self.pipeline[STAGE_W]
        matches = [entry for entry in lane.entries
                   if entry.state != "free" and not entry.stale and entry.index == select.index]
        assert len(matches) <= 1, f"cycle {self.cycle}: two live entries for record {select.index}"
        if same_tile(merge):
            # The two-lane lane has no M bypass: its halves alternate the bank's low bit
            assert self.lanes_count == 4, f"cycle {self.cycle}: same record one stage apart at two lanes"
            return merge
        if same_tile(write):
            return write.new_record[lane_number]
        if matches:
            return matches[0].record
        if select.valid_read[lane_number]:
            return select.bank_data[lane_number]
        return Record.clear(select.slot.clear_code)

    def buffer_write(self, write, lane_number, lane):
        """Put the record of the pass at W into the buffer; True when no entry was allocated."""
        self.age_counter += 1
        record = write.new_record[lane_number]
        if not write.stale:
            for entry in lane.entries:
                if entry.state != "free" and not entry.stale and entry.index == write.index:
                    entry.record = record
                    entry.state = "dirty"
                    entry.age = self.age_counter
                    entry.dirty_since = self.cycle + 1
                    if entry.credit_returned:
                        # The entry's credit is already back, so the overwriting footprint keeps its own
                        entry.credit_returned = False
                        entry.owner = write
                        return False
                    return True
        free = [entry for entry in lane.entries if entry.state == "free"]
        if not free:
            raise BufferFull(self.cycle, lane_number)
        entry = free[0]
        entry.state = "dirty"
        entry.index = write.index
        entry.record = record
        entry.stale = write.stale
        entry.owner = write
        entry.age = self.age_counter
        entry.dirty_since = self.cycle + 1
        entry.written_cycle = None
        entry.credit_returned = False
        return False


# Traffic

def footprint(index, tag=0, cover=FULL_COVER, z0=0, dzdx=0, dzdy=0):
    return (FOOTPRINT, tag & 0xFFF, index % FOOTPRINTS_X, index // FOOTPRINTS_X, cover, z0, dzdx, dzdy)


def rectangle(width, height, left, top):
    return [footprint(FOOTPRINTS_X * row + column)
            for row in range(top, top + height) for column in range(left, left + width)]


def raster_traffic():
    """Named raster-order sequences: the whole bin, and rectangles of every width."""
    yield "bin", [footprint(index) for index in range(FOOTPRINTS)]
    for width in range(1, FOOTPRINTS_X + 1):
        for left in sorted({0, 1, 2, FOOTPRINTS_X - width} & set(range(FOOTPRINTS_X - width + 1))):
            for top in (0, 1, 2):
                for height in (1, 2, 3, 5, 8, 24 - top):
                    yield f"rect {width}x{height} at ({left},{top})", rectangle(width, height, left, top)


def stride3_traffic(spacer=0):
    """Footprints 3 apart, on one bank (one bank pair at two lanes). With a spacer, every spacer-th
    footprint is followed by a DEPTH_FUNC, which moves a two-lane stream off its two-cycle grid so that a
    write meets the read of its bank."""
    packets = []
    for number, index in enumerate(range(0, FOOTPRINTS, 3)):
        packets.append(footprint(index))
        if spacer and number % spacer == spacer - 1:
            packets.append((DEPTH_FUNC, 0, 0, 0, 0, LESS, 0, 0))
    return packets


def random_traffic(generator, count):
    hot = [generator.randrange(FOOTPRINTS) for _ in range(6)]
    packets = []
    for number in range(count):
        choice = generator.random()
        if choice < 0.04:
            packets.append((BIN_START, 0, 0, 0, 0, 0, 0, 0))
            if generator.random() < 0.3:
                packets.append((BIN_START, 0, 0, 0, 0, 0, 0, 0))
        elif choice < 0.07:
            packets.append((DEPTH_FUNC, 0, 0, 0, 0, generator.randrange(8), 0, 0))
        elif choice < 0.09:
            packets.append((CLEAR_DEPTH, 0, 0, 0, 0, generator.randrange(0x10000), 0, 0))
        else:
            if generator.random() < 0.5:
                index = generator.choice(hot)
            elif generator.random() < 0.5:
                index = generator.choice(hot) + generator.choice((3, 6, 9, 32, 64, 96)) * generator.choice((1, -1))
                index %= FOOTPRINTS
            else:
                index = generator.randrange(FOOTPRINTS)
            cover = 0
            for tile in range(TILES):
                kind = generator.random()
                if kind < 0.15:
                    continue
                tile_cover = TILE_MASK if kind < 0.5 else generator.getrandbits(64)
                cover |= tile_cover << (64 * tile)
            z0 = generator.randrange(-(1 << 22), (1 << 24) + (1 << 22))
            slope = generator.choice((0, 1 << 10, 1 << 14, 1 << 16))
            packets.append(footprint(index, number, cover, z0, generator.randint(-slope, slope),
                                     generator.randint(-slope, slope)))
    return packets


def random_pattern(generator, probability, burst):
    """A valid or ready pattern that is high with the given probability, in bursts."""
    levels = []
    while len(levels) < 200_000:
        level = generator.random() < probability
        levels.extend([level] * generator.randint(1, burst))
    return lambda cycle: levels[cycle % len(levels)]


def random_case(seed, count=3000):
    """Random traffic with its source valid and sink ready patterns."""
    generator = random.Random(seed)
    packets = random_traffic(generator, count)
    source_valid = random_pattern(generator, generator.choice((0.5, 0.9, 1.0)), 12)
    sink_ready = random_pattern(generator, generator.choice((0.3, 0.7, 1.0)), 20)
    return packets, source_valid, sink_ready


def other_traffic(seeds, lanes=LANES):
    """Stride 3 and the random runs, as name, packets, source valid and sink ready."""
    yield "stride 3", stride3_traffic(), None, None
    if lanes == 2:
        yield "stride 3 spaced", stride3_traffic(2), None, None
    for seed in range(seeds):
        yield (f"random seed {seed}",) + random_case(seed)


# Questions

def raster_runs(wbuf_entries, lane_credits, output_slots, first_only=False, lanes=LANES):
    """Simulations of the raster-order sequences, stopping at the first stall if asked."""
    for name, packets in raster_traffic():
        simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, track_data=False, lanes=lanes)
        simulation.run(packets)
        yield name, simulation
        if first_only and simulation.stall_cycles:
            return


def stalls_on_raster(wbuf_entries, lane_credits, output_slots, first_only=False, lanes=LANES):
    """Names of raster-order sequences that see ras_ready low beyond the rate."""
    return [name for name, simulation in raster_runs(wbuf_entries, lane_credits, output_slots, first_only, lanes)
            if simulation.stall_cycles]


def smallest(parameter, lane_credits=32, limit=32, lanes=LANES):
    """The smallest lane credit or output slot count with no ras_ready low on raster order, and the
    peak busy entries of the runs at that count."""
    # A two-lane footprint takes two credits from each lane, so fewer never accept one
    first = TILES // lanes if parameter == "credits" else 1
    for size in range(first, limit + 1):
        # As many entries as credits, so that only the credits can hold ras_ready low
        sizes = {"credits": (size, size, limit), "output": (lane_credits, lane_credits, size)}[parameter]
        peak = 0
        for _, simulation in raster_runs(*sizes, first_only=True, lanes=lanes):
            if simulation.stall_cycles:
                break
            peak = max(peak, simulation.peak_entries)
        else:
            return size, peak
    raise RuntimeError(f"no {parameter} size up to {limit} keeps ras_ready high")


def other_peaks(wbuf_entries, lane_credits, output_slots, seeds, lanes=LANES):
    """Peak busy entries of a lane on the stride-3 and on the random runs."""
    peaks = {"stride 3": 0, "random": 0}
    for name, packets, source_valid, sink_ready in other_traffic(seeds, lanes):
        simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, track_data=False, lanes=lanes)
        simulation.run(packets, source_valid, sink_ready)
        kind = "stride 3" if name.startswith("stride 3") else "random"
        peaks[kind] = max(peaks[kind], simulation.peak_entries)
    return peaks


def sizes(seeds=SEEDS, lanes=LANES):
    """The smallest (WBUF_ENTRIES, LANE_CREDITS, OUTPUT_SLOTS) that keep ras_ready high on raster order
    and never find the buffer full at an allocation on raster order, stride 3 or the random runs."""
    lane_credits, _ = smallest("credits", lanes=lanes)
    output_slots, raster_peak = smallest("output", lane_credits, lanes=lanes)

    # Entry numbers change no timing, so a run with fewer entries follows the one with spare entries
    # until an allocation finds every entry busy. The smallest safe count is therefore the peak.
    peaks = other_peaks(lane_credits, lane_credits, output_slots, seeds, lanes)
    return max(raster_peak, *peaks.values()), lane_credits, output_slots


def first_overflow(wbuf_entries, lane_credits, output_slots, seeds, lanes=LANES):
    """The first run, cycle and lane in which an allocation finds the buffer full, or None."""
    raster = ((f"raster {name}", packets, None, None) for name, packets in raster_traffic())
    for name, packets, source_valid, sink_ready in itertools.chain(other_traffic(seeds, lanes), raster):
        simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, track_data=False, lanes=lanes)
        try:
            simulation.run(packets, source_valid, sink_ready)
        except BufferFull as full:
            return name, full.cycle, full.lane
    return None


def run_lengths(trace):
    runs = []
    for level in trace:
        if runs and runs[-1][0] == level:
            runs[-1][1] += 1
        else:
            runs.append([level, 1])
    return " ".join(f"{'H' if level else 'L'}{length}" for level, length in runs)


def stride3_behaviour(wbuf_entries, lane_credits, output_slots, lanes=LANES, spacer=0):
    packets = stride3_traffic(spacer)
    simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, track_data=False, lanes=lanes)
    simulation.run(packets)
    accepts = simulation.accept_cycles
    span = accepts[-1] - accepts[0] + TILES // lanes
    first_low = first_stall(simulation)
    return {
        "footprints": len(accepts),
        "first_ready_low": first_low,
        "accepted_before_low": sum(1 for cycle in accepts if first_low is None or cycle < first_low),
        "stall_cycles": simulation.stall_cycles,
        "samples_per_cycle": 256 * len(accepts) / span,
        "peak_entries": simulation.peak_entries,
        "worst_bank_wait": simulation.worst_bank_wait,
        "ready_pattern": run_lengths(simulation.ready_trace[:accepts[-1] + 1]),
    }


def first_stall(simulation):
    """First cycle in which ras_ready is low beyond the two-lane rate, or None."""
    rate = simulation.lanes_count == 2
    after_footprint = set(cycle + 1 for cycle in simulation.accept_cycles) if rate else set()
    for cycle, ready in enumerate(simulation.ready_trace):
        if not ready and cycle not in after_footprint:
            return cycle
    return None


def random_check(wbuf_entries, lane_credits, output_slots, seed, packets=3000, lanes=LANES):
    """Random traffic and back-pressure: no full buffer at allocation, results equal the functional model."""
    traffic, source_valid, sink_ready = random_case(seed, packets)
    simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, lanes=lanes)
    results = simulation.run(traffic, source_valid, sink_ready)
    expected = run_packets(traffic, HizModel(lanes))
    assert results == expected, f"seed {seed}: cycle model and functional model differ"
    return simulation


def main():
    parser = argparse.ArgumentParser(description="Size the lane credits, write buffer and output slots.")
    parser.add_argument("--seeds", type=int, default=SEEDS, help="random runs")
    parser.add_argument("--lanes", type=int, choices=LANE_OPTIONS, default=LANES, help="merge lanes of the block")
    arguments = parser.parse_args()
    lanes = arguments.lanes

    wbuf_entries, lane_credits, output_slots = sizes(arguments.seeds, lanes)
    stalls = 0
    worst_wait = (0, "")
    lane_life = output_life = raster_peak = latency = 0
    for name, simulation in raster_runs(wbuf_entries, lane_credits, output_slots, lanes=lanes):
        stalls += simulation.stall_cycles
        worst_wait = max(worst_wait, (simulation.worst_bank_wait, name), key=lambda item: item[0])
        lane_life = max(lane_life, simulation.lane_credit_life)
        output_life = max(output_life, simulation.output_credit_life)
        raster_peak = max(raster_peak, simulation.peak_entries)
        latency = max(latency, max(result - accept for accept, result in
                                   zip(simulation.accept_cycles, simulation.result_cycles)))
    assert stalls == 0
    narrow = stalls_on_raster(wbuf_entries, lane_credits - 1, output_slots, lanes=lanes)
    narrow_widths = sorted({int(name.split()[1].split("x")[0]) for name in narrow if name.startswith("rect")})
    short_output = stalls_on_raster(wbuf_entries, lane_credits, output_slots - 1, first_only=True, lanes=lanes)
    stride = stride3_behaviour(wbuf_entries, lane_credits, output_slots, lanes)
    spaced = stride3_behaviour(wbuf_entries, lane_credits, output_slots, lanes, spacer=2)

    random_peak = peak_output = 0
    for seed in range(arguments.seeds):
        simulation = random_check(wbuf_entries, lane_credits, output_slots, seed, lanes=lanes)
        random_peak = max(random_peak, simulation.peak_entries)
        peak_output = max(peak_output, simulation.peak_output)

    overflow = first_overflow(wbuf_entries - 1, lane_credits, output_slots, arguments.seeds, lanes)
    if lanes == 4:
        assert overflow, f"{wbuf_entries - 1} entries never find the buffer full"
    overflow_text = "none" if overflow is None else f"{overflow[0]}, cycle {overflow[1]}, lane {overflow[2]}"

    rows = [
        ("lanes", lanes),
        ("LANE_CREDITS", lane_credits),
        ("OUTPUT_SLOTS", output_slots),
        ("WBUF_ENTRIES (most entries busy in a lane)", wbuf_entries),
        ("latency on raster order (cycles)", latency),
        ("longest lane credit life on raster order (cycles)", lane_life),
        ("longest output credit life on raster order (cycles)", output_life),
        ("worst bank wait on raster order (cycles)", f"{worst_wait[0]} ({worst_wait[1]})"),
        (f"raster sequences with ras_ready low at {lane_credits - 1} credits", len(narrow)),
        (f"rectangle widths with ras_ready low at {lane_credits - 1} credits", " ".join(map(str, narrow_widths))),
        (f"ras_ready low at {output_slots - 1} output slots", short_output[0] if short_output else "no"),
        ("peak busy entries in a lane (raster, stride 3, random)",
         f"{raster_peak}, {max(stride['peak_entries'], spaced['peak_entries'])}, {random_peak}"),
        (f"first full buffer at allocation, {wbuf_entries - 1} entries and {lane_credits} credits", overflow_text),
        ("stride 3: footprints", stride["footprints"]),
        ("stride 3: accepted before ras_ready falls", stride["accepted_before_low"]),
        ("stride 3: worst bank wait (cycles)", stride["worst_bank_wait"]),
        ("stride 3: samples per cycle", f"{stride['samples_per_cycle']:.1f}"),
        ("stride 3: ras_ready runs (H high, L low)", stride["ready_pattern"][:48] + " ..."),
        ("stride 3 spaced by DEPTH_FUNC: worst bank wait, low beyond the rate",
         f"{spaced['worst_bank_wait']}, {spaced['stall_cycles']} cycles"),
        (f"random traffic and back-pressure, {arguments.seeds} seeds",
         "no full buffer at allocation, results equal the functional model"),
        ("random traffic: peak output queue", peak_output),
    ]
    label_width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{label_width}}  {value}")

    print()
    if lanes == 4:
        print("Lane credit: taken at the accept (cycle 0), entry allocated at W (5), bank write at 6 at the earliest,")
        print("visible at S in 7, free and returned in 8, usable through the registered ras_ready in 9.")
        print("A second cycle of visibility would serve no lookup: a footprint at S two cycles after the write")
        print("read its bank at D in the write cycle, and a bank is never written while it is read.")
        print(f"One cycle of bank wait adds one cycle, so the longest life is {lane_life} cycles and full rate needs")
        print(f"{lane_credits} lane credits. The write of footprint j waits when footprint j+5 reads the same bank")
        print("at D: index step 37 - w across one row end (w = 1 mod 3, w >= 4) or 69 - 2w across two (w = 3).")
        print("Write buffer entry: busy from its allocation at W until the cycle after its bank write. A credit")
        print("also covers the footprint on its way from the accept to W, so the busy bound, not the credit life,")
        print(f"sets WBUF_ENTRIES. No lane above holds more than {wbuf_entries} busy entries, and with "
              f"{wbuf_entries - 1} an allocation")
        print("finds the buffer full. The model shows the bound only for the traffic above, and the formal proof on")
        print("the RTL covers every input sequence.")
        print("Output credit: taken at 0, result in the output register at the end of 5, transferred in 6,")
        print(f"usable again in 7, so {output_slots} slots. Stride 3 reads one bank every cycle, so writes only")
        print("drain while ras_ready is low and the rate settles near half.")
    else:
        print("Two lane credits a footprint: half 0 allocates at the end of 5 and half 1 at the end of 6, written")
        print("in 6 and 7 at the earliest, free in 8 and 9, so the second credit is usable again in 10. With a")
        print(f"footprint every two cycles that is {lane_credits} credits. Output credit: taken at 0, result joined")
        print(f"at the end of 6, transferred in 7, usable in 8, so {output_slots} slots.")
        print("A half reads only the banks of its own parity (bank 2 (i mod 3) + h), and footprints are at least two")
        print("cycles apart, so a bank is read in at most every second cycle and every write finds a free cycle")
        print("within one. Stride 3 at the full rate never waits. With a DEPTH_FUNC between footprints the write")
        print("of footprint j can meet the read of footprint j+2 of the same half and wait one cycle, which the")
        print("extra cycle of the packet covers, so ras_ready stays at the rate. The busy count is a floor for")
        print("WBUF_ENTRIES, which the proof on the RTL sets.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
