"""Reference model of the Bowline-WGC width and gap checker."""

from __future__ import annotations

import argparse
import bisect
import collections
import sys
from dataclasses import dataclass, field

# Image and window sizes
WIDTH = 16384
BEAT_PIXELS = 16
SHORT_LINE_END = WIDTH - BEAT_PIXELS - 1
MAX_RUNS = 512
DEPTH = 6
NOT_CUT = WIDTH + 1

# Labels and alias table
LABEL_MASK = 0xFFFF
RENEW_AGE = 32768
ALIAS_ENTRIES = 32
ALIAS_LIFETIME = DEPTH + 1

# Lanes and limits
REACH = 31
TAIL_RUNS = 8
CANDIDATES = 4
LIMIT_CAP = 961
STACK_MAX = 15

# Record kinds
KIND_GAP = 0
KIND_WIDTH = 1
KIND_VERTICAL = 2
KIND_LINE = 3

CASE_MAGIC = 0xB0171E01


@dataclass
class ImageLine:
    runs: list[tuple[int, int]]
    frame: bool = False
    short: bool = False


@dataclass
class Settings:
    gap_sq: int = 0
    width_sq: int = 0
    label_start: int = 0
    pitch: int = 1150


@dataclass
class RightOutcome:
    """A record that the right outcome of a known limit has or lacks, where the present rules differ."""
    review_case: int
    line: int
    has: bool
    record: int
    series: str = "S"


@dataclass
class Case:
    settings: Settings
    lines: list[ImageLine]
    expected: list[int] | None = None
    right: list[RightOutcome] = field(default_factory=list)


def cap_limit(value: int) -> int:
    return min(value & 0x3FF, LIMIT_CAP)


# Record packing

def defect_record(kind: int, line: int, start: int, end: int, dy: int, d2: int) -> int:
    return ((kind & 3) << 62) | ((line & 0xFFFF) << 46) | ((start & 0x3FFF) << 32) \
        | ((end & 0x3FFF) << 18) | ((dy & 0xF) << 14) | (d2 & 0x3FF)


def line_record(line: int, cut: int, runs: int, overflow: bool, overrun: bool, alias: bool,
                error: bool, defects: int) -> int:
    cut_field = cut if cut < NOT_CUT else 0
    return (KIND_LINE << 62) | ((line & 0xFFFF) << 46) | ((cut_field & 0x3FFF) << 32) \
        | ((runs & 0x3FF) << 22) | (int(overflow) << 21) | (int(overrun) << 20) \
        | (int(alias) << 19) | (int(error) << 18) | (defects & 0x7FF)


def decode(record: int) -> dict:
    kind = record >> 62
    fields = {"kind": kind, "line": (record >> 46) & 0xFFFF}
    if kind == KIND_LINE:
        fields.update(cut=(record >> 32) & 0x3FFF, runs=(record >> 22) & 0x3FF,
                      overflow=(record >> 21) & 1, overrun=(record >> 20) & 1,
                      alias=(record >> 19) & 1, error=(record >> 18) & 1,
                      defects=record & 0x7FF)
    else:
        fields.update(start=(record >> 32) & 0x3FFF, end=(record >> 18) & 0x3FFF,
                      dy=(record >> 14) & 0xF, d2=record & 0x3FF)
    return fields


def describe(record: int) -> str:
    fields = decode(record)
    if fields["kind"] == KIND_LINE:
        flags = [name for name in ("overflow", "overrun", "alias", "error") if fields[name]]
        return (f"line {fields['line']:5d} runs {fields['runs']:3d} cut {fields['cut']:5d} "
                f"defects {fields['defects']:4d} {' '.join(flags)}").rstrip()
    name = {KIND_GAP: "gap", KIND_WIDTH: "width", KIND_VERTICAL: "vertical"}[fields["kind"]]
    return (f"{name:8s} line {fields['line']:5d} run [{fields['start']},{fields['end']}] "
            f"dy {fields['dy']} d2 {fields['d2']}")


class AliasTable:
    """Live joins, each (from, to, line), with one-step lookups."""

    def __init__(self) -> None:
        self.entries: list[list[int] | None] = [None] * ALIAS_ENTRIES
        self.lookup: dict[int, int] = {}

    def clear(self) -> None:
        self.entries = [None] * ALIAS_ENTRIES
        self.lookup = {}

    def expire(self, line: int) -> None:
        for index, entry in enumerate(self.entries):
            if entry is not None and line - entry[2] >= ALIAS_LIFETIME:
                self.entries[index] = None
        self._rebuild()

    def resolve(self, label: int) -> int:
        return self.lookup.get(label, label)

    def join(self, source: int, target: int, line: int) -> bool:
        """Returns False when no entry is free, and then changes nothing."""
        free = [index for index, entry in enumerate(self.entries) if entry is None]
        if not free:
            return False
        for entry in self.entries:
            if entry is not None and entry[1] == source:
                entry[1] = target
        self.entries[free[0]] = [source, target, line]
        self._rebuild()
        return True

    def live(self) -> int:
        return sum(entry is not None for entry in self.entries)

    def _rebuild(self) -> None:
        self.lookup = {entry[0]: entry[1] for entry in self.entries if entry is not None}


@dataclass
class CheckedLine:
    index: int
    starts: list[int]
    ends: list[int]
    cut: int
    labels: list[int] = field(default_factory=list)
    heights: list[int] = field(default_factory=list)
    clears: list[int] = field(default_factory=list)


def prepare_runs(line: ImageLine) -> tuple[list[tuple[int, int]], bool, int]:
    """Kept runs, overflow flag and cut column of an image line as the block stores it."""
    runs = line.runs
    previous_end = -2
    for start, end in runs:
        if not (0 <= start <= end < WIDTH) or start <= previous_end + 1:
            raise ValueError(f"bad run [{start},{end}]")
        previous_end = end

    # Early tlast fills the last beat with background
    if line.short:
        runs = [(start, min(end, SHORT_LINE_END)) for start, end in runs if start <= SHORT_LINE_END]

    if len(runs) > MAX_RUNS:
        return runs[:MAX_RUNS], True, runs[MAX_RUNS][0]
    return runs, False, NOT_CUT


class Checker:
    """Checks image lines in order and returns the records of each line."""

    def __init__(self, settings: Settings) -> None:
        self.gap_sq = cap_limit(settings.gap_sq)
        self.width_sq = cap_limit(settings.width_sq)
        self.label_start = settings.label_start & LABEL_MASK
        self.in_frame = False
        self.line_index = 0
        self.counter = 0
        self.alias = AliasTable()
        self.window: collections.deque[CheckedLine] = collections.deque(maxlen=DEPTH)
        self.suppress_until = -1

    def _issue(self) -> int:
        label = self.counter
        self.counter = (self.counter + 1) & LABEL_MASK
        return label

    def check_line(self, image_line: ImageLine) -> list[int]:
        if image_line.frame:
            self.in_frame = True
            self.line_index = 0
            self.counter = self.label_start
            self.alias.clear()
            self.window.clear()
            self.suppress_until = -1
        elif not self.in_frame:
            return []
        else:
            self.line_index += 1

        y = self.line_index
        self.alias.expire(y)
        runs, overflow, cut = prepare_runs(image_line)
        line = CheckedLine(y, [run[0] for run in runs], [run[1] for run in runs], cut)
        above = self.window[0] if self.window else None
        suppressed_line = y <= self.suppress_until
        overflow_run = None
        records = []

        for i, (start, end) in enumerate(runs):

            # Labels and joins
            label = None
            touching = []
            if above is not None:
                j = bisect.bisect_left(above.ends, start - 1)
                while j < len(above.starts) and above.starts[j] <= end + 1:
                    touching.append(j)
                    j += 1
            for j in touching:
                resolved = self.alias.resolve(above.labels[j])
                if label is None:
                    if (self.counter - resolved) & LABEL_MASK >= RENEW_AGE:
                        label = self._issue()
                        joined = self.alias.join(resolved, label, y)
                    else:
                        label = resolved
                        joined = True
                elif resolved != label:
                    joined = self.alias.join(resolved, label, y)
                else:
                    joined = True
                if not joined and overflow_run is None:
                    overflow_run = i
            if label is None:
                label = self._issue()
            line.labels.append(label)

            # Stack height and clear
            if above is None:
                height, clear = 1, 1
            else:
                overlapping = [j for j in touching if above.starts[j] <= end and above.ends[j] >= start]
                if not overlapping:
                    height, clear = 1, 1
                elif len(overlapping) == 1 and above.starts[overlapping[0]] <= start \
                        and above.ends[overlapping[0]] >= end:
                    height = min(above.heights[overlapping[0]] + 1, STACK_MAX)
                    clear = above.clears[overlapping[0]]
                else:
                    height, clear = 1, 0
                if end + 1 >= above.cut:
                    clear = 0
            line.heights.append(height)
            line.clears.append(clear)

            suppressed = suppressed_line or (overflow_run is not None and i >= overflow_run)
            gap, width = self._run_minimum(runs, i, label, suppressed)
            if gap is not None and gap[0] < self.gap_sq:
                records.append(defect_record(KIND_GAP, y, start, end, gap[1], gap[0]))
            if width is not None and width[0] < self.width_sq:
                records.append(defect_record(KIND_WIDTH, y, start, end, width[1], width[0]))

        # Vertical width at the bottom of line y-1
        if above is not None:
            records.extend(self._vertical_records(above, line))

        if overflow_run is not None:
            self.suppress_until = max(self.suppress_until, y + DEPTH)
        alias_flag = suppressed_line or overflow_run is not None
        records.append(line_record(y, cut, len(runs), overflow, False, alias_flag,
                                   image_line.short, len(records)))
        self.window.appendleft(line)
        return records

    def _run_minimum(self, runs, i, label, suppressed):
        """Smallest (d2, k) of the gap pairs and of the width pairs of run i, ties to the smaller k."""
        start, end = runs[i]
        width = ((end - start + 1) ** 2, 0)
        gap = None

        # Neighbours in the checked line
        if i > 0:
            dx = start - runs[i - 1][1] - 1
            gap = (dx * dx, 0)
        if i + 1 < len(runs):
            dx = runs[i + 1][0] - end - 1
            if gap is None or dx * dx < gap[0]:
                gap = (dx * dx, 0)

        # Window lines
        cut_min = NOT_CUT
        for k, other in enumerate(self.window, start=1):
            cut_min = min(cut_min, other.cut)
            first_reach = bisect.bisect_left(other.ends, start - REACH)
            last_reach = bisect.bisect_right(other.starts, end + REACH) - 1
            if first_reach > last_reach:
                continue
            first = max(first_reach, last_reach - (TAIL_RUNS - 1))
            last = min(last_reach, first + CANDIDATES - 1)
            for j in range(first, last + 1):
                other_start = other.starts[j]
                other_end = other.ends[j]
                if max(end, other_end) + 1 >= cut_min:
                    continue
                if self.alias.resolve(other.labels[j]) == label:
                    overlap = min(end, other_end) - max(start, other_start) + 1
                    if overlap > 0:
                        d2 = overlap * overlap + k * k
                    elif k == 1 and (other_end + 1 == start or end + 1 == other_start):
                        d2 = 1
                    else:
                        continue
                    if d2 < width[0]:
                        width = (d2, k)
                elif not suppressed:
                    dx = max(0, other_start - end - 1, start - other_end - 1)
                    d2 = dx * dx + (k - 1) * (k - 1)
                    if gap is None or d2 < gap[0]:
                        gap = (d2, k)
        return gap, width

    def _vertical_records(self, above: CheckedLine, line: CheckedLine) -> list[int]:
        records = []
        for j, (start, end) in enumerate(zip(above.starts, above.ends)):
            height = above.heights[j]
            if not above.clears[j] or height >= STACK_MAX or height * height >= self.width_sq:
                continue
            if end + 1 >= line.cut:
                continue

            # Longest bottom span
            longest = 0
            column = start
            k = bisect.bisect_left(line.ends, start)
            while k < len(line.starts) and line.starts[k] <= end:
                longest = max(longest, line.starts[k] - column)
                column = max(column, line.ends[k] + 1)
                k += 1
            longest = max(longest, end + 1 - column)
            if longest * longest >= self.width_sq:
                records.append(defect_record(KIND_VERTICAL, above.index, start, end,
                                             height, height * height))
        return records


def check(lines: list[ImageLine], settings: Settings) -> list[list[int]]:
    """Records of an image, one list per line in output order, each ending with its line record."""
    checker = Checker(settings)
    groups = []
    for image_line in lines:
        records = checker.check_line(image_line)
        if records:
            groups.append(records)
    return groups


# Case files

def case_words(case: Case) -> list[int]:
    settings = case.settings
    words = [CASE_MAGIC,
             (settings.gap_sq & 0x3FF) | ((settings.width_sq & 0x3FF) << 10),
             settings.label_start & LABEL_MASK,
             len(case.lines),
             settings.pitch]
    for line in case.lines:
        words.append((int(line.frame) << 31) | (int(line.short) << 30) | len(line.runs))
        words.extend((start << 16) | end for start, end in line.runs)
    expected = case.expected or []
    words.append(len(expected))
    for record in expected:
        words.append(record >> 32)
        words.append(record & 0xFFFFFFFF)

    # Known limits, only in the cases that show one
    if case.right:
        words.append(len(case.right))
        for entry in case.right:
            words.append((int(entry.has) << 31) | (int(entry.series == "R") << 30)
                         | ((entry.review_case & 0xFF) << 16) | (entry.line & 0xFFFF))
            words.append(entry.record >> 32)
            words.append(entry.record & 0xFFFFFFFF)
    return words


def write_case(path, case: Case) -> None:
    with open(path, "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in case_words(case)))


def parse_case(words: list[int]) -> Case:
    if words[0] != CASE_MAGIC:
        raise ValueError(f"bad magic {words[0]:08x}")
    settings = Settings(gap_sq=words[1] & 0x3FF, width_sq=(words[1] >> 10) & 0x3FF,
                        label_start=words[2] & LABEL_MASK, pitch=words[4])
    position = 5
    lines = []
    for _ in range(words[3]):
        header = words[position]
        count = header & 0xFFFF
        runs = [((word >> 16) & 0x3FFF, word & 0x3FFF)
                for word in words[position + 1:position + 1 + count]]
        lines.append(ImageLine(runs, frame=bool(header >> 31 & 1), short=bool(header >> 30 & 1)))
        position += 1 + count
    count = words[position]
    pairs = words[position + 1:position + 1 + 2 * count]
    if len(pairs) != 2 * count:
        raise ValueError("case file ends inside its records")
    expected = [(pairs[2 * n] << 32) | pairs[2 * n + 1] for n in range(count)]
    position += 1 + 2 * count

    right = []
    if position < len(words):
        count = words[position]
        entries = words[position + 1:position + 1 + 3 * count]
        if len(entries) != 3 * count:
            raise ValueError("case file ends inside its known limits")
        for n in range(count):
            tag, high, low = entries[3 * n:3 * n + 3]
            right.append(RightOutcome((tag >> 16) & 0xFF, tag & 0xFFFF, bool(tag >> 31), (high << 32) | low,
                                      "R" if tag >> 30 & 1 else "S"))
    return Case(settings, lines, expected, right)


def read_case(path) -> Case:
    with open(path) as handle:
        words = [int(text, 16) for text in handle.read().split()]
    return parse_case(words)


def split_groups(records: list[int]) -> list[list[int]]:
    groups, current = [], []
    for record in records:
        current.append(record)
        if record >> 62 == KIND_LINE:
            groups.append(current)
            current = []
    if current:
        raise ValueError("records after the last line record")
    return groups


def compare_groups(expected: list[list[int]], actual: list[list[int]]) -> list[str]:
    """Differences per line: defect records as a multiset, the line record exactly."""
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{len(actual)} lines, expected {len(expected)}")
    for number, (want, got) in enumerate(zip(expected, actual)):
        if want[-1] != got[-1]:
            problems.append(f"group {number}: line record {describe(got[-1])}, "
                            f"expected {describe(want[-1])}")
        missing = collections.Counter(want[:-1]) - collections.Counter(got[:-1])
        extra = collections.Counter(got[:-1]) - collections.Counter(want[:-1])
        problems.extend(f"group {number}: missing {describe(r)}" for r in missing.elements())
        problems.extend(f"group {number}: extra {describe(r)}" for r in extra.elements())
    return problems


def main(arguments=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m model.bowline",
                                     description="Print the records of a case file's image.")
    parser.add_argument("case", help="case file (tests/cases/NAME.hex)")
    parser.add_argument("--hex", action="store_true", help="print records as 16 hex digits only")
    parser.add_argument("--check", action="store_true",
                        help="compare with the records stored in the case file")
    options = parser.parse_args(arguments)

    case = read_case(options.case)
    groups = check(case.lines, case.settings)
    for group in groups:
        for record in group:
            print(f"{record:016x}" if options.hex else f"{record:016x}  {describe(record)}")

    if options.check:
        problems = compare_groups(split_groups(case.expected), groups)
        for problem in problems:
            print(problem, file=sys.stderr)
        print(f"{'MISMATCH' if problems else 'MATCH'}: {len(problems)} differences", file=sys.stderr)
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
