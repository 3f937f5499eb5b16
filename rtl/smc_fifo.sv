module smc_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        mac_clk,
  input  logic        mac_reset,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_flag,
  input  logic [7:0]  write_gray,
  input  logic        write_clear,
  output logic [7:0]  read_gray,
  output logic        flush_request,
  input  logic        flush_ack,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic [1:0]  fifo_flag,
  input  logic        fifo_read
);

  logic       flag_clk;
  logic [1:0] flag_q [128];
  logic [7:0] write_gray_sync;
  logic       flush_ack_sync;
  logic       request_q;
  logic       pending_q;
  logic       flushing;
  logic [7:0] write_pointer;
  logic [7:0] write_pointer_q;
  logic [7:0] read_pointer_q;
  logic [7:0] read_pointer_next;
  logic [7:0] pop_pointer_q;
  logic [7:0] pop_pointer_next;
  logic [7:0] read_gray_q;
  logic       available;
  logic       ram_read;
  logic       data_valid_q;
  logic [1:0] fifo_flag_q;

  // data words
  smc_ram u_ram (
    .read_clk      (clk),
    .read_reset    (reset),
    .read_enable   (ram_read),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (fifo_data),
    .write_clk     (mac_clk),
    .write_reset   (mac_reset),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .scan_en       (scan_en)
  );

  // end and abort flags, mac domain
  smc_clock_gate u_flag_gate (
    .clk         (mac_clk),
    .enable      (write_enable | write_clear),
    .reset       (mac_reset),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    for (int i = 0; i < 128; i++) begin
      if (write_clear) begin
        flag_q[i] <= 2'b00;
      end else if (write_enable && write_address == 7'(i)) begin
        flag_q[i] <= write_flag;
      end
    end
  end

  // pointer and handshake synchronizers
  smc_sync #(.WIDTH(8)) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  smc_sync #(.WIDTH(1)) u_flush_ack_sync (
    .clk (clk),
    .d   (flush_ack),
    .q   (flush_ack_sync)
  );

  smc_sync #(.WIDTH(8)) u_read_gray_sync (
    .clk (mac_clk),
    .d   (read_gray_q),
    .q   (read_gray)
  );

  smc_sync #(.WIDTH(1)) u_flush_request_sync (
    .clk (mac_clk),
    .d   (request_q),
    .q   (flush_request)
  );

  // flush handshake
  // A reset that finds the acknowledge of an earlier flush still high keeps
  // the request low (pending) until it falls, so a stale acknowledge is never
  // taken for the new flush.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= request_q | ~flush_ack_sync;
      pending_q <= ~request_q & flush_ack_sync;
    end else begin
      request_q <= (request_q | pending_q) & ~flush_ack_sync;
      pending_q <= ~request_q & pending_q & flush_ack_sync;
    end
  end

  assign flushing = request_q | pending_q | flush_ack_sync;

  // write pointer in the core domain
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_pointer[i] = ^(write_gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 8'd0;
    end else begin
      write_pointer_q <= write_pointer;
    end
  end

  // read side
  // The SRAM output holds the head word, so a read is issued whenever that
  // word is empty or popped in the same cycle.
  assign available = ~flushing & (read_pointer_q != write_pointer_q);
  assign ram_read = available & (~data_valid_q | fifo_read);
  assign read_pointer_next = read_pointer_q + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= 8'd0;
    end else if (ram_read) begin
      read_pointer_q <= read_pointer_next;
    end
  end

  // The mac side counts a word as held until the parser pops it, so the
  // word waiting at the SRAM output still takes one of the 128 entries.
  assign pop_pointer_next = pop_pointer_q + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_pointer_q <= 8'd0;
      read_gray_q <= 8'd0;
    end else if (fifo_read) begin
      pop_pointer_q <= pop_pointer_next;
      read_gray_q <= pop_pointer_next ^ (pop_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid_q <= 1'b0;
    end else if (ram_read) begin
      data_valid_q <= 1'b1;
    end else if (fifo_read) begin
      data_valid_q <= 1'b0;
    end
  end

  // flag capture qualified by the pointer compare
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_flag_q <= 2'b00;
    end else if (ram_read) begin
      fifo_flag_q <= flag_q[read_pointer_q[6:0]];
    end
  end

  assign fifo_valid = data_valid_q;
  assign fifo_flag = fifo_flag_q;

endmodule
