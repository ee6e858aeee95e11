module band_scheduler (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [31:0]  timebase,
  input  wire         gen_enable,
  input  wire [31:0]  frame_period,
  input  wire [31:0]  frame_base,
  input  wire         frame_base_written,
  input  wire [19:0]  release_lead,
  input  wire [19:0]  cutoff_lead,
  input  wire [19:0]  start_lead,
  input  wire [3:0]   row_margin,
  input  wire         entry_we,
  input  wire [3:0]   entry_index,
  input  wire         entry_valid,
  input  wire [8:0]   entry_band,
  input  wire [31:0]  entry_deadline,
  input  wire [87:0]  luma_row,
  input  wire [7:0]   luma_resident,
  input  wire [39:0]  chroma_row,
  input  wire [3:0]   chroma_resident,
  input  wire [39:0]  ovl_slot_row,
  input  wire [3:0]   ovl_resident,
  output reg          hold_active,
  output reg  [10:0]  hold_luma_floor,
  output reg  [9:0]   hold_ovl_floor,
  output reg          bind_req,
  output reg  [31:0]  bind_time,
  input  wire         bind_done,
  input  wire [143:0] bind_warp,
  input  wire         bind_fallback,
  input  wire         bind_reuse,
  output reg          extent_req,
  output reg  [3:0]   extent_row,
  output reg          extent_swap,
  input  wire         zero_hold,
  input  wire [15:0]  dy_min,
  input  wire [15:0]  dy_max,
  output wire         band_bind,
  output wire [8:0]   band_n,
  output wire [143:0] band_warp,
  output reg  [31:0]  band_deadline,
  output wire         band_start,
  output reg  [10:0]  start_luma_lo,
  output reg  [10:0]  start_luma_hi,
  output reg          start_luma_blank,
  output reg  [9:0]   start_chroma_lo,
  output reg  [9:0]   start_chroma_hi,
  output reg          start_chroma_blank,
  output reg          start_ovl_enable,
  input  wire         band_reads_done,
  output reg          band_busy,
  output reg          cnt_fallback,
  output reg          cnt_reuse,
  output reg          cnt_env_clamp,
  output reg          cnt_res_clamp,
  output reg          cnt_camera_only
);

  localparam [3:0] ST_IDLE    = 4'd0;
  localparam [3:0] ST_RETIRE  = 4'd1;
  localparam [3:0] ST_CUTOFF  = 4'd2;
  localparam [3:0] ST_BIND    = 4'd3;
  localparam [3:0] ST_REUSE   = 4'd4;
  localparam [3:0] ST_RANGE2  = 4'd5;
  localparam [3:0] ST_RANGE3  = 4'd6;
  localparam [3:0] ST_RANGE4  = 4'd7;
  localparam [3:0] ST_WAIT    = 4'd8;
  localparam [3:0] ST_CLAMP   = 4'd9;
  localparam [3:0] ST_RUN     = 4'd10;

  localparam [143:0] IDENTITY = {24'd0, 24'h100000, 24'd0, 24'd0, 24'd0, 24'h100000};

  reg  [3:0]   state;
  reg  [15:0]  valid;
  reg  [15:0]  released;
  reg  [15:0]  pick_q;
  reg  [15:0]  earliest_q;
  reg  [31:0]  release_base;

  wire [511:0] deadline_table;
  wire [143:0] band_table;
  wire [15:0]  band_zero;
  wire [255:0] ahead;
  wire [15:1]  new_first;
  wire [14:0]  old_first;
  wire [15:0]  released_old;

  // generator
  reg          gen_running;
  reg  [8:0]   gen_band;
  reg  [31:0]  gen_deadline;
  reg  [8:0]   gen_fraction;
  reg  [31:0]  gen_period;
  reg          base_pending;
  reg  [3:0]   gen_index;
  integer      k;

  always @* begin
    gen_index = 4'd0;
    for (k = 15; k >= 0; k = k - 1)
      if (!valid[k])
        gen_index = k[3:0];
  end

  wire        gen_write       = gen_running & gen_enable & ~entry_we & ~(&valid);
  wire        gen_band_zero   = gen_band == 9'd0;
  wire        gen_frame_start = base_pending & gen_band_zero;
  wire [31:0] gen_value       = gen_frame_start ? frame_base : gen_deadline;
  wire [31:0] step_period     = gen_band_zero ? frame_period : gen_period;
  wire [9:0]  fraction_sum    = {1'b0, gen_fraction} + {1'b0, step_period[8:0]};
  wire [31:0] base_step       = frame_base + {9'd0, step_period[31:9]} + {31'd0, fraction_sum[9]};
  wire [31:0] running_step    = gen_deadline + {9'd0, step_period[31:9]} + {31'd0, fraction_sum[9]};
  wire [31:0] gen_step        = gen_frame_start ? base_step : running_step;

  // The frame boundary is the write of band 0, so a FRAME_BASE written while
  // band 511 waits for a free entry still applies to the next frame. A write
  // whose pulse arrives with a band 0 that already takes FRAME_BASE is used up
  // by that band 0, so it must not set base_pending again.
  always @(posedge clk) begin
    if (rst) begin
      gen_running <= 1'b0;
      gen_band <= 9'd0;
      gen_fraction <= 9'd0;
      base_pending <= 1'b0;
    end else if (!gen_enable) begin
      gen_running <= 1'b0;
    end else if (!gen_running) begin
      gen_running <= 1'b1;
      gen_band <= 9'd0;
      gen_fraction <= 9'd0;
      base_pending <= 1'b1;
    end else if (gen_write) begin
      gen_band <= gen_band + 9'd1;
      gen_fraction <= fraction_sum[8:0];
      if (gen_band == 9'd0)
        base_pending <= frame_base_written & ~base_pending;
      else if (frame_base_written)
        base_pending <= 1'b1;
    end else if (frame_base_written) begin
      base_pending <= 1'b1;
    end
  end

  // A frame takes FRAME_PERIOD as band 0 is written and keeps it up to the
  // next band 0, so the fraction is 0 again at every band 0.
  always @(posedge clk) begin
    if (gen_write)
      gen_deadline <= gen_step;
    if (gen_write & gen_band_zero)
      gen_period <= frame_period;
  end

  // table write port, software first
  wire [3:0]  write_index    = entry_we ? entry_index : gen_index;
  wire [31:0] write_deadline = entry_we ? entry_deadline : gen_value;
  wire [8:0]  write_band     = entry_we ? entry_band : gen_band;
  wire        write_valid    = entry_we ? entry_valid : 1'b1;
  wire [15:0] write_select   = (entry_we | gen_write) ? (16'd1 << write_index) : 16'd0;
  wire [15:0] software_select = entry_we ? (16'd1 << entry_index) : 16'd0;
  wire [15:0] retire_select  = (state == ST_RETIRE) ? pick_q : 16'd0;

  always @(posedge clk)
    if (rst)
      valid <= 16'd0;
    else
      valid <= (valid & ~retire_select & ~write_select) | (write_select & {16{write_valid}});

  // entries
  genvar i;
  genvar j;
  generate
    for (i = 0; i < 16; i = i + 1) begin : entry
      wire        entry_clk;
      reg  [31:0] deadline_value;
      reg  [8:0]  band_value;
      reg         band_zero_value;

      clock_gate gate (
        .clk         (clk),
        .enable      (write_select[i] | rst),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        deadline_value <= write_deadline;
        band_value <= write_band;
        band_zero_value <= write_band == 9'd0;
      end

      assign deadline_table[32*i +: 32] = deadline_value;
      assign band_table[9*i +: 9] = band_value;
      assign band_zero[i] = band_zero_value;
      assign released_old[i] = $signed(release_base - deadline_value) >= 0;
      assign ahead[17*i] = 1'b0;

      wire behind = $signed(deadline_value - write_deadline) < 0;

      if (i > 0) begin : later_index
        assign new_first[i] = ~behind;
      end

      if (i < 15) begin : earlier_index
        assign old_first[i] = behind | (deadline_value == write_deadline);
      end
    end

    // ahead[16*x + y]: entry y is due before entry x, ties to the lower index
    for (i = 0; i < 16; i = i + 1) begin : order_row
      for (j = i + 1; j < 16; j = j + 1) begin : order_column
        reg earlier;

        always @(posedge clk)
          if (rst)
            earlier <= 1'b0;
          else if (write_select[i])
            earlier <= new_first[j];
          else if (write_select[j])
            earlier <= old_first[i];

        assign ahead[16*j + i] = earlier;
        assign ahead[16*i + j] = ~earlier;
      end
    end
  endgenerate

  // release, one cycle ahead
  wire        released_new  = $signed(release_base - write_deadline) >= 0;
  wire [15:0] released_next = (write_select & {16{released_new}}) | (~write_select & released_old);

  always @(posedge clk) begin
    release_base <= timebase + {12'd0, release_lead} + 32'd2;
    if (rst)
      released <= 16'd0;
    else
      released <= released_next;
  end

  // earliest released entry and earliest valid entry
  wire [15:0] candidate = valid & released & ~software_select & ~(band_zero & {16{zero_hold}});
  reg  [15:0] pick;
  reg  [15:0] earliest;

  always @* begin
    for (k = 0; k < 16; k = k + 1) begin
      pick[k] = candidate[k] & ~(|(candidate & ahead[16*k +: 16]));
      earliest[k] = valid[k] & ~(|(valid & ahead[16*k +: 16]));
    end
  end

  reg [8:0]  pick_band;
  reg [31:0] pick_deadline;
  reg [8:0]  earliest_band;

  always @* begin
    pick_band = 9'd0;
    pick_deadline = 32'd0;
    earliest_band = 9'd0;
    for (k = 0; k < 16; k = k + 1) begin
      pick_band = pick_band | (band_table[9*k +: 9] & {9{pick_q[k]}});
      pick_deadline = pick_deadline | (deadline_table[32*k +: 32] & {32{pick_q[k]}});
      earliest_band = earliest_band | (band_table[9*k +: 9] & {9{earliest_q[k]}});
    end
  end

  // band in process
  reg  [8:0]   band_number;
  reg  [31:0]  band_due;
  reg  [31:0]  start_soon_limit;
  reg          start_soon;
  reg          range_known;

  // The cutoff is compared in the cycle itself, with timebase no earlier than
  // T - 1, so a band retired after its cutoff asks for its binding in the next
  // cycle. start_soon leads S by two cycles.
  wire [31:0] cutoff_lag     = timebase - bind_time;
  wire        cutoff_reached = ~cutoff_lag[31] | (&cutoff_lag);

  always @(posedge clk)
    if (rst)
      start_soon <= 1'b0;
    else
      start_soon <= $signed(timebase - start_soon_limit) >= 0;

  // row range
  // A reused binding starts its range one cycle later from kept_warp, which
  // keeps bind_reuse out of the select of this wide multiplexer. The lanes
  // take the same warp and start their first job in the same cycle, so that
  // the first coordinates meet the start bounds.
  reg          binding;
  reg          clamp_start;
  reg  [143:0] kept_warp;
  wire         range_fire  = (binding & bind_done & ~bind_reuse) | (state == ST_REUSE);
  wire [143:0] warp_source = binding ? bind_warp : kept_warp;
  wire [23:0]  coef_d      = warp_source[95:72];
  wire [23:0]  coef_e      = warp_source[119:96];
  wire [23:0]  coef_f      = warp_source[143:120];

  assign band_bind = range_fire;
  assign band_warp = warp_source;

  wire signed [39:0] d_wide      = {{16{coef_d[23]}}, coef_d};
  wire signed [39:0] e_wide      = {{16{coef_e[23]}}, coef_e};
  wire signed [39:0] f_wide      = {{16{coef_f[23]}}, coef_f};
  wire signed [39:0] d_negative  = coef_d[23] ? d_wide : 40'sd0;
  wire signed [39:0] d_positive  = coef_d[23] ? 40'sd0 : d_wide;
  wire signed [39:0] e_negative  = coef_e[23] ? e_wide : 40'sd0;
  wire signed [39:0] e_positive  = coef_e[23] ? 40'sd0 : e_wide;
  wire signed [39:0] dy_low      = {{8{dy_min[15]}}, dy_min, 16'd0};
  wire signed [39:0] dy_high     = {{8{dy_max[15]}}, dy_max, 16'd0};
  wire signed [39:0] n_low       = {35'd0, band_number[4:0]};
  wire signed [39:0] n_high      = {36'd0, band_number[8:5]};

  reg  signed [39:0] base_low;
  reg  signed [39:0] base_high;
  reg  signed [39:0] span_min;
  reg  signed [39:0] span_max;
  reg  [19:0]        row_min;
  reg  [19:0]        row_max;
  reg  [10:0]        luma_lo;
  reg  [10:0]        luma_hi;
  reg  [9:0]         chroma_lo;
  reg  [9:0]         chroma_hi;
  reg  [10:0]        luma_top;
  reg  [2:0]         luma_extent;
  reg  [9:0]         chroma_top;
  reg  [1:0]         chroma_extent;
  reg  [7:0]         luma_in_range;
  reg  [3:0]         chroma_in_range;

  // e*4n is split over n[4:0] and n[8:5] to keep the product within one stage
  always @(posedge clk) begin
    if (range_fire) begin
      base_low <= e_wide * n_low + (f_wide <<< 8);
      base_high <= e_wide * n_high;
      span_min <= (d_negative <<< 11) - d_negative + (e_negative <<< 1) + e_negative + dy_low;
      span_max <= (d_positive <<< 11) - d_positive + (e_positive <<< 1) + e_positive + dy_high;
    end
    if (state == ST_RANGE2) begin
      row_min <= 20'(((base_low <<< 2) + (base_high <<< 7) + span_min) >>> 20);
      row_max <= 20'(((base_low <<< 2) + (base_high <<< 7) + span_max) >>> 20);
    end
  end

  // clamp to the ring index ranges
  wire [19:0] luma_floor_min   = row_min;
  wire [19:0] luma_floor_max   = row_max;
  wire [18:0] chroma_floor_min = row_min[19:1];
  wire [18:0] chroma_floor_max = row_max[19:1];

  wire        luma_min_low    = luma_floor_min[19];
  wire        luma_min_high   = ~luma_floor_min[19] & (|luma_floor_min[18:11]);
  wire        luma_max_low    = luma_floor_max[19] & ~(&luma_floor_max[18:0]);
  wire        luma_max_high   = ~luma_floor_max[19] & ((|luma_floor_max[18:11]) | (&luma_floor_max[10:0]));
  wire        chroma_min_low  = chroma_floor_min[18];
  wire        chroma_min_high = ~chroma_floor_min[18] & (|chroma_floor_min[17:10]);
  wire        chroma_max_low  = chroma_floor_max[18] & ~(&chroma_floor_max[17:0]);
  wire        chroma_max_high = ~chroma_floor_max[18] & ((|chroma_floor_max[17:10]) | (&chroma_floor_max[9:0]));

  wire [10:0] luma_lo_next    = luma_min_low ? 11'd0 : luma_min_high ? 11'd2047 : luma_floor_min[10:0];
  wire [10:0] luma_hi_next    = luma_max_low ? 11'd0 : luma_max_high ? 11'd2047 : luma_floor_max[10:0] + 11'd1;
  wire [9:0]  chroma_lo_next  = chroma_min_low ? 10'd0 : chroma_min_high ? 10'd1023 : chroma_floor_min[9:0];
  wire [9:0]  chroma_hi_next  = chroma_max_low ? 10'd0 : chroma_max_high ? 10'd1023 : chroma_floor_max[9:0] + 10'd1;

  always @(posedge clk)
    if (state == ST_RANGE3) begin
      luma_lo <= luma_lo_next;
      luma_hi <= luma_hi_next;
      chroma_lo <= chroma_lo_next;
      chroma_hi <= chroma_hi_next;
    end

  // envelope caps
  // From an odd Llo, row Llo + 7 is even and carries chroma row Clo + 4, whose
  // slot holds Clo, so the luma range stops at Llo + 6.
  wire [10:0] luma_span   = luma_hi - luma_lo;
  wire [9:0]  chroma_span = chroma_hi - chroma_lo;
  wire [2:0]  luma_limit  = luma_lo[0] ? 3'd6 : 3'd7;
  wire        luma_cap    = (|luma_span[10:3]) | (luma_span[2:0] > luma_limit);
  wire        chroma_cap  = |chroma_span[9:2];
  wire [2:0]  luma_reach  = luma_cap ? luma_limit : luma_span[2:0];
  reg  [7:0]  luma_in_range_next;
  reg  [3:0]  chroma_in_range_next;
  reg  [2:0]  luma_offset;
  reg  [1:0]  chroma_offset;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      luma_offset = k[2:0] - luma_lo[2:0];
      luma_in_range_next[k] = luma_offset <= luma_reach;
    end
    for (k = 0; k < 4; k = k + 1) begin
      chroma_offset = k[1:0] - chroma_lo[1:0];
      chroma_in_range_next[k] = chroma_cap | (chroma_offset <= chroma_span[1:0]);
    end
  end

  wire [10:0] luma_top_next   = luma_cap ? luma_lo + {8'd0, luma_limit} : luma_hi;
  wire [9:0]  chroma_top_next = chroma_cap ? chroma_lo + 10'd3 : chroma_hi;

  always @(posedge clk)
    if (state == ST_RANGE4) begin
      luma_top <= luma_top_next;
      luma_extent <= luma_reach;
      chroma_top <= chroma_top_next;
      chroma_extent <= chroma_cap ? 2'd3 : chroma_span[1:0];
      luma_in_range <= luma_in_range_next;
      chroma_in_range <= chroma_in_range_next;
    end

  // residency of the range, registered every cycle
  reg  [7:0]  luma_ok;
  reg  [3:0]  chroma_ok;
  reg         ovl_ok;
  reg  [7:0]  luma_snapshot;
  reg  [3:0]  chroma_snapshot;
  reg         ovl_snapshot;
  reg  [7:0]  luma_ok_next;
  reg  [3:0]  chroma_ok_next;
  reg  [7:0]  luma_upper;
  reg  [7:0]  chroma_upper;
  wire [7:0]  luma_group_next   = luma_lo[10:3] + 8'd1;
  wire [7:0]  chroma_group_next = chroma_lo[9:2] + 8'd1;
  wire [1:0]  ovl_slot_even     = {band_number[0], 1'b0};
  wire [1:0]  ovl_slot_odd      = {band_number[0], 1'b1};
  wire [9:0]  ovl_row_even      = ovl_slot_row[10*ovl_slot_even +: 10];
  wire [9:0]  ovl_row_odd       = ovl_slot_row[10*ovl_slot_odd +: 10];
  wire        ovl_ok_next       = ovl_resident[ovl_slot_even] & (ovl_row_even == {band_number, 1'b0})
                                & ovl_resident[ovl_slot_odd] & (ovl_row_odd == {band_number, 1'b1});

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      luma_upper = (k[2:0] < luma_lo[2:0]) ? luma_group_next : luma_lo[10:3];
      luma_ok_next[k] = luma_resident[k] & (luma_row[11*k +: 11] == {luma_upper, k[2:0]});
    end
    for (k = 0; k < 4; k = k + 1) begin
      chroma_upper = (k[1:0] < chroma_lo[1:0]) ? chroma_group_next : chroma_lo[9:2];
      chroma_ok_next[k] = chroma_resident[k] & (chroma_row[10*k +: 10] == {chroma_upper, k[1:0]});
    end
  end

  always @(posedge clk) begin
    luma_ok <= luma_ok_next;
    chroma_ok <= chroma_ok_next;
    ovl_ok <= ovl_ok_next;
  end

  // A slot can still be dropped by a row admitted on the floor used before
  // binding, so the start also checks the resident flags of this cycle.
  wire [7:0] luma_live   = luma_ok & luma_resident;
  wire [3:0] chroma_live = chroma_ok & chroma_resident;
  wire       ovl_live    = ovl_ok & ovl_resident[ovl_slot_even] & ovl_resident[ovl_slot_odd];
  wire       rows_ready  = (&(luma_live | ~luma_in_range)) & (&(chroma_live | ~chroma_in_range)) & ovl_live;

  // clamp at the latest start
  wire [15:0] luma_double   = {luma_snapshot, luma_snapshot} >> luma_lo[2:0];
  wire [7:0]  chroma_double = {chroma_snapshot, chroma_snapshot} >> chroma_lo[1:0];
  reg  [7:0]  luma_window;
  reg  [3:0]  chroma_window;
  reg  [2:0]  luma_first_missing;
  reg  [1:0]  chroma_first_missing;

  always @* begin
    for (k = 0; k < 8; k = k + 1)
      luma_window[k] = ~luma_double[k] & (k[2:0] <= luma_extent);
    for (k = 0; k < 4; k = k + 1)
      chroma_window[k] = ~chroma_double[k] & (k[1:0] <= chroma_extent);
    luma_first_missing = 3'd0;
    for (k = 7; k >= 0; k = k - 1)
      if (luma_window[k])
        luma_first_missing = k[2:0];
    chroma_first_missing = 2'd0;
    for (k = 3; k >= 0; k = k - 1)
      if (chroma_window[k])
        chroma_first_missing = k[1:0];
  end

  wire        luma_cut     = |luma_window;
  wire        chroma_cut   = |chroma_window;
  wire        luma_empty   = luma_cut & (luma_first_missing == 3'd0);
  wire        chroma_empty = chroma_cut & (chroma_first_missing == 2'd0);
  wire [10:0] luma_kept    = luma_lo + {8'd0, luma_first_missing} - 11'd1;
  wire [9:0]  chroma_kept  = chroma_lo + {8'd0, chroma_first_missing} - 10'd1;

  // sequence
  always @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      band_busy <= 1'b0;
      bind_req <= 1'b0;
      extent_req <= 1'b0;
      clamp_start <= 1'b0;
      binding <= 1'b0;
      range_known <= 1'b0;
      pick_q <= 16'd0;
      cnt_fallback <= 1'b0;
      cnt_reuse <= 1'b0;
      cnt_env_clamp <= 1'b0;
      cnt_res_clamp <= 1'b0;
      cnt_camera_only <= 1'b0;
    end else begin
      bind_req <= 1'b0;
      extent_req <= 1'b0;
      clamp_start <= 1'b0;
      cnt_fallback <= 1'b0;
      cnt_reuse <= 1'b0;
      cnt_env_clamp <= 1'b0;
      cnt_res_clamp <= 1'b0;
      cnt_camera_only <= 1'b0;

      case (state)
        ST_IDLE: begin
          pick_q <= pick;
          if (|pick)
            state <= ST_RETIRE;
        end
        ST_RETIRE: begin
          band_busy <= 1'b1;
          extent_req <= 1'b1;
          range_known <= 1'b0;
          state <= ST_CUTOFF;
        end
        ST_CUTOFF:
          if (cutoff_reached) begin
            bind_req <= 1'b1;
            binding <= 1'b1;
            state <= ST_BIND;
          end
        ST_BIND:
          if (bind_done) begin
            binding <= 1'b0;
            cnt_fallback <= bind_fallback;
            cnt_reuse <= bind_reuse;
            state <= bind_reuse ? ST_REUSE : ST_RANGE2;
          end
        ST_REUSE:
          state <= ST_RANGE2;
        ST_RANGE2:
          state <= ST_RANGE3;
        ST_RANGE3: begin
          range_known <= 1'b1;
          state <= ST_RANGE4;
        end
        ST_RANGE4: begin
          cnt_env_clamp <= luma_cap | chroma_cap;
          state <= ST_WAIT;
        end
        ST_WAIT:
          if (rows_ready)
            state <= ST_RUN;
          else if (start_soon) begin
            state <= ST_CLAMP;
          end
        ST_CLAMP: begin
          clamp_start <= 1'b1;
          cnt_res_clamp <= luma_cut | chroma_cut;
          cnt_camera_only <= ~ovl_snapshot;
          state <= ST_RUN;
        end
        ST_RUN:
          if (band_reads_done) begin
            band_busy <= 1'b0;
            range_known <= 1'b0;
            state <= ST_IDLE;
          end
        default:
          state <= ST_IDLE;
      endcase
    end
  end

  // band registers
  always @(posedge clk) begin
    if (state == ST_RETIRE) begin
      band_number <= pick_band;
      band_due <= pick_deadline;
    end
    if (rst) begin
      bind_time <= 32'd0;
      start_soon_limit <= 32'd0;
      extent_row <= 4'd0;
      extent_swap <= 1'b0;
    end else if (state == ST_RETIRE) begin
      bind_time <= pick_deadline - {12'd0, cutoff_lead};
      extent_row <= pick_band[8:5];
      extent_swap <= pick_band == 9'd0;
    end else if (extent_req) begin
      start_soon_limit <= band_due - {12'd0, start_lead} - 32'd3;
    end
    if (state == ST_WAIT) begin
      luma_snapshot <= luma_live;
      chroma_snapshot <= chroma_live;
      ovl_snapshot <= ovl_live;
    end
  end

  // A reused binding keeps kept_warp, which holds the previous band's warp
  // (identity after reset).
  wire bind_load = (state == ST_BIND) & bind_done;
  wire bind_clk;

  clock_gate bind_gate (
    .clk         (clk),
    .enable      (bind_load | rst),
    .test_enable (scan_en),
    .gclk        (bind_clk)
  );

  always @(posedge bind_clk) begin
    if (rst) begin
      kept_warp <= IDENTITY;
      band_deadline <= 32'd0;
    end else begin
      if (!bind_reuse)
        kept_warp <= bind_warp;
      band_deadline <= band_due;
    end
  end

  assign band_n = band_number;

  // start bounds, frozen for the band
  // The bounds of a start with every row resident are set a cycle ahead, so
  // that the start in WAIT goes to tap_fetch without a register.
  assign band_start = ((state == ST_WAIT) & rows_ready) | clamp_start;

  always @(posedge clk)
    if (rst) begin
      start_luma_lo <= 11'd0;
      start_luma_hi <= 11'd0;
      start_luma_blank <= 1'b1;
      start_chroma_lo <= 10'd0;
      start_chroma_hi <= 10'd0;
      start_chroma_blank <= 1'b1;
      start_ovl_enable <= 1'b0;
    end else if (state == ST_RANGE4) begin
      start_luma_lo <= luma_lo;
      start_luma_hi <= luma_top_next;
      start_luma_blank <= 1'b0;
      start_chroma_lo <= chroma_lo;
      start_chroma_hi <= chroma_top_next;
      start_chroma_blank <= 1'b0;
      start_ovl_enable <= 1'b1;
    end else if (state == ST_CLAMP) begin
      start_luma_lo <= luma_lo;
      start_luma_hi <= luma_empty ? luma_lo : luma_cut ? luma_kept : luma_top;
      start_luma_blank <= luma_empty;
      start_chroma_lo <= chroma_lo;
      start_chroma_hi <= chroma_empty ? chroma_lo : chroma_cut ? chroma_kept : chroma_top;
      start_chroma_blank <= chroma_empty;
      start_ovl_enable <= ovl_snapshot;
    end

  // hold floors for ingest
  wire [8:0] hold_band = band_busy ? band_number : earliest_band;

  always @(posedge clk)
    if (rst) begin
      earliest_q <= 16'd0;
      hold_active <= 1'b0;
      hold_luma_floor <= 11'd0;
      hold_ovl_floor <= 10'd0;
    end else begin
      earliest_q <= earliest;
      hold_active <= band_busy | (|earliest_q);
      hold_luma_floor <= range_known ? luma_lo : {hold_band, 2'b00} - {7'd0, row_margin};
      hold_ovl_floor <= {hold_band, 1'b0};
    end

endmodule
