// Synthetic scenes with known motion
#include "scene.h"

#include <algorithm>
#include <cmath>

namespace talus {

uint64_t Random::next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

double Random::uniform() { return double(next() >> 11) / 9007199254740992.0; }

double Random::normal() {
    double u = std::max(uniform(), 1e-300), v = uniform();
    return std::sqrt(-2.0 * std::log(u)) * std::cos(6.283185307179586 * v);
}

int Random::range(int lo, int hi) { return lo + int(next() % uint64_t(hi - lo + 1)); }

void Warp::apply(double x, double y, double* ox, double* oy) const {
    *ox = c * x - s * y + tx;
    *oy = s * x + c * y + ty;
}

Warp Warp::inverse() const {
    double d = c * c + s * s;
    Warp w;
    w.c = c / d;
    w.s = -s / d;
    w.tx = -(w.c * tx - w.s * ty);
    w.ty = -(w.s * tx + w.c * ty);
    return w;
}

Warp Warp::then(const Warp& n) const {
    Warp w;
    w.c = n.c * c - n.s * s;
    w.s = n.s * c + n.c * s;
    w.tx = n.c * tx - n.s * ty + n.tx;
    w.ty = n.s * tx + n.c * ty + n.ty;
    return w;
}

Scene::Scene(const SceneSpec& spec) : spec_(spec), motion_(spec.seed * 7919 + 1), noise_(spec.seed * 104729 + 2) {
    Random random(spec.seed);
    int margin = 128 + int(std::ceil(std::max(std::fabs(spec.drift_x), std::fabs(spec.drift_y)) * 160)) +
                 int(std::ceil(spec.shake * 12));
    texture_width_ = spec.width + 2 * margin;
    texture_height_ = spec.height + 2 * margin;
    origin_x_ = margin;
    origin_y_ = margin;

    // draw on a 2x grid: smooth noise background
    int fine_w = texture_width_ * 2, fine_h = texture_height_ * 2;
    std::vector<float> fine(size_t(fine_w) * fine_h, 0.0f);
    const int spacing[3] = {256, 64, 16};
    const double amplitude[3] = {700, 350, 120};
    for (int octave = 0; octave < 3; octave++) {
        int gw = fine_w / spacing[octave] + 3, gh = fine_h / spacing[octave] + 3;
        std::vector<double> grid(size_t(gw) * gh);
        for (double& g : grid) g = random.uniform() * 2 - 1;
        for (int y = 0; y < fine_h; y++) {
            double gy = double(y) / spacing[octave];
            int y0 = int(gy);
            double fy = gy - y0;
            fy = fy * fy * (3 - 2 * fy);
            for (int x = 0; x < fine_w; x++) {
                double gx = double(x) / spacing[octave];
                int x0 = int(gx);
                double fx = gx - x0;
                fx = fx * fx * (3 - 2 * fx);
                double top = grid[y0 * gw + x0] * (1 - fx) + grid[y0 * gw + x0 + 1] * fx;
                double bottom = grid[(y0 + 1) * gw + x0] * (1 - fx) + grid[(y0 + 1) * gw + x0 + 1] * fx;
                fine[size_t(y) * fine_w + x] += float(amplitude[octave] * (top * (1 - fy) + bottom * fy));
            }
        }
    }
    for (float& v : fine) v += 2000.0f;

    // add rotated rectangles and discs
    int shapes = texture_width_ * texture_height_ / 700;
    for (int n = 0; n < shapes; n++) {
        double cx = random.uniform() * fine_w, cy = random.uniform() * fine_h;
        double half_w = 6 + random.uniform() * 50, half_h = 6 + random.uniform() * 50;
        double angle = random.uniform() * 3.141592653589793;
        double ca = std::cos(angle), sa = std::sin(angle);
        float level = float(300 + random.uniform() * 3400);
        bool disc = random.uniform() < 0.35;
        int reach = int(std::max(half_w, half_h) * 1.5) + 1;
        for (int y = std::max(0, int(cy) - reach); y < std::min(fine_h, int(cy) + reach); y++)
            for (int x = std::max(0, int(cx) - reach); x < std::min(fine_w, int(cx) + reach); x++) {
                double dx = x - cx, dy = y - cy;
                double u = ca * dx + sa * dy, v = -sa * dx + ca * dy;
                bool inside = disc ? (u * u) / (half_w * half_w) + (v * v) / (half_h * half_h) <= 1.0
                                   : std::fabs(u) <= half_w && std::fabs(v) <= half_h;
                if (inside) fine[size_t(y) * fine_w + x] = level;
            }
    }

    // reduce to 1x and soften the edges
    std::vector<float> coarse(size_t(texture_width_) * texture_height_);
    for (int y = 0; y < texture_height_; y++)
        for (int x = 0; x < texture_width_; x++) {
            size_t a = size_t(2 * y) * fine_w + 2 * x;
            coarse[size_t(y) * texture_width_ + x] = 0.25f * (fine[a] + fine[a + 1] + fine[a + fine_w] + fine[a + fine_w + 1]);
        }
    texture_ = coarse;
    for (int y = 1; y < texture_height_ - 1; y++)
        for (int x = 1; x < texture_width_ - 1; x++) {
            float sum = 0;
            for (int i = -1; i <= 1; i++)
                for (int j = -1; j <= 1; j++)
                    sum += coarse[size_t(y + i) * texture_width_ + x + j] * float((2 - std::abs(i)) * (2 - std::abs(j)));
            texture_[size_t(y) * texture_width_ + x] = sum / 16.0f;
        }
}

const Warp& Scene::pose(int t) {
    // vibration is a mean-reverting offset and angle about the image centre, plus a steady drift
    static const double keep = 0.6;
    while (int(poses_.size()) <= t) {
        int n = int(poses_.size());
        if (n > 0) {
            angle_ = keep * angle_ + spec_.rotation * 0.017453292519943295 * motion_.normal();
            offset_x_ = keep * offset_x_ + spec_.shake * motion_.normal();
            offset_y_ = keep * offset_y_ + spec_.shake * motion_.normal();
        }
        Warp w;
        w.c = std::cos(angle_);
        w.s = std::sin(angle_);
        double cx = spec_.width / 2.0, cy = spec_.height / 2.0;
        w.tx = cx - (w.c * cx - w.s * cy) + offset_x_ + spec_.drift_x * n;
        w.ty = cy - (w.s * cx + w.c * cy) + offset_y_ + spec_.drift_y * n;
        poses_.push_back(w);
    }
    return poses_[t];
}

void Scene::move(int t0, int t1, double x, double y, double* ox, double* oy) {
    pose(std::max(t0, t1));
    Warp step = poses_[t0].inverse().then(poses_[t1]);
    step.apply(x, y, ox, oy);
}

bool Scene::in_band(double x, double y) const {
    double sky_rows = spec_.height * spec_.sky / 100.0;
    double body_columns = spec_.width * spec_.body / 100.0;
    if (y < sky_rows) return true;
    if (spec_.body_side ? x >= spec_.width - body_columns : x < body_columns) return true;
    return false;
}

bool Scene::in_block(int t, int x, int y) const {
    if (spec_.block_frame < 0 || t < spec_.block_frame) return false;
    return x >= spec_.block_x && x < spec_.block_x + spec_.block_size && y >= spec_.block_y &&
           y < spec_.block_y + spec_.block_size;
}

double Scene::sample(double u, double v) const {
    // Catmull-Rom interpolation of the texture
    u += origin_x_;
    v += origin_y_;
    int x0 = int(std::floor(u)), y0 = int(std::floor(v));
    double fx = u - x0, fy = v - y0;
    double wx[4], wy[4];
    auto weights = [](double f, double* w) {
        w[0] = ((-0.5 * f + 1.0) * f - 0.5) * f;
        w[1] = (1.5 * f - 2.5) * f * f + 1.0;
        w[2] = ((-1.5 * f + 2.0) * f + 0.5) * f;
        w[3] = (0.5 * f - 0.5) * f * f;
    };
    weights(fx, wx);
    weights(fy, wy);
    double sum = 0;
    for (int i = 0; i < 4; i++) {
        int y = std::min(std::max(y0 - 1 + i, 0), texture_height_ - 1);
        double row = 0;
        for (int j = 0; j < 4; j++) {
            int x = std::min(std::max(x0 - 1 + j, 0), texture_width_ - 1);
            row += wx[j] * texture_[size_t(y) * texture_width_ + x];
        }
        sum += wy[i] * row;
    }
    return sum;
}

std::vector<uint16_t> Scene::render(int t) {
    int w = spec_.width, h = spec_.height;
    Warp back = pose(t).inverse();
    double gain = spec_.gain_frame >= 0 && t >= spec_.gain_frame ? spec_.gain : 1.0;
    std::vector<uint16_t> image(size_t(w) * h);
    for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++) {
            double value;
            if (in_block(t, x, y)) {
                value = spec_.block_level;
            } else if (in_band(x, y)) {
                value = y < h * spec_.sky / 100.0 ? 3900.0 : 700.0;
            } else {
                double u, v;
                back.apply(x, y, &u, &v);
                value = sample(u, v);
            }
            value = value * gain + spec_.noise * noise_.normal();
            image[size_t(y) * w + x] = uint16_t(std::min(4095.0, std::max(0.0, std::round(value))));
        }
    return image;
}

}  // namespace talus
