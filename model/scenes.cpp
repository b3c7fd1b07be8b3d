// Full-size scene runs
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>
#include <stdexcept>

#include "commands.h"
#include "scene.h"
#include "talus_model.h"

namespace talus {

namespace {

struct Options {
    std::map<std::string, std::string> values;
    std::string get(const std::string& key, const std::string& fallback) const {
        auto it = values.find(key);
        return it == values.end() ? fallback : it->second;
    }
    double number(const std::string& key, double fallback) const {
        auto it = values.find(key);
        return it == values.end() ? fallback : std::stod(it->second);
    }
};

double percentile(std::vector<double> values, double p) {
    if (values.empty()) return 0;
    std::sort(values.begin(), values.end());
    size_t index = size_t(std::ceil(p * values.size())) - 1;
    return values[std::min(index, values.size() - 1)];
}

// Residual codes and iteration counts of one group of records
struct FitGroup {
    std::vector<double> codes, iterations;
    void add(const Record& r) {
        codes.push_back(residual_code(r.fit.residual));
        iterations.push_back(r.fit.iterations);
    }
};

// Weighted residual that a code stands for, its mantissa shifted back
double code_value(double code) {
    int c = int(code);
    return double(c & 2047) * double(int64_t(1) << (c >> 11));
}

void print_fit(const std::string& scene, const char* name, const FitGroup& group) {
    if (group.codes.empty()) {
        std::printf("summary %s: %-10s      0 records\n", scene.c_str(), name);
        return;
    }
    double median = percentile(group.codes, 0.5), p95 = percentile(group.codes, 0.95);
    std::printf("summary %s: %-10s %6zu records, code median %5.0f (E %.3g, %.1f grey rms), p95 %5.0f (E %.3g, %.1f grey "
                "rms), iterations median %.0f, p95 %.0f\n",
                scene.c_str(), name, group.codes.size(), median, code_value(median),
                std::sqrt(code_value(median) / 225) / 16, p95, code_value(p95), std::sqrt(code_value(p95) / 225) / 16,
                percentile(group.iterations, 0.5), percentile(group.iterations, 0.95));
}

}  // namespace

int run_scenes(const std::vector<std::string>& args) {
    Options options;
    for (size_t i = 0; i < args.size(); i++) {
        if (args[i].compare(0, 2, "--") != 0 || i + 1 >= args.size())
            throw std::runtime_error("scenes: expected --name value pairs, got " + args[i]);
        options.values[args[i].substr(2)] = args[i + 1];
        i++;
    }
    static const char* const known[] = {"scene", "frames", "seed", "width", "height", "shake", "rotation", "drift-x",
                                        "drift-y", "noise", "sky", "body", "hpt", "hpb", "wpl", "wpr", "harris",
                                        "huber-k", "min-eig", "iter-max", "stop-eps", "rt-thresh"};
    for (auto& v : options.values)
        if (std::find(std::begin(known), std::end(known), v.first) == std::end(known))
            throw std::runtime_error("scenes: unknown option --" + v.first);

    // scene presets
    std::string name = options.get("scene", "nominal");
    SceneSpec spec;
    Settings settings;
    settings.hpt = 15;
    settings.wpr = 18;
    if (name == "nominal") {
    } else if (name == "thesis") {
        settings.hpt = 70;
        settings.hpb = 10;
        settings.wpr = 20;
        spec.body = 20;
    } else if (name == "roi") {
        spec.body = 20;
        settings.hpt = 35;
        settings.wpr = 20;
    } else if (name == "edges") {
        spec.sky = 0;
        spec.body = 0;
        spec.drift_x = 3.0;
        spec.drift_y = 1.5;
        settings.hpt = 0;
        settings.wpr = 0;
    } else if (name == "shake") {
        spec.shake = 6.0;
        spec.rotation = 0.4;
    } else {
        throw std::runtime_error("scenes: unknown scene " + name);
    }

    // explicit overrides
    spec.width = settings.width = int(options.number("width", 1280));
    spec.height = settings.height = int(options.number("height", 800));
    spec.seed = uint64_t(options.number("seed", 1));
    spec.shake = options.number("shake", spec.shake);
    spec.rotation = options.number("rotation", spec.rotation);
    spec.drift_x = options.number("drift-x", spec.drift_x);
    spec.drift_y = options.number("drift-y", spec.drift_y);
    spec.noise = options.number("noise", spec.noise);
    spec.sky = int(options.number("sky", spec.sky));
    spec.body = int(options.number("body", spec.body));
    settings.hpt = int(options.number("hpt", settings.hpt));
    settings.hpb = int(options.number("hpb", settings.hpb));
    settings.wpl = int(options.number("wpl", settings.wpl));
    settings.wpr = int(options.number("wpr", settings.wpr));
    settings.harris_thresh = uint32_t(options.number("harris", settings.harris_thresh));
    settings.huber_k = int(options.number("huber-k", settings.huber_k));
    settings.min_eig = int(options.number("min-eig", settings.min_eig));
    settings.iter_max = int(options.number("iter-max", settings.iter_max));
    settings.stop_eps = int(options.number("stop-eps", settings.stop_eps));
    settings.rt_thresh = int(options.number("rt-thresh", settings.rt_thresh));
    int frames = int(options.number("frames", 60));
    if (settings.width % 4 || settings.height % 4 || settings.width < 64 || settings.height < 64 ||
        settings.width > 1280 || settings.height > 800)
        throw std::runtime_error("scenes: geometry outside the specification's range");

    std::printf("scene %s: %dx%d, %d frames, seed %llu, shake %.2f px, rotation %.2f deg, drift %.2f,%.2f px, "
                "noise %.1f, sky %d%%, body %d%%\n",
                name.c_str(), spec.width, spec.height, frames, (unsigned long long)spec.seed, spec.shake,
                spec.rotation, spec.drift_x, spec.drift_y, spec.noise, spec.sky, spec.body);
    std::printf("settings: ROI %d/%d/%d/%d, HARRIS_THRESH %u, HUBER_K %d, MIN_EIG %d, ITER_MAX %d, STOP_EPS %d, "
                "RT_THRESH %d\n",
                settings.hpt, settings.hpb, settings.wpl, settings.wpr, settings.harris_thresh, settings.huber_k,
                settings.min_eig, settings.iter_max, settings.stop_eps, settings.rt_thresh);
    std::printf("%5s %5s %5s %6s %5s %5s %5s %5s %5s %5s %7s %8s %8s %8s\n", "frame", "live", "tried", "passed",
                "rt", "eig", "out", "left", "sing", "seed", "reject", "motion", "err_mean", "err_p95");

    Scene scene(spec);
    std::vector<Slot> slots(SLOTS);
    Pyramid previous;
    std::vector<double> all_errors;
    long tried_total = 0, failed_total = 0, live_total = 0;
    long status_total[8] = {};
    long passes_total = 0;
    long border_tried = 0, border_passed = 0;
    std::vector<double> border_errors;
    std::vector<double> frame_reject;
    FitGroup fit_tracked, fit_round_trip, fit_other, fit_wrong;

    for (int t = 0; t < frames; t++) {
        Pyramid current = build_pyramid(scene.render(t), spec.width, spec.height);
        std::vector<Candidate> table = detect_corners(current.level[0], settings);
        std::vector<Slot> before = slots;
        BatchResult batch = run_batch(slots, t ? &previous : nullptr, current, table, settings, t > 0, {});

        // compare tracked points with the known motion
        int status_count[8] = {};
        int tried = 0, seeded = 0;
        std::vector<double> errors;
        double motion = 0;
        for (const Record& r : batch.records) {
            if (r.seed) seeded++;
            if (r.status == STATUS_WAS_FREE) continue;
            tried++;
            status_count[r.status]++;
            double tx, ty;
            scene.move(t - 1, t, r.prev_x / 32.0, r.prev_y / 32.0, &tx, &ty);
            motion += std::hypot(tx - r.prev_x / 32.0, ty - r.prev_y / 32.0);
            double error = std::hypot(r.new_x / 32.0 - tx, r.new_y / 32.0 - ty);
            if (r.status == STATUS_TRACKED) errors.push_back(error);

            // sort fields by status, and tracked points more than a pixel off
            if (t > 0) {
                if (r.status == STATUS_TRACKED)
                    fit_tracked.add(r);
                else if (r.status == STATUS_ROUND_TRIP)
                    fit_round_trip.add(r);
                else
                    fit_other.add(r);
                if (r.status == STATUS_TRACKED && error > 1.0) fit_wrong.add(r);
            }

            // points within 8 pixels of the image border
            int x = r.prev_x >> 5, y = r.prev_y >> 5;
            if (t > 0 && (x < 8 || y < 8 || x >= spec.width - 8 || y >= spec.height - 8)) {
                border_tried++;
                if (r.status == STATUS_TRACKED) {
                    border_passed++;
                    border_errors.push_back(error);
                }
            }
        }
        int failed = tried - status_count[STATUS_TRACKED];
        double reject = tried ? double(failed) / tried : 0;
        double mean = 0;
        for (double e : errors) mean += e;
        if (!errors.empty()) mean /= errors.size();
        std::printf("%5d %5d %5d %6d %5d %5d %5d %5d %5d %5d %6.1f%% %8.2f %8.3f %8.3f\n", t, batch.live, tried,
                    status_count[0], status_count[1], status_count[2], status_count[3], status_count[4],
                    status_count[5], seeded, 100 * reject, tried ? motion / tried : 0.0, mean,
                    percentile(errors, 0.95));
        std::fflush(stdout);

        if (t > 0) {
            all_errors.insert(all_errors.end(), errors.begin(), errors.end());
            tried_total += tried;
            failed_total += failed;
            frame_reject.push_back(reject);
            for (int s = 0; s < 8; s++) status_total[s] += status_count[s];
            passes_total += batch.iterations.passes;
        }
        live_total += batch.live;
        previous = current;
    }

    // scene summary
    double mean = 0;
    for (double e : all_errors) mean += e;
    if (!all_errors.empty()) mean /= all_errors.size();
    std::printf("summary %s: tracked %zu, error mean %.3f px, p95 %.3f px, max %.3f px\n", name.c_str(),
                all_errors.size(), mean, percentile(all_errors, 0.95), percentile(all_errors, 1.0));
    std::printf("summary %s: rejection %.2f%% of %ld tracks (round trip %ld, eigenvalue %ld, outside %ld, "
                "left patch %ld, singular %ld), worst frame %.1f%%, mean live %.1f\n",
                name.c_str(), tried_total ? 100.0 * failed_total / tried_total : 0.0, tried_total, status_total[1],
                status_total[2], status_total[3], status_total[4], status_total[5],
                100 * percentile(frame_reject, 1.0), double(live_total) / frames);
    double border_mean = 0;
    for (double e : border_errors) border_mean += e;
    if (!border_errors.empty()) border_mean /= border_errors.size();
    std::printf("summary %s: within 8 px of the border %ld tracks, %ld passed, error mean %.3f px, p95 %.3f px\n",
                name.c_str(), border_tried, border_passed, border_mean, percentile(border_errors, 0.95));
    std::printf("summary %s: %.2f iteration passes per track and level\n", name.c_str(),
                tried_total ? double(passes_total) / (tried_total * 2 * LEVELS) : 0.0);
    print_fit(name, "tracked", fit_tracked);
    print_fit(name, "round trip", fit_round_trip);
    print_fit(name, "other", fit_other);
    print_fit(name, "err > 1 px", fit_wrong);

    // bad tracks above the 95th percentile of tracked points
    double limit = percentile(fit_tracked.codes, 0.95);
    auto above = [&](const FitGroup& group) {
        return std::count_if(group.codes.begin(), group.codes.end(), [&](double code) { return code > limit; });
    };
    std::printf("summary %s: above the tracked p95 code %.0f: %ld of %zu round-trip failures, %ld of %zu tracked "
                "points more than 1 px off\n",
                name.c_str(), limit, long(above(fit_round_trip)), fit_round_trip.codes.size(), long(above(fit_wrong)),
                fit_wrong.codes.size());
    return 0;
}

}  // namespace talus
