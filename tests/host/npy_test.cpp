#include <cmath>
#include <cstdio>
#include <dirent.h>
#include <string>
#include <vector>

#include "npy.h"

namespace {

int checks = 0, failures = 0;

void check(bool condition, const std::string& what) {
  ++checks;
  if (condition) return;
  ++failures;
  std::printf("  FAIL npy %s\n", what.c_str());
}

// the value that tools/write_npy.py gives element n in C order
double pattern_value(size_t n, char kind, int bytes) {
  long long span = bytes == 1 ? 251 : 2001;
  long long base = (long long)(n * 37) % span;
  if (kind == 'f') return double(base - span / 2) / 8;
  return double(kind == 'i' ? base - span / 2 : base);
}

std::vector<std::string> files_in(const std::string& folder, const std::string& prefix) {
  std::vector<std::string> names;
  if (DIR* directory = opendir(folder.c_str())) {
    while (dirent* entry = readdir(directory)) {
      std::string name = entry->d_name;
      if (name.rfind(prefix, 0) == 0) names.push_back(name);
    }
    closedir(directory);
  }
  return names;
}

std::vector<size_t> expected_shape(const std::string& name) {
  if (name.find("_keys_") != std::string::npos) return {3, 2, 64};
  if (name.find("_vector_") != std::string::npos) return {5};
  return {2, 3};
}

void accepted(const std::string& folder, const std::string& name) {
  NpyArray array;
  std::string error;
  if (!read_npy(folder + "/" + name, array, error)) {
    check(false, name + " read: " + error);
    return;
  }

  // type, order and shape from the name
  size_t type_at = name.find('_', name.find('_') + 1) + 1;
  char kind = name[type_at];
  int bytes = std::stoi(name.substr(type_at + 1));
  bool big = name.find("_big_") != std::string::npos;
  bool fortran = name.size() > 6 && name.compare(name.size() - 6, 6, "_f.npy") == 0;
  check(array.kind == kind && array.item_bytes == bytes, name + " type " + array.descr);
  check(array.big_endian == (big && bytes > 1), name + " byte order");
  check(array.fortran_order == (fortran && expected_shape(name).size() > 1), name + " element order");
  check(array.shape == expected_shape(name), name + " shape " + npy_shape_text(array.shape));

  size_t wrong = 0;
  for (size_t n = 0; n < array.size(); ++n)
    if (array.at(n) != pattern_value(n, kind, bytes)) ++wrong;
  check(wrong == 0, name + " values, " + std::to_string(wrong) + " of " + std::to_string(array.size()) + " wrong");
}

void rejected(const std::string& folder, const std::string& name, const std::string& fragment) {
  NpyArray array;
  std::string error;
  bool read = read_npy(folder + "/" + name + ".npy", array, error);
  check(!read, name + " rejected");
  check(error.find(name + ".npy: ") != std::string::npos && error.find(fragment) != std::string::npos,
        name + " message '" + error + "' names the file and says '" + fragment + "'");
}

void half_values() {
  // binary16 edge values written by hand, little-endian
  struct Case {
    uint16_t bits;
    double value;
  } cases[] = {{0x0001, std::ldexp(1.0, -24)}, {0x03FF, 1023 * std::ldexp(1.0, -24)}, {0x0400, std::ldexp(1.0, -14)},
               {0x3C00, 1}, {0xC000, -2}, {0x7BFF, 65504}, {0x8000, -0.0}, {0x7C00, INFINITY}, {0xFC00, -INFINITY}};
  NpyArray array;
  array.kind = 'f';
  array.item_bytes = 2;
  array.shape.assign(1, 1);
  for (const Case& one : cases) {
    array.data = {uint8_t(one.bits), uint8_t(one.bits >> 8)};
    check(array.at(0) == one.value && std::signbit(array.at(0)) == std::signbit(one.value),
          "binary16 0x" + std::to_string(one.bits) + " decoded");
  }
  array.data = {0x01, 0x7E};
  check(std::isnan(array.at(0)), "binary16 NaN decoded");
}

}

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: npy_test PATTERN_FOLDER MALFORMED_FOLDER\n");
    return 2;
  }
  std::string patterns = argv[1], malformed = argv[2];

  std::vector<std::string> names = files_in(patterns, "pattern_");
  check(names.size() == 123, "123 patterned arrays found, " + std::to_string(names.size()) + " seen");
  for (const std::string& name : names) accepted(patterns, name);
  half_values();

  rejected(malformed, "bad_magic", "not a .npy file");
  rejected(malformed, "bad_version", "version 4.0 is not supported");
  rejected(malformed, "short_file", "not a .npy file");
  rejected(malformed, "truncated_header", "ends inside the header");
  rejected(malformed, "truncated_data", "truncated: the data holds 21 bytes, shape (2, 3) of '<f4' needs 24");
  rejected(malformed, "trailing_bytes", "has 4 bytes after the data");
  rejected(malformed, "header_not_dictionary", "does not start with '{'");
  rejected(malformed, "header_missing_shape", "descr, fortran_order or shape is missing");
  rejected(malformed, "header_extra_key", "key 'x' is unknown");
  rejected(malformed, "header_bad_order", "fortran_order is neither True nor False");
  rejected(malformed, "header_bad_shape", "shape is not a tuple of whole numbers");
  rejected(malformed, "header_text_after", "text follows the closing");
  rejected(malformed, "native_byte_order", "native byte order");
  rejected(malformed, "huge_shape", "is too large");
  rejected(malformed, "type_complex", "dtype '<c8' is not supported");
  rejected(malformed, "type_bool", "dtype '|b1' is not supported");
  rejected(malformed, "type_unicode", "dtype '<U2' is not supported");
  rejected(malformed, "type_structured", "structured type");
  rejected(malformed, "type_float128", "dtype '<f16' is not supported");
  rejected(malformed, "type_object", "dtype '|O' is not supported");
  rejected(malformed, "missing_file", "cannot open");

  std::printf("%s npy reader: %d checks, %d failed\n", failures ? "FAIL" : "PASS", checks, failures);
  return failures ? 1 : 0;
}
