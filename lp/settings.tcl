# floorplan
# the outline follows the synthesized netlist, so the die is drawn in the floorplan
set die_size {}
set die_aspect 1.5
set start_utilization 0.50
set die_area_limit 15520.0
# M6 is the only horizontal layer over the stacks, and it carries copy 0's pins
# across copy 1; the macros of a stack stand apart so that M2 and M4 also cross
set macro_pass_gap 4.32
set macro_channel_blockage 1

# clock tree
set report_gated_sinks 1
set clock_tree_options {-max_slew 40}
set gate_direct_sinks 20
set gate_direct_slew 80.0

# global route
# the nets that repair changes lost up to 65 ps when they were routed again
# around the payload stacks, so repair leaves 40 ps of setup slack on them
set grt_repair_options {-setup_margin 40}
