#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py   Shift simulation through every scan chain
# ------------------------------------------------------------------
"""Simulate scan shift on a netlist and check every chain's output."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import Connectivity, InputError, read_def, read_lef, read_verilog  # noqa: E402

ROOT         = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH        = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
CHAINS       = 17
CHECKED_BITS = 256


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

def forward(connectivity, net, parity):
    """Scan inputs and ports reached from a net through repeaters."""
    reached = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in connectivity.ports_on[current]:
            reached.append(("port", port, inverted))
        for comp, pin in connectivity.loads[current]:
            if pin == "SCD":
                reached.append(("flop", comp, inverted))
                continue
            repeater = connectivity.repeater(comp)
            if repeater is None:
                continue
            output, inverts = repeater
            following = connectivity.net_of.get((comp, output))
            if following is not None:
                stack.append((following, inverted ^ inverts))
    return reached


def trace_chain(connectivity, index):
    """Length and inversion of one chain, or the reason it is broken."""
    port_in = "scan_in[%d]" % index
    port_out = "scan_out[%d]" % index
    net = connectivity.port_net.get(port_in)
    if net is None:
        return None, None, "%s has no net" % port_in
    inverted = False
    chain = set()
    while True:
        reached = forward(connectivity, net, inverted)
        flops = [r for r in reached if r[0] == "flop"]
        ports = [r for r in reached if r[0] == "port" and r[1].startswith("scan_out")]
        if len(flops) > 1:
            return None, None, "branches to %d flops after %d flops" % (len(flops), len(chain))
        if flops and ports:
            return None, None, "reaches %s and a flop after %d flops" % (ports[0][1], len(chain))
        if not flops:
            if [p[1] for p in ports] != [port_out]:
                ends = ", ".join(p[1] for p in ports) or "no port"
                return None, None, "ends at %s after %d flops" % (ends, len(chain))
            return len(chain), ports[0][2], None
        _, flop, inverted = flops[0]
        if flop in chain:
            return None, None, "loops back to %s" % flop
        chain.add(flop)
        net = connectivity.net_of.get((flop, "Q"))
        if net is None:
            net = connectivity.net_of.get((flop, "Q_N"))
            inverted = not inverted
        if net is None:
            return None, None, "flop %s drives nothing" % flop


def trace_chains(path, masters):
    if path.endswith(".def"):
        design = read_def(path, sections=("COMPONENTS", "PINS", "NETS"))
    else:
        design = read_verilog(path)
    connectivity = Connectivity(design, masters)
    count = len([p for p in connectivity.port_net if p.startswith("scan_in[")])
    if count != CHAINS:
        raise InputError("%s has %d scan inputs, not %d" % (path, count, CHAINS))
    return [trace_chain(connectivity, index) for index in range(CHAINS)]


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def build(netlist, models, work, threads):
    os.makedirs(work, exist_ok=True)
    command = [os.environ.get("VERILATOR", "verilator"), "--binary", "--timing",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "-j", str(threads), "-O1",
               "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(work, "obj"), "-o", "scan_sim"] + models + [netlist, BENCH]
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            raise InputError("the simulator did not start: %s" % error)
    if result.returncode != 0:
        raise InputError("the simulator build failed, see %s" % os.path.join(work, "build.log"))
    return os.path.join(work, "obj", "scan_sim")


def simulate(binary, lengths, inverted, work, timeout):
    plusargs = ["+chain_length_%d=%d" % (index, length) for index, length in enumerate(lengths)]
    plusargs += ["+chain_inverted_%d" % index for index, flag in enumerate(inverted) if flag]
    plusargs += ["+verilator+rand+reset+2", "+verilator+seed+1"]
    try:
        result = subprocess.run([binary] + plusargs, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise InputError("the shift simulation ran past %d s" % timeout)
    except OSError as error:
        raise InputError("the shift simulation did not start: %s" % error)
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise InputError("the shift simulation exited with %d: %s"
                         % (result.returncode, (result.stdout + result.stderr).strip()[-300:]))
    results = {}
    done = False
    for line in result.stdout.splitlines():
        found = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+) first (-?\d+)$", line)
        if found:
            results[int(found.group(1))] = tuple(int(n) for n in found.groups()[1:])
        elif line.startswith("SHIFT DONE"):
            done = True
    if not done:
        raise InputError("the shift simulation printed no end line")
    return results


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist that is simulated")
    parser.add_argument("--chains-from", help="DEF or netlist that gives the chain lengths")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    source = args.chains_from or args.netlist
    failures = []
    try:
        masters = read_lef(args.lef)
        traced = trace_chains(source, masters)
        for index, (length, inverted, problem) in enumerate(traced):
            if problem:
                failures.append("chain %d in %s %s" % (index, os.path.basename(source), problem))
        results = {}
        if not failures:
            lengths = [t[0] for t in traced]
            inversions = [t[1] for t in traced]
            binary = build(args.netlist, args.models, args.work, args.threads)
            results = simulate(binary, lengths, inversions, args.work, args.timeout)
    except InputError as error:
        print("FAIL  " + str(error))
        print("scan_shift: FAIL")
        return 1

    print("Chain  Flops  Inverted  Checked  Mismatches  First miss")
    for index, (length, inverted, problem) in enumerate(traced):
        if problem:
            print("%5d  %s" % (index, problem))
            continue
        result = results.get(index)
        if result is None:
            failures.append("chain %d gave no result" % index)
            continue
        simulated, checked, mismatches, first = result
        print("%5d  %5d  %-8s  %7d  %10d  %10s"
              % (index, length, "yes" if inverted else "no", checked, mismatches,
                 first if first >= 0 else "-"))
        if simulated != length:
            failures.append("chain %d was simulated with %d flops, not %d" % (index, simulated, length))
        if checked != CHECKED_BITS:
            failures.append("chain %d checked %d bits, not %d" % (index, checked, CHECKED_BITS))
        if mismatches:
            failures.append("chain %d does not shift: %d of %d bits wrong, first at cycle %d"
                            % (index, mismatches, checked, first))

    for failure in failures:
        print("FAIL  " + failure)
    print("scan_shift: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
