# Warp and lane arithmetic model

import numpy as np

FRACTION_BITS = 18
COEF_BITS = 29
COORD_BITS = 17
PRODUCT_COUNT = 27

# upper triangle pairs in accumulator order
PAIRS = [(i, j) for i in range(6) for j in range(i, 6)]


def _int64(value):
    return np.asarray(value, dtype=np.int64)


def _plain(value):
    array = np.asarray(value)
    if array.ndim == 0:
        return int(array)
    return array


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(_int64(value), low, high)


def round_shift(value, shift):
    # round half up
    return (_int64(value) + (1 << (shift - 1))) >> shift


def t12(y, H):
    numerator = (2 * _int64(y) + 1 - H) * 2048
    quotient = np.abs(numerator) // H
    return _plain(np.sign(numerator) * quotient)


def row_params(pose, y, W, H):
    rx, ry, rz, sx, sy = (int(value) for value in pose[:5])
    y = _int64(y)
    t = _int64(t12(y, H))
    yc = y - H // 2
    th18 = (rz * t) >> 17
    u0 = (sx << 2) + ((ry * t) >> 10) - th18 * yc
    v0 = (y << 18) + (sy << 2) - ((rx * t) >> 10) - th18 * (W // 2)
    du = np.full_like(u0, 1 << FRACTION_BITS)
    return _plain(u0), _plain(v0), _plain(du), _plain(th18)


def source_coords(pose, y, W, H, x=None):
    # Q11.6 source coordinates as sent to the front end, saturated to 17 bits
    u0, v0, du, dv = row_params(pose, y, W, H)
    if x is None:
        x = np.arange(W, dtype=np.int64)
    x = _int64(x)
    u = u0 + (x << FRACTION_BITS)
    v = v0 + x * dv
    uq = saturate(u >> 12, COORD_BITS)
    vq = saturate(v >> 12, COORD_BITS)
    return _plain(uq), _plain(vq)


def coef_beat(pose, y, W, H, last, skipped):
    u0, v0, du, dv = row_params(pose, int(y), W, H)
    mask = (1 << COEF_BITS) - 1
    beat = int(saturate(u0, COEF_BITS)) & mask
    beat |= (int(saturate(v0, COEF_BITS)) & mask) << 29
    beat |= (int(saturate(du, COEF_BITS)) & mask) << 58
    beat |= (int(saturate(dv, COEF_BITS)) & mask) << 87
    beat |= (int(y) & 0x1FF) << 116
    beat |= (1 if last else 0) << 125
    beat |= (1 if skipped else 0) << 126
    return beat


def jacobian(gx, gy, x, y, W, H):
    gx = _int64(gx)
    gy = _int64(gy)
    t = _int64(t12(_int64(y), H))
    xc = _int64(x) - W // 2
    yc = _int64(y) - H // 2
    j0 = saturate(round_shift(-gy * t, 12), 10)
    j1 = saturate(round_shift(gx * t, 12), 10)
    j2 = saturate(round_shift(t * (gy * xc - gx * yc), 19), 10)
    j5 = np.full_like(gx + gy + t + xc, 64)
    shape = j5.shape
    return [np.broadcast_to(term, shape) for term in (j0, j1, j2, gx, gy, j5)]


def residual(ir, p00, p10, p01, p11, fu, fv, ph):
    fu = _int64(fu)
    fv = _int64(fv)
    sample = (_int64(p00) * (64 - fu) * (64 - fv) + _int64(p10) * fu * (64 - fv)
              + _int64(p01) * (64 - fu) * fv + _int64(p11) * fu * fv)
    difference = sample - (_int64(ir) << 12)
    total = difference + (int(ph) << 4)
    return saturate((total + (1 << 13)) >> 14, 10)


def weight_shift(r, t0, t1, t2):
    # shift 0, 1 or 2, or -1 for weight zero
    magnitude = np.abs(_int64(r))
    return np.where(magnitude < t0, 0,
                    np.where(magnitude < t1, 1,
                             np.where(magnitude < t2, 2, -1)))


def lane_terms(ir, gx, gy, p00, p10, p01, p11, fu, fv, inside, x, y, W, H,
               ph, t0, t1, t2):
    r = residual(ir, p00, p10, p01, p11, fu, fv, ph)
    jac = jacobian(gx, gy, x, y, W, H)
    shape = np.broadcast(r, jac[0], _int64(inside)).shape
    r = np.broadcast_to(r, shape)
    jac = [np.broadcast_to(term, shape) for term in jac]
    inside = np.broadcast_to(_int64(inside) != 0, shape)

    shift = weight_shift(r, t0, t1, t2)
    zero = (shift < 0) | ~inside
    shift = np.where(zero, 0, shift)

    products = np.empty((PRODUCT_COUNT,) + shape, dtype=np.int64)
    for k, (i, j) in enumerate(PAIRS):
        products[k] = jac[i] * jac[j]
    for i in range(6):
        products[21 + i] = jac[i] * r
    products = np.where(zero, 0, products >> shift)
    return products, ~inside


def lane_sums(*args, **kwargs):
    products, outside = lane_terms(*args, **kwargs)
    return [int(value) for value in products.reshape(PRODUCT_COUNT, -1).sum(axis=1)], int(outside.sum())
