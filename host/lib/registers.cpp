#include "board.h"

#include <cstdio>
#include <string>

using namespace attn_host;

static attn_result register_status(attn_board* board, const char* action, uint32_t address, uint32_t status) {
  switch (status) {
    case ATTN_REGISTER_STATUS_DONE: return ATTN_OK;
    case ATTN_REGISTER_STATUS_BANK_IN_USE:
      return fail(board, ATTN_ERROR_BANK_IN_USE, "%s 0x%04X refused: a queued or running step names the bank", action,
                  unsigned(address));
    case ATTN_REGISTER_STATUS_NO_REGISTER:
      return fail(board, ATTN_ERROR_NO_REGISTER, "%s 0x%04X: no such register", action, unsigned(address));
    case ATTN_REGISTER_STATUS_PORT_BUSY:
      return fail(board, ATTN_ERROR_PORT_BUSY, "%s 0x%04X refused: a load is in flight or a step is queued", action,
                  unsigned(address));
  }
  return fail(board, ATTN_ERROR_REPLY, "%s 0x%04X answered with register status %u", action, unsigned(address),
              unsigned(status));
}

static attn_result read_once(attn_board* board, uint32_t address, uint32_t* value) {
  std::vector<uint32_t> reply;
  attn_result result = request_once(board, ATTN_OP_REG_READ, {address}, 4, reply);
  if (result != ATTN_OK) return result;
  *value = reply[2];
  return register_status(board, "read of", address, reply[3]);
}

// KEY_FRACTION and every bank register written through this handle, for the numerics check and for
// telling a bank the board forgot from one never set
static void note_bank_write(attn_board* board, uint32_t address, uint32_t value) {
  for (int bank = 0; bank < 2; ++bank) {
    uint32_t base = ATTN_BANK_BASE(bank);
    if (address == base + ATTN_BANK_KEY_FRACTION) {
      board->key_fraction_known[bank] = true;
      board->key_fraction[bank] = int(value & 0x1F);
    }
    for (int i = 0; i < ATTN_FREQUENCIES; ++i)
      if (address == base + ATTN_BANK_PHASE_INCREMENT(i)) board->increments_written[bank] |= 1u << i;
    for (int i = 0; i < 4; ++i)
      if (address == base + ATTN_BANK_PAIRING + 4u * i) board->settings_written[bank] |= 1u << i;
  }
}

namespace attn_host {

attn_result read_register(attn_board* board, uint32_t address, uint32_t* value) {
  if (address > 0xFFFF) return fail(board, ATTN_ERROR_ARGUMENT, "address 0x%X is wider than 16 bits", unsigned(address));
  std::vector<uint32_t> reply;
  attn_result result = request(board, ATTN_OP_REG_READ, {address}, 4, reply);
  if (result != ATTN_OK) return result;
  *value = reply[2];
  return register_status(board, "read of", address, reply[3]);
}

attn_result write_register(attn_board* board, uint32_t address, uint32_t value) {
  if (address > 0xFFFF) return fail(board, ATTN_ERROR_ARGUMENT, "address 0x%X is wider than 16 bits", unsigned(address));
  std::vector<uint32_t> reply;
  attn_result result = request(board, ATTN_OP_REG_WRITE, {address, value}, 4, reply);

  // the core reset may act even when its reply is lost, so the handle takes it as done either way
  if (address == ATTN_REG_CONTROL && (value & ATTN_CONTROL_RESET_CORE)) {
    std::string text = board->error;
    detect_board_reset(board, "board reset detected: this handle wrote the core reset bit of CONTROL");
    if (result != ATTN_OK) board->error = text;
  }
  if (result != ATTN_OK) return result;
  result = register_status(board, "write of", address, reply[3]);

  // step deadlines follow a STEP_TIMEOUT written through this handle
  if (result == ATTN_OK && address == ATTN_REG_STEP_TIMEOUT) board->step_timeout_cycles = value;
  if (result == ATTN_OK) note_bank_write(board, address, value);
  if (result == ATTN_OK && address == ATTN_REG_CONTROL && (value & ATTN_CONTROL_KEY_CACHE_VALID))
    board->cache_declared = true;
  return result;
}

}

extern "C" {

attn_result attn_read_register(attn_board* board, uint32_t address, uint32_t* value) {
  if (!board || !value) return ATTN_ERROR_ARGUMENT;
  begin_call(board);
  attn_result result = check_resets(board, false);
  if (result != ATTN_OK) return result;
  return read_register(board, address, value);
}

attn_result attn_write_register(attn_board* board, uint32_t address, uint32_t value) {
  if (!board) return ATTN_ERROR_ARGUMENT;
  begin_call(board);
  attn_result result = check_resets(board, false);
  if (result != ATTN_OK) return result;
  return write_register(board, address, value);
}

attn_result attn_read_status(attn_board* board, attn_board_status* status) {
  if (!board || !status) return ATTN_ERROR_ARGUMENT;
  begin_call(board);
  bool was_reset = board->board_reset;
  uint64_t events = board->cache_loss_events;
  uint32_t value = 0;
  attn_result result = read_register(board, ATTN_REG_STATUS, &value);
  std::vector<uint32_t> reply;
  if (result == ATTN_OK) result = status_exchange(board, reply, false);
  if (result != ATTN_OK) return result;

  *status = attn_board_status{};
  status->status_register = value;
  status->pll_locked[0] = (value & ATTN_STATUS_PLL_A_LOCKED) != 0;
  status->pll_locked[1] = (value & ATTN_STATUS_PLL_B_LOCKED) != 0;
  status->pll_locked[2] = (value & ATTN_STATUS_PLL_C_LOCKED) != 0;
  status->rx_clock_present = (value & ATTN_STATUS_RX_CLOCK_PRESENT) != 0;
  status->usb_clock_present = (value & ATTN_STATUS_USB_CLOCK_PRESENT) != 0;
  status->link_up = (value & ATTN_STATUS_LINK_UP) != 0;
  status->memory_ready = (value & ATTN_STATUS_MEMORY_READY) != 0;
  status->key_cache_valid = (value & ATTN_STATUS_KEY_CACHE_NOT_VALID) == 0;
  status->load_acknowledged = reply[1];
  status->load_expected = reply[2];
  status->steps_held[0] = int(reply[3] & 3);
  status->steps_held[1] = int(reply[3] >> 2 & 3);
  if (has_reset_count(board)) {
    status->reset_count_valid = 1;
    status->key_cache_losses = reply[ATTN_REPLY_STATUS_RESET_COUNT] & ATTN_RESET_COUNT_KEY_CACHE_LOSSES_MASK;
    status->core_resets = reply[ATTN_REPLY_STATUS_RESET_COUNT] >> ATTN_RESET_COUNT_CORE_RESETS_SHIFT;
  }

  // the status is filled either way, and the reset is reported at this call
  if (board->board_reset && !was_reset) return fail(board, ATTN_ERROR_LOAD, "%s", board->reset_text.c_str());
  if (board->cache_loss_events != events)
    return fail(board, ATTN_ERROR_CACHE_LOST, "%s", board->cache_lost_text.c_str());
  return ATTN_OK;
}

attn_result attn_wait_ready(attn_board* board) {
  if (!board) return ATTN_ERROR_ARGUMENT;
  begin_call(board);
  const uint32_t ready = ATTN_STATUS_PLL_A_LOCKED | ATTN_STATUS_PLL_B_LOCKED | ATTN_STATUS_PLL_C_LOCKED |
                         ATTN_STATUS_LINK_UP | ATTN_STATUS_MEMORY_READY;
  double deadline = now(board) + board->options.ready_timeout_s;
  bool answered = false;
  uint32_t value = 0;

  // one attempt a poll, because the board may not answer at all until the link is up
  for (;;) {
    uint32_t read = 0;
    attn_result result = read_once(board, ATTN_REG_STATUS, &read);
    if (result == ATTN_OK) {
      answered = true;
      value = read;
      if ((value & ready) == ready) return check_resets(board, false);
    } else if (result != ATTN_ERROR_TIMEOUT) {
      return result;
    }
    if (now(board) >= deadline) break;

    double pause = now(board) + 0.001;
    while (now(board) < pause) {
      result = wait_slice(board, pause);
      if (result != ATTN_OK) return result;
    }
  }

  if (!answered)
    return fail(board, ATTN_ERROR_TIMEOUT, "no reply from %s within %g s", board->peer.c_str(),
                board->options.ready_timeout_s);
  std::string missing;
  const struct {
    uint32_t mask;
    const char* name;
  } bits[] = {{ATTN_STATUS_PLL_A_LOCKED, "PLL A lock"}, {ATTN_STATUS_PLL_B_LOCKED, "PLL B lock"},
              {ATTN_STATUS_PLL_C_LOCKED, "PLL C lock"}, {ATTN_STATUS_LINK_UP, "link up"},
              {ATTN_STATUS_MEMORY_READY, "memory ready"}};
  for (const auto& bit : bits)
    if (!(value & bit.mask)) missing += std::string(missing.empty() ? "" : ", ") + bit.name;
  return fail(board, ATTN_ERROR_TIMEOUT, "STATUS 0x%08X after %g s lacks %s", unsigned(value),
              board->options.ready_timeout_s, missing.c_str());
}

attn_result attn_write_bank(attn_board* board, int bank, const attn_bank_config* config) {
  if (!board || !config) return ATTN_ERROR_ARGUMENT;
  if (bank < 0 || bank > 1) return fail(board, ATTN_ERROR_ARGUMENT, "bank %d is not 0 or 1", bank);
  if (config->pairing < 0 || config->pairing > 1)
    return fail(board, ATTN_ERROR_ARGUMENT, "pairing %d is not 0 or 1", config->pairing);
  if (config->key_fraction < 0 || config->key_fraction > 24)
    return fail(board, ATTN_ERROR_ARGUMENT, "key fraction %d is outside 0 to 24", config->key_fraction);
  if (config->score_multiplier < -131072 || config->score_multiplier > 131071)
    return fail(board, ATTN_ERROR_ARGUMENT, "score multiplier %d is not an 18-bit signed value",
                int(config->score_multiplier));
  if (config->score_shift < 0 || config->score_shift > 63)
    return fail(board, ATTN_ERROR_ARGUMENT, "score shift %d is outside 0 to 63", config->score_shift);

  begin_call(board);
  attn_result result = check_resets(board, false);
  uint32_t base = ATTN_BANK_BASE(bank);
  if (result == ATTN_OK) result = write_register(board, base + ATTN_BANK_PAIRING, uint32_t(config->pairing));
  if (result == ATTN_OK) result = write_register(board, base + ATTN_BANK_KEY_FRACTION, uint32_t(config->key_fraction));
  if (result == ATTN_OK)
    result = write_register(board, base + ATTN_BANK_SCORE_MULTIPLIER, uint32_t(config->score_multiplier) & 0x3FFFF);
  if (result == ATTN_OK) result = write_register(board, base + ATTN_BANK_SCORE_SHIFT, uint32_t(config->score_shift));
  for (int i = 0; i < ATTN_FREQUENCIES && result == ATTN_OK; ++i)
    result = write_register(board, base + ATTN_BANK_PHASE_INCREMENT(i), config->phase_increments[i]);
  return result;
}

attn_result attn_read_bank(attn_board* board, int bank, attn_bank_config* config) {
  if (!board || !config) return ATTN_ERROR_ARGUMENT;
  if (bank < 0 || bank > 1) return fail(board, ATTN_ERROR_ARGUMENT, "bank %d is not 0 or 1", bank);
  uint32_t base = ATTN_BANK_BASE(bank);
  uint32_t pairing = 0, fraction = 0, multiplier = 0, shift = 0;
  begin_call(board);
  attn_result result = check_resets(board, false);
  if (result == ATTN_OK) result = read_register(board, base + ATTN_BANK_PAIRING, &pairing);
  if (result == ATTN_OK) result = read_register(board, base + ATTN_BANK_KEY_FRACTION, &fraction);
  if (result == ATTN_OK) result = read_register(board, base + ATTN_BANK_SCORE_MULTIPLIER, &multiplier);
  if (result == ATTN_OK) result = read_register(board, base + ATTN_BANK_SCORE_SHIFT, &shift);
  attn_bank_config read{};
  for (int i = 0; i < ATTN_FREQUENCIES && result == ATTN_OK; ++i)
    result = read_register(board, base + ATTN_BANK_PHASE_INCREMENT(i), &read.phase_increments[i]);
  if (result != ATTN_OK) return result;

  read.pairing = int(pairing & 1);
  read.key_fraction = int(fraction & 0x1F);
  multiplier &= 0x3FFFF;
  read.score_multiplier = int32_t(multiplier & 0x20000 ? multiplier - 0x40000 : multiplier);
  read.score_shift = int(shift & 0x3F);
  *config = read;
  return ATTN_OK;
}

attn_result attn_declare_cache_valid(attn_board* board) {
  if (!board) return ATTN_ERROR_ARGUMENT;
  if (board->board_reset) return fail(board, ATTN_ERROR_LOAD, "%s", board->reset_text.c_str());
  begin_call(board);
  attn_result result = check_resets(board, true);
  if (result != ATTN_OK) return result;

  // a loss seen inside an earlier call's replies, which that call did not return, spoils the reload
  if (board->loss_unreported) {
    board->loss_unreported = false;
    board->cache_declared = false;
    return fail(board, ATTN_ERROR_CACHE_LOST, "%s", board->cache_lost_text.c_str());
  }
  uint32_t losses = board->reload_open ? board->reload_losses : board->reset_count & ATTN_RESET_COUNT_KEY_CACHE_LOSSES_MASK;
  uint64_t events = board->cache_loss_events;

  result = flush_loads(board);
  uint32_t control = 0;
  if (result == ATTN_OK) result = read_register(board, ATTN_REG_CONTROL, &control);

  // CONTROL holds the engine enables beside the pulse bits, so they are written back as read
  uint32_t enables = ATTN_CONTROL_ENGINE_0_ENABLE | ATTN_CONTROL_ENGINE_1_ENABLE;
  if (result == ATTN_OK)
    result = write_register(board, ATTN_REG_CONTROL, (control & enables) | ATTN_CONTROL_KEY_CACHE_VALID);

  // A board reset between the flush and the write, or a resend of a write whose reply was lost,
  // declares a board that has lost its cache. The STATUS reply after the write still carries the
  // sequences the handle saw and the key cache losses of the reload's start only if nothing was
  // reset first, so a reset is reported here instead.
  std::vector<uint32_t> reply;
  if (result == ATTN_OK) result = status_exchange(board, reply, false);
  if (result == ATTN_OK && board->board_reset) {
    board->cache_declared = false;
    return fail(board, ATTN_ERROR_LOAD, "%s", board->reset_text.c_str());
  }
  if (result == ATTN_OK && has_reset_count(board)) {
    uint32_t after = reply[ATTN_REPLY_STATUS_RESET_COUNT] & ATTN_RESET_COUNT_KEY_CACHE_LOSSES_MASK;
    if (board->cache_loss_events == events && after != losses) {
      char text[240];
      std::snprintf(text, sizeof text,
                    "key cache lost during the reload: RESET_COUNT counted %u key cache losses when the reload "
                    "began and %u after the declaration",
                    unsigned(losses), unsigned(after));
      detect_cache_loss(board, text);
    }
    if (board->cache_loss_events != events) {
      board->loss_unreported = false;
      board->cache_declared = false;
      return fail(board, ATTN_ERROR_CACHE_LOST, "%s", board->cache_lost_text.c_str());
    }
  }
  if (result != ATTN_OK) return result;
  board->cache_lost = false;
  board->cache_lost_text.clear();
  board->reload_open = false;
  return ATTN_OK;
}

}
