#!/usr/bin/env python3
# Trunk stage delay and slew: a buffer driving 1, 2 or 4 branches of M5 or M6 into the next buffer

import os
import sys

from clocknet import RESULTS, Design, cell, run_sta, write_lines
from wire_rc import models

CELLS = ["BUFx12f", "BUFx16f", "BUFx24"]
THRESHOLDS = ["L", "SL"]
BRANCHES = [1, 2, 4]
LENGTHS = [30, 60, 100, 140]
REACH = list(range(20, 410, 10))
LIMIT = 100.0


def bench():
    # Three equal stages from each input: the middle one is measured, so its
    # input edge comes from a stage like itself. Each branch is a wire of its
    # own from the driver, ending at the input of a buffer like the driver.
    design = Design("stage_sweep")
    cases = []
    for base in CELLS:
        for vt in THRESHOLDS:
            master = cell(base, vt)
            for layer in ("M5", "M6"):
                for branches in BRANCHES:
                    for length in sorted(set(LENGTHS + REACH)):
                        tag = f"{base}_{vt}_{layer}_{branches}_{length}"
                        port = f"in_{tag}"
                        design.port(port, 0.0, 0.0)
                        for stage in range(3):
                            design.add(f"s{stage}_{tag}", master, 0.0, 0.0, ["A", "Y"])
                        design.connect(f"n0_{tag}", (port, ""), [(f"s0_{tag}", "A")], "trunk",
                                       edges=[("p0", "p1", 0.0, "H")])
                        for stage in range(3):
                            ends = []
                            for index in range(branches):
                                if index == 0 and stage < 2:
                                    ends.append((f"s{stage + 1}_{tag}", "A"))
                                    continue
                                end = f"e{stage}_{index}_{tag}"
                                design.add(end, master, 0.0, 0.0, ["A", "Y"])
                                ends.append((end, "A"))
                            edges = [("p0", f"p{index + 1}", float(length), "H") for index in range(branches)]
                            design.connect(f"n{stage + 1}_{tag}", (f"s{stage}_{tag}", "Y"), ends, "trunk",
                                           edges=edges, layers={"H": layer})
                        cases.append((base, vt, layer, branches, length, tag))
    return design, cases


def main():
    model_name = os.environ.get("STUDY_WIRES", "setrc")
    model = models()[0][model_name]
    design, cases = bench()
    pins = []
    for *_, tag in cases:
        pins += [f"s1_{tag}/A", f"s2_{tag}/A"]
    results = {}
    for corner in ("SS", "FF"):
        results[corner] = run_sta(design, model, corner, pins, f"stage_sweep_{model_name}")

    def stage(corner, tag):
        start = results[corner][f"s1_{tag}/A"][0]
        end, slew = results[corner][f"s2_{tag}/A"]
        return end - start, slew

    lines = [f"Trunk stage delay and slew (stage_sweep.py), wire model {model_name}, late derate 1.05",
             "delay from the buffer's input to the far end's buffer input; slew at that input (ps)", ""]
    for layer in ("M6", "M5"):
        for vt in THRESHOLDS:
            lines.append(f"{layer}, {'LVT' if vt == 'L' else 'SLVT'}")
            header = f"{'cell':8} {'br':>2} " + " ".join(f"{length:>5}um" for length in LENGTHS)
            lines.append(f"{header}   SS delay | FF delay | FF/SS | SS slew | SS reach")
            for base in CELLS:
                for branches in BRANCHES:
                    ss = [stage("SS", f"{base}_{vt}_{layer}_{branches}_{length}") for length in LENGTHS]
                    ff = [stage("FF", f"{base}_{vt}_{layer}_{branches}_{length}") for length in LENGTHS]
                    reach = 0
                    for length in REACH:
                        if stage("SS", f"{base}_{vt}_{layer}_{branches}_{length}")[1] <= LIMIT:
                            reach = length
                    lines.append(
                        f"{base:8} {branches:2} "
                        + " ".join(f"{d:7.1f}" for d, _ in ss) + " | "
                        + " ".join(f"{d:6.1f}" for d, _ in ff) + " | "
                        + " ".join(f"{f[0] / s[0]:4.2f}" for s, f in zip(ss, ff)) + " | "
                        + " ".join(f"{s:5.1f}" for _, s in ss) + f" | {reach:4d}")
            lines.append("")
    suffix = "" if model_name == "setrc" else f"_{model_name}"
    write_lines(os.path.join(RESULTS, f"stage_sweep{suffix}.txt"), lines)


if __name__ == "__main__":
    sys.exit(main())
