#!/usr/bin/env python3
# Packer counterexample summary
import re
import sys

STEP = 10


def read_vcd(path):
    codes = {}
    changes = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$var"):
                fields = line.split()
                codes.setdefault(fields[3], []).append(fields[4])
            elif line.startswith("#"):
                time = int(line[1:])
            elif line[0] in "01xz" and len(line.split()) == 1:
                changes.append((time, line[1:].strip(), line[0]))
            elif line[0] == "b":
                value, code = line[1:].split()
                changes.append((time, code, value))
    return codes, changes


def cycles(codes, changes):
    # The inputs of a cycle are applied at its step and the registers move
    # half a step later, so a cycle is read at its step.
    values = {}
    rows = []
    index = 0
    last = max(time for time, _, _ in changes)
    for cycle in range(last // STEP + 1):
        while index < len(changes) and changes[index][0] <= cycle * STEP:
            _, code, value = changes[index]
            for name in codes.get(code, []):
                values[name] = value
            index += 1
        rows.append(dict(values))
    return rows


def number(row, name):
    value = row.get(name, "x")
    return int(value, 2) if re.fullmatch("[01]+", value) else None


def field(row, name, low, width):
    value = number(row, name)
    return None if value is None else (value >> low) & ((1 << width) - 1)


def lines(count):
    return f"{count} line" if count == 1 else f"{count} lines"


def main():
    codes, changes = read_vcd(sys.argv[1])
    rows = cycles(codes, changes)
    failing = next((cycle for cycle, row in enumerate(rows) if row.get("trigger") == "1"), None)
    print(f"trace of {len(rows)} cycles, outputs differ first in cycle {failing}")
    if failing is None:
        return 1

    # Outputs that differ
    row = rows[failing]
    for name in sorted(name for name in row if name.startswith("gold_")):
        other = "gate_" + name[5:]
        if row[name] != row.get(other):
            print(f"  {name[5:]}: gold {number(row, name):#x}, gate {number(row, other):#x}")

    # Line entries that differ, from the cycle they first do
    for buffer in range(2):
        for slot in range(16):
            name = f"u_packer.g_buffer[{buffer}].g_line[{slot}].line_field"
            first = next((cycle for cycle, row in enumerate(rows)
                          if row.get("gold." + name) != row.get("gate." + name)), None)
            if first is not None:
                count = field(rows[first - 1], "gold.u_packer.count_q", 5 * buffer, 5)
                print(f"  buffer {buffer} line {slot} differs from cycle {first}, "
                      f"loaded by the mutant alone with the count at {count}")

    # Page events of the unchanged packer
    packer = "gold.u_packer."
    levels = {"reset low": ("in_rst_n", "0"), "test enable high": ("in_scan_en", "1")}
    since = {}
    counts = {"fill": 0, "credit": 0}
    events = []
    for cycle, row in enumerate(rows[:failing + 1]):
        for level, (name, value) in levels.items():
            if row.get(name) == value and level not in since:
                since[level] = cycle
            if row.get(name) != value and level in since:
                events.append((since[level], f"{level} to cycle {cycle - 1}"))
                del since[level]
        counts["fill"] += row.get("in_fill_valid") == "1"
        counts["credit"] += row.get("in_page_credit") == "1"
        if row.get("in_rst_n") == "0":
            continue
        open_buffer = number(row, packer + "open_q")
        current = 1 - open_buffer
        fill_buffer = number(row, packer + "fill_q")
        send_buffer = number(row, packer + "send_q")
        if row.get(packer + "open_page") == "1":
            page = number(row, packer + "next_page_q")
            events.append((cycle, f"buffer {open_buffer} opens page {page:#x}"))
        if row.get(packer + "close_page") == "1":
            count = field(row, packer + "count_q", 5 * current, 5)
            events.append((cycle, f"buffer {current} closes with {lines(count)}"))
        if row.get(packer + "fill_complete") == "1":
            events.append((cycle, f"buffer {fill_buffer} filled ({counts['fill']} fill words so far)"))
        if row.get(packer + "send_beat") == "1" and number(row, packer + "beat_q") == 0:
            count = field(row, packer + "count_q", 5 * send_buffer, 5)
            events.append((cycle, f"buffer {send_buffer} sends beat 0 with {lines(count)} "
                                  f"({counts['credit']} credits so far)"))
    for level, cycle in since.items():
        events.append((cycle, f"{level} to the end"))
    for cycle, event in sorted(events, key=lambda item: item[0]):
        print(f"  cycle {cycle}: {event}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
