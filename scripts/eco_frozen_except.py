#!/usr/bin/env python3
"""Frozen except list of the ECO level"""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# BEGIN frozen except"
END = "# END frozen except"


def fail(message):
    sys.exit(f"eco_frozen_except: FAIL: {message}")


def read_list(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"no list {path}")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def fragment(folder):
    added = read_list(folder, "added_cells.txt")
    removed = read_list(folder, "removed_cells.txt")
    ports = read_list(folder, "new_ports.txt")
    rerouted = read_list(folder, "rerouted_nets.txt")
    registers = [row[0] for row in added if row[-1] == "register"]

    # Group the names with their reasons
    # Only what changes a kept part may be listed: the removed cells change the placement, the
    # new flops the clock tree's sinks, and the new ports the pins. Added cells and fill change
    # none of them, and the check fails a name that matches no change.
    lines = [f"# {len(rerouted)} nets routed anew, listed in {folder / 'rerouted_nets.txt'}", "except = ["]
    lines.append(f"  # new flops, under their RTL names, as new sinks of the clock tree ({len(registers)})")
    lines += [f"  {quoted(name)}," for name in registers]
    lines.append(f"  # base cells of the replaced cones, removed from the placement ({len(removed)})")
    lines += [f"  {quoted(row[0])}," for row in removed]
    lines.append(f"  # new ports ({len(ports)})")
    lines += [f"  {quoted(row[0])}," for row in ports]
    lines.append("]")
    return "\n".join(lines) + "\n"


def marked_block(config):
    source = config.read_text()
    start = source.find(BEGIN)
    end = source.find(END)
    if start < 0 or end < start:
        fail(f"no {BEGIN} ... {END} block in {config}")
    line_end = source.index("\n", start) + 1
    return source, line_end, end


def splice(text, config):
    source, line_end, end = marked_block(config)
    config.write_text(source[:line_end] + text + source[end:])


def main():
    parser = argparse.ArgumentParser(description="Write the frozen check's except list from the ECO's edit lists.")
    parser.add_argument("folder", help="the ECO stage's folder with its lists")
    parser.add_argument("--config", help="sign-off configuration whose marked block is replaced")
    parser.add_argument("--check", help="sign-off configuration whose marked block must equal the lists")
    arguments = parser.parse_args()
    text = fragment(Path(arguments.folder))
    if arguments.check:
        source, line_end, end = marked_block(Path(arguments.check))
        if source[line_end:end] != text:
            fail(f"the except list in {arguments.check} is not that of {arguments.folder}: run with --config")
        print(f"eco_frozen_except: the except list in {arguments.check} matches {arguments.folder}")
    elif arguments.config:
        splice(text, Path(arguments.config))
        names = len(re.findall(r'^\s*"', text, re.M))
        print(f"eco_frozen_except: {names} names into {arguments.config}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
