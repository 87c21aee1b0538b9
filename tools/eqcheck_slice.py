#!/usr/bin/env python3
"""Prove a slice netlist equal to the slice RTL with eqcheck."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

DESIGN = "designs/are_slice.json"
SIGNOFF = "signoff/are_slice.toml"
SRAMS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")

# Findings of the reference that an x of the RTL stands behind
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")

# Gates that the damage swaps, each for one of another function
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}


def liberty_files():
    """The slow corner in three thresholds and the SRAMs, as synthesis reads them."""
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("L", "R", "SL"):
        for group in ("AO_", "INVBUF_", "OA_", "SIMPLE_"):
            files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}{vt}VT_SS_nldm_*.lib.gz")))
        files.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib"))
    files += [os.path.join(lib_dir, f"{sram}.lib") for sram in SRAMS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"eqcheck_slice: missing Liberty files {missing}")
    return files


def scan_settings():
    """Held inputs and added ports of the scan insertion, from the sign-off configuration."""
    with open(SIGNOFF, "rb") as handle:
        config = tomllib.load(handle)
    held, ports = {}, []
    for entry in config.get("inserted", []):
        held.update(entry.get("hold", {}))
        ports += entry.get("ports", [])
    if not held or not ports:
        sys.exit(f"eqcheck_slice: {SIGNOFF} names no scan hold or ports under [[inserted]]")
    return held, ports


def output_ports(netlist_text):
    return re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+);", netlist_text, re.M)


def pattern_matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def without_ports(text, names):
    """The netlist with these outputs turned into inner wires."""
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?){re.escape(name)};", re.M)
        if not declaration.search(text):
            sys.exit(f"eqcheck_slice: no output {name} in the netlist")
        text = declaration.sub(rf"\1wire\2{name};", text, count=1)
        header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
        ports = [port.strip() for port in header.group(1).split(",")]
        kept = ", ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    return text


def instances(text):
    """Master, name and pin-to-net map of each instance of a flat netlist."""
    found = []
    for match in re.finditer(r"^ (\w+) (\\\S+ |\S+)\s*\((.*?)\);\s*$", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        found.append((match.group(1), match.group(2).strip(), pins, match.start(1)))
    return found


def break_gate(text, port):
    """Swap the gate that feeds the register behind an output port for one of another function."""
    cells = instances(text)
    driver = {}
    for cell in cells:
        for pin in ("Y", "QN", "Q"):
            if pin in cell[2]:
                driver[cell[2][pin]] = cell

    def source(net, through):
        """The first cell driving net that is not one of the repeaters in through."""
        while net in driver:
            cell = driver[net]
            if not re.match(through, cell[0]):
                return cell
            net = cell[2].get("A")
        return None

    register = source(port, r"^(BUF|INV|HB)")
    if register is None or "D" not in register[2]:
        sys.exit(f"eqcheck_slice: no register behind output {port}")
    # Inverters are passed too: the damage behind one changes the function
    # just as well
    gate = source(register[2]["D"], r"^(BUF|HB|INV)")
    match = re.match(r"^(NAND|NOR|AND|OR)(\d.*)$", gate[0]) if gate else None
    if not match:
        sys.exit(f"eqcheck_slice: the gate before {register[1]} is {gate and gate[0]}, which has no swap")
    master = SWAPS[match.group(1)] + match.group(2)
    print(f"eqcheck_slice: damaged {gate[1]} ({gate[0]} made {master}), which feeds {register[1]} behind {port}")
    return text[:gate[3]] + master + text[gate[3] + len(gate[0]):]


def read_findings(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                kind, _, rest = line.strip().partition(" ")
                kinds.setdefault(kind, []).append(rest)
    return kinds


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the layout database")
    parser.add_argument("--stages", required=True, help="the stages folder of the synthesis run")
    parser.add_argument("--work", required=True, help="folder of the proof, made anew")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget of the proof in seconds")
    parser.add_argument("--break-behind", metavar="PORT",
                        help="damage the gate before the register behind this output, and pass only on a difference")
    args = parser.parse_args()

    with open(DESIGN) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    held, scan_ports = scan_settings()
    libraries = liberty_files()

    # The checker refuses a path through a link and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # Netlist copy without the scan outputs
    with open(args.netlist) as handle:
        text = handle.read()
    removed = [name for name in output_ports(text) if any(pattern_matches(p, name) for p in scan_ports)]
    if not removed:
        sys.exit(f"eqcheck_slice: no output of {args.netlist} matches {scan_ports}")
    text = without_ports(text, removed)
    if args.break_behind:
        text = break_gate(text, args.break_behind)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    # Reference
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads),
               "--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")]
    for path in libraries:
        command += ["--lib", path]
    for name in removed:
        command += ["--remove-port", name]
    command += design["files"]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"eqcheck_slice: the reference was not written; see {work}/ref.log")
    findings = read_findings(os.path.join(inputs, "ref.findings"))
    if "stop" in findings or "z" in findings:
        sys.exit(f"eqcheck_slice: the reference has findings that the job can't take: "
                 f"{findings.get('stop', []) + findings.get('z', [])}")

    # An x of the RTL (a read past the end of an array) may be either value
    x_sources = [f"{kind} {place}" for kind in X_FINDINGS for place in findings.get(kind, [])]
    golden_x = "dont_care" if x_sources else "free"
    if x_sources:
        print(f"eqcheck_slice: golden_x dont_care, for {len(x_sources)} x findings: {', '.join(x_sources)}")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
        "hints: ['in/stages']",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    start = time.monotonic()
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                              stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    with open(os.path.join(work, "eqcheck.out")) as handle:
        verdicts = [line.strip() for line in handle if "Verdict:" in line or "Found difference" in line]
    for line in verdicts:
        print(f"eqcheck_slice: {line}")
    print(f"eqcheck_slice: exit {code} after {seconds:.0f} s; job and log in {work}")

    # Only exit 0 is a proof, and only exit 1 a difference
    if args.break_behind:
        return 0 if code == 1 else 1
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
