"""Spare-cell mapping of a metal-only ECO"""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Editor, Library, Netlist, Signatures, endpoints, register_key, tcl_word  # noqa: E402

SPARE = re.compile(r"^spare_(\d\d)_(nand2|nor2|inv|buf|aoi21|oai21|xor2|delay|flop_clk|flop_pclk|tiehi|tielo)(?:_(\d+))?$")
KIND_MASTERS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "delay": "HB1xp67_ASAP7_75t_L",
    "flop_clk": "SDFHx1_ASAP7_75t_L",
    "flop_pclk": "SDFHx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
LOGIC_KINDS = ("nand2", "nor2", "inv", "buf", "aoi21", "oai21", "xor2")
MASTER_KIND = {KIND_MASTERS[kind]: kind for kind in LOGIC_KINDS}
CLOCK_FLOPS = {"port:clk": "flop_clk", "port:pclk": "flop_pclk"}
EXHAUSTIVE_INPUTS = 20
ALTERNATES = 8


def fail(message):
    sys.exit(f"eco2_spares: FAIL: {message}")


def say(message):
    print(f"eco2_spares: {message}", flush=True)


def ones_like(words):
    return np.full(words, np.iinfo(np.uint64).max, dtype=np.uint64)


def digest(value):
    return hashlib.blake2b(value.tobytes(), digest_size=16).digest()


# Spare cells of the base layout
class Spares:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = {}
        self.ties = {}
        for name, inst in netlist.insts.items():
            match = SPARE.match(name)
            if not match:
                continue
            cluster, kind = match[1], match[2]
            if inst["master"] != KIND_MASTERS[kind]:
                fail(f"spare {name} is a {inst['master']}, not the {KIND_MASTERS[kind]} of its kind")
            self.cells[name] = {"name": name, "cluster": cluster, "kind": kind, "x": inst["x"], "y": inst["y"]}
            if kind in ("tiehi", "tielo"):
                pin = "H" if kind == "tiehi" else "L"
                self.ties[(cluster, kind)] = inst["pins"].get(pin)
        self.tie_nets = {net for net in self.ties.values() if net}
        for cell in self.cells.values():
            cell["free"] = self.is_free(cell)
        if not self.cells:
            fail("the base layout holds no spare_NN_KIND cells")

    def tie(self, cluster, level):
        net = self.ties.get((cluster, "tiehi" if level else "tielo"))
        if net is None:
            fail(f"spare cluster {cluster} has no tie-{'high' if level else 'low'} net")
        return net

    def is_free(self, cell):
        inst = self.netlist.insts[cell["name"]]
        kind = cell["kind"]
        if kind in ("tiehi", "tielo"):
            return False
        low = self.ties.get((cell["cluster"], "tielo"))
        high = self.ties.get((cell["cluster"], "tiehi"))
        if kind.startswith("flop"):
            return inst["pins"].get("D") == low
        for pin, direction in inst["dirs"].items():
            net = inst["pins"].get(pin)
            if direction == "INPUT" and net not in (low, high):
                return False
            if direction == "OUTPUT" and net is not None and len(self.netlist.net_pins.get(net, [])) > 1:
                return False
        return True

    def free(self, kind):
        return [cell for cell in self.cells.values() if cell["kind"] == kind and cell["free"]]

    def counts(self):
        total = defaultdict(int)
        free = defaultdict(int)
        for cell in self.cells.values():
            total[cell["kind"]] += 1
            free[cell["kind"]] += cell["free"]
        return total, free


def spare_net(netlist, spares, net):
    """Nets that belong to the spare clusters: ties, open outputs and the spares' own pins."""
    if net in spares.tie_nets:
        return True
    driver = netlist.driver.get(net)
    return driver is not None and driver[0] == "inst" and driver[1] in spares.cells \
        and not spares.cells[driver[1]]["kind"].startswith("flop")


# Boundary variables and exhaustive confirmation
def cone(netlist, net):
    """Logic gates of a net's cone in evaluation order, and the boundary nets that feed it."""
    order = []
    leaves = set()
    seen = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        driver = netlist.driver.get(current)
        inst = netlist.insts[driver[1]] if driver and driver[0] == "inst" else None
        if inst is None or inst["kind"] != "logic":
            leaves.add(current)
            continue
        if expanded:
            order.append(inst)
            continue
        if current in seen:
            continue
        seen.add(current)
        stack.append((current, True))
        for pin in netlist.library.inputs[inst["master"]]:
            input_net = inst["pins"].get(pin)
            if input_net is not None and input_net not in seen:
                stack.append((input_net, False))
    unique = []
    done = set()
    for inst in order:
        if inst["name"] not in done:
            done.add(inst["name"])
            unique.append(inst)
    return unique, leaves


def boundary_key(netlist, net):
    """The variable that a boundary net carries, and whether it is inverted (a register's QN)."""
    driver = netlist.driver.get(net)
    if driver is None:
        return None, False
    if driver[0] == "port":
        return "port:" + driver[1], False
    inst = netlist.insts[driver[1]]
    if inst["kind"] == "register":
        return "reg:" + register_key(inst["name"]), True
    return f"box:{inst['name']}/{driver[2]}", False


def evaluate(netlist, order, leaf_values, words):
    ones = ones_like(words)
    zeros = np.zeros(words, dtype=np.uint64)
    value = dict(leaf_values)
    for inst in order:
        scope = {"v": {}, "ONES": ones, "ZEROS": zeros}
        for pin in netlist.library.inputs[inst["master"]]:
            scope["v"][pin] = value[inst["pins"][pin]]
        for pin, code in netlist.library.functions[inst["master"]].items():
            if pin in inst["pins"]:
                value[inst["pins"][pin]] = np.asarray(eval(code, {"__builtins__": {}}, scope), dtype=np.uint64) & ones
    return value


def confirm_exhaustive(base, base_net, new, new_net, inverted):
    """Both nets over every value of their joint support, or None where the support is too wide."""
    base_order, base_leaves = cone(base, base_net)
    new_order, new_leaves = cone(new, new_net)
    keys = {}
    for netlist, leaves, side in ((base, base_leaves, "base"), (new, new_leaves, "new")):
        for net in leaves:
            key, _ = boundary_key(netlist, net)
            if key is None:
                return False
            keys[key] = True
    names = sorted(keys)
    if len(names) > EXHAUSTIVE_INPUTS:
        return None
    patterns = 1 << len(names)
    words = max(1, patterns // 64)
    rows = np.arange(words * 64, dtype=np.uint64) % np.uint64(patterns)
    variables = {}
    for index, name in enumerate(names):
        bits = (rows >> np.uint64(index)) & np.uint64(1)
        packed = np.zeros(words, dtype=np.uint64)
        for bit in range(64):
            packed |= bits[bit::64] << np.uint64(bit)
        variables[name] = packed
    results = []
    for netlist, order, leaves, net in ((base, base_order, base_leaves, base_net), (new, new_order, new_leaves, new_net)):
        leaf_values = {}
        for leaf in leaves:
            key, qn = boundary_key(netlist, leaf)
            leaf_values[leaf] = ~variables[key] if qn else variables[key]
        results.append(evaluate(netlist, order, leaf_values, words)[net])
    expected = ~results[1] if inverted else results[1]
    return bool(np.array_equal(results[0], expected))


# New logic between existing signals and the changed endpoints
class Cut:
    def __init__(self, base, new, spares, args):
        self.base = base
        self.new = new
        self.spares = spares
        self.args = args
        self.base_signatures = Signatures(base, args.words, args.seed)
        self.new_signatures = Signatures(new, args.words, args.seed)
        say(f"simulated {self.base_signatures.run()} base gates and {self.new_signatures.run()} new gates, "
            f"{args.words} words of 64 patterns")
        self.ones = ones_like(args.words)
        self.reuse, self.reuse_inverted = self.reusable()

    def reusable(self):
        base = self.base
        self.equivalents = {}
        rank = {}
        plain = {}
        for net, value in self.base_signatures.value.items():
            if net in base.clock_nets or net in base.net_ports or spare_net(base, self.spares, net):
                continue
            if not value.any() or np.array_equal(value, self.ones):
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] != "inst":
                continue
            master = base.insts[driver[1]]["master"]
            score = (2 if master.startswith("HB") else 1 if re.match(r"^(BUF|INV)", master) else 0, len(base.net_pins[net]), net)
            key = digest(value)
            self.equivalents.setdefault(key, []).append((score, net))
            if key not in plain or score < rank[key]:
                plain[key] = net
                rank[key] = score
        inverted = {}
        for key, net in plain.items():
            inverted[digest(~self.base_signatures.value[net] & self.ones)] = net
        return plain, inverted

    def endpoints(self):
        base_ends = {key: net for key, net in endpoints(self.base).items()
                     if not (key.startswith("reg:") and SPARE.match(key[4:]))}
        new_ends = endpoints(self.new)
        changed, added = [], []
        for key, net in sorted(new_ends.items()):
            if net == "-" or net not in self.new_signatures.value:
                fail(f"new endpoint {key} is undriven")
            if key not in base_ends:
                added.append(key)
            elif base_ends[key] == "-" or base_ends[key] not in self.base_signatures.value:
                fail(f"base endpoint {key} is undriven")
            elif self.base_signatures.key(base_ends[key]) != self.new_signatures.key(net):
                changed.append(key)
        gone = sorted(set(base_ends) - set(new_ends))
        if gone:
            fail(f"the patched netlist lost {len(gone)} endpoints, which a metal-only change cannot take out: {gone[:8]}")
        for key in added:
            if not key.startswith("reg:"):
                fail(f"new endpoint {key}: a metal-only change adds no port, block pin or clock gate")
        say(f"{len(new_ends)} endpoints, {len(changed)} changed, {len(added)} new registers")
        for key in changed + added:
            say(f"  {'changed' if key in base_ends else 'new'} {key}")
        return new_ends, changed, added

    def run(self):
        new = self.new
        new_ends, changed, added = self.endpoints()
        self.leaves = {}
        self.leaf_of = {}
        self.registers = {}
        self.gates = []
        self.gate_names = set()
        self.outputs = []
        self.constants = {}

        # Name the new registers first, so that every cone reads them by their outputs
        for key in added:
            inst = new.insts[new.registers[key[4:]]]
            source = new.clock_source(inst["pins"]["CLK"])
            enable = None
            if source is not None and source.startswith("gate:"):
                gate = new.insts[source[5:]]
                enable = gate["pins"].get("ENA")
                source = new.clock_source(gate["pins"]["CLK"])
            if source not in CLOCK_FLOPS:
                fail(f"new register {key[4:]} is clocked from {source}, which has no spare flops")
            name = f"q{len(self.registers)}"
            self.registers[key] = {"port": name, "register": key[4:], "instance": inst["name"],
                                   "kind": CLOCK_FLOPS[source], "clock": source[5:], "qn": inst["pins"].get("QN"),
                                   "enable": enable}
            if self.registers[key]["qn"]:
                self.leaf_of[self.registers[key]["qn"]] = name

        # Keep the gates of a changed register where the new function is its base cone with one to
        # three leaf signals replaced: only those leaf pins are rewired, onto the new signals, so
        # that the gates and hold cells before the register stay in its path and none is left
        # without a sink. A replaced leaf keeps a load elsewhere.
        mender = Editor(self.base, new, self.base_signatures, self.new_signatures,
                        argparse.Namespace(words=self.args.words, seed=self.args.seed, prefix="eco2"))
        self.mended = {}
        for key in changed:
            kind, _, rest = key.partition(":")
            if kind != "reg" or rest not in self.base.registers:
                continue
            moves = mender.mend_by_search(self.base.registers[rest], new_ends[key], keep_sinks=True)
            if moves:
                self.mended[key] = moves
                say(f"  {key} keeps its gates: " + ", ".join(f"{inst}/{pin}" for inst, pin in sorted(moves)))
        say(f"{len(self.mended)} changed registers keep their gates and take new signals at their leaves")

        # Walk each changed cone back to existing signals
        for key in changed + added:
            if key in self.mended:
                register_pin = [self.base.registers[key[4:]], "D"]
                for (inst_name, pin), new_net in sorted(self.mended[key].items()):
                    self.outputs.append({"port": f"o{len(self.outputs)}", "endpoint": key, "net": self.signal(new_net),
                                         "pin": [inst_name, pin], "end": register_pin})
                continue
            data = new_ends[key]
            output = {"port": f"o{len(self.outputs)}", "endpoint": key, "net": self.signal(data)}
            register = self.registers.get(key)
            if register and register["enable"]:
                output["enable"] = self.signal(register["enable"])
                output["hold"] = register["port"]
            self.outputs.append(output)
            kind, _, rest = key.partition(":")
            if kind == "reg" and key not in self.registers:
                output["pin"] = [self.base.registers[rest], "D"]
            elif kind == "reg":
                output["pin"] = [register["port"], "D"]
            elif kind == "port":
                driver = self.base.driver.get(self.base.ports[rest][1])
                if driver is None or driver[0] != "inst":
                    fail(f"output port {rest} has no cell of its own to rewire")
                output["pin"] = [driver[1], self.base.library.inputs[self.base.insts[driver[1]]["master"]][0]]
            elif kind == "gate":
                output["pin"] = [rest, "ENA"]
            else:
                output["pin"] = list(rest.rsplit("/", 1))
        self.confirm()
        return changed, added

    def signal(self, net):
        """The patch signal that carries a net of the new netlist: a leaf, a register or a gate output."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.leaf_of:
                continue
            value = self.new_signatures.value.get(current)
            if value is None:
                fail(f"new net {current} has no signature")
            if not value.any() or np.array_equal(value, self.ones):
                level = int(bool(value.any()))
                self.leaf_of[current] = f"1'b{level}"
                self.constants[current] = level
                continue
            key = digest(value)
            if key in self.reuse:
                self.add_leaf(current, self.reuse[key], False)
                continue
            if key in self.reuse_inverted:
                self.add_leaf(current, self.reuse_inverted[key], True)
                continue
            driver = self.new.driver.get(current)
            if driver is None or driver[0] != "inst":
                fail(f"new net {current} equals no base net and comes from {driver}, which the layout cannot give")
            inst = self.new.insts[driver[1]]
            if inst["kind"] != "logic":
                fail(f"new net {current} comes from {inst['name']} ({inst['master']}), which no spare can stand for")
            if expanded:
                self.gates.append(inst)
                for pin, pin_net in inst["pins"].items():
                    if inst["dirs"][pin] == "OUTPUT":
                        self.leaf_of[pin_net] = f"w{len(self.gates)}_{pin}"
                continue
            if inst["name"] in self.gate_names:
                continue
            self.gate_names.add(inst["name"])
            stack.append((current, True))
            for pin in self.new.library.inputs[inst["master"]]:
                input_net = inst["pins"].get(pin)
                if input_net is None:
                    fail(f"{inst['name']}: input {pin} is unconnected")
                if input_net not in self.leaf_of:
                    stack.append((input_net, False))
        return self.leaf_of[net]

    def add_leaf(self, new_net, base_net, inverted):
        name = f"l{len(self.leaves)}"
        existing = next((leaf for leaf, item in self.leaves.items() if item["net"] == base_net), None)
        if existing is None:
            self.leaves[name] = {"net": base_net, "new": [new_net], "confirmed": None}
        else:
            name = existing
            self.leaves[name]["new"].append(new_net)
        self.leaf_of[new_net] = f"~{name}" if inverted else name
        self.leaves[name].setdefault("inverted", []).append(inverted)

    def confirm(self):
        """Confirm every cut point, exhaustively where its support allows, else on a second draw."""
        exhaustive = sampled = 0
        second_base = second_new = None
        for name, leaf in self.leaves.items():
            for new_net, inverted in zip(leaf["new"], leaf["inverted"]):
                result = confirm_exhaustive(self.base, leaf["net"], self.new, new_net, inverted)
                if result is None:
                    if second_base is None:
                        words = 4 * self.args.words
                        second_base = Signatures(self.base, words, self.args.seed + 101)
                        second_new = Signatures(self.new, words, self.args.seed + 101)
                        second_base.run()
                        second_new.run()
                    base_value = second_base.value[leaf["net"]]
                    new_value = second_new.value[new_net]
                    if inverted:
                        new_value = ~new_value & ones_like(len(new_value))
                    result = bool(np.array_equal(base_value, new_value))
                    sampled += 1
                    leaf["confirmed"] = "second draw"
                else:
                    exhaustive += 1
                    leaf["confirmed"] = leaf["confirmed"] or "exhaustive"
                if not result:
                    fail(f"cut point {new_net} does not equal base net {leaf['net']}{' inverted' if inverted else ''}")
        say(f"{len(self.leaves)} existing signals cut the cones, {exhaustive} confirmed over every value of their "
            f"support, {sampled} on a second draw of {4 * self.args.words} words")

        # Keep the proven copies of each leaf, so that a spare can read the nearest one
        copies = 0
        for leaf in self.leaves.values():
            leaf["alternates"] = []
            key = digest(self.base_signatures.value[leaf["net"]])
            for _, net in sorted(self.equivalents.get(key, []))[:ALTERNATES + 1]:
                if net == leaf["net"]:
                    continue
                result = confirm_exhaustive(self.base, leaf["net"], self.base, net, False)
                if result is None and second_base is not None:
                    result = bool(np.array_equal(second_base.value[leaf["net"]], second_base.value[net]))
                if result:
                    leaf["alternates"].append(net)
                    copies += 1
        say(f"{copies} proven copies of the leaves may stand in for them")

    def write(self, folder, changed, added):
        lib = self.new.library
        lines = ["module eco2_patch ("]
        ports = [f"  input {name}" for name in sorted(self.leaves, key=lambda n: int(n[1:]))]
        ports += [f"  input {item['port']}" for item in self.registers.values()]
        ports += [f"  output {item['port']}" for item in self.outputs]
        lines.append(",\n".join(ports))
        lines.append(");")
        for index, inst in enumerate(self.gates, 1):
            for pin, text in lib.texts[inst["master"]].items():
                if pin not in inst["pins"]:
                    continue
                expression = text
                for input_pin in sorted(lib.inputs[inst["master"]], key=len, reverse=True):
                    expression = re.sub(rf"\b{input_pin}\b", "{" + input_pin + "}", expression)
                for input_pin in lib.inputs[inst["master"]]:
                    expression = expression.replace("{" + input_pin + "}", self.leaf_of[inst["pins"][input_pin]])
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                lines.append(f"  wire w{index}_{pin} = {expression};")
        for output in self.outputs:
            if "enable" in output:
                lines.append(f"  assign {output['port']} = ({output['enable']} & {output['net']}) | "
                             f"(~{output['enable']} & ~{output['hold']});")
            else:
                lines.append(f"  assign {output['port']} = {output['net']};")
        lines.append("endmodule")
        (folder / "patch.v").write_text("\n".join(lines) + "\n")
        cut = {"leaves": self.leaves, "registers": list(self.registers.values()), "outputs": self.outputs,
               "changed": changed, "added": added, "gates": [inst["name"] for inst in self.gates]}
        (folder / "cut.json").write_text(json.dumps(cut, indent=1) + "\n")
        say(f"{len(self.gates)} gates of the new netlist stand between {len(self.leaves)} existing signals, "
            f"{len(self.registers)} new registers and {len(self.outputs)} endpoints; patch.v written")


# The mapped patch
def read_mapped(path, library):
    """Cells and assignments of the mapped patch module, from the synthesized Verilog."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = []
    aliases = {}
    for match in re.finditer(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text):
        aliases[match[1]] = match[2].strip()
    for match in re.finditer(r"\b([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*?)\);", text, flags=re.S):
        master, name, body = match[1], match[2], match[3]
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^\s\)]+)\s*\)", body))
        if master not in MASTER_KIND:
            fail(f"the mapped patch uses {master}, which is no spare kind")
        outputs = [pin for pin in library.functions[master]]
        cells.append({"name": name, "master": master, "kind": MASTER_KIND[master], "pins": pins,
                      "outputs": outputs, "inputs": library.inputs[master]})
    if not cells and not aliases:
        fail(f"{path} holds neither cells nor assignments")
    return cells, aliases


class Assignment:
    def __init__(self, base, spares, cut, cells, aliases, args):
        self.base = base
        self.spares = spares
        self.cut = cut
        self.cells = cells
        self.aliases = aliases
        self.args = args
        self.leaf_net = {name: leaf["net"] for name, leaf in cut["leaves"].items()}
        self.leaf_copies = {name: [leaf["net"]] + leaf.get("alternates", []) for name, leaf in cut["leaves"].items()}
        self.registers = {item["port"]: item for item in cut["registers"]}

    def position(self, inst_name):
        inst = self.base.insts[inst_name]
        return inst["x"], inst["y"]

    def net_points(self, net):
        points = []
        driver = self.base.driver.get(net)
        if driver and driver[0] == "inst":
            points.append(self.position(driver[1]))
        return points

    def resolve(self, signal, depth=0):
        """Follow the mapped netlist's assignments to a port, a wire or a constant."""
        signal = signal.strip()
        while signal in self.aliases and depth < 64:
            signal = self.aliases[signal].strip()
            depth += 1
        return signal

    def run(self):
        base = self.base
        used = set()

        # Take the spare flops nearest each new register's cone
        self.flops = {}
        for port, register in self.registers.items():
            points = []
            for output in self.cut["outputs"]:
                pin_inst = output["pin"][0]
                if output["endpoint"] == "reg:" + register["register"]:
                    for leaf in self.cone_leaves(output["port"]):
                        points.extend(self.net_points(self.leaf_net[leaf]))
                elif pin_inst in base.insts and port in self.cone_registers(output["port"]):
                    points.append(self.position(pin_inst))
            target = self.centroid(points)
            candidates = [cell for cell in self.spares.free(register["kind"]) if cell["name"] not in used]
            if not candidates:
                fail(f"no free {register['kind']} spare left for {register['register']}")
            chosen = min(candidates, key=lambda cell: (abs(cell["x"] - target[0]) + abs(cell["y"] - target[1]), cell["name"]))
            used.add(chosen["name"])
            self.flops[port] = chosen
            say(f"register {register['register']} takes {chosen['name']}, "
                f"{(abs(chosen['x'] - target[0]) + abs(chosen['y'] - target[1])) / 1000:.1f} um from its cone")

        # Need of each kind against the free spares
        need = defaultdict(int)
        for cell in self.cells:
            need[cell["kind"]] += 1
        for kind, count in sorted(need.items()):
            free = len(self.spares.free(kind))
            if count > free:
                fail(f"the patch needs {count} {kind} spares and the layout has {free} free")

        # Place the gates on the free spares nearest their pins
        anchors = defaultdict(list)
        for name, net in self.leaf_net.items():
            anchors[name].extend(self.net_points(net))
        for port, cell in self.flops.items():
            anchors[port].append((cell["x"], cell["y"]))
        for output in self.cut["outputs"]:
            pin_inst = output["pin"][0]
            location = (self.flops[pin_inst]["x"], self.flops[pin_inst]["y"]) if pin_inst in self.flops \
                else self.position(pin_inst)
            anchors[output["port"]].append(location)
        wire_of = {}
        for cell in self.cells:
            for pin, signal in cell["pins"].items():
                wire_of.setdefault(self.resolve(signal), []).append(cell["name"])
        for output in self.cut["outputs"]:
            signal = self.resolve(output["port"])
            if signal != output["port"]:
                anchors[signal].extend(anchors[output["port"]])
        position = {cell["name"]: self.centroid([p for s in cell["pins"].values() for p in anchors.get(self.resolve(s), [])])
                    for cell in self.cells}
        self.choice = {}
        remaining = list(self.cells)
        while remaining:
            for _ in range(40):
                for cell in remaining:
                    points = []
                    for signal in cell["pins"].values():
                        signal = self.resolve(signal)
                        points.extend(anchors.get(signal, []))
                        points.extend(position[other] for other in wire_of.get(signal, []) if other != cell["name"])
                    if points:
                        position[cell["name"]] = self.centroid(points)
            best = None
            for cell in remaining:
                target = position[cell["name"]]
                for spare in self.spares.free(cell["kind"]):
                    if spare["name"] in used:
                        continue
                    distance = abs(spare["x"] - target[0]) + abs(spare["y"] - target[1])
                    if best is None or (distance, spare["name"]) < (best[0], best[2]["name"]):
                        best = (distance, cell, spare)
            distance, cell, spare = best
            used.add(spare["name"])
            self.choice[cell["name"]] = spare
            position[cell["name"]] = (spare["x"], spare["y"])
            for signal in cell["pins"].values():
                anchors[self.resolve(signal)].append((spare["x"], spare["y"]))
            remaining.remove(cell)
        self.used = used
        self.improve(anchors)

    def weights(self):
        """Weight of each mapped signal: the core clock's cones count ten times the APB clock's."""
        drivers = {}
        for cell in self.cells:
            for pin in cell["outputs"]:
                if pin in cell["pins"]:
                    drivers[self.resolve(cell["pins"][pin])] = cell
        weight = defaultdict(lambda: 0.1)
        clocks = {item["port"]: item["clock"] for item in self.registers.values()}
        for output in self.cut["outputs"]:
            pin_inst = output["pin"][0]
            if pin_inst in clocks:
                fast = clocks[pin_inst] == "clk"
            else:
                source = self.base.clock_source(self.base.insts[pin_inst]["pins"].get("CLK", "-")) \
                    if "CLK" in self.base.insts[pin_inst]["pins"] else "port:clk"
                fast = source is None or not source.endswith("pclk")
            if not fast:
                continue
            stack = [self.resolve(output["port"])]
            seen = set()
            while stack:
                signal = stack.pop()
                if signal in seen:
                    continue
                seen.add(signal)
                weight[signal] = 1.0
                cell = drivers.get(signal)
                if cell:
                    stack.extend(self.resolve(cell["pins"][pin]) for pin in cell["inputs"] if pin in cell["pins"])
        return weight

    def improve(self, anchors):
        """Moves and swaps of the assigned spares that shorten the weighted net boxes of the patch."""
        weight = self.weights()
        members = defaultdict(list)
        for cell in self.cells:
            for signal in set(self.resolve(s) for s in cell["pins"].values()):
                members[signal].append(cell["name"])
        fixed = {}
        for signal, points in anchors.items():
            own = [(spare["x"], spare["y"]) for spare in self.choice.values()]
            fixed[signal] = [p for p in points if p not in own]
        for output in self.cut["outputs"]:
            signal = self.resolve(output["port"])
            fixed.setdefault(signal, [])

        def box(signal):
            points = list(fixed.get(signal, [])) + [(self.choice[name]["x"], self.choice[name]["y"]) for name in members[signal]]
            if len(points) < 2:
                return 0.0
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            return weight[signal] * (max(xs) - min(xs) + max(ys) - min(ys))

        def cost_of(names):
            signals = set()
            for name in names:
                cell = next(c for c in self.cells if c["name"] == name)
                signals.update(self.resolve(s) for s in cell["pins"].values())
            return sum(box(signal) for signal in signals)

        total_before = sum(box(signal) for signal in members)
        by_spare = {spare["name"]: name for name, spare in self.choice.items()}
        for _ in range(20):
            moved = False
            for cell in self.cells:
                name = cell["name"]
                current = self.choice[name]
                best = None
                for spare in self.spares.cells.values():
                    if spare["kind"] != cell["kind"] or spare["name"] == current["name"]:
                        continue
                    if not spare["free"]:
                        continue
                    other = by_spare.get(spare["name"])
                    if other is None and spare["name"] in self.used:
                        continue
                    names = [name] + ([other] if other else [])
                    before = cost_of(names)
                    self.choice[name] = spare
                    if other:
                        self.choice[other] = current
                    after = cost_of(names)
                    self.choice[name] = current
                    if other:
                        self.choice[other] = spare
                    if after < before - 1 and (best is None or after - before < best[0]):
                        best = (after - before, spare, other)
                if best:
                    _, spare, other = best
                    self.choice[name] = spare
                    by_spare[spare["name"]] = name
                    if other:
                        self.choice[other] = current
                        by_spare[current["name"]] = other
                    else:
                        del by_spare[current["name"]]
                        self.used.discard(current["name"])
                        self.used.add(spare["name"])
                    moved = True
            if not moved:
                break
        total_after = sum(box(signal) for signal in members)
        say(f"weighted net boxes of the patch {total_before / 1000:.0f} um after the first choice, "
            f"{total_after / 1000:.0f} um after moves and swaps")

    def cone_leaves(self, port):
        """Leaf ports of the mapped cone behind an output port."""
        found = set()
        drivers = {}
        for cell in self.cells:
            for pin in cell["outputs"]:
                if pin in cell["pins"]:
                    drivers[self.resolve(cell["pins"][pin])] = cell
        stack = [self.resolve(port)]
        seen = set()
        while stack:
            signal = stack.pop()
            if signal in seen:
                continue
            seen.add(signal)
            if signal in self.leaf_net:
                found.add(signal)
            cell = drivers.get(signal)
            if cell:
                stack.extend(self.resolve(cell["pins"][pin]) for pin in cell["inputs"] if pin in cell["pins"])
        return found

    def cone_registers(self, port):
        drivers = {}
        for cell in self.cells:
            for pin in cell["outputs"]:
                if pin in cell["pins"]:
                    drivers[self.resolve(cell["pins"][pin])] = cell
        found = set()
        stack = [self.resolve(port)]
        seen = set()
        while stack:
            signal = stack.pop()
            if signal in seen:
                continue
            seen.add(signal)
            if signal in self.registers:
                found.add(signal)
            cell = drivers.get(signal)
            if cell:
                stack.extend(self.resolve(cell["pins"][pin]) for pin in cell["inputs"] if pin in cell["pins"])
        return found

    @staticmethod
    def centroid(points):
        if not points:
            return (0.0, 0.0)
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def nearest_copy(self, leaf, point):
        """The copy of a leaf with a pin nearest the point, so that the new wire stays short."""
        def reach(net):
            points = [self.position(name) for name, _ in self.base.net_pins.get(net, []) if name in self.base.insts]
            return min((abs(x - point[0]) + abs(y - point[1]) for x, y in points), default=float("inf"))
        return min(self.leaf_copies[leaf], key=lambda net: (reach(net), net))

    def db_net(self, signal, cluster, point=None):
        """The database net of a mapped signal: a leaf's base net, a spare flop's output, a new net or a tie."""
        signal = self.resolve(signal)
        constant = re.fullmatch(r"1'b([01])", signal)
        if constant:
            return self.spares.tie(cluster, int(constant[1])), False
        if signal in self.leaf_net:
            if point is not None:
                return self.nearest_copy(signal, point), False
            return self.leaf_net[signal], False
        if signal in self.flops:
            net = self.base.insts[self.flops[signal]["name"]]["pins"].get("QN")
            if net is None:
                return f"{self.flops[signal]['name']}_qn", True
            return net, False
        return "eco2_" + re.sub(r"[^A-Za-z0-9]+", "_", signal).strip("_"), True

    def write(self, folder):
        base = self.base
        created = {}
        connections = []
        freed_nets = set()

        for cell in self.cells:
            spare = self.choice[cell["name"]]
            inst = base.insts[spare["name"]]
            for pin in sorted(inst["dirs"]):
                direction = inst["dirs"][pin]
                if pin in cell["pins"]:
                    net, new_net = self.db_net(cell["pins"][pin], spare["cluster"], (spare["x"], spare["y"]))
                elif direction == "INPUT":
                    net, new_net = self.spares.tie(spare["cluster"], 0), False
                else:
                    continue
                if new_net:
                    created[net] = True
                old = inst["pins"].get(pin)
                if old != net:
                    connections.append((spare["name"], pin, old, net))
                    if old:
                        freed_nets.add(old)

        # Drive each endpoint from its mapped signal
        for output in self.cut["outputs"]:
            pin_inst, pin = output["pin"]
            cluster = "00"
            if pin_inst in self.flops:
                pin_inst = self.flops[pin_inst]["name"]
                cluster = self.spares.cells[pin_inst]["cluster"]
            else:
                nearest = min(self.spares.cells.values(), key=lambda cell: abs(cell["x"] - base.insts[pin_inst]["x"])
                              + abs(cell["y"] - base.insts[pin_inst]["y"]))
                cluster = nearest["cluster"]
            net, new_net = self.db_net(output["port"], cluster, self.position(pin_inst))
            if new_net:
                created[net] = True
            old = base.insts[pin_inst]["pins"].get(pin)
            if old != net:
                connections.append((pin_inst, pin, old, net))
                if old:
                    freed_nets.add(old)

        # Spare flop outputs that had no net
        for port, flop in self.flops.items():
            if base.insts[flop["name"]]["pins"].get("QN") is None:
                net = f"{flop['name']}_qn"
                created[net] = True
                connections.append((flop["name"], "QN", None, net))

        # No cell of the layout may be left without a sink, since a metal-only change removes none
        sinkless = self.sinkless(connections)
        if sinkless:
            fail(f"the rewiring leaves {len(sinkless)} cells without a sink: "
                 + ", ".join(f"{name} ({base.insts[name]['master']})" for name in sinkless[:12]))
        say("every cell that had a sink keeps one")

        touched = set(created) | freed_nets | {conn[3] for conn in connections}
        used_cells = sorted(self.used)
        lines = ["# ECO 2 spare rewiring", "", "set block [ord::get_db_block]", ""]
        lines += [
            "proc eco2_inst {name} {",
            "  set inst [[ord::get_db_block] findInst $name]",
            "  if {$inst eq \"NULL\"} { error \"eco2 rewire: no instance $name\" }",
            "  return $inst",
            "}",
            "proc eco2_net {name} {",
            "  set net [[ord::get_db_block] findNet $name]",
            "  if {$net eq \"NULL\"} { error \"eco2 rewire: no net $name\" }",
            "  return $net",
            "}",
            "proc eco2_connect {inst_name pin net_name} {",
            "  set inst [eco2_inst $inst_name]",
            "  set iterm [$inst findITerm $pin]",
            "  if {$iterm eq \"NULL\"} { error \"eco2 rewire: no pin $pin on $inst_name\" }",
            "  set held [$inst isDoNotTouch]",
            "  $inst setDoNotTouch 0",
            "  set old [$iterm getNet]",
            "  set old_held 0",
            "  if {$old ne \"NULL\"} {",
            "    set old_held [$old isDoNotTouch]",
            "    $old setDoNotTouch 0",
            "    $iterm disconnect",
            "    $old setDoNotTouch $old_held",
            "  }",
            "  set net [eco2_net $net_name]",
            "  set net_held [$net isDoNotTouch]",
            "  $net setDoNotTouch 0",
            "  $iterm connect $net",
            "  $net setDoNotTouch $net_held",
            "  $inst setDoNotTouch $held",
            "}",
            "",
            "# Create the new nets",
        ]
        for net in sorted(created):
            lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
        lines += ["", "# Rewire the spares and the endpoints"]
        for inst_name, pin, old, net in connections:
            lines.append(f"eco2_connect {tcl_word(inst_name)} {pin} {tcl_word(net)}")
        lines += ["", f"puts \"eco2 rewire: {len(used_cells)} spares used, {len(connections)} pins moved, "
                  f"{len(created)} nets created\"", ""]
        (folder / "rewire.tcl").write_text("\n".join(lines))

        # Lists and report
        with open(folder / "mapping.txt", "w") as out:
            for port, flop in self.flops.items():
                out.write(f"register {self.registers[port]['register']} {flop['name']}\n")
            for cell in self.cells:
                out.write(f"gate {cell['name']} {cell['master']} {self.choice[cell['name']]['name']}\n")
        with open(folder / "used_spares.txt", "w") as out:
            for name in used_cells:
                out.write(f"{name} {self.spares.cells[name]['kind']}\n")
        with open(folder / "touched_nets.txt", "w") as out:
            for net in sorted(touched):
                out.write(net + "\n")
        endpoints_out = []
        for output in self.cut["outputs"]:
            pin_inst, pin = output.get("end", output["pin"])
            if pin_inst in self.flops:
                pin_inst = self.flops[pin_inst]["name"]
            line = f"{pin_inst} {pin} {output['endpoint']}"
            if line not in endpoints_out:
                endpoints_out.append(line)
        (folder / "endpoints.txt").write_text("\n".join(endpoints_out) + "\n")

        total, free = self.spares.counts()
        by_kind = defaultdict(int)
        for name in used_cells:
            by_kind[self.spares.cells[name]["kind"]] += 1
        report = ["ECO 2 spare mapping", ""]
        report.append(f"endpoints changed {len(self.cut['changed'])}")
        for key in self.cut["changed"]:
            report.append(f"  changed {key}")
        report.append(f"registers new {len(self.cut['added'])}")
        for port, flop in self.flops.items():
            report.append(f"  {self.registers[port]['register']} on {flop['name']} ({self.registers[port]['clock']})")
        report.append(f"existing signals that cut the cones {len(self.cut['leaves'])}")
        for name, leaf in sorted(self.cut["leaves"].items(), key=lambda item: int(item[0][1:])):
            report.append(f"  {leaf['net']} confirmed {leaf['confirmed']}")
        report.append("")
        report.append(f"{'kind':10} {'used':>5} {'free before':>12} {'in layout':>10}")
        for kind in KIND_MASTERS:
            if total[kind]:
                report.append(f"{kind:10} {by_kind[kind]:5d} {free[kind]:12d} {total[kind]:10d}")
        report.append(f"{'all':10} {len(used_cells):5d} {sum(free.values()):12d} {sum(total.values()):10d}")
        report.append("")
        report.append(f"gates on spares {len(self.cells)}")
        for cell in self.cells:
            spare = self.choice[cell["name"]]
            report.append(f"  {cell['name']} {cell['kind']} on {spare['name']}")
        report.append(f"pins moved {len(connections)}")
        report.append(f"nets created {len(created)}")
        report.append(f"nets that change {len(touched)}")
        for net in sorted(touched):
            report.append(f"  {net}")
        (folder / "spares.rpt").write_text("\n".join(report) + "\n")
        say(f"{len(used_cells)} spares used ({', '.join(f'{k} {v}' for k, v in by_kind.items())}), "
            f"{len(connections)} pins moved, {len(touched)} nets change")


    def sinkless(self, connections):
        """Cells that had a load and that the rewiring leaves with none, followed back through their inputs."""
        base = self.base
        loads = defaultdict(set)
        for net, pins in base.net_pins.items():
            for name, pin in pins:
                if base.insts[name]["dirs"].get(pin) == "INPUT":
                    loads[net].add((name, pin))
        for inst_name, pin, old, net in connections:
            if old:
                loads[old].discard((inst_name, pin))
            loads[net].add((inst_name, pin))

        def has_sink(net):
            return bool(loads[net]) or any(base.ports[port][0] == "OUTPUT" for port in base.net_ports.get(net, []))

        dead = []
        frontier = [old for _, _, old, _ in connections if old]
        while frontier:
            net = frontier.pop()
            if has_sink(net):
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] != "inst" or driver[1] in self.spares.cells or driver[1] in dead:
                continue
            inst = base.insts[driver[1]]
            if any(has_sink(out) for pin, out in inst["pins"].items() if inst["dirs"][pin] == "OUTPUT"):
                continue
            dead.append(driver[1])
            for pin, input_net in inst["pins"].items():
                if inst["dirs"][pin] == "INPUT":
                    loads[input_net].discard((driver[1], pin))
                    frontier.append(input_net)
        return dead


# Comparison of the rewired layout with the patched synthesis
def read_listing_cells(path):
    cells = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("I "):
                fields = line.split()
                cells[fields[1]] = tuple(fields[2:5])
    return cells


def check(args, library):
    differs = []

    # Hold the cell table to the start's
    if args.start:
        start = read_listing_cells(args.start)
        now = read_listing_cells(args.base)
        for name in sorted(set(start) | set(now)):
            if name not in now:
                differs.append(f"cell {name} removed")
            elif name not in start:
                differs.append(f"cell {name} added")
            elif start[name] != now[name]:
                differs.append(f"cell {name} moved or resized: {' '.join(start[name])} to {' '.join(now[name])}")
        say(f"{len(now)} cells against {len(start)} at the start")

    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    mapping = {}
    listed = set()
    for line in Path(args.mapping).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "register":
            mapping[fields[2]] = fields[1]
        elif fields and fields[0] == "gate":
            listed.add(fields[3])
    if args.repairs:
        for line in Path(args.repairs).read_text().splitlines():
            if line.strip():
                listed.add(line.split()[0])
    say(f"{len(mapping)} spare flops stand for new registers, {len(listed)} spare gates, buffers and delay cells are listed")

    # Every spare that is wired must be listed
    spares = Spares(base)
    for name, cell in sorted(spares.cells.items()):
        if cell["kind"] in ("tiehi", "tielo") or cell["free"]:
            continue
        if name not in mapping and name not in listed:
            differs.append(f"spare {name} is wired but not listed")
    for name in sorted(set(mapping) | listed):
        if name not in spares.cells:
            differs.append(f"listed spare {name} is not in the layout")
        elif spares.cells[name]["free"]:
            differs.append(f"listed spare {name} is still idle")

    # Give the used spare flops their registers' names
    renamed = {}
    for spare_name, register in mapping.items():
        target = new.registers.get(register)
        if spare_name not in base.insts or target is None:
            fail(f"mapping {register} to {spare_name} names what is not there")
        renamed[spare_name] = target
    for old_name, new_name in renamed.items():
        inst = base.insts.pop(old_name)
        inst["name"] = new_name
        base.insts[new_name] = inst
    for net, pins in base.net_pins.items():
        base.net_pins[net] = [(renamed.get(name, name), pin) for name, pin in pins]
    for net, driver in list(base.driver.items()):
        if driver[0] == "inst" and driver[1] in renamed:
            base.driver[net] = ("inst", renamed[driver[1]], driver[2])
    base.classify()

    base_signatures = Signatures(base, args.words, args.seed)
    new_signatures = Signatures(new, args.words, args.seed)
    say(f"simulated {base_signatures.run()} layout gates and {new_signatures.run()} new gates, "
        f"{args.words} words of 64 patterns, seed {args.seed}")
    base_ends = {key: net for key, net in endpoints(base).items()
                 if not (key.startswith("reg:") and SPARE.match(key[4:]))}
    new_ends = endpoints(new)
    for key, net in sorted(new_ends.items()):
        if key not in base_ends:
            differs.append(f"missing {key}")
        elif base_ends[key] == "-" or base_ends[key] not in base_signatures.value:
            differs.append(f"undriven {key}")
        elif base_signatures.key(base_ends[key]) != new_signatures.key(net):
            differs.append(f"differs {key}")
    differs += [f"extra {key}" for key in sorted(set(base_ends) - set(new_ends))]

    with open(args.report, "w") as out:
        out.write(f"endpoints {len(new_ends)}\n")
        out.write(f"differences {len(differs)}\n")
        for line in differs:
            out.write(line + "\n")
    if differs:
        for line in differs[:20]:
            say(f"  {line}")
        say(f"CHECK FAIL, {len(differs)} differences between the rewired layout and the patched synthesis")
        return 1
    say(f"CHECK PASS, all {len(new_ends)} endpoints of the rewired layout match the patched synthesis")
    return 0


# Spare names in the constraints and the sign-off configuration
def name_pattern(text):
    """A regular expression for a timer or sign-off name pattern, where * is the only wildcard."""
    text = text.replace("\\[", "[").replace("\\]", "]")
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def names(args):
    mapping = {}
    for line in Path(args.mapping).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "register":
            mapping[fields[1].replace("\\", "")] = fields[2]
    groups = []
    for path in args.sdc:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            for match in re.finditer(r"get_(cells|pins)\s+(?:-quiet\s+)?(\{[^}]*\}|\S+)\]", line):
                words = match[2].strip("{}").split()
                groups.append((f"{Path(path).name}:{number}", match[1], words))
    if args.config:
        import tomllib
        config = tomllib.loads(Path(args.config).read_text())
        for index, entry in enumerate(config.get("crossing", [])):
            for field in ("from", "to"):
                if field in entry:
                    groups.append((f"{Path(args.config).name} crossing {index + 1} {field}", "cells", entry[field]))
    missing = []
    covered = 0
    for register, spare in sorted(mapping.items()):
        for place, kind, words in groups:
            suffix = "/D" if kind == "pins" else ""
            patterns = [name_pattern(word) for word in words]
            register_names = [register + "$_DFF_P_" + suffix, register + "$_DFFE_PP_" + suffix, register + suffix]
            if not any(p.match(name) for p in patterns for name in register_names):
                continue
            covered += 1
            if not any(p.match(spare + suffix) for p in patterns):
                missing.append(f"{place}: {' '.join(words)} covers {register} but not its spare {spare}")
    for line in missing:
        say(f"  {line}")
    if missing:
        say(f"NAMES FAIL, {len(missing)} patterns leave out a used spare flop")
        return 1
    say(f"NAMES PASS, {covered} patterns that cover a new register also name its spare flop")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["cut", "assign", "check", "names"])
    parser.add_argument("--base", required=True, help="listing of the routed layout with its spares")
    parser.add_argument("--new", help="listing of the patched synthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", help="folder of the stage's lists")
    parser.add_argument("--mapped", help="the patch as mapped onto the spare kinds")
    parser.add_argument("--mapping", help="mapping list of the assign step")
    parser.add_argument("--report", help="report of the check step")
    parser.add_argument("--start", help="listing of the start, whose cells the check holds")
    parser.add_argument("--repairs", help="spares that the repair put into paths")
    parser.add_argument("--sdc", nargs="+", help="constraints that must name the used spare flops")
    parser.add_argument("--config", help="sign-off configuration whose crossings must name them")
    parser.add_argument("--words", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.step == "names":
        if not (args.mapping and args.sdc):
            fail("names needs --mapping and --sdc")
        return names(args)
    library = Library(args.lib)
    if args.step == "check":
        if not (args.new and args.mapping and args.report):
            fail("check needs --new, --mapping and --report")
        return check(args, library)

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    base = Netlist(args.base, library)
    spares = Spares(base)
    total, free = spares.counts()
    say(f"layout: {len(base.insts)} instances, {len(spares.cells)} spare cells in "
        f"{len({cell['cluster'] for cell in spares.cells.values()})} clusters, "
        f"{sum(free.values())} free ({', '.join(f'{k} {free[k]}' for k in KIND_MASTERS if total[k])})")

    if args.step == "cut":
        if not args.new:
            fail("cut needs --new")
        new = Netlist(args.new, library)
        say(f"new netlist: {len(new.insts)} instances, {len(new.registers)} registers")
        cut = Cut(base, new, spares, args)
        changed, added = cut.run()
        cut.write(folder, changed, added)
        return 0

    if not args.mapped:
        fail("assign needs --mapped")
    cut = json.loads((folder / "cut.json").read_text())
    cells, aliases = read_mapped(args.mapped, library)
    say(f"mapped patch: {len(cells)} cells, {len(aliases)} assignments")
    assignment = Assignment(base, spares, cut, cells, aliases, args)
    assignment.run()
    assignment.write(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
