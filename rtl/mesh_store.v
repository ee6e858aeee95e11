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
  input  wire        ahead_valid,
  input  wire [3:0]  ahead_row,
  input  wire        ahead_zero,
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
  reg          request_q;

  wire write_ok  = mesh_we & ~mesh_pending & (mesh_word <= 8'd144);
  wire commit_ok = mesh_commit & ~mesh_pending & mesh_complete;
  wire swap      = request_q & extent_swap & mesh_pending;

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

  // read request, one a cycle, to the macro named by read_macro
  reg       read_en;
  reg [7:0] read_addr;
  reg [1:0] read_kind;
  reg       read_half;
  reg       read_macro;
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

  // The scan runs for the band in process or, before its pick, for the band
  // with the earliest deadline, on the macro that will be active for it. Its
  // results are kept with the mesh row and macro that they came from, and a
  // band whose row and macro match at its request needs no scan of its own.
  // The start nodes serve every row of the band in process, so no early scan
  // starts between a band's request and the start of its last row.
  reg       scan_valid;
  reg       scan_ready;
  reg [3:0] scan_row;
  reg       scan_macro;
  reg       band_held;
  reg       band_waiting;
  reg       band_scan;
  wire      scan_complete;

  wire       band_macro  = mesh_active ^ (extent_swap & (mesh_pending | commit_ok));
  wire       band_hit    = scan_valid & (scan_row == extent_row) & (scan_macro == band_macro);
  wire       band_ready  = band_hit & (scan_ready | scan_complete);
  wire       ahead_macro = mesh_active ^ (ahead_zero & mesh_pending);
  wire       ahead_hit   = scan_valid & (scan_row == ahead_row) & (scan_macro == ahead_macro);
  wire       ahead_start = ahead_valid & ~ahead_hit & ~band_held & ~extent_req;
  wire       scan_start  = band_scan | ahead_start;
  wire [3:0] start_row   = band_scan ? extent_row : ahead_row;
  wire       start_macro = band_scan ? mesh_active ^ swap : ahead_macro;
  wire       extent_odd  = scan_row[0];

  wire [7:0] extent_first_word = {start_row, 3'b000} + {5'd0, start_row[3:1]};

  // cell prefetch: right column of the next cell, rows j and j+1
  reg       top_pending;
  reg       bottom_pending;
  reg [8:0] top_node;
  reg [8:0] bottom_node;

  wire       cell_start = job_valid & (job_x[6:0] == 7'd0);
  wire       row_start  = job_valid & (job_x[10:7] == 4'd0);
  wire       last_start = cell_start & row_start & (job_y[1:0] == 2'd3);
  wire       prefetch   = cell_start & (job_x[10:7] != 4'd15);
  wire [8:0] row_node   = {1'b0, job_y[10:7], 4'd0} + {5'd0, job_y[10:7]};
  wire [8:0] next_top   = row_node + {5'd0, job_x[10:7]} + 9'd2;

  // Cell reads go first and a scan pauses for them. A scan ahead of the pick
  // restarts whenever the next band changes, and it must not hold back the
  // nodes of the band in process.
  wire issue_top    = top_pending;
  wire issue_bottom = ~top_pending & bottom_pending;
  wire scan_issue   = ~top_pending & ~bottom_pending & (scan_start | extent_busy);

  // scan ownership
  always @(posedge clk) begin
    if (rst) begin
      request_q    <= 1'b0;
      band_scan    <= 1'b0;
      band_held    <= 1'b0;
      band_waiting <= 1'b0;
      extent_done  <= 1'b0;
      scan_valid   <= 1'b0;
      scan_ready   <= 1'b0;
    end else begin
      request_q   <= extent_req;
      band_scan   <= extent_req & ~band_hit;
      extent_done <= (extent_req & band_ready) | (band_waiting & scan_complete);

      if (extent_req)
        band_held <= 1'b1;
      else if (last_start)
        band_held <= 1'b0;

      if (extent_req)
        band_waiting <= ~band_ready;
      else if (scan_complete)
        band_waiting <= 1'b0;

      // a swap hands the old active macro to register writes
      if (scan_start) begin
        scan_valid <= 1'b1;
        scan_ready <= 1'b0;
      end else begin
        if (swap & (scan_macro == mesh_active))
          scan_valid <= 1'b0;
        if (scan_complete)
          scan_ready <= 1'b1;
      end
    end
  end

  always @(posedge clk)
    if (scan_start) begin
      scan_row   <= start_row;
      scan_macro <= start_macro;
    end

  always @(posedge clk) begin
    if (rst) begin
      read_en           <= 1'b0;
      read_addr         <= 8'd0;
      read_kind         <= READ_NONE;
      read_half         <= 1'b0;
      read_macro        <= 1'b0;
      return_kind_1     <= READ_NONE;
      return_half_1     <= 1'b0;
      return_macro_1    <= 1'b0;
      return_kind_2     <= READ_NONE;
      return_half_2     <= 1'b0;
      return_macro_2    <= 1'b0;
      extent_busy       <= 1'b0;
      extent_addr       <= 8'd0;
      extent_issue_left <= 5'd0;
      top_pending       <= 1'b0;
      bottom_pending    <= 1'b0;
      top_node          <= 9'd0;
      bottom_node       <= 9'd0;
    end else begin
      if (issue_top) begin
        read_en    <= 1'b1;
        read_addr  <= top_node[8:1];
        read_kind  <= READ_TOP;
        read_half  <= top_node[0];
        read_macro <= mesh_active;
      end else if (issue_bottom) begin
        read_en    <= 1'b1;
        read_addr  <= bottom_node[8:1];
        read_kind  <= READ_BOTTOM;
        read_half  <= bottom_node[0];
        read_macro <= mesh_active;
      end else if (scan_start) begin
        read_en    <= 1'b1;
        read_addr  <= extent_first_word;
        read_kind  <= READ_EXTENT;
        read_half  <= 1'b0;
        read_macro <= start_macro;
      end else if (extent_busy) begin
        read_en    <= 1'b1;
        read_addr  <= extent_addr;
        read_kind  <= READ_EXTENT;
        read_half  <= 1'b0;
        read_macro <= scan_macro;
      end else begin
        read_en    <= 1'b0;
        read_kind  <= READ_NONE;
      end

      // a new scan drops the returns still due to the one it replaces
      return_kind_1  <= (scan_start & (read_kind == READ_EXTENT)) ? READ_NONE : read_kind;
      return_half_1  <= read_half;
      return_macro_1 <= read_macro;
      return_kind_2  <= (scan_start & (return_kind_1 == READ_EXTENT)) ? READ_NONE : return_kind_1;
      return_half_2  <= return_half_1;
      return_macro_2 <= return_macro_1;

      if (scan_start) begin
        extent_busy       <= 1'b1;
        extent_addr       <= extent_first_word + {7'd0, scan_issue};
        extent_issue_left <= (start_row[0] ? 5'd18 : 5'd17) - {4'd0, scan_issue};
      end else if (scan_issue) begin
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

  // mesh macros
  // The shadow takes register writes. It is read only while a commit is
  // pending, when writes are refused, for the early scan of a band 0.
  wire [63:0] macro0_rdata;
  wire [63:0] macro1_rdata;
  wire        read0  = read_en & ~read_macro;
  wire        read1  = read_en & read_macro;
  wire        write0 = mesh_active & ~read0;
  wire        write1 = ~mesh_active & ~read1;

  sram_256x64 macro0 (
    .clk   (clk),
    .ce    (read0 | (mesh_active & write_ok)),
    .we    (write0),
    .addr  (write0 ? mesh_word : read_addr),
    .wdata (mesh_wdata),
    .rdata (macro0_rdata)
  );

  sram_256x64 macro1 (
    .clk   (clk),
    .ce    (read1 | (~mesh_active & write_ok)),
    .we    (write1),
    .addr  (write1 ? mesh_word : read_addr),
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

  assign scan_complete = extent_data & extent_last & ~scan_start;

  always @(posedge clk) begin
    if (rst)
      extent_seq <= 5'd0;
    else if (scan_start)
      extent_seq <= 5'd0;
    else if (extent_data)
      extent_seq <= extent_seq + 5'd1;
  end

  wire extent_clk;

  clock_gate extent_gate (
    .clk         (clk),
    .enable      (scan_start | extent_data | rst),
    .test_enable (scan_en),
    .gclk        (extent_clk)
  );

  always @(posedge extent_clk) begin
    if (rst | scan_start) begin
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
