include = "signoff/kangaroo_srf.limits.toml"
design = "design.json"

# The database of a stage other than the last is judged with -D stage=NAME.
[vars]
stage = "final"

[files]
synth = "build/kangaroo_srf/synth.v"
odb = "build/kangaroo_srf/$stage.odb"
gds = "build/kangaroo_srf/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kangaroo_srf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kangaroo_srf_shift.sdc"]

# the forwarded core clock, as the core's clock in each mode
[[timing.clock]]
name = ["core_clk_out"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "srf_pll"
lef = "views/srf_pll.lef"
lib = { slow = "views/srf_pll_ss.lib", typical = "views/srf_pll_tt.lib", fast = "views/srf_pll_ff.lib" }
model = ["model/srf_pll_model.sv"]

[[macro]]
name = "srf_part"
lef = "build/srf_part/views/srf_part.lef"
gds = "build/srf_part/final.gds"
lib = { slow = "build/srf_part/views/srf_part_slow.lib", typical = "build/srf_part/views/srf_part_typical.lib", fast = "build/srf_part/views/srf_part_fast.lib" }

[[macro]]
name = "cs_switch"
lef = "build/cs_switch/views/cs_switch.lef"
gds = "build/cs_switch/final.gds"
lib = { slow = "build/cs_switch/views/cs_switch_slow.lib", typical = "build/cs_switch/views/cs_switch_typical.lib", fast = "build/cs_switch/views/cs_switch_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement; the RTL ties scan_out low"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that join the top's flops to the partitions' chains at each change of level or clock tree; open while the launching clock is low, so the next flop takes the bit half a cycle late whatever the skew between the trees"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata*"]
reason = "the widest register holds 16 bits, so the upper half of a write's data is never stored, as the register map of the interface specification defines"

# crossings
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_srf*.scan_in", "u_switch.scan_in"]
modes = ["func"]
reason = "scan inputs reach the partitions' chains directly; the tester drives them in scan shift only, and in the functional mode scan_en holds every flop on its data input"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "u_pll.lock", "u_pll_control.pll_hold", "u_pll_control.u_ref_reset_sync.rst_n_out"]
to = ["u_reset_root.*"]
reason = "root of the core reset's release pipeline: its asynchronous clear is the raw reset request (rst_core_n, loss of lock, a PLL hold or the reference domain's reset) ANDed with the release count's register, so a request clears it with no clock edge; every request source stays asserted far longer than the two cycles in which the count's register falls (40 ns at least for rst_core_n), so the clear is released only by that core-clock register, a synchronous path whose recovery and removal are timed. The root feeds three stages of the pipeline, not a two-flop chain, so the reset scheme cannot describe it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "rst_ref_n"]
reason = "outside reset pins, each asserted asynchronously and released by a two-flop reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "reset"
from = ["u_pll.lock", "u_pll_control.pll_hold", "u_pll_control.u_ref_reset_sync.rst_n_out"]
to = ["u_core_reset.u_request_sync.*", "u_core_reset.u_lock_sync.*"]
reason = "loss of lock, a reconfiguration and the reference reset each assert the core reset request at once; the request synchronizers release it on the ungated core clock"

[[crossing]]
scheme = "reset"
from = ["u_reset_target.q"]
to = ["u_reg_port.u_core_reset_sync.*"]
reason = "the register target's leaf of the release pipeline, at or after the count's release and asserted at once by any request, also returns the register port's half of the handshake to idle and decides reg_err, through a two-flop synchronizer in clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock", "u_pll_control.pll_hold", "u_pll_control.u_ref_reset_sync.rst_n_out", "u_pll_control.cfg_ack", "u_pll_control.cfg_need", "u_core_reset.reset_confirm", "u_reg_port.cfg_toggle", "u_reg_port.core_req", "u_reg_target.ack_toggle"]
reason = "lock is asynchronous; the rest are levels and toggles of the handshakes between clk_reg, clk_ref and clk_core, each through a two-flop srf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_we", "u_reg_port.core_addr", "u_reg_port.core_wdata"]
to = ["u_reg_target.access_we", "u_reg_target.access_addr", "u_reg_target.access_wdata"]
reason = "the register access is held in clk_reg until acknowledged and taken in clk_core only after its request toggle has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_target.resp_*"]
to = ["u_reg_port.reg_rdata", "u_reg_port.reg_err"]
reason = "the core's response flops, kept by name in synthesis, are held in clk_core until the next request and taken in clk_reg only after the acknowledge toggle has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cfg_held", "u_reg_port.cfg_held_write"]
to = ["u_pll_control.cfg_next_q", "u_pll_control.reload_q", "u_pll_control.cfg_ack"]
reason = "the PLL configuration and its write flag are held in clk_reg until acknowledged, and clk_ref reads them (the next value, the reload request and the acknowledge) only in a cycle where its toggle has passed the synchronizer"

# power
# The partitions count with their own runs' power. The bumps become pad-area sources once the
# top's M8/M9 grid places them.
[power]
mode = "func"
