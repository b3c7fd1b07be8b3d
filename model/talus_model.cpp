// Tracker arithmetic
#include "talus_model.h"

#include <algorithm>
#include <cstdlib>

namespace talus {

static const int KERNEL[5] = {1, 4, 6, 4, 1};

int64_t rnd(int64_t a, int n) { return (a + (int64_t(1) << (n - 1))) >> n; }

int mirror(int a, int n) {
    int m = a;
    if (a < 0)
        m = -a;
    else if (a >= n)
        m = 2 * n - 2 - a;
    return int(clamp(m, 0, n - 1));
}

int64_t clamp(int64_t a, int64_t lo, int64_t hi) { return a < lo ? lo : (a > hi ? hi : a); }

int bit_length(int64_t a) {
    int n = 0;
    while (a > 0) {
        a >>= 1;
        n++;
    }
    return n;
}

int residual_code(int64_t residual) {
    int exponent = std::max(0, bit_length(residual) - 11);
    return (exponent << 11) | int(residual >> exponent);
}

int pyramid_pixel(const uint16_t* image, int w, int h, int y, int x) {
    int64_t sum = 0;
    for (int i = -2; i <= 2; i++) {
        int row = mirror(2 * y + i, h);
        for (int j = -2; j <= 2; j++) {
            int col = mirror(2 * x + j, w);
            sum += KERNEL[i + 2] * KERNEL[j + 2] * image[row * w + col];
        }
    }
    return int(rnd(sum, 8));
}

std::vector<uint16_t> pyramid_level(const std::vector<uint16_t>& image, int w, int h) {
    int w1 = w >> 1, h1 = h >> 1;
    std::vector<uint16_t> out(size_t(w1) * h1);
    for (int y = 0; y < h1; y++)
        for (int x = 0; x < w1; x++) out[y * w1 + x] = uint16_t(pyramid_pixel(image.data(), w, h, y, x));
    return out;
}

int row_words(int w) { return (w + 2) / 3; }

uint64_t pack_word(int left, int middle, int right) {
    return uint64_t(left & 0xFFF) | (uint64_t(middle & 0xFFF) << 12) | (uint64_t(right & 0xFFF) << 24);
}

int unpack_pixel(uint64_t word, int k) { return int((word >> (12 * k)) & 0xFFF); }

uint32_t sram_address(int buffer, int level, int y, int k) {
    static const uint32_t offset[LEVELS] = {0, 341600, 427200};
    static const uint32_t pitch[LEVELS] = {427, 214, 107};
    return uint32_t(buffer) * 0x80000u + offset[level] + uint32_t(y) * pitch[level] + uint32_t(k);
}

int scharr_gx(const int n[9]) { return 3 * (n[2] - n[0]) + 10 * (n[5] - n[3]) + 3 * (n[8] - n[6]); }

int scharr_gy(const int n[9]) { return 3 * (n[6] - n[0]) + 10 * (n[7] - n[1]) + 3 * (n[8] - n[2]); }

int detector_gradient(int raw) { return raw >> 5; }

int64_t harris_response(int64_t sxx, int64_t sxy, int64_t syy) {
    int64_t a = sxx >> 12, b = sxy >> 12, c = syy >> 12;
    return a * c - b * b - (((a + c) * (a + c)) >> 4);
}

void roi_bounds(int w, int h, int hpt, int hpb, int wpl, int wpr, int* ht, int* hb, int* wl, int* wr) {
    *ht = h * hpt / 100;
    *hb = h * (100 - hpb) / 100;
    *wl = w * wpl / 100;
    *wr = w * (100 - wpr) / 100;
}

bool roi_inside(int x, int y, int w, int h, int hpt, int hpb, int wpl, int wpr) {
    int ht, hb, wl, wr;
    roi_bounds(w, h, hpt, hpb, wpl, wpr, &ht, &hb, &wl, &wr);
    return !(y < ht || y > hb || x < wl || x > wr);
}

bool nms_keep(int64_t r, const int64_t before[4], const int64_t after[4]) {
    for (int k = 0; k < 4; k++)
        if (!(r > before[k]) || !(r >= after[k])) return false;
    return true;
}

bool candidate_position(int x, int y, int w, int h) { return x >= 3 && x <= w - 4 && y >= 3 && y <= h - 4; }

int cells_across(int w) { return (w + CELL_SIZE - 1) / CELL_SIZE; }

int cells_down(int h) { return (h + CELL_SIZE - 1) / CELL_SIZE; }

void cell_offer(Candidate cell[2], int x, int y, int64_t r) {
    Candidate entry;
    entry.valid = true;
    entry.x = x;
    entry.y = y;
    entry.r = r;
    if (!cell[0].valid || r > cell[0].r) {
        cell[1] = cell[0];
        cell[0] = entry;
    } else if (!cell[1].valid || r > cell[1].r) {
        cell[1] = entry;
    }
}

std::vector<int64_t> harris_map(const std::vector<uint16_t>& image, int w, int h) {
    // gradients on 1..W-2, 1..H-2
    std::vector<int> ex(size_t(w) * h, 0), ey(size_t(w) * h, 0);
    for (int y = 1; y <= h - 2; y++)
        for (int x = 1; x <= w - 2; x++) {
            int n[9];
            for (int i = 0; i < 3; i++)
                for (int j = 0; j < 3; j++) n[i * 3 + j] = image[(y - 1 + i) * w + x - 1 + j];
            ex[y * w + x] = detector_gradient(scharr_gx(n));
            ey[y * w + x] = detector_gradient(scharr_gy(n));
        }

    // tensor sums and response on 2..W-3, 2..H-3
    std::vector<int64_t> response(size_t(w) * h, 0);
    for (int y = 2; y <= h - 3; y++)
        for (int x = 2; x <= w - 3; x++) {
            int64_t sxx = 0, sxy = 0, syy = 0;
            for (int i = -1; i <= 1; i++)
                for (int j = -1; j <= 1; j++) {
                    int64_t gx = ex[(y + i) * w + x + j], gy = ey[(y + i) * w + x + j];
                    sxx += gx * gx;
                    sxy += gx * gy;
                    syy += gy * gy;
                }
            response[y * w + x] = harris_response(sxx, sxy, syy);
        }
    return response;
}

std::vector<Candidate> detect_corners(const std::vector<uint16_t>& image, const Settings& s) {
    int w = s.width, h = s.height;
    std::vector<int64_t> response = harris_map(image, w, h);
    int across = cells_across(w);
    std::vector<Candidate> table(size_t(across) * cells_down(h) * 2);

    for (int y = 3; y <= h - 4; y++)
        for (int x = 3; x <= w - 4; x++) {
            if (!roi_inside(x, y, w, h, s.hpt, s.hpb, s.wpl, s.wpr)) continue;
            int64_t r = response[y * w + x];
            if (r <= int64_t(s.harris_thresh)) continue;
            const int64_t before[4] = {response[(y - 1) * w + x - 1], response[(y - 1) * w + x],
                                       response[(y - 1) * w + x + 1], response[y * w + x - 1]};
            const int64_t after[4] = {response[y * w + x + 1], response[(y + 1) * w + x - 1],
                                      response[(y + 1) * w + x], response[(y + 1) * w + x + 1]};
            if (!nms_keep(r, before, after)) continue;
            int cell = (y / CELL_SIZE) * across + x / CELL_SIZE;
            cell_offer(&table[size_t(cell) * 2], x, y, r);
        }
    return table;
}

int recip_entry(int i) { return int(rnd((1 << 18) / (256 + i), 1)); }

int huber_weight(int n, int k) {
    int s = bit_length(n) - 1;
    int m = (n << (15 - s)) & 0xFFFF;
    int idx = (m >> 7) & 255;
    int64_t t = int64_t(k) * recip_entry(idx);
    int64_t w = s >= 6 ? (t >> (s - 6)) : (t << (6 - s));
    return int(std::min<int64_t>(w, 32767));
}

int bilinear_weight(int c, int fx, int fy) {
    switch (c) {
    case 0: return (32 - fx) * (32 - fy);
    case 1: return fx * (32 - fy);
    case 2: return (32 - fx) * fy;
    default: return fx * fy;
    }
}

int64_t bilinear_sum(int p00, int p01, int p10, int p11, int fx, int fy) {
    return int64_t(bilinear_weight(0, fx, fy)) * p00 + int64_t(bilinear_weight(1, fx, fy)) * p01 +
           int64_t(bilinear_weight(2, fx, fy)) * p10 + int64_t(bilinear_weight(3, fx, fy)) * p11;
}

int interp_pixel(int p00, int p01, int p10, int p11, int fx, int fy) {
    return int(rnd(bilinear_sum(p00, p01, p10, p11, fx, fy), 6));
}

int interp_gradient(int g00, int g01, int g10, int g11, int fx, int fy) {
    return int(rnd(bilinear_sum(g00, g01, g10, g11, fx, fy), 11));
}

void patch_gradient(const int* patch, int size, int row, int col, int x, int y, int w, int h, int* gx, int* gy) {
    if (x < 0 || x >= w || y < 0 || y >= h) {
        *gx = 0;
        *gy = 0;
        return;
    }
    int n[9];
    for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) n[i * 3 + j] = patch[(row - 1 + i) * size + col - 1 + j];
    *gx = scharr_gx(n);
    *gy = scharr_gy(n);
}

bool window_outside(int cx, int cy, int w, int h) {
    return cx + HALF_WINDOW < 0 || cx - HALF_WINDOW >= w || cy + HALF_WINDOW < 0 || cy - HALF_WINDOW >= h;
}

void prologue_accumulate(Sums& sums, int ix, int iy) {
    sums.gxx += int64_t(ix) * ix;
    sums.gxy += int64_t(ix) * iy;
    sums.gyy += int64_t(iy) * iy;
}

void iteration_accumulate(Sums& sums, int i_value, int ix, int iy, int j_value, int huber_k) {
    int r = j_value - i_value;
    int magnitude = std::abs(r);
    int psi = r;
    int w = 32768;
    if (magnitude > huber_k) {
        psi = r < 0 ? -huber_k : huber_k;
        w = huber_weight(magnitude, huber_k);
    }
    int64_t wx = rnd(int64_t(w) * ix, 15);
    int64_t wy = rnd(int64_t(w) * iy, 15);
    sums.gxx += wx * ix;
    sums.gxy += wx * iy;
    sums.gyy += wy * iy;
    sums.bx += int64_t(psi) * ix;
    sums.by += int64_t(psi) * iy;
    sums.residual += int64_t(std::abs(psi)) * magnitude;
}

Normalized normalize(int64_t gxx, int64_t gxy, int64_t gyy, int64_t bx, int64_t by) {
    Normalized n;
    int64_t m = std::max(gxx, gyy);
    n.shift = std::max(0, bit_length(m) - 17);
    n.a = gxx >> n.shift;
    n.b = gxy >> n.shift;
    n.c = gyy >> n.shift;
    n.bx = clamp(bx >> n.shift, -(int64_t(1) << 24), (int64_t(1) << 24) - 1);
    n.by = clamp(by >> n.shift, -(int64_t(1) << 24), (int64_t(1) << 24) - 1);
    return n;
}

bool eigen_test(int64_t gxx, int64_t gxy, int64_t gyy, int min_eig) {
    Normalized n = normalize(gxx, gxy, gyy, 0, 0);
    int64_t t = (int64_t(min_eig) << 8) >> n.shift;
    return n.a >= t && n.c >= t && (n.a - t) * (n.c - t) >= n.b * n.b;
}

int saturate_update(int64_t q) { return int(clamp(q, -2047, 2047)); }

int solve(int64_t gxx, int64_t gxy, int64_t gyy, int64_t bx, int64_t by, int* dx, int* dy) {
    Normalized n = normalize(gxx, gxy, gyy, bx, by);
    int64_t det = n.a * n.c - n.b * n.b;
    *dx = 0;
    *dy = 0;
    if (det <= 0) return STATUS_SINGULAR;
    int64_t nx = n.c * n.bx - n.b * n.by;
    int64_t ny = n.a * n.by - n.b * n.bx;
    *dx = -saturate_update((32 * nx) / det);
    *dy = -saturate_update((32 * ny) / det);
    return STATUS_TRACKED;
}

bool left_patch(int mx, int my, int jx, int jy) { return std::abs(mx - jx) > 4 || std::abs(my - jy) > 4; }

bool stop_rule(int dx, int dy, int stop_eps) { return dx * dx + dy * dy < stop_eps * stop_eps; }

LevelResult level_track(int w, int h, int px, int py, int vx, int vy, const TrackParams& params, const int* prev,
                        const int* next, std::vector<PassRecord>* passes) {
    LevelResult result;
    result.vx = vx;
    result.vy = vy;
    int ix = px >> 5, iy = py >> 5, fx = px & 31, fy = py & 31;
    int jx = (px + vx) >> 5, jy = (py + vy) >> 5;

    // reject windows wholly outside
    if (window_outside(ix, iy, w, h) || window_outside(jx, jy, w, h)) {
        result.status = STATUS_OUTSIDE;
        return result;
    }

    // gradients of the previous patch
    int gradx[PREV_SIZE * PREV_SIZE] = {}, grady[PREV_SIZE * PREV_SIZE] = {};
    for (int row = 1; row < PREV_SIZE - 1; row++)
        for (int col = 1; col < PREV_SIZE - 1; col++)
            patch_gradient(prev, PREV_SIZE, row, col, ix - 8 + col, iy - 8 + row, w, h, &gradx[row * PREV_SIZE + col],
                           &grady[row * PREV_SIZE + col]);

    // prologue pass
    const int count = (2 * HALF_WINDOW + 1) * (2 * HALF_WINDOW + 1);
    int value_i[count], value_ix[count], value_iy[count];
    Sums sums;
    int k = 0;
    for (int i = -HALF_WINDOW; i <= HALF_WINDOW; i++)
        for (int j = -HALF_WINDOW; j <= HALF_WINDOW; j++, k++) {
            int a = (i + 8) * PREV_SIZE + j + 8;
            int b = a + PREV_SIZE;
            value_i[k] = interp_pixel(prev[a], prev[a + 1], prev[b], prev[b + 1], fx, fy);
            value_ix[k] = interp_gradient(gradx[a], gradx[a + 1], gradx[b], gradx[b + 1], fx, fy);
            value_iy[k] = interp_gradient(grady[a], grady[a + 1], grady[b], grady[b + 1], fx, fy);
            prologue_accumulate(sums, value_ix[k], value_iy[k]);
        }
    PassRecord record;
    record.sums = sums;
    record.status = eigen_test(sums.gxx, sums.gxy, sums.gyy, params.min_eig) ? 0 : STATUS_LOW_EIGEN;
    if (passes) passes->push_back(record);
    result.passes = 1;
    if (record.status) {
        result.status = record.status;
        return result;
    }

    // iteration passes
    for (int pass = 1; pass <= params.iter_max; pass++) {
        int kx = (px + result.vx) >> 5, ky = (py + result.vy) >> 5;
        int gx = (px + result.vx) & 31, gy = (py + result.vy) & 31;
        Sums pass_sums;
        k = 0;
        for (int i = -HALF_WINDOW; i <= HALF_WINDOW; i++)
            for (int j = -HALF_WINDOW; j <= HALF_WINDOW; j++, k++) {
                int a = (ky + i - jy + 11) * NEXT_SIZE + kx + j - jx + 11;
                int b = a + NEXT_SIZE;
                int value_j = interp_pixel(next[a], next[a + 1], next[b], next[b + 1], gx, gy);
                iteration_accumulate(pass_sums, value_i[k], value_ix[k], value_iy[k], value_j, params.huber_k);
            }

        PassRecord step;
        step.pass = pass;
        step.sums = pass_sums;
        step.status = solve(pass_sums.gxx, pass_sums.gxy, pass_sums.gyy, pass_sums.bx, pass_sums.by, &step.dx, &step.dy);
        result.passes = pass + 1;
        result.iterations = pass;
        result.residual = pass_sums.residual;
        if (step.status == 0) {
            result.vx += step.dx;
            result.vy += step.dy;
            if (left_patch((px + result.vx) >> 5, (py + result.vy) >> 5, jx, jy)) step.status = STATUS_LEFT_PATCH;
        }
        if (passes) passes->push_back(step);
        if (step.status) {
            result.status = step.status;
            return result;
        }
        if (stop_rule(step.dx, step.dy, params.stop_eps)) break;
    }
    return result;
}

void fetch_patch(const std::vector<uint16_t>& image, int w, int h, int left, int top, int size, int* patch) {
    for (int row = 0; row < size; row++) {
        int y = mirror(top + row, h);
        for (int col = 0; col < size; col++) patch[row * size + col] = image[y * w + mirror(left + col, w)];
    }
}

Pyramid build_pyramid(const std::vector<uint16_t>& image, int w, int h) {
    Pyramid p;
    p.width = w;
    p.height = h;
    p.level[0] = image;
    p.level[1] = pyramid_level(p.level[0], w, h);
    p.level[2] = pyramid_level(p.level[1], w >> 1, h >> 1);
    return p;
}

int track(const Pyramid& prev, const Pyramid& next, int x, int y, const TrackParams& params, int* rx, int* ry,
          IterationCount* count, Fit* fit) {
    if (fit) *fit = Fit();
    int vx = 0, vy = 0;
    int prev_patch[PREV_SIZE * PREV_SIZE], next_patch[NEXT_SIZE * NEXT_SIZE];
    for (int level = LEVELS - 1; level >= 0; level--) {
        int w = prev.width >> level, h = prev.height >> level;
        int px = x >> level, py = y >> level;
        int ix = px >> 5, iy = py >> 5;
        int jx = (px + vx) >> 5, jy = (py + vy) >> 5;
        fetch_patch(prev.level[level], w, h, ix - 8, iy - 8, PREV_SIZE, prev_patch);
        fetch_patch(next.level[level], w, h, jx - 11, jy - 11, NEXT_SIZE, next_patch);
        LevelResult result = level_track(w, h, px, py, vx, vy, params, prev_patch, next_patch, nullptr);
        if (count && result.passes > 0) {
            count->levels++;
            count->passes += result.passes - 1;
            if (result.passes - 1 == params.iter_max) count->full_levels++;
        }
        if (result.status) return result.status;
        if (fit && level == 0) {
            fit->iterations = result.iterations;
            fit->residual = result.residual;
        }
        vx = result.vx;
        vy = result.vy;
        if (level > 0) {
            vx *= 2;
            vy *= 2;
        }
    }
    *rx = x + vx;
    *ry = y + vy;
    return STATUS_TRACKED;
}

bool position_inside(int x, int y, int w, int h) { return x >= 0 && x < 32 * w && y >= 0 && y < 32 * h; }

bool round_trip_fail(int ex, int ey, int rt_thresh) {
    return int64_t(ex) * ex + int64_t(ey) * ey > int64_t(rt_thresh) * rt_thresh;
}

int track_point(const Pyramid& prev, const Pyramid& next, int x, int y, const TrackParams& params, int* qx, int* qy,
                IterationCount* count, Fit* fit) {
    int status = track(prev, next, x, y, params, qx, qy, count, fit);
    if (status) return status;
    if (!position_inside(*qx, *qy, prev.width, prev.height)) return STATUS_OUTSIDE;
    int bx, by;
    status = track(next, prev, *qx, *qy, params, &bx, &by, count);
    if (status) return status;
    return round_trip_fail(bx - x, by - y, params.rt_thresh) ? STATUS_ROUND_TRIP : STATUS_TRACKED;
}

}  // namespace talus
