module shrimp_upe
  import upe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [7:0]   pilot_valid,
  output logic [7:0]   pilot_ready,
  input  logic [519:0] pilot_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,

  output logic         gain_valid,
  input  logic         gain_ready,
  output logic [31:0]  gain_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // resets

  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic reg_rst_async_n;
  logic reg_rst_sync_n;

  upe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  // a second stage beside the north ports gates the result and gain handshakes, so that the gate
  // does not wait for a reset flop at the south edge; it is reset by the core synchronizer's
  // output, because a copy on rst_n alone would be merged with the core synchronizer
  logic port_rst_async_n;

  upe_reset_sync u_port_reset (
    .clk         (clk),
    .rst_n       (core_rst_async_n),
    .rst_async_n (port_rst_async_n),
    .rst_sync_n  ()
  );

  // rst_n itself also closes the north ports, because a reset taken from a flop output is missed by
  // an edge-driven simulation whose flop starts low; it gates the ports alone and reaches no flop
  logic port_open_n;

  assign port_open_n = port_rst_async_n && rst_n;

  upe_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .rst_async_n (reg_rst_async_n),
    .rst_sync_n  (reg_rst_sync_n)
  );

  // carrier partitions

  logic [CARRIERS-1:0]               ctx_valid;
  logic [CARRIERS-1:0]               ctx_ready;
  logic [CARRIERS*3-1:0]             ctx_tag;
  logic [CARRIERS*32-1:0]            ctx_data;
  logic [CARRIERS-1:0]               cfg_valid;
  logic [CARRIERS-1:0]               cfg_ready;
  logic [CARRIERS-1:0]               cfg_write;
  logic [CARRIERS*CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CARRIERS*32-1:0]            cfg_wdata;
  logic [CARRIERS-1:0]               cfg_rvalid;
  logic [CARRIERS*32-1:0]            cfg_rdata;

  upe_carrier u_carrier0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (pilot_valid[0]),
    .pilot_ready (pilot_ready[0]),
    .pilot_data  (pilot_data[64:0]),
    .ctx_valid   (ctx_valid[0]),
    .ctx_ready   (ctx_ready[0]),
    .ctx_tag     (ctx_tag[2:0]),
    .ctx_data    (ctx_data[31:0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_ready   (cfg_ready[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[11:0]),
    .cfg_wdata   (cfg_wdata[31:0]),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[31:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  upe_carrier u_carrier1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (pilot_valid[1]),
    .pilot_ready (pilot_ready[1]),
    .pilot_data  (pilot_data[129:65]),
    .ctx_valid   (ctx_valid[1]),
    .ctx_ready   (ctx_ready[1]),
    .ctx_tag     (ctx_tag[5:3]),
    .ctx_data    (ctx_data[63:32]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_ready   (cfg_ready[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[23:12]),
    .cfg_wdata   (cfg_wdata[63:32]),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[63:32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  upe_carrier u_carrier2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (pilot_valid[2]),
    .pilot_ready (pilot_ready[2]),
    .pilot_data  (pilot_data[194:130]),
    .ctx_valid   (ctx_valid[2]),
    .ctx_ready   (ctx_ready[2]),
    .ctx_tag     (ctx_tag[8:6]),
    .ctx_data    (ctx_data[95:64]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_ready   (cfg_ready[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[35:24]),
    .cfg_wdata   (cfg_wdata[95:64]),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[95:64]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  upe_carrier u_carrier3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (pilot_valid[3]),
    .pilot_ready (pilot_ready[3]),
    .pilot_data  (pilot_data[259:195]),
    .ctx_valid   (ctx_valid[3]),
    .ctx_ready   (ctx_ready[3]),
    .ctx_tag     (ctx_tag[11:9]),
    .ctx_data    (ctx_data[127:96]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_ready   (cfg_ready[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[47:36]),
    .cfg_wdata   (cfg_wdata[127:96]),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[127:96]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  upe_carrier u_carrier4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (pilot_valid[4]),
    .pilot_ready (pilot_ready[4]),
    .pilot_data  (pilot_data[324:260]),
    .ctx_valid   (ctx_valid[4]),
    .ctx_ready   (ctx_ready[4]),
    .ctx_tag     (ctx_tag[14:12]),
    .ctx_data    (ctx_data[159:128]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_ready   (cfg_ready[4]),
    .cfg_write   (cfg_write[4]),
    .cfg_addr    (cfg_addr[59:48]),
    .cfg_wdata   (cfg_wdata[159:128]),
    .cfg_rvalid  (cfg_rvalid[4]),
    .cfg_rdata   (cfg_rdata[159:128]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  upe_carrier u_carrier5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (pilot_valid[5]),
    .pilot_ready (pilot_ready[5]),
    .pilot_data  (pilot_data[389:325]),
    .ctx_valid   (ctx_valid[5]),
    .ctx_ready   (ctx_ready[5]),
    .ctx_tag     (ctx_tag[17:15]),
    .ctx_data    (ctx_data[191:160]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_ready   (cfg_ready[5]),
    .cfg_write   (cfg_write[5]),
    .cfg_addr    (cfg_addr[71:60]),
    .cfg_wdata   (cfg_wdata[191:160]),
    .cfg_rvalid  (cfg_rvalid[5]),
    .cfg_rdata   (cfg_rdata[191:160]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  upe_carrier u_carrier6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (pilot_valid[6]),
    .pilot_ready (pilot_ready[6]),
    .pilot_data  (pilot_data[454:390]),
    .ctx_valid   (ctx_valid[6]),
    .ctx_ready   (ctx_ready[6]),
    .ctx_tag     (ctx_tag[20:18]),
    .ctx_data    (ctx_data[223:192]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_ready   (cfg_ready[6]),
    .cfg_write   (cfg_write[6]),
    .cfg_addr    (cfg_addr[83:72]),
    .cfg_wdata   (cfg_wdata[223:192]),
    .cfg_rvalid  (cfg_rvalid[6]),
    .cfg_rdata   (cfg_rdata[223:192]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  upe_carrier u_carrier7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (pilot_valid[7]),
    .pilot_ready (pilot_ready[7]),
    .pilot_data  (pilot_data[519:455]),
    .ctx_valid   (ctx_valid[7]),
    .ctx_ready   (ctx_ready[7]),
    .ctx_tag     (ctx_tag[23:21]),
    .ctx_data    (ctx_data[255:224]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_ready   (cfg_ready[7]),
    .cfg_write   (cfg_write[7]),
    .cfg_addr    (cfg_addr[95:84]),
    .cfg_wdata   (cfg_wdata[255:224]),
    .cfg_rvalid  (cfg_rvalid[7]),
    .cfg_rdata   (cfg_rdata[255:224]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // the top's own chains 32 to 35 are stitched on the database
  assign scan_out[35:32] = 4'b0000;

  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[35:32];

  // link slices, no hop over about 200 um; an east-column link gets a corridor slice only where it
  // runs past the keep-out (readout links of rows 2 and 3, configuration links and returns of rows 0 and 1)
  localparam int ROWS = 4;
  localparam int CTX_BITS = 3 + 32;
  localparam int CFG_BITS = 1 + CFG_ADDR_BITS + 32;

  logic [CARRIERS-1:0]               link_valid;
  logic [CARRIERS-1:0]               link_ready;
  logic [CARRIERS*CTX_BITS-1:0]      link_beat;
  logic [CARRIERS-1:0]               regs_cfg_valid;
  logic [CARRIERS-1:0]               regs_cfg_ready;
  logic [CARRIERS-1:0]               regs_cfg_write;
  logic [CARRIERS*CFG_ADDR_BITS-1:0] regs_cfg_addr;
  logic [CARRIERS*32-1:0]            regs_cfg_wdata;
  logic [CARRIERS-1:0]               regs_rvalid;
  logic [CARRIERS*32-1:0]            regs_rdata;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_link
    localparam bit WEST = c < ROWS;
    localparam bit NORTH = c % ROWS < ROWS / 2;
    localparam bit CTX_CORRIDOR = WEST || !NORTH;
    localparam bit CFG_CORRIDOR = WEST || NORTH;

    // readout link, partition to arbiter
    logic                ctx_part_valid;
    logic                ctx_part_ready;
    logic [CTX_BITS-1:0] ctx_part_beat;
    logic                ctx_row_valid;
    logic                ctx_row_ready;
    logic [CTX_BITS-1:0] ctx_row_beat;
    logic                ctx_in_ready;

    upe_link_slice #(
      .WIDTH (CTX_BITS)
    ) u_ctx_part (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (ctx_valid[c]),
      .in_ready   (ctx_in_ready),
      .in_data    ({ctx_tag[c*3 +: 3], ctx_data[c*32 +: 32]}),
      .out_valid  (ctx_part_valid),
      .out_ready  (ctx_part_ready),
      .out_data   (ctx_part_beat)
    );

    assign ctx_ready[c] = ctx_in_ready && core_rst_async_n;

    upe_link_slice #(
      .WIDTH  (CTX_BITS),
      .BYPASS (!WEST)
    ) u_ctx_row (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (ctx_part_valid),
      .in_ready   (ctx_part_ready),
      .in_data    (ctx_part_beat),
      .out_valid  (ctx_row_valid),
      .out_ready  (ctx_row_ready),
      .out_data   (ctx_row_beat)
    );

    upe_link_slice #(
      .WIDTH  (CTX_BITS),
      .BYPASS (!CTX_CORRIDOR)
    ) u_ctx_corr (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (ctx_row_valid),
      .in_ready   (ctx_row_ready),
      .in_data    (ctx_row_beat),
      .out_valid  (link_valid[c]),
      .out_ready  (link_ready[c]),
      .out_data   (link_beat[c*CTX_BITS +: CTX_BITS])
    );

    // configuration link, register port to partition
    logic                cfg_corr_valid;
    logic                cfg_corr_ready;
    logic [CFG_BITS-1:0] cfg_corr_request;
    logic                cfg_row_valid;
    logic                cfg_row_ready;
    logic [CFG_BITS-1:0] cfg_row_request;
    logic                cfg_out_valid;
    logic [CFG_BITS-1:0] cfg_request;

    upe_link_slice #(
      .WIDTH  (CFG_BITS),
      .BYPASS (!CFG_CORRIDOR)
    ) u_cfg_corr (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (regs_cfg_valid[c]),
      .in_ready   (regs_cfg_ready[c]),
      .in_data    ({regs_cfg_write[c], regs_cfg_addr[c*CFG_ADDR_BITS +: CFG_ADDR_BITS], regs_cfg_wdata[c*32 +: 32]}),
      .out_valid  (cfg_corr_valid),
      .out_ready  (cfg_corr_ready),
      .out_data   (cfg_corr_request)
    );

    upe_link_slice #(
      .WIDTH  (CFG_BITS),
      .BYPASS (!WEST)
    ) u_cfg_row (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (cfg_corr_valid),
      .in_ready   (cfg_corr_ready),
      .in_data    (cfg_corr_request),
      .out_valid  (cfg_row_valid),
      .out_ready  (cfg_row_ready),
      .out_data   (cfg_row_request)
    );

    upe_link_slice #(
      .WIDTH (CFG_BITS)
    ) u_cfg_part (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (cfg_row_valid),
      .in_ready   (cfg_row_ready),
      .in_data    (cfg_row_request),
      .out_valid  (cfg_out_valid),
      .out_ready  (cfg_ready[c]),
      .out_data   (cfg_request)
    );

    assign cfg_valid[c] = cfg_out_valid && core_rst_async_n;
    assign cfg_write[c] = cfg_request[CFG_BITS-1];
    assign cfg_addr[c*CFG_ADDR_BITS +: CFG_ADDR_BITS] = cfg_request[32 +: CFG_ADDR_BITS];
    assign cfg_wdata[c*32 +: 32] = cfg_request[31:0];

    // read return, partition to register port; it has no ready, so its slices are plain registers
    logic        ret_part_valid;
    logic [31:0] ret_part_data;
    logic        ret_row_valid;
    logic [31:0] ret_row_data;
    logic        ret_part_ready;
    logic        ret_row_ready;
    logic        ret_corr_ready;

    upe_link_slice #(
      .WIDTH (32),
      .SKID  (1'b0)
    ) u_ret_part (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (cfg_rvalid[c]),
      .in_ready   (ret_part_ready),
      .in_data    (cfg_rdata[c*32 +: 32]),
      .out_valid  (ret_part_valid),
      .out_ready  (1'b1),
      .out_data   (ret_part_data)
    );

    upe_link_slice #(
      .WIDTH  (32),
      .SKID   (1'b0),
      .BYPASS (!WEST)
    ) u_ret_row (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (ret_part_valid),
      .in_ready   (ret_row_ready),
      .in_data    (ret_part_data),
      .out_valid  (ret_row_valid),
      .out_ready  (1'b1),
      .out_data   (ret_row_data)
    );

    upe_link_slice #(
      .WIDTH  (32),
      .SKID   (1'b0),
      .BYPASS (!CFG_CORRIDOR)
    ) u_ret_corr (
      .clk        (clk),
      .rst_sync_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (ret_row_valid),
      .in_ready   (ret_corr_ready),
      .in_data    (ret_row_data),
      .out_valid  (regs_rvalid[c]),
      .out_ready  (1'b1),
      .out_data   (regs_rdata[c*32 +: 32])
    );

    logic unused_ret_ready;

    assign unused_ret_ready = ret_part_ready ^ ret_row_ready ^ ret_corr_ready;
  end

  // register port

  logic [CARRIERS-1:0]  carrier_enable;
  logic [15:0]          target_power;
  logic [15:0]          kernel_threshold;
  logic [31:0]          result_count;
  logic                 wb_valid;
  logic                 wb_ready;
  logic [2:0]           wb_carrier;
  logic [USER_BITS-1:0] wb_user;
  logic [12:0]          wb_word;
  logic                 fin_wb_valid;
  logic                 fin_wb_ready;
  logic [2:0]           fin_wb_carrier;
  logic [USER_BITS-1:0] fin_wb_user;
  logic [12:0]          fin_wb_word;
  logic [CARRIERS-1:0]  enable_copy;

  upe_regs u_regs (
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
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
    .scan_en          (scan_en),
    .carrier_enable   (carrier_enable),
    .target_power     (target_power),
    .kernel_threshold (kernel_threshold),
    .result_count     (result_count),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_carrier       (wb_carrier),
    .wb_user          (wb_user),
    .wb_word          (wb_word),
    .cfg_valid        (regs_cfg_valid),
    .cfg_ready        (regs_cfg_ready),
    .cfg_write        (regs_cfg_write),
    .cfg_addr         (regs_cfg_addr),
    .cfg_wdata        (regs_cfg_wdata),
    .cfg_rvalid       (regs_rvalid),
    .cfg_rdata        (regs_rdata)
  );

  // arbiter, finalizer and reorder buffer

  logic                  joined;
  logic                  joining;
  logic [7:0]            head_slot;
  logic [10:0]           head_index;
  logic [CARRIERS-1:0]   enable_mask;
  logic                  floor_valid;
  logic                  floor_open;
  logic [CARRIERS-1:0]   header_offered;
  logic [CARRIERS*8-1:0] header_slot;
  logic [CARRIERS-1:0]   header_first;
  logic [CARRIERS-1:0]   header_later;
  logic [CARRIERS-1:0]   header_late;
  logic                  claim_valid;
  logic                  settle_valid;
  logic [6:0]            claim_entry;
  logic                  finalizer_idle;
  logic                  beat_valid;
  logic [2:0]            beat_tag;
  logic [31:0]           beat_data;
  logic [2:0]            beat_carrier;
  logic                  result_write;
  logic [6:0]            result_entry;
  logic [63:0]           result_word;
  logic                  gain_word_valid;
  logic                  gain_word_ready;
  logic [31:0]           gain_word;

  upe_arbiter u_arbiter (
    .clk            (clk),
    .rst_sync_n     (core_rst_sync_n),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_beat      (link_beat),
    .joined         (joined),
    .joining        (joining),
    .head_slot      (head_slot),
    .head_index     (head_index),
    .enable_mask    (enable_mask),
    .floor_valid    (floor_valid),
    .floor_open     (floor_open),
    .header_offered (header_offered),
    .header_slot    (header_slot),
    .header_first   (header_first),
    .header_later   (header_later),
    .header_late    (header_late),
    .claim_valid    (claim_valid),
    .settle_valid   (settle_valid),
    .claim_entry    (claim_entry),
    .finalizer_idle (finalizer_idle),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .beat_carrier   (beat_carrier)
  );

  upe_finalizer u_finalizer (
    .clk              (clk),
    .rst_sync_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .target_power     (target_power),
    .kernel_threshold (kernel_threshold),
    .idle             (finalizer_idle),
    .beat_valid       (beat_valid),
    .beat_tag         (beat_tag),
    .beat_data        (beat_data),
    .beat_carrier     (beat_carrier),
    .result_write     (result_write),
    .result_entry     (result_entry),
    .result_word      (result_word),
    .gain_valid       (gain_word_valid),
    .gain_ready       (gain_word_ready),
    .gain_word        (gain_word),
    .wb_valid         (fin_wb_valid),
    .wb_ready         (fin_wb_ready),
    .wb_carrier       (fin_wb_carrier),
    .wb_user          (fin_wb_user),
    .wb_word          (fin_wb_word)
  );

  // The finalizer lies in T_N and the register port in T_S, so the write-back crosses the
  // keep-out in a slice with a skid buffer: no path runs from one to the other in one cycle
  // (Shrimp-UPE specification, Top links).
  upe_link_slice #(
    .WIDTH (3 + USER_BITS + 13),
    .SKID  (1'b1)
  ) u_wb_slice (
    .clk        (clk),
    .rst_sync_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (fin_wb_valid),
    .in_ready   (fin_wb_ready),
    .in_data    ({fin_wb_carrier, fin_wb_user, fin_wb_word}),
    .out_valid  (wb_valid),
    .out_ready  (wb_ready),
    .out_data   ({wb_carrier, wb_user, wb_word})
  );

  // the enables, written in T_S, are registered again beside the reorder buffer in T_N; a write
  // takes effect one cycle later, and a core reset sets both copies
  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      enable_copy <= '1;
    end else begin
      enable_copy <= carrier_enable;
    end
  end

  upe_reorder u_reorder (
    .clk            (clk),
    .rst_async_n    (port_rst_async_n),
    .rst_sync_n     (core_rst_sync_n),
    .port_open_n    (port_open_n),
    .scan_en        (scan_en),
    .carrier_enable (enable_copy),
    .joined         (joined),
    .joining        (joining),
    .head_slot      (head_slot),
    .head_index     (head_index),
    .enable_mask    (enable_mask),
    .floor_valid    (floor_valid),
    .floor_open     (floor_open),
    .header_offered (header_offered),
    .header_slot    (header_slot),
    .header_first   (header_first),
    .header_later   (header_later),
    .header_late    (header_late),
    .claim_valid    (claim_valid),
    .settle_valid   (settle_valid),
    .claim_entry    (claim_entry),
    .write_valid    (result_write),
    .write_entry    (result_entry),
    .write_word     (result_word),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_count   (result_count)
  );

  upe_gain_out u_gain_out (
    .clk         (clk),
    .rst_async_n (port_rst_async_n),
    .rst_sync_n  (core_rst_sync_n),
    .port_open_n (port_open_n),
    .scan_en     (scan_en),
    .in_valid    (gain_word_valid),
    .in_ready    (gain_word_ready),
    .in_word     (gain_word),
    .gain_valid  (gain_valid),
    .gain_ready  (gain_ready),
    .gain_data   (gain_data)
  );

endmodule
