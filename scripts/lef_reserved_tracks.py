"""Reserved M7 tracks in the top's LEF"""
import argparse
import math
import os
import re
import sys

LAYER = "M7"
RESERVED_EVERY = 4
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN = 10


class Failure(Exception):
    pass


def say(text):
    print(f"lef_reserved_tracks: {text}", flush=True)


def microns(text, units):
    value = float(text) * units
    whole = round(value)
    if abs(value - whole) > 1e-6:
        raise Failure(f"{text} um is off the {units} per um database grid")
    return whole


def format_microns(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def tokens_of(text):
    return re.findall(r'"[^"]*"|\(|\)|[^\s()]+', text)


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def orient_rect(rect, orient):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def bounding_box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Technology LEF

def read_tech(path, units):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    routing = []
    width = spacing = None
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        body = re.sub(r'"[^"]*"', "", body)
        statements = [statement.split() for statement in body.split(";")]
        if ["TYPE", "ROUTING"] in statements:
            routing.append(name)
        if name != LAYER:
            continue
        widths = [words[1] for words in statements if len(words) == 2 and words[0] == "WIDTH"]
        spacings = [words[1] for words in statements if len(words) == 2 and words[0] == "SPACING"]
        if len(set(widths)) != 1 or len(set(spacings)) != 1:
            raise Failure(f"{path}: {LAYER} needs one WIDTH and one plain SPACING, found {widths} and {spacings}")
        width = microns(widths[0], units)
        spacing = microns(spacings[0], units)
    if width is None:
        raise Failure(f"{path}: no routing layer {LAYER}")

    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        layers, rects, layer = [], [], None
        for words in (statement.split() for statement in body.split(";")):
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                layers.append(layer)
            elif words[0] in ("RECT", "POLYGON") and layer == LAYER:
                numbers = [microns(word, units) for word in words[1:] if word not in ("MASK",)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                rects.append(bounding_box(points))
            elif words[0] == "VIARULE":
                rects = None
                break
        vias[name] = {"layers": [name for name in layers if name in routing], "rects": rects}
    return routing, width, spacing, vias


# DEF sections

def section(text, name, required=True):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.M | re.S)
    if match is None:
        if required:
            raise Failure(f"DEF has no {name} section")
        return ""
    return match.group(1)


def def_vias(text, routing, vias):
    for statement in section(text, "VIAS", required=False).split(";"):
        words = tokens_of(statement)
        if not words or words[0] != "-":
            continue
        name = words[1]
        options = {}
        rects = []
        layers = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            if key in ("RECT", "POLYGON"):
                layers.append(values[0])
                if values[0] == LAYER:
                    numbers = [int(value) for value in values if re.fullmatch(r"-?\d+", value)]
                    rects.append(bounding_box(list(zip(numbers[0::2], numbers[1::2]))))
            else:
                options[key] = values
        if "VIARULE" in options:
            bottom, _, top = options["LAYERS"]
            layers = [bottom, top]
            if "PATTERN" in options:
                say(f"via {name} has a cut pattern, taken as a full array")
            if LAYER in layers:
                cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
                space_x, space_y = (int(value) for value in options["CUTSPACING"])
                enclosure = [int(value) for value in options["ENCLOSURE"]]
                rows, columns = (int(value) for value in options["ROWCOL"])
                origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
                offset = [int(value) for value in options.get("OFFSET", ["0"] * 4)]
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                side = 0 if bottom == LAYER else 2
                centre_x = origin[0] + offset[side]
                centre_y = origin[1] + offset[side + 1]
                rects.append((
                    math.floor(centre_x - half_x - enclosure[side]),
                    math.floor(centre_y - half_y - enclosure[side + 1]),
                    math.ceil(centre_x + half_x + enclosure[side]),
                    math.ceil(centre_y + half_y + enclosure[side + 1]),
                ))
        vias[name] = {"layers": [layer for layer in layers if layer in routing], "rects": rects}


class Shapes:
    def __init__(self, vias):
        self.vias = vias
        self.found = []

    def add(self, rect, source):
        self.found.append((rect, source))

    def via(self, name, x, y, orient, source):
        if name not in self.vias or self.vias[name]["rects"] is None:
            raise Failure(f"{source}: via {name} is not defined or not understood")
        for rect in self.vias[name]["rects"]:
            rect = orient_rect(rect, orient)
            self.add((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), source)

    def wire(self, start, end, width, source):
        half = width // 2
        (x1, y1, _), (x2, y2, _) = start, end
        if x1 == x2:
            low, high = sorted((y1, y2))
            self.add((x1 - half, low - start[2], x1 + half, high + end[2]), source)
        elif y1 == y2:
            (low, low_ext), (high, high_ext) = sorted(((x1, start[2]), (x2, end[2])))
            self.add((low - low_ext, y1 - half, high + high_ext, y1 + half), source)
        else:
            raise Failure(f"{source}: diagonal wire from ({x1} {y1}) to ({x2} {y2})")


def point(words, index, previous):
    if words[index] != "(":
        raise Failure(f"expected a point at '{' '.join(words[index:index + 6])}'")
    close = words.index(")", index)
    values = words[index + 1:close]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y, extension), close + 1


def net_routes(words, shapes, special, default_width, ndr_widths, source):
    # Take the net's own rule width before its routes
    width_of_layer = dict(default_width)
    if "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
        width_of_layer.update(ndr_widths.get(rule, {}))

    in_route = False
    layer = None
    width = 0
    previous = None
    index = words.index("+") if "+" in words else len(words)
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                in_route, previous = True, None
                layer = words[index]
                index += 1
                if special:
                    width = int(words[index])
                    index += 1
                continue
            if in_route and key in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            in_route = False
            index += 2
            if key in ("RECT", "POLYGON") and special:
                shape_layer = words[index]
                index += 1
                points = []
                while index < len(words) and words[index] not in ("+", ";"):
                    if words[index] == "(":
                        found, index = point(words, index, points[-1] if points else None)
                        points.append(found)
                    else:
                        index += 1
                if shape_layer == LAYER:
                    shapes.add(bounding_box(points), source)
            elif key == "VIA" and special:
                name = words[index]
                index += 1
                orient = "N"
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    found, index = point(words, index, None)
                    shapes.via(name, found[0], found[1], orient, source)
            continue
        if not in_route:
            index += 1
            continue

        # Walk one routing statement
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            previous = None
            if special:
                width = int(words[index])
                index += 1
        elif word == "(":
            found, index = point(words, index, previous)
            wire_width = width if special else width_of_layer.get(layer, 0)

            # Extend special wires by half their width as well, which is more than DEF gives them, to
            # keep the check on the safe side at a wire end that meets a channel.
            if found[2] is None:
                found = (found[0], found[1], wire_width // 2)
            if previous is not None and layer == LAYER:
                shapes.wire(previous, found, wire_width, source)
            previous = found
        elif word == "VIRTUAL":
            previous, index = point(words, index + 1, previous)
            previous = (previous[0], previous[1], 0)
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
            if layer == LAYER:
                x, y = previous[0], previous[1]
                shapes.add((x + dx1, y + dy1, x + dx2, y + dy2), source)
            index = close + 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            # Place a via and switch layer
            orient = "N"
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            if previous is None:
                raise Failure(f"{source}: via {word} without a point")
            shapes.via(word, previous[0], previous[1], orient, source)
            others = [name for name in shapes.vias[word]["layers"] if name != layer]
            if len(others) == 1:
                layer = others[0]


def def_shapes(path, routing, tech_width, vias):
    with open(path) as stream:
        text = stream.read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if die is None:
        raise Failure(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) for value in die.groups())
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    tracks = re.findall(rf"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{LAYER}\s*;", text, re.M)
    if units is None or len(tracks) != 1:
        raise Failure(f"{path}: needs UNITS and exactly one X track grid on {LAYER}, found {len(tracks)}")
    grid = tuple(int(value) for value in tracks[0])
    def_vias(text, routing, vias)

    # Take rule widths
    ndr_widths = {}
    for rule in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NONDEFAULTRULES", False), re.M | re.S):
        ndr_widths[rule.group(1)] = {
            layer: int(width) for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2))
        }

    shapes = Shapes(vias)
    m7_names = [name for name, via in vias.items() if LAYER in via["layers"]]
    relevant = re.compile(r"(?<![\w\[\]/\\])(" + "|".join(re.escape(name) for name in [LAYER] + m7_names) + r")(?![\w\[\]])")
    default_width = {LAYER: tech_width}

    # Walk wires of signal and supply nets
    counts = {}
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        before = len(shapes.found)
        for statement in section(text, name).split(";"):
            if not relevant.search(statement):
                continue
            words = tokens_of(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            net_routes(words, shapes, special, default_width, ndr_widths, f"{name.lower()} {words[1]}")
        counts[name] = len(shapes.found) - before

    # Place pin shapes
    before = len(shapes.found)
    for statement in section(text, "PINS", False).split(";"):
        if LAYER not in statement and not any(name in statement for name in m7_names):
            continue
        words = tokens_of(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        source = f"pin {words[1]}"
        ports = [[]]
        placements = [None]
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "PORT":
                ports.append([])
                placements.append(None)
                index += 2
            elif words[index] == "+" and words[index + 1] in ("LAYER", "POLYGON"):
                layer = words[index + 2]
                index += 3
                points = []
                while index < len(words) and words[index] != "+":
                    if words[index] == "(":
                        found, index = point(words, index, points[-1] if points else None)
                        points.append(found)
                    else:
                        index += 1
                if layer == LAYER:
                    ports[-1].append(("rect", bounding_box(points)))
            elif words[index] == "+" and words[index + 1] == "VIA":
                name = words[index + 2]
                index += 3
                while index < len(words) and words[index] != "(":
                    index += 1
                found, index = point(words, index, None)
                ports[-1].append(("via", (name, found[0], found[1])))
            elif words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                found, index = point(words, index + 2, None)
                placements[-1] = (found[0], found[1], words[index])
                index += 1
            else:
                index += 1
        if len(ports) > 1 and not ports[0]:
            ports, placements = ports[1:], placements[1:]
        for port, placement in zip(ports, placements):
            if not port:
                continue
            if placement is None:
                raise Failure(f"{source}: {LAYER} shape on an unplaced pin")
            x, y, orient = placement
            for kind, value in port:
                if kind == "rect":
                    rect = orient_rect(value, orient)
                    shapes.add((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), source)
                else:
                    name, via_x, via_y = value
                    via_x, via_y = orient_point(via_x, via_y, orient)
                    shapes.via(name, via_x + x, via_y + y, orient, source)
    counts["PINS"] = len(shapes.found) - before

    # Take metal fill
    before = len(shapes.found)
    for statement in section(text, "FILLS", False).split(";"):
        words = tokens_of(statement)
        if len(words) < 3 or words[0] != "-":
            continue
        if words[1] == "LAYER" and words[2] == LAYER:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            for start in range(0, len(numbers) - 1, 4):
                shapes.add(bounding_box(list(zip(numbers[start:start + 4:2], numbers[start + 1:start + 4:2]))), "fill")
        elif words[1] == "VIA":
            index = 3
            while index < len(words):
                if words[index] == "(":
                    found, index = point(words, index, None)
                    shapes.via(words[2], found[0], found[1], "N", "fill")
                else:
                    index += 1
    counts["FILLS"] = len(shapes.found) - before
    return int(units.group(1)), die, grid, shapes.found, counts


# Macro LEF

def read_macro(lines, units):
    obstruction_rects = []
    pin_rects = []
    size = None
    block = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (microns(words[1], units), microns(words[3], units))
        elif words[0] == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
            raise Failure(f"line {number + 1}: macro ORIGIN other than 0 0 is not handled")
        elif words[0] == "PIN":
            block = "pin"
            pin = words[1]
        elif words[0] == "OBS":
            block = "obs"
        elif words[0] == "END" and len(words) == 1 and block == "obs":
            block = None
        elif block == "pin" and words == ["END", pin]:
            block = None
        elif words[0] == "LAYER" and block is not None:
            if block == "obs" and words[1] == LAYER and words[2:] != [";"]:
                raise Failure(f"line {number + 1}: {LAYER} obstruction with options is not handled")
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer == LAYER and block is not None:
            if words[0] == "POLYGON" or len(words) != 6 or words[5] != ";":
                if block == "obs":
                    raise Failure(f"line {number + 1}: {LAYER} obstruction other than a plain RECT: {line.strip()}")
                numbers = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                rect = bounding_box([(microns(x, units), microns(y, units)) for x, y in zip(numbers[0::2], numbers[1::2])])
            else:
                rect = tuple(microns(word, units) for word in words[1:5])
            if block == "obs":
                obstruction_rects.append((number, rect))
            else:
                pin_rects.append((rect, f"LEF pin at line {number + 1}"))
    if size is None:
        raise Failure("macro has no SIZE")
    return size, obstruction_rects, pin_rects


def cut_channels(rect, channels):
    pieces = []
    x1 = rect[0]
    for low, high in channels:
        if high <= rect[0] or low >= rect[2]:
            continue
        if low > x1:
            pieces.append((x1, rect[1], low, rect[3]))
        x1 = max(x1, high)
    if x1 < rect[2]:
        pieces.append((x1, rect[1], rect[2], rect[3]))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=f"Open every {RESERVED_EVERY}th {LAYER} track in a block LEF's obstruction.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same block")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        # Read the macro LEF
        with open(arguments.input, newline="") as stream:
            lines = stream.readlines()
        units_match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", "".join(lines[:50]))
        if units_match is None:
            raise Failure(f"{arguments.input}: no UNITS DATABASE MICRONS")
        units = int(units_match.group(1))
        size, obstruction_rects, pin_rects = read_macro(lines, units)
        if not obstruction_rects:
            raise Failure(f"{arguments.input}: no {LAYER} obstruction")

        # Derive the channel
        routing, width, spacing, vias = read_tech(arguments.tech_lef, units)
        margin = width // 2 + spacing
        if width % 2:
            raise Failure(f"{LAYER} width {width} is odd in database units")
        say(f"{LAYER} width {format_microns(width, units)} um, spacing {format_microns(spacing, units)} um, "
            f"channel edge {format_microns(margin, units)} um from each reserved track")

        # Read the routed design
        def_units, die, grid, shapes, counts = def_shapes(arguments.def_path, routing, width, vias)
        if def_units != units:
            raise Failure(f"DEF has {def_units} and LEF {units} database units per um")
        say(f"{LAYER} shapes in the DEF: " + ", ".join(f"{count} in {name.lower()}" for name, count in counts.items())
            + f", {len(pin_rects)} LEF pin shapes")

        # Place the reserved tracks
        origin, track_count, step = grid
        period = RESERVED_EVERY * step
        reserved = [origin + period * index for index in range((track_count + RESERVED_EVERY - 1) // RESERVED_EVERY)]
        die_size = (die[2] - die[0], die[3] - die[1])
        if die_size != size:
            raise Failure("die of the DEF is " + " x ".join(format_microns(value, units) for value in die_size)
                          + " um, the LEF SIZE " + " x ".join(format_microns(value, units) for value in size) + " um")
        last_track = origin + step * (track_count - 1)
        if not reserved or origin - width // 2 < die[0] or last_track + width // 2 > die[2]:
            raise Failure(f"{LAYER} tracks from x {format_microns(origin, units)} to {format_microns(last_track, units)} um "
                          f"do not fit the die from {format_microns(die[0], units)} to {format_microns(die[2], units)} um")
        say(f"{len(reserved)} reserved tracks from x {format_microns(reserved[0], units)} to "
            f"{format_microns(reserved[-1], units)} um, every {format_microns(period, units)} um")

        # Check the design's shapes against the channels
        channels = [(track - margin - die[0], track + margin - die[0]) for track in reserved]
        clashes = []
        lef_shapes = [((rect[0] + die[0], rect[1], rect[2] + die[0], rect[3]), source) for rect, source in pin_rects]
        for rect, source in shapes + lef_shapes:
            first = max(0, math.floor((rect[0] - margin - origin) / period) + 1)
            last = min(len(reserved) - 1, math.ceil((rect[2] + margin - origin) / period) - 1)
            if first <= last:
                clashes.append((rect, source, reserved[first]))
        for rect, source, track in clashes[:SHOWN]:
            say(f"{source}: {LAYER} shape x {format_microns(rect[0], units)} to {format_microns(rect[2], units)} "
                f"y {format_microns(rect[1], units)} lies in the channel of track x {format_microns(track, units)}")
        if clashes:
            raise Failure(f"{len(clashes)} {LAYER} shapes lie in reserved channels")
        say(f"no {LAYER} shape of the design lies in a reserved channel")

        # Cut the obstruction
        opened = sum(1 for low, high in channels
                     if any(rect[0] < high and rect[2] > low for _, rect in obstruction_rects))
        if opened == 0:
            raise Failure(f"the {LAYER} obstruction covers no reserved track")
        first_line = obstruction_rects[0][0]
        prefix = re.match(r"\s*RECT\s+", lines[first_line]).group(0)
        ending = "\r\n" if lines[first_line].endswith("\r\n") else "\n"
        replaced = {}
        pieces = 0
        for number, rect in obstruction_rects:
            text = ""
            for piece in cut_channels(rect, channels):
                text += prefix + " ".join(format_microns(value, units) for value in piece) + " ;" + ending
                pieces += 1
            replaced[number] = text
        output = "".join(replaced.get(number, line) for number, line in enumerate(lines))

        # Write the result
        partial = arguments.output + ".partial"
        with open(partial, "w", newline="") as stream:
            stream.write(output)
        os.replace(partial, arguments.output)
        say(f"opened {opened} channels, {len(obstruction_rects)} {LAYER} obstruction rectangles became {pieces}")
        say(f"wrote {arguments.output}")
    except (Failure, OSError, ValueError, IndexError) as error:
        say(f"FAIL: {error}")
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
            say(f"removed the old {arguments.output}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
