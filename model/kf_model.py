# Arborvitae-KF reference model

from collections import Counter
from dataclasses import dataclass, field, replace

LAYERS = 36
ENGINES = 4
STREAMS = 4
CLUSTER_IDS = 64
TAGS = 16
STAGING_DEPTH = 16
LANES = 1

SEED_TABLE = tuple((1 << 31) // (32768 + 512 * index + 256) for index in range(64))

MASK32 = (1 << 32) - 1

RESET_MIN_ENERGY = 0x0001
RESET_TIMEOUT = 0x0C00


# Integer helpers

def sat_signed(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def sat_unsigned(value, width):
    return min(max(value, 0), (1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# Reciprocal

# Approximate 1/value by y * 2^-(16 + m)
def recip(value, width):
    if value < 1 or value >= 1 << width:
        raise ValueError(f"reciprocal operand {value} out of range for {width} bits")
    m = value.bit_length() - 1
    mantissa = (value << (width - 1 - m)) >> (width - 16)
    seed = SEED_TABLE[(mantissa >> 9) & 63]
    error = (1 << 32) - mantissa * seed
    y = (seed * error) >> 31
    return y, m


# Barycenter

@dataclass(frozen=True)
class Measurement:
    zx: int = 0
    zy: int = 0
    variance: int = 0
    measured: bool = False
    energy_bin: int = -1


def energy_bin(energy):
    m = energy.bit_length() - 1
    return 4 * m + (((energy << (15 - m)) >> 13) & 3)


def bary(energy, sum_x, sum_y, min_energy, variance_table, coverage=None):
    if energy == 0 or energy < min_energy:
        return Measurement()
    y, m = recip(energy, 16)
    raw_x = (sum_x * y) >> (12 + m)
    raw_y = (sum_y * y) >> (12 + m)
    zx = sat_signed(raw_x, 18)
    zy = sat_signed(raw_y, 18)
    if coverage is not None and (zx != raw_x or zy != raw_y):
        coverage["measurement clamped to s18"] += 1
    index = energy_bin(energy)
    return Measurement(zx, zy, variance_table[index] & 0x3FFF, True, index)


# Layer parameters

@dataclass(frozen=True)
class LayerParams:
    spacing: int
    threshold: int
    noise: tuple
    init: tuple

    @property
    def spacing_sq(self):
        return self.spacing * self.spacing


def layer_params(row):
    return LayerParams(
        spacing=row[0] & 0xFFFF,
        threshold=(row[0] >> 16) & 0xFFFF,
        noise=(row[1] & MASK32, row[2] & MASK32),
        init=(row[3] & MASK32, row[4] & MASK32),
    )


# Filter

@dataclass(frozen=True)
class State:
    position: int
    slope: int
    p00: int
    p01: int
    p11: int


def predict(state, spacing, spacing_sq, noise):
    position = sat_signed(state.position + ((state.slope * spacing) >> 24), 32)
    p01 = sat_signed(state.p01 + ((state.p11 * spacing) >> 8), 32)
    p00 = sat_unsigned(state.p00 + ((state.p01 * spacing) >> 7) + ((state.p11 * spacing_sq) >> 16), 32)
    p11 = sat_unsigned(state.p11 + noise, 32)
    return State(position, state.slope, p00, p01, p11)


def update(predicted, z, variance, coverage=None):
    innovation = sat_signed(z - predicted.position, 32)
    total = predicted.p00 + variance
    s = min(max(total, 1), MASK32)
    y, m = recip(s, 32)

    raw_k0 = (predicted.p00 * y) >> m
    k0 = min(raw_k0, 65536)
    k1 = sat_signed((predicted.p01 * y) >> m, 32)
    w = sat_signed((innovation * y) >> m, 32)

    position = sat_signed(predicted.position + ((k0 * innovation) >> 16), 32)
    slope = sat_signed(predicted.slope + k1 * innovation, 32)
    p00 = sat_unsigned(predicted.p00 - ((k0 * predicted.p00) >> 16), 32)
    p01 = sat_signed(predicted.p01 - ((k0 * predicted.p01) >> 16), 32)
    p11 = sat_unsigned(predicted.p11 - ((k1 * predicted.p01) >> 16), 32)
    raw_nis = (innovation * w) >> 8
    nis = min(raw_nis, MASK32)

    if coverage is not None:
        if total < 1:
            coverage["S clamped to one LSB"] += 1
        if raw_k0 > 65536:
            coverage["K0 clamped"] += 1
        if raw_nis > MASK32:
            coverage["nis clamped"] += 1
        if slope != predicted.slope + k1 * innovation:
            coverage["slope state saturated"] += 1
    return State(position, slope, p00, p01, p11), nis


def initial_state(z, variance, p11_init):
    return State(z, 0, variance, 0, p11_init)


# Cluster fit

class ClusterFit:
    def __init__(self):
        self.initialized = False
        self.states = [None, None]
        self.start = False
        self.start_layer = 0
        self.measured = 0
        self.finished = False

    def step(self, layer, measurement, params, coverage=None):
        if layer == LAYERS - 1:
            self.finished = True

        # Advance an unmeasured layer
        if not measurement.measured:
            if self.initialized:
                self.states = [
                    predict(self.states[axis], params.spacing, params.spacing_sq, params.noise[axis])
                    for axis in range(2)
                ]
            return

        # Initialize on the first measured layer
        self.measured += 1
        z = (measurement.zx, measurement.zy)
        if not self.initialized:
            self.states = [initial_state(z[axis], measurement.variance, params.init[axis]) for axis in range(2)]
            self.initialized = True
            if coverage is not None and layer > 0:
                coverage["initialized after layer 0"] += 1
            return

        # Update both projections
        crossed = []
        for axis in range(2):
            predicted = predict(self.states[axis], params.spacing, params.spacing_sq, params.noise[axis])
            self.states[axis], nis = update(predicted, z[axis], measurement.variance, coverage)
            crossed.append(nis >= params.threshold)

        # Keep the first threshold crossing
        if any(crossed):
            if not self.start:
                self.start = True
                self.start_layer = layer
                if coverage is not None:
                    coverage["start flag set"] += 1
                    if not crossed[0]:
                        coverage["start flag set by y alone"] += 1
            elif coverage is not None:
                coverage["later crossing ignored"] += 1

    def fields(self):
        if not self.initialized:
            return ResultFields(no_measurement=True)
        values = []
        saturated = False
        for axis in range(2):
            position = self.states[axis].position
            slope = self.states[axis].slope >> 8
            for value in (position, slope):
                clamped = sat_signed(value, 25)
                saturated |= clamped != value
                values.append(clamped)
        return ResultFields(
            x_position=values[0],
            x_slope=values[1],
            y_position=values[2],
            y_slope=values[3],
            start=self.start,
            start_layer=self.start_layer,
            saturated=saturated,
            measured=self.measured,
        )


# Result word

@dataclass
class ResultFields:
    x_position: int = 0
    x_slope: int = 0
    y_position: int = 0
    y_slope: int = 0
    start_layer: int = 0
    start: bool = False
    no_measurement: bool = False
    missing: bool = False
    saturated: bool = False
    measured: int = 0
    cluster: int = 0
    tag: int = 0
    engine: int = 0


RESULT_LAYOUT = (
    ("x_position", 0, 25),
    ("x_slope", 25, 25),
    ("y_position", 50, 25),
    ("y_slope", 75, 25),
    ("start_layer", 100, 6),
    ("start", 106, 1),
    ("no_measurement", 107, 1),
    ("missing", 108, 1),
    ("saturated", 109, 1),
    ("measured", 110, 6),
    ("cluster", 116, 6),
    ("tag", 122, 4),
    ("engine", 126, 2),
)

SIGNED_RESULT_FIELDS = ("x_position", "x_slope", "y_position", "y_slope")


def encode_result(fields):
    word = 0
    for name, low, width in RESULT_LAYOUT:
        word |= (int(getattr(fields, name)) & ((1 << width) - 1)) << low
    return word


def decode_result(word):
    fields = ResultFields()
    for name, low, width in RESULT_LAYOUT:
        value = (word >> low) & ((1 << width) - 1)
        if name in SIGNED_RESULT_FIELDS:
            value = to_signed(value, width)
        elif width == 1:
            value = bool(value)
        setattr(fields, name, value)
    return fields


# Input word

@dataclass(frozen=True)
class InputWord:
    tag: int
    cluster: int
    layer: int
    energy: int
    sum_x: int
    sum_y: int


def encode_word(word):
    return (
        (word.tag & 0xF) << 76
        | (word.cluster & 0x3F) << 70
        | (word.layer & 0x3F) << 64
        | (word.energy & 0xFFFF) << 48
        | (word.sum_x & 0xFFFFFF) << 24
        | (word.sum_y & 0xFFFFFF)
    )


def decode_word(value):
    return InputWord(
        tag=(value >> 76) & 0xF,
        cluster=(value >> 70) & 0x3F,
        layer=(value >> 64) & 0x3F,
        energy=(value >> 48) & 0xFFFF,
        sum_x=to_signed(value >> 24, 24),
        sum_y=to_signed(value, 24),
    )


# Configuration

@dataclass
class Config:
    layer_rows: dict
    variance: list
    min_energy: int = 1
    timeout: int = 0x0C00

    def params(self, layer):
        return layer_params(self.layer_rows.get(layer, [0] * 8))

    def axi_writes(self):
        writes = []
        for row in sorted(self.layer_rows):
            for index, value in enumerate(self.layer_rows[row]):
                writes.append((0x800 + 32 * row + 4 * index, value & MASK32))
        for index, value in enumerate(self.variance):
            writes.append((0x100 + 4 * index, value & 0x3FFF))
        writes.append((0x008, self.min_energy & 0xFFFF))
        writes.append((0x00C, self.timeout & 0xFFFF))
        return writes


# Distributor, engines and collector

@dataclass
class Entry:
    engine: int
    slot: int
    next_layer: int
    fit: ClusterFit


@dataclass
class Event:
    tag: int
    first_cycle: int
    entries: dict = field(default_factory=dict)
    counts: list = field(default_factory=lambda: [0] * ENGINES)
    closed: bool = False


@dataclass
class Cycle:
    reset: bool = False
    words: tuple = (None, None, None, None)


@dataclass
class Outcome:
    results: list
    dropped: int
    timeouts: int
    events: int
    status: int
    event_records: list
    coverage: Counter
    staging_peak: list
    backlog_peak: list
    last_reset_end: int


class TopModel:
    def __init__(self, config, lanes=LANES):
        self.config = config
        self.lanes = lanes
        self.params = [config.params(layer) for layer in range(LAYERS)]
        self.coverage = Counter()
        self.last_reset_end = 0
        self.clear()

    def clear(self):
        self.dropped = 0
        self.status = 0
        self.discard_phase = "first"
        self.first_tag = None
        self.discarded_tag = None
        self.open_events = [None, None]
        self.events = []
        self.staging = [0] * ENGINES
        self.staging_peak = [0] * ENGINES
        self.backlog = [0] * ENGINES
        self.backlog_peak = [0] * ENGINES

    def drop(self, reason):
        self.dropped = min(self.dropped + 1, 0xFFFF)
        self.coverage[f"dropped: {reason}"] += 1

    def discard(self, word):
        if self.discard_phase == "first":
            if word.layer == 0:
                self.first_tag = word.tag
                self.discard_phase = "next"
            self.coverage["discarded after reset"] += 1
            return True
        if self.discard_phase == "next":
            if word.layer == 0 and word.tag == (self.first_tag + 1) % TAGS:
                self.discard_phase = None
                self.discarded_tag = self.first_tag
                return False
            self.coverage["discarded after reset"] += 1
            return True

        # The event of the first layer 0 word stays discarded whole
        if self.discarded_tag is not None and word.tag == self.discarded_tag:
            self.coverage["discarded after reset"] += 1
            return True
        return False

    def start_event(self, word, parity, cycle):
        other = self.open_events[1 - parity]
        if other is not None:
            other.closed = True
        event = Event(tag=word.tag, first_cycle=cycle)
        self.events.append(event)
        self.open_events[parity] = event
        if self.discarded_tag is not None and self.discarded_tag & 1 == parity:
            self.discarded_tag = None
        return event

    def accept(self, word, cycle):
        if self.discard(word):
            return None
        parity = word.tag & 1
        event = self.open_events[parity]

        # Open a cluster on a layer 0 word
        if word.layer == 0:
            if event is None or event.tag != word.tag:
                event = self.start_event(word, parity, cycle)
            if word.cluster in event.entries:
                self.drop("second layer 0 word")
                return None
            engine = min(range(ENGINES), key=lambda index: (event.counts[index], index))
            entry = Entry(engine=engine, slot=event.counts[engine], next_layer=0, fit=ClusterFit())
            event.counts[engine] += 1
            event.entries[word.cluster] = entry
        else:
            if event is None or event.tag != word.tag:
                self.drop("tag not open")
                return None
            entry = event.entries.get(word.cluster)
            if entry is None:
                self.drop("unknown cluster")
                return None
            if entry.next_layer != word.layer:
                self.drop("wrong layer")
                return None

        # Run the fit for the accepted word
        entry.next_layer = word.layer + 1
        measurement = bary(word.energy, word.sum_x, word.sum_y, self.config.min_energy,
                           self.config.variance, self.coverage)
        if word.energy == 0:
            self.coverage["energy 0"] += 1
            if word.layer == 0:
                self.coverage["energy 0 at layer 0"] += 1
        elif not measurement.measured:
            self.coverage["energy below MIN_ENERGY"] += 1
        entry.fit.step(word.layer, measurement, self.params[word.layer], self.coverage)
        return entry.engine

    def cycle(self, index, cycle):
        if cycle.reset:
            self.clear()

            # Return the registers to their reset values; the layer table SRAM keeps its rows
            self.config = replace(self.config, variance=[0] * len(self.config.variance),
                                  min_energy=RESET_MIN_ENERGY, timeout=RESET_TIMEOUT)
            self.last_reset_end = index + 1
            return
        arrivals = [0] * ENGINES
        for value in cycle.words:
            if value is None:
                continue
            engine = self.accept(decode_word(value), index)
            if engine is not None:
                arrivals[engine] += 1
        if max(arrivals) >= 2:
            self.coverage[f"cycles with {max(arrivals)} words onto one engine"] += 1

        # Track the staging FIFO, four in and one out a cycle. Only a word
        # held before the cycle moves on, so a burst into an empty FIFO
        # keeps all its words for one cycle.
        for engine in range(ENGINES):
            held = self.staging[engine]
            level = held + arrivals[engine]
            if level > STAGING_DEPTH:
                self.status |= 1 << (4 * engine)
                self.coverage[f"staging FIFO full at engine {engine}"] += level - STAGING_DEPTH
                level = STAGING_DEPTH
            self.staging_peak[engine] = max(self.staging_peak[engine], level)
            self.staging[engine] = level - 1 if held else level

        # Estimate the words waiting in an engine, counted in half words
        # because one lane issues the two halves of a word in two cycles
        for engine in range(ENGINES):
            level = self.backlog[engine] + 2 * arrivals[engine]
            self.backlog_peak[engine] = max(self.backlog_peak[engine], (level + 1) // 2)
            self.backlog[engine] = max(level - self.lanes, 0)

    def finish(self):
        results = []
        timeouts = 0
        records = []
        for event in self.events:
            missing = 0
            for cluster in sorted(event.entries):
                entry = event.entries[cluster]
                if entry.fit.finished:
                    fields = entry.fit.fields()
                    fields.engine = entry.engine
                    if fields.saturated:
                        self.coverage["saturated result"] += 1
                    if fields.no_measurement:
                        self.coverage["cluster without measurement"] += 1
                else:
                    fields = ResultFields(missing=True)
                    missing += 1
                fields.cluster = cluster
                fields.tag = event.tag
                results.append(encode_result(fields))
            if missing:
                timeouts = min(timeouts + 1, 0xFFFF)
            records.append({"tag": event.tag, "first_cycle": event.first_cycle,
                            "clusters": len(event.entries), "missing": missing})
        return Outcome(
            results=results,
            dropped=self.dropped,
            timeouts=timeouts,
            events=len(self.events) & 0xFFFF,
            status=self.status,
            event_records=records,
            coverage=self.coverage,
            staging_peak=list(self.staging_peak),
            backlog_peak=list(self.backlog_peak),
            last_reset_end=self.last_reset_end,
        )


def run(config, cycles, lanes=LANES):
    top = TopModel(config, lanes)
    for index, cycle in enumerate(cycles):
        top.cycle(index, cycle)
    return top.finish()
