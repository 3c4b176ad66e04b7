source flow/settings.tcl

read_corner_stage 4_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well apart from the
# registers, and their 50 ps of hold at every input would then cost thousands of buffers. Their
# clock pins leave the clock nets while the tree is built and join the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins set aside"

# TREE
estimate_parasitics -placement
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew
report_cts

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a tree buffer of its own, so that its load stays off the shared tree,
# fed from a net of its clock's tree that no clock gate lies behind. The feed is first the input
# net of the nearest tree buffer, then the one nearby whose arrival brings the pin closest to
# macro_clock_lead ahead of the registers' mean at SS. Early macro clocks ease the 50 ps of hold
# at every macro input and give the read data more of the cycle.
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

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set trees {}
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {![dict exists $trees $root]} { dict set trees $root [tree_buffers $root] }
  set nearest [lindex [lsort -real -index 0 [lmap buffer [dict get $trees $root] {
    list [distance $buffer $iterm] $buffer }]] 0 1]
  $iterm connect [[$nearest findITerm A] getNet]
  set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$iterm getName]] \
    -buffer_name macro_clkbuf -net_name macro_clknet]
  lappend macro_buffers [list $iterm [$block findInst [get_full_name $buffer]] $nearest $root]
}

read_constraints_after_tree
estimate_parasitics -placement

foreach entry $macro_buffers {
  lassign $entry iterm buffer feed root
  set clock [[lindex [$root getBTerms] 0] getName]
  set target [expr {[mean_clock_arrival $clock $setup_corner] - $macro_clock_lead}]
  set buffer_delay [expr {[clock_arrival [get_pins [$iterm getName]] $setup_corner] -
                          [clock_arrival [get_pins [$feed getName]/A] $setup_corner]}]
  set best {}
  set best_miss 1e30
  foreach candidate [dict get $trees $root] {
    if {[distance $candidate $buffer] > [expr {$macro_feed_reach * $dbu}]} continue
    set arrival [clock_arrival [get_pins [$candidate getName]/A] $setup_corner]
    set miss [expr {abs($arrival + $buffer_delay - $target)}]
    if {$miss < $best_miss} {
      set best $candidate
      set best_miss $miss
    }
  }
  if {$best eq {} || $best eq $feed} continue
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$best findITerm A] getNet]
}

# TIMING BEHIND THE TREE
estimate_parasitics -placement
report_clock_tree cts_tree
report_clock_slacks cts_tree

# REPAIR
# Setup is repaired at SS, then hold at FF and SS; hold buffers are counted by instance.
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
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
