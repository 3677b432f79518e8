#!/usr/bin/env python3
"""Reset structure check"""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_VIEWS = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
              KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"]

# Cell types that clear or set a register without a clock edge
ASYNCHRONOUS_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}


def fail(message):
    print(f"check_resets: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json to read")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that the design's file names count from")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    files = [str(Path(arguments.rtl_root) / name) for name in design["files"]]
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets") or []]

    # Elaborate the RTL with the kit cells as black boxes
    with tempfile.TemporaryDirectory() as work:
        netlist = Path(work) / "design.json"
        views = " ".join(f"read_liberty -lib {view};" for view in CELL_VIEWS)
        script = (f"{views} read_slang {' '.join(files)} --top {design['top']}; "
                  f"hierarchy -top {design['top']}; proc; flatten; opt_clean; write_json {netlist}")
        print("check_resets: elaborating the RTL with yosys", flush=True)
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not netlist.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            fail("yosys could not elaborate the design")
        module = json.loads(netlist.read_text())["modules"][design["top"]]

    # Every register takes its reset synchronously
    cells = module["cells"]
    registers = [name for name, cell in cells.items() if cell["type"].startswith("$") and "ff" in cell["type"]]
    asynchronous = [f"{name} ({cell['type']})" for name, cell in cells.items() if cell["type"] in ASYNCHRONOUS_TYPES]
    print(f"check_resets: {len(registers)} register cells, {len(asynchronous)} with an asynchronous clear or set", flush=True)
    if not registers:
        fail("no register found, so nothing was checked")
    if asynchronous:
        fail("registers with an asynchronous clear or set: " + ", ".join(sorted(asynchronous)[:10]))

    # Each reset port feeds exactly one register, the first synchroniser stage, and that register feeds one more
    loads = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((name, cell["type"], pin))
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"], pin)

    for port in resets:
        if port not in module["ports"]:
            fail(f"reset port {port} is not a port of {design['top']}")
        bit = module["ports"][port]["bits"][0]
        register_loads = [load for load in loads.get(bit, []) if "ff" in load[1]]
        other_loads = [load for load in loads.get(bit, []) if "ff" not in load[1]]
        print(f"check_resets: {port} drives {len(register_loads)} register input(s) and {len(other_loads)} other cell input(s)",
              flush=True)
        if len(register_loads) != 1 or register_loads[0][2] != "D":
            fail(f"{port} must reach exactly one register, on its D input: {register_loads}")
        first = cells[register_loads[0][0]]
        first_output = first["connections"]["Q"][0]
        next_loads = loads.get(first_output, [])
        if len(next_loads) != 1 or "ff" not in next_loads[0][1] or next_loads[0][2] != "D":
            fail(f"the first stage behind {port} must feed only a second register: {next_loads}")
        # The scan bypass is the only other load, a multiplexer selected by scan_mode
        scan_mode = module["ports"]["scan_mode"]["bits"][0]

        def is_bypass(name, kind):
            if kind in ("$mux", "$_MUX_"):
                return cells[name]["connections"].get("S", [None])[0] == scan_mode
            if kind in ("$not", "$logic_not", "$_NOT_"):
                output = cells[name]["connections"]["Y"][0]
                return all(is_bypass(load, load_kind) for load, load_kind, _ in loads.get(output, [])) and loads.get(output)
            return False

        for name, kind, pin in other_loads:
            if not is_bypass(name, kind):
                fail(f"{port} also drives {name} ({kind}.{pin}), which is not the scan_mode bypass")
        print(f"check_resets: {port} passes two plain flip-flops before it resets its domain", flush=True)

    print("check_resets: PASS", flush=True)


if __name__ == "__main__":
    main()
