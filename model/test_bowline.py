"""Unit tests of the reference model, one rule at a time."""

import math

import pytest

from model import bowline, cases
from model.bowline import (KIND_GAP, KIND_LINE, KIND_VERTICAL, KIND_WIDTH, AliasTable, Case,
                           Checker, ImageLine, RightOutcome, Settings, case_words, check, decode,
                           defect_record, line_record, main, read_case, write_case)
from model.cases import Canvas, comb

FILLING_COMB = bowline.ALIAS_ENTRIES + 1
OVERFLOWING_COMB = bowline.ALIAS_ENTRIES + 2


def run_lines(lines, gap_sq=0, width_sq=0, label_start=0):
    """Decoded record groups of an image given as run lists; the first line starts a frame."""
    image = [line if isinstance(line, ImageLine) else ImageLine(list(line)) for line in lines]
    image[0].frame = True
    groups = check(image, Settings(gap_sq, width_sq, label_start))
    return [[decode(record) for record in group] for group in groups]


def run_canvas(canvas, gap_sq=0, width_sq=0, label_start=0):
    groups = check(canvas.image(), Settings(gap_sq, width_sq, label_start))
    return [[decode(record) for record in group] for group in groups]


def defects(groups, kind=None):
    found = [record for group in groups for record in group[:-1]]
    return [record for record in found if kind is None or record["kind"] == kind]


def line_records(groups):
    return [group[-1] for group in groups]


def summary(records):
    return sorted((r["kind"], r["line"], r["start"], r["end"], r["dy"], r["d2"]) for r in records)


# Each limit and one below

def test_gap_in_line_at_limit():
    lines = [[(100, 109), (115, 124)]]
    assert defects(run_lines(lines, gap_sq=25)) == []
    found = defects(run_lines(lines, gap_sq=26))
    assert summary(found) == [(KIND_GAP, 0, 100, 109, 0, 25), (KIND_GAP, 0, 115, 124, 0, 25)]


def test_run_length_at_limit():
    lines = [[(100, 104)]]
    assert defects(run_lines(lines, width_sq=25), KIND_WIDTH) == []
    found = defects(run_lines(lines, width_sq=26), KIND_WIDTH)
    assert summary(found) == [(KIND_WIDTH, 0, 100, 104, 0, 25)]


def test_gap_to_window_line_at_limit():
    lines = [[(100, 109)], [], [], [(112, 121)]]
    assert defects(run_lines(lines, gap_sq=8)) == []
    found = defects(run_lines(lines, gap_sq=9))
    assert summary(found) == [(KIND_GAP, 3, 112, 121, 3, 8)]


@pytest.mark.parametrize("k", range(1, bowline.DEPTH + 2))
def test_gap_at_every_window_line(k):
    lines = [[(100, 109)]] + [[] for _ in range(k - 1)] + [[(120, 129)]]
    found = [r for r in defects(run_lines(lines, gap_sq=961)) if r["line"] == k]
    if k <= bowline.DEPTH:
        assert summary(found) == [(KIND_GAP, k, 120, 129, k, 100 + (k - 1) ** 2)]
    else:
        assert found == []


def test_width_to_window_line_at_limit():
    lines = [[(100, 104)], [(102, 106)]]
    assert defects(run_lines(lines, width_sq=10)) == []
    found = defects(run_lines(lines, width_sq=11))
    assert summary(found) == [(KIND_WIDTH, 1, 102, 106, 1, 10)]


def test_vertical_width_at_limit():
    lines = [[(100, 199)], [(100, 199)], []]
    assert defects(run_lines(lines, width_sq=4)) == []
    found = defects(run_lines(lines, width_sq=5))
    assert summary(found) == [(KIND_VERTICAL, 1, 100, 199, 2, 4)]
    assert run_lines(lines, width_sq=5)[2][-1]["defects"] == 1


def test_bottom_span_at_limit():
    lines = [[(100, 109)], [(100, 104)], [(100, 104)], [(100, 104)], [(100, 104)],
             [(100, 104)], [(100, 104)]]
    found = defects(run_lines(lines, width_sq=25), KIND_VERTICAL)
    assert summary(found) == [(KIND_VERTICAL, 0, 100, 109, 1, 1)]
    assert defects(run_lines(lines, width_sq=26), KIND_VERTICAL) == []


def test_limits_capped_at_961():
    assert Checker(Settings(gap_sq=1023, width_sq=962)).gap_sq == 961
    assert Checker(Settings(gap_sq=1023, width_sq=962)).width_sq == 961
    assert defects(run_lines([[(100, 109), (141, 150)]], gap_sq=1023)) == []
    assert len(defects(run_lines([[(100, 109), (140, 149)]], gap_sq=1023))) == 2


def test_zero_limits_make_no_defect_records():
    canvas = Canvas(12)
    canvas.fill(100, 101, 0, 10)
    canvas.fill(103, 200, 4, 5)
    assert defects(run_canvas(canvas)) == []
    assert defects(run_canvas(canvas, gap_sq=36, width_sq=25)) != []


# Traces and shapes

@pytest.mark.parametrize("length", range(3, 13))
def test_diagonal_trace_true_width(length):
    canvas = Canvas(20)
    canvas.diagonal(1000, 0, length, 20, step=1)
    canvas.diagonal(3000, 0, length, 20, step=-1)
    found = [r for r in defects(run_canvas(canvas, width_sq=961), KIND_WIDTH) if r["line"] >= 10]
    assert len(found) == 20
    true_width = length / math.sqrt(2)
    for record in found:
        assert abs(math.sqrt(record["d2"]) - true_width) < 1
        assert record["d2"] == (length * length + length % 2) // 2
        assert record["dy"] == length // 2


def u_shapes():
    upright = Canvas(16)
    upright.fill(200, 207, 0, 9)
    upright.fill(211, 218, 0, 9)
    upright.fill(200, 218, 10, 12)
    inverted = Canvas(16)
    inverted.fill(200, 218, 0, 2)
    inverted.fill(200, 207, 3, 12)
    inverted.fill(211, 218, 3, 12)
    return upright, inverted


def test_slot_reported_in_u_and_inverted_u():
    upright, inverted = u_shapes()
    upright_gaps = defects(run_canvas(upright, gap_sq=10, width_sq=0))
    inverted_gaps = defects(run_canvas(inverted, gap_sq=10, width_sq=0))
    assert summary(upright_gaps) == sorted(
        (KIND_GAP, y, start, start + 7, 0, 9) for y in range(10) for start in (200, 211))
    assert summary(inverted_gaps) == sorted(
        (KIND_GAP, y, start, start + 7, 0, 9) for y in range(3, 13) for start in (200, 211))


@pytest.mark.parametrize("thickness,expected", [(1, 1), (2, 4), (3, 9), (4, 16), (5, None)])
def test_thin_horizontal_trace(thickness, expected):
    canvas = Canvas(10)
    canvas.fill(1000, 1400, 2, 1 + thickness)
    groups = run_canvas(canvas, gap_sq=36, width_sq=25)
    found = defects(groups)
    if expected is None:
        assert found == []
    else:
        assert summary(found) == [(KIND_VERTICAL, 1 + thickness, 1000, 1400, thickness, expected)]
        assert groups[2 + thickness][-1]["defects"] == 1


def test_one_pixel_bump_on_vertical_trace():
    canvas = Canvas(32)
    canvas.fill(6000, 6009, 0, 30)
    canvas.fill(6010, 6010, 15)
    assert defects(run_canvas(canvas, gap_sq=36, width_sq=25)) == []


def test_tall_pad_has_no_vertical_record():
    canvas = Canvas(52)
    canvas.fill(100, 199, 0, 49)
    assert defects(run_canvas(canvas, gap_sq=961, width_sq=961)) == []

    canvas = Canvas(12)
    canvas.fill(100, 199, 0, 9)
    found = defects(run_canvas(canvas, gap_sq=961, width_sq=961))
    assert summary(found) == [(KIND_VERTICAL, 9, 100, 199, 10, 100)]


def test_two_line_neck():
    canvas = Canvas(10)
    canvas.fill(1800, 2200, 0, 5)
    canvas.erase(1950, 2050, 2, 5)
    found = defects(run_canvas(canvas, gap_sq=36, width_sq=25))
    assert summary(found) == [(KIND_VERTICAL, 1, 1800, 2200, 2, 4)]


@pytest.mark.parametrize("upper,lower", [((90, 99), (100, 109)), ((100, 109), (90, 99))])
def test_corner_contact(upper, lower):
    lines = [[] for _ in range(20)] + [[upper], [lower]]
    found = defects(run_lines(lines, width_sq=2), KIND_WIDTH)
    assert summary(found) == [(KIND_WIDTH, 21, lower[0], lower[1], 1, 1)]


def test_corner_two_lines_apart_makes_no_width():
    lines = [[(90, 99)], [(90, 109)], [(100, 109)]]
    found = defects(run_lines(lines, width_sq=101), KIND_WIDTH)
    assert summary(found) == [(KIND_WIDTH, 0, 90, 99, 0, 100), (KIND_WIDTH, 2, 100, 109, 0, 100)]


def test_ties_go_to_smallest_k():
    lines = [[(y + 16 * j, y + 16 * j + 7) for j in range(8)] for y in range(10)]
    found = [r for r in defects(run_lines(lines, gap_sq=100)) if r["line"] == 9 and r["start"] < 100]
    assert {(r["dy"], r["d2"]) for r in found} == {(4, 25)}


def test_same_component_uses_joins_up_to_run():
    canvas = Canvas(6)
    canvas.fill(100, 129, 0)
    canvas.fill(100, 105, 1, 4)
    canvas.fill(124, 129, 1, 3)
    canvas.fill(112, 117, 2, 3)
    canvas.fill(114, 129, 4)
    found = [r for r in defects(run_canvas(canvas, gap_sq=37)) if r["line"] == 4]
    assert summary(found) == [(KIND_GAP, 4, 100, 105, 1, 36)]


# Labels and the alias table

def test_window_and_table_sizes():
    assert (bowline.DEPTH, bowline.ALIAS_ENTRIES, bowline.ALIAS_LIFETIME) == (6, 32, 7)


def test_alias_table_rules():
    table = AliasTable()
    assert table.join(1, 2, 0)
    assert table.join(3, 4, 0)
    assert table.join(2, 4, 1)
    assert table.entries[:3] == [[1, 4, 0], [3, 4, 0], [2, 4, 1]]
    assert [table.resolve(label) for label in (1, 2, 3, 4, 5)] == [4, 4, 4, 4, 5]

    table.expire(bowline.ALIAS_LIFETIME - 1)
    assert table.live() == 3
    table.expire(bowline.ALIAS_LIFETIME)
    assert table.entries[:3] == [None, None, [2, 4, 1]]
    assert table.join(6, 7, 7)
    assert table.entries[0] == [6, 7, 7]

    for label in range(100, 100 + bowline.ALIAS_ENTRIES - 2):
        assert table.join(label, 4, 7)
    assert table.live() == bowline.ALIAS_ENTRIES
    before = [list(entry) for entry in table.entries]
    assert not table.join(4, 99, 7)
    assert table.entries == before


def test_comb_of_twenty_fits():
    canvas = Canvas(20)
    comb(canvas, 2000, 0, 20)
    groups = run_canvas(canvas, gap_sq=25, width_sq=25)
    assert defects(groups) == []
    assert not any(record["alias"] for record in line_records(groups))


def test_comb_that_fills_the_table():
    canvas = Canvas(20)
    comb(canvas, 2000, 0, FILLING_COMB)
    groups = run_canvas(canvas, gap_sq=25, width_sq=25)
    assert defects(groups) == []
    assert not any(record["alias"] for record in line_records(groups))

    checker = Checker(Settings(25, 25))
    for line in canvas.image()[:7]:
        checker.check_line(line)
    assert checker.alias.live() == bowline.ALIAS_ENTRIES


@pytest.mark.parametrize("spacing,overflow", [(6, True), (7, False)])
def test_joins_add_up_within_seven_lines(spacing, overflow):
    canvas = Canvas(40)
    comb(canvas, 2000, 0, 20)
    comb(canvas, 3000, spacing, 20)
    groups = run_canvas(canvas, gap_sq=25, width_sq=25)
    flagged = [y for y, record in enumerate(line_records(groups)) if record["alias"]]
    assert flagged == (list(range(6 + spacing, 13 + spacing)) if overflow else [])
    assert defects(groups) == []


def test_hanging_comb_needs_no_joins():
    canvas = Canvas(14)
    canvas.fill(2000, 2233, 0, 5)
    for n in range(20):
        canvas.fill(2000 + 12 * n, 2005 + 12 * n, 6, 12)
    groups = run_canvas(canvas, gap_sq=25, width_sq=25)
    assert defects(groups) == []
    assert not any(record["alias"] for record in line_records(groups))


def u_after_full_table():
    """A comb whose joins fill the table, then a U whose join is lost."""
    canvas = Canvas(24)
    comb(canvas, 2000, 0, FILLING_COMB)
    canvas.fill(3000, 3007, 6, 9)
    canvas.fill(3011, 3018, 6, 9)
    canvas.fill(3000, 3018, 10, 12)
    return canvas


def test_alias_overflow_suppresses_seven_lines(monkeypatch):
    canvas = u_after_full_table()
    groups = run_canvas(canvas, gap_sq=25, width_sq=25)
    assert [y for y, record in enumerate(line_records(groups)) if record["alias"]] == list(range(10, 17))
    assert [r for r in defects(groups, KIND_GAP) if r["dy"] >= 1] == []

    # Without suppression the lost join gives false gaps
    original = Checker._run_minimum
    monkeypatch.setattr(Checker, "_run_minimum",
                        lambda self, runs, i, label, suppressed: original(self, runs, i, label, False))
    false_gaps = [r for r in defects(run_canvas(canvas, gap_sq=25, width_sq=25), KIND_GAP) if r["dy"] >= 1]
    assert {(r["line"], r["dy"], r["d2"]) for r in false_gaps} == {(10, 1, 0), (11, 2, 1), (12, 3, 4)}


def test_comb_one_finger_too_many_overflows():
    canvas = Canvas(24)
    comb(canvas, 2000, 0, OVERFLOWING_COMB)
    groups = run_canvas(canvas, gap_sq=25, width_sq=25)
    assert [y for y, record in enumerate(line_records(groups)) if record["alias"]] == list(range(6, 13))
    assert defects(groups) == []


def test_suppression_starts_at_overflow_run():
    canvas = Canvas(42)
    comb(canvas, 2000, 18, OVERFLOWING_COMB)
    for x, y in ((1000, 24), (3000, 24), (3100, 30), (3200, 31)):
        canvas.fill(x, x + 5, y - 4, y - 2)
        canvas.fill(x, x + 5, y, y + 2)
    found = [r for r in defects(run_canvas(canvas, gap_sq=25, width_sq=0), KIND_GAP) if r["dy"] == 2]
    assert [(r["line"], r["start"]) for r in found] == [(24, 1000), (31, 3200)]


def test_new_frame_clears_labels_window_and_suppression():
    canvas = Canvas(24)
    comb(canvas, 2000, 0, OVERFLOWING_COMB)
    canvas.fill(5000, 5009, 8)
    canvas.fill(5000, 5009, 10)
    canvas.fill(6000, 6009, 10)
    canvas.fill(6000, 6009, 12)
    canvas.frames = {0, 9}
    groups = run_canvas(canvas, gap_sq=25, width_sq=0)
    records = line_records(groups)
    assert [record["line"] for record in records] == list(range(9)) + list(range(15))
    assert [y for y, record in enumerate(records) if record["alias"]] == [6, 7, 8]
    assert summary(defects(groups, KIND_GAP)) == [(KIND_GAP, 3, 6000, 6009, 2, 1)]

    canvas.frames = {0}
    assert defects(run_canvas(canvas, gap_sq=25, width_sq=0), KIND_GAP) == []


def test_lines_before_frame_produce_nothing():
    lines = [ImageLine([(100, 104)]), ImageLine([(100, 104)]), ImageLine([(100, 104)], frame=True)]
    groups = check(lines, Settings(36, 36))
    assert len(groups) == 1
    assert decode(groups[0][-1])["line"] == 0
    assert decode(groups[0][0]) == {"kind": KIND_WIDTH, "line": 0, "start": 100, "end": 104,
                                    "dy": 0, "d2": 25}


def test_label_renewal_keeps_component():
    trace = (16100, 16107)
    lines = []
    for y in range(80):
        phase = 11 * (y % 3)
        lines.append([(32 * j + phase, 32 * j + phase) for j in range(500)] + [trace])
    checker = Checker(Settings(gap_sq=2, width_sq=1, label_start=65500))
    renewed = []
    for y, runs in enumerate(lines):
        label_before = checker.window[0].labels[-1] if checker.window else None
        records = checker.check_line(ImageLine(runs, frame=y == 0))
        assert len(records) == 1
        if label_before is not None and checker.window[0].labels[-1] != label_before:
            renewed.append(y)
            assert checker.alias.resolve(label_before) == checker.window[0].labels[-1]
    assert renewed == [66]


def reissue_records():
    """A trace issued label 1000, then dots until label 1000 is issued again, to a dot two lines below it."""
    start_label = 1000
    checker = Checker(Settings(gap_sq=2, width_sq=1, label_start=start_label))
    trace = (100, 107)
    dots = [[(200 + 31 * j + phase, 200 + 31 * j + phase) for j in range(511)] for phase in (0, 10, 20)]

    def remaining():
        return (start_label - checker.counter) & 0xFFFF

    groups = [checker.check_line(ImageLine([trace] + dots[0], frame=True))]
    y = 1
    while remaining() > 1022:
        groups.append(checker.check_line(ImageLine([trace] + dots[y % 3])))
        y += 1
    groups.append(checker.check_line(ImageLine([trace] + dots[y % 3][:remaining() - 511])))
    groups.append(checker.check_line(ImageLine(dots[(y + 1) % 3])))
    assert remaining() == 0
    groups.append(checker.check_line(ImageLine([(104, 104)])))
    assert checker.window[0].labels[0] == start_label
    return [decode(record) for record in groups[-1]]


def test_reissued_label_does_not_merge(monkeypatch):
    found = reissue_records()
    assert summary(found[:-1]) == [(KIND_GAP, found[-1]["line"], 104, 104, 2, 1)]

    # Without renewal the dot shares the trace's label and the gap is missed
    monkeypatch.setattr(bowline, "RENEW_AGE", 1 << 16)
    assert reissue_records()[:-1] == []


# Cut lines and overflow

def pour_image(cut_lines=(4, 5)):
    canvas = Canvas(16)
    canvas.fill(12000, 12999, 0, 14)
    stripes = [(9000 * j // 512, 9000 * j // 512 + 5) for j in range(600)]
    for y in cut_lines:
        canvas.set_runs(y, stripes + canvas.runs(y))
    return canvas


def test_cut_lines_make_no_false_gaps(monkeypatch):
    canvas = pour_image()
    groups = run_canvas(canvas, gap_sq=36, width_sq=4)
    assert defects(groups) == []
    assert [(r["overflow"], r["cut"], r["runs"]) for r in line_records(groups)[4:6]] == [(1, 9000, 512)] * 2

    # Without the cut column the relabelled pour meets its old runs
    original = bowline.prepare_runs

    def uncut(line):
        runs, overflow, _ = original(line)
        return runs, overflow, bowline.NOT_CUT

    monkeypatch.setattr(bowline, "prepare_runs", uncut)
    false_gaps = defects(run_canvas(canvas, gap_sq=36, width_sq=4), KIND_GAP)
    assert {(r["line"], r["dy"], r["d2"]) for r in false_gaps if r["line"] == 6} == {(6, 3, 4)}


def test_overflow_flag_and_cut_column():
    exactly = [(16 * j, 16 * j + 3) for j in range(512)]
    one_more = exactly + [(8192, 8195)]
    groups = run_lines([exactly, [], one_more], gap_sq=36, width_sq=4)
    records = line_records(groups)
    assert (records[0]["overflow"], records[0]["cut"], records[0]["runs"]) == (0, 0, 512)
    assert (records[2]["overflow"], records[2]["cut"], records[2]["runs"]) == (1, 8192, 512)


def test_dropped_run_is_no_neighbour():
    runs = [(20 * j, 20 * j + 5) for j in range(512)] + [(10237, 10240)]
    groups = run_lines([runs], gap_sq=25)
    assert defects(groups) == []
    assert line_records(groups)[0]["cut"] == 10237


def test_cut_clears_stack_and_blocks_vertical_records():
    wide = [(16 * j, 16 * j + 3) for j in range(513)]
    lines = [[(8000, 8300)], wide, [(8180, 8300)], []]
    groups = run_lines(lines, width_sq=25)
    assert defects(groups, KIND_VERTICAL) == []

    lines = [[(8000, 8300)], [], [(8180, 8300)], []]
    found = defects(run_lines(lines, width_sq=25), KIND_VERTICAL)
    assert summary(found) == [(KIND_VERTICAL, 0, 8000, 8300, 1, 1), (KIND_VERTICAL, 2, 8180, 8300, 1, 1)]


def test_run_ending_next_to_cut_column():
    wide = [(16 * j, 16 * j + 3) for j in range(513)]
    for last, expected in ((8191, []), (8190, [(KIND_VERTICAL, 1, 8185, 8190, 1, 1)])):
        found = defects(run_lines([wide, [(8185, last)], []], width_sq=25), KIND_VERTICAL)
        assert summary(found) == expected

    for last, expected in ((8191, []), (8190, [(KIND_GAP, 1, 8183, 8190, 1, 9)])):
        found = [r for r in defects(run_lines([wide, [(8183, last)]], gap_sq=10)) if r["line"] == 1]
        assert summary(found) == expected


def test_run_at_east_edge_when_nothing_is_cut(monkeypatch):
    edge = (bowline.WIDTH - 8, bowline.WIDTH - 1)
    lines = [[edge], [edge], [], [edge]]
    expected = [(KIND_VERTICAL, 1, edge[0], edge[1], 2, 4), (KIND_GAP, 3, edge[0], edge[1], 2, 1)]
    groups = run_lines(lines, gap_sq=2, width_sq=5)
    assert summary(defects(groups)) == sorted(expected)
    assert [record["cut"] for record in line_records(groups)] == [0] * 4

    # Counting an uncut line as cut at 16,384 would drop both records
    monkeypatch.setattr(bowline, "NOT_CUT", bowline.WIDTH)
    assert defects(run_lines(lines, gap_sq=2, width_sq=5)) == []


# Window candidates

def test_window_candidates_under_fine_comb():
    comb_runs = [(x, x) for x in range(170, 197, 2)]
    found = defects(run_lines([comb_runs, [], [(200, 300)]], gap_sq=961))
    assert [(r["dy"], r["d2"]) for r in found if r["line"] == 2] == [(2, 122)]

    near_runs = [(x, x) for x in range(190, 197, 2)]
    found = defects(run_lines([near_runs, [], [(200, 300)]], gap_sq=961))
    assert [(r["dy"], r["d2"]) for r in found if r["line"] == 2] == [(2, 10)]



@pytest.mark.parametrize("k", [bowline.DEPTH - 1, bowline.DEPTH])
def test_reach_edges_move_the_candidates(k):
    def smallest_gap(window_runs):
        lines = [window_runs] + [[] for _ in range(k - 1)] + [[(1000, 1007)]]
        found = [r for r in defects(run_lines(lines, gap_sq=961)) if r["line"] == k]
        return [(r["dy"], r["d2"]) for r in found]

    # Runs ending at a.start - 31 are in reach, so the first four start there
    assert smallest_gap([(x, x) for x in range(969, 981, 2)]) == [(k, 24 * 24 + (k - 1) ** 2)]
    assert smallest_gap([(x, x) for x in range(968, 982, 2)]) == [(k, 23 * 23 + (k - 1) ** 2)]

    # Runs starting at a.end + 31 are in reach, so the last eight end there
    assert smallest_gap([(x, x) for x in range(1010, 1039, 2)]) == [(k, 16 * 16 + (k - 1) ** 2)]
    assert smallest_gap([(x, x) for x in range(1010, 1041, 2)]) == [(k, 16 * 16 + (k - 1) ** 2)]
    assert smallest_gap([(x, x) for x in range(1009, 1040, 2)]) == [(k, 15 * 15 + (k - 1) ** 2)]

# Line length errors

def test_short_line_ends_at_beat_1023():
    runs = [(100, 110), (16360, 16375), (16380, 16383)]
    groups = run_lines([runs, runs], width_sq=65)
    records = line_records(groups)
    assert (records[0]["error"], records[0]["runs"], records[1]["error"], records[1]["runs"]) == (0, 3, 0, 3)

    lines = [ImageLine(list(runs)), ImageLine(list(runs), short=True)]
    groups = run_lines(lines, width_sq=65)
    records = line_records(groups)
    assert (records[1]["error"], records[1]["runs"]) == (1, 2)
    found = [r for r in defects(groups, KIND_WIDTH) if r["line"] == 1]
    assert summary(found) == [(KIND_WIDTH, 1, 16360, 16367, 0, 64)]


# Records and case files

def test_record_packing():
    record = defect_record(KIND_WIDTH, 0x1234, 100, 200, 3, 517)
    assert record == 0x448D00640320C205
    assert decode(record) == {"kind": KIND_WIDTH, "line": 0x1234, "start": 100, "end": 200,
                              "dy": 3, "d2": 517}

    record = line_record(0x00FF, 9000, 512, True, False, True, False, 37)
    assert record == 0xC03FE32880280025
    assert decode(record) == {"kind": KIND_LINE, "line": 0xFF, "cut": 9000, "runs": 512,
                              "overflow": 1, "overrun": 0, "alias": 1, "error": 0, "defects": 37}
    assert decode(line_record(7, bowline.NOT_CUT, 0, False, False, False, True, 0))["cut"] == 0


def test_case_file_round_trip(tmp_path, capsys):
    lines = [ImageLine([(100, 104), (108, 120)], frame=True), ImageLine([(100, 120)], short=True)]
    settings = Settings(gap_sq=36, width_sq=25, label_start=65530, pitch=0)
    expected = [record for group in check(lines, settings) for record in group]
    path = tmp_path / "small.hex"
    write_case(path, Case(settings, lines, expected))

    case = read_case(path)
    assert case.settings == settings
    assert case.lines == lines
    assert case.expected == expected
    assert case.right == []
    assert main([str(path), "--check"]) == 0

    # A changed record must be caught
    words = path.read_text().split()
    words[-1] = f"{int(words[-1], 16) ^ 1:08x}"
    path.write_text("\n".join(words) + "\n")
    assert main([str(path), "--check"]) == 1
    assert "MISMATCH" in capsys.readouterr().err

    # Right outcomes of known limits follow the records
    right = [RightOutcome(3, 1, True, defect_record(KIND_GAP, 1, 100, 120, 2, 1)),
             RightOutcome(6, 0, False, expected[0])]
    write_case(path, Case(settings, lines, expected, right))
    case = read_case(path)
    assert (case.expected, case.right) == (expected, right)
    path.write_text("\n".join(path.read_text().split()[:-1]) + "\n")
    with pytest.raises(ValueError):
        read_case(path)


@pytest.mark.parametrize("name", sorted(cases.CASES))
def test_case_file_is_current(name):
    case = cases.CASES[name]()
    path = cases.CASE_FOLDER / f"{name}.hex"
    assert path.read_text() == "".join(f"{word:08x}\n" for word in case_words(case)), \
        "regenerate with python3 -m model.cases"
    assert len(case.lines) <= (80 if name in ("labels", "renewals") else 60)


def test_peak_case_load():
    case = cases.peak_case()
    assert [len(line.runs) for line in case.lines] == [512] * 24
    groups = check(case.lines, case.settings)
    assert all(len(group) > 1 for group in groups)


def test_walk_cases_overflow_only_where_meant():
    # The bench wants every line of at most 512 runs whole, so only walk_overflow may hold longer lines
    for name in ("walk_capped", "walk_zero", "walk_latency"):
        case = cases.CASES[name]()
        assert max(len(line.runs) for line in case.lines) <= bowline.MAX_RUNS, name

    case = cases.walk_overflow_case()
    assert [len(line.runs) for line in case.lines[2:8]] == [690] * 6
    flags = [group[-1]["overflow"] for group in
             ([decode(record) for record in group] for group in check(case.lines, case.settings))]
    bus_lines = len(cases.bus_handover_frame()) + cases.TRAILING_BLANK_LINES
    assert flags == [0, 0] + [1] * 6 + [0] * cases.TRAILING_BLANK_LINES + [0] * bus_lines


def test_alias_case_fills_and_overflows_the_table():
    case = cases.alias_case()
    checker = Checker(case.settings)
    live = []
    for line in case.lines:
        checker.check_line(line)
        live.append(checker.alias.live())
    assert live[6] == bowline.ALIAS_ENTRIES

    groups = [[decode(record) for record in group] for group in check(case.lines, case.settings)]
    flagged = [y for y, group in enumerate(groups) if group[-1]["alias"]]
    assert flagged == list(range(25, 32)) + [42, 43, 44]
    gaps = {(y, r["start"], r["dy"]) for y, group in enumerate(groups) for r in group[:-1]
            if r["kind"] == KIND_GAP}
    assert {(6, 6000, 2), (25, 1000, 2), (32, 4200, 3), (32, 4400, 2), (47, 5000, 2)} <= gaps
    assert not any(y in range(25, 32) and start > 3000 for y, start, _ in gaps)


def test_window_case_reaches_the_deepest_lanes():
    case = cases.window_case()
    groups = [[decode(record) for record in group] for group in check(case.lines, case.settings)]
    records = [r for group in groups for r in group[:-1]]

    # Every dx of reach on both sides, in lanes DEPTH - 1 and DEPTH
    for k in (bowline.DEPTH - 1, bowline.DEPTH):
        values = sorted(r["d2"] - (k - 1) ** 2 for y in (bowline.DEPTH, 2 * bowline.DEPTH + 1)
                        for r in groups[y] if r["kind"] == KIND_GAP and r["dy"] == k)
        assert values == sorted([0] + [dx * dx for dx in range(1, 31)] * 2)

    # Smallest widths found in the two deepest lanes
    widths = {(r["dy"], r["d2"]) for r in records if r["kind"] == KIND_WIDTH}
    assert {(5, 26), (5, 29), (5, 34), (5, 50), (5, 61), (6, 37), (6, 40), (6, 45)} <= widths

    # Candidate windows at the edges of reach, in every lane
    last = groups[-1]
    for k in range(1, bowline.DEPTH + 1):
        found = [r["d2"] - (k - 1) ** 2 for r in last if r["kind"] == KIND_GAP and r["dy"] == k]
        assert found[:4] == [24 * 24, 23 * 23, 16 * 16, 15 * 15]


# Known limits
# Each xfail test asserts the right outcome, which the present specification misses on purpose.

def test_known_limit_cases_differ_from_the_rules():
    right = []
    for case in (cases.limits_case(), cases.renewals_case()):
        groups = check(case.lines, case.settings)
        for entry in case.right:
            assert (entry.record in groups[entry.line]) != entry.has, describe_entry(entry)
        right += case.right
    assert {entry.review_case for entry in right} == {3, 4, 6}


def test_known_limits_under_the_present_rules():
    # S3: only the near trace's gap on the plane's first line, although the far one is below the limit too
    canvas = Canvas(cases.PLANE_TOP + 16)
    cases.plane_under_two_traces(canvas, 1000)
    groups = run_canvas(canvas, cases.LIMITS_GAP_SQ, cases.LIMITS_WIDTH_SQ)
    found = [r for r in defects(groups, KIND_GAP) if r["line"] == cases.PLANE_TOP]
    assert [(r["dy"], r["d2"]) for r in found] == [(2, 1)]
    assert 9 < cases.LIMITS_GAP_SQ

    # S4: the burst overflows the table and the stub's gap is suppressed
    settings = Settings(gap_sq=2, width_sq=1)
    burst = cases.renewal_burst_line(settings)
    canvas = cases.renewal_burst_image(burst + bowline.DEPTH + 2, burst)
    groups = run_canvas(canvas, settings.gap_sq, settings.width_sq)
    assert [y for y, record in enumerate(line_records(groups)) if record["alias"]] == \
        list(range(burst, burst + bowline.DEPTH + 1))
    assert defects(groups) == []

    # S4 with joins: a comb of sixty fingers and a crosshatch overflow the table on one line each
    groups = run_canvas(comb_of_sixty(), gap_sq=2, width_sq=0)
    assert [y for y, record in enumerate(line_records(groups)) if record["alias"]] == list(range(8, 15))
    assert defects(groups) == []
    groups = run_canvas(crosshatch(), gap_sq=300, width_sq=961)
    assert [y for y, record in enumerate(line_records(groups)) if record["alias"]] == list(range(7, 14))
    assert not [r for r in defects(groups, KIND_GAP) if r["start"] >= 15000]

    # S6: a width across three background lines
    canvas = Canvas(cases.PLANE_TOP + 16)
    cases.serpentine(canvas, 6000)
    found = defects(run_canvas(canvas, cases.LIMITS_GAP_SQ, cases.LIMITS_WIDTH_SQ))
    assert summary(found) == [(KIND_WIDTH, 23, 6092, 6190, 4, 97)]


def pad_above_stub(canvas, x, stub_line):
    """A pad two lines above a stub, whose gap is (gap, stub_line, x + 5, x + 10, dy 2, d2 1)."""
    canvas.fill(x, x + 15, stub_line - 4, stub_line - 2)
    canvas.fill(x + 5, x + 10, stub_line)


def comb_of_sixty():
    """Sixty fingers at a 6 px pitch on lines 0 to 7, closed by a bar on line 8, and a stub on line 12."""
    canvas = Canvas(20)
    for n in range(60):
        canvas.fill(2000 + 6 * n, 2001 + 6 * n, 0, 7)
    canvas.fill(2000, 2355, 8)
    pad_above_stub(canvas, 3000, 12)
    return canvas


def crosshatch():
    """A 45-degree crosshatch that the frame enters seven lines before its first crossing, and a stub on line 11."""
    canvas = Canvas(24)
    for y in range(canvas.height):
        phase = (y + 7) % 64
        for x in range(-64, 12000, 64):
            canvas.fill(x + phase, x + phase + 3, y)
            canvas.fill(x - phase + 32, x - phase + 35, y)
    pad_above_stub(canvas, 15000, 11)
    return canvas


def describe_entry(entry):
    return f"S{entry.review_case} line {entry.line}: {bowline.describe(entry.record)}"


@pytest.mark.xfail(strict=True, reason="known limit of the present specification (review case S3): a run reports "
                                       "only its smallest gap, so the far trace's gap along a wide plane is never "
                                       "reported")
def test_second_defect_along_wide_run():
    canvas = Canvas(cases.PLANE_TOP + 16)
    cases.plane_under_two_traces(canvas, 1000)
    groups = run_canvas(canvas, cases.LIMITS_GAP_SQ, cases.LIMITS_WIDTH_SQ)
    found = [r for r in defects(groups, KIND_GAP) if r["line"] == cases.PLANE_TOP]
    assert {(r["dy"], r["d2"]) for r in found} == {(2, 1), (4, 9)}


@pytest.mark.xfail(strict=True, reason="known limit of the present specification (review case S4): label renewals "
                                       "of many long traces on one line overflow the alias table and switch off "
                                       "the gap checks with k >= 1 for seven lines")
def test_renewal_burst_keeps_gap_checks():
    settings = Settings(gap_sq=2, width_sq=1)
    burst = cases.renewal_burst_line(settings)
    canvas = cases.renewal_burst_image(burst + bowline.DEPTH + 2, burst)
    groups = run_canvas(canvas, settings.gap_sq, settings.width_sq)
    assert [y for y, record in enumerate(line_records(groups)) if record["alias"]] == []
    assert summary(defects(groups)) == [(KIND_GAP, burst + 4, 16200, 16205, 2, 1)]


@pytest.mark.xfail(strict=True, reason="known limit of the present specification (review case S4): the 59 joins "
                                       "of a comb of sixty fingers on one line overflow the alias table")
def test_comb_of_sixty_keeps_gap_checks():
    groups = run_canvas(comb_of_sixty(), gap_sq=2, width_sq=0)
    assert [y for y, record in enumerate(line_records(groups)) if record["alias"]] == []
    assert summary(defects(groups)) == [(KIND_GAP, 12, 3005, 3010, 2, 1)]


@pytest.mark.xfail(strict=True, reason="known limit of the present specification (review case S4): a crosshatch "
                                       "that the frame enters makes a join for each of its cells on the line of its "
                                       "first crossings, which overflows the alias table")
def test_crosshatch_keeps_gap_checks():
    groups = run_canvas(crosshatch(), gap_sq=300, width_sq=961)
    assert [y for y, record in enumerate(line_records(groups)) if record["alias"]] == []
    assert summary(r for r in defects(groups, KIND_GAP) if r["start"] >= 15000) == \
        [(KIND_GAP, 11, 15005, 15010, 2, 1)]


@pytest.mark.xfail(strict=True, reason="known limit of the present specification (review case S6): a width with "
                                       "k >= 1 does not check the lines between the two runs, so two arms of one "
                                       "net show a width across background")
def test_no_width_across_background_between_arms():
    canvas = Canvas(cases.PLANE_TOP + 16)
    cases.serpentine(canvas, 6000)
    assert defects(run_canvas(canvas, cases.LIMITS_GAP_SQ, cases.LIMITS_WIDTH_SQ)) == []
