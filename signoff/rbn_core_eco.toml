include = ["signoff/rbn_core.limits.toml", "flow/rbn_core/power_sources.toml"]
name = "rbn_core-eco"
patience = 3
design = "eco/rbn_core.json"

[files]
synth = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/eco/1_2_yosys.v"
odb = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/eco/6_final.odb"
gds = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The partition has over 10,000 cells, so a release run leaves the kit's
# extra rules out, and every run does so too. With them, the first full run
# had not finished its deck after 80 minutes.
[decks]
extra_rules = false

[[mode]]
name = "func_on"
sdc = ["constraints/rbn_core.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rbn_core.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rbn_core.sdc"]

# Port budgets of the partition, counted from the mean clock arrival. The
# stream ports face the shell's core_clk registers, ijtag_* pass through the
# shell from the top's ports, and in shift every port faces a 50 ns cycle.
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "reg_rebin"]
modes = ["func_on", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["ijtag_*"]
modes = ["func_on", "scan_shift", "mbist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0                     # a clamp input in the shell and about 100 um of route

# The kit's bank views give A_DOUT a max_capacitance of 6.4e-14 in a file
# whose capacitance unit is the picofarad, a limit that no load meets. The
# value is the macro's 64 fF written in farads, and the flow repairs to that.
[[timing.macro_pin]]
name = ["g_bank*.u_slice/u_bank/u_sram/A_DOUT*"]
reason = "Liberty limit of 6.4e-14 pF, a unit slip for 64 fF; the loads stay within the pin's tables and under 64 fF in the flow"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ijtag_rst_n"]
reason = "both resets are asserted asynchronously and released by u_core_reset and u_tck_reset"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "four-phase request from the shell's hclk bridge, taken by u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the shell while reg_req is high, and taken only once u_regs.u_req_sync shows the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ijtag.g_bank*.u_tdr.start"]
reason = "START update bits on tck, taken into core_clk by u_ijtag.u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["g_bank*.u_bist.running", "g_bank*.u_bist.done", "g_bank*.u_bist.fail", "g_bank*.u_bist.refused"]
reason = "march status levels on core_clk, taken into tck by u_ijtag.u_status_sync"

[[crossing]]
scheme = "other"
from = ["g_bank*.u_bist.fail_addr"]
reason = "captured into the bank's TDR without a synchronizer; it is frozen from the first failure until the next start, and software reads it only once DONE has passed u_ijtag.u_status_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after floorplan; the RTL ties scan_out low"

# The ECO's register joins chain 1 between two core_clk registers of the
# release's chain, after synthesis of the patched RTL.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the ECO stitches reg_busy's register into a release 1.0 chain between two core_clk registers; the patched RTL has no scan"

[frozen]
start = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["reg_busy$_DFF_PN0_"]
reason = "release 1.1 adds one register, reg_busy$_DFF_PN0_, ahead of reg_busy's last port buffer and on the clock leaf of a neighbouring register; fill cells give way to it, and no other cell of release 1.0 moves"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 15:12 and 31:29 are reserved in every core register and ignored on writes"

[[allow]]
what = "constant_output"
names = ["reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]"]
reason = "bits 15:12 are reserved in every core register and read as 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, open while the launching clock is low"

[[coverage.exclude]]
module = "rbn_bist_engine"
text = ["default: begin"]
reason = "state is reset to IDLE and only ever assigned IDLE to DRAIN (0 to 5), so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "rbn_bist_engine"
text = ["end else if (mismatch & !fail) begin"]
reason = "a mismatch needs an SRAM that returns other data than was written; the macro's model has no fault and takes only the BIST port while A_BIST_EN is 1, so no input of the design leads here"

[[coverage.exclude]]
module = "rbn_packer"
text = ["lane <= (view_end || lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;"]
reason = "LANES is 1, so lane stays 0, which equals LANES - 1; the increment arm serves two or more lanes"

[[coverage.exclude]]
module = "rbn_scheduler"
text = ["if (lane >= LANES) begin"]
reason = "LANES is 1 and rotation stays 0, so lane = rotation + r is 0 and never reaches LANES"

[[coverage.exclude]]
module = "rbn_scheduler"
text = ["rotation <= (rotation == 2'(LANES - 1)) ? 2'd0 : rotation + 2'd1;"]
reason = "LANES is 1, so rotation resets to 0 and always equals LANES - 1; the increment arm serves two or more lanes"
