#!/usr/bin/env python3
# Test case generator

import argparse
import math
import random
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import kf_model as model
from kf_model import LAYERS, InputWord

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

PRIMER_GAP = 24
NO_COMPARE = 0xFFFFFFFF
MAX_LINES = 20000
MAX_BYTES = 7_000_000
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


# Shortest start distance of two events in two-lane cycles, for the larger cluster count
def event_period(count):
    return 2 * TWO_LANE_WINDOW * -(-count // model.STREAMS)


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
# after every run of that many words. Without either, the words follow each
# other with no idle cycle.
def place_paired(schedule, events, starts, timing, layer_period=None, block=None, burst=False):
    for index, event in enumerate(events):
        stream_base = 2 * (index % 2)
        count = len(event.order)
        for position, word in enumerate(event.sequence):
            if layer_period is not None:
                layer, rank = divmod(position, count)
                offset = layer * layer_period + rank // 2
            elif block is not None:
                group, rank = divmod(position, block[0])
                offset = group * (block[0] // 2 + block[1]) + rank // 2
            else:
                rank = position
                offset = position // 2
            schedule.place(starts[index] + timing.at(offset, burst), stream_base + rank % 2, word, index)


# Send every word of the given layers as soon as its cluster's previous word
# is old enough, each event in layer order and four words a cycle at most.
# Spacings give each event's least distance between two words of a cluster
# (two-lane cycles, a window by default), or a function of the later word's
# layer that returns it. The older event goes first in
# every cycle, or the event that a given random generator puts first. An
# event starts its given period (in two-lane cycles) after the first word of
# the one before and after the last word of the one before that, or later
# when the events served first fill that cycle. Returns the first two-lane
# cycle of each event from base.
def place_eager(schedule, events, periods, base, timing, layers=range(LAYERS), spacings=None, rng=None):
    sequences = [[event.words[cluster][layer] for layer in layers for cluster in event.order] for event in events]
    spacings = spacings or [TWO_LANE_WINDOW] * len(events)
    sent = [0] * len(events)
    last = [{} for _ in events]
    begun = []
    ended = {}
    offset = 0
    while any(sent[index] < len(sequences[index]) for index in range(len(events))):

        # Events in flight, and the next one once it may start
        serving = [index for index in range(len(begun)) if sent[index] < len(sequences[index])]
        upcoming = len(begun)
        if (upcoming < len(events) and (upcoming == 0 or offset >= begun[-1] + periods[upcoming - 1])
                and (upcoming < 2 or offset > ended.get(upcoming - 2, offset))):
            serving.append(upcoming)
        if rng is not None:
            rng.shuffle(serving)

        # Words of each event in turn while they are due and a stream is free
        stream = 0
        for index in serving:
            sequence = sequences[index]
            while stream < model.STREAMS and sent[index] < len(sequence):
                word = sequence[sent[index]]
                spacing = spacings[index](word.layer) if callable(spacings[index]) else spacings[index]
                if offset - last[index].get(word.cluster, offset - spacing) < spacing:
                    break
                schedule.place(base + timing.at(offset), stream, word, index)
                if index == len(begun):
                    begun.append(offset)
                last[index][word.cluster] = offset
                sent[index] += 1
                stream += 1
            if sent[index] == len(sequence):
                ended.setdefault(index, offset)
        offset += 1
    return begun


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

    # Rule 2: event spacing for the larger cluster count, and layer 0 before the next event
    indices = sorted(words)
    counts = {index: sum(1 for _, _, word in words[index] if word.layer == 0) for index in indices}
    for earlier, later in zip(indices, indices[1:]):
        first_later = min((cycle, stream) for cycle, stream, _ in words[later])
        first_earlier = min((cycle, stream) for cycle, stream, _ in words[earlier])
        period = timing.stretch * event_period(max(counts[earlier], counts[later]))
        if first_later[0] - first_earlier[0] < period:
            violations.append(f"rule 2: events {earlier} and {later} start {first_later[0] - first_earlier[0]} "
                              "cycles apart")
        last_zero = max((cycle, stream) for cycle, stream, word in words[earlier] if word.layer == 0)
        if last_zero > first_later:
            violations.append(f"rule 2: event {later} starts before the last layer 0 word of event {earlier}")
    for earlier, later in zip(indices, indices[2:]):
        last_earlier = max((cycle, stream) for cycle, stream, _ in words[earlier])
        if min((cycle, stream) for cycle, stream, _ in words[later]) <= last_earlier:
            violations.append(f"rule 2: event {later} starts before the last word of event {earlier}")

    # Rule 3: layer by layer, every layer in layer 0 order
    for event_index, items in words.items():
        layers = [word.layer for _, _, word in sorted(items, key=lambda item: item[:2])]
        if any(later < earlier for earlier, later in zip(layers, layers[1:])):
            violations.append(f"rule 3: event {event_index} not sent layer by layer")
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


# Cycles from the first to the last word of the longest event, primer apart
def longest_span(schedule):
    spans = defaultdict(list)
    for cycle, _, _, index in schedule.placements():
        if index is not None:
            spans[index].append(cycle)
    return max(max(cycles_seen) - min(cycles_seen) for cycles_seen in spans.values())


# Cycles that check_case asks between the longest event span and TIMEOUT
SPAN_MARGIN = 400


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
    if len(cycles) > (BUFFER_MAX_LINES if name in BUFFER_CASES else MAX_LINES):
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
    print(f"  staging FIFO peak estimate by engine {outcome.staging_peak}, words lost {outcome.staging_lost}")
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
    assert not any(outcome.staging_lost)
    assert outcome.events == len(events)


# Events of 57 clusters start at the shortest period of rule 2, 540 cycles,
# and send two words every cycle, in bursts of four words a cycle in half of
# every window with one lane. An event's clusters take the engines in turn,
# so its first engine takes 15 words of every layer, and the last word of a
# layer and the first of the next go to that engine. The younger event starts
# one engine later and 1,080 words behind, which puts it three ranks further
# into its layer than the older event. Both events then send their pair of
# the cycle to the same two engines, and where a pair holds a layer wrap
# three words go to one engine. Four cannot, because the younger event's
# wrap always falls on the engine after the older one's.
ALIGN_CLUSTERS = 57


def case_align(context):
    timing = context.timing
    rng = random.Random(2202)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(6, 6)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, ALIGN_CLUSTERS) for tag in tags]
    period = event_period(ALIGN_CLUSTERS)
    starts = [PRIMER_GAP + timing.at(period * index) for index in range(len(events))]
    place_paired(schedule, events, starts, timing, burst=True)
    outcome = write_case(context, "align", config, schedule,
                         f"{len(events)} events of {ALIGN_CLUSTERS} clusters, both events' words of a cycle onto "
                         "the same two engines, three onto one at a layer wrap")
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0
    assert not any(outcome.staging_lost)
    assert outcome.coverage["cycles with 3 words onto one engine"] > 0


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


# Process noise and initial slope variances drawn from 2^16 to 2^30 on every
# layer. The predicted slope variance of nearly every update then has bits
# set above the 16 that the physics cases reach, in both projections and on
# every engine at every phase of the loop. Four events of 56 clusters run at
# full rate.
def case_large_noise(context):
    timing = context.timing
    rng = random.Random(1818)
    rows = layer_rows(rng)
    for layer in range(LAYERS):
        for word in range(1, 5):
            rows[layer][word] = round(2 ** rng.uniform(16, 30))
    config = model.Config(rows, variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(5, 4)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, 56) for tag in tags]
    place_full_rate(schedule, events, PRIMER_GAP, timing)
    outcome = write_case(context, "large_noise", config, schedule,
                         "process noise and initial slope variances from 2^16 to 2^30 on every layer")
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0
    assert not any(outcome.staging_lost)
    assert outcome.events == len(events)


def directed_config(rng, timing):
    # Layers 33 to 35 get very long spacings so a saturated slope drives a position out of range
    rows = layer_rows(rng)
    long_spacings = rng.sample(range(40000, 65000), 3)
    for index, layer in enumerate((33, 34, 35)):
        rows[layer][0] = (rows[layer][0] & 0xFFFF0000) | long_spacings[index]

    # Layer 5 starts a zero slope variance so S can be zero there
    rows[5][3] = 0
    rows[5][4] = 0

    # With two lanes layer 4 starts a slope variance above 2^28 in both
    # projections, which the tracks that open there carry into each lane
    if timing.lanes == 2:
        rows[4][3] |= 1 << 28
        rows[4][4] |= 1 << 28
    return model.Config(rows, variance_table(zero_bin=36), min_energy=32, timeout=timing.timeout)


DIRECTED_TRACKS = 12
ZERO_VARIANCE_ENERGY = {layer: 0 for layer in range(5)} | {5: 560, 6: 600}

# With two lanes each projection has a datapath of its own, so the corners
# that the tracks above reach in one projection alone are reached in the
# other too: the first event adds, on every engine of the top, an
# innovation on a zero variance that drives w beyond its range in x or in y
# only, up or down, and the opening on layer 4 above; the second adds the y
# and x mirrors of its own and the first event's one-sided tracks.
TWO_LANE_TRACKS = {
    0: [(f"w beyond its range, {name}", {"energy": ZERO_VARIANCE_ENERGY, "offset": {6: size}})
        for name, size in (("x up", (3000.0, 0.0)), ("x down", (-3000.0, 0.0)), ("y up", (0.0, 3000.0)),
                           ("y down", (0.0, -3000.0)))
        for _ in range(model.ENGINES)]
    + [("slope variance above 2^28", {"energy": {layer: 0 for layer in range(4)}})] * model.ENGINES,
    1: [("zero variance in y", {"energy": ZERO_VARIANCE_ENERGY, "offset": {6: (0.0, 300.0)}}),
        ("large innovation in y on the initializing layer", {"energy": {0: 0, 1: 0, 2: 0},
                                                            "offset": {3: (0.0, 200.0)}}),
        ("saturated position in y", {"energy": {0: 1000, 1: 1000} | {layer: 0 for layer in range(2, LAYERS)},
                                     "sums": {0: (1000, -4000000), 1: (1000, 4000000)}}),
        ("x crossing only", {"offset": {layer: (45.0, 0.0) for layer in range(17, LAYERS)}}),
        ("crossing on layer 35 in y", {"offset": {35: (0.0, -2000.0)}})],
}


def directed_count(variant, lanes):
    return DIRECTED_TRACKS + (len(TWO_LANE_TRACKS[variant]) if lanes == 2 else 0)


def directed_tracks(rng, config, variant, lanes=1):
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
    if lanes == 2:
        for name, changes in TWO_LANE_TRACKS[variant]:
            add(name, **{key: dict(value) for key, value in changes.items()})
    return tracks


def directed_event(rng, config, tag, variant, ids, lanes=1):
    depth = depths(config)
    tracks = directed_tracks(rng, config, variant, lanes)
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
    first, first_names = directed_event(rng, config, tags[0], 0,
                                        rng.sample(range(model.CLUSTER_IDS), directed_count(0, timing.lanes)),
                                        timing.lanes)
    second, second_names = directed_event(rng, config, tags[1], 1,
                                          [63, 0] + rng.sample(range(1, 63), directed_count(1, timing.lanes) - 2),
                                          timing.lanes)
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
    assert not any(outcome.staging_lost)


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
    assert not any(outcome.staging_lost)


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
    assert not any(outcome.staging_lost)


# Send whole layers back to back in layer 0 order, as fast as the engines
# issue, leaving out the words already sent. A layer takes at least the
# given number of cycles.
def place_layers(schedule, event, event_index, layers, start, timing, sent=frozenset(), least=0):
    per_cycle = 4 // timing.stretch
    cycle = start
    for layer in layers:
        words = [event.words[cluster][layer] for cluster in event.order if event.words[cluster][layer] not in sent]
        for rank, word in enumerate(words):
            schedule.place(cycle + rank // per_cycle, rank % per_cycle, word, event_index)
        cycle += max((len(words) + per_cycle - 1) // per_cycle, least)
    return cycle


def place_interleaved(schedule, blocks, start, timing, sent=frozenset()):
    cycle = start
    for event, event_index, layer, least in blocks:
        cycle = place_layers(schedule, event, event_index, [layer], cycle, timing, sent, least)
    return cycle


# Lose the layer 0 word of every cluster of an event in the staging FIFO of
# its engine. In its turn each engine gets four words of the filler event a
# cycle until its FIFO holds one word less than its depth, fewer in the last
# of these cycles, and then one more filler on stream 0 beside the layer 0
# word on another stream, which finds no room. From empty a 16-word FIFO
# takes 19 words in five cycles. The layer 0 words take streams 1 to 3 in
# turn, so the id table is written from every lane but the first. The
# fillers of one engine come from its 16 clusters in layer order. Returns the
# cycle after the last turn and the words sent besides the lost ones.
#
# A 32-word FIFO takes 41 words from empty, and it drains between two turns
# of its engine however the turns are laid out, because the four FIFOs pass
# the four streams' words. The 560 words of an engine's filler clusters then
# fall short of its 16 turns, so the turns also borrow layers 1 to 8 of the
# lost event's clusters opened in earlier rounds.
def place_lost_openers(schedule, filler, filler_index, lost, lost_index, start, timing):
    engines = model.ENGINES
    depth = model.STAGE_DEPTHS[timing.lanes]
    queues = []
    for engine in range(engines):
        clusters = filler.order[engine::engines]
        queues.append([filler.words[cluster][layer] for layer in range(1, LAYERS) for cluster in clusters])
    plan = plan_lost_openers(queues, lost, start, timing, depth, borrow=False)
    if plan is None:
        plan = plan_lost_openers(queues, lost, start, timing, depth, borrow=True)
    if plan is None:
        raise RuntimeError(f"too few filler words to fill a staging FIFO of {depth} words in every turn")
    placements, end = plan
    sent = set()
    for cycle, stream, word in placements:
        if word.tag == lost.tag:
            schedule.place(cycle, stream, word, lost_index)
        else:
            schedule.place(cycle, stream, word, filler_index)
        if word.layer != 0:
            sent.add(word)
    borrowed = sum(word.tag == lost.tag for word in sent)
    print(f"  {len(sent) - borrowed} filler words and {borrowed} words of the lost event sent in the turns")
    return end, sent


# Layers of the lost event that a turn may borrow, and how many words of one
# cluster. Layer 9 would take the cache entry of layer 1, which the clusters
# opened last still need. Two words of one cluster in a turn keep its
# updates from piling up in the ring behind a busy slot.
BORROWED_LAYERS = 8
BORROWED_PER_TURN = 2


# Turns of one round start a round period apart, spaced so the rings drain
# as fast as they fill. The FIFO levels follow the staging estimate of the
# model. Returns None when the fillers run out.
def plan_lost_openers(queues, lost, start, timing, depth, borrow):
    engines = model.ENGINES
    used = [0] * engines
    level = [0] * engines
    now = start
    placements = []
    next_layer = {}
    last_cycle = {}
    turn_words = Counter()

    # Step every FIFO through one cycle of arrivals
    def step(cycle, words):
        nonlocal now
        for engine in range(engines):
            level[engine] = max(level[engine] - (cycle - now), 0)
        for engine in range(engines):
            held = level[engine]
            level[engine] = min(held + words.count(engine), depth) - int(held > 0)
        now = cycle + 1

    # Borrow the lowest layer of an opened cluster, at most one word of a
    # cluster in four cycles, as the filler's own words come
    def take_lost(engine, round_index, cycle):
        candidates = []
        for rank, cluster in enumerate(lost.order[engine::engines][:round_index]):
            layer = next_layer.get(cluster, 1)
            if (layer <= BORROWED_LAYERS and turn_words[cluster] < BORROWED_PER_TURN
                    and cycle - last_cycle.get(cluster, -4) >= 4):
                candidates.append((layer, rank, cluster))
        if not candidates:
            return None
        layer, _, cluster = min(candidates)
        next_layer[cluster] = layer + 1
        last_cycle[cluster] = cycle
        turn_words[cluster] += 1
        return lost.words[cluster][layer]

    def take(engine, round_index, cycle):
        if borrow:
            word = take_lost(engine, round_index, cycle)
            if word is not None:
                return word
        if used[engine] >= len(queues[engine]):
            return None
        used[engine] += 1
        return queues[engine][used[engine] - 1]

    round_cycles = 22 * timing.stretch
    cycle = start
    for round_index in range(len(lost.order) // engines):
        cycle = max(cycle, start + round_index * round_cycles)
        for engine in range(engines):
            turn_words.clear()

            # Fill to one word below the depth
            while True:
                held = max(level[engine] - (cycle - now), 0)
                room = depth - 1 - held + int(held > 0)
                count = min(model.STREAMS, room)
                if count <= 0:
                    break
                words = []
                for stream in range(count):
                    word = take(engine, round_index, cycle)
                    if word is None:
                        return None
                    words.append((engine, word))
                for stream, (owner, word) in enumerate(words):
                    placements.append((cycle, stream, word))
                step(cycle, [owner for owner, _ in words])
                cycle += 1
                if count < model.STREAMS or held + count - int(held > 0) >= depth - 1:
                    break

            # One more filler beside the layer 0 word, which is lost
            word = take(engine, round_index, cycle)
            if word is None:
                return None
            opener_stream = 1 + (round_index + engine) % 3
            opener = lost.words[lost.order[engines * round_index + engine]][0]
            words = {0: (engine, word), opener_stream: (engine, opener)}
            for stream, (owner, placed) in sorted(words.items()):
                placements.append((cycle, stream, placed))
            step(cycle, [owner for owner, _ in words.values()])
            cycle += 1
    return placements, max(cycle, start + len(lost.order) // engines * round_cycles)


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
    cycle, sent = place_lost_openers(schedule, filler, 1, tested, 2, cycle + 8, timing)

    # Finish both events, then optionally a third that closes the tested one
    remaining = [layer for layer in range(1, LAYERS)
                 if any(filler.words[cluster][layer] not in sent for cluster in filler.order)]
    # Give each layer of the tested event the cycles of a whole layer, so
    # that the clusters behind the borrowed layers do not pile up in the
    # rings behind their own busy slots
    full_layer = model.CLUSTER_IDS * timing.stretch // 4
    blocks = []
    for index, layer in enumerate(range(1, LAYERS)):
        blocks.append((tested, 2, layer, full_layer))
        if index < len(remaining):
            blocks.append((filler, 1, remaining[index], 0))
    cycle = place_interleaved(schedule, blocks, cycle, timing, sent)
    if closing:
        third = physics_event(rng, config, tags[2], model.CLUSTER_IDS)
        place_layers(schedule, third, 3, range(LAYERS), cycle, timing)

    outcome = write_case(context, name, config, schedule,
                         f"core reset during an event of parity {parity}, then every layer 0 word of the next "
                         f"event of that parity lost", expect_violations=True)
    print(f"  staging FIFO peak {outcome.staging_peak}")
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

    # Two words a cycle for 64 clusters spread an event over twice a full-rate
    # event's time, 1,151 cycles with two lanes, so TIMEOUT is raised to keep
    # the margin of check_case, in whole hundreds of cycles (3,000 with one
    # lane as before, 1,600 with two)
    needed = longest_span(schedule) + SPAN_MARGIN
    config.timeout = max(config.timeout, -(-needed // 100) * 100)
    outcome = write_case(context, "thresholds", config, schedule,
                         "nis next to the threshold on every layer up to the first crossing")

    # Every probe crosses where it was placed, and lands close to the threshold
    for word in outcome.results:
        fields = model.decode_result(word)
        assert fields.start and fields.start_layer == crossing[fields.tag, fields.cluster], fields
    print(f"  nis off the threshold by {max(distances)} at most, exact in {distances.count(0)} "
          f"of {len(distances)} layers")
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0
    assert not any(outcome.staging_lost)


# Nine short events begin their words on a chosen stream, the first on
# stream 3 and the others two to a stream from stream 0 on, so events of
# both parities start on every stream. The cluster counts leave the other
# parity's next engine at 1, 2 or 3 at every start but the first. A start
# that took engine 0 instead would change the engine of every later result.
# Each event starts three cycles after half an event span from the one
# before. That clears the last word of the event two before, which spills
# into the third cycle of its window, as rule 2 asks, and it puts the words
# in the middle of the windows of the event in flight.
START_STREAM_COUNTS = [5, 6, 7, 3, 6, 7, 5, 3, 6]


def case_start_streams(context):
    timing = context.timing
    rng = random.Random(2121)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(3, len(START_STREAM_COUNTS))
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, count) for tag, count in zip(tags, START_STREAM_COUNTS)]

    # Send every layer in layer 0 order from the event's first stream on
    gap = (LAYERS - 1) * timing.window // 2 + 3
    first_streams = [(index - 1) // 2 % model.STREAMS for index in range(len(events))]
    for index, event in enumerate(events):
        start = PRIMER_GAP + index * gap
        for rank, cluster in enumerate(event.order):
            position = first_streams[index] + rank
            for layer in range(LAYERS):
                schedule.place(start + layer * timing.window + position // model.STREAMS,
                               position % model.STREAMS, event.words[cluster][layer], index)
    outcome = write_case(context, "start_streams", config, schedule,
                         "events of both parities starting on every stream, the other parity's next engine not 0")

    # Check that each event starts at the other parity's next engine
    engines = {(fields.tag, fields.cluster): fields.engine for fields in map(model.decode_result, outcome.results)}
    turn = 0
    covered = set()
    for event, stream in zip(events, first_streams):
        first_engine = engines[event.tag, event.order[0]]
        print(f"  tag {event.tag:2d}, {len(event.order)} clusters, starts on stream {stream} at engine {first_engine}")
        assert first_engine == turn
        if turn:
            covered.add((event.tag % 2, stream))
        turn = (turn + len(event.order)) % model.ENGINES
    assert covered == {(parity, stream) for parity in range(2) for stream in range(model.STREAMS)}
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0
    assert not any(outcome.staging_lost)
    assert outcome.events == len(events)


# Readout order and buffer depths

# One cluster of the third event (tag 3) stops after a layer between 10 and
# 34, so the event waits for its timeout while events of 56 clusters start
# at full rate. TIMEOUT lasts longer than four event periods: the reset value
# of 3,072 cycles with two lanes, 5,000 cycles with one. The fourth event
# after tag 3 therefore starts first, and tag 3 must leave by then, in start
# order, with the stopped cluster missing. Cluster 36 is the stopped one, so
# that the finished bit of an id in the mask's upper half decides when tag 3
# may leave. One cluster of the last event stops too, and no later event
# displaces it, so only its timer can read it out.
def case_timeout_order(context):
    timing = context.timing
    rng = random.Random(1414)
    timeout = model.RESET_TIMEOUT if timing.lanes == 2 else 5000
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timeout)
    tags = next_tags(1, 10 if timing.lanes == 2 else 8)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, 56) for tag in tags]
    starts = place_full_rate(schedule, events, PRIMER_GAP, timing)

    # stop cluster 36 of tag 3
    waiting = events[2]
    stopped = 36
    assert stopped in waiting.order
    last_layer = rng.randint(10, 34)
    for layer in range(last_layer + 1, LAYERS):
        schedule.remove(waiting.words[stopped][layer])

    # stop one cluster of the last event
    final = events[-1]
    final_stopped = rng.choice([cluster for cluster in final.order if cluster != stopped])
    final_layer = rng.randint(10, 34)
    for layer in range(final_layer + 1, LAYERS):
        schedule.remove(final.words[final_stopped][layer])

    outcome = write_case(context, "timeout_order", config, schedule,
                         f"tag 3 waits for its timeout beyond the start of tag 7, cluster {stopped} "
                         f"stops after layer {last_layer}, tag {tags[-1]} leaves at its TIMEOUT with cluster "
                         f"{final_stopped} stopped after layer {final_layer}", expect_violations=True)
    assert check_rules(schedule, timing) == [
        f"rule 1: event 2 cluster {stopped} layers out of order or missing",
        f"rule 1: event {len(events) - 1} cluster {final_stopped} layers out of order or missing"]
    assert config.timeout > 4 * timing.period
    records = outcome.event_records
    print(f"  tag 3 starts at cycle {starts[2]}, tag 7 at {starts[6]}, latest readout of tag 3 at "
          f"{records[2]['deadline']}")
    print(f"  tag {tags[-1]} starts at cycle {starts[-1]}, latest readout at its TIMEOUT, cycle "
          f"{records[-1]['deadline']}")
    assert records[2]["deadline"] == starts[6] and records[2]["missing"] == 1
    assert records[-1]["deadline"] == starts[-1] + config.timeout and records[-1]["missing"] == 1
    assert [record["tag"] for record in records] == tags
    assert sum(record["missing"] for record in records) == 2
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 2


# Seventeen short events take every tag once and tag 8 twice, so each of the
# collector's 16 timers must read an event out. Every cluster stops after one
# of its first four layers, and the events start half a TIMEOUT apart. An
# event therefore leaves at its TIMEOUT, a whole TIMEOUT before the fourth
# event after it would displace it. Tag 15 starts in the middle of the run.
SWEEP_TIMEOUT = 500


def case_timeout_tags(context):
    timing = context.timing
    rng = random.Random(1717)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16,
                          timeout=SWEEP_TIMEOUT * timing.stretch)
    tags = next_tags(8, model.TAGS + 1)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)

    # stop every cluster within its first four layers
    gap = config.timeout // 2
    stopped = []
    for index, tag in enumerate(tags):
        event = physics_event(rng, config, tag, rng.randint(1, 8))
        start = PRIMER_GAP + index * gap
        for rank, cluster in enumerate(event.order):
            last_layer = rng.randint(0, 3)
            for layer in range(last_layer + 1):
                schedule.place(start + layer * timing.window + rank // 4, rank % 4, event.words[cluster][layer], index)
            stopped.append(f"rule 1: event {index} cluster {cluster} layers out of order or missing")

    outcome = write_case(context, "timeout_tags", config, schedule,
                         f"events of tags {tags[0]} to {tags[-1]} with every cluster stopped, each read out at "
                         f"its TIMEOUT of {config.timeout} cycles", expect_violations=True)
    assert sorted(check_rules(schedule, timing)) == sorted(stopped)
    records = outcome.event_records
    assert [record["tag"] for record in records] == tags
    for index, record in enumerate(records):
        assert record["deadline"] == record["first_cycle"] + config.timeout
        assert record["missing"] == record["clusters"]
        if index + 4 < len(records):
            assert records[index + 4]["first_cycle"] - record["deadline"] >= config.timeout
    print(f"  {len(records)} events {gap} cycles apart, {sum(record['clusters'] for record in records)} clusters, "
          f"tag 15 starts at cycle {records[tags.index(15)]['first_cycle']}")
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == len(tags)


# Two events of 64 clusters, tags 0 and 1, start 576 two-lane cycles apart
# and hold back every layer 35 word. All 128 then come four a cycle, the
# older event's first, so each engine finishes 32 clusters in about 32
# cycles. The burst starts on a window boundary, so with one lane it fills
# one window with 72 words and the first 14 cycles of the next.
BURST_START = 75 * TWO_LANE_WINDOW


def case_result_burst(context):
    timing = context.timing
    rng = random.Random(1515)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(0, 2)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, model.CLUSTER_IDS) for tag in tags]
    place_eager(schedule, events, [event_period(model.CLUSTER_IDS)], PRIMER_GAP, timing, layers=range(LAYERS - 1))

    # layer 35 of both events in one burst
    burst = [event.words[cluster][LAYERS - 1] for event in events for cluster in event.order]
    for rank, word in enumerate(burst):
        cycle = PRIMER_GAP + timing.at(BURST_START + rank // model.STREAMS, burst=True)
        schedule.place(cycle, rank % model.STREAMS, word, rank // model.CLUSTER_IDS)

    # The older event spans the burst too, so TIMEOUT is raised to keep the
    # margin of check_case, in whole hundreds of cycles
    needed = longest_span(schedule) + SPAN_MARGIN
    config.timeout = max(config.timeout, -(-needed // 100) * 100)
    outcome = write_case(context, "result_burst", config, schedule,
                         "layer 35 of two events of 64 clusters in one burst of four words a cycle")
    print(f"  burst of {len(burst)} words from cycle {PRIMER_GAP + timing.at(BURST_START, burst=True)}")
    assert len(outcome.results) == len(burst) and not any(outcome.staging_lost)
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0

    # Run engine 0's share with a take every fourth cycle: its last-layer
    # words wait for result entries, and every result leaves
    share_rng = random.Random(1516)
    stimulus = EngineStimulus()
    start = engine_prelude(stimulus, share_rng)
    end = engine_share(stimulus, schedule, events, config, start, share_rng)
    collector_ready(stimulus, start, end + ENGINE_DRAIN)
    share = model.run_engine(stimulus.cycles(stimulus.end + ENGINE_DRAIN), timing.lanes)
    taken = [word for cycle, word, lost in share.results if cycle > start and not lost]
    engine = share.engine
    print(f"  engine 0: {len(taken)} results, layer 35 words held in {len(engine.held)} cycles, result buffer "
          f"peak {engine.buffer_peak} and reservations {engine.reserved_peak} of {engine.result_depth}")
    assert len(taken) == 2 * model.CLUSTER_IDS // model.ENGINES and engine.held
    assert engine.reserved_peak == engine.result_depth


# Events of 53 clusters start every 504 cycles and send each word as soon as
# its cluster's previous one is a window old, the older event first. The
# first engine of an event takes 14 of its 53 words and the others 13, and
# the next event starts one engine later. Each event therefore fills the
# staging FIFO of its first engine to about 16 words, which drain before that
# engine is first again four events later, so the four engines reach the same
# peak within a word. Events of 37 and 38 clusters follow at their own period
# of 360 cycles, each size after a pause of one event period that lets the
# previous size drain. Two lanes only, because one lane halves the engine's
# share of the streams.
SUSTAINED_SIZES = [53] * 40 + [37] * 4 + [38] * 4
SIZE_PAUSE = TWO_LANE_PERIOD


def case_sustained(context):
    timing = context.timing
    rng = random.Random(1616)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    tags = next_tags(1, len(SUSTAINED_SIZES))
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, count) for tag, count in zip(tags, SUSTAINED_SIZES)]
    periods = [event_period(max(earlier, later)) + (SIZE_PAUSE if earlier != later else 0)
               for earlier, later in zip(SUSTAINED_SIZES, SUSTAINED_SIZES[1:])]
    starts = place_eager(schedule, events, periods, PRIMER_GAP, timing)
    outcome = write_case(context, "sustained", config, schedule,
                         "40 events of 53 clusters, 4 of 37 and 4 of 38, each word as early as rule 1 allows")
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    full = SUSTAINED_SIZES.count(53) - 1
    print(f"  events {min(gaps)} to {max(gaps)} cycles apart, {sum(gaps[:full]) / full:.1f} on average between "
          "the events of 53 clusters")
    depth = model.STAGE_DEPTHS[timing.lanes]
    print(f"  staging FIFO peak {outcome.staging_peak} words by engine, {depth} words deep")
    assert max(outcome.staging_peak) - min(outcome.staging_peak) <= 1
    assert max(outcome.staging_peak) <= depth and not any(outcome.staging_lost)
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0
    assert outcome.events == len(events)


# Check a case that loads the staging FIFOs: every event read out whole and
# in start order, and no word lost
def check_loaded(outcome, tags, timing):
    depth = model.STAGE_DEPTHS[timing.lanes]
    print(f"  staging FIFO peak {outcome.staging_peak} words by engine, {depth} words deep")
    assert [record["tag"] for record in outcome.event_records] == tags
    assert all(record["missing"] == 0 for record in outcome.event_records)
    assert max(outcome.staging_peak) <= depth and not any(outcome.staging_lost)
    assert outcome.dropped == 0 and outcome.status == 0 and outcome.timeouts == 0


def report_starts(starts):
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    print(f"  events {min(gaps)} to {max(gaps)} two-lane cycles apart")


# Sixteen events of 53 clusters start every 504 cycles, each sent layer by
# layer with the older event first. The first eight send a cluster's words
# 24 cycles apart. Two such events in flight want 4.42 words a cycle, so the
# four streams stay full for about 470 cycles of every period, and each
# event is still sending when the next one starts. The ninth and later
# events send at the window of 18 cycles, so the ninth closes on the slow
# eighth. The first engine of an event takes 14 of its 53 words, so its
# staging FIFO fills while the streams are full, and the next event starts
# one engine later.
#
# The spacing of 24 cycles is chosen for a distributor that starts every
# event on engine 0. Engine 0 then takes 14 words of both events in flight,
# and its FIFO loses three words of the ninth event, while the engines in
# turn stay at 16 of 32. With 23, 25 or 26 cycles that FIFO peaks at 30, 28
# and 32 words and loses none.
CATCH_UP_EVENTS = 16
CATCH_UP_SLOW = 8
CATCH_UP_SPACING = 24


def case_catch_up(context):
    timing = context.timing
    rng = random.Random(1919)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=model.RESET_TIMEOUT)
    tags = next_tags(3, CATCH_UP_EVENTS)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, 53) for tag in tags]
    periods = [event_period(53)] * (len(events) - 1)
    spacings = [CATCH_UP_SPACING] * CATCH_UP_SLOW + [TWO_LANE_WINDOW] * (len(events) - CATCH_UP_SLOW)
    starts = place_eager(schedule, events, periods, PRIMER_GAP, timing, spacings=spacings)
    outcome = write_case(context, "catch_up", config, schedule,
                         f"{len(events)} events of 53 clusters, words of a cluster {CATCH_UP_SPACING} cycles apart "
                         f"in the first {CATCH_UP_SLOW} and as early as rule 1 allows in the others")
    report_starts(starts)
    check_loaded(outcome, tags, timing)


# Ten events of 49 clusters start every 468 cycles, the shortest period of
# rule 2, and send each word as early as rule 1 allows. In every cycle a
# seeded draw decides which of the two events in flight is served first, so
# the streams carry runs of either event's words in any order. Seed 2 fills
# the staging FIFOs deepest of the seeds 0 to 59, to 14 words.
RANDOM_FIRST_EVENTS = 10
RANDOM_FIRST_SEED = 2


def case_random_first(context):
    timing = context.timing
    rng = random.Random(2020)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=model.RESET_TIMEOUT)
    tags = next_tags(10, RANDOM_FIRST_EVENTS)
    schedule = Schedule()
    place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [physics_event(rng, config, tag, 49) for tag in tags]
    periods = [event_period(49)] * (len(events) - 1)
    starts = place_eager(schedule, events, periods, PRIMER_GAP, timing, rng=random.Random(RANDOM_FIRST_SEED))
    outcome = write_case(context, "random_first", config, schedule,
                         f"{len(events)} events of 49 clusters, each word as early as rule 1 allows, the event "
                         "served first drawn in every cycle")
    report_starts(starts)
    check_loaded(outcome, tags, timing)


CASE_BUILDERS = {
    "workload": case_workload,
    "align": case_align,
    "overload": case_overload,
    "large_noise": case_large_noise,
    "directed": case_directed,
    "drops": case_drops,
    "reset_mid": case_reset_mid,
    "reset_partial": case_reset_partial,
    "reset_slots_even": case_reset_slots_even,
    "reset_slots_odd": case_reset_slots_odd,
    "thresholds": case_thresholds,
    "start_streams": case_start_streams,
}
# Cases of the readout order and the buffer depths, with limits of their own
BUFFER_CASES = {
    "timeout_order": case_timeout_order,
    "timeout_tags": case_timeout_tags,
    "result_burst": case_result_burst,
    "sustained": case_sustained,
    "catch_up": case_catch_up,
    "random_first": case_random_first,
}
TWO_LANE_CASES = {"sustained", "catch_up", "random_first"}
BUFFER_MAX_LINES = 32000
BUFFER_MAX_BYTES = 5_000_000
RULE_BREAKERS = {"overload", "drops", "reset_slots_even", "reset_slots_odd", "timeout_order", "timeout_tags"}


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
    violations = check_rules(schedule, timing)
    outcome = model.run(config, cycles, timing.lanes)

    # File shape
    check(f"{name}: eight meta words", len(meta) == 8)
    check(f"{name}: stimulus length {len(stimulus)} matches meta", meta[0] == len(stimulus))
    lines = BUFFER_MAX_LINES if name in BUFFER_CASES else MAX_LINES
    check(f"{name}: at most {lines} stimulus lines", len(stimulus) <= lines)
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
    longest = longest_span(schedule)
    check(f"{name}: longest event span {longest} cycles well inside TIMEOUT {config.timeout}",
          longest + SPAN_MARGIN <= config.timeout)
    last_first = max((record["first_cycle"] for record in outcome.event_records), default=0)
    check(f"{name}: drain {meta[6]} covers the last event's timeout",
          len(stimulus) + meta[6] >= last_first + max(config.timeout, model.RESET_TIMEOUT) + model.CLUSTER_IDS)

    # Finished clusters end well before their event's latest readout
    closest = min((record["deadline"] - record["last_finish"] for record in outcome.event_records
                   if record["last_finish"] is not None), default=SPAN_MARGIN)
    check(f"{name}: finished clusters end {closest} cycles or more before their event's latest readout",
          closest >= SPAN_MARGIN)
    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"  {name}: {len(stimulus)} cycles, {len(expected)} results, {size} bytes, "
          f"busiest window {busiest_window(schedule, timing)} words, waiting peak {outcome.backlog_peak}")
    return size


def check_cases(output, names, engine_names, timing):
    counts = {"passed": 0, "failed": 0}

    def check(what, condition, detail=""):
        counts["passed" if condition else "failed"] += 1
        print(f"{'pass' if condition else 'FAIL'}  {what}" + (f" ({detail})" if detail and not condition else ""))

    print(f"re-reading the cases in {output}")
    total = 0
    buffer_total = 0
    for name in names:
        folder = output / name
        present = all((folder / file).is_file() for file in ("meta.hex", "axi.hex", "input.hex", "expect.hex"))
        check(f"{name}: four files present", present)
        if not present:
            continue
        size = check_case(folder, name, timing, check)
        if name in BUFFER_CASES:
            buffer_total += size
        else:
            total += size
    if set(names) >= set(CASE_BUILDERS):
        check(f"all cases together {total} bytes, below {MAX_BYTES}", total < MAX_BYTES)
    if set(names) >= set(buffer_names(timing)):
        check(f"buffer cases together {buffer_total} bytes, below {BUFFER_MAX_BYTES}", buffer_total < BUFFER_MAX_BYTES)
    check_engine_cases(output, engine_names, timing, check)
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    return counts["failed"] == 0


# Engine cases

# An engine case drives one kf_engine at its ports. Every case starts with
# cycles of changing inputs from an unknown state, then holds rst_n low for
# one cycle, the minimum for the engine's synchronous reset, and checks the
# outputs from the cycle after it on.
ENGINE_PRELUDE = 24
ENGINE_DRAIN = 300
ENGINE_MAX_LINES = 40000
ENGINE_MAX_BYTES = 2_000_000
ENGINE_FILES = ("meta.hex", "words.hex", "params.hex", "control.hex", "expect.hex")

# The top's delays from an accepted stream word to its engine and to the
# broadcast of its layer, the latter shorter
WORD_DELAY = 9
BROADCAST_DELAY = 4


class EngineStimulus:
    def __init__(self):
        self.words = defaultdict(dict)
        self.broadcasts = {}
        self.resets = set()
        self.clears = set()
        self.not_ready = set()
        self.end = 0

    def put(self, cycle, lane, word):
        if lane in self.words[cycle]:
            raise RuntimeError(f"lane {lane} of cycle {cycle} taken twice")
        self.words[cycle][lane] = word
        self.end = max(self.end, cycle + 1)

    def free_lanes(self, cycle):
        return [lane for lane in range(model.STREAMS) if lane not in self.words.get(cycle, {})]

    # Put a word on the first free lane of the first cycle from the given one on
    def put_free(self, cycle, word, lanes=range(model.STREAMS)):
        while True:
            free = [lane for lane in lanes if lane in self.free_lanes(cycle)]
            if free:
                self.put(cycle, free[0], word)
                return cycle
            cycle += 1

    def broadcast(self, cycle, broadcast, latest=None):
        while cycle in self.broadcasts:
            cycle += 1
        if latest is not None and cycle > latest:
            raise RuntimeError(f"broadcast of layer {broadcast.layer} at {cycle}, after {latest}")
        self.broadcasts[cycle] = broadcast
        self.end = max(self.end, cycle + 1)
        return cycle

    def reset(self, cycle):
        self.resets.add(cycle)
        self.end = max(self.end, cycle + 1)

    def cycles(self, length):
        return [model.EngineCycle(words=tuple(self.words.get(cycle, {}).get(lane) for lane in range(model.STREAMS)),
                                  broadcast=self.broadcasts.get(cycle), reset=cycle in self.resets,
                                  err_clear=cycle in self.clears, res_ready=cycle not in self.not_ready)
                for cycle in range(length)]


# Changing inputs before the first reset, from an engine state that nothing
# has set, then the reset; returns the first cycle after it
def engine_prelude(stimulus, rng, length=ENGINE_PRELUDE, density=0.5):
    for cycle in range(length):
        for lane in range(model.STREAMS):
            if rng.random() < density:
                stimulus.put(cycle, lane, model.LaneWord(rng.getrandbits(64), rng.randrange(64), rng.randrange(4)))
        if rng.random() < density:
            stimulus.broadcast(cycle, random_broadcast(rng, rng.randrange(2), rng.randrange(2), rng.randrange(64)))
        if rng.random() < 0.2:
            stimulus.clears.add(cycle)
        if rng.random() < 0.5:
            stimulus.not_ready.add(cycle)
    stimulus.reset(length)
    return length + 1


def random_broadcast(rng, parity, tag1, layer):
    return model.Broadcast(parity, tag1, layer, rng.getrandbits(16), rng.getrandbits(32), rng.getrandbits(16),
                           (rng.getrandbits(32), rng.getrandbits(32)), (rng.getrandbits(32), rng.getrandbits(32)))


def measurement_word(measurement, layer, slot, tag, rng=None):
    if measurement.measured:
        return model.encode_measurement(measurement.zx, measurement.zy, measurement.variance, layer, slot, tag)

    # A word without a measurement may carry any z and R, which the engine ignores
    if rng is not None and rng.random() < 0.5:
        return model.encode_measurement(rng.getrandbits(18), rng.getrandbits(18), rng.getrandbits(14), layer, slot,
                                        tag, measured=False)
    return model.encode_measurement(0, 0, 0, layer, slot, tag, measured=False)


def cluster_measurements(config, words):
    return [model.bary(word.energy, word.sum_x, word.sum_y, config.min_energy, config.variance) for word in words]


# The collector offers each engine a take every fourth cycle
def collector_ready(stimulus, first, last, phase=0):
    for cycle in range(first, last):
        if (cycle - phase) % model.ENGINES:
            stimulus.not_ready.add(cycle)


# Give engine 0 its share of a top schedule: every fourth cluster of each
# event in the order of its layer 0 words, from the first, numbered from slot
# 0. The distributor gives engine 0 exactly these when every event starts on
# engine 0, as after events of a multiple of four clusters. After other
# events engine 0 takes the same clusters one to three ranks later, or one
# cluster fewer, so the share here is never lighter than the top's. Each
# layer of an event is broadcast when its first word of any engine is
# accepted.
def engine_share(stimulus, schedule, events, config, base, rng, engine=0):
    rank = {}
    first_word = {}
    for cycle, stream, word, index in schedule.placements():
        if index is None:
            continue
        key = (index, word.cluster)
        if word.layer == 0:
            rank.setdefault(key, sum(1 for other in rank if other[0] == index))
        first_word.setdefault((index, word.layer), cycle)
    measurements = {}
    for index, event in enumerate(events):
        for cluster in event.order:
            measurements[index, cluster] = cluster_measurements(config, event.words[cluster])
    for (index, layer), cycle in sorted(first_word.items(), key=lambda item: item[1]):
        tag = events[index].tag
        stimulus.broadcast(base + cycle + BROADCAST_DELAY,
                           model.broadcast_from(config.params(layer), tag & 1, tag >> 1 & 1, layer),
                           latest=base + cycle + WORD_DELAY)
    last = base
    for cycle, stream, word, index in schedule.placements():
        if index is None or rank[index, word.cluster] % model.ENGINES != engine:
            continue
        slot = rank[index, word.cluster] // model.ENGINES
        tag = events[index].tag
        data = measurement_word(measurements[index, word.cluster][word.layer], word.layer, slot, tag, rng)
        stimulus.put(base + cycle + WORD_DELAY, stream, model.LaneWord(data, word.cluster, tag >> 2))
        last = base + cycle + WORD_DELAY
    return last


def write_engine_case(context, name, stimulus, text, event_cycles=0, expect_errors=False):
    timing = context.timing
    text = f"{text}, {timing.name}"
    if not stimulus.resets:
        raise RuntimeError(f"{name}: no reset")
    length = stimulus.end + ENGINE_DRAIN
    cycles = stimulus.cycles(length)
    outcome = model.run_engine(cycles, timing.lanes)
    engine = outcome.engine
    first_checked = min(stimulus.resets) + 1

    # The engine ends idle, with every result taken
    quiet = [output for output in outcome.outputs[-ENGINE_DRAIN // 2:] if output is not None and output[0]]
    if quiet or engine.buffer or engine.stage or any(engine.head_valid) or any(engine.pipe):
        raise RuntimeError(f"{name}: the engine is still busy at the end: staging {len(engine.stage)}, heads "
                           f"{engine.head_valid}, rings {[engine.ring_count(ring) for ring in range(2)]}, buffer "
                           f"{len(engine.buffer)}, results at the end {len(quiet)}")
    errors = [output[2] for output in outcome.outputs if output is not None]
    if not expect_errors and any(errors):
        raise RuntimeError(f"{name}: error bits {max(errors):04b} set")

    # Levels of every cycle: error, res_valid, reset, err_clear, res_ready
    control = []
    previous = None
    for index, cycle in enumerate(cycles):
        output = outcome.outputs[index]
        valid, error = (0, 0) if output is None or index < first_checked else (int(output[0]), output[2])
        levels = error << 4 | valid << 3 | int(cycle.reset) << 2 | int(cycle.err_clear) << 1 | int(cycle.res_ready)
        if levels != previous:
            control.append((index, levels))
            previous = levels
    words = [(cycle, lane, word) for cycle in sorted(stimulus.words)
             for lane, word in sorted(stimulus.words[cycle].items())]
    params = sorted(stimulus.broadcasts.items())
    lines = max(len(words), len(control), len(params), len(outcome.results))
    if lines > ENGINE_MAX_LINES:
        raise RuntimeError(f"{name}: {lines} lines in one file")
    meta = [length, len(words), len(params), len(control), len(outcome.results), first_checked, timing.lanes,
            event_cycles]

    folder = context.output / name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "meta.hex", "w") as handle:
        handle.write(header(name, text))
        handle.writelines(f"{value:08x}\n" for value in meta)
    with open(folder / "words.hex", "w") as handle:
        handle.write(header(name, text))
        for cycle, lane, word in words:
            value = cycle << 74 | lane << 72 | (word.tag_high & 3) << 70 | (word.cluster & 63) << 64 | word.data
            handle.write(f"{value:027x}\n")
    with open(folder / "params.hex", "w") as handle:
        handle.write(header(name, text))
        for cycle, item in params:
            value = cycle
            for field_value, width in ((item.parity, 1), (item.tag1, 1), (item.layer, 6), (item.spacing, 16),
                                       (item.spacing_sq, 32), (item.threshold, 16), (item.noise[0], 32),
                                       (item.noise[1], 32), (item.init[0], 32), (item.init[1], 32)):
                value = value << width | (field_value & ((1 << width) - 1))
            handle.write(f"{value:058x}\n")
    with open(folder / "control.hex", "w") as handle:
        handle.write(header(name, text))
        handle.writelines(f"{cycle:08x}{levels:02x}\n" for cycle, levels in control)
    with open(folder / "expect.hex", "w") as handle:
        handle.write(header(name, text))
        handle.writelines(f"{cycle:08x}{int(lost) << 127 | word:032x}\n" for cycle, word, lost in outcome.results)

    # Report the case
    size = sum((folder / file).stat().st_size for file in ENGINE_FILES)
    print(f"{name}: wrote {folder}, {size} bytes")
    print(f"  {length} cycles from {first_checked} checked, {len(words)} words, {len(params)} broadcasts, "
          f"{len(stimulus.resets)} resets, {len(outcome.results) - len(outcome.discarded)} results taken and "
          f"{len(outcome.discarded)} taken out by a reset, res_ready low in "
          f"{len(stimulus.not_ready)} cycles")
    print(f"  words lost in the staging FIFO {len(engine.lost)}, dropped at a full ring {len(engine.dropped)}, "
          f"issued without their layer {len(engine.expired)}, last-layer words held for a result entry in "
          f"{len(engine.held)} cycles")
    print(f"  peaks: staging FIFO {engine.staging_peak} of {engine.stage_depth}, rings {engine.ring_peak}, "
          f"result buffer {engine.buffer_peak} and reservations {engine.reserved_peak} of {engine.result_depth}")
    print(f"  error bits seen {sorted({error for error in errors})}")
    for key in sorted(engine.coverage):
        print(f"    {key}: {engine.coverage[key]}")
    return outcome


# Events at the accepted schedule's worst case, as engine 0 of the top sees
# them: at full rate with 56 clusters, both events in flight, then 53
# clusters in bursts of four words a cycle, two from each event, with three
# idle cycles after every two layers
def case_engine_workload(context):
    timing = context.timing
    rng = random.Random(8101)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    stimulus = EngineStimulus()
    start = engine_prelude(stimulus, rng)

    tags = next_tags(5, 7)
    events = [physics_event(rng, config, tag, 56) for tag in tags]
    schedule = Schedule()
    place_full_rate(schedule, events, 0, timing)
    end = engine_share(stimulus, schedule, events, config, start, rng)

    tags = next_tags(12, 4)
    events = [physics_event(rng, config, tag, 53) for tag in tags]
    schedule = Schedule()
    starts = [timing.at(TWO_LANE_PERIOD * index) for index in range(len(events))]
    place_paired(schedule, events, starts, timing, block=(106, 3), burst=True)
    end = engine_share(stimulus, schedule, events, config, end + 200, rng)
    collector_ready(stimulus, start, end + ENGINE_DRAIN)
    outcome = write_engine_case(context, "engine_workload", stimulus,
                                "engine 0 of the top at full rate with 56 clusters, then in bursts with 53",
                                event_cycles=timing.period)

    # The words of a cluster come a window apart, 18 cycles with two lanes,
    # and none waits for its slot, so the loop has written each update's
    # state back in time for the next one's read: within 17 cycles with two
    # lanes
    gaps = outcome.engine.read_gaps
    print(f"  reads of one slot {timing.window} cycles apart: {gaps[timing.window]} of {sum(gaps.values())}, "
          f"none closer; words waiting for their slot {outcome.engine.coverage['head word waits for its slot']}")
    assert min(gaps) == timing.window and gaps[timing.window] > 0
    assert outcome.engine.coverage["head word waits for its slot"] == 0


# Clusters of one engine event: slot, cluster id and a measurement for every layer
@dataclass
class EngineCluster:
    slot: int
    cluster: int
    measurements: list
    name: str = ""


def chaos_measurements(rng):
    measurements = []
    for _ in range(LAYERS):
        if rng.random() < 0.15:
            measurements.append(model.Measurement())
            continue
        values = []
        for _ in range(2):
            kind = rng.random()
            if kind < 0.1:
                values.append(rng.choice((-(1 << 17), (1 << 17) - 1)))
            elif kind < 0.5:
                values.append(rng.randint(-(1 << 17), (1 << 17) - 1))
            else:
                values.append(rng.randint(-3000, 3000))
        variance = rng.choice((0, 1, 0x3FFF, 0x2000, rng.getrandbits(14), rng.randint(1, 400)))
        measurements.append(model.Measurement(values[0], values[1], variance, True))
    return measurements


# An event of the given kinds of cluster on slots 0 to count - 1, with cluster
# ids drawn at random
def engine_event(rng, config, tag, count, directed=None, chaos=0, lanes=1):
    ids = rng.sample(range(model.CLUSTER_IDS), count)
    clusters = []
    if directed is not None:
        event, names = directed_event(rng, config, tag, directed, ids[:directed_count(directed, lanes)], lanes)
        for cluster in event.order:
            clusters.append(EngineCluster(0, cluster, cluster_measurements(config, event.words[cluster]),
                                          names[cluster]))
    rest = ids[len(clusters):]
    for cluster in rest[:chaos]:
        clusters.append(EngineCluster(0, cluster, chaos_measurements(rng), "chaos"))
    rest = rest[chaos:]
    if rest:
        event = physics_event(rng, config, tag, len(rest))
        for cluster, new_id in zip(event.order, rest):
            clusters.append(EngineCluster(0, new_id, cluster_measurements(config, event.words[cluster]), "shower"))
    rng.shuffle(clusters)
    for slot, cluster in enumerate(clusters):
        cluster.slot = slot
    return clusters


def lane_word(cluster, layer, tag, rng):
    data = measurement_word(cluster.measurements[layer], layer, cluster.slot, tag, rng)
    return model.LaneWord(data, cluster.cluster, tag >> 2)


def config_broadcast(config, tag, layer, spacing_sq=None):
    return model.broadcast_from(config.params(layer), tag & 1, tag >> 1 & 1, layer, spacing_sq)


# All 32 slots of both parities and every value of the low tag bits, twice.
# Each event opens its slots in bursts of four layer 0 words a cycle, in an
# order of its own, sends every later layer in another order, and finishes in
# bursts again. The event two later, of the same parity, opens the same slots
# two cycles after each finishing burst, so its layer 0 words reach the id
# table while the results of those slots are still in the loop.
def case_engine_slots(context):
    timing = context.timing
    rng = random.Random(8202)
    config = directed_config(rng, timing)
    stimulus = EngineStimulus()
    start = engine_prelude(stimulus, rng) + 8

    # Each event runs half a layer period behind the one before. Half a
    # period holds either one middle layer, 32 words an issue apart (two
    # cycles with one lane, one with two) and 11 cycles to spare, or the
    # finishing and opening bursts, 64 words that the staging FIFO passes at
    # one word a cycle with either lane count. The period is even, so each
    # opening burst comes two cycles after its finishing burst.
    half_period = max(model.ENGINE_SLOTS * timing.stretch + 11, 2 * model.ENGINE_SLOTS)
    layer_period = 2 * half_period
    period = (35 * layer_period + 2) // 2
    tags = next_tags(9, 8)
    events = []
    for index, tag in enumerate(tags):
        directed = index if index < 2 else None
        chaos = 32 if index == 7 else (4 if index >= 2 else 0)
        events.append(engine_event(rng, config, tag, model.ENGINE_SLOTS, directed, chaos, timing.lanes))

    # Parameters: as the layer table gives them, with D2 apart from D x D in
    # event 6 and drawn at random over the whole range in event 7
    broadcasts = {}
    for index, tag in enumerate(tags):
        for layer in range(LAYERS):
            if index == 7:
                broadcasts[index, layer] = random_broadcast(rng, tag & 1, tag >> 1 & 1, layer)
            elif index == 6:
                spacing_sq = config.params(layer).spacing_sq + rng.randint(-(1 << 14), 1 << 14)
                broadcasts[index, layer] = config_broadcast(config, tag, layer, spacing_sq)
            else:
                broadcasts[index, layer] = config_broadcast(config, tag, layer)

    # Bursts first, then the single words in the lanes that are left
    starts = [start + period * index for index in range(len(events))]
    orders = {}
    for index, clusters in enumerate(events):
        for layer in range(LAYERS):
            orders[index, layer] = rng.sample(range(len(clusters)), len(clusters))
        if index >= 2:
            orders[index, 0] = orders[index - 2, LAYERS - 1]
    for index, clusters in enumerate(events):
        for layer in (0, LAYERS - 1):
            base = starts[index] + layer * layer_period
            for rank, position in enumerate(orders[index, layer]):
                stimulus.put(base + 8 * (rank // 4), rank % 4, lane_word(clusters[position], layer, tags[index], rng))
    for index, clusters in enumerate(events):
        for layer in range(LAYERS):
            base = starts[index] + layer * layer_period
            stimulus.broadcast(base - 3, broadcasts[index, layer], latest=base)
            if layer in (0, LAYERS - 1):
                continue
            for rank, position in enumerate(orders[index, layer]):
                stimulus.put_free(base + timing.stretch * rank, lane_word(clusters[position], layer, tags[index], rng))
    outcome = write_engine_case(context, "engine_slots", stimulus,
                                "every slot of both parities and tag value, opened and finished out of slot order")
    assert len(outcome.results) == len(events) * model.ENGINE_SLOTS, len(outcome.results)

def random_measurement(rng):
    return model.Measurement(rng.randint(-2000, 2000), rng.randint(-2000, 2000), rng.randint(20, 3000), True)


def measured_word(rng, layer, slot, tag, cluster=0):
    return model.LaneWord(measurement_word(random_measurement(rng), layer, slot, tag), cluster, tag >> 2)


# Broadcast every layer of an event, one a cycle, from the given cycle on
def broadcast_layers(stimulus, config, tag, layers, cycle):
    for layer in layers:
        cycle = stimulus.broadcast(cycle, config_broadcast(config, tag, layer)) + 1
    return cycle


# Open clusters with a layer 0 word each and finish them with a layer 35
# word; returns the cycle after the last word
def short_clusters(stimulus, rng, tag, slots, ids, cycle, per_cycle=1, gap=1):
    for layer, offset in ((0, 0), (LAYERS - 1, len(slots) // per_cycle * gap + 40)):
        for rank, (slot, cluster) in enumerate(zip(slots, ids)):
            stimulus.put(cycle + offset + rank // per_cycle * gap, rank % per_cycle,
                         measured_word(rng, layer, slot, tag, cluster))
    return cycle + 2 * (len(slots) // per_cycle * gap + 40)


# Words of one slot into one ring, one a cycle: each waits for the write-back
# of the one before it, so the ring fills by almost one word a cycle
def ring_fill(stimulus, rng, tag, slot, cluster, count, cycle, layer=7, lane=0):
    stimulus.put(cycle, lane, measured_word(rng, 0, slot, tag, cluster))
    for index in range(count):
        stimulus.put(cycle + 1 + index, lane, measured_word(rng, layer, slot, tag, cluster))
    stimulus.put(cycle + 1 + count, lane, measured_word(rng, LAYERS - 1, slot, tag, cluster))
    return cycle + 2 + count


# The deepest fill of one ring that loses no word, found with the model
def deepest_ring_fill(timing, config, tag):
    count = model.RING_DEPTH - 8
    while True:
        rng = random.Random(1)
        stimulus = EngineStimulus()
        cycle = broadcast_layers(stimulus, config, tag, (0, 7, LAYERS - 1), engine_prelude(stimulus, rng))
        ring_fill(stimulus, rng, tag, 3, 0, count + 1, cycle + 4)
        outcome = model.run_engine(stimulus.cycles(stimulus.end + 3000), timing.lanes)
        if outcome.engine.dropped:
            return count
        count += 1


# Words of a burst at four a cycle from an empty staging FIFO whose last
# word alone finds no room. The free count is taken before the cycle's move
# to the queue, so the FIFO gains three words a cycle after the first.
def burst_words(depth):
    return depth + (depth - 2) // 3


def case_engine_depths(context):
    timing = context.timing
    rng = random.Random(8303)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    stimulus = EngineStimulus()
    cycle = engine_prelude(stimulus, rng)
    tags = [4, 5, 6, 7]
    for tag in tags[:2]:
        cycle = broadcast_layers(stimulus, config, tag, (0, LAYERS - 1), cycle)
    notes = []

    # Staging FIFO at its depth: four words a cycle at an empty queue, as
    # many as the FIFO holds, then the rest one a cycle later
    depth = model.STAGE_DEPTHS[timing.lanes]
    count = burst_words(depth)
    ids = rng.sample(range(model.CLUSTER_IDS), count)
    slots = [(tags[k % 2], k if count <= model.ENGINE_SLOTS else k // 2) for k in range(count)]
    for rank in range(depth):
        tag, slot = slots[rank]
        stimulus.put(cycle + rank // 4, rank % 4, measured_word(rng, 0, slot, tag, ids[rank]))
    for rank in range(depth, count):
        tag, slot = slots[rank]
        stimulus.put(cycle + 30 + rank, 0, measured_word(rng, 0, slot, tag, ids[rank]))
    cycle += 120

    # One word more: four layer 35 words a cycle lose the last word, which
    # sets bit 0; err_clear clears it, and the lost word comes again
    burst = cycle
    for rank in range(count):
        tag, slot = slots[rank]
        stimulus.put(burst + rank // 4, rank % 4, measured_word(rng, LAYERS - 1, slot, tag, ids[rank]))
    stimulus.clears.add(burst + 60)
    tag, slot = slots[count - 1]
    stimulus.put(burst + 80, 2, measured_word(rng, LAYERS - 1, slot, tag, ids[count - 1]))
    notes.append(("staging FIFO overflow", burst + (count - 1) // 4 + 1))
    cycle = burst + 200

    # A new overflow in the cycle of a clearing err_clear is kept. Two lanes
    # need more slots than one tag has, so a second tag takes half of them.
    ids = rng.sample(range(model.CLUSTER_IDS), count)
    slots = [(tags[2], k) if count <= model.ENGINE_SLOTS else (tags[2 + k % 2], k // 2) for k in range(count)]
    for tag in sorted({tag for tag, _ in slots}):
        cycle = broadcast_layers(stimulus, config, tag, (0, LAYERS - 1), cycle)
    for rank in range(count):
        tag, slot = slots[rank]
        stimulus.put(cycle + rank, rank % 4, measured_word(rng, 0, slot, tag, ids[rank]))
    burst = cycle + 80
    for rank in range(count):
        tag, slot = slots[rank]
        stimulus.put(burst + rank // 4, rank % 4, measured_word(rng, LAYERS - 1, slot, tag, ids[rank]))
    stimulus.clears.add(burst + (count - 1) // 4 + 1)
    notes.append(("staging FIFO overflow kept over err_clear", burst + (count - 1) // 4 + 1))
    cycle = burst + 200

    # A ring at its depth, then one word beyond it on the other ring while
    # the first ring keeps moving
    deepest = deepest_ring_fill(timing, config, tags[0])
    for tag in tags[:2]:
        cycle = broadcast_layers(stimulus, config, tag, (0, 7, LAYERS - 1), cycle)
    notes.append((f"ring fill of {deepest} words at one slot", cycle))
    cycle = ring_fill(stimulus, rng, tags[0], 3, ids[0], deepest, cycle) + 1400
    overflow = cycle
    cycle = ring_fill(stimulus, rng, tags[1], 9, ids[1], deepest + 1, cycle)
    stimulus.clears.add(cycle + 1200)
    for index in range(8):
        stimulus.put(overflow + deepest - 8 + 2 * index, 1, measured_word(rng, 7, 12 + index % 2, tags[0], ids[2]))
        stimulus.put(overflow + deepest + 1 + 2 * index, 2, measured_word(rng, 7, 20, tags[1], ids[3]))
    stimulus.put(overflow + deepest + 40, 1, measured_word(rng, LAYERS - 1, 12, tags[0], ids[2]))
    stimulus.put(overflow + deepest + 42, 1, measured_word(rng, LAYERS - 1, 13, tags[0], ids[4]))
    stimulus.put(overflow - 10, 1, measured_word(rng, 0, 12, tags[0], ids[2]))
    stimulus.put(overflow - 9, 1, measured_word(rng, 0, 13, tags[0], ids[4]))
    cycle += 1400

    # Cache wait: a word whose entry holds the layer 8 above its own waits
    # 64 cycles and takes that entry; one whose broadcast comes late waits for
    # it; one whose entry holds its layer of the other second tag bit waits
    # for its own; a younger word of its ring passes the waiting one
    cycle = broadcast_layers(stimulus, config, tags[0], (0, 10, 13, LAYERS - 1), cycle)
    cycle = broadcast_layers(stimulus, config, tags[1], (0, 12, LAYERS - 1), cycle)
    cycle = broadcast_layers(stimulus, config, tags[3], (4,), cycle)
    cycle += 4
    stimulus.put(cycle, 0, measured_word(rng, 0, 30, tags[0], ids[5]))
    stimulus.put(cycle, 1, measured_word(rng, 0, 31, tags[1], ids[6]))
    stimulus.put(cycle, 2, measured_word(rng, 0, 17, tags[0], ids[7]))
    stimulus.put(cycle + 30, 0, measured_word(rng, 2, 30, tags[0], ids[5]))
    stimulus.put(cycle + 31, 0, measured_word(rng, 10, 17, tags[0], ids[7]))
    stimulus.put(cycle + 30, 1, measured_word(rng, 4, 31, tags[1], ids[6]))
    stimulus.broadcast(cycle + 70, config_broadcast(config, tags[1], 4))
    stimulus.put(cycle + 130, 0, measured_word(rng, 5, 30, tags[0], ids[5]))
    stimulus.broadcast(cycle + 160, config_broadcast(config, tags[0], 5))
    notes.append(("cache wait", cycle + 30))
    for slot, tag in ((30, tags[0]), (31, tags[1]), (17, tags[0])):
        stimulus.put(cycle + 240, slot % 4, measured_word(rng, LAYERS - 1, slot, tag))
    stimulus.clears.add(cycle + 300)
    cycle += 400

    # One slot takes any number of words: with a slope clamped by the
    # largest initial slope variance, 300 predictions at the longest spacing
    # carry x to the top of its range and y to the bottom, and a measurement
    # on the other side then clamps both innovations
    walk = 8
    cycle = stimulus.broadcast(cycle, model.Broadcast(0, 0, 0, 256, 65536, 0xFFFF, (0, 0),
                                                      (model.MASK32, model.MASK32)))
    cycle = stimulus.broadcast(cycle + 1, model.Broadcast(0, 0, 9, 0xFFFF, model.MASK32, 0xFFFF, (7, 7), (5, 5))) + 4
    cycle = stimulus.broadcast(cycle + 1, config_broadcast(config, walk, LAYERS - 1)) + 4
    steps = [model.Measurement(0, 0, 10, True), model.Measurement((1 << 17) - 1, -(1 << 17), 10, True)]
    steps += [model.Measurement()] * 300
    steps += [model.Measurement(-(1 << 17), (1 << 17) - 1, 10, True)]
    for index, step in enumerate(steps):
        layer = 0 if index == 0 else 9
        stimulus.put(cycle + 20 * index, index % 4, model.LaneWord(measurement_word(step, layer, 27, walk), ids[8], 2))
    cycle += 20 * len(steps) + 20
    stimulus.put(cycle, 1, measured_word(rng, LAYERS - 1, 27, walk, ids[8]))
    cycle += 100

    # Result buffer: as many results as it has entries wait with res_ready
    # low, and with two more the last two layer 35 words wait at the head
    # until results leave, so none is lost; err_clear then clears every bit
    # at once
    depth = model.RESULT_DEPTHS[timing.lanes]
    buffer_start = cycle
    for count, low in ((depth, 180), (depth + 2, 180)):
        ids = rng.sample(range(model.CLUSTER_IDS), count)
        tag = tags[count % 4 // 2]
        cycle = broadcast_layers(stimulus, config, tag, (0, LAYERS - 1), cycle) + 4
        first = cycle
        cycle = short_clusters(stimulus, rng, tag, list(range(count)), ids, cycle)
        stimulus.not_ready.update(range(first + 20, first + 20 + low))
        cycle += 200
    stimulus.clears.add(cycle)

    outcome = write_engine_case(context, "engine_depths", stimulus,
                                "staging FIFO, queue rings, cache wait and result buffer at and beyond their depths",
                                expect_errors=True)
    engine = outcome.engine
    print(f"  deepest ring fill {deepest} words, {notes}")
    held = [cycle for cycle in engine.held if cycle >= buffer_start]
    taken = [cycle for cycle, _, lost in outcome.results if cycle >= buffer_start and not lost]
    print(f"  result buffer: {len(taken)} results taken, layer 35 words held in {len(held)} cycles from "
          f"{held[0] if held else None} to {held[-1] if held else None}")
    assert len(engine.lost) == 2 and len(engine.dropped) >= 1
    assert held and len(taken) == 2 * depth + 2 and engine.buffer_peak == depth
    assert len(engine.expired) == 1 and engine.ring_peak[0] == model.RING_DEPTH
    assert engine.coverage["innovation clamped high"] and engine.coverage["innovation clamped low"]

# Threshold probes at the engine

def probe_nis(predicted, innovation, variance):
    total = min(max(predicted.p00 + variance, 1), model.MASK32)
    y, m = model.recip(total, 32)
    weight = model.sat_signed((innovation * y) >> m, 32)
    return min((innovation * weight) >> 8, model.MASK32)


# A measurement whose nis on one projection is exactly the target, with an
# innovation that points back towards 0 and none on the other projection
def exact_probe(rng, predicted, axis, target):
    sign = -1 if predicted[axis].position > 0 else 1
    other = predicted[1 - axis].position
    if not -(1 << 17) <= other < 1 << 17:
        return None
    for _ in range(4000):
        variance = rng.getrandbits(14)
        low, high = 0, 1 << 17
        while low < high:
            middle = (low + high) // 2
            if probe_nis(predicted[axis], sign * middle, variance) >= target:
                high = middle
            else:
                low = middle + 1
        if probe_nis(predicted[axis], sign * low, variance) != target:
            continue
        z = [0, 0]
        z[axis] = predicted[axis].position + sign * low
        z[1 - axis] = other
        if -(1 << 17) <= z[axis] < 1 << 17:
            return model.Measurement(z[0], z[1], variance, True)
    return None


# A cluster whose nis lies one below the threshold on every layer before its
# crossing layer, and at or one above it there; no crossing when cross is None
def probe_track(rng, broadcasts, cross, above, axis):
    measurements = [model.Measurement(rng.randint(-500, 500), rng.randint(-500, 500), rng.randint(50, 3000), True)]
    first = broadcasts[0]
    states = [model.initial_state(measurements[0].zx if index == 0 else measurements[0].zy,
                                  measurements[0].variance, first.init[index]) for index in range(2)]
    for layer in range(1, LAYERS):
        params = broadcasts[layer]
        predicted = [model.predict(states[index], params.spacing, params.spacing_sq, params.noise[index])
                     for index in range(2)]
        if cross is None or layer < cross:
            measurement = exact_probe(rng, predicted, axis, params.threshold - 1)
        elif layer == cross:
            measurement = exact_probe(rng, predicted, axis, params.threshold + int(above))
        else:
            measurement = model.Measurement(model.sat_signed(predicted[0].position + rng.randint(-60, 60), 18),
                                            model.sat_signed(predicted[1].position + rng.randint(-60, 60), 18),
                                            rng.randint(50, 3000), rng.random() < 0.85)
        if measurement is None:
            return None
        measurements.append(measurement)
        if measurement.measured:
            z = (measurement.zx, measurement.zy)
            states = [model.update(predicted[index], z[index], measurement.variance)[0] for index in range(2)]
        else:
            states = predicted
    return measurements


# Four events, one for each event parity and second tag bit, two of them in
# flight on each parity, the second 3 layers behind the first on the other
# half of the slots. The second one's broadcasts come after its words, which
# find the first event's layer in their entry and wait. Thresholds follow a
# pattern for each cache entry so that each bit takes both values among the
# layers of the entry, and every cluster probes them: nis one below on every
# layer up to its crossing layer, and at or one above there.
def case_engine_params(context):
    timing = context.timing
    rng = random.Random(8404)
    stimulus = EngineStimulus()
    start = engine_prelude(stimulus, rng) + 8
    layer_period = 80 * timing.stretch
    lag = 3
    tags = [12, 13, 14, 15]
    masks = [[rng.randrange(1, 1 << 16) for _ in range(8)] for _ in range(2)]
    broadcasts = {}
    for tag in tags:
        for layer in range(LAYERS):
            pattern = 0x5555 if (layer // 8) % 2 == 0 else 0xAAAA
            threshold = (pattern ^ masks[tag & 1][layer % 8]) or 1
            spacing = rng.randint(192, 1400)
            spacing_sq = spacing * spacing if tag < 14 else spacing * spacing + rng.randint(-(1 << 15), 1 << 15)
            broadcasts[tag, layer] = model.Broadcast(
                tag & 1, tag >> 1 & 1, layer, spacing, spacing_sq, threshold,
                (rng.randint(16, 600), rng.randint(16, 600)), (rng.randint(400, 6000), rng.randint(400, 6000)))

    # Crossing layers: in each event every entry of its parity once in each
    # of two blocks of eight layers, at the threshold in the first event of a
    # parity and one above it in the second; two clusters never cross
    events = {}
    crossings = {}
    for rank, tag in enumerate(tags):
        clusters = []
        ids = rng.sample(range(model.CLUSTER_IDS), 16)
        for index in range(16):
            block = index // 8 + 2 * (tag >> 1 & 1)
            cross = index % 8 + 8 * block or 32
            if index in (7, 15) and tag >> 1 & 1:
                cross = None
            axis = index % 2
            for _ in range(20):
                measurements = probe_track(rng, [broadcasts[tag, layer] for layer in range(LAYERS)], cross,
                                           above=bool(tag >> 1 & 1), axis=axis)
                if measurements is not None:
                    break
            else:
                raise RuntimeError(f"no probe track for tag {tag} cluster {index}")
            slot = index + 16 * (tag >> 1 & 1)
            clusters.append(EngineCluster(slot, ids[index], measurements, f"cross {cross}"))
            crossings[tag, ids[index]] = cross
        events[tag] = clusters

    for tag in tags:
        late = tag >> 1 & 1
        first = start + lag * layer_period * late
        for layer in range(LAYERS):
            base = first + layer * layer_period
            if late:
                stimulus.broadcast(base + 24, broadcasts[tag, layer])
            else:
                stimulus.broadcast(base - 3, broadcasts[tag, layer], latest=base)
            order = rng.sample(events[tag], len(events[tag]))
            for rank, cluster in enumerate(order):
                stimulus.put_free(base + 4 * rank + tag % 4, lane_word(cluster, layer, tag, rng))
    outcome = write_engine_case(context, "engine_params", stimulus,
                                "broadcasts of both parities and second tag bits, nis at and beside the thresholds")
    for _, word, _ in outcome.results:
        fields = model.decode_result(word)
        cross = crossings[fields.tag, fields.cluster]
        assert fields.start == (cross is not None) and (cross is None or fields.start_layer == cross), fields
    coverage = outcome.engine.coverage
    assert min(coverage[f"nis {text} the threshold"] for text in ("equal to", "one below", "one above")) > 0


# Send whole events of all their layers, one layer every layer_period cycles
# with its words two cycles apart in an order of its own, each layer
# broadcast just before its words
def place_events(stimulus, rng, events, broadcasts, starts, layer_period, layers=range(LAYERS), spacing=2):
    for (tag, clusters), first in zip(events, starts):
        for layer in layers:
            base = first + layer * layer_period
            stimulus.broadcast(base - 3, broadcasts[tag, layer], latest=base)
            order = rng.sample(clusters, len(clusters))
            for rank, cluster in enumerate(order):
                stimulus.put_free(base + spacing * rank, lane_word(cluster, layer, tag, rng))


def event_broadcasts(config, tags):
    return {(tag, layer): config_broadcast(config, tag, layer) for tag in tags for layer in range(LAYERS)}


# Hold res_ready low in stretches and let it flicker in between, keeping
# the result buffer at most full: it reaches its depth, and a result never
# meets a full buffer. Results are staged in cycles that res_ready does not
# move, so they come from a run with res_ready high.
def ready_pattern(stimulus, rng, staged, first, last, depth):
    count = 0
    cycle = first
    wanted = {}
    while cycle < last:
        kind = rng.random()
        length = rng.randint(20, 90) if kind < 0.5 else rng.randint(10, 40)
        for offset in range(length):
            if kind < 0.5:
                wanted[cycle + offset] = offset >= length - rng.randint(1, 3)
            else:
                wanted[cycle + offset] = rng.random() < 0.5
        cycle += length
    full = 0
    for cycle in range(first, last):
        ready = wanted.get(cycle, True)
        push = cycle in staged
        after = count + int(push) - int(ready and count > 0)
        if cycle + 1 in staged and after >= depth:
            ready = True
            after = count + int(push) - 1
        if not ready:
            stimulus.not_ready.add(cycle)
        count = after
        full += count == depth
    return full


# Cycles between the two events and the short clusters. With two lanes a low
# stretch can hold the events' last-layer words for result entries until
# the short clusters' broadcasts take their cache entries.
READY_GAP = {1: 0, 2: 80}


# Two events of both parities finish together, so the results of both rings
# meet in the buffer, then four events of short clusters; the collector holds
# res_ready low for stretches and lets it flicker in between
def case_engine_ready(context):
    timing = context.timing
    rng = random.Random(8505)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    stimulus = EngineStimulus()
    start = engine_prelude(stimulus, rng) + 8
    tags = next_tags(2, 2)
    events = [(tag, engine_event(rng, config, tag, model.ENGINE_SLOTS, chaos=6)) for tag in tags]
    broadcasts = event_broadcasts(config, next_tags(2, 6))
    layer_period = 75 * timing.stretch
    place_events(stimulus, rng, events, broadcasts, [start, start + 1], layer_period)
    cycle = start + LAYERS * layer_period + READY_GAP[timing.lanes]

    # Short clusters of all four tag values, opened four a cycle, each slot
    # from every lane in turn: every id table entry is written from each lane
    # while the other three lanes write other entries
    for turn in range(model.STREAMS):
        for tag in next_tags(4, 4):
            cycle = broadcast_layers(stimulus, config, tag, (0, LAYERS - 1), cycle)
            ids = rng.sample(range(model.CLUSTER_IDS), model.ENGINE_SLOTS)
            slots = [4 * group + (lane - turn) % 4 for group in range(8) for lane in range(4)]
            cycle = short_clusters(stimulus, rng, tag, slots, ids, cycle, per_cycle=4, gap=8)

    # Stage cycles with res_ready high, then the pattern around them
    probe = model.run_engine(stimulus.cycles(stimulus.end + ENGINE_DRAIN), timing.lanes)
    staged = {cycle - 1 for cycle, _, _ in probe.results}
    depth = model.RESULT_DEPTHS[timing.lanes]
    full = ready_pattern(stimulus, rng, staged, start, stimulus.end + 60, depth)
    outcome = write_engine_case(context, "engine_ready", stimulus,
                                "res_ready held low in stretches and flickering, the result buffer up to full")
    assert [word for _, word, _ in outcome.results] == [word for _, word, _ in probe.results]
    assert outcome.engine.buffer_peak == depth
    print(f"  result buffer full in {full} cycles")


# Words in every free lane of the two cycles before a reset, which fill the
# input register and the staging FIFO as the reset comes, and of the reset's
# own cycle, which the engine ignores, and broadcasts in the same cycles
def around_reset(stimulus, rng, words, reset, broadcast):
    for cycle in range(reset - 2, reset + 1):
        for lane in stimulus.free_lanes(cycle):
            tag, cluster = rng.choice(words)
            stimulus.put(cycle, lane, lane_word(cluster, LAYERS - 1, tag, rng))
        if cycle not in stimulus.broadcasts:
            stimulus.broadcasts[cycle] = broadcast


# Cycles from the first layer 35 burst, and from the start of the second
# events' layer 35, to the reset that meets a full loop. Two lanes issue the
# words twice as fast, so their loop empties sooner.
LOADED_RESET_A = {1: 72, 2: 48}
READY_LOW_A = {1: 12, 2: 6}
LOADED_RESET_B = {1: 41, 2: 37}
READY_LOW_B = {1: 12, 2: 7}


# Resets of one cycle, each in mid-traffic:
# - the first from the state that the changing inputs leave after power-up;
# - one while every slot of both parities holds a started cluster, the loop
#   and the queue are full of layer 35 words, results wait with res_ready
#   low and an error bit is set. Its words come in the first cycle after it:
#   every cache entry is probed with a word of the layer and second tag bit
#   that it held, broadcast only later, and every slot's first word after the
#   reset is not a layer 0 word, so it must find a cleared status. Layer 0
#   words lost in a full staging FIFO give the slots new ids.
# - one during the layer 35 words of two more events, with a word and a
#   broadcast in the first cycle after it, which start two new events.
def case_engine_reset(context):
    timing = context.timing
    rng = random.Random(8606)
    config = model.Config(layer_rows(rng), variance_table(), min_energy=16, timeout=timing.timeout)
    stimulus = EngineStimulus()
    start = engine_prelude(stimulus, rng, length=300, density=0.7) + 8
    layer_period = 75 * timing.stretch
    tags = next_tags(6, 6)
    broadcasts = event_broadcasts(config, tags)
    first = [(tags[k], engine_event(rng, config, tags[k], model.ENGINE_SLOTS, chaos=4)) for k in range(2)]
    place_events(stimulus, rng, first, broadcasts, [start, start + 1], layer_period, layers=range(9))

    # Layer 35 words of every slot in bursts, with the last layer in entry 3
    # of both parities, then the reset
    burst = start + 9 * layer_period
    for tag in tags[:2]:
        burst = stimulus.broadcast(burst, broadcasts[tag, LAYERS - 1]) + 1
    burst += 4
    words = [(tag, cluster) for tag, clusters in first for cluster in clusters]
    rng.shuffle(words)
    for rank, (tag, cluster) in enumerate(words):
        group = rank // 4
        stimulus.put(burst + group + 6 * (group // 5), rank % 4, lane_word(cluster, LAYERS - 1, tag, rng))
    reset_a = burst + LOADED_RESET_A[timing.lanes]
    stimulus.not_ready.update(range(reset_a - READY_LOW_A[timing.lanes], reset_a + 1))
    stimulus.reset(reset_a)
    around_reset(stimulus, rng, words, reset_a, broadcasts[tags[0], 3])

    # Probe the cache entries and the cleared status, one layer of each
    # residue a round: the words come first, the broadcasts 22 cycles later
    # with other parameters
    probe_layers = [8, 1, 2, LAYERS - 1, 4, 5, 6, 7]
    after = {}
    for tag in tags[:2]:
        for layer in range(LAYERS):
            changed = config.params(layer)
            after[tag, layer] = model.Broadcast(tag & 1, tag >> 1 & 1, layer, changed.spacing + 17,
                                                changed.spacing_sq + 1000, changed.threshold ^ 0x155,
                                                (changed.noise[0] + 33, changed.noise[1] + 5),
                                                (changed.init[0] * 3 // 2, changed.init[1] + 777))
    cycle = reset_a + 1
    for round_index, layer in enumerate(probe_layers):
        base = reset_a + 1 + 30 * round_index
        for parity, (tag, clusters) in enumerate(first):
            for rank in range(4):
                cluster = clusters[4 * round_index + rank]
                stimulus.put(base + rank // 2, 2 * parity + rank % 2, lane_word(cluster, layer, tag, rng))
            stimulus.broadcast(base + 22 + parity, after[tag, layer])
        cycle = base + 30

    # New ids from layer 0 words lost in a full staging FIFO, which fillers
    # without a measurement keep full. Four words a cycle gain three a
    # cycle after the first, so the fill takes one cycle more than a third
    # of the depth beyond four.
    flood = cycle + 40
    fill = -(-(model.STAGE_DEPTHS[timing.lanes] - 4) // 3) + 1
    for tag in tags[:2]:
        stimulus.broadcast(flood - 10 + (tag & 1), after[tag, 9])
    for offset in range(fill):
        for lane in range(4):
            tag = tags[lane % 2]
            stimulus.put(flood + offset, lane, model.LaneWord(
                model.encode_measurement(0, 0, 0, 9, rng.randrange(32), tag, measured=False)))
    openers = [(tag, cluster) for tag, clusters in first for cluster in clusters]
    rng.shuffle(openers)
    new_ids = {}
    for rank, (tag, cluster) in enumerate(openers):
        cycle = flood + fill + rank // 3
        new_ids[tag, cluster.slot] = rng.randrange(model.CLUSTER_IDS)
        data = measurement_word(cluster.measurements[0], 0, cluster.slot, tag)
        stimulus.put(cycle, 1 + rank % 3, model.LaneWord(data, new_ids[tag, cluster.slot], tag >> 2))
        if rank % 3 == 0:
            stimulus.put(cycle, 0, model.LaneWord(
                model.encode_measurement(0, 0, 0, 9, rng.randrange(32), tags[rank % 2], measured=False)))

    # Every slot goes on from layer 9 to 35
    rounds = cycle + 80
    for index, layer in enumerate(range(9, LAYERS)):
        base = rounds + index * layer_period
        for tag in tags[:2]:
            stimulus.broadcast(base - 3 + (tag & 1), after[tag, layer])
        order = rng.sample(words, len(words))
        for rank, (tag, cluster) in enumerate(order):
            stimulus.put_free(base + rank, lane_word(cluster, layer, tag, rng), lanes=(rank % 4,))
    cycle = rounds + (LAYERS - 9) * layer_period + 200

    # Two more events, a reset in their layer 35 words, two new events
    # from the first cycle after it
    second = [(tags[2 + k], engine_event(rng, config, tags[2 + k], 16, chaos=2)) for k in range(2)]
    short_period = 40 * timing.stretch
    place_events(stimulus, rng, second, broadcasts, [cycle, cycle + 1], short_period)
    reset_b = cycle + (LAYERS - 1) * short_period + LOADED_RESET_B[timing.lanes]
    stimulus.not_ready.update(range(reset_b - READY_LOW_B[timing.lanes], reset_b - 2))
    stimulus.reset(reset_b)
    around_reset(stimulus, rng, [(tag, cluster) for tag, clusters in second for cluster in clusters], reset_b,
                 broadcasts[tags[3], 0])
    third = [(tags[4 + k], engine_event(rng, config, tags[4 + k], 16, chaos=2)) for k in range(2)]
    place_events(stimulus, rng, third, broadcasts, [reset_b + 4, reset_b + 5], short_period)
    stimulus.broadcasts.pop(reset_b + 1, None)
    stimulus.broadcasts[reset_b + 1] = broadcasts[tags[4], 0]
    if reset_b + 1 not in stimulus.words:
        stimulus.put(reset_b + 1, 0, lane_word(third[0][1][0], 0, tags[4], rng))

    outcome = write_engine_case(context, "engine_reset", stimulus,
                                "resets of one cycle in mid-traffic, the first from a random state",
                                expect_errors=True)

    # Both resets in traffic meet a pass in every stage of the loop
    loads = dict(outcome.engine.reset_loads)
    print(f"  passes in the loop at the resets {loads}")
    assert loads[reset_a] == loads[reset_b] == model.LOOP_EDGES + 1, loads

    # Every layer 0 word of the flood is lost, and the results after it carry the ids of those words
    lost = [(word >> 56 & 31, word >> 61 & 3) for cycle, _, word in outcome.engine.lost
            if flood <= cycle < rounds and (word >> 50) & 63 == 0]
    assert len(lost) == len(openers), len(lost)
    later = [model.decode_result(word) for cycle, word, taken_out in outcome.results
             if rounds <= cycle < reset_b and not taken_out]
    later = [fields for fields in later if fields.tag in tags[:2]]
    assert len(later) == len(openers), len(later)
    for tag in tags[:2]:
        assert sorted(fields.cluster for fields in later if fields.tag == tag) == \
            sorted(new_ids[tag, cluster.slot] for other, clusters in first if other == tag for cluster in clusters)
    ids = {}
    for _, word, lost in outcome.results:
        fields = model.decode_result(word)
        if lost:
            continue
        ids.setdefault(fields.tag, set()).add(fields.cluster)
    print(f"  results by tag {[(tag, len(found)) for tag, found in sorted(ids.items())]}")


ENGINE_CASE_BUILDERS = {
    "engine_workload": case_engine_workload,
    "engine_slots": case_engine_slots,
    "engine_depths": case_engine_depths,
    "engine_params": case_engine_params,
    "engine_ready": case_engine_ready,
    "engine_reset": case_engine_reset,
}


# Re-read written engine cases

def read_engine_case(folder, name):
    meta = read_hex(folder / "meta.hex", name)
    words = read_hex(folder / "words.hex", name)
    params = read_hex(folder / "params.hex", name)
    control = read_hex(folder / "control.hex", name)
    expected = read_hex(folder / "expect.hex", name)
    length = meta[0]
    lanes = defaultdict(dict)
    for value in words:
        lanes[value >> 74][value >> 72 & 3] = model.LaneWord(value & ((1 << 64) - 1), value >> 64 & 63,
                                                             value >> 70 & 3)
    broadcasts = {}
    for value in params:
        fields = []
        for width in (32, 32, 32, 32, 16, 32, 16, 6, 1, 1):
            fields.append(value & ((1 << width) - 1))
            value >>= width
        init_y, init_x, noise_y, noise_x, threshold, spacing_sq, spacing, layer, tag1, parity = fields
        broadcasts[value] = model.Broadcast(parity, tag1, layer, spacing, spacing_sq, threshold, (noise_x, noise_y),
                                            (init_x, init_y))
    levels = []
    line = 0
    current = None
    for cycle in range(length):
        while line < len(control) and control[line] >> 8 == cycle:
            current = control[line] & 0xFF
            line += 1
        levels.append(current)
    cycles = [model.EngineCycle(words=tuple(lanes.get(cycle, {}).get(lane) for lane in range(model.STREAMS)),
                                broadcast=broadcasts.get(cycle), reset=bool(levels[cycle] >> 2 & 1),
                                err_clear=bool(levels[cycle] >> 1 & 1), res_ready=bool(levels[cycle] & 1))
              for cycle in range(length)]
    return meta, words, params, control, expected, cycles, levels


def check_engine_case(folder, name, timing, check):
    meta, words, params, control, expected, cycles, levels = read_engine_case(folder, name)
    check(f"{name}: eight meta words", len(meta) == 8)
    check(f"{name}: line counts match meta", meta[1:5] == [len(words), len(params), len(control), len(expected)])
    check(f"{name}: at most {ENGINE_MAX_LINES} lines in a file", max(meta[1:5]) <= ENGINE_MAX_LINES)
    check(f"{name}: lanes {meta[6]} as generated", meta[6] == timing.lanes)
    check(f"{name}: a control line for cycle 0", bool(control) and control[0] >> 8 == 0)
    resets = [cycle for cycle, value in enumerate(cycles) if value.reset]
    check(f"{name}: checked from the cycle after the first reset", bool(resets) and meta[5] == resets[0] + 1)
    check(f"{name}: every reset one cycle long", all(cycle + 1 not in resets for cycle in resets))

    # Results and outputs against a fresh model run
    outcome = model.run_engine(cycles, timing.lanes)
    results = [cycle << 128 | int(lost) << 127 | word for cycle, word, lost in outcome.results]
    check(f"{name}: {len(expected)} expected results match the model", results == expected)
    mismatched = 0
    for cycle, output in enumerate(outcome.outputs):
        valid, error = (0, 0) if output is None or cycle < meta[5] else (int(output[0]), output[2])
        mismatched += levels[cycle] >> 3 != (error << 1 | valid)
    check(f"{name}: res_valid and error of every cycle match the model", mismatched == 0, f"{mismatched} cycles")
    tail = [output for output in outcome.outputs[-ENGINE_DRAIN // 2:] if output is not None and output[0]]
    check(f"{name}: the engine ends idle", not tail and not outcome.engine.buffer)
    size = sum((folder / file).stat().st_size for file in ENGINE_FILES)
    print(f"  {name}: {meta[0]} cycles, {len(words)} words, {len(params)} broadcasts, {len(resets)} resets, "
          f"{len(expected)} results, {size} bytes")
    return size


def check_engine_cases(output, names, timing, check):
    total = 0
    for name in names:
        folder = output / name
        present = all((folder / file).is_file() for file in ENGINE_FILES)
        check(f"{name}: {len(ENGINE_FILES)} files present", present)
        if present:
            total += check_engine_case(folder, name, timing, check)
    if set(names) == set(ENGINE_CASE_BUILDERS):
        check(f"all engine cases together {total} bytes, below {ENGINE_MAX_BYTES}", total < ENGINE_MAX_BYTES)


def buffer_names(timing):
    return [name for name in BUFFER_CASES if timing.lanes == 2 or name not in TWO_LANE_CASES]


def main():
    builders = CASE_BUILDERS | BUFFER_CASES | ENGINE_CASE_BUILDERS
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write, all by default: " + " ".join(builders))
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=model.LANES,
                        help="update lanes of every engine (default %(default)s)")
    parser.add_argument("--output", type=Path, default=CASES, help="folder of the case folders (default tests/cases)")
    parser.add_argument("--check-only", action="store_true", help="re-read the written cases without writing")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in builders]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")
    timing = Timing(arguments.lanes)
    if timing.lanes == 1 and set(arguments.cases) & TWO_LANE_CASES:
        parser.error(f"{' '.join(sorted(set(arguments.cases) & TWO_LANE_CASES))} needs two lanes")
    names = arguments.cases or [name for name in builders if timing.lanes == 2 or name not in TWO_LANE_CASES]
    context = Context(timing, arguments.output.resolve())
    if not arguments.check_only:
        for name in names:
            builders[name](context)
    top_names = [name for name in names if name in CASE_BUILDERS or name in BUFFER_CASES]
    engine_names = [name for name in names if name in ENGINE_CASE_BUILDERS]
    return 0 if check_cases(context.output, top_names, engine_names, context.timing) else 1


if __name__ == "__main__":
    sys.exit(main())
