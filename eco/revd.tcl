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

# PIN VIAS
# M1 must stay as it is, and so must every VIA12, whose pad is M1. Each pin of a net that the ECO
# changes keeps the via that reaches it in the start, whatever net that via was on: the tie net
# for a spare's input, the output's own stub net for a spare's output. Most pins are reached by a
# VIA12 on M1; a pin with an M2 shape of its own (the scan flop's data input) may be reached by a
# VIA23 on that shape. The router then joins the vias' upper pads, on M2 and above.
proc via_centres {net name} {
  set centres {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] || [$shape getTechVia] eq "NULL" || [[$shape getTechVia] getName] ne $name} continue
      lappend centres [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getTechVia] eq "NULL" || [[$box getTechVia] getName] ne $name} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $centres
}

# The via of a pin's net whose lower pad touches one of the pin's shapes on the via's lower layer:
# {VIA12 x y} or {VIA23 x y}. The pads are 18 x 22 nm (VIA12 on M1) and 28 x 18 nm (VIA23 on M2).
proc pin_via {iterm} {
  set net [$iterm getNet]
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$net eq "NULL"} { error "revd: $label is on no net" }
  foreach {via layer half_x half_y} {VIA12 M1 9 11 VIA23 M2 14 9} {
    foreach centre [via_centres $net $via] {
      lassign $centre x y
      foreach pair [$iterm getGeometries] {
        lassign $pair shape_layer rect
        if {[$shape_layer getName] ne $layer} continue
        if {$x - $half_x < [$rect xMax] && $x + $half_x > [$rect xMin] && $y - $half_y < [$rect yMax] &&
            $y + $half_y > [$rect yMin]} {
          return [list $via $x $y]
        }
      }
    }
  }
  error "revd: no VIA12 or VIA23 of [$net getName] reaches $label"
}

set nand_out [[$nand findITerm Y] getNet]
set and_out [[$and findITerm Y] getNet]
set tie [[$nand findITerm A] getNet]
foreach net [list $nand_out $and_out] {
  if {$net eq "NULL" || ![$net isSpecial]} { error "revd: a used spare's output has no stub net" }
}
set touched [dict create]
foreach net [list $valid_net $kind0_net $kind1_net $tie $nand_out $and_out] { dict set touched [$net getName] $net }
set start_vias {}
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    dict set start_vias "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [pin_via $iterm]
  }
}

# REWIRING
# The used spares leave their tie net, and the nets and gates lose their dont_touch only while
# they are connected. The two spare outputs' stub nets carry the new signals and keep their names,
# so that the routing comparison finds them.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set nets [list $net]
  if {$old ne "NULL"} { lappend nets $old }
  set held_nets [lmap candidate $nets { if {[$candidate isDoNotTouch]} { set candidate } else continue }]
  foreach candidate $held_nets { $candidate setDoNotTouch 0 }
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  foreach candidate $held_nets { $candidate setDoNotTouch 1 }
}

estimate_parasitics -placement
slack_figures before
foreach net [list $nand_out $and_out] { $net setDoNotTouch 0 }
foreach {inst pin net} [list $nand A $kind1_net $nand B $kind0_net $and A $valid_net $and B $nand_out \
                         $valid_register D $and_out] {
  rewire $inst $pin $net
}
set touched [dict create]
foreach net [list $valid_net $kind0_net $kind1_net $tie $nand_out $and_out] { dict set touched [$net getName] $net }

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
# Each net whose pins changed loses its wires and stubs, the clock nets none. Every pin on them
# keeps its start via, listed for the detailed route.
set pin_vias {}
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL"} { error "revd: [$net getName] is no signal net" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  if {[$net isSpecial]} { $net clearSpecial }
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $start_vias $key]} { error "revd: $key was on none of the changed nets in the start" }
    lappend pin_vias [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[dict get $start_vias $key]]
  }
}
puts "revd: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"
puts "revd: [llength $pin_vias] pins keep their start via"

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
set channel [open $layout_dir/6_1_pin_vias.txt w]
foreach entry $pin_vias { puts $channel [join $entry " "] }
close $channel
set channel [open $layout_dir/6_1_spares_used.txt w]
foreach inst [list $nand $and] {
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $channel
