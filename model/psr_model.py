# ----------------------------------------------------------------
# psr_model.py  Stream-level reference model of Barite-PSR
# ----------------------------------------------------------------

from dataclasses import dataclass, field

BINS = 128
BEATS = 16
COLUMNS = 64
LOOKAHEAD = COLUMNS + 1
DEFAULT_WIDTH = 2

# Window half-width of the design, chosen after the first synthesis
DESIGN_WIDTH = 1
MASK32 = 0xFFFF_FFFF


# ----------------------------------------------------------------
# Data types
# ----------------------------------------------------------------

@dataclass(frozen=True)
class ThresholdSet:
    adj: int = 0x20
    diag: int = 0x30
    min_support: int = 2

    def masked(self):
        return ThresholdSet(self.adj & 0x7FF, self.diag & 0x7FF, self.min_support & 0xF)


RESET_SET = ThresholdSet()


@dataclass
class Counters:
    reject_rank: list = field(default_factory=lambda: [0, 0, 0, 0])
    missing_lists: int = 0
    hist_framing_errors: int = 0
    cand_framing_errors: int = 0

    def words(self):
        values = [*self.reject_rank, self.missing_lists,
                  self.hist_framing_errors, self.cand_framing_errors]
        return [value & MASK32 for value in values]


@dataclass
class Frame:
    first_pixel: int
    pixels: list = field(default_factory=list)
    ambients: list = field(default_factory=list)
    closed: bool = False
    normal_end: bool = False
    lists: list = None


@dataclass
class Judgement:
    data: int
    kept: int
    rejected: list
    missing: bool


@dataclass
class Outcome:
    results: list
    counters: Counters
    frames: list
    kept: int = 0
    pending: int = 0


# ----------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------

def pack_entry(valid, bin_index, amplitude):
    return (int(bool(valid)) << 15) | ((bin_index & 0x7F) << 8) | (amplitude & 0xFF)


def unpack_entry(entry):
    return (entry >> 15) & 1, (entry >> 8) & 0x7F, entry & 0xFF


def pack_list(entries):
    word = 0
    for rank, entry in enumerate(entries):
        word |= (entry & 0xFFFF) << (16 * rank)
    return word


def unpack_list(word):
    return [unpack_entry((word >> (16 * rank)) & 0xFFFF) for rank in range(4)]


def histogram_beats(histogram):
    words = []
    for beat in range(BEATS):
        word = 0
        for i in range(8):
            word |= (histogram[8 * beat + i] & 0xFF) << (8 * i)
        words.append(word)
    return words


def beat_bins(word):
    return [(word >> (8 * i)) & 0xFF for i in range(8)]


# ----------------------------------------------------------------
# Pixel arithmetic
# ----------------------------------------------------------------

def ambient_level(histogram):
    return min(sum(histogram[8 * k:8 * k + 8]) for k in range(BEATS)) // 8


def window_bins(center, width=DEFAULT_WIDTH):
    return 1 + min(center, width) + min(BINS - 1 - center, width)


def window_sum(histogram, center, width=DEFAULT_WIDTH):
    return sum(histogram[max(0, center - width):min(BINS - 1, center + width) + 1])


def net_count(histogram, ambient, center, width=DEFAULT_WIDTH):
    return window_sum(histogram, center, width) - window_bins(center, width) * ambient


def present_neighbours(index, pixel_count):
    line, column = divmod(index, COLUMNS)
    found = []
    for dn in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dn == 0 and dx == 0:
                continue
            row, x = line + dn, column + dx
            if row < 0 or not 0 <= x < COLUMNS:
                continue
            neighbour = row * COLUMNS + x
            if neighbour < pixel_count:
                found.append((neighbour, dn != 0 and dx != 0))
    return found


def judge_pixel(frame, index, list_word, thresholds, width=DEFAULT_WIDTH):
    thresholds = thresholds.masked()
    missing = list_word is None
    entries = [] if missing else unpack_list(list_word)

    neighbours = []
    for neighbour, diagonal in present_neighbours(index, len(frame.pixels)):
        limit = thresholds.diag if diagonal else thresholds.adj
        neighbours.append((frame.pixels[neighbour], frame.ambients[neighbour], limit))
    needed = min(thresholds.min_support, len(neighbours))

    kept = []
    rejected = [0, 0, 0, 0]
    for rank, (valid, bin_index, amplitude) in enumerate(entries):
        if not valid:
            continue
        support = sum(net_count(histogram, ambient, bin_index, width) > limit
                      for histogram, ambient, limit in neighbours)
        if support >= needed:
            kept.append((support, amplitude, rank, bin_index))
        else:
            rejected[rank] += 1
    kept.sort(key=lambda item: (-item[0], -item[1], item[2]))

    # result beat
    data = 0
    for slot, (support, amplitude, rank, bin_index) in enumerate(kept[:2]):
        data |= pack_entry(1, bin_index, amplitude) << (16 * slot)
        data |= support << (32 + 4 * slot)
        data |= rank << (40 + 2 * slot)
    data |= sum(rejected) << 44
    data |= int(missing) << 47
    data |= (index % COLUMNS) << 48
    data |= frame.ambients[index] << 56
    return Judgement(data, len(kept), rejected, missing)


# ----------------------------------------------------------------
# Histogram framing
# ----------------------------------------------------------------

def split_frames(hist_beats):
    frames = []
    errors = 0
    frame = None
    words = []
    after_normal_end = False
    pixel_count = 0

    for sof, eof, data in hist_beats:
        if sof:
            if frame is not None:
                errors += 1
                frame.closed = True
            frame = Frame(first_pixel=pixel_count)
            frames.append(frame)
            words = []
            after_normal_end = False
        elif frame is None:
            if after_normal_end:
                errors += 1
                after_normal_end = False
            continue

        beat = len(words)
        column = len(frame.pixels) % COLUMNS
        words.append(data)
        if beat == BEATS - 1:
            histogram = [value for word in words for value in beat_bins(word)]
            frame.pixels.append(histogram)
            frame.ambients.append(ambient_level(histogram))
            pixel_count += 1
            words = []

        # A wrong hist_eof on beat 15 still completes its pixel, which is kept.
        if eof:
            frame.normal_end = beat == BEATS - 1 and column == COLUMNS - 1
            if not frame.normal_end:
                errors += 1
            frame.closed = True
            after_normal_end = frame.normal_end
            frame = None
            words = []

    return frames, errors


# ----------------------------------------------------------------
# Candidate pairing
# ----------------------------------------------------------------

def check_order(hist_beats, cand_lines):
    sof_count = sum(1 for sof, _, _ in hist_beats if sof)
    highest = -1
    for position, (wait, sof, _) in enumerate(cand_lines):
        if wait >= sof_count:
            raise ValueError(f"candidate line {position} waits for hist_sof {wait}, "
                             f"the stream has {sof_count}")
        if sof and wait < highest:
            raise ValueError(f"cand_sof at line {position} has wait index {wait} "
                             f"after a line with {highest}")
        highest = max(highest, wait)


def attach_lists(frames, cand_lines):
    errors = 0
    target = None

    for wait, sof, word in cand_lines:
        if sof:
            target = None
            if 0 <= wait < len(frames):
                frame = frames[wait]
                if frame.lists is None:
                    frame.lists = []
                    target = frame
                else:
                    errors += 1
        if target is None:
            continue
        if target.closed and len(target.lists) >= len(target.pixels):
            continue
        target.lists.append(word)

    return errors


# ----------------------------------------------------------------
# Whole streams
# ----------------------------------------------------------------

def run(hist_beats, cand_lines, threshold_sets, width=DEFAULT_WIDTH):
    if not threshold_sets:
        threshold_sets = [RESET_SET]
    frames, hist_errors = split_frames(hist_beats)
    cand_errors = attach_lists(frames, cand_lines)

    opened_after = [False] * len(frames)
    later = False
    for k in range(len(frames) - 1, -1, -1):
        opened_after[k] = later
        later = later or frames[k].lists is not None

    counters = Counters(hist_framing_errors=hist_errors, cand_framing_errors=cand_errors)
    outcome = Outcome(results=[], counters=counters, frames=frames)
    blocked = False

    for k, frame in enumerate(frames):
        thresholds = threshold_sets[min(k, len(threshold_sets) - 1)]
        lists = frame.lists or []
        for index in range(len(frame.pixels)):
            if blocked:
                outcome.pending += 1
                continue

            # An open frame only judges pixels whose pixel p+65 has arrived.
            if not frame.closed and index + LOOKAHEAD >= len(frame.pixels):
                blocked = True
            elif index < len(lists):
                list_word = lists[index]
            elif opened_after[k]:
                list_word = None
            else:
                blocked = True
            if blocked:
                outcome.pending += 1
                continue

            judgement = judge_pixel(frame, index, list_word, thresholds, width)
            sof = int(index == 0)
            eof = int(frame.normal_end and index == len(frame.pixels) - 1)
            outcome.results.append((sof, eof, judgement.data))
            outcome.kept += judgement.kept
            for rank in range(4):
                counters.reject_rank[rank] += judgement.rejected[rank]
            counters.missing_lists += int(judgement.missing)

    return outcome
