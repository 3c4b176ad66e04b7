source flow/settings.tcl

# START
# A copy of the base routed database, timed with revision B's budgets behind the built tree. The
# fast RVT library's missing arcs warn at the first timing update, which comes before the
# constraints are read, as in every stage from the tree on.
set base_odb [setting_from_env ECO_BASE build/eco_work/6_final.odb]
set ::clock_tree_built 1
read_corner_libraries
read_db $base_odb
worst_slack -max
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# ECO SETTINGS
set llr_pitch 0.48                  ;# ten M5 tracks, as the bus had on the east edge
set pin_margin 1.0                  ;# from the keep-out to the first pin
set strap_clearance 0.072           ;# from a pin to a supply strap on its layer
set change_limit_pct 3.0            ;# cells added or moved, of the placed cells
set eco_hold_margin 0.0             ;# ps; the stages' 5 ps would pad ends all over that the base meets by less

# FILL
# The fillers go, so that moved and new cells can be legalized. The finish stage fills again.
remove_fillers

# START STATE
# Place and master of every placed cell (taps and macros aside), to count what the ECO adds,
# moves and resizes.
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  dict set start_cells [$inst getName] [list [$inst getLocation] [$master getName]]
}
set placed_cells [dict size $start_cells]

# FROZEN CLOCK TREE
# Every net of the clock network, the cells that drive them and every register are dont_touch, so
# that no repair below resizes, moves or buffers the tree or its sinks. The marks come off again
# before the database is written.
set held {}
proc hold_object {object} {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend ::held $object
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  hold_object $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { hold_object [$iterm getInst] }
  }
}
foreach register [all_registers] { hold_object [$block findInst [get_full_name $register]] }
puts "revb: [llength $held] clock nets, clock drivers and registers held"

# Routes of the nets that the edits below touch are redone at the end of the session.
global_route -start_incremental

# KEEP-OUT AND BAND
# The keep-out is the hard blockage in the southeast corner, the band the soft one along the
# south edge that the base floorplan keeps free for this ECO's buffers.
set die [$block getDieArea]
set keepout {}
set band {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] != [$die yMin]} continue
  if {[$blockage isSoft]} {
    set band $box
  } elseif {[$box xMax] == [$die xMax]} {
    set keepout $box
  }
}
if {$keepout eq {} || $band eq {}} { error "revb: no keep-out or band on the south edge" }

# LLR PINS
# The bus moves from the east edge to the east half of the south edge. It keeps the base's order
# counted from the keep-out, llr_first nearest to it and llr_data[95] furthest, now running west.
set llr_ports {}
foreach bterm [$block getBTerms] {
  if {[string match llr_* [$bterm getName]]} {
    lappend llr_ports [list [$bterm getName] [[$bterm getBBox] yMin]]
  }
}
set llr_ports [lmap entry [lsort -integer -index 1 $llr_ports] { lindex $entry 0 }]

# Supply straps on the pin layer that reach the edge take no pin.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set pin_half_width [expr {[$pin_layer getWidth] / 2}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $pin_layer} continue
      if {[$wire yMin] < [$die yMin] + [dbu 1.0]} { lappend straps [list [$wire xMin] [$wire xMax]] }
    }
  }
}

proc clear_of_straps {x} {
  set reach [expr {$::pin_half_width + [dbu $::strap_clearance]}]
  foreach strap $::straps {
    lassign $strap low high
    if {$x + $reach > $low && $x - $reach < $high} { return 0 }
  }
  return 1
}

set step_tracks [expr {[dbu $llr_pitch] / $track_step}]
set track [expr {([$keepout xMin] - [dbu $pin_margin] - $track_origin) / $track_step}]
set pin_x {}
foreach name $llr_ports {
  while {![clear_of_straps [expr {$track_origin + $track * $track_step}]]} { incr track -1 }
  set x [expr {$track_origin + $track * $track_step}]
  if {$x - $pin_half_width < [$band xMin]} { error "revb: $name falls west of the band" }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [um $x] [um [$die yMin]]] \
    -force_to_die_boundary
  set box [[$block findBTerm $name] getBBox]
  if {([$box xMin] + [$box xMax]) / 2 != $x || [$box yMin] != [$die yMin]} {
    error "revb: $name landed at [um [$box xMin]] [um [$box yMin]], not on its track at [um $x]"
  }
  dict set pin_x $name $x
  incr track -$step_tracks
}
puts [format "revb: %d LLR pins on the south edge from %.3f to %.3f um" [llength $llr_ports] \
  [um [dict get $pin_x [lindex $llr_ports end]]] [um [dict get $pin_x [lindex $llr_ports 0]]]]

# PORT BUFFERS
# Each LLR port's own buffer moves to the first row beside its new pin.
foreach name $llr_ports {
  set net [[$block findBTerm $name] getNet]
  set buffers [lmap iterm [$net getITerms] { $iterm getInst }]
  set master [[lindex $buffers 0] getMaster]
  if {[llength $buffers] != 1 || ![string match BUF* [$master getName]]} {
    error "revb: $name has no port buffer of its own"
  }
  [lindex $buffers 0] setLocation [expr {[dict get $pin_x $name] - [$master getWidth] / 2}] [$die yMin]
}

# CHANGES
# Cells that are new, or not in their start place or master, against the start state.
proc changed_cells {} {
  set changes [dict create added {} moved {} resized {} removed {}]
  set present {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::start_cells $name]} {
      dict lappend changes added $inst
      continue
    }
    lassign [dict get $::start_cells $name] location start_master
    if {[$inst getLocation] ne $location} { dict lappend changes moved $inst }
    if {[$master getName] ne $start_master} { dict lappend changes resized $inst }
  }
  foreach name [dict keys $::start_cells] {
    if {![dict exists $present $name]} { dict lappend changes removed $name }
  }
  return $changes
}

# Only the ECO's own cells are legalized: all others are locked meanwhile. A new cell keeps a site
# free on each side, since the router, held to the neighbours' wires and kept off M1, could not
# reach the pins of a buffer that abutted its neighbour.
proc legalize_changes {} {
  set changes [changed_cells]
  set own {}
  foreach kind {added moved resized} {
    foreach inst [dict get $changes $kind] { dict set own $inst 1 }
  }
  foreach inst [dict get $changes added] {
    set_placement_padding -instances [get_cells [$inst getName]] -left 1 -right 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $own $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

global_connect
legalize_changes

# REPAIR
# Slew and load first, on the long wires from the output registers to the moved buffers, then
# setup and hold with revision B's budgets. Setup repair only sizes up and buffers, so the logic
# stays as synthesized and no threshold swaps spread over the block. Hold repair pads only ends
# that miss.
estimate_parasitics -global_routing
repair_design
legalize_changes

estimate_parasitics -global_routing
repair_timing -setup -sequence sizeup,buffer -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
global_connect
legalize_changes

# TOUCHED NETS
# Every signal net on a new, moved or resized cell loses its wires and is routed again.
set changes [changed_cells]
set touched {}
foreach inst [concat [dict get $changes added] [dict get $changes moved] [dict get $changes resized]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set overflow {}
with_output_to_variable route_text {global_route -end_incremental -verbose}
puts $route_text
foreach line [split $route_text \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $line -> total]} { set overflow $total }
}
if {$overflow eq {}} { error "revb: no overflow table in the route's report" }

# FIGURES
set added [llength [dict get $changes added]]
set moved [llength [dict get $changes moved]]
set resized [llength [dict get $changes resized]]
set removed [llength [dict get $changes removed]]
set share [expr {100.0 * ($added + $moved) / $placed_cells}]
puts [format "revb: %d cells added, %d moved, %d resized, %d removed of %d placed: %.2f%% added or moved" \
  $added $moved $resized $removed $placed_cells $share]
puts "revb: [dict size $touched] nets routed again, overflow $overflow"
if {$share > $change_limit_pct} { error "revb: [format %.2f $share]% of the cells added or moved, over $change_limit_pct%" }

check_placement
check_supplies
estimate_parasitics -global_routing
report_clock_tree revb
report_clock_slacks revb

# PORT SLACKS
# Input ports are judged at the pins of their first cells, outputs at the port.
proc worst_setup_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < 1e20} { set worst [expr {min($worst, $value)}] }
  }
  return $worst
}

proc first_pins {ports} {
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  }
  return $pins
}

foreach {group pins budget} [list \
    tone_inputs [first_pins [get_ports {tone_valid tone_kind[*] tone_last tone_data[*]}]] $tone_input_budget \
    llr_ready [first_pins [get_ports llr_ready]] $llr_input_budget \
    tone_ready [get_ports tone_ready] $tone_output_budget \
    llr_outputs [get_ports {llr_valid llr_first llr_last llr_data[*]}] $llr_output_budget] {
  puts [format "revb: %s worst setup slack %.1f ps with %.1f ps outside" $group [worst_setup_slack $pins] $budget]
}
report_design_area

# RESULTS
# The detailed route runs from the DEF and routes only the nets listed here.
foreach object $held { $object setDoNotTouch 0 }
write_db $layout_dir/6_1_route_global.odb
write_def $layout_dir/6_1_route_global.def
set channel [open $layout_dir/6_1_eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
