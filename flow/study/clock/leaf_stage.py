#!/usr/bin/env python3
# Leaf driver delay and clock-pin slew for the cluster sizes of the partition, at SS, FF and TT

import os

from clocknet import RESULTS, Design, cell, run_sta, write_lines
from wire_rc import models

# Clusters as register offsets from the driver (um). The full cluster is the
# flow's limit (24 registers within 32 um of half-perimeter); the mean one has
# the partition's 8.8 registers per leaf driver (7,384 over 839) over the same
# span, because every gate copy's registers are spread across the partition.
# The tight one packs the full count within 24 um; sixteen and twelve are
# smaller counts over the full span.
CLUSTERS = {
    "full": [(-8 + 3.2 * i, -8 + 16 / 3 * j) for i in range(6) for j in range(4)],
    "mean": [(-8 + 8 * i, -8 + 8 * j) for i in range(3) for j in range(3)],
    "single": [(2.0, 0.0)],
    "tight": [(-6 + 2.4 * i, -6 + 4 * j) for i in range(6) for j in range(4)],
    "sixteen": [(-8 + 16 / 3 * i, -8 + 16 / 3 * j) for i in range(4) for j in range(4)],
    "twelve": [(-8 + 16 / 3 * i, -8 + 8 * j) for i in range(4) for j in range(3)],
}
SRAM_BUFFERS = ["BUFx12f_L", "BUFx6f_L", "BUFx4f_L", "BUFx12f_R", "BUFx6f_R", "BUFx4f_R"]
DRIVERS = {
    "ICGx4": ("ICGx4", ["CLK", "GCLK"]),
    "BUFx4f": ("BUFx4f", ["A", "Y"]),
    "BUFx6f": ("BUFx6f", ["A", "Y"]),
    "ICGx8DC": ("ICGx8DC", ["CLK", "GCLK"]),
}


def bench():
    # Each driver sits 15 um from a BUFx16f tap that also drives twelve other
    # ICGx4 inputs, so that its input edge is a tap's.
    design = Design("leaf_stage")
    cases = []
    variants = [(kind, cluster) for kind in DRIVERS for cluster in CLUSTERS]
    variants += [("SRAM", buffer) for buffer in SRAM_BUFFERS]
    for kind, cluster in variants:
        tag = f"{kind}_{cluster}"
        port = f"in_{tag}"
        design.port(port, 0.0, 0.0)
        tap = f"tap_{tag}"
        design.add(tap, cell("BUFx16f"), 0.0, 0.0, ["A", "Y"])
        design.connect(f"in_{tag}", (port, ""), [(tap, "A")], "trunk", edges=[("p0", "p1", 0.0, "H")])
        leaf = f"leaf_{tag}"
        loads = [(leaf, "CLK" if kind.startswith("ICG") else "A")]
        if kind == "SRAM":
            base, vt = cluster.split("_")
            design.add(leaf, cell(base, vt), 15.0, 0.0, ["A", "Y"])
            design.add(f"{leaf}_ram", "fakeram_256x128", 18.0, 0.0, ["clk"])
            design.connect(f"{leaf}_net", (leaf, "Y"), [(f"{leaf}_ram", "clk")], "leaf")
            sinks = [f"{leaf}_ram/clk"]
        else:
            base, pins = DRIVERS[kind]
            design.add(leaf, cell(base), 15.0, 0.0, pins)
            sinks = []
            for index, (dx, dy) in enumerate(CLUSTERS[cluster]):
                register_name = f"{leaf}_r{index}"
                design.add(register_name, cell("SDFHx1"), 15.0 + dx, dy, ["CLK"])
                sinks.append(register_name)
            design.connect(f"{leaf}_net", (leaf, pins[1]), [(name, "CLK") for name in sinks], "leaf")
            sinks = [f"{name}/CLK" for name in sinks]
        for index in range(12):
            other = f"other_{tag}_{index}"
            design.add(other, cell("ICGx4"), 15.0 * ((index % 4) - 1.5) / 1.5, -6.0 + 4.0 * (index // 4),
                       ["CLK", "GCLK"])
            loads.append((other, "CLK"))
        design.connect(f"tapnet_{tag}", (tap, "Y"), loads, "trunk")
        pin = f"{leaf}/{'CLK' if kind.startswith('ICG') else 'A'}"
        cases.append((kind, cluster, pin, sinks))
    return design, cases


def main():
    model = models()[0]["setrc"]
    design, cases = bench()
    pins = []
    for _, _, pin, sinks in cases:
        pins += [pin] + sinks
    results = {corner: run_sta(design, model, corner, pins, "leaf_stage") for corner in ("SS", "FF", "TT")}
    lines = ["Leaf stage (leaf_stage.py): driver input to register clock pins, leaf nets on M2/M3 at"
             " 48.5 ohm/um and 0.336 fF/um, late derate 1.05 (ps)", "",
             f"{'driver':7} {'cluster':9} {'regs':>4} {'SS mean':>8} {'SS max':>7} {'FF mean':>8} {'FF/SS':>6}"
             f" {'in slew SS':>10} {'pin slew SS':>11} {'pin slew TT':>11} {'pin slew FF':>11}"]
    for kind, cluster, pin, sinks in cases:
        row = {}
        for corner in ("SS", "FF", "TT"):
            start = results[corner][pin][0]
            delays = [results[corner][sink][0] - start for sink in sinks]
            row[corner] = (sum(delays) / len(delays), max(delays),
                           max(results[corner][sink][1] for sink in sinks), results[corner][pin][1])
        lines.append(f"{kind:7} {cluster:9} {len(sinks):4d} {row['SS'][0]:8.1f} {row['SS'][1]:7.1f} "
                     f"{row['FF'][0]:8.1f} {row['FF'][0] / row['SS'][0]:6.2f} {row['SS'][3]:10.1f} "
                     f"{row['SS'][2]:11.1f} {row['TT'][2]:11.1f} {row['FF'][2]:11.1f}")
    write_lines(os.path.join(RESULTS, "leaf_stage.txt"), lines)


if __name__ == "__main__":
    main()
