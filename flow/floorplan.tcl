source flow/settings.tcl

read_libraries
read_verilog $netlist
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_near {value step} { expr {round($value / $step) * $step} }

# OUTLINE
# Cells and macros of the synthesized netlist fill the start utilization of a 1.4:1 core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# A variant that keeps an earlier outline gives it as fixed_core, and its start utilization is
# then what the netlist fills of it.
if {[info exists fixed_core]} {
  lassign $fixed_core core_width core_height
  if {abs($core_width - [snap_near $core_width $site_width]) > 1e-6 ||
      abs($core_height - [snap_near $core_height $row_height]) > 1e-6} {
    error "floorplan: fixed core $fixed_core is off the site grid"
  }
} else {
  set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
  set core_width [snap_near [expr {sqrt($aspect_ratio * $core_area)}] $site_width]
  set core_height [snap_near [expr {$core_width / $aspect_ratio}] $row_height]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The die is the core: pins sit on the core edge and no ring is drawn.
initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# KEEP-OUT
# Closed to cells and to wires on every layer.
set keepout [list [expr {$core_width - $keepout_size}] 0 $core_width $keepout_size]
proc box_dbu {box} { lmap value $box { dbu $value } }
odb::dbBlockage_create $block {*}[box_dbu $keepout]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}[box_dbu $keepout] }
}

# MACROS
proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {$found eq {}} { error "no $master matches $pattern" }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [um [$cell getWidth]] [um [$cell getHeight]]
}

set placed_macros {}
proc put_macro {name x y orient} {
  set x [snap_near $x $::site_width]
  set y [snap_down $y $::m4_pitch]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$::block findInst $name] setPlacementStatus FIRM
  lappend ::placed_macros $name
}

# A variant may keep its channel store on another master (chan_master).
set chan_master [expr {[info exists chan_master] ? $chan_master : "fakeram7_256x32"}]
lassign [master_size $chan_master] chan_width chan_height
lassign [master_size fakeram7_128x64] pair_width pair_height
lassign [master_size fakeregfile_64x64] bank_width bank_height

# A core under twice a pair macro's and a channel macro's height has no room for the pair macros
# between the channel macros of one column (macro_plan stacked_pairs).
set bank_macros [macros_of fakeregfile_64x64 u_deint]
set macro_plan [expr {[info exists macro_plan] ? $macro_plan : "columns"}]
if {$macro_plan eq "stacked_pairs"} {

  # Banks: a pin-facing column pair of three, the crossbars in the channel between, and a third
  # column of two behind it whose pins face the strip over the keep-out. The LLR output stage
  # takes the rows under the banks, along the LLR pins. The third column stands north, so that the
  # strip opens into the rows under the banks beside the keep-out.
  set east_strip $keepout_size
  set column_c [snap_down [expr {$core_width - $east_strip - $bank_width}] $site_width]
  set column_b [snap_down [expr {$column_c - $macro_gap - $bank_width}] $site_width]
  set column_a [snap_down [expr {$column_b - $bank_channel - $bank_width}] $site_width]
  set bank_rows {}
  for {set row 1} {$row <= 3} {incr row} {
    lappend bank_rows [snap_down [expr {$core_height - $row * $bank_height - ($row - 1) * $macro_gap}] $m4_pitch]
  }
  set bank_slots [list [list $column_a MY 0] [list $column_a MY 1] [list $column_a MY 2] \
    [list $column_b R0 0] [list $column_b R0 1] [list $column_b R0 2] [list $column_c MY 0] [list $column_c MY 1]]
  set bank_west_x $column_a
  puts "floorplan: banks in columns of 3, 3 and 2 at x $column_a, $column_b, $column_c"
  foreach bank $bank_macros slot $bank_slots {
    lassign $slot x orient row
    put_macro $bank $x [lindex $bank_rows $row] $orient
  }

  # Pair macros one above the other, lanes 0 and 1 north, pins east toward the alignment crossbar
  # and the joint demappers in the channel before the banks. A channel between them continues the
  # gap between the north and south channel macros, so that the lanes' rows reach the joint
  # demappers below M5.
  set pair_x [snap_down [expr {$bank_west_x - $joint_channel - $pair_width}] $site_width]
  set middle [expr {$core_height / 2}]
  put_macro [macros_of fakeram7_128x64 u_pair_buf*west] $pair_x [snap_up [expr {$middle + $pair_channel / 2}] $m4_pitch] MY
  put_macro [macros_of fakeram7_128x64 u_pair_buf*east] $pair_x [expr {$middle - $pair_channel / 2 - $pair_height}] MY

  set chan_macros [macros_of $chan_master u_chan_store]
  set chan_plan [expr {[info exists chan_plan] ? $chan_plan : "two_columns"}]
  if {$chan_plan eq "two_columns"} {
    # Channel store flush north and south in two columns, pins west toward the lanes: the east
    # column backs onto the pair macros, lanes 1 and 3 take a channel before it, and lanes 0 and 2
    # share the rest with the ingress rows at the west edge.
    set chan_x1 [snap_down [expr {$pair_x - $macro_gap - $chan_width}] $site_width]
    set chan_x0 [snap_down [expr {$chan_x1 - $lane_channel - $chan_width}] $site_width]
    set chan_north [expr {$core_height - $chan_height}]
    put_macro [lindex $chan_macros 0] $chan_x0 $chan_north R0
    put_macro [lindex $chan_macros 1] $chan_x1 $chan_north R0
    put_macro [lindex $chan_macros 2] $chan_x0 0 R0
    put_macro [lindex $chan_macros 3] $chan_x1 0 R0
  } else {
    # Wide channel store: two macros of two lanes each in one column, lanes 0 and 1 north. The
    # south macro stands flush south; the north one stands as high as the north pins allow, its
    # top chan_pin_clearance under the edge, so that no macro, widened by 1 um, overlaps a pin.
    # In the column plan the column backs onto the pair macros, pins west toward the lanes; in the
    # west plan it stands at the west edge, chan_pin_clearance in from the tone pins, pins east
    # toward the lanes between it and the pair macros.
    set chan_north [snap_down [expr {$core_height - $chan_pin_clearance - $chan_height}] $m4_pitch]
    if {$chan_plan eq "column"} {
      set chan_x [snap_down [expr {$pair_x - $macro_gap - $chan_width}] $site_width]
      set chan_orient R0
    } elseif {$chan_plan eq "west"} {
      set chan_x [snap_up $chan_pin_clearance $site_width]
      set chan_orient MY
    } else {
      error "floorplan: unknown channel plan $chan_plan"
    }
    if {$chan_north - $chan_height < $channel_min} {
      error "floorplan: [format %.3f [expr {$chan_north - $chan_height}]] um between the channel macros, under $channel_min"
    }
    put_macro [lindex $chan_macros 0] $chan_x $chan_north $chan_orient
    put_macro [lindex $chan_macros 1] $chan_x 0 $chan_orient
    puts [format "floorplan: channel macros %s at x %.3f, y 0 and %.3f" $chan_orient $chan_x $chan_north]
    # The pins come from pin_view; the computed ones only need these.
    set chan_x0 $chan_x
    set chan_x1 $chan_x
  }
} else {

  # Banks in pin-facing column pairs toward the east edge. A core of four banks' height takes a
  # column pair of four, two banks flush north and two flush south, with the LLR registers and the
  # revision B band in a strip of a keep-out and a channel beside it. A lower core takes four columns
  # of two at mid-height, the inner columns back to back, with the band under them.
  if {$core_height >= 4 * $bank_height + 2 * $m4_pitch} {
    set east_strip [expr {$keepout_size + $channel_min}]
    set column_b [snap_down [expr {$core_width - $east_strip - $bank_width}] $site_width]
    set column_a [snap_down [expr {$column_b - $bank_channel - $bank_width}] $site_width]
    set bank_columns [list [list $column_a MY] [list $column_b R0]]
    set north [snap_down [expr {$core_height - $bank_height}] $m4_pitch]
    set bank_rows [list $north [snap_down [expr {$north - $bank_height - $macro_gap}] $m4_pitch] \
      [snap_up [expr {$bank_height + $macro_gap}] $m4_pitch] 0]
  } else {
    set east_strip $keepout_size
    set column_d [snap_down [expr {$core_width - $east_strip - $bank_width}] $site_width]
    set column_c [snap_down [expr {$column_d - $bank_channel - $bank_width}] $site_width]
    set column_b [snap_down [expr {$column_c - $bank_width - $macro_gap}] $site_width]
    set column_a [snap_down [expr {$column_b - $bank_channel - $bank_width}] $site_width]
    set bank_columns [list [list $column_a MY] [list $column_b R0] [list $column_c MY] [list $column_d R0]]
    set upper [snap_down [expr {$core_height / 2}] $m4_pitch]
    set bank_rows [list $upper [snap_down [expr {$upper - $bank_height - $macro_gap}] $m4_pitch]]
  }
  set banks_per_column [llength $bank_rows]
  set bank_west_x [lindex $bank_columns 0 0]
  puts "floorplan: [llength $bank_columns] bank columns of $banks_per_column"
  foreach bank $bank_macros {
    set index [lsearch -exact $bank_macros $bank]
    lassign [lindex $bank_columns [expr {$index / $banks_per_column}]] x orient
    put_macro $bank $x [lindex $bank_rows [expr {$index % $banks_per_column}]] $orient
  }

  # Pair buffer at mid-height, pins facing the alignment crossbar between the two macros; centred on
  # the core, or as far east as a channel of demapper rows before the banks allows. Where even that
  # would cut into the ingress rows at the west edge, the east macro backs onto the banks and the
  # crossbar channel takes the width that is left.
  set pair_east_x [snap_down [expr {min($core_width / 2 + $pair_channel / 2, \
    $bank_west_x - $channel_min - $pair_width)}] $site_width]
  set pair_west_x [snap_down [expr {$pair_east_x - $pair_channel - $pair_width}] $site_width]
  if {$pair_west_x < $channel_min} {
    set pair_west_x [snap_up $channel_min $site_width]
    set pair_east_x [snap_down [expr {$bank_west_x - $pair_width - $macro_gap}] $site_width]
  }
  set pair_y [expr {$core_height / 2 - $pair_height / 2}]
  put_macro [macros_of fakeram7_128x64 u_pair_buf*west] $pair_west_x $pair_y MY
  put_macro [macros_of fakeram7_128x64 u_pair_buf*east] $pair_east_x $pair_y R0

  # Channel store flush north (lanes 0, 1) and south (lanes 2, 3), pins west toward each lane, whose
  # tone bits come in from the west edge. The east macros keep a channel of demapper rows before the
  # banks and stay west of centre; each lane gets an equal share west of its macro, lanes 0 and 2
  # beside the ingress rows at the west edge.
  set chan_macros [macros_of $chan_master u_chan_store]
  set chan_x1 [snap_down [expr {min($bank_west_x - $channel_min, $core_width / 2) - $chan_width}] $site_width]
  set lane_width [expr {($chan_x1 - $channel_min - $chan_width) / 2}]
  set chan_x0 [snap_down [expr {$channel_min + $lane_width}] $site_width]
  set chan_north [expr {$core_height - $chan_height}]
  put_macro [lindex $chan_macros 0] $chan_x0 $chan_north R0
  put_macro [lindex $chan_macros 1] $chan_x1 $chan_north R0
  put_macro [lindex $chan_macros 2] $chan_x0 0 R0
  put_macro [lindex $chan_macros 3] $chan_x1 0 R0
}

# Revision B band: rows along the east half of the south edge, up to the keep-out, kept free for
# the buffers of the LLR bus that revision B moves there. The blockage is soft: its rows keep their
# taps, which check_placement refuses under a partial one (DPL-9532), and later buffers may use it.
# The speed grade keeps the band as revision B has it: revision B's LLR pins are there from the
# start, and the band keeps the LLR registers and the logic off the rows furthest from the ground
# bumps.
# A layout with its LLR output stage on those rows, over the pins, has no band.
set llr_edge [expr {[info exists llr_edge] ? $llr_edge : "east"}]
if {$llr_edge eq "east"} {
  set revb [odb::dbBlockage_create $block \
    {*}[box_dbu [list [expr {$core_width / 2}] 0 [lindex $keepout 0] $keepout_size]]]
  $revb setSoft
}

# CHANNELS
# A gap under the channel width beside a macro or the keep-out gets no tapped rows: block it.
set obstacles [list $keepout]
foreach name $placed_macros {
  set box [[$block findInst $name] getBBox]
  lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set edges [list [list -1 0 0 $core_height] [list $core_width 0 [expr {$core_width + 1}] $core_height] \
                [list 0 -1 $core_width 0] [list 0 $core_height $core_width [expr {$core_height + 1}]]]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# The free box between two boxes that face each other across x or y, and how far apart they are.
proc gap_between {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set low_y [expr {max($ay0, $by0)}]
  set high_y [expr {min($ay1, $by1)}]
  set low_x [expr {max($ax0, $bx0)}]
  set high_x [expr {min($ax1, $bx1)}]
  if {$high_y > $low_y} {
    set x0 [expr {min($ax1, $bx1)}]
    set x1 [expr {max($ax0, $bx0)}]
    return [list [list $x0 $low_y $x1 $high_y] [expr {$x1 - $x0}]]
  }
  if {$high_x > $low_x} {
    set y0 [expr {min($ay1, $by1)}]
    set y1 [expr {max($ay0, $by0)}]
    return [list [list $low_x $y0 $high_x $y1] [expr {$y1 - $y0}]]
  }
  return {}
}

# Slivers thinner than a row, left by the track grid, hold no cell and need no blockage.
set channel_blockages 0
set neighbours [concat $obstacles $edges]
for {set i 0} {$i < [llength $obstacles]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $neighbours]} {incr j} {
    set found [gap_between [lindex $obstacles $i] [lindex $neighbours $j]]
    if {$found eq {}} continue
    lassign $found gap width
    if {$width < $row_height || $width >= $channel_min} continue
    set crossed 0
    foreach other $obstacles { if {[overlaps $gap $other]} { set crossed 1 } }
    if {$crossed} continue
    odb::dbBlockage_create $block {*}[box_dbu $gap]
    incr channel_blockages
  }
}
puts "floorplan: $channel_blockages channel blockages"

# Rows stop at every hard blockage, so that no end cap or tap lands under one.
proc cut_rows {box} {
  lassign [box_dbu $box] x0 y0 x1 y1
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$row_box yMin]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  cut_rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# PINS
# Tone pins down the west edge in bit order, lanes 0 and 1 north; LLR pins up the east edge from
# the keep-out, so that the output registers sit in the southeast; the rest on the north edge.
proc pin_at {name edge position} {
  set offset 0.012
  if {$edge in {west east}} {
    set layer $::pin_layer_horizontal
    set position [expr {$offset + [snap_near [expr {$position - $offset}] $::m4_pitch]}]
    set location [list [expr {$edge eq "west" ? 0 : $::core_width}] $position]
  } else {
    set layer $::pin_layer_vertical
    set position [expr {$offset + [snap_near [expr {$position - $offset}] $::m4_pitch]}]
    set location [list $position [expr {$edge eq "south" ? 0 : $::core_height}]]
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return [lsort -dictionary $found]
}

set tone_data [ports_like tone_data*]
set tone_control {}
foreach name [ports_like tone_*] { if {$name ni $tone_data} { lappend tone_control $name } }
set half [expr {[llength $tone_data] / 2}]
set tone_pins [concat [lrange $tone_data 0 $half-1] $tone_control [lrange $tone_data $half end]]
set pitch [expr {$core_height / [llength $tone_pins]}]
foreach name $tone_pins {
  pin_at $name west [expr {$core_height - ([lsearch -exact $tone_pins $name] + 0.5) * $pitch}]
}

set llr_data [ports_like llr_data*]
set llr_pins {}
foreach name [ports_like llr_*] { if {$name ni $llr_data} { lappend llr_pins $name } }
lappend llr_pins {*}$llr_data
set llr_pitch [expr {10 * $m4_pitch}]
if {$llr_edge eq "south"} {
  # Revision B's order, running west from the keep-out. The power grid stage moves each pin off
  # the supply straps once they stand.
  foreach name $llr_pins {
    pin_at $name south [expr {[lindex $keepout 0] - 1 - [lsearch -exact $llr_pins $name] * $llr_pitch}]
  }
} else {
  foreach name $llr_pins {
    pin_at $name east [expr {$keepout_size + 1 + [lsearch -exact $llr_pins $name] * $llr_pitch}]
  }
}

# Demap-clock chains take equal strips west of the banks, the decoder-clock chain the east strip.
# Where the channel macros reach the north edge, the pins keep clear of them: chains 0 to 3 west
# of the west column, the clocks and resets over the lane channel, chains 4 to 6 between the east
# column and the banks.
if {$macro_plan eq "stacked_pairs"} {
  set west_strip [expr {$chan_x0 / 4}]
  set east_start [expr {$chan_x1 + $chan_width}]
  set east_strip_width [expr {($bank_west_x - $east_start) / 3}]
  set chain_x {}
  for {set chain 0} {$chain < 4} {incr chain} { lappend chain_x [expr {($chain + 0.5) * $west_strip}] }
  for {set chain 0} {$chain < 3} {incr chain} { lappend chain_x [expr {$east_start + ($chain + 0.5) * $east_strip_width}] }
} else {
  set chain_strip [expr {$bank_west_x / 7}]
  set chain_x {}
  for {set chain 0} {$chain < 7} {incr chain} { lappend chain_x [expr {($chain + 0.5) * $chain_strip}] }
}
for {set chain 0} {$chain < 7} {incr chain} {
  set x [lindex $chain_x $chain]
  pin_at "scan_in\[$chain\]" north [expr {$x - 0.5}]
  pin_at "scan_out\[$chain\]" north [expr {$x + 0.5}]
}
set east_middle [expr {$core_width - $east_strip / 2}]
pin_at {scan_in[7]} north [expr {$east_middle - 0.5}]
pin_at {scan_out[7]} north [expr {$east_middle + 0.5}]
if {$macro_plan eq "stacked_pairs"} {
  set middle [expr {$chan_x0 + $chan_width + $lane_channel / 2}]
} else {
  set middle [expr {4 * $chain_strip}]
}
pin_at demap_rst_n north [expr {$middle - 1.5}]
pin_at demap_clk north $middle
pin_at scan_en north [expr {$middle + 1.5}]
pin_at dec_rst_n north [expr {$middle + 3.0}]
pin_at dec_clk north [expr {$bank_west_x + $bank_width + $bank_channel / 2}]

# A variant that keeps an earlier revision's pins reads every signal pin's layer and shape from that
# revision's abstract view, in the same outline.
if {[info exists pin_view]} {
  set view [open $pin_view]
  set text [read $view]
  close $view
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> view_width view_height] ||
      abs($view_width - $core_width) > 1e-6 || abs($view_height - $core_height) > 1e-6} {
    error "floorplan: $pin_view is not a view of a $core_width x $core_height um outline"
  }
  set view_pins [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s+END} $text]
  set placed_from_view 0
  foreach {match name layer x0 y0 x1 y1} $view_pins {
    if {[$block findBTerm $name] eq "NULL"} { error "floorplan: $pin_view has pin $name, which the netlist lacks" }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed_from_view
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] { if {[$bterm getSigType] eq "SIGNAL"} { incr signal_ports } }
  if {$placed_from_view != $signal_ports} {
    error "floorplan: $pin_view places $placed_from_view of $signal_ports signal pins"
  }
  puts "floorplan: $placed_from_view pins as in $pin_view"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# MACRO RULES
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ne "FIRM" ||
      [$box xMin] % $grid || [$box yMin] % $grid ||
      [$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dbu $core_width] || [$box yMax] > [dbu $core_height]} {
    error "floorplan: macro [$inst getName] is [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
  }
}

write_db $layout_dir/2_1_floorplan.odb
