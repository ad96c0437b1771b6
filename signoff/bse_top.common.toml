# ============================================================================
# bse_top.common.toml : top-level sign-off settings shared by its databases
# ============================================================================
design   = "designs/bse_top.json"
patience = 4

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bse_top_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bse_top_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bse_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bse_top_capture.sdc"]

# ----------------------------------------------------------------------------
# Partition and memories
# ----------------------------------------------------------------------------
[[macro]]
name = "bse_panel"
lef  = "build/flow/bse_panel/views/bse_panel.lef"
gds  = "build/flow/bse_panel/results/asap7/bse_panel/base/6_final.gds"
lib  = { slow = "build/flow/bse_panel/views/bse_panel_slow.lib", typical = "build/flow/bse_panel/views/bse_panel_typical.lib", fast = "build/flow/bse_panel/views/bse_panel_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Resets and inserted test logic
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "s_axil_aresetn"]
reason = "reset pins are asserted asynchronously and synchronized in their own domain"

# A partition's scan outputs are registers in its own view, which holds no
# arc for them in capture. The tester reads scan_out only in shift.
[[crossing]]
scheme = "other"
from   = ["u_panel*.scan_out"]
to     = ["scan_out"]
modes  = ["capture"]
reason = "partition scan chain ends, gated by test_mode to the scan_out ports; the tester strobes scan_out only in shift, not after a capture pulse"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[39]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]",
          "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "unused bits of the result beat, driven 0 (doc/interface.rst section 1.6)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "byte lane bits of the word-wide AXI4-Lite slave, which ignores address bits [1:0] (doc/interface.rst section 3)"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by the flow after placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "bse_pass_queue"
text   = ["end else if (pop & tail_valid) begin", "if (load_tail) begin"]
reason = "at FINE_MULTS = 4 a pass is 2,048 cycles against the admission limit of 1,300, so no first beat is taken while a complete snapshot's pass has not started; at most one pass waits and the tail entry is never loaded (it is used at FINE_MULTS = 8)"
