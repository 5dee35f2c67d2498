#!/usr/bin/env python3

import argparse
import re
import sys

SLICES = 8
MACROS = [f"bank{k}" for k in range(8)] + ["context"]
GROUPS = ["address", "write_data", "controls", "read_data"]
MODES = ["func", "mbist"]
PERIOD = 714.0
SESSION_FIELDS = ["number", "slice", "macro", "instance", "group", "slack", "pins", "timed", "untimed",
                  "startpoint", "endpoint"]

SETUP_COLUMNS = [f"setup_{mode}_{group}" for mode in MODES for group in GROUPS]
HOLD_COLUMNS = [f"hold_{mode}" for mode in MODES]
COLUMNS = ["slice", "macro", "instance"] + SETUP_COLUMNS + HOLD_COLUMNS

failures = 0
figures = 0


def figure(text, ok):
    global failures, figures
    figures += 1
    if not ok:
        failures += 1
    print(f"{text}  {'PASS' if ok else 'FAIL'}")


def fault(text):
    global failures
    failures += 1
    print(text)


def read_session(mode, corner, delay, table, log):
    """Rows of one session keyed by (number, group), or None where it cannot be used."""
    verdict = None
    try:
        with open(log) as handle:
            for line in handle:
                if line.rstrip("\n") in ("CHECK PASS", "CHECK FAIL"):
                    verdict = line.strip()
    except OSError as error:
        fault(f"cannot read the session log {log}: {error.strerror}")
    check = "setup" if delay == "max" else "hold"
    figure(f"session {mode} {corner} {check} verdict {verdict or 'missing'}, log {log}", verdict == "CHECK PASS")

    try:
        with open(table) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fault(f"cannot read the session table {table}: {error.strerror}")
        return None

    expected_header = f"# mode {mode} corner {corner} delay {delay} period "
    if not lines or not lines[0].startswith(expected_header):
        fault(f"{table}: first line is not '{expected_header}...'")
        return None
    period = lines[0][len(expected_header):]
    try:
        period_ok = abs(float(period) - PERIOD) < 0.5
    except ValueError:
        period_ok = False
    figure(f"session {mode} {corner} clk_core period {period} ps, limit {PERIOD:.0f} ps", period_ok)
    if len(lines) < 2 or lines[1].split("\t") != SESSION_FIELDS:
        fault(f"{table}: second line is not the column names")
        return None

    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(SESSION_FIELDS) or any(not field or field != field.strip() for field in fields):
            fault(f"{table}:{number}: unparsed line: {line}")
            continue
        row = dict(zip(SESSION_FIELDS, fields))
        try:
            index = int(row["number"])
            slice_index = int(row["slice"])
            pins = int(row["pins"])
            timed = int(row["timed"])
            untimed = int(row["untimed"])
        except ValueError:
            fault(f"{table}:{number}: unparsed line: {line}")
            continue
        if row["macro"] not in MACROS or row["group"] not in GROUPS or \
                index != slice_index * len(MACROS) + MACROS.index(row["macro"]) or \
                not re.fullmatch(r"-?[0-9]+\.[0-9]|tied|none|missing", row["slack"]):
            fault(f"{table}:{number}: unparsed line: {line}")
            continue
        key = (index, row["group"])
        if key in rows:
            fault(f"{table}:{number}: macro {index} {row['group']} given twice")
            continue
        row.update(number=index, slice=slice_index, pins=pins, timed=timed, untimed=untimed)
        rows[key] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "DELAY", "TABLE", "LOG"))
    parser.add_argument("--status", required=True, help="file holding the exit status of the sessions")
    parser.add_argument("--setup-limit", type=float, required=True)
    parser.add_argument("--hold-limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # SESSIONS
    try:
        with open(args.status) as handle:
            status = handle.read().strip()
    except OSError:
        status = "missing"
    figure(f"sessions exit status {status}, limit 0", status == "0")

    sessions = {}
    for mode, corner, delay, table, log in args.session:
        if mode not in MODES or delay not in ("max", "min"):
            fault(f"unknown session {mode} {corner} {delay}")
            continue
        check = "setup" if delay == "max" else "hold"
        if (mode, check) in sessions:
            fault(f"session {mode} {check} given twice")
            continue
        sessions[(mode, check)] = read_session(mode, corner, delay, table, log)
    for mode in MODES:
        for check in ("setup", "hold"):
            if (mode, check) not in sessions:
                fault(f"no {check} session in mode {mode}")
                sessions[(mode, check)] = None
    corners = {check: " ".join(sorted({corner for mode, corner, delay, _, _ in args.session
                                       if (delay == "max") == (check == "setup")}))
               for check in ("setup", "hold")}

    # MACROS
    table = []
    for index in range(SLICES * len(MACROS)):
        slice_index, position = divmod(index, len(MACROS))
        macro = MACROS[position]
        values = {}
        instances = set()
        hold_groups = {}
        problems = []
        for (mode, check), rows in sessions.items():
            if rows is None:
                problems.append(f"no {mode} {check} session")
                continue
            found = [rows.get((index, group)) for group in GROUPS]
            if None in found:
                problems.append(f"{mode} {check} rows missing")
                continue
            slacks = []
            for row in found:
                instances.add(row["instance"])
                if row["untimed"]:
                    problems.append(f"untimed {mode} {check} {row['group']} pins {row['untimed']}")
                if row["slack"] in ("none", "missing"):
                    problems.append(f"no {mode} {check} path into {row['group']}")
                if check == "setup":
                    values[f"setup_{mode}_{row['group']}"] = row["slack"]
                elif row["slack"] != "tied":
                    slacks.append((float(row["slack"]), row["group"]))
            if check == "hold":
                values[f"hold_{mode}"] = f"{min(slacks)[0]:.1f}" if slacks else "none"
                if slacks:
                    hold_groups[f"hold_{mode}"] = min(slacks)[1]
                else:
                    problems.append(f"no {mode} hold path")
            elif all(row["slack"] == "tied" for row in found):
                problems.append(f"no {mode} setup path")
        if len(instances) > 1:
            problems.append(f"instance named differently between sessions: {sorted(instances)}")

        numbers = {column: float(value) for column, value in values.items()
                   if re.fullmatch(r"-?[0-9]+\.[0-9]", value)}
        setup = {column: value for column, value in numbers.items() if column.startswith("setup_")}
        hold = {column: value for column, value in numbers.items() if column.startswith("hold_")}
        worst_setup = min(setup, key=setup.get) if setup else None
        worst_hold = min(hold, key=hold.get) if hold else None
        met = all(value >= args.setup_limit for value in setup.values()) and \
            all(value >= args.hold_limit for value in hold.values())
        setup_text = f"setup {setup[worst_setup]:.1f} ps ({worst_setup[6:]})" if worst_setup else "setup none"
        hold_text = f"hold {hold[worst_hold]:.1f} ps ({worst_hold[5:]}_{hold_groups[worst_hold]})" \
            if worst_hold else "hold none"
        detail = f", {', '.join(problems)}" if problems else ""
        figure(f"macro {index} (slice {slice_index} {macro}) {setup_text}, {hold_text}{detail}, "
               f"limit {args.setup_limit:g} ps setup and {args.hold_limit:g} ps hold", met and not problems)
        if instances:
            table.append([str(slice_index), macro, instances.pop()] + [values.get(column, "-")
                                                                      for column in COLUMNS[3:]])

    # WORST PER COLUMN
    for position, column in enumerate(COLUMNS[3:], start=3):
        limit = args.setup_limit if column.startswith("setup_") else args.hold_limit
        timed = [(float(row[position]), row) for row in table if re.fullmatch(r"-?[0-9]+\.[0-9]", row[position])]
        if not timed:
            figure(f"worst {column} none, limit {limit:g} ps", False)
            continue
        slack, row = min(timed, key=lambda item: item[0])
        equal = sum(1 for value, _ in timed if value == slack)
        figure(f"worst {column} {slack:.1f} ps at slice {row[0]} {row[1]} ({row[2]}) and {equal - 1} more macros, "
               f"limit {limit:g} ps", slack >= limit)
    figure(f"table rows {len(table)}, limit {SLICES * len(MACROS)}", len(table) == SLICES * len(MACROS))

    # MERGED TABLE
    widths = [max(len(column), *(len(row[i]) for row in table)) for i, column in enumerate(COLUMNS)]
    with open(args.out, "w") as handle:
        handle.write(
            f"# Worst slack in ps of the paths at each SRAM macro, flat across both levels with extracted\n"
            f"# parasitics, at a clk_core period of {PERIOD:.0f} ps: setup at {corners['setup']} by pin group, "
            f"hold at {corners['hold']} over every pin.\n"
            f"# Estimates: the SRAM macros have typical-only timing models, derated to each corner by the SDC.\n"
            f"# Limits: setup at least {args.setup_limit:g} ps, hold at least {args.hold_limit:g} ps.\n")
        handle.write("  ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)).rstrip() + "\n")
        for row in table:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"table {args.out}")

    if failures == 0 and figures > 0:
        print("CHECK PASS")
        return 0
    print("CHECK FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
