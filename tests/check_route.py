#!/usr/bin/env python3
"""Router violations and worst slacks of the routed flow, held to zero unless signoff/pending lists the miss."""
import pathlib
import re
import sys

results = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/homer_ame")
pending = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")

listed = set()
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

failures = []


def judge(key, value, bad):
    state = "ok"
    if bad:
        state = "listed" if key in listed else "FAIL"
        if state == "FAIL":
            failures.append(key)
    print(f"{key:28} {value:>10}  {state}")


# Router violations: the detailed router's report of what it left
drc = results / "7_route_drc.rpt"
if not drc.exists():
    sys.exit(f"check_route: no router report {drc}")
violations = len(re.findall(r"^\s*violation type", drc.read_text(), re.MULTILINE))
judge("flow_router_violations", violations, violations > 0)

# Worst setup and hold slack over both corners
slack = results / "7_route_slack.rpt"
if not slack.exists():
    sys.exit(f"check_route: no slack report {slack}")
found = {}
for line in slack.read_text().splitlines():
    match = re.fullmatch(r"worst slack (max|min) (-?[0-9.]+|INF)", line.strip())
    if match:
        found[match.group(1)] = float(match.group(2).replace("INF", "inf"))
    elif line.strip():
        sys.exit(f"check_route: unparsed line in {slack}: {line}")
for kind, key in (("max", "flow_setup_slack_ns"), ("min", "flow_hold_slack_ns")):
    if kind not in found:
        sys.exit(f"check_route: no {kind} slack in {slack}")
    judge(key, f"{found[kind]:.3f}", found[kind] < 0)

if failures:
    sys.exit("check_route: FAIL " + " ".join(failures))
print("check_route: PASS")
