source flow/settings.tcl

set picture_def [setting_from_env PICTURE_DEF $layout_dir/4_place.def]
set picture_png [setting_from_env PICTURE_PNG $layout_dir/4_place.png]

foreach lef $lef_files { read_lef $lef }
read_def $picture_def

# The supply grid would hide the cells.
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture_png
