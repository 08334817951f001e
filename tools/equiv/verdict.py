#!/usr/bin/env python3
"""verdict.py REPORT STATUS MILLISECONDS NETLIST NAME: sum up the report, exit 0 only on a full proof."""
import json
import os
import sys

report_path, status, milliseconds, netlist, name = sys.argv[1:6]
status, seconds = int(status), int(milliseconds) / 1000

if status == 124:
    print(f"{name}: FAIL, {netlist}: the checker was stopped after {seconds:.0f} s")
    sys.exit(1)
if not os.path.isfile(report_path):
    print(f"{name}: FAIL, {netlist}: the checker ended with {status} and wrote no report")
    sys.exit(1)

report = json.load(open(report_path))
verdict = report.get("verdict", "")
comparison = report.get("comparison", {})
compared = comparison.get("compare_points_compared", 0)
candidate = next((design for design in report.get("designs", []) if design.get("role") == "candidate"), {})
points = candidate.get("compare_points", {})
left = {key: points.get(key, 0) for key in ("open", "agreed_open", "broken", "one_sided") if points.get(key, 0)}

# exit 0 alone passes, and the report has to agree
proved = status == 0 and report.get("exit_code") == 0 and verdict == "EQUIVALENT" and not left
word = "PASS" if proved else "FAIL"
print(f"{name}: {word}, {netlist} is {verdict or 'undecided'} (exit {status}), "
      f"{compared} points compared in {seconds:.1f} s")
if report.get("claim"):
    print(f"  claim: {report['claim']}")
if not proved:
    if report.get("why"):
        print(f"  why: {report['why']}")
    for reason in report.get("reasons", []):
        objects = ", ".join(str(item) for item in reason.get("objects", [])[:10])
        print(f"  reason {reason.get('code', '')}: {reason.get('detail', '')} {objects}".rstrip())
    if left:
        counts = ", ".join(f"{count} {key.replace('_', ' ')}" for key, count in left.items())
        print(f"  points not proved: {counts}")
    differences = comparison.get("differences", [])
    for difference in differences[:16]:
        point = difference.get("golden") or difference.get("candidate") or json.dumps(difference)[:200]
        print(f"  differs: {point}, in frame {difference.get('frames', '?')}")
    if len(differences) > 16 or comparison.get("differences_truncated"):
        print(f"  and more differences, {comparison.get('differences_found', '?')} in all")
sys.exit(0 if proved else 1)
