"""Lane timing model against the routed lane"""
import argparse
import json
import os
import re
import subprocess
import sys
from bisect import bisect_right

# Tolerance
# A model arc may differ from the routed lane by at most 10 ps. That is a third of the setup
# uncertainty, and about 1% of the period, so a model that passes moves no top-level path by more
# than the uncertainty already covers. Hold is held to the same figure, although its uncertainty
# is only 8 ps, because the hold arcs are compared at the same operating point as the timer's own.
TOLERANCE_PS = 10.0

GROUPS = ("li_", "lo_", "ctl_", "cfg_", "scan_")

# On-chip variation at the top
# The model's clock-to-output arcs are written without the lane's derate, and the top's timer
# derates them as cell delays, as it does every cell's. Its setup and hold arcs are checks, which
# the timer does not derate, and they are written with the lane's derate inside. So the delay
# arcs are compared as the top times them: each model value times the top's global cell derate,
# early for the shortest and late for the longest.
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$")
KINDS = ("output_max", "output_min", "setup", "hold")
CLOCK = "clk"


def fail(message):
    sys.exit(f"check_timing_model: FAIL: {message}")


# Liberty reader

TOKEN = re.compile(r'\s*(?:(?P<string>"(?:[^"\\]|\\.)*")|(?P<word>[^\s(){}:;,"]+)|(?P<mark>[(){}:;,]))')


def tokens(path, text):
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found[0].count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line_starts = [0] + [found.end() for found in re.finditer("\n", text)]
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = bisect_right(line_starts, position)
                fail(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
            return found
        position = match.end()
        value = match["string"] or match["word"] or match["mark"]
        line = bisect_right(line_starts, match.start())
        found.append((value, line))


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    stream = tokens(path, text)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][0] != value:
            where = stream[index][1] if index < len(stream) else "end"
            fail(f"{path}:{where}: expected '{value}'")
        index += 1

    def statement(parent):
        nonlocal index
        name, line = stream[index]
        index += 1
        if index >= len(stream):
            fail(f"{path}:{line}: statement '{name}' is cut off")
        mark = stream[index][0]

        # Simple attribute
        if mark == ":":
            index += 1
            words = []
            while index < len(stream) and stream[index][0] not in (";", "}"):
                words.append(stream[index][0])
                index += 1
            if not words:
                fail(f"{path}:{line}: attribute '{name}' has no value")
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            parent.attributes[name] = " ".join(words).strip('"')
            return

        # Group or complex attribute
        expect("(")
        args = []
        while index < len(stream) and stream[index][0] != ")":
            if stream[index][0] != ",":
                args.append(stream[index][0].strip('"'))
            index += 1
        expect(")")
        if index < len(stream) and stream[index][0] == "{":
            index += 1
            group = Group(name, args, line)
            while index < len(stream) and stream[index][0] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            parent.attributes.setdefault(name, args)

    root = Group("file", [], 0)
    while index < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: holds {len(libraries)} library groups")
    return libraries[0]


def numbers(path, group, name):
    values = group.attributes.get(name)
    if values is None:
        return None
    try:
        return [[float(value) for value in row.split(",")] for row in values]
    except ValueError:
        fail(f"{path}:{group.line}: '{name}' is not a list of numbers")


def interpolate(axis, value):
    """Index below value and the weight of the next index, extrapolating at both ends."""
    if len(axis) == 1:
        return 0, 0.0
    low = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(path, table, template, point):
    """The table's value at point, a dict from variable name to value."""
    variables = [template.attributes.get(f"variable_{number}") for number in (1, 2)]
    variables = [variable for variable in variables if variable]
    axes = []
    for number, variable in enumerate(variables, 1):
        axis = numbers(path, table, f"index_{number}") or numbers(path, template, f"index_{number}")
        if not axis or variable not in point:
            fail(f"{path}:{table.line}: no axis or operating point for '{variable}'")
        axes.append(axis[0])
    values = numbers(path, table, "values")
    if not values:
        fail(f"{path}:{table.line}: table without values")
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        if len(row) != len(axes[0]):
            fail(f"{path}:{table.line}: table size does not match its index")
        low, weight = interpolate(axes[0], point[variables[0]])
        return row[low] + weight * (row[low + 1] - row[low]) if len(row) > 1 else row[0]
    if len(values) != len(axes[0]) or any(len(row) != len(axes[1]) for row in values):
        fail(f"{path}:{table.line}: table size does not match its index")
    row_low, row_weight = interpolate(axes[0], point[variables[0]])
    column_low, column_weight = interpolate(axes[1], point[variables[1]])

    def along_row(row):
        if len(row) == 1:
            return row[0]
        return row[column_low] + column_weight * (row[column_low + 1] - row[column_low])

    if len(values) == 1:
        return along_row(values[0])
    first = along_row(values[row_low])
    second = along_row(values[row_low + 1])
    return first + row_weight * (second - first)


def model_arcs(path, clock_slew, data_slews, load):
    """Worst arc of each port and kind, in ps, at the reference's operating point."""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        fail(f"{path}: expects time in 1ps and load in 1 fF")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path}: holds {len(cells)} cells")
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    if not pins:
        fail(f"{path}: no pins")

    arcs = {}
    ignored = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if related != CLOCK or kind in ("min_pulse_width", "minimum_period", "max_clock_tree_path",
                                             "min_clock_tree_path"):
                ignored[kind] = ignored.get(kind, 0) + 1
                continue
            if kind == "rising_edge":
                early = "sdf_cond" in timing.attributes
                tables = ("cell_rise", "cell_fall")
                label = "output_min" if early else "output_max"
                point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            elif kind in ("setup_rising", "hold_rising"):
                tables = ("rise_constraint", "fall_constraint")
                label = kind.split("_")[0]
                if name not in data_slews:
                    fail(f"{path}: no reference slew for input {name}")
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slews[name]}
            else:
                fail(f"{path}:{timing.line}: timing type '{kind}' on {name} is not a synchronous port arc")
            values = []
            for table_name in tables:
                for table in timing.children(table_name):
                    if table.args and table.args[0] == "scalar":
                        # Take a constant table as it stands
                        constant = numbers(path, table, "values")
                        if len(constant) != 1 or len(constant[0]) != 1:
                            fail(f"{path}:{table.line}: scalar table of {name} holds more than one value")
                        values.append(constant[0][0])
                        continue
                    template = templates.get(table.args[0]) if table.args else None
                    if template is None:
                        fail(f"{path}:{table.line}: unknown template in {name}")
                    values.append(lookup(path, table, template, point))
            if not values:
                fail(f"{path}:{timing.line}: {kind} arc of {name} has no tables")
            worst = min(values) if label == "output_min" else max(values)
            previous = arcs.get((name, label))
            if previous is not None:
                worst = min(previous, worst) if label == "output_min" else max(previous, worst)
            arcs[(name, label)] = worst
    return arcs, ignored


# Reference timing of the routed lane

STA_SCRIPT = """\
foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {netlist}
link_design pme_lane
read_spef {spef}
set ::env(SIGNOFF_MODE) {mode}
set ::clock_tree_built 1
read_sdc {sdc}
puts "@@ period [get_property [get_clocks {clock}] period]"
puts "@@ load [sta::format_capacitance [sta::port_ext_pin_cap [lindex [all_outputs] 0] max] 6]"

# Port arcs run between a port and the lane's sequential cells. A path from one port to another,
# such as scan_en into the scan_out gates, is a combinational arc of the model, so those paths
# are left out here.
set_false_path -from [all_inputs] -to [all_outputs]

foreach port [get_ports *] {{
  set name [get_full_name $port]
  if {{$name eq "{clock}"}} continue
  set direction [get_property $port direction]
  foreach delay {{max min}} {{
    puts "@@ path $direction $delay $name"
    if {{$direction eq "input"}} {{
      report_checks -from $port -path_delay $delay -format json
    }} else {{
      report_checks -to $port -path_delay $delay -format json
    }}
    puts "@@ end"
  }}
}}
puts "@@ done"
"""


def run_sta(arguments, sdc_path, mode, out):
    # Drop the driving cells as the view rule does, or the clock driver would land in every arc.
    with open(sdc_path) as stream:
        sdc = [line for line in stream if "set_driving_cell" not in line]
    sdc_copy = os.path.join(out, f"reference_{mode}.sdc")
    with open(sdc_copy, "w") as stream:
        stream.write("# Generated by check_timing_model.py from " + sdc_path + "\n")
        stream.writelines(sdc)

    script = os.path.join(out, f"reference_{mode}.tcl")
    with open(script, "w") as stream:
        stream.write("# Generated by check_timing_model.py\n")
        stream.write(STA_SCRIPT.format(libraries=" ".join(arguments.libs), netlist=arguments.netlist,
                                       spef=arguments.spef, mode=mode, sdc=sdc_copy, clock=CLOCK))
    log = os.path.join(out, f"reference_{mode}.log")
    print(f"check_timing_model: timing the routed lane in {mode} mode ({os.path.basename(arguments.lib)}), log in {log}",
          flush=True)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), script]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the timer did not finish: {error}")
    if result.returncode:
        fail(f"the timer exited with {result.returncode}, see {log}")
    return log


def seconds_to_ps(value):
    return float(value) * 1e12


def read_reference(log):
    """Reference arcs in ps, the ports' slews and the output load."""
    text = open(log).read()
    if "@@ done" not in text:
        fail(f"{log}: the timer stopped before the last port")
    period = re.search(r"^@@ period (\S+)", text, re.M)
    load = re.search(r"^@@ load (\S+)", text, re.M)
    if not period or not load:
        fail(f"{log}: no clock period or output load")

    arcs = {}
    slews = {}
    directions = {}
    for direction, delay, name, body in re.findall(r"^@@ path (\S+) (\S+) (\S+)\n(.*?)^@@ end", text, re.M | re.S):
        directions[name] = direction
        start = body.find("{")
        try:
            checks = json.loads(body[start:])["checks"] if start >= 0 else None
        except ValueError:
            checks = None
        if checks is None:
            fail(f"{log}: the report of {name} ({delay}) cannot be read")
        if not checks:
            continue
        check = checks[0]
        if check.get("source_clock") != CLOCK or check.get("source_clock_edge") != "rise":
            fail(f"{log}: the {delay} path of {name} is not launched by the rising edge of {CLOCK}")
        source = check["source_path"]
        arrival = seconds_to_ps(check["data_arrival_time"])

        # Output arcs count from the launching edge at the clock port, which is at time zero.
        if direction == "output":
            arcs[(name, "output_max" if delay == "max" else "output_min")] = arrival
            continue
        launch = seconds_to_ps(source[0]["arrival"])

        # Input arcs at the port, from the clock edge at the clock port
        slews[name] = seconds_to_ps(source[0]["slew"])
        target = check.get("target_clock_path")
        if not target or "margin" not in check:
            fail(f"{log}: the {delay} path from {name} ends at no register check")
        latency = seconds_to_ps(target[-1]["arrival"]) - seconds_to_ps(target[0]["arrival"])
        crpr = seconds_to_ps(check.get("crpr", 0))
        margin = seconds_to_ps(check["margin"])
        through = arrival - launch
        if delay == "max":
            arcs[(name, "setup")] = through + margin - latency - crpr
        else:
            arcs[(name, "hold")] = latency - crpr + margin - through
        slews.setdefault(CLOCK, seconds_to_ps(target[0]["slew"]))
    if not directions:
        fail(f"{log}: no port reports")
    return arcs, slews, directions, float(load[1])


def top_derates(path):
    """The top's global cell derates, early and late, from its constraints."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    found = {}
    for line in lines:
        match = DERATE.match(line)
        if match:
            if match[1] in found:
                fail(f"{path}: two global {match[1]} cell derates")
            found[match[1]] = float(match[2])
    for side in ("early", "late"):
        if side not in found:
            fail(f"{path}: no global {side} cell derate (set_timing_derate -{side} N -cell_delay)")
    return found["early"], found["late"]


def group_of(port):
    for prefix in GROUPS:
        if port.startswith(prefix):
            return prefix + "*"
    return port


def main():
    parser = argparse.ArgumentParser(description="Compares a lane timing model with the routed lane.")
    parser.add_argument("--lib", required=True, help="the lane's Liberty view at one corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the lane's functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="the lane's scan shift constraints")
    parser.add_argument("--top-sdc", required=True, help="the top's constraints, whose cell derate the model takes")
    parser.add_argument("--libs", nargs="+", required=True, help="cell and macro Liberty of that corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference", nargs=2, metavar=("FUNC_LOG", "SHIFT_LOG"),
                        help="reuse the logs of earlier timer runs")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    for path in [arguments.lib, arguments.netlist, arguments.spef, arguments.sdc, arguments.shift_sdc, arguments.top_sdc] + arguments.libs:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(arguments.out, exist_ok=True)

    # Time the routed lane
    # The model holds both modes: the scan ports' arcs exist only in shift mode, where scan_en
    # opens the chains and their output gates. Each arc is taken from the functional mode where
    # it is timed there, else from shift mode, and the two must agree where both time it.
    if arguments.reference:
        logs = arguments.reference
    else:
        logs = [run_sta(arguments, arguments.sdc, "func", arguments.out),
                run_sta(arguments, arguments.shift_sdc, "shift", arguments.out)]
    reference, slews, directions, load = read_reference(logs[0])
    shift_reference, shift_slews, shift_directions, shift_load = read_reference(logs[1])
    if abs(shift_load - load) > 1e-6:
        fail(f"the two modes load the outputs differently ({load} and {shift_load} fF)")
    for key, value in shift_reference.items():
        if key in reference and abs(reference[key] - value) > TOLERANCE_PS:
            fail(f"{key[0]} {key[1]}: the modes disagree ({reference[key]:.1f} and {value:.1f} ps)")
        reference.setdefault(key, value)
    for name, value in shift_slews.items():
        slews.setdefault(name, value)
    for name, direction in shift_directions.items():
        directions.setdefault(name, direction)
    log = " and ".join(logs)
    if CLOCK not in slews:
        fail(f"{log}: no input path reached a register, so the clock slew is unknown")
    print(f"check_timing_model: reference from {log}: {len(reference)} arcs on {len(directions)} ports")

    # Read the model
    data_slews = {name: slews.get(name, 0.0) for name, direction in directions.items() if direction == "input"}
    model, ignored = model_arcs(arguments.lib, slews[CLOCK], data_slews, load)
    early, late = top_derates(arguments.top_sdc)
    for (port, kind), value in model.items():
        if kind == "output_max":
            model[(port, kind)] = value * late
        elif kind == "output_min":
            model[(port, kind)] = value * early
    print(f"check_timing_model: clock-to-output arcs derated as the top does: early {early}, late {late} "
          f"({arguments.top_sdc})")
    print(f"check_timing_model: model {arguments.lib}: {len(model)} arcs at clock slew {slews[CLOCK]:.1f} ps, "
          f"load {load:.1f} fF")
    for kind, count in sorted(ignored.items()):
        print(f"check_timing_model: not compared: {count} {kind} arcs (no port arc from {CLOCK})")

    # Compare arc by arc
    problems = []
    worst = {}
    for key in sorted(set(model) | set(reference)):
        port, kind = key
        if key not in reference:
            problems.append(f"{port} {kind}: in the model only ({model[key]:.1f} ps)")
            continue
        if key not in model:
            problems.append(f"{port} {kind}: in the routed lane only ({reference[key]:.1f} ps)")
            continue
        difference = model[key] - reference[key]
        group = (group_of(port), kind)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, model[key], reference[key])
        if abs(difference) > TOLERANCE_PS:
            problems.append(f"{port} {kind}: model {model[key]:.1f} ps, routed lane {reference[key]:.1f} ps")

    # Report the worst of each group
    print(f"{'group':<10} {'arc':<11} {'worst port':<18} {'model ps':>9} {'lane ps':>9} {'diff ps':>8}")
    for (group, kind), (difference, port, value, lane) in sorted(worst.items()):
        print(f"{group:<10} {kind:<11} {port:<18} {value:9.1f} {lane:9.1f} {difference:8.1f}")
    for line in problems[:40]:
        print(f"check_timing_model: {line}")
    if len(problems) > 40:
        print(f"check_timing_model: ... and {len(problems) - 40} more")
    if problems:
        fail(f"{len(problems)} arcs of {arguments.lib} differ from the routed lane (tolerance {TOLERANCE_PS:.0f} ps)")
    print(f"check_timing_model: PASS: {len(worst)} groups of {arguments.lib} within {TOLERANCE_PS:.0f} ps")


if __name__ == "__main__":
    main()
