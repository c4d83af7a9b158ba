# Clock networks as placed cells and routed wires, written as Verilog and SPEF and timed with OpenSTA

import csv
import math
import os
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = "/opt/orfs/flow/platforms/asap7"
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
WORK = os.environ.get("STUDY_WORK", os.path.join(HERE, "..", "..", "..", "build", "clock-study"))
RESULTS = os.path.join(HERE, "results")

def libraries(corner):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files.append(os.path.join(LIB_DIR, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"))
    for vt in ("LVT", "SLVT"):
        files.append(os.path.join(LIB_DIR, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    # The fakeram views have one corner only.
    files.append(os.path.join(LIB_DIR, "fakeram_256x128.lib"))
    files.append(os.path.join(LIB_DIR, "fakeram7_256x256.lib"))
    return files


def cell(base, vt="L"):
    if base.startswith("fakeram"):
        return base
    return f"{base}_ASAP7_75t_{vt}"


# Wire model
# Values in kohm/um and fF/um. Layers are chosen per net class and direction;
# "leaf" nets carry the project's extracted clock-net average, which already
# holds the vias, so they get no via stack.
class WireModel:
    def __init__(self, layers, vias, classes):
        self.layers = layers
        self.vias = vias
        self.classes = classes

    def layer(self, net_class, direction):
        return self.classes[net_class][direction]

    def stack(self, layer):
        # A wide wire takes the same stack as its layer.
        return self.vias.get(layer.rstrip("W"), 0.0)


def via_stacks(via_r):
    # Resistance from an M1 pin up to each layer, one cut per via level.
    stacks = {}
    total = 0.0
    for level in range(1, 9):
        total += via_r[f"V{level}"]
        stacks[f"M{level + 1}"] = total
    return stacks


# Routes
# A route is a list of edges (a, b, length, direction) between named nodes,
# with the layer as a fifth item where it is not the net class's; nodes
# "p0".."pn" are the driver (p0) and the loads (p1..pn) in order.
def l_route(edges, start, end, a, b, extra=0.0, tag=""):
    (x0, y0), (x1, y1) = a, b
    corner = f"{start}_{end}_c{tag}"
    dx, dy = abs(x1 - x0), abs(y1 - y0)
    if dx > 0 and dy > 0:
        edges.append((start, corner, dx, "H"))
        edges.append((corner, end, dy + extra, "V"))
    elif dx > 0:
        edges.append((start, end, dx + extra, "H"))
    else:
        edges.append((start, end, dy + extra, "V"))


def trunk_route(driver, loads):
    # Single-trunk Steiner tree: a trunk through the median pin and, at each
    # place along it, one branch to either side that passes its pins in
    # order (a comb). The shorter of the horizontal and vertical trunk.
    points = [driver] + list(loads)
    best = None
    for axis in (0, 1):
        other = 1 - axis
        level = sorted(p[other] for p in points)[len(points) // 2]
        along = sorted(set(round(p[axis], 4) for p in points))
        reach = {}
        for p in points:
            key = (round(p[axis], 4), p[other] > level)
            reach[key] = max(reach.get(key, 0.0), abs(p[other] - level))
        length = (along[-1] - along[0]) + sum(reach.values())
        if best is None or length < best[0]:
            best = (length, axis, level, along)
    length, axis, level, along = best
    other = 1 - axis
    direction = "H" if axis == 0 else "V"
    branch_direction = "V" if axis == 0 else "H"
    edges = []
    for i in range(len(along) - 1):
        edges.append((f"t{i}", f"t{i + 1}", along[i + 1] - along[i], direction))
    junction = {value: f"t{i}" for i, value in enumerate(along)}
    branches = {}
    for index, p in enumerate(points):
        key = (round(p[axis], 4), p[other] > level)
        branches.setdefault(key, []).append((abs(p[other] - level), f"p{index}"))
    for (place, _), members in branches.items():
        previous, offset = junction[place], 0.0
        for distance, node in sorted(members):
            edges.append((previous, node, distance - offset, branch_direction))
            previous, offset = node, distance
    return edges


def path_lengths(edges):
    # Route length from the driver (p0) to every node
    links = {}
    for a, b, length, *_ in edges:
        links.setdefault(a, []).append((b, length))
        links.setdefault(b, []).append((a, length))
    distance = {"p0": 0.0}
    todo = ["p0"]
    while todo:
        node = todo.pop()
        for other, length in links.get(node, []):
            if other not in distance:
                distance[other] = distance[node] + length
                todo.append(other)
    return distance


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def h_route(driver, loads, reach=None):
    # Matched-length route for up to four loads: the loads are paired, the
    # driver reaches the middle of each pair by an L, and each middle reaches
    # its two loads by an L. Shorter legs get the difference as extra wire
    # (a serpentine), so every load sees the same length: the longest leg's,
    # or reach where that is longer.
    loads = list(loads)
    if len(loads) == 1:
        edges = []
        l_route(edges, "p0", "p1", driver, loads[0], max(0.0, (reach or 0.0) - manhattan(driver, loads[0])))
        return edges
    if len(loads) <= 2:
        pairs = [list(range(len(loads)))]
    else:
        order = list(range(len(loads)))
        best = None
        for partner in order[1:]:
            first = [0, partner]
            second = [i for i in order if i not in first]
            cost = manhattan(loads[first[0]], loads[first[1]]) + (
                manhattan(loads[second[0]], loads[second[1]]) if len(second) == 2 else 0.0)
            if best is None or cost < best[0]:
                best = (cost, [first, second])
        pairs = best[1]
    middles = []
    for pair in pairs:
        xs = [loads[i][0] for i in pair]
        ys = [loads[i][1] for i in pair]
        middles.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    first_legs = [manhattan(driver, m) for m in middles]
    second_legs = [max(manhattan(middles[k], loads[i]) for i in pair) for k, pair in enumerate(pairs)]
    edges = []
    reach = max([first_legs[k] + second_legs[k] for k in range(len(pairs))] + [reach or 0.0])
    for k, pair in enumerate(pairs):
        middle = f"m{k}"
        if len(pair) == 1:
            l_route(edges, "p0", f"p{pair[0] + 1}", driver, loads[pair[0]],
                    reach - manhattan(driver, loads[pair[0]]), tag=str(k))
            continue
        l_route(edges, "p0", middle, driver, middles[k], reach - first_legs[k] - second_legs[k], tag=str(k))
        for i in pair:
            l_route(edges, middle, f"p{i + 1}", middles[k], loads[i],
                    second_legs[k] - manhattan(middles[k], loads[i]), tag=str(k))
    return edges


class Net:
    def __init__(self, name, driver, loads, net_class, route="trunk", edges=None, layers=None):
        self.reach = None
        self.name = name
        self.driver = driver
        self.loads = loads
        self.net_class = net_class
        self.route = route
        self.edges = edges
        self.layers = layers or {}


class Design:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.places = {}
        self.pins = {}
        self.nets = []
        self.ports = {}

    def add(self, name, master, x, y, pins):
        self.cells[name] = master
        self.places[name] = (x, y)
        self.pins[name] = pins

    def port(self, name, x, y):
        self.ports[name] = (x, y)

    def where(self, terminal):
        inst, _ = terminal
        if inst in self.ports:
            return self.ports[inst]
        return self.places[inst]

    def connect(self, name, driver, loads, net_class, route="trunk", edges=None, layers=None):
        # A net driven by an input port takes the port's name.
        if driver[0] in self.ports:
            name = driver[0]
        net = Net(name, driver, loads, net_class, route, edges, layers)
        self.nets.append(net)
        return net

    def wire_length(self, net):
        return sum(edge[2] for edge in self.edges_of(net))

    def merge(self, other, prefix, dx=0.0, dy=0.0):
        # Every cell and net of other, renamed; nets from other's ports are left out.
        for name, master in other.cells.items():
            x, y = other.places[name]
            self.add(prefix + name, master, x + dx, y + dy, other.pins[name])
        for net in other.nets:
            if net.driver[0] in other.ports:
                continue
            copy = Net(prefix + net.name, (prefix + net.driver[0], net.driver[1]),
                       [(prefix + inst, pin) for inst, pin in net.loads], net.net_class, net.route,
                       net.edges, net.layers)
            copy.reach = net.reach
            self.nets.append(copy)

    def edges_of(self, net):
        if net.edges is not None:
            return net.edges
        driver = self.where(net.driver)
        loads = [self.where(load) for load in net.loads]
        if net.route == "h":
            return h_route(driver, loads, net.reach)
        return trunk_route(driver, loads)

    def write(self, model, verilog_path, spef_path, piece=5.0):
        inputs = sorted(self.ports)
        wires = {}
        for net in self.nets:
            for terminal in [net.driver] + net.loads:
                if terminal[0] not in self.ports:
                    wires[terminal] = net.name
        with open(verilog_path, "w") as out:
            out.write(f"module {self.name} ({', '.join(inputs)});\n")
            for port in inputs:
                out.write(f"  input {port};\n")
            for net in self.nets:
                if net.driver[0] not in self.ports:
                    out.write(f"  wire {net.name};\n")
            for inst in sorted(self.cells):
                connections = []
                for pin in self.pins[inst]:
                    if (inst, pin) in wires:
                        connections.append(f".{pin}({wires[(inst, pin)]})")
                out.write(f"  {self.cells[inst]} {inst} ({', '.join(connections)});\n")
            out.write("endmodule\n")
        with open(spef_path, "w") as out:
            out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "%s"\n*DATE ""\n*VENDOR ""\n*PROGRAM "clocknet.py"\n'
                      '*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                      '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n\n' % self.name)
            out.write("*PORTS\n")
            for port in inputs:
                out.write(f"{port} I\n")
            out.write("\n")
            for net in self.nets:
                self._write_net(out, net, model, piece)

    def _pin_name(self, terminal):
        inst, pin = terminal
        if inst in self.ports:
            return inst
        return f"{inst}:{pin}"

    def _write_net(self, out, net, model, piece):
        edges = self.edges_of(net)
        caps = {}
        resistors = []
        numbers = {}

        def node(label):
            if label not in numbers:
                numbers[label] = len(numbers) + 1
            return f"{net.name}:{numbers[label]}"

        def fresh():
            return node(f"#{len(numbers)}")

        used_layers = {}
        for edge in edges:
            a, b, length, direction = edge[:4]
            layer = edge[4] if len(edge) > 4 else (net.layers.get(direction) or model.layer(net.net_class, direction))
            r, c = model.layers[layer]
            for label in (a, b):
                if label.startswith("p"):
                    used_layers.setdefault(label, layer)
            count = max(1, int(math.ceil(length / piece)))
            previous = node(a)
            for k in range(count):
                nxt = node(b) if k == count - 1 else fresh()
                share = length / count
                resistors.append((previous, nxt, max(r * share, 1e-6)))
                caps[previous] = caps.get(previous, 0.0) + c * share / 2
                caps[nxt] = caps.get(nxt, 0.0) + c * share / 2
                previous = nxt
        terminals = [net.driver] + net.loads
        for index, terminal in enumerate(terminals):
            label = f"p{index}"
            layer = used_layers.get(label)
            stack = model.stack(layer) if layer and net.net_class != "leaf" else 0.0
            resistors.append((self._pin_name(terminal), node(label), max(stack, 1e-6)))
        total = sum(caps.values())
        out.write(f"*D_NET {net.name} {total:.5f}\n*CONN\n")
        for index, terminal in enumerate(terminals):
            direction = "O" if index == 0 else "I"
            if terminal[0] in self.ports:
                out.write(f"*P {terminal[0]} I\n")
            else:
                out.write(f"*I {self._pin_name(terminal)} {direction}\n")
        out.write("*CAP\n")
        for k, (label, value) in enumerate(sorted(caps.items()), 1):
            out.write(f"{k} {label} {value:.6f}\n")
        out.write("*RES\n")
        for k, (a, b, value) in enumerate(resistors, 1):
            out.write(f"{k} {a} {b} {value:.6f}\n")
        out.write("*END\n\n")


# Timing
def run_sta(design, model, corner, pins, tag, derate=True, input_slew=None, driving_cell=True):
    os.makedirs(WORK, exist_ok=True)
    verilog = os.path.join(WORK, f"{tag}.v")
    spef = os.path.join(WORK, f"{tag}.spef")
    design.write(model, verilog, spef)
    pin_file = os.path.join(WORK, f"{tag}.{corner}.pins")
    with open(pin_file, "w") as out:
        for pin in pins:
            out.write(pin + "\n")
    dump = os.path.join(WORK, f"{tag}.{corner}.csv")
    env = dict(os.environ)
    env.update({
        "STUDY_LIBS": " ".join(libraries(corner)),
        "STUDY_VERILOG": verilog,
        "STUDY_SPEF": spef,
        "STUDY_TOP": design.name,
        "STUDY_PINS": pin_file,
        "STUDY_DUMP": dump,
        "STUDY_DERATE": "1" if derate else "0",
        "STUDY_INPUT_SLEW": "" if input_slew is None else f"{input_slew:.3f}",
        "STUDY_DRIVING_CELL": "1" if driving_cell else "0",
    })
    log = os.path.join(WORK, f"{tag}.{corner}.log")
    with open(log, "w") as out:
        subprocess.run(["sta", "-threads", "1", "-no_splash", "-exit", os.path.join(HERE, "dump_pins.tcl")],
                       env=env, stdout=out, stderr=subprocess.STDOUT, check=True)
    times = {}
    with open(dump) as handle:
        for row in csv.DictReader(handle):
            arrival = row["arrival"]
            times[row["pin"]] = (float(arrival) if arrival else None, float(row["slew"]))
    return times


def write_lines(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
