#!/usr/bin/env python3
"""Runs of a sign-off configuration's extra bench in the simulator, on the RTL or on netlists.

The sign-off command runs an [[extra_bench]] for coverage and mutants on the RTL only. This script runs the
same plusargs in the simulator, four states from X with the kit's cell and SRAM models, on the RTL or on
the netlists given, and passes when every run ends with BENCH PASS. Exit 0 when all pass, 1 when a run
fails, 2 when an input is missing or a run gives no verdict.
"""

import argparse
import json
import os
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))


def say(text):
    print(f"extra_bench: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration with an [[extra_bench]]")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description with the RTL")
    parser.add_argument("--netlist", action="append", default=[], help="netlist in place of the RTL, top first")
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells or the SRAM")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--drop", action="append", default=[], help="bench file to leave out (for the bad case)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    options = parser.parse_args()

    try:
        with open(options.config, "rb") as handle:
            config = tomllib.load(handle)
        extras = config["extra_bench"]
        with open(options.design) as handle:
            design = json.load(handle)
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL, cannot read {options.config} or {options.design}: {error}")
        return 2
    if not extras:
        say(f"FAIL, {options.config} has no extra bench")
        return 2

    sources = options.netlist or [os.path.join(ROOT, path) for path in design["files"]]
    os.makedirs(options.work, exist_ok=True)
    failed = 0
    broken = 0
    runs = 0
    for number, extra in enumerate(extras):
        files = [os.path.join(ROOT, path) for path in extra["files"] if path not in options.drop]
        for path in options.model + sources + files:
            if not os.path.isfile(path):
                say(f"FAIL, {path} does not exist")
                return 2
        file_list = os.path.join(options.work, f"files{number}.f")
        with open(file_list, "w") as handle:
            for define in options.define + extra.get("defines", []):
                handle.write(f"+define+{define}\n")
            for path in options.model + sources + files:
                handle.write(f"{os.path.abspath(path)}\n")
        for entry in extra["plusargs"]:
            runs += 1
            words = entry.split() + [f"+period_ns={period}"]
            name = ",".join(word.lstrip("+") for word in entry.split())
            log = os.path.join(options.work, f"{name}.log")
            began = time.time()
            try:
                with open(log, "w") as handle:
                    status = subprocess.run([SIMULATE, "four-state", "--files", file_list, "--top", extra["top"]] + words,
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
