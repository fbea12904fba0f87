# Settings of the 1.15 GHz grade (make GRADE=fast, clk 870 ps) for the stages up to
# placement. Sourced at the end of config.tcl, so each setting here replaces the shared one;
# flow/grade_fast_late.tcl holds those of the clock tree stage and later. The 1.06 GHz grade
# never reads either file.

# GLOBAL PLACEMENT
# scan_en keeps its input delay during the timing-driven passes. Untimed there (0), its
# tree was built for fanout alone: the placement stage's repair left its paths at -43.4 ps
# and the functional paths at -31.3 ps at SS, against -10.3 ps with it timed (run record 16).
set gpl_time_scan_enable 1
# Inputs that load no cell have no input delay during the timing-driven passes, so that the
# worst slack that scales their net weights is that of a real path, not -5 ns (global_place.tcl).
set gpl_time_unloaded_inputs 0
