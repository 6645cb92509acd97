#!/usr/bin/env python3
# Solver unit test case generator

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.solver import PAIRS, normalize, solve, update_pose  # noqa: E402

LANES = 2
RECORD = 84
MASK40 = (1 << 40) - 1
MASK32 = (1 << 32) - 1
OUTPUT = os.path.join(ROOT, "tests", "cases", "solver", "cases.hex")


def lane_sums(jacobian, residual):
    # accumulators of each lane, pixels split alternately as the lanes take them
    lanes = []
    for lane in range(LANES):
        rows = jacobian[lane::LANES]
        errors = residual[lane::LANES]
        values = [int((rows[:, i] * rows[:, j]).sum()) for i, j in PAIRS]
        values += [int((rows[:, i] * errors).sum()) for i in range(6)]
        lanes.append(values)
    return lanes


def jacobian_set(random, count, spread, shift_true, noise=4.0):
    jacobian = np.clip(np.round(random.normal(0.0, 1.0, (count, 6)) * spread), -512, 511)
    jacobian = jacobian.astype(np.int64)
    jacobian[:, 5] = 64
    residual = -(jacobian @ np.asarray(shift_true, dtype=float)) + random.normal(0.0, noise, count)
    residual = np.clip(np.round(residual), -512, 511).astype(np.int64)
    return jacobian, residual


def build_cases():
    random = np.random.default_rng(20261223)
    cases = []
    default = dict(pivot=12, clamp_shift=0x40000, clamp_roll=0x10000, pose=[0] * 6)

    def add(name, lanes, **settings):
        case = dict(default)
        case.update(settings)
        case["name"] = name
        case["lanes"] = lanes
        cases.append(case)

    # zero sums
    add("zero", [[0] * 27 for _ in range(LANES)])

    # blank frame, only the phase column is nonzero
    jacobian = np.zeros((2000, 6), dtype=np.int64)
    jacobian[:, 5] = 64
    add("blank", lane_sums(jacobian, random.integers(-20, 20, 2000)))

    # diagonal texture, shift columns equal
    jacobian, residual = jacobian_set(random, 5000, [60, 60, 60, 120, 120, 0], [0.1, 0.2, 0.0, 0.5, 0.5, 0.2])
    jacobian[:, 4] = jacobian[:, 3]
    add("singular", lane_sums(jacobian, residual))

    # striped frame, almost no vertical gradient
    jacobian, residual = jacobian_set(random, 20000, [40, 40, 40, 200, 0, 0], [0.0, 0.1, 0.0, 0.8, 0.0, 0.3])
    jacobian[:, 4] = (random.random(20000) < 0.002).astype(np.int64)
    jacobian[:, 0] = 0
    add("striped", lane_sums(jacobian, residual))

    # high contrast at full Jacobian scale over a whole frame
    count = 307200
    jacobian = random.choice([-512, -500, 480, 511], size=(count, 6)).astype(np.int64)
    jacobian[:, 5] = 64
    residual = random.choice([-512, 511, -300, 300], size=count).astype(np.int64)
    add("full_scale", lane_sums(jacobian, residual))

    # right-hand side much larger than the diagonals sets the shift
    count = 300000
    jacobian = random.integers(-15, 16, size=(count, 6)).astype(np.int64)
    jacobian[:, 5] = random.integers(1, 3, size=count)
    residual = np.where(jacobian[:, 3] >= 0, 511, -512).astype(np.int64)
    add("large_rhs", lane_sums(jacobian, residual))

    # low contrast, few pixels, no normalization shift
    jacobian, residual = jacobian_set(random, 300, [3, 3, 2, 6, 6, 0], [0.5, -0.5, 0.1, 1.0, -1.0, 0.5], 1.0)
    add("low_contrast", lane_sums(jacobian, residual))

    # ordinary iterations, some of them clamped
    for index in range(8):
        spread = random.uniform(20, 200, 6)
        truth = random.normal(0.0, 1.5 + index, 6)
        jacobian, residual = jacobian_set(random, int(random.integers(2000, 40000)), spread, truth)
        pose = [int(value) for value in random.integers(-(1 << 24), 1 << 24, 6)]
        add("typical%d" % index, lane_sums(jacobian, residual), pose=pose,
            clamp_shift=int(random.choice([0x40000, 0x8000, 0x7FFFFFFF])),
            clamp_roll=int(random.choice([0x10000, 0x100, 0xFFFFFFFF])))

    # pose registers saturate instead of wrapping
    jacobian, residual = jacobian_set(random, 8000, [80, 80, 80, 150, 150, 0], [2.0, -2.0, 1.0, 3.0, -3.0, 2.0])
    add("pose_saturate", lane_sums(jacobian, residual), clamp_shift=0x7FFFFFFF, clamp_roll=0x7FFFFFFF,
        pose=[0x7FFFFFF0, -0x7FFFFFF0, 0x7FFFFFFF, -0x80000000, 0x7FFF0000, -0x7FFF0000])

    # negative diagonal entry
    lanes = lane_sums(*jacobian_set(random, 3000, [50, 50, 50, 100, 100, 0], [0.1] * 6))
    lanes[0][0] = -(1 << 30)
    lanes[1][0] = 1000
    add("negative_pivot", lanes)

    # badly scaled columns, L leaves its format
    jacobian, residual = jacobian_set(random, 10000, [1, 1, 1, 300, 300, 0], [0.1] * 6)
    jacobian[:, 0] = (random.random(10000) < 0.01).astype(np.int64)
    jacobian[:, 1] = jacobian[:, 3] // 2 + jacobian[:, 0]
    add("ill_scaled", lane_sums(jacobian, residual), pivot=31)

    # L overflows its format, a valid positive pivot follows
    sums = [0] * 27
    diagonal = {0: 100, 1: 1700000000 // 100, 2: 1000000, 3: 1000000, 4: 1000000, 5: 1000000}
    for (i, j), index in zip(PAIRS, range(21)):
        if i == j:
            sums[index] = diagonal[i]
    sums[1] = 40000
    sums[2 * 0 + 21] = 5000
    sums[22] = -7000
    diagonal[1] = 40000 * 40000 // 100 + 1000000
    sums[6] = diagonal[1]
    add("l_overflow", [sums, [0] * 27], pivot=31)

    # L overflows in a scale on the other multiply-add unit
    sums = [0] * 27
    for (i, j), index in zip(PAIRS, range(21)):
        if i == j:
            sums[index] = 1000000
    sums[0] = 100
    sums[2] = 40000
    sums[11] = 40000 * 40000 // 100 + 1000000
    sums[21:27] = [300, -7000, 5000, 1000, 0, -20]
    add("l_overflow_row2", [sums, [0] * 27], pivot=31)

    # every component clamped, both signs
    for name, sign in (("clamp_positive", 1.0), ("clamp_negative", -1.0)):
        jacobian, residual = jacobian_set(random, 6000, [90, 80, 70, 150, 140, 0],
                                          [sign * value for value in (3.0, 2.5, 2.0, 4.0, 3.5, 3.0)], 1.0)
        add(name, lane_sums(jacobian, residual), clamp_shift=0x100, clamp_roll=0x80)

    # pivots equal to their threshold are kept
    sums = [0] * 27
    for (i, j), index in zip(PAIRS, range(21)):
        if i == j:
            sums[index] = 3000000 + 1000 * i
    sums[21:27] = [4000, -9000, 200, 123456, -654321, 77]
    add("pivot_boundary", [sums, [0] * 27], pivot=0)

    # strict pivot rule
    jacobian, residual = jacobian_set(random, 6000, [80, 70, 60, 150, 140, 0], [0.2] * 6)
    add("pivot_shift_zero", lane_sums(jacobian, residual), pivot=0)
    return cases


def record(case):
    lanes = case["lanes"]
    sums = [sum(lane[k] for lane in lanes) for k in range(27)]
    words, shift, saturated = normalize(sums)
    result = solve(words, case["pivot"], case["clamp_shift"], case["clamp_roll"])
    pose = update_pose(case["pose"], result)
    values = [0]
    for lane in lanes:
        for value in lane:
            if not -(1 << 39) <= value < (1 << 39):
                raise ValueError("accumulator out of range in " + case["name"])
            values.append(value & MASK40)
    # the testbench also feeds the lane sum to a one-lane reduction
    for k in range(27):
        if not -(1 << 39) <= sums[k] < (1 << 39):
            raise ValueError("lane sum out of the one-lane range in " + case["name"])
    values += [case["pivot"], case["clamp_shift"] & MASK32, case["clamp_roll"] & MASK32]
    values += [value & MASK32 for value in case["pose"]]
    values += [value & MASK32 for value in pose]
    values += [value & MASK32 for value in result["raw"]]
    values += [value & MASK32 for value in result["d"]]
    flags = int(result["skipped"]) | int(result["clamped"]) << 1 | int(saturated) << 2 | shift << 8
    values += [flags, result["cycles"]]
    assert len(values) == RECORD
    summary = "%-16s shift %2d skipped %d overflow %d clamped %d" % (
        case["name"], shift, result["skipped"], result["overflow"], result["clamped"])
    return values, summary


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
    cases = build_cases()
    lines = ["// generated by tests/unit/gen_solver_cases.py, do not edit",
             "%016x" % len(cases)]
    for number, case in enumerate(cases):
        values, summary = record(case)
        values[0] = number
        print("case %2d %s" % (number, summary))
        lines.append("// case %d %s" % (number, case["name"]))
        lines += ["%016x" % value for value in values]
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d cases to %s" % (len(cases), output))


if __name__ == "__main__":
    main()
