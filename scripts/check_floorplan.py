#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Floorplan, pin, macro, tap and scan checks
# ==============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

CHECKS = ["utilization", "regions", "keepouts", "pins", "macros", "taps", "scan", "layers"]

# Least row length between the macros of a pair. It is fixed here rather than
# read from pair_gap, which also places the macros, so that a smaller setting
# cannot lower its own bar. The halos on both sides are the flow's row cut, so
# a wider halo raises the bar.
PAIR_ROWS = 14.0


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

def tcl_words(text):
    """Split Tcl text into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 0
            start = index
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start + 1:index])
            index += 1
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 1
        words.append(text[start:index])
    return words


def read_settings(path):
    """Plain 'set name value' lines of the flow's settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            words = tcl_words(rest[:find_close(rest) + 1])
            settings[match.group(1)] = words[0]
        else:
            settings[match.group(1)] = rest.split("\n", 1)[0].strip()
    return settings


def find_close(text):
    depth = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in settings")


def tcl_dict(text):
    words = tcl_words(text)
    return {words[i]: tcl_words(words[i + 1]) for i in range(0, len(words), 2)}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.signal_pins = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin_use = None
        pin_rects = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master.kind:
                master.kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin_use = "SIGNAL"
                pin_rects = []
            elif words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif words[0] == "RECT" and pin_use is not None:
                pin_rects.append([float(w) for w in words[1:5]])
            elif words[0] == "END" and pin_use is not None and len(words) > 1:
                if pin_use == "SIGNAL":
                    master.signal_pins.extend(pin_rects)
                pin_use = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.special_layers = set()
        self.signal_layers = set()
        self.declared = {}
        self.found = {}
        self.complete = False


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path, with_nets=True):
    design = Design()
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in re.findall(r"-?\d+", line)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design.rows.append(words)
            elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "NETS", "SPECIALNETS"):
                section = words[0]
                design.declared[section] = int(words[1])
                body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                design.complete = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body, with_nets)
            section = None
            continue
        body.append(line)
    if section is not None:
        raise ValueError(f"{path} ends inside {section}")
    return design


def parse_section(design, section, body, with_nets):
    scale = design.units
    if section == "COMPONENTS":
        design.found[section] = 0
        for text in statements(body):
            design.found[section] += 1
            words = text.split()
            status = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            place = None
            if status:
                place = (int(status.group(2)) / scale, int(status.group(3)) / scale, status.group(4))
            design.components[words[1]] = (words[2], place)
    elif section == "PINS":
        for text in statements(body):
            words = text.split()
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\w+)", text)
            use = re.search(r"\+ USE (\w+)", text)
            design.pins[words[1]] = {
                "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
            }
    elif section == "REGIONS":
        for text in statements(body):
            words = text.split()
            corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
            numbers = [int(value) / scale for corner in corners for value in corner]
            design.regions[words[1]] = tuple(numbers[:4])
    elif section == "GROUPS":
        for text in statements(body):
            words = text.split()
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(word)
            region = re.search(r"\+ REGION (\S+)", text)
            design.groups[words[1]] = (region.group(1) if region else None, members)
    elif section == "NETS":
        for text in statements(body):
            words = text.split()
            if with_nets:
                head = text.split("+", 1)[0]
                design.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
                design.signal_layers.add(layer)
    elif section == "SPECIALNETS":
        for text in statements(body):
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
                design.special_layers.add(layer)


def core_box(design):
    """Core bounding box from the rows, in microns."""
    boxes = [row_box(design, row) for row in design.rows]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


SITE = (0.054, 0.270)


def row_box(design, row):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    x = int(row[3]) / design.units
    y = int(row[4]) / design.units
    count_x = int(row[7])
    step_x = int(row[11]) / design.units if len(row) > 11 else SITE[0]
    return (x, y, x + count_x * step_x, y + SITE[1])


def plain(name):
    return name.replace("\\", "")


def component_box(design, masters, name):
    master_name, place = design.components[name]
    master = masters[master_name]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        return (x, y, x + master.height, y + master.width)
    return (x, y, x + master.width, y + master.height)


def is_block(masters, master_name):
    return masters[master_name].kind.startswith("BLOCK")


def is_tap(masters, master_name):
    return masters[master_name].kind == "CORE WELLTAP"


def is_filler(masters, master_name):
    return masters[master_name].kind == "CORE SPACER"


class Unreadable(Exception):
    pass


def read_taps_def(path):
    """DEF of the taps stage, refused unless rows and components read in full."""
    try:
        design = read_def(path, with_nets=False)
    except (OSError, ValueError, IndexError) as error:
        raise Unreadable(str(error))
    if not design.complete:
        raise Unreadable(f"{path} has no END DESIGN")
    if not design.rows:
        raise Unreadable(f"{path} has no rows")
    if "COMPONENTS" not in design.declared:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if design.found.get("COMPONENTS", 0) != design.declared["COMPONENTS"]:
        raise Unreadable(f"{path} declares {design.declared['COMPONENTS']} components "
                         f"and holds {design.found.get('COMPONENTS', 0)}")
    for row in design.rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        if (len(row) != 14 or row[6] != "DO" or row[8] != "BY" or row[10] != "STEP"
                or not all(re.fullmatch(r"-?\d+", row[i]) for i in (3, 4, 7, 9, 11, 12))):
            raise Unreadable(f"unreadable row: {' '.join(row)}")
        if row[9] != "1":
            raise Unreadable(f"row {row[1]} is {row[9]} rows high")
    return design


def row_segments(design, keepouts):
    """Spans of every row left outside the macro keep-outs, in microns."""
    segments = []
    for row in design.rows:
        x0, y0, x1, y1 = row_box(design, row)
        spans = [(x0, x1)]
        for k0, l0, k1, l1 in keepouts:
            if l0 >= y1 - 1e-6 or l1 <= y0 + 1e-6:
                continue
            cut = []
            for s0, s1 in spans:
                if k1 <= s0 or k0 >= s1:
                    cut.append((s0, s1))
                    continue
                if k0 > s0:
                    cut.append((s0, k0))
                if k1 < s1:
                    cut.append((k1, s1))
            spans = cut
        segments.extend((s0, y0, s1, y1) for s0, s1 in spans)
    return segments


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Result:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.failed = False
        self.broken = False

    def info(self, text):
        self.lines.append(f"  {text}")

    def fail(self, text):
        self.lines.append(f"  FAIL {text}")
        self.failed = True


def area_of(design, masters, with_taps):
    cells = macros = 0.0
    for master_name, place in design.components.values():
        if is_filler(masters, master_name):
            continue
        master = masters[master_name]
        area = master.width * master.height
        if is_block(masters, master_name):
            macros += area
        elif with_taps or not is_tap(masters, master_name):
            cells += area
    return cells, macros


def check_utilization(args, settings, masters, result):
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tol"])
    start = read_def(args.floorplan_def, with_nets=False)
    core = core_box(start)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, macros = area_of(start, masters, with_taps=False)
    figure = (cells + macros) / core_area
    result.info(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
                f"die {start.die[2] - start.die[0]:.0f} x {start.die[3] - start.die[1]:.0f} dbu")
    result.info(f"starting utilization {100 * figure:.2f}% (cells {cells:.1f} um2, macros {macros:.1f} um2)")
    if abs(figure - target) > tolerance:
        result.fail(f"starting utilization {100 * figure:.2f}% is not {100 * target:.0f}% +/- {100 * tolerance:.0f}")
    die_width = start.die[2] - start.die[0]
    die_height = start.die[3] - start.die[1]
    if abs(die_width - 2 * die_height) > 1:
        result.fail(f"die {die_width:.0f} x {die_height:.0f} dbu is not twice as wide as tall")
    if args.placed is not None:
        cells, macros = area_of(args.placed, masters, with_taps=True)
        result.info(f"placed utilization {100 * (cells + macros) / core_area:.2f}% (cells and taps {cells:.1f} um2)")


def region_figures(design, masters):
    """Cell area and free row area of each region."""
    member_of = {}
    for group, (region, members) in design.groups.items():
        for member in members:
            member_of[member] = region
    figures = {}
    for region, box in design.regions.items():
        free = 0.0
        for row in design.rows:
            rx0, ry0, rx1, ry1 = row_box(design, row)
            if ry0 >= box[1] and ry1 <= box[3]:
                free += max(0.0, min(rx1, box[2]) - max(rx0, box[0])) * (ry1 - ry0)
        cells = 0.0
        for name, (master_name, place) in design.components.items():
            if is_block(masters, master_name) or is_filler(masters, master_name):
                continue
            region_name = member_of.get(name)
            if region_name is None and place is not None:
                x0, y0, x1, y1 = component_box(design, masters, name)
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                if box[0] <= cx < box[2] and box[1] <= cy <= box[3]:
                    region_name = region
            if region_name == region:
                master = masters[master_name]
                cells += master.width * master.height
        figures[region] = (cells, free)
    return figures


def check_regions(args, settings, masters, result):
    limit = float(settings["density_limit"])
    start = read_def(args.start_def, with_nets=False)
    expected = list(tcl_dict(settings["region_units"]).keys())
    if sorted(start.regions) != sorted(expected):
        result.fail(f"regions {sorted(start.regions)} instead of {sorted(expected)}")
    placed = region_figures(args.placed, masters) if args.placed is not None else {}
    for region, (cells, free) in region_figures(start, masters).items():
        box = start.regions[region]
        density = cells / free if free else float("inf")
        line = f"{region:7s} {box[2] - box[0]:7.3f} um wide, start density {100 * density:5.1f}%"
        if region in placed:
            placed_cells, placed_free = placed[region]
            line += f", placed {100 * placed_cells / placed_free:5.1f}%"
        result.info(line)
        if density > limit:
            result.fail(f"{region} density {100 * density:.1f}% at the start of placement is over {100 * limit:.0f}%")


def check_keepouts(args, settings, masters, result):
    design = args.placed
    halo = float(settings["macro_halo"])
    keepouts = []
    for name, (master_name, place) in design.components.items():
        if is_block(masters, master_name) and place is not None:
            x0, y0, x1, y1 = component_box(design, masters, name)
            keepouts.append((name, x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    intruders = 0
    for name, (master_name, place) in design.components.items():
        if is_block(masters, master_name) or place is None:
            continue
        x0, y0, x1, y1 = component_box(design, masters, name)
        for macro, k0, l0, k1, l1 in keepouts:
            if x0 < k1 - 1e-6 and k0 + 1e-6 < x1 and y0 < l1 - 1e-6 and l0 + 1e-6 < y1:
                intruders += 1
                if intruders <= 10:
                    result.fail(f"{plain(name)} lies in the halo of {plain(macro)}")
                break
    result.info(f"{len(keepouts)} macro halos of {halo} um, {intruders} cells inside")
    if intruders:
        result.fail(f"{intruders} cells inside macro halos")


def port_bits(design, pattern):
    return [name for name in design.pins if fnmatch.fnmatchcase(name, pattern)]


def check_pins(args, settings, masters, result):
    design = args.placed
    x0, y0, x1, y1 = [v / design.units for v in design.die]
    edges = tcl_dict(settings["pin_edges"])
    planned = {}
    for edge, patterns in edges.items():
        for pattern in patterns:
            names = port_bits(design, pattern)
            if not names:
                result.fail(f"{edge} edge: no port matches {pattern}")
            for name in names:
                planned[name] = edge
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in planned:
            result.fail(f"{name} has no planned edge")
            continue
        if pin["place"] is None:
            result.fail(f"{name} is not placed")
            continue
        x, y = pin["place"]
        sides = {"west": abs(x - x0), "east": abs(x - x1), "south": abs(y - y0), "north": abs(y - y1)}
        side = min(sides, key=sides.get)
        if side != planned[name]:
            result.fail(f"{name} is on the {side} edge instead of the {planned[name]}")
    for edge in edges:
        places = [design.pins[n]["place"] for n, e in planned.items() if e == edge and design.pins[n]["place"]]
        if not places:
            continue
        axis = 1 if edge in ("west", "east") else 0
        middle = (y0 + y1) / 2 if axis else (x0 + x1) / 2
        centre = (min(p[axis] for p in places) + max(p[axis] for p in places)) / 2
        result.info(f"{edge:5s} {len(places):3d} ports, group centre {centre - middle:+.2f} um from the middle of the edge")


ORIENT_PIN_EDGE = {
    # where the LEF's west pin edge ends up
    "N": "west", "FS": "west", "FN": "east", "S": "east",
}


def check_macros(args, settings, masters, result):
    design = args.placed
    core = core_box(design)
    middle = (core[0] + core[2]) / 2
    halo = float(settings["macro_halo"])
    least_gap = PAIR_ROWS + 2 * halo
    macros = [(n, m, p) for n, (m, p) in design.components.items() if is_block(masters, m)]
    if len(macros) != 8:
        result.fail(f"{len(macros)} macros instead of 8")
    columns = defaultdict(list)
    for name, master_name, place in macros:
        if place is None:
            result.fail(f"{plain(name)} is not placed")
            continue
        master = masters[master_name]
        if not master.signal_pins or any(r[0] > 0.0 for r in master.signal_pins):
            result.fail(f"{master_name}: signal pins are not all on the west edge of the LEF")
        x0, y0, x1, y1 = component_box(design, masters, name)
        side = "west" if (x0 + x1) / 2 < middle else "east"
        orient = place[2]
        wanted = "FN" if side == "west" else "N"
        pin_edge = ORIENT_PIN_EDGE.get(orient)
        facing = "east" if side == "west" else "west"
        flush = "north" if abs(y1 - core[3]) < 1e-3 else "south" if abs(y0 - core[1]) < 1e-3 else None
        result.info(f"{plain(name):40s} {side} {orient:2s} pins {pin_edge}, "
                    f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {flush or 'not flush'}")
        if orient != wanted:
            result.fail(f"{plain(name)} is {orient} in the {side} region instead of {wanted}")
        if pin_edge != facing:
            result.fail(f"{plain(name)} has its pins on the {pin_edge} edge, away from the centre")
        if flush is None:
            result.fail(f"{plain(name)} is flush with neither the north nor the south core edge")
        else:
            columns[(side, flush)].append((x0, x1, name))
        if x0 < core[0] - 1e-3 or x1 > core[2] + 1e-3 or y0 < core[1] - 1e-3 or y1 > core[3] + 1e-3:
            result.fail(f"{plain(name)} lies outside the core")
    for (side, flush), boxes in sorted(columns.items()):
        boxes.sort()
        for (a0, a1, a), (b0, b1, b) in zip(boxes, boxes[1:]):
            gap = b0 - a1
            result.info(f"{side} {flush} pair gap {gap:.3f} um, rows {gap - 2 * halo:.3f} um between the halos")
            if gap < least_gap - 1e-3:
                result.fail(f"{side} {flush} macros are {gap:.3f} um apart, under {least_gap:.1f} "
                            f"({PAIR_ROWS:.0f} um of rows and two {halo} um halos)")


def check_taps(args, settings, masters, result):
    tap_master = settings["tap_master"]
    halo = float(settings["macro_halo"])
    try:
        design = read_taps_def(args.taps_def)
    except Unreadable as error:
        result.broken = True
        result.fail(f"taps DEF not read: {error}")
        return
    if tap_master not in masters or not is_tap(masters, tap_master):
        result.fail(f"{tap_master} is not a well tap in the LEF")
        return

    keepouts = []
    taps = defaultdict(list)
    for name, (master_name, place) in design.components.items():
        if master_name not in masters:
            raise KeyError(f"{plain(name)}: master {master_name} not in the LEF")
        if place is None:
            continue
        if is_block(masters, master_name):
            x0, y0, x1, y1 = component_box(design, masters, name)
            keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        elif master_name == tap_master:
            x0, y0, x1, y1 = component_box(design, masters, name)
            taps[round(y0, 3)].append((x0, x1))
    if len(keepouts) != 8:
        result.fail(f"{len(keepouts)} placed macros instead of 8")

    # Pieces narrower than a tap can hold no cell but filler
    tap_width = masters[tap_master].width
    segments = []
    slivers = 0
    for segment in row_segments(design, keepouts):
        if segment[2] - segment[0] < tap_width - 1e-6:
            slivers += 1
        else:
            segments.append(segment)
    if not segments:
        result.fail("no row segment outside the macro keep-outs")
        return

    bare = []
    for x0, y0, x1, y1 in segments:
        inside = [t for t in taps[round(y0, 3)] if t[0] >= x0 - 1e-6 and t[1] <= x1 + 1e-6]
        if not inside:
            bare.append((x0, y0, x1))
    shortest = min(segments, key=lambda s: s[2] - s[0])
    tap_count = sum(len(spans) for spans in taps.values())
    result.info(f"{len(segments)} row segments in {len(design.rows)} rows, {tap_count} {tap_master} cells")
    result.info(f"shortest segment {shortest[2] - shortest[0]:.3f} um, "
                f"({shortest[0]:.3f}, {shortest[1]:.3f}) to ({shortest[2]:.3f}, {shortest[1]:.3f})")
    if slivers:
        result.info(f"{slivers} pieces narrower than a tap left out")
    result.info(f"segments without a tap: {len(bare)}")
    for x0, y0, x1 in bare[:10]:
        result.fail(f"row segment ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y0:.3f}), {x1 - x0:.3f} um, has no well tap")
    if bare:
        result.fail(f"{len(bare)} of {len(segments)} row segments have no well tap")


def check_scan(args, settings, masters, result):
    design = args.placed
    core_chains = int(settings["scan_core_chains"])
    sync_first = settings["sync_first_stage"]
    if not os.path.exists(args.chains):
        result.fail(f"no chain file {args.chains}")
        return
    chains = defaultdict(list)
    for line in open(args.chains):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        chains[int(words[0])].append((int(words[1]), words[2]))
    if sorted(chains) != list(range(core_chains + 1)):
        result.fail(f"chains {sorted(chains)} instead of 0 to {core_chains}")
        return
    lengths = {c: len(v) for c, v in chains.items()}
    core_lengths = [lengths[c] for c in range(core_chains)]
    result.info(f"lengths {[lengths[c] for c in sorted(lengths)]}")
    if max(core_lengths) - min(core_lengths) > 1:
        result.fail(f"clk_core chains differ by {max(core_lengths) - min(core_lengths)} flops")

    scan_flops = {n for n, (m, p) in design.components.items() if m.startswith("SDFH")}
    listed = [name for chain in chains.values() for _, name in chain]
    if sorted(listed) != sorted(scan_flops):
        result.fail(f"{len(listed)} flops on chains, {len(scan_flops)} scan flops placed")

    connections = defaultdict(set)
    terms = defaultdict(list)
    for net, net_terms in design.nets.items():
        for inst, pin in net_terms:
            connections[(inst, pin)].add(net)
            terms[net].append((inst, pin))
    for chain, flops in sorted(chains.items()):
        flops = [name for _, name in sorted(flops)]
        wanted = "clk_core" if chain < core_chains else "clk_reg"
        wrong = [name for name in flops if clock_port(connections, terms, name) != wanted]
        if wrong:
            result.fail(f"chain {chain}: {len(wrong)} flops not on {wanted}, first {plain(wrong[0])}")
        if re.search(sync_first, plain(flops[-1])):
            result.fail(f"chain {chain} ends on synchronizer first stage {plain(flops[-1])}")
        previous = ("PIN", f"scan_in[{chain}]")
        broken = 0
        for name in flops:
            if not driving_nets(design, connections, terms, (name, "SI")) & connections[previous]:
                broken += 1
            previous = (name, "QN")
        if not driving_nets(design, connections, terms, ("PIN", f"scan_out[{chain}]")) & connections[previous]:
            broken += 1
        if broken:
            result.fail(f"chain {chain}: {broken} links missing in the netlist")


def driving_nets(design, connections, terms, pin, through_gate=True):
    """Nets that reach a pin, traced back through the buffers that repair inserts.

    The gate in front of each scan output passes its A input while test_mode
    is 1 on its B input, so it is traced like a buffer once B is seen on
    test_mode.
    """
    nets = set(connections[pin])
    test_mode = connections.get(("PIN", "test_mode"), set())
    for _ in range(16):
        more = set()
        for net in nets:
            for inst, inst_pin in terms[net]:
                master = design.components.get(inst, ("", None))[0]
                if inst_pin != "Y":
                    continue
                if master.startswith("BUF"):
                    more |= connections[(inst, "A")]
                elif (through_gate and master.startswith("AND2")
                      and driving_nets(design, connections, terms, (inst, "B"), False) & test_mode):
                    more |= connections[(inst, "A")]
        if more <= nets:
            break
        nets |= more
    return nets


def clock_port(connections, terms, flop):
    """Clock port of a flop, traced back through gates, buffers and inverters."""
    pin = (flop, "CLK")
    for _ in range(32):
        nets = connections.get(pin)
        if not nets:
            return None
        net_terms = terms[next(iter(nets))]
        ports = [name for inst, name in net_terms if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [inst for inst, name in net_terms if name in ("GCLK", "Y")]
        if not drivers:
            return None
        inst = drivers[0]
        pin = (inst, "CLK") if (inst, "CLK") in connections else (inst, "A")
    return None


def check_layers(args, settings, masters, result):
    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    grid = settings["grid_layers"].split()
    result.info(f"signal {'-'.join(signal)}, clock {'-'.join(clock)}, grid {' '.join(grid)}")
    if signal[1] != "M7" or int(signal[0][1:]) < 2:
        result.fail(f"signal routing {'-'.join(signal)} is not within M2 to M7 with M7 on top")
    if int(clock[1][1:]) > 7:
        result.fail(f"clock routing {'-'.join(clock)} reaches above M7")
    if grid != ["M8", "M9"]:
        result.fail(f"grid layers {grid} instead of M8 M9")
    design = args.placed
    missing = [layer for layer in grid if layer not in design.special_layers]
    if missing:
        result.fail(f"no supply straps on {' '.join(missing)}")
    high = sorted(layer for layer in design.signal_layers if int(layer[1:]) > 7)
    if high:
        result.fail(f"signal wires on {' '.join(high)}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of the placed block")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan-def", default="build/pnr/2_1_floorplan.def")
    parser.add_argument("--start-def", default="build/pnr/2_6_scan.def")
    parser.add_argument("--placed-def", default="build/pnr/3_place.def")
    parser.add_argument("--taps-def", default="build/pnr/2_4_taps.def")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(platform, "fakeregfile_128x64.lef"))
    masters = read_lefs(lefs)
    settings = read_settings(args.settings)

    # The taps check reads its own DEF
    args.placed = None
    if any(name != "taps" for name in args.only):
        try:
            args.placed = read_def(args.placed_def, with_nets="scan" in args.only)
        except (OSError, ValueError) as error:
            print(f"check_floorplan: {error}")
            print("check_floorplan: FAIL")
            return 2

    failed = broken = False
    for name in args.only:
        result = Result(name)
        try:
            globals()[f"check_{name}"](args, settings, masters, result)
        except (OSError, KeyError, ValueError, IndexError) as error:
            result.broken = True
            result.fail(f"check could not run: {error!r}")
        print(f"{name}: {'FAIL' if result.failed else 'pass'}")
        for line in result.lines:
            print(line)
        failed |= result.failed
        broken |= result.broken

    print("check_floorplan: FAIL" if failed else "check_floorplan: pass")
    return 2 if broken else 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
