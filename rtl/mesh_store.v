module mesh_store (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        mesh_we,
  input  wire [7:0]  mesh_word,
  input  wire [63:0] mesh_wdata,
  input  wire        mesh_commit,
  output wire        mesh_complete,
  output reg         mesh_pending,
  output reg         mesh_refused,
  output reg         mesh_active,

  input  wire        extent_req,
  input  wire [3:0]  extent_row,
  input  wire        extent_swap,
  output reg         extent_done,
  output reg  [15:0] dy_min,
  output reg  [15:0] dy_max,

  input  wire        job_valid,
  input  wire [10:0] job_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [10:0] job_y,
  input  wire        band_bind,
  input  wire [8:0]  band_n,
  /* verilator lint_on UNUSEDSIGNAL */

  output reg  [31:0] mesh_n00,
  output reg  [31:0] mesh_n10,
  output reg  [31:0] mesh_n01,
  output reg  [31:0] mesh_n11
);

  localparam [1:0] READ_NONE   = 2'd0;
  localparam [1:0] READ_EXTENT = 2'd1;
  localparam [1:0] READ_TOP    = 2'd2;
  localparam [1:0] READ_BOTTOM = 2'd3;

  // commit, pending swap and status
  reg  [144:0] written;

  wire write_ok  = mesh_we & ~mesh_pending & (mesh_word <= 8'd144);
  wire commit_ok = mesh_commit & ~mesh_pending & mesh_complete;
  wire swap      = extent_req & extent_swap & mesh_pending;

  assign mesh_complete = &written;

  always @(posedge clk) begin
    if (rst) begin
      mesh_pending <= 1'b0;
      mesh_refused <= 1'b0;
      mesh_active  <= 1'b0;
    end else begin
      if (swap)
        mesh_pending <= 1'b0;
      else if (commit_ok)
        mesh_pending <= 1'b1;
      if (mesh_commit)
        mesh_refused <= ~commit_ok;
      if (swap)
        mesh_active <= ~mesh_active;
    end
  end

  // written mask, cleared at the swap; writes stay refused while a commit is pending
  wire mask_clk;

  clock_gate mask_gate (
    .clk         (clk),
    .enable      (write_ok | swap | rst),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  integer word;

  always @(posedge mask_clk) begin
    for (word = 0; word < 145; word = word + 1) begin
      if (rst | swap)
        written[word] <= 1'b0;
      else if (write_ok & (mesh_word == word[7:0]))
        written[word] <= 1'b1;
    end
  end

  // read request, one a cycle on the active macro
  reg       read_en;
  reg [7:0] read_addr;
  reg [1:0] read_kind;
  reg       read_half;
  reg [1:0] return_kind_1;
  reg       return_half_1;
  reg       return_macro_1;
  reg [1:0] return_kind_2;
  reg       return_half_2;
  reg       return_macro_2;

  // extent scan over nodes 17j .. 17j+33, 17 words for even j and 18 for odd j
  reg       extent_busy;
  reg [7:0] extent_addr;
  reg [4:0] extent_issue_left;
  reg [4:0] extent_seq;
  reg       extent_odd;

  wire [7:0] extent_first_word = {extent_row, 3'b000} + {5'd0, extent_row[3:1]};

  // cell prefetch: right column of the next cell, rows j and j+1
  reg       top_pending;
  reg       bottom_pending;
  reg [8:0] top_node;
  reg [8:0] bottom_node;

  wire       cell_start = job_valid & (job_x[6:0] == 7'd0);
  wire       row_start  = job_valid & (job_x[10:7] == 4'd0);
  wire       prefetch   = cell_start & (job_x[10:7] != 4'd15);
  wire [8:0] row_node   = {1'b0, job_y[10:7], 4'd0} + {5'd0, job_y[10:7]};
  wire [8:0] next_top   = row_node + {5'd0, job_x[10:7]} + 9'd2;

  wire issue_top    = ~extent_req & ~extent_busy & top_pending;
  wire issue_bottom = ~extent_req & ~extent_busy & ~top_pending & bottom_pending;

  always @(posedge clk) begin
    if (rst) begin
      read_en           <= 1'b0;
      read_addr         <= 8'd0;
      read_kind         <= READ_NONE;
      read_half         <= 1'b0;
      return_kind_1     <= READ_NONE;
      return_half_1     <= 1'b0;
      return_macro_1    <= 1'b0;
      return_kind_2     <= READ_NONE;
      return_half_2     <= 1'b0;
      return_macro_2    <= 1'b0;
      extent_busy       <= 1'b0;
      extent_addr       <= 8'd0;
      extent_issue_left <= 5'd0;
      extent_odd        <= 1'b0;
      top_pending       <= 1'b0;
      bottom_pending    <= 1'b0;
      top_node          <= 9'd0;
      bottom_node       <= 9'd0;
    end else begin
      if (extent_req) begin
        read_en   <= 1'b1;
        read_addr <= extent_first_word;
        read_kind <= READ_EXTENT;
        read_half <= 1'b0;
      end else if (extent_busy) begin
        read_en   <= 1'b1;
        read_addr <= extent_addr;
        read_kind <= READ_EXTENT;
        read_half <= 1'b0;
      end else if (top_pending) begin
        read_en   <= 1'b1;
        read_addr <= top_node[8:1];
        read_kind <= READ_TOP;
        read_half <= top_node[0];
      end else if (bottom_pending) begin
        read_en   <= 1'b1;
        read_addr <= bottom_node[8:1];
        read_kind <= READ_BOTTOM;
        read_half <= bottom_node[0];
      end else begin
        read_en   <= 1'b0;
        read_kind <= READ_NONE;
      end

      return_kind_1  <= read_kind;
      return_half_1  <= read_half;
      return_macro_1 <= mesh_active;
      return_kind_2  <= return_kind_1;
      return_half_2  <= return_half_1;
      return_macro_2 <= return_macro_1;

      if (extent_req) begin
        extent_busy       <= 1'b1;
        extent_addr       <= extent_first_word + 8'd1;
        extent_issue_left <= extent_row[0] ? 5'd17 : 5'd16;
        extent_odd        <= extent_row[0];
      end else if (extent_busy) begin
        extent_addr       <= extent_addr + 8'd1;
        extent_issue_left <= extent_issue_left - 5'd1;
        extent_busy       <= extent_issue_left != 5'd1;
      end

      if (prefetch) begin
        top_pending    <= 1'b1;
        bottom_pending <= 1'b1;
        top_node       <= next_top;
        bottom_node    <= next_top + 9'd17;
      end else begin
        if (issue_top)
          top_pending <= 1'b0;
        if (issue_bottom)
          bottom_pending <= 1'b0;
      end
    end
  end

  // mesh macros; the shadow takes register writes, the active one serves reads
  wire [63:0] macro0_rdata;
  wire [63:0] macro1_rdata;

  sram_256x64 macro0 (
    .clk   (clk),
    .ce    (mesh_active ? write_ok : read_en),
    .we    (mesh_active),
    .addr  (mesh_active ? mesh_word : read_addr),
    .wdata (mesh_wdata),
    .rdata (macro0_rdata)
  );

  sram_256x64 macro1 (
    .clk   (clk),
    .ce    (mesh_active ? read_en : write_ok),
    .we    (~mesh_active),
    .addr  (mesh_active ? read_addr : mesh_word),
    .wdata (mesh_wdata),
    .rdata (macro1_rdata)
  );

  wire [63:0] read_data = return_macro_2 ? macro1_rdata : macro0_rdata;
  wire [31:0] read_node = return_half_2 ? read_data[63:32] : read_data[31:0];

  // extent data: drop the node before 17j and the node after 17j+33 on odd rows
  wire extent_data = return_kind_2 == READ_EXTENT;
  wire extent_last = extent_seq == (extent_odd ? 5'd17 : 5'd16);
  wire use_low     = ~(extent_odd & (extent_seq == 5'd0));
  wire use_high    = ~(extent_odd & extent_last);

  wire signed [15:0] dy_low  = read_data[31:16];
  wire signed [15:0] dy_high = read_data[63:48];
  wire signed [15:0] min_now = dy_min;
  wire signed [15:0] max_now = dy_max;

  // all three comparisons in parallel, so the update is one compare deep
  wire high_below = dy_high < dy_low;
  wire high_above = dy_high > dy_low;

  wire low_min  = use_low & (dy_low < min_now) & ~(use_high & high_below);
  wire high_min = use_high & (dy_high < min_now) & ~(use_low & ~high_below);
  wire low_max  = use_low & (dy_low > max_now) & ~(use_high & high_above);
  wire high_max = use_high & (dy_high > max_now) & ~(use_low & ~high_above);

  always @(posedge clk) begin
    if (rst) begin
      extent_seq  <= 5'd0;
      extent_done <= 1'b0;
    end else begin
      if (extent_req)
        extent_seq <= 5'd0;
      else if (extent_data)
        extent_seq <= extent_seq + 5'd1;
      extent_done <= extent_data & extent_last & ~extent_req;
    end
  end

  wire extent_clk;

  clock_gate extent_gate (
    .clk         (clk),
    .enable      (extent_req | extent_data | rst),
    .test_enable (scan_en),
    .gclk        (extent_clk)
  );

  always @(posedge extent_clk) begin
    if (rst | extent_req) begin
      dy_min <= 16'h7fff;
      dy_max <= 16'h8000;
    end else begin
      if (low_min)
        dy_min <= dy_low;
      else if (high_min)
        dy_min <= dy_high;
      if (low_max)
        dy_max <= dy_low;
      else if (high_max)
        dy_max <= dy_high;
    end
  end

  // first cell of the band's mesh rows, captured during the scan
  wire seq_0 = extent_seq == 5'd0;
  wire seq_1 = extent_seq == 5'd1;
  wire seq_8 = extent_seq == 5'd8;
  wire seq_9 = extent_seq == 5'd9;

  wire capture_00 = extent_data & seq_0;
  wire capture_10 = extent_data & (extent_odd ? seq_1 : seq_0);
  wire capture_01 = extent_data & (extent_odd ? seq_9 : seq_8);
  wire capture_11 = extent_data & seq_9;

  wire [31:0] node_first  = extent_odd ? read_data[63:32] : read_data[31:0];
  wire [31:0] node_second = extent_odd ? read_data[31:0] : read_data[63:32];

  wire        start_clk_00;
  wire        start_clk_10;
  wire        start_clk_01;
  wire        start_clk_11;
  reg  [31:0] start_n00;
  reg  [31:0] start_n10;
  reg  [31:0] start_n01;
  reg  [31:0] start_n11;

  clock_gate start_gate_00 (
    .clk         (clk),
    .enable      (capture_00 | rst),
    .test_enable (scan_en),
    .gclk        (start_clk_00)
  );

  clock_gate start_gate_10 (
    .clk         (clk),
    .enable      (capture_10 | rst),
    .test_enable (scan_en),
    .gclk        (start_clk_10)
  );

  clock_gate start_gate_01 (
    .clk         (clk),
    .enable      (capture_01 | rst),
    .test_enable (scan_en),
    .gclk        (start_clk_01)
  );

  clock_gate start_gate_11 (
    .clk         (clk),
    .enable      (capture_11 | rst),
    .test_enable (scan_en),
    .gclk        (start_clk_11)
  );

  always @(posedge start_clk_00) begin
    start_n00 <= node_first;
  end

  always @(posedge start_clk_10) begin
    start_n10 <= node_second;
  end

  always @(posedge start_clk_01) begin
    start_n01 <= node_second;
  end

  always @(posedge start_clk_11) begin
    start_n11 <= node_first;
  end

  // prefetched right column of the next cell
  wire top_data    = return_kind_2 == READ_TOP;
  wire bottom_data = return_kind_2 == READ_BOTTOM;

  wire        next_clk_10;
  wire        next_clk_11;
  reg  [31:0] next_n10;
  reg  [31:0] next_n11;

  clock_gate next_gate_10 (
    .clk         (clk),
    .enable      (top_data | rst),
    .test_enable (scan_en),
    .gclk        (next_clk_10)
  );

  clock_gate next_gate_11 (
    .clk         (clk),
    .enable      (bottom_data | rst),
    .test_enable (scan_en),
    .gclk        (next_clk_11)
  );

  always @(posedge next_clk_10) begin
    next_n10 <= read_node;
  end

  always @(posedge next_clk_11) begin
    next_n11 <= read_node;
  end

  // current cell, stepped at every cell start of the job stream
  wire cell_clk;

  clock_gate cell_gate (
    .clk         (clk),
    .enable      (cell_start | rst),
    .test_enable (scan_en),
    .gclk        (cell_clk)
  );

  always @(posedge cell_clk) begin
    if (row_start) begin
      mesh_n00 <= start_n00;
      mesh_n10 <= start_n10;
      mesh_n01 <= start_n01;
      mesh_n11 <= start_n11;
    end else begin
      mesh_n00 <= mesh_n10;
      mesh_n10 <= next_n10;
      mesh_n01 <= mesh_n11;
      mesh_n11 <= next_n11;
    end
  end

endmodule
