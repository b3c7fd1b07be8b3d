// Scenario vectors
#include <stdexcept>
#include "commands.h"
namespace talus {
int scenario_vectors(const std::string&, const std::string&, const std::string&) { throw std::runtime_error("not built"); }
}
