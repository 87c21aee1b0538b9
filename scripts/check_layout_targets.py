#!/usr/bin/env python3
"""Check a layout's SLVT share, the slice utilization and the top's channel widths."""

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
SLICE_CONFIG = os.path.join(ROOT, "flow", "are_slice", "config.mk")
SLICE_LEF = os.path.join(ROOT, "build", "flow", "are_slice", "are_slice.lef")

SLVT_LIMIT = 25.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT = 10.0
SLICE_COUNT = 8

FILL = ("FILLER", "DECAP")
PHYSICAL_ONLY = FILL + ("TAPCELL",)

# Side that a slice's port edge faces, by orientation. The slice has its
# ports on its east edge as drawn, and may be flipped but never turned.
PORT_SIDE = {"N": "east", "FS": "east", "FN": "west", "S": "west"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Class, width and height of every macro and site."""
    masters, sites = {}, {}
    for path in paths:
        found = re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", read_text(path), re.S | re.M)
        if not found:
            raise Unreadable(f"{path} holds no MACRO or SITE")
        for kind, name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            group = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            if not size or not group:
                raise Unreadable(f"{path}: {kind} {name} has no SIZE or CLASS")
            entry = (group.group(1), float(size.group(1)), float(size.group(2)))
            (masters if kind == "MACRO" else sites).setdefault(name, entry)
    return masters, sites


def sram_lefs(config):
    names = read_config(config).get("SRAM_MASTERS", "").split()
    if not names:
        raise Unreadable(f"{config} names no SRAM_MASTERS")
    return names, [os.path.join(LEF_DIR, name + ".lef") for name in names]


def read_def(path):
    """Units, die outline, rows and components of a DEF, in DEF units."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.S | re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise Unreadable(f"{path} has no UNITS, DIEAREA or COMPONENTS")

    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise Unreadable(f"{path}: DIEAREA has {len(points)} points")

    rows = [(site, int(x), int(y), int(count) * int(step)) for site, x, y, count, step in re.findall(
        r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M)]

    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: cannot parse component '{entry.strip()[:60]}'")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orient = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None)
        components.append((match.group(1).replace("\\", ""), match.group(2), x, y, orient))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS declares {section.group(1)}, {len(components)} read")
    return {"units": int(units.group(1)), "die": points, "rows": rows, "components": components}


def verdict(passed, text):
    print(("PASS " if passed else "FAIL ") + text)
    return passed


# SLVT share
# The limit applies to the functional cells, so fill, decaps and taps count
# only in the second figure. Macros are left out.
def check_slvt(args):
    layout = read_def(args.def_file)
    masters, _ = read_lefs(CELL_LEFS + sram_lefs(args.config)[1] + args.lef)
    cells = []
    for name, master, *_ in layout["components"]:
        if master not in masters:
            raise Unreadable(f"{args.def_file}: {name} has the unknown master {master}")
        if masters[master][0].split()[0] == "CORE":
            cells.append(master)
    functional = [master for master in cells if not master.startswith(PHYSICAL_ONLY)]
    if not functional:
        raise Unreadable(f"{args.def_file} holds no standard cells")

    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in functional)
    slvt_all = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    share = 100.0 * slvt / len(functional)
    return verdict(share <= SLVT_LIMIT,
                   f"slvt: {share:.1f}% SLVT ({slvt} of {len(functional)} cells without fill, decaps and taps), "
                   f"limit {SLVT_LIMIT:.0f}%; with them {100.0 * slvt_all / len(cells):.1f}% "
                   f"({slvt_all} of {len(cells)})")


# Slice utilization
def core_box(layout, margin, sites, path):
    """The die less the core margin, which the rows must fill."""
    units = layout["units"]
    xs, ys = zip(*layout["die"])
    if len(layout["die"]) != 4:
        raise Unreadable(f"{path}: the slice die is not a rectangle")
    core = (min(xs) / units + margin, min(ys) / units + margin, max(xs) / units - margin, max(ys) / units - margin)

    if not layout["rows"]:
        raise Unreadable(f"{path} has no rows")
    site = layout["rows"][0][0]
    if site not in sites:
        raise Unreadable(f"{path}: unknown site {site}")
    extent = (min(row[1] for row in layout["rows"]) / units, min(row[2] for row in layout["rows"]) / units,
              max(row[1] + row[3] for row in layout["rows"]) / units,
              max(row[2] for row in layout["rows"]) / units + sites[site][2])
    if any(abs(a - b) > 0.06 for a, b in zip(core, extent)):
        raise Unreadable(f"{path}: the rows span ({', '.join(f'{v:.3f}' for v in extent)}), not the core "
                         f"({', '.join(f'{v:.3f}' for v in core)}) that the die less {margin} um gives")
    return core


def placed_area(layout, masters, srams, path, as_scan):
    """Cells, taps and macros, less fill; with as_scan, each flop at the size of its scan flop."""
    area, seen = 0.0, set()
    for name, master, *_ in layout["components"]:
        if master.startswith(FILL):
            continue
        flop = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$", master)
        if as_scan and flop:
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
        if master not in masters:
            raise Unreadable(f"{path}: {name} has the unknown master {master}")
        seen.add(master)
        area += masters[master][1] * masters[master][2]
    missing = [sram for sram in srams if sram not in seen]
    if missing:
        raise Unreadable(f"{path} has no instance of {', '.join(missing)}")
    return area


def check_utilization(args):
    settings = read_config(args.config)
    try:
        target = float(settings["SLICE_UTILIZATION"])
        margin = float(settings["SLICE_CORE_MARGIN"])
    except (KeyError, ValueError):
        raise Unreadable(f"{args.config}: SLICE_UTILIZATION or SLICE_CORE_MARGIN is missing or not a number")
    srams, lefs = sram_lefs(args.config)
    masters, sites = read_lefs(CELL_LEFS + lefs)

    figures = []
    for path, as_scan in ((args.floorplan, True), (args.final, False)):
        layout = read_def(path)
        core = core_box(layout, margin, sites, path)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = placed_area(layout, masters, srams, path, as_scan)
        figures.append((100.0 * area / core_area, area, core_area))

    (floorplan, area, core_area), final = figures[0], figures[1][0]
    return verdict(abs(floorplan - target) <= UTILIZATION_TOLERANCE,
                   f"utilization: floorplan {floorplan:.2f}% ({area:.1f} um2 of cells, taps and SRAMs over "
                   f"{core_area:.1f} um2 of core), target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}; "
                   f"final {final:.2f}% (information)")


# Top channels
# Every side of every slice is measured to the nearest slice or die edge in
# front of it. The gap is a channel unless it is one of the top's logic
# regions: the spine, which every port edge faces, and, beside the east stack
# (ports west), the east strip behind it and the band above it.
def facing(box, side, slices, edges):
    """Nearest slice or die edge in front of one side of a box, as (gap, name)."""
    axis = 1 if side in ("north", "south") else 0
    sign = 1 if side in ("north", "east") else -1
    low, high = box[1 - axis], box[3 - axis]
    front = box[axis + 2] if sign > 0 else box[axis]
    best = None
    for name, other in slices:
        if other is box or not (other[1 - axis] < high and low < other[3 - axis]):
            continue
        gap = ((other[axis] if sign > 0 else other[axis + 2]) - front) * sign
        if gap >= 0 and (best is None or gap < best[0]):
            best = (gap, name)
    for start, end in edges:
        if start[axis] != end[axis] or not (min(start[1 - axis], end[1 - axis]) < high
                                            and low < max(start[1 - axis], end[1 - axis])):
            continue
        gap = (start[axis] - front) * sign
        if gap >= 0 and (best is None or gap < best[0]):
            best = (gap, "die edge")
    return best


def check_channels(args):
    layout = read_def(args.def_file)
    masters, _ = read_lefs([args.lef])
    if "are_slice" not in masters:
        raise Unreadable(f"{args.lef} has no are_slice")
    units = layout["units"]
    width, height = (round(size * units) for size in masters["are_slice"][1:])

    slices, ports = [], {}
    for name, master, x, y, orient in layout["components"]:
        if master != "are_slice":
            continue
        if orient not in PORT_SIDE:
            raise Unreadable(f"{args.def_file}: slice {name} is not placed, or turned ({orient})")
        slices.append((name, (x, y, x + width, y + height)))
        ports[name] = PORT_SIDE[orient]
    if len(slices) != SLICE_COUNT:
        raise Unreadable(f"{args.def_file} has {len(slices)} instances of are_slice, not {SLICE_COUNT}")

    for index, (name, box) in enumerate(slices):
        for other, second in slices[index + 1:]:
            if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
                raise Unreadable(f"{args.def_file}: slices {name} and {other} overlap")

    die = layout["die"]
    edges = list(zip(die, die[1:] + die[:1]))
    gaps, seen = [], set()
    for name, box in slices:
        for side in ("north", "south", "east", "west"):
            found = facing(box, side, slices, edges)
            if found is None:
                raise Unreadable(f"{args.def_file}: nothing faces the {side} side of slice {name}, "
                                 f"so it leaves the die")
            gap, neighbour = found
            pair = frozenset((name, neighbour)) if neighbour != "die edge" else (name, side)
            if pair in seen:
                continue
            seen.add(pair)
            if side == ports[name]:
                region = "spine"
            elif ports[name] == "west" and side == "east":
                region = "east strip"
            elif ports[name] == "west" and side == "north" and neighbour == "die edge":
                region = "band"
            else:
                region = "channel"
            gaps.append((region, f"{name} {side} to {neighbour}", gap / units))

    channels = [gap for gap in gaps if gap[0] == "channel"]
    for region, where, gap in gaps:
        print(f"  {region:<10} {where:<50} {gap:8.3f} um" + ("" if region == "channel" else " (logic, not a channel)"))
    wide = [gap for gap in channels if gap[2] > CHANNEL_LIMIT]
    widest = max(channels, key=lambda gap: gap[2])
    return verdict(not wide, f"channels: {len(wide)} of {len(channels)} wider than {CHANNEL_LIMIT:.0f} um, "
                             f"widest {widest[2]:.3f} um ({widest[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="share of SLVT cells in a DEF, limit 25%%")
    slvt.add_argument("--def", dest="def_file", required=True)
    slvt.add_argument("--lef", nargs="+", default=[], help="LEFs of macros beyond the slice's SRAMs")
    slvt.add_argument("--config", default=SLICE_CONFIG, help="slice settings naming the SRAMs")
    slvt.set_defaults(run=check_slvt)

    utilization = commands.add_parser("utilization", help="slice utilization at the floorplan, target 52%%")
    utilization.add_argument("--floorplan", required=True, help="DEF of the floorplan after the power grid")
    utilization.add_argument("--final", required=True, help="routed DEF, reported for information")
    utilization.add_argument("--config", default=SLICE_CONFIG)
    utilization.set_defaults(run=check_utilization)

    channels = commands.add_parser("channels", help="widths of the top's channels, limit 10 um")
    channels.add_argument("--def", dest="def_file", required=True)
    channels.add_argument("--lef", default=SLICE_LEF, help="abstract of are_slice")
    channels.set_defaults(run=check_channels)

    args = parser.parse_args()
    try:
        passed = args.run(args)
    except Unreadable as error:
        print(f"FAIL {args.command}: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
