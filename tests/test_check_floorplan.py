#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_check_floorplan.py   Floorplan check on good and altered layouts
# ------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
CONFIG = os.path.join(ROOT, "flow", "config.mk")
PLACED_DEF = os.environ.get(
    "PLACED_DEF", os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", "vwc", "base", "3_place.def"))


def run_check(def_file):
    result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--config", CONFIG],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def altered(edit):
    """Copy of the placed DEF with one COMPONENTS line changed by edit."""
    handle = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
    done = False
    section = False
    with open(PLACED_DEF) as source, handle:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section and not done:
                changed = edit(line)
                if changed != line:
                    line = changed
                    done = True
            handle.write(line)
    if not done:
        os.unlink(handle.name)
        raise AssertionError("the edit matched no component")
    return handle.name


class CheckFloorplan(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        if not os.path.exists(PLACED_DEF):
            raise AssertionError("placed DEF %s is missing; run the flow through placement" % PLACED_DEF)

    def expect_failure(self, edit, message):
        path = altered(edit)
        try:
            status, output = run_check(path)
        finally:
            os.unlink(path)
        self.assertEqual(status, 1, output)
        self.assertRegex(output, message)

    def test_placed_design_passes(self):
        status, output = run_check(PLACED_DEF)
        self.assertEqual(status, 0, output)

    def test_flipped_macro_fails(self):
        def flip(line):
            if "- u_out_fifo2.u_ram.u_macro " in line:
                return re.sub(r"\) N ", ") FS ", line)
            return line
        self.expect_failure(flip, r"u_out_fifo2 has orientation FS")

    def test_moved_macro_fails(self):
        def move(line):
            if "- u_in_fifo1.u_ram.u_macro " in line:
                return re.sub(r"\( (\d+) (\d+) \)", lambda m: "( %d %s )" % (int(m.group(1)) + 30000, m.group(2)), line)
            return line
        self.expect_failure(move, r"u_in_fifo1 is 30\.00 um from the core's west edge")

    def test_cell_in_halo_fails(self):
        def intrude(line):
            if re.match(r"\s*- \S+ sg13g2_\w+ \+ PLACED", line) and "fill" not in line:
                return re.sub(r"\( -?\d+ -?\d+ \) \w+", "( 2600000 200000 ) N", line)
            return line
        self.expect_failure(intrude, r"cells inside the keep-out of u_out_fifo0")


if __name__ == "__main__":
    unittest.main()
