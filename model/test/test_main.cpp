#include <cstring>
#include <exception>

#include "unit_test.h"

namespace unit {

std::string kat_dir = "tests/cases/kat";
std::string kat_fresh_dir;
static int case_failures = 0;

std::vector<Case> &cases() {
  static std::vector<Case> list;
  return list;
}

void fail(const char *file, int line, const std::string &what) {
  if (case_failures < 10) std::printf("  %s:%d: %s\n", file, line, what.c_str());
  ++case_failures;
}

}  // namespace unit

int main(int argc, char **argv) {
  const char *only = nullptr;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--kat") && i + 1 < argc)
      unit::kat_dir = argv[++i];
    else if (!std::strcmp(argv[i], "--kat-fresh") && i + 1 < argc)
      unit::kat_fresh_dir = argv[++i];
    else
      only = argv[i];
  }

  int passed = 0, failed = 0;
  for (const unit::Case &c : unit::cases()) {
    if (only && !std::strstr(c.name, only)) continue;
    unit::case_failures = 0;
    try {
      c.body();
    } catch (const std::exception &e) {
      unit::fail(__FILE__, __LINE__, std::string("exception: ") + e.what());
    }
    std::printf("%s %s\n", unit::case_failures ? "FAIL" : "pass", c.name);
    std::fflush(stdout);
    (unit::case_failures ? failed : passed)++;
  }
  if (passed + failed == 0) ++failed;
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
