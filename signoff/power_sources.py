"""Bump feed points of the top"""
import re
import sys

# Bump array
# Each rail has its own array of 40 um pitch, the VSS array half a pitch off the VDD array in x
# and y. A bump feeds its rail's M9 straps under its 16 um pad, at one point every 4 um.
PITCH_UM = 40.0
PAD_UM = 16.0
STEP_UM = 4.0
LAYER = "M9"
RAILS = {"VDD": (PITCH_UM / 2, PITCH_UM / 2), "VSS": (PITCH_UM, PITCH_UM)}
BEGIN = "# BEGIN power sources"
END = "# END power sources"


def read_def(path):
    """The die box and each rail's M9 straps, in um, as (x1, y1, x2, y2, half width)."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"power_sources: {path} has no SPECIALNETS")
    straps = {rail: [] for rail in RAILS}
    for net in re.split(r"^\s*-\s+", section[0], flags=re.M)[1:]:
        name = net.split()[0]
        if name not in straps:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+\s*(?:\d+\s*)?\)\s*)+)", net):
            if layer != LAYER:
                continue
            corners = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            x, y = float(corners[0][0]), float(corners[0][1])
            for other_x, other_y in corners[1:]:
                next_x = x if other_x == "*" else float(other_x)
                next_y = y if other_y == "*" else float(other_y)
                straps[name].append((x / units, y / units, next_x / units, next_y / units, float(width) / units / 2))
                x, y = next_x, next_y
    return die, straps


def feed_points(die, straps, rail):
    """Points on the rail's straps under each bump's pad."""
    start_x, start_y = RAILS[rail]
    points = []
    bump_y = die[1] + start_y
    while bump_y <= die[3]:
        bump_x = die[0] + start_x
        while bump_x <= die[2]:
            low_x, high_x = bump_x - PAD_UM / 2, bump_x + PAD_UM / 2
            low_y, high_y = bump_y - PAD_UM / 2, bump_y + PAD_UM / 2
            for x1, y1, x2, y2, _ in straps[rail]:
                if y1 == y2 and low_y <= y1 <= high_y:
                    along = max(min(x1, x2), low_x), min(max(x1, x2), high_x)
                    points += [(round(along[0] + STEP_UM * n, 3), y1) for n in range(int((along[1] - along[0]) / STEP_UM) + 1)]
                elif x1 == x2 and low_x <= x1 <= high_x:
                    along = max(min(y1, y2), low_y), min(max(y1, y2), high_y)
                    points += [(x1, round(along[0] + STEP_UM * n, 3)) for n in range(int((along[1] - along[0]) / STEP_UM) + 1)]
            bump_x += PITCH_UM
        bump_y += PITCH_UM
    return sorted(set(points))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py TOP.def signoff/catawba_pme.toml")
    def_path, config_path = sys.argv[1:3]
    die, straps = read_def(def_path)
    lines = [BEGIN + ", written by signoff/power_sources.py from the top's DEF"]
    for rail in RAILS:
        points = feed_points(die, straps, rail)
        if not points:
            sys.exit(f"power_sources: no {LAYER} strap of {rail} lies under a bump in {def_path}")
        print(f"power_sources: {rail} fed at {len(points)} points")
        lines.append(f"sources.{rail} = [")
        lines += [f'  ["{LAYER}", {x:g}, {y:g}],' for x, y in points]
        lines.append("]")
    lines.append(END)
    config = open(config_path).read()
    block = re.compile(rf"^{re.escape(BEGIN)}.*?^{re.escape(END)}$", re.M | re.S)
    if not block.search(config):
        sys.exit(f"power_sources: {config_path} has no marked block for the sources")
    open(config_path, "w").write(block.sub("\n".join(lines), config))


main()
