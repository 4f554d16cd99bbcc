# DEF and LEF readers for the layout checks

import re

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise LayoutError(f"LEF not read: {error}")
        current = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and current is None:
                current = Master(words[1])
                if words[0] == "SITE":
                    current.kind = "SITE"
                masters[current.name] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and current.kind is None:
                current.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and current.width is None:
                if len(words) < 4 or words[2] != "BY":
                    raise LayoutError(f"{path}: unreadable SIZE of {current.name}: {line.strip()}")
                current.width = float(words[1])
                current.height = float(words[3])
            elif words[0] == "END" and len(words) == 2 and words[1] == current.name:
                current = None
    return masters


class Component:
    def __init__(self, name, master, status, x, y, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f"DEF not read: {error}")
    layout = Layout()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no UNITS line")
    layout.units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        layout.die = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+) STEP (\d+) (\d+))? ;", text, re.M):
        x, y = int(match.group(3)), int(match.group(4))
        count_x = int(match.group(6) or 1)
        count_y = int(match.group(7) or 1)
        step_x = int(match.group(8) or 0)
        step_y = int(match.group(9) or 0)
        layout.rows.append((match.group(2), x, y, count_x, count_y, step_x, step_y))
    row_lines = len(re.findall(r"^ROW ", text, re.M))
    if row_lines != len(layout.rows):
        raise LayoutError(f"{path}: {row_lines - len(layout.rows)} ROW lines not read")

    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: unreadable component {' '.join(words[:6])}")
        status, x, y, orientation = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orientation = words[index + 5]
            elif word == "UNPLACED":
                status = word
        layout.components.append(Component(words[1], words[2], status, x, y, orientation))
    if len(layout.components) != declared:
        raise LayoutError(f"{path}: {len(layout.components)} components read, {declared} declared")
    return layout
