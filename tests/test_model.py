#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py   Self-tests of the vwc reference model
# ------------------------------------------------------------------

import glob
import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import vwc_model as model
from vwc_model import Window, address_of

CASES_DIR = os.path.join(ROOT, "tests", "cases")

# ------------------------------------------------------------------
# Reference functions
# ------------------------------------------------------------------

def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def reference_spans(vwc, tile, line):
    wall_x0, wall_y0 = vwc.tile_origin(tile)
    loaded = [window for window in reversed(vwc.windows)
              if window.shown() and window.crosses(wall_y0 + line)
              and window.overlaps(wall_x0, wall_x0 + model.TILE_WIDTH)][:vwc.slots]
    owners = []
    for x in range(model.TILE_WIDTH):
        hits = [window.index for window in loaded if window.x <= wall_x0 + x < window.x + window.width]
        owners.append(max(hits) if hits else -1)
    runs = []
    for x, owner in enumerate(owners):
        if runs and runs[-1][2] == owner:
            runs[-1][1] += 1
        else:
            runs.append([x, 1, owner])
    return [tuple(run) for run in runs]


def read_text(path):
    with open(path) as handle:
        return handle.read()


def read_case(path):
    words = [int(text, 16) for text in read_text(path).splitlines() if text.strip() and not text.startswith("//")]
    assert words[0] == gen_cases.MAGIC and words[1] == gen_cases.VERSION
    position = 3
    sections = {}
    for tag in (gen_cases.TAG_SETUP, gen_cases.TAG_CHECK):
        assert words[position] & 0xFF000000 == tag
        count = words[position] & 0xFFFFFF
        body = words[position + 1:position + 1 + 2 * count]
        sections[tag] = list(zip(body[0::2], body[1::2]))
        position += 1 + 2 * count

    assert words[position] & 0xFF000000 == gen_cases.TAG_LINES
    records = []
    for _ in range(words[position] & 0xFFFFFF):
        header, crc, count = words[position + 1:position + 4]
        body = words[position + 4:position + 4 + 2 * count]
        entries = [low | high << 32 for low, high in zip(body[0::2], body[1::2])]
        records.append((header >> 16, header & 0xFFFF, crc, entries))
        position += 3 + 2 * count
    assert words[position + 1] == gen_cases.END and position + 2 == len(words)
    return words[2], sections[gen_cases.TAG_SETUP], sections[gen_cases.TAG_CHECK], records


def check_case_file(path):
    slots, setup, check, records = read_case(path)
    vwc = model.Vwc(slots)
    for op, data in setup:
        assert op & gen_cases.READ == 0
        assert not vwc.write(op & 0xFFF, data)

    for tile, line, crc, entries in records:
        spans = vwc.spans(tile, line)
        assert [span.entry() for span in spans] == entries, (path, tile, line)
        assert model.line_crc(vwc.tile_pixels(tile, line)) == crc, (path, tile, line)

    vwc.resolve_frame()
    for op, data in check:
        if op & gen_cases.READ:
            value, error = vwc.read(op & 0xFFF)
            assert not error and value == data, (path, hex(op), hex(value), hex(data))
        else:
            assert not vwc.write(op & 0xFFF, data)


# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

class RegisterTests(unittest.TestCase):
    def test_reset_values(self):
        vwc = model.Vwc()
        expected = {"ID": 0x56574301, "BG_COLOR": 0x00108080, "OUT_H_TOTAL": 1650, "OUT_V_TOTAL": 750,
                    "OUT_V_ACTIVE": 720, "SRC_GEOM1": 0x02D00500, "SRC_STRIDE2": 0xA0, "SRC_STATUS0": 0x10}
        for name, value in expected.items():
            self.assertEqual(vwc.read(address_of(name)), (value, False), name)

    def test_masks_and_access(self):
        vwc = model.Vwc()
        for name, address, access, reset, mask in model.REGISTERS:
            if access == model.RW:
                vwc.write(address, 0xFFFFFFFF)
                self.assertEqual(vwc.read(address)[0], mask, name)
        self.assertEqual(vwc.read(address_of("BEZEL3"))[0], 0x0FFF1FFE)
        self.assertEqual(vwc.read(address_of("SRC_GEOM0"))[0], 0x0FFF0FF8)

        vwc.values["SLOT_OVERFLOW"] = 0x2D
        vwc.write(address_of("SLOT_OVERFLOW"), 0x05)
        self.assertEqual(vwc.read(address_of("SLOT_OVERFLOW"))[0], 0x28)
        vwc.values["RESOLVE_CYCLES"] = 161
        vwc.write(address_of("RESOLVE_CYCLES"), 0x1234)
        self.assertEqual(vwc.read(address_of("RESOLVE_CYCLES"))[0], 0)

        self.assertEqual(vwc.read(address_of("WIN_COMMIT")), (0, False))
        self.assertFalse(vwc.write(address_of("ID"), 0))
        self.assertEqual(vwc.read(address_of("ID"))[0], 0x56574301)
        self.assertEqual(vwc.read(0x03C), (0, True))
        self.assertTrue(vwc.write(0xFFC, 1))

    def test_odd_window_values_read_back_even(self):
        vwc = model.Vwc()
        word0, word1 = Window(7, 1001, 601, 100, 300, 2, 1, 33, 7).words()
        word0 |= 1 << 60 | 1 << 30
        values = [word0 & 0xFFFFFFFF, word0 >> 32, word1 & 0xFFFFFFFF, word1 >> 32]
        for i, value in enumerate(values):
            vwc.write(address_of(f"WIN_DATA{i}"), value)
        vwc.write(address_of("WIN_COMMIT"), 7)
        self.assertEqual(vwc.read(address_of("WIN_DATA0"))[0], values[0])

        vwc.write(address_of("WIN_FETCH"), 7)
        self.assertEqual(vwc.window(7), Window(7, 1000, 600, 100, 300, 2, 1, 32, 7))
        self.assertEqual(vwc.read(address_of("WIN_DATA0"))[0], 600 << 16 | 1000)
        self.assertEqual(vwc.read(address_of("WIN_DATA1"))[0], 0xC12C0064)


# ------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------

class FormatTests(unittest.TestCase):
    def test_timing_codes(self):
        codes = [model.xy_code(vblank, eav) for vblank in (0, 1) for eav in (0, 1)]
        self.assertEqual(codes, [0x80, 0x9D, 0xAB, 0xB6])

    def test_crc(self):
        self.assertEqual(bitwise_crc(b"123456789"), 0xCBF43926)
        pixels = [model.source_pixel(1, x, 77) for x in range(model.TILE_WIDTH)]
        data = b"".join(pixel.to_bytes(2, "little") for pixel in pixels)
        self.assertEqual(model.line_crc(pixels), bitwise_crc(data))

    def test_pattern_range(self):
        for source in range(model.SOURCES):
            for y in range(0, 1080, 7):
                for x in range(0, 1920, 3):
                    pixel = model.source_pixel(source, x, y)
                    self.assertTrue(16 <= pixel >> 8 <= 234 and 16 <= pixel & 0xFF <= 239)

    def test_output_line(self):
        vwc = model.Vwc()
        line = vwc.output_line(0, 10, armed=False)
        self.assertEqual(len(line), 1650)
        self.assertEqual(line[0:4], [0xFFFF, 0, 0, 0x8080])
        self.assertEqual(line[1284:1288], [0xFFFF, 0, 0, 0x9D9D])
        self.assertEqual(set(line[4:1284]), {model.BLANK})
        self.assertEqual(vwc.output_line(0, 720)[3], 0xABAB)
        self.assertEqual(vwc.output_line(0, 10)[4:6], [0x1080, 0x1080])


# ------------------------------------------------------------------
# Resolver and frame store
# ------------------------------------------------------------------

class ResolverTests(unittest.TestCase):
    def test_spans_match_pixel_reference(self):
        for case_function in gen_cases.CASES:
            vwc = model.Vwc()
            for address, data in gen_cases.setup_operations(case_function(vwc.slots)):
                vwc.write(address, data)
            for tile in range(model.TILES):
                for line in (0, 176, 350, 500, 719):
                    spans = [(span.tile_x, span.length, span.window) for span in vwc.spans(tile, line)]
                    self.assertEqual(spans, reference_spans(vwc, tile, line), (case_function.__name__, tile, line))

    def test_memory_path_matches_pattern(self):
        memory_case = gen_cases.bezel_span(model.SLOTS_DEFAULT)
        vwc = model.Vwc()
        for address, data in gen_cases.setup_operations(memory_case):
            vwc.write(address, data)
        vwc.roles[1].cycle(complete=True)
        vwc.roles[1].cycle(start=True)

        def memory(address):
            for source in range(model.SOURCES):
                word = vwc.memory_word(source, vwc.roles[source].read, address)
                if word is not None:
                    return word
            raise AssertionError(f"read outside every frame: {address:#x}")

        for tile, line in ((0, 500), (1, 200), (4, 0), (5, 556)):
            self.assertEqual(vwc.tile_pixels_from_memory(tile, line, memory), vwc.tile_pixels(tile, line))

    def test_buffer_roles(self):
        roles = model.BufferRoles()
        self.assertEqual(roles.status(), 0x10)
        roles.cycle(complete=True)
        roles.cycle(start=True)
        roles.cycle(complete=True)
        self.assertEqual((roles.read, roles.newest, roles.write), (1, 2, 0))

        # completion and frame start in one cycle
        roles.read, roles.newest, roles.write = 0, 1, 2
        roles.cycle(complete=True, start=True)
        self.assertEqual((roles.read, roles.newest, roles.write), (1, 2, 0))

        generator = random.Random(5)
        for _ in range(2000):
            roles.cycle(complete=generator.random() < 0.4, start=generator.random() < 0.4)

    def test_abandoned_frames(self):
        sequencer = model.SourceSequencer()
        self.assertFalse(sequencer.marker(vblank=False, loss=False))
        self.assertFalse(sequencer.marker(vblank=True, loss=False))
        self.assertEqual(sequencer.state, sequencer.SYNC)

        sequencer.marker(vblank=False, loss=False)
        self.assertEqual(sequencer.state, sequencer.ACTIVE)
        sequencer.marker(vblank=False, loss=True)
        self.assertFalse(sequencer.marker(vblank=True, loss=False))
        self.assertEqual(sequencer.roles.status(), 0x10)

        sequencer.marker(vblank=False, loss=False)
        sequencer.clear()
        sequencer.marker(vblank=False, loss=False)
        self.assertEqual(sequencer.state, sequencer.SYNC)

        sequencer.marker(vblank=True, loss=False)
        for _ in range(3):
            sequencer.marker(vblank=False, loss=False)
        self.assertTrue(sequencer.marker(vblank=True, loss=False, frame_start=True))
        self.assertEqual(sequencer.line, 2)
        self.assertEqual(sequencer.roles.status(), 0x0001_0000 | 0x40 | 2 << 4 | 1 << 2)

    def test_budget(self):
        budget = model.throughput_budget()
        shares = [round(float(row[3]) * 100, 1) for row in budget["rows"]]
        self.assertEqual(shares, [18.2, 32.4, 1.6])
        self.assertEqual(round(float(budget["occupancy"]) * 100, 1), 52.2)
        self.assertTrue(budget["within_cap"])


# ------------------------------------------------------------------
# Committed vectors
# ------------------------------------------------------------------

class VectorTests(unittest.TestCase):
    def test_case_files(self):
        paths = sorted(glob.glob(os.path.join(CASES_DIR, "*.hex")))
        names = [function.__name__ + ".hex" for function in gen_cases.CASES]
        self.assertEqual([os.path.basename(path) for path in paths], sorted(names))
        for path in paths:
            self.assertTrue(read_text(path).startswith(gen_cases.HEADER + "\n"))
            check_case_file(path)

    def test_altered_span_is_detected(self):
        path = os.path.join(CASES_DIR, "max_spans.hex")
        lines = read_text(path).splitlines()
        marker = lines.index("// tile 2 line 0")
        lines[marker + 4] = f"{int(lines[marker + 4], 16) ^ 1 << 15:08x}"
        with tempfile.TemporaryDirectory() as folder:
            altered = os.path.join(folder, "max_spans.hex")
            with open(altered, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            with self.assertRaises(AssertionError):
                check_case_file(altered)

if __name__ == "__main__":
    unittest.main(verbosity=2)
