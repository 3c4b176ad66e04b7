source flow/settings.tcl

# START
# The spare-cell speed grade's routed database, fill included, timed behind its built tree.
set start_odb [setting_from_env ECO_BASE build/demap_1250/6_final.odb]
set ::clock_tree_built 1
read_corner_libraries
read_db $start_odb
worst_slack -max
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# START STATE
# Every instance, fill and taps included, with its master, place and orientation: the ECO changes
# none of them.
proc instance_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set start_state [instance_state]

# ECO POINTS
# Every register that takes the tone_valid input, and the registers of tone_kind. Kind 3 reaches
# the packet state only through the beat, which the registered valid qualifies, so the valid's
# register is the one point to change.
proc port_fanout_registers {port} {
  set found {}
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs enabled] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {[string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] [get_property $pin lib_pin_name]]
    }
  }
  return $found
}

proc single_register {port} {
  set found [lsort -unique [port_fanout_registers $port]]
  if {[llength $found] != 1 || [lindex $found 0 1] ne "D"} {
    error "revd: $port reaches [llength $found] register pins, one D input expected: $found"
  }
  set inst [$::block findInst [lindex $found 0 0]]
  puts "revd: $port is registered in [$inst getName]"
  return $inst
}

set valid_register [single_register tone_valid]
set kind_registers [list [single_register {tone_kind[0]}] [single_register {tone_kind[1]}]]
set valid_net [[$valid_register findITerm D] getNet]
lassign [lmap register $kind_registers { [$register findITerm D] getNet }] kind0_net kind1_net

# Slack at the valid register's data input, before and after the change. The routed database holds
# no global routes, so both figures use placement's estimate.
proc slack_figures {label} {
  set pin [get_pins "[$::valid_register getName]/D"]
  puts [format "revd: %s, %s/D: setup %.1f ps at %s, hold %.1f ps at %s" $label [$::valid_register getName] \
    [get_property $pin slack_max] $::setup_corner [get_property $pin slack_min] $::hold_corner]
}

# SPARES
# The nearest group to the three registers gives a NAND2 (kind 3 decoded, low) and an AND2 (the
# valid, cleared on kind 3). Both sit in the group's lower row, on its first tie net.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set sum_x 0
set sum_y 0
foreach register [concat [list $valid_register] $kind_registers] {
  lassign [centre $register] x y
  incr sum_x $x
  incr sum_y $y
}
set target_x [expr {$sum_x / 3}]
set target_y [expr {$sum_y / 3}]

set best {}
set best_distance 1e30
foreach inst [$block getInsts] {
  if {![string match spare_c*_nand2 [$inst getName]]} continue
  set group [string range [$inst getName] 0 end-6]
  set and [$block findInst ${group}_and2]
  if {$and eq "NULL"} continue
  set used 0
  foreach spare [list $inst $and] {
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getNet] getName]]} { set used 1 }
    }
  }
  if {$used} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $group
  }
}
if {$best eq {}} { error "revd: no free spare NAND2 and AND2" }
set nand [$block findInst ${best}_nand2]
set and [$block findInst ${best}_and2]
puts [format "revd: group %s, %.1f um from the registers' centre" $best [um $best_distance]]

# REWIRING
# The used spares leave their tie net, which loses its dont_touch only while they are moved off.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$held} { $old setDoNotTouch 0 }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
  } else {
    $iterm disconnect
    $iterm connect $net
  }
  if {$held} { $old setDoNotTouch 1 }
  return $old
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "revd: net $name exists" }
  return $net
}

estimate_parasitics -placement
slack_figures before
set touched [dict create [$valid_net getName] $valid_net [$kind0_net getName] $kind0_net \
  [$kind1_net getName] $kind1_net]
set idle_n [new_net eco_idle_n]
set valid_taken [new_net eco_valid_taken]
foreach {inst pin net} [list $nand A $kind1_net $nand B $kind0_net $nand Y $idle_n \
                         $and A $valid_net $and B $idle_n $and Y $valid_taken] {
  set old [rewire $inst $pin $net]
  if {$old ne "NULL"} { dict set touched [$old getName] $old }
}
rewire $valid_register D $valid_taken
dict set touched [$idle_n getName] $idle_n
dict set touched [$valid_taken getName] $valid_taken

# NO CELL CHANGE
set end_state [instance_state]
if {$end_state ne $start_state} {
  set differ [lmap name [dict keys $start_state] {
    if {![dict exists $end_state $name] || [dict get $end_state $name] ne [dict get $start_state $name]} {
      set name
    } else continue }]
  error "revd: instances changed: [lrange $differ 0 9]"
}
if {[dict size $end_state] != [dict size $start_state]} { error "revd: instances added" }

# TOUCHED NETS
# Each net whose pins changed loses its wires, the clock nets none.
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL"} { error "revd: [$net getName] is no signal net" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "revd: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"

estimate_parasitics -placement
slack_figures after
report_clock_slacks revd

# RESULTS
# The detailed route runs from the DEF and routes only the nets listed here.
write_db $layout_dir/6_1_route_global.odb
write_def $layout_dir/6_1_route_global.def
set channel [open $layout_dir/6_1_eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $layout_dir/6_1_spares_used.txt w]
foreach inst [list $nand $and] {
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $channel
