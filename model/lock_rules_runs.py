#!/usr/bin/env python3
"""Random runs of the reference model for the rules of symbol timing and hop
prediction while locked, with the current rules and with release 1.4's.

  weak     a hopping panel of 7 codes in 6 codes rms of noise after 240
           windows of noise, random carriers on tip, chips on the window
           edges (FRAME_LEN 16, HOP_PERIOD 2, sync of 10 at threshold 10)
  margin   a panel of 150 codes with a steady tone of 400 to 450 codes on
           tip midway between its two carriers, eight apart (seed 0: carriers
           35 and 27, tone of 436 codes at 31), chips on the window edges
  neighbour  carriers 46 and 15, 150 codes, chips at the given offsets, one
           window of 500 codes on carrier 14 at frame position 0 of frames
           7, 9 and 11, the beacons ending well before each frame's end

Each line gives, for each rule set, the windows moved, the lock window and
the sync-end windows of beacons after the lock with no hit on their own
carrier."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import uplink_model as um  # noqa: E402

RULES = {"release_1_4": dict(legacy_confirm=True, legacy_carry=True, legacy_kinds=True),
         "track_rule_1_4": dict(legacy_confirm=True), "current": {}}
FRAME_LEN, HOP_PERIOD, LENGTH = 16, 2, 10


def stimulus(kind, seed, offset):
    rng = np.random.default_rng(seed)
    clock = None
    tail = True
    if kind == "weak":
        a = int(rng.integers(2, 62))
        b = int(rng.integers(2, 62))
        while abs(a - b) < 4:
            b = int(rng.integers(2, 62))
        sequence, amplitude, first, periods = [(a, 0), (b, 0)], 7.0, 240, 400
    elif kind == "margin":
        if seed == 0:
            sequence, tone = [(35, 0), (27, 0)], (31, 436.0)
        else:
            a = int(rng.integers(6, 58))
            b = a + int(rng.choice([-8, 8]))
            sequence, tone = [(a, 0), (b, 0)], ((a + b) // 2, float(rng.uniform(400, 450)))
        amplitude, first, periods = 150.0, 0, 24 * FRAME_LEN
    else:
        sequence, amplitude, first, periods = [(46, 0), (15, 0)], 150.0, 0, 14 * FRAME_LEN
        clock, tail = (float(offset), 1.0), False
    sync = cases.make_sync(LENGTH, rng)
    stream = cases.Stream(periods)
    frames = cases.hopping_frames(first, FRAME_LEN, (periods - first) // FRAME_LEN + 2, sequence, 0, rng)
    beacons = cases.panel(stream, frames, amplitude, sync, rng, tail=tail, clock=clock)
    if kind == "margin":
        stream.tone(0, tone[0], tone[1], float(rng.uniform(0, 6.28)), 0, 128 * periods)
    if kind == "neighbour":
        for f in (7, 9, 11):
            w = f * FRAME_LEN
            stream.tone(0, 14, 500.0, float(rng.uniform(0, 6.28)), 128 * w, 128 * (w + 1))
    codes = stream.codes(6.0, seed + 1)
    writes, t = cases.setup_writes(FRAME_LEN, HOP_PERIOD, {0: (LENGTH, LENGTH, 0, cases.bits_to_int(sync))})
    if kind != "weak":
        # the panel's carriers pass over FLOOR_INIT from the first frame
        for i, (c, ch) in enumerate(sequence):
            writes.append((t + cases.SLOT * i, 0x0100 + 64 * ch + c, 0x08 << 24))
    return sequence, codes, writes, periods, beacons, clock


def run(kind, seed, offset, rules):
    sequence, codes, writes, periods, beacons, clock = stimulus(kind, seed, offset)
    out = {}
    for name in rules:
        chip = um.Chip(4, observe=False, **RULES[name]).run(codes, writes, periods)
        locks = [info["window"] for _, k, info in chip.events if k == "lock"]
        lost = []
        for b in beacons:
            window = b["sync_end"] if clock is None else cases.chip_window(chip, clock, b["sync_end"])
            if locks and window is not None and locks[0] < window and window + 3 < periods:
                if not [h for h in chip.hits if h["carrier"] == b["carrier"] and h["window"] == window]:
                    lost.append(window)
        out[name] = (cases.moves_of(chip), locks[:1], lost)
    return seed, offset, sequence, out


def main():
    parser = argparse.ArgumentParser(description="Random model runs of the locked rules.")
    parser.add_argument("kind", choices=("weak", "margin", "neighbour"))
    parser.add_argument("--seeds", default="1:17", help="first:end")
    parser.add_argument("--offsets", default="0", help="comma separated, for neighbour")
    parser.add_argument("--rules", default="release_1_4,current")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    first, end = (int(v) for v in args.seeds.split(":"))
    rules = args.rules.split(",")
    tasks = [(args.kind, s, int(o), rules) for o in args.offsets.split(",") for s in range(first, end)]
    with multiprocessing.Pool(args.workers) as pool:
        results = pool.starmap(run, tasks)
    totals = {name: [0, 0] for name in rules}
    for seed, offset, sequence, out in results:
        print("seed %d offset %d carriers %s  %s" % (seed, offset, [c for c, _ in sequence],
                                                     "  ".join("%s moves %s lock %s lost %s" % ((n,) + out[n])
                                                               for n in rules)))
        for n in rules:
            totals[n][0] += bool(out[n][0])
            totals[n][1] += len(out[n][2])
    for n in rules:
        print("FIGURE %s_%s runs_with_moves %d beacons_lost %d of %d runs" % (args.kind, n, totals[n][0],
                                                                             totals[n][1], len(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
