#!/usr/bin/env python3
# ----------------------------------------------------------------
# test_psr_model.py  Hand-checked cases for the PSR model
# ----------------------------------------------------------------

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import psr_model as model  # noqa: E402
from psr_model import ThresholdSet, pack_entry, pack_list  # noqa: E402


# ----------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------

def flat(level):
    return [level] * 128


def bumped(extra):
    # Flat 10 with counts added at bins 60..62, so the ambient stays 10.
    histogram = flat(10)
    for b, value in zip((60, 61, 62), extra):
        histogram[b] += value
    return histogram


SUPPORT_60 = (20, 20, 20)
SUPPORT_80 = (20, 40, 20)


def frame_beats(histograms, eof=True):
    beats = []
    for histogram in histograms:
        beats += [(0, 0, word) for word in model.histogram_beats(histogram)]
    beats[0] = (1, 0, beats[0][2])
    if eof:
        beats[-1] = (beats[-1][0], 1, beats[-1][2])
    return beats


def lists(wait, words):
    return [(wait, int(position == 0), word) for position, word in enumerate(words)]


def marker(value):
    return pack_list([pack_entry(1, value & 0x7F, value & 0xFF)])


def return0(word):
    return word & 0xFFFF


def missing(word):
    return (word >> 47) & 1


def run(beats, cand, sets):
    return model.run(beats, cand, sets)


MARKERS = ThresholdSet(0x7FF, 0x7FF, 0)


# ----------------------------------------------------------------
# Window sums and ambient
# ----------------------------------------------------------------

def test_window_sums_at_range_ends():
    histogram = flat(12)
    histogram[0:5] = [3, 40, 7, 22, 9]
    histogram[123:128] = [14, 5, 31, 0, 60]
    assert model.ambient_level(histogram) == 12

    expected = {0: (50, 3, 14), 1: (72, 4, 24), 2: (81, 5, 21),
                125: (110, 5, 50), 126: (96, 4, 48), 127: (91, 3, 55)}
    for center, (total, bins, net) in expected.items():
        assert model.window_sum(histogram, center) == total, center
        assert model.window_bins(center) == bins, center
        assert model.net_count(histogram, 12, center) == net, center


def test_negative_net_under_dip():
    histogram = flat(20)
    histogram[0:8] = [0, 0, 0, 32, 32, 32, 32, 32]
    assert model.ambient_level(histogram) == 20
    assert model.net_count(histogram, 20, 0) == -60
    assert model.net_count(histogram, 20, 1) == -48
    assert model.net_count(histogram, 20, 2) == -36
    assert model.net_count(histogram, 20, 127) == 0


def test_ambient_rounds_down():
    histogram = flat(30)
    histogram[40:48] = [9, 9, 9, 9, 9, 9, 9, 10]
    assert model.ambient_level(histogram) == 9


def test_other_width():
    assert [model.window_bins(c, 3) for c in (0, 1, 2, 3, 64, 125, 126, 127)] == \
        [4, 5, 6, 7, 7, 6, 5, 4]
    histogram = list(range(128))
    assert model.window_sum(histogram, 1, 3) == 0 + 1 + 2 + 3 + 4
    assert model.window_sum(histogram, 126, 1) == 125 + 126 + 127


# ----------------------------------------------------------------
# Result beats
# ----------------------------------------------------------------

def test_result_beat_with_edge_bins():
    histograms = [flat(12) for _ in range(64)]
    histograms[4] = flat(12)
    histograms[4][0:5] = [3, 40, 7, 22, 9]
    histograms[4][123:128] = [14, 5, 31, 0, 60]
    histograms[6] = flat(20)
    histograms[6][0:8] = [0, 0, 0, 32, 32, 32, 32, 32]
    words = [0] * 64
    words[5] = pack_list([pack_entry(1, 0, 30), pack_entry(1, 127, 30),
                          pack_entry(1, 125, 9), pack_entry(0, 3, 77)])

    outcome = run(frame_beats(histograms), lists(0, words), [ThresholdSet(20, 0x7FF, 1)])
    assert outcome.results[5] == (0, 0, 0x0C05_1911_FD09_FF1E)
    assert outcome.counters.reject_rank == [1, 0, 0, 0]


def test_one_line_frames():
    first = [flat(10) for _ in range(64)]
    first[1] = bumped(SUPPORT_60)
    first[63] = bumped(SUPPORT_60)
    second = [flat(10) for _ in range(64)]
    candidate = pack_list([pack_entry(1, 61, 40)])
    words = [0] * 64
    for x in (0, 2, 63):
        words[x] = candidate

    beats = frame_beats(first) + frame_beats(second)
    cand = lists(0, words) + lists(1, [candidate] + [0] * 63)
    outcome = run(beats, cand, [ThresholdSet(32, 0x7FF, 2)])
    results = outcome.results

    assert len(results) == 128
    assert results[0] == (1, 0, 0x0A00_0001_0000_BD28)
    assert results[2] == (0, 0, 0x0A02_1000_0000_0000)
    assert results[63] == (0, 1, 0x0A3F_1000_0000_0000)
    assert results[64] == (1, 0, 0x0A00_1000_0000_0000)
    assert results[127][:2] == (0, 1)
    assert outcome.counters.words() == [3, 0, 0, 0, 0, 0, 0]


def test_corner_pixels():
    histograms = [flat(10) for _ in range(192)]
    for n, x in ((0, 1), (1, 0), (1, 1), (1, 63), (2, 62)):
        histograms[n * 64 + x] = bumped(SUPPORT_60)
    histograms[64 + 62] = bumped(SUPPORT_80)
    words = [0] * 192
    candidate = pack_list([pack_entry(1, 61, 40)])
    for index in (0, 63, 128, 191):
        words[index] = candidate

    outcome = run(frame_beats(histograms), lists(0, words), [ThresholdSet(50, 70, 3)])
    results = outcome.results
    assert results[0] == (1, 0, 0x0A00_1000_0000_0000)
    assert results[63] == (0, 0, 0x0A3F_1000_0000_0000)
    assert results[128] == (0, 0, 0x0A00_1000_0000_0000)
    assert results[191] == (0, 1, 0x0A3F_0003_0000_BD28)


def test_ranking_ties():
    histograms = [flat(10) for _ in range(64)]
    histograms[11] = bumped(SUPPORT_60)
    words = [0] * 64
    words[10] = pack_list([pack_entry(1, 20, 50), pack_entry(1, 40, 70),
                           pack_entry(1, 61, 50), pack_entry(1, 90, 50)])
    words[30] = pack_list([pack_entry(1, 10, 7)] * 4)

    outcome = run(frame_beats(histograms), lists(0, words), [ThresholdSet(32, 32, 0)])
    assert outcome.results[10] == (0, 0, 0x0A0A_0601_A846_BD32)
    assert outcome.results[30] == (0, 0, 0x0A1E_0400_8A07_8A07)
    assert outcome.kept == 8
    assert outcome.counters.words() == [0] * 7


def test_threshold_set_per_frame():
    histograms = [flat(10) for _ in range(64)]
    histograms[1] = bumped(SUPPORT_60)
    words = [pack_list([pack_entry(1, 61, 40)])] + [0] * 63
    beats = frame_beats(histograms) + frame_beats(histograms)
    cand = lists(0, words) + lists(1, words)
    outcome = run(beats, cand, [ThresholdSet(59, 0, 1), ThresholdSet(60, 0, 1)])
    assert outcome.results[0][2] == 0x0A00_0001_0000_BD28
    assert outcome.results[64][2] == 0x0A00_1000_0000_0000


# ----------------------------------------------------------------
# Candidate pairing
# ----------------------------------------------------------------

def line_of(level=10):
    return [flat(level) for _ in range(64)]


def test_lists_before_first_cand_sof():
    cand = [(0, 0, marker(100)), (0, 0, marker(101))] + lists(0, [marker(x) for x in range(64)])
    outcome = run(frame_beats(line_of()), cand, [MARKERS])
    assert return0(outcome.results[0][2]) == 0x8000
    assert return0(outcome.results[5][2]) == 0x8505


def test_cand_sof_before_any_histogram():
    cand = lists(-1, [marker(7)] * 3) + lists(0, [marker(x) for x in range(64)])
    outcome = run(frame_beats(line_of()), cand, [MARKERS])
    assert return0(outcome.results[1][2]) == 0x8101
    assert outcome.counters.cand_framing_errors == 0


def test_second_cand_sof():
    beats = frame_beats(line_of()) + frame_beats(line_of())
    cand = (lists(0, [marker(x) for x in range(40)]) + lists(0, [marker(x) for x in range(9)])
            + lists(1, [marker(x) for x in range(64)]))
    outcome = run(beats, cand, [MARKERS])
    results = outcome.results
    assert len(results) == 128
    assert return0(results[39][2]) == 0xA727
    assert return0(results[40][2]) == 0 and missing(results[40][2]) == 1
    assert missing(results[63][2]) == 1
    assert return0(results[64][2]) == 0x8000
    assert outcome.counters.words() == [0, 0, 0, 0, 24, 0, 1]


def test_short_candidate_frame():
    words = [marker(x) for x in range(63)]
    alone = run(frame_beats(line_of()), lists(0, words), [MARKERS])
    assert len(alone.results) == 63 and alone.pending == 1

    beats = frame_beats(line_of()) + frame_beats(line_of())
    outcome = run(beats, lists(0, words) + lists(1, [marker(5)]), [MARKERS])
    assert len(outcome.results) == 65
    assert outcome.results[63] == (0, 1, 0x0A3F_8000_0000_0000)
    assert outcome.pending == 63
    assert outcome.counters.missing_lists == 1


def test_long_candidate_frame():
    beats = frame_beats(line_of()) + frame_beats(line_of())
    cand = (lists(0, [marker(x) for x in range(67)])
            + lists(1, [marker(90 + x) for x in range(64)]))
    outcome = run(beats, cand, [MARKERS])
    assert return0(outcome.results[63][2]) == 0xBF3F
    assert return0(outcome.results[64][2]) == 0xDA5A
    assert outcome.counters.words() == [0] * 7


def test_histogram_frame_without_candidates():
    beats = frame_beats(line_of()) + frame_beats(line_of())
    alone = run(beats, [], [MARKERS])
    assert alone.results == [] and alone.pending == 128

    outcome = run(beats, lists(1, [marker(x) for x in range(64)]), [MARKERS])
    assert len(outcome.results) == 128
    assert all(missing(data) for _, _, data in outcome.results[:64])
    assert not any(missing(data) for _, _, data in outcome.results[64:])
    assert outcome.counters.missing_lists == 64


# ----------------------------------------------------------------
# Histogram framing errors
# ----------------------------------------------------------------

def test_sof_mid_pixel_and_absent_neighbours():
    histograms = [flat(10) for _ in range(128)]
    histograms[9] = bumped(SUPPORT_60)
    histograms[11] = bumped(SUPPORT_60)
    words = [0] * 67
    words[10] = pack_list([pack_entry(1, 61, 40)])
    cut = frame_beats(histograms, eof=False)[:67 * 16 + 6]

    beats = cut + frame_beats(line_of(5))
    cand = lists(0, words) + lists(1, [0] * 64)
    outcome = run(beats, cand, [ThresholdSet(32, 32, 3)])
    results = outcome.results
    assert len(results) == 67 + 64
    assert not any(eof for _, eof, _ in results[:67])
    assert results[10][2] == 0x0A0A_0002_0000_BD28
    assert results[67] == (1, 0, 0x0500_0000_0000_0000)
    assert results[-1][:2] == (0, 1)
    assert outcome.counters.hist_framing_errors == 1


def test_eof_on_wrong_beat():
    mid = frame_beats(line_of(), eof=False)[:20 * 16 + 10]
    mid[-1] = (0, 1, mid[-1][2])
    late = frame_beats(line_of(), eof=False)[:41 * 16]
    late[-1] = (0, 1, late[-1][2])
    beats = mid + late + frame_beats(line_of())
    cand = lists(0, [0] * 20) + lists(1, [0] * 41) + lists(2, [0] * 64)
    outcome = run(beats, cand, [MARKERS])
    assert len(outcome.results) == 20 + 41 + 64
    assert [index for index, (sof, _, _) in enumerate(outcome.results) if sof] == [0, 20, 61]
    assert [index for index, (_, eof, _) in enumerate(outcome.results) if eof] == [124]
    assert outcome.counters.hist_framing_errors == 2


def test_stray_beats():
    stray = [(0, 0, 0x1234), (0, 1, 0x5678), (0, 0, 0)]
    frame = frame_beats(line_of())
    beats = stray + frame + stray + frame + frame
    cand = lists(0, [0] * 64) + lists(1, [0] * 64) + lists(2, [0] * 64)
    outcome = run(beats, cand, [MARKERS])
    assert len(outcome.results) == 192
    assert outcome.counters.hist_framing_errors == 1

    early = frame_beats(line_of(), eof=False)[:100]
    early[-1] = (0, 1, early[-1][2])
    beats = early + stray + frame
    outcome = run(beats, lists(0, [0] * 6) + lists(1, [0] * 64), [MARKERS])
    assert outcome.counters.hist_framing_errors == 1


def test_sof_without_eof():
    beats = frame_beats(line_of(), eof=False) + frame_beats(line_of())
    cand = lists(0, [0] * 64) + lists(1, [0] * 64)
    outcome = run(beats, cand, [MARKERS])
    assert len(outcome.results) == 128
    assert [index for index, (_, eof, _) in enumerate(outcome.results) if eof] == [127]
    assert outcome.counters.hist_framing_errors == 1


# ----------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
