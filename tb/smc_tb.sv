`timescale 1ns/1ps

module smc_tb;

  localparam real MacPeriod = 2.56;
  localparam real MacPhase = 0.3;
  localparam real DriveDelay = 0.1;
  localparam real ResetRelease = 40.0;
  localparam int ResetActEdges = 8;
  localparam int MacResetEdges = 3;
  localparam int MacReleaseEdges = 4;
  localparam int FlushEdges = 5;
  localparam int KnownEdges = 20;
  localparam int GuardStrobes = 32;
  localparam int LatencyLimit = 9;
  localparam int StallLimit = 8192;
  localparam int BusyWindow = 1024;
  localparam int BusyBeats = 64;

  real core_period = 1.25;
  int max_errors = 5;
  string test_name = "";
  string case_dir = "tests/cases";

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

  // stimulus records
  int strobe_cycle[$];
  int strobe_frame[$];
  int strobe_subframe[$];
  int strobe_slot[$];
  int strobe_symbol[$];
  bit strobe_live[$];

  int message_cycle[$];
  int message_first[$];
  int message_beats[$];
  logic [63:0] beat_data[$];
  logic [7:0] beat_keep[$];
  bit beat_last[$];

  int ready_cycle[$];
  bit ready_value[$];
  int core_reset_cycle[$];
  int core_reset_length[$];
  int mac_reset_cycle[$];
  int mac_reset_length[$];
  int end_cycle = -1;

  // expected records
  bit [31:0] expect_ports[int];
  bit expect_any_ports[int];
  int expect_symbol[int];
  int expect_slot[int];
  int expect_mask_last = -1;

  int read_tag[$];
  int read_status[$];
  int read_address[$];
  bit [31:0] read_data[$];
  bit read_any_data[$];

  string figure_name[$];
  int figure_address[$];
  bit [31:0] last_read_value[int];
  int row_update_cycle[$];
  bit [31:0] row_update_count[$];

  // run state
  int cycle = -1;
  bit reset_acted = 1'b0;
  bit trace = 1'b0;
  int mac_edge = 0;
  realtime core_edge_time = 0;
  realtime mac_edge_time = 0;
  int errors = 0;
  bit finished = 1'b0;

  int strobe_next = 0;
  int ready_next = 0;
  int core_reset_next = 0;
  int core_reset_end = -1;
  int mac_reset_next = 0;
  int mac_reset_edges_left = 0;

  int release_cycle[$];
  int release_strobe[$];

  int core_low_edges = 0;
  int core_high_edges = 0;
  int mac_low_edges = 0;
  int mac_high_edges = 0;
  int core_high_mac_edges = 0;
  bit mac_release_check = 1'b0;
  bit flush_watch = 1'b0;
  bit flush_low = 1'b0;
  bit mac_side_reset = 1'b0;
  int flush_edges = 0;

  bit guard_active = 1'b1;
  int guard_strobes = 0;
  int guard_end = -1;

  int message_next = 0;
  bit sending = 1'b0;
  int beat_index = 0;
  bit handshake = 1'b0;
  int stall_edges = 0;
  int source_hold = 0;
  int accepted_edges[$];

  // AXI4-Stream leaves tdata, tkeep and tlast free while tvalid is low, so an idle source changes them in every
  // run but the two whose activity gives power, where it holds them as an idle MAC would
  bit idle_noise_on = 1'b0;
  logic [63:0] idle_noise = 64'h9E37_79B9_7F4A_7C15;

  bit first_access_wait = 1'b0;
  int first_accesses = 0;
  int resets_released = 0;

  bit previous_stalled = 1'b0;
  logic [63:0] previous_data = '0;
  logic [31:0] previous_ports = '0;
  logic [3:0] previous_symbol = '0;
  logic [5:0] previous_slot = '0;
  int core_quiet = 0;

  int strobes_seen = 0;
  int masks_checked = 0;
  int beats_sent = 0;
  int messages_sent = 0;
  int messages_cut = 0;
  int readbacks_checked = 0;
  int core_resets = 0;
  int mac_resets = 0;

  task automatic finish_run();
    finished = 1'b1;
    $display("SUMMARY %s: strobes %0d, masks checked %0d, beats sent %0d, messages %0d (%0d cut by MAC reset), readbacks checked %0d, core resets %0d, MAC resets %0d, accesses in the first ready cycle %0d of %0d",
             test_name, strobes_seen, masks_checked, beats_sent, messages_sent, messages_cut, readbacks_checked,
             core_resets, mac_resets, first_accesses, resets_released);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(input string text);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (errors >= max_errors)
      finish_run();
  endtask

  // file reading
  function automatic void split_line(input string line, ref string words[$]);
    int start;
    start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line.getc(i) == "#") begin
        if (start >= 0)
          words.push_back(line.substr(start, i - 1));
        break;
      end
      if (line.getc(i) inside {" ", "\t", "\n", "\r"}) begin
        if (start >= 0)
          words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // digits in the given base only, at most 64 bits
  function automatic bit parse_number(input string word, input int base, output logic [63:0] value);
    int digit;
    value = '0;
    if (word.len() == 0 || word.len() > 20)
      return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      digit = int'(word.getc(i));
      if (digit >= "0" && digit <= "9")
        digit = digit - "0";
      else if (base == 16 && digit >= "a" && digit <= "f")
        digit = digit - "a" + 10;
      else if (base == 16 && digit >= "A" && digit <= "F")
        digit = digit - "A" + 10;
      else
        return 1'b0;
      value = value * 64'(base) + 64'(digit);
    end
    return 1'b1;
  endfunction

  // decimal fields after the record letter
  function automatic bit parse_fields(input string words[$], input int count, output int value[5]);
    logic [63:0] number;
    for (int i = 0; i < 5; i++)
      value[i] = 0;
    if (words.size() != count + 1)
      return 1'b0;
    for (int i = 0; i < count; i++) begin
      if (!parse_number(words[i + 1], 10, number))
        return 1'b0;
      value[i] = int'(number);
    end
    return 1'b1;
  endfunction

  task automatic read_stimulus(input string path);
    int file;
    int number;
    int previous;
    int pending_beats;
    int value[5];
    bit after_end;
    bit good;
    bit last;
    logic [63:0] data;
    logic [63:0] keep;
    logic [63:0] flag;
    string line;
    string words[$];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    number = 0;
    previous = 0;
    pending_beats = 0;
    after_end = 1'b0;
    while ($fgets(line, file) != 0) begin
      number++;
      split_line(line, words);
      if (words.size() == 0)
        continue;
      if (words[0] == "B") begin
        good = words.size() == 4 && pending_beats > 0 && words[1].len() == 16 && words[2].len() == 2;
        good = good && parse_number(words[1], 16, data) && parse_number(words[2], 16, keep);
        good = good && parse_number(words[3], 10, flag) && flag <= 1;
        if (!good)
          fail($sformatf("%s line %0d: cannot read beat '%s'", path, number, line));
        beat_data.push_back(data);
        beat_keep.push_back(keep[7:0]);
        beat_last.push_back(flag[0]);
        pending_beats--;
        continue;
      end
      if (pending_beats != 0)
        fail($sformatf("%s line %0d: message short of %0d beats", path, number, pending_beats));
      if (end_cycle >= 0 && !after_end)
        fail($sformatf("%s line %0d: record after the E record", path, number));
      after_end = end_cycle >= 0;
      pending_beats = 0;
      good = 1'b0;
      if (words[0] == "S") begin
        good = parse_fields(words, 5, value);
        strobe_cycle.push_back(value[0]);
        strobe_frame.push_back(value[1]);
        strobe_subframe.push_back(value[2]);
        strobe_slot.push_back(value[3]);
        strobe_symbol.push_back(value[4]);
      end else if (words[0] == "M") begin
        good = parse_fields(words, 2, value) && value[1] > 0;
        message_cycle.push_back(value[0]);
        message_first.push_back(beat_data.size());
        message_beats.push_back(value[1]);
        pending_beats = value[1];
      end else if (words[0] == "T") begin
        good = parse_fields(words, 2, value) && value[1] <= 1;
        ready_cycle.push_back(value[0]);
        ready_value.push_back(value[1] != 0);
      end else if (words[0] == "C") begin
        good = parse_fields(words, 2, value) && value[1] > 0;
        core_reset_cycle.push_back(value[0]);
        core_reset_length.push_back(value[1]);
      end else if (words[0] == "A") begin
        good = parse_fields(words, 2, value) && value[1] > 0;
        mac_reset_cycle.push_back(value[0]);
        mac_reset_length.push_back(value[1]);
      end else if (words[0] == "E") begin
        good = parse_fields(words, 1, value) && end_cycle < 0;
        end_cycle = value[0];
      end
      if (!good)
        fail($sformatf("%s line %0d: cannot read '%s'", path, number, line));
      else if (value[0] < previous)
        fail($sformatf("%s line %0d: cycle %0d out of order", path, number, value[0]));
      previous = value[0];
    end
    if (pending_beats != 0)
      fail($sformatf("%s: last message short of %0d beats", path, pending_beats));
    if (end_cycle < 0)
      fail($sformatf("%s: no E record", path));
    $fclose(file);
  endtask

  task automatic read_expected(input string path);
    int file;
    int number;
    int index;
    bit good;
    bit any;
    logic [63:0] value[4];
    string line;
    string words[$];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      split_line(line, words);
      if (words.size() == 0)
        continue;
      good = 1'b0;
      for (int i = 0; i < 4; i++)
        value[i] = '0;
      if (words[0] == "K" && words.size() == 5) begin
        any = words[2] == "x";
        good = parse_number(words[1], 10, value[0]) && parse_number(words[3], 10, value[2]);
        good = good && parse_number(words[4], 10, value[3]);
        good = good && (any || (words[2].len() == 8 && parse_number(words[2], 16, value[1])));
        index = int'(value[0]);
        good = good && !expect_symbol.exists(index);
        if (good) begin
          expect_any_ports[index] = any;
          expect_ports[index] = value[1][31:0];
          expect_symbol[index] = int'(value[2]);
          expect_slot[index] = int'(value[3]);
          if (index > expect_mask_last)
            expect_mask_last = index;
        end
      end else if (words[0] == "D" && words.size() == 5) begin
        any = words[4] == "x";
        good = words[1].len() == 2 && words[2].len() == 2 && words[3].len() == 4;
        good = good && parse_number(words[1], 16, value[0]) && parse_number(words[2], 16, value[1]);
        good = good && parse_number(words[3], 16, value[2]);
        good = good && (any || (words[4].len() == 8 && parse_number(words[4], 16, value[3])));
        read_tag.push_back(int'(value[0]));
        read_status.push_back(int'(value[1]));
        read_address.push_back(int'(value[2]));
        read_data.push_back(value[3][31:0]);
        read_any_data.push_back(any);
      end else if (words[0] == "F" && words.size() == 3) begin
        good = words[2].len() == 4 && parse_number(words[2], 16, value[0]);
        figure_name.push_back(words[1]);
        figure_address.push_back(int'(value[0]));
      end
      if (!good)
        fail($sformatf("%s line %0d: cannot read '%s'", path, number, line));
    end
    $fclose(file);
  endtask

  // a strobe near a core reset may meet the block in reset, so its release is judged only from a K record
  function automatic bit near_core_reset(input int strobe_at);
    if (strobe_at < ResetActEdges)
      return 1'b1;
    for (int i = 0; i < core_reset_cycle.size(); i++) begin
      if (strobe_at + 2 >= core_reset_cycle[i] && strobe_at - ResetActEdges < core_reset_cycle[i] + core_reset_length[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("errors=%d", max_errors));
    idle_noise_on = test_name != "idle" && test_name != "workload";
    read_stimulus({case_dir, "/", test_name, ".stim"});
    read_expected({case_dir, "/", test_name, ".exp"});
    foreach (strobe_cycle[i])
      strobe_live.push_back(!near_core_reset(strobe_cycle[i]));
    if (errors != 0)
      finish_run();
  end

  // clocks and power-on reset
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(MacPhase);
    forever begin
      #(MacPeriod / 2.0);
      mac_clk = ~mac_clk;
    end
  end

  initial begin
    #(ResetRelease);
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
  end

  // watchdog
  initial begin
    #(ResetRelease + 1.0);
    #((3.0 * end_cycle + 20000.0) * core_period);
    fail($sformatf("watchdog: end of run at cycle %0d never reached", end_cycle));
    finish_run();
  end

  // core edge bookkeeping
  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (cycle >= 0)
      cycle++;
    else if (core_rst_n && mac_rst_n)
      cycle = 0;
    if (core_rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
  end

  always @(posedge mac_clk) begin
    mac_edge_time = $realtime;
    mac_edge++;
    if (mac_rst_n) begin
      mac_high_edges++;
      mac_low_edges = 0;
    end else begin
      mac_low_edges++;
      mac_high_edges = 0;
    end
    if (flush_watch)
      flush_edges++;
    if (core_rst_n)
      core_high_mac_edges++;
    else
      core_high_mac_edges = 0;
  end

  // outputs change only after a rising edge of their clock; scan_out is not specified outside scan shift, and in
  // a netlist the MAC chain's output follows its last flop at MAC edges
  always @(mask_valid or mask_ports or mask_symbol or mask_slot or sts_tdata or sts_tvalid or sts_tlast) begin
    if ($realtime > 0.0 && $realtime != core_edge_time)
      fail($sformatf("a core clock output changed %0.3f ns after the core edge", $realtime - core_edge_time));
  end

  always @(ing_tready) begin
    if ($realtime > 0.0 && $realtime != mac_edge_time)
      fail($sformatf("ing_tready changed to %b %0.3f ns after the MAC edge", ing_tready, $realtime - mac_edge_time));
  end

  // core side driver
  always @(posedge core_clk) begin
    #(DriveDelay);
    if (cycle >= 0 && !finished)
      core_step(cycle);
  end

  task automatic core_step(input int now);
    if (core_reset_end == now) begin
      core_rst_n = 1'b1;
      core_reset_end = -1;
      if (!first_access_wait)
        resets_released++;
      first_access_wait = 1'b1;
    end
    if (core_reset_next < core_reset_cycle.size() && core_reset_cycle[core_reset_next] == now) begin
      core_rst_n = 1'b0;
      core_reset_end = now + core_reset_length[core_reset_next];
      core_reset_next++;
      core_resets++;
      flush_watch = 1'b1;
      flush_low = 1'b0;
      flush_edges = 0;
    end

    while (ready_next < ready_cycle.size() && ready_cycle[ready_next] <= now) begin
      sts_tready = ready_value[ready_next];
      ready_next++;
    end

    if (strobe_next < strobe_cycle.size() && strobe_cycle[strobe_next] == now) begin
      tim_strobe = 1'b1;
      tim_frame = 8'(strobe_frame[strobe_next]);
      tim_subframe = 4'(strobe_subframe[strobe_next]);
      tim_slot = 6'(strobe_slot[strobe_next]);
      tim_symbol = 4'(strobe_symbol[strobe_next]);
      release_cycle.push_back(now + 2);
      release_strobe.push_back(strobe_next);
      if (core_rst_n && core_high_edges > 0) begin
        if (guard_strobes == GuardStrobes)
          guard_end = now + 2;
        guard_strobes++;
      end
      strobe_next++;
      strobes_seen++;
      if (strobe_next < strobe_cycle.size() && strobe_cycle[strobe_next] <= now)
        fail("two strobes in one cycle in the stimulus");
    end else if (tim_strobe) begin
      tim_strobe = 1'b0;
      tim_frame = ~tim_frame;
      tim_subframe = ~tim_subframe;
      tim_slot = ~tim_slot;
      tim_symbol = ~tim_symbol;
    end

    if (now == end_cycle)
      end_of_run();
  endtask

  task automatic end_of_run();
    if (sending || message_next < message_cycle.size())
      fail($sformatf("end of run with %0d messages not sent", message_cycle.size() - message_next));
    if (expect_mask_last >= strobes_seen)
      fail($sformatf("expected mask %0d, but the run has only %0d strobes", expect_mask_last, strobes_seen));
    foreach (release_strobe[i]) begin
      if (expect_symbol.exists(release_strobe[i]))
        fail($sformatf("expected mask %0d not yet due at the end of the run", release_strobe[i]));
    end
    if (read_tag.size() != 0)
      fail($sformatf("%0d expected readbacks never seen, next address %04h", read_tag.size(), read_address[0]));

    // merge duty between reads of ROW_UPDATES, each answered once every earlier row has merged
    for (int i = 1; i < row_update_cycle.size(); i++) begin
      if (row_update_count[i] > row_update_count[i - 1] && row_update_cycle[i] > row_update_cycle[i - 1])
        $display("merge duty %0.1f%%: %0d rows in the %0d cycles to the ROW_UPDATES read at cycle %0d",
                 100.0 * real'(row_update_count[i] - row_update_count[i - 1]) /
                 real'(row_update_cycle[i] - row_update_cycle[i - 1]),
                 row_update_count[i] - row_update_count[i - 1], row_update_cycle[i] - row_update_cycle[i - 1],
                 row_update_cycle[i]);
    end
    foreach (figure_name[i]) begin
      if (last_read_value.exists(figure_address[i]))
        $display("FIGURE %s %0d", figure_name[i], last_read_value[figure_address[i]]);
      else
        fail($sformatf("figure %s: no readback of address %04h", figure_name[i], figure_address[i]));
    end
    finish_run();
  endtask

  // output trace for comparing two RTL versions cycle for cycle
  always @(negedge core_clk) begin
    if (trace && cycle >= 0 && !finished)
      $display("TRACE %0d %b %h %h %h %b %h %b %b", cycle, mask_valid, mask_ports, mask_symbol, mask_slot,
               sts_tvalid, sts_tdata, sts_tlast, ing_tready);
  end

  // core side monitor, sampled in the middle of each cycle
  always @(negedge core_clk) begin
    if (!finished)
      core_monitor();
  end

  task automatic core_monitor();
    bit due;
    int strobe;
    bit core_known;

    // nothing is judged before the power-on reset has acted
    if (!core_rst_n && core_low_edges >= ResetActEdges)
      reset_acted = 1'b1;
    if (!reset_acted)
      return;

    if (core_rst_n && core_high_edges > 0)
      core_quiet++;
    else
      core_quiet = 0;
    core_known = core_rst_n && core_high_edges >= KnownEdges;

    if (core_known && $isunknown({mask_valid, mask_ports, mask_symbol, mask_slot, sts_tdata, sts_tvalid, sts_tlast}))
      fail("unknown value on a core clock output after reset");

    // reset values
    if (!core_rst_n && core_low_edges >= ResetActEdges) begin
      if (mask_valid !== 1'b0 || mask_ports !== '1 || mask_symbol !== '0 || mask_slot !== '0)
        fail($sformatf("mask outputs %b %08h %0d %0d are not at their reset values in core reset",
                       mask_valid, mask_ports, mask_symbol, mask_slot));
      if (sts_tvalid !== 1'b0 || sts_tdata !== '0 || sts_tlast !== 1'b0)
        fail("status outputs are not at their reset values in core reset");
      guard_active = 1'b1;
      guard_strobes = 0;
      guard_end = -1;
    end

    // mask release
    due = 1'b0;
    strobe = -1;
    if (release_cycle.size() != 0 && release_cycle[0] == cycle) begin
      void'(release_cycle.pop_front());
      strobe = release_strobe.pop_front();
      due = strobe_live[strobe] || expect_symbol.exists(strobe);
      if (strobe_live[strobe] && !expect_symbol.exists(strobe))
        fail($sformatf("no K record for strobe %0d at cycle %0d", strobe, strobe_cycle[strobe]));
    end
    if (due && mask_valid !== 1'b1)
      fail($sformatf("mask_valid low two cycles after strobe %0d at cycle %0d", strobe, strobe_cycle[strobe]));
    if (strobe < 0 && mask_valid !== 1'b0)
      fail("mask_valid high with no strobe two cycles before");
    if (strobe >= 0 && mask_valid === 1'b1 && expect_symbol.exists(strobe)) begin
      masks_checked++;
      if (!expect_any_ports[strobe] && mask_ports !== expect_ports[strobe])
        fail($sformatf("mask %0d (strobe at cycle %0d): mask_ports %08h, expected %08h",
                       strobe, strobe_cycle[strobe], mask_ports, expect_ports[strobe]));
      if (mask_symbol !== 4'(expect_symbol[strobe]) || mask_slot !== 6'(expect_slot[strobe]))
        fail($sformatf("mask %0d (strobe at cycle %0d): symbol %0d slot %0d, expected symbol %0d slot %0d",
                       strobe, strobe_cycle[strobe], mask_symbol, mask_slot, expect_symbol[strobe], expect_slot[strobe]));
    end
    if (mask_valid !== 1'b1 && core_quiet > 2 &&
        (mask_ports !== previous_ports || mask_symbol !== previous_symbol || mask_slot !== previous_slot))
      fail("mask outputs changed without mask_valid");

    // all ones until the first live slot after a reset
    if (guard_end >= 0 && cycle >= guard_end)
      guard_active = 1'b0;
    if (guard_active && (core_rst_n ? core_high_edges > 0 : core_low_edges >= ResetActEdges) && mask_ports !== '1)
      fail($sformatf("mask_ports %08h before the first live slot after reset (strobe %0d since reset)",
                     mask_ports, guard_strobes));

    // status stream
    if (sts_tvalid === 1'b1 && sts_tlast !== 1'b1)
      fail("sts_tlast low with sts_tvalid");
    if (previous_stalled && core_quiet > 2 && (sts_tvalid !== 1'b1 || sts_tdata !== previous_data))
      fail("sts_tvalid or sts_tdata changed before sts_tready accepted the beat");
    if (sts_tvalid === 1'b1 && sts_tready)
      check_readback();

    previous_ports = mask_ports;
    previous_symbol = mask_symbol;
    previous_slot = mask_slot;
    previous_stalled = sts_tvalid === 1'b1 && !sts_tready;
    previous_data = sts_tdata;
  endtask

  task automatic check_readback();
    int tag;
    int status;
    int address;
    bit [31:0] value;
    tag = int'(sts_tdata[63:56]);
    status = int'(sts_tdata[55:48]);
    address = int'(sts_tdata[47:32]);
    value = sts_tdata[31:0];
    last_read_value[address] = value;
    if (address == 'h0048 && status == 0) begin
      row_update_cycle.push_back(cycle);
      row_update_count.push_back(value);
    end
    if (read_tag.size() == 0) begin
      fail($sformatf("readback %016h with none expected", sts_tdata));
      return;
    end
    readbacks_checked++;
    if (tag != read_tag[0] || status != read_status[0] || address != read_address[0] ||
        (!read_any_data[0] && value != read_data[0]))
      fail($sformatf("readback %0d: tag %02h status %02h address %04h data %08h, expected %02h %02h %04h %s",
                     readbacks_checked - 1, tag, status, address, value, read_tag[0], read_status[0],
                     read_address[0], read_any_data[0] ? "x" : $sformatf("%08h", read_data[0])));
    else if (address == 'h004D && read_any_data[0] && test_name == "window" && value > LatencyLimit)
      fail($sformatf("LATENCY_MAX read back as %0d, above %0d", value, LatencyLimit));
    else if (read_any_data[0])
      $display("readback of address %04h at cycle %0d: %0d, any value expected", address, cycle, value);
    void'(read_tag.pop_front());
    void'(read_status.pop_front());
    void'(read_address.pop_front());
    void'(read_data.pop_front());
    void'(read_any_data.pop_front());
  endtask

  // ingress source
  always @(posedge mac_clk) begin
    int seen;
    seen = cycle;
    #(DriveDelay);
    if (seen >= 0 && !finished)
      mac_step(seen);
  end

  task automatic mac_step(input int seen);
    int beat;

    if (handshake) begin
      beats_sent++;
      accepted_edges.push_back(mac_edge);
      if (beat_index + 1 == message_beats[message_next]) begin
        sending = 1'b0;
        message_next++;
        messages_sent++;
      end else begin
        beat_index++;
      end
    end
    while (accepted_edges.size() != 0 && accepted_edges[0] + BusyWindow < mac_edge)
      void'(accepted_edges.pop_front());

    // the source shares the MAC reset, so the message in progress stops at the edge that asserts it
    if (mac_reset_edges_left > 0) begin
      mac_reset_edges_left--;
      if (mac_reset_edges_left == 0) begin
        mac_rst_n = 1'b1;
        if (!first_access_wait)
          resets_released++;
        first_access_wait = 1'b1;
        mac_release_check = core_high_mac_edges > BusyWindow && accepted_edges.size() < BusyBeats;
      end
    end else if (mac_reset_next < mac_reset_cycle.size() && mac_reset_cycle[mac_reset_next] <= seen) begin
      mac_rst_n = 1'b0;
      mac_reset_edges_left = mac_reset_length[mac_reset_next];
      mac_reset_next++;
      mac_resets++;
      source_hold = MacResetEdges + 2;
      if (sending) begin
        sending = 1'b0;
        message_next++;
        messages_cut++;
      end
    end

    // a message waiting through the reset is offered from the fourth edge after it, tready low or not
    if (source_hold > 0)
      source_hold--;
    if (!sending && source_hold == 0 && message_next < message_cycle.size() && message_cycle[message_next] <= seen) begin
      sending = 1'b1;
      beat_index = 0;
    end
    if (sending) begin
      beat = message_first[message_next] + beat_index;
      ing_tvalid = 1'b1;
      ing_tdata = beat_data[beat];
      ing_tkeep = beat_keep[beat];
      ing_tlast = beat_last[beat];
    end else begin
      ing_tvalid = 1'b0;
      if (idle_noise_on) begin
        idle_noise = idle_noise ^ (idle_noise << 13);
        idle_noise = idle_noise ^ (idle_noise >> 7);
        idle_noise = idle_noise ^ (idle_noise << 17);
        ing_tdata = idle_noise;
        ing_tkeep = idle_noise[63:56] ^ idle_noise[7:0];
        ing_tlast = idle_noise[31];
      end
    end
  endtask

  // ingress monitor, sampled in the middle of each MAC cycle
  always @(negedge mac_clk) begin
    if (!finished)
      mac_monitor();
  end

  task automatic mac_monitor();
    handshake = ing_tvalid && ing_tready === 1'b1;

    if (ing_tvalid && ing_tready !== 1'b1 && core_rst_n && mac_rst_n)
      stall_edges++;
    else
      stall_edges = 0;
    if (stall_edges > StallLimit)
      fail($sformatf("ingress stalled for %0d MAC cycles", StallLimit));

    if (core_high_edges >= KnownEdges && mac_high_edges >= KnownEdges && $isunknown(ing_tready))
      fail("unknown value on ing_tready after reset");

    if (!mac_rst_n && mac_low_edges >= MacResetEdges && ing_tready !== 1'b0)
      fail($sformatf("ing_tready high %0d MAC cycles after mac_rst_n fell", mac_low_edges));
    // flush after a core reset
    // At power-up both resets are low from the first edge, and until the MAC reset has reached the MAC side's
    // registers (two to three MAC cycles, interface specification, MAC reset alone) they hold their power-up
    // values, so ing_tready may fall and rise there. A low ing_tready arms the check only from then on.
    if (!mac_rst_n && mac_low_edges >= MacResetEdges)
      mac_side_reset = 1'b1;
    if ((flush_watch || !core_rst_n) && ing_tready === 1'b0 && mac_side_reset)
      flush_low = 1'b1;
    if (!core_rst_n && flush_low && ing_tready !== 1'b0)
      fail("ing_tready rose again while core_rst_n was low");
    if (flush_watch && flush_edges >= FlushEdges) begin
      flush_watch = 1'b0;
      if (!flush_low && ing_tready !== 1'b0)
        fail($sformatf("ing_tready still high %0d MAC cycles after core_rst_n fell", FlushEdges));
    end
    if (mac_release_check && mac_high_edges == MacReleaseEdges) begin
      mac_release_check = 1'b0;
      if (ing_tready !== 1'b1)
        fail($sformatf("ing_tready still low %0d MAC cycles after mac_rst_n rose", MacReleaseEdges));
    end

    if (first_access_wait && ing_tready === 1'b1) begin
      first_access_wait = 1'b0;
      if (ing_tvalid)
        first_accesses++;
      $display("ing_tready high again at cycle %0d after a reset, %s", cycle,
               ing_tvalid ? "beat offered and taken" : "no beat offered");
    end
  endtask

endmodule
