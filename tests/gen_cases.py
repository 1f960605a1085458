#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import wdf_model as model  # noqa: E402

LINE_PIXELS = model.LINE_PIXELS
LINE_BLANK = 32
PLATE_LEVEL = 30000
PLATE_NOISE = 40.0
BEAD_DEPTH = 2000
BEAD_SIGMA = 14.0
OUTPUT_TAIL = model.BAND_OFFSET + model.BAND_PIXELS + 16


# SYNTHETIC RADIOGRAPH

class Pore:
    def __init__(self, row, offset, amplitude=1500, radius=1.6):
        self.row = row
        self.offset = offset
        self.amplitude = amplitude
        self.radius = radius

    def value(self, row, x, centre):
        dy = row - self.row
        if abs(dy) > 4:
            return 0.0
        dx = x - (centre + self.offset)
        if abs(dx) > 6:
            return 0.0
        return self.amplitude * math.exp(-(dx * dx + dy * dy) / (2 * self.radius ** 2))


class Crack:
    def __init__(self, first_row, last_row, offset, amplitude=900, width=0.7):
        self.first_row = first_row
        self.last_row = last_row
        self.offset = offset
        self.amplitude = amplitude
        self.width = width

    def value(self, row, x, centre):
        if not self.first_row <= row <= self.last_row:
            return 0.0
        dx = x - (centre + self.offset)
        if abs(dx) > 4:
            return 0.0
        return self.amplitude * math.exp(-dx * dx / (2 * self.width ** 2))


def radiograph_row(rng, centre, row, features=(), bead=True, depth=BEAD_DEPTH):
    pixels = []
    for x in range(LINE_PIXELS):
        value = PLATE_LEVEL + rng.gauss(0.0, PLATE_NOISE)
        if bead and centre is not None:
            distance = (x - centre) / BEAD_SIGMA
            if abs(distance) < 6:
                value -= depth * math.exp(-0.5 * distance * distance)
        for feature in features:
            value += feature.value(row, x, centre)
        pixels.append(min(65535, max(0, int(round(value)))))
    return pixels


def drifting_seam(start, rows, swing=20.0, period=23.0, drift=0.6, phase=0.0):
    return [start + swing * math.sin(2 * math.pi * y / period + phase) + drift * y
            for y in range(rows)]


def frame_rows(rng, centres, features=(), bead=True):
    return [radiograph_row(rng, centre, y, features, bead) for y, centre in enumerate(centres)]


# STREAM BUILDER

class Stream:
    def __init__(self):
        self.items = []        # (cycle, kind, value) in drive order
        self.writes = []       # (cycle, order, address, data)
        self.cycle = 0
        self.last_tlast = None

    def idle(self, count):
        if count > 0:
            self.items.append((self.cycle, "idle", count))
            self.cycle += count

    def blank_to(self, count):
        if self.last_tlast is None:
            self.idle(count)
        else:
            self.idle(self.last_tlast + count + 1 - self.cycle)

    def pixels(self, values, start_of_frame=False, last_at=None, gap_at=None):
        last_at = len(values) - 1 if last_at is None else last_at
        tlast_cycle = None
        for index, value in enumerate(values):
            if gap_at is not None and index == gap_at:
                self.idle(1)
            user = int(start_of_frame and index == 0)
            last = int(index == last_at)
            word = 0x10000000 | last << 17 | user << 16 | value
            self.items.append((self.cycle, "word", word))
            if last:
                tlast_cycle = self.cycle
                self.last_tlast = self.cycle
            self.cycle += 1
        return tlast_cycle

    def line(self, values, blank=LINE_BLANK, start_of_frame=False):
        self.blank_to(blank)
        return self.pixels(values, start_of_frame)

    def frame(self, rows, blank=LINE_BLANK, period=None):
        # blank before the first row, period between the rows after it
        events = []
        for y, values in enumerate(rows):
            if y == 0:
                self.blank_to(blank)
            elif period is not None:
                self.idle(events[-1] + period - (LINE_PIXELS - 1) - self.cycle)
            else:
                self.blank_to(LINE_BLANK)
            events.append(self.pixels(values, start_of_frame=(y == 0)))
        return events

    def reset(self, count):
        self.items.append((self.cycle, "reset", count))
        self.cycle += count
        self.last_tlast = None

    # The detector does not see this reset, so its own line timing carries on.
    def live_reset(self, count):
        self.items.append((self.cycle, "live_reset", count))

    def write(self, cycle, address, data):
        self.writes.append((cycle, len(self.writes), address, data & 0xFFFFFFFF))

    def write_set(self, cycle, registers, apply=True):
        for address, data in registers:
            self.write(cycle, address, data)
        if apply:
            self.write(cycle, model.ADDR_CTRL, 1)

    def finish(self, last_event):
        self.idle(last_event + OUTPUT_TAIL - self.cycle)
        words = []
        writes = sorted(self.writes)
        position = 0
        for cycle, kind, value in self.items:
            if kind == "idle":
                start = cycle
                remaining = value
                while position < len(writes) and writes[position][0] < start + remaining:
                    split = max(writes[position][0], start)
                    if split > start:
                        words.append(split - start)
                        remaining -= split - start
                        start = split
                    words.extend((0x20000000 | writes[position][2], writes[position][3]))
                    position += 1
                words.append(remaining)
                continue
            while position < len(writes) and writes[position][0] <= cycle:
                words.extend((0x20000000 | writes[position][2], writes[position][3]))
                position += 1
            if kind == "word":
                words.append(value)
            elif kind == "live_reset":
                words.append(0x40000000 | value)
            else:
                words.append(0x30000000 | value)
        for write in writes[position:]:
            words.extend((0x20000000 | write[2], write[3]))
        words.append(0xF0000000)
        return words


# CONFIGURATION SETS

def matrix_writes(matrix):
    return [(model.ADDR_MATRIX + 16 * i + 4 * j, matrix[i][j])
            for i in range(4) for j in range(4)]


def quadratic_matrix():
    # least-squares quadratic, cubic row and column left at zero
    matrix = [row + [0] for row in model.gram_inverse_matrix(3)]
    return matrix + [[0, 0, 0, 0]]


# CASES

def case_workload(rng):
    stream = Stream()
    stream.idle(64)
    features = [
        [Pore(3, 10)],
        [Pore(5, -30), Crack(2, 7, 6)],
        [],
        [Pore(1, 40), Pore(6, -12, amplitude=2500, radius=2.0)],
    ]
    events = []
    for number, vertical_blank in enumerate((LINE_BLANK, LINE_BLANK, LINE_BLANK + 96, LINE_BLANK)):
        centres = drifting_seam(640 + 8 * number, 8, phase=number)
        events += stream.frame(frame_rows(rng, centres, features[number]), blank=vertical_blank)
    return stream, events[-1]


def case_seam_edges(rng):
    stream = Stream()
    stream.write_set(0, [(model.ADDR_TRACK_START, 150 * 64), (model.ADDR_TRACK_GAIN, 0x60E0)])
    stream.idle(400)

    # seam leaving the left edge
    centres = [150 - 20 * y for y in range(10)]
    left = stream.frame(frame_rows(rng, centres))
    stream.write_set(left[0] + 6700, [(model.ADDR_TRACK_START, 0x3FFFF)])

    # seam leaving the right edge, start centre saturated to 1279.0
    centres = [1130 + 20 * y for y in range(10)]
    right = stream.frame(frame_rows(rng, centres), blank=400)
    stream.write_set(right[0] + 6700, [(model.ADDR_TRACK_START, 0xA000), (model.ADDR_TRACK_GAIN, 0x2080)])

    # flat plate
    flat = stream.frame(frame_rows(rng, [None] * 4, bead=False), blank=400)
    stream.write_set(flat[0] + 6700, [(model.ADDR_TRACK_START, 0)])

    # Window at column 0 after lines that end in a bright block, at the
    # shortest blanking and after a blank of 2,000 cycles. Window index 23
    # takes the box sums of pixels 0 to 7.
    for blank in (3200, 2000):
        rows = [radiograph_row(rng, 90 + 3 * y, y)[:-16] + [60000] * 16 for y in range(4)]
        events = stream.frame(rows, blank=blank)
    return stream, events[-1]


def changed_set():
    return [(model.ADDR_TRACK_FLOOR, 0x181),
            (model.ADDR_TRACK_GAIN, 0x10C0),
            (model.ADDR_TRACK_START, 0x9C40),
            (model.ADDR_DETECT_THRESH, 0x5119),
            (model.ADDR_DETECT_SHIFT, 0x41)] + matrix_writes(quadratic_matrix())


def extreme_set():
    matrix = [[131071, 0, -3845, 0],
              [-8192, -131072, 0, 0],
              [-3845, -450, 11548, 1051],
              [-210, 0, 1051, 131071]]
    return [(model.ADDR_TRACK_FLOOR, 0xFFFF0000),
            (model.ADDR_TRACK_GAIN, 0x5A5AFFFF),
            (model.ADDR_TRACK_START, 0x12349E00),
            (model.ADDR_DETECT_THRESH, 0xABCDFF00),
            (model.ADDR_DETECT_SHIFT, 0xFFFFFF70)] + matrix_writes(matrix)


def case_config(rng):
    stream = Stream()
    stream.idle(64)
    first = stream.frame(frame_rows(rng, drifting_seam(640, 8), [Pore(2, 12), Crack(3, 7, -8)]))
    stream.write_set(first[0] + 6700, changed_set())

    # no vertical blank, so six rows of the first frame are in flight
    second = stream.frame(frame_rows(rng, drifting_seam(630, 8, phase=2.0),
                                     [Pore(4, -20), Crack(1, 6, 10, amplitude=1400)]))
    stream.write_set(second[0] + 6700, extreme_set())

    third = stream.frame(frame_rows(rng, drifting_seam(636, 4, phase=4.0), [Pore(1, 5)]))
    stream.write_set(third[0] + 6700, changed_set())

    # A frame of one row loads the changed set, and the extreme set is applied
    # after the next frame has started. That frame keeps the changed set.
    single = stream.frame(frame_rows(rng, drifting_seam(640, 1), [Pore(0, -10)]), blank=3200)
    stream.write_set(single[0] + 100, extreme_set(), apply=False)
    kept = stream.frame(frame_rows(rng, drifting_seam(632, 3, phase=1.0), [Pore(1, 9)]), blank=5500)
    stream.write(kept[0] - (LINE_PIXELS - 1) + 100, model.ADDR_CTRL, 1)
    last = stream.frame(frame_rows(rng, drifting_seam(638, 2, phase=3.0)), blank=400)
    return stream, last[-1]


def case_apply_race(rng):
    stream = Stream()
    stream.race = True
    stream.idle(64)
    first = stream.frame(frame_rows(rng, drifting_seam(640, 6), [Pore(2, 15)]))
    stream.write_set(first[0] + 6650, changed_set(), apply=False)

    # APPLY 14 cycles before the first pixel of the next frame
    start = first[-1] + 1001
    stream.write(start - 14, model.ADDR_CTRL, 1)
    second = stream.frame(frame_rows(rng, drifting_seam(628, 4, phase=1.0), [Crack(0, 3, 9)]),
                          blank=1000)
    third = stream.frame(frame_rows(rng, drifting_seam(634, 4, phase=2.0), [Pore(2, -9)]))
    assert second[0] - (LINE_PIXELS - 1) == start
    return stream, third[-1]


def good_frame(stream, rng, rows=3, blank=LINE_BLANK, features=()):
    return stream.frame(frame_rows(rng, drifting_seam(640, rows, phase=rng.random() * 6), features),
                        blank=blank)


def case_input_errors(rng):
    stream = Stream()
    stream.idle(64)
    seam = drifting_seam(640, 3)

    # line before the first start of frame
    stream.line(radiograph_row(rng, 640, 0))
    good_frame(stream, rng)

    # short line
    stream.frame(frame_rows(rng, seam[:1]))
    stream.blank_to(LINE_BLANK)
    stream.pixels(radiograph_row(rng, 641, 1)[:1000])
    stream.line(radiograph_row(rng, 642, 2))
    events = good_frame(stream, rng, features=[Pore(1, 8)])
    stream.write(events[1], model.ADDR_ERROR, 1 << model.SHORT_LINE)

    # long line
    stream.frame(frame_rows(rng, seam[:1]))
    stream.blank_to(LINE_BLANK)
    stream.pixels(radiograph_row(rng, 641, 1) + [30000] * 20)
    stream.line(radiograph_row(rng, 642, 2))
    good_frame(stream, rng)

    # gap, then a short line inside the discard that sets nothing
    stream.frame(frame_rows(rng, seam[:1]))
    stream.blank_to(LINE_BLANK)
    stream.pixels(radiograph_row(rng, 641, 1), gap_at=600)
    stream.blank_to(LINE_BLANK)
    stream.pixels(radiograph_row(rng, 642, 2)[:700])
    good_frame(stream, rng)

    # start of frame mid-line; the new frame starts at that pixel
    stream.frame(frame_rows(rng, seam[:1]))
    stream.blank_to(LINE_BLANK)
    stream.pixels(radiograph_row(rng, 641, 1)[:700], last_at=-1)
    stream.pixels(radiograph_row(rng, 645, 0), start_of_frame=True)
    stream.line(radiograph_row(rng, 646, 1))
    stream.line(radiograph_row(rng, 647, 2))

    # blanking of 31 cycles
    stream.frame(frame_rows(rng, seam[:1]))
    stream.line(radiograph_row(rng, 641, 1), blank=LINE_BLANK - 1)
    stream.line(radiograph_row(rng, 642, 2))
    good_frame(stream, rng)

    # line period of 1,949 cycles
    events = stream.frame(frame_rows(rng, seam[:1]))
    stream.idle(events[0] + 1949 - (LINE_PIXELS - 1) - stream.cycle)
    stream.pixels(radiograph_row(rng, 641, 1))
    stream.line(radiograph_row(rng, 642, 2))
    events = good_frame(stream, rng)
    return stream, events[-1]


def case_periods(rng):
    stream = Stream()
    stream.idle(64)
    stream.frame(frame_rows(rng, drifting_seam(640, 4), [Pore(1, 6)]), period=1312)
    stream.frame(frame_rows(rng, drifting_seam(644, 4, phase=1.0), [Crack(0, 3, -6)]),
                 blank=200, period=1948)

    # blanking 31, rejected
    events = stream.frame(frame_rows(rng, drifting_seam(640, 1)), blank=200)
    stream.idle(events[0] + 1311 - (LINE_PIXELS - 1) - stream.cycle)
    stream.pixels(radiograph_row(rng, 641, 1))
    good_frame(stream, rng, blank=100)

    # period 1,949, rejected
    events = stream.frame(frame_rows(rng, drifting_seam(640, 1)), blank=200)
    stream.idle(events[0] + 1949 - (LINE_PIXELS - 1) - stream.cycle)
    stream.pixels(radiograph_row(rng, 641, 1))
    good_frame(stream, rng, blank=100)

    # The seam record of row n + 5 (period 1,314) or n + 4 (period 1,642)
    # leaves while the output stage of row n waits for its first beat.
    stream.frame(frame_rows(rng, drifting_seam(636, 7, phase=5.0), [Pore(3, -8)]), blank=200, period=1314)
    stream.frame(frame_rows(rng, drifting_seam(642, 5, phase=6.0), [Crack(1, 4, 5)]), blank=200, period=1642)

    # At period 1,494 the residual burst of row n writes each column one cycle
    # before output row n - 4 reads it, on the other port of the same memory.
    events = stream.frame(frame_rows(rng, drifting_seam(638, 9, phase=7.0), [Pore(4, 11)]),
                          blank=200, period=1494)
    return stream, events[-1]


def case_vblank(rng):
    stream = Stream()
    stream.idle(64)
    stream.frame(frame_rows(rng, drifting_seam(640, 5), [Pore(2, 20)]))
    stream.frame(frame_rows(rng, drifting_seam(640, 5, phase=1.0),
                            [Pore(1, -63, radius=1.0), Pore(3, 62, radius=1.0)]),
                 blank=LINE_BLANK)
    stream.frame(frame_rows(rng, drifting_seam(640, 5, phase=2.0),
                            [Crack(2, 4, 14, amplitude=6000, width=1.0)]),
                 blank=2000)
    events = stream.frame(frame_rows(rng, drifting_seam(640, 5, phase=3.0)), blank=4600)
    return stream, events[-1]


def case_reset_pix(rng):
    stream = Stream()
    stream.idle(64)
    first = stream.frame(frame_rows(rng, drifting_seam(640, 6), [Pore(3, 10)]))
    stream.write_set(first[0] + 6650, changed_set())

    seam = drifting_seam(630, 6, phase=1.0)
    second = stream.frame(frame_rows(rng, seam[:3], [Crack(0, 5, 7)]), blank=800)
    second_start = second[0] - (LINE_PIXELS - 1)

    # this set waits for the holding copy, and is taken again after the reset
    stream.write_set(second[0] + 2000, extreme_set()[:5])

    # pixel reset in the middle of the fourth line
    stream.blank_to(LINE_BLANK)
    line = radiograph_row(rng, seam[3], 3, [Crack(0, 5, 7)])
    stream.pixels(line[:500], last_at=-1)
    assert stream.cycle - second_start < 6600 - 24
    stream.reset(4)
    stream.pixels(line[500:])
    stream.line(radiograph_row(rng, seam[4], 4))

    stream.frame(frame_rows(rng, drifting_seam(640, 4, phase=2.0), [Pore(1, -14)]), blank=400)
    events = stream.frame(frame_rows(rng, drifting_seam(640, 4, phase=3.0)))
    return stream, events[-1]


def case_reset_live(rng):
    stream = Stream()
    stream.write_set(0, changed_set())
    stream.idle(400)
    release = 4 + model.RESET_SYNC_CYCLES

    # eight rows on the changed set, five of them still in flight at the reset
    seam = drifting_seam(640, 9)
    stream.frame(frame_rows(rng, seam[:8], [Pore(2, 12), Crack(4, 8, -6)]))

    # The frame start comes one cycle before the pixel domain leaves reset, so
    # the whole frame is lost.
    stream.blank_to(LINE_BLANK)
    line = radiograph_row(rng, seam[8], 8)
    stream.pixels(line[:700], last_at=-1)
    reset = stream.cycle
    stream.live_reset(4)
    stream.pixels(line[700:700 + release - 1], last_at=-1)
    lost = frame_rows(rng, drifting_seam(620, 3, phase=1.0), [Pore(1, -10)])
    stream.pixels(lost[0], start_of_frame=True)
    assert stream.cycle - LINE_PIXELS == reset + release - 1
    for values in lost[1:]:
        stream.line(values)

    # default set after the reset, then a second reset that the next frame
    # start follows in the first cycle that takes pixels again
    seam = drifting_seam(636, 9, phase=2.0)
    stream.frame(frame_rows(rng, seam[:8], [Pore(3, -16), Crack(1, 6, 8, amplitude=1400)]))
    stream.blank_to(LINE_BLANK)
    line = radiograph_row(rng, seam[8], 8)
    stream.pixels(line[:500], last_at=-1)
    reset = stream.cycle
    stream.live_reset(4)
    stream.pixels(line[500:500 + release], last_at=-1)
    assert stream.cycle == reset + release
    events = stream.frame(frame_rows(rng, drifting_seam(644, 6, phase=3.0), [Pore(2, 20), Pore(4, -30)]),
                          blank=0)
    return stream, events[-1]


def case_reset_base(rng):
    stream = Stream()
    stream.idle(64)
    stream.frame(frame_rows(rng, drifting_seam(640, 6), [Pore(2, 10)]))
    events = stream.frame(frame_rows(rng, drifting_seam(640, 6, phase=2.0), [Crack(1, 5, -7)]))
    return stream, events[-1]


CASES = {
    "workload": case_workload,
    "seam_edges": case_seam_edges,
    "config": case_config,
    "apply_race": case_apply_race,
    "input_errors": case_input_errors,
    "periods": case_periods,
    "vblank": case_vblank,
    "reset_pix": case_reset_pix,
    "reset_live": case_reset_live,
    "reset_base": case_reset_base,
}


def check_schedule(name, words, run):
    # margins that keep the bench outcome independent of clock phases
    cycle = 0
    applies = []
    index = 0
    while words[index] >> 28 != 0xF:
        op = words[index] >> 28
        if op == 2:
            if words[index] & 0xFFF == model.ADDR_CTRL and words[index + 1] & 1:
                applies.append(cycle)
            index += 2
            continue
        cycle += 1 if op == 1 else words[index] & 0xFFFFFFF
        index += 1
    starts = [frame.sof_cycle for frame in run.frames]
    for apply in applies:
        later = [start for start in starts if start > apply]
        if later and later[0] - apply < 300 and not run.races:
            raise SystemExit("%s: apply at %d is %d cycles before a start of frame"
                             % (name, apply, later[0] - apply))
    for row in run.rows:
        for reset in run.resets:
            if row["T"] + model.BAND_OFFSET < reset <= row["T"] + model.BAND_OFFSET + 127:
                raise SystemExit("%s: reset at %d cuts a band row" % (name, reset))


def write_case(directory, words, model_run, alternative=None):
    os.makedirs(directory, exist_ok=True)
    files = model.expected_files(model_run)
    files["stream.hex"] = ["%08x" % word for word in words]
    files["count.hex"] = [model.count_line(files, len(words))]
    if alternative is not None:
        other = model.expected_files(alternative)
        files["band_alt.hex"] = other["band.hex"]
        files["seam_alt.hex"] = other["seam.hex"]
    for file_name, lines in files.items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the weld defect finder test cases")
    parser.add_argument("names", nargs="*", help="cases to generate (default all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    for name in args.names or list(CASES):
        rng = random.Random("wdf-" + name)
        stream, last_event = CASES[name](rng)
        words = stream.finish(last_event)
        races = getattr(stream, "race", False)
        run = model.Model(words, race_choices=["old"] if races else []).run()
        alternative = model.Model(words, race_choices=["new"]).run() if races else None
        if races and (len(run.races) != 1 or len(alternative.races) != 1):
            raise SystemExit("%s: expected exactly one racing apply" % name)
        check_schedule(name, words, run)
        write_case(os.path.join(args.out, name), words, run, alternative)
        print("%-13s %6d cycles %4d rows %6d beats errors %02x" % (
            name, run.end_cycle, len(run.rows), len(run.band_output()), run.errors))


if __name__ == "__main__":
    main()
