module sram_256x64 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output reg  [63:0] rdata
);

  wire [63:0] macro_rdata;
  reg         read_pending;

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // output register, loaded only in the cycle after a read
  always @(posedge clk) begin
    read_pending <= ce & ~we;
    if (read_pending)
      rdata <= macro_rdata;
  end

endmodule
