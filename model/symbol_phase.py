#!/usr/bin/env python3
"""Beacons at every symbol offset, through the reference model."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import uplink_model as um  # noqa: E402

SYNC_LENGTH = 64
PAYLOAD_LENGTH = 8
FRAME_LEN = SYNC_LENGTH + PAYLOAD_LENGTH + 4
FRAMES = 3
WINDOWS = FRAMES * FRAME_LEN + 6
SEQUENCE = [(21, 0), (44, 1), (9, 0)]
AMPLITUDE = 1000.0
NOISE = 20.0
SEEDS = (1, 2, 3, 4)
WORKERS = int(os.environ.get("MODEL_WORKERS", "4"))

# 52 of 64 chips: a random row reaches 52 with probability 2.3e-7, which at
# 8 rows a window (260,000 rows a second) is a false hit every 17 s that
# lock, needing three hits a frame apart, rejects, while the 12 chips of
# slack cover the windows that pass before the window move.
THRESHOLD = 52


LEGACY_SWITCHES = {
    "decision": "legacy_decision",
    "floor": "legacy_floor",
    "evidence": "legacy_evidence",
    "move": "legacy_move",
    "standin": "legacy_standin",
    "redecide": "legacy_redecide",
    "batch": "legacy_batch",
    "take": "legacy_take",
    "drop": "legacy_drop",
    "unlisted": "legacy_unlisted",
    "margin": "legacy_margin",
    "kinds": "legacy_kinds",
    "confirm": "legacy_confirm",
    "follow": "legacy_follow",
    "level": "legacy_level",
    "expected": "legacy_expected",
}


def run(offset, seed, options):
    """Reported and expected beacons of one panel whose chips start offset
    samples into the pen's windows."""
    rng = np.random.default_rng(1000 * seed + offset)
    sync = cases.make_sync(SYNC_LENGTH, rng)
    stream = cases.Stream(WINDOWS)
    frames = cases.hopping_frames(0, FRAME_LEN, FRAMES, SEQUENCE, PAYLOAD_LENGTH, rng)
    clock = (offset, 1.0)
    beacons = cases.panel(stream, frames, AMPLITUDE, sync, rng, clock=clock)
    codes = stream.codes(NOISE, 1000 * seed + offset + 500)

    protocols = {0: (SYNC_LENGTH, THRESHOLD, PAYLOAD_LENGTH, cases.bits_to_int(sync))}
    writes, start = cases.setup_writes(FRAME_LEN, 2, protocols)

    # Over a 64-chip sync a carrier's floor rises towards its own energy, so
    # the beacon carriers get a scale of 0.5 to stay listed in the windows
    # that hold two half chips of opposite phase.
    for index, (carrier, channel) in enumerate(SEQUENCE):
        writes.append((start + cases.SLOT * index, 0x0100 + 64 * channel + carrier, 0x08 << 24))
    chip = um.Chip(4, observe=False, **options).run(codes, writes, WINDOWS)

    found = 0
    for beacon in beacons:
        window = cases.chip_window(chip, clock, beacon["sync_end"])
        for _, words, _ in chip.reports:
            if (((words[0] >> 21) & 63) == beacon["carrier"] and ((words[0] >> 27) & 1) == beacon["channel"]
                    and words[3] == window and words[1] == cases.bits_to_int(beacon["payload"])):
                found += 1
                break
    return offset, seed, found, len(beacons), chip.moves


def main():
    parser = argparse.ArgumentParser(description="Report beacons at every symbol offset.")
    parser.add_argument("--no-move", action="store_true", help="run the model without window moves")
    parser.add_argument("--offsets", default="0:128", help="first:end of the offsets in samples")
    parser.add_argument("--seeds", default=",".join(str(seed) for seed in SEEDS),
                        help="noise seeds, comma separated")
    parser.add_argument("--legacy", action="append", default=[], choices=sorted(LEGACY_SWITCHES),
                        help="run the model with an earlier behaviour of symbol timing")
    args = parser.parse_args()
    first, end = (int(v) for v in args.offsets.split(":"))
    seeds = [int(seed) for seed in args.seeds.split(",")]
    options = dict(timing=not args.no_move)
    for name in args.legacy:
        options[LEGACY_SWITCHES[name]] = True

    tasks = [(offset, seed, options) for offset in range(first, end) for seed in seeds]
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.starmap(run, tasks)

    missed = []
    for offset in range(first, end):
        rows = [r for r in results if r[0] == offset]
        found = sum(r[2] for r in rows)
        total = sum(r[3] for r in rows)
        moves = [r[4] for r in rows]
        print("offset %3d: %2d of %2d beacons reported, moves %s" % (offset, found, total, moves))
        if found < total:
            missed.append(offset)

    print("FIGURE symbol_phase_offsets_missed %d" % len(missed))
    if missed:
        print("FAIL symbol_phase: beacons missed at offsets %s" % missed)
        return 1
    print("PASS symbol_phase: every beacon reported at offsets %d to %d, %d seeds" % (first, end - 1, len(seeds)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
