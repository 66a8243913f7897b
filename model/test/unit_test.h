#pragma once
#include <cstdio>
#include <sstream>
#include <string>
#include <vector>

namespace unit {

struct Case {
  const char *name;
  void (*body)();
};

std::vector<Case> &cases();
void fail(const char *file, int line, const std::string &what);
extern std::string kat_dir;
extern std::string kat_fresh_dir;  // the generator's output of this run

struct Register {
  Register(const char *name, void (*body)()) { cases().push_back({name, body}); }
};

template <typename A, typename B>
void check_equal(const A &a, const B &b, const char *text, const char *file, int line) {
  if (a == b) return;
  std::ostringstream out;
  out << text << " (" << a << " vs " << b << ")";
  fail(file, line, out.str());
}

}  // namespace unit

#define TEST(name)                                        \
  static void name();                                     \
  static unit::Register name##_register(#name, name);     \
  static void name()

#define CHECK(cond)                                               \
  do {                                                            \
    if (!(cond)) unit::fail(__FILE__, __LINE__, #cond);           \
  } while (0)

#define CHECK_EQ(a, b) unit::check_equal((a), (b), #a " == " #b, __FILE__, __LINE__)
