#!/usr/bin/env python3
"""Deliberate test fault: one register of a gate netlist held or bypassed"""

import argparse
import re
import sys
from pathlib import Path

# Registers that each fault changes by default
REGISTERS = {
    "hold": r"(^|/)write_response\$",
    "bypass": r"(^|/)(generated_valid|arrival\[\d+\]\.data)\[\d+\]\$",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=sorted(REGISTERS),
                        help="hold: the flop's Q drives its D, so it never leaves its power-up state; "
                             "bypass: the flop is replaced by a wire, so its stage is lost")
    parser.add_argument("netlist", help="gate netlist to read")
    parser.add_argument("out", help="faulty netlist to write")
    parser.add_argument("--register", default=None, help="instance names to change (regular expression)")
    arguments = parser.parse_args()

    pattern = re.compile(arguments.register or REGISTERS[arguments.mode])
    text = Path(arguments.netlist).read_text()
    flop = re.compile(r"^(\s*)(sg13g2_s?dfrbpq?_\d)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
    changed = []

    # Change every matching flop
    def change(match):
        name = match.group(3).strip().lstrip("\\")
        if not pattern.search(name):
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(4)))
        if "D" not in pins or "Q" not in pins:
            sys.exit(f"netlist_fault: {name} has no D or Q connection")
        changed.append(name)
        if arguments.mode == "hold":
            return re.sub(r"\.D\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: f".D({pins['Q']})", match.group(0))
        return f"{match.group(1)}assign {pins['Q']} = {pins['D']};"

    text = flop.sub(change, text)
    if not changed:
        sys.exit(f"netlist_fault: no flop matches {pattern.pattern}")
    header = f"// Deliberate test fault: {arguments.mode} of {len(changed)} flops matching {pattern.pattern}\n"
    Path(arguments.out).write_text(header + text)
    print(f"netlist_fault: {arguments.mode} {len(changed)} flops, {', '.join(changed[:4])}"
          f"{' ...' if len(changed) > 4 else ''}; wrote {arguments.out}")


if __name__ == "__main__":
    main()
