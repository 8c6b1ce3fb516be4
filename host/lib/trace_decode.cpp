#include "attn_trace.h"

#include <cerrno>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iterator>
#include <new>
#include <string>
#include <vector>

namespace {

// probe groups as rtl/top/attn_subsystem.sv builds them
const attn_trace_field key_fields[] = {
  {"address", 66, 14}, {"corrected", 65, 1}, {"uncorrectable", 64, 1}, {"data", 0, 64}};

const attn_trace_field result_fields[] = {{"last", 33, 1}, {"ready", 32, 1}, {"data", 0, 32}};

const attn_trace_field page_fields[] = {
  {"fetch_valid", 99, 2},
  {"fetch_ready", 97, 2},
  {"fetch_page_1", 82, 15},
  {"fetch_key_count_1", 76, 6},
  {"fetch_page_0", 61, 15},
  {"fetch_key_count_0", 55, 6},
  {"page_fill_done_valid", 53, 2},
  {"page_fill_done_slot_1", 47, 6},
  {"page_fill_done_slot_0", 41, 6},
  {"page_release_valid", 39, 2},
  {"page_release_slot_1", 33, 6},
  {"page_release_slot_0", 27, 6},
  {"load_write_event_valid", 26, 1},
  {"load_write_event_page", 11, 15},
  {"load_write_event_first_slot", 6, 5},
  {"load_write_event_count", 0, 6}};

const attn_trace_field load_fields[] = {
  {"load_command_valid", 112, 1},
  {"load_command_ready", 111, 1},
  {"load_data_valid", 110, 1},
  {"load_data_ready", 109, 1},
  {"load_done_valid", 108, 1},
  {"memory_ready", 107, 1},
  {"memory_reset_event", 106, 1},
  {"load_command_page", 91, 15},
  {"load_command_first_slot", 86, 5},
  {"load_command_count", 80, 6},
  {"load_data", 48, 32},
  {"load_command_sequence", 16, 32},
  {"load_done_sequence", 0, 16}};

const attn_trace_field step_fields[] = {
  {"step_valid", 121, 2},
  {"query_valid", 119, 2},
  {"step_bank", 118, 1},
  {"step_tag", 102, 16},
  {"step_key_count", 85, 17},
  {"step_base_page", 70, 15},
  {"step_window_count", 64, 6},
  {"step_depends_on", 32, 32},
  {"step_query_position", 0, 32}};

const attn_trace_field register_fields[] = {
  {"reg_valid", 92, 1},
  {"reg_write", 91, 1},
  {"reg_hit", 90, 1},
  {"reg_address", 74, 16},
  {"reg_write_data", 42, 32},
  {"reg_read_data", 10, 32},
  {"bank_in_use", 8, 2},
  {"engine_enable", 6, 2},
  {"step_queue_full", 4, 2},
  {"step_accept_ready", 2, 2},
  {"engine_clock_request", 0, 2}};

template <size_t count>
constexpr uint8_t field_count(const attn_trace_field (&)[count]) {
  return static_cast<uint8_t>(count);
}

const attn_trace_group_info groups[ATTN_TRACE_GROUPS] = {
  {"engine 0 key stream", "page-store read data valid", 80, field_count(key_fields), key_fields},
  {"engine 1 key stream", "page-store read data valid", 80, field_count(key_fields), key_fields},
  {"engine 0 result stream", "result word accepted", 34, field_count(result_fields), result_fields},
  {"engine 1 result stream", "result word accepted", 34, field_count(result_fields), result_fields},
  {"page fetch, fill, release and load writes", "any of those handshakes", 101, field_count(page_fields),
   page_fields},
  {"load commands and data", "any of those handshakes", 113, field_count(load_fields), load_fields},
  {"step dispatch", "a step handed to an engine", 123, field_count(step_fields), step_fields},
  {"register bus", "register response", 93, field_count(register_fields), register_fields}};

const uint8_t marker[4] = {0x54, 0x52, 0x43, 0x45};

struct header_fields {
  uint32_t entry_count;
  uint32_t trigger_index;
  int triggered;
  int stopped;
  int group;
  uint32_t capture_number;
};

unsigned u16(const uint8_t* bytes) { return bytes[0] | (bytes[1] << 8); }

// a header frame the drain logic can send, or an empty string with the fields filled
std::string check_header(const uint8_t* frame, header_fields& header) {
  if (std::memcmp(frame, marker, 4) != 0) return "no TRCE marker";
  header.entry_count = u16(frame + 4);
  header.trigger_index = u16(frame + 6);
  header.triggered = frame[8] & 1;
  header.stopped = (frame[8] >> 1) & 1;
  header.group = frame[9] & 7;
  header.capture_number = u16(frame + 10);
  char text[96];
  if (header.entry_count > ATTN_TRACE_ENTRIES) {
    std::snprintf(text, sizeof text, "entry count %u above %u", header.entry_count, ATTN_TRACE_ENTRIES);
    return text;
  }
  if ((frame[8] & 0xFC) != 0 || (frame[9] & 0xF8) != 0) return "reserved bits of bytes 8 and 9 set";
  for (int k = 12; k < ATTN_TRACE_FRAME_BYTES; k++)
    if (frame[k] != 0) return "bytes 12 to 17 not zero";
  if (!header.triggered && !header.stopped) return "neither triggered nor stopped";
  if (!header.triggered && header.trigger_index != ATTN_TRACE_NO_TRIGGER)
    return "trigger index without the triggered flag";
  if (header.triggered && (header.trigger_index > header.entry_count || header.trigger_index >= ATTN_TRACE_ENTRIES)) {
    std::snprintf(text, sizeof text, "trigger index %u outside %u entries", header.trigger_index,
                  header.entry_count);
    return text;
  }
  return "";
}

bool is_header(const uint8_t* bytes, size_t length, size_t offset) {
  header_fields header;
  return offset + ATTN_TRACE_FRAME_BYTES <= length && check_header(bytes + offset, header).empty();
}

attn_trace_entry unpack_entry(const uint8_t* frame) {
  attn_trace_entry entry{};
  for (int w = 0; w < 4; w++)
    entry.data[w] = uint32_t(frame[4 * w]) | uint32_t(frame[4 * w + 1]) << 8 | uint32_t(frame[4 * w + 2]) << 16 |
                    uint32_t(frame[4 * w + 3]) << 24;
  entry.timestamp = static_cast<uint16_t>(frame[16] | (frame[17] & 0x7F) << 8);
  entry.type = frame[17] >> 7;
  return entry;
}

bool bits_above_zero(const attn_trace_entry& entry, unsigned width) {
  for (unsigned bit = width; bit < 128; bit++)
    if ((entry.data[bit / 32] >> (bit % 32)) & 1) return false;
  return true;
}

struct decoded_drain {
  attn_trace_capture capture{};
  std::vector<attn_trace_entry> entries;
};

struct decoder {
  decoder(const uint8_t* stream_bytes, size_t stream_length, unsigned decode_flags)
      : bytes(stream_bytes), length(stream_length), flags(decode_flags) {}

  const uint8_t* bytes;
  size_t length;
  unsigned flags;
  std::vector<decoded_drain> drains;
  std::vector<attn_trace_gap> gaps;
  attn_trace_status status = ATTN_TRACE_OK;
  size_t error_offset = 0;
  std::string error;

  attn_trace_status fail(attn_trace_status code, size_t offset, const char* format, ...) {
    char text[256];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    status = code;
    error_offset = offset;
    error = text;
    return code;
  }

  size_t next_header(size_t from, size_t limit) const {
    for (size_t offset = from; offset < limit; offset++)
      if (is_header(bytes, length, offset)) return offset;
    return limit;
  }

  // Cycles count from the first entry of the drain. A wrap entry takes the cycle of the sample
  // stored with it, and its count is the number of timestamp wraps since the previous entry,
  // so a step from timestamp t1 to t2 over a wrap count W is 32768 W + t2 - t1 cycles.
  attn_trace_status check_entries(decoded_drain& drain, bool whole) {
    const attn_trace_group_info& group = groups[drain.capture.group];
    size_t base = drain.capture.offset + ATTN_TRACE_FRAME_BYTES;
    uint64_t cycle = 0;
    drain.capture.cycles_exact = 1;
    for (size_t i = 0; i < drain.entries.size(); i++) {
      attn_trace_entry& entry = drain.entries[i];
      size_t offset = base + i * ATTN_TRACE_FRAME_BYTES;
      const attn_trace_entry* previous = i > 0 ? &drain.entries[i - 1] : nullptr;

      if (entry.type == ATTN_TRACE_WRAP) {
        if (whole && (entry.data[1] | entry.data[2] | entry.data[3]) != 0)
          return fail(ATTN_TRACE_BAD_ENTRY, offset, "wrap entry %zu has data above bit 31", i);
        if (whole && entry.data[0] == 0)
          return fail(ATTN_TRACE_BAD_ENTRY, offset, "wrap entry %zu has a count of 0", i);
        if (whole && i + 1 == drain.entries.size())
          return fail(ATTN_TRACE_BAD_ENTRY, offset, "wrap entry %zu is the last entry", i);
        if (whole && previous && previous->type == ATTN_TRACE_WRAP)
          return fail(ATTN_TRACE_BAD_ENTRY, offset, "wrap entry %zu follows a wrap entry", i);
        if (previous) {
          cycle += uint64_t(entry.data[0]) * ATTN_TRACE_TIMESTAMP_CYCLES + entry.timestamp;
          cycle -= previous->timestamp;
          if (entry.data[0] == ATTN_TRACE_WRAP_SATURATED) drain.capture.cycles_exact = 0;
        }
      } else {
        if (whole && !bits_above_zero(entry, group.width))
          return fail(ATTN_TRACE_BAD_ENTRY, offset, "sample %zu has bits set above bit %u of group %d", i,
                      group.width - 1, drain.capture.group);
        if (previous && previous->type == ATTN_TRACE_WRAP) {
          if (whole && entry.timestamp != previous->timestamp)
            return fail(ATTN_TRACE_BAD_ENTRY, offset, "sample %zu has timestamp %u, its wrap entry %u", i,
                        entry.timestamp, previous->timestamp);
        } else if (previous) {
          if (whole && entry.timestamp <= previous->timestamp)
            return fail(ATTN_TRACE_BAD_ENTRY, offset,
                        "sample %zu at timestamp %u follows timestamp %u without a wrap entry", i, entry.timestamp,
                        previous->timestamp);
          cycle += uint16_t(entry.timestamp - previous->timestamp) % ATTN_TRACE_TIMESTAMP_CYCLES;
        }
      }
      entry.cycle = cycle;
    }

    drain.capture.trigger_cycle = -1;
    if (drain.capture.triggered && drain.capture.trigger_index < drain.entries.size())
      drain.capture.trigger_cycle = int64_t(drain.entries[drain.capture.trigger_index].cycle);
    return ATTN_TRACE_OK;
  }

  void add_gap(size_t offset, size_t end) {
    if (end > offset) gaps.push_back({offset, end - offset});
  }

  attn_trace_status run() {
    if (length == 0) return fail(ATTN_TRACE_EMPTY, 0, "the stream holds no bytes");
    bool resync = flags & ATTN_TRACE_RESYNC;
    size_t offset = 0;

    while (offset < length) {
      header_fields header{};
      std::string problem = offset + ATTN_TRACE_FRAME_BYTES <= length ? check_header(bytes + offset, header)
                                                                      : std::string("partial frame");

      // no header here: unknown bytes between drains
      if (!problem.empty()) {
        if (!resync) {
          if (offset + ATTN_TRACE_FRAME_BYTES > length)
            return fail(ATTN_TRACE_TRUNCATED, offset, "%zu bytes after the last drain", length - offset);
          bool marked = std::memcmp(bytes + offset, marker, 4) == 0;
          return fail(marked ? ATTN_TRACE_BAD_HEADER : ATTN_TRACE_UNKNOWN_DATA, offset, "header expected: %s",
                      problem.c_str());
        }
        size_t next = next_header(offset + 1, length);
        add_gap(offset, next);
        offset = next;
        continue;
      }

      decoded_drain drain;
      attn_trace_capture& capture = drain.capture;
      capture.offset = offset;
      capture.entry_count = header.entry_count;
      capture.trigger_index = header.trigger_index;
      capture.triggered = header.triggered;
      capture.stopped = header.stopped;
      capture.group = header.group;
      capture.capture_number = header.capture_number;

      size_t first = offset + ATTN_TRACE_FRAME_BYTES;
      size_t end = first + size_t(header.entry_count) * ATTN_TRACE_FRAME_BYTES;

      // a drain is cut where a new header starts before its last entry, or where the stream ends
      size_t limit = end < length ? end : length;
      size_t stop = next_header(offset + 1, limit);
      if (!resync && stop < limit)
        return fail(ATTN_TRACE_CUT, stop, "header inside the drain at offset %zu: the drain was cut", offset);

      if (stop < first) {
        // the header frame itself was cut
        add_gap(offset, stop);
        offset = stop;
        continue;
      }

      size_t whole = (stop - first) / ATTN_TRACE_FRAME_BYTES;
      for (size_t i = 0; i < whole; i++) drain.entries.push_back(unpack_entry(bytes + first + i * ATTN_TRACE_FRAME_BYTES));
      capture.received = static_cast<uint32_t>(whole);
      capture.cut = stop < end;
      capture.discarded_bytes = static_cast<uint32_t>(stop - first - whole * ATTN_TRACE_FRAME_BYTES);

      attn_trace_status checked = check_entries(drain, !capture.cut);
      drains.push_back(std::move(drain));
      if (checked != ATTN_TRACE_OK) return checked;
      if (!resync && stop < end)
        return fail(ATTN_TRACE_TRUNCATED, length, "the stream ends after %zu of %u entries of the drain at offset %zu",
                    whole, header.entry_count, offset);
      offset = stop;
    }
    return ATTN_TRACE_OK;
  }
};

attn_trace_stream* build_stream(decoder& state) {
  attn_trace_stream* stream = new attn_trace_stream{};
  stream->status = state.status;
  stream->error_offset = state.error_offset;
  std::snprintf(stream->error, sizeof stream->error, "%s", state.error.c_str());
  stream->capture_count = state.drains.size();
  stream->captures = new attn_trace_capture[state.drains.size() + 1];
  for (size_t d = 0; d < state.drains.size(); d++) {
    attn_trace_capture& capture = stream->captures[d];
    capture = state.drains[d].capture;
    capture.entries = new attn_trace_entry[state.drains[d].entries.size() + 1];
    std::copy(state.drains[d].entries.begin(), state.drains[d].entries.end(), capture.entries);
  }
  stream->gap_count = state.gaps.size();
  stream->gaps = new attn_trace_gap[state.gaps.size() + 1];
  std::copy(state.gaps.begin(), state.gaps.end(), stream->gaps);
  return stream;
}

void set_message(char* message, size_t size, const std::string& text) {
  if (message && size) std::snprintf(message, size, "%s", text.c_str());
}

std::string hex_value(uint64_t value, unsigned width) {
  char text[24];
  std::snprintf(text, sizeof text, "%0*llx", int((width + 3) / 4), static_cast<unsigned long long>(value));
  return text;
}

std::string binary_value(uint64_t value, unsigned width) {
  std::string text;
  for (int bit = int(width) - 1; bit >= 0; bit--) text += (value >> bit) & 1 ? '1' : '0';
  size_t first = text.find('1');
  return first == std::string::npos ? "0" : text.substr(first);
}

std::string vcd_identifier(size_t index) {
  std::string text;
  do {
    text += char('!' + index % 94);
    index /= 94;
  } while (index);
  return text;
}

}  // namespace

extern "C" {

const char* attn_trace_status_text(attn_trace_status status) {
  switch (status) {
    case ATTN_TRACE_OK: return "ok";
    case ATTN_TRACE_EMPTY: return "empty stream";
    case ATTN_TRACE_UNKNOWN_DATA: return "unknown data";
    case ATTN_TRACE_BAD_HEADER: return "bad header";
    case ATTN_TRACE_TRUNCATED: return "truncated stream";
    case ATTN_TRACE_BAD_ENTRY: return "bad entry";
    case ATTN_TRACE_CUT: return "cut drain";
    case ATTN_TRACE_ARGUMENT: return "bad argument";
    case ATTN_TRACE_FILE: return "file error";
  }
  return "unknown status";
}

const attn_trace_group_info* attn_trace_group(int group) {
  return group >= 0 && group < ATTN_TRACE_GROUPS ? &groups[group] : nullptr;
}

uint64_t attn_trace_field_value(const attn_trace_entry* entry, const attn_trace_field* field) {
  uint64_t value = 0;
  for (unsigned bit = 0; bit < field->width && bit < 64; bit++) {
    unsigned source = field->low + bit;
    if (source < 128 && ((entry->data[source / 32] >> (source % 32)) & 1)) value |= uint64_t(1) << bit;
  }
  return value;
}

attn_trace_status attn_trace_decode(const uint8_t* bytes, size_t length, unsigned flags,
                                    attn_trace_stream** stream) {
  if (!stream) return ATTN_TRACE_ARGUMENT;
  *stream = nullptr;
  if (!bytes && length) return ATTN_TRACE_ARGUMENT;
  try {
    decoder state(bytes, length, flags);
    state.run();
    *stream = build_stream(state);
    return state.status;
  } catch (const std::bad_alloc&) {
    return ATTN_TRACE_ARGUMENT;
  }
}

attn_trace_status attn_trace_decode_file(const char* path, unsigned flags, attn_trace_stream** stream) {
  if (!stream) return ATTN_TRACE_ARGUMENT;
  *stream = nullptr;
  std::ifstream file(path ? path : "", std::ios::binary);
  if (!file) {
    decoder state(nullptr, 0, flags);
    state.fail(ATTN_TRACE_FILE, 0, "cannot open %s: %s", path ? path : "(null)", std::strerror(errno));
    *stream = build_stream(state);
    return ATTN_TRACE_FILE;
  }
  std::vector<uint8_t> bytes((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
  return attn_trace_decode(bytes.data(), bytes.size(), flags, stream);
}

void attn_trace_free(attn_trace_stream* stream) {
  if (!stream) return;
  for (size_t d = 0; d < stream->capture_count; d++) delete[] stream->captures[d].entries;
  delete[] stream->captures;
  delete[] stream->gaps;
  delete stream;
}

attn_trace_status attn_trace_write_csv(const char* path, const attn_trace_stream* stream, const size_t* drains,
                                       size_t drain_count, char* message, size_t message_size) {
  if (!path || !stream || (drain_count && !drains)) {
    set_message(message, message_size, "no path, stream or drain list");
    return ATTN_TRACE_ARGUMENT;
  }
  int group = -1;
  for (size_t k = 0; k < drain_count; k++) {
    if (drains[k] >= stream->capture_count) {
      set_message(message, message_size, "drain " + std::to_string(drains[k]) + " is not in the stream");
      return ATTN_TRACE_ARGUMENT;
    }
    const attn_trace_capture& capture = stream->captures[drains[k]];
    if (capture.cut) {
      set_message(message, message_size, "drain " + std::to_string(drains[k]) + " was cut");
      return ATTN_TRACE_ARGUMENT;
    }
    if (group >= 0 && capture.group != group) {
      set_message(message, message_size,
                  "drains of groups " + std::to_string(group) + " and " + std::to_string(capture.group) +
                    " cannot share one file");
      return ATTN_TRACE_ARGUMENT;
    }
    group = capture.group;
  }

  std::FILE* file = std::fopen(path, "w");
  if (!file) {
    set_message(message, message_size, std::string("cannot write ") + path + ": " + std::strerror(errno));
    return ATTN_TRACE_FILE;
  }

  // header line
  std::fprintf(file, "drain,capture,index,cycle,type,timestamp,wraps,trigger");
  const attn_trace_group_info* info = group >= 0 ? &groups[group] : nullptr;
  if (info)
    for (unsigned f = 0; f < info->field_count; f++) std::fprintf(file, ",%s", info->fields[f].name);
  std::fprintf(file, "\n");

  for (size_t k = 0; k < drain_count; k++) {
    const attn_trace_capture& capture = stream->captures[drains[k]];
    for (uint32_t i = 0; i < capture.received; i++) {
      const attn_trace_entry& entry = capture.entries[i];
      bool wrap = entry.type == ATTN_TRACE_WRAP;
      bool trigger = capture.triggered && capture.trigger_index == i;
      std::fprintf(file, "%zu,%u,%u,%llu,%s,%u,", drains[k], capture.capture_number, i,
                   static_cast<unsigned long long>(entry.cycle), wrap ? "wrap" : "sample", entry.timestamp);
      if (wrap) std::fprintf(file, "%u", entry.data[0]);
      std::fprintf(file, ",%d", trigger ? 1 : 0);
      for (unsigned f = 0; f < info->field_count; f++) {
        if (wrap) std::fprintf(file, ",");
        else
          std::fprintf(file, ",%s",
                       hex_value(attn_trace_field_value(&entry, &info->fields[f]), info->fields[f].width).c_str());
      }
      std::fprintf(file, "\n");
    }
  }

  if (std::fclose(file) != 0) {
    set_message(message, message_size, std::string("cannot write ") + path + ": " + std::strerror(errno));
    return ATTN_TRACE_FILE;
  }
  return ATTN_TRACE_OK;
}

attn_trace_status attn_trace_write_vcd(const char* path, const attn_trace_stream* stream, size_t drain,
                                       char* message, size_t message_size) {
  if (!path || !stream || drain >= stream->capture_count) {
    set_message(message, message_size, "no path, stream or drain");
    return ATTN_TRACE_ARGUMENT;
  }
  const attn_trace_capture& capture = stream->captures[drain];
  if (capture.cut) {
    set_message(message, message_size, "drain " + std::to_string(drain) + " was cut");
    return ATTN_TRACE_ARGUMENT;
  }
  const attn_trace_group_info& info = groups[capture.group];

  std::FILE* file = std::fopen(path, "w");
  if (!file) {
    set_message(message, message_size, std::string("cannot write ") + path + ": " + std::strerror(errno));
    return ATTN_TRACE_FILE;
  }

  // declarations: the fields, then the sample strobe and the trigger marker
  std::string scope;
  for (const char* c = info.name; *c; c++)
    if (*c != ',') scope += *c == ' ' ? '_' : *c;
  std::fprintf(file, "$comment capture %u, drain %zu, probe group %d (%s), one core cycle is 25 ns $end\n",
               capture.capture_number, drain, capture.group, info.name);
  std::fprintf(file, "$timescale 1 ns $end\n");
  std::fprintf(file, "$scope module %s $end\n", scope.c_str());
  size_t sample_id = info.field_count;
  size_t trigger_id = info.field_count + 1;
  for (unsigned f = 0; f < info.field_count; f++) {
    const attn_trace_field& field = info.fields[f];
    if (field.width == 1)
      std::fprintf(file, "$var wire 1 %s %s $end\n", vcd_identifier(f).c_str(), field.name);
    else
      std::fprintf(file, "$var wire %u %s %s [%u:0] $end\n", field.width, vcd_identifier(f).c_str(), field.name,
                   field.width - 1);
  }
  std::fprintf(file, "$var wire 1 %s sample $end\n", vcd_identifier(sample_id).c_str());
  std::fprintf(file, "$var wire 1 %s trigger $end\n", vcd_identifier(trigger_id).c_str());
  std::fprintf(file, "$upscope $end\n$enddefinitions $end\n");

  auto scalar = [&](size_t id, int value) { std::fprintf(file, "%d%s\n", value, vcd_identifier(id).c_str()); };
  auto vector = [&](size_t id, uint64_t value, unsigned width) {
    if (width == 1) scalar(id, int(value));
    else std::fprintf(file, "b%s %s\n", binary_value(value, width).c_str(), vcd_identifier(id).c_str());
  };

  // initial values: fields unknown until the first sample
  std::fprintf(file, "#0\n$dumpvars\n");
  for (unsigned f = 0; f < info.field_count; f++) {
    if (info.fields[f].width == 1) std::fprintf(file, "x%s\n", vcd_identifier(f).c_str());
    else std::fprintf(file, "bx %s\n", vcd_identifier(f).c_str());
  }
  scalar(sample_id, 0);
  scalar(trigger_id, 0);
  std::fprintf(file, "$end\n");

  // value changes, one time step per core cycle in which something happens
  std::vector<uint64_t> last(info.field_count, 0);
  bool known = false;
  bool strobe = false, marker_high = false;
  uint64_t time = 0;
  uint64_t sample_cycle = 0;
  auto at = [&](uint64_t cycle) {
    if (cycle * 25 != time) {
      time = cycle * 25;
      std::fprintf(file, "#%llu\n", static_cast<unsigned long long>(time));
    }
  };
  for (uint32_t i = 0; i < capture.received; i++) {
    const attn_trace_entry& entry = capture.entries[i];
    if (entry.type == ATTN_TRACE_WRAP) continue;
    if ((strobe || marker_high) && entry.cycle > sample_cycle + 1) {
      at(sample_cycle + 1);
      if (strobe) scalar(sample_id, 0);
      if (marker_high) scalar(trigger_id, 0);
      strobe = marker_high = false;
    }
    at(entry.cycle);
    for (unsigned f = 0; f < info.field_count; f++) {
      uint64_t value = attn_trace_field_value(&entry, &info.fields[f]);
      if (!known || value != last[f]) vector(f, value, info.fields[f].width);
      last[f] = value;
    }
    known = true;
    sample_cycle = entry.cycle;
    if (!strobe) scalar(sample_id, 1);
    strobe = true;
    bool trigger = capture.trigger_cycle >= 0 && entry.cycle == uint64_t(capture.trigger_cycle);
    if (trigger != marker_high) scalar(trigger_id, trigger ? 1 : 0);
    marker_high = trigger;
  }
  if (known) {
    at(sample_cycle + 1);
    scalar(sample_id, 0);
    if (marker_high) scalar(trigger_id, 0);
  }

  if (std::fclose(file) != 0) {
    set_message(message, message_size, std::string("cannot write ") + path + ": " + std::strerror(errno));
    return ATTN_TRACE_FILE;
  }
  return ATTN_TRACE_OK;
}

}  // extern "C"
