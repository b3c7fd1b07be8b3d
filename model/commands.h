// Subcommands of talus_model
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace talus {

int engine_vectors(int count, uint64_t seed, const std::string& out);
int scenario_vectors(const std::string& case_dir, const std::string& out, const std::string& timeouts,
                     const std::string& outcomes);
int run_scenes(const std::vector<std::string>& args);

}  // namespace talus
