# ============================================================================
# scan_chains.py: scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.VERBOSE)


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            raise TraceError(f"unexpected text '{match.group()}'")
        yield match.group()


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        if expected is not None and token != expected:
            raise TraceError(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise TraceError(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        width = self.range()
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise TraceError(f"module {module.name}: unexpected '{token}' in a declaration")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise TraceError(f"module {module.name}: unexpected '{token}' in a concatenation")
        if "'" in token:
            constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
            if constant is None:
                raise TraceError(f"module {module.name}: constant {token} is not a sized binary")
            width, value = constant.groups()
            return [f"'{digit.lower()}" for digit in value.replace("_", "").zfill(int(width))]
        if token.startswith("\\"):
            return [token]
        if self.peek() != "[":
            return module.bits(token)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{token}[{msb}]"]

    def assignment(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise TraceError(f"module {module.name}: assignment of {len(source)} bits to {len(target)}")
        module.aliases += zip(target, source)

    def instance(self, module, master):
        if self.peek() == "#":
            raise TraceError(f"module {module.name}: parameters on an instance of {master}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise TraceError(f"module {module.name}: instance {name} is connected by position")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, modules):
        self.modules = modules
        self.views = {}
        self.sub_chains = {}
        self.flop_totals = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self, self.modules[name])
        return self.views[name]

    def sub_chain(self, master, pin):
        """A chain across an instance of master from input pin, or None."""
        key = (master, pin)
        if key not in self.sub_chains:
            view = self.view(master)
            if view.successors(view.find(pin)):
                self.sub_chains[key] = view.trace(pin)
            else:
                self.sub_chains[key] = None
        return self.sub_chains[key]

    def flop_count(self, name):
        if name not in self.flop_totals:
            total = 0
            for master, _ in self.modules[name].instances.values():
                if FLOP.match(master):
                    total += 1
                elif master in self.modules:
                    total += self.flop_count(master)
            self.flop_totals[name] = total
        return self.flop_totals[name]

    def plain_flops(self, name, prefix=""):
        found = []
        for instance, (master, _) in self.modules[name].instances.items():
            if PLAIN_FLOP.match(master):
                found.append(prefix + instance)
            elif master in self.modules:
                found += self.plain_flops(master, f"{prefix}{instance}/")
        return found


class View:
    """Bit-level nets of one module, with the pins on each net."""

    def __init__(self, netlist, module):
        self.netlist = netlist
        self.module = module
        self.parent = {}
        for target, source in module.aliases:
            self.join(target, source)

        self.loads = {}
        self.pins = {}
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                    net = self.find(net)
                    self.loads.setdefault(net, []).append((instance, pin_bit))
                    self.pins.setdefault(instance, {})[pin_bit] = net

        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)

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

    def pin_bits(self, master, pin, width):
        sub = self.netlist.modules.get(master)
        if sub is not None:
            bits = sub.bits(pin)
            if len(bits) != width:
                raise TraceError(f"module {self.module.name}: {width} bits on pin {pin} of {master}")
            return bits
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def net_of(self, instance, pin):
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            raise TraceError(f"module {self.module.name}: pin {pin} of {instance} is not connected")
        return net

    def scan_port(self, net):
        for bit in self.ports.get(net, []):
            if bit.startswith("scan_out[") and self.module.directions.get(bit.split("[")[0]) == "output":
                return bit
        return None

    def successors(self, net):
        """Chain stages reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            port = self.scan_port(net)
            if port is not None:
                found.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                master = self.module.instances[instance][0]
                if FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    stack.append((self.net_of(instance, "Y"), parity ^ bool(INVERTER.match(master))))
                elif master in self.netlist.modules:
                    sub = self.netlist.modules[master]
                    if sub.directions.get(pin.split("[")[0]) != "input":
                        continue
                    chain = self.netlist.sub_chain(master, pin)
                    if chain is not None:
                        found.append(("instance", (instance, pin, chain), parity))
        return found

    def trace(self, start):
        """Scan output, length, parity, flops and instances of the chain from start."""
        net = self.find(start)
        length, parity, flops, segments = 0, 0, [], []
        visited = set()
        while True:
            stages = self.successors(net)
            if not stages:
                raise TraceError(f"{self.module.name}: chain from {start} stops at net {net} "
                                 f"after {length} flops")
            if len(stages) > 1:
                names = ", ".join(str(stage[1] if stage[0] != "instance" else stage[1][0]) for stage in stages)
                raise TraceError(f"{self.module.name}: chain from {start} forks at net {net} into {names}")
            kind, target, stage_parity = stages[0]
            parity ^= stage_parity
            if kind == "port":
                return target, length, parity, flops, segments
            if kind == "flop":
                if target in visited:
                    raise TraceError(f"{self.module.name}: chain from {start} loops at {target}")
                visited.add(target)
                length += 1
                parity ^= 1
                flops.append(target)
                net = self.net_of(target, "QN")
                continue
            instance, pin, (out_pin, sub_length, sub_parity, sub_flops, _) = target
            if instance in visited:
                raise TraceError(f"{self.module.name}: chain from {start} passes {instance} twice")
            visited.add(instance)
            length += sub_length
            parity ^= sub_parity
            flops += [f"{instance}/{flop}" for flop in sub_flops]
            segments.append((instance, pin, out_pin, sub_length))
            net = self.net_of(instance, out_pin)


# ----------------------------------------------------------------------------
# Chains of the top module
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--through", help="PREFIX:CHAINS:COUNT, chain c crosses instance PREFIX<c div CHAINS> "
                    "on its chain c mod CHAINS, for c < CHAINS * COUNT")
parser.add_argument("--figures", required=True, help="length and parity of each chain, for $readmemh")
parser.add_argument("--report", required=True)
parser.add_argument("--order", help="every chain's flops in shift order")
arguments = parser.parse_args()

failures = []
lines = []
try:
    modules = {}
    for path in arguments.netlist:
        with open(path) as netlist_file:
            modules.update(Parser(netlist_file.read()).modules())
    if arguments.top not in modules:
        raise TraceError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    netlist = Netlist(modules)
    view = netlist.view(arguments.top)
except (OSError, TraceError) as error:
    print(f"scan trace {arguments.top}: cannot read the netlist: {error}")
    print(f"scan trace {arguments.top}: FAIL")
    sys.exit(1)

through = None
if arguments.through:
    prefix, per_instance, count = arguments.through.split(":")
    through = (prefix, int(per_instance), int(count))

results = []
chained = set()
for chain in range(arguments.chains):
    try:
        end, length, parity, flops, segments = view.trace(f"scan_in[{chain}]")
        if end != f"scan_out[{chain}]":
            raise TraceError(f"chain from scan_in[{chain}] ends at {end}")
        if length == 0:
            raise TraceError(f"chain from scan_in[{chain}] holds no flop")
    except TraceError as error:
        failures.append(f"chain {chain}: {error}")
        results.append(None)
        continue
    if through is not None:
        prefix, per_instance, count = through
        expected = []
        if chain < per_instance * count:
            index = chain % per_instance
            expected = [(f"{prefix}{chain // per_instance}", f"scan_in[{index}]", f"scan_out[{index}]")]
        found = [segment[:3] for segment in segments]
        if found != expected:
            failures.append(f"chain {chain}: crosses {found or 'no instance'}, expected {expected or 'none'}")
    repeated = chained.intersection(flops)
    if repeated:
        failures.append(f"chain {chain}: {len(repeated)} flops already on another chain")
    chained.update(flops)
    results.append((length, parity, flops, segments))

total = netlist.flop_count(arguments.top)
unchained = total - len(chained)
if unchained:
    failures.append(f"{unchained} of {total} scan flops are on no chain")
plain = netlist.plain_flops(arguments.top)
if plain:
    failures.append(f"{len(plain)} flops without scan, first {plain[0]}")

# Report
lines.append(f"{'chain':>5}  {'length':>6}  {'parity':>6}  {'through':<24}  first flop / last flop")
for chain, result in enumerate(results):
    if result is None:
        lines.append(f"{chain:>5}  {'-':>6}  {'-':>6}  untraced")
        continue
    length, parity, flops, segments = result
    crossing = ",".join(f"{instance}.{pin}" for instance, pin, _, _ in segments) or "-"
    ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
    lines.append(f"{chain:>5}  {length:>6}  {parity:>6}  {crossing:<24}  {ends}")
lines.append(f"scan flops: {total}, on chains: {len(chained)}, without scan: {len(plain)}")
for failure in failures:
    lines.append(f"FAIL  {failure}")
traced = sum(result is not None for result in results)
summary = (f"scan trace {arguments.top}: {traced} of {arguments.chains} chains traced, "
           f"{len(chained)} flops, {'FAIL' if failures else 'pass'}")
lines.append(summary)

with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
if arguments.order:
    with open(arguments.order, "w") as order:
        for chain, result in enumerate(results):
            for position, flop in enumerate(result[2] if result else []):
                order.write(f"{chain} {position} {flop}\n")

# The bench reads one word a chain, {length, parity}. An untraced chain is
# written as length 0, which the bench refuses.
with open(arguments.figures, "w") as figures:
    for result in results:
        word = 0 if result is None else (result[0] << 1) | result[1]
        figures.write(f"{word:08x}\n")

print("\n".join(lines))
sys.exit(1 if failures else 0)
