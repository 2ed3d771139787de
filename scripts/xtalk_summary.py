#!/usr/bin/env python3
"""Crosstalk timing summary and rule check."""

import argparse
import csv
import json
import os
import re
import sys

MODES = ("func", "shift")
READINGS = ("factor1", "bound", "aim1", "aim2", "clockbound")
# Setup is judged at the slow corner, hold at the fast one; hold at the slow corner is listed.
CHECKS = (("setup", "slow"), ("hold", "slow"), ("hold", "fast"))
JUDGED = (("setup", "slow"), ("hold", "fast"))
READING_NAMES = {
    "factor1": "factor 1 (grounded, as sign-off)",
    "bound": "(a) window-free bound, late x2 / early x0",
    "aim1": "(b) router's model at coupling 1",
    "aim2": "(b) router's model at coupling 2",
    "clockbound": "(c) data under (b), clock trees under (a)",
}
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
TOLERANCE_PS = 2.0
BINDING_PS = 100.0
# Reading (c) reads the clock trees as (a) does and every other net as (b) does, in one session, so
# its clock arrivals and its slack at clock factor 1 must agree with theirs to the report's digits.
SAME_PS = 0.05
PATH_ROW = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]\s+)?(\S.*?)\s*$")
PATH_NET = re.compile(r"^\s+(\S+) \(net\)$")
PATH_TIME = re.compile(r"^\s+(-?[0-9.]+)\s+data (arrival|required) time$")
PATH_SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)$")


class Failure(Exception):
    pass


def classify(endpoint, mode):
    name = re.sub(r"^u_lane\d/", "", endpoint)
    if name.endswith("/SI") or name.startswith("scan_") or "/scan_in" in endpoint:
        return "scan"
    if re.search(r"u_icg/(ENA|SE)$", name):
        return "clock-gate enables"
    if ".u_macro/" in name:
        return "macro inputs"
    if re.match(r"(u_core_reset|u_apb_reset|lane_rst_n|rst_n)", name) or endpoint.endswith("/rst_n"):
        return "resets"
    if re.match(r"(u_apb_regs|u_core_config|apb_)", name):
        return "APB and configuration"
    if re.match(r"(u_sequencer|spec_ready|field_valid|field_first|side_held|ctl_|cfg_)", name) \
            or re.search(r"u_lane\d/(ctl_|cfg_)", endpoint):
        return "sequencer and control"
    if re.match(r"(u_fft|u_depth|u_transpose)", name):
        return "FFT and transpose"
    if re.match(r"(u_crossbar|u_assembler|u_store|u_ik|u_input|u_output|u_field_store|field_data|lo_|li_)", name) \
            or re.search(r"u_lane\d/(li_|lo_)", endpoint):
        return "channel buses and crossbar"
    return "other"


def read_log(path):
    if not os.path.isfile(path):
        raise Failure(f"missing log {path}")
    figures = {}
    done = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("FIGURE "):
                parts = line.split()
                if len(parts) != 3:
                    raise Failure(f"unparsed figure line in {path}: {line.strip()}")
                figures[parts[1]] = float(parts[2])
            elif line.startswith("XTALK TIMING FAIL"):
                raise Failure(f"timing run failed: {path}")
            elif line.startswith("XTALK TIMING DONE"):
                done = True
    if not done:
        raise Failure(f"timing run did not finish: {path}")
    return figures


def read_table(path):
    if not os.path.isfile(path):
        raise Failure(f"missing endpoint table {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Failure(f"unparsed line {number} in {path}")
            slacks[fields[0]] = float(fields[1])
    return slacks


def signoff_figures(path):
    if not path or not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def level_results(work, level):
    results = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            for reading in READINGS:
                stem = os.path.join(work, level, f"{mode}_{corner}_{reading}")
                figures = read_log(stem + ".log")
                for check, check_corner in CHECKS:
                    if check_corner != corner:
                        continue
                    key = f"xt_{check}_worst_ps"
                    if key not in figures:
                        raise Failure(f"no {check} section in {stem}.log")
                    results[(mode, corner, reading, check)] = {
                        "worst": figures[key],
                        "tns": figures[f"xt_{check}_tns_ps"],
                        "failing": int(figures[f"xt_{check}_failing"]),
                        "slacks": read_table(f"{stem}_{check}.tsv"),
                    }
                for key in ("xt_clk_late_spread_ps", "xt_clk_early_spread_ps", "xt_coupling_share_pct"):
                    if key not in figures:
                        raise Failure(f"no {key} in {stem}.log")
                results[(mode, corner, reading, "clock")] = figures
    return results


# Paths of reading (c)
# Each failing path of (c) is written twice by its run, as it stands and with the clock trees read
# again at factor 1, which is (b). A clock net's stage runs from the input of the cell that drives
# it to the pin that the path takes from it, so the stages of a clock path add up to its arrival
# and the change of a stage holds the change of that cell and of the wire.
def read_clock_nets(path):
    if not os.path.isfile(path):
        raise Failure(f"missing clock net list {path}")
    nets = {"level": {}, "lane": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in nets:
                raise Failure(f"unparsed line {number} in {path}")
            nets[fields[1]][fields[0]] = (float(fields[2]), float(fields[3]))
    if not nets["level"]:
        raise Failure(f"no clock net in {path}")
    return nets


def clock_net(name, nets):
    if name in nets["level"]:
        return name, nets["level"][name]
    lane = re.match(r"u_lane\d/(.*)$", name)
    if lane and lane.group(1) in nets["lane"]:
        return name, nets["lane"][lane.group(1)]
    return None


def read_paths(path, nets):
    if not os.path.isfile(path):
        raise Failure(f"missing path report {path}")
    blocks = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("PATH "):
                parts = line.split()
                if len(parts) != 3:
                    raise Failure(f"unparsed path header in {path}: {line}")
                blocks.append((parts[1], parts[2], []))
            elif blocks:
                blocks[-1][2].append(line)
            elif line.strip():
                raise Failure(f"text before the first path in {path}")
    paths = {}
    for start, end, lines in blocks:
        paths[(start, end)] = read_path(f"{path} ({start} to {end})", lines, nets)
    return paths


def read_path(where, lines, nets):
    sections = [[], []]
    section = None
    open_section = False
    terms = {"crpr": 0.0, "library": 0.0}
    arrival = required = slack = None
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "Delay",
                                                "---", "(rising", "(falling")):
            continue
        match = PATH_TIME.match(line)
        if match:
            if match.group(2) == "arrival":
                arrival = float(match.group(1))
            else:
                required = float(match.group(1))
            open_section = False
            continue
        match = PATH_SLACK.match(line)
        if match:
            slack = float(match.group(1))
            continue
        match = PATH_NET.match(line)
        if match:
            if not open_section:
                continue
            if clock_net(match.group(1), nets) is None:
                if section == 1:
                    raise Failure(f"capture clock path leaves the clock trees at net {match.group(1)} in {where}")
                open_section = False
                continue
            sections[section].append(("net", match.group(1), None))
            continue
        match = PATH_ROW.match(line)
        if not match:
            raise Failure(f"unparsed line in {where}: {stripped}")
        delay, time, text = float(match.group(1)), float(match.group(2)), match.group(4)
        if re.match(r"clock \S+ \((rise|fall) edge\)$", text) and not open_section:
            section = 0 if arrival is None else 1
            if sections[section]:
                raise Failure(f"a second clock edge in {where}")
            open_section = True
            sections[section].append(("row", text, time))
        elif text == "clock reconvergence pessimism" or text.startswith("library "):
            terms["crpr" if "pessimism" in text else "library"] = delay
            open_section = False
        elif text == "clock uncertainty":
            open_section = False
        elif text in ("input external delay", "output external delay"):
            open_section = False
        elif open_section:
            sections[section].append(("row", text.split()[0], time))
    if arrival is None or required is None or slack is None:
        raise Failure(f"incomplete path in {where}")
    return {"slack": slack, "terms": terms,
            "launch": clock_parts(sections[0], where, "launch"), "capture": clock_parts(sections[1], where, "capture")}


def clock_parts(items, where, side):
    # A part runs from one pin of the clock path to the next. A wire belongs to its net, and a cell
    # to the net that it drives. The path is cut after the last pin that a clock net reaches, since
    # the launch section runs on into the register and its data.
    last = max((index for index in range(1, len(items)) if items[index][0] == "row" and items[index - 1][0] == "net"),
               default=None)
    if last is None:
        raise Failure(f"no {side} clock net in {where}")
    # The row after the last clock pin is the launching cell's output, whose delay follows the
    # clock's slew.
    following = items[last + 1] if last + 1 < len(items) and items[last + 1][0] == "row" else None
    cell = following[2] - items[last][2] if following is not None and following[1].rsplit("/", 1)[0] == \
        items[last][1].rsplit("/", 1)[0] else 0.0
    items = items[:last + 1]
    parts = []
    previous = None
    for index, (kind, name, time) in enumerate(items):
        if kind != "row":
            continue
        if previous is not None:
            between = [item[1] for item in items[previous + 1:index] if item[0] == "net"]
            after = [item[1] for item in items[index + 1:] if item[0] == "net"]
            owner = between[0] if between else after[0] if after else None
            if owner is None:
                raise Failure(f"{side} clock pin {name} has no net in {where}")
            parts.append((name, owner, time - items[previous][2]))
        previous = index
    return {"parts": parts, "end": items[-1][2], "cell": cell}


def clock_causes(check, start, end, late, plain, nets):
    for side in ("launch", "capture"):
        if [part[0] for part in late[side]["parts"]] != [part[0] for part in plain[side]["parts"]]:
            raise Failure(f"{check} path {start} to {end}: the {side} clock path differs between (c) and (b)")

    # Slack lost on each part, by net and side
    sign = {"launch": 1.0, "capture": -1.0} if check == "setup" else {"launch": -1.0, "capture": 1.0}
    launch_pins = [part[0] for part in late["launch"]["parts"]]
    capture_pins = [part[0] for part in late["capture"]["parts"]]
    common = 0
    while common < min(len(launch_pins), len(capture_pins)) and launch_pins[common] == capture_pins[common]:
        common += 1
    losses = {}
    for side in ("launch", "capture"):
        for index, (part, part_plain) in enumerate(zip(late[side]["parts"], plain[side]["parts"])):
            key = (side, index < common)
            entry = losses.setdefault(part[1], {})
            entry[key] = entry.get(key, 0.0) + sign[side] * (part[2] - part_plain[2])

    # Terms of the lost slack
    loss = plain["slack"] - late["slack"]
    moved = {side: sign[side] * (late[side]["end"] - plain[side]["end"]) for side in ("launch", "capture")}
    clock = moved["launch"] + moved["capture"]
    required_sign = -1.0 if check == "setup" else 1.0
    crpr = (late["terms"]["crpr"] - plain["terms"]["crpr"]) * required_sign
    register = (sign["launch"] * (late["launch"]["cell"] - plain["launch"]["cell"])
                + (late["terms"]["library"] - plain["terms"]["library"]) * required_sign)

    # A port's budget counts from a reference register of the level, whose clock path stands for
    # the neighbour's launch or capture. The neighbour's clock does not run through this tree, so
    # the slack is also given with that reference side left as in (b).
    kind = ("port to port" if "/" not in start and "/" not in end else "input port" if "/" not in start
            else "output port" if "/" not in end else "register to register")
    reference_side = {"input port": "launch", "output port": "capture"}.get(kind)
    reference = clock if kind == "port to port" else moved[reference_side] if reference_side else 0.0

    # Nets named for the miss
    # Parts above the point where launch and capture part count only where no pessimism removal
    # took them back, which is the case on the port paths. On a port path the nets of the
    # register's own side are the cause once the reference side is set aside.
    credited = late["terms"]["crpr"] != 0.0 or plain["terms"]["crpr"] != 0.0
    register_side = {"launch": "capture", "capture": "launch"}.get(reference_side)
    named = {}
    own = {}
    for name, entry in losses.items():
        counted = {key: value for key, value in entry.items() if not key[1] or not credited}
        if counted:
            sides = sorted({"shared" if shared else side for side, shared in counted})
            named[name] = (sum(counted.values()), "/".join(sides))
        mine = [value for (side, _), value in entry.items() if side == register_side]
        if mine:
            own[name] = (sum(mine), register_side)

    def ranked(chosen):
        return sorted(((value, name, sides, clock_net(name, nets)[1]) for name, (value, sides) in chosen.items()),
                      reverse=True)

    return {
        "loss": loss, "clock": clock, "crpr": crpr, "register": register, "data": loss - clock - crpr - register,
        "kind": kind, "slack_reference": late["slack"] + reference,
        "nets": ranked(named), "attributed": sum(value for value, _ in named.values()),
        "causes": ranked(named) if kind == "register to register" else ranked(own),
        "slack": late["slack"], "slack_plain": plain["slack"],
    }


def clock_misses(work, level, mode, corner, check, figures):
    stem = os.path.join(work, level, f"{mode}_{corner}_clockbound")
    nets = read_clock_nets(stem + "_clock_nets.tsv")
    late = read_paths(f"{stem}_{check}_paths.rpt", nets)
    plain = read_paths(f"{stem}_{check}_paths_b.rpt", nets)
    if len(late) != int(figures[f"xt_{check}_paths"]):
        raise Failure(f"{stem}_{check}_paths.rpt holds {len(late)} paths, its log {figures[f'xt_{check}_paths']:.0f}")
    if len(late) != int(figures[f"xt_{check}_failing"]):
        raise Failure(f"{stem}: {figures[f'xt_{check}_failing']:.0f} failing {check} endpoints, "
                      f"{len(late)} paths written (raise XT_PATH_LIMIT)")
    misses = []
    for key, path in late.items():
        if key not in plain:
            raise Failure(f"{stem}_{check}_paths_b.rpt has no path {key[0]} to {key[1]}")
        misses.append(dict(clock_causes(check, key[0], key[1], path, plain[key], nets), start=key[0], end=key[1]))
    return sorted(misses, key=lambda miss: miss["slack"])


def share(lost, miss):
    return 100.0 * lost / miss["attributed"] if abs(miss["attributed"]) > 0.01 else 0.0


def clock_reading(work, level, results, say, failures, miss_rows):
    say("-- reading (c): the clock trees under (a), the rest under (b)")
    for mode in MODES:
        for corner in ("slow", "fast"):
            figures = results[(mode, corner, "clockbound", "clock")]
            bound = results[(mode, corner, "bound", "clock")]
            for key in ("xt_clock_tree_nets_level", "xt_clk_latest_late_ps", "xt_clk_earliest_early_ps"):
                if key not in figures:
                    raise Failure(f"no {key} in the {mode} {corner} log")
            # The spreads are printed to 0.1 ps, the latest and earliest arrivals to 0.01 ps.
            for key, tolerance in (("xt_clk_late_spread_ps", 0.1), ("xt_clk_early_spread_ps", 0.1),
                                   ("xt_clk_latest_late_ps", SAME_PS), ("xt_clk_earliest_early_ps", SAME_PS)):
                if key in bound and abs(figures[key] - bound[key]) > tolerance:
                    failures.append(f"{level}: {mode} {corner}: {key} is {figures[key]:.2f} under (c), "
                                    f"{bound[key]:.2f} under (a)")
            for check, check_corner in CHECKS:
                if check_corner != corner:
                    continue
                key = f"xt_{check}_worst_clock1_ps"
                if key not in figures:
                    raise Failure(f"no {key} in the {mode} {corner} log")
                plain = results[(mode, corner, "aim2", check)]["worst"]
                if abs(figures[key] - plain) > SAME_PS:
                    failures.append(f"{level}: {mode} {check} {corner}: (c) with the clock trees at factor 1 "
                                    f"gives {figures[key]:.2f} ps, (b) {plain:.2f} ps")

    totals = {}
    for mode in MODES:
        for check, corner in CHECKS:
            figures = results[(mode, corner, "clockbound", "clock")]
            misses = clock_misses(work, level, mode, corner, check, figures)
            kinds = {}
            for miss in misses:
                kinds[miss["kind"]] = kinds.get(miss["kind"], 0) + 1
                named = [f"{name} {sides} {lost:+.2f} {share(lost, miss):.0f}% {coupling:.2f}fF"
                         for lost, name, sides, (coupling, _) in miss["nets"][:6]]
                miss_rows.append([level, mode, check, corner, miss["kind"], miss["start"], miss["end"],
                                  f"{miss['slack']:.2f}", f"{miss['slack_plain']:.2f}", f"{miss['slack_reference']:.2f}",
                                  f"{miss['loss']:.2f}", f"{miss['clock']:.2f}", f"{miss['crpr']:.2f}",
                                  f"{miss['register']:.2f}", f"{miss['data']:.2f}", "; ".join(named)])
                remains = miss["kind"] == "register to register" or miss["slack_reference"] < 0
                if mode == "func" and (check, corner) in JUDGED and remains:
                    for lost, name, sides, (coupling, total) in miss["causes"]:
                        entry = totals.setdefault(name, {"misses": 0, "worst": 0.0, "sides": set(),
                                                         "coupling": coupling, "total": total, "checks": set()})
                        if lost >= 1.0:
                            entry["misses"] += 1
                            entry["worst"] = max(entry["worst"], lost)
                            entry["sides"].add(sides)
                            entry["checks"].add(check)
            listing = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
            kept = [miss["slack"] if miss["kind"] == "register to register" else miss["slack_reference"]
                    for miss in misses]
            kept = [slack for slack in kept if slack < 0]
            rest = f", {len(kept)} down to {min(kept):.2f} ps with the reference paths as in (b)" if kept else \
                ", none with the reference paths as in (b)"
            worst = f", worst {misses[0]['slack']:.2f} ps" if misses else ""
            say(f"  {mode:5} {check:5} {corner:4}: {len(misses)} misses{worst}"
                f"{' (' + listing + rest + ')' if misses else ''}")
            if mode != "func":
                continue
            for miss in misses[:5]:
                top = ", ".join(f"{name} {lost:+.1f} ({share(lost, miss):.0f}%)" for lost, name, _, _ in miss["nets"][:3])
                reference = f", {miss['slack_reference']:+.2f} with the reference path as in (b)" \
                    if miss["kind"] != "register to register" else ""
                say(f"    {miss['slack']:8.2f} ps (b {miss['slack_plain']:+.2f}{reference}): lost {miss['loss']:.1f} = "
                    f"clock {miss['clock']:.1f} + crpr {miss['crpr']:.1f} + register {miss['register']:.1f} + data "
                    f"{miss['data']:.1f}; {miss['end']} from {miss['start']}; {top}")
    if totals:
        say("  clock nets behind the func misses (setup SS, hold FF) that remain with the reference path as in (b):")
        ranked = sorted(totals.items(), key=lambda item: -item[1]["worst"])
        for name, entry in ranked[:15]:
            if not entry["misses"]:
                break
            say(f"    {name:32} {entry['misses']:4d} misses, up to {entry['worst']:5.1f} ps, coupling "
                f"{entry['coupling']:5.2f} of {entry['total']:5.2f} fF, {' '.join(sorted(entry['checks']))} "
                f"({' '.join(sorted(entry['sides']))})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL or LEVEL=SIGNOFF_REPORT_JSON")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--misses", required=True, help="table of the misses of reading (c) and their clock nets")
    args = parser.parse_args()

    lines = []
    rows = []
    miss_rows = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    say("Crosstalk timing: every endpoint must meet setup at the slow corner and hold at the fast")
    say("corner under reading (b) at coupling 2, in both modes; the other readings are listed, and")
    say("each miss of reading (c) with the clock nets that take its slack.")
    for entry in args.level:
        level, _, report = entry.partition("=")
        say()
        say(f"== {level}")
        try:
            results = level_results(args.work, level)
        except Failure as failure:
            failures.append(f"{level}: {failure}")
            say(f"xtalk_summary: FAIL: {failure}")
            continue

        # Slack table
        say(f"{'mode':6} {'check':5} {'corner':6} {'reading':8} {'worst ps':>9} {'TNS ps':>10} {'failing':>7}")
        for mode in MODES:
            for check, corner in CHECKS:
                for reading in READINGS:
                    result = results[(mode, corner, reading, check)]
                    say(f"{mode:6} {check:5} {corner:6} {reading:8} {result['worst']:9.2f} {result['tns']:10.2f} "
                        f"{result['failing']:7d}")
                    rows.append([level, mode, check, corner, reading, f"{result['worst']:.2f}",
                                 f"{result['tns']:.2f}", result["failing"]])

        # Model against the grounded reading and sign-off
        signoff = signoff_figures(report)
        for mode in MODES:
            for check, corner in CHECKS:
                plain = results[(mode, corner, "factor1", check)]["worst"]
                model = results[(mode, corner, "aim1", check)]["worst"]
                if abs(plain - model) > TOLERANCE_PS:
                    failures.append(f"{level}: {mode} {check} {corner}: the model at coupling 1 gives {model:.2f} ps, "
                                    f"the grounded reading {plain:.2f} ps")
                if signoff is not None:
                    key = f"{check}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
                    if key not in signoff:
                        failures.append(f"{level}: sign-off report has no {key}")
                        continue
                    reference = 1000.0 * signoff[key]
                    say(f"{mode} {check} {corner}: sign-off {reference:.2f} ps, factor 1 {plain:.2f} ps, "
                        f"model at 1 {model:.2f} ps")
                    # Port-to-port scan paths, with hundreds of ps in hand, take their clock reference
                    # from a different register in each timer, so only binding figures are compared.
                    if abs(plain - reference) > TOLERANCE_PS and reference < BINDING_PS:
                        failures.append(f"{level}: {mode} {check} {corner}: factor 1 gives {plain:.2f} ps, "
                                        f"sign-off {reference:.2f} ps")
        if signoff is None:
            say("no sign-off report: the readings are compared with each other only")

        # Clock arrivals of clk
        for reading in READINGS:
            for corner in ("slow", "fast"):
                figures = results[("func", corner, reading, "clock")]
                say(f"clk {corner} {reading:8}: late spread {figures['xt_clk_late_spread_ps']:.1f} ps, "
                    f"early spread {figures['xt_clk_early_spread_ps']:.1f} ps")

        # Crosstalk delta by class
        for reading in ("bound", "aim2", "clockbound"):
            say(f"-- delta against factor 1 by class, {READING_NAMES[reading]}")
            for mode in MODES:
                for check, corner in JUDGED:
                    plain = results[(mode, corner, "factor1", check)]["slacks"]
                    coupled = results[(mode, corner, reading, check)]["slacks"]
                    classes = {}
                    for endpoint, slack in coupled.items():
                        if endpoint not in plain:
                            continue
                        group = classify(endpoint, mode)
                        entry = classes.setdefault(group, {"worst": None, "delta": 0.0, "count": 0, "failing": 0})
                        delta = slack - plain[endpoint]
                        entry["count"] += 1
                        entry["failing"] += slack < 0
                        entry["delta"] = min(entry["delta"], delta)
                        if entry["worst"] is None or slack < entry["worst"][1]:
                            entry["worst"] = (endpoint, slack, delta)
                    for group in sorted(classes, key=lambda name: classes[name]["worst"][1]):
                        entry = classes[group]
                        endpoint, slack, delta = entry["worst"]
                        say(f"  {mode:5} {check:5} {group:28} failing {entry['failing']:4d}  worst {slack:8.2f} ps "
                            f"(delta {delta:+7.2f})  largest delta {entry['delta']:+7.2f} ps  {endpoint}")

        # Reading (c) against (a) and (b)
        try:
            clock_reading(args.work, level, results, say, failures, miss_rows)
        except Failure as failure:
            failures.append(f"{level}: reading (c): {failure}")
            say(f"xtalk_summary: FAIL: reading (c): {failure}")

        # The rule
        for mode in MODES:
            for check, corner in JUDGED:
                result = results[(mode, corner, "aim2", check)]
                failing = sorted((slack, endpoint) for endpoint, slack in result["slacks"].items() if slack < 0)
                if result["failing"] != len(failing):
                    failures.append(f"{level}: {mode} {check}: {result['failing']} failing endpoints counted, "
                                    f"{len(failing)} listed")
                if failing:
                    worst = ", ".join(f"{endpoint} {slack:.2f}" for slack, endpoint in failing[:3])
                    failures.append(f"{level}: {mode} {check} at {corner} under (b): {len(failing)} endpoints "
                                    f"fail, worst {worst}")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "check", "corner", "reading", "worst_ps", "tns_ps", "failing"])
        writer.writerows(rows)

    with open(args.misses, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["level", "mode", "check", "corner", "kind", "startpoint", "endpoint", "slack_c_ps", "slack_b_ps",
                         "slack_c_reference_b_ps", "lost_ps", "clock_ps", "crpr_ps", "register_ps", "data_ps",
                         "clock_nets"])
        writer.writerows(miss_rows)

    say()
    for failure in failures:
        say(f"xtalk_summary: FAIL: {failure}")
    say("CROSSTALK " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
