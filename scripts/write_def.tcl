source flow/settings.tcl
set_thread_count [setting_from_env CHECK_THREADS 4]

set database [setting_from_env DEF_SOURCE $layout_dir/2_floorplan.odb]
set def_file [setting_from_env DEF_OUT build/own_checks/2_floorplan.def]

foreach lef $lef_files { read_lef $lef }
read_db $database
file mkdir [file dirname $def_file]
write_def $def_file
