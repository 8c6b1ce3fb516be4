#include <sys/socket.h>
#include <sys/types.h>

#include <cstdint>
#include <cstring>

// A library that never sees RESET_COUNT move: every STATUS reply and every REG_READ reply of
// RESET_COUNT reaches it with the first value that the board gave. Linked into the co-simulation
// driver with -Wl,--wrap=recv, so that the key cache checks must fail.

extern "C" ssize_t __real_recv(int descriptor, void* buffer, size_t length, int flags);

namespace {

bool frozen_known = false;
uint32_t frozen = 0;

uint32_t word(const uint8_t* bytes, int index) {
  uint32_t value;
  std::memcpy(&value, bytes + 4 * index, 4);
  return value;
}

void freeze(uint8_t* bytes, int index) {
  if (!frozen_known) {
    frozen = word(bytes, index);
    frozen_known = true;
  }
  std::memcpy(bytes + 4 * index, &frozen, 4);
}

}  // namespace

extern "C" ssize_t __wrap_recv(int descriptor, void* buffer, size_t length, int flags) {
  ssize_t received = __real_recv(descriptor, buffer, length, flags);
  uint8_t* bytes = static_cast<uint8_t*>(buffer);
  if (received == 24 && bytes[0] == 0x85) freeze(bytes, 5);
  if (received == 16 && bytes[0] == 0x82 && word(bytes, 1) == 0x002C) freeze(bytes, 2);
  return received;
}
