source flow/settings.tcl

# signals allowed onto the chip's grid layer
set signal_layers M2-M8

# an outline that is not the frozen one
set die_size {100.116 152.550}
