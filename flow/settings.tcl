# PATHS
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform_dir [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7
set layout_dir [setting_from_env LAYOUT_DIR build/demap]
set netlist [setting_from_env LAYOUT_NETLIST $layout_dir/1_synth.v]
set func_sdc [setting_from_env LAYOUT_SDC constraints/demap_func.sdc]
set top demap

set_thread_count [setting_from_env LAYOUT_THREADS 8]

# TOOL HOOKS
# A check that only the layout tool has comes from its hook file; without one it is reported as
# not run.
proc wiring_faults {} {
  return "unchecked"
}
proc hold_repair_options {} { return {} }
proc tree_skew_options {max_skew} { return {} }
proc timing_extraction_options {} { return {} }
set hook_file [setting_from_env LAYOUT_HOOKS tools/layout_hooks.tcl]
if {[file exists $hook_file]} { source $hook_file }

# LIBRARIES
set vt_tags {L R SL}
set macro_masters {fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags { lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { lappend lef_files $platform_dir/lef/$macro.lef }

set slow_lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend slow_lib_files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach macro $macro_masters { lappend slow_lib_files $platform_dir/lib/NLDM/$macro.lib }

# Slow corner only: placement repair and the placed timing report are judged at SS.
proc read_libraries {} {
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::slow_lib_files { read_liberty $lib }
}

# A constraint that matches nothing only warns while the SDC is read: make it stop the stage.
proc read_constraints {} {
  set log $::layout_dir/[file rootname [file tail [info script]]]_sdc.log
  log_begin $log
  read_sdc $::func_sdc
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $text line]} { error "constraints: $line" }
}

proc read_stage {odb} {
  read_libraries
  read_db $::layout_dir/$odb
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every supply pin on its net, and each supply net's shapes joined.
proc check_supplies {args} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} { check_power_grid -net $net {*}$args }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set m4_pitch 0.048                  ;# macro pins on M4 land on tracks at this step
set start_utilization 0.48
set aspect_ratio 1.4
# The block keeps the outline of its first layout, which that netlist filled to 48.01% at 1.4:1 and
# which every later revision, view and pin order holds: the netlist of the mended pairing fills
# 47.97% of it, within the specification's half point, where the rule above would give a core one
# site narrower. A variant's settings give their own outline.
set fixed_core {152.01 108.54}
set channel_min 14.0                ;# narrower rows beside a macro get no tap
set macro_gap 0.08                  ;# abutting macros break M4's 0.072 um wide-metal spacing
set keepout_size 15.0               ;# process monitor, southeast corner
set pair_channel $channel_min       ;# alignment crossbar between the pair macros
set bank_channel $channel_min       ;# slot, mask and crossbar ends between bank columns
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# Core straps a layer: width, spacing, pitch and offset in um. The M9 straps are the block's supply
# pins. The macros' own grid keeps the core straps this far from each macro. M7 is at half the
# pitch of M6, M8 and M9, and the core straps stand 1 um from each macro: with M7 at 10.8 um and the
# straps 2 um from the macros the ground drop of the base reached 3.07% (sign-off, against 3%) at a
# logic cell at (26.8, 40.5) um once the mended pairing was laid out again. M5 keeps its pitch,
# since revision B places its LLR pins on M5 tracks clear of the M5 straps that reach the south
# edge: with M5 at half the pitch, 94 of those pins moved off their released places.
set pdn_straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.544 5.4 2.7}
  M8 {2.0 1.2 10.8 2.7}
  M9 {2.0 1.2 10.8 2.7}
}
set pdn_macro_halo 1.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set async_inputs {demap_rst_n dec_rst_n}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chains 8
set scan_chains_by_clock {demap_clk {0 1 2 3 4 5 6} dec_clk {7}}

# PLACEMENT
set place_density 0.62
set setup_margin 20.0               ;# ps kept for the clock tree and routing
set report_paths 20

# CORNERS
# From the clock tree on, the fast corner is read beside the slow one: setup is repaired at SS and
# hold at FF. The macros have a single typical view, which serves both.
set fast_lib_files [lmap lib $slow_lib_files { string map {_SS_ _FF_} $lib }]
set setup_corner slow
set hold_corner fast

proc read_corner_libraries {} {
  define_corners $::setup_corner $::hold_corner
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::slow_lib_files { read_liberty -corner $::setup_corner $lib }
  foreach lib $::fast_lib_files { read_liberty -corner $::hold_corner $lib }
}

# The fast RVT library lacks a few of the slow one's arcs (STA-1122, XOR and XNOR cells). That
# warning comes at the first timing update: it is let pass here, before the constraints are read.
proc read_corner_stage {odb} {
  read_corner_libraries
  read_db $::layout_dir/$odb
  worst_slack -max
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# CLOCK TREE
set clock_wire_layer M5             ;# 19 ohm/um against the platform's 51 for clock wires
set clock_buffer BUFx12_ASAP7_75t_L ;# root, trunk and leaves alike
set clock_max_skew 40.0             ;# ps, the tree and a reserve for routing
set macro_clock_pins {clk wclk rclk}
set hold_margin 9.0                 ;# ps, of which detailed routing took 4 at the scan inputs
set macro_hold_margin 12.0          ;# ps more at macro inputs
set clock_hold_uncertainty 8.0      ;# ps, as the constraints give both clocks

# The constraints are read again once the tree stands, so that port budgets count from its mean
# arrival. That second reading replaces the reset pins' delays of the first (STA-9738); any other
# warning stops the stage.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  set log $::layout_dir/[file rootname [file tail [info script]]]_tree_sdc.log
  log_begin $log
  read_sdc $::func_sdc
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line] && ![string match {*STA-9738*} $line]} {
      error "constraints: $line"
    }
  }
}

# STAGE FIGURES
# Worst and total setup slack at SS and worst hold slack at FF and SS, for each clock.
proc report_clock_slacks {stage} {
  foreach clock [lmap found [all_clocks] { get_name $found }] {
    set figures {}
    foreach {check corner} [list max $::setup_corner min $::hold_corner min $::setup_corner] {
      set worst 1e30
      set total 0.0
      foreach end [find_timing_paths -path_group $clock -scenes $corner -path_delay $check \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $end slack]}]
      }
      foreach end [find_timing_paths -path_group $clock -scenes $corner -path_delay $check -group_path_count 1] {
        set worst [get_property $end slack]
      }
      lappend figures $worst $total
    }
    lassign $figures setup_worst setup_total hold_worst hold_total slow_hold_worst
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps at %s; hold WNS %.1f ps, TNS %.1f ps at %s, WNS %.1f ps at %s" \
      $stage $clock $setup_worst $setup_total $::setup_corner $hold_worst $hold_total $::hold_corner \
      $slow_hold_worst $::setup_corner]
  }
}

# Rising clock arrival at a pin in one corner, midway between early and late; of the named clock
# only, if one is given.
proc clock_arrival {pin corner {clock {}}} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> source early late] &&
        ($clock eq {} || $clock eq $source)} {
      set found [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Insertion delay and spread over each clock's registers, macro clock pins and port registers
# against the registers' mean, in each corner. Clock gates and macros are no registers here.
proc report_clock_tree {stage} {
  set port_registers {}
  set inputs [get_ports {tone_* llr_ready scan_in*}]
  set outputs [get_ports {tone_ready llr_* scan_out*}]
  foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] { lappend port_registers [get_full_name [$pin instance]] }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] { lappend port_registers [get_full_name [$pin instance]] }
  set port_registers [lsort -unique $port_registers]
  set macro_clocks {}
  foreach master $::macro_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
      if {[get_name [get_property $pin liberty_port]] in $::macro_clock_pins} { lappend macro_clocks $pin }
    }
  }
  foreach clock [lmap found [all_clocks] { get_name $found }] {
    foreach corner [list $::setup_corner $::hold_corner] {
      set registers {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property [get_property $cell liberty_cell] name]
        if {$master in $::macro_masters || [string match ICG* $master]} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne {}} { dict set registers [get_full_name $cell] $arrival }
      }
      set arrivals [dict values $registers]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set port_offset 0.0
      set port_count 0
      dict for {name arrival} $registers {
        if {$name ni $port_registers} continue
        set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
        incr port_count
      }
      set macro_offsets {}
      foreach pin $macro_clocks {
        set arrival [clock_arrival $pin $corner $clock]
        if {$arrival ne {}} { lappend macro_offsets [expr {$arrival - $mean}] }
      }
      set macro_offsets [lsort -real $macro_offsets]
      puts [format "%s: %s at %s: insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps; %d port registers within %.1f ps of the mean" \
        $stage $clock $corner $earliest $latest $mean [expr {$latest - $earliest}] $port_count $port_offset]
      if {$macro_offsets ne {}} {
        puts [format "%s: %s at %s: %d macro clock pins %.1f to %.1f ps from the mean" $stage $clock $corner \
          [llength $macro_offsets] [lindex $macro_offsets 0] [lindex $macro_offsets end]]
      }
    }
  }
}

# ROUTING
set routing_layer_adjustment 0.25   ;# share of each signal layer's tracks held back in global route
set route_setup_margin 10.0         ;# ps kept for detailed routing
set detail_bottom_layer M2          ;# router M1 wires off a pin's centre break V0.M1.AUX.3
set detail_top_layer M7

# FILL
# Each flavour's fillers, since a gap takes the flavour of its neighbours.
set fill_cells {}
foreach vt $vt_tags { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# VARIANT
# A variant of the layout (the 1.25 GHz speed grade) adds or overrides settings from its own file.
set variant_settings [setting_from_env LAYOUT_VARIANT ""]
if {$variant_settings ne ""} { source $variant_settings }
