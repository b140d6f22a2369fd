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


def started_path():
    path = model.ParameterPath()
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
    assert flagged == [False, False, True, True]
    assert [entry["dropped"] for entry in segment] == [False, False, True, True, True]
    assert [entry["checked"] for entry in segment[:4]] == [10, 10, 0, 0]
    assert [entry["start_after"] for entry in segment] == [0, 0, 0, 0, 2]


def test_ten_short_frames_and_a_lead_of_four():
    segment, flagged = short_segment(gen_cases.ahead, 0)
    assert flagged == [False, False, True, True, True]
    assert [entry["dropped"] for entry in segment] == [False] * 2 + [True] * 131
    assert [entry["checked"] for entry in segment[:5]] == [10, 10, 0, 0, 0]
    assert not any(entry["start_after"] for entry in segment)
    assert [entry["stall_row"] for entry in segment[:2]] == [gen_cases.LEAD_STALL_ROW, 0]

    # dispatch starts row 0 of its frame 4 when the lanes start the last lenslet row
    assert sum(entry["count"] for entry in segment) == 4 * model.LENSLETS
    assert [entry["count"] for entry in segment[9:12]] == [1, 2, 2]
    assert all(entry["cut"] == 1 and entry["cut_beats"] == gen_cases.CUT_ROW_BEATS
               for entry in segment[10:])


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
    path = started_path()
    path.push_packet(block(0, 0))
    path.dispatch()
    path.dispatch()
    path.frame_sent()
    path.frame_sent()
    path.push_packet(block(0, 1))
    assert path.frame_errors(0) == {"underrun", "late"}
    assert path.output_errors(0) == {"underrun"}
    assert path.output_errors(2) == {"late"}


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
