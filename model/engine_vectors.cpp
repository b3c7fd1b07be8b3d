// Level-track vectors for the engine and solver
#include <cmath>
#include <cstdlib>
#include <cstdio>
#include <fstream>
#include <map>
#include <memory>
#include <stdexcept>

#include "commands.h"
#include "scene.h"
#include "talus_model.h"

namespace talus {

namespace {

enum Kind { NORMAL, EDGE, FLAT, LEAVE, ITERATE, OUTSIDE, SETTINGS, SINGULAR, KINDS };
const char* const KIND_NAME[KINDS] = {"normal", "edge", "flat", "leave", "iterate", "outside", "settings", "singular"};

struct Source {
    std::unique_ptr<Scene> scene;
    Pyramid frame[2];
};

Source make_source(int w, int h, uint64_t seed, double shake, double noise) {
    SceneSpec spec;
    spec.width = w;
    spec.height = h;
    spec.seed = seed;
    spec.shake = shake;
    spec.rotation = 0.2;
    spec.sky = 15;
    spec.body = 15;
    spec.noise = noise;
    Source source;
    source.scene.reset(new Scene(spec));
    for (int t = 0; t < 2; t++) source.frame[t] = build_pyramid(source.scene->render(t), w, h);
    return source;
}

}  // namespace

int engine_vectors(int count, uint64_t seed, const std::string& out) {
    Random random(seed);

    // build scenes of a few geometries
    const int geometry[5][2] = {{1280, 800}, {256, 192}, {128, 96}, {64, 64}, {256, 192}};
    std::vector<Source> sources;
    for (int g = 0; g < 5; g++) {
        std::printf("engine-vectors: scene %dx%d\n", geometry[g][0], geometry[g][1]);
        sources.push_back(make_source(geometry[g][0], geometry[g][1], seed * 31 + g, g == 0 ? 3.0 : 1.0, g == 4 ? 0.0 : 6.0));
    }
    double error_sum = 0;
    int error_count = 0;

    std::ofstream in_file(out + "/engine_in.txt"), out_file(out + "/engine_out.txt");
    if (!in_file || !out_file) throw std::runtime_error("cannot write engine vectors into " + out);

    std::map<int, int> status_count;
    std::map<int, int> pass_count;
    int kind_count[KINDS] = {};
    for (int n = 0; n < count; n++) {
        Kind kind = Kind(n % KINDS == 0 ? NORMAL : random.range(0, KINDS - 1));
        if (random.uniform() < 0.25) kind = NORMAL;
        // the noiseless scene gives exactly flat patches
        bool flat = kind == FLAT || kind == SINGULAR;
        Source& source = sources[flat && random.range(0, 1) ? 4 : random.range(0, 3)];
        Scene& scene = *source.scene;
        int level = random.range(0, 2);
        int w = source.frame[0].width >> level, h = source.frame[0].height >> level;
        TrackParams params;

        // pick the level-0 point of the category
        int sky = scene.spec().height * scene.spec().sky / 100;
        int body_left = scene.spec().width - scene.spec().width * scene.spec().body / 100;
        double x0 = 0, y0 = 0;
        for (int attempt = 0; attempt < 100; attempt++) {
            if (kind == EDGE) {
                int side = random.range(0, 3);
                int d = random.range(0, 8 << level);
                x0 = side == 0 ? d : side == 1 ? body_left - 1 - d : random.range(0, body_left - 1);
                y0 = side == 2 ? sky + d : side == 3 ? scene.spec().height - 1 - d : random.range(sky, scene.spec().height - 1);
                if (side < 2) y0 = random.range(sky, scene.spec().height - 1);
            } else if (kind == FLAT || kind == SINGULAR) {
                x0 = random.range(0, scene.spec().width - 1);
                y0 = random.range(0, std::max(0, sky - 20 * (1 << level)));
            } else {
                x0 = random.range(8 << level, body_left - (9 << level));
                y0 = random.range(sky + (8 << level), scene.spec().height - (9 << level));
            }
            x0 += random.uniform();
            y0 += random.uniform();
            if (x0 >= 0 && y0 >= 0 && x0 < scene.spec().width && y0 < scene.spec().height) break;
        }
        int p0x = int(x0 * 32), p0y = int(y0 * 32);
        int px = p0x >> level, py = p0y >> level;

        // start displacement near the true motion at this level
        double mx, my;
        scene.move(0, 1, p0x / 32.0, p0y / 32.0, &mx, &my);
        double true_vx = (mx - p0x / 32.0) * 32 / (1 << level), true_vy = (my - p0y / 32.0) * 32 / (1 << level);
        int vx = 0, vy = 0;
        if (level < 2 || kind == LEAVE) {
            vx = int(std::lround(true_vx + random.normal() * 8));
            vy = int(std::lround(true_vy + random.normal() * 8));
        }
        switch (kind) {
        case LEAVE:
            vx += (random.range(0, 1) ? 1 : -1) * random.range(6 * 32, 9 * 32);
            vy += random.range(-64, 64);
            params.huber_k = 4095 * 16;
            break;
        case ITERATE:
            params.stop_eps = 0;
            params.iter_max = random.range(1, 8);
            break;
        case OUTSIDE:
            if (random.range(0, 1))
                vx = (random.range(0, 1) ? 1 : -1) * (w + 8 + random.range(0, 20)) * 32;
            else
                vy = (random.range(0, 1) ? 1 : -1) * (h + 8 + random.range(0, 20)) * 32;
            break;
        case SETTINGS:
            params.huber_k = random.range(0, 2048);
            params.min_eig = random.range(0, 65535);
            params.iter_max = random.range(0, 8);
            params.stop_eps = random.range(0, 15);
            break;
        case SINGULAR:
            params.min_eig = 0;
            break;
        default:
            break;
        }

        // draw again when the point or the start displacement cannot be carried by the engine ports
        if (p0x < 0 || p0y < 0 || p0x >= 32 * source.frame[0].width || p0y >= 32 * source.frame[0].height ||
            std::abs(vx) >= 32768 || std::abs(vy) >= 32768) {
            n--;
            continue;
        }

        // fetch both patches and run the level
        int prev[PREV_SIZE * PREV_SIZE], next[NEXT_SIZE * NEXT_SIZE];
        int ix = px >> 5, iy = py >> 5, jx = (px + vx) >> 5, jy = (py + vy) >> 5;
        fetch_patch(source.frame[0].level[level], w, h, ix - 8, iy - 8, PREV_SIZE, prev);
        fetch_patch(source.frame[1].level[level], w, h, jx - 11, jy - 11, NEXT_SIZE, next);
        std::vector<PassRecord> passes;
        LevelResult result = level_track(w, h, px, py, vx, vy, params, prev, next, &passes);

        // write both lines
        in_file << level << ' ' << w << ' ' << h << ' ' << px << ' ' << py << ' ' << vx << ' ' << vy << ' '
                << params.huber_k << ' ' << params.min_eig << ' ' << params.iter_max << ' ' << params.stop_eps;
        for (int v : prev) in_file << ' ' << v;
        for (int v : next) in_file << ' ' << v;
        in_file << '\n';
        for (const PassRecord& p : passes)
            out_file << "P " << p.pass << ' ' << p.sums.gxx << ' ' << p.sums.gxy << ' ' << p.sums.gyy << ' '
                     << p.sums.bx << ' ' << p.sums.by << ' ' << p.status << ' ' << p.dx << ' ' << p.dy << ' '
                     << p.sums.residual << '\n';
        out_file << "R " << result.status << ' ' << result.vx << ' ' << result.vy << ' ' << result.passes << ' '
                 << result.iterations << ' ' << residual_code(result.residual) << '\n';

        if (kind == NORMAL && result.status == 0 && level == 0) {
            error_sum += std::hypot(result.vx - true_vx, result.vy - true_vy) / 32.0;
            error_count++;
        }
        status_count[result.status]++;
        pass_count[result.passes]++;
        kind_count[kind]++;
    }
    if (!in_file || !out_file) throw std::runtime_error("write failed in " + out);

    std::printf("engine-vectors: %d tracks in %s\n", count, out.c_str());
    for (int k = 0; k < KINDS; k++) std::printf("  kind %-9s %d\n", KIND_NAME[k], kind_count[k]);
    for (auto& s : status_count) std::printf("  status %d: %d\n", s.first, s.second);
    for (auto& p : pass_count) std::printf("  passes %d: %d\n", p.first, p.second);
    if (error_count) std::printf("  level-0 tracks: mean error %.3f pixels over %d\n", error_sum / error_count, error_count);
    return 0;
}

}  // namespace talus
