#!/usr/bin/env python3
"""Every list order of a carrier and its neighbours at one score gives the frame's hop word to
the middle carrier in the reference model, and an earlier rule given by --legacy fails."""

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import uplink_model as um  # noqa: E402

RULES = {"tie": "release 1.2", "middle": "release 1.3"}


def best_of(order, rule=None, predicted=None):
    options = {"legacy_" + rule: True} if rule else {}
    chip = um.Chip(4, observe=False, **options)
    chip.regs[0x0003] = 32
    chip.protocols[0].length = 12
    window = 17
    chip.window_frame[window] = 0
    chip.window_pos[window] = 17
    chip.window_pred[window] = predicted
    chip.capture_window_now = 18
    for carrier in order:
        chip.hop_hit(0.0, dict(protocol=0, channel=0, carrier=carrier, score=12, window=window))
    return chip.frame_best[0]["carrier"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--legacy", nargs="?", const="tie", choices=sorted(RULES),
                        help="judge an earlier rule instead, which must fail (default tie, release 1.2)")
    args = parser.parse_args()
    judged = args.legacy
    name = RULES.get(judged, "this rule")

    # orders and the carrier that must take the word, without a prediction
    orders = [(order, 20) for order in itertools.permutations((19, 20, 21))]
    orders.append(((20, 22, 19), 20))
    orders.append(((2, 3, 1, 0), 2))
    orders.append(((30, 31, 29, 32), 30))
    failures = 0
    for order, expected in orders:
        found = best_of(order, judged)
        failures += found != expected
        others = "".join(", %s %d" % (RULES[rule], best_of(order, rule)) for rule in sorted(RULES) if rule != judged)
        print("%-18s %s %d%s  %s" % (order, name, found, others, "ok" if found == expected else "FAIL"))

    # A masked frame keeps the first hit found, so a word that named the
    # neighbour 1 returns to 2, which leads the list.
    if judged is None:
        found = best_of((2, 1, 0), predicted=1)
        failures += found != 2
        print("%-18s masked to 0..2, %d  %s" % ((2, 1, 0), found, "ok" if found == 2 else "FAIL"))
    print("tie_orders: %s" % ("PASS" if failures == 0 else "FAIL, %d orders" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
