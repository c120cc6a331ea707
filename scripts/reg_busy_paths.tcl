# Sign-off gives no slack per port, so the paths at the register that drives
# reg_busy are read here, on sign-off's database and extraction of a level, one
# corner and mode a session.
set signoff $::env(REG_BUSY_SIGNOFF)
set corner $::env(REG_BUSY_CORNER)
set mode $::env(REG_BUSY_MODE)
set level $::env(REG_BUSY_LEVEL)

# FILES
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $lib_dir/sg13g2_stdcell_$corner.lib
read_liberty $signoff/liberty$lib_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram.lib
if {$level eq "top"} {
  read_liberty $::env(REG_BUSY_CORE_VIEWS)/rbn_core_[lindex [split $corner _] 0].lib
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(REG_BUSY_SDC)

# PATHS
proc worst {label args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    puts "FAIL $label: no path"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-28s %s %-10s %+.3f ns  %s -> %s" $label $::corner $::mode \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set register {reg_busy$_DFF_PN0_}
if {$level eq "top"} {
  # The sequencer's synchronizer is on hclk, and its crossing has a maximum
  # delay alone.
  set stream {u_stream/u_busy_sync/meta$_DFF_PN1_/D}
  set sequencer {u_seq/u_busy_sync/meta$_DFF_PN1_/D}
  worst "hold into u_stream" -from [get_pins u_core/reg_busy] -to [get_pins $stream] -path_delay min
  worst "setup into u_stream" -from [get_pins u_core/reg_busy] -to [get_pins $stream] -path_delay max
  worst "max delay into u_seq" -from [get_pins u_core/reg_busy] -to [get_pins $sequencer] -path_delay max
} elseif {[get_cells -quiet $register] eq ""} {
  puts "FAIL no register $register"
  exit 1
} elseif {$mode eq "func_on"} {
  worst "setup to reg_busy" -to [get_ports reg_busy] -path_delay max
  worst "setup into the register" -to [get_pins $register/D] -path_delay max
  worst "hold into the register" -to [get_pins $register/D] -path_delay min
  worst "removal at the register" -to [get_pins $register/RESET_B] -path_delay min
} else {
  worst "hold into the scan link" -to [get_pins $register/SCD] -path_delay min
  worst "hold out of the scan link" -from [get_pins $register/CLK] -path_delay min
}
