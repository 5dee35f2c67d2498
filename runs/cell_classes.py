#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import pathlib
import re
import statistics

HOLD_TYPES = ["scan_hop", "lockup_hop", "inside_unit", "between_units", "slice_port_to_spine",
              "macro_pin", "input_port", "output_port", "reset", "unconstrained"]
NET_CLASSES = ["port", "scan_enable", "reset", "gate_enable", "high_fanout", "long_net", "block", "other"]
NEEDS = ["missed", "margin", "beyond"]

# Repair commands of OpenROAD and the limits that they report, by message.
FINDINGS = {
    "RSZ-0034": "slew",
    "RSZ-0035": "fanout",
    "RSZ-0036": "capacitance",
    "RSZ-0037": "long_wires",
}
INSERTS = {
    "RSZ-0038": "design_buffers",
    "RSZ-0040": "setup_buffers",
    "RSZ-0059": "setup_removed",
    "RSZ-0032": "hold_buffers",
    "RSZ-0027": "input_buffers",
    "RSZ-0028": "output_buffers",
    "CTS-0018": "clock_buffers",
}
STAGE_COLUMNS = ["placement_repairs", "slew", "capacitance", "fanout", "long_wires", "design_buffers", "setup_buffers",
                 "setup_removed", "hold_buffers", "input_buffers", "output_buffers", "clock_buffers"]


def read_tsv(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def number(text):
    return None if text in ("", "-", None) else float(text)


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def stage_names(layout):
    stages = sorted(path.stem for path in layout.glob("*.def") if re.match(r"\d_", path.stem))
    return stages + ["final"]


# COMPONENTS of a DEF, with the database's escapes taken out.
def components(path):
    names = set()
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.add(re.sub(r"\\(.)", r"\1", match.group(1)))
    return names


# The stage of a cell is the first of the stages that it stands in up to the
# final layout, so a name that a later stage gave again counts from there.
def birth_stages(layout, names):
    stages = stage_names(layout)
    present = [components(layout / f"{stage}.def") for stage in stages]
    births = {}
    for name in names:
        birth = "final"
        for stage, cells in reversed(list(zip(stages, present))):
            if name not in cells:
                break
            birth = stage
        births[name] = birth
    return births


def stage_repairs(layout):
    repairs = {}
    for stage in stage_names(layout)[:-1]:
        log = layout / f"{stage}.log"
        counts = collections.Counter()
        if log.exists():
            for line in log.read_text(errors="replace").splitlines():
                match = re.match(r"\[(?:INFO|WARNING) ((?:RSZ|CTS|GPL)-\d+)\]\s+\D*(\d+)", line)
                if match and match.group(1) == "GPL-0107":
                    counts["placement_repairs"] += 1
                elif match and match.group(1) in FINDINGS:
                    counts[FINDINGS[match.group(1)]] += int(match.group(2))
                elif match and match.group(1) in INSERTS:
                    counts[INSERTS[match.group(1)]] += int(match.group(2))
        repairs[stage] = counts
    return repairs


# The limit comes from the name that the repair gives a buffer, and for slew
# buffers from the stage log: where repair_design found no slew, capacitance
# or fanout violation at that stage, no Liberty or SDC limit asked for them,
# and they are the router's own cure of nets that switching neighbours may
# disturb. Timing-driven global placement keeps the buffers of its own
# repair_design, which it logs as a change of area only.
def limit_of(prefix, stage, repairs):
    if prefix in ("input", "output"):
        return "port buffer"
    found = repairs.get(stage, {})
    if found.get("placement_repairs"):
        return "slew, load, fanout (placement)"
    if prefix in ("rebuffer", "split", "clone"):
        return "setup" if found.get("setup_buffers") else "not logged"
    if prefix == "max_length":
        return "wire length"
    if prefix == "max_cap":
        return "capacitance"
    if prefix in ("max_fanout", "fanout"):
        return "fanout"
    if prefix == "load_slew":
        if not found.get("design_buffers"):
            return "not logged"
        if found.get("slew", 0) + found.get("capacitance", 0) + found.get("fanout", 0) == 0:
            return "noise cure"
        return "slew"
    return "unknown"


def hold_margin(level):
    text = pathlib.Path(f"flow/{level}.tcl").read_text()
    match = re.search(r"^set hold_margin (\S+)", text, re.M)
    return float(match.group(1))


def read_power(folder):
    if folder == "-":
        return None, None
    folder = pathlib.Path(folder)
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    if not table.exists() or not report.exists():
        return None, None
    power = {}
    for row in read_tsv(table):
        power[re.sub(r"\\(.)", r"\1", row["instance"])] = float(row["total_w"])
    data = json.loads(report.read_text())
    total = data["figures"]["power_mw"]
    # A hardened block counts with its own run's power, which the power table
    # gives as zero: the check's figure of macro power holds it.
    figures = data.get("checks", {}).get("power", {}).get("figures", {})
    macro = figures.get("macro_power_mw", {}).get("value")
    power["*blocks_mw"] = macro
    return power, total


def fmt(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


def table(headers, rows):
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(header), *(len(row[i]) for row in cells)) if cells else len(header)
              for i, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    lines += [" ".join(item.ljust(width) for item, width in zip(row, widths)) for row in cells]
    lines += [rule, ""]
    return lines


def level_section(name, tsv_dir, layout, power_dir):
    tsv_dir = pathlib.Path(tsv_dir)
    layout = pathlib.Path(layout)
    cells = read_tsv(tsv_dir / "cells.tsv")
    chains = read_tsv(tsv_dir / "hold_chains.tsv")
    members = read_tsv(tsv_dir / "hold_members.tsv")
    buffers = read_tsv(tsv_dir / "repair_buffers.tsv")
    run = dict(line.rstrip("\n").split("\t", 1) for line in open(tsv_dir / "run.tsv"))
    margin = hold_margin(name)
    added = [cell["cell"] for cell in cells if cell["group"] not in ("synthesized", "block")]
    births = birth_stages(layout, added)
    repairs = stage_repairs(layout)
    power, total_mw = read_power(power_dir)

    # hold chains
    chain_of = {row["cell"]: row["chain"] for row in members}
    for chain in chains:
        corner = chain["corner"]
        chain["need"] = None
        chain["skew"] = chain["crpr"] = chain["pre_data"] = chain["pre_slack"] = None
        if corner in ("SS", "FF"):
            pre = number(chain[f"pre_slack_{corner}"])
            chain["pre_slack"] = pre
            chain["skew"] = number(chain[f"skew_{corner}"])
            chain["crpr"] = number(chain[f"crpr_{corner}"])
            chain["pre_data"] = number(chain[f"pre_data_{corner}"])
            chain["need"] = "missed" if pre < 0 else "margin" if pre < margin else "beyond"
        if chain["corner"] == "unconstrained" or chain["type"] in ("", "-"):
            chain["type"] = "unconstrained"
    chain_by_name = {chain["chain"]: chain for chain in chains}

    # classes for area and power
    class_of = {}
    for cell in cells:
        group = cell["group"]
        if group == "hold":
            class_of[cell["cell"]] = "hold: " + chain_by_name[chain_of[cell["cell"]]]["type"]
        elif group == "repair":
            class_of[cell["cell"]] = None
        elif group == "other":
            label = cell["prefix"] if re.fullmatch(r"[a-z_]+", cell["prefix"]) else cell["master"].split("_ASAP7")[0]
            class_of[cell["cell"]] = "other added: " + label
        elif group == "clock":
            class_of[cell["cell"]] = "clock tree"
        else:
            class_of[cell["cell"]] = group
    for buffer in buffers:
        buffer["stage"] = births.get(buffer["cell"], "final")
        buffer["limit"] = limit_of(buffer["prefix"], buffer["stage"], repairs)
        class_of[buffer["cell"]] = "repair: " + buffer["class"]
    for cell in cells:
        if class_of[cell["cell"]] is None:
            class_of[cell["cell"]] = "repair: untraced"

    lines = [name, "-" * len(name), ""]
    placed = [cell for cell in cells if cell["group"] != "block"]
    placed_area = sum(float(cell["area_um2"]) for cell in placed)
    synthesized = sum(1 for cell in placed if cell["group"] == "synthesized")
    hold_cells = sum(1 for cell in placed if cell["group"] == "hold")
    lines += [
        f"The layout has {len(placed):,} placed cells "
        f"({placed_area:,.1f} um2) besides its blocks. {synthesized:,} of them come from synthesis "
        f"and {len(placed) - synthesized:,} were added by the back end. The hold margin of the flow "
        f"is {margin:g} ps. The analysis took {run['seconds']} s.",
        "",
    ]

    # HOLD
    timed = [chain for chain in chains if chain["need"]]
    missed = sum(1 for chain in timed if chain["need"] == "missed")
    beyond = sum(1 for chain in timed if chain["need"] == "beyond")
    lines += [
        "Hold cells",
        "~~~~~~~~~~",
        "",
        f"{hold_cells:,} hold cells form {len(chains):,} chains. Taken out of their worst path, "
        f"{missed:,} chains would miss hold, {len(timed) - missed - beyond:,} would meet it inside "
        f"the margin and {beyond:,} would meet the margin as well.",
        "",
    ]
    groups = collections.defaultdict(list)
    for chain in chains:
        groups[(chain["type"], chain["mode"], chain["corner"])].append(chain)
    rows = []
    for key in sorted(groups, key=lambda key: (HOLD_TYPES.index(key[0]), key[1], key[2])):
        group = groups[key]
        needs = collections.Counter(chain["need"] for chain in group)
        rows.append([*key, len(group), sum(int(chain["cells"]) for chain in group),
                     *(needs[need] for need in NEEDS),
                     fmt(median(chain["skew"] for chain in group)),
                     fmt(median(chain["crpr"] for chain in group)),
                     fmt(median(chain["pre_data"] for chain in group)),
                     fmt(median(number(chain["distance_um"]) for chain in group))])
    lines += table(["path type", "mode", "corner", "chains", "cells", "missed", "margin", "beyond",
                    "skew ps", "crpr ps", "data ps", "wire um"], rows)

    stage_needs = collections.defaultdict(collections.Counter)
    for row in members:
        chain = chain_by_name[row["chain"]]
        stage_needs[births.get(row["cell"], "final")][chain["need"] or "untimed"] += 1
    rows = [[stage, sum(counts.values()), *(counts[need] for need in NEEDS)]
            for stage, counts in sorted(stage_needs.items())]
    lines += ["Hold cells by the stage that inserted them, and what their chain needs:", ""]
    lines += table(["stage", "cells", "missed", "margin", "beyond"], rows)

    # REPAIR BUFFERS
    lines += ["Repair and slew buffers", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    groups = collections.defaultdict(list)
    for buffer in buffers:
        groups[(buffer["class"], buffer["limit"])].append(buffer)
    rows = []
    for key in sorted(groups, key=lambda key: (NET_CLASSES.index(key[0]), key[1])):
        group = groups[key]
        layers = collections.Counter(buffer["layer"] for buffer in group)
        stages = collections.Counter(buffer["stage"] for buffer in group)
        rows.append([*key, len(group), fmt(median(number(buffer["sinks"]) for buffer in group), 0),
                     fmt(median(number(buffer["box_um"]) for buffer in group)),
                     fmt(median(number(buffer["routed_um"]) for buffer in group)),
                     layers.most_common(1)[0][0], stages.most_common(1)[0][0],
                     sum(1 for buffer in group if buffer["reaches_block"] == "1" or buffer["crosses_block"] == "1")])
    lines += table(["net class", "limit", "buffers", "sinks", "box um", "routed um", "layer", "stage",
                    "at block"], rows)
    lines += [
        "Sinks and box are those of the original net, routed length and layer those of the net that "
        "the buffer drives, stage the one that inserted most of the row. At block counts the buffers "
        "whose original net reaches a macro or slice pin, or at the top passes over a slice. Timing-driven "
        "global placement logs only the area of its own repair of slew, load and fanout, which gives "
        "the limit of the buffers that it leaves.",
        "",
        "Repairs reported in the stage logs: passes of the timing-driven placement's own repair, "
        "violations found, and buffers inserted and removed.",
        "",
    ]
    rows = [[stage, *(fmt(repairs[stage].get(column, 0)) for column in STAGE_COLUMNS)] for stage in repairs
            if any(repairs[stage].values())]
    lines += table(["stage", "placement", "slew", "cap", "fanout", "long", "design", "setup", "removed", "hold",
                    "inputs", "outputs", "clock"], rows)

    # AREA AND POWER
    lines += ["Area and power by class", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    area = collections.Counter()
    count = collections.Counter()
    watts = collections.Counter()
    unmatched = 0
    for cell in placed:
        key = class_of[cell["cell"]]
        area[key] += float(cell["area_um2"])
        count[key] += 1
        if power is not None:
            if cell["cell"] in power:
                watts[key] += power[cell["cell"]]
            else:
                unmatched += 1
    rows = []
    for key in sorted(area, key=lambda key: -area[key]):
        row = [key, count[key], fmt(area[key]), fmt(100 * area[key] / placed_area)]
        if power is not None:
            row += [fmt(1e3 * watts[key], 3), fmt(100 * 1e3 * watts[key] / total_mw, 2) if total_mw else "-"]
        rows.append(row)
    headers = ["class", "cells", "area um2", "area %"]
    if power is not None:
        headers += ["power mW", "power %"]
        blocks_mw = 1e3 * sum(power.get(cell["cell"], 0.0) for cell in cells if cell["group"] == "block")
        if any(cell["group"] == "block" for cell in cells) and blocks_mw == 0.0:
            if power.get("*blocks_mw") is None:
                raise SystemExit(f"error: {power_dir}: blocks have no power in the table and the report "
                                 "gives no macro power")
            blocks_mw = power["*blocks_mw"]
            own_mw = total_mw - blocks_mw
            lines += [f"The sign-off power check gives the level {total_mw:,.1f} mW, of which its hardened "
                      f"blocks take {blocks_mw:,.1f} mW from their own runs. Power shares are of the "
                      f"level's own {own_mw:,.1f} mW. "
                      f"{unmatched:,} placed cells have no row in the power table.", ""]
            rows = [row[:-1] + [fmt(100 * float(row[-2].replace(',', '')) / own_mw, 2)] for row in rows]
        else:
            lines += [f"Power shares are of the workload power that the sign-off power check gives the level, "
                      f"{total_mw:,.1f} mW, of which its macros or blocks take {blocks_mw:,.1f} mW. "
                      f"{unmatched:,} placed cells have no row in the power table.", ""]
    elif power_dir == "-":
        lines += ["No power table was given for this level, so only area is shown.", ""]
    else:
        lines += [f"``{power_dir}`` holds no power table, so only area is shown.", ""]
    lines += table(headers, rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Summary of the cells that the back end added.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "TSV_DIR", "LAYOUT_DIR", "POWER_DIR"),
                        help="a level, its analysis folder, its layout folder and its power folder (- for none)")
    parser.add_argument("--run", required=True, help="the run that the layouts come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        f".. Generated by runs/cell_classes.py from the layouts of {args.run}; do not edit.",
        "",
        "Cells added by the back end",
        "===========================",
        "",
        "Every cell that place and route added to a level is sorted by the reason it was added. Hold "
        "cells in series form a chain, which is timed on the routed layout with the flow's constraints "
        "and the level's extracted parasitics at SS and FF, through the output of its last cell. The "
        "corner that needed the chain is the one with less slack once the delay of the hold cells on "
        "the path is taken out, and the chain then counts as missed (that slack below zero), margin "
        "(below the flow's hold margin) or beyond (the margin met without it). Skew is the capture "
        "clock arrival less the launch arrival, both with the derates, and crpr the credit for their "
        "common clock path. Data is the data path delay without the hold cells, and wire the distance "
        "between the start and end pins. Figures are medians at the corner that needed the chain. A "
        "path from a slice pin starts at the slice clock pin, so the slice's own clock tree adds to "
        "its skew and data.",
        "",
        "Every other added buffer or inverter outside the clock tree is traced back to the driver that "
        "synthesis wrote, and the net behind that driver is followed through the added buffers to its "
        "sinks. Its class is the first that applies: port, scan enable, reset, clock-gate enable, high "
        "fanout (over 32 sinks), long net (box over 100 um, half perimeter), block (top only: the net "
        "reaches a slice pin or its route passes over a slice), other.",
        "",
    ]
    for name, tsv_dir, layout, power_dir in args.level:
        lines += level_section(name, tsv_dir, layout, power_dir)
    pathlib.Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
