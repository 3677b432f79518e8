#!/usr/bin/env python3
"""Bench at another lane count"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def run(command, **options):
    print("bench_lanes: " + " ".join(str(part) for part in command), flush=True)
    return subprocess.run(command, **options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lanes", type=int, help="NUM_LANES of the build")
    parser.add_argument("--out", default=None, help="work folder (default build/bench-lanes-N)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.out or ROOT / "build" / f"bench-lanes-{arguments.lanes}").resolve()
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())

    # Set the lane count as the top's default, since the bench overrides no parameter
    sources = []
    for name in design["files"]:
        text = (ROOT / name).read_text()
        if Path(name).stem == design["top"]:
            text, count = re.subn(r"parameter int NUM_LANES = \d+", f"parameter int NUM_LANES = {arguments.lanes}", text, count=1)
            if count != 1:
                sys.exit("bench_lanes: FAIL, no NUM_LANES default in the top")
        target = work / "rtl" / Path(name).name
        target.write_text(text)
        sources.append(target)

    # Generate the cases for this lane count
    cases = work / "tests" / "cases"
    result = run([sys.executable, str(ROOT / "model" / "cases.py"), "--out", str(cases), "--lanes", str(arguments.lanes)])
    if result.returncode != 0:
        sys.exit("bench_lanes: FAIL, the model could not generate the cases")

    # Build the bench
    bench = [ROOT / name for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"],
               "-Mdir", str(work / "obj"), *map(str, sources), *map(str, bench), *map(str, KIT_MODELS)]
    result = run(command, stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        sys.exit("bench_lanes: FAIL, the bench did not build")

    # Run every case from the work folder, where tests/cases holds this lane count's cases
    period = design["clocks"][0]["period_ns"]
    failed = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.split("=", 1)[1]
        result = run([str(work / "obj" / ("V" + design["bench"]["top"])), *plusargs.split(), f"+period_ns={period}"],
                     cwd=work, capture_output=True, text=True, timeout=600)
        lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
        figures = [line for line in lines if line.startswith("FIGURE")]
        verdict = "PASS" if lines and lines[-1] == "BENCH PASS" and result.returncode == 0 else "FAIL"
        print(f"bench_lanes: NUM_LANES {arguments.lanes} {name}: {verdict} " + "; ".join(figures), flush=True)
        if verdict != "PASS":
            failed.append(name)
            print("\n".join(lines[-12:]))

    if failed:
        sys.exit(f"bench_lanes: FAIL at NUM_LANES {arguments.lanes}: {', '.join(failed)}")
    print(f"bench_lanes: PASS at NUM_LANES {arguments.lanes}, {len(design['bench']['plusargs'])} runs")


if __name__ == "__main__":
    main()
