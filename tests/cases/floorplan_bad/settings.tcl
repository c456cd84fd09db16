source flow/settings.tcl

# signals allowed onto the chip's grid layer
set signal_layers M2-M8
