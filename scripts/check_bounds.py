#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s")
MAX_DELAY = re.compile(r"^set_max_delay\s+(\S+)\s+(.*)$")
FROM_PORTS = re.compile(r"-from\s+\[get_ports\s+\{([^}]*)\}\]")
FROM_CLOCK = re.compile(r"-from\s+\[get_clocks\s+(\S+)\]")
TO_CLOCK = re.compile(r"-to\s+\[get_clocks\s+(\S+)\]")
RESET_PORTS = {"core_rst_n", "link_rst_n"}
CLOCKS = ("core_clk", "link_clk")


def sdc_lines(path):
    joined = []
    text = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].rstrip() if line.lstrip().startswith("#") else line.rstrip()
            if line.endswith("\\"):
                text += line[:-1] + " "
                continue
            text += line
            if text.strip():
                joined.append((number, text.strip()))
            text = ""
    return joined


def core_periods(limits):
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == "core_clk":
            for mode in clock.get("modes", []):
                periods[mode] = round(clock["period_ns"] * 1000.0, 3)
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def fail(text):
        nonlocal failures
        lines.append(f"FAIL {text}")
        failures += 1

    with open(args.limits, "rb") as stream:
        periods = core_periods(tomllib.load(stream))
    if "func" not in periods:
        fail(f"{args.limits} gives core_clk no period in the functional mode")
    level_period = periods.get("func")
    lines.append(f"core period of the level: {level_period} ps ({args.limits})")

    for entry in args.mode:
        mode, _, path = entry.partition("=")
        if mode not in periods:
            fail(f"{mode}: {args.limits} gives core_clk no period in this mode")
            continue
        try:
            text = sdc_lines(path)
        except OSError as error:
            fail(f"{mode}: cannot read {path}: {error.strerror}")
            continue

        # CLOCK PERIOD
        declared = [(number, name, value) for number, line in text for name, value in CLOCK.findall(line + " ")]
        core = [value for _, name, value in declared if name == "core_clk"]
        if len(core) != 1:
            fail(f"{mode}: {path} declares core_clk {len(core)} times")
        else:
            try:
                if abs(float(core[0]) - periods[mode]) > 0.001:
                    fail(f"{mode}: {path} sets core_clk to {core[0]} ps, the limits to {periods[mode]} ps")
                else:
                    lines.append(f"pass {mode}: core_clk at {core[0]} ps")
            except ValueError:
                fail(f"{mode}: unread period of core_clk in {path}: {core[0]}")

        # BOUNDS
        # A reset bound may take its own mode's core period; a crossing may never take more than the
        # level's core period, since the Gray pointers cross at the functional clock in every mode.
        found = {"reset": 0, ("core_clk", "link_clk"): 0, ("link_clk", "core_clk"): 0}
        for number, line in text:
            match = MAX_DELAY.match(line)
            if not match:
                continue
            value_text, rest = match.groups()
            try:
                value = float(value_text)
            except ValueError:
                fail(f"{mode}: {path} line {number}: unread bound {value_text}")
                continue
            ports = FROM_PORTS.search(rest)
            source = FROM_CLOCK.search(rest)
            target = TO_CLOCK.search(rest)
            if ports and set(ports.group(1).split()) <= RESET_PORTS:
                limit = periods[mode]
                kind = f"reset bound from {ports.group(1)}"
                found["reset"] += 1
            elif source and target and source.group(1) in CLOCKS and target.group(1) in CLOCKS \
                    and source.group(1) != target.group(1):
                limit = level_period
                kind = f"crossing bound from {source.group(1)} to {target.group(1)}"
                found[(source.group(1), target.group(1))] += 1
            else:
                fail(f"{mode}: {path} line {number}: a bound that is neither a reset nor a crossing: {line}")
                continue
            if limit is None:
                continue
            if value > limit + 0.001:
                fail(f"{mode}: {kind} of {value:g} ps, over the core period of {limit:g} ps ({path} line {number})")
            else:
                lines.append(f"pass {mode}: {kind} of {value:g} ps, within {limit:g} ps")
        for key, count in found.items():
            name = "reset bound" if key == "reset" else f"crossing bound from {key[0]} to {key[1]}"
            if count != 1:
                fail(f"{mode}: {path} has {count} of the {name}, where one is needed")

    lines.append(f"bound check: {'FAIL' if failures else 'pass'}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
