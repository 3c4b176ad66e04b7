source flow/settings.tcl

set database $layout_dir/[setting_from_env CLOCK_LOOPS_ODB 6_2_route.odb]

proc fail {message} {
  puts "FAIL clock_loops: $message"
  exit 1
}

if {![file exists $database]} { fail "no database $database" }

# DATABASE
read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

# LOOPS
source flow/clock_net_loops.tcl
if {[catch {clock_net_loops} loops]} { fail $loops }
foreach loop $loops {
  lassign $loop net clocks layer x y
  puts "clock_loops: loop on $net ([join $clocks {, }]) at $layer ($x, $y)"
}
set clock_loops [llength $loops]
puts "clock_loops: [file tail $database] of $layout_dir, $::clock_net_count clock nets, $::wiring_loop_count loops, $clock_loops of them on clock nets"

if {$clock_loops} { fail "$clock_loops loops on clock nets" }
puts "PASS clock_loops: no loop on a clock net"
