#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_xcheck.py   Unknown outputs after reset, from a simulation
# ------------------------------------------------------------------
"""Run the four-state reset bench and judge the outputs that it samples."""

import argparse
import os
import re
import subprocess
import sys

CONTROLS = ["mem_req_valid", "mem_req_write", "mem_rsp_ready", "apb_pready", "apb_pslverr"]
DATA = ["vout0_data", "vout1_data", "vout2_data", "vout3_data", "vout4_data", "vout5_data",
        "pt_out", "mem_req_addr"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="what is simulated, for the report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command given")

    failures = []
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = ""
        status = None
        failures.append("the simulation ran past %d s" % args.timeout)
    except OSError as error:
        output = ""
        status = None
        failures.append("the simulator did not start: %s" % error)
    with open(args.log, "w") as log:
        log.write(output)
    if status not in (0, None):
        failures.append("the simulation exited with %d, see %s" % (status, args.log))

    found = {}
    done = False
    for line in output.splitlines():
        match = re.match(r"XCHECK (control|data) (\w+) samples (\d+) unknown (\d+)$", line.strip())
        if match:
            found[match.group(2)] = (match.group(1), int(match.group(3)), int(match.group(4)))
        elif line.startswith("XCHECK DONE"):
            done = True
    if not done and status is not None:
        failures.append("the bench printed no end line, see %s" % args.log)

    print("Four-state reset check on the %s" % args.name)
    print("%-14s %-8s %8s %8s  %s" % ("Output", "Kind", "Samples", "Unknown", "Verdict"))
    for name in CONTROLS + DATA:
        kind = "control" if name in CONTROLS else "data"
        if name not in found:
            failures.append("no result for %s" % name)
            continue
        reported, samples, unknown = found[name]
        if samples == 0:
            failures.append("%s was never sampled" % name)
        if reported != kind:
            failures.append("%s is reported as %s output, not %s" % (name, reported, kind))
        if kind == "control":
            verdict = "unknown after reset" if unknown else "known"
            if unknown:
                failures.append("%s is unknown in %d of %d samples after reset" % (name, unknown, samples))
        else:
            verdict = "for information, %s" % ("has unknown bits" if unknown else "known")
        print("%-14s %-8s %8d %8d  %s" % (name, kind, samples, unknown, verdict))

    for failure in failures:
        print("FAIL  " + failure)
    print("reset_xcheck: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
