#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

SWAPPED = {"E", "W", "FE", "FW"}
SLICES = 8
COLUMNS = 4


class Unreadable(Exception):
    pass


def open_text(path):
    file = pathlib.Path(path)
    if not file.is_file():
        raise Unreadable(f"missing input {path}")
    if file.suffix == ".gz":
        return gzip.open(file, "rt")
    return file.open()


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                elif master and len(words) == 2 and words[0] == "END" and words[1] == master:
                    master = None
    if not sizes:
        raise Unreadable(f"no cell sizes in {' '.join(paths)}")
    return sizes


# DEF HEADER, ROWS AND COMPONENTS
# The reader stops at the end of the components, which come before the
# wires, so a routed DEF is read in seconds.
def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": []}
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    in_components = False
    pending = ""
    with open_text(path) as stream:
        for line in stream:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                pending += line
                if ";" not in line:
                    continue
                text, pending = pending.strip(), ""
                match = component.match(text)
                if not match:
                    if "+ UNPLACED" in text or "+ COVER" in text:
                        raise Unreadable(f"component not placed in {path}: {text}")
                    raise Unreadable(f"unreadable component in {path}: {text}")
                name, master, x, y, orient = match.groups()
                design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count_x, count_y, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
                design["rows"].append((x, y, count_x * max(step_x, 1), count_y))
            elif words[0] == "COMPONENTS":
                in_components = True
        else:
            raise Unreadable(f"no end of the components in {path}")
    if design["units"] is None or design["die"] is None or not design["components"]:
        raise Unreadable(f"no units, die area or components in {path}")
    return design


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.startswith("TAPCELL")


def is_cell(master):
    return re.search(r"_ASAP7_75t_(L|R|SL)$", master) is not None and not is_fill(master) and not is_tap(master)


class Report:
    def __init__(self):
        self.figures = 0
        self.failures = 0

    def figure(self, text, ok):
        self.figures += 1
        if not ok:
            self.failures += 1
        print(f"{text}  {'PASS' if ok else 'FAIL'}")


# SLVT SHARE
def slvt_share(report, level, design, limit):
    masters = [master for _, master, *_ in design["components"] if is_cell(master)]
    slvt = sum(1 for master in masters if master.endswith("_SL"))
    share = slvt / len(masters) if masters else 1.0
    report.figure(f"layout {level} SLVT {100 * share:.1f}% of {len(masters):,} cells ({slvt:,}),"
                  f" limit {100 * limit:.0f}%", bool(masters) and share <= limit)


# SLICE UTILIZATION
# Cells, taps and macros over the core. Fill does not count. Rows are cut
# around the macros, so the core is the die less the margin that the westmost
# row keeps from its edge on every side.
def utilization(report, design, sizes, low, high):
    units = design["units"]
    if not design["rows"]:
        raise Unreadable("the slice DEF has no rows")
    die_left, die_bottom, die_right, die_top = design["die"]
    margin = min(x for x, _, _, _ in design["rows"]) - die_left
    width = (die_right - die_left - 2 * margin) / units
    height = (die_top - die_bottom - 2 * margin) / units
    core = width * height
    area = 0.0
    for name, master, *_ in design["components"]:
        if is_fill(master):
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master} of {name}")
        cell_width, cell_height = sizes[master]
        area += cell_width * cell_height
    share = area / core
    report.figure(f"layout scb_slice utilization {100 * share:.1f}% of {core:,.0f} um2"
                  f" ({width:.2f} x {height:.2f} um core),"
                  f" limit {100 * low:.0f} to {100 * high:.0f}%", low <= share <= high)


# TOP CHANNELS
# Slices s and s + 1 of one row face each other across a channel. The row of
# each slice is taken from its place, not from its number.
def channels(report, design, sizes, limit):
    units = design["units"]
    placed = {}
    for name, master, x, y, orient in design["components"]:
        if master == "scb_slice":
            width, height = sizes[master]
            if orient in SWAPPED:
                width, height = height, width
            placed[name] = (x / units, y / units, width, height)
    expected = [f"u_slice{s}" for s in range(SLICES)]
    if sorted(placed) != sorted(expected):
        raise Unreadable(f"slice instances in the top DEF: {sorted(placed)}")
    for s in range(SLICES):
        if s % COLUMNS == COLUMNS - 1:
            continue
        west = placed[f"u_slice{s}"]
        east = placed[f"u_slice{s + 1}"]
        gap = east[0] - (west[0] + west[2])
        same_row = abs(east[1] - west[1]) < 1e-3
        row = "south" if s < COLUMNS else "north"
        report.figure(f"layout channel u_slice{s} to u_slice{s + 1} ({row} row) {gap:.2f} um"
                      f"{'' if same_row else ', not in one row'}, limit 0 to {limit:g} um",
                      same_row and 0 <= gap <= limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--slvt-limit", type=float, default=0.28)
    parser.add_argument("--utilization", type=float, nargs=2, default=[0.62, 0.64])
    args = parser.parse_args()

    report = Report()
    try:
        sizes = read_sizes(args.lef)
        if "scb_slice" not in sizes:
            raise Unreadable("no LEF view of scb_slice")
        slice_design = read_def(args.slice_def)
        top_design = read_def(args.top_def)
        channels(report, top_design, sizes, args.channel_limit)
        slvt_share(report, "scb_slice", slice_design, args.slvt_limit)
        slvt_share(report, "scb_top", top_design, args.slvt_limit)
        utilization(report, slice_design, sizes, *args.utilization)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"layout check cannot read its inputs: {error}")
        print("CHECK FAIL")
        return 1
    if report.failures or not report.figures:
        print("CHECK FAIL")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
