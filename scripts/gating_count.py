#!/usr/bin/env python3
import argparse
import re
import sys

# group: (instance on the path, macros)
GROUPS = {
    "spatial_index": ("u_spatial_index", 8),
    "row_directory": ("u_row_directory", 4),
    "uf_bank": ("u_union_find", 8),
    "link_fifo": ("u_link_fifo", 2),
}
FIFO_GROUPS = {"link_fifo"}

COUNT_LINE = re.compile(
    r"^GATING (\S+) macro (\S+) cycles (\d+) accesses (\d+) required (\d+) clocked (\d+) "
    r"write_edges (\d+) unknown (\d+)\s*$")
SIMULATOR_EXIT = re.compile(r"^simulator exit (\d+)\s*$")


def macro_path(monitor, macro):
    scope = monitor.rsplit(".", 1)[0]
    scope = re.sub(r"^.*?\bdut\.", "", scope)
    return f"{scope}.{macro}"


def group_of(path):
    segments = path.split(".")
    found = [group for group, (instance, _) in GROUPS.items() if instance in segments]
    return found[0] if len(found) == 1 else None


def read_log(path):
    macros = []
    failures = []
    exits = []
    bench = None
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = COUNT_LINE.match(line)
            if match:
                monitor, macro = match.group(1), match.group(2)
                cycles, accesses, required, clocked, write_edges, unknown = map(int, match.groups()[2:])
                name = macro_path(monitor, macro)
                macros.append({
                    "macro": name, "group": group_of(name), "cycles": cycles, "accesses": accesses,
                    "required": required, "clocked": clocked, "write_edges": write_edges, "unknown": unknown,
                })
            elif line.startswith("GATING "):
                failures.append(f"FAIL log: unparsed count line: {line}")
            elif SIMULATOR_EXIT.match(line):
                exits.append(int(SIMULATOR_EXIT.match(line).group(1)))
            elif line.startswith("BENCH PASS"):
                bench = "pass"
            elif line.startswith("BENCH FAIL"):
                bench = "fail"
    if exits != [0]:
        failures.append(f"FAIL simulator: exit status {exits or 'missing'} in {path}")
    if bench != "pass":
        failures.append(f"FAIL bench: {'no verdict' if bench is None else 'BENCH FAIL'} in {path}")
    return macros, failures


def check_macro(entry):
    problems = []
    if entry["cycles"] == 0:
        problems.append("no core cycles counted")
    if entry["unknown"]:
        problems.append(f"{entry['unknown']} edges with unknown pins")
    if entry["group"] in FIFO_GROUPS:
        if entry["clocked"] != entry["required"]:
            problems.append(f"clocked at {entry['clocked']} edges, the read enable requires {entry['required']}")
        if entry["clocked"] < entry["accesses"]:
            problems.append(f"clocked at {entry['clocked']} edges, ren high at {entry['accesses']}")
    elif entry["clocked"] != entry["accesses"]:
        problems.append(f"clocked at {entry['clocked']} edges, ce high at {entry['accesses']}")
    return problems


def share(clocked, cycles):
    return f"{100.0 * clocked / cycles:.2f}" if cycles else "-"


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) if column < 2 else str(cell).rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        macros, failures = read_log(args.log)
    except OSError as error:
        macros, failures = [], [f"FAIL log: {error}"]

    # MACRO TABLE
    rows = [["macro", "group", "core cycles", "accesses", "required", "clocked", "share %", "write edges"]]
    order = list(GROUPS) + [None]
    for entry in sorted(macros, key=lambda entry: (order.index(entry["group"]), entry["macro"])):
        write = str(entry["write_edges"]) if entry["group"] in FIFO_GROUPS else "-"
        rows.append([entry["macro"], entry["group"] or "?", entry["cycles"], entry["accesses"], entry["required"],
                     entry["clocked"], share(entry["clocked"], entry["cycles"]), write])
    lines = table(rows) + [""]

    # GROUP TABLE AND VERDICTS
    for entry in macros:
        if entry["group"] is None:
            failures.append(f"FAIL log: {entry['macro']} belongs to no bank group")
    rows = [["group", "macros", "core cycles", "accesses", "clocked", "share %"]]
    verdicts = []
    for group, (_, expected) in GROUPS.items():
        members = [entry for entry in macros if entry["group"] == group]
        cycles = sum(entry["cycles"] for entry in members)
        clocked = sum(entry["clocked"] for entry in members)
        rows.append([group, len(members), cycles, sum(entry["accesses"] for entry in members), clocked,
                     share(clocked, cycles)])
        problems = []
        names = {entry["macro"] for entry in members}
        if len(members) != expected or len(names) != len(members):
            problems.append(f"{len(names)} macros counted, {expected} expected")
        for entry in members:
            problems += [f"{entry['macro']} {problem}" for problem in check_macro(entry)]
        if problems:
            verdicts += [f"FAIL {group}: {problem}" for problem in problems]
        elif group in FIFO_GROUPS:
            verdicts.append(f"PASS {group}: {len(members)} macros clocked exactly at the edges with beat_valid | "
                            f"more_at_head, which include every edge with ren high")
        else:
            verdicts.append(f"PASS {group}: {len(members)} macros clocked exactly at the edges with ce high")
    lines += table(rows) + [""]

    status = "PASS" if not failures and all(verdict.startswith("PASS") for verdict in verdicts) else "FAIL"
    lines += failures + verdicts
    lines.append(f"gating count: {status} ({len(macros)} macros)")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
