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
    foreach lef $lef_files { read_lef $lef }
    read_db $database

    # The kit's rules hold one process model, so one extraction serves every corner.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out

    # The writer puts its own name and build in the header's program and version fields. They are
    # replaced by the script's name, and the note goes on a comment line ahead of the header.
    set text [read_text $out]
    foreach {field value} {PROGRAM flow/handoff.tcl VERSION ""} {
      if {![regsub -line "^\\*$field .*\$" $text "*$field \"$value\"" text]} {
        error "handoff: $out has no *$field line"
      }
    }
    write_text $out "// $note\n$text"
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
    write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top $out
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
