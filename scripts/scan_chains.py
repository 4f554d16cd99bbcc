#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\],;.:=#]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ParseError(f"unexpected text {gap.strip()[:40]!r}")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise ParseError(f"unexpected text {text[position:].strip()[:40]!r}")
    return result


def statements(tokens):
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise ParseError("statement without ';' before endmodule")
            yield ["endmodule"]
            continue
        current.append(token)
        if token == ";":
            yield current
            current = []
    if current:
        raise ParseError("text after the last statement")


def bits_of(module, tokens):
    """Expands a net expression into bit names, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise ParseError(f"unclosed concatenation in {' '.join(tokens[:6])}")
        result = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token in "{[":
                depth += 1
            elif token in "}]":
                depth -= 1
            if token == "," and depth == 0:
                result += bits_of(module, part)
                part = []
            else:
                part.append(token)
        result += bits_of(module, part)
        return result
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", tokens[0])
    if constant and len(tokens) == 1:
        digits = constant.group(2).replace("_", "")
        width = int(constant.group(1))
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    constant = re.fullmatch(r"(\d+)'[hH]([0-9a-fA-F_]+)", tokens[0])
    if constant and len(tokens) == 1:
        width = int(constant.group(1))
        value = int(constant.group(2).replace("_", ""), 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = tokens[0]
    if len(tokens) == 1:
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{int(tokens[2])}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise ParseError(f"unknown net expression {' '.join(tokens)}")


def parse_instance(module, statement):
    master = statement[0]
    position = 1
    if statement[position] == "#":
        raise ParseError(f"parameters on instance of {master}")
    instance = Instance(master, statement[position])
    position += 1
    if statement[position] != "(" or statement[-2] != ")":
        raise ParseError(f"instance {instance.name} of {master} has no pin list")
    body = statement[position + 1:-2]
    index = 0
    while index < len(body):
        if body[index] != ".":
            raise ParseError(f"instance {instance.name}: positional connection")
        pin = body[index + 1]
        if body[index + 2] != "(":
            raise ParseError(f"instance {instance.name}: pin {pin} without '('")
        depth = 1
        end = index + 3
        while depth:
            if end >= len(body):
                raise ParseError(f"instance {instance.name}: pin {pin} not closed")
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        instance.pins[pin] = bits_of(module, body[index + 3:end - 1])
        index = end
        if index < len(body):
            if body[index] != ",":
                raise ParseError(f"instance {instance.name}: expected ',' after pin {pin}")
            index += 1
    module.instances.append(instance)


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(tokens_of(text)):
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                if statement[2] == "(":
                    module.ports = [token for token in statement[3:-2] if token != ","]
            elif module is None:
                raise ParseError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            elif head == "endmodule":
                module = None
            elif head in ("input", "output", "inout", "wire", "tri"):
                rest = statement[1:-1]
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    names = [token for token in rest[5:] if token != ","]
                    for name in names:
                        module.ranges[name] = (high, low)
                else:
                    names = [token for token in rest if token != ","]
                if head in ("input", "output", "inout"):
                    for name in names:
                        module.direction[name] = head
            elif head == "assign":
                equal = statement.index("=")
                left = bits_of(module, statement[1:equal])
                right = bits_of(module, statement[equal + 1:-1])
                if len(left) != len(right):
                    raise ParseError(f"{path}: assign of unequal widths: {' '.join(statement[:8])}")
                module.aliases += list(zip(right, left))
            else:
                try:
                    parse_instance(module, statement)
                except (IndexError, ValueError) as error:
                    raise ParseError(f"{path}: unreadable statement {' '.join(statement[:8])}: {error}")
        if module is not None:
            raise ParseError(f"{path}: module {module.name} has no endmodule")
    return modules


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}
        for module in modules.values():
            self.index(module)

    def is_output(self, instance, pin):
        child = self.modules.get(instance.master)
        if child is not None:
            return child.direction.get(pin) == "output"
        return pin in OUTPUT_PINS

    def index(self, module):
        loads = {}
        drivers = {}
        for instance in module.instances:
            child = self.modules.get(instance.master)
            for pin, bits in instance.pins.items():
                if child is not None:
                    names = port_bits(child, pin)
                    if len(names) != len(bits):
                        raise ParseError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, port has {len(names)}")
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
                output = self.is_output(instance, pin)
                for name, net in zip(names, bits):
                    if output:
                        drivers[net] = (instance, name)
                    else:
                        loads.setdefault(net, []).append((instance, name))
        for source, target in module.aliases:
            loads.setdefault(source, []).append((None, target))
            drivers[target] = (None, source)
        self.nets[module.name] = (loads, drivers)

    def next_link(self, module, net):
        """Follows buffers, inverters, latches and wires from a net to the next
        chain element. Returns a list of (kind, object, pin, inversions, latches)."""
        loads, _ = self.nets[module.name]
        found = []
        seen = set()
        frontier = [(net, 0, ())]
        while frontier:
            current, inversions, latches = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]|scan_out", current) and module.direction.get(current.split("[")[0]) == "output":
                found.append(("port", current, None, inversions, latches))
            for instance, pin in loads.get(current, []):
                if instance is None:
                    frontier.append((pin, inversions, latches))
                    continue
                master = instance.master
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", instance, pin, inversions, latches))
                elif SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", instance, pin, inversions, latches))
                elif BUFFER.match(master) and pin == "A":
                    frontier.append((instance.pins["Y"][0], inversions, latches))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((instance.pins["Y"][0], inversions + 1, latches))
                elif LATCH.match(master) and pin == "D":
                    frontier.append((instance.pins["Q"][0], inversions, latches + (instance,)))
        return found

    def trace(self, module, start, path):
        """Traces one chain from an input port bit to an output port bit."""
        flops = []
        inversions = 0
        latches = []
        visited = set()
        net = start
        while True:
            links = self.next_link(module, net)
            if not links:
                return None, f"{path}{module.name}: chain from {start} ends at net {net} after {len(flops)} flops"
            if len(links) > 1:
                names = ", ".join(f"{kind} {obj if isinstance(obj, str) else obj.name}" for kind, obj, *_ in links)
                return None, f"{path}{module.name}: chain from {start} branches at net {net} into {names}"
            kind, target, pin, step_inversions, step_latches = links[0]
            inversions += step_inversions
            latches += [(path, module, latch) for latch in step_latches]
            if kind == "port":
                return {"flops": flops, "inversions": inversions, "latches": latches, "end": target}, None
            if kind == "flop":
                if target.name in visited:
                    return None, f"{path}{module.name}: chain from {start} loops back to {target.name}"
                visited.add(target.name)
                flops.append((path, module, target))
                inversions += 1
                net = target.pins["QN"][0]
                continue
            child = self.modules[target.master]
            result, error = self.trace(child, pin, f"{path}{target.name}/")
            if error:
                return None, error
            flops += result["flops"]
            inversions += result["inversions"]
            latches += result["latches"]
            index = port_bits(child, result["end"].split("[")[0]).index(result["end"])
            net = target.pins[result["end"].split("[")[0]][index]

    def source_port(self, module, net, through_gates):
        """Walks back from a net through buffers, inverters and optionally
        clock gates to a port of the module. Returns (port bit, inversions)."""
        _, drivers = self.nets[module.name]
        inversions = 0
        for _ in range(1000):
            if module.direction.get(net.split("[")[0]) == "input":
                return net, inversions
            driver = drivers.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance is None:
                net = pin
                continue
            master = instance.master
            if BUFFER.match(master):
                net = instance.pins["A"][0]
            elif INVERTER.match(master):
                net = instance.pins["A"][0]
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                net = instance.pins["CLK"][0]
            else:
                return None, inversions
        return None, inversions

    def root_port(self, path_modules, module, net, through_gates):
        """Like source_port, continued up the hierarchy given by path_modules,
        a list of (parent module, instance) from the top down."""
        inversions = 0
        for parent, instance in reversed(path_modules):
            port, step = self.source_port(module, net, through_gates)
            inversions += step
            if port is None:
                return None, inversions
            name = port.split("[")[0]
            index = port_bits(module, name).index(port)
            net = instance.pins[name][index]
            module = parent
        port, step = self.source_port(module, net, through_gates)
        return port, inversions + step

    def count(self, module, pattern, multiplier=1, result=None):
        result = {} if result is None else result
        for instance in module.instances:
            child = self.modules.get(instance.master)
            if child is not None:
                self.count(child, pattern, multiplier, result)
            elif pattern.match(instance.master):
                result[module.name] = result.get(module.name, 0) + 1
        return result


def hierarchy(design, module, path="", parents=()):
    """Yields (path, module, parents) for every module instance, top first."""
    yield path, module, parents
    for instance in module.instances:
        child = design.modules.get(instance.master)
        if child is not None:
            yield from hierarchy(design, child, f"{path}{instance.name}/", parents + ((module, instance),))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="CHAIN=PORT",
                        help="clock port of a chain; chains not named use clk")
    parser.add_argument("--params", required=True, help="SystemVerilog package with the chain figures")
    parser.add_argument("--wrapper", required=True, help="shift wrapper of the top module")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    clocks = {chain: "clk" for chain in range(arguments.chains)}
    for item in arguments.clock:
        chain, port = item.split("=")
        clocks[int(chain)] = port

    try:
        modules = parse_netlist(arguments.netlists)
    except (OSError, ParseError) as error:
        print(f"scan chains: FAIL, netlist not read: {error}")
        return 2
    if arguments.top not in modules:
        print(f"scan chains: FAIL, no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 2
    try:
        design = Design(modules)
    except ParseError as error:
        print(f"scan chains: FAIL, netlist not indexed: {error}")
        return 2
    top = modules[arguments.top]
    print(f"scan chains: read {len(modules)} modules, top {top.name} with {len(top.instances)} instances")
    for name, module in modules.items():
        if name != top.name:
            print(f"scan chains: block {name} with {len(module.instances)} instances")

    failures = []
    parents_of = {path: parents for path, _, parents in hierarchy(design, top)}
    lengths = []
    inverts = []
    chained = set()
    for chain in range(arguments.chains):
        start = f"scan_in[{chain}]"
        result, error = design.trace(top, start, "")
        if error:
            failures.append(error)
            print(f"scan chains: chain {chain}: {error}")
            lengths.append(0)
            inverts.append(0)
            continue
        flops = result["flops"]
        expected_end = f"scan_out[{chain}]"
        if result["end"] != expected_end:
            failures.append(f"chain {chain} ends at {result['end']}, not {expected_end}")
        if not flops:
            failures.append(f"chain {chain} has no flops")

        # Check the clock and the enable of each flop
        roots = {}
        for path, module, flop in flops:
            chained.add((path, flop.name))
            root, _ = design.root_port(parents_of[path], module, flop.pins["CLK"][0], True)
            roots[root] = roots.get(root, 0) + 1
            enable, enable_inversions = design.root_port(parents_of[path], module, flop.pins["SE"][0], False)
            if enable != "scan_en" or enable_inversions % 2:
                failures.append(f"chain {chain}: {path}{flop.name} has SE from {enable}")
        for path, module, latch in result["latches"]:
            root, inversions = design.root_port(parents_of[path], module, latch.pins["CLK"][0], True)
            if not latch.master.startswith("DLL") or root != clocks[chain] or inversions % 2:
                failures.append(f"chain {chain}: lockup latch {path}{latch.name} is a {latch.master} on {root}"
                                f"{' inverted' if inversions % 2 else ''}, expected one open while {clocks[chain]} is low")
        if set(roots) != {clocks[chain]}:
            failures.append(f"chain {chain} is clocked from {roots}, expected {clocks[chain]}")
        blocks = sorted({path for path, _, _ in flops if path})
        lengths.append(len(flops))
        inverts.append(result["inversions"] % 2)
        print(f"scan chains: chain {chain}: {len(flops)} flops, {len(result['latches'])} lockup latches, "
              f"{result['inversions']} inversions ({'inverted' if result['inversions'] % 2 else 'true'} at {result['end']}), "
              f"clock {','.join(str(root) for root in roots)}, blocks {' '.join(blocks) if blocks else 'none'}")

    # Every flop must be a scan flop on a chain, and every clock gate must shift
    total = 0
    unchained = []
    plain = []
    gates = []
    for path, module, parents in hierarchy(design, top):
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master):
                total += 1
                if (path, instance.name) not in chained:
                    unchained.append(f"{path}{instance.name}")
            elif PLAIN_FLOP.match(instance.master):
                plain.append(f"{path}{instance.name} ({instance.master})")
            elif CLOCK_GATE.match(instance.master):
                enable, enable_inversions = design.root_port(parents, module, instance.pins["SE"][0], False)
                if enable != "scan_en" or enable_inversions % 2:
                    gates.append(f"{path}{instance.name} from {enable}")
    for items, text in ((unchained, "scan flops on no chain"), (plain, "flops without scan"),
                        (gates, "clock gates whose SE is not scan_en")):
        if items:
            failures.append(f"{len(items)} {text}, such as {', '.join(items[:3])}")
    print(f"scan chains: {total} scan flops in the design, {len(chained)} on chains")

    # Write the figures and the wrapper for the shift bench
    count = arguments.chains
    with open(arguments.params, "w") as handle:
        handle.write("package scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAIN_COUNT = {count};\n")
        handle.write(f"  localparam int CHAIN_LENGTH [{count}] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        handle.write(f"  localparam bit CHAIN_INVERTS [{count}] = '{{{', '.join(str(bit) for bit in inverts)}}};\n")
        handle.write("endpackage\n")
    with open(arguments.wrapper, "w") as handle:
        handle.write(f"module scan_dut (\n  input logic shift_clk,\n  input logic [{count - 1}:0] chain_in,\n"
                     f"  output logic [{count - 1}:0] chain_out\n);\n\n")
        handle.write(f"  {top.name} u_dut (\n")
        connections = []
        for port in top.ports:
            direction = top.direction.get(port)
            width = len(port_bits(top, port))
            if port in ("clk", "reg_clk"):
                value = "shift_clk"
            elif port == "scan_en":
                value = "1'b1"
            elif port in ("scan_in", "scan_out"):
                if width != count:
                    print(f"scan chains: FAIL, {port} has {width} bits for {count} chains")
                    return 2
                value = "chain_in" if port == "scan_in" else "chain_out"
            elif direction == "input":
                value = f"{width}'b0"
            else:
                value = ""
            connections.append(f"    .{port} ({value})")
        handle.write(",\n".join(connections) + "\n  );\n\nendmodule\n")

    for failure in failures[:40]:
        print(f"scan chains: error: {failure}")
    if len(failures) > 40:
        print(f"scan chains: {len(failures) - 40} more errors")
    print("scan chains: not checked here: shifting, which the simulation does, and capture")
    if failures:
        print(f"scan chains: FAIL, {len(failures)} errors in {count} chains")
        return 1
    print(f"scan chains: PASS, {count} chains of {min(lengths)} to {max(lengths)} flops, every scan flop chained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
