"""Writes the project's testbench: a copy of the locked bench with the patches of tests/patches applied in order."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--patch", nargs="+", required=True)
    args = parser.parse_args()

    target = ROOT / args.out
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(ROOT / "tb", target / "tb")

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "-s", "-N", "-r", "-", "--no-backup-if-mismatch",
                                 "-d", str(target), "-i", str(ROOT / patch)])
        if result.returncode != 0:
            sys.exit(f"bench_sources: {patch} does not apply")

    (target / "done").write_text("\n".join(args.patch) + "\n")
    print(f"bench_sources: {args.out} holds the bench with {len(args.patch)} patches")


if __name__ == "__main__":
    main()
