# Settings of the 1.15 GHz grade (make GRADE=fast, clk 870 ps) for the stages up to
# placement. Sourced at the end of config.tcl, so each setting here replaces the shared one;
# flow/grade_fast_late.tcl holds those of the clock tree stage and later. The 1.06 GHz grade
# never reads either file.

# GLOBAL PLACEMENT
# scan_en has no input delay during the timing-driven passes, so that their net weights
# follow the functional paths and not the unbuffered scan-enable tree (global_place.tcl).
set gpl_time_scan_enable 0
# Inputs that load no cell have no input delay during the timing-driven passes, so that the
# worst slack that scales their net weights is that of a real path, not -5 ns (global_place.tcl).
set gpl_time_unloaded_inputs 0
