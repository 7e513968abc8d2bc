#!/usr/bin/env python3
# Reference model self-test

import random
import sys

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


print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
