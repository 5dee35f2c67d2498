"""Fails an ECO stage whose report shows router violations, negative slack, a moved cell or a missing figure."""

import argparse
import sys

REQUIRED = {
    "router_violations": lambda value: value == 0,
    "moved_cells": lambda value: value == 0,
    "setup_wns_SS_ps": lambda value: value >= 0,
    "setup_wns_FF_ps": lambda value: value >= 0,
    "hold_wns_SS_ps": lambda value: value >= 0,
    "hold_wns_FF_ps": lambda value: value >= 0,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()

    figures = {}
    with open(args.report) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco_judge: unreadable line in {args.report}: {line.rstrip()}")
            figures[fields[0]] = float(fields[1])

    failed = 0
    for name, test in REQUIRED.items():
        if name not in figures:
            print(f"{name} missing  FAIL")
            failed += 1
        elif test(figures[name]):
            print(f"{name} {figures[name]:g}  PASS")
        else:
            print(f"{name} {figures[name]:g}  FAIL")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
