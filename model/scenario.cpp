// Scenario vectors
#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>

#include "commands.h"
#include "scene.h"
#include "talus_model.h"

namespace talus {

namespace {

constexpr int64_t NS = 1000;
constexpr int64_t US = 1000000;
constexpr int64_t GUARD = 2 * US;
constexpr int64_t ACCESS = 1 * US;
constexpr int64_t RETURN_TO_FRAME = 40 * US;
constexpr int64_t RETURN_DETECT = 11378 * NS;
constexpr int64_t RELEASE_MARGIN = 50 * NS;
constexpr int64_t MARGIN = 100 * NS;
constexpr int64_t START_GAP = 30 * US;
// The testbench's PLL model starts its outputs on the second reference edge
// after the reference returns and locks 5 us later.
constexpr int64_t RELOCK = 5060 * NS;
constexpr int DELAY = 6;
constexpr int GAP = 32;

// clk_trk runs at 90 MHz
int64_t trk_cycles(int64_t n) { return n * 100000 / 9; }

enum Op { OP_WRITE = 0, OP_STOP = 1, OP_SHORT = 2, OP_LENGTH = 3, OP_RESET = 4, OP_READ = 5, OP_RETURN = 6, OP_UNLOCK = 7 };

const char* const CAMERA_REGISTER[] = {"WIDTH", "HEIGHT", "ROI", "HARRIS_THRESH", "HUBER_K",
                                       "MIN_EIG", "TRACK", "CUTOFF", "CONTROL"};
constexpr int STAGING = 9;
const uint32_t STAGING_MASK[STAGING] = {0x7FF, 0x3FF, 0x7F7F7F7F, 0xFFFFFFFF, 0xFFFF, 0xFFFF, 0x00FF0F0F, 0x3FF, 1};
const uint32_t STAGING_RESET[STAGING] = {1280, 800, 0, 4096, 1024, 64, 0x00200208, 790, 1};

struct Event {
    int cam = 0, frame = -1, line = -1;
    int op = 0;
    int64_t a = 0, b = 0;
    int64_t phase = RETURN_TO_FRAME;
    int order = 0;
    int source_line = 0;
    int64_t time = 0, end = 0;
};

struct CameraConfig {
    int64_t period = 0, start = -1, clock_start = 0;
    int frames = 0;
    SceneSpec scene;
};

// One frame as the sensor sends it
struct SensorFrame {
    int index = 0;
    int64_t rise = 0, fall = 0;
    int lines = 0;
    bool stopped = false;
    int64_t stop_time = 0;
    // clock return before this frame, and the first sensor cycle sent after it
    int64_t returned = -1;
    int64_t first_cycle = 0;
    bool lost = false;
    // rises inside the release window, where either outcome is allowed
    bool near_release = false;
    bool outcome_known = true;
    // time the clock of a stopped frame returns
    int64_t resume = -1;
    std::map<int, int> length;
};

using RegisterSet = std::vector<uint32_t>;

struct Token {
    int64_t time;
    int value;
};

// A change of a status register or interrupt bit that lands somewhere from lo to hi
enum ChangeKind { CHANGE_FRAME, CHANGE_LATE, CHANGE_ERROR, CHANGE_LOSS, CHANGE_BLOCK, CHANGE_PRESENT, CHANGE_LIVE };

struct Change {
    int64_t lo = 0, hi = 0;
    int cam = 0;
    ChangeKind kind = CHANGE_FRAME;
    bool sure = true;
    uint32_t value = 0;
};

class ScenarioError : public std::runtime_error {
public:
    ScenarioError(int line, const std::string& what)
        : std::runtime_error("scenario.txt:" + std::to_string(line) + ": " + what) {}
};

int64_t parse_number(const std::string& text, int line) {
    try {
        size_t used = 0;
        long long value = std::stoll(text, &used, 0);
        if (used != text.size()) throw std::invalid_argument(text);
        return value;
    } catch (const std::exception&) {
        throw ScenarioError(line, "not a number: " + text);
    }
}

int register_address(const std::string& name, int line) {
    static const std::map<std::string, int> global = {{"ID", 0},         {"STATUS", 1},     {"COMMIT", 2},
                                                      {"IRQ_STATUS", 3}, {"IRQ_ENABLE", 4}, {"SCRATCH", 5}};
    static const char* const counters[] = {"FRAME_COUNT", "LATE_COUNT", "ERROR_COUNT", "LOSS_COUNT", "LIVE_COUNT"};
    auto it = global.find(name);
    if (it != global.end()) return it->second;
    if (name.size() > 2 && (name[0] == 'A' || name[0] == 'B') && name[1] == '.') {
        int base = name[0] == 'A' ? 0x100 : 0x200;
        std::string field = name.substr(2);
        for (int k = 0; k < STAGING; k++)
            if (field == CAMERA_REGISTER[k]) return base + k;
        for (int k = 0; k < 5; k++)
            if (field == counters[k]) return base + 0x10 + k;
    }
    return int(parse_number(name, line));
}

struct Scenario {
    int width = 0, height = 0, hblank = -1, vblank = -1, fvlv = -1;
    CameraConfig camera[2];
    std::vector<Event> events;
    int late_expected[2] = {-1, -1};
};

Scenario parse(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw std::runtime_error("cannot read " + path);
    Scenario s;
    std::string text;
    int line_number = 0, order = 0;
    bool scene_given[2] = {false, false};
    while (std::getline(file, text)) {
        line_number++;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.resize(hash);
        std::istringstream in(text);
        std::vector<std::string> word;
        for (std::string w; in >> w;) word.push_back(w);
        if (word.empty()) continue;
        const std::string& key = word[0];
        auto need = [&](size_t n) {
            if (word.size() != n) throw ScenarioError(line_number, key + " takes " + std::to_string(n - 1) + " fields");
        };
        auto number = [&](size_t k) { return parse_number(word.at(k), line_number); };
        auto camera_index = [&](size_t k) {
            int64_t c = number(k);
            if (c != 0 && c != 1) throw ScenarioError(line_number, "camera must be 0 or 1");
            return int(c);
        };

        if (key == "geometry") {
            need(3);
            s.width = int(number(1));
            s.height = int(number(2));
        } else if (key == "blanking") {
            need(4);
            s.hblank = int(number(1));
            s.vblank = int(number(2));
            s.fvlv = int(number(3));
        } else if (key == "camera") {
            if (word.size() < 2 || word.size() % 2) throw ScenarioError(line_number, "camera CAM then key value pairs");
            CameraConfig& c = s.camera[camera_index(1)];
            for (size_t k = 2; k + 1 < word.size(); k += 2) {
                if (word[k] == "period")
                    c.period = number(k + 1);
                else if (word[k] == "start")
                    c.start = number(k + 1);
                else if (word[k] == "frames")
                    c.frames = int(number(k + 1));
                else if (word[k] == "clock_start")
                    c.clock_start = number(k + 1);
                else
                    throw ScenarioError(line_number, "unknown camera key " + word[k]);
            }
        } else if (key == "late") {
            need(3);
            s.late_expected[camera_index(1)] = int(number(2));
        } else if (key == "scene") {
            if (word.size() < 2) throw ScenarioError(line_number, "scene CAM then key value pairs");
            int cam = camera_index(1);
            SceneSpec& spec = s.camera[cam].scene;
            scene_given[cam] = true;
            for (size_t k = 2; k < word.size(); k += 2) {
                if (k + 1 >= word.size()) throw ScenarioError(line_number, "missing value for " + word[k]);
                const std::string& v = word[k + 1];
                double value = 0;
                if (word[k] != "side") {
                    try {
                        value = std::stod(v);
                    } catch (const std::exception&) {
                        throw ScenarioError(line_number, "not a number: " + v);
                    }
                }
                if (word[k] == "seed")
                    spec.seed = uint64_t(value);
                else if (word[k] == "shake")
                    spec.shake = value;
                else if (word[k] == "rotation")
                    spec.rotation = value;
                else if (word[k] == "drift_x")
                    spec.drift_x = value;
                else if (word[k] == "drift_y")
                    spec.drift_y = value;
                else if (word[k] == "noise")
                    spec.noise = value;
                else if (word[k] == "sky")
                    spec.sky = int(value);
                else if (word[k] == "body")
                    spec.body = int(value);
                else if (word[k] == "gain_frame")
                    spec.gain_frame = int(value);
                else if (word[k] == "gain") {
                    if (value <= 0.0 || value > 16.0) throw ScenarioError(line_number, "gain must be above 0 and at most 16");
                    spec.gain = value;
                } else if (word[k] == "block_frame")
                    spec.block_frame = int(value);
                else if (word[k] == "block_x")
                    spec.block_x = int(value);
                else if (word[k] == "block_y")
                    spec.block_y = int(value);
                else if (word[k] == "block_size") {
                    if (value < 1) throw ScenarioError(line_number, "block_size must be at least 1");
                    spec.block_size = int(value);
                } else if (word[k] == "block_level") {
                    if (value < 0 || value > 4095) throw ScenarioError(line_number, "block_level must be 0 to 4095");
                    spec.block_level = int(value);
                }
                else if (word[k] == "side") {
                    if (v != "left" && v != "right") throw ScenarioError(line_number, "side is left or right");
                    spec.body_side = v == "right";
                } else
                    throw ScenarioError(line_number, "unknown scene key " + word[k]);
            }
        } else {
            Event e;
            e.source_line = line_number;
            e.order = order++;
            if (word.size() < 4) throw ScenarioError(line_number, "unknown line or missing CAM FRAME LINE: " + key);
            e.frame = int(number(2));
            e.cam = e.frame < 0 && word[1] == "-1" ? 0 : camera_index(1);
            e.line = int(number(3));
            if (key == "write") {
                need(6);
                e.op = OP_WRITE;
                e.a = register_address(word[4], line_number);
                e.b = number(5);
            } else if (key == "commit") {
                need(4);
                e.op = OP_WRITE;
                e.a = 2;
                e.b = 1;
            } else if (key == "read") {
                need(5);
                e.op = OP_READ;
                e.a = register_address(word[4], line_number);
            } else if (key == "stop") {
                if (word.size() != 6 && word.size() != 7)
                    throw ScenarioError(line_number, "stop takes 5 or 6 fields");
                e.op = OP_STOP;
                e.a = number(4);
                e.b = number(5);
                if (word.size() == 7) e.phase = number(6) * NS;
            } else if (key == "short") {
                need(5);
                e.op = OP_SHORT;
                e.a = number(4);
            } else if (key == "length") {
                need(5);
                e.op = OP_LENGTH;
                e.a = number(4);
            } else if (key == "reset") {
                need(5);
                e.op = OP_RESET;
                e.a = number(4);
            } else if (key == "unlock") {
                need(5);
                e.op = OP_UNLOCK;
                e.a = number(4);
                e.b = e.a + RELOCK / NS;
            } else {
                throw ScenarioError(line_number, "unknown line " + key);
            }
            if (e.frame < -1) throw ScenarioError(line_number, "frame must be -1 or more");
            if (e.op == OP_WRITE && (e.b < 0 || e.b > 0xFFFFFFFFll))
                throw ScenarioError(line_number, "data must be a 32-bit unsigned value");
            s.events.push_back(e);
        }
    }

    // check the geometry and timing
    if (s.width % 4 || s.width < 64 || s.width > 1280 || s.height % 4 || s.height < 64 || s.height > 800)
        throw std::runtime_error("scenario: geometry must be multiples of 4 within 64..1280 x 64..800");
    if (s.hblank < 16 || s.vblank < 1 || s.fvlv < 16)
        throw std::runtime_error("scenario: blanking needs hblank >= 16, vblank >= 1 and fvlv >= 16 (FV to LV)");
    for (int c = 0; c < 2; c++) {
        CameraConfig& cam = s.camera[c];
        if (cam.period <= 0 || cam.start < 0 || cam.frames < 1)
            throw std::runtime_error("scenario: camera " + std::to_string(c) + " needs period, start and frames");
        if (!scene_given[c]) cam.scene.seed = 1 + c;
        cam.scene.width = s.width;
        cam.scene.height = s.height;
    }
    return s;
}

class Model {
public:
    Model(const Scenario& s, const std::map<std::pair<int, int>, std::vector<int>>& timeouts, bool timeouts_given,
          const std::map<std::pair<int, int>, bool>& outcomes)
        : s_(s), timeouts_(timeouts), timeouts_given_(timeouts_given), outcomes_(outcomes) {}
    void run(const std::string& out);

private:
    int64_t line_period(int c) const { return int64_t(s_.width + s_.hblank) * s_.camera[c].period; }
    int64_t frame_period(int c) const { return int64_t(s_.height + s_.vblank) * line_period(c); }
    int64_t line_time(int c, const SensorFrame& f, int line) const {
        return line < 0 ? f.rise : f.rise + (int64_t(s_.fvlv) + int64_t(line) * (s_.width + s_.hblank)) * s_.camera[c].period;
    }
    const SensorFrame* sensor_frame(int c, int index) const {
        for (const SensorFrame& f : timeline_[c])
            if (f.index == index) return &f;
        return nullptr;
    }
    void build_timelines();
    void check_outcomes() const;
    void place_events();
    void check_guards();
    void simulate();
    void forward_camera(int c);
    Settings tag_settings(const RegisterSet& set, int c) const;
    RegisterSet committed_at(int64_t t) const;
    uint32_t read_value(const Event& e) const;
    uint32_t predict_status(const Event& e) const;
    int64_t last_reset_before(int64_t t) const;
    // A lock loss holds the system reset until the PLL has locked again.
    static bool system_reset(const Event& e) { return e.op == OP_RESET || e.op == OP_UNLOCK; }
    static int64_t reset_length(const Event& e) { return e.op == OP_UNLOCK ? e.b * NS : e.a * NS; }
    void add_change(int c, ChangeKind kind, int64_t lo, int64_t hi, bool sure = true, uint32_t value = 0) {
        changes_.push_back({lo, hi, c, kind, sure, value});
    }

    const Scenario& s_;
    std::map<std::pair<int, int>, std::vector<int>> timeouts_;
    bool timeouts_given_;
    std::map<std::pair<int, int>, bool> outcomes_;
    std::vector<SensorFrame> timeline_[2];
    // first frame of each camera whose outcome is not known yet
    int64_t unknown_from_[2] = {INT64_MAX, INT64_MAX};
    std::string release_text_, pyramid_text_[2];
    std::vector<Event> ordered_;
    std::vector<std::pair<int64_t, RegisterSet>> commits_;
    std::vector<Token> tokens_[2];
    std::vector<std::vector<uint16_t>> images_[2];
    std::vector<std::pair<int64_t, int64_t>> resets_;
    std::map<int, RegisterSet> staged_at_event_;
    int block_count_[2] = {0, 0}, record_total_[2] = {0, 0}, late_total_[2] = {0, 0};
    std::vector<Change> changes_;
};

void Model::build_timelines() {
    for (int c = 0; c < 2; c++) {
        const CameraConfig& cam = s_.camera[c];
        std::map<int, const Event*> stop, short_frame;
        std::map<int, std::map<int, int>> length;
        for (const Event& e : s_.events) {
            if (e.cam != c) continue;
            if ((e.op == OP_STOP || e.op == OP_SHORT || e.op == OP_LENGTH) && e.frame < 0)
                throw ScenarioError(e.source_line, "sensor events need a frame");
            if (e.op == OP_STOP) {
                if (stop.count(e.frame)) throw ScenarioError(e.source_line, "two clock stops in one frame");
                if (e.a < 5000) throw ScenarioError(e.source_line, "an outage must last at least 5000 ns to be detected");
                if (e.b <= e.frame || e.b >= cam.frames)
                    throw ScenarioError(e.source_line, "the next frame must follow the stopped one and be sent");
                if (e.line < 0 || e.line >= s_.height + s_.vblank)
                    throw ScenarioError(e.source_line, "a clock stop needs a line from 0 to height + vblank - 1");
                stop[e.frame] = &e;
            } else if (e.op == OP_SHORT) {
                if (e.a < 1 || e.a >= s_.height) throw ScenarioError(e.source_line, "short frame needs 1..height-1 lines");
                if (e.line >= e.a) throw ScenarioError(e.source_line, "a short frame event must come before FV falls");
                short_frame[e.frame] = &e;
            } else if (e.op == OP_LENGTH) {
                int limit = s_.width + std::min(s_.hblank, s_.fvlv) / 2;
                if (e.line < 0 || e.line >= s_.height) throw ScenarioError(e.source_line, "line length needs an active line");
                if (e.a < 1 || e.a > limit || e.a == s_.width)
                    throw ScenarioError(e.source_line, "wrong line length must differ from width and be 1.." + std::to_string(limit));
                length[e.frame][e.line] = int(e.a);
            }
        }

        int64_t rise = cam.start, returned = -1;
        for (int index = 0; index < cam.frames;) {
            SensorFrame f;
            f.index = index;
            f.rise = rise;

            // The sensor side leaves its clock-loss reset 1,044 or 1,045 clk_trk
            // cycles plus up to 3 sensor cycles after the clock returns, and
            // capture takes a frame whose FV is launched on the third sensor edge
            // after that or later. The sensor launches FV on its first edge after
            // the rise time here, so a frame in the window can go either way.
            if (returned >= 0) {
                int64_t period = cam.period;
                int64_t early = trk_cycles(1044) + period - RELEASE_MARGIN;
                int64_t late = trk_cycles(1045) + 6 * period + RELEASE_MARGIN;
                int64_t since = f.rise - returned;
                f.returned = returned;
                f.lost = since < early;
                if (since >= early && since <= late) {
                    f.near_release = true;
                    auto known = outcomes_.find({c, index});
                    f.outcome_known = known != outcomes_.end();
                    f.lost = !f.outcome_known || !known->second;
                    if (!f.outcome_known) unknown_from_[c] = std::min(unknown_from_[c], f.rise);
                    std::printf("vectors: camera %d frame %d rises %.1f ns after its clock returns, inside the release "
                                "window from %.1f to %.1f ns: %s\n",
                                c, index, since / 1000.0, early / 1000.0, late / 1000.0,
                                !f.outcome_known ? "outcome recorded by the first run" :
                                f.lost ? "not forwarded" : "forwarded");
                    release_text_ += std::to_string(c) + " " + std::to_string(index) + " " +
                                     std::to_string(f.outcome_known ? int(!f.lost) : -1) + "\n";
                }
                if (f.rise < returned) f.first_cycle = (returned - f.rise + cam.period - 1) / cam.period;
                returned = -1;
            }
            f.lines = short_frame.count(index) ? int(short_frame[index]->a) : s_.height;
            f.length = length[index];
            int last = f.length.count(f.lines - 1) ? f.length[f.lines - 1] : s_.width;
            f.fall = line_time(c, f, f.lines - 1) + int64_t(last + s_.fvlv) * cam.period;
            if (stop.count(index)) {
                const Event& e = *stop[index];
                f.stopped = true;
                f.stop_time = line_time(c, f, e.line);
                if (e.line < f.lines) f.lines = e.line;
                if (f.near_release)
                    throw ScenarioError(e.source_line, "a clock stop in a frame that rises inside the release window");
                if (f.lost) throw ScenarioError(e.source_line, "a clock stop in a frame that is never forwarded");
                timeline_[c].push_back(f);
                returned = f.stop_time + e.a * NS;
                timeline_[c].back().resume = returned;
                rise = returned + e.phase;
                if (e.phase < 0 && -e.phase >= int64_t(s_.fvlv) * cam.period + int64_t(s_.height - 1) * line_period(c))
                    throw ScenarioError(e.source_line, "a negative return phase must end inside the active lines");
                index = int(e.b);
                continue;
            }
            timeline_[c].push_back(f);
            rise += frame_period(c);
            index++;
        }
    }
}

void Model::check_outcomes() const {
    for (auto& o : outcomes_) {
        const SensorFrame* f = sensor_frame(o.first.first, o.first.second);
        if (!f || !f->near_release)
            throw std::runtime_error("outcomes: camera " + std::to_string(o.first.first) + " frame " +
                                     std::to_string(o.first.second) + " does not rise inside a release window");
    }
}

void Model::place_events() {
    // time each event at its line start
    int pre = 0;
    for (const Event& e : s_.events) {
        Event p = e;
        if (e.frame < 0) {
            p.time = int64_t(pre++) * ACCESS;
        } else {
            const SensorFrame* f = sensor_frame(e.cam, e.frame);
            if (!f) throw ScenarioError(e.source_line, "camera " + std::to_string(e.cam) + " never sends frame " + std::to_string(e.frame));
            if (e.line < -1 || e.line >= s_.height + s_.vblank)
                throw ScenarioError(e.source_line, "line must be -1..height+vblank-1");
            p.time = line_time(e.cam, *f, e.line);
            if (f->stopped && p.time > f->stop_time)
                throw ScenarioError(e.source_line, "event after the clock of its camera stopped");
            if (f->returned >= 0 && p.time < f->returned)
                throw ScenarioError(e.source_line, "event before the clock of its camera returned");
        }
        ordered_.push_back(p);
    }
    for (int c = 0; c < 2; c++)
        if (s_.camera[c].start < START_GAP + pre * ACCESS)
            throw std::runtime_error("scenario: camera " + std::to_string(c) + " must start at least " +
                                     std::to_string((START_GAP + pre * ACCESS) / NS) + " ns after time zero");

    // A late clock starts after the power-up reset and the host events before the first frame.
    for (int c = 0; c < 2; c++) {
        int64_t clock_start = s_.camera[c].clock_start;
        if (clock_start == 0) continue;
        if (clock_start < START_GAP + pre * ACCESS)
            throw std::runtime_error("scenario: camera " + std::to_string(c) + " clock_start must be at least " +
                                     std::to_string((START_GAP + pre * ACCESS) / NS) + " ns after time zero");
        if (s_.camera[c].start < clock_start + GUARD)
            throw std::runtime_error("scenario: camera " + std::to_string(c) +
                                     " must start its first frame at least 2 us after its clock starts");
    }
    std::stable_sort(ordered_.begin(), ordered_.end(), [](const Event& a, const Event& b) {
        if (a.time != b.time) return a.time < b.time;
        return a.order < b.order;
    });

    // queue host accesses one after another
    int64_t bus_free = 0;
    for (Event& e : ordered_) {
        e.end = e.time;
        if (e.op == OP_WRITE || e.op == OP_READ) {
            e.time = std::max(e.time, bus_free);
            e.end = e.time + ACCESS;
            bus_free = e.end;
        }
    }
}

void Model::check_guards() {
    // The window is closed, except that an edge exactly at its end passes.
    auto near_edge = [&](int c, int64_t lo, int64_t hi, int64_t* edge) {
        for (const SensorFrame& f : timeline_[c]) {
            // a stopped frame keeps its nominal FV fall, since the stop may land late
            int64_t edges[2] = {f.rise, f.fall};
            for (int64_t t : edges)
                if (t >= 0 && t >= lo && t < hi) {
                    *edge = t;
                    return true;
                }
        }
        return false;
    };
    for (const Event& e : ordered_) {
        int64_t edge = 0;
        std::vector<std::pair<int64_t, int64_t>> windows;
        std::vector<int> cams;
        if (e.op == OP_WRITE && e.a == 2) {
            windows.push_back({e.time - GUARD, e.end + GUARD});
            cams = {0, 1};
        } else if (e.op == OP_STOP) {
            windows.push_back({e.time - GUARD, e.time + GUARD});
            cams = {e.cam};
        } else if (system_reset(e)) {
            windows.push_back({e.time - GUARD, e.time + GUARD});
            windows.push_back({e.time + reset_length(e) - GUARD, e.time + reset_length(e) + GUARD});
            cams = {0, 1};
        }
        for (auto& w : windows)
            for (int c : cams)
                if (near_edge(c, w.first, w.second, &edge))
                    throw ScenarioError(e.source_line, "event within 2 us of an FV edge of camera " + std::to_string(c) +
                                                           " (edge at " + std::to_string(edge / NS) + " ns)");
        if (system_reset(e)) {
            if (e.op == OP_RESET && e.a < 100) throw ScenarioError(e.source_line, "RESET_N pulse must be at least 100 ns");
            if (e.op == OP_UNLOCK && e.a < 1000)
                throw ScenarioError(e.source_line, "the reference must stop for at least 1000 ns to drop the lock");
            // A reset that ends before a late clock could have been detected
            // leaves its present-once flag clear, and one that starts after
            // the detection finds it set. Between the two the flag depends on
            // where the reset falls against the monitor's count.
            for (int c = 0; c < 2; c++) {
                int64_t start = s_.camera[c].clock_start;
                int64_t end = e.time + reset_length(e);
                bool before = end + GUARD <= start + RETURN_DETECT;
                bool after = e.time >= start + RETURN_DETECT + GUARD;
                if (start > 0 && !before && !after)
                    throw ScenarioError(e.source_line, "a system reset while the late clock of camera " +
                                                           std::to_string(c) + " is detected is not modelled");
            }
            resets_.push_back({e.time, e.time + reset_length(e) + GUARD});
        }
    }

    // host accesses never meet a reset
    for (const Event& e : ordered_)
        if (e.op == OP_WRITE || e.op == OP_READ)
            for (auto& r : resets_)
                if (e.end > r.first - GUARD && e.time < r.second + GUARD)
                    throw ScenarioError(e.source_line, "host access within 2 us of a system reset");
}

Settings Model::tag_settings(const RegisterSet& set, int c) const {
    const uint32_t* r = &set[c * STAGING];
    Settings t;
    t.width = r[0] & 0x7FF;
    t.height = r[1] & 0x3FF;
    t.hpt = r[2] & 0x7F;
    t.hpb = (r[2] >> 8) & 0x7F;
    t.wpl = (r[2] >> 16) & 0x7F;
    t.wpr = (r[2] >> 24) & 0x7F;
    t.harris_thresh = r[3];
    t.huber_k = r[4] & 0xFFFF;
    t.min_eig = r[5] & 0xFFFF;
    t.iter_max = r[6] & 0xF;
    t.stop_eps = (r[6] >> 8) & 0xF;
    t.rt_thresh = (r[6] >> 16) & 0xFF;
    t.cutoff = r[7] & 0x3FF;
    t.track_enable = r[8] & 1;
    return t;
}

RegisterSet Model::committed_at(int64_t t) const {
    RegisterSet set;
    for (auto& c : commits_)
        if (c.first <= t) set = c.second;
    return set;
}

int64_t Model::last_reset_before(int64_t t) const {
    int64_t start = INT64_MIN;
    for (auto& r : resets_)
        if (r.first < t) start = std::max(start, r.first);
    return start;
}

// Predict STATUS, IRQ_STATUS or a counter from the changes since the last
// reset. A change whose window meets the access, or an IRQ_STATUS clear
// that meets a change of a bit it clears, rejects the scenario.
uint32_t Model::predict_status(const Event& e) const {
    int address = int(e.a);
    int c = (address >> 8) - 1, offset = address & 0xFF;
    int64_t reset = last_reset_before(e.time);
    auto fail = [&](const std::string& why) {
        char name[8];
        std::snprintf(name, sizeof name, "%04X", address);
        return ScenarioError(e.source_line, "cannot predict register 0x" + std::string(name) + ": " + why);
    };
    auto meets = [&](const Change& ch, int64_t lo, int64_t hi) { return ch.hi >= lo && ch.lo <= hi; };
    auto kind_name = [](ChangeKind k) {
        static const char* const names[] = {"frame start", "late block", "frame error", "clock loss", "block sent",
                                            "clock return", "batch end"};
        return std::string(names[k]);
    };

    if (address == 1) {
        // STATUS: the clock monitors count a clock absent until it has run 1,024 clk_trk cycles
        if (e.frame < 0) throw fail("STATUS is not predicted before the first frame");
        uint32_t value = 1;
        for (int cam = 0; cam < 2; cam++) {
            // a late clock is absent until the monitor has seen it run, and
            // present after a reset that starts once it runs
            bool present = s_.camera[cam].clock_start == 0 ||
                           (reset != INT64_MIN && reset > s_.camera[cam].clock_start);
            std::vector<Change> list;
            for (const Change& ch : changes_)
                if (ch.cam == cam && (ch.kind == CHANGE_LOSS || ch.kind == CHANGE_PRESENT) && ch.lo > reset)
                    list.push_back(ch);
            // Whether a clock that ran through a system reset counts as present at once is left open.
            if (reset != INT64_MIN) {
                int64_t end = 0;
                for (auto& r : resets_)
                    if (r.first == reset) end = r.second - GUARD;
                if (e.time < end + RETURN_DETECT + GUARD)
                    throw fail("STATUS within " + std::to_string((RETURN_DETECT + GUARD) / NS) +
                               " ns after a system reset");

                // a clock that is stopped when the reset ends stays absent until its return
                for (const SensorFrame& f : timeline_[cam])
                    if (f.stopped && f.stop_time < end && f.resume + RETURN_DETECT + GUARD > end) {
                        if (f.resume + RETURN_DETECT - US < end + GUARD)
                            throw fail("a clock return within 2 us of a reset");
                        present = false;
                    }
            }
            std::sort(list.begin(), list.end(), [](const Change& a, const Change& b) { return a.lo < b.lo; });
            for (const Change& ch : list) {
                if (meets(ch, e.time, e.end)) throw fail(kind_name(ch.kind) + " of camera " + std::to_string(cam) +
                                                         " during the read");
                if (ch.hi < e.time) present = ch.kind == CHANGE_PRESENT;
            }
            if (present) value |= 2u << cam;
        }
        return value;
    }

    if (address == 3) {
        // IRQ_STATUS: bits set by changes, cleared by writes of ones
        struct Step {
            int64_t lo, hi;
            uint32_t set, clear;
            bool sure;
        };
        std::vector<Step> steps;
        for (const Change& ch : changes_) {
            if (ch.lo <= reset) continue;
            int bit = ch.kind == CHANGE_BLOCK ? 0 : ch.kind == CHANGE_LATE ? 2 : ch.kind == CHANGE_LOSS ? 4 :
                      ch.kind == CHANGE_ERROR ? 6 : -1;
            if (bit < 0) continue;
            steps.push_back({ch.lo, ch.hi, 1u << (bit + ch.cam), 0, ch.sure});
        }
        for (const Event& w : ordered_)
            if (w.op == OP_WRITE && w.a == 3 && w.time > reset && w.end < e.time)
                steps.push_back({w.time, w.end, 0, uint32_t(w.b) & 0xFF, true});
        std::sort(steps.begin(), steps.end(), [](const Step& a, const Step& b) { return a.lo < b.lo; });
        uint32_t value = 0, unknown = 0;
        for (const Step& step : steps) {
            if (step.set && step.lo <= e.end && step.hi >= e.time)
                throw fail("an interrupt event lands during the read");
            if (step.lo > e.end) continue;
            if (step.clear) {
                for (const Step& other : steps)
                    if (other.set & step.clear && other.hi >= step.lo && other.lo <= step.hi)
                        throw fail("an IRQ_STATUS clear meets an event of a bit that it clears");
                value &= ~step.clear;
                unknown &= ~step.clear;
            } else if (step.sure) {
                value |= step.set;
            } else {
                unknown |= step.set;
            }
        }
        if (unknown) throw fail("a block cut by a reset or clock stop leaves an interrupt bit unknown");
        return value;
    }

    // LIVE_COUNT, predicted only where every batch end around the read leaves the same value
    if (offset == 0x14) {
        std::vector<Change> list;
        for (const Change& ch : changes_)
            if (ch.cam == c && ch.kind == CHANGE_LIVE && ch.lo > reset && ch.lo <= e.end) list.push_back(ch);
        std::stable_sort(list.begin(), list.end(), [](const Change& a, const Change& b) { return a.lo < b.lo; });
        uint32_t value = 0;
        bool known = true;
        std::set<uint32_t> possible;
        for (const Change& ch : list) {
            if (ch.hi < e.time) {
                value = ch.value;
                known = ch.sure;
            } else {
                if (!ch.sure) throw fail("a batch that was not done when its block was due ends during the read");
                possible.insert(ch.value);
            }
        }
        if (!known) throw fail("a batch that was not done when its block was due leaves LIVE_COUNT unknown");
        possible.insert(value);
        if (possible.size() > 1)
            throw fail("a batch end during the read changes LIVE_COUNT from " + std::to_string(value) + " to " +
                       std::to_string(*possible.rbegin() == value ? *possible.begin() : *possible.rbegin()));
        return value;
    }

    // counters of one camera
    ChangeKind kind = offset == 0x10 ? CHANGE_FRAME : offset == 0x11 ? CHANGE_LATE : offset == 0x12 ? CHANGE_ERROR
                                                                                                    : CHANGE_LOSS;
    uint32_t value = 0;
    for (const Change& ch : changes_) {
        if (ch.cam != c || ch.kind != kind || ch.lo <= reset || ch.lo > e.end) continue;
        if (meets(ch, e.time, e.end)) throw fail("a " + kind_name(kind) + " lands during the read");
        if (!ch.sure) throw fail("a " + kind_name(kind) + " of a cut frame may or may not have counted");
        value++;
    }
    return value & 0xFFFF;
}

uint32_t Model::read_value(const Event& e) const {
    const RegisterSet& staged = staged_at_event_.at(e.order);
    int address = int(e.a);
    if (address == 0) return 0x7A1C0002u;
    if (address == 1 || address == 3) return predict_status(e);
    if (((address >> 8) == 1 || (address >> 8) == 2) && (address & 0xFF) >= 0x10 && (address & 0xFF) <= 0x14)
        return predict_status(e);
    if (address == 4 || address == 5) return staged[2 * STAGING + address - 4];
    if (address == 2) return 0;
    int c = address >> 8, offset = address & 0xFF;
    if ((c == 1 || c == 2) && offset < STAGING) return staged[(c - 1) * STAGING + offset];
    if ((c == 1 || c == 2) && offset > 0x14) return 0;
    if (c == 0 && address > 5) return 0;
    if (c > 2) return 0;
    throw ScenarioError(e.source_line, "the model does not predict register 0x" + [&] {
        char b[8];
        std::snprintf(b, sizeof b, "%04X", address);
        return std::string(b);
    }());
}

void Model::simulate() {
    // registers: staging of both cameras, then IRQ_ENABLE and SCRATCH
    RegisterSet reset_set(2 * STAGING + 2, 0);
    for (int c = 0; c < 2; c++)
        for (int k = 0; k < STAGING; k++) reset_set[c * STAGING + k] = STAGING_RESET[k];
    RegisterSet staged = reset_set;
    commits_.push_back({INT64_MIN, reset_set});

    // apply host writes and resets in time order
    for (const Event& e : ordered_) {
        if (system_reset(e)) {
            staged = reset_set;
            commits_.push_back({e.time, reset_set});
        }
        staged_at_event_[e.order] = staged;
        if (e.op != OP_WRITE) continue;
        int address = int(e.a);
        uint32_t data = uint32_t(e.b);
        if (address == 2) {
            commits_.push_back({e.end, staged});
        } else if (address == 4 || address == 5) {
            staged[2 * STAGING + address - 4] = address == 4 ? (data & 0xFF) : data;
        } else if ((address >> 8) == 1 || (address >> 8) == 2) {
            int offset = address & 0xFF;
            if (offset < STAGING) staged[((address >> 8) - 1) * STAGING + offset] = data & STAGING_MASK[offset];
        }
    }
    std::stable_sort(commits_.begin(), commits_.end(),
                     [](const std::pair<int64_t, RegisterSet>& a, const std::pair<int64_t, RegisterSet>& b) {
                         return a.first < b.first;
                     });

    forward_camera(0);
    forward_camera(1);
}

// Frame as the channel captures it
struct ChannelFrame {
    const SensorFrame* sensor = nullptr;
    int number = 0;
    int segment = 0;
    bool resumed_start = false;
    bool after_reset = false;
    bool complete = false;
    int64_t cut = INT64_MAX;
    Settings tag;
    bool error = false;
};

void Model::forward_camera(int c) {
    int64_t period = s_.camera[c].period;

    // channel frames with their cuts and tags
    std::vector<ChannelFrame> frames;
    int number = 0, segment = 0;
    bool pending_resume = false, pending_reset = false;
    int64_t enabled_from = 0;
    size_t reset_seen = 0;
    const SensorFrame* last_stop = nullptr;
    std::vector<int64_t> losses;
    int64_t clock_start = s_.camera[c].clock_start;
    if (clock_start > 0) {
        // a reset under way when the clock starts may restart the monitor's count
        int64_t detected = clock_start + RETURN_DETECT + GUARD;
        for (auto& r : resets_)
            if (r.first <= clock_start && r.second > clock_start)
                detected = std::max(detected, r.second + RETURN_DETECT);
        add_change(c, CHANGE_PRESENT, clock_start + RETURN_DETECT - US, detected);
    }
    for (const SensorFrame& f : timeline_[c]) {
        while (reset_seen < resets_.size() && resets_[reset_seen].first < f.rise) {
            enabled_from = std::max(enabled_from, resets_[reset_seen].second);
            number = 0;
            segment++;

            // A clock that is still stopped when the reset ends is lost again
            // after it, and counts and flags like any other loss.
            int64_t end = resets_[reset_seen].second - GUARD;
            if (pending_resume && last_stop->resume < end + GUARD && last_stop->resume > end - GUARD)
                throw std::runtime_error("scenario: camera " + std::to_string(c) +
                                         " clock returns within 2 us of the end of a system reset");
            if (pending_resume && last_stop->resume < end) pending_resume = false;
            if (pending_resume) {
                int64_t detect = std::max(end, last_stop->stop_time);
                add_change(c, CHANGE_LOSS, detect, detect + GUARD);

                // a frame cut by this reset before its stop has no changes of its own
                if (last_stop->stop_time > resets_[reset_seen].first)
                    add_change(c, CHANGE_PRESENT, last_stop->resume + RETURN_DETECT - US,
                               last_stop->resume + RETURN_DETECT + GUARD);
            }
            pending_reset = true;
            reset_seen++;
        }
        if (f.stopped && f.rise < enabled_from)
            throw std::runtime_error("scenario: camera " + std::to_string(c) + " frame " + std::to_string(f.index) +
                                     " rises during a system reset and has a clock stop");
        if (f.rise < enabled_from || f.lost) continue;
        ChannelFrame ch;
        ch.sensor = &f;
        ch.number = number++;
        ch.segment = segment;
        ch.resumed_start = pending_resume;
        ch.after_reset = pending_reset;
        pending_resume = pending_reset = false;
        ch.tag = tag_settings(committed_at(f.rise), c);
        ch.complete = !(f.stopped && f.stop_time < f.fall);
        if (f.stopped) {
            ch.cut = f.stop_time;
            last_stop = &f;
            pending_resume = true;
            segment++;
        }
        int64_t next_rise = &f == &timeline_[c].back() ? INT64_MAX : (&f)[1].rise;
        for (auto& r : resets_)
            if (r.first > f.rise && r.first < ch.cut && r.first < next_rise) {
                ch.cut = r.first;
                if (r.first < f.fall) ch.complete = false;
            }
        bool geometry = ch.tag.width == s_.width && ch.tag.height == s_.height && f.lines == s_.height;
        for (auto& l : f.length)
            if (l.first < f.lines && l.second != ch.tag.width) geometry = false;
        ch.error = ch.complete && !geometry;
        frames.push_back(ch);

        // status register changes of the frame
        add_change(c, CHANGE_FRAME, f.rise, f.rise + US);
        if (ch.error) add_change(c, CHANGE_ERROR, f.fall, f.fall + US);
        if (f.stopped && ch.cut == f.stop_time) {
            add_change(c, CHANGE_LOSS, f.stop_time, f.stop_time + GUARD);
            add_change(c, CHANGE_LIVE, f.stop_time, f.stop_time + GUARD);
            add_change(c, CHANGE_PRESENT, f.resume + RETURN_DETECT - US, f.resume + RETURN_DETECT + GUARD);
        }
    }

    // batches and tokens
    std::vector<Slot> slots(SLOTS);
    std::unique_ptr<Pyramid> previous;
    int previous_number = -1, previous_segment = -1;
    bool previous_valid = false;
    int late_count = 0;
    int shown_live = 0;

    // The batch of a frame ends after its FV falls and before the first
    // embedded line of the next frame, which carries its block.
    struct BatchEnd {
        bool pending = false, sure = true;
        int64_t lo = 0;
        uint32_t live = 0;
    } batch_end;
    auto end_batch = [&](int64_t hi) {
        if (batch_end.pending) add_change(c, CHANGE_LIVE, batch_end.lo, hi, batch_end.sure, batch_end.live);
        batch_end.pending = false;
    };
    struct Block {
        int number = 0, flags = 0, live = 0;
        std::vector<Record> records;
    } block;
    std::vector<Token>& tokens = tokens_[c];
    int current_segment = -1;
    for (size_t k = 0; k < frames.size(); k++) {
        const ChannelFrame& ch = frames[k];
        const SensorFrame& f = *ch.sensor;
        const std::vector<uint16_t>& image = images_[c][f.index];
        if (ch.segment != current_segment) {
            // a fresh start after power-up, reset or clock return
            if (ch.after_reset) late_count = 0;
            for (Slot& slot : slots) slot = Slot();
            previous.reset();
            previous_valid = false;
            block = Block();
            block.number = (ch.number + 4095) & 0xFFF;
            block.flags = FLAG_NO_BATCH | (ch.resumed_start ? FLAG_RESUMED : 0);
            current_segment = ch.segment;
        }

        // forwarded video
        std::vector<Token> frame_tokens;
        frame_tokens.push_back({f.rise + DELAY * period, 0x1000});
        for (int y = 0; y < f.lines; y++) {
            int64_t start = line_time(c, f, y) + DELAY * period;
            int length = f.length.count(y) ? f.length.at(y) : s_.width;
            frame_tokens.push_back({start, 0x2000});
            for (int x = 0; x < length; x++) {
                // a long line runs on into the next row of the frame slot
                if (x >= s_.width && y + 1 >= s_.height)
                    throw std::runtime_error("scenario: a long last line would read past its frame");
                int value = image[size_t(y) * s_.width + x];
                frame_tokens.push_back({start + x * period, value});
            }
            frame_tokens.push_back({start + length * period, 0x3000});
        }

        // embedded block of the previous frame number
        int w_block = ch.tag.width;
        if (w_block < 8) throw std::runtime_error("scenario: WIDTH below 8 cannot carry a header");
        std::vector<std::vector<int>> lines =
            embedded_block(w_block, c, block.number, block.flags, block.live, late_count, block.records);
        int64_t block_start = f.fall + int64_t(DELAY + GAP) * period;
        end_batch(std::min(block_start, ch.cut));
        for (size_t i = 0; i < lines.size(); i++) {
            int64_t start = block_start + int64_t(i) * (w_block + GAP) * period;
            frame_tokens.push_back({start, 0x2001});
            for (int x = 0; x < w_block; x++) frame_tokens.push_back({start + x * period, lines[i][x]});
            frame_tokens.push_back({start + int64_t(w_block) * period, 0x3000});
        }
        int64_t fv_fall = block_start + int64_t(lines.size()) * (w_block + GAP) * period;
        frame_tokens.push_back({fv_fall, 0x4000});
        const SensorFrame* next = nullptr;
        for (size_t i = 0; i + 1 < timeline_[c].size(); i++)
            if (&timeline_[c][i] == &f) next = &timeline_[c][i + 1];
        if (next && ch.cut == INT64_MAX && fv_fall + GAP * period > next->rise + DELAY * period)
            throw std::runtime_error("scenario: camera " + std::to_string(c) + " frame " + std::to_string(f.index) +
                                     ": vertical blanking too short for the embedded block");
        block_count_[c]++;
        record_total_[c] += int(block.records.size());
        if (block.flags & FLAG_LATE) late_total_[c]++;

        // A block cut by a reset or a clock stop may or may not count as sent or late.
        if (ch.cut == INT64_MAX || ch.cut > fv_fall + US) {
            add_change(c, CHANGE_BLOCK, block_start, fv_fall + US);
            if (block.flags & FLAG_LATE) add_change(c, CHANGE_LATE, f.rise, block_start);
        } else {
            if (ch.cut > block_start - US) add_change(c, CHANGE_BLOCK, block_start, ch.cut, false);
            if (block.flags & FLAG_LATE) add_change(c, CHANGE_LATE, f.rise, ch.cut, false);
        }

        for (const Token& t : frame_tokens)
            if (ch.cut == INT64_MAX || t.time < ch.cut - MARGIN) tokens.push_back(t);
        if (ch.cut != INT64_MAX) {
            tokens.push_back({ch.cut, 0x5000});
            continue;
        }

        // batch of this frame for the block after the next one
        block = Block();
        block.number = ch.number & 0xFFF;
        if (ch.error) {
            batch_end = {true, true, f.fall, 0};
            block.flags = FLAG_FRAME_ERROR | FLAG_NO_BATCH;
            for (Slot& slot : slots) slot = Slot();
            previous.reset();
            previous_valid = false;
            continue;
        }
        const Settings& tag = ch.tag;
        if (tag.track_enable) {
            if (tag.iter_max < 0 || tag.iter_max > 8)
                throw std::runtime_error("scenario: ITER_MAX outside 0..8 in a batch of camera " + std::to_string(c));
            if (tag.cutoff > tag.height - 4)
                throw std::runtime_error("scenario: CUTOFF above height - 4 in a batch of camera " + std::to_string(c));
            if (tag.hpt + tag.hpb > 100 || tag.wpl + tag.wpr > 100)
                throw std::runtime_error("scenario: region bands above 100 percent in camera " + std::to_string(c));
        }
        std::unique_ptr<Pyramid> current(new Pyramid(build_pyramid(image, s_.width, s_.height)));

        // Check the pyramid at the next FV rise of the sensor, when it is
        // complete and three frames before its buffer is written again.
        if (f.rise < unknown_from_[c]) {
            int64_t check = next ? next->rise : f.rise + frame_period(c);
            int buffer = ch.number % 3;
            std::string& text = pyramid_text_[c];
            int words = 0;
            for (int level = 0; level < LEVELS; level++) words += ((s_.width >> level) + 2) / 3 * (s_.height >> level);
            text += std::to_string(ch.number & 0xFFF) + " " + std::to_string(buffer) + " " + std::to_string(f.index) +
                    " " + std::to_string(check) + " " + std::to_string(words) + "\n";
            char word_text[32];
            for (int level = 0; level < LEVELS; level++) {
                int w = s_.width >> level, h = s_.height >> level;
                const std::vector<uint16_t>& pixels = current->level[level];
                auto pixel = [&](int y, int x) { return x < w ? int(pixels[size_t(y) * w + x]) : 0; };
                for (int y = 0; y < h; y++)
                    for (int k = 0; k < (w + 2) / 3; k++) {
                        uint64_t word = pack_word(pixel(y, 3 * k), pixel(y, 3 * k + 1), pixel(y, 3 * k + 2));
                        std::snprintf(word_text, sizeof word_text, "%06x %09llx\n", sram_address(buffer, level, y, k),
                                      (unsigned long long)word);
                        text += word_text;
                    }
            }
        }
        std::vector<Candidate> table = detect_corners(image, tag);
        bool track = previous && previous_valid && previous_number == ch.number - 1 && previous_segment == ch.segment &&
                     previous->width == tag.width && previous->height == tag.height;
        std::vector<int> timed_out;
        bool not_ready = false;
        auto it = timeouts_.find({c, ch.number & 0xFFF});
        if (it != timeouts_.end())
            for (int slot : it->second) {
                if (slot < 0) not_ready = true;
                else timed_out.push_back(slot);
            }
        int live_before = 0;
        for (const Slot& slot : slots) live_before += slot.live;
        BatchResult result = run_batch(slots, previous.get(), *current, table, tag, track, timed_out);
        if (result.late) late_count++;
        if (track && live_before > 0)
            std::printf("vectors: camera %d batch of frame %d: %d points, %d level tracks, %d with %d iteration passes, "
                        "%ld iteration passes\n",
                        c, ch.number & 0xFFF, live_before, result.iterations.levels, result.iterations.full_levels,
                        tag.iter_max, result.iterations.passes);
        block.records = result.records;
        block.live = result.live;
        block.flags = (result.late ? FLAG_LATE : 0) | (result.no_batch ? FLAG_NO_BATCH : 0);

        // a block that was not ready when due goes out empty and late, with the live count shown before
        if (not_ready) {
            if (!result.late) late_count++;
            block.records.clear();
            block.flags = FLAG_LATE;
            block.live = shown_live;
        }
        shown_live = block.live;
        batch_end = {true, !not_ready, f.fall, uint32_t(result.live)};

        // warn when the batch may not fit before the cutoff
        if (track && next && live_before > 0) {
            int64_t work = int64_t(live_before) * 2 * 3 * 9 * 240 / 4;
            int64_t cycles_ps = 11111;
            int64_t window = std::min(line_time(c, *next, tag.cutoff), next->fall) - f.fall;
            if (work * cycles_ps > window && it == timeouts_.end())
                std::fprintf(stderr, "talus_model: warning: camera %d frame %d: worst-case batch of %d points needs %.0f us, "
                             "the cutoff leaves %.0f us\n", c, f.index, live_before, work * cycles_ps / 1e6, window / 1e6);
        }

        previous = std::move(current);
        previous_number = ch.number;
        previous_segment = ch.segment;
        previous_valid = true;
    }
    end_batch(INT64_MAX);
}

void Model::run(const std::string& out) {
    // render every frame slot once, in order, so the noise is the same everywhere
    for (int c = 0; c < 2; c++) {
        Scene scene(s_.camera[c].scene);
        for (int index = 0; index < s_.camera[c].frames; index++) images_[c].push_back(scene.render(index));
    }
    build_timelines();
    check_outcomes();
    place_events();
    check_guards();
    simulate();

    // config.txt
    std::ofstream config(out + "/config.txt");
    config << "width " << s_.width << "\nheight " << s_.height << "\nhblank " << s_.hblank << "\nvblank " << s_.vblank
           << "\nfvlv " << s_.fvlv << "\nframes0 " << s_.camera[0].frames << "\nframes1 " << s_.camera[1].frames
           << "\nperiod0_ps " << s_.camera[0].period << "\nperiod1_ps " << s_.camera[1].period << "\nstart0_ps "
           << s_.camera[0].start << "\nstart1_ps " << s_.camera[1].start << "\nclock_start0_ps "
           << s_.camera[0].clock_start << "\nclock_start1_ps " << s_.camera[1].clock_start << "\n";
    if (!config) throw std::runtime_error("cannot write " + out + "/config.txt");

    // cam0.hex and cam1.hex: every frame slot, sent or not
    for (int c = 0; c < 2; c++) {
        std::ofstream hex(out + "/cam" + std::to_string(c) + ".hex");
        char text[8];
        for (const std::vector<uint16_t>& image : images_[c]) {
            std::string block;
            block.reserve(image.size() * 4);
            for (uint16_t p : image) {
                std::snprintf(text, sizeof text, "%03x\n", p);
                block += text;
            }
            hex << block;
        }
        if (!hex) throw std::runtime_error("cannot write cam" + std::to_string(c) + ".hex");
    }

    // events.txt
    std::ofstream events(out + "/events.txt");
    for (const Event& e : ordered_) {
        int64_t a = e.a, b = e.b;
        if (e.op == OP_READ) b = read_value(e);
        events << (e.frame < 0 ? 0 : e.cam) << ' ' << e.frame << ' ' << (e.frame < 0 ? -1 : e.line) << ' ' << e.op
               << ' ' << a << ' ' << b << '\n';
        if (e.op == OP_STOP && e.phase != RETURN_TO_FRAME)
            events << e.cam << ' ' << e.frame << ' ' << e.line << ' ' << OP_RETURN << ' ' << e.phase / NS << " 0\n";
    }
    if (!events) throw std::runtime_error("cannot write events.txt");

    // expect0.txt and expect1.txt, up to the first frame whose outcome is not known
    for (int c = 0; c < 2; c++) {
        std::ofstream expect(out + "/expect" + std::to_string(c) + ".txt");
        char text[8];
        std::string all;
        for (const Token& t : tokens_[c]) {
            if (t.time >= unknown_from_[c]) break;
            std::snprintf(text, sizeof text, t.value >= 0x1000 ? "%04X\n" : "%03X\n", t.value);
            all += text;
        }
        if (unknown_from_[c] != INT64_MAX) all += "6000\n";
        expect << all;
        if (!expect) throw std::runtime_error("cannot write expect" + std::to_string(c) + ".txt");
        std::printf("vectors: camera %d: %zu tokens, %d blocks, %d records, %d late\n", c, tokens_[c].size(),
                    block_count_[c], record_total_[c], late_total_[c]);
    }

    // release.txt, pyramid0.txt and pyramid1.txt
    std::ofstream release(out + "/release.txt");
    release << release_text_;
    if (!release) throw std::runtime_error("cannot write " + out + "/release.txt");
    for (int c = 0; c < 2; c++) {
        std::ofstream pyramid(out + "/pyramid" + std::to_string(c) + ".txt");
        pyramid << pyramid_text_[c];
        if (!pyramid) throw std::runtime_error("cannot write pyramid" + std::to_string(c) + ".txt");
    }

    // A case that asks for late blocks gets them once the timed-out slots are known.
    for (int c = 0; c < 2; c++) {
        if (s_.late_expected[c] < 0) continue;
        if (unknown_from_[c] != INT64_MAX)
            std::printf("vectors: camera %d: %d late blocks asked for, checked once the outcomes are known\n", c,
                        s_.late_expected[c]);
        else if (!timeouts_given_)
            std::printf("vectors: camera %d: %d late blocks asked for, checked once the timed-out slots are known\n", c,
                        s_.late_expected[c]);
        else if (late_total_[c] != s_.late_expected[c])
            throw std::runtime_error("scenario: camera " + std::to_string(c) + " has " + std::to_string(late_total_[c]) +
                                     " late blocks, the case asks for " + std::to_string(s_.late_expected[c]));
    }
}

}  // namespace

int scenario_vectors(const std::string& case_dir, const std::string& out, const std::string& timeouts_path,
                     const std::string& outcomes_path) {
    Scenario scenario = parse(case_dir + "/scenario.txt");
    std::map<std::pair<int, int>, std::vector<int>> timeouts;
    if (!timeouts_path.empty()) {
        std::ifstream file(timeouts_path);
        if (!file) throw std::runtime_error("cannot read " + timeouts_path);
        std::string text;
        int line = 0;
        while (std::getline(file, text)) {
            line++;
            std::istringstream in(text);
            int cam, frame, slot;
            // slot -1 marks a block that went out empty and late because its batch was not done
            if (!(in >> cam >> frame >> slot) || cam < 0 || cam > 1 || slot < -1 || slot >= SLOTS)
                throw std::runtime_error(timeouts_path + ":" + std::to_string(line) + ": expected cam frame slot");
            timeouts[{cam, frame}].push_back(slot);
        }
    }
    std::map<std::pair<int, int>, bool> outcomes;
    if (!outcomes_path.empty()) {
        std::ifstream file(outcomes_path);
        if (!file) throw std::runtime_error("cannot read " + outcomes_path);
        std::string text;
        int line = 0;
        while (std::getline(file, text)) {
            line++;
            std::istringstream in(text);
            int cam, frame, forwarded;
            std::string rest;
            if (!(in >> cam >> frame >> forwarded) || (in >> rest) || cam < 0 || cam > 1 || frame < 0 ||
                forwarded < 0 || forwarded > 1)
                throw std::runtime_error(outcomes_path + ":" + std::to_string(line) + ": expected cam frame forwarded");
            if (outcomes.count({cam, frame}))
                throw std::runtime_error(outcomes_path + ":" + std::to_string(line) + ": camera " +
                                         std::to_string(cam) + " frame " + std::to_string(frame) + " given twice");
            outcomes[{cam, frame}] = forwarded == 1;
        }
    }
    std::printf("vectors: %s -> %s\n", case_dir.c_str(), out.c_str());
    Model model(scenario, timeouts, !timeouts_path.empty(), outcomes);
    model.run(out);
    return 0;
}

}  // namespace talus
