"""Cycle model of the bank ports, write buffers, credits and output slots."""

import argparse
import itertools
import random
import sys

from hiz_model import (BIN_START, CLEAR_DEPTH, CODE_MAX, DEPTH_FUNC, FOOTPRINT, FOOTPRINTS, FOOTPRINTS_X,
                       LANES, LESS, TILE_MASK, WRITES_OFF, HizModel, Record, Result, footprint_index, merge_tile,
                       run_packets, tile_bound)

BANKS = 3
VISIBLE_CYCLES = 1

# The sizes that sizes() finds and the RTL package holds
WBUF_ENTRIES = 8
LANE_CREDITS = 10
OUTPUT_SLOTS = 7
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
    def __init__(self, entries, credits):
        # Bank contents are not reset, so start them with a record that no rule produces.
        self.banks = [[Record(0xDEAD, 0xBEEF, 0xDEAD, 0xBEEF, TILE_MASK)] * 256 for _ in range(BANKS)]
        self.valid = [False] * FOOTPRINTS
        self.entries = [Entry() for _ in range(entries)]
        self.credits = credits


class Slot:
    """One packet in the pipeline with its per-lane state."""

    def __init__(self, packet, cycle):
        self.kind, self.tag, self.x, self.y, self.cover, self.z0, self.dzdx, self.dzdy = packet
        self.accept_cycle = cycle
        self.index = footprint_index(self.x, self.y) if self.kind == FOOTPRINT else None
        self.lane_cover = [(self.cover >> (64 * lane)) & TILE_MASK for lane in range(LANES)]
        self.old = False
        self.stale = False
        self.function = None
        self.writes_off = False
        self.clear_code = None
        self.valid_read = [False] * LANES
        self.bank_data = [None] * LANES
        self.source = [None] * LANES
        self.new_record = [None] * LANES
        self.survivors = [0] * LANES

    def covers(self, lane):
        return self.kind == FOOTPRINT and self.lane_cover[lane] != 0

    def writes(self, lane):
        return self.covers(lane) and not self.writes_off


class SlotSimulation:
    def __init__(self, wbuf_entries, lane_credits, output_slots, track_data=True):
        self.wbuf_entries = wbuf_entries
        self.lane_credits = lane_credits
        self.output_slots = output_slots
        self.track_data = track_data
        self.lanes = [Lane(wbuf_entries, lane_credits) for _ in range(LANES)]
        self.output_credits = output_slots
        self.output_queue = []
        self.pipeline = [None] * 6
        self.function = LESS
        self.writes_off = False
        self.pending_clear_code = CODE_MAX
        self.clear_code = CODE_MAX
        self.ras_ready = True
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
        while position < len(pending) or any(self.pipeline) or self.output_queue:
            offered = position < len(pending) and source_valid(self.cycle)
            accepted = None
            if offered and self.ras_ready:
                accepted = pending[position]
                position += 1
                self.packet_cycles.append(self.cycle)
            elif offered:
                self.stall_cycles += 1
            self.ready_trace.append(self.ras_ready)
            self.step(accepted, sink_ready(self.cycle))
            if self.cycle > max_cycles:
                raise RuntimeError("simulation does not finish")
        assert len(self.results) == footprints
        return self.results

    def step(self, packet, res_ready):
        cycle = self.cycle
        lane_returns = [0] * LANES
        output_returns = 0
        lane_takes = 0

        # Transfer into stage I
        slot = Slot(packet, cycle) if packet is not None else None
        self.pipeline = [slot] + self.pipeline[:-1]
        if slot is not None and slot.kind == FOOTPRINT:
            lane_takes = 1
            self.output_credits -= 1
            self.accept_cycles.append(cycle)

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

        # D: configuration in force, valid bits and bank reads
        decode = self.pipeline[STAGE_D]
        read_banks = [set() for _ in range(LANES)]
        if decode is not None and decode.kind == FOOTPRINT:
            decode.function = self.function
            decode.writes_off = self.writes_off
            decode.clear_code = self.clear_code
            for lane_number, lane in enumerate(self.lanes):
                if decode.covers(lane_number):
                    bank = decode.index % BANKS
                    read_banks[lane_number].add(bank)
                    decode.valid_read[lane_number] = lane.valid[decode.index]
                    decode.bank_data[lane_number] = lane.banks[bank][decode.index // BANKS]

        # Bank writes: oldest dirty entry of every bank that is not read
        for lane_number, lane in enumerate(self.lanes):
            for bank in range(BANKS):
                if bank in read_banks[lane_number]:
                    continue
                dirty = [entry for entry in lane.entries if entry.state == "dirty" and entry.index % BANKS == bank]
                if not dirty:
                    continue
                entry = min(dirty, key=lambda candidate: candidate.age)
                lane.banks[bank][entry.index // BANKS] = entry.record
                entry.state = "written"
                entry.written_cycle = cycle
                self.worst_bank_wait = max(self.worst_bank_wait, cycle - entry.dirty_since)
                self.bank_writes += 1

        # M: cull, merge and fold
        merge = self.pipeline[STAGE_M]
        if self.track_data and merge is not None and merge.kind == FOOTPRINT:
            for lane_number in range(LANES):
                if not merge.covers(lane_number):
                    continue
                source = merge.source[lane_number]
                record = source.new_record[lane_number] if isinstance(source, Slot) else source
                tmin, tmax = tile_bound(merge.x, merge.y, lane_number, merge.z0, merge.dzdx, merge.dzdy)
                survivors, new_record, _ = merge_tile(record, tmin, tmax, merge.lane_cover[lane_number],
                                                      merge.function)
                merge.survivors[lane_number] = survivors

                # With writes off the record seen passes on unchanged, so a same-tile follower's bypass
                # finds what it would have read without this footprint
                merge.new_record[lane_number] = record if merge.writes_off else new_record

        # S: record select, newest copy first
        select = self.pipeline[STAGE_S]
        if self.track_data and select is not None and select.kind == FOOTPRINT:
            for lane_number, lane in enumerate(self.lanes):
                if select.covers(lane_number):
                    select.source[lane_number] = self.select_record(select, lane_number, lane)

        # W: write buffer, valid bits, result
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
                    lane.valid[write.index] = True
            self.peak_entries = max(self.peak_entries, max(
                sum(entry.state != "free" for entry in lane.entries) for lane in self.lanes))
            cover = sum(write.survivors[lane] << (64 * lane) for lane in range(LANES))
            self.output_queue.append((Result(write.tag, write.x, write.y, cover), write.accept_cycle))
            if len(self.output_queue) > self.output_slots:
                raise AssertionError(f"cycle {cycle}: output queue overflow")
            self.peak_output = max(self.peak_output, len(self.output_queue))

        # D: configuration and bin start at the end of the cycle
        if decode is not None and decode.kind == DEPTH_FUNC:
            self.function = decode.z0 & 0x7
            self.writes_off = bool(decode.z0 & WRITES_OFF)
        if decode is not None and decode.kind == CLEAR_DEPTH:
            self.pending_clear_code = decode.z0 & 0xFFFF
        if decode is not None and decode.kind == BIN_START:
            self.clear_code = self.pending_clear_code
            for lane in self.lanes:
                lane.valid = [False] * FOOTPRINTS
            for ahead in self.pipeline[STAGE_R:]:
                if ahead is not None:
                    ahead.old = True

        # S: bin start marks buffer entries and the footprints ahead stale
        if select is not None and select.kind == BIN_START:
            for lane in self.lanes:
                for entry in lane.entries:
                    entry.stale = True
            for ahead in self.pipeline[STAGE_M:]:
                if ahead is not None:
                    ahead.stale = True

        # Credits and the registered ras_ready
        for lane_number, lane in enumerate(self.lanes):
            lane.credits += lane_returns[lane_number] - lane_takes
            assert 0 <= lane.credits <= self.lane_credits
        self.output_credits += output_returns
        assert 0 <= self.output_credits <= self.output_slots
        self.ras_ready = self.output_credits >= 1 and all(lane.credits >= 1 for lane in self.lanes)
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
        assert len(matches) <= 1, f"cycle {self.cycle}: two live entries for index {select.index}"
        if same_tile(merge):
            return merge
        if same_tile(write):
            return write.new_record[lane_number]
        if matches:
            return matches[0].record
        if select.valid_read[lane_number]:
            return select.bank_data[lane_number]
        return Record.clear(select.clear_code)

    def buffer_write(self, write, lane_number, lane):
        """Put the record of the footprint at W into the buffer; True when no entry was allocated."""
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


def stride3_traffic():
    return [footprint(index) for index in range(0, FOOTPRINTS, 3)]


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
            for lane in range(LANES):
                kind = generator.random()
                if kind < 0.15:
                    continue
                lane_cover = TILE_MASK if kind < 0.5 else generator.getrandbits(64)
                cover |= lane_cover << (64 * lane)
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


def other_traffic(seeds):
    """Stride 3 and the random runs, as name, packets, source valid and sink ready."""
    yield "stride 3", stride3_traffic(), None, None
    for seed in range(seeds):
        yield (f"random seed {seed}",) + random_case(seed)


# Questions

def raster_runs(wbuf_entries, lane_credits, output_slots, first_only=False):
    """Simulations of the raster-order sequences, stopping at the first stall if asked."""
    for name, packets in raster_traffic():
        simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, track_data=False)
        simulation.run(packets)
        yield name, simulation
        if first_only and simulation.stall_cycles:
            return


def stalls_on_raster(wbuf_entries, lane_credits, output_slots, first_only=False):
    """Names of raster-order sequences that see ras_ready low."""
    return [name for name, simulation in raster_runs(wbuf_entries, lane_credits, output_slots, first_only)
            if simulation.stall_cycles]


def smallest(parameter, lane_credits=32, limit=32):
    """The smallest lane credit or output slot count with no ras_ready low on raster order, and the
    peak busy entries of the runs at that count."""
    for size in range(1, limit + 1):
        # As many entries as credits, so that only the credits can hold ras_ready low
        sizes = {"credits": (size, size, limit), "output": (lane_credits, lane_credits, size)}[parameter]
        peak = 0
        for _, simulation in raster_runs(*sizes, first_only=True):
            if simulation.stall_cycles:
                break
            peak = max(peak, simulation.peak_entries)
        else:
            return size, peak
    raise RuntimeError(f"no {parameter} size up to {limit} keeps ras_ready high")


def other_peaks(wbuf_entries, lane_credits, output_slots, seeds):
    """Peak busy entries of a lane on stride 3 and on the random runs."""
    peaks = {"stride 3": 0, "random": 0}
    for name, packets, source_valid, sink_ready in other_traffic(seeds):
        simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, track_data=False)
        simulation.run(packets, source_valid, sink_ready)
        kind = name if name == "stride 3" else "random"
        peaks[kind] = max(peaks[kind], simulation.peak_entries)
    return peaks


def sizes(seeds=SEEDS):
    """The smallest (WBUF_ENTRIES, LANE_CREDITS, OUTPUT_SLOTS) that keep ras_ready high on raster order
    and never find the buffer full at an allocation on raster order, stride 3 or the random runs."""
    lane_credits, _ = smallest("credits")
    output_slots, raster_peak = smallest("output", lane_credits)

    # Entry numbers change no timing, so a run with fewer entries follows the one with spare entries
    # until an allocation finds every entry busy. The smallest safe count is therefore the peak.
    peaks = other_peaks(lane_credits, lane_credits, output_slots, seeds)
    return max(raster_peak, *peaks.values()), lane_credits, output_slots


def first_overflow(wbuf_entries, lane_credits, output_slots, seeds):
    """The first run, cycle and lane in which an allocation finds the buffer full, or None."""
    raster = ((f"raster {name}", packets, None, None) for name, packets in raster_traffic())
    for name, packets, source_valid, sink_ready in itertools.chain(other_traffic(seeds), raster):
        simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, track_data=False)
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


def stride3_behaviour(wbuf_entries, lane_credits, output_slots):
    packets = stride3_traffic()
    simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots, track_data=False)
    simulation.run(packets)
    accepts = simulation.accept_cycles
    span = accepts[-1] - accepts[0] + 1
    first_low = simulation.ready_trace.index(False)
    return {
        "footprints": len(packets),
        "first_ready_low": first_low,
        "accepted_before_low": sum(1 for cycle in accepts if cycle < first_low),
        "samples_per_cycle": 256 * len(accepts) / span,
        "peak_entries": simulation.peak_entries,
        "worst_bank_wait": simulation.worst_bank_wait,
        "ready_pattern": run_lengths(simulation.ready_trace[:accepts[-1] + 1]),
    }


def random_check(wbuf_entries, lane_credits, output_slots, seed, packets=3000):
    """Random traffic and back-pressure: no full buffer at allocation, results equal the functional model."""
    traffic, source_valid, sink_ready = random_case(seed, packets)
    simulation = SlotSimulation(wbuf_entries, lane_credits, output_slots)
    results = simulation.run(traffic, source_valid, sink_ready)
    expected = run_packets(traffic, HizModel())
    assert results == expected, f"seed {seed}: cycle model and functional model differ"
    return simulation


def main():
    parser = argparse.ArgumentParser(description="Size the lane credits, write buffer and output slots.")
    parser.add_argument("--seeds", type=int, default=SEEDS, help="random runs")
    arguments = parser.parse_args()

    wbuf_entries, lane_credits, output_slots = sizes(arguments.seeds)
    stalls = 0
    worst_wait = (0, "")
    lane_life = output_life = raster_peak = 0
    for name, simulation in raster_runs(wbuf_entries, lane_credits, output_slots):
        stalls += simulation.stall_cycles
        worst_wait = max(worst_wait, (simulation.worst_bank_wait, name), key=lambda item: item[0])
        lane_life = max(lane_life, simulation.lane_credit_life)
        output_life = max(output_life, simulation.output_credit_life)
        raster_peak = max(raster_peak, simulation.peak_entries)
    assert stalls == 0
    narrow = stalls_on_raster(wbuf_entries, lane_credits - 1, output_slots)
    narrow_widths = sorted({int(name.split()[1].split("x")[0]) for name in narrow if name.startswith("rect")})
    stride = stride3_behaviour(wbuf_entries, lane_credits, output_slots)

    random_peak = peak_output = 0
    for seed in range(arguments.seeds):
        simulation = random_check(wbuf_entries, lane_credits, output_slots, seed)
        random_peak = max(random_peak, simulation.peak_entries)
        peak_output = max(peak_output, simulation.peak_output)

    overflow = first_overflow(wbuf_entries - 1, lane_credits, output_slots, arguments.seeds)
    assert overflow, f"{wbuf_entries - 1} entries never find the buffer full"
    overflow_name, overflow_cycle, overflow_lane = overflow

    rows = [
        ("LANE_CREDITS", lane_credits),
        ("WBUF_ENTRIES", wbuf_entries),
        ("OUTPUT_SLOTS", output_slots),
        ("longest lane credit life on raster order (cycles)", lane_life),
        ("longest output credit life on raster order (cycles)", output_life),
        ("worst bank wait on raster order (cycles)", f"{worst_wait[0]} ({worst_wait[1]})"),
        (f"raster sequences with ras_ready low at {lane_credits - 1} credits", len(narrow)),
        (f"rectangle widths with ras_ready low at {lane_credits - 1} credits", " ".join(map(str, narrow_widths))),
        ("peak busy entries in a lane (raster, stride 3, random)",
         f"{raster_peak}, {stride['peak_entries']}, {random_peak}"),
        (f"first full buffer at allocation, {wbuf_entries - 1} entries and {lane_credits} credits",
         f"{overflow_name}, cycle {overflow_cycle}, lane {overflow_lane}"),
        ("stride 3: footprints", stride["footprints"]),
        ("stride 3: accepted before ras_ready falls", stride["accepted_before_low"]),
        ("stride 3: worst bank wait (cycles)", stride["worst_bank_wait"]),
        ("stride 3: samples per cycle", f"{stride['samples_per_cycle']:.1f}"),
        ("stride 3: ras_ready runs (H high, L low)", stride["ready_pattern"][:48] + " ..."),
        (f"random traffic and back-pressure, {arguments.seeds} seeds",
         "no full buffer at allocation, results equal the functional model"),
        ("random traffic: peak output queue", peak_output),
    ]
    label_width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{label_width}}  {value}")

    print()
    print("Lane credit: taken at the accept (cycle 0), entry allocated at W (5), bank write at 6 at the earliest,")
    print("visible at S in 7, free and returned in 8, usable through the registered ras_ready in 9.")
    print("A second cycle of visibility would serve no lookup: a footprint at S two cycles after the write")
    print("read its bank at D in the write cycle, and a bank is never written while it is read.")
    print(f"One cycle of bank wait adds one cycle, so the longest life is {lane_life} cycles and full rate needs")
    print(f"{lane_credits} lane credits. The write of footprint j waits when footprint j+5 reads the same bank")
    print("at D: index step 37 - w across one row end (w = 1 mod 3, w >= 4) or 69 - 2w across two (w = 3).")
    print("Write buffer entry: busy from its allocation at W until the cycle after its bank write. A credit also")
    print("covers the footprint on its way from the accept to W, so the busy bound, not the credit life, sets")
    print(f"WBUF_ENTRIES. No lane above holds more than {wbuf_entries} busy entries, and with {wbuf_entries - 1} "
          "an allocation finds")
    print("the buffer full. The model shows the bound only for the traffic above, and the formal proof on the RTL")
    print("covers every input sequence.")
    print("Output credit: taken at 0, result in the output register at the end of 5, transferred in 6,")
    print(f"usable again in 7, so {output_slots} slots. Stride 3 reads one bank every cycle, so writes only")
    print("drain while ras_ready is low and the rate settles near half.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
