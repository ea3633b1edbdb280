#!/usr/bin/env python3
"""Beacons lost (no sync hit on the carrier at the sync-end window) by a panel whose clock runs 50 ppm slow or fast, in random
runs of the reference model: random chip offset at the start, random chip
data and noise, with the current rules and with earlier ones."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import uplink_model as um  # noqa: E402

FRAME_LEN, HOP_PERIOD, PAYLOAD = 18, 2, 4
SYNC = [(0x3E6 >> i) & 1 for i in range(10)]
SEQUENCE = [(18, 0), (15, 0)]
AMPLITUDE, NOISE = 900, 6.0
FIRST_BEACON = 40
LEGACY = {"margin": "legacy_margin", "kinds": "legacy_kinds", "confirm": "legacy_confirm",
          "carry": "legacy_carry", "expected": "legacy_expected"}


def run(rate, run_index, windows, lanes, options):
    rng = np.random.default_rng(7919 * run_index + (1 if rate > 0 else 2))
    origin = float(rng.uniform(0.0, 128.0))
    clock = (origin, 1.0 + rate)
    stream = cases.Stream(windows)
    frames = cases.hopping_frames(0, FRAME_LEN, windows // FRAME_LEN + 2, SEQUENCE, PAYLOAD, rng)
    beacons = cases.panel(stream, frames, AMPLITUDE, SYNC, rng, clock=clock)
    codes = stream.codes(NOISE, 7919 * run_index + 11)
    writes, _ = cases.setup_writes(FRAME_LEN, HOP_PERIOD,
                                   {0: (len(SYNC), len(SYNC), PAYLOAD, cases.bits_to_int(SYNC))})
    chip = um.Chip(lanes, observe=False, **options).run(codes, writes, windows)
    due = [b for b in beacons if b["sync_end"] >= FIRST_BEACON
           and (origin + (128 * b["end"] + 64) / clock[1]) / 128 + 3 < windows]
    lost = []
    for b in due:
        window = cases.chip_window(chip, clock, b["sync_end"])
        if not [h for h in chip.hits if h["carrier"] == b["carrier"] and h["channel"] == b["channel"]
                and h["window"] == window]:
            lost.append(window)
    return rate, run_index, origin, len(due), lost, chip.moves


def main():
    parser = argparse.ArgumentParser(description="Beacons lost at 50 ppm in random model runs.")
    parser.add_argument("--runs", type=int, default=8, help="runs in each direction")
    parser.add_argument("--windows", type=int, default=900)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--legacy", action="append", default=[], choices=sorted(LEGACY))
    args = parser.parse_args()
    options = {LEGACY[name]: True for name in args.legacy}
    tasks = [(rate, i, args.windows, args.lanes, options) for rate in (-50e-6, 50e-6) for i in range(args.runs)]
    with multiprocessing.Pool(args.workers) as pool:
        results = pool.starmap(run, tasks)
    total_lost = 0
    for rate, index, origin, due, lost, moves in results:
        total_lost += len(lost)
        print("%s run %2d start %6.2f: %d of %d beacons lost %s, moves %d" %
              ("slow" if rate < 0 else "fast", index, origin, len(lost), due, lost, moves))
    for rate in (-50e-6, 50e-6):
        rows = [r for r in results if r[0] == rate]
        print("FIGURE drift_%s_lost %d of %d" % ("slow" if rate < 0 else "fast",
                                                 sum(len(r[4]) for r in rows), sum(r[3] for r in rows)))
    return 1 if total_lost else 0


if __name__ == "__main__":
    sys.exit(main())
