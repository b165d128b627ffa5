# ON-CHIP VARIATION
# The slices are timed by views of their own at every corner, so no instance
# of the top needs the typical-view derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
