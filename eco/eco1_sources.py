"""Writes the patched copy of the RTL, bench and cases for ECO 1, with file lists and designs that name the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Folders copied before the patches are applied.
COPIED = ["rtl", "tb", "tests/cases"]


def prefixed(path, out):
    if any(path == name or path.startswith(name + "/") for name in COPIED):
        return str(out / path)
    return path


def rewrite_design(source, target, out):
    design = json.loads((ROOT / source).read_text())
    design["files"] = [prefixed(name, out) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefixed(name, out) for name in bench["files"]]
    bench["data"] = [prefixed(name, out) for name in bench["data"]]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(design, indent=2) + "\n")


def rewrite_list(path, out):
    lines = []
    for line in path.read_text().splitlines():
        name = line.strip()
        if name and not name.startswith("#") and not name.startswith("//"):
            line = line.replace(name, prefixed(name, out))
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--patch", nargs="+", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    target = ROOT / out
    if target.exists():
        shutil.rmtree(target)
    for name in COPIED:
        shutil.copytree(ROOT / name, target / name)
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "-s", "-N", "-r", "-", "--no-backup-if-mismatch", "-d", str(target),
                                 "-i", str(ROOT / patch)])
        if result.returncode != 0:
            sys.exit(f"eco1_sources: {patch} does not apply")

    for name in ["rtl/slice.f", "rtl/top.f"]:
        rewrite_list(target / name, out)
    rewrite_design("design.json", target / "design.json", out)
    rewrite_design("designs/scb_slice.json", target / "designs" / "scb_slice.json", out)
    print(f"eco1_sources: {out} holds the patched copy")


if __name__ == "__main__":
    main()
