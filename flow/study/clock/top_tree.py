#!/usr/bin/env python3
# wcs_top clock: spine, partition branches and the delay in front of the top's own registers, timed flat with the partitions

import json
import os
import statistics
import sys

import floorplan
import partition_tree
from clocknet import RESULTS, WORK, Design, cell, run_sta, write_lines
from trees import Tree, build_h, build_leaves, build_trunk, net_lengths
from wire_rc import models

PARTITION_OPTION = "h4_slvt"
TOP_LEAF_DRIVERS = 253
CHAIN_PITCH = 5.0


def top_levels(vt):
    return [
        ("head", cell("BUFx16f", vt), "quad", "h"),
        ("quad", cell("BUFx16f", vt), "wide", "h"),
        ("tap", cell("BUFx16f", vt), "wide", "h"),
    ]


def build(variant):
    plan = floorplan.top()
    option = partition_tree.OPTIONS[variant.get("partition", PARTITION_OPTION)]
    vt = option.get("vt", "L")
    design = Design("wcs_top_clock")
    top = Tree(design)
    middle_bottom, middle_top = plan["middle"]
    part_w, part_h = plan["partition_size"]
    strip = plan["strip"]

    # Partition clock pins, all on one vertical line
    part_design, part_tree, _ = partition_tree.build(option)
    pin_x = strip + part_design.ports["clk"][0]
    pins = {}
    for simd, (x, y, orientation) in plan["partitions"].items():
        north_face = y + part_h if orientation == "R0" else y
        pins[simd] = (pin_x, north_face)
    hub = (pin_x, (middle_bottom + middle_top) / 2)

    # Spine from the clk entry to the hub
    if variant["entry"] == "west":
        design.port("clk", 0.0, hub[1])
        spine = [(strip / 2, hub[1]), ((strip / 2 + hub[0] - 3.0) / 2, hub[1]), (hub[0] - 3.0, hub[1])]
        spine_class = "trunk"
    else:
        # Today's entry: the north face, a buffer in the channel between
        # u_vrf3 and u_vrf2, one at the middle region's north edge and one
        # every 75 um on to the hub
        top_y = plan["die"][1]
        design.port("clk", hub[0], top_y)
        channel_y = pins[3][1] - plan["channel"] / 2
        edge_y = middle_top - 2.0
        spine = [(hub[0], top_y - 3.0), (hub[0], channel_y), (hub[0], edge_y)]
        y = edge_y
        while y - 75.0 > hub[1] + 1.0:
            y -= 75.0
            spine.append((hub[0], y))
        spine.append((hub[0] - 3.0, hub[1]))
        spine_class = "crossing"
    previous = ("clk", "")
    for index, (x, y) in enumerate(spine):
        name = f"spine{index}"
        top.add("spine", name, cell("BUFx16f", vt), x, y, ["A", "Y"])
        design.connect(f"{previous[0]}_net" if index else "clk", previous, [(name, "A")], spine_class)
        previous = (name, "Y")

    # Hub drivers: one for each branch and one for the top's own tree
    drivers = {}
    for index, key in enumerate(["p0", "p1", "p2", "p3", "own"]):
        name = f"hub_{key}"
        top.add("hub", name, cell("BUFx16f", vt), hub[0] + (index - 2) * 1.5, hub[1] + 2.0, ["A", "Y"])
        drivers[key] = name
    design.connect("spine_last_net", previous, [(name, "A") for name in drivers.values()], "trunk")

    # Partition branches: the hub driver's wire to the middle region's edge,
    # a repeater there, and a wire to the pin. The outer partitions' second
    # wire crosses the inner partition on wide M7; the inner ones get the same
    # length as a loop of wide M6 in the band at the middle region's edge.
    edge_run = abs(hub[1] - (middle_bottom + 2.0))
    outer_run = abs((middle_bottom + 2.0) - pins[0][1])
    partitions = {}
    part_times = {}
    for simd in range(4):
        south = simd < 2
        edge = (hub[0], middle_bottom + 2.0 if south else middle_top - 2.0)
        repeater = f"edge_p{simd}"
        top.add("branch", repeater, cell("BUFx16f", vt), edge[0], edge[1], ["A", "Y"])
        design.connect(f"hub_p{simd}_net", (drivers[f"p{simd}"], "Y"), [(repeater, "A")], "crossing",
                       edges=[("p0", "p1", edge_run, "V", "M7W")])
        prefix = f"u_vrf{simd}_"
        design.merge(part_design, prefix, dx=1000.0 * (simd + 1), dy=0.0)
        partitions[simd] = part_tree
        outer = simd in (0, 3)
        to_pin = abs(edge[1] - pins[simd][1])
        if outer:
            edges = [("p0", "w1", to_pin, "V", "M7W")]
        else:
            edges = [("p0", "w0", to_pin, "V", "M7W"), ("w0", "w1", outer_run - to_pin, "H", "M6W")]
        # The partition's own entry: 3 um of M5 from the pin to its root
        edges.append(("w1", "p1", 3.0, "V", "M5"))
        design.connect(f"edge_p{simd}_net", (repeater, "Y"), [(prefix + "root", "A")], "crossing", edges=edges)

    # Delay in front of the top's own tree
    own_root = (hub[0], hub[1])
    if variant["delay"] == "replica":
        # The same cells and wires as a partition branch: a wire as long as
        # the run to the edge, a repeater, and a wire as long as the run to an
        # outer pin with the partition's 3 um entry, plus the trim.
        top.add("replica", "replica_edge", cell("BUFx16f", vt), hub[0] + 3.0, hub[1] + 2.0, ["A", "Y"])
        design.connect("hub_own_net", (drivers["own"], "Y"), [("replica_edge", "A")], "crossing",
                       edges=[("p0", "p1", edge_run, "V", "M7W")])
        feed = ("replica_edge", "Y")
        feed_edges = [("p0", "w1", outer_run + variant.get("trim", 0.0), "V", "M7W"),
                      ("w1", "p1", 3.0, "V", "M5")]
    else:
        feed = (drivers["own"], "Y")
        for index in range(variant["chain"]):
            name = f"chain{index}"
            top.add("chain", name, cell("BUFx6f"), hub[0] + CHAIN_PITCH * (index + 1), hub[1], ["A", "Y"])
            design.connect(f"{feed[0]}_net", feed, [(name, "A")], "trunk",
                           edges=[("p0", "p1", CHAIN_PITCH, "H")])
            feed = (name, "Y")
        feed_edges = [("p0", "p1", CHAIN_PITCH, "H")]

    # The top's own tree. A store SRAM's leaf is a BUFx4f, whose stage
    # matches a gate copy's with its registers (leaf_stage.py); a BUFx12f
    # there clocks the SRAMs about 25 ps early.
    region = plan["region"]
    build_leaves(top, region, TOP_LEAF_DRIVERS, plan["sram_pins"], "top_", sram_buffer="BUFx4f")
    if variant.get("own", "h") == "h":
        # The partition's stages over the middle region; its first two
        # levels run vertically on wide M7, the top's own vertical layer.
        build_h(top, region, top.leaves, top_levels(vt), region.snap(own_root), "top_", cell("BUFx24", vt),
                wide_layers={"H": "M6W", "V": "M7W"}, wide_depths=(0, 1))
        own_input = "top_root"
    else:
        # Today's register tree: taps and a binary trunk of BUFx12f
        trunk, taps, depth = build_trunk(top, region, top.leaves, "top_")
        own_input = trunk["name"]
    design.connect(f"{feed[0]}_net", feed, [(own_input, "A")], "trunk", edges=feed_edges)
    spine_runs = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(spine, spine[1:])]
    return design, top, partitions, {"hub": hub, "pins": pins, "edge_run": edge_run, "outer_run": outer_run,
                                     "spine": spine, "spine_runs": spine_runs, "own_input": own_input}


def measure(design, top, partitions, model, tag, own_input):
    reach = {}
    for level in top.levels:
        lengths = [max(net_lengths(design, name)[0]) for name in top.cells[level] if net_lengths(design, name)[0]]
        reach[level] = (statistics.mean(lengths), max(lengths)) if lengths else (0.0, 0.0)
    pins = ["clk"] + top.tree_pins()
    for simd, tree in partitions.items():
        prefix = f"u_vrf{simd}_"
        pins += [prefix + pin for pin in tree.tree_pins()]
    result = {"reach": reach}
    for corner in ("SS", "FF"):
        times = run_sta(design, model, corner, pins, tag)
        base = times["clk"][0]

        def at(pin):
            return times[pin][0] - base

        groups = {}
        for simd, tree in partitions.items():
            prefix = f"u_vrf{simd}_"
            groups[f"u_vrf{simd} registers"] = [at(prefix + p) for p in tree.registers]
            groups[f"u_vrf{simd} port registers"] = [at(prefix + p) for p in tree.port_registers]
            groups[f"u_vrf{simd} pin"] = [at(prefix + "root/A")]
        groups["top registers"] = [at(p) for p in top.registers]
        groups["store SRAMs"] = [at(p) for p in top.srams]
        core = [t for simd in partitions for t in groups[f"u_vrf{simd} registers"]] + groups["top registers"]
        core_mean = statistics.mean(core)
        row = {"core_mean": core_mean, "core_count": len(core), "groups": {}}
        for name, values in groups.items():
            row["groups"][name] = {"mean": statistics.mean(values), "min": min(values), "max": max(values),
                                   "low": min(values) - core_mean, "high": max(values) - core_mean}
        all_pins = [p for p in pins if p != "clk"]
        worst = max(all_pins, key=lambda p: times[p][1])
        row["worst_slew"] = (times[worst][1], worst)
        top_tree_pins = ["hub_own/A"] + [p for p in top.tree_pins()]
        row["top_tree_slew"] = max(times[p][1] for p in top_tree_pins)
        row["hub"] = at("hub_own/A")
        row["own_root"] = at(f"{own_input}/A")
        row["top_mean"] = statistics.mean(groups["top registers"])
        row["partition_mean"] = statistics.mean(core[:-len(groups["top registers"])])
        row["pin_mean"] = statistics.mean(groups[f"u_vrf{simd} pin"][0] for simd in partitions)
        row["pins"] = {}
        for pin in ["spine0/A", "spine1/A", "spine2/A", "spine3/A", "spine4/A", "spine5/A", "hub_p0/A", "hub_p1/A",
                    "hub_own/A", "edge_p0/A", "edge_p1/A", "replica_edge/A", "chain0/A", f"{own_input}/A",
                    "u_vrf0_root/A", "u_vrf1_root/A"]:
            if pin in times:
                row["pins"][pin] = at(pin)
        row["levels"] = {}
        for level in top.levels:
            names = top.cells[level]
            row["levels"][level] = {"arrival": statistics.mean(at(top.inputs[n]) for n in names),
                                    "slew": max(times[top.inputs[n]][1] for n in names), "count": len(names),
                                    "cells": sorted(set(design.cells[n] for n in names))}
        for level in partitions[0].levels:
            names = partitions[0].cells[level]
            row["levels"]["u_vrf0 " + level] = {
                "arrival": statistics.mean(at("u_vrf0_" + partitions[0].inputs[n]) for n in names),
                "slew": max(times["u_vrf0_" + partitions[0].inputs[n]][1] for n in names), "count": len(names),
                "cells": sorted(set(design.cells["u_vrf0_" + n] for n in names))}
        result[corner] = row
    return result


def describe(name, variant, facts, result):
    delay = (f"replica, trim {variant.get('trim', 0.0):.1f} um" if variant["delay"] == "replica"
             else f"{variant['chain']} BUFx6f")
    lines = [f"{name}: partitions {variant.get('partition', PARTITION_OPTION)}, entry {variant['entry']},"
             f" delay {delay}, own tree {variant.get('own', 'h')}"]
    pins = " ".join(f"u_vrf{simd} ({x:.2f}, {y:.2f})" for simd, (x, y) in sorted(facts["pins"].items()))
    lines.append(f"  hub ({facts['hub'][0]:.2f}, {facts['hub'][1]:.2f}), partition pins {pins}, hub to the"
                 f" middle region's edge {facts['edge_run']:.1f} um, edge to the outer pins {facts['outer_run']:.1f} um,"
                 f" spine runs {', '.join(f'{run:.1f}' for run in facts['spine_runs'])} um")
    for corner in ("SS", "FF"):
        row = result[corner]
        lines.append(f"  {corner}: core mean {row['core_mean']:.1f} ({row['core_count']} registers), hub {row['hub']:.1f},"
                     f" partition pins {row['pin_mean']:.1f}, own root {row['own_root']:.1f},"
                     f" partition registers {row['partition_mean']:.1f}, top registers {row['top_mean']:.1f},"
                     f" top - partitions {row['top_mean'] - row['partition_mean']:+.1f}")
        for group, values in row["groups"].items():
            if group.endswith("pin"):
                continue
            lines.append(f"      {group:24} mean {values['mean']:6.1f}  from core mean {values['low']:+6.1f} .. {values['high']:+6.1f}")
        lines.append(f"      worst tree slew {row['worst_slew'][0]:.1f} ({row['worst_slew'][1]}), top tree {row['top_tree_slew']:.1f}")
    return lines


def run(name, variant, model, lines, saved):
    design, top, partitions, facts = build(variant)
    result = measure(design, top, partitions, model, f"top_{name}", facts["own_input"])
    lines += describe(name, variant, facts, result)
    lines.append("")
    saved[name] = {"variant": variant, "result": result, "facts": facts}
    return result


def offset(result, corner):
    row = result[corner]
    return row["top_mean"] - row["partition_mean"]


def tune(name, variant, key, low, high, lines, saved, model, integer=False):
    # Two settings measure the step; the setting that balances SS is run,
    # and for a chain also the one with the smallest worse-corner offset.
    first = run(f"{name}_{low}", dict(variant, **{key: low}), model, lines, saved)
    second = run(f"{name}_{high}", dict(variant, **{key: high}), model, lines, saved)
    steps = {c: (offset(second, c) - offset(first, c)) / (high - low) for c in ("SS", "FF")}
    balance = low - offset(first, "SS") / steps["SS"]
    balance = round(balance) if integer else round(balance, 1)
    lines.append(f"{name}: step {steps['SS']:.3f} at SS and {steps['FF']:.3f} at FF a unit of {key};"
                 f" {balance} balances SS")
    settings = [balance]
    if integer:
        worst = min(range(0, 41), key=lambda n: max(abs(offset(first, c) + (n - low) * steps[c])
                                                   for c in ("SS", "FF")))
        lines.append(f"{name}: {worst} gives the smallest worse-corner offset")
        if worst != balance:
            settings.append(worst)
    lines.append("")
    for setting in settings:
        run(f"{name}_{setting}", dict(variant, **{key: setting}), model, lines, saved)
    return balance, [f"{name}_{setting}" for setting in settings]


def main():
    model_name = os.environ.get("STUDY_WIRES", "setrc")
    model = models()[0][model_name]
    lines = [f"wcs_top clock (top_tree.py), partitions {PARTITION_OPTION}, wire model {model_name},"
             " late derate 1.05, arrivals from the top's clk port (ps)", ""]
    saved = {}
    trim, replica = tune("replica", {"entry": "west", "delay": "replica"}, "trim", 0.0, -40.0, lines, saved, model)
    _, branch_chain = tune("branch_chain", {"entry": "west", "delay": "chain"}, "chain", 0, 4, lines, saved, model,
                           integer=True)
    run("binary_own_tree", {"entry": "west", "delay": "chain", "own": "trunk", "chain": 0}, model, lines, saved)
    _, today = tune("today", {"entry": "north", "delay": "chain", "own": "trunk", "partition": "present"}, "chain",
                    8, 16, lines, saved, model, integer=True)
    run("replica_north", {"entry": "north", "delay": "replica", "trim": trim}, model, lines, saved)
    saved["chosen"] = replica + branch_chain + ["binary_own_tree"] + today + ["replica_north"]
    suffix = "" if model_name == "setrc" else f"_{model_name}"
    write_lines(os.path.join(RESULTS, f"top_tree{suffix}.txt"), lines)
    with open(os.path.join(WORK, f"top_tree{suffix}.json"), "w") as out:
        json.dump(saved, out, indent=1)


if __name__ == "__main__":
    sys.exit(main())
