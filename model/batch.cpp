// Batch, replacement and records
#include <algorithm>
#include <cstdlib>

#include "talus_model.h"

namespace talus {

TrackParams track_params(const Settings& s) {
    TrackParams p;
    p.huber_k = s.huber_k;
    p.min_eig = s.min_eig;
    p.iter_max = s.iter_max;
    p.stop_eps = s.stop_eps;
    p.rt_thresh = s.rt_thresh;
    return p;
}

int cell_of(int x, int y, int w) { return (y >> 10) * cells_across(w) + (x >> 10); }

bool far_from_survivor(int cx, int cy, int sx, int sy) {
    return std::abs(cx - (sx >> 5)) > 3 || std::abs(cy - (sy >> 5)) > 3;
}

std::vector<int> replace_points(std::vector<Slot>& slots, const std::vector<Candidate>& table, int w, int h) {
    int cells = cells_across(w) * cells_down(h);
    std::vector<int> count(cells, 0), keep_x(cells, 0), keep_y(cells, 0);
    std::vector<int> seeded;

    // count survivors per cell
    for (const Slot& slot : slots) {
        if (!slot.live) continue;
        int cell = cell_of(slot.x, slot.y, w);
        if (count[cell] == 0) {
            keep_x[cell] = slot.x;
            keep_y[cell] = slot.y;
        }
        count[cell] = std::min(count[cell] + 1, 2);
    }

    // offer best then second candidates
    size_t free_slot = 0;
    for (int round = 0; round < 2; round++)
        for (int cell = 0; cell < cells; cell++) {
            const Candidate& c = table[size_t(cell) * 2 + round];
            if (!c.valid || count[cell] >= 2) continue;
            if (count[cell] == 1 && !far_from_survivor(c.x, c.y, keep_x[cell], keep_y[cell])) continue;
            while (free_slot < slots.size() && slots[free_slot].live) free_slot++;
            if (free_slot == slots.size()) return seeded;
            slots[free_slot].live = true;
            slots[free_slot].x = 32 * c.x;
            slots[free_slot].y = 32 * c.y;
            seeded.push_back(int(free_slot));
            if (count[cell] == 0) {
                keep_x[cell] = 32 * c.x;
                keep_y[cell] = 32 * c.y;
            }
            count[cell]++;
        }
    return seeded;
}

BatchResult run_batch(std::vector<Slot>& slots, const Pyramid* prev, const Pyramid& next,
                      const std::vector<Candidate>& table, const Settings& settings, bool track,
                      const std::vector<int>& timed_out) {
    BatchResult result;
    std::vector<Record> records(slots.size());
    std::vector<bool> has_record(slots.size(), false);

    // disabled tracking frees every slot
    if (!settings.track_enable) {
        for (Slot& slot : slots) slot.live = false;
        result.no_batch = true;
        return result;
    }

    // track live slots, or free them for a seeding batch
    TrackParams params = track_params(settings);
    for (size_t i = 0; i < slots.size(); i++) {
        Slot& slot = slots[i];
        if (!slot.live) continue;
        if (!track || !prev) {
            slot.live = false;
            continue;
        }
        Record& r = records[i];
        r.slot = int(i);
        r.prev_x = slot.x;
        r.prev_y = slot.y;
        has_record[i] = true;
        int qx = 0, qy = 0;
        if (std::find(timed_out.begin(), timed_out.end(), int(i)) != timed_out.end()) {
            r.status = STATUS_TIMED_OUT;
            result.late = true;
        } else {
            r.status = track_point(*prev, next, slot.x, slot.y, params, &qx, &qy, &result.iterations, &r.fit);
        }
        if (r.status == STATUS_TRACKED) {
            slot.x = r.new_x = qx;
            slot.y = r.new_y = qy;
        } else {
            slot.live = false;
        }
    }

    // refill free slots
    for (int i : replace_points(slots, table, settings.width, settings.height)) {
        Record& r = records[i];
        if (!has_record[i]) {
            r.slot = i;
            r.status = STATUS_WAS_FREE;
            has_record[i] = true;
        }
        r.seed = 1;
        r.new_x = slots[i].x;
        r.new_y = slots[i].y;
    }

    for (size_t i = 0; i < slots.size(); i++) {
        if (has_record[i]) result.records.push_back(records[i]);
        if (slots[i].live) result.live++;
    }
    return result;
}

void record_words(const Record& r, int words[RECORD_WORDS]) {
    // Force a zero fit for a timed-out or free slot, because whether a timed-out point's forward track
    // had finished depends on the clock phase.
    int iterations = 0, code = 0;
    if (r.status != STATUS_TIMED_OUT && r.status != STATUS_WAS_FREE) {
        iterations = r.fit.iterations;
        code = residual_code(r.fit.residual);
    }

    uint64_t low = uint64_t(r.slot & 0x1FF) | (uint64_t(r.status & 7) << 9) | (uint64_t(r.seed & 1) << 12) |
                   (uint64_t(r.prev_x & 0xFFFF) << 13) | (uint64_t(r.prev_y & 0x7FFF) << 29) |
                   (uint64_t(r.new_x & 0xFFFF) << 44);
    uint64_t high = uint64_t(r.new_y & 0x7FFF) | (uint64_t(iterations & 0xF) << 15) | (uint64_t(code & 0xFFFF) << 19);
    // bits 95:60 span the two halves
    low |= (high & 0xF) << 60;
    high >>= 4;
    for (int k = 0; k < RECORD_WORDS; k++) {
        int bit = 12 * k;
        uint64_t value;
        if (bit + 12 <= 64)
            value = low >> bit;
        else if (bit >= 64)
            value = high >> (bit - 64);
        else
            value = (low >> bit) | (high << (64 - bit));
        words[k] = int(value & 0xFFF);
    }
}

std::vector<int> header_line(int w, int camera, int frame, int flags, int count, int live, int late_count) {
    std::vector<int> line(w, 0);
    line[0] = SYNC_WORD;
    line[1] = camera;
    line[2] = frame & 0xFFF;
    line[3] = flags & 0xF;
    line[4] = count;
    line[5] = live;
    line[6] = late_count & 0xFFF;
    return line;
}

std::vector<std::vector<int>> embedded_block(int w, int camera, int frame, int flags, int live, int late_count,
                                             const std::vector<Record>& records) {
    std::vector<std::vector<int>> lines;
    lines.push_back(header_line(w, camera, frame, flags, int(records.size()), live, late_count));
    std::vector<int> words;
    for (const Record& r : records) {
        int packed[RECORD_WORDS];
        record_words(r, packed);
        words.insert(words.end(), packed, packed + RECORD_WORDS);
    }
    for (size_t start = 0; start < words.size(); start += w) {
        std::vector<int> line(w, 0);
        for (size_t k = start; k < words.size() && k < start + w; k++) line[k - start] = words[k];
        lines.push_back(line);
    }
    return lines;
}

}  // namespace talus
