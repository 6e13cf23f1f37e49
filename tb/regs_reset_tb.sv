module regs_reset_tb;

  import upe_pkg::*;
  import upe_bench_pkg::*;

  localparam real PERIOD = 0.909;
  localparam real REG_PERIOD = 5.0;
  localparam real DRIVE_DELAY = 0.05;
  localparam int RESET_CYCLES = 6;
  localparam int ANSWER_CYCLES = 6;
  localparam logic [31:0] ANSWER = 32'h0000_0003;
  localparam int ACK_TIMEOUT = 200;
  localparam int SETTLE_CYCLES = 40;
  localparam int MESSAGES_PER_CASE = 3;

  localparam logic [15:0] CONTEXT_WORD = CONTEXT | 16'(42 << 2) | 16'd3;

  // configuration-link addresses that the two requests reach on carrier 0
  localparam logic [CFG_ADDR_BITS-1:0] STATUS_LINK_ADDRESS = 12'h800;
  localparam logic [CFG_ADDR_BITS-1:0] CONTEXT_LINK_ADDRESS = 12'h32a;

  // order of the two releases of reg_rst_n
  localparam int TOGETHER = 0;
  localparam int REGISTER_LATE = 1;
  localparam int REGISTER_EARLY = 2;

  // sweep
  real rise_before_edge[$] = '{0.4, 1.6, 2.9, 4.3};
  real clk_offsets[$] = '{0.05, 0.16, 0.27, 0.38};

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real clk_offset = 0.05;
  bit clk_rephase = 1'b1;

  // The core clock restarts this far after a reg_clk edge when asked, and
  // its low phase is stretched meanwhile.
  always begin
    if (clk_rephase) begin
      @(posedge reg_clk);
      #(clk_offset);
      clk_rephase = 1'b0;
    end
    clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    #(PERIOD / 2);
  end

  initial begin
    #1.3;
    forever
      #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic crossing_reset_n = 1'b0;
  logic register_reset_n = 1'b0;
  logic core_rst_sync_n;
  logic reg_rst_async_n;
  logic reg_rst_sync_n;

  upe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_async_n (),
    .rst_sync_n  (core_rst_sync_n)
  );

  // The register side's synchronizer has its own copy of reg_rst_n, so that
  // its release can come an edge before or after the crossing's.
  upe_reset_sync u_register_reset (
    .clk         (reg_clk),
    .rst_n       (register_reset_n),
    .rst_async_n (reg_rst_async_n),
    .rst_sync_n  (reg_rst_sync_n)
  );

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [CARRIERS-1:0] carrier_enable;
  logic [15:0] target_power;
  logic [15:0] kernel_threshold;
  logic wb_ready;

  logic [CARRIERS-1:0] cfg_valid;
  logic [CARRIERS-1:0] cfg_ready = '0;
  logic [CARRIERS-1:0] cfg_write;
  logic [CARRIERS*CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CARRIERS*32-1:0] cfg_wdata;
  logic [CARRIERS-1:0] cfg_rvalid = '0;
  logic [CARRIERS*32-1:0] cfg_rdata = '0;

  upe_regs dut (
    .rst_n            (rst_n),
    .reg_rst_n        (crossing_reset_n),
    .reg_clk          (reg_clk),
    .reg_rst_async_n  (reg_rst_async_n),
    .reg_rst_sync_n   (reg_rst_sync_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_sync_n       (core_rst_sync_n),
    .scan_en          (1'b0),
    .carrier_enable   (carrier_enable),
    .target_power     (target_power),
    .kernel_threshold (kernel_threshold),
    .result_count     (32'd0),
    .wb_valid         (1'b0),
    .wb_ready         (wb_ready),
    .wb_carrier       (3'd0),
    .wb_user          (8'd0),
    .wb_word          (13'd0),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata)
  );

  // verdict
  string case_name;
  int case_errors = 0;
  int failed_cases = 0;
  int cases = 0;
  int rejections = 0;

  function automatic void fail(string message);
    case_errors++;
    if (case_errors <= MESSAGES_PER_CASE)
      $display("FAIL %s: %s (at %0.3f ns)", case_name, message, $realtime);
  endfunction

  // Partition stand-in on every link: each request is answered
  // ANSWER_CYCLES clk cycles after it is raised, a read with ANSWER.
  int waited [CARRIERS] = '{default: 0};
  int accesses [CARRIERS] = '{default: 0};
  int reads_answered = 0;
  logic [CFG_ADDR_BITS-1:0] last_address;
  logic [31:0] last_wdata;
  logic last_write;

  always @(posedge clk)
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_ready[c] <= 1'b0;
      cfg_rvalid[c] <= 1'b0;
      if (cfg_valid[c] && cfg_ready[c]) begin
        accesses[c]++;
        last_address = cfg_addr[c*CFG_ADDR_BITS +: CFG_ADDR_BITS];
        last_wdata = cfg_wdata[c*32 +: 32];
        last_write = cfg_write[c];
        if (!cfg_write[c])
          reads_answered++;
      end
      if (cfg_valid[c] && !cfg_ready[c]) begin
        if (waited[c] == ANSWER_CYCLES - 1) begin
          cfg_ready[c] <= 1'b1;
          cfg_rvalid[c] <= !cfg_write[c];
          cfg_rdata[c*32 +: 32] <= ANSWER;
          waited[c] <= 0;
        end else begin
          waited[c] <= waited[c] + 1;
        end
      end
    end

  function automatic int all_accesses();
    int total;
    total = 0;
    foreach (accesses[c])
      total += accesses[c];
    return total;
  endfunction

  // handshake rules at the port
  logic ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && !reg_req)
      fail("reg_ack without a request");
    if (reg_ack === 1'b1 && ack_before)
      fail("reg_ack high for more than one reg_clk cycle");
    if (reg_ack === 1'b1 && !reg_rst_n)
      fail("reg_ack while reg_rst_n is low");
    ack_before <= reg_ack === 1'b1;
  end

  // One request, raised now and held until reg_ack. It returns the reads
  // that the stand-in had answered one reg_clk edge before the acknowledge,
  // since an answer needs at least that edge to cross to the register side.
  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                        output bit acked, output int answered);
    int answered_before;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    acked = 1'b0;
    value = '0;
    answered = 0;
    answered_before = reads_answered;
    for (int count = 0; count < ACK_TIMEOUT && !acked; count++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        value = reg_rdata;
        answered = answered_before;
      end
      answered_before = reads_answered;
    end
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    if (!acked)
      fail($sformatf("%s of 0x%h got no reg_ack in %0d reg_clk cycles", access_name(write), address, ACK_TIMEOUT));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    bit acked;
    int answered;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    access(1'b0, address, '0, value, acked, answered);
    if (acked && value !== expected)
      fail($sformatf("%s: 0x%h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES)
      @(posedge reg_clk);
  endtask

  function automatic string access_name(bit write);
    if (write)
      return "a write";
    return "a read";
  endfunction

  function automatic string order_name(int order);
    case (order)
      TOGETHER: return "both releases at one edge";
      REGISTER_LATE: return "register side one edge after the crossing";
      default: return "register side one edge before the crossing";
    endcase
  endfunction

  // The case: a read of TARGET_POWER leaves its data in the register side,
  // then reg_rst_n is pulsed and a CARRIER_STATUS 0 read or a context write
  // of carrier 0 is raised in the first cycle after the rise.
  task automatic reset_case(bit write, int order, real before_edge, real offset);
    logic [31:0] value;
    bit acked;
    int answered;
    int accesses_before;
    int reads_before;
    bit rejected;
    logic [15:0] address;
    logic [CFG_ADDR_BITS-1:0] link_address;
    logic [31:0] data;
    string kind;

    kind = "status read";
    if (write)
      kind = "context write";
    case_name = $sformatf("%s, %s, rise %0.1f ns before a reg_clk edge, clk %0.2f ns after reg_clk",
                          kind, order_name(order), before_edge, offset);
    case_errors = 0;
    cases++;
    address = write ? CONTEXT_WORD : CARRIER_STATUS;
    link_address = write ? CONTEXT_LINK_ADDRESS : STATUS_LINK_ADDRESS;
    data = write ? 32'h4d00_0000 | 32'(cases) : '0;

    clk_offset = offset;
    clk_rephase = 1'b1;
    while (clk_rephase)
      @(posedge reg_clk);
    settle();

    expect_read(TARGET_POWER, TARGET_POWER_RESET, "read before the reset");
    settle();
    accesses_before = all_accesses();
    reads_before = reads_answered;

    // reset, released before_edge ahead of a reg_clk edge
    @(posedge reg_clk);
    #(1.0);
    reg_rst_n = 1'b0;
    crossing_reset_n = 1'b0;
    register_reset_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge reg_clk);
    #(REG_PERIOD - before_edge);
    reg_rst_n = 1'b1;
    case (order)
      TOGETHER: begin
        crossing_reset_n = 1'b1;
        register_reset_n = 1'b1;
      end
      REGISTER_LATE: begin
        crossing_reset_n = 1'b1;
        fork
          #(REG_PERIOD) register_reset_n = 1'b1;
        join_none
      end
      default: begin
        register_reset_n = 1'b1;
        fork
          #(REG_PERIOD) crossing_reset_n = 1'b1;
        join_none
      end
    endcase

    // the request, in the first cycle after the rise
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    access(write, address, data, value, acked, answered);
    if (!acked)
      return;
    rejected = value === ERROR_WORD;

    if (rejected) begin
      rejections++;
      // only a crossing that leaves reset after the register side may reject it
      if (order != REGISTER_EARLY)
        fail("the request was rejected although the crossing left reset no later than the register side");
      if (all_accesses() != accesses_before)
        fail($sformatf("the rejected request made %0d core accesses", all_accesses() - accesses_before));
      expect_read(REG_STATUS, STATUS_ALIVE | STATUS_REJECTED, "REG_STATUS after the rejection");
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      access(1'b1, REG_STATUS, STATUS_REJECTED, value, acked, answered);
      settle();
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      access(write, address, data, value, acked, answered);
      if (!acked)
        return;
    end

    // the request, served once
    if (write && value !== 32'h0)
      fail($sformatf("the write was acknowledged with reg_rdata %h", value));
    if (!write && value !== ANSWER)
      fail($sformatf("CARRIER_STATUS 0 reads %h, the partition answered %h", value, ANSWER));
    if (!write && answered != reads_before + 1)
      fail($sformatf("the read was acknowledged after %0d partition answers, expected 1", answered - reads_before));
    settle();
    if (all_accesses() != accesses_before + 1)
      fail($sformatf("%0d core accesses for one request", all_accesses() - accesses_before));
    else if (accesses[0] != 0 && (last_address !== link_address || last_write !== write || write && last_wdata !== data))
      fail($sformatf("the partition saw %s of %h (%h), expected %s of %h", access_name(last_write), last_address,
                     last_wdata, access_name(write), link_address));
    expect_read(REG_STATUS, STATUS_ALIVE, "REG_STATUS after the request");

    // the next two requests see no trace of it
    accesses_before = all_accesses();
    expect_read(TARGET_POWER, TARGET_POWER_RESET, "the next read");
    expect_read(CARRIER_STATUS, ANSWER, "the read after it");
    settle();
    if (all_accesses() != accesses_before + 1)
      fail($sformatf("%0d core accesses for the read after it", all_accesses() - accesses_before));

  endtask

  initial begin
    // power-up
    #(3 * REG_PERIOD + 0.7);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    crossing_reset_n = 1'b1;
    register_reset_n = 1'b1;
    repeat (20)
      @(posedge reg_clk);

    foreach (clk_offsets[offset])
      foreach (rise_before_edge[phase])
        for (int order = TOGETHER; order <= REGISTER_EARLY; order++)
          for (int write = 0; write < 2; write++) begin
            reset_case(write[0], order, rise_before_edge[phase], clk_offsets[offset]);
            if (case_errors > 0)
              failed_cases++;
          end

    $display("regs reset: %0d cases, %0d first requests rejected and then served, %0d failed", cases, rejections,
             failed_cases);
    if (failed_cases > 0)
      $fatal(1, "BENCH FAIL: %0d of %0d register-port reset cases failed", failed_cases, cases);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $fatal(1, "BENCH FAIL: watchdog after %0.0f ns", $realtime);
  end

endmodule
