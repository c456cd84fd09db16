set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# one corner a session, so that no view takes another corner's delays
if {$view eq "fast"} {
  set liberty_files $fast_liberty_files
}
source $flow_dir/libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $flow_dir/timing.tcl
set_propagated_clock [all_clocks]

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fprs.lef
  write_sdc $views_dir/fprs.sdc
} else {
  read_spef $build_dir/final.spef
  write_timing_model -library_name fprs_$view $views_dir/fprs_$view.lib
}
puts "views: $view written"
