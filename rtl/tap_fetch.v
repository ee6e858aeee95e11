module tap_fetch #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,

  input  wire                 band_bind,
  input  wire [8:0]           band_n,
  input  wire                 band_start,
  input  wire [10:0]          start_luma_lo,
  input  wire [10:0]          start_luma_hi,
  input  wire                 start_luma_blank,
  input  wire [9:0]           start_chroma_lo,
  input  wire [9:0]           start_chroma_hi,
  input  wire                 start_chroma_blank,
  input  wire                 start_ovl_enable,
  output reg                  band_reads_done,

  input  wire                 credit_stop,
  output wire                 job_valid,
  output wire [10:0]          job_x,
  output wire [10:0]          job_y,
  output wire                 job_first,
  output wire                 job_last,

  input  wire                 coord_valid,
  input  wire [LANES*21-1:0]  coord_u4,
  input  wire [LANES*21-1:0]  coord_v4,
  input  wire                 coord_first,
  input  wire                 coord_last,

  output reg                  tap_valid,
  output reg  [LANES*32-1:0]  tap_luma,
  output reg  [LANES*4-1:0]   tap_fx,
  output reg  [LANES*4-1:0]   tap_fy,
  output reg  [LANES*32-1:0]  tap_cb,
  output reg  [LANES*32-1:0]  tap_cr,
  output reg  [LANES*4-1:0]   tap_fxc,
  output reg  [LANES*4-1:0]   tap_fyc,
  output reg                  tap_luma_blank,
  output reg                  tap_chroma_blank,
  output reg  [LANES*32-1:0]  tap_ovl,
  output reg                  tap_ovl_enable,
  output reg                  tap_first,
  output reg                  tap_last,

  output wire [7:0]           luma_re,
  output wire [63:0]          luma_raddr,
  input  wire [511:0]         luma_rdata,
  output wire [3:0]           chroma_re,
  output wire [31:0]          chroma_raddr,
  input  wire [255:0]         chroma_rdata,
  output reg  [7:0]           ovl_re,
  output wire [63:0]          ovl_raddr,
  input  wire [511:0]         ovl_rdata
);

  // banks 0 to 7 are the luma ring, 8 to 11 the chroma ring
  localparam BANKS = 12;
  localparam COORD_DEPTH = 6;
  localparam COORD_BITS = LANES * 42 + 2;
  localparam LANE_BITS = 40;
  localparam JOB_BITS = 9 + LANES * LANE_BITS;
  localparam [10:0] X_STEP = (LANES == 2) ? 11'd2 : 11'd1;
  localparam [10:0] X_LAST = 11'h7ff - X_STEP + 11'd1;
  localparam [2:0] CREDITS = COORD_DEPTH;

  genvar i;
  genvar k;

  wire coord_pop;
  wire r_ready;

  // job sequencer

  reg        seq_busy;
  reg [10:0] seq_x;
  reg [1:0]  seq_row;
  reg [2:0]  outstanding;

  wire [1:0] job_row;
  wire       job_row_end;

  assign job_valid = (band_bind | seq_busy) & ~credit_stop & (outstanding != CREDITS);
  assign job_x = band_bind ? 11'd0 : seq_x;
  assign job_row = band_bind ? 2'd0 : seq_row;
  assign job_y = {band_n, job_row};
  assign job_row_end = job_x == X_LAST;
  assign job_first = (job_x == 11'd0) & (job_row == 2'd0);
  assign job_last = job_row_end & (job_row == 2'd3);

  always @(posedge clk) begin
    if (rst) begin
      seq_busy <= 1'b0;
      seq_x <= 11'd0;
      seq_row <= 2'd0;
    end else if (job_valid) begin
      seq_busy <= ~job_last;
      seq_x <= job_x + X_STEP;
      seq_row <= job_row + {1'b0, job_row_end};
    end else if (band_bind) begin
      seq_busy <= 1'b1;
      seq_x <= 11'd0;
      seq_row <= 2'd0;
    end
  end

  // every issued job holds a credit until its coordinates leave the queue
  always @(posedge clk) begin
    if (rst)
      outstanding <= 3'd0;
    else if (job_valid & ~coord_pop)
      outstanding <= outstanding + 3'd1;
    else if (~job_valid & coord_pop)
      outstanding <= outstanding - 3'd1;
  end

  // coordinate queue

  reg  [2:0]                            coord_count;
  reg                                   fetch_open;
  wire [(COORD_DEPTH+1)*COORD_BITS-1:0] coord_queue;
  wire [COORD_BITS-1:0]                 coord_in;
  wire [COORD_BITS-1:0]                 head;
  wire                                  coord_empty;
  wire                                  head_valid;
  wire                                  head_first;
  wire                                  head_last;
  wire                                  coord_push;
  wire [2:0]                            coord_write_slot;

  assign coord_in = {coord_last, coord_first, coord_v4, coord_u4};
  assign coord_empty = coord_count == 3'd0;
  assign head = coord_empty ? coord_in : coord_queue[COORD_BITS-1:0];
  assign head_valid = coord_valid | ~coord_empty;
  assign head_first = head[COORD_BITS-2];
  assign head_last = head[COORD_BITS-1];

  // a band's coordinates wait here until its start bounds arrive
  assign coord_pop = head_valid & (fetch_open | band_start) & r_ready;
  assign coord_push = coord_valid & ~(coord_empty & coord_pop);
  assign coord_write_slot = coord_pop ? coord_count - 3'd1 : coord_count;

  always @(posedge clk) begin
    if (rst)
      coord_count <= 3'd0;
    else if (coord_push & ~coord_pop)
      coord_count <= coord_count + 3'd1;
    else if (~coord_push & coord_pop & ~coord_empty)
      coord_count <= coord_count - 3'd1;
  end

  always @(posedge clk) begin
    if (rst)
      fetch_open <= 1'b0;
    else if (coord_pop & head_last)
      fetch_open <= 1'b0;
    else if (band_start)
      fetch_open <= 1'b1;
  end

  generate
    for (i = 0; i < COORD_DEPTH; i = i + 1) begin : coord_slot
      localparam [2:0] SLOT = i;
      localparam [2:0] NEXT = i + 1;
      wire take_input;
      wire take_next;
      wire gclk;
      reg  [COORD_BITS-1:0] entry;

      assign take_input = coord_push & (coord_write_slot == SLOT);
      assign take_next = coord_pop & (coord_count > NEXT);

      clock_gate gate (
        .clk         (clk),
        .enable      (take_input | take_next | rst),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always @(posedge gclk)
        entry <= take_input ? coord_in : coord_queue[(i+1)*COORD_BITS +: COORD_BITS];

      assign coord_queue[i*COORD_BITS +: COORD_BITS] = entry;
    end
  endgenerate

  assign coord_queue[COORD_DEPTH*COORD_BITS +: COORD_BITS] = {COORD_BITS{1'b0}};

  // position of the job at the queue head

  reg  [10:0] pop_x;
  reg  [1:0]  pop_row;
  wire [10:0] head_x;
  wire [1:0]  head_row;

  assign head_x = head_first ? 11'd0 : pop_x;
  assign head_row = head_first ? 2'd0 : pop_row;

  always @(posedge clk) begin
    if (rst) begin
      pop_x <= 11'd0;
      pop_row <= 2'd0;
    end else if (coord_pop) begin
      pop_x <= head_x + X_STEP;
      pop_row <= head_row + {1'b0, head_x == X_LAST};
    end
  end

  // clamp and bank decode per lane

  wire [14:0] luma_low;
  wire [14:0] luma_high;
  wire [13:0] chroma_low;
  wire [13:0] chroma_high;

  assign luma_low = {start_luma_lo, 4'd0};
  assign luma_high = {start_luma_hi, 4'd0};
  assign chroma_low = {start_chroma_lo, 4'd0};
  assign chroma_high = {start_chroma_hi, 4'd0};

  wire [LANES*8-1:0]         lane_word;
  wire [LANES*7-1:0]         lane_even_index;
  wire [LANES*2-1:0]         lane_straddle;
  wire [LANES*BANKS-1:0]     lane_hit;
  wire [LANES*LANE_BITS-1:0] lane_select;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : lane
      wire [20:0] u;
      wire [20:0] v;
      wire        u_over;
      wire [14:0] uc;
      wire        luma_below;
      wire        luma_above;
      wire [6:0]  vc;
      wire        chroma_below;
      wire        chroma_above;
      wire [5:0]  vc2;
      wire [2:0]  row0;
      wire [2:0]  row1;
      wire [1:0]  crow0;
      wire [1:0]  crow1;
      wire [3:0]  col1;
      wire        chroma_step;
      wire [2:0]  ccol1;

      assign u = head[21*i +: 21];
      assign v = head[LANES*21 + 21*i +: 21];

      assign u_over = ~u[20] & ((|u[19:15]) | ((&u[14:4]) & (|u[3:0])));
      assign uc = u[20] ? 15'd0 : (u_over ? 15'h7ff0 : u[14:0]);

      assign luma_below = v[20] | (v[19:0] < {5'd0, luma_low});
      assign luma_above = ~v[20] & (v[19:0] > {5'd0, luma_high});
      assign vc = luma_below ? luma_low[6:0] : (luma_above ? luma_high[6:0] : v[6:0]);

      assign chroma_below = v[20] | (v[19:1] < {5'd0, chroma_low});
      assign chroma_above = ~v[20] & (v[19:1] > {5'd0, chroma_high});
      assign vc2 = chroma_below ? chroma_low[5:0] : (chroma_above ? chroma_high[5:0] : v[6:1]);

      assign row0 = vc[6:4];
      assign row1 = vc[6:4] + {2'd0, |vc[3:0]};
      assign crow0 = vc2[5:4];
      assign crow1 = vc2[5:4] + {1'b0, |vc2[3:0]};
      assign col1 = uc[7:4] + {3'd0, |uc[3:0]};

      // chroma column 1023 is the last one, so a tap right of it repeats it
      assign chroma_step = (|uc[4:1]) & ~(&uc[14:5]);
      assign ccol1 = uc[7:5] + {2'd0, chroma_step};

      assign lane_word[8*i +: 8] = uc[14:7];
      assign lane_even_index[7*i +: 7] = uc[14:8] + {6'd0, uc[7]};
      assign lane_straddle[2*i] = (&uc[6:4]) & (|uc[3:0]);
      assign lane_straddle[2*i+1] = (&uc[6:5]) & chroma_step;

      for (k = 0; k < 8; k = k + 1) begin : luma_bank
        localparam [2:0] BANK = k;
        assign lane_hit[BANKS*i + k] = ~start_luma_blank & ((row0 == BANK) | (row1 == BANK));
      end

      for (k = 0; k < 4; k = k + 1) begin : chroma_bank
        localparam [1:0] BANK = k;
        assign lane_hit[BANKS*i + 8 + k] = ~start_chroma_blank & ((crow0 == BANK) | (crow1 == BANK));
      end

      // fields used by the second select stage sit in the low 26 bits
      assign lane_select[LANE_BITS*i +: LANE_BITS] = {ccol1, uc[7:5], col1, uc[7:4],
                                                      vc2[3:0], uc[4:1], crow1, crow0, vc[3:0], uc[3:0], row1, row0};
    end
  endgenerate

  // words each bank needs for the job, for two lanes set in the lane pairing section

  wire [BANKS-1:0]   need_even;
  wire [BANKS-1:0]   need_odd;
  wire [BANKS*7-1:0] even_index;
  wire [BANKS*7-1:0] odd_index;
  wire [7:0]         low_word;

  generate
    if (LANES == 1) begin : pick_single
      assign low_word = lane_word[7:0];

      for (k = 0; k < BANKS; k = k + 1) begin : bank
        localparam CHROMA = (k < 8) ? 0 : 1;

        assign need_even[k] = lane_hit[k] & (~lane_word[0] | lane_straddle[CHROMA]);
        assign need_odd[k] = lane_hit[k] & (lane_word[0] | lane_straddle[CHROMA]);
        assign even_index[7*k +: 7] = lane_even_index[6:0];
        assign odd_index[7*k +: 7] = lane_word[7:1];
      end
    end
  endgenerate

  // read stage input

  reg                 r_valid;
  reg                 r_last;
  reg  [10:0]         r_x;
  reg  [1:0]          r_row;
  reg  [7:0]          r_low_word;
  reg  [BANKS-1:0]    r_need_even;
  reg  [BANKS-1:0]    r_need_odd;
  reg  [BANKS*7-1:0]  r_even_index;
  reg  [BANKS*7-1:0]  r_odd_index;
  reg  [JOB_BITS-1:0] r_job;
  wire                r_gclk;
  wire                r_advance;
  wire                r_emit;
  wire                stall;

  assign r_advance = r_valid & ~stall;
  assign r_ready = ~r_valid | ~stall;

  always @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else if (coord_pop)
      r_valid <= 1'b1;
    else if (r_advance)
      r_valid <= 1'b0;
  end

  clock_gate r_gate (
    .clk         (clk),
    .enable      (coord_pop | rst),
    .test_enable (scan_en),
    .gclk        (r_gclk)
  );

  // job word: lane selects, overlay half, overlay macro, overlay enable, blanks, last, first
  always @(posedge r_gclk) begin
    r_last <= head_last;
    r_x <= head_x;
    r_row <= head_row;
    r_low_word <= low_word;
    r_need_even <= need_even;
    r_need_odd <= need_odd;
    r_even_index <= even_index;
    r_odd_index <= odd_index;
    r_job <= {lane_select, head_x[1], band_n[0], head_row[1], head_x[10], start_ovl_enable,
              start_chroma_blank, start_luma_blank, head_last, head_first};
  end

  // bank range of the band

  reg  [BANKS-1:0] bank_range;
  wire [10:0]      luma_span;
  wire [9:0]       chroma_span;
  wire [BANKS-1:0] range_at_start;

  assign luma_span = start_luma_hi - start_luma_lo;
  assign chroma_span = start_chroma_hi - start_chroma_lo;

  generate
    for (k = 0; k < 8; k = k + 1) begin : luma_range
      localparam [2:0] BANK = k;
      wire [2:0] offset;
      assign offset = BANK - start_luma_lo[2:0];
      assign range_at_start[k] = ~start_luma_blank & (luma_span[10:3] == 8'd0) & (offset <= luma_span[2:0]);
    end
    for (k = 0; k < 4; k = k + 1) begin : chroma_range
      localparam [1:0] BANK = k;
      wire [1:0] offset;
      assign offset = BANK - start_chroma_lo[1:0];
      assign range_at_start[8 + k] = ~start_chroma_blank & (chroma_span[9:2] == 8'd0) & (offset <= chroma_span[1:0]);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      bank_range <= {BANKS{1'b0}};
    else if (band_start)
      bank_range <= range_at_start;
  end

  // window tags and read issue

  reg  [BANKS-1:0]   prefetch_pending;
  reg  [7:0]         row_start_word;
  reg  [BANKS-1:0]   act1_even;
  reg  [BANKS-1:0]   act1_odd;
  reg  [BANKS-1:0]   act1_turn;
  reg  [BANKS-1:0]   act1_copy_even;
  reg  [BANKS-1:0]   act1_copy_odd;
  reg  [BANKS-1:0]   ring_re;
  wire [BANKS*8-1:0] ring_raddr;
  wire [BANKS-1:0]   read_even;
  wire [BANKS-1:0]   read_odd;
  wire [BANKS-1:0]   issue_even;
  wire [BANKS-1:0]   issue_odd;
  wire [BANKS-1:0]   copy_even;
  wire [BANKS-1:0]   copy_odd;
  wire [BANKS-1:0]   prefetch;
  wire [BANKS-1:0]   early_even;
  wire [BANKS-1:0]   early_odd;
  wire [BANKS-1:0]   extra_need_even;
  wire [BANKS-1:0]   extra_need_odd;
  wire [6:0]         extra_even_index;
  wire [6:0]         extra_odd_index;
  wire [BANKS-1:0]   extra_even;
  wire [BANKS-1:0]   extra_odd;
  wire               row_begin;
  wire [BANKS-1:0]   pass_need_even;
  wire [BANKS-1:0]   pass_need_odd;
  wire [BANKS*7-1:0] pass_even_index;
  wire [BANKS*7-1:0] pass_odd_index;

  // first cycle of a job in the read stage
  reg r_fresh;

  always @(posedge clk) begin
    if (rst)
      r_fresh <= 1'b0;
    else
      r_fresh <= coord_pop;
  end

  // A bank that needs two new words holds the job for one more cycle. The
  // second job of a band completes its first beat and always stays two
  // cycles, so the first pixel comes at one time however many words the
  // beat reads from one macro.
  generate
    if (LANES == 1) begin : single_stall
      wire second_wait;

      assign second_wait = r_fresh & (r_x == 11'd1) & (r_row == 2'd0);
      assign stall = (|(read_even & read_odd)) | second_wait;
    end
  endgenerate

  generate
    for (k = 0; k < BANKS; k = k + 1) begin : bank
      reg  [6:0] even_tag;
      reg  [6:0] odd_tag;
      reg  [7:0] turn_tag;
      reg        even_valid;
      reg        odd_valid;
      reg        turn_valid;
      reg  [7:0] address;
      wire [6:0] want_even;
      wire [6:0] want_odd;
      wire       miss_even;
      wire       miss_odd;
      wire       turn_even;
      wire       turn_odd;
      wire       window_empty;
      wire       load_even;
      wire       load_odd;
      wire       tag_gclk;

      assign want_even = pass_even_index[7*k +: 7];
      assign want_odd = pass_odd_index[7*k +: 7];
      assign miss_even = r_valid & pass_need_even[k] & ~(even_valid & (even_tag == want_even));
      assign miss_odd = r_valid & pass_need_odd[k] & ~(odd_valid & (odd_tag == want_odd));
      assign turn_even = turn_valid & (turn_tag == {want_even, 1'b0});
      assign turn_odd = turn_valid & (turn_tag == {want_odd, 1'b1});

      assign copy_even[k] = miss_even & turn_even;
      assign copy_odd[k] = miss_odd & turn_odd;
      assign read_even[k] = miss_even & ~turn_even;
      assign read_odd[k] = miss_odd & ~turn_odd;
      assign issue_even[k] = read_even[k];
      assign issue_odd[k] = read_odd[k] & ~read_even[k];

      // A window that holds no word of the band yet is read from the queue
      // head, a cycle before the job reaches the read stage, so that a job
      // needing two words of it is not held. No job in the read stage can
      // need such a macro, because its own first word would be there.
      assign window_empty = band_start | ~(even_valid | odd_valid);
      assign early_even[k] = coord_pop & window_empty & need_even[k];
      assign early_odd[k] = coord_pop & window_empty & need_odd[k] & ~need_even[k];

      // In a cycle of a first pass that leaves the macro free, a word that only
      // the second pass needs is read, where the first pass uses no word of its parity.
      assign extra_even[k] = extra_need_even[k] & ~read_even[k] & ~read_odd[k]
                             & ~(even_valid & (even_tag == extra_even_index));
      assign extra_odd[k] = extra_need_odd[k] & ~read_even[k] & ~read_odd[k] & ~extra_even[k]
                            & ~(odd_valid & (odd_tag == extra_odd_index));

      assign load_even = miss_even | early_even[k] | extra_even[k];
      assign load_odd = issue_odd[k] | copy_odd[k] | early_odd[k] | extra_odd[k];
      assign prefetch[k] = prefetch_pending[k] & ~read_even[k] & ~read_odd[k] & ~early_even[k] & ~early_odd[k]
                           & ~extra_even[k] & ~extra_odd[k];

      clock_gate tag_gate (
        .clk         (clk),
        .enable      (load_even | load_odd | prefetch[k] | band_start | rst),
        .test_enable (scan_en),
        .gclk        (tag_gclk)
      );

      always @(posedge tag_gclk) begin
        if (rst) begin
          even_valid <= 1'b0;
          odd_valid <= 1'b0;
          turn_valid <= 1'b0;
        end else if (band_start) begin
          even_valid <= early_even[k];
          odd_valid <= early_odd[k];
          turn_valid <= 1'b0;
        end else begin
          if (load_even)
            even_valid <= 1'b1;
          if (load_odd)
            odd_valid <= 1'b1;
          if (prefetch[k])
            turn_valid <= 1'b1;
        end
      end

      always @(posedge tag_gclk) begin
        if (early_even[k])
          even_tag <= even_index[7*k +: 7];
        else if (extra_even[k])
          even_tag <= extra_even_index;
        else if (miss_even)
          even_tag <= want_even;
        if (early_odd[k])
          odd_tag <= odd_index[7*k +: 7];
        else if (extra_odd[k])
          odd_tag <= extra_odd_index;
        else if (issue_odd[k] | copy_odd[k])
          odd_tag <= want_odd;
        if (prefetch[k])
          turn_tag <= row_start_word;
        if (early_even[k])
          address <= {even_index[7*k +: 7], 1'b0};
        else if (early_odd[k])
          address <= {odd_index[7*k +: 7], 1'b1};
        else if (issue_even[k])
          address <= {want_even, 1'b0};
        else if (issue_odd[k])
          address <= {want_odd, 1'b1};
        else if (extra_even[k])
          address <= {extra_even_index, 1'b0};
        else if (extra_odd[k])
          address <= {extra_odd_index, 1'b1};
        else
          address <= row_start_word;
      end

      always @(posedge clk) begin
        if (!rst) begin
          assert (!((early_even[k] | early_odd[k]) & (miss_even | miss_odd)));
          assert (!((extra_even[k] | extra_odd[k]) & (early_even[k] | early_odd[k])));
        end
      end

      assign ring_raddr[8*k +: 8] = address;
    end
  endgenerate

  // the first job of every row but the last arms one read of the next row's first word per bank
  assign row_begin = r_advance & (r_x == 11'd0) & (r_row != 2'd3);

  always @(posedge clk) begin
    if (rst | (r_advance & r_last))
      prefetch_pending <= {BANKS{1'b0}};
    else if (row_begin)
      prefetch_pending <= bank_range;
    else
      prefetch_pending <= prefetch_pending & ~prefetch;
  end

  always @(posedge clk) begin
    if (row_begin)
      row_start_word <= r_low_word;
  end

  always @(posedge clk) begin
    if (rst) begin
      ring_re <= {BANKS{1'b0}};
      act1_even <= {BANKS{1'b0}};
      act1_odd <= {BANKS{1'b0}};
      act1_turn <= {BANKS{1'b0}};
      act1_copy_even <= {BANKS{1'b0}};
      act1_copy_odd <= {BANKS{1'b0}};
    end else begin
      ring_re <= issue_even | issue_odd | prefetch | early_even | early_odd | extra_even | extra_odd;
      act1_even <= issue_even | early_even | extra_even;
      act1_odd <= issue_odd | early_odd | extra_odd;
      act1_turn <= prefetch;
      act1_copy_even <= copy_even;
      act1_copy_odd <= copy_odd;
    end
  end

  assign luma_re = ring_re[7:0];
  assign chroma_re = ring_re[11:8];
  assign luma_raddr = ring_raddr[63:0];
  assign chroma_raddr = ring_raddr[95:64];

  always @(posedge clk) begin
    if (rst)
      band_reads_done <= 1'b0;
    else
      band_reads_done <= r_advance & r_last;
  end

  // overlay reads, one per beat of four pixels

  reg  [7:0] ovl_address;
  wire       ovl_issue;

  assign ovl_issue = r_valid & r_job[4] & (r_x[1:0] == 2'd0);

  always @(posedge clk) begin
    if (rst)
      ovl_re <= 8'd0;
    else if (ovl_issue)
      ovl_re <= 8'd1 << r_job[7:5];
    else
      ovl_re <= 8'd0;
  end

  always @(posedge clk) begin
    if (ovl_issue)
      ovl_address <= r_x[9:2];
  end

  assign ovl_raddr = {8{ovl_address}};

  // load actions follow the read through the macro and its output register

  reg [BANKS-1:0] act2_even;
  reg [BANKS-1:0] act2_odd;
  reg [BANKS-1:0] act2_turn;
  reg [BANKS-1:0] act2_copy_even;
  reg [BANKS-1:0] act2_copy_odd;
  reg [BANKS-1:0] act3_even;
  reg [BANKS-1:0] act3_odd;
  reg [BANKS-1:0] act3_turn;
  reg [BANKS-1:0] act3_copy_even;
  reg [BANKS-1:0] act3_copy_odd;

  always @(posedge clk) begin
    if (rst) begin
      act2_even <= {BANKS{1'b0}};
      act2_odd <= {BANKS{1'b0}};
      act2_turn <= {BANKS{1'b0}};
      act2_copy_even <= {BANKS{1'b0}};
      act2_copy_odd <= {BANKS{1'b0}};
      act3_even <= {BANKS{1'b0}};
      act3_odd <= {BANKS{1'b0}};
      act3_turn <= {BANKS{1'b0}};
      act3_copy_even <= {BANKS{1'b0}};
      act3_copy_odd <= {BANKS{1'b0}};
    end else begin
      act2_even <= act1_even;
      act2_odd <= act1_odd;
      act2_turn <= act1_turn;
      act2_copy_even <= act1_copy_even;
      act2_copy_odd <= act1_copy_odd;
      act3_even <= act2_even;
      act3_odd <= act2_odd;
      act3_turn <= act2_turn;
      act3_copy_even <= act2_copy_even;
      act3_copy_odd <= act2_copy_odd;
    end
  end

  // job pipeline alongside the reads

  reg                 d2_valid;
  reg                 d3_valid;
  reg                 d4_valid;
  reg  [JOB_BITS-1:0] d2_job;
  reg  [JOB_BITS-1:0] d3_job;
  reg  [JOB_BITS-1:0] d4_job;
  wire                d2_gclk;
  wire                d3_gclk;
  wire                d4_gclk;

  always @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
    end else begin
      d2_valid <= r_emit;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
    end
  end

  clock_gate d2_gate (
    .clk         (clk),
    .enable      (r_emit | rst),
    .test_enable (scan_en),
    .gclk        (d2_gclk)
  );

  clock_gate d3_gate (
    .clk         (clk),
    .enable      (d2_valid | rst),
    .test_enable (scan_en),
    .gclk        (d3_gclk)
  );

  clock_gate d4_gate (
    .clk         (clk),
    .enable      (d3_valid | rst),
    .test_enable (scan_en),
    .gclk        (d4_gclk)
  );

  always @(posedge d2_gclk)
    d2_job <= r_job;

  always @(posedge d3_gclk)
    d3_job <= d2_job;

  always @(posedge d4_gclk)
    d4_job <= d3_job;

  // bank windows and first select stage

  reg  [8*LANES*16-1:0] s1_luma;
  reg  [4*LANES*32-1:0] s1_chroma;
  reg  [31:0]           s1_ovl;
  reg  [LANES*26-1:0]   s1_fields;
  reg  [4:0]            s1_flags;
  reg                   s1_valid;
  wire                  d4_final;
  wire [8*LANES*16-1:0] luma_pick;
  wire [4*LANES*32-1:0] chroma_pick;
  wire [8*LANES*16-1:0] luma_update;
  wire [4*LANES*32-1:0] chroma_update;
  wire [LANES*26-1:0]   fields_update;
  wire [63:0]           ovl_word;
  wire                  s1_gclk;

  generate
    for (k = 0; k < BANKS; k = k + 1) begin : window
      reg  [63:0]  even_word;
      reg  [63:0]  odd_word;
      reg  [63:0]  turn_word;
      wire [63:0]  rdata;
      wire [63:0]  even_next;
      wire [63:0]  odd_next;
      wire [127:0] pair;
      wire         even_gclk;
      wire         odd_gclk;
      wire         turn_gclk;

      if (k < 8) begin : luma_data
        assign rdata = luma_rdata[64*k +: 64];
      end else begin : chroma_data
        assign rdata = chroma_rdata[64*(k-8) +: 64];
      end

      assign even_next = act3_even[k] ? rdata : (act3_copy_even[k] ? turn_word : even_word);
      assign odd_next = act3_odd[k] ? rdata : (act3_copy_odd[k] ? turn_word : odd_word);

      // the select reads the window as it is loaded, so data arriving in this cycle is seen
      assign pair = {odd_next, even_next};

      clock_gate even_gate (
        .clk         (clk),
        .enable      (act3_even[k] | act3_copy_even[k] | rst),
        .test_enable (scan_en),
        .gclk        (even_gclk)
      );

      clock_gate odd_gate (
        .clk         (clk),
        .enable      (act3_odd[k] | act3_copy_odd[k] | rst),
        .test_enable (scan_en),
        .gclk        (odd_gclk)
      );

      clock_gate turn_gate (
        .clk         (clk),
        .enable      (act3_turn[k] | rst),
        .test_enable (scan_en),
        .gclk        (turn_gclk)
      );

      always @(posedge even_gclk)
        even_word <= even_next;

      always @(posedge odd_gclk)
        odd_word <= odd_next;

      always @(posedge turn_gclk)
        turn_word <= rdata;

      for (i = 0; i < LANES; i = i + 1) begin : lane
        localparam BASE = 9 + LANE_BITS*i;
        if (k < 8) begin : luma_byte
          assign luma_pick[((k*LANES + i)*2)*8 +: 8] = pair[8*d4_job[BASE+26 +: 4] +: 8];
          assign luma_pick[((k*LANES + i)*2 + 1)*8 +: 8] = pair[8*d4_job[BASE+30 +: 4] +: 8];
        end else begin : chroma_pair
          assign chroma_pick[(((k-8)*LANES + i)*2)*16 +: 16] = pair[16*d4_job[BASE+34 +: 3] +: 16];
          assign chroma_pick[(((k-8)*LANES + i)*2 + 1)*16 +: 16] = pair[16*d4_job[BASE+37 +: 3] +: 16];
        end
      end
    end
  endgenerate

  assign ovl_word = ovl_rdata[64*d4_job[7:5] +: 64];

  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= d4_final;
  end

  clock_gate s1_gate (
    .clk         (clk),
    .enable      (d4_valid | rst),
    .test_enable (scan_en),
    .gclk        (s1_gclk)
  );

  always @(posedge s1_gclk) begin
    s1_luma <= luma_update;
    s1_chroma <= chroma_update;
    s1_ovl <= d4_job[8] ? ovl_word[63:32] : ovl_word[31:0];
    s1_flags <= d4_job[4:0];
  end

  generate
    for (i = 0; i < LANES; i = i + 1) begin : late_fields
      always @(posedge s1_gclk)
        s1_fields[26*i +: 26] <= fields_update[26*i +: 26];
    end
  endgenerate

  // lane pairing

  generate
    if (LANES == 2) begin : lane_pair
      wire [8:0]        word_step;
      wire              lane1_lower;
      wire              words_differ;
      wire              adjacent;
      wire              luma_shared;
      wire              chroma_shared;
      wire [BANKS-1:0]  apart;
      wire [BANKS-1:0]  late_need_even;
      wire [BANKS-1:0]  late_need_odd;
      wire              double_read;
      wire              pass_switch;
      wire              first_wait;
      reg               first_pass;
      reg               second_pass;
      reg  [BANKS-1:0]  r_late_need_even;
      reg  [BANKS-1:0]  r_late_need_odd;
      reg  [6:0]        r_late_even_index;
      reg  [6:0]        r_late_odd_index;
      reg  [1:0]        d2_lanes;
      reg  [1:0]        d3_lanes;
      reg  [1:0]        d4_lanes;

      assign word_step = {1'b0, lane_word[15:8]} - {1'b0, lane_word[7:0]};
      assign lane1_lower = word_step[8];
      assign words_differ = |word_step;
      assign adjacent = (word_step == 9'h001) | (word_step == 9'h1ff);
      assign low_word = lane1_lower ? lane_word[15:8] : lane_word[7:0];

      // both lanes fit one even and one odd word unless the higher lane straddles or is further off
      assign luma_shared = ~words_differ | (adjacent & ~(lane1_lower ? lane_straddle[0] : lane_straddle[2]));
      assign chroma_shared = ~words_differ | (adjacent & ~(lane1_lower ? lane_straddle[1] : lane_straddle[3]));

      // words of the first pass, then those of lane 1 for a second pass
      for (k = 0; k < BANKS; k = k + 1) begin : bank
        localparam CHROMA = (k < 8) ? 0 : 1;
        wire hit0;
        wire hit1;
        wire both;
        wire shared;
        wire pick1;
        wire need_pair;
        wire low_odd;

        assign hit0 = lane_hit[k];
        assign hit1 = lane_hit[BANKS + k];
        assign both = hit0 & hit1;
        assign shared = (CHROMA == 1) ? chroma_shared : luma_shared;
        assign apart[k] = both & ~shared;
        assign pick1 = both ? (shared & lane1_lower) : hit1;
        assign need_pair = (both & shared) ? (words_differ | lane_straddle[CHROMA] | lane_straddle[2 + CHROMA])
                                           : (pick1 ? lane_straddle[2 + CHROMA] : lane_straddle[CHROMA]);
        assign low_odd = pick1 ? lane_word[8] : lane_word[0];
        assign need_even[k] = (hit0 | hit1) & (~low_odd | need_pair);
        assign need_odd[k] = (hit0 | hit1) & (low_odd | need_pair);
        assign even_index[7*k +: 7] = pick1 ? lane_even_index[13:7] : lane_even_index[6:0];
        assign odd_index[7*k +: 7] = pick1 ? lane_word[15:9] : lane_word[7:1];

        assign late_need_even[k] = hit1 & (~lane_word[8] | lane_straddle[2 + CHROMA]);
        assign late_need_odd[k] = hit1 & (lane_word[8] | lane_straddle[2 + CHROMA]);
      end

      always @(posedge r_gclk) begin
        r_late_need_even <= late_need_even;
        r_late_need_odd <= late_need_odd;
        r_late_even_index <= lane_even_index[13:7];
        r_late_odd_index <= lane_word[15:9];
      end

      // A job whose lanes are apart in some bank is served in two passes. The first
      // reads the words of lane 0 where the lanes are apart and carries lane 0 to the
      // select, the second reads the words of lane 1 and carries lane 1.
      assign double_read = |(read_even & read_odd);
      assign pass_switch = first_pass & ~double_read;
      assign stall = double_read | first_pass | first_wait;
      assign r_emit = r_advance | pass_switch;

      // The first job of a band stays three cycles in the read stage, so that
      // the band's first pixel comes at one time whether it takes one pass or
      // two and reads up to four words of one macro.
      reg r_second;

      always @(posedge clk) begin
        if (rst)
          r_second <= 1'b0;
        else
          r_second <= r_fresh & stall;
      end

      assign first_wait = (r_fresh | r_second) & r_job[0];

      assign extra_need_even = {BANKS{r_valid & first_pass}} & r_late_need_even & ~r_need_even;
      assign extra_need_odd = {BANKS{r_valid & first_pass}} & r_late_need_odd & ~r_need_odd;
      assign extra_even_index = r_late_even_index;
      assign extra_odd_index = r_late_odd_index;

      always @(posedge clk) begin
        if (rst) begin
          first_pass <= 1'b0;
          second_pass <= 1'b0;
        end else if (coord_pop) begin
          first_pass <= |apart;
          second_pass <= 1'b0;
        end else if (pass_switch) begin
          first_pass <= 1'b0;
          second_pass <= 1'b1;
        end
      end

      assign pass_need_even = second_pass ? r_late_need_even : r_need_even;
      assign pass_need_odd = second_pass ? r_late_need_odd : r_need_odd;
      assign pass_even_index = second_pass ? {BANKS{r_late_even_index}} : r_even_index;
      assign pass_odd_index = second_pass ? {BANKS{r_late_odd_index}} : r_odd_index;

      // lanes that a pass carries
      always @(posedge d2_gclk)
        d2_lanes <= first_pass ? 2'b01 : {1'b1, ~second_pass};

      always @(posedge d3_gclk)
        d3_lanes <= d2_lanes;

      always @(posedge d4_gclk)
        d4_lanes <= d3_lanes;

      // lane 1 rides in the last pass of every job
      assign d4_final = d4_valid & d4_lanes[1];

      // a pass loads the first select stage registers of its own lanes only
      for (i = 0; i < 2; i = i + 1) begin : s1_lane
        for (k = 0; k < 8; k = k + 1) begin : luma_bank
          assign luma_update[(2*k + i)*16 +: 16] = d4_lanes[i] ? luma_pick[(2*k + i)*16 +: 16]
                                                             : s1_luma[(2*k + i)*16 +: 16];
        end

        for (k = 0; k < 4; k = k + 1) begin : chroma_bank
          assign chroma_update[(2*k + i)*32 +: 32] = d4_lanes[i] ? chroma_pick[(2*k + i)*32 +: 32]
                                                               : s1_chroma[(2*k + i)*32 +: 32];
        end

        assign fields_update[26*i +: 26] = d4_lanes[i] ? d4_job[9 + LANE_BITS*i +: 26] : s1_fields[26*i +: 26];
      end
    end else begin : lane_single
      assign r_emit = r_advance;
      assign extra_need_even = {BANKS{1'b0}};
      assign extra_need_odd = {BANKS{1'b0}};
      assign extra_even_index = 7'd0;
      assign extra_odd_index = 7'd0;
      assign pass_need_even = r_need_even;
      assign pass_need_odd = r_need_odd;
      assign pass_even_index = r_even_index;
      assign pass_odd_index = r_odd_index;
      assign d4_final = d4_valid;
      assign luma_update = luma_pick;
      assign chroma_update = chroma_pick;
      assign fields_update = d4_job[9 +: 26];
    end
  endgenerate

  // second select stage, bank by row

  wire [LANES*32-1:0] luma_taps;
  wire [LANES*32-1:0] cb_taps;
  wire [LANES*32-1:0] cr_taps;
  wire [LANES*4-1:0]  fx_taps;
  wire [LANES*4-1:0]  fy_taps;
  wire [LANES*4-1:0]  fxc_taps;
  wire [LANES*4-1:0]  fyc_taps;
  wire                tap_gclk;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : tap_lane
      wire [25:0]          select;
      wire [2:0]           row0;
      wire [2:0]           row1;
      wire [1:0]           crow0;
      wire [1:0]           crow1;
      wire [15:0]          chroma00;
      wire [15:0]          chroma01;
      wire [15:0]          chroma10;
      wire [15:0]          chroma11;

      assign select = s1_fields[26*i +: 26];
      assign row0 = select[2:0];
      assign row1 = select[5:3];
      assign crow0 = select[15:14];
      assign crow1 = select[17:16];

      assign luma_taps[32*i +: 8] = s1_luma[((row0*LANES + i)*2)*8 +: 8];
      assign luma_taps[32*i + 8 +: 8] = s1_luma[((row0*LANES + i)*2 + 1)*8 +: 8];
      assign luma_taps[32*i + 16 +: 8] = s1_luma[((row1*LANES + i)*2)*8 +: 8];
      assign luma_taps[32*i + 24 +: 8] = s1_luma[((row1*LANES + i)*2 + 1)*8 +: 8];

      assign chroma00 = s1_chroma[((crow0*LANES + i)*2)*16 +: 16];
      assign chroma01 = s1_chroma[((crow0*LANES + i)*2 + 1)*16 +: 16];
      assign chroma10 = s1_chroma[((crow1*LANES + i)*2)*16 +: 16];
      assign chroma11 = s1_chroma[((crow1*LANES + i)*2 + 1)*16 +: 16];
      assign cb_taps[32*i +: 32] = {chroma11[7:0], chroma10[7:0], chroma01[7:0], chroma00[7:0]};
      assign cr_taps[32*i +: 32] = {chroma11[15:8], chroma10[15:8], chroma01[15:8], chroma00[15:8]};

      assign fx_taps[4*i +: 4] = select[9:6];
      assign fy_taps[4*i +: 4] = select[13:10];
      assign fxc_taps[4*i +: 4] = select[21:18];
      assign fyc_taps[4*i +: 4] = select[25:22];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_luma_blank <= 1'b0;
      tap_chroma_blank <= 1'b0;
      tap_ovl_enable <= 1'b0;
    end else begin
      tap_valid <= s1_valid;
      tap_first <= s1_valid & s1_flags[0];
      tap_last <= s1_valid & s1_flags[1];
      tap_luma_blank <= s1_flags[2];
      tap_chroma_blank <= s1_flags[3];
      tap_ovl_enable <= s1_flags[4];
    end
  end

  clock_gate tap_gate (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gclk        (tap_gclk)
  );

  always @(posedge tap_gclk) begin
    tap_luma <= luma_taps;
    tap_cb <= cb_taps;
    tap_cr <= cr_taps;
    tap_fx <= fx_taps;
    tap_fy <= fy_taps;
    tap_fxc <= fxc_taps;
    tap_fyc <= fyc_taps;
    tap_ovl <= {LANES{s1_ovl}};
  end

endmodule
