#!/usr/bin/env python3
"""Reference level tracks for the engine testbench"""

import argparse
import os
import random
import sys


def rnd(a, n):
    return (a + (1 << (n - 1))) >> n


def trunc_div(a, b):
    q = abs(a) // abs(b)
    return q if (a >= 0) == (b >= 0) else -q


def mirror(a, n):
    if a < 0:
        a = -a
    elif a >= n:
        a = 2 * n - 2 - a
    return min(max(a, 0), n - 1)


RECIP = [rnd((1 << 18) // (256 + i), 1) for i in range(256)]


def huber(n, k):
    s = n.bit_length() - 1
    m = n << (15 - s)
    idx = (m >> 7) & 255
    t = k * RECIP[idx]
    w = t >> (s - 6) if s >= 6 else t << (6 - s)
    return min(w, 32767)


def residual_code(energy):
    exponent = max(0, energy.bit_length() - 11)
    return exponent << 11 | energy >> exponent


def solve(sums, prologue, min_eig):
    gxx, gxy, gyy, bx, by = sums
    peak = max(gxx, gyy)
    s = max(0, peak.bit_length() - 17)
    a, b, c = gxx >> s, gxy >> s, gyy >> s
    bxs = min(max(bx >> s, -(1 << 24)), (1 << 24) - 1)
    bys = min(max(by >> s, -(1 << 24)), (1 << 24) - 1)
    if prologue:
        t = (min_eig << 8) >> s
        ok = a >= t and c >= t and (a - t) * (c - t) >= b * b
        return (0 if ok else 1), 0, 0
    det = a * c - b * b
    if det <= 0:
        return 2, 0, 0
    nx = c * bxs - b * bys
    ny = a * bys - b * bxs

    def sat(q):
        return max(min(q, 2047), -2047)

    return 0, -sat(trunc_div(32 * nx, det)), -sat(trunc_div(32 * ny, det))


def level_track(level, wl, hl, px, py, vx, vy, k, min_eig, iter_max, eps, prev, nxt):
    """Return the pass lines and the result line of one level track.

    A pass line ends with the residual sum E of the pass, and the result line
    with the count of iteration passes and the code of the last one's E."""
    passes = []
    ix, iy, fx, fy = px >> 5, py >> 5, px & 31, py & 31
    jx, jy = (px + vx) >> 5, (py + vy) >> 5

    def outside(cx, cy):
        return cx + 7 < 0 or cx - 7 >= wl or cy + 7 < 0 or cy - 7 >= hl

    if outside(ix, iy) or outside(jx, jy):
        return passes, (3, vx, vy, 0, 0, 0)

    def P(y, x):
        return prev[(y - (iy - 8)) * 18 + (x - (ix - 8))]

    def N(y, x):
        return nxt[(y - (jy - 11)) * 24 + (x - (jx - 11))]

    def grad(y, x):
        if not (0 <= x < wl and 0 <= y < hl):
            return 0, 0
        gx = (3 * (P(y - 1, x + 1) - P(y - 1, x - 1)) + 10 * (P(y, x + 1) - P(y, x - 1))
              + 3 * (P(y + 1, x + 1) - P(y + 1, x - 1)))
        gy = (3 * (P(y + 1, x - 1) - P(y - 1, x - 1)) + 10 * (P(y + 1, x) - P(y - 1, x))
              + 3 * (P(y + 1, x + 1) - P(y - 1, x + 1)))
        return gx, gy

    w00, w01 = (32 - fx) * (32 - fy), fx * (32 - fy)
    w10, w11 = (32 - fx) * fy, fx * fy
    window = []
    gxx = gxy = gyy = 0
    for i in range(-7, 8):
        for j in range(-7, 8):
            y, x = iy + i, ix + j
            ii = rnd(w00 * P(y, x) + w01 * P(y, x + 1) + w10 * P(y + 1, x) + w11 * P(y + 1, x + 1), 6)
            g00, g01, g10, g11 = grad(y, x), grad(y, x + 1), grad(y + 1, x), grad(y + 1, x + 1)
            gix = rnd(w00 * g00[0] + w01 * g01[0] + w10 * g10[0] + w11 * g11[0], 11)
            giy = rnd(w00 * g00[1] + w01 * g01[1] + w10 * g10[1] + w11 * g11[1], 11)
            window.append((ii, gix, giy))
            gxx += gix * gix
            gxy += gix * giy
            gyy += giy * giy
    st, _, _ = solve((gxx, gxy, gyy, 0, 0), True, min_eig)
    passes.append((gxx, gxy, gyy, 0, 0, 2 if st else 0, 0, 0, 0))
    if st:
        return passes, (2, vx, vy, 1, 0, 0)

    count = 0
    while count < iter_max:
        gx, gy = (px + vx) & 31, (py + vy) & 31
        kx, ky = (px + vx) >> 5, (py + vy) >> 5
        u00, u01 = (32 - gx) * (32 - gy), gx * (32 - gy)
        u10, u11 = (32 - gx) * gy, gx * gy
        sums = [0, 0, 0, 0, 0]
        energy = 0
        n = 0
        for i in range(-7, 8):
            for j in range(-7, 8):
                y, x = ky + i, kx + j
                jj = rnd(u00 * N(y, x) + u01 * N(y, x + 1) + u10 * N(y + 1, x) + u11 * N(y + 1, x + 1), 6)
                ii, gix, giy = window[n]
                n += 1
                r = jj - ii
                if abs(r) <= k:
                    psi, w = r, 32768
                else:
                    psi, w = (k if r > 0 else -k), huber(abs(r), k)
                wx, wy = rnd(w * gix, 15), rnd(w * giy, 15)
                sums[0] += wx * gix
                sums[1] += wx * giy
                sums[2] += wy * giy
                sums[3] += psi * gix
                sums[4] += psi * giy
                # psi has the sign of r, so psi*r is |psi|*|r|
                energy += psi * r
        count += 1
        code = residual_code(energy)
        st, dx, dy = solve(sums, False, min_eig)
        if st:
            passes.append(tuple(sums) + (5, 0, 0, energy))
            return passes, (5, vx, vy, len(passes), count, code)
        vx += dx
        vy += dy
        mx, my = (px + vx) >> 5, (py + vy) >> 5
        if abs(mx - jx) > 4 or abs(my - jy) > 4:
            passes.append(tuple(sums) + (4, dx, dy, energy))
            return passes, (4, vx, vy, len(passes), count, code)
        passes.append(tuple(sums) + (0, dx, dy, energy))
        if dx * dx + dy * dy < eps * eps:
            break
    code = residual_code(energy) if count else 0
    return passes, (0, vx, vy, len(passes), count, code)


def scene(rng, wl, hl):
    """A smooth random image with a few bright blobs and a little noise."""
    blobs = [(rng.uniform(0, wl), rng.uniform(0, hl), rng.uniform(2, 9), rng.uniform(-1800, 1800))
             for _ in range(max(6, wl * hl // 300))]
    base = rng.randint(800, 2400)
    ramp = (rng.uniform(-6, 6), rng.uniform(-6, 6))

    def value(x, y):
        v = base + ramp[0] * x + ramp[1] * y
        for bx, by, r, a in blobs:
            d = ((x - bx) ** 2 + (y - by) ** 2) / (r * r)
            if d < 9:
                v += a * (1 - d / 9) ** 2
        return v

    return value


def patch(value, left, top, size, wl, hl, rng, noise):
    out = []
    for y in range(top, top + size):
        for x in range(left, left + size):
            v = value(mirror(x, wl), mirror(y, hl)) + rng.gauss(0, noise)
            out.append(min(max(int(v), 0), 4095))
    return out


def solver_cases(rng, count):
    """Sums for the solver alone: random systems and the saturation and rounding edges."""
    cases = []
    for n in range(count):
        a = rng.randint(33, (1 << 17) - 1)
        c = rng.randint(33, (1 << 17) - 1)
        edge = n % 8
        if edge == 0:
            # quotient exactly at, below and above the saturation point
            bx = rng.choice([64 * a - 1, 64 * a, 64 * a + 1, -64 * a, -64 * a + 1, -64 * a - 1])
            cases.append((0, rng.randint(0, 65535), a, 0, c, bx, rng.randint(-(1 << 20), 1 << 20)))
        elif edge == 1:
            # eigenvalue test at equality
            t = rng.randint(0, 255)
            b = rng.randint(0, 300)
            ca = t * 256 + rng.randint(1, 400)
            cases.append((1, t, ca, b, t * 256 + (b * b + (ca - t * 256) - 1) // (ca - t * 256), 0, 0))
        elif edge == 2:
            # singular and barely regular systems
            b = rng.randint(1, 300)
            cases.append((0, 64, b * b, b * rng.choice([1, -1]), 1 + rng.randint(0, 1), rng.randint(-1000, 1000),
                          rng.randint(-1000, 1000)))
        elif edge == 3:
            # right and left of the normalization step, with clamped right-hand sides
            peak = (1 << rng.randint(17, 39)) - rng.randint(0, 1)
            cases.append((0, 64, peak, rng.randint(-peak // 2, peak // 2), rng.randint(peak // 2, peak),
                          rng.choice([1, -1]) * rng.randint(0, 1 << 40), rng.choice([1, -1]) * rng.randint(0, 1 << 40)))
        else:
            gxx = rng.randint(0, 1 << rng.randint(10, 39))
            gyy = rng.randint(0, 1 << rng.randint(10, 39))
            limit = int((gxx * gyy) ** 0.5)
            cases.append((rng.randint(0, 1), rng.choice([0, 1, 64, 5000, 65535]), gxx,
                          rng.randint(-limit, limit), gyy, rng.randint(-(1 << 38), 1 << 38),
                          rng.randint(-(1 << 38), 1 << 38)))
    lines = []
    for prologue, min_eig, gxx, gxy, gyy, bx, by in cases:
        if prologue:
            bx = by = 0
        status, dx, dy = solve((gxx, gxy, gyy, bx, by), prologue, min_eig)
        lines.append("%d %d %d %d %d %d %d %d %d %d" % (prologue, min_eig, gxx, gxy, gyy, bx, by, status, dx, dy))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    fin = open(os.path.join(args.out, "engine_in.txt"), "w")
    fout = open(os.path.join(args.out, "engine_out.txt"), "w")
    statuses = {}
    group_left = 0
    groups = 0
    for n in range(args.count):
        # tracks of one group share the settings of a batch
        if group_left == 0:
            group_left = rng.randint(4, 24)
            width = rng.choice([64, 80, 320, 640, 1280])
            height = rng.choice([64, 100, 200, 800])
            huber_k = rng.choice([16, 64, 200, 1024, 4000, 65535])
            min_eig = rng.choice([0, 1, 64, 64, 500, 20000])
            iter_max = 0 if rng.random() < 0.1 else rng.randint(1, 8)
            eps = rng.randint(0, 15)
            # every third group runs each level to its iteration limit
            if groups % 3 == 1:
                eps = 0
                iter_max = max(iter_max, 1)
            groups += 1
        group_left -= 1
        level = rng.randint(0, 2)
        wl, hl = width >> level, height >> level
        kind = rng.random()
        if kind < 0.25:
            px = rng.randint(0, 9 * 32 - 1) if rng.random() < 0.5 else rng.randint((wl - 9) * 32, wl * 32 - 1)
            py = rng.randint(0, hl * 32 - 1)
        elif kind < 0.35:
            px = rng.randint(0, wl * 32 - 1)
            py = rng.randint(0, 9 * 32 - 1) if rng.random() < 0.5 else rng.randint((hl - 9) * 32, hl * 32 - 1)
        else:
            px = rng.randint(0, wl * 32 - 1)
            py = rng.randint(0, hl * 32 - 1)
        vx = rng.randint(-96, 96) if level < 2 else 0
        vy = rng.randint(-96, 96) if level < 2 else 0
        if rng.random() < 0.03:
            vx = rng.choice([-1, 1]) * rng.randint(wl * 32, wl * 32 + 900)
        shift = (rng.uniform(-3, 3), rng.uniform(-3, 3))
        if rng.random() < 0.08:
            # a level-0 point that moves out over the left edge
            level, wl, hl = 0, width, height
            px, py = rng.randint(0, 40), rng.randint(0, hl * 32 - 1)
            vx = vy = 0
            shift = (-2.5, 0.0)
        value = scene(rng, wl, hl)
        ix, iy = px >> 5, py >> 5
        jx, jy = (px + vx) >> 5, (py + vy) >> 5
        flat = rng.random() < 0.05
        noise = rng.choice([0, 3, 20])
        offset = n % 12 == 5 and iter_max > 0 and not flat
        bright = n % 12 == 11 and iter_max > 0 and not flat
        if flat:
            prev = [rng.randint(0, 4095)] * 324
        else:
            prev = patch(value, ix - 8, iy - 8, 18, wl, hl, rng, noise)
        moved = lambda x, y: value(x - shift[0], y - shift[1])
        nxt = patch(moved, jx - 11, jy - 11, 24, wl, hl, rng, noise)
        track_k = huber_k
        if offset:
            # the same texture 513 grey levels brighter gives |r| = 8208 everywhere,
            # just above K = 8192, where the Huber weight saturates at 32767
            vx = vy = 0
            jx, jy = ix, iy
            # sharp edges make |Ix| large enough for the last bit of w to show
            texture = [200 + 3200 * ((c >= 11) != (r >= 11)) for r in range(24) for c in range(24)]
            prev = [texture[(r + 3) * 24 + c + 3] for r in range(18) for c in range(18)]
            nxt = [v + 513 for v in texture]
            track_k = 8192
        if bright:
            # a dark texture seen 4000 grey levels brighter gives r = 64000 inside K,
            # so E of the first pass is 225 * 64000^2, a 40-bit sum with exponent 29
            vx = vy = 0
            jx, jy = ix, iy
            texture = [95 * ((c >= 11) != (r >= 11)) for r in range(24) for c in range(24)]
            prev = [texture[(r + 3) * 24 + c + 3] for r in range(18) for c in range(18)]
            nxt = [v + 4000 for v in texture]
            track_k = 65535
        passes, result = level_track(level, wl, hl, px, py, vx, vy, track_k, min_eig, iter_max, eps, prev, nxt)
        fin.write(" ".join(str(v) for v in [level, wl, hl, px, py, vx, vy, track_k, min_eig, iter_max, eps]
                           + prev + nxt) + "\n")
        for p, line in enumerate(passes):
            fout.write("P %d %s\n" % (p, " ".join(str(v) for v in line)))
        fout.write("R %s\n" % " ".join(str(v) for v in result))
        statuses[result[0]] = statuses.get(result[0], 0) + 1
        if (n + 1) % 50 == 0:
            print("engine_ref: %d of %d tracks" % (n + 1, args.count), flush=True)
    print("engine_ref: status counts %s" % dict(sorted(statuses.items())))
    with open(os.path.join(args.out, "solver.txt"), "w") as f:
        f.write("\n".join(solver_cases(rng, 800)) + "\n")
    print("engine_ref: 800 solver cases")


if __name__ == "__main__":
    sys.exit(main())
