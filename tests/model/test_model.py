# System model checks

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import frontend  # noqa: E402
import hsinchu  # noqa: E402
import solver  # noqa: E402
import synth_frames  # noqa: E402

PIXEL = 1 << 16


def small_cfg(width, height, iterations, **extra):
    cfg = dict(width=width, height=height, iterations=iterations)
    cfg.update(extra)
    return cfg


def test_gradients_at_edges():
    frame = np.array([[0, 10, 30, 60, 4095, 0, 4095, 4095, 5, 1]] * 3
                     + [[100, 100, 100, 100, 100, 100, 100, 100, 100, 98]], dtype=np.int64)
    gx, gy = frontend.gradients(frame)
    print("gx row 0", gx[0].tolist())
    print("gy column 9", gy[:, 9].tolist())

    # one-sided over 4 at both ends, central over 8 inside, then saturate
    assert gx[0].tolist() == [3, 4, 6, 508, -7, 0, 511, -511, -512, -1]
    assert gy[:, 0].tolist() == [0, 0, 13, 25]
    assert gy[:, 4].tolist() == [0, 0, -499, -512]
    assert gy[:, 9].tolist() == [0, 0, 12, 24]


def test_known_shift_recovered():
    width, height, iterations = 160, 120, 6
    true = synth_frames.pose_registers(sx=1.3, sy=-0.7, ph=3.0)
    reference, moving = synth_frames.pair("textured", width, height, true, seed=3)
    result = hsinchu.run(small_cfg(width, height, iterations), [reference] * iterations,
                         [moving] * iterations)
    print("true", true)
    print("pose", result["pose"])

    assert result["skipped"] == 0
    assert abs(result["pose"][3] - true[3]) < PIXEL // 20
    assert abs(result["pose"][4] - true[4]) < PIXEL // 20
    assert abs(result["pose"][5] - true[5]) < 1024 // 4
    assert len(result["coef_beats"]) == height
    assert result["turnaround_cycles"] <= 360


def test_singular_frames_skipped():
    width, height, iterations = 80, 60, 3
    start = synth_frames.pose_registers(sx=0.25, sy=-0.5)
    for kind in ("blank", "striped"):
        reference, moving = synth_frames.pair(kind, width, height,
                                              synth_frames.pose_registers(sx=0.5), seed=4)
        result = hsinchu.run(small_cfg(width, height, iterations, pose_init=start),
                             [reference] * iterations, [moving] * iterations)
        print(kind, "skipped", result["skipped"], "pose", result["pose"])

        # skipped updates keep the initial pose and mark the last coefficient beats
        assert result["skipped"] == iterations
        assert result["pose"] == start
        assert all((beat >> 126) & 1 for beat in result["coef_beats"])
        assert (result["registers"]["RESULT"] >> 8) & 0xF == iterations


def test_normalization_from_right_hand_side():
    sums = [0] * 27
    for index in (0, 6, 11, 15, 18, 20):
        sums[index] = 1 << 28
    sums[26] = -(1 << 35)
    words, shift, saturated = solver.normalize(sums)
    print("shift", shift, "words", words[20], words[26])
    assert shift == 5
    assert words[26] == -(1 << 30)
    assert words[20] == 1 << 23
    assert not saturated

    # -2^30 fits a word without a shift, +2^30 does not
    assert solver.normalize([-(1 << 30)] + [0] * 26)[1] == 0
    assert solver.normalize([1 << 30] + [0] * 26)[1] == 1

    # a large phase offset on a low-contrast frame gives a right-hand side above the diagonals
    width, height = 640, 480
    reference, moving = synth_frames.pair("low_contrast", width, height,
                                          synth_frames.pose_registers(ph=240.0), seed=5)
    result = hsinchu.run(small_cfg(width, height, 1), [reference], [moving])
    sums = result["sums_per_pass"][0]
    diagonal = [sums[index] for index in (0, 6, 11, 15, 18, 20)]
    diagonal_shift = max(0, max(abs(value) for value in diagonal).bit_length() - 30)
    print("shift", result["norm_shift"], "from diagonals alone", diagonal_shift)
    assert result["norm_shift"] > diagonal_shift
    assert all(-(1 << 30) <= word < (1 << 30) for word in result["words_per_pass"][0])


def test_window_rule_counts_outside():
    width, height, k = 40, 48, 8
    reference = synth_frames.scene("textured", width, height, seed=6)
    for shift_rows in (0.0, 7.5, 8.0, 8.5, -23.0, -23.5):
        pose = synth_frames.pose_registers(sy=shift_rows)
        result = hsinchu.run(small_cfg(width, height, 1, k=k, pose_init=pose), [reference],
                             [reference])

        # count by the frame and window rules from the row start alone
        expected = 0
        for y in range(height):
            row = int(np.floor(y + shift_rows))
            below = row + (shift_rows != np.floor(shift_rows))
            inside = 0 <= row and below <= height - 1 and y - (31 - k) <= row and below <= y + k
            expected += 0 if inside else width
        print("sy", shift_rows, "outside", result["outside"], "expected", expected)
        assert result["outside"] == expected


def test_coefficient_beat_fields():
    width, height = 40, 12
    pose = synth_frames.pose_registers(sx=2.0, sy=-1.0, rz=0.002)
    reference = synth_frames.scene("textured", width, height, seed=2)
    result = hsinchu.run(small_cfg(width, height, 1, pose_init=pose), [reference], [reference])
    for y, beat in enumerate(result["coef_beats"]):
        assert (beat >> 116) & 0x1FF == y
        assert (beat >> 125) & 1 == (y == height - 1)
        assert (beat >> 58) & ((1 << 29) - 1) == 1 << 18
        assert beat >> 127 == 0
    print("beats", len(result["coef_beats"]), "first", hex(result["coef_beats"][0]))


def test_faint_texture_skips_whole_update():
    # Gradients of one or two units round every rotation entry to zero, so D_0 is zero.
    # The whole update is skipped although both shifts are determined, a known limitation.
    width, height, iterations = 160, 120, 2
    reference, moving = synth_frames.pair("low_contrast", width, height,
                                          synth_frames.pose_registers(sx=0.6, sy=-0.4), seed=5)
    reference = 2048 + (reference - 2048) // 4
    moving = 2048 + (moving - 2048) // 4
    result = hsinchu.run(small_cfg(width, height, iterations), [reference] * iterations,
                         [moving] * iterations)
    sums = result["sums_per_pass"][0]
    print("diagonal", [sums[index] for index in (0, 6, 11, 15, 18, 20)])
    assert sums[0] == 0
    assert sums[15] > 0 and sums[18] > 0
    assert result["skipped"] == iterations
