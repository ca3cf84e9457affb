#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>[()\[\]{}:;,.=#])",
    re.S,
)
TILE_CHAINS = 8
CORE_CHAINS = 8
AXI_CHAINS = 2


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.items[self.position]
        if kind == "escaped":
            self.position += 1
            return value
        if kind == "name":
            self.position += 1
            return value
        raise NetlistError(f"expected a name, found {value!r}")

    def modules(self):
        found = {}
        while self.position < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.identifier())
        while self.take() != ";":
            pass
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range()
                while True:
                    name = self.identifier()
                    module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            else:
                cell = self.identifier()
                name = self.identifier()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    nets = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    pins[pin] = nets
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))

    # a connection as a list of single-bit nets, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        if kind == "number":
            self.take()
            return [f"const:{value}"]
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return port_bits(module, name)


def cell_outputs(path):
    outputs = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = match.group(1)
                outputs[current] = set()
                continue
            match = re.match(r"\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
            if match and current is not None:
                outputs[current].add(match.group(1))
    # the clock gate has no function in Liberty, and its model comes from tb/cells
    for flavour in ("R", "L", "SL"):
        outputs.setdefault(f"ICGx1_ASAP7_75t_{flavour}", {"GCLK"})
    return outputs


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def drivers(module, outputs, blocks):
    found = {}
    for left, right in module.assigns:
        found[left] = ("assign", right)
    for instance in module.instances:
        if instance.cell in blocks:
            block = blocks[instance.cell]
            pins = {pin for pin, direction in block.ports.items() if direction == "output"}
        elif instance.cell in outputs:
            pins = outputs[instance.cell]
        else:
            raise NetlistError(f"{module.name}: no model for {instance.cell} ({instance.name})")
        for pin, nets in instance.pins.items():
            if pin not in pins:
                continue
            if instance.cell in blocks:
                names = port_bits(blocks[instance.cell], pin)
            else:
                names = [pin]
            for net, bit_name in zip(nets, names):
                found[net] = (instance, bit_name)
    return found


def pin_net(instance, block, pin):
    if "[" not in pin:
        return instance.pins[pin][0]
    base, bit = re.match(r"(\w+)\[(\d+)\]", pin).groups()
    nets = instance.pins[base]
    high, low = block.widths[base]
    return nets[high - int(bit)] if high >= low else nets[int(bit) - high]


@dataclass
class Chain:
    length: int = 0
    inverting: int = 0
    flops: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    start: str = ""
    order: list = field(default_factory=list)


# walks one chain back from its scan_out bit to the scan_in bit that feeds it
def trace(module, driver, port, block_chains, blocks):
    chain = Chain()
    net = port
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{module.name} {port}: loop at {net}")
        seen.add(net)
        if module.ports.get(net.split("[")[0]) == "input":
            chain.start = net
            chain.order.reverse()
            chain.flops.reverse()
            chain.blocks.reverse()
            return chain
        if net not in driver:
            raise NetlistError(f"{module.name} {port}: {net} has no driver")
        source, pin = driver[net]
        if source == "assign":
            net = pin
            continue
        cell = source.cell
        if cell.startswith("SDFH") and pin == "QN":
            chain.length += 1
            chain.inverting ^= 1
            chain.flops.append(source.name)
            chain.order.append("flop")
            net = source.pins["SI"][0]
        elif re.match(r"(BUF|HB)", cell):
            net = source.pins["A"][0]
        elif cell.startswith(("INV", "CKINV")):
            chain.inverting ^= 1
            net = source.pins["A"][0]
        elif cell in block_chains and pin.startswith("scan_out["):
            index = int(pin[len("scan_out["):-1])
            inner = block_chains[cell][index]
            chain.length += inner.length
            chain.inverting ^= inner.inverting
            chain.blocks.append(source.name)
            chain.order.append("block")
            net = pin_net(source, blocks[cell], f"scan_in[{index}]")
        else:
            raise NetlistError(f"{module.name} {port}: passes through {cell} {source.name} pin {pin}")


# the port or off-chain flop at the root of a flop's clock
def clock_root(module, driver, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        if module.ports.get(net.split("[")[0]) == "input":
            return net
        if net not in driver:
            return f"undriven {net}"
        source, pin = driver[net]
        if source == "assign":
            net = pin
        elif re.match(r"(BUF|HB|INV|CKINV)", source.cell):
            net = source.pins["A"][0]
        elif source.cell.startswith("ICG"):
            net = source.pins["CLK"][0]
        else:
            return source.name
    return f"loop at {net}"


# the chain from scan_in on, as runs of tiles and of the top's own flops
def segments(chain):
    runs = []
    tiles = iter(chain.blocks)
    for kind in chain.order:
        if kind == "block":
            tile = index_of(next(tiles))
            if runs and runs[-1][0] == "tiles":
                runs[-1][2] = tile
            else:
                runs.append(["tiles", tile, tile])
        elif runs and runs[-1][0] == "flops":
            runs[-1][1] += 1
        else:
            runs.append(["flops", 1, None])
    text = []
    for kind, first, last in runs:
        if kind == "tiles":
            text.append(f"tile {first}" if first == last else f"tiles {first} to {last}")
        else:
            text.append(f"{first} top flops")
    return ", then ".join(text)


def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


def check_level(module, chains, count, faults):
    flops = [instance.name for instance in module.instances if instance.cell.startswith("SDFH")]
    on_chains = [name for chain in chains for name in chain.flops]
    if len(on_chains) != len(set(on_chains)):
        faults.append(f"{module.name}: a flop is on two chains")
    missing = set(flops) - set(on_chains)
    if missing:
        faults.append(f"{module.name}: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for index, chain in enumerate(chains):
        if chain.start != f"scan_in[{index}]":
            faults.append(f"{module.name} chain {index}: starts at {chain.start}")
    if len(chains) != count:
        faults.append(f"{module.name}: {len(chains)} chains, {count} expected")


def main():
    parser = argparse.ArgumentParser(description="Traces the stitched scan chains of the placed tile and top netlists.")
    parser.add_argument("--tile", required=True, help="placed tile netlist")
    parser.add_argument("--top", required=True, help="placed top netlist")
    parser.add_argument("--cells", required=True, help="cell models, for the pin directions")
    parser.add_argument("--out", required=True, help="plusargs file for the bench")
    args = parser.parse_args()

    outputs = cell_outputs(args.cells)
    faults = []
    try:
        with open(args.tile) as handle:
            tile = Parser(handle.read()).modules()["kiosk_tile"]
        with open(args.top) as handle:
            top = Parser(handle.read()).modules()["kiosk_top"]
        tile_driver = drivers(tile, outputs, {})
        tile_chains = [trace(tile, tile_driver, f"scan_out[{k}]", {}, {}) for k in range(TILE_CHAINS)]
        blocks = {"kiosk_tile": tile}
        top_driver = drivers(top, outputs, blocks)
        top_chains = [trace(top, top_driver, f"scan_out[{k}]", {"kiosk_tile": tile_chains}, blocks)
                      for k in range(CORE_CHAINS + AXI_CHAINS)]
    except NetlistError as error:
        print(f"scan chains: {error}")
        return 1

    check_level(tile, tile_chains, TILE_CHAINS, faults)
    check_level(top, top_chains, CORE_CHAINS + AXI_CHAINS, faults)

    # every tile in index order, then the top's own flops
    tiles = sorted({instance.name for instance in top.instances if instance.cell == "kiosk_tile"}, key=index_of)
    for index, chain in enumerate(top_chains):
        if index < CORE_CHAINS:
            first_flop = chain.order.index("flop") if "flop" in chain.order else len(chain.order)
            if "block" in chain.order[first_flop:]:
                faults.append(f"kiosk_top chain {index}: the tiles do not all come before the top flops")
            if chain.blocks != tiles:
                faults.append(f"kiosk_top chain {index}: tiles in order {[index_of(n) for n in chain.blocks]}")
        elif chain.blocks:
            faults.append(f"kiosk_top chain {index}: passes through {chain.blocks[0]}")

    # core chains on clk and AXI chains behind the divider
    for level, driver, chains, count in ((tile, tile_driver, tile_chains, TILE_CHAINS),
                                         (top, top_driver, top_chains, CORE_CHAINS)):
        by_name = {instance.name: instance for instance in level.instances}
        for index, chain in enumerate(chains):
            roots = {clock_root(level, driver, by_name[name].pins["CLK"][0]) for name in chain.flops}
            wanted = {"clk"} if index < count else None
            if wanted is not None and roots != wanted:
                faults.append(f"{level.name} chain {index}: clocks {sorted(roots)}, only clk expected")
            if wanted is None and (len(roots) != 1 or "clk" in roots):
                faults.append(f"{level.name} chain {index}: clocks {sorted(roots)}, one divided clock expected")

    for index, chain in enumerate(tile_chains):
        print(f"kiosk_tile chain {index}: {chain.length} flops, {'inverting' if chain.inverting else 'not inverting'}")
    for index, chain in enumerate(top_chains):
        own = len(chain.flops)
        print(f"kiosk_top chain {index}: {chain.length} flops ({own} in the top, {len(chain.blocks)} tiles), "
              f"{'inverting' if chain.inverting else 'not inverting'}, from {chain.start}: {segments(chain)}")
    for fault in faults:
        print(f"scan chains: {fault}")
    if faults:
        return 1

    with open(args.out, "w") as handle:
        for index, chain in enumerate(top_chains):
            handle.write(f"+length{index}={chain.length} +inverting{index}={chain.inverting}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
