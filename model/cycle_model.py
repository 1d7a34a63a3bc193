#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import os
import sys
import time

# Pin numpy to one thread so that four workers use four cores
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import aer_model  # noqa: E402

COLUMNS = 32
ROWS = 32
TREES = 4
TREE_COLUMNS = 8
BANKS = 8
LANE_COUNT_MAX = 15

# Code scale: 12.2 ps per code, so 1,024 codes cover one 12.5 ns laser period
# and a bin (code[9:6]) is 781 ps wide.
CODE_PS = 12.2
CODES = 1024

Parameters = collections.namedtuple(
    "Parameters",
    "column_depth merge_depth tree_out_depth queue_depth broadcast_delay wire_stage span lagging_levels")

RECOMMENDED = Parameters(column_depth=4, merge_depth=4, tree_out_depth=12, queue_depth=12,
                         broadcast_delay=2, wire_stage=4, span=20, lagging_levels=2)


def le(a, b):
    return ((b - a) & 63) < 32


def older(a, b):
    return a if le(a, b) else b


# WORKLOADS

class Workload:
    """Snapshots of every column, one laser period at a time, made on demand.

    Photon counts per period are Poisson, pixels are drawn with replacement
    and a pixel hit twice in one period gives one hit.
    """

    def __init__(self, mean_events, codes, placement, seed=1):
        self.mean_events = mean_events
        self.codes = codes
        self.placement = placement
        self.periods = 1 << 40
        self.random = np.random.default_rng(seed)
        self.masks = []
        self.hit_codes = []

    def draw_codes(self, count):
        if self.codes == "decay":
            times = self.random.exponential(2000.0, count) % (CODES * CODE_PS)
            return (times / CODE_PS).astype(np.int64)
        if self.codes == "short":
            times = self.random.exponential(200.0, count) % (CODES * CODE_PS)
            return (times / CODE_PS).astype(np.int64)
        if self.codes == "single":
            return 5 * 64 + self.random.integers(0, 64, count)
        raise ValueError("unknown code shape %s" % self.codes)

    def draw_pixels(self, period, count):
        if self.placement == "uniform":
            return self.random.integers(0, 1024, count)
        if self.placement == "rotating":
            tree = period % TREES
            columns = tree * TREE_COLUMNS + self.random.integers(0, TREE_COLUMNS, count)
            return 32 * self.random.integers(0, ROWS, count) + columns
        if self.placement == "hot":
            # Two thirds of the photons land in column 0.
            hot = self.random.random(count) < 2.0 / 3.0
            columns = np.where(hot, 0, self.random.integers(1, COLUMNS, count))
            return 32 * self.random.integers(0, ROWS, count) + columns
        raise ValueError("unknown placement %s" % self.placement)

    def extend(self):
        first = len(self.masks)
        for period in range(first, first + 256):
            count = int(self.random.poisson(self.mean_events))
            pixels = self.draw_pixels(period, count)
            codes = self.draw_codes(count)
            masks = [0] * COLUMNS
            hit_codes = {}
            for pixel, code in zip(pixels.tolist(), codes.tolist()):
                if pixel in hit_codes:
                    continue
                hit_codes[pixel] = code
                masks[pixel & 31] |= 1 << (pixel >> 5)
            self.masks.append(masks)
            self.hit_codes.append(hit_codes)

    def period(self, number):
        while number >= len(self.masks):
            self.extend()
        return self.masks[number], self.hit_codes[number]

    def snapshots(self, last):
        columns = [[] for _ in range(COLUMNS)]
        for number in range(last):
            masks, hit_codes = self.period(number)
            for column in range(COLUMNS):
                codes = {}
                mask = masks[column]
                while mask:
                    row = (mask & -mask).bit_length() - 1
                    codes[row] = hit_codes[32 * row + column]
                    mask &= mask - 1
                columns[column].append(aer_model.Snapshot(masks[column], number & 15, codes))
        return columns


class LatencyWorkload:
    """Empty snapshots on every column, with one hit in column 5 at period 40."""

    periods = 200

    def period(self, number):
        masks = [0] * COLUMNS
        hit_codes = {}
        if number == 40:
            masks[5] = 1 << 9
            hit_codes[32 * 9 + 5] = 100
        return masks, hit_codes


# COLUMN ARBITER

class Column:
    __slots__ = ("index", "depth", "mask", "period", "codes", "next_period", "ready",
                 "buffer", "grant_previous", "grant_older", "heads", "wm", "pops",
                 "last_accept")

    def __init__(self, index, depth):
        self.index = index
        self.depth = depth
        self.mask = 0
        self.period = 0
        self.codes = {}
        self.next_period = 0
        self.ready = True
        self.buffer = []
        self.grant_previous = None
        self.grant_older = None
        self.heads = []
        self.wm = 0
        self.pops = 0
        self.last_accept = -1

    def step(self, cycle, workload, watermark, span):
        buffer = self.buffer
        in_flight = (self.grant_previous is not None) + (self.grant_older is not None)
        credit = self.depth - len(buffer) - in_flight

        if self.pops:
            del buffer[0]
            self.pops = 0

        # Code of the grant made two cycles ago is captured now
        if self.grant_older is not None:
            buffer.append(self.grant_older)
            if len(buffer) > self.depth:
                raise AssertionError("column %d buffer overflow" % self.index)

        grant = None
        if self.mask and credit >= 1:
            lowest = self.mask & -self.mask
            row = lowest.bit_length() - 1
            self.mask ^= lowest
            grant = (self.period, row, self.index, self.codes[32 * row + self.index], self.last_accept)

        # Take a snapshot
        if self.ready and self.next_period < workload.periods:
            if self.mask:
                raise AssertionError("column %d took a snapshot over an ungranted hit" % self.index)
            masks, hit_codes = workload.period(self.next_period)
            self.mask = masks[self.index]
            self.codes = hit_codes
            self.period = self.next_period
            self.next_period += 1
            self.last_accept = cycle

        self.grant_older = self.grant_previous
        self.grant_previous = grant

        # Look-ahead ready
        mask = self.mask
        credit = (self.depth - len(buffer) - (self.grant_previous is not None)
                  - (self.grant_older is not None))
        self.ready = ((mask & (mask - 1)) == 0 and (mask == 0 or credit >= 1)
                      and ((self.next_period - watermark) & 63) < span)

        # Watermark
        if buffer:
            self.wm = buffer[0][0]
        elif self.grant_older is not None:
            self.wm = self.grant_older[0]
        elif self.grant_previous is not None:
            self.wm = self.grant_previous[0]
        elif mask:
            self.wm = self.period
        else:
            self.wm = self.next_period
        self.heads = buffer[:1]


# MERGE NODE

class Node:
    __slots__ = ("first", "second", "depth", "lagging", "fifo", "pointer", "heads", "wm", "pops")

    def __init__(self, first, second, depth, lagging=False):
        self.first = first
        self.second = second
        self.depth = depth
        self.lagging = lagging
        self.fifo = []
        self.pointer = 0
        self.heads = []
        self.wm = 0
        self.pops = 0

    def step(self):
        first = self.first
        second = self.second
        first_heads = first.heads
        second_heads = second.heads

        # A lagging watermark is taken before this cycle's pops and pushes
        if len(self.fifo) > 2:
            lagging_wm = self.fifo[2][0]
        else:
            lagging_wm = older(first_heads[0][0] if first_heads else first.wm,
                               second_heads[0][0] if second_heads else second.wm)

        taken_first = 0
        taken_second = 0
        passed = []
        limit = min(2, self.depth - len(self.fifo))
        while len(passed) < limit:
            first_head = first_heads[taken_first] if taken_first < len(first_heads) else None
            second_head = second_heads[taken_second] if taken_second < len(second_heads) else None
            first_bound = first_head[0] if first_head is not None else first.wm
            second_bound = second_head[0] if second_head is not None else second.wm
            first_ok = first_head is not None and le(first_head[0], second_bound)
            second_ok = second_head is not None and le(second_head[0], first_bound)
            if first_ok and second_ok:
                take_first = self.pointer == 0
                self.pointer ^= 1
            elif first_ok:
                take_first = True
            elif second_ok:
                take_first = False
            else:
                break
            if take_first:
                passed.append(first_head)
                taken_first += 1
            else:
                passed.append(second_head)
                taken_second += 1
        first.pops = taken_first
        second.pops = taken_second

        fifo = self.fifo[self.pops:] + passed
        self.pops = 0
        self.fifo = fifo
        if self.lagging:
            self.wm = lagging_wm
        elif len(fifo) > 2:
            self.wm = fifo[2][0]
        else:
            first_bound = first_heads[taken_first][0] if taken_first < len(first_heads) else first.wm
            second_bound = second_heads[taken_second][0] if taken_second < len(second_heads) else second.wm
            self.wm = older(first_bound, second_bound)
        self.heads = fifo[:2]


class Buffer:
    """A FIFO with one producer, used for the tree output and the optional wire stage."""

    __slots__ = ("source", "depth", "lagging", "fifo", "heads", "wm", "pops", "peak")

    def __init__(self, source, depth, lagging=False):
        self.source = source
        self.depth = depth
        self.lagging = lagging
        self.fifo = []
        self.heads = []
        self.wm = 0
        self.pops = 0
        self.peak = 0

    def step(self):
        source = self.source
        source_heads = source.heads
        if len(self.fifo) > 2:
            lagging_wm = self.fifo[2][0]
        else:
            lagging_wm = source_heads[0][0] if source_heads else source.wm
        taken = min(2, self.depth - len(self.fifo), len(source_heads))
        source.pops = taken
        fifo = self.fifo[self.pops:] + source_heads[:taken]
        self.pops = 0
        self.fifo = fifo
        self.peak = max(self.peak, len(fifo))
        if self.lagging:
            self.wm = lagging_wm
        elif len(fifo) > 2:
            self.wm = fifo[2][0]
        elif taken < len(source_heads):
            self.wm = source_heads[taken][0]
        else:
            self.wm = source.wm
        self.heads = fifo[:2]


# BANK ENGINE

class Engine:
    __slots__ = ("group", "index", "queue", "accumulate", "read_previous", "read_older",
                 "counts", "peak")

    def __init__(self, group, index, counts):
        self.group = group
        self.index = index
        self.queue = collections.deque()
        self.accumulate = None
        self.read_previous = False
        self.read_older = False
        self.counts = counts
        self.peak = 0

    def step(self):
        # A read two cycles ago owns this cycle's port for its write
        read = False
        if self.accumulate is not None and not self.read_older:
            word, lanes = self.accumulate
            pixel = aer_model.pixel_of_word(self.group, word)
            for lane, count in enumerate(lanes):
                if count:
                    bin_number = aer_model.bin_of_lane(self.index, lane, pixel)
                    self.counts[pixel][bin_number] += count
            self.accumulate = None
            read = True

        queue = self.queue
        if queue:
            word, lane = queue[0]
            if self.accumulate is None:
                lanes = [0, 0, 0, 0]
                lanes[lane] = 1
                self.accumulate = (word, lanes)
                queue.popleft()
            elif self.accumulate[0] == word and self.accumulate[1][lane] < LANE_COUNT_MAX:
                self.accumulate[1][lane] += 1
                queue.popleft()

        self.read_older = self.read_previous
        self.read_previous = read

    def idle(self):
        return not self.queue and self.accumulate is None


# ACQUISITION PATH

class Path:
    def __init__(self, parameters, workload, frame_length=1 << 30, event_mode=False):
        self.parameters = parameters
        self.workload = workload
        self.event_mode = event_mode
        self.columns = [Column(index, parameters.column_depth) for index in range(COLUMNS)]
        self.levels = []
        depths = parameters.merge_depth
        if isinstance(depths, int):
            depths = (depths,) * 3
        sources = self.columns
        while len(sources) > TREES:
            depth = depths[len(self.levels)]
            lagging = len(self.levels) < parameters.lagging_levels
            level = [Node(sources[2 * number], sources[2 * number + 1], depth, lagging)
                     for number in range(len(sources) // 2)]
            self.levels.append(level)
            sources = level
        # The tree output buffer belongs to the top node, so it lags with the third level
        lagging = parameters.lagging_levels >= 3
        self.tree_outputs = [Buffer(node, parameters.tree_out_depth, lagging) for node in sources]
        self.wire_stages = []
        sources = self.tree_outputs
        if parameters.wire_stage:
            self.wire_stages = [Buffer(output, parameters.wire_stage) for output in sources]
            sources = self.wire_stages
        self.trees = sources
        self.counts = [[0] * 16 for _ in range(1024)]
        self.engines = [Engine(number & 1, number >> 1, self.counts) for number in range(BANKS)]
        self.pointer = 0
        self.watermark = 0
        self.frame_end = frame_length
        self.span = min(parameters.span, self.frame_end - self.watermark)
        self.broadcast = [(0, self.span)] * parameters.broadcast_delay
        self.spine = []
        self.link = [[], []]
        self.emitted = []
        self.per_cycle = []
        self.stalled = []
        self.last_period = -1
        self.latencies = []

    def bank_number(self, event):
        group, index, word, lane = aer_model.bank_of(event[1], event[2], event[3])
        return 2 * index + group, word, lane

    def root(self):
        if self.event_mode:
            credit = True
        else:
            queue_depth = self.parameters.queue_depth
            spine_banks = [0] * BANKS
            for event in self.spine:
                spine_banks[self.bank_number(event)[0]] += 1
            credit = all(queue_depth - len(engine.queue) - spine_banks[number] >= 2
                         for number, engine in enumerate(self.engines))

        trees = self.trees
        heads = [tree.heads for tree in trees]
        taken = [0] * TREES
        emitted = []
        blocked = False
        while len(emitted) < 2:
            bounds = [heads[i][taken[i]][0] if taken[i] < len(heads[i]) else trees[i].wm
                      for i in range(TREES)]
            passable = []
            for offset in range(TREES):
                tree = (self.pointer + offset) % TREES
                if taken[tree] >= len(heads[tree]):
                    continue
                period = bounds[tree]
                if all(le(period, bounds[other]) for other in range(TREES) if other != tree):
                    passable.append(tree)
            if not passable:
                break
            if not credit:
                blocked = True
                break
            tree = passable[0]
            if len(passable) > 1:
                self.pointer = (tree + 1) % TREES
            emitted.append(heads[tree][taken[tree]])
            taken[tree] += 1
        for i in range(TREES):
            trees[i].pops = taken[i]

        bounds = [heads[i][taken[i]][0] if taken[i] < len(heads[i]) else trees[i].wm
                  for i in range(TREES)]
        if not all(0 <= bound - self.watermark < 32 for bound in bounds):
            raise AssertionError("tree bound outside 32 periods of the watermark")
        offsets = [(bound - self.watermark) & 63 for bound in bounds]
        return emitted, self.watermark + min(offsets), blocked

    def step(self, cycle):
        emitted, watermark, blocked = self.root()
        self.stalled.append(blocked)

        # Router and banks
        for engine in self.engines:
            engine.step()
        if not self.event_mode:
            for event in self.spine:
                number, word, lane = self.bank_number(event)
                queue = self.engines[number].queue
                queue.append((word, lane))
                if len(queue) > self.parameters.queue_depth:
                    raise AssertionError("bank queue %d overflow" % number)
                self.engines[number].peak = max(self.engines[number].peak, len(queue))
        else:
            for event in self.link[1]:
                self.latencies.append(cycle - event[4] - 1)
            self.link = [list(self.spine), self.link[0]]

        for stage in self.wire_stages:
            stage.step()
        for output in self.tree_outputs:
            output.step()
        for level in reversed(self.levels):
            for node in level:
                node.step()
        broadcast_watermark, broadcast_span = self.broadcast[-1] if self.broadcast else (self.watermark, self.span)
        for column in self.columns:
            column.step(cycle, self.workload, broadcast_watermark, broadcast_span)

        # Root registers and broadcast
        for event in emitted:
            if event[0] < self.last_period:
                raise AssertionError("period %d emitted after period %d" % (event[0], self.last_period))
            self.last_period = event[0]
        self.emitted.extend(emitted)
        self.per_cycle.append(len(emitted))
        if self.broadcast:
            self.broadcast = [(self.watermark, self.span)] + self.broadcast[:-1]
        self.spine = emitted
        self.watermark = watermark
        self.span = max(0, min(self.parameters.span, self.frame_end - self.watermark))

    def drained(self):
        return (self.watermark >= self.workload.periods and not self.spine
                and all(engine.idle() for engine in self.engines))


# RUNS

def column_bound(workload, periods):
    """Best rate the columns allow: each column spends one cycle per hit, or one per empty snapshot."""
    events = 0
    cycles = [0] * COLUMNS
    for number in range(periods):
        masks, hit_codes = workload.period(number)
        events += len(hit_codes)
        for column in range(COLUMNS):
            cycles[column] += max(1, bin(masks[column]).count("1"))
    return min(2.0, events / float(max(cycles)))


def run_rate(parameters, workload_spec, seed=1, window_start=1000, window=20000):
    name, mean_events, codes, placement = workload_spec
    window_end = window_start + window
    workload = Workload(mean_events, codes, placement, seed)
    path = Path(parameters, workload)

    for cycle in range(window_end):
        path.step(cycle)

    # The front-end then offers every column the periods up to the furthest one
    # taken, so that the watermark can pass them all.
    workload.periods = max(column.next_period for column in path.columns)
    periods = workload.periods
    cycle = window_end
    progress = cycle
    emitted = len(path.emitted)
    while not path.drained():
        path.step(cycle)
        if len(path.emitted) != emitted or any(not engine.idle() for engine in path.engines):
            emitted = len(path.emitted)
            progress = cycle
        if cycle - progress > 1000:
            raise RuntimeError("%s: no progress for 1000 cycles from cycle %d" % (name, progress))
        cycle += 1

    counts = path.per_cycle[window_start:window_end]
    short = sum(1 for count in counts if count < 2)
    result = {
        "workload": name,
        "parameters": parameters,
        "rate": sum(counts) / float(window),
        "short_cycles": short,
        "bank_stalls": sum(path.stalled[window_start:window_end]),
        "queue_peak": max(engine.peak for engine in path.engines),
        "tree_out_peak": max(output.peak for output in path.tree_outputs),
        "bound": column_bound(workload, periods),
    }

    # Check against the reference model
    events, tag_errors = aer_model.number_snapshots(workload.snapshots(periods), seed=0)
    reference = collections.Counter((e.period, e.row, e.column, e.code) for e in events)
    observed = collections.Counter(event[:4] for event in path.emitted)
    if tag_errors or reference != observed:
        raise AssertionError("%s: events at the root differ from the reference model" % name)
    counts_reference, _ = aer_model.histogram(events)
    if counts_reference != path.counts:
        raise AssertionError("%s: bank contents differ from the reference histogram" % name)
    return result


def run_latency(parameters):
    workload = LatencyWorkload()
    path = Path(parameters, workload, event_mode=True)
    for cycle in range(400):
        path.step(cycle)
    if len(path.latencies) != 1:
        raise RuntimeError("uncontended run: %d events reached the link" % len(path.latencies))
    return path.latencies[0]


WORKLOADS = [
    ("decay 3", 3, "decay", "uniform"),
    ("decay 12", 12, "decay", "uniform"),
    ("decay 48", 48, "decay", "uniform"),
    ("single bin 3", 3, "single", "uniform"),
    ("single bin 12", 12, "single", "uniform"),
    ("single bin 48", 48, "single", "uniform"),
    ("short lifetime 3", 3, "short", "uniform"),
    ("short lifetime 12", 12, "short", "uniform"),
    ("short lifetime 48", 48, "short", "uniform"),
    ("rotating tree 3", 3, "decay", "rotating"),
    ("rotating tree 12", 12, "decay", "rotating"),
    ("rotating tree 48", 48, "decay", "rotating"),
    ("hot column 12", 12, "decay", "hot"),
]


def run_job(job):
    parameters, workload_spec, seed = job
    try:
        return run_rate(parameters, workload_spec, seed)
    except (AssertionError, RuntimeError) as error:
        return {"workload": workload_spec[0], "parameters": parameters, "error": str(error)}


def describe(parameters):
    depth = parameters.merge_depth
    if not isinstance(depth, int):
        depth = "/".join(str(value) for value in depth)
    text = ("COLUMN_DEPTH=%d MERGE_DEPTH=%s TREE_OUT_DEPTH=%d BANK_QUEUE_DEPTH=%d delay=%d span=%d lagging=%d"
            % (parameters.column_depth, depth, parameters.tree_out_depth, parameters.queue_depth,
               parameters.broadcast_delay, parameters.span, parameters.lagging_levels))
    if parameters.wire_stage:
        text += " wire=%d" % parameters.wire_stage
    return text


SWEEP = [
    ("span", (16,)),
    ("merge_depth", (1, 2, 3, (2, 2, 4), (2, 4, 4))),
    ("column_depth", (2, 3)),
    ("tree_out_depth", (4, 6, 8, 10)),
    ("queue_depth", (6, 8, 10)),
    ("broadcast_delay", (1, 3, 4)),
    ("wire_stage", (0, 2)),
    ("lagging_levels", (0, 3)),
]


def merge_seeds(results):
    merged = collections.OrderedDict()
    for result in results:
        entry = merged.setdefault(result["workload"], dict(result, seeds=0, rate=2.0, short_cycles=0,
                                                            bound=2.0, queue_peak=0, tree_out_peak=0,
                                                            bank_stalls=0))
        if "error" in result:
            entry["error"] = result["error"]
            continue
        entry["seeds"] += 1
        entry["rate"] = min(entry["rate"], result["rate"])
        entry["bound"] = min(entry["bound"], result["bound"])
        for field in ("short_cycles", "bank_stalls"):
            entry[field] += result[field]
        for field in ("queue_peak", "tree_out_peak"):
            entry[field] = max(entry[field], result[field])
    return list(merged.values())


def print_rates(results):
    print("%-20s %8s %7s %7s %7s %6s %6s" % ("workload", "rate", "short", "bound", "stalls",
                                             "queue", "tree"))
    failures = 0
    for result in merge_seeds(results):
        if "error" in result:
            failures += 1
            print("%-20s FAIL %s" % (result["workload"], result["error"]))
            continue
        print("%-20s %8.4f %7d %7.4f %7d %6d %6d" % (
            result["workload"], result["rate"], result["short_cycles"], result["bound"],
            result["bank_stalls"], result["queue_peak"], result["tree_out_peak"]))
    return failures


def print_sweep(groups):
    print("%-66s %8s %8s %6s %8s" % ("parameters", "uniform", "rotating", "short", "hot"))
    failures = 0
    for parameters, results in groups:
        results = merge_seeds(results)
        errors = [result for result in results if "error" in result]
        if errors:
            failures += len(errors)
            print("%-66s FAIL %s" % (describe(parameters), errors[0]["error"]))
            continue
        uniform = [result for result in results if result["bound"] >= 2.0 and "rotating" not in result["workload"]]
        rotating = [result for result in results if "rotating" in result["workload"]]
        hot = [result["rate"] for result in results if "hot" in result["workload"]]
        short = sum(result["short_cycles"] for result in uniform + rotating)
        print("%-66s %8.4f %8.4f %6d %8s" % (
            describe(parameters), min(result["rate"] for result in uniform),
            min(result["rate"] for result in rotating), short,
            "%.4f" % hot[0] if hot else "-"))
    return failures


def parse_depth(text):
    values = tuple(int(value) for value in text.split(","))
    return values[0] if len(values) == 1 else values


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the acquisition path")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, at most 4")
    parser.add_argument("--seeds", type=int, default=8, help="workload seeds 1 to N for the main table")
    parser.add_argument("--sweep-seeds", type=int, default=1, help="workload seeds 1 to N for the sweep")
    parser.add_argument("--workload", action="append", help="run only workloads whose name contains this")
    parser.add_argument("--merge-depth", type=parse_depth, help="one depth, or three per level from the columns up")
    parser.add_argument("--column-depth", type=int)
    parser.add_argument("--tree-out-depth", type=int)
    parser.add_argument("--queue-depth", type=int)
    parser.add_argument("--broadcast-delay", type=int)
    parser.add_argument("--wire-stage", type=int, help="entries of a FIFO stage between tree output and root")
    parser.add_argument("--span", type=int, help="admission span in periods, at most 31")
    parser.add_argument("--lagging-levels", type=int, choices=range(4),
                        help="node levels from the columns whose watermark is taken before the pops and pushes")
    parser.add_argument("--sweep", action="store_true", help="also vary each parameter alone")
    arguments = parser.parse_args()

    parameters = RECOMMENDED
    for field in Parameters._fields:
        value = getattr(arguments, field)
        if value is not None:
            parameters = parameters._replace(**{field: value})
    if not 1 <= parameters.span <= 31:
        parser.error("the span must lie in 1 to 31 for the 6-bit period compare")

    workloads = WORKLOADS
    if arguments.workload:
        workloads = [spec for spec in WORKLOADS if any(word in spec[0] for word in arguments.workload)]
        if not workloads:
            parser.error("no workload matches %s" % arguments.workload)

    groups = [(parameters, range(1, arguments.seeds + 1))]
    if arguments.sweep:
        for field, values in SWEEP:
            groups += [(parameters._replace(**{field: value}), range(1, arguments.sweep_seeds + 1))
                       for value in values]
    jobs = [(chosen, spec, seed) for chosen, seeds in groups for spec in workloads for seed in seeds]

    started = time.time()
    print(describe(parameters))
    failures = 0
    try:
        latency = run_latency(parameters)
        print("uncontended latency: %d cycles from snapshot acceptance to link_valid" % latency)
    except (AssertionError, RuntimeError) as error:
        failures += 1
        print("uncontended latency: FAIL %s" % error)
    print()

    with multiprocessing.Pool(max(1, min(4, arguments.jobs))) as pool:
        results = pool.map(run_job, jobs, chunksize=1)
    grouped = []
    position = 0
    for chosen, seeds in groups:
        count = len(workloads) * len(seeds)
        grouped.append((chosen, results[position:position + count]))
        position += count

    print("seeds 1 to %d, lowest rate and summed short cycles over the seeds" % arguments.seeds)
    failures += print_rates(grouped[0][1])
    if arguments.sweep:
        print()
        print("one parameter changed at a time, seeds 1 to %d" % arguments.sweep_seeds)
        failures += print_sweep(grouped[1:])
    print()
    print("%d runs, %d failed, %.0f s" % (len(results), failures, time.time() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
