source flow/settings.tcl

read_stage 2_floorplan.odb

global_placement -timing_driven -routability_driven -density $place_density

write_db $layout_dir/3_1_place_global.odb
