#!/usr/bin/env python3
"""Memory BIST runs of the testbench with one faulty SRAM, on the RTL or on the final netlists."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))
KINDS = ("none", "stuck0", "stuck1", "coupling", "decoder")
COLUMNS = ("name", "kind", "link", "address", "aggressor", "bit", "expect_link")
FIRST_RUN = re.compile(r"first run: mbist_fail (\S+), BIST_FAIL ([0-9a-fA-Fxz]+)")


def say(text):
    print(f"bist_fault: {text}", flush=True)


def read_cases(path, words=256, bits=48):
    """Rows of the fault table for an SRAM of words x bits; raises ValueError on a row that does not parse."""
    cases = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            raise ValueError(f"{path}: the columns must be {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                case = {"name": row["name"], "kind": row["kind"]}
                for key in COLUMNS[2:]:
                    case[key] = int(row[key])
            except (TypeError, ValueError) as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            if case["kind"] not in KINDS:
                raise ValueError(f"{path}:{number}: unknown fault {case['kind']}")
            if case["kind"] != "none" and not 0 <= case["link"] <= 15:
                raise ValueError(f"{path}:{number}: link {case['link']} is not one of 0 to 15")
            if not (0 <= case["address"] < words and 0 <= case["aggressor"] < words and 0 <= case["bit"] < bits):
                raise ValueError(f"{path}:{number}: a word or bit lies outside the {words} x {bits} SRAM")
            if case["kind"] in ("coupling", "decoder") and case["address"] == case["aggressor"]:
                raise ValueError(f"{path}:{number}: the aggressor word must differ from the victim")
            cases.append(case)
    if not cases:
        raise ValueError(f"{path}: no case")
    return cases


def plusargs(case):
    words = ["+test=bist_fault", "+seed=1", f"+bist_fail_link={case['expect_link']}"]
    if case["kind"] != "none":
        words += [f"+sram_fault={case['kind']}", f"+sram_fault_link={case['link']}",
                  f"+sram_fault_address={case['address']}", f"+sram_fault_aggressor={case['aggressor']}",
                  f"+sram_fault_bit={case['bit']}"]
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[],
                        help="final netlist of the top, then of the partition; without it the RTL of --design runs")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description naming the bench")
    parser.add_argument("--cases", required=True, help="fault table")
    parser.add_argument("--only", action="append", help="case of the table by its name")
    parser.add_argument("--fault-model", required=True, help="faulty SRAM model that wraps the kit's")
    parser.add_argument("--words", type=int, default=256, help="words of each SRAM, which bound the table's addresses")
    parser.add_argument("--bits", type=int, default=48, help="bits of each SRAM word, which bound the table's bits")
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells and the kit's SRAM")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    options = parser.parse_args()
    started = time.time()

    # Read the bench, the cases and the clock period
    try:
        with open(options.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL, cannot read the bench of {options.design}: {error}")
        return 2
    try:
        cases = read_cases(options.cases, options.words, options.bits)
    except (OSError, ValueError) as error:
        say(f"FAIL, {error}")
        return 2
    if options.only:
        missing = [name for name in options.only if name not in [case["name"] for case in cases]]
        if missing:
            say(f"FAIL, {options.cases} has no case {', '.join(missing)}")
            return 2
        cases = [case for case in cases if case["name"] in options.only]
    # Paths in a design description are relative to the project root, wherever the description lies
    base = ROOT
    bench_files = [os.path.join(base, path) for path in bench["files"]]
    sources = options.netlist or [os.path.join(base, path) for path in design.get("files", [])]
    for path in sources + options.model + [options.fault_model] + bench_files:
        if not os.path.isfile(path):
            say(f"FAIL, {path} does not exist")
            return 2
    level = "the netlists" if options.netlist else "the RTL"

    # Write the file list: cell models, the kit's SRAM renamed, the faulty wrapper, the design, the bench
    os.makedirs(options.work, exist_ok=True)
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as handle:
        for define in options.define:
            handle.write(f"+define+{define}\n")
        for path in options.model + [options.fault_model] + sources + bench_files:
            handle.write(f"{os.path.abspath(path)}\n")
    say(f"{len(cases)} cases of {options.cases} on {', '.join(sources) if options.netlist else 'the RTL'}")

    faults = 0
    broken = 0
    for case in cases:
        arguments = plusargs(case) + [f"+period_ns={period}"]
        log = os.path.join(options.work, f"{case['name']}.log")
        began = time.time()
        try:
            with open(log, "w") as handle:
                status = subprocess.run([SIMULATE, "four-state", "--files", file_list, "--top", bench["top"]] + arguments,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            say(f"case {case['name']}: FAIL, past {options.timeout} s")
            broken += 1
            continue
        except OSError as error:
            say(f"case {case['name']}: FAIL, the simulator could not start: {error}")
            broken += 1
            continue
        seconds = time.time() - began
        with open(log) as handle:
            text = handle.read().splitlines()
        verdicts = [line.strip() for line in text if line.startswith("BENCH ")]
        if not verdicts:
            for line in text[-8:]:
                print(f"  {line}")
            say(f"case {case['name']}: FAIL, no verdict, the simulator ended with exit code {status} ({seconds:.0f} s)")
            broken += 1
            continue

        # Judge the verdict, and that the model placed its fault in the named SRAM alone
        wrong = []
        placed = [line.strip() for line in text if line.startswith("sram_fault: ")]
        if case["kind"] != "none" and len(placed) != 1:
            wrong.append(f"the model placed {len(placed)} faults instead of one")
        if case["kind"] == "none" and placed:
            wrong.append("the model placed a fault where none was asked")
        if status != 0:
            wrong.append(f"the simulator ended with exit code {status}")
        if verdicts[-1] != "BENCH PASS" or any(verdict.startswith("BENCH FAIL") for verdict in verdicts):
            wrong.append(verdicts[-1])
        result = next((match for match in map(FIRST_RUN.search, text) if match), None)
        shown = f"mbist_fail {result.group(1)}, BIST_FAIL {result.group(2)}" if result else "no BIST result"
        for line in [line.strip() for line in text if line.startswith("ERROR")][:4]:
            say(f"case {case['name']}: {line}")
        if wrong:
            say(f"case {case['name']} ({case['kind']}, link {case['link']}) on {level}: FAIL, {shown}, "
                f"{'; '.join(wrong)} ({seconds:.0f} s)")
            faults += 1
        else:
            say(f"case {case['name']} ({case['kind']}, link {case['link']}) on {level}: PASS, {shown} ({seconds:.0f} s)")

    elapsed = time.time() - started
    if broken:
        say(f"FAIL, {broken} of {len(cases)} cases could not finish ({elapsed:.0f} s)")
        return 2
    if faults:
        say(f"FAIL, {faults} of {len(cases)} cases failed on {level} ({elapsed:.0f} s)")
        return 1
    say(f"PASS, {len(cases)} cases on {level}, each flagging exactly its SRAM and clearing on the next run "
        f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
