#include <arpa/inet.h>
#include <netinet/in.h>
#include <sys/socket.h>
#include <sys/types.h>
#include <sys/uio.h>
#include <unistd.h>

#include <cstdint>
#include <cstring>
#include <utility>
#include <vector>

#include "../../host/include/attn_host.h"

// faults planted in the library's behaviour at link time (-Wl,--wrap), so that the library's sources
// stay untouched. Exactly one PLANT_* macro is defined for each faulty build.

#ifndef PLANT_LOCAL_PORTS_FIRST
#define PLANT_LOCAL_PORTS_FIRST 31300
#endif

namespace {

// the fake boards bind 31300 to 31399, so every other socket is the library's own
bool library_socket(int descriptor) {
  sockaddr_in address{};
  socklen_t length = sizeof address;
  if (getsockname(descriptor, reinterpret_cast<sockaddr*>(&address), &length) != 0) return false;
  if (address.sin_family != AF_INET) return false;
  unsigned port = ntohs(address.sin_port);
  return port < PLANT_LOCAL_PORTS_FIRST || port >= PLANT_LOCAL_PORTS_FIRST + 100;
}

// query elements of a step swapped inside each word, odd element in bits 15:0
void plant(std::vector<uint8_t>& datagram) {
#ifdef PLANT_QUERY_ORDER
  if (datagram.size() == 264 * 4 && datagram[0] == 0x04)
    for (size_t word = 8; word < 264; ++word) {
      uint8_t* bytes = &datagram[word * 4];
      std::swap(bytes[0], bytes[2]);
      std::swap(bytes[1], bytes[3]);
    }
#endif
#ifdef PLANT_SCALE_BYTE_ORDER
  // both scales of every record of a load in big-endian order
  if (datagram.size() >= 16 && datagram[0] == 0x03) {
    uint32_t count;
    memcpy(&count, &datagram[12], 4);
    for (uint32_t key = 0; key < count && 16 + 36 * size_t(key + 1) <= datagram.size(); ++key) {
      uint8_t* record = &datagram[16 + 36 * size_t(key)];
      std::swap(record[32], record[33]);
      std::swap(record[34], record[35]);
    }
  }
#endif
#ifdef PLANT_LOAD_SEQUENCE
  // every load after the first two goes out one sequence late
  if (datagram.size() >= 8 && datagram[0] == 0x03) {
    uint32_t sequence;
    memcpy(&sequence, &datagram[4], 4);
    if (sequence > 2) ++sequence;
    memcpy(&datagram[4], &sequence, 4);
  }
#endif
  (void)datagram;
}

}

extern "C" {

int __real_attn_quantize_key(const float* elements, uint8_t* record);
attn_result __real_attn_numerics_rule(double key_scale_max, double query_max, attn_numerics_settings* settings);
int __real_attn_numerics_check(int bank, int key_fraction, double key_scale_max, int query_largest,
                               attn_numerics_warning* warning);
ssize_t __real_send(int descriptor, const void* buffer, size_t length, int flags);
ssize_t __real_sendto(int descriptor, const void* buffer, size_t length, int flags, const sockaddr* to,
                      socklen_t to_length);
ssize_t __real_sendmsg(int descriptor, const msghdr* message, int flags);
ssize_t __real_write(int descriptor, const void* buffer, size_t length);
ssize_t __real_recv(int descriptor, void* buffer, size_t length, int flags);
void __real_attn_derive_figures(const attn_counters* counters, attn_counter_figures* figures);

void __wrap_attn_derive_figures(const attn_counters* counters, attn_counter_figures* figures) {
  __real_attn_derive_figures(counters, figures);
#ifdef PLANT_COUNTER_FIGURES
  // the SDRAM word taken as 8 bytes
  figures->fill_mb_per_s *= 2;
  figures->load_mb_per_s *= 2;
  figures->sdram_share *= 2;
#endif
}

int __wrap_attn_quantize_key(const float* elements, uint8_t* record) {
  int result = __real_attn_quantize_key(elements, record);
#ifdef PLANT_QUANTIZED_SCALE_BYTE_ORDER
  std::swap(record[32], record[33]);
  std::swap(record[34], record[35]);
#endif
  return result;
}

attn_result __wrap_attn_numerics_rule(double key_scale_max, double query_max, attn_numerics_settings* settings) {
  attn_result result = __real_attn_numerics_rule(key_scale_max, query_max, settings);
#ifdef PLANT_NUMERICS_RULE
  // the key fraction bounded by 7 * scale alone, without the rotation's growth of sqrt(2)
  if (result == ATTN_OK && settings->key_fraction < 24 &&
      7 * key_scale_max * double(1 << (settings->key_fraction + 1)) <= 131071) {
    ++settings->key_fraction;
    ++settings->score_shift;
  }
#endif
  return result;
}

int __wrap_attn_numerics_check(int bank, int key_fraction, double key_scale_max, int query_largest,
                               attn_numerics_warning* warning) {
#ifdef PLANT_NUMERICS_WARNING
  // queries held to half the bound, 8,192 instead of 16,384
  if (query_largest >= 8192 && query_largest < 16384) {
    int findings = __real_attn_numerics_check(bank, key_fraction, key_scale_max, 16384, warning);
    if (warning) warning->query_largest = query_largest;
    return findings;
  }
#endif
  return __real_attn_numerics_check(bank, key_fraction, key_scale_max, query_largest, warning);
}

ssize_t __wrap_send(int descriptor, const void* buffer, size_t length, int flags) {
  if (!library_socket(descriptor)) return __real_send(descriptor, buffer, length, flags);
  std::vector<uint8_t> datagram(static_cast<const uint8_t*>(buffer), static_cast<const uint8_t*>(buffer) + length);
  plant(datagram);
  return __real_send(descriptor, datagram.data(), length, flags);
}

ssize_t __wrap_sendto(int descriptor, const void* buffer, size_t length, int flags, const sockaddr* to,
                      socklen_t to_length) {
  if (!library_socket(descriptor)) return __real_sendto(descriptor, buffer, length, flags, to, to_length);
  std::vector<uint8_t> datagram(static_cast<const uint8_t*>(buffer), static_cast<const uint8_t*>(buffer) + length);
  plant(datagram);
  return __real_sendto(descriptor, datagram.data(), length, flags, to, to_length);
}

ssize_t __wrap_sendmsg(int descriptor, const msghdr* message, int flags) {
  if (!library_socket(descriptor) || message->msg_iovlen != 1) return __real_sendmsg(descriptor, message, flags);
  const iovec& part = message->msg_iov[0];
  std::vector<uint8_t> datagram(static_cast<const uint8_t*>(part.iov_base),
                                static_cast<const uint8_t*>(part.iov_base) + part.iov_len);
  plant(datagram);
  iovec changed{datagram.data(), datagram.size()};
  msghdr copy = *message;
  copy.msg_iov = &changed;
  return __real_sendmsg(descriptor, &copy, flags);
}

ssize_t __wrap_write(int descriptor, const void* buffer, size_t length) {
  if (!library_socket(descriptor)) return __real_write(descriptor, buffer, length);
  std::vector<uint8_t> datagram(static_cast<const uint8_t*>(buffer), static_cast<const uint8_t*>(buffer) + length);
  plant(datagram);
  return __real_write(descriptor, datagram.data(), length);
}

ssize_t __wrap_recv(int descriptor, void* buffer, size_t length, int flags) {
  ssize_t received = __real_recv(descriptor, buffer, length, flags);
#ifdef PLANT_RESET_COUNT_WORD
  // RESET_COUNT taken from STATUS reply word 4 instead of word 5
  uint8_t* bytes = static_cast<uint8_t*>(buffer);
  if (received >= 24 && bytes[0] == 0x85 && library_socket(descriptor)) memcpy(&bytes[20], &bytes[16], 4);
#endif
  return received;
}

}
