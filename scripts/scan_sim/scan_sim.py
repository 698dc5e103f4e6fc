#!/usr/bin/env python3
"""Scan shift simulation of the laid-out netlist"""

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parents[2]
SCRIPT_DIR = Path(__file__).resolve().parent
CHAINS = 16
MACRO_ENABLES = {
    "fakeregfile_128x64": ["ren_in", "wen_in"],
    "fakeram_256x128": ["ce_in"],
    "fakeram_256x64": ["ce_in"],
}
PROJECT_MODELS = ["ICGx1_ASAP7_75t_L"]
CLOCK_TO_OUTPUT = "0.05"
MINIMUM_COMPARED = 256


class ScanError(Exception):
    pass


def step(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line.strip())
        if header:
            number, first, last, length = map(int, header.groups())
            if number != first or number != last:
                raise ScanError(f"{path}: chain {number} does not run from scan_in[{number}] to scan_out[{number}]")
            current = {"length": length, "flops": []}
            chains[number] = current
        elif current is None:
            raise ScanError(f"{path}: flop before the first chain header: {line.strip()}")
        else:
            current["flops"].append(line.strip())
    if sorted(chains) != list(range(CHAINS)):
        raise ScanError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ScanError(f"{path}: chain {number} lists {len(chain['flops'])} flops under a length of {chain['length']}")
    return [chains[number] for number in range(CHAINS)]


def verilog_name(database_name):
    # The chain file keeps the database escapes, the netlist uses escaped identifiers.
    plain = database_name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instances(text):
    pattern = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);\n", re.M | re.S)
    return {match.group(2): match for match in pattern.finditer(text)}


def write_netlist(database, netlist, threads, log):
    step(f"writing the netlist of {database}")
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads), str(SCRIPT_DIR / "write_netlist.tcl")]
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1200)
    for line in Path(log).read_text().splitlines():
        if line.startswith(("leaving out", "wrote", "[ERROR", "Error")):
            print("  " + line)
    if result.returncode != 0 or not netlist.exists():
        raise ScanError(f"openroad failed with code {result.returncode}, see {log}")


def swap_scan_inputs(netlist, chains, fault):
    chain_number, first, second = fault
    flops = chains[chain_number]["flops"]
    names = [verilog_name(flops[stage - 1]) for stage in (first, second)]
    step(f"swapping the SI nets of chain {chain_number} stages {first} and {second} "
         f"({names[0].strip()} and {names[1].strip()})")
    text = netlist.read_text()
    found = instances(text)
    blocks = []
    for name in names:
        if name not in found:
            raise ScanError(f"fault: {name.strip()} is not in the netlist")
        match = found[name]
        scan_input = re.search(r"\.SI\(([^()]*)\)", match.group(0))
        if not scan_input:
            raise ScanError(f"fault: {name.strip()} has no SI connection")
        blocks.append((match, scan_input))
    (first_match, first_input), (second_match, second_input) = blocks
    swapped = {
        first_match.start(): first_match.group(0).replace(first_input.group(0), second_input.group(0)),
        second_match.start(): second_match.group(0).replace(second_input.group(0), first_input.group(0)),
    }
    pieces = []
    position = 0
    for match in sorted((first_match, second_match), key=lambda item: item.start()):
        pieces.append(text[position:match.start()])
        pieces.append(swapped[match.start()])
        position = match.end()
    pieces.append(text[position:])
    netlist.write_text("".join(pieces))


def write_cell_models(masters, output):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(platform.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise ScanError(f"no ASAP7 cell models in {platform}")
    modules = {}
    primitives = {}
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))

    lines = [f"// Generated by scripts/scan_sim/scan_sim.py from the models in {platform}", "`timescale 1ns/10ps", ""]
    for master in sorted(masters):
        base = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", master)
        if not base or base.group(1) not in modules:
            raise ScanError(f"no platform model for {master}")
        body = modules[base.group(1)].replace(f"{base.group(1)}_ASAP7_75t_R", master, 1)

        # Delay every register output by 50 ps
        # Every other cell has zero delay, so without it the order of events
        # decides whether a register clocked later through the tree or a
        # clock gate takes its neighbour's old value or the new one.
        if re.search(r"\baltos_(dff|latch)", body):
            body, count = re.subn(r"^(\s*)buf \((\w+), (int_fwire_IQN?)\);",
                                  rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, \3);", body, flags=re.M)
            if count != 1:
                raise ScanError(f"cannot find the register output of {master}")

        # Drop the gates that only feed timing check conditions
        # Icarus ignores the checks, and these gates are most of a scan
        # flop's primitives.
        body = re.sub(r"\t// Additional timing gates\n.*?(?=\tspecify)", "", body, flags=re.S)
        lines += [body, ""]
    lines += list(primitives.values())
    output.write_text("\n".join(lines) + "\n")
    print(f"  {len(masters)} cell models from {len(sources)} platform files")


def write_setup(chains, masters_by_instance, cycles, output):
    macro_pins = []
    for name, master in sorted(masters_by_instance.items()):
        for pin in MACRO_ENABLES.get(master, []):
            macro_pins.append(f"dut.{name}.{pin}")
    if len(macro_pins) == 0:
        raise ScanError("no macros found in the netlist")
    lines = [
        "// Generated by scripts/scan_sim/scan_sim.py",
        f"localparam CHAINS = {CHAINS};",
        f"localparam CYCLES = {cycles};",
        f"localparam STAGES = {sum(chain['length'] for chain in chains)};",
        f"wire [{len(macro_pins) - 1}:0] macro_enable = {{",
        ",\n".join("    " + pin for pin in macro_pins),
        "};",
        "",
        "task dump_stages(input integer fd);",
        "    begin",
    ]
    for chain in chains:
        for flop in chain["flops"]:
            lines.append(f"        $fdisplay(fd, \"%b\", dut.{verilog_name(flop)}.QN);")
    lines += ["    end", "endtask"]
    output.write_text("\n".join(lines) + "\n")
    return [pin.removeprefix("dut.") for pin in macro_pins]


def run(command, log, timeout, show):
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            output.write(line)
            if show(line):
                print("  " + line.rstrip(), flush=True)
        process.wait()
        expired = not watchdog.is_alive()
        watchdog.cancel()
    if expired:
        raise ScanError(f"{command[0]} ran past {timeout} s, see {log}")
    if process.returncode != 0:
        raise ScanError(f"{command[0]} failed with code {process.returncode}, see {log}")


def read_trace(path, cycles):
    inputs = np.zeros((cycles, CHAINS), dtype=np.int8)
    outputs = np.full((cycles, CHAINS), -1, dtype=np.int8)
    enables = []
    count = 0
    for line in Path(path).read_text().splitlines():
        cycle, driven, observed, enable = line.split()
        cycle = int(cycle)
        if cycle != count:
            raise ScanError(f"trace: cycle {cycle} where {count} was expected")
        # Bit i of a bus is character 15 - i
        inputs[cycle] = [int(bit) for bit in reversed(driven)]
        outputs[cycle] = [int(bit) if bit in "01" else -1 for bit in reversed(observed)]
        enables.append(enable)
        count += 1
    if count != cycles:
        raise ScanError(f"trace holds {count} of {cycles} cycles")
    return inputs, outputs, enables


def measure_delay(driven, observed, largest):
    # Return every delay and inversion under which scan_out repeats scan_in exactly
    matches = []
    for delay in range(1, largest + 1):
        expected = driven[:len(driven) - delay]
        seen = observed[delay:]
        for inversion in (0, 1):
            if np.array_equal(seen, expected ^ inversion):
                matches.append((delay, inversion))
    return matches


def check(chains, pattern, trace_path, stage_path, macro_pins):
    cycles = len(pattern)
    inputs, outputs, enables = read_trace(trace_path, cycles)
    if not np.array_equal(inputs, pattern):
        raise ScanError("trace: scan_in differs from the pattern")
    stage_values = Path(stage_path).read_text().split()
    total = sum(chain["length"] for chain in chains)
    if len(stage_values) != total:
        raise ScanError(f"stage record holds {len(stage_values)} of {total} stages")

    print()
    print("chain  expected  measured  inversion  compared  mismatches  unknown  stages wrong  result")
    failed = 0
    offset = 0
    for number, chain in enumerate(chains):
        length = chain["length"]
        driven = pattern[:, number]
        observed = outputs[:, number]

        # Compare scan_out after the flush with scan_in delayed by the chain
        parity = length % 2
        expected = driven[:cycles - length] ^ parity
        seen = observed[length:]
        unknown = int(np.count_nonzero(seen < 0))
        mismatches = int(np.count_nonzero(seen != expected))

        # Find the delay that the chain really has
        matches = measure_delay(driven, np.where(observed < 0, 2, observed), cycles - MINIMUM_COMPARED)
        if len(matches) == 1:
            measured, inversion = matches[0]
            measured_text = str(measured)
            inversion_text = "yes" if inversion else "no"
        else:
            measured, inversion = None, None
            measured_text = "none" if not matches else "ambiguous"
            inversion_text = "-"

        # Check every stage against the bit it must hold
        values = stage_values[offset:offset + length]
        offset += length
        wrong = []
        for index, value in enumerate(values):
            stage = index + 1
            bit = int(driven[cycles - stage]) ^ (stage % 2)
            if value != str(bit):
                wrong.append(stage)

        passed = (measured == length and inversion == parity and mismatches == 0
                  and unknown == 0 and not wrong)
        failed += 0 if passed else 1
        print(f"{number:5d}  {length:8d}  {measured_text:>8}  {inversion_text:>9}  {len(seen):8d}  "
              f"{mismatches:10d}  {unknown:7d}  {len(wrong):12d}  {'pass' if passed else 'FAIL'}")
        if wrong:
            first = wrong[0]
            print(f"       first wrong stage {first}: {chain['flops'][first - 1]}")

    # The macros must see no enable while scan_en is 1
    # The first pin of the concatenation is its most significant bit.
    active = [(cycle, macro_pins[position], bit) for cycle, enable in enumerate(enables)
              for position, bit in enumerate(enable) if bit != "0"]
    print()
    print(f"macro enables sampled: {len(macro_pins)} pins in {cycles} cycles, {len(active)} not held at 0")
    for cycle, pin, bit in active[:5]:
        print(f"  cycle {cycle}: {pin.strip()} = {bit}")
    return failed, len(active)


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of the netlist in a database")
    parser.add_argument("--db", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--swap", help="fault: CHAIN,STAGE,STAGE swaps the SI nets of two stages in a netlist copy")
    arguments = parser.parse_args()

    start = time.time()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        for path in (arguments.db, arguments.chains):
            if not Path(path).is_file():
                raise ScanError(f"{path} is missing")

        # Read the chains
        chains = read_chains(arguments.chains)
        longest = max(chain["length"] for chain in chains)
        lengths = [chain["length"] for chain in chains]
        step(f"{arguments.chains}: {CHAINS} chains, {sum(lengths)} flops, {min(lengths)} to {longest} a chain")

        # Write the netlist and the cell models
        netlist = build / "netlist.v"
        write_netlist(arguments.db, netlist, arguments.threads, build / "netlist.log")
        if arguments.swap:
            fault = [int(field) for field in arguments.swap.split(",")]
            swap_scan_inputs(netlist, chains, fault)
        text = netlist.read_text()
        masters_by_instance = {name: match.group(1) for name, match in instances(text).items()}
        masters = {master for master in masters_by_instance.values()
                   if master not in MACRO_ENABLES and master not in PROJECT_MODELS}
        step(f"netlist: {len(masters_by_instance)} instances of {len(set(masters_by_instance.values()))} masters")
        write_cell_models(masters, build / "cells.v")

        # Write the pattern and the testbench setup
        cycles = longest + arguments.margin
        generator = np.random.default_rng(arguments.seed)
        pattern = generator.integers(0, 2, size=(cycles, CHAINS), dtype=np.int8)
        with open(build / "pattern.hex", "w") as output:
            for row in pattern:
                output.write(f"{sum(int(bit) << index for index, bit in enumerate(row)):04x}\n")
        macro_pins = write_setup(chains, masters_by_instance, cycles, build / "scan_setup.svh")

        # Compile and run
        step("compiling with Icarus")
        models = sorted(str(path) for path in (REPO / "tb" / "models").glob("*.v"))
        simulation = build / "scan.vvp"
        run(["iverilog", "-g2012", "-I", str(build), "-s", "scan_tb", "-o", str(simulation),
             str(SCRIPT_DIR / "scan_tb.sv"), str(netlist), str(build / "cells.v"), *models],
            build / "compile.log", arguments.timeout, lambda line: "error" in line.lower())
        step("simulating")
        trace = build / "trace.txt"
        stages = build / "stages.txt"
        for path in (trace, stages):
            path.unlink(missing_ok=True)
        run(["vvp", "-n", str(simulation), f"+pattern={build / 'pattern.hex'}", f"+trace={trace}",
             f"+stages={stages}"],
            build / "simulate.log", arguments.timeout, lambda line: not line.startswith("VCD"))

        # Judge the chains
        step("checking the chains")
        failed, active = check(chains, pattern, trace, stages, macro_pins)
    except (ScanError, subprocess.TimeoutExpired, OSError) as error:
        print(f"error: {error}")
        print("SCAN FAIL")
        return 1

    print()
    print(f"run time {time.time() - start:.0f} s")
    if failed or active:
        print(f"{failed} of {CHAINS} chains failed, {active} macro enable samples not at 0")
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
