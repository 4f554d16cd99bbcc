#!/usr/bin/env python3
# Hand-off timing against sign-off

import argparse
import csv
import hashlib
import json
import os
import re
import sys

LINE = re.compile(r"^sdc check: (\S+) (\S+) (\S+) (setup|hold) worst slack (-?\d+\.\d+) ps$")
FIGURE = {"setup": "setup_slack_{mode}_SS_ns", "hold": "hold_slack_{mode}_FF_ns"}
FIELDS = ["level", "mode", "corner", "check", "handoff_ps", "signoff_ps", "difference_ps", "verdict"]


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def session_slack(log, session, problems):
    """The worst slack that a session's log gives, or None."""
    if not os.path.isfile(log):
        problems.append(f"{' '.join(session)}: no log {log}")
        return None
    found = []
    with open(log, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line.startswith("sdc check: ") or " worst slack " not in line:
                continue
            match = LINE.match(line)
            if not match:
                problems.append(f"{' '.join(session)}: cannot read '{line}' in {log}")
                return None
            if match.groups()[:4] != session:
                problems.append(f"{' '.join(session)}: {log} reports {' '.join(match.groups()[:4])}")
                return None
            found.append(float(match.group(5)))
    if len(found) != 1:
        problems.append(f"{' '.join(session)}: {len(found)} worst slack lines in {log}")
        return None
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Compare hand-off timing with the sign-off's figures")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=PATH of the sign-off's report.json")
    parser.add_argument("--layout", action="append", required=True,
                        help="LEVEL=PATH of the DEF that the sign-off run names as its layout")
    parser.add_argument("--results", required=True, help="folder of the session logs")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("--table", required=True, help="CSV written")
    parser.add_argument("sessions", nargs="+", help="LEVEL:MODE:CORNER:CHECK")
    arguments = parser.parse_args()

    # Read the sign-off reports and check their database
    problems = []
    reports = {}
    paths = dict(item.split("=", 1) for item in arguments.report if "=" in item)
    layouts = dict(item.split("=", 1) for item in arguments.layout if "=" in item)
    for level in sorted({item.split(":")[0] for item in arguments.sessions}):
        if level not in paths:
            problems.append(f"{level}: no sign-off report given")
            continue
        path = paths[level]
        try:
            with open(path) as stream:
                report = json.load(stream)
            figures = report["figures"]
            inputs = report["inputs"]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{level}: cannot read {path} ({error})")
            continue
        layout = os.path.join(arguments.views, f"{level}.def")
        # A run can name more than one DEF, such as an ECO's start, so the layout is taken by its path
        signed = [digest for name, digest in inputs.items() if name == layouts.get(level)]
        if not os.path.isfile(layout):
            problems.append(f"{level}: no hand-off layout {layout}")
        elif len(signed) != 1:
            problems.append(f"{level}: {path} names no layout {layouts.get(level)}")
        elif sha256_of(layout) != signed[0]:
            problems.append(f"{level}: {layout} is not the layout that {path} signed off")
        else:
            print(f"handoff-sdc-check: {level} sign-off {report.get('verdict', '?')} on the hand-off layout {layout}")
        reports[level] = figures

    # Compare each session with the sign-off's figure
    rows = []
    for item in arguments.sessions:
        session = tuple(item.split(":"))
        if len(session) != 4 or session[3] not in FIGURE:
            problems.append(f"session '{item}' is not LEVEL:MODE:CORNER:setup|hold")
            continue
        level, mode, corner, check = session
        log = os.path.join(arguments.results, f"{level}_{mode}_{corner}_{check}.log")
        slack = session_slack(log, session, problems)
        key = FIGURE[check].format(mode=mode)
        signed = reports.get(level, {}).get(key)
        if level in reports and not isinstance(signed, (int, float)):
            problems.append(f"{level}: no figure {key} in the sign-off report")
        if slack is None or not isinstance(signed, (int, float)):
            rows.append(dict(level=level, mode=mode, corner=corner, check=check, handoff_ps="",
                             signoff_ps="", difference_ps="", verdict="MISSING"))
            continue
        signed_ps = signed * 1000.0
        difference = slack - signed_ps
        verdict = "OK" if abs(difference) <= arguments.tolerance else "OVER"
        rows.append(dict(level=level, mode=mode, corner=corner, check=check, handoff_ps=f"{slack:.3f}",
                         signoff_ps=f"{signed_ps:.3f}", difference_ps=f"{difference:+.3f}", verdict=verdict))

    # Print and write the table
    for row in rows:
        print("handoff-sdc-check: {level:9} {mode:5} {corner} {check:5} hand-off {handoff_ps:>10} ps, "
              "sign-off {signoff_ps:>10} ps, difference {difference_ps:>8} ps  {verdict}".format(**row))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    for problem in problems:
        print(f"handoff-sdc-check: FAIL, {problem}")
    over = sum(row["verdict"] == "OVER" for row in rows)
    if over:
        print(f"handoff-sdc-check: FAIL, {over} of {len(rows)} figures differ from sign-off by more than "
              f"{arguments.tolerance} ps")
    if over or problems:
        return 1
    print(f"handoff-sdc-check: PASS, {len(rows)} figures within {arguments.tolerance} ps of sign-off, table {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
