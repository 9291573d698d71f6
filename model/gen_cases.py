#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_cases.py  Testbench case files for Barite-PSR
# ----------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import psr_model as model  # noqa: E402

COLUMNS = model.COLUMNS
BINS = model.BINS


# ----------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------

class Case:
    def __init__(self, name, threshold_sets):
        self.name = name
        self.threshold_sets = threshold_sets
        self.hist = []
        self.cand = []
        self.frame_count = 0
        self.late = set()
        self.short_lists = False

    def beats(self, words, sof_at=None, eof_at=None):
        for position, word in enumerate(words):
            sof = int(position == sof_at)
            eof = int(position == eof_at)
            self.frame_count += sof
            self.hist.append((sof, eof, word))

    def frame(self, histograms, eof=True):
        words = [word for histogram in histograms for word in model.histogram_beats(histogram)]
        self.beats(words, sof_at=0, eof_at=len(words) - 1 if eof else None)
        return self.frame_count - 1

    def lists(self, wait, words, sof=True):
        for position, word in enumerate(words):
            self.cand.append((wait, int(sof and position == 0), word))


def check_waits(outcome):
    # A missing list must be resolved by a cand_sof whose hist_sof can be taken before
    # pixel p+65 starts, or hist_ready stays low for good.
    frames = outcome.frames
    for k, frame in enumerate(frames):
        known = len(frame.lists or [])
        if known >= len(frame.pixels):
            continue
        later = [j for j in range(k + 1, len(frames)) if frames[j].lists is not None]
        if not later:
            continue
        gather = frame.first_pixel + known + model.LOOKAHEAD
        if frames[later[0]].first_pixel >= gather:
            raise ValueError(f"frame {k} pixel {known} waits for a list that cannot come")


def write_case(case, root):
    model.check_order(case.hist, case.cand)
    # The bench offers the late lists after their gather has started, so the
    # model sees their places as empty.
    model_cand = [(wait, sof, None if position in case.late else word)
                  for position, (wait, sof, word) in enumerate(case.cand)]
    outcome = model.run(case.hist, model_cand, case.threshold_sets, width=model.DESIGN_WIDTH)
    if outcome.pending:
        raise ValueError(f"{case.name}: {outcome.pending} pixels never get a result")
    # A paced case leaves its pixels without a list to the judgement itself,
    # which never waits for one.
    if not case.short_lists:
        check_waits(outcome)
    if max((wait for wait, _, _ in case.cand), default=0) > 0x7F:
        raise ValueError(f"{case.name}: wait index does not fit in 7 bits")

    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    hist_lines = [f"{(sof << 65) | (eof << 64) | data:017x}" for sof, eof, data in case.hist]
    cand_lines = [f"{(wait << 65) | (sof << 64) | data:018x}" for wait, sof, data in case.cand]
    expect_lines = [f"{(sof << 65) | (eof << 64) | data:017x}"
                    for sof, eof, data in outcome.results]
    config_lines = [len(case.threshold_sets)]
    for thresholds in case.threshold_sets:
        config_lines += [thresholds.adj, thresholds.diag, thresholds.min_support]
    config_lines += outcome.counters.words()

    files = {
        "counts.hex": [f"{len(lines):08x}" for lines in (hist_lines, cand_lines, expect_lines)],
        "hist.hex": hist_lines,
        "cand.hex": cand_lines,
        "expect.hex": expect_lines,
        "config.hex": [f"{value:08x}" for value in config_lines],
    }
    for file_name, lines in files.items():
        (folder / file_name).write_text("".join(line + "\n" for line in lines))
    return outcome


def statistics(case, outcome):
    counters = outcome.counters
    rejected = sum(counters.reject_rank)
    returned = sum(((data >> 15) & 1) + ((data >> 31) & 1) for _, _, data in outcome.results)
    return {
        "case": case.name,
        "frames": case.frame_count,
        "beats": len(case.hist),
        "lists": len(case.cand),
        "pixels": len(outcome.results),
        "kept": outcome.kept,
        "returned": returned,
        "rejected": rejected,
        "by_rank": "/".join(str(value) for value in counters.reject_rank),
        "missing": counters.missing_lists,
        "hist_err": counters.hist_framing_errors,
        "cand_err": counters.cand_framing_errors,
    }


# ----------------------------------------------------------------
# Histogram scenes
# ----------------------------------------------------------------

def poisson(rng, mean):
    if mean <= 0:
        return 0
    limit = math.exp(-mean)
    count, product = 0, rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def flat(level):
    return [level] * BINS


def noise(rng, mean):
    return [min(255, poisson(rng, mean)) for _ in range(BINS)]


def add_pulse(histogram, center, height, shape=(0.15, 0.5, 1.0, 0.5, 0.15)):
    half = len(shape) // 2
    for offset, weight in enumerate(shape):
        bin_index = center + offset - half
        if 0 <= bin_index < BINS:
            histogram[bin_index] = min(255, histogram[bin_index] + int(height * weight))


def engine_list(rng, histogram, count=4):
    # Local maxima ranked by height, as the histogram engine reports them.
    peaks = []
    for b in range(BINS):
        left = histogram[b - 1] if b > 0 else -1
        right = histogram[b + 1] if b < BINS - 1 else -1
        if histogram[b] >= left and histogram[b] > right:
            peaks.append((histogram[b], b))
    peaks.sort(key=lambda peak: (-peak[0], peak[1]))
    while len(peaks) < count:
        b = rng.randrange(BINS)
        peaks.append((histogram[b], b))
    return model.pack_list([model.pack_entry(1, b, height) for height, b in peaks[:count]])


def scene(rng, lines, objects, glints, mean_range=(1.0, 24.0), height_range=(30, 200)):
    pixels = lines * COLUMNS
    histograms = [noise(rng, rng.uniform(*mean_range)) for _ in range(pixels)]

    # extended returns
    for _ in range(objects):
        height = rng.randint(min(2, lines), min(lines, 4))
        width = rng.randint(3, 16)
        top = rng.randrange(lines - height + 1)
        left = rng.randrange(COLUMNS - width + 1)
        center = rng.randrange(6, BINS - 6)
        slope = rng.choice((0.0, 0.0, 0.1, -0.1, 0.2))
        strength = rng.randint(*height_range)
        for n in range(top, top + height):
            for x in range(left, left + width):
                shift = round(slope * (x - left)) + rng.choice((-1, 0, 0, 0, 1))
                level = int(strength * rng.uniform(0.6, 1.2))
                add_pulse(histograms[n * COLUMNS + x], center + shift, level)

    # single-pixel glints
    for _ in range(glints):
        index = rng.randrange(pixels)
        add_pulse(histograms[index], rng.randrange(BINS), rng.randint(80, 250), (0.2, 1.0, 0.2))

    return histograms


def engine_lists(rng, histograms):
    return [engine_list(rng, histogram) for histogram in histograms]


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------

def case_workload():
    rng = random.Random(11)
    case = Case("workload", [model.ThresholdSet(0x28, 0x38, 3)])
    for _ in range(3):
        histograms = scene(rng, 6, objects=28, glints=40)
        k = case.frame(histograms)
        case.lists(k, engine_lists(rng, histograms))
    return case


def random_list(rng, histogram, bins_nearby):
    entries = []
    for rank in range(4):
        roll = rng.random()
        if roll < 0.15:
            entries.append(model.pack_entry(0, rng.randrange(BINS), rng.randrange(256)))
            continue
        if roll < 0.30 and entries:
            bin_index = model.unpack_entry(rng.choice(entries))[1]
        elif roll < 0.75 and bins_nearby:
            bin_index = min(BINS - 1, max(0, rng.choice(bins_nearby) + rng.randint(-2, 2)))
        else:
            bin_index = rng.randrange(BINS)
        if rng.random() < 0.3 and entries:
            amplitude = model.unpack_entry(rng.choice(entries))[2]
        else:
            amplitude = rng.choice((histogram[bin_index], rng.randrange(256), 255, 0))
        entries.append(model.pack_entry(1, bin_index, amplitude))
    return model.pack_list(entries)


def case_random():
    rng = random.Random(23)
    case = Case("random", [model.ThresholdSet(0x1C, 0x2A, 2)])
    for _ in range(3):
        lines = 4
        histograms = []
        centres = []
        for index in range(lines * COLUMNS):
            kind = rng.random()
            if kind < 0.1:
                histogram = [rng.randrange(256) for _ in range(BINS)]
            elif kind < 0.15:
                histogram = flat(rng.randrange(256))
            else:
                histogram = noise(rng, rng.uniform(0.0, 40.0))
            mine = [rng.randrange(BINS) for _ in range(rng.randint(0, 3))]
            # Copy a peak from the left or upper neighbour so support appears at random.
            for neighbour in (index - 1, index - COLUMNS, index - COLUMNS - 1):
                if neighbour >= 0 and centres[neighbour] and rng.random() < 0.5:
                    mine.append(rng.choice(centres[neighbour]) + rng.randint(-1, 1))
            mine = [min(BINS - 1, max(0, b)) for b in mine]
            for b in mine:
                add_pulse(histogram, b, rng.randint(10, 250))
            centres.append(mine)
            histograms.append(histogram)
        lists = []
        for index, histogram in enumerate(histograms):
            nearby = list(centres[index])
            for neighbour, _ in model.present_neighbours(index, len(histograms)):
                nearby += centres[neighbour]
            lists.append(random_list(rng, histogram, nearby))
        k = case.frame(histograms)
        case.lists(k, lists)
    return case


EDGE_BINS = (0, 1, 2, 125, 126, 127)


def edge_histogram(rng):
    level = rng.randint(2, 20)
    histogram = flat(level)

    # Dead-time dip at the low end or a cut at the high end, with the lost counts moved
    # into the same beat so the ambient stays at the flat level and the net goes negative.
    if rng.random() < 0.35:
        for b in (0, 1, 2):
            histogram[b] = 0
        for b in (3, 4, 5, 6, 7):
            histogram[b] = level + math.ceil(3 * level / 5)
    if rng.random() < 0.35:
        for b in (125, 126, 127):
            histogram[b] = 0
        for b in (120, 121, 122, 123, 124):
            histogram[b] = level + math.ceil(3 * level / 5)
    return histogram


def boundary_histogram(net):
    histogram = flat(6)
    histogram[63] += net // 3
    histogram[64] += net - 2 * (net // 3)
    histogram[65] += net // 3
    return histogram


def edge_frame(rng, lines, thresholds):
    histograms = [edge_histogram(rng) for _ in range(lines * COLUMNS)]

    # Returns at the ends of the range, over patches that include the corners.
    corners = [(0, 0), (0, COLUMNS - 1), (lines - 1, 0), (lines - 1, COLUMNS - 1)]
    patches = [(n, x, rng.choice(EDGE_BINS)) for n, x in corners]
    patches += [(rng.randrange(lines), rng.randrange(COLUMNS), rng.choice(EDGE_BINS))
                for _ in range(10 * lines)]
    for top, left, center in patches:
        strength = rng.randint(8, 60)
        for n in range(top - 1, top + 2):
            for x in range(left - 1, left + 2):
                if 0 <= n < lines and 0 <= x < COLUMNS and rng.random() < 0.8:
                    add_pulse(histograms[n * COLUMNS + x], center, strength)

    lists = []
    for histogram in histograms:
        entries = []
        for _ in range(4):
            b = rng.choice(EDGE_BINS) if rng.random() < 0.85 else rng.randrange(BINS)
            entries.append(model.pack_entry(1, b, histogram[b]))
        lists.append(model.pack_list(entries))

    # Threshold boundary at pixel (1, 32), bin 64: each neighbour nets exactly its
    # threshold, one more, or far more, so a >= compare raises the support from 5 to 7.
    if lines >= 3:
        centre = COLUMNS + 32
        nets = {
            -COLUMNS: 100, COLUMNS: 100,
            -1: thresholds.adj, 1: thresholds.adj + 1,
            -COLUMNS - 1: 100, -COLUMNS + 1: thresholds.diag + 1,
            COLUMNS - 1: 0, COLUMNS + 1: thresholds.diag,
        }
        for offset, net in nets.items():
            histograms[centre + offset] = boundary_histogram(net)
        histograms[centre] = boundary_histogram(40)
        lists[centre] = model.pack_list([model.pack_entry(1, 64, 50)] + [0] * 3)
    return histograms, lists


def case_edges():
    rng = random.Random(37)
    thresholds = model.ThresholdSet(0x18, 0x20, 4)
    case = Case("edges", [thresholds])
    for lines in (1, 1, 3):
        histograms, lists = edge_frame(rng, lines, thresholds)
        k = case.frame(histograms)
        case.lists(k, lists)
    return case


def case_oneline():
    rng = random.Random(41)
    case = Case("oneline", [model.ThresholdSet(0x24, 0x30, 1)])
    for _ in range(6):
        histograms = scene(rng, 1, objects=0, glints=6)
        # Runs along the line, one to twelve pixels wide.
        for _ in range(5):
            width = rng.randint(1, 12)
            left = rng.randrange(COLUMNS - width + 1)
            center = rng.randrange(4, BINS - 4)
            strength = rng.randint(25, 180)
            for x in range(left, left + width):
                add_pulse(histograms[x], center + rng.choice((-1, 0, 0, 1)), strength)
        k = case.frame(histograms)
        case.lists(k, engine_lists(rng, histograms))
    return case


def case_framing():
    rng = random.Random(53)
    case = Case("framing", [model.ThresholdSet(0x20, 0x30, 2)])

    def pixels(count):
        histograms = scene(rng, (count + COLUMNS - 1) // COLUMNS, objects=6, glints=8)
        return histograms[:count], engine_lists(rng, histograms[:count])

    def words(histograms):
        return [word for histogram in histograms for word in model.histogram_beats(histogram)]

    junk = [rng.getrandbits(64) for _ in range(16)]

    # Beats ahead of the first hist_sof after reset are not counted.
    case.beats(junk[:3])

    # Frame 0 is cut by a hist_sof on beat 6 of pixel (1, 3).
    histograms, lists = pixels(67)
    stream = words(histograms) + model.histogram_beats(scene(rng, 1, 0, 0)[0])[:6]
    case.beats(stream, sof_at=0)
    case.lists(0, junk[:2], sof=False)
    case.lists(0, lists)

    # Frame 1 carries hist_eof on beat 9 of pixel (0, 20), then stray beats follow.
    histograms, lists = pixels(20)
    stream = words(histograms) + model.histogram_beats(scene(rng, 1, 0, 0)[0])[:10]
    case.beats(stream, sof_at=0, eof_at=len(stream) - 1)
    case.beats(junk[3:7])
    case.lists(1, lists)

    # Frame 2 carries hist_eof on beat 15 of pixel (0, 31). Column 31 is the one
    # that reads as 63 if bit 5 of the column count sticks high.
    histograms, lists = pixels(32)
    case.beats(words(histograms), sof_at=0, eof_at=32 * 16 - 1)
    case.lists(2, lists)

    # Frame 3 ends normally, then three stray beats count one error.
    histograms, lists = pixels(64)
    case.frame(histograms)
    case.beats(junk[7:10])
    case.lists(3, lists[:63])

    # Frame 4 has six lists too many.
    histograms, lists = pixels(64)
    case.frame(histograms)
    case.lists(4, lists + [engine_list(rng, scene(rng, 1, 0, 0)[0]) for _ in range(6)])

    # Frame 5 has no candidate frame at all.
    histograms, lists = pixels(64)
    case.frame(histograms)

    # Frame 6 has no hist_eof, and a second cand_sof cuts its list after 40 pixels.
    histograms, lists = pixels(64)
    case.frame(histograms, eof=False)
    case.lists(6, lists[:40])
    case.lists(6, lists[40:45])

    # Frame 7 is clean and closes the stream.
    histograms, lists = pixels(64)
    case.frame(histograms)
    case.lists(7, lists)
    return case


def case_thresholds():
    rng = random.Random(67)
    sets = [
        model.ThresholdSet(0x18, 0x28, 3),
        model.ThresholdSet(0x50, 0x500, 2),
        model.ThresholdSet(0x7FF, 0x10, 1),
        model.ThresholdSet(0x08, 0x0C, 15),
    ]
    case = Case("thresholds", sets)
    for _ in sets:
        histograms = scene(rng, 3, objects=16, glints=20, height_range=(15, 120))
        k = case.frame(histograms)
        case.lists(k, engine_lists(rng, histograms))
    return case


def case_defaults():
    rng = random.Random(79)
    case = Case("defaults", [model.RESET_SET])
    for _ in range(2):
        histograms = scene(rng, 2, objects=10, glints=14, height_range=(10, 90))
        k = case.frame(histograms)
        case.lists(k, engine_lists(rng, histograms))
    return case


# ----------------------------------------------------------------
# Paced cases
# ----------------------------------------------------------------

# The bench holds the lists after the first line of each late case until
# the pixel named here has begun. Every list up to the first kept one is
# then offered after its gather has started, and the histograms wait for
# the kept lists, so the split is exact.
LATE_RESUME = {"late_lists": 2200, "late_reuse": 4180}


def first_kept(resume):
    # At one list a cycle the lists draw level with the pixels 65 places on
    # near (16 r - 1040) / 15, and the margin covers the cycles in which the
    # port is closed for a read.
    return (16 * resume - 1040) // 15 + 40


def case_pause():
    rng = random.Random(83)
    case = Case("pause", [model.ThresholdSet(0x20, 0x30, 2)])
    for lines in (1, 2):
        histograms = scene(rng, lines, objects=8, glints=10)
        k = case.frame(histograms)
        case.lists(k, engine_lists(rng, histograms))
    return case


def case_cut_frames():
    rng = random.Random(89)
    case = Case("cut_frames", [model.ThresholdSet(0x20, 0x30, 2)])
    # complete pixels, beats of the cut pixel, lines of the candidate frame
    cuts = ((2, 0, 2), (1, 7, 1), (4, 0, 2), (3, 11, 1), (1, 0, 2), (2, 3, 2))
    for complete, partial, lines in cuts:
        histograms = scene(rng, lines, objects=4, glints=6)
        words = [word for histogram in histograms[:complete + 1]
                 for word in model.histogram_beats(histogram)]
        case.beats(words[:16 * complete + partial], sof_at=0)
        case.lists(case.frame_count - 1, engine_lists(rng, histograms))
    histograms = scene(rng, 1, objects=4, glints=6)
    k = case.frame(histograms)
    case.lists(k, engine_lists(rng, histograms))
    return case


def case_unlisted():
    rng = random.Random(97)
    case = Case("unlisted", [model.ThresholdSet(0x20, 0x30, 2)])
    case.short_lists = True
    histograms = scene(rng, 36, objects=60, glints=80, mean_range=(1.0, 8.0))
    k = case.frame(histograms)
    case.lists(k, engine_lists(rng, histograms[:COLUMNS]))
    histograms = scene(rng, 2, objects=8, glints=10)
    k = case.frame(histograms)
    case.lists(k, engine_lists(rng, histograms))
    return case


def distinct_lists(rng, count, used):
    lists = []
    while len(lists) < count:
        word = model.pack_list([model.pack_entry(1, rng.randrange(BINS), rng.randrange(256))
                                for _ in range(4)])
        if word not in used:
            used.add(word)
            lists.append(word)
    return lists


def late_case(name, seed, lines, thresholds, distinct):
    rng = random.Random(seed)
    case = Case(name, [thresholds])
    case.short_lists = True
    histograms = scene(rng, lines, objects=4 * lines, glints=6 * lines, mean_range=(1.0, 8.0))
    k = case.frame(histograms)
    if distinct:
        lists = distinct_lists(rng, len(histograms), set())
    else:
        lists = engine_lists(rng, histograms)
    case.lists(k, lists)
    case.late = set(range(COLUMNS, first_kept(LATE_RESUME[name])))
    return case


def case_late_lists():
    return late_case("late_lists", 101, 38, model.ThresholdSet(0x20, 0x30, 2), False)


def case_late_reuse():
    return late_case("late_reuse", 103, 72, model.ThresholdSet(0x20, 0x30, 0), True)


def case_extra_lists():
    rng = random.Random(107)
    case = Case("extra_lists", [model.ThresholdSet(0x20, 0x30, 2)])
    histograms = scene(rng, 1, objects=6, glints=8)
    k = case.frame(histograms)
    case.lists(k, engine_lists(rng, histograms) + [rng.getrandbits(64) for _ in range(2600)])

    # The bench holds this frame's lists until its last result, so all are late.
    histograms = scene(rng, 2, objects=8, glints=10)
    k = case.frame(histograms)
    first = len(case.cand)
    case.lists(k, engine_lists(rng, histograms))
    case.late = set(range(first, len(case.cand)))

    histograms = scene(rng, 1, objects=6, glints=8)
    k = case.frame(histograms)
    case.lists(k, engine_lists(rng, histograms))
    return case


def case_sof_after_slot():
    rng = random.Random(109)
    case = Case("sof_after_slot", [model.ThresholdSet(0x20, 0x30, 0)])
    case.short_lists = True
    used = set()

    # Frame 1 stops after 20 lists, so its second line is judged without lists.
    for lines, listed in ((1, COLUMNS), (2, 20), (1, COLUMNS)):
        histograms = scene(rng, lines, objects=4 * lines, glints=6 * lines)
        k = case.frame(histograms)
        case.lists(k, distinct_lists(rng, listed, used))
    return case


PURPOSE = {
    "workload": "three 6-line frames at full rate, extended returns and glints",
    "random": "three 4-line frames of random histograms and lists",
    "edges": "returns at bins 0-2 and 125-127, dips below ambient, corners",
    "oneline": "six 1-line frames back to back",
    "framing": "histogram marker errors and candidate pairing faults",
    "thresholds": "four 3-line frames, one threshold set each",
    "defaults": "two 2-line frames judged with the reset-value set",
    "pause": "a 1-line frame, then a 2-line frame that pauses",
    "cut_frames": "six frames cut after 1 to 4 pixels, each with a whole candidate frame",
    "unlisted": "a 36-line frame with the lists of its first line only, then a 2-line frame",
    "late_lists": "a 38-line frame whose lists resume late",
    "late_reuse": "a 72-line frame with distinct lists that resume late, every candidate kept",
    "extra_lists": "a 1-line frame with 2,600 extra lists, then a 2-line frame whose lists come late",
    "sof_after_slot": "a 1-line frame, a 2-line frame with 20 lists and a 1-line frame, distinct lists, every candidate kept",
}

README_HEAD = """\
.. ----------------------------------------------------------------
.. README.rst  Barite-PSR testbench cases
.. ----------------------------------------------------------------

==============================
Barite-PSR testbench cases
==============================

Every file in this folder is generated by ``model/gen_cases.py`` from fixed
seeds, with the expected results taken from the reference model in
``model/psr_model.py``. Run ``make model`` to regenerate them and to compare
them with the committed copies. Do not edit them by hand.

1 Files
=======

Each case is a folder with the files below. Every line holds one hexadecimal
word for ``$readmemh``.

===============  ============  =====================================================
File             Digits        Contents
===============  ============  =====================================================
``counts.hex``   8             lines in ``hist.hex``, ``cand.hex`` and ``expect.hex``
``hist.hex``     17            bit 65 ``hist_sof``, bit 64 ``hist_eof``, bits 63:0 data
``cand.hex``     18            bits 71:65 wait index, bit 64 ``cand_sof``, bits 63:0 data
``expect.hex``   17            bit 65 ``res_sof``, bit 64 ``res_eof``, bits 63:0 data
``config.hex``   8             set count N, N sets of ``THRESH_ADJ``, ``THRESH_DIAG``,
                               ``MIN_SUPPORT``, then the seven final counters
===============  ============  =====================================================

The final counters are given in register order, ``REJECT_RANK0`` to
``REJECT_RANK3``, ``MISSING_LISTS``, ``HIST_FRAMING_ERRORS`` and
``CAND_FRAMING_ERRORS``, and cover the whole case from reset.

2 Ordering
==========

A candidate line with wait index k is offered once the k-th beat with
``hist_sof`` (counted from 0) has been accepted. The (k+1)-th beat with
``hist_sof`` is offered once every candidate line with ``cand_sof`` and a wait
index up to k has been accepted. Threshold set 0 is written before any
traffic. When N is above 1, set i+1 is written after pixel 65 of frame i has
been accepted and before the next ``hist_sof`` is offered, and set i applies
to frame i. Every case starts from reset.

3 Cases
=======

The cases and their statistics are listed below. Kept counts every valid
candidate that passed the support test, and Returned counts those that
reached a result beat as return 0 or return 1.

"""


FRAMING_TABLE = """

4 Framing case
==============

The ``framing`` case runs eight histogram frames in the order below after
three stray beats, which are discarded without a count because they follow
reset. Two stray candidate lists precede the first ``cand_sof`` and are
discarded.

=====  ======  =================================================  ===============================
Frame  Pixels  Fault                                              Outcome
=====  ======  =================================================  ===============================
0      67      ``hist_sof`` on beat 6 of pixel (1, 3)             1 framing error, no ``res_eof``
1      20      ``hist_eof`` on beat 9 of pixel (0, 20), then      1 framing error, no ``res_eof``
               four stray beats
2      32      ``hist_eof`` on beat 15 of pixel (0, 31)           1 framing error, no ``res_eof``
3      64      three stray beats after a normal end, list of      1 framing error, 1 missing list
               pixel 63 never sent
4      64      six lists too many                                 extra lists discarded
5      64      no candidate frame                                 64 missing lists
6      64      no ``hist_eof``, second ``cand_sof`` (wait index   1 framing error, 1 candidate
               6) after 40 lists, followed by 4 lists             framing error, 24 missing lists
7      64      none                                               stream ends
=====  ======  =================================================  ===============================
"""

TIMED_TABLE = """
5 Paced cases
=============

The cases below are run with pacing of the bench's own, after a core reset
and with ``res_ready`` held high. Where lists come too late for their gather,
the expected results take their pixels as judged with an empty list. The
first kept list K of a late case is (16 r - 1040) / 15 + 40, rounded down,
for the resume pixel r given below.

==================  ==============================================================
Case                Pacing
==================  ==============================================================
``pause``           Three runs. Frame 1 begins right after frame 0, or in the
                    first cycle of frame 0's sixth frame-end slot, or right after
                    with a pause inside its pixel (0, 1). Each run then pauses
                    at a pixel boundary of frame 1.
``cut_frames``      Section 2 alone. Each frame is cut by the next ``hist_sof``
                    while its candidate frame still arrives.
``unlisted``        Section 2 alone.
``late_lists``      The lists after line 0 wait until pixel 2,200 has begun.
                    Each list below K goes out once the pixel 65 places on has
                    begun, and each pixel from K + 65 on waits until the list 65
                    places before it is 16 cycles old.
``late_reuse``      As ``late_lists``, from pixel 4,180.
``extra_lists``     Frame 1's lists wait until the last result of frame 1 has
                    been taken, so all of them are late.
``sof_after_slot``  Two runs at full rate. Frame 1's ``hist_sof`` is taken at
                    edge T + 1, where T is the edge that takes frame 0's
                    ``hist_eof``, and its ``cand_sof`` at edge T + 16 k + 2,
                    the cycle after the first beat of its pixel (0, k), for
                    k = 10 and k = 40. Both edges are checked.
==================  ==============================================================
"""

CASES = {
    "workload": case_workload,
    "random": case_random,
    "edges": case_edges,
    "oneline": case_oneline,
    "framing": case_framing,
    "thresholds": case_thresholds,
    "defaults": case_defaults,
    "pause": case_pause,
    "cut_frames": case_cut_frames,
    "unlisted": case_unlisted,
    "late_lists": case_late_lists,
    "late_reuse": case_late_reuse,
    "extra_lists": case_extra_lists,
    "sof_after_slot": case_sof_after_slot,
}


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def readme(rows):
    columns = ["case", "pixels", "kept", "returned", "rejected",
               "missing", "hist_err", "cand_err"]
    titles = ["Case", "Pixels", "Kept", "Returned", "Rejected",
              "Missing", "Hist err", "Cand err"]
    table = [titles] + [[f"``{row['case']}``"] + [str(row[name]) for name in columns[1:]]
                        for row in rows]
    widths = [max(len(cells[column]) for cells in table) for column in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for position, cells in enumerate(table):
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip())
        if position == 0:
            lines.append(rule)
    lines.append(rule)

    purposes = ["", "The cases are built as follows.", ""]
    for row in rows:
        purposes.append(f"``{row['case']}``")
        purposes.append(f"    {PURPOSE[row['case']].capitalize()}.")
    return README_HEAD + "\n".join(lines + purposes) + FRAMING_TABLE + TIMED_TABLE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    root = pathlib.Path(args.out)
    root.mkdir(parents=True, exist_ok=True)
    columns = ["case", "frames", "beats", "lists", "pixels", "kept", "returned",
               "rejected", "by_rank", "missing", "hist_err", "cand_err"]
    print("  ".join(f"{name:>10}" for name in columns))
    rows = []
    for build in CASES.values():
        case = build()
        outcome = write_case(case, root)
        rows.append(statistics(case, outcome))
        print("  ".join(f"{rows[-1][name]:>10}" for name in columns))
    (root / "README.rst").write_text(readme(rows))


if __name__ == "__main__":
    main()
