#!/usr/bin/env python3
"""Names that the ECO adds to or takes from the start, as the [frozen] table's except list."""

import argparse
import re


def tcl_names(path, variable):
    """First words of each entry of a list variable in the patch file."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^set %s \{\n(.*?)^\}" % variable, text, re.S | re.M)
    names = []
    for line in match.group(1).splitlines():
        found = re.match(r"\s*\{+([^{}]+)\}", line)
        if found:
            names.append(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the patch's Tcl lists")
    parser.add_argument("--swept", required=True, help="cells swept as dead")
    args = parser.parse_args()

    removed = tcl_names(args.patch, "patch_removed")
    added = tcl_names(args.patch, "patch_flops")
    with open(args.swept) as file:
        swept = sorted({line.split()[0].replace("\\", "") for line in file if line.strip()})

    def block(comment, names):
        print(f"  # {comment}")
        for name in names:
            print(f'  "{name}",')

    print("except = [")
    block("copies of clock leaf buffers beside new registers", ["eco_clock_leaf_*"])
    block("registers that the new RTL adds, new sinks of the clock trees", added)
    block("registers that the new RTL removes", removed)
    block("cells of the replaced cones, swept as dead, with their antenna diodes", swept)
    print("]")


if __name__ == "__main__":
    main()
