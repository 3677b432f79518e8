#!/usr/bin/env python3
"""Scan enable tied low on one flop

Deliberate test fault for the scan shift simulation. The flop in the middle of scan chain 3 gets its
scan enable tied low, so in shift it captures functional data in place of the chain's data, and the
simulation must fail on that chain.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
import scan_shift  # noqa: E402

CHAIN = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="good gate netlist")
    parser.add_argument("faulty", help="netlist to write with the fault")
    arguments = parser.parse_args()

    # Find the chain in the good netlist
    model_ports, single = scan_shift.read_models(scan_shift.CELL_MODELS)
    scan_flops = {name for name, pins in model_ports.items() if {"SCD", "SCE", "Q", "CLK"} <= set(pins)}
    text, _, cells, aliases, _ = scan_shift.read_netlist(Path(arguments.netlist))
    flops, _ = scan_shift.trace_chains(cells, aliases, single, scan_flops)[CHAIN]
    position = len(flops) // 2
    victim = flops[position]

    # Tie its scan enable low
    statement = re.compile(r"(^\s*\w+\s+\\?" + re.escape(victim) + r"\s*\((?:(?!\);).)*?\.SCE\()([^)]*)(\))", re.M | re.S)
    faulty, count = statement.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        print(f"scan_enable_tied: FAIL, {count} instances named {victim}")
        sys.exit(1)
    Path(arguments.faulty).write_text(faulty)
    print(f"scan_enable_tied: {victim}, flop {position + 1} of {len(flops)} on chain {CHAIN}, "
          f"has SCE tied low in {arguments.faulty}")


if __name__ == "__main__":
    main()
