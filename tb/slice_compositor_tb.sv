`timescale 1ns/1ps

module slice_compositor_tb;

  // clocks and resets

  real  core_period = 1.111;
  real  host_period = 3.333;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;

  // ports

  logic        cam_valid = 1'b0;
  logic        cam_first = 1'b0;
  logic        cam_last = 1'b0;
  logic [63:0] cam_data = '0;
  wire         cam_ready;
  logic        pose_valid = 1'b0;
  logic        pose_last = 1'b0;
  logic [63:0] pose_data = '0;
  wire         pose_ready;
  logic        ovl_valid = 1'b0;
  logic        ovl_first = 1'b0;
  logic        ovl_last = 1'b0;
  logic [63:0] ovl_data = '0;
  wire         ovl_ready;
  wire         disp_valid;
  wire         disp_first;
  wire         disp_last;
  wire  [63:0] disp_data;
  logic        disp_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  wire         ahb_hready;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // the integration folds hreadyout into the bus hready
  assign ahb_hready = ahb_hreadyout;

  slice_compositor dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cam_valid     (cam_valid),
    .cam_first     (cam_first),
    .cam_last      (cam_last),
    .cam_data      (cam_data),
    .cam_ready     (cam_ready),
    .pose_valid    (pose_valid),
    .pose_last     (pose_last),
    .pose_data     (pose_data),
    .pose_ready    (pose_ready),
    .ovl_valid     (ovl_valid),
    .ovl_first     (ovl_first),
    .ovl_last      (ovl_last),
    .ovl_data      (ovl_data),
    .ovl_ready     (ovl_ready),
    .disp_valid    (disp_valid),
    .disp_first    (disp_first),
    .disp_last     (disp_last),
    .disp_data     (disp_data),
    .disp_ready    (disp_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_READ_EITHER = 3;
  localparam int OP_WAIT_TIME = 4;
  localparam int OP_WAIT_BANDS = 5;
  localparam int OP_WAIT_CYCLES = 6;
  localparam int OP_TIMEBASE_LOAD = 7;
  localparam int OP_CORE_RESET = 8;
  localparam int OP_HOST_RESET = 9;
  localparam int OP_SWEEP_CORE = 10;
  localparam int OP_SWEEP_HOST = 11;
  localparam int OP_BOTH_RESET = 12;
  localparam int OP_RANDOM = 13;
  localparam int OP_SEED = 14;
  localparam int OP_HASH = 15;
  localparam int OP_IDLE = 16;
  localparam int OP_SIZE = 17;
  localparam int OP_MONITOR = 18;
  localparam int OP_FIGURES = 19;
  localparam int OP_ARRIVAL = 20;
  localparam int OP_PAIR = 21;
  localparam int OP_DEADLINE = 22;
  localparam int OP_SHORT_ROW = 23;
  localparam int OP_HELD_ROW = 24;
  localparam int OP_STALL = 25;
  localparam int OP_WRITE_RELEASE = 26;
  localparam int OP_LATENCY = 27;
  localparam int OP_CALIBRATE = 28;
  localparam int OP_TIMED_WRITE = 29;
  localparam int OP_TIMED_PAIR = 30;
  localparam int OP_END = 255;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;

  // LANES of the build under test, set by the build, since the bench cannot read it from the design
  parameter int LANES = 1;

  localparam int SCRIPT_SIZE = 8192;
  localparam int STREAM_SIZE = 1024;
  localparam int BAND_LIST_SIZE = 128;

  string test_name;
  bit    trace = 1'b0;
  bit    files_ready = 1'b0;
  string case_dir;
  bit    bus_case = 1'b0;
  int unsigned content_seed;
  int unsigned run_seed;

  logic [159:0] script_mem [0:SCRIPT_SIZE-1];
  logic [159:0] camera_mem [0:STREAM_SIZE-1];
  logic [159:0] overlay_mem [0:STREAM_SIZE-1];
  logic [287:0] pose_mem [0:STREAM_SIZE-1];
  logic [159:0] band_mem [0:BAND_LIST_SIZE-1];
  logic [63:0]  expected_beats [0:4095];

  // timebase as the design counts it: m - 3 after the m-th edge that samples rst_core_n high

  int unsigned core_cycle = 0;
  int unsigned edges_high = 0;
  int unsigned edges_low = 0;
  int unsigned host_edges_high = 0;
  int unsigned host_edges_low = 0;
  int unsigned tb_offset = 0;
  int unsigned tb_now = 0;
  bit          tb_valid = 1'b0;
  int          core_epoch = 0;
  bit          first_reset_done = 1'b0;
  bit          stimulus_random = 1'b0;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (!rst_core_n) begin
      edges_low = edges_low + 1;
      edges_high = 0;
      tb_valid = 1'b0;
      tb_offset = 0;
    end else begin
      edges_low = 0;
      edges_high = edges_high + 1;
      if (edges_high >= 3) begin
        tb_now = edges_high - 3 + tb_offset;
        tb_valid = 1'b1;
      end
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      host_edges_low = host_edges_low + 1;
      host_edges_high = 0;
    end else begin
      host_edges_low = 0;
      host_edges_high = host_edges_high + 1;
    end
  end

  // failure reporting

  bit   run_over = 1'b0;
  event never;

  // the calling process is parked after $finish, so nothing is printed after the verdict
  task automatic conclude(input bit passed, input string message);
    if (!run_over) begin
      run_over = 1'b1;
      if (!passed)
        $display("ERROR at %0.3f ns, core cycle %0d, timebase %0d: %s", $realtime, core_cycle, tb_now, message);
      if (passed)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
    @(never);
  endtask

  task automatic fail(input string message);
    conclude(1'b0, message);
  endtask

  // generated content, the same hash as the reference model

  function automatic int unsigned mix32(input int unsigned value);
    int unsigned x;
    x = value;
    x = (x ^ (x >> 16)) * 32'h7feb352d;
    x = (x ^ (x >> 15)) * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned content(input int kind, input int row, input int column);
    return mix32(((kind << 24) | (row << 12) | column) ^ content_seed);
  endfunction

  function automatic logic [63:0] luma_beat(input int row, input int index);
    logic [63:0] beat;
    for (int k = 0; k < 8; k++)
      beat[8*k +: 8] = content(1, row, 8 * index + k) & 8'hff;
    return beat;
  endfunction

  function automatic logic [63:0] chroma_beat(input int chroma_row, input int index);
    logic [63:0] beat;
    for (int k = 0; k < 4; k++)
      beat[16*k +: 16] = content(2, chroma_row, 4 * index + k) & 16'hffff;
    return beat;
  endfunction

  function automatic logic [31:0] overlay_pixel(input int row, input int column);
    int unsigned h;
    logic [7:0] raw;
    logic [7:0] alpha;
    h = content(3, row, column);
    raw = h[31:24];
    alpha = (raw < 64) ? 8'd0 : (raw >= 192) ? 8'd255 : raw;
    return {alpha, h[23:0]};
  endfunction

  // cycle stepping: inputs change just after a rising edge, outputs are sampled at the falling edge

  task automatic core_step();
    @(posedge clk_core);
    #0.05;
  endtask

  realtime host_step_time = -1.0;

  task automatic host_step();
    @(posedge hclk);
    #0.05;
    host_step_time = $realtime;
  endtask

  function automatic bit time_reached(input int unsigned target);
    return tb_valid && ($signed(tb_now - target) >= 0);
  endfunction

  task automatic wait_time(input int unsigned target);
    while (!time_reached(target))
      core_step();
  endtask

  // AHB-Lite master

  logic [31:0] ahb_last_rdata;
  bit          ahb_last_error;
  bit          ahb_aborted;
  int          ahb_last_cycles;
  bit          host_abort_enable = 1'b0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans);
    bit ready;
    bit error_seen;
    int waits;
    if ($realtime != host_step_time)
      host_step();
    ahb_aborted = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      if (host_abort_enable && !hresetn) begin
        ahb_aborted = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        host_step();
        return;
      end
      waits++;
      if (waits > 4000)
        fail($sformatf("AHB address phase to 0x%03x never completes", address));
      host_step();
    end while (!ready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    error_seen = 1'b0;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      ahb_last_rdata = ahb_hrdata;
      ahb_last_error = ahb_hresp;
      if (host_abort_enable && !hresetn) begin
        ahb_aborted = 1'b1;
        host_step();
        return;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("AHB response is unknown");
      if (ready && ahb_hresp && !error_seen)
        fail($sformatf("AHB ERROR to 0x%03x without its first cycle", address));
      error_seen = !ready && ahb_hresp;
      waits++;
      if (waits > 4000)
        fail($sformatf("AHB data phase to 0x%03x never completes", address));
      host_step();
    end while (!ready);
    ahb_last_cycles = waits;
    if (trace)
      $display("trace: AHB %s 0x%03x took %0d data-phase cycles, response %0d", write ? "write" : "read",
               address, waits, ahb_last_error);
  endtask

  // two transfers back to back: the second address phase is driven during the
  // first data phase and is taken at the edge that ends it
  task automatic ahb_pair(input logic [31:0] control, input logic [31:0] first_data,
                          input logic [31:0] second_data, input logic [3:0] responses);
    logic [11:0] address [0:1];
    logic [2:0]  size [0:1];
    bit          write [0:1];
    logic [31:0] data [0:1];
    bit          ready;
    bit          error_seen;
    int          waits;
    address[0] = control[11:0];
    size[0] = control[14:12];
    write[0] = control[15];
    address[1] = control[27:16];
    size[1] = control[30:28];
    write[1] = control[31];
    data[0] = first_data;
    data[1] = second_data;
    if ($realtime != host_step_time)
      host_step();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address[0];
    ahb_hwrite = write[0];
    ahb_hsize = size[0];
    waits = 0;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      if (++waits > 4000)
        fail("AHB address phase of a transfer pair never completes");
      host_step();
    end while (!ready);
    for (int t = 0; t < 2; t++) begin
      if (t == 0) begin
        ahb_haddr = address[1];
        ahb_hwrite = write[1];
        ahb_hsize = size[1];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      ahb_hwdata = data[t];
      waits = 0;
      error_seen = 1'b0;
      do begin
        @(negedge hclk);
        ready = ahb_hreadyout;
        ahb_last_rdata = ahb_hrdata;
        ahb_last_error = ahb_hresp;
        if (ready && ahb_hresp && !error_seen)
          fail($sformatf("AHB ERROR to 0x%03x without its first cycle", address[t]));
        error_seen = !ready && ahb_hresp;
        if (++waits > 4000)
          fail($sformatf("AHB data phase to 0x%03x never completes", address[t]));
        host_step();
      end while (!ready);
      check_response(responses[2*t +: 2], address[t]);
      if (!write[t] && !ahb_last_error && ahb_last_rdata !== data[t])
        fail($sformatf("read 0x%03x of a transfer pair returned 0x%08x, expected 0x%08x",
                       address[t], ahb_last_rdata, data[t]));
    end
  endtask

  task automatic check_response(input int expected, input logic [11:0] address);
    if (expected == RESP_OKAY && ahb_last_error)
      fail($sformatf("ERROR response from 0x%03x, OKAY expected", address));
    if (expected == RESP_ERROR && !ahb_last_error)
      fail($sformatf("OKAY response from 0x%03x, ERROR expected", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input int expected);
    ahb_transfer(1'b1, address, data, 3'd2, 2'b10);
    check_response(expected, address);
  endtask

  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected_data,
                          input logic [31:0] mask, input int expected);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 2'b10);
    check_response(expected, address);
    if (!ahb_last_error && ((ahb_last_rdata ^ expected_data) & mask) != 0)
      fail($sformatf("read 0x%03x returned 0x%08x, expected 0x%08x (mask 0x%08x)",
                     address, ahb_last_rdata, expected_data, mask));
    if (!ahb_last_error && $isunknown(ahb_last_rdata & mask))
      fail($sformatf("read 0x%03x returned unknown bits", address));
  endtask

  // control outputs while a reset acts and after it

  always @(negedge clk_core) begin
    if (first_reset_done || edges_low > 0) begin
      if ((edges_low >= 3) || (rst_core_n && edges_high >= 1 && edges_high <= 2)) begin
        if (cam_ready !== 1'b0 || pose_ready !== 1'b0 || ovl_ready !== 1'b0 || disp_valid !== 1'b0)
          fail($sformatf("ready or disp_valid not 0 during core reset (cam %b pose %b ovl %b disp %b)",
                         cam_ready, pose_ready, ovl_ready, disp_valid));
      end
    end
    if (first_reset_done && !stimulus_random) begin
      if ($isunknown({cam_ready, pose_ready, ovl_ready, disp_valid, scan_out}))
        fail("unknown value on a stream control output");
      if (disp_valid === 1'b1 && $isunknown({disp_first, disp_last, disp_data}))
        fail("unknown value on disp_first, disp_last or disp_data");
      if (rst_core_n && edges_high >= 3 && pose_ready !== 1'b1)
        fail("pose_ready is 0 outside reset");
    end
  end

  always @(negedge hclk) begin
    if (first_reset_done || host_edges_low > 0) begin
      // only the first edge after the release is checked, because the pin may change close to an hclk edge
      if ((host_edges_low >= 3) || (hresetn && host_edges_high == 1)) begin
        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b during the bus reset", ahb_hreadyout, ahb_hresp));
      end
    end
    if (first_reset_done && !stimulus_random && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("unknown value on ahb_hreadyout or ahb_hresp");
  end

  // resets; the pins change between edges

  task automatic pulse_core_reset(input int unsigned length_ps);
    rst_core_n = 1'b0;
    #(length_ps / 1000.0);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_host_reset(input int unsigned length_ps);
    hresetn = 1'b0;
    #(length_ps / 1000.0);
    hresetn = 1'b1;
  endtask

  task automatic after_core_reset(input int next_band);
    core_epoch++;
    monitor_realign(next_band);
  endtask

  // display monitor

  int          band_count = 0;
  int          band_index = 0;
  int          beat_index = 0;
  bit          monitor_enable = 1'b0;
  bit          band_loaded = 1'b0;
  int          band_number;
  int unsigned probe_time;
  int unsigned expected_latency;
  int          ready_hold;
  int          ready_probability;
  int          hold_left;
  int          mismatches = 0;
  int          mismatch_print = 8;
  int unsigned first_beat_cycle;
  int unsigned band_cycles_sum = 0;
  int          band_cycles_count = 0;
  int unsigned pose_to_pixel_max = 0;
  int          pose_to_pixel_count = 0;
  int          pose_to_pixel_over = 0;
  int          pose_to_pixel_wrong = 0;
  bit          first_valid_seen;
  bit          stall_pending = 1'b0;
  logic [65:0] stall_beat;
  int          hold_band = -1;
  int          hold_beat;

  task automatic load_band();
    string path;
    if (band_index >= band_count) begin
      band_loaded = 1'b0;
      return;
    end
    path = $sformatf("tests/cases/beats/b%04d.hex", band_mem[band_index][159:128]);
    $readmemh(path, expected_beats);
    band_number = band_mem[band_index][127:96];
    probe_time = band_mem[band_index][95:64];
    ready_hold = band_mem[band_index][63:48];
    ready_probability = band_mem[band_index][47:32];
    expected_latency = band_mem[band_index][31:0];
    hold_left = ready_hold;
    beat_index = 0;
    first_valid_seen = 1'b0;
    band_loaded = 1'b1;
  endtask

  task automatic monitor_realign(input int next_band);
    band_index = next_band;
    stall_pending = 1'b0;
    load_band();
    monitor_enable = 1'b1;
  endtask

  always @(negedge clk_core) begin
    if (monitor_enable && rst_core_n && edges_high > 2) begin
      if (stall_pending && (disp_valid !== 1'b1 || {disp_first, disp_last, disp_data} !== stall_beat))
        fail("disp_valid or the beat changed while disp_ready was 0");
      stall_pending = disp_valid && !disp_ready;
      stall_beat = {disp_first, disp_last, disp_data};
      if (disp_valid && band_loaded && beat_index == 0 && !first_valid_seen) begin
        first_valid_seen = 1'b1;
        if (probe_time != 0) begin
          int unsigned latency;
          latency = tb_now - probe_time;
          if (expected_latency != 0)
            $display("band %0d first disp_valid %0d cycles after the last pose beat at its cutoff - 2, expected %0d",
                     band_number, latency, expected_latency);
          else
            $display("band %0d first disp_valid %0d cycles after the last pose beat at its cutoff - 2", band_number,
                     latency);
          if (latency > pose_to_pixel_max)
            pose_to_pixel_max = latency;
          if (latency > 24)
            pose_to_pixel_over++;
          if (expected_latency != 0 && latency != expected_latency)
            pose_to_pixel_wrong++;
          pose_to_pixel_count++;
        end
      end
      if (disp_valid && disp_ready) begin
        if (!band_loaded)
          fail($sformatf("display beat 0x%016x when no band is expected", disp_data));
        check_beat();
      end
    end
  end

  task automatic check_beat();
    int x;
    int y;
    x = 2 * (beat_index % 1024);
    y = 4 * band_number + beat_index / 1024;
    if (disp_first !== (beat_index == 0) || disp_last !== (beat_index == 4095))
      fail($sformatf("band %0d beat %0d: disp_first %b disp_last %b", band_number, beat_index,
                     disp_first, disp_last));
    if (disp_data !== expected_beats[beat_index]) begin
      mismatches++;
      if (mismatches <= mismatch_print)
        $display("MISMATCH band %0d beat %0d (x %0d, y %0d): expected %016x seen %016x",
                 band_number, beat_index, x, y, expected_beats[beat_index], disp_data);
    end
    if (beat_index == 0)
      first_beat_cycle = core_cycle;
    if (trace && beat_index % 1024 == 0)
      $display("trace: band %0d row %0d first beat at timebase %0d", band_number, y, tb_now);
    if (beat_index == 4095) begin
      if (mismatches != 0)
        fail($sformatf("band %0d: %0d beats differ from the model", band_number, mismatches));
      if (band_index > 0) begin
        band_cycles_sum += core_cycle - first_beat_cycle + 1;
        band_cycles_count++;
      end
      $display("band %0d left at timebase %0d, %0d cycles", band_number, tb_now,
               core_cycle - first_beat_cycle + 1);
      band_index++;
      load_band();
    end else begin
      beat_index++;
    end
  endtask

  always @(posedge clk_core) begin
    #0.05;
    if (stimulus_random) begin
      disp_ready = $urandom_range(0, 1);
    end else if (band_loaded && band_index == hold_band && beat_index >= hold_beat) begin
      disp_ready = 1'b0;
    end else if (band_loaded && hold_left > 0) begin
      hold_left--;
      disp_ready = 1'b0;
    end else if (band_loaded && ready_probability < 16) begin
      disp_ready = ($urandom_range(0, 15) < ready_probability);
    end else if (monitor_enable && !band_loaded) begin
      // after the last expected band the display stops taking beats, so a band that
      // the scheduler picks before the run ends is never counted as left
      disp_ready = 1'b0;
    end else begin
      disp_ready = 1'b1;
    end
  end

  // stream sources

  bit          stream_aborted [0:2];
  bit          camera_busy = 1'b0;
  bit          camera_probe = 1'b0;
  int unsigned header_arrival [0:1];

  task automatic send_beat_core(input int stream, input logic [63:0] data, input bit first, input bit last,
                                input int epoch);
    bit accepted;
    stream_aborted[stream] = 1'b0;
    case (stream)
      0: begin cam_valid = 1'b1; cam_first = first; cam_last = last; cam_data = data; end
      1: begin ovl_valid = 1'b1; ovl_first = first; ovl_last = last; ovl_data = data; end
      default: begin pose_valid = 1'b1; pose_last = last; pose_data = data; end
    endcase
    do begin
      @(negedge clk_core);
      case (stream)
        0: accepted = (cam_ready === 1'b1);
        1: accepted = (ovl_ready === 1'b1);
        default: accepted = (pose_ready === 1'b1);
      endcase
      core_step();
      if (core_epoch != epoch) begin
        accepted = 1'b1;
        stream_aborted[stream] = 1'b1;
      end
    end while (!accepted);
    case (stream)
      0: begin cam_valid = 1'b0; cam_first = 1'b0; cam_last = 1'b0; end
      1: begin ovl_valid = 1'b0; ovl_first = 1'b0; ovl_last = 1'b0; end
      default: begin pose_valid = 1'b0; pose_last = 1'b0; end
    endcase
  endtask

  task automatic wait_epoch(input int epoch);
    while (core_epoch < epoch || !tb_valid)
      core_step();
  endtask

  // a row entry may carry beats without a row before its header (orphans) and junk
  // beats past the last data beat (extras); the design drops both
  function automatic logic [63:0] row_beat(input int stream, input int row, input int index);
    if (stream == 1)
      return {overlay_pixel(row, 2 * index + 1), overlay_pixel(row, 2 * index)};
    return (index < 256) ? luma_beat(row, index) : chroma_beat(row / 2, index - 256);
  endfunction

  task automatic row_source(input int stream);
    for (int i = 0; i < STREAM_SIZE; i++) begin
      logic [159:0] entry;
      int row;
      int partial;
      int beats;
      int epoch;
      int extras;
      int unsigned last_not_before;
      entry = (stream == 0) ? camera_mem[i] : overlay_mem[i];
      if (entry[127:112] == 16'hffff)
        return;
      row = entry[127:112];
      partial = entry[111:96];
      last_not_before = entry[31:0];
      epoch = entry[143:128];
      extras = entry[159:152];
      if (epoch < core_epoch)
        continue;
      wait_epoch(epoch);
      wait_time(entry[63:32]);
      if (stream == 0) begin
        while (camera_probe)
          core_step();
        camera_busy = 1'b1;
      end
      for (int b = 0; b < entry[151:144]; b++)
        send_beat_core(stream, {$urandom, $urandom}, 1'b0, 1'b0, epoch);
      if (stream == 0)
        send_beat_core(0, {entry[95:64], 21'b0, row[10:0]}, 1'b1, 1'b0, epoch);
      else
        send_beat_core(1, {54'b0, row[9:0]}, 1'b1, 1'b0, epoch);
      if (!stream_aborted[stream])
        header_arrival[stream] = tb_now - 1;
      if (trace)
        $display("trace: stream %0d row %0d header at timebase %0d", stream, row, tb_now - 1);
      beats = (stream == 1 || row % 2 == 0) ? 512 : 256;
      if (partial != 0)
        beats = partial;
      for (int b = 0; b < beats + extras; b++) begin
        logic [63:0] data;
        bit last;
        data = (b < beats) ? row_beat(stream, row, b) : {$urandom, $urandom};
        last = (b == beats + extras - 1) && (partial == 0);
        if (last && last_not_before != 0)
          wait_time(last_not_before);
        if (!stream_aborted[stream])
          send_beat_core(stream, data, 1'b0, last, epoch);
      end
      if (trace)
        $display("trace: stream %0d row %0d done at timebase %0d", stream, row, tb_now - 1);
      if (stream == 0)
        camera_busy = 1'b0;
    end
  endtask

  task automatic pose_source();
    for (int i = 0; i < STREAM_SIZE; i++) begin
      logic [287:0] entry;
      int beats;
      int unsigned target;
      int unsigned stamp;
      logic [143:0] coefficients;
      logic [63:0] data [0:3];
      bit gap;
      entry = pose_mem[i];
      if (entry[287:256] == 32'hffffffff)
        return;
      beats = entry[227:224];
      gap = entry[229];
      target = entry[223:192];
      stamp = entry[191:160];
      coefficients = entry[143:0];
      data[0] = {stamp[15:0], coefficients[47:24], coefficients[23:0]};
      data[1] = {stamp[31:16], coefficients[95:72], coefficients[71:48]};
      data[2] = {16'h0, coefficients[143:120], coefficients[119:96]};
      data[3] = {16'h0, coefficients[143:120], coefficients[119:96]};
      if (entry[287:256] < core_epoch)
        continue;
      wait_epoch(entry[287:256]);
      if (time_reached(target - (beats - 1) - gap + 1))
        fail($sformatf("pose for timebase %0d is overdue", target));
      wait_time(target - (beats - 1) - gap);
      for (int b = 0; b < beats; b++) begin
        send_beat_core(2, data[b], 1'b0, b == beats - 1, entry[287:256]);
        if (stream_aborted[2])
          break;
        // an idle cycle after the second beat, with pose_last and pose_data
        // driven while pose_valid is low
        if (gap && b == 1) begin
          pose_last = 1'b1;
          pose_data = {$urandom, $urandom};
          core_step();
          pose_last = 1'b0;
        end
        if (b == beats - 1 && tb_now != target + 1)
          fail($sformatf("pose last beat accepted late (wanted timebase %0d)", target));
      end
    end
  endtask

  // short camera rows that test the hold floor: a header and one last beat
  // The script takes the camera port between the rows of the stream source.

  localparam int PROBE_TIMEOUT = 64;
  localparam int PROBE_HELD = 16;

  bit probe_request = 1'b0;
  int probe_row;

  initial forever begin
    wait (probe_request);
    send_beat_core(0, {32'h0, 21'b0, probe_row[10:0]}, 1'b1, 1'b0, core_epoch);
    send_beat_core(0, luma_beat(probe_row, 0), 1'b0, 1'b1, core_epoch);
    if (trace)
      $display("trace: short row %0d done at timebase %0d", probe_row, tb_now - 1);
    probe_request = 1'b0;
  end

  task automatic probe_begin(input int row);
    while (camera_busy)
      core_step();
    camera_probe = 1'b1;
    probe_row = row;
    probe_request = 1'b1;
  endtask

  task automatic probe_end(output bit done);
    for (int c = 0; c < PROBE_TIMEOUT && probe_request; c++)
      core_step();
    done = !probe_request;
    if (done)
      camera_probe = 1'b0;
  endtask

  // A short camera row whose slot holds a row at or above the floor of the
  // given entry, and below the floor of every band that may follow it, must
  // wait while that entry is the earliest and go in once it is removed.
  task automatic held_row_check(input int row, input int index, input int band);
    bit done;
    probe_begin(row);
    repeat (PROBE_HELD)
      core_step();
    if (!probe_request)
      fail($sformatf("camera row %0d let in while entry %0d (band %0d) should be the earliest entry", row, index,
                     band));
    ahb_write(12'h044, index << 16, RESP_OKAY);
    probe_end(done);
    if (!done)
      fail($sformatf("camera row %0d still held after entry %0d (band %0d) was removed", row, index, band));
  endtask

  // The display is held at a beat of a band, so that the band's last tap reads
  // wait, and let go a set number of clk_core edges after an hclk edge. A
  // register write starts its address phase a set number of hclk edges after
  // the same edge. The end of the band, and the pick that follows it, then
  // move by one cycle against the execution of the write for each edge of
  // delay, whatever the phase of hclk.
  task automatic write_and_release(input logic [11:0] address, input logic [31:0] data, input int delay,
                                   input int lead);
    if (!(band_loaded && band_index == hold_band && beat_index == hold_beat && disp_valid === 1'b1))
      fail($sformatf("display not held at beat %0d of band %0d of the list before a write to 0x%03x", hold_beat,
                     hold_band, address));
    host_step();
    fork
      begin
        repeat (delay)
          @(posedge clk_core);
        hold_band = -1;
      end
      begin
        repeat (lead)
          host_step();
        ahb_write(address, data, RESP_OKAY);
      end
    join
  endtask

  // Every deadline that the generator writes is checked against the table's
  // earliest entry, which sets the hold floor. The probe entry sits at a higher
  // index than every generator entry, so it loses a tie. Due one cycle before
  // the band, it must be the earliest entry; due with the band, it must not be.
  // Each case lets in exactly one of the two short rows, whose slots hold rows
  // on either side of the two floors.
  task automatic deadline_check(input int unsigned deadline, input logic [31:0] entries, input logic [31:0] rows,
                                input int unsigned count);
    int unsigned generator_index;
    int unsigned probe_index;
    int unsigned probe_band;
    int unsigned band;
    bit          done;
    string       which;
    generator_index = entries[3:0];
    probe_index = entries[7:4];
    probe_band = entries[16:8];
    band = entries[31:23];
    which = $sformatf("band %0d written %0d bands after the enable (entry %0d)", band, count, generator_index);

    ahb_write(12'h040, deadline - 1, RESP_OKAY);
    ahb_write(12'h044, 32'h80000000 | (probe_index << 16) | probe_band, RESP_OKAY);
    probe_begin(rows[10:0]);
    probe_end(done);
    if (!done)
      fail($sformatf("%s is due before %0d: camera row %0d is held as if the band were earliest", which, deadline,
                     rows[10:0]));

    ahb_write(12'h040, deadline, RESP_OKAY);
    probe_begin(rows[26:16]);
    repeat (PROBE_HELD)
      core_step();
    if (!probe_request)
      fail($sformatf("camera row %0d let in while the probe entry is earliest, before %s", rows[26:16], which));
    ahb_write(12'h044, 32'h80000000 | (probe_index << 16) | probe_band, RESP_OKAY);
    probe_end(done);
    if (!done)
      fail($sformatf("%s is due after %0d: camera row %0d is held as if the probe entry were earliest", which,
                     deadline, rows[26:16]));

    ahb_write(12'h044, generator_index << 16, RESP_OKAY);
    if (trace)
      $display("trace: %s is due at %0d", which, deadline);
  endtask

  // random stimulus before the first reset

  event random_bus_start;
  int   random_bus_accesses;

  initial forever begin
    @(random_bus_start);
    for (int a = 0; a < random_bus_accesses; a++) begin
      logic [11:0] address;
      address = ($urandom_range(0, 3) == 0) ? 12'h400 + 4 * $urandom_range(0, 288)
                                            : 4 * $urandom_range(0, 40);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = $urandom_range(0, 1);
      ahb_hsize = ($urandom_range(0, 7) == 0) ? 3'd1 : 3'd2;
      ahb_hwdata = $urandom;
      host_step();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      repeat ($urandom_range(1, 12)) host_step();
    end
  end

  task automatic random_stimulus(input int cycles);
    stimulus_random = 1'b1;
    random_bus_accesses = cycles / 40;
    -> random_bus_start;
    for (int c = 0; c < cycles; c++) begin
      cam_valid = $urandom_range(0, 1);
      cam_first = ($urandom_range(0, 63) == 0);
      cam_last = ($urandom_range(0, 63) == 0);
      cam_data = {$urandom, $urandom};
      ovl_valid = $urandom_range(0, 1);
      ovl_first = ($urandom_range(0, 63) == 0);
      ovl_last = ($urandom_range(0, 63) == 0);
      ovl_data = {$urandom, $urandom};
      pose_valid = $urandom_range(0, 1);
      pose_last = ($urandom_range(0, 3) == 0);
      pose_data = {$urandom, $urandom};
      core_step();
    end
    repeat (20) host_step();
    cam_valid = 1'b0;
    ovl_valid = 1'b0;
    pose_valid = 1'b0;
    cam_first = 1'b0;
    ovl_first = 1'b0;
    cam_last = 1'b0;
    ovl_last = 1'b0;
    pose_last = 1'b0;
  endtask

  // reset pulses that run beside the script

  event        reset_start;
  bit          reset_host_side;
  int          reset_delay_cycles;
  int unsigned reset_length;
  bit          reset_busy = 1'b0;

  initial forever begin
    @(reset_start);
    repeat (reset_delay_cycles) @(posedge clk_core);
    #(core_period * 0.37);
    if (reset_host_side)
      pulse_host_reset(reset_length);
    else
      pulse_core_reset(reset_length);
    reset_busy = 1'b0;
  end

  task automatic start_reset(input bit host, input int delay_cycles, input int unsigned length_ps);
    while (reset_busy)
      #0.1;
    reset_host_side = host;
    reset_delay_cycles = delay_cycles;
    reset_length = length_ps;
    reset_busy = 1'b1;
    -> reset_start;
    #0.001;
  endtask

  // reset sweeps across one register access

  task automatic sweep(input bit host, input logic [11:0] address, input logic [31:0] data,
                       input int offset, input bit write);
    host_step();
    host_abort_enable = host;
    start_reset(host, offset, 20000);
    ahb_transfer(write, address, data, 3'd2, 2'b10);
    while (reset_busy)
      #0.1;
    host_abort_enable = 1'b0;
    if (!ahb_aborted && !ahb_last_error && !write && ahb_last_rdata !== data)
      fail($sformatf("read 0x%03x across a reset returned 0x%08x, expected 0x%08x", address, ahb_last_rdata, data));
    if (!host)
      after_core_reset(band_index);
  endtask

  // bus reset around one register access
  // The master keeps running through the reset and samples each hclk edge just
  // before it, because hresetn may change at any point of a cycle.

  localparam logic [11:0] BUS_CASE_REGISTER = 12'h010;

  event bus_reset_start;
  int   bus_fall_edges;
  real  bus_fall_fraction;
  real  bus_rise_fraction;
  int   bus_release_edges = 99;
  int   bus_low_edges = 0;
  string bus_access = "";

  initial forever begin
    @(bus_reset_start);
    repeat (bus_fall_edges) @(posedge hclk);
    #(host_period * bus_fall_fraction);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(host_period * bus_rise_fraction);
    hresetn = 1'b1;
  end

  task automatic bus_cycle(output bit ready, output bit response, output logic [31:0] rdata, output bit reset_low);
    @(negedge hclk);
    #(host_period / 2 - 0.03);
    reset_low = !hresetn;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    rdata = ahb_hrdata;
    if (reset_low) begin
      bus_release_edges = 0;
      bus_low_edges++;
    end else if (bus_release_edges < 99) begin
      bus_release_edges++;
    end
    if (reset_low && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b at hclk edge %0d with hresetn low, %s", ahb_hreadyout, ahb_hresp,
                     bus_low_edges, bus_access));
    if (bus_release_edges >= 1 && bus_release_edges <= 3 && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b at edge H%0d after the bus reset, %s", ahb_hreadyout, ahb_hresp,
                     bus_release_edges, bus_access));
    host_step();
  endtask

  task automatic bus_reset_trial(input int offset, input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] data_rdata;
    logic [31:0] value;
    bit          ready;
    bit          response;
    bit          reset_low;
    bit          fell;
    bit          address_done;
    bit          taken_before_fall;
    bit          data_done;
    bit          data_error;
    int          edges;
    string       access;

    access = $sformatf("%s with hresetn falling in cycle %0d from its address phase", write ? "write" : "read",
                       offset);
    bus_access = access;
    bus_low_edges = 0;
    old_value = 32'h3c5a0000 | ((offset + 8) << 8) | write;
    new_value = ~old_value;
    ahb_write(BUS_CASE_REGISTER, old_value, RESP_OKAY);
    host_step();
    bus_fall_edges = 4 + offset;
    bus_fall_fraction = $urandom_range(15, 85) / 100.0;
    bus_rise_fraction = $urandom_range(15, 85) / 100.0;
    -> bus_reset_start;
    repeat (4) bus_cycle(ready, response, rdata, reset_low);

    // the access, abandoned when the reset ends
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = BUS_CASE_REGISTER;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    fell = 1'b0;
    address_done = 1'b0;
    taken_before_fall = 1'b0;
    data_done = 1'b0;
    data_error = 1'b0;
    data_rdata = '0;
    edges = 0;
    forever begin
      bus_cycle(ready, response, rdata, reset_low);
      fell |= reset_low;
      if (!address_done && ready) begin
        address_done = 1'b1;
        taken_before_fall = !fell;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write ? new_value : 32'h0;
      end else if (address_done && !data_done && ready) begin
        data_done = 1'b1;
        data_error = response;
        data_rdata = rdata;
      end
      if (fell && !reset_low)
        break;
      if (++edges > 200)
        fail($sformatf("bus reset never ends around a %s", access));
    end

    // a read from the first cycle after the reset
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = BUS_CASE_REGISTER;
    ahb_hwrite = 1'b0;
    edges = 0;
    do begin
      bus_cycle(ready, response, rdata, reset_low);
      if (++edges > 400)
        fail($sformatf("address phase after the bus reset never completes (%s)", access));
    end while (!ready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    edges = 0;
    do begin
      bus_cycle(ready, response, rdata, reset_low);
      if (++edges > 400)
        fail($sformatf("read after the bus reset never completes (%s)", access));
    end while (!ready);
    value = rdata;
    if (response)
      fail($sformatf("ERROR to the read after the bus reset (%s)", access));
    if (data_done && data_error)
      fail($sformatf("ERROR to a %s", access));

    // old or new, and new only for a write taken before the fall
    if (write && !taken_before_fall && value !== old_value)
      fail($sformatf("register 0x%03x holds 0x%08x after a %s that was not taken before the fall, expected 0x%08x",
                     BUS_CASE_REGISTER, value, access, old_value));
    if (write && data_done && value !== new_value)
      fail($sformatf("register 0x%03x holds 0x%08x after a completed %s, expected 0x%08x",
                     BUS_CASE_REGISTER, value, access, new_value));
    if (write && value !== old_value && value !== new_value)
      fail($sformatf("register 0x%03x holds 0x%08x after a %s, neither old 0x%08x nor new 0x%08x",
                     BUS_CASE_REGISTER, value, access, old_value, new_value));
    if (!write && data_done && data_rdata !== old_value)
      fail($sformatf("%s returned 0x%08x, expected 0x%08x", access, data_rdata, old_value));
    if (!write && value !== old_value)
      fail($sformatf("register 0x%03x holds 0x%08x after a %s, expected 0x%08x",
                     BUS_CASE_REGISTER, value, access, old_value));
    if (trace)
      $display("trace: %s taken %b before the fall, completed %b, register 0x%08x", access, taken_before_fall,
               data_done, value);
    bus_release_edges = 99;
    bus_access = "";
  endtask

  task automatic bus_reset_case();
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #40;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    first_reset_done = 1'b1;
    repeat (8) host_step();
    ahb_read(12'h00c, 32'd10_000_000, 32'hffffffff, RESP_OKAY);
    for (int offset = -3; offset <= 8; offset++) begin
      bus_reset_trial(offset, 1'b1);
      bus_reset_trial(offset, 1'b0);
    end
    conclude(1'b1, "");
  endtask

  // accesses at a set clk_core cycle
  // The clocks are nearly commensurate, so the cycle in which the core side
  // executes an access drifts with the phase of hclk. host_align fixes that
  // phase for the access that follows, and calibrate measures the execution
  // cycles: a read by the TIMEBASE value that it returns, and a write, alone
  // or right behind another write, by the count that a TIMEBASE load leaves.
  // Every write is taken to be executed in the same cycle after its start,
  // whatever its address and that of the write before it.

  bit host_hold = 1'b0;
  bit host_held = 1'b0;
  bit calibrated = 1'b0;
  int read_lag;
  int write_lag;
  int pair_lag;

  localparam int SETTLE_HOST_EDGES = 12;
  localparam int CALIBRATE_CYCLES = 80;
  localparam logic [11:0] UNMAPPED = 12'h034;

  task automatic host_align(input int unsigned start);
    repeat (SETTLE_HOST_EDGES)
      host_step();
    host_hold = 1'b1;
    wait (host_held);
    if (time_reached(start - 3))
      fail($sformatf("schedule overrun: an access due to start at timebase %0d", start));
    wait_time(start - 1);
    host_hold = 1'b0;
  endtask

  task automatic aligned_read(input int unsigned start, output int unsigned value);
    host_align(start);
    ahb_read(12'h008, 32'h0, 32'h0, RESP_OKAY);
    value = ahb_last_rdata;
  endtask

  // A TIMEBASE load, alone or behind a write to an unmapped address, then a
  // read whose value gives the cycle of the load. The bench count follows.
  task automatic measure_load(input bit behind, output int lag);
    int unsigned write_start;
    int unsigned loaded;
    int unsigned start;
    int unsigned value;
    int unsigned executed;
    int          shift;
    write_start = tb_now + CALIBRATE_CYCLES;
    host_align(write_start);
    if (behind)
      ahb_write(UNMAPPED, 32'h0, RESP_OKAY);
    loaded = tb_now + read_lag + 2;
    ahb_write(12'h008, loaded, RESP_OKAY);
    start = tb_now + CALIBRATE_CYCLES;
    aligned_read(start, value);
    executed = loaded + start + read_lag - 1 - value;
    lag = executed - write_start;
    shift = loaded - executed - 1;
    tb_offset += shift;
    tb_now += shift;
  endtask

  task automatic calibrate();
    int unsigned start;
    int unsigned value;

    // read
    start = tb_now + CALIBRATE_CYCLES;
    aligned_read(start, value);
    read_lag = value - start;

    measure_load(1'b0, write_lag);
    measure_load(1'b1, pair_lag);

    // the count that the bench follows must agree with the design
    start = tb_now + CALIBRATE_CYCLES;
    aligned_read(start, value);
    if (value != start + read_lag)
      fail($sformatf("TIMEBASE read %0d after the calibration, expected %0d", value, start + read_lag));
    calibrated = 1'b1;
    $display("calibration: a read is executed %0d and a write %0d cycles after the cycle of its first hclk edge",
             read_lag, write_lag);
    $display("calibration: a write right behind another is executed %0d cycles after the first one's first edge",
             pair_lag);
  endtask

  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, input int unsigned executed,
                             input int unsigned pick);
    if (!calibrated)
      fail("timed write before the calibration");
    host_align(executed - write_lag);
    ahb_write(address, data, RESP_OKAY);
    if (pick != 0)
      $display("write 0x%08x to 0x%03x timed for timebase %0d, pick at %0d", data, address, executed, pick);
    else
      $display("write 0x%08x to 0x%03x timed for timebase %0d", data, address, executed);
  endtask

  task automatic timed_pair(input logic [11:0] first, input logic [31:0] first_data, input logic [11:0] second,
                            input logic [31:0] second_data, input int unsigned executed);
    if (!calibrated)
      fail("timed write before the calibration");
    host_align(executed - pair_lag);
    ahb_write(first, first_data, RESP_OKAY);
    ahb_write(second, second_data, RESP_OKAY);
    $display("write 0x%08x to 0x%03x, then 0x%08x to 0x%03x timed for timebase %0d", first_data, first,
             second_data, second, executed);
  endtask

  // script

  task automatic check_latency();
    if (pose_to_pixel_over != 0)
      fail($sformatf("pose to pixel latency over 24 cycles in %0d of %0d bands, at most %0d", pose_to_pixel_over,
                     pose_to_pixel_count, pose_to_pixel_max));
    if (pose_to_pixel_wrong != 0)
      fail($sformatf("pose to pixel latency differs from the expected figure in %0d of %0d bands",
                     pose_to_pixel_wrong, pose_to_pixel_count));
  endtask

  task automatic run_script();
    for (int i = 0; i < SCRIPT_SIZE; i++) begin
      logic [159:0] line;
      int unsigned op;
      int unsigned a;
      int unsigned b;
      int unsigned c;
      int unsigned d;
      line = script_mem[i];
      op = line[159:128];
      a = line[127:96];
      b = line[95:64];
      c = line[63:32];
      d = line[31:0];
      case (op)
        OP_SEED: content_seed = a;
        OP_HASH: begin
          if (content(a, b, c) != d)
            fail($sformatf("content hash of kind %0d row %0d column %0d differs from the model", a, b, c));
        end
        OP_WRITE: ahb_write(a[11:0], b, c);
        OP_READ: ahb_read(a[11:0], b, c, d);
        OP_READ_EITHER: begin
          ahb_read(a[11:0], 32'h0, 32'h0, RESP_OKAY);
          if (((ahb_last_rdata ^ b) & d) != 0 && ((ahb_last_rdata ^ c) & d) != 0)
            fail($sformatf("register 0x%03x holds 0x%08x, neither old 0x%08x nor new 0x%08x",
                           a, ahb_last_rdata, b, c));
        end
        OP_WAIT_TIME: begin
          if (b[0] && time_reached(a + 1))
            fail($sformatf("schedule overrun: timebase %0d is past %0d", tb_now, a));
          wait_time(a);
          host_step();
        end
        OP_WAIT_BANDS: begin
          int unsigned start;
          start = core_cycle;
          while (band_index < a) begin
            core_step();
            if (core_cycle - start > 200000)
              fail($sformatf("band %0d of the expected list never completes", band_index));
          end
          host_step();
        end
        OP_WAIT_CYCLES: begin
          repeat (a) core_step();
          host_step();
        end
        OP_TIMEBASE_LOAD: begin
          int unsigned before_edges;
          int unsigned after_edges;
          ahb_write(12'h008, a, RESP_OKAY);
          before_edges = edges_high;
          ahb_read(12'h008, 32'h0, 32'h0, RESP_OKAY);
          after_edges = edges_high;
          tb_offset = ahb_last_rdata - ((before_edges + after_edges) / 2 - 3);
        end
        OP_CORE_RESET: begin
          if (b[0]) begin
            start_reset(1'b0, 0, a);
            #1;
          end else begin
            @(posedge clk_core);
            #(core_period * 0.37);
            pulse_core_reset(a);
          end
          after_core_reset(c);
        end
        OP_HOST_RESET: begin
          @(posedge hclk);
          #(host_period * 0.41);
          pulse_host_reset(a);
          host_step();
        end
        OP_SWEEP_CORE: sweep(1'b0, a[11:0], b, c, d[0]);
        OP_SWEEP_HOST: sweep(1'b1, a[11:0], b, c, d[0]);
        OP_BOTH_RESET: begin
          @(posedge clk_core);
          #(core_period * 0.3 + $urandom_range(0, 300) / 1000.0);
          stimulus_random = 1'b0;
          rst_core_n = 1'b0;
          hresetn = 1'b0;
          #(a / 1000.0);
          rst_core_n = 1'b1;
          hresetn = 1'b1;
          first_reset_done = 1'b1;
          after_core_reset(c);
          host_step();
        end
        OP_RANDOM: random_stimulus(a);
        OP_IDLE: begin
          ahb_transfer(1'b0, 12'h000, 32'h0, 3'd2, a[1:0]);
          if (ahb_last_error || ahb_last_cycles != 1)
            fail($sformatf("transfer type %0d not answered by a zero-wait OKAY", a));
        end
        OP_SIZE: begin
          ahb_transfer(d[0], a[11:0], b, c[2:0], 2'b10);
          check_response(RESP_ERROR, a[11:0]);
        end
        OP_MONITOR: monitor_realign(a);
        OP_ARRIVAL: ahb_read(a[11:0], header_arrival[b], 32'hffffffff, RESP_OKAY);
        OP_PAIR: ahb_pair(a, b, c, d[3:0]);
        OP_DEADLINE: deadline_check(a, b, c, d);
        OP_HELD_ROW: held_row_check(a, b, c);
        OP_STALL: begin
          hold_band = a;
          hold_beat = b;
        end
        OP_WRITE_RELEASE: write_and_release(a[11:0], b, c, d);
        OP_SHORT_ROW: begin
          bit done;
          probe_begin(a);
          probe_end(done);
          if (!done)
            fail($sformatf("short camera row %0d is not let in", a));
        end
        OP_FIGURES: begin
          int unsigned band_cycles;
          if (band_cycles_count == 0 || pose_to_pixel_count == 0)
            fail("no band measured for the figures");
          band_cycles = (band_cycles_sum + band_cycles_count / 2) / band_cycles_count;
          $display("FIGURE band_cycles %0d", band_cycles);
          $display("FIGURE lanes %0d", LANES);
          $display("FIGURE pose_to_pixel_cycles %0d", pose_to_pixel_max);
          if (band_cycles * LANES * 100 > 8192 * 101)
            fail($sformatf("band of %0d cycles at %0d lanes is below the specified rate", band_cycles, LANES));
          check_latency();
        end
        OP_CALIBRATE: calibrate();
        OP_TIMED_WRITE: timed_write(a[11:0], b, c, d);
        OP_TIMED_PAIR: timed_pair(a[11:0], b, a[27:16], c, d);
        OP_LATENCY: begin
          if (pose_to_pixel_count == 0)
            fail("no band measured for the pose to pixel latency");
          check_latency();
        end
        OP_END: begin
          if (band_index != band_count)
            fail($sformatf("%0d of %0d expected bands received", band_index, band_count));
          conclude(1'b1, "");
        end
        default: fail($sformatf("unknown script operation %0d at line %0d", op, i));
      endcase
    end
    fail("script has no end");
  endtask

  // start

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("mismatch_print=%d", mismatch_print));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    void'($urandom(run_seed));
    case_dir = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < SCRIPT_SIZE; i++) script_mem[i] = '1;
    for (int i = 0; i < STREAM_SIZE; i++) begin
      camera_mem[i] = '1;
      overlay_mem[i] = '1;
      pose_mem[i] = '1;
    end
    for (int i = 0; i < BAND_LIST_SIZE; i++) band_mem[i] = '1;
    // the bus reset case is written here and reads no case files
    bus_case = (test_name == "reset_bus");
    if (!bus_case) begin
      $readmemh({case_dir, "script.hex"}, script_mem);
      $readmemh({case_dir, "camera.hex"}, camera_mem);
      $readmemh({case_dir, "overlay.hex"}, overlay_mem);
      $readmemh({case_dir, "pose.hex"}, pose_mem);
      $readmemh({case_dir, "bands.hex"}, band_mem);
      if (script_mem[0] === '1 || $isunknown(script_mem[0]))
        fail({"no script in ", case_dir});
    end
    band_count = 0;
    while (band_count < BAND_LIST_SIZE && band_mem[band_count][159:128] != 32'hffffffff)
      band_count++;
    files_ready = 1'b1;
  end

  // clocks, the script, the stream sources and the watchdog

  initial begin
    wait (files_ready);
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
    end
  end

  // hclk may be stopped low between accesses, which host_align uses to start
  // the next rising edge a quarter cycle into a chosen clk_core cycle
  initial begin
    wait (files_ready);
    #($urandom_range(0, 3000) / 1000.0);
    forever begin
      if (host_hold) begin
        host_held = 1'b1;
        wait (!host_hold);
        host_held = 1'b0;
        @(posedge clk_core);
        #(core_period / 4);
      end else begin
        #(host_period / 2);
      end
      hclk = 1'b1;
      #(host_period / 2);
      hclk = 1'b0;
    end
  end

  initial begin
    wait (files_ready);
    if (bus_case)
      bus_reset_case();
    else
      run_script();
  end

  initial begin
    wait (files_ready);
    row_source(0);
  end

  initial begin
    wait (files_ready);
    row_source(1);
  end

  initial begin
    wait (files_ready);
    pose_source();
  end

  initial begin
    #2ms;
    fail("watchdog: the run did not finish within 2 ms");
  end

endmodule
