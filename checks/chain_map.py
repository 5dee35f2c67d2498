#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "L", "H"}


def fail(message):
    sys.exit(f"chain_map: {message}")


def read_text(path):
    file = pathlib.Path(path)
    if not file.is_file():
        fail(f"missing input {path}")
    return file.read_text()


def unescape(name):
    return name.replace("\\", "")


# INPUTS
def read_package(path):
    sizes = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", read_text(path)):
        words = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda word: str(sizes.get(word.group(0), "?")), expression)
        if re.fullmatch(r"[\d\s+*()-]+", words):
            sizes[name] = eval(words)
    for name in ("SLICES", "BANKS", "MACROS_PER_SLICE", "SLICE_CHAINS", "TOP_CHAINS"):
        if name not in sizes:
            fail(f"{path} gives no value for {name}")
    return sizes


def read_slice_chains(path, chains):
    table = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unreadable line in {path}: {line}")
        table[int(fields[0])] = (int(fields[1]), unescape(fields[2]), unescape(fields[3]))
    if sorted(table) != list(range(chains)):
        fail(f"{path} lists chains {sorted(table)}, expected 0 to {chains - 1}")
    return table


def read_top_chains(path, chains):
    table = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unreadable line in {path}: {line}")
        slice_chain = None if fields[3] == "-" else int(fields[3])
        instance = None if fields[2] == "-" else fields[2]
        table[int(fields[0])] = (int(fields[1]), instance, slice_chain)
    if sorted(table) != list(range(chains)):
        fail(f"{path} lists chains {sorted(table)}, expected 0 to {chains - 1}")
    return table


def read_def(path):
    text = read_text(path)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[name] = master
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return components, nets


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} has no module")
    components = {}
    nets = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            _, high, low, name = declaration.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                nets.setdefault(bit, []).append(("PIN", bit))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("wire", "assign"):
            continue
        master, name, connections = instance.groups()
        name = name.lstrip("\\")
        components[name] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                pins = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            else:
                bits = [expression]
                pins = [pin]
            for pin_name, bit in zip(pins, bits):
                if bit and not re.match(r"\d+'", bit):
                    nets.setdefault(bit.lstrip("\\").strip(), []).append((name, pin_name))
    return components, nets


# NETLIST WALKS
class Layout:
    def __init__(self, components, nets):
        self.components = components
        self.nets = nets
        self.net_of = {}
        for net, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def is_buffer(self, instance):
        return re.match(r"(BUF|HB)", self.components.get(instance, "")) is not None

    def is_inverter(self, instance):
        return re.match(r"(CK)?INV", self.components.get(instance, "")) is not None

    # The flop or slice pin that a scan input reaches through buffers and
    # inverter pairs.
    def first_load(self, net):
        inversions = 0
        for _ in range(64):
            loads = [pin for pin in self.nets.get(net, []) if pin[0] != "PIN" and pin[1] not in OUTPUT_PINS]
            if len(loads) != 1:
                fail(f"net {net} has {len(loads)} loads on a scan path")
            instance, pin = loads[0]
            if self.is_buffer(instance) or self.is_inverter(instance):
                inversions += self.is_inverter(instance)
                net = self.net_of[(instance, "Y")]
                continue
            if inversions % 2:
                fail(f"an odd number of inverters drives {instance} {pin}")
            return instance, pin
        fail(f"no end to the buffers after net {net}")

    # The flop that drives a net through buffers and inverter pairs.
    def driver(self, net):
        inversions = 0
        for _ in range(64):
            drivers = [pin for pin in self.nets.get(net, []) if pin[0] != "PIN" and pin[1] in OUTPUT_PINS]
            if len(drivers) != 1:
                fail(f"net {net} has {len(drivers)} drivers on a scan path")
            instance, pin = drivers[0]
            if self.is_buffer(instance) or self.is_inverter(instance):
                inversions += self.is_inverter(instance)
                net = self.net_of[(instance, "A")]
                continue
            if inversions % 2:
                fail(f"{instance} drives net {net} through an odd number of inverters")
            return instance, pin
        fail(f"no end to the buffers before net {net}")

    # The scan loads that a net reaches through buffers and inverters, each
    # with the number of inverters on the way. Functional loads of the same
    # nets are passed over.
    def scan_loads(self, net, is_end):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN" or pin in OUTPUT_PINS:
                    continue
                if pin == "SI" or is_end(instance, pin):
                    found.append((instance, pin, inversions))
                elif self.is_buffer(instance) or self.is_inverter(instance):
                    pending.append((self.net_of[(instance, "Y")], inversions + self.is_inverter(instance)))
        return found

    # Flops of a chain from a scan input port to the pin that ends it:
    # their count, the first and the last.
    def trace(self, port, is_end):
        net = self.net_of.get(("PIN", port))
        if net is None:
            fail(f"no net on port {port}")
        flops = []
        for _ in range(100000):
            loads = self.scan_loads(net, is_end)
            if len(loads) != 1:
                fail(f"chain from {port} reaches {len(loads)} scan loads after {flops[-1] if flops else port}")
            instance, pin, inversions = loads[0]
            if inversions % 2:
                fail(f"chain from {port} inverts the bit before {instance} {pin} ({inversions} inverters)")
            if pin != "SI":
                return len(flops), flops[0], flops[-1]
            flops.append(instance)
            net = self.net_of.get((instance, "QN"))
            if net is None:
                fail(f"scan flop {instance} has no QN net")
        fail(f"no end to the chain from {port}")


def read_macros(components, path, banks):
    macros = {}
    for name, master in components.items():
        if not master.startswith("fakeram"):
            continue
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        index = int(bank.group(1)) if bank else banks
        if index in macros:
            fail(f"{path} has two macros for index {index}")
        macros[index] = (unescape(name), master)
    if sorted(macros) != list(range(banks + 1)):
        fail(f"{path} has macros {sorted(macros)}, expected banks 0 to {banks - 1} and the context table")
    return macros


# DOCUMENT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    top_source = parser.add_mutually_exclusive_group(required=True)
    top_source.add_argument("--top-def")
    top_source.add_argument("--top-netlist")
    slice_source = parser.add_mutually_exclusive_group(required=True)
    slice_source.add_argument("--slice-def")
    slice_source.add_argument("--slice-netlist")
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.top_netlist) != bool(args.slice_netlist):
        fail("give both levels as DEF or both as netlists")

    sizes = read_package(args.package)
    slice_chains = read_slice_chains(args.slice_chains, sizes["SLICE_CHAINS"])
    top_chains = read_top_chains(args.top_chains, sizes["TOP_CHAINS"])
    top_file = args.top_def or args.top_netlist
    slice_file = args.slice_def or args.slice_netlist
    if args.top_netlist:
        layout = Layout(*read_verilog(top_file))
        slice_layout = Layout(*read_verilog(slice_file))
        source = "the release netlists of the slice and top"
    else:
        layout = Layout(*read_def(top_file))
        slice_layout = Layout(*read_def(slice_file))
        source = "the placed and stitched slice and top"
    macros = read_macros(slice_layout.components, slice_file, sizes["BANKS"])

    # The layouts must hold the chains as stitched.
    for chain, (length, first, last) in sorted(slice_chains.items()):
        traced, traced_first, traced_last = slice_layout.trace(
            f"scan_in[{chain}]", lambda instance, pin: instance.startswith("scan_out_gate_"))
        if (traced, unescape(traced_first), unescape(traced_last)) != (length, first, last):
            fail(f"slice chain {chain} in {slice_file} has {traced} flops from {unescape(traced_first)} "
                 f"to {unescape(traced_last)}, stitched as {length} from {first} to {last}")
    for chain, (top_flops, instance, slice_chain) in sorted(top_chains.items()):
        if instance is None:
            continue
        traced, _, _ = layout.trace(f"scan_in[{chain}]", lambda name, pin: name.startswith("lockup_"))
        if traced != top_flops:
            fail(f"top chain {chain} in {top_file} has {traced} top flops, stitched with {top_flops}")

    # SLICE CHAINS
    slice_rows = []
    for chain, (length, first, last) in sorted(slice_chains.items()):
        slice_rows.append([chain, f"``scan_in[{chain}]``, ``scan_out[{chain}]``", length,
                           literal(first), literal(last)])

    # TOP CHAINS
    top_rows = []
    for chain, (top_flops, instance, slice_chain) in sorted(top_chains.items()):
        port_net = layout.net_of.get(("PIN", f"scan_in[{chain}]"))
        if port_net is None:
            fail(f"{top_file} has no net on port scan_in[{chain}]")
        first, _ = layout.first_load(port_net)
        if instance is None:
            gate_net = layout.net_of.get((f"scan_out_gate_{chain}", "A"))
            if gate_net is None:
                fail(f"{top_file} has no scan output gate for chain {chain}")
            last, _ = layout.driver(gate_net)
            top_rows.append([chain, top_flops, top_flops, "none", "none", literal(unescape(first)),
                             literal(unescape(last))])
            continue
        latch = f"lockup_{chain}"
        if latch not in layout.components:
            fail(f"{top_file} has no lockup latch {latch}")
        slice_pin = layout.first_load(layout.net_of[(latch, "Q")])
        if slice_pin != (instance, f"scan_in[{slice_chain}]"):
            fail(f"lockup latch {latch} reaches {slice_pin}, expected {instance} scan_in[{slice_chain}]")
        length, _, slice_last = slice_chains[slice_chain]
        top_rows.append([chain, top_flops + length, top_flops, literal(latch),
                         f"{instance} chain {slice_chain}", literal(unescape(first)),
                         literal(f"{instance}.{slice_last}")])

    # BIST MAP
    macros_per_slice = sizes["MACROS_PER_SLICE"]
    bist_rows = []
    for slice_index in range(sizes["SLICES"]):
        for index in range(macros_per_slice):
            number = slice_index * macros_per_slice + index
            name, master = macros[index]
            bist_rows.append([number, slice_index, index, literal(f"u_slice{slice_index}.{name}"), master,
                              f"BIST_FAIL{number // 32}", number % 32])

    longest_slice = max(length for length, _, _ in slice_chains.values())
    shortest_slice = min(length for length, _, _ in slice_chains.values())
    longest_top = max(row[1] for row in top_rows)
    lines = [
        f".. Generated by checks/chain_map.py from {source}. Do not edit.",
        "",
        "Scan chain and BIST map",
        "=======================",
        "",
        "Scan is full scan with mux-D flops, stitched by location after global placement. Shift mode has",
        "``scan_mode`` and ``scan_en`` at 1 and both clocks at 100 MHz. The ASAP7 scan flop has an inverted",
        "output only and every chain is stitched from ``QN`` to ``SI``, so a bit is inverted once per flop. A",
        "chain of odd length therefore delivers the complement of what was shifted in. The scan outputs are",
        "gated with ``scan_mode`` and read 0 outside test. Clock gates are forced on by ``scan_en``.",
        "",
        f"Chains are built per clock domain. The longest chain has {longest_top} flops, and the",
        f"chains of a slice hold {shortest_slice} to {longest_slice} flops.",
        "",
        "Slice chains",
        "------------",
        "",
        "The chains are the same in all eight slices. Names are instances inside ``scb_slice``.",
        "",
    ]
    lines += table(["chain", "ports", "flops", "first flop", "last flop"], slice_rows)
    lines += [
        "",
        "Top chains",
        "----------",
        "",
        "Each core chain of the top starts with a few top flops of the slice's column, then passes a lockup",
        "latch on the top side of the slice boundary into one slice chain. The latch adds no shift cycle. The",
        "last chain holds the ``clk_reg`` flops. Chain c uses ``scan_in[c]`` and ``scan_out[c]`` of ``scb_top``.",
        "",
    ]
    lines += table(["chain", "flops", "top flops", "lockup latch", "slice chain", "first flop", "last flop"],
                   top_rows)
    lines += [
        "",
        "BIST map",
        "--------",
        "",
        "A write of 1 to ``BIST_CONTROL`` starts March C- on all 72 macros. Macro m is in slice m / 9 at index",
        "m mod 9, where indices 0 to 7 are the accumulator banks and 8 is the context table. A set bit in",
        "``BIST_FAIL0`` to ``BIST_FAIL2`` marks a failing macro.",
        "",
    ]
    lines += table(["macro", "slice", "index", "instance", "model", "register", "bit"], bist_rows)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"chain_map: {len(slice_rows)} slice chains, {len(top_rows)} top chains, {len(bist_rows)} macros "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
