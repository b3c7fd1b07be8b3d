// Synthetic scenes with known motion
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace talus {

// Deterministic generator (splitmix64)
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}
    uint64_t next();
    double uniform();
    double normal();
    int range(int lo, int hi);

private:
    uint64_t state_;
};

struct SceneSpec {
    int width = 1280;
    int height = 800;
    uint64_t seed = 1;
    double shake = 0.8;      // translation per frame, pixels (standard deviation)
    double rotation = 0.05;  // rotation per frame, degrees (standard deviation)
    double drift_x = 0.0;    // steady motion, pixels per frame
    double drift_y = 0.0;
    double noise = 6.0;      // sensor noise, grey levels (standard deviation)
    int sky = 12;            // flat bright band at the top, percent of rows
    int body = 15;           // flat vehicle-body band on the right, percent of columns
    int body_side = 1;       // 0 left, 1 right
    int gain_frame = -1;     // first frame at the new exposure, -1 for none
    double gain = 1.0;       // exposure gain from gain_frame on
    int block_frame = -1;    // first frame that shows the block, -1 for none
    int block_x = 0;         // top-left corner of the block, pixels
    int block_y = 0;
    int block_size = 16;     // side of the square block, pixels
    int block_level = 4000;  // grey level of the block
};

// Similarity transform x' = s R x + t about the image origin
struct Warp {
    double c = 1, s = 0, tx = 0, ty = 0;
    void apply(double x, double y, double* ox, double* oy) const;
    Warp inverse() const;
    Warp then(const Warp& next) const;
};

class Scene {
public:
    explicit Scene(const SceneSpec& spec);
    const SceneSpec& spec() const { return spec_; }
    // Render frame t (12-bit pixels)
    std::vector<uint16_t> render(int t);
    // Map a level-0 pixel position of frame t0 to frame t1
    void move(int t0, int t1, double x, double y, double* ox, double* oy);
    // True when a pixel of frame t lies in a flat band
    bool in_band(double x, double y) const;
    // True when a pixel of frame t lies under the block
    bool in_block(int t, int x, int y) const;

private:
    double sample(double u, double v) const;
    const Warp& pose(int t);

    SceneSpec spec_;
    int texture_width_ = 0, texture_height_ = 0;
    double origin_x_ = 0, origin_y_ = 0;
    std::vector<float> texture_;
    std::vector<Warp> poses_;
    double angle_ = 0, offset_x_ = 0, offset_y_ = 0;
    Random motion_;
    Random noise_;
};

}  // namespace talus
