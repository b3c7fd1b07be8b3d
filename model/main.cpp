// talus_model command line
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <stdexcept>
#include <string>
#include <vector>

#include "commands.h"

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: talus_model vectors --case DIR --out DIR [--timeouts FILE] [--outcomes FILE]\n"
                 "       talus_model engine-vectors --count N --seed S --out DIR\n"
                 "       talus_model scenes [--scene nominal|roi|thesis|edges|shake] [--frames N] [--seed S] [options]\n");
}

std::string option(const std::vector<std::string>& args, const std::string& name, const std::string& fallback,
                   bool required) {
    for (size_t i = 0; i + 1 < args.size(); i++)
        if (args[i] == name) return args[i + 1];
    if (required) throw std::runtime_error("missing option " + name);
    return fallback;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        usage();
        return 2;
    }
    std::string command = argv[1];
    std::vector<std::string> args(argv + 2, argv + argc);
    try {
        if (command == "engine-vectors")
            return talus::engine_vectors(std::stoi(option(args, "--count", "", true)),
                                         std::stoull(option(args, "--seed", "1", false)),
                                         option(args, "--out", "", true));
        if (command == "vectors")
            return talus::scenario_vectors(option(args, "--case", "", true), option(args, "--out", "", true),
                                           option(args, "--timeouts", "", false), option(args, "--outcomes", "", false));
        if (command == "scenes") return talus::run_scenes(args);
    } catch (const std::exception& e) {
        std::fprintf(stderr, "talus_model: error: %s\n", e.what());
        return 1;
    }
    usage();
    return 2;
}
