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
  output wire        zero_hold,
  output reg  [15:0] dy_min,
  output reg  [15:0] dy_max,

  input  wire        job_valid,
  input  wire [10:0] job_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [10:0] job_y,
  /* verilator lint_on UNUSEDSIGNAL */

  output reg  [31:0] mesh_n00,
  output reg  [31:0] mesh_n10,
  output reg  [31:0] mesh_n01,
  output reg  [31:0] mesh_n11
);

  // commit, swap and status
  reg [144:0] written;
  reg         record_ready;
  reg         swap;
  reg         request_q;
  wire        record_dy;

  wire write_ok    = mesh_we & ~mesh_pending & (mesh_word <= 8'd144);
  wire commit_ok   = mesh_commit & ~mesh_pending & mesh_complete;
  wire take_record = extent_req & extent_swap & (record_ready | record_dy);

  assign mesh_complete = &written;

  // A band 0 takes the pending commit only if the commit scan has filled the
  // record by the request, and the swap follows its pick by three cycles.
  always @(posedge clk) begin
    if (rst) begin
      mesh_pending <= 1'b0;
      mesh_refused <= 1'b0;
      mesh_active  <= 1'b0;
      swap         <= 1'b0;
      request_q    <= 1'b0;
    end else begin
      swap      <= take_record;
      request_q <= extent_req;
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

  // written mask, cleared at the swap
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
  wire       cell_issue = top_pending | bottom_pending;

  // cell reads on the active macro
  reg       cell_en;
  reg [7:0] cell_addr;
  reg       cell_half;
  reg       cell_bottom;
  reg       cell_return_1;
  reg       cell_half_1;
  reg       cell_bottom_1;
  reg       cell_return_2;
  reg       cell_half_2;
  reg       cell_bottom_2;

  always @(posedge clk) begin
    if (rst) begin
      top_pending    <= 1'b0;
      bottom_pending <= 1'b0;
      top_node       <= 9'd0;
      bottom_node    <= 9'd0;
      cell_en        <= 1'b0;
      cell_addr      <= 8'd0;
      cell_half      <= 1'b0;
      cell_bottom    <= 1'b0;
      cell_return_1  <= 1'b0;
      cell_half_1    <= 1'b0;
      cell_bottom_1  <= 1'b0;
      cell_return_2  <= 1'b0;
      cell_half_2    <= 1'b0;
      cell_bottom_2  <= 1'b0;
    end else begin
      if (prefetch) begin
        top_pending    <= 1'b1;
        bottom_pending <= 1'b1;
        top_node       <= next_top;
        bottom_node    <= next_top + 9'd17;
      end else begin
        if (top_pending)
          top_pending <= 1'b0;
        else if (bottom_pending)
          bottom_pending <= 1'b0;
      end

      cell_en <= cell_issue;
      if (top_pending) begin
        cell_addr   <= top_node[8:1];
        cell_half   <= top_node[0];
        cell_bottom <= 1'b0;
      end else if (bottom_pending) begin
        cell_addr   <= bottom_node[8:1];
        cell_half   <= bottom_node[0];
        cell_bottom <= 1'b1;
      end

      cell_return_1 <= cell_en;
      cell_half_1   <= cell_half;
      cell_bottom_1 <= cell_bottom;
      cell_return_2 <= cell_return_1;
      cell_half_2   <= cell_half_1;
      cell_bottom_2 <= cell_bottom_1;
    end
  end

  // mesh stream
  // After an accepted commit the shadow words 0 to 16 are read for the
  // record. From the swap on all 145 words of the new active macro are read
  // for the table, and cell reads go first.
  reg       stream_busy;
  reg       stream_commit;
  reg [7:0] stream_next;
  reg       stream_en;
  reg [7:0] stream_addr;
  reg       stream_return_1;
  reg       stream_return_2;

  wire       stream_start = commit_ok | swap;
  wire       stream_macro = mesh_active ^ stream_commit;
  wire [7:0] stream_last  = stream_commit ? 8'd16 : 8'd144;
  wire       stream_issue = stream_busy & (stream_commit | ~cell_issue);

  always @(posedge clk) begin
    if (rst) begin
      stream_busy     <= 1'b0;
      stream_commit   <= 1'b0;
      stream_next     <= 8'd0;
      stream_en       <= 1'b0;
      stream_addr     <= 8'd0;
      stream_return_1 <= 1'b0;
      stream_return_2 <= 1'b0;
    end else begin
      if (stream_start) begin
        stream_busy   <= 1'b1;
        stream_commit <= commit_ok;
        stream_next   <= {7'd0, commit_ok};
      end else if (stream_issue) begin
        stream_busy <= stream_next != stream_last;
        stream_next <= stream_next + 8'd1;
      end

      stream_en <= commit_ok | stream_issue;
      if (commit_ok)
        stream_addr <= 8'd0;
      else if (stream_issue)
        stream_addr <= stream_next;

      stream_return_1 <= stream_en;
      stream_return_2 <= stream_return_1;
    end
  end

  // The next band reads the table, so the rebuild must end before its
  // request, and no commit may restart a stream that is still running.
  // Band 0 stays in process for far longer than the rebuild.
  wire stream_running = stream_busy | stream_return_1 | stream_return_2;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(extent_req & ~stream_commit & stream_running));
      assert (!(commit_ok & stream_running));
    end
  end

  // mesh macros
  // The shadow takes register writes, and the commit scan reads it while
  // writes are refused. Cell and rebuild reads share the active port.
  wire [63:0] macro0_rdata;
  wire [63:0] macro1_rdata;
  wire        cell0  = cell_en & ~mesh_active;
  wire        cell1  = cell_en & mesh_active;
  wire        read0  = cell0 | (stream_en & ~stream_macro);
  wire        read1  = cell1 | (stream_en & stream_macro);
  wire        write0 = mesh_active & ~read0;
  wire        write1 = ~mesh_active & ~read1;

  sram_256x64 macro0 (
    .clk   (clk),
    .ce    (read0 | (mesh_active & write_ok)),
    .we    (write0),
    .addr  (write0 ? mesh_word : cell0 ? cell_addr : stream_addr),
    .wdata (mesh_wdata),
    .rdata (macro0_rdata)
  );

  sram_256x64 macro1 (
    .clk   (clk),
    .ce    (read1 | (~mesh_active & write_ok)),
    .we    (write1),
    .addr  (write1 ? mesh_word : cell1 ? cell_addr : stream_addr),
    .wdata (mesh_wdata),
    .rdata (macro1_rdata)
  );

  wire [63:0] cell_data   = mesh_active ? macro1_rdata : macro0_rdata;
  wire [31:0] cell_node   = cell_half_2 ? cell_data[63:32] : cell_data[31:0];
  wire [63:0] stream_data = stream_macro ? macro1_rdata : macro0_rdata;
  wire [31:0] node_low    = stream_data[31:0];
  wire [31:0] node_high   = stream_data[63:32];

  // node position of the low half of the returned word
  reg [4:0] node_col;
  reg [4:0] node_row;

  wire end_low  = node_col == 5'd16;
  wire end_high = node_col == 5'd15;
  wire row_end  = end_low | end_high;

  always @(posedge clk) begin
    if (rst | stream_start) begin
      node_col <= 5'd0;
      node_row <= 5'd0;
    end else if (stream_return_2) begin
      node_col <= end_low ? 5'd1 : end_high ? 5'd0 : node_col + 5'd2;
      if (row_end)
        node_row <= node_row + 5'd1;
    end
  end

  // row extents
  // pair covers node rows r - 1 and r so far, row covers node row r so far.
  // At the end of row r, pair is the extent of mesh row r - 1.
  reg  signed [15:0] pair_min;
  reg  signed [15:0] pair_max;
  reg  signed [15:0] row_min;
  reg  signed [15:0] row_max;

  wire signed [15:0] dy_low  = node_low[31:16];
  wire signed [15:0] dy_high = node_high[31:16];
  wire               use_high = ~end_low;

  wire high_below = dy_high < dy_low;
  wire high_above = dy_high > dy_low;

  wire pair_low_min  = (dy_low < pair_min) & ~(use_high & high_below);
  wire pair_high_min = use_high & high_below & (dy_high < pair_min);
  wire pair_low_max  = (dy_low > pair_max) & ~(use_high & high_above);
  wire pair_high_max = use_high & high_above & (dy_high > pair_max);
  wire row_low_min   = (dy_low < row_min) & ~high_below;
  wire row_high_min  = high_below & (dy_high < row_min);
  wire row_low_max   = (dy_low > row_max) & ~high_above;
  wire row_high_max  = high_above & (dy_high > row_max);

  wire [15:0] pair_min_next = pair_low_min ? dy_low : pair_high_min ? dy_high : pair_min;
  wire [15:0] pair_max_next = pair_low_max ? dy_low : pair_high_max ? dy_high : pair_max;
  wire [15:0] row_min_next  = row_low_min ? dy_low : row_high_min ? dy_high : row_min;
  wire [15:0] row_max_next  = row_low_max ? dy_low : row_high_max ? dy_high : row_max;

  wire extent_clk;

  clock_gate extent_gate (
    .clk         (clk),
    .enable      (stream_start | stream_return_2 | rst),
    .test_enable (scan_en),
    .gclk        (extent_clk)
  );

  always @(posedge extent_clk) begin
    if (stream_start) begin
      pair_min <= 16'h7fff;
      pair_max <= 16'h8000;
      row_min  <= 16'h7fff;
      row_max  <= 16'h8000;
    end else if (row_end) begin
      pair_min <= row_min_next;
      pair_max <= row_max_next;
      row_min  <= end_low ? dy_high : 16'h7fff;
      row_max  <= end_low ? dy_high : 16'h8000;
    end else begin
      pair_min <= pair_min_next;
      pair_max <= pair_max_next;
      row_min  <= row_min_next;
      row_max  <= row_max_next;
    end
  end

  // record of band 0 for the pending commit
  wire record_write = stream_return_2 & stream_commit;
  wire record_first = record_write & (node_row == 5'd0) & (node_col == 5'd0);
  wire record_n01   = record_write & (node_row == 5'd0) & end_low;
  wire record_n11   = record_write & (node_row == 5'd1) & (node_col == 5'd1);
  assign record_dy  = record_write & (node_row == 5'd1) & row_end;

  always @(posedge clk) begin
    if (rst | swap)
      record_ready <= 1'b0;
    else if (record_dy)
      record_ready <= 1'b1;
  end

  // Until the first swap after reset the active mesh is undefined, so a band 0
  // is held back from the pick until a band 0 picked now would take the
  // pending commit, that is from the cycle after the commit scan's last read.
  reg mesh_loaded;
  reg record_due;

  always @(posedge clk) begin
    if (rst) begin
      mesh_loaded <= 1'b0;
      record_due  <= 1'b0;
    end else begin
      if (swap)
        mesh_loaded <= 1'b1;
      if (stream_start)
        record_due <= 1'b0;
      else if (stream_issue & stream_commit & (stream_next == stream_last))
        record_due <= 1'b1;
    end
  end

  assign zero_hold = ~mesh_loaded & ~record_due;

  wire        record_clk_first;
  wire        record_clk_n01;
  wire        record_clk_n11;
  wire        record_clk_dy;
  reg  [31:0] record_n00_value;
  reg  [31:0] record_n10_value;
  reg  [31:0] record_n01_value;
  reg  [31:0] record_n11_value;
  reg  [15:0] record_min;
  reg  [15:0] record_max;

  clock_gate record_gate_first (
    .clk         (clk),
    .enable      (record_first | rst),
    .test_enable (scan_en),
    .gclk        (record_clk_first)
  );

  clock_gate record_gate_n01 (
    .clk         (clk),
    .enable      (record_n01 | rst),
    .test_enable (scan_en),
    .gclk        (record_clk_n01)
  );

  clock_gate record_gate_n11 (
    .clk         (clk),
    .enable      (record_n11 | rst),
    .test_enable (scan_en),
    .gclk        (record_clk_n11)
  );

  clock_gate record_gate_dy (
    .clk         (clk),
    .enable      (record_dy | rst),
    .test_enable (scan_en),
    .gclk        (record_clk_dy)
  );

  always @(posedge record_clk_first) begin
    record_n00_value <= node_low;
    record_n10_value <= node_high;
  end

  always @(posedge record_clk_n01) begin
    record_n01_value <= node_high;
  end

  always @(posedge record_clk_n11) begin
    record_n11_value <= node_low;
  end

  always @(posedge record_clk_dy) begin
    record_min <= pair_min_next;
    record_max <= pair_max_next;
  end

  // table of the active mesh
  // Node row r starts on a low half for even r and on a high half for odd r,
  // so each start node has a fixed half and needs no data multiplexer.
  wire table_write = stream_return_2 & ~stream_commit;
  wire first_col   = table_write & (node_col == 5'd0);
  wire second_col  = table_write & (node_col == 5'd1);
  wire last_col    = table_write & end_low;
  wire extent_end  = table_write & row_end;

  wire [543:0] table_n0;
  wire [543:0] table_n1;
  wire [255:0] table_min;
  wire [255:0] table_max;

  genvar r;
  generate
    for (r = 0; r < 17; r = r + 1) begin : node_table
      reg [31:0] n0_value;
      reg [31:0] n1_value;

      if (r % 2 == 0) begin : even_row
        wire row_clk;

        clock_gate row_gate (
          .clk         (clk),
          .enable      ((first_col & (node_row == r)) | rst),
          .test_enable (scan_en),
          .gclk        (row_clk)
        );

        always @(posedge row_clk) begin
          n0_value <= node_low;
          n1_value <= node_high;
        end
      end else begin : odd_row
        wire n0_clk;
        wire n1_clk;

        clock_gate n0_gate (
          .clk         (clk),
          .enable      ((last_col & (node_row == r - 1)) | rst),
          .test_enable (scan_en),
          .gclk        (n0_clk)
        );

        clock_gate n1_gate (
          .clk         (clk),
          .enable      ((second_col & (node_row == r)) | rst),
          .test_enable (scan_en),
          .gclk        (n1_clk)
        );

        always @(posedge n0_clk) begin
          n0_value <= node_high;
        end

        always @(posedge n1_clk) begin
          n1_value <= node_low;
        end
      end

      assign table_n0[32*r +: 32] = n0_value;
      assign table_n1[32*r +: 32] = n1_value;
    end

    for (r = 0; r < 16; r = r + 1) begin : extent_table
      wire       row_clk;
      reg [15:0] min_value;
      reg [15:0] max_value;

      clock_gate row_gate (
        .clk         (clk),
        .enable      ((extent_end & (node_row == r + 1)) | rst),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      always @(posedge row_clk) begin
        min_value <= pair_min_next;
        max_value <= pair_max_next;
      end

      assign table_min[16*r +: 16] = min_value;
      assign table_max[16*r +: 16] = max_value;
    end
  endgenerate

  // band request
  // The start nodes of node row j are read with the request, and those of
  // row j + 1 and the extent in the cycle after, through one multiplexer. A
  // band 0 that takes the swap reads the record, whose extent can still be
  // written in the cycle of the request.
  wire [4:0]  table_row    = {1'b0, extent_row} + {4'd0, request_q};
  wire [63:0] table_nodes  = {table_n1[32*table_row +: 32], table_n0[32*table_row +: 32]};
  wire [63:0] record_nodes = swap ? {record_n11_value, record_n01_value} : {record_n10_value, record_n00_value};
  wire [63:0] band_nodes   = (take_record | swap) ? record_nodes : table_nodes;

  wire first_clk;
  wire second_clk;

  clock_gate first_gate (
    .clk         (clk),
    .enable      (extent_req | rst),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  clock_gate second_gate (
    .clk         (clk),
    .enable      (request_q | rst),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  reg [31:0] start_n00;
  reg [31:0] start_n10;
  reg [31:0] start_n01;
  reg [31:0] start_n11;

  always @(posedge first_clk) begin
    start_n00 <= band_nodes[31:0];
    start_n10 <= band_nodes[63:32];
  end

  always @(posedge second_clk) begin
    start_n01 <= band_nodes[31:0];
    start_n11 <= band_nodes[63:32];
    dy_min    <= swap ? record_min : table_min[16*extent_row +: 16];
    dy_max    <= swap ? record_max : table_max[16*extent_row +: 16];
  end

  // prefetched right column of the next cell
  wire top_data    = cell_return_2 & ~cell_bottom_2;
  wire bottom_data = cell_return_2 & cell_bottom_2;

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
    next_n10 <= cell_node;
  end

  always @(posedge next_clk_11) begin
    next_n11 <= cell_node;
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
