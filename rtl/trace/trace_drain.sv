module trace_drain
  import trace_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       capture_done,
  input  logic                       finished,
  input  logic                       automatic_drain,
  input  logic                       drain,
  input  logic                       abort_drain,
  input  logic                       triggered,
  input  logic                       stopped,
  input  logic [15:0]                capture_number,
  input  logic [2:0]                 capture_group,
  input  logic [ADDRESS_WIDTH-1:0]   capture_start,
  input  logic [ADDRESS_WIDTH:0]     capture_count,
  input  logic [ADDRESS_WIDTH-1:0]   trigger_index,

  output logic                       read_enable,
  output logic [ADDRESS_WIDTH-1:0]   read_address,
  input  logic [ENTRY_WIDTH-1:0]     read_data,

  output logic                       fifo_reset_n,
  output logic                       fifo_write_valid,
  input  logic                       fifo_write_ready,
  output logic [16:0]                fifo_write_data,
  input  logic [FIFO_DEPTH_LOG2:0]   fifo_write_level,

  output logic                       link_request,
  input  logic                       link_acknowledge,
  input  logic                       usb_fresh,
  input  logic                       usb_delivered,

  output drain_state_t               state,
  output logic                       active,
  output logic                       link_waiting,
  output logic                       abandon
);

  logic [ENTRY_WIDTH-1:0] frame, header;
  logic frame_valid, frame_last, prefetch_valid;
  logic [3:0] half;
  logic [1:0] clear_count;
  logic [ADDRESS_WIDTH:0] reads_left, frames_left;
  logic push, frame_done, load, sending;
  logic wanted, start, quit, abandoning, pending;
  drain_state_t next_state;

  // header frame
  always_comb begin
    header = '0;
    header[31:0] = HEADER_MARKER;
    header[32 +: ADDRESS_WIDTH + 1] = capture_count;
    header[63:48] = triggered ? 16'(trigger_index) : 16'hFFFF;
    header[64] = triggered;
    header[65] = stopped;
    header[74:72] = capture_group;
    header[95:80] = capture_number;
  end

  // frame serializer
  assign sending = state == DRAIN_SEND;
  assign push = sending && frame_valid && fifo_write_ready;
  assign frame_done = push && half == 4'(HALF_WORDS - 1);
  assign load = sending && (!frame_valid || frame_done) && prefetch_valid;
  assign read_enable = sending && reads_left != '0 && (!prefetch_valid || load);

  assign fifo_write_valid = sending && frame_valid;
  assign fifo_write_data = {frame_last && half == 4'(HALF_WORDS - 1), frame[16 * half +: 16]};

  // link handshake and drain sequence
  // An abandon runs the handshake once more, so that the writer and both fifo ends are empty when it
  // ends. A fresh usb side is already empty and may have no clock, so the acknowledge is not awaited.
  assign wanted = capture_done && ((finished && automatic_drain) || drain);
  assign start = state == DRAIN_IDLE && capture_done && (pending || wanted);
  assign quit = state != DRAIN_IDLE && !abandon && (abort_drain || !capture_done);
  assign abandoning = abandon || quit;

  always_comb begin
    next_state = state;
    case (state)
      DRAIN_IDLE:
        if (start) next_state = DRAIN_LINK_WAIT;
      DRAIN_LINK_WAIT:
        if (!link_acknowledge) next_state = DRAIN_LINK_REQUEST;
      DRAIN_LINK_REQUEST:
        if (link_acknowledge || (abandoning && usb_fresh)) next_state = DRAIN_LINK_CLEAR;
      DRAIN_LINK_CLEAR:
        if (&clear_count) next_state = DRAIN_LINK_RELEASE;
      DRAIN_LINK_RELEASE:
        if (!link_acknowledge && abandoning) next_state = DRAIN_IDLE;
        else if (!link_acknowledge) next_state = DRAIN_SEND;
      DRAIN_SEND:
        if (abandoning) next_state = DRAIN_LINK_REQUEST;
        else if (usb_fresh) next_state = DRAIN_LINK_WAIT;
        else if (frame_done && frame_last) next_state = DRAIN_EMPTY;
      DRAIN_EMPTY:
        if (abandoning) next_state = DRAIN_LINK_REQUEST;
        else if (fifo_write_level == '0 && usb_delivered) next_state = DRAIN_IDLE;
        else if (usb_fresh) next_state = DRAIN_LINK_WAIT;
      default: next_state = DRAIN_IDLE;
    endcase
  end

  // the request is held through a core reset, and the abandon that follows it clears the core end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DRAIN_LINK_REQUEST;
      abandon <= 1'b1;
      link_request <= 1'b1;
      clear_count <= '0;
      pending <= 1'b0;
    end else begin
      state <= next_state;
      abandon <= abandoning && next_state != DRAIN_IDLE;
      link_request <= next_state == DRAIN_LINK_REQUEST || next_state == DRAIN_LINK_CLEAR;
      clear_count <= state == DRAIN_LINK_CLEAR ? clear_count + 1'b1 : '0;
      if (!capture_done || start || (abort_drain && !drain)) pending <= 1'b0;
      else if (wanted && abandoning) pending <= 1'b1;
    end
  end

  // both ends of the fifo are cleared only inside the handshake, never by a domain
  // reset, because clearing one end while the other holds words would replay stale data
  always_ff @(posedge clk) fifo_reset_n <= state != DRAIN_LINK_CLEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_last <= 1'b0;
      prefetch_valid <= 1'b0;
      half <= '0;
      reads_left <= '0;
      frames_left <= '0;
      read_address <= '0;
    end else if (state == DRAIN_LINK_RELEASE) begin
      frame_valid <= 1'b1;
      frame_last <= capture_count == '0;
      prefetch_valid <= 1'b0;
      half <= '0;
      reads_left <= capture_count;
      frames_left <= capture_count;
      read_address <= capture_start;
    end else if (sending) begin
      if (push) half <= frame_done ? '0 : half + 1'b1;
      if (frame_done && !load) frame_valid <= 1'b0;
      if (load) begin
        frame_valid <= 1'b1;
        frame_last <= frames_left == (ADDRESS_WIDTH + 1)'(1);
        frames_left <= frames_left - 1'b1;
      end
      prefetch_valid <= read_enable || (prefetch_valid && !load);
      if (read_enable) begin
        reads_left <= reads_left - 1'b1;
        read_address <= read_address + 1'b1;
      end
    end else begin
      frame_valid <= 1'b0;
      prefetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN_LINK_RELEASE) frame <= header;
    else if (load) frame <= read_data;
  end

  // a drain waiting for an abandon to end stays active, and keeps the clock
  assign active = state != DRAIN_IDLE || pending;
  assign link_waiting = state == DRAIN_LINK_WAIT || state == DRAIN_LINK_REQUEST || state == DRAIN_LINK_RELEASE;

endmodule
