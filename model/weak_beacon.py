#!/usr/bin/env python3
"""Weakest beacon that the model decodes in noise, with either energy scale."""

import argparse
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import uplink_model as um  # noqa: E402

LENGTH, PAYLOAD = 12, 8


def outcome(amplitude, seed, noise, legacy, quiet):
    """Whether the beacon is decoded, whether a report of its carrier and
    channel ends 1 to PAYLOAD windows early, and whether its own sync end is
    reported with another payload."""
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
    decoded = early = wrong = False
    for _, words, _ in chip.reports:
        if ((words[0] >> 21) & 63, (words[0] >> 27) & 1) != (carrier, channel):
            continue
        if 1 <= beacon["sync_end"] - words[3] <= PAYLOAD:
            early = True
        if words[3] != beacon["sync_end"]:
            continue
        if words[1] | (words[2] << 32) == cases.bits_to_int(bits):
            decoded = True
        else:
            wrong = True
    return decoded, early, wrong


def run(job):
    try:
        return job, outcome(*job), None
    except Exception as error:
        return job, None, "%s: %s" % (type(error).__name__, error)


def collect(jobs, workers):
    results, failures = {}, []
    try:
        with ProcessPoolExecutor(workers) as pool:
            for job, result, error in pool.map(run, jobs, chunksize=4):
                if error is None:
                    results[job] = result
                else:
                    failures.append("job %s failed: %s" % (job, error))
    except BrokenProcessPool as error:
        failures.append("a worker died: %s" % error)
    missing = [job for job in jobs if job not in results]
    if failures or missing:
        for line in failures[:10]:
            print(line, file=sys.stderr)
        sys.exit("weak_beacon: %d job(s) failed, %d of %d results missing" % (len(failures), len(missing), len(jobs)))
    return results


def losses(args, seeds):
    """Beacons lost at each amplitude, with the current energy only."""
    jobs = [(a, s, args.noise, False, args.quiet) for a in args.amplitudes for s in seeds]
    results = collect(jobs, args.jobs)
    print("noise sigma %.1f codes, %d seeds from %d, beacon of %d sync chips and %d payload bits after %d quiet windows,"
          " energy min(E, 2**24 - 1)" % (args.noise, len(seeds), seeds[0], LENGTH, PAYLOAD, args.quiet))
    print("amplitude  lost  early hit  wrong payload  lost without early hit")
    for a in args.amplitudes:
        outcomes = [results[(a, s, args.noise, False, args.quiet)] for s in seeds]
        lost = [o for o in outcomes if not o[0]]
        early = sum(o[1] for o in lost)
        wrong = sum(o[2] for o in lost)
        print("%9.2f  %4d  %9d  %13d  %d of %d" % (a, len(lost), early, wrong, len(lost) - early, len(seeds) - early))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--noise", type=float, default=6.0, help="noise sigma in ADC codes")
    parser.add_argument("--seeds", type=int, default=6, help="seeds per amplitude, at least 4")
    parser.add_argument("--step", type=float, default=0.25, help="amplitude step in ADC codes")
    parser.add_argument("--top", type=float, default=12.0, help="largest amplitude tried")
    parser.add_argument("--quiet", type=int, default=120, help="windows of noise alone before the beacon")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--amplitudes", type=float, nargs="+",
                        help="count the beacons lost at these amplitudes instead, with the current energy")
    parser.add_argument("--seed-base", type=int, default=100, help="first seed, the others 17 apart")
    args = parser.parse_args()
    if args.amplitudes is None and args.seeds < 4:
        parser.error("at least four seeds")

    start = time.time()
    seeds = [args.seed_base + 17 * k for k in range(args.seeds)]
    if args.amplitudes is not None:
        losses(args, seeds)
        print("runtime %.0f s" % (time.time() - start))
        return

    amplitudes = np.round(np.arange(args.step, args.top + args.step / 2, args.step), 4).tolist()
    jobs = [(a, s, args.noise, legacy, args.quiet) for legacy in (True, False) for a in amplitudes for s in seeds]
    results = collect(jobs, args.jobs)

    # The figure is the lowest amplitude from which every seed decodes at
    # every step up to the top, so a lucky seed below it does not count.
    print("noise sigma %.1f codes, %d seeds, beacon of %d sync chips and %d payload bits after %d quiet windows" %
          (args.noise, len(seeds), LENGTH, PAYLOAD, args.quiet))
    for legacy, name in ((True, "E >> 7 (release 1.0)"), (False, "min(E, 2**24 - 1)")):
        passing = [all(results[(a, s, args.noise, legacy, args.quiet)][0] for s in seeds) for a in amplitudes]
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
