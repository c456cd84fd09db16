read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
