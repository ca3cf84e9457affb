#!/usr/bin/env python3
"""Derives the gate-level difference of release 1.1 from the released netlist and the patched RTL.

The patch holds functions, not cells. Each signal taken from the released design lists every net
that carries it, with its polarity, and each join lists every net and pins where it can enter the
released logic, so that the spare mapper can choose by place and by layer.
"""
import argparse
import json
import re
import sys

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def fail(message):
    sys.exit(f"derive_patch: {message}")


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path} holds no module")
    body = text[header.end():]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "module", "endmodule", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            if net.startswith("{"):
                bits = [identifier(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = identifier(net)
        instances[identifier(name)] = (cell, pins)
    return header.group(1), ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.top, self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                unknown.add(cell)
                continue
            for pin, net in pins.items():
                if directions[cell].get(pin.split("[")[0]) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            fail(f"no LEF for {sorted(unknown)[:5]}")

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_buffer(self, name):
        return bool(BUFFERS.match(self.cell(name)))

    def is_inverter(self, name):
        return bool(INVERTERS.match(self.cell(name)))

    def is_register(self, name):
        return self.cell(name).startswith(("SDF", "DFF", "ICG", "DHL", "DLL"))

    def tree(self, net, polarity):
        """Every net that carries the same signal through buffers and inverters, with its polarity."""
        found = {net: polarity}
        queue = [net]
        while queue:
            current = queue.pop()
            for name, pin in self.loads.get(current, []):
                if self.is_buffer(name) or self.is_inverter(name):
                    output = self.pin_net(name, "Y")
                    if output and output not in found:
                        found[output] = found[current] * (-1 if self.is_inverter(name) else 1)
                        queue.append(output)
        return found

    def cone(self, net):
        """The gates in the combinational fan-in of a net, up to registers and ports."""
        gates = set()
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            if self.is_register(name) or name in gates:
                continue
            gates.add(name)
            for pin, input_net in self.instances[name][1].items():
                if pin != "Y":
                    queue.append(input_net)
        return gates

    def chain(self, net):
        """The net and the nets upstream of it through buffers that drive nothing else."""
        nets = [net]
        while net in self.driver:
            name, _ = self.driver[net]
            if not self.is_buffer(name):
                break
            upstream = self.pin_net(name, "A")
            if len(self.loads.get(upstream, [])) != 1:
                break
            nets.append(upstream)
            net = upstream
        return nets


def find_register(netlist, pattern):
    matches = [name for name in netlist.instances if re.fullmatch(pattern, name)]
    if len(matches) != 1:
        fail(f"expected one register matching {pattern}, found {len(matches)}")
    return matches[0]


def register_output(netlist, name):
    """A register's output net and the polarity of the stored value on it."""
    pins = netlist.instances[name][1]
    if "Q" in pins:
        return pins["Q"], 1
    if "QN" in pins:
        return pins["QN"], -1
    fail(f"{name} has no output")


def read_localparams(path, names):
    text = open(path).read()
    values = {}
    for name in names:
        match = re.search(rf"localparam\s+logic\s*\[(\d+):0\]\s*{name}\s*=\s*(\d+)'h([0-9A-Fa-f_]+)\s*;", text)
        if not match:
            fail(f"{path} defines no {name}")
        values[name] = (int(match.group(1)) + 1, int(match.group(3).replace("_", ""), 16))
    if not re.search(r"ADDRESS_REVISION\s*:\s*read_value\s*=\s*REVISION_VALUE\s*;", text):
        fail(f"{path} does not read REVISION_VALUE at ADDRESS_REVISION")
    return values


def event_terms(path, port):
    text = open(path).read()
    match = re.search(rf"\.{port}\s*\((.*?)\)\s*,", text)
    if not match:
        fail(f"{path} has no connection of {port}")
    return [term.strip() for term in match.group(1).split("&&")]


def read_terms(netlist, net, ready_tree):
    """Inputs that an AND-OR gate driving the net ANDs with the read enable and nothing else, with their pins."""
    if net not in netlist.driver:
        return []
    name, _ = netlist.driver[net]
    if not re.match(r"^AO\d+x", netlist.cell(name)):
        return []
    terms = {}
    for pin, input_net in netlist.instances[name][1].items():
        if pin != "Y":
            terms.setdefault(re.sub(r"\d+$", "", pin), []).append((pin, input_net))
    found = []
    for literals in terms.values():
        nets = {input_net for _, input_net in literals}
        enables = nets & ready_tree
        others = nets - ready_tree
        if len(enables) == 1 and len(others) == 1:
            other = others.pop()
            found.append((other, [[name, pin] for pin, input_net in literals if input_net == other]))
    return found


class Patch:
    def __init__(self):
        self.gates = []
        self.count = 0

    def gate(self, function, inputs, prefix):
        self.count += 1
        output = f"eco_{prefix}_{self.count}"
        self.gates.append({"name": output, "function": function, "inputs": inputs, "output": output})
        return output


def decode(patch, literals):
    """An AND of literals (signal, wanted level) as two active-high signals, from INV, NOR2 and NAND2."""
    # a literal that must be high is inverted first, so that the first level is all NOR2
    level = []
    for signal, wanted in literals:
        level.append((patch.gate("INV", [signal], "decode"), 0) if wanted else (signal, 0))
    while not (len(level) <= 2 and all(wanted for _, wanted in level)):
        if len(level) <= 2:
            level = [(signal, 1) if wanted else (patch.gate("INV", [signal], "decode"), 1)
                     for signal, wanted in level]
            break
        following = []
        for wanted in (0, 1):
            group = [signal for signal, level_wanted in level if level_wanted == wanted]
            for index in range(0, len(group) - 1, 2):
                function = "NOR2" if wanted == 0 else "NAND2"
                following.append((patch.gate(function, group[index:index + 2], "decode"), 1 - wanted))
            if len(group) % 2:
                following.append((group[-1], wanted))
        level = following
    signals = [signal for signal, _ in level]
    return signals if len(signals) == 2 else signals * 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="released final netlist")
    parser.add_argument("--regs", required=True, help="patched kiosk_axil_regs.sv")
    parser.add_argument("--top-rtl", required=True, help="patched kiosk_top.sv")
    parser.add_argument("--released-top-rtl", required=True, help="released kiosk_top.sv")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.lef))
    params = read_localparams(args.regs, ["ADDRESS_REVISION", "REVISION_VALUE"])
    address_bits, address = params["ADDRESS_REVISION"]
    value_bits, value = params["REVISION_VALUE"]
    patch = Patch()
    signals = {}
    joins = []

    # address bits, from the ports through their input buffers
    literals = []
    for bit in range(address_bits):
        port = f"s_axil_araddr[{bit}]"
        if port not in netlist.loads:
            fail(f"port {port} drives nothing")
        name = f"araddr_{bit}"
        signals[name] = [{"net": net, "polarity": polarity}
                         for net, polarity in netlist.tree(port, 1).items() if polarity == 1]
        literals.append((name, (address >> bit) & 1))
    high, low = decode(patch, literals)

    # Each read-data bit that the new value sets takes the decode as one more term of its read value.
    # The read data registers hold through an enable term (read_ready_q low, own value), not a clock
    # gate, so the decode is ORed into the net that the read-enable term ANDs, never into D.
    ready = find_register(netlist, r"u_axil_regs\.read_ready_q\$\w+")
    ready_tree = {net for net, polarity in netlist.tree(*register_output(netlist, ready)).items() if polarity == 1}
    for bit in range(value_bits):
        if not (value >> bit) & 1:
            continue
        register = find_register(netlist, rf"u_axil_regs\.rdata_q\[{bit}\]\$\w+")
        candidates = read_terms(netlist, netlist.chain(netlist.pin_net(register, "D"))[-1], ready_tree)
        if not candidates:
            fail(f"no term of {register}'s D logic ANDs a read value with read_ready_q alone")
        name = f"rdata_{bit}"
        signals[name] = [{"net": net, "polarity": 1} for net, _ in candidates]
        output = patch.gate("OR_AND", [name, high, low], f"rdata{bit}")
        joins.append({"signal": name, "replaced_by": output, "register": register,
                      "candidates": [{"net": net, "pins": pins} for net, pins in candidates]})

    # the min-sum event takes the added status bits where out_status[1] enters its logic
    released = event_terms(args.released_top_rtl, "minsum_event")
    patched = event_terms(args.top_rtl, "minsum_event")
    added = [term for term in patched if term not in released]
    if not added or any(term not in patched for term in released):
        fail(f"the min-sum event changed from {released} to {patched}, which is not one added term")
    entry = [term for term in released if term.startswith("out_status[")]
    if len(entry) != 1:
        fail(f"the released min-sum event {released} has no single status term")
    status_bit = int(re.search(r"\[(\d+)\]", entry[0]).group(1))
    register = find_register(netlist, rf"u_output\.out_status_q\[{status_bit}\]\$\w+")
    output, polarity = register_output(netlist, register)
    status_tree = netlist.tree(output, polarity)
    # event 2 is held in pending_q[2] and hold_q[5:4]; the other events' logic must not share the entry
    event_cone = set()
    other_cones = set()
    for pattern, own in ((r"pending_q\[(\d)\]", lambda index: index == 2), (r"hold_q\[(\d)\]", lambda index: index in (4, 5))):
        for name in netlist.instances:
            match = re.fullmatch(rf"u_axil_regs\.{pattern}\$\w+", name)
            if match:
                cone = netlist.cone(netlist.pin_net(name, "D"))
                if own(int(match.group(1))):
                    event_cone |= cone
                else:
                    other_cones |= cone
    if not event_cone:
        fail("no min-sum event registers u_axil_regs.pending_q[2] and hold_q[5:4]")
    entries = [net for net, net_polarity in status_tree.items() if net_polarity == 1 and netlist.loads.get(net)
               and all(name in event_cone and name not in other_cones and not netlist.is_buffer(name)
                       for name, _ in netlist.loads[net])]
    if len(entries) != 1:
        fail(f"out_status[{status_bit}] enters the min-sum logic at {len(entries)} nets: {entries}")
    chain = netlist.chain(entries[0])
    signals["status_entry"] = [{"net": net, "polarity": 1} for net in chain]
    status_candidates = [{"net": net, "pins": netlist.loads[net]} for net in chain]
    term = added[0]
    match = re.fullmatch(r"(!?)out_status\[(\d+)\]", term)
    if not match:
        fail(f"the added min-sum term {term} is not a status bit")
    register = find_register(netlist, rf"u_output\.out_status_q\[{match.group(2)}\]\$\w+")
    output, polarity = register_output(netlist, register)
    name = f"status_{match.group(2)}"
    wanted = -1 if match.group(1) else 1
    signals[name] = [{"net": net, "polarity": net_polarity * wanted}
                     for net, net_polarity in netlist.tree(output, polarity).items()]
    output = patch.gate("AND2", ["status_entry", name], "minsum")
    joins.append({"signal": "status_entry", "replaced_by": output, "candidates": status_candidates})

    result = {
        "netlist": args.netlist,
        "address": f"{address_bits}'h{address:03X}",
        "value": f"{value_bits}'h{value:08X}",
        "minsum_added": added,
        "signals": signals,
        "gates": patch.gates,
        "joins": joins,
    }
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1)
    functions = {}
    for gate in patch.gates:
        functions[gate["function"]] = functions.get(gate["function"], 0) + 1
    print(f"derive_patch: {len(patch.gates)} gates {functions}, {len(joins)} joins, to {args.out}")


if __name__ == "__main__":
    main()
