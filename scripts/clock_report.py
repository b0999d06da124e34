#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_report.py   Clock insertion, skew and video lane table
# ------------------------------------------------------------------
"""Measure every clock sink on the layout and check the clock targets."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MEASURE = os.path.join(ROOT, "scripts", "clock_measure.tcl")

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# clock: (insertion limit, skew limit, macro clock pins)
TREES = {
    "core_clk": (3.0, 0.6, 14),
    "vout_clk": (2.7, 0.6, 6),
    "pclk":     (None, None, 0),
}
VIDEO_PORTS           = {"vin0_clk": "vin0_data", "vin1_clk": "vin1_data", "vin2_clk": "vin2_data"}
VIDEO_INSERTION_LIMIT = 1.2
VIDEO_SPREAD_LIMIT    = 0.5
VIDEO_LANES           = 16
VIDEO_MACRO_PINS      = 1
BINDING_CORNER        = "slow"
LANE_MODE             = "func"


class InputError(Exception):
    pass


# ------------------------------------------------------------------
# Measurement sessions
# ------------------------------------------------------------------

def run_session(args, mode, sdc, corner, libs, spef):
    output = os.path.join(args.work, "%s_%s.tsv" % (mode, corner))
    log = output[:-4] + ".log"
    environment = dict(os.environ)
    environment.update({
        "CLOCK_OUT": output, "CLOCK_MODE": mode, "CLOCK_CORNER": corner,
        "CLOCK_LEFS": " ".join(args.lef), "CLOCK_LIBS": " ".join(libs),
        "CLOCK_SDC": sdc, "CLOCK_TREE_BUILT": "1" if args.tree_built else "0",
        "CLOCK_LANES": " ".join(VIDEO_PORTS.values()) if mode == LANE_MODE else "",
    })
    if args.def_file:
        environment["CLOCK_DEF"] = args.def_file
    else:
        environment["CLOCK_NETLIST"] = args.netlist
        environment["CLOCK_TOP"] = args.top
    if spef:
        environment["CLOCK_SPEF"] = spef
    elif args.estimate:
        environment["CLOCK_RC"] = args.estimate
    if os.path.exists(output):
        os.unlink(output)
    command = shlex.split(args.timer) + [MEASURE]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, None, "timed out after %d s, see %s" % (args.timeout, log)
    except OSError as error:
        return mode, corner, None, "the timer did not start: %s" % error
    if status != 0:
        return mode, corner, None, "the timer exited with %d, see %s" % (status, log)
    return mode, corner, output, None


def read_measurement(path):
    facts = {"ports": {}, "sinks": [], "unclocked": [], "trees": {}, "lanes": [],
             "lane_errors": [], "lane_others": [], "parasitics": None}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind in ("mode", "corner"):
                    facts[kind] = fields[1]
                elif kind == "parasitics":
                    facts["parasitics"] = fields[1]
                elif kind == "port":
                    facts["ports"][fields[1]] = float(fields[4])
                elif kind == "port_error":
                    facts["lane_errors"].append("%s: %s" % (fields[1], fields[2]))
                elif kind == "sink":
                    facts["sinks"].append((fields[1], fields[2], fields[3], float(fields[4]),
                                           float(fields[5]), float(fields[6])))
                elif kind == "unclocked":
                    facts["unclocked"].append(fields[1])
                elif kind == "tree":
                    facts["trees"][fields[1]] = (int(fields[2]), float(fields[3]), fields[4])
                elif kind == "lane":
                    facts["lanes"].append((fields[1], fields[2], fields[3]) + tuple(float(f) for f in fields[4:8]))
                elif kind == "lane_error":
                    facts["lane_errors"].append("%s: %s" % (fields[1], fields[2]))
                elif kind == "lane_other":
                    facts["lane_others"].append((fields[1], fields[2]))
                elif kind == "end":
                    ended = True
                else:
                    raise ValueError("unknown record")
            except (IndexError, ValueError) as error:
                raise InputError("%s line %d cannot be read (%s): %s" % (path, number, error, line.strip()))
    if not ended:
        raise InputError("%s ends early" % path)
    return facts


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def tree_figures(facts, clock):
    sinks = [s for s in facts["sinks"] if s[0] == clock]
    if not sinks or clock not in facts["ports"]:
        return None
    port = facts["ports"][clock]
    late = [s[4] for s in sinks]
    return {
        "flops": sum(1 for s in sinks if s[2] == "flop"),
        "macros": sum(1 for s in sinks if s[2] == "macro"),
        "insertion": max(late) - port,
        "shortest": min(late) - port,
        "skew": max(late) - min(late),
        "slew": max(s[5] for s in sinks),
    }


def lane_figures(facts, clock):
    """Rows of one port's lanes and the insertion to its capture flops."""
    data_port = VIDEO_PORTS[clock]
    rows = []
    for bit, flop, clocks, clock_early, clock_late, data_min, data_max in facts["lanes"]:
        match = re.match(re.escape(data_port) + r"\[(\d+)\]$", bit)
        if not match:
            continue
        rows.append({
            "lane": int(match.group(1)), "flop": flop, "clocks": clocks,
            "clock_early": clock_early, "clock_late": clock_late,
            "data_min": data_min, "data_max": data_max,
            "hold_side": clock_late - data_min,
            "setup_side": clock_early - data_max,
        })
    return sorted(rows, key=lambda row: row["lane"])


def spread(rows, key):
    values = [row[key] for row in rows]
    return max(values) - min(values) if values else None


def max_transition_limits(sdc_files):
    """Clock-path slew limits set in the constraints, by clock or '*'."""
    limits = {}
    for path in sdc_files:
        with open(path) as handle:
            text = re.sub(r"\\\n", " ", handle.read())
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            if not line.startswith("set_max_transition"):
                continue
            if "-clock_path" not in line:
                continue
            value = re.search(r"\s(\d+(?:\.\d*)?)\s", line + " ")
            clocks = re.search(r"get_clocks\s+\{?([^}\]]*)", line)
            if value is None or clocks is None:
                raise InputError("cannot read '%s' in %s" % (line, path))
            for clock in clocks.group(1).split():
                limits[clock] = min(float(value.group(1)), limits.get(clock, float("inf")))
    return limits


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file")
    layout.add_argument("--netlist")
    parser.add_argument("--top", default="vwc")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB,LIB")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=SPEF")
    parser.add_argument("--estimate", metavar="RC_SCRIPT",
                        help="estimate parasitics from the placement where no SPEF is given")
    parser.add_argument("--tree-built", action="store_true")
    parser.add_argument("--timer", default=os.environ.get("TIMER"),
                        help="timer command that runs a script in batch, default $TIMER")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lane-table", required=True, metavar="DIR")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="read the last measurements again")
    args = parser.parse_args()
    if not args.timer:
        print("FAIL  no timer command given, by --timer or in TIMER")
        print("clock_report: FAIL")
        return 1

    modes = [entry.split("=", 1) for entry in args.mode]
    corners = [(name, libs.split(",")) for name, libs in (entry.split("=", 1) for entry in args.corner)]
    spefs = dict(entry.split("=", 1) for entry in args.spef)
    os.makedirs(args.work, exist_ok=True)
    failures = []
    notes = []

    # Sessions
    jobs = [(mode, sdc, corner, libs, spefs.get(corner)) for mode, sdc in modes for corner, libs in corners]
    measured = {}
    try:
        for mode, sdc, corner, libs, spef in jobs:
            for path in [sdc] + libs + ([spef] if spef else []) + [args.def_file or args.netlist]:
                if not os.path.exists(path):
                    raise InputError("%s is missing" % path)
        if args.reuse:
            outcomes = [(m, c, os.path.join(args.work, "%s_%s.tsv" % (m, c)), None) for m, _, c, _, _ in jobs]
        else:
            with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
                outcomes = list(pool.map(lambda job: run_session(args, *job), jobs))
        for mode, corner, path, problem in outcomes:
            if problem:
                failures.append("%s %s: %s" % (mode, corner, problem))
                continue
            measured[(mode, corner)] = read_measurement(path)
        slew_limits = max_transition_limits([sdc for _, sdc in modes])
    except InputError as error:
        print("FAIL  " + str(error))
        print("clock_report: FAIL")
        return 1

    # Parasitics
    order = [(mode, corner) for mode, _ in modes for corner, _ in corners if (mode, corner) in measured]
    for mode, corner in order:
        source = measured[(mode, corner)]["parasitics"] or "none"
        if not source.startswith("spef"):
            failures.append("%s %s: parasitics are %s, not extracted from the routed layout"
                            % (mode, corner, "estimated from the placement" if source == "estimate" else "missing"))
    if not args.tree_built:
        failures.append("the layout has no clock tree yet, so its figures are not final")

    # Trees
    print("Clock trees (ns)")
    print("%-6s %-5s %-9s %6s %6s %9s %8s %6s %10s %8s"
          % ("Mode", "Corner", "Clock", "Flops", "Macro", "Insertion", "Shortest", "Skew", "Sink slew", "Limits"))
    for mode, corner in order:
        facts = measured[(mode, corner)]
        for pin in facts["unclocked"]:
            failures.append("%s %s: register clock pin %s has no clock" % (mode, corner, pin))
        for clock in list(TREES) + list(VIDEO_PORTS):
            figures = tree_figures(facts, clock)
            if figures is None:
                failures.append("%s %s: no sink or no port arrival of %s" % (mode, corner, clock))
                continue
            if clock in TREES:
                insertion_limit, skew_limit, macro_pins = TREES[clock]
                limits = "%.1f/%.1f" % (insertion_limit, skew_limit) if insertion_limit else "-"
            else:
                insertion_limit, skew_limit, macro_pins = VIDEO_INSERTION_LIMIT, None, VIDEO_MACRO_PINS
                limits = "-"
            print("%-6s %-5s %-9s %6d %6d %9.3f %8.3f %6.3f %10.3f %8s"
                  % (mode, corner, clock, figures["flops"], figures["macros"], figures["insertion"],
                     figures["shortest"], figures["skew"], figures["slew"], limits))
            if figures["macros"] != macro_pins:
                failures.append("%s %s: %s reaches %d macro clock pins, not %d"
                                % (mode, corner, clock, figures["macros"], macro_pins))
            if insertion_limit is None or skew_limit is None or corner != BINDING_CORNER:
                continue
            if figures["insertion"] > insertion_limit:
                failures.append("%s %s: %s insertion %.3f ns is over %.1f ns"
                                % (mode, corner, clock, figures["insertion"], insertion_limit))
            if figures["skew"] > skew_limit:
                failures.append("%s %s: %s skew %.3f ns is over %.1f ns"
                                % (mode, corner, clock, figures["skew"], skew_limit))

    # Video lanes
    print()
    print("Video capture lanes, %s mode (ns); hold side is late clock minus earliest data," % LANE_MODE)
    print("setup side is early clock minus latest data")
    for mode, corner in order:
        facts = measured[(mode, corner)]
        for problem in facts["lane_errors"]:
            failures.append("%s %s: %s" % (mode, corner, problem))
        for bit, pin in facts["lane_others"]:
            notes.append("%s also drives %s" % (bit, pin))
    lane_corners = [corner for mode, _ in modes if mode == LANE_MODE for corner, _ in corners]
    for clock, data_port in VIDEO_PORTS.items():
        table = os.path.join(args.lane_table, "lane_skew_%s.csv" % data_port.split("_")[0])
        written = []
        complete = bool(lane_corners)
        print()
        print("%s to the capture flops of %s" % (clock, data_port))
        print("%-6s %4s %11s %10s %8s %8s %9s %10s"
              % ("Corner", "Lane", "Clock early", "Clock late", "Data min", "Data max", "Hold side", "Setup side"))
        for corner in lane_corners:
            facts = measured.get((LANE_MODE, corner))
            if facts is None:
                complete = False
                continue
            rows = lane_figures(facts, clock)
            port = facts["ports"].get(clock, 0.0)
            for row in rows:
                print("%-6s %4d %11.3f %10.3f %8.3f %8.3f %9.3f %10.3f"
                      % (corner, row["lane"], row["clock_early"], row["clock_late"], row["data_min"],
                         row["data_max"], row["hold_side"], row["setup_side"]))
                written.append([corner, row["lane"], row["flop"]] + ["%.4f" % row[key] for key in
                               ("clock_early", "clock_late", "data_min", "data_max", "hold_side", "setup_side")])
                if clock not in row["clocks"].split():
                    failures.append("%s lane %d flop is clocked by %s" % (data_port, row["lane"], row["clocks"]))
            if sorted(row["lane"] for row in rows) != list(range(VIDEO_LANES)):
                failures.append("%s %s: %d of %d lanes of %s found"
                                % (LANE_MODE, corner, len(rows), VIDEO_LANES, data_port))
                complete = False
                continue
            insertion = max(row["clock_late"] for row in rows) - port
            hold_spread = spread(rows, "hold_side")
            setup_spread = spread(rows, "setup_side")
            print("%-6s insertion %.3f ns (limit %.1f), spread %.3f ns hold side, %.3f ns setup side (limit %.1f)"
                  % (corner, insertion, VIDEO_INSERTION_LIMIT, hold_spread, setup_spread, VIDEO_SPREAD_LIMIT))
            if corner == BINDING_CORNER and insertion > VIDEO_INSERTION_LIMIT:
                failures.append("%s %s: %s insertion to the capture flops %.3f ns is over %.1f ns"
                                % (LANE_MODE, corner, clock, insertion, VIDEO_INSERTION_LIMIT))
            # The hand-off table promises every lane at every corner, so
            # the spread is held at each corner.
            for side, value in (("hold", hold_spread), ("setup", setup_spread)):
                if value > VIDEO_SPREAD_LIMIT:
                    failures.append("%s %s: %s lane spread %.3f ns on the %s side is over %.1f ns"
                                    % (LANE_MODE, corner, data_port, value, side, VIDEO_SPREAD_LIMIT))

        # A table is handed off only when every corner was measured
        if os.path.exists(table):
            os.unlink(table)
        if not complete:
            failures.append("no lane table of %s is written, because a corner is missing" % data_port)
            continue
        os.makedirs(args.lane_table, exist_ok=True)
        with open(table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["corner", "lane", "capture_flop", "clock_early_ns", "clock_late_ns",
                             "data_min_ns", "data_max_ns", "hold_side_ns", "setup_side_ns"])
            writer.writerows(written)
        print("written to %s" % table)

    # Clock-pin slew
    print()
    if slew_limits:
        print("Clock-path slew limits in the constraints: %s"
              % ", ".join("%s %.3f ns" % item for item in sorted(slew_limits.items())))
    else:
        print("The constraints set no slew limit on clock paths, so none is checked. Worst slew for information:")
    print("%-6s %-5s %-9s %6s %9s  %s" % ("Mode", "Corner", "Clock", "Pins", "Slew (ns)", "Pin"))
    for mode, corner in order:
        facts = measured[(mode, corner)]
        for clock, (count, worst, pin) in sorted(facts["trees"].items()):
            print("%-6s %-5s %-9s %6d %9.3f  %s" % (mode, corner, clock, count, worst, pin))
            limit = slew_limits.get(clock, slew_limits.get("*"))
            if limit is not None and worst > limit:
                failures.append("%s %s: %s slew %.3f ns at %s is over %.3f ns"
                                % (mode, corner, clock, worst, pin, limit))

    print()
    for note in notes[:20]:
        print("note  " + note)
    for failure in failures:
        print("FAIL  " + failure)
    print("clock_report: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
