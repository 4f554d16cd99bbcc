#!/usr/bin/env python3
# Hold cells by cause

import argparse
import collections
import csv
import glob
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ParseError, parse_netlist, port_bits

CAUSES = ("top input ports", "slice ports", "register-port crossings", "scan paths", "the rest")
SLICE_CAUSES = ("slice input ports", "scan paths", "the rest")
SHOWN_POINTS = 4


class CheckError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.area = None
        self.pins = {}
        self.clock_pins = set()
        self.buses = collections.defaultdict(list)


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"LEF not read: {error}")
        master = None
        pin = None
        in_properties = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif master is None:
                if words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
            elif pin is not None:
                if words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif words[:2] == ["USE", "CLOCK"]:
                    master.clock_pins.add(pin)
                elif words == ["END", pin]:
                    pin = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                master.pins.setdefault(pin, "INPUT")
                base, bracket, index = pin.partition("[")
                if bracket and index.endswith("]") and index[:-1].isdigit():
                    master.buses[base].append(int(index[:-1]))
            elif words[0] == "CLASS":
                master.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}: unreadable SIZE of {master.name}: {line.strip()}")
                master.area = float(words[1]) * float(words[3])
            elif words == ["END", master.name]:
                master = None
    return masters


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Flat netlist with pin directions from the LEFs. Instances are numbered,
    and a driver or load is (instance, pin) or (None, port bit)."""

    def __init__(self, module, masters, slice_master):
        self.module = module
        self.names = [plain(instance.name) for instance in module.instances]
        self.masters = [instance.master for instance in module.instances]
        self.inputs = [[] for _ in module.instances]
        self.outputs = [[] for _ in module.instances]
        self.kinds = []
        self.driver = {}
        self.loads = collections.defaultdict(list)

        unknown = sorted({name for name in self.masters if name not in masters or masters[name].area is None})
        if unknown:
            raise CheckError(f"{len(unknown)} masters without a LEF size: {' '.join(unknown[:10])}")

        # Tell the kinds of instance apart
        for index, name in enumerate(self.masters):
            master = masters[name]
            if name == slice_master:
                self.kinds.append("slice")
            elif master.block:
                self.kinds.append("macro")
            elif master.clock_pins and name.startswith("ICG"):
                self.kinds.append("clock gate")
            elif master.clock_pins:
                self.kinds.append("register")
            else:
                self.kinds.append("logic")

        # Connect every pin bit
        alias = {}
        for source, target in module.aliases:
            alias[target] = alias.get(source, source)
        for index, instance in enumerate(module.instances):
            master = masters[instance.master]
            for pin, bits in instance.pins.items():
                if pin in master.buses:
                    indices = sorted(master.buses[pin], reverse=True)
                    names = [f"{pin}[{bit}]" for bit in indices]
                elif pin in master.pins:
                    names = [pin]
                else:
                    raise CheckError(f"{self.names[index]}: pin {pin} is not in the LEF of {instance.master}")
                if len(names) != len(bits):
                    raise CheckError(f"{self.names[index]}: pin {pin} has {len(bits)} bits, the LEF {len(names)}")
                for name, net in zip(names, bits):
                    if net.startswith("1'b"):
                        continue
                    net = alias.get(net, net)
                    if master.pins[name] == "OUTPUT":
                        self.outputs[index].append((name, net))
                        self.driver[net] = (index, name)
                    else:
                        self.inputs[index].append((name, net))
                        self.loads[net].append((index, name))
        self.clock_pins = [masters[name].clock_pins for name in self.masters]

        # Ports
        self.port_direction = {}
        for name, direction in module.direction.items():
            for bit in port_bits(module, name):
                self.port_direction[bit] = direction
                if direction == "input":
                    self.driver[alias.get(bit, bit)] = (None, bit)
                else:
                    self.loads[alias.get(bit, bit)].append((None, bit))

    def trace_clocks(self, clock_ports):
        """Marks the clock network forward from the clock ports through
        buffers, inverters and clock gates, and gives every register its
        clock port. A gate with more inputs stops the walk and is counted."""
        self.clock_root = {}
        stops = set()
        for port in clock_ports:
            if self.port_direction.get(port) != "input":
                raise CheckError(f"clock port {port} is not an input of {self.module.name}")
            frontier = [port]
            while frontier:
                net = frontier.pop()
                if net in self.clock_root:
                    continue
                self.clock_root[net] = port
                for index, pin in self.loads.get(net, []):
                    if index is None:
                        continue
                    kind = self.kinds[index]
                    if kind == "clock gate" and pin in self.clock_pins[index]:
                        frontier += [output for _, output in self.outputs[index]]
                    elif kind == "logic" and len(self.inputs[index]) == 1:
                        frontier += [output for _, output in self.outputs[index]]
                    elif kind == "logic":
                        stops.add(index)
        self.domain = {}
        for index, kind in enumerate(self.kinds):
            if kind == "register":
                for pin, net in self.inputs[index]:
                    if pin in self.clock_pins[index]:
                        self.domain[index] = self.clock_root.get(net)
        return stops

    def fan_in(self, start, limit):
        """Start points of every path into an instance through logic"""
        seen = {start}
        queue = collections.deque([start])
        points = []
        while queue:
            index = queue.popleft()
            for _, net in self.inputs[index]:
                if net in self.clock_root:
                    continue
                driver = self.driver.get(net)
                if driver is None:
                    points.append(("undriven", net, None))
                    continue
                source, pin = driver
                if source is None:
                    points.append(("port", pin, None))
                elif self.kinds[source] != "logic":
                    points.append((self.kinds[source], source, pin))
                elif source not in seen:
                    if len(seen) >= limit:
                        return points, len(seen), True
                    seen.add(source)
                    queue.append(source)
            if not self.inputs[index] and index != start:
                points.append(("constant", index, None))
        return points, len(seen), False

    def fan_out(self, start, limit):
        """End points of every path out of an instance through logic"""
        seen = {start}
        queue = collections.deque([start])
        points = []
        while queue:
            index = queue.popleft()
            for _, net in self.outputs[index]:
                if net in self.clock_root:
                    continue
                for target, pin in self.loads.get(net, []):
                    if target is None:
                        points.append(("port", pin, None))
                    elif self.kinds[target] != "logic":
                        points.append((self.kinds[target], target, pin))
                    elif target not in seen:
                        if len(seen) >= limit:
                            return points, len(seen), True
                        seen.add(target)
                        queue.append(target)
        return points, len(seen), False

    def clocks(self, points):
        return " ".join(sorted({str(self.domain.get(item)) for kind, item, _ in points if kind == "register"}))

    def describe(self, point):
        kind, item, pin = point
        if kind in ("port", "undriven"):
            return f"{kind} {item}"
        return f"{self.names[item]}/{pin}" if pin else self.names[item]


def classify(netlist, starts, ends, settings):
    """The first cause in CAUSES that the start and end points show, with the
    points that show it"""
    def is_reg_port(point):
        kind, item, _ = point
        return kind == "register" and netlist.names[item].startswith(settings.reg_port + ".") \
            and netlist.domain.get(item) == settings.reg_clock

    def is_lockup(point):
        kind, item, _ = point
        return kind == "register" and (netlist.names[item].startswith(settings.lockup) or netlist.masters[item].startswith("DLL"))

    def is_core_flop(point):
        kind, item, _ = point
        return kind == "register" and netlist.domain.get(item) == settings.core_clock and not is_lockup(point)

    def is_scan(point):
        kind, item, pin = point
        return (kind == "register" and pin == "SI") or (kind == "port" and item.split("[")[0] == settings.scan_out)

    evidence = [point for point in starts if point[0] == "port"]
    if evidence:
        return (SLICE_CAUSES if settings.level == "slice" else CAUSES)[0], evidence
    evidence = [point for point in starts + ends if point[0] == "slice"]
    if evidence:
        return CAUSES[1], evidence
    for sources, targets in ((is_reg_port, is_core_flop), (is_core_flop, is_reg_port)):
        source = [point for point in starts if sources(point)]
        target = [point for point in ends if targets(point)]
        if source and target:
            return CAUSES[2], source + target
    evidence = [point for point in starts if is_lockup(point)] + [point for point in ends if is_scan(point)]
    if evidence:
        return CAUSES[3], evidence
    return CAUSES[4], []


def level_causes(level):
    return SLICE_CAUSES if level == "slice" else CAUSES


def print_table(label, rows, masters, causes):
    names = sorted({row["master"] for row in rows})
    width = max([len(cause) for cause in causes] + [len(label) + 6])
    header = f"{'cause (' + label + ')':<{width}}  {'cells':>6}  {'area um2':>9}" + "".join(f"  {name:>20}" for name in names)
    print(header)
    print("-" * len(header))
    for cause in causes + ("total",):
        selected = [row for row in rows if cause in (row["cause"], "total")]
        area = sum(masters[row["master"]].area for row in selected)
        counts = collections.Counter(row["master"] for row in selected)
        if cause == "total":
            print("-" * len(header))
        print(f"{cause:<{width}}  {len(selected):>6}  {area:>9.2f}" + "".join(f"  {counts[name]:>20}" for name in names))


def main():
    parser = argparse.ArgumentParser(description="Classify the hold cells of a routed netlist by cause")
    parser.add_argument("--level", choices=("top", "slice"), default="top", help="level of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, repeatable")
    parser.add_argument("--pattern", default="hold", help="name prefix of the hold cells")
    parser.add_argument("--csv", help="one row per hold cell")
    parser.add_argument("--label", default="top", help="variant name in the table")
    parser.add_argument("--slice", default="wab_slice", help="master of the slice partition")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--reg-clock", default="reg_clk")
    parser.add_argument("--reg-port", default="u_reg_port", help="instance of the register port")
    parser.add_argument("--lockup", default="scan_lockup", help="name prefix of the lockup latches")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port")
    parser.add_argument("--limit", type=int, default=5000, help="most cells in one cone")
    settings = parser.parse_args()
    started = time.time()

    # Read the LEFs
    paths = []
    for item in settings.lef:
        found = sorted(glob.glob(item))
        if not found:
            print(f"hold cells: FAIL, no LEF matches {item}")
            return 1
        paths += found
    try:
        masters = read_lefs(paths)
    except CheckError as error:
        print(f"hold cells: FAIL, {error}")
        return 1
    print(f"hold cells: {len(masters)} masters from {len(paths)} LEFs")

    # Read the netlist
    print(f"hold cells: reading {settings.netlist}")
    try:
        modules = parse_netlist([settings.netlist])
        if len(modules) != 1:
            raise CheckError(f"{len(modules)} modules in the netlist, expected one flat module")
        netlist = Netlist(next(iter(modules.values())), masters, settings.slice)
        stops = netlist.trace_clocks([settings.core_clock] + ([settings.reg_clock] if settings.level == "top" else []))
    except (OSError, ParseError, CheckError) as error:
        print(f"hold cells: FAIL, {error}")
        return 1
    kinds = collections.Counter(netlist.kinds)
    plurals = {"logic": "logic cells", "register": "registers", "clock gate": "clock gates", "macro": "macros", "slice": "slices"}
    print(f"hold cells: {netlist.module.name} has {len(netlist.names)} instances, {len(netlist.driver)} driven nets, "
          + ", ".join(f"{kinds[kind]} {plurals[kind]}" for kind in plurals))
    domains = collections.Counter(netlist.domain.values())
    print(f"hold cells: clock network of {len(netlist.clock_root)} nets; registers by clock: "
          + ", ".join(f"{port or 'none'} {count}" for port, count in sorted(domains.items(), key=lambda item: str(item[0]))))
    if stops:
        print(f"hold cells: the clock network stops at {len(stops)} gates with more inputs, "
              f"such as {' '.join(sorted(netlist.names[index] for index in stops)[:3])}")

    # Trace and classify every hold cell
    holds = [index for index, name in enumerate(netlist.names) if name.startswith(settings.pattern)]
    print(f"hold cells: {len(holds)} instances named {settings.pattern}*")
    if not holds:
        print(f"hold cells: FAIL, no hold cell in {settings.netlist}")
        return 1

    rows = []
    truncated = 0
    largest = 0
    for count, index in enumerate(holds, 1):
        starts, before, cut_in = netlist.fan_in(index, settings.limit)
        ends, after, cut_out = netlist.fan_out(index, settings.limit)
        truncated += cut_in or cut_out
        largest = max(largest, before, after)
        starts = sorted(set(starts), key=netlist.describe)
        ends = sorted(set(ends), key=netlist.describe)
        cause, evidence = classify(netlist, starts, ends, settings)
        rows.append({
            "label": settings.label,
            "instance": netlist.names[index],
            "master": netlist.masters[index],
            "area_um2": f"{masters[netlist.masters[index]].area:.4f}",
            "cause": cause,
            "evidence": " ".join(netlist.describe(point) for point in evidence[:SHOWN_POINTS]),
            "fan_in_cells": before,
            "fan_out_cells": after,
            "cone_limit_hit": int(cut_in or cut_out),
            "start_count": len(starts),
            "starts": " ".join(netlist.describe(point) for point in starts[:SHOWN_POINTS]),
            "start_clocks": netlist.clocks(starts),
            "end_count": len(ends),
            "ends": " ".join(netlist.describe(point) for point in ends[:SHOWN_POINTS]),
            "end_clocks": netlist.clocks(ends),
        })
        if count % 1000 == 0:
            print(f"hold cells: traced {count} of {len(holds)}")
    print(f"hold cells: traced {len(holds)} cells, largest cone {largest} cells, "
          f"{truncated} cells with a cone cut at the limit of {settings.limit} cells")

    # Report
    print()
    print_table(settings.label, rows, masters, level_causes(settings.level))
    print()
    if settings.csv:
        os.makedirs(os.path.dirname(os.path.abspath(settings.csv)), exist_ok=True)
        with open(settings.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        print(f"hold cells: wrote {settings.csv}")
    total = sum(masters[row["master"]].area for row in rows)
    print(f"hold cells: {settings.label}: {len(rows)} hold cells, {total:.2f} um2, in {time.time() - started:.1f} s")
    if truncated:
        print(f"hold cells: {truncated} cells are classified on a cone cut at the limit, see cone_limit_hit in the CSV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
