#!/usr/bin/env python3
# Lane test case generator

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import datapath  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tests", "cases", "lane")
WIDTH = 640
HEIGHT = 480


def field(value, bits, offset):
    return (int(value) & ((1 << bits) - 1)) << offset


def pack_pixel(pixel):
    word = field(pixel["ir"], 12, 0)
    word |= field(pixel["gx"], 10, 12)
    word |= field(pixel["gy"], 10, 22)
    word |= field(pixel["p00"], 12, 32)
    word |= field(pixel["p10"], 12, 44)
    word |= field(pixel["p01"], 12, 56)
    word |= field(pixel["p11"], 12, 68)
    word |= field(pixel["fu"], 6, 80)
    word |= field(pixel["fv"], 6, 86)
    word |= field(pixel["inside"], 1, 92)
    word |= field(pixel["x"], 10, 93)
    word |= field(datapath.t12(int(pixel["y"]), HEIGHT), 13, 103)
    word |= field(int(pixel["y"]) - HEIGHT // 2, 10, 116)
    return word


def gradients(frame):
    # reference gradients, one-sided at the edges, round half up, saturate
    frame = frame.astype(np.int64)
    gx = np.empty_like(frame)
    gy = np.empty_like(frame)
    gx[:, 1:-1] = (frame[:, 2:] - frame[:, :-2] + 4) >> 3
    gx[:, 0] = (frame[:, 1] - frame[:, 0] + 2) >> 2
    gx[:, -1] = (frame[:, -1] - frame[:, -2] + 2) >> 2
    gy[1:-1, :] = (frame[2:, :] - frame[:-2, :] + 4) >> 3
    gy[0, :] = (frame[1, :] - frame[0, :] + 2) >> 2
    gy[-1, :] = (frame[-1, :] - frame[-2, :] + 2) >> 2
    return np.clip(gx, -512, 511), np.clip(gy, -512, 511)


def warped_pixels(reference, moving, pose, rows, rng):
    # footprints as the front end forms them, frame rule only
    gx, gy = gradients(reference)
    pixels = []
    for y in rows:
        uq, vq = datapath.source_coords(pose, y, WIDTH, HEIGHT)
        for x in range(WIDTH):
            iu, fu = int(uq[x]) >> 6, int(uq[x]) & 63
            iv, fv = int(vq[x]) >> 6, int(vq[x]) & 63
            inside_u = 0 <= iu <= WIDTH - 1 and (fu == 0 or iu + 1 <= WIDTH - 1)
            inside_v = 0 <= iv <= HEIGHT - 1 and (fv == 0 or iv + 1 <= HEIGHT - 1)
            inside = inside_u and inside_v
            if inside:
                p00 = moving[iv, iu]
                p10 = moving[iv, iu + 1] if fu else 0
                p01 = moving[iv + 1, iu] if fv else 0
                p11 = moving[iv + 1, iu + 1] if fu and fv else 0
            else:
                p00, p10, p01, p11 = rng.integers(0, 4096, 4)
            pixels.append(dict(ir=reference[y, x], gx=gx[y, x], gy=gy[y, x], p00=p00, p10=p10,
                               p01=p01, p11=p11, fu=fu, fv=fv, inside=int(inside), x=x, y=y))
    return pixels


def random_pixels(rng, count):
    pixels = []
    for _ in range(count):
        x = int(rng.integers(0, WIDTH))
        if rng.random() < 0.02:
            x = int(rng.integers(WIDTH, 1024))
        pixels.append(dict(ir=rng.integers(0, 4096), gx=rng.integers(-512, 512), gy=rng.integers(-512, 512),
                           p00=rng.integers(0, 4096), p10=rng.integers(0, 4096), p01=rng.integers(0, 4096),
                           p11=rng.integers(0, 4096), fu=rng.integers(0, 64), fv=rng.integers(0, 64),
                           inside=int(rng.random() < 0.9), x=x, y=int(rng.integers(0, HEIGHT))))
    return pixels


def saturated_pixels(rng, count):
    pixels = []
    for _ in range(count):
        pixels.append(dict(ir=4095 if rng.random() < 0.8 else 0, gx=int(rng.choice([-512, 511])),
                           gy=int(rng.choice([-512, 511])), p00=0, p10=0, p01=0, p11=0, fu=0, fv=0,
                           inside=1, x=int(rng.choice([0, WIDTH - 1])), y=int(rng.choice([0, HEIGHT - 1]))))
    return pixels


def threshold_pixels(rng):
    pixels = []
    for target in (0, 63, 64, 127, 128, 255, 256, 511, 512):
        for sign in (1, -1):
            residual = sign * target
            if residual == 512:
                residual = 511
            for _ in range(4):
                pixels.append(dict(ir=2048, gx=rng.integers(-512, 512), gy=rng.integers(-512, 512),
                                   p00=2048 + 4 * residual, p10=0, p01=0, p11=0, fu=0, fv=0, inside=1,
                                   x=int(rng.integers(0, WIDTH)), y=int(rng.integers(0, HEIGHT))))
    return pixels


def rounding_pixels(rng):
    # ties of every round half up, and entries just inside and outside saturation
    pixels = []
    columns = np.arange(-512, 512, dtype=np.int64)
    base = dict(ir=1000, p10=0, p01=0, p11=0, fu=0, fv=0, inside=1)

    rows = [y for y in range(HEIGHT) if datapath.t12(y, HEIGHT) % 4 == 0 and datapath.t12(y, HEIGHT) != 0]
    for y in rng.choice(rows, 12, replace=False):
        t = datapath.t12(int(y), HEIGHT)
        gy = rng.choice(columns[(-columns * t) % 4096 == 2048])
        gx = rng.choice(columns[(columns * t) % 4096 == 2048])
        pixels.append(dict(base, gx=gx, gy=gy, p00=1000 + 4 * int(rng.integers(-60, 60)),
                           x=int(rng.integers(0, WIDTH)), y=int(y)))

    grid_gx, grid_gy = np.meshgrid(columns, columns, indexing="ij")
    targets = [None, None, None, 511, 512, -512, -513]
    for target in targets:
        while True:
            y = int(rng.integers(0, HEIGHT))
            x = int(rng.integers(0, WIDTH))
            t = datapath.t12(y, HEIGHT)
            cross = t * (grid_gy * (x - WIDTH // 2) - grid_gx * (y - HEIGHT // 2))
            if target is None:
                hits = np.argwhere(cross % (1 << 19) == (1 << 18))
            else:
                hits = np.argwhere((cross + (1 << 18)) >> 19 == target)
            if len(hits):
                i, j = hits[int(rng.integers(0, len(hits)))]
                pixels.append(dict(base, gx=columns[i], gy=columns[j], p00=1000 + 4 * int(rng.integers(-60, 60)),
                                   x=x, y=y))
                break

    for difference in (2044, 2040, -2048, -2052, -2056, 0, 4, -4):
        amplitude = 1000 if difference > 0 else 3000
        pixels.append(dict(base, gx=rng.integers(-512, 512), gy=rng.integers(-512, 512), ir=amplitude,
                           p00=amplitude + difference, x=int(rng.integers(0, WIDTH)), y=int(rng.integers(0, HEIGHT))))
    return pixels


def expected(pixels, ph, t0, t1, t2):
    keep = [p for p in pixels if p["x"] < WIDTH]
    columns = {key: np.array([p[key] for p in keep], dtype=np.int64) for key in keep[0]}
    products, outside = datapath.lane_terms(
        columns["ir"], columns["gx"], columns["gy"], columns["p00"], columns["p10"], columns["p01"],
        columns["p11"], columns["fu"], columns["fv"], columns["inside"], columns["x"], columns["y"],
        WIDTH, HEIGHT, ph, t0, t1, t2)
    return [int(value) for value in products.sum(axis=1)], int(outside.sum())


def write_case(name, pixels, ph, t0, t1, t2):
    for pixel in pixels:
        for key, bits in (("ir", 12), ("p00", 12), ("p10", 12), ("p01", 12), ("p11", 12)):
            assert 0 <= pixel[key] < (1 << bits), (name, key, pixel[key])
        for key in ("gx", "gy"):
            assert -512 <= pixel[key] <= 511, (name, key, pixel[key])
    sums, outside = expected(pixels, ph, t0, t1, t2)
    words = [len(pixels)]
    words.append(field(WIDTH, 10, 0) | field(t0, 10, 10) | field(t1, 10, 20) | field(t2, 10, 30)
                 | field(ph, 32, 40))
    words += [value & ((1 << 40) - 1) for value in sums]
    words.append(outside)
    words += [pack_pixel(p) for p in pixels]
    path = os.path.join(OUT_DIR, name + ".hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/unit/gen_lane_cases.py, do not edit\n")
        for word in words:
            handle.write("%032x\n" % word)
    print("wrote %s: %d pixels, outside %d, sum0 %d" % (path, len(pixels), outside, sums[0]))


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    rng = np.random.default_rng(20261223)

    # Random fields over the whole range
    write_case("random", random_pixels(rng, 3000), int(rng.integers(-(1 << 20), 1 << 20)), 64, 128, 256)

    # Saturated entries of -512 at full weight
    write_case("saturated", saturated_pixels(rng, 600), -(1 << 20), 1023, 1023, 1023)

    # Residuals on both sides of every threshold
    write_case("threshold", threshold_pixels(rng), 0, 64, 128, 256)

    # Ties of the rounding, with the residual offset by half an LSB
    write_case("rounding", rounding_pixels(rng), 512, 1023, 1023, 1023)

    # Identity pose keeps the last column and row
    reference = rng.integers(0, 4096, (HEIGHT, WIDTH))
    moving = reference.copy()
    identity = [0, 0, 0, 0, 0, 0]
    write_case("edge", warped_pixels(reference, moving, identity, [0, 1, HEIGHT - 2, HEIGHT - 1], rng),
               0, 64, 128, 256)

    # Small roll where the 18-bit step moves the footprint at the row end
    roll = [1 << 12, -(1 << 12), 2048, 19661, -9830, 300]
    moving = np.roll(reference, 1, axis=1)
    write_case("roll", warped_pixels(reference, moving, roll, [0, 237, HEIGHT - 1], rng), roll[5], 64, 128, 256)


if __name__ == "__main__":
    main()
