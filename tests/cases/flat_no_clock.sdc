# wcs_top with no clocks, so that nothing is timed
set_load 4 [all_outputs]
