#!/usr/bin/env python3
"""Released testbench on a later design"""
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts/scan_shift"))
import run_scan_shift as cells  # noqa: E402

MACRO_MODELS = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_128x64.v", "tb/macros/ICGx2_ASAP7_75t_L.v"]


def fail(message):
    print(f"released_bench: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"released_bench: {message}", flush=True)


def design_files(path):
    design = json.loads((ROOT / path).read_text())
    return design


def main():
    parser = argparse.ArgumentParser(description="Run every run of a released testbench on RTL or a netlist.")
    parser.add_argument("--released", required=True, help="design file of the released top, for its bench and runs")
    parser.add_argument("--design", required=True, help="design file of the design under test, for its RTL")
    parser.add_argument("--netlist", help="top-level netlist to run in place of the RTL of the top")
    parser.add_argument("--block", default="designs/pme_lane.json", help="design file of the hardened block")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} for the file list")
    arguments = parser.parse_args()

    released = design_files(arguments.released)
    design = design_files(arguments.design)
    bench = released["bench"]
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    period = released["clocks"][0]["period_ns"]

    # Collect the files
    files = [ROOT / model for model in MACRO_MODELS]
    if arguments.netlist:
        netlist = (ROOT / arguments.netlist).resolve()
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
        block = design_files(arguments.block)
        files = [cells.build_cell_models(work, cells.liberty_files()), cells.physical_stubs(work, [netlist])] + files
        files += [ROOT / name for name in block["files"]] + [netlist]
        say(f"netlist {arguments.netlist} with the RTL of {block['top']}")
    else:
        files += [ROOT / name for name in design["files"]]
        say(f"RTL of {arguments.design}")
    files += [ROOT / name for name in bench["files"]]
    for path in files:
        if not Path(path).is_file():
            fail(f"no file {path}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")

    # Run every released run from the project root
    failed = []
    runs = bench["plusargs"]
    for index, plusargs in enumerate(runs):
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / f"run{index}.log"
        command = shlex.split(arguments.simulator.replace("{files}", str(file_list)))
        command += shlex.split(plusargs) + [f"+period_ns={period}"]
        say(f"run {index + 1} of {len(runs)}: {name}")
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
        lines = log.read_text().splitlines()
        figures = [line for line in lines if line.startswith("FIGURE")]
        passed = (status == 0 and lines and lines[-1].strip() == "BENCH PASS"
                  and not any("BENCH FAIL" in line or re.search(r"\berror\b", line, re.I) for line in lines))
        shown = "".join(f", {figure}" for figure in figures)
        say(f"  {'passed' if passed else 'FAILED'} (exit {status}){shown}, log {log}")
        if not passed:
            failed.append(name)

    if failed:
        fail(f"{len(failed)} of {len(runs)} runs failed: {', '.join(failed)}")
    say(f"PASS: {len(runs)} of {len(runs)} runs of {', '.join(bench['files'])}")


if __name__ == "__main__":
    main()
