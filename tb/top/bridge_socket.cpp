#include <arpa/inet.h>
#include <cerrno>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fcntl.h>
#include <netinet/in.h>
#include <poll.h>
#include <string>
#include <sys/socket.h>
#include <unistd.h>

namespace {

enum control_kind {
  CONTROL_NONE = 0,
  CONTROL_RX_CLOCK_STOP = 1,
  CONTROL_LINK_DOWN = 2,
  CONTROL_DROP_NEXT = 3,
  CONTROL_FINISH = 4,
  CONTROL_STORING = 5,
  CONTROL_SOFT_RESET = 6,
  CONTROL_BOARD_RESET = 7,
  CONTROL_USB_CLOCK_STOP = 8,
  CONTROL_LOCK_LOSS = 9
};

// domains in the order of the soft reset bits of CONTROL
const char* const reset_domains[] = {"core", "sdram", "rx", "tx", "usb"};

struct bridge_state {
  int data_socket = -1;
  int control_socket = -1;
  sockaddr_in data_peer{};
  sockaddr_in control_peer{};
  bool data_peer_known = false;
  bool control_peer_known = false;
  std::chrono::steady_clock::time_point start;
  FILE* usb_stream = nullptr;
  long long usb_bytes = 0;
  long long datagrams_in = 0;
  long long datagrams_out = 0;
  long long controls = 0;
};

bridge_state bridge;

int open_socket(int port, bool quiet = false) {
  int descriptor = socket(AF_INET, SOCK_DGRAM, 0);
  if (descriptor < 0) return -1;
  int flags = fcntl(descriptor, F_GETFL, 0);
  fcntl(descriptor, F_SETFL, flags | O_NONBLOCK);

  // a host that bursts loads must not lose them in the kernel while the simulation runs slowly
  int size = 4 << 20;
  setsockopt(descriptor, SOL_SOCKET, SO_RCVBUF, &size, sizeof(size));

  sockaddr_in address{};
  address.sin_family = AF_INET;
  address.sin_port = htons(static_cast<uint16_t>(port));
  address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  if (bind(descriptor, reinterpret_cast<sockaddr*>(&address), sizeof(address)) != 0) {
    if (!quiet) std::fprintf(stderr, "bridge: cannot bind 127.0.0.1:%d: %s\n", port, std::strerror(errno));
    close(descriptor);
    return -1;
  }
  return descriptor;
}

void control_send(const std::string& text) {
  if (!bridge.control_peer_known) return;
  sendto(bridge.control_socket, text.data(), text.size(), 0, reinterpret_cast<sockaddr*>(&bridge.control_peer),
         sizeof(bridge.control_peer));
}

// one number after the command word, decimal, nothing after it
bool parse_argument(const char* text, long long* value) {
  char* end = nullptr;
  errno = 0;
  long long number = std::strtoll(text, &end, 10);
  if (end == text || errno != 0 || number < 0) return false;
  while (*end == ' ' || *end == '\n' || *end == '\r') end++;
  if (*end != '\0') return false;
  *value = number;
  return true;
}

unsigned ones_complement_sum(const unsigned char* data, int length, unsigned sum) {
  for (int i = 0; i < length; i += 2) sum += unsigned(data[i]) << 8 | (i + 1 < length ? data[i + 1] : 0);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return sum;
}

unsigned get16(const unsigned char* data) { return unsigned(data[0]) << 8 | data[1]; }

int bound_port(int descriptor) {
  sockaddr_in address{};
  socklen_t length = sizeof(address);
  if (getsockname(descriptor, reinterpret_cast<sockaddr*>(&address), &length) != 0) return -1;
  return ntohs(address.sin_port);
}

std::string frame_fault;

}  // namespace

// the frame built for a host datagram, checked apart from the testbench's own frame builder: the
// IPv4 header and its checksum, the UDP header, a nonzero UDP checksum over the pseudo-header and an
// odd last byte padded with zero, the payload, and zero padding up to the minimum frame
extern "C" const char* bridge_frame_fault(const unsigned char* frame, int frame_length, const unsigned char* payload,
                                          int payload_length) {
  char text[160];
  frame_fault.clear();
  if (frame_length < 42 + payload_length || frame_length < 60) {
    std::snprintf(text, sizeof text, "frame of %d bytes for a datagram of %d", frame_length, payload_length);
    return (frame_fault = text).c_str();
  }
  const unsigned char* ip = frame + 14;
  const unsigned char* udp = frame + 34;
  unsigned ip_length = get16(ip + 2);
  unsigned udp_length = get16(udp + 4);
  if (get16(frame + 12) != 0x0800 || ip[0] != 0x45 || ip[9] != 17 || (get16(ip + 6) & 0x3FFF) != 0 || ip[8] == 0) {
    std::snprintf(text, sizeof text, "type %04x, IPv4 byte %02x, protocol %u, fragment %04x, time to live %u",
                  get16(frame + 12), ip[0], ip[9], get16(ip + 6), ip[8]);
    return (frame_fault = text).c_str();
  }
  if (ip_length != 28u + unsigned(payload_length) || udp_length != 8u + unsigned(payload_length)) {
    std::snprintf(text, sizeof text, "IPv4 length %u, UDP length %u for a datagram of %d", ip_length, udp_length,
                  payload_length);
    return (frame_fault = text).c_str();
  }
  if (ones_complement_sum(ip, 20, 0) != 0xFFFF) {
    std::snprintf(text, sizeof text, "IPv4 header checksum %04x wrong", get16(ip + 10));
    return (frame_fault = text).c_str();
  }
  unsigned pseudo = get16(ip + 12) + get16(ip + 14) + get16(ip + 16) + get16(ip + 18) + 17 + udp_length;
  if (get16(udp + 6) == 0 || ones_complement_sum(udp, int(udp_length), pseudo) != 0xFFFF) {
    std::snprintf(text, sizeof text, "UDP checksum %04x wrong", get16(udp + 6));
    return (frame_fault = text).c_str();
  }
  if (std::memcmp(udp + 8, payload, size_t(payload_length)) != 0) return (frame_fault = "payload differs").c_str();
  for (int i = 14 + int(ip_length); i < frame_length; i++)
    if (frame[i] != 0) return (frame_fault = "nonzero padding").c_str();
  return "";
}

// the data port, or -1. Port 0 takes a free pair from the kernel: the data socket is bound to any
// free port P and kept only if P + 1 is free too, so that runs side by side never share a port
extern "C" int bridge_open(int port) {
  bridge.start = std::chrono::steady_clock::now();
  if (port != 0) {
    bridge.data_socket = open_socket(port);
    if (bridge.data_socket < 0) return -1;
    bridge.control_socket = open_socket(port + 1);
    return bridge.control_socket < 0 ? -1 : port;
  }
  for (int attempt = 0; attempt < 200; attempt++) {
    bridge.data_socket = open_socket(0);
    if (bridge.data_socket < 0) return -1;
    int data_port = bound_port(bridge.data_socket);
    if (data_port > 0 && data_port < 65535) {
      bridge.control_socket = open_socket(data_port + 1, true);
      if (bridge.control_socket >= 0) return data_port;
    }
    close(bridge.data_socket);
    bridge.data_socket = -1;
  }
  std::fprintf(stderr, "bridge: no free pair of UDP ports on 127.0.0.1 in 200 attempts\n");
  return -1;
}

extern "C" int bridge_usb_open(const char* path) {
  bridge.usb_stream = std::fopen(path, "wb");
  return bridge.usb_stream ? 0 : -1;
}

extern "C" void bridge_usb_byte(unsigned char value) {
  if (!bridge.usb_stream) return;
  std::fputc(value, bridge.usb_stream);
  bridge.usb_bytes++;
}

extern "C" void bridge_usb_flush() {
  if (bridge.usb_stream) std::fflush(bridge.usb_stream);
}

extern "C" double bridge_wall_seconds() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - bridge.start).count();
}

// bit 0 a host datagram waits, bit 1 a control datagram waits
extern "C" int bridge_pending() {
  pollfd descriptors[2] = {{bridge.data_socket, POLLIN, 0}, {bridge.control_socket, POLLIN, 0}};
  if (poll(descriptors, 2, 0) <= 0) return 0;
  return ((descriptors[0].revents & POLLIN) ? 1 : 0) | ((descriptors[1].revents & POLLIN) ? 2 : 0);
}

// length of the datagram taken, -1 if none, -2 if it did not fit and was lost
extern "C" int bridge_receive(unsigned char* data) {
  unsigned char buffer[65536];
  sockaddr_in peer{};
  socklen_t peer_length = sizeof(peer);
  ssize_t length = recvfrom(bridge.data_socket, buffer, sizeof(buffer), 0, reinterpret_cast<sockaddr*>(&peer),
                            &peer_length);
  if (length < 0) return -1;
  bridge.data_peer = peer;
  bridge.data_peer_known = true;
  bridge.datagrams_in++;
  if (length > 2048) return -2;
  std::memcpy(data, buffer, static_cast<size_t>(length));
  return static_cast<int>(length);
}

extern "C" int bridge_send(const unsigned char* data, int length) {
  if (!bridge.data_peer_known) return -1;
  ssize_t sent = sendto(bridge.data_socket, data, static_cast<size_t>(length), 0,
                        reinterpret_cast<sockaddr*>(&bridge.data_peer), sizeof(bridge.data_peer));
  if (sent != length) return -1;
  bridge.datagrams_out++;
  return 0;
}

// `time` is answered here with the simulated time of the poll, anything the testbench must act on is
// returned as its kind with the argument, and the testbench replies through bridge_control_reply
extern "C" int bridge_control(long long time_ps, long long* argument) {
  char buffer[256];
  sockaddr_in peer{};
  socklen_t peer_length = sizeof(peer);
  ssize_t length = recvfrom(bridge.control_socket, buffer, sizeof(buffer) - 1, 0,
                            reinterpret_cast<sockaddr*>(&peer), &peer_length);
  if (length < 0) return CONTROL_NONE;
  bridge.control_peer = peer;
  bridge.control_peer_known = true;
  bridge.controls++;
  buffer[length] = '\0';
  while (length > 0 && (buffer[length - 1] == '\n' || buffer[length - 1] == '\r' || buffer[length - 1] == ' '))
    buffer[--length] = '\0';

  *argument = 0;
  std::string text(buffer);
  std::string word = text.substr(0, text.find(' '));
  const char* rest = text.size() > word.size() ? buffer + word.size() + 1 : "";
  bool bare = text == word;

  if (word == "time" && bare) {
    control_send("time " + std::to_string(time_ps));
    return CONTROL_NONE;
  }
  if (word == "finish" && bare) return CONTROL_FINISH;
  if (word == "storing" && bare) return CONTROL_STORING;
  if (!bare && parse_argument(rest, argument)) {
    if (word == "rx_clock_stop") return CONTROL_RX_CLOCK_STOP;
    if (word == "link_down") return CONTROL_LINK_DOWN;
    if (word == "drop_next") return CONTROL_DROP_NEXT;
    if (word == "board_reset" && *argument > 0) return CONTROL_BOARD_RESET;
    if (word == "usb_clock_stop" && *argument > 0) return CONTROL_USB_CLOCK_STOP;
  }
  // the PLL's index above bit 40 of the argument, the duration below
  if (word == "lock_loss" && !bare && (rest[0] == 'a' || rest[0] == 'b' || rest[0] == 'c') && rest[1] == ' ' &&
      parse_argument(rest + 2, argument) && *argument > 0 && *argument < (1LL << 40)) {
    *argument |= static_cast<long long>(rest[0] - 'a') << 40;
    return CONTROL_LOCK_LOSS;
  }
  if (word == "soft_reset")
    for (long long domain = 0; domain < 5; domain++)
      if (std::strcmp(rest, reset_domains[domain]) == 0) {
        *argument = domain;
        return CONTROL_SOFT_RESET;
      }
  control_send("error");
  return CONTROL_NONE;
}

extern "C" void bridge_control_reply(const char* text) {
  control_send(text);
}

extern "C" void bridge_counts(long long* datagrams_in, long long* datagrams_out, long long* controls,
                              long long* usb_bytes) {
  *datagrams_in = bridge.datagrams_in;
  *datagrams_out = bridge.datagrams_out;
  *controls = bridge.controls;
  *usb_bytes = bridge.usb_bytes;
}

extern "C" void bridge_close() {
  if (bridge.usb_stream) std::fclose(bridge.usb_stream);
  bridge.usb_stream = nullptr;
  if (bridge.data_socket >= 0) close(bridge.data_socket);
  if (bridge.control_socket >= 0) close(bridge.control_socket);
  bridge.data_socket = -1;
  bridge.control_socket = -1;
  std::fflush(stdout);
}
