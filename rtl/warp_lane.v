module warp_lane #(
  parameter LANE  = 0,
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         band_bind,
  input  wire [143:0] band_warp,

  input  wire         job_valid,
  input  wire [10:0]  job_x,
  input  wire [10:0]  job_y,
  input  wire         job_first,
  input  wire         job_last,

  input  wire [31:0]  mesh_n00,
  input  wire [31:0]  mesh_n10,
  input  wire [31:0]  mesh_n01,
  input  wire [31:0]  mesh_n11,

  output reg          coord_valid,
  output reg  [20:0]  coord_u4,
  output reg  [20:0]  coord_v4,
  output reg          coord_first,
  output reg          coord_last,

  input  wire         tap_valid,
  input  wire [31:0]  tap_luma,
  input  wire [3:0]   tap_fx,
  input  wire [3:0]   tap_fy,
  input  wire [31:0]  tap_cb,
  input  wire [31:0]  tap_cr,
  input  wire [3:0]   tap_fxc,
  input  wire [3:0]   tap_fyc,
  input  wire         tap_luma_blank,
  input  wire         tap_chroma_blank,
  input  wire [31:0]  tap_ovl,
  input  wire         tap_ovl_enable,
  input  wire         tap_first,
  input  wire         tap_last,

  output reg          pix_valid,
  output reg  [29:0]  pix_rgb,
  output reg          pix_first,
  output reg          pix_last
);

  // band warp, loaded at binding
  wire warp_clk;
  reg  [143:0] warp;

  clock_gate warp_gate (
    .clk         (clk),
    .enable      (band_bind | rst),
    .test_enable (scan_en),
    .gclk        (warp_clk)
  );

  always @(posedge warp_clk) begin
    warp <= band_warp;
  end

  wire signed [23:0] coef_a = warp[23:0];
  wire signed [23:0] coef_b = warp[47:24];
  wire signed [23:0] coef_c = warp[71:48];
  wire signed [23:0] coef_d = warp[95:72];
  wire signed [23:0] coef_e = warp[119:96];
  wire signed [23:0] coef_f = warp[143:120];

  // coordinate valid and markers
  reg       coord_valid_1;
  reg       coord_valid_2;
  reg       coord_valid_3;
  reg [1:0] coord_mark_1;
  reg [1:0] coord_mark_2;
  reg [1:0] coord_mark_3;

  always @(posedge clk) begin
    if (rst) begin
      coord_valid_1 <= 1'b0;
      coord_valid_2 <= 1'b0;
      coord_valid_3 <= 1'b0;
      coord_valid   <= 1'b0;
      coord_mark_1  <= 2'b00;
      coord_mark_2  <= 2'b00;
      coord_mark_3  <= 2'b00;
      coord_first   <= 1'b0;
      coord_last    <= 1'b0;
    end else begin
      coord_valid_1 <= job_valid;
      coord_valid_2 <= coord_valid_1;
      coord_valid_3 <= coord_valid_2;
      coord_valid   <= coord_valid_3;
      coord_mark_1  <= {job_valid & job_first, job_valid & job_last};
      coord_mark_2  <= coord_mark_1;
      coord_mark_3  <= coord_mark_2;
      coord_first   <= coord_mark_3[1];
      coord_last    <= coord_mark_3[0];
    end
  end

  // job row and run starts
  wire       coord_clk_1;
  reg [10:0] pos_y;
  reg        row_start_1;
  reg        cell_start_1;

  clock_gate coord_gate_1 (
    .clk         (clk),
    .enable      (job_valid | rst),
    .test_enable (scan_en),
    .gclk        (coord_clk_1)
  );

  always @(posedge coord_clk_1) begin
    pos_y        <= job_y;
    row_start_1  <= job_x == 11'd0;
    cell_start_1 <= job_x[6:0] == 7'd0;
  end

  // row terms b*y + (c << 10) in two halves of y
  wire signed [6:0]  y_low  = {1'b0, pos_y[5:0]};
  wire signed [5:0]  y_high = {1'b0, pos_y[10:6]};

  wire signed [30:0] u_offset = {{3{coef_c[23]}}, coef_c, 4'd0};
  wire signed [30:0] v_offset = {{3{coef_f[23]}}, coef_f, 4'd0};

  wire signed [30:0] u_low  = coef_b * y_low;
  wire signed [30:0] u_high = coef_b * y_high + u_offset;
  wire signed [30:0] v_low  = coef_e * y_low;
  wire signed [30:0] v_high = coef_e * y_high + v_offset;

  // column terms a*x and d*x are accumulated, which holds only for the raster job order
  // (each row starts at x = 0 and x steps by LANES), so the sum restarts at every row start
  wire [35:0] a_wide = {{12{coef_a[23]}}, coef_a};
  wire [35:0] d_wide = {{12{coef_d[23]}}, coef_d};

  wire [35:0] a_step  = LANES == 1 ? a_wide : {a_wide[34:0], 1'b0};
  wire [35:0] d_step  = LANES == 1 ? d_wide : {d_wide[34:0], 1'b0};
  wire [35:0] a_first = LANE == 0 ? 36'd0 : a_wide;
  wire [35:0] d_first = LANE == 0 ? 36'd0 : d_wide;

  // vertical mesh interpolation at both cell columns
  wire signed [15:0] dx00 = mesh_n00[15:0];
  wire signed [15:0] dy00 = mesh_n00[31:16];
  wire signed [15:0] dx10 = mesh_n10[15:0];
  wire signed [15:0] dy10 = mesh_n10[31:16];

  wire signed [16:0] dx_left_span  = {mesh_n01[15], mesh_n01[15:0]} - {mesh_n00[15], mesh_n00[15:0]};
  wire signed [16:0] dx_right_span = {mesh_n11[15], mesh_n11[15:0]} - {mesh_n10[15], mesh_n10[15:0]};
  wire signed [16:0] dy_left_span  = {mesh_n01[31], mesh_n01[31:16]} - {mesh_n00[31], mesh_n00[31:16]};
  wire signed [16:0] dy_right_span = {mesh_n11[31], mesh_n11[31:16]} - {mesh_n10[31], mesh_n10[31:16]};

  wire signed [22:0] dx_left_base  = {dx00, 7'd0};
  wire signed [22:0] dx_right_base = {dx10, 7'd0};
  wire signed [22:0] dy_left_base  = {dy00, 7'd0};
  wire signed [22:0] dy_right_base = {dy10, 7'd0};

  wire signed [7:0]  frac_y = {1'b0, pos_y[6:0]};

  wire signed [22:0] dx_left  = dx_left_base + dx_left_span * frac_y;
  wire signed [22:0] dx_right = dx_right_base + dx_right_span * frac_y;
  wire signed [22:0] dy_left  = dy_left_base + dy_left_span * frac_y;
  wire signed [22:0] dy_right = dy_right_base + dy_right_span * frac_y;

  wire              coord_clk_2;
  reg signed [30:0] u_low_2;
  reg signed [30:0] u_high_2;
  reg signed [30:0] v_low_2;
  reg signed [30:0] v_high_2;
  reg [35:0]        u_column_2;
  reg [35:0]        v_column_2;
  reg signed [22:0] dx_left_2;
  reg signed [22:0] dx_right_2;
  reg signed [22:0] dy_left_2;
  reg signed [22:0] dy_right_2;
  reg               cell_start_2;

  clock_gate coord_gate_2 (
    .clk         (clk),
    .enable      (coord_valid_1 | rst),
    .test_enable (scan_en),
    .gclk        (coord_clk_2)
  );

  always @(posedge coord_clk_2) begin
    u_low_2      <= u_low;
    u_high_2     <= u_high;
    v_low_2      <= v_low;
    v_high_2     <= v_high;
    u_column_2   <= row_start_1 ? a_first : u_column_2 + a_step;
    v_column_2   <= row_start_1 ? d_first : v_column_2 + d_step;
    dx_left_2    <= dx_left;
    dx_right_2   <= dx_right;
    dy_left_2    <= dy_left;
    dy_right_2   <= dy_right;
    cell_start_2 <= cell_start_1;
  end

  // affine sum
  wire [36:0] u_affine = {{6{u_low_2[30]}}, u_low_2} + {u_high_2, 6'd0} + {u_column_2[35], u_column_2};
  wire [36:0] v_affine = {{6{v_low_2[30]}}, v_low_2} + {v_high_2, 6'd0} + {v_column_2[35], v_column_2};

  // horizontal mesh interpolation, accumulated along the cell from its first column
  wire [29:0] dx_left_wide  = {{7{dx_left_2[22]}}, dx_left_2};
  wire [29:0] dx_right_wide = {{7{dx_right_2[22]}}, dx_right_2};
  wire [29:0] dy_left_wide  = {{7{dy_left_2[22]}}, dy_left_2};
  wire [29:0] dy_right_wide = {{7{dy_right_2[22]}}, dy_right_2};

  wire [29:0] dx_span = dx_right_wide - dx_left_wide;
  wire [29:0] dy_span = dy_right_wide - dy_left_wide;

  wire [29:0] dx_step  = LANES == 1 ? dx_span : {dx_span[28:0], 1'b0};
  wire [29:0] dy_step  = LANES == 1 ? dy_span : {dy_span[28:0], 1'b0};
  wire [29:0] dx_first = LANE == 0 ? {dx_left_2, 7'd0} : {dx_left_2, 7'd0} + dx_span;
  wire [29:0] dy_first = LANE == 0 ? {dy_left_2, 7'd0} : {dy_left_2, 7'd0} + dy_span;

  wire        coord_clk_3;
  reg  [36:0] u_affine_3;
  reg  [36:0] v_affine_3;
  reg  [29:0] mesh_x_3;
  reg  [29:0] mesh_y_3;

  clock_gate coord_gate_3 (
    .clk         (clk),
    .enable      (coord_valid_2 | rst),
    .test_enable (scan_en),
    .gclk        (coord_clk_3)
  );

  always @(posedge coord_clk_3) begin
    u_affine_3 <= u_affine;
    v_affine_3 <= v_affine;
    mesh_x_3   <= cell_start_2 ? dx_first : mesh_x_3 + dx_step;
    mesh_y_3   <= cell_start_2 ? dy_first : mesh_y_3 + dy_step;
  end

  // source position in 2^-20 pixel, output in 1/16 pixel
  /* verilator lint_off UNUSEDSIGNAL */
  wire [36:0] u_full = u_affine_3 + {{5{mesh_x_3[29]}}, mesh_x_3, 2'b00};
  wire [36:0] v_full = v_affine_3 + {{5{mesh_y_3[29]}}, mesh_y_3, 2'b00};
  /* verilator lint_on UNUSEDSIGNAL */

  wire coord_clk_out;

  clock_gate coord_gate_out (
    .clk         (clk),
    .enable      (coord_valid_3 | rst),
    .test_enable (scan_en),
    .gclk        (coord_clk_out)
  );

  always @(posedge coord_clk_out) begin
    coord_u4 <= u_full[36:16];
    coord_v4 <= v_full[36:16];
  end

  // pixel valid and markers
  reg       pixel_valid_1;
  reg       pixel_valid_2;
  reg       pixel_valid_3;
  reg       pixel_valid_4;
  reg [1:0] pixel_mark_1;
  reg [1:0] pixel_mark_2;
  reg [1:0] pixel_mark_3;
  reg [1:0] pixel_mark_4;

  always @(posedge clk) begin
    if (rst) begin
      pixel_valid_1 <= 1'b0;
      pixel_valid_2 <= 1'b0;
      pixel_valid_3 <= 1'b0;
      pixel_valid_4 <= 1'b0;
      pix_valid     <= 1'b0;
      pixel_mark_1  <= 2'b00;
      pixel_mark_2  <= 2'b00;
      pixel_mark_3  <= 2'b00;
      pixel_mark_4  <= 2'b00;
      pix_first     <= 1'b0;
      pix_last      <= 1'b0;
    end else begin
      pixel_valid_1 <= tap_valid;
      pixel_valid_2 <= pixel_valid_1;
      pixel_valid_3 <= pixel_valid_2;
      pixel_valid_4 <= pixel_valid_3;
      pix_valid     <= pixel_valid_4;
      pixel_mark_1  <= {tap_valid & tap_first, tap_valid & tap_last};
      pixel_mark_2  <= pixel_mark_1;
      pixel_mark_3  <= pixel_mark_2;
      pixel_mark_4  <= pixel_mark_3;
      pix_first     <= pixel_mark_4[1];
      pix_last      <= pixel_mark_4[0];
    end
  end

  // horizontal bilinear
  wire signed [4:0]  luma_fx   = {1'b0, tap_fx};
  wire signed [4:0]  chroma_fx = {1'b0, tap_fxc};

  wire signed [12:0] luma_base0 = {1'b0, tap_luma[7:0], 4'd0};
  wire signed [12:0] luma_base1 = {1'b0, tap_luma[23:16], 4'd0};
  wire signed [12:0] cb_base0   = {1'b0, tap_cb[7:0], 4'd0};
  wire signed [12:0] cb_base1   = {1'b0, tap_cb[23:16], 4'd0};
  wire signed [12:0] cr_base0   = {1'b0, tap_cr[7:0], 4'd0};
  wire signed [12:0] cr_base1   = {1'b0, tap_cr[23:16], 4'd0};

  wire signed [8:0]  luma_span0 = {1'b0, tap_luma[15:8]} - {1'b0, tap_luma[7:0]};
  wire signed [8:0]  luma_span1 = {1'b0, tap_luma[31:24]} - {1'b0, tap_luma[23:16]};
  wire signed [8:0]  cb_span0   = {1'b0, tap_cb[15:8]} - {1'b0, tap_cb[7:0]};
  wire signed [8:0]  cb_span1   = {1'b0, tap_cb[31:24]} - {1'b0, tap_cb[23:16]};
  wire signed [8:0]  cr_span0   = {1'b0, tap_cr[15:8]} - {1'b0, tap_cr[7:0]};
  wire signed [8:0]  cr_span1   = {1'b0, tap_cr[31:24]} - {1'b0, tap_cr[23:16]};

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [12:0] luma_h0 = luma_base0 + luma_span0 * luma_fx;
  wire signed [12:0] luma_h1 = luma_base1 + luma_span1 * luma_fx;
  wire signed [12:0] cb_h0   = cb_base0 + cb_span0 * chroma_fx;
  wire signed [12:0] cb_h1   = cb_base1 + cb_span1 * chroma_fx;
  wire signed [12:0] cr_h0   = cr_base0 + cr_span0 * chroma_fx;
  wire signed [12:0] cr_h1   = cr_base1 + cr_span1 * chroma_fx;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [8:0] alpha = tap_ovl_enable ? {1'b0, tap_ovl[31:24]} + {8'd0, tap_ovl[31]} : 9'd0;

  wire        pixel_clk_1;
  reg  [11:0] luma_h0_1;
  reg  [11:0] luma_h1_1;
  reg  [11:0] cb_h0_1;
  reg  [11:0] cb_h1_1;
  reg  [11:0] cr_h0_1;
  reg  [11:0] cr_h1_1;
  reg  [3:0]  luma_fy_1;
  reg  [3:0]  chroma_fy_1;
  reg         luma_blank_1;
  reg         chroma_blank_1;
  reg  [23:0] overlay_1;
  reg  [8:0]  alpha_1;

  clock_gate pixel_gate_1 (
    .clk         (clk),
    .enable      (tap_valid | rst),
    .test_enable (scan_en),
    .gclk        (pixel_clk_1)
  );

  always @(posedge pixel_clk_1) begin
    luma_h0_1      <= luma_h0[11:0];
    luma_h1_1      <= luma_h1[11:0];
    cb_h0_1        <= cb_h0[11:0];
    cb_h1_1        <= cb_h1[11:0];
    cr_h0_1        <= cr_h0[11:0];
    cr_h1_1        <= cr_h1[11:0];
    luma_fy_1      <= tap_fy;
    chroma_fy_1    <= tap_fyc;
    luma_blank_1   <= tap_luma_blank;
    chroma_blank_1 <= tap_chroma_blank;
    overlay_1      <= tap_ovl[23:0];
    alpha_1        <= alpha;
  end

  // vertical bilinear with rounding
  wire signed [4:0]  luma_fy   = {1'b0, luma_fy_1};
  wire signed [4:0]  chroma_fy = {1'b0, chroma_fy_1};

  wire signed [16:0] luma_base = {1'b0, luma_h0_1, 4'd0};
  wire signed [16:0] cb_base   = {1'b0, cb_h0_1, 4'd0};
  wire signed [16:0] cr_base   = {1'b0, cr_h0_1, 4'd0};

  wire signed [12:0] luma_span = {1'b0, luma_h1_1} - {1'b0, luma_h0_1};
  wire signed [12:0] cb_span   = {1'b0, cb_h1_1} - {1'b0, cb_h0_1};
  wire signed [12:0] cr_span   = {1'b0, cr_h1_1} - {1'b0, cr_h0_1};

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [16:0] luma_sum = luma_base + luma_span * luma_fy + 17'sd32;
  wire signed [16:0] cb_sum   = cb_base + cb_span * chroma_fy + 17'sd32;
  wire signed [16:0] cr_sum   = cr_base + cr_span * chroma_fy + 17'sd32;
  /* verilator lint_on UNUSEDSIGNAL */

  wire        pixel_clk_2;
  reg  [9:0]  luma_2;
  reg  [9:0]  cb_2;
  reg  [9:0]  cr_2;
  reg  [23:0] overlay_2;
  reg  [8:0]  alpha_2;

  clock_gate pixel_gate_2 (
    .clk         (clk),
    .enable      (pixel_valid_1 | rst),
    .test_enable (scan_en),
    .gclk        (pixel_clk_2)
  );

  always @(posedge pixel_clk_2) begin
    luma_2    <= luma_blank_1 ? 10'd0 : luma_sum[15:6];
    cb_2      <= chroma_blank_1 ? 10'd512 : cb_sum[15:6];
    cr_2      <= chroma_blank_1 ? 10'd512 : cr_sum[15:6];
    overlay_2 <= overlay_1;
    alpha_2   <= alpha_1;
  end

  // yuv to rgb with the coefficients in signed digits; y joins the sum above the rounding point
  wire signed [22:0] luma_w = {3'b000, luma_2, 10'd0};
  wire signed [22:0] cb_w   = {{14{~cb_2[9]}}, cb_2[8:0]};
  wire signed [22:0] cr_w   = {{14{~cr_2[9]}}, cr_2[8:0]};

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [22:0] red_sum = luma_w + (cr_w <<< 11) - (cr_w <<< 9) + (cr_w <<< 6) + (cr_w <<< 4)
                               - (cr_w <<< 2) + cr_w + 23'sd512;
  wire signed [22:0] blue_sum = luma_w + (cb_w <<< 11) - (cb_w <<< 7) - (cb_w <<< 4) - (cb_w <<< 2)
                                + 23'sd512;

  // green subtracts a floored term, which equals adding the ceiling of its negation
  wire signed [22:0] green_sum = luma_w - (cb_w <<< 8) + (cb_w <<< 6) - (cr_w <<< 9) + (cr_w <<< 5)
                                 + cr_w + 23'sd511;
  /* verilator lint_on UNUSEDSIGNAL */

  wire               pixel_clk_3;
  reg  signed [12:0] red_3;
  reg  signed [12:0] green_3;
  reg  signed [12:0] blue_3;
  reg  [23:0]        overlay_3;
  reg  [8:0]         alpha_3;

  clock_gate pixel_gate_3 (
    .clk         (clk),
    .enable      (pixel_valid_2 | rst),
    .test_enable (scan_en),
    .gclk        (pixel_clk_3)
  );

  always @(posedge pixel_clk_3) begin
    red_3     <= red_sum[22:10];
    green_3   <= green_sum[22:10];
    blue_3    <= blue_sum[22:10];
    overlay_3 <= overlay_2;
    alpha_3   <= alpha_2;
  end

  // clamp and overlay difference
  wire [9:0] red_clamped   = red_3[12] ? 10'd0 : (|red_3[11:10] ? 10'd1023 : red_3[9:0]);
  wire [9:0] green_clamped = green_3[12] ? 10'd0 : (|green_3[11:10] ? 10'd1023 : green_3[9:0]);
  wire [9:0] blue_clamped  = blue_3[12] ? 10'd0 : (|blue_3[11:10] ? 10'd1023 : blue_3[9:0]);

  wire [10:0] red_overlay   = {1'b0, overlay_3[7:0], overlay_3[7:6]};
  wire [10:0] green_overlay = {1'b0, overlay_3[15:8], overlay_3[15:14]};
  wire [10:0] blue_overlay  = {1'b0, overlay_3[23:16], overlay_3[23:22]};

  wire        pixel_clk_4;
  reg  [9:0]  red_4;
  reg  [9:0]  green_4;
  reg  [9:0]  blue_4;
  reg  [10:0] red_delta_4;
  reg  [10:0] green_delta_4;
  reg  [10:0] blue_delta_4;
  reg  [8:0]  alpha_4;

  clock_gate pixel_gate_4 (
    .clk         (clk),
    .enable      (pixel_valid_3 | rst),
    .test_enable (scan_en),
    .gclk        (pixel_clk_4)
  );

  always @(posedge pixel_clk_4) begin
    red_4         <= red_clamped;
    green_4       <= green_clamped;
    blue_4        <= blue_clamped;
    red_delta_4   <= red_overlay - {1'b0, red_clamped};
    green_delta_4 <= green_overlay - {1'b0, green_clamped};
    blue_delta_4  <= blue_overlay - {1'b0, blue_clamped};
    alpha_4       <= alpha_3;
  end

  // blend as camera + (overlay - camera) * alpha
  wire signed [9:0]  alpha_s = {1'b0, alpha_4};

  wire signed [18:0] red_base   = {1'b0, red_4, 8'd128};
  wire signed [18:0] green_base = {1'b0, green_4, 8'd128};
  wire signed [18:0] blue_base  = {1'b0, blue_4, 8'd128};

  wire signed [10:0] red_delta   = red_delta_4;
  wire signed [10:0] green_delta = green_delta_4;
  wire signed [10:0] blue_delta  = blue_delta_4;

  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [18:0] red_out   = red_base + red_delta * alpha_s;
  wire signed [18:0] green_out = green_base + green_delta * alpha_s;
  wire signed [18:0] blue_out  = blue_base + blue_delta * alpha_s;
  /* verilator lint_on UNUSEDSIGNAL */

  wire pixel_clk_out;

  clock_gate pixel_gate_out (
    .clk         (clk),
    .enable      (pixel_valid_4 | rst),
    .test_enable (scan_en),
    .gclk        (pixel_clk_out)
  );

  always @(posedge pixel_clk_out) begin
    pix_rgb <= {red_out[17:8], green_out[17:8], blue_out[17:8]};
  end

endmodule
