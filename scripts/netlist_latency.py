#!/usr/bin/env python3
"""Bench latency on a gate netlist"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from four_state import KIT_MODELS, kit_cells, legal_netlist

ROOT = Path(__file__).resolve().parent.parent
LATENCY = "detect_latency_cycles"


def fail(message):
    print(f"netlist_latency: FAIL, {message}", flush=True)
    sys.exit(1)


def say(line):
    """Print one line in a single write, since runs print from several threads."""
    sys.stdout.write(line + "\n")
    sys.stdout.flush()


def build(name, sources, work, threads):
    """Build the bench with Verilator and return its binary."""
    design = json.loads((ROOT / "design.json").read_text())
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"],
               "-Mdir", str(work / name), *map(str, sources), *[str(ROOT / file) for file in design["bench"]["files"]]]
    print(f"netlist_latency: building the {name} bench: " + " ".join(command), flush=True)
    started = time.time()
    log = work / f"{name}-build.log"
    with log.open("w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    binary = work / name / ("V" + design["bench"]["top"])
    if result.returncode != 0 or not binary.exists():
        print(log.read_text()[-3000:])
        fail(f"the {name} bench did not build, see {log}")
    print(f"netlist_latency: built the {name} bench in {time.time() - started:.0f} s", flush=True)
    return binary


def run(name, binary, test, work, timeout):
    """Run one case, print its progress, and return its verdict, figures and time."""
    started = time.time()
    say(f"netlist_latency: running {name} +test={test}")
    lines = []
    with subprocess.Popen([str(binary), f"+test={test}", "+period_ns=7.35"], cwd=ROOT, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True) as process:
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            lines.append(line.rstrip())
            if line.startswith(("cycle ", "MISMATCH", "FIGURE", "BENCH")):
                say(f"netlist_latency: {name} {test}: {line.rstrip()}")
        timer.cancel()
    (work / f"{name}-{test}.log").write_text("\n".join(lines) + "\n")
    seconds = time.time() - started
    output = [line for line in lines if line and not line.startswith("- ")]
    verdict = "BENCH PASS" if process.returncode == 0 and output and output[-1] == "BENCH PASS" else "BENCH FAIL"
    if seconds >= timeout:
        verdict = f"BENCH FAIL (time-out after {timeout} s)"
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", "\n".join(lines), re.M))
    say(f"netlist_latency: {name} {test}: {verdict}, {LATENCY} {figures.get(LATENCY, 'none')}, {seconds:.0f} s")
    return verdict, figures, seconds


def run_all(name, binary, tests, work, arguments):
    """Run the cases side by side, one thread each."""
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.threads, len(tests)))) as pool:
        results = pool.map(lambda test: run(name, binary, test, work, arguments.timeout), tests)
        return dict(zip(tests, results))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/final/meghna_sfd.v"), help="gate netlist")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--tests", nargs="+", default=["workload", "single_carrier"], help="bench cases to run")
    parser.add_argument("--rtl-latency", type=int, default=None,
                        help="the RTL's detect_latency_cycles; without it the bench runs on the RTL first")
    parser.add_argument("--work", default=str(ROOT / "build/netlist-latency"), help="work folder")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build threads and parallel runs")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each gate-level run")
    arguments = parser.parse_args()

    started = time.time()
    netlist = Path(arguments.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    if not shutil.which("verilator"):
        fail("verilator is not installed")
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    print(f"netlist_latency: netlist {netlist}, work folder {work}", flush=True)

    # Take the RTL's latency from the bench on the RTL, which needs only the clock gate and SRAM models
    rtl_runs = {}
    if arguments.rtl_latency is None:
        design = json.loads((ROOT / "design.json").read_text())
        cells = KIT_MODELS[0].parent / "sg13g2_stdcell.v"
        binary = build("rtl", [*(ROOT / file for file in design["files"]), cells, *KIT_MODELS], work, arguments.threads)
        rtl_runs = run_all("rtl", binary, arguments.tests, work, arguments)
        failed = [test for test, (verdict, _, _) in rtl_runs.items() if verdict != "BENCH PASS"]
        latencies = {figures.get(LATENCY) for _, figures, _ in rtl_runs.values()}
        if failed or len(latencies) != 1 or None in latencies:
            fail(f"the bench on the RTL gives no single latency: failed runs {failed or 'none'}, latencies "
                 f"{sorted(map(str, latencies))}")
        rtl_latency = int(latencies.pop())
        rtl_source = "the bench on the RTL"
    else:
        rtl_latency = arguments.rtl_latency
        rtl_source = "given"
    print(f"netlist_latency: RTL {LATENCY} {rtl_latency} ({rtl_source})", flush=True)

    # Build the bench on the netlist
    # The kit models need two changes for Verilator. It skips specify blocks, so the flops' delayed reset from
    # $recrem stays undriven and holds every flop in reset; and a flop behind a deeper clock tree would see its
    # driver's new value, so every flop's output updates in the non-blocking region.
    cells = work / "cells.v"
    kit_cells(cells, verilator=True)
    netlist, renamed = legal_netlist(netlist, work, "netlist.v")
    if renamed:
        print(f"netlist_latency: WARNING, {renamed} instances share a net's name, which Verilog forbids; "
              f"simulating {netlist} with those instances renamed", flush=True)
    binary = build("netlist", [netlist, cells, *KIT_MODELS], work, arguments.threads)

    # Run each case on the netlist
    runs = run_all("netlist", binary, arguments.tests, work, arguments)
    problems = []
    for test, (verdict, figures, _) in runs.items():
        if verdict != "BENCH PASS":
            problems.append(f"{test} {verdict}")
        elif LATENCY not in figures:
            problems.append(f"{test} prints no {LATENCY}")
        elif int(figures[LATENCY]) != rtl_latency:
            problems.append(f"{test} {LATENCY} {figures[LATENCY]}, RTL {rtl_latency}")

    # Write the report
    rows = [("run", "netlist", "bench", LATENCY, "other figures", "seconds")]
    for name, table in [("RTL", rtl_runs), (Path(arguments.netlist).name, runs)]:
        for test, (verdict, figures, seconds) in table.items():
            others = ", ".join(f"{key} {value}" for key, value in figures.items() if key != LATENCY)
            rows.append((test, name, verdict, figures.get(LATENCY, "none"), others or "none", f"{seconds:.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [f"Detection latency on the gate netlist {Path(arguments.netlist).resolve()}",
             f"RTL {LATENCY}: {rtl_latency} ({rtl_source})", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    verdict = (f"FAIL, {'; '.join(problems)}" if problems else
               f"PASS, {LATENCY} {rtl_latency} in every run, as on the RTL")
    lines += ["", f"netlist_latency: {verdict}; {time.time() - started:.0f} s in all"]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]), flush=True)
    print(f"netlist_latency: report in {arguments.out}", flush=True)
    print(lines[-1], flush=True)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
