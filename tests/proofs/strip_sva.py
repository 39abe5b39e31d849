#!/usr/bin/env python3
# Copy of a unit without its concurrent properties, for a front end that reads no SVA.
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.strip().startswith("property "))
end = max(i for i, line in enumerate(lines) if "assert property" in line)
kept = lines[:start] + lines[end + 1:]
open(target, "w").write("\n".join(kept))
print(f"strip_sva: {source} lines {start + 1} to {end + 1} left out")
