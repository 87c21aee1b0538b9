#!/usr/bin/env python3
"""Write the testbench case files tests/cases/NAME.hex from the reference model."""

import argparse
import sys
from pathlib import Path

from are_model import (BLOCKS_PER_UNIT, SLICES, UNITS, UNITS_PER_SLICE, Case, Job, Profile,
                       format_case, run_unit)

GENERATOR = "model/gen_cases.py"
CASE_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
WORKLOAD_LENGTH = 64
REFILL_LENGTH = 120
UNANSWERED_UNITS = [35] + [slice_ * UNITS_PER_SLICE + 7 for slice_ in range(SLICES)]


def units_with(profile_of, units):
    return {unit: profile_of(unit) for unit in units}


def dense(length):
    return lambda unit: Profile(length=length)


def workload():
    job = Job(tag=1, worker_id=0x0005, agg_base=0x0100,
              profiles=units_with(dense(WORKLOAD_LENGTH), range(UNITS)))
    return Case("workload", 0x5EED0001, 4, [job])


def sparse():
    shapes = [
        Profile(length=24, density0=128, density_other=128),
        Profile(length=20, prefix0=2),
        Profile(length=20, prefix_other=3),
        Profile(length=20, prefix0=3, prefix_other=3, density0=200, density_other=200),
        Profile(length=16, density0=0, density_other=96),
        Profile(length=24, density0=40),
        Profile(length=24, density_other=40),
        Profile(length=28, density0=64, density_other=64),
    ]
    profiles = {unit: shapes[(unit // 2) % 8] for unit in range(0, UNITS, 2)}
    # No worker has any block: one empty round ends the stream
    profiles[UNITS - 2] = Profile(length=4, density0=0, density_other=0)
    job = Job(tag=11, worker_id=0x0021, agg_base=0x0800, profiles=profiles)
    return Case("sparse", 0x5EED0002, 4, [job])


def stream_end():
    units = [4 * k + 1 for k in range(24)]
    deepest = BLOCKS_PER_UNIT - 1
    plans = [
        (21, 4, 4, [Profile(length=4), Profile(length=10), Profile(length=1),
                    Profile(length=9, final_zero=True), Profile(length=5, final_zero=True),
                    Profile(length=8)]),
        (22, 4, 4, [Profile(length=4), Profile(length=6), Profile(length=13),
                    Profile(length=3, final_zero=True), Profile(length=10),
                    Profile(length=2, density_other=0)]),
        (23, deepest, BLOCKS_PER_UNIT,
         [Profile(length=deepest, density0=200), Profile(length=BLOCKS_PER_UNIT),
          Profile(length=2 * deepest), Profile(length=1, final_zero=True),
          Profile(length=2 * deepest + 1, density0=200),
          Profile(length=2 * BLOCKS_PER_UNIT, final_zero=True)]),
        (24, 4, 4, [Profile(length=4), Profile(length=10)] * 3),
    ]
    jobs = []
    for tag, batch, watermark, shapes in plans:
        profiles = {unit: shapes[number % len(shapes)] for number, unit in enumerate(units)}
        jobs.append(Job(tag=tag, batch=batch, watermark=watermark, worker_id=0x0013,
                        agg_base=0x0300, profiles=profiles))
    return Case("stream_end", 0x5EED0003, 3, jobs)


def faults():
    shape = lambda unit: Profile(length=14, density0=200, density_other=200)
    profiles = units_with(shape, range(0, UNITS, 4))
    job = Job(tag=31, timeout=200, limit=3, worker_id=0x0777, agg_base=0x3000,
              profiles=profiles)
    # RETRY_TIMEOUT = 0, one unit in each of five slices
    hasty = Job(tag=32, timeout=0, limit=15, worker_id=0x0778, agg_base=0x3000,
                profiles=units_with(lambda unit: Profile(length=10, density0=200),
                                    [8, 29, 50, 71, UNITS - 1]))
    return Case("faults", 0x5EED0004, 3, [job, hasty])


def core_reset():
    odd = range(1, UNITS, 2)
    first = Job(tag=41, worker_id=0x0102, agg_base=0x0400, complete=False,
                profiles=units_with(lambda unit: Profile(length=24, density0=220,
                                                         density_other=220), odd))
    second = Job(tag=42, worker_id=0x0102, agg_base=0x0400,
                 profiles=units_with(lambda unit: Profile(length=12, density0=220), odd))
    return Case("core_reset", 0x5EED0005, 3, [first, second])


def ahb_reset():
    running = Job(tag=51, worker_id=0x00A5, agg_base=0x0200, complete=False,
                  profiles=units_with(dense(24), range(0, UNITS, 2)))
    interrupted = Job(tag=52, batch=2, watermark=3, timeout=900, limit=5,
                      worker_id=0x0B0B, agg_base=0x0600, complete=False,
                      profiles=units_with(dense(10), range(1, UNITS, 4)))
    recovery = Job(tag=53, batch=3, watermark=6, timeout=500, limit=6,
                   worker_id=0x1234, agg_base=0x0A00,
                   profiles=units_with(lambda unit: Profile(length=12, density0=200),
                                       range(2, UNITS, 4)))
    return Case("ahb_reset", 0x5EED0006, 3, [running, interrupted, recovery])


def config():
    last_slice = range(UNITS - UNITS_PER_SLICE, UNITS)
    deep = Job(tag=61, batch=BLOCKS_PER_UNIT - 1, watermark=BLOCKS_PER_UNIT,
               worker_id=0x0042, agg_base=0x0000,
               profiles=units_with(dense(20), [3, UNITS // 2 + 5, *last_slice]))
    shallow = Job(tag=62, batch=1, watermark=2, worker_id=0xFFFF, agg_base=0xFFC0,
                  profiles=units_with(lambda unit: Profile(length=8, density0=180),
                                      range(0, UNITS, 9)))
    upper = range(UNITS // 2, UNITS)
    stopped = Job(tag=63, worker_id=0x0303, agg_base=0x1000, complete=False,
                  profiles=units_with(lambda unit: Profile(length=40, density0=230,
                                                           density_other=230), upper))
    clean = Job(tag=64, worker_id=0x0303, agg_base=0x1000,
                profiles=units_with(dense(10), upper))
    return Case("config", 0x5EED0007, 2, [deep, shallow, stopped, clean])


def backpressure():
    job = Job(tag=71, timeout=0xFFFF, worker_id=0x0009, agg_base=0x0040,
              profiles=units_with(lambda unit: Profile(length=20, density0=200,
                                                       density_other=200),
                                  range(1, UNITS, 2)))
    return Case("backpressure", 0x5EED0008, 3, [job])


def fill_burst():
    every = Job(tag=81, profiles=units_with(dense(8), range(UNITS)))
    slice_five = range(5 * UNITS_PER_SLICE, 6 * UNITS_PER_SLICE)
    one_slice = Job(tag=82, batch=BLOCKS_PER_UNIT - 1, watermark=BLOCKS_PER_UNIT,
                    worker_id=0x0055, agg_base=0x0500,
                    profiles=units_with(dense(24), slice_five))
    scattered = Job(tag=83, worker_id=0x0056, agg_base=0x0700,
                    profiles=units_with(dense(12),
                                        [0, 3, 11, 12, 13, 40, 41, 64, 77, 84, 90, UNITS - 1]))
    # The first three units of every slice keep their queues nearly full while
    # their index rings wrap, so ring words stay unread for a long time and a
    # word that another write reaches by a wrong address is seen in a request
    front = [slice_ * UNITS_PER_SLICE + local for slice_ in range(SLICES) for local in range(3)]
    full_rings = Job(tag=84, batch=3, watermark=BLOCKS_PER_UNIT, worker_id=0x0057,
                     agg_base=0x0780, profiles=units_with(dense(28), front))
    # About a third of the blocks are all zero, and a unit in four ends on one,
    # so the scan drops blocks on every slice between the beats it files
    dropping = Job(tag=85, worker_id=0x0058, agg_base=0x0800,
                   profiles=units_with(lambda unit: Profile(length=16, density0=168,
                                                            final_zero=unit % 4 == 1),
                                       range(UNITS)))
    return Case("fill_burst", 0x5EED0009, 2, [every, one_slice, scattered, full_rings, dropping])


def latency():
    # The aggregator base carries into its high byte from unit 64 on
    alone = lambda unit: Profile(length=24, density0=200)
    first = Job(tag=91, worker_id=0x0066, agg_base=0x09C0,
                profiles=units_with(alone, [37]))
    second = Job(tag=92, worker_id=0x0066, agg_base=0x09C0,
                 profiles=units_with(alone, [UNITS - 1]))
    waiting = Job(tag=93, worker_id=0x0066, agg_base=0x09C0, complete=False,
                  profiles=units_with(dense(10), range(3, UNITS, 4)))
    after = Job(tag=94, worker_id=0x0066, agg_base=0x09C0,
                profiles=units_with(lambda unit: Profile(length=10, density0=200),
                                    range(3, UNITS, 4)))
    # Slices 0 and 1 take a cycle more from mac_rx than the others
    north = [Job(tag=95 + number, worker_id=0x0066, agg_base=0x09C0,
                 profiles=units_with(alone, [unit]))
             for number, unit in enumerate([5, UNITS_PER_SLICE + 6])]
    return Case("latency", 0x5EED000A, 2, [first, second, waiting, after, *north])


def shared_port():
    """Transmit and write-back meeting at the slices' shared output ports."""
    quick = lambda unit: Profile(length=40)
    # One slice alone: its write-back waits behind its own transmit offers
    lone = Job(tag=101, worker_id=0x0071, agg_base=0x0A00,
               profiles=units_with(quick, range(5 * UNITS_PER_SLICE, 6 * UNITS_PER_SLICE)))
    # Two slices, so that write-back may take one while transmit takes the other
    pair = Job(tag=102, worker_id=0x0071, agg_base=0x0A00,
               profiles=units_with(quick, [*range(2 * UNITS_PER_SLICE, 3 * UNITS_PER_SLICE),
                                           *range(6 * UNITS_PER_SLICE, 7 * UNITS_PER_SLICE)]))
    # A few units in every slice, whose offers come and go
    few = Job(tag=103, worker_id=0x0071, agg_base=0x0A00,
              profiles=units_with(lambda unit: Profile(length=24),
                                  [slice_ * UNITS_PER_SLICE + local for slice_ in range(SLICES)
                                   for local in (0, 7)]))
    return Case("shared_port", 0x5EED000B, 2, [lone, pair, few])


def stop_with_offers():
    # Stopped in mid-traffic, then a short clean job on the kept configuration
    busy = Job(tag=111, worker_id=0x0081, agg_base=0x0C00, complete=False,
               profiles=units_with(dense(40), range(UNITS)))
    clean = Job(tag=112, worker_id=0x0081, agg_base=0x0C00,
                profiles=units_with(dense(6), range(UNITS)))
    return Case("stop_with_offers", 0x5EED000C, 2, [busy, clean])


def retry_stall():
    # Unit 35 at the reset values, its own blocks starting at index 6, so that
    # its first request is an empty one
    stalled = Job(tag=121, worker_id=0x0091, agg_base=0x0D00,
                  profiles=units_with(lambda unit: Profile(length=16, prefix0=6), [35]))
    # RETRY_TIMEOUT 100 with each RETRY_LIMIT from 1 to 4, one unit at a time
    limits = [Job(tag=121 + limit, timeout=100, limit=limit, worker_id=0x0091, agg_base=0x0D00,
                  profiles=units_with(dense(12), [unit]))
              for limit, unit in zip(range(1, 5), [5, 35, 70, UNITS - 1])]
    # One unit at a time whose third round the switch never answers: unit 35,
    # then local unit 7 of every slice
    unanswered = [Job(tag=126 + number, timeout=100, limit=3, worker_id=0x0091, agg_base=0x0D00,
                      profiles=units_with(dense(8), [unit]))
                  for number, unit in enumerate(UNANSWERED_UNITS)]
    return Case("retry_stall", 0x5EED000D, 3, [stalled, *limits, *unanswered])


def workload_refill():
    job = Job(tag=131, worker_id=0x0005, agg_base=0x0100,
              profiles=units_with(dense(REFILL_LENGTH), range(UNITS)))
    return Case("workload_refill", 0x5EED000E, 4, [job])


CASES = [workload, sparse, stream_end, faults, core_reset, ahb_reset, config,
         backpressure, fill_burst, latency, shared_port,
         stop_with_offers, retry_stall, workload_refill]


def build(name=None):
    return {case.name: case for case in (make() for make in CASES)
            if name is None or case.name == name}


def show(case, job_number, unit):
    job = case.jobs[job_number]
    outcome = run_unit(case.seed, case.workers, job, unit)
    for number, round_ in enumerate(outcome.rounds):
        request, reply = round_.request, round_.reply
        print(f"round {number:3d} seq {request.seq:3d} index {request.index:6x} "
              f"{'block' if request.kind else 'empty'} next {request.next:6x} "
              f"scale {request.scale:02x} -> {'sum  ' if reply.kind else 'empty'} "
              f"gnext {reply.gnext:6x} scale {reply.scale:02x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail if a case file differs from what the model writes")
    parser.add_argument("--show", nargs=3, metavar=("CASE", "JOB", "UNIT"),
                        help="print one unit's rounds")
    args = parser.parse_args()

    if args.show:
        name, job_number, unit = args.show
        show(build(name)[name], int(job_number), int(unit))
        return 0

    stale = []
    for name, case in build().items():
        path = CASE_DIR / f"{name}.hex"
        text = format_case(case, GENERATOR)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
        else:
            path.write_text(text)
    if stale:
        print("out of date: " + " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
