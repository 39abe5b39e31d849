#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = ["spatial_index", "row_directory", "uf_bank", "link_fifo"]
ASSERTIONS = ["a_gate_on_core_clock", "a_enable_at_access", "a_clock_at_access"]
COVER = "c_access"


def read_text(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError:
        return None


def read_task(run, group, mode):
    folder = f"gating_{group}_{mode}"
    task = {"folder": folder, "status": None, "depth": None}
    status = read_text(os.path.join(run, folder, "status"))
    log = read_text(os.path.join(run, folder, "logfile.txt"))
    config = read_text(os.path.join(run, folder, "config.sby"))
    model = read_text(os.path.join(run, folder, "model", "design.il"))
    if status is None or log is None or config is None:
        return task
    task["status"] = status.split()[0] if status.split() else "EMPTY"
    depth = re.search(r"^depth (\d+)$", config, re.M)
    task["depth"] = int(depth.group(1)) if depth else None
    task["induction"] = "successful proof by k-induction" in log
    task["failed"] = re.findall(r"failed assertion gating_formal\.(\w+) at \S+(?: step (\d+))?", log)
    task["reached"] = re.findall(r"reached cover statement gating_formal\.(\w+) at \S+ step (\d+)", log)
    task["trace"] = re.findall(r"counterexample trace(?: \[\w+\])?: (\S+)", log)
    task["checks"] = set(re.findall(r"cell \$check \\(\w+)", model or ""))
    return task


def judge(group, prove, cover):
    if prove["status"] is None:
        return [f"ERROR {group}: no result in {prove['folder']}"]
    missing = [name for name in ASSERTIONS + [COVER] if name not in prove["checks"]]
    if prove["status"] == "FAIL" and prove["failed"]:
        # The basecase names its step and the induction repeats the name without one.
        failed = [entry for entry in prove["failed"] if entry[1]] or prove["failed"]
        lines = [f"FAIL {group}: {name} fails at step {step or '?'} from reset" for name, step in dict.fromkeys(failed)]
        trace = prove["trace"][0] if prove["trace"] else "no trace"
        return lines + [f"FAIL {group}: counterexample {trace}"]
    if prove["status"] != "PASS":
        return [f"ERROR {group}: the proof ended {prove['status']}, see {prove['folder']}/logfile.txt"]
    if missing:
        return [f"ERROR {group}: the model lacks {', '.join(missing)}"]
    if not prove["induction"]:
        return [f"ERROR {group}: the proof passed without k-induction"]
    if cover["status"] is None:
        return [f"ERROR {group}: no result in {cover['folder']}"]
    if cover["status"] != "PASS" or not cover["reached"]:
        return [f"FAIL {group}: no access is reachable from reset in {cover['depth']} steps, so the proof is vacuous"]
    step = cover["reached"][0][1]
    return [f"PASS {group}: {', '.join(ASSERTIONS)} hold by k-induction over {prove['depth']} steps of the global "
            f"clock, and an access is reached {step} steps after reset"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"{'group':<14} {'task':<6} {'result':<7} engine"]
    verdicts = []
    for group in GROUPS:
        prove = read_task(args.run, group, "prove")
        cover = read_task(args.run, group, "cover")
        for mode, task in (("prove", prove), ("cover", cover)):
            kind = "k-induction" if mode == "prove" else "bounded cover"
            engine = f"smtbmc yices, {kind}, depth {task['depth']}" if task["depth"] else "-"
            lines.append(f"{group:<14} {mode:<6} {task['status'] or 'MISSING':<7} {engine}")
        verdicts += judge(group, prove, cover)
    lines.append("")

    passed = sum(1 for verdict in verdicts if verdict.startswith("PASS"))
    status = "PASS" if passed == len(GROUPS) and len(verdicts) == len(GROUPS) else "FAIL"
    lines += verdicts
    lines.append(f"gating proof: {status} ({passed} of {len(GROUPS)} groups)")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
