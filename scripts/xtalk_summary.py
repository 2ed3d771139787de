#!/usr/bin/env python3
"""Crosstalk timing summary and rule check."""

import argparse
import csv
import json
import os
import re
import sys

MODES = ("func", "shift")
READINGS = ("factor1", "bound", "aim1", "aim2")
# Setup is judged at the slow corner, hold at the fast one; hold at the slow corner is listed.
CHECKS = (("setup", "slow"), ("hold", "slow"), ("hold", "fast"))
JUDGED = (("setup", "slow"), ("hold", "fast"))
READING_NAMES = {
    "factor1": "factor 1 (grounded, as sign-off)",
    "bound": "(a) window-free bound, late x2 / early x0",
    "aim1": "(b) router's model at coupling 1",
    "aim2": "(b) router's model at coupling 2",
}
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
TOLERANCE_PS = 2.0
BINDING_PS = 100.0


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL or LEVEL=SIGNOFF_REPORT_JSON")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    lines = []
    rows = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    say("Crosstalk timing: every endpoint must meet setup at the slow corner and hold at the fast")
    say("corner under reading (b) at coupling 2, in both modes; the other readings are listed.")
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
        for reading in ("bound", "aim2"):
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

    say()
    for failure in failures:
        say(f"xtalk_summary: FAIL: {failure}")
    say("CROSSTALK " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
