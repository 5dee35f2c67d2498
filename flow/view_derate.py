#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    sys.exit(f"view_derate: {message}")


def derates(sdc_path):
    """Global early and late derates of a constraint file."""
    found = {}
    for line in pathlib.Path(sdc_path).read_text().splitlines():
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        fail(f"{sdc_path} has no global early and late set_timing_derate")
    return found["early"], found["late"]


def scale_values(block, factor):
    def scale(match):
        numbers = [float(value) * factor for value in match.group(1).split(",")]
        return ",".join(f"{value:.4g}" if abs(value) < 1 else f"{value:.2f}" for value in numbers)
    if re.search(r"index_\d", block):
        fail("a delay table carries its own index")
    return re.sub(r"(?<=\")([-0-9.e,]+)(?=\")", scale, block)


def derate_group(lines, early, late):
    text = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
    kind = kind.group(1) if kind else "combinational"
    if kind not in DELAY_TYPES:
        return text, None
    is_early = kind == "min_clock_tree_path" or (kind != "max_clock_tree_path" and "sdf_cond" in text)
    factor = early if is_early else late
    # Only the delay tables move; transitions and checks stay as written.
    result = []
    table = None
    for line in lines:
        if table is None and re.match(r"\s*cell_(rise|fall)\s*\(", line):
            table = []
        if table is None:
            result.append(line)
            continue
        table.append(line)
        if "}" in line:
            result.append(scale_values("".join(table), factor))
            table = None
    if table is not None:
        fail("a delay table has no end")
    return "".join(result), "early" if is_early else "late"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    early, late = derates(args.sdc)
    lines = pathlib.Path(args.lib).read_text().splitlines(keepends=True)
    note = (f"  /* Every delay arc carries the derate of the constraints (early {early}, late {late}), "
            f"as the check arcs do. Written by flow/view_derate.py from {args.lib}. */\n")
    output = []
    counts = {"early": 0, "late": 0}
    index = 0
    noted = False
    while index < len(lines):
        line = lines[index]
        if not noted and re.match(r"\s*library\s*\(", line):
            output.append(line)
            output.append(note)
            noted = True
            index += 1
            continue
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            group = []
            while index < len(lines):
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            if depth != 0:
                fail(f"{args.lib} ends inside a timing group")
            text, side = derate_group(group, early, late)
            if side:
                counts[side] += 1
            output.append(text)
            continue
        output.append(line)
        index += 1
    if not noted or not counts["early"] or not counts["late"]:
        fail(f"{args.lib}: no library group or no early and late delay arcs found")
    pathlib.Path(args.out).write_text("".join(output))
    print(f"view_derate: {counts['early']} early arcs by {early}, {counts['late']} late arcs by {late}, written to {args.out}")


if __name__ == "__main__":
    main()
