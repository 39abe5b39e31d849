#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--limit", action="append", required=True, help="NET=PERCENT")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    try:
        with open(args.signoff_report) as stream:
            report = json.load(stream)
        checks = report["checks"]
        items = {item["name"]: item for item in checks["ir"]["items"]}
        power = report["figures"].get("power_mw")
    except (OSError, ValueError, KeyError, TypeError) as error:
        lines.append(f"FAIL no drop in {args.signoff_report}: {error}")
        items, power = {}, None
        failures += 1

    for limit in args.limit:
        net, value = limit.split("=")
        item = items.get(f"drop/{net}")
        match = re.match(r"([\d.]+) %", item["text"]) if item else None
        if not match:
            if items:
                lines.append(f"FAIL {net}: no drop/{net} item in the ir check")
                failures += 1
            continue
        drop = float(match.group(1))
        bad = drop > float(value) or item["status"] != "pass"
        failures += bad
        lines.append(f"{'FAIL' if bad else 'pass'} {net}: {drop:.2f}% over the interval, limit {float(value):.2f}% "
                     f"(sign-off's ir item: {item['status']})")
    if power is not None:
        lines.append(f"power over the interval: {power:.1f} mW")
    lines.append(f"busy drop: {'FAIL' if failures else 'pass'}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
