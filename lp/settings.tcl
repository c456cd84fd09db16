# floorplan
# the outline follows the synthesized netlist, so the die is drawn in the floorplan
set die_size {}
set die_aspect 1.5
set start_utilization 0.50
set die_area_limit 15520.0
