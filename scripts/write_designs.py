#!/usr/bin/env python3
"""Writes design.json (cqd_top) and designs/cqd_lane.json, designs/cqd_bank.json.

The file lists follow the RTL folders, so they are generated; run this after
adding or removing an RTL or bench file and commit its output with it.
"""
import glob
import json
import os

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)


def sources(folder):
    return sorted(glob.glob(f"rtl/{folder}/*.sv"))


package = ["rtl/cqd_pkg.sv"]
common = sources("common")
lane = sources("lane")
bank = sources("bank")
top = sources("top")
models = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv",
          "tb/models/fakeregfile_32x46.sv", "tb/models/fakeram_256x64.sv"]
bench_files = ["tb/cqd_ref_pkg.sv"] + sorted(
    f for f in glob.glob("tb/cqd_tb*.sv") if f != "tb/cqd_tb.sv") + ["tb/cqd_tb.sv"]
plusargs = [
    "+test=workload",
    "+test=latency",
    "+test=move",
    "+test=full",
    "+test=backpressure",
    "+test=registers +reg_period_ns=1",
    "+test=reset_core +reg_period_ns=1",
    "+test=reset_ring",
    "+test=reset_both +seed=7",
    "+test=mbist",
    "+test=mixed +seed=2",
    "+test=sweep +reg_period_ns=1",
]
clocks = [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0},
]
macros = ["fakeregfile_128x64", "fakeregfile_32x46", "fakeram_256x64"]


def design(top_name, files, reset, more_resets, bench, sdc, macro_names):
    return {
        "top": top_name,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "more_resets": more_resets,
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "tb/cqd_ref_pkg.sv",
        "macros": macro_names,
        "platform": "asap7",
        "flow": {"config": "tools/layout.mk", "sdc": sdc},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def sync_reset(port):
    return {"port": port, "active": "low", "sync": True}


bench_top = {"top": "cqd_tb", "files": models + bench_files, "inc": [],
             "data": [], "seconds": 40, "plusargs": plusargs}
top_design = design(
    "cqd_top", package + common + lane + bank + top,
    {"port": "rst_n", "active": "low", "sync": False},
    [{"port": "reg_rst_n", "active": "low", "sync": False}],
    bench_top, ["constraints/cqd_top/func.sdc"], macros + ["cqd_lane", "cqd_bank"])

partition_resets = [sync_reset("mbist_rst_n"), sync_reset("reg_rst_n"), sync_reset("reg_core_rst_n")]
for name, own, instance, macro_names in (
        ("cqd_lane", lane, "dut.u_lane0", ["fakeregfile_128x64", "fakeregfile_32x46"]),
        ("cqd_bank", bank, "dut.u_bank", ["fakeregfile_128x64", "fakeram_256x64"])):
    others = [f for f in lane + bank + top if f not in own]
    bench = dict(bench_top)
    bench["files"] = others + models + bench_files
    bench["instance"] = instance
    part = design(name, package + common + own, sync_reset("rst_n"), partition_resets,
                  bench, [f"constraints/{name}/func.sdc"], macro_names)
    os.makedirs("designs", exist_ok=True)
    with open(f"designs/{name}.json", "w") as handle:
        json.dump(part, handle, indent=2)
        handle.write("\n")

with open("design.json", "w") as handle:
    json.dump(top_design, handle, indent=2)
    handle.write("\n")
