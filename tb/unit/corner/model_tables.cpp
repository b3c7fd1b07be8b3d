// Candidate tables from the bit-exact model

#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "talus_model.h"

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: model_tables CASE_FOLDER\n");
        return 2;
    }
    std::string folder = argv[1];
    FILE* frames = std::fopen((folder + "/frames.txt").c_str(), "r");
    FILE* pixels = std::fopen((folder + "/pixels.hex").c_str(), "r");
    if (!frames || !pixels) {
        std::fprintf(stderr, "model_tables: vector files missing in %s\n", folder.c_str());
        return 1;
    }

    int count = 0;
    if (std::fscanf(frames, "%d", &count) != 1 || count < 1) {
        std::fprintf(stderr, "model_tables: unreadable frames.txt\n");
        return 1;
    }
    for (int frame = 0; frame < count; frame++) {
        long long roi = 0, threshold = 0;
        int width, height, half, hblank, fvlv, tag_delay, reset_line, found;
        if (std::fscanf(frames, "%d %d %lld %lld %d %d %d %d %d %d", &width, &height, &roi, &threshold, &half,
                        &hblank, &fvlv, &tag_delay, &reset_line, &found) != 10) {
            std::fprintf(stderr, "model_tables: unreadable frame line %d\n", frame);
            return 1;
        }

        // read the frame
        std::vector<uint16_t> image(size_t(width) * height);
        for (auto& pixel : image) {
            unsigned value;
            if (std::fscanf(pixels, "%x", &value) != 1) {
                std::fprintf(stderr, "model_tables: pixels.hex ends early\n");
                return 1;
            }
            pixel = uint16_t(value);
        }

        // run the detector with the frame's tag
        talus::Settings settings;
        settings.width = width;
        settings.height = height;
        settings.hpt = int(roi & 0x7F);
        settings.hpb = int((roi >> 8) & 0x7F);
        settings.wpl = int((roi >> 16) & 0x7F);
        settings.wpr = int((roi >> 24) & 0x7F);
        settings.harris_thresh = uint32_t(threshold);
        for (const auto& entry : talus::detect_corners(image, settings)) {
            unsigned word = entry.valid ? (1u << 10) | (unsigned(entry.x & 31) << 5) | unsigned(entry.y & 31) : 0;
            std::printf("%03x\n", word);
        }
    }
    return 0;
}
