#!/usr/bin/env python3
"""Structure of the rx_data/rx_valid to fec_data/fec_valid pass-through in a flat netlist."""

import argparse
import collections
import os
import pathlib
import re
import sys

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_FOLDER = FLOW_HOME / "platforms" / "asap7" / "lef"
WIDTH = 512

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFFH|SDFH)")
LOCKUP = re.compile(r"^DLL")

# two-input gates allowed once on the valid path, where the core reset clears valid
GATES = {
    "AND2": lambda a, b: a & b,
    "NAND2": lambda a, b: 1 - (a & b),
    "OR2": lambda a, b: a | b,
    "NOR2": lambda a, b: 1 - (a | b),
}

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S")


class Miss(Exception):
    pass


def fail(message):
    print(f"passthrough_structure: FAIL {message}")
    sys.exit(1)


# LEF pin directions
def read_directions():
    directions = {}
    cell = None
    pin = None
    for path in sorted(LEF_FOLDER.glob("*.lef")):
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    if not directions:
        fail(f"no LEF macros under {LEF_FOLDER}")
    return directions


# netlist parser
class Netlist:
    def __init__(self, path):
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Miss(f"netlist: expected {expected or 'a token'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def bits(self, base):
        if base not in self.widths:
            return [base]
        high, low = self.widths[base]
        step = -1 if high >= low else 1
        return [f"{base}[{i}]" for i in range(high, low + step, step)]

    def constant(self, token):
        size, value = token.split("'")
        value = value.lstrip("sS").lower().replace("_", "")
        radix, digits = value[0], value[1:]
        if radix == "d":
            digits = format(int(digits), "b")
        elif radix in "oh":
            width = 3 if radix == "o" else 4
            digits = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
                             for digit in digits)
        size = int(size) if size else len(digits)
        digits = digits[-size:].rjust(size, "0")
        return [f"1'b{digit}" for digit in digits]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            result = self.expression()
            while self.peek() == ",":
                self.take(",")
                result += self.expression()
            self.take("}")
            return result
        if "'" in token:
            self.take()
            return self.constant(token)
        base = self.name()
        if self.peek() != "[":
            return self.bits(base)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{base}[{i}]" for i in range(high, low + step, step)]

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            base = self.name()
            if span:
                self.widths[base] = span
            if kind == "input":
                self.inputs += self.bits(base)
            elif kind == "output":
                self.outputs += self.bits(base)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, cell):
        following = self.tokens[self.position + 1:self.position + 2]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", self.peek() or "") or following != ["("]:
            raise Miss(f"netlist: unparsed statement starting {cell} {self.peek()}")
        label = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise Miss(f"netlist: positional connection on {label}")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[label] = (cell, pins)

    def parse(self):
        modules = 0
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise Miss("netlist: more than one module, a flat netlist is expected")
                while self.take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise Miss(f"netlist: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token == "endmodule":
                pass
            elif re.fullmatch(r"\\?[A-Za-z_][\w$]*", token):
                self.instance(token.lstrip("\\"))
            else:
                raise Miss(f"netlist: unparsed token {token}")
        if modules != 1:
            raise Miss("netlist: no module")

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise Miss(f"netlist: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


# connectivity
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.scan_enabled = set()
        for label, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                raise Miss(f"cell {cell} of {label} is in no LEF")
            self.cells[label] = cell
            for pin, nets in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise Miss(f"pin {pin} of {cell} is in no LEF")
                for net in nets:
                    net = netlist.resolve(net)
                    if direction == "output":
                        self.drivers[net] = (label, pin)
                    else:
                        self.loads[net].append((label, pin))
        for bit in netlist.outputs:
            self.loads[netlist.resolve(bit)].append(("port", bit))

    def pin_net(self, label, pin):
        nets = self.netlist.instances[label][1].get(pin, [])
        if len(nets) != 1:
            raise Miss(f"{label} pin {pin} is not connected to one net")
        return self.netlist.resolve(nets[0])

    def single_output(self, label):
        cell, pins = self.netlist.instances[label]
        outputs = [pin for pin in pins if pin in ("Y", "Q", "QN")]
        if len(outputs) != 1:
            raise Miss(f"{label} ({cell}) has {len(outputs)} outputs in use")
        return outputs[0], self.pin_net(label, outputs[0])

    def check_scan_enable(self, label):
        if label in self.scan_enabled:
            return
        origin, port, level = self.source(self.pin_net(label, "SE"))
        if origin != "port" or port != "scan_en" or level:
            raise Miss(f"scan enable of {label} does not come from scan_en")
        self.scan_enabled.add(label)

    # Scan ends of one load: the SI pins and scan_out ports that it reaches through buffers and
    # inverters alone, or None when anything else hangs below it, a dangling buffer included.
    def scan_ends(self, label, pin, depth=0):
        if depth > 100:
            raise Miss(f"buffer loop below {label}")
        if label == "port":
            return [pin] if pin.startswith("scan_out[") else None
        cell = self.cells[label]
        if pin == "SI" and FLOP.match(cell):
            self.check_scan_enable(label)
            return [f"{label}/{pin}"]
        if not (BUFFER.match(cell) or INVERTER.match(cell) or self.is_lockup(label, pin)):
            return None
        loads = self.loads.get(self.single_output(label)[1], [])
        if not loads:
            return None
        ends = []
        for load in loads:
            below = self.scan_ends(*load, depth + 1)
            if below is None:
                return None
            ends += below
        return ends

    # A lockup latch between two chain segments passes its D to the next scan-in pin.
    def is_lockup(self, label, pin):
        return pin == "D" and LOCKUP.match(self.cells[label]) and label.startswith("scan_lockup_")

    # first end below a load that is not a scan end
    def blocking_end(self, label, pin):
        if label == "port" or not (BUFFER.match(self.cells[label]) or INVERTER.match(self.cells[label])
                                   or self.is_lockup(label, pin)):
            return f"{label}/{pin}"
        loads = self.loads.get(self.single_output(label)[1], [])
        blocked = [load for load in loads if self.scan_ends(*load) is None]
        return self.blocking_end(*blocked[0]) if blocked else f"{label} without load"

    # Timing repair puts buffers in front of scan-in pins, so a branch that ends only at
    # scan-in pins is set aside. Those pins are read only with scan_en high.
    def functional_loads(self, net, scan_taps):
        result = []
        for label, pin in self.loads.get(net, []):
            ends = self.scan_ends(label, pin)
            if ends is None:
                result.append((label, pin))
            else:
                scan_taps += [(end, label != "port" and pin != "SI") for end in ends]
        return result

    # backward through buffers and inverters to the flop or port that drives a net
    def source(self, net):
        parity = 0
        for _ in range(1000):
            if net in self.netlist.inputs:
                return "port", net, parity
            if net not in self.drivers:
                raise Miss(f"net {net} has no driver")
            label, pin = self.drivers[net]
            cell = self.cells[label]
            if BUFFER.match(cell) or INVERTER.match(cell):
                parity ^= 1 if INVERTER.match(cell) else 0
                net = self.pin_net(label, "A")
                continue
            if FLOP.match(cell):
                return label, pin, parity ^ (1 if pin == "QN" else 0)
            raise Miss(f"net {net} is driven by {label} ({cell})")
        raise Miss(f"buffer loop behind {net}")


def trace(graph, start, reset_flop, scan_taps):
    """Follow one bit from its input port. Returns the output port, the flops, the end parity
    and the number of reset gates passed."""
    net = start
    parity = 0
    flops = []
    gates = 0
    for _ in range(1000):
        loads = graph.functional_loads(net, scan_taps)
        if len(loads) != 1:
            names = []
            for label, pin in loads:
                end = graph.blocking_end(label, pin)
                names.append(f"{label}/{pin}" + ("" if end == f"{label}/{pin}" else f" (on to {end})"))
            names = ", ".join(names) or ("scan-in pins only" if graph.loads.get(net) else "nothing")
            raise Miss(f"net {net} on the path from {start} drives {names}")
        label, pin = loads[0]
        if label == "port":
            return pin, flops, parity, gates
        cell = graph.cells[label]
        if BUFFER.match(cell) or INVERTER.match(cell):
            parity ^= 1 if INVERTER.match(cell) else 0
            net = graph.single_output(label)[1]
            continue
        if FLOP.match(cell) and pin == "D":
            output, net = graph.single_output(label)
            parity ^= 1 if output == "QN" else 0
            flops.append(label)
            if cell.startswith("SDFH"):
                graph.check_scan_enable(label)
            origin, port, level = graph.source(graph.pin_net(label, "CLK"))
            if (origin, port, level) != ("port", "core_clk", 0):
                where = port if origin == "port" else origin
                raise Miss(f"{label} is clocked from {where}{' inverted' if level else ''}, not straight from core_clk")
            continue
        gate = next((name for name in GATES if cell.startswith(name + "x")), None)
        if start == "rx_valid" and gate:
            side = "B" if pin == "A" else "A"
            origin, port, level = graph.source(graph.pin_net(label, side))
            if origin != reset_flop:
                where = port if origin == "port" else origin
                raise Miss(f"{label} ({cell}) on the valid path takes {side} from {where}, not the core reset")
            # With the core reset low its flop holds 0, and the side input then sits at level.
            passing = [GATES[gate](value, level) for value in (0, 1)]
            if passing not in ([0, 1], [1, 0]):
                raise Miss(f"{label} ({cell}) blocks valid while the core reset is low")
            parity ^= passing[0]
            cleared = GATES[gate](0, 1 - level)
            if GATES[gate](1, 1 - level) != cleared:
                raise Miss(f"{label} ({cell}) does not hold valid while the core reset is high")
            gates += 1
            net = graph.single_output(label)[1]
            continue
        raise Miss(f"{start} reaches {label}/{pin} ({cell})")
    raise Miss(f"path from {start} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    arguments = parser.parse_args()
    if not arguments.netlist.exists():
        fail(f"missing netlist {arguments.netlist}")

    try:
        netlist = Netlist(arguments.netlist)
        graph = Graph(netlist, read_directions())
    except Miss as miss:
        fail(str(miss))
    for port in ("rx_valid", "fec_valid", f"rx_data[{WIDTH - 1}]", f"fec_data[{WIDTH - 1}]"):
        if port not in netlist.inputs and port not in netlist.outputs:
            fail(f"port {port} is not in the netlist")

    reset_flops = [label for label, cell in graph.cells.items() if FLOP.match(cell) and label.startswith("core_reset$")]
    if len(reset_flops) != 1:
        fail(f"expected one core_reset flop, found {len(reset_flops)}")

    # every bit
    misses = []
    scan_taps = []
    stage_flops = set()
    gates = 0
    pairs = [(f"rx_data[{i}]", f"fec_data[{i}]") for i in range(WIDTH)] + [("rx_valid", "fec_valid")]
    for source, target in pairs:
        try:
            end, flops, parity, passed = trace(graph, source, reset_flops[0], scan_taps)
        except Miss as miss:
            misses.append(str(miss))
            continue
        if end != target:
            misses.append(f"{source} reaches {end}, expected {target}")
        elif len(flops) != 2:
            misses.append(f"{source} passes {len(flops)} flops: {', '.join(flops)}")
        elif parity:
            misses.append(f"{source} arrives inverted at {target}")
        elif source == "rx_valid" and passed != 2:
            misses.append(f"rx_valid passes {passed} reset gates, expected one a stage")
        stage_flops.update(flops)
        gates += passed

    # figures
    flop_cells = collections.Counter(graph.cells[label] for label in stage_flops)
    print(f"passthrough_structure {arguments.netlist.name}: {len(pairs)} bits, "
          f"{len(pairs) - len(misses)} through exactly two flops")
    print(f"  stage flops {len(stage_flops)}: " + ", ".join(f"{count} {cell}" for cell, count in sorted(flop_cells.items())))
    buffered = sum(1 for end, through_buffers in scan_taps if through_buffers)
    print(f"  reset gates on valid {gates}, scan ends on the path {len(scan_taps)} ({buffered} behind buffers)")
    for miss in misses[:20]:
        print(f"  miss: {miss}")
    if len(misses) > 20:
        print(f"  ... and {len(misses) - 20} more")
    if misses:
        fail(f"{len(misses)} of {len(pairs)} bits")
    if len(stage_flops) != 2 * len(pairs):
        fail(f"{len(stage_flops)} stage flops, expected {2 * len(pairs)}")
    print("passthrough_structure: PASS")


if __name__ == "__main__":
    main()
