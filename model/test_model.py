#!/usr/bin/env python3
import filecmp
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wdf_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def expect_model_error(function, *args):
    try:
        function(*args)
    except model.ModelError:
        return
    raise AssertionError("%s accepted a wrong input" % function.__name__)


# FIT

def test_default_matrix_is_scaled_gram_inverse():
    assert model.gram_inverse_matrix() == model.DEFAULT_MATRIX


def test_default_solve_reproduces_cubic():
    model.check_default_fit()


def test_cubic_check_rejects_wrong_matrix():
    wrong = [row[:] for row in model.DEFAULT_MATRIX]
    wrong[2][0] += 300
    expect_model_error(model.check_cubic, wrong, (28000, -900, 2500, 600))


def test_residual_saturates():
    band = [65535] * 64 + [0] * 64
    zero = [[0] * 4 for _ in range(4)]
    fit = model.fit_row(band, zero)
    assert fit["C"] == [0, 0, 0, 0]
    assert fit["residual"] == [32767] * 64 + [0] * 64


# TRACKER

def test_centroid_of_symmetric_dip():
    # q = j - 12 puts a dip centred on pixel c at c - 0.5
    pixels = [30000] * model.LINE_PIXELS
    for x in range(694, 707):
        pixels[x] = 25000
    row = model.track_row(pixels, 700 * 64, 0, model.DEFAULT_SET)
    assert row["ws"] == 572
    assert row["m"] == 700 * 64 - 32


def test_flat_row_coasts():
    row = model.track_row([30000] * model.LINE_PIXELS, 100 * 64, -200, model.DEFAULT_SET)
    assert row["coast"] == 1 and row["xf"] == 6400 and row["v"] == 0 and row["Pn"] == 6400


def test_window_start_limits():
    assert model.window_start(0) == 0
    assert model.window_start(model.CENTRE_MAX) == 1024
    assert model.window_start(128 * 64 - 33) == 0
    assert model.window_start(128 * 64 + 32) == 1


# INPUT RULES

def pixel_words(count, start_of_frame=False, last_at=None):
    last_at = count - 1 if last_at is None else last_at
    return [0x10000000 | int(i == last_at) << 17 | int(start_of_frame and i == 0) << 16 | 30000
            for i in range(count)]


def run_lines(lines):
    words = []
    for blank, line in lines:
        words.append(blank)
        words.extend(line)
    words.append(0xF0000000)
    return model.Model(words).run()


def test_good_frame_accepted():
    run = run_lines([(40, pixel_words(1280, True)), (32, pixel_words(1280))])
    assert [row["T"] for row in run.rows] == [40 + 1279, 40 + 1279 + 1312]
    assert run.errors == 0


def test_lines_before_start_of_frame_discarded():
    run = run_lines([(40, pixel_words(100)), (32, pixel_words(1280)), (32, pixel_words(1280, True))])
    assert len(run.rows) == 1 and run.errors == 0


def test_error_bits():
    good = (40, pixel_words(1280, True))
    cases = {
        model.SHORT_LINE: [good, (32, pixel_words(1279))],
        model.LONG_LINE: [good, (32, pixel_words(1281))],
        model.BLANK: [good, (31, pixel_words(1280))],
        model.PERIOD: [good, (669, pixel_words(1280))],
    }
    gap_line = pixel_words(1280)
    gap_line.insert(600, 1)
    cases[model.GAP] = [good, (32, gap_line)]
    for bit, lines in cases.items():
        run = run_lines(lines)
        assert run.errors == 1 << bit, (bit, run.errors)
        assert len(run.rows) == 1
    run = run_lines([good, (668, pixel_words(1280))])
    assert run.errors == 0 and len(run.rows) == 2


def test_only_first_rule_sets_a_bit():
    run = run_lines([(40, pixel_words(1280, True)), (31, pixel_words(1280)),
                     (32, pixel_words(100)), (32, pixel_words(1280))])
    assert run.errors == 1 << model.BLANK and len(run.rows) == 1


def test_start_of_frame_mid_line():
    line = pixel_words(600, last_at=-1) + pixel_words(1280, True)
    run = run_lines([(40, pixel_words(1280, True)), (32, line)])
    assert run.errors == 1 << model.SOF_MID_LINE
    assert len(run.rows) == 2 and run.rows[1]["first"] == 1


def test_live_reset_release_cycle():
    # live reset of 4 cycles at cycle 40, frame start at 40 + offset
    for offset in range(9):
        words = [40, 0x40000004] + pixel_words(offset, last_at=-1) + pixel_words(1280, True) + [0xF0000000]
        run = model.Model(words).run()
        expected = [40 + offset + 1279] if offset >= 4 + model.RESET_SYNC_CYCLES else []
        assert [row["T"] for row in run.rows] == expected, offset
        assert run.errors == 0 and run.resets == [40]


def test_live_reset_discards_cut_lines():
    words = ([40] + pixel_words(1280, True) + [32] + pixel_words(600, last_at=-1) + [0x40000004]
             + pixel_words(680) + [32] + pixel_words(1280) + [32] + pixel_words(1280, True) + [0xF0000000])
    run = model.Model(words).run()
    assert [row["T"] for row in run.rows] == [40 + 1279, 40 + 3 * 1312 + 1279]
    assert run.rows[1]["first"] == 1 and run.errors == 0


# CONFIGURATION SETS

def test_apply_racing_start_of_frame_needs_a_choice():
    words = [0x20000000 | model.ADDR_CTRL, 1, 10] + pixel_words(1280, True) + [0xF0000000]
    expect_model_error(model.Model(words).run)
    old = model.Model(words, race_choices=["old"]).run()
    new = model.Model(words, race_choices=["new"]).run()
    assert old.rows[0]["config"].name == "default" and new.rows[0]["config"].name == "set1"


# CASES

def test_committed_cases_match_generator():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, os.path.join(ROOT, "tests", "gen_cases.py"),
                        "--out", directory], check=True, stdout=subprocess.DEVNULL)
        committed = os.path.join(ROOT, "tests", "cases")
        for name in sorted(os.listdir(directory)):
            files = sorted(os.listdir(os.path.join(directory, name)))
            match, mismatch, errors = filecmp.cmpfiles(
                os.path.join(directory, name), os.path.join(committed, name), files, shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS %s" % name)
            except Exception as error:
                failures += 1
                print("FAIL %s: %r" % (name, error))
    print("%d failed" % failures)
    sys.exit(1 if failures else 0)
