source flow/settings.tcl

set picture_def [setting_from_env PICTURE_DEF $layout_dir/4_place.def]
set picture_png [setting_from_env PICTURE_PNG $layout_dir/4_place.png]
set picture_resolution [setting_from_env PICTURE_RESOLUTION ""]

foreach lef $lef_files { read_lef $lef }
read_def $picture_def

# With a resolution in um a pixel, the picture is the die alone, so that marks can be drawn on it
# by place.
set framing [list -width 1400]
if {$picture_resolution ne ""} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set framing [list -resolution $picture_resolution -area [lmap value \
    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]
}

# The supply grid would hide the cells.
save_image {*}$framing \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture_png
