#!/usr/bin/env python3
"""Latency and memory BIST runs of the testbench on the final netlists."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")

# The specification's latencies, in clk_core cycles, and the run that must measure each
LIMITS = {"link_latency_cycles": 5, "freeze_latency_cycles": 4}
MEASURED_BY = {"comma": "link_latency_cycles", "windows": "freeze_latency_cycles"}


def say(text):
    print(f"netlist_latency: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist of the top; repeat for the partition")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description naming the bench")
    parser.add_argument("--run", action="append", help="bench run by its test name (default: comma, windows, bist)")
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells and macros")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--seed", type=int, help="seed in place of the one that the bench lists")
    parser.add_argument("--rtl-too", action="store_true",
                        help="also run the RTL of --design, to tell a bench fault from a netlist fault")
    options = parser.parse_args()
    started = time.time()
    runs = options.run or ["comma", "windows", "bist"]

    # Find the bench, its runs and the clock period
    try:
        with open(options.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL, cannot read the bench of {options.design}: {error}")
        return 2
    # Paths in a design description are relative to the project root, wherever the description lies
    base = ROOT
    bench_files = [os.path.join(base, path) for path in bench["files"]]
    plusargs = {}
    for entry in bench["plusargs"]:
        words = entry.split()
        if options.seed is not None:
            words = [word for word in words if not word.startswith("+seed=")] + [f"+seed={options.seed}"]
        for word in words:
            if word.startswith("+test="):
                plusargs[word[6:]] = words
    for run in runs:
        if run not in plusargs:
            say(f"FAIL, the bench has no run {run}")
            return 2
    for path in options.netlist + options.model + bench_files:
        if not os.path.isfile(path):
            say(f"FAIL, {path} does not exist")
            return 2

    # Write the file lists: cell and SRAM models, the netlists or the RTL, then the bench
    os.makedirs(options.work, exist_ok=True)
    rtl_files = [os.path.join(base, path) for path in design.get("files", [])]
    file_lists = {}
    for kind, sources in (("netlist", options.netlist), ("rtl", rtl_files)):
        file_lists[kind] = os.path.join(options.work, f"{kind}.f")
        with open(file_lists[kind], "w") as handle:
            for define in options.define:
                handle.write(f"+define+{define}\n")
            for path in options.model + sources + bench_files:
                handle.write(f"{os.path.abspath(path)}\n")
    say(f"bench {bench['top']} on {', '.join(options.netlist)}")

    # Run each on the RTL where asked, for comparison only
    for run in runs if options.rtl_too else []:
        arguments = plusargs[run] + [f"+period_ns={period}"]
        log = os.path.join(options.work, f"{run}.rtl.log")
        try:
            with open(log, "w") as handle:
                subprocess.run([SIMULATE, "four-state", "--files", file_lists["rtl"], "--top", bench["top"]] + arguments,
                               stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
            with open(log) as handle:
                text = handle.read().splitlines()
        except (subprocess.TimeoutExpired, OSError) as error:
            text = [f"BENCH none ({error})"]
        verdicts = [line.strip() for line in text if line.startswith("BENCH ")] or ["no verdict"]
        first_error = next((line.strip() for line in text if line.startswith("ERROR")), "")
        say(f"run {run} on the RTL: {verdicts[-1]} {first_error}".rstrip())

    # Run each on the netlists and read its verdict and figures
    faults = 0
    broken = 0
    for run in runs:
        arguments = plusargs[run] + [f"+period_ns={period}"]
        log = os.path.join(options.work, f"{run}.log")
        say(f"run {run} ({' '.join(arguments)}), log in {log}")
        began = time.time()
        try:
            with open(log, "w") as handle:
                status = subprocess.run([SIMULATE, "four-state", "--files", file_lists["netlist"], "--top", bench["top"]]
                                        + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            say(f"run {run}: FAIL, past {options.timeout} s")
            broken += 1
            continue
        except OSError as error:
            say(f"run {run}: FAIL, the simulator could not start: {error}")
            broken += 1
            continue
        with open(log) as handle:
            text = handle.read().splitlines()
        verdicts = [line.strip() for line in text if line.startswith("BENCH ")]
        figures = {}
        for line in text:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
                say(f"run {run}: {line.strip()}")
        messages = []
        for line in text:
            if line.startswith("ERROR"):
                message = re.sub(r"^ERROR cycle \d+: ", "", line.strip())
                if message not in messages and len(messages) < 4:
                    messages.append(message)
                    say(f"run {run}: {line.strip()}")
        seconds = time.time() - began
        if not verdicts:
            for line in text[-8:]:
                print(f"  {line}")
            say(f"run {run}: FAIL, no verdict, the simulator ended with exit code {status} ({seconds:.0f} s)")
            broken += 1
            continue
        wrong = []
        if status != 0:
            wrong.append(f"the simulator ended with exit code {status}")
        if verdicts[-1] != "BENCH PASS" or any(verdict.startswith("BENCH FAIL") for verdict in verdicts):
            wrong.append(verdicts[-1])
        needed = MEASURED_BY.get(run)
        if needed and needed not in figures:
            wrong.append(f"no FIGURE {needed}")
        for name, limit in LIMITS.items():
            if name in figures and figures[name] != limit:
                wrong.append(f"{name} {figures[name]}, the specification gives {limit}")
        if wrong:
            say(f"run {run}: FAIL, {'; '.join(wrong)} ({seconds:.0f} s)")
            faults += 1
        else:
            say(f"run {run}: PASS ({seconds:.0f} s)")

    elapsed = time.time() - started
    if broken:
        say(f"FAIL, {broken} of {len(runs)} runs could not finish ({elapsed:.0f} s)")
        return 2
    if faults:
        say(f"FAIL, {faults} of {len(runs)} runs failed on the netlists ({elapsed:.0f} s)")
        return 1
    say(f"PASS, runs {', '.join(runs)} pass on the netlists with the specification's latencies ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
