import argparse
import os
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"unreadable line in {path}: {line.rstrip()}")
            figures[fields[0]] = fields[1]
    return figures


# A pending row names the CI step first and gives the open count as
# "router_violations N" somewhere in its text.
def listed_count(pending, step):
    with open(pending) as stream:
        for line in stream:
            fields = line.split(maxsplit=1)
            if fields and fields[0] == step:
                match = re.search(r"\brouter_violations (\d[\d,]*)", line)
                if match:
                    return int(match.group(1).replace(",", ""))
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Fails a routing stage with router DRC markers that signoff/pending does not list.")
    parser.add_argument("--step", required=True, help="CI step under which signoff/pending lists the stage")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("report", help="stage report with its router_violations line")
    args = parser.parse_args()
    stage = os.path.splitext(os.path.basename(args.report))[0]

    # A report or figure that can't be read fails as an error, which CI never
    # counts as open.
    try:
        listed = listed_count(args.pending, args.step)
        figures = read_figures(args.report)
    except (OSError, ValueError) as problem:
        print(f"route_judge: error: {problem}")
        print(f"{stage} router_violations unread  FAIL")
        sys.exit(1)
    value = figures.get("router_violations", "")
    if not value.isdigit():
        print(f"route_judge: error: {args.report} gives no router_violations count")
        print(f"{stage} router_violations missing  FAIL")
        sys.exit(1)

    count = int(value)
    if count == 0:
        print(f"{stage} router_violations 0  PASS")
    elif listed is not None and count <= listed:
        print(f"{stage} router_violations {count}, {listed} open in signoff/pending  PASS")
    else:
        # Markers beyond the pending count are reported as an error too, so
        # that CI never counts them open under another pending row of the step.
        open_count = "none" if listed is None else listed
        print(f"route_judge: error: {count} router markers in {args.report}, "
              f"signoff/pending lists {open_count} under {args.step}")
        print(f"{stage} router_violations {count}  FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
