#include <iostream>
#include <string>

#include "judge.hpp"

int main(int argc, char** argv) {
  bool verbose = argc == 4 && std::string(argv[1]) == "--verbose";
  if (argc != 3 && !verbose) {
    std::cerr << "usage: judge [--verbose] STIMULUS TRACE\n";
    return 2;
  }
  Verdict verdict = judge_case(argv[argc - 2], argv[argc - 1], std::cout, verbose);
  std::cout << (verdict.failed == 0 && verdict.passed > 0 ? "verdict: PASS" : "verdict: FAIL") << "\n";
  std::cout << verdict.passed << " passed, " << verdict.failed << " failed\n";
  return verdict.failed == 0 && verdict.passed > 0 ? 0 : 1;
}
