#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SIDES = ("released", "patched")
KIND_WINDOW_END = 2
CAUSE_BITS = 0x3C                       # WINDOW_END bits 5:2
RECORD_LINE = re.compile(r"^RECORD (\d+) ([0-9a-fA-F]{16})$")
COUNT_LINE = re.compile(r"^RECORDS (\d+) (complete|stopped)$")
EXIT_LINE = re.compile(r"^simulator exit (\d+)$")
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL)$")
READY_LINE = re.compile(r"^SYN_READY (\d+) ([01xXzZ])$")
IDLE_LINE = re.compile(r"^IDLE (\d+) (\d+)$")
KIND_ERROR = 0x21                       # WINDOW_END error flag with cause bit 5 alone


# PREPARE

def design_runs(design):
    runs = {}
    for args in design["bench"]["plusargs"]:
        words = dict(word[1:].split("=", 1) for word in args.split() if word.startswith("+") and "=" in word)
        runs.setdefault(words["case"], []).append((words.get("seed", "1"), args))
    return runs


def prepare(args):
    with open(args.design) as handle:
        design = json.load(handle)
    listed = design_runs(design)
    cases = sorted(name[:-5] for name in os.listdir(args.cases) if name.endswith(".stim"))
    if args.only:
        missing = sorted(set(args.only) - set(cases))
        if missing:
            sys.exit(f"no such case in {args.cases}: {' '.join(missing)}")
        cases = sorted(args.only)
    if not cases:
        sys.exit(f"no .stim files in {args.cases}")

    # every case of the folder, with the bench runs of design.json, else seed 1
    lines = []
    for case in cases:
        twin = case + args.twin_suffix
        if args.twin_suffix and not os.path.exists(os.path.join(args.cases, f"{twin}.stim")):
            sys.exit(f"no twin {twin} of {case} in {args.cases}")
        for seed, plusargs in listed.get(case, [("1", f"+case={case} +seed=1")]):
            sides = {side: plusargs for side in SIDES}
            if args.twin_suffix:
                sides[SIDES[0]] = plusargs.replace(f"+case={case}", f"+case={twin}", 1)
            for side in SIDES:
                lines.append(f"{side} {case}_{seed} {sides[side]}")

    others = sorted(os.path.join(args.macros, name) for name in os.listdir(args.macros) if name.endswith(".v"))
    others += args.cells
    for side, folder in zip(SIDES, (args.released, args.patched)):
        rtl = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
        package = [path for path in rtl if os.path.basename(path) == "ufd_pkg.sv"]
        if len(package) != 1:
            sys.exit(f"no ufd_pkg.sv in {folder}")
        files = package + [path for path in rtl if path not in package] + others + [args.bench]
        os.makedirs(os.path.join(args.out, side), exist_ok=True)
        with open(os.path.join(args.out, f"{side}.f"), "w") as handle:
            handle.write("\n".join(files) + "\n")
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for side in SIDES:
        for name in os.listdir(os.path.join(args.out, side)):
            os.remove(os.path.join(args.out, side, name))
    print(f"{len(lines) // 2} runs on each side, from {len(cases)} cases of {args.cases}")


# CHECK

def read_run(path, allow_stop=False):
    """Records of one run as (cycle, word), or the reason the run can't be used. With allow_stop, a run
    that the bench stopped early keeps its records and has the verdict STOP."""
    if not os.path.exists(path):
        return None, "no log"
    records = []
    count = None
    exit_code = None
    verdict = None
    stopped = False
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("RECORD "):
                match = RECORD_LINE.match(line)
                if not match:
                    return None, f"unreadable line {line!r}"
                if count is not None:
                    return None, "record after the count line"
                records.append((int(match.group(1)), int(match.group(2), 16)))
            elif line.startswith("RECORDS "):
                match = COUNT_LINE.match(line)
                if not match or count is not None:
                    return None, f"unreadable count line {line!r}"
                count = int(match.group(1))
                if match.group(2) != "complete" and not allow_stop:
                    return None, "the bench stopped before the end of its stimulus"
                stopped = match.group(2) != "complete"
            elif EXIT_LINE.match(line):
                exit_code = int(EXIT_LINE.match(line).group(1))
            elif VERDICT_LINE.match(line):
                verdict = VERDICT_LINE.match(line).group(1)
    if exit_code is None:
        return None, "no simulator exit line"
    if exit_code != 0:
        return None, f"simulator exit {exit_code}"
    if count is None:
        return None, "no count line"
    if count != len(records):
        return None, f"{len(records)} records listed, the count line says {count}"
    if verdict is None:
        return None, "no bench verdict"
    return (records, "STOP" if stopped else verdict), None


def compare(released, patched, exact=False):
    cause_differences = 0
    for index, (left, right) in enumerate(zip(released, patched)):
        if left[0] == right[0] and left[1] == right[1]:
            continue
        window_end = left[1] >> 62 == KIND_WINDOW_END and right[1] >> 62 == KIND_WINDOW_END
        if not exact and left[0] == right[0] and window_end and (left[1] ^ right[1]) & ~CAUSE_BITS == 0:
            cause_differences += 1
            continue
        return cause_differences, (f"record {index}: released {left[1]:016X} at cycle {left[0]}, "
                                   f"patched {right[1]:016X} at cycle {right[0]}")
    if len(released) != len(patched):
        return cause_differences, f"released {len(released)} records, patched {len(patched)}"
    return cause_differences, None


def read_trace(path):
    """syn_ready changes as (link cycle, value) and idle beats taken as (link cycle, core cycle)."""
    ready = []
    idles = []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("SYN_READY "):
                match = READY_LINE.match(line)
                if not match:
                    return None, None, f"unreadable line {line!r}"
                ready.append((int(match.group(1)), match.group(2).lower()))
            elif line.startswith("IDLE "):
                match = IDLE_LINE.match(line)
                if not match:
                    return None, None, f"unreadable line {line!r}"
                idles.append((int(match.group(1)), int(match.group(2))))
    if not ready:
        return None, None, "no syn_ready trace"
    return ready, idles, None


def first_change(left, right):
    """Cycle of the first entry in which two traces of (cycle, ...) differ, or None."""
    for a, b in zip(left, right):
        if a != b:
            return min(a[0], b[0])
    if len(left) != len(right):
        return (left if len(left) > len(right) else right)[min(len(left), len(right))][0]
    return None


def kind_windows(records, count):
    flags = [word & 0x3F for _, word in records if word >> 62 == KIND_WINDOW_END]
    wanted = [KIND_ERROR] * count
    if flags[:count] != wanted or any(flag & 1 for flag in flags[count:]):
        return f"WINDOW_END bits 5:0 {' '.join(f'{flag:02X}' for flag in flags)}, expected {count} times 21 first"
    return None


# Each idle case runs on the patched side and its twin on the other, on the same RTL. The streams must
# agree to the core cycle and syn_ready to the link cycle, and a difference is judged against the first
# idle beat that the link took.
def twins(args):
    runs = []
    cases = {}
    with open(os.path.join(args.out, "runs.txt")) as handle:
        for line in handle:
            if line.strip():
                side, name, plusargs = line.split(maxsplit=2)
                if side == SIDES[1]:
                    runs.append(name)
                    cases[name] = re.search(r"\+case=(\S+)", plusargs).group(1)
    kinds = dict(item.split("=", 1) for item in args.kinds)
    lines = [f"Record streams and syn_ready traces of each idle case and its twin without idle beats, "
             f"both on {args.rtl_name or 'the same RTL'} with +records and +link_trace.",
             "Records must agree in order, content and core cycle, and syn_ready in every link cycle.",
             "",
             f"{'run':<20} {'records':>8} {'idles':>6} {'twin':>5} {'idle':>5}  result"]
    failed = 0
    for name in runs:
        logs = {side: os.path.join(args.out, side, f"{name}.log") for side in SIDES}
        results = {SIDES[0]: read_run(logs[SIDES[0]]), SIDES[1]: read_run(logs[SIDES[1]], args.allow_stop)}
        problems = [f"{label} run: {reason}" for label, (_, reason) in zip(("twin", "idle"), results.values()) if reason]
        traces = {}
        for label, side in zip(("twin", "idle"), SIDES):
            if os.path.exists(logs[side]):
                ready, idles, reason = read_trace(logs[side])
                traces[side] = (ready, idles)
                if reason:
                    problems.append(f"{label} run: {reason}")
        if not problems and traces[SIDES[0]][1]:
            problems.append("twin run: idle beats taken")
        if not problems and not traces[SIDES[1]][1]:
            problems.append("idle run: no idle beat taken")
        if problems:
            failed += 1
            lines.append(f"{name:<20} {'-':>8} {'-':>6} {'-':>5} {'-':>5}  FAIL {'; '.join(problems)}")
            continue
        (twin, twin_verdict), _ = results[SIDES[0]]
        (idle, idle_verdict), _ = results[SIDES[1]]
        idle_link, idle_core = traces[SIDES[1]][1][0]
        differences = []
        early = False
        index = next((k for k, (a, b) in enumerate(zip(twin, idle)) if a != b), min(len(twin), len(idle)))
        if index < min(len(twin), len(idle)):
            (twin_cycle, twin_word), (idle_cycle, idle_word) = twin[index], idle[index]
            early |= min(twin_cycle, idle_cycle) < idle_core
            differences.append(f"records differ at record {index} (twin {twin_word:016X} at cycle {twin_cycle}, "
                               f"idle {idle_word:016X} at cycle {idle_cycle})")
        elif len(twin) != len(idle):
            early |= (twin if len(twin) > len(idle) else idle)[index][0] < idle_core
            differences.append(f"records end after {len(idle)} in the idle run and {len(twin)} in the twin")
        ready_change = first_change(traces[SIDES[0]][0], traces[SIDES[1]][0])
        if ready_change is not None:
            early |= ready_change < idle_link
            differences.append(f"syn_ready differs at link cycle {ready_change}")
        notes = []
        if differences:
            notes.append(f"{', '.join(differences)}, {'before' if early else 'after'} the first idle beat "
                         f"(link cycle {idle_link}, core cycle {idle_core})")
        if args.require_pass and (twin_verdict, idle_verdict) != ("PASS", "PASS"):
            notes.append("a bench verdict is not PASS")
        if cases[name] in kinds:
            reason = kind_windows(idle, int(kinds[cases[name]]))
            if reason:
                notes.append(reason)
        if notes:
            failed += 1
            result = f"FAIL {'; '.join(notes)}"
        else:
            result = "equal"
        lines.append(f"{name:<20} {len(idle):>8} {len(traces[SIDES[1]][1]):>6} {twin_verdict:>5} {idle_verdict:>5}  "
                     f"{result}")
    lines.append("")
    lines.append("records: records of the idle run; idles: idle beats that the link took;")
    lines.append("twin, idle: the bench's verdict against the cases' expectations, STOP where it stopped early.")
    if kinds:
        lines.append("Cases whose first WINDOW_END records must carry the error flag and cause bit 5 alone: "
                     + ", ".join(f"{case} ({count})" for case, count in sorted(kinds.items())) + ".")
    lines.append("")
    verdict = "FAIL" if failed or not runs else "PASS"
    lines.append(f"idle_compare: {verdict}, {len(runs) - failed} of {len(runs)} idle cases equal to their twins")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if verdict == "FAIL" else 0


def check(args):
    with open(os.path.join(args.out, "runs.txt")) as handle:
        runs = []
        for line in handle:
            if line.strip():
                side, name = line.split()[:2]
                if side == SIDES[0]:
                    runs.append(name)
    rule = "" if args.exact else ", except bits 5:2 of WINDOW_END records"
    names = [f"the {side} RTL" + (f" ({name})" if name else "") for side, name in zip(SIDES, (args.released_name, args.patched_name))]
    lines = [f"Record streams of {names[0]} and {names[1]}, both on the patched bench with +records.",
             f"Records must agree in order, content and core cycle{rule}.",
             "",
             f"{'run':<20} {'records':>8} {'causes':>7} {'released':>9} {'patched':>8}  result"]
    failed = 0
    compared = 0
    for name in runs:
        results = {side: read_run(os.path.join(args.out, side, f"{name}.log")) for side in SIDES}
        problems = [f"{side} run: {reason}" for side, (_, reason) in results.items() if reason]
        if problems:
            failed += 1
            lines.append(f"{name:<20} {'-':>8} {'-':>7} {'-':>9} {'-':>8}  FAIL {'; '.join(problems)}")
            continue
        (released, released_verdict), _ = results["released"]
        (patched, patched_verdict), _ = results["patched"]
        causes, difference = compare(released, patched, args.exact)
        compared += min(len(released), len(patched))
        if difference:
            failed += 1
            result = f"FAIL first difference at {difference}"
        else:
            result = "equal"
        lines.append(f"{name:<20} {len(patched):>8} {causes:>7} {released_verdict:>9} {patched_verdict:>8}  {result}")
    lines.append("")
    lines.append("records: records of the patched run; causes: WINDOW_END records that differ in bits 5:2 alone;")
    lines.append("released, patched: the bench's verdict against the patched expectations.")
    lines.append("")
    verdict = "FAIL" if failed or not runs else "PASS"
    lines.append(f"record_compare: {verdict}, {len(runs) - failed} of {len(runs)} runs equal, {compared} records compared")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if verdict == "FAIL" else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the record streams of the released and patched RTL.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the file lists and the list of runs")
    setup.add_argument("--released", required=True, help="folder of the released RTL")
    setup.add_argument("--patched", required=True, help="folder of the patched RTL")
    setup.add_argument("--cases", required=True, help="folder of the cases")
    setup.add_argument("--design", required=True, help="design.json whose bench runs give the seeds")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--macros", required=True, help="folder of the macro models")
    setup.add_argument("--cells", nargs="*", default=[], help="cell models")
    setup.add_argument("--only", nargs="*", default=[], help="cases to run (default: every case of the folder)")
    setup.add_argument("--twin-suffix", default="",
                       help="run each case's twin, named with this suffix, on the released side instead")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("check", help="read the logs and write the report")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--exact", action="store_true", help="allow no difference in the cause bits either")
    verdict.add_argument("--released-name", default="", help="what the first side's RTL is")
    verdict.add_argument("--patched-name", default="", help="what the second side's RTL is")
    pairs = commands.add_parser("twins", help="compare idle cases with their twins and write the report")
    pairs.add_argument("--out", required=True)
    pairs.add_argument("--report", required=True)
    pairs.add_argument("--rtl-name", default="", help="what the RTL of both sides is")
    pairs.add_argument("--require-pass", action="store_true", help="both bench verdicts must be PASS")
    pairs.add_argument("--allow-stop", action="store_true",
                       help="compare the records of an idle run that the bench stopped early")
    pairs.add_argument("--kinds", nargs="*", default=[], metavar="CASE=COUNT",
                       help="the first COUNT WINDOW_END records of CASE carry the error flag and cause bit 5 alone")
    args = parser.parse_args(argv)
    if args.command == "prepare":
        prepare(args)
        return 0
    if args.command == "twins":
        return twins(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
