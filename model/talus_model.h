// Talus tracker bit-exact model
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace talus {

constexpr int SLOTS = 384;
constexpr int LEVELS = 3;
constexpr int HALF_WINDOW = 7;
constexpr int PREV_SIZE = 18;
constexpr int NEXT_SIZE = 24;
constexpr int CELL_SIZE = 32;
constexpr int RECORD_WORDS = 8;
constexpr int SYNC_WORD = 0xA5C;

// Status codes of records and level tracks
enum Status {
    STATUS_TRACKED = 0,
    STATUS_ROUND_TRIP = 1,
    STATUS_LOW_EIGEN = 2,
    STATUS_OUTSIDE = 3,
    STATUS_LEFT_PATCH = 4,
    STATUS_SINGULAR = 5,
    STATUS_TIMED_OUT = 6,
    STATUS_WAS_FREE = 7,
};

// Header flag bits
constexpr int FLAG_RESUMED = 1;
constexpr int FLAG_LATE = 2;
constexpr int FLAG_FRAME_ERROR = 4;
constexpr int FLAG_NO_BATCH = 8;

// Settings of one frame, as held in its settings tag
struct Settings {
    int width = 1280;
    int height = 800;
    int hpt = 0, hpb = 0, wpl = 0, wpr = 0;
    uint32_t harris_thresh = 4096;
    int huber_k = 1024;
    int min_eig = 64;
    int iter_max = 8;
    int stop_eps = 2;
    int rt_thresh = 32;
    int cutoff = 790;
    int track_enable = 1;
};

// Notation

// Round half up: (a + 2^(n-1)) >> n, for n >= 1
int64_t rnd(int64_t a, int n);
// Reflect-101 index of a in [0, n), clamped to [0, n-1]
int mirror(int a, int n);
// Limit a to the closed range [lo, hi]
int64_t clamp(int64_t a, int64_t lo, int64_t hi);
// Bits needed for a non-negative value (0 for 0)
int bit_length(int64_t a);
// Residual code of a weighted residual below 2^40: exponent in bits 15:11, mantissa in bits 10:0
int residual_code(int64_t residual);

// Pyramid builder

// Level L+1 pixel (y, x) from a level L image of w x h pixels
int pyramid_pixel(const uint16_t* image, int w, int h, int y, int x);
// Whole level L+1 image from a level L image of w x h pixels
std::vector<uint16_t> pyramid_level(const std::vector<uint16_t>& image, int w, int h);
// SRAM words in one row of w pixels
int row_words(int w);
// Pack three pixels into a 36-bit word, leftmost in bits 11:0
uint64_t pack_word(int left, int middle, int right);
// Pixel k (0 to 2) of a packed word
int unpack_pixel(uint64_t word, int k);
// SRAM word address of word k of row y of level L in pyramid buffer b
uint32_t sram_address(int buffer, int level, int y, int k);

// Corner detector

// Scharr x gradient of a 3x3 neighbourhood given in raster order, no shift
int scharr_gx(const int neighbourhood[9]);
// Scharr y gradient of a 3x3 neighbourhood given in raster order, no shift
int scharr_gy(const int neighbourhood[9]);
// Detector gradient: raw Scharr value >> 5 (13-bit signed)
int detector_gradient(int raw);
// Harris response from the 3x3 tensor sums Sxx, Sxy, Syy
int64_t harris_response(int64_t sxx, int64_t sxy, int64_t syy);
// Region bounds ht, hb, wl, wr from the geometry and the four percentages
void roi_bounds(int w, int h, int hpt, int hpb, int wpl, int wpr, int* ht, int* hb, int* wl, int* wr);
// True when pixel (x, y) is inside the region of interest
bool roi_inside(int x, int y, int w, int h, int hpt, int hpb, int wpl, int wpr);
// Non-maximum rule: before[4] are the raster predecessors, after[4] the followers
bool nms_keep(int64_t r, const int64_t before[4], const int64_t after[4]);
// True when (x, y) lies in the candidate border 3..W-4, 3..H-4
bool candidate_position(int x, int y, int w, int h);
// Number of cells across and down
int cells_across(int w);
int cells_down(int h);

// One entry of the candidate table
struct Candidate {
    bool valid = false;
    int x = 0, y = 0;
    int64_t r = 0;
};
// Offer candidate (x, y, r) to a cell holding best[0] and second[1]
void cell_offer(Candidate cell[2], int x, int y, int64_t r);
// Full-frame Harris response, zero where it is not defined
std::vector<int64_t> harris_map(const std::vector<uint16_t>& image, int w, int h);
// Candidate table of a frame: two entries per cell in cell raster order
std::vector<Candidate> detect_corners(const std::vector<uint16_t>& image, const Settings& settings);

// Level track

// Reciprocal table entry rnd(2^18 / (256 + i), 1)
int recip_entry(int i);
// Huber weight (Q1.15) for magnitude n > k
int huber_weight(int n, int k);
// Bilinear weight of corner c (0: 00, 1: 01, 2: 10, 3: 11) for fractions fx, fy
int bilinear_weight(int c, int fx, int fy);
// Weighted corner sum w00*p00 + w01*p01 + w10*p10 + w11*p11
int64_t bilinear_sum(int p00, int p01, int p10, int p11, int fx, int fy);
// Interpolated pixel, 12.4 unsigned
int interp_pixel(int p00, int p01, int p10, int p11, int fx, int fy);
// Interpolated gradient, 17-bit signed
int interp_gradient(int g00, int g01, int g10, int g11, int fx, int fy);
// Patch gradient at patch (row, col) with constant border: zero when image (x, y) is outside w x h
void patch_gradient(const int* patch, int size, int row, int col, int x, int y, int w, int h, int* gx, int* gy);
// True when the 15x15 window centred on integer (cx, cy) lies wholly outside w x h
bool window_outside(int cx, int cy, int w, int h);

// Five sums of one pass and its weighted residual
struct Sums {
    int64_t gxx = 0, gxy = 0, gyy = 0, bx = 0, by = 0;
    int64_t residual = 0;
};
// Prologue step: add one window pixel's unweighted products
void prologue_accumulate(Sums& sums, int ix, int iy);
// Iteration step: weigh residual J - I and add one window pixel's five products and psi*r
void iteration_accumulate(Sums& sums, int i_value, int ix, int iy, int j_value, int huber_k);

// Solver normalization of the five sums
struct Normalized {
    int shift = 0;
    int64_t a = 0, b = 0, c = 0, bx = 0, by = 0;
};
// Bring the sums to 18 bits and clamp bx, by
Normalized normalize(int64_t gxx, int64_t gxy, int64_t gyy, int64_t bx, int64_t by);
// Minimum eigenvalue test on prologue sums
bool eigen_test(int64_t gxx, int64_t gxy, int64_t gyy, int min_eig);
// Limit a quotient magnitude to 2047
int saturate_update(int64_t q);
// Solve one pass: status 0 with (dx, dy) or STATUS_SINGULAR
int solve(int64_t gxx, int64_t gxy, int64_t gyy, int64_t bx, int64_t by, int* dx, int* dy);
// True when (mx, my) is more than 4 pixels from (jx, jy) on an axis
bool left_patch(int mx, int my, int jx, int jy);
// True when the update is below the stop threshold
bool stop_rule(int dx, int dy, int stop_eps);

// Tracking settings of a level track
struct TrackParams {
    int huber_k = 1024;
    int min_eig = 64;
    int iter_max = 8;
    int stop_eps = 2;
    int rt_thresh = 32;
};
// Tracking settings of a frame's tag
TrackParams track_params(const Settings& settings);
// One pass of a level track as reported in the engine vectors
struct PassRecord {
    int pass = 0;
    Sums sums;
    int status = 0;
    int dx = 0, dy = 0;
};
// Result of a level track; iterations and residual describe the last iteration pass, zero when none ran
struct LevelResult {
    int status = 0;
    int vx = 0, vy = 0;
    int passes = 0;
    int iterations = 0;
    int64_t residual = 0;
};
// Level track on fetched patches: prev is 18x18 at (ix-8, iy-8), next is 24x24 at (jx-11, jy-11)
LevelResult level_track(int w, int h, int px, int py, int vx, int vy, const TrackParams& params,
                        const int* prev, const int* next, std::vector<PassRecord>* passes);
// Fetch a size x size patch with reflect-101 addresses from a level image
void fetch_patch(const std::vector<uint16_t>& image, int w, int h, int left, int top, int size, int* patch);

// Iteration work of a batch: passes, level tracks run, and level tracks that reached ITER_MAX
struct IterationCount {
    long passes = 0;
    int levels = 0;
    int full_levels = 0;
};

// Three levels of one frame
struct Pyramid {
    int width = 0, height = 0;
    std::vector<uint16_t> level[LEVELS];
};
// Build levels 1 and 2 from a captured image
Pyramid build_pyramid(const std::vector<uint16_t>& image, int w, int h);

// Iteration count and weighted residual that a record carries
struct Fit {
    int iterations = 0;
    int64_t residual = 0;
};

// Track position (x, y) from one pyramid into another; status and the result, count adds the iteration work,
// fit takes the level-0 result when that level ends with status 0 and is zero otherwise
int track(const Pyramid& prev, const Pyramid& next, int x, int y, const TrackParams& params, int* rx, int* ry,
          IterationCount* count = nullptr, Fit* fit = nullptr);
// True when a Q.5 position lies inside [0, 32w) x [0, 32h)
bool position_inside(int x, int y, int w, int h);
// True when the round-trip error (ex, ey) is above the threshold
bool round_trip_fail(int ex, int ey, int rt_thresh);
// Forward and backward track of one point; status and the new position, count adds the iteration work,
// fit is the forward track's level-0 fit
int track_point(const Pyramid& prev, const Pyramid& next, int x, int y, const TrackParams& params, int* qx, int* qy,
                IterationCount* count = nullptr, Fit* fit = nullptr);

// Slots, replacement and records

struct Slot {
    bool live = false;
    int x = 0, y = 0;
};
struct Record {
    int slot = 0;
    int status = 0;
    int seed = 0;
    int prev_x = 0, prev_y = 0;
    int new_x = 0, new_y = 0;
    Fit fit;
};
// Cell index of a Q.5 position
int cell_of(int x, int y, int w);
// Distance rule against the kept survivor (sx, sy) of a cell with one point
bool far_from_survivor(int cx, int cy, int sx, int sy);
// Fill free slots from the candidate table; returns the seeded slot numbers in order
std::vector<int> replace_points(std::vector<Slot>& slots, const std::vector<Candidate>& table, int w, int h);

// Result of one batch
struct BatchResult {
    std::vector<Record> records;
    int live = 0;
    bool late = false;
    bool no_batch = false;
    IterationCount iterations;
};
// Run frame n's batch; track selects tracking (else seed only), timed_out lists slots cut at the cutoff
BatchResult run_batch(std::vector<Slot>& slots, const Pyramid* prev, const Pyramid& next,
                      const std::vector<Candidate>& table, const Settings& settings, bool track,
                      const std::vector<int>& timed_out);
// Pack a record into 8 words of 12 bits; statuses 6 and 7 carry a zero fit
void record_words(const Record& record, int words[RECORD_WORDS]);
// Header line of W words
std::vector<int> header_line(int w, int camera, int frame, int flags, int count, int live, int late_count);
// Embedded block lines (header then records) of W words each
std::vector<std::vector<int>> embedded_block(int w, int camera, int frame, int flags, int live, int late_count,
                                             const std::vector<Record>& records);

}  // namespace talus
