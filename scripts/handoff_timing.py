#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_tables import CHECKS, CORNERS, DIFFERENCE_PS, LEVELS, MODES, InputError, signoff_items  # noqa: E402


def session_worst(folder, level, mode, corner):
    path = os.path.join(folder, f"{level}_{mode}_{corner}.csv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing or empty")
    worst = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                value = float(row["worst_ps"])
                check = row["check"]
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path}: unparsed row {row}")
            if check not in CHECKS:
                raise InputError(f"{path}: unknown check {check}")
            worst[check] = min(value, worst.get(check, value))
    for check in CHECKS:
        if check not in worst:
            raise InputError(f"{path}: no {check} row")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("folder", help="folder of the hand-off timing sessions")
    arguments = parser.parse_args()
    try:
        runs = dict(entry.partition("=")[::2] for entry in arguments.run)
        if set(runs) != set(LEVELS):
            raise InputError(f"--run is needed for {' and '.join(LEVELS)}")
        misses = 0
        print(f"{'level':9} {'mode':8} {'corner':6} {'check':5} {'hand-off':>10} {'sign-off':>10}")
        for level in LEVELS:
            _, items = signoff_items(runs[level])
            for mode in MODES:
                for corner in CORNERS:
                    worst = session_worst(arguments.folder, level, mode, corner)
                    for check in CHECKS:
                        theirs = items[(check, mode, corner)][0]
                        ours = worst[check]
                        verdict = "" if abs(ours - theirs) <= DIFFERENCE_PS else "  MISS"
                        misses += bool(verdict)
                        print(f"{level:9} {mode:8} {corner:6} {check:5} {ours:10.1f} {theirs:10.1f}{verdict}")
    except InputError as error:
        print(f"HANDOFF TIMING FAIL: {error}")
        return 1
    if misses:
        print(f"HANDOFF TIMING FAIL: {misses} worst slacks differ from sign-off's by more than {DIFFERENCE_PS:.0f} ps")
        return 1
    print(f"HANDOFF TIMING PASS: every worst setup and hold lies within {DIFFERENCE_PS:.0f} ps of sign-off's item")
    return 0


if __name__ == "__main__":
    sys.exit(main())
