#!/usr/bin/env python3
import json
import sys

# Each difference in an eqcheck report becomes simulation patterns for the cut-point search: the
# port values of its witness and the register values of its leaves. A leaf gives the stored value,
# and the search drives the register's QN net, so every difference is written in both polarities.
report_path, patterns_path = sys.argv[1:3]
with open(report_path) as stream:
    report = json.load(stream)
if report.get("verdict") != "NOT-EQUIVALENT":
    print(f"witness: verdict {report.get('verdict')}, no pattern")
    sys.exit(1)

ports = {}
for difference in report.get("comparison", {}).get("differences", []):
    for name, value in difference.get("witness", {}).items():
        ports.setdefault(difference.get("index", 0), {})[f"port:{name}"] = int(value)

written = 0
with open(patterns_path, "a") as out:
    for index, failing in enumerate(report.get("diagnosis", {}).get("failing", [])):
        for flip in (0, 1):
            pattern = dict(ports.get(index, {}))
            for leaf, value in failing.get("leaves", {}).items():
                if leaf.endswith(":q"):
                    pattern[f"{leaf[:-2]}/QN"] = int(value) ^ flip
            out.write(json.dumps(pattern) + "\n")
            written += 1
        print(f"witness: {failing.get('golden')} differs, {failing.get('values')}")
if not written:
    print("witness: the report has no difference with leaves")
    sys.exit(1)
