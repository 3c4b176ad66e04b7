source flow/settings.tcl

read_stage 3_1_place_global.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# NETLIST WALKS
proc net_driver {net} {
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return {}
}

# The one input of a buffer or an inverter, else nothing.
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  if {[llength $inputs] == 1 && $outputs == 1} { return [lindex $inputs 0] }
  return {}
}

# The clock port behind a flop, through clock gates, buffers and inverters.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [$driver getName] }
    if {$kind ne "pin"} { return {} }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input $inst]
    if {$input eq {}} { return {} }
    set net [$input getNet]
  }
}

# DOMAINS
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  if {![dict exists $scan_chains_by_clock $root]} { error "scan_stitch: [$inst getName] is clocked by '$root'" }
  dict set domain [$inst getName] $root
}

# SYNCHRONIZERS
# A first stage is a flop whose D cone reaches an asynchronous input or a flop of the other clock.
# It is chained right ahead of its second stage, the flop its QN feeds, so that no chain ends on it
# and its QN reaches no third flop.
set cone_sources {}
proc net_sources {net} {
  if {[dict exists $::cone_sources $net]} { return [dict get $::cone_sources $net] }
  dict set ::cone_sources $net {}
  lassign [net_driver $net] kind driver
  set found {}
  if {$kind eq "port"} {
    if {[$driver getName] in $::async_inputs} { set found async }
  } elseif {$kind eq "pin"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $::domain [$inst getName]]} {
      set found [dict get $::domain [$inst getName]]
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set found [lsort -unique [concat $found [net_sources [$iterm getNet]]]] }
      }
    }
  }
  dict set ::cone_sources $net $found
  return $found
}

proc next_flop {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::domain [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} { return [$inst getName] }
        foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend next_nets [$output getNet] } }
      }
    }
    set nets $next_nets
  }
  return {}
}

set first_stages {}
set second_stage {}
dict for {name clock} $domain {
  set flop [$block findInst $name]
  foreach source [net_sources [[$flop findITerm D] getNet]] {
    if {$source ne $clock} { dict set first_stages $name 1 }
  }
}
dict for {name _} $first_stages {
  set next [next_flop [$block findInst $name]]
  if {$next eq {} || [dict get $domain $next] ne [dict get $domain $name]} {
    error "scan_stitch: $name takes another clock's data and feeds no flop of its own clock"
  }
  dict set second_stage $name $next
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# CHAINS BY LOCATION
# Each clock's chains take strips of equal flop count from west to east. A chain runs down the
# west half of its strip and back up the east half, row by row, so both its ends are north, by its
# pins.
proc centre {name} {
  set box [[$::block findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {names descending} {
  set row_pitch [expr {round($::row_height * $::dbu)}]
  set rows {}
  foreach name $names {
    lassign [centre $name] x y
    dict lappend rows [expr {$y / $row_pitch}] [list $x $name]
  }
  set order [lsort -integer [dict keys $rows]]
  if {$descending} { set order [lreverse $order] }
  set result {}
  set eastward 1
  foreach row $order {
    set cells [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} { set cells [lreverse $cells] }
    foreach cell $cells { lappend result [lindex $cell 1] }
    set eastward [expr {!$eastward}]
  }
  return $result
}

set chains {}
dict for {clock indices} $scan_chains_by_clock {
  set placed {}
  dict for {name flop_clock} $domain {
    if {$flop_clock eq $clock && ![dict exists $first_stages $name]} {
      lappend placed [list [lindex [centre $name] 0] $name]
    }
  }
  set placed [lsort -integer -index 0 $placed]
  set count [llength $placed]
  set strips [llength $indices]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lmap item [lrange $placed $first $last] { lindex $item 1 }]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 $half-1] 1] [snake [lrange $members $half end] 0]]
    set chain {}
    foreach name $order {
      dict for {stage next} $second_stage { if {$next eq $name} { lappend chain $stage } }
      lappend chain $name
    }
    dict set chains [lindex $indices $strip] $chain
  }
}

# STITCHING
proc remove_dead_drivers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq {}} return
    set master [[$driver getMaster] getName]
    set input [single_input $driver]
    if {![string match TIE* $master] && $input eq {}} { error "scan_stitch: $master [$driver getName] ties a scan output" }
    set upstream [expr {$input eq {} ? {} : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upstream eq {}} return
    set net $upstream
  }
}

# SDFH has only QN, so each chain inverts at every flop.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set stitched 0
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set previous [port_net "scan_in\[$index\]"]
  foreach name $chain {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    incr stitched
  }

  # The RTL ties scan_out low: the port moves to the chain's last QN, and the tie and its buffers
  # go once they drive nothing.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $tied
  $scan_out connect $previous
  puts "scan_stitch: chain $index, [llength $chain] flops, [dict get $domain [lindex $chain 0]]"
}
if {$stitched != [dict size $domain]} { error "scan_stitch: $stitched of [dict size $domain] flops stitched" }

# CONSTRAINTS
# With the chains in, every endpoint is timed and every port has its delay, or the stage stops.
set setup_report $layout_dir/3_check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} { error "constraints: check_setup finds gaps, see $setup_report" }

write_db $layout_dir/3_place_global.odb
