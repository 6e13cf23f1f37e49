module upe_regs
  import upe_pkg::*;
(
  input  logic                              rst_n,
  input  logic                              reg_rst_n,

  input  logic                              reg_clk,
  input  logic                              reg_rst_async_n,
  input  logic                              reg_rst_sync_n,
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [15:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,

  input  logic                              clk,
  input  logic                              rst_sync_n,
  input  logic                              scan_en,

  output logic [CARRIERS-1:0]               carrier_enable,
  output logic [15:0]                       target_power,
  output logic [15:0]                       kernel_threshold,
  input  logic [31:0]                       result_count,

  input  logic                              wb_valid,
  output logic                              wb_ready,
  input  logic [2:0]                        wb_carrier,
  input  logic [USER_BITS-1:0]              wb_user,
  input  logic [12:0]                       wb_word,

  output logic [CARRIERS-1:0]               cfg_valid,
  input  logic [CARRIERS-1:0]               cfg_ready,
  output logic [CARRIERS-1:0]               cfg_write,
  output logic [CARRIERS*CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [CARRIERS*32-1:0]            cfg_wdata,
  input  logic [CARRIERS-1:0]               cfg_rvalid,
  input  logic [CARRIERS*32-1:0]            cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5550_0108;
  localparam logic [31:0] ERROR_VALUE = 32'hFFFF_FFFF;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_REG_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CARRIER_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_TARGET_POWER = 16'h0011;
  localparam logic [15:0] ADDR_KERNEL_THRESHOLD = 16'h0012;
  localparam logic [15:0] ADDR_RESULT_COUNT = 16'h0013;
  localparam int CORE_ADDR_BITS = 14;

  // crossing resets

  // both halves are reset while either reset input is low, and the core half
  // is released only after the register half, which has then cleared its
  // request toggle even after a core reset of the minimum length
  logic crossing_rst_n;
  logic reg_crossing_async_n;
  logic reg_crossing_sync_n;
  logic core_crossing_rst_n;
  logic core_crossing_sync_n;

  assign crossing_rst_n = rst_n && reg_rst_n;
  assign core_crossing_rst_n = crossing_rst_n && reg_crossing_async_n;

  upe_reset_sync u_reg_crossing_reset (
    .clk         (reg_clk),
    .rst_n       (crossing_rst_n),
    .rst_async_n (reg_crossing_async_n),
    .rst_sync_n  (reg_crossing_sync_n)
  );

  upe_reset_sync u_core_crossing_reset (
    .clk         (clk),
    .rst_n       (core_crossing_rst_n),
    .rst_async_n (),
    .rst_sync_n  (core_crossing_sync_n)
  );

  // register-port side

  logic        pending;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        req_toggle;
  logic        held_write;
  logic [CORE_ADDR_BITS-1:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_seen;
  logic        status_interrupted;
  logic        status_rejected;
  logic        port_start;
  logic        addr_is_core;
  logic        issue;
  logic        answered;
  logic        interrupted;
  logic [31:0] local_rdata;
  logic [31:0] core_rdata;

  // core registers, partition registers (status, last slot, symbols) and contexts; bits 15:14 of
  // every core address are 0, so the crossing holds only bits 13:0
  assign addr_is_core = (reg_addr[15:2] == 14'h0004) || (reg_addr[15:4] == 12'h002) || (reg_addr[15:3] == 13'h0006)
                     || (reg_addr[15:13] == 3'b001);
  assign port_start = reg_req && !pending && !port_ack;
  // the register side and the crossing leave reset up to an edge apart in either order, and a request
  // issued while pending is still held clear would be issued again at the next edge
  assign issue = port_start && addr_is_core && reg_crossing_sync_n && reg_rst_sync_n;
  assign interrupted = pending && !reg_crossing_sync_n;
  assign answered = pending && reg_crossing_sync_n && ack_seen == req_toggle;

  always_comb begin
    local_rdata = 32'h0;
    if (reg_write) begin
      local_rdata = 32'h0;
    end else if (reg_addr == ADDR_ID) begin
      local_rdata = ID_VALUE;
    end else if (reg_addr == ADDR_REG_STATUS) begin
      local_rdata = {29'h0, reg_crossing_sync_n, status_rejected, status_interrupted};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      pending <= 1'b0;
      port_ack <= 1'b0;
      status_interrupted <= 1'b0;
      status_rejected <= 1'b0;
    end else begin
      port_ack <= 1'b0;
      if (interrupted) begin
        pending <= 1'b0;
        port_ack <= 1'b1;
        status_interrupted <= 1'b1;
      end else if (answered) begin
        pending <= 1'b0;
        port_ack <= 1'b1;
      end
      if (issue) begin
        pending <= 1'b1;
      end else if (port_start && addr_is_core) begin
        port_ack <= 1'b1;
        status_rejected <= 1'b1;
      end else if (port_start) begin
        port_ack <= 1'b1;
        if (reg_write && reg_addr == ADDR_REG_STATUS) begin
          status_interrupted <= status_interrupted && !reg_wdata[0];
          status_rejected <= status_rejected && !reg_wdata[1];
        end
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (interrupted) begin
      port_rdata <= ERROR_VALUE;
    end else if (answered) begin
      port_rdata <= held_write ? 32'h0 : core_rdata;
    end else if (port_start && !issue) begin
      port_rdata <= addr_is_core ? ERROR_VALUE : local_rdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_crossing_sync_n) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (issue) begin
      held_write <= reg_write;
      held_addr <= reg_addr[CORE_ADDR_BITS-1:0];
      held_wdata <= reg_wdata;
    end
  end

  assign reg_ack = port_ack && reg_rst_async_n;
  assign reg_rdata = port_rdata;

  // crossing

  logic req_seen;
  logic ack_toggle;

  upe_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_seen)
  );

  upe_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // core side

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_READ
  } core_state_t;

  core_state_t core_state;
  logic        req_phase;
  logic        cmd_write;
  logic [CORE_ADDR_BITS-1:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_is_local;
  logic [31:0] cmd_local_rdata;
  logic [2:0]  cmd_carrier;
  logic [CFG_ADDR_BITS-1:0] cmd_cfg_addr;
  logic        take;
  logic        local_done;
  logic        post;
  logic        read_return;

  logic [CARRIERS-1:0]      post_valid;
  logic                     post_write;
  logic [CFG_ADDR_BITS-1:0] post_addr;
  logic [31:0]              post_wdata;
  logic                     read_outstanding;
  logic [CARRIERS-1:0]      read_select;
  logic [31:0]              read_data;
  logic [31:0]              return_data;

  assign take = core_state == CORE_IDLE && req_seen != req_phase;
  assign cmd_is_local = cmd_addr[13:2] == 12'h004;

  // a write is acknowledged once it is queued, because the configuration link
  // keeps the order, and a read waits for an empty queue and no other read
  assign local_done = core_state == CORE_DECODE && cmd_is_local;
  assign post = core_state == CORE_DECODE && !cmd_is_local && post_valid == '0
             && (cmd_write || !read_outstanding) && core_crossing_sync_n;
  // the read returns are selected by the partition that holds the read and registered before use,
  // so the return's data counts in the cycle after it arrives
  always_comb begin
    read_data = 32'h0;
    for (int c = 0; c < CARRIERS; c++) begin
      read_data = read_data | (cfg_rdata[c*32 +: 32] & {32{read_select[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_return <= 1'b0;
    end else begin
      read_return <= |cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= read_data;
  end

  always_comb begin
    cmd_local_rdata = 32'h0;
    case (cmd_addr)
      ADDR_CARRIER_ENABLE[CORE_ADDR_BITS-1:0]: cmd_local_rdata = {24'h0, carrier_enable};
      ADDR_TARGET_POWER[CORE_ADDR_BITS-1:0]: cmd_local_rdata = {16'h0, target_power};
      ADDR_KERNEL_THRESHOLD[CORE_ADDR_BITS-1:0]: cmd_local_rdata = {16'h0, kernel_threshold};
      ADDR_RESULT_COUNT[CORE_ADDR_BITS-1:0]: cmd_local_rdata = result_count;
      default: cmd_local_rdata = 32'h0;
    endcase
  end

  // context space or partition register space; address bits 4:3 give the partition register
  // (0x0020 status, 0x0028 last slot, 0x0030 symbols)
  assign cmd_carrier = cmd_addr[13] ? cmd_addr[12:10] : cmd_addr[2:0];
  assign cmd_cfg_addr = cmd_addr[13] ? {1'b0, 1'b0, cmd_addr[1:0], cmd_addr[9:2]} : {1'b1, 9'h0, cmd_addr[4:3]};

  always_ff @(posedge clk) begin
    if (!core_crossing_sync_n) begin
      core_state <= CORE_IDLE;
      req_phase <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            req_phase <= req_seen;
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (local_done || (post && cmd_write)) begin
            ack_toggle <= req_phase;
            core_state <= CORE_IDLE;
          end else if (post) begin
            core_state <= CORE_READ;
          end
        end
        default: begin
          if (read_return) begin
            ack_toggle <= req_phase;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // the fields stay still from the toggle's flip until the acknowledge returns
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= held_write;
      cmd_addr <= held_addr;
      cmd_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (local_done && !cmd_write) begin
      core_rdata <= cmd_local_rdata;
    end else if (core_state == CORE_READ && read_return) begin
      core_rdata <= return_data;
    end
  end

  // core registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      carrier_enable <= 8'hFF;
      target_power <= 16'h2800;
      kernel_threshold <= 16'h1000;
    end else if (local_done && cmd_write && core_crossing_sync_n) begin
      if (cmd_addr == ADDR_CARRIER_ENABLE[CORE_ADDR_BITS-1:0]) begin
        carrier_enable <= cmd_wdata[7:0];
      end
      if (cmd_addr == ADDR_TARGET_POWER[CORE_ADDR_BITS-1:0]) begin
        target_power <= cmd_wdata[15:0];
      end
      if (cmd_addr == ADDR_KERNEL_THRESHOLD[CORE_ADDR_BITS-1:0]) begin
        kernel_threshold <= cmd_wdata[15:0];
      end
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_outstanding <= 1'b0;
    end else begin
      if (post && !cmd_write) begin
        read_outstanding <= 1'b1;
      end else if (read_return) begin
        read_outstanding <= 1'b0;
      end
    end
  end

  // posted access queue, one entry; its valid flag is held at the link of its partition, so that
  // the link takes it without a path back across the die
  always_ff @(posedge clk) begin
    if (post) begin
      post_write <= cmd_write;
      post_addr <= cmd_cfg_addr;
      post_wdata <= cmd_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (post && !cmd_write) begin
      read_select <= CARRIERS'(1) << cmd_carrier;
    end
  end

  // configuration links

  logic [CARRIERS-1:0] link_valid;
  logic [CARRIERS-1:0] link_load;
  logic [CARRIERS-1:0] link_take_post;
  logic [CARRIERS-1:0] link_done;
  logic [CARRIERS-1:0] prefer_post;
  logic [CARRIERS-1:0] wb_pending;

  // the write-back slice offers one record at a time; it waits while its link's holding
  // registers are still full
  assign wb_ready = !wb_pending[wb_carrier];
  assign link_done = link_valid & cfg_ready;
  assign cfg_valid = link_valid;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_link
    logic                     post_wants;
    logic [USER_BITS-1:0]     wb_user_held;
    logic [12:0]              wb_word_held;
    logic                     link_clk;
    logic                     write_q;
    logic [CFG_ADDR_BITS-1:0] addr_q;
    logic [31:0]              wdata_q;

    // a finalizer write-back and the queue take turns on a busy link
    assign post_wants = post_valid[c];
    assign link_take_post[c] = !link_valid[c] && post_wants && (!wb_pending[c] || prefer_post[c]);
    assign link_load[c] = !link_valid[c] && (post_wants || wb_pending[c]);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        post_valid[c] <= 1'b0;
      end else if (post && cmd_carrier == c) begin
        post_valid[c] <= 1'b1;
      end else if (link_take_post[c]) begin
        post_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        link_valid[c] <= 1'b0;
        prefer_post[c] <= 1'b0;
        wb_pending[c] <= 1'b0;
      end else begin
        if (link_load[c]) begin
          link_valid[c] <= 1'b1;
          prefer_post[c] <= !link_take_post[c];
        end else if (link_done[c]) begin
          link_valid[c] <= 1'b0;
        end
        if (wb_valid && wb_carrier == c && !wb_pending[c]) begin
          wb_pending[c] <= 1'b1;
        end else if (link_load[c] && !link_take_post[c]) begin
          wb_pending[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (wb_valid && wb_carrier == c && !wb_pending[c]) begin
        wb_user_held <= wb_user;
        wb_word_held <= wb_word;
      end
    end

    upe_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_load[c] || !rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (link_take_post[c]) begin
        write_q <= post_write;
        addr_q <= post_addr;
        wdata_q <= post_wdata;
      end else begin
        write_q <= 1'b1;
        addr_q <= {1'b0, 1'b1, 2'd2, wb_user_held};
        wdata_q <= {19'h0, wb_word_held};
      end
    end

    assign cfg_write[c] = write_q;
    assign cfg_addr[c*CFG_ADDR_BITS +: CFG_ADDR_BITS] = addr_q;
    assign cfg_wdata[c*32 +: 32] = wdata_q;
  end

  // rst_sync_n is itself unknown before the first reset, so the checks wait for one
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      checking <= 1'b1;
    end
  end

  // read data only ever answers the one queued read
  always @(posedge clk) begin
    if (checking && rst_sync_n && |cfg_rvalid) begin
      assert (read_outstanding && cfg_rvalid == read_select)
        else $error("upe_regs: configuration read data without a read in flight");
    end
  end

endmodule
