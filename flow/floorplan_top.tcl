source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
sta::with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_log
check_constraints $sdc_log
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# engines in index order
# column j holds engine 2j above the spine and engine 2j+1 below it
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master && [string match $engine_pattern [$inst getName]]} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend engines [list $index $inst]
  }
}
set engines [lmap entry [lsort -integer -index 0 $engines] {lindex $entry 1}]
set engine_count [llength $engines]
if {$engine_count != $::env(NUM_ENGINES)} {
  fail_flow "the engine outline was derived for $::env(NUM_ENGINES) engines, and the netlist has $engine_count"
}
set columns [expr {$engine_count / 2}]
set master [[lindex $engines 0] getMaster]
set engine_width [expr {[$master getWidth] / double($dbu)}]
set engine_height [expr {[$master getHeight] / double($dbu)}]

# outline
# the die is 2:1, and the spine takes what the rows of engines leave. The engines stand on the
# pitch of their pin layer's tracks, so the west margin is rounded up to it and the core's
# width up to whole steps
set channel [expr {floor($channel_width / $x_step) * $x_step}]
set track_pitch [expr {[[[ord::get_db_tech] findLayer $engine_pin_layer] getPitch] / double($dbu)}]
set side_margin [expr {ceil($top_margin / $track_pitch - 1e-6) * $track_pitch}]
set engines_width [expr {$columns * $engine_width + ($columns - 1) * $channel}]
set core_width [expr {ceil(($side_margin - $top_margin + $engines_width) / $x_step - 1e-6) * $x_step}]
set die_width [expr {$core_width + 2 * $top_margin}]
set die_height [expr {round($die_width / 2.0 / $row_pair) * $row_pair}]
set spine [expr {$die_height - 2 * $engine_height - 2 * $top_margin}]
if {$spine < 30.0} {
  fail_flow "the spine is only $spine um high"
}
puts [format "outline: die %.3f x %.3f um, spine %.2f um, channels %.3f um" $die_width $die_height $spine $channel]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $top_margin [expr {$die_width - $top_margin}] [expr {$die_height - $top_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# engines face the spine with their pin edge, R0 above it and MX below it
set spine_y0 [expr {$top_margin + $engine_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$side_margin + $column * ($engine_width + $channel)}]
  foreach {inst y orient} [list [lindex $engines [expr {2 * $column}]] $spine_y1 R0 \
                                [lindex $engines [expr {2 * $column + 1}]] $top_margin MX] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}
check_macros $block
check_macro_pins $block

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $engine_halo -halo_width_y $engine_halo

# power grid
source flow/supplies.tcl
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing [expr {$strap_m7_pitch / 2.0 - $strap_m7_width}] \
  -pitch $strap_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$strap_m8_pitch / 2.0 - $strap_m8_width}] \
  -pitch $strap_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing [expr {$strap_m9_pitch / 2.0 - $strap_m9_width}] \
  -pitch $strap_m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between M6 and M7 and between M8 and M9 are spread to the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name engines -macro -cells $engine_master -halo [list $engine_halo $engine_halo $engine_halo $engine_halo]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
pdngen
check_supplies $block

# bumps
# each rail is fed at M9 pins on its straps one bump pitch apart, 50 um apart along them, and the
# ground grid stands half a pitch off the supply grid
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
foreach {net_name row_offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2.0}]] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set half [expr {round($bump_length * $dbu / 2.0)}]
  set bump_step [expr {round($bump_pitch * $dbu)}]
  set strap_step [expr {round($strap_m9_pitch * $dbu)}]
  if {$net_name eq "VDD"} {
    set bump_x [lindex $straps 0 0]
  } else {
    set bump_x [expr {$bump_x + $bump_step / 2}]
  }
  foreach strap $straps {
    if {([lindex $strap 0] - $bump_x + $bump_step + $strap_step / 2) % $bump_step >= $strap_step} {
      continue
    }
    lassign $strap x0 x1 y0 y1
    for {set y [expr {$y0 + round(($bump_pitch / 2.0 + $row_offset) * $dbu)}]} {$y + $half <= $y1} \
        {incr y [expr {round($bump_pitch * $dbu)}]} {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
      $pin setPlacementStatus FIRM
    }
  }
}

# pins
set west_names [lmap port [get_ports $west_ports] {get_full_name $port}]
set east_names [lmap port [get_ports $east_ports] {get_full_name $port}]
set north_names [lmap port [get_ports $north_ports] {get_full_name $port}]
set middle_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $west_names -region [format "left:%.3f-%.3f" $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names $east_names -region [format "right:%.3f-%.3f" $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names $north_names \
  -region [format "top:%.3f-%.3f" [expr {$middle_x - $north_span / 2.0}] [expr {$middle_x + $north_span / 2.0}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -exclude bottom:*

set_routing_layers -signal $min_routing_layer-$max_routing_layer

write_db $::env(OUT).odb
write_def $::env(OUT).def
