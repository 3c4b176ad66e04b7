source flow/settings.tcl

read_corner_stage 4_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well apart from the
# registers, and their 50 ps of hold at every input would then cost thousands of buffers. Their
# clock pins leave the clock nets while the tree is built and join the register tree after it.
# Where a macro clock pin is on the output of a clock gate of its own (settings: macro_clock_gates),
# the gate's clock pin is set aside in its place, and the macro stays on the gate's output.
proc macro_clock_gate {pin} {
  foreach iterm [[$pin getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { return {} }
    if {![info exists ::macro_clock_gates] || !$::macro_clock_gates} {
      error "cts: [$pin getName] is behind the clock gate [$inst getName], and the settings give no macro_clock_gates"
    }
    return $inst
  }
  return {}
}

set macro_clocks {}
set macro_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set gate [macro_clock_gate $iterm]
    if {$gate eq {}} {
      lappend macro_clocks [list $iterm [$iterm getNet] {}]
      $iterm disconnect
    } else {
      set gate_clock [$gate findITerm CLK]
      lappend macro_clocks [list $gate_clock [$gate_clock getNet] $iterm]
      $gate_clock disconnect
      incr macro_gates
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins set aside, $macro_gates of them behind their own gates"

# TREE
estimate_parasitics -placement
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer {*}[tree_skew_options $clock_max_skew]
report_cts

# SINKS ON THE ROOT NET
# The tree builder may hang clock gates or registers on the net behind the tree's root buffer,
# beside the tree's first branches, as it hung the output stage's three clock gates on dec_clk's in
# one compact layout; the clock tree check takes that for a clock without a tree. Such sinks get a
# tree buffer of their own on that net, at their centre.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match *INV* $master]}
}
foreach port {demap_clk dec_clk} {
  set net [[$block findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1 && [is_repeater [[lindex [$net getITerms] 0] getInst]]} {
    set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
  }
  set sinks [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_repeater [$iterm getInst]]} continue
    set iterm
  }]
  if {$sinks eq {}} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $sinks]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [lmap iterm $sinks { $iterm getName }]] \
    -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
    -buffer_name root_clkbuf -net_name root_clknet
  puts "cts: $count sinks on the root net of $port moved behind a tree buffer of their own"
}

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a tree buffer of its own at the pin, so that its load stays off the
# shared tree. The buffer hangs on the net one level above the nearest leaf buffer that clocks
# registers, with no clock gate in between, and so clocks the macro about one stage ahead of the
# registers. That eases the 50 ps of hold at every macro input and gives the read data more of
# the cycle.
proc tree_buffers {root} {
  set found {}
  set nets [list $root]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $::clock_buffer} continue
        lappend found $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
  return $found
}

proc clocks_registers {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return {}
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A macro's own clock gate takes that buffer's place: its clock pin hangs where the buffer would,
# and the gate stands at the macro's clock pin, which stays on the gate's output.
set leaves_of {}
foreach entry $macro_clocks {
  lassign $entry iterm root macro_pin
  set target [expr {$macro_pin eq {} ? $iterm : $macro_pin}]
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [lmap buffer [tree_buffers $root] {
      if {[clocks_registers $buffer]} { set buffer } else continue }]
  }
  set leaf [lindex [lsort -real -index 0 [lmap buffer [dict get $leaves_of $root] {
    list [distance $buffer $target] $buffer }]] 0 1]
  # A gate may hang further up (settings: macro_gate_levels, one by default), as far as the tree's
  # buffers go.
  set levels [expr {$macro_pin ne {} && [info exists macro_gate_levels] ? $macro_gate_levels : 1}]
  set feed [[$leaf findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set parent [driver_of $feed]
    if {$parent eq {} || [[$parent getMaster] getName] ne $clock_buffer} break
    set feed [[$parent findITerm A] getNet]
  }
  $iterm connect $feed
  lassign [centre $target] pin_x pin_y
  if {$macro_pin eq {}} {
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$iterm getName]] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name macro_clkbuf -net_name macro_clknet
  } else {
    set gate [$iterm getInst]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
  }
}

# TIMING BEHIND THE TREE
read_constraints_after_tree
estimate_parasitics -placement
report_clock_tree "cts before repair"
report_clock_slacks "cts before repair"

# REPAIR
# Setup is repaired at SS, then hold at FF and SS. Both passes add hold buffers, which the repair
# names hold*. Hold repair pads only the ends under the margin: by default it also pads ends that
# meet it narrowly, which here cost 240 more buffers and 20 ps of setup.
proc hold_buffer_count {} {
  llength [lsearch -all [lmap inst [$::block getInsts] { $inst getName }] hold*]
}
set placed_hold_buffers [hold_buffer_count]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set hold_buffers [expr {[hold_buffer_count] - $placed_hold_buffers}]
detailed_placement
check_placement
check_supplies

# RESULTS
estimate_parasitics -placement
puts "cts: $hold_buffers hold buffers"
report_clock_tree cts
report_clock_slacks cts
report_design_area
write_db $layout_dir/5_cts.odb
