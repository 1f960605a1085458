#!/usr/bin/env python3
import argparse
import os
import sys

# FORMATS AND SCHEDULE
LINE_PIXELS = 1280
MIN_BLANK_DISTANCE = 33       # first pixel to previous tlast pixel
MAX_PERIOD = 1948
WINDOW_PIXELS = 256
BAND_PIXELS = 128
CENTRE_MAX = 81856            # 1279.0 in 12.6
BAND_START_MAX = 8128         # 127.0 in 12.6
SEAM_OFFSET = 24
BAND_OFFSET = 6600
RESET_SYNC_CYCLES = 2

# ERROR bits
SHORT_LINE = 0
LONG_LINE = 1
GAP = 2
SOF_MID_LINE = 3
BLANK = 4
PERIOD = 5

# APB map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_ERROR = 0x00C
ADDR_TRACK_FLOOR = 0x010
ADDR_TRACK_GAIN = 0x014
ADDR_TRACK_START = 0x018
ADDR_DETECT_THRESH = 0x01C
ADDR_DETECT_SHIFT = 0x020
ADDR_MATRIX = 0x040

DEFAULT_MATRIX = [
    [2305, 90, -3845, -210],
    [90, 19202, -450, -26891],
    [-3845, -450, 11548, 1051],
    [-210, -26891, 1051, 44838],
]

STAGED_MASKS = {
    ADDR_TRACK_FLOOR: 0xFFFF,
    ADDR_TRACK_GAIN: 0xFFFF,
    ADDR_TRACK_START: 0x3FFFF,
    ADDR_DETECT_THRESH: 0xFFFF,
    ADDR_DETECT_SHIFT: 0x77,
}
for _entry in range(16):
    STAGED_MASKS[ADDR_MATRIX + 4 * _entry] = 0x3FFFF

RESET_REGISTERS = {
    ADDR_TRACK_FLOOR: 0x100,
    ADDR_TRACK_GAIN: 0x2080,
    ADDR_TRACK_START: 0xA000,
    ADDR_DETECT_THRESH: 0x4020,
    ADDR_DETECT_SHIFT: 0x52,
}
for _i in range(4):
    for _j in range(4):
        RESET_REGISTERS[ADDR_MATRIX + 16 * _i + 4 * _j] = DEFAULT_MATRIX[_i][_j] & 0x3FFFF

# Bench timing bounds for an APB write, in pix_clk cycles. A write started at
# stream position c completes its access phase by c + APB_WRITE_SPAN when the
# bench queue is empty; the commit follows within 16 pix_clk plus 4 apb_clk.
APB_WRITE_SPAN = 12
COMMIT_SPAN = 28
FREE_COMMIT_SPAN = 12
PENDING_FALL_SPAN = 12


class ModelError(Exception):
    pass


def sat(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value


# CONFIGURATION SET

class ConfigSet:
    def __init__(self, registers, name):
        self.name = name
        self.registers = dict(registers)
        self.floor = registers[ADDR_TRACK_FLOOR]
        self.alpha = registers[ADDR_TRACK_GAIN] & 0xFF
        self.beta = registers[ADDR_TRACK_GAIN] >> 8 & 0xFF
        self.start = registers[ADDR_TRACK_START]
        self.linear_threshold = registers[ADDR_DETECT_THRESH] & 0xFF
        self.round_threshold = registers[ADDR_DETECT_THRESH] >> 8 & 0xFF
        self.short_shift = registers[ADDR_DETECT_SHIFT] & 7
        self.long_shift = registers[ADDR_DETECT_SHIFT] >> 4 & 7
        self.matrix = [[signed(registers[ADDR_MATRIX + 16 * i + 4 * j], 18)
                        for j in range(4)] for i in range(4)]


DEFAULT_SET = ConfigSet(RESET_REGISTERS, "default")


# SEAM TRACKER

def window_start(centre):
    return sat(((centre + 32) >> 6) - 128, 0, 1024)


def track_row(pixels, centre, slope, config):
    ws = window_start(centre)
    window = pixels[ws:ws + WINDOW_PIXELS]

    box = [0] * WINDOW_PIXELS
    for j in range(7, WINDOW_PIXELS):
        box[j] = sum(window[j - 7:j + 1])

    sum_w = 0
    sum_wq = 0
    for j in range(23, WINDOW_PIXELS):
        contrast = box[j] + box[j - 16] - 2 * box[j - 8]
        weight = sat((contrast >> 3) - config.floor, 0, 65535)
        sum_w += weight
        sum_wq += weight * (j - 12)

    row = {"ws": ws, "P": centre, "V": slope, "SW": sum_w, "SQ": sum_wq}
    if sum_w > 0:
        cq = (sum_wq * 128 + sum_w) // (2 * sum_w)
        measured = ws * 64 + cq
        error = measured - centre
        filtered = sat(centre + ((config.alpha * error + 128) >> 8), 0, CENTRE_MAX)
        new_slope = sat(slope + ((config.beta * error + 128) >> 8), -8192, 8191)
        prediction = sat(filtered + new_slope, 0, CENTRE_MAX)
        row.update(cq=cq, m=measured, e=error, coast=0)
    else:
        filtered = centre
        new_slope = 0
        prediction = centre
        row.update(cq=None, m=None, e=None, coast=1)
    row.update(xf=filtered, v=new_slope, Pn=prediction, wsn=window_start(prediction))
    return row


# RESAMPLER

def resample(pixels, ws, filtered):
    window = pixels[ws:ws + WINDOW_PIXELS]
    offset = filtered - ws * 64 - 4096
    clipped = sat(offset, 0, BAND_START_MAX)
    first = clipped >> 6
    fraction = clipped & 63
    band = [(window[first + k] * (64 - fraction) + window[first + k + 1] * fraction + 32) >> 6
            for k in range(BAND_PIXELS)]
    return {"s": offset, "i0": first, "f": fraction,
            "clamped": int(offset != clipped), "band": band}


# BEAD PROFILE FIT

def moments(band):
    exact = [0, 0, 0, 0]
    for k, value in enumerate(band):
        d = k - 64
        for n in range(4):
            exact[n] += value * d ** n
    scaled = [exact[0]] + [round_shift(exact[n], 6 * n) for n in range(1, 4)]
    return exact, scaled


def solve(matrix, scaled):
    accumulators = [sum(matrix[i][j] * scaled[j] for j in range(4)) for i in range(4)]
    coefficients = [sat((acc + (1 << 16)) >> 17, -131072, 131071) for acc in accumulators]
    return accumulators, coefficients


def profile(coefficients):
    c0, c1, c2, c3 = coefficients
    values = []
    for k in range(BAND_PIXELS):
        d = k - 64
        evaluated = (c0 << 18) + c1 * d * (1 << 12) + c2 * d * d * (1 << 6) + c3 * d * d * d
        values.append((evaluated + (1 << 17)) >> 18)
    return values


def fit_row(band, matrix):
    exact, scaled = moments(band)
    accumulators, coefficients = solve(matrix, scaled)
    fitted = profile(coefficients)
    residual = [sat(b - f, -32768, 32767) for b, f in zip(band, fitted)]
    return {"Mint": exact, "Ms": scaled, "Acc": accumulators, "C": coefficients,
            "profile": fitted, "residual": residual}


def gram_inverse_matrix(order=4):
    from fractions import Fraction
    u = [Fraction(k - 64, 64) for k in range(BAND_PIXELS)]
    work = [[sum(x ** (i + j) for x in u) / BAND_PIXELS for j in range(order)]
            + [Fraction(int(i == j)) for j in range(order)] for i in range(order)]
    for column in range(order):
        pivot = work[column][column]
        work[column] = [value / pivot for value in work[column]]
        for r in range(order):
            if r != column:
                factor = work[r][column]
                work[r] = [a - factor * b for a, b in zip(work[r], work[column])]
    half = Fraction(1, 2)
    return [[(row[order + j] * 1024 + half).__floor__() for j in range(order)] for row in work]


def check_cubic(matrix, coefficients):
    # The matrix entries are rounded to integers, so each coefficient may be off
    # by half a unit of every moment, plus the rounding of the moments and the shift.
    c0, c1, c2, c3 = coefficients
    band = []
    for k in range(BAND_PIXELS):
        u = (k - 64) / 64
        band.append(int(round(c0 + c1 * u + c2 * u * u + c3 * u * u * u)))
    fit = fit_row(band, matrix)
    bound = sum(abs(moment) for moment in fit["Ms"]) / (1 << 18) + 2
    for solved, expected in zip(fit["C"], coefficients):
        if abs(solved - expected) > bound:
            raise ModelError("solve gives %s for the cubic %s" % (fit["C"], list(coefficients)))
    worst = max(abs(value) for value in fit["residual"])
    if worst > 4 * bound + 1:
        raise ModelError("cubic %s leaves residuals up to %d" % (list(coefficients), worst))
    return fit


def check_default_fit():
    if gram_inverse_matrix() != DEFAULT_MATRIX:
        raise ModelError("default matrix is not 1024 times the inverse Gram matrix")
    for coefficients in ((30000, 0, 0, 0), (28000, -900, 2500, 600), (40000, 3000, -6000, -2000)):
        check_cubic(DEFAULT_MATRIX, coefficients)


# INDICATION DETECTORS

def detect_frame(rows):
    short_avg = [0] * BAND_PIXELS
    long_avg = [0] * BAND_PIXELS
    for n, row in enumerate(rows):
        config = row["config"]
        box = []
        for k in range(BAND_PIXELS):
            total = 0
            for i in range(-3, 4):
                if 0 <= n + i < len(rows):
                    residual = rows[n + i]["residual"]
                    total += sum(residual[max(0, k - 3):min(BAND_PIXELS, k + 4)])
            box.append(total)
        round_score = [min(255, abs(b) >> 7) for b in box]
        round_flag = [int(score >= config.round_threshold) for score in round_score]

        for k in range(BAND_PIXELS):
            r = row["residual"][k]
            if n == 0:
                short_avg[k] = r
                long_avg[k] = r
            else:
                short_avg[k] += (r - short_avg[k] + (1 << config.short_shift >> 1)) >> config.short_shift
                long_avg[k] += (r - long_avg[k] + (1 << config.long_shift >> 1)) >> config.long_shift
        linear_score = [min(255, abs(s - l) >> 3) for s, l in zip(short_avg, long_avg)]
        linear_flag = [int(score >= config.linear_threshold) for score in linear_score]

        row.update(B=box, round=round_score, round_flag=round_flag,
                   S=list(short_avg), L=list(long_avg),
                   linear=linear_score, linear_flag=linear_flag)


# OUTPUT WORDS

def seam_word(row):
    return (row["xf"] & 0x3FFFF
            | (row["v"] & 0x3FFF) << 18
            | row["wsn"] << 32
            | (row["y"] & 0x3FF) << 43
            | row["coast"] << 53
            | row["clamped"] << 54
            | (row["SW"] >> 15 & 0x1FF) << 55)


def band_beats(row):
    beats = []
    for k in range(BAND_PIXELS):
        data = (row["residual"][k] & 0xFFFF) | row["linear"][k] << 16 | row["round"][k] << 24
        user = (int(row["first"] and k == 0)
                | row["linear_flag"][k] << 1
                | row["round_flag"][k] << 2)
        beats.append((row["T"] + BAND_OFFSET + k, data, user, int(k == BAND_PIXELS - 1)))
    return beats


# STREAM AND CONTROL

class Frame:
    def __init__(self, number, sof_cycle, config, from_holding):
        self.number = number
        self.sof_cycle = sof_cycle
        self.config = config
        self.from_holding = from_holding
        self.rows = []


class Model:
    # race_choices gives "old" or "new" for each apply that races a start of frame
    def __init__(self, words, race_choices=()):
        self.words = words
        self.race_choices = list(race_choices)
        self.races = []
        self.errors = 0
        self.rows = []
        self.frames = []
        self.resets = []
        self.staged = dict(RESET_REGISTERS)
        self.set_count = 0
        self.apb_free = 0
        self.pending = None
        self.release = 0
        self.clear_pixel_domain()

    def clear_pixel_domain(self):
        self.active = DEFAULT_SET
        self.holding = None
        self.discard = True
        self.count = 0
        self.line = []
        self.last_tlast = None
        self.previous_event = None
        self.frame = None
        self.errors = 0

    # STREAM DECODE
    def run(self):
        cycle = 0
        index = 0
        while True:
            if index >= len(self.words):
                raise ModelError("stream has no end word")
            word = self.words[index]
            op = word >> 28
            if op == 0:
                count = word & 0xFFFFFFF
                self.idle(cycle)
                cycle += count
            elif op == 1:
                self.pixel(cycle, word & 0xFFFF, word >> 16 & 1, word >> 17 & 1)
                cycle += 1
            elif op == 2:
                index += 1
                self.apb_write(cycle, word & 0xFFF, self.words[index])
            elif op == 3:
                count = word & 0xFFFFFFF
                self.pixel_reset(cycle, count)
                cycle += count
            elif op == 4:
                self.pixel_reset(cycle, word & 0xFFFFFFF)
            elif op == 0xF:
                break
            else:
                raise ModelError("unknown stream op %x at word %d" % (op, index))
            index += 1
        self.end_cycle = cycle
        self.process_rows()
        return self

    # INPUT RULES
    def set_error(self, bit):
        self.errors |= 1 << bit
        self.discard = True
        self.count = 0
        self.line = []

    def idle(self, cycle):
        if cycle < self.release:
            return
        if not self.discard and self.count > 0:
            self.set_error(GAP)

    def begin_line(self, cycle, start_of_frame):
        if self.last_tlast is not None and cycle - self.last_tlast < MIN_BLANK_DISTANCE:
            self.set_error(BLANK)
            return False
        if start_of_frame:
            self.frame = self.open_frame(cycle)
            self.previous_event = None
        self.discard = False
        self.count = 0
        self.line = []
        return True

    def pixel(self, cycle, data, user, last):
        if cycle < self.release:
            return
        if self.discard:
            active = bool(user) and self.begin_line(cycle, True)
        elif self.count == 0:
            active = self.begin_line(cycle, bool(user))
        elif user:
            self.set_error(SOF_MID_LINE)
            active = self.begin_line(cycle, True)
        else:
            active = True

        if active:
            self.count += 1
            self.line.append(data)
            if self.previous_event is not None and cycle - self.previous_event > MAX_PERIOD:
                self.set_error(PERIOD)
            elif last and self.count < LINE_PIXELS:
                self.set_error(SHORT_LINE)
            elif self.count == LINE_PIXELS and not last:
                self.set_error(LONG_LINE)
            elif self.count == LINE_PIXELS:
                self.accept_row(cycle)

        if last:
            self.last_tlast = cycle
            if not self.discard:
                self.count = 0
                self.line = []

    def accept_row(self, cycle):
        frame = self.frame
        if not frame.rows:
            self.frames.append(frame)
            if frame.from_holding:
                self.active = self.holding["set"]
                self.holding["loaded"] = cycle
        row = {"index": len(self.rows), "T": cycle, "frame": frame, "y": len(frame.rows),
               "first": int(not frame.rows), "config": frame.config, "pixels": self.line}
        frame.rows.append(row)
        self.rows.append(row)
        self.previous_event = cycle
        self.line = []
        self.count = 0

    # CONFIGURATION SETS
    def holding_free_at(self):
        if self.holding is None:
            return None
        if self.holding["loaded"] is None:
            return float("inf")
        return self.holding["loaded"] + BAND_OFFSET

    def commit_window(self):
        low, high = self.pending["low"], self.pending["high"]
        free = self.holding_free_at()
        if free is not None:
            low = max(low, free + 1)
            high = max(high, free + FREE_COMMIT_SPAN)
        return low, high

    def settle(self, cycle):
        if self.pending is None:
            return "none"
        low, high = self.commit_window()
        if high < cycle:
            self.holding = {"set": self.pending["set"], "commit": high, "loaded": None}
            self.pending = None
            return "committed"
        if low >= cycle:
            return "waiting"
        return "race"

    def open_frame(self, cycle):
        state = self.settle(cycle)
        if state == "race":
            if not self.race_choices:
                raise ModelError("apply races the start of frame at cycle %d" % cycle)
            choice = self.race_choices.pop(0)
            self.races.append((cycle, choice))
            if choice == "new":
                self.holding = {"set": self.pending["set"], "commit": cycle - 1, "loaded": None}
                self.pending = None
        from_holding = self.holding is not None and self.holding["loaded"] is None
        config = self.holding["set"] if from_holding else self.active
        return Frame(len(self.frames), cycle, config, from_holding)

    def apb_write(self, cycle, address, data):
        start = max(cycle, self.apb_free)
        self.apb_free = start + APB_WRITE_SPAN
        done = self.apb_free
        if address == ADDR_ERROR:
            self.errors &= ~data & 0x3F
            return
        if address not in STAGED_MASKS and not (address == ADDR_CTRL and data & 1):
            return

        # staged registers are frozen while PENDING
        if self.pending is not None:
            low, high = self.commit_window()
            if done < low:
                return
            if cycle <= high + PENDING_FALL_SPAN:
                raise ModelError("APB write at cycle %d meets the fall of PENDING" % cycle)
            self.settle(cycle)
        elif self.holding is not None and cycle <= self.holding["commit"] + PENDING_FALL_SPAN:
            raise ModelError("APB write at cycle %d meets the fall of PENDING" % cycle)

        if address == ADDR_CTRL:
            self.set_count += 1
            self.pending = {"set": ConfigSet(self.staged, "set%d" % self.set_count),
                            "low": cycle + 1, "high": done + COMMIT_SPAN}
        else:
            self.staged[address] = data & STAGED_MASKS[address]

    def pixel_reset(self, cycle, count):
        if self.pending is not None:
            state = self.settle(cycle)
            if state == "race":
                raise ModelError("pixel reset at cycle %d meets a commit" % cycle)
        self.resets.append(cycle)
        self.release = cycle + count + RESET_SYNC_CYCLES
        self.clear_pixel_domain()
        if self.pending is not None:
            self.pending["low"] = self.release
            self.pending["high"] = self.release + FREE_COMMIT_SPAN + COMMIT_SPAN

    # ROW PROCESSING
    def process_rows(self):
        for frame in self.frames:
            centre = sat(frame.config.start, 0, CENTRE_MAX)
            slope = 0
            for row in frame.rows:
                row.update(track_row(row["pixels"], centre, slope, row["config"]))
                centre, slope = row["Pn"], row["v"]
                row.update(resample(row["pixels"], row["ws"], row["xf"]))
                row.update(fit_row(row["band"], row["config"].matrix))
            detect_frame(frame.rows)

    def dropped(self, row, cycle):
        return any(row["T"] < reset <= cycle for reset in self.resets)

    def seam_records(self):
        records = []
        for row in self.rows:
            cycle = row["T"] + SEAM_OFFSET
            if not self.dropped(row, cycle):
                records.append((cycle, seam_word(row), row["first"]))
        return records

    def band_output(self):
        beats = []
        for row in self.rows:
            beats.extend(beat for beat in band_beats(row) if not self.dropped(row, beat[0]))
        return beats


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def expected_files(model):
    band = ["%016x" % (cycle << 36 | last << 35 | user << 32 | data)
            for cycle, data, user, last in model.band_output()]
    seam = ["%032x" % (cycle << 96 | user << 64 | word)
            for cycle, word, user in model.seam_records()]
    rows = ["%08x" % row["T"] for row in model.rows]
    return {"band.hex": band, "seam.hex": seam, "rows.hex": rows,
            "errors.hex": ["%02x" % model.errors]}


def count_line(files, stream_words):
    return "%08x %08x %08x %08x" % (len(files["band.hex"]), len(files["seam.hex"]),
                                    len(files["rows.hex"]), stream_words)


# TRACE

def format_value(value):
    return "-" if value is None else str(value)


def write_trace(model, handle):
    for row in model.rows:
        n = row["index"]

        def put(name, value):
            if isinstance(value, list):
                value = " ".join(format_value(item) for item in value)
            else:
                value = format_value(value)
            handle.write("row %d %s %s\n" % (n, name, value))

        put("T", row["T"])
        put("frame", row["frame"].number)
        put("y", row["y"])
        put("first", row["first"])
        put("set", row["config"].name)
        put("seam_dropped", int(model.dropped(row, row["T"] + SEAM_OFFSET)))
        put("band_dropped", sum(model.dropped(row, row["T"] + BAND_OFFSET + k)
                                for k in range(BAND_PIXELS)))
        for name in ("ws", "SW", "SQ", "cq", "m", "P", "e", "xf", "v", "Pn", "wsn",
                     "s", "i0", "f", "coast", "clamped"):
            put(name, row[name])
        put("seam", "%016x" % seam_word(row))
        put("band", row["band"])
        for n_index in range(4):
            put("Mint%d" % n_index, row["Mint"][n_index])
        for n_index in range(4):
            put("Ms%d" % n_index, row["Ms"][n_index])
        for n_index in range(4):
            put("Acc%d" % n_index, row["Acc"][n_index])
        for n_index in range(4):
            put("C%d" % n_index, row["C"][n_index])
        put("profile", row["profile"])
        put("residual", row["residual"])
        put("B", row["B"])
        put("round", row["round"])
        put("S", row["S"])
        put("L", row["L"])
        put("linear", row["linear"])
        put("round_flag", row["round_flag"])
        put("linear_flag", row["linear_flag"])


def main():
    parser = argparse.ArgumentParser(description="Weld defect finder reference model")
    parser.add_argument("--case", required=True, help="case directory holding stream.hex")
    parser.add_argument("--trace", help="write the per-row trace to this file")
    parser.add_argument("--outcome", choices=("old", "new"), default="old",
                        help="set taken by a frame whose start races an apply")
    parser.add_argument("--check", action="store_true",
                        help="compare the model with the expected files of the case")
    args = parser.parse_args()

    check_default_fit()
    words = read_hex(os.path.join(args.case, "stream.hex"))
    model = Model(words, race_choices=[args.outcome] * 4).run()

    if args.trace:
        with open(args.trace, "w") as handle:
            write_trace(model, handle)

    files = expected_files(model)
    print("rows %d band beats %d seam records %d errors %02x end cycle %d races %s" % (
        len(model.rows), len(files["band.hex"]), len(files["seam.hex"]), model.errors,
        model.end_cycle, model.races))

    if args.check:
        suffix = "_alt" if args.outcome == "new" and model.races else ""
        failures = 0
        for name, lines in files.items():
            path = os.path.join(args.case, name.replace(".hex", suffix + ".hex"))
            if suffix and name not in ("band.hex", "seam.hex"):
                path = os.path.join(args.case, name)
            if not os.path.exists(path):
                print("missing %s" % path)
                failures += 1
                continue
            if read_hex(path) != [int(line, 16) for line in lines]:
                print("mismatch %s" % path)
                failures += 1
        print("check %s" % ("passed" if failures == 0 else "FAILED"))
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
