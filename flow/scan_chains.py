#!/usr/bin/env python3
"""Scan groups and chains of a scan hand-off file as Tcl lists, for the layout scripts."""

import json
import sys


def word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scan_chains.py HANDOFF.json OUT.tcl")
    with open(sys.argv[1]) as file:
        handoff = json.load(file)
    with open(sys.argv[2], "w") as file:
        for group in handoff["groups"]:
            file.write(f"set scan_group_clock({group['group']}) {word(group['clock'])}\n")
            file.write(f"set scan_group_flops({group['group']}) {{\n")
            file.writelines(f"  {word(name)}\n" for name in group["flops"])
            file.write("}\n")
        for chain in handoff["chains"]:
            index = chain["chain"]
            file.write(f"set scan_chain_group({index}) {chain['group']}\n")
            file.write(f"set scan_chain_ports({index}) {{{word(chain['scan_in'])} {word(chain['scan_out'])}}}\n")
            file.write(f"set scan_chain_flops({index}) {{\n")
            file.writelines(f"  {word(name)}\n" for name in chain["flops"])
            file.write("}\n")


if __name__ == "__main__":
    main()
