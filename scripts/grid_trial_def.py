#!/usr/bin/env python3
"""Put another floorplan's power grid into a routed DEF, to judge a grid change by its static drop.

The drop of a grid depends on its own wires and on where the cells draw
current, not on the signal routing, so a grid that only a floorplan has yet
can be measured on the placement of a routed layout: the routed DEF keeps its
components and nets, and takes the SPECIALNETS of the floorplan's DEF and
any via definitions that those use. The result is for sign-off's ir check
alone; its special wires may cross the routed signal wires.
"""
import argparse
import re
import sys


def section(text, name):
    """The match of a DEF section NAME, with its count and body."""
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"grid_trial_def: no {name} section")
    return match


def vias(body):
    """Via definitions by name."""
    found = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        name = re.match(r"\s*- (\S+)", chunk)
        if name:
            found[name.group(1)] = chunk if chunk.endswith("\n") else chunk + "\n"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed DEF whose cells and nets are kept")
    parser.add_argument("--grid", required=True, help="DEF (a floorplan's) whose power grid is taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    routed = open(args.routed).read()
    grid = open(args.grid).read()

    kept, taken = vias(section(routed, "VIAS").group(2)), vias(section(grid, "VIAS").group(2))
    added = 0
    for name, text in taken.items():
        if name not in kept:
            kept[name] = text
            added += 1
        elif kept[name].split() != text.split():
            sys.exit(f"grid_trial_def: via {name} differs between the two DEFs")
    old = section(routed, "VIAS")
    text = routed[:old.start()] + f"VIAS {len(kept)} ;\n" + "".join(kept.values()) + "END VIAS\n" + routed[old.end():]
    old = section(text, "SPECIALNETS")
    text = text[:old.start()] + section(grid, "SPECIALNETS").group(0) + text[old.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"grid_trial_def: {args.out} with the grid of {args.grid} ({added} via definitions added)")


if __name__ == "__main__":
    main()
