# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
# The scan ports carry nothing in func. The SDC gives them the budgets of the other ports on
# their chain's clock, which are no shorter than these.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register and table word is 32 bits wide, so the interface note's register port ignores byte address bits 1:0"

# CROSSINGS
# The reset ports are the only asynchronous inputs. cfg_clk and core_clk form one synchronous
# pair, and nothing crosses between fab_clk and them.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously and released by a two-stage synchronizer on core_clk; the cfg_clk synchronizer is fed from its output (interface note, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.u_stage1", "u_fab_reset_sync.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously and released by a two-stage synchronizer on fab_clk, which clears only the pass-through control stages"
