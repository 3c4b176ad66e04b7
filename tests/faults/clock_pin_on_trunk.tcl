source flow/settings.tcl
set_thread_count [setting_from_env LAYOUT_THREADS 1]
set database [setting_from_env FAULT_DB $layout_dir/5_cts.odb]
set levels 3

read_db $database
set block [ord::get_db_block]

# TRUNK NET
# The register's clock pin leaves its leaf net for the net that drives the clock buffers three
# levels up, so it is clocked about three buffer delays early.
set flop [$block findInst {u_ingress.abandon_e1$_SDFF_PP0_}]
if {$flop eq "NULL"} { error "clock_pin_on_trunk: no register u_ingress.abandon_e1" }
set pin [$flop findITerm CLK]
set net [$pin getNet]
set leaf [$net getName]
for {set level 0} {$level < $levels} {incr level} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "clock_pin_on_trunk: [$net getName] has no driver" }
  set input [lindex [lmap iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
  }] 0]
  set net [$input getNet]
}
$pin disconnect
$pin connect $net
puts "clock_pin_on_trunk: [$flop getName]/CLK moved from $leaf to [$net getName]"
write_db $database
