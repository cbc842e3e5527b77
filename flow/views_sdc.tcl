source flow/views_common.tcl
set mode $::env(MODE)

# The mode's input and output delays refer to the register nearest the mean
# clock arrival, which is picked here at the slow corner.
load_corner slow
read_sdc constraints/$mode.sdc

write_sdc -no_timestamp -digits 6 $views/krems_fpf_$mode.sdc
