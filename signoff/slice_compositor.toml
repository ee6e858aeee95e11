include = ["signoff/slice_compositor.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hresetn is the AHB-Lite bus reset and gates ahb_hreadyout and ahb_hresp, so
# it takes the bus input budget, 1.6 ns, which leaves 0.1 ns from pin to pin.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[platform]
lef = ["build/flow/platform/tech.lef", "build/flow/platform/cells_L.lef", "build/flow/platform/cells_SL.lef"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk to clk_core"

[[allow]]
what = "constant_output"
names = ["disp_data[60]", "disp_data[61]", "disp_data[62]", "disp_data[63]"]
reason = "a display beat carries two 10-bit RGB pixels in bits 59:0, and bits 63:60 are driven 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register access is a 32-bit word, and a transfer is told from idle and busy by htrans[1] alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.reg_req", "u_register_file.reg_ack"]
reason = "request and acknowledge of the register crossing, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.reg_addr", "u_ahb_slave.reg_wdata", "u_ahb_slave.reg_write"]
reason = "held from the request until the acknowledge, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.reg_rdata", "u_register_file.reg_error"]
reason = "held from the acknowledge until the next request, and taken by the hclk side only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["h_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous bus reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.stage2", "h_reset_sync.stage2"]
modes = ["func"]
reason = "each synchronized reset is passed into the other domain through a sync_2ff"

# hand-off views kept in the checkout (make copy-views)
[[rebuilt]]
committed = "views/slice_compositor.lef"
built = "build/flow/views/slice_compositor.lef"

[[rebuilt]]
committed = "views/slice_compositor_*.lib"
built = "build/flow/views/slice_compositor_*.lib"
