source flow/settings.tcl
set_thread_count [setting_from_env CHECK_THREADS 4]

set database [setting_from_env CLOCK_TREE_DB $layout_dir/6_final.odb]
set corner [string toupper [setting_from_env CLOCK_TREE_CORNER SS]]
set spef [setting_from_env CLOCK_TREE_SPEF ""]
set out_dir [setting_from_env CLOCK_TREE_OUT build/own_checks/clock_tree]
set skew_limit 80.0                 ;# ps, each domain
set clocks {demap_clk dec_clk}

proc fail {message} {
  puts "FAIL clock_tree $::corner: $message"
  exit 1
}

# LIBRARIES
# One corner a session, so that no figure mixes the slow and the fast views. The macros have a
# typical view only, which serves both corners.
switch $corner {
  SS { set corner_libs $slow_lib_files }
  FF { set corner_libs $fast_lib_files }
  default { fail "corner must be SS or FF" }
}
if {![file exists $database]} { fail "no database $database" }
foreach lib $corner_libs {
  if {![file exists $lib]} { fail "no library $lib" }
}
foreach lef $lef_files { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

# CLOCK TREE PRESENT
# Without a tree the clock port, or a lone buffer behind it, drives registers and clock gates.
proc repeater {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[string match {BUF*} [$master getName]] || [string match {*INV*} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no port $clock" }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1 && [repeater [lindex [$net getITerms] 0]]} {
    set net [output_net [[lindex [$net getITerms] 0] getInst]]
    if {$net eq "NULL"} { fail "a buffer on $clock drives nothing" }
  }
  set direct [llength [lmap iterm [$net getITerms] { if {[repeater $iterm]} continue; set iterm }]]
  if {$direct > 0} { fail "no clock tree on $clock: net [$net getName] drives $direct clock pins of registers, gates or macros" }
}

# PARASITICS
set ::clock_tree_built 1
read_sdc $func_sdc
set wired 0
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unwired } else { incr wired }
}
if {$wired && $unwired} { fail "$unwired of [expr {$wired + $unwired}] nets have no wires" }
file mkdir $out_dir
if {$spef ne ""} {
  if {![file exists $spef]} { fail "no parasitics file $spef" }
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$wired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set extracted $out_dir/[file rootname [file tail $database]]_$corner.spef
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the database is not routed"
}
puts "clock_tree $corner: $database, parasitics $parasitics"

# INSERTION AND SKEW
# Late rising arrival at every register clock pin, with the constraints' derates; macro clock
# pins are shown beside the registers but not counted in the skew.
proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted { set total [expr {$total + $value}] }
  list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]
}

set macro_arrivals {}
foreach pin [get_pins -filter "is_clock" */*] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend macro_arrivals [get_name $clock] [get_property $pin arrival_max_rise]
  }
}

set failed 0
foreach clock $clocks {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no arrival at [get_full_name $pin]" }
    lappend registers [list $arrival [get_full_name $pin]]
  }
  set macros [expr {[dict exists $macro_arrivals $clock] ? [dict get $macro_arrivals $clock] : {}}]
  if {[llength $registers] == 0} { fail "no register is clocked by $clock" }
  lassign [summary [lmap item $registers { lindex $item 0 }]] least mean most
  set skew [expr {$most - $least}]
  set line [format "clock_tree %s: %s, %d register clock pins, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
    $corner $clock [llength $registers] $least $mean $most $skew]
  if {[llength $macros]} {
    lassign [summary $macros] macro_least macro_mean macro_most
    append line [format ", %d macro clock pins %.1f to %.1f ps" [llength $macros] $macro_least $macro_most]
  }
  puts $line
  set spares [lmap item $registers { if {[string match spare_* [lindex $item 1]]} { lindex $item 0 } else continue }]
  if {[llength $spares]} {
    lassign [summary $spares] spare_least spare_mean spare_most
    puts [format "clock_tree %s: %s, %d spare flops among the registers, insertion %.1f to %.1f ps" \
      $corner $clock [llength $spares] $spare_least $spare_most]
  }
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $clock $corner $skew]
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f/%.1f/%.1f" $clock $corner $least $mean $most]
  if {$skew > $skew_limit} {
    set ordered [lsort -real -index 0 $registers]
    puts [format "clock_tree %s: %s earliest at %s, %.1f ps, latest at %s, %.1f ps" $corner $clock \
      [lindex $ordered 0 1] [lindex $ordered 0 0] [lindex $ordered end 1] [lindex $ordered end 0]]
    incr failed
  }
}

if {$failed} { fail "skew above $skew_limit ps in $failed of [llength $clocks] domains" }
puts "PASS clock_tree $corner: skew within $skew_limit ps in every domain"
