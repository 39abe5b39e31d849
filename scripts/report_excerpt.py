#!/usr/bin/env python3
"""The lines of each level's sign-off reports that a run record quotes: the function, timing and drop
checks of the --record run, its figures, and both verdicts. ROOT holds one folder per run, LEVEL for
the --record run and release_LEVEL for the --release run, as make signoff writes them."""
import json, os, sys
root = sys.argv[1]
SHOW = {"bench": [], "coverage": ["pragmas", "lines", "branches"], "mutants": ["all", "control"], "gatesim": [],
        "slack": ["setup/func/SS", "hold/func/FF"], "ir": ["drop/VDD", "drop/VSS"]}
for level in sys.argv[2:]:
    for kind, folder in (("--record", level), ("--release", "release_" + level)):
        path = os.path.join(root, folder, "report.json")
        if not os.path.exists(path):
            print(f"== {level} {kind}: no report")
            continue
        r = json.load(open(path))
        if kind == "--record":
            print(f"== signoff run --record {level}")
            for check, items in SHOW.items():
                c = r["checks"].get(check)
                if not c:
                    continue
                print(f"{c['status'].upper():6} {check:10} {c['seconds']:.0f} s")
                for it in c["items"]:
                    if it["name"] in items:
                        print(f"  {it['name']} {it['status']} {it['text'][:160]}")
            figs = " ".join(f"{k}={v}" for k, v in r["figures"].items())
            print(f"figures: {figs[:400]}")
        passed = sum(1 for c in r["checks"].values() if c["status"] == "pass")
        failed = [k for k, c in r["checks"].items() if c["status"] not in ("pass", "n/a", "na")]
        print(f"SIGNOFF {r['verdict']} {level} {kind}: {passed} passed" + (f"; not passed: {' '.join(failed)}" if failed else ""))
        print()
