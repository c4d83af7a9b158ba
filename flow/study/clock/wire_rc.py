#!/usr/bin/env python3
# Wire resistance and capacitance per um for the clock layers, from the kit's setRC.tcl and extraction rules

import os
import re

from clocknet import PLATFORM, RESULTS, WireModel, via_stacks, write_lines

SET_RC = os.path.join(PLATFORM, "setRC.tcl")
RULES = os.path.join(PLATFORM, "rcx_patterns.rules")

# Minimum spacing by layer, from the technology LEF
MIN_SPACING = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}

# Clock-net average of partition route 4, extracted (runs/wcs_vrf-cts-explore-2.rst)
EXTRACTED_LEAF = (0.0485, 0.336)


def read_set_rc():
    layers = {}
    vias = {}
    for line in open(SET_RC):
        match = re.match(r"set_wire_rc -clock -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers["clock estimate"] = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"set_layer_rc -via (V\d+) -resistance (\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2))
    return layers, vias


def read_rules():
    tables = {}
    name = None
    rows = []
    for line in open(RULES):
        line = line.strip()
        if line.startswith("Metal "):
            name = line
            rows = []
        elif line.startswith("DIST count"):
            rows = []
        elif line == "END DIST":
            if name is not None:
                tables[name] = rows
            name = None
        elif name is not None and line and line[0].isdigit():
            rows.append([float(value) for value in line.split()])
    return tables


def interpolate(rows, spacing):
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return [a + share * (b - a) for a, b in zip(low, high)]
    return rows[-1] if spacing > rows[-1][0] else rows[0]


def rules_layer(tables, level, spacing_scale=1.0):
    # A rule line holds spacing, coupling to one neighbour and the ground
    # term of one side, in pF/um. A wire with a neighbour on each side at the
    # same spacing therefore carries 2 (cc + fr).
    layer = f"M{level}"
    resistance = tables[f"Metal {level} RESOVER 0"][0][3]
    rows = tables[f"Metal {level} OVER {level - 1} UNDER {level + 1}"]
    spacing = MIN_SPACING[layer] * spacing_scale
    _, cc, fr, _ = interpolate(rows, spacing)
    dense = 2000.0 * (cc + fr)
    _, cc_far, fr_far, _ = rows[-1]
    isolated = 2000.0 * (cc_far + fr_far)
    return resistance, dense, isolated


def models():
    set_rc, vias = read_set_rc()
    tables = read_rules()
    rules = {f"M{level}": rules_layer(tables, level) for level in range(2, 8)}
    stacks = via_stacks(vias)

    layers = {"LEAF": EXTRACTED_LEAF}
    for layer in ("M5", "M6", "M7"):
        resistance, dense, _ = rules[layer]
        layers[layer] = (resistance, dense)
        # Twice the width and spacing: half the resistance. The rules hold one
        # width, so the capacitance is kept at the single-width dense value,
        # which bounds it from above.
        layers[layer + "W"] = (resistance / 2, dense)
    classes = {
        "leaf": {"H": "LEAF", "V": "LEAF"},
        "trunk": {"H": "M6", "V": "M5"},
        "crossing": {"H": "M6", "V": "M7W"},
    }
    dense = WireModel(layers, stacks, classes)

    layers = dict(layers)
    for layer in ("M5", "M6", "M7"):
        layers[layer] = set_rc[layer]
        layers[layer + "W"] = (set_rc[layer][0] / 2, set_rc[layer][1])
    platform = WireModel(layers, stacks, classes)
    return {"dense": dense, "setrc": platform}, set_rc, rules, vias, stacks


def main():
    wire_models, set_rc, rules, vias, stacks = models()
    lines = ["Wire RC per um (wire_rc.py)", ""]
    lines.append(f"{'layer':6} {'setRC R':>9} {'setRC C':>9} {'rules R':>9} {'dense C':>9} {'isolated C':>11}")
    lines.append(f"{'':6} {'ohm/um':>9} {'fF/um':>9} {'ohm/um':>9} {'fF/um':>9} {'fF/um':>11}")
    for level in range(2, 8):
        layer = f"M{level}"
        resistance, dense, isolated = rules[layer]
        lines.append(f"{layer:6} {1000 * set_rc[layer][0]:9.1f} {set_rc[layer][1]:9.3f} "
                     f"{1000 * resistance:9.1f} {dense:9.3f} {isolated:11.3f}")
    lines.append("")
    lines.append("Via stacks from an M1 pin (ohm, one cut a level, setRC.tcl): " +
                 ", ".join(f"{layer} {1000 * stacks[layer]:.1f}" for layer in ("M2", "M3", "M5", "M6", "M7")))
    lines.append("")
    lines.append("Values used (ohm/um, fF/um):")
    for name, model in wire_models.items():
        used = ", ".join(f"{layer} {1000 * r:.1f} / {c:.3f}" for layer, (r, c) in sorted(model.layers.items()))
        lines.append(f"  {name}: {used}")
    lines.append("")
    resistance, capacitance = set_rc["clock estimate"]
    lines.append(f"Platform clock estimate (set_wire_rc -clock in setRC.tcl): {1000 * resistance:.1f} ohm/um, "
                 f"{capacitance:.3f} fF/um")
    write_lines(os.path.join(RESULTS, "wire_rc.txt"), lines)


if __name__ == "__main__":
    main()
