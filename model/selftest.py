#!/usr/bin/env python3
# Reference model self-test

import random
import sys
from dataclasses import replace

import kf_model as model
from kf_model import InputWord, State

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"pass  {name}")
    else:
        failed += 1
        print(f"FAIL  {name} {detail}")


def expect(name, actual, wanted):
    check(name, actual == wanted, f"got {actual}, expected {wanted}")


# Seed table

expect("seed table first entry", model.SEED_TABLE[0], 65027)
expect("seed table last entry", model.SEED_TABLE[63], 32896)


# Reciprocal bounds, 16 bits for every operand

def recip_bounds_16():
    above = 0
    too_far = 0
    too_large = 0
    for value in range(1, 1 << 16):
        y, m = model.recip(value, 16)
        exact = 1 << (16 + m)
        above += y * value > exact
        too_far += exact - y * value > exact >> 13
        too_large += y > 65536
    check("16-bit reciprocal never above 2^(16+m)/v", above == 0, f"{above} operands")
    check("16-bit reciprocal within 2^-13", too_far == 0, f"{too_far} operands")
    check("16-bit reciprocal at most 65536", too_large == 0, f"{too_large} operands")


# Reciprocal bounds, 32 bits on a sample and on every mantissa

def recip_bounds_32():
    rng = random.Random(7)
    values = [rng.randrange(1, 1 << 32) for _ in range(100000)]
    values += [1 << bit for bit in range(32)] + [(1 << bit) - 1 for bit in range(1, 33)]
    for mantissa in range(1 << 15, 1 << 16):
        values += [mantissa << 16, (mantissa << 16) | 0xFFFF]
    above_mantissa = 0
    too_far = 0
    above_operand = 0
    for value in values:
        y, m = model.recip(value, 32)
        mantissa = (value << (31 - m)) >> 16
        exact = 1 << (16 + m)
        above_mantissa += y * mantissa > 1 << 31
        too_far += abs(exact - y * value) > exact >> 13
        above_operand += y * value > exact
    check("32-bit reciprocal never above 2^31/n of its mantissa", above_mantissa == 0, f"{above_mantissa} operands")
    check("32-bit reciprocal within 2^-13 of 2^(16+m)/v", too_far == 0, f"{too_far} operands")
    print(f"note  32-bit reciprocal above 2^(16+m)/v for {above_operand} of {len(values)} operands, "
          "by less than 2^-15, because the mantissa drops the low operand bits")


recip_bounds_16()
recip_bounds_32()


# Reciprocal by hand
# 1: n = 32768, i = 0, e = 32768 x 65027 = 2130804736, t = 2164162560,
#    y = 65027 x 2164162560 >> 31 = 65532
# 1000: m = 9, n = 64000, i = 61, T = 2^31 / 64256 = 33420, e = 2138880000,
#    t = 2156087296, y = 33553
# 10000 (32 bits): m = 13, n = 40000, i = 14, T = 2^31 / 40192 = 53430,
#    e = 2137200000, t = 2157767296, y = 53685

expect("reciprocal of 1", model.recip(1, 16), (65532, 0))
expect("reciprocal of 1000", model.recip(1000, 16), (33553, 9))
expect("reciprocal of 10000, 32 bits", model.recip(10000, 32), (53685, 13))


# Barycenter by hand
# E = 1000, X = 37000 (37 u): 37000 x 33553 >> 21 = 591 (the seed rounds down)
# Y = -37000: floor(-591.97) = -592
# bin: 4 x 9 + ((1000 << 6) >> 13 & 3) = 36 + 3 = 39

variance = list(range(100, 164))
measurement = model.bary(1000, 37000, -37000, 1, variance)
expect("barycenter x", measurement.zx, 591)
expect("barycenter y", measurement.zy, -592)
expect("energy bin of 1000", measurement.energy_bin, 39)
expect("variance lookup", measurement.variance, 139)
expect("energy 0 has no measurement", model.bary(0, 5, 5, 0, variance).measured, False)
expect("energy below MIN_ENERGY has no measurement", model.bary(31, 5, 5, 32, variance).measured, False)
expect("energy at MIN_ENERGY is measured", model.bary(32, 5, 5, 32, variance).measured, True)
expect("measurement clamped to s18", model.bary(40, 8000000, -8000000, 1, variance).zx, 131071)
expect("energy bin of 65535", model.energy_bin(65535), 63)
expect("energy bin of 1", model.energy_bin(1), 0)


# Prediction by hand
# p = 1000, s = 2^20, P00 = 600, P01 = 100, P11 = 2000, D = 512, D2 = 262144, Q = 50
# p1 = 1000 + (2^20 x 512 >> 24) = 1032
# P01p = 100 + (2000 x 512 >> 8) = 4100
# P00p = 600 + (100 x 512 >> 7) + (2000 x 262144 >> 16) = 600 + 400 + 8000 = 9000
# P11p = 2050

state = State(1000, 1 << 20, 600, 100, 2000)
predicted = model.predict(state, 512, 512 * 512, 50)
expect("prediction", predicted, State(1032, 1 << 20, 9000, 4100, 2050))


# Update by hand
# z = 1100, R = 1000: r = 68, S = 10000, y = 53685, m = 13
# K0 = 9000 x 53685 >> 13 = 58980, K1 = 4100 x 53685 >> 13 = 26868, w = 68 x 53685 >> 13 = 445
# p2 = 1032 + (58980 x 68 >> 16) = 1093, s2 = 2^20 + 26868 x 68 = 2875600
# P00n = 9000 - 8099 = 901, P01n = 4100 - 3689 = 411, P11n = 2050 - 1680 = 370
# nis = 68 x 445 >> 8 = 118 (r^2 / S = 0.46)

updated, nis = model.update(predicted, 1100, 1000)
expect("update", updated, State(1093, 2875600, 901, 411, 370))
expect("normalized innovation squared", nis, 118)


# Rounding and clamps by hand

expect("negative slope rounds down", model.predict(State(0, -1, 0, 0, 0), 1, 1, 0).position, -1)
expect("P01 x D rounds down", model.predict(State(0, 0, 10, -1, 0), 1, 1, 0).p00, 9)
expect("P11 saturates", model.predict(State(0, 0, 0, 0, 0xFFFFFFF0), 0, 0, 0x100).p11, 0xFFFFFFFF)
updated, nis = model.update(State(0, 0, 0, 0, 0), 3, 0)
# S = 0 clamps to 1: y = 65532, m = 0, w = 3 x 65532, nis = 3 x 196596 >> 8 = 2303
expect("S clamped to one LSB", nis, 2303)
expect("K0 is 0 with zero P00", updated.position, 0)
updated, nis = model.update(State(0, 0, 0, 0, 0), 100000, 0)
expect("nis clamped to 32 bits", nis, 0xFFFFFFFF)


# Cluster fit

params = model.LayerParams(spacing=256, threshold=2304, noise=(10, 20), init=(1000, 2000))
fit = model.ClusterFit()
fit.step(0, model.Measurement(), params)
fit.step(1, model.Measurement(160, -160, 50, True), params)
expect("first measured layer initializes", fit.states[0], State(160, 0, 50, 0, 1000))
fit.step(2, model.Measurement(), params)
expect("unmeasured layer writes the prediction", fit.states[1].p11, 2020)
fit.step(3, model.Measurement(4000, -160, 50, True), params)
expect("crossing sets the start flag", (fit.start, fit.start_layer), (True, 3))
fit.step(4, model.Measurement(-4000, -160, 50, True), params)
expect("later crossing changes nothing", fit.start_layer, 3)
expect("measured count", fit.measured, 3)
fit = model.ClusterFit()
fit.step(0, model.Measurement(100000, 0, 1, True), params)
expect("initializing layer never crosses", fit.start, False)
expect("cluster without measurement", model.ClusterFit().fields().no_measurement, True)


# Result word layout

fields = model.ResultFields(x_position=-1, x_slope=2, y_position=-3, y_slope=4, start_layer=35, start=True,
                            saturated=True, measured=36, cluster=63, tag=15, engine=2)
word = model.encode_result(fields)
expect("result word engine bits", word >> 126, 2)
expect("result word tag bits", (word >> 122) & 0xF, 15)
expect("result word x position bits", word & ((1 << 25) - 1), (1 << 25) - 1)
expect("result word round trip", model.decode_result(word), fields)


# Distributor and collector

def cycle(*words):
    return model.Cycle(words=tuple(model.encode_word(word) if word else None for word in words))


def layer_words(tag, cluster, energy=100):
    return [InputWord(tag, cluster, layer, energy, energy * 10, -energy * 10) for layer in range(model.LAYERS)]


config = model.Config({layer: [256 | 2304 << 16, 10, 10, 1000, 1000, 0, 0, 0] for layer in range(36)},
                      list(range(100, 164)), min_energy=1, timeout=1500)
primer = InputWord(3, 9, 0, 1, 0, 0)
ids = [40, 7, 21, 3, 50]
clusters = {cluster: layer_words(4, cluster) for cluster in ids}
stimulus = [cycle(primer), cycle(InputWord(3, 10, 0, 1, 0, 0))]
stimulus.append(cycle(*[clusters[cluster][0] for cluster in ids[:4]]))
stimulus.append(cycle(clusters[ids[4]][0], clusters[ids[0]][0], InputWord(5, 1, 3, 1, 0, 0),
                      InputWord(3, 9, 1, 1, 0, 0)))
for layer in range(1, model.LAYERS):
    # Cluster 50 loses its layer 20 word, cluster 21 gets one word twice
    words = [clusters[cluster][layer] for cluster in ids if not (cluster == 50 and layer == 20)]
    stimulus.append(model.Cycle(words=tuple(model.encode_word(word) for word in words[:4])))
    if layer == 10:
        stimulus.append(cycle(clusters[21][10]))
    if len(words) > 4:
        stimulus.append(cycle(words[4]))
    stimulus.extend(model.Cycle() for _ in range(17))
outcome = model.run(config, stimulus)
results = [model.decode_result(word) for word in outcome.results]
expect("ascending cluster ids", [result.cluster for result in results], sorted(ids))
expect("engines in arrival order", {result.cluster: result.engine for result in results if not result.missing},
       {40: 0, 7: 1, 21: 2, 3: 3})
expect("missing cluster", [result.cluster for result in results if result.missing], [50])
expect("missing word has zero engine and fields", model.encode_result(results[-1]) & ((1 << 116) - 1), 1 << 108)
expect("DROPPED counts the second layer 0, the unknown tag, the repeat and the later layers",
       outcome.dropped, 1 + 1 + 1 + 15)
expect("TIMEOUTS", outcome.timeouts, 1)
expect("EVENTS", outcome.events, 1)
expect("primer event discarded without counting", outcome.coverage["discarded after reset"], 3)

# Two lanes change no result of the top. Engine 0 takes a word in each of
# four cycles (layer 0 of clusters 40 and 50, then their layer 1), which one
# lane takes at half a word a cycle: 2 + 2 + 2 + 2 - 3 = 5 halves wait, three
# words rounded up. Two lanes take one word a cycle, so one waits at most.
two_lanes = model.run(config, stimulus, lanes=2)
expect("two lanes give the same results", two_lanes.results, outcome.results)
expect("waiting words of engine 0 with one and two lanes", (outcome.backlog_peak[0], two_lanes.backlog_peak[0]),
       (3, 1))


# Readout bound: cluster 9 ends after its event's timeout and leaves as
# missing. With a long TIMEOUT the fourth event after tag 4 sets the latest
# readout instead.
def readout_run(timeout, later_events):
    stimulus = [cycle(primer), cycle(InputWord(4, 7, 0, 1, 0, 0), InputWord(4, 9, 0, 1, 0, 0))]
    stimulus += [cycle(InputWord(4, 7, layer, 100, 0, 0)) for layer in range(1, model.LAYERS)]
    stimulus += [model.Cycle() for _ in range(100)]
    stimulus += [cycle(InputWord(4, 9, layer, 100, 0, 0)) for layer in range(1, model.LAYERS)]
    for tag in range(5, 5 + later_events):
        stimulus += [cycle(InputWord(tag, 1, 0, 100, 0, 0))] + [model.Cycle() for _ in range(9)]
    return model.run(replace(config, timeout=timeout), stimulus)


late = readout_run(120, 0)
expect("cluster that ends after TIMEOUT leaves as missing",
       [(model.decode_result(word).cluster, model.decode_result(word).missing) for word in late.results],
       [(7, False), (9, True)])
expect("latest readout TIMEOUT after the first word", late.event_records[0]["deadline"], 1 + 120)
expect("TIMEOUTS counts the event of the late cluster", late.timeouts, 1)
bounded = readout_run(5000, 4)
expect("latest readout at the start of the fourth event after it", bounded.event_records[0]["deadline"],
       2 + 2 * (model.LAYERS - 1) + 100 + 3 * 10)
expect("both clusters end before that", [model.decode_result(word).missing for word in bounded.results[:2]],
       [False, False])

# Clusters 0 and 4 both go to engine 0, whose staging estimate then gains a
# word a cycle: 37 words in all, of which 16 words lose 21 and 32 lose 5
burst = [cycle(primer), cycle(*[InputWord(4, cluster, 0, 1, 0, 0) for cluster in range(4)]),
         cycle(*[InputWord(4, cluster, 0, 1, 0, 0) for cluster in range(4, 8)])]
burst += [cycle(InputWord(4, 0, layer, 1, 0, 0), InputWord(4, 4, layer, 1, 0, 0)) for layer in range(1, model.LAYERS)]
one = model.run(config, burst)
two = model.run(config, burst, lanes=2)
expect("staging estimate loses words of engine 0 alone, one and two lanes", (one.staging_lost, two.staging_lost),
       ([21, 0, 0, 0], [5, 0, 0, 0]))
expect("STATUS with one and two lanes", (one.status, two.status), (0x1, 0x1))

# Two events of tags 4 and 8 share the low tag bits, so tag 4 leaves when
# tag 8 starts although tags 5 to 7 are left out
jump = [cycle(primer), cycle(InputWord(4, 1, 0, 1, 0, 0))]
jump += [model.Cycle() for _ in range(20)] + [cycle(InputWord(8, 1, 0, 1, 0, 0))]
jumped = model.run(replace(config, timeout=5000), jump)
expect("latest readout at the next event with the same low tag bits", jumped.event_records[0]["deadline"], 22)


# Engines in turn across events: each event goes on from the engine after the
# last cluster opened before it, and the slot is the event's count divided by
# four
def openings(stimulus):
    top = model.TopModel(config)
    for index, item in enumerate(stimulus):
        top.cycle(index, item)
    return [[(entry.engine, entry.slot) for entry in event.entries.values()] for event in top.events]


def openers(tag, clusters):
    return [InputWord(tag, cluster, 0, 1, 0, 0) for cluster in clusters]


def four_a_cycle(words):
    return [cycle(*words[index:index + 4]) for index in range(0, len(words), 4)]


turns = [cycle(primer)] + four_a_cycle(openers(4, range(5)))
turns += four_a_cycle(openers(5, range(3))) + four_a_cycle(openers(6, range(6))) + [cycle(*openers(7, [9]))]
expect("engines in turn across events of 5, 3, 6 and 1 clusters", openings(turns),
       [[(0, 0), (1, 0), (2, 0), (3, 0), (0, 1)], [(1, 0), (2, 0), (3, 0)],
        [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1)], [(2, 0)]])

# A start in the cycle of the other parity's last openers goes on after them
shared = [cycle(primer), cycle(*openers(4, range(4))), cycle(*(openers(4, [4, 5]) + openers(5, [0, 1])))]
expect("a start goes on after the other parity's openers of its own cycle", openings(shared),
       [[(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1)], [(2, 0), (3, 0)]])

# The primer's words and the discarded event's late words open nothing, and
# a core reset sets both parities back to engine 0
discarded = [cycle(*openers(2, [1, 2, 3])), cycle(*openers(3, [1, 2])), cycle(InputWord(2, 1, 1, 1, 0, 0))]
discarded += [cycle(*openers(4, [1, 2, 3]))]
reset = discarded + [model.Cycle(reset=True)] + [cycle(*openers(9, [5])), cycle(*openers(10, [6, 7]))]
expect("discarded words open nothing", openings(discarded), [[(0, 0), (1, 0)], [(2, 0), (3, 0), (0, 0)]])
expect("a core reset starts again from engine 0", openings(reset), [[(0, 0), (1, 0)]])

# Every engine takes 16 clusters of an event of 64, slots 0 to 15, whatever the first engine
for first in range(model.ENGINES):
    full = [cycle(primer)] + four_a_cycle(openers(4, range(4 + first))) + four_a_cycle(openers(5, range(64)))
    engines = openings(full)[-1]
    expect(f"64 clusters from engine {first}: the first engine and every engine's slots",
           (engines[0][0], {engine: sorted(slot for owner, slot in engines if owner == engine)
                            for engine in range(model.ENGINES)}),
           (first, {engine: list(range(16)) for engine in range(model.ENGINES)}))


# Engine at its ports

def engine_run(events, length, lanes=1):
    cycles = [model.EngineCycle() for _ in range(length)]
    cycles[0] = model.EngineCycle(reset=True)
    for cycle, change in events:
        for key, value in change.items():
            setattr(cycles[cycle], key, value)
    return model.run_engine(cycles, lanes)


def engine_word(layer, slot, tag, zx=100, zy=-100, variance=500, measured=True, cluster=5):
    return model.LaneWord(model.encode_measurement(zx, zy, variance, layer, slot, tag, measured), cluster, tag >> 2)


def engine_broadcast(tag, layer, threshold=2304):
    return model.Broadcast(tag & 1, tag >> 1 & 1, layer, 256 + layer, (256 + layer) ** 2, threshold, (10, 20),
                           (1000, 2000))


# One cluster of 36 words gives the result of the fit, with the id and tag of its layer 0 word
rng = random.Random(11)
events = []
fit = model.ClusterFit()
for layer in range(model.LAYERS):
    broadcast = engine_broadcast(6, layer)
    params = model.LayerParams(broadcast.spacing, broadcast.threshold, broadcast.noise, broadcast.init)
    measurement = model.Measurement(rng.randint(-900, 900), rng.randint(-900, 900), rng.randint(20, 900),
                                    rng.random() < 0.8 or layer == 0)
    fit.step(layer, measurement, params)
    events.append((2 + 40 * layer, {"broadcast": broadcast}))
    events.append((6 + 40 * layer, {"words": (None, engine_word(layer, 19, 6, measurement.zx, measurement.zy,
                                                                 measurement.variance, measurement.measured, 44),
                                              None, None)}))
cluster_events = events
outcome = engine_run(events, 1600)
fields = fit.fields()
fields.cluster = 44
fields.tag = 6
expect("engine result of one cluster", [word for _, word, _ in outcome.results],
       [model.encode_result(fields) & model.ENGINE_RESULT_MASK])
expect("result 24 cycles after the last word with one lane", outcome.results[0][0] - (6 + 40 * 35), 24)

# Staging FIFO: four words in each of four cycles at an empty queue fit, a fifth cycle loses its last word
for cycles, lost in ((4, []), (5, [3])):
    events = [(1, {"broadcast": engine_broadcast(4, 7)})]
    for cycle in range(cycles):
        events.append((10 + cycle, {"words": tuple(engine_word(7, 4 * cycle + lane, 4) for lane in range(4))}))
    outcome = engine_run(events, 200)
    expect(f"staging FIFO with {cycles} cycles of four words loses lanes", [lane for _, lane, _ in outcome.engine.lost],
           lost)
    expect(f"staging FIFO overflow bit after {cycles} cycles", any(output[2] & 1 for output in outcome.outputs[1:]),
           bool(lost))

# A ring holds 64 words: words of one slot wait for each other's write-back
events = [(1, {"broadcast": engine_broadcast(4, 7)})]
for index in range(80):
    events.append((10 + index, {"words": (engine_word(7, 3, 4), None, None, None)}))
outcome = engine_run(events, 2000)
expect("a ring fills to 64 words", outcome.engine.ring_peak[0], 64)
expect("queue overflow bit once a ring is full", any(output[2] & 2 for output in outcome.outputs[1:]), True)

# Busy slot: the next word of a slot issues only after the write-back at edge
# 15 of the one before, and a word of another slot passes them
events = [(1, {"broadcast": engine_broadcast(4, 0)}), (2, {"broadcast": engine_broadcast(4, 7)}),
          (3, {"broadcast": engine_broadcast(4, model.LAYERS - 1)}),
          (10, {"words": (engine_word(0, 3, 4, cluster=3), engine_word(0, 8, 4, cluster=8), None, None)}),
          (60, {"words": (engine_word(7, 3, 4), engine_word(7, 3, 4), None, None)}),
          (61, {"words": (engine_word(model.LAYERS - 1, 3, 4), None, None, None)}),
          (62, {"words": (engine_word(model.LAYERS - 1, 8, 4), None, None, None)})]
busy_events = events
outcome = engine_run(events, 300)
expect("a word of another slot passes the words of a busy slot", [(word >> 116) & 63 for _, word, _ in outcome.results],
       [8, 3])
expect("the busy slot's last word waits for two write-backs", outcome.results[1][0] - 61 >= 24 + 2 * 16, True)

# Cache wait: a word whose entry holds another layer waits 64 cycles and sets bit 2
events = [(1, {"broadcast": engine_broadcast(4, 15)}), (10, {"words": (engine_word(7, 3, 4), None, None, None)})]
outcome = engine_run(events, 300)
expect("a word without its layer issues after its wait", len(outcome.engine.expired), 1)
first = next(index for index, output in enumerate(outcome.outputs) if output is not None and output[2] & 4)
expect("cache error after 64 cycles at the head", first - 10 > 64, True)

# Result buffer: as many results as it has entries wait with res_ready low,
# and one more layer 35 word waits at the head until a result leaves. No
# result is lost, and bit 3 stays 0.
for lanes in (1, 2):
    depth = model.RESULT_DEPTHS[lanes]
    for count in (depth, depth + 1):
        events = [(1, {"broadcast": engine_broadcast(4, 0)}),
                  (2, {"broadcast": engine_broadcast(4, model.LAYERS - 1)})]
        for slot in range(count):
            events.append((10 + slot, {"words": (engine_word(0, slot, 4), None, None, None)}))
            events.append((80 + slot, {"words": (engine_word(model.LAYERS - 1, slot, 4), None, None, None)}))
        events += [(cycle, {"res_ready": False}) for cycle in range(1, 200)]
        outcome = engine_run(events, 400, lanes)
        waited = [index for index in outcome.engine.held if index < 200]
        expect(f"{lanes} lane(s), {count} results with res_ready low: taken, held from before the rise, bit 3",
               (len(outcome.results), bool(waited), any(output[2] & 8 for output in outcome.outputs[1:])),
               (count, count > depth, False))
        if count > depth:
            expect(f"{lanes} lane(s): the held word issues after the first take at cycle 200",
                   outcome.engine.held[-1], 200)

# err_clear clears the sticky bits, but not a new error of the same cycle
events = [(1, {"broadcast": engine_broadcast(4, 7)})]
for cycle in range(5):
    events.append((10 + cycle, {"words": tuple(engine_word(7, 4 * cycle + lane, 4) for lane in range(4))}))
events += [(15, {"err_clear": True}), (40, {"err_clear": True})]
outcome = engine_run(events, 200)
expect("err_clear in the cycle of an overflow keeps it", outcome.outputs[16][2] & 1, 1)
expect("err_clear later clears it", outcome.outputs[41][2], 0)

# Reset: results still buffered are taken out, errors and the queue are cleared
events = [(1, {"broadcast": engine_broadcast(4, 0)}), (2, {"broadcast": engine_broadcast(4, model.LAYERS - 1)})]
for cycle in range(5):
    events.append((10 + cycle, {"words": tuple(engine_word(0, 4 * cycle + lane, 4) for lane in range(4))}))
    events.append((60 + cycle, {"words": tuple(engine_word(model.LAYERS - 1, 4 * cycle + lane, 4)
                                               for lane in range(4))}))
events += [(cycle, {"res_ready": False}) for cycle in range(1, 200)]
events.append((150, {"reset": True}))
outcome = engine_run(events, 300)
expect("results taken out by the reset, staging overflow alone", (len(outcome.discarded), outcome.outputs[150][2]),
       (16, 1))
expect("nothing valid after a reset", {output[:1] + output[2:] for output in outcome.outputs[151:]}, {(False, 0)})


# Two lanes: the x and y projections of a word in one pass

try:
    model.EngineModel(3)
    check("three lanes refused", False)
except ValueError:
    check("three lanes refused", True)

# The cluster of 36 words above gives the same result word, measured count
# included, one cycle sooner: no y pass follows the x pass of its last word
outcome = engine_run(cluster_events, 1600, lanes=2)
expect("engine result of one cluster with two lanes", [word for _, word, _ in outcome.results],
       [model.encode_result(fields) & model.ENGINE_RESULT_MASK])
expect("result 23 cycles after the last word with two lanes", outcome.results[0][0] - (6 + 40 * 35), 23)

# Sixteen slots finish four a cycle: one lane issues a word every other
# cycle, two lanes one a cycle, and the results leave at that pace
events = [(1, {"broadcast": engine_broadcast(4, 0)}), (2, {"broadcast": engine_broadcast(4, model.LAYERS - 1)})]
for cycle in range(4):
    events.append((10 + cycle, {"words": tuple(engine_word(0, 4 * cycle + lane, 4) for lane in range(4))}))
    events.append((60 + cycle, {"words": tuple(engine_word(model.LAYERS - 1, 4 * cycle + lane, 4)
                                               for lane in range(4))}))
for lanes, first, pace in ((1, 24, 2), (2, 23, 1)):
    taken = [cycle for cycle, _, _ in engine_run(events, 300, lanes).results]
    expect(f"sixteen results with {lanes} lane(s), the first {first} cycles after the burst, {pace} apart",
           (len(taken), taken[0] - 60, {later - earlier for earlier, later in zip(taken, taken[1:])}),
           (16, first, {pace}))

# Busy slot with two lanes: the three words of slot 3 are read 16 cycles
# apart, each after the write-back at edge 15 of the one before, so its
# layer 35 result leaves 2 x 16 + 23 cycles after the first word came. The
# word of slot 8 passes it once it reaches the head words.
outcome = engine_run(busy_events, 300, lanes=2)
expect("two lanes: a word of another slot passes the busy slot's words",
       [(word >> 116) & 63 for _, word, _ in outcome.results], [8, 3])
expect("two lanes: the busy slot's last word waits for two write-backs", outcome.results[1][0] - 60, 2 * 16 + 23)
expect("two lanes: reads of the busy slot 16 cycles apart", outcome.engine.read_gaps[16], 2)

# Loop latency: the state written at edge 15 is read by a read 16 cycles
# after the one before. With two lanes a cluster whose words come 16 or 18
# cycles apart never waits for its slot and gives the fit, one whose words
# come 15 apart waits. One lane reads y one cycle after x, so 17 apart is
# its closest.
def spaced_cluster(spacing):
    rng = random.Random(spacing)
    events = []
    fit = model.ClusterFit()
    for layer in range(model.LAYERS):
        broadcast = engine_broadcast(10, layer)
        params = model.LayerParams(broadcast.spacing, broadcast.threshold, broadcast.noise, broadcast.init)
        measurement = model.Measurement(rng.randint(-900, 900), rng.randint(-900, 900), rng.randint(20, 900), True)
        fit.step(layer, measurement, params)
        events.append((2 + spacing * layer, {"broadcast": broadcast}))
        events.append((6 + spacing * layer, {"words": (engine_word(layer, 5, 10, measurement.zx, measurement.zy,
                                                                   measurement.variance, cluster=33),
                                                       None, None, None)}))
    fields = fit.fields()
    fields.cluster = 33
    fields.tag = 10
    return events, [model.encode_result(fields) & model.ENGINE_RESULT_MASK]


for lanes, spacing, waits in ((2, 18, False), (2, 16, False), (2, 15, True), (1, 17, False), (1, 16, True)):
    events, wanted = spaced_cluster(spacing)
    outcome = engine_run(events, 120 + spacing * model.LAYERS, lanes)
    waited = outcome.engine.coverage["head word waits for its slot"] > 0
    expect(f"{lanes} lane(s), words {spacing} cycles apart: waits for the slot, result",
           (waited, [word for _, word, _ in outcome.results]), (waits, wanted))
    if not waits:
        expect(f"{lanes} lane(s), words {spacing} cycles apart: every read {spacing} after the one before",
               dict(outcome.engine.read_gaps), {spacing: model.LAYERS - 1})

# A crossing in y alone sets the start flag with two lanes as with one: x
# lies on its prediction, y 4000 LSBs off it
params = model.LayerParams(256, 2304, (10, 20), (1000, 2000))
fit = model.ClusterFit()
events = [(1, {"broadcast": engine_broadcast(4, 0)}), (2, {"broadcast": engine_broadcast(4, 1)}),
          (3, {"broadcast": engine_broadcast(4, model.LAYERS - 1)})]
for layer, zy in ((0, 0), (1, 4000), (model.LAYERS - 1, 0)):
    events.append((10 + 30 * layer, {"words": (engine_word(layer, 2, 4, 0, zy, 50, cluster=12), None, None, None)}))
for lanes in (1, 2):
    word = engine_run(events, 1400, lanes).results[0][1]
    result = model.decode_result(word)
    expect(f"{lanes} lane(s): a crossing in y alone sets the start flag at its layer",
           (result.start, result.start_layer, result.measured), (True, 1, 3))

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
