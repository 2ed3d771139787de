# Coupling across the lane boundary

import math
import os
import re
import subprocess
import sys
import time

import odb

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
TOP_LAYER = 7
LANE_LAYER = 6


def note(text):
    print(f"xtalk_hierarchy: {text}", flush=True)


def stop(text):
    print(f"xtalk_hierarchy: FAIL: {text}", flush=True)
    print("XTALK HIERARCHY FAIL", flush=True)
    os._exit(1)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is None:
        stop(f"{name} is not set")
    return default


def existing(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    return path


# Extraction rules
# Each table row is distance, coupling, fringe and resistance per um, in pF. The fringe is taken
# as one side's share of the ground capacitance, so a lone wire gets twice it. If the rules mean
# the whole wire instead, every bound below is twice as loose, never too small.
def read_rules(path):
    tables = {}
    key = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
                key = " ".join(words)
                continue
            if words[:1] == ["DIST"]:
                if key is None:
                    stop(f"{path}: DIST table without a header")
                tables[key] = []
                continue
            if words[:2] == ["END", "DIST"]:
                key = None
                continue
            if key is not None and key in tables and len(words) == 4:
                tables[key].append([float(word) for word in words])
    if not tables:
        stop(f"{path}: no capacitance tables read")
    return tables


def lone_fringe(tables, key):
    if key not in tables or not tables[key]:
        stop(f"rules have no table '{key}'")
    return 2.0 * max(row[2] for row in tables[key]) * 1000.0


def capacitance_table(key, layer):
    words = key.split()
    return words[1] == str(layer) and words[2] in ("OVER", "UNDER") and len(words) >= 4


def densest(tables, layer):
    rows = [row for key, rows in tables.items() if capacitance_table(key, layer) for row in rows]
    if not rows:
        stop(f"rules have no table for M{layer}")
    return 2.0 * max(row[1] + row[2] for row in rows) * 1000.0


def widest_fringe(tables, layer):
    rows = [row for key, rows in tables.items() if capacitance_table(key, layer) for row in rows]
    return 2.0 * max(row[2] for row in rows) * 1000.0


# Layout reading
def read_layout(lefs, def_path, design):
    # Check the design name first, because the reader aborts on a DEF whose blocks it lacks
    with open(existing(def_path)) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                if len(words) < 2 or words[1] != design:
                    stop(f"{def_path} holds design {words[1] if len(words) > 1 else 'without a name'}, not {design}")
                break
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                stop(f"{def_path} has no DESIGN line")
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, existing(lef))
    chip = odb.read_def(database.getTech(), existing(def_path))
    if chip is None or chip.getBlock() is None:
        stop(f"{def_path} could not be read")
    block = chip.getBlock()
    if block.getName() != design:
        stop(f"{def_path} holds design {block.getName()}, not {design}")
    return database, block


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def wire_segments(wire, tech_width):
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    last = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                         odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = tech_width.get(layer.getName(), 0)
            last = None
        elif operation == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and tuple(point) != last and layer is not None:
                number = layer_number(layer.getName())
                if number:
                    segments.append((number, last[0], last[1], point[0], point[1], width))
            last = (point[0], point[1])
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            width = tech_width.get(layer.getName(), 0)
        operation = decoder.next()
    return segments


def signal_nets(block):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            yield net, wire


def clipped(segment, box):
    _, x1, y1, x2, y2, _ = segment
    xlo, xhi, ylo, yhi = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
    if y1 == y2:
        if not box[1] <= y1 <= box[3]:
            return None
        lo, hi = max(xlo, box[0]), min(xhi, box[2])
        return (lo, y1, hi, y1) if hi > lo else None
    if not box[0] <= x1 <= box[2]:
        return None
    lo, hi = max(ylo, box[1]), min(yhi, box[3])
    return (x1, lo, x1, hi) if hi > lo else None


def length(piece):
    return abs(piece[2] - piece[0]) + abs(piece[3] - piece[1])


# Lane placement
# The top's pieces are mapped into the lane's own coordinates, so the lane's wiring is indexed
# once and shared by the four copies.
def lane_frames(block, lane_width, lane_height):
    frames = {}
    for name in LANES:
        inst = block.findInst(name)
        if inst is None:
            stop(f"instance {name} not found in {block.getName()}")
        if inst.getMaster().getName() != "pme_lane":
            stop(f"{name} is a {inst.getMaster().getName()}, not a pme_lane")
        box = inst.getBBox()
        if (box.xMax() - box.xMin(), box.yMax() - box.yMin()) != (lane_width, lane_height):
            stop(f"{name} is {box.xMax() - box.xMin()} x {box.yMax() - box.yMin()}, the lane DEF {lane_width} x {lane_height}")
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            stop(f"{name} has orientation {orient}, which this script does not map")
        frames[name] = {
            "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
            "mirror": orient == "MY",
            "orient": orient,
        }
    return frames


def to_lane(frame, x, y):
    x0, y0, x1, _ = frame["box"]
    return (x1 - x, y - y0) if frame["mirror"] else (x - x0, y - y0)


# Lane wiring index
class Index:
    def __init__(self, bin_size):
        self.bin_size = bin_size
        self.bins = {}

    def add(self, item, xlo, ylo, xhi, yhi):
        for bx in range(xlo // self.bin_size, xhi // self.bin_size + 1):
            for by in range(ylo // self.bin_size, yhi // self.bin_size + 1):
                self.bins.setdefault((bx, by), []).append(item)

    def query(self, xlo, ylo, xhi, yhi):
        found = {}
        for bx in range(xlo // self.bin_size, xhi // self.bin_size + 1):
            for by in range(ylo // self.bin_size, yhi // self.bin_size + 1):
                for item in self.bins.get((bx, by), ()):
                    found[id(item)] = item
        return found.values()


def geometry():
    started = time.time()
    out = setting("XH_OUT")
    os.makedirs(out, exist_ok=True)
    lefs = setting("XH_LEFS").split()
    lane_lef = existing(setting("XH_LANE_LEF"))
    rules_path = existing(setting("XH_RULES"))
    top_def = existing(setting("XH_TOP_DEF"))
    lane_def = existing(setting("XH_LANE_DEF"))
    top_spef = existing(setting("XH_TOP_SPEF"))
    lane_spef = existing(setting("XH_LANE_SPEF"))
    reach = int(float(setting("XH_REACH_UM", "0.288")) * 1000)
    tag = setting("XH_TAG")

    # Read rules
    tables = read_rules(rules_path)
    top_down = max(lone_fringe(tables, f"Metal {TOP_LAYER} OVER {j}") for j in range(1, LANE_LAYER + 1))
    alone_keys = [key for key in tables if tables[key] and capacitance_table(key, TOP_LAYER) and not re.search(r"OVER [1-9]", key)]
    if not alone_keys:
        stop(f"rules have no M{TOP_LAYER} table without a layer below")
    top_alone = max(lone_fringe(tables, key) for key in alone_keys)
    lane_up = {k: lone_fringe(tables, f"Metal {k} UNDER {TOP_LAYER}") for k in range(1, LANE_LAYER + 1)}
    lane_loss = {k: widest_fringe(tables, k) for k in range(1, LANE_LAYER + 1)}
    crude = {k: densest(tables, k) for k in range(1, TOP_LAYER + 1)}
    note(f"rules: M7 to a lane plane {top_down:.4f} fF/um, M7 ground with nothing below {top_alone:.4f} fF/um, reach {reach} nm")
    for k in range(1, LANE_LAYER + 1):
        note(f"rules: M{k} to an M7 plane {lane_up[k]:.4f} fF/um, M{k} widest ground {lane_loss[k]:.4f} fF/um, M{k} densest {crude[k]:.4f} fF/um")

    # Read layouts
    _, lane_block = read_layout(lefs, lane_def, "pme_lane")
    lane_die = lane_block.getDieArea()
    lane_width, lane_height = lane_die.xMax() - lane_die.xMin(), lane_die.yMax() - lane_die.yMin()
    if (lane_die.xMin(), lane_die.yMin()) != (0, 0):
        stop("the lane DEF's die does not start at the origin")
    top_database, top_block = read_layout(lefs + [lane_lef], top_def, "catawba_pme")
    master = top_database.findMaster("pme_lane")
    if (master.getWidth(), master.getHeight()) != (lane_width, lane_height):
        stop(f"the lane LEF is {master.getWidth()} x {master.getHeight()}, the lane DEF {lane_width} x {lane_height}")
    tech_width = {layer.getName(): layer.getWidth() for layer in top_database.getTech().getLayers()}
    frames = lane_frames(top_block, lane_width, lane_height)
    for name, frame in frames.items():
        note(f"{name}: box {[v / 1000 for v in frame['box']]} um, orientation {frame['orient']}")
    note(f"read both layouts in {time.time() - started:.0f} s")

    # Lane abstract
    obstructed = sorted({box.getTechLayer().getName() for box in master.getObstructions()
                         if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"})
    pin_shapes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                pin_shapes.append((mterm.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    pin_layers = sorted({shape[1] for shape in pin_shapes})
    note(f"lane abstract: obstructions on {' '.join(obstructed)}, {len(pin_shapes)} signal pin shapes on {' '.join(pin_layers)}")

    # Top wires over and beside the lanes
    over = []
    edge = []
    top_lengths = {}
    for net, wire in signal_nets(top_block):
        name = net.getName()
        for segment in wire_segments(wire, tech_width):
            for lane, frame in frames.items():
                box = frame["box"]
                near = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
                inside = clipped(segment, box)
                around = clipped(segment, near)
                inside_length = length(inside) if inside else 0
                around_length = length(around) if around else 0
                if inside:
                    over.append((name, lane, segment[0], inside, segment[5]))
                if around_length > inside_length:
                    edge.append((name, lane, segment[0], around, segment[5]))
                if inside_length or around_length:
                    entry = top_lengths.setdefault((name, lane), {})
                    entry[("over", segment[0])] = entry.get(("over", segment[0]), 0) + inside_length
                    entry[("edge", segment[0])] = entry.get(("edge", segment[0]), 0) + around_length - inside_length
    note(f"top pieces over the lanes: {len(over)}, beside them within reach: {len(edge)}")

    # Lane wiring under the top
    index = Index(2000)
    lane_segments = 0
    for net, wire in signal_nets(lane_block):
        for segment in wire_segments(wire, tech_width):
            _, x1, y1, x2, y2, width = segment
            half = width // 2
            item = (net.getName(), segment)
            index.add(item, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            lane_segments += 1
    power = Index(2000)
    for net in lane_block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getTechLayer() is None:
                    continue
                number = layer_number(sbox.getTechLayer().getName())
                if number >= 5:
                    item = (net.getName(), number, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    power.add(item, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
    note(f"lane wiring indexed: {lane_segments} signal segments")

    # Overlaps
    lane_cover = {}
    under = {}
    for name, lane, layer, piece, width in over + edge:
        frame = frames[lane]
        ax, ay = to_lane(frame, piece[0], piece[1])
        bx, by = to_lane(frame, piece[2], piece[3])
        half = width // 2
        footprint = (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
        window = (footprint[0] - reach, footprint[1] - reach, footprint[2] + reach, footprint[3] + reach)
        record = under.setdefault((name, lane), {"m6_signal": 0, "m6_power": 0, "m5_signal_nm": 0, "m5_power_nm": 0, "pins": set()})
        for lane_net, segment in index.query(*window):
            number, x1, y1, x2, y2, lane_width_nm = segment
            lane_half = lane_width_nm // 2
            if y1 == y2:
                if not window[1] - lane_half <= y1 <= window[3] + lane_half:
                    continue
                covered = min(max(x1, x2), window[2]) - max(min(x1, x2), window[0])
                direct = footprint[1] - lane_half <= y1 <= footprint[3] + lane_half and \
                    min(x1, x2) <= footprint[2] and max(x1, x2) >= footprint[0]
            else:
                if not window[0] - lane_half <= x1 <= window[2] + lane_half:
                    continue
                covered = min(max(y1, y2), window[3]) - max(min(y1, y2), window[1])
                direct_span = min(max(y1, y2), footprint[3]) - max(min(y1, y2), footprint[1])
                direct = footprint[0] - lane_half <= x1 <= footprint[2] + lane_half and direct_span > 0
            if covered <= 0:
                continue
            # A lane wire under M7 is bounded by its capacitance to an M7 plane. One beside a lower
            # top wire can sit at minimum spacing from it, so it takes the densest value of its layer.
            key = (lane, lane_net, "up" if layer >= TOP_LAYER else "side")
            cover = lane_cover.setdefault(key, {})
            cover[(number, segment)] = min(cover.get((number, segment), 0) + covered, length(segment[1:5]))
            if direct and layer == TOP_LAYER:
                if number == 6 and y1 == y2:
                    record["m6_signal"] += 1
                elif number == 5 and x1 == x2:
                    record["m5_signal_nm"] += direct_span
        for _, number, xlo, ylo, xhi, yhi in power.query(*footprint):
            if xhi < footprint[0] or xlo > footprint[2] or yhi < footprint[1] or ylo > footprint[3]:
                continue
            if number == 6:
                record["m6_power"] += 1
            elif number == 5:
                record["m5_power_nm"] += min(yhi, footprint[3]) - max(ylo, footprint[1])
        for pin, pin_layer, xlo, ylo, xhi, yhi in pin_shapes:
            if xhi >= window[0] and xlo <= window[2] and yhi >= window[1] and ylo <= window[3]:
                record["pins"].add(pin)

    # Top net bounds
    top_extra = {}
    top_loss = {}
    rows = []
    for (name, lane), entry in sorted(top_lengths.items()):
        bound = 0.0
        loss = 0.0
        for (kind, layer), nm in entry.items():
            um = nm / 1000.0
            if kind == "over" and layer >= TOP_LAYER:
                bound += um * top_down
                loss += um * top_alone
            else:
                bound += um * crude[min(layer, TOP_LAYER)]
                loss += um * crude[min(layer, TOP_LAYER)]
        top_extra[name] = top_extra.get(name, 0.0) + bound
        top_loss[name] = top_loss.get(name, 0.0) + loss
        record = under.get((name, lane), {"m6_signal": 0, "m6_power": 0, "m5_signal_nm": 0, "m5_power_nm": 0, "pins": set()})
        rows.append((name, lane, entry, bound, loss, record))
    with open(f"{out}/top_nets.tsv", "w") as handle:
        layers = [f"M{k}" for k in range(1, TOP_LAYER + 1)]
        handle.write("# net\tlane\t" + "\t".join(f"over_{k}_um" for k in layers) + "\t"
                     + "\t".join(f"beside_{k}_um" for k in layers)
                     + "\tlane_m6_signal_crossings\tlane_m6_power_crossings\tlane_m5_signal_under_um\tlane_m5_power_under_um\tlane_pins_near\tbound_fF\tground_loss_fF\n")
        for name, lane, entry, bound, loss, record in rows:
            over_um = [entry.get(("over", k), 0) / 1000.0 for k in range(1, TOP_LAYER + 1)]
            edge_um = [entry.get(("edge", k), 0) / 1000.0 for k in range(1, TOP_LAYER + 1)]
            handle.write("\t".join([name, lane] + [f"{v:.3f}" for v in over_um + edge_um]
                                   + [str(record["m6_signal"]), str(record["m6_power"]),
                                      f"{record['m5_signal_nm'] / 1000:.3f}", f"{record['m5_power_nm'] / 1000:.3f}",
                                      str(len(record["pins"])), f"{bound:.4f}", f"{loss:.4f}"]) + "\n")

    # Lane net bounds
    lane_extra = {lane: {} for lane in LANES}
    lane_drop = {lane: {} for lane in LANES}
    with open(f"{out}/lane_nets.tsv", "w") as handle:
        handle.write("# lane\tnet\t" + "\t".join(f"M{k}_near_top_um" for k in range(1, LANE_LAYER + 1)) + "\tbound_fF\tground_loss_fF\n")
        merged = {}
        for (lane, lane_net, kind), cover in lane_cover.items():
            merged.setdefault((lane, lane_net), {})[kind] = cover
        for (lane, lane_net), kinds in sorted(merged.items()):
            per_layer = {}
            bound = 0.0
            loss = 0.0
            for kind, cover in kinds.items():
                for (number, _), nm in cover.items():
                    per_layer[number] = per_layer.get(number, 0) + nm
                    bound += nm / 1000.0 * (lane_up[number] if kind == "up" else crude[number])
                    loss += nm / 1000.0 * (lane_loss[number] if kind == "up" else crude[number])
            lane_extra[lane][lane_net] = bound
            lane_drop[lane][lane_net] = loss
            handle.write("\t".join([lane, lane_net] + [f"{per_layer.get(k, 0) / 1000:.3f}" for k in range(1, LANE_LAYER + 1)]
                                   + [f"{bound:.4f}", f"{loss:.4f}"]) + "\n")

    # Figures
    nets_over = {name for name, _, _, _, _ in over}
    print(f"FIGURE xh_top_nets_over_lanes {len(nets_over)}")
    for k in range(1, TOP_LAYER + 1):
        total = sum(entry.get(("over", k), 0) for _, _, entry, _, _, _ in rows) / 1000.0
        beside = sum(entry.get(("edge", k), 0) for _, _, entry, _, _, _ in rows) / 1000.0
        if total or beside:
            print(f"FIGURE xh_top_over_lanes_M{k}_um {total:.2f}")
            print(f"FIGURE xh_top_beside_lanes_M{k}_um {beside:.2f}")
    for lane in LANES:
        total = sum(entry.get(("over", k), 0) for name, l, entry, _, _, _ in rows if l == lane for k in range(1, 10)) / 1000.0
        print(f"FIGURE xh_top_over_{lane}_um {total:.2f}")
    worst_top = max(top_extra.items(), key=lambda item: item[1], default=("none", 0.0))
    print(f"FIGURE xh_top_worst_bound_fF {worst_top[1]:.3f} {worst_top[0]}")
    for lane in LANES:
        worst = max(lane_extra[lane].items(), key=lambda item: item[1], default=("none", 0.0))
        print(f"FIGURE xh_{lane}_nets_under_top {len(lane_extra[lane])}")
        print(f"FIGURE xh_{lane}_worst_bound_fF {worst[1]:.3f} {worst[0]}")

    # Parasitics with the bound added
    # Setup copies carry twice the bound as ground capacitance, so they are read with the file's
    # own couplings doubled as well. Hold copies lose the ground capacitance that the lane could
    # take over, since a factor-0 reading drops whatever turns into coupling.
    edit_spef(top_spef, f"{out}/top_setup.spef", {n: 2 * c for n, c in top_extra.items()}, "add")
    edit_spef(top_spef, f"{out}/top_hold.spef", top_loss, "remove")
    for lane in LANES:
        edit_spef(lane_spef, f"{out}/{lane}_setup.spef", {n: 2 * c for n, c in lane_extra[lane].items()}, "add")
        edit_spef(lane_spef, f"{out}/{lane}_hold.spef", lane_drop[lane], "remove")
    note(f"geometry done in {time.time() - started:.0f} s")
    print(f"XTALK HIERARCHY GEOMETRY DONE {tag}", flush=True)


def plain(name):
    return name.replace("\\", "")


# SPEF copies
def edit_spef(source, target, extra_ff, how):
    wanted = {plain(name): value for name, value in extra_ff.items() if value > 0}
    names = {}
    unit = None
    matched = 0
    found = set()
    changed_ff = 0.0
    with open(source) as handle:
        lines = handle.read().split("\n")
    output = []
    position = 0
    in_map = False
    while position < len(lines):
        line = lines[position]
        if line.startswith("*C_UNIT"):
            unit = line.split()[1:3]
            if unit != ["1", "PF"]:
                stop(f"{source}: capacitance unit {' '.join(unit)}, not 1 PF")
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
            words = line.split()
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = plain(words[1])
            else:
                in_map = False
        if not line.startswith("*D_NET"):
            output.append(line)
            position += 1
            continue
        end = position
        while not lines[end].startswith("*END"):
            end += 1
            if end >= len(lines):
                stop(f"{source}: net at line {position + 1} has no *END")
        block = lines[position:end + 1]
        position = end + 1
        words = block[0].split()
        net = names.get(words[1], plain(words[1]))
        if net not in wanted:
            output.extend(block)
            continue
        matched += 1
        found.add(net)
        value_pf = wanted[net] / 1000.0
        section = None
        driver = None
        ground = []
        edges = {}
        last_cap = 0
        cap_end = None
        for number, entry in enumerate(block):
            fields = entry.split()
            if entry.startswith("*CONN"):
                section = "conn"
            elif entry.startswith("*CAP"):
                section = "cap"
            elif entry.startswith("*RES"):
                section = "res"
                cap_end = number
            elif entry.startswith("*END"):
                if cap_end is None:
                    cap_end = number
                section = None
            elif section == "conn" and len(fields) >= 3:
                if (fields[0] == "*I" and fields[2] == "O") or (fields[0] == "*P" and fields[2] == "I"):
                    driver = fields[1]
            elif section == "cap" and len(fields) == 3:
                ground.append(number)
                last_cap = max(last_cap, int(fields[0]))
            elif section == "cap" and len(fields) == 4:
                last_cap = max(last_cap, int(fields[0]))
            elif section == "res" and len(fields) == 4:
                resistance = float(fields[3])
                edges.setdefault(fields[1], []).append((fields[2], resistance))
                edges.setdefault(fields[2], []).append((fields[1], resistance))
        if how == "add":
            # Put the capacitance on the node farthest from the driver, so that the driver sees all
            # of it and the far end of the wire sees it through the whole wire resistance.
            start = driver if driver in edges else next(iter(edges), None)
            far = start
            if start is not None:
                distance = {start: 0.0}
                pending = [start]
                while pending:
                    node = pending.pop()
                    for neighbour, resistance in edges.get(node, ()):
                        if neighbour not in distance:
                            distance[neighbour] = distance[node] + resistance
                            pending.append(neighbour)
                far = max(distance, key=distance.get)
            if far is None:
                fields = block[ground[0]].split() if ground else None
                far = fields[1] if fields else None
            if far is None:
                stop(f"{source}: net {net} has no node to load")
            block = block[:cap_end] + [f"{last_cap + 1} {far} {value_pf:.6g}"] + block[cap_end:]
            changed_ff += wanted[net]
        else:
            total = sum(float(block[number].split()[2]) for number in ground)
            keep = max(0.0, 1.0 - value_pf / total) if total > 0 else 1.0
            for number in ground:
                fields = block[number].split()
                block[number] = f"{fields[0]} {fields[1]} {float(fields[2]) * keep:.6g}"
            changed_ff += total * (1.0 - keep) * 1000.0
            value_pf = -total * (1.0 - keep)
        header = block[0].split()
        block[0] = f"{header[0]} {header[1]} {float(header[2]) + value_pf:.6g}"
        output.extend(block)
    if unit is None:
        stop(f"{source}: no *C_UNIT line")
    if matched != len(wanted):
        missing = sorted(set(wanted) - found)[:5]
        stop(f"{source}: {len(wanted) - matched} of {len(wanted)} nets not found, such as {missing}")
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    note(f"{os.path.basename(target)}: {matched} nets, {changed_ff:.2f} fF {'added' if how == 'add' else 'removed'}")


# Flat timing
TIMING_TCL = """\
set t0 [clock seconds]
foreach library {{{libraries}}} {{ read_liberty $library }}
foreach netlist {{{netlists}}} {{ read_verilog $netlist }}
link_design catawba_pme
set lanes [lsort [lmap inst [get_cells -filter "ref_name == pme_lane" *] {{get_full_name $inst}}]]
if {{$lanes ne {{u_lane0 u_lane1 u_lane2 u_lane3}}}} {{ puts "TIMING FAIL lanes $lanes"; exit 1 }}
read_spef -coupling_reduction_factor {factor} {top_spef}
{lane_reads}
with_output_to_variable annotation {{ report_parasitic_annotation }}
puts $annotation
set ::env(SIGNOFF_MODE) {mode}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
report_checks -path_delay {side} -slack_max {limit} -group_path_count 10000000 -endpoint_path_count 1 -format end -digits 2 > {endpoints}
report_checks -path_delay {side} -group_path_count 5 -format full_clock_expanded -fields {{capacitance slew fanout}} -digits 2 > {paths}
puts "TIMING DONE [expr {{[clock seconds] - $t0}}] s"
exit 0
"""


def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"^(\S+) .*\s(-?[0-9.]+) \((VIOLATED|MET)\)$", line)
            if match:
                endpoint, slack = match.group(1), float(match.group(2))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
            elif "(VIOLATED)" in line or "(MET)" in line:
                stop(f"{path}: unparsed line: {line}")
    if not slacks:
        stop(f"{path}: no endpoints")
    return slacks


def timing():
    out = setting("XH_OUT")
    tag = setting("XH_TAG")
    mode = setting("XH_MODE", "func")
    limit = setting("XH_SLACK_LIMIT_PS", "1000")
    netlists = [existing(path) for path in setting("XH_NETLISTS").split()]
    sdc = existing(setting("XH_SDC"))
    top_spef = existing(setting("XH_TOP_SPEF"))
    lane_spef = existing(setting("XH_LANE_SPEF"))
    runs = []
    for corner, side, factor, check in (("slow", "max", 2, "setup"), ("fast", "min", 0, "hold")):
        libraries = [existing(path) for path in setting(f"XH_{corner.upper()}_LIBS").split()]
        for reading in ("reference", "bounded"):
            if reading == "reference":
                top, lanes = top_spef, {lane: lane_spef for lane in LANES}
            else:
                top = existing(f"{out}/top_{check}.spef")
                lanes = {lane: existing(f"{out}/{lane}_{check}.spef") for lane in LANES}
            name = f"{mode}_{check}_{reading}"
            script = TIMING_TCL.format(
                libraries=" ".join(libraries), netlists=" ".join(netlists), factor=factor, top_spef=top,
                lane_reads="\n".join(f"read_spef -coupling_reduction_factor {factor} -path {lane} {path}"
                                     for lane, path in lanes.items()),
                mode=mode, sdc=sdc, side=side, limit=limit,
                endpoints=f"{out}/{name}.end", paths=f"{out}/{name}.rpt")
            with open(f"{out}/{name}.tcl", "w") as handle:
                handle.write(script)
            runs.append((name, check))

    # Run two sessions at a time
    note(f"timing {tag}: {len(runs)} flat sessions in sta")
    pending = list(runs)
    active = []
    while pending or active:
        while pending and len(active) < 2:
            name, _ = pending.pop(0)
            log = open(f"{out}/{name}.log", "w")
            process = subprocess.Popen(["sta", "-no_splash", "-threads", "4", "-exit", f"{out}/{name}.tcl"],
                                       stdout=log, stderr=subprocess.STDOUT)
            active.append((name, process, log))
            note(f"started {name}")
        time.sleep(5)
        for entry in list(active):
            name, process, log = entry
            if process.poll() is None:
                continue
            log.close()
            active.remove(entry)
            text = open(f"{out}/{name}.log").read()
            if process.returncode != 0 or "TIMING DONE" not in text:
                stop(f"{name} ended with code {process.returncode}, see {out}/{name}.log")
            match = re.search(r"Found (\d+) unannotated drivers", text)
            if not match:
                stop(f"{name}: no annotation report")
            note(f"finished {name}: {match.group(1)} unannotated drivers")

    # Compare endpoints
    for check in ("setup", "hold"):
        reference = read_endpoints(f"{out}/{mode}_{check}_reference.end")
        bounded = read_endpoints(f"{out}/{mode}_{check}_bounded.end")
        changes = []
        for endpoint, slack in reference.items():
            if endpoint in bounded:
                changes.append((bounded[endpoint] - slack, endpoint, slack, bounded[endpoint]))
        fell_in = [endpoint for endpoint in bounded if endpoint not in reference]
        changes.sort()
        with open(f"{out}/{mode}_{check}_changes.tsv", "w") as handle:
            handle.write(f"# endpoint\treference_ps\tbounded_ps\tchange_ps ({check}, endpoints under {limit} ps)\n")
            for change, endpoint, before, after in changes:
                handle.write(f"{endpoint}\t{before:.2f}\t{after:.2f}\t{change:.2f}\n")
        for part, test in (("top", lambda e: not e.startswith("u_lane")), ("lane", lambda e: e.startswith("u_lane"))):
            chosen = [c for c in changes if test(c[1])]
            worst = chosen[0] if chosen else (0.0, "none", 0.0, 0.0)
            print(f"FIGURE xh_{check}_{part}_worst_change_ps {worst[0]:.2f} {worst[1]}")
            for change, endpoint, before, after in chosen[:5]:
                note(f"{check} {part}: {endpoint} {before:.2f} -> {after:.2f} ps ({change:+.2f})")
        print(f"FIGURE xh_{check}_reference_worst_ps {min(reference.values()):.2f}")
        print(f"FIGURE xh_{check}_bounded_worst_ps {min(bounded.values()):.2f}")
        print(f"FIGURE xh_{check}_endpoints_newly_listed {len(fell_in)}")
    print(f"XTALK HIERARCHY TIMING DONE {tag}", flush=True)


step = setting("XH_STEP")
if step == "geometry":
    geometry()
elif step == "timing":
    timing()
else:
    stop(f"XH_STEP is {step}, not geometry or timing")
