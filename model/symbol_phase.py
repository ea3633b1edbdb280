#!/usr/bin/env python3
"""Decoding at every symbol phase (design review S1).

A single beacon is sent with its chips starting OFFSET samples into the pen's
windows, for offsets spread over a window, and the reference model is asked
whether it reports the beacon. The pen has no symbol timing recovery, so the
test is expected to fail at offsets near half a window; it stays as a listed
miss until the recovery is built.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import uplink_model as um  # noqa: E402

SYNC_LENGTH = 16
PAYLOAD = [1, 0, 1, 1]
WINDOWS = 30
CARRIER = 21
CHANNEL = 0
AMPLITUDE = 1000.0


def beacon_reported(offset, seed=7):
    rng = np.random.default_rng(seed)
    sync = cases.make_sync(SYNC_LENGTH, rng)
    stream = cases.Stream(WINDOWS)

    # reference symbol, then one chip a window, all shifted by the offset
    phase = float(rng.uniform(0, 2 * np.pi))
    first = 128 * 3 + offset
    stream.tone(CHANNEL, CARRIER, AMPLITUDE, phase, first - 128, first)
    chips = sync + PAYLOAD
    for j, chip in enumerate(chips):
        phase += np.pi * chip
        stream.tone(CHANNEL, CARRIER, AMPLITUDE, phase, first + 128 * j, first + 128 * (j + 1))

    codes = stream.codes(1.0, seed)
    threshold = SYNC_LENGTH - 2
    protocols = {0: (SYNC_LENGTH, threshold, len(PAYLOAD), cases.bits_to_int(sync))}
    writes, _ = cases.setup_writes(None, None, protocols, control=0x2)
    chip = um.Chip(lanes=4).run(codes, writes, WINDOWS)
    for _, words, _ in chip.reports:
        carrier = (words[0] >> 21) & 0x3F
        channel = (words[0] >> 27) & 1
        if carrier == CARRIER and channel == CHANNEL:
            return True
    return False


def main():
    missed = []
    for offset in range(0, 128, 16):
        found = [beacon_reported(offset, seed) for seed in (1, 2, 3, 4)]
        print("offset %3d samples: reported in %d of 4 noise seeds" % (offset, sum(found)))
        if not all(found):
            missed.append(offset)
    if missed:
        print("FAIL: beacon missed at symbol offsets %s" % missed)
        return 1
    print("PASS: beacon reported at every symbol offset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
