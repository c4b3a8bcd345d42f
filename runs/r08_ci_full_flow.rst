r08: continuous integration run through GDS
============================================

``bash .ci/run`` ran on a clean clone of commit 1971ba9 with an empty HOME,
as continuous integration runs it, at the pinned 8 threads, and exited 0 after
2,695 s. It ran the function checks of the sign-off command (SIGNOFF PARTIAL,
lock, design, bench, mutants and coverage pass), the flow from synthesis to
GDS, the early sign-off on the placed DEF (SIGNOFF PARTIAL, its five checks
pass), the floorplan, target, scan and bump array checks, the layout check and
the per-region clock report at both corners (every miss listed in
signoff/pending), equivalence of the final netlist (EQUIVALENT) and the
four-state runs (FOURSTATE PASS on RTL and netlist). Each project check also
failed on its bad input, as it must. The routed figures equal those of r06.
