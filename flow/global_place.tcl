# Global placement

source flow/setup.tcl

# Keep the netlist as it is while placing
# The placer's own buffering strings the reset and the scan enable into long
# chains of buffers. The repair stage drives these nets from a grid instead.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density

write_db $::env(FLOW_OUT)
