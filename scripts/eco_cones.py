"""ECO cone comparison and edit list"""
import argparse
import gzip
import hashlib
import itertools
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

REGISTER = re.compile(r"^(DFFHQN|SDFH)x(\d)_ASAP7_75t_([A-Z]+)$")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
FOLLOWER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PORT_CLOCKS = ("clk", "pclk")


def fail(message):
    sys.exit(f"eco_cones: {message}")


def is_spare(name):
    """Spare cells of the base, which ECO 1 neither reads, rewires nor removes."""
    return name.startswith("spare_")


def register_key(name):
    """A register's RTL name, without the cell type that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]*_$", "", name)


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


# Liberty functions
class Library:
    def __init__(self, paths):
        self.functions = defaultdict(dict)
        self.texts = defaultdict(dict)
        self.inputs = defaultdict(list)
        self.sequential = set()
        self.clock_gates = set()
        for path in paths:
            self.read(path)
        if not self.functions:
            fail("no cell function found in the Liberty files")

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", line)
                if match:
                    cell, pin, direction = match[1], None, None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", line)
                if match:
                    pin, direction = match[1], None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    direction = match[1]
                    if direction == "input" and pin not in self.inputs[cell]:
                        self.inputs[cell].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and direction == "output":
                    self.functions[cell][pin] = compile_function(cell, pin, match[1])
                    self.texts[cell][pin] = match[1].replace(" ", "")
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    self.sequential.add(cell)
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    self.clock_gates.add(cell)


def compile_function(cell, pin, text):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^]*", text):
        fail(f"{cell}/{pin}: function {text!r} has an operator this script does not read")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+^]", text)
    expression = []
    previous_operand = False
    for token in tokens:
        operand = token not in "()!*+^"
        if (operand or token in "(!") and previous_operand:
            fail(f"{cell}/{pin}: function {text!r} has an implicit operator")
        if token == "1":
            expression.append("ONES")
        elif token == "0":
            expression.append("ZEROS")
        elif operand:
            expression.append(f"v[{token!r}]")
        else:
            expression.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous_operand = operand or token == ")"
    return compile(" ".join(expression) or "ZEROS", f"{cell}/{pin}", "eval")


# Netlist listings written by flow/scripts/eco1_netlist.tcl
class Netlist:
    def __init__(self, path, library):
        self.ports = {}
        self.insts = {}
        self.net_pins = defaultdict(list)
        self.net_ports = defaultdict(list)
        self.driver = {}
        current = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "P":
                    name, direction, net = fields[1:4]
                    if direction in ("INOUT",):
                        continue
                    self.ports[name] = (direction, net)
                    if net != "-":
                        self.net_ports[net].append(name)
                        if direction == "INPUT":
                            self.driver[net] = ("port", name)
                elif fields[0] == "I":
                    name, master, x, y, status = fields[1:6]
                    current = {"name": name, "master": master, "x": int(x), "y": int(y),
                               "status": status, "pins": {}, "dirs": {}}
                    self.insts[name] = current
                elif fields[0] == "N":
                    pin, direction, net = fields[1:4]
                    current["dirs"][pin] = direction
                    if net == "-":
                        continue
                    current["pins"][pin] = net
                    self.net_pins[net].append((current["name"], pin))
                    if direction == "OUTPUT":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = ("inst", current["name"], pin)
        self.library = library
        self.classify()

    def kind(self, inst):
        master = inst["master"]
        if REGISTER.match(master):
            return "register"
        if master in self.library.clock_gates:
            return "clock_gate"
        if master in self.library.sequential:
            fail(f"{inst['name']}: sequential cell {master} is neither a scan twin pair nor a clock gate")
        if master in self.library.functions:
            return "logic"
        if not any(direction == "OUTPUT" for direction in inst["dirs"].values()) and not inst["pins"]:
            return "physical"
        return "box"

    def classify(self):
        self.registers = {}
        for inst in self.insts.values():
            inst["kind"] = self.kind(inst)
            if inst["kind"] == "register":
                key = register_key(inst["name"])
                if key in self.registers:
                    fail(f"two registers share the name {key}")
                self.registers[key] = inst["name"]

        # Follow both clock trees through buffers, inverters and clock gates
        self.clock_nets = set()
        self.clock_cells = set()
        frontier = [self.ports[port][1] for port in PORT_CLOCKS if port in self.ports]
        while frontier:
            net = frontier.pop()
            if net in self.clock_nets or net == "-":
                continue
            self.clock_nets.add(net)
            for name, pin in self.net_pins[net]:
                inst = self.insts[name]
                if not TREE_CELL.match(inst["master"]) or inst["dirs"].get(pin) != "INPUT":
                    continue
                if inst["kind"] == "clock_gate" and pin != "CLK":
                    continue
                self.clock_cells.add(name)
                for out_pin, out_net in inst["pins"].items():
                    if inst["dirs"][out_pin] == "OUTPUT":
                        frontier.append(out_net)

    def clock_source(self, net):
        """The clock port or clock gate that a clock net hangs from."""
        for _ in range(64):
            if net in self.net_ports:
                return "port:" + self.net_ports[net][0]
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return "port:" + driver[1]
            inst = self.insts[driver[1]]
            if inst["kind"] == "clock_gate":
                return "gate:" + inst["name"]
            net = inst["pins"].get("A")
            if net is None:
                return None
        return None


# Signatures
class Signatures:
    def __init__(self, netlist, words, seed):
        self.netlist = netlist
        self.words = words
        self.seed = seed
        self.value = {}

    def variable(self, key):
        """Random words for one variable, in six classes of bias.

        Two classes are even. The others set a bit with a probability of 1/8, 7/8, 1/64 and 63/64,
        so that decoders of small constants, such as a register address or a count, are also
        reached. Every bit of one bus takes the same class in a word, and each bus its own.
        """
        bus = re.sub(r"\\?\[\d+\\?\]$", "", key)
        classes = np.random.default_rng(zlib.crc32(bus.encode()) ^ (self.seed << 32) ^ 0x5A5A).integers(0, 6, self.words)
        generator = np.random.default_rng(zlib.crc32(key.encode()) ^ (self.seed << 32))
        raw = generator.integers(0, np.iinfo(np.uint64).max, (6, self.words), dtype=np.uint64, endpoint=True)
        value = raw[0].copy()
        sparse = raw[0] & raw[1] & raw[2]
        very_sparse = sparse & raw[3] & raw[4] & raw[5]
        value[classes == 2] = sparse[classes == 2]
        value[classes == 3] = ~sparse[classes == 3]
        value[classes == 4] = very_sparse[classes == 4]
        value[classes == 5] = ~very_sparse[classes == 5]
        return value

    def run(self):
        netlist = self.netlist
        ones = np.full(self.words, np.iinfo(np.uint64).max, dtype=np.uint64)
        zeros = np.zeros(self.words, dtype=np.uint64)
        pending = {}
        waiting = defaultdict(list)
        ready = []

        # Seed the boundary: ports, register outputs, boxes and clock gates
        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT" and net != "-":
                self.value[net] = self.variable("port:" + name)
        for inst in netlist.insts.values():
            kind = inst["kind"]
            if kind == "register":
                state = self.variable("reg:" + register_key(inst["name"]))
                if "QN" in inst["pins"]:
                    self.value[inst["pins"]["QN"]] = ~state
                if "QN" not in inst["dirs"]:
                    fail(f"register {inst['name']} has no QN")
            elif kind in ("box", "clock_gate"):
                for pin, net in inst["pins"].items():
                    if inst["dirs"][pin] == "OUTPUT":
                        self.value[net] = self.variable(f"box:{inst['name']}/{pin}")
        for inst in netlist.insts.values():
            if inst["kind"] == "logic":
                inputs = [inst["pins"].get(pin) for pin in netlist.library.inputs[inst["master"]]]
                missing = [net for net in inputs if net is not None and net not in self.value]
                pending[inst["name"]] = len(set(missing))
                for net in set(missing):
                    waiting[net].append(inst["name"])
                if not missing:
                    ready.append(inst["name"])

        # Evaluate the logic in order
        evaluated = 0
        while ready:
            name = ready.pop()
            inst = netlist.insts[name]
            functions = netlist.library.functions[inst["master"]]
            values = {"v": {}, "ONES": ones, "ZEROS": zeros}
            for pin in netlist.library.inputs[inst["master"]]:
                net = inst["pins"].get(pin)
                if net is None:
                    fail(f"{name}: input {pin} is unconnected")
                values["v"][pin] = self.value[net]
            for pin, code in functions.items():
                net = inst["pins"].get(pin)
                if net is None:
                    continue
                self.value[net] = np.asarray(eval(code, {"__builtins__": {}}, values), dtype=np.uint64) & ones
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
            evaluated += 1
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} gates never evaluated (a loop or an undriven input), such as {stuck[:5]}")
        return evaluated

    def key(self, net):
        return hashlib.blake2b(self.value[net].tobytes(), digest_size=16).digest()


# Endpoints
def endpoints(netlist):
    """Every compared sink, keyed alike in both netlists, with the net that feeds it.

    Spare cells have no counterpart in a synthesized netlist and feed nothing, so they are left out.
    """
    result = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not name.startswith("scan_out"):
            result["port:" + name] = net
    for inst in netlist.insts.values():
        kind = inst["kind"]
        if is_spare(inst["name"]):
            continue
        if kind == "register":
            result["reg:" + register_key(inst["name"])] = inst["pins"].get("D", "-")
        elif kind == "clock_gate":
            result["gate:" + inst["name"]] = inst["pins"].get("ENA", "-")
        elif kind == "box":
            for pin, net in inst["pins"].items():
                if inst["dirs"][pin] != "INPUT" or pin.startswith("scan_in") or net in netlist.clock_nets:
                    continue
                result[f"box:{inst['name']}/{pin}"] = net
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="listing of the routed database")
    parser.add_argument("--new", required=True, help="listing of the patched synthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--words", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lists", required=True, help="folder for the lists of changed objects")
    parser.add_argument("--check", action="store_true",
                        help="only compare: fail if any endpoint differs (for the edited database)")
    args = parser.parse_args()

    library = Library(args.lib)
    print(f"eco_cones: {sum(len(f) for f in library.functions.values())} cell functions from {len(args.lib)} Liberty files")
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    print(f"eco_cones: base {len(base.insts)} instances, {len(base.registers)} registers; "
          f"new {len(new.insts)} instances, {len(new.registers)} registers")

    base_signatures = Signatures(base, args.words, args.seed)
    new_signatures = Signatures(new, args.words, args.seed)
    print(f"eco_cones: simulated {base_signatures.run()} base gates and {new_signatures.run()} new gates, "
          f"{args.words} words of 64 patterns")

    # Compare the endpoints
    base_ends = endpoints(base)
    new_ends = endpoints(new)
    changed = []
    added = []
    for key, net in sorted(new_ends.items()):
        if net == "-" or net not in new_signatures.value:
            fail(f"new endpoint {key} is undriven")
        if key not in base_ends:
            added.append(key)
        elif base_ends[key] == "-" or base_ends[key] not in base_signatures.value:
            fail(f"base endpoint {key} is undriven")
        elif base_signatures.key(base_ends[key]) != new_signatures.key(net):
            changed.append(key)
    dropped = sorted(set(base_ends) - set(new_ends))

    # A kept register must keep its clock
    for key, name in new.registers.items():
        if key in base.registers:
            base_source = base.clock_source(base.insts[base.registers[key]]["pins"]["CLK"])
            new_source = new.clock_source(new.insts[name]["pins"]["CLK"])
            if base_source != new_source:
                fail(f"register {key} moves from clock {base_source} to {new_source}, which this ECO does not do")
    print(f"eco_cones: {len(new_ends)} endpoints, {len(changed)} changed, {len(added)} new, {len(dropped)} gone")
    for key in changed + added:
        print(f"eco_cones:   {'changed' if key in base_ends else 'new'} {key}")
    for key in dropped:
        print(f"eco_cones:   gone {key}")

    # The edited database must match the synthesized netlist everywhere
    if args.check:
        with open(args.report, "w") as out:
            out.write(f"endpoints {len(new_ends)}\nchanged {len(changed)}\nnew {len(added)}\ngone {len(dropped)}\n")
            for key in changed + added + dropped:
                out.write(f"differs {key}\n")
        if changed or added or dropped:
            print("eco_cones: CHECK FAIL, the database differs from the synthesized netlist")
            return 1
        print("eco_cones: CHECK PASS, every endpoint of the database matches the synthesized netlist")
        return 0
    if dropped:
        fail("the patched netlist lost endpoints, which this ECO does not remove: " + ", ".join(dropped[:10]))

    Editor(base, new, base_signatures, new_signatures, args).run(changed, added)
    return 0


class Editor:
    def __init__(self, base, new, base_signatures, new_signatures, args):
        self.base = base
        self.new = new
        self.base_signatures = base_signatures
        self.new_signatures = new_signatures
        self.args = args
        self.prefix = args.prefix
        self.mapped = {}
        self.created_insts = []
        self.created_nets = []
        self.connections = []
        self.count = 0
        self.reuse = self.reusable_nets()

    def reusable_nets(self, exclude=frozenset()):
        """Base nets that new logic may read, by signature."""
        base = self.base
        rank = {}
        by_key = {}
        ones = np.full(self.args.words, np.iinfo(np.uint64).max, dtype=np.uint64)
        for net, value in self.base_signatures.value.items():
            if net in base.clock_nets or net in base.net_ports or net in exclude:
                continue
            if not value.any() or np.array_equal(value, ones):
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] != "inst":
                continue
            inst = base.insts[driver[1]]
            if is_spare(inst["name"]):
                continue
            master = inst["master"]
            score = 2 if master.startswith("HB") else 1 if REPEATER.match(master) else 0
            key = self.base_signatures.key(net)
            if key not in by_key or (score, len(base.net_pins[net])) < rank[key]:
                by_key[key] = net
                rank[key] = (score, len(base.net_pins[net]))
        return by_key

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def map_net(self, new_net):
        """The database net that carries a net of the new netlist, made where none exists."""
        stack = [(new_net, False)]
        visiting = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.mapped:
                continue
            driver = self.new.driver.get(net)
            if driver is None:
                fail(f"new net {net} has no driver")
            if expanded:
                self.copy_gate(self.new.insts[driver[1]])
                visiting.discard(net)
                continue
            if net in visiting:
                fail(f"combinational loop through new net {net}")
            value = self.new_signatures.value[net]
            constant = not value.any() or np.array_equal(value, np.full_like(value, np.iinfo(np.uint64).max))
            key = self.new_signatures.key(net)
            if not constant and key in self.reuse:
                self.mapped[net] = self.reuse[key]
                continue
            if driver[0] == "port":
                port = driver[1]
                if port in self.base.ports:
                    fail(f"new net {net} equals input port {port}, and no buffered base net carries it")
                self.mapped[net] = self.new_input_port(port)
                continue
            inst = self.new.insts[driver[1]]
            if inst["kind"] == "register":
                self.mapped[net] = self.new_register(inst)
                continue
            if inst["kind"] != "logic":
                fail(f"new net {net} comes from {inst['name']} ({inst['master']}), which the base does not carry")
            visiting.add(net)
            stack.append((net, True))
            for pin in self.new.library.inputs[inst["master"]]:
                input_net = inst["pins"].get(pin)
                if input_net is not None and input_net not in self.mapped:
                    if input_net in visiting:
                        fail(f"combinational loop through {inst['name']}")
                    stack.append((input_net, False))
        return self.mapped[new_net]

    def copy_gate(self, inst):
        name = self.name("cell")
        self.created_insts.append({"name": name, "master": inst["master"], "kind": "logic",
                                   "source": inst["name"], "pins": {}})
        created = self.created_insts[-1]
        for pin, net in inst["pins"].items():
            if inst["dirs"][pin] == "OUTPUT":
                db_net = self.name("net")
                self.created_nets.append(db_net)
                self.mapped[net] = db_net
                created["pins"][pin] = db_net
        for pin in self.new.library.inputs[inst["master"]]:
            if pin in inst["pins"]:
                created["pins"][pin] = self.mapped[inst["pins"][pin]]

    def new_input_port(self, port):
        port_net = port
        inner = f"{self.prefix}_{port}"
        self.created_nets.extend([port_net, inner])
        self.new_ports.append({"name": port, "direction": "INPUT", "net": port_net})
        self.created_insts.append({"name": f"{self.prefix}_port_{port}", "master": "BUFx4f_ASAP7_75t_L",
                                   "kind": "port_buffer", "source": port, "pins": {"A": port_net, "Y": inner}})
        return inner

    def new_register(self, inst):
        match = REGISTER.match(inst["master"])
        master = f"SDFHx{match[2]}_ASAP7_75t_{match[3]}"
        qn_net = self.name("net")
        self.created_nets.append(qn_net)
        self.created_insts.append({"name": inst["name"], "master": master, "kind": "register",
                                   "source": inst["name"], "pins": {"QN": qn_net}, "new_inst": inst})
        self.mapped[inst["pins"]["QN"]] = qn_net
        self.pending_registers.append(self.created_insts[-1])
        return qn_net

    def run(self, changed, added):
        base = self.base
        new = self.new
        self.new_ports = []
        self.pending_registers = []
        disconnects = []
        reconnects = []

        # Mend the changed register cones in place where they keep their structure
        # Where the base gate that drives a changed register has the same function as the new
        # gate, and drives nothing else, it stays, with its placement, wires and the hold cells
        # after it, and only the inputs whose signals changed are moved onto the new logic.
        # Below a kept gate the same is tried on each changed input, and a moved input whose base
        # net feeds only moved inputs of the same new signal moves up to the buffer that drives
        # it, so that the base's buffer trees carry the new signals too.
        done = set()
        rewires = {}
        for key in changed:
            kind, _, rest = key.partition(":")
            if kind != "reg" or rest not in base.registers:
                continue
            register = base.insts[base.registers[rest]]
            found = self.mend(register["name"], "D", endpoints_cache(new)[key], 0)
            if not found:
                continue
            rewires.update(found)
            done.add(key)
        # A changed register whose new gate differs from the base's may still be its base cone
        # with old signals swapped for new ones: where the moves above took a base signal to one
        # new signal in most places, and the base cone that serves the register alone computes
        # the new function with those swaps, only its pins on those signals move.
        votes = defaultdict(lambda: defaultdict(int))
        for (inst_name, pin), new_net in rewires.items():
            votes[self.base_signatures.key(base.insts[inst_name]["pins"][pin])][new_net] += 1
        swaps = {key: max(counts.items(), key=lambda item: (item[1], item[0]))[0] for key, counts in votes.items()}
        # Where no swap known so far serves, a search looks for the few leaf signals of the base
        # cone that, replaced by signals of the register's new cone, give it the new function (a
        # register whose enable changed keeps its multiplexer and takes the new enable). What it
        # finds is added to the swaps and tried first on the registers after it.
        self.searched = 0
        for key in changed:
            kind, _, rest = key.partition(":")
            if key in done or kind != "reg" or rest not in base.registers:
                continue
            found = self.mend_by_swaps(base.registers[rest], endpoints_cache(new)[key], swaps)
            if not found:
                found = self.mend_by_search(base.registers[rest], endpoints_cache(new)[key])
                if found:
                    self.searched += 1
                    for (inst_name, pin), new_net in found.items():
                        swaps.setdefault(self.base_signatures.key(base.insts[inst_name]["pins"][pin]), new_net)
            if found:
                rewires.update(found)
                done.add(key)
        self.mended = len(done)
        rewires = self.lift(rewires)
        self.forget_changed(rewires)
        for (inst_name, pin), new_net in sorted(rewires.items()):
            db_net = self.map_net(new_net)
            disconnects.append((inst_name, pin))
            reconnects.append((inst_name, pin, db_net))
        self.rewired = len(rewires)

        # Build the cones of every other changed and new endpoint
        # A new register found inside a cone needs its own D cone, so the work list grows.
        work = list(changed) + list(added)
        while work or self.pending_registers:
            if not work:
                register = self.pending_registers.pop()
                work.append("reg:" + register_key(register["name"]))
            key = work.pop(0)
            if key in done:
                continue
            done.add(key)
            new_net = endpoints_cache(new)[key]
            db_net = self.map_net(new_net)
            kind, _, rest = key.partition(":")
            if kind == "port":
                if rest in base.ports:
                    buffer = base.driver.get(base.ports[rest][1])
                    if buffer is None or buffer[0] != "inst" or not base.insts[buffer[1]]["master"].startswith("BUF"):
                        fail(f"output port {rest} has no buffer of its own")
                    disconnects.append((buffer[1], "A"))
                    reconnects.append((buffer[1], "A", db_net))
                else:
                    self.created_nets.append(rest)
                    self.new_ports.append({"name": rest, "direction": "OUTPUT", "net": rest})
                    self.created_insts.append({"name": f"{self.prefix}_port_{rest}", "master": "BUFx4f_ASAP7_75t_L",
                                               "kind": "port_buffer", "source": rest, "pins": {"A": db_net, "Y": rest}})
            elif kind == "reg":
                if rest in base.registers:
                    disconnects.append((base.registers[rest], "D"))
                    reconnects.append((base.registers[rest], "D", db_net))
                else:
                    register = next((item for item in self.created_insts
                                     if item["kind"] == "register" and register_key(item["name"]) == rest), None)
                    if register is None:
                        self.new_register(new.insts[new.registers[rest]])
                        register = self.created_insts[-1]
                        self.pending_registers.remove(register)
                    register["pins"]["D"] = db_net
                    if register in self.pending_registers:
                        self.pending_registers.remove(register)
            elif kind == "gate":
                if rest not in base.insts:
                    fail(f"new clock gate {rest}: the ECO adds no clock gate")
                disconnects.append((rest, "ENA"))
                reconnects.append((rest, "ENA", db_net))
            else:
                inst_name, pin = rest.rsplit("/", 1)
                if inst_name not in base.insts:
                    fail(f"new block {inst_name}: the ECO adds no block or macro")
                disconnects.append((inst_name, pin))
                reconnects.append((inst_name, pin, db_net))

        self.place_new(reconnects)
        self.hook_registers()
        removed, removed_nets, touched = self.sweep(disconnects, reconnects)
        self.write(changed, added, disconnects, reconnects, removed, removed_nets, touched)

    def loads_of(self, net):
        base = self.base
        pins = [(name, pin) for name, pin in base.net_pins.get(net, []) if base.insts[name]["dirs"][pin] != "OUTPUT"]
        if any(base.ports[port][0] == "OUTPUT" for port in base.net_ports.get(net, [])):
            pins.append(("port", net))
        return pins

    def new_gate(self, net):
        """The new netlist's logic gate that drives a net, or None."""
        driver = self.new.driver.get(net)
        if driver is None or driver[0] != "inst":
            return None
        inst = self.new.insts[driver[1]]
        return inst if inst["kind"] == "logic" else None

    def mend(self, inst_name, pin, new_net, depth):
        """Pin moves that make the base net on inst_name/pin carry new_net, keeping its gate.

        Returns {(inst, pin): new net} or None where the gate cannot stay. The base net and every
        buffer between it and its gate must feed this pin alone.
        """
        base = self.base
        library = self.new.library
        net = base.insts[inst_name]["pins"].get(pin)
        if net is None or net not in self.base_signatures.value:
            return None
        if self.base_signatures.key(net) == self.new_signatures.key(new_net):
            return {}
        if depth > 8:
            return None
        # Walk up the buffers that serve this pin alone
        for _ in range(16):
            if net in base.clock_nets or net in base.net_ports or len(self.loads_of(net)) != 1:
                return None
            driver = base.driver.get(net)
            if driver is None or driver[0] != "inst":
                return None
            gate = base.insts[driver[1]]
            if gate["kind"] != "logic" or gate["name"] in base.clock_cells or gate["name"].startswith("scan_out_gate_"):
                return None
            if FOLLOWER.match(gate["master"]) and len(library.inputs[gate["master"]]) == 1:
                net = gate["pins"].get(library.inputs[gate["master"]][0])
                if net is None:
                    return None
                continue
            break
        else:
            return None
        target = self.new_gate(new_net)
        if target is None or sum(1 for d in gate["dirs"].values() if d == "OUTPUT") != 1:
            return None
        if library.texts.get(gate["master"]) != library.texts.get(target["master"]) \
                or library.inputs[gate["master"]] != library.inputs[target["master"]]:
            return None
        # Pair the inputs under the pin swaps that keep the function, most signals kept first
        inputs = library.inputs[target["master"]]
        if any(gate["pins"].get(pin) is None or target["pins"].get(pin) is None for pin in inputs):
            return None
        best = None
        for order in self.swaps(target["master"]):
            kept = sum(1 for pin, base_pin in zip(inputs, order)
                       if self.base_signatures.key(gate["pins"][base_pin]) == self.new_signatures.key(target["pins"][pin]))
            if best is None or kept > best[0]:
                best = (kept, order)
        moves = {}
        for new_pin, input_pin in zip(inputs, best[1]):
            base_input = gate["pins"][input_pin]
            new_input = target["pins"][new_pin]
            if self.base_signatures.key(base_input) == self.new_signatures.key(new_input):
                continue
            deeper = self.mend(gate["name"], input_pin, new_input, depth + 1)
            if deeper is None:
                moves[(gate["name"], input_pin)] = new_input
            else:
                moves.update(deeper)
        return moves

    def base_cone(self, register_name):
        """The gates that serve a register's D alone, inputs first last, and the pins where the cone ends."""
        base = self.base
        library = self.new.library
        gates = []
        leaves = []
        stack = [(register_name, "D")]
        while stack:
            inst_name, pin = stack.pop()
            net = base.insts[inst_name]["pins"].get(pin)
            if net is None or net not in self.base_signatures.value:
                return None
            driver = base.driver.get(net)
            gate = base.insts[driver[1]] if driver and driver[0] == "inst" else None
            if gate is None or gate["kind"] != "logic" or gate["name"] in base.clock_cells \
                    or net in base.clock_nets or net in base.net_ports or len(self.loads_of(net)) != 1 \
                    or sum(1 for d in gate["dirs"].values() if d == "OUTPUT") != 1:
                leaves.append((inst_name, pin, net))
                continue
            gates.append(gate)
            if len(gates) > 64:
                return None
            stack.extend((gate["name"], input_pin) for input_pin in library.inputs[gate["master"]])
        return gates, leaves

    def evaluate_cone(self, register_name, gates, leaf_value, words):
        """The value at a register's D from its cone, given a value for each leaf pin."""
        library = self.new.library
        ones = np.full(words, np.iinfo(np.uint64).max, dtype=np.uint64)
        zeros = np.zeros(words, dtype=np.uint64)
        value = {}
        for gate in reversed(gates):
            values = {"v": {}, "ONES": ones, "ZEROS": zeros}
            for input_pin in library.inputs[gate["master"]]:
                net = gate["pins"][input_pin]
                values["v"][input_pin] = leaf_value[(gate["name"], input_pin)] if (gate["name"], input_pin) in leaf_value \
                    else value[net]
            for output_pin, code in library.functions[gate["master"]].items():
                if output_pin in gate["pins"]:
                    value[gate["pins"][output_pin]] = np.asarray(eval(code, {"__builtins__": {}}, values), dtype=np.uint64) & ones
        if (register_name, "D") in leaf_value:
            return leaf_value[(register_name, "D")]
        return value.get(self.base.insts[register_name]["pins"]["D"])

    def mend_by_swaps(self, register_name, new_net, swaps):
        """Pin moves that give a register's own base cone the new function by swapping signals."""
        cone = self.base_cone(register_name)
        if cone is None:
            return None
        gates, leaves = cone
        moves = {}
        for inst_name, pin, net in leaves:
            key = self.base_signatures.key(net)
            if key in swaps:
                moves[(inst_name, pin)] = swaps[key]
        if not moves:
            return None
        leaf_value = {(inst_name, pin): (self.new_signatures.value[moves[(inst_name, pin)]] if (inst_name, pin) in moves
                                         else self.base_signatures.value[net]) for inst_name, pin, net in leaves}
        result = self.evaluate_cone(register_name, gates, leaf_value, self.args.words)
        if result is None or not np.array_equal(result, self.new_signatures.value[new_net]):
            return None
        return moves

    def search_candidates(self, new_net, limit=12, depth=4):
        """Nets of a register's new cone, nearest first, that the edit can carry in the database.

        A candidate is a base signal, or the output of a new logic gate. Ports without a buffered
        base copy and registers that the base lacks are left out, as are constants.
        """
        new = self.new
        ones = np.full(self.args.words, np.iinfo(np.uint64).max, dtype=np.uint64)
        result = []
        seen = {new_net}
        frontier = [new_net]
        for _ in range(depth):
            following = []
            for net in frontier:
                driver = new.driver.get(net)
                if driver is None or driver[0] != "inst":
                    continue
                inst = new.insts[driver[1]]
                if inst["kind"] != "logic":
                    continue
                for pin in new.library.inputs[inst["master"]]:
                    input_net = inst["pins"].get(pin)
                    if input_net is None or input_net in seen:
                        continue
                    seen.add(input_net)
                    following.append(input_net)
                    value = self.new_signatures.value[input_net]
                    if not value.any() or np.array_equal(value, ones):
                        continue
                    source = new.driver.get(input_net)
                    if self.new_signatures.key(input_net) in self.reuse or \
                            (source is not None and source[0] == "inst" and new.insts[source[1]]["kind"] == "logic"):
                        result.append(input_net)
                        if len(result) >= limit:
                            return result
            frontier = following
        return result

    def mend_by_search(self, register_name, new_net, keep_sinks=False):
        """Pin moves that replace one to three leaf signals of a register's base cone by new ones.

        With keep_sinks, as for a metal-only change, which removes no cell, a leaf signal is only
        replaced where its net keeps a load outside the moved pins, so that no driver is left
        without a sink.
        """
        cone = self.base_cone(register_name)
        if cone is None:
            return None
        gates, leaves = cone
        by_key = defaultdict(list)
        for inst_name, pin, net in leaves:
            by_key[self.base_signatures.key(net)].append((inst_name, pin, net))
        keys = sorted(by_key)
        if keep_sinks:
            def keeps_a_load(key):
                moved = defaultdict(set)
                for inst_name, pin, net in by_key[key]:
                    moved[net].add((inst_name, pin))
                return all(set(self.loads_of(net)) - pins for net, pins in moved.items())
            keys = [key for key in keys if keeps_a_load(key)]
        if not keys or len(keys) > (10 if keep_sinks else 6):
            return None
        candidates = self.search_candidates(new_net)
        if not candidates:
            return None
        target = self.new_signatures.value[new_net]
        first = target[:1]

        # A signal that the base carries costs no cell, and a new one is shared by its loads in
        # the new netlist, so the cheapest replacement of one or two signals is taken, and three
        # are tried only where none serves.
        def cost(net):
            if self.new_signatures.key(net) in self.reuse:
                return 0.0
            return 1.0 / max(1, len(self.new.net_pins.get(net, [])) - 1)

        best = None
        for count in (1, 2, 3):
            if best is not None or (count == 3 and (len(keys) > 4 or len(candidates) > 12)):
                break
            for chosen in itertools.combinations(keys, count):
                for picks in itertools.product(candidates, repeat=count):
                    price = sum(cost(net) for net in set(picks))
                    if best is not None and price >= best[0]:
                        continue
                    swap = dict(zip(chosen, picks))
                    leaf_value = {(inst_name, pin): (self.new_signatures.value[swap[key]][:1] if key in swap
                                                     else self.base_signatures.value[net][:1])
                                  for key in keys for inst_name, pin, net in by_key[key]}
                    result = self.evaluate_cone(register_name, gates, leaf_value, 1)
                    if result is None or not np.array_equal(result, first):
                        continue
                    leaf_value = {(inst_name, pin): (self.new_signatures.value[swap[key]] if key in swap
                                                     else self.base_signatures.value[net])
                                  for key in keys for inst_name, pin, net in by_key[key]}
                    result = self.evaluate_cone(register_name, gates, leaf_value, self.args.words)
                    if result is not None and np.array_equal(result, target):
                        best = (price, swap)
        if best is None:
            return None
        swap = best[1]
        return {(inst_name, pin): swap[key] for key in swap for inst_name, pin, _ in by_key[key]}
        return None

    def swaps(self, master):
        """Orders of a cell's inputs that leave its function unchanged, the given order first."""
        if not hasattr(self, "_swaps"):
            self._swaps = {}
        if master not in self._swaps:
            library = self.new.library
            inputs = library.inputs[master]
            orders = [tuple(inputs)]
            if 1 < len(inputs) <= 6:
                rows = np.arange(1 << len(inputs), dtype=np.uint64)
                columns = {pin: ((rows >> np.uint64(i)) & np.uint64(1)) * np.uint64(np.iinfo(np.uint64).max)
                           for i, pin in enumerate(inputs)}
                ones = np.full(len(rows), np.iinfo(np.uint64).max, dtype=np.uint64)
                zeros = np.zeros(len(rows), dtype=np.uint64)

                def table(order):
                    values = {"v": {pin: columns[source] for pin, source in zip(inputs, order)},
                              "ONES": ones, "ZEROS": zeros}
                    return [np.asarray(eval(code, {"__builtins__": {}}, values), dtype=np.uint64).tobytes()
                            for code in library.functions[master].values()]
                reference = table(inputs)
                orders += [order for order in itertools.permutations(inputs)
                           if order != tuple(inputs) and table(order) == reference]
            self._swaps[master] = orders
        return self._swaps[master]

    def forget_changed(self, moves):
        """Take the nets whose signal the pin moves change out of the nets that new logic may read."""
        base = self.base
        changed = set()
        frontier = []
        for inst_name, _ in moves:
            inst = base.insts[inst_name]
            frontier.extend(n for p, n in inst["pins"].items() if inst["dirs"][p] == "OUTPUT")
        while frontier:
            net = frontier.pop()
            if net in changed:
                continue
            changed.add(net)
            for name, pin in base.net_pins.get(net, []):
                inst = base.insts[name]
                if inst["dirs"][pin] == "OUTPUT" or inst["kind"] != "logic":
                    continue
                frontier.extend(n for p, n in inst["pins"].items() if inst["dirs"][p] == "OUTPUT")
        self.reuse = self.reusable_nets(changed)
        self.changed_nets = changed

    def complement(self, new_net):
        """A net of the new netlist that carries the inverse of new_net, or None."""
        if not hasattr(self, "_complements"):
            self._complements = {}
            for net, value in self.new_signatures.value.items():
                if self.new.driver.get(net, ("",))[0] == "inst":
                    self._complements.setdefault(self.new_signatures.key(net), net)
        ones = np.full(self.args.words, np.iinfo(np.uint64).max, dtype=np.uint64)
        inverse = hashlib.blake2b((~self.new_signatures.value[new_net] & ones).tobytes(), digest_size=16).digest()
        return self._complements.get(inverse)

    def lift(self, moves):
        """Move a set of pin moves up to the buffer or inverter whose every load they cover."""
        base = self.base
        library = self.new.library
        changed = True
        while changed:
            changed = False
            by_net = defaultdict(dict)
            for (inst_name, pin), new_net in moves.items():
                by_net[base.insts[inst_name]["pins"][pin]][(inst_name, pin)] = new_net
            for net, pins in sorted(by_net.items()):
                if len(set(pins.values())) != 1 or net in base.clock_nets or net in base.net_ports:
                    continue
                if set(self.loads_of(net)) != set(pins):
                    continue
                driver = base.driver.get(net)
                if driver is None or driver[0] != "inst":
                    continue
                gate = base.insts[driver[1]]
                if gate["kind"] != "logic" or gate["name"] in base.clock_cells or len(library.inputs[gate["master"]]) != 1:
                    continue
                if gate["pins"].get(library.inputs[gate["master"]][0]) in base.net_ports:
                    continue
                new_net = next(iter(pins.values()))
                if FOLLOWER.match(gate["master"]):
                    source = new_net
                elif INVERTER.match(gate["master"]):
                    source = self.complement(new_net)
                    if source is None:
                        continue
                else:
                    continue
                for key in pins:
                    del moves[key]
                moves[(gate["name"], library.inputs[gate["master"]][0])] = source
                changed = True
        return moves

    def position_of(self, net, exclude=None):
        """Locations of the base instances and ports on a base net."""
        points = []
        base = self.base
        driver = base.driver.get(net)
        if driver and driver[0] == "inst":
            inst = base.insts[driver[1]]
            points.append((inst["x"], inst["y"]))
        for name, _ in base.net_pins.get(net, [])[:8]:
            if name != exclude:
                inst = base.insts[name]
                points.append((inst["x"], inst["y"]))
        return points

    def place_new(self, reconnects):
        """First locations of the new cells: a few rounds of averaging over their neighbours."""
        base = self.base
        anchors = defaultdict(list)
        for inst_name, _, db_net in reconnects:
            inst = base.insts[inst_name]
            anchors[db_net].append((inst["x"], inst["y"]))
        for port in self.new_ports:
            neighbour = "spec_valid" if port["name"].startswith("spec") else "field_valid"
            direction, net = base.ports[neighbour]
            if direction == "OUTPUT":
                buffer = base.driver.get(net, ("", ""))[1]
            else:
                buffer = next((name for name, _ in base.net_pins.get(net, [])), "")
            if buffer not in base.insts:
                fail(f"port {neighbour} has no buffer to place {port['name']} beside")
            anchors[port["net"]].append((base.insts[buffer]["x"], base.insts[buffer]["y"]))
            port["beside"] = neighbour
        created_nets = set(self.created_nets)
        for net in set(net for item in self.created_insts for net in item["pins"].values()):
            if net not in created_nets:
                anchors[net].extend(self.position_of(net))
        # Each net pulls a new cell with a weight of one in all, shared among its other pins (the
        # clique model of quadratic placement), so that a wide base net does not outweigh the
        # cell's own output wire to its register. Rounds update the cells in turn.
        position = {}
        centre = (sum(i["x"] for i in base.insts.values()) / len(base.insts),
                  sum(i["y"] for i in base.insts.values()) / len(base.insts))
        members = defaultdict(list)
        for item in self.created_insts:
            position[item["name"]] = centre
            for net in set(item["pins"].values()):
                members[net].append(item["name"])
        for _ in range(200):
            for item in self.created_insts:
                sum_x = sum_y = weight = 0.0
                for net in set(item["pins"].values()):
                    points = list(anchors.get(net, []))
                    points.extend(position[other] for other in members[net] if other != item["name"])
                    if not points:
                        continue
                    share = 1.0 / len(points)
                    for x, y in points:
                        sum_x += share * x
                        sum_y += share * y
                    weight += share * len(points)
                if weight > 0:
                    position[item["name"]] = (sum_x / weight, sum_y / weight)
        wire = 0
        for net, names in members.items():
            points = list(anchors.get(net, [])) + [position[name] for name in names]
            if len(points) > 1:
                wire += max(p[0] for p in points) - min(p[0] for p in points) \
                    + max(p[1] for p in points) - min(p[1] for p in points)
        print(f"eco_cones: first placement of the new cells, {wire / 1000:.0f} um of net boxes")
        for item in self.created_insts:
            item["x"], item["y"] = (int(round(c)) for c in position[item["name"]])

    def hook_registers(self):
        """Clock, scan enable and chain place of every new register."""
        base = self.base
        new = self.new
        self.chain_inserts = []
        sources = defaultdict(list)
        for inst in base.insts.values():
            if inst["kind"] == "register" and "CLK" in inst["pins"]:
                sources[base.clock_source(inst["pins"]["CLK"])].append(inst)
        taken = set()
        for item in self.created_insts:
            if item["kind"] != "register":
                continue
            source = new.clock_source(item["new_inst"]["pins"]["CLK"])
            if source is None or source not in sources:
                fail(f"new register {item['name']}: clock source {source} has no registers in the base")
            # Hook onto the leaf net of the nearest register of the same clock
            candidates = sorted(sources[source], key=lambda inst: abs(inst["x"] - item["x"]) + abs(inst["y"] - item["y"]))
            neighbour = None
            for inst in candidates:
                if is_spare(inst["name"]):
                    continue
                successor = self.chain_successor(inst)
                if successor is not None and inst["name"] not in taken and not is_spare(successor[0]):
                    neighbour = inst
                    break
            if neighbour is None:
                fail(f"new register {item['name']}: no register of {source} sits in a chain")
            taken.add(neighbour["name"])
            item["pins"]["CLK"] = neighbour["pins"]["CLK"]
            item["pins"]["SE"] = neighbour["pins"]["SE"]
            successor_inst, successor_pin, feed_net = self.chain_successor(neighbour)
            item["pins"]["SI"] = feed_net
            item["clock_source"] = source
            item["neighbour"] = neighbour["name"]
            chain = self.chain_index(neighbour)
            if chain is None:
                fail(f"new register {item['name']}: the chain after {neighbour['name']} reaches no scan_out gate")
            self.chain_inserts.append((successor_inst, successor_pin, item["pins"]["QN"], item["name"], chain))

    def chain_load(self, net):
        """The scan input that a chain net reaches: a register's SI, a block's scan_in or a scan_out gate.

        Hold and setup repair may have put buffers and inverter pairs on the way, so they are
        followed. The net that feeds the scan input itself is returned with it.
        """
        base = self.base
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for name, pin in base.net_pins.get(current, []):
                    other = base.insts[name]
                    if (other["kind"] == "register" and pin == "SI") or (other["kind"] == "box" and pin.startswith("scan_in")) \
                            or (name.startswith("scan_out_gate_") and pin == "A"):
                        return name, pin, current
                    if REPEATER.match(other["master"]) and other["dirs"][pin] == "INPUT":
                        following.append(other["pins"].get("Y"))
            frontier = [n for n in following if n is not None]
            if not frontier:
                break
        return None

    def chain_successor(self, inst):
        return self.chain_load(inst["pins"].get("QN"))

    def chain_index(self, inst):
        base = self.base
        step = self.chain_successor(inst)
        for _ in range(100000):
            if step is None:
                return None
            name, pin, _ = step
            if name.startswith("scan_out_gate_"):
                return int(name.rsplit("_", 1)[1])
            other = base.insts[name]
            if other["kind"] == "box":
                index = pin[pin.index("[") + 1:-1]
                step = self.chain_load(other["pins"].get(f"scan_out[{index}]"))
            else:
                step = self.chain_successor(other)
        return None

    def sweep(self, disconnects, reconnects):
        """Remove the base gates left without loads, never a register, port buffer, tree cell or block."""
        base = self.base
        loads = defaultdict(int)
        for net, pins in base.net_pins.items():
            for name, pin in pins:
                if base.insts[name]["dirs"][pin] != "OUTPUT":
                    loads[net] += 1
            loads[net] += sum(1 for port in base.net_ports.get(net, []) if base.ports[port][0] == "OUTPUT")
        touched = set()
        for inst_name, pin in disconnects:
            net = base.insts[inst_name]["pins"].get(pin)
            if net is not None:
                loads[net] -= 1
                touched.add(net)
        for inst_name, pin, net in reconnects:
            loads[net] += 1
            touched.add(net)
        created = set(self.created_nets)
        for item in self.created_insts:
            for pin, net in item["pins"].items():
                if net not in created:
                    loads[net] += 1
                    touched.add(net)
        for successor_inst, successor_pin, net, _, _ in self.chain_inserts:
            touched.add(base.insts[successor_inst]["pins"][successor_pin])
        removed = []
        removed_nets = []
        frontier = sorted(net for net in touched if loads[net] <= 0)
        while frontier:
            net = frontier.pop()
            if loads[net] > 0 or net in removed_nets or net in base.net_ports or net in created:
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] != "inst":
                continue
            inst = base.insts[driver[1]]
            if inst["kind"] != "logic" or inst["name"] in base.clock_cells or inst["name"] in removed:
                continue
            if inst["name"].startswith("scan_out_gate_") or is_spare(inst["name"]):
                continue
            if any(base.ports.get(port, ("",))[0] == "INPUT" for pin_net in inst["pins"].values()
                   for port in base.net_ports.get(pin_net, [])):
                continue
            outputs = [n for p, n in inst["pins"].items() if inst["dirs"][p] == "OUTPUT"]
            if any(loads[n] > 0 for n in outputs):
                continue
            removed.append(inst["name"])
            removed_nets.extend(outputs)
            for pin, pin_net in inst["pins"].items():
                if inst["dirs"][pin] == "INPUT":
                    loads[pin_net] -= 1
                    touched.add(pin_net)
                    if loads[pin_net] <= 0:
                        frontier.append(pin_net)
        touched -= set(removed_nets)
        return removed, removed_nets, touched

    def write(self, changed, added, disconnects, reconnects, removed, removed_nets, touched):
        args = self.args
        lines = ["# ECO 1 edit list", "", "set block [ord::get_db_block]", "set db [ord::get_db]", ""]
        lines += [
            "proc edit_inst {name} {",
            "  set inst [[ord::get_db_block] findInst $name]",
            "  if {$inst eq \"NULL\"} { error \"edits: no instance $name\" }",
            "  return $inst",
            "}",
            "proc edit_net {name} {",
            "  set net [[ord::get_db_block] findNet $name]",
            "  if {$net eq \"NULL\"} { error \"edits: no net $name\" }",
            "  return $net",
            "}",
            "proc edit_pin {inst pin} {",
            "  set iterm [[edit_inst $inst] findITerm $pin]",
            "  if {$iterm eq \"NULL\"} { error \"edits: no pin $pin on $inst\" }",
            "  return $iterm",
            "}",
            "",
        ]

        lines.append("# Create the new ports")
        for port in self.new_ports:
            lines.append(f"set net [odb::dbNet_create $block {tcl_word(port['net'])}]")
            lines.append(f"set bterm [odb::dbBTerm_create $net {tcl_word(port['name'])}]")
            lines.append(f"$bterm setIoType {port['direction']}")
            lines.append("$bterm setSigType SIGNAL")
        lines.append("")

        lines.append("# Create the new nets")
        port_nets = {port["net"] for port in self.new_ports}
        for net in self.created_nets:
            if net not in port_nets:
                lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
        lines.append("")

        lines.append("# Create the new cells at their first locations")
        for item in self.created_insts:
            lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {item['master']}] {tcl_word(item['name'])}]")
            lines.append(f"$inst setLocation {item['x']} {item['y']}")
            lines.append("$inst setPlacementStatus PLACED")
            for pin, net in sorted(item["pins"].items()):
                lines.append(f"[edit_pin {tcl_word(item['name'])} {pin}] connect [edit_net {tcl_word(net)}]")
        lines.append("")

        lines.append("# Move the changed endpoints onto their new cones")
        for inst_name, pin, net in reconnects:
            lines.append(f"[edit_pin {tcl_word(inst_name)} {pin}] disconnect")
            lines.append(f"[edit_pin {tcl_word(inst_name)} {pin}] connect [edit_net {tcl_word(net)}]")
        lines.append("")

        lines.append("# Put the new registers into their chains")
        for successor_inst, successor_pin, net, register, chain in self.chain_inserts:
            lines.append(f"[edit_pin {tcl_word(successor_inst)} {successor_pin}] disconnect")
            lines.append(f"[edit_pin {tcl_word(successor_inst)} {successor_pin}] connect [edit_net {tcl_word(net)}]")
        lines.append("")

        lines.append("# Remove the gates left without loads")
        for name in removed:
            lines.append(f"odb::dbInst_destroy [edit_inst {tcl_word(name)}]")
        for net in removed_nets:
            lines.append(f"set net [$block findNet {tcl_word(net)}]")
            lines.append("if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }")
        lines.append("")
        lines.append(f"puts \"edits: {len(self.created_insts)} cells added, {len(removed)} removed, "
                     f"{len(reconnects)} endpoints moved, {len(self.new_ports)} ports added\"")
        with open(args.edits, "w") as out:
            out.write("\n".join(lines) + "\n")

        # Lists for the frozen check and the report
        kinds = defaultdict(int)
        for item in self.created_insts:
            kinds[item["kind"]] += 1
        with open(f"{args.lists}/added_cells.txt", "w") as out:
            for item in self.created_insts:
                out.write(f"{item['name']} {item['master']} {item['kind']}\n")
        with open(f"{args.lists}/removed_cells.txt", "w") as out:
            for name in removed:
                out.write(f"{name} {self.base.insts[name]['master']}\n")
        with open(f"{args.lists}/touched_nets.txt", "w") as out:
            for net in sorted(touched | set(self.created_nets)):
                out.write(net + "\n")
        with open(f"{args.lists}/changed_nets.txt", "w") as out:
            for net in sorted(self.changed_nets - set(removed_nets)):
                out.write(net + "\n")
        with open(f"{args.lists}/new_ports.txt", "w") as out:
            for port in self.new_ports:
                out.write(f"{port['name']} {port['direction']} {port['beside']}\n")
        with open(f"{args.lists}/chain_inserts.txt", "w") as out:
            for successor_inst, successor_pin, net, register, chain in self.chain_inserts:
                item = next(i for i in self.created_insts if i["name"] == register)
                out.write(f"{register} chain {chain} after {item['neighbour']} before {successor_inst}/{successor_pin} "
                          f"clock {item['clock_source']} leaf {item['pins']['CLK']}\n")
        with open(args.report, "w") as out:
            out.write(f"endpoints changed {len(changed)}\n")
            out.write(f"endpoints new {len(added)}\n")
            for key in changed:
                out.write(f"  changed {key}\n")
            for key in added:
                out.write(f"  new {key}\n")
            out.write(f"cells added {len(self.created_insts)}\n")
            for kind, count in sorted(kinds.items()):
                out.write(f"  {kind} {count}\n")
            out.write(f"changed registers that keep their base gates {self.mended}\n")
            out.write(f"  of them by a searched swap {self.searched}\n")
            out.write(f"base pins moved onto new signals {self.rewired}\n")
            out.write(f"base nets whose signal changed {len(self.changed_nets - set(removed_nets))}\n")
            out.write(f"cells removed {len(removed)}\n")
            out.write(f"nets touched {len(touched | set(self.created_nets))}\n")
            out.write(f"base nets reused by new cells {len(set(self.mapped.values()) - set(self.created_nets))}\n")
            for successor_inst, successor_pin, net, register, chain in self.chain_inserts:
                out.write(f"register {register} joins chain {chain}\n")
        print(f"eco_cones: {self.mended} changed registers keep their base gates ({self.searched} by a searched swap), "
              f"{self.rewired} base pins moved")
        print(f"eco_cones: {len(self.created_insts)} cells added ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), "
              f"{len(removed)} removed, {len(reconnects)} endpoints moved, {len(self.new_ports)} ports added")
        for successor_inst, successor_pin, net, register, chain in self.chain_inserts:
            print(f"eco_cones: register {register} joins chain {chain}")


_endpoint_cache = {}


def endpoints_cache(netlist):
    if id(netlist) not in _endpoint_cache:
        _endpoint_cache[id(netlist)] = endpoints(netlist)
    return _endpoint_cache[id(netlist)]


if __name__ == "__main__":
    sys.exit(main())
