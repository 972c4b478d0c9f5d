# hwq_stop sign-off in the functional and MBIST modes, read after the mode's own SDC (ps, fF)

# The flow times scan_en free in these modes, so that its hold repair covers the shift paths in the same runs.
# In the ring's functional and MBIST modes the top holds its scan_en port at 0, and every stop's scan_en pin
# follows that port, so the stop's sign-off holds it at 0 here too. Shift mode keeps it at 1 by its own SDC.
set_case_analysis 0 [get_ports scan_en]
