#!/usr/bin/env python3
"""Print the worst path of a timing report as a short excerpt for a run record."""

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){1,4}([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)")


def split_paths(text):
    paths = []
    current = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and current:
            paths.append(current)
            current = []
        if line.startswith("Startpoint:") or current:
            current.append(line)
    if current:
        paths.append(current)
    return paths


def slack_of(path):
    for line in path:
        match = SLACK.match(line)
        if match:
            return float(match.group(1))
    return None


def excerpt(path, stages, scale):
    lines = []
    header = []
    for line in path:
        if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")) or line.startswith("            ("):
            header.append(line.rstrip())
        if line.startswith("Path Type:"):
            break
    lines.extend(header)

    # launch clock, data stages and capture clock
    launch = []
    capture = []
    arrival = None
    for line in path:
        if "data arrival time" in line and arrival is None:
            arrival = line.strip()
            continue
        match = STAGE.match(line)
        if match:
            (capture if arrival else launch).append((float(match.group(1)), line.rstrip()))
    if not launch or arrival is None:
        raise ValueError("no data path in report")
    split = 0
    for index, (_, line) in enumerate(launch):
        if re.search(r"/(CLK|CLKN|GCLK)\s", line + " ") or "(in)" in line and index > 0:
            split = index
    for line in path:
        if "input external delay" in line or "clock network delay" in line:
            launch_line = line.rstrip()
            break
    else:
        launch_line = launch[split][1]
    data = launch[split + 1:] if split + 1 < len(launch) else launch[split:]
    lines.append(f"  launch clock, {split} clock stages:")
    lines.append(launch_line if split == 0 else launch[split][1])
    kept = sorted(range(len(data)), key=lambda index: -data[index][0])[:stages]
    lines.append(f"  data, {len(data)} stages; the {stages} slowest and the endpoint:")
    shown = sorted(set(kept) | {len(data) - 1})
    previous = -1
    for index in shown:
        if index != previous + 1:
            lines.append("  ...")
        lines.append(data[index][1])
        previous = index
    lines.append("  " + arrival)
    if capture:
        lines.append(f"  capture clock, {len(capture)} clock stages:")
        lines.append(capture[-1][1])
    seen = set()
    for line in path:
        for key in ("clock network delay", "clock uncertainty", "reconvergence", "library setup",
                    "library hold", "external delay", "max_delay", "min_delay", "data required time"):
            if key in line and key not in seen and not (key == "clock network delay" and line.rstrip() == launch_line):
                seen.add(key)
                lines.append(line.rstrip())
    slack = slack_of(path)
    lines.append(f"  slack {slack * scale:.1f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stages", type=int, default=4)
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns",
                        help="time unit of the report")
    parser.add_argument("--type", choices=["max", "min"],
                        help="only paths of this type, for a report that holds both")
    args = parser.parse_args()
    with open(args.report) as handle:
        paths = split_paths(handle.read())
    if args.type:
        paths = [path for path in paths if f"Path Type: {args.type}" in path]
    if not paths:
        sys.exit(f"{args.report}: no path found")
    scored = [(slack_of(path), path) for path in paths]
    if any(slack is None for slack, _ in scored):
        sys.exit(f"{args.report}: a path without slack")
    worst = min(scored, key=lambda item: item[0])[1]
    scale = 1000.0 if args.unit == "ns" else 1.0
    print("\n".join(excerpt(worst, args.stages, scale)))


if __name__ == "__main__":
    main()
