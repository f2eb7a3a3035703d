#!/usr/bin/env python3
"""Four-state reset check of the RTL or the final netlists."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))
BENCH = os.path.join(ROOT, "tb", "reset_xcheck_tb.sv")
LEVELS = {
    "top": ("reset_xcheck_top_tb",
            ["dec_valid", "daq_tvalid", "daq_tlast", "ahb_hreadyout", "ahb_hresp", "mbist_done", "mbist_fail"]),
    "quad": ("reset_xcheck_quad_tb",
             ["dec_valid", "sp_rd_data_valid", "sp_locked", "sp_error", "sp_filled", "sp_state", "sp_bist_fail"]),
}
RESULT = re.compile(r"^XCHECK (\w+) (PASS|FAIL)\b")


def say(text):
    print(f"reset_xcheck: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    return 1


def broken(text):
    say(f"FAIL, {text}")
    return 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="final netlist; repeat for the partition. Without it the RTL of --design is simulated")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description naming the RTL")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--bench", default=BENCH, help="reset benches of both levels, for a derivative's own cell names")
    parser.add_argument("--start", action="append", choices=["both", "core", "ahb"],
                        help="resets of the first pulse from X, top level only (default: both)")
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells and macros")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()
    started = time.time()
    bench_top, expected = LEVELS[options.level]
    starts = options.start or ["both"]
    if options.level == "quad" and starts != ["both"]:
        return broken("the partition has one reset, so it takes no --start")

    # Gather the sources
    if options.patch and options.netlist:
        return broken("a patch applies to the RTL, not to a netlist")
    sources = []
    if options.netlist:
        sources = [os.path.abspath(path) for path in options.netlist]
        say(f"{options.level} level from the netlists {', '.join(options.netlist)}")
    else:
        try:
            with open(options.design) as handle:
                files = json.load(handle)["files"]
        except (OSError, ValueError, KeyError) as error:
            return broken(f"cannot read the RTL list of {options.design}: {error}")
        # Paths in a design description are relative to the project root, wherever the description lies
        base = ROOT
        sources = [os.path.join(base, path) for path in files]
        if options.patch:
            copy = os.path.join(options.work, "rtl_copy")
            shutil.rmtree(copy, ignore_errors=True)
            for path, name in zip(sources, files):
                os.makedirs(os.path.dirname(os.path.join(copy, name)), exist_ok=True)
                if os.path.isfile(path):
                    shutil.copy(path, os.path.join(copy, name))
            try:
                with open(options.patch) as handle:
                    applied = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", copy],
                                             stdin=handle, capture_output=True, text=True)
            except OSError as error:
                return broken(f"cannot apply {options.patch}: {error}")
            if applied.returncode != 0:
                print(applied.stdout + applied.stderr)
                return broken(f"{options.patch} does not apply to the RTL")
            sources = [os.path.join(copy, name) for name in files]
            say(f"{options.level} level from the RTL with {options.patch} applied")
        else:
            say(f"{options.level} level from the RTL of {options.design}")
    for path in sources + options.model + [options.bench]:
        if not os.path.isfile(path):
            return broken(f"{path} does not exist")

    # Write the file list
    os.makedirs(options.work, exist_ok=True)
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as handle:
        for define in options.define:
            handle.write(f"+define+{define}\n")
        for path in options.model + sources + [options.bench]:
            handle.write(f"{os.path.abspath(path)}\n")

    # Simulate from X, once for each reset that starts the run
    unknown = []
    for start in starts:
        log = os.path.join(options.work, f"start_{start}.log")
        say(f"simulating {bench_top} in four states from X, first reset {start}, log in {log}")
        try:
            with open(log, "w") as handle:
                status = subprocess.run([SIMULATE, "four-state", "--files", file_list, "--top", bench_top,
                                         f"+start={start}"], stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            return broken(f"the simulation ran past {options.timeout} s")
        except OSError as error:
            return broken(f"the simulator could not start: {error}")
        with open(log) as handle:
            text = handle.read().splitlines()
        results = {}
        for line in text:
            if line.startswith("XCHECK phase:") or " unknown at " in line:
                say(line[7:])
            match = RESULT.match(line)
            if match:
                results[match.group(1)] = match.group(2)
                say(line[7:])
        if status != 0:
            for line in text[-10:]:
                print(f"  {line}")
            return broken(f"the simulator ended with exit code {status}")
        if "XCHECK DONE" not in text:
            return broken("the simulation did not finish its report")
        missing = [name for name in expected if name not in results]
        if missing:
            return broken(f"no result for {', '.join(missing)}")
        unknown += [f"{name} (first reset {start})" for name in expected if results[name] != "PASS"]

    elapsed = time.time() - started
    if unknown:
        return fail(f"{', '.join(unknown)} unknown after a reset of the minimum length ({elapsed:.0f} s)")
    say(f"PASS, {len(expected)} control outputs of the {options.level} level known after every reset, "
        f"{len(starts)} {'starts' if len(starts) > 1 else 'start'} from X ({elapsed:.0f} s)")
    return 0

if __name__ == "__main__":
    sys.exit(main())
