`timescale 1ns/1ps
module reset_x_tb;

  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg rst_core_n = 1'b0;
  reg hresetn = 1'b0;

  always #0.5555 clk_core = ~clk_core;
  always #1.6665 hclk = ~hclk;

  wire        cam_ready;
  wire        pose_ready;
  wire        ovl_ready;
  wire        disp_valid;
  wire        disp_first;
  wire        disp_last;
  wire [63:0] disp_data;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [7:0]  scan_out;

  slice_compositor dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cam_valid     (1'b0),
    .cam_first     (1'b0),
    .cam_last      (1'b0),
    .cam_data      (64'd0),
    .cam_ready     (cam_ready),
    .pose_valid    (1'b0),
    .pose_last     (1'b0),
    .pose_data     (64'd0),
    .pose_ready    (pose_ready),
    .ovl_valid     (1'b0),
    .ovl_first     (1'b0),
    .ovl_last      (1'b0),
    .ovl_data      (64'd0),
    .ovl_ready     (ovl_ready),
    .disp_valid    (disp_valid),
    .disp_first    (disp_first),
    .disp_last     (disp_last),
    .disp_data     (disp_data),
    .disp_ready    (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  wire [14:0] control = {cam_ready, pose_ready, ovl_ready, disp_valid, disp_first,
                         disp_last, ahb_hreadyout, ahb_hresp, scan_out};

  // both resets at the specification's minimum length (20 ns), then 40 ns of idle
  integer cycle;
  integer unknown;

  initial begin
    #20;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    #20;
    unknown = 0;
    for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown control output at %0t ns: %b", $time, control);
      end
    end
    if (unknown == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
