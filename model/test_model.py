from collections import Counter

import numpy as np
import pytest

import carabid_model as model
import gen_cases


def ramp_image():
    rows, columns = np.mgrid[0:model.SENSOR_SIZE, 0:model.SENSOR_SIZE]
    return (rows + columns).astype(np.uint16)


def frame_with(records_at, image, table=None):
    """Render a frame of nominal records with some records replaced, keyed (j, i)."""
    words = np.full((model.LENSLETS, model.LENSLETS), model.NOMINAL_RECORD, dtype=np.int64)
    for (j, i), word in records_at.items():
        words[j, i] = word
    if table is None:
        table = model.reset_table()
    return model.render(image, list(words), table)


# ONE LENSLET

# On the ramp p = x + y a sample is x + y + (fx + fy + 8) div 16. The output
# pixels kx, ky = 4 to 7 of a lenslet have no neighbour, so they equal the sample.
@pytest.mark.parametrize("depth, dx, dy, kx, ky, expected", [
    (32, 0, 0, 4, 4, (96 + 19) + (160 + 19)),            # v = 2, step 2048, fx = fy = 0
    (64, 5, -3, 5, 6, (96 + 16) + (160 + 15) + 1),       # v = 4, fx = 13, fy = 5
    (96, -16, 8, 4, 7, (96 + 16) + (160 + 15)),          # v = 6, step 683, fx = 0, fy = 7
], ids=["v2", "v4", "v6"])
def test_one_lenslet(depth, dx, dy, kx, ky, expected):
    record = model.pack_record(dx, dy, depth, 1)
    frame = frame_with({(5, 3): record}, ramp_image())
    assert frame.pixels[8 * 5 - 2 + ky, 8 * 3 - 2 + kx] == expected
    assert frame.errors == set()


def test_step_and_bin():
    assert model.sample_step(32) == 2048
    assert model.sample_step(64) == 1024
    assert model.sample_step(96) == 683
    assert [int(model.focus_bin(d)) for d in (32, 39, 40, 88, 95, 96)] == [0, 0, 1, 7, 7, 7]


def test_bilinear_by_hand():
    # h0 = 100*3 + 200*13 = 2900, h1 = 300*3 + 4000*13 = 52900
    # s = (2900*11 + 52900*5 + 128) >> 8 = 296528 >> 8 = 1158
    assert model.bilinear(100, 200, 300, 4000, 13, 5) == 1158


def test_bilinear_in_frame():
    # Lenslet (3, 5), dx = 5, dy = -3, v = 4: sample kx = 5, ky = 6 reads rows 175 and 176,
    # columns 112 and 113, with fx = 13 and fy = 5.
    image = np.zeros((model.SENSOR_SIZE, model.SENSOR_SIZE), dtype=np.uint16)
    image[175, 112] = 100
    image[175, 113] = 200
    image[176, 112] = 300
    image[176, 113] = 4000
    frame = frame_with({(5, 3): model.pack_record(5, -3, 64, 0)}, image)
    assert frame.pixels[44, 27] == 1158


def test_weights_by_hand():
    assert model.sample_weight(256, 256, 255) == 255
    assert model.sample_weight(64, 64, 255) == 16      # 1077248 >> 16
    assert model.sample_weight(192, 192, 100) == 56    # 3719168 >> 16


# SEAM

def test_seam_sum():
    # Output pixel (128, 43) at nominal records: lenslet 15 kx = 10 in lane 0 gives
    # s = 668 with w = 191, lenslet 16 kx = 2 in lane 1 gives s = 708 with w = 255.
    frame = frame_with({}, ramp_image())
    s0, w0 = 668, 191
    s1, w1 = 708, 255
    lane0 = int(frame.drain_words(0)[43, 65])
    lane1 = int(frame.drain_words(1)[43, 1])
    assert (lane0 & model.SUM_MASK, (lane0 >> 22) & model.WEIGHT_MASK) == (s0 * w0, w0)
    assert (lane1 & model.SUM_MASK, (lane1 >> 22) & model.WEIGHT_MASK) == (s1 * w1, w1)
    assert s0 * w0 + s1 * w1 == 308128
    assert frame.pixels[43, 128] == 691                 # (308128 + 223) div 446


# NORMALIZATION

def test_zero_weight():
    table = np.zeros((model.TYPES, model.BINS), dtype=np.int64)
    frame = frame_with({}, ramp_image(), table)
    assert frame.lane_weights.max() == 0
    assert frame.pixels.max() == 0


def test_zero_weight_in_one_lenslet():
    # Type 1 has zero focus, so the interior of lenslet (3, 5) has no weight at all.
    table = model.reset_table()
    table[1, :] = 0
    frame = frame_with({(5, 3): model.pack_record(0, 0, 64, 1)}, ramp_image(), table)
    assert frame.lane_weights[0, 42, 8 * 3 + 4] == 0
    assert frame.pixels[42, 26] == 0
    assert frame.pixels[42, 34] > 0


@pytest.mark.parametrize("weighted_sum, weight_sum, expected", [
    (5, 2, 3),      # 2.5 rounds up
    (6, 4, 2),      # 1.5 rounds up
    (5, 4, 1),      # 1.25
    (7, 4, 2),      # 1.75
    (4, 3, 1),      # odd weight sum
    (0, 0, 0),
    (123, 0, 0),
])
def test_rounding(weighted_sum, weight_sum, expected):
    assert model.normalize(weighted_sum, weight_sum) == expected


def test_sample_and_weight_rounding():
    assert model.bilinear(1, 2, 0, 0, 8, 0) == 2        # 512 >> 8
    assert model.bilinear(1, 2, 0, 0, 7, 0) == 1        # (23*16 + 128) >> 8
    assert model.sample_weight(64, 64, 8) == 1          # exactly one half
    assert model.sample_weight(64, 64, 7) == 0


# FIELD WIDTHS

def test_fields_do_not_overflow():
    image = np.full((model.SENSOR_SIZE, model.SENSOR_SIZE), 4095, dtype=np.uint16)
    frame = frame_with({}, image)
    assert frame.lane_weights.max() <= 4 * 255 < 1 << model.WEIGHT_BITS
    assert frame.lane_sums.max() == 4095 * frame.lane_weights.max()
    assert frame.pixels.min() == 4095


@pytest.mark.parametrize("offset", [-64, 63])
def test_neighbourhood_stays_in_cell(offset):
    px = model.positions(np.array(offset), np.array(model.sample_step(32)))
    xi = px >> 11
    assert xi.min() >= 1 and xi.max() <= 30


# SAMPLE RATE

@pytest.mark.parametrize("depth, per_row", [(32, 6), (64, 6), (65, 12), (96, 12)])
def test_word_jobs_per_sensor_row(depth, per_row):
    worst = 0
    for dy in range(-64, 64):
        jobs = model.word_jobs(model.pack_record(0, dy, depth, 0), 3, 5)
        assert len(jobs) == 72
        worst = max(worst, max(Counter(job[0] for job in jobs).values()))
    assert worst == per_row


def test_word_jobs_burst_at_depth_6():
    jobs = model.word_jobs(model.pack_record(63, 0, 96, 0), 3, 5)
    beats = [job[1] for job in jobs]
    assert max(beats) - min(beats) <= 4
    first = jobs[:12]
    assert len({job[0] for job in first}) == 1
    assert [job[3] for job in first] == [5, 4, 5, 4, 3, 2, 3, 2, 1, 0, 1, 0]
    assert first[0][2] == first[1][2] == first[2][2] + 1


# RECORDS AND PACKETS

def test_bad_record_is_nominal():
    bad = model.pack_record(20, 20, 100, 0)
    frame = frame_with({(5, 3): bad}, ramp_image())
    nominal = frame_with({}, ramp_image())
    assert frame.errors == {"bad record"}
    assert np.array_equal(frame.pixels, nominal.pixels)


def block(frame, row, depth=64):
    return model.record_block(frame, row, [model.pack_record(row % 8, 0, depth, row % 3)] * 64)


def started_path(rendering=None):
    path = model.ParameterPath(rendering)
    path.push(0, True)
    return path


def test_flush_after_reset():
    path = model.ParameterPath()
    path.push_packet(block(0, 0)[:20])
    path.push_packet(block(0, 0))
    served = path.dispatch()
    assert served.records == block(0, 0)[1:]
    assert path.errors == {}


def test_hold_beyond_three_rows():
    path = started_path()
    for row in range(6):
        path.push_packet(block(0, row))
    assert len(path.waiting) > 0
    rows = [path.dispatch() for _ in range(6)]
    assert all(row.records == block(0, row.row)[1:] for row in rows)
    assert path.errors == {}


def test_late_block():
    path = started_path()
    path.push_packet(block(0, 0))
    path.dispatch()
    first = path.dispatch()
    path.push_packet(block(0, 1))
    assert first.records is None
    assert path.frame_errors(0) == {"underrun", "late"}


def test_late_sequence_wraps():
    assert model.sequence_before(16383, 0)
    assert not model.sequence_before(3, 0)
    assert not model.sequence_before(8191, 0)
    assert model.sequence_before(8192, 0)


@pytest.mark.parametrize("words", [
    [0xC4000000 | (64 << 16)] + [0] * 64,     # sync code
    [model.header(False, 63, 0, 0)] + [0] * 63,
    [model.header(True, 6, 0, 0)] + [0] * 5,  # tlast early
    [model.header(True, 6, 0, 0)] + [0] * 7,  # tlast late
], ids=["sync", "length", "early", "late"])
def test_malformed_packet(words):
    path = started_path()
    path.push_packet(words)
    path.push_packet(block(0, 0))
    assert path.dispatch().records == block(0, 0)[1:]
    assert path.frame_errors(0) == {"packet"}


def test_packet_error_frame_of_last_started_row():
    path = started_path()
    for _ in range(64):
        path.dispatch()
    path.push_packet([model.header(False, 63, 1, 0)] + [0] * 63)
    assert path.frame_errors(0) == {"underrun", "packet"}
    assert path.frame_errors(1) == set()


def test_block_replaces_stored_row():
    path = started_path()
    path.push_packet(block(0, 0))
    path.push_packet(block(0, 0, depth=40))
    assert path.dispatch().records == block(0, 0, depth=40)[1:]
    assert path.errors == {}


@pytest.mark.parametrize("payload", [20, 66], ids=["early", "late"])
def test_malformed_block_keeps_stored_row(payload):
    path = started_path()
    path.push_packet(block(0, 0))
    words = block(0, 0, depth=40)
    path.push_packet((words + words[1:])[:payload + 1])
    assert path.dispatch().records == block(0, 0)[1:]
    assert path.frame_errors(0) == {"packet"}


def test_replacement_waits_while_the_ring_is_full():
    path = started_path()
    blocks_through(path, 3)
    path.push_packet(block(0, 0, depth=40))
    assert len(path.waiting) > 0
    assert path.dispatch().records == block(0, 0)[1:]
    assert path.frame_errors(0) == {"late"}


def test_late_block_keeps_stored_row():
    path = started_path()
    path.push_packet(block(0, 0))
    words = block(0, 0, depth=40)
    for word in words[:33]:
        path.push(word, False)
    path.push(model.DispatchWait(0), False)
    path.push_packet(words[33:])
    assert path.dispatch().records == block(0, 0)[1:]
    assert path.frame_errors(0) == {"late"}


def test_config_waits_for_next_frame():
    path = started_path()
    table = np.arange(24).reshape(3, 8)
    path.dispatch()
    path.push_packet(model.config_packet(table))
    for _ in range(63):
        assert (path.dispatch().table == 255).all()
    assert np.array_equal(path.dispatch().table, table)


def test_segment_of_two_frames():
    images = [model.sensor_image(seed) for seed in (1, 2)]
    table = np.full((3, 8), 200)
    packets = [[0], model.config_packet(table)] + [block(row // 64, row % 64) for row in range(70)]
    words = [(word, index == len(packet) - 1)
             for packet in packets for index, word in enumerate(packet)]
    frames, path = model.simulate([(images[0], 64), (images[1], 2)], words)
    assert [frame.errors for frame in frames] == [set(), set()]
    rows = [block(0, row)[1:] for row in range(64)]
    assert np.array_equal(frames[0].pixels, model.render(images[0], rows, table).pixels)
    rows = [block(1, row)[1:] for row in range(2)]
    assert np.array_equal(frames[1].pixels, model.render(images[1], rows, table).pixels)
    assert frames[1].pixels[18:].max() == 0


# FRAMES AHEAD OF THE DRAIN

def test_frames_ahead_of_frame_0():
    assert model.frames_ahead([1] * 3) == [(2, 0)]
    assert model.frames_ahead([1] * 5) == [(2, 0), (3, 0), (4, 0)]
    assert model.frames_ahead([1] * 16) == [(frame, 0) for frame in range(2, 14)]
    assert model.frames_ahead([64, 1, 1]) == []


def test_drained_frames_with_waits():
    assert model.drained_frames([1] * 5, {4: 2}) == [0, 0, 0, 0, 2]
    assert model.frames_ahead([1] * 5, {4: 2}) == [(2, 0), (3, 0), (4, 2)]
    assert model.drained_frames([1] * 4, {2: 1, 3: 2}) == [0, 0, 1, 2]
    assert model.frames_ahead([1] * 4, {2: 1, 3: 2}) == []

    # the frames before a held one must be sent before the output can be done
    assert model.drained_frames([8, 8, 1], {2: 1}) == [0, None, 1]
    assert model.drained_frames([8, 9, 1], {2: 1}) == [0, None, None]


def test_range_flags():
    assert model.range_flags([(2, 0)]) == {2}
    assert model.range_flags([(4, 0), (2, 0)]) == {2, 3, 4}
    assert model.range_flags([(0, 0), (1, 0)]) == {0, 1}
    assert model.range_flags([(5, 1)]) == {3, 4, 5}
    assert model.range_flags([(2, 0), (3, 0), (4, 2)]) == {2, 3, 4}


def short_segment(scenario, index):
    frames, _script = scenario()
    segment = frames.segments[index]
    flagged = [bool(entry["flags"] & gen_cases.ERROR) for entry in segment
               if entry["flags"] & gen_cases.FULL]
    for entry in segment:
        errors = gen_cases.FRAME_AHEAD_ALL_LANES if entry["dropped"] else 0
        assert entry["lane_errors"] == errors
    return segment, flagged


def test_short_frames_with_a_held_frame():
    segment, flagged = short_segment(gen_cases.backpressure, 1)
    assert flagged == [False, False, True, True, True, False]
    assert [entry["dropped"] for entry in segment] == [False, False, True, True, True, False,
                                                       True]
    assert [entry["checked"] for entry in segment[:6]] == [10, 10, 0, 0, 0, 10]
    assert [entry["start_after"] for entry in segment] == [0, 0, 0, 0, 2, 4, 0]


def test_ten_short_frames_and_a_lead_of_four():
    segment, flagged = short_segment(gen_cases.ahead, 1)
    assert flagged == [False, False, True, True, True]
    assert [entry["dropped"] for entry in segment] == [False] * 2 + [True] * 129
    assert [entry["checked"] for entry in segment[:5]] == [10, 10, 0, 0, 0]
    assert not any(entry["start_after"] for entry in segment)
    assert [entry["stall_row"] for entry in segment[:2]] == [gen_cases.LEAD_STALL_ROW, 0]

    # dispatch starts row 0 of its frame 4 when the lanes start the last lenslet row
    assert sum(entry["count"] for entry in segment) == 4 * model.LENSLETS
    assert [entry["count"] for entry in segment[4:7]] == [1, 2, 2]
    assert all(entry["cut"] == 1 and entry["cut_beats"] == gen_cases.CUT_ROW_BEATS
               for entry in segment[5:])


def test_filler_rows_in_full():
    assert gen_cases.FILLER_RECORD == 0x0018_0000     # as the bench's parameter source makes it
    # depth code 96 and dy = 0: ky = 11 falls due on cell row 13, ky = 0 on cell row 20
    assert gen_cases.filler_full_rows(64) == sum(1 << row for row in range(13, 21))
    assert gen_cases.filler_full_rows(2) == sum(1 << row for row in range(13, 20))
    assert gen_cases.filler_full_rows(1) == 0


def test_far_lead():
    segment, flagged = short_segment(gen_cases.far, 0)
    assert flagged == [False, False]
    assert sum(entry["count"] for entry in segment) == 130 * model.LENSLETS
    assert len(segment) - 1 <= 254     # the lanes' lead over the drain


# TOP FLAGS

def test_top_flag_rule():
    assert model.top_flags(0, 3) == [3]
    assert model.top_flags(-5, 3) == [3]
    assert model.top_flags(1, 3) == [4]
    assert model.top_flags(2, 3) == [5]
    assert model.top_flags(4, 0) == [2, 3, 4]
    assert 0 not in model.top_flags(130, 0)
    assert model.top_flags(130, 0) == list(range(2, 131))


def blocks_through(path, last_sequence):
    for sequence in range(last_sequence + 1):
        path.push_packet(block(sequence // 64, sequence % 64))


def test_underrun_four_frames_ahead():
    path = started_path()
    blocks_through(path, 255)
    for _ in range(257):
        path.dispatch()
    assert path.frame_errors(4) == {"underrun"}
    assert path.raised_while(0) == {"underrun"}
    assert [path.output_errors(frame) for frame in range(6)] == [
        set(), set(), {"underrun"}, {"underrun"}, {"underrun"}, set()]


def test_lead_falls_as_frames_are_sent():
    path = started_path()
    blocks_through(path, 255)
    for _ in range(256):
        path.dispatch()
    for _ in range(3):
        path.frame_sent()
    path.dispatch()
    assert path.raised_while(3) == {"underrun"}
    assert {frame for frame in range(8) if path.output_errors(frame)} == {4}


def test_late_block_behind_the_output():
    # frames cut short leave the output two frames ahead of dispatch's numbering
    path = started_path([0, 1, 2])
    path.push_packet(block(0, 0))
    path.dispatch()
    path.dispatch()
    path.frame_sent()
    path.frame_sent()
    path.push_packet(block(0, 1))
    assert path.frame_errors(0) == {"underrun", "late"}
    assert path.output_errors(1) == {"underrun"}
    assert path.output_errors(2) == {"late"}


def test_row_errors_flag_the_rendering_frame():
    # frames of one lenslet row: dispatch's frame 0 renders output frames 0 to 3
    path = started_path([0, 1, 2, 3])
    path.push_packet(block(0, 0))
    bad = model.record_block(0, 2, [model.pack_record(0, 0, 64, 3)] * 64)
    path.push_packet(bad)
    for _ in range(3):
        path.dispatch()
    assert path.frame_errors(0) == {"underrun", "bad record"}
    assert [path.output_errors(frame) for frame in range(4)] == [
        set(), {"underrun"}, {"bad record"}, set()]

    # a malformed packet flags the frame of the last row started, a late block its row's
    path.push_packet([model.header(False, 63, 0, 3)] + [0] * 63)
    path.push_packet(block(0, 1))
    assert path.output_errors(2) == {"bad record", "packet"}
    assert path.output_errors(1) == {"underrun", "late"}


def test_row_error_of_no_frame():
    path = started_path([])
    path.dispatch()
    assert path.raised_while(0) == {"underrun"}
    assert path.output_flags == {}


def test_long_frame_renders_64_lenslet_rows():
    image = model.sensor_image(3)
    table = np.full((3, 8), 200)
    rows = [block(0, row)[1:] for row in range(66)]
    frame = model.render(image, rows, table)
    assert np.array_equal(frame.pixels, model.render(image, rows[:64], table).pixels)


def test_packet_error_follows_the_lead():
    path = started_path()
    blocks_through(path, 69)
    for _ in range(70):
        path.dispatch()
    path.push_packet([model.header(False, 63, 1, 6)] + [0] * 63)
    assert path.frame_errors(1) == {"packet"}
    assert path.output_errors(1) == {"packet"}
    path.frame_sent()
    path.push_packet([model.header(False, 63, 1, 6)] + [0] * 63)
    assert path.output_errors(1) == {"packet"}
    assert path.output_errors(0) == set()


# SHORT ROWS

def stream_frame(kinds, beats, table=None):
    """A frame of one lenslet row per record kind, with every group's rows at `beats`."""
    words = np.array([gen_cases.records(kind, 1) for kind in kinds], dtype=np.int64)
    tables = np.stack([gen_cases.TA if table is None else table] * len(kinds))
    rows = np.broadcast_to(np.asarray(beats, dtype=np.int64),
                           (model.LANES, model.ROWS_PER_LENSLET * len(kinds))).copy()
    return model.StreamFrame(rows, words, tables)


def lane_set(names):
    return {lane: set(names) for lane in range(model.LANES)}


def test_row_bound():
    assert model.row_bound(gen_cases.records("B6", 1)) == 210
    assert model.row_bound(gen_cases.records("B4", 1)) == 114
    assert model.row_bound(gen_cases.records("D2", 1)) == 114
    assert model.row_bound([model.pack_record(0, 0, 65, 0)] * 64) == 210
    # a bad record becomes nominal, depth code 64
    assert model.row_bound([model.pack_record(0, 0, 100, 0)] * 64) == 114


def test_bound_records_stay_in_their_rows():
    for kind, length in (("B6", 210), ("B4", 114)):
        full = gen_cases.bound_full_rows(kind)
        for lane, row, beat, weighted in model.frame_jobs(stream_frame([kind], 256)):
            assert weighted
            assert beat < length or (full >> row & 1 and full >> (row - 1) & 1), (kind, row)
    # the busiest row of the short rows at 210 has 13 lenslets of 12 jobs
    rows = Counter((lane, row) for lane, row, _beat, _weighted
                   in model.frame_jobs(stream_frame(["B6"], 256))
                   if not gen_cases.bound_full_rows("B6") >> row & 1)
    assert max(rows.values()) == 13 * 12


def test_certain_skips():
    assert model.certain_skips([256, 256, 5, 5, 5, 5, 256, 256]) == [3, 4, 5]
    assert model.certain_skips([256, 256, 7, 7, 256, 256]) == [3]
    assert model.certain_skips([256, 256, 8, 7, 256, 256]) == []
    # runs at the frame start or that reach the last row are left out
    assert model.certain_skips([5, 5, 256, 256]) == []


def bound_frame(kinds, under=0):
    entry = {"count": len(kinds), "cut": 0, "cut_beats": 0, "row_beats": 0, "full_rows": 0,
             "short_rows": tuple(gen_cases.bound_rows(kinds, 0, under))}
    words = np.array([gen_cases.records(kind, j) for j, kind in enumerate(kinds)],
                     dtype=np.int64)
    return model.StreamFrame(gen_cases.frame_beats(entry), words,
                             np.stack([gen_cases.TA] * len(kinds)))


def test_rows_at_the_bound_are_exact():
    for kind in ("B6", "B4"):
        frames = [bound_frame([kind, kind]), bound_frame([kind])]
        assert [result.kind for result in model.stream_expectations(frames)] == [model.EXACT] * 2
    under = bound_frame(["B4", "B6", "M"], 1)
    assert model.stream_expectations([under])[0].kind == model.EITHER


def test_cut_row_lasts_past_its_last_read_beat():
    # lenslet 12 of lane 0 reads beat 204 on rows 9 to 15
    frame = bound_frame(["B6"])
    assert (frame.beats[:, 9:16] == 204 + model.READ_MARGIN).all()
    assert (model.row_bounds(frame)[0, 9:16] == 236).all()
    assert (model.row_bounds(frame)[:, :9] == 210).all()
    for beats, kind in ((236, model.EXACT), (235, model.EITHER), (210, model.EITHER),
                        (256, model.EXACT)):
        frame.beats[:, 9:16] = beats
        assert model.stream_expectations([frame])[0].kind == kind, beats

    # a lane whose own bound is lower is not short at the others' bound less one
    frame.beats[:, 9:16] = 256
    frame.beats[1, 9:16] = int(model.row_bounds(frame)[1, 9]) - 1
    assert model.stream_expectations([frame])[0].kind == model.EITHER
    frame.beats[1, 9:16] += 1
    assert model.stream_expectations([frame])[0].kind == model.EXACT


def test_lead_frames_may_set_lane_errors():
    for scenario, first in ((gen_cases.ahead, 5), (gen_cases.far, 2)):
        frames, _script = scenario()
        segment = frames.segments[-1]
        assert not any(entry["optional_errors"] for entry in segment[:first])
        assert all(entry["optional_errors"] == 0x99990 for entry in segment[first:])


def test_row_under_the_bound_may_damage_the_next_frame():
    full = gen_cases.bound_full_rows("B4")
    under = [256 if full >> row & 1 else 113 for row in range(32)]
    frames = [stream_frame(["M"], 256), stream_frame(["B4", "B6"], under + [256] * 32),
              stream_frame(["M"], 256), stream_frame(["B4"], 113), stream_frame(["M"], 256),
              stream_frame(["M"], 256)]
    results = model.stream_expectations(frames)
    assert [result.kind for result in results] == [
        model.EXACT, model.EITHER, model.EXACT, model.FLAGGED, model.EITHER, model.EXACT]
    assert results[1].required == lane_set([])
    assert results[1].optional == lane_set([model.JOB_DROP, model.RECORD_MISSING])
    assert results[0].optional == results[5].optional == lane_set([])


def test_beat_never_delivered():
    # lenslet 12 of every lane reads beats up to 204 at depth 96, so rows of 200 beats
    # flag the frame, and only in the lanes whose weight is not 0
    table = gen_cases.TA.copy()
    frame = stream_frame(["B6"], 256, table)
    frame.beats[2, 9:17] = 200
    result = model.stream_expectations([frame])[0]
    assert result.kind == model.FLAGGED
    assert result.required == {0: set(), 1: set(), 2: {model.JOB_DROP}, 3: set()}
    assert model.RECORD_MISSING in result.optional[0]

    table[:] = 0
    frame = stream_frame(["B6"], 256, table)
    frame.beats[2, 9:17] = 200
    assert model.stream_expectations([frame])[0].kind == model.EITHER


def test_row_before_from_the_row_buffer():
    # a full row whose row before ended ahead of its beats
    beats = np.full((model.LANES, 32), 256)
    beats[1, 16] = 200
    frame = model.StreamFrame(beats, np.array([gen_cases.records("B6", 1)]),
                              np.stack([gen_cases.TA]))
    frame.beats[1, 16] = 250
    assert model.stream_expectations([frame])[0].kind == model.EXACT
    jobs = model.frame_jobs(stream_frame(["B6"], 256))
    first = min(row for lane, row, _beat, _weighted in jobs if lane == 1)
    beat = max(beat for lane, row, beat, _weighted in jobs if lane == 1 and row == first)
    frame.beats[1, first - 1] = beat
    result = model.stream_expectations([frame])[0]
    assert result.kind == model.FLAGGED
    assert result.required == {0: set(), 1: {model.JOB_DROP}, 2: set(), 3: set()}


def test_short_row_scenarios():
    frames, _script = gen_cases.bound()
    assert [[entry["expect"] for entry in segment] for segment in frames.segments] == [
        [model.EXACT, model.EXACT, None]] * 2 + [[model.EITHER, model.EXACT, None]]
    frames, _script = gen_cases.short()
    assert [entry["expect"] for entry in frames.segments[0]] == [
        model.FLAGGED, model.EITHER, model.EXACT, None]
    beats = gen_cases.frame_beats(frames.segments[1][0])
    assert (beats[1, 30:34] == 5).all() and (beats[[0, 2, 3]] == 256).all()


def test_full_frame_rows_meet_the_requirement():
    frames, _script = gen_cases.full_frame()
    entries = frames.segments[0]
    assert [entry["count"] for entry in entries] == [64, 64, 2, 1]
    sequence = 0
    for entry, exact in zip(entries, ({63}, {0, 1, 63}, {0, 1})):
        kinds = ["B4"] * entry["count"]
        if entry["count"] == 2:
            kinds = ["B6", "B6"]
        elif sequence:
            kinds[-1] = "B6"
        words = np.array([gen_cases.records(kind, sequence + j) for j, kind in enumerate(kinds)],
                         dtype=np.int64)
        sequence += entry["count"]
        beats = gen_cases.frame_beats(entry)
        frame = model.StreamFrame(beats, words, np.stack([gen_cases.TA] * len(kinds)))
        bounds = np.minimum(model.row_bounds(frame), model.LANE_BEATS)
        assert (beats >= bounds).all()

        # every cut row of the lenslet rows at the bound lasts its bound in the latest group
        for j in exact:
            rows = slice(32 * j, 32 * j + 32)
            cut = beats[0, rows] < model.LANE_BEATS
            assert (beats[0, rows][cut] == bounds[:, rows].max(axis=0)[cut]).all()


def test_first_row_skipped_behind_the_last_frame():
    # row 13 of FILLER_RECORD holds 12 jobs of each of 16 lenslets a lane
    words = np.full((1, model.LENSLETS), gen_cases.FILLER_RECORD, dtype=np.int64)
    table = np.stack([gen_cases.TA])
    cut = model.StreamFrame(np.full((model.LANES, 14), 256), words, table)
    cut.beats[:, 13] = 1
    assert model.jobs_left(cut) == [192 - 24] * model.LANES
    after = model.StreamFrame(np.full((model.LANES, 32), 256), words, table)
    after.beats[:, 0] = 5
    results = model.stream_expectations([cut, after])
    assert [result.kind for result in results] == [model.FLAGGED] * 2
    assert results[1].required == lane_set([model.JOB_DROP])
    after.beats[:, 0] = 192 - 24 - model.SKIP_MARGIN + 1
    assert model.stream_expectations([cut, after])[1].kind == model.EITHER


def test_skip_scenario():
    frames, _script = gen_cases.short()
    assert [entry["expect"] for entry in frames.segments[2]] == [
        model.FLAGGED, None, model.FLAGGED, model.FLAGGED, None]
    late = frames.segments[2][1]
    assert late["leading"] == [0] and late["lag"] == 2 * gen_cases.LENSLET_CYCLES + 16 - 40
