set site_width 0.48
set row_height 3.78
set grid 0.005

proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

# BANK MACRO
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set bank_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$bank_master.lef
set lef_channel [open $bank_lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef_channel] -> bank_width bank_height
close $lef_channel
set bank_count 12
set bank_columns 6

# DIE
# The routed cells of both levels at RTL freeze (no fill) and the twelve SRAMs
# fill 52% of the top's core area. The partition's rows come from a 4:1
# strip, and the width then gives the top's core that area.
set cell_area 1011617.0
set utilization 0.52
set top_core_area [expr {($bank_count * $bank_width * $bank_height + $cell_area) / $utilization}]
set band_height 40.0
set top_margin_x [snap 4.8 $site_width]
set top_margin_y $row_height
set core_rows [expr {int((sqrt($top_core_area / 4.0) - $band_height) / $row_height)}]
set core_height [snap [expr {$core_rows * $row_height}] $grid]
set die_height [snap [expr {$core_height + $band_height}] $grid]
set die_width [snap [expr {$top_core_area / ($die_height - 2 * $top_margin_y) + $top_margin_x}] $site_width]

# SHELL AND PARTITION
set shell_width [snap 280.0 $site_width]
set core_x [snap 290.0 $site_width]
set core_width [snap [expr {$die_width - $core_x}] $grid]
set shell_gap [expr {$core_x - $shell_width}]

# BANK ARRAY
# Both rows put their pin edge on a row boundary, so the channel rows end
# exactly at the pins.
set bank_gap [snap 9.6 $site_width]
set bank_pitch [expr {$bank_width + $bank_gap}]
set bank_sliver [snap [expr {[snap_up $bank_height $row_height] - $bank_height}] $grid]
set south_y $bank_sliver
set north_y [snap [expr {$core_height - $bank_sliver - $bank_height}] $grid]
set channel_bottom [snap [expr {$south_y + $bank_height}] $grid]
set channel_height [snap [expr {$north_y - $channel_bottom}] $grid]
set east_bank_x [expr {floor(($core_width - $bank_width) / $site_width) * $site_width}]
set bank_x {}
for {set column 0} {$column < $bank_columns} {incr column} {
  lappend bank_x [snap [expr {$east_bank_x - ($bank_columns - 1 - $column) * $bank_pitch}] $grid]
}
set bank_halo_x [expr {$bank_gap / 2.0}]
set bank_halo_y [expr {2 * $row_height}]

# ROW AREAS
# The partition keeps one row clear at its north and south edges for the
# rails. Its rows start right at the west edge, where its first TopMetal1
# stripe (VSS) meets the shell's VSS. The top keeps a few sites clear of its
# west pins.
set core_margin_x 0.0
set core_margin_y $row_height

# POWER STRIPES
set stripe_tm1_width 10.0
set stripe_tm1_pitch 60.0
set stripe_tm1_spacing [expr {$stripe_tm1_pitch / 2.0 - $stripe_tm1_width}]
# Metal5 stripes lie between two rails, clear of the rails' via stacks to
# TopMetal1: a stack's Metal5 landing reaches 0.63 um from the rail's centre,
# so a stripe centred on a row is at most 2.04 um wide for the kit's 0.24 um
# spacing of wide Metal5. One stripe of each net every eight rows.
set stripe_m5_width 2.0
set stripe_m5_pitch [expr {8 * $row_height}]
set stripe_m5_offset [expr {$row_height / 2.0}]
set stripe_m5_spacing [expr {$stripe_m5_pitch / 2.0 - $stripe_m5_width}]
set stripe_m1_width 0.44

# The first TopMetal1 stripe of the partition is VSS on its west edge. The
# shell's last VSS stripe ends where the shell's rows end, and join.tcl
# carries it across the gap onto that first stripe.
set core_vss_tm1_offset [expr {$stripe_tm1_width / 2.0}]
set core_vdd_tm1_offset [expr {$core_vss_tm1_offset + $stripe_tm1_pitch / 2.0}]
set join_x [snap [expr {$core_x - $shell_gap}] $grid]
set top_vss_tm1_offset [expr {fmod($join_x - $stripe_tm1_width / 2.0 - $top_margin_x, $stripe_tm1_pitch)}]
set top_vdd_tm1_offset [expr {fmod($top_vss_tm1_offset + $stripe_tm1_pitch / 2.0, $stripe_tm1_pitch)}]

# The VDD stripe of the band sits 4 um above the partition. pdngen takes the
# offset as the centre but checks offset plus width against the core height.
set band_stripe_width 18.0
set band_stripe_offset [expr {$core_height + 4.0 + $band_stripe_width / 2.0 - $top_margin_y}]

# TAPS
# The chip's supply taps land on TopMetal1 stripes. VDD_SW comes in along the
# south edge and VSS along the north edge of the partition. VDD comes in over
# the shell and along the band. VDD and VSS each have one tap over the shell.
set tap_count 4
set tap_edge_distance 20.0

proc stripe_near {x offset pitch} {
  set index [expr {round(($x - $offset) / $pitch)}]
  return [snap [expr {$offset + $index * $pitch}] 0.005]
}

proc core_taps {net x0} {
  global tap_count core_width core_height tap_edge_distance stripe_tm1_pitch
  global core_vss_tm1_offset core_vdd_tm1_offset
  set taps {}
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set nominal [expr {$core_width * (2 * $tap + 1) / (2.0 * $tap_count)}]
    if {$net eq "VDD_SW"} {
      set x [stripe_near $nominal $core_vdd_tm1_offset $stripe_tm1_pitch]
      set y [snap $tap_edge_distance 0.005]
    } else {
      set x [stripe_near $nominal $core_vss_tm1_offset $stripe_tm1_pitch]
      set y [snap [expr {$core_height - $tap_edge_distance}] 0.005]
    }
    lappend taps [list TopMetal1 [snap [expr {$x0 + $x}] 0.005] $y]
  }
  return $taps
}

proc shell_tap {offset} {
  global shell_width die_height top_margin_x stripe_tm1_pitch
  set x [stripe_near [expr {$shell_width / 2.0 - $top_margin_x}] $offset $stripe_tm1_pitch]
  return [list TopMetal1 [snap [expr {$top_margin_x + $x}] 0.005] [snap [expr {$die_height / 2.0}] 0.005]]
}

proc band_taps {} {
  global tap_count core_x core_width core_height band_height top_margin_x
  global top_vdd_tm1_offset stripe_tm1_pitch
  set taps {}
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set nominal [expr {$core_x + $core_width * (2 * $tap + 1) / (2.0 * $tap_count) - $top_margin_x}]
    set x [stripe_near $nominal $top_vdd_tm1_offset $stripe_tm1_pitch]
    lappend taps [list TopMetal1 [snap [expr {$top_margin_x + $x}] 0.005] \
      [snap [expr {$core_height + $band_height / 2.0}] 0.005]]
  }
  return $taps
}

proc level_taps {level} {
  global top_vdd_tm1_offset top_vss_tm1_offset core_x
  if {$level eq "rbn_core"} {
    return [dict create VDD_SW [core_taps VDD_SW 0] VSS [core_taps VSS 0]]
  }

  # The partition's taps land on pieces of the top's own TopMetal1 over its
  # stripes (join.tcl), so the top lists them with its own.
  return [dict create \
    VDD [concat [list [shell_tap $top_vdd_tm1_offset]] [band_taps]] \
    VSS [concat [list [shell_tap $top_vss_tm1_offset]] [core_taps VSS $core_x]] \
    VDD_SW [core_taps VDD_SW $core_x]]
}

proc toml_sources {net taps} {
  set points {}
  foreach tap $taps {
    lassign $tap layer x y
    lappend points "\[\"$layer\", $x, $y\]"
  }
  return "sources.$net = \[[join $points {, }]\]"
}

# Used from make: tclsh outline.tcl die|core|sources rbn_core|triglav_rbn
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv item level
  switch -- "$item $level" {
    "die rbn_core"     { puts "0 0 $core_width $core_height" }
    "core rbn_core"    { puts "$core_margin_x $core_margin_y $core_width [expr {$core_height - $core_margin_y}]" }
    "die triglav_rbn"  { puts "0 0 $die_width $die_height" }
    "core triglav_rbn" { puts "$top_margin_x $top_margin_y $die_width [expr {$die_height - $top_margin_y}]" }
    "sources rbn_core" - "sources triglav_rbn" {
      puts "# Written by make power-sources from flow/outline.tcl"
      puts {[power]}
      dict for {net taps} [level_taps $level] {
        puts [toml_sources $net $taps]
      }
    }
    default            { puts stderr "unknown item: $item $level"; exit 1 }
  }
}
