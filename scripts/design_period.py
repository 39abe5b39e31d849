#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"design_period: FAIL {args.design} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"{args.out}: {args.clock} at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
