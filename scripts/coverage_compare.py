#!/usr/bin/env python3
"""Coverage of each level against the release that it must not fall below.

With --write, the line and branch counts and the uncovered branches of each level's sign-off report
are written as the reference. Otherwise each level's report must cover at least as many lines and
branches of the same totals as the reference, and every branch that it leaves uncovered must be
uncovered in the reference too. A missing report, section or line that does not parse fails."""
import argparse
import json
import os
import re
import sys

COUNT = re.compile(r"^[0-9.]+ % \(at least [0-9.]+\), (\d+) of (\d+) covered")
BRANCH = re.compile(r"^(?:\S*/)?(rtl/[A-Za-z0-9_]+\.sv):(\d+)\t(\S+)\t(\S+)\t")


def read_level(folder):
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
    items = {item["name"]: item for item in report["checks"]["coverage"]["items"]}
    counts = {}
    for name in ("lines", "branches"):
        match = COUNT.match(items[name]["text"])
        if not match:
            raise ValueError(f"{name} item does not parse: {items[name]['text'][:120]}")
        counts[name] = (int(match.group(1)), int(match.group(2)))
    branches = set()
    with open(os.path.join(folder, "coverage", "uncovered.txt")) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = BRANCH.match(line)
            if not match:
                raise ValueError(f"uncovered.txt line does not parse: {line.strip()[:120]}")
            branches.add(f"{match.group(1)}:{match.group(2)} {match.group(4)} ({match.group(3)})")
    if len(branches) != counts["branches"][1] - counts["branches"][0]:
        raise ValueError(f"{len(branches)} uncovered branches listed, "
                         f"{counts['branches'][1] - counts['branches'][0]} counted")
    return counts, branches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder of the sign-off runs, one folder per level")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--report")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--note", default="", help="first comment line of a written reference")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    if args.write:
        lines = [f"# {args.note}"] if args.note else []
        for level in args.levels:
            counts, branches = read_level(os.path.join(args.root, level))
            lines.append(f"{level} lines {counts['lines'][0]} {counts['lines'][1]} "
                         f"branches {counts['branches'][0]} {counts['branches'][1]}")
            lines += [f"{level} uncovered {branch}" for branch in sorted(branches)]
        with open(args.reference, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        return 0

    reference = {}
    with open(args.reference) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            entry = reference.setdefault(fields[0], {"branches": set()})
            if fields[1] == "lines":
                entry["lines"] = (int(fields[2]), int(fields[3]))
                entry["branch_counts"] = (int(fields[5]), int(fields[6]))
            elif fields[1] == "uncovered":
                entry["branches"].add(line.split(" ", 2)[2].strip())
            else:
                raise ValueError(f"reference line does not parse: {line.strip()}")

    out = []
    failures = 0
    for level in args.levels:
        if level not in reference or "lines" not in reference[level]:
            out.append(f"FAIL {level}: no reference")
            failures += 1
            continue
        try:
            counts, branches = read_level(os.path.join(args.root, level))
        except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            out.append(f"FAIL {level}: {error}")
            failures += 1
            continue
        known = reference[level]
        problems = []
        for name, before in (("lines", known["lines"]), ("branches", known["branch_counts"])):
            now = counts[name]
            if now[1] != before[1]:
                problems.append(f"{name} total {now[1]}, reference {before[1]}")
            if now[0] < before[0]:
                problems.append(f"{name} covered {now[0]}, fewer than the reference's {before[0]}")
        for branch in sorted(branches - known["branches"]):
            problems.append(f"branch {branch} is uncovered but was covered")
        summary = (f"lines {counts['lines'][0]} of {counts['lines'][1]} (reference {known['lines'][0]}), "
                   f"branches {counts['branches'][0]} of {counts['branches'][1]} "
                   f"(reference {known['branch_counts'][0]})")
        if problems:
            failures += 1
            out.append(f"FAIL {level}: {summary}; " + "; ".join(problems))
        else:
            gained = sorted(known["branches"] - branches)
            out.append(f"PASS {level}: {summary}" + (f"; newly covered {', '.join(gained)}" if gained else ""))
    out.append(f"coverage against the reference: {len(args.levels) - failures} of {len(args.levels)} levels pass")
    text = "\n".join(out) + "\n"
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
