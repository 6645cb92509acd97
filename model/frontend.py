"""Front-end reference model"""

import numpy as np

BAND_ROWS = 32
BAND_WORD_PIXELS = 10
STRIP_ROWS = 8
STRIP_WORD_RECORDS = 4
STRIP_MACROS = 5


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate10(value):
    return np.clip(value, -512, 511)


def difference(image, axis):
    """Central difference over 8, one-sided over 4 at both edges."""
    image = np.asarray(image, dtype=np.int64)
    result = np.empty_like(image)
    ahead = [slice(None)] * image.ndim
    behind = [slice(None)] * image.ndim
    body = [slice(None)] * image.ndim

    # inner samples
    ahead[axis] = slice(2, None)
    behind[axis] = slice(None, -2)
    body[axis] = slice(1, -1)
    result[tuple(body)] = round_shift(image[tuple(ahead)] - image[tuple(behind)], 3)

    # first and last samples
    first = [slice(None)] * image.ndim
    second = [slice(None)] * image.ndim
    first[axis] = 0
    second[axis] = 1
    result[tuple(first)] = round_shift(image[tuple(second)] - image[tuple(first)], 2)
    last = [slice(None)] * image.ndim
    before = [slice(None)] * image.ndim
    last[axis] = -1
    before[axis] = -2
    result[tuple(last)] = round_shift(image[tuple(last)] - image[tuple(before)], 2)

    return saturate10(result)


def gradients(frame):
    """Reference gradients (gx, gy) in units of 4 amplitude LSB per pixel."""
    frame = np.asarray(frame, dtype=np.int64)
    return difference(frame, 1), difference(frame, 0)


def band_address(m, w):
    """Macro and address of word w of running moving row m."""
    macro = 2 * (m % 4) + (w % 2)
    address = ((m // 4) % 8) * 32 + (w // 2)
    return macro, address


def strip_address(r, w):
    """Macro and address of word w of running reference row r."""
    slot = r % STRIP_ROWS
    macro = (w + slot % 4) % STRIP_MACROS
    address = slot * 32 + w // STRIP_MACROS
    return macro, address


def clamp_lookahead(k):
    return min(max(int(k), 1), 16)


def in_window(iv, fv, y, k):
    """Footprint rows iv and, for a nonzero fraction, iv + 1 lie in [y - (31 - K), y + K]."""
    k = clamp_lookahead(k)
    iv = np.asarray(iv, dtype=np.int64)
    top = iv + (np.asarray(fv) != 0)
    return (iv >= y - (BAND_ROWS - 1 - k)) & (top <= y + k)


def in_frame(iu, fu, iv, fv, width, height):
    iu = np.asarray(iu, dtype=np.int64)
    iv = np.asarray(iv, dtype=np.int64)
    right = iu + (np.asarray(fu) != 0)
    bottom = iv + (np.asarray(fv) != 0)
    return (iu >= 0) & (right <= width - 1) & (iv >= 0) & (bottom <= height - 1)


def footprint(moving, u, v, x, y, k):
    """Pixels, fractions and inside flag for Q10.6 source points (u, v) of reference pixels (x, y).

    Pixels of an outside footprint and neighbours behind a zero fraction read as 0.
    A reference column x beyond the row also gives an outside footprint.
    """
    moving = np.asarray(moving, dtype=np.int64)
    height, width = moving.shape
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    iu = u >> 6
    fu = u & 63
    iv = v >> 6
    fv = v & 63
    inside = in_frame(iu, fu, iv, fv, width, height) & in_window(iv, fv, y, k) & (x < width)

    column0 = np.where(inside, iu, 0)
    row0 = np.where(inside, iv, 0)
    column1 = np.where(inside & (fu != 0), iu + 1, column0)
    row1 = np.where(inside & (fv != 0), iv + 1, row0)
    p00 = np.where(inside, moving[row0, column0], 0)
    p10 = np.where(inside & (fu != 0), moving[row0, column1], 0)
    p01 = np.where(inside & (fv != 0), moving[row1, column0], 0)
    p11 = np.where(inside & (fu != 0) & (fv != 0), moving[row1, column1], 0)
    return p00, p10, p01, p11, fu, fv, inside.astype(np.int64)
