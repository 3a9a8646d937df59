"""Writes the test cases in tests/cases from the reference model."""

from __future__ import annotations

import pathlib
import random
import re
import sys

from model.bowline import (ALIAS_ENTRIES, DEPTH, KIND_GAP, KIND_LINE, KIND_WIDTH, LIMIT_CAP, REACH, WIDTH,
                           Case, Checker, ImageLine, RightOutcome, Settings, check, decode, defect_record,
                           write_case)

CASE_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
LINE_PITCH = 1150
COPPER = re.compile(rb"\x01+")


class Canvas:
    """A binary image of whole camera lines, drawn with simple shapes."""

    def __init__(self, height: int) -> None:
        self.rows = [bytearray(WIDTH) for _ in range(height)]
        self.frames = {0}
        self.short = set()
        self.listed: dict[int, list[tuple[int, int]]] = {}

    @property
    def height(self) -> int:
        return len(self.rows)

    def fill(self, x0: int, x1: int, y0: int, y1: int | None = None, value: int = 1) -> None:
        y1 = y0 if y1 is None else y1
        x0 = max(x0, 0)
        x1 = min(x1, WIDTH - 1)
        if x0 > x1:
            return
        for y in range(max(y0, 0), min(y1, self.height - 1) + 1):
            self.rows[y][x0:x1 + 1] = bytes([value]) * (x1 - x0 + 1)

    def erase(self, x0: int, x1: int, y0: int, y1: int | None = None) -> None:
        self.fill(x0, x1, y0, y1, value=0)

    def diagonal(self, x: int, y: int, length: int, lines: int, step: int = 1) -> None:
        for n in range(lines):
            left = x + step * n
            self.fill(left, left + length - 1, y + n)

    def ellipse(self, cx: int, cy: int, rx: int, ry: int) -> None:
        for dy in range(-ry, ry + 1):
            half = int(rx * (1 - (dy / (ry + 0.5)) ** 2) ** 0.5)
            self.fill(cx - half, cx + half, cy + dy)

    def set_runs(self, y: int, runs: list[tuple[int, int]]) -> None:
        """Gives line y exactly these runs, bypassing the raster (used for dense patterns)."""
        self.listed[y] = list(runs)

    def runs(self, y: int) -> list[tuple[int, int]]:
        if y in self.listed:
            return self.listed[y]
        return [(match.start(), match.end() - 1) for match in COPPER.finditer(bytes(self.rows[y]))]

    def image(self) -> list[ImageLine]:
        return [ImageLine(self.runs(y), frame=y in self.frames, short=y in self.short)
                for y in range(self.height)]


def make_case(canvas: Canvas, gap_sq: int, width_sq: int, label_start: int = 0,
              pitch: int = LINE_PITCH) -> Case:
    settings = Settings(gap_sq, width_sq, label_start, pitch)
    lines = canvas.image()
    expected = [record for group in check(lines, settings) for record in group]
    return Case(settings, lines, expected)


# Random boards

def vertical_bus(canvas, rng, x, top, bottom, defects):
    count = rng.randint(1, 5)
    for n in range(count):
        width = rng.randint(6, 12)
        canvas.fill(x, x + width - 1, top, bottom)
        if rng.random() < defects:
            nick_line = rng.randint(top, bottom)
            depth = rng.randint(width - 4, width - 2)
            canvas.erase(x, x + depth - 1, nick_line, nick_line + rng.randint(0, 2))
        x += width + rng.randint(7, 14)
        if rng.random() < defects:
            spur = rng.randint(top, bottom)
            canvas.fill(x - rng.randint(2, 5), x - 1, spur)
    return x


def horizontal_trace(canvas, rng, x, top, defects):
    length = rng.randint(80, 400)
    thickness = rng.randint(5, 8)
    if rng.random() < defects:
        thickness = rng.randint(1, 4)
    canvas.fill(x, x + length - 1, top, top + thickness - 1)
    if rng.random() < defects:
        dot = rng.randint(x, x + length - 8)
        gap_lines = rng.randint(1, 5)
        canvas.fill(dot, dot + rng.randint(0, 6), top - gap_lines - 1)
    return x + length


def diagonal_bus(canvas, rng, x, top, bottom, defects):
    step = rng.choice((1, -1))
    count = rng.randint(1, 3)
    lines = bottom - top + 1
    origin = x if step > 0 else x + lines
    for n in range(count):
        length = rng.randint(8, 12)
        if rng.random() < defects:
            length = rng.randint(3, 7)
        canvas.diagonal(origin, top, length, lines, step)
        origin += length + rng.randint(10, 16)
    return max(origin, x + lines) + 20


def blob(canvas, rng, x, top, bottom, defects):
    rx = rng.randint(8, 30)
    ry = rng.randint(3, 10)
    cy = rng.randint(top + ry, max(top + ry, bottom - ry))
    canvas.ellipse(x + rx, cy, rx, ry)
    if rng.random() < defects:
        hole = x + rx + rng.randint(-rx // 2, rx // 2)
        canvas.erase(hole, hole + rng.randint(0, 2), cy, cy + rng.randint(0, 1))
    if rng.random() < defects:
        canvas.fill(x + 2 * rx + rng.randint(3, 6), x + 2 * rx + rng.randint(7, 12),
                    cy - 1, cy + 1)
    return x + 2 * rx + 14


def fork(canvas, rng, x, top, bottom, defects):
    fingers = rng.choice((2, 2, 3))
    width = rng.randint(6, 10)
    slot = rng.randint(6, 14)
    if rng.random() < defects:
        slot = rng.randint(2, 5)
    bar = rng.randint(top + 2, max(top + 2, bottom - 4))
    thickness = rng.randint(5, 7)
    above, below = rng.choice(((True, False), (False, True), (True, True)))
    pitch = width + slot
    for n in range(fingers):
        left = x + pitch * n
        if above:
            canvas.fill(left, left + width - 1, top, bar - 1)
        if below:
            canvas.fill(left, left + width - 1, bar + thickness, bottom)
    canvas.fill(x, x + pitch * fingers - slot - 1, bar, bar + thickness - 1)
    return x + pitch * fingers


def random_board(rng: random.Random, height: int, defects: float) -> Canvas:
    canvas = Canvas(height)
    x = rng.randint(20, 200)
    while x < WIDTH - 1000:
        top = rng.randint(0, height // 3)
        bottom = rng.randint(2 * height // 3, height - 1)
        shape = rng.choice((vertical_bus, vertical_bus, horizontal_trace, diagonal_bus, blob, blob, fork))
        if shape is horizontal_trace:
            x = horizontal_trace(canvas, rng, x, rng.randint(2, height - 9), defects)
        else:
            x = shape(canvas, rng, x, top, bottom, defects)
        x += rng.randint(40, 400)
    return canvas


# Cases

def peak_case() -> Case:
    canvas = Canvas(24)
    for y in range(canvas.height):
        shift = 15 - abs(15 - y % 30)
        canvas.set_runs(y, [(shift + 32 * j, shift + 32 * j + 15) for j in range(512)])
    return make_case(canvas, gap_sq=400, width_sq=100)


def random_case() -> Case:
    canvas = random_board(random.Random(4101), 40, defects=0.3)
    canvas.frames = {2}
    return make_case(canvas, gap_sq=36, width_sq=25)


def shapes_case() -> Case:
    canvas = Canvas(42)

    # U and inverted U with a 3 px slot
    canvas.fill(200, 207, 2, 12)
    canvas.fill(211, 218, 2, 12)
    canvas.fill(200, 218, 13, 15)
    canvas.fill(400, 418, 2, 4)
    canvas.fill(400, 407, 5, 15)
    canvas.fill(411, 418, 5, 15)

    # Thin horizontal traces, 1 to 3 lines, and 5 lines
    canvas.fill(600, 800, 3)
    canvas.fill(900, 1100, 3, 4)
    canvas.fill(1200, 1400, 3, 5)
    canvas.fill(1500, 1700, 3, 7)

    # Two-line neck, notched from below
    canvas.fill(1800, 2200, 2, 7)
    canvas.erase(1950, 2050, 4, 7)

    # Corner contacts, both directions
    canvas.fill(2490, 2499, 10, 20)
    canvas.fill(2500, 2509, 21, 30)
    canvas.fill(2620, 2629, 10, 20)
    canvas.fill(2610, 2619, 21, 30)

    # 45-degree traces of run lengths 3 to 8
    for length in range(3, 9):
        x = 3000 + 200 * (length - 3)
        canvas.diagonal(x, 10, length, 20, step=1 if length % 2 else -1)

    # Pads at dy = 1 to DEPTH above a trace, one background pixel to the side, and one at dy = 0
    for k in range(1, DEPTH + 1):
        x = 5000 + 100 * k
        canvas.fill(x, x + 40, 20, 25)
        canvas.fill(x + 42, x + 47, 20 - k - 5, 20 - k)
    canvas.fill(5000, 5040, 20, 25)
    canvas.fill(5043, 5048, 20, 25)

    # One-pixel bump on a vertical trace
    canvas.fill(6000, 6009, 2, 30)
    canvas.fill(6010, 6010, 15)

    # Tall pad
    canvas.fill(6500, 6599, 2, 40)

    # Two-line pad and trace ending in the last column, two blank lines apart
    canvas.fill(WIDTH - 8, WIDTH - 1, 2, 3)
    canvas.fill(WIDTH - 200, WIDTH - 1, 6, 7)
    return make_case(canvas, gap_sq=36, width_sq=25)


def dense_case() -> Case:
    section = 10
    canvas = Canvas(3 * section)
    canvas.frames = {0, section, 2 * section}
    for n in range(section):
        canvas.set_runs(n, [(2 * j, 2 * j) for j in range(512)])
        canvas.set_runs(section + n, [(8196 + 16 * j, 8203 + 16 * j) for j in range(512)])
        canvas.set_runs(2 * section + n, [(n + 16 * j, n + 16 * j + 6) for j in range(512)])
    return make_case(canvas, gap_sq=100, width_sq=1)


def overflow_case() -> Case:
    canvas = Canvas(24)

    # Copper pour beyond the cut, and a trace across the cut column
    canvas.fill(12000, 12999, 0, 14)
    canvas.fill(9500, 9509, 0, 14)
    canvas.fill(13003, 13003, 9)

    # Two lines of 600 runs, cut at run 512 (x = 9,000)
    stripes = [(9000 * j // 512, 9000 * j // 512 + 5) for j in range(600)]
    stripes = [run for run in stripes if run[1] < 9500 - 1]
    extra = [(10000 + 20 * j, 10005 + 20 * j) for j in range(600 - len(stripes))]
    for y in (4, 5):
        canvas.set_runs(y, sorted(stripes + extra + canvas.runs(y)))

    # Exactly 512 runs, then 513
    for y in (17, 18):
        canvas.set_runs(y, [(16 * j, 16 * j + 3) for j in range(512)])
    for y in (19, 20):
        canvas.set_runs(y, [(16 * j, 16 * j + 3) for j in range(513)])
    return make_case(canvas, gap_sq=36, width_sq=4)


def overrun_case() -> Case:
    canvas = Canvas(40)
    left = [(2 * j, 2 * j) for j in range(512)]
    middle = [(8192 + 2 * j, 8192 + 2 * j) for j in range(512)]
    spread = [(1056 + 27 * j, 1056 + 27 * j) for j in range(256)] \
        + [(9248 + 27 * j, 9248 + 27 * j) for j in range(256)]
    pattern = (left, middle, spread, spread)
    for y in range(canvas.height):
        canvas.set_runs(y, pattern[y % 4])
    return known_walk_limits(make_case(canvas, gap_sq=1, width_sq=1), "overrun_r8")


# Walk cases
# Inputs that hold the walk back, each a frame followed by three blank lines. Every line has at most 512 runs, except
# in the frame of overflowed lines.

TRAILING_BLANK_LINES = 3


def spaced_runs(first: int, pitch: int, length: int, count: int) -> list[tuple[int, int]]:
    return [(first + pitch * j, first + pitch * j + length - 1) for j in range(count)]


def frames_canvas(frames: list[list[list[tuple[int, int]]]], blank_after: list[int]) -> Canvas:
    """Lines of each frame given as runs, each frame followed by its count of blank lines."""
    height = sum(len(frame) + blank for frame, blank in zip(frames, blank_after))
    canvas = Canvas(height)
    canvas.frames = set()
    y = 0
    for frame, blank in zip(frames, blank_after):
        canvas.frames.add(y)
        for runs in frame + [[]] * blank:
            canvas.set_runs(y, runs)
            y += 1
    return canvas


def coarse_then_fine_frame() -> list[list[tuple[int, int]]]:
    coarse = spaced_runs(0, 16, 8, 500)
    fine = [(0, 7999)] + spaced_runs(8001, 6, 3, 500)
    return [coarse] * 6 + [[]] + [fine] * 2


def stripes_then_comb_frame() -> list[list[tuple[int, int]]]:
    fine = [(0, 15399)] + spaced_runs(15401, 2, 1, (WIDTH - 15401 + 1) // 2)
    return [spaced_runs(0, 32, 16, 512)] * 6 + [[]] + [fine] * 2


def review_r8_frame() -> list[list[tuple[int, int]]]:
    return [spaced_runs(8192, 2, 1, 512), spaced_runs(0, 2, 1, 512)] + [spaced_runs(128, 256, 4, 64)] * 6


def east_then_fine_frame() -> list[list[tuple[int, int]]]:
    east = [spaced_runs(8192 + y % 8, 16, 8, 512) for y in range(7)]
    fine = [spaced_runs(12288 + y % 4, 8, 4, 512) for y in range(7, 14)]
    return east + fine


def crosshatch_frame() -> list[list[tuple[int, int]]]:
    canvas = Canvas(24)
    for y in range(canvas.height):
        shift = y % 64
        for x0 in range(-64, WIDTH + 1, 64):
            canvas.fill(x0 + shift, x0 + shift + 3, y)
            canvas.fill(x0 - shift + 32, x0 - shift + 35, y)
    return [canvas.runs(y) for y in range(canvas.height)]


def bus_handover_frame() -> list[list[tuple[int, int]]]:
    """A bus of 512 traces that ends on line 6 but for every 25th trace, and a bus of 490 traces from line 7."""
    east = spaced_runs(8192, 16, 8, 512)
    continuing = east[::25]
    west = spaced_runs(0, 16, 8, 490)
    return [east] * 7 + [west + continuing] * 8


def overflow_cut_frame() -> list[list[tuple[int, int]]]:
    """Lines of 690 runs below the two dense window lines of review case R8, dense only beyond column 14,000."""
    busy = spaced_runs(128, 256, 4, 40) + spaced_runs(14000, 2, 1, 650)
    return [spaced_runs(8192, 2, 1, 512), spaced_runs(0, 2, 1, 512)] + [busy] * 6


def latency_frame(dense_runs: int) -> list[list[tuple[int, int]]]:
    lines = []
    for y in range(7):
        dense = spaced_runs(2340 * y, 4, 1, dense_runs)
        lines.append(sorted(dense + spaced_runs(130, 256, 1, 64)))
    return lines


def walk_capped_case() -> Case:
    frames = [coarse_then_fine_frame(), stripes_then_comb_frame(), review_r8_frame()]
    canvas = frames_canvas(frames, [TRAILING_BLANK_LINES] * len(frames))
    return known_walk_limits(make_case(canvas, gap_sq=LIMIT_CAP, width_sq=LIMIT_CAP), "walk_capped")


def walk_zero_case() -> Case:
    frames = [review_r8_frame(), east_then_fine_frame(), crosshatch_frame()]
    canvas = frames_canvas(frames, [TRAILING_BLANK_LINES] * len(frames))
    return known_walk_limits(make_case(canvas, gap_sq=0, width_sq=0), "walk_zero")


def walk_overflow_case() -> Case:
    frames = [overflow_cut_frame(), bus_handover_frame()]
    canvas = frames_canvas(frames, [TRAILING_BLANK_LINES] * len(frames))
    return known_walk_limits(make_case(canvas, gap_sq=0, width_sq=0), "walk_overflow")


# Lines of at most 512 runs that the walk cuts, and lines whose records leave later than 2,400 cycles, as the
# specification's known limit of review case R8 lists them (case line numbers)
WALK_CUT_LINES = {
    "overrun_r8": [3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23, 25, 26, 27, 29, 30, 31, 33, 34, 35, 37],
    "walk_capped": [8, 19, 20, 27, 28, 29, 30, 31],
    "walk_zero": [4, 5, 6, 7, 20, 21, 22, 23, 38, 39, 40, 41],
    "walk_latency": [4, 5, 6],
    "walk_overflow": [21, 22, 23, 24, 25],
}
WALK_LATE_LINES = {
    "walk_latency": [16],
}


def known_walk_limits(case: Case, name: str) -> Case:
    groups = check(case.lines, case.settings)
    first = min(index for index, line in enumerate(case.lines) if line.frame)
    for line in WALK_CUT_LINES.get(name, []):
        case.right.append(RightOutcome(8, line, True, groups[line - first][-1], series="R"))
    for line in WALK_LATE_LINES.get(name, []):
        case.right.append(RightOutcome(8, line, False, 0, series="R"))
    case.right.sort(key=lambda entry: entry.line)
    return case


def walk_latency_case() -> Case:
    # No line follows the last frame, so nothing but the walk itself brings out its last records.
    canvas = frames_canvas([latency_frame(320), latency_frame(256)], [TRAILING_BLANK_LINES, 0])
    return known_walk_limits(make_case(canvas, gap_sq=100, width_sq=0), "walk_latency")


def comb(canvas: Canvas, x: int, top: int, fingers: int) -> None:
    for n in range(fingers):
        canvas.fill(x + 12 * n, x + 12 * n + 5, top, top + 5)
    canvas.fill(x, x + 12 * fingers - 7, top + 6, top + 8)


def alias_case() -> Case:
    canvas = Canvas(50)
    canvas.frames = {0, 36, 45}

    # Combs of 20 and 14 fingers closing on one line: 19 and 13 joins fill the table exactly
    comb(canvas, 2000, 0, 20)
    comb(canvas, 3000, 0, ALIAS_ENTRIES - 18)

    # Two combs closing three lines apart, with one join more than the table holds
    first = 20
    second = ALIAS_ENTRIES - first + 3
    comb(canvas, 2000, 16, first)
    comb(canvas, 3000, 19, second)

    # Pad two lines above a stub, beside the full table, left and right of the overflow at
    # line 25, on the last line of suppression and on the first line after it
    overflow_line = 25
    pads = [(6000, 6), (1000, overflow_line), (4000, overflow_line), (4200, overflow_line + DEPTH),
            (4400, overflow_line + DEPTH + 1)]
    for x, y in pads:
        canvas.fill(x, x + 5, y - 4, y - 2)
        canvas.fill(x, x + 5, y, y + 2)

    # Second frame: a comb that overflows on its line 6, cut short by a third frame on line 45
    comb(canvas, 2000, 36, ALIAS_ENTRIES + 2)
    canvas.fill(3000, 3005, 39, 41)
    canvas.fill(3000, 3005, 43, 44)
    canvas.fill(5000, 5005, 45)
    canvas.fill(5000, 5005, 47, 49)
    return make_case(canvas, gap_sq=25, width_sq=25)


def window_pairs(canvas: Canvas, rng: random.Random, bands: list[int]) -> None:
    """Pairs of runs k lines apart, one pair in each slot, with nothing else in reach.

    The pairs alternate between bands, each ending on the given line, which leaves about
    200 pixels between the pairs of one band."""
    deep = [(k, dx) for k in (DEPTH, DEPTH - 1) for dx in range(-REACH - 1, REACH + 2)]
    shallow = [(k, rng.randint(-REACH, REACH)) for k in range(1, DEPTH - 1) for _ in range(8)]
    pairs = deep + shallow
    slots = (len(pairs) + len(bands) - 1) // len(bands)
    pitch = (WIDTH - 100) // slots
    for number, (k, dx) in enumerate(pairs):
        x = 50 + pitch * (number // len(bands))
        lower_line = bands[number % len(bands)]
        upper = rng.randint(1, 12)
        lower = rng.randint(1, 12)
        canvas.fill(x, x + upper - 1, lower_line - k)
        if dx >= 0:
            start = x + upper + dx
        else:
            start = x + dx - lower
        canvas.fill(start, start + lower - 1, lower_line)


def slanted_trace(canvas: Canvas, x: int, top: int, length: int, slope: int, lines: int,
                  neighbours: int) -> None:
    """A trace moving slope pixels a line, trailed by single-pixel runs of other components."""
    step = abs(slope)
    for n in range(lines):
        left = x + slope * n
        canvas.fill(left, left + length - 1, top + n)
        for j in range(neighbours):
            if slope > 0:
                column = left - step - 2 - 3 * j
            else:
                column = left + length - 1 + step + 2 + 3 * j
            canvas.fill(column, column, top + n)


def comb_in_reach(canvas: Canvas, x: int, checked_line: int, k: int) -> None:
    """Checked runs k lines below fine combs that end exactly at their reach or one pixel past it."""
    window_line = checked_line - k

    # Six runs in reach, the first at the left end of reach or one pixel beyond it
    for offset, edge in ((0, REACH), (120, REACH + 1)):
        start = x + offset
        for n in range(6 + edge - REACH):
            canvas.fill(start - edge + 2 * n, start - edge + 2 * n, window_line)
        canvas.fill(start, start + 7, checked_line)

    # Fifteen runs in reach, the last at the right end of reach or one pixel short of it
    for offset, edge in ((240, REACH), (360, REACH - 1)):
        start = x + offset
        end = start + 7
        for n in range(16):
            column = end + edge + 2 - 2 * n
            canvas.fill(column, column, window_line)
        canvas.fill(start, end, checked_line)

    # Checked runs walking along one long comb, some with both ends of reach on a comb tooth
    start = x + 480
    for n in range(120):
        canvas.fill(start + 2 * n, start + 2 * n, window_line)
    for n, length in enumerate((1, 3, 5, 2, 4)):
        left = start + 33 + 41 * n
        canvas.fill(left, left + length - 1, checked_line)


def window_case() -> Case:
    """Deep lanes: gaps and widths found only k lines up, and candidate windows at their edges."""
    rng = random.Random(4104)
    pair_lines = DEPTH + 1
    trace_lines = 16
    canvas = Canvas(2 * pair_lines + trace_lines + DEPTH + 1)
    trace_top = 2 * pair_lines
    comb_top = trace_top + trace_lines
    canvas.frames = {0, pair_lines, trace_top, comb_top}

    # Pairs across every dx in lanes DEPTH - 1 and DEPTH, and a few in the others
    window_pairs(canvas, rng, [pair_lines - 1, 2 * pair_lines - 1])

    # Slanted traces whose smallest width lies in a deep lane, with neighbours moving the
    # trace's own run through the candidate slots
    x = 100
    for slope, length in ((1, 4), (1, 6), (1, 8), (1, 9), (1, 10), (1, 11), (2, 12), (2, 13),
                          (2, 14), (2, 15), (3, 16), (3, 17), (3, 19)):
        for neighbours in range(4):
            for direction in (1, -1):
                origin = x + 12 if direction > 0 else x + 12 + slope * (trace_lines - 1)
                slanted_trace(canvas, origin, trace_top, length, direction * slope, trace_lines,
                              neighbours)
                x += slope * (trace_lines - 1) + length + 24 + 40
    if x > WIDTH:
        raise RuntimeError("slanted traces do not fit in a line")

    # Fine combs in every lane, each on its own line
    for k in range(1, DEPTH + 1):
        comb_in_reach(canvas, 300 + 1400 * (k - 1), comb_top + DEPTH, k)
    return make_case(canvas, gap_sq=961, width_sq=64)


def renewal_line(lines: list[ImageLine], settings: Settings) -> int | None:
    """First line on which the last run of the line above continues under a new label."""
    checker = Checker(settings)
    for y, line in enumerate(lines):
        above = checker.window[0].labels[-1] if checker.window else None
        checker.check_line(line)
        if above is not None and checker.window[0].labels[-1] != above:
            return y
    return None


def labels_image(renewal: int) -> Canvas:
    canvas = Canvas(80)

    # Comb and U closed on the renewal line, whose joins fill the table
    fingers = ALIAS_ENTRIES
    comb_x, u_x, stub_x = 15200, 15650, 15800
    for n in range(fingers):
        canvas.fill(comb_x + 12 * n, comb_x + 12 * n + 5, 40, renewal - 1)
    canvas.fill(comb_x, comb_x + 12 * fingers - 7, renewal, renewal + 2)
    canvas.fill(u_x, u_x + 7, 40, renewal - 1)
    canvas.fill(u_x + 11, u_x + 18, 40, renewal - 1)
    canvas.fill(u_x, u_x + 18, renewal, renewal + 2)

    # Pad two lines above a stub, between the U and the trace
    canvas.fill(stub_x, stub_x + 5, renewal - 4, renewal - 2)
    canvas.fill(stub_x, stub_x + 5, renewal, renewal + 2)

    # Isolated dots, a dot beside the trace every ten lines, and the trace
    for y in range(canvas.height):
        phase = 11 * (y % 3)
        dots = [(32 * j + phase, 32 * j + phase) for j in range(464)]
        extra = [(16098, 16098)] if y % 10 == 5 else []
        canvas.set_runs(y, dots + canvas.runs(y) + extra + [(16100, 16107)])
    return canvas


def labels_case() -> Case:
    settings = Settings(gap_sq=2, width_sq=1, label_start=65500)
    guess = 70
    for _ in range(8):
        canvas = labels_image(guess)
        found = renewal_line(canvas.image(), settings)
        if found == guess:
            return make_case(canvas, settings.gap_sq, settings.width_sq, settings.label_start)
        guess = found
    raise RuntimeError("no consistent renewal line")


def backpressure_case() -> Case:
    canvas = random_board(random.Random(4102), 30, defects=0.8)
    return make_case(canvas, gap_sq=36, width_sq=25)


def traffic_case() -> Case:
    canvas = random_board(random.Random(4103), 30, defects=0.2)
    canvas.frames = {0, 15}
    canvas.fill(16300, 16375, 5, 10)
    canvas.short = {7}
    return make_case(canvas, gap_sq=36, width_sq=25)


# Known limits
# Each image shows one limit of the specification. Its right outcome is given as the records that it has or lacks
# where the present rules differ, so the testbench can name the miss.

LIMITS_GAP_SQ = 10
LIMITS_WIDTH_SQ = 100
PLANE_TOP = 20
RENEWED_TRACES = ALIAS_ENTRIES + 8
BURST_DOTS = 468


def plane_under_two_traces(canvas: Canvas, x: int) -> list[RightOutcome]:
    """Review case S3: a wide plane below two traces that end one and three background lines above it.

    The plane's first line sees the near trace at dy 2 (d2 1) and the far one at dy 4 (d2 9), and reports only the
    smaller. The traces' own runs look upwards and never meet the plane."""
    plane = (x, x + 3000)
    canvas.fill(plane[0], plane[1], PLANE_TOP, canvas.height - 1)
    canvas.fill(x + 500, x + 509, 0, PLANE_TOP - 4)
    canvas.fill(x + 2000, x + 2009, 0, PLANE_TOP - 2)
    far = defect_record(KIND_GAP, PLANE_TOP, plane[0], plane[1], 4, 9)
    return [RightOutcome(3, PLANE_TOP, True, far)]


def serpentine(canvas: Canvas, x: int) -> list[RightOutcome]:
    """Review case S6: two arms of one net, three background lines apart, overlapping by nine columns.

    The arms join through a bar on top and a leg on the right. The lower arm's first run and the upper arm's last run
    are one component and overlap, so the rules count a width of 9 at dy 4 (d2 97) across background."""
    canvas.fill(x, x + 190, 0, 9)
    canvas.fill(x, x + 100, 10, 19)
    canvas.fill(x + 160, x + 190, 10, 22)
    canvas.fill(x + 92, x + 190, 23, 34)
    false_width = defect_record(KIND_WIDTH, 23, x + 92, x + 190, 4, 9 * 9 + 4 * 4)
    return [RightOutcome(6, 23, False, false_width)]


def limits_case() -> Case:
    canvas = Canvas(PLANE_TOP + 16)
    right = plane_under_two_traces(canvas, 1000) + serpentine(canvas, 6000)
    case = make_case(canvas, LIMITS_GAP_SQ, LIMITS_WIDTH_SQ)
    case.right = right
    return case


def renewal_burst_image(height: int, burst: int | None = None) -> Canvas:
    """Review case S4: long traces that get their labels on line 0 and are renewed together.

    New dots on every line issue the 32,768 labels. A pad two lines above a stub lies in the lines that the burst's
    alias overflow suppresses."""
    canvas = Canvas(height)
    traces = [(15000 + 24 * n, 15007 + 24 * n) for n in range(RENEWED_TRACES)]
    for y in range(height):
        phase = 11 * (y % 3)
        dots = [(32 * j + phase, 32 * j + phase) for j in range(BURST_DOTS)]
        pad = []
        if burst is not None and (burst + 1 <= y <= burst + 2 or burst + 4 <= y <= burst + 5):
            pad = [(16200, 16205)]
        canvas.set_runs(y, dots + traces + pad)
    return canvas


def renewal_burst_line(settings: Settings) -> int:
    found = renewal_line(renewal_burst_image(80).image(), settings)
    if found is None:
        raise RuntimeError("the traces are never renewed")
    return found


def renewals_case() -> Case:
    settings = Settings(gap_sq=2, width_sq=1)
    burst = renewal_burst_line(settings)
    canvas = renewal_burst_image(burst + DEPTH + 2, burst)
    case = make_case(canvas, settings.gap_sq, settings.width_sq)

    # The right outcome reports the stub's gap and flags no line
    stub = burst + 4
    case.right = [RightOutcome(4, stub, True, defect_record(KIND_GAP, stub, 16200, 16205, 2, 1))]
    for record in case.expected:
        fields = decode(record)
        if fields["kind"] == KIND_LINE and fields["alias"]:
            case.right.append(RightOutcome(4, min(canvas.frames) + fields["line"], False, record))
    return case


CASES = {
    "peak": peak_case,
    "random": random_case,
    "shapes": shapes_case,
    "dense": dense_case,
    "overflow": overflow_case,
    "overrun_r8": overrun_case,
    "walk_capped": walk_capped_case,
    "walk_zero": walk_zero_case,
    "walk_overflow": walk_overflow_case,
    "walk_latency": walk_latency_case,
    "alias": alias_case,
    "labels": labels_case,
    "backpressure": backpressure_case,
    "traffic": traffic_case,
    "window": window_case,
    "limits": limits_case,
    "renewals": renewals_case,
}


def main(names=None) -> int:
    CASE_FOLDER.mkdir(parents=True, exist_ok=True)
    print(f"{'case':14s} {'lines':>6s} {'runs':>7s} {'records':>8s}")
    for name in names or CASES:
        case = CASES[name]()
        write_case(CASE_FOLDER / f"{name}.hex", case)
        runs = sum(len(line.runs) for line in case.lines)
        print(f"{name:14s} {len(case.lines):6d} {runs:7d} {len(case.expected):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
