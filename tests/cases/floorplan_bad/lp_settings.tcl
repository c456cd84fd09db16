source tests/cases/floorplan_bad/settings.tcl

# an outline drawn in the floorplan, for another aspect and under a smaller limit
set die_size {}
set die_aspect 1.4
set start_utilization 0.50
set die_area_limit 14000.0
