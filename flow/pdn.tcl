source flow/settings.tcl

read_libraries
read_db $layout_dir/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 that also cross the macros' M4 supply pins, M7 straps,
# and an M8/M9 mesh whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Width, spacing, pitch and offset of each layer's straps come from the settings.
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $pdn_straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened past the stock via arrays, which break the V6 spacing and M8/M9 rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The M5 straps of the core grid pass over every macro and drop onto its M4 supply pins.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -halo [lrepeat 4 $pdn_macro_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# LLR PINS ON THE SOUTH EDGE
# A layout whose LLR bus starts on the south edge places it here, where the M5 straps that reach
# the edge are known: revision B's order and pitch from the keep-out westward, each pin on a track
# clear of the straps.
if {[info exists llr_edge] && $llr_edge eq "south"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
  lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
  set reach [expr {[$pin_layer getWidth] / 2 + round($llr_strap_clearance * $dbu)}]

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $pin_layer} continue
        if {[$wire yMin] < [$die yMin] + $dbu} { lappend straps [list [$wire xMin] [$wire xMax]] }
      }
    }
  }
  if {$straps eq {}} { error "pdn: no $pin_layer_vertical strap reaches the south edge" }

  set keepout_x [expr {[$die xMax] - round($keepout_size * $dbu)}]
  set track [expr {($keepout_x - round($llr_pin_margin * $dbu) - $track_origin) / $track_step}]
  set step_tracks [expr {round($llr_south_pitch * $dbu) / $track_step}]
  set llr_pins {}
  foreach bterm [$block getBTerms] {
    if {[string match llr_* [$bterm getName]]} { lappend llr_pins [list [$bterm getName] [[$bterm getBBox] xMin]] }
  }
  set llr_pins [lmap entry [lsort -integer -decreasing -index 1 $llr_pins] { lindex $entry 0 }]
  foreach name $llr_pins {
    while {1} {
      set x [expr {$track_origin + $track * $track_step}]
      set clear 1
      foreach strap $straps {
        lassign $strap low high
        if {$x + $reach > $low && $x - $reach < $high} { set clear 0 }
      }
      if {$clear} break
      incr track -1
    }
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {double($x) / $dbu}] 0] \
      -force_to_die_boundary
    incr track -$step_tracks
  }
  puts [format "pdn: %d LLR pins on the south edge from %.3f to %.3f um" [llength $llr_pins] \
    [expr {double($x) / $dbu}] [expr {double([[[$block findBTerm [lindex $llr_pins 0]] getBBox] xMin]) / $dbu}]]
}

check_supplies -floorplanning

write_db $layout_dir/2_2_pdn.odb
