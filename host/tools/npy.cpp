#include "npy.h"

#include <algorithm>
#include <cctype>
#include <cerrno>
#include <cmath>
#include <cstring>
#include <fstream>
#include <iterator>
#include <limits>

namespace {

const size_t largest_header = 1 << 20;
const uint64_t largest_data = uint64_t(1) << 34;

bool failed(std::string& error, const std::string& path, const std::string& text) {
  error = path + ": " + text;
  return false;
}

uint64_t little_endian(const uint8_t* bytes, int count) {
  uint64_t value = 0;
  for (int index = count - 1; index >= 0; --index) value = value << 8 | bytes[index];
  return value;
}

// the header is a Python dictionary literal as numpy.lib.format writes it
class HeaderParser {
 public:
  explicit HeaderParser(const std::string& text) : text_(text) {}

  bool parse(NpyArray& array, std::string& problem) {
    bool have_descr = false, have_order = false, have_shape = false;
    skip_space();
    if (!take('{')) return fail(problem, "it does not start with '{'");
    skip_space();
    while (!take('}')) {
      std::string key;
      if (!string_literal(key)) return fail(problem, "a key is not a quoted string");
      skip_space();
      if (!take(':')) return fail(problem, "no ':' after '" + key + "'");
      skip_space();
      if (key == "descr" && !have_descr) {
        if (peek() == '[') return fail(problem, "the dtype is a structured type, which is not supported");
        if (!string_literal(array.descr)) return fail(problem, "descr is not a quoted string");
        have_descr = true;
      } else if (key == "fortran_order" && !have_order) {
        if (word("True"))
          array.fortran_order = true;
        else if (word("False"))
          array.fortran_order = false;
        else
          return fail(problem, "fortran_order is neither True nor False");
        have_order = true;
      } else if (key == "shape" && !have_shape) {
        if (!shape(array.shape)) return fail(problem, "shape is not a tuple of whole numbers");
        have_shape = true;
      } else {
        return fail(problem, "key '" + key + "' is unknown or repeated");
      }
      skip_space();
      if (take(',')) {
        skip_space();
      } else if (peek() != '}') {
        return fail(problem, "no ',' or '}' after '" + key + "'");
      }
    }
    skip_space();
    if (position_ != text_.size()) return fail(problem, "text follows the closing '}'");
    if (!have_descr || !have_order || !have_shape) return fail(problem, "descr, fortran_order or shape is missing");
    return true;
  }

 private:
  static bool fail(std::string& problem, const std::string& text) {
    problem = text;
    return false;
  }
  char peek() const { return position_ < text_.size() ? text_[position_] : '\0'; }
  bool take(char wanted) {
    if (peek() != wanted) return false;
    ++position_;
    return true;
  }
  void skip_space() {
    while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) ++position_;
  }
  bool word(const char* wanted) {
    size_t length = std::strlen(wanted);
    if (text_.compare(position_, length, wanted) != 0) return false;
    position_ += length;
    return true;
  }
  bool string_literal(std::string& value) {
    char quote = peek();
    if (quote != '\'' && quote != '"') return false;
    size_t end = text_.find(quote, position_ + 1);
    if (end == std::string::npos) return false;
    value = text_.substr(position_ + 1, end - position_ - 1);
    if (value.find('\\') != std::string::npos) return false;
    position_ = end + 1;
    return true;
  }
  bool shape(std::vector<size_t>& dimensions) {
    dimensions.clear();
    if (!take('(')) return false;
    skip_space();
    bool separated = true;
    while (!take(')')) {
      if (!separated || !std::isdigit(static_cast<unsigned char>(peek()))) return false;
      uint64_t value = 0;
      while (std::isdigit(static_cast<unsigned char>(peek()))) {
        value = value * 10 + uint64_t(text_[position_++] - '0');
        if (value > largest_data) return false;
      }
      // files written by Python 2 mark long integers
      take('L');
      dimensions.push_back(size_t(value));
      skip_space();
      separated = take(',');
      skip_space();
    }
    return true;
  }

  const std::string& text_;
  size_t position_ = 0;
};

// IEEE 754 binary16, with subnormals, infinities and NaN
double half_value(uint16_t bits) {
  int exponent = bits >> 10 & 31;
  int fraction = bits & 1023;
  double magnitude;
  if (exponent == 31)
    magnitude = fraction ? std::numeric_limits<double>::quiet_NaN() : std::numeric_limits<double>::infinity();
  else
    magnitude = std::ldexp(double(exponent ? 1024 + fraction : fraction), std::max(exponent, 1) - 25);
  return bits & 0x8000 ? -magnitude : magnitude;
}

bool parse_descr(NpyArray& array) {
  const std::string& descr = array.descr;
  if (descr.size() < 3) return false;
  char order = descr[0];
  array.kind = descr[1];
  size_t used = 0;
  int bytes = 0;
  try {
    bytes = std::stoi(descr.substr(2), &used);
  } catch (const std::exception&) {
    return false;
  }
  if (used != descr.size() - 2) return false;
  array.item_bytes = bytes;
  array.big_endian = order == '>';
  bool known_order = order == '<' || order == '>' || (order == '|' && bytes == 1);
  if (!known_order) return false;
  if (array.kind == 'f') return bytes == 2 || bytes == 4 || bytes == 8;
  if (array.kind == 'i' || array.kind == 'u') return bytes == 1 || bytes == 2 || bytes == 4 || bytes == 8;
  return false;
}

}

size_t NpyArray::size() const {
  size_t count = 1;
  for (size_t dimension : shape) count *= dimension;
  return count;
}

double NpyArray::at(size_t index) const {
  size_t stored = index;
  if (fortran_order && shape.size() > 1) {
    // C-order coordinates, last axis fastest, placed with Fortran strides
    stored = 0;
    size_t rest = index, stride = size();
    for (size_t axis = shape.size(); axis-- > 0;) {
      stride /= shape[axis];
      stored += rest % shape[axis] * stride;
      rest /= shape[axis];
    }
  }

  uint8_t bytes[8];
  std::memcpy(bytes, &data[stored * size_t(item_bytes)], size_t(item_bytes));
  if (big_endian)
    for (int low = 0, high = item_bytes - 1; low < high; ++low, --high) std::swap(bytes[low], bytes[high]);
  uint64_t raw = little_endian(bytes, item_bytes);

  if (kind == 'f') {
    if (item_bytes == 2) return half_value(uint16_t(raw));
    if (item_bytes == 4) {
      float value;
      uint32_t word = uint32_t(raw);
      std::memcpy(&value, &word, 4);
      return value;
    }
    double value;
    std::memcpy(&value, &raw, 8);
    return value;
  }
  if (kind == 'i' && item_bytes < 8 && (raw >> (8 * item_bytes - 1) & 1)) raw |= ~uint64_t(0) << (8 * item_bytes);
  return kind == 'i' ? double(int64_t(raw)) : double(raw);
}

std::string npy_shape_text(const std::vector<size_t>& shape) {
  std::string text = "(";
  for (size_t axis = 0; axis < shape.size(); ++axis) text += (axis ? ", " : "") + std::to_string(shape[axis]);
  return text + (shape.size() == 1 ? ",)" : ")");
}

bool read_npy(const std::string& path, NpyArray& array, std::string& error) {
  array = NpyArray();
  std::ifstream input(path, std::ios::binary);
  if (!input) return failed(error, path, std::string("cannot open: ") + std::strerror(errno));
  std::vector<uint8_t> file((std::istreambuf_iterator<char>(input)), std::istreambuf_iterator<char>());

  // magic, version and header length
  static const uint8_t magic[6] = {0x93, 'N', 'U', 'M', 'P', 'Y'};
  if (file.size() < 10 || std::memcmp(file.data(), magic, 6) != 0)
    return failed(error, path, "not a .npy file (no \\x93NUMPY magic)");
  int major = file[6], minor = file[7];
  if ((major != 1 && major != 2 && major != 3) || minor != 0)
    return failed(error, path, ".npy version " + std::to_string(major) + "." + std::to_string(minor) +
                                   " is not supported (1.0, 2.0 and 3.0 are)");
  size_t prefix = major == 1 ? 10 : 12;
  if (file.size() < prefix) return failed(error, path, "ends inside the header length");
  uint64_t header_length = little_endian(&file[8], major == 1 ? 2 : 4);
  if (header_length > largest_header) return failed(error, path, "header length " + std::to_string(header_length) + " is too large");
  if (file.size() < prefix + header_length) return failed(error, path, "ends inside the header");

  std::string header(file.begin() + long(prefix), file.begin() + long(prefix + header_length));
  std::string problem;
  if (!HeaderParser(header).parse(array, problem)) return failed(error, path, "header not understood: " + problem);
  if (array.descr.size() > 1 && array.descr[0] == '=')
    return failed(error, path, "dtype '" + array.descr + "' names the writer's native byte order, which the file does not state");
  if (!parse_descr(array))
    return failed(error, path, "dtype '" + array.descr +
                                   "' is not supported (floats of 2, 4 or 8 bytes and integers of 1 to 8 bytes are)");

  uint64_t count = 1;
  for (size_t dimension : array.shape) {
    if (dimension && count > largest_data / dimension / uint64_t(array.item_bytes))
      return failed(error, path, "shape " + npy_shape_text(array.shape) + " is too large");
    count *= dimension;
  }
  uint64_t needed = count * uint64_t(array.item_bytes);
  uint64_t held = file.size() - prefix - header_length;
  if (held < needed)
    return failed(error, path, "truncated: the data holds " + std::to_string(held) + " bytes, shape " +
                                   npy_shape_text(array.shape) + " of '" + array.descr + "' needs " +
                                   std::to_string(needed));
  if (held > needed)
    return failed(error, path, "has " + std::to_string(held - needed) + " bytes after the data of shape " +
                                   npy_shape_text(array.shape) + " of '" + array.descr + "'");
  array.data.assign(file.begin() + long(prefix + header_length), file.end());
  return true;
}
