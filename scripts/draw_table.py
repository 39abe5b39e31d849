#!/usr/bin/env python3
"""Table of the mutant draws of the four RTL sets, from the sign-off reports of the draws.

Each draw is one run of sign-off's mutants check in its own folder, ROOT/SET_SEED. The table gives,
for every draw, the mutants caught over all modules and in control logic, those proved equivalent,
those set aside and the survivors; then each set's worst draw and its pooled rate over its draws; then
every survivor, merged across draws and sets by its place and change. A missing or unreadable report,
an item that does not parse or a draw under a bar fails the table."""
import argparse
import csv
import json
import os
import re
import sys

ITEM = re.compile(r"^(?P<percent>[0-9.]+) % \(at least (?P<bar>[0-9.]+)\), (?P<caught>\d+) of (?P<drawn>\d+) caught "
                  r"\((?P<equivalent>\d+) others proved equivalent(?:, (?P<aside>\d+) set aside)?\)")
SURVIVOR = re.compile(r"^survivor (?P<number>\d+) \((?P<draw>all|control)\): (?P<change>.*)$")
PATH = re.compile(r"^(?:\S*/)?(rtl/[A-Za-z0-9_]+\.sv):(\d+): ")


def place_key(change):
    """The change without the copy's folder and line number, which the patches move."""
    match = PATH.match(change)
    if not match:
        return change, ""
    return match.group(1) + ": " + change[match.end():], match.group(2)


def read_draw(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as stream:
        report = json.load(stream)
    check = report["checks"]["mutants"]
    draw = {"status": check["status"], "items": {}, "survivors": []}
    for item in check["items"]:
        match = ITEM.match(item["text"])
        if not match:
            raise ValueError(f"{path}: item {item['name']} does not parse: {item['text']}")
        figures = {key: int(value or 0) for key, value in match.groupdict().items() if key not in ("percent", "bar")}
        figures["bar"] = float(match.group("bar"))
        figures["status"] = item["status"]
        draw["items"][item["name"]] = figures
    if set(draw["items"]) != {"all", "control"}:
        raise ValueError(f"{path}: items {sorted(draw['items'])}, expected all and control")
    for note in check.get("notes", []):
        match = SURVIVOR.match(note)
        if match:
            draw["survivors"].append((int(match.group("number")), match.group("draw"), match.group("change")))
    for name, figures in draw["items"].items():
        listed = sum(1 for _, kind, _ in draw["survivors"] if kind == name)
        if figures["drawn"] - figures["caught"] != listed:
            raise ValueError(f"{path}: {name} has {figures['drawn'] - figures['caught']} uncaught, "
                             f"{listed} survivors listed")
    csv_path = os.path.join(folder, "mutants", "mutants.csv")
    with open(csv_path) as stream:
        draw["rows"] = list(csv.DictReader(stream))
    return draw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--sets", nargs="+", required=True, help="SET=LABEL, in table order")
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    sets = [entry.split("=", 1) for entry in args.sets]
    draws = {}
    for name, _ in sets:
        for seed in args.seeds:
            folder = os.path.join(args.root, f"{name}_{seed}")
            try:
                draws[name, seed] = read_draw(folder)
            except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
                lines.append(f"FAIL {name} seed {seed}: {error}")
                failures += 1

    # DRAWS
    table = [("set", "seed", "all caught", "control caught", "proved equivalent", "set aside", "survivors")]
    rows = []
    for name, label in sets:
        for seed in args.seeds:
            draw = draws.get((name, seed))
            if draw is None:
                continue
            every, control = draw["items"]["all"], draw["items"]["control"]
            survivors = " ".join(f"{number}" + ("c" if kind == "control" else "")
                                 for number, kind, _ in draw["survivors"]) or "-"
            table.append((label, seed, f"{every['caught']}/{every['drawn']}", f"{control['caught']}/{control['drawn']}",
                          f"{every['equivalent']}+{control['equivalent']}", f"{every['aside']}+{control['aside']}",
                          survivors))
            rows.append({"set": label, "seed": seed, "all_caught": every["caught"], "all_drawn": every["drawn"],
                         "control_caught": control["caught"], "control_drawn": control["drawn"],
                         "equivalent": every["equivalent"] + control["equivalent"],
                         "set_aside": every["aside"] + control["aside"], "survivors": survivors})
            for item, figures in (("all", every), ("control", control)):
                if figures["status"] != "pass":
                    lines.append(f"FAIL {label} seed {seed}: {item} {figures['caught']} of {figures['drawn']}, "
                                 f"under the bar of {figures['bar']:g}%")
                    failures += 1
    widths = [max(len(str(row[i])) for row in table) for i in range(len(table[0]))]
    lines.append("DRAWS (c: a survivor of the control draw)")
    for row in table:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    # SETS
    lines.append("")
    lines.append("SETS (pooled over the draws listed above)")
    for name, label in sets:
        got = [draws[name, seed] for seed in args.seeds if (name, seed) in draws]
        if not got:
            continue
        caught = sum(d["items"]["all"]["caught"] for d in got)
        drawn = sum(d["items"]["all"]["drawn"] for d in got)
        c_caught = sum(d["items"]["control"]["caught"] for d in got)
        c_drawn = sum(d["items"]["control"]["drawn"] for d in got)
        worst = min(got, key=lambda d: (d["items"]["all"]["caught"], d["items"]["control"]["caught"]))
        worst_seed = [seed for seed in args.seeds if draws.get((name, seed)) is worst][0]
        worst_control = min(d["items"]["control"]["caught"] for d in got)
        lines.append(f"{label}: {len(got)} draws, all {caught}/{drawn} ({100.0 * caught / drawn:.1f}%), "
                     f"control {c_caught}/{c_drawn} ({100.0 * c_caught / c_drawn:.1f}%), worst draw over all "
                     f"modules seed {worst_seed} with {worst['items']['all']['caught']}/{worst['items']['all']['drawn']}, "
                     f"fewest caught in control logic {worst_control}/20")

    # SURVIVORS
    merged = {}
    for name, label in sets:
        for seed in args.seeds:
            draw = draws.get((name, seed))
            if draw is None:
                continue
            for number, kind, change in draw["survivors"]:
                key, line = place_key(change)
                merged.setdefault(key, []).append(f"{label}/{seed}#{number}" + (f"@{line}" if line else ""))
    lines.append("")
    lines.append(f"SURVIVORS ({len(merged)} places and changes; set/seed#number@line)")
    for index, (key, where) in enumerate(sorted(merged.items(), key=lambda item: item[0]), 1):
        lines.append(f"S{index:02d} {key}")
        lines.append(f"    {' '.join(where)}")

    expected = len(sets) * len(args.seeds)
    lines.append("")
    verdict = "PASS" if failures == 0 and len(draws) == expected else "FAIL"
    lines.append(f"{verdict}: {len(draws)} of {expected} draws read, {failures} failures")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]) if rows else ["set"])
        writer.writeheader()
        writer.writerows(rows)
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
