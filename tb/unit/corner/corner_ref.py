"""Corner detector reference, written from the specification text."""

import numpy as np


def divide(numerator, denominator):
    # integer division truncated toward zero
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def region_bounds(width, height, roi):
    hpt = roi & 0x7F
    hpb = (roi >> 8) & 0x7F
    wpl = (roi >> 16) & 0x7F
    wpr = (roi >> 24) & 0x7F
    top = divide(height * hpt, 100)
    bottom = divide(height * (100 - hpb), 100)
    left = divide(width * wpl, 100)
    right = divide(width * (100 - wpr), 100)
    return top, bottom, left, right


def harris_response(image):
    """R for 2 <= x <= W-3, 2 <= y <= H-3, zero elsewhere, plus the defined mask."""
    pixels = np.asarray(image, dtype=np.int64)
    height, width = pixels.shape

    # Scharr gradients on 1..W-2 x 1..H-2
    ex = np.zeros_like(pixels)
    ey = np.zeros_like(pixels)
    p = pixels
    gx = (3 * (p[:-2, 2:] - p[:-2, :-2]) + 10 * (p[1:-1, 2:] - p[1:-1, :-2])
          + 3 * (p[2:, 2:] - p[2:, :-2]))
    gy = (3 * (p[2:, :-2] - p[:-2, :-2]) + 10 * (p[2:, 1:-1] - p[:-2, 1:-1])
          + 3 * (p[2:, 2:] - p[:-2, 2:]))
    ex[1:-1, 1:-1] = gx >> 5
    ey[1:-1, 1:-1] = gy >> 5

    # 3x3 tensor sums on 2..W-3 x 2..H-3
    def window_sum(values):
        total = np.zeros_like(values)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                total[2:-2, 2:-2] += values[2 + dy:height - 2 + dy, 2 + dx:width - 2 + dx]
        return total

    sxx = window_sum(ex * ex)
    sxy = window_sum(ex * ey)
    syy = window_sum(ey * ey)
    a = sxx >> 12
    b = sxy >> 12
    c = syy >> 12
    response = a * c - b * b - (((a + c) * (a + c)) >> 4)
    defined = np.zeros(pixels.shape, dtype=bool)
    defined[2:-2, 2:-2] = True
    response[~defined] = 0
    return response, defined


def candidates(image, roi, threshold):
    """Candidates of a frame in raster order as (x, y, R)."""
    pixels = np.asarray(image, dtype=np.int64)
    height, width = pixels.shape
    response, defined = harris_response(pixels)
    top, bottom, left, right = region_bounds(width, height, roi)
    found = []
    for y in range(3, height - 3):
        if y < top or y > bottom:
            continue
        for x in range(3, width - 3):
            if x < left or x > right:
                continue
            r = int(response[y, x])
            if r <= threshold:
                continue
            before = [response[y - 1, x - 1], response[y - 1, x], response[y - 1, x + 1], response[y, x - 1]]
            after = [response[y, x + 1], response[y + 1, x - 1], response[y + 1, x], response[y + 1, x + 1]]
            assert all(defined[y + dy, x + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
            if all(r > n for n in before) and all(r >= n for n in after):
                found.append((x, y, r))
    return found


def candidate_table(image, roi, threshold):
    """Entries {valid, x & 31, y & 31} of every cell, best then second, in cell order."""
    height, width = np.asarray(image).shape
    across = (width + 31) // 32
    down = (height + 31) // 32
    cells = [[None, None] for _ in range(across * down)]
    for x, y, r in candidates(image, roi, threshold):
        cell = cells[(y // 32) * across + x // 32]
        best, second = cell
        if best is None or r > best[2]:
            cell[0], cell[1] = (x, y, r), best
        elif second is None or r > second[2]:
            cell[1] = (x, y, r)
    entries = []
    for cell in cells:
        for entry in cell:
            if entry is None:
                entries.append(0)
            else:
                entries.append((1 << 10) | ((entry[0] & 31) << 5) | (entry[1] & 31))
    return entries
