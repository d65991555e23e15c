# ============================================================================
# sbt_model.py : reference model of the sideband tracker
# ============================================================================

import json
import sys
from dataclasses import dataclass, field

LANES = 4
ENGINES = 4
TAG_MODULUS = 256
PRIM_MODULUS = 1 << 32
WINDOW = 1 << 16
MAX_RUN_LENGTH = 16
WRITE_SLOTS = 4
RUN_BANKS = 4
RUN_BANK_DEPTH = 128
PREFETCH_BANKS = 4
PREFETCH_DEPTH = 64

ERROR_WINDOW_SHIFT = 0
ERROR_BATCH_DROP_SHIFT = 4
ERROR_HEADER_DROP_BIT = 8


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tags
# ----------------------------------------------------------------------------

def tag_newer(a, b):
    return 1 <= (a - b) % TAG_MODULUS <= 127


def compare_tags(header_tag, batch_tag):
    # A distance of exactly 128 is neither older nor newer. The header is
    # dropped then, because dropping it loses no captured primitive.
    if header_tag == batch_tag:
        return "deliver"
    if tag_newer(header_tag, batch_tag):
        return "drop_batch"
    return "drop_header"


# ----------------------------------------------------------------------------
# Runs and batches
# ----------------------------------------------------------------------------

@dataclass
class Run:
    draw: int
    instance: int
    offset: int
    length: int
    last_prim: int
    window: bool = False

    def entry(self):
        return [self.draw, self.instance, self.offset, self.length]


@dataclass
class Batch:
    tag: int
    base: int
    first_run: int
    runs: list = field(default_factory=list)
    closed: bool = False

    @property
    def run_count(self):
        return len(self.runs)

    def descriptor(self):
        return [self.tag, self.base, self.first_run, self.run_count]


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:

    def __init__(self, index):
        self.index = index
        self.runs = []
        self.batches = []
        self.prims = 0
        self.window_error = False
        self.closed_per_cycle = []
        self.carry_cycles = []
        self.batch = None
        self.open_run = None
        self.first_beat = False
        self.cycle_closed = 0
        self.waiting_writes = 0

    def close_run(self):
        if self.open_run is None:
            return
        self.batch.runs.append(self.open_run)
        self.runs.append(self.open_run)
        self.open_run = None
        self.cycle_closed += 1

    def end_cycle(self):
        self.closed_per_cycle.append(self.cycle_closed)
        pending = self.waiting_writes + self.cycle_closed
        self.waiting_writes = max(0, pending - WRITE_SLOTS)
        if self.waiting_writes:
            self.carry_cycles.append(len(self.closed_per_cycle) - 1)
        self.cycle_closed = 0

    def take_lane(self, tag, draw, instance, prim):
        if self.batch is None:
            self.batch = Batch(tag=tag, base=prim, first_run=len(self.runs))
            self.batches.append(self.batch)
            self.first_beat = True
        elif tag != self.batch.tag:
            raise ModelError(f"engine {self.index}: tag {tag} inside batch {self.batch.tag}")
        self.prims += 1

        distance = (prim - self.batch.base) % PRIM_MODULUS
        outside = distance >= WINDOW
        if outside:
            self.window_error = True

        run = self.open_run
        continues = (run is not None
                     and run.draw == draw
                     and run.instance == instance
                     and prim == (run.last_prim + 1) % PRIM_MODULUS)
        if continues:
            run.length += 1
            run.last_prim = prim
        else:
            self.close_run()
            run = Run(draw, instance, distance % WINDOW, 1, prim)
            self.open_run = run
        if outside:
            run.window = True

        if run.length == MAX_RUN_LENGTH:
            self.close_run()

    def capture(self, beat):
        mask = beat["mask"]
        if mask == 0:
            self.end_cycle()
            return
        for lane, (draw, instance, prim) in lanes_of(beat):
            self.take_lane(beat["tag"], draw, instance, prim)

        # Run closing at the end of a beat
        if beat.get("last", False):
            self.close_run()
            self.batch.closed = True
            self.batch = None
        elif self.first_beat:
            self.close_run()
        self.first_beat = False
        self.end_cycle()

    def flush(self):
        self.close_run()
        self.end_cycle()

    def summary(self):
        return {
            "prims": self.prims,
            "runs": [run.entry() for run in self.runs],
            "run_count": len(self.runs),
            "locations": [run_location(index) for index in range(len(self.runs))],
            "batches": [batch.descriptor() for batch in self.batches],
            "batches_closed": sum(1 for batch in self.batches if batch.closed),
            "window": self.window_error,
            "carry_cycles": self.carry_cycles,
            "closed_per_cycle": self.closed_per_cycle,
        }


def lanes_of(beat):
    mask = beat["mask"]
    if "lanes" in beat:
        lanes = [lane for lane in range(LANES) if mask >> lane & 1]
        if len(lanes) != len(beat["lanes"]):
            raise ModelError("lane list does not match the mask")
        return [(lane, tuple(values)) for lane, values in zip(lanes, beat["lanes"])]
    return [(lane, (beat["draw"][lane], beat["inst"][lane], beat["prim"][lane]))
            for lane in range(LANES) if mask >> lane & 1]


def run_location(run_index):
    return [run_index % RUN_BANKS, (run_index // RUN_BANKS) % RUN_BANK_DEPTH]


def prefetch_location(sequence):
    return [sequence % PREFETCH_BANKS, (sequence // PREFETCH_BANKS) % PREFETCH_DEPTH]


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def follow_headers(engines, headers):
    oldest = [0] * len(engines)
    completed = [None] * len(engines)
    delivered = []
    drops = [0] * len(engines)
    header_drops = 0
    error = 0
    waiting = None

    for position, (engine_index, tag) in enumerate(headers):
        engine = engines[engine_index]

        # A header not newer than the last tag taken for its engine is dropped
        # at once, also while the engine has no batch, since none can match it.
        if completed[engine_index] is not None and not tag_newer(tag, completed[engine_index]):
            header_drops += 1
            error |= 1 << ERROR_HEADER_DROP_BIT
            continue

        while waiting is None:
            if oldest[engine_index] >= len(engine.batches):
                waiting = position
                break
            batch = engine.batches[oldest[engine_index]]
            outcome = compare_tags(tag, batch.tag)
            if outcome == "deliver":
                delivered.append((engine_index, batch))
                oldest[engine_index] += 1
                completed[engine_index] = batch.tag
                # An open batch ends the stream here: its later runs are unknown.
                if not batch.closed:
                    waiting = position + 1
                break
            if outcome == "drop_batch":
                drops[engine_index] += 1
                error |= 1 << (ERROR_BATCH_DROP_SHIFT + engine_index)
                oldest[engine_index] += 1
                if not batch.closed:
                    waiting = position
                continue
            header_drops += 1
            error |= 1 << ERROR_HEADER_DROP_BIT
            break
        if waiting is not None:
            break

    for engine in engines:
        if engine.window_error:
            error |= 1 << (ERROR_WINDOW_SHIFT + engine.index)
    return delivered, drops, header_drops, error, waiting


def prefetch_order(delivered):
    slots = []
    sequence = 0
    for engine_index, batch in delivered:
        for run_index in range(batch.run_count):
            slots.append([engine_index, batch.tag, run_index] + prefetch_location(sequence))
            sequence += 1
    return slots


def id_stream(delivered):
    for engine_index, batch in delivered:
        for run in batch.runs:
            for position in range(run.length):
                prim = (batch.base + run.offset + position) % PRIM_MODULUS
                yield run.draw, run.instance, prim, run.window


def expand(stream, masks):
    ids = list(stream)
    taken = 0
    beats = []
    for mask in masks:
        lanes = [lane for lane in range(LANES) if mask >> lane & 1]
        if taken + len(lanes) > len(ids):
            break
        beat = {"mask": mask, "draw": [0] * LANES, "inst": [0] * LANES,
                "prim": [0] * LANES, "undefined": []}
        for lane in lanes:
            draw, instance, prim, window = ids[taken]
            taken += 1
            beat["draw"][lane] = draw
            beat["inst"][lane] = instance
            beat["prim"][lane] = prim
            if window:
                beat["undefined"].append(lane)
        beats.append(beat)
    return beats, taken, len(ids) - taken, len(masks) - len(beats)


# ----------------------------------------------------------------------------
# Whole tracker
# ----------------------------------------------------------------------------

def run_case(case):
    engines = [Engine(index) for index in range(ENGINES)]
    for key, items in case.get("engines", {}).items():
        engine = engines[int(key)]
        for item in items:
            if item.get("flush", False):
                engine.flush()
            else:
                engine.capture(item)

    headers = [tuple(header) for header in case.get("headers", [])]
    delivered, drops, header_drops, error, waiting = follow_headers(engines, headers)
    raster, raster_ids, left_ids, waiting_beats = expand(id_stream(delivered),
                                                         case.get("alignment", []))
    return {
        "engines": {str(engine.index): engine.summary() for engine in engines},
        "delivered": [[engine_index, batch.tag] for engine_index, batch in delivered],
        "drops": drops,
        "header_drops": header_drops,
        "error": error,
        "waiting_header": waiting,
        "prefetch": prefetch_order(delivered),
        "raster": raster,
        "raster_ids": raster_ids,
        "ids_left": left_ids,
        "waiting_beats": waiting_beats,
    }


def main(arguments):
    if len(arguments) != 1:
        print("usage: sbt_model.py CASE.json", file=sys.stderr)
        return 2
    with open(arguments[0]) as handle:
        case = json.load(handle)
    json.dump(run_case(case), sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
