#!/usr/bin/env python3
"""Scan chain flush of a final netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

from scan_flush_netlist import Design, NetlistError, read_liberty, read_netlists

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh"))
RESULT = re.compile(r"^FLUSH chain (\d+) (PASS|FAIL)\b")


def say(text):
    print(f"scan_flush: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    return 1


def broken(text):
    say(f"FAIL, {text}")
    return 2


def harness(top, module, chains, options):
    """Testbench that shifts a random pattern through every chain at once and checks its arrival."""
    clocks = set(options.clock)
    resets = set(options.reset)
    held = dict(item.split("=") for item in options.hold)
    cycles = max(length for _, _, length, _ in chains) + options.extra
    lines = [
        "// Scan flush harness",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_flush_tb;",
        "",
        "  logic shift_clk = 1'b0;",
        "  logic reset_n = 1'b0;",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            if port in clocks:
                lines.append(f"  wire {port};")
                lines.append(f"  assign {port} = shift_clk;")
            elif port in resets:
                lines.append(f"  wire {port};")
                lines.append(f"  assign {port} = reset_n;")
            elif port in held:
                lines.append(f"  logic {width}{port} = '{held[port]};")
            else:
                lines.append(f"  logic {width}{port} = '0;")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    scan_in_width = len(module.bits("scan_in"))
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHAINS = {len(chains)};",
        f"  int out_bit [CHAINS] = '{{{', '.join(str(out_bit) for out_bit, _, _, _ in chains)}}};",
        f"  int in_bit [CHAINS] = '{{{', '.join(str(in_bit) for _, in_bit, _, _ in chains)}}};",
        f"  int length [CHAINS] = '{{{', '.join(str(length) for _, _, length, _ in chains)}}};",
        f"  bit inverted [CHAINS] = '{{{', '.join(str(int(flip)) for _, _, _, flip in chains)}}};",
        f"  bit pattern [{scan_in_width}][CYCLES];",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "  int changes [CHAINS];",
        "  logic observed;",
        "  logic last [CHAINS];",
        "",
        "  initial begin",
        f"    void'($urandom({options.seed}));",
        f"    for (int chain = 0; chain < {scan_in_width}; chain++) begin",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = $urandom_range(1);",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "      changes[chain] = 0;",
        "    end",
        "",
        "    // Clear every flip-flop, then release the resets",
        "    #40;",
        "    shift_clk = 1'b1;",
        "    #20 shift_clk = 1'b0;",
        "    #20 reset_n = 1'b1;",
        "    #40;",
        f"    $display(\"FLUSH shifting %0d cycles of %0d ns\", CYCLES, {options.period_ns});",
        "",
        "    // Shift, sampling each output late in the low phase",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      for (int chain = 0; chain < {scan_in_width}; chain++) scan_in[chain] = pattern[chain][cycle];",
        f"      #({options.period_ns} * 3 / 8);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= length[chain]) begin",
        "          observed = scan_out[out_bit[chain]];",
        "          if (cycle > length[chain] && observed !== last[chain]) changes[chain]++;",
        "          last[chain] = observed;",
        "          if (observed !== (pattern[in_bit[chain]][cycle - length[chain]] ^ inverted[chain])) begin",
        "            errors[chain]++;",
        "            if (first_error[chain] < 0) first_error[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        f"      #({options.period_ns} / 8) shift_clk = 1'b1;",
        f"      #({options.period_ns} / 2) shift_clk = 1'b0;",
        "    end",
        "",
        "    // Report each chain",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] == 0) begin",
        "        $display(\"FLUSH chain %0d PASS, %0d bits out after %0d shifts\", out_bit[chain],",
        "                 CYCLES - length[chain], length[chain]);",
        "      end else begin",
        "        $display(\"FLUSH chain %0d FAIL, %0d of %0d bits wrong, the first at shift %0d, %0d output changes\",",
        "                 out_bit[chain], errors[chain], CYCLES - length[chain], first_error[chain], changes[chain]);",
        "      end",
        "    end",
        "    $display(\"FLUSH DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural netlist; repeat for the partitions that the top instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="simulation model of the cells and macros")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"],
                        help="PORT=VALUE held during the shift")
    parser.add_argument("--period-ns", type=int, default=40)
    parser.add_argument("--extra", type=int, default=64, help="bits checked beyond each chain's length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    started = time.time()

    # Read the netlists and the cells
    for path in options.netlist + options.liberty + options.model:
        if not os.path.isfile(path):
            return broken(f"{path} does not exist")
    say(f"reading {', '.join(options.netlist)}")
    try:
        modules = read_netlists(options.netlist)
        cells = read_liberty(options.liberty)
    except NetlistError as error:
        return broken(str(error))
    if options.top not in modules:
        return broken(f"no module {options.top} in the netlists")
    module = modules[options.top]
    for parent in modules.values():
        for cell, name, _ in parent.instances:
            if cell not in cells and cell not in modules:
                return broken(f"{parent.name}.{name} is a {cell}, which neither a netlist nor the Liberty defines")
    design = Design(modules, cells)

    # Trace every chain from its scan output back to its scan input
    outputs = [bit for bit in module.port_bits("output") if bit.startswith("scan_out[")]
    inputs = [bit for bit in module.port_bits("input") if bit.startswith("scan_in[")]
    if not outputs or not inputs:
        return broken(f"{options.top} has no scan_in or scan_out ports")
    flops = design.scan_flops(options.top)
    say(f"{options.top}: {len(flops)} scan flip-flops, {len(inputs)} scan inputs, {len(outputs)} scan outputs")
    if not flops:
        return broken(f"{options.top} has no scan flip-flops")
    chains = []
    owner = {}
    for output in outputs:
        try:
            port, members, inverted = design.trace(options.top, output)
        except NetlistError as error:
            return fail(f"{output} does not trace back to a scan input: {error}")
        if not port.startswith("scan_in["):
            return fail(f"{output} traces back to {port}, not to a scan input")
        for flop in members:
            if flop in owner:
                return fail(f"{flop} lies on the chains of {owner[flop]} and {output}")
            owner[flop] = output
        number = int(output[9:-1])
        chains.append((number, int(port[8:-1]), len(members), inverted))
        say(f"chain {number}: {port} to {output}, {len(members)} flip-flops"
            + (", inverted" if inverted else ""))
    if not any(length for _, _, length, _ in chains):
        return broken("no chain holds a flip-flop")
    loose = [flop for flop in flops if flop not in owner]
    if loose:
        count = "1 scan flip-flop lies" if len(loose) == 1 else f"{len(loose)} scan flip-flops lie"
        return fail(f"{count} on no chain, {loose[0]} among them")
    if sorted(in_bit for _, in_bit, _, _ in chains) != list(range(len(inputs))):
        return fail("the chains do not start at every scan input exactly once")

    # Write the harness and the file list
    os.makedirs(options.work, exist_ok=True)
    bench = os.path.join(options.work, "scan_flush_tb.sv")
    with open(bench, "w") as handle:
        handle.write(harness(options.top, module, chains, options))
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as handle:
        for define in options.define:
            handle.write(f"+define+{define}\n")
        for path in options.model:
            handle.write(f"{os.path.abspath(path)}\n")
        for path in options.netlist:
            handle.write(f"{os.path.abspath(path)}\n")
        handle.write(f"{bench}\n")

    # Simulate
    log = os.path.join(options.work, "simulation.log")
    cycles = max(length for _, _, length, _ in chains) + options.extra
    say(f"simulating {cycles} shift cycles, log in {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run([SIMULATE, "four-state", "--files", file_list, "--top", "scan_flush_tb"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        return broken(f"the simulation ran past {options.timeout} s")
    except OSError as error:
        return broken(f"the simulator could not start: {error}")
    with open(log) as handle:
        text = handle.read().splitlines()
    results = {}
    for line in text:
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = match.group(2)
            say(line[6:])
    if status != 0:
        for line in text[-10:]:
            print(f"  {line}")
        return broken(f"the simulator ended with exit code {status}")
    if "FLUSH DONE" not in text:
        return broken("the simulation did not finish its report")
    missing = [number for number, _, _, _ in chains if number not in results]
    if missing:
        return broken(f"no result for chains {missing}")
    failed = sorted(number for number, verdict in results.items() if verdict != "PASS")
    elapsed = time.time() - started
    if failed:
        return fail(f"chains {failed} did not shift their pattern through ({elapsed:.0f} s)")
    say(f"PASS, {len(chains)} chains of {options.top} shift exactly their traced length ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
