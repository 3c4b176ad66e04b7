# Loops of wire on clock nets, as net, clocks, layer, x and y, from the wiring check of the layout
# hooks on the design in the session, whose constraints must be read. A net is on a clock network
# when its driver, a cell output or an input port, carries a clock: tree buffers, clock gates and
# the clock ports, whatever their names. A check that cannot run or finds no clock net stops the
# caller.
proc clock_net_loops {} {
  if {[info procs wiring_loops] eq ""} { error "no wiring check: the layout hooks give no wiring_loops" }
  set block [ord::get_db_block]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [sta::db_to_sta_pin $iterm] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend drivers [get_ports [$bterm getName]] }
    }
    set clocks {}
    foreach driver $drivers {
      foreach clock [get_property $driver clocks] { lappend clocks [get_name $clock] }
    }
    if {$clocks ne {}} { dict set clock_nets [$net getName] [lsort -unique $clocks] }
  }
  if {[dict size $clock_nets] == 0} { error "no net on a clock network" }
  set ::clock_net_count [dict size $clock_nets]

  set found {}
  set ::wiring_loop_count 0
  foreach loop [wiring_loops] {
    lassign $loop net layer x y
    incr ::wiring_loop_count
    if {[dict exists $clock_nets $net]} { lappend found [list $net [dict get $clock_nets $net] $layer $x $y] }
  }
  return $found
}
