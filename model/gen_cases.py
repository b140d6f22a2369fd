from pathlib import Path

import numpy as np

import carabid_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FIRST_LINE = "// Made by model/gen_cases.py.\n"

OP_SEND = 0
OP_FIRST_PAYLOAD = 1
OP_SEGMENT_END = 2
OP_RESET_POINT = 3
OP_FILLER_BLOCKS = 4
OP_WAIT_BEATS = 5
OP_END = 7

CHECK = 1 << 0
FULL = 1 << 1
ERROR = 1 << 2
SEGMENT = 1 << 3
WAIT = 1 << 4
ABORT = 1 << 5
MEASURE = 1 << 6
HOLD = 1 << 7

TOP_BITS = {"packet": 3, "late": 2, "underrun": 1, "bad record": 0}
SLOT_FULL_ALL_LANES = sum(1 << (4 * lane + 6) for lane in range(model.LANES))
FRAME_AHEAD_ALL_LANES = sum(1 << (4 * lane + 5) for lane in range(model.LANES))

ROW_CYCLES = 256
LENSLET_CYCLES = 32 * ROW_CYCLES
LAG_CONTINUES = 0xFF
LENSLET_ROW_0_OUTPUT = 10     # output rows 0 to 9
SCRIPT_WORDS = 1 << 20        # the parameter source's script, with the filler blocks expanded
FRAME_ENTRIES = 256           # the bench's frame table, with the closing empty entry
FILLER_RECORD = model.pack_record(0, 0, 96, 0)
FRAME_DIGITS = 114            # a frame table entry of 456 bits
SHORT_RUNS = 8

# A sensor row on which no sample falls due needs no beats, but the patch generator still
# takes about a cycle for each of the lane's 16 lenslets on it, and a generator that falls
# a row behind skips rows, the first of a lenslet row among them. Such rows are sent with 32
# beats, and the rows where samples fall due in full.
SHORT_ROW_BEATS = 32
CUT_ROW_BEATS = 160           # time for dispatch to serve the next frame's row 0
LEAD_STALL_ROW = 384

FILLER = [0]


# RECORD SETS AND TABLES

def noise(a, b, seed):
    return model.pixel(a, b, seed)


def random_offset(lenslet, sequence, seed):
    return (noise(lenslet, sequence, seed) & 0x7F) - 64


def record(kind, lenslet, sequence):
    row = sequence % model.LENSLETS
    dx = random_offset(lenslet, sequence, 11)
    dy = random_offset(lenslet, sequence, 12)
    if kind == "W":
        return model.pack_record(dx, dy, 96, (lenslet + row) % 3)

    if kind in BOUND_KINDS:
        depth, reach = BOUND_KINDS[kind]
        local = lenslet % model.LENSLETS_PER_LANE
        return model.pack_record(dx, -64 if local < reach else 63, depth, local % 2)

    if kind in REVIEW_KINDS:
        early, late = REVIEW_KINDS[kind]
        depth, offset = early if lenslet % model.LENSLETS_PER_LANE < REVIEW_REACH else late
        return model.pack_record(dx, offset, depth, noise(lenslet, sequence, 13) % 3)

    lens_type = noise(lenslet, sequence, 13) % 3
    if kind == "D2":
        return model.pack_record(dx, dy, 32, lens_type)
    if kind == "Y2":
        return model.pack_record(dx, 0, 32, lens_type)

    # every bin in every row, and now and then the top code 96
    depth_bin = (lenslet + row) % 8
    depth = 32 + 8 * depth_bin + noise(lenslet, sequence, 14) % (9 if depth_bin == 7 else 8)
    return model.pack_record(dx, dy, depth, lens_type)


# Rows at the bound carry 210 or 114 beats, and the last lenslets of a lane read later beats
# whatever their offsets. Those lenslets take dy = +63 and the rows where their samples fall
# due come in full, with the row before each. The others take dy = -64 and share their
# busiest rows, which lie in the short rows.
BOUND_KINDS = {"B6": (96, 13), "B4": (64, 7)}


# Records of the review cases of the row slots, as (depth code, dy) of lenslets 0 to 4 of a
# lane and of the others. Lenslets 0 to 4 read beats early enough for 114-cycle rows and
# open the lane's rows, while the others take dy = +63 at depth code 64, whose samples fall
# due from cell row 15 on, where the rows come in full.
REVIEW_REACH = 5
REVIEW_KINDS = {"U2": ((32, 63), (32, 63)), "O4": ((64, -64), (64, 63)),
                "O58": ((58, -64), (64, 63)), "O2": ((32, -64), (64, 63))}


def bound_full_rows(kind):
    """Mask of the cell rows that a lenslet row of `kind` needs in full."""
    _depth, reach = BOUND_KINDS[kind]
    mask = 0
    for lenslet in range(model.LENSLETS):
        if lenslet % model.LENSLETS_PER_LANE >= reach:
            for row, _beat, _ky, _word in model.word_jobs(record(kind, lenslet, 1), lenslet, 1):
                mask |= 3 << (row - model.ROWS_PER_LENSLET - 1)
    return mask


def bound_rows(kinds, first_sequence, under=0):
    """Runs of the rows of a frame of `kinds` that end early, each at the bound of the group
    that reads latest less `under` cycles, in every group. Rows in bound_full_rows and the
    lenslet rows of other kinds are sent in full."""
    words = np.array([records(kind, first_sequence + j) for j, kind in enumerate(kinds)],
                     dtype=np.int64)
    rows = model.ROWS_PER_LENSLET * len(kinds)
    frame = model.StreamFrame(np.full((model.LANES, rows), model.LANE_BEATS, dtype=np.int64),
                              words, np.stack([TA] * len(kinds)))
    bounds = model.row_bounds(frame).max(axis=0)
    runs = []
    for row in range(rows):
        kind = kinds[row // model.ROWS_PER_LENSLET]
        if kind not in BOUND_KINDS or bound_full_rows(kind) >> row % model.ROWS_PER_LENSLET & 1:
            continue
        length = int(bounds[row]) - under
        if runs and runs[-1][0] + runs[-1][1] == row and runs[-1][2] == length:
            runs[-1][1] += 1
        else:
            runs.append([row, 1, length])
    return [(first, count, length, ALL_GROUPS) for first, count, length in runs]


def records(kind, sequence):
    return [record(kind, lenslet, sequence) for lenslet in range(model.LENSLETS)]


def focus_tables():
    entries = model.TYPES * model.BINS
    first = [1 + noise(e, 0, 21) % 254 for e in range(entries)]
    second = [1 + (a + noise(e, 1, 21) % 252) % 254 for e, a in enumerate(first)]
    third = []
    for e, (a, b) in enumerate(zip(first, second)):
        value = 1 + noise(e, 2, 21) % 254
        while value in (a, b):
            value = 1 + value % 254
        third.append(value)
    return [np.array(table).reshape(model.TYPES, model.BINS) for table in (first, second, third)]


TA, TB, TC = focus_tables()


# PARAMETER SCRIPT

class Script:
    def __init__(self):
        self.lines = []
        self.segments = [[]]

    def send(self, words, well_formed_block=False, complete=True):
        for index, word in enumerate(words):
            last = complete and index == len(words) - 1
            op = OP_FIRST_PAYLOAD if well_formed_block and index == 1 else OP_SEND
            self.lines.append((op, last, word))
            self.segments[-1].append((word, last))

    def filler(self):
        self.send(FILLER)

    def config(self, table):
        self.send(model.config_packet(table))

    def block(self, kind, sequence):
        frame, row = divmod(sequence, model.LENSLETS)
        self.send(model.record_block(frame, row, records(kind, sequence)), well_formed_block=True)

    def blocks(self, kind, sequences):
        for sequence in sequences:
            self.block(kind, sequence)

    def filler_blocks(self, first, count):
        """Blocks of FILLER_RECORD for `count` rows from sequence `first`, which the bench's
        parameter source makes from one script line."""
        self.lines.append((OP_FILLER_BLOCKS, False, (count << 14) | first))
        for sequence in range(first, first + count):
            frame, row = divmod(sequence % model.SEQUENCE_MODULUS, model.LENSLETS)
            words = model.record_block(frame, row, [FILLER_RECORD] * model.LENSLETS)
            self.segments[-1].extend((word, index == len(words) - 1)
                                     for index, word in enumerate(words))

    def expanded_length(self):
        return sum(65 * (word >> 14) if op == OP_FILLER_BLOCKS else 1
                   for op, _last, word in self.lines)

    def wait_beats(self, beats, started):
        """Hold the words after this line until the pixel source has sent `beats` beats since
        the segment's restart, by which time dispatch has started row `started` and no later
        one."""
        self.lines.append((OP_WAIT_BEATS, False, beats))
        self.segments[-1].append((model.DispatchWait(started), False))

    def segment_end(self):
        self.lines.append((OP_SEGMENT_END, False, 0))
        self.segments.append([])

    def reset_point(self):
        self.lines.append((OP_RESET_POINT, False, 0))
        self.segments.append([])

    def end(self):
        self.lines.append((OP_END, False, 0))


# SCENARIO FRAMES

class Frames:
    """Pixel frames of a scenario, grouped by segment."""

    def __init__(self, name):
        self.name = name
        self.segments = []

    def segment(self):
        self.segments.append([])

    def frame(self, count, flags=0, checked=0, lane_errors=0, lagging=0, arrival=None,
              lag_from=0, cut=0, cut_beats=0, dropped=False, start_after=0, row_beats=0,
              full_rows=0, stall_row=0, short_rows=(), expect=None, allowed=0, lag_shift=0):
        """lagging: groups that fall behind the others at lenslet row lag_from, by a lenslet
        row and `arrival` sensor rows, so that the leading lanes get the records of every
        later lenslet row in that sensor row. lag_from LAG_CONTINUES keeps the lag of the
        frame before, which must be the last one. The groups are in step again after a frame
        whose successor does not continue, and after the first sensor row of a WAIT frame,
        which so gets the records of its lenslet row 0 before sensor row 1. cut: sensor rows
        sent of the last lenslet row, 0 for all 32. cut_beats: beats of the last sensor row
        sent, 0 for all 256; no sample due on that row may need a later beat. dropped: every
        contribution is dropped, so every row of a checked frame is zero. start_after: output
        frames of the segment that must have gone out before the first beat. row_beats: beats
        of every sensor row but the cell rows set in the mask full_rows, 0 for all 256, in a
        frame whose pixels are not checked. stall_row: output row of this frame from which
        out_tready stays low until every pixel of the segment has been sent, 0 for none.
        short_rows: up to eight runs (first row, rows, beats, group mask) of rows that the
        groups in the mask end early, the other groups sending them in full. expect: what
        the short rows of the segment leave of this frame, as model.stream_expectations
        gives it; the flags and sticky bits of such a segment come from the model. allowed:
        sticky bits that the frame may set besides those of the model. lag_shift: cycles added
        to the lag, with arrival 32 for records that come a whole lenslet row late."""
        assert all(0 < beats < model.LANE_BEATS for _first, _rows, beats, _groups in short_rows)
        index = sum(len(segment) for segment in self.segments)
        seed = noise(index, len(self.name), sum(map(ord, self.name))) | (index << 12)
        if self.segments[-1] == [] and len(self.segments) > 1:
            flags |= SEGMENT
        lag = 0
        leading = []
        first_late = count
        last_late = count - 1
        if lag_from == LAG_CONTINUES:
            before = self.segments[-1][-1]
            lagging, lag, arrival = before["lagging"], before["lag"], before["arrival"]
            first_late = 0
            if flags & WAIT:
                arrival = 0
                last_late = 0
        elif lagging:
            assert (0 <= arrival < 31 or arrival == 32) and lag_from < count
            lag = lag_cycles(arrival) + lag_shift
            first_late = lag_from + 1
        if lagging:
            leading = [lane for lane in range(model.LANES) if not lagging >> lane & 1]
            if first_late < count:
                lane_errors |= sum(1 << (4 * lane + 4) for lane in leading)
        self.segments[-1].append({"seed": seed & 0xFFFF, "count": count, "flags": flags,
                                  "checked": checked, "lane_errors": lane_errors,
                                  "lagging": lagging, "lag": lag, "lag_from": lag_from,
                                  "leading": leading, "first_late": first_late,
                                  "last_late": last_late,
                                  "arrival": arrival, "cut": cut, "cut_beats": cut_beats,
                                  "dropped": dropped, "start_after": start_after,
                                  "row_beats": row_beats, "full_rows": full_rows,
                                  "stall_row": stall_row, "short_rows": tuple(short_rows),
                                  "expect": expect, "either": False,
                                  "optional_errors": allowed, "allowed": allowed})


def lag_cycles(arrival):
    """The last lane starts lenslet row j when the leading lanes are 16 cycles into sensor
    row `arrival` of lenslet row j + 1. Dispatch then needs up to about 110 cycles for the
    leading lanes' records, so they arrive inside that sensor row and after the generator
    has passed it."""
    return LENSLET_CYCLES + ROW_CYCLES * arrival + 16


# LATE RECORDS AND CUT FRAMES

def due_rows(words):
    """Cell row on which each sample row ky falls due, indexed [j, i, ky]."""
    _dx, dy, depth, _type, _bad = model.decode_records(words)
    return (model.positions(dy, model.sample_step(depth)) >> 11) + 1


def rendered(due, arrival, last):
    """Sample rows of one lenslet that are rendered when its records arrive in cell row
    `arrival` (-1 before the row starts) and the last cell row received is `last`. From the
    row after the arrival the lane takes up to two sample rows a sensor row, in order, and
    renders those that fall due on that row; the others are lost."""
    pending = [(ky, int(due[ky])) for ky in range(model.PATCH - 1, -1, -1)]
    kept = []
    for cell in range(arrival + 1, last + 1):
        taken = 0
        while pending and taken < 2 and pending[0][1] <= cell:
            ky, row = pending.pop(0)
            taken += 1
            if row == cell:
                kept.append(ky)
    return kept


def merge_lanes(lane_sums, lane_weights):
    total_sums = np.zeros((model.OUTPUT_SIZE, model.OUTPUT_SIZE + 4), dtype=np.int64)
    total_weights = np.zeros_like(total_sums)
    for lane in range(model.LANES):
        start = 128 * lane
        total_sums[:, start:start + model.LANE_COLUMNS] += lane_sums[lane]
        total_weights[:, start:start + model.LANE_COLUMNS] += lane_weights[lane]
    total_sums = total_sums[:, 2:2 + model.OUTPUT_SIZE] & model.SUM_MASK
    total_weights = total_weights[:, 2:2 + model.OUTPUT_SIZE] & model.WEIGHT_MASK
    return model.normalize(total_sums, total_weights).astype(np.uint16)


def remove_samples(frame, image, words, tables, lost):
    """Take the samples marked in lost [j, i, ky] out of a rendered frame."""
    image = np.asarray(image, dtype=np.int64)
    count = len(words)
    dx, dy, depth, lens_type, _bad = model.decode_records(words)
    step = model.sample_step(depth)
    focus = tables[np.arange(count)[:, None], lens_type, model.focus_bin(depth)]
    px = model.positions(dx, step)
    py = model.positions(dy, step)
    lenslet = np.arange(model.LENSLETS, dtype=np.int64)
    column = 32 * lenslet[None, :, None] + (px >> 11)
    row = 32 * np.arange(count, dtype=np.int64)[:, None, None] + (py >> 11)
    r = row[:, :, :, None]
    c = column[:, :, None, :]
    s = model.bilinear(image[r, c], image[r, c + 1], image[r + 1, c], image[r + 1, c + 1],
                       ((px >> 7) & 15)[:, :, None, :], ((py >> 7) & 15)[:, :, :, None])
    feather = model.FEATHER
    w = model.sample_weight(feather[None, None, None, :], feather[None, None, :, None],
                            focus[:, :, None, None])
    w = np.broadcast_to(w, s.shape)

    k = np.arange(model.PATCH, dtype=np.int64)
    out_row = 8 * np.arange(count)[:, None, None, None] - 2 + k[None, None, :, None]
    out_row = np.broadcast_to(out_row, s.shape)
    lane = np.broadcast_to((lenslet // model.LENSLETS_PER_LANE)[None, :, None, None], s.shape)
    lane_column = np.broadcast_to(8 * (lenslet % model.LENSLETS_PER_LANE)[None, :, None, None]
                                  + k[None, None, None, :], s.shape)
    inside = (out_row >= 0) & (out_row < model.OUTPUT_SIZE)
    pick = np.broadcast_to(lost[:, :, :, None], s.shape) & inside
    flat = (lane[pick] * model.OUTPUT_SIZE + out_row[pick]) * model.LANE_COLUMNS
    flat = flat + lane_column[pick]
    size = model.LANES * model.OUTPUT_SIZE * model.LANE_COLUMNS
    shape = (model.LANES, model.OUTPUT_SIZE, model.LANE_COLUMNS)
    sums = np.bincount(flat, weights=(s * w)[pick], minlength=size).astype(np.int64).reshape(shape)
    weights = np.bincount(flat, weights=w[pick], minlength=size).astype(np.int64).reshape(shape)
    frame.lane_sums = (frame.lane_sums - sums) & model.SUM_MASK
    frame.lane_weights = (frame.lane_weights - weights) & model.WEIGHT_MASK
    frame.pixels = merge_lanes(frame.lane_sums, frame.lane_weights)


def last_beats_needed(words, row):
    """Highest beat that a sample due on cell row `row` of the last lenslet row reads."""
    dx, _dy, depth, _type, _bad = model.decode_records(words[-1:])
    px = model.positions(dx, model.sample_step(depth))[0]
    lenslet = np.arange(model.LENSLETS)[:, None]
    beat = (32 * (lenslet % model.LENSLETS_PER_LANE) + (px >> 11) + 1) >> 1
    due = due_rows(words[-1:])[0]
    return int(beat[due == row].max(initial=-1))


def lost_samples(entry, words):
    """[j, i, ky] of the samples that a late or cut lenslet row does not render."""
    count = entry["count"]
    due = due_rows(words)
    lost = np.zeros((count, model.LENSLETS, model.PATCH), dtype=bool)
    for j in range(count):
        last = entry["cut"] - 1 if entry["cut"] and j == count - 1 else 31
        for i in range(model.LENSLETS):
            late = (entry["first_late"] <= j <= entry["last_late"]
                    and i // model.LENSLETS_PER_LANE in entry["leading"])
            if late or last < 31:
                kept = rendered(due[j, i], entry["arrival"] if late else -1, last)
                lost[j, i] = [ky not in kept for ky in range(model.PATCH)]
    return lost


LANE_BITS = {model.RECORD_MISSING: 4, "frame ahead": 5, "slot full": 6, model.JOB_DROP: 7}


def lane_bits(errors):
    return sum(1 << (4 * lane + LANE_BITS[name]) for lane, names in errors.items()
               for name in names)


def frame_beats(entry):
    """Beats of each sensor row of each group, as the bench's pixel source sends them."""
    rows = model.ROWS_PER_LENSLET * entry["count"]
    if entry["cut"]:
        rows += entry["cut"] - model.ROWS_PER_LENSLET
    beats = np.full((model.LANES, rows), model.LANE_BEATS, dtype=np.int64)
    if entry["row_beats"]:
        for row in range(rows):
            if not entry["full_rows"] >> (row % model.ROWS_PER_LENSLET) & 1:
                beats[:, row] = entry["row_beats"]
    for first, count, length, groups in reversed(entry["short_rows"]):
        for lane in range(model.LANES):
            if groups >> lane & 1:
                beats[lane, first:first + count] = length
    if entry["cut_beats"]:
        beats[:, rows - 1] = entry["cut_beats"]
    return beats


def judge_rows(name, entries, served):
    """Flags and sticky bits of a segment with short rows, from the model. Each frame must
    be declared with the outcome that the model gives it."""
    stream = []
    base = 0
    for entry in entries:
        rows = served[base:base + entry["count"]]
        base += entry["count"]
        words = np.array([row.records if row.records is not None
                          else [model.NOMINAL_RECORD] * model.LENSLETS for row in rows],
                         dtype=np.int64)
        stream.append(model.StreamFrame(frame_beats(entry), words,
                                        np.stack([row.table for row in rows])))
    for index, (entry, result) in enumerate(zip(entries, model.stream_expectations(stream))):
        if entry["expect"] is None:
            continue
        assert entry["expect"] == result.kind, (name, index, result.kind)
        flags = entry["flags"] & ~(CHECK | FULL | ERROR)
        if result.kind == model.EXACT:
            flags |= CHECK | FULL
        elif result.kind == model.FLAGGED:
            flags |= FULL | ERROR
            entry["checked"] = 0
        else:
            flags |= CHECK
            entry["either"] = True
        entry["flags"] = flags
        entry["lane_errors"] |= lane_bits(result.required)
        entry["optional_errors"] = lane_bits(result.optional) | entry["allowed"]


def error_bits(names):
    return sum(1 << TOP_BITS[name] for name in names)


def served_rows(words, count):
    """The rows that dispatch serves to the first `count` lenslet rows, as in model.simulate."""
    path = model.ParameterPath()
    for word, last in words:
        path.push(word, last)
    return [path.dispatch() for _ in range(count)]


def write_case(name, frames, script):
    directory = CASES / name
    directory.mkdir(parents=True, exist_ok=True)
    assert len(frames.segments) == len(script.segments), name
    assert script.expanded_length() < SCRIPT_WORDS, name

    frame_lines = []
    expect_lines = []
    for entries, words in zip(frames.segments, script.segments):
        served = served_rows(words, sum(entry["count"] for entry in entries))
        if any(entry["expect"] for entry in entries):
            judge_rows(name, entries, served)

        jobs = []
        for entry in entries:
            assert not (entry["dropped"] and entry["checked"]), name
            assert not (entry["row_beats"] and entry["flags"] & CHECK and not entry["expect"]), name
            assert len(entry["short_rows"]) <= SHORT_RUNS, name
            image = None
            if entry["flags"] & CHECK and not entry["dropped"]:
                image = model.sensor_image(entry["seed"])
            jobs.append((image, entry["count"]))
        results, path = model.simulate(jobs, words)

        base = 0
        for entry, result in zip(entries, results):
            rows = served[base:base + entry["count"]]
            base += entry["count"]
            if result is None or not (entry["lagging"] or entry["cut"]):
                continue

            # the cut of a frame longer than 64 lenslet rows lies in rows that render nothing
            if entry["count"] > model.LENSLETS:
                assert not entry["lagging"], name
                continue
            words_of_rows = np.array([row.records if row.records is not None
                                      else [model.NOMINAL_RECORD] * model.LENSLETS
                                      for row in rows], dtype=np.int64)
            tables = np.stack([row.table for row in rows])
            if entry["cut_beats"]:
                last_row = (entry["cut"] or 32) - 1
                assert last_beats_needed(words_of_rows, last_row) < entry["cut_beats"], name
            remove_samples(result, model.sensor_image(entry["seed"]), words_of_rows, tables,
                           lost_samples(entry, words_of_rows))

        for index, (entry, result) in enumerate(zip(entries, results)):
            bits = error_bits(path.raised_while(index)) | entry["lane_errors"]
            flagged = bool(path.output_errors(index) or entry["lane_errors"])
            if entry["flags"] & FULL:
                assert bool(entry["flags"] & ERROR) == flagged, (name, index, bits)
            if result is not None:
                checked = entry["checked"]
                assert result.pixels[checked:].max(initial=0) == 0, (name, index)
                expect_lines.extend(f"{word:08x}" for word in result.beats()[:checked].reshape(-1))
            value = ((entry["stall_row"] << 152) | (entry["full_rows"] << 120)
                     | (entry["row_beats"] << 112)
                     | (entry["start_after"] << 104) | (entry["seed"] << 88)
                     | (entry["count"] << 80) | (entry["checked"] << 64)
                     | (entry["flags"] << 56) | (entry["lagging"] << 52) | (entry["lag"] << 36)
                     | (entry["lag_from"] << 28) | (entry["cut"] << 20) | bits)
            value = (value << 8) | entry["cut_beats"]
            for run, (first, rows, beats, groups) in enumerate(entry["short_rows"]):
                value |= ((groups << 28) | (beats << 20) | (rows << 12) | first) << (176 + 32 * run)
            outcome = (entry["optional_errors"] << 4) | int(entry["either"])
            value |= outcome << (176 + 32 * SHORT_RUNS)
            frame_lines.append(f"{value:0{FRAME_DIGITS}x}")
        assert not any(frame >= len(entries) for frame in path.output_flags), name
    frame_lines.append(f"{0:0{FRAME_DIGITS}x}")
    assert len(frame_lines) <= FRAME_ENTRIES, name

    param_lines = [f"{(op << 33) | (int(last) << 32) | word:09x}"
                   for op, last, word in script.lines]
    for file_name, lines in (("frames.hex", frame_lines), ("param.hex", param_lines),
                             ("expect.hex", expect_lines)):
        with open(directory / file_name, "w") as handle:
            handle.write(FIRST_LINE)
            handle.write("".join(line + "\n" for line in lines))


# SCENARIOS

def workload():
    frames = Frames("workload")
    frames.segment()
    frames.frame(8, CHECK | MEASURE, 80)
    frames.frame(1)
    script = Script()
    script.filler()
    script.config(TA)
    script.blocks("W", range(13))
    script.end()
    return frames, script


def depths():
    frames = Frames("depths")
    frames.segment()
    frames.frame(64, CHECK | FULL, 512)

    # Lane 1 runs ahead in the last lenslet row of frame 1, so it starts frame 2 without
    # records while frame 1 drains, and that error alone flags frame 2.
    frames.frame(2, CHECK | FULL, 512, lagging=0b1101, arrival=8, lag_from=1)
    frames.frame(1, CHECK | FULL | ERROR | WAIT, 512, lag_from=LAG_CONTINUES)
    frames.frame(1, WAIT)
    script = Script()
    script.filler()
    script.blocks("D2", range(64))
    script.config(TA)
    script.blocks("M", range(64, 71))
    script.end()
    return frames, script


def config():
    frames = Frames("config")
    frames.segment()
    frames.frame(64, CHECK, 512)
    frames.frame(2, CHECK, 40)
    frames.frame(1, WAIT)
    script = Script()
    script.filler()
    script.config(TA)
    script.blocks("M", range(20))
    script.config(TB)

    # TC lands behind block 68, which is held until sequence 64 has started
    script.blocks("M", range(20, 69))
    script.config(TC)
    script.blocks("M", range(69, 73))
    script.end()
    return frames, script


def plain_segments(name, segments, abort_first=False):
    frames = Frames(name)
    script = Script()
    for index, (table, kind) in enumerate(segments):
        frames.segment()
        if index == 0 and abort_first:
            frames.frame(2, ABORT)
            last_started = 1
        else:
            frames.frame(2, CHECK, 32)
            frames.frame(1)
            last_started = 2
        script.filler()
        script.config(table)
        script.blocks(kind, range(last_started + 5))
        if index == len(segments) - 1:
            script.end()
        else:
            script.segment_end()
    return frames, script


def resets():
    frames = Frames("resets")
    script = Script()
    frames.segment()
    frames.frame(2, ABORT)
    script.filler()
    script.config(TA)
    script.blocks("M", range(6))
    script.segment_end()

    # The segment after the reset whose first cycle carries a frame start leaves out the
    # block of frame 0's lenslet row 1. The underrun must flag frame 0, so that stray frame
    # start, which the lanes ignore in their zero sweep, counts neither as a frame nor as a
    # lenslet-row start.
    frames.segment()
    frames.frame(2, CHECK | FULL | ERROR, 32)
    frames.frame(1)
    script.filler()
    script.config(TA)
    script.blocks("M", [0] + list(range(2, 7)))
    script.segment_end()

    frames.segment()
    frames.frame(2, CHECK, 32)
    frames.frame(1)
    script.filler()
    script.config(TB)
    script.blocks("M", range(7))
    script.end()
    return frames, script


def tap():
    return plain_segments("tap", [(TA, "M"), (TB, "W")])


def bist():
    return plain_segments("bist", [(TA, "M"), (TB, "M"), (TC, "W")])


def packets():
    frames = Frames("packets")
    script = Script()

    # malformed packets, a bad record, a missing block that comes late
    frames.segment()
    frames.frame(4, CHECK | FULL | ERROR, 48)
    frames.frame(4, CHECK | WAIT, 48)
    frames.frame(1)
    script.filler()
    good_row_0 = model.record_block(0, 0, records("M", 0))
    script.send([(good_row_0[0] & 0x00FFFFFF) | (0xC4 << 24)] + good_row_0[1:])
    script.send([model.header(False, 63, 0, 0)] + records("M", 0)[:63])
    script.send([model.header(True, 5, 0, 0)] + [0x01010101] * 5)
    script.config(TA)
    bad = records("M", 0)
    bad[5] = (bad[5] & ~(0x7F << 14)) | (31 << 14)
    bad[20] = (bad[20] & ~(0x7F << 14)) | (97 << 14)
    bad[40] = bad[40] | (3 << 21)
    script.send(model.record_block(0, 0, bad), well_formed_block=True)
    script.blocks("M", [2, 3, 4, 5])
    script.block("M", 1)
    row_6 = model.record_block(0, 6, records("M", 6))
    script.send(row_6[:21])
    script.send(row_6 + records("M", 7)[:6])
    script.blocks("M", range(6, 13))
    script.segment_end()

    # core reset in the middle of a configuration packet
    frames.segment()
    frames.frame(2, ABORT)
    script.filler()
    script.config(TA)
    script.blocks("M", range(6))
    look_alike = [model.header(False, 64, 0, row) for row in range(3)]
    script.send(model.config_packet(TB)[:4], complete=False)
    script.reset_point()
    script.send(look_alike)

    # a block sent ahead of its turn is held
    frames.segment()
    frames.frame(4, CHECK, 48)
    frames.frame(1)
    script.config(TC)
    script.blocks("M", [0, 1, 2, 3, 4, 7, 5, 6, 8, 9, 10])
    script.segment_end()

    # Blocks that fail or come late leave the stored block of their row in place. Rows 2 and
    # 3 get a malformed second block before they are dispatched, one ending early and one
    # late. Row 2 then gets its block again, which races dispatch's start of that row, and
    # row 3 a block of other records that stops before the beat on which dispatch starts the
    # row and ends well after it, so it is late. Row 7 gets a block of other records once
    # dispatch has started row 4, whose slot it then takes. It is stored well before dispatch
    # starts row 7 and must replace the first block of that row, which the ring holds in its
    # last slot.
    frames.segment()
    frames.frame(8, CHECK, 66)
    frames.frame(1)
    script.filler()
    script.config(TA)
    script.blocks("M", range(3))
    row_2 = model.record_block(0, 2, records("M", 2))
    script.send(row_2[:REPLACED_EARLY + 1])
    script.block("M", 3)
    script.send(model.record_block(0, 3, records("M", 3)) + records("M", 4)[:2])
    script.blocks("M", [4, 5])
    script.wait_beats(LENSLET_CYCLES - RACE_LEAD, 1)
    script.send(row_2)
    other = model.record_block(0, 3, records("W", 3))
    script.wait_beats(2 * LENSLET_CYCLES - RACE_LEAD, 2)
    script.send(other[:model.BLOCK_LENGTH // 2 + 1], complete=False)
    script.wait_beats(2 * LENSLET_CYCLES + LATE_REST, 3)
    script.send(other[model.BLOCK_LENGTH // 2 + 1:])
    script.blocks("M", [6, 7])
    script.wait_beats(3 * LENSLET_CYCLES + LATE_REST, 4)
    script.send(model.record_block(0, 7, records("W", 7)))
    script.blocks("M", range(8, 13))
    script.end()
    return frames, script


REPLACED_EARLY = 20           # payload words of the block that ends early
RACE_LEAD = 40                # cycles from a block's header to the first beat of a lenslet row
LATE_REST = 150               # cycles from that beat to the rest of the late block


def skew():
    frames = Frames("skew")
    script = Script()

    # A frame that ends in the middle of lenslet row 1, with lane 1 ahead and its records late
    frames.segment()
    frames.frame(2, CHECK, 18, lagging=0b1101, arrival=16, cut=24, cut_beats=253)
    frames.frame(1, lag_from=LAG_CONTINUES, cut=1)
    script.filler()
    script.config(TA)
    script.blocks("M", [0])

    # Lane 3's last lenslet has two sample rows on the last sensor row, at its right edge,
    # and that row ends after the last beat they read. Their jobs are then still on their
    # way when the next frame starts. Lane 0's last lenslet is moved off that row, because
    # it would read the beats left out.
    row_1 = records("M", 1)
    row_1[63] = model.pack_record(63, 50, 96, 0)
    row_1[15] = model.pack_record(0, -64, 96, 0)
    script.send(model.record_block(0, 1, row_1), well_formed_block=True)
    script.blocks("M", range(2, 6))
    script.segment_end()

    # Lane 3 ahead, with its records late in every lenslet row after the first. The second
    # frame holds before its last lenslet row, on whose first beat BIST starts.
    frames.segment()
    frames.frame(3, CHECK, 26, lagging=0b0111, arrival=27)
    frames.frame(4, HOLD, lag_from=LAG_CONTINUES)
    script.filler()
    script.config(TB)
    script.blocks("M", range(8))
    script.segment_end()

    # Frames of one lenslet row leave dispatch's frame 0 behind the output frames. The block
    # of frame 1's row is left out, and the one of frame 2's row has every record of lens
    # type 3. Dispatch starts both rows while frame 0 is sent, and each error must flag the
    # frame that renders the row. Frame 2 waits until frame 0 has gone out.
    frames.segment()
    frames.frame(1, CHECK | FULL, LENSLET_ROW_0_OUTPUT)
    frames.frame(1, CHECK | FULL | ERROR, LENSLET_ROW_0_OUTPUT)
    frames.frame(1, CHECK | FULL | ERROR, LENSLET_ROW_0_OUTPUT, start_after=1)
    frames.frame(1, start_after=2)
    script.filler()
    script.config(TA)
    script.block("M", 0)
    bad = [word | (3 << 21) for word in records("M", 2)]
    script.send(model.record_block(0, 2, bad), well_formed_block=True)
    script.blocks("M", range(3, 7))
    script.end()
    return frames, script


def filler_full_rows(lenslet_rows):
    """Mask of the cell rows on which samples of FILLER_RECORD fall due in a frame of
    `lenslet_rows` lenslet rows whose last is cut to its first sensor row."""
    due = due_rows([[FILLER_RECORD]])[0, 0]
    mask = 0
    for j in range(lenslet_rows - 1):
        for ky in range(model.PATCH):
            if 0 <= 8 * j - 2 + ky < model.OUTPUT_SIZE:
                mask |= 1 << int(due[ky])
    return mask


def short_frames(frames, script, count, full, table, waits=None, lead=0, lead_rows=2):
    """`count` frames of one lenslet row after a restart, the first `full` of them checked
    in full. Each frame follows the one before, or holds its first beat until the output
    has sent waits[frame] frames. A frame sent two or more frames ahead of the drain has its
    contributions dropped.

    With a lead, frames of `lead_rows` lenslet rows follow while the output is held in frame
    0, until dispatch has started its frame `lead`, whose row 0 has no block. The underrun then
    lies `lead` frames ahead of the frame being sent. The block of the row before carries a
    bad record, and a malformed packet and a late block follow it, all three raised while
    dispatch is in its frame lead - 1. Each of these frames cuts its last
    lenslet row to the first sensor row and sends short rows where no sample falls due. A
    lenslet row then takes 2,816 cycles instead of 8,192, and a frame of two 2,752 cycles in
    all. Their records are all FILLER_RECORD."""
    waits = waits or {}
    rows = [1] * count
    remaining = model.LENSLETS * lead - count
    while remaining > 0:
        rows.append(min(lead_rows, remaining))
        remaining -= rows[-1]
    assert LEAD_STALL_ROW < model.OUTPUT_SIZE - model.HELD_ROWS
    assert None not in model.drained_frames(rows, waits, held=bool(lead)), count
    ahead = model.frames_ahead(rows, waits, held=bool(lead))
    dropped = [frame for frame, _drained in ahead]
    flagged = model.range_flags(ahead)
    if lead:
        flagged.update(model.top_flags(lead, 0), model.top_flags(lead - 1, 0))

    frames.segment()
    for frame, lenslet_rows in enumerate(rows):
        flags = 0
        checked = 0
        if frame < full:
            flags = CHECK | FULL | (ERROR if frame in flagged else 0)
            checked = 0 if frame in dropped else LENSLET_ROW_0_OUTPUT
        shape = {}
        if frame >= count:
            shape = {"cut": 1, "cut_beats": CUT_ROW_BEATS, "row_beats": SHORT_ROW_BEATS,
                     "full_rows": filler_full_rows(lenslet_rows)}
        frames.frame(lenslet_rows, flags, checked,
                     FRAME_AHEAD_ALL_LANES if frame in dropped else 0, dropped=frame in dropped,
                     start_after=waits.get(frame, 0),
                     stall_row=LEAD_STALL_ROW if lead and frame == 0 else 0, **shape)
    script.filler()
    script.config(table)
    if not lead:
        script.blocks("M", range(count + 4))
        return

    lead_errors(frames.segments[-1][count:], table)

    last = model.LENSLETS * lead - 1
    frame, row = divmod(last, model.LENSLETS)
    bad = [FILLER_RECORD] * model.LENSLETS
    bad[0] = model.pack_record(0, 0, 97, 0)
    script.blocks("M", range(count))
    script.filler_blocks(count, last - count)
    script.send(model.record_block(frame, row, bad), well_formed_block=True)
    script.send([model.header(False, 63, frame, row)] + [FILLER_RECORD] * 63)
    script.send(model.record_block(frame, 8, [FILLER_RECORD] * model.LENSLETS),
                well_formed_block=True)


def lead_errors(entries, table):
    """The lead frames send rows under the bound, so each of them may be flagged and may set
    job drop and record missing in every lane. Their records are all FILLER_RECORD, so the
    model judges one frame of each shape, after one like it. The row before each due row has
    32 beats, and the jobs that read it from the row buffer call for job drops, which are
    taken as allowed here rather than required: every contribution of these frames is
    dropped as frames ahead, and they are not checked."""
    judged = {}
    for entry in entries:
        shape = (entry["count"], entry["cut"], entry["cut_beats"], entry["row_beats"],
                 entry["full_rows"])
        if shape not in judged:
            words = np.full((entry["count"], model.LENSLETS), FILLER_RECORD, dtype=np.int64)
            frame = model.StreamFrame(frame_beats(entry), words,
                                      np.stack([table] * entry["count"]))
            results = model.stream_expectations([frame, frame])
            assert all(result.kind != model.EXACT for result in results), shape
            assert all(names <= {model.JOB_DROP} for names in results[1].required.values()), shape
            judged[shape] = lane_bits(results[1].optional) | lane_bits(results[1].required)
        entry["optional_errors"] = judged[shape]


def backpressure():
    frames = Frames("backpressure")
    frames.segment()
    frames.frame(4, FULL | ERROR, 0, SLOT_FULL_ALL_LANES)

    # stalled again once frame 0 has gone out, so its errors carry odd parity
    frames.frame(3, FULL | ERROR | WAIT, 0, SLOT_FULL_ALL_LANES)
    frames.frame(2, CHECK | FULL | WAIT, 32)
    frames.frame(1, WAIT)
    script = Script()
    script.filler()
    script.config(TA)
    script.blocks("M", range(14))
    script.segment_end()

    # Four in a row leave the lanes three frames ahead of the drain. Frame 2 shares frame 0's
    # parity, and its errors must flag frame 2 alone. Frame 4 starts only once two frames
    # have gone out. It is then two ahead and flags itself alone, so nothing but its own
    # errors flags frame 3. Frame 5 waits for four frames and is one ahead, and no range of
    # the frames before it may reach it. Frame 6 only ends it.
    short_frames(frames, script, 7, 6, TC, {4: 2, 5: 4})
    script.end()
    return frames, script


def ahead():
    frames = Frames("ahead")
    script = Script()

    # Ten in a row leave the lanes nine frames ahead of the drain, so frame 3 must still be
    # flagged once the drain has moved on twice. This runs in a segment of its own, because
    # the top's errors of the next segment flag frames 2 to 4 as well.
    short_frames(frames, script, 10, 5, TB)
    script.segment_end()

    # Short rows then take dispatch into its frame 4 while the output is held in frame 0.
    # The bad record, the malformed packet and the late block concern rows that frames far
    # ahead render, and so flag frames 2 to 4 with the lanes' ranges, while the underrun's
    # row renders in no frame. Frames 0 and 1 must stay unflagged.
    short_frames(frames, script, 5, 5, TB, lead=4)
    script.segment_end()

    # Four frames in a row, and a late block for frame 1's row once frame 3 has started, two
    # frames after the row's. The output is then three frames behind the stream, so the
    # error flags the next frame, frame 1, and not frame 0.
    short_frames(frames, script, 4, 2, TA)
    frames.segments[-1][1]["flags"] |= ERROR
    script.wait_beats(3 * LENSLET_CYCLES + LATE_REST, 3)
    script.send(model.record_block(0, 1, records("M", 1)))
    script.end()
    return frames, script


def far():
    frames = Frames("far")
    script = Script()

    # Errors 129 and 130 frames ahead of the frame being sent must not flag it. The lead
    # takes 23 million cycles, so this run stays out of sign-off's list.
    short_frames(frames, script, 2, 2, TA, lead=130, lead_rows=model.LENSLETS)
    script.end()
    return frames, script


# SHORT ROWS

ALL_GROUPS = 0b1111
LENSLET_ROW_OUTPUT = 8        # output rows that each further lenslet row adds


def rows_segment(frames, script, table, plan):
    """A segment of frames whose rows may be short. plan: per frame (record kinds of its
    lenslet rows, expected outcome, output frames that must have gone out before its first
    beat, further frame keywords). A frame of no outcome only closes the one before, so is
    not checked. The records follow the frames' lenslet rows, with four blocks of M after."""
    frames.segment()
    for index, (kinds, expect, wait, shape) in enumerate(plan):
        checked = 0
        if expect is not None:
            checked = LENSLET_ROW_0_OUTPUT + LENSLET_ROW_OUTPUT * (len(kinds) - 1)
        frames.frame(len(kinds), 0, checked, start_after=wait, expect=expect, **shape)

        # A frame may not wait for the one before, which completes only when it starts, and
        # none may come two ahead of the drain. Each frame after the first is then one ahead
        # while the frame before goes out, and must fit its rows into a bank's 15 row slots.
        assert wait == max(index - 1, 0), plan
        assert index == 0 or len(kinds) == 1, plan
    script.filler()
    script.config(table)
    kinds = [kind for frame_kinds, _expect, _wait, _shape in plan for kind in frame_kinds]
    for sequence, kind in enumerate(kinds + ["M"] * 4):
        script.block(kind, sequence)


def bound():
    frames = Frames("bound")
    script = Script()

    # Rows at the bound over two lenslet rows and the start of the next frame, which follows
    # with no idle cycles, at depth code 96. With depth codes of at most 64 the first frame
    # has one lenslet row, because after a frame of two the next one's 114-cycle rows run
    # out of row slots (run slots).
    rows_segment(frames, script, TA, [
        (["B6", "B6"], model.EXACT, 0, {"short_rows": bound_rows(["B6", "B6"], 0)}),
        (["B6"], model.EXACT, 0, {"short_rows": bound_rows(["B6"], 2)}),
        (["M"], None, 1, {}),
    ])
    script.segment_end()
    rows_segment(frames, script, TA, [
        (["B4"], model.EXACT, 0, {"short_rows": bound_rows(["B4"], 0)}),
        (["B4"], model.EXACT, 0, {"short_rows": bound_rows(["B4"], 1)}),
        (["M"], None, 1, {}),
    ])
    script.segment_end()

    # One cycle under each bound, for a lenslet row each, then a clean frame
    rows_segment(frames, script, TA, [
        (["B4", "B6", "M"], model.EITHER, 0, {"short_rows": bound_rows(["B4", "B6", "M"], 0, 1)}),
        (["M"], model.EXACT, 0, {}),
        (["M"], None, 1, {}),
    ])
    script.end()
    return frames, script


def frame_rows(kinds, first_sequence, exact):
    """Row keywords of a frame of `kinds`. The cut rows of the lenslet rows in `exact` lie
    at their bound, as in bound_rows. The other lenslet rows, which must all have records of
    one bound, cut every row outside the union of the kinds' full rows to the longest bound
    among them, which keeps them within the requirement with one row length."""
    words = np.array([records(kind, first_sequence + j) for j, kind in enumerate(kinds)],
                     dtype=np.int64)
    rows = model.ROWS_PER_LENSLET * len(kinds)
    frame = model.StreamFrame(np.full((model.LANES, rows), model.LANE_BEATS, dtype=np.int64),
                              words, np.stack([TA] * len(kinds)))
    bounds = model.row_bounds(frame).max(axis=0)
    full = 0
    for kind in set(kinds):
        full |= bound_full_rows(kind)
    plain = [row for row in range(rows) if row // model.ROWS_PER_LENSLET not in exact
             and not full >> row % model.ROWS_PER_LENSLET & 1]
    runs = []
    for row in range(rows):
        kind = kinds[row // model.ROWS_PER_LENSLET]
        if (row // model.ROWS_PER_LENSLET not in exact
                or bound_full_rows(kind) >> row % model.ROWS_PER_LENSLET & 1):
            continue
        length = int(bounds[row])
        if runs and runs[-1][0] + runs[-1][1] == row and runs[-1][2] == length:
            runs[-1][1] += 1
        else:
            runs.append([row, 1, length])
    return {"row_beats": int(bounds[plain].max()), "full_rows": full,
            "short_rows": [(first, count, length, ALL_GROUPS) for first, count, length in runs]}


def full_frame_segment(frames, script):
    # Two frames of 64 lenslet rows, each ending at the bound, each followed straight away
    # by a frame that starts at the bound. The second frame starts at depth codes of 64 and
    # ends at 96, so the third, of two lenslet rows, starts at depth code 96. The other
    # lenslet rows keep one row length within the requirement. The last frame only closes
    # the third.
    first = ["B4"] * model.LENSLETS
    second = ["B4"] * (model.LENSLETS - 1) + ["B6"]
    third = ["B6", "B6"]
    last = model.LENSLETS - 1
    plan = [(first, frame_rows(first, 0, {last}), 0),
            (second, frame_rows(second, model.LENSLETS, {0, 1, last}), 0),
            (third, {"short_rows": bound_rows(third, 2 * model.LENSLETS)}, 1)]
    frames.segment()
    for kinds, shape, wait in plan:
        checked = min(model.OUTPUT_SIZE, LENSLET_ROW_0_OUTPUT + LENSLET_ROW_OUTPUT * (len(kinds) - 1))
        frames.frame(len(kinds), 0, checked, start_after=wait, expect=model.EXACT, **shape)
    frames.frame(1, start_after=2)
    script.filler()
    script.config(TA)
    kinds = first + second + third
    for sequence, kind in enumerate(kinds + ["M"] * 5):
        script.block(kind, sequence)


def full_frame():
    frames = Frames("full_frame")
    script = Script()
    full_frame_segment(frames, script)
    script.end()
    return frames, script


def ready_half():
    frames = Frames("ready_half")
    script = Script()

    # Two frames of 64 lenslet rows of full rows, the bench holding out_tready high in every
    # second cycle. The first has records of every depth bin. The second opens at depth code
    # 96 and then repeats the row slot case of run in_frame, U2 followed by O4.
    first = ["M"] * model.LENSLETS
    second = ["W"] + ["U2", "O4"] * (model.LENSLETS // 2 - 1) + ["M"]
    frames.segment()
    for kinds in (first, second):
        frames.frame(len(kinds), 0, model.OUTPUT_SIZE, expect=model.EXACT)
    frames.frame(1, start_after=2)
    script.filler()
    script.config(TA)
    for sequence, kind in enumerate(first + second + ["M"] * 5):
        script.block(kind, sequence)
    script.end()
    return frames, script


HEAVY_ROW = 13                # cell row with two sample rows of every FILLER_RECORD lenslet
MARK_ROW = 62                 # lenslet row whose mark waits behind jobs of zero weight
LATE_SET_SHIFT = -40          # dispatch and the record bus, found in the simulator


def filler_rows():
    """Cell rows that FILLER_RECORD's samples read, the row before each due row included."""
    mask = 0
    for ky in range(model.PATCH):
        mask |= 3 << int(due_rows([[FILLER_RECORD]])[0, 0, ky]) - 1
    return mask


def skip_segments(frames, script):
    # The first frame cuts sensor row 13 of lenslet row 2 to one beat, and so leaves the
    # generator with 192 jobs a lane while rows of one beat pass to sensor row 4 of lenslet
    # row 8. It skips lenslet rows 3 to 7 whole, owes their marks and discards their record
    # sets. The second frame starts only once the first has gone out, which needs every
    # mark. In it lane 0 runs two lenslet rows ahead of the others, less the cycles that
    # dispatch takes, so that the last of its records for lenslet row 1 is stored in the
    # very cycle in which it starts lenslet row 2. That set comes too late and must be
    # discarded, so lane 0 renders nothing in lenslet rows 1 and 2, and the other lanes
    # must be exact. The lag is fitted to that cycle. The third ends on its row 13, cut to one beat, after which
    # the fourth frame's first row of five beats is skipped while the third frame's jobs
    # drop. Rows where no sample falls due have 32 beats, but those of the first frame's
    # last lenslet row lie at the bound.
    #
    # The skipped lenslet rows pass in 160 cycles, faster than the parameter stream can
    # send their blocks (underrun, then late), and their output rows complete together when
    # the generator sends the owed marks, so lenslet row 8 runs out of row slots (slot full).
    # All three fall on the first frame, which is flagged anyway.
    #
    # In lenslet row 62 lenslets 13 and 14 of every lane have a focus weight of 0 and
    # samples on sensor row 31, which ends before their beats. Lenslet 15 then enters the
    # lenslet stage only after the next lenslet row has begun, and must still be followed
    # by the mark of lenslet row 62.
    table = TA.copy()
    table[1, 0] = 0
    words = [FILLER_RECORD] * model.LENSLETS
    for lenslet in range(model.LENSLETS):
        if lenslet % model.LENSLETS_PER_LANE in (13, 14):
            words[lenslet] = model.pack_record(0, 63, 32, 1)

    first = model.ROWS_PER_LENSLET * 2 + HEAVY_ROW
    passed = model.ROWS_PER_LENSLET * 8 + 5 - first
    last = model.ROWS_PER_LENSLET * (model.LENSLETS - 1)
    full = filler_rows()
    low = (full & -full).bit_length() - 1
    high = full.bit_length()
    bound = model.DEEP_ROW_CYCLES
    frames.segment()
    frames.frame(model.LENSLETS, row_beats=SHORT_ROW_BEATS, full_rows=full,
                 short_rows=[(first, passed, 1, ALL_GROUPS), (last, low, bound, ALL_GROUPS),
                             (last + high, model.ROWS_PER_LENSLET - high, bound, ALL_GROUPS)],
                 expect=model.FLAGGED,
                 allowed=SLOT_FULL_ALL_LANES | error_bits(["underrun", "late"]))
    frames.frame(3, CHECK, 26, lagging=0b1110, arrival=32, lag_from=0, start_after=1,
                 lag_shift=LATE_SET_SHIFT)
    frames.frame(1, WAIT, cut=HEAVY_ROW + 1, short_rows=[(HEAVY_ROW, 1, 1, ALL_GROUPS)],
                 expect=model.FLAGGED)
    frames.frame(1, short_rows=[(0, 1, 5, ALL_GROUPS)], expect=model.FLAGGED)
    frames.frame(1, start_after=3)
    script.filler()
    script.config(table)
    script.filler_blocks(0, MARK_ROW)
    script.send(model.record_block(0, MARK_ROW, words), well_formed_block=True)
    script.filler_blocks(MARK_ROW + 1, model.LENSLETS - 1 - MARK_ROW)
    script.blocks("M", range(model.LENSLETS, model.LENSLETS + 3))
    script.filler_blocks(model.LENSLETS + 3, 7)


def late_set_segment(frames, script):
    # Lane 0 leads as in skip_segments, one cycle less, so that the last record of its set
    # for lenslet row 1 is stored in the cycle before it starts lenslet row 2. The set is
    # then used for what is left of lenslet row 1, which is nothing, and lenslet row 2 waits
    # for its own set. A record store that moves the set only in the cycle after a row start
    # also delays every lane's request by a cycle, so its set arrives in the very cycle of
    # the row start. The two lags together cover both sides of that cycle.
    frames.segment()
    frames.frame(3, CHECK, 26, lagging=0b1110, arrival=32, lag_from=0,
                 lag_shift=LATE_SET_SHIFT - 1)
    frames.frame(1)
    script.filler()
    script.config(TA)
    script.blocks("M", range(4 + 4))


LONG_FRAME_EXTRA = 40         # rows after row 2047, which start two more lenslet rows


def long_frame():
    frames = Frames("long_frame")
    script = Script()

    # Frame 0 runs 40 rows past its row 2047. The extra rows take record sets, one for each
    # lenslet-row start among them, and contribute nothing. Frame 2 shares frame 0's parity
    # and must find none of its row slots taken.
    extra_rows = -(-LONG_FRAME_EXTRA // model.ROWS_PER_LENSLET)
    long_count = model.LENSLETS + extra_rows
    last_rows = LONG_FRAME_EXTRA - model.ROWS_PER_LENSLET * (extra_rows - 1)
    frames.segment()
    frames.frame(long_count, 0, model.OUTPUT_SIZE, cut=last_rows, expect=model.EITHER)
    frames.frame(1, CHECK, LENSLET_ROW_0_OUTPUT)
    frames.frame(1, 0, LENSLET_ROW_0_OUTPUT, start_after=1, expect=model.EXACT)
    frames.frame(1, start_after=2)
    script.filler()
    script.config(TA)
    script.blocks("M", range(long_count + 3 + 4))
    script.end()
    return frames, script


def slots():
    frames = Frames("slots")
    script = Script()

    # A frame of two lenslet rows, then rows at the bound with depth codes of at most 64.
    # The second frame's rows need row slots that the first frame's waiting rows still hold.
    rows_segment(frames, script, TA, [
        (["B4", "B4"], model.EXACT, 0, {"short_rows": bound_rows(["B4", "B4"], 0)}),
        (["B4"], model.EXACT, 0, {"short_rows": bound_rows(["B4"], 2)}),
        (["M"], None, 1, {}),
    ])
    script.end()
    return frames, script


# ROW SLOTS OF THE DESIGN REVIEW

def note_rows(kinds, first_sequence, shortest, cut=0):
    """Runs of the rows of a frame of `kinds` that end early, each as short as the input
    requirement allows but no shorter than `shortest` of its lenslet row (256 keeps a lenslet
    row in full). A row must also last READ_MARGIN cycles past every beat that a sample of
    the row after reads from it, and a row that would need 256 beats or more comes in full."""
    words = np.array([records(kind, first_sequence + j) for j, kind in enumerate(kinds)],
                     dtype=np.int64)
    rows = model.ROWS_PER_LENSLET * len(kinds)
    if cut:
        rows += cut - model.ROWS_PER_LENSLET
    frame = model.StreamFrame(np.full((model.LANES, rows), model.LANE_BEATS, dtype=np.int64),
                              words, np.stack([TA] * len(kinds)))
    lengths = model.row_bounds(frame).max(axis=0)
    for _lane, row, beat, _weighted in model.frame_jobs(frame):
        if row > 0:
            lengths[row - 1] = max(lengths[row - 1], beat + model.READ_MARGIN)
    runs = []
    for row in range(rows):
        length = max(int(lengths[row]), shortest[row // model.ROWS_PER_LENSLET])
        if length >= model.LANE_BEATS:
            continue
        if runs and runs[-1][0] + runs[-1][1] == row and runs[-1][2] == length:
            runs[-1][1] += 1
        else:
            runs.append([row, 1, length])
    assert len(runs) <= SHORT_RUNS, (kinds, runs)
    return [(first, count, length, ALL_GROUPS) for first, count, length in runs]


def review_segment(frames, script, plan):
    """A segment of frames, each (record kinds, shortest rows of each lenslet row, cut, output
    frames sent before its first beat). Every frame but the last is checked whole and must
    be exact and unflagged, and the last only closes the one before. A frame can't wait for
    the one just before it, whose last rows complete only when it starts."""
    frames.segment()
    sequence = 0
    kinds_sent = []
    for index, (kinds, shortest, cut, wait) in enumerate(plan):
        closing = index == len(plan) - 1
        checked = 0 if closing else min(model.OUTPUT_SIZE,
                                        LENSLET_ROW_0_OUTPUT + LENSLET_ROW_OUTPUT * (len(kinds) - 1))
        frames.frame(len(kinds), 0, checked, start_after=wait, cut=cut,
                     expect=None if closing else model.EXACT,
                     short_rows=note_rows(kinds, sequence, shortest, cut))
        sequence += len(kinds)
        kinds_sent += kinds
    script.filler()
    script.config(TA)
    for number, kind in enumerate(kinds_sent + ["M"] * 4):
        script.block(kind, number)


SHALLOW = model.SHALLOW_ROW_CYCLES
FULL_ROWS = model.LANE_BEATS
AFTER_CUT_ROW_CYCLES = 176


def in_frame():
    frames = Frames("in_frame")
    script = Script()

    # Lenslet row 1 samples up to its last cell row at depth code 32, and lenslet row 2 opens
    # its new rows from cell row 7 on at depth code 64, eight of them by cell row 14. The
    # drain must by then have freed five of lenslet row 1's twelve rows. Then again at depth
    # code 58.
    for index, opening in enumerate(["O4", "O58"]):
        if index:
            script.segment_end()
        review_segment(frames, script, [
            (["M", "U2", opening], [FULL_ROWS, SHALLOW, SHALLOW], 0, 0),
            (["M"], [FULL_ROWS], 0, 0),
        ])
    script.end()
    return frames, script


def mid_row():
    frames = Frames("mid_row")
    script = Script()

    # Frame 0 ends after cell row 14 of lenslet row 2, whose records at depth code 32 have
    # opened seven new rows by then, so frame 1 starts with up to 15 rows waiting. Its
    # lenslet row 0 follows a frame cut short at 176-cycle rows and depth code 64.
    review_segment(frames, script, [
        (["M", "U2", "O2"], [FULL_ROWS, SHALLOW, SHALLOW], 15, 0),
        (["O4"], [AFTER_CUT_ROW_CYCLES], 0, 0),
        (["M"], [FULL_ROWS], 0, 1),
    ])
    script.end()
    return frames, script


def half_frame():
    frames = Frames("half_frame")
    script = Script()

    # Frame 0 ends after lenslet row 31, so the drain still sends its rows 258 to 511 as
    # zero rows while frame 1, of three lenslet rows in full rows, fills its row slots.
    review_segment(frames, script, [
        (["M"] * (model.LENSLETS // 2), [FULL_ROWS] * (model.LENSLETS // 2), 0, 0),
        (["M"] * 3, [FULL_ROWS] * 3, 0, 0),
        (["M"], [FULL_ROWS], 0, 1),
    ])
    script.end()
    return frames, script


def short():
    frames = Frames("short")
    script = Script()

    # Rows of 5 beats in every group up to the last sensor row before a frame start, which
    # is the only row of its lenslet row and has 32 beats. The frame after it may be damaged.
    rows_segment(frames, script, TA, [
        (["M", "M"], model.FLAGGED, 0,
         {"short_rows": [(28, 4, 5, ALL_GROUPS)], "cut": 1, "cut_beats": 32}),
        (["M"], model.EITHER, 0, {}),
        (["M"], model.EXACT, 1, {}),
        (["M"], None, 2, {}),
    ])
    script.segment_end()

    # Rows of 5 beats in group 1 alone, over the start of lenslet row 1
    rows_segment(frames, script, TB, [
        (["M", "M", "M"], model.FLAGGED, 0, {"short_rows": [(30, 4, 5, 0b0010)]}),
        (["M"], model.EXACT, 0, {}),
        (["M"], None, 1, {}),
    ])
    script.segment_end()
    skip_segments(frames, script)
    script.segment_end()
    late_set_segment(frames, script)
    script.segment_end()
    buffer_row_segment(frames, script)
    script.end()
    return frames, script


BUFFER_ROW = 41               # cell row 9 of lenslet row 1
BUFFER_ROW_BEATS = 157


def buffer_row_segment(frames, script):
    # At depth code 32 and dy = 0 every sample row lies on an odd cell row, so its jobs are
    # computed on the even row after it and read the odd row from the row buffer. One odd row
    # ends early, before beats that those jobs read with weights of 64 or more.
    table = TA.copy()
    table[:, 0] = np.maximum(table[:, 0], 64)
    rows_segment(frames, script, table, [
        (["Y2", "Y2"], model.FLAGGED, 0,
         {"short_rows": [(BUFFER_ROW, 1, BUFFER_ROW_BEATS, ALL_GROUPS)]}),
        (["M"], None, 0, {}),
    ])


SCENARIOS = [workload, depths, config, resets, tap, bist, packets, backpressure, skew, ahead,
             far, bound, slots, short, full_frame, in_frame, mid_row, half_frame, long_frame,
             ready_half]


def main():
    for scenario in SCENARIOS:
        frames, script = scenario()
        write_case(frames.name, frames, script)
        count = sum(len(segment) for segment in frames.segments)
        print(f"{frames.name}: {count} frames, {len(script.lines)} parameter words")


if __name__ == "__main__":
    main()
