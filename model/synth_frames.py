# Synthetic test scenes

import numpy as np

KINDS = ("textured", "striped", "blank", "high_contrast", "low_contrast")

PIXEL_MAX = 4095


def pose_registers(rx=0.0, ry=0.0, rz=0.0, sx=0.0, sy=0.0, ph=0.0):
    # pixels for rx, ry, sx, sy, radians for rz, 4-LSB amplitude units for ph
    return [int(round(rx * 65536)), int(round(ry * 65536)), int(round(rz * (1 << 23))),
            int(round(sx * 65536)), int(round(sy * 65536)), int(round(ph * 1024))]


def pose_values(registers):
    rx, ry, rz, sx, sy, ph = (float(value) for value in registers)
    return rx / 65536, ry / 65536, rz / (1 << 23), sx / 65536, sy / 65536, ph / 1024


def _waves(rng, count, shortest, longest):
    angles = rng.uniform(0.0, np.pi, count)
    wavelengths = rng.uniform(shortest, longest, count)
    phases = rng.uniform(0.0, 2 * np.pi, count)
    weights = rng.uniform(0.5, 1.0, count)
    return angles, wavelengths, phases, weights / weights.sum()


def scene_function(kind, width, height, seed=1):
    rng = np.random.default_rng(seed)

    if kind in ("textured", "low_contrast"):
        angles, wavelengths, phases, weights = _waves(rng, 16, 10.0, 48.0)
        swing = 1500.0 if kind == "textured" else 96.0

        def function(x, y):
            total = np.zeros(np.broadcast(x, y).shape)
            for angle, wavelength, phase, weight in zip(angles, wavelengths, phases, weights):
                along = x * np.cos(angle) + y * np.sin(angle)
                total += weight * np.sin(2 * np.pi * along / wavelength + phase)
            return 2048.0 + swing * 2.0 * total
        return function

    if kind == "striped":
        wavelength = rng.uniform(12.0, 24.0)
        phase = rng.uniform(0.0, 2 * np.pi)

        # vertical stripes give no row information, so the normal matrix is singular
        def function(x, y):
            return 2048.0 + 1500.0 * np.sin(2 * np.pi * x / wavelength + phase) + 0.0 * y
        return function

    if kind == "blank":
        level = float(rng.integers(500, 3500))

        def function(x, y):
            return np.full(np.broadcast(x, y).shape, level)
        return function

    if kind == "high_contrast":
        phase_x, phase_y = rng.integers(0, 8, 2) * np.pi / 4

        # edges of 8-pixel blocks cross at whole pixels, so their central differences reach full scale
        def function(x, y):
            across = np.clip(2.0 * np.sin(2 * np.pi * x / 8.0 + phase_x), -1.0, 1.0)
            down = np.clip(2.0 * np.sin(2 * np.pi * y / 8.0 + phase_y), -1.0, 1.0)
            return PIXEL_MAX / 2.0 * (1.0 + across * down)
        return function

    raise ValueError("unknown scene kind %r" % kind)


def _quantize(values):
    return np.clip(np.floor(values + 0.5), 0, PIXEL_MAX).astype(np.int64)


def _grid(width, height):
    rows, columns = np.mgrid[0:height, 0:width]
    return columns.astype(float), rows.astype(float)


def scene(kind, width, height, seed=1):
    function = scene_function(kind, width, height, seed)
    x, y = _grid(width, height)
    return _quantize(function(x, y))


def _readout(y, height):
    return (2.0 * y + 1.0 - height) / (2.0 * height)


def moving_frame(kind, width, height, pose, seed=1, noise=0.0):
    # sample the scene where the pose maps each moving pixel back to the reference
    function = scene_function(kind, width, height, seed)
    rx, ry, rz, sx, sy, ph = pose_values(pose)
    a, b = _grid(width, height)

    # invert the warp by fixed-point iteration, the warp is close to identity
    x = a.copy()
    y = b.copy()
    for _ in range(12):
        t = _readout(y, height)
        roll = rz * t
        x = a - (sx + ry * t - roll * (y - height // 2))
        y = b - (sy - rx * t + roll * (x - width // 2))

    values = function(x, y) - 4.0 * ph
    if noise > 0.0:
        rng = np.random.default_rng(seed + 7919)
        values = values + rng.normal(0.0, noise, values.shape)
    return _quantize(values)


def pair(kind, width, height, pose, seed=1, noise=0.0):
    return scene(kind, width, height, seed), moving_frame(kind, width, height, pose, seed, noise)
