module ingest (
  input  wire         clk,
  input  wire         rst,
  input  wire         rst_early,
  input  wire         scan_en,
  input  wire [31:0]  timebase,
  input  wire         cam_valid,
  input  wire         cam_first,
  input  wire         cam_last,
  input  wire [63:0]  cam_data,
  output reg          cam_ready,
  input  wire         pose_valid,
  input  wire         pose_last,
  input  wire [63:0]  pose_data,
  output reg          pose_ready,
  input  wire         ovl_valid,
  input  wire         ovl_first,
  input  wire         ovl_last,
  input  wire [63:0]  ovl_data,
  output reg          ovl_ready,
  input  wire         hold_active,
  input  wire [10:0]  hold_luma_floor,
  input  wire [9:0]   hold_ovl_floor,
  output reg  [87:0]  luma_row,
  output reg  [7:0]   luma_resident,
  output reg  [39:0]  chroma_row,
  output reg  [3:0]   chroma_resident,
  output reg  [39:0]  ovl_slot_row,
  output reg  [3:0]   ovl_resident,
  output reg  [7:0]   luma_we,
  output reg  [3:0]   chroma_we,
  output reg  [7:0]   ring_cam_waddr,
  output reg  [63:0]  ring_cam_wdata,
  output reg  [7:0]   ovl_we,
  output reg  [7:0]   ring_ovl_waddr,
  output reg  [63:0]  ring_ovl_wdata,
  output wire         pose_wr,
  output wire [143:0] pose_coef,
  output wire [31:0]  pose_stamp,
  output reg  [10:0]  cam_row,
  output reg  [31:0]  cam_stamp,
  output reg  [31:0]  cam_arrival,
  output reg  [31:0]  pose_stamp_last,
  output reg  [31:0]  pose_arrival,
  output reg  [9:0]   ovl_row,
  output reg  [31:0]  ovl_arrival
);

  localparam [1:0] ROW_IDLE  = 2'd0;
  localparam [1:0] ROW_CHECK = 2'd1;
  localparam [1:0] ROW_OPEN  = 2'd2;

  reg [31:0] timebase_last;

  always @(posedge clk)
    timebase_last <= timebase;

  // input registers
  reg        cam_beat;
  reg        cam_beat_first;
  reg        cam_beat_last;
  reg [63:0] cam_beat_data;
  reg        pose_beat;
  reg        pose_beat_last;
  reg [63:0] pose_beat_data;
  reg        ovl_beat;
  reg        ovl_beat_first;
  reg        ovl_beat_last;
  reg [63:0] ovl_beat_data;

  always @(posedge clk) begin
    if (rst) begin
      cam_beat <= 1'b0;
      pose_beat <= 1'b0;
      ovl_beat <= 1'b0;
    end else begin
      cam_beat <= cam_valid & cam_ready;
      pose_beat <= pose_valid & pose_ready;
      ovl_beat <= ovl_valid & ovl_ready;
    end
    cam_beat_first <= cam_first;
    cam_beat_last <= cam_last;
    cam_beat_data <= cam_data;
    pose_beat_last <= pose_last;
    pose_beat_data <= pose_data;
    ovl_beat_first <= ovl_first;
    ovl_beat_last <= ovl_last;
    ovl_beat_data <= ovl_data;
  end

  // camera row
  reg  [1:0]  cam_state;
  reg  [10:0] cam_line;
  reg  [9:0]  cam_count;
  reg  [7:0]  luma_finish;
  reg  [3:0]  chroma_finish;

  wire        cam_header    = cam_beat & cam_beat_first;
  wire        cam_payload   = cam_beat & ~cam_beat_first & (cam_state == ROW_OPEN);
  wire [2:0]  luma_slot     = cam_line[2:0];
  wire [1:0]  chroma_slot   = cam_line[2:1];
  wire        cam_even      = ~cam_line[0];
  wire [10:0] luma_held     = luma_row[11*luma_slot +: 11];
  wire [9:0]  chroma_held   = chroma_row[10*chroma_slot +: 10];
  wire        luma_below    = $signed(luma_held - hold_luma_floor) < 0;
  wire        chroma_below  = $signed(chroma_held - hold_luma_floor[10:1]) < 0;
  wire        luma_free     = ~hold_active | ~luma_resident[luma_slot] | luma_below;
  wire        chroma_free   = ~cam_even | ~hold_active | ~chroma_resident[chroma_slot] | chroma_below;
  wire        cam_admit     = (cam_state == ROW_CHECK) & luma_free & chroma_free;
  wire [7:0]  luma_select   = 8'd1 << luma_slot;
  wire [3:0]  chroma_select = 4'd1 << chroma_slot;
  wire        luma_beat     = cam_payload & (cam_count[9:8] == 2'b00);
  wire        chroma_beat   = cam_payload & cam_even & (cam_count[9:8] == 2'b01);
  wire        cam_end       = cam_payload & cam_beat_last;

  // Ready drops in the cycle after a header handshake, through one gate from
  // the port, so no payload beat is taken before the hold check.
  always @(posedge clk)
    cam_ready <= ~rst_early & ~(cam_valid & cam_first & cam_ready) & ~cam_header & ((cam_state != ROW_CHECK) | cam_admit);

  always @(posedge clk) begin
    if (rst) begin
      cam_state <= ROW_IDLE;
      cam_line <= 11'd0;
      cam_count <= 10'd0;
    end else if (cam_header) begin
      cam_state <= ROW_CHECK;
      cam_line <= cam_beat_data[10:0];
    end else if (cam_admit) begin
      cam_state <= ROW_OPEN;
      cam_count <= 10'd0;
    end else if (cam_payload) begin
      if (!cam_count[9])
        cam_count <= cam_count + 10'd1;
      if (cam_beat_last)
        cam_state <= ROW_IDLE;
    end
  end

  // A slot turns resident, with its row number, in the cycle its last word is
  // written, so no reader can see it earlier. Admission only clears the flag.
  reg [10:0] cam_finish_line;

  always @(posedge clk) begin
    if (rst) begin
      luma_we <= 8'd0;
      chroma_we <= 4'd0;
      luma_finish <= 8'd0;
      chroma_finish <= 4'd0;
      luma_resident <= 8'd0;
      chroma_resident <= 4'd0;
    end else begin
      luma_we <= luma_beat ? luma_select : 8'd0;
      chroma_we <= chroma_beat ? chroma_select : 4'd0;
      luma_finish <= cam_end ? luma_select : 8'd0;
      chroma_finish <= (cam_end & cam_even) ? chroma_select : 4'd0;
      if (cam_admit) begin
        luma_resident <= (luma_resident & ~luma_select) | luma_finish;
        chroma_resident <= (chroma_resident & ~(chroma_select & {4{cam_even}})) | chroma_finish;
      end else begin
        luma_resident <= luma_resident | luma_finish;
        chroma_resident <= chroma_resident | chroma_finish;
      end
    end
  end

  always @(posedge clk)
    if (cam_end)
      cam_finish_line <= cam_line;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : luma_slot_row
      always @(posedge clk)
        if (rst)
          luma_row[11*slot +: 11] <= 11'd0;
        else if (luma_finish[slot])
          luma_row[11*slot +: 11] <= cam_finish_line;
    end

    for (slot = 0; slot < 4; slot = slot + 1) begin : chroma_slot_row
      always @(posedge clk)
        if (rst)
          chroma_row[10*slot +: 10] <= 10'd0;
        else if (chroma_finish[slot])
          chroma_row[10*slot +: 10] <= cam_finish_line[10:1];
    end
  endgenerate

  wire cam_write_clk;

  clock_gate cam_write_gate (
    .clk         (clk),
    .enable      (cam_payload | rst),
    .test_enable (scan_en),
    .gclk        (cam_write_clk)
  );

  always @(posedge cam_write_clk) begin
    ring_cam_waddr <= cam_count[7:0];
    ring_cam_wdata <= cam_beat_data;
  end

  // camera status
  wire cam_status_clk;

  clock_gate cam_status_gate (
    .clk         (clk),
    .enable      (cam_header | rst),
    .test_enable (scan_en),
    .gclk        (cam_status_clk)
  );

  always @(posedge cam_status_clk)
    if (rst) begin
      cam_row <= 11'd0;
      cam_stamp <= 32'd0;
      cam_arrival <= 32'd0;
    end else begin
      cam_row <= cam_beat_data[10:0];
      cam_stamp <= cam_beat_data[63:32];
      cam_arrival <= timebase_last;
    end

  // overlay row
  reg  [1:0]  ovl_state;
  reg  [9:0]  ovl_line;
  reg  [9:0]  ovl_count;
  reg  [3:0]  ovl_finish;

  wire        ovl_header  = ovl_beat & ovl_beat_first;
  wire        ovl_payload = ovl_beat & ~ovl_beat_first & (ovl_state == ROW_OPEN);
  wire [1:0]  ovl_slot    = ovl_line[1:0];
  wire [9:0]  ovl_held    = ovl_slot_row[10*ovl_slot +: 10];
  wire        ovl_below   = $signed(ovl_held - hold_ovl_floor) < 0;
  wire        ovl_free    = ~hold_active | ~ovl_resident[ovl_slot] | ovl_below;
  wire        ovl_admit   = (ovl_state == ROW_CHECK) & ovl_free;
  wire [3:0]  ovl_select  = 4'd1 << ovl_slot;
  wire [7:0]  ovl_macro   = 8'd1 << {ovl_slot, ovl_count[8]};
  wire        ovl_end     = ovl_payload & ovl_beat_last;

  always @(posedge clk)
    ovl_ready <= ~rst_early & ~(ovl_valid & ovl_first & ovl_ready) & ~ovl_header & ((ovl_state != ROW_CHECK) | ovl_admit);

  always @(posedge clk) begin
    if (rst) begin
      ovl_state <= ROW_IDLE;
      ovl_line <= 10'd0;
      ovl_count <= 10'd0;
    end else if (ovl_header) begin
      ovl_state <= ROW_CHECK;
      ovl_line <= ovl_beat_data[9:0];
    end else if (ovl_admit) begin
      ovl_state <= ROW_OPEN;
      ovl_count <= 10'd0;
    end else if (ovl_payload) begin
      if (!ovl_count[9])
        ovl_count <= ovl_count + 10'd1;
      if (ovl_beat_last)
        ovl_state <= ROW_IDLE;
    end
  end

  reg [9:0] ovl_finish_line;

  always @(posedge clk) begin
    if (rst) begin
      ovl_we <= 8'd0;
      ovl_finish <= 4'd0;
      ovl_resident <= 4'd0;
    end else begin
      ovl_we <= (ovl_payload & ~ovl_count[9]) ? ovl_macro : 8'd0;
      ovl_finish <= ovl_end ? ovl_select : 4'd0;
      if (ovl_admit)
        ovl_resident <= (ovl_resident & ~ovl_select) | ovl_finish;
      else
        ovl_resident <= ovl_resident | ovl_finish;
    end
  end

  always @(posedge clk)
    if (ovl_end)
      ovl_finish_line <= ovl_line;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : ovl_slot_number
      always @(posedge clk)
        if (rst)
          ovl_slot_row[10*slot +: 10] <= 10'd0;
        else if (ovl_finish[slot])
          ovl_slot_row[10*slot +: 10] <= ovl_finish_line;
    end
  endgenerate

  wire ovl_write_clk;

  clock_gate ovl_write_gate (
    .clk         (clk),
    .enable      (ovl_payload | rst),
    .test_enable (scan_en),
    .gclk        (ovl_write_clk)
  );

  always @(posedge ovl_write_clk) begin
    ring_ovl_waddr <= ovl_count[7:0];
    ring_ovl_wdata <= ovl_beat_data;
  end

  // overlay status
  wire ovl_status_clk;

  clock_gate ovl_status_gate (
    .clk         (clk),
    .enable      (ovl_header | rst),
    .test_enable (scan_en),
    .gclk        (ovl_status_clk)
  );

  always @(posedge ovl_status_clk)
    if (rst) begin
      ovl_row <= 10'd0;
      ovl_arrival <= 32'd0;
    end else begin
      ovl_row <= ovl_beat_data[9:0];
      ovl_arrival <= timebase_last;
    end

  // pose sample
  reg  [1:0]  pose_count;
  reg  [63:0] pose_word0;
  reg  [63:0] pose_word1;

  always @(posedge clk)
    pose_ready <= ~rst_early;

  always @(posedge clk)
    if (rst)
      pose_count <= 2'd0;
    else if (pose_beat) begin
      if (pose_beat_last)
        pose_count <= 2'd0;
      else if (pose_count != 2'd3)
        pose_count <= pose_count + 2'd1;
    end

  wire pose_word_clk;
  wire pose_word_load = pose_beat & ~pose_beat_last & ~pose_count[1];

  clock_gate pose_word_gate (
    .clk         (clk),
    .enable      (pose_word_load | rst),
    .test_enable (scan_en),
    .gclk        (pose_word_clk)
  );

  always @(posedge pose_word_clk)
    if (pose_count[0])
      pose_word1 <= pose_beat_data;
    else
      pose_word0 <= pose_beat_data;

  assign pose_wr    = pose_beat & pose_beat_last & (pose_count == 2'd2);
  assign pose_coef  = {pose_beat_data[47:0], pose_word1[47:0], pose_word0[47:0]};
  assign pose_stamp = {pose_word1[63:48], pose_word0[63:48]};

  // pose status
  wire pose_status_clk;

  clock_gate pose_status_gate (
    .clk         (clk),
    .enable      (pose_wr | rst),
    .test_enable (scan_en),
    .gclk        (pose_status_clk)
  );

  always @(posedge pose_status_clk)
    if (rst) begin
      pose_stamp_last <= 32'd0;
      pose_arrival <= 32'd0;
    end else begin
      pose_stamp_last <= pose_stamp;
      pose_arrival <= timebase_last;
    end

endmodule
