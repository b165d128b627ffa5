# The BIST select is a register inside each slice, which the top times by
# the slice's own views, so memory BIST at the top has the constraints of the
# functional mode.
source [file dirname [info script]]/func.sdc
