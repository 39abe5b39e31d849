#!/usr/bin/env python3
import argparse
import csv
import sys

MACROS = ("fakeram7_", "fakeregfile_")
FLOPS = ("DFF", "SDF", "DLL", "DHL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--macro-mw", type=float, required=True, help="power that the limits add to each macro")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    parts = {"macro clock pins": 0.0, "macro leakage and data pins": 0.0, "macro constant": 0.0,
             "flip-flops": 0.0, "clock gates": 0.0, "clock buffers": 0.0, "other logic": 0.0}
    macros = {}
    with open(args.instances) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"power_split: no instance in {args.instances}")
    for row in rows:
        cell = row["cell"]
        internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        total = internal + switching + leakage
        if cell.startswith(MACROS):
            # The macros' Liberty puts their internal power on the clock pins alone.
            parts["macro clock pins"] += internal
            parts["macro leakage and data pins"] += switching + leakage
            parts["macro constant"] += args.macro_mw
            macros[row["instance"]] = internal
        elif cell.startswith(FLOPS):
            parts["flip-flops"] += total
        elif cell.startswith("ICG"):
            parts["clock gates"] += total
        elif "clkbuf" in row["instance"] or row["instance"].startswith("clk"):
            parts["clock buffers"] += total
        else:
            parts["other logic"] += total

    lines = [f"{'part':<30} {'mW':>8}"]
    lines += [f"{name:<30} {value:8.2f}" for name, value in parts.items()]
    lines.append(f"{'total':<30} {sum(parts.values()):8.2f}")
    lines.append("")
    lines.append(f"{'macro':<52} {'clock pins mW':>13}")
    lines += [f"{name:<52} {value:13.3f}" for name, value in sorted(macros.items())]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(parts) + 2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
