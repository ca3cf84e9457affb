#!/usr/bin/env python3
"""Maps a generic gate patch onto the free spare cells of a placed and routed DEF."""
import argparse
import json
import re
import sys

# the spare kinds by function, with the pins that each input goes to; unlisted inputs stay on the tie net
FORMS = {
    "INV": [("inv", [["A"]])],
    "BUF": [("buf", [["A"]])],
    "NOR2": [("nor", [["A"], ["B"]]), ("aoi", [["A1", "A2"], ["B1", "B2"]])],
    "NAND2": [("nand", [["A"], ["B"]]), ("oai", [["A1", "A2"], ["B1", "B2"]])],
    "OR_AND": [("mux", [["A1", "A2"], ["B1"], ["B2"]])],
    "AND2": [("mux", [["A1"], ["A2"]])],
}
OUTPUT_PIN = "Y"
OUTPUT_PINS = ("Y", "Q", "QN", "CON", "SN", "H", "L")
RELEASED_WEIGHT = 3
SPARE = re.compile(r"spare_(\d+)_([a-z]+)_(\d+)$")
# layers kept by the change: nets with wire on them are not chosen where another net carries the signal
UPPER = re.compile(r"\b(M[4-9]|VIA[4-9]\d|VIA34)\b")


def fail(message):
    sys.exit(f"map_spares: {message}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = {"pins": [], "upper": False, "header": True}
                    nets[plain(match.group(1))] = current
                    line = line[match.end():]
                if current is None:
                    continue
                if current["header"]:
                    head, plus, _ = line.partition("+")
                    current["pins"] += [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    if plus:
                        current["header"] = False
                if UPPER.search(line):
                    current["upper"] = True
                if line.rstrip().endswith(";"):
                    current = None
    return components, nets


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


class Layout:
    def __init__(self, def_path, lef_paths):
        self.components, self.nets = read_def(def_path)
        self.sizes = read_sizes(lef_paths)
        self.pin_nets = {}
        self.instance_pins = {}
        for net, data in self.nets.items():
            for pin in data["pins"]:
                self.pin_nets[pin] = net
                self.instance_pins.setdefault(pin[0], []).append(pin[1])

    def center(self, instance):
        if instance == "PIN" or instance not in self.components:
            return None
        master, x, y = self.components[instance]
        width, height = self.sizes.get(master, (0, 0))
        return (x + width // 2, y + height // 2)

    def net_points(self, net):
        points = []
        for instance, _ in self.nets[net]["pins"]:
            point = self.center(instance)
            if point:
                points.append(point)
        return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(point, points):
    return min(distance(point, other) for other in points) if points else 0


def centroid(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="generic patch of derive_patch.py")
    parser.add_argument("--def", dest="def_path", required=True, help="released routed DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--exclude-cluster", action="append", type=int, default=[],
                        help="a spare cluster not to use")
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-json", required=True)
    parser.add_argument("--out-text", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    layout = Layout(args.def_path, args.lef)

    # free spares: every input on the cluster's tie net, the output open
    spares = {}
    for instance, (master, x, y) in layout.components.items():
        match = SPARE.match(instance)
        if not match:
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        tie = f"spare_{cluster}_low"
        pins = layout.instance_pins.get(instance, [])
        inputs_tied = pins and all(layout.pin_nets[(instance, pin)] == tie for pin in pins if pin != OUTPUT_PIN)
        if inputs_tied and (instance, OUTPUT_PIN) not in layout.pin_nets and cluster not in args.exclude_cluster:
            spares[instance] = {"cluster": cluster, "kind": kind, "master": master, "point": layout.center(instance)}
    if not spares:
        fail("no free spare cells in the layout")
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(spare["point"])
    cluster_points = {cluster: centroid(points) for cluster, points in clusters.items()}

    # signal taps and join points, on nets below the kept layers where the design allows
    chosen = {}
    held = []

    def usable(candidates):
        known = [c for c in candidates if c["net"] in layout.nets]
        if not known:
            fail(f"none of {[c['net'] for c in candidates]} is in the layout")
        low = [c for c in known if not layout.nets[c["net"]]["upper"]]
        return low or known

    joins = {join["signal"]: join for join in patch["joins"]}
    pairs = {}
    for gate in patch["gates"]:
        if gate["function"] == "AND2":
            pairs[gate["inputs"][0]] = gate["inputs"][1]
    for signal, candidates in patch["signals"].items():
        if signal in chosen or signal in pairs.values():
            continue
        options = usable(candidates)
        if signal in pairs:
            # a join and its partner: the pair closest to one spare cluster
            partner_options = usable(patch["signals"][pairs[signal]])
            best = None
            for option in options:
                here = layout.net_points(option["net"])
                for partner in partner_options:
                    there = layout.net_points(partner["net"])
                    for point in cluster_points.values():
                        cost = nearest(point, here) + nearest(point, there)
                        if best is None or cost < best[0]:
                            best = (cost, option, partner)
            chosen[signal], chosen[pairs[signal]] = best[1], best[2]
        else:
            chosen[signal] = options[0]
    for signal, option in chosen.items():
        if layout.nets[option["net"]]["upper"]:
            held.append(option["net"])

    # expand AND2 by the polarity of the taps that were chosen
    gates = []
    for gate in patch["gates"]:
        if gate["function"] != "AND2":
            gates.append(dict(gate))
            continue
        inputs = [(signal, chosen[signal]["polarity"]) for signal in gate["inputs"]]
        if all(polarity == 1 for _, polarity in inputs) and any(spare["kind"] == "mux" for spare in spares.values()):
            gates.append(dict(gate))
            continue
        operands = []
        for signal, polarity in inputs:
            if polarity == 1:
                inverted = f"{gate['output']}_{signal}_n"
                gates.append({"name": inverted, "function": "INV", "inputs": [signal], "output": inverted})
                operands.append(inverted)
            else:
                operands.append(signal)
        gates.append({"name": gate["name"], "function": "NOR2", "inputs": operands, "output": gate["output"]})

    # where each gate joins the released logic: it takes over the chosen net's pins that the join names
    moved = {}
    for signal, join in joins.items():
        pins = [candidate["pins"] for candidate in join["candidates"] if candidate["net"] == chosen[signal]["net"]]
        moved[join["replaced_by"]] = [tuple(pin) for pin in pins[0]]

    outputs = {gate["output"]: gate for gate in gates}

    # The released logic that a gate joins counts three times its new neighbours: its paths were
    # closed in the release, while the new decode nets have most of a cycle to spare.
    def anchor_points(gate, assignment):
        points = []
        for signal in gate["inputs"]:
            if signal in outputs:
                if signal in assignment:
                    points.append((spares[assignment[signal]]["point"], 1))
            else:
                points.append((centroid(layout.net_points(chosen[signal]["net"])), RELEASED_WEIGHT))
        for other in gates:
            if gate["output"] in other["inputs"] and other["output"] in assignment:
                points.append((spares[assignment[other["output"]]]["point"], 1))
        for instance, _ in moved.get(gate["output"], []):
            points.append((layout.center(instance), RELEASED_WEIGHT))
        return points

    def cost(name, points):
        return sum(weight * distance(spares[name]["point"], point) for point, weight in points)

    def candidates(gate, taken):
        found = []
        for kind, _ in FORMS[gate["function"]]:
            found += [name for name, spare in spares.items() if spare["kind"] == kind and name not in taken]
        return found

    # greedy in order, then moves to a cheaper free spare until nothing improves
    assignment = {}
    for gate in gates:
        points = anchor_points(gate, assignment)
        free = candidates(gate, set(assignment.values()))
        if not free:
            fail(f"no free spare for {gate['function']} ({gate['name']}): kinds "
                 f"{[kind for kind, _ in FORMS[gate['function']]]} are used up")
        preference = {kind: rank for rank, (kind, _) in enumerate(FORMS[gate["function"]])}
        assignment[gate["output"]] = min(free, key=lambda name: (cost(name, points), preference[spares[name]["kind"]]))
    for _ in range(20):
        changed = False
        for gate in gates:
            points = anchor_points(gate, assignment)
            cost_now = cost(assignment[gate["output"]], points)
            taken = set(assignment.values()) - {assignment[gate["output"]]}
            for name in candidates(gate, taken):
                if cost(name, points) < cost_now:
                    assignment[gate["output"]], cost_now, changed = name, cost(name, points), True
        if not changed:
            break

    # connections
    edits = []
    touched = set()
    new_nets = [gate["output"] for gate in gates]
    for gate in gates:
        spare = assignment[gate["output"]]
        kind = spares[spare]["kind"]
        form = dict(FORMS[gate["function"]])[kind]
        for signal, pins in zip(gate["inputs"], form):
            net = signal if signal in outputs else chosen[signal]["net"]
            for pin in pins:
                edits.append((spare, pin, net))
            touched.add(net)
        edits.append((spare, OUTPUT_PIN, gate["output"]))
        touched.add(f"spare_{spares[spare]['cluster']}_low")
    for output, pins in moved.items():
        for instance, pin in pins:
            edits.append((instance, pin, output))
            touched.add(layout.pin_nets[(instance, pin)])
    touched |= set(new_nets)

    def brace(text):
        return "{" + text + "}"

    with open(args.out_tcl, "w") as out:
        out.write("set eco_new_nets [list " + " ".join(brace(n) for n in new_nets) + "]\n")
        out.write("set eco_touched_nets [list " + " ".join(brace(n) for n in sorted(touched)) + "]\n")
        out.write("set eco_edits [list \\\n")
        for instance, pin, net in edits:
            out.write(f"  [list {brace(instance)} {pin} {brace(net)}] \\\n")
        out.write("]\n")
        or_gates = [f"[list {brace(assignment[join['replaced_by']])} {brace(join['register'])}]"
                    for join in patch["joins"] if "register" in join]
        out.write("set eco_or_gates [list " + " ".join(or_gates) + "]\n")
        taps = [f"{signal.split('_')[1]} {brace(chosen[signal]['net'])}" for signal in patch["signals"]
                if signal.startswith("araddr_")]
        out.write("set eco_address_taps [dict create " + " ".join(taps) + "]\n")
        minsum = [assignment[join["replaced_by"]] for join in patch["joins"] if "register" not in join]
        out.write("set eco_minsum_gate " + brace(minsum[0]) + "\n")
    rows = []
    for gate in gates:
        spare = assignment[gate["output"]]
        x, y = spares[spare]["point"]
        inputs = [signal if signal in outputs else chosen[signal]["net"] for signal in gate["inputs"]]
        rows.append({"spare": spare, "master": spares[spare]["master"], "cluster": spares[spare]["cluster"],
                     "function": gate["function"], "x_um": x / 1000, "y_um": y / 1000, "inputs": inputs,
                     "output": gate["output"],
                     "drives": [f"{i}/{p}" for i, p in moved.get(gate["output"], [])]})
    used_clusters = sorted({row["cluster"] for row in rows})
    json.dump({"gates": rows, "clusters": used_clusters, "taps": {s: c["net"] for s, c in chosen.items()},
               "touched_nets": sorted(touched), "held_nets": held}, open(args.out_json, "w"), indent=1)
    with open(args.out_text, "w") as out:
        out.write(f"{len(rows)} spare cells in clusters {' '.join(map(str, used_clusters))}\n")
        for row in rows:
            out.write(f"{row['spare']:<18} {row['master']:<22} {row['function']:<7} ({row['x_um']:.3f}, "
                      f"{row['y_um']:.3f})  {' '.join(row['inputs'])} -> {row['output']}"
                      f"{'  drives ' + ' '.join(row['drives']) if row['drives'] else ''}\n")
        out.write(f"touched nets: {len(touched)}\n")
        if held:
            out.write(f"nets with wire on the kept layers: {' '.join(held)}\n")
    print(open(args.out_text).read(), end="")


if __name__ == "__main__":
    main()
