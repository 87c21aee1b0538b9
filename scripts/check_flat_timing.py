#!/usr/bin/env python3
"""Flat timing across the hierarchy: slack in every mode, core clock skew and skew at each slice boundary."""

import argparse
import concurrent.futures
import functools
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SCRIPT = os.path.join(ROOT, "flow", "common", "flat_timing.tcl")

# Corners: the platform's Liberty list, the names a sign-off run may give the
# parasitics, and whether setup is timed there
CORNERS = {
    "SS": ("WC_NLDM_LIB_FILES", ("SS", "WC"), True),
    "FF": ("BC_NLDM_LIB_FILES", ("FF", "BC"), False),
}

# Warnings that mean a netlist, a cell or a parasitic was not read
UNREAD_WARNINGS = re.compile(r"not found|black box|unknown|cannot|ignored", re.I)

NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?|-?INF)"


class Unread(Exception):
    pass


@functools.lru_cache
def platform_libs(variable, thresholds):
    """The platform's list of Liberty files for a corner, as its config.mk builds it."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unread("FLOW_HOME is not set")
    makefile = f"include $(FLOW_HOME)/platforms/asap7/config.mk\nprint:\n\t@echo $({variable})\n"
    # A clean environment, because the platform's lists give way to variables of the same name
    env = {"PATH": os.environ.get("PATH", ""), "FLOW_HOME": flow_home, "ASAP7_USE_VT": thresholds,
           "PLATFORM_DIR": os.path.join(flow_home, "platforms", "asap7")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "print"], input=makefile,
                            env=env, text=True, capture_output=True)
    libs = result.stdout.split()
    if result.returncode or not libs:
        raise Unread(f"the platform gives no {variable}: {result.stderr.strip()}")
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if missing:
        raise Unread(f"{variable} names missing files: {' '.join(missing)}")
    return libs


def read_modes(args):
    """[(name, [sdc files])], from --mode or from the sign-off configuration's [[mode]] entries (paths from the root)."""
    if args.mode:
        modes = []
        for entry in args.mode:
            name, _, files = entry.partition("=")
            if not name or not files:
                raise Unread(f"--mode {entry}: give NAME=SDC[:SDC]")
            modes.append((name, files.split(":")))
        return modes
    with open(args.config, "rb") as handle:
        entries = tomllib.load(handle).get("mode", [])
    if not entries:
        raise Unread(f"{args.config} has no [[mode]]")
    modes = []
    for entry in entries:
        extra = sorted(set(entry) - {"name", "sdc"})
        if extra:
            raise Unread(f"{args.config}: mode {entry.get('name')} has {', '.join(extra)}, which this check does not apply")
        modes.append((entry["name"], [os.path.join(ROOT, path) for path in entry["sdc"]]))
    return modes


def parasitics(run, corner):
    names = CORNERS[corner][1]
    for name in names:
        path = os.path.join(run, "parasitics", f"{name}.spef")
        if os.path.isfile(path):
            return path
    raise Unread(f"no parasitics for {corner}: none of " +
                 ", ".join(os.path.join(run, "parasitics", f"{name}.spef") for name in names))


def netlist(run):
    path = os.path.join(run, "layout", "final.v")
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    return path


def run_session(session, args, threads):
    folder = session["folder"]
    os.makedirs(folder, exist_ok=True)
    # The layout flow's switch that leaves scan_en and test_mode free in the functional SDC
    env = {key: value for key, value in os.environ.items() if key != "SDC_FREE_TEST_PORTS"}
    env.update(
        FLAT_OUT=folder,
        FLAT_LIBS=" ".join(session["libs"]),
        FLAT_TOP=args.top,
        FLAT_TOP_NETLIST=session["top_netlist"],
        FLAT_TOP_SPEF=session["top_spef"],
        FLAT_BLOCK=args.block,
        FLAT_BLOCK_NETLIST=session["block_netlist"],
        FLAT_BLOCK_SPEF=session["block_spef"],
        FLAT_SDC=" ".join(os.path.abspath(path) for path in session["sdc"]),
        FLAT_CLOCK=args.clock,
        FLAT_SETUP="1" if session["setup"] else "0",
        FLAT_SKEW="1" if session["skew"] else "0",
    )
    log = os.path.join(folder, "sta.log")
    command = ["sta", "-no_splash", "-no_init", "-threads", str(threads), "-exit", SCRIPT]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return log, f"timed out after {args.timeout} s"
    except OSError as error:
        return log, f"sta did not start: {error}"
    return log, None if status == 0 else f"sta exited with {status}"


def parse(session, log, args):
    """Figures of one session and its failures; anything missing is a failure."""
    with open(log, errors="replace") as handle:
        text = handle.read()
    label = session["label"]
    figures = {}
    failures = []

    unread = [line for line in re.findall(r"^(?:Error|Warning).*$", text, re.M)
              if line.startswith("Error") or UNREAD_WARNINGS.search(line)]
    failures += [f"{label}: {line}" for line in unread[:10]]
    if len(unread) > 10:
        failures.append(f"{label}: {len(unread) - 10} more errors and warnings of things not read ({log})")

    def find(pattern, what):
        match = re.search(pattern, text, re.M)
        if not match:
            failures.append(f"{label}: no {what} in {log}")
        return match

    units = find(rf"^flat_timing units time {NUMBER} capacitance {NUMBER}$", "units line")
    if units and (abs(float(units[1]) / 1e-12 - 1) > 1e-6 or abs(float(units[2]) / 1e-15 - 1) > 1e-6):
        failures.append(f"{label}: the session's units are {units[1]} s and {units[2]} F, not ps and fF")

    link = find(r"^flat_timing link blocks (\d+) unlinked (\d+)$", "link line")
    if link:
        if int(link[1]) != args.blocks:
            failures.append(f"{label}: {link[1]} instances of {args.block} linked, not {args.blocks}")
        if int(link[2]):
            failures.append(f"{label}: {link[2]} leaf instances have no Liberty cell")

    annotation = re.findall(r"^flat_timing parasitics (\S+) unannotated (\d+) partial (\d+)$", text, re.M)
    if len(annotation) != 1 + args.blocks:
        failures.append(f"{label}: {len(annotation)} SPEF reads reported, not {1 + args.blocks}")
    left = None
    for name, unannotated, partial in annotation:
        count = int(unannotated) + int(partial)
        if left is not None and count >= left:
            failures.append(f"{label}: the SPEF read for {name} annotated no further driver")
        left = count
    unannotated = find(r"^flat_timing unannotated loaded (\d+) floating (\d+) partial (\d+)$", "unannotated line")
    if unannotated:
        figures["floating"] = int(unannotated[2])
        if int(unannotated[1]) or int(unannotated[3]):
            failures.append(f"{label}: {unannotated[1]} drivers unannotated and {unannotated[3]} partly annotated "
                            f"after every SPEF ({session['folder']}/unannotated.txt)")

    checks = [("hold", "min")] + ([("setup", "max")] if session["setup"] else [])
    for check, side in checks:
        worst = find(rf"^worst slack {side} {NUMBER}$", f"{check} worst slack")
        total = find(rf"^tns {side} {NUMBER}$", f"{check} TNS")
        if not worst or not total:
            continue
        if "INF" in worst[1]:
            failures.append(f"{label}: no {check} path was timed")
            continue
        figures[check] = (float(worst[1]), float(total[1]))
        if float(worst[1]) < 0:
            failures.append(f"{label}: {check} worst slack {float(worst[1]):.2f} ps, TNS {float(total[1]):.2f} ps "
                            f"({session['folder']}/{check}_paths.txt)")

    if session["skew"]:
        pattern = (rf"^flat_timing skew (registers|srams) count (\d+)(?: min {NUMBER} (\S+) max {NUMBER} (\S+) "
                   rf"spread {NUMBER})?$")
        spreads = {match[0]: match for match in re.findall(pattern, text, re.M)}
        for kind in ("registers", "srams"):
            if kind not in spreads:
                failures.append(f"{label}: no {kind} skew line in {log}")
        registers = spreads.get("registers")
        if registers and int(registers[1]) == 0:
            failures.append(f"{label}: no register clock pin on {args.clock} was found")
        elif registers:
            figures["skew"] = float(registers[6])
            if float(registers[6]) > args.skew_limit:
                failures.append(f"{label}: core clock skew {float(registers[6]):.2f} ps over the {args.skew_limit:g} ps "
                                f"limit, from {registers[3]} ({float(registers[2]):.2f} ps) to {registers[5]} "
                                f"({float(registers[4]):.2f} ps)")
        srams = spreads.get("srams")
        if srams and int(srams[1]):
            figures["sram_skew"] = float(srams[6])

        boundaries = re.findall(r"^flat_timing boundary (\S+) ports (\d+)(?: worst (\S+) port (\S+) top (\S+) (\S+) "
                                r"block (\S+) (\S+))?$", text, re.M)
        if len(boundaries) != args.blocks:
            failures.append(f"{label}: {len(boundaries)} slice boundaries reported, not {args.blocks}")
        worst = None
        for block, ports, difference, port, top, top_latency, inner, inner_latency in boundaries:
            if int(ports) == 0:
                failures.append(f"{label}: no port of {block} joins a top register to a slice register on {args.clock}")
                continue
            difference = float(difference)
            worst = difference if worst is None else max(worst, difference)
            if difference > args.boundary_limit:
                failures.append(f"{label}: boundary skew {difference:.2f} ps at {port} over the {args.boundary_limit:g} ps "
                                f"limit, {top} at {float(top_latency):.2f} ps against {inner} at "
                                f"{float(inner_latency):.2f} ps")
        if worst is not None:
            figures["boundary"] = worst

    if not re.search(r"^flat_timing done$", text, re.M):
        failures.append(f"{label}: the session did not finish ({log})")
    return figures, failures


def table(sessions):
    def slack(figures, check):
        if check not in figures:
            return "-"
        worst, total = figures[check]
        return f"{worst:.2f} ({total:.2f})"

    def value(figures, key):
        return f"{figures[key]:.2f}" if key in figures else "-"

    rows = [("mode", "corner", "setup WNS (TNS)", "hold WNS (TNS)", "core skew", "SRAM spread", "boundary")]
    for session in sessions:
        figures = session.get("figures", {})
        rows.append((session["mode"], session["corner"], slack(figures, "setup"), slack(figures, "hold"),
                     value(figures, "skew"), value(figures, "sram_skew"), value(figures, "boundary")))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="the top's sign-off output folder")
    parser.add_argument("--block-run", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--block", required=True, help="slice module")
    parser.add_argument("--blocks", type=int, required=True, help="instances of the slice in the top")
    parser.add_argument("--config", help="sign-off configuration whose [[mode]] entries give the modes")
    parser.add_argument("--mode", action="append", help="NAME=SDC[:SDC], in place of --config; the first is the main mode")
    parser.add_argument("--corners", default="SS FF", help="corners, of " + " ".join(CORNERS))
    parser.add_argument("--thresholds", default="LVT RVT SLVT", help="ASAP7 threshold flavours")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro (SRAM)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--skew-limit", type=float, required=True, help="core clock skew limit, ps")
    parser.add_argument("--boundary-limit", type=float, required=True, help="slice boundary skew limit, ps")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()
    if not args.config and not args.mode:
        parser.error("--config or --mode is needed")

    sessions = []
    try:
        modes = read_modes(args)
        for path in [sdc for _, files in modes for sdc in files] + args.macro_lib:
            if not os.path.isfile(path):
                raise Unread(f"{path} is missing")
        top_netlist = netlist(args.top_run)
        block_netlist = netlist(args.block_run)
        for corner in args.corners.split():
            if corner not in CORNERS:
                raise Unread(f"unknown corner {corner}")
        for index, (mode, sdc) in enumerate(modes):
            for corner in args.corners.split():
                variable, _, setup = CORNERS[corner]
                sessions.append({
                    "mode": mode, "corner": corner, "label": f"{mode}/{corner}", "sdc": sdc,
                    "folder": os.path.abspath(os.path.join(args.out, f"{mode}_{corner}")),
                    "libs": platform_libs(variable, args.thresholds) + [os.path.abspath(lib) for lib in args.macro_lib],
                    "top_netlist": os.path.abspath(top_netlist), "block_netlist": os.path.abspath(block_netlist),
                    "top_spef": os.path.abspath(parasitics(args.top_run, corner)),
                    "block_spef": os.path.abspath(parasitics(args.block_run, corner)),
                    "setup": setup, "skew": index == 0,
                })
    except (Unread, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        print("check_flat_timing: FAIL")
        return 1

    jobs = max(1, min(args.jobs, len(sessions), args.threads))
    threads = max(1, args.threads // jobs)
    print(f"check_flat_timing: {len(sessions)} sessions, {jobs} at once with {threads} threads each, in {args.out}")
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda session: run_session(session, args, threads), sessions))
    for session, (log, problem) in zip(sessions, results):
        if problem:
            failures.append(f"{session['label']}: {problem} ({log})")
        session["figures"], found = parse(session, log, args)
        failures += found

    summary = table(sessions)
    limits = (f"Limits: core clock skew {args.skew_limit:g} ps over every register clock pin on {args.clock}, "
              f"{args.boundary_limit:g} ps at each slice boundary. The SRAM spread is listed, not judged.")
    notes = [f"note {session['label']}: {session['figures']['floating']} outputs reach no pin and have no parasitics"
             for session in sessions if session["figures"].get("floating")]
    verdict = "check_flat_timing: " + ("FAIL" if failures else "PASS")
    report = "\n".join([summary, "", limits] + notes + [f"FAIL {failure}" for failure in failures] + [verdict])
    print(report)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(report + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
