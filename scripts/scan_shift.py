#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM_MODELS = KIT / "sg13g2_sram/verilog"

TOP = "meghna_sfd"
CLOCKS = ["clk", "axi_clk"]
HELD = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "axi_rst_n": 1}
CHAINS = 8
PERIOD_NS = 40


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def net_name(text):
    """Netlist name without the escape, so that \\a and a are the same net"""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def read_models(path):
    """Ports of each kit cell, and the cells that only buffer or invert one input"""
    if not path.is_file():
        fail(f"cell models {path} not found")
    ports = {}
    single = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", path.read_text(), re.M | re.S):
        name, port_list, body = match.groups()
        ports[name] = [port.strip() for port in port_list.split(",")]
        inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.M)
        outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
        function = body.split("// Timing")[0]
        gates = re.findall(r"^\s*(buf|not)\s*\((\w+),\s*(\w+)\);", function, re.M)
        other = re.findall(r"^\s*(and|or|nand|nor|xor|xnor|ihp_\w+)\s*\(", function, re.M)
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and not other:
            kind, output, source = gates[0]
            if output == outputs[0] and source == inputs[0]:
                single[name] = (source, output, kind == "not")
    return ports, single


def read_netlist(path):
    """Ports, cells and assignments of the top module of a flat netlist"""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"netlist {path} can't be read: {error}")
    match = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"netlist {path} has no module {TOP}")
    body = match.group(1)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)

    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for cell_type, name, pins in statement.findall(body):
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        cells[net_name(name)] = (cell_type, {pin: net_name(net) for pin, net in connection.findall(pins)})

    wires = {net_name(name) for names in re.findall(r"^\s*wire\s+([^;]+);", body, re.M) for name in names.split(",")}
    shared = {name for name in cells if name in wires or name in ports}

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
        aliases.setdefault(net_name(right), []).append(net_name(left))
    return text, ports, cells, aliases, shared


def simulation_netlist(text, shared, work):
    """A copy of the netlist whose instances share no name with a net. Verilog keeps instances and nets in
    one name space, and Verilator rejects a netlist that reuses a name."""
    header = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()", re.M)

    def rename(match):
        if net_name(match.group(2)) not in shared:
            return match.group(0)
        return f"{match.group(1)}\\{net_name(match.group(2))}_cell {match.group(3)}"

    path = work / "netlist.v"
    path.write_text(header.sub(rename, text))
    return path


def trace_chains(cells, aliases, single, scan_flops):
    """Follow each scan input through SCD and Q, and through buffers and inverters, to a scan output"""
    loads = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if cell_type in single and pin == single[cell_type][0] or cell_type in scan_flops and pin == "SCD":
                loads.setdefault(net, []).append((name, pin))

    def next_link(net, inverted):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters"""
        found = []
        start = net
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            # A buffer or delay cell can drive the scan output port's own net
            if net.startswith("scan_out[") and net != start and (net, inverted) not in found:
                found.append((net, inverted))
            for alias in aliases.get(net, []):
                if alias.startswith("scan_out[") and (alias, inverted) not in found:
                    found.append((alias, inverted))
                pending.append((alias, inverted))
            for name, pin in loads.get(net, []):
                cell_type, pins = cells[name]
                if pin == "SCD":
                    found.append((name, inverted))
                else:
                    source, output, inverts = single[cell_type]
                    if output in pins:
                        pending.append((pins[output], inverted ^ inverts))
        return found

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = False
        flops = []
        while True:
            found = next_link(net, inverted)
            if len(found) != 1:
                targets = ", ".join(name for name, _ in found) or "nothing"
                fail(f"chain {chain} is not found: after {len(flops)} flops, net {net} reaches {targets}")
            target, inverted = found[0]
            if target.startswith("scan_out["):
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {target}")
                break
            if target in on_chain:
                fail(f"chain {chain} reaches {target} a second time")
            on_chain.add(target)
            flops.append(target)
            net = cells[target][1].get("Q")
            if not net:
                fail(f"chain {chain} stops at {target}, whose Q is unconnected")
        chains.append((flops, inverted))
        say(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
            f"{flops[0] if flops else 'empty'} to {flops[-1] if flops else 'empty'}")

    missing = sorted(name for name, (cell_type, _) in cells.items() if cell_type in scan_flops and name not in on_chain)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:5])}")
    if any(not flops for flops, _ in chains):
        fail("a chain holds no flop")
    return chains


def patterns(chains, seed):
    """Input bits and expected output bits of every chain, cycle by cycle, with the pattern that each check belongs to"""
    generator = random.Random(seed)
    cycles = 3 * max(len(flops) for flops, _ in chains) + 1
    inputs = []
    expected = []
    for flops, inverted in chains:
        length = len(flops)
        stream = [generator.randint(0, 1) for _ in range(length)]
        stream += [(cycle // 2) % 2 for cycle in range(length)]
        stream += [generator.randint(0, 1) for _ in range(cycles - 2 * length)]
        inputs.append(stream)
        expected.append({cycle: (stream[cycle - length] ^ inverted, ["random", "0011", "flush"][min(2, cycle // length - 1)])
                         for cycle in range(length, cycles)})
    return cycles, inputs, expected


def testbench(ports, cycles):
    """Shift driver: both clocks at the shift period, scan_in from a file, scan_out to a file"""
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "output":
            connections.append(f".{name}({name})" if name == "scan_out" else f".{name}()")
        elif name in CLOCKS or name == "scan_in":
            connections.append(f".{name}({name})")
        elif name in HELD:
            connections.append(f".{name}(1'b{HELD[name]})")
        else:
            connections.append(f".{name}({bits}'d0)")
    missing = [name for name in CLOCKS + list(HELD) + ["scan_in", "scan_out"] if name not in ports]
    if missing:
        fail(f"the netlist lacks the ports {', '.join(missing)}")
    half = PERIOD_NS // 2
    port_list = ",\n        ".join(connections)
    return f"""// Scan shift testbench, generated by scripts/scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic [{CHAINS - 1}:0] scan_in = '0;
    logic [{CHAINS - 1}:0] scan_out;
    logic [{CHAINS - 1}:0] stimulus [{cycles}];
    integer trace;

    {TOP} dut (
        {port_list}
    );

    // Clocks with aligned rising edges
    always #{half} clk = !clk;
    always #{half} axi_clk = !axi_clk;

    // Shift: a new bit at each falling edge, the output recorded just before it changes
    initial begin
        $readmemb("stimulus.txt", stimulus);
        trace = $fopen("observed.txt", "w");
        @(negedge clk);
        for (int cycle = 0; cycle < {cycles}; cycle++) begin
            $fdisplay(trace, "%b", scan_out);
            scan_in = stimulus[cycle];
            if (cycle % 1000 == 0) begin
                $display("scan_shift: cycle %0d of {cycles}", cycle);
            end
            @(negedge clk);
        end
        $fclose(trace);
        $display("scan_shift: shift done after {cycles} cycles");
        $finish;
    end

endmodule
"""


def functional_models(work):
    """A run-time copy of the kit's cell models in which each timing-check delayed input follows its pin.
    Verilator ignores specify blocks, so without this every flop would see a clock that never moves."""
    text = CELL_MODELS.read_text()

    def follow(match):
        names = [name.strip() for name in match.group(2).split(",")]
        return match.group(0) + "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)

    text = re.sub(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", follow, text, flags=re.M)
    path = work / "sg13g2_stdcell_functional.v"
    path.write_text("// Kit cell models with timing-check inputs tied to their pins, generated by scripts/scan_shift.py\n"
                    + text)
    return path


def run(command, log, work):
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/final/meghna_sfd.v"), help="gate netlist")
    parser.add_argument("--work", help="folder for the testbench and the simulator, by default beside the netlist")
    parser.add_argument("--threads", type=int, default=4, help="Verilator and C++ compile threads")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist).resolve()
    work = Path(arguments.work).resolve() if arguments.work else netlist.parent / "scan_shift"
    verilator = shutil.which("verilator")
    if not verilator:
        fail("verilator is not installed")
    version = subprocess.run([verilator, "--version"], capture_output=True, text=True).stdout.strip()
    say(f"simulator {version or 'of unknown version'} at {verilator}")
    for path in (CELL_MODELS, PRIMITIVES):
        if not path.is_file():
            fail(f"kit model {path} not found")

    # Netlist and chains
    say(f"reading {netlist}")
    model_ports, single = read_models(CELL_MODELS)
    text, ports, cells, aliases, shared = read_netlist(netlist)
    scan_flops = {name for name, pins in model_ports.items() if {"SCD", "SCE", "Q", "CLK"} <= set(pins)}
    used = {cell_type for cell_type, _ in cells.values()}
    srams = sorted(cell_type for cell_type in used if cell_type.startswith("RM_IHPSG13_"))
    unknown = sorted(used - set(model_ports) - set(srams))
    if unknown:
        fail(f"no model for the cells {', '.join(unknown)}")
    sram_files = [SRAM_MODELS / f"{name}.v" for name in srams]
    if srams:
        sram_files.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in sram_files:
        if not path.is_file():
            fail(f"SRAM model {path} not found")
    flop_count = sum(1 for cell_type, _ in cells.values() if cell_type in scan_flops)
    say(f"{len(cells)} cells, {flop_count} scan flops, {len(srams)} SRAM type(s)")
    chains = trace_chains(cells, aliases, single, scan_flops)

    # Testbench and patterns
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    cycles, inputs, expected = patterns(chains, arguments.seed)
    with open(work / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(inputs[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    (work / "scan_shift_tb.sv").write_text(testbench(ports, cycles))
    models = functional_models(work)
    if shared:
        say(f"{len(shared)} instances share a name with a net, such as {sorted(shared)[0]}; "
            "the simulated copy renames them")
    simulated = simulation_netlist(text, shared, work)
    say(f"testbench for {cycles} shift cycles at {PERIOD_NS} ns in {work}")

    # Compile
    command = [verilator, "--binary", "--timing", "-j", str(arguments.threads), "-DFUNCTIONAL",
               "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-o", "scan_shift",
               "scan_shift_tb.sv", str(simulated), str(models), str(PRIMITIVES)] + [str(path) for path in sram_files]
    say(f"compiling with Verilator on {arguments.threads} threads, log in {work / 'compile.log'}")
    code, compile_seconds = run(command, work / "compile.log", work)
    simulator = work / "obj_dir" / "scan_shift"
    if code != 0 or not simulator.is_file():
        print((work / "compile.log").read_text()[-3000:])
        fail(f"Verilator compile failed (exit {code})")
    say(f"compiled in {compile_seconds:.0f} s")

    # Simulate
    say(f"simulating, log in {work / 'simulation.log'}")
    code, run_seconds = run([str(simulator)], work / "simulation.log", work)
    log = (work / "simulation.log").read_text()
    for line in log.splitlines():
        if line.startswith("scan_shift:"):
            print(line, flush=True)
    if code != 0 or "shift done" not in log:
        print(log[-3000:])
        fail(f"simulation did not finish (exit {code})")
    say(f"simulated in {run_seconds:.1f} s")

    # Check every bit after each chain's length
    observed = (work / "observed.txt").read_text().split()
    if len(observed) != cycles or any(len(line) != CHAINS for line in observed):
        fail(f"the trace has {len(observed)} lines, {cycles} expected")
    checks = {}
    mismatches = {}
    for chain in range(CHAINS):
        for cycle, (bit, pattern) in expected[chain].items():
            value = observed[cycle][CHAINS - 1 - chain]
            checks[chain, pattern] = checks.get((chain, pattern), 0) + 1
            if value != str(bit):
                mismatches.setdefault((chain, pattern), []).append(cycle)
    for chain in range(CHAINS):
        figures = []
        for pattern in ("random", "0011", "flush"):
            wrong = len(mismatches.get((chain, pattern), []))
            figures.append(f"{pattern} {checks.get((chain, pattern), 0) - wrong}/{checks.get((chain, pattern), 0)}")
        wrong_cycles = [cycle for key, cycles in mismatches.items() if key[0] == chain for cycle in cycles]
        note = f", first mismatch at cycle {min(wrong_cycles)}" if wrong_cycles else ""
        say(f"chain {chain} ({len(chains[chain][0])} flops): bits right: {', '.join(figures)}{note}")

    total = sum(checks.values())
    wrong = sum(len(cycles) for cycles in mismatches.values())
    summary = (f"{CHAINS} chains, {flop_count} flops, {cycles} cycles, {total} bits checked, {wrong} mismatches, "
               f"compile {compile_seconds:.0f} s, run {run_seconds:.1f} s")
    if wrong:
        failing = sorted({chain for chain, _ in mismatches})
        fail(f"{summary}, wrong bits on chain {', '.join(str(chain) for chain in failing)}")
    say(f"PASS, {summary}")


if __name__ == "__main__":
    main()
