"""Writes design.json and designs/scb_slice.json from the RTL file lists, or checks them with --check."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The project's bench is the locked bench in tb/ with tests/patches applied,
# as make bench-sources writes it.
BENCH_FILES = [
    "build/bench/tb/scb_tb_pkg.sv",
    "build/bench/tb/scb_tb_ingress.sv",
    "build/bench/tb/scb_tb_decoder.sv",
    "build/bench/tb/scb_tb_regport.sv",
    "build/bench/tb/scb_tb_protocol.sv",
    "build/bench/tb/scb_tb.sv",
]

RUNS = [
    "+test=workload",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=timeout",
    "+test=events",
    "+test=backpressure",
    "+test=regport",
    "+test=reset_core",
    "+test=reset_reg",
    "+test=bist",
    "+test=vectors",
    "+test=sweep",
]


def listed(name):
    lines = (ROOT / name).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


def designs():
    slice_files = listed("rtl/slice.f")
    top_files = [name for name in listed("rtl/top.f") if name not in slice_files]
    bench = {"top": "scb_tb", "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": RUNS}
    common = {
        "inc": [],
        "spec": "doc/plan.rst",
        "model": "model/scb_ref.py",
        "platform": "asap7",
        "lineage": {"kind": "own", "documents": []},
    }
    top = {
        "top": "scb_top",
        "files": slice_files + top_files,
        "clocks": [
            {"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714},
            {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0},
        ],
        "reset": {"port": "rst_core_n", "active": "low", "sync": False},
        "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": False}],
        "bench": {**bench, "files": BENCH_FILES},
        "macros": ["scb_slice", "fakeram_256x64", "fakeram7_128x64"],
        "flow": {"config": "flow/flow.mk", "sdc": [f"sdc/scb_top_{mode}.sdc" for mode in ("func", "mbist", "shift")]},
        "goal": {"figure": "bench_ingress_words_per_cycle", "claimed": None},
        **common,
    }
    # The slice is tested where it stands, as u_slice0 of the top-level bench.
    slice_design = {
        "top": "scb_slice",
        "files": slice_files,
        "clocks": [{"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {**bench, "files": top_files + BENCH_FILES, "instance": "dut.u_slice0"},
        "macros": ["fakeram_256x64", "fakeram7_128x64"],
        "flow": {"config": "flow/flow.mk", "sdc": [f"sdc/scb_slice_{mode}.sdc" for mode in ("func", "mbist", "shift")]},
        "goal": {"figure": None, "claimed": None},
        **common,
    }
    return {"design.json": top, "designs/scb_slice.json": slice_design}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    arguments = parser.parse_args()
    stale = []
    for name, content in designs().items():
        text = json.dumps(content, indent=2) + "\n"
        path = ROOT / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        print("out of date with rtl/slice.f and rtl/top.f: " + ", ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
