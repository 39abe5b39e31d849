#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_text(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError:
        return None


def read_proof(run, proof):
    folder = os.path.join(proof, f"{proof}_prove")
    task = {"folder": folder, "status": None}
    status = read_text(os.path.join(run, folder, "status"))
    log = read_text(os.path.join(run, folder, "logfile.txt"))
    config = read_text(os.path.join(run, folder, "config.sby"))
    model = read_text(os.path.join(run, folder, "model", "design.log"))
    if status is None or log is None or config is None:
        return task
    task["status"] = status.split()[0] if status.split() else "EMPTY"
    engines = re.search(r"^\[engines\]\n(.*?)(?:^\[|\Z)", config, re.M | re.S)
    task["engine"] = ", ".join(line.strip() for line in engines.group(1).splitlines() if line.strip()) if engines else None
    seconds = re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    task["seconds"] = int(seconds.group(1)) if seconds else None
    # A property without a source location is named without its step, which the basecase gives.
    task["failed"] = re.findall(r"failed assertion \w+\.(\w+) at ?(?:\S+)?(?: step (\d+))? *$", log, re.M)
    failing = log.split("BMC failed!")[0] if "BMC failed!" in log else ""
    checked = re.findall(r"basecase: ##\s+\S+\s+Checking assertions in step (\d+)", failing)
    task["failing_step"] = checked[-1] if checked else None
    task["trace"] = re.findall(r"counterexample trace(?: \[\w+\])?: (\S+)", log)
    task["pairing"] = re.findall(r"^shared_state: .*$", model or "", re.M)
    task["unpaired"] = [line for line in task["pairing"] if "shared_state: unpaired" in line]
    return task


def judge(proof, task):
    if task["status"] is None:
        return [f"ERROR {proof}: no result in {task['folder']}"]
    if not task["pairing"]:
        return [f"ERROR {proof}: the model log lacks the power-up state pairing"]
    if task["status"] == "FAIL" and task["failed"]:
        failed = [entry for entry in task["failed"] if entry[1]] or task["failed"]
        lines = [f"FAIL {proof}: {name} fails at step {step or task['failing_step'] or '?'} from power-up"
                 for name, step in dict.fromkeys(failed)]
        trace = task["trace"][0] if task["trace"] else "no trace"
        return lines + [f"FAIL {proof}: counterexample {trace}"]
    if task["status"] == "PASS":
        return [f"PASS {proof}: every output agrees in every cycle, proved by {task['engine']} "
                f"in {task['seconds'] if task['seconds'] is not None else '?'} s"]
    if task["status"] == "TIMEOUT":
        return [f"ERROR {proof}: undecided, {task['engine']} reached the time limit "
                f"after {task['seconds'] if task['seconds'] is not None else '?'} s"]
    return [f"ERROR {proof}: undecided, the proof ended {task['status']}, see {task['folder']}/logfile.txt"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("proofs", nargs="+")
    args = parser.parse_args()

    lines = [f"{'proof':<22} {'result':<8} {'time':>6}  engine"]
    verdicts = []
    notes = []
    for proof in args.proofs:
        task = read_proof(args.run, proof)
        seconds = f"{task['seconds']} s" if task.get("seconds") is not None else "-"
        lines.append(f"{proof:<22} {task['status'] or 'MISSING':<8} {seconds:>6}  {task.get('engine') or '-'}")
        verdicts += judge(proof, task)
        notes += [f"NOTE {proof}: {line[len('shared_state: '):]}" for line in task.get("pairing", [])
                  if line not in task.get("unpaired", [])]
        notes += [f"NOTE {proof}: {line[len('shared_state: '):]}" for line in task.get("unpaired", [])]
    lines.append("")
    lines += notes + [""] if notes else []

    passed = sum(1 for verdict in verdicts if verdict.startswith("PASS"))
    status = "PASS" if passed == len(args.proofs) and len(verdicts) == len(args.proofs) else "FAIL"
    lines += verdicts
    lines.append(f"mutant proofs: {status} ({passed} of {len(args.proofs)} proved)")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
