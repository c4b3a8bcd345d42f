set timing_corners $::env(CORNER)
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/6_final.odb
source flow/rc.tcl
set spef $::env(FLOW_DIR)/6_final.spef
read_spef $spef
set ::clock_tree_built 1
set views $::env(HANDOFF_DIR)/wolin_mxb

# port drivers
# The constraints' port drivers are left out of every view. A model writer may count the clock port's
# driver into every arc, and the written constraints would name the driver's library of one corner, which
# a session of the other corner cannot read. The integration notes state the drivers instead.
proc set_driving_cell {args} {}

if {$::env(HANDOFF_VIEW) eq "timing"} {
  # timing view of the corner
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set tag [dict get {slow SS fast FF} $::env(CORNER)]
  write_timing_model -library_name wolin_mxb_$tag ${views}_$tag.lib
} else {
  # abstract
  # Every layer that the block uses is blocked over the whole die, so the top reaches only its pins.
  write_abstract_lef -bloat_occupied_layers $views.lef

  # constraints of each mode
  # The port budgets' reference registers are chosen on the extracted clock tree, hence the parasitics
  # before the constraints. The first mode named in read_sdc takes the place of the session's default mode
  # and drops its constraints, so the shift file holds none of func's.
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_sdc ${views}_func.sdc
  read_sdc -mode shift constraints/shift.sdc
  set_propagated_clock [all_clocks]
  write_sdc ${views}_shift.sdc
}
