#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"view_check: {message}")


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def bit_name(name):
    name = name.replace("\\", "")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    if not re.fullmatch(r"\w+", name):
        fail(f"port name {name!r} is not a plain name or bit")
    return name, None


def buses(pins):
    """Group bit pins into ports: name -> (direction, width or None)."""
    grouped = {}
    for pin, direction in pins.items():
        base, index = bit_name(pin)
        entry = grouped.setdefault(base, {"directions": set(), "bits": set(), "scalar": False})
        entry["directions"].add(direction)
        if index is None:
            entry["scalar"] = True
        else:
            entry["bits"].add(index)
    result = {}
    for base, entry in grouped.items():
        if len(entry["directions"]) != 1:
            fail(f"port {base} has bits of several directions {sorted(entry['directions'])}")
        direction = entry["directions"].pop()
        if entry["scalar"] and entry["bits"]:
            fail(f"port {base} is both a scalar and a bus")
        if entry["bits"]:
            bits = sorted(entry["bits"])
            if bits != list(range(len(bits))):
                fail(f"bus {base} has bits {bits[0]} to {bits[-1]} with gaps")
            result[base] = (direction, len(bits))
        else:
            result[base] = (direction, None)
    return result


# PIN SETS BY FORMAT

def liberty_pins(path, cell):
    text = read(path)
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text, re.M)
    if not start:
        fail(f"{path} has no cell {cell}")
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;', text[start.end():], re.M):
        pins[match.group(1)] = match.group(2)
    if not pins:
        fail(f"{path} has no pins with a direction in cell {cell}")
    return pins


def lef_pins(path, cell):
    text = read(path)
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(cell), re.escape(cell)), text, re.S | re.M)
    if not macro:
        fail(f"{path} has no MACRO {cell}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"^\s*USE (\w+)", match.group(2), re.M)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", match.group(2), re.M)
        if not direction:
            fail(f"pin {match.group(1)} in {path} has no DIRECTION")
        pins[match.group(1)] = direction.group(1).lower()
    if not pins:
        fail(f"{path} has no signal pins in MACRO {cell}")
    return pins


def verilog_ports(path, module):
    text = read(path)
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not body:
        fail(f"{path} has no module {module}")
    header_end = body.group(1).find(";")
    port_names = re.findall(r"[\\]?[\w\[\]]+", body.group(1)[:header_end])
    port_names = [name.lstrip("\\") for name in port_names if name.strip("()")]
    pins = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+?);", body.group(1), re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if high is None:
                pins[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    pins[f"{name}[{index}]"] = direction
    declared = {bit_name(pin)[0] for pin in pins}
    listed = {name.split("[")[0] for name in port_names}
    if declared != listed:
        fail(f"{path}: module {module} lists {sorted(listed ^ declared)} in its header or its declarations only")
    return pins


def sdc_ports(path):
    """Ports that an SDC names, with the direction that each command implies."""
    text = read(path)
    pins = {}
    implied = {
        "create_clock": "input", "set_input_delay": "input", "set_driving_cell": "input",
        "set_input_transition": "input", "set_output_delay": "output", "set_load": "output",
    }
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        command = line.split()[0]
        for braced, bare in re.findall(r"\[get_ports (?:\{([^\}]*)\}|([^\s\[\]]+))\]", line):
            for name in (braced or bare).split():
                direction = implied.get(command)
                if direction is None:
                    pins.setdefault(name, None)
                    continue
                if pins.get(name) not in (None, direction):
                    fail(f"{path}: port {name} is used as input and as output")
                pins[name] = direction
    unknown = [name for name, direction in pins.items() if direction is None]
    if unknown:
        fail(f"{path}: ports {unknown[:4]} are named but never given a load, driver or delay")
    return pins


def pin_order_pins(path):
    pins = {}
    for line in read(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: cannot read line {line!r}")
        pins[fields[0]] = fields[1]
    if not pins:
        fail(f"{path} lists no pins")
    return pins


def normal_direction(direction):
    direction = direction.lower()
    if direction not in ("input", "output"):
        fail(f"direction {direction} is neither input nor output")
    return direction


def check_pins(args):
    sources = [("LEF", args.lef, lef_pins(args.lef, args.cell))]
    sources += [("Liberty", path, liberty_pins(path, args.cell)) for path in args.lib]
    sources += [("netlist", args.netlist, verilog_ports(args.netlist, args.cell)),
                ("pin order", args.pin_order, pin_order_pins(args.pin_order))]
    for path in args.sdc:
        sources.append(("SDC", path, sdc_ports(path)))
    reference_name, reference_path, reference = sources[0]
    reference = buses({pin: normal_direction(direction) for pin, direction in reference.items()})
    faults = []
    for kind, path, pins in sources[1:]:
        ports = buses({pin: normal_direction(direction) for pin, direction in pins.items()})
        for name in sorted(set(reference) | set(ports)):
            if name not in ports:
                faults.append(f"{kind} {path}: port {name} of the LEF is missing")
            elif name not in reference:
                faults.append(f"{kind} {path}: port {name} is not in the LEF")
            elif ports[name] != reference[name]:
                faults.append(f"{kind} {path}: port {name} is {ports[name]}, the LEF has {reference[name]}")
    bits = sum(width or 1 for direction, width in reference.values())
    lines = [f"{args.cell}: {len(reference)} ports, {bits} pins, compared in {len(sources)} files"]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"{args.cell} pin sets {'FAIL' if faults else 'PASS'}")
    write_report(args.report, lines)
    return 1 if faults and not args.keep else 0


# WRAPPER

def write_wrapper(args):
    pins = liberty_pins(args.lib, args.cell)
    ports = buses({pin: normal_direction(direction) for pin, direction in pins.items()})
    names = sorted(ports)
    lines = [f"// Generated by checks/view_check.py from {args.lib}. Do not edit.",
             f"module {args.cell}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in names))
    lines.append(");")
    for name in names:
        direction, width = ports[name]
        size = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {size}{name};")
    lines.append(f"  {args.cell} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"view_check: wrapper of {args.cell} with {len(names)} ports written to {args.out}")
    return 0


# CORRELATION

def read_slacks(path):
    text = read(path)
    lines = text.splitlines()
    if not lines or not lines[0].startswith("# level "):
        fail(f"{path} has no header line")
    end = [line for line in lines if line.startswith("# end ")]
    if len(end) != 1:
        fail(f"{path} is cut short (no end line)")
    ports = {}
    insertion = {}
    for line in lines[1:]:
        if line.startswith("# insertion "):
            fields = line.split()
            try:
                if fields[3] == "layout" and len(fields) == 8:
                    insertion[fields[2]] = tuple(float(value) for value in fields[4:7])
                elif fields[3] == "view" and len(fields) == 7:
                    insertion[fields[2]] = tuple(float(value) for value in fields[4:7])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}: cannot read line {line!r}")
            continue
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            fail(f"{path}: cannot read line {line!r}")
        name, direction, setup, hold = fields
        values = []
        for value in (setup, hold):
            if value in ("none", "clock"):
                values.append(value)
            else:
                try:
                    values.append(float(value))
                except ValueError:
                    fail(f"{path}: cannot read slack {value!r} of {name}")
        ports[name] = (direction, values[0], values[1])
    if len(ports) != int(end[0].split()[2]):
        fail(f"{path}: {len(ports)} ports read, the end line says {end[0].split()[2]}")
    return ports, insertion


def clock_tree_paths(path, cell):
    """Clock pin -> {"min"|"max": [(index, values)]} of the view's clock tree arcs."""
    text = read(path)
    templates = {"scalar": [0.0]}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]+)"', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    found = {}
    for pin in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        body_start = pin.end()
        next_pin = re.search(r'^\s*(pin|bus)\s*\(', text[body_start:], re.M)
        body = text[body_start:body_start + next_pin.start()] if next_pin else text[body_start:]
        for group in re.finditer(r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)(?=timing\s*\(|\Z)', body, re.S):
            for table in re.finditer(r'cell_(?:rise|fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', group.group(2)):
                if table.group(1) not in templates:
                    fail(f"{path}: template {table.group(1)} has no index_1")
                values = [float(value) for value in table.group(2).split(",")]
                if len(values) != len(templates[table.group(1)]):
                    fail(f"{path}: a clock tree table of {pin.group(1)} does not fit its template")
                found.setdefault(pin.group(1), {"min": [], "max": []})[group.group(1)].append((templates[table.group(1)], values))
    return found


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    if point <= index[0]:
        low = 0
    elif point >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, value in enumerate(index) if value <= point)
        low = min(low, len(index) - 2)
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (point - index[low]) / span


def read_limits(path):
    """Differences that stand, each with its bound: level -> [(variant, pattern, check, bound, reason)]."""
    limits = {}
    if not path:
        return limits
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) != 6 or fields[1] not in ("driven", "pins", "both") or fields[3] not in ("setup", "hold"):
            fail(f"{path}:{number}: want 'LEVEL driven|pins|both PORT-PATTERN setup|hold BOUND-PS REASON'")
        try:
            bound = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: bound {fields[4]!r} is not a number")
        limits.setdefault(fields[0], []).append((fields[1], fields[2], fields[3], bound, fields[5]))
    return limits


def compare(args):
    layout, layout_insertion = read_slacks(args.layout)
    view, view_insertion = read_slacks(args.view)
    header = read(args.layout).splitlines()[0].split()
    view_header = read(args.view).splitlines()[0].split()
    if len(header) != 11 or len(view_header) != 11 or [header[index] for index in (2, 6, 8, 10)] != \
            [view_header[index] for index in (2, 6, 8, 10)] or header[4] != "layout" or view_header[4] != "view":
        fail(f"{args.layout} and {args.view} are not the two sides of one case")
    level, mode, corner, variant = header[2], header[6], header[8], "driven" if header[10] == "1" else "pins"
    excepted = [(pattern, check, bound, reason) for kind, pattern, check, bound, reason in read_limits(args.limits).get(level, [])
                if kind in (variant, "both")]
    tolerance = args.tolerance
    rows = []
    faults = []
    worst_optimism = (float("-inf"), "-")
    worst_pessimism = (float("-inf"), "-")
    excepted_rows = []
    for name in sorted(set(layout) | set(view), key=lambda item: (re.sub(r"\[.*", "", item), int(re.search(r"\[(\d+)\]", item).group(1)) if "[" in item else -1)):
        if name not in layout:
            faults.append(f"{name}: in the view only")
            continue
        if name not in view:
            faults.append(f"{name}: in the layout only")
            continue
        if layout[name][0] != view[name][0]:
            faults.append(f"{name}: {layout[name][0]} in the layout, {view[name][0]} in the view")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            routed = layout[name][index]
            model = view[name][index]
            limit = next(((bound, reason) for pattern, kind, bound, reason in excepted
                          if kind == check and fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))), None)
            if routed == "clock" or model == "clock":
                if routed != model:
                    faults.append(f"{name} {check}: a clock on one side only")
                continue
            if routed == "none" and model == "none":
                continue
            if routed == "none" or model == "none":
                faults.append(f"{name} {check}: arc missing in the {'layout' if routed == 'none' else 'view'} "
                              f"(layout {routed}, view {model})")
                continue
            difference = model - routed
            rows.append((name, check, routed, model, difference))
            if limit and difference > tolerance:
                bound, reason = limit
                text = f"{name} {check}: view optimistic by {difference:.2f} ps, bound {bound:.2f} ps ({reason})"
                if difference > bound:
                    faults.append(text)
                else:
                    excepted_rows.append(text)
                continue
            if difference > worst_optimism[0]:
                worst_optimism = (difference, f"{name} {check}")
            if -difference > worst_pessimism[0]:
                worst_pessimism = (-difference, f"{name} {check}")
            if difference > tolerance:
                faults.append(f"{name} {check}: view optimistic by {difference:.2f} ps (layout {routed:.2f}, view {model:.2f})")
    tree = clock_tree_paths(args.lib, level)
    insertion_lines = []
    # The clock pin's driving cell sees the pin as one lumped load in the
    # wrapper, so the insertion is compared with the view timed from its pins.
    for clock in sorted(set(layout_insertion) | set(view_insertion)) if variant == "pins" else []:
        if clock not in layout_insertion or clock not in view_insertion:
            faults.append(f"clock {clock}: insertion to the port registers on one side only")
            continue
        if clock not in tree:
            faults.append(f"clock {clock}: the view has no clock tree arcs")
            continue
        earliest, mean, latest = layout_insertion[clock]
        # The tree arcs count from the clock pin, which the clock reaches at
        # its own early and late arrival.
        slew, pin_early, pin_late = view_insertion[clock]
        view_early = pin_early + min(interpolate(index, values, slew) for index, values in tree[clock]["min"])
        view_late = pin_late + max(interpolate(index, values, slew) for index, values in tree[clock]["max"])
        insertion_lines.append(f"insertion {clock} port registers {earliest:.1f} to {latest:.1f} ps, mean {mean:.1f} ps; "
                               f"view clock tree {view_early:.1f} to {view_late:.1f} ps")
        if view_early > earliest + tolerance or view_late < latest - tolerance:
            faults.append(f"clock {clock}: the view's clock tree ({view_early:.1f} to {view_late:.1f} ps) does not "
                          f"cover the port registers ({earliest:.1f} to {latest:.1f} ps)")
    estimate = ", an estimate (typical-only SRAM models)" if corner == "TT" else ""
    lines = [f"level {level} mode {mode} corner {corner}{estimate} variant {variant} tolerance {tolerance:.2f} ps",
             f"# port check layout_slack view_slack view_minus_layout"]
    lines += [f"{name} {check} {routed:.2f} {model:.2f} {difference:+.2f}" for name, check, routed, model, difference in rows]
    lines += insertion_lines
    lines += [f"BOUNDED {row}" for row in excepted_rows]
    lines += [f"FAIL {fault}" for fault in faults]
    if worst_optimism[0] > float("-inf"):
        lines.append(f"worst optimism {worst_optimism[0]:+.2f} ps at {worst_optimism[1]}")
        lines.append(f"worst pessimism {worst_pessimism[0]:+.2f} ps at {worst_pessimism[1]}")
    if not rows:
        faults.append("no arc compared")
        lines.append("FAIL no arc compared")
    lines.append(f"{level} {mode} {corner} {variant}: {len(rows)} arcs, {len(excepted_rows)} within listed bounds, {len(faults)} faults, "
                 f"correlation {'FAIL' if faults else 'PASS'}")
    write_report(args.report, lines)
    return 1 if faults and not args.keep else 0


def summary(args):
    """One line a report, and the verdict over all of them."""
    lines = []
    failed = 0
    for path in args.reports:
        report = read(path).splitlines()
        verdict = report[-1] if report else ""
        if not re.search(r"(correlation|pin sets) (PASS|FAIL)$", verdict):
            fail(f"{path} has no verdict")
        if verdict.endswith("FAIL"):
            failed += 1
        worst = [line for line in report if line.startswith(("worst", "insertion"))]
        lines.append(verdict)
        lines += [f"  {line}" for line in worst]
    lines.append(f"{len(args.reports)} reports, {failed} failed")
    lines.append(f"check-views {'FAIL' if failed else 'PASS'}")
    write_report(args.out, lines)
    for line in lines:
        if line.endswith("FAIL"):
            print(line)
    return 1 if failed else 0


def write_report(path, lines):
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("FAIL", "worst", "insertion")) or line == lines[-1]:
            print(line)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--out", required=True)

    correlation = commands.add_parser("compare")
    correlation.add_argument("--layout", required=True)
    correlation.add_argument("--view", required=True)
    correlation.add_argument("--lib", required=True)
    correlation.add_argument("--limits", required=True)
    correlation.add_argument("--tolerance", type=float, required=True)
    correlation.add_argument("--report", required=True)
    correlation.add_argument("--keep", action="store_true", help="exit 0 once the report is written, faults or not")

    pins = commands.add_parser("pins")
    pins.add_argument("--cell", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", nargs="+", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--pin-order", required=True)
    pins.add_argument("--sdc", nargs="+", required=True)
    pins.add_argument("--report", required=True)
    pins.add_argument("--keep", action="store_true", help="exit 0 once the report is written, faults or not")

    total = commands.add_parser("summary")
    total.add_argument("--out", required=True)
    total.add_argument("reports", nargs="+")

    args = parser.parse_args()
    handlers = {"wrapper": write_wrapper, "compare": compare, "pins": check_pins, "summary": summary}
    sys.exit(handlers[args.command](args))


if __name__ == "__main__":
    main()
