#!/usr/bin/env python3
"""Random runs of the reference model for the rules of symbol timing, the
floors and hop prediction, with the current rules and with earlier ones.

  weak     a hopping panel of 7 codes (--amplitude) in 6 codes rms of noise
           after 240 windows of noise, random carriers on tip, chips on the
           window edges (FRAME_LEN 16, HOP_PERIOD 2, sync of 10 at threshold
           10, no payload), 10 frames (--frames), its carrier on after each
           beacon (--no-tail: off)
  margin   a panel of 150 codes with a steady tone of 400 to 450 codes on
           tip midway between its two carriers, eight apart (seed 0: carriers
           35 and 27, tone of 436 codes at 31), chips on the window edges
  neighbour  carriers 46 and 15, 150 codes, chips at the given offsets, one
           window of 500 codes on carrier 14 at frame position 0 of frames
           7, 9 and 11, the beacons ending well before each frame's end
  tones    carriers 20 and 31 at 150 codes, no carrier after the beacons, the
           reset floors, steady tones of 400 to 440 codes on tip at carriers
           9, 3 and 40 from frame 8, the panel silent in frames 11 and 13,
           24 frames
  change   a panel of 150 codes as in tones, without tones, random carriers,
           that changes both carriers at frame 12 to two others, 20 frames
  swap     a panel of 800 codes in 6 codes rms of noise, two random carriers,
           FRAME_LEN 20, HOP_PERIOD 2, a random sync of 13 chips, one payload
           chip, chips on the window edges until frame 4 and 53 to 58
           samples into the windows from there on, 12 frames
  request_search  four random carriers at 800 codes, FRAME_LEN 17,
           HOP_PERIOD 4, a random sync of 13 chips, no payload, no carrier
           after the beacons, chips 62 to 64 samples into the windows, the
           first frame starting at a random window, 10 frames
  request_locked  three random carriers at 800 codes, FRAME_LEN 15,
           HOP_PERIOD 3, a random sync of 12 chips, no payload, no carrier
           after the beacons, chips on the window edges until frame 7 and 63
           to 68 samples into the windows from there on, 16 frames
  slip_tail  request_locked's panel with a random sync of --length chips
           (default 10) and its carrier on after the beacons
  lock_tones  two random carriers at 150 codes, chips on the window edges,
           FRAME_LEN 16, HOP_PERIOD 2, a sync of 10 chips, no payload, no
           carrier after the beacons, the reset floors, three steady tones of
           400 to 440 codes on tip at random carriers from position 13 of the
           frame after the lock, 24 frames

Each line gives, for each rule set, the windows moved, the first lock
windows, the frames whose conclusion lost the lock, and the sync-end
windows of beacons with no hit on their own carrier (every beacon for weak
and request_search, those after the first lock for the others). The offset
printed for swap, request_search, request_locked and slip_tail is the one
drawn."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import uplink_model as um  # noqa: E402

# Earlier releases' rules, each with release 1.7's locked take
RULES = {"release_1_4": cases.RELEASE_1_4, "release_1_5": dict(cases.RELEASE_1_7, **cases.RELEASE_1_5),
         "release_1_6": dict(cases.RELEASE_1_7, **cases.RELEASE_1_6), "release_1_7": cases.RELEASE_1_7,
         "track_rule_1_4": dict(cases.RELEASE_1_7, **cases.RELEASE_1_5, legacy_confirm=True), "current": {}}
FAULT_KINDS = ("swap", "request_search", "request_locked", "slip_tail", "lock_tones")
FRAME_LEN, HOP_PERIOD, LENGTH = 16, 2, 10


def pick_pair(rng, low=2, high=62, apart=4, avoid=()):
    while True:
        a, b = int(rng.integers(low, high)), int(rng.integers(low, high))
        if abs(a - b) >= apart and all(min(abs(a - c), abs(b - c)) >= apart for c in avoid):
            return a, b


def pick_carriers(rng, count, apart=4, avoid=()):
    chosen = []
    while len(chosen) < count:
        c = int(rng.integers(2, 62))
        if all(abs(c - other) >= apart for other in chosen + list(avoid)):
            chosen.append(c)
    return chosen


def fault_stimulus(kind, seed, offset, slip_length=10):
    """Stimuli of swap, request_search, request_locked, slip_tail and
    lock_tones. Every beacon holds its own panel clock, since a slip changes
    it mid-run."""
    rng = np.random.default_rng(seed)
    if kind == "swap":
        frame_len, hop_period, length, payload, count = 20, 2, 13, 1, 2
        amplitude, tail, first, slip, periods = 800.0, True, 0, 4, 12 * 20
        offset = offset or int(rng.integers(53, 59))
    elif kind == "request_search":
        frame_len, hop_period, length, payload, count = 17, 4, 13, 0, 4
        amplitude, tail, slip, periods = 800.0, False, 0, 10 * 17
        first = -int(rng.integers(0, frame_len))
        offset = offset or int(rng.integers(62, 65))
    elif kind == "request_locked":
        frame_len, hop_period, length, payload, count = 15, 3, 12, 0, 3
        amplitude, tail, first, slip, periods = 800.0, False, -3, 7, 16 * 15
        offset = offset or int(rng.integers(63, 69))
    elif kind == "slip_tail":
        frame_len, hop_period, length, payload, count = 15, 3, slip_length, 0, 3
        amplitude, tail, first, slip, periods = 800.0, True, -3, 7, 16 * 15
        offset = offset or int(rng.integers(63, 69))
    else:
        frame_len, hop_period, length, payload, count = FRAME_LEN, HOP_PERIOD, LENGTH, 0, 2
        amplitude, tail, first, slip, periods = 150.0, False, 0, None, 24 * FRAME_LEN
        offset = 0
    sequence = [(c, 0) for c in pick_carriers(rng, count)]
    sync = cases.make_sync(length, rng)
    stream = cases.Stream(periods)
    frames = cases.hopping_frames(first, frame_len, (periods - first) // frame_len + 2, sequence, payload, rng)
    if slip is None:
        beacons = cases.panel(stream, frames, amplitude, sync, rng, tail=tail)
    elif slip == 0:
        beacons = cases.panel(stream, frames, amplitude, sync, rng, tail=tail, clock=(float(offset), 1.0))
        for b in beacons:
            b["clock"] = (float(offset), 1.0)
    else:
        before, after = cases.slipped_panel(stream, frames, amplitude, sync, rng, slip, float(offset), tail=tail)
        for b in after:
            b["clock"] = (float(offset), 1.0)
        beacons = before + after
    writes, _ = cases.setup_writes(frame_len, hop_period, {0: (length, length, payload, cases.bits_to_int(sync))})

    # the tones start after the lock that the panel alone gives
    if kind == "lock_tones":
        quiet = um.Chip(4, observe=False).run(stream.codes(6.0, seed + 1), writes, periods)
        locks = [info["window"] for _, k, info in quiet.events if k == "lock"]
        if locks:
            frame = quiet.window_frame[locks[0]] + 1
            start = min(w for w, f in quiet.window_frame.items() if f == frame) + 13
            for c in pick_carriers(rng, 3, avoid=[c for c, _ in sequence]):
                stream.tone(0, c, float(rng.uniform(400, 440)), float(rng.uniform(0, 6.28)), 128 * start,
                            128 * periods)
    return sequence, stream.codes(6.0, seed + 1), writes, periods, beacons, offset


def stimulus(kind, seed, offset, args):
    rng = np.random.default_rng(seed)
    clock = None
    if kind == "weak":
        a, b = pick_pair(rng)
        codes, writes, _, periods, beacons = cases.weak_panel(seed, [(a, 0), (b, 0)], args.frames, not args.no_tail,
                                                              args.amplitude)
        return [(a, 0), (b, 0)], codes, writes, periods, beacons, None
    tail = True
    silent, change, tones, floors = (), None, [], True
    if kind == "margin":
        if seed == 0:
            sequence, tone = [(35, 0), (27, 0)], (31, 436.0)
        else:
            a = int(rng.integers(6, 58))
            b = a + int(rng.choice([-8, 8]))
            sequence, tone = [(a, 0), (b, 0)], ((a + b) // 2, float(rng.uniform(400, 450)))
        amplitude, first, periods = 150.0, 0, 24 * FRAME_LEN
    elif kind == "neighbour":
        sequence, amplitude, first, periods = [(46, 0), (15, 0)], 150.0, 0, 14 * FRAME_LEN
        clock, tail = (float(offset), 1.0), False
    elif kind == "tones":
        sequence, amplitude, first, periods = [(20, 0), (31, 0)], 150.0, 0, 24 * FRAME_LEN
        tail, silent, floors = False, (11, 13), False
        tones = [(9, float(rng.uniform(400, 440))), (3, float(rng.uniform(400, 440))),
                 (40, float(rng.uniform(400, 440)))]
    else:
        a, b = pick_pair(rng)
        c, d = pick_pair(rng, avoid=(a, b))
        sequence, amplitude, first, periods = [(a, 0), (b, 0)], 150.0, 0, 20 * FRAME_LEN
        tail, change, floors = False, (12, [(c, 0), (d, 0)]), False
    sync = cases.make_sync(LENGTH, rng)
    stream = cases.Stream(periods)
    frames = cases.hopping_frames(first, FRAME_LEN, (periods - first) // FRAME_LEN + 2, sequence, 0, rng)
    if change:
        for k in range(change[0], len(frames)):
            frames[k]["carrier"], frames[k]["channel"] = change[1][k % 2]
    for f in silent:
        frames[f]["silent"] = True
    beacons = cases.panel(stream, frames, amplitude, sync, rng, tail=tail, clock=clock)
    if kind == "margin":
        stream.tone(0, tone[0], tone[1], float(rng.uniform(0, 6.28)), 0, 128 * periods)
    if kind == "neighbour":
        for f in (7, 9, 11):
            w = f * FRAME_LEN
            stream.tone(0, 14, 500.0, float(rng.uniform(0, 6.28)), 128 * w, 128 * (w + 1))
    for c, level in tones:
        stream.tone(0, c, level, float(rng.uniform(0, 6.28)), 128 * 8 * FRAME_LEN, 128 * periods)
    codes = stream.codes(6.0, seed + 1)
    writes, t = cases.setup_writes(FRAME_LEN, HOP_PERIOD, {0: (LENGTH, LENGTH, 0, cases.bits_to_int(sync))})
    if floors:
        # the panel's carriers pass over FLOOR_INIT from the first frame
        for i, (c, ch) in enumerate(sequence):
            writes.append((t + cases.SLOT * i, 0x0100 + 64 * ch + c, 0x08 << 24))
    return sequence, codes, writes, periods, beacons, clock


def run(kind, seed, offset, rules, args):
    if kind in FAULT_KINDS:
        sequence, codes, writes, periods, beacons, offset = fault_stimulus(kind, seed, offset, args.length)
        clock = None
    else:
        sequence, codes, writes, periods, beacons, clock = stimulus(kind, seed, offset, args)
    out = {}
    for name in rules:
        chip = um.Chip(args.lanes, observe=False, **RULES[name]).run(codes, writes, periods)
        locks = [info["window"] for _, k, info in chip.events if k == "lock"]
        losses = [info["frame"] for _, k, info in chip.events if k == "loss"]
        lost = []
        for b in beacons:
            # the pen's clock where the panel has none of its own, so that a
            # beacon after a window move is looked for in its moved window
            beacon_clock = b.get("clock", clock) or (0.0, 1.0)
            window = cases.chip_window(chip, beacon_clock, b["sync_end"])
            if window is None or window + 3 >= periods:
                continue
            if kind not in ("weak", "request_search") and not (locks and locks[0] < window):
                continue
            if not [h for h in chip.hits if h["carrier"] == b["carrier"] and h["window"] == window]:
                lost.append(window)
        out[name] = (cases.moves_of(chip), locks[:2], losses, lost)
    return seed, offset, sequence, out


def main():
    parser = argparse.ArgumentParser(description="Random model runs of the locked rules.")
    parser.add_argument("kind", choices=("weak", "margin", "neighbour", "tones", "change") + FAULT_KINDS)
    parser.add_argument("--seeds", default="1:17", help="first:end")
    parser.add_argument("--offsets", default="0",
                        help="comma separated, for neighbour, swap, slip_tail and the request kinds (0 draws one)")
    parser.add_argument("--rules", default="release_1_5,current")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--frames", type=int, default=10, help="frames after window 240, for weak")
    parser.add_argument("--length", type=int, default=10, help="sync chips, for slip_tail")
    parser.add_argument("--amplitude", type=float, default=7.0, help="codes, for weak")
    parser.add_argument("--no-tail", action="store_true", help="no carrier after the beacons, for weak")
    parser.add_argument("--quiet", action="store_true", help="print only the runs that move, lose or unlock")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    first, end = (int(v) for v in args.seeds.split(":"))
    rules = args.rules.split(",")
    tasks = [(args.kind, s, int(o), rules, args) for o in args.offsets.split(",") for s in range(first, end)]
    with multiprocessing.Pool(args.workers) as pool:
        results = pool.starmap(run, tasks)
    totals = {name: [0, 0, 0, 0] for name in rules}
    for seed, offset, sequence, out in results:
        if not args.quiet or any(out[n][0] or out[n][2] or out[n][3] for n in rules):
            print("seed %d offset %d carriers %s  %s" % (seed, offset, [c for c, _ in sequence], "  ".join(
                "%s moves %s lock %s loss %s lost %s" % ((n,) + out[n]) for n in rules)))
        for n in rules:
            totals[n][0] += bool(out[n][0])
            totals[n][1] += bool(out[n][3])
            totals[n][2] += len(out[n][3])
            totals[n][3] += bool(out[n][2])
    for n in rules:
        print("FIGURE %s_%s lanes %d runs_with_moves %d runs_losing %d beacons_lost %d runs_unlocked %d of %d runs" %
              ((args.kind, n, args.lanes) + tuple(totals[n]) + (len(results),)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
