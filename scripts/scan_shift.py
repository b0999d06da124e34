#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py   Shift simulation through every scan chain
# ------------------------------------------------------------------
"""Simulate scan shift on a netlist and check every chain's output."""

import argparse
import os
import re
import shlex
import signal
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

def write_arguments(netlist, models, lengths, inverted, work):
    """File of sources and plusargs that the simulator is given by -f."""
    os.makedirs(work, exist_ok=True)
    lines = [os.path.abspath(path) for path in models + [netlist, BENCH]]
    lines += ["+chain_length_%d=%d" % (index, length) for index, length in enumerate(lengths)]
    lines += ["+chain_inverted_%d" % index for index, flag in enumerate(inverted) if flag]
    path = os.path.join(work, "shift.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(command, arguments, work, timeout):
    log_path = os.path.join(work, "sim.log")
    try:
        process = subprocess.Popen(command + ["-f", arguments], stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                   text=True, start_new_session=True)
    except OSError as error:
        raise InputError("the simulator did not start: %s" % error)

    # The whole process group is ended on a time-out, so that no worker
    # of the simulator is left running.
    timed_out = False
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        timed_out = True
    with open(log_path, "w") as log:
        log.write(stdout + stderr)
    if timed_out:
        raise InputError("the shift simulation ran past %d s, see %s" % (timeout, log_path))
    if process.returncode != 0:
        raise InputError("the shift simulation exited with %d, see %s: %s"
                         % (process.returncode, log_path, (stdout + stderr).strip()[-300:]))

    results = {}
    cycles = None
    for line in stdout.splitlines():
        line = line.strip()
        if line.startswith("CHAIN"):
            found = re.fullmatch(r"CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", line)
            if found is None:
                raise InputError("the shift simulation printed '%s', which cannot be read" % line)
            index = int(found.group(1))
            if index in results:
                raise InputError("the shift simulation reported chain %d twice" % index)
            results[index] = tuple(int(n) for n in found.groups()[1:])
        elif line.startswith("SHIFT DONE"):
            found = re.fullmatch(r"SHIFT DONE cycles (\d+)", line)
            if found is None:
                raise InputError("the shift simulation printed '%s', which cannot be read" % line)
            cycles = int(found.group(1))
    if cycles is None:
        raise InputError("the shift simulation printed no end line, see %s" % log_path)
    return results, cycles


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
    parser.add_argument("--threads", type=int, default=4, help="replaces @THREADS@ in the command")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="simulator command after --, default $SCAN_SIM; it is given -f with the "
                             "sources and plusargs")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    command = command or shlex.split(os.environ.get("SCAN_SIM", ""))
    command = [word.replace("@THREADS@", str(args.threads)) for word in command]

    source = args.chains_from or args.netlist
    failures = []
    try:
        if not command:
            raise InputError("no simulator command given, after -- or in SCAN_SIM")
        masters = read_lef(args.lef)
        traced = trace_chains(source, masters)
        for index, (length, inverted, problem) in enumerate(traced):
            if problem:
                failures.append("chain %d in %s %s" % (index, os.path.basename(source), problem))
        results = {}
        if not failures:
            lengths = [t[0] for t in traced]
            inversions = [t[1] for t in traced]
            arguments = write_arguments(args.netlist, args.models, lengths, inversions, args.work)
            results, cycles = simulate(command, arguments, args.work, args.timeout)
            expected = max(lengths) + CHECKED_BITS + 1
            if cycles != expected:
                failures.append("the bench shifted %d cycles, not %d" % (cycles, expected))
    except InputError as error:
        print("FAIL  " + str(error))
        print("scan_shift: FAIL")
        return 1

    print("Chain  Flops  Inverted  Checked  Mismatches  First miss")
    for index, (length, inverted, problem) in enumerate(traced):
        if problem:
            print("%5d  %s" % (index, problem))
            continue
        result = results.pop(index, None)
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

    for index in sorted(results):
        failures.append("the shift simulation reported chain %d, which the netlist does not have" % index)

    for failure in failures:
        print("FAIL  " + failure)
    print("scan_shift: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
