"""Hand-off views manifest"""
import argparse
import hashlib
import json
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("pme_lane", "catawba_pme")

# Liberty corners as the abstracts are written
LIBERTY = (
    ("Liberty SS", "slow", 0.63, 100.0),
    ("Liberty TT", "typical", 0.70, 25.0),
    ("Liberty FF", "fast", 0.77, 0.0),
)


def digest(path):
    """Full sha256 of a file, read in blocks."""
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def relative(path):
    # Keep build/ as named, because it is often a link to a cache outside the checkout.
    name = os.path.relpath(os.path.abspath(path), ROOT)
    return str(path) if name.startswith("..") else name


def progress(message):
    print(f"views_manifest: {message}", file=sys.stderr, flush=True)


class Manifest:
    def __init__(self, build):
        self.build = build
        self.rows = []
        self.errors = []

    def fail(self, message):
        self.errors.append(message)
        progress(f"FAIL {message}")

    def add(self, view, path, source, copy_of=None, check=None):
        """One row, with its file's hash, or marked missing."""
        if not path.is_file():
            self.fail(f"{view}: {relative(path)} is missing")
            self.rows.append((view, relative(path), source, "missing"))
            return None
        full = digest(path)
        progress(f"{view:<12} {relative(path)} {full[:16]}")
        if copy_of is not None:
            if not copy_of.is_file():
                self.fail(f"{view}: its source {relative(copy_of)} is missing, so the copy cannot be confirmed")
            elif digest(copy_of) != full:
                self.fail(f"{view}: {relative(path)} differs from {relative(copy_of)}")
        if check is not None:
            problem = check(path)
            if problem:
                self.fail(f"{view}: {relative(path)} {problem}")
        self.rows.append((view, relative(path), source, full[:16]))
        return full

    def table(self):
        header = ("view", "file", "source run", "sha256")
        widths = [max(len(row[column]) for row in [header] + self.rows) for column in range(4)]
        rule = " ".join("=" * width for width in widths)
        lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in self.rows]
        lines.append(rule)
        return "\n".join(lines)


def spef_design(level):
    def check(path):
        with open(path, errors="replace") as stream:
            head = stream.read(4096)
        match = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
        if not match:
            return "has no *DESIGN line"
        if match[1] != level:
            return f"is the SPEF of {match[1]}"
        return None
    return check


def liberty_corner(voltage, temperature):
    def check(path):
        with open(path, errors="replace") as stream:
            head = stream.read(8192)
        found_voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", head)
        found_temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
        if not found_voltage or not found_temperature:
            return "has no nominal voltage or temperature"
        if abs(float(found_voltage[1]) - voltage) > 1e-3 or abs(float(found_temperature[1]) - temperature) > 1e-3:
            return f"is at {found_voltage[1]} V and {found_temperature[1]} C, not {voltage} V and {temperature} C"
        return None
    return check


def signoff_layout(run, level, layout_def):
    """Why the sign-off run is not of the present layout, or None."""
    report = run / "report.json"
    if not report.is_file():
        return "has no report.json, so the layout it extracted is not confirmed (run unfinished?)"
    inputs = json.loads(report.read_text()).get("inputs", {})
    recorded = [value for name, value in inputs.items() if name.endswith(f"/{level}/base/6_final.def")]
    if len(recorded) != 1:
        return "names no single routed DEF among its inputs"
    if not layout_def.is_file():
        return f"cannot be compared, because {relative(layout_def)} is missing"
    if recorded[0] != digest(layout_def):
        return f"extracted another layout than {relative(layout_def)}"
    return None


def level_rows(manifest, level, run):
    views = manifest.build / level / "views"
    results = manifest.build / level / "results" / "asap7" / level / "base"
    progress(f"{level}: views in {relative(views)}, sign-off run {relative(run)}")

    # Layout, abstract and netlist
    manifest.add("GDS", views / f"{level}.gds", "layout, 6_final.gds", copy_of=results / "6_final.gds")
    # Take the top's LEF as rewritten, because its reserved M7 tracks are opened after the abstract
    if level == "catawba_pme":
        manifest.add("LEF", views / f"{level}.lef", "abstract, reserved M7 tracks opened")
    else:
        manifest.add("LEF", views / f"{level}.lef", "abstract", copy_of=results / f"{level}.lef")
    manifest.add("netlist", views / f"{level}.v", "layout, 6_final.v", copy_of=results / "6_final.v")

    # Parasitics
    manifest.add("SPEF", views / f"{level}.spef", "layout, 6_final.spef",
                 copy_of=results / "6_final.spef", check=spef_design(level))
    corner_digests = {}
    for corner in ("SS", "FF"):
        corner_digests[corner] = manifest.add(f"SPEF {corner}", run / "parasitics" / f"{corner}.spef",
                                              f"sign-off, {relative(run)}", check=spef_design(level))
    if all(corner_digests.values()):
        problem = signoff_layout(run, level, results / "6_final.def")
        if problem:
            manifest.fail(f"SPEF SS and FF: sign-off run {relative(run)} {problem}")
            mark = "another layout" if "another layout" in problem else "layout unconfirmed"
            manifest.rows[-2:] = [(view, name, f"{source} ({mark})", sha) for view, name, source, sha in manifest.rows[-2:]]
        if corner_digests["SS"] == corner_digests["FF"]:
            progress(f"{level}: note that the SS and FF SPEF are the same file")

    # Constraints by mode
    for mode in ("func", "shift"):
        manifest.add(f"SDC {mode}", views / f"{level}_{mode}.sdc", "handoff_sdc.tcl")

    # Timing models by corner
    for view, corner, voltage, temperature in LIBERTY:
        manifest.add(view, views / f"{level}_{corner}.lib", f"abstract at {view[-2:]}",
                     check=liberty_corner(voltage, temperature))


def main():
    parser = argparse.ArgumentParser(description="Print the hand-off views of each level as a reStructuredText table.")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder (default: the checkout's build/)")
    parser.add_argument("--level", action="append", choices=LEVELS, help="level to list (default: both)")
    parser.add_argument("--signoff-run", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off output folder of a level (default: BUILD/signoff/LEVEL)")
    options = parser.parse_args()

    build = pathlib.Path(options.build)
    runs = {level: build / "signoff" / level for level in LEVELS}
    for setting in options.signoff_run:
        level, _, folder = setting.partition("=")
        if level not in LEVELS or not folder:
            parser.error(f"--signoff-run takes LEVEL=DIR with LEVEL one of {', '.join(LEVELS)}")
        runs[level] = pathlib.Path(folder)

    manifest = Manifest(build)
    for level in options.level or LEVELS:
        level_rows(manifest, level, runs[level])

    print(manifest.table())
    if manifest.errors:
        progress(f"FAIL, {len(manifest.errors)} problems")
        return 1
    progress(f"PASS, {len(manifest.rows)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
