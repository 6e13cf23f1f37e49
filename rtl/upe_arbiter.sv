module upe_arbiter
  import upe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,

  input  logic [CARRIERS-1:0]    link_valid,
  output logic [CARRIERS-1:0]    link_ready,
  input  logic [CARRIERS*35-1:0] link_beat,

  input  logic                   joined,
  input  logic                   joining,
  input  logic [7:0]             head_slot,
  input  logic [10:0]            head_index,
  input  logic [CARRIERS-1:0]    enable_mask,
  input  logic                   floor_valid,
  input  logic                   floor_open,
  output logic [CARRIERS-1:0]    header_offered,
  output logic [CARRIERS*8-1:0]  header_slot,
  output logic [CARRIERS-1:0]    header_first,
  output logic [CARRIERS-1:0]    header_later,
  output logic [CARRIERS-1:0]    header_late,

  output logic                   claim_valid,
  output logic                   settle_valid,
  output logic [6:0]             claim_entry,

  input  logic                   finalizer_idle,
  output logic                   beat_valid,
  output logic [2:0]             beat_tag,
  output logic [31:0]            beat_data,
  output logic [2:0]             beat_carrier
);

  // a < b as a tree of bit compares, which keeps the window tests off a carry chain
  function automatic logic below(input logic [8:0] a, input logic [8:0] b);
    logic [15:0] less;
    logic [15:0] same;
    for (int i = 0; i < 16; i++) begin
      less[i] = i < 9 ? !a[i] && b[i] : 1'b0;
      same[i] = i < 9 ? a[i] == b[i] : 1'b1;
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i + span < 16; i = i + 2 * span) begin
        less[i] = less[i + span] || (same[i + span] && less[i]);
        same[i] = same[i + span] && same[i];
      end
    end
    return less[0];
  endfunction

  // copy of the head, one cycle old, with the sums that the tests need; every test below stays
  // correct against an older head
  logic                view_joined;
  logic [7:0]          view_slot;
  logic [7:0]          view_slot_next;
  logic [7:0]          view_taken;
  logic [7:0]          view_taken_before;
  logic [7:0]          view_user;
  logic [8:0]          view_user_next;
  logic [8:0]          view_user_edge;
  logic [CARRIERS-1:0] view_mask;
  logic                view_none;
  logic                view_floor;
  logic                view_floor_open;
  logic                view_floor_opened;
  logic [CARRIERS-1:0] view_from;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      view_joined <= 1'b0;
    end else begin
      view_joined <= joined;
    end
  end

  always_ff @(posedge clk) begin
    view_slot <= head_slot;
    view_slot_next <= head_slot + 8'd1;
    view_taken <= head_slot - 8'd1;
    view_taken_before <= head_slot - 8'd2;
    view_user <= head_index[10:3];
    view_user_next <= {1'b0, head_index[10:3]} + 9'd1;
    view_user_edge <= {1'b0, head_index[10:3]} + 9'd16;
    view_mask <= enable_mask;
    view_none <= enable_mask == '0;
    view_floor <= floor_valid;
    view_floor_open <= floor_open;
    view_floor_opened <= floor_open && !view_floor_open;
    for (int c = 0; c < CARRIERS; c++) begin
      view_from[c] <= 3'(c) >= head_index[2:0];
    end
  end

  // header fields of every link, taken each cycle, so that the wires from the partitions end in flops
  logic [CARRIERS-1:0]   seen_offered;
  logic [CARRIERS-1:0]   seen_active;
  logic [CARRIERS*8-1:0] seen_user;
  logic [CARRIERS*8-1:0] seen_slot;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      seen_offered <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        seen_offered[c] <= link_valid[c] && link_beat[c*35+32 +: 3] == 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      seen_active[c] <= link_beat[c*35 + HDR_ACTIVE];
      seen_user[c*8 +: 8] <= link_beat[c*35 + HDR_USER +: USER_BITS];
      seen_slot[c*8 +: 8] <= link_beat[c*35 + HDR_SLOT +: 8];
    end
  end

  assign header_offered = seen_offered;
  assign header_slot = seen_slot;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_first
    assign header_first[c] = seen_user[c*8 +: 8] == 8'd0;
  end

  // links that transferred a beat two cycles ago, whose header seen now is therefore a new one
  logic [CARRIERS-1:0] moved;
  logic [CARRIERS-1:0] moved_before;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      moved <= '0;
      moved_before <= '0;
    end else begin
      moved <= link_ready & link_valid;
      moved_before <= moved;
    end
  end

  // header decode and window test for every link, registered before the grant
  logic [CARRIERS-1:0]   sort_drain;
  logic [CARRIERS-1:0]   sort_claim;
  logic [CARRIERS-1:0]   sort_settle;
  logic [CARRIERS-1:0]   sort_active;
  logic [CARRIERS*4-1:0] sort_user;
  logic                  sort_joined;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_header
    logic                 offered;
    logic [USER_BITS-1:0] user;
    logic [7:0]           slot;
    logic                 slot_same;
    logic                 slot_after;
    logic                 slot_before;
    logic                 slot_following;
    logic                 user_behind;
    logic                 user_same;
    logic                 user_near;
    logic                 user_edge;
    logic                 record_old;
    logic                 record_now;
    logic                 later_same;
    logic                 later_following;
    logic                 later;

    assign offered = seen_offered[c];
    assign user = seen_user[c*8 +: 8];
    assign slot = seen_slot[c*8 +: 8];

    // slot numbers compare modulo 256 within half the range: slot is before the head slot when
    // bit 7 of their difference is set
    assign slot_same = slot == view_slot;
    assign slot_before = slot[7] ^ view_slot[7] ^ below({2'b00, slot[6:0]}, {2'b00, view_slot[6:0]});
    assign slot_after = !slot_same && !slot_before;
    assign slot_following = slot == view_slot_next;

    // position {user, c} against the head {view_user, view_carrier}; the window is 16 users deep
    assign user_behind = below({1'b0, user}, {1'b0, view_user});
    assign user_same = user == view_user;
    assign user_near = !user_behind && !user_same && below({1'b0, user}, view_user_edge);
    assign user_edge = {1'b0, user} == view_user_edge;

    assign record_old = slot_before || (slot_same && (user_behind || (user_same && !view_from[c])));
    assign record_now = slot_same && ((user_same && view_from[c]) || user_near || (user_edge && !view_from[c]));

    // later than the next position of this carrier that the head reaches, which is in the head's
    // user or, for a carrier below the head's, in the next user; the head moves one position a
    // cycle, so it stands on that position only while the target seen here still holds
    assign later_same = view_from[c] ? !user_behind && !user_same : below(view_user_next, {1'b0, user});
    assign later_following = view_from[c] || !view_user_next[8] || user != 8'd0;
    assign later = slot_same ? later_same : (slot_following ? later_following : slot_after);

    // Before the join a header is late when it arrives while the floor is open and carries the number
    // of the last slot that records were taken from, or of the slot before it. The marker rules allow
    // no other late slot, and no new slot with those numbers inside the window. Each header is judged
    // once, when it first shows or when the window opens, so that a late header keeps its verdict
    // while it waits for the join.
    logic offered_before;
    logic judge;
    logic late;
    logic late_next;

    assign judge = offered && (!offered_before || moved_before[c] || view_floor_opened);
    assign late_next = judge ? view_floor_open && (slot == view_taken || slot == view_taken_before) : late;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        offered_before <= 1'b0;
        late <= 1'b0;
      end else begin
        offered_before <= offered;
        late <= late_next;
      end
    end

    assign header_late[c] = late;

    // a disabled carrier is drained up to the head slot; records behind the head are drained. Before
    // the join a disabled carrier can still be enabled, so its records are drained only while they
    // are late, or while no carrier is enabled
    always_ff @(posedge clk) begin
      sort_drain[c] <= offered && (view_mask[c] ? view_joined && record_old
                                                : (view_joined ? !slot_after : view_none || (view_floor && late_next)));
      sort_claim[c] <= offered && view_joined && view_mask[c] && record_now && seen_active[c];
      sort_settle[c] <= offered && view_joined && view_mask[c] && record_now && !seen_active[c];
      sort_active[c] <= seen_active[c];
      sort_user[c*4 +: 4] <= user[3:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        header_later[c] <= 1'b0;
      end else begin
        header_later[c] <= offered && view_joined && later;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sort_joined <= 1'b0;
    end else begin
      sort_joined <= view_joined;
    end
  end

  // round robin from the carrier after the last grant
  logic [CARRIERS-1:0] priority_mask;
  logic [CARRIERS-1:0] ahead [CARRIERS];
  logic [CARRIERS-1:0] eligible;
  logic [CARRIERS-1:0] pick;
  logic [CARRIERS-1:0] last_pick;
  logic [CARRIERS-1:0] fired;
  logic [CARRIERS-1:0] fired_before;
  logic [CARRIERS-1:0] fired_recently;
  logic [2:0]          pick_index;
  logic [3:0]          pick_user;
  logic                open;
  logic                decide;
  logic                busy;
  logic                send;
  logic                last_fire;
  logic [2:0]          grant;
  logic [2:0]          beats_left;

  // ready is registered, so a grant is decided a cycle ahead, and the sort shows each link as it
  // was two cycles ago. A link that gave a beat in either of the last two cycles or gives one now
  // shows a record that the sort has not seen.
  assign fired = link_ready & link_valid;
  assign eligible = ~fired_recently & ~link_ready & (sort_drain | sort_settle | (sort_claim & {CARRIERS{finalizer_idle}}));
  assign open = !busy && !joining && sort_joined == joined;
  assign decide = open && |eligible;
  assign last_fire = beats_left == 3'd1 && |fired;

  // carrier j goes ahead of carrier c when j lies above the last grant and c does not, or when both
  // lie on the same side and j is the lower; the winner is the eligible carrier with none ahead of it
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int j = 0; j < CARRIERS; j++) begin
        ahead[c][j] = (priority_mask[j] && !priority_mask[c]) || (priority_mask[j] == priority_mask[c] && j < c);
      end
      pick[c] = eligible[c] && (eligible & ahead[c]) == '0;
    end
  end

  // the carriers above the last grant, a cycle after the grant; the granted link is not eligible
  // in that cycle anyway
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_pick <= '0;
      priority_mask <= '0;
    end else begin
      if (decide) begin
        last_pick <= pick;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        priority_mask[c] <= |(last_pick & ((CARRIERS'(1) << c) - CARRIERS'(1)));
      end
    end
  end

  always_comb begin
    pick_index = 3'd0;
    pick_user = 4'd0;
    for (int c = 0; c < CARRIERS; c++) begin
      pick_index = pick_index | (3'(c) & {3{pick[c]}});
      pick_user = pick_user | (sort_user[c*4 +: 4] & {4{pick[c]}});
    end
  end

  // a header is taken in the cycle after its grant; an active record keeps the link for its four
  // context words
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
      send <= 1'b0;
      grant <= 3'd0;
      beats_left <= 3'd0;
      link_ready <= '0;
      fired_before <= '0;
      fired_recently <= '0;
      claim_valid <= 1'b0;
      settle_valid <= 1'b0;
    end else begin
      fired_before <= fired;
      fired_recently <= fired | fired_before;
      claim_valid <= 1'b0;
      settle_valid <= 1'b0;
      if (|fired) begin
        beats_left <= beats_left - 3'd1;
      end
      if (busy) begin
        if (last_fire) begin
          busy <= 1'b0;
          link_ready <= '0;
        end
      end else if (open) begin
        busy <= |(pick & sort_active);
        send <= |(pick & sort_claim);
        link_ready <= pick;
        claim_valid <= |(pick & sort_claim);
        settle_valid <= |(pick & sort_settle);
        if (decide) begin
          grant <= pick_index;
          beats_left <= 3'(CTX_WORDS + 1);
        end
      end else begin
        link_ready <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      claim_entry <= {pick_user, pick_index};
    end
  end

  // beats towards the finalizer, registered
  logic [34:0] fired_beat;

  always_comb begin
    fired_beat = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      fired_beat = fired_beat | (link_beat[c*35 +: 35] & {35{link_ready[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= |fired && send;
    end
  end

  always_ff @(posedge clk) begin
    if (|fired) begin
      beat_tag <= fired_beat[34:32];
      beat_data <= fired_beat[31:0];
      beat_carrier <= grant;
    end
  end

  // rst_sync_n is itself unknown before the first reset, so the checks wait for one
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && rst_sync_n && |link_ready && (!busy || beats_left == 3'(CTX_WORDS + 1))) begin
      assert (link_valid[grant] && link_beat[grant*35+32 +: 3] == 3'd0)
        else $error("upe_arbiter: carrier %0d granted without a header", grant);
    end
    if (checking && rst_sync_n && busy && link_valid[grant]) begin
      assert (link_beat[grant*35+32 +: 3] == 3'(CTX_WORDS + 1) - beats_left)
        else $error("upe_arbiter: carrier %0d sent tag %0d out of record order", grant, link_beat[grant*35+32 +: 3]);
    end
  end

endmodule
