#!/usr/bin/env python3
# Staging FIFO and queue probe

import argparse
import random
import sys
from multiprocessing import Pool

import gen_cases as cases
import kf_model as model

RUN_AHEAD_SIZES = [61, 63, 61, 63, 62, 61, 63, 64, 61]
FULL_RATE_EVENTS = 10


class YoungerFirst:
    def shuffle(self, items):
        items.reverse()


# Place events of the given sizes with place_eager and run the model
def measure(sizes, lanes, spacings=None, younger_first=False, seed=1):
    timing = cases.Timing(lanes)
    rng = random.Random(seed)
    config = model.Config(cases.layer_rows(rng), cases.variance_table(), min_energy=16, timeout=0xFFFF)
    tags = cases.next_tags(1, len(sizes))
    schedule = cases.Schedule()
    cases.place_primer(schedule, rng, (tags[0] - 1) % model.TAGS)
    events = [cases.physics_event(rng, config, tag, count) for tag, count in zip(tags, sizes)]
    periods = [cases.event_period(max(earlier, later)) for earlier, later in zip(sizes, sizes[1:])]
    cases.place_eager(schedule, events, periods, cases.PRIMER_GAP, timing, spacings=spacings,
                      rng=YoungerFirst() if younger_first else None)
    violations = cases.check_rules(schedule, timing)
    outcome = model.run(config, schedule.cycles(), lanes)
    return violations, outcome


def full_rate(job):
    count, lanes, younger_first = job
    violations, outcome = measure([count] * FULL_RATE_EVENTS, lanes, younger_first=younger_first)
    figure = max(outcome.staging_peak) if lanes == 2 else max(outcome.backlog_peak)
    return count, lanes, younger_first, violations, figure, outcome.staging_lost


def main():
    parser = argparse.ArgumentParser(description="Staging FIFO fill at full rate and with a younger event run ahead.")
    parser.add_argument("--jobs", type=int, default=4, help="parallel model runs (default 4)")
    args = parser.parse_args()
    failed = False

    # Full rate, every cluster count, either event first
    print(f"full rate: {FULL_RATE_EVENTS} events of each size, every word as early as rule 1 and the streams allow")
    jobs = [(count, lanes, younger) for lanes in (2, 1) for count in range(33, 65) for younger in (False, True)]
    with Pool(args.jobs) as pool:
        results = pool.map(full_rate, jobs)
    for lanes, label, depth in ((2, "staging FIFO peak", model.STAGE_DEPTHS[2]), (1, "words waiting", 64)):
        rows = [result for result in results if result[1] == lanes]
        for count, _, younger, violations, figure, lost in rows:
            if violations or any(lost):
                print(f"  {count} clusters, {'younger' if younger else 'older'} first: {violations[:2]} lost {lost}")
                failed = True
        worst = max(row[4] for row in rows)
        sizes = sorted({row[0] for row in rows if row[4] == worst})
        print(f"  {lanes} lane{'s' if lanes == 2 else ''}: {label} at most {worst} words "
              f"({', '.join(str(size) for size in sizes)} clusters), against {depth}")

    # A younger event run ahead: each cluster of the first event sends its layer 2 word 800 cycles after
    # its layer 1 word, while the second event runs ahead. From its layer 10 the second sends a word a
    # cluster every 80 cycles, so the first event's remaining layers and the second's last ones fill the
    # streams together. The two-lane run is repeated with an unbounded staging FIFO for its peak.
    print("run ahead: events of " + ", ".join(str(size) for size in RUN_AHEAD_SIZES) + " clusters")
    spacings = [cases.TWO_LANE_WINDOW] * len(RUN_AHEAD_SIZES)
    spacings[0] = lambda layer: 800 if layer == 2 else cases.TWO_LANE_WINDOW
    spacings[1] = lambda layer: 80 if layer >= 10 else cases.TWO_LANE_WINDOW
    depth = model.STAGE_DEPTHS[2]
    for lanes, unbounded in ((2, False), (2, True), (1, False)):
        if unbounded:
            model.STAGE_DEPTHS[2] = 1 << 16
        violations, outcome = measure(RUN_AHEAD_SIZES, lanes, spacings=spacings)
        model.STAGE_DEPTHS[2] = depth
        if violations:
            print(f"  FAIL: the input breaks the rules: {violations[:3]}")
            failed = True
            continue
        label = f"{lanes} lane{'s' if lanes == 2 else ''}{', staging FIFO unbounded' if unbounded else ''}"
        print(f"  {label}: staging FIFO peak {outcome.staging_peak}, words waiting {outcome.backlog_peak}, "
              f"lost {outcome.staging_lost}, STATUS 0x{outcome.status:08x}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
