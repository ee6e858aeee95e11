module display_out #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                rst_early,
  input  wire                scan_en,
  input  wire [31:0]         timebase,
  input  wire [31:0]         band_deadline,

  input  wire                pix_valid,
  input  wire [LANES*30-1:0] pix_rgb,
  input  wire                pix_first,
  input  wire                pix_last,
  output reg                 credit_stop,

  output reg                 disp_valid,
  output wire [63:0]         disp_data,
  output reg                 disp_first,
  output reg                 disp_last,
  input  wire                disp_ready,

  output reg                 band_left,
  output reg                 band_late
);

  // Up to 19 beats can still arrive once the FIFO holds STOP_LEVEL beats (6 coordinate
  // credits, 6 tap_fetch stages, 6 lane pixel stages and the credit_stop register).
  // The depth covers them with a margin of two and must grow if a lane gets deeper.
  localparam DEPTH = 24;
  localparam STOP_LEVEL = 4;
  localparam BEAT_BITS = 62;
  localparam [4:0] LAST_SLOT = DEPTH - 1;
  localparam [4:0] STOP_COUNT = STOP_LEVEL;

  genvar i;

  // pixel pairing

  wire                 in_valid;
  wire [BEAT_BITS-1:0] in_beat;

  generate
    if (LANES == 2) begin : pair_lanes
      assign in_valid = pix_valid;
      assign in_beat = {pix_last, pix_first, pix_rgb};
    end else begin : pair_pixels
      reg        holding;
      reg [29:0] held_rgb;
      reg        held_first;
      wire       take_even;
      wire       hold_gclk;

      // an even pixel waits here for its odd neighbour
      assign take_even = pix_valid & (pix_first | ~holding);
      assign in_valid = pix_valid & holding & ~pix_first;
      assign in_beat = {pix_last, held_first, pix_rgb, held_rgb};

      always @(posedge clk) begin
        if (rst)
          holding <= 1'b0;
        else if (pix_valid)
          holding <= take_even;
      end

      clock_gate hold_gate (
        .clk         (clk),
        .enable      (take_even | rst),
        .test_enable (scan_en),
        .gclk        (hold_gclk)
      );

      always @(posedge hold_gclk) begin
        held_rgb <= pix_rgb;
        held_first <= pix_first;
      end
    end
  endgenerate

  // output FIFO

  reg  [4:0]                 count;
  reg  [4:0]                 write_slot;
  reg  [4:0]                 read_slot;
  wire [DEPTH*BEAT_BITS-1:0] fifo_data;
  wire [BEAT_BITS-1:0]       fifo_head;
  wire                       fifo_empty;
  wire                       out_open;
  wire                       push;
  wire                       pop;
  wire                       out_load;
  wire [4:0]                 count_next;

  assign fifo_empty = count == 5'd0;
  assign fifo_head = fifo_data[read_slot*BEAT_BITS +: BEAT_BITS];
  assign out_open = ~disp_valid | disp_ready;
  assign pop = out_open & ~fifo_empty;
  assign push = in_valid & ~(out_open & fifo_empty);
  assign out_load = out_open & (in_valid | ~fifo_empty);
  assign count_next = count + {4'd0, push} - {4'd0, pop};

  always @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
      write_slot <= 5'd0;
      read_slot <= 5'd0;
      credit_stop <= 1'b0;
    end else begin
      count <= count_next;
      credit_stop <= count_next >= STOP_COUNT;
      if (push)
        write_slot <= (write_slot == LAST_SLOT) ? 5'd0 : write_slot + 5'd1;
      if (pop)
        read_slot <= (read_slot == LAST_SLOT) ? 5'd0 : read_slot + 5'd1;
    end
  end

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : slot
      localparam [4:0] SLOT = i;
      reg  [BEAT_BITS-1:0] entry;
      wire                 write;
      wire                 gclk;

      assign write = push & (write_slot == SLOT);

      clock_gate gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always @(posedge gclk)
        entry <= in_beat;

      assign fifo_data[i*BEAT_BITS +: BEAT_BITS] = entry;
    end
  endgenerate

  // output register

  reg  [59:0]          beat_data;
  wire [BEAT_BITS-1:0] out_beat;
  wire                 out_gclk;

  assign out_beat = fifo_empty ? in_beat : fifo_head;

  always @(posedge clk) begin
    if (rst_early)
      disp_valid <= 1'b0;
    else if (out_open)
      disp_valid <= in_valid | ~fifo_empty;
  end

  clock_gate out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always @(posedge out_gclk) begin
    if (rst) begin
      beat_data <= 60'd0;
      disp_first <= 1'b0;
      disp_last <= 1'b0;
    end else begin
      beat_data <= out_beat[59:0];
      disp_first <= out_beat[60];
      disp_last <= out_beat[61];
    end
  end

  assign disp_data = {4'd0, beat_data};

  // band deadline, taken when the band's first beat arrives

  reg  [31:0] deadline_in;
  reg  [31:0] deadline_out;
  wire        late;
  wire        first_in;
  wire        first_out;
  wire        last_accept;

  assign first_in = in_valid & in_beat[60];
  assign first_out = out_load & out_beat[60];

  wire        deadline_in_gclk;
  wire        deadline_out_gclk;

  clock_gate deadline_in_gate (
    .clk         (clk),
    .enable      (first_in | rst),
    .test_enable (scan_en),
    .gclk        (deadline_in_gclk)
  );

  clock_gate deadline_out_gate (
    .clk         (clk),
    .enable      (first_out | rst),
    .test_enable (scan_en),
    .gclk        (deadline_out_gclk)
  );

  always @(posedge deadline_in_gclk) begin
    if (rst)
      deadline_in <= 32'd0;
    else
      deadline_in <= band_deadline;
  end

  always @(posedge deadline_out_gclk) begin
    if (rst)
      deadline_out <= 32'd0;
    else if (fifo_empty)
      deadline_out <= band_deadline;
    else
      deadline_out <= deadline_in;
  end

  // timebase - deadline read as signed is not negative
  assign late = (timebase - deadline_out) < 32'h80000000;
  assign last_accept = disp_valid & disp_ready & disp_last;

  always @(posedge clk) begin
    if (rst) begin
      band_left <= 1'b0;
      band_late <= 1'b0;
    end else begin
      band_left <= last_accept;
      band_late <= last_accept & late;
    end
  end

endmodule
