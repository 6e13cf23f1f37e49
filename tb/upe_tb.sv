module upe_tb;

  import upe_bench_pkg::*;

  localparam int CARRIERS = 8;
  localparam int LATENCY_LIMIT = 9;
  localparam int WRITE_TIMEOUT = 40;
  localparam int REG_TIMEOUT = 400;
  localparam int POLL_TIMEOUT = 20000;
  localparam int BURST_WRITES = 64;
  localparam real POSTED_WRITE_LIMIT = 30.0;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_ERRORS = 10;
  localparam real REG_PERIOD = 5.0;
  localparam int BACKLOG_USERS = 20;
  localparam int BACKLOG_WRITES = 16;
  localparam int HOG_USER = 250;
  localparam int RACE_TRIALS = 8;

  // A user's first beat is followed by a bubble, so a run of six beats ends
  // with four taken on consecutive edges.
  localparam int FLIGHT_BEATS = 6;
  localparam int FLIGHT_USER = 90;

  // The disable race starts four offsets before the first one at which the
  // RTL skips the head's position (14), so that the sweep still crosses it if
  // the latency moves by a few cycles either way.
  localparam int RACE_FIRST_EDGE = 10;

  // enable trials
  localparam int SLOT_CYCLES = 3000;
  localparam int SLOTS_AFTER_ENABLE = 3;

  // the directed SRS beat (I 100, Q 50, exponent 0) gives these in the reference model
  localparam logic [15:0] SRS_LEVEL = 16'h0d86;
  localparam logic [15:0] SRS_ANGLE = 16'h4706;
  localparam logic [1:0] SRS_CLASS = 2'd3;

  // Inputs change this long after the clock edge. Verilator lets an
  // assignment made by a process resumed at an edge reach the design's flops
  // at that same edge, so the bench never drives at the edge itself.
  localparam real DRIVE_DELAY = 0.05;

  // output word fields
  localparam logic [63:0] RESULT_GAIN_FIELD = 64'hff << 39;
  localparam logic [31:0] GAIN_GAIN_FIELD = 32'hff << 13;

  // register transfer outcomes
  localparam int ACKED = 0;
  localparam int ERROR_ACK = 1;
  localparam int LOST = 2;

  // register requests
  localparam int ONCE = 0;
  localparam int SETTLED = 1;
  localparam int ALIVE = 2;
  localparam int BURST = 3;

  // resets
  localparam int CORE = 1;
  localparam int REGISTER = 2;
  localparam int BOTH = 3;

  // steps of a run
  localparam int PASS = 0;
  localparam int CUT = 1;
  localparam int JOIN = 2;
  localparam int SWEEP = 3;
  localparam int MAP = 4;
  localparam int RESET = 5;
  localparam int BACKLOG = 6;
  localparam int RACE = 7;
  localparam int JOIN_ENABLE = 8;
  localparam int MASK_IDLE = 9;
  localparam int MASK_SILENCE = 10;
  localparam int MASK_LATE = 11;
  localparam int MASK_RESUME = 12;
  localparam int FLIGHT = 13;
  localparam int MARKER_FLIGHT = 14;

  // pilot beat
  localparam int BEAT_BITS = 65;
  localparam int MARKER = 63;
  localparam int MARKER_KIND = 62;

  typedef struct {
    byte kind;
    logic [BEAT_BITS-1:0] data;
    int count;
    logic [15:0] address;
  } item_t;

  typedef struct {
    int kind;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int ticket;
  } request_t;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [7:0] pilot_valid;
  logic [7:0] pilot_ready;
  logic [8*BEAT_BITS-1:0] pilot_data;
  logic result_valid;
  logic result_ready;
  logic [63:0] result_data;
  logic gain_valid;
  logic gain_ready;
  logic [31:0] gain_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  shrimp_upe dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_data(pilot_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .gain_valid(gain_valid),
    .gain_ready(gain_ready),
    .gain_data(gain_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pilot streams
  logic beat_valid [CARRIERS] = '{default: 0};
  logic [BEAT_BITS-1:0] beat_data [CARRIERS] = '{default: 0};

  always_comb
    for (int c = 0; c < CARRIERS; c++) begin
      pilot_valid[c] = beat_valid[c];
      pilot_data[BEAT_BITS * c +: BEAT_BITS] = beat_data[c];
    end

  function automatic bit slot_marker(logic [BEAT_BITS-1:0] data);
    return data[MARKER] && !data[MARKER_KIND];
  endfunction

  function automatic bit symbol_marker(logic [BEAT_BITS-1:0] data);
    return data[MARKER] && data[MARKER_KIND];
  endfunction

  // output readiness
  logic result_enable = 1'b1;
  logic gain_enable = 1'b1;
  logic result_stall = 1'b0;
  logic gain_stall = 1'b0;
  int stall_percent = 0;

  assign result_ready = result_enable && !result_stall;
  assign gain_ready = gain_enable && !gain_stall;

  always @(posedge clk) begin
    result_stall <= stall_percent > 0 && $urandom_range(99) < stall_percent;
    gain_stall <= stall_percent > 0 && $urandom_range(99) < stall_percent;
  end

  // verdict
  string test;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test, message, $realtime);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, errors);
      $finish;
    end
  endfunction

  // clocks
  real period = 0.909;
  real clock_high;
  real clock_low;

  initial begin
    int picoseconds;
    void'($value$plusargs("period_ns=%f", period));
    picoseconds = $rtoi(period * 1000.0 + 0.5);
    clock_high = (picoseconds / 2) / 1000.0;
    clock_low = (picoseconds - picoseconds / 2) / 1000.0;
    forever begin
      #(clock_low);
      clk = 1'b1;
      #(clock_high);
      clk = 1'b0;
    end
  end

  // Start the register clock off the core clock's grid, so that the phase
  // between the two clocks drifts through the run.
  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int cycles_between(realtime earlier, realtime later);
    return $rtoi((later - earlier) / period + 0.5);
  endfunction

  // case storage
  item_t items [CARRIERS][$];
  int item_marker [CARRIERS][$];
  byte unsigned line_user [CARRIERS][$];
  logic [127:0] line_context [CARRIERS][$];
  bit line_any [CARRIERS][$];
  int slot_first_line [CARRIERS][$];
  logic [63:0] results_expected[$];
  logic [31:0] gains_expected [CARRIERS][$];
  logic [15:0] regs_address[$];
  logic [31:0] regs_data[$];
  logic [15:0] preload_address[$];
  logic [31:0] preload_data[$];
  item_t software_items[$];
  logic [15:0] final_address[$];
  logic [31:0] final_data[$];
  string case_name;
  longint case_estimate = 0;

  function automatic int open_file(string name);
    int handle;
    handle = $fopen({"tests/cases/", case_name, "/", name}, "r");
    if (handle == 0)
      fail($sformatf("cannot open tests/cases/%s/%s", case_name, name));
    return handle;
  endfunction

  function automatic void bad_line(string name, string line);
    fail($sformatf("tests/cases/%s/%s: cannot read line '%s'", case_name, name, line));
  endfunction

  function automatic int words(string line);
    int count;
    count = line.len() > 0;
    for (int index = 0; index < line.len(); index++)
      count += line.getc(index) == " ";
    return count;
  endfunction

  function automatic bit next_line(int handle, output string line);
    line = "";
    while (line == "") begin
      if ($fgets(line, handle) == 0)
        return 1'b0;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
        line = line.substr(0, line.len() - 2);
    end
    return 1'b1;
  endfunction

  function automatic void load_case(string name);
    int handle;
    string line;
    string file;
    logic [63:0] value;
    logic [127:0] wide;
    int number;
    int fields;
    int longest;

    case_name = name;
    results_expected.delete();
    regs_address.delete();
    regs_data.delete();
    preload_address.delete();
    preload_data.delete();
    software_items.delete();
    final_address.delete();
    final_data.delete();
    longest = 0;

    // register set-up
    handle = open_file("regs.txt");
    if (handle != 0) begin
      while (next_line(handle, line)) begin
        logic [15:0] address;
        logic [31:0] data;
        if ($sscanf(line.substr(2, line.len() - 1), "%h %h", address, data) != 2)
          bad_line("regs.txt", line);
        else if (line.getc(0) == "P") begin
          preload_address.push_back(address);
          preload_data.push_back(data);
        end else if (line.getc(0) == "W") begin
          regs_address.push_back(address);
          regs_data.push_back(data);
        end else
          bad_line("regs.txt", line);
      end
      $fclose(handle);
    end

    // software stream
    handle = open_file("sw.txt");
    if (handle != 0) begin
      while (next_line(handle, line)) begin
        item_t item;
        item.kind = line.getc(0);
        item.count = 0;
        item.data = '0;
        item.address = '0;
        if (item.kind == "G" && $sscanf(line.substr(2, line.len() - 1), "%d", item.count) == 1
            || item.kind inside {"S", "W", "X"} && $sscanf(line.substr(2, line.len() - 1), "%h %h", item.address, item.data) == 2)
          software_items.push_back(item);
        else
          bad_line("sw.txt", line);
      end
      $fclose(handle);
    end

    for (int c = 0; c < CARRIERS; c++) begin
      int markers;
      int data_beats;
      longint length;

      // pilot stream
      items[c].delete();
      item_marker[c].delete();
      slot_first_line[c].delete();
      markers = 0;
      data_beats = 0;
      length = 0;
      file = $sformatf("beats_c%0d.txt", c);
      handle = open_file(file);
      if (handle != 0) begin
        while (next_line(handle, line)) begin
          item_t item;
          item.kind = line.getc(0);
          item.count = 1;
          item.data = '0;
          item.address = '0;
          case (item.kind)
            "B": begin
              fields = words(line);
              if (fields == 2 && $sscanf(line.substr(2, line.len() - 1), "%h", item.data) != 1
                  || fields == 3 && $sscanf(line.substr(2, line.len() - 1), "%h %d", item.data, item.count) != 2
                  || fields < 2 || fields > 3 || item.count < 1)
                bad_line(file, line);
            end
            "G", "R", "Q", "T": begin
              if ($sscanf(line.substr(2, line.len() - 1), "%d", item.count) != 1)
                bad_line(file, line);
            end
            "W", "X": begin
              if ($sscanf(line.substr(2, line.len() - 1), "%h %h", item.address, item.data) != 2)
                bad_line(file, line);
            end
            default:
              bad_line(file, line);
          endcase
          items[c].push_back(item);
          item_marker[c].push_back(markers);
          if (item.kind == "B" && item.data[MARKER] && item.count != 1)
            bad_line(file, line);
          if (item.kind == "B" && slot_marker(item.data)) begin
            slot_first_line[c].push_back(data_beats);
            markers++;
          end else if (item.kind == "B" && !item.data[MARKER] && markers > 0) begin
            data_beats += item.count;
          end
          length += item.kind inside {"B", "G"} ? item.count : item.kind inside {"W", "X"} ? 80 : 0;
        end
        $fclose(handle);
      end
      if (length > longest)
        longest = int'(length);

      // accumulator writes
      line_user[c].delete();
      line_context[c].delete();
      line_any[c].delete();
      file = $sformatf("wb_c%0d.txt", c);
      handle = open_file(file);
      if (handle != 0) begin
        int blank_lines;
        blank_lines = 0;
        while (next_line(handle, line)) begin
          if (line.getc(0) == "K") begin
            if ($sscanf(line, "K %d", number) != 1 || number < 1)
              bad_line(file, line);
            else if (line_user[c].size() > 0)
              repeat (number)
                add_line(c, line_user[c][line_user[c].size() - 1], '0, 1'b1);
            else
              blank_lines += number;
          end else begin
            byte unsigned user;
            if ($sscanf(line, "%h %h", user, wide) != 2)
              bad_line(file, line);
            repeat (blank_lines)
              add_line(c, user, '0, 1'b1);
            blank_lines = 0;
            add_line(c, user, wide, 1'b0);
          end
        end
        $fclose(handle);
      end
      if (line_user[c].size() != data_beats)
        fail($sformatf("case %s carrier %0d: %0d data beats after the first marker but %0d wb lines",
                       name, c, data_beats, line_user[c].size()));

      // gain words
      gains_expected[c].delete();
      file = $sformatf("gains_c%0d.txt", c);
      handle = open_file(file);
      if (handle != 0) begin
        while (next_line(handle, line)) begin
          logic [31:0] word;
          if ($sscanf(line, "%h", word) != 1)
            bad_line(file, line);
          gains_expected[c].push_back(word);
        end
        $fclose(handle);
      end
    end

    // result words
    handle = open_file("results.txt");
    if (handle != 0) begin
      while (next_line(handle, line)) begin
        if ($sscanf(line, "%h", value) != 1)
          bad_line("results.txt", line);
        results_expected.push_back(value);
      end
      $fclose(handle);
    end

    // final reads
    handle = open_file("final_regs.txt");
    if (handle != 0) begin
      while (next_line(handle, line)) begin
        logic [15:0] address;
        logic [31:0] data;
        if ($sscanf(line, "R %h %h", address, data) != 2)
          bad_line("final_regs.txt", line);
        final_address.push_back(address);
        final_data.push_back(data);
      end
      $fclose(handle);
    end

    case_estimate = longest + 80 * (regs_address.size() + software_items.size()) + 20000;
  endfunction

  function automatic void add_line(int c, byte unsigned user, logic [127:0] data, bit any);
    line_user[c].push_back(user);
    line_context[c].push_back(data);
    line_any[c].push_back(any);
  endfunction


  // checking state
  bit watching [CARRIERS] = '{default: 0};
  bit discarding [CARRIERS] = '{default: 1};
  int accepted_lines [CARRIERS] = '{default: 0};
  int matched_lines [CARRIERS] = '{default: 0};
  int pending_first [CARRIERS] = '{default: 0};
  realtime pending_at [CARRIERS][$];
  realtime line_at [CARRIERS][$];
  bit line_change [CARRIERS][$];
  int previous_user [CARRIERS] = '{default: -1};
  int dropped_writes = 0;
  int match_slot [CARRIERS] = '{default: 0};
  int pair_base [CARRIERS] = '{default: -1};
  int writes_checked = 0;
  int max_latency = 0;
  int latency_count = 0;
  int latency_seen [int];

  bit watch_outputs = 1'b0;
  logic [63:0] results_check[$];
  logic [31:0] gains_check [CARRIERS][$];
  int results_seen = 0;
  int gains_seen [CARRIERS] = '{default: 0};
  logic [63:0] result_mask = '1;
  logic [31:0] gain_mask = '1;

  // pilot bookkeeping
  realtime last_accept_at [CARRIERS] = '{default: 0};
  bit window_open [CARRIERS] = '{default: 0};
  realtime window_start [CARRIERS] = '{default: 0};
  realtime window_end [CARRIERS] = '{default: 0};
  longint window_res [CARRIERS] = '{default: 0};
  int throughput_min = -1;
  int slots_closed [CARRIERS] = '{default: 0};

  // reset bookkeeping
  bit core_started = 1'b0;
  bit reg_started = 1'b0;
  bit core_alive_expected = 1'b0;
  int edges_in_reset = 0;
  bit writes_barred [CARRIERS] = '{default: 0};
  bit marker_taken [CARRIERS] = '{default: 0};
  bit abort_streams = 1'b0;
  longint deadline = 64'd200000;
  logic [31:0] shadow [int];

  always @(negedge rst_n) begin
    core_alive_expected = 1'b0;
    shadow[int'(CARRIER_ENABLE)] = 32'hff;
    shadow[int'(TARGET_POWER)] = TARGET_POWER_RESET;
    shadow[int'(KERNEL_THRESHOLD)] = KERNEL_THRESHOLD_RESET;
    for (int c = 0; c < CARRIERS; c++) begin
      discarding[c] = 1'b1;
      previous_user[c] = -1;
      pending_at[c].delete();
      pending_first[c] = accepted_lines[c];
      pair_base[c] = -1;
      marker_taken[c] = 1'b0;
    end
  end

  always @(negedge reg_rst_n)
    core_alive_expected = 1'b0;

  always @(posedge clk)
    edges_in_reset <= rst_n ? 0 : edges_in_reset + 1;

  // The beats in flight are lost in a core reset, so from its third edge no
  // accumulator write may land until the partition keeps a beat again. The
  // port is watched here because several steps offer beats of their own.
  always @(posedge clk)
    for (int c = 0; c < CARRIERS; c++) begin
      if (!rst_n && edges_in_reset >= 2)
        writes_barred[c] = 1'b1;
      if (beat_valid[c] && pilot_ready[c] === 1'b1) begin
        if (slot_marker(beat_data[c]))
          marker_taken[c] = 1'b1;
        else if (!beat_data[c][MARKER] && marker_taken[c])
          writes_barred[c] = 1'b0;
      end
    end

  // watchdog
  always @(posedge clk)
    if (cycle > deadline) begin
      fail($sformatf("watchdog: no verdict by cycle %0d", deadline));
      $display("BENCH FAIL %s: watchdog", test);
      $finish;
    end

  function automatic void allow_cycles(longint budget);
    deadline = cycle + budget;
  endfunction

  // core-side protocol
  logic result_waiting = 1'b0;
  logic [63:0] result_held;
  logic gain_waiting = 1'b0;
  logic [31:0] gain_held;
  bit core_reset_seen = 1'b0;

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  always @(posedge clk) begin
    if (core_started && $isunknown({pilot_ready, result_valid, gain_valid}))
      fail($sformatf("unknown handshake output: pilot_ready %b result_valid %b gain_valid %b",
                     pilot_ready, result_valid, gain_valid));
    if (!rst_n && (pilot_ready != 0 || result_valid || gain_valid))
      fail($sformatf("handshake output high while rst_n is low: pilot_ready %b result_valid %b gain_valid %b",
                     pilot_ready, result_valid, gain_valid));

    if (result_waiting && !core_reset_seen && (result_valid !== 1'b1 || result_data !== result_held))
      fail($sformatf("result word %h withdrawn or changed to %b/%h before result_ready", result_held, result_valid, result_data));
    if (gain_waiting && !core_reset_seen && (gain_valid !== 1'b1 || gain_data !== gain_held))
      fail($sformatf("gain word %h withdrawn or changed to %b/%h before gain_ready", gain_held, gain_valid, gain_data));
    result_waiting <= result_valid === 1'b1 && result_ready !== 1'b1;
    result_held <= result_data;
    gain_waiting <= gain_valid === 1'b1 && gain_ready !== 1'b1;
    gain_held <= gain_data;
    core_reset_seen = !rst_n;

    if (result_valid === 1'b1 && result_ready === 1'b1 && rst_n) begin
      if ($isunknown(result_data))
        fail($sformatf("unknown result word %h", result_data));
      take_result(result_data);
    end
    if (gain_valid === 1'b1 && gain_ready === 1'b1 && rst_n) begin
      if ($isunknown(gain_data))
        fail($sformatf("unknown gain word %h", gain_data));
      take_gain(gain_data);
    end

    for (int c = 0; c < CARRIERS; c++)
      if (watching[c] && pending_at[c].size() > 0 && cycles_between(pending_at[c][0], $realtime) > WRITE_TIMEOUT) begin
        fail($sformatf("carrier %0d: beat of wb line %0d (user %0d) has no accumulator write after %0d cycles",
                       c, pending_first[c], line_user[c][pending_first[c]], WRITE_TIMEOUT));
        watching[c] = 1'b0;
      end
  end

  // words taken outside a checked pass, for the directed steps
  bit capture_outputs = 1'b0;
  logic [63:0] captured_results[$];
  realtime captured_result_at[$];
  logic [31:0] captured_gains[$];
  realtime captured_gain_at[$];

  function automatic void take_result(logic [63:0] word);
    if (capture_outputs) begin
      captured_results.push_back(word);
      captured_result_at.push_back($realtime);
    end
    if (!watch_outputs)
      return;
    if (results_seen >= results_check.size())
      fail($sformatf("result word %h after the last expected one", word));
    else if ((word & result_mask) != (results_check[results_seen] & result_mask))
      fail($sformatf("result word %0d is %h, expected %h", results_seen, word, results_check[results_seen]));
    results_seen++;
  endfunction

  function automatic void take_gain(logic [31:0] word);
    int c;
    c = int'(word[31:29]);
    if (capture_outputs) begin
      captured_gains.push_back(word);
      captured_gain_at.push_back($realtime);
    end
    if (!watch_outputs)
      return;
    if (gains_seen[c] >= gains_check[c].size())
      fail($sformatf("gain word %h of carrier %0d after the last expected one", word, c));
    else if ((word & gain_mask) != (gains_check[c][gains_seen[c]] & gain_mask))
      fail($sformatf("gain word %0d of carrier %0d is %h, expected %h", gains_seen[c], c, word, gains_check[c][gains_seen[c]]));
    gains_seen[c]++;
  endfunction

  // register-side protocol
  logic ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_started && $isunknown(reg_ack))
      fail("unknown reg_ack");
    if (!reg_rst_n && reg_ack === 1'b1)
      fail("reg_ack high while reg_rst_n is low");
    if (reg_ack === 1'b1 && !reg_req)
      fail("reg_ack without a request");
    if (reg_ack === 1'b1 && ack_before)
      fail("reg_ack high for more than one reg_clk cycle");
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail($sformatf("unknown reg_rdata %h with reg_ack", reg_rdata));
    ack_before <= reg_ack === 1'b1;
  end

  // accumulator writes
  always @(negedge clk)
    while (accesses.size() > 0) begin
      automatic access_t edge_accesses[$];
      automatic realtime at = accesses[0].at;
      while (accesses.size() > 0 && accesses[0].at == at)
        edge_accesses.push_back(accesses.pop_front());
      check_edge(edge_accesses);
    end

  function automatic void check_edge(access_t group[$]);
    bit paired [$];
    foreach (group[index])
      paired.push_back(1'b0);
    foreach (group[index]) begin
      macro_t low;
      low = macros[group[index].macro];
      if (low.kind == OTHER)
        continue;
      if (low.carrier < 0) begin
        fail($sformatf("cannot tell the partition of macro %s", low.where));
        continue;
      end
      if (low.high)
        continue;
      foreach (group[other]) begin
        macro_t high;
        high = macros[group[other].macro];
        if (high.high && high.carrier == low.carrier && high.kind == low.kind) begin
          paired[index] = 1'b1;
          paired[other] = 1'b1;
          if (group[index].address != group[other].address)
            fail($sformatf("%s and its other half accessed at addresses %0d and %0d in one edge",
                           low.where, group[index].address, group[other].address));
          else if (low.kind != CFG && group[index].write != group[other].write)
            fail($sformatf("%s and its other half disagree on the write enable", low.where));
          else if (low.kind != CFG && group[index].write)
            accumulator_write(low.carrier, low.kind, group[index].address,
                              {group[other].data, group[index].data}, group[index].at);
        end
      end
    end
    foreach (group[index])
      if (!paired[index] && macros[group[index].macro].kind != OTHER && macros[group[index].macro].carrier >= 0)
        fail($sformatf("%s accessed (user %0d, write %0d) without its other half",
                       macros[group[index].macro].where, group[index].address, group[index].write));
  endfunction

  // The write of a beat accepted at t lands at t + 7, or t + 8 for a user
  // change. A user-change beat reads at its acceptance + 4, and a read on the
  // edge of a write displaces that write into the write buffer. The buffered
  // write is dropped exactly when the next beat, of the same user, writes on
  // the following edge, because its sum replaces the buffered one.
  function automatic bit superseded(int c, int line);
    int landing;
    if (line + 1 >= accepted_lines[c] || line_user[c][line + 1] != line_user[c][line] || line_change[c][line + 1])
      return 1'b0;
    landing = 7 + line_change[c][line];
    if (cycles_between(line_at[c][line], line_at[c][line + 1]) + 7 != landing + 1)
      return 1'b0;
    for (int later = line + 2; later < accepted_lines[c] && later <= line + 4; later++)
      if (line_change[c][later] && cycles_between(line_at[c][line], line_at[c][later]) + 4 == landing)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accumulator_write(int c, int pair, int user, logic [127:0] data, realtime at);
    int line;
    if (!rst_n && edges_in_reset > 2)
      fail($sformatf("carrier %0d: accumulator write %0d edges into a core reset", c, edges_in_reset));
    if (writes_barred[c]) begin
      fail($sformatf("carrier %0d: accumulator write to user %0d (%h) after a core reset, before a beat was kept",
                     c, user, data));
      return;
    end
    if (!watching[c])
      return;

    // every line is written except one that the rule above drops
    line = matched_lines[c];
    forever begin
      if (line >= accepted_lines[c]) begin
        fail($sformatf("carrier %0d: accumulator write to user %0d (%h) with no accepted beat left to match (wb line %0d)",
                       c, user, data, line));
        watching[c] = 1'b0;
        return;
      end
      if (!superseded(c, line))
        break;
      line++;
      dropped_writes++;
    end
    if (line_user[c][line] != user || !line_any[c][line] && line_context[c][line] != data) begin
      fail($sformatf("carrier %0d: accumulator write to user %0d is %h, wb line %0d expects user %0d %h",
                     c, user, data, line, line_user[c][line], line_context[c][line]));
      watching[c] = 1'b0;
      return;
    end

    // latency of every beat that the write includes
    while (pending_at[c].size() > 0 && pending_first[c] <= line) begin
      int latency;
      latency = cycles_between(pending_at[c].pop_front(), at);
      pending_first[c]++;
      latency_count++;
      latency_seen[latency]++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("carrier %0d: write-back of wb line %0d took %0d cycles", c, pending_first[c] - 1, latency));
    end
    matched_lines[c] = line + 1;
    writes_checked++;

    // slots alternate between the two accumulator pairs
    while (match_slot[c] + 1 < slot_first_line[c].size() && slot_first_line[c][match_slot[c] + 1] <= line)
      match_slot[c]++;
    if (pair_base[c] < 0)
      pair_base[c] = pair ^ (match_slot[c] & 1);
    else if ((pair ^ (match_slot[c] & 1)) != pair_base[c])
      fail($sformatf("carrier %0d: wb line %0d written to accumulator pair %s", c, line, pair == ACC_A ? "A" : "B"));
  endfunction

  // pilot beats
  function automatic void accepted(int c, logic [BEAT_BITS-1:0] data, int marker, realtime taken_at);
    last_accept_at[c] = taken_at;
    if (data[MARKER])
      previous_user[c] = -1;
    if (symbol_marker(data))
      return;
    if (slot_marker(data)) begin
      if (discarding[c]) begin
        discarding[c] = 1'b0;
        if (pending_at[c].size() > 0)
          fail($sformatf("carrier %0d: beats pending at a discarded marker", c));
        accepted_lines[c] = slot_first_line[c][marker];
        matched_lines[c] = accepted_lines[c];
        pending_first[c] = accepted_lines[c];
        match_slot[c] = marker;
      end else begin
        if (watching[c] && accepted_lines[c] != slot_first_line[c][marker])
          fail($sformatf("carrier %0d: marker %0d accepted after %0d wb lines, expected %0d",
                         c, marker, accepted_lines[c], slot_first_line[c][marker]));
        slots_closed[c]++;
      end
      return;
    end
    if (window_open[c]) begin
      window_res[c] += data[60] ? 2 : 1;
      window_end[c] = taken_at;
    end
    if (discarding[c])
      return;
    if (watching[c]) begin
      if (accepted_lines[c] >= line_user[c].size())
        fail($sformatf("carrier %0d: data beat accepted beyond the last wb line", c));
      else if (line_user[c][accepted_lines[c]] != data[59:52])
        fail($sformatf("carrier %0d: beat of user %0d accepted where wb line %0d has user %0d",
                       c, data[59:52], accepted_lines[c], line_user[c][accepted_lines[c]]));
      pending_at[c].push_back(taken_at);
    end
    while (line_at[c].size() <= accepted_lines[c]) begin
      line_at[c].push_back(0);
      line_change[c].push_back(1'b0);
    end
    line_at[c][accepted_lines[c]] = taken_at;
    line_change[c][accepted_lines[c]] = int'(data[59:52]) != previous_user[c];
    previous_user[c] = int'(data[59:52]);
    accepted_lines[c]++;
  endfunction

  task automatic drive(int c, int first, int stop);
    for (int index = first; index < stop && !abort_streams; index++) begin
      item_t item;
      item = items[c][index];
      case (item.kind)
        "B":
          for (int count = 0; count < item.count && !abort_streams; count++) begin
            bit taken;
            realtime taken_at;
            beat_data[c] = item.data;
            beat_valid[c] = 1'b1;
            do begin
              @(posedge clk);
              taken = pilot_ready[c] === 1'b1;
              taken_at = $realtime;
              #(DRIVE_DELAY);
            end while (!taken && !abort_streams);
            if (taken)
              accepted(c, item.data, item_marker[c][index], taken_at);
          end
        "G": begin
          // the data lines carry anything while valid is low
          beat_valid[c] = 1'b0;
          beat_data[c] = BEAT_BITS'({$urandom(), $urandom(), $urandom()});
          for (int count = 0; count < item.count && !abort_streams; count++)
            @(posedge clk);
          #(DRIVE_DELAY);
        end
        "W", "X": begin
          logic [31:0] value;
          int outcome;
          beat_valid[c] = 1'b0;
          register_access(SETTLED, item.kind == "W", item.address, item.data[31:0], value, outcome);
          if (outcome != ACKED && !abort_streams)
            fail($sformatf("carrier %0d: stream access to 0x%h did not complete", c, item.address));
          else if (item.kind == "X" && outcome == ACKED && value != item.data[31:0])
            fail($sformatf("carrier %0d: stream read of 0x%h returned %h, expected %h", c, item.address, value, item.data[31:0]));
          repeat (16)
            @(posedge clk);
          #(DRIVE_DELAY);
        end
        "R":
          result_enable = item.count != 0;
        "Q":
          gain_enable = item.count != 0;
        "T":
          if (item.count != 0) begin
            window_open[c] = 1'b1;
            window_start[c] = last_accept_at[c];
            window_end[c] = last_accept_at[c];
            window_res[c] = 0;
          end else begin
            int rate;
            window_open[c] = 1'b0;
            rate = int'(1000 * window_res[c] / cycles_between(window_start[c], window_end[c]));
            $display("bench: carrier %0d accepted %0d REs in %0d cycles of its single-user window", c,
                     window_res[c], cycles_between(window_start[c], window_end[c]));
            if (throughput_min < 0 || rate < throughput_min)
              throughput_min = rate;
          end
        default:
          fail("unknown stream item");
      endcase
    end
    beat_valid[c] = 1'b0;
  endtask

  // one driver process for each carrier
  int drive_first [CARRIERS] = '{default: 0};
  int drive_stop [CARRIERS] = '{default: 0};
  bit drive_go [CARRIERS] = '{default: 0};

  initial
    for (int c = 0; c < CARRIERS; c++)
      fork
        automatic int k = c;
        forever begin
          while (!drive_go[k])
            @(posedge clk);
          #(DRIVE_DELAY);
          drive(k, drive_first[k], drive_stop[k]);
          drive_go[k] = 1'b0;
        end
      join_none

  task automatic drive_all(int first [CARRIERS], int stop [CARRIERS]);
    bit busy;
    for (int c = 0; c < CARRIERS; c++) begin
      drive_first[c] = first[c];
      drive_stop[c] = stop[c];
      drive_go[c] = first[c] < stop[c];
    end
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int c = 0; c < CARRIERS; c++)
        busy |= drive_go[c];
    end while (busy);
  endtask

  function automatic int marker_at_or_after(int c, int from);
    for (int index = from; index < items[c].size(); index++)
      if (items[c][index].kind == "B" && slot_marker(items[c][index].data))
        return index;
    return items[c].size();
  endfunction

  // Register port. One process performs every access, so that the handshake
  // is written once. A settled access is repeated after a register-port
  // reset, and after an error acknowledge until REG_STATUS shows core_alive.
  request_t requests[$];
  int tickets = 0;
  logic [31:0] reply_value [int];
  int reply_outcome [int];
  realtime reply_at [int];
  int transfer_cycles = 0;
  bit request_held = 1'b0;

  task automatic register_access(int kind, bit write, logic [15:0] address, logic [31:0] data,
                                 output logic [31:0] value, output int outcome);
    request_t request;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = data;
    tickets++;
    request.ticket = tickets;
    requests.push_back(request);
    while (!reply_outcome.exists(request.ticket))
      @(posedge reg_clk);
    value = reply_value[request.ticket];
    outcome = reply_outcome[request.ticket];
    reply_value.delete(request.ticket);
    reply_outcome.delete(request.ticket);
    reply_at.delete(request.ticket);
  endtask

  initial
    forever begin
      request_t request;
      logic [31:0] value;
      int outcome;
      bit polling;

      while (requests.size() == 0)
        @(posedge reg_clk);
      if (!request_held)
        #(DRIVE_DELAY);
      request_held = 1'b0;
      request = requests.pop_front();
      polling = request.kind == ALIVE;
      value = '0;
      outcome = ACKED;

      if (request.kind == BURST) begin
        // back-to-back reads with reg_req held high
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ID;
        for (int index = 0; index < 4; index++) begin
          int count;
          count = 0;
          do begin
            @(posedge reg_clk);
            count++;
          end while (reg_ack !== 1'b1 && count < REG_TIMEOUT);
          if (reg_ack !== 1'b1 || reg_rdata != (index[0] ? shadow[int'(CARRIER_ENABLE)] : ID_VALUE)) begin
            fail($sformatf("back-to-back read %0d returned %h", index, reg_rdata));
            outcome = LOST;
          end
          #(DRIVE_DELAY);
          reg_addr = index[0] ? ID : CARRIER_ENABLE;
        end
        reg_req = 1'b0;
      end else begin
        for (int attempt = 0; ; attempt++) begin
          bit write;
          logic [15:0] address;
          realtime raised;

          // one transfer
          write = !polling && request.write;
          address = polling ? REG_STATUS : request.address;
          while (!reg_rst_n) begin
            @(posedge reg_clk);
            #(DRIVE_DELAY);
          end
          raised = $realtime;
          reg_req = 1'b1;
          reg_write = write;
          reg_addr = address;
          reg_wdata = write ? request.data : 32'(cycle);
          outcome = LOST;
          for (int count = 0; count <= REG_TIMEOUT; count++) begin
            @(posedge reg_clk);
            if (!reg_rst_n)
              break;
            if (reg_ack === 1'b1) begin
              transfer_cycles = cycles_between(raised, $realtime);
              value = reg_rdata;
              outcome = reg_rdata == ERROR_WORD ? ERROR_ACK : ACKED;
              if (write && outcome == ACKED && reg_rdata != 0)
                fail($sformatf("write of %h to 0x%h acknowledged with reg_rdata %h", request.data, address, reg_rdata));
              break;
            end
            if (count == REG_TIMEOUT)
              fail($sformatf("%s of 0x%h got no reg_ack in %0d reg_clk cycles", write ? "write" : "read", address, REG_TIMEOUT));
          end
          #(DRIVE_DELAY);

          // a queued access follows at once, with reg_req kept high
          if (outcome == ACKED && !polling && reg_rst_n && requests.size() > 0
              && requests[0].kind inside {ONCE, SETTLED}) begin
            request_held = 1'b1;
          end else begin
            reg_req = 1'b0;
            @(posedge reg_clk);
            #(DRIVE_DELAY);
          end

          // what next
          if (polling) begin
            if (outcome == ERROR_ACK)
              fail("REG_STATUS read acknowledged with error");
            if (outcome == ACKED && value[2]) begin
              core_alive_expected = 1'b1;
              polling = 1'b0;
              if (request.kind == ALIVE)
                break;
            end else if (attempt > 100) begin
              fail("REG_STATUS never showed core_alive");
              break;
            end
            continue;
          end
          if (request.kind == ONCE || outcome == ACKED)
            break;
          if (outcome == ERROR_ACK && core_alive_expected) begin
            if (request.write)
              fail($sformatf("write of %h to 0x%h acknowledged with error", request.data, address));
            else
              outcome = ACKED;
            break;
          end
          if (abort_streams || attempt > 40)
            break;
          polling = outcome == ERROR_ACK;
        end
      end

      if (outcome == ACKED && request.write && request.kind != BURST)
        remember(request.address, request.data);
      reply_value[request.ticket] = value;
      reply_at[request.ticket] = $realtime;
      reply_outcome[request.ticket] = outcome;
    end

  // software's view of the registers and context words
  function automatic void remember(logic [15:0] address, logic [31:0] data);
    if (address inside {CARRIER_ENABLE, TARGET_POWER, KERNEL_THRESHOLD})
      shadow[int'(address)] = data;
    if (address >= CONTEXT)
      shadow[int'(address)] = address[1:0] == 2'd2 ? data & WORD2_FIELDS : data;
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    int outcome;
    register_access(SETTLED, 1'b1, address, data, value, outcome);
    if (outcome != ACKED && !abort_streams)
      fail($sformatf("write of %h to 0x%h did not complete", data, address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    int outcome;
    register_access(SETTLED, 1'b0, address, '0, value, outcome);
    if (outcome != ACKED)
      fail($sformatf("%s: read of 0x%h did not complete", what, address));
    else if (value !== expected)
      fail($sformatf("%s: 0x%h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [15:0] context_address(int c, int user, int word);
    return CONTEXT | 16'(c << 10) | 16'(user << 2) | 16'(word);
  endfunction

  // passes of a case
  function automatic void arm(bit checked, bit joined, logic [15:0] join_slot);
    for (int c = 0; c < CARRIERS; c++) begin
      watching[c] = checked;
      accepted_lines[c] = 0;
      matched_lines[c] = 0;
      pending_first[c] = 0;
      pending_at[c].delete();
      line_at[c].delete();
      line_change[c].delete();
      previous_user[c] = -1;
      match_slot[c] = 0;
      pair_base[c] = -1;
      window_open[c] = 1'b0;
      slots_closed[c] = 0;
      gains_seen[c] = 0;
      gains_check[c].delete();
      foreach (gains_expected[c][index])
        if (!joined || gains_expected[c][index][7:0] == join_slot[7:0])
          gains_check[c].push_back(gains_expected[c][index]);
    end
    results_check.delete();
    foreach (results_expected[index])
      if (!joined || results_expected[index][6:0] == join_slot[6:0])
        results_check.push_back(results_expected[index]);
    results_seen = 0;
    result_mask = joined ? ~RESULT_GAIN_FIELD : '1;
    gain_mask = joined ? ~GAIN_GAIN_FIELD : '1;
    watch_outputs = checked;
    result_enable = 1'b1;
    gain_enable = 1'b1;
  endfunction

  // Every carrier first offers its stream up to its first marker, from the
  // first cycle after reset, while regs.txt is written. The partitions
  // discard those beats, so the expectations do not change.
  // The software stream runs beside the pilot streams once regs.txt is
  // written. It meets them only through the registers that it polls.
  // Writes are posted: the stream queues them and goes on, as software
  // would, and collects their acknowledges before its next read.
  task automatic software_stream();
    int writes;
    int round_writes;
    int posted[$];
    realtime first_write;
    realtime last_write;
    writes = 0;
    round_writes = 0;
    foreach (software_items[index]) begin
      item_t item;
      logic [31:0] value;
      int outcome;
      longint started;
      item = software_items[index];
      if (abort_streams)
        break;
      case (item.kind)
        "G":
          repeat (item.count)
            @(posedge clk);
        "W": begin
          request_t request;
          request.kind = SETTLED;
          request.write = 1'b1;
          request.address = item.address;
          request.data = item.data[31:0];
          tickets++;
          request.ticket = tickets;
          requests.push_back(request);
          posted.push_back(tickets);
          round_writes++;
        end
        "G", "X", "S":
          ;
        default:
          fail("unknown software item");
      endcase

      // a read waits behind the writes queued before it
      case (item.kind)
        "X":
          expect_register(item.address, item.data[31:0], "software stream read");
        "S": begin
          started = cycle;
          do
            register_access(SETTLED, 1'b0, item.address, '0, value, outcome);
          while (!abort_streams && outcome == ACKED && value != item.data[31:0] && cycle - started < POLL_TIMEOUT);
          if (value != item.data[31:0] && !abort_streams)
            fail($sformatf("software stream: 0x%h reads %h, still not %h after %0d cycles", item.address, value,
                           item.data[31:0], cycle - started));
          else
            $display("bench: software stream: 0x%h reads %h at %0.1f ns", item.address, value, $realtime);
        end
        default:
          ;
      endcase
      if (item.kind inside {"X", "S"}) begin
        collect_writes(posted, writes, first_write, last_write);
        if (round_writes > 0)
          $display("bench: software stream: %0d writes before it, the last acknowledged at %0.1f ns", round_writes, last_write);
        round_writes = 0;
      end
    end
    collect_writes(posted, writes, first_write, last_write);
    if (writes > 1)
      $display("bench: software stream wrote %0d words, %0.1f ns apart on average", writes,
               (last_write - first_write) / (writes - 1));
  endtask

  task automatic collect_writes(ref int posted[$], ref int writes, ref realtime first_write, ref realtime last_write);
    while (posted.size() > 0) begin
      int ticket;
      ticket = posted.pop_front();
      while (!reply_outcome.exists(ticket))
        @(posedge reg_clk);
      if (reply_outcome[ticket] != ACKED && !abort_streams)
        fail("software stream: posted write did not complete");
      last_write = reply_at[ticket];
      if (writes == 0)
        first_write = last_write;
      writes++;
      reply_value.delete(ticket);
      reply_outcome.delete(ticket);
      reply_at.delete(ticket);
    end
  endtask

  task automatic play(int start [CARRIERS]);
    int first [CARRIERS];
    int stop [CARRIERS];
    for (int c = 0; c < CARRIERS; c++) begin
      first[c] = start[c];
      stop[c] = marker_at_or_after(c, start[c]) + 1;
      if (stop[c] > items[c].size())
        stop[c] = items[c].size();
    end
    fork
      foreach (regs_address[index])
        if (!abort_streams)
          write_register(regs_address[index], regs_data[index]);
      drive_all(first, stop);
    join
    for (int c = 0; c < CARRIERS; c++) begin
      first[c] = stop[c];
      stop[c] = items[c].size();
    end
    fork
      drive_all(first, stop);
      software_stream();
    join
  endtask

  // register writes that a case needs once after power-up, before any pass
  task automatic preload(string name);
    load_case(name);
    foreach (preload_address[index])
      write_register(preload_address[index], preload_data[index]);
  endtask

  function automatic bit outputs_done();
    if (results_seen < results_check.size())
      return 1'b0;
    for (int c = 0; c < CARRIERS; c++)
      if (gains_seen[c] < gains_check[c].size() || watching[c] && (matched_lines[c] < line_user[c].size()))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic close_pass(string name, bit joined);
    int lines;
    lines = 0;
    while (!outputs_done() && cycle < deadline)
      @(posedge clk);
    if (!outputs_done())
      fail($sformatf("case %s: outputs incomplete, %0d of %0d results", name, results_seen, results_check.size()));
    repeat (1000)
      @(posedge clk);
    if (!joined)
      foreach (final_address[index])
        expect_register(final_address[index], final_data[index], $sformatf("case %s final read", name));
    for (int c = 0; c < CARRIERS; c++) begin
      if (watching[c] && matched_lines[c] != line_user[c].size())
        fail($sformatf("case %s carrier %0d: %0d of %0d wb lines written", name, c, matched_lines[c], line_user[c].size()));
      if (gains_seen[c] != gains_check[c].size())
        fail($sformatf("case %s carrier %0d: %0d of %0d gain words", name, c, gains_seen[c], gains_check[c].size()));
      lines += line_user[c].size();
    end
    if (results_seen != results_check.size())
      fail($sformatf("case %s: %0d of %0d result words", name, results_seen, results_check.size()));
    if (joined)
      $display("bench: case %s checked from the joined slot: %0d wb lines, %0d results, cycle %0d", name, lines, results_seen, cycle);
    else
      $display("bench: case %s checked: %0d wb lines, %0d results, %0d final reads, cycle %0d", name, lines, results_seen,
               final_address.size(), cycle);
    for (int c = 0; c < CARRIERS; c++)
      watching[c] = 1'b0;
    watch_outputs = 1'b0;
  endtask

  // resets
  realtime clk_rose = 0;
  realtime reg_clk_rose = 0;

  always @(posedge clk)
    clk_rose = $realtime;

  always @(posedge reg_clk)
    reg_clk_rose = $realtime;

  // A reset input that changes on a clock edge leaves the order of the two
  // events to the simulator, so each reset is moved a little off both clocks.
  task automatic off_edges();
    while ($realtime - clk_rose < 0.02 || clk_rose + period - $realtime < 0.02
           || $realtime - reg_clk_rose < 0.02 || reg_clk_rose + REG_PERIOD - $realtime < 0.02)
      #(0.03);
  endtask

  task automatic apply_reset(int which);
    off_edges();
    fork
      if (which & CORE) begin
        rst_n = 1'b0;
        #(RESET_CYCLES * period);
        rst_n = 1'b1;
      end
      if (which & REGISTER) begin
        reg_rst_n = 1'b0;
        #(RESET_CYCLES * REG_PERIOD);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // A reset at a random cycle of the pass, which is not checked.
  task automatic cut_reset(int which);
    int delay;
    delay = $urandom_range(int'(case_estimate) - 20000, 100);
    repeat (delay)
      @(posedge clk);
    #($urandom_range(900, 50) * period / 1000.0);
    abort_streams = 1'b1;
    apply_reset(which);
    if (which == CORE)
      $display("bench: core reset %0d cycles into case %s", delay, case_name);
    else
      $display("bench: core and register-port reset %0d cycles into case %s", delay, case_name);
  endtask

  // A core-side read in the first reg_clk cycle after a reset ends. It is
  // either rejected with the error acknowledge or served.
  task automatic first_access(int interrupted);
    logic [31:0] value;
    logic [31:0] status;
    int outcome;
    register_access(ONCE, 1'b0, CARRIER_ENABLE, '0, value, outcome);
    if (outcome == LOST)
      fail("first access after reset lost");
    else if (outcome == ACKED && value != shadow[int'(CARRIER_ENABLE)])
      fail($sformatf("first access after reset: CARRIER_ENABLE reads %h, expected %h", value, shadow[int'(CARRIER_ENABLE)]));
    register_access(ALIVE, 1'b0, '0, '0, status, outcome);
    register_access(SETTLED, 1'b0, REG_STATUS, '0, status, outcome);
    if (outcome == ERROR_ACK && !status[1])
      fail($sformatf("first access after reset rejected but REG_STATUS reads %h", status));
    if (interrupted >= 0 && status[0] != interrupted[0])
      fail($sformatf("REG_STATUS reads %h after reset, interrupted expected %0d", status, interrupted));
    write_register(REG_STATUS, STATUS_INTERRUPTED | STATUS_REJECTED);
    expect_register(REG_STATUS, STATUS_ALIVE, "REG_STATUS after clearing");
  endtask

  // Sweep the reset over a register transfer, one clk cycle further each
  // time, with a random fraction of a cycle on top. Each transfer must end
  // with its data, the error acknowledge or, for a register-port reset, no
  // acknowledge. The registers must then read as the outcome allows.
  task automatic transfer_sweep(int which);
    logic [31:0] value;
    int outcome;
    int length;
    int ended [3] = '{default: 0};

    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    for (int c = 0; c < CARRIERS; c++)
      write_register(context_address(c, 255 - c, 2), 32'h0100 + c);
    expect_register(TARGET_POWER, shadow[int'(TARGET_POWER)], "TARGET_POWER");
    length = transfer_cycles;
    $display("bench: a TARGET_POWER read takes %0d clk cycles from reg_req to reg_ack", length);
    allow_cycles(40 * (length + 4) * (length + 4));

    for (int offset = 0; offset <= length + 2; offset++) begin
      int c;
      bit write;
      bit to_context;
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] after;

      c = offset % CARRIERS;
      write = offset[0];
      to_context = offset[1];
      address = to_context ? context_address(c, 255 - c, 2) : TARGET_POWER;
      data = to_context ? 32'h0a00 + offset : 32'h2000 + offset;
      previous = shadow[int'(address)];

      fork
        register_access(ONCE, write, address, data, value, outcome);
        begin
          @(posedge reg_req);
          #((offset + $urandom_range(900, 50) / 1000.0) * period);
          apply_reset(which);
        end
      join

      ended[outcome]++;
      if (which == CORE && outcome == LOST)
        fail($sformatf("sweep offset %0d: transfer lost in a core reset", offset));
      if (which == CORE && offset <= 1 && outcome != ERROR_ACK)
        fail($sformatf("sweep offset %0d: a core reset during the request must end it with the error acknowledge", offset));
      if (which != CORE && outcome == ERROR_ACK)
        fail($sformatf("sweep offset %0d: error acknowledge in a register-port reset", offset));
      if (outcome == ACKED && !write && value != previous)
        fail($sformatf("sweep offset %0d: 0x%h reads %h, expected %h", offset, address, value, previous));

      first_access(which == CORE && outcome == ERROR_ACK ? 1 : 0);

      // what the interrupted access left
      register_access(SETTLED, 1'b0, address, '0, after, outcome);
      if ((which & CORE) && !to_context) begin
        if (after != TARGET_POWER_RESET)
          fail($sformatf("sweep offset %0d: TARGET_POWER reads %h after a core reset", offset, after));
      end else if (after != previous && !(write && after == (to_context ? data & WORD2_FIELDS : data))) begin
        fail($sformatf("sweep offset %0d: 0x%h reads %h, expected %h%s", offset, address, after, previous,
                       write ? " or the written value" : ""));
      end
      shadow[int'(address)] = after;
    end
    $display("bench: %0d resets swept over a register transfer: %0d served, %0d error acknowledges, %0d without acknowledge",
             length + 3, ended[ACKED], ended[ERROR_ACK], ended[LOST]);
  endtask

  // the slot of carrier 0's third marker, where the top joins when every
  // partition has lost the slot after the first marker
  function automatic logic [15:0] third_marker_slot();
    int third;
    third = marker_at_or_after(0, marker_at_or_after(0, marker_at_or_after(0, 0) + 1) + 1);
    if (third < items[0].size())
      return items[0][third].data[15:0];
    fail($sformatf("case %s has fewer than three markers", case_name));
    return '0;
  endfunction

  // A core reset between the markers of two groups of carriers: carriers 4
  // to 7 have passed their first marker and carriers 0 to 3 have not. Both
  // groups discard up to their next marker, so the upper group resumes one
  // slot later and the top must join every carrier at that slot. Records of
  // the lower group's first slot are drained and never finalized, so the
  // gain fields are not compared.
  task automatic join_lead_in(output int start [CARRIERS], output logic [15:0] join_slot);
    int first [CARRIERS];

    arm(1'b0, 1'b0, '0);
    for (int c = 0; c < CARRIERS; c++) begin
      first[c] = 0;
      start[c] = marker_at_or_after(c, 0) + (c >= CARRIERS / 2 ? 1 : 0);
    end
    drive_all(first, start);
    repeat (3)
      @(posedge clk);
    #(0.3 * period);
    apply_reset(CORE);
    join_slot = third_marker_slot();
    $display("bench: core reset between the first markers of carriers 0-3 and 4-7, joining at slot 0x%h", join_slot);
  endtask

  // A core reset at its minimum length in the cycle after carrier 0 has taken
  // beats on four edges in a row, so that the first of them is between its E3
  // and E4 edges when rst_n falls. The streams go on through the reset, every
  // partition discards the rest of the case's first slot, and the top joins at
  // the next one.
  task automatic flight_reset();
    int streak;
    streak = 0;
    while (streak < 4) begin
      @(posedge clk);
      streak = beat_valid[0] && pilot_ready[0] === 1'b1 && !discarding[0] ? streak + 1 : 0;
    end
    #(0.3 * period);
    apply_reset(CORE);
    $display("bench: core reset with beats in flight at cycle %0d, joining at slot 0x%h", cycle, third_marker_slot());

    // the reset restores the shared registers, so software writes them again
    foreach (regs_address[index])
      if (regs_address[index] < CONTEXT)
        write_register(regs_address[index], regs_data[index]);
  endtask

  // Every carrier takes a run of beats of one user and then offers a marker,
  // a symbol-end marker on carriers 0 to 3 and a slot marker on carriers 4 to
  // 7. A core reset of the minimum length falls in the cycle after the last
  // beat of the run, so the run is still in the pipelines and the marker is on
  // the port through the whole reset. The partitions discard the markers, so
  // no symbol may be counted, no slot closed and no word sent.
  task automatic marker_flight_reset();
    logic [BEAT_BITS-1:0] marker [CARRIERS];
    int taken [CARRIERS];
    logic [3:0] recent [CARRIERS];
    bit [CARRIERS-1:0] discarded;
    bit running;
    logic [31:0] value;
    int outcome;

    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    while (pilot_ready !== '1)
      @(posedge clk);
    #(DRIVE_DELAY);

    // runs in step on every carrier
    for (int c = 0; c < CARRIERS; c++) begin
      marker[c] = slot_end(16'h6a00 + 16'(c));
      marker[c][MARKER_KIND] = c < CARRIERS / 2;
      taken[c] = 0;
      recent[c] = '0;
      beat_data[c] = srs_beat(FLIGHT_USER);
      beat_valid[c] = 1'b1;
    end
    do begin
      @(posedge clk);
      running = 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        recent[c] = {recent[c][2:0], pilot_ready[c] === 1'b1};
        taken[c] += int'(recent[c][0]);
        running |= taken[c] < FLIGHT_BEATS;
      end
      #(DRIVE_DELAY);
      for (int c = 0; c < CARRIERS; c++)
        if (taken[c] == FLIGHT_BEATS)
          beat_data[c] = marker[c];
    end while (running);
    for (int c = 0; c < CARRIERS; c++)
      if (taken[c] != FLIGHT_BEATS || recent[c] != 4'b1111)
        fail($sformatf("carrier %0d: %0d beats taken before the marker reset, on the last four edges %b",
                       c, taken[c], recent[c]));

    // reset with the markers on the ports
    #(0.3 * period - DRIVE_DELAY);
    captured_results.delete();
    captured_gains.delete();
    capture_outputs = 1'b1;
    apply_reset(CORE);
    $display("bench: core reset with markers on the pilot ports at cycle %0d", cycle);

    discarded = '0;
    while (discarded != '1) begin
      @(posedge clk);
      for (int c = 0; c < CARRIERS; c++)
        if (beat_valid[c] && pilot_ready[c] === 1'b1)
          discarded[c] = 1'b1;
      #(DRIVE_DELAY);
      for (int c = 0; c < CARRIERS; c++)
        if (discarded[c])
          beat_valid[c] = 1'b0;
    end
    repeat (LATENCY_LIMIT)
      @(posedge clk);

    // registers as the reset left them
    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    for (int c = 0; c < CARRIERS; c++) begin
      expect_register(CARRIER_SYMBOLS + 16'(c), 0, "CARRIER_SYMBOLS after the marker reset");
      expect_register(CARRIER_LAST_SLOT + 16'(c), 0, "CARRIER_LAST_SLOT after the marker reset");
      expect_register(CARRIER_STATUS + 16'(c), 0, "CARRIER_STATUS after the marker reset");
    end
    expect_register(RESULT_COUNT, 0, "RESULT_COUNT after the marker reset");
    capture_outputs = 1'b0;
    if (captured_results.size() > 0 || captured_gains.size() > 0)
      fail($sformatf("%0d result and %0d gain words after the marker reset", captured_results.size(),
                     captured_gains.size()));
  endtask

  // Register reads while result_ready is held low and every readout is stalled.
  task automatic stalled_reads();
    int reads;
    logic [31:0] value;
    int outcome;
    int addresses[$];

    reads = 0;
    while (result_enable || slots_closed[0] == 0)
      @(posedge clk);
    repeat (1500)
      @(posedge clk);
    foreach (shadow[address])
      if (address >= CONTEXT && address[1] == 1'b0 && addresses.size() < 8)
        addresses.push_back(address);
    foreach (addresses[index]) begin
      if (result_enable)
        break;
      expect_register(16'(addresses[index]), shadow[addresses[index]], "context read during a stalled readout");
      reads++;
    end
    if (!result_enable) begin
      register_access(SETTLED, 1'b0, RESULT_COUNT, '0, value, outcome);
      if (!result_enable && value != results_seen)
        fail($sformatf("RESULT_COUNT reads %0d during the stall, %0d results were taken", value, results_seen));
      reads++;
    end
    if (reads < 4)
      fail($sformatf("only %0d register reads completed while result_ready was low", reads));
    $display("bench: %0d register reads completed while the readouts were stalled", reads);
  endtask

  // Register-port resets at random points of a checked pass, each one inside
  // a register transfer, the first one while regs.txt is written.
  bit pass_running = 1'b0;

  task automatic register_resets(int count);
    for (int round = 0; round < count && pass_running; round++) begin
      if (round > 0)
        repeat ($urandom_range(6000, 1000))
          @(posedge clk);
      while (!reg_req && pass_running)
        @(posedge reg_clk);
      if (!pass_running)
        break;
      #($urandom_range(5000, 100) * REG_PERIOD / 1000.0);
      apply_reset(REGISTER);
      $display("bench: register-port reset in a transfer at cycle %0d", cycle);

      // The repeated request may meet core_alive before it is synchronized
      // again and be rejected, which the final reads do not expect.
      write_register(REG_STATUS, STATUS_INTERRUPTED | STATUS_REJECTED);
    end
  endtask

  task automatic register_map();
    logic [31:0] value;
    int outcome;
    int c;

    // reset values
    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    expect_register(ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, STATUS_ALIVE, "REG_STATUS");
    expect_register(CARRIER_ENABLE, 32'hff, "CARRIER_ENABLE");
    expect_register(TARGET_POWER, TARGET_POWER_RESET, "TARGET_POWER");
    expect_register(KERNEL_THRESHOLD, KERNEL_THRESHOLD_RESET, "KERNEL_THRESHOLD");
    expect_register(RESULT_COUNT, 0, "RESULT_COUNT");
    for (int c = 0; c < CARRIERS; c++) begin
      expect_register(CARRIER_STATUS + 16'(c), 0, "CARRIER_STATUS");
      expect_register(CARRIER_LAST_SLOT + 16'(c), 0, "CARRIER_LAST_SLOT");
      expect_register(CARRIER_SYMBOLS + 16'(c), 0, "CARRIER_SYMBOLS");
    end

    // unmapped words
    write_register(UNMAPPED, 32'h1234_5678);
    expect_register(UNMAPPED, 0, "unmapped word");

    // shared registers
    write_register(TARGET_POWER, 32'h0000_3a5c);
    write_register(KERNEL_THRESHOLD, 32'h0000_0c3a);
    write_register(CARRIER_ENABLE, 32'h0000_005a);
    expect_register(TARGET_POWER, 32'h0000_3a5c, "TARGET_POWER");
    expect_register(KERNEL_THRESHOLD, 32'h0000_0c3a, "KERNEL_THRESHOLD");
    expect_register(CARRIER_ENABLE, 32'h0000_005a, "CARRIER_ENABLE");
    write_register(CARRIER_ENABLE, 32'h0000_00ff);

    // each context word is written alone and keeps the other three
    c = 5;
    write_register(context_address(c, 77, 0), 32'h8123_4567);
    write_register(context_address(c, 77, 1), 32'h0765_4321);
    write_register(context_address(c, 77, 3), 32'h89ab_cdef);
    write_register(context_address(c, 77, 2), 32'hffff_ffff);
    expect_context(c, 77, '{32'h8123_4567, 32'h0765_4321, WORD2_FIELDS, 32'h89ab_cdef}, "four words written");
    write_register(context_address(c, 78, 0), 32'h1111_2222);
    write_register(context_address(c, 77, 1), 32'h3333_4444);
    expect_context(c, 77, '{32'h8123_4567, 32'h3333_4444, WORD2_FIELDS, 32'h89ab_cdef}, "word 1 after another user's word 0");
    write_register(context_address(c, 77, 2), 32'h0000_1a5c);
    write_register(context_address(c, 77, 3), 32'h0000_0000);
    write_register(context_address(c, 77, 0), 32'h7fff_fffe);
    expect_context(c, 77, '{32'h7fff_fffe, 32'h3333_4444, 32'h0000_1a5c, 32'h0000_0000}, "words 2, 3 and 0 rewritten");
    write_register(context_address(c + 1, 77, 2), 32'h0000_0123);
    write_register(context_address(c + 1, 77, 3), 32'h0000_0456);
    expect_context(c, 77, '{32'h7fff_fffe, 32'h3333_4444, 32'h0000_1a5c, 32'h0000_0000}, "the carrier below");
    posted_write_burst();

    register_access(BURST, 1'b0, '0, '0, value, outcome);

    // Requests to the core side while the core is held in reset are rejected
    // at once, and the register-clock side still serves its own words.
    off_edges();
    rst_n = 1'b0;
    repeat (8)
      @(posedge reg_clk);
    register_access(ONCE, 1'b0, TARGET_POWER, '0, value, outcome);
    if (outcome != ERROR_ACK || transfer_cycles > 16)
      fail($sformatf("read during a core reset: outcome %0d after %0d clk cycles", outcome, transfer_cycles));
    register_access(ONCE, 1'b0, ID, '0, value, outcome);
    if (outcome != ACKED || value != ID_VALUE)
      fail($sformatf("ID read during a core reset: outcome %0d, %h", outcome, value));
    register_access(ONCE, 1'b0, REG_STATUS, '0, value, outcome);
    if (value != STATUS_REJECTED)
      fail($sformatf("REG_STATUS reads %h during a core reset", value));
    #(0.41 * period);
    off_edges();
    rst_n = 1'b1;
    first_access(0);

    // a core reset while a read is on its way to the core
    fork
      register_access(ONCE, 1'b0, context_address(c, 77, 1), '0, value, outcome);
      begin
        @(posedge reg_req);
        #(1.2 * period);
        apply_reset(CORE);
      end
    join
    if (outcome != ERROR_ACK)
      fail($sformatf("a read cut by a core reset ended with outcome %0d, data %h", outcome, value));
    first_access(1);
    expect_register(context_address(c, 77, 1), 32'h3333_4444, "context word 1 after a core reset");

    // no staged word 0 survives, or is cleared by, a core reset
    write_register(context_address(c, 77, 1), 32'h5555_6666);
    expect_context(c, 77, '{32'h7fff_fffe, 32'h5555_6666, 32'h0000_1a5c, 32'h0000_0000}, "word 1 written first after a core reset");
    $display("bench: register map and reset interplay checked");
  endtask

  task automatic expect_context(int c, int user, logic [31:0] expected [4], string what);
    for (int word = 0; word < 4; word++)
      expect_register(context_address(c, user, word), expected[word], $sformatf("%s, context word %0d", what, word));
  endtask

  // The sustained rate of posted writes: writes queued back to back, timed
  // from the first acknowledge to the last.
  task automatic posted_write_burst();
    request_t request;
    int first;
    real each;
    first = tickets + 1;
    for (int index = 0; index < BURST_WRITES; index++) begin
      request.kind = SETTLED;
      request.write = 1'b1;
      request.address = context_address(index % CARRIERS, 240 + index / CARRIERS, 3);
      request.data = 32'h5a00_0000 + index;
      tickets++;
      request.ticket = tickets;
      requests.push_back(request);
    end
    while (!reply_outcome.exists(tickets))
      @(posedge reg_clk);
    each = (reply_at[tickets] - reply_at[first]) / (BURST_WRITES - 1);
    for (int ticket = first; ticket <= tickets; ticket++) begin
      if (reply_outcome[ticket] != ACKED)
        fail($sformatf("posted write %0d of the burst did not complete", ticket - first));
      reply_value.delete(ticket);
      reply_outcome.delete(ticket);
      reply_at.delete(ticket);
    end
    $display("FIGURE posted_write_ns %0.1f", each);
    if (each > POSTED_WRITE_LIMIT)
      fail($sformatf("posted writes take %0.1f ns each, more than %0.1f ns", each, POSTED_WRITE_LIMIT));
    for (int index = 0; index < BURST_WRITES; index += 9)
      expect_register(context_address(index % CARRIERS, 240 + index / CARRIERS, 3), 32'h5a00_0000 + index,
                      "context word 3 after the burst");
  endtask

  // directed beats
  function automatic logic [BEAT_BITS-1:0] srs_beat(int user);
    logic [BEAT_BITS-1:0] data;
    data = '0;
    data[11:0] = 12'd100;
    data[23:12] = 12'd50;
    data[59:52] = 8'(user);
    data[61] = 1'b1;
    data[62] = 1'b1;
    return data;
  endfunction

  function automatic logic [BEAT_BITS-1:0] run_start_beat(int user);
    logic [BEAT_BITS-1:0] data;
    data = '0;
    data[47:0] = 48'h3a5_c21_7e9_14b;
    data[59:52] = 8'(user);
    data[60] = 1'b1;
    data[61] = 1'b1;
    return data;
  endfunction

  function automatic logic [BEAT_BITS-1:0] slot_end(logic [15:0] slot);
    logic [BEAT_BITS-1:0] data;
    data = '0;
    data[15:0] = slot;
    data[MARKER] = 1'b1;
    return data;
  endfunction

  // One beat, offered from DRIVE_DELAY after an edge until it is accepted.
  // pilot_valid stays high, so consecutive calls offer beats back to back.
  task automatic offer(int c, logic [BEAT_BITS-1:0] data);
    beat_data[c] = data;
    beat_valid[c] = 1'b1;
    do
      @(posedge clk);
    while (pilot_ready[c] !== 1'b1);
    #(DRIVE_DELAY);
  endtask

  task automatic offer_slot(int c, int users[$], logic [15:0] slot);
    foreach (users[index])
      offer(c, srs_beat(users[index]));
    offer(c, slot_end(slot));
    beat_valid[c] = 1'b0;
  endtask

  function automatic bit result_at(logic [63:0] word, logic [15:0] slot, int user, int c);
    return word[6:0] == slot[6:0] && word[60:53] == 8'(user) && word[63:61] == 3'(c);
  endfunction

  task automatic wait_results(int count, string what);
    longint started;
    started = cycle;
    while (captured_results.size() < count && cycle - started < 6000)
      @(posedge clk);
    if (captured_results.size() < count)
      fail($sformatf("%s: %0d of %0d result words", what, captured_results.size(), count));
  endtask

  // cycles for which a register request has waited for its acknowledge
  int request_age = 0;

  always @(posedge reg_clk)
    request_age <= reg_req && reg_ack !== 1'b1 ? request_age + 1 : 0;

  // Run starts of one user in every cycle hold carrier c's configuration pair
  // while the slot before is finalized. Posted writes to the carrier queue up
  // behind them until the core side holds back an acknowledge, and the
  // finalizer's write-backs of the users released then meet the full link.
  // Every posted write and every write-back must land.
  bit hog_stop = 1'b0;
  bit backlog_seen = 1'b0;
  int backlog_carriers[$] = '{3, 5, 7};

  task automatic link_backlog(int c);
    logic [31:0] value;
    int outcome;
    int users[$];
    int posted;
    int checked;
    int settled;
    realtime hog_start;
    logic [15:0] slot;

    apply_reset(CORE);
    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    write_register(CARRIER_ENABLE, 32'(1 << c));
    for (int user = 0; user < BACKLOG_USERS; user++) begin
      write_register(context_address(c, user, 2), 32'h0);
      users.push_back(user);
    end

    // a slot of one-beat users, whose results are held at the port
    slot = 16'h0e40 + 16'(c);
    captured_results.delete();
    captured_gains.delete();
    captured_gain_at.delete();
    capture_outputs = 1'b1;
    result_enable = 1'b0;
    offer(c, slot_end(slot - 16'd1));
    offer_slot(c, users, slot);
    do begin
      settled = captured_gains.size();
      repeat (200)
        @(posedge clk);
    end while (captured_gains.size() == 0 || captured_gains.size() != settled);

    hog_stop = 1'b0;
    backlog_seen = 1'b0;
    posted = 0;
    hog_start = $realtime;
    fork
      begin
        while (!hog_stop)
          offer(c, run_start_beat(HOG_USER));
        beat_valid[c] = 1'b0;
      end
      begin
        repeat (20)
          @(posedge clk);
        while (!backlog_seen && posted < BACKLOG_WRITES) begin
          write_register(context_address(c, 224 + posted, 3), 32'h7c00_0000 | 32'(c << 12) | 32'(posted));
          posted++;
        end
      end
      begin
        repeat (4000) begin
          @(posedge clk);
          if (request_age > 12)
            break;
        end
        backlog_seen = 1'b1;
        if (request_age <= 12)
          fail($sformatf("carrier %0d: %0d posted writes behind run starts and no acknowledge held back", c, posted));
        result_enable = 1'b1;
        repeat (300)
          @(posedge clk);
        hog_stop = 1'b1;
      end
    join

    wait_results(BACKLOG_USERS, $sformatf("carrier %0d backlog", c));
    repeat (300)
      @(posedge clk);
    capture_outputs = 1'b0;
    foreach (captured_results[index])
      if (index >= BACKLOG_USERS || !result_at(captured_results[index], slot, index, c))
        fail($sformatf("carrier %0d backlog: result word %0d is %h", c, index, captured_results[index]));

    // word 2 holds what the result reports, for the users finalized during the backlog
    checked = 0;
    foreach (captured_gains[index]) begin
      int user;
      logic [63:0] result;
      user = int'(captured_gains[index][28:21]);
      if (captured_gain_at[index] < hog_start || user >= captured_results.size())
        continue;
      result = captured_results[user];
      expect_register(context_address(c, user, 2), {19'h0, 1'b0, result[50:47], result[46:39]},
                      $sformatf("carrier %0d backlog: word 2 written back for user %0d", c, user));
      checked++;
    end
    for (int index = 0; index < posted; index++)
      expect_register(context_address(c, 224 + index, 3), 32'h7c00_0000 | 32'(c << 12) | 32'(index),
                      $sformatf("carrier %0d backlog: posted write %0d", c, index));
    $display("bench: carrier %0d: %0d posted writes and %0d write-backs behind run starts, checked after the backlog",
             c, posted, checked);
    if (checked < 2)
      fail($sformatf("carrier %0d backlog: only %0d write-backs met the backlog", c, checked));
    apply_reset(CORE);
  endtask

  // Carrier 0 is disabled while the result head waits at its user 0, once a
  // slot, with its slot marker one cycle later each time against the write.
  // Up to some offset the grant comes first and the result is sent, after it
  // the position is skipped. Either way the slot's words stay in order.
  int lead_users[$] = '{0};
  int follow_users[$] = '{0, 255};

  // positions 0 (user 0 of carrier 0), 1 (user 0 of carrier 1) and 2 (user 255 of carrier 1)
  task automatic check_race_slot(logic [15:0] slot, bit granted);
    int expected;
    int position;
    expected = granted ? 3 : 2;
    wait_results(expected, $sformatf("disable race, slot %h", slot));
    repeat (100)
      @(posedge clk);
    if (captured_results.size() != expected)
      fail($sformatf("disable race, slot %h: %0d result words, expected %0d", slot, captured_results.size(), expected));
    foreach (captured_results[index]) begin
      position = index + (granted ? 0 : 1);
      if (!result_at(captured_results[index], slot, position == 2 ? 255 : 0, position == 0 ? 0 : 1))
        fail($sformatf("disable race, slot %h: result word %0d is %h", slot, index, captured_results[index]));
    end
  endtask

  task automatic disable_race();
    logic [31:0] value;
    int outcome;
    bit granted;
    bit on_time;
    int boundary;
    logic [15:0] slot;

    apply_reset(CORE);
    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    write_register(CARRIER_ENABLE, 32'h03);
    for (int c = 0; c < 2; c++) begin
      write_register(context_address(c, 0, 2), 32'h0);
      write_register(context_address(c, 255, 2), 32'h0);
    end
    slot = 16'h0e21;
    captured_results.delete();
    capture_outputs = 1'b1;
    fork
      begin
        offer(0, slot_end(slot - 16'd1));
        offer_slot(0, lead_users, slot);
      end
      begin
        offer(1, slot_end(slot - 16'd1));
        offer_slot(1, follow_users, slot);
      end
    join
    check_race_slot(slot, 1'b1);

    boundary = -1;
    for (int trial = 0; trial < RACE_TRIALS && boundary < 0; trial++) begin
      slot = 16'h0e22 + 16'(trial);
      captured_results.delete();
      fork
        begin
          offer(0, srs_beat(0));
          beat_valid[0] = 1'b0;
        end
        offer_slot(1, follow_users, slot);
      join
      repeat (150)
        @(posedge clk);

      // the write is taken at the fourth reg_clk edge after the reference
      // edge, and the marker a chosen number of clk edges after that edge
      @(posedge reg_clk);
      fork
        begin
          repeat (2)
            @(posedge reg_clk);
          #(0.1);
          register_access(SETTLED, 1'b1, CARRIER_ENABLE, 32'h02, value, outcome);
        end
        begin
          repeat (RACE_FIRST_EDGE + trial - 1)
            @(posedge clk);
          #(DRIVE_DELAY);
          beat_data[0] = slot_end(slot);
          beat_valid[0] = 1'b1;
          @(posedge clk);
          on_time = pilot_ready[0] === 1'b1;
          while (pilot_ready[0] !== 1'b1)
            @(posedge clk);
          #(DRIVE_DELAY);
          beat_valid[0] = 1'b0;
          if (!on_time)
            fail($sformatf("disable race: slot marker %h not accepted at once", slot));
        end
      join
      write_register(CARRIER_ENABLE, 32'h03);

      wait_results(1, $sformatf("disable race, slot %h", slot));
      granted = captured_results.size() > 0 && result_at(captured_results[0], slot, 0, 0);
      check_race_slot(slot, granted);
      if (!granted)
        boundary = RACE_FIRST_EDGE + trial;
    end
    capture_outputs = 1'b0;
    if (boundary == RACE_FIRST_EDGE)
      fail("disable race: the first offset already skipped the head position");
    else if (boundary < 0)
      fail($sformatf("disable race: the grant came first at every offset up to %0d", RACE_FIRST_EDGE + RACE_TRIALS - 1));
    else
      $display("bench: disable race: the head's result sent with the marker %0d clk edges after the reference, skipped at %0d",
               boundary - 1, boundary);
  endtask

  // Users with the hold flag set keep the gain and kernel index that software
  // wrote, so every result and gain word of the directed SRS beat is known.
  function automatic logic [7:0] held_gain(int c, int user);
    return 8'(17 * user + 5 * c);
  endfunction

  function automatic logic [3:0] held_kernel(int c, int user);
    return 4'(user + c);
  endfunction

  function automatic logic [63:0] held_result(logic [15:0] slot, int user, int c);
    return {3'(c), 8'(user), SRS_CLASS, held_kernel(c, user), held_gain(c, user), SRS_LEVEL, SRS_ANGLE, slot[6:0]};
  endfunction

  function automatic logic [31:0] held_gain_word(logic [15:0] slot, int user, int c);
    return {3'(c), 8'(user), held_gain(c, user), held_kernel(c, user), 1'b0, slot[7:0]};
  endfunction

  task automatic hold_users(int users[$]);
    foreach (users[index])
      for (int c = 0; c < CARRIERS; c++)
        write_register(context_address(c, users[index], 2),
                       32'h1000 | 32'(held_kernel(c, users[index])) << 8 | 32'(held_gain(c, users[index])));
  endtask

  // one slot on every carrier, and the rest of its spacing idle
  task automatic offer_all(int users[$], logic [15:0] slot, int spacing = SLOT_CYCLES);
    longint started;
    int done;
    started = cycle;
    done = 0;
    for (int c = 0; c < CARRIERS; c++)
      fork
        automatic int k = c;
        begin
          offer_slot(k, users, slot);
          done++;
        end
      join_none
    while (done < CARRIERS)
      @(posedge clk);
    while (cycle - started < spacing)
      @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic discard_slot(logic [15:0] slot);
    int done;
    done = 0;
    for (int c = 0; c < CARRIERS; c++)
      fork
        automatic int k = c;
        begin
          offer(k, slot_end(slot));
          beat_valid[k] = 1'b0;
          done++;
        end
      join_none
    while (done < CARRIERS)
      @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // The captured words of consecutive slots against the held values. A
  // required slot is sent whole, an optional one whole or not at all, and
  // every result is in {slot, user, carrier} order and every carrier's gains
  // in {slot, user} order. A call fails at most twice, so that the bench
  // reports every trial before it stops at MAX_ERRORS.
  task automatic check_slots(string what, logic [15:0] first_slot, bit optional[$], int users[$]);
    logic [63:0] results[$];
    logic [31:0] gains [CARRIERS][$];
    string missing;
    int expected;
    int result_count;
    int gain_count;
    bit sent;

    missing = "";
    foreach (optional[index]) begin
      logic [15:0] slot;
      int carrier_results [CARRIERS];
      int carrier_gains [CARRIERS];
      slot = first_slot + 16'(index);
      result_count = 0;
      gain_count = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        carrier_results[c] = 0;
        carrier_gains[c] = 0;
      end
      foreach (captured_results[word])
        if (captured_results[word][6:0] == slot[6:0]) begin
          result_count++;
          carrier_results[captured_results[word][63:61]]++;
        end
      foreach (captured_gains[word])
        if (captured_gains[word][7:0] == slot[7:0]) begin
          gain_count++;
          carrier_gains[captured_gains[word][31:29]]++;
        end
      expected = CARRIERS * users.size();
      sent = result_count > 0 || gain_count > 0;
      if ((!optional[index] || sent) && (result_count != expected || gain_count != expected)) begin
        string carriers;
        carriers = "";
        for (int c = 0; c < CARRIERS; c++)
          if (carrier_results[c] != users.size() || carrier_gains[c] != users.size())
            carriers = {carriers, $sformatf(" c%0d %0d/%0d", c, carrier_results[c], carrier_gains[c])};
        missing = {missing, $sformatf("; slot %h: %0d of %0d results, %0d gains (by carrier%s)", slot, result_count,
                                      expected, gain_count, carriers)};
      end
      if (!optional[index] || sent)
        foreach (users[user])
          for (int c = 0; c < CARRIERS; c++) begin
            results.push_back(held_result(slot, users[user], c));
            gains[c].push_back(held_gain_word(slot, users[user], c));
          end
    end
    if (missing != "") begin
      fail($sformatf("%s%s", what, missing));
      return;
    end
    compare_words(what, results, gains);
  endtask

  // the captured words against the expected list, the gains by carrier
  task automatic compare_words(string what, logic [63:0] results[$], logic [31:0] gains [CARRIERS][$]);
    int gain_next [CARRIERS];

    if (captured_results.size() != results.size())
      fail($sformatf("%s: %0d result words, expected %0d", what, captured_results.size(), results.size()));
    else
      foreach (results[index])
        if (captured_results[index] != results[index]) begin
          fail($sformatf("%s: result word %0d is %h, expected %h", what, index, captured_results[index], results[index]));
          break;
        end
    for (int c = 0; c < CARRIERS; c++)
      gain_next[c] = 0;
    foreach (captured_gains[index]) begin
      int c;
      c = int'(captured_gains[index][31:29]);
      if (gain_next[c] >= gains[c].size() || captured_gains[index] != gains[c][gain_next[c]]) begin
        fail($sformatf("%s: gain word %0d of carrier %0d is %h, expected %h", what, gain_next[c], c, captured_gains[index],
                       gain_next[c] < gains[c].size() ? gains[c][gain_next[c]] : 32'hx));
        break;
      end
      gain_next[c]++;
    end
  endtask

  // CARRIER_ENABLE at 0 across a slot boundary and then for idle cycles,
  // then all carriers enabled again. The slot offered while the mask is 0 and
  // the first slot after the enable are each sent whole or left out, and
  // every later slot is sent whole.
  int idle_users[$] = '{1, 2, 3};
  int idle_lengths[$] = '{3000, 9000, 24000};

  task automatic enable_after_idle(int idle, logic [15:0] slot);
    logic [31:0] value;
    int outcome;
    bit optional[$];

    allow_cycles(idle + (SLOTS_AFTER_ENABLE + 4) * SLOT_CYCLES);
    apply_reset(CORE);
    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    discard_slot(slot - 16'd1);
    captured_results.delete();
    captured_gains.delete();
    captured_gain_at.delete();
    capture_outputs = 1'b1;

    // the join slot, then one slot with the mask at 0
    offer_all(idle_users, slot);
    optional.push_back(1'b0);
    write_register(CARRIER_ENABLE, 32'h00);
    offer_all(idle_users, slot + 16'd1);
    optional.push_back(1'b1);
    repeat (idle)
      @(posedge clk);
    #(DRIVE_DELAY);
    write_register(CARRIER_ENABLE, 32'hff);
    for (int index = 0; index < SLOTS_AFTER_ENABLE; index++) begin
      offer_all(idle_users, slot + 16'(2 + index));
      optional.push_back(index == 0);
    end
    repeat (500)
      @(posedge clk);
    capture_outputs = 1'b0;

    check_slots($sformatf("CARRIER_ENABLE at 0 for a slot and %0d idle cycles", idle), slot, optional, idle_users);
    $display("bench: CARRIER_ENABLE at 0 for a slot and %0d idle cycles: %0d result and %0d gain words from slots %h to %h",
             idle, captured_results.size(), captured_gains.size(), slot, slot + 16'(1 + SLOTS_AFTER_ENABLE));
  endtask

  // CARRIER_ENABLE at 0 across two slot boundaries, then a front end that is
  // silent for a number of slots, whose slot numbers jump by that number. The
  // enable is written after the silence with no readout under way, so the
  // first slot after it is sent whole whatever the jump is. Jumps of 140 and
  // 200 put the new slots behind the head slot's floor in the modulo 256
  // compare, and jumps of 100 and 300 do not.
  localparam int SILENCE_IDLE = 5000;
  localparam int ENABLE_SETTLE = 2000;
  int silent_users[$] = '{5, 6};
  int silent_jumps[$] = '{100, 140, 200, 300};

  task automatic enable_after_silence(int silent, logic [15:0] slot);
    logic [31:0] value;
    int outcome;
    logic [15:0] resumed;
    string what;

    allow_cycles(SILENCE_IDLE + ENABLE_SETTLE + (SLOTS_AFTER_ENABLE + 5) * SLOT_CYCLES);
    apply_reset(CORE);
    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    discard_slot(slot - 16'd1);
    repeat (SLOT_CYCLES)
      @(posedge clk);
    #(DRIVE_DELAY);
    captured_results.delete();
    captured_gains.delete();
    captured_gain_at.delete();
    capture_outputs = 1'b1;

    // the join slot, then two slots with the mask at 0 and the silence
    what = $sformatf("CARRIER_ENABLE at 0 for two slots and %0d silent slots", silent);
    offer_all(silent_users, slot);
    write_register(CARRIER_ENABLE, 32'h00);
    offer_all(silent_users, slot + 16'd1);
    offer_all(silent_users, slot + 16'd2);
    repeat (SILENCE_IDLE)
      @(posedge clk);
    check_slots($sformatf("%s, before the enable", what), slot, '{1'b0}, silent_users);
    captured_results.delete();
    captured_gains.delete();
    captured_gain_at.delete();

    // enable with no readout under way
    #(DRIVE_DELAY);
    write_register(CARRIER_ENABLE, 32'hff);
    repeat (ENABLE_SETTLE)
      @(posedge clk);
    #(DRIVE_DELAY);
    resumed = slot + 16'(3 + silent);
    for (int index = 0; index < SLOTS_AFTER_ENABLE; index++)
      offer_all(silent_users, resumed + 16'(index));
    repeat (500)
      @(posedge clk);
    capture_outputs = 1'b0;

    check_slots($sformatf("%s, after the enable", what), resumed, '{1'b0, 1'b0, 1'b0}, silent_users);
    $display("bench: %s: %0d result and %0d gain words from slots %h to %h", what, captured_results.size(),
             captured_gains.size(), resumed, resumed + 16'(SLOTS_AFTER_ENABLE - 1));
  endtask

  // A carrier disabled after a core reset and enabled while the join waits
  // for a late slot marker of another carrier. The carrier is enabled when
  // the join makes the slot the head slot, so all its words are sent.
  int join_users[$] = '{0, 1, 2, 100, 200};

  task automatic enable_during_join(int disabled, int late, int delay, int wait_cycles, logic [15:0] slot);
    logic [31:0] value;
    int outcome;
    int done;
    longint marked;
    longint acknowledged;
    longint closed;
    string what;

    allow_cycles(wait_cycles + 3 * SLOT_CYCLES);
    apply_reset(CORE);
    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    write_register(CARRIER_ENABLE, 32'hff & ~(32'h1 << disabled));
    discard_slot(slot - 16'd1);
    captured_results.delete();
    captured_gains.delete();
    captured_gain_at.delete();
    capture_outputs = 1'b1;

    // the slot, with the marker of one carrier held back
    done = 0;
    for (int c = 0; c < CARRIERS; c++)
      fork
        automatic int k = c;
        begin
          if (k == late) begin
            foreach (join_users[index])
              offer(k, srs_beat(join_users[index]));
            beat_valid[k] = 1'b0;
          end else begin
            offer_slot(k, join_users, slot);
          end
          done++;
        end
      join_none
    while (done < CARRIERS)
      @(posedge clk);
    marked = cycle;
    fork
      begin
        repeat (delay)
          @(posedge clk);
        #(DRIVE_DELAY);
        write_register(CARRIER_ENABLE, 32'hff);
        acknowledged = cycle;
      end
      begin
        repeat (wait_cycles)
          @(posedge clk);
        #(DRIVE_DELAY);
        offer(late, slot_end(slot));
        beat_valid[late] = 1'b0;
      end
    join
    closed = cycle;
    while ((captured_results.size() < CARRIERS * join_users.size() || captured_gains.size() < CARRIERS * join_users.size())
           && cycle - closed < 2 * SLOT_CYCLES)
      @(posedge clk);
    repeat (300)
      @(posedge clk);
    capture_outputs = 1'b0;

    what = $sformatf("carrier %0d enabled %0d cycles after the markers while the join waited for carrier %0d", disabled, delay,
                     late);
    if (acknowledged - marked > wait_cycles / 2)
      fail($sformatf("%s: the enable was acknowledged %0d cycles after the markers", what, acknowledged - marked));
    check_slots(what, slot, '{1'b0}, join_users);
    $display("bench: %s: %0d result and %0d gain words", what, captured_results.size(), captured_gains.size());
  endtask

  // Carrier 0 alone is enabled for a slot whose markers on carriers 1 to 7
  // come late. Every carrier is disabled once carrier 0's words of the slot
  // are sent, and carriers 1 to 7 are enabled again long before their
  // markers. The late slot is the head slot in which the last carrier was
  // disabled, so it gives no word of carriers 1 to 7, and the two slots after
  // it are sent whole for them.
  // Cycles are counted from carrier 0's marker of the late slot (T).
  int late_users[$] = '{1, 2, 3, 4, 5, 6};
  int late_marker_delays[$] = '{30000, 20000};

  // the writes start here so that they are acknowledged at about T + 300 and T + 12,000
  localparam int LATE_DISABLE_START = 260;
  localparam int LATE_ENABLE_START = 11960;

  // Users with the hold flag clear start from a gain of their own. The SRS
  // beat's log power lies far below TARGET_POWER, so every slot in which a
  // user is finalized raises its gain by the largest step, up to 127.
  function automatic logic [7:0] start_gain(int c, int user);
    return 8'(16 * user + c);
  endfunction

  function automatic logic [7:0] stepped_gain(int c, int user, int finalized);
    int error;
    int step;
    int gain;
    error = int'(TARGET_POWER_RESET[15:0]) - int'(SRS_LEVEL);
    step = error >>> 6;
    step = step > 15 ? 15 : step < -16 ? -16 : step;
    gain = int'($signed(start_gain(c, user)));
    repeat (finalized) begin
      gain += step;
      gain = gain > 127 ? 127 : gain < -128 ? -128 : gain;
    end
    return 8'(gain);
  endfunction

  function automatic logic [3:0] stepped_kernel();
    int angle;
    angle = int'($signed(SRS_ANGLE));
    return {SRS_CLASS, 1'(angle < 0 ? -angle > int'(KERNEL_THRESHOLD_RESET) : angle > int'(KERNEL_THRESHOLD_RESET)),
            1'(angle < 0)};
  endfunction

  function automatic logic [63:0] stepped_result(logic [15:0] slot, int user, int c, int finalized);
    return {3'(c), 8'(user), SRS_CLASS, stepped_kernel(), stepped_gain(c, user, finalized), SRS_LEVEL, SRS_ANGLE,
            slot[6:0]};
  endfunction

  function automatic logic [31:0] stepped_gain_word(logic [15:0] slot, int user, int c, int finalized);
    return {3'(c), 8'(user), stepped_gain(c, user, finalized), stepped_kernel(), 1'b0, slot[7:0]};
  endfunction

  // The captured words of consecutive slots, each sent whole for the
  // carriers of its mask and for no other carrier, with the gains of unheld
  // users that each carrier finalized a given number of times before the
  // first slot. A call fails at most four times.
  task automatic check_masked_slots(string what, logic [15:0] first_slot, logic [7:0] masks[$], int users[$],
                                    realtime origin, int finalized_before [CARRIERS] = '{default: 0});
    logic [63:0] results[$];
    logic [31:0] gains [CARRIERS][$];
    int finalized [CARRIERS];
    int stray_results;
    int stray_gains;
    string first_stray;
    string missing;

    // words of carriers outside their slot's mask
    stray_results = 0;
    stray_gains = 0;
    first_stray = "";
    foreach (captured_results[index]) begin
      int slot_index;
      int c;
      slot_index = int'(7'(captured_results[index][6:0] - first_slot[6:0]));
      c = int'(captured_results[index][63:61]);
      if (slot_index < masks.size() && !masks[slot_index][c]) begin
        stray_results++;
        if (first_stray == "")
          first_stray = $sformatf("result word %0d (slot %h, user %0d, carrier %0d) at T + %0d", index,
                                  first_slot + 16'(slot_index), captured_results[index][60:53], c,
                                  cycles_between(origin, captured_result_at[index]));
      end
    end
    foreach (captured_gains[index]) begin
      int slot_index;
      slot_index = int'(8'(captured_gains[index][7:0] - first_slot[7:0]));
      if (slot_index < masks.size() && !masks[slot_index][captured_gains[index][31:29]])
        stray_gains++;
    end
    if (stray_results > 0 || stray_gains > 0)
      fail($sformatf("%s: %0d result and %0d gain words of carriers left out of their slot, the first %s", what,
                     stray_results, stray_gains, first_stray));

    // {slot, user, carrier} order
    for (int index = 1; index < captured_results.size(); index++) begin
      logic [17:0] previous_key;
      logic [17:0] key;
      previous_key = {7'(captured_results[index - 1][6:0] - first_slot[6:0]), captured_results[index - 1][60:53],
                      captured_results[index - 1][63:61]};
      key = {7'(captured_results[index][6:0] - first_slot[6:0]), captured_results[index][60:53],
             captured_results[index][63:61]};
      if (key <= previous_key) begin
        fail($sformatf("%s: result word %0d (slot %h, user %0d, carrier %0d) at T + %0d follows slot %h, user %0d, carrier %0d",
                       what, index, first_slot + 16'(key[17:11]), key[10:3], key[2:0],
                       cycles_between(origin, captured_result_at[index]), first_slot + 16'(previous_key[17:11]),
                       previous_key[10:3], previous_key[2:0]));
        break;
      end
    end

    // whole slots
    missing = "";
    for (int c = 0; c < CARRIERS; c++)
      finalized[c] = finalized_before[c];
    foreach (masks[index]) begin
      logic [15:0] slot;
      int carrier_results [CARRIERS];
      int carrier_gains [CARRIERS];
      string carriers;
      slot = first_slot + 16'(index);
      for (int c = 0; c < CARRIERS; c++) begin
        carrier_results[c] = 0;
        carrier_gains[c] = 0;
      end
      foreach (captured_results[word])
        if (captured_results[word][6:0] == slot[6:0])
          carrier_results[captured_results[word][63:61]]++;
      foreach (captured_gains[word])
        if (captured_gains[word][7:0] == slot[7:0])
          carrier_gains[captured_gains[word][31:29]]++;
      carriers = "";
      for (int c = 0; c < CARRIERS; c++)
        if (masks[index][c] && (carrier_results[c] != users.size() || carrier_gains[c] != users.size()))
          carriers = {carriers, $sformatf(" c%0d %0d/%0d", c, carrier_results[c], carrier_gains[c])};
      if (carriers != "")
        missing = {missing, $sformatf("; slot %h, %0d results and gains expected from each of carriers %b, by carrier%s",
                                      slot, users.size(), masks[index], carriers)};
      for (int c = 0; c < CARRIERS; c++)
        finalized[c] += masks[index][c];
      foreach (users[user])
        for (int c = 0; c < CARRIERS; c++)
          if (masks[index][c]) begin
            results.push_back(stepped_result(slot, users[user], c, finalized[c]));
            gains[c].push_back(stepped_gain_word(slot, users[user], c, finalized[c]));
          end
    end
    if (missing != "") begin
      fail($sformatf("%s%s", what, missing));
      return;
    end
    compare_words(what, results, gains);
  endtask

  // a core reset, the users' own start gains on every carrier, the discarded
  // slot before the first, and capture from a clean start
  task automatic restart_with_gains(int users[$], logic [15:0] slot, int spacing);
    logic [31:0] value;
    int outcome;

    apply_reset(CORE);
    register_access(ALIVE, 1'b0, '0, '0, value, outcome);
    foreach (users[index])
      for (int c = 0; c < CARRIERS; c++)
        write_register(context_address(c, users[index], 2), 32'(start_gain(c, users[index])));
    discard_slot(slot - 16'd1);
    repeat (spacing)
      @(posedge clk);
    #(DRIVE_DELAY);
    captured_results.delete();
    captured_result_at.delete();
    captured_gains.delete();
    captured_gain_at.delete();
    capture_outputs = 1'b1;
  endtask

  task automatic enable_with_late_markers(int late, logic [15:0] slot);
    int done;
    longint marked;
    realtime marked_at;
    longint disabled;
    longint enabled;
    int carrier0_first;
    int carrier0_last;
    logic [15:0] late_slot;
    string what;

    allow_cycles(late + 8 * SLOT_CYCLES);
    restart_with_gains(late_users, slot, SLOT_CYCLES);
    what = $sformatf("slot markers %0d cycles late on carriers 1 to 7", late);

    // the join slot, sent whole with every carrier enabled
    offer_all(late_users, slot);
    wait_results(CARRIERS * late_users.size(), $sformatf("%s, slot %h", what, slot));
    write_register(CARRIER_ENABLE, 32'h01);
    repeat (SLOT_CYCLES)
      @(posedge clk);
    #(DRIVE_DELAY);

    // the late slot, with the markers of carriers 1 to 7 held back
    late_slot = slot + 16'd1;
    done = 0;
    for (int c = 0; c < CARRIERS; c++)
      fork
        automatic int k = c;
        begin
          if (k == 0) begin
            offer_slot(k, late_users, late_slot);
            marked = cycle;
            marked_at = $realtime;
          end else begin
            foreach (late_users[index])
              offer(k, srs_beat(late_users[index]));
            beat_valid[k] = 1'b0;
          end
          done++;
        end
      join_none
    while (done < CARRIERS)
      @(posedge clk);

    // carrier 0's words of the late slot, then every carrier disabled
    wait_results((CARRIERS + 1) * late_users.size(), $sformatf("%s, carrier 0 in slot %h", what, late_slot));
    carrier0_first = cycles_between(marked_at, captured_result_at[CARRIERS * late_users.size()]);
    carrier0_last = cycles_between(marked_at, captured_result_at[$]);
    while (cycle - marked < LATE_DISABLE_START)
      @(posedge clk);
    #(DRIVE_DELAY);
    write_register(CARRIER_ENABLE, 32'h00);
    disabled = cycle - marked;

    // carriers 1 to 7 enabled long before their markers
    while (cycle - marked < LATE_ENABLE_START)
      @(posedge clk);
    #(DRIVE_DELAY);
    write_register(CARRIER_ENABLE, 32'hfe);
    enabled = cycle - marked;

    // the late markers, then two slots on every carrier
    while (cycle - marked < late)
      @(posedge clk);
    #(DRIVE_DELAY);
    done = 0;
    for (int c = 1; c < CARRIERS; c++)
      fork
        automatic int k = c;
        begin
          offer(k, slot_end(late_slot));
          beat_valid[k] = 1'b0;
          done++;
        end
      join_none
    while (done < CARRIERS - 1)
      @(posedge clk);
    repeat (SLOT_CYCLES)
      @(posedge clk);
    #(DRIVE_DELAY);
    offer_all(late_users, late_slot + 16'd1);
    offer_all(late_users, late_slot + 16'd2);
    repeat (500)
      @(posedge clk);
    capture_outputs = 1'b0;

    $display("bench: %s: carrier 0's words of slot %h sent from T + %0d to T + %0d, %s at T + %0d and T + %0d", what,
             late_slot, carrier0_first, carrier0_last, "CARRIER_ENABLE 0x00 and 0xfe acknowledged", disabled, enabled);
    check_masked_slots(what, slot, '{8'hff, 8'h01, 8'hfe, 8'hfe}, late_users, marked_at);
    $display("bench: %s: %0d result and %0d gain words from slots %h to %h", what, captured_results.size(),
             captured_gains.size(), slot, late_slot + 16'd2);
  endtask

  // Carrier 0 alone is enabled for a number of slots after the join, while
  // carriers 1 to 7 send nothing. Every carrier is then disabled for one
  // more slot of carrier 0, and the front end is silent while its slot
  // numbers move on by a number of slots. The enable is written after the
  // silence with no readout under way, so the first slot after it is sent
  // whole on every carrier. Carriers 1 to 7 resume 262 and 272 slots after
  // their last slot. Cycles are counted from the join slot's first beat
  // before the enable, and from the enable's acknowledge (T) after it.
  localparam int LONE_SLOT_CYCLES = 2200;
  int lone_users[$] = '{5, 6};
  int lone_slots[$] = '{10, 70};
  int lone_jumps[$] = '{250, 200};

  task automatic enable_after_lone_carrier(int lone, int silent, logic [15:0] slot);
    int finalized [CARRIERS];
    logic [7:0] masks[$];
    realtime joined_at;
    realtime enabled_at;
    int results_before;
    int gains_before;
    int earlier_results;
    int earlier_gains;
    string first_earlier;
    longint settled;
    logic [15:0] resumed;
    string what;

    allow_cycles(SILENCE_IDLE + ENABLE_SETTLE + (lone + 10) * SLOT_CYCLES);
    restart_with_gains(lone_users, slot, LONE_SLOT_CYCLES);
    what = $sformatf("carrier 0 alone for %0d slots, then CARRIER_ENABLE at 0 for a slot and %0d silent slots", lone, silent);

    // the join slot on every carrier
    joined_at = $realtime;
    offer_all(lone_users, slot, LONE_SLOT_CYCLES);
    masks.push_back(8'hff);
    wait_results(CARRIERS * lone_users.size(), $sformatf("%s, slot %h", what, slot));

    // carrier 0 alone
    write_register(CARRIER_ENABLE, 32'h01);
    for (int index = 1; index <= lone; index++) begin
      longint started;
      started = cycle;
      offer_slot(0, lone_users, slot + 16'(index));
      while (cycle - started < LONE_SLOT_CYCLES)
        @(posedge clk);
      #(DRIVE_DELAY);
      masks.push_back(8'h01);
    end
    wait_results((CARRIERS + lone) * lone_users.size(), $sformatf("%s, carrier 0 to slot %h", what, slot + 16'(lone)));

    // one more slot of carrier 0 with every carrier disabled, then the silence
    write_register(CARRIER_ENABLE, 32'h00);
    offer_slot(0, lone_users, slot + 16'(lone + 1));
    masks.push_back(8'h00);
    repeat (SILENCE_IDLE)
      @(posedge clk);
    check_masked_slots($sformatf("%s, before the enable", what), slot, masks, lone_users, joined_at);
    results_before = captured_results.size();
    gains_before = captured_gains.size();
    captured_results.delete();
    captured_result_at.delete();
    captured_gains.delete();
    captured_gain_at.delete();

    // enable with no readout under way, then slots on every carrier
    #(DRIVE_DELAY);
    write_register(CARRIER_ENABLE, 32'hff);
    enabled_at = $realtime;
    repeat (ENABLE_SETTLE)
      @(posedge clk);
    #(DRIVE_DELAY);
    resumed = slot + 16'(lone + 2 + silent);
    for (int index = 0; index < SLOTS_AFTER_ENABLE; index++)
      offer_all(lone_users, resumed + 16'(index), LONE_SLOT_CYCLES);
    settled = cycle;
    while (captured_results.size() < SLOTS_AFTER_ENABLE * CARRIERS * lone_users.size() && cycle - settled < LONE_SLOT_CYCLES)
      @(posedge clk);
    repeat (300)
      @(posedge clk);
    capture_outputs = 1'b0;

    // no word of a slot before the enable
    earlier_results = 0;
    earlier_gains = 0;
    first_earlier = "";
    foreach (captured_results[index])
      if (7'(captured_results[index][6:0] - resumed[6:0]) >= 7'(SLOTS_AFTER_ENABLE)) begin
        earlier_results++;
        if (first_earlier == "")
          first_earlier = $sformatf("result word %0d (slot field %h, user %0d, carrier %0d) at T + %0d", index,
                                    captured_results[index][6:0], captured_results[index][60:53],
                                    captured_results[index][63:61], cycles_between(enabled_at, captured_result_at[index]));
      end
    foreach (captured_gains[index])
      if (8'(captured_gains[index][7:0] - resumed[7:0]) >= 8'(SLOTS_AFTER_ENABLE))
        earlier_gains++;
    if (earlier_results > 0 || earlier_gains > 0)
      fail($sformatf("%s: %0d result and %0d gain words of slots before the enable, the first %s", what, earlier_results,
                     earlier_gains, first_earlier));

    // finalizings before the enable
    finalized[0] = lone + 1;
    for (int c = 1; c < CARRIERS; c++)
      finalized[c] = 1;
    check_masked_slots($sformatf("%s, after the enable", what), resumed, '{8'hff, 8'hff, 8'hff}, lone_users, enabled_at,
                       finalized);
    $display("bench: %s: %0d result and %0d gain words from slots %h to %h, %0d and %0d from slots %h to %h", what,
             results_before, gains_before, slot, slot + 16'(lone + 1), captured_results.size(), captured_gains.size(), resumed,
             resumed + 16'(SLOTS_AFTER_ENABLE - 1));
  endtask

  task automatic power_up();
    shadow[int'(CARRIER_ENABLE)] = 32'hff;
    shadow[int'(TARGET_POWER)] = TARGET_POWER_RESET;
    shadow[int'(KERNEL_THRESHOLD)] = KERNEL_THRESHOLD_RESET;
    for (int c = 0; c < CARRIERS; c++) begin
      beat_valid[c] = 1'b0;
      beat_data[c] = '0;
      discarding[c] = 1'b1;
    end
    #(0.1);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(8 * REG_PERIOD + 0.37);
    reg_rst_n = 1'b1;
    reg_started = 1'b1;
    #(3 * period);
    rst_n = 1'b1;
    core_started = 1'b1;
  endtask

  // runs
  initial begin
    int seed;
    int steps[$];
    int resets[$];
    string names[$];
    bit stalled;
    bit interleaved_resets;
    bit preloaded [string];
    string name;

    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test=NAME given");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stalled = 1'b0;
    interleaved_resets = 1'b0;

    case (test)
      "workload", "extremes": begin
        steps = '{PASS};
        names = '{test};
      end
      "state_rewrite": begin
        steps = '{PASS, RESET, PASS};
        names = '{test, "", "banks"};
      end
      "corners": begin
        steps = '{PASS, RESET, PASS};
        names = '{test, "", "envelope"};
      end
      "b2b_users": begin
        stall_percent = 10;
        steps = '{PASS};
        names = '{test};
      end
      "empty_disabled": begin
        stall_percent = 10;
        steps = '{PASS, RESET, PASS, RACE};
        names = '{test, "", "recovery", ""};
      end
      "overrun": begin
        stalled = 1'b1;
        steps = '{PASS};
        names = '{test};
      end
      "reset_core": begin
        steps = '{CUT, SWEEP, CUT, PASS, RESET, FLIGHT, MARKER_FLIGHT};
        resets = '{CORE, CORE, CORE, 0, 0, 0, 0};
      end
      "reset_reg": begin
        interleaved_resets = 1'b1;
        steps = '{SWEEP, PASS};
        resets = '{REGISTER, 0};
      end
      "reset_both": begin
        steps = '{CUT, SWEEP, CUT, PASS};
        resets = '{BOTH, BOTH, BOTH, 0};
      end
      "enable": begin
        steps = '{JOIN_ENABLE, MASK_IDLE, MASK_SILENCE, MASK_LATE, MASK_RESUME};
      end
      "regs": begin
        steps = '{MAP, CUT, JOIN, BACKLOG};
        resets = '{0, CORE, CORE, 0};
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase

    void'($value$plusargs("stall=%d", stall_percent));
    power_up();
    allow_cycles(200000);
    foreach (steps[index])
      if (steps[index] inside {PASS, CUT, JOIN, FLIGHT} && !(preloaded.exists(names.size() > index ? names[index] : "resets"))) begin
        logic [31:0] value;
        int outcome;
        name = names.size() > index ? names[index] : "resets";
        preloaded[name] = 1'b1;
        register_access(ALIVE, 1'b0, '0, '0, value, outcome);
        preload(name);
      end
    foreach (steps[index]) begin
      int start [CARRIERS];
      logic [15:0] join_slot;
      string name;
      logic [31:0] value;
      int outcome;

      name = names.size() > index ? names[index] : "resets";
      if (steps[index] == MAP) begin
        allow_cycles(200000);
        register_map();
        continue;
      end
      if (steps[index] == SWEEP) begin
        transfer_sweep(resets[index]);
        continue;
      end
      if (steps[index] == RESET) begin
        apply_reset(CORE);
        continue;
      end
      if (steps[index] == BACKLOG) begin
        allow_cycles(100000);
        foreach (backlog_carriers[k])
          link_backlog(backlog_carriers[k]);
        continue;
      end
      if (steps[index] == MARKER_FLIGHT) begin
        allow_cycles(20000);
        marker_flight_reset();
        continue;
      end
      if (steps[index] == RACE) begin
        allow_cycles(100000);
        disable_race();
        continue;
      end
      if (steps[index] == JOIN_ENABLE) begin
        register_access(ALIVE, 1'b0, '0, '0, value, outcome);
        hold_users('{0, 1, 2, 3, 100, 200});
        enable_during_join(3, 6, 300, 5000, 16'h0e70);
        enable_during_join(6, 1, 300, 2000, 16'h0e78);
        enable_during_join(0, 7, 40, 2000, 16'h0e80);
        continue;
      end
      if (steps[index] == MASK_IDLE) begin
        foreach (idle_lengths[trial])
          enable_after_idle(idle_lengths[trial], 16'h0e90 + 16'(16 * trial));
        continue;
      end
      if (steps[index] == MASK_SILENCE) begin
        register_access(ALIVE, 1'b0, '0, '0, value, outcome);
        hold_users(silent_users);
        foreach (silent_jumps[trial])
          enable_after_silence(silent_jumps[trial], 16'h0f00 + 16'(16 * trial));
        continue;
      end
      if (steps[index] == MASK_LATE) begin
        register_access(ALIVE, 1'b0, '0, '0, value, outcome);
        foreach (late_marker_delays[trial])
          enable_with_late_markers(late_marker_delays[trial], 16'h1100 + 16'(16 * trial));
        continue;
      end
      if (steps[index] == MASK_RESUME) begin
        foreach (lone_slots[trial])
          enable_after_lone_carrier(lone_slots[trial], lone_jumps[trial], 16'h1200 + 16'(512 * trial));
        continue;
      end

      if (name != case_name)
        load_case(name);
      allow_cycles(4 * case_estimate);
      for (int c = 0; c < CARRIERS; c++)
        start[c] = 0;
      join_slot = '0;
      if (steps[index] == JOIN)
        join_lead_in(start, join_slot);
      if (steps[index] == FLIGHT)
        join_slot = third_marker_slot();

      // A checked pass begins with the core alive and REG_STATUS clear,
      // as the expected final reads assume.
      if (steps[index] == PASS) begin
        logic [31:0] value;
        int outcome;
        register_access(ALIVE, 1'b0, '0, '0, value, outcome);
        write_register(REG_STATUS, STATUS_INTERRUPTED | STATUS_REJECTED);
      end
      arm(steps[index] != CUT, steps[index] inside {JOIN, FLIGHT}, join_slot);
      pass_running = 1'b1;
      fork
        begin
          play(start);
          pass_running = 1'b0;
        end
        if (steps[index] == CUT)
          cut_reset(resets[index]);
        if (steps[index] == FLIGHT)
          flight_reset();
        if (stalled)
          stalled_reads();
        if (interleaved_resets)
          register_resets(3);
      join
      if (steps[index] == CUT) begin
        abort_streams = 1'b0;
        first_access(-1);
      end else begin
        close_pass(name, steps[index] inside {JOIN, FLIGHT});
      end
    end

    if (test == "workload") begin
      if (throughput_min < 0)
        fail("no throughput window in the workload");
      else
        $display("FIGURE res_per_kcycle %0d", throughput_min);
    end
    if (latency_count > 0)
      $display("FIGURE writeback_latency_cycles %0d", max_latency);
    foreach (latency_seen[cycles])
      $display("LATENCY cycles=%0d count=%0d", cycles, latency_seen[cycles]);
    $display("bench: %0d accumulator writes and %0d beat latencies checked, worst %0d cycles", writes_checked,
             latency_count, max_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
