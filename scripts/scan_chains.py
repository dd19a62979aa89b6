#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Netlist:
    def __init__(self, path):
        self.ports = {}       # port bit -> direction
        self.master = {}      # instance -> cell
        self.pins = {}        # instance -> {pin: net}
        self.parent = {}
        with open(path) as netlist_file:
            tokens = [t for t in TOKEN.findall(netlist_file.read()) if not t.startswith(("//", "/*"))]
        self.parse(tokens)
        self.loads = {}
        self.driver = {}
        for inst, pins in self.pins.items():
            cell = self.master[inst]
            for pin, net in pins.items():
                net = self.find(net)
                self.pins[inst][pin] = net
                self.loads.setdefault(net, []).append((inst, pin))
                if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    self.driver[net] = (inst, pin)
                if pin == "GCLK" and CLOCK_GATE.match(cell):
                    self.driver[net] = (inst, pin)
        self.port_net = {bit: self.find(bit) for bit in self.ports}
        self.net_port = {}
        for bit, net in self.port_net.items():
            self.net_port.setdefault(net, []).append(bit)

    # NET ALIASES
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    # PARSER
    def parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position]
            end = tokens.index(";", position) if word not in ("endmodule",) else position
            statement = tokens[position:end]
            position = end + 1
            if word in ("module", "endmodule", "wire", "reg", "supply0", "supply1", "timescale", "`timescale"):
                continue
            if word in ("input", "output", "inout"):
                self.declare(word, statement[1:])
            elif word == "assign":
                equals = statement.index("=")
                left = self.simple_net(statement[1:equals])
                right = self.simple_net(statement[equals + 1:])
                if left and right:
                    self.join(left, right)
            else:
                self.instance(statement)

    def declare(self, direction, words):
        msb = lsb = None
        if words and words[0] == "[":
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
            words = words[close + 1:]
        for name in words:
            if name == ",":
                continue
            if msb is None:
                self.ports[name] = direction
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    @staticmethod
    def simple_net(words):
        if len(words) == 1 and not words[0][0].isdigit():
            return words[0]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0]}[{words[2]}]"
        return None

    def instance(self, words):
        cell = words[0]
        position = 1
        if words[position] == "#":
            depth = 0
            while True:
                position += 1
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = words[position]
        self.master[name] = cell
        self.pins[name] = {}
        position += 2
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            depth = 0
            start = position + 3
            position += 2
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            net = self.simple_net(words[start:position])
            if net:
                self.pins[name][pin] = net
            position += 1
            if position < len(words) and words[position] == ",":
                position += 1


# CHAIN TRACE
class TraceError(Exception):
    pass


def endpoints(netlist, net, chain):
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for port in netlist.net_port.get(net, []):
            if port.startswith("scan_out["):
                found.append((port, None, inversions))
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.master[inst]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", inst, inversions))
            elif pin == "A" and "Y" in netlist.pins[inst]:
                if BUFFER.match(cell):
                    pending.append((netlist.pins[inst]["Y"], inversions))
                elif INVERTER.match(cell):
                    pending.append((netlist.pins[inst]["Y"], inversions + 1))
    return found


def clock_root(netlist, net):
    for _ in range(64):
        for port in netlist.net_port.get(net, []):
            if netlist.ports[port] == "input":
                return port
        if net not in netlist.driver:
            return None
        inst, pin = netlist.driver[net]
        net = netlist.pins[inst].get("CLK" if pin == "GCLK" else "A")
        if net is None:
            return None
    return None


def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    if start not in netlist.port_net:
        raise TraceError(f"chain {chain}: no port {start}")
    net = netlist.port_net[start]
    flops = []
    on_chain = set()
    inversions = 0
    last = start
    while True:
        found = endpoints(netlist, net, chain)
        if not found:
            raise TraceError(f"chain {chain}: broken after {last} (position {len(flops)}), its output reaches no scan "
                             f"input and no scan_out")
        if len(found) > 1:
            names = ", ".join(inst or kind for kind, inst, _ in found[:4])
            raise TraceError(f"chain {chain}: forks after {last} (position {len(flops)}) into {names}")
        kind, inst, path_inversions = found[0]
        inversions += path_inversions
        if kind != "flop":
            if kind != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain}: ends on {kind}")
            return flops, inversions
        if inst in on_chain:
            raise TraceError(f"chain {chain}: loops back to {inst}")
        on_chain.add(inst)
        pins = netlist.pins[inst]
        flops.append((inst, pins.get("SI", "")))
        if "QN" in pins:
            inversions += 1
            net = pins["QN"]
        elif "Q" in pins:
            net = pins["Q"]
        else:
            raise TraceError(f"chain {chain}: {inst} has no connected output")
        last = inst


# MODELS
# The Liberty leaves out the clock gates, and tap or filler cells have no function, so both get a model here.
CLOCK_GATE_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def write_models(netlist, model_files, path):
    defined = set()
    for model_file in model_files:
        with open(model_file) as models:
            defined.update(re.findall(r"^\s*module\s+(\w+)", models.read(), re.M))
    missing = {}
    for inst, cell in netlist.master.items():
        if cell not in defined:
            missing.setdefault(cell, []).append(inst)
    text = ""
    for cell in sorted(missing):
        if CLOCK_GATE.match(cell):
            text += CLOCK_GATE_MODEL.format(name=cell)
        elif all(not netlist.pins[inst] for inst in missing[cell]):
            text += f"module {cell} ();\nendmodule\n"
        else:
            raise TraceError(f"no simulation model for cell {cell}")

    # The file keeps its date while its text stands, so the simulation is not built again for nothing.
    try:
        with open(path) as old:
            if old.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain table to write")
    parser.add_argument("--flops", help="list of every chain's flops, in shift order, to write")
    parser.add_argument("--clocks", required=True, help="clock port of each chain, comma separated")
    parser.add_argument("--models", nargs="*", default=[], help="files that already hold cell models")
    parser.add_argument("--extra-models", help="models to write for the cells that those files lack")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    clocks = args.clocks.split(",")
    scan_flops = {inst for inst, cell in netlist.master.items() if SCAN_FLOP.match(cell)}
    errors = []
    rows = []
    listed = {}

    # TRACE EVERY CHAIN
    for chain, clock in enumerate(clocks):
        try:
            flops, inversions = trace(netlist, chain)
        except TraceError as error:
            errors.append(str(error))
            continue
        roots = {clock_root(netlist, netlist.pins[inst].get("CLK", "")) for inst, _ in flops}
        if roots != {clock}:
            others = ", ".join(sorted(str(root) for root in roots))
            errors.append(f"chain {chain}: clocked by {others}, not {clock} alone")
        for position, (inst, _) in enumerate(flops):
            listed.setdefault(inst, []).append((chain, position))
        rows.append((chain, len(flops), inversions % 2, clock, flops))
        print(f"Scan chain {chain}: {len(flops)} flops on {clock}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")

    # EVERY SCAN FLOP ON ONE CHAIN
    if not errors:
        left_out = sorted(scan_flops - set(listed))
        twice = sorted(inst for inst, places in listed.items() if len(places) > 1)
        for inst in left_out[:5]:
            errors.append(f"scan flop {inst} is on no chain")
        if len(left_out) > 5:
            errors.append(f"{len(left_out) - 5} more scan flops are on no chain")
        for inst in twice[:5]:
            errors.append(f"scan flop {inst} is on several chains")
        unused = [port for port in netlist.ports if port.startswith("scan_in[")
                  and int(port[8:-1]) >= len(clocks)]
        for port in unused:
            errors.append(f"{port} has no chain in the expected list")

    if args.extra_models:
        try:
            write_models(netlist, args.models, args.extra_models)
        except TraceError as error:
            errors.append(str(error))

    with open(args.chains, "w") as table:
        for chain, length, inverting, clock, _ in rows:
            table.write(f"{chain} {length} {inverting} {clock}\n")
    if args.flops:
        with open(args.flops, "w") as listing:
            for chain, _, _, _, flops in rows:
                for position, (inst, scan_input) in enumerate(flops):
                    listing.write(f"{chain} {position + 1} {inst} {scan_input}\n")

    print(f"Scan flops: {len(scan_flops)}, on chains: {len(listed)}")
    for error in errors:
        print(f"SCAN TRACE FAIL {error}")
    if errors:
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
