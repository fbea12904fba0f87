# ECO
# Settings of the ECO stage alone, kept apart from config_late.tcl so that a change here
# redoes only the ECO and the stages after it.

# Setup at the slow corner: each round gives SLVT to the cells of the worst paths into every
# endpoint below the margin, up to this many paths an endpoint.
set eco_setup_margin 5
set eco_setup_rounds 8
set eco_setup_paths 10

# Slew: rounds of driver upsizing, against a limit this many percent below the cells' own.
# In run 22 the loads of a pass 0 channel register read under the limit here after its
# SLVT swap, and 322.3 ps against 320 ps at sign-off after the second routing.
set eco_slew_rounds 3
set eco_slew_margin 5

# Hold at the fast corner: a delay cell goes ahead of each endpoint below the margin, where
# the endpoint's setup slack keeps the reserve after it.
set eco_hold_margin 8
set eco_hold_rounds 4
set eco_hold_setup_reserve 60
set eco_hold_buffer HB1xp67_ASAP7_75t_R

# The buffer that an input port without one receives.
set eco_port_buffer BUFx2_ASAP7_75t_R

# Legalization: sites kept clear on each side of a new or resized cell.
set eco_padding_sites 1

# Routing: the nets of cells this close to a changed cell are routed again too, and the
# router gets this many attempts.
set eco_neighbor_reach 0.5
set eco_route_attempts 3
# 1: every signal and clock net loses its wires and is laid again from the guides.
set eco_route_from_guides 1

# Slew margin for the second routing: a net with at least this many loads, whose worst load
# is within this many percent of the slew limit at either corner, is split between its
# driver and a copy of it. The routing stage's 237 ps on the worst load of a 111-load net
# became 329 ps after the ECO's routing in run record 11, a rise of 29% of the limit.
set eco_split_loads 32
set eco_split_margin 35
# Setup slack in ps at the slow corner below which a net that feeds the driver is too tight
# to take the copy's load, so that the split is left out. Empty: not judged, as released
# in the 1.06 GHz grade.
set eco_split_input_slack ""

# GRADE
# The fast grade's late settings (flow/grade_fast_late.tcl) follow the shared ones and
# replace those that it names. The 1.06 GHz grade has no file of its own.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] grade_$::env(GRADE)_late.tcl]
}
