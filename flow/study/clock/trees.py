# Clock tree builders on a floorplan: leaf clusters, the four-way H-tree and the present binary trunk

import math

from clocknet import cell, path_lengths

LEAF_OFFSETS = [(-8 + 8 * i, -8 + 8 * j) for i in range(3) for j in range(3)]


class Tree:
    # What the report needs besides the netlist: the level of every tree
    # cell, its input pin, and the register and SRAM clock pins.
    def __init__(self, design):
        self.design = design
        self.levels = []
        self.cells = {}
        self.inputs = {}
        self.registers = []
        self.port_registers = []
        self.srams = []
        self.leaves = []

    def add(self, level, name, master, x, y, pins):
        self.design.add(name, master, x, y, pins)
        if level not in self.levels:
            self.levels.append(level)
        self.cells.setdefault(level, []).append(name)
        self.inputs[name] = f"{name}/{pins[0]}"

    def tree_pins(self):
        pins = []
        for level in self.levels:
            for name in self.cells[level]:
                pins.append(self.inputs[name])
        return pins + self.registers + self.srams


def build_leaves(tree, region, count, sram_pins, prefix, gate="ICGx4", vt="L", port_test=None,
                 offsets=LEAF_OFFSETS, ungated_every=16, sram_buffer="BUFx12f"):
    # Leaf drivers on a square grid over the free area, each with a cluster of
    # registers spread over 16 x 16 um, and a buffer beside every SRAM pin.
    design = tree.design
    asked = count
    points, pitch = region.grid(asked)
    while len(points) < count:
        asked = int(asked * 1.02) + 1
        points, pitch = region.grid(asked)
    points.sort(key=lambda p: (round(p[1], 3), round(p[0], 3)))
    points = [points[int(k * len(points) / count)] for k in range(count)]
    for index, (x, y) in enumerate(points):
        name = f"{prefix}leaf{index}"
        if index % ungated_every == ungated_every - 1:
            master, pins = cell("BUFx6f", vt), ["A", "Y"]
        else:
            master, pins = cell(gate, vt), ["CLK", "GCLK"]
        tree.add("leaf", name, master, x, y, pins)
        is_port = port_test(x, y) if port_test else False
        loads = []
        for k, (dx, dy) in enumerate(offsets):
            rx, ry = region.snap((x + dx, y + dy))
            register = f"{name}_r{k}"
            design.add(register, cell("SDFHx1", vt), rx, ry, ["CLK"])
            loads.append((register, "CLK"))
            tree.registers.append(f"{register}/CLK")
            if is_port:
                tree.port_registers.append(f"{register}/CLK")
        design.connect(f"{name}_gclk", (name, pins[1]), loads, "leaf")
        tree.leaves.append({"name": name, "pin": (name, pins[0]), "x": x, "y": y})
    for index, (px, py) in enumerate(sram_pins):
        name = f"{prefix}sram{index}"
        x, y = region.snap((px, py))
        ram = f"{prefix}ram{index}"
        tree.add("leaf", name, cell(sram_buffer, vt), x, y, ["A", "Y"])
        design.add(ram, sram_master(prefix), px, py, ["clk"])
        design.connect(f"{name}_clk", (name, "Y"), [(ram, "clk")], "leaf")
        tree.srams.append(f"{ram}/clk")
        tree.leaves.append({"name": name, "pin": (name, "A"), "x": x, "y": y})
    return pitch


def sram_master(prefix):
    return "fakeram7_256x256" if prefix.startswith("top") else "fakeram_256x128"


def median_split(items, axis):
    ordered = sorted(items, key=lambda item: (item["x"], item["y"]) if axis == 0 else (item["y"], item["x"]))
    half = len(ordered) // 2
    return [ordered[:half], ordered[half:]]


def wider(items):
    xs = [item["x"] for item in items]
    ys = [item["y"] for item in items]
    return 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1


def split4(items, how):
    if how == "single":
        return [items]
    if how == "strips":
        return [part for half in median_split(items, 0) for part in median_split(half, 0)]
    if how == "wide":
        return [part for half in median_split(items, wider(items)) for part in median_split(half, wider(half))]
    return [part for half in median_split(items, 0) for part in median_split(half, 1)]


def centre(items):
    xs = [item["x"] for item in items]
    ys = [item["y"] for item in items]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def build_h(tree, region, leaves, levels, root, prefix, root_master, head_y=None, wide_layers=None,
            wide_depths=(0,), match=()):
    # A four-way tree: the root drives four nodes, each node four more, and
    # so on to the taps, which drive their leaf drivers. Each level is
    # (name, master, split, route); a "single" level is a repeater that
    # drives one node at the middle of the same group. A node stands at the
    # middle of its group, moved to the nearest free place; with head_y the
    # first level stands at that height instead (the north end of its
    # column). Nets driven at the depths in wide_depths (0 is the root) take
    # wide_layers. Levels named in match have every net of the level routed
    # to the same length, the longest among them.
    design = tree.design
    tree.add("root", f"{prefix}root", root_master, root[0], root[1], ["A", "Y"])
    counter = {}
    by_level = {}

    def grow(parent, group, depth):
        name, master, how, route = levels[depth]
        children = []
        for part in split4(group, how):
            index = counter.get(name, 0)
            counter[name] = index + 1
            x, y = region.snap(centre(part))
            if depth == 0 and head_y is not None:
                x, y = region.snap((x, head_y))
            node = f"{prefix}{name}{index}"
            tree.add(name, node, master, x, y, ["A", "Y"])
            children.append((node, "A"))
            if depth + 1 < len(levels):
                grow(node, part, depth + 1)
            else:
                design.connect(f"{node}_net", (node, "Y"), [leaf["pin"] for leaf in part], "trunk")
        layers = wide_layers if depth in wide_depths else None
        net = design.connect(f"{parent}_net", (parent, "Y"), children, "trunk", route=route, layers=layers)
        by_level.setdefault(name, []).append(net)

    grow(f"{prefix}root", leaves, 0)
    for name in match:
        nets = by_level[name]
        longest = max(max(path_lengths(design.edges_of(net))[f"p{k + 1}"] for k in range(len(net.loads)))
                      for net in nets)
        for net in nets:
            net.reach = longest


def tree_split(items, max_size, max_span):
    # flow/common/clock_tree_procs.tcl: median split along the wider side
    # until every group is small and tight
    xs = [item["x"] for item in items]
    ys = [item["y"] for item in items]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if len(items) <= max_size and width + height <= max_span:
        return [items]
    halves = median_split(items, 0 if width >= height else 1)
    return tree_split(halves[0], max_size, max_span) + tree_split(halves[1], max_size, max_span)


def build_trunk(tree, region, leaves, prefix, depth=None):
    # The structure of flow/wcs_vrf/clock_tree.tcl before its balancing moves:
    # taps of up to 16 leaf drivers within 60 um, and a binary trunk split at
    # the median to a fixed depth with every buffer midway between its
    # children. Returns the trunk's first buffer and the tap count.
    design = tree.design
    taps = []
    for index, group in enumerate(tree_split(leaves, 16, 60.0)):
        x, y = region.snap(centre(group))
        name = f"{prefix}tap{index}"
        tree.add("tap", name, cell("BUFx16f"), x, y, ["A", "Y"])
        design.connect(f"{name}_net", (name, "Y"), [leaf["pin"] for leaf in group], "trunk")
        taps.append({"name": name, "x": x, "y": y})
    if depth is None:
        depth = int(math.ceil(math.log2(len(taps))))
    count = [0]

    def trunk(items, level):
        if level == 0:
            return items[0]
        if len(items) == 1:
            child = trunk(items, level - 1)
            x, y = child["x"], child["y"]
            children = [child]
        else:
            xs = [item["x"] for item in items]
            ys = [item["y"] for item in items]
            axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
            halves = median_split(items, axis)
            children = [trunk(halves[0], level - 1), trunk(halves[1], level - 1)]
            x, y = region.snap(((children[0]["x"] + children[1]["x"]) / 2,
                                (children[0]["y"] + children[1]["y"]) / 2))
        name = f"{prefix}trunk{count[0]}"
        count[0] += 1
        tree.add(f"trunk{depth - level + 1}", name, cell("BUFx12f"), x, y, ["A", "Y"])
        design.connect(f"{name}_net", (name, "Y"), [(child["name"], "A") for child in children], "trunk")
        return {"name": name, "x": x, "y": y}

    return trunk(taps, depth), len(taps), depth


def build_present(tree, region, leaves, pin, prefix, depth=7, root_run=130.0):
    # The partition's tree of today: the trunk above, a root at the pin and
    # a repeater at least every 60 um to the trunk.
    design = tree.design
    top, taps, _ = build_trunk(tree, region, leaves, prefix, depth)

    # The pin is put on the north face where the run from the root to the
    # trunk is as long as the flow reported (about 130 um).
    root_y = pin[1] - 3.0
    pin_x = top["x"] + max(0.0, root_run - (root_y - top["y"]))
    design.port("clk", pin_x, pin[1])
    tree.add("root", f"{prefix}root", cell("BUFx16f"), pin_x, root_y, ["A", "Y"])
    design.connect("clk", ("clk", ""), [(f"{prefix}root", "A")], "trunk")
    length = abs(top["x"] - pin_x) + abs(top["y"] - root_y)
    pieces = int(math.ceil(length / 60.0))
    driver = f"{prefix}root"
    for piece in range(1, pieces):
        share = piece / pieces
        x = pin_x + share * (top["x"] - pin_x)
        y = root_y + share * (top["y"] - root_y)
        name = f"{prefix}repeater{piece}"
        tree.add("repeater", name, cell("BUFx16f"), x, y, ["A", "Y"])
        design.connect(f"{driver}_net", (driver, "Y"), [(name, "A")], "trunk")
        driver = name
    design.connect(f"{driver}_net", (driver, "Y"), [(top["name"], "A")], "trunk")
    return taps, pieces - 1, length


def net_lengths(design, driver):
    # Route length from a cell's output to each of its loads
    for net in design.nets:
        if net.driver[0] == driver:
            distance = path_lengths(design.edges_of(net))
            return [distance[f"p{index + 1}"] for index in range(len(net.loads))], design.wire_length(net)
    return [], 0.0
