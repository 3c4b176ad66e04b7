source flow/settings.tcl

# START
# Revision B's routed database, timed with its budgets behind the built tree.
set start_odb [setting_from_env ECO_BASE build/demap_revb/6_final.odb]
set ::clock_tree_built 1
read_corner_libraries
read_db $start_odb
worst_slack -max
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# ECO SETTINGS
set llr_count 16
set llr_width 6
set or_master OR2x2_ASAP7_75t_R
set xor_master XOR2x1_ASAP7_75t_R
set change_limit_pct 1.0            ;# cells added or moved, of the placed cells
# The output registers stand in a column a few um wide along the east edge, among the output
# stage's logic and its clock leaves, where the router found no free M2 track to some pins of new
# cells legalized beside or west of the registers. North of the column the rows are empty, so the
# negation cells start this far above its top register, at their own registers' mean x.
set negation_rise_um 3.0

# FILL
# The fillers go, so that the new cells can be legalized. The finish stage fills again.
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

# LLR OUTPUT REGISTERS
# The register of llr_data bit i and the net at its data input, which carries revision B's value.
proc output_register {bit} {
  set inst [$::block findInst "u_deint.u_output.llr_data\[$bit\]\$_DFF_P_"]
  if {$inst eq "NULL"} { error "revc: no output register for llr_data\[$bit\]" }
  return $inst
}

proc slack_at {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property [get_pins $pin] $kind]
    if {$value ne "" && $value < 1e20} { set worst [expr {min($worst, $value)}] }
  }
  return $worst
}

set data_pins {}
for {set bit 0} {$bit < $llr_count * $llr_width} {incr bit} {
  lappend data_pins "[[output_register $bit] getName]/D"
}

# Routes of the nets that the edits below touch are redone at the end of the session.
global_route -start_incremental

# No global routes stand yet, so the figures before and after use placement's estimate.
estimate_parasitics -placement
puts [format "revc: before, output register data pins: setup %.1f ps, hold %.1f ps" \
  [slack_at $data_pins slack_max] [slack_at $data_pins slack_min]]

# NEGATION
# Each LLR is negated in two's complement on its way into the output register: bit 0 passes, and
# bit k is inverted when any lower bit is set. The lower bits' OR runs as a chain in the rows north
# of the register column, since the registers' paths from the skid stage and the read register have
# most of the decoder clock's period to spare.
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "revc: net $name exists" }
  return $net
}

proc new_cell {master name x y inputs output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "revc: cell $name exists" }
  foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set column_top 0
for {set bit 0} {$bit < $llr_count * $llr_width} {incr bit} {
  lassign [[output_register $bit] getLocation] x y
  set column_top [expr {max($column_top, $y)}]
}

set added_names {}
for {set llr 0} {$llr < $llr_count} {incr llr} {
  set registers {}
  set inputs {}
  set sum_x 0
  for {set k 0} {$k < $llr_width} {incr k} {
    set register [output_register [expr {$llr * $llr_width + $k}]]
    lappend registers $register
    lappend inputs [[$register findITerm D] getNet]
    incr sum_x [lindex [$register getLocation] 0]
  }
  set x [expr {$sum_x / $llr_width}]
  set y [expr {$column_top + round($negation_rise_um * $dbu)}]

  set below [lindex $inputs 0]
  for {set k 1} {$k < $llr_width} {incr k} {
    set prefix eco_negate_${llr}_$k
    set register [lindex $registers $k]
    set data [lindex $inputs $k]
    set negated [new_net ${prefix}_data]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $negated
    new_cell $xor_master ${prefix}_xor $x $y [list A $data B $below] $negated
    lappend added_names ${prefix}_xor
    if {$k < $llr_width - 1} {
      set any [new_net ${prefix}_any]
      new_cell $or_master ${prefix}_or $x $y [list A $below B $data] $any
      lappend added_names ${prefix}_or
      set below $any
    }
  }
}
puts "revc: [llength $added_names] negation cells added"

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
puts "revc: [llength $held] clock nets, clock drivers and registers held"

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

# Only the ECO's own cells are legalized: all others are locked meanwhile, so the new cells take
# the nearest free sites. A new cell keeps a site free on each side, since the router, held to the
# neighbours' wires and kept off M1, cannot reach the pins of a cell that abuts its neighbour.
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

# NO REPAIR
# The routed database holds no global routes, so repair would judge the whole block by placement's
# estimate and pad ends that sign-off meets. The new cells sit on paths with hundreds of
# picoseconds to spare and only lengthen the hold paths, so no repair runs, and sign-off judges
# the result.

# TOUCHED NETS
# Every signal net on a new, moved or resized cell loses its wires and is routed again, as does
# every net whose pins changed.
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
if {$overflow eq {}} { error "revc: no overflow table in the route's report" }

# FIGURES
set added [llength [dict get $changes added]]
set moved [llength [dict get $changes moved]]
set resized [llength [dict get $changes resized]]
set removed [llength [dict get $changes removed]]
set share [expr {100.0 * ($added + $moved) / $placed_cells}]
puts [format "revc: %d cells added, %d moved, %d resized, %d removed of %d placed: %.2f%% added or moved" \
  $added $moved $resized $removed $placed_cells $share]
puts "revc: [dict size $touched] nets routed again, overflow $overflow"
foreach kind {moved resized removed} {
  set names [lmap inst [dict get $changes $kind] { expr {$kind eq "removed" ? $inst : [$inst getName]} }]
  puts "revc: $kind: [join $names { }]"
}
if {$share > $change_limit_pct} { error "revc: [format %.2f $share]% of the cells added or moved, over $change_limit_pct%" }
if {$removed > 0} { error "revc: $removed cells removed" }

check_placement
check_supplies
estimate_parasitics -placement
puts [format "revc: after, output register data pins: setup %.1f ps, hold %.1f ps" \
  [slack_at $data_pins slack_max] [slack_at $data_pins slack_min]]
report_clock_tree revc
report_clock_slacks revc
report_design_area

# PLACES
# Where each new cell went, for the run record.
set channel [open $layout_dir/6_1_added_cells.txt w]
foreach inst [dict get $changes added] {
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $channel

# RESULTS
# The detailed route runs from the DEF and routes only the nets listed here.
foreach object $held { $object setDoNotTouch 0 }
write_db $layout_dir/6_1_route_global.odb
write_def $layout_dir/6_1_route_global.def
set channel [open $layout_dir/6_1_eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
