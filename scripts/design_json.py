#!/usr/bin/env python3
"""Writes designs/ifec_lane.json and designs/ifec_top.json from the RTL file list.

Generated files; run `make designs` after adding or removing an RTL file."""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

COMMON = ["rtl/ifec_pkg.sv", "rtl/ifec_sync.sv", "rtl/ifec_reset_sync.sv", "rtl/ifec_clock_gate.sv"]
TOP_ONLY = ["rtl/ifec_branch_sram.sv", "rtl/ifec_status_sync.sv", "rtl/ifec_regs.sv", "rtl/ifec_top.sv"]
SRAM_MODELS = ["sim/fakeregfile_64x64.sv", "sim/fakeregfile_128x64.sv"]

BENCH_RUNS_FILE = ROOT / "tb" / "runs.txt"

# the lane's own bench, an extra bench of the lane configuration
LANE_BENCH_ONLY = {"ifec_lane_tb.sv"}


def lane_units():
    every = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    fixed = set(COMMON + TOP_ONLY + ["rtl/ifec_lane.sv"])
    return [name for name in every if name not in fixed]


def bench_files():
    names = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*.sv")
                   if path.name not in LANE_BENCH_ONLY)
    packages = [name for name in names if name.endswith("_pkg.sv")]
    return packages + [name for name in names if name not in packages]


def bench_runs():
    lines = BENCH_RUNS_FILE.read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.startswith("#")]


def present(names):
    return [name for name in names if (ROOT / name).exists()]


def main():
    lane_rtl = COMMON + lane_units() + ["rtl/ifec_lane.sv"]
    top_rtl = lane_rtl + present(TOP_ONLY)
    lineage = {"kind": "own", "documents": [
        "200G/lane PAM4: Error Profile Error Propagation and Error Correction Considerations, "
        "Part 2: Effects of precoding and Inner FEC code"]}
    bench = {"top": "ifec_top_tb", "inc": [], "data": ["tests/cases"], "seconds": 40,
             "plusargs": bench_runs(), "timescale": "1ns/1ps"}

    lane = {
        "top": "ifec_lane",
        "files": lane_rtl,
        "inc": [],
        "clocks": [
            {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
            {"port": "clk_hrx", "period_ns": 0.9412, "target_ns": 0.9412},
            {"port": "clk_lrx", "period_ns": 0.8888, "target_ns": 0.8888},
            {"port": "clk_htx", "period_ns": 0.9411, "target_ns": 0.9411},
        ],
        "reset": {"port": "rst_core_n", "active": "low", "sync": False},
        "more_resets": [{"port": name, "active": "low", "sync": False}
                        for name in ("rst_hrx_n", "rst_lrx_n", "rst_htx_n")],
        "bench": dict(bench, files=present(TOP_ONLY) + SRAM_MODELS + bench_files(),
                      instance="dut.u_lane0"),
        "spec": "doc/specification.rst",
        "model": "model/ifec_model.py",
        "macros": [],
        "platform": "asap7",
        "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/ifec_lane_func.sdc"]},
        "goal": None,
        "lineage": lineage,
    }

    top_clocks = [{"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
                  {"port": "clk_cfg", "period_ns": 1.7778, "target_ns": 1.7778}]
    for lane_index in range(8):
        top_clocks.append({"port": f"clk_hrx[{lane_index}]", "period_ns": 0.9412, "target_ns": 0.9412})
        top_clocks.append({"port": f"clk_lrx[{lane_index}]", "period_ns": 0.8888, "target_ns": 0.8888})
        top_clocks.append({"port": f"clk_htx[{lane_index}]", "period_ns": 0.9411, "target_ns": 0.9411})
    top = {
        "top": "ifec_top",
        "files": top_rtl,
        "inc": [],
        "clocks": top_clocks,
        "reset": {"port": "rst_core_n", "active": "low", "sync": False},
        "more_resets": [{"port": name, "active": "low", "sync": False}
                        for name in ("rst_cfg_n", "rst_hrx_n", "rst_lrx_n", "rst_htx_n")],
        "bench": dict(bench, files=bench_files()),
        "spec": "doc/specification.rst",
        "model": "model/ifec_model.py",
        "macros": ["ifec_lane", "fakeregfile_64x64", "fakeregfile_128x64"],
        "platform": "asap7",
        "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/ifec_top_func.sdc"]},
        "goal": None,
        "lineage": lineage,
    }

    for name, content in (("ifec_lane", lane), ("ifec_top", top)):
        path = ROOT / "designs" / f"{name}.json"
        path.write_text(json.dumps(content, indent=2) + "\n")
        print(f"wrote {path.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
