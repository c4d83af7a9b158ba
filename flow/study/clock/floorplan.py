#!/usr/bin/env python3
# Outlines, macro places and free regions of both levels, as the flow's floorplan scripts compute them

import math
import re

from clocknet import PLATFORM

LEF = PLATFORM + "/lef/{}.lef"


def macro_size(name):
    text = open(LEF.format(name)).read()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def clock_pin_offset(name):
    text = open(LEF.format(name)).read()
    block = text[text.index("PIN clk"):]
    x0, y0, x1, y1 = (float(v) for v in re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block).groups())
    return (x0 + x1) / 2, (y0 + y1) / 2


class Region:
    # Core box, blocked boxes and the free boxes left between them. Every
    # blockage here spans one band of y, so the free area is the bands above
    # and below it and the gaps between blockages within it.
    def __init__(self, core, blocked):
        self.core = core
        self.blocked = sorted(blocked)
        self.free = self._free()

    def _free(self):
        x0, y0, x1, y1 = self.core
        boxes = []
        rows = sorted(set((b[1], b[3]) for b in self.blocked))
        edges = [y0]
        for low, high in rows:
            edges += [low, high]
        edges.append(y1)
        for k in range(0, len(edges), 2):
            if edges[k + 1] > edges[k]:
                boxes.append((x0, edges[k], x1, edges[k + 1]))
        for low, high in rows:
            cuts = sorted((b[0], b[2]) for b in self.blocked if (b[1], b[3]) == (low, high))
            left = x0
            for a, b in cuts:
                if a > left:
                    boxes.append((left, low, a, high))
                left = max(left, b)
            if x1 > left:
                boxes.append((left, low, x1, high))
        # Gaps that the halos close leave slivers under 1 um; no cell fits there.
        return [b for b in boxes if b[2] - b[0] >= 1.0 and b[3] - b[1] >= 1.0]

    def snap(self, point):
        # Nearest free point
        x, y = point
        best = None
        for x0, y0, x1, y1 in self.free:
            candidate = (min(max(x, x0), x1), min(max(y, y0), y1))
            distance = abs(candidate[0] - x) + abs(candidate[1] - y)
            if best is None or distance < best[0]:
                best = (distance, candidate)
        return best[1]

    def area(self):
        return sum((b[2] - b[0]) * (b[3] - b[1]) for b in self.free)

    def grid(self, count):
        # Points on a square grid over the free area, about count of them
        pitch = math.sqrt(self.area() / count)
        points = []
        for x0, y0, x1, y1 in self.free:
            columns = max(1, int(round((x1 - x0) / pitch)))
            rows = max(1, int(round((y1 - y0) / pitch)))
            for i in range(columns):
                for j in range(rows):
                    points.append((x0 + (i + 0.5) * (x1 - x0) / columns, y0 + (j + 0.5) * (y1 - y0) / rows))
        return points, pitch


def partition():
    # flow/wcs_vrf/macros.tcl with the values of flow/wcs_vrf/config.mk, on
    # the outline of the README (274.05 x 109.62 um)
    die = (274.05, 109.62)
    margin = 1.35
    core = (margin, margin, die[0] - margin, die[1] - margin)
    width, height = macro_size("fakeram_256x128")
    channel, gap, halo = 18.0, 4.0, 2.0
    pair = 2 * width + channel
    row = 4 * pair + 3 * gap
    spare_width = (core[2] - core[0]) - row
    spare_height = (core[3] - core[1]) - height
    west = core[0] + 0.4 * spare_width
    y = core[1] + (1.0 - 0.55) * spare_height
    y = round(y / 4.32) * 4.32
    macros = []
    channels = []
    pin_x, pin_y = clock_pin_offset("fakeram_256x128")
    sram_pins = []
    for bank in range(4):
        pair_left = west + bank * (pair + gap)
        left_x = round(pair_left / 0.054) * 0.054
        right_x = round((pair_left + width + channel) / 0.054) * 0.054
        macros += [(left_x, y, left_x + width, y + height), (right_x, y, right_x + width, y + height)]
        channels.append((left_x + width + right_x) / 2)
        # The left macro is mirrored, so both clock pins face the channel.
        sram_pins += [(left_x + width - pin_x, y + pin_y), (right_x + pin_x, y + pin_y)]
    blocked = [(m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo) for m in macros]
    region = Region(core, blocked)
    return {
        "die": die, "core": core, "macros": macros, "region": region, "channels": channels,
        "row": (y, y + height), "west_edge": macros[0][0], "east_edge": macros[-1][2],
        "sram_pins": sram_pins, "halo": halo,
    }


def top():
    # flow/wcs_top/floorplan.tcl and macros.tcl with flow/wcs_top/config.mk,
    # on the outline of the README (290.03 x 754.11 um)
    die = (290.03, 754.11)
    margin = 1.08
    core = (margin, margin, die[0] - margin, die[1] - margin)
    part_w, part_h = 274.05, 109.62
    strip, edge, channel = 8.0, 4.32, 10.8
    middle_bottom = edge + 2 * part_h + channel
    middle_top = die[1] - edge - 2 * part_h - channel
    partitions = {
        0: (strip, edge, "R0"),
        1: (strip, edge + part_h + channel, "R0"),
        2: (strip, middle_top, "MX"),
        3: (strip, middle_top + part_h + channel, "MX"),
    }
    width, height = macro_size("fakeram7_256x256")
    pair_channel, pair_gap, setback, halo = 16.0, 32.0, 24.0, 1.0
    pair = 2 * width + pair_channel
    centre = die[0] / 2
    pair_left = [centre - pair_gap / 2 - pair, centre + pair_gap / 2]
    row_bottom = [middle_bottom + setback, middle_top - setback - height]
    pin_x, pin_y = clock_pin_offset("fakeram7_256x256")
    macros = []
    sram_pins = []
    for bank in range(4):
        left = pair_left[bank % 2]
        y = row_bottom[bank // 2]
        macros += [(left, y, left + width, y + height),
                   (left + width + pair_channel, y, left + 2 * width + pair_channel, y + height)]
        sram_pins += [(left + width - pin_x, y + pin_y), (left + width + pair_channel + pin_x, y + pin_y)]
    blocked = [(m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo) for m in macros]
    middle_core = (core[0], middle_bottom, core[2], middle_top)
    region = Region(middle_core, blocked)
    return {
        "die": die, "core": core, "partitions": partitions, "partition_size": (part_w, part_h),
        "middle": (middle_bottom, middle_top), "macros": macros, "region": region,
        "sram_pins": sram_pins, "channel": channel, "edge": edge, "strip": strip,
    }


def main():
    from clocknet import RESULTS, write_lines

    part = partition()
    lines = ["Floorplans (floorplan.py), um", "", "wcs_vrf"]
    lines.append(f"  die {part['die'][0]} x {part['die'][1]}, core {', '.join(f'{v:.2f}' for v in part['core'])}")
    lines.append(f"  macro row from y {part['row'][0]:.2f} to {part['row'][1]:.2f}, macros at x "
                 + ", ".join(f"{m[0]:.2f}-{m[2]:.2f}" for m in part["macros"]))
    lines.append(f"  bank channels centred at x {', '.join(f'{c:.2f}' for c in part['channels'])},"
                 f" their axis at {sum(part['channels']) / 4:.2f}")
    lines.append(f"  free area (macros with a {part['halo']} um halo taken out) {part['region'].area():.0f} um2 in boxes "
                 + ", ".join("(" + ", ".join(f"{v:.2f}" for v in b) + ")" for b in part["region"].free))
    lines.append("  SRAM clock pins " + ", ".join(f"({x:.2f}, {y:.2f})" for x, y in part["sram_pins"]))
    top_plan = top()
    lines += ["", "wcs_top"]
    lines.append(f"  die {top_plan['die'][0]} x {top_plan['die'][1]}, middle region from y {top_plan['middle'][0]:.2f}"
                 f" to {top_plan['middle'][1]:.2f}")
    lines.append("  partitions " + ", ".join(f"u_vrf{simd} at ({x:.2f}, {y:.2f}) {o}"
                                             for simd, (x, y, o) in sorted(top_plan["partitions"].items())))
    lines.append("  store macros " + ", ".join(f"({m[0]:.2f}, {m[1]:.2f})" for m in top_plan["macros"]))
    lines.append(f"  free area of the middle region {top_plan['region'].area():.0f} um2")
    lines.append("  store SRAM clock pins " + ", ".join(f"({x:.2f}, {y:.2f})" for x, y in top_plan["sram_pins"]))
    write_lines(RESULTS + "/floorplan.txt", lines)


if __name__ == "__main__":
    main()
