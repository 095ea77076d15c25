# Every cell 60% slower than the slow corner's view, where the constraints allow 5%. The paths into the
# register files then lose more than their margin, and the macro slack check must fail.
set_timing_derate -late -cell_delay 1.60
