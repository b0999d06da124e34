#!/usr/bin/env python3
# ------------------------------------------------------------------
# vwc_model.py   Reference model of the vwc compositor
# ------------------------------------------------------------------

import sys
import zlib
from dataclasses import dataclass
from fractions import Fraction

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

TILES            = 6
TILE_COLUMNS     = 3
SOURCES          = 3
BUFFERS          = 3
WINDOWS          = 128
TILE_WIDTH       = 1280
TILE_HEIGHT      = 720
PAIRS_PER_LINE   = TILE_WIDTH // 2
GROUP_PIXELS     = 8
GROUPS_PER_LINE  = TILE_WIDTH // GROUP_PIXELS
STARTS_PER_GROUP = 4
PIXELS_PER_WORD  = 8
QUEUE_REGION     = 42
SLOTS_DEFAULT    = 20
SLOTS_MIN        = 6
SLOTS_MAX        = 20
BLANK            = 0x1080


def max_spans(slots):
    return 2 * slots + 1


# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

RW, RO, RW1C, RO_CLEAR, WO = "RW", "RO", "RW1C", "RO, write clears", "WO"

REGISTERS = [
    # name               address  access     reset        mask
    ("ID",               0x000,   RO,        0x56574301,  0xFFFFFFFF),
    ("STATUS",           0x004,   RO,        0x00000000,  0x00000003),
    ("SLOT_OVERFLOW",    0x008,   RW1C,      0x00000000,  0x0000003F),
    ("RESOLVE_CYCLES",   0x00C,   RO_CLEAR,  0x00000000,  0x0000FFFF),
    ("BG_COLOR",         0x010,   RW,        0x00108080,  0x00FFFFFF),
    ("OUT_H_TOTAL",      0x014,   RW,        1650,        0x00000FFF),
    ("OUT_V_TOTAL",      0x018,   RW,        750,         0x000007FF),
    ("OUT_V_ACTIVE",     0x01C,   RW,        720,         0x000007FF),
]
REGISTERS += [(f"BEZEL{t}", 0x040 + 4 * t, RW, 0, 0x0FFF1FFE) for t in range(TILES)]
REGISTERS += [(f"SRC_BASE{s}_{b}", 0x080 + 16 * s + 4 * b, RW, 0, 0x0FFFFFFF)
              for s in range(SOURCES) for b in range(BUFFERS)]
REGISTERS += [(f"SRC_GEOM{s}", 0x0C0 + 4 * s, RW, 0x02D00500, 0x0FFF0FF8) for s in range(SOURCES)]
REGISTERS += [(f"SRC_STRIDE{s}", 0x0D0 + 4 * s, RW, 0x000000A0, 0x0000FFFF) for s in range(SOURCES)]
REGISTERS += [(f"SRC_STATUS{s}", 0x0E0 + 4 * s, RO, 0x00000010, 0xFFFF007F) for s in range(SOURCES)]
REGISTERS += [(f"WIN_DATA{i}", 0x100 + 4 * i, RW, 0, 0xFFFFFFFF) for i in range(4)]
REGISTERS += [
    ("WIN_COMMIT",       0x110,   WO,        0x00000000,  0x0000007F),
    ("WIN_FETCH",        0x114,   WO,        0x00000000,  0x0000007F),
]
REGISTERS += [(f"UNDERRUNS{t}", 0x120 + 4 * t, RO, 0, 0x0000FFFF) for t in range(TILES)]

REGISTER_BY_NAME    = {entry[0]: entry for entry in REGISTERS}
REGISTER_BY_ADDRESS = {entry[1]: entry for entry in REGISTERS}


def address_of(name):
    return REGISTER_BY_NAME[name][1]


# ------------------------------------------------------------------
# Window words
# ------------------------------------------------------------------

# field      word  low  bits  bit 0 reads 0
WINDOW_FIELDS = {
    "x":       (0,  0,   13,  True),
    "width":   (0,  16,  13,  True),
    "y":       (0,  32,  12,  False),
    "height":  (0,  48,  12,  False),
    "source":  (0,  61,  2,   False),
    "enable":  (0,  63,  1,   False),
    "crop_x":  (1,  0,   12,  True),
    "crop_y":  (1,  16,  12,  False),
}


def _window_masks():
    masks = [0, 0]
    for word, low, bits, even in WINDOW_FIELDS.values():
        field = ((1 << bits) - 1) & ~(1 if even else 0)
        masks[word] |= field << low
    return masks


WINDOW_WORD_MASKS = _window_masks()
SOURCE_NONE       = 3


@dataclass(frozen=True)
class Window:
    index:  int
    x:      int = 0
    width:  int = 0
    y:      int = 0
    height: int = 0
    source: int = 0
    enable: int = 0
    crop_x: int = 0
    crop_y: int = 0

    @classmethod
    def from_words(cls, index, word0, word1):
        words = (word0, word1)
        values = {}
        for name, (word, low, bits, _) in WINDOW_FIELDS.items():
            values[name] = (words[word] >> low) & ((1 << bits) - 1)
        return cls(index, **values)

    def words(self):
        words = [0, 0]
        for name, (word, low, bits, _) in WINDOW_FIELDS.items():
            value = getattr(self, name)
            assert 0 <= value < (1 << bits), (name, value)
            words[word] |= value << low
        return words[0], words[1]

    def shown(self):
        return self.enable == 1 and self.source != SOURCE_NONE and self.width > 0 and self.height > 0

    def crosses(self, wall_y):
        return self.y <= wall_y < self.y + self.height

    def overlaps(self, wall_x0, wall_x1):
        return self.x < wall_x1 and self.x + self.width > wall_x0


# ------------------------------------------------------------------
# Source pattern and frame store layout
# ------------------------------------------------------------------

def source_pixel(source, x, y):
    luma = 16 + (3 * x + 5 * y + 40 * source) % 219
    chroma = 16 + (11 * (x >> 1) + 3 * y + 64 * source + 128 * (x & 1)) % 224
    return luma << 8 | chroma


def stored_pixel(pixel):
    # Y = FF is reserved for markers in the input FIFO, so capture stores FE.
    if pixel >> 8 == 0xFF:
        return 0xFE00 | (pixel & 0xFF)
    return pixel


def pack_word(pixels):
    assert len(pixels) == PIXELS_PER_WORD
    word = 0
    for lane, pixel in enumerate(pixels):
        word |= (pixel & 0xFFFF) << (16 * lane)
    return word


def unpack_word(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(PIXELS_PER_WORD)]


def line_crc(pixels):
    data = b"".join((pixel & 0xFFFF).to_bytes(2, "little") for pixel in pixels)
    return zlib.crc32(data) & 0xFFFFFFFF


# ------------------------------------------------------------------
# Spans and fetch entries
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Span:
    tile_x:   int
    length:   int
    window:   int = -1
    source:   int = 0
    src_x:    int = 0
    src_line: int = 0

    @property
    def background(self):
        return self.window < 0

    def entry(self):
        assert self.tile_x < 2048 and self.length < 2048
        assert self.src_x < 4096 and self.src_line < 4096
        background = 1 if self.background else 0
        return (background
                | self.source << 1
                | self.tile_x << 3
                | self.length << 14
                | self.src_x << 25
                | self.src_line << 37)


@dataclass(frozen=True)
class FetchEntry:
    address:    int
    first_pair: int
    pair_count: int
    background: bool


def fetch_entries(span, base, stride):
    entries = []
    if span.background:
        for first in range(0, span.length // 2, 4):
            count = min(4, span.length // 2 - first)
            entries.append(FetchEntry(-1, 0, count, True))
        return entries

    last_x = span.src_x + span.length - 1
    for word in range(span.src_x // PIXELS_PER_WORD, last_x // PIXELS_PER_WORD + 1):
        first = max(span.src_x, word * PIXELS_PER_WORD)
        last = min(last_x, word * PIXELS_PER_WORD + PIXELS_PER_WORD - 1)
        address = base + span.src_line * stride + word
        entries.append(FetchEntry(address, (first % PIXELS_PER_WORD) // 2, (last - first + 1) // 2, False))
    return entries


def span_starts_per_group(spans):
    counts = [0] * GROUPS_PER_LINE
    for span in spans:
        counts[span.tile_x // GROUP_PIXELS] += 1
    return counts


# ------------------------------------------------------------------
# Buffer roles and frame store sequencing
# ------------------------------------------------------------------

class BufferRoles:
    def __init__(self):
        self.reset()

    def reset(self):
        self.read = 0
        self.newest = 0
        self.valid = False
        self.write = 1
        self.frames = 0

    def frame_start(self):
        if self.valid:
            self.read = self.newest

    def frame_complete(self):
        self.newest = self.write
        self.valid = True
        self.write = min({0, 1, 2} - {self.read, self.newest})
        self.frames = (self.frames + 1) & 0xFFFF

    def cycle(self, complete=False, start=False):
        # Reader first, so a completion in the same cycle never hands the
        # writer the buffer that the tiles have just moved to.
        if start:
            self.frame_start()
        if complete:
            self.frame_complete()
        assert self.write != self.read

    def status(self):
        return (self.read
                | self.newest << 2
                | self.write << 4
                | int(self.valid) << 6
                | self.frames << 16)


class SourceSequencer:
    SYNC, ACTIVE = "SYNC", "ACTIVE"

    def __init__(self, roles=None):
        self.roles = roles if roles is not None else BufferRoles()
        self.clear()

    def clear(self):
        self.state = self.SYNC
        self.clean_blanking = False
        self.line = 0

    def marker(self, vblank, loss, frame_start=False):
        complete = False
        if loss:
            self.state = self.SYNC
        elif not vblank:
            if self.state == self.ACTIVE:
                self.line += 1
            elif self.clean_blanking:
                self.state = self.ACTIVE
                self.line = 0
        elif self.state == self.ACTIVE:
            complete = True
            self.state = self.SYNC

        self.clean_blanking = vblank and not loss
        self.roles.cycle(complete=complete, start=frame_start)
        return complete


# ------------------------------------------------------------------
# Output timing
# ------------------------------------------------------------------

def xy_code(vblank, eav):
    v, h = int(vblank), int(eav)
    return 0x80 | v << 5 | h << 4 | (v ^ h) << 3 | h << 2 | v << 1 | (v ^ h)


def timing_reference(vblank, eav):
    code = xy_code(vblank, eav)
    return [0xFFFF, 0x0000, 0x0000, code << 8 | code]


def output_events(v_total, v_active):
    return {"after_reset_line": v_active,
            "frame_start_line": v_active,
            "line0_start_line": v_total - 2}


# ------------------------------------------------------------------
# Compositor
# ------------------------------------------------------------------

class Vwc:
    def __init__(self, slots=SLOTS_DEFAULT):
        assert SLOTS_MIN <= slots <= SLOTS_MAX
        self.slots = slots
        self.reset()

    def reset(self):
        self.values = {entry[0]: entry[3] for entry in REGISTERS}
        self.window_list = [(0, 0)] * WINDOWS
        self.windows = [Window(index) for index in range(WINDOWS)]
        self.roles = [BufferRoles() for _ in range(SOURCES)]
        self.vblank = False
        self.list_busy = False

    # register access

    def read(self, address):
        entry = REGISTER_BY_ADDRESS.get(address)
        if entry is None:
            return 0, True
        name, _, access, _, mask = entry
        if access == WO:
            return 0, False
        if name == "STATUS":
            return int(self.vblank) | int(self.list_busy) << 1, False
        if name.startswith("SRC_STATUS"):
            return self.roles[int(name[-1])].status(), False
        return self.values[name] & mask, False

    def write(self, address, data):
        entry = REGISTER_BY_ADDRESS.get(address)
        if entry is None:
            return True
        name, _, access, _, mask = entry
        data &= 0xFFFFFFFF
        if access == RW:
            self.values[name] = data & mask
        elif access == RW1C:
            self.values[name] &= ~data & mask
        elif access == RO_CLEAR:
            self.values[name] = 0
        elif name == "WIN_COMMIT":
            self.commit(data & mask)
        elif name == "WIN_FETCH":
            self.fetch(data & mask)
        return False

    def holding(self):
        data = [self.values[f"WIN_DATA{i}"] for i in range(4)]
        return data[0] | data[1] << 32, data[2] | data[3] << 32

    def commit(self, index):
        word0, word1 = self.holding()
        self.window_list[index] = (word0 & WINDOW_WORD_MASKS[0], word1 & WINDOW_WORD_MASKS[1])
        self.windows[index] = Window.from_words(index, *self.window_list[index])

    def fetch(self, index):
        word0, word1 = self.window_list[index]
        self.values["WIN_DATA0"] = word0 & 0xFFFFFFFF
        self.values["WIN_DATA1"] = word0 >> 32
        self.values["WIN_DATA2"] = word1 & 0xFFFFFFFF
        self.values["WIN_DATA3"] = word1 >> 32

    def window(self, index):
        return self.windows[index]

    # configuration fields

    def bg_color(self):
        value = self.values["BG_COLOR"]
        return value >> 16 & 0xFF, value >> 8 & 0xFF, value & 0xFF

    def bezel(self, tile):
        value = self.values[f"BEZEL{tile}"]
        return value & 0x1FFF, value >> 16 & 0xFFF

    def src_base(self, source, buffer):
        return self.values[f"SRC_BASE{source}_{buffer}"]

    def src_size(self, source):
        value = self.values[f"SRC_GEOM{source}"]
        return value & 0xFFF, value >> 16 & 0xFFF

    def src_stride(self, source):
        return self.values[f"SRC_STRIDE{source}"]

    def out_timing(self):
        return (self.values["OUT_H_TOTAL"], self.values["OUT_V_TOTAL"], self.values["OUT_V_ACTIVE"])

    # tile geometry

    def tile_origin(self, tile):
        bezel_x, bezel_y = self.bezel(tile)
        column, row = tile % TILE_COLUMNS, tile // TILE_COLUMNS
        return TILE_WIDTH * column + bezel_x, TILE_HEIGHT * row + bezel_y

    # slot loading

    def load_slots(self, tile, line):
        wall_x0, wall_y0 = self.tile_origin(tile)
        wall_y = wall_y0 + line
        slots = []
        overflow = False
        for index in range(WINDOWS - 1, -1, -1):
            window = self.window(index)
            if not window.shown() or not window.crosses(wall_y):
                continue
            if not window.overlaps(wall_x0, wall_x0 + TILE_WIDTH):
                continue
            if len(slots) < self.slots:
                slots.append(window)
            else:
                overflow = True
        return slots, overflow

    def resolve_pass(self, line):
        overflow = 0
        for tile in range(TILES):
            if self.load_slots(tile, line)[1]:
                overflow |= 1 << tile
        self.values["SLOT_OVERFLOW"] |= overflow
        self.values["RESOLVE_CYCLES"] = max(self.values["RESOLVE_CYCLES"], GROUPS_PER_LINE)
        return overflow

    def resolve_frame(self):
        for line in range(self.values["OUT_V_ACTIVE"]):
            self.resolve_pass(line)

    # span generation

    def pair_owners(self, tile, line):
        wall_x0, _ = self.tile_origin(tile)
        slots, _ = self.load_slots(tile, line)
        owners = []
        for pair in range(PAIRS_PER_LINE):
            wall_x = wall_x0 + 2 * pair
            owner = None
            for window in slots:
                if window.x <= wall_x < window.x + window.width:
                    owner = window
                    break
            owners.append(owner)
        return owners

    def spans(self, tile, line):
        wall_x0, wall_y0 = self.tile_origin(tile)
        owners = self.pair_owners(tile, line)
        spans = []
        start = 0
        for pair in range(1, PAIRS_PER_LINE + 1):
            if pair < PAIRS_PER_LINE and owners[pair] is owners[start]:
                continue
            spans.append(self._span(owners[start], 2 * start, 2 * (pair - start), wall_x0, wall_y0 + line))
            start = pair

        assert len(spans) <= max_spans(self.slots)
        assert max(span_starts_per_group(spans)) <= STARTS_PER_GROUP
        return spans

    @staticmethod
    def _span(window, tile_x, length, wall_x0, wall_y):
        if window is None:
            return Span(tile_x, length)
        src_x = wall_x0 + tile_x - window.x + window.crop_x
        src_line = wall_y - window.y + window.crop_y
        return Span(tile_x, length, window.index, window.source, src_x, src_line)

    # expected pixels

    def background_pair(self):
        luma, blue, red = self.bg_color()
        return luma << 8 | blue, luma << 8 | red

    def span_pixels(self, span):
        if span.background:
            even, odd = self.background_pair()
            return [odd if (span.tile_x + i) & 1 else even for i in range(span.length)]
        return [stored_pixel(source_pixel(span.source, span.src_x + i, span.src_line))
                for i in range(span.length)]

    def tile_pixels(self, tile, line):
        pixels = []
        for span in self.spans(tile, line):
            pixels += self.span_pixels(span)
        assert len(pixels) == TILE_WIDTH
        return pixels

    def memory_word(self, source, buffer, address):
        width, height = self.src_size(source)
        stride = self.src_stride(source)
        offset = address - self.src_base(source, buffer)
        line, word = divmod(offset, stride)
        if offset < 0 or line >= height or word * PIXELS_PER_WORD >= width:
            return None
        first = word * PIXELS_PER_WORD
        return pack_word([stored_pixel(source_pixel(source, first + lane, line))
                          for lane in range(PIXELS_PER_WORD)])

    def tile_pixels_from_memory(self, tile, line, memory):
        even, odd = self.background_pair()
        pixels = []
        for span in self.spans(tile, line):
            base = self.src_base(span.source, self.roles[span.source].read)
            for entry in fetch_entries(span, base, self.src_stride(span.source)):
                if entry.background:
                    pixels += [even, odd] * entry.pair_count
                    continue
                lanes = unpack_word(memory(entry.address))
                first = 2 * entry.first_pair
                pixels += lanes[first:first + 2 * entry.pair_count]
        return pixels

    # output lines

    def output_line(self, tile, line, armed=True):
        h_total, _, v_active = self.out_timing()
        vblank = line >= v_active
        if vblank or not armed:
            active = [BLANK] * TILE_WIDTH
        else:
            active = self.tile_pixels(tile, line)
        words = timing_reference(vblank, False) + active + timing_reference(vblank, True)
        return words + [BLANK] * (h_total - len(words))


# ------------------------------------------------------------------
# Throughput budget
# ------------------------------------------------------------------

CORE_HZ       = Fraction(400_000_000, 3)
PIXEL_HZ      = 74_250_000
OUT_H_TOTAL   = 1650
SRC_H_TOTAL   = 2200
SRC_WIDTH     = 1920
OCCUPANCY_CAP = Fraction(55, 100)
FIFO_PIXELS   = 1024


def core_cycles(pixel_clocks):
    return Fraction(pixel_clocks) * CORE_HZ / PIXEL_HZ


def throughput_budget(sources=SOURCES, tiles=TILES, fragments=4):
    out_line = core_cycles(OUT_H_TOTAL)
    src_line = core_cycles(SRC_H_TOTAL)
    write_words = sources * SRC_WIDTH // PIXELS_PER_WORD
    read_words = tiles * TILE_WIDTH // PIXELS_PER_WORD

    # An unaligned fragment costs at most one extra word at each end.
    end_words = tiles * 2 * fragments

    rows = [
        ("writes",            write_words, src_line, Fraction(write_words) / src_line),
        ("reads, aligned",    read_words,  out_line, Fraction(read_words) / out_line),
        ("reads, span ends",  end_words,   out_line, Fraction(end_words) / out_line),
    ]
    total = sum(row[3] for row in rows)
    lane_busy = Fraction(TILE_WIDTH // 2) / out_line
    return {
        "rows":              rows,
        "occupancy":         total,
        "within_cap":        total <= OCCUPANCY_CAP,
        "out_line_cycles":   out_line,
        "src_line_cycles":   src_line,
        "list_pass_cycles":  WINDOWS * 2 * 2,
        "resolve_cycles":    GROUPS_PER_LINE,
        "lane_busy":         lane_busy,
        "fifo_cover_us":     Fraction(FIFO_PIXELS * 1_000_000, PIXEL_HZ),
    }


def print_budget(out=sys.stdout):
    budget = throughput_budget()
    print(f"{'traffic':<20}{'words':>8}{'cycles':>10}{'share %':>10}", file=out)
    for name, words, cycles, share in budget["rows"]:
        print(f"{name:<20}{words:>8}{float(cycles):>10.1f}{float(share) * 100:>10.2f}", file=out)
    print(f"{'total':<20}{'':>8}{'':>10}{float(budget['occupancy']) * 100:>10.2f}", file=out)
    print(f"output line          {float(budget['out_line_cycles']):.1f} core cycles", file=out)
    print(f"list pass            {budget['list_pass_cycles']} core cycles", file=out)
    print(f"resolver line        {budget['resolve_cycles']} core cycles", file=out)
    print(f"aligner lane busy    {float(budget['lane_busy']) * 100:.1f} %", file=out)
    print(f"output FIFO cover    {float(budget['fifo_cover_us']):.1f} us", file=out)
    return budget


if __name__ == "__main__":
    result = print_budget()
    sys.exit(0 if result["within_cap"] else 1)
