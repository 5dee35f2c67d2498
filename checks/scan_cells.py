#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The kit has models for the RVT cells only. LVT and SLVT cells have the same
# function, so every module is written again under their suffixes.
SUFFIXES = ("R", "L", "SL")

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b.*?^\s*endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.models)
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing or len(files) < 6:
        sys.exit(f"scan_cells: cell models missing in {folder}: {missing or 'no RVT files'}")

    # Every kit file repeats the same primitives, which are kept once.
    primitives = {}
    modules = {}
    for path in files:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    if not modules or "SDFHx1" not in modules:
        sys.exit("scan_cells: no scan flop model found")

    lines = ["`timescale 1ns/10ps", ""]
    lines += [body.strip() + "\n" for body in primitives.values()]
    for name, body in modules.items():
        for suffix in SUFFIXES:
            renamed = re.sub(rf"\b{name}_ASAP7_75t_R\b", f"{name}_ASAP7_75t_{suffix}", body)
            lines.append(renamed.strip() + "\n")
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"scan_cells: {len(modules)} cells in {len(SUFFIXES)} thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
