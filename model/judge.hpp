#pragma once

#include <ostream>
#include <string>

#include "files.hpp"

struct Verdict {
  long passed = 0;
  long failed = 0;
};

Verdict judge_case(const std::string& stimulus_path, const std::string& trace_path, std::ostream& report,
                   bool verbose = false);
