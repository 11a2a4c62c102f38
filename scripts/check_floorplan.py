#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed floorplan and scan against the plan
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

LEVELS = ("rdc_ingest", "njombe_rdc")
PARTITION = "rdc_ingest"
SRAM = "fakeram_256x128"

UTILIZATION_LIMIT = {"rdc_ingest": 0.57, "njombe_rdc": 0.52}
TOP_ROUTING_LAYER = {"rdc_ingest": "M5", "njombe_rdc": "M7"}
CHANNEL_MAX_WIDTH = 12.0
PARTITION_COUNT   = 4
BANK_COUNT        = 8
OWN_CHAINS        = 4
CHAINS_PER_BLOCK  = 4

# Edge, layer and name pattern of each port group. A group without an edge may
# sit anywhere, and one without a layer is not checked.
PIN_PLAN = {
    "rdc_ingest": [
        ("north", "M5", r"ing_valid|ing_ready|ing_last|ing_data\[\d+\]"),
        ("east",  "M4", r"kept_\w+(\[\d+\])?|stat_live|cfg_\w+(\[\d+\])?|clk_core|rst_core_n"),
        ("west",  "M4", r"clk_ing|rst_ing_n|scan_en|test_mode|scan_(in|out)\[\d+\]"),
        (None,    "M5", r"VDD|VSS"),
    ],
    "njombe_rdc": [
        ("north", "M5", r"ing[0-3]_(valid|ready|last|data\[\d+\])"),
        ("south", "M5", r"gth_\w+(\[\d+\])?|clk_out"),
        ("west",  "M4", r"clk_core|clk_ing[0-3]|rst_core_n|rst_ing[0-3]_n"
                        r"|scan_en|test_mode|scan_(in|out)\[\d+\]"),
        (None,    None, r"VDD|VSS"),
    ],
}

FLOP_MASTER     = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP       = re.compile(r"^SDF[HL]x")
LATCH_MASTER    = re.compile(r"^(DLL|DHL)x")
LOCKUP_MASTER   = re.compile(r"^DLLx")
BUFFER_MASTER   = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE      = re.compile(r"^ICG")
FIRST_STAGE     = re.compile(r"\.stages?_q\[0\]")

# ----------------------------------------------------------------------------
# Errors and results
# ----------------------------------------------------------------------------


class ParseError(Exception):
    pass


class Result:
    def __init__(self, name, passed, measured, limit, findings=()):
        self.name = name
        self.passed = passed
        self.measured = measured
        self.limit = limit
        self.findings = list(findings)

    def line(self):
        verdict = "PASS" if self.passed else "FAIL"
        return f"{verdict}  {self.name:<15} {self.measured}; limit {self.limit}"


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.directions = {}
        self.pin_rects = []

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_filler(self):
        return self.kind == "CORE SPACER" or re.match(r"^(FILLER|DECAP)", self.name)


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error}")
        macro = None
        site = None
        pin = None
        in_port = False
        in_properties = False
        for number, line in enumerate(lines, 1):
            words = [word for word in line.split() if word != ";"]
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            try:
                if site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END":
                        site = None
                    continue
                if macro is None:
                    if key == "MACRO":
                        macro = Macro(words[1])
                    elif key == "SITE":
                        site = words[1]
                    continue
                if key == "END":
                    if len(words) > 1 and words[1] == macro.name:
                        macros[macro.name] = macro
                        macro = None
                        pin = None
                    elif len(words) > 1 and pin is not None and words[1] == pin:
                        pin = None
                    in_port = False
                elif key == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                elif key == "OBS":
                    pin = None
                elif key == "DIRECTION" and pin is not None:
                    macro.directions[pin] = words[1]
                elif key == "PORT" and pin is not None:
                    in_port = True
                elif key == "RECT" and in_port:
                    values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                    macro.pin_rects.append((pin, values))
            except (IndexError, ValueError):
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}'")
        if macro is not None:
            raise ParseError(f"{path}: MACRO {macro.name} has no END")
    return macros, sites


def lef_paths():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef_dir = Path(platform) / "lef"
    paths = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    paths.append(lef_dir / f"{SRAM}.lef")
    return paths


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"


class Port:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                    "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}


def read_section(tokens, index, section):
    """Return the statements of a counted section and the index after its END."""
    if tokens[index + 1:index + 2] and tokens[index + 2:index + 3] == [";"]:
        count = int(tokens[index + 1])
        index += 3
    else:
        raise ParseError(f"{section} has no count")
    found = []
    body = []
    while True:
        if index >= len(tokens):
            raise ParseError(f"section {section} has no END")
        token = tokens[index]
        if token == "END" and not body:
            if tokens[index + 1:index + 2] != [section]:
                raise ParseError(f"END {section} expected")
            index += 2
            break
        if token == ";":
            if not body or body[0] != "-":
                raise ParseError(f"{section}: statement without '-': {' '.join(body[:6])}")
            found.append(body)
            body = []
        else:
            body.append(token)
        index += 1
    if len(found) != count:
        raise ParseError(f"{section} declares {count} entries and holds {len(found)}")
    return found, index


def read_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ParseError(f"point expected at '{' '.join(tokens[index:index + 4])}'")
    return int(round(float(tokens[index + 1]))), int(round(float(tokens[index + 2])))


def read_component(body):
    if len(body) < 3:
        raise ParseError(f"short component '{' '.join(body)}'")
    component = Component(body[1], body[2])
    for index, token in enumerate(body):
        if token in ("PLACED", "FIXED", "COVER") and body[index - 1] == "+":
            component.status = token
            component.x, component.y = read_point(body, index + 1)
            component.orient = body[index + 5]
    return component


def read_port(body):
    port = Port(unescape(body[1]))
    group = []
    index = 2
    while index < len(body):
        token = body[index]
        if token != "+":
            index += 1
            continue
        key = body[index + 1]
        if key == "NET":
            port.net = body[index + 2]
        elif key == "DIRECTION":
            port.direction = body[index + 2]
        elif key == "USE":
            port.use = body[index + 2]
        elif key == "PORT":
            group = []
        elif key == "LAYER":
            layer = body[index + 2]
            at = index + 3
            while body[at] != "(":
                at += 1
            low = read_point(body, at)
            high = read_point(body, at + 4)
            group.append((layer, low, high))
        elif key in ("PLACED", "FIXED", "COVER"):
            origin = read_point(body, index + 2)
            orient = body[index + 6]
            for layer, low, high in group:
                port.shapes.append((layer, place_rect(low, high, origin, orient)))
            group = []
        index += 2
    return port


def read_net(design, body):
    name = body[1]
    members = []
    index = 2
    while index < len(body) and body[index] != "+":
        if body[index] != "(":
            raise ParseError(f"net {name}: connection expected at '{body[index]}'")
        instance, pin = body[index + 1], unescape(body[index + 2])
        while body[index] != ")":
            index += 1
        members.append((instance, pin))
        design.pin_net[(instance, pin)] = name
        index += 1
    design.nets[name] = members


def read_def(text):
    tokens = text.split()
    design = Design()
    seen = set()
    index = 0
    while index < len(tokens):
        key = tokens[index]
        try:
            if key == "DESIGN":
                design.name = tokens[index + 1]
            elif key == "UNITS":
                design.dbu = int(tokens[index + 3])
            elif key == "DIEAREA":
                points = []
                at = index + 1
                while tokens[at] == "(":
                    points.append(read_point(tokens, at))
                    at += 4
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                x, y = int(tokens[index + 3]), int(tokens[index + 4])
                count_x, count_y = int(tokens[index + 7]), int(tokens[index + 9])
                step_x, step_y = int(tokens[index + 11]), int(tokens[index + 12])
                design.rows.append((tokens[index + 2], x, y, count_x, count_y, step_x, step_y))
            elif key in ("COMPONENTS", "PINS", "NETS"):
                body, index = read_section(tokens, index, key)
                seen.add(key)
                for item in body:
                    if key == "COMPONENTS":
                        component = read_component(item)
                        design.components[component.name] = component
                    elif key == "PINS":
                        port = read_port(item)
                        design.ports[port.name] = port
                    else:
                        read_net(design, item)
                continue
            elif key in SKIPPED_SECTIONS:
                while not (tokens[index] == "END" and tokens[index + 1] == key):
                    index += 1
                index += 2
                continue
            elif key == "END" and tokens[index + 1:index + 2] == ["DESIGN"]:
                seen.add("END DESIGN")
                break
        except (IndexError, ValueError) as error:
            raise ParseError(f"cannot read the {key} statement near token {index}: {error}")
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1
    missing = [part for part in ("COMPONENTS", "PINS", "NETS", "END DESIGN") if part not in seen]
    if design.dbu is None or design.die is None or not design.rows:
        missing.append("UNITS, DIEAREA or ROW")
    if missing:
        raise ParseError("DEF lacks " + ", ".join(missing))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_rect(low, high, origin, orient):
    if orient not in ("N", "S", "W", "E", "FN", "FS", "FW", "FE"):
        raise ParseError(f"unknown orientation {orient}")
    a = orient_point(low[0], low[1], orient)
    b = orient_point(high[0], high[1], orient)
    return (origin[0] + min(a[0], b[0]), origin[1] + min(a[1], b[1]),
            origin[0] + max(a[0], b[0]), origin[1] + max(a[1], b[1]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def micron(value, design):
    return value / design.dbu


def area_um2(box, design):
    return (box[2] - box[0]) * (box[3] - box[1]) / design.dbu ** 2


class Layout:
    """A parsed DEF with its masters, sizes and netlist queries."""

    def __init__(self, level, design, macros, sites):
        self.level = level
        self.design = design
        self.macros = macros
        self.sites = sites
        unknown = sorted({c.master for c in design.components.values() if c.master not in macros})
        if unknown:
            raise ParseError(f"no LEF view for {', '.join(unknown[:5])}")
        self.clock_roots = {}

    def master(self, component):
        return self.macros[component.master]

    def box(self, component):
        macro = self.master(component)
        width = round(macro.width * self.design.dbu)
        height = round(macro.height * self.design.dbu)
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.design.rows:
            if site not in self.sites:
                raise ParseError(f"no LEF view for site {site}")
            site_w, site_h = (round(value * self.design.dbu) for value in self.sites[site])
            width = (count_x - 1) * step_x + site_w
            height = (count_y - 1) * step_y + site_h
            boxes.append((x, y, x + width, y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def cells(self):
        return [c for c in self.design.components.values() if not self.master(c).is_block()]

    def blocks(self):
        return [c for c in self.design.components.values() if self.master(c).is_block()]

    def cell_area(self):
        total = 0.0
        for component in self.cells():
            macro = self.master(component)
            if not macro.is_filler():
                total += macro.width * macro.height
        return total

    # Netlist queries ---------------------------------------------------------

    def driver(self, net):
        """Driver of a net as ('port', name) or ('pin', instance, pin)."""
        if net is None:
            return None
        for instance, pin in self.design.nets.get(net, ()):
            if instance == "PIN":
                port = self.design.ports.get(pin)
                if port is not None and port.direction == "INPUT":
                    return ("port", pin)
                continue
            component = self.design.components.get(instance)
            if component is None:
                raise ParseError(f"net {net} names unknown instance {instance}")
            if self.master(component).directions.get(pin) == "OUTPUT":
                return ("pin", instance, pin)
        return None

    def trace(self, net, through_latches):
        """Follow a net back through buffers and inverters, and latches if asked.

        Returns the first other driver and the latches passed on the way."""
        latches = []
        visited = set()
        while True:
            if net in visited:
                return None, latches
            visited.add(net)
            source = self.driver(net)
            if source is None or source[0] == "port":
                return source, latches
            instance = source[1]
            master = self.design.components[instance].master
            if BUFFER_MASTER.match(master):
                net = self.design.pin_net.get((instance, "A"))
            elif through_latches and LATCH_MASTER.match(master):
                latches.append(instance)
                net = self.design.pin_net.get((instance, "D"))
            else:
                return source, latches

    def clock_root(self, instance):
        """Port or cell at the root of an instance's clock, behind buffers and gates."""
        net = self.design.pin_net.get((instance, "CLK"))
        start = net
        if start in self.clock_roots:
            return self.clock_roots[start]
        visited = set()
        root = "unclocked"
        while net is not None and net not in visited:
            visited.add(net)
            source = self.driver(net)
            if source is None:
                break
            if source[0] == "port":
                root = source[1]
                break
            cell = source[1]
            master = self.design.components[cell].master
            if BUFFER_MASTER.match(master):
                net = self.design.pin_net.get((cell, "A"))
            elif CLOCK_GATE.match(master):
                net = self.design.pin_net.get((cell, "CLK"))
            else:
                root = unescape(cell)
                break
        self.clock_roots[start] = root
        return root


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------


def check_utilization(layout, partition):
    design = layout.design
    core = layout.core()
    core_area = area_um2(core, design)
    limit = UTILIZATION_LIMIT[layout.level]
    cells = layout.cell_area()
    if layout.level == PARTITION:
        used = cells
        detail = f"{cells:.1f} um2 of cells over {core_area:.1f} um2"
    else:
        if partition is None:
            raise ParseError("the top's utilization needs the partition DEF (--partition-def)")
        block_cells = partition.cell_area()
        srams = [b for b in layout.blocks() if b.master == SRAM]
        sram_area = sum(layout.master(b).width * layout.master(b).height for b in srams)
        count = sum(1 for b in layout.blocks() if b.master == PARTITION)
        used = cells + count * block_cells + sram_area
        detail = (f"top {cells:.1f} + {count} x {block_cells:.1f} partition + "
                  f"{sram_area:.1f} SRAM um2 over {core_area:.1f} um2")
    figure = used / core_area
    return Result("utilization", figure <= limit, f"{100 * figure:.2f} % ({detail})",
                  f"{100 * limit:.2f} %")


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------


def partitions_by_index(layout):
    found = {}
    for block in layout.blocks():
        if block.master == PARTITION:
            number = re.search(r"\d+", unescape(block.name))
            if number is None:
                raise ParseError(f"partition {block.name} carries no number")
            found[int(number.group())] = block
    return found


def banks_by_index(layout):
    found = {}
    for block in layout.blocks():
        if block.master == SRAM:
            name = unescape(block.name)
            number = re.search(r"\d+", name)
            bank_set = re.search(r"u_bank_([ab])", name)
            if number is None or bank_set is None:
                raise ParseError(f"SRAM {name} names no bank and set")
            found[(int(number.group()), bank_set.group(1))] = block
    return found


def plain_channels(layout):
    partitions = partitions_by_index(layout)
    channels = []
    for west, east in ((0, 1), (2, 3)):
        if west in partitions and east in partitions:
            left = layout.box(partitions[west])
            right = layout.box(partitions[east])
            channels.append((f"P{west}/P{east}",
                             (left[2], min(left[1], right[1]), right[0], max(left[3], right[3]))))
    return channels


def check_keepouts(layout, halo):
    design = layout.design
    core = layout.core()
    findings = []
    keepouts = []
    if layout.level != PARTITION:
        if halo is None:
            raise ParseError("no tapcell halo found in the top's floorplan script")
        halo_x, halo_y = (round(value * design.dbu) for value in halo)
        keepouts = [(f"channel {name}", box) for name, box in plain_channels(layout)]
        for block in layout.blocks():
            keepouts.append((f"halo of {unescape(block.name)}",
                             grow(layout.box(block), halo_x, halo_y)))
    checked = 0
    for cell in layout.cells():
        if cell.status == "UNPLACED":
            findings.append(f"{unescape(cell.name)} is not placed")
            continue
        checked += 1
        box = layout.box(cell)
        inside = core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
        if not inside:
            findings.append(f"{unescape(cell.name)} lies outside the core margin "
                            f"at ({micron(box[0], design):.3f}, {micron(box[1], design):.3f})")
        for name, area in keepouts:
            if overlaps(box, area):
                findings.append(f"{unescape(cell.name)} inside the {name} "
                                f"at ({micron(box[0], design):.3f}, {micron(box[1], design):.3f})")
    if layout.level == PARTITION:
        limit = "no cell in the core margin"
    else:
        limit = (f"no cell in the core margin, the plain channels or the "
                 f"{halo[0]:.3f} um halo of {len(layout.blocks())} blocks")
    return Result("keep-outs", not findings, f"{len(findings)} of {checked} cells inside", limit,
                  findings)


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------


def port_edges(port, die):
    edges = set()
    for layer, box in port.shapes:
        if box[3] >= die[3]:
            edges.add("north")
        if box[1] <= die[1]:
            edges.add("south")
        if box[2] >= die[2]:
            edges.add("east")
        if box[0] <= die[0]:
            edges.add("west")
    return edges


def check_pin_sides(layout):
    design = layout.design
    plan = [(edge, layer, re.compile(pattern)) for edge, layer, pattern in PIN_PLAN[layout.level]]
    findings = []
    for port in sorted(design.ports.values(), key=lambda item: item.name):
        name = unescape(port.name)
        rule = next((item for item in plan if item[2].fullmatch(name)), None)
        if rule is None:
            findings.append(f"{name} is not in the pin plan")
            continue
        edge, layer, _ = rule
        if edge is None and layer is None:
            continue
        if not port.shapes:
            findings.append(f"{name} has no placed shape")
            continue
        layers = sorted({shape[0] for shape in port.shapes})
        if layer is not None and layers != [layer]:
            findings.append(f"{name} is on {', '.join(layers)}, planned on {layer}")
        if edge is not None:
            edges = port_edges(port, design.die)
            if edges != {edge}:
                where = ", ".join(sorted(edges)) or "no edge"
                findings.append(f"{name} is on {where}, planned on the {edge} edge")
    plan_text = ", ".join(f"{edge} {layer}" for edge, layer, _ in PIN_PLAN[layout.level] if edge)
    return Result("pin sides", not findings,
                  f"{len(findings)} of {len(design.ports)} ports off plan", plan_text, findings)


# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------


def pin_face(layout, component):
    """Edge that an SRAM's signal pins face once placed."""
    macro = layout.master(component)
    xs = [(rect[0] + rect[2]) / 2 for pin, rect in macro.pin_rects if pin not in ("VDD", "VSS")]
    if not xs:
        raise ParseError(f"{macro.name} has no signal pin shapes")
    west_in_r0 = sum(xs) / len(xs) < macro.width / 2
    if component.orient in ("N", "FS"):
        return "west" if west_in_r0 else "east"
    if component.orient in ("FN", "S"):
        return "east" if west_in_r0 else "west"
    return "north or south"


def check_macros(layout):
    design = layout.design
    if layout.level == PARTITION:
        blocks = layout.blocks()
        names = ", ".join(unescape(block.name) for block in blocks[:5])
        return Result("macros", not blocks, f"{len(blocks)} macros", "none in the partition",
                      [f"unexpected macro {names}"] if blocks else [])

    findings = []
    partitions = partitions_by_index(layout)
    banks = banks_by_index(layout)
    if sorted(partitions) != list(range(PARTITION_COUNT)):
        findings.append(f"partitions found: {sorted(partitions)}")
    expected_banks = [(index, bank_set) for index in range(BANK_COUNT) for bank_set in "ab"]
    if sorted(banks) != expected_banks:
        findings.append(f"{len(banks)} SRAMs found, {len(expected_banks)} planned")
    for block in layout.blocks():
        if block.master not in (SRAM, PARTITION):
            findings.append(f"unplanned macro {unescape(block.name)} ({block.master})")
        if block.status not in ("PLACED", "FIXED", "COVER"):
            findings.append(f"{unescape(block.name)} is not placed")

    # Orientation and pin faces
    for (index, bank_set), bank in sorted(banks.items()):
        orient, face = ("FN", "east") if bank_set == "a" else ("N", "west")
        label = f"{bank_set.upper()}{index} {unescape(bank.name)}"
        if bank.orient != orient:
            findings.append(f"{label} is {bank.orient}, planned {orient}")
        if pin_face(layout, bank) != face:
            findings.append(f"{label} has its pins facing {pin_face(layout, bank)}, planned {face}")
    for index, block in sorted(partitions.items()):
        orient = "N" if index < 2 else "FN"
        if block.orient != orient:
            findings.append(f"P{index} {unescape(block.name)} is {block.orient}, planned {orient}")

    # Order west to east
    column = [banks[key] for key in expected_banks if key in banks]
    for west, east in zip(column, column[1:]):
        if layout.box(west)[2] > layout.box(east)[0]:
            findings.append(f"{unescape(west.name)} is not west of {unescape(east.name)}")
    channel_widths = []
    if len(partitions) == PARTITION_COUNT and column:
        sram_west = min(layout.box(bank)[0] for bank in column)
        sram_east = max(layout.box(bank)[2] for bank in column)
        strip = [("P0", layout.box(partitions[0])), ("P1", layout.box(partitions[1])),
                 ("SRAM block", (sram_west, 0, sram_east, 0)),
                 ("P2", layout.box(partitions[2])), ("P3", layout.box(partitions[3]))]
        for (west_name, west), (east_name, east) in zip(strip, strip[1:]):
            if west[2] > east[0]:
                findings.append(f"{west_name} is not west of {east_name}")
        for west, east in ((0, 1), (2, 3)):
            gap = layout.box(partitions[east])[0] - layout.box(partitions[west])[2]
            width = micron(gap, design)
            channel_widths.append(width)
            if width > CHANNEL_MAX_WIDTH:
                findings.append(f"channel P{west}/P{east} is {width:.3f} um wide")
    widths = " and ".join(f"{width:.3f}" for width in channel_widths) or "no"
    return Result("macros", not findings,
                  f"{len(findings)} misplaced, channels {widths} um",
                  f"Ai FN pins east, Bi N pins west, P0 P1 N | SRAM | P2 P3 FN, "
                  f"channels {CHANNEL_MAX_WIDTH:.1f} um", findings)


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------


def is_first_stage(layout, instance):
    if FIRST_STAGE.search(unescape(instance)):
        return "by name"
    source, _ = layout.trace(layout.design.pin_net.get((instance, "D")), False)
    if source is None:
        return ""
    if source[0] == "port":
        return f"D from port {source[1]}"
    master = layout.design.components[source[1]].master
    if FLOP_MASTER.match(master) and layout.clock_root(source[1]) != layout.clock_root(instance):
        return "D from another clock tree"
    return ""


def walk_chain(layout, chain):
    """Flops of chain k from scan_in[k] to scan_out[k], with the problems met."""
    design = layout.design
    problems = []
    members = []
    latches = []
    out_port = design.ports.get(f"scan_out[{chain}]")
    if out_port is None or out_port.net is None:
        return members, latches, [f"chain {chain}: scan_out[{chain}] missing or unconnected"]
    source, passed = layout.trace(out_port.net, True)
    latches.extend(passed)
    seen = set()
    while True:
        if source is None:
            where = f"at {unescape(members[-1])}" if members else f"at scan_out[{chain}]"
            problems.append(f"chain {chain}: undriven or looping scan path {where}")
            break
        if source[0] == "port":
            if source[1] != f"scan_in[{chain}]":
                problems.append(f"chain {chain}: starts at port {source[1]}")
            break
        instance = source[1]
        master = design.components[instance].master
        if not FLOP_MASTER.match(master):
            after = f"SI of {unescape(members[-1])}" if members else f"scan_out[{chain}]"
            problems.append(f"chain {chain}: {after} driven by {unescape(instance)} ({master})")
            break
        if instance in seen:
            problems.append(f"chain {chain}: loops at {unescape(instance)}")
            break
        seen.add(instance)
        members.append(instance)
        net = design.pin_net.get((instance, "SI"))
        if net is None:
            problems.append(f"chain {chain}: SI of {unescape(instance)} is unconnected")
            break
        source, passed = layout.trace(net, True)
        latches.extend(passed)
    members.reverse()
    return members, latches, problems


def walk_through_chains(layout):
    """Top chains that pass through the partitions, port to pin and pin to port."""
    design = layout.design
    problems = []
    partitions = partitions_by_index(layout)
    for index, block in sorted(partitions.items()):
        for bit in range(CHAINS_PER_BLOCK):
            chain = OWN_CHAINS + CHAINS_PER_BLOCK * index + bit
            source, _ = layout.trace(design.pin_net.get((block.name, f"scan_in[{bit}]")), False)
            if source != ("port", f"scan_in[{chain}]"):
                problems.append(f"chain {chain}: P{index} scan_in[{bit}] "
                                f"not fed by scan_in[{chain}]")
            port = design.ports.get(f"scan_out[{chain}]")
            source, _ = layout.trace(port.net if port else None, False)
            if source != ("pin", block.name, f"scan_out[{bit}]"):
                problems.append(f"chain {chain}: scan_out[{chain}] not driven by "
                                f"P{index} scan_out[{bit}]")
    return problems


def check_scan(layout):
    design = layout.design
    flops = sorted(c.name for c in layout.cells() if FLOP_MASTER.match(c.master))
    latches = sorted(c.name for c in layout.cells() if LATCH_MASTER.match(c.master))
    plain = [name for name in flops if not SCAN_FLOP.match(design.components[name].master)]

    chains = {}
    chain_problems = []
    used_latches = []
    for chain in range(OWN_CHAINS):
        members, passed, problems = walk_chain(layout, chain)
        chains[chain] = members
        used_latches.extend(passed)
        chain_problems.extend(problems)
    if layout.level != PARTITION:
        chain_problems.extend(walk_through_chains(layout))

    in_ports = sorted(p for p in design.ports if re.fullmatch(r"scan_in\[\d+\]", p))
    out_ports = sorted(p for p in design.ports if re.fullmatch(r"scan_out\[\d+\]", p))
    planned = OWN_CHAINS
    if layout.level != PARTITION:
        planned += CHAINS_PER_BLOCK * PARTITION_COUNT
    if len(in_ports) != planned or len(out_ports) != planned:
        chain_problems.append(f"{len(in_ports)} scan_in and {len(out_ports)} scan_out ports, "
                              f"{planned} planned")

    chained = [name for members in chains.values() for name in members]
    repeated = len(chained) - len(set(chained))
    left_out = sorted(set(flops) - set(chained))
    if repeated:
        chain_problems.append(f"{repeated} flops on more than one chain")
    if left_out:
        chain_problems.append(f"{len(left_out)} flops on no chain, such as {unescape(left_out[0])}")

    stray = sorted(set(latches) - set(used_latches))
    flop_findings = [f"{unescape(name)} is {design.components[name].master}" for name in plain]
    flop_findings += [f"latch {unescape(name)} is on no chain" for name in stray]
    results = [Result("scan flops", not flop_findings,
                      f"{len(flops) - len(plain)} of {len(flops)} flops scan, "
                      f"{len(stray)} stray latches", "every flop SDFH/SDFL", flop_findings)]

    through = ""
    if layout.level != PARTITION:
        through = f", {planned - OWN_CHAINS} through the partitions"
    results.append(Result("scan chains", not chain_problems,
                          f"{sum(1 for m in chains.values() if m)} chains traced, "
                          f"{len(chain_problems)} problems",
                          f"{OWN_CHAINS} chains scan_in[k] to scan_out[k]{through}",
                          chain_problems))

    # Lengths
    lengths = [len(chains[chain]) for chain in range(OWN_CHAINS)]
    low = len(flops) // OWN_CHAINS
    high = -(-len(flops) // OWN_CHAINS)
    bad = [f"chain {chain}: {length} flops" for chain, length in enumerate(lengths)
           if not low <= length <= high]
    results.append(Result("chain lengths", not bad and not chain_problems,
                          " ".join(str(length) for length in lengths),
                          f"{low} to {high} ({len(flops)} flops / {OWN_CHAINS})",
                          bad or (["chains are broken"] if chain_problems else [])))

    # Lockup latches at every change of clock tree
    lockup_findings = []
    changes = 0
    for chain in range(OWN_CHAINS):
        members = chains[chain]
        for earlier, later in zip(members, members[1:]):
            _, between = layout.trace(design.pin_net.get((later, "SI")), True)
            root = layout.clock_root(earlier)
            if root != layout.clock_root(later):
                changes += 1
                if not between:
                    lockup_findings.append(f"chain {chain}: no lockup latch between "
                                           f"{unescape(earlier)} ({root}) and {unescape(later)} "
                                           f"({layout.clock_root(later)})")
                elif not LOCKUP_MASTER.match(design.components[between[-1]].master):
                    lockup_findings.append(f"chain {chain}: lockup latch {unescape(between[-1])} "
                                           f"is {design.components[between[-1]].master}, not DLL")
                elif layout.clock_root(between[-1]) != root:
                    lockup_findings.append(f"chain {chain}: lockup latch {unescape(between[-1])} "
                                           f"is on {layout.clock_root(between[-1])}, not {root}")
            elif between:
                lockup_findings.append(f"chain {chain}: unneeded latch {unescape(between[0])}")
    roots = sorted({layout.clock_root(name) for name in flops})
    results.append(Result("lockup latches", not lockup_findings,
                          f"{changes} tree changes, {len(used_latches)} latches, "
                          f"trees traced to {' '.join(roots) or 'none'}",
                          "one latch on the earlier tree per change", lockup_findings))

    # Chain ends
    end_findings = []
    for chain in range(OWN_CHAINS):
        if chains[chain]:
            last = chains[chain][-1]
            reason = is_first_stage(layout, last)
            if reason:
                end_findings.append(f"chain {chain} ends on first stage {unescape(last)} "
                                    f"({reason})")
        else:
            end_findings.append(f"chain {chain} has no flops")
    results.append(Result("chain ends", not end_findings,
                          f"{len(end_findings)} of {OWN_CHAINS} chains end on a first stage",
                          "none on an rdc_sync or rdc_reset_sync first stage", end_findings))
    return results


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------


def flow_texts(level):
    files = sorted((ROOT / "flow" / level).glob("*.tcl"))
    files += sorted((ROOT / "flow" / "common").glob("*.tcl"))
    files += sorted((ROOT / "flow").glob("*.tcl"))
    if not files:
        raise ParseError(f"no flow scripts for {level}")
    return {str(path.relative_to(ROOT)): path.read_text() for path in files}


def tcl_commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def tcl_variables(texts):
    values = {}
    for text in texts.values():
        for command in tcl_commands(text):
            match = re.match(r"^set\s+(?:::)?(\w+|env\(\w+\))\s+\{?\"?([\w.\-]+)\"?\}?\s*$",
                             command)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def substitute(word, values):
    def value(match):
        name = match.group(1) or match.group(2) or match.group(3)
        if name not in values:
            raise ParseError(f"cannot resolve ${name} in '{word}'")
        return values[name]
    return re.sub(r"\$\{(\w+)\}|\$(?:::)?(env\(\w+\))|\$(\w+)", value, word)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if match is None:
        raise ParseError(f"'{name}' is not a metal layer")
    return int(match.group(1))


def layer_procs(texts):
    # A proc that passes its own arguments to set_routing_layers is judged at
    # its call sites, where the layers are written out.
    procs = {}
    for text in texts.values():
        name = None
        params = []
        for command in tcl_commands(text):
            match = re.match(r"^proc\s+(\w+)\s+\{([^}]*)\}", command)
            if match:
                name = match.group(1)
                params = match.group(2).split()
                continue
            if name and command.startswith("set_routing_layers"):
                for option, word in re.findall(r"-(signal|clock)\s+\$(\w+)", command):
                    if word in params:
                        procs.setdefault(name, {})[option] = params.index(word)
    return procs


def check_routing_layers(level, texts):
    limit = TOP_ROUTING_LAYER[level]
    values = tcl_variables(texts)
    procs = layer_procs(texts)
    parameters = {f"${param}" for text in texts.values() for command in tcl_commands(text)
                  for match in [re.match(r"^proc\s+\w+\s+\{([^}]*)\}", command)] if match
                  for param in match.group(1).split()}
    signal_tops = []
    other_tops = []
    for path, text in texts.items():
        for command in tcl_commands(text):
            words = command.split()
            if words and words[0] in procs:
                for option, index in procs[words[0]].items():
                    if index + 1 >= len(words):
                        raise ParseError(f"{path}: '{command}' lacks its {option} layers")
                    top = substitute(words[index + 1], values).split("-")[-1]
                    (signal_tops if option == "signal" else other_tops).append((path, top))
            if command.startswith("set_routing_layers"):
                for option, word in re.findall(r"-(signal|clock)\s+(\S+)", command):
                    if word in parameters:
                        continue
                    top = substitute(word, values).split("-")[-1]
                    (signal_tops if option == "signal" else other_tops).append((path, top))
            for word in re.findall(r"-top_routing_layer\s+(\S+)", command):
                other_tops.append((path, substitute(word, values)))
            for word in re.findall(r"MAX_ROUTING_LAYER\)?\s+(\S+)", command):
                signal_tops.append((path, substitute(word, values)))
    findings = []
    if not signal_tops:
        folders = sorted({str(Path(path).parent) for path in texts})
        findings.append(f"no set_routing_layers -signal in {' or '.join(folders)}")
    for path, top in signal_tops:
        if top != limit:
            findings.append(f"{path}: signal routing up to {top}")
    for path, top in other_tops:
        if layer_number(top) > layer_number(limit):
            findings.append(f"{path}: routing up to {top}")
    found = " ".join(sorted({top for _, top in signal_tops + other_tops})) or "no setting"
    return Result("routing layers", not findings, f"top layer {found}", f"top layer {limit}",
                  findings)


def tapcell_halo(texts, level):
    values = tcl_variables(texts)
    for path, text in texts.items():
        if not path.startswith(f"flow/{level}/"):
            continue
        for command in tcl_commands(text):
            if command.startswith("tapcell"):
                x = re.search(r"-halo_width_x\s+(\S+)", command)
                y = re.search(r"-halo_width_y\s+(\S+)", command)
                if x and y:
                    return (float(substitute(x.group(1), values)),
                            float(substitute(y.group(1), values)))
    return None


# ----------------------------------------------------------------------------
# Running
# ----------------------------------------------------------------------------


def load(level, text, macros, sites):
    return Layout(level, read_def(text), macros, sites)


def partition_macro(partition):
    """View of the partition as a block, from its own DEF."""
    design = partition.design
    macro = Macro(PARTITION)
    macro.kind = "BLOCK"
    macro.width = micron(design.die[2] - design.die[0], design)
    macro.height = micron(design.die[3] - design.die[1], design)
    for port in design.ports.values():
        macro.directions[port.name] = port.direction
    return macro


def run_checks(level, text, partition_text, texts, views):
    macros, sites = views
    partition = None
    if level != PARTITION:
        if partition_text is None:
            raise ParseError("the top needs the partition DEF (--partition-def)")
        partition = load(PARTITION, partition_text, macros, sites)
        macros = dict(macros)
        macros[PARTITION] = partition_macro(partition)
    layout = load(level, text, macros, sites)
    if layout.design.name != level:
        raise ParseError(f"the DEF holds design {layout.design.name}, not {level}")
    halo = tapcell_halo(texts, level) if level != PARTITION else None
    results = guarded("utilization", check_utilization, layout, partition)
    results += guarded("keep-outs", check_keepouts, layout, halo)
    results += guarded("pin sides", check_pin_sides, layout)
    results += guarded("macros", check_macros, layout)
    results += guarded("scan", check_scan, layout)
    results += guarded("routing layers", check_routing_layers, level, texts)
    return results, layout


def guarded(name, check, *arguments):
    """Run one check; an input it cannot read makes it fail rather than stop the rest."""
    try:
        found = check(*arguments)
    except ParseError as error:
        return [Result(name, False, "not measured", "a readable input", [str(error)])]
    return found if isinstance(found, list) else [found]


def report(results, stream=sys.stdout, detail=5):
    for result in results:
        print(result.line(), file=stream)
        if not result.passed:
            for finding in result.findings[:detail]:
                print(f"      {finding}", file=stream)
            if len(result.findings) > detail:
                print(f"      and {len(result.findings) - detail} more", file=stream)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise ParseError(f"{what}: '{old}' found {text.count(old)} times")
    return text.replace(old, new)


def component_line(text, name):
    match = re.search(r"^\s*- " + re.escape(name) + r" .*$", text, re.MULTILINE)
    if match is None:
        raise ParseError(f"component {name} not found in the DEF text")
    return match.group(0)


def move_component(text, name, x, y):
    line = component_line(text, name)
    moved = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", f"+ PLACED ( {x} {y} ) N", line)
    if moved == line:
        raise ParseError(f"component {name} carries no placement on one line")
    return text.replace(line, moved)


def alter_sram(text, layout):
    bank = banks_by_index(layout)[(BANK_COUNT // 2, "a")]
    line = component_line(text, bank.name)
    flipped = text.replace(line, line.replace(f") {bank.orient} ", ") N "))
    return flipped, "macros", unescape(bank.name)


def alter_port(text, layout):
    design = layout.design
    port = next(p for p in sorted(design.ports.values(), key=lambda p: p.name)
                if p.use == "SIGNAL" and port_edges(p, design.die) & {"west", "east"})
    pattern = re.compile(r"(- " + re.escape(port.name) + r" \+ NET[^;]*?\+ (?:FIXED|PLACED) \( )"
                         r"(-?\d+) (-?\d+)( \) \w+ ;)", re.DOTALL)
    match = pattern.search(text)
    if match is None:
        raise ParseError(f"port {port.name} has no placement to move")
    x = design.die[0] + design.die[2] - int(match.group(2))
    altered = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" \
        + text[match.end():]
    return altered, "pin sides", unescape(port.name)


def alter_keepout(text, layout):
    design = layout.design
    cell = next(c for c in sorted(layout.cells(), key=lambda c: c.name)
                if BUFFER_MASTER.match(c.master) and c.status == "PLACED")
    core = layout.core()
    if layout.level == PARTITION:
        x, y = design.die[0], (core[1] + core[3]) // 2
    else:
        channel = plain_channels(layout)[0][1]
        x, y = (channel[0] + channel[2]) // 2, (channel[1] + channel[3]) // 2
    return move_component(text, cell.name, x, y), "keep-outs", unescape(cell.name)


def alter_scan(text, layout):
    members, _, _ = walk_chain(layout, 1)
    if not members:
        raise ParseError("chain 1 holds no flops to cut")
    flop = members[len(members) // 2]
    return replace_once(text, f" ( {flop} SI )", "", "scan cut"), "scan chains", unescape(flop)


def alter_layers(texts, level):
    limit = TOP_ROUTING_LAYER[level]
    raised = f"M{layer_number(limit) + 1}"
    joined = {path: re.sub(r"\\\n", " ", text) for path, text in texts.items()}
    names = set()
    for text in joined.values():
        names.update(re.findall(r"set_routing_layers[^\n]*-signal\s+\S+-\$\{?(\w+)", text))
    altered = {}
    found = False
    for path, text in joined.items():
        new = re.sub(r"(set_routing_layers[^\n]*-signal\s+\S+-)" + limit + r"\b",
                     r"\g<1>" + raised, text)
        for name in names:
            new = re.sub(r"(^\s*set\s+" + name + r"\s+)" + limit + r"\b", r"\g<1>" + raised, new,
                         flags=re.MULTILINE)
        found = found or new != text
        altered[path] = new
    if found:
        return texts, altered, ""
    stand_in = {"flow/stand_in.tcl": f"set_routing_layers -signal M2-{limit}\n"}
    raised_in = {"flow/stand_in.tcl": f"set_routing_layers -signal M2-{raised}\n"}
    return stand_in, raised_in, " (a stand-in setting, since the flow holds none)"


def mentions(result, name):
    return any(name in finding for finding in result.findings)


def self_test(level, text, partition_text, texts, views):
    lines = []
    results, layout = run_checks(level, text, partition_text, texts, views)
    by_name = {result.name: result for result in results}
    alterations = [("port moved to the far edge", alter_port)]
    if level == PARTITION:
        alterations.append(("cell moved into the core margin", alter_keepout))
    else:
        alterations.append(("SRAM flipped", alter_sram))
        alterations.append(("cell moved into a plain channel", alter_keepout))
    alterations.append(("scan connection cut", alter_scan))

    for label, alter in alterations:
        try:
            altered, target, name = alter(text, layout)
            found, _ = run_checks(level, altered, partition_text, texts, views)
        except (ParseError, StopIteration, IndexError, KeyError) as error:
            lines.append((False, f"{label}: could not be made ({type(error).__name__} {error})"))
            continue
        result = next((item for item in found if item.name == target), None)
        baseline = by_name.get(target)
        caught = (result is not None and baseline is not None and not result.passed
                  and mentions(result, name) and not mentions(baseline, name))
        lines.append((caught, f"{label} ({name}): {target} "
                              f"{'fails on it' if caught else 'does not report it'}"))

    good, raised, note = alter_layers(texts, level)
    before = check_routing_layers(level, good)
    after = check_routing_layers(level, raised)
    caught = before.passed and not after.passed
    lines.append((caught, f"layer limit raised{note}: routing layers "
                          f"{'fails on it' if caught else 'does not report it'}"))

    for caught, line in lines:
        print(f"{'PASS' if caught else 'FAIL'}  self-test       {line}")
    return [caught for caught, _ in lines]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed level against its floorplan and scan plan.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--partition-def",
                        help="placed partition DEF, for the top's flat utilization "
                             "(default: build/rdc_ingest/place.def)")
    parser.add_argument("--self-test", action="store_true",
                        help="alter copies of the DEF and the flow settings "
                             "and show that each is caught")
    options = parser.parse_args()

    try:
        views = read_lef(lef_paths())
        text = read_text(options.def_file)
        partition_text = None
        if options.level != PARTITION:
            partition_path = options.partition_def or ROOT / "build" / PARTITION / "place.def"
            partition_text = read_text(partition_path)
        texts = flow_texts(options.level)
        if options.self_test:
            verdicts = self_test(options.level, text, partition_text, texts, views)
        else:
            results, _ = run_checks(options.level, text, partition_text, texts, views)
            report(results)
            verdicts = [result.passed for result in results]
    except ParseError as error:
        print(f"FAIL  parse           {error}")
        print("0 passed, 1 failed")
        return 2
    except Exception as error:
        print(f"FAIL  internal        {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 2
    passed = sum(verdicts)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
