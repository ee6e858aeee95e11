module slice_compositor #(
  parameter LANES = 1
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        hclk,
  input  wire        hresetn,

  input  wire        cam_valid,
  input  wire        cam_first,
  input  wire        cam_last,
  input  wire [63:0] cam_data,
  output wire        cam_ready,

  input  wire        pose_valid,
  input  wire        pose_last,
  input  wire [63:0] pose_data,
  output wire        pose_ready,

  input  wire        ovl_valid,
  input  wire        ovl_first,
  input  wire        ovl_last,
  input  wire [63:0] ovl_data,
  output wire        ovl_ready,

  output wire        disp_valid,
  output wire        disp_first,
  output wire        disp_last,
  output wire [63:0] disp_data,
  input  wire        disp_ready,

  input  wire        ahb_hsel,
  input  wire        ahb_hwrite,
  input  wire        ahb_hready,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // scan chains are stitched in layout
  assign scan_out = 8'd0;

  wire unused_scan = &{1'b0, scan_in};

  // reset synchronizers
  wire core_reset_n_sync;
  wire h_reset_n_sync;
  wire core_reset_n_in_h;
  wire h_reset_n_in_core;

  sync_2ff core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  sync_2ff h_reset_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (h_reset_n_sync)
  );

  sync_2ff core_reset_to_h (
    .clk (hclk),
    .d   (core_reset_n_sync),
    .q   (core_reset_n_in_h)
  );

  sync_2ff h_reset_to_core (
    .clk (clk_core),
    .d   (h_reset_n_sync),
    .q   (h_reset_n_in_core)
  );

  // port flops reset one cycle ahead of the units, so no ready or valid is
  // offered in any cycle in which the logic behind the port is in reset
  wire rst_core_early = ~core_reset_n_sync;
  reg  rst_core;

  always @(posedge clk_core) begin
    rst_core <= rst_core_early;
  end

  wire rst_h         = ~h_reset_n_sync;
  wire rst_core_in_h = ~core_reset_n_in_h;
  wire rst_h_in_core = ~h_reset_n_in_core;

  // register crossing
  wire        reg_req;
  wire [9:0]  reg_addr;
  wire        reg_write;
  wire [31:0] reg_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        reg_error;

  // configuration and status
  wire [31:0] timebase;
  wire        gen_enable;
  wire [31:0] frame_period;
  wire [31:0] frame_base;
  wire        frame_base_written;
  wire [19:0] release_lead;
  wire [19:0] cutoff_lead;
  wire [19:0] start_lead;
  wire [19:0] pose_max_age;
  wire [19:0] pose_interval;
  wire [19:0] horizon_max;
  wire [3:0]  row_margin;
  wire        entry_we;
  wire [3:0]  entry_index;
  wire        entry_valid;
  wire [8:0]  entry_band;
  wire [31:0] entry_deadline;
  wire        mesh_we;
  wire [7:0]  mesh_word;
  wire [63:0] mesh_wdata;
  wire        mesh_commit;
  wire        mesh_complete;
  wire        mesh_pending;
  wire        mesh_refused;
  wire        mesh_active;
  wire        band_busy;
  wire        cnt_fallback;
  wire        cnt_reuse;
  wire        cnt_env_clamp;
  wire        cnt_res_clamp;
  wire        cnt_camera_only;
  wire [10:0] cam_row;
  wire [31:0] cam_stamp;
  wire [31:0] cam_arrival;
  wire [31:0] pose_stamp_last;
  wire [31:0] pose_arrival;
  wire [9:0]  ovl_row;
  wire [31:0] ovl_arrival;

  // ingest to rings, pose table and scheduler
  wire [7:0]   luma_we;
  wire [3:0]   chroma_we;
  wire [7:0]   ovl_we;
  wire [7:0]   ring_cam_waddr;
  wire [63:0]  ring_cam_wdata;
  wire [7:0]   ring_ovl_waddr;
  wire [63:0]  ring_ovl_wdata;
  wire         pose_wr;
  wire [143:0] pose_coef;
  wire [31:0]  pose_stamp;
  wire [87:0]  luma_row;
  wire [7:0]   luma_resident;
  wire [39:0]  chroma_row;
  wire [3:0]   chroma_resident;
  wire [39:0]  ovl_slot_row;
  wire [3:0]   ovl_resident;
  wire         hold_active;
  wire [10:0]  hold_luma_floor;
  wire [9:0]   hold_ovl_floor;

  // binding and extent
  wire         bind_req;
  wire [31:0]  bind_time;
  wire         bind_done;
  wire [143:0] bind_warp;
  wire         bind_fallback;
  wire         bind_reuse;
  wire         extent_req;
  wire [3:0]   extent_row;
  wire         extent_swap;
  wire         zero_hold;
  wire [15:0]  dy_min;
  wire [15:0]  dy_max;

  // band to pixel path
  wire         band_bind;
  wire [8:0]   band_n;
  wire [143:0] band_warp;
  wire [31:0]  band_deadline;
  wire         band_start;
  wire [10:0]  start_luma_lo;
  wire [10:0]  start_luma_hi;
  wire         start_luma_blank;
  wire [9:0]   start_chroma_lo;
  wire [9:0]   start_chroma_hi;
  wire         start_chroma_blank;
  wire         start_ovl_enable;
  wire         band_reads_done;
  wire         band_left;
  wire         band_late;

  // pixel path
  wire                job_valid;
  wire [10:0]         job_x;
  wire [10:0]         job_y;
  wire                job_first;
  wire                job_last;
  wire [31:0]         mesh_n00;
  wire [31:0]         mesh_n10;
  wire [31:0]         mesh_n01;
  wire [31:0]         mesh_n11;
  wire [LANES-1:0]    lane_coord_valid;
  wire [LANES-1:0]    lane_coord_first;
  wire [LANES-1:0]    lane_coord_last;
  wire [LANES*21-1:0] coord_u4;
  wire [LANES*21-1:0] coord_v4;
  wire                tap_valid;
  wire [LANES*32-1:0] tap_luma;
  wire [LANES*4-1:0]  tap_fx;
  wire [LANES*4-1:0]  tap_fy;
  wire [LANES*32-1:0] tap_cb;
  wire [LANES*32-1:0] tap_cr;
  wire [LANES*4-1:0]  tap_fxc;
  wire [LANES*4-1:0]  tap_fyc;
  wire                tap_luma_blank;
  wire                tap_chroma_blank;
  wire [LANES*32-1:0] tap_ovl;
  wire                tap_ovl_enable;
  wire                tap_first;
  wire                tap_last;
  wire [LANES-1:0]    lane_pix_valid;
  wire [LANES-1:0]    lane_pix_first;
  wire [LANES-1:0]    lane_pix_last;
  wire [LANES*30-1:0] pix_rgb;
  wire                credit_stop;

  // ring read side
  wire [7:0]   luma_re;
  wire [63:0]  luma_raddr;
  wire [511:0] luma_rdata;
  wire [3:0]   chroma_re;
  wire [31:0]  chroma_raddr;
  wire [255:0] chroma_rdata;
  wire [7:0]   ovl_re;
  wire [63:0]  ovl_raddr;
  wire [511:0] ovl_rdata;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_h         (rst_h),
    .rst_core_in_h (rst_core_in_h),
    .scan_en       (scan_en),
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
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  register_file u_register_file (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .rst_h_in_core      (rst_h_in_core),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_addr           (reg_addr),
    .reg_write          (reg_write),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .timebase           (timebase),
    .gen_enable         (gen_enable),
    .frame_period       (frame_period),
    .frame_base         (frame_base),
    .frame_base_written (frame_base_written),
    .release_lead       (release_lead),
    .cutoff_lead        (cutoff_lead),
    .start_lead         (start_lead),
    .pose_max_age       (pose_max_age),
    .pose_interval      (pose_interval),
    .horizon_max        (horizon_max),
    .row_margin         (row_margin),
    .entry_we           (entry_we),
    .entry_index        (entry_index),
    .entry_valid        (entry_valid),
    .entry_band         (entry_band),
    .entry_deadline     (entry_deadline),
    .mesh_we            (mesh_we),
    .mesh_word          (mesh_word),
    .mesh_wdata         (mesh_wdata),
    .mesh_commit        (mesh_commit),
    .mesh_complete      (mesh_complete),
    .mesh_pending       (mesh_pending),
    .mesh_refused       (mesh_refused),
    .mesh_active        (mesh_active),
    .band_busy          (band_busy),
    .cnt_band_done      (band_left),
    .cnt_late           (band_late),
    .cnt_fallback       (cnt_fallback),
    .cnt_reuse          (cnt_reuse),
    .cnt_env_clamp      (cnt_env_clamp),
    .cnt_res_clamp      (cnt_res_clamp),
    .cnt_camera_only    (cnt_camera_only),
    .cam_row            (cam_row),
    .cam_stamp          (cam_stamp),
    .cam_arrival        (cam_arrival),
    .pose_stamp_last    (pose_stamp_last),
    .pose_arrival       (pose_arrival),
    .ovl_row            (ovl_row),
    .ovl_arrival        (ovl_arrival)
  );

  ingest u_ingest (
    .clk             (clk_core),
    .rst             (rst_core),
    .rst_early       (rst_core_early),
    .scan_en         (scan_en),
    .timebase        (timebase),
    .cam_valid       (cam_valid),
    .cam_first       (cam_first),
    .cam_last        (cam_last),
    .cam_data        (cam_data),
    .cam_ready       (cam_ready),
    .pose_valid      (pose_valid),
    .pose_last       (pose_last),
    .pose_data       (pose_data),
    .pose_ready      (pose_ready),
    .ovl_valid       (ovl_valid),
    .ovl_first       (ovl_first),
    .ovl_last        (ovl_last),
    .ovl_data        (ovl_data),
    .ovl_ready       (ovl_ready),
    .hold_active     (hold_active),
    .hold_luma_floor (hold_luma_floor),
    .hold_ovl_floor  (hold_ovl_floor),
    .luma_row        (luma_row),
    .luma_resident   (luma_resident),
    .chroma_row      (chroma_row),
    .chroma_resident (chroma_resident),
    .ovl_slot_row    (ovl_slot_row),
    .ovl_resident    (ovl_resident),
    .luma_we         (luma_we),
    .chroma_we       (chroma_we),
    .ring_cam_waddr  (ring_cam_waddr),
    .ring_cam_wdata  (ring_cam_wdata),
    .ovl_we          (ovl_we),
    .ring_ovl_waddr  (ring_ovl_waddr),
    .ring_ovl_wdata  (ring_ovl_wdata),
    .pose_wr         (pose_wr),
    .pose_coef       (pose_coef),
    .pose_stamp      (pose_stamp),
    .cam_row         (cam_row),
    .cam_stamp       (cam_stamp),
    .cam_arrival     (cam_arrival),
    .pose_stamp_last (pose_stamp_last),
    .pose_arrival    (pose_arrival),
    .ovl_row         (ovl_row),
    .ovl_arrival     (ovl_arrival)
  );

  pose_table u_pose_table (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .pose_wr       (pose_wr),
    .pose_coef     (pose_coef),
    .pose_stamp    (pose_stamp),
    .pose_max_age  (pose_max_age),
    .pose_interval (pose_interval),
    .horizon_max   (horizon_max),
    .bind_req      (bind_req),
    .bind_time     (bind_time),
    .bind_done     (bind_done),
    .bind_warp     (bind_warp),
    .bind_fallback (bind_fallback),
    .bind_reuse    (bind_reuse)
  );

  band_scheduler u_band_scheduler (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .timebase           (timebase),
    .gen_enable         (gen_enable),
    .frame_period       (frame_period),
    .frame_base         (frame_base),
    .frame_base_written (frame_base_written),
    .release_lead       (release_lead),
    .cutoff_lead        (cutoff_lead),
    .start_lead         (start_lead),
    .row_margin         (row_margin),
    .entry_we           (entry_we),
    .entry_index        (entry_index),
    .entry_valid        (entry_valid),
    .entry_band         (entry_band),
    .entry_deadline     (entry_deadline),
    .luma_row           (luma_row),
    .luma_resident      (luma_resident),
    .chroma_row         (chroma_row),
    .chroma_resident    (chroma_resident),
    .ovl_slot_row       (ovl_slot_row),
    .ovl_resident       (ovl_resident),
    .hold_active        (hold_active),
    .hold_luma_floor    (hold_luma_floor),
    .hold_ovl_floor     (hold_ovl_floor),
    .bind_req           (bind_req),
    .bind_time          (bind_time),
    .bind_done          (bind_done),
    .bind_warp          (bind_warp),
    .bind_fallback      (bind_fallback),
    .bind_reuse         (bind_reuse),
    .extent_req         (extent_req),
    .extent_row         (extent_row),
    .extent_swap        (extent_swap),
    .zero_hold          (zero_hold),
    .dy_min             (dy_min),
    .dy_max             (dy_max),
    .band_bind          (band_bind),
    .band_n             (band_n),
    .band_warp          (band_warp),
    .band_deadline      (band_deadline),
    .band_start         (band_start),
    .start_luma_lo      (start_luma_lo),
    .start_luma_hi      (start_luma_hi),
    .start_luma_blank   (start_luma_blank),
    .start_chroma_lo    (start_chroma_lo),
    .start_chroma_hi    (start_chroma_hi),
    .start_chroma_blank (start_chroma_blank),
    .start_ovl_enable   (start_ovl_enable),
    .band_reads_done    (band_reads_done),
    .band_busy          (band_busy),
    .cnt_fallback       (cnt_fallback),
    .cnt_reuse          (cnt_reuse),
    .cnt_env_clamp      (cnt_env_clamp),
    .cnt_res_clamp      (cnt_res_clamp),
    .cnt_camera_only    (cnt_camera_only)
  );

  mesh_store u_mesh_store (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .mesh_we       (mesh_we),
    .mesh_word     (mesh_word),
    .mesh_wdata    (mesh_wdata),
    .mesh_commit   (mesh_commit),
    .mesh_complete (mesh_complete),
    .mesh_pending  (mesh_pending),
    .mesh_refused  (mesh_refused),
    .mesh_active   (mesh_active),
    .extent_req    (extent_req),
    .extent_row    (extent_row),
    .extent_swap   (extent_swap),
    .zero_hold     (zero_hold),
    .dy_min        (dy_min),
    .dy_max        (dy_max),
    .job_valid     (job_valid),
    .job_x         (job_x),
    .job_y         (job_y),
    .mesh_n00      (mesh_n00),
    .mesh_n10      (mesh_n10),
    .mesh_n01      (mesh_n01),
    .mesh_n11      (mesh_n11)
  );

  tap_fetch #(
    .LANES (LANES)
  ) u_tap_fetch (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .band_bind          (band_bind),
    .band_n             (band_n),
    .band_start         (band_start),
    .start_luma_lo      (start_luma_lo),
    .start_luma_hi      (start_luma_hi),
    .start_luma_blank   (start_luma_blank),
    .start_chroma_lo    (start_chroma_lo),
    .start_chroma_hi    (start_chroma_hi),
    .start_chroma_blank (start_chroma_blank),
    .start_ovl_enable   (start_ovl_enable),
    .band_reads_done    (band_reads_done),
    .credit_stop        (credit_stop),
    .job_valid          (job_valid),
    .job_x              (job_x),
    .job_y              (job_y),
    .job_first          (job_first),
    .job_last           (job_last),
    .coord_valid        (lane_coord_valid[0]),
    .coord_u4           (coord_u4),
    .coord_v4           (coord_v4),
    .coord_first        (lane_coord_first[0]),
    .coord_last         (lane_coord_last[0]),
    .tap_valid          (tap_valid),
    .tap_luma           (tap_luma),
    .tap_fx             (tap_fx),
    .tap_fy             (tap_fy),
    .tap_cb             (tap_cb),
    .tap_cr             (tap_cr),
    .tap_fxc            (tap_fxc),
    .tap_fyc            (tap_fyc),
    .tap_luma_blank     (tap_luma_blank),
    .tap_chroma_blank   (tap_chroma_blank),
    .tap_ovl            (tap_ovl),
    .tap_ovl_enable     (tap_ovl_enable),
    .tap_first          (tap_first),
    .tap_last           (tap_last),
    .luma_re            (luma_re),
    .luma_raddr         (luma_raddr),
    .luma_rdata         (luma_rdata),
    .chroma_re          (chroma_re),
    .chroma_raddr       (chroma_raddr),
    .chroma_rdata       (chroma_rdata),
    .ovl_re             (ovl_re),
    .ovl_raddr          (ovl_raddr),
    .ovl_rdata          (ovl_rdata)
  );

  // warp lanes
  // The lanes run in lockstep at one fixed latency, so lane 0 alone carries
  // valid, first and last to tap_fetch and display_out.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      warp_lane #(
        .LANE  (lane),
        .LANES (LANES)
      ) u_warp_lane (
        .clk              (clk_core),
        .rst              (rst_core),
        .scan_en          (scan_en),
        .band_bind        (band_bind),
        .band_warp        (band_warp),
        .job_valid        (job_valid),
        .job_x            (job_x),
        .job_y            (job_y),
        .job_first        (job_first),
        .job_last         (job_last),
        .mesh_n00         (mesh_n00),
        .mesh_n10         (mesh_n10),
        .mesh_n01         (mesh_n01),
        .mesh_n11         (mesh_n11),
        .coord_valid      (lane_coord_valid[lane]),
        .coord_u4         (coord_u4[lane*21 +: 21]),
        .coord_v4         (coord_v4[lane*21 +: 21]),
        .coord_first      (lane_coord_first[lane]),
        .coord_last       (lane_coord_last[lane]),
        .tap_valid        (tap_valid),
        .tap_luma         (tap_luma[lane*32 +: 32]),
        .tap_fx           (tap_fx[lane*4 +: 4]),
        .tap_fy           (tap_fy[lane*4 +: 4]),
        .tap_cb           (tap_cb[lane*32 +: 32]),
        .tap_cr           (tap_cr[lane*32 +: 32]),
        .tap_fxc          (tap_fxc[lane*4 +: 4]),
        .tap_fyc          (tap_fyc[lane*4 +: 4]),
        .tap_luma_blank   (tap_luma_blank),
        .tap_chroma_blank (tap_chroma_blank),
        .tap_ovl          (tap_ovl[lane*32 +: 32]),
        .tap_ovl_enable   (tap_ovl_enable),
        .tap_first        (tap_first),
        .tap_last         (tap_last),
        .pix_valid        (lane_pix_valid[lane]),
        .pix_rgb          (pix_rgb[lane*30 +: 30]),
        .pix_first        (lane_pix_first[lane]),
        .pix_last         (lane_pix_last[lane])
      );
    end
  endgenerate

  wire unused_lane_flags = &{1'b0, lane_coord_valid, lane_coord_first, lane_coord_last,
                             lane_pix_valid, lane_pix_first, lane_pix_last};

  display_out #(
    .LANES (LANES)
  ) u_display_out (
    .clk           (clk_core),
    .rst           (rst_core),
    .rst_early     (rst_core_early),
    .scan_en       (scan_en),
    .timebase      (timebase),
    .band_deadline (band_deadline),
    .pix_valid     (lane_pix_valid[0]),
    .pix_rgb       (pix_rgb),
    .pix_first     (lane_pix_first[0]),
    .pix_last      (lane_pix_last[0]),
    .credit_stop   (credit_stop),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_first    (disp_first),
    .disp_last     (disp_last),
    .disp_ready    (disp_ready),
    .band_left     (band_left),
    .band_late     (band_late)
  );

  // ring port sharing
  wire [7:0]  luma_ce   = luma_we | luma_re;
  wire [3:0]  chroma_ce = chroma_we | chroma_re;
  wire [7:0]  ovl_ce    = ovl_we | ovl_re;
  wire [63:0] luma_addr;
  wire [31:0] chroma_addr;
  wire [63:0] ovl_addr;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : luma_ports
      assign luma_addr[slot*8 +: 8] = luma_we[slot] ? ring_cam_waddr : luma_raddr[slot*8 +: 8];
    end
    for (slot = 0; slot < 4; slot = slot + 1) begin : chroma_ports
      assign chroma_addr[slot*8 +: 8] = chroma_we[slot] ? ring_cam_waddr : chroma_raddr[slot*8 +: 8];
    end
    for (slot = 0; slot < 8; slot = slot + 1) begin : ovl_ports
      assign ovl_addr[slot*8 +: 8] = ovl_we[slot] ? ring_ovl_waddr : ovl_raddr[slot*8 +: 8];
    end
  endgenerate

  // The hold rule keeps ingest and the readers off the same macro in one cycle.
  // A write and a read meeting on one macro would lose the read silently.
  always @(posedge clk_core) begin
    if (!rst_core) begin
      assert ((luma_we & luma_re) == 8'd0);
      assert ((chroma_we & chroma_re) == 4'd0);
      assert ((ovl_we & ovl_re) == 8'd0);
    end
  end

  // luma ring
  sram_256x64 luma_ring_0 (
    .clk   (clk_core),
    .ce    (luma_ce[0]),
    .we    (luma_we[0]),
    .addr  (luma_addr[7:0]),
    .wdata (ring_cam_wdata),
    .rdata (luma_rdata[63:0])
  );

  sram_256x64 luma_ring_1 (
    .clk   (clk_core),
    .ce    (luma_ce[1]),
    .we    (luma_we[1]),
    .addr  (luma_addr[15:8]),
    .wdata (ring_cam_wdata),
    .rdata (luma_rdata[127:64])
  );

  sram_256x64 luma_ring_2 (
    .clk   (clk_core),
    .ce    (luma_ce[2]),
    .we    (luma_we[2]),
    .addr  (luma_addr[23:16]),
    .wdata (ring_cam_wdata),
    .rdata (luma_rdata[191:128])
  );

  sram_256x64 luma_ring_3 (
    .clk   (clk_core),
    .ce    (luma_ce[3]),
    .we    (luma_we[3]),
    .addr  (luma_addr[31:24]),
    .wdata (ring_cam_wdata),
    .rdata (luma_rdata[255:192])
  );

  sram_256x64 luma_ring_4 (
    .clk   (clk_core),
    .ce    (luma_ce[4]),
    .we    (luma_we[4]),
    .addr  (luma_addr[39:32]),
    .wdata (ring_cam_wdata),
    .rdata (luma_rdata[319:256])
  );

  sram_256x64 luma_ring_5 (
    .clk   (clk_core),
    .ce    (luma_ce[5]),
    .we    (luma_we[5]),
    .addr  (luma_addr[47:40]),
    .wdata (ring_cam_wdata),
    .rdata (luma_rdata[383:320])
  );

  sram_256x64 luma_ring_6 (
    .clk   (clk_core),
    .ce    (luma_ce[6]),
    .we    (luma_we[6]),
    .addr  (luma_addr[55:48]),
    .wdata (ring_cam_wdata),
    .rdata (luma_rdata[447:384])
  );

  sram_256x64 luma_ring_7 (
    .clk   (clk_core),
    .ce    (luma_ce[7]),
    .we    (luma_we[7]),
    .addr  (luma_addr[63:56]),
    .wdata (ring_cam_wdata),
    .rdata (luma_rdata[511:448])
  );

  // chroma ring
  sram_256x64 chroma_ring_0 (
    .clk   (clk_core),
    .ce    (chroma_ce[0]),
    .we    (chroma_we[0]),
    .addr  (chroma_addr[7:0]),
    .wdata (ring_cam_wdata),
    .rdata (chroma_rdata[63:0])
  );

  sram_256x64 chroma_ring_1 (
    .clk   (clk_core),
    .ce    (chroma_ce[1]),
    .we    (chroma_we[1]),
    .addr  (chroma_addr[15:8]),
    .wdata (ring_cam_wdata),
    .rdata (chroma_rdata[127:64])
  );

  sram_256x64 chroma_ring_2 (
    .clk   (clk_core),
    .ce    (chroma_ce[2]),
    .we    (chroma_we[2]),
    .addr  (chroma_addr[23:16]),
    .wdata (ring_cam_wdata),
    .rdata (chroma_rdata[191:128])
  );

  sram_256x64 chroma_ring_3 (
    .clk   (clk_core),
    .ce    (chroma_ce[3]),
    .we    (chroma_we[3]),
    .addr  (chroma_addr[31:24]),
    .wdata (ring_cam_wdata),
    .rdata (chroma_rdata[255:192])
  );

  // overlay ring
  sram_256x64 ovl_ring_0 (
    .clk   (clk_core),
    .ce    (ovl_ce[0]),
    .we    (ovl_we[0]),
    .addr  (ovl_addr[7:0]),
    .wdata (ring_ovl_wdata),
    .rdata (ovl_rdata[63:0])
  );

  sram_256x64 ovl_ring_1 (
    .clk   (clk_core),
    .ce    (ovl_ce[1]),
    .we    (ovl_we[1]),
    .addr  (ovl_addr[15:8]),
    .wdata (ring_ovl_wdata),
    .rdata (ovl_rdata[127:64])
  );

  sram_256x64 ovl_ring_2 (
    .clk   (clk_core),
    .ce    (ovl_ce[2]),
    .we    (ovl_we[2]),
    .addr  (ovl_addr[23:16]),
    .wdata (ring_ovl_wdata),
    .rdata (ovl_rdata[191:128])
  );

  sram_256x64 ovl_ring_3 (
    .clk   (clk_core),
    .ce    (ovl_ce[3]),
    .we    (ovl_we[3]),
    .addr  (ovl_addr[31:24]),
    .wdata (ring_ovl_wdata),
    .rdata (ovl_rdata[255:192])
  );

  sram_256x64 ovl_ring_4 (
    .clk   (clk_core),
    .ce    (ovl_ce[4]),
    .we    (ovl_we[4]),
    .addr  (ovl_addr[39:32]),
    .wdata (ring_ovl_wdata),
    .rdata (ovl_rdata[319:256])
  );

  sram_256x64 ovl_ring_5 (
    .clk   (clk_core),
    .ce    (ovl_ce[5]),
    .we    (ovl_we[5]),
    .addr  (ovl_addr[47:40]),
    .wdata (ring_ovl_wdata),
    .rdata (ovl_rdata[383:320])
  );

  sram_256x64 ovl_ring_6 (
    .clk   (clk_core),
    .ce    (ovl_ce[6]),
    .we    (ovl_we[6]),
    .addr  (ovl_addr[55:48]),
    .wdata (ring_ovl_wdata),
    .rdata (ovl_rdata[447:384])
  );

  sram_256x64 ovl_ring_7 (
    .clk   (clk_core),
    .ce    (ovl_ce[7]),
    .we    (ovl_we[7]),
    .addr  (ovl_addr[63:56]),
    .wdata (ring_ovl_wdata),
    .rdata (ovl_rdata[511:448])
  );

endmodule
