module pose_table (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         pose_wr,
  input  wire [143:0] pose_coef,
  input  wire [31:0]  pose_stamp,
  input  wire [19:0]  pose_max_age,
  input  wire [19:0]  pose_interval,
  input  wire [19:0]  horizon_max,
  input  wire         bind_req,
  input  wire [31:0]  bind_time,
  output reg          bind_done,
  output reg  [143:0] bind_warp,
  output reg          bind_fallback,
  output reg          bind_reuse
);

  localparam [2:0] FB_IDLE   = 3'd0;
  localparam [2:0] FB_DIFF   = 3'd1;
  localparam [2:0] FB_CASE   = 3'd2;
  localparam [2:0] FB_SETUP  = 3'd3;
  localparam [2:0] FB_DIVIDE = 3'd4;
  localparam [2:0] FB_SCALE  = 3'd5;

  reg  [2:0]    state;
  reg  [2:0]    write_pointer;
  reg  [7:0]    valid;
  reg  [7:0]    eligible;
  reg  [31:0]   age_limit;

  wire [7:0]    write_select = pose_wr ? (8'd1 << write_pointer) : 8'd0;
  wire [1151:0] coef_table;
  wire [255:0]  stamp_table;
  wire [7:0]    new_sign;
  wire [7:0]    eligible_old;
  wire [7:0]    fresh;
  wire [63:0]   newer;
  integer       k;

  // A new sample always replaces the oldest arrival, so the slots fill and
  // then rotate in write order.
  always @(posedge clk)
    if (rst) begin
      write_pointer <= 3'd0;
      valid <= 8'd0;
    end else if (pose_wr) begin
      write_pointer <= write_pointer + 3'd1;
      valid <= valid | write_select;
    end

  // entries
  genvar i;
  genvar j;
  generate
    for (i = 0; i < 8; i = i + 1) begin : entry
      wire         entry_clk;
      reg  [143:0] coef_value;
      reg  [31:0]  stamp_value;

      clock_gate gate (
        .clk         (clk),
        .enable      (write_select[i] | rst),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        coef_value <= pose_coef;
        stamp_value <= pose_stamp;
      end

      assign coef_table[144*i +: 144] = coef_value;
      assign stamp_table[32*i +: 32] = stamp_value;
      assign new_sign[i] = $signed(pose_stamp - stamp_value) < 0;
      assign eligible_old[i] = $signed(bind_time - stamp_value) >= 0;
      assign fresh[i] = $signed(stamp_value - age_limit) >= 0;
      assign newer[9*i] = 1'b0;
    end

    // newer[8*x + y]: entry y is newer than entry x by stamp, ties to the later arrival
    for (i = 0; i < 8; i = i + 1) begin : order_row
      for (j = i + 1; j < 8; j = j + 1) begin : order_column
        reg later;

        always @(posedge clk)
          if (rst)
            later <= 1'b0;
          else if (write_select[i])
            later <= ~new_sign[j];
          else if (write_select[j])
            later <= new_sign[i];

        assign newer[8*j + i] = later;
        assign newer[8*i + j] = ~later;
      end
    end
  endgenerate

  // Eligibility is registered one cycle ahead and the age test is made in the
  // cycle of the request, so bind_time needs to settle only one cycle before
  // the request.
  wire       eligible_new  = $signed(bind_time - pose_stamp) >= 0;
  wire [7:0] eligible_next = (valid | write_select) & ((write_select & {8{eligible_new}}) | (~write_select & eligible_old));

  always @(posedge clk) begin
    age_limit <= bind_time - {12'd0, pose_max_age};
    if (rst)
      eligible <= 8'd0;
    else
      eligible <= eligible_next;
  end

  // newest and second newest eligible sample
  reg  [7:0]   newest;
  reg  [7:0]   second;
  wire [7:0]   remaining = eligible & ~newest;

  always @* begin
    for (k = 0; k < 8; k = k + 1)
      newest[k] = eligible[k] & ~(|(eligible & newer[8*k +: 8]));
    for (k = 0; k < 8; k = k + 1)
      second[k] = remaining[k] & ~(|(remaining & newer[8*k +: 8]));
  end

  reg  [143:0] newest_coef;
  reg  [143:0] second_coef;
  reg  [31:0]  newest_stamp;
  reg  [31:0]  second_stamp;

  always @* begin
    newest_coef = 144'd0;
    second_coef = 144'd0;
    newest_stamp = 32'd0;
    second_stamp = 32'd0;
    for (k = 0; k < 8; k = k + 1) begin
      newest_coef = newest_coef | (coef_table[144*k +: 144] & {144{newest[k]}});
      second_coef = second_coef | (coef_table[144*k +: 144] & {144{second[k]}});
      newest_stamp = newest_stamp | (stamp_table[32*k +: 32] & {32{newest[k]}});
      second_stamp = second_stamp | (stamp_table[32*k +: 32] & {32{second[k]}});
    end
  end

  wire bind_start = (state == FB_IDLE) & bind_req;
  wire has_newest = |eligible;
  wire has_second = |remaining;
  wire normal     = |(newest & fresh);

  // The newest sample goes to bind_warp at every request, so only the second
  // newest has to be captured before its slot is reused.
  reg  [143:0] coef_second;
  reg  [31:0]  stamp_newest;
  reg  [31:0]  stamp_second;
  reg          had_newest;
  reg          had_second;
  wire         capture_clk;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (bind_start | rst),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk) begin
    coef_second <= second_coef;
    stamp_newest <= newest_stamp;
    stamp_second <= second_stamp;
    had_newest <= has_newest;
    had_second <= has_second;
  end

  // extrapolation ratio
  reg  [31:0] stamp_gap;
  reg  [31:0] horizon_raw;
  reg  [19:0] horizon;
  reg  [19:0] divisor;
  reg  [19:0] remainder;
  reg  [15:0] quotient;
  reg  [3:0]  step;
  reg         ratio_full;

  wire        gap_ok        = ~stamp_gap[31] & (|stamp_gap) & ~(|stamp_gap[31:20]) & (stamp_gap[19:0] <= pose_interval);
  wire        horizon_long  = (|horizon_raw[31:20]) | (horizon_raw[19:0] > horizon_max);
  wire [15:0] dividend_low  = {horizon[3:0], 12'd0};
  wire [20:0] trial         = {remainder, dividend_low[4'd15 - step]};
  wire [20:0] trial_diff    = trial - {1'b0, divisor};
  wire [15:0] ratio         = ratio_full ? 16'hffff : quotient;

  always @(posedge clk) begin
    if (state == FB_DIFF) begin
      stamp_gap <= stamp_newest - stamp_second;
      horizon_raw <= bind_time - stamp_newest;
    end
    if (state == FB_CASE) begin
      horizon <= horizon_long ? horizon_max : horizon_raw[19:0];
      divisor <= stamp_gap[19:0];
    end
    if (state == FB_SETUP) begin
      ratio_full <= ({4'd0, horizon} >= {divisor, 4'd0});
      remainder <= {4'd0, horizon[19:4]};
      quotient <= 16'd0;
    end
    if (state == FB_DIVIDE) begin
      remainder <= trial_diff[20] ? trial[19:0] : trial_diff[19:0];
      quotient <= {quotient[14:0], ~trial_diff[20]};
    end
  end

  // coefficient pipeline: difference, partial products, sum, saturate
  reg  [23:0]        scale_newest;
  reg  [23:0]        scale_second;
  reg  signed [24:0] delta;
  reg  signed [23:0] delta_base;
  reg  signed [33:0] product_low;
  reg  signed [33:0] product_high;
  reg  signed [23:0] product_base;
  reg  signed [41:0] scaled;
  wire signed [41:0] base_wide  = {{6{product_base[23]}}, product_base, 12'd0};
  wire signed [41:0] low_wide   = {{8{product_low[33]}}, product_low};
  wire signed [41:0] high_wide  = {product_high, 8'd0};
  wire [2:0]         write_slot = step[2:0] - 3'd3;

  always @* begin
    scale_newest = 24'd0;
    scale_second = 24'd0;
    for (k = 0; k < 6; k = k + 1)
      if (step == k[3:0]) begin
        scale_newest = bind_warp[24*k +: 24];
        scale_second = coef_second[24*k +: 24];
      end
  end

  wire signed [41:0] scaled_shift = scaled >>> 12;
  wire               scaled_over  = scaled_shift[41] ? ~(&scaled_shift[40:23]) : (|scaled_shift[40:23]);
  wire [23:0]        scaled_sat   = scaled_over ? {scaled_shift[41], {23{~scaled_shift[41]}}} : scaled_shift[23:0];

  always @(posedge clk) begin
    delta <= $signed({scale_newest[23], scale_newest}) - $signed({scale_second[23], scale_second});
    delta_base <= scale_newest;
    product_low <= delta * $signed({1'b0, ratio[7:0]});
    product_high <= delta * $signed({1'b0, ratio[15:8]});
    product_base <= delta_base;
    scaled <= base_wide + low_wide + high_wide;
  end

  // sequence
  wire case_newest_only = (state == FB_CASE) & had_newest & ~had_second;
  wire case_extrapolate = (state == FB_CASE) & had_second & gap_ok;
  wire scale_write      = (state == FB_SCALE) & (step >= 4'd3);

  always @(posedge clk) begin
    if (rst) begin
      state <= FB_IDLE;
      step <= 4'd0;
      bind_done <= 1'b0;
      bind_fallback <= 1'b0;
      bind_reuse <= 1'b0;
    end else begin
      bind_done <= 1'b0;
      bind_fallback <= 1'b0;
      bind_reuse <= 1'b0;
      case (state)
        FB_IDLE:
          if (bind_req) begin
            if (normal)
              bind_done <= 1'b1;
            else
              state <= FB_DIFF;
          end
        FB_DIFF:
          state <= FB_CASE;
        FB_CASE:
          if (case_extrapolate) begin
            state <= FB_SETUP;
          end else begin
            bind_done <= 1'b1;
            bind_fallback <= 1'b1;
            bind_reuse <= ~case_newest_only;
            state <= FB_IDLE;
          end
        FB_SETUP: begin
          step <= 4'd0;
          state <= FB_DIVIDE;
        end
        FB_DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'd15)
            state <= FB_SCALE;
        end
        FB_SCALE: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            bind_done <= 1'b1;
            bind_fallback <= 1'b1;
            step <= 4'd0;
            state <= FB_IDLE;
          end
        end
        default:
          state <= FB_IDLE;
      endcase
    end
  end

  // bound warp, not used by the scheduler when bind_reuse is set
  integer slot;
  wire warp_load = bind_start | scale_write;
  wire warp_clk;

  clock_gate warp_gate (
    .clk         (clk),
    .enable      (warp_load | rst),
    .test_enable (scan_en),
    .gclk        (warp_clk)
  );

  always @(posedge warp_clk)
    if (bind_start)
      bind_warp <= newest_coef;
    else
      for (slot = 0; slot < 6; slot = slot + 1)
        if (write_slot == slot[2:0])
          bind_warp[24*slot +: 24] <= scaled_sat;

endmodule
