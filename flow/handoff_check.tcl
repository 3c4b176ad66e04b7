set check $::env(HANDOFF_CHECK)
set top demap

proc fail {message} {
  error "handoff_check: $message"
}

# {port {edge layer x y}} for every line of the pin order.
proc read_pin_order {path} {
  set channel [open $path]
  gets $channel
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} { fail "unread line in $path: $line" }
    lassign $line edge layer x y name
    dict set pins $name [list $edge $layer $x $y]
  }
  close $channel
  if {![dict size $pins]} { fail "$path lists no port" }
  return $pins
}

# Runs a script with its messages in a log of their own; a warning or an error there fails the check.
proc without_warnings {log script} {
  log_begin $log
  set status [catch { uplevel 1 $script } result]
  log_end
  if {$status} { fail $result }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp -line {^(Warning|Error).*$} $text line]} { fail "$line (see $log)" }
}

# Fails unless each value is below the one before it: figures of one arc or check, corners listed
# from slow to fast.
proc check_faster {what corners values} {
  if {$values ne [lsort -real -decreasing -unique $values]} {
    fail "$what is not shorter at each faster corner:\
      [join [lmap corner $corners value $values { format "%s %.1f" $corner $value }] {, }] ps"
  }
}

set pins [read_pin_order $::env(HANDOFF_PIN_ORDER)]
set work $::env(HANDOFF_WORK)

switch $check {
  abstract {
    # ABSTRACT IN OPENROAD
    source flow/settings.tcl
    read_lef [lindex $lef_files 0]
    read_lef $::env(HANDOFF_LEF)
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { fail "the abstract has no macro $top" }
    if {[$master getType] ne "BLOCK"} { fail "$top is of class [$master getType], not BLOCK" }
    set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]

    # Each signal pin on the edge, layer and centre of the pin order; the supplies on M9.
    set found {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes {}
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
        if {"M9" ni $layers} { fail "supply $name has no shape on M9" }
        lappend supplies "$name ([string tolower [$mterm getSigType]])"
        continue
      }
      if {![dict exists $pins $name]} { fail "$name is not in the pin order" }
      if {[llength $boxes] != 1} { fail "$name has [llength $boxes] shapes" }
      set box [lindex $boxes 0]
      set edges {}
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box xMax] == $width} { lappend edges east }
      if {[$box yMax] == $height} { lappend edges north }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      set actual [list $edges [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y]]
      lassign [dict get $pins $name] edge layer expected_x expected_y
      if {$actual ne [list $edge $layer $expected_x $expected_y]} {
        fail "$name is at $actual in the abstract, at [dict get $pins $name] in the pin order"
      }
      dict incr found $edge
    }
    set count [tcl::mathop::+ {*}[dict values $found]]
    if {$count != [dict size $pins]} { fail "the abstract has $count of the [dict size $pins] ports" }
    if {[llength $supplies] != 2} { fail "supplies: $supplies" }

    # Shapes past the outline are reported, not judged: the supply straps end a little outside it.
    set reach 0
    foreach box [concat [$master getObstructions] \
                   {*}[lmap mterm [$master getMTerms] { concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }] }]] {
      set reach [expr {max($reach, -[$box xMin], -[$box yMin], [$box xMax] - $width, [$box yMax] - $height)}]
    }
    puts [format "handoff_check: abstract %s, %.3f x %.3f um, %d pins on their edges (%s), supplies %s" \
      $top [expr {double($width) / $unit}] [expr {double($height) / $unit}] $count \
      [join [lmap edge [lsort [dict keys $found]] { format "%s %d" $edge [dict get $found $edge] }] ", "] \
      [join $supplies ", "]]
    puts [format "handoff_check: abstract shapes reach %.3f um past the outline" [expr {double($reach) / $unit}]]
  }

  liberty {
    # VIEWS IN OPENSTA
    set corners $::env(HANDOFF_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      without_warnings $work/read_$corner.log {
        read_liberty -corner $corner $::env(HANDOFF_DIR)/${top}_$corner.lib
      }
      set cell [get_lib_cells ${top}_$corner/$top]
      set ports {}
      foreach port [get_lib_pins -of_objects $cell] {
        if {![$port is_bus] && ![$port is_pwr_gnd]} { lappend ports [get_name $port] }
      }
      set missing {}
      foreach name [dict keys $pins] { if {$name ni $ports} { lappend missing $name } }
      set extra {}
      foreach name $ports { if {![dict exists $pins $name]} { lappend extra $name } }
      if {$missing ne {} || $extra ne {}} {
        fail "${top}_$corner: missing [llength $missing] ports ([lrange $missing 0 7]), extra [llength $extra] ([lrange $extra 0 7])"
      }
      puts "handoff_check: liberty ${top}_$corner has all [llength $ports] ports"
    }

    # The views are timed in a wrapper that leaves every port of the block at a port of its own.
    set widths {}
    set directions {}
    foreach port [get_lib_pins -of_objects [get_lib_cells ${top}_[lindex $corners 0]/$top]] {
      if {[$port is_bus] || [$port is_pwr_gnd]} continue
      set name [get_name $port]
      set bit -1
      regexp {^(\w+)\[(\d+)\]$} $name -> name bit
      if {![dict exists $widths $name] || $bit > [dict get $widths $name]} { dict set widths $name $bit }
      dict set directions $name [get_property $port direction]
    }
    set wrapper $work/${top}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name msb} $widths {
      set range [expr {$msb < 0 ? "" : "\[$msb:0\] "}]
      puts $channel "  [dict get $directions $name] $range$name;"
    }
    puts $channel "  $top u_block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${top}_wrapper

    # CLOCK TO LLR OUTPUTS
    # The clocks are propagated, as at the top: with an ideal clock the timer takes the block's
    # own insertion delay off each arc. Each output carries 10 fF, as in the block's constraints.
    create_clock -name dec_clk -period 1000.0 [get_ports dec_clk]
    create_clock -name demap_clk -period 888.88 [get_ports demap_clk]
    set_propagated_clock [all_clocks]
    set llr_outputs [get_ports {llr_valid llr_first llr_last llr_data[*]}]
    set_load 10.0 $llr_outputs
    set_output_delay 0.0 -clock dec_clk $llr_outputs
    set arrivals {}
    foreach port $llr_outputs {
      set name [get_name $port]
      foreach corner $corners {
        set ends [find_timing_paths -to $port -scenes $corner -path_delay max -group_path_count 1]
        if {[llength $ends] != 1} { fail "$name has no clock-to-output arc at $corner" }
        dict set arrivals $name $corner [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      }
      check_faster "$name clock to output" $corners [lmap corner $corners { dict get $arrivals $name $corner }]
    }
    foreach corner $corners {
      set values [lmap name [dict keys $arrivals] { dict get $arrivals $name $corner }]
      puts [format "handoff_check: %d llr outputs, clock to output at %s %.1f to %.1f ps" \
        [llength $values] $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # MINIMUM PERIOD
    # A view written beside another corner's libraries takes that corner's minimum period.
    set periods {}
    foreach corner $corners {
      with_output_to_variable text [list report_check_types -scenes $corner -min_period -verbose -max_count 100]
      set pin {}
      foreach line [split $text \n] {
        regexp {^Pin: u_block/(\S+)$} $line -> pin
        if {[regexp {^\s*-([\d.]+)\s+min period$} $line -> value]} { dict set periods $pin $corner $value }
      }
    }
    foreach clock {demap_clk dec_clk} {
      if {![dict exists $periods $clock] || [dict size [dict get $periods $clock]] != [llength $corners]} {
        fail "$clock has no minimum period at every corner"
      }
      set values [lmap corner $corners { dict get $periods $clock $corner }]
      check_faster "$clock minimum period" $corners $values
      puts "handoff_check: $clock minimum period [join [lmap corner $corners value $values { format "%s %.1f" $corner $value }] {, }] ps"
    }
  }

  netlist {
    # PARASITICS AND CONSTRAINTS ON THE FINAL NETLIST
    foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $top
    without_warnings $work/read_spef.log {
      read_spef $::env(HANDOFF_SPEF)
    }

    # A driver without a load has nothing to annotate: an unused cell output with no net, or one
    # on a net with neither load nor wire (the banks' unused read bits). Every loaded net must be
    # annotated.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set unconnected 0
    set unloaded 0
    set reported 0
    foreach line [split $report \n] {
      if {[regexp {^Found (\d+) } $line -> count]} {
        incr reported $count
      } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { fail "unread pin in the annotation report: $name" }
        set net [$pin net]
        if {$net eq "NULL"} {
          incr unconnected
          continue
        }
        set others [llength [get_ports -quiet -of_objects $net]]
        foreach other [get_pins -quiet -of_objects $net] { if {$other ne $pin} { incr others } }
        if {$others} { fail "net [get_full_name $net] of $name reaches $others pins and has no parasitics" }
        incr unloaded
      } elseif {[string trim $line] ne ""} {
        fail "unread line in the annotation report: $line"
      }
    }
    if {$reported != $unconnected + $unloaded} {
      fail "$reported unannotated drivers reported, [expr {$unconnected + $unloaded}] listed"
    }
    puts "handoff_check: parasitics annotate every loaded net of [llength [get_nets -hierarchical *]];\
      unannotated drivers: $unconnected without a net, $unloaded on a net without a load"

    without_warnings $work/read_sdc.log {
      read_sdc $::env(HANDOFF_SDC)
    }
    puts [format "handoff_check: %s reads without warnings; worst setup slack %.1f ps, hold %.1f ps at SS" \
      [file tail $::env(HANDOFF_SDC)] [worst_slack -max] [worst_slack -min]]
  }

  default {
    fail "no check $check"
  }
}
