source /opt/signoff/sdc.tcl

# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without it
# and gets the functional clocks with test_mode and scan_en free, so that the
# shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {flow func_on scan_shift mbist}} {
    error "rbn_core has no mode $mode"
}
set shift [expr {$mode eq "scan_shift"}]

# CLOCKS
set core_period 11.111
set tck_period 50.0

create_clock -name core_clk -period [expr {$shift ? 50.0 : $core_period}] [get_ports core_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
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

        # In mbist each bank wrapper selects the macro's BIST port by driving
        # A_BIST_EN from its own register while its march runs. No arc of the
        # macro depends on A_BIST_EN, so nothing is held for it, and both
        # ports of every bank are timed in both modes.
    }
    scan_shift {
        # The tester shifts with test_mode and scan_en high and every reset
        # inactive. Holding the resets keeps the test-mode bypass of the reset
        # synchronizers from putting the reset ports on every flop.
        set_case_analysis 1 [get_ports {test_mode scan_en}]
        set_case_analysis 1 [get_ports {core_rst_n ijtag_rst_n}]
    }
}

# PORT DRIVE AND LOAD
# Every output drives a clamp in the shell over about 100 um of route
# (2.4 fF of pin and 17 fF of wire).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# STREAMS
# The shell's register takes 5.0 ns to a core input, and 5.5 ns from a core
# output through its clamp to its register. In shift every port has 25 ns.
set outside [at_mean_arrival core_clk]
set stream_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast reg_rebin}]

set_input_delay {*}$outside -max [expr {$shift ? 25.0 : 5.0}] $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max [expr {$shift ? 25.0 : 5.5}] $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# 1687 SEGMENT
# The top's 22 ns plus 3 ns to cross the shell.
set outside [at_mean_arrival tck]
set ijtag_in [get_ports {ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si}]

set_input_delay {*}$outside -max 25.0 $ijtag_in
set_input_delay {*}$outside -min 0.0 $ijtag_in
set_output_delay {*}$outside -max 25.0 [get_ports ijtag_so]
set_output_delay {*}$outside -min 0.0 [get_ports ijtag_so]

# SCAN
# The tester shifts every clock port with one 20 MHz clock, and a chain may
# begin or end on any of them, so the scan ports count from each clock.
set scan_data [get_pins -quiet */SCD]
if {$shift || $mode eq "flow"} {
    set scan_budget [expr {$shift ? 25.0 : 0.0}]
    foreach clock {core_clk tck} {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max $scan_budget -add_delay [get_ports scan_in*]
        set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_in*]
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
} elseif {!$shift && [llength $scan_data]} {
    # Outside shift the scan ports carry nothing, so they are bounded as
    # asynchronous ports instead of being timed at the functional periods.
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
}

# REGISTER BUS
# reg_* are driven by hclk registers in the shell. The request passes a
# synchronizer, and write, address and data are held while it is high and
# taken two core_clk cycles after its first stage has seen it. 6.0 ns here
# and the shell's part stay within one core_clk period.
set bus_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_max_delay 6.0 -ignore_clock_latency -from $bus_in
set_false_path -hold -from $bus_in

# Ready, acknowledge and busy go to hclk synchronizers in the shell, and the
# read data is held with the acknowledge.
set bus_out [get_ports {reg_ack reg_rdata* reg_ready reg_busy}]
set_max_delay 5.0 -ignore_clock_latency -to $bus_out
set_false_path -hold -to $bus_out

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer
# of their own clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports ijtag_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ijtag_rst_n}]

# MEMORY TEST CROSSINGS
# START leaves its tck update bit for a core_clk synchronizer.
set start_sync [get_pins u_ijtag?u_start_sync?meta*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync

# The engines' status bits go to a tck synchronizer. They change together in
# one core_clk cycle, so they are bounded to that cycle.
set status_sync [get_pins u_ijtag?u_status_sync?meta*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $status_sync
set_false_path -hold -from [get_clocks core_clk] -to $status_sync

# FAIL_ADDR is captured into the TDR without a synchronizer. It stays frozen
# from the first failure to the next start and is read once DONE is seen.
set fail_capture [get_pins u_ijtag?g_bank*u_tdr?shift*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $fail_capture
set_false_path -hold -from [get_clocks core_clk] -to $fail_capture
