#!/usr/bin/env python3
# Fan-in cones for a functional ECO

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import OUTPUT_PINS, ParseError, parse_netlist  # noqa: E402

CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance_name):
    """Register name without the escape and the inferred-cell suffix."""
    return FLOP_SUFFIX.sub("", instance_name.lstrip("\\"))


def load_design(path):
    modules = parse_netlist([path])
    if len(modules) != 1:
        raise ParseError(f"{path}: expected one flat module, found {len(modules)}")
    return next(iter(modules.values()))


def index_design(module):
    drivers = {}
    loads = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                if CELL.search(instance.master) and pin in OUTPUT_PINS:
                    if bit in drivers:
                        raise ParseError(f"net {bit} has two drivers")
                    drivers[bit] = (instance, pin)
                else:
                    loads.setdefault(bit, []).append((instance, pin))
    registers = {}
    for instance in module.instances:
        if FLOP.match(instance.master):
            registers[register_name(instance.name)] = instance
    return drivers, loads, registers


def main():
    parser = argparse.ArgumentParser(description="List the fan-in cones of changed registers as Tcl data")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--register", action="append", required=True,
                        help="changed or new register, glob on the name without the cell suffix")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    # Read both netlists
    try:
        patched = load_design(arguments.patched)
        release = load_design(arguments.release)
    except (OSError, ParseError) as error:
        print(f"eco cones: FAIL, {error}")
        return 1
    drivers, loads, registers = index_design(patched)
    _, _, released = index_design(release)
    print(f"eco cones: {len(registers)} registers in the patched netlist, {len(released)} in the release")

    # Changed registers, new ones among them
    problems = []
    chosen = sorted(name for name in registers
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.register))
    for pattern in arguments.register:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            problems.append(f"pattern {pattern} matches no register")
    added = sorted(set(registers) - set(released))
    removed = sorted(set(released) - set(registers))
    for name in added:
        if name not in chosen:
            problems.append(f"new register {name} is not listed as changed")
    for name in removed:
        problems.append(f"register {name} of the release is gone, which the ECO does not handle")

    # Walk each cone back to registers, macros and ports
    cone = {}
    order = []
    net_names = {}
    boundary = {}
    pending = []
    for name in chosen:
        flop = registers[name]
        data = flop.pins.get("D")
        if not data or len(data) != 1:
            problems.append(f"register {name} has no single D pin")
            continue
        pending.append(data[0])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or FLOP.match(driver[0].master):
            boundary[net] = driver
            continue
        instance = driver[0]
        if instance.name not in cone:
            cone[instance.name] = instance
            order.append(instance)
            for pin, bits in instance.pins.items():
                if pin not in OUTPUT_PINS:
                    pending.extend(bit for bit in bits if not bit.startswith("1'b"))

    # Every load of a new register must lie in a copied cone or be a changed register
    chosen_instances = {registers[name].name for name in chosen}
    for name in added:
        for pin, bits in registers[name].pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for bit in bits:
                for instance, _ in loads.get(bit, []):
                    if instance.name not in cone and instance.name not in chosen_instances:
                        problems.append(f"new register {name} feeds {instance.name}, outside the copied cones")

    # Name the copied nets and describe the boundary
    def new_net(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    # Registers keep the release's names in the database, whatever cell suffix synthesis gives them now
    def database_name(instance):
        name = register_name(instance.name)
        if FLOP.match(instance.master) and name in released:
            return released[name].name.lstrip("\\")
        return instance.name.lstrip("\\")

    boundary_rows = []
    for net, driver in sorted(boundary.items()):
        if driver is not None:
            instance, pin = driver
            boundary_rows.append((new_net(net), "driver", database_name(instance), pin))
        elif net in patched.direction and patched.direction[net] == "input" or \
                re.sub(r"\[\d+\]$", "", net) in patched.direction:
            boundary_rows.append((new_net(net), "port", net, ""))
        else:
            macro_pins = [(instance, pin) for instance, pin in loads.get(net, [])
                          if not CELL.search(instance.master)]
            if not macro_pins:
                problems.append(f"net {net} at the cone's edge has no driver")
                continue
            boundary_rows.append((new_net(net), "macro", " ".join(f"{i.name.lstrip(chr(92))}/{p}" for i, p in macro_pins), ""))

    cell_rows = []
    pin_rows = []
    for number, instance in enumerate(order):
        name = f"eco_cell_{number}"
        cell_rows.append((name, instance.master))
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                problems.append(f"{instance.name} pin {pin} has {len(bits)} bits")
                continue
            if bits[0].startswith("1'b"):
                problems.append(f"{instance.name} pin {pin} is tied to a constant")
                continue
            pin_rows.append((name, pin, new_net(bits[0])))

    # A new register takes its clock and place from the first changed register of the release that it feeds
    feeds = {}
    for name in chosen:
        if name in added:
            continue
        stack = [registers[name].pins["D"][0]]
        reached = set()
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            driver = boundary.get(net, drivers.get(net))
            if driver is None:
                continue
            instance = driver[0]
            if FLOP.match(instance.master):
                feeds.setdefault(register_name(instance.name), name)
                continue
            for pin, bits in instance.pins.items():
                if pin not in OUTPUT_PINS:
                    stack.extend(bits)
    register_rows = []
    for name in chosen:
        flop = registers[name]
        anchor = ""
        if name in added:
            if name not in feeds:
                problems.append(f"new register {name} feeds no changed register of the release")
                continue
            anchor = database_name(registers[feeds[name]])
        register_rows.append((database_name(flop), flop.master, "new" if name in added else "changed",
                              new_net(flop.pins["D"][0]), new_net(flop.pins["QN"][0]), anchor))

    if problems:
        for problem in problems:
            print(f"eco cones: {problem}")
        print(f"eco cones: FAIL, {len(problems)} problems")
        return 1

    # Write the Tcl data
    def braced(values):
        return "{" + " ".join("{" + str(value) + "}" for value in values) + "}"

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {arguments.patched}; not edited by hand\n")
        out.write("set eco_registers {\n")
        for row in register_rows:
            out.write(f"    {braced(row)}\n")
        out.write("}\nset eco_cells {\n")
        for row in cell_rows:
            out.write(f"    {braced(row)}\n")
        out.write("}\nset eco_pins {\n")
        for row in pin_rows:
            out.write(f"    {braced(row)}\n")
        out.write("}\nset eco_boundary {\n")
        for row in boundary_rows:
            out.write(f"    {braced(row)}\n")
        out.write("}\n")
    kinds = {}
    for row in boundary_rows:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    print(f"eco cones: {len(chosen)} registers ({len(added)} new), {len(cell_rows)} cells, "
          f"{len(net_names)} nets, boundary {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
    print(f"eco cones: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
