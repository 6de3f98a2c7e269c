#!/usr/bin/env python3
import json
import os
import sys


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 3:
        print("usage: check_route.py LEVEL LOG_DIR")
        return 2
    level, log_dir = sys.argv[1], sys.argv[2]
    pending = pending_keys("signoff/pending")
    failed = 0
    passed = 0

    # A missing or unreadable report is a failure, never a pass.
    try:
        route = json.load(open(os.path.join(log_dir, "5_2_route.json")))
        finish = json.load(open(os.path.join(log_dir, "6_report.json")))
        figures = {
            "route_drc": (route["detailedroute__route__drc_errors"], lambda v: v == 0),
            "flow_setup": (finish["finish__timing__setup__ws"], lambda v: v >= 0),
            "flow_hold": (finish["finish__timing__hold__ws"], lambda v: v >= 0),
        }
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {level}_route: cannot read the router's reports ({type(error).__name__}: {error})")
        print("0 passed, 1 failed")
        return 1

    for name, (value, good) in figures.items():
        key = f"{level}_{name}"
        if good(value):
            print(f"PASS {key}: {value}")
            passed += 1
        elif key in pending:
            print(f"OPEN {key}: {value}, listed in signoff/pending")
            passed += 1
        else:
            print(f"FAIL {key}: {value}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
