#!/usr/bin/env python3
# wcs_vrf clock tree options timed on the floorplan: the present binary trunk and four-way H-trees

import json
import os
import statistics
import sys

import floorplan
from clocknet import RESULTS, WORK, Design, cell, run_sta, write_lines
from trees import Tree, build_h, build_leaves, build_present, net_lengths
from wire_rc import models

LEAF_DRIVERS = 839


def h_levels(vt, rib=False, split="quad"):
    levels = [("head", cell("BUFx16f", vt), "strips", "h")]
    if rib:
        levels.append(("rib", cell("BUFx16f", vt), "single", "h"))
    levels += [
        ("quad", cell("BUFx16f", vt), split, "h"),
        ("tap", cell("BUFx16f", vt), split, "h"),
    ]
    return levels


OPTIONS = {
    "present": {"kind": "present", "gate": "ICGx4"},
    "h4": {"kind": "h", "vt": "L", "gate": "ICGx4", "split": "wide", "wide": (0, 1)},
    "h4_slvt": {"kind": "h", "vt": "SL", "gate": "ICGx4", "split": "wide", "wide": (0, 1)},
    "h4_slvt_matched": {"kind": "h", "vt": "SL", "gate": "ICGx4", "split": "wide", "wide": (0, 1),
                        "match": ("quad", "tap")},
    "h4_rib": {"kind": "h", "vt": "L", "gate": "ICGx4", "split": "wide", "rib": True},
    "h4_slvt_icgx8": {"kind": "h", "vt": "SL", "gate": "ICGx8DC", "split": "wide", "wide": (0, 1)},
}


def build(option):
    plan = floorplan.partition()
    region = plan["region"]
    halo = plan["halo"]
    west = plan["west_edge"] - halo
    east = plan["east_edge"] + halo
    north = plan["row"][1] + halo

    # Port registers: the I registers (west of the bank row), the O registers
    # (east of it) and the swap entries (the band north of it)
    def port_test(x, y):
        return x < west or x > east or y > north

    design = Design("wcs_vrf_clock")
    tree = Tree(design)
    pitch = build_leaves(tree, region, LEAF_DRIVERS, plan["sram_pins"], "", gate=option["gate"],
                         port_test=port_test)
    die_height = plan["die"][1]
    facts = {"leaf_pitch": pitch, "leaf_drivers": len(tree.leaves)}
    if option["kind"] == "present":
        taps, repeaters, run = build_present(tree, region, tree.leaves, (0.0, die_height), "")
        facts.update({"taps": taps, "repeaters": repeaters, "root_run": run, "depth": 1 + repeaters + 7 + 2})
    else:
        # The pin sits on the axis of the four bank channels, and the first
        # level stands at the channels' north ends.
        pin_x = sum(plan["channels"]) / 4
        design.port("clk", pin_x, die_height)
        # The root net runs at twice the width and spacing of M6, in the
        # north band.
        build_h(tree, region, tree.leaves, h_levels(option["vt"], option.get("rib", False),
                                                      option.get("split", "quad")),
                (pin_x, die_height - 3.0), "", cell("BUFx24", option["vt"]), head_y=north + 1.5,
                wide_layers={"H": "M6W", "V": "M5W"}, wide_depths=option.get("wide", (0,)),
                match=option.get("match", ()))
        design.connect("clk", ("clk", ""), [("root", "A")], "trunk")
        facts["heads"] = " ".join(f"({design.places[name][0]:.1f}, {design.places[name][1]:.1f})"
                                  for name in tree.cells["head"])
        facts.update({"pin_x": pin_x, "depth": 2 + len(h_levels(option["vt"], option.get("rib", False)))})
    return design, tree, facts


def level_order(tree, times):
    order = sorted(tree.levels, key=lambda level: statistics.mean(times[tree.inputs[n]][0]
                                                                   for n in tree.cells[level]))
    return order


def net_layers(design, model, name):
    for net in design.nets:
        if net.driver[0] == name:
            found = set()
            for edge in design.edges_of(net):
                found.add(edge[4] if len(edge) > 4 else
                          (net.layers.get(edge[3]) or model.layer(net.net_class, edge[3])))
            return found
    return set()


def summary(tree, design, times_by_corner, model):
    result = {"corners": {}, "levels": []}
    for corner, times in times_by_corner.items():
        base = times["clk"][0]
        registers = [times[pin][0] - base for pin in tree.registers]
        ports = [times[pin][0] - base for pin in tree.port_registers]
        srams = [times[pin][0] - base for pin in tree.srams]
        port_mean = statistics.mean(ports)
        tree_pins = tree.tree_pins()
        worst = max(tree_pins, key=lambda pin: times[pin][1])
        result["corners"][corner] = {
            "mean": statistics.mean(registers), "min": min(registers), "max": max(registers),
            "port_mean": port_mean, "port_spread": max(abs(t - port_mean) for t in ports),
            "port_count": len(ports), "register_count": len(registers),
            "sram_min": min(srams), "sram_max": max(srams),
            "worst_slew": times[worst][1], "worst_slew_pin": worst,
            "register_slew": max(times[pin][1] for pin in tree.registers),
        }
    slow = times_by_corner["SS"]
    order = level_order(tree, slow)
    for index, level in enumerate(order):
        names = tree.cells[level]
        row = {"level": level, "count": len(names), "cells": sorted(set(design.cells[n] for n in names))}
        reaches, wires = [], []
        for name in names:
            lengths, wire = net_lengths(design, name)
            if lengths:
                reaches.append(max(lengths))
                wires.append(wire)
        row["reach_mean"] = statistics.mean(reaches) if reaches else 0.0
        row["reach_max"] = max(reaches) if reaches else 0.0
        row["wire_mean"] = statistics.mean(wires) if wires else 0.0
        layers = set()
        for name in names:
            layers |= net_layers(design, model, name)
        row["layers"] = sorted(layers)
        for corner, times in times_by_corner.items():
            base = times["clk"][0]
            here = [times[tree.inputs[n]][0] - base for n in names]
            if index + 1 < len(order):
                nxt = [times[tree.inputs[n]][0] - base for n in tree.cells[order[index + 1]]]
            else:
                nxt = [times[pin][0] - base for pin in tree.registers]
            row[corner] = {"arrival": statistics.mean(here), "delay": statistics.mean(nxt) - statistics.mean(here),
                           "slew": max(times[tree.inputs[n]][1] for n in names)}
        result["levels"].append(row)
    return result


def report(name, facts, result):
    lines = [f"option {name}: " + ", ".join(f"{k} {v:.1f}" if isinstance(v, float) else f"{k} {v}"
                                             for k, v in facts.items())]
    lines.append(f"  {'level':10} {'count':>5} {'cell':22} {'reach':>11} {'net wire':>8} "
                 f"{'SS at':>6} {'SS dly':>6} {'FF dly':>6} {'SS slew':>7} {'FF slew':>7}")
    for row in result["levels"]:
        lines.append(f"  {row['level']:10} {row['count']:5d} {'/'.join(c.replace('_ASAP7_75t', '') for c in row['cells'])[:22]:22} "
                     f"{row['reach_mean']:5.1f}/{row['reach_max']:5.1f} {row['wire_mean']:8.1f} "
                     f"{row['SS']['arrival']:6.1f} {row['SS']['delay']:6.1f} {row['FF']['delay']:6.1f} "
                     f"{row['SS']['slew']:7.1f} {row['FF']['slew']:7.1f}")
    for corner, c in result["corners"].items():
        lines.append(f"  {corner}: registers {c['register_count']} min {c['min']:.1f} mean {c['mean']:.1f} "
                     f"max {c['max']:.1f} skew {c['max'] - c['min']:.1f}; port registers {c['port_count']} "
                     f"mean {c['port_mean']:.1f} within {c['port_spread']:.1f}; SRAM {c['sram_min']:.1f} to "
                     f"{c['sram_max']:.1f}; worst tree slew {c['worst_slew']:.1f} ({c['worst_slew_pin']}), "
                     f"register pins {c['register_slew']:.1f}")
    ss, ff = result["corners"]["SS"], result["corners"]["FF"]
    lines.append(f"  FF/SS of the mean insertion {ff['mean'] / ss['mean']:.3f}")
    return lines


def main(names):
    model_name = os.environ.get("STUDY_WIRES", "setrc")
    model = models()[0][model_name]
    lines = [f"wcs_vrf clock options (partition_tree.py), wire model {model_name}, late derate 1.05,"
             " insertion from the clk port as the clock report counts it (ps, um)", ""]
    saved = {}
    for name in names:
        option = OPTIONS[name]
        design, tree, facts = build(option)
        pins = ["clk"] + tree.tree_pins()
        times = {corner: run_sta(design, model, corner, pins, f"vrf_{name}") for corner in ("SS", "FF")}
        result = summary(tree, design, times, model)
        typical = run_sta(design, model, "TT", tree.registers, f"vrf_{name}")
        result["corners"]["SS"]["register_slew_tt"] = max(typical[pin][1] for pin in tree.registers)
        lines += report(name, facts, result)
        lines.append(f"  TT: register pins {result['corners']['SS']['register_slew_tt']:.1f}")
        lines.append("")
        saved[name] = {"facts": facts, "result": result}
    suffix = "" if model_name == "setrc" else f"_{model_name}"
    write_lines(os.path.join(RESULTS, f"partition_tree{suffix}.txt"), lines)
    with open(os.path.join(WORK, f"partition_tree{suffix}.json"), "w") as out:
        json.dump(saved, out, indent=1)


if __name__ == "__main__":
    main(sys.argv[1:] or list(OPTIONS))
