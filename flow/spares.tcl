source flow/settings.tcl

read_stage 3_place_global.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# GRID
# Group centres on a regular grid over the core, at most spare_pitch apart in each direction.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x0}]
set core_height [expr {[um [$core yMax]] - $core_y0}]
set columns [expr {int(ceil($core_width / $spare_pitch - 1e-9))}]
set grid_rows [expr {int(ceil($core_height / $spare_pitch - 1e-9))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $grid_rows}]
puts [format "spares: grid of %d x %d points, %.2f x %.2f um apart" $columns $grid_rows $step_x $step_y]

# OCCUPIED SPANS
# Each row's spans that a group may not take: fixed cells (taps, macros with a margin) and the hard
# blockages (the keep-out, the channel slivers). Revision B's band is soft and takes groups, since
# the LLR output buffers along the south edge are out of reach of any group above it.
set margin [expr {round($spare_macro_margin * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  set pad [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
  lappend taken [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
    [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows by their lower edge, each with its extent, orientation and site width.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_pitch [expr {round($row_height * $dbu)}]

# Free spans of the row at y, as a sorted list of {x0 x1}, kept until a group takes the row.
set span_cache {}
proc free_spans {y} {
  if {[dict exists $::span_cache $y]} { return [dict get $::span_cache $y] }
  if {![dict exists $::rows $y]} { return {} }
  set spans {}
  foreach row [dict get $::rows $y] {
    lassign $row x0 x1
    set cuts {}
    foreach box $::taken {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $y || $by0 >= $y + $::row_pitch || $bx1 <= $x0 || $bx0 >= $x1} continue
      lappend cuts [list $bx0 $bx1]
    }
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $start} { lappend spans [list $start $cx0] }
      set start [expr {max($start, $cx1)}]
    }
    if {$start < $x1} { lappend spans [list $start $x1] }
  }
  dict set ::span_cache $y $spans
  return $spans
}

proc intersect_spans {a b} {
  set result {}
  foreach first $a {
    foreach second $b {
      set low [expr {max([lindex $first 0], [lindex $second 0])}]
      set high [expr {min([lindex $first 1], [lindex $second 1])}]
      if {$high > $low} { lappend result [list $low $high] }
    }
  }
  return $result
}

# GROUP SHAPE
# Each group takes two abutting rows, its gates and a tie cell in the lower and the rest with the
# flop and the second tie cell in the upper, so that every tie net stays within its row.
set flavor _ASAP7_75t_R
proc row_width {kinds} {
  set width 0
  foreach kind $kinds {
    set master [[ord::get_db] findMaster [lindex $kind 1]$::flavor]
    if {$master eq "NULL"} { error "spares: no cell [lindex $kind 1]$::flavor" }
    incr width [$master getWidth]
  }
  return $width
}
set group_width [expr {max([row_width $spare_lower_row], [row_width $spare_upper_row])}]

# The place nearest a grid point where both rows are free over the group's width.
proc group_place {gx gy} {
  set best {}
  set best_distance 1e30
  set by_distance [lmap y [dict keys $::rows] { list [expr {abs($y + $::row_pitch - $gy)}] $y }]
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry dy y
    if {$dy >= $best_distance} break
    set upper [expr {$y + $::row_pitch}]
    if {![dict exists $::rows $upper]} continue
    set site [lindex [dict get $::rows $y] 0 3]
    foreach span [intersect_spans [free_spans $y] [free_spans $upper]] {
      lassign $span x0 x1
      set first [expr {$x0 + (($site - ($x0 % $site)) % $site)}]
      set last [expr {$x1 - $::group_width}]
      set last [expr {$last - ($last % $site)}]
      if {$last < $first} continue
      set x [expr {round(double($gx - $::group_width / 2 - $first) / $site) * $site + $first}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {$dy + abs($x + $::group_width / 2 - $gx)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
  }
  return $best
}

# CLOCKS
# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq {}} { return {} }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
    }
  }
  return {}
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}

# A group's flop takes the clock of most registers within a grid step of the group, or the demap
# clock where there is none.
proc area_clock {x y} {
  set counts {}
  set reach [expr {round(max($::step_x, $::step_y) * $::dbu)}]
  foreach flop $::flops {
    lassign $flop fx fy inst
    if {abs($fx - $x) > $reach || abs($fy - $y) > $reach} continue
    dict incr counts [clock_root $inst]
  }
  set clock $::spare_default_clock
  set most 0
  dict for {name count} $counts {
    if {$name ne {} && $count > $most} {
      set clock $name
      set most $count
    }
  }
  return $clock
}

# TARGETS
# A grid point on a free site is its group's target. A point inside a macro or the keep-out stands
# for the cells nearest to it, so its group goes as near as it can to the nearest cell (by global
# placement): a group merely nearest the point could land on the far side of the obstacle from them.
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc on_free_site {x y} {
  foreach row_y [dict keys $::rows] {
    if {$y < $row_y || $y >= $row_y + $::row_pitch} continue
    foreach span [free_spans $row_y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
  }
  return 0
}

proc group_target {x y} {
  if {[on_free_site $x $y]} { return [list $x $y] }
  set best {}
  set best_distance 1e30
  foreach cell $::cells {
    lassign $cell cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cell
    }
  }
  return $best
}

# GROUPS
# A group is named for its grid column and row, counted from the southwest. A group whose place
# lies within half a step of another group's is left out.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

set map {}
set placed {}
set group_count 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {round(($core_x0 + ($column + 0.5) * $step_x) * $dbu)}]
    set gy [expr {round(($core_y0 + ($row + 0.5) * $step_y) * $dbu)}]
    lassign [group_target $gx $gy] tx ty
    set place [group_place $tx $ty]
    if {$place eq {}} { error "spares: no free place for the group at column $column row $row" }
    lassign $place x y
    set centre_x [expr {$x + $group_width / 2}]
    set centre_y [expr {$y + $row_pitch}]
    set crowded 0
    foreach other $placed {
      if {abs([lindex $other 0] - $centre_x) < $step_x * $dbu / 2 && abs([lindex $other 1] - $centre_y) < $step_y * $dbu / 2} {
        set crowded 1
      }
    }
    if {$crowded} {
      puts "spares: column $column row $row left out, its nearest free place has a group"
      continue
    }
    lappend placed [list $centre_x $centre_y]
    incr group_count

    set group [format "spare_c%dr%d" $column $row]
    set clock [area_clock $centre_x $centre_y]
    set clock_net [[$block findBTerm $clock] getNet]
    foreach {offset kinds} [list 0 $spare_lower_row $row_pitch $spare_upper_row] {
      set row_y [expr {$y + $offset}]
      set orient [lindex [dict get $rows $row_y] 0 2]
      set tie {}
      set members {}
      set cursor $x
      foreach kind $kinds {
        lassign $kind suffix cell
        set master [[ord::get_db] findMaster $cell$flavor]
        set inst [odb::dbInst_create $block $master ${group}_$suffix]
        $inst setOrient $orient
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        lappend map [list ${group}_$suffix $cell$flavor [um $cursor] [um $row_y] $orient $group $clock]
        incr cursor [$master getWidth]
        if {[string match TIE* $cell]} {
          set tie [odb::dbNet_create $block ${group}_${suffix}_net]
          connect $inst [lindex [lmap mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else continue }] 0] $tie
        }
        lappend members $inst
      }
      foreach inst $members {
        set master [$inst getMaster]
        if {[string match TIE* [$master getName]]} {
          $inst setDoNotTouch 1
          continue
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getName] eq "CLK"} {
            connect $inst CLK $clock_net
          } else {
            connect $inst [$mterm getName] $tie
          }
        }
        # A flop stays free of dont_touch, which stops the tree builder; its fixed place keeps it.
        if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
      }
      $tie setDoNotTouch 1
    }
    lappend taken [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_pitch}]]
    dict unset span_cache $y
    dict unset span_cache [expr {$y + $row_pitch}]
  }
}

global_connect
check_supplies -floorplanning

# OUTPUT STUBS
# A later ECO must leave M1 as it is, and every M1 pin is reached through a VIA12, whose M1 pad is
# M1. Inputs get theirs from the tie nets' routes, but an open output would get a new one. So each
# spare output is put on a net of its own with a VIA12 on its pin and a short M2 stub, held as
# fixed shapes that the routers keep clear of. The via stands at the middle of the pin's longest
# upright bar, on the M2 track nearest the bar's middle that keeps the stub clear of the cells' own
# M2 shapes.
set m1 [[ord::get_db_tech] findLayer M1]
set m2 [[ord::get_db_tech] findLayer M2]
set via12 [[ord::get_db_tech] findVia VIA12]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set stub_half_length 27                 ;# nm, past the M2 minimum length of 37 nm
set via_reach 11                        ;# nm, the VIA12 pad's M1 half height

# A master's shapes on a layer (a pin's, or the obstructions if no pin is given) in die coordinates.
# The spares stand in rows of orientation R0 or MX only.
proc master_boxes {inst layer {mterm {}}} {
  lassign [$inst getLocation] x0 y0
  set height [[$inst getMaster] getHeight]
  set flipped [expr {[$inst getOrient] eq "MX"}]
  set shapes {}
  if {$mterm eq {}} {
    set shapes [[$inst getMaster] getObstructions]
  } else {
    foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
  }
  set boxes {}
  foreach box $shapes {
    if {[$box getTechLayer] ne $layer} continue
    set low [expr {$flipped ? $height - [$box yMax] : [$box yMin]}]
    set high [expr {$flipped ? $height - [$box yMin] : [$box yMax]}]
    lappend boxes [list [expr {$x0 + [$box xMin]}] [expr {$y0 + $low}] [expr {$x0 + [$box xMax]}] [expr {$y0 + $high}]]
  }
  return $boxes
}

# The cells' own M2 shapes (the flop's obstructions) that a stub must keep clear of, by the M2
# spacing, end-of-line and corner rules: 40 nm along the track and 20 nm across it.
set m2_obstructions {}
foreach entry $map {
  lappend m2_obstructions {*}[master_boxes [$block findInst [lindex $entry 0]] $m2]
}
set clear_along 40
set clear_across 20

proc stub_is_clear {x y} {
  set x0 [expr {$x - $::stub_half_length - $::clear_along}]
  set x1 [expr {$x + $::stub_half_length + $::clear_along}]
  set y0 [expr {$y - 9 - $::clear_across}]
  set y1 [expr {$y + 9 + $::clear_across}]
  foreach box $::m2_obstructions {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} { return 0 }
  }
  return 1
}

# The detailed router keeps other wires clear of a fixed shape, but not of its line ends. So each
# stub end gets an M2 blockage while routing, 25 nm past the end (the end-of-line space) and 29 nm
# to each side (the neighbour tracks within the rule's 20 nm of the stub's edges). The routing stage
# removes the blockages after the detailed route.
set stub_end_keepout 25
set stub_side_keepout 29

set stubs 0
foreach entry $map {
  set inst [$block findInst [lindex $entry 0]]
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set bar {}
    foreach box [master_boxes $inst $m1 $mterm] {
      lassign $box bx0 by0 bx1 by1
      if {$bar eq {} || $by1 - $by0 > [lindex $bar 3] - [lindex $bar 1]} { set bar $box }
    }
    lassign $bar bx0 by0 bx1 by1
    set x [expr {($bx0 + $bx1) / 2}]
    set middle [expr {($by0 + $by1) / 2}]
    set y {}
    foreach track $m2_tracks {
      if {$track - $via_reach < $by0 || $track + $via_reach > $by1 || ![stub_is_clear $x $track]} continue
      if {$y eq {} || abs($track - $middle) < abs($y - $middle)} { set y $track }
    }
    if {$y eq {}} { error "spares: no M2 track clear of the cells' M2 shapes crosses [$inst getName]/[$mterm getName]" }
    set net [odb::dbNet_create $block [$inst getName]_out]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm [$mterm getName]] connect $net
    $inst setDoNotTouch $held
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $via12 $x $y NONE
    odb::dbSBox_create $wire $m2 [expr {$x - $stub_half_length}] [expr {$y - 9}] [expr {$x + $stub_half_length}] \
      [expr {$y + 9}] NONE
    $net setSpecial
    $net setDoNotTouch 1
    foreach side {-1 1} {
      set end [expr {$x + $side * $stub_half_length}]
      set beyond [expr {$end + $side * $stub_end_keepout}]
      odb::dbObstruction_create $block $m2 [expr {min($end, $beyond)}] [expr {$y - $stub_side_keepout}] \
        [expr {max($end, $beyond)}] [expr {$y + $stub_side_keepout}]
    }
    incr stubs
  }
}
puts "spares: $stubs outputs with a VIA12 and an M2 stub"

# MAP
# Each spare's name, cell, lower-left corner in um, orientation, group and clock, for the spare
# check and the integration notes.
set channel [open $layout_dir/3_3_spares.txt w]
foreach entry $map {
  puts $channel [format "%s %s %.3f %.3f %s %s %s" {*}$entry]
}
close $channel
set cells [llength $map]
set instances [llength [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue else { set inst } }]]
puts [format "spares: %d groups, %d cells, %.2f%% of %d instances" $group_count $cells \
  [expr {100.0 * $cells / $instances}] $instances]

write_db $layout_dir/3_3_spares.odb
