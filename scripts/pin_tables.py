#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys
import textwrap

# Exit codes: 1 for a pin or edge that breaks the floorplan's rules or a stale document, 2 when nothing can be read
PIN_FAULT = 1
CANNOT_RUN = 2

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    def __init__(self, message, code=CANNOT_RUN):
        super().__init__(message)
        self.code = code


def need_file(path, what):
    if not os.path.isfile(path):
        raise TableError(f"no {what} at {path}")


# DEF READER
# Only the header and the PINS section are read. The reader stops at END PINS, so the nets of a routed DEF
# are never parsed.
class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    def supply(self):
        return self.special or self.use in ("POWER", "GROUND")

    def shapes(self):
        placed = []
        for port in self.ports:
            if port["origin"] is None:
                raise TableError(f"pin {self.name} is not placed", PIN_FAULT)
            turn = ORIENTATIONS[port["orient"]]
            origin_x, origin_y = port["origin"]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                placed.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not placed:
            raise TableError(f"pin {self.name} has no shape", PIN_FAULT)
        return placed

    def box(self):
        shapes = self.shapes()
        return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))

    def layers(self):
        return sorted({shape[0] for shape in self.shapes()})


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.outline = []
        self.pins = []


def read_point(tokens, index):
    if tokens[index] != "(":
        raise TableError(f"expected a point but found '{tokens[index]}'")
    return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4


def parse_pin(tokens):
    pin = Pin(tokens[1])
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER")):
            port = {"shapes": [], "origin": None, "orient": "N"}
            pin.ports.append(port)
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = tokens[index]
            index += 1
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = read_point(tokens, index)
            second, index = read_point(tokens, index)
            port["shapes"].append((layer, first[0], first[1], second[0], second[1]))
        elif keyword == "POLYGON":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                point, index = read_point(tokens, index)
                points.append(point)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            port["origin"], index = read_point(tokens, index)
            port["orient"] = tokens[index]
            index += 1
            if port["orient"] not in ORIENTATIONS:
                raise TableError(f"pin {pin.name} has an unknown orientation {port['orient']}")
    return pin


def read_def(path):
    need_file(path, "DEF")
    design = Design(path)
    statement = None
    pending = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if statement is not None:
                    statement.extend(words)
                elif words[0] == "UNITS" and len(words) >= 4:
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    statement = words[1:]
                elif words[0] == "PINS":
                    in_pins = True
                if statement is not None and statement[-1] == ";":
                    points = []
                    index = 0
                    while index < len(statement) and statement[index] == "(":
                        point, index = read_point(statement, index)
                        points.append(point)
                    design.outline = points
                    statement = None
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            pending.extend(words)
            if pending[-1] == ";":
                design.pins.append(parse_pin(pending[:-1]))
                pending = []
        else:
            raise TableError(f"{path} has no complete PINS section")
    if design.units is None:
        raise TableError(f"{path} gives no UNITS DISTANCE MICRONS")
    if not design.outline:
        raise TableError(f"{path} gives no DIEAREA")
    return design


# OUTLINE
# The outline is walked clockwise, so the left edge runs bottom to top and the notch from its upper end
# down to the inner corner and on to the right.
def clockwise(outline):
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    return list(reversed(outline)) if area > 0 else list(outline)


def edges_of(outline):
    vertices = clockwise(outline)
    edges = []
    for index, start in enumerate(vertices):
        end = vertices[(index + 1) % len(vertices)]
        if start[0] != end[0] and start[1] != end[1]:
            raise TableError(f"the outline edge {start} to {end} is not rectilinear", PIN_FAULT)
        edges.append({"start": start, "end": end, "kind": None, "offset": 0})
    offset = 0
    for edge in edges:
        edge["offset"] = offset
        offset += abs(edge["end"][0] - edge["start"][0]) + abs(edge["end"][1] - edge["start"][1])
    return edges


def classify_edges(edges):
    inner = []
    for index, edge in enumerate(edges):
        following = edges[(index + 1) % len(edges)]
        ax, ay = edge["end"][0] - edge["start"][0], edge["end"][1] - edge["start"][1]
        bx, by = following["end"][0] - following["start"][0], following["end"][1] - following["start"][1]
        if ax * by - ay * bx > 0:
            inner.append(index)
    if len(inner) != 1:
        raise TableError(f"the outline has {len(inner)} inner corners, and an L has exactly one", PIN_FAULT)
    corner = inner[0]
    edges[corner]["kind"] = "notch"
    edges[(corner + 1) % len(edges)]["kind"] = "notch"

    left = min(min(edge["start"][0], edge["end"][0]) for edge in edges)
    low = min(min(edge["start"][1], edge["end"][1]) for edge in edges)
    high = max(max(edge["start"][1], edge["end"][1]) for edge in edges)
    right = max(max(edge["start"][0], edge["end"][0]) for edge in edges)
    for edge in edges:
        vertical = edge["start"][0] == edge["end"][0]
        if edge["kind"] is not None:
            continue
        if vertical and edge["start"][0] == left:
            edge["kind"] = "left"
        elif vertical and edge["start"][0] == right:
            edge["kind"] = "right"
        elif not vertical and edge["start"][1] == low:
            edge["kind"] = "bottom"
        elif not vertical and edge["start"][1] == high:
            edge["kind"] = "top"
        else:
            edge["kind"] = "inner"
    return edges


def touches(edge, box):
    (x0, y0), (x1, y1) = edge["start"], edge["end"]
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    if x0 == x1:
        return box[0] <= x0 <= box[2] and min(y0, y1) <= centre_y <= max(y0, y1)
    return box[1] <= y0 <= box[3] and min(x0, x1) <= centre_x <= max(x0, x1)


def walk_position(edge, box):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    return edge["offset"] + abs(centre_x - edge["start"][0]) + abs(centre_y - edge["start"][1])


# CLOCKS AND RESETS
def read_clocks(paths):
    clocks = set()
    for path in paths:
        need_file(path, "constraints file")
        with open(path) as handle:
            for line in handle:
                if re.match(r"\s*create_clock\b", line):
                    found = re.search(r"\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
                    if found:
                        clocks.update(found.group(1).split())
    if not clocks:
        raise TableError(f"no create_clock on a port in {', '.join(paths)}", PIN_FAULT)
    return clocks


def read_resets(path):
    need_file(path, "flow settings file")
    with open(path) as handle:
        found = re.search(r"^\s*set\s+async_inputs\s+\{([^}]*)\}", handle.read(), re.M)
    if not found or not found.group(1).split():
        raise TableError(f"{path} sets no async_inputs", PIN_FAULT)
    return set(found.group(1).split())


# TABLES
def micrometres(value, units):
    digits = max(0, len(str(units)) - 1)
    return f"{value / units:.{digits}f}"


def sort_pins(design, clocks, resets):
    edges = classify_edges(edges_of(design.outline))
    sides = {"notch": [], "left": []}
    faults = []
    for pin in design.pins:
        if pin.supply():
            continue
        box = pin.box()
        kinds = {edge["kind"]: edge for edge in edges if touches(edge, box)}
        if len(kinds) != 1 or next(iter(kinds)) not in sides:
            centre = f"({micrometres((box[0] + box[2]) / 2, design.units)}, " \
                     f"{micrometres((box[1] + box[3]) / 2, design.units)})"
            where = " and ".join(f"the {kind} edge" for kind in sorted(kinds)) or "no edge"
            faults.append(f"{pin.name} at {centre} lies on {where}")
            continue
        kind, edge = next(iter(kinds.items()))
        mark = "clock" if pin.name in clocks else "reset" if pin.name in resets else ""
        sides[kind].append({"pin": pin, "box": box, "position": walk_position(edge, box), "mark": mark})

    names = {pin.name for pin in design.pins if not pin.supply()}
    for missing in sorted((clocks | resets) - names):
        faults.append(f"{missing} is named as a clock or reset but is no pin of the DEF")
    for kind, rows in sides.items():
        if not rows:
            faults.append(f"the {kind} edge holds no signal pin")
    if faults:
        raise TableError("; ".join(faults), PIN_FAULT)

    sides["notch"].sort(key=lambda row: row["position"])
    sides["left"].sort(key=lambda row: (row["box"][1] + row["box"][3], row["pin"].name))
    return edges, sides


def point_text(point, units):
    return "(" + ", ".join(f"{value / units:g}" for value in point) + ")"


def table(title, rows, units):
    lines = [f".. csv-table:: {title}",
             '   :header: "order", "pin", "layer", "x (um)", "y (um)", "direction", "clock or reset"',
             "   :widths: 8, 26, 8, 12, 12, 12, 14",
             ""]
    for order, row in enumerate(rows, 1):
        box = row["box"]
        lines.append(f"   {order}, ``{row['pin'].name}``, {' '.join(row['pin'].layers())}, "
                     f"{micrometres((box[0] + box[2]) / 2, units)}, {micrometres((box[1] + box[3]) / 2, units)}, "
                     f"{row['pin'].direction.lower()}, {row['mark']}".rstrip())
    return lines


def paragraph(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def layer_text(rows):
    layers = sorted({layer for row in rows for layer in row["pin"].layers()})
    return "all on " + layers[0] if len(layers) == 1 else "on " + ", ".join(layers)


def render(design, edges, sides, source):
    units = design.units
    notch = [edge for edge in edges if edge["kind"] == "notch"]
    left = [edge for edge in edges if edge["kind"] == "left"]
    notch_rows = sides["notch"]
    left_rows = sides["left"]
    marked = [row["pin"].name for row in notch_rows + left_rows if row["mark"]]
    lines = [paragraph(f"These tables are generated by ``scripts/pin_tables.py`` from the top's final DEF "
             f"(``{source}``) and are not edited by hand. A coordinate is the centre of the pin shape, and "
             f"the clock and reset pins ({', '.join(f'``{name}``' for name in marked)}) are marked."),
             "",
             paragraph(f"The notch's edges run from {point_text(notch[0]['start'], units)} to "
             f"{point_text(notch[0]['end'], units)} and on to {point_text(notch[1]['end'], units)} um. "
             f"They hold {len(notch_rows)} signal pins, {layer_text(notch_rows)}, listed in that order."),
             ""]
    lines += table("Notch pins, for the receiver", notch_rows, units)
    lines += ["",
              paragraph(f"The left edge runs from {point_text(left[0]['start'], units)} to "
              f"{point_text(left[-1]['end'], units)} um. It holds {len(left_rows)} signal pins, "
              f"{layer_text(left_rows)}, listed bottom to top."),
              ""]
    lines += table("Left-edge pins, for the ISP side", left_rows, units)
    return "\n".join(lines) + "\n"


# DOCUMENT BLOCKS
# A generated block sits between the comments ".. NAME begin" and ".. NAME end", with one blank line inside
# each marker, so that the block renders as ordinary text.
def update_block(path, name, text, check):
    need_file(path, "document")
    with open(path) as handle:
        lines = handle.read().split("\n")
    begins = [index for index, line in enumerate(lines) if line.strip() == f".. {name} begin"]
    ends = [index for index, line in enumerate(lines) if line.strip() == f".. {name} end"]
    if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
        raise TableError(f"{path} needs exactly one '.. {name} begin' followed by one '.. {name} end'")
    block = [""] + text.rstrip("\n").split("\n") + [""]
    current = lines[begins[0] + 1:ends[0]]
    if check:
        if current == block:
            return True
        difference = list(difflib.unified_diff(current, block, f"{path} ({name})", "generated", lineterm="", n=0))
        print("\n".join(difference[:40]))
        if len(difference) > 40:
            print(f"... {len(difference) - 40} more lines")
        return False
    if current != block:
        with open(path, "w") as handle:
            handle.write("\n".join(lines[:begins[0] + 1] + block + lines[ends[0]:]))
    return True


def finish(path, name, text, check, summary):
    if path is None:
        sys.stdout.write(text)
        return 0
    if update_block(path, name, text, check):
        print(f"{name.upper()} {'PASS' if check else 'WRITTEN'}: {summary}")
        return 0
    print(f"{name.upper()} FAIL: the {name} block of {path} is not what the files give; run make pin-tables")
    return PIN_FAULT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--sdc", action="append", default=[], help="constraints whose create_clock ports are clocks")
    parser.add_argument("--settings", help="flow settings whose async_inputs are the resets")
    parser.add_argument("--doc", help="write the tables into this document's pin tables block")
    parser.add_argument("--check", action="store_true", help="only compare the document's block")
    arguments = parser.parse_args()

    try:
        clocks = read_clocks(arguments.sdc) if arguments.sdc else set()
        resets = read_resets(arguments.settings) if arguments.settings else set()
        design = read_def(arguments.def_file)
        edges, sides = sort_pins(design, clocks, resets)
        text = render(design, edges, sides, arguments.def_file)
        summary = f"{len(sides['notch'])} notch pins, {len(sides['left'])} left-edge pins from {arguments.def_file}"
        return finish(arguments.doc, "pin tables", text, arguments.check, summary)
    except TableError as error:
        print(f"PIN TABLES FAIL: {error}", file=sys.stderr)
        return error.code
    except (OSError, ValueError, IndexError) as error:
        print(f"PIN TABLES FAIL: cannot read {arguments.def_file}: {error}", file=sys.stderr)
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
