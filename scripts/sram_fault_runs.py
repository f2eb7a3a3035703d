#!/usr/bin/env python3
"""Bench runs with failing SRAMs in the simulator, in four states, on the RTL or on netlists."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))


def say(text):
    print(f"sram_fault_runs: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description with the RTL and bench")
    parser.add_argument("--netlist", action="append", default=[], help="netlist in place of the RTL, top first")
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells or the SRAM")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    options = parser.parse_args()

    # Take the bench's runs that fail an SRAM
    try:
        with open(options.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        entries = [entry for entry in bench["plusargs"] if "+sram_defect=" in entry]
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL, cannot read {options.design}: {error}")
        return 2
    if not entries:
        say(f"FAIL, {options.design} has no bench run with +sram_defect")
        return 2

    # Write the file list
    sources = options.netlist or [os.path.join(ROOT, path) for path in design["files"]]
    os.makedirs(options.work, exist_ok=True)
    files = [os.path.join(ROOT, path) for path in bench["files"]]
    for path in options.model + sources + files:
        if not os.path.isfile(path):
            say(f"FAIL, {path} does not exist")
            return 2
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as handle:
        for define in options.define:
            handle.write(f"+define+{define}\n")
        for path in options.model + sources + files:
            handle.write(f"{os.path.abspath(path)}\n")

    # Run each in four states
    failed = 0
    broken = 0
    runs = 0
    for entry in entries:
        runs += 1
        words = entry.split() + [f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in entry.split())
        log = os.path.join(options.work, f"{name}.log")
        say(f"run {name}")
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
        verdicts = [line.strip() for line in text if line.startswith("BENCH ")]
        result = [line.strip() for line in text if "first run: mbist_fail" in line]
        seconds = time.time() - began
        if not verdicts:
            for line in text[-8:]:
                print(f"  {line}")
            say(f"run {name}: FAIL, no verdict, the simulator ended with exit code {status} ({seconds:.0f} s)")
            broken += 1
        elif verdicts[-1] != "BENCH PASS" or status != 0:
            for line in [line for line in text if line.startswith("ERROR")][:4]:
                print(f"  {line}")
            say(f"run {name}: FAIL, {verdicts[-1]}, exit code {status} ({seconds:.0f} s)")
            failed += 1
        else:
            say(f"run {name}: PASS, {result[0] if result else 'no BIST result printed'} ({seconds:.0f} s)")
    where = ", ".join(options.netlist) if options.netlist else "the RTL"
    if broken:
        say(f"FAIL, {broken} of {runs} runs gave no verdict on {where}")
        return 2
    if failed:
        say(f"FAIL, {failed} of {runs} runs failed on {where}")
        return 1
    say(f"PASS, {runs} runs on {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
