#!/usr/bin/env python3
"""Write a copy of a design file whose bench leaves out one listed test."""
import json
import sys

source, test, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

plusargs = []
removed = 0
for entry in design["bench"]["plusargs"]:
    if not entry.startswith("+test="):
        plusargs.append(entry)
        continue
    names = entry[len("+test="):].split(",")
    kept = [name for name in names if name != test]
    removed += len(names) - len(kept)
    if kept:
        plusargs.append("+test=" + ",".join(kept))

if removed != 1:
    sys.exit(f"regression_design: test {test} found {removed} times in {source}, expected once")
design["bench"]["plusargs"] = plusargs
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
