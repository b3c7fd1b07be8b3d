// Replacement through the bit-exact model

#include <iostream>
#include <vector>

#include "talus_model.h"

int main() {
    std::string word;
    while (std::cin >> word) {
        if (word != "BATCH") {
            std::cerr << "table_model: expected BATCH, read " << word << "\n";
            return 1;
        }
        int w = 0, h = 0;
        std::cin >> w >> h;

        // read slots after tracking, then the candidate table
        std::vector<talus::Slot> slots(talus::SLOTS);
        for (auto& slot : slots) {
            int live = 0;
            std::cin >> live >> slot.x >> slot.y;
            slot.live = live != 0;
        }
        int cells = talus::cells_across(w) * talus::cells_down(h);
        std::vector<talus::Candidate> table(size_t(cells) * 2);
        for (auto& candidate : table) {
            int valid = 0;
            std::cin >> valid >> candidate.x >> candidate.y;
            candidate.valid = valid != 0;
        }
        if (!std::cin) {
            std::cerr << "table_model: truncated input\n";
            return 1;
        }

        // report the seeds in order
        std::vector<int> seeded = talus::replace_points(slots, table, w, h);
        std::cout << "SEEDED " << seeded.size() << "\n";
        for (int slot : seeded)
            std::cout << slot << " " << slots[slot].x << " " << slots[slot].y << "\n";
    }
    return 0;
}
