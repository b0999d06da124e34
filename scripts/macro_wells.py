#!/usr/bin/env python3
# ------------------------------------------------------------------
# macro_wells.py   Kit well rules on each SRAM macro's own layout
# ------------------------------------------------------------------
"""Run the kit's n-well and buried-layer rules on whole macro layouts.

The block-level DRC treats the kit's SRAM macros as black boxes and keeps
their n-well without the taps and metal that join it, so the macros' own
well spacing is judged here, on the kit's full layout of each macro.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECK = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "ihp-sg13g2.drc")

# The well tables only, as the block-level well run uses them
WELL_OPTIONS = {
    "run_mode": "deep",
    "no_recommended": "false",
    "no_feol": "true",
    "no_beol": "true",
    "no_offgrid": "true",
    "no_angle": "true",
    "no_pin": "true",
    "no_forbidden": "true",
    "tables": "nwell nbulay",
    "thr": "1",
    "threads": "1",
}


class CheckError(Exception):
    pass


def read_markers(report):
    """Markers per rule in a KLayout report database."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report} has no items section")
    counts = {}
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise CheckError(f"{report} has an item without a rule")
        rule = category.strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def check_layout(gds, top, work, timeout):
    report = os.path.join(work, top + ".lyrdb")
    log = os.path.join(work, top + ".log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", DECK, "-rd", "input=" + gds, "-rd", "report=" + report,
               "-rd", "top_cell=" + top, "-rd", "topcell=" + top, "-rd", "log=/dev/null"]
    for key, value in WELL_OPTIONS.items():
        command += ["-rd", f"{key}={value}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{top}: the deck did not finish in {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"{top}: the deck ended with code {result.returncode}, see {log}")
    if not os.path.exists(report):
        raise CheckError(f"{top}: the deck wrote no report, see {log}")
    return read_markers(report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", nargs="+", required=True, help="one layout per macro, top cell named as the file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(DECK):
        print(f"FAIL  the kit's deck {DECK} is missing")
        print("macro-wells: FAIL")
        return 1

    failed = False
    for gds in args.gds:
        top = os.path.splitext(os.path.basename(gds))[0]
        try:
            counts = check_layout(os.path.abspath(gds), top, os.path.abspath(args.work), args.timeout)
        except CheckError as error:
            print(f"FAIL  {error}")
            failed = True
            continue
        markers = sum(counts.values())
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
        print(f"{'FAIL' if markers else 'PASS'}  {top:36s}  {markers:5d} markers  ({rules})")
        failed = failed or markers > 0

    print("macro-wells: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
