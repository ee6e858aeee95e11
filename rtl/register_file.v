module register_file (
  input  wire        clk_core,
  input  wire        rst_core,
  input  wire        rst_h_in_core,
  input  wire        scan_en,

  input  wire        reg_req,
  input  wire [9:0]  reg_addr,
  input  wire        reg_write,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_error,

  output reg  [31:0] timebase,
  output reg         gen_enable,
  output reg  [31:0] frame_period,
  output reg  [31:0] frame_base,
  output reg         frame_base_written,
  output reg  [19:0] release_lead,
  output reg  [19:0] cutoff_lead,
  output reg  [19:0] start_lead,
  output reg  [19:0] pose_max_age,
  output reg  [19:0] pose_interval,
  output reg  [19:0] horizon_max,
  output reg  [3:0]  row_margin,
  output reg         entry_we,
  output reg  [3:0]  entry_index,
  output reg         entry_valid,
  output reg  [8:0]  entry_band,
  output reg  [31:0] entry_deadline,
  output reg         mesh_we,
  output reg  [7:0]  mesh_word,
  output reg  [63:0] mesh_wdata,
  output reg         mesh_commit,

  input  wire        mesh_complete,
  input  wire        mesh_pending,
  input  wire        mesh_refused,
  input  wire        mesh_active,
  input  wire        band_busy,

  input  wire        cnt_band_done,
  input  wire        cnt_late,
  input  wire        cnt_fallback,
  input  wire        cnt_reuse,
  input  wire        cnt_env_clamp,
  input  wire        cnt_res_clamp,
  input  wire        cnt_camera_only,

  input  wire [10:0] cam_row,
  input  wire [31:0] cam_stamp,
  input  wire [31:0] cam_arrival,
  input  wire [31:0] pose_stamp_last,
  input  wire [31:0] pose_arrival,
  input  wire [9:0]  ovl_row,
  input  wire [31:0] ovl_arrival
);

  localparam [9:0] CTRL                  = 10'h000;
  localparam [9:0] STATUS                = 10'h001;
  localparam [9:0] TIMEBASE              = 10'h002;
  localparam [9:0] FRAME_PERIOD          = 10'h003;
  localparam [9:0] FRAME_BASE            = 10'h004;
  localparam [9:0] RELEASE_LEAD          = 10'h005;
  localparam [9:0] CUTOFF_LEAD           = 10'h006;
  localparam [9:0] START_LEAD            = 10'h007;
  localparam [9:0] POSE_MAX_AGE          = 10'h008;
  localparam [9:0] POSE_INTERVAL         = 10'h009;
  localparam [9:0] HORIZON_MAX           = 10'h00A;
  localparam [9:0] ROW_MARGIN            = 10'h00B;
  localparam [9:0] MESH_COMMIT           = 10'h00C;
  localparam [9:0] BAND_DEADLINE         = 10'h010;
  localparam [9:0] BAND_ENTRY            = 10'h011;
  localparam [9:0] CAM_ROW               = 10'h018;
  localparam [9:0] CAM_STAMP             = 10'h019;
  localparam [9:0] CAM_ARRIVAL           = 10'h01A;
  localparam [9:0] POSE_STAMP            = 10'h01B;
  localparam [9:0] POSE_ARRIVAL          = 10'h01C;
  localparam [9:0] OVL_ROW               = 10'h01D;
  localparam [9:0] OVL_ARRIVAL           = 10'h01E;
  localparam [9:0] BANDS_DONE            = 10'h020;
  localparam [9:0] LATE_COUNT            = 10'h021;
  localparam [9:0] FALLBACK_COUNT        = 10'h022;
  localparam [9:0] REUSE_COUNT           = 10'h023;
  localparam [9:0] ENVELOPE_CLAMP_COUNT  = 10'h024;
  localparam [9:0] RESIDENCY_CLAMP_COUNT = 10'h025;
  localparam [9:0] CAMERA_ONLY_COUNT     = 10'h026;
  localparam [9:0] MESH_NODE_FIRST       = 10'h100;
  localparam [9:0] MESH_NODE_LAST        = 10'h220;

  wire req_sync;
  wire config_clock;
  wire counter_clock;
  reg  seen_idle;
  reg  [31:0] holding;
  reg  [31:0] bands_done;
  reg  [31:0] late_count;
  reg  [31:0] fallback_count;
  reg  [31:0] reuse_count;
  reg  [31:0] envelope_clamp_count;
  reg  [31:0] residency_clamp_count;
  reg  [31:0] camera_only_count;
  reg  [31:0] read_value;

  sync_2ff req_sync_2ff (
    .clk (clk_core),
    .d   (reg_req),
    .q   (req_sync)
  );

  // handshake
  // A request is taken only after req has been seen low since this side's reset
  // ended, so a request left over from before the reset is never executed. While
  // the hclk side is in reset a request is acknowledged without being executed.
  wire request_seen = ~rst_core & seen_idle & req_sync & ~reg_ack;
  wire execute      = request_seen & ~rst_h_in_core;
  wire write        = execute & reg_write;

  always @(posedge clk_core) begin
    if (rst_core)
      seen_idle <= 1'b0;
    else if (~req_sync)
      seen_idle <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (rst_core)
      reg_ack <= 1'b0;
    else if (request_seen)
      reg_ack <= 1'b1;
    else if (~req_sync)
      reg_ack <= 1'b0;
  end

  // address decode
  wire [8:0] mesh_node   = reg_addr[8:0] - MESH_NODE_FIRST[8:0];
  wire       mesh_access = (reg_addr >= MESH_NODE_FIRST) & (reg_addr <= MESH_NODE_LAST);
  wire       mesh_write  = write & mesh_access & ~mesh_pending;
  wire       mesh_refuse = write & mesh_access & mesh_pending;
  wire       mesh_even   = mesh_write & ~mesh_node[0];
  wire       mesh_odd    = mesh_write & mesh_node[0];
  wire       mesh_last   = mesh_write & (mesh_node == 9'd288);

  wire clear_bands_done      = write & (reg_addr == BANDS_DONE);
  wire clear_late            = write & (reg_addr == LATE_COUNT);
  wire clear_fallback        = write & (reg_addr == FALLBACK_COUNT);
  wire clear_reuse           = write & (reg_addr == REUSE_COUNT);
  wire clear_envelope_clamp  = write & (reg_addr == ENVELOPE_CLAMP_COUNT);
  wire clear_residency_clamp = write & (reg_addr == RESIDENCY_CLAMP_COUNT);
  wire clear_camera_only     = write & (reg_addr == CAMERA_ONLY_COUNT);

  // timebase
  always @(posedge clk_core) begin
    if (rst_core)
      timebase <= 32'd0;
    else if (write & (reg_addr == TIMEBASE))
      timebase <= reg_wdata;
    else
      timebase <= timebase + 32'd1;
  end

  // write pulses
  always @(posedge clk_core) begin
    if (rst_core) begin
      frame_base_written <= 1'b0;
      entry_we           <= 1'b0;
      mesh_we            <= 1'b0;
      mesh_commit        <= 1'b0;
    end else begin
      frame_base_written <= write & (reg_addr == FRAME_BASE);
      entry_we           <= write & (reg_addr == BAND_ENTRY);
      mesh_we            <= mesh_odd | mesh_last;
      mesh_commit        <= write & (reg_addr == MESH_COMMIT);
    end
  end

  // configuration registers
  clock_gate config_clock_gate (
    .clk         (clk_core),
    .enable      (execute | rst_core),
    .test_enable (scan_en),
    .gclk        (config_clock)
  );

  always @(posedge config_clock) begin
    if (rst_core) begin
      gen_enable     <= 1'b0;
      frame_period   <= 32'd10000000;
      frame_base     <= 32'd0;
      release_lead   <= 20'd16000;
      cutoff_lead    <= 20'd10000;
      start_lead     <= 20'd8600;
      pose_max_age   <= 20'd1000000;
      pose_interval  <= 20'd1000000;
      horizon_max    <= 20'd100000;
      row_margin     <= 4'd2;
      entry_deadline <= 32'd0;
    end else if (write) begin
      case (reg_addr)
        CTRL:          gen_enable     <= reg_wdata[0];
        FRAME_PERIOD:  frame_period   <= reg_wdata;
        FRAME_BASE:    frame_base     <= reg_wdata;
        RELEASE_LEAD:  release_lead   <= reg_wdata[19:0];
        CUTOFF_LEAD:   cutoff_lead    <= reg_wdata[19:0];
        START_LEAD:    start_lead     <= reg_wdata[19:0];
        POSE_MAX_AGE:  pose_max_age   <= reg_wdata[19:0];
        POSE_INTERVAL: pose_interval  <= reg_wdata[19:0];
        HORIZON_MAX:   horizon_max    <= reg_wdata[19:0];
        ROW_MARGIN:    row_margin     <= reg_wdata[3:0];
        BAND_DEADLINE: entry_deadline <= reg_wdata;
        default: ;
      endcase
    end
  end

  always @(posedge config_clock) begin
    if (rst_core) begin
      entry_index <= 4'd0;
      entry_valid <= 1'b0;
      entry_band  <= 9'd0;
    end else if (write & (reg_addr == BAND_ENTRY)) begin
      entry_index <= reg_wdata[19:16];
      entry_valid <= reg_wdata[31];
      entry_band  <= reg_wdata[8:0];
    end
  end

  // mesh load
  // Node 288 is even, so it also loads the holding register. Its word pairs it
  // with zero rather than with the holding register.
  always @(posedge config_clock) begin
    if (rst_core)
      holding <= 32'd0;
    else if (mesh_even)
      holding <= reg_wdata;
  end

  always @(posedge config_clock) begin
    if (rst_core) begin
      mesh_word  <= 8'd0;
      mesh_wdata <= 64'd0;
    end else if (mesh_last) begin
      mesh_word  <= 8'd144;
      mesh_wdata <= {32'd0, reg_wdata};
    end else if (mesh_odd) begin
      mesh_word  <= mesh_node[8:1];
      mesh_wdata <= {reg_wdata, holding};
    end
  end

  // counters
  clock_gate counter_clock_gate (
    .clk         (clk_core),
    .enable      (rst_core | write | cnt_band_done | cnt_late | cnt_fallback | cnt_reuse | cnt_env_clamp | cnt_res_clamp | cnt_camera_only),
    .test_enable (scan_en),
    .gclk        (counter_clock)
  );

  always @(posedge counter_clock) begin
    if (rst_core | clear_bands_done)
      bands_done <= 32'd0;
    else if (cnt_band_done)
      bands_done <= bands_done + 32'd1;
  end

  always @(posedge counter_clock) begin
    if (rst_core | clear_late)
      late_count <= 32'd0;
    else if (cnt_late)
      late_count <= late_count + 32'd1;
  end

  always @(posedge counter_clock) begin
    if (rst_core | clear_fallback)
      fallback_count <= 32'd0;
    else if (cnt_fallback)
      fallback_count <= fallback_count + 32'd1;
  end

  always @(posedge counter_clock) begin
    if (rst_core | clear_reuse)
      reuse_count <= 32'd0;
    else if (cnt_reuse)
      reuse_count <= reuse_count + 32'd1;
  end

  always @(posedge counter_clock) begin
    if (rst_core | clear_envelope_clamp)
      envelope_clamp_count <= 32'd0;
    else if (cnt_env_clamp)
      envelope_clamp_count <= envelope_clamp_count + 32'd1;
  end

  always @(posedge counter_clock) begin
    if (rst_core | clear_residency_clamp)
      residency_clamp_count <= 32'd0;
    else if (cnt_res_clamp)
      residency_clamp_count <= residency_clamp_count + 32'd1;
  end

  always @(posedge counter_clock) begin
    if (rst_core | clear_camera_only)
      camera_only_count <= 32'd0;
    else if (cnt_camera_only)
      camera_only_count <= camera_only_count + 32'd1;
  end

  // read data
  always @(*) begin
    case (reg_addr)
      CTRL:                  read_value = {31'd0, gen_enable};
      STATUS:                read_value = {27'd0, mesh_active, band_busy, mesh_refused, mesh_pending, mesh_complete};
      TIMEBASE:              read_value = timebase;
      FRAME_PERIOD:          read_value = frame_period;
      FRAME_BASE:            read_value = frame_base;
      RELEASE_LEAD:          read_value = {12'd0, release_lead};
      CUTOFF_LEAD:           read_value = {12'd0, cutoff_lead};
      START_LEAD:            read_value = {12'd0, start_lead};
      POSE_MAX_AGE:          read_value = {12'd0, pose_max_age};
      POSE_INTERVAL:         read_value = {12'd0, pose_interval};
      HORIZON_MAX:           read_value = {12'd0, horizon_max};
      ROW_MARGIN:            read_value = {28'd0, row_margin};
      BAND_DEADLINE:         read_value = entry_deadline;
      CAM_ROW:               read_value = {21'd0, cam_row};
      CAM_STAMP:             read_value = cam_stamp;
      CAM_ARRIVAL:           read_value = cam_arrival;
      POSE_STAMP:            read_value = pose_stamp_last;
      POSE_ARRIVAL:          read_value = pose_arrival;
      OVL_ROW:               read_value = {22'd0, ovl_row};
      OVL_ARRIVAL:           read_value = ovl_arrival;
      BANDS_DONE:            read_value = bands_done;
      LATE_COUNT:            read_value = late_count;
      FALLBACK_COUNT:        read_value = fallback_count;
      REUSE_COUNT:           read_value = reuse_count;
      ENVELOPE_CLAMP_COUNT:  read_value = envelope_clamp_count;
      RESIDENCY_CLAMP_COUNT: read_value = residency_clamp_count;
      CAMERA_ONLY_COUNT:     read_value = camera_only_count;
      default:               read_value = 32'd0;
    endcase
  end

  // response
  // reg_rdata and reg_error have no reset. The hclk side samples them on the
  // synchronized acknowledge, which can arrive after a core reset has begun, so
  // they must hold their value through it.
  always @(posedge config_clock) begin
    if (execute) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
      reg_error <= mesh_refuse;
    end
  end

endmodule
