# Hsinchu-REG system model

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import datapath  # noqa: E402
import frontend  # noqa: E402
import solver  # noqa: E402

LANES = 2

DEFAULT_CFG = {
    "width": 640,
    "height": 480,
    "iterations": 9,
    "k": 16,
    "t0": 64,
    "t1": 128,
    "t2": 256,
    "pivot_shift": 12,
    "clamp_shift": 0x0004_0000,
    "clamp_roll": 0x0001_0000,
    "pose_init": [0, 0, 0, 0, 0, 0],
}

# Turnaround steps outside the solver, in clk cycles
LANE_DRAIN_CYCLES = 8
WARP_CYCLES = 14
FRONT_END_CYCLES = 9
# Register hand-offs between the units, from the row-warp unit's bench with stand-ins
HANDOFF_CYCLES = 3
ROW_GAP_CYCLES = 0

REGISTER_ADDRESS = {
    "CTRL": 0x000, "STATUS": 0x004, "FRAME": 0x008, "ITER": 0x00C,
    "WEIGHT": 0x010, "PIVOT": 0x014, "CLAMP_SHIFT": 0x018, "CLAMP_ROLL": 0x01C,
    "POSE_INIT0": 0x020, "POSE0": 0x040, "RESULT": 0x058, "OUTSIDE": 0x05C,
    "TURNAROUND": 0x060, "ROW_SPAN": 0x064,
}


def effective_cfg(cfg):
    merged = dict(DEFAULT_CFG)
    merged.update(cfg)
    merged["iterations"] = max(1, int(merged["iterations"]) & 0xF)
    merged["k"] = min(16, max(1, int(merged["k"]) & 0x1F))
    merged["pose_init"] = [to_signed32(value) for value in merged["pose_init"]]
    return merged


def to_signed32(value):
    value = int(value) & 0xFFFF_FFFF
    return value - (1 << 32) if value & 0x8000_0000 else value


def source_points(pose, width, height):
    # warp every reference pixel to its Q10.6 source point
    rows = np.arange(height, dtype=np.int64)
    columns = np.arange(width, dtype=np.int64)
    u0, v0, du, dv = datapath.row_params(pose, rows, width, height)
    u0 = np.asarray(u0, dtype=np.int64)[:, None]
    v0 = np.asarray(v0, dtype=np.int64)[:, None]
    du = np.asarray(du, dtype=np.int64)[:, None]
    dv = np.asarray(dv, dtype=np.int64)[:, None]
    u = u0 + columns[None, :] * du
    v = v0 + columns[None, :] * dv
    uq = datapath.saturate(u >> 12, datapath.COORD_BITS)
    vq = datapath.saturate(v >> 12, datapath.COORD_BITS)
    return uq, vq


def pass_sums(cfg, pose, reference, moving):
    width = cfg["width"]
    height = cfg["height"]
    reference = np.asarray(reference, dtype=np.int64)[:height, :width]
    moving = np.asarray(moving, dtype=np.int64)[:height, :width]

    gx, gy = frontend.gradients(reference)
    columns = np.arange(width, dtype=np.int64)[None, :]
    rows = np.arange(height, dtype=np.int64)[:, None]
    uq, vq = source_points(pose, width, height)
    p00, p10, p01, p11, fu, fv, inside = frontend.footprint(moving, uq, vq, columns, rows, cfg["k"])
    products, outside = datapath.lane_terms(
        reference, gx, gy, p00, p10, p01, p11, fu, fv, inside,
        columns, rows, width, height, int(pose[5]), cfg["t0"], cfg["t1"], cfg["t2"])
    sums = [int(value) for value in products.reshape(datapath.PRODUCT_COUNT, -1).sum(axis=1)]
    return sums, min(int(np.count_nonzero(outside)), 0xFFFF_FFFF)


def cycle_table(width=640, lanes=LANES):
    solve_cycles = solver.solve([0] * 27, 12, 0, 0)["cycles"]
    table = [
        ("Lane drain", LANE_DRAIN_CYCLES),
        ("Reduction, solve and pose update", solve_cycles),
        ("First row's warp and first group", WARP_CYCLES),
        ("Front end to lane stage 0", FRONT_END_CYCLES),
        ("Hand-offs between units", HANDOFF_CYCLES),
    ]
    table.append(("Turnaround", sum(cycles for _, cycles in table)))
    table.append(("Row, %d pixels at %d lanes" % (width, lanes), row_cycles(width, lanes)))
    return table


def row_cycles(width, lanes=LANES):
    return -(-width // lanes) + ROW_GAP_CYCLES


def turnaround_cycles(solve_cycles):
    return (LANE_DRAIN_CYCLES + int(solve_cycles) + WARP_CYCLES + FRONT_END_CYCLES
            + HANDOFF_CYCLES)


def run(cfg, ref_frames, mov_frames, lanes=LANES):
    cfg = effective_cfg(cfg)
    width = cfg["width"]
    height = cfg["height"]
    iterations = cfg["iterations"]
    if len(ref_frames) < iterations or len(mov_frames) < iterations:
        raise ValueError("a run of %d iterations needs %d frames on each stream" % (iterations, iterations))

    pose = list(cfg["pose_init"])
    result = {
        "pose_per_iter": [],
        "sums_per_pass": [],
        "words_per_pass": [],
        "shift_per_pass": [],
        "skipped_per_iter": [],
        "clamped_per_iter": [],
        "solve_cycles_per_iter": [],
        "skipped": 0,
        "clamped": 0,
        "saturated": False,
    }

    # passes with solve and update
    for index in range(iterations):
        sums, outside = pass_sums(cfg, pose, ref_frames[index], mov_frames[index])
        words, shift, saturated = solver.normalize(sums)
        solution = solver.solve(words, cfg["pivot_shift"], cfg["clamp_shift"], cfg["clamp_roll"])
        pose = [int(value) for value in solver.update_pose(pose, solution)]

        result["sums_per_pass"].append(sums)
        result["words_per_pass"].append([int(value) for value in words])
        result["shift_per_pass"].append(int(shift))
        result["skipped_per_iter"].append(bool(solution["skipped"]))
        result["clamped_per_iter"].append(bool(solution["clamped"]))
        result["solve_cycles_per_iter"].append(int(solution["cycles"]))
        result["pose_per_iter"].append(list(pose))
        result["skipped"] += int(bool(solution["skipped"]))
        result["clamped"] += int(bool(solution["clamped"]))
        result["saturated"] = result["saturated"] or bool(saturated)
        result["outside"] = outside
        result["norm_shift"] = int(shift)

    # coefficient sweep with the final pose
    last_skipped = result["skipped_per_iter"][-1]
    result["coef_beats"] = [
        datapath.coef_beat(pose, y, width, height, y == height - 1, last_skipped)
        for y in range(height)
    ]

    # cycle estimate
    turnarounds = [turnaround_cycles(cycles) for cycles in result["solve_cycles_per_iter"][:-1]]
    result["turnaround_cycles"] = max(turnarounds) if turnarounds else 0
    result["row_cycles"] = row_cycles(width, lanes)
    result["row_span"] = result["row_cycles"] * (height - 1)

    result["pose"] = pose
    result["iterations"] = iterations
    result["registers"] = result_registers(result)
    return result


def result_registers(result):
    registers = {}
    for index, value in enumerate(result["pose"]):
        registers["POSE%d" % index] = value & 0xFFFF_FFFF
    registers["RESULT"] = ((result["iterations"] & 0xF)
                           | (min(result["skipped"], 15) << 8)
                           | (min(result["clamped"], 15) << 16)
                           | (int(result["saturated"]) << 20)
                           | ((result["norm_shift"] & 0x1F) << 24))
    registers["OUTSIDE"] = result["outside"]
    return registers


def config_registers(cfg):
    cfg = dict(DEFAULT_CFG, **cfg)
    registers = {
        "FRAME": (cfg["width"] & 0x3FF) | ((cfg["height"] & 0x1FF) << 16),
        "ITER": (cfg["iterations"] & 0xF) | ((cfg["k"] & 0x1F) << 8),
        "WEIGHT": (cfg["t0"] & 0x3FF) | ((cfg["t1"] & 0x3FF) << 10) | ((cfg["t2"] & 0x3FF) << 20),
        "PIVOT": cfg["pivot_shift"] & 0x1F,
        "CLAMP_SHIFT": cfg["clamp_shift"] & 0xFFFF_FFFF,
        "CLAMP_ROLL": cfg["clamp_roll"] & 0xFFFF_FFFF,
    }
    for index, value in enumerate(cfg["pose_init"]):
        registers["POSE_INIT%d" % index] = int(value) & 0xFFFF_FFFF
    return registers


if __name__ == "__main__":
    for step, cycles in cycle_table():
        print("%-34s %5d" % (step, cycles))
