#!/usr/bin/env python3
"""Every list order of a carrier and its neighbours at one score gives the frame's hop word to
the middle carrier in the reference model, and not with release 1.2's rule."""

import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import uplink_model as um  # noqa: E402


def best_of(order, legacy, extra=()):
    chip = um.Chip(4, observe=False, legacy_tie=legacy)
    chip.regs[0x0003] = 32
    chip.protocols[0].length = 12
    window = 17
    chip.window_frame[window] = 0
    chip.window_pos[window] = 17
    chip.capture_window_now = 18
    for carrier in list(order) + list(extra):
        chip.hop_hit(0.0, dict(protocol=0, channel=0, carrier=carrier, score=12, window=window))
    return chip.frame_best[0]["carrier"]


def main():
    # --legacy judges release 1.2's rule instead, which must fail
    judged = "--legacy" in sys.argv[1:]
    failures = 0
    for order in itertools.permutations((19, 20, 21)):
        fixed, legacy = best_of(order, judged), best_of(order, True)
        status = "ok" if fixed == 20 else "FAIL"
        failures += fixed != 20
        print("%-14s middle rule %d, release 1.2 %d  %s" % (order, fixed, legacy, status))
    # a second panel two carriers off takes nothing from the first
    two = best_of((20, 22, 19), judged)
    print("(20, 22, 19)   middle rule %d  %s" % (two, "ok" if two == 20 else "FAIL"))
    failures += two != 20
    print("tie_orders: %s" % ("PASS" if failures == 0 else "FAIL, %d orders" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
