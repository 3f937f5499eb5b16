`timescale 1ns/1ps

module xcheck_tb;

  localparam real CorePeriod = 1.25;
  localparam real MacPeriod = 2.56;
  localparam int ResetCycles = 20;
  localparam int StrobeSpacing = 260;
  localparam int Strobes = 14;
  localparam int IdleCycles = 4000;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;

  logic [63:0] ing_tdata = '0;
  logic [7:0] ing_tkeep = '0;
  logic ing_tlast = 1'b0;
  logic ing_tvalid = 1'b0;
  logic ing_tready;

  logic tim_strobe = 1'b0;
  logic [7:0] tim_frame = '0;
  logic [3:0] tim_subframe = '0;
  logic [5:0] tim_slot = '0;
  logic [3:0] tim_symbol = '0;

  logic mask_valid;
  logic [31:0] mask_ports;
  logic [3:0] mask_symbol;
  logic [5:0] mask_slot;

  logic [63:0] sts_tdata;
  logic sts_tvalid;
  logic sts_tlast;
  logic sts_tready = 1'b1;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  smc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mac_clk(mac_clk),
    .mac_rst_n(mac_rst_n),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tlast(ing_tlast),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .tim_strobe(tim_strobe),
    .tim_frame(tim_frame),
    .tim_subframe(tim_subframe),
    .tim_slot(tim_slot),
    .tim_symbol(tim_symbol),
    .mask_valid(mask_valid),
    .mask_ports(mask_ports),
    .mask_symbol(mask_symbol),
    .mask_slot(mask_slot),
    .sts_tdata(sts_tdata),
    .sts_tvalid(sts_tvalid),
    .sts_tlast(sts_tlast),
    .sts_tready(sts_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  int errors = 0;
  int core_checked = 0;
  int mac_checked = 0;
  int masks = 0;
  int responses = 0;
  int beats = 0;
  bit core_released = 1'b0;
  bit mac_released = 1'b0;

  always #(CorePeriod / 2) core_clk = ~core_clk;

  initial begin
    #0.4;
    forever #(MacPeriod / 2) mac_clk = ~mac_clk;
  end

  task automatic unknown(input string name, input logic [63:0] value);
    errors++;
    if (errors <= 10)
      $display("XCHECK unknown %s = %0h at %0t ps", name, value, $time);
  endtask

  // core outputs, sampled between edges
  always @(negedge core_clk) begin
    if (core_released) begin
      core_checked++;
      if ($isunknown(mask_valid))
        unknown("mask_valid", mask_valid);
      if ($isunknown(mask_ports))
        unknown("mask_ports", mask_ports);
      if ($isunknown(mask_symbol))
        unknown("mask_symbol", mask_symbol);
      if ($isunknown(mask_slot))
        unknown("mask_slot", mask_slot);
      if ($isunknown(sts_tvalid))
        unknown("sts_tvalid", sts_tvalid);
      if ($isunknown(sts_tlast))
        unknown("sts_tlast", sts_tlast);
      if (sts_tvalid === 1'b1 && $isunknown(sts_tdata))
        unknown("sts_tdata", sts_tdata);
    end
  end

  always @(negedge mac_clk) begin
    if (mac_released) begin
      mac_checked++;
      if ($isunknown(ing_tready))
        unknown("ing_tready", ing_tready);
    end
  end

  // activity seen at the ports
  always @(posedge core_clk) begin
    if (core_released && mask_valid === 1'b1)
      masks++;
    if (core_released && sts_tvalid === 1'b1 && sts_tready) begin
      responses++;
      $display("XCHECK response tag %h status %h address %h data %h", sts_tdata[63:56], sts_tdata[55:48],
               sts_tdata[47:32], sts_tdata[31:0]);
    end
  end

  // both resets low for 20 cycles of their own clocks
  initial begin
    repeat (ResetCycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (ResetCycles) @(posedge mac_clk);
    @(negedge mac_clk);
    mac_rst_n = 1'b1;
    mac_released = 1'b1;
  end

  task automatic send(input byte unsigned message[]);
    int count;
    count = (message.size() + 7) / 8;
    for (int beat = 0; beat < count; beat++) begin
      @(negedge mac_clk);
      ing_tvalid = 1'b1;
      ing_tlast = beat == count - 1;
      ing_tkeep = 8'h00;
      ing_tdata = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * beat + k < message.size()) begin
          ing_tdata[8 * k +: 8] = message[8 * beat + k];
          ing_tkeep[k] = 1'b1;
        end
      end
      do
        @(posedge mac_clk);
      while (ing_tready !== 1'b1);
      beats++;
    end
    @(negedge mac_clk);
    ing_tvalid = 1'b0;
    ing_tlast = 1'b0;
  endtask

  task automatic access(input bit write, input int address, input int value, input byte unsigned tag);
    byte unsigned message[];
    message = new[16];
    foreach (message[i])
      message[i] = 8'h00;
    message[0] = 8'h10;
    message[1] = 8'd192;
    message[3] = 8'd12;
    message[4] = address[15:8];
    message[5] = address[7:0];
    message[6] = write ? 8'd1 : 8'd2;
    message[7] = tag;
    message[12] = value[31:24];
    message[13] = value[23:16];
    message[14] = value[15:8];
    message[15] = value[7:0];
    send(message);
  endtask

  // one type 1 section of 10 PRBs over all 14 symbols of slot 1
  task automatic section();
    byte unsigned message[];
    message = new[24];
    foreach (message[i])
      message[i] = 8'h00;
    message[0] = 8'h10;
    message[1] = 8'd2;
    message[3] = 8'd20;
    message[5] = 8'h01;
    message[7] = 8'h80;
    message[8] = 8'h90;
    message[10] = 8'h00;
    message[11] = 8'h40;
    message[12] = 8'd1;
    message[13] = 8'd1;
    message[16] = 8'h00;
    message[17] = 8'h10;
    message[19] = 8'd10;
    message[20] = 8'hFF;
    message[21] = 8'hFE;
    send(message);
  endtask

  task automatic strobe(input int number);
    @(negedge core_clk);
    tim_strobe = 1'b1;
    tim_frame = 8'd0;
    tim_subframe = 4'd0;
    tim_slot = 6'(number / 14);
    tim_symbol = 4'(number % 14);
    @(negedge core_clk);
    tim_strobe = 1'b0;
    repeat (StrobeSpacing - 1) @(negedge core_clk);
  endtask

  // every net through both resets, for the clock gate check
  initial begin
    string dump;
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, dut);
      wait (core_released && mac_released);
      repeat (4) @(posedge core_clk);
      $dumpflush;
      $dumpoff;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    #1ms;
    $display("XCHECK FAIL %s: watchdog", test_name);
    $finish;
  end

  initial begin
    #1;
    wait (core_released && mac_released);
    if (test_name == "idle") begin
      repeat (IdleCycles) @(posedge core_clk);
    end else if (test_name == "traffic") begin
      repeat (60) @(posedge core_clk);
      access(1'b1, 16'h0010, 32'h0001_0001, 8'h01);
      access(1'b1, 16'h0020, 32'h0000_0001, 8'h02);
      access(1'b1, 16'h0001, 32'h0000_0001, 8'h03);
      access(1'b0, 16'h0000, 0, 8'h04);
      repeat (40) @(posedge core_clk);
      fork
        for (int number = 0; number < Strobes; number++)
          strobe(number);
        begin
          repeat (400) @(posedge core_clk);
          section();
        end
      join
      access(1'b0, 16'h0040, 0, 8'h05);
      access(1'b0, 16'h0048, 0, 8'h06);
      repeat (40) @(posedge core_clk);
      if (responses != 3 || masks != Strobes || beats != 15) begin
        errors++;
        $display("XCHECK traffic incomplete: %0d responses of 3, %0d masks of %0d, %0d beats of 15", responses, masks,
                 Strobes, beats);
      end
    end else begin
      $display("XCHECK FAIL: no test named '%s'", test_name);
      $finish;
    end
    $display("XCHECK %s: %0d core and %0d mac cycles checked, %0d masks, %0d responses, %0d unknown", test_name,
             core_checked, mac_checked, masks, responses, errors);
    if (errors == 0 && core_checked > 0 && mac_checked > 0)
      $display("XCHECK PASS %s", test_name);
    else
      $display("XCHECK FAIL %s", test_name);
    $finish;
  end

endmodule
