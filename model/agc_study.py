#!/usr/bin/env python3
# AGC study: strong OFDM packets after a quiet channel, against the radio's gain settling time
import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model  # noqa: E402
import gen_cases  # noqa: E402

# The noise is 2 LSB rms at gain 64, so the AGC sits at 127 before the packet.
NOISE_RMS = 32.0
NOISE_SAMPLES = 800
SAMPLES = 2400
LEVELS_DB = range(20, 41, 2)
CFOS_HZ = (-100e3, -45e3, 20e3, 70e3, 100e3)
STF_US = 8.0
SETTLE_LIMIT_US = 4.7

def run(job):
    level_db, cfo_hz, seed, overrides = job
    rng = np.random.default_rng(seed)
    start = NOISE_SAMPLES + rng.uniform(0, 40)
    case = gen_cases.Case("agc", SAMPLES, [gen_cases.Packet("ofdm", start, level_db, cfo_hz,
                                                            phase=rng.uniform(0, 2 * math.pi))],
                          noise_rms=NOISE_RMS)
    words_i, words_q, truth = gen_cases.build(case, seed)
    config = acq_model.Config(**overrides)
    engine = acq_model.Engine(config)
    handoffs, gains, _ = engine.run(words_i, words_q)
    dsss_fine = ("fine", 40) in engine.agc.visited
    found = gen_cases.match(case, truth, handoffs)[0]
    first = int(math.floor(start))
    stf_end = first + int(STF_US * 40)
    window = gains[first:stf_end]
    moves = np.nonzero(np.diff(window))[0]
    settled_us = (moves[-1] + 1) / 40 if len(moves) else 0.0
    handed = found is not None and found.mode == 2 and found.start_index >= 0
    return handed, settled_us, int(gains[stf_end]), dsss_fine


def study(seeds, settings):
    labels = []
    for label, overrides in settings:
        jobs = [(level, cfo, seed, overrides) for level in LEVELS_DB for cfo in CFOS_HZ
                for seed in range(1, seeds + 1)]
        with multiprocessing.Pool(4) as pool:
            outcomes = pool.map(run, jobs)
        per_level = len(CFOS_HZ) * seeds
        print(label)
        print("  level_db  handed_off  latest_gain_move_us  gain_at_8us")
        lost = 0
        late = 0
        dsss = [o for o in outcomes if o[3]]
        for k, level in enumerate(LEVELS_DB):
            group = outcomes[k * per_level:(k + 1) * per_level]
            handed = sum(o[0] for o in group)
            latest = max(o[1] for o in group)
            lost += per_level - handed
            late += sum(o[1] > SETTLE_LIMIT_US for o in group)
            gains = sorted(set(o[2] for o in group))
            print("  %8d  %5d of %-3d  %8.2f  %s" % (level, handed, per_level, latest,
                                                    "-".join(str(g) for g in (gains[0], gains[-1]))))
        dsss_lost = sum(not o[0] for o in dsss)
        labels.append((label, lost, late, len(jobs), len(dsss), dsss_lost))
    print("summary: packets lost, packets whose gain moved after %.1f us of the short training field,"
          " and packets during which a DSSS boundary put the AGC in its fine state" % SETTLE_LIMIT_US)
    for label, lost, late, total, dsss, dsss_lost in labels:
        print("  %-56s lost %3d of %d, late %3d, DSSS fine %3d (%d of them lost)"
              % (label, lost, total, late, dsss, dsss_lost))


def main():
    parser = argparse.ArgumentParser(description="Strong OFDM packets after a quiet channel.")
    parser.add_argument("--seeds", type=int, default=3, help="seeds per level and CFO")
    parser.add_argument("--settle-ns", type=float, default=150.0, help="the radio's gain settling time")
    args = parser.parse_args()
    delay = gen_cases.radio_delay(args.settle_ns)
    ideal = gen_cases.radio_delay(0.0)
    settings = [
        ("windows run on after a step, ideal radio", dict(agc_settle=1, radio_delay=ideal)),
        ("windows run on after a step, radio settles in %.0f ns" % args.settle_ns,
         dict(agc_settle=1, radio_delay=delay)),
        ("window restarts after settling, ideal radio", dict(radio_delay=ideal)),
        ("window restarts after settling, radio settles in %.0f ns" % args.settle_ns,
         dict(radio_delay=delay)),
    ]
    study(args.seeds, settings)
    return 0


if __name__ == "__main__":
    sys.exit(main())
