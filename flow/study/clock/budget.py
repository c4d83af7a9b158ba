#!/usr/bin/env python3
# Budget tables of both levels, from the saved results of partition_tree.py and top_tree.py

import json
import os

from clocknet import RESULTS, WORK, write_lines

def layers(row):
    names = ["M2/M3" if layer == "LEAF" else layer.replace("W", " wide") for layer in row["layers"]]
    return ", ".join(names)


def load(name):
    with open(os.path.join(WORK, name)) as handle:
        return json.load(handle)


def short(cells):
    return "/".join(c.replace("_ASAP7_75t", "") for c in cells)


def partition_tables(lines, saved, model):
    lines.append(f"Partition options, wire model {model} (ps)")
    lines.append(f"{'option':18} {'depth':>6} {'SS mean':>8} {'FF mean':>8} {'FF/SS':>6} {'SS skew':>8}"
                 f" {'FF skew':>8} {'ports SS':>8} {'ports FF':>8} {'slew SS':>8} {'TT pins':>8}")
    for name, entry in saved.items():
        result = entry["result"]
        ss, ff = result["corners"]["SS"], result["corners"]["FF"]
        stages = entry["facts"]["depth"]
        lines.append(f"{name:18} {stages:6d} {ss['mean']:8.1f} {ff['mean']:8.1f} {ff['mean'] / ss['mean']:6.3f}"
                     f" {ss['max'] - ss['min']:8.1f} {ff['max'] - ff['min']:8.1f} {ss['port_spread']:8.1f}"
                     f" {ff['port_spread']:8.1f} {ss['worst_slew']:8.1f} {ss.get('register_slew_tt', 0.0):8.1f}")
    lines.append("")


def partition_stages(lines, entry, name):
    result = entry["result"]
    lines.append(f"Partition stages, option {name} (mean arrival at each level's inputs; reach is the route"
                 " length from the driver to its farthest load, mean/max over the level's nets)")
    lines.append(f"{'stage':8} {'count':>5} {'cell':24} {'drives':16} {'reach um':>11} {'SS delay':>8}"
                 f" {'FF delay':>8} {'FF/SS':>6} {'SS slew':>8}")
    first = result["levels"][0]
    lines.append(f"{'port':8} {1:5d} {'BUFx2 driving cell':24} {'M5':16} {3.0:11.1f} {first['SS']['arrival']:8.1f}"
                 f" {first['FF']['arrival']:8.1f} {first['FF']['arrival'] / first['SS']['arrival']:6.2f}"
                 f" {first['SS']['slew']:8.1f}")
    for row in result["levels"]:
        reach = f"{row['reach_mean']:.0f}/{row['reach_max']:.0f}"
        lines.append(f"{row['level']:8} {row['count']:5d} {short(row['cells'])[:24]:24} {layers(row):16}"
                     f" {reach:>11} {row['SS']['delay']:8.1f} {row['FF']['delay']:8.1f}"
                     f" {row['FF']['delay'] / row['SS']['delay']:6.2f} {row['SS']['slew']:8.1f}")
    ss, ff = result["corners"]["SS"], result["corners"]["FF"]
    lines.append(f"{'total':8} {'':5} {'mean register':24} {'':16} {'':>11} {ss['mean']:8.1f} {ff['mean']:8.1f}"
                 f" {ff['mean'] / ss['mean']:6.2f}")
    lines.append("")


def top_stages(lines, entry, name):
    result = entry["result"]
    ss, ff = result["SS"], result["FF"]
    reach = result["reach"]
    facts = entry["facts"]
    lines.append(f"Top stages, variant {name} (arrival from the top's clk port at each stage's input)")
    lines.append(f"{'stage':26} {'wire to the next stage':34} {'SS at':>7} {'FF at':>7} {'SS step':>8} {'FF step':>8}")
    spine = [p for p in ("spine0/A", "spine1/A", "spine2/A", "spine3/A", "spine4/A", "spine5/A") if p in ss["pins"]]
    layer = "M6" if entry["variant"]["entry"] == "west" else "M7 wide"
    path = [(p, f"spine {k}, BUFx16f", f"{layer} {facts['spine_runs'][k]:.1f} um" if k < len(spine) - 1
             else "to the hub drivers") for k, p in enumerate(spine)]
    path.append(("hub_p0/A", "hub driver, BUFx16f", f"M7 wide {facts['edge_run']:.1f} um"))
    path.append(("edge_p0/A", "edge repeater, BUFx16f", f"M7 wide {facts['outer_run']:.1f} um + 3 um M5"))
    path.append(("u_vrf0_root/A", "u_vrf0 root", "partition"))
    rows = [(pin, label, wire, ss["pins"][pin], ff["pins"][pin]) for pin, label, wire in path]
    rows.append(("", "u_vrf0 registers (mean)", "", ss["groups"]["u_vrf0 registers"]["mean"],
                 ff["groups"]["u_vrf0 registers"]["mean"]))
    for k, (pin, label, wire, a_ss, a_ff) in enumerate(rows):
        step = ""
        if k + 1 < len(rows):
            step = f"{rows[k + 1][3] - a_ss:8.1f} {rows[k + 1][4] - a_ff:8.1f}"
        lines.append(f"{label:26} {wire:34} {a_ss:7.1f} {a_ff:7.1f} {step}")
    lines.append("")
    trim = entry["variant"].get("trim", 0.0)
    own = [("hub_own/A", "hub driver, BUFx16f", f"M7 wide {facts['edge_run']:.1f} um"),
           ("replica_edge/A", "replica repeater, BUFx16f", f"M7 wide {facts['outer_run'] + trim:.1f} um + 3 um M5"),
           ("top_root/A", "top root, BUFx24", f"M6/M7 wide, reach {reach['root'][0]:.0f} um")]
    rows = [(label, wire, ss["pins"][pin], ff["pins"][pin]) for pin, label, wire in own]
    for level, label, wire in (("head", "heads, BUFx16f", f"M6/M7 wide, reach {reach['head'][0]:.0f} um"),
                               ("quad", "quads, BUFx16f", f"M6/M5, reach {reach['quad'][0]:.0f} um"),
                               ("tap", "taps, BUFx16f", f"M6/M5, reach {reach['tap'][0]:.0f} um"),
                               ("leaf", "leaf drivers", "M2/M3")):
        rows.append((label, wire, ss["levels"][level]["arrival"], ff["levels"][level]["arrival"]))
    rows.append(("top registers (mean)", "", ss["top_mean"], ff["top_mean"]))
    for k, (label, wire, a_ss, a_ff) in enumerate(rows):
        step = ""
        if k + 1 < len(rows):
            step = f"{rows[k + 1][2] - a_ss:8.1f} {rows[k + 1][3] - a_ff:8.1f}"
        lines.append(f"{label:26} {wire:34} {a_ss:7.1f} {a_ff:7.1f} {step}")
    lines.append("")


def tracking(lines, saved, model):
    lines.append(f"Delay in front of the top's tree against the partitions, wire model {model} (ps)")
    lines.append(f"{'variant':18} {'element SS':>10} {'FF':>6} {'FF/SS':>6} {'branch SS':>9} {'FF':>6} {'FF/SS':>6}"
                 f" {'top-part SS':>11} {'FF':>6} {'window SS':>15} {'window FF':>15} {'core SS':>8} {'FF':>6}")
    for name in saved["chosen"]:
        entry = saved[name]
        result = entry["result"]
        own = entry["facts"]["own_input"] + "/A"
        row = []
        for corner in ("SS", "FF"):
            r = result[corner]
            element = r["pins"][own] - r["pins"]["hub_own/A"]
            branch = r["pins"]["u_vrf0_root/A"] - r["pins"]["hub_p0/A"]
            offset = r["top_mean"] - r["partition_mean"]
            groups = [g for k, g in r["groups"].items() if "port" in k or k in ("top registers", "store SRAMs")]
            low = min(g["low"] for g in groups)
            high = max(g["high"] for g in groups)
            row.append((element, branch, offset, low, high, r["core_mean"]))
        (e_ss, b_ss, o_ss, l_ss, h_ss, c_ss), (e_ff, b_ff, o_ff, l_ff, h_ff, c_ff) = row
        lines.append(f"{name:18} {e_ss:10.1f} {e_ff:6.1f} {e_ff / e_ss:6.3f} {b_ss:9.1f} {b_ff:6.1f} {b_ff / b_ss:6.3f}"
                     f" {o_ss:+11.1f} {o_ff:+6.1f} {l_ss:+7.1f}..{h_ss:+6.1f} {l_ff:+7.1f}..{h_ff:+6.1f}"
                     f" {c_ss:8.1f} {c_ff:6.1f}")
    lines.append("")


# Recorded figures of today's partition tree: own clock report, release run
# (README, partition clock insertion at SS)
RECORDED = {"SS": 380.8, "FF": 233.3}


def calibration(lines, saved, model):
    result = saved["present"]["result"]["corners"]
    ss, ff = result["SS"]["mean"], result["FF"]["mean"]
    lines.append(f"Today's tree rebuilt, wire model {model}: {ss:.1f} ps at SS and {ff:.1f} ps at FF against"
                 f" {RECORDED['SS']} and {RECORDED['FF']} recorded, {100 * (ss / RECORDED['SS'] - 1):+.1f}% and"
                 f" {100 * (ff / RECORDED['FF'] - 1):+.1f}%; FF/SS {ff / ss:.3f} against"
                 f" {RECORDED['FF'] / RECORDED['SS']:.3f}")


def insertion(lines, top):
    lines.append("Top insertion for the parent: mean of all core registers from the top's clk port (ps)")
    for name in top["chosen"]:
        result = top[name]["result"]
        ss, ff = result["SS"]["core_mean"], result["FF"]["core_mean"]
        lines.append(f"  {name:18} SS {ss:6.1f}  FF {ff:6.1f}  FF/SS {ff / ss:.3f}")
    first, north = top[top["chosen"][0]]["result"], top["replica_north"]["result"]
    lines.append(f"  the west entry saves {north['SS']['core_mean'] - first['SS']['core_mean']:.1f} ps at SS and"
                 f" {north['FF']['core_mean'] - first['FF']['core_mean']:.1f} ps at FF against the north entry")
    lines.append("")


def main():
    lines = ["Clock budgets (budget.py), from work/partition_tree*.json and work/top_tree*.json", ""]
    partitions = load("partition_tree.json")
    dense = load("partition_tree_dense.json")
    partition_tables(lines, partitions, "setrc")
    partition_tables(lines, dense, "dense")
    calibration(lines, partitions, "setrc")
    calibration(lines, dense, "dense")
    lines.append("")
    partition_stages(lines, partitions["h4_slvt"], "h4_slvt")
    partition_stages(lines, partitions["present"], "present")
    top = load("top_tree.json")
    top_stages(lines, top[top["chosen"][0]], top["chosen"][0])
    tracking(lines, top, "setrc")
    insertion(lines, top)
    tracking(lines, load("top_tree_dense.json"), "dense")
    write_lines(os.path.join(RESULTS, "budget.txt"), lines)


if __name__ == "__main__":
    main()
