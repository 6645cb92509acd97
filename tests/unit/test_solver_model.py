# Solver model checks

import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model.solver import PAIRS, normalize, reciprocal, reciprocal_digits, solve, update_pose  # noqa: E402


def test_reciprocal_digits_match_division():
    generator = random.Random(7)
    mantissas = [1 << 30, (1 << 30) + 1, (1 << 31) - 1]
    mantissas += [generator.randrange(1 << 30, 1 << 31) for _ in range(2000)]
    for mantissa in mantissas:
        assert reciprocal_digits(mantissa) == (1 << 53) // mantissa


def test_reciprocal_range():
    for pivot in (1, 2, 3, 1000, (1 << 30) - 1, 1 << 30, (1 << 31) - 1, 0, -5):
        value, leading = reciprocal(pivot)
        assert (1 << 22) <= value <= (1 << 23)
        assert 1 <= leading <= 31


def test_normalize_shift_is_smallest():
    generator = random.Random(11)
    for _ in range(500):
        bits = generator.randrange(1, 42)
        sums = [generator.randrange(-(1 << bits), 1 << bits) for _ in range(27)]
        sums = [max(-(1 << 41), min((1 << 41) - 1, value)) for value in sums]
        words, shift, saturated = normalize(sums)
        assert not saturated
        assert all(-(1 << 30) <= word < (1 << 30) for word in words)
        if shift:
            assert any(not -(1 << 30) <= value >> (shift - 1) < (1 << 30) for value in sums)


def test_solution_matches_floating_point():
    generator = np.random.default_rng(3)
    worst = 0.0
    for _ in range(100):
        count = int(generator.integers(500, 200000))
        scale = generator.uniform(0.1, 1.0, 6)
        jacobian = np.clip(np.round(generator.normal(0.0, 150.0, (count, 6)) * scale), -512, 511)
        jacobian = jacobian.astype(np.int64)
        jacobian[:, 5] = 64
        truth = generator.normal(0.0, 2.0, 6)
        residual = -(jacobian @ truth) + generator.normal(0.0, 5.0, count)
        residual = np.clip(np.round(residual), -512, 511).astype(np.int64)
        sums = [int((jacobian[:, i] * jacobian[:, j]).sum()) for i, j in PAIRS]
        sums += [int((jacobian[:, i] * residual).sum()) for i in range(6)]
        words, _, _ = normalize(sums)
        result = solve(words, 12, 0x7FFFFFFF, 0x7FFFFFFF)
        assert not result["skipped"]
        matrix = np.zeros((6, 6))
        for index, (i, j) in enumerate(PAIRS):
            matrix[i, j] = matrix[j, i] = sums[index]
        exact = np.linalg.solve(matrix, -np.array(sums[21:], dtype=float)) * 65536.0
        worst = max(worst, float(np.max(np.abs(np.array(result["raw"]) - exact))))
    print("largest error against floating point: %.2f LSB of Q15.16" % worst)
    assert worst < 4.0


def test_skip_keeps_pose():
    result = solve([0] * 27, 12, 0x40000, 0x10000)
    assert result["skipped"] and not result["clamped"]
    assert update_pose([5, -6, 7, 8, 9, 10], result) == [5, -6, 7, 8, 9, 10]


def test_pose_saturates():
    result = dict(skipped=False, delta=[10, -10, 0, 0, 0, 0])
    assert update_pose([0x7FFFFFFA, -0x7FFFFFFA, 1, 2, 3, 4], result)[:2] == [0x7FFFFFFF, -0x80000000]
