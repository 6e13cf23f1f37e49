module upe_reorder
  import upe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_async_n,
  input  logic                  rst_sync_n,
  input  logic                  port_open_n,
  input  logic                  scan_en,
  input  logic [CARRIERS-1:0]   carrier_enable,

  output logic                  joined,
  output logic                  joining,
  output logic [7:0]            head_slot,
  output logic [10:0]           head_index,
  output logic [CARRIERS-1:0]   enable_mask,
  output logic                  floor_valid,
  output logic                  floor_open,
  input  logic [CARRIERS-1:0]   header_offered,
  input  logic [CARRIERS*8-1:0] header_slot,
  input  logic [CARRIERS-1:0]   header_first,
  input  logic [CARRIERS-1:0]   header_later,
  input  logic [CARRIERS-1:0]   header_late,

  input  logic                  claim_valid,
  input  logic                  settle_valid,
  input  logic [6:0]            claim_entry,
  input  logic                  write_valid,
  input  logic [6:0]            write_entry,
  input  logic [63:0]           write_word,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [63:0]           result_data,
  output logic [31:0]           result_count
);

  // a < b as a tree of bit compares, which keeps the slot test off a carry chain
  function automatic logic below(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] less;
    logic [7:0] same;
    for (int i = 0; i < 8; i++) begin
      less[i] = i < 7 ? !a[i] && b[i] : 1'b0;
      same[i] = i < 7 ? a[i] == b[i] : 1'b1;
    end
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 0; i + span < 8; i = i + 2 * span) begin
        less[i] = less[i + span] || (same[i + span] && less[i]);
        same[i] = same[i + span] && same[i];
      end
    end
    return less[0];
  endfunction

  // join after reset or after a slot boundary with no carrier enabled: wait for a header on every
  // enabled carrier, then start at the latest slot that each of them can still send whole. A carrier
  // whose header is late counts from the floor; steps 0 to 7 take a carrier's slot, each is adjusted
  // in the next cycle and compared in the one after
  logic       scanning;
  logic [3:0] scan_step;
  logic       scan_adjust;
  logic       scan_adjust_final;
  logic       scan_compare;
  logic       scan_final;
  logic [7:0] scan_slot;
  logic       scan_first;
  logic       scan_enabled;
  logic [7:0] scan_start;
  logic       scan_counted;
  logic       scan_have;
  logic [7:0] scan_latest;
  logic       scan_before;
  logic       scan_later;
  logic [7:0] scan_next;
  logic       scan_behind;

  assign scan_behind = floor_valid && header_late[scan_step[2:0]];

  always_ff @(posedge clk) begin
    scan_slot <= scan_behind ? head_slot : header_slot[scan_step[2:0]*8 +: 8];
    scan_first <= scan_behind || header_first[scan_step[2:0]];
    scan_enabled <= enable_mask[scan_step[2:0]];
  end

  // a header past user 0 follows drained or sent records of its slot, so the carrier joins a slot later
  always_ff @(posedge clk) begin
    scan_start <= scan_first ? scan_slot : scan_slot + 8'd1;
    scan_counted <= scan_enabled;
  end

  // modulo 256 within half the range, as on the links
  assign scan_before = scan_start[7] ^ scan_latest[7] ^ below(scan_start[6:0], scan_latest[6:0]);
  assign scan_later = scan_start != scan_latest && !scan_before;
  assign scan_next = (scan_counted && (!scan_have || scan_later)) ? scan_start : scan_latest;

  assign joining = scanning || scan_adjust || scan_compare;

  // Before the join the head slot holds the floor, the slot after the last slot that records were
  // taken from. The arbiter drains by a mask up to three cycles old, so the join starts only once the
  // mask has stood for five cycles, when no header that the scan reads can still be drained under an
  // older mask.
  localparam int MASK_SETTLE = 4;

  logic [2:0] mask_steady;

  // last slot that records were taken from, and the cycles since; a late header of it or of the slot
  // before it arrives within 131,072 cycles under the marker rules
  localparam int FLOOR_WINDOW_BITS = 17;

  logic                       taken;
  logic                       taken_valid;
  logic [7:0]                 taken_slot;
  logic [7:0]                 floor_next;
  logic [FLOOR_WINDOW_BITS:0] taken_age;

  assign taken = claim_valid || settle_valid;
  assign floor_next = (taken ? head_slot : taken_slot) + 8'd1;
  assign floor_open = floor_valid && !taken_age[FLOOR_WINDOW_BITS];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      taken_valid <= 1'b0;
      taken_age <= (FLOOR_WINDOW_BITS + 1)'(1) << FLOOR_WINDOW_BITS;
    end else if (taken) begin
      taken_valid <= 1'b1;
      taken_age <= '0;
    end else if (!taken_age[FLOOR_WINDOW_BITS]) begin
      taken_age <= taken_age + (FLOOR_WINDOW_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      taken_slot <= head_slot;
    end
  end

  // head of the window
  logic [WINDOW-1:0] claimed;
  logic [WINDOW-1:0] settled;
  logic [WINDOW-1:0] filled;
  logic [6:0]        head_entry;
  logic [6:0]        next_entry;
  logic [6:0]        head_next;
  logic [2:0]        head_carrier;
  logic              head_claimed;
  logic              head_settled;
  logic              head_filled;
  logic              output_free;
  logic              head_granting;
  logic              head_skip;
  logic              advance;
  logic              emit;
  logic              read_issue;
  logic              read_return;
  logic              out_valid;
  logic              result_fire;
  logic              result_taken;
  logic [6:0]        read_entry;
  logic              count_low_full;

  assign head_entry = head_index[6:0];
  assign next_entry = head_next;
  assign head_carrier = head_index[2:0];
  assign output_free = !read_issue && !read_return && !out_valid;

  // the later flags are taken into a register beside the head logic; a flag of an older head still
  // holds for the position that the head then stands on, as long as the head is within seven
  // positions of it
  logic [CARRIERS-1:0] later_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      later_seen <= '0;
    end else begin
      later_seen <= header_later;
    end
  end

  // the arbiter claims from a copy of the mask that is up to three cycles old, so a bit cleared
  // within the slot lets the head skip only once it has been clear for two cycles; the claim that
  // the third cycle can still bring is caught as a grant in that cycle
  logic [CARRIERS-1:0] mask_before;
  logic [CARRIERS-1:0] mask_aged;
  logic                head_carrier_off;

  always_ff @(posedge clk) begin
    mask_before <= enable_mask;
    mask_aged <= mask_before;
  end

  assign head_carrier_off = !enable_mask[head_carrier] && !mask_aged[head_carrier];

  // a position nobody claimed is skipped once its carrier is off or has moved past it; a grant made in
  // the last cycle has already taken the header but not yet set its flag
  assign head_granting = (claim_valid || settle_valid) && claim_entry == head_entry;
  assign head_skip = !head_claimed && !head_settled && !head_granting && (head_carrier_off || later_seen[head_carrier]);
  assign advance = joined && ((head_settled && (!head_filled || output_free)) || head_skip);
  assign emit = advance && head_settled && head_filled;

  // flags of the head entry, kept in registers for the entry that is the head in the next cycle
  logic claimed_at_head;
  logic settled_at_head;
  logic filled_at_head;
  logic claimed_at_next;
  logic settled_at_next;
  logic filled_at_next;

  assign claimed_at_head = claimed[head_entry] || (claim_valid && claim_entry == head_entry);
  assign settled_at_head = settled[head_entry] || (settle_valid && claim_entry == head_entry) || (write_valid && write_entry == head_entry);
  assign filled_at_head = filled[head_entry] || (write_valid && write_entry == head_entry);
  assign claimed_at_next = claimed[next_entry] || (claim_valid && claim_entry == next_entry);
  assign settled_at_next = settled[next_entry] || (settle_valid && claim_entry == next_entry) || (write_valid && write_entry == next_entry);
  assign filled_at_next = filled[next_entry] || (write_valid && write_entry == next_entry);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_claimed <= 1'b0;
      head_settled <= 1'b0;
      head_filled <= 1'b0;
    end else if (advance) begin
      head_claimed <= claimed_at_next;
      head_settled <= settled_at_next;
      head_filled <= filled_at_next;
    end else begin
      head_claimed <= claimed_at_head;
      head_settled <= settled_at_head;
      head_filled <= filled_at_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      joined <= 1'b0;
      scanning <= 1'b0;
      scan_adjust <= 1'b0;
      scan_adjust_final <= 1'b0;
      scan_compare <= 1'b0;
      scan_final <= 1'b0;
      scan_step <= 4'd0;
      scan_have <= 1'b0;
      scan_latest <= 8'd0;
      head_slot <= 8'd0;
      head_index <= 11'd0;
      head_next <= 7'd1;
      enable_mask <= '0;
      mask_steady <= 3'd0;
      floor_valid <= 1'b0;
    end else if (!joined && !joining) begin
      enable_mask <= carrier_enable;
      if (enable_mask != carrier_enable) begin
        mask_steady <= 3'd0;
      end else if (mask_steady != 3'(MASK_SETTLE)) begin
        mask_steady <= mask_steady + 3'd1;
      end
      if (enable_mask != '0 && (header_offered & enable_mask) == enable_mask && enable_mask == carrier_enable
          && mask_steady == 3'(MASK_SETTLE)) begin
        scanning <= 1'b1;
        scan_step <= 4'd0;
        scan_have <= 1'b0;
      end
    end else if (joining) begin
      if (scanning) begin
        scan_step <= scan_step + 4'd1;
        if (scan_step == 4'(CARRIERS - 1)) begin
          scanning <= 1'b0;
        end
      end
      scan_adjust <= scanning;
      scan_adjust_final <= scanning && scan_step == 4'(CARRIERS - 1);
      scan_compare <= scan_adjust;
      scan_final <= scan_adjust_final;
      if (scan_compare) begin
        scan_latest <= scan_next;
        scan_have <= scan_have || scan_counted;
        if (scan_final) begin
          joined <= 1'b1;
          floor_valid <= 1'b0;
          head_slot <= scan_next;
          head_index <= 11'd0;
          head_next <= 7'd1;
        end
      end
    end else begin
      if (advance) begin
        head_index <= head_index + 11'd1;
        head_next <= head_next + 7'd1;
      end
      // a set enable bit waits for the next slot, a cleared one takes effect at once, so that the
      // head does not wait for a carrier that software has taken out of its slot
      if (advance && head_index == 11'h7FF) begin
        head_slot <= head_slot + 8'd1;
        enable_mask <= carrier_enable;
        // with no carrier enabled the top returns to the join, so that the head does not step on
        // through slots that no carrier has offered and leave their records behind it
        if (carrier_enable == '0) begin
          joined <= 1'b0;
          floor_valid <= taken_valid || taken;
          head_slot <= floor_next;
          mask_steady <= 3'd0;
        end
      end else begin
        enable_mask <= enable_mask & carrier_enable;
      end
    end
  end

  // entry flags; the entry that the head leaves is cleared a cycle later, which keeps the advance
  // off the flags, and no grant reaches it sooner because the window is 128 positions
  logic       leave_valid;
  logic [6:0] leave_entry;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      leave_valid <= 1'b0;
    end else begin
      leave_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    leave_entry <= head_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      claimed <= '0;
      settled <= '0;
      filled <= '0;
    end else begin
      if (leave_valid) begin
        claimed[leave_entry] <= 1'b0;
        settled[leave_entry] <= 1'b0;
        filled[leave_entry] <= 1'b0;
      end
      if (claim_valid) begin
        claimed[claim_entry] <= 1'b1;
      end
      if (settle_valid) begin
        settled[claim_entry] <= 1'b1;
      end
      if (write_valid) begin
        settled[write_entry] <= 1'b1;
        filled[write_entry] <= 1'b1;
      end
    end
  end

  // result buffer and read port
  logic [63:0] ram_rdata;
  logic        out_clk;

  upe_reorder_ram u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_issue && rst_sync_n),
    .wen_in    (write_valid && rst_sync_n),
    .raddr_in  (read_entry),
    .waddr_in  (write_entry),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_issue <= 1'b0;
      read_return <= 1'b0;
      out_valid <= 1'b0;
      result_taken <= 1'b0;
      result_count <= 32'd0;
      count_low_full <= 1'b0;
    end else begin
      read_issue <= emit;
      read_return <= read_issue;
      if (read_return) begin
        out_valid <= 1'b1;
      end else if (result_fire) begin
        out_valid <= 1'b0;
      end
      // counted a cycle late to keep the result_ready input off the counter's carry chain, and in
      // two halves with the carry between them precomputed
      result_taken <= result_fire;
      if (result_taken) begin
        result_count[15:0] <= result_count[15:0] + 16'd1;
        if (count_low_full) begin
          result_count[31:16] <= result_count[31:16] + 16'd1;
        end
      end
      count_low_full <= result_taken ? result_count[15:0] == 16'hFFFE : result_count[15:0] == 16'hFFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      read_entry <= head_entry;
    end
  end

  upe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_return || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    result_data <= ram_rdata;
  end

  // the flops see the transfer through the synchronizer output alone, so that rst_n reaches no flop;
  // port_open_n, which holds rst_n as well, gates only the port
  assign result_fire = out_valid && result_ready && rst_async_n;
  assign result_valid = out_valid && port_open_n;

  // rst_sync_n is itself unknown before the first reset, so the checks wait for one
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      checking <= 1'b1;
    end
  end

  // the registered head flags and next entry match the flags and index they stand for
  always @(posedge clk) begin
    if (checking && rst_sync_n) begin
      assert (head_next == head_entry + 7'd1)
        else $error("upe_reorder: next entry %0d out of step with the head %0d", head_next, head_entry);
      assert (head_claimed == claimed[head_entry] && head_settled == settled[head_entry] && head_filled == filled[head_entry])
        else $error("upe_reorder: head flags of entry %0d out of step", head_entry);
    end
  end

  // every position is claimed, settled and written at most once while it lies in the window
  always @(posedge clk) begin
    if (checking && rst_sync_n) begin
      if (claim_valid || settle_valid) begin
        assert (!claimed[claim_entry] && !settled[claim_entry])
          else $error("upe_reorder: entry %0d granted twice (window overrun)", claim_entry);
      end
      if (write_valid) begin
        assert (claimed[write_entry] && !settled[write_entry])
          else $error("upe_reorder: entry %0d written twice or without a grant", write_entry);
      end
      if (advance && (claim_valid || settle_valid)) begin
        assert (claim_entry != head_entry)
          else $error("upe_reorder: entry %0d granted as the head leaves it", claim_entry);
      end
      if (leave_valid) begin
        assert (!((claim_valid || settle_valid) && claim_entry == leave_entry) && !(write_valid && write_entry == leave_entry))
          else $error("upe_reorder: entry %0d marked in the cycle of its clear", leave_entry);
      end
    end
  end

endmodule
