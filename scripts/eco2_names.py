#!/usr/bin/env python3
import argparse
import re
import sys

import netlist


def kind(master):
    # DFFHQNx1_ASAP7_75t_R and DFFHQNx2_ASAP7_75t_L are of one kind: the same edge and outputs
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    try:
        cells = netlist.platform_cells(args.platform)
        released = netlist.Graph(netlist.read_netlist(args.released, cells), cells)
        patched = netlist.Graph(netlist.read_netlist(args.patched, cells), cells)
    except (netlist.NetlistError, OSError) as error:
        lines.append(f"FAIL cannot read the netlists: {error}")
        failures += 1
    else:
        old = released.registers()
        new = patched.registers()
        if not old:
            lines.append(f"FAIL no register in {args.released}")
            failures += 1
        for name in sorted(old - new):
            lines.append(f"FAIL missing {name} ({released.netlist.instances[name][0]})")
            failures += 1
        for name in sorted(old & new):
            before = released.netlist.instances[name][0]
            after = patched.netlist.instances[name][0]
            if kind(before) != kind(after):
                lines.append(f"FAIL changed kind {name} {before} -> {after}")
                failures += 1
        for name in sorted(new - old):
            lines.append(f"new {name} {patched.netlist.instances[name][0]}")
        lines.append(f"registers: released {len(old)}, patched {len(new)}, new {len(new - old)}, missing {len(old - new)}")
    lines.append(f"register names: {'FAIL' if failures else 'pass'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("new ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
