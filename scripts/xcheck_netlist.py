#!/usr/bin/env python3
"""Reset X check on a routed top"""
import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts/scan_shift"))
import run_scan_shift as cells  # noqa: E402

MACRO_MODELS = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_128x64.v", "tb/macros/ICGx2_ASAP7_75t_L.v"]


def fail(message):
    print(f"xcheck_netlist: FAIL: {message}", flush=True)
    print("RESET X FAIL", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset testbench on a routed top netlist.")
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--block", default="designs/pme_lane.json", help="design file of the hardened block, run as RTL")
    parser.add_argument("--tb", required=True, help="the reset testbench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} for the file list")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = (ROOT / arguments.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")

    # Collect the cell models, the lane's RTL, the netlist and the testbench
    block = json.loads((ROOT / arguments.block).read_text())
    files = [cells.build_cell_models(work, cells.liberty_files()), cells.physical_stubs(work, [netlist])]
    files += [ROOT / model for model in MACRO_MODELS]
    files += [ROOT / name for name in block["files"]] + [netlist, (ROOT / arguments.tb).resolve()]
    for path in files:
        if not Path(path).is_file():
            fail(f"no file {path}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    print(f"xcheck_netlist: {netlist} with the RTL of {block['top']}", flush=True)

    # Run from the project root and judge by the testbench's last word
    command = shlex.split(arguments.simulator.replace("{files}", str(file_list)))
    log = work / "xcheck.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.startswith("RESET X ")]
    if result.returncode != 0 or not verdict or verdict[-1] != "RESET X PASS":
        print("\n".join(lines[-15:]))
        fail(f"simulator exit {result.returncode}, verdict {verdict[-1] if verdict else 'missing'}, see {log}")
    print(f"xcheck_netlist: {len(lines)} lines of log, {log}")
    print("RESET X PASS")


if __name__ == "__main__":
    main()
