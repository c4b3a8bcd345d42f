# bad input for scripts/clock_report.tcl, in which the gate of port 0 stands at the far corner of the core
read_db $::env(CLOCK_GOOD_DB)
set block [ord::get_db_block]
set gate [$block findInst u_clocking.u_gate_port0.u_icg]
set core [$block getCoreArea]
$gate setPlacementStatus PLACED
$gate setLocation [expr {[$core xMax] - 10000}] [expr {[$core yMax] - 10000}]
write_db $::env(CLOCK_BAD_DB)
