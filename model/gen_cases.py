from pathlib import Path

import numpy as np

import carabid_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FIRST_LINE = "// Made by model/gen_cases.py.\n"

OP_SEND = 0
OP_FIRST_PAYLOAD = 1
OP_SEGMENT_END = 2
OP_RESET_POINT = 3
OP_END = 7

CHECK = 1 << 0
FULL = 1 << 1
ERROR = 1 << 2
SEGMENT = 1 << 3
WAIT = 1 << 4
ABORT = 1 << 5
MEASURE = 1 << 6

TOP_BITS = {"packet": 3, "late": 2, "underrun": 1, "bad record": 0}
SLOT_FULL_ALL_LANES = sum(1 << (4 * lane + 6) for lane in range(model.LANES))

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

    lens_type = noise(lenslet, sequence, 13) % 3
    if kind == "D2":
        return model.pack_record(dx, dy, 32, lens_type)

    # every bin in every row, and now and then the top code 96
    depth_bin = (lenslet + row) % 8
    depth = 32 + 8 * depth_bin + noise(lenslet, sequence, 14) % (9 if depth_bin == 7 else 8)
    return model.pack_record(dx, dy, depth, lens_type)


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

    def frame(self, count, flags=0, checked=0, lane_errors=0):
        index = sum(len(segment) for segment in self.segments)
        seed = noise(index, len(self.name), sum(map(ord, self.name))) | (index << 12)
        if self.segments[-1] == [] and len(self.segments) > 1:
            flags |= SEGMENT
        self.segments[-1].append({"seed": seed & 0xFFFF, "count": count, "flags": flags,
                                  "checked": checked, "lane_errors": lane_errors})


def error_bits(names):
    return sum(1 << TOP_BITS[name] for name in names)


def write_case(name, frames, script):
    directory = CASES / name
    directory.mkdir(parents=True, exist_ok=True)
    assert len(frames.segments) == len(script.segments), name

    frame_lines = []
    expect_lines = []
    for entries, words in zip(frames.segments, script.segments):
        jobs = []
        for entry in entries:
            image = model.sensor_image(entry["seed"]) if entry["flags"] & CHECK else None
            jobs.append((image, entry["count"]))
        results, path = model.simulate(jobs, words)

        for index, (entry, result) in enumerate(zip(entries, results)):
            top = path.frame_errors(index)
            bits = error_bits(top) | entry["lane_errors"]
            assert not (top and index > 0), (name, index, top)
            if entry["flags"] & FULL:
                assert bool(entry["flags"] & ERROR) == bool(bits), (name, index, bits)
            if result is not None:
                checked = entry["checked"]
                assert result.pixels[checked:].max(initial=0) == 0, (name, index)
                expect_lines.extend(f"{word:08x}" for word in result.beats()[:checked].reshape(-1))
            value = ((entry["seed"] << 64) | (entry["count"] << 56) | (entry["checked"] << 40)
                     | (entry["flags"] << 32) | bits)
            frame_lines.append(f"{value:020x}")
        assert not any(frame >= len(entries) for frame in path.errors), name
    frame_lines.append(f"{0:020x}")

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
    frames.frame(2, CHECK | FULL, 512)
    frames.frame(1, WAIT)
    script = Script()
    script.filler()
    script.blocks("D2", range(64))
    script.config(TA)
    script.blocks("M", range(64, 70))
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
    return plain_segments("resets", [(TA, "M"), (TA, "M"), (TB, "M")], abort_first=True)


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
    script.end()
    return frames, script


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
    script.end()
    return frames, script


SCENARIOS = [workload, depths, config, resets, tap, bist, packets, backpressure]


def main():
    for scenario in SCENARIOS:
        frames, script = scenario()
        write_case(frames.name, frames, script)
        count = sum(len(segment) for segment in frames.segments)
        print(f"{frames.name}: {count} frames, {len(script.lines)} parameter words")


if __name__ == "__main__":
    main()
