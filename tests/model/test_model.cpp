// Model unit tests
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "talus_model.h"

using namespace talus;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const char* group, const std::string& what, long long got, long long expected) {
    if (ok) {
        passed++;
        return;
    }
    failed++;
    std::printf("FAIL %s: %s: got %lld, expected %lld\n", group, what.c_str(), got, expected);
}

void check_equal(const char* group, const std::string& what, long long got, long long expected) {
    check(got == expected, group, what, got, expected);
}

void check_true(const char* group, const std::string& what, bool got, bool expected) {
    check(got == expected, group, what, got, expected);
}

void begin(const char* group) {
    std::printf("test %s\n", group);
}

// Mirror and rounding

void test_mirror() {
    begin("mirror");

    // Border E D C B left of A B C D E, as in section III.A of the optical-flow paper
    const int left[4] = {4, 3, 2, 1};
    for (int i = 0; i < 4; i++) check_equal("mirror", "index " + std::to_string(i - 4), mirror(i - 4, 10), left[i]);

    // Example of the specification, n = 5
    check_equal("mirror", "(-2, 5)", mirror(-2, 5), 2);
    check_equal("mirror", "(-1, 5)", mirror(-1, 5), 1);
    check_equal("mirror", "(5, 5)", mirror(5, 5), 3);
    check_equal("mirror", "(6, 5)", mirror(6, 5), 2);
    check_equal("mirror", "(0, 5)", mirror(0, 5), 0);
    check_equal("mirror", "(4, 5)", mirror(4, 5), 4);

    // Clamp after the reflection
    check_equal("mirror", "(-7, 5)", mirror(-7, 5), 4);
    check_equal("mirror", "(9, 5)", mirror(9, 5), 0);
}

void test_rnd() {
    begin("rnd");
    check_equal("rnd", "(5, 1)", rnd(5, 1), 3);
    check_equal("rnd", "(-1, 1)", rnd(-1, 1), 0);
    check_equal("rnd", "(-3, 1)", rnd(-3, 1), -1);
    check_equal("rnd", "(383, 8)", rnd(383, 8), 1);
    check_equal("rnd", "(384, 8)", rnd(384, 8), 2);
    check_equal("rnd", "(-384, 8)", rnd(-384, 8), -1);
    check_equal("rnd", "(-385, 8)", rnd(-385, 8), -2);
}

// Pyramid

void test_pyramid() {
    begin("pyramid");

    // Build an 8x8 image P(y, x) = a(x) + 8y, whose sums separate by axis
    const int a[8] = {0, 100, 200, 300, 400, 500, 600, 705};
    std::vector<uint16_t> image(64);
    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) image[y * 8 + x] = uint16_t(a[x] + 8 * y);

    // (0, 0): columns 2 1 0 1 2 give 1200, rows give 96, rnd(16 * 1296, 8) = 81
    check_equal("pyramid", "top-left (0, 0)", pyramid_pixel(image.data(), 8, 8, 0, 0), 81);
    // (0, 3): columns 4 5 6 7 6 give 9420, rnd(16 * 9516, 8) = 595
    check_equal("pyramid", "top-right (0, 3)", pyramid_pixel(image.data(), 8, 8, 0, 3), 595);
    // (3, 0): rows 4 5 6 7 6 give 752, rnd(16 * 1952, 8) = 122
    check_equal("pyramid", "bottom-left (3, 0)", pyramid_pixel(image.data(), 8, 8, 3, 0), 122);
    // (3, 3): rnd(16 * 10172, 8) = 636
    check_equal("pyramid", "bottom-right (3, 3)", pyramid_pixel(image.data(), 8, 8, 3, 3), 636);
    // (1, 1): interior, columns 0..4 give 3200, rows 0..4 give 256, rnd(16 * 3456, 8) = 216
    check_equal("pyramid", "interior (1, 1)", pyramid_pixel(image.data(), 8, 8, 1, 1), 216);

    std::vector<uint16_t> level = pyramid_level(image, 8, 8);
    check_equal("pyramid", "level size", (long long)level.size(), 16);
    if (level.size() == 16) check_equal("pyramid", "level (3, 3)", level[15], 636);

    // Packing and layout
    check_equal("pyramid", "row_words(64)", row_words(64), 22);
    check_equal("pyramid", "row_words(1280)", row_words(1280), 427);
    check_equal("pyramid", "pack_word(1, 2, 3)", (long long)pack_word(1, 2, 3), 0x003002001LL);
    check_equal("pyramid", "unpack_pixel k=2", unpack_pixel(0xABC123456ULL, 2), 0xABC);
    check_equal("pyramid", "sram_address(0, 0, 0, 0)", sram_address(0, 0, 0, 0), 0);
    check_equal("pyramid", "sram_address(1, 2, 3, 4)", sram_address(1, 2, 3, 4), 0x080000 + 427200 + 3 * 107 + 4);
    check_equal("pyramid", "sram_address(2, 1, 399, 213)", sram_address(2, 1, 399, 213),
                0x100000 + 341600 + 399 * 214 + 213);
}

// Gradients

void test_scharr() {
    begin("scharr");

    // Plain kernels on a raster-order neighbourhood
    const int ramp[9] = {0, 1, 2, 10, 11, 12, 20, 21, 22};
    check_equal("scharr", "gx of ramp", scharr_gx(ramp), 32);
    check_equal("scharr", "gy of ramp", scharr_gy(ramp), 320);
    check_equal("scharr", "detector_gradient(-33)", detector_gradient(-33), -2);
    check_equal("scharr", "detector_gradient(63)", detector_gradient(63), 1);

    // Fetch an 18x18 patch at the left and bottom edges of a 64x64 image of x*x + 3y
    const int w = 64, h = 64;
    std::vector<uint16_t> image(w * h);
    for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++) image[y * w + x] = uint16_t(x * x + 3 * y);
    const int left = -6, top = 52;
    int patch[18 * 18];
    fetch_patch(image, w, h, left, top, 18, patch);
    check_equal("scharr", "patch pixel at x = -1 is mirrored", patch[(60 - top) * 18 + (-1 - left)], 1 + 3 * 60);
    check_equal("scharr", "patch pixel at y = 65 is mirrored", patch[(65 - top) * 18 + (5 - left)], 25 + 3 * 61);

    int gx = 0, gy = 0;

    // Inside at x = 1, the mirrored pixels give gx = 16 * 4 and gy = 16 * 6
    patch_gradient(patch, 18, 60 - top, 1 - left, 1, 60, w, h, &gx, &gy);
    check_equal("scharr", "gx at x = 1", gx, 64);
    check_equal("scharr", "gy at x = 1", gy, 96);

    // On the edge column the reflection cancels gx but keeps gy
    patch_gradient(patch, 18, 60 - top, 0 - left, 0, 60, w, h, &gx, &gy);
    check_equal("scharr", "gx at x = 0", gx, 0);
    check_equal("scharr", "gy at x = 0", gy, 96);

    // Beyond the edge the constant border gives zero, not the mirrored 96
    patch_gradient(patch, 18, 60 - top, -1 - left, -1, 60, w, h, &gx, &gy);
    check_equal("scharr", "gx at x = -1", gx, 0);
    check_equal("scharr", "gy at x = -1", gy, 0);

    // Bottom edge row and the row beyond it
    patch_gradient(patch, 18, 63 - top, 1 - left, 1, 63, w, h, &gx, &gy);
    check_equal("scharr", "gx at y = 63", gx, 64);
    check_equal("scharr", "gy at y = 63", gy, 0);
    patch_gradient(patch, 18, 64 - top, 1 - left, 1, 64, w, h, &gx, &gy);
    check_equal("scharr", "gx at y = 64", gx, 0);
    check_equal("scharr", "gy at y = 64", gy, 0);
}

// Huber weight

void test_huber() {
    begin("huber");

    check_equal("huber", "RECIP[0]", recip_entry(0), 512);
    check_equal("huber", "RECIP[1]", recip_entry(1), 510);
    check_equal("huber", "RECIP[64]", recip_entry(64), 410);
    check_equal("huber", "RECIP[85]", recip_entry(85), 384);
    check_equal("huber", "RECIP[128]", recip_entry(128), 341);
    check_equal("huber", "RECIP[192]", recip_entry(192), 293);
    check_equal("huber", "RECIP[255]", recip_entry(255), 257);

    check_equal("huber", "huber(32, 16)", huber_weight(32, 16), 16384);
    check_equal("huber", "huber(48, 16)", huber_weight(48, 16), 10912);
    check_equal("huber", "huber(17, 16)", huber_weight(17, 16), 30848);
    check_equal("huber", "huber(2, 1)", huber_weight(2, 1), 16384);
    check_equal("huber", "huber(1024, 1000)", huber_weight(1024, 1000), 32000);
    check_equal("huber", "huber(257, 256)", huber_weight(257, 256), 32640);

    // The truncated mantissa overestimates K/n here, so the weight saturates
    check_equal("huber", "huber(32767, 32766)", huber_weight(32767, 32766), 32767);
}

// Window sums

void test_sums() {
    begin("sums");

    check_equal("sums", "w00 at (5, 7)", bilinear_weight(0, 5, 7), 675);
    check_equal("sums", "w01 at (5, 7)", bilinear_weight(1, 5, 7), 125);
    check_equal("sums", "w10 at (5, 7)", bilinear_weight(2, 5, 7), 189);
    check_equal("sums", "w11 at (5, 7)", bilinear_weight(3, 5, 7), 35);
    check_equal("sums", "interp_pixel", interp_pixel(100, 200, 300, 400, 5, 7), 2550);
    check_equal("sums", "interp_gradient", interp_gradient(1000, -3000, 7, 0, 5, 7), 147);

    // Residual inside K keeps full weight
    Sums inside;
    iteration_accumulate(inside, 100, 10, -4, 108, 16);
    check_equal("sums", "inside gxx", inside.gxx, 100);
    check_equal("sums", "inside gxy", inside.gxy, -40);
    check_equal("sums", "inside gyy", inside.gyy, 16);
    check_equal("sums", "inside bx", inside.bx, 80);
    check_equal("sums", "inside by", inside.by, -32);

    // Residual 48 above K = 16: psi = 16, w = 10912, wx = 33, wy = -17
    Sums above;
    iteration_accumulate(above, 0, 100, -50, 48, 16);
    check_equal("sums", "above gxx", above.gxx, 3300);
    check_equal("sums", "above gxy", above.gxy, -1650);
    check_equal("sums", "above gyy", above.gyy, 850);
    check_equal("sums", "above bx", above.bx, 1600);
    check_equal("sums", "above by", above.by, -800);

    // Residual -48 clips psi to -K
    Sums below;
    iteration_accumulate(below, 48, 100, -50, 0, 16);
    check_equal("sums", "below bx", below.bx, -1600);
    check_equal("sums", "below by", below.by, 800);

    Sums prologue;
    prologue_accumulate(prologue, 3, -5);
    prologue_accumulate(prologue, 2, 1);
    check_equal("sums", "prologue gxx", prologue.gxx, 13);
    check_equal("sums", "prologue gxy", prologue.gxy, -13);
    check_equal("sums", "prologue gyy", prologue.gyy, 26);
    check_equal("sums", "prologue bx", prologue.bx, 0);
}

// Solver

void test_solver() {
    begin("solver");
    int dx = 0, dy = 0, status = 0;

    status = solve(1000, 0, 1000, 500, -250, &dx, &dy);
    check_equal("solver", "diagonal status", status, 0);
    check_equal("solver", "diagonal dx", dx, -16);
    check_equal("solver", "diagonal dy", dy, 8);

    // det = 5, 32 * 1 / 5 and 32 * 2 / 5 truncate toward zero
    status = solve(3, 1, 2, 1, 1, &dx, &dy);
    check_equal("solver", "small status", status, 0);
    check_equal("solver", "small dx", dx, -6);
    check_equal("solver", "small dy", dy, -12);
    status = solve(3, 1, 2, -1, -1, &dx, &dy);
    check_equal("solver", "negative dx", dx, 6);
    check_equal("solver", "negative dy", dy, 12);

    // Gxx = 2^20 gives a shift of 4
    Normalized n = normalize(1 << 20, 1 << 18, 1 << 19, 1 << 22, -(1 << 21));
    check_equal("solver", "shift", n.shift, 4);
    check_equal("solver", "A", n.a, 65536);
    check_equal("solver", "B", n.b, 16384);
    check_equal("solver", "C", n.c, 32768);
    check_equal("solver", "bx'", n.bx, 262144);
    check_equal("solver", "by'", n.by, -131072);
    status = solve(1 << 20, 1 << 18, 1 << 19, 1 << 22, -(1 << 21), &dx, &dy);
    check_equal("solver", "shifted status", status, 0);
    check_equal("solver", "shifted dx", dx, -182);
    check_equal("solver", "shifted dy", dy, 219);

    // Clamp of bx and by to 25 bits
    n = normalize(5, 0, 5, int64_t(1) << 30, -(int64_t(1) << 30));
    check_equal("solver", "bx' clamp", n.bx, (1 << 24) - 1);
    check_equal("solver", "by' clamp", n.by, -(1 << 24));

    // Quotient saturation
    status = solve(1, 0, 1, 100, -100, &dx, &dy);
    check_equal("solver", "saturated status", status, 0);
    check_equal("solver", "saturated dx", dx, -2047);
    check_equal("solver", "saturated dy", dy, 2047);
    check_equal("solver", "saturate_update(-5000)", saturate_update(-5000), -2047);

    // det = 0 and det < 0
    check_equal("solver", "det = 0", solve(100, 100, 100, 1, 1, &dx, &dy), STATUS_SINGULAR);
    check_equal("solver", "det < 0", solve(1, 2, 1, 1, 1, &dx, &dy), STATUS_SINGULAR);

    // Stop and patch rules
    check_true("solver", "stop (1, 1) eps 2", stop_rule(1, 1, 2), true);
    check_true("solver", "stop (2, 0) eps 2", stop_rule(2, 0, 2), false);
    check_true("solver", "left patch by 4", left_patch(14, 10, 10, 10), false);
    check_true("solver", "left patch by 5", left_patch(15, 10, 10, 10), true);
    check_true("solver", "left patch by -5 in y", left_patch(10, 5, 10, 10), true);
}

void test_eigen() {
    begin("eigen");

    // MIN_EIG = 64 gives T = 16384 without a shift
    check_true("eigen", "A = C = T", eigen_test(16384, 0, 16384, 64), true);
    check_true("eigen", "A = T - 1", eigen_test(16383, 0, 16384, 64), false);
    check_true("eigen", "(A-T)(C-T) = B*B", eigen_test(20000, 3616, 20000, 64), true);
    check_true("eigen", "(A-T)(C-T) < B*B", eigen_test(20000, 3617, 20000, 64), false);
    check_true("eigen", "negative B", eigen_test(20000, -3616, 20000, 64), true);

    // Shift of 4 brings T down to the shifted sums
    check_true("eigen", "shifted, at T", eigen_test(1 << 20, 0, 1 << 20, 4096), true);
    check_true("eigen", "shifted, B = 1", eigen_test(1 << 20, 16, 1 << 20, 4096), false);
    check_true("eigen", "shifted, T above A", eigen_test(1 << 20, 0, 1 << 20, 4097), false);
}

// Detector

void test_detector() {
    begin("detector");

    check_equal("detector", "harris with negative b", harris_response(4096 * 100, -4096 * 10 - 1, 4096 * 50), 3473);

    // Row band of the thesis example, 720 rows, HPT = 70, HPB = 10
    int ht = 0, hb = 0, wl = 0, wr = 0;
    roi_bounds(1280, 720, 70, 10, 0, 0, &ht, &hb, &wl, &wr);
    check_equal("detector", "ht", ht, 504);
    check_equal("detector", "hb", hb, 648);
    check_equal("detector", "wl", wl, 0);
    check_equal("detector", "wr", wr, 1280);
    check_true("detector", "row 503 masked", roi_inside(600, 503, 1280, 720, 70, 10, 0, 0), false);
    check_true("detector", "row 504 inside", roi_inside(600, 504, 1280, 720, 70, 10, 0, 0), true);
    check_true("detector", "row 648 inside", roi_inside(600, 648, 1280, 720, 70, 10, 0, 0), true);
    check_true("detector", "row 649 masked", roi_inside(600, 649, 1280, 720, 70, 10, 0, 0), false);

    // Column band of the same form
    roi_bounds(1280, 720, 0, 0, 10, 20, &ht, &hb, &wl, &wr);
    check_equal("detector", "wl", wl, 128);
    check_equal("detector", "wr", wr, 1024);
    check_true("detector", "column 127 masked", roi_inside(127, 300, 1280, 720, 0, 0, 10, 20), false);
    check_true("detector", "column 128 inside", roi_inside(128, 300, 1280, 720, 0, 0, 10, 20), true);
    check_true("detector", "column 1024 inside", roi_inside(1024, 300, 1280, 720, 0, 0, 10, 20), true);
    check_true("detector", "column 1025 masked", roi_inside(1025, 300, 1280, 720, 0, 0, 10, 20), false);

    // Candidate border
    check_true("detector", "(3, 3) allowed", candidate_position(3, 3, 64, 64), true);
    check_true("detector", "(2, 3) excluded", candidate_position(2, 3, 64, 64), false);
    check_true("detector", "(60, 60) allowed", candidate_position(60, 60, 64, 64), true);
    check_true("detector", "(61, 60) excluded", candidate_position(61, 60, 64, 64), false);
    check_equal("detector", "cells across 1280", cells_across(1280), 40);
    check_equal("detector", "cells down 800", cells_down(800), 25);
    check_equal("detector", "cells down 100", cells_down(100), 4);

    // Non-maximum ties: strict against predecessors, not against followers
    const int64_t low[4] = {5, 5, 5, 5};
    int64_t tie_before[4] = {5, 9, 5, 5};
    int64_t tie_after[4] = {5, 9, 5, 5};
    int64_t higher_after[4] = {5, 10, 5, 5};
    check_true("detector", "above all", nms_keep(9, low, low), true);
    check_true("detector", "tie with predecessor", nms_keep(9, tie_before, low), false);
    check_true("detector", "tie with follower", nms_keep(9, low, tie_after), true);
    check_true("detector", "follower higher", nms_keep(9, low, higher_after), false);

    // Best two per cell, ties keep the earlier candidate
    Candidate cell[2];
    cell_offer(cell, 1, 1, 100);
    cell_offer(cell, 2, 1, 100);
    check_equal("detector", "tie goes to second x", cell[1].x, 2);
    cell_offer(cell, 3, 1, 100);
    check_equal("detector", "second tie rejected, best x", cell[0].x, 1);
    check_equal("detector", "second tie rejected, second x", cell[1].x, 2);
    cell_offer(cell, 4, 1, 150);
    check_equal("detector", "new best x", cell[0].x, 4);
    check_equal("detector", "old best becomes second", cell[1].x, 1);
    cell_offer(cell, 5, 1, 120);
    check_equal("detector", "second replaced x", cell[1].x, 5);
    check_equal("detector", "second replaced r", cell[1].r, 120);
    cell_offer(cell, 6, 1, 120);
    check_equal("detector", "tie with second rejected", cell[1].x, 5);
    check_true("detector", "both valid", cell[0].valid && cell[1].valid, true);
}

// Points

void test_round_trip() {
    begin("round trip");
    check_true("round trip", "error at threshold", round_trip_fail(32, 0, 32), false);
    check_true("round trip", "error above threshold", round_trip_fail(32, 1, 32), true);
    check_true("round trip", "last column inside", position_inside(32 * 64 - 1, 0, 64, 64), true);
    check_true("round trip", "column W outside", position_inside(32 * 64, 0, 64, 64), false);
    check_true("round trip", "negative outside", position_inside(-1, 5, 64, 64), false);
    check_true("round trip", "window at -7 touches", window_outside(-7, 10, 64, 64), false);
    check_true("round trip", "window at -8 outside", window_outside(-8, 10, 64, 64), true);
    check_true("round trip", "window at W+6 touches", window_outside(70, 10, 64, 64), false);
    check_true("round trip", "window at W+7 outside", window_outside(71, 10, 64, 64), true);
    check_true("round trip", "window below H", window_outside(10, 71, 64, 64), true);
}

Candidate make_candidate(int x, int y) {
    Candidate c;
    c.valid = true;
    c.x = x;
    c.y = y;
    return c;
}

void test_replacement() {
    begin("replacement");

    // 64x64 frame, four cells, cell c at table[2c] and table[2c+1]
    const int w = 64, h = 64;
    check_equal("replacement", "cell_of (40, 8)", cell_of(40 * 32, 8 * 32, w), 1);
    check_equal("replacement", "cell_of (5, 40)", cell_of(5 * 32, 40 * 32, w), 2);

    std::vector<Slot> slots(SLOTS);
    auto place = [&](std::vector<Slot>& set, int slot, int x, int y) {
        set[slot].live = true;
        set[slot].x = x * 32;
        set[slot].y = y * 32;
    };

    // Survivors: slot 1 in cell 0, slot 3 in cell 1, slots 6 and up in cell 3, so 0, 2, 4 and 5 are free
    place(slots, 1, 10, 10);
    place(slots, 3, 40, 8);
    for (int s = 6; s < SLOTS; s++) place(slots, s, 45, 45);

    std::vector<Candidate> table(8);
    table[0] = make_candidate(12, 12);  // cell 0 best, within 3 pixels of slot 1
    table[1] = make_candidate(12, 14);  // cell 0 second, 4 rows away
    table[2] = make_candidate(50, 20);  // cell 1 best, far from slot 3
    table[3] = make_candidate(52, 20);  // cell 1 second, cell already full
    table[4] = make_candidate(5, 40);   // cell 2 best, empty cell
    table[5] = make_candidate(20, 50);  // cell 2 second, far from the new kept point
    table[6] = make_candidate(60, 60);  // cell 3 best, cell has two survivors

    std::vector<int> seeded = replace_points(slots, table, w, h);
    const int expected_slots[4] = {0, 2, 4, 5};
    const int expected_x[4] = {50, 5, 12, 20};
    const int expected_y[4] = {20, 40, 14, 50};
    check_equal("replacement", "seed count", (long long)seeded.size(), 4);
    for (size_t i = 0; i < seeded.size() && i < 4; i++) {
        std::string which = "seed " + std::to_string(i);
        check_equal("replacement", which + " slot", seeded[i], expected_slots[i]);
        const Slot& s = slots[expected_slots[i]];
        check_true("replacement", which + " live", s.live, true);
        check_equal("replacement", which + " x", s.x, 32 * expected_x[i]);
        check_equal("replacement", which + " y", s.y, 32 * expected_y[i]);
    }

    // One free slot takes only the first accepted candidate
    std::vector<Slot> full(SLOTS);
    for (int s = 0; s < SLOTS; s++)
        if (s != 3) place(full, s, 60, 60);
    std::vector<Candidate> two(8);
    two[0] = make_candidate(10, 10);
    two[2] = make_candidate(50, 10);
    seeded = replace_points(full, two, w, h);
    check_equal("replacement", "one free slot, seed count", (long long)seeded.size(), 1);
    if (!seeded.empty()) {
        check_equal("replacement", "one free slot, slot", seeded[0], 3);
        check_equal("replacement", "one free slot, x", full[3].x, 320);
    }

    // Exactly 3 pixels on both axes is near, 4 on one axis is far
    std::vector<Slot> edge(SLOTS);
    place(edge, 0, 10, 10);
    place(edge, 1, 40, 10);
    std::vector<Candidate> distance(8);
    distance[0] = make_candidate(13, 7);
    distance[1] = make_candidate(7, 13);
    distance[2] = make_candidate(37, 14);
    seeded = replace_points(edge, distance, w, h);
    check_equal("replacement", "distance 3 rejected, 4 accepted", (long long)seeded.size(), 1);
    if (!seeded.empty()) {
        check_equal("replacement", "distance case slot", seeded[0], 2);
        check_equal("replacement", "distance case x", edge[2].x, 37 * 32);
    }
}

// Records

void test_records() {
    begin("records");

    Record r;
    r.slot = 383;
    r.status = STATUS_TIMED_OUT;
    r.seed = 1;
    r.prev_x = 0x1234;
    r.prev_y = 0x2BCD;
    r.new_x = 0xFEDC;
    r.new_y = 0x7654;
    int words[RECORD_WORDS] = {0};
    record_words(r, words);
    const int expected[RECORD_WORDS] = {0xD7F, 0x469, 0x9A2, 0xC57, 0xFED, 0x654, 0x007, 0x000};
    for (int k = 0; k < RECORD_WORDS; k++) check_equal("records", "word " + std::to_string(k), words[k], expected[k]);

    Record free_slot;
    free_slot.slot = 5;
    free_slot.status = STATUS_WAS_FREE;
    free_slot.seed = 1;
    free_slot.new_x = 32 * 10;
    free_slot.new_y = 32 * 20;
    record_words(free_slot, words);
    // Slot 5, status 7 and seed give 0x1E05, new x 320 starts at bit 44, new y 640 at bit 60
    const int free_words[RECORD_WORDS] = {0xE05, 0x001, 0x000, 0x000, 0x014, 0x280, 0x000, 0x000};
    for (int k = 0; k < RECORD_WORDS; k++)
        check_equal("records", "free word " + std::to_string(k), words[k], free_words[k]);

    // Header modulo 4096
    std::vector<int> header = header_line(64, 1, 4097, FLAG_LATE | FLAG_RESUMED, 9, 7, 4098);
    check_equal("records", "header length", (long long)header.size(), 64);
    if (header.size() == 64) {
        check_equal("records", "sync word", header[0], 0xA5C);
        check_equal("records", "camera", header[1], 1);
        check_equal("records", "frame modulo 4096", header[2], 1);
        check_equal("records", "flags", header[3], 3);
        check_equal("records", "record count", header[4], 9);
        check_equal("records", "live count", header[5], 7);
        check_equal("records", "late counter modulo 4096", header[6], 2);
        int rest = 0;
        for (int k = 7; k < 64; k++) rest |= header[k];
        check_equal("records", "words 7 and up", rest, 0);
    }

    // Nine records on W = 64 take two record lines, the rest of the last is zero
    std::vector<Record> nine(9);
    for (int i = 0; i < 9; i++) {
        nine[i].slot = i;
        nine[i].status = STATUS_WAS_FREE;
        nine[i].seed = 1;
    }
    std::vector<std::vector<int>> block = embedded_block(64, 0, 3, 0, 9, 0, nine);
    check_equal("records", "block lines", (long long)block.size(), 3);
    if (block.size() == 3) {
        check_equal("records", "record 8 on line 2", block[2][0], 0xE08);
        int rest = 0;
        for (int k = 8; k < 64; k++) rest |= block[2][k];
        check_equal("records", "tail of last line", rest, 0);
        check_equal("records", "record 7 at line 1 word 56", block[1][56], 0xE07);
    }
    block = embedded_block(64, 0, 3, FLAG_NO_BATCH, 0, 0, std::vector<Record>());
    check_equal("records", "empty block is the header only", (long long)block.size(), 1);
}


// Residual and iteration count

void test_residual_code() {
    begin("residual code");

    // Bit lengths 0 to 11 keep the value as the mantissa
    check_equal("residual code", "E = 0", residual_code(0), 0);
    check_equal("residual code", "E = 1", residual_code(1), 1);
    check_equal("residual code", "E = 1024", residual_code(1024), 1024);
    check_equal("residual code", "E = 2047", residual_code(2047), 2047);

    // Bit length 12 takes exponent 1 and truncates the dropped bit
    check_equal("residual code", "E = 2048", residual_code(2048), (1 << 11) | 1024);
    check_equal("residual code", "E = 2049", residual_code(2049), (1 << 11) | 1024);
    check_equal("residual code", "E = 2050", residual_code(2050), (1 << 11) | 1025);
    check_equal("residual code", "E = 4095", residual_code(4095), (1 << 11) | 2047);
    check_equal("residual code", "E = 4096", residual_code(4096), (2 << 11) | 1024);

    // Bit lengths 39 and 40
    check_equal("residual code", "E = 2^39 - 1", residual_code((int64_t(1) << 39) - 1), (28 << 11) | 2047);
    check_equal("residual code", "E = 2^39", residual_code(int64_t(1) << 39), (29 << 11) | 1024);
    check_equal("residual code", "E = 2^40 - 1", residual_code((int64_t(1) << 40) - 1), (29 << 11) | 2047);

    // The largest sum, 225 pixels at |r| = K = 65520, is below 2^40
    const int64_t largest = int64_t(225) * 65520 * 65520;
    check_true("residual code", "largest E below 2^40", largest < (int64_t(1) << 40), true);
    check_equal("residual code", "largest E", residual_code(largest), (29 << 11) | (largest >> 29));

    // Mantissa shifted back brackets E, and the code never falls as E grows
    int bad_bracket = 0, bad_order = 0;
    int64_t e = 0;
    int previous = -1;
    while (e < (int64_t(1) << 40)) {
        int code = residual_code(e);
        int64_t low = int64_t(code & 2047) << (code >> 11);
        int64_t high = int64_t((code & 2047) + 1) << (code >> 11);
        if (e < low || e >= high) bad_bracket++;
        if (code < previous) bad_order++;
        previous = code;
        e += 1 + e / 97;
    }
    check_equal("residual code", "E outside its code's range", bad_bracket, 0);
    check_equal("residual code", "code falls as E grows", bad_order, 0);
}

void test_residual_sum() {
    begin("residual sum");

    // Inside K the term is r*r, with either sign
    Sums sums;
    iteration_accumulate(sums, 100, 10, -4, 108, 16);
    check_equal("residual sum", "r = 8, K = 16", sums.residual, 64);
    iteration_accumulate(sums, 108, 10, -4, 100, 16);
    check_equal("residual sum", "r = -8 adds 64", sums.residual, 128);

    // At |r| = K both forms agree, one above K the term is K*|r|
    Sums at;
    iteration_accumulate(at, 0, 1, 1, 16, 16);
    check_equal("residual sum", "r = K = 16", at.residual, 256);
    Sums above;
    iteration_accumulate(above, 0, 1, 1, 17, 16);
    check_equal("residual sum", "r = 17, K = 16", above.residual, 272);
    Sums far;
    iteration_accumulate(far, 0, 100, -50, 48, 16);
    check_equal("residual sum", "r = 48, K = 16", far.residual, 768);
    Sums below;
    iteration_accumulate(below, 48, 100, -50, 0, 16);
    check_equal("residual sum", "r = -48, K = 16", below.residual, 768);

    // K = 0 gives zero, and the widest residual fits either form
    Sums zero;
    iteration_accumulate(zero, 0, 1, 1, 5, 0);
    check_equal("residual sum", "r = 5, K = 0", zero.residual, 0);
    Sums widest;
    iteration_accumulate(widest, 0, 1, 1, 65520, 65535);
    check_equal("residual sum", "r = 65520 inside K", widest.residual, int64_t(65520) * 65520);
    Sums clipped;
    iteration_accumulate(clipped, 65520, 1, 1, 0, 1024);
    check_equal("residual sum", "r = -65520, K = 1024", clipped.residual, int64_t(1024) * 65520);

    // The prologue adds no residual
    Sums prologue;
    prologue_accumulate(prologue, 300, -200);
    check_equal("residual sum", "prologue", prologue.residual, 0);
}

// Frames for the fit rules, 160x160 around the point (80, 80)
constexpr int FRAME = 160;
constexpr int CENTRE = 80;

// Texture symmetric about the centre, on which the tracks below stay at zero update
std::vector<uint16_t> symmetric_texture(int amplitude) {
    std::vector<uint16_t> image(FRAME * FRAME);
    for (int y = 0; y < FRAME; y++)
        for (int x = 0; x < FRAME; x++) {
            double dx = x - CENTRE, dy = y - CENTRE;
            double value = amplitude * std::cos(std::fabs(0.23 * dx + 0.11 * dy)) +
                           amplitude * 5 / 6 * std::cos(std::fabs(0.09 * dx - 0.29 * dy));
            image[y * FRAME + x] = uint16_t(2048 + std::lround(value));
        }
    return image;
}

// Same texture at an eighth of its contrast
std::vector<uint16_t> faded(const std::vector<uint16_t>& image) {
    std::vector<uint16_t> out(image.size());
    for (size_t k = 0; k < image.size(); k++) out[k] = uint16_t(2048 + (int(image[k]) - 2048) / 8);
    return out;
}

// Add a checkerboard, which the pyramid filter removes from levels 1 and 2 exactly
std::vector<uint16_t> checkered(const std::vector<uint16_t>& image, int amplitude) {
    std::vector<uint16_t> out(image.size());
    for (int y = 0; y < FRAME; y++)
        for (int x = 0; x < FRAME; x++)
            out[y * FRAME + x] = uint16_t(image[y * FRAME + x] + ((x + y) & 1 ? -amplitude : amplitude));
    return out;
}

// Sum of psi*r over the level-0 window at the centre, for zero motion at whole pixels
int64_t window_residual(const std::vector<uint16_t>& prev, const std::vector<uint16_t>& next, int k) {
    int64_t sum = 0;
    for (int y = CENTRE - HALF_WINDOW; y <= CENTRE + HALF_WINDOW; y++)
        for (int x = CENTRE - HALF_WINDOW; x <= CENTRE + HALF_WINDOW; x++) {
            int64_t r = std::abs(16 * (int(next[y * FRAME + x]) - int(prev[y * FRAME + x])));
            sum += r <= k ? r * r : k * r;
        }
    return sum;
}

// One live slot at the centre, an empty candidate table or one corner in the centre's cell
std::vector<Slot> centre_slot() {
    std::vector<Slot> slots(SLOTS);
    slots[0].live = true;
    slots[0].x = 32 * CENTRE;
    slots[0].y = 32 * CENTRE;
    return slots;
}

std::vector<Candidate> corner_table(bool with_corner) {
    std::vector<Candidate> table(size_t(cells_across(FRAME)) * cells_down(FRAME) * 2);
    if (with_corner) table[size_t(cell_of(32 * 90, 32 * 90, FRAME)) * 2] = make_candidate(90, 90);
    return table;
}

Settings fit_settings(int min_eig, int huber_k, int iter_max) {
    Settings s;
    s.width = FRAME;
    s.height = FRAME;
    s.min_eig = min_eig;
    s.huber_k = huber_k;
    s.iter_max = iter_max;
    s.stop_eps = 0;
    return s;
}

void test_level_fit() {
    begin("level fit");
    std::vector<uint16_t> prev = symmetric_texture(60);
    const int level_size = FRAME;
    int prev_patch[PREV_SIZE * PREV_SIZE], next_patch[NEXT_SIZE * NEXT_SIZE];
    TrackParams params;
    params.min_eig = 0;
    params.stop_eps = 0;
    params.iter_max = 4;

    // Shift the texture by (1.4, -0.7) pixels, so the first pass sees a larger residual than the last
    std::vector<uint16_t> moved(FRAME * FRAME);
    for (int y = 0; y < FRAME; y++)
        for (int x = 0; x < FRAME; x++) {
            double dx = x - 1.4 - CENTRE, dy = y + 0.7 - CENTRE;
            double value = 60 * std::cos(std::fabs(0.23 * dx + 0.11 * dy)) + 50 * std::cos(std::fabs(0.09 * dx - 0.29 * dy));
            moved[y * FRAME + x] = uint16_t(2048 + std::lround(value));
        }
    fetch_patch(prev, level_size, level_size, CENTRE - 8, CENTRE - 8, PREV_SIZE, prev_patch);
    fetch_patch(moved, level_size, level_size, CENTRE - 11, CENTRE - 11, NEXT_SIZE, next_patch);
    std::vector<PassRecord> passes;
    LevelResult result = level_track(level_size, level_size, 32 * CENTRE, 32 * CENTRE, 0, 0, params, prev_patch,
                                     next_patch, &passes);
    check_equal("level fit", "shifted status", result.status, 0);
    check_true("level fit", "shifted track runs 4 passes", passes.size() == 5, true);
    if (passes.size() >= 4) {
        check_equal("level fit", "iterations", result.iterations, (long long)passes.size() - 1);
        check_equal("level fit", "residual of the last pass", result.residual, passes.back().sums.residual);
        check_true("level fit", "first pass residual differs", passes[1].sums.residual != passes.back().sums.residual,
                   true);
        check_equal("level fit", "prologue residual", passes[0].sums.residual, 0);
    }

    // ITER_MAX 0 ends after the prologue with no count and no residual
    params.iter_max = 0;
    result = level_track(level_size, level_size, 32 * CENTRE, 32 * CENTRE, 0, 0, params, prev_patch, next_patch, nullptr);
    check_equal("level fit", "ITER_MAX 0 status", result.status, 0);
    check_equal("level fit", "ITER_MAX 0 passes", result.passes, 1);
    check_equal("level fit", "ITER_MAX 0 iterations", result.iterations, 0);
    check_equal("level fit", "ITER_MAX 0 residual", result.residual, 0);

    // A failed level keeps the count and residual of its last pass. Every r is 16*1700 in magnitude and K is 1,
    // so every Huber weight rounds the weighted gradients to zero and the first pass is singular.
    std::vector<uint16_t> base = symmetric_texture(150);
    std::vector<uint16_t> board = checkered(base, 1700);
    fetch_patch(base, level_size, level_size, CENTRE - 8, CENTRE - 8, PREV_SIZE, prev_patch);
    fetch_patch(board, level_size, level_size, CENTRE - 11, CENTRE - 11, NEXT_SIZE, next_patch);
    params.iter_max = 5;
    params.huber_k = 1;
    result = level_track(level_size, level_size, 32 * CENTRE, 32 * CENTRE, 0, 0, params, prev_patch, next_patch, nullptr);
    check_equal("level fit", "singular status", result.status, STATUS_SINGULAR);
    check_equal("level fit", "singular iterations", result.iterations, 1);
    check_equal("level fit", "singular residual", result.residual, 225 * 16 * 1700);

    // A window wholly outside runs no pass
    result = level_track(level_size, level_size, 32 * CENTRE, 32 * CENTRE, 32 * 200, 0, params, prev_patch, next_patch,
                         nullptr);
    check_equal("level fit", "outside status", result.status, STATUS_OUTSIDE);
    check_equal("level fit", "outside iterations", result.iterations, 0);
    check_equal("level fit", "outside residual", result.residual, 0);
}

void test_fit_rule() {
    begin("fit rule");

    // Forward track at zero update on every level, backward prologue on the faded frame below MIN_EIG
    std::vector<uint16_t> prev = symmetric_texture(60), next = faded(prev);
    Pyramid before = build_pyramid(prev, FRAME, FRAME), after = build_pyramid(next, FRAME, FRAME);
    Settings settings = fit_settings(4096, 1024, 5);
    TrackParams params = track_params(settings);
    const int64_t expected = window_residual(prev, next, 1024);
    int qx = 0, qy = 0;
    Fit fit;
    check_equal("fit rule", "forward status", track(before, after, 32 * CENTRE, 32 * CENTRE, params, &qx, &qy, nullptr, &fit),
                0);
    check_equal("fit rule", "forward x", qx, 32 * CENTRE);
    check_equal("fit rule", "forward y", qy, 32 * CENTRE);
    check_equal("fit rule", "forward iterations", fit.iterations, 5);
    check_equal("fit rule", "forward residual", fit.residual, expected);
    check_true("fit rule", "some residuals above K", expected < window_residual(prev, next, 65535), true);

    // Backward failure keeps the forward fields
    Fit point_fit;
    check_equal("fit rule", "backward failure status",
                track_point(before, after, 32 * CENTRE, 32 * CENTRE, params, &qx, &qy, nullptr, &point_fit),
                STATUS_LOW_EIGEN);
    check_equal("fit rule", "backward failure iterations", point_fit.iterations, 5);
    check_equal("fit rule", "backward failure residual", point_fit.residual, expected);

    // Also in the batch, with and without a seed in the failed slot
    for (int seeded = 0; seeded < 2; seeded++) {
        std::string which = seeded ? "reseeded " : "";
        std::vector<Slot> slots = centre_slot();
        BatchResult batch = run_batch(slots, &before, after, corner_table(seeded), settings, true, {});
        check_equal("fit rule", which + "record count", (long long)batch.records.size(), 1);
        if (batch.records.size() != 1) continue;
        const Record& r = batch.records[0];
        check_equal("fit rule", which + "record status", r.status, STATUS_LOW_EIGEN);
        check_equal("fit rule", which + "record seed", r.seed, seeded);
        check_equal("fit rule", which + "record iterations", r.fit.iterations, 5);
        check_equal("fit rule", which + "record residual", r.fit.residual, expected);
        int words[RECORD_WORDS];
        record_words(r, words);
        int code = residual_code(expected);
        check_equal("fit rule", which + "word 6", words[6], ((r.new_y >> 12) & 7) | (5 << 3) | ((code & 31) << 7));
        check_equal("fit rule", which + "word 7", words[7], code >> 5);
    }

    // A forward failure in level 0 after an iteration pass gives zeros
    std::vector<uint16_t> base = symmetric_texture(150), board = checkered(base, 1700);
    Pyramid plain = build_pyramid(base, FRAME, FRAME), checked = build_pyramid(board, FRAME, FRAME);
    check_true("fit rule", "checkerboard gone from level 1", checked.level[1] == plain.level[1], true);
    Settings failing = fit_settings(0, 1, 5);
    check_equal("fit rule", "forward failure status",
                track_point(plain, checked, 32 * CENTRE, 32 * CENTRE, track_params(failing), &qx, &qy, nullptr, &point_fit),
                STATUS_SINGULAR);
    check_equal("fit rule", "forward failure iterations", point_fit.iterations, 0);
    check_equal("fit rule", "forward failure residual", point_fit.residual, 0);
    std::vector<Slot> slots = centre_slot();
    BatchResult batch = run_batch(slots, &plain, checked, corner_table(true), failing, true, {});
    if (batch.records.size() == 1) {
        check_equal("fit rule", "forward failure record status", batch.records[0].status, STATUS_SINGULAR);
        check_equal("fit rule", "forward failure record iterations", batch.records[0].fit.iterations, 0);
        check_equal("fit rule", "forward failure record residual", batch.records[0].fit.residual, 0);
    } else {
        check_equal("fit rule", "forward failure record count", (long long)batch.records.size(), 1);
    }

    // Timed-out and free records carry zeros, whatever the fit holds
    slots = centre_slot();
    batch = run_batch(slots, &before, after, corner_table(true), settings, true, {0});
    check_equal("fit rule", "timed-out record count", (long long)batch.records.size(), 1);
    if (batch.records.size() == 1) {
        check_equal("fit rule", "timed-out status", batch.records[0].status, STATUS_TIMED_OUT);
        check_equal("fit rule", "timed-out iterations", batch.records[0].fit.iterations, 0);
    }
    for (int status : {STATUS_TIMED_OUT, STATUS_WAS_FREE}) {
        Record r;
        r.slot = 17;
        r.status = status;
        r.new_y = 0x7654;
        r.fit.iterations = 9;
        r.fit.residual = int64_t(0x7CD) << 21;
        int words[RECORD_WORDS];
        record_words(r, words);
        std::string which = "status " + std::to_string(status);
        check_equal("fit rule", which + " word 6", words[6], 0x007);
        check_equal("fit rule", which + " word 7", words[7], 0x000);
    }

    // Every other status packs the count in bits 78:75 and the code in 94:79
    for (int status = STATUS_TRACKED; status <= STATUS_SINGULAR; status++) {
        Record r;
        r.slot = 17;
        r.status = status;
        r.new_y = 0x7654;
        r.fit.iterations = 9;
        r.fit.residual = int64_t(0x7CD) << 21;
        int words[RECORD_WORDS];
        record_words(r, words);
        std::string which = "status " + std::to_string(status);
        check_equal("fit rule", which + " word 0", words[0], 0x011 | (status << 9));
        check_equal("fit rule", which + " word 5", words[5], 0x654);
        check_equal("fit rule", which + " word 6", words[6], 0x6CF);
        check_equal("fit rule", which + " word 7", words[7], 0x57E);
    }
}

void test_iter_zero() {
    begin("iter zero");
    std::vector<uint16_t> prev = symmetric_texture(60), next = faded(prev);
    Pyramid before = build_pyramid(prev, FRAME, FRAME), after = build_pyramid(next, FRAME, FRAME);

    // A fit left from an earlier track must not survive a track without iteration passes
    Settings settings = fit_settings(0, 1024, 5);
    int qx = 0, qy = 0;
    Fit fit;
    track(before, after, 32 * CENTRE, 32 * CENTRE, track_params(settings), &qx, &qy, nullptr, &fit);
    check_equal("iter zero", "ITER_MAX 5 iterations", fit.iterations, 5);
    settings.iter_max = 0;
    check_equal("iter zero", "ITER_MAX 0 status",
                track_point(before, after, 32 * CENTRE, 32 * CENTRE, track_params(settings), &qx, &qy, nullptr, &fit),
                STATUS_TRACKED);
    check_equal("iter zero", "ITER_MAX 0 iterations", fit.iterations, 0);
    check_equal("iter zero", "ITER_MAX 0 residual", fit.residual, 0);

    // A batch with ITER_MAX 0 after one with real residuals
    std::vector<Slot> slots = centre_slot();
    settings.iter_max = 5;
    settings.min_eig = 0;
    BatchResult first = run_batch(slots, &before, after, corner_table(false), settings, true, {});
    check_equal("iter zero", "first batch records", (long long)first.records.size(), 1);
    if (first.records.size() == 1) {
        check_equal("iter zero", "first batch iterations", first.records[0].fit.iterations, 5);
        check_equal("iter zero", "first batch residual", first.records[0].fit.residual, window_residual(prev, next, 1024));
    }
    settings.iter_max = 0;
    slots = centre_slot();
    BatchResult second = run_batch(slots, &before, after, corner_table(false), settings, true, {});
    check_equal("iter zero", "second batch records", (long long)second.records.size(), 1);
    if (second.records.size() == 1) {
        check_equal("iter zero", "second batch status", second.records[0].status, STATUS_TRACKED);
        check_equal("iter zero", "second batch iterations", second.records[0].fit.iterations, 0);
        check_equal("iter zero", "second batch residual", second.records[0].fit.residual, 0);
        int words[RECORD_WORDS];
        record_words(second.records[0], words);
        check_equal("iter zero", "second batch word 7", words[7], 0);
    }
}

}  // namespace

int main() {
    test_mirror();
    test_rnd();
    test_pyramid();
    test_scharr();
    test_huber();
    test_sums();
    test_solver();
    test_eigen();
    test_detector();
    test_round_trip();
    test_replacement();
    test_records();
    test_residual_code();
    test_residual_sum();
    test_level_fit();
    test_fit_rule();
    test_iter_zero();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
