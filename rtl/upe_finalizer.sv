module upe_finalizer
  import upe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic [15:0]          target_power,
  input  logic [15:0]          kernel_threshold,

  output logic                 idle,
  input  logic                 beat_valid,
  input  logic [2:0]           beat_tag,
  input  logic [31:0]          beat_data,
  input  logic [2:0]           beat_carrier,

  output logic                 result_write,
  output logic [6:0]           result_entry,
  output logic [63:0]          result_word,

  output logic                 gain_valid,
  input  logic                 gain_ready,
  output logic [31:0]          gain_word,

  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [2:0]           wb_carrier,
  output logic [USER_BITS-1:0] wb_user,
  output logic [12:0]          wb_word
);

  localparam int LAST_STEP = CORDIC_STEPS + 1;

  // sums on a parallel prefix network, since the ripple form does not fit a cycle
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    carry_generate = generate_bits;
    carry_propagate = propagate_bits;
    carry_generate[0] = generate_bits[0] || (propagate_bits[0] && carry_in);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] || (carry_propagate[i] && carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] && carry_propagate[i - span];
      end
    end
    return propagate_bits ^ {carry_generate[30:0], carry_in};
  endfunction

  // one-hot state: idle, record load, calculation, output
  logic       state_idle;
  logic       state_load;
  logic       state_calc;
  logic       state_out;
  logic [4:0] step;
  logic       calc_last;
  logic       header_beat;
  logic       last_beat;
  logic       out_done;
  logic [2:0] carrier;

  assign idle = state_idle;
  assign calc_last = step == 5'(LAST_STEP);
  assign header_beat = beat_valid && beat_tag == 3'd0;
  assign last_beat = beat_valid && beat_tag == 3'(CTX_WORDS);
  assign out_done = (!gain_valid || gain_ready) && (!wb_valid || wb_ready);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_idle <= 1'b1;
      state_load <= 1'b0;
      state_calc <= 1'b0;
      state_out <= 1'b0;
      step <= 5'd0;
      result_write <= 1'b0;
      gain_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      result_write <= state_calc && calc_last;
      if (state_idle && header_beat) begin
        state_idle <= 1'b0;
        state_load <= 1'b1;
      end
      if (state_load) begin
        step <= 5'd0;
        if (last_beat) begin
          state_load <= 1'b0;
          state_calc <= 1'b1;
        end
      end
      if (state_calc) begin
        step <= step + 5'd1;
        if (calc_last) begin
          state_calc <= 1'b0;
          state_out <= 1'b1;
          gain_valid <= 1'b1;
          wb_valid <= 1'b1;
        end
      end
      if (state_out) begin
        if (gain_ready) begin
          gain_valid <= 1'b0;
        end
        if (wb_ready) begin
          wb_valid <= 1'b0;
        end
        if (out_done) begin
          state_out <= 1'b0;
          state_idle <= 1'b1;
        end
      end
    end
  end

  // record registers, one clock gate per beat
  logic [31:0]  header;
  logic [125:0] context_bits;

  for (genvar word = 0; word <= CTX_WORDS; word++) begin : g_record
    logic word_clk;

    upe_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((beat_valid && beat_tag == 3'(word)) || !rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    if (word == 0) begin : g_header
      logic [31:0] header_q;
      logic [2:0]  carrier_q;

      always_ff @(posedge word_clk) begin
        header_q <= beat_data;
        carrier_q <= beat_carrier;
      end

      assign header = header_q;
      assign carrier = carrier_q;
    end else if (word < CTX_WORDS) begin : g_context
      logic [31:0] word_q;

      always_ff @(posedge word_clk) begin
        word_q <= beat_data;
      end

      assign context_bits[(word-1)*32 +: 32] = word_q;
    end else begin : g_last
      // bits 127:126 of the context are always zero
      logic [29:0] word_q;

      always_ff @(posedge word_clk) begin
        word_q <= beat_data[29:0];
      end

      assign context_bits[125:96] = word_q;
    end
  end

  logic [USER_BITS-1:0]   user;
  logic [GAIN_BITS-1:0]   gain_old;
  logic [KERNEL_BITS-1:0] kernel_old;
  logic                   hold;
  logic [7:0]             slot;
  logic [MANT_BITS-1:0]   power;
  logic [MANT_BITS-1:0]   lag1_re;
  logic [MANT_BITS-1:0]   lag1_im;
  logic [MANT_BITS-1:0]   lag2_re;
  logic [MANT_BITS-1:0]   lag2_im;
  logic [SHIFT_BITS-1:0]  exponent;

  assign user = header[HDR_USER +: USER_BITS];
  assign gain_old = header[HDR_GAIN +: GAIN_BITS];
  assign kernel_old = header[HDR_KERNEL +: KERNEL_BITS];
  assign hold = header[HDR_HOLD];
  assign slot = header[HDR_SLOT +: 8];
  assign power = context_bits[LANE_P*MANT_BITS +: MANT_BITS];
  assign lag1_re = context_bits[LANE_R1RE*MANT_BITS +: MANT_BITS];
  assign lag1_im = context_bits[LANE_R1IM*MANT_BITS +: MANT_BITS];
  assign lag2_re = context_bits[LANE_R2RE*MANT_BITS +: MANT_BITS];
  assign lag2_im = context_bits[LANE_R2IM*MANT_BITS +: MANT_BITS];
  assign exponent = context_bits[CTX_EXP +: SHIFT_BITS];

  // cordic vectoring on the lag-1 sum
  logic                   cordic_clk;
  logic [CORDIC_BITS-1:0] cordic_x;
  logic [CORDIC_BITS-1:0] cordic_y;
  logic [ANGLE_BITS-1:0]  angle;
  logic [3:0]             iteration;
  logic [CORDIC_BITS-1:0] x_shifted;
  logic [CORDIC_BITS-1:0] y_shifted;
  logic [ANGLE_BITS-1:0]  arctan;
  logic [CORDIC_BITS-1:0] start_x;
  logic [CORDIC_BITS-1:0] start_y;
  logic                   rotate_down;
  logic [CORDIC_BITS-1:0] x_next;
  logic [CORDIC_BITS-1:0] y_next;
  logic [ANGLE_BITS-1:0]  angle_next;

  assign x_shifted = CORDIC_BITS'($signed(cordic_x) >>> iteration);
  assign y_shifted = CORDIC_BITS'($signed(cordic_y) >>> iteration);
  assign start_x = CORDIC_BITS'($signed(lag1_re));
  assign start_y = CORDIC_BITS'($signed(lag1_im));

  // rotate towards y = 0: down when y is negative, up otherwise
  assign rotate_down = cordic_y[CORDIC_BITS-1];
  assign x_next = CORDIC_BITS'(prefix_sum(32'(cordic_x), 32'(rotate_down ? ~y_shifted : y_shifted), rotate_down));
  assign y_next = CORDIC_BITS'(prefix_sum(32'(cordic_y), 32'(rotate_down ? x_shifted : ~x_shifted), !rotate_down));
  assign angle_next = ANGLE_BITS'(prefix_sum(32'(angle), 32'(rotate_down ? ~arctan : arctan), rotate_down));

  always_comb begin
    case (iteration)
      4'd0: arctan = 16'd8192;
      4'd1: arctan = 16'd4836;
      4'd2: arctan = 16'd2555;
      4'd3: arctan = 16'd1297;
      4'd4: arctan = 16'd651;
      4'd5: arctan = 16'd326;
      4'd6: arctan = 16'd163;
      4'd7: arctan = 16'd81;
      4'd8: arctan = 16'd41;
      4'd9: arctan = 16'd20;
      4'd10: arctan = 16'd10;
      4'd11: arctan = 16'd5;
      4'd12: arctan = 16'd3;
      4'd13: arctan = 16'd1;
      4'd14: arctan = 16'd1;
      default: arctan = 16'd0;
    endcase
  end

  upe_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      ((state_calc && step <= 5'(CORDIC_STEPS)) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  always_ff @(posedge cordic_clk) begin
    if (step == 5'd0) begin
      iteration <= 4'd0;
      if (lag1_re[MANT_BITS-1]) begin
        cordic_x <= CORDIC_BITS'(0) - start_x;
        cordic_y <= CORDIC_BITS'(0) - start_y;
        angle <= 16'h8000;
      end else begin
        cordic_x <= start_x;
        cordic_y <= start_y;
        angle <= 16'h0000;
      end
    end else begin
      iteration <= iteration + 4'd1;
      cordic_x <= x_next;
      cordic_y <= y_next;
      angle <= angle_next;
    end
  end

  // copies of the target and threshold registers, which lie by the south edge
  logic [15:0] target_copy;
  logic [15:0] threshold_copy;

  always_ff @(posedge clk) begin
    target_copy <= target_power;
    threshold_copy <= kernel_threshold;
  end

  // log power, magnitudes, class and gain, spread over the cordic steps
  logic                   calc_clk;
  logic [MANT_BITS-1:0]   lag1_large;
  logic [MANT_BITS-1:0]   lag1_small;
  logic [MANT_BITS-1:0]   lag2_large;
  logic [MANT_BITS-1:0]   lag2_small;
  logic                   power_positive;
  logic [4:0]             power_lead;
  logic [4:0]             power_lead_next;
  logic [7:0]             power_fraction;
  logic [MAG_BITS-1:0]    magnitude1;
  logic [MAG_BITS-1:0]    magnitude2;
  logic [LOG_BITS-1:0]    log_power;
  logic [1:0]             spread_class;
  logic [10:0]            error_scaled;
  logic [4:0]             gain_step;
  logic [GAIN_BITS-1:0]   gain_candidate;
  logic [MANT_BITS-1:0]   threshold_eighth;
  logic [MANT_BITS-1:0]   threshold_quarter;
  logic [MANT_BITS-1:0]   threshold_half;
  logic [8:0]             gain_sum;

  always_comb begin
    power_lead_next = 5'd0;
    for (int bit_index = 0; bit_index < MANT_BITS - 1; bit_index++) begin
      if (power[bit_index]) begin
        power_lead_next = 5'(bit_index);
      end
    end
  end

  assign power_fraction = 8'((power[22:0] << (5'd22 - power_lead)) >> 14);
  assign threshold_half = {1'b0, power[MANT_BITS-1:1]};
  assign gain_sum = {gain_old[GAIN_BITS-1], gain_old} + {{4{gain_step[4]}}, gain_step};

  upe_clock_gate u_calc_gate (
    .clk         (clk),
    .enable      (state_calc || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (calc_clk)
  );

  // one operation a step: absolute values, ordering, max + min / 2 and the class compares, and
  // beside them the log power, its error against the target, the gain step and the new gain
  always_ff @(posedge calc_clk) begin
    case (step)
      5'd0: begin
        lag1_large <= lag1_re[MANT_BITS-1] ? MANT_BITS'(0) - lag1_re : lag1_re;
        lag1_small <= lag1_im[MANT_BITS-1] ? MANT_BITS'(0) - lag1_im : lag1_im;
        lag2_large <= lag2_re[MANT_BITS-1] ? MANT_BITS'(0) - lag2_re : lag2_re;
        lag2_small <= lag2_im[MANT_BITS-1] ? MANT_BITS'(0) - lag2_im : lag2_im;
        power_positive <= !power[MANT_BITS-1] && (power[22:0] != 23'd0);
        power_lead <= power_lead_next;
        threshold_eighth <= MANT_BITS'(prefix_sum(32'(power), 32'(~{3'b000, power[MANT_BITS-1:3]}), 1'b1));
        threshold_quarter <= MANT_BITS'(prefix_sum(32'(power), 32'(~{2'b00, power[MANT_BITS-1:2]}), 1'b1));
      end
      5'd1: begin
        if (lag1_small > lag1_large) begin
          lag1_large <= lag1_small;
          lag1_small <= lag1_large;
        end
        if (lag2_small > lag2_large) begin
          lag2_large <= lag2_small;
          lag2_small <= lag2_large;
        end
        if (power_positive) begin
          log_power <= {8'(exponent) + 8'(power_lead), power_fraction};
        end else begin
          log_power <= 16'd0;
        end
      end
      5'd2: begin
        magnitude1 <= MAG_BITS'(prefix_sum(32'(lag1_large), 32'(lag1_small >> 1), 1'b0));
        magnitude2 <= MAG_BITS'(lag2_large) + MAG_BITS'(lag2_small >> 1);
        error_scaled <= 11'(17'(prefix_sum(32'({1'b0, target_copy}), 32'(~{1'b0, log_power}), 1'b1)) >> 6);
      end
      5'd3: begin
        if (error_scaled[10:4] == {7{error_scaled[10]}}) begin
          gain_step <= error_scaled[4:0];
        end else begin
          gain_step <= error_scaled[10] ? 5'h10 : 5'h0F;
        end
        if (!power_positive) begin
          spread_class <= 2'd3;
        end else if (magnitude1 >= MAG_BITS'(threshold_eighth)) begin
          spread_class <= 2'd0;
        end else if (magnitude1 >= MAG_BITS'(threshold_quarter)) begin
          spread_class <= 2'd1;
        end else if (magnitude2 >= MAG_BITS'(threshold_half)) begin
          spread_class <= 2'd2;
        end else begin
          spread_class <= 2'd3;
        end
      end
      5'd4: begin
        if (gain_sum[8] == gain_sum[7]) begin
          gain_candidate <= gain_sum[7:0];
        end else begin
          gain_candidate <= gain_sum[8] ? 8'h80 : 8'h7F;
        end
      end
      default: begin
      end
    endcase
  end

  // outputs, held until both streams have taken them
  logic                   out_clk;
  logic [GAIN_BITS-1:0]   gain_new;
  logic [KERNEL_BITS-1:0] kernel_new;
  logic [16:0]            angle_magnitude;

  assign angle_magnitude = angle[ANGLE_BITS-1] ? 17'd0 - {1'b1, angle} : {1'b0, angle};

  upe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((state_calc && calc_last) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (hold) begin
      gain_new <= gain_old;
      kernel_new <= kernel_old;
    end else begin
      gain_new <= gain_candidate;
      kernel_new <= {spread_class, angle_magnitude > {1'b0, threshold_copy}, angle[ANGLE_BITS-1]};
    end
  end

  logic [6:0] slot_low;

  assign slot_low = slot[6:0];
  assign result_entry = {user[3:0], carrier};

  always_comb begin
    result_word = '0;
    result_word[RESULT_SLOT +: 7] = slot_low;
    result_word[RESULT_ANGLE +: ANGLE_BITS] = angle;
    result_word[RESULT_LOG +: LOG_BITS] = log_power;
    result_word[RESULT_GAIN +: GAIN_BITS] = gain_new;
    result_word[RESULT_KERNEL +: KERNEL_BITS] = kernel_new;
    result_word[RESULT_CLASS +: 2] = spread_class;
    result_word[RESULT_USER +: USER_BITS] = user;
    result_word[RESULT_CARRIER +: 3] = carrier;
  end

  always_comb begin
    gain_word = '0;
    gain_word[GAIN_WORD_SLOT +: 8] = slot;
    gain_word[GAIN_WORD_KERNEL +: KERNEL_BITS] = kernel_new;
    gain_word[GAIN_WORD_GAIN +: GAIN_BITS] = gain_new;
    gain_word[GAIN_WORD_USER +: USER_BITS] = user;
    gain_word[GAIN_WORD_CARRIER +: 3] = carrier;
  end
  assign wb_carrier = carrier;
  assign wb_user = user;
  assign wb_word = {hold, kernel_new, gain_new};

  // rst_sync_n is itself unknown before the first reset, so the checks wait for one
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && rst_sync_n && beat_valid) begin
      assert (state_idle ? beat_tag == 3'd0 : (state_load && beat_tag != 3'd0))
        else $error("upe_finalizer: record beat out of order (tag %0d)", beat_tag);
    end
  end

endmodule
