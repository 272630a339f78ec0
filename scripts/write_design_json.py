#!/usr/bin/env python3
# ============================================================================
# write_design_json.py : design descriptions of both levels for signoff
# ============================================================================

import glob
import json
import sys

RUNS = [
    "+test=workload",
    "+test=core_reset",
    "+test=ring_reset",
    "+test=backpressure",
    "+test=queue_full",
    "+test=burst21",
    "+test=config",
    "+test=row_turns",
    "+test=mixed21",
    "+test=edges",
    "+test=group_turn",
    "+test=config_hold",
]

BENCH_FILES = ["tb/fex_bench_probe.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/fex_tb.sv"]

CLOCKS = [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
]

LINEAGE = {
    "kind": "own",
    "documents": [
        "A 470mV 2.7mW Feature Extraction-Accelerator for Micro-Autonomous "
        "Vehicle Navigation in 28nm CMOS (ISSCC 2015, paper 9.7)"
    ],
}


def sources(folder):
    return sorted(glob.glob(f"rtl/{folder}/*.sv"))


def bench(files, instance=None):
    entry = {
        "top": "fex_tb",
        "files": files + BENCH_FILES,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": RUNS,
    }
    if instance:
        entry["instance"] = instance
    return entry


common = sources("common")
stripe = sources("stripe")
top = sources("top")

top_design = {
    "top": "fex_top",
    "files": common + stripe + top,
    "inc": [],
    "clocks": CLOCKS,
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": bench([]),
    "spec": "doc/specification.rst",
    "model": "model/fex_model.py",
    "macros": ["fakeram_256x64", "fakeram7_256x256", "fex_stripe"],
    "platform": "asap7",
    "flow": {"config": "flow/top/config.mk", "sdc": ["flow/constraints/fex_top.func.sdc"]},
    "goal": None,
    "lineage": LINEAGE,
}

stripe_design = {
    "top": "fex_stripe",
    "files": common + stripe,
    "inc": [],
    "clocks": CLOCKS,
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": True}],
    "bench": bench(top, instance="dut.u_stripe0"),
    "spec": "doc/specification.rst",
    "model": "model/fex_model.py",
    "macros": ["fakeram_256x64"],
    "platform": "asap7",
    "flow": {"config": "flow/stripe/config.mk", "sdc": ["flow/constraints/fex_stripe.func.sdc"]},
    "goal": None,
    "lineage": LINEAGE,
}

targets = {"design.json": top_design, "designs/fex_stripe.json": stripe_design}
check = "--check" in sys.argv
stale = []
for path, content in targets.items():
    text = json.dumps(content, indent=1) + "\n"
    if check:
        with open(path) as handle:
            if handle.read() != text:
                stale.append(path)
    else:
        with open(path, "w") as handle:
            handle.write(text)

if stale:
    print("stale: " + " ".join(stale) + " (run scripts/write_design_json.py)")
    sys.exit(1)
