#!/usr/bin/env python3
"""Reference model of the Imandra-PIF symbol stream and credit loop."""

import argparse
import random
import sys
from dataclasses import dataclass, field

SUPERFRAME_CYCLES = 256
SLOTS = 16
POSITIONS = SUPERFRAME_CYCLES * SLOTS
BUFFER_ROWS = 64
TRAINING_ROWS = 64
PILOT_ENTRIES = 256
MAP_ACTIVE_LEAD = 4

PAYLOAD = 0
PILOT = 1
TRAINING = 2

PRBS_SEED = "100101010000000"


# Superframe pattern

class Frame:
    """Active T, P and first training row of one superframe."""

    def __init__(self, training=64, spacing=32, base=0):
        if training % 16 or not 16 <= training <= 1024:
            raise ValueError(f"T = {training} is not a multiple of 16 from 16 to 1024")
        if not 16 <= spacing <= 255:
            raise ValueError(f"P = {spacing} is outside 16 to 255")
        if not 0 <= base < TRAINING_ROWS:
            raise ValueError(f"base row {base} is outside 0 to 63")
        self.training = training
        self.spacing = spacing
        self.base = base

    def kind(self, position):
        if position < self.training:
            return TRAINING
        if (position - self.training) % self.spacing == 0:
            return PILOT
        return PAYLOAD

    def pilot_number(self, position):
        return (position - self.training) // self.spacing

    def training_row(self, cycle):
        return (self.base + cycle) % TRAINING_ROWS

    def training_only(self, cycle):
        return cycle < self.training // 16

    def cycle_kinds(self, cycle):
        return [self.kind(SLOTS * cycle + slot) for slot in range(SLOTS)]

    def payload_count(self, cycle):
        return self.cycle_kinds(cycle).count(PAYLOAD)

    def prefix(self, cycle):
        counts = []
        before = 0
        for kind in self.cycle_kinds(cycle):
            counts.append(before)
            before += kind == PAYLOAD
        return counts

    def totals(self):
        kinds = [self.kind(position) for position in range(POSITIONS)]
        return {
            "training": kinds.count(TRAINING),
            "pilot": kinds.count(PILOT),
            "payload": kinds.count(PAYLOAD),
        }


# PRBS fill

def prbs_bits(count):
    stages = [int(bit) for bit in PRBS_SEED]
    bits = []
    for _ in range(count):
        out = stages[13] ^ stages[14]
        bits.append(out)
        stages = [out] + stages[:14]
    return bits


def fill_symbols():
    bits = prbs_bits(8 * POSITIONS)
    symbols = []
    for position in range(POSITIONS):
        value = 0
        for bit in bits[8 * position:8 * position + 8]:
            value = (value << 1) | bit
        symbols.append(value)
    return symbols


FILL = tuple(fill_symbols())


# Mapper

class Mapper:
    """Counts credits and answers each one after a fixed or drawn delay."""

    def __init__(self, delay=2, seed=None, data=None):
        self.delay = delay
        self.random = random.Random(seed)
        self.data = data or counting_beat
        self.ready = {}
        self.count = 0
        self.active_seen = []
        self.sent = 0

    def answer_delay(self):
        if isinstance(self.delay, int):
            return self.delay
        return self.random.choice(self.delay)

    def worst_delay(self):
        return self.delay if isinstance(self.delay, int) else max(self.delay)

    def cycle(self, time, map_active, map_credit):
        # Sees the port values of this cycle and decides the beat of this cycle
        self.active_seen.append(map_active)
        lag = self.worst_delay()
        seen = self.active_seen[-1 - lag] if len(self.active_seen) > lag else False
        fell = self.active_seen[-2 - lag] if len(self.active_seen) > lag + 1 else False
        if map_credit:
            due = time + self.answer_delay()
            self.ready[due] = self.ready.get(due, 0) + 1
        self.count += self.ready.pop(time, 0)

        # Credits are void once map_active is seen low
        if fell and not seen:
            self.count = 0
            self.ready = {}
        if self.count == 0:
            return None
        self.count -= 1
        beat = self.data(self.sent)
        self.sent += 1
        return beat


def counting_beat(index):
    value = 0
    for pol in range(2):
        for slot in range(SLOTS):
            symbol = (SLOTS * index + slot + 0x55 * pol) & 0xFF
            value |= symbol << (128 * pol + 8 * slot)
    return value


def beat_symbol(beat, pol, slot):
    return (beat >> (128 * pol + 8 * slot)) & 0xFF


# Lane datapath, cycle by cycle

class LaneDatapath:
    """Buffer, prefetch window and head update of one lane.

    A call of step is the head update of one cycle t, which loads the window
    for output cycle t + 3 at edge t + 1. A granule is 8 symbols. Row r holds granule 2r
    in macro A and 2r + 1 in macro B, and each macro holds its read data at its
    output until its next read.
    """

    def __init__(self, window_symbols=32):
        if window_symbols not in (24, 32):
            raise ValueError("WINDOW_SYMBOLS is 24 or 32")
        self.granules = window_symbols // 8
        self.clear()

    def clear(self):
        self.window = []
        self.head = 0
        self.served = 0
        self.next_granule = 0
        self.macro_out = [None, None]
        self.next_row = [0, 0]
        self.rows_written = 0
        self.rows_freed = 0

    def write(self):
        if self.rows_written - self.rows_freed >= BUFFER_ROWS:
            raise RuntimeError("elastic buffer overflow")
        self.rows_written += 1

    def step(self, count):
        # Retire what the previous output cycle took
        drop = (self.head + self.served) >> 3
        self.window = self.window[drop:]
        self.head = (self.head + self.served) & 7

        # Refill from the macro outputs in stream order
        while len(self.window) < self.granules:
            granule = self.next_granule
            macro = granule & 1
            if self.macro_out[macro] != granule:
                break
            self.window.append(granule)
            self.macro_out[macro] = None
            self.next_granule += 1

        # New reads at the next edge. Macro A has read a row by the time macro B
        # reads it, so the read of macro B frees the row.
        freed = 0
        for macro in range(2):
            if self.macro_out[macro] is None and self.next_row[macro] < self.rows_written:
                self.macro_out[macro] = 2 * self.next_row[macro] + macro
                self.next_row[macro] += 1
                freed += macro
        self.rows_freed += freed

        available = 8 * len(self.window) - self.head
        self.served = min(count, available)
        first = 8 * self.window[0] + self.head if self.window else 8 * self.next_granule
        return first, self.served, freed


# Whole block

@dataclass
class LaneResult:
    psh_data: list = field(default_factory=list)
    psh_active: list = field(default_factory=list)
    map_active: list = field(default_factory=list)
    map_credit: list = field(default_factory=list)
    beats_accepted: list = field(default_factory=list)
    beats_dropped: list = field(default_factory=list)
    # Per output cycle: list of (slot, kind, source), source being the stream
    # index of a payload symbol, "fill", the pilot number or the training row
    slots: list = field(default_factory=list)
    # Per payload symbol: (stream index, beat cycle, output cycle)
    payload: list = field(default_factory=list)


@dataclass
class Result:
    cycles: int
    psh_sof: list
    lanes: list
    frames: list


def committed_frames(first, commits, superframes):
    """Active Frame of each superframe under the commit rule.

    FRAME_T, FRAME_P and TRAIN_BASE are pending registers. commits lists
    (superframe, Frame) pairs: a commit armed during superframe k, with the
    pending values of the Frame given, takes effect as one set at the start of
    superframe k + 1, so no superframe ever mixes old and new values.
    """
    frames = [first] * superframes
    for armed, frame in sorted(commits, key=lambda commit: commit[0]):
        for index in range(armed + 1, superframes):
            frames[index] = frame
    return frames


def simulate(cycles, frames=None, lane_on=None, beats=None, mappers=None,
             init_credits=None, window_symbols=32, training_table=None,
             pilot_table=None):
    """Run the block for a number of core cycles.

    frames[k] is the active Frame of superframe k and lane_on[l][k] says whether
    lane l carries it; psh_sof is high in cycles 256k. Each lane takes either a
    cycle-stamped dict of beats ({cycle: 256-bit slice of map_data}) or a Mapper
    that answers map_credit. init_credits defaults to INIT_CREDITS_DEFAULT.
    """
    superframes = (cycles + SUPERFRAME_CYCLES - 1) // SUPERFRAME_CYCLES + 1
    frames = list(frames or [Frame()])
    frames += [frames[-1]] * (superframes - len(frames))
    lane_on = lane_on or [[True] * superframes, [True] * superframes]
    lane_on = [list(on) + [on[-1]] * (superframes - len(on)) for on in lane_on]
    beats = beats or [None, None]
    mappers = mappers or [None, None]
    init_credits = INIT_CREDITS_DEFAULT if init_credits is None else init_credits
    if not 1 <= init_credits <= BUFFER_ROWS:
        raise ValueError("INIT_CREDITS is 1 to 64")
    training_table = training_table or [0] * TRAINING_ROWS
    pilot_table = pilot_table or [0] * PILOT_ENTRIES

    def superframe(time):
        return time // SUPERFRAME_CYCLES

    def on(lane, time):
        return time >= 0 and lane_on[lane][superframe(time)]

    psh_sof = [time % SUPERFRAME_CYCLES == 0 for time in range(cycles)]
    results = []
    for lane in range(2):
        result = LaneResult()
        datapath = LaneDatapath(window_symbols)
        served_at = {}
        freed_at = {}
        writes_at = {}
        beat_data = []
        beat_cycle = []
        owed = 0
        sent = 0
        accepted = 0
        mapper = mappers[lane]
        stamped = beats[lane] or {}

        for time in range(-3, cycles):
            # Head update for output cycle time + 3
            if not on(lane, time + 3):
                datapath.clear()
                beat_data.clear()
                beat_cycle.clear()
                writes_at = {}
            else:
                for _ in range(writes_at.pop(time, 0)):
                    datapath.write()
                frame = frames[superframe(time + 3)]
                cycle = (time + 3) % SUPERFRAME_CYCLES
                first, served, freed = datapath.step(frame.payload_count(cycle))
                served_at[time + 3] = (first, served)
                freed_at[time + 1] = freed
            if time < 0:
                continue

            # Credits and map_active
            stopping = on(lane, time) and not on(lane, time + MAP_ACTIVE_LEAD)
            active = on(lane, time) and not stopping
            starting = active and not on(lane, time - 1)
            if starting:
                owed = init_credits
                sent = 0
                accepted = 0
            freed = freed_at.pop(time - 1, 0)
            owed = owed + freed if active else 0
            credit = active and owed > 0
            if credit:
                owed -= 1
                sent += 1
            result.map_active.append(active)
            result.map_credit.append(credit)

            # Beat of this cycle, accepted or dropped
            if mapper is not None:
                beat = mapper.cycle(time, active, credit)
            else:
                beat = stamped.get(time)
            if beat is not None:
                if on(lane, time) and sent > accepted:
                    accepted += 1
                    result.beats_accepted.append(time)
                    beat_data.append(beat)
                    beat_cycle.append(time)
                    writes_at[time + 2] = writes_at.get(time + 2, 0) + 1
                else:
                    result.beats_dropped.append(time)

            # Output register
            frame = frames[superframe(time)]
            cycle = time % SUPERFRAME_CYCLES
            word = 0
            slots = []
            if on(lane, time):
                first, served = served_at.pop(time, (0, 0))
                kinds = frame.cycle_kinds(cycle)
                prefix = frame.prefix(cycle)
                for slot, kind in enumerate(kinds):
                    position = SLOTS * cycle + slot
                    for pol in range(2):
                        if kind == TRAINING:
                            row = training_table[frame.training_row(cycle)]
                            symbol = (row >> (128 * pol + 8 * slot)) & 0xFF
                        elif kind == PILOT:
                            entry = pilot_table[frame.pilot_number(position)]
                            symbol = (entry >> (16 * lane + 8 * pol)) & 0xFF
                        elif prefix[slot] < served:
                            index = first + prefix[slot]
                            symbol = beat_symbol(beat_data[index // SLOTS], pol, index % SLOTS)
                        else:
                            symbol = FILL[position]
                        word |= symbol << (128 * pol + 8 * slot)
                    if kind == TRAINING:
                        slots.append((slot, kind, frame.training_row(cycle)))
                    elif kind == PILOT:
                        slots.append((slot, kind, frame.pilot_number(position)))
                    elif prefix[slot] < served:
                        index = first + prefix[slot]
                        slots.append((slot, kind, index))
                        result.payload.append((index, beat_cycle[index // SLOTS], time))
                    else:
                        slots.append((slot, kind, "fill"))
            else:
                served_at.pop(time, None)
            result.psh_data.append(word)
            result.psh_active.append(on(lane, time))
            result.slots.append(slots)
        results.append(result)
    return Result(cycles, psh_sof, results, frames)


# Figures

def mapper_latency(result, lane, first_cycle):
    """Worst beat-to-output latency of payload from first_cycle on, training-only cycles not counted."""
    training = []
    for time in range(result.cycles):
        frame = result.frames[time // SUPERFRAME_CYCLES]
        training.append(frame.training_only(time % SUPERFRAME_CYCLES))
    before = [0]
    for flag in training:
        before.append(before[-1] + flag)
    worst = 0
    for _, beat_time, out_time in result.lanes[lane].payload:
        if out_time < first_cycle:
            continue
        skipped = before[out_time] - before[beat_time + 1]
        worst = max(worst, out_time - beat_time - skipped)
    return worst


def payload_per_superframe(result, lane):
    counts = [0] * (result.cycles // SUPERFRAME_CYCLES)
    for _, _, out_time in result.lanes[lane].payload:
        superframe = out_time // SUPERFRAME_CYCLES
        if superframe < len(counts):
            counts[superframe] += 1
    return counts


def steady_run(init_credits, delay, window_symbols=32, superframes=6, frame=None, seed=1):
    frame = frame or Frame()
    cycles = superframes * SUPERFRAME_CYCLES
    mappers = [Mapper(delay, seed=seed), Mapper(delay, seed=seed + 1)]
    result = simulate(cycles, frames=[frame], mappers=mappers,
                      init_credits=init_credits, window_symbols=window_symbols)
    steady = min(min(payload_per_superframe(result, lane)[1:]) for lane in range(2))
    latency = max(mapper_latency(result, lane, SUPERFRAME_CYCLES) for lane in range(2))
    return steady, latency


def smallest_credits(delay, window_symbols, frame=None):
    frame = frame or Frame()
    target = frame.totals()["payload"]
    for credits in range(1, BUFFER_ROWS + 1):
        steady, _ = steady_run(credits, delay, window_symbols, frame=frame)
        if steady == target:
            return credits
    return None


# Smallest INIT_CREDITS that holds the rate with a two-cycle mapper, per WINDOW_SYMBOLS
INIT_CREDITS_BY_WINDOW = {32: 6, 24: 7}
INIT_CREDITS_DEFAULT = INIT_CREDITS_BY_WINDOW[32]


def figures(out=sys.stdout):
    frame = Frame()
    target = frame.totals()["payload"]
    for window in (32, 24):
        credits = smallest_credits(2, window, frame)
        print(f"WINDOW_SYMBOLS {window}: smallest INIT_CREDITS for {target} payload"
              f" with a two-cycle mapper is {credits}", file=out)
        for delay in (0, 1, 2, (0, 1, 2)):
            steady, latency = steady_run(credits, delay, window, frame=frame)
            if isinstance(delay, tuple):
                name = "0 to 2 cycles, drawn"
            else:
                name = f"{delay} cycle" if delay == 1 else f"{delay} cycles"
            print(f"  mapper answer {name}: worst latency {latency} cycles,"
                  f" payload per superframe {steady}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["figures", "pattern"])
    parser.add_argument("--training", type=int, default=64)
    parser.add_argument("--spacing", type=int, default=32)
    args = parser.parse_args(argv)
    if args.command == "figures":
        figures()
    else:
        frame = Frame(args.training, args.spacing)
        print(frame.totals())


if __name__ == "__main__":
    main()
