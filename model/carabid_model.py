from collections import deque
from dataclasses import dataclass, field

import numpy as np

SENSOR_SIZE = 2048
OUTPUT_SIZE = 512
LENSLETS = 64
LANES = 4
LENSLETS_PER_LANE = 16
LANE_COLUMNS = 132
PATCH = 12

SYNC_CODE = 0xC5
BLOCK_LENGTH = 64
CONFIG_LENGTH = 6
SEQUENCE_MODULUS = 16384
HOLD_DISTANCE = 3
RING_SLOTS = 4
FRAME_MODULUS = 256
LEAD_RANGE = (-256, 254)

DEPTH_MIN = 32
DEPTH_MAX = 96
NOMINAL_DEPTH = 64
TYPES = 3
BINS = 8
FOCUS_RESET = 255

SUM_BITS = 22
WEIGHT_BITS = 10
SUM_MASK = (1 << SUM_BITS) - 1
WEIGHT_MASK = (1 << WEIGHT_BITS) - 1

FEATHER = np.array([64, 192, 256, 256, 256, 256, 256, 256, 256, 256, 192, 64], dtype=np.int64)


# SENSOR IMAGE

def pixel(x, y, seed):
    """Procedural sensor pixel, 12 bits.

    Every operation is on 32-bit unsigned words and every product keeps
    its low 32 bits, as in SystemVerilog with ``logic [31:0]`` operands::

        h = x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D
        h = h ^ (h >> 15)
        h = h * 0x2C1B3C6D
        h = h ^ (h >> 12)
        h = h * 0x297A2D39
        h = h ^ (h >> 15)
        pixel = h & 0xFFF

    x is the sensor column and y the sensor row (0 to 2047). Scalars or
    numpy arrays are accepted.
    """
    scalar = np.isscalar(x) and np.isscalar(y)
    with np.errstate(over="ignore"):
        xs = np.asarray(x, dtype=np.uint32)
        ys = np.asarray(y, dtype=np.uint32)
        s = np.uint32(seed & 0xFFFFFFFF)
        h = xs * np.uint32(0x9E3779B1) + ys * np.uint32(0x85EBCA77) + s * np.uint32(0xC2B2AE3D)
        h = h ^ (h >> np.uint32(15))
        h = h * np.uint32(0x2C1B3C6D)
        h = h ^ (h >> np.uint32(12))
        h = h * np.uint32(0x297A2D39)
        h = h ^ (h >> np.uint32(15))
        value = (h & np.uint32(0xFFF)).astype(np.uint16)
    return int(value) if scalar else value


def sensor_image(seed):
    rows, columns = np.mgrid[0:SENSOR_SIZE, 0:SENSOR_SIZE]
    return pixel(columns, rows, seed)


# PACKET WORDS

def pack_record(dx, dy, depth, lens_type):
    return (dx & 0x7F) | ((dy & 0x7F) << 7) | ((depth & 0x7F) << 14) | ((lens_type & 3) << 21)


NOMINAL_RECORD = pack_record(0, 0, NOMINAL_DEPTH, 0)


def header(is_config, length, frame, row):
    word = (SYNC_CODE << 24) | (int(is_config) << 23) | ((length & 0x7F) << 16)
    return word | ((frame & 0xFF) << 8) | (row & 0x3F)


def record_block(frame, row, records):
    records = [int(word) for word in records]
    assert len(records) == BLOCK_LENGTH
    return [header(False, BLOCK_LENGTH, frame, row)] + records


def config_packet(table):
    entries = np.asarray(table, dtype=np.int64).reshape(TYPES * BINS)
    words = []
    for index in range(CONFIG_LENGTH):
        word = 0
        for byte in range(4):
            word |= (int(entries[4 * index + byte]) & 0xFF) << (8 * byte)
        words.append(word)
    return [header(True, CONFIG_LENGTH, 0, 0)] + words


def reset_table():
    return np.full((TYPES, BINS), FOCUS_RESET, dtype=np.int64)


# DISPATCH LOOK-UPS

def sample_step(depth):
    return (65536 + depth // 2) // depth


def focus_bin(depth):
    return np.minimum(7, (depth - DEPTH_MIN) // 8)


def decode_records(words):
    """Fields of an array of record words, with invalid records made nominal."""
    words = np.asarray(words, dtype=np.int64)
    dx = words & 0x7F
    dy = (words >> 7) & 0x7F
    dx = np.where(dx >= 64, dx - 128, dx)
    dy = np.where(dy >= 64, dy - 128, dy)
    depth = (words >> 14) & 0x7F
    lens_type = (words >> 21) & 3
    bad = (depth < DEPTH_MIN) | (depth > DEPTH_MAX) | (lens_type == 3)
    dx = np.where(bad, 0, dx)
    dy = np.where(bad, 0, dy)
    depth = np.where(bad, NOMINAL_DEPTH, depth)
    lens_type = np.where(bad, 0, lens_type)
    return dx, dy, depth, lens_type, bad


# RENDERING

def positions(offset, step):
    """PX or PY of the 12 samples, in 1/2048 pixel, along the last axis."""
    k = np.arange(PATCH, dtype=np.int64)
    return 2 * (16 * 1024 + offset[..., None] * 64) + (11 - 2 * k) * step[..., None]


def bilinear(p00, p01, p10, p11, fx, fy):
    h0 = p00 * (16 - fx) + p01 * fx
    h1 = p10 * (16 - fx) + p11 * fx
    return (h0 * (16 - fy) + h1 * fy + 128) >> 8


def sample_weight(feather_x, feather_y, focus):
    return (feather_x * feather_y * focus + 32768) >> 16


def normalize(weighted_sum, weight_sum):
    weighted_sum = np.asarray(weighted_sum, dtype=np.int64)
    weight_sum = np.asarray(weight_sum, dtype=np.int64)
    safe = np.where(weight_sum == 0, 1, weight_sum)
    return np.where(weight_sum == 0, 0, (weighted_sum + (weight_sum >> 1)) // safe)


@dataclass
class Frame:
    pixels: np.ndarray          # (512, 512) uint16
    lane_sums: np.ndarray       # (4, 512, 132) weighted sums per lane column
    lane_weights: np.ndarray    # (4, 512, 132) weight sums per lane column
    errors: set = field(default_factory=set)

    @property
    def error(self):
        return bool(self.errors)

    def drain_words(self, lane):
        """(512, 66) accumulator words of one lane, as the drain sends them."""
        sums = self.lane_sums[lane].astype(np.uint64)
        weights = self.lane_weights[lane].astype(np.uint64)
        even = sums[:, 0::2] | (weights[:, 0::2] << np.uint64(22))
        odd = sums[:, 1::2] | (weights[:, 1::2] << np.uint64(22))
        return even | (odd << np.uint64(32))

    def beats(self):
        """(512, 256) out_tdata words: the even pixel in bits 11:0, the odd one in 27:16."""
        pixels = self.pixels.astype(np.uint32)
        return pixels[:, 0::2] | (pixels[:, 1::2] << 16)


def render(image, rows, focus_table):
    """Render one frame.

    image: (2048, 2048) sensor pixels. rows: one entry per lenslet row that
    the frame renders (64 for a full frame, fewer when the sensor stream
    stops early), each the 64 record words that dispatch served or None
    where dispatch served nominal records. focus_table: (3, 8), or one
    (3, 8) table per row for the table that was active when it was served.
    Rows after a frame's 2,048th take their record sets but contribute
    nothing, so only the first 64 entries of rows are rendered.
    """
    image = np.asarray(image, dtype=np.int64)
    assert image.shape == (SENSOR_SIZE, SENSOR_SIZE)
    rows = list(rows)[:LENSLETS]
    count = len(rows)
    assert count > 0
    errors = set()

    # records of the frame
    words = np.empty((count, LENSLETS), dtype=np.int64)
    for j, row in enumerate(rows):
        if row is None:
            words[j] = NOMINAL_RECORD
            errors.add("underrun")
        else:
            words[j] = np.asarray(row, dtype=np.int64)
    dx, dy, depth, lens_type, bad = decode_records(words)
    if bad.any():
        errors.add("bad record")
    table = np.asarray(focus_table, dtype=np.int64)
    if table.ndim == 2:
        table = np.broadcast_to(table, (count, TYPES, BINS))
    table = table[:count]
    step = sample_step(depth)
    focus = table[np.arange(count)[:, None], lens_type, focus_bin(depth)]

    # sample positions, indexed [j, i, k]
    px = positions(dx, step)
    py = positions(dy, step)
    xi = px >> 11
    yi = py >> 11
    fx = (px >> 7) & 15
    fy = (py >> 7) & 15
    lenslet = np.arange(LENSLETS, dtype=np.int64)
    lenslet_row = np.arange(count, dtype=np.int64)
    column = 32 * lenslet[None, :, None] + xi
    row = 32 * lenslet_row[:, None, None] + yi

    # bilinear samples, indexed [j, i, ky, kx]
    r = row[:, :, :, None]
    c = column[:, :, None, :]
    s = bilinear(image[r, c], image[r, c + 1], image[r + 1, c], image[r + 1, c + 1],
                 fx[:, :, None, :], fy[:, :, :, None])
    w = sample_weight(FEATHER[None, None, None, :], FEATHER[None, None, :, None],
                      focus[:, :, None, None])
    contribution = s * w

    # accumulate into the lanes
    k = np.arange(PATCH, dtype=np.int64)
    out_row = 8 * lenslet_row[:, None, None, None] - 2 + k[None, None, :, None]
    out_row = np.broadcast_to(out_row, s.shape)
    lane = np.broadcast_to((lenslet // LENSLETS_PER_LANE)[None, :, None, None], s.shape)
    local = lenslet % LENSLETS_PER_LANE
    lane_column = np.broadcast_to(8 * local[None, :, None, None] + k[None, None, None, :], s.shape)
    inside = (out_row >= 0) & (out_row < OUTPUT_SIZE)
    flat = (lane[inside] * OUTPUT_SIZE + out_row[inside]) * LANE_COLUMNS + lane_column[inside]
    size = LANES * OUTPUT_SIZE * LANE_COLUMNS
    lane_sums = np.bincount(flat, weights=contribution[inside], minlength=size).astype(np.int64)
    lane_weights = np.bincount(flat, weights=w[inside], minlength=size).astype(np.int64)
    lane_sums = lane_sums.reshape(LANES, OUTPUT_SIZE, LANE_COLUMNS) & SUM_MASK
    lane_weights = lane_weights.reshape(LANES, OUTPUT_SIZE, LANE_COLUMNS) & WEIGHT_MASK

    # seam merge
    total_sums = np.zeros((OUTPUT_SIZE, OUTPUT_SIZE + 4), dtype=np.int64)
    total_weights = np.zeros_like(total_sums)
    for index in range(LANES):
        start = 128 * index
        total_sums[:, start:start + LANE_COLUMNS] += lane_sums[index]
        total_weights[:, start:start + LANE_COLUMNS] += lane_weights[index]
    total_sums = total_sums[:, 2:2 + OUTPUT_SIZE] & SUM_MASK
    total_weights = total_weights[:, 2:2 + OUTPUT_SIZE] & WEIGHT_MASK

    pixels = normalize(total_sums, total_weights).astype(np.uint16)
    return Frame(pixels, lane_sums, lane_weights, errors)


def word_jobs(record, lenslet, lenslet_row):
    """Word jobs of one lenslet in the order the patch generator emits them.

    Returns tuples (sensor row, local beat, ky, word) where the sensor row is
    the current row when the job is computed and the local beat is the beat
    of the lane's group that must have arrived. Rows outside the output image
    are left out.
    """
    dx, dy, depth, _lens_type, _bad = decode_records(record)
    step = sample_step(depth)
    px = positions(np.array(dx), np.array(step))
    py = positions(np.array(dy), np.array(step))
    lane = lenslet // LENSLETS_PER_LANE
    jobs = []
    sample_rows = {}
    for ky in range(PATCH):
        out_row = 8 * lenslet_row - 2 + ky
        if 0 <= out_row < OUTPUT_SIZE:
            sensor_row = 32 * lenslet_row + int(py[ky] >> 11) + 1
            sample_rows.setdefault(sensor_row, []).append(ky)
    for sensor_row in sorted(sample_rows):
        kys = sorted(sample_rows[sensor_row], reverse=True)
        for high, low in ((5, 4), (3, 2), (1, 0)):
            for ky in kys:
                for word in (high, low):
                    column = 32 * lenslet + int(px[2 * word] >> 11) + 1
                    beat = (column - 512 * lane) >> 1
                    jobs.append((sensor_row, beat, ky, word))
    return jobs


# PARAMETER STREAM, RING AND DISPATCH

@dataclass
class DispatchedRow:
    frame: int                  # frame counted from the last reset
    row: int
    records: list               # 64 record words, or None for nominal records
    table: np.ndarray           # focus table active for this row


@dataclass
class DispatchWait:
    """Stream mark: the words after it come only once dispatch has started row `sequence`."""
    sequence: int


def sequence_before(s, n):
    """True when sequence number s lies before n, in the half of the modulus behind n."""
    return (s - n) % SEQUENCE_MODULUS >= SEQUENCE_MODULUS // 2


def top_flags(ahead, sending):
    """Output frames whose out_tuser[1] a top error sets when it lies `ahead` frames ahead of
    frame `sending`, the frame being sent. The case where the frame being sent ends in the
    same cycle, which moves a flag for 0 or less to the next frame, is left out."""
    if ahead <= 0:
        return [sending]
    if ahead == 1:
        return [sending + 1]
    return list(range(sending + 2, sending + ahead + 1))


class ParameterPath:
    """Parameter input, ring and dispatch, driven by words and dispatch events.

    Words are given in stream order with ``push``. A record block that is
    more than three rows ahead of dispatch holds the stream on its first
    payload word, so later words wait until ``dispatch`` has moved far
    enough. Errors are kept per dispatch frame, counted from the last
    reset. Each is also placed on the output frames whose flag it sets: it
    concerns one row of dispatch's order and flags the output frame that
    renders that row, by that frame's lead over the frame being sent, which
    ``frame_sent`` advances. rendering gives the output frame of each row,
    the k-th lenslet-row start since the reset rendering row k; without it
    every frame is taken to have 64 lenslet rows. Output frames are counted
    from the last reset too. A block leaves the block stored for its row in
    place until it is stored itself, so a malformed or late block changes
    nothing in the ring. While all four slots hold blocks, a record block
    waits on its first payload word until dispatch has read one of them.
    """

    def __init__(self, rendering=None):
        self.rendering = rendering
        self.reset()

    def reset(self):
        self.errors = {}
        self.output_flags = {}
        self.raised = {}
        self.frames_sent = 0
        self.next_sequence = 0
        self.state = "flush"
        self.waiting = deque()
        self.ring = [None] * RING_SLOTS
        self.shadow = reset_table()
        self.active = reset_table()
        self.packet = None

    def flag(self, name, sequence):
        """Error `name` about the row of sequence number `sequence`, counted from the reset
        (None before dispatch has started a row). It flags the output frame that renders the
        row, placed by that frame's lead over the frame being sent, and nothing while no frame
        renders it."""
        frame = 0 if sequence is None else sequence // LENSLETS
        if frame >= 0:
            self.errors.setdefault(frame, set()).add(name)
        self.raised.setdefault(self.frames_sent, set()).add(name)

        rendering = self.rendering_frame(sequence)
        if rendering is None:
            return
        ahead = rendering - self.frames_sent
        assert LEAD_RANGE[0] <= ahead <= LEAD_RANGE[1], ahead
        for output in top_flags(ahead, self.frames_sent):
            self.output_flags.setdefault(output, set()).add(name)

    def rendering_frame(self, sequence):
        """Output frame that renders the row of `sequence`: the first frame before dispatch has
        started a row, and otherwise the frame of the row's lenslet-row start as the rendering
        list gives it, or as if every frame had 64 lenslet rows where there is no list or the
        row lies before the reset. None where the list ends before the row."""
        if sequence is None:
            return 0
        if self.rendering is None or sequence < 0:
            return sequence // LENSLETS
        if sequence >= len(self.rendering):
            return None
        return self.rendering[sequence]

    def frame_sent(self):
        self.frames_sent += 1

    def frame_errors(self, frame):
        """Errors of dispatch frame `frame`."""
        return set(self.errors.get(frame, ()))

    def output_errors(self, frame):
        """Errors that set out_tuser[1] of output frame `frame`."""
        return set(self.output_flags.get(frame, ()))

    def raised_while(self, frame):
        """Errors raised while output frame `frame` was being sent."""
        return set(self.raised.get(frame, ()))

    @property
    def started_sequence(self):
        """Sequence number of the last row that dispatch started, None before the first."""
        return self.next_sequence - 1 if self.next_sequence else None

    def block_sequence(self, sequence):
        """Sequence number counted from reset of a late block, from its 14-bit one."""
        return self.next_sequence - ((self.next_sequence - sequence) % SEQUENCE_MODULUS)

    def push(self, word, last):
        if isinstance(word, DispatchWait):
            self.waiting.append((word, False))
        else:
            self.waiting.append((int(word) & 0xFFFFFFFF, bool(last)))
        self._process()

    def push_packet(self, words):
        for index, word in enumerate(words):
            self.push(word, index == len(words) - 1)

    def dispatch(self):
        frame, row = divmod(self.next_sequence, LENSLETS)
        if row == 0:
            self.active = self.shadow.copy()
        slot = row % RING_SLOTS
        entry = self.ring[slot]
        records = None
        if entry is not None and entry[0] == self.next_sequence % SEQUENCE_MODULUS:
            records = entry[1]
            if decode_records(records)[4].any():
                self.flag("bad record", self.next_sequence)
        else:
            self.flag("underrun", self.next_sequence)
        self.ring[slot] = None
        self.next_sequence += 1
        self._process()
        return DispatchedRow(frame, row, records, self.active.copy())

    def _process(self):
        while self.waiting:
            word, last = self.waiting[0]
            if isinstance(word, DispatchWait):
                if self.next_sequence <= word.sequence:
                    return
                self.waiting.popleft()
                continue
            if self.state == "hold":
                distance = (self.packet["sequence"] - self.next_sequence) % SEQUENCE_MODULUS
                full = all(entry is not None for entry in self.ring)
                passed = sequence_before(self.packet["sequence"], self.next_sequence)
                if not passed and (distance > HOLD_DISTANCE or full):
                    return
                self.state = "payload"
            self.waiting.popleft()
            self._take(word, last)

    def _take(self, word, last):
        if self.state == "flush":
            if last:
                self.state = "header"
            return

        if self.state == "discard":
            if last:
                self.state = "header"
            return

        if self.state == "header":
            self._header(word, last)
            return

        packet = self.packet
        packet["words"].append(word)
        count = len(packet["words"])
        if count > packet["length"]:
            self.flag("packet", self.started_sequence)
            self.state = "header" if last else "discard"
            return
        if not last:
            return
        self.state = "header"
        if count < packet["length"]:
            self.flag("packet", self.started_sequence)
            return
        if packet["config"]:
            words = packet["words"]
            entries = [(words[e // 4] >> (8 * (e % 4))) & 0xFF for e in range(TYPES * BINS)]
            self.shadow = np.array(entries, dtype=np.int64).reshape(TYPES, BINS)
            return
        if sequence_before(packet["sequence"], self.next_sequence):
            self.flag("late", self.block_sequence(packet["sequence"]))
            return
        self.ring[packet["sequence"] % RING_SLOTS] = (packet["sequence"], list(packet["words"]))

    def _header(self, word, last):
        sync = word >> 24
        config = bool((word >> 23) & 1)
        length = (word >> 16) & 0x7F
        frame = (word >> 8) & 0xFF
        row = word & 0x3F
        expected = CONFIG_LENGTH if config else BLOCK_LENGTH
        if sync != SYNC_CODE or length != expected or last:
            self.flag("packet", self.started_sequence)
            self.state = "header" if last else "discard"
            return
        sequence = (LENSLETS * frame + row) % SEQUENCE_MODULUS
        self.packet = {"config": config, "length": length, "frame": frame,
                       "sequence": sequence, "words": []}
        if config:
            self.state = "payload"
            return
        if sequence_before(sequence, self.next_sequence):
            self.flag("late", self.block_sequence(sequence))
            self.state = "discard"
            return
        self.state = "hold"


# FRAMES AHEAD OF THE DRAIN

LENSLET_ROW_CYCLES = 32 * 256
ROW_BEATS = OUTPUT_SIZE // 2
FRAME_BEATS = OUTPUT_SIZE * ROW_BEATS
HELD_ROWS = 16     # output buffer's two rows and the pipelines, with margin


def drained_frames(lenslet_rows, waits=None, held=False):
    """Frame being drained while the contributions of each frame come, or None where that
    is not certain. The frames are sent back to back from a restart, except that frame f
    holds its first beat until the output has sent waits[f] frames. lenslet_rows gives each
    frame's length. With held, the output stops inside frame 0, before its last HELD_ROWS
    rows, until every frame has been sent, so the drain stays in frame 0 throughout.

    The streams carry a beat a cycle, and a lane is taken to be done with a lenslet row
    within one lenslet row's time after its last beat. The drain ends a frame before the
    output has sent it, but not before the output has sent all of its rows except the
    HELD_ROWS that the top can hold. So the drain stays in frame 0 for that many rows' beats
    from the restart, and in frame k for as long from the moment the output has sent k
    frames. A held frame starts at that moment only if the frames before it are certain to
    have been sent by then."""
    waits = waits or {}
    if held:
        assert not waits
        return [0] * len(lenslet_rows)

    window = (OUTPUT_SIZE - HELD_ROWS) * ROW_BEATS
    drained = []
    anchor = 0
    end = 0
    for frame, count in enumerate(lenslet_rows):
        wait = waits.get(frame, 0)
        if end is not None and wait > anchor:
            if end <= (wait - anchor) * FRAME_BEATS:
                anchor, end = wait, 0
            else:
                end = None
        if end is None:
            drained.append(None)
            continue
        end += count * LENSLET_ROW_CYCLES
        drained.append(anchor if end + LENSLET_ROW_CYCLES <= window else None)
    return drained


def frames_ahead(lenslet_rows, waits=None, held=False):
    """(frame, drained frame) of the frames whose every contribution comes while the drain
    is two or more frames behind, as drained_frames gives them."""
    drained = drained_frames(lenslet_rows, waits, held)
    return [(frame, behind) for frame, behind in enumerate(drained)
            if behind is not None and frame - behind >= 2]


def range_flags(errors):
    """Frames whose out_tuser[1] the lane errors set, given as (frame, drained frame) pairs.
    An error in a frame two or more ahead of the drain flags every frame from two ahead up
    to its own."""
    flagged = set()
    for frame, drained in errors:
        first = drained + 2 if frame >= drained + 2 else frame
        flagged.update(range(first, frame + 1))
    return flagged


# SEGMENTS

def rendering_frames(counts):
    """Output frame that renders each row of dispatch's order in a segment whose frames have
    `counts` lenslet rows. The row that dispatch starts with the last one renders in none."""
    return [frame for frame, count in enumerate(counts) for _ in range(count)]


def simulate(frames, words, lane_errors=None):
    """Render the pixel frames of one segment, from one core restart to the next.

    frames: (image, lenslet rows) per pixel frame in order. An image of None
    skips the rendering of that frame. words: (tdata, tlast) pairs of the
    parameter stream, offered back to back from the restart, so that only
    the hold rule and DispatchWait marks pace them. The lanes start lenslet rows in order across
    the frames and the k-th renders with sequence number k. Sequence k + 1
    is served when row k starts, and sequence 0 before the first frame.
    lane_errors: optional {frame index: error names}.

    Returns the Frame results (None where skipped) and the parameter path.
    Errors of a frame are its lane errors and the top errors that set its
    flag, with the output taken to be in frame 0 while dispatch serves every
    row. A segment whose output finishes frame 0 earlier must raise no top
    error after that.
    """
    counts = [count for _image, count in frames]
    path = ParameterPath(rendering_frames(counts))
    for word, last in words:
        path.push(word, last)
    served = [path.dispatch() for _ in range(sum(counts) + 1)]

    results = []
    base = 0
    for index, (image, count) in enumerate(frames):
        errors = path.output_errors(index) | set((lane_errors or {}).get(index, ()))
        frame = None
        if image is not None:
            rows = served[base:base + count]
            tables = np.stack([row.table for row in rows])
            frame = render(image, [row.records for row in rows], tables)
            frame.errors = errors
        results.append(frame)
        base += count
    return results, path


# SHORT SENSOR ROWS

DEEP_ROW_CYCLES = 210         # 18 + 16 x 12, some depth code above 64
SHALLOW_ROW_CYCLES = 114      # 18 + 16 x 6, every depth code at most 64
GENERATOR_LENSLET_CYCLES = 16     # one cycle for each lenslet on every row
JOBS_PER_LENSLET = 12         # word jobs of a lenslet on one sensor row, at most
SKIP_MARGIN = 8               # cycles of the generator's pipeline
READ_MARGIN = 32              # cycles that a cut row must last after its last read beat
ROWS_PER_LENSLET = 32
LANE_BEATS = 256

EXACT = "exact"
EITHER = "either"
FLAGGED = "flagged"

JOB_DROP = "job drop"
RECORD_MISSING = "record missing"


@dataclass
class StreamFrame:
    """The pixel stream of one frame as the lanes see it, with what dispatch served to it.

    beats: (LANES, rows) beats delivered on each sensor row of each group. Rows follow each
    other with no idle cycles, so a row lasts as many cycles as it has beats, except that
    the last row of the frame may last longer. words: the 64 record words served to each
    lenslet row, nominal ones included. tables: the focus table of each lenslet row.
    """
    beats: np.ndarray
    words: np.ndarray
    tables: np.ndarray


@dataclass
class Expectation:
    kind: str                   # EXACT, EITHER or FLAGGED
    required: dict              # lane: lane error names that must be set
    optional: dict              # lane: lane error names that may be set


def row_bound(words):
    """Shortest row that never leaves the generator behind, for the records of a lenslet row."""
    _dx, _dy, depth, _type, _bad = decode_records(words)
    return DEEP_ROW_CYCLES if int(np.max(depth)) > NOMINAL_DEPTH else SHALLOW_ROW_CYCLES


def row_bounds(frame):
    """Bound of every row of every group, (LANES, rows). A row that ends early must reach the
    bound of its lenslet row's records and last READ_MARGIN cycles past the last beat that a
    job computed on it reads, whatever the job's focus weight. Jobs on the row after read
    this row from the row buffer and do not count."""
    count, rows = len(frame.words), frame.beats.shape[1]
    lenslet_rows = np.array([row_bound(frame.words[j]) for j in range(count)], dtype=np.int64)
    bounds = np.tile(np.repeat(lenslet_rows, ROWS_PER_LENSLET)[:rows], (LANES, 1))
    for lane, row, beat, _weighted in frame_jobs(frame):
        bounds[lane, row] = max(bounds[lane, row], beat + READ_MARGIN)
    return bounds


def frame_jobs(frame):
    """(lane, sensor row, beat, weighted) of every word job of a frame, the rows counted from
    the frame start. Jobs of rows that the frame never reaches are left out, and so are the
    rows after the frame's 2,048th, which contribute nothing."""
    count, rows = len(frame.words), frame.beats.shape[1]
    dx, dy, depth, lens_type, _bad = decode_records(np.asarray(frame.words, dtype=np.int64))
    tables = np.asarray(frame.tables, dtype=np.int64).reshape(count, TYPES, BINS)
    focus = tables[np.arange(count)[:, None], lens_type, focus_bin(depth)]
    jobs = []
    for j in range(min(count, LENSLETS)):
        for i in range(LENSLETS):
            weighted = int(focus[j, i]) != 0
            for row, beat, _ky, _word in word_jobs(int(frame.words[j][i]), i, j):
                if row < rows:
                    jobs.append((i // LENSLETS_PER_LANE, row, beat, weighted))
    return jobs


def certain_skips(beats):
    """Rows that the generator must skip in one group's rows of a frame. It spends at least a
    cycle on each of 16 lenslets of a row, so when rows r and r + 1 last 14 cycles or less
    together, both r + 1 and r + 2 have begun before it is done with r. Runs that start in
    the first two rows, or reach the last row, are left out: the rows of the frame before
    and the idle cycles after the last row can move the generator."""
    skipped = []
    for row in range(2, len(beats) - 2):
        if beats[row] + beats[row + 1] <= GENERATOR_LENSLET_CYCLES - 2:
            skipped.append(row + 1)
    return skipped


def jobs_left(frame):
    """Jobs of each lane that the last row of a frame leaves waiting for beats it never
    delivered. They launch or drop one a cycle once the next row begins, and until only
    the last two lenslets' jobs are left the generator cannot take that row."""
    rows = frame.beats.shape[1]
    left = [0] * LANES
    for lane, row, beat, _weighted in frame_jobs(frame):
        if row == rows - 1 and beat >= frame.beats[lane, row]:
            left[lane] += 1
    return [max(0, count - 2 * JOBS_PER_LENSLET) for count in left]


def stream_expectations(frames):
    """What the bench must see of each frame of a stream that may hold short rows.

    A frame that holds a row shorter than its bound, or whose last lenslet row before the
    next frame start held one, may be damaged: it is either exact or flagged, and job drops
    and missing records may be set in every lane, since dispatch serves all lanes together.
    It is flagged for certain when a lane must skip a row, its first row among them when the
    jobs left by the frame before outlast it, or when a job with a non-zero focus weight
    needs a beat that one of the two rows it reads never delivered: its own row, or the row
    before, which it reads from the row buffer. A frame of more than 2,048 rows is either
    exact or flagged, and the frames after it are exact. Every other frame is exact and
    unflagged."""
    expectations = []
    carried = False
    left = [0] * LANES
    for frame in frames:
        count, rows = len(frame.words), frame.beats.shape[1]
        bounds = row_bounds(frame)
        short = [[lane for lane in range(LANES)
                  if frame.beats[lane, row] < min(bounds[lane, row], LANE_BEATS)]
                 for row in range(rows)]
        damaged = carried or any(short) or rows > SENSOR_SIZE
        required = {lane: set() for lane in range(LANES)}
        for lane in range(LANES):
            if certain_skips(frame.beats[lane]):
                required[lane].add(JOB_DROP)

            # a first row that ends while the last frame's jobs still hold the generator
            if frame.beats[lane, 0] + SKIP_MARGIN <= left[lane]:
                required[lane].add(JOB_DROP)
        for lane, row, beat, weighted in frame_jobs(frame):
            if weighted and beat >= frame.beats[lane, row]:
                required[lane].add(JOB_DROP)

            # the row before comes from the row buffer
            if weighted and row > 0 and beat >= frame.beats[lane, row - 1]:
                required[lane].add(JOB_DROP)
                damaged = True

        kind = EXACT
        optional = {lane: set() for lane in range(LANES)}
        if damaged:
            kind = FLAGGED if any(required.values()) else EITHER
            optional = {lane: {JOB_DROP, RECORD_MISSING} - required[lane]
                        for lane in range(LANES)}
        expectations.append(Expectation(kind, required, optional))

        last_band = range(ROWS_PER_LENSLET * (count - 1), rows)
        carried = any(short[row] for row in last_band)
        left = jobs_left(frame)
    return expectations
