"""Scan chains of a netlist"""

import argparse
import pathlib
import re
import sys

CHAINS = 10
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|(?<!\S)//[^\n]*", re.S)


def plain(name):
    return name.replace("\\", "")


class Netlist:
    """Instances, pins and nets of the top module as written by OpenROAD"""

    def __init__(self, path, directions):
        self.text = COMMENT.sub(lambda match: " " * len(match.group()), pathlib.Path(path).read_text())
        self.directions = directions
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(self.text)]
        self.position = 0
        self.parse()
        self.tokens = None
        self.drivers = {}
        for inst, pins in self.pins.items():
            directions = self.directions.get(self.cells[inst], {})
            for pin, (net, _) in pins.items():
                if directions.get(pin) == "output" and net is not None:
                    self.drivers[self.root(net)] = (inst, pin)

    def peek(self):
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            raise ValueError(f"netlist: expected {expected!r} at offset {token[1]}, found {token[0]!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[0] != ";":
            pass

    # Read one net reference, or None for constants and concatenations
    def net(self):
        token = self.take()[0]
        if token == "{":
            depth = 1
            while depth:
                inner = self.take()[0]
                depth += {"{": 1, "}": -1}.get(inner, 0)
            return None
        if token.startswith("\\"):
            return plain(token[1:])
        if token[0].isdigit():
            return None
        if self.peek() == "[":
            self.take()
            bit = self.take()[0]
            self.take("]")
            return f"{token}[{bit}]"
        return token

    def parse(self):
        while self.take()[0] != "module":
            pass
        self.skip_statement()
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.take()
                target = self.net()
                self.take("=")
                source = self.net()
                self.take(";")
                if target is not None and source is not None:
                    self.alias[self.root(target)] = self.root(source)
            else:
                self.instance()

    def declaration(self):
        kind = self.take()[0]
        low = high = None
        if self.peek() == "[":
            self.take()
            high = int(self.take()[0])
            self.take(":")
            low = int(self.take()[0])
            self.take("]")
        while True:
            name = self.take()[0]
            if kind != "wire":
                name = plain(name.lstrip("\\"))
                if low is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(low, high), max(low, high) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
            if self.take()[0] == ";":
                return

    def instance(self):
        cell = self.take()[0]
        name = self.take()[0]
        name = plain(name[1:]) if name.startswith("\\") else name
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[0]
            self.take("(")
            start = self.tokens[self.position][1]
            net = self.net() if self.peek() != ")" else None
            end = self.tokens[self.position][1]
            self.take(")")
            pins[pin] = (net, (start, end))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # Walk back from scan_out through buffers and flops to an input port
    def trace(self, chain):
        net = self.root(f"scan_out[{chain}]")
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return f"a loop at {net}", inversions, flops
            seen.add(net)
            if self.ports.get(net) == "input":
                return net, inversions, flops[::-1]
            if net not in self.drivers:
                return f"the undriven net {net}", inversions, flops
            inst, pin = self.drivers[net]
            cell = self.cells[inst]
            if SCAN_FLOP.match(cell) and pin == "Q":
                flops.append(inst)
                following = self.pins[inst].get("SCD", (None, None))[0]
            elif BUFFER.match(cell):
                inversions += bool(INVERTER.match(cell))
                inputs = [pin for pin, direction in self.directions[cell].items() if direction == "input"]
                following = self.pins[inst].get(inputs[0], (None, None))[0]
            else:
                return f"a net driven by {inst} ({cell})", inversions, flops
            if following is None:
                return f"{inst}, which has no scan input", inversions, flops
            net = self.root(following)


def cell_directions(path):
    directions = {}
    module = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = directions.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([\w\s,]+);", line)
        if match and module is not None:
            for pin in match.group(3).split(","):
                module[pin.strip()] = match.group(1)
    return directions


def database_chains(path):
    chains = {}
    flops = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split(" ", 4)
        if fields[0] == "flops":
            flops = int(fields[1])
        elif fields[0] == "chain":
            chains[int(fields[1])] = {"length": int(fields[2]), "inversions": int(fields[3]),
                                      "source": fields[4], "flops": []}
        elif fields[0] == "flop":
            chains[int(fields[1])]["flops"].append(plain(line.split(" ", 2)[2]))
    return flops, chains


def trace_command(args):
    directions = cell_directions(args.cells)
    netlist = Netlist(args.netlist, directions)
    print(f"scan: netlist read, {len(netlist.cells)} instances")
    total, database = database_chains(args.database)
    problems = []
    lengths = []
    on_chain = set()

    # Compare each chain with the database
    for chain in range(CHAINS):
        expected = f"scan_in[{chain}]"
        reference = database.get(chain)
        source, inversions, flops = netlist.trace(chain)
        on_chain.update(flops)
        print(f"scan: chain {chain}: length {len(flops)} in the netlist, "
              f"{reference['length'] if reference else 'none'} in the database, traced back to {source}")
        if reference is None or reference["source"] != expected:
            problems.append(f"chain {chain} does not reach {expected} in the database "
                            f"({reference['source'] if reference else 'no trace'})")
            lengths.append(0)
            continue
        lengths.append(reference["length"])
        if source != expected:
            problems.append(f"chain {chain} does not reach {expected} in the netlist ({source})")
        elif flops != reference["flops"]:
            order = next((index for index, (mine, theirs) in enumerate(zip(flops, reference["flops"]))
                          if mine != theirs), min(len(flops), len(reference["flops"])))
            problems.append(f"chain {chain} differs from the database at flop {order + 1}, "
                            f"netlist length {len(flops)}, database length {reference['length']}")
        if inversions or reference["inversions"]:
            problems.append(f"chain {chain} passes through {inversions} inverters")

    # Check that every scan flop is on a chain
    scan_flops = [inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    outside = [inst for inst in scan_flops if inst not in on_chain]
    print(f"scan: {len(scan_flops)} scan flops in the netlist, {total} in the database, "
          f"{len(on_chain)} on the chains")
    if outside:
        problems.append(f"{len(outside)} scan flops are on no chain, e.g. {outside[0]}")
    if total != len(scan_flops):
        problems.append(f"the netlist has {len(scan_flops)} scan flops and the database {total}")

    pathlib.Path(args.lengths).write_text(",".join(str(length) for length in lengths) + "\n")
    for problem in problems:
        print(f"scan: {problem}")
    return 1 if problems else 0


# Reconnect the scan input of one flop in the middle of a chain
def break_command(args):
    directions = cell_directions(args.cells)
    netlist = Netlist(args.netlist, directions)
    _, database = database_chains(args.database)
    flops = database[args.chain]["flops"]
    middle = len(flops) // 2
    target = flops[middle]
    if args.kind == "skip":
        source = netlist.pins[flops[middle - 1]]["SCD"][1]
        what = f"takes the scan input of {flops[middle - 1]}, which drops out of the chain"
    elif args.kind == "cross":
        other = database[(args.chain + 1) % 8]["flops"]
        source = netlist.pins[other[len(other) // 2]]["Q"][1]
        what = f"takes the output of {other[len(other) // 2]} on chain {(args.chain + 1) % 8}"
    else:
        source = None
        what = "takes scan_en, which holds it at 1"
    start, end = netlist.pins[target]["SCD"][1]
    written = "scan_en" if source is None else netlist.text[source[0]:source[1]]
    pathlib.Path(args.out).write_text(netlist.text[:start] + written + netlist.text[end:])
    print(f"scan: broken netlist {args.out}, flop {middle + 1} of chain {args.chain} ({target}) {what}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace or break the scan chains of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--cells", required=True)
    trace.add_argument("--database", required=True)
    trace.add_argument("--lengths", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--cells", required=True)
    broken.add_argument("--database", required=True)
    broken.add_argument("--kind", choices=["skip", "cross", "stuck"], required=True)
    broken.add_argument("--chain", type=int, default=3)
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    command = trace_command if args.command == "trace" else break_command
    sys.exit(command(args))


if __name__ == "__main__":
    main()
