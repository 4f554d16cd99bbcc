#!/usr/bin/env python3
# Netlist copy without some ports

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST TOP OUT PORT..")
    source, top, out, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    # Find the header of the top module
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    # Turn the dropped outputs into wires so their drivers stay
    body = text[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {top}")

    with open(out, "w") as handle:
        handle.write(text[:header.start()])
        handle.write(f"module {top} (" + ",\n    ".join(kept) + ");")
        handle.write(body)
        handle.write(text[body_end:])
    print(f"drop ports: {out} without {' '.join(sorted(ports))}")


if __name__ == "__main__":
    main()
