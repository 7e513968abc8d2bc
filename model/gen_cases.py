#!/usr/bin/env python3
# Test case generator

import argparse
import math
import random
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import kf_model as model
from kf_model import LAYERS, InputWord

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

PRIMER_GAP = 24
NO_COMPARE = 0xFFFFFFFF
MAX_LINES = 20000
MAX_BYTES = 6_000_000
STREAM_SLOTS = 72

S24_MAX = (1 << 23) - 1
S24_MIN = -(1 << 23)


# Configuration tables

def variance_table(zero_bin=None):
    table = [round(6000 * 2 ** (-index / 6)) + 2 * (63 - index) + 20 for index in range(64)]
    if zero_bin is not None:
        table[zero_bin] = 0
    return table


def layer_rows(rng, spacing_pool=None):
    spacing = rng.sample(spacing_pool or range(192, 1400), LAYERS)
    threshold = rng.sample(range(2304, 6400), LAYERS)
    noise_x = rng.sample(range(16, 600), LAYERS)
    noise_y = rng.sample(range(16, 600), LAYERS)
    init_x = rng.sample(range(400, 6000), LAYERS)
    init_y = rng.sample(range(400, 6000), LAYERS)
    rows = {}
    for layer in range(LAYERS):
        rows[layer] = [
            threshold[layer] << 16 | spacing[layer],
            noise_x[layer],
            noise_y[layer],
            init_x[layer],
            init_y[layer],
            rng.getrandbits(32),
            rng.getrandbits(32),
            rng.getrandbits(32),
        ]
    return rows


def depths(config):
    total = 0.0
    result = []
    for layer in range(LAYERS):
        if layer > 0:
            total += config.params(layer).spacing / 256
        result.append(total)
    return result


# Showers

@dataclass
class Track:
    x0: float
    y0: float
    slope_x: float
    slope_y: float
    start_layer: int = 0
    peak_layer: int = 10
    peak_energy: float = 5000.0
    shape: float = 3.0
    kink_x: float = 0.0
    kink_y: float = 0.0
    mip_low: int = 10
    mip_high: int = 60
    noise_scale: float = 1.0
    energy: dict = field(default_factory=dict)
    offset: dict = field(default_factory=dict)
    sums: dict = field(default_factory=dict)


def clamp_s24(value):
    return max(S24_MIN, min(S24_MAX, value))


def shower_words(rng, track, config, depth, tag, cluster):
    words = []
    for layer in range(LAYERS):

        # Energy profile, rising then falling after the start
        if layer in track.energy:
            energy = track.energy[layer]
        elif layer < track.start_layer:
            energy = rng.randint(track.mip_low, track.mip_high)
        else:
            span = max(track.peak_layer - track.start_layer + 1, 1)
            t = (layer - track.start_layer + 1) / span
            profile = t ** track.shape * math.exp(track.shape * (1 - t))
            energy = round(track.peak_energy * profile * (1 + 0.06 * rng.gauss(0, 1)))
        energy = max(0, min(0xFFFF, energy))

        # Axis position with the pre-shower offset
        x_true = track.x0 + track.slope_x * depth[layer]
        y_true = track.y0 + track.slope_y * depth[layer]
        if layer < track.start_layer:
            x_true += track.kink_x
            y_true += track.kink_y
        shift = track.offset.get(layer, (0.0, 0.0))
        x_true += shift[0]
        y_true += shift[1]

        # Position sums with the noise of the energy bin
        if layer in track.sums:
            sum_x, sum_y = track.sums[layer]
        elif energy == 0:
            sum_x = rng.randint(-4000, 4000)
            sum_y = rng.randint(-4000, 4000)
        else:
            sigma = math.sqrt(max(config.variance[model.energy_bin(energy)], 1)) / 16 * track.noise_scale
            sum_x = round(energy * (x_true + rng.gauss(0, sigma)))
            sum_y = round(energy * (y_true + rng.gauss(0, sigma)))
        words.append(InputWord(tag, cluster, layer, energy, clamp_s24(sum_x), clamp_s24(sum_y)))
    return words


def random_track(rng, kind):
    track = Track(
        x0=rng.uniform(-150, 150),
        y0=rng.uniform(-150, 150),
        slope_x=rng.uniform(-0.8, 0.8),
        slope_y=rng.uniform(-0.8, 0.8),
        peak_energy=math.exp(rng.uniform(math.log(300), math.log(20000))),
        shape=rng.uniform(2.0, 4.0),
    )
    if kind == "normal":
        track.start_layer = rng.randint(0, 2)
    else:
        track.start_layer = rng.randint(3, 12)
    track.peak_layer = track.start_layer + rng.randint(4, 12)
    if kind == "kink":
        axis = rng.randrange(3)
        size = rng.uniform(12, 30) * rng.choice((-1, 1))
        track.kink_x = size if axis != 1 else 0.0
        track.kink_y = size if axis != 0 else 0.0
    return track


# Events

@dataclass
class Event:
    tag: int
    order: list
    words: dict

    @property
    def sequence(self):
        return [self.words[cluster][layer] for layer in range(LAYERS) for cluster in self.order]


# A silent first layer has energy 0, so the cluster opens without a measurement
def physics_event(rng, config, tag, count, silent_first=False):
    depth = depths(config)
    order = rng.sample(range(model.CLUSTER_IDS), count)
    words = {}
    for cluster in order:
        kind = rng.choices(("normal", "late", "kink"), weights=(60, 25, 15))[0]
        track = random_track(rng, kind)
        if silent_first:
            track.energy[0] = 0
        words[cluster] = shower_words(rng, track, config, depth, tag, cluster)
    return Event(tag, order, words)


# Lane timing

# The two-lane schedules are written in two-lane cycles and stretched onto the lane count
TWO_LANE_WINDOW = 18
TWO_LANE_PERIOD = 504


@dataclass(frozen=True)
class Timing:
    lanes: int

    @property
    def stretch(self):
        return 2 // self.lanes

    @property
    def window(self):
        return TWO_LANE_WINDOW * self.stretch

    @property
    def period(self):
        return TWO_LANE_PERIOD * self.stretch

    @property
    def timeout(self):
        return 1500 * self.stretch

    @property
    def name(self):
        return "one lane" if self.lanes == 1 else "two lanes"

    # Map a two-lane cycle offset, either onto even cycles or as a burst in the
    # first 18 cycles of every window
    def at(self, offset, burst=False):
        if burst:
            return self.window * (offset // TWO_LANE_WINDOW) + offset % TWO_LANE_WINDOW
        return self.stretch * offset


# Schedule

class Schedule:
    def __init__(self):
        self.slots = defaultdict(lambda: [None] * model.STREAMS)
        self.resets = set()

    def free(self, cycle, stream):
        return self.slots[cycle][stream] is None

    def place(self, cycle, stream, word, event_index):
        if not self.free(cycle, stream):
            raise RuntimeError(f"slot {cycle}/{stream} taken twice")
        self.slots[cycle][stream] = (word, event_index)

    def remove(self, word):
        for cycle, entries in self.slots.items():
            for stream, entry in enumerate(entries):
                if entry is not None and entry[0] == word:
                    entries[stream] = None
                    return cycle, stream
        raise RuntimeError("word not scheduled")

    def length(self):
        return max(list(self.slots) + list(self.resets)) + 1

    def placements(self):
        for cycle in sorted(self.slots):
            for stream, entry in enumerate(self.slots[cycle]):
                if entry is not None:
                    yield cycle, stream, entry[0], entry[1]

    def cycles(self):
        result = []
        for cycle in range(self.length()):
            entries = self.slots.get(cycle, [None] * model.STREAMS)
            words = tuple(None if entry is None else model.encode_word(entry[0]) for entry in entries)
            result.append(model.Cycle(reset=cycle in self.resets, words=words))
        return result


# Send a few layer 0 words for the discard rule after reset to consume
def place_primer(schedule, rng, tag):
    for stream, cluster in enumerate(rng.sample(range(model.CLUSTER_IDS), 4)):
        schedule.place(0, stream, InputWord(tag, cluster, 0, rng.randint(1, 999), 0, 0), None)


OLDER_SLOTS = [(cycle, stream) for cycle in range(16) for stream in range(3)] + \
    [(cycle, stream) for cycle in (16, 17) for stream in range(4)]
YOUNGER_SLOTS = [(cycle, 3) for cycle in range(16)]


# Send one layer of the older event and 16 words of the younger one every window
def place_full_rate(schedule, events, base, timing, burst=False):
    windows_per_event = TWO_LANE_PERIOD // TWO_LANE_WINDOW
    sequences = [event.sequence for event in events]
    sent = [0] * len(events)
    window = 0
    while any(sent[index] < len(sequences[index]) for index in range(len(events))):
        start = TWO_LANE_WINDOW * window
        younger = window // windows_per_event
        older = younger - 1

        # Older event, one whole layer
        used = 0
        older_active = 0 <= older < len(events) and sent[older] < len(sequences[older])
        if older_active:
            count = len(events[older].order)
            if sent[older] % count:
                raise RuntimeError("older event not aligned to a layer")
            for offset in range(count):
                cycle, stream = OLDER_SLOTS[offset]
                schedule.place(base + timing.at(start + cycle, burst), stream, sequences[older][sent[older]], older)
                sent[older] += 1
            used = count

        # Younger event in the remaining slots
        if younger < len(events):
            slots = sorted(YOUNGER_SLOTS + OLDER_SLOTS[used:]) if older_active else YOUNGER_SLOTS
            for cycle, stream in slots:
                if sent[younger] >= len(sequences[younger]):
                    break
                schedule.place(base + timing.at(start + cycle, burst), stream, sequences[younger][sent[younger]],
                               younger)
                sent[younger] += 1
        window += 1
    return [base + timing.at(TWO_LANE_PERIOD * index) for index in range(len(events))]


# Send every event two words a two-lane cycle, even events on streams 0 and 1,
# odd ones on 2 and 3. A layer_period (in two-lane cycles) starts one layer
# every layer_period cycles, a block (words, idle cycles) inserts idle cycles
# after every run of that many words.
def place_paired(schedule, events, starts, timing, layer_period=None, block=None, burst=False):
    for index, event in enumerate(events):
        stream_base = 2 * (index % 2)
        count = len(event.order)
        for position, word in enumerate(event.sequence):
            if layer_period is not None:
                layer, rank = divmod(position, count)
                offset = layer * layer_period + rank // 2
            else:
                group, rank = divmod(position, block[0])
                offset = group * (block[0] // 2 + block[1]) + rank // 2
            schedule.place(starts[index] + timing.at(offset, burst), stream_base + rank % 2, word, index)


# Input schedule rules

def check_rules(schedule, timing):
    violations = []
    words = defaultdict(list)
    for cycle, stream, word, event_index in schedule.placements():
        if event_index is not None:
            words[event_index].append((cycle, stream, word))

    # Rule 1: every layer once, in order, a window apart
    for event_index, items in words.items():
        by_cluster = defaultdict(list)
        for cycle, stream, word in items:
            by_cluster[word.cluster].append((cycle, word.layer))
        for cluster, seen in by_cluster.items():
            if [layer for _, layer in seen] != list(range(LAYERS)):
                violations.append(f"rule 1: event {event_index} cluster {cluster} layers out of order or missing")
            gaps = [later[0] - earlier[0] for earlier, later in zip(seen, seen[1:])]
            if gaps and min(gaps) < timing.window:
                violations.append(f"rule 1: event {event_index} cluster {cluster} words {min(gaps)} cycles apart")

    # Rule 2: event spacing and layer 0 before the next event
    indices = sorted(words)
    for earlier, later in zip(indices, indices[1:]):
        first_later = min((cycle, stream) for cycle, stream, _ in words[later])
        first_earlier = min((cycle, stream) for cycle, stream, _ in words[earlier])
        if first_later[0] - first_earlier[0] < timing.period:
            violations.append(f"rule 2: events {earlier} and {later} start {first_later[0] - first_earlier[0]} "
                              "cycles apart")
        last_zero = max((cycle, stream) for cycle, stream, word in words[earlier] if word.layer == 0)
        if last_zero > first_later:
            violations.append(f"rule 2: event {later} starts before the last layer 0 word of event {earlier}")

    # Rule 3: every layer in layer 0 order
    for event_index, items in words.items():
        rank = {}
        for cycle, stream, word in items:
            if word.layer == 0:
                rank.setdefault(word.cluster, len(rank))
        by_layer = defaultdict(list)
        for cycle, stream, word in items:
            by_layer[word.layer].append(rank.get(word.cluster, -1))
        for layer, ranks in by_layer.items():
            if any(later <= earlier for earlier, later in zip(ranks, ranks[1:])):
                violations.append(f"rule 3: event {event_index} layer {layer} out of layer 0 order")

    # Rule 4: stream slots in every window of cycles, primer and stray words included
    per_cycle = defaultdict(int)
    for cycle, _, _, _ in schedule.placements():
        per_cycle[cycle] += 1
    carried = 0
    for cycle in range(schedule.length()):
        carried += per_cycle[cycle] - per_cycle[cycle - timing.window]
        if carried > STREAM_SLOTS:
            violations.append(f"rule 4: {carried} words in the {timing.window} cycles up to cycle {cycle}")
    return violations


def busiest_window(schedule, timing):
    per_cycle = defaultdict(int)
    for cycle, _, _, _ in schedule.placements():
        per_cycle[cycle] += 1
    carried = 0
    busiest = 0
    for cycle in range(schedule.length()):
        carried += per_cycle[cycle] - per_cycle[cycle - timing.window]
        busiest = max(busiest, carried)
    return busiest


# Case output

@dataclass
class Context:
    timing: Timing
    output: Path


def header(name, text):
    return f"// generated by model/gen_cases.py, case {name}: {text}\n"


def write_case(context, name, config, schedule, text, expect_violations=False, status_mask=None):
    timing = context.timing
    text = f"{text}, {timing.name}"
    cycles = schedule.cycles()
    if len(cycles) > MAX_LINES:
        raise RuntimeError(f"{name}: {len(cycles)} stimulus lines")
    violations = check_rules(schedule, timing)
    if violations and not expect_violations:
        raise RuntimeError(f"{name}: schedule breaks the input rules: {violations[:5]}")
    if expect_violations and not violations:
        raise RuntimeError(f"{name}: schedule was meant to break the input rules")
    outcome = model.run(config, cycles, timing.lanes)

    # Wait for the timeout of the last event and its readout
    last_first = max((record["first_cycle"] for record in outcome.event_records), default=0)
    drain = max(1400 * timing.stretch, last_first + max(config.timeout, model.RESET_TIMEOUT) + model.CLUSTER_IDS + 400 - len(cycles))

    compare = status_mask is None
    status = outcome.status if compare else status_mask
    expected = outcome.results if compare else []
    meta = [
        len(cycles),
        len(expected) if compare else NO_COMPARE,
        outcome.dropped,
        outcome.timeouts,
        outcome.events,
        status,
        drain,
        len(config.axi_writes()),
    ]

    folder = context.output / name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "meta.hex", "w") as handle:
        handle.write(header(name, text))
        handle.writelines(f"{value:08x}\n" for value in meta)
    with open(folder / "axi.hex", "w") as handle:
        handle.write(header(name, text))
        handle.writelines(f"{address:04x}{data:08x}\n" for address, data in config.axi_writes())
    with open(folder / "input.hex", "w") as handle:
        handle.write(header(name, text))
        for cycle in cycles:
            valid = 0
            data = 0
            for stream, word in enumerate(cycle.words):
                if word is not None:
                    valid |= 1 << stream
                    data |= word << (80 * stream)
            handle.write(f"{int(cycle.reset):x}{valid:x}{data:080x}\n")
    with open(folder / "expect.hex", "w") as handle:
        handle.write(header(name, text))
        handle.writelines(f"{word:032x}\n" for word in expected)

    # Report the case
    print(f"{name}: wrote {folder}")
    print(f"  stimulus {len(cycles)} cycles, drain {drain}, AXI writes {meta[7]}, TIMEOUT {config.timeout}")
    print(f"  expected words {len(expected) if compare else 'not compared'}, events {outcome.events}, "
          f"DROPPED {outcome.dropped}, TIMEOUTS {outcome.timeouts}, STATUS 0x{status:x}"
          + (" (mask)" if not compare else ""))
    print(f"  busiest {timing.window}-cycle window {busiest_window(schedule, timing)} words")
    print(f"  staging FIFO peak estimate by engine {outcome.staging_peak}")
    print(f"  waiting words peak estimate by engine {outcome.backlog_peak}")
    if violations:
        kinds = sorted({violation.split(":")[0] for violation in violations})
        print(f"  schedule breaks {', '.join(kinds)} on purpose ({len(violations)} findings)")
    else:
        print("  schedule keeps rules 1 to 4")
    for key in sorted(outcome.coverage):
        print(f"    {key}: {outcome.coverage[key]}")
    return outcome


# Cases

def next_tags(first, count):
    return [(first + index) % model.TAGS for index in range(count)]


def case_workload(context):
    timing = context.timing
    rng = random.Random(1101)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(11, 17)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, 56) for tag in tags]
    place_full_rate(schedule, events, PRIMER_GAP, timing)
    outcome = write_case(context, "workload", config, schedule,
                         f"{len(events)} events of 56 clusters at full rate, the first tag sent twice")
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0
    assert outcome.events == len(events)


def case_align(context):
    timing = context.timing
    rng = random.Random(2202)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(6, 6)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)

    # With 53 clusters the last word of a layer and the first of the next both
    # go to engine 0. Two layers every 56 two-lane cycles keep engine 0 at its
    # issue rate, and a start period of 9 blocks puts the wraps of both events
    # in flight into one cycle. Bursts of four words a cycle in half of every
    # window then bunch the arrivals as tightly as rule 4 allows.
    events = [physics_event(rng, config, tag, 53) for tag in tags]
    starts = [PRIMER_GAP + timing.at(TWO_LANE_PERIOD * index) for index in range(len(events))]
    place_paired(schedule, events, starts, timing, block=(106, 3), burst=True)
    outcome = write_case(context, "align", config, schedule, "two words a cycle onto one engine from both events")
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0


def case_overload(context):
    timing = context.timing
    rng = random.Random(3303)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tag = 9
    schedule = Schedule()
    place_primer(schedule, rng, tag - 1)
    event = physics_event(rng, config, tag, 64)
    base = PRIMER_GAP

    # Layer 0 in order, so engine 0 gets every fourth cluster
    for rank, cluster in enumerate(event.order):
        schedule.place(base + rank // 4, rank % 4, event.words[cluster][0], 0)

    # Engine 0 clusters back to back, four a cycle
    engine_zero = event.order[0::4]
    cycle = base + timing.window
    for layer in range(1, LAYERS):
        for rank, cluster in enumerate(engine_zero):
            schedule.place(cycle + rank // 4, rank % 4, event.words[cluster][layer], 0)
        cycle += len(engine_zero) // 4

    # Other clusters at the normal pace
    others = [cluster for cluster in event.order if cluster not in engine_zero]
    cycle += timing.window
    for layer in range(1, LAYERS):
        for rank, cluster in enumerate(others):
            schedule.place(cycle + rank // 4, rank % 4, event.words[cluster][layer], 0)
        cycle += timing.window

    # Expect the queue ring overflow too with one lane. The staging FIFO passes
    # about 156 words of engine 0 into one ring while half a word a cycle
    # issues, so even at the fastest issue the ring loses a dozen words.
    status_mask = 0x1 if timing.lanes == 2 else 0x3
    outcome = write_case(context, "overload", config, schedule, "engine 0 clusters four a cycle, input rules broken",
                         expect_violations=True, status_mask=status_mask)
    assert outcome.status & 0x1


def directed_config(rng, timing):
    # Layers 33 to 35 get very long spacings so a saturated slope drives a position out of range
    rows = layer_rows(rng)
    long_spacings = rng.sample(range(40000, 65000), 3)
    for index, layer in enumerate((33, 34, 35)):
        rows[layer][0] = (rows[layer][0] & 0xFFFF0000) | long_spacings[index]

    # Layer 5 starts a zero slope variance so S can be zero there
    rows[5][3] = 0
    rows[5][4] = 0
    return model.Config(rows, variance_table(zero_bin=36), min_energy=32, timeout=timing.timeout)


def directed_tracks(rng, config, variant):
    quiet = dict(slope_x=0.02, slope_y=-0.03, noise_scale=0.3, peak_energy=6000, shape=3.0,
                 start_layer=0, peak_layer=12)
    tracks = []

    def add(name, **changes):
        settings = dict(quiet, x0=rng.uniform(-100, 100), y0=rng.uniform(-100, 100))
        settings.update(changes)
        tracks.append((name, Track(**settings)))

    if variant == 0:
        add("energy 0 at layer 0", energy={0: 0})
        add("leading empty layers", energy={layer: 0 for layer in range(7)})
        add("no measurement", energy={layer: (0 if layer % 2 else 31) for layer in range(LAYERS)})
        add("zero variance", energy={layer: 0 for layer in range(5)} | {5: 560, 6: 600},
            offset={6: (300.0, 0.0)})
        add("below and at MIN_ENERGY", energy={3: 31, 7: 31, 11: 31, 4: 32, 8: 32})
        add("two crossings", offset={layer: (40.0, 0.0) for layer in range(10, 20)}
            | {layer: (40.0, 40.0) for layer in range(20, LAYERS)})
        add("crossing without measurement", energy={12: 20}, offset={12: (300.0, -300.0)})
        add("large innovation on the initializing layer", energy={0: 0, 1: 0, 2: 0}, offset={3: (200.0, 0.0)})
        add("saturated position", energy={0: 1000, 1: 1000} | {layer: 0 for layer in range(2, LAYERS)},
            sums={0: (-4000000, 1000), 1: (4000000, 1000)})
        add("measurement clamped", sums={14: (8000000, -8000000)}, energy={14: 40})
        add("only layer 35", energy={layer: 0 for layer in range(35)})
        add("full energy", energy={layer: 65535 for layer in range(LAYERS)}, x0=-120.0, y0=120.0,
            slope_x=0.0, slope_y=0.0, sums={20: (S24_MIN, S24_MAX)})
    elif variant == 1:
        add("bin edges", energy={1: 512, 2: 639, 3: 640, 4: 1023, 5: 1024, 6: 32768, 7: 65535, 8: 33})
        add("alternating measurement", energy={layer: 20 for layer in range(1, LAYERS, 2)})
        add("kink in x and y", start_layer=8, peak_layer=16, kink_x=25.0, kink_y=-25.0, mip_low=40, mip_high=80)
        add("late start", start_layer=12, peak_layer=20, mip_low=0, mip_high=31)
        add("negative positions", x0=-140.0, y0=-140.0, slope_x=-0.05, slope_y=-0.07)
        add("steep axis", slope_x=0.4, slope_y=-0.4, x0=-60.0, y0=60.0)
        add("y crossing only", offset={layer: (0.0, -45.0) for layer in range(17, LAYERS)})
        add("energy 0 mid shower", energy={9: 0, 10: 0, 11: 0})
        add("low energy throughout", peak_energy=60, mip_low=30, mip_high=60)
        add("crossing on layer 35", offset={35: (2000.0, 0.0)})
        add("measured on layers 0 and 35", energy={layer: 0 for layer in range(1, 35)})
        add("normal shower")
    return tracks


def directed_event(rng, config, tag, variant, ids):
    depth = depths(config)
    tracks = directed_tracks(rng, config, variant)
    order = ids[:len(tracks)]
    words = {}
    names = {}
    for cluster, (name, track) in zip(order, tracks):
        words[cluster] = shower_words(rng, track, config, depth, tag, cluster)
        names[cluster] = name
    return Event(tag, order, words), names


def case_directed(context):
    timing = context.timing
    rng = random.Random(4404)
    config = directed_config(rng, timing)
    tags = next_tags(14, 3)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    first, first_names = directed_event(rng, config, tags[0], 0, rng.sample(range(model.CLUSTER_IDS), 12))
    second, second_names = directed_event(rng, config, tags[1], 1, [63, 0] + rng.sample(range(1, 63), 10))
    third = physics_event(rng, config, tags[2], 12)
    events = [first, second, third]
    starts = [PRIMER_GAP + timing.at(TWO_LANE_PERIOD * index) for index in range(len(events))]
    place_paired(schedule, events, starts, timing, layer_period=TWO_LANE_WINDOW)
    outcome = write_case(context, "directed", config, schedule, "DR-03 and DR-08 corner cases in short events")

    # List the directed clusters with their results
    for event, names in ((first, first_names), (second, second_names)):
        for word in outcome.results:
            fields = model.decode_result(word)
            if fields.tag == event.tag and fields.cluster in names:
                print(f"    tag {fields.tag} id {fields.cluster:2d} {names[fields.cluster]:44s} "
                      f"start {int(fields.start)}@{fields.start_layer:2d} nomeas {int(fields.no_measurement)} "
                      f"sat {int(fields.saturated)} count {fields.measured:2d} x {fields.x_position} y {fields.y_position}")
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0


def case_drops(context):
    timing = context.timing
    rng = random.Random(5505)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(2, 4)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, 32) for tag in tags]
    starts = [PRIMER_GAP + timing.at(TWO_LANE_PERIOD * index) for index in range(len(events))]
    place_paired(schedule, events, starts, timing, layer_period=TWO_LANE_WINDOW)

    # Lose layer 10 of one cluster of the second event
    lost = events[1].words[events[1].order[5]][10]
    schedule.remove(lost)

    # Send layer 20 of another cluster twice, in the idle cycles of that layer
    doubled = events[1].words[events[1].order[9]][20]
    schedule.place(starts[1] + timing.at(20 * TWO_LANE_WINDOW + 16), 2, doubled, 1)
    outcome = write_case(context, "drops", config, schedule, "one lost and one duplicated word in the second event",
                         expect_violations=True)
    assert outcome.dropped == (LAYERS - 1 - 10) + 1
    assert outcome.timeouts == 1 and outcome.status == 0


def case_reset_mid(context):
    timing = context.timing
    rng = random.Random(6606)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(13, 9)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, 56) for tag in tags]
    starts = place_full_rate(schedule, events, PRIMER_GAP, timing)

    # Hold the core reset while events 3 and 4 are in flight, away from any layer 0 word
    begin = starts[4] + timing.at(250)
    schedule.resets.update(range(begin, begin + 32))
    outcome = write_case(context, "reset_mid", config, schedule, "core reset for 32 cycles at full rate")
    assert outcome.last_reset_end == begin + 32
    assert [record["tag"] for record in outcome.event_records] == tags[6:]
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0


def case_reset_partial(context):
    timing = context.timing
    rng = random.Random(7707)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(0, 7)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, 56) for tag in tags]
    starts = place_full_rate(schedule, events, PRIMER_GAP, timing)

    # End the core reset after event 3 has sent part of its layer 0 words
    begin = starts[3] - 10 * timing.stretch
    schedule.resets.update(range(begin, begin + 32))
    outcome = write_case(context, "reset_partial", config, schedule,
                         "core reset ending inside the layer 0 words of an event")
    assert [record["tag"] for record in outcome.event_records] == tags[4:]
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0


# Send whole layers back to back in layer 0 order, as fast as the engines issue
def place_layers(schedule, event, event_index, layers, start, timing):
    per_cycle = 4 // timing.stretch
    count = len(event.order)
    cycle = start
    for layer in layers:
        for rank, cluster in enumerate(event.order):
            schedule.place(cycle + rank // per_cycle, rank % per_cycle, event.words[cluster][layer], event_index)
        cycle += (count + per_cycle - 1) // per_cycle
    return cycle


def place_interleaved(schedule, blocks, start, timing):
    cycle = start
    for event, event_index, layer in blocks:
        cycle = place_layers(schedule, event, event_index, [layer], cycle, timing)
    return cycle


# Lose the layer 0 word of every cluster of an event in the staging FIFO of
# its engine. Each engine in turn gets 19 words of the filler event in five
# cycles, which brings its FIFO to 15 words, and then one more filler on
# stream 0 beside the layer 0 word on another stream, which finds no room.
# The layer 0 words take streams 1 to 3 in turn, so the id table is written
# from every lane but the first. The fillers of one engine come from its 16
# clusters in layer order.
FILL_CYCLES = (4, 4, 4, 4, 3, 1)


def place_lost_openers(schedule, filler, filler_index, lost, lost_index, start, timing):
    engines = model.ENGINES
    queues = []
    for engine in range(engines):
        clusters = filler.order[engine::engines]
        queues.append([filler.words[cluster][layer] for layer in range(1, LAYERS) for cluster in clusters])
    used = [0] * engines

    # A round refills each FIFO once, spaced so the rings drain as fast as they fill
    round_cycles = max(len(FILL_CYCLES) * engines, 22 * timing.stretch)
    rounds = len(lost.order) // engines
    for round_index in range(rounds):
        for engine in range(engines):
            cycle = start + round_index * round_cycles + len(FILL_CYCLES) * engine
            for offset, words in enumerate(FILL_CYCLES):
                for stream in range(words):
                    schedule.place(cycle + offset, stream, queues[engine][used[engine]], filler_index)
                    used[engine] += 1
            opener = lost.words[lost.order[engines * round_index + engine]][0]
            schedule.place(cycle + len(FILL_CYCLES) - 1, 1 + (round_index + engine) % 3, opener, lost_index)
    return start + rounds * round_cycles, used[0] // len(filler.order[0::engines])


# A core reset in the middle of an event of the tested parity, then an event
# of the other parity and one of the tested parity whose layer 0 words are all
# lost. Each slot of that parity is opened without its layer 0 update, so its
# later layers must find the status that the reset left: not initialized,
# no start and no measured layer. The layer 0 words carry no measurement, so
# the model gives the same results whether they arrive or not.
def reset_slots_case(context, name, seed, parity, primer_tags, closing):
    timing = context.timing
    rng = random.Random(seed)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=model.RESET_TIMEOUT)
    schedule = Schedule()
    before_tag = primer_tags[0] + 1
    if before_tag % 2 != parity:
        raise RuntimeError(f"{name}: the event before the reset must have parity {parity}")
    place_primer(schedule, rng, primer_tags[0])

    # Fill every slot of the tested parity, and reset during layer 4
    before = physics_event(rng, config, before_tag, model.CLUSTER_IDS)
    last_layer = place_layers(schedule, before, 0, range(4), PRIMER_GAP, timing)
    place_layers(schedule, before, 0, [4], last_layer, timing)
    begin = last_layer + 6
    schedule.resets.update(range(begin, begin + 32))

    # First layer 0 word after the reset, discarded with its event
    tags = [(primer_tags[1] + k) % model.TAGS for k in range(1, 4)]
    primer = InputWord(primer_tags[1], rng.randrange(model.CLUSTER_IDS), 0, rng.randint(1, 999), 0, 0)
    schedule.place(begin + 40, 0, primer, None)

    # The filler event opens normally, the tested one loses its layer 0 words
    filler = physics_event(rng, config, tags[0], model.CLUSTER_IDS)
    tested = physics_event(rng, config, tags[1], model.CLUSTER_IDS, silent_first=True)
    if tested.tag % 2 != parity:
        raise RuntimeError(f"{name}: the tested event must have parity {parity}")
    cycle = place_layers(schedule, filler, 1, [0], begin + 44, timing)
    cycle, filled = place_lost_openers(schedule, filler, 1, tested, 2, cycle + 8, timing)

    # Finish both events, then optionally a third that closes the tested one
    blocks = []
    for layer in range(1, LAYERS):
        blocks.append((tested, 2, layer))
        if filled + layer < LAYERS:
            blocks.append((filler, 1, filled + layer))
    cycle = place_interleaved(schedule, blocks, cycle, timing)
    if closing:
        third = physics_event(rng, config, tags[2], model.CLUSTER_IDS)
        place_layers(schedule, third, 3, range(LAYERS), cycle, timing)

    outcome = write_case(context, name, config, schedule,
                         f"core reset during an event of parity {parity}, then every layer 0 word of the next "
                         f"event of that parity lost", expect_violations=True)
    lost = sum(outcome.coverage[f"staging FIFO full at engine {engine}"] for engine in range(model.ENGINES))
    assert lost == model.CLUSTER_IDS, f"{lost} words lost in the staging FIFOs"
    assert outcome.status == 0x1111 and outcome.dropped == 0 and outcome.timeouts == 0
    assert [record["tag"] for record in outcome.event_records] == tags[:3 if closing else 2]


def case_reset_slots_even(context):
    reset_slots_case(context, "reset_slots_even", 8808, 0, (5, 0), closing=True)


def case_reset_slots_odd(context):
    reset_slots_case(context, "reset_slots_odd", 9909, 1, (8, 11), closing=False)


# Threshold probes

# Every bit of a cache entry's threshold has both values among the layers of
# its entry: layers 0 to 7 and 16 to 23 and 32 to 35 take one pattern, 8 to
# 15 and 24 to 31 its complement, each layer residue with its own mask.
def probe_rows(rng):
    masks = [rng.randrange(1, 1 << 16) for _ in range(8)]
    rows = {}
    for layer in range(LAYERS):
        pattern = 0x5555 if (layer // 8) % 2 == 0 else 0xAAAA
        threshold = (pattern ^ masks[layer % 8]) or 1
        rows[layer] = [
            threshold << 16 | rng.randint(224, 288),
            rng.randint(16, 48),
            rng.randint(16, 48),
            rng.randint(96, 160),
            rng.randint(96, 160),
            rng.getrandbits(32),
            rng.getrandbits(32),
            rng.getrandbits(32),
        ]
    return rows


# Variances of every size, distinct, each bit both set and clear
def wide_variance_table(rng):
    table = rng.sample(range(1, 1 << 14), 64)
    for bit in range(14):
        assert any(value >> bit & 1 for value in table[16:]) and any(not value >> bit & 1 for value in table[16:])
    return table


def measurement_sum(z, energy):
    y, m = model.recip(energy, 16)
    guess = (z << (12 + m)) // y
    for value in range(guess - 4, guess + 5):
        if S24_MIN <= value <= S24_MAX and model.sat_signed((value * y) >> (12 + m), 18) == z:
            return value
    return None


# Pick the energy and the innovation whose nis lies closest to the target on
# the probed side: at least the threshold on the crossing layer, below it on
# every layer before. The innovation points back towards 0, and the other
# projection gets none.
def probe_measurement(config, predicted, axis, target, above, energies):
    sign = -1 if predicted[axis].position > 0 else 1
    goal = target if above else target + 1
    best = None
    for energy in energies:
        variance = config.variance[model.energy_bin(energy)]

        def nis(size):
            return model.update(predicted[axis], predicted[axis].position + sign * size, variance)[1]

        low, high = 0, 1 << 14
        while low < high:
            middle = (low + high) // 2
            if nis(middle) >= goal:
                high = middle
            else:
                low = middle + 1
        size = low if above else low - 1
        if size < 0:
            continue
        distance = nis(size) - target if above else target - nis(size)
        if best is not None and distance >= best[0]:
            continue
        z = [predicted[0].position, predicted[1].position]
        z[axis] += sign * size
        sums = [measurement_sum(value, energy) for value in z]
        if None not in sums:
            best = (distance, energy, sums)
    return best


def probe_cluster(config, energies, tag, cluster, cross_layer, axis):
    quiet = energies[len(energies) // 2]
    start = (40 * (cluster % 8) - 140, 140 - 40 * (cluster // 8))
    words = [InputWord(tag, cluster, 0, quiet, *(measurement_sum(z, quiet) for z in start))]
    distances = []
    states = None
    for layer in range(LAYERS):
        params = config.params(layer)
        word = words[-1]
        measurement = model.bary(word.energy, word.sum_x, word.sum_y, config.min_energy, config.variance)
        z = (measurement.zx, measurement.zy)
        if states is None:
            states = [model.initial_state(z[index], measurement.variance, params.init[index]) for index in range(2)]
        else:
            states = [model.update(predicted[index], z[index], measurement.variance)[0] for index in range(2)]
        if layer == LAYERS - 1:
            break

        # Choose the next layer's word from its prediction
        params = config.params(layer + 1)
        predicted = [model.predict(states[index], params.spacing, params.spacing_sq, params.noise[index])
                     for index in range(2)]
        if layer + 1 <= cross_layer:
            above = layer + 1 == cross_layer
            distance, energy, sums = probe_measurement(
                config, predicted, axis, params.threshold if above else params.threshold - 1, above, energies)
            distances.append(distance)
        else:
            energy = quiet
            sums = [measurement_sum(predicted[index].position, quiet) for index in range(2)]
        words.append(InputWord(tag, cluster, layer + 1, energy, sums[0], sums[1]))
    return words, distances


def case_thresholds(context):
    timing = context.timing
    rng = random.Random(1212)
    config = model.Config(probe_rows(rng), wide_variance_table(rng), min_energy=16, timeout=timing.timeout)
    energies = sorted({min(energy for energy in range(16, 1 << 16) if model.energy_bin(energy) == index)
                       for index in range(16, 64)})
    tags = next_tags(7, 2)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)

    # Each engine gets a cluster crossing at every layer 1 to 16, two for each
    # cache entry, probed alternately in x and in y
    events = []
    crossing = {}
    distances = []
    for tag in tags:
        order = rng.sample(range(model.CLUSTER_IDS), model.CLUSTER_IDS)
        words = {}
        for rank, cluster in enumerate(order):
            cross_layer = 1 + (rank // 4 + 5 * (rank % 4)) % 16
            words[cluster], found = probe_cluster(config, energies, tag, cluster, cross_layer, rank // 4 % 2)
            crossing[tag, cluster] = cross_layer
            distances += found
        events.append(Event(tag, order, words))
    starts = [PRIMER_GAP + timing.at(36 * (model.CLUSTER_IDS // 4) * index) for index in range(len(events))]
    place_paired(schedule, events, starts, timing, layer_period=32)
    outcome = write_case(context, "thresholds", config, schedule,
                         "nis next to the threshold on every layer up to the first crossing")

    # Every probe crosses where it was placed, and lands close to the threshold
    for word in outcome.results:
        fields = model.decode_result(word)
        assert fields.start and fields.start_layer == crossing[fields.tag, fields.cluster], fields
    print(f"  nis off the threshold by {max(distances)} at most, exact in {distances.count(0)} "
          f"of {len(distances)} layers")
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0


CASE_BUILDERS = {
    "workload": case_workload,
    "align": case_align,
    "overload": case_overload,
    "directed": case_directed,
    "drops": case_drops,
    "reset_mid": case_reset_mid,
    "reset_partial": case_reset_partial,
    "reset_slots_even": case_reset_slots_even,
    "reset_slots_odd": case_reset_slots_odd,
    "thresholds": case_thresholds,
}
RULE_BREAKERS = {"overload", "drops", "reset_slots_even", "reset_slots_odd"}


# Re-read written cases

def read_hex(path, name):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"// generated by model/gen_cases.py, case {name}: "):
        raise ValueError(f"{path} lacks the generated comment")
    return [int(line, 16) for line in lines[1:] if line.strip()]


def read_config(writes):
    rows = defaultdict(lambda: [0] * 8)
    variance = [0] * 64
    settings = {}
    for value in writes:
        address, data = value >> 32, value & 0xFFFFFFFF
        if address >= 0x800:
            rows[(address - 0x800) // 32][(address % 32) // 4] = data
        elif address >= 0x100:
            variance[(address - 0x100) // 4] = data
        else:
            settings[address] = data
    return model.Config(dict(rows), variance, min_energy=settings[0x008], timeout=settings[0x00C])


# Rebuild the event of every word as the distributor opens them, primer apart
def read_schedule(stimulus):
    schedule = Schedule()
    open_tags = [None, None]
    open_index = [None, None]
    events = 0
    for cycle, value in enumerate(stimulus):
        if value >> 324 & 1:
            schedule.resets.add(cycle)
        for stream in range(model.STREAMS):
            if not value >> (320 + stream) & 1:
                continue
            word = model.decode_word(value >> (80 * stream) & ((1 << 80) - 1))
            parity = word.tag & 1
            if cycle == 0:
                index = None
            elif word.layer == 0 and open_tags[parity] != word.tag:
                open_tags[parity] = word.tag
                open_index[parity] = events
                index = events
                events += 1
            else:
                index = open_index[parity] if open_tags[parity] == word.tag else None
            schedule.place(cycle, stream, word, index)
    return schedule


def check_case(folder, name, timing, check):
    meta = read_hex(folder / "meta.hex", name)
    writes = read_hex(folder / "axi.hex", name)
    stimulus = read_hex(folder / "input.hex", name)
    expected = read_hex(folder / "expect.hex", name)
    config = read_config(writes)
    schedule = read_schedule(stimulus)
    cycles = [model.Cycle(reset=bool(value >> 324 & 1),
                          words=tuple(value >> (80 * stream) & ((1 << 80) - 1) if value >> (320 + stream) & 1
                                      else None for stream in range(model.STREAMS)))
              for value in stimulus]
    outcome = model.run(config, cycles, timing.lanes)

    # File shape
    check(f"{name}: eight meta words", len(meta) == 8)
    check(f"{name}: stimulus length {len(stimulus)} matches meta", meta[0] == len(stimulus))
    check(f"{name}: at most {MAX_LINES} stimulus lines", len(stimulus) <= MAX_LINES)
    check(f"{name}: AXI write count matches meta", meta[7] == len(writes))

    # Results against a fresh model run
    if meta[1] == NO_COMPARE:
        check(f"{name}: no expected words when not compared", not expected)
        check(f"{name}: staging FIFO overflow of the STATUS mask 0x{meta[5]:x} set by the model",
              outcome.status & meta[5] & 0x1111 == meta[5] & 0x1111)
    else:
        check(f"{name}: {len(expected)} expected words match the model", outcome.results == expected
              and meta[1] == len(expected))
        check(f"{name}: DROPPED, TIMEOUTS, EVENTS and STATUS match the model",
              meta[2:6] == [outcome.dropped, outcome.timeouts, outcome.events, outcome.status])

    # Input rules
    violations = check_rules(schedule, timing)
    if name in RULE_BREAKERS:
        check(f"{name}: schedule breaks the input rules ({len(violations)} findings)", bool(violations))
    else:
        check(f"{name}: schedule keeps rules 1 to 4", not violations, "; ".join(violations[:3]))

    # Primer for the discard rule
    primer = [word for cycle, _, word, index in schedule.placements() if index is None and cycle == 0]
    first = next((word for _, _, word, index in schedule.placements() if index == 0), None)
    check(f"{name}: primer of layer 0 words ahead of the first event", bool(primer) and first is not None
          and all(word.layer == 0 for word in primer) and first.tag == (primer[0].tag + 1) % model.TAGS)

    # Complete events finish well before TIMEOUT, and the drain covers the last timeout
    spans = defaultdict(list)
    for cycle, _, _, index in schedule.placements():
        if index is not None:
            spans[index].append(cycle)
    longest = max(max(cycles_seen) - min(cycles_seen) for cycles_seen in spans.values())
    check(f"{name}: longest event span {longest} cycles well inside TIMEOUT {config.timeout}",
          longest + 400 <= config.timeout)
    last_first = max((record["first_cycle"] for record in outcome.event_records), default=0)
    check(f"{name}: drain {meta[6]} covers the last event's timeout",
          len(stimulus) + meta[6] >= last_first + max(config.timeout, model.RESET_TIMEOUT) + model.CLUSTER_IDS)
    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"  {name}: {len(stimulus)} cycles, {len(expected)} results, {size} bytes, "
          f"busiest window {busiest_window(schedule, timing)} words, waiting peak {outcome.backlog_peak}")
    return size


def check_cases(output, names, timing):
    counts = {"passed": 0, "failed": 0}

    def check(what, condition, detail=""):
        counts["passed" if condition else "failed"] += 1
        print(f"{'pass' if condition else 'FAIL'}  {what}" + (f" ({detail})" if detail and not condition else ""))

    print(f"re-reading the cases in {output}")
    total = 0
    for name in names:
        folder = output / name
        present = all((folder / file).is_file() for file in ("meta.hex", "axi.hex", "input.hex", "expect.hex"))
        check(f"{name}: four files present", present)
        if present:
            total += check_case(folder, name, timing, check)
    if set(names) == set(CASE_BUILDERS):
        check(f"all cases together {total} bytes, below {MAX_BYTES}", total < MAX_BYTES)
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    return counts["failed"] == 0


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default: " + " ".join(CASE_BUILDERS))
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=model.LANES,
                        help="update lanes of every engine (default %(default)s)")
    parser.add_argument("--output", type=Path, default=CASES, help="folder of the case folders (default tests/cases)")
    parser.add_argument("--check-only", action="store_true", help="re-read the written cases without writing")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASE_BUILDERS]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")
    names = arguments.cases or list(CASE_BUILDERS)
    context = Context(Timing(arguments.lanes), arguments.output.resolve())
    if not arguments.check_only:
        for name in names:
            CASE_BUILDERS[name](context)
    return 0 if check_cases(context.output, names, context.timing) else 1


if __name__ == "__main__":
    sys.exit(main())
