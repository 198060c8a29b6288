#!/usr/bin/env python3
"""Refill rate of uneven streams: the bench's two fixed streams and a drawn sample.

Builds the RTL bench with Verilator and the refill probe, runs `+test=uneven` on
each stream, and writes one CSV row a stream. Any run that does not end in BENCH PASS
with its figure and probe line makes the script fail.
"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
import uneven_streams  # noqa: E402

FIXED = {"fixed": "tests/cases/uneven_stream.hex", "parked": "tests/cases/uneven_stream_parked.hex",
         "lowest": "tests/cases/uneven_stream_lowest.hex"}
PROBE_KEYS = ("cycles", "sent", "parked_read", "no_credit", "not_owed", "in_decoder", "waiting_not_owed",
              "empty", "parks", "stalls")

# behavioural stand-ins for the four cells the RTL instantiates
CELLS = """
module AND2x2_ASAP7_75t_R(output wire Y, input wire A, input wire B);
  assign Y = A & B;
endmodule
module BUFx2_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = A;
endmodule
module DFFHQNx1_ASAP7_75t_R(output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def build(work, jobs):
    design = json.load(open(os.path.join(ROOT, "designs", "vtc_top.json")))
    cells = os.path.join(work, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(CELLS)
    sources = [cells] + design["files"] + design["bench"]["files"] + ["tb/probe/vtc_refill_probe.sv"]
    objects = os.path.join(work, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--Mdir", objects, "--cc", "--main", "--exe", "--build", "-j", str(jobs),
               "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", "vtc_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "-Itb", "-Irtl", "-Imodels"] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True)
    return os.path.join(objects, "bench")


def run(bench, work, name, path):
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run([bench, "+verilator+seed+1", "+test=uneven", f"+uneven_stream={path}",
                                 "+period_ns=0.909"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    text = open(log_path).read()
    rate = re.search(r"^FIGURE uneven_sample_blocks_per_cycle (\S+)$", text, re.M)
    probe = re.search(r"^PROBE " + " ".join(rf"{key} (\d+)" for key in PROBE_KEYS) + "$", text, re.M)
    counters = re.findall(r"^REQUESTS \d+ .*PARKED (\d+) STALLS \d+$", text, re.M)
    if result.returncode != 0 or "BENCH PASS" not in text or not rate or not probe or not counters:
        raise RuntimeError(f"{name}: run failed or unparsed, see {log_path}")
    row = {"stream": name, "blocks_per_cycle": float(rate.group(1)), "parked": int(counters[-1])}
    row.update({key: int(value) for key, value in zip(PROBE_KEYS, probe.groups())})
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default="build/uneven_sample")
    parser.add_argument("--csv", default=None)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    bench = build(work, args.jobs)

    streams = dict(FIXED)
    for seed in range(args.first, args.last + 1):
        path = os.path.join(work, f"seed{seed}.hex")
        uneven_streams.write_hex(uneven_streams.draw(seed), path, f"uneven stream, seed {seed}")
        streams[f"seed{seed}"] = path

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {name: pool.submit(run, bench, work, name, path) for name, path in streams.items()}
        rows = [futures[name].result() for name in streams]

    output = args.csv or os.path.join(work, "sample.csv")
    with open(output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    drawn = [row["blocks_per_cycle"] for row in rows if row["stream"].startswith("seed")]
    for row in rows[:len(FIXED)]:
        print(f"{row['stream']}: {row['blocks_per_cycle']:.4f} blocks a cycle, {row['parked']} parked")
    lowest = min(rows, key=lambda row: row["blocks_per_cycle"])
    print(f"drawn streams, seeds {args.first} to {args.last}: {len(drawn)}, lowest {min(drawn):.4f}, "
          f"median {statistics.median(drawn):.4f}, highest {max(drawn):.4f}")
    print(f"lowest of all: {lowest['stream']} at {lowest['blocks_per_cycle']:.4f}")
    print(f"table: {output}")


if __name__ == "__main__":
    main()
