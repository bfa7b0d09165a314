source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
sta::with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_log
check_constraints $sdc_log
check_timed_endpoints
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the scan netlist, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# the engine's width follows its height so that the top's die stays 2:1, and the taps of
# each row are counted in
set num_engines $::env(NUM_ENGINES)
if {$num_engines ni {6 8}} {
  fail_flow "the top's RTL gives NUM_ENGINES '$num_engines', where 6 or 8 is legal"
}
set columns [expr {$num_engines / 2}]
set width_offset [expr {(8.0 * $core_margin_y + 2.0 * $spine_height + 2.0 * $top_margin \
  - ($columns - 1) * $channel_width) / $columns - 2.0 * $core_margin_x}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_share 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
  set slope [expr {4.0 / $columns}]
  set core_height [expr {(-$width_offset + sqrt($width_offset ** 2 + 4.0 * $slope * $core_area)) / (2.0 * $slope)}]
  set core_height [expr {round($core_height / $row_pair) * $row_pair}]
  set core_width [expr {round(($core_area / $core_height) / $x_step) * $x_step}]
  set rows [expr {round($core_height / 0.27)}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
  set tap_share [expr {$rows * $taps_per_row * $tap_area / ($core_width * $core_height)}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros by master and owner
proc macros_of {macros master {pattern *}} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set neighbor_row [macros_of $macros $table_master $neighbor_row_pattern]
set init_table [macros_of $macros $table_master $init_table_pattern]
set context_banks [macros_of $macros $context_bank_master]
set window [macros_of $macros $window_master]
if {[llength $neighbor_row] != 1 || [llength $init_table] != 1 || [llength $context_banks] != 2 || [llength $window] != 1} {
  fail_flow "expected one neighbor row, one init table, two context banks and one window"
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# an inner macro's pin column stands midway between two tracks of the layer above, so that the
# router enters each pin on M4 from the side. With a track right over the column, every pin took
# a via onto that one track, and the neighbours' vias shorted (632 router violations).
proc clear_of_tracks {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $::macro_via_layer]] getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set box [$iterm getBBox]; break }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set target [expr {$origin + (floor(($centre - $origin) / double($pitch)) + 0.5) * $pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  place_fixed $inst [expr {($x + $target - $centre) / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set middle_y [expr {$die_height / 2.0}]

# west edge, pins facing east
# the neighbor row stands to the north and the prefetch window to the south by the spine, in
# one column where the height allows, else with the window one column in
set table_width [width_of $neighbor_row]
set table_height [height_of $neighbor_row]
set window_y [snap [expr {$core_y0 + $window_gap}] $macro_y_step]
set window_top [expr {$window_y + [height_of $window]}]
if {$window_top + 2 * $macro_halo + $table_height <= $core_y1} {
  set table_west_y [expr {floor(($core_y1 - $table_height) / $macro_y_step) * $macro_y_step}]
  set west_inner_x $core_x0
} else {
  set table_west_y [snap [expr {$middle_y - $table_height / 2.0}] $macro_y_step]
  set west_inner_x [snap [expr {$core_x0 + $table_width + $macro_channel}] $x_step]
}
place_fixed $neighbor_row $core_x0 $table_west_y MY
place_fixed $window $west_inner_x $window_y MY
if {$west_inner_x > $core_x0} {
  clear_of_tracks $window
}
set west_inner_x [expr {[lindex [$window getLocation] 0] / double($dbu)}]
set west_face [expr {$west_inner_x + [width_of $window]}]

# east edge, pins facing west
# the init table stands outside and the context banks one column in, beside the arithmetic decoder
set init_x [expr {$core_x1 - $table_width}]
set table_y [snap [expr {$middle_y - $table_height / 2.0}] $macro_y_step]
place_fixed $init_table $init_x $table_y R0
set bank_width [width_of [lindex $context_banks 0]]
set bank_height [height_of [lindex $context_banks 0]]
set east_inner_x [snap [expr {$init_x - $macro_channel - $bank_width}] $x_step]
set bank_pitch [expr {ceil(($bank_height + $macro_halo) / $macro_y_step) * $macro_y_step}]
set bank_y [snap [expr {$middle_y - $bank_pitch / 2.0 - $bank_height / 2.0}] $macro_y_step]
place_fixed [lindex $context_banks 0] $east_inner_x $bank_y R0
place_fixed [lindex $context_banks 1] $east_inner_x [expr {$bank_y + $bank_pitch}] R0
foreach bank $context_banks { clear_of_tracks $bank }
set east_inner_x [expr {[lindex [[lindex $context_banks 0] getLocation] 0] / double($dbu)}]
set east_face $east_inner_x

check_macros $block
check_macro_pins $block

# keep-outs
# the escape channels take no cells, and a halo rings every macro
proc blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
if {$west_inner_x > $core_x0} {
  blockage [expr {$core_x0 + $table_width}] [expr {max($table_west_y, $window_y) - $macro_halo}] $west_inner_x \
    [expr {min($table_west_y + $table_height, $window_top) + $macro_halo}]
}
blockage [expr {$east_inner_x + $bank_width}] [expr {max($table_y, $bank_y) - $macro_halo}] $init_x \
  [expr {min($table_y + $table_height, $bank_y + $bank_pitch + $bank_height) + $macro_halo}]
foreach inst $macros {
  set box [$inst getBBox]
  blockage [expr {max($core_x0, [$box xMin] / double($dbu) - $macro_halo)}] \
    [expr {max($core_y0, [$box yMin] / double($dbu) - $macro_halo)}] \
    [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}] \
    [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_halo)}]
}

# taps
# the row pieces left in the channels are too short to keep
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$macro_channel + 0.5}]

# power grid
# the M6 straps of the two nets stand half a pitch apart, at offsets that mirror about the
# horizontal centre line, so that the MX copy meets the same straps
source flow/supplies.tcl
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch -offset 0.3
set strap_m6_spacing [expr {$strap_m6_pitch / 2.0 - $strap_m6_width}]
set strap_m6_offset [expr {fmod($die_height / 2.0 - $core_margin_y, $strap_m6_pitch / 2.0)}]
if {$strap_m6_offset < $strap_m6_width} {
  set strap_m6_offset [expr {$strap_m6_offset + $strap_m6_pitch / 2.0}]
}
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the memories draw their current through few vias, so they get M5 straps of their own at a
# finer pitch, joined to their M4 pins and to the M6 straps above
define_pdn_grid -name memories -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $memory_strap_m5_pitch -offset $memory_strap_m5_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen
check_supplies $block

# pins
# every signal pin stands on the spine edge between the inner macro columns, the bitstream to
# the west and the syntax elements to the east, as the top's buses run
set pin_x0 [expr {$west_face + $macro_halo}]
set pin_x1 [expr {$east_face - $macro_halo}]
set pin_count 0
set group_ports {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  lappend group_ports [lsort -dictionary -unique $names]
  incr pin_count [llength [lindex $group_ports end]]
}
set start $pin_x0
foreach names $group_ports {
  set end [expr {$start + ($pin_x1 - $pin_x0) * [llength $names] / double($pin_count)}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end]
  set start $end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude [format "bottom:0-%.3f" $pin_x0] -exclude [format "bottom:%.3f-%.3f" $pin_x1 $die_width]

set_routing_layers -signal $min_routing_layer-$max_routing_layer

write_db $::env(OUT).odb
write_def $::env(OUT).def
