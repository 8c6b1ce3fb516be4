#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

// a NumPy .npy array of one numeric type, its data kept as stored in the file
struct NpyArray {
  std::string descr;
  char kind = 0;
  int item_bytes = 0;
  bool big_endian = false;
  bool fortran_order = false;
  std::vector<size_t> shape;
  std::vector<uint8_t> data;

  size_t size() const;
  // element at a flat index in C order, whatever the order of the file
  double at(size_t index) const;
};

// accepts versions 1.0, 2.0 and 3.0 with a float (2, 4 or 8 bytes), signed or unsigned integer (1 to 8
// bytes) type in either byte order and either element order
bool read_npy(const std::string& path, NpyArray& array, std::string& error);

// the shape as NumPy prints it, (3, 2, 64)
std::string npy_shape_text(const std::vector<size_t>& shape);
