#!/usr/bin/env python3
# ------------------------------------------------------------------
# utilization.py   Cell and macro area over the core area
# ------------------------------------------------------------------
"""Report the utilization of a placed or final DEF against its target."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import InputError, read_def, read_lef  # noqa: E402

TARGET_PCT   = 62.0
RANGE_PCT    = (60.0, 64.0)
OUTLINE_GOAL = "die_area_um2"

# Fill and decap cells only take up room left over by placement
FILLER = re.compile(r"_(fill|decap)_\d+$")


def outline_goal(limits_path):
    """The die area goal of the limits, which joins them at RTL freeze."""
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == OUTLINE_GOAL:
            return goal
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file, sections=("COMPONENTS",))
        goal = outline_goal(args.limits)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print("FAIL  " + str(error))
        print("utilization: FAIL")
        return 1
    failures = []
    units = design.units

    # Core area
    if not design.rows:
        failures.append("the DEF has no rows")
        core = design.die
    else:
        boxes = []
        for row in design.rows:
            height = round(masters[row["site"]]["size"][1] * units) if row["site"] in masters else None
            if height is None:
                print("FAIL  row site %s is in no LEF" % row["site"])
                print("utilization: FAIL")
                return 1
            boxes.append((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height))
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # Cell and macro areas
    cell_area = macro_area = filler_area = 0.0
    cells = macros = unplaced = 0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            failures.append("cell %s of %s is in no LEF" % (component["master"], name))
            continue
        if component["origin"] is None:
            unplaced += 1
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
            macros += 1
        elif FILLER.search(component["master"]):
            filler_area += width * height
        else:
            cell_area += width * height
            cells += 1
    if unplaced:
        failures.append("%d components are not placed" % unplaced)
    if core_area <= 0 or cells == 0:
        failures.append("no core area or no cells")
        utilization = 0.0
    else:
        utilization = 100.0 * (cell_area + macro_area) / core_area

    size = "%.2f x %.2f um" % ((core[2] - core[0]) / units, (core[3] - core[1]) / units)
    print("%-30s %8s %12s" % ("Item", "Count", "Area (um2)"))
    print("%-30s %8s %12.0f" % ("Core, " + size, "-", core_area))
    print("%-30s %8d %12.0f" % ("Standard cells", cells, cell_area))
    print("%-30s %8d %12.0f" % ("Macros", macros, macro_area))
    print("%-30s %8s %12.0f" % ("Fill and decap, left out", "-", filler_area))
    print("Utilization %.2f %%, target %.0f %%, accepted %.0f to %.0f %%" % ((utilization, TARGET_PCT) + RANGE_PCT))

    if goal is None:
        failures.append("the outline is not yet recomputed from the placed cell area (the specification's "
                        "limits hold no %s goal), so %.2f %% is not judged" % (OUTLINE_GOAL, utilization))
    elif not RANGE_PCT[0] <= utilization <= RANGE_PCT[1]:
        failures.append("utilization %.2f %% is outside %.0f to %.0f %%" % ((utilization,) + RANGE_PCT))

    for failure in failures:
        print("FAIL  " + failure)
    print("utilization: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
