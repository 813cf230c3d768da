# Written for the constraints-order test (tests/sdc_order.tcl): the derate
# lines of the func mode's constraints as write_sdc gave them in one session.
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
###############################################################################
# Environment
###############################################################################
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {b/b}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {a/a}]
