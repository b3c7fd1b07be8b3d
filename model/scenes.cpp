// Scene runs
#include <stdexcept>
#include "commands.h"
namespace talus {
int run_scenes(const std::vector<std::string>&) { throw std::runtime_error("not built"); }
}
