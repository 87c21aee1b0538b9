#!/usr/bin/env python3
"""Check a slice layout and the flow's settings against the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# Buses along the port edge, south to north; clk sits at the middle, among
# the receive pins, and is held to the middle alone
EDGE_BUSES = [
    "tx_offer", "tx_offer_single", "tx_grant", "tx_sent", "tx_sent_unit", "wb_offer", "wb_grant",
    "out_valid", "out_writeback", "out_first", "out_last", "out_kind", "out_unit",
    "out_index", "out_next", "out_scale", "out_seq", "out_data",
    "rx_valid", "rx_first", "rx_last", "rx_kind", "rx_unit", "rx_index", "rx_gnext",
    "rx_scale", "rx_seq", "rx_data",
    "fill_early", "fill_valid", "fill_first", "fill_marker", "fill_final",
    "fill_unit", "fill_index", "fill_scale", "fill_data",
    "pop_valid", "pop_unit",
    "status_done", "status_error", "status_idle", "status_drop", "status_retry",
    "cfg_run", "cfg_unit_enable", "cfg_retry_timeout", "cfg_retry_limit",
    "scan_in", "scan_out", "scan_en", "test_mode", "rst",
]
# Groups that must each take one unbroken stretch of the edge
GROUPS = ["out", "rx", "fill", "pop", "status", "cfg", "scan"]

SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")
PIN_LAYERS = {"M4", "M6"}
SUPPLY_LAYER = "M6"
TAP_PATTERN = re.compile(r"^TAPCELL_")


def read_config(path):
    """Variables of a make include, as written (no expansion)."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += [os.path.join(platform, name + ".lef") for name in SRAM_MASTERS]
    return paths


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout["units"] = units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) / units for value in die.groups())
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    layout["rows"] = [tuple(int(value) for value in row) for row in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            layout["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                layout["components"][unescape(match.group(1))] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "x": None, "y": None}
        if layer and place:
            pin["layer"] = layer.group(1)
            pin["x"] = int(place.group(1)) / units
            pin["y"] = int(place.group(2)) / units
        layout["pins"].setdefault(name, pin)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            layout["nets"][unescape(match.group(1))] = [
                (unescape(inst), unescape(pin)) for inst, pin in connections]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
    return layout


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def group_of(bus):
    if bus in ("scan_in", "scan_out", "scan_en", "test_mode"):
        return "scan"
    if bus.split("_")[0] in ("tx", "wb", "out"):
        return "out"
    return bus.split("_")[0]


def oriented_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilization(layout, sizes, settings, failures, label, target_only):
    """Cells, taps and SRAMs over the core; the core is the outline less its margin."""
    margin = float(settings["SLICE_CORE_MARGIN"])
    die = layout["die"]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    area = 0.0
    for name, component in layout["components"].items():
        master = component[0]
        if master not in sizes:
            failures.append(f"{label}: no LEF size for {name} ({master})")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / core_area
    target = float(settings["SLICE_UTILIZATION"])
    print(f"{label}: utilization {utilization:.2f}% ({area:.1f} um2 over {core_area:.1f} um2)")
    if target_only and abs(utilization - target) > 0.5:
        failures.append(f"{label}: utilization {utilization:.2f}% is not {target:.0f}% within 0.5")
    return utilization


def check_macros(layout, sizes, settings, failures, label, halos=True):
    halo_x = float(settings["SLICE_MACRO_HALO_X"])
    halo_y = float(settings["SLICE_MACRO_HALO_Y"])
    margin = float(settings["SLICE_CORE_MARGIN"])
    die = layout["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    macros = {name: component for name, component in layout["components"].items()
              if component[0] in SRAM_MASTERS}
    counts = {master: 0 for master in SRAM_MASTERS}
    for component in macros.values():
        counts[component[0]] += 1
    expected = {"fakeram_256x128": 4, "fakeram7_256x32": 1, "fakeram7_64x256": 2}
    for master, count in expected.items():
        if counts[master] != count:
            failures.append(f"{label}: {count} of {master} expected, {counts[master]} placed")

    boxes = {}
    for name, component in macros.items():
        if component[1] is None:
            failures.append(f"{label}: SRAM {name} is not placed")
            continue
        # The pins stand on the west edge in the LEF; MY (DEF FN) turns them
        # east, toward the logic and the port edge
        box = oriented_box(component, sizes)
        boxes[name] = box
        if component[3] != "FN":
            failures.append(f"{label}: SRAM {name} is {component[3]}, not MY, so its pins do not face the logic")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.append(f"{label}: SRAM {name} leaves the core")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                failures.append(f"{label}: SRAMs {first} and {second} overlap")

    # Halo round each SRAM, whose east side is the escape strip in front of its pins
    if not halos:
        print(f"{label}: SRAM halos and keep-outs not checked, since global placement does not legalize")
        return
    zones = []
    for name, box in boxes.items():
        zones.append((name, "pin keep-out", (box[2], box[1], box[2] + halo_x, box[3])))
        zones.append((name, "halo", (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    intruders = 0
    for name, component in layout["components"].items():
        master = component[0]
        if master in SRAM_MASTERS or component[1] is None or TAP_PATTERN.match(master):
            continue
        if master not in sizes:
            continue
        box = oriented_box(component, sizes)
        for macro, kind, zone in zones:
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{label}: {name} ({master}) stands in the {kind} of {macro}")
                break
    if intruders > 5:
        failures.append(f"{label}: {intruders} cells in SRAM halos or keep-outs in all")


def check_pins(layout, failures, label):
    die = layout["die"]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    for name, pin in supply.items():
        if pin["layer"] is not None and pin["layer"] != SUPPLY_LAYER:
            failures.append(f"{label}: supply pin {name} is on {pin['layer']}, not {SUPPLY_LAYER}")
    if not supply:
        failures.append(f"{label}: no VDD or VSS pin")
    elif SUPPLY_LAYER not in layout["special_layers"]:
        failures.append(f"{label}: the supply grid has no {SUPPLY_LAYER} straps for its pins")

    placed = []
    for name, pin in signal.items():
        if pin["x"] is None:
            failures.append(f"{label}: pin {name} is not placed")
            continue
        if abs(pin["x"] - die[2]) > 0.5:
            failures.append(f"{label}: pin {name} is not on the east edge (x = {pin['x']:.3f})")
        if pin["layer"] not in PIN_LAYERS:
            failures.append(f"{label}: pin {name} is on {pin['layer']}")
        placed.append((pin["y"], name))
    placed.sort()

    if "clk" in signal and signal["clk"]["y"] is not None:
        middle = (die[1] + die[3]) / 2
        if abs(signal["clk"]["y"] - middle) > 1.0:
            failures.append(f"{label}: clk at y = {signal['clk']['y']:.3f}, not at the middle ({middle:.3f})")
    else:
        failures.append(f"{label}: no clk pin")

    rank = {bus: index for index, bus in enumerate(EDGE_BUSES)}
    last_rank = -1
    for y, name in placed:
        bus = bus_of(name)
        if bus == "clk":
            continue
        if bus not in rank:
            failures.append(f"{label}: pin {name} belongs to no bus of the edge order")
            continue
        if rank[bus] < last_rank:
            failures.append(f"{label}: pin {name} at y = {y:.3f} breaks the bus order along the edge")
            break
        last_rank = rank[bus]

    seen = []
    for y, name in placed:
        group = group_of(bus_of(name))
        if group in GROUPS:
            if seen and seen[-1] != group and group in seen:
                failures.append(f"{label}: group {group} is split along the edge")
                break
            if not seen or seen[-1] != group:
                seen.append(group)


def check_scan(layout, settings, failures, label):
    chains = int(settings["SLICE_SCAN_CHAINS"])
    components = layout["components"]
    flops = {name for name, component in components.items() if component[0].startswith("SDFH")}
    plain = [name for name, component in components.items()
             if re.match(r"^(DFFH|DFFL|ASYNC_DFF)", component[0])]
    if plain:
        failures.append(f"{label}: {len(plain)} flops without scan, such as {plain[0]}")
    if not flops:
        failures.append(f"{label}: no scan flops")
        return
    if not layout["nets"]:
        failures.append(f"{label}: the DEF has no nets, so the chains can't be traced")
        return

    # Repair puts buffers and inverter pairs on chain nets; a chain runs through them
    nets_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            nets_of.setdefault((inst, pin), net)

    def is_buffer(inst):
        return inst in components and re.match(r"^(BUF|HB|INV)", components[inst][0])

    def reached(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout["nets"].get(current, []):
                if inst == "PIN" or (inst in flops and pin == "SI"):
                    found.append((inst, pin))
                elif is_buffer(inst) and pin == "A" and (inst, "Y") in nets_of:
                    pending.append(nets_of[(inst, "Y")])
        return found

    port_net = {pin: net for (inst, pin), net in nets_of.items() if inst == "PIN"}
    visited = set()
    lengths = []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        end = ("PIN", f"scan_out[{chain}]")
        length = 0
        while True:
            if net is None:
                failures.append(f"{label}: chain {chain} breaks after {length} flops")
                break
            targets = reached(net)
            if length > 0 and end in targets:
                break
            following = [inst for inst, pin in targets if pin == "SI"]
            if len(following) != 1:
                failures.append(f"{label}: chain {chain} reaches {len(following)} scan inputs after {length} flops")
                break
            flop = following[0]
            if flop in visited:
                failures.append(f"{label}: chain {chain} loops at {flop}")
                break
            visited.add(flop)
            length += 1
            net = nets_of.get((flop, "QN"))
        lengths.append(length)
    missing = len(flops) - len(visited)
    print(f"{label}: {chains} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops")
    if missing:
        failures.append(f"{label}: {missing} scan flops on no chain")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"{label}: chains differ in length by {max(lengths) - min(lengths)}")


def check_settings(settings, failures):
    wanted = {"MAX_ROUTING_LAYER": "M6", "SLICE_UTILIZATION": "52", "SLICE_SCAN_CHAINS": "8"}
    for key, value in wanted.items():
        if settings.get(key) != value:
            failures.append(f"settings: {key} is {settings.get(key)}, not {value}")


def run(config, floorplan, placed, placed_is_global=False):
    failures = []
    settings = read_config(config)
    check_settings(settings, failures)
    sizes = read_lef_sizes(platform_lefs())
    if floorplan:
        layout = read_def(floorplan)
        check_utilization(layout, sizes, settings, failures, "floorplan", True)
        check_macros(layout, sizes, settings, failures, "floorplan")
        check_pins(layout, failures, "floorplan")
    if placed:
        layout = read_def(placed)
        check_utilization(layout, sizes, settings, failures, "placed", False)
        check_macros(layout, sizes, settings, failures, "placed", not placed_is_global)
        check_pins(layout, failures, "placed")
        check_scan(layout, settings, failures, "placed")
    return failures


def self_test():
    """The check must fail on the bad floorplan kept among the test cases."""
    config = os.path.join(CASES, "floorplan_bad.mk")
    layout = os.path.join(CASES, "floorplan_bad.def")
    failures = run(config, layout, layout)
    expected = ["is S, not MY", "not on the east edge", "breaks the bus order", "is on M4, not M6",
                "stands in the pin keep-out", "MAX_ROUTING_LAYER is M7", "chain 1 breaks", "not 52%"]
    missed = [text for text in expected if not any(text in failure for failure in failures)]
    for failure in failures:
        print(f"  expected failure: {failure}")
    if missed:
        print(f"check_floorplan self-test: the bad case was not caught for {missed}")
        return 1
    print("check_floorplan self-test: 1 passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", help="the slice's flow settings (config.mk)")
    parser.add_argument("--floorplan", help="DEF after taps, before placement")
    parser.add_argument("--placed", help="DEF after detailed placement")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed DEF is a global placement, so halos are not held to it")
    parser.add_argument("--self-test", action="store_true", help="run on the bad case in tests/cases")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.config or not (args.floorplan or args.placed):
        parser.error("--config and a DEF are needed")
    for path in [args.config, args.floorplan, args.placed]:
        if path and not os.path.exists(path):
            print(f"check_floorplan: {path} is missing")
            return 1
    failures = run(args.config, args.floorplan, args.placed, args.global_placement)
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
