source /opt/signoff/sdc.tcl

# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without it
# and gets the functional clocks with test_mode and scan_en free, so that the
# shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {flow func_on func_off scan_shift mbist}} {
    error "triglav_rbn has no mode $mode"
}
set shift [expr {$mode eq "scan_shift"}]

# CLOCKS
set core_period 11.111
set hclk_period 13.333
set tck_period 50.0

create_clock -name core_clk -period [expr {$shift ? 50.0 : $core_period}] [get_ports core_clk]
create_clock -name hclk -period [expr {$shift ? 50.0 : $hclk_period}] [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -setup 1.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODES
switch $mode {
    func_on - mbist {
        # Mission mode holds both test controls low
        set_case_analysis 0 [get_ports {test_mode scan_en}]

        # mbist differs from func_on only inside the core, where each bank
        # wrapper selects the macro's BIST port by driving A_BIST_EN.
    }
    func_off {
        # Mission mode holds both test controls low
        set_case_analysis 0 [get_ports {test_mode scan_en}]

        # With the core off, the sequencer has shut the core clock gate, set
        # every clamp and asserted the core's resets. Each control is held at
        # the pins it drives, not at its register, because synthesis may keep
        # a register as its complement (u_seq's core_reset and u_sib's hold).
        set_case_analysis 0 [get_pins u_core_clock_gate?u_icg/GATE]
        set_case_analysis 0 [get_pins u_clamps?*u_and/B]
        set_case_analysis 0 [get_pins {u_core/core_rst_n u_core/ijtag_rst_n}]
    }
    scan_shift {
        # The tester shifts with test_mode and scan_en high and every reset
        # inactive. Holding the resets keeps the test-mode bypass of the reset
        # synchronizers from putting the reset ports on every flop.
        set_case_analysis 1 [get_ports {test_mode scan_en}]
        set_case_analysis 1 [get_ports {core_rst_n hresetn ijtag_rst_n}]
    }
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# STREAMS
set outside [at_mean_arrival core_clk]
set s_axis_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set m_axis_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast}]

set_input_delay {*}$outside -max [expr {$shift ? 22.0 : 4.4}] $s_axis_in
set_input_delay {*}$outside -min 0.0 $s_axis_in
set_output_delay {*}$outside -max [expr {$shift ? 22.0 : 4.4}] [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

set_input_delay {*}$outside -max [expr {$shift ? 22.0 : 5.0}] [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max [expr {$shift ? 22.0 : 5.0}] $m_axis_out
set_output_delay {*}$outside -min 0.0 $m_axis_out

if {$mode eq "flow"} {
    # Timed flat, the ports count from the mean clock arrival of the
    # partition's registers as well. The top's tree is balanced to that mean
    # in the flow's views, and the flow repairs hold on the inputs against a
    # minimum delay 0.2 ns lower, for the gap that flat timing with sign-off's
    # extraction can still show.
    set_input_delay {*}$outside -min -0.2 [concat $s_axis_in [get_ports m_axis_tready]]
}

# AHB-LITE
set outside [at_mean_arrival hclk]
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay {*}$outside -max [expr {$shift ? 22.0 : 6.7}] $ahb_in
set_input_delay {*}$outside -min 0.0 $ahb_in
set_output_delay {*}$outside -max [expr {$shift ? 22.0 : 6.7}] $ahb_out
set_output_delay {*}$outside -min 0.0 $ahb_out

# 1687 SEGMENT
set outside [at_mean_arrival tck]
set ijtag_in [get_ports {ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si}]

set_input_delay {*}$outside -max 22.0 $ijtag_in

# The flow's minimum is lower, as on the streams, since 326 of the 335 tck
# registers lie in the partition.
set_input_delay {*}$outside -min [expr {$mode eq "flow" ? -0.2 : 0.0}] $ijtag_in
set_output_delay {*}$outside -max 22.0 [get_ports ijtag_so]
set_output_delay {*}$outside -min 0.0 [get_ports ijtag_so]

# SCAN
# The tester shifts every clock port with one 20 MHz clock, and a chain may
# begin or end on any of them, so the scan ports count from each clock.
set scan_data [get_pins -quiet */SCD]
if {$shift || $mode eq "flow"} {
    set scan_budget [expr {$shift ? 22.0 : 0.0}]
    foreach clock {core_clk hclk tck} {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max $scan_budget -add_delay [get_ports scan_in*]
        set_input_delay {*}$outside -min [expr {$mode eq "flow" ? -0.2 : 0.0}] -add_delay [get_ports scan_in*]
        set_output_delay {*}$outside -max $scan_budget -add_delay [get_ports scan_out*]
        set_output_delay {*}$outside -min 0.0 -add_delay [get_ports scan_out*]
    }
}

if {$mode eq "flow"} {
    # The flow runs the clocks at their functional periods, where the scan
    # ports would be timed against unrelated clocks. It repairs their hold,
    # and a plain bound well inside a shift cycle stands in for setup.
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
} elseif {!$shift} {
    # Outside shift the scan ports carry nothing, so they are bounded as
    # asynchronous ports instead of being timed at the functional periods.
    # Chains 2 to 9 pass through u_core, so the ports have paths before the
    # shell's own chains exist.
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}

if {!$shift && [llength $scan_data]} {
    # Scan data pins carry nothing while scan_en is low, and a chain changes
    # clock through a lockup latch, which the functional periods can't time.
    # Outside shift each scan data pin gets a plain bound for setup, and keeps
    # its hold check.
    set_max_delay $core_period -ignore_clock_latency -to $scan_data
}

if {$mode eq "flow"} {
    # test_mode and scan_en change only while the clocks are stopped or
    # shifting at 20 MHz. The bound keeps their trees well inside a shift
    # cycle without timing them against the functional clocks.
    set test_controls [get_ports {test_mode scan_en}]
    set_input_delay -clock core_clk 0.0 $test_controls
    set_max_delay 20.0 -ignore_clock_latency -from $test_controls
    set_false_path -hold -from $test_controls

    # With test_mode free, the timer also follows the sequencer's reset request
    # through the test bypass of u_sib.u_core_reset_track to the hold
    # register. The path exists only in test mode, where the request is held
    # off.
    set_max_delay $tck_period -ignore_clock_latency -from [get_clocks {hclk core_clk}] -to [get_pins u_sib?hold*/D]
    set_false_path -hold -from [get_clocks {hclk core_clk}] -to [get_pins u_sib?hold*/D]
}

# POWER HANDSHAKE
# The board's acknowledge is asynchronous and passes an hclk synchronizer.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports pwr_sw_ack]
set_false_path -hold -from [get_ports pwr_sw_ack]

# The board switch takes the request as a level, whenever it comes.
set_max_delay $hclk_period -ignore_clock_latency -to [get_ports pwr_sw_req]
set_false_path -hold -to [get_ports pwr_sw_req]

# RESETS
# Each reset port is asserted asynchronously and released through a
# synchronizer of its own clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports ijtag_rst_n]
set_false_path -hold -from [get_ports {core_rst_n hresetn ijtag_rst_n}]

# The sequencer's reset request (hclk), gated by the stream clamp register
# (core_clk), asserts both resets of the core. Each is released inside the
# core by a synchronizer of its own clock.
set core_reset_pin [get_pins u_core/core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_reset_pin
set_false_path -hold -from [get_clocks hclk] -to $core_reset_pin
set tck_reset_pin [get_pins u_core/ijtag_rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_clocks {hclk core_clk}] -to $tck_reset_pin
set_false_path -hold -from [get_clocks {hclk core_clk}] -to $tck_reset_pin

# The same request resets the shell's copy of the core's tck reset.
set tck_reset_copy [get_pins u_sib?u_core_reset_track?*/RESET_B]
set_max_delay $tck_period -ignore_clock_latency -from [get_clocks {hclk core_clk}] -to $tck_reset_copy
set_false_path -hold -from [get_clocks {hclk core_clk}] -to $tck_reset_copy

# CROSSINGS
# Clock enable and clamp request from the sequencer, and the core's busy level
# behind its hclk clamp, enter core_clk through synchronizers.
set core_clk_syncs [get_pins {u_clock_enable_sync?meta*/D u_stream?u_clamp_sync?meta*/D u_stream?u_busy_sync?meta*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_clk_syncs
set_false_path -hold -from [get_clocks hclk] -to $core_clk_syncs

# The register bridge raises its request together with write, address and
# data, and holds them all until the acknowledge. The core takes the data two
# core_clk cycles after its synchronizer has first seen the request. Bits 15:12
# and 31:29 of reg_wdata are reserved in every core register and reach no
# register in the core.
set bridge_names {u_core/reg_req u_core/reg_write u_core/reg_addr*}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 16 17 18 19 20 21 22 23 24 25 26 27 28} {
    lappend bridge_names "u_core/reg_wdata\[$bit\]"
}
set bridge_pins [get_pins $bridge_names]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $bridge_pins
set_false_path -hold -from [get_clocks hclk] -to $bridge_pins

# Ready, acknowledge and busy of the core enter hclk through synchronizers.
# The read data is held with the acknowledge and taken in the cycle after the
# synchronized acknowledge.
set hclk_syncs [get_pins {u_bridge?u_ready_sync?meta*/D u_bridge?u_ack_sync?meta*/D u_seq?u_busy_sync?meta*/D u_bridge?access_rdata*/D}]
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks core_clk] -to $hclk_syncs
set_false_path -hold -from [get_clocks core_clk] -to $hclk_syncs

# The shell SIB's update bit enters hclk through a synchronizer.
set sib_sync [get_pins u_seq?u_sib_open_sync?meta*/D]
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks tck] -to $sib_sync
set_false_path -hold -from [get_clocks tck] -to $sib_sync

# The sequencer's on state enters the SIB hold through a tck synchronizer.
set hold_sync [get_pins u_sib?u_hold_sync?meta*/D]
set_max_delay $tck_period -ignore_clock_latency -from [get_clocks hclk] -to $hold_sync
set_false_path -hold -from [get_clocks hclk] -to $hold_sync
