module smc_ing_write (
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic [63:0] ing_tdata,
  input  logic [7:0]  ing_tkeep,
  input  logic        ing_tlast,
  input  logic        ing_tvalid,
  output logic        ing_tready,
  output logic        mac_reset,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [1:0]  write_flag,
  output logic [7:0]  write_gray,
  output logic        write_clear,
  input  logic [7:0]  read_gray,
  input  logic        flush_request,
  output logic        flush_ack
);

  logic       reset_n_sync;
  logic       reset_request;
  logic       mac_reset_q;
  logic       ready_q;
  logic       beat;
  logic       store;
  logic       abort;
  logic       keep_full;
  logic       keep_half;
  logic       keep_bad;
  logic       in_message_q;
  logic       discard_q;
  logic       flush_seen_q;
  logic       flush_ack_q;
  logic [7:0] write_pointer_q;
  logic [7:0] write_pointer_next;
  logic [7:0] write_gray_q;
  logic [7:0] read_pointer;
  logic [7:0] used;
  logic       room_after_store;
  logic       room_now;
  logic       ready_next;

  // mac reset, asserted at a mac edge
  smc_sync #(.WIDTH(1)) u_reset_sync (
    .clk (mac_clk),
    .d   (mac_rst_n),
    .q   (reset_n_sync)
  );

  assign reset_request = ~reset_n_sync;

  // The internal reset follows one edge after the request, which has already
  // dropped ing_tready, so no beat is ever taken while the logic is in reset.
  always_ff @(posedge mac_clk) begin
    mac_reset_q <= reset_request;
  end

  assign mac_reset = mac_reset_q;

  // stream handshake
  assign ing_tready = ready_q;
  assign beat = ing_tvalid & ready_q;
  assign store = beat & ~discard_q;

  // keep rule
  assign keep_full = ing_tkeep == 8'hFF;
  assign keep_half = ing_tkeep == 8'h0F;
  assign keep_bad = ing_tlast ? ~(keep_full | keep_half) : ~keep_full;

  // abort word at the first reset edge of an open message
  assign abort = mac_reset_q & in_message_q;

  // fifo write port
  assign write_enable = store | abort;
  assign write_address = write_pointer_q[6:0];
  // The abort word reads as a downlink type 1 header half, so a message cut after its first word counts as malformed
  assign write_data = abort ? 64'h0000_0100_0000_0080 : ing_tdata;
  assign write_gray = write_gray_q;
  assign write_clear = flush_seen_q;

  always_comb begin
    if (abort | keep_bad) begin
      write_flag = 2'b11;
    end else if (~ing_tlast) begin
      write_flag = 2'b00;
    end else if (keep_half) begin
      write_flag = 2'b10;
    end else begin
      write_flag = 2'b01;
    end
  end

  // message state
  // A keep fault ends the message in the fifo at its own word, so the parser finds the fault there,
  // and the rest of the message is discarded up to its last beat.
  always_ff @(posedge mac_clk) begin
    if (mac_reset_q) begin
      in_message_q <= 1'b0;
      discard_q <= 1'b0;
    end else if (flush_seen_q) begin
      in_message_q <= 1'b0;
      discard_q <= discard_q | in_message_q;
    end else if (beat) begin
      in_message_q <= ~discard_q & ~ing_tlast & ~keep_bad;
      discard_q <= (discard_q | keep_bad) & ~ing_tlast;
    end
  end

  // flush responder
  // The pointer is cleared one edge after ing_tready has fallen, and the
  // acknowledge follows, so the last accepted beat is always flushed too.
  always_ff @(posedge mac_clk) begin
    if (mac_reset_q) begin
      flush_seen_q <= 1'b0;
      flush_ack_q <= 1'b0;
    end else begin
      flush_seen_q <= flush_request;
      flush_ack_q <= flush_seen_q & flush_request;
    end
  end

  assign flush_ack = flush_ack_q;

  // write pointer, cleared only by a flush
  assign write_pointer_next = write_pointer_q + 8'd1;

  always_ff @(posedge mac_clk) begin
    if (flush_seen_q) begin
      write_pointer_q <= 8'd0;
      write_gray_q <= 8'd0;
    end else if (write_enable) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // fill level against the synchronized read pointer
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_pointer[i] = ^(read_gray >> i);
    end
  end

  assign used = write_pointer_q - read_pointer;

  // one entry stays free for the abort word
  assign room_now = used < 8'd127;
  assign room_after_store = used < 8'd126;

  assign ready_next = ~flush_request & ~flush_seen_q & (store ? room_after_store : room_now);

  always_ff @(posedge mac_clk) begin
    if (reset_request) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
