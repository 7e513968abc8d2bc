# Arborvitae-KF reference model

from collections import Counter
from dataclasses import dataclass, field, replace

LAYERS = 36
ENGINES = 4
STREAMS = 4
CLUSTER_IDS = 64
TAGS = 16
LANES = 1

# Staging FIFO words and result buffer entries of every engine, by update lanes
STAGE_DEPTHS = {1: 16, 2: 32}
RESULT_DEPTHS = {1: 16, 2: 24}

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
        if innovation != z - predicted.position:
            coverage["innovation clamped " + ("high" if innovation > 0 else "low")] += 1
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
    last_cycle: int = -1


@dataclass
class Event:
    tag: int
    first_cycle: int
    entries: dict = field(default_factory=dict)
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
    staging_lost: list
    backlog_peak: list
    last_reset_end: int


# The staging estimate is a FIFO of the build's depth that passes one word a
# cycle to the queue. A word that it loses sets STATUS, but its update stays
# in the fit, so a case that loses words must give them no measurement.
class TopModel:
    def __init__(self, config, lanes=LANES):
        self.config = config
        self.lanes = lanes
        self.stage_depth = STAGE_DEPTHS[lanes]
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
        self.next_engine = [0, 0]
        self.events = []
        self.staging = [0] * ENGINES
        self.staging_peak = [0] * ENGINES
        self.staging_lost = [0] * ENGINES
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

        # Go on from the other parity's next engine
        self.next_engine[parity] = self.next_engine[1 - parity]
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

            # Take the parity's next engine, and the engine's next slot of the event
            engine = self.next_engine[parity]
            entry = Entry(engine=engine, slot=len(event.entries) // ENGINES, next_layer=0, fit=ClusterFit())
            self.next_engine[parity] = (engine + 1) % ENGINES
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
        entry.last_cycle = cycle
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
            if level > self.stage_depth:
                self.status |= 1 << (4 * engine)
                self.staging_lost[engine] += level - self.stage_depth
                self.coverage[f"staging FIFO full at engine {engine}"] += level - self.stage_depth
                level = self.stage_depth
            self.staging_peak[engine] = max(self.staging_peak[engine], level)
            self.staging[engine] = level - 1 if held else level

        # Estimate the words waiting in an engine, counted in half words
        # because one lane issues the two halves of a word in two cycles
        for engine in range(ENGINES):
            level = self.backlog[engine] + 2 * arrivals[engine]
            self.backlog_peak[engine] = max(self.backlog_peak[engine], (level + 1) // 2)
            self.backlog[engine] = max(level - self.lanes, 0)

    # An event leaves once complete, at its timeout, or at the latest when
    # the next event whose tag has the same two low bits starts, whichever
    # comes first. With consecutive tags that is the fourth event after it.
    def deadline(self, index):
        event = self.events[index]
        latest = event.first_cycle + self.config.timeout
        for later in self.events[index + 1:]:
            if later.tag & 3 == event.tag & 3:
                latest = min(latest, later.first_cycle)
                break
        return latest

    def finish(self):
        results = []
        timeouts = 0
        records = []
        for index, event in enumerate(self.events):
            missing = 0
            deadline = self.deadline(index)
            last_finish = None
            for cluster in sorted(event.entries):
                entry = event.entries[cluster]
                if entry.fit.finished and entry.last_cycle < deadline:
                    last_finish = entry.last_cycle if last_finish is None else max(last_finish, entry.last_cycle)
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
                            "clusters": len(event.entries), "missing": missing, "deadline": deadline,
                            "last_finish": last_finish})
        return Outcome(
            results=results,
            dropped=self.dropped,
            timeouts=timeouts,
            events=len(self.events) & 0xFFFF,
            status=self.status,
            event_records=records,
            coverage=self.coverage,
            staging_peak=list(self.staging_peak),
            staging_lost=list(self.staging_lost),
            backlog_peak=list(self.backlog_peak),
            last_reset_end=self.last_reset_end,
        )


def run(config, cycles, lanes=LANES):
    top = TopModel(config, lanes)
    for index, cycle in enumerate(cycles):
        top.cycle(index, cycle)
    return top.finish()


# Engine

# One kf_engine at its ports, cycle by cycle: an input register, the staging
# FIFO, one ring of 64 words for each event parity with two head words each,
# the issue stage with its busy bits and parameter cache, the 15-cycle loop
# and the result buffer with its reservations. A model cycle is one clock
# cycle. Its inputs are those driven during the cycle, its outputs those seen
# before its closing edge.

ENGINE_SLOTS = 32
RING_DEPTH = 64
CACHE_ENTRIES = 16
CACHE_WAIT = 64
LOOP_EDGES = 15
LAST_LAYER = LAYERS - 1
ENGINE_RESULT_MASK = (1 << 126) - 1

filter_update = update


@dataclass(frozen=True)
class Broadcast:
    parity: int
    tag1: int
    layer: int
    spacing: int
    spacing_sq: int
    threshold: int
    noise: tuple
    init: tuple

    @property
    def index(self):
        return (self.parity & 1) << 3 | (self.layer & 7)

    @property
    def key(self):
        return (self.tag1 & 1) << 6 | (self.layer & 63)


def broadcast_from(params, parity, tag1, layer, spacing_sq=None):
    return Broadcast(parity & 1, tag1 & 1, layer, params.spacing & 0xFFFF,
                     (params.spacing_sq if spacing_sq is None else spacing_sq) & MASK32, params.threshold & 0xFFFF,
                     tuple(value & MASK32 for value in params.noise), tuple(value & MASK32 for value in params.init))


def encode_measurement(zx, zy, variance, layer, slot, tag, measured=True):
    return ((zx & 0x3FFFF) | (zy & 0x3FFFF) << 18 | (variance & 0x3FFF) << 36 | (layer & 63) << 50
            | (slot & 31) << 56 | (tag & 3) << 61 | (0 if measured else 1) << 63)


# A lane's word: the measurement word, and the cluster id and high tag bits
# that go with it (read by the engine for layer 0 words only)
@dataclass(frozen=True)
class LaneWord:
    data: int
    cluster: int = 0
    tag_high: int = 0


@dataclass
class EngineCycle:
    words: tuple = (None, None, None, None)
    broadcast: object = None
    reset: bool = False
    err_clear: bool = False
    res_ready: bool = True


@dataclass(frozen=True)
class SlotStatus:
    initialized: bool = False
    start: bool = False
    start_layer: int = 0
    count: int = 0


# One pass through the loop: the x or y half of a word with one lane, the
# whole word with two
@dataclass
class Pass:
    second: bool
    layer: int
    address: int
    tag: int
    measured: bool
    write: bool
    first: bool
    last: bool
    outputs: dict
    crossed: bool


class EngineModel:
    def __init__(self, lanes=LANES):
        if lanes not in (1, 2):
            raise ValueError(f"{lanes} lanes")
        self.lanes = lanes
        self.stage_depth = STAGE_DEPTHS[lanes]
        self.result_depth = RESULT_DEPTHS[lanes]
        self.coverage = Counter()
        self.lost = []
        self.dropped = []
        self.expired = []
        self.held = []
        self.discarded = []
        self.reset_loads = []
        self.read_gaps = Counter()
        self.ring_peak = [0, 0]
        self.staging_peak = 0
        self.buffer_peak = 0
        self.reserved_peak = 0
        self.started = False

        # Storage without a reset: the id table, the regfiles and the data
        # registers beside the valid bits. None stands for a value that no
        # input has set.
        self.id_table = [None] * 128
        self.id_pending = [None] * 4
        self.queue_ram = [None] * 128
        self.state_ram = [[None, None] for _ in range(64)]
        self.cache_key = [None] * CACHE_ENTRIES
        self.cache_params = [None] * CACHE_ENTRIES
        self.in_word = [None] * 4
        self.broadcast_data = None
        self.queue_read_data = None
        self.head_data = [None] * 4
        self.issue_ring = 0
        self.issue_word = None
        self.update = None
        self.status_initialized = False
        self.state_read = [None, None]
        self.x_capture = None
        self.staged_word = None
        self.clear()

    # The registers that the reset clears
    def clear(self):
        self.in_valid = [False] * 4
        self.broadcast_valid = False
        self.cache_valid = [False] * CACHE_ENTRIES
        self.stage = []
        self.ring_write = [0, 0]
        self.ring_read = [0, 0]
        self.arriving = [False, False]
        self.last_read_ring = 0
        self.head_valid = [False] * 4
        self.head_wait = [0] * 4
        self.issue_valid = False
        self.issue_pass = False
        self.last_ring = 0
        self.busy = [False] * 64
        self.last_read = {}
        self.update_valid = False
        self.pipe = [None] * (LOOP_EDGES - 1)
        self.status = [SlotStatus()] * 64
        self.staged_valid = False
        self.buffer = []
        self.reserved = 0
        self.queue_error = 0
        self.cache_error = False

    # Bit 3, once the result buffer overflow, reads 0
    def error(self):
        return int(self.cache_error) << 2 | self.queue_error

    def ring_count(self, ring):
        return (self.ring_write[ring] - self.ring_read[ring]) & 127

    # The id table takes every layer 0 word of an enabled lane one cycle after
    # the word is registered, whether or not the staging FIFO has room for it
    def write_ids(self, cycle):
        for pending in self.id_pending:
            if pending is not None:
                self.id_table[pending[0]] = pending[1]
        self.id_pending = [None] * 4
        if cycle.reset:
            return
        for k, word in enumerate(cycle.words):
            if word is not None and (word.data >> 50) & 63 == 0:
                index = ((word.data >> 61) & 3) << 5 | ((word.data >> 56) & 31)
                self.id_pending[k] = (index, (word.tag_high & 3, word.cluster & 63))

    # One lane pass of the filter on the state read for it
    def lane(self, stage, initialized, state, axis):
        measured = stage["measured"]
        params = stage["params"]
        if not measured and not initialized:
            return None, False
        if params is None:
            raise RuntimeError(f"slot {stage['address']} layer {stage['layer']} issued with parameters "
                               "that no broadcast set")
        z = stage["z"][axis]
        if not initialized:
            return initial_state(z, stage["variance"], params.init[axis]), False
        if state is None:
            raise RuntimeError(f"slot {stage['address']} read before its state was written")
        predicted = predict(state, params.spacing, params.spacing_sq, params.noise[axis])
        if not measured:
            return predicted, False
        new, nis = filter_update(predicted, z, stage["variance"], self.coverage)
        for offset, text in ((0, "equal to"), (-1, "one below"), (1, "one above")):
            if nis == params.threshold + offset:
                self.coverage[f"nis {text} the threshold"] += 1
        return new, nis >= params.threshold

    def result_word(self, status, back):
        x_state = self.x_capture if self.lanes == 1 else back.outputs.get(0)
        y_state = back.outputs.get(1)
        entry = self.id_table[back.tag << 5 | (back.address & 31)]
        if entry is None:
            raise RuntimeError(f"result of slot {back.address} with tag bits {back.tag} from an id entry "
                               "that no layer 0 word wrote")
        fields = ResultFields(start_layer=status.start_layer, start=status.start,
                              no_measurement=not status.initialized, measured=status.count,
                              cluster=entry[1], tag=entry[0] << 2 | back.tag)
        if status.initialized:
            positions = [x_state.position, y_state.position]
            fields.x_position, fields.y_position = (sat_signed(value, 25) for value in positions)
            fields.x_slope = x_state.slope >> 8
            fields.y_slope = y_state.slope >> 8
            fields.saturated = [fields.x_position, fields.y_position] != positions
            if fields.saturated:
                self.coverage["saturated result"] += 1
            if fields.start:
                self.coverage["result with the start flag"] += 1
        else:
            self.coverage["result without measurement"] += 1
        return encode_result(fields) & ENGINE_RESULT_MASK

    # Run one cycle; return the outputs seen in it, (res_valid, res_data,
    # error), or None before the first reset
    def cycle(self, index, cycle):
        if not self.started:
            self.write_ids(cycle)
            if cycle.reset:
                self.started = True
                self.clear()
            return None
        lanes = self.lanes

        # Passes in the loop as a reset comes, the issue and update stages
        # included: 16 when it is full
        if cycle.reset:
            self.reset_loads.append((index, int(self.issue_valid) + int(self.update_valid)
                                     + sum(stage is not None for stage in self.pipe)))
        res_valid = bool(self.buffer)
        output = (res_valid, self.buffer[0] if res_valid else None, self.error())
        pop = res_valid and cycle.res_ready

        # Staging FIFO: the valid lanes in lane order, as far as there is room
        free = self.stage_depth - len(self.stage)
        accepted = []
        lost = False
        rank = 0
        for k in range(4):
            if self.in_valid[k]:
                if rank < free:
                    accepted.append(self.in_word[k])
                else:
                    lost = True
                    self.lost.append((index, k, self.in_word[k]))
                rank += 1
        stage_pop = bool(self.stage)
        stage_head = self.stage[0] if stage_pop else None
        head_ring = (stage_head >> 61) & 1 if stage_pop else 0
        counts = [self.ring_count(0), self.ring_count(1)]
        queue_write = stage_pop and counts[head_ring] < RING_DEPTH
        ring_overflow = stage_pop and counts[head_ring] >= RING_DEPTH
        if ring_overflow:
            self.dropped.append((index, stage_head))

        # Issue: the four head words
        read_address = None
        if self.issue_word is not None:
            read_address = self.issue_ring << 5 | ((self.issue_word >> 56) & 31)

        # Cycles between two state reads of one slot, first passes only
        if self.issue_valid and not self.issue_pass:
            if read_address in self.last_read:
                self.read_gaps[index - self.last_read[read_address]] += 1
            self.last_read[read_address] = index
        # A last-layer word also needs a result entry that no issued
        # last-layer word has reserved
        room = self.reserved != self.result_depth
        hit = [False] * 4
        ready = [False] * 4
        waiting = [False] * 4
        last_layer = [False] * 4
        held = False
        for h in range(4):
            if not self.head_valid[h]:
                continue
            word = self.head_data[h]
            slot = (word >> 56) & 31
            layer = (word >> 50) & 63
            address = (h // 2) << 5 | slot
            entry = (h // 2) << 3 | (layer & 7)
            hit[h] = self.cache_valid[entry] and self.cache_key[entry] == (((word >> 62) & 1) << 6 | layer)
            slot_busy = self.busy[address] or (self.issue_valid and read_address == address)
            behind_same = h % 2 == 1 and self.head_valid[h ^ 1] and (self.head_data[h ^ 1] >> 56) & 31 == slot
            waiting[h] = not hit[h]
            expired = self.head_wait[h] >= CACHE_WAIT
            last_layer[h] = layer == LAST_LAYER
            ready[h] = not slot_busy and (hit[h] or expired) and not behind_same and (not last_layer[h] or room)
            if last_layer[h] and not room and not slot_busy and (hit[h] or expired) and not behind_same:
                held = True
                self.coverage["last-layer word waits for a result entry"] += 1
            if slot_busy and (hit[h] or expired):
                self.coverage["head word waits for its slot"] += 1
            if not hit[h]:
                self.coverage["head word waits for its layer"] += 1
        ring_ready = [ready[0] or ready[1], ready[2] or ready[3]]
        issue_open = lanes == 2 or not self.issue_valid or self.issue_pass
        if ring_ready[0] and ring_ready[1]:
            pick_ring = 1 - self.last_ring
        else:
            pick_ring = 1 if ring_ready[1] else 0
        pick_young = not ready[2 * pick_ring]
        pick = 2 * pick_ring + int(pick_young)
        issue_any = issue_open and (ring_ready[0] or ring_ready[1])
        take = [False] * 4
        if issue_any:
            take[pick] = True
            if ring_ready[0] and ring_ready[1]:
                self.coverage["both rings ready"] += 1
            if pick_young:
                self.coverage["younger head word first"] += 1
            if not hit[pick]:
                self.expired.append((index, self.head_data[pick]))
        cache_miss = issue_any and not hit[pick]
        reserve = issue_any and last_layer[pick]
        if held:
            self.held.append(index)

        # Refill the head words from the rings
        want = [False, False]
        for r in range(2):
            taken = take[2 * r] or take[2 * r + 1]
            settled = (int(self.head_valid[2 * r]) + int(self.head_valid[2 * r + 1]) + int(self.arriving[r])
                       - int(taken)) & 3
            want[r] = counts[r] != 0 and settled <= 1
        read_ring = (1 - self.last_read_ring) if want[0] and want[1] else int(want[1])
        queue_read = want[0] or want[1]
        next_valid = [False] * 4
        next_data = [None] * 4
        next_wait = [0] * 4
        for r in range(2):
            old, young = 2 * r, 2 * r + 1
            keep_old = self.head_valid[old] and not take[old]
            keep_young = self.head_valid[young] and not take[young]
            wait_old = self.head_wait[old] + int(waiting[old] and self.head_wait[old] < CACHE_WAIT)
            wait_young = self.head_wait[young] + int(waiting[young] and self.head_wait[young] < CACHE_WAIT)
            next_valid[old] = keep_old or keep_young or self.arriving[r]
            if keep_old:
                next_data[old], next_wait[old] = self.head_data[old], wait_old
            elif keep_young:
                next_data[old], next_wait[old] = self.head_data[young], wait_young
            else:
                next_data[old] = self.queue_read_data
            next_valid[young] = (keep_old and keep_young) or ((keep_old or keep_young) and self.arriving[r])
            if keep_old and keep_young:
                next_data[young], next_wait[young] = self.head_data[young], wait_young
                if self.arriving[r]:
                    raise RuntimeError(f"cycle {index}: a third head word for ring {r}")
            else:
                next_data[young] = self.queue_read_data

        # Update stage: the pass issued in the cycle before, with the status
        # and state read for it
        entering = None
        if self.update_valid:
            stage = self.update
            initialized = self.status_initialized and stage["layer"] != 0
            axes = (0, 1) if lanes == 2 else ((1,) if stage["second"] else (0,))
            outputs = {}
            crossed = False
            for axis in axes:
                outputs[axis], crossing = self.lane(stage, initialized, self.state_read[axis], axis)
                crossed |= crossing
            entering = Pass(second=stage["second"], layer=stage["layer"], address=stage["address"],
                            tag=stage["tag"], measured=stage["measured"],
                            write=stage["measured"] or initialized,
                            first=stage["layer"] == 0 and not stage["second"],
                            last=lanes == 2 or stage["second"], outputs=outputs, crossed=crossed)

        # Write-back at edge 15 of the loop, and the release one cycle before
        back = self.pipe[-1]
        release = self.pipe[-2]
        finish = False
        word = None
        status_new = None
        if back is not None:
            old = SlotStatus() if back.first else self.status[back.address]
            status_new = SlotStatus(
                initialized=old.initialized or back.measured,
                start=old.start or back.crossed,
                start_layer=back.layer if (not old.start and back.crossed) else old.start_layer,
                count=(old.count + int(back.measured and back.last)) & 63,
            )
            if back.crossed and old.start:
                self.coverage["later crossing changes nothing"] += 1
            if back.layer == LAST_LAYER and back.last:
                finish = True
                word = self.result_word(status_new, back)

        # Result buffer, which the reservations keep from overflowing
        push = self.staged_valid
        if push and len(self.buffer) >= self.result_depth:
            raise RuntimeError(f"cycle {index}: a result meets a full buffer with {self.reserved} entries reserved")

        # The closing edge. Every value below is formed from the state before
        # the edge, then all of them are taken at once.
        next_queue_read_data = self.queue_read_data
        if queue_read:
            next_queue_read_data = self.queue_ram[read_ring << 6 | (self.ring_read[read_ring] & 63)]
        next_state_read = list(self.state_ram[read_address]) if self.issue_valid else self.state_read
        next_status_initialized = read_address is not None and self.status[read_address].initialized
        next_x_capture = self.x_capture
        if back is not None and back.layer == LAST_LAYER and not back.last:
            next_x_capture = back.outputs.get(0)
        next_update = None
        if self.issue_word is not None:
            w = self.issue_word
            next_update = {"second": self.issue_pass, "layer": (w >> 50) & 63, "address": read_address,
                           "tag": (w >> 61) & 3, "measured": not (w >> 63) & 1, "variance": (w >> 36) & 0x3FFF,
                           "z": (to_signed(w, 18), to_signed(w >> 18, 18)),
                           "params": self.cache_params[self.issue_ring << 3 | ((w >> 50) & 7)]}
        next_issue_ring, next_issue_word = self.issue_ring, self.issue_word
        next_issue_valid, next_issue_pass, next_last_ring = self.issue_valid, self.issue_pass, self.last_ring
        if not issue_open:
            next_issue_pass = True
        else:
            next_issue_ring = pick_ring
            next_issue_word = self.head_data[pick] if self.head_valid[pick] else None
            next_issue_valid = issue_any
            next_issue_pass = False
            if issue_any:
                next_last_ring = pick_ring
        update_valid_next = self.issue_valid
        next_busy = list(self.busy)
        for address in range(64):
            if self.issue_valid and not self.issue_pass and read_address == address:
                next_busy[address] = True
            elif release is not None and release.last and release.address == address:
                next_busy[address] = False
        next_stage = self.stage[1:] if stage_pop else list(self.stage)
        next_stage += accepted
        next_ring_write = list(self.ring_write)
        next_ring_read = list(self.ring_read)
        next_last_read_ring = self.last_read_ring
        if queue_write:
            next_ring_write[head_ring] = (next_ring_write[head_ring] + 1) & 127
        if queue_read:
            next_ring_read[read_ring] = (next_ring_read[read_ring] + 1) & 127
            next_last_read_ring = read_ring
        next_buffer = self.buffer[1:] if pop else list(self.buffer)
        if push:
            next_buffer.append(self.staged_word)
        next_queue_error = (0 if cycle.err_clear else self.queue_error) | int(ring_overflow) << 1 | int(lost)
        next_cache_error = (self.cache_error and not cycle.err_clear) or cache_miss
        next_reserved = self.reserved + int(reserve) - int(pop)

        # Storage without a reset
        if queue_write:
            self.queue_ram[head_ring << 6 | (self.ring_write[head_ring] & 63)] = stage_head
        if back is not None and back.write:
            for axis, value in back.outputs.items():
                self.state_ram[back.address][axis] = value
        if self.broadcast_valid:
            entry = self.broadcast_data.index
            self.cache_key[entry] = self.broadcast_data.key
            self.cache_params[entry] = self.broadcast_data
            self.cache_valid[entry] = True
        self.write_ids(cycle)
        self.queue_read_data = next_queue_read_data
        self.state_read = next_state_read
        self.status_initialized = next_status_initialized
        self.x_capture = next_x_capture
        self.update = next_update
        self.issue_ring, self.issue_word = next_issue_ring, next_issue_word
        self.in_word = [None if lane_word is None else lane_word.data for lane_word in cycle.words]
        self.broadcast_data = cycle.broadcast
        self.head_data = next_data
        self.staged_word = word
        if cycle.reset:
            # The buffered results that are not taken in this cycle are lost.
            # The open clock gates give every cache entry the registered
            # broadcast, which no check may take for a layer's parameters.
            self.discarded.append((index, self.buffer[1:] if pop else list(self.buffer)))
            self.clear()
            self.cache_params = [None] * CACHE_ENTRIES
            return output

        # Registers with a reset
        self.in_valid = [lane_word is not None for lane_word in cycle.words]
        self.broadcast_valid = cycle.broadcast is not None
        self.stage = next_stage
        self.ring_write, self.ring_read = next_ring_write, next_ring_read
        self.arriving = [queue_read and read_ring == 0, queue_read and read_ring == 1]
        self.last_read_ring = next_last_read_ring
        self.head_valid = next_valid
        self.head_wait = next_wait
        self.issue_valid, self.issue_pass, self.last_ring = next_issue_valid, next_issue_pass, next_last_ring
        self.busy = next_busy
        self.update_valid = update_valid_next
        self.pipe = [entering] + self.pipe[:-1]
        if back is not None:
            self.status[back.address] = status_new
        self.staged_valid = finish
        self.buffer = next_buffer
        self.reserved = next_reserved
        self.queue_error, self.cache_error = next_queue_error, next_cache_error

        # Depths seen
        self.staging_peak = max(self.staging_peak, len(self.stage))
        self.buffer_peak = max(self.buffer_peak, len(self.buffer))
        self.reserved_peak = max(self.reserved_peak, self.reserved)
        for ring in range(2):
            self.ring_peak[ring] = max(self.ring_peak[ring], self.ring_count(ring))
        return output


@dataclass
class EngineOutcome:
    outputs: list
    results: list
    discarded: list
    engine: EngineModel


# Run an engine over a list of EngineCycle. The results are the words taken,
# as (cycle, word, False), in the order in which they left, and among them
# the words that a reset took out of the buffer, as (cycle of the reset,
# word, True).
def run_engine(cycles, lanes=LANES):
    engine = EngineModel(lanes)
    outputs = []
    results = []
    discarded = []
    for index, cycle in enumerate(cycles):
        output = engine.cycle(index, cycle)
        outputs.append(output)
        if output is not None and output[0] and cycle.res_ready:
            results.append((index, output[1], False))
        while engine.discarded:
            reset, words = engine.discarded.pop(0)
            results += [(reset, word, True) for word in words]
            discarded += words
    return EngineOutcome(outputs, results, discarded, engine)
