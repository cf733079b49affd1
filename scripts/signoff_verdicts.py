#!/usr/bin/env python3
"""Lists the verdict of each sign-off run folder given, and fails unless every one is SIGNOFF PASS.

The last step of `make signoff`. It judges nothing itself: it reads the verdict that the sign-off
command wrote into each folder's report.json. A folder without a report, a report that is not JSON,
or a report without a verdict fails, as does any verdict but PASS.
"""
import json
import os
import sys


def read_verdict(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return None, f"{path} is missing or cannot be read"
    try:
        report = json.loads(text)
    except ValueError:
        return None, f"{path} is not JSON"
    if not isinstance(report, dict) or "verdict" not in report:
        return None, f"{path} has no verdict"
    kind = "release" if report.get("release") else "whole run"
    return str(report["verdict"]), f"{report.get('name', '?')} ({kind})"


def main(folders):
    if not folders:
        print("SIGNOFF VERDICTS FAIL: no run folder was given")
        return 1
    misses = 0
    print(f"{'folder':44} {'verdict':8} run")
    for folder in folders:
        verdict, what = read_verdict(folder)
        if verdict != "PASS":
            misses += 1
        print(f"{folder:44} {verdict or 'ERROR':8} {what}")
    if misses:
        print(f"SIGNOFF VERDICTS FAIL: {misses} of {len(folders)} runs are not SIGNOFF PASS")
        return 1
    print(f"SIGNOFF VERDICTS PASS: {len(folders)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
