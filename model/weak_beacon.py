#!/usr/bin/env python3
"""Weakest beacon that the model decodes in noise, with either energy scale."""

import argparse
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import uplink_model as um  # noqa: E402

LENGTH, PAYLOAD = 12, 8


def decodes(amplitude, seed, noise, legacy, quiet):
    """True when the beacon's report carries its own sync end and payload."""
    rng = np.random.default_rng(seed)
    carrier, channel = int(rng.integers(2, 62)), int(rng.integers(0, 2))
    sync = cases.make_sync(LENGTH, rng)
    bits = [int(b) for b in rng.integers(0, 2, PAYLOAD)]
    periods = quiet + LENGTH + PAYLOAD + 8
    stream = cases.Stream(periods)
    frame = dict(start=quiet, carrier=carrier, channel=channel, length=periods, payload=bits)
    beacon = cases.panel(stream, [frame], amplitude, sync, rng, tail=False)[0]
    codes = stream.codes(noise, seed + 1)
    writes, _ = cases.setup_writes(None, None, {0: (LENGTH, LENGTH, PAYLOAD, cases.bits_to_int(sync))})
    chip = um.Chip(4, observe=False, legacy_energy=legacy).run(codes, writes, periods)
    for _, words, _ in chip.reports:
        if ((words[0] >> 21) & 63, (words[0] >> 27) & 1, words[3]) != (carrier, channel, beacon["sync_end"]):
            continue
        if words[1] | (words[2] << 32) == cases.bits_to_int(bits):
            return True
    return False


def run(job):
    return job, decodes(*job)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--noise", type=float, default=6.0, help="noise sigma in ADC codes")
    parser.add_argument("--seeds", type=int, default=6, help="seeds per amplitude, at least 4")
    parser.add_argument("--step", type=float, default=0.25, help="amplitude step in ADC codes")
    parser.add_argument("--top", type=float, default=12.0, help="largest amplitude tried")
    parser.add_argument("--quiet", type=int, default=120, help="windows of noise alone before the beacon")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    if args.seeds < 4:
        parser.error("at least four seeds")

    start = time.time()
    amplitudes = np.round(np.arange(args.step, args.top + args.step / 2, args.step), 4).tolist()
    seeds = [100 + 17 * k for k in range(args.seeds)]
    jobs = [(a, s, args.noise, legacy, args.quiet) for legacy in (True, False) for a in amplitudes for s in seeds]
    with Pool(args.jobs) as pool:
        results = dict(pool.map(run, jobs, chunksize=4))

    # The figure is the lowest amplitude from which every seed decodes at
    # every step up to the top, so a lucky seed below it does not count.
    print("noise sigma %.1f codes, %d seeds, beacon of %d sync chips and %d payload bits after %d quiet windows" %
          (args.noise, len(seeds), LENGTH, PAYLOAD, args.quiet))
    for legacy, name in ((True, "E >> 7 (release 1.0)"), (False, "min(E, 2**24 - 1)")):
        passing = [all(results[(a, s, args.noise, legacy, args.quiet)] for s in seeds) for a in amplitudes]
        weakest = None
        for index in range(len(amplitudes) - 1, -1, -1):
            if not passing[index]:
                break
            weakest = amplitudes[index]
        if weakest is None:
            print("%-22s no amplitude up to %.2f codes decodes at every seed" % (name, args.top))
        else:
            print("%-22s weakest beacon %.2f codes (bin magnitude about %.0f)" % (name, weakest, 2 * weakest))
    print("runtime %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
