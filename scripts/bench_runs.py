#!/usr/bin/env python3
"""Runs of a design description's bench in the simulator, in four states, on its RTL or on netlists."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))


def say(text):
    print(f"bench_runs: {text}", flush=True)


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description with the bench")
    parser.add_argument("--rtl-design", help="design description whose RTL runs in place of --design's own")
    parser.add_argument("--netlist", action="append", default=[], help="netlist in place of the RTL, top first")
    parser.add_argument("--run", action="append", help="bench run by its test name; default: every run")
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells or the SRAM")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    options = parser.parse_args()
    started = time.time()

    # Read the bench, its runs and the RTL
    try:
        design = read_design(options.design)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        entries = list(bench["plusargs"])
        rtl = read_design(options.rtl_design)["files"] if options.rtl_design else design["files"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL, cannot read the bench and RTL: {error}")
        return 2
    if options.run:
        chosen = [entry for entry in entries if any(f"+test={name}" in entry.split() for name in options.run)]
        missing = [name for name in options.run if not any(f"+test={name}" in entry.split() for entry in chosen)]
        if missing:
            say(f"FAIL, {options.design} has no run {', '.join(missing)}")
            return 2
        entries = chosen
    if not entries:
        say(f"FAIL, {options.design} lists no bench run")
        return 2

    # Write the file list: models, the netlists or the RTL, then the bench
    sources = options.netlist or [os.path.join(ROOT, path) for path in rtl]
    files = [os.path.join(ROOT, path) for path in bench["files"]]
    for path in options.model + sources + files:
        if not os.path.isfile(path):
            say(f"FAIL, {path} does not exist")
            return 2
    os.makedirs(options.work, exist_ok=True)
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as handle:
        for define in options.define:
            handle.write(f"+define+{define}\n")
        for path in options.model + sources + files:
            handle.write(f"{os.path.abspath(path)}\n")
    where = ", ".join(options.netlist) if options.netlist else f"the RTL of {options.rtl_design or options.design}"
    say(f"bench of {options.design} on {where}, {len(entries)} run{'' if len(entries) == 1 else 's'}")

    # Run each in four states and read its verdict
    failed = 0
    broken = 0
    for entry in entries:
        words = entry.split() + [f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in entry.split())
        log = os.path.join(options.work, f"{name}.log")
        began = time.time()
        try:
            with open(log, "w") as handle:
                status = subprocess.run([SIMULATE, "four-state", "--files", file_list, "--top", bench["top"]] + words,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            say(f"run {name}: FAIL, past {options.timeout} s")
            broken += 1
            continue
        except OSError as error:
            say(f"run {name}: FAIL, the simulator could not start: {error}")
            broken += 1
            continue
        with open(log) as handle:
            text = handle.read().splitlines()
        seconds = time.time() - began
        verdicts = [line.strip() for line in text if line.startswith("BENCH ")]
        if not verdicts:
            for line in text[-8:]:
                print(f"  {line}")
            say(f"run {name}: FAIL, no verdict, the simulator ended with exit code {status} ({seconds:.1f} s)")
            broken += 1
        elif verdicts[-1] != "BENCH PASS" or len(verdicts) > 1 or status != 0:
            for line in [line for line in text if line.startswith("ERROR")][:4]:
                print(f"  {line}")
            say(f"run {name}: FAIL, {verdicts[-1]}, exit code {status} ({seconds:.1f} s)")
            failed += 1
        else:
            say(f"run {name}: PASS ({seconds:.1f} s)")

    elapsed = time.time() - started
    if broken:
        say(f"FAIL, {broken} of {len(entries)} runs gave no verdict on {where} ({elapsed:.0f} s)")
        return 2
    if failed:
        say(f"FAIL, {failed} of {len(entries)} runs failed on {where} ({elapsed:.0f} s)")
        return 1
    say(f"PASS, {len(entries)} runs on {where} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
