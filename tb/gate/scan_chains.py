#!/usr/bin/env python3
"""Scan chains of a gate-level netlist."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
DIRECTIONS = ("input", "output", "inout")
SKIPPED = ("begin", "end", "endcase", "always", "initial", "if", "else", "case", "specify", "endspecify",
           "parameter", "localparam", "supply0", "supply1", "generate", "endgenerate", "for", "timescale")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


# Read modules
def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = read_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def statement(tokens, position):
    end = position
    while tokens[end] != ";" and tokens[end] != "endmodule":
        end += 1
    return tokens[position:end], (end + 1 if tokens[end] == ";" else end)


def read_range(words):
    if words and words[0] == "[":
        close = words.index("]")
        return (int(words[1]), int(words[3])), words[close + 1:]
    return None, words


def declare(module, keyword, words):
    while words and words[0] in ("wire", "reg", "logic", "signed"):
        words = words[1:]
    bounds, rest = read_range(words)
    for word in rest:
        if word == ",":
            continue
        if word == "[":
            break
        signal = name(word)
        if bounds:
            module.width[signal] = bounds
        if keyword in DIRECTIONS:
            module.direction[signal] = keyword


def read_header(module, words):
    keyword = None
    group = []
    for word in words[2:-1] + [","]:
        if word != ",":
            group.append(word)
            continue
        if group and group[0] in DIRECTIONS:
            keyword = group[0]
            group = group[1:]
        if keyword:
            declare(module, keyword, group)
        if group:
            module.ports.append(name(group[-1]))
        group = []


def read_module(tokens, position):
    module = Module(name(tokens[position]))
    header, position = statement(tokens, position)
    read_header(module, header)
    while tokens[position] != "endmodule":
        if tokens[position] in SKIPPED:
            position += 1
            continue
        words, position = statement(tokens, position)
        if not words:
            continue
        keyword = words[0]
        if keyword in DIRECTIONS or keyword in ("wire", "reg", "logic"):
            declare(module, keyword, words[1:])
        elif keyword == "assign":
            equal = words.index("=")
            module.assigns.append((words[1:equal], words[equal + 1:]))
        elif len(words) >= 3 and words[2] == "(" and re.match(r"[A-Za-z_\\]", words[0]):
            module.instances.append(read_instance(words))
    return module, position + 1


def name(word):
    return word[1:] if word.startswith("\\") else word


def read_instance(words):
    cell = name(words[0])
    instance = name(words[1])
    pins = {}
    position = 3
    while position < len(words):
        if words[position] == ".":
            pin = name(words[position + 1])
            depth = 0
            start = position + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = words[start:end]
            position = end + 1
        else:
            position += 1
    return cell, instance, pins


# Expand an expression into single bits, most significant first
def bits(module, words):
    if not words:
        return []
    if words[0] == "{":
        result = []
        part = []
        depth = 0
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                result += bits(module, part)
                part = []
            else:
                part.append(word)
        return result + bits(module, part)
    constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", words[0])
    if constant:
        digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return ["1'b" + digit for digit in digits[-int(constant.group(1)):]]
    signal = name(words[0])
    if len(words) >= 4 and words[1] == "[" and words[3] == "]":
        return [f"{signal}[{words[2]}]"]
    if len(words) >= 6 and words[1] == "[" and words[3] == ":":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{signal}[{index}]" for index in range(msb, lsb + step, step)]
    if signal in module.width:
        msb, lsb = module.width[signal]
        step = -1 if msb >= lsb else 1
        return [f"{signal}[{index}]" for index in range(msb, lsb + step, step)]
    return [signal]


def port_bits(module, port):
    return bits(module, [port])


# Connectivity of one module
class Connections:
    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        self.scan_flops = []
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in port_bits(module, port):
                    self.drivers.setdefault(bit, []).append(("port", port))
        for left, right in module.assigns:
            for target, source in zip(bits(module, left), bits(module, right)):
                self.loads.setdefault(source, []).append(("assign", target))
                self.drivers.setdefault(target, []).append(("assign", source))
        for cell, instance, pins in module.instances:
            master = modules.get(cell)
            if master is None:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({instance})")
            if "SI" in pins and "QN" in pins:
                self.scan_flops.append(instance)
            for pin, expression in pins.items():
                if not expression:
                    continue
                direction = master.direction.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({instance})")
                connected = bits(module, expression)
                pin_bits = port_bits(master, pin)
                if len(connected) != len(pin_bits):
                    raise NetlistError(f"{module.name}: {instance}/{pin} takes {len(pin_bits)} bits, "
                                       f"{len(connected)} connected")
                for inner, net in zip(pin_bits, connected):
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance, inner))
                        self.outputs[(instance, inner)] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, inner, cell))


# Trace chains through buffers, inverters, scan flops and hardened blocks
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connections = {}
        self.inner_chains = {}

    def connect(self, module_name):
        if module_name not in self.connections:
            self.connections[module_name] = Connections(self.modules[module_name], self.modules)
        return self.connections[module_name]

    # Every chain element reached from a net, with the inversions on the way
    def reach(self, module_name, net, inverted, seen):
        wiring = self.connect(module_name)
        found = []
        if net in seen:
            return found
        seen.add(net)
        drivers = wiring.drivers.get(net, [])
        if len(drivers) > 1:
            raise NetlistError(f"{module_name}: net {net} on a chain has {len(drivers)} drivers: {drivers}")
        if SCAN_OUT.match(net) and wiring.module.direction.get("scan_out") == "output":
            found.append(("port", net, inverted))
        for load in wiring.loads.get(net, []):
            if load[0] == "assign":
                found += self.reach(module_name, load[1], inverted, seen)
                continue
            instance, pin, cell = load
            if BUFFER.match(cell):
                found += self.reach(module_name, wiring.outputs[(instance, "Y")], inverted, seen)
            elif INVERTER.match(cell):
                found += self.reach(module_name, wiring.outputs[(instance, "Y")], not inverted, seen)
            elif pin == "SI":
                found.append(("flop", instance, inverted))
            elif cell in self.modules and self.modules[cell].instances and self.chain_inside(cell, pin):
                found.append(("block", (instance, cell, pin), inverted))
        return found

    def chain_inside(self, cell, pin):
        try:
            self.inner(cell, pin)
            return True
        except NetlistError:
            return False

    def inner(self, cell, pin):
        if (cell, pin) not in self.inner_chains:
            self.inner_chains[(cell, pin)] = self.trace(cell, pin)
        return self.inner_chains[(cell, pin)]

    # Follow one chain from an input bit to a scan output
    def trace(self, module_name, start):
        wiring = self.connect(module_name)
        net = start
        inverted = False
        length = 0
        flops = []
        while True:
            found = self.reach(module_name, net, inverted, set())
            if not found:
                last = flops[-1] if flops else start
                raise NetlistError(f"{module_name}: the chain from {start} ends after {length} flops, "
                                   f"at {last}: its output reaches no scan input or scan output")
            if len(found) > 1:
                raise NetlistError(f"{module_name}: the chain from {start} forks after {length} flops: "
                                   f"{[item[1] for item in found]}")
            kind, item, inverted = found[0]
            if kind == "port":
                return {"out": item, "length": length, "inverted": inverted, "flops": flops}
            if kind == "flop":
                if item in flops:
                    raise NetlistError(f"{module_name}: the chain from {start} loops at {item}")
                flops.append(item)
                length += 1
                inverted = not inverted
                net = wiring.outputs[(item, "QN")]
            else:
                instance, cell, pin = item
                inside = self.inner(cell, pin)
                flops += [f"{instance}/{flop}" for flop in inside["flops"]]
                length += inside["length"]
                inverted = inverted != inside["inverted"]
                net = wiring.outputs[(instance, inside["out"])]

    # Scan flops of a module and of the blocks inside it
    def all_scan_flops(self, module_name, prefix=""):
        wiring = self.connect(module_name)
        flops = [prefix + flop for flop in wiring.scan_flops]
        for cell, instance, _ in self.modules[module_name].instances:
            if cell in self.modules and self.modules[cell].instances:
                flops += self.all_scan_flops(cell, f"{prefix}{instance}/")
        return flops


# Empty models of cells without pins (taps, fillers, decaps)
def stub_models(modules, netlist_modules):
    stubs = set()
    for module in netlist_modules:
        for cell, _, pins in module.instances:
            if cell not in modules and not pins:
                stubs.add(cell)
    return sorted(stubs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", type=int)
    parser.add_argument("--stubs")
    parser.add_argument("--plusargs")
    options = parser.parse_args()

    # Read the netlists and the cell models
    print(f"scan: reading {', '.join(options.netlist)}", flush=True)
    netlist = read_modules(options.netlist)
    models = read_modules(options.models)
    stubs = stub_models(models, netlist.values())
    for cell in stubs:
        models[cell] = Module(cell)
    if options.stubs:
        with open(options.stubs, "w") as handle:
            for cell in stubs:
                handle.write(f"module {cell}();\nendmodule\n")
    modules = dict(models)
    modules.update(netlist)
    if options.top not in netlist:
        print(f"scan: FAIL no module {options.top} in the netlists")
        return 1
    if options.chains is None:
        return 0

    # Trace every chain from its scan input
    tracer = Tracer(modules)
    failures = 0
    arguments = [f"+chains={options.chains}"]
    chained = set()
    for chain in range(options.chains):
        try:
            result = tracer.trace(options.top, f"scan_in[{chain}]")
        except NetlistError as error:
            print(f"scan: FAIL chain {chain}: {error}")
            failures += 1
            arguments.append(f"+length{chain}=-1")
            continue
        chained.update(result["flops"])
        target = SCAN_OUT.match(result["out"]).group(1)
        print(f"scan: chain {chain} from scan_in[{chain}] to {result['out']}, {result['length']} flops, "
              f"output {'inverted' if result['inverted'] else 'not inverted'}", flush=True)
        if int(target) != chain:
            print(f"scan: FAIL chain {chain} ends at {result['out']}, not scan_out[{chain}]")
            failures += 1
        arguments += [f"+length{chain}={result['length']}", f"+invert{chain}={int(result['inverted'])}"]

    # Every scan flop must be on a chain
    try:
        every = tracer.all_scan_flops(options.top)
    except NetlistError as error:
        print(f"scan: FAIL {error}")
        return 1
    left = [flop for flop in every if flop not in chained]
    print(f"scan: {len(every)} scan flops, {len(every) - len(left)} on the chains", flush=True)
    if left and failures == 0:
        print(f"scan: FAIL {len(left)} scan flops are on no chain, for example {left[:3]}")
        failures += 1

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write(" ".join(arguments) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
