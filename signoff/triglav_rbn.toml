include = ["signoff/triglav_rbn.limits.toml", "flow/triglav_rbn/power_sources.toml"]
patience = 3
design = "design.json"

[files]
synth = "build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/1_2_yosys.v"
odb = "build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/6_final.odb"
gds = "build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[mode]]
name = "func_on"
sdc = ["constraints/triglav_rbn.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/triglav_rbn.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/triglav_rbn.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/triglav_rbn.sdc"]

# The core's reset pins lead to rbn_core's own reset synchronizers, which its
# own configuration verifies. These come first so that the reset entry below
# keeps only the shell's chains.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ijtag_rst_n", "u_seq.core_reset", "u_stream.stream_enable"]
to = ["u_core.core_rst_n", "u_core.ijtag_rst_n"]
reason = "asserts rbn_core's resets, which u_core_reset and u_tck_reset inside the core release"

[[crossing]]
scheme = "other"
from = ["u_bridge.reg_req", "u_bridge.reg_write", "u_bridge.reg_addr", "u_bridge.reg_wdata"]
to = ["u_core.reg_*"]
reason = "register bridge into rbn_core, where reg_req passes u_regs.u_req_sync and the rest is held with it"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_core.scan_in"]
reason = "scan data of chains 2 to 9, which inside rbn_core reach only scan data pins; they carry nothing while scan_en is low and are timed in scan_shift"

# hresetn itself releases the AHB-Lite slave's address phase registers, an
# edge before u_hclk_reset_sync releases the rest, so that a transfer in the
# first cycle after the reset is taken. The bus is idle around the release.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.phase*", "u_ahb.word*", "u_ahb.write", "u_ahb.refused"]
reason = "AHB-Lite holds HTRANS at IDLE while the master leaves the reset, so each of these registers loads its reset value at the edges around the release and none changes state; the data phase waits for hresetn_synced"

# The acknowledge clears the switch request only while hresetn is low.
[[crossing]]
scheme = "other"
from = ["pwr_sw_ack"]
to = ["u_seq.switch_request"]
reason = "with hresetn low and the acknowledge low the domain is off and the request clears at once; the clear is released either by hresetn_synced on hclk or by the acknowledge rising while the request is already 0 and loads 0, so the register never changes state on that release"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "ijtag_rst_n", "u_seq.core_reset", "u_stream.stream_enable"]
reason = "resets asserted asynchronously and released by u_core_reset_sync, u_hclk_reset_sync, u_tck_reset_sync and u_sib.u_core_reset_track"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_ack"]
reason = "the board switch's acknowledge, taken by u_seq.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.clock_enable", "u_seq.clamp_open"]
reason = "sequencer levels into core_clk through u_clock_enable_sync, u_stream.u_clamp_sync and, behind the register clamps, u_stream.u_busy_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.reg_ready", "u_core.reg_ack", "u_core.reg_busy"]
reason = "core levels into hclk through u_bridge.u_ready_sync, u_bridge.u_ack_sync and u_seq.u_busy_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.reg_rdata"]
reason = "held by the core with reg_ack and taken into u_bridge.access_rdata once u_bridge.u_ack_sync shows it"

[[crossing]]
scheme = "synchroniser"
from = ["u_sib.u_sib.open"]
reason = "shell SIB update bit into hclk through u_seq.u_sib_open_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.core_on"]
reason = "the sequencer's on state into the SIB hold through u_sib.u_hold_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after floorplan; the RTL ties the shell's scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ (10) and SEQ (11) start a transfer alike and IDLE (00) and BUSY (01) start none, so only bit 1 decides"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, open while the launching clock is low"

[[macro]]
name = "rbn_core"
lef = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/final/rbn_core.lef"
gds = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/6_final.gds"
lib = { slow = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/final/rbn_core_slow.lib", typical = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/final/rbn_core_typ.lib", fast = "build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/final/rbn_core_fast.lib" }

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
