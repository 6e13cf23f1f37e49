package upe_bench_pkg;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] CARRIER_ENABLE = 16'h0010;
  localparam logic [15:0] TARGET_POWER = 16'h0011;
  localparam logic [15:0] KERNEL_THRESHOLD = 16'h0012;
  localparam logic [15:0] RESULT_COUNT = 16'h0013;
  localparam logic [15:0] CARRIER_STATUS = 16'h0020;
  localparam logic [15:0] CARRIER_LAST_SLOT = 16'h0028;
  localparam logic [15:0] CARRIER_SYMBOLS = 16'h0030;
  localparam logic [15:0] CONTEXT = 16'h2000;
  localparam logic [15:0] UNMAPPED = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h5550_0108;
  localparam logic [31:0] ERROR_WORD = 32'hffff_ffff;
  localparam logic [31:0] TARGET_POWER_RESET = 32'h0000_2800;
  localparam logic [31:0] KERNEL_THRESHOLD_RESET = 32'h0000_1000;
  localparam logic [31:0] WORD2_FIELDS = 32'h0000_1fff;
  localparam logic [31:0] STATUS_INTERRUPTED = 32'h1;
  localparam logic [31:0] STATUS_REJECTED = 32'h2;
  localparam logic [31:0] STATUS_ALIVE = 32'h4;

  // macro kinds
  localparam int ACC_A = 0;
  localparam int ACC_B = 1;
  localparam int CFG = 2;
  localparam int OTHER = 3;

  typedef struct {
    string where;
    int carrier;
    int kind;
    bit high;
  } macro_t;

  typedef struct {
    int macro;
    bit write;
    int address;
    logic [63:0] data;
    realtime at;
  } access_t;

  macro_t macros[$];
  access_t accesses[$];

  function automatic int find(string text, string word, int from = 0);
    for (int index = from; index + word.len() <= text.len(); index++)
      if (text.substr(index, index + word.len() - 1) == word)
        return index;
    return -1;
  endfunction

  function automatic int find_last(string text, string word);
    for (int index = text.len() - word.len(); index >= 0; index--)
      if (text.substr(index, index + word.len() - 1) == word)
        return index;
    return -1;
  endfunction

  // The instance path is parsed loosely because a flattened netlist joins the
  // hierarchy into one escaped name (u_acc_a.u_lo, u_acc_a/u_lo and so on).
  function automatic int enrol(string where);
    macro_t macro;
    int at;
    int low;
    int high;

    macro.where = where;
    macro.carrier = -1;
    at = find(where, "carrier");
    if (at >= 0 && at + 7 < where.len() && where.getc(at + 7) inside {["0" : "7"]})
      macro.carrier = where.getc(at + 7) - "0";

    if (find(where, "acc_a") >= 0)
      macro.kind = ACC_A;
    else if (find(where, "acc_b") >= 0)
      macro.kind = ACC_B;
    else if (find(where, "cfg") >= 0)
      macro.kind = CFG;
    else
      macro.kind = OTHER;

    low = find_last(where, "lo");
    high = find_last(where, "hi");
    macro.high = high > low;

    macros.push_back(macro);
    return macros.size() - 1;
  endfunction

  function automatic void publish(int macro, bit write, int address, logic [63:0] data);
    access_t access;
    access.macro = macro;
    access.write = write;
    access.address = address;
    access.data = data;
    access.at = $realtime;
    accesses.push_back(access);
  endfunction

endpackage
