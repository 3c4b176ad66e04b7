source flow/settings.tcl

set view $::env(HANDOFF_VIEW)
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set note $::env(HANDOFF_NOTE)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Rising-edge arrivals at a pin, {CLOCK {rise {EARLY LATE} fall {EARLY LATE}}}, an edge left out where
# the pin has none.
proc rise_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
    foreach edge {rise fall} {
      set early [set ${edge}_early]
      set late [set ${edge}_late]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        dict set found $clock $edge [list $early $late]
      }
    }
  }
  return $found
}

# {CLOCK {{PIN EARLY LATE} ...}}: the rising-edge arrivals at each register clock pin.
proc register_arrivals {} {
  set found {}
  foreach clock [lmap found_clock [all_clocks] { get_name $found_clock }] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set arrivals [rise_arrivals $pin]
      if {[dict exists $arrivals $clock rise]} {
        dict lappend found $clock [list [get_full_name $pin] {*}[dict get $arrivals $clock rise]]
      }
    }
  }
  return $found
}

# {PORT,early|late,rise|fall ARRIVAL} for every output port, and {CLOCK,early|late,rise ARRIVAL} for the
# earliest and latest register clock pin of each clock.
proc model_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {clock edges} [rise_arrivals $port] {
      dict for {edge times} $edges {
        lassign $times early late
        dict set found $name,early,$edge $early
        dict set found $name,late,$edge $late
      }
    }
  }
  set registers [register_arrivals]
  foreach clock [lmap found_clock [all_clocks] { get_name $found_clock }] {
    if {![dict exists $registers $clock]} { error "handoff: no register is clocked by $clock" }
  }
  dict for {clock pins} $registers {
    dict set found $clock,early,rise [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
    dict set found $clock,late,rise [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
  }
  return $found
}

proc scale_numbers {text factor} {
  set result ""
  set start 0
  foreach span [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $text] {
    lassign $span first last
    append result [string range $text $start [expr {$first - 1}]]
    append result [format %.2f [expr {[string range $text $first $last] * $factor}]]
    set start [expr {$last + 1}]
  }
  return $result[string range $text $start end]
}

# The delay tables of one timing group of PIN, each scaled by its factor: clock-to-output groups
# with an sdf_cond hold the early times, and the clock's insertion the early (min) and late (max)
# paths. Other groups are kept as they are.
proc scale_timing_group {pin lines factors} {
  set type [lindex [regexp -inline -line {^\s*timing_type : (\S+);} [join $lines \n]] 1]
  set conditioned [regexp -line {^\s*sdf_cond : } [join $lines \n]]
  switch $type {
    rising_edge { set kind [expr {$conditioned ? "early" : "late"}] }
    min_clock_tree_path { set kind early }
    max_clock_tree_path { set kind late }
    default { return $lines }
  }
  set scaled {}
  set edge ""
  foreach line $lines {
    if {[regexp {^        cell_(rise|fall)\(} $line -> edge]} {
      set key $pin,$kind,[expr {$type eq "rising_edge" ? $edge : "rise"}]
      if {![dict exists $factors $key]} { error "handoff: no derate measured for $key" }
      set factor [dict get $factors $key]
      dict incr ::scaled_tables $kind
    } elseif {$line eq "        \}"} {
      set edge ""
    } elseif {$edge ne "" && [regexp {^ (values\(|")} $line]} {
      set line [scale_numbers $line $factor]
    }
    lappend scaled $line
  }
  return $scaled
}

proc scale_model {path factors} {
  set ::scaled_tables {}
  set lines {}
  set pin ""
  set group {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> name]} { set pin $name }
    if {$line eq "      timing() \{"} {
      set group [list $line]
    } elseif {$group ne {}} {
      lappend group $line
      if {$line eq "      \}"} {
        lappend lines {*}[scale_timing_group $pin $group $factors]
        set group {}
      }
    } else {
      lappend lines $line
    }
  }
  write_text $path [join $lines \n]
  return $::scaled_tables
}

# The writer's first line names the tool and its build. It is replaced by the note, which names the
# make target, the script and the database, in the view's own comment syntax.
proc replace_first_line {path opener closer} {
  set text [read_text $path]
  set end [string first \n $text]
  if {$end < 0 || [string first $opener $text] != 0} {
    error "handoff: $path does not begin with a $opener comment"
  }
  write_text $path "$opener $::note$closer[string range $text $end end]"
}

switch $view {
  abstract {
    foreach lef $lef_files { read_lef $lef }
    read_db $database

    # Every layer that the block uses, M9 included, is blocked over the whole outline, so that
    # nothing of the top crosses the block.
    write_abstract_lef -bloat_occupied_layers $out
    replace_first_line $out "#" ""
  }

  parasitics {
    # OpenROAD's own extractor on the routed DEF, with the kit's rules and via resistances, is what
    # the sign-off runs. The layout tool's extraction gave 0.85 to 1.42 times its capacitance on
    # nets above 1 fF. The kit has one process model, so this one file serves every corner and every
    # view that is timed here.
    foreach lef $lef_files { read_lef $lef }
    read_def $::env(HANDOFF_DEF)
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read_text $platform_dir/setRC.tcl]]
    if {$vias eq {}} { error "handoff: $platform_dir/setRC.tcl gives no via resistance" }
    foreach {line layer kilohms} $vias {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out

    # The writer puts the time of the run in the header's date field and its own name and build in
    # the vendor, program and version fields. They are emptied, so that two builds give the same
    # bytes, the program field names this script, and the note goes on a comment line ahead of the
    # header.
    set text [read_text $out]
    foreach {field value} {DATE "" VENDOR "" PROGRAM flow/handoff.tcl VERSION ""} {
      if {![regsub -line "^\\*$field .*\$" $text "*$field \"$value\"" text]} {
        error "handoff: $out has no *$field line"
      }
    }
    write_text $out "// $note\n$text"
    puts "handoff: parasitics with [expr {[llength $vias] / 3}] via resistances from setRC.tcl"
  }

  liberty {
    # One corner in the session. With a second corner loaded, the written view takes some of its
    # figures from the first corner whatever the corner asked for.
    set corner [string toupper $::env(HANDOFF_CORNER)]
    foreach lef $lef_files { read_lef $lef }
    foreach lib $slow_lib_files { read_liberty [string map [list _SS_ _${corner}_] $lib] }
    read_db $database
    read_spef $::env(HANDOFF_SPEF)

    # The constraints come without their driving cells, since the model would count the clock
    # port's driver into every arc.
    set ::clock_tree_built 1
    read_constraints

    # Inputs of one gate that carry one signal are timed one at a time, as the sign-off times them
    # (the hook file says why).
    time_inputs_alone

    # The derated clock arrival at every register, in the view's time unit, beside the view. The
    # integrator's check takes from it the early and late arrival of the register that the
    # sign-off counts the port budgets from.
    set lines [list "clock\tpin\tearly\tlate"]
    dict for {clock registers} [register_arrivals] {
      foreach register $registers { lappend lines [join [list $clock {*}$register] \t] }
    }
    write_text $::env(HANDOFF_ARRIVALS) [join $lines \n]\n

    # The end point of each input's worst setup and hold path, beside the view. The sign-off reports
    # only the worst start point of each end point, so the check compares an input whose worst end
    # point is reported from another start point with nothing.
    set lines [list "port\tside\tend"]
    foreach port [all_inputs] {
      foreach side {max min} {
        set path [find_timing_paths -from $port -path_delay $side]
        if {$path eq ""} continue
        lappend lines [join [list [get_full_name $port] $side [get_full_name [get_property $path endpoint]]] \t]
      }
    }
    write_text $::env(HANDOFF_PORT_ENDS) [join $lines \n]\n

    set derated [model_arrivals]
    write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top $out

    # The writer derates the input checks, but writes the clock-to-output arcs and the clock's
    # insertion as if there were no derate. Those tables are scaled here by the ratio of each
    # port's derated to its plain arrival, early and late, so that they carry the sign-off's derates.
    # Every cell and net on these paths has the same derate, so one ratio holds over a whole table.
    unset_timing_derate
    set plain [model_arrivals]
    set factors {}
    dict for {key time} $derated {
      if {![dict exists $plain $key] || [dict get $plain $key] <= 0.0} { error "handoff: no plain arrival for $key" }
      dict set factors $key [expr {$time / [dict get $plain $key]}]
    }
    set counts [scale_model $out $factors]
    set tables [expr {2 * ([llength [all_outputs]] + [llength [all_clocks]])}]
    foreach kind {early late} {
      if {![dict exists $counts $kind] || [dict get $counts $kind] != $tables} {
        error "handoff: [dict get [dict merge [list $kind 0] $counts] $kind] $kind tables scaled, not $tables"
      }
      set ratios [lmap {key factor} $factors { if {[lindex [split $key ,] 1] ne $kind} continue; set factor }]
      puts [format "handoff: %s %s tables scaled by %.4f to %.4f" [dict get $counts $kind] $kind \
        [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
    }
    replace_first_line $out "/*" " */"
  }

  constraints {
    # Both sign-off corners are loaded, so that each port budget counts from a register near the
    # mean clock arrival at both.
    # The fast RVT library lacks a few arcs of the slow one (STA-1122): that warning comes at the
    # first timing update, here, and not while the constraints are read.
    read_corner_libraries
    read_db $database
    worst_slack -max
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_constraints
    write_sdc -digits 4 $out
    replace_first_line $out "#" ""

    # The writer names the slow library of each driving cell. It is dropped so that the file
    # reads at any corner.
    set text [read_text $out]
    set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    write_text $out $text
    puts "handoff: $count driving cells without a library"
  }

  default {
    error "handoff: no view $view"
  }
}
