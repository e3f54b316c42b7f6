#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_shift.py  Scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_support import CheckError, read_model_ports, simulate, write_aliases  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--kit-models", nargs="*", default=[])
parser.add_argument("--macro-models", nargs="*", default=[])
parser.add_argument("--bench", required=True)
parser.add_argument("--bench-top", default="scan_shift_tb")
parser.add_argument("--simulator", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--report")
arguments = parser.parse_args()

lines = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def finish(passed):
    say(f"result           {'PASS' if passed else 'FAIL'}")
    if arguments.report:
        report = pathlib.Path(arguments.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def bit_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_elements(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        return [bit_name(part) for part in expression[1:-1].split(",")]
    return [bit_name(expression)]


class Netlist:
    def __init__(self, path, top, modules):
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.alias = {}
        self.unparsed = []
        self.read(path, top)
        self.index(modules)

    # Nets joined by assign share one root
    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def read(self, path, top):
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise CheckError(f"netlist: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not match:
            raise CheckError(f"netlist: no module {top} in {path}")
        end = text.find("endmodule", match.end())
        if end < 0:
            raise CheckError(f"netlist: module {top} has no endmodule")

        for statement in text[match.end():end].split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                found = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
                for name in found.group(4).split(","):
                    name = bit_name(name)
                    self.ports[name] = found.group(1)
                    if found.group(2) is not None:
                        self.buses[name] = (int(found.group(2)), int(found.group(3)))
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                left = split_elements(found.group(1)) if found else []
                right = split_elements(found.group(2)) if found else []
                if not left or len(left) != len(right):
                    self.unparsed.append(statement)
                    continue
                for one, other in zip(left, right):
                    self.join(one, other)
            else:
                self.read_instance(statement)

    def read_instance(self, statement):
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            self.unparsed.append(statement)
            return
        cell, name, body = found.group(1), bit_name(found.group(2)), found.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.\s*(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", body):
            pins[pin] = split_elements(expression)
        if body.strip() and not pins:
            self.unparsed.append(statement)
            return
        self.instances[name] = (cell, pins)

    def index(self, modules):
        self.loads = {}
        self.unknown = set()
        for name, (cell, pins) in self.instances.items():
            directions = modules.get(cell)
            if directions is None:
                self.unknown.add(cell)
                continue
            for pin, bits in pins.items():
                if directions.get(pin) in ("input", "inout"):
                    for bit in bits:
                        self.loads.setdefault(self.find(bit), []).append((name, pin))

    def port_bits(self, port):
        if port not in self.ports:
            raise CheckError(f"netlist: no port {port}")
        if port not in self.buses:
            return [port]
        msb, lsb = self.buses[port]
        step = 1 if lsb <= msb else -1
        return [f"{port}[{bit}]" for bit in range(lsb, msb + step, step)]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Only buffers and inverters may sit between two stages of a chain.
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
ANY_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")


def next_stages(netlist, net, outputs):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    reached = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverters = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            reached.append(("port", outputs[net], inverters))
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(("flop", name, inverters))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("Y"):
                frontier.append((netlist.find(pins["Y"][0]), inverters + bool(INVERTER.match(cell))))
    return reached


def trace(netlist, chain, start, outputs, failures):
    flops = []
    inverters = 0
    on_chain = set()
    net = netlist.find(start)
    while True:
        reached = next_stages(netlist, net, outputs)
        where = flops[-1] if flops else start
        if not reached:
            failures.append(f"chain {chain} ends at {where}: no scan input or scan output follows")
            return flops, inverters, None
        if len(reached) > 1:
            names = ", ".join(name for _, name, _ in reached[:3])
            failures.append(f"chain {chain} forks after {where} into {names}")
            return flops, inverters, None
        kind, name, count = reached[0]
        inverters += count
        if kind == "port":
            return flops, inverters, name
        if name in on_chain:
            failures.append(f"chain {chain} loops back to {name}")
            return flops, inverters, None
        on_chain.add(name)
        flops.append(name)
        outputs_of_flop = netlist.instances[name][1].get("QN", [])
        if not outputs_of_flop:
            failures.append(f"chain {chain} stops at {name}: QN is open")
            return flops, inverters, None
        net = netlist.find(outputs_of_flop[0])


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

say(f"netlist          {arguments.netlist}")
build = pathlib.Path(arguments.build)
try:
    build.mkdir(parents=True, exist_ok=True)
    aliases = build / "kit_aliases.v"
    modules = write_aliases(aliases, arguments.kit_models)
    modules.update(read_model_ports(arguments.kit_models + arguments.macro_models))
    netlist = Netlist(arguments.netlist, arguments.top, modules)
except CheckError as error:
    say(f"error            {error}")
    finish(False)

if netlist.unparsed:
    say(f"error            {len(netlist.unparsed)} unparsed statements, first: {netlist.unparsed[0][:80]}")
    finish(False)
if netlist.unknown:
    say(f"error            no model for {', '.join(sorted(netlist.unknown)[:5])}")
    finish(False)

try:
    inputs = netlist.port_bits("scan_in")
    outputs = {netlist.find(bit): bit for bit in netlist.port_bits("scan_out")}
except CheckError as error:
    say(f"error            {error}")
    finish(False)
if len(inputs) != arguments.chains or len(outputs) != arguments.chains:
    say(f"error            {len(inputs)} scan inputs and {len(outputs)} scan outputs for {arguments.chains} chains")
    finish(False)

failures = []
chains = []
in_chains = {}
say("chain  length  inverters  inverts  first flop / last flop")
for chain, start in enumerate(inputs):
    flops, inverters, end = trace(netlist, chain, start, outputs, failures)
    if end is not None and end != f"scan_out[{chain}]":
        failures.append(f"chain {chain} from {start} ends at {end}")
    for flop in flops:
        if flop in in_chains:
            failures.append(f"{flop} is in chains {in_chains[flop]} and {chain}")
        in_chains[flop] = chain
    invert = (len(flops) + inverters) % 2
    chains.append((len(flops), invert))
    ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
    say(f"{chain:<6d} {len(flops):<7d} {inverters:<10d} {'yes' if invert else 'no':<8s} {ends}")

registers = [name for name, (cell, _) in netlist.instances.items() if ANY_FLOP.match(cell)]
outside = [name for name in registers if name not in in_chains]
say(f"flops            {len(registers)}, {len(registers) - len(outside)} in chains")
for name in outside[:10]:
    failures.append(f"{name} ({netlist.instances[name][0]}) is in no chain")
if len(outside) > 10:
    failures.append(f"{len(outside) - 10} more flops are in no chain")

lengths = [length for length, _ in chains]
spread = max(lengths) - min(lengths)
say(f"length spread    {spread}")
if spread > 1:
    failures.append(f"chain lengths differ by {spread} flops, more than one")
if min(lengths) == 0:
    failures.append("a chain holds no flop")

if failures:
    for failure in failures:
        say(f"failure          {failure}")
    finish(False)

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

cycles = 2 * max(lengths) + 64
plusargs = [f"+length{chain}={length}" for chain, (length, _) in enumerate(chains)]
plusargs.append("+invert=" + "".join(str(invert) for _, invert in reversed(chains)))
plusargs += [f"+cycles={cycles}", f"+seed={arguments.seed}"]
files = arguments.kit_models + [str(aliases)] + arguments.macro_models + [arguments.netlist, arguments.bench]
log = build / "simulation.log"
try:
    status, seconds, text = simulate(arguments.simulator, files, arguments.bench_top, build / "work",
                                     arguments.seed, arguments.threads, arguments.timeout, plusargs, log)
except CheckError as error:
    say(f"error            {error}")
    finish(False)

results = {}
for match in re.finditer(r"^SCAN SHIFT CHAIN (\d+) length (\d+) invert (\d+) checked (\d+) mismatches (\d+)$", text, re.M):
    chain, length, invert, checked, mismatches = map(int, match.groups())
    results[chain] = (length, invert, checked, mismatches)
verdict = re.search(r"^SCAN SHIFT (PASS|FAIL) after (\d+) cycles$", text, re.M)

if status != 0 or verdict is None or len(results) != arguments.chains:
    say(f"error            the simulation gave no verdict (exit {status}), see {log}")
    finish(False)

compared = 0
for chain, (length, invert) in enumerate(chains):
    got_length, got_invert, checked, mismatches = results[chain]
    compared += checked
    if (got_length, got_invert) != (length, invert):
        failures.append(f"chain {chain}: the bench ran length {got_length} invert {got_invert}")
    elif checked < length:
        failures.append(f"chain {chain}: only {checked} bits compared")
    elif mismatches:
        failures.append(f"chain {chain}: {mismatches} of {checked} bits wrong at scan_out[{chain}]")
for line in re.findall(r"^SCAN SHIFT MISMATCH .*$", text, re.M)[:8]:
    say(f"mismatch         {line[len('SCAN SHIFT MISMATCH '):]}")
say(f"simulation       {verdict.group(2)} cycles, {compared} bits compared, {seconds:.1f} s")
if verdict.group(1) != "PASS" and not failures:
    failures.append("the bench failed")

for failure in failures:
    say(f"failure          {failure}")
finish(not failures)
