#!/usr/bin/env python3
# Kit libraries with unconditioned clock gate arcs

import argparse
import gzip
import os
import re
import sys

# The kit's clock gates carry a falling CLK to GCLK arc whose condition is
# true whenever the gate is held open. Under case analysis that condition
# switches off the gate's unconditioned arcs, so no rising edge passes a gate
# that shift mode holds open through scan_en.
CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def main():
    parser = argparse.ArgumentParser(description="Copy Liberty files with the clock gates' falling arcs unconditioned")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+", help="kit Liberty files that hold clock gates")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.libraries:
        text, count = CONDITION.subn(r"\1", read_text(path))
        if count == 0:
            print(f"clock gate arcs: FAIL, no conditioned falling arc in {path}")
            return 1
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        with open(os.path.join(arguments.out, name), "w") as stream:
            stream.write(text)
        print(f"clock gate arcs: {name}, {count} arcs unconditioned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
