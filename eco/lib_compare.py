"""Compares the timing arcs and pin capacitances of two Liberty views of one cell, each table at one operating point."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|([A-Za-z_][\w.]*)\s*(\((?:[^()"]|"[^"]*")*\))?\s*([{;:])|(\}))', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(text):
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"lib_compare: cannot read the view near: {text[position:position + 60]!r}")
        position = match.end()
        comment, name, args, mark, close = match.groups()
        if comment:
            continue
        if close:
            stack.pop()
            continue
        args = (args or "")[1:-1].strip() if args else ""
        if mark == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        elif mark == ":":
            end = text.index(";", position)
            stack[-1].attributes[name] = text[position:end].strip().strip('"')
            position = end + 1
        else:
            stack[-1].attributes[name] = args
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(1, len(axis)):
        if point <= axis[index] or index == len(axis) - 1:
            low, high = axis[index - 1], axis[index]
            return index - 1, index, (point - low) / (high - low) if high != low else 0.0


def table_value(table, templates, slew, load):
    template = templates.get(table.args, {})
    index_1 = numbers(table.attributes.get("index_1", template.get("index_1", "0")))
    index_2 = numbers(table.attributes.get("index_2", template.get("index_2", "")))
    values = numbers(table.attributes["values"])
    variables = (template.get("variable_1", ""), template.get("variable_2", ""))
    second = load if "capacitance" in variables[1] else slew
    first = load if "capacitance" in variables[0] else slew
    columns = max(len(index_2), 1)
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(index_1))]
    low_row, high_row, row_share = interpolate(index_1, rows, first)
    if not index_2:
        return rows[low_row][0] + row_share * (rows[high_row][0] - rows[low_row][0])
    low_column, high_column, column_share = interpolate(index_2, rows[0], second)

    def at(row):
        return rows[row][low_column] + column_share * (rows[row][high_column] - rows[row][low_column])

    return at(low_row) + row_share * (at(high_row) - at(low_row))


def arcs(path, slew, load):
    with open(path) as stream:
        library = parse(stream.read()).groups[0]
    templates = {group.args: group.attributes for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    found = {}
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.append(group)
            pins.extend(inner for inner in group.groups if inner.kind == "pin")
    for pin in pins:
        if "capacitance" in pin.attributes:
            found[(pin.args, "", "capacitance", "")] = float(pin.attributes["capacitance"])
        for timing in [group for group in pin.groups if group.kind == "timing"]:
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            for table in [group for group in timing.groups if group.kind in TABLES]:
                found[(pin.args, related, kind, table.kind)] = table_value(table, templates, slew, load)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--slew", type=float, default=20.0, help="ps, input and constrained transition")
    parser.add_argument("--load", type=float, default=2.88, help="fF")
    parser.add_argument("--threshold", type=float, default=0.1, help="ps or fF below which a change is not listed")
    args = parser.parse_args()

    before = arcs(args.before, args.slew, args.load)
    after = arcs(args.after, args.slew, args.load)
    if set(before) != set(after):
        print("arcs only in one view:")
        for key in sorted(set(before) ^ set(after)):
            print("  ", " ".join(part for part in key if part))
    changes = sorted(((after[key] - before[key], key) for key in before if key in after),
                     key=lambda item: -abs(item[0]))
    moved = [(change, key) for change, key in changes if abs(change) >= args.threshold]
    print(f"{len(before)} arcs and capacitances compared at {args.slew:g} ps and {args.load:g} fF; "
          f"{len(moved)} moved by {args.threshold:g} or more")
    for change, key in moved:
        pin, related, kind, table = key
        name = f"{related} -> {pin}" if related else pin
        print(f"  {change:+8.2f}  {name}  {kind} {table}".rstrip())
    sys.exit(1 if set(before) != set(after) else 0)


if __name__ == "__main__":
    main()
