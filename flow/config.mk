# design
export DESIGN          = slice_compositor
export FUNC_SDC        = constraints/func.sdc
export SHIFT_SDC       = constraints/shift.sdc

# platform
export PLATFORM_DIR   ?= /opt/orfs/flow/platforms/asap7
export REMOVED_LAYERS  = V7 M8 V8 M9 V9 Pad
export VT_TAGS         = L SL
export MACRO_NAMES     = fakeram_256x64
export LIB_CORNERS     = SS TT FF

# synthesis
# Flops and the clock tree below the taps are LVT. Logic is mapped to LVT only
# and repair may swap a path to SLVT later, within the specification's 25%
# share.
export SYNTH_CORNER    = SS
export SYNTH_VT        = L
export SYNTH_PERIOD_PS = 1111
export SYNTH_DRIVER    = BUFx4_ASAP7_75t_L
export SYNTH_LOAD_FF   = 4
export WRAPPER_MODULES = sram_256x64 clock_gate sync_2ff
export FLOP_CELL       = DFFHQNx1_ASAP7_75t_L
export TIEHI_CELL      = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL      = TIELOx1_ASAP7_75t_L L
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
                         DFFL* DFFASRHQNx1* DHL* DLL*

# floorplan
export CORE_UTILIZATION = 50
export DIE_ASPECT       = 1.6
export DIE_MARGIN       = 2.0
# outline fixed at RTL freeze
export DIE_WIDTH        = 312.336
export DIE_HEIGHT       = 195.210
export SCAN_FLOP_CELL   = SDFHx1_ASAP7_75t_L
export MACRO_CHANNEL    = 5.168
export MACRO_ROW_HALO   = 1.0
export NORTH_MACROS     = ovl_ring_0 ovl_ring_1 PINS ovl_ring_2 ovl_ring_3 ovl_ring_4 \
                          luma_ring_0 luma_ring_1 luma_ring_2 luma_ring_3 luma_ring_4 luma_ring_5
export SOUTH_MACROS     = mesh_0 mesh_1 PINS ovl_ring_5 ovl_ring_6 ovl_ring_7 \
                          luma_ring_6 luma_ring_7 chroma_ring_0 chroma_ring_1 chroma_ring_2 chroma_ring_3
export NORTH_ORIENT     = R0
export SOUTH_ORIENT     = MX
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
export PIN_PITCH_TRACKS = 4
export TAP_CELL         = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25
export CHECK_UTILIZATION_TOLERANCE = 3

# power grid
export GRID_M5_WIDTH    = 0.12
export GRID_M5_SPACING  = 0.072
export GRID_M5_PER_MACRO = 4
export GRID_MACRO_M5_WIDTH  = 0.408
export GRID_MACRO_M5_PITCH  = 2.0
export GRID_MACRO_M5_OFFSET = 0.3
export GRID_M6_WIDTH    = 0.544
export GRID_M6_SPACING  = 0.096
export GRID_M6_BAND_PITCH = 4.2
export GRID_M6_PITCH    = 12.5
export GRID_M7_WIDTH    = 0.544
export GRID_M7_SPACING  = 0.2
export GRID_M7_PITCH    = 5.0
export GRID_CUT_PITCH   = 0.078
export GRID_M6_MAX_SHARE = 20
export GRID_M7_MAX_SHARE = 30
export FEED_PITCH       = 50

# scan
export SCAN_CHAINS      = 8
export LOCKUP_CELL      = DLLx1_ASAP7_75t_L
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_BAND_HEIGHT = 10.0
export SCAN_PORT_CLOCK  = clk_core
# After the tree a chain link may go to a leaf at most this many ps later at
# SS, with the clock derates below the last shared clock net counted as skew.
export SCAN_LEAF_STEP   = 8

# placement
export PLACE_DENSITY    = 0.60
export PLACE_TIMING_DRIVEN ?= 1
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export ROUTING_LAYERS   = M2-M7
export CLOCK_LAYERS     = M4-M7
export CLOCK_WIRE_LAYER = M5

# clock tree
# The trunk and top level are SLVT, the tree below the taps LVT.
export TIMING_CORNERS    = SS FF
export TRUNK_BUFFER      = BUFx24_ASAP7_75t_SL
export TRUNK_SEGMENT     = 250
export TRUNK_WIDTH       = minimum
export TRUNK_SPACING     = double
export TOP_LEVEL_BUFFER  = BUFx24_ASAP7_75t_SL
export CLOCK_BRANCH_DRIVERS = 1
export CLOCK_TAP_COLUMNS = 8
export CLOCK_TAP_ROWS    = 4
export CLOCK_TAP_LOADS   = 16
export CLOCK_GATE_CELL   = ICGx4_ASAP7_75t_L
export CLOCK_FREE_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx16f_ASAP7_75t_L
# The router can wind a leaf net through every register of a dense leaf on M2
# and M3, and the edge at the far end slows with about the square of the count.
# A leaf of 32 reached 60.3 ps at TT in run r21, so leaves take 24.
export CLOCK_LEAF_SIZE   = 24
export CLOCK_LEAVES_PER_GATE = 1
export CLOCK_PAD_BUFFER  = BUFx4f_ASAP7_75t_L
export CLOCK_PAD_DELAY   = 20
export CLOCK_SKEW_GOAL   = 60
export CLOCK_PORT_WINDOW = 40
export CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS       = BUFx12f_ASAP7_75t_L
export CTS_ARGS          = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 35 -apply_ndr none
export SRAM_GATE_BUFFER  = BUFx12f_ASAP7_75t_L
export SRAM_LEAF_BUFFER  = BUFx12f_ASAP7_75t_L
export HCLK_CHAIN_BUFFER = BUFx4f_ASAP7_75t_L
export HOLD_MARGIN       = 5

# routing
export TRUNK_LAYERS     = M6-M7
export LAYER_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 64
# The kit's HB delay cells match *xp* in DONT_USE_CELLS, so the ECO delays an
# endpoint that hold repair leaves with the smallest free buffer.
export HOLD_DELAY_CELL  = BUFx2_ASAP7_75t_L
# The ECO repairs hold with the edited nets estimated and then routes every
# net again. In r13 that cost up to 11 ps at FF (shift chain heads repaired to
# +5 ps ended at -6 ps), so the ECO repairs to a wider margin than placement.
export ECO_HOLD_MARGIN  = 15
# On the routed result the last hold misses get a delay cell each, and every
# net is routed again. r14's worst shift endpoint read -0.4 ps in the flow's
# extraction and -2.8 ps in sign-off's, and a second full route moves slack
# by a few ps, hence the 10 ps margin. A BUFx2 costs a func path about 20 ps
# at SS, hence the setup room.
export ECO_ROUTED_HOLD_MARGIN = 10
export ECO_ROUTED_SETUP_ROOM  = 40

# finishing
export FILL_CELLS       = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export STREAM_SCRIPT   ?= /opt/orfs/flow/util/def2stream.py
export GDS_ALLOW_EMPTY  = $(subst $(eval) ,|,$(MACRO_NAMES))
