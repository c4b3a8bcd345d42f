r16: the whole sign-off run of r14's layout
============================================

``signoff run signoff/wolin_mxb.toml -j 8 --record`` ran the whole
configuration on r14's layout (the flow of commit bc5cfd9, which the CI run
of commit 763dcef repeated exactly), with the pending list of commit 763dcef,
from 07:05 UTC at the start of a session. The machine had 15 cores and
47 GB. The flow trials of r15 and their sign-off checks ran beside it with
their own output folders.

It ended at 11:40 UTC, after 4 h 35 min, with this verdict:

::

   SIGNOFF FAIL wolin_mxb (not signed off): 25 passed; failed: clocks; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks in the order that they reported:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, bench, coverage, structure, placement, grid, equiv,
       rtl
     - PASS (frozen, rebuilt and antenna N/A); equivalence with ``scan_en``
       held at 0 and the scan outputs left out
   * - mutants
     - PASS, with the three survivors that the README lists (854 s)
   * - gatesim
     - PASS, 22 of 22 (857 s)
   * - drc
     - PASS in the 306 of 1,530 windows that the deck ran on (2,208 s);
       299,217 markers of 15 rules that stock blocks break too are not
       judged
   * - parasitics, electrical, corners
     - PASS (about 2,460 s)
   * - slack
     - OPEN: setup -16.9 ps at SS in mode func, 34 of 78,254 endpoints,
       0.14 ns in all, as the pending row gave it; hold +11.2 ps
   * - crossings, power, macros
     - PASS; 238.58 mW
   * - ir
     - OPEN: 7.1776% on VDD (50.2 mV at clkbuf_4_1__f__07082_) and
       9.7039% on VSS (67.9 mV at port 3's regional gate), as the pending row
       gave them
   * - exceptions, constrained, sdc
     - PASS; ``xbar_rst_n`` and ``ring_rst_n`` are timed by set_max_delay
       alone, with no port budget
   * - clocks
     - FAIL on the pending row alone: every one of the check's 16 items
       passed, and the row ``wolin_mxb:clocks:*``, which stood for a check
       that no run had judged, covered nothing
   * - lvs
     - PASS (the GDS's metal and vias traced to the cells' pins)
   * - routing
     - PASS, 5 of 5 (16,425 s into the run)
   * - goals
     - PASS: 2.611 reads per cycle
   * - levels, faults, record
     - N/A; record wrote the run's 14 figures to runs/signoff.csv

The clocks check found the port registers' skew within its bound at every
corner in both modes: 29.0 ps at SS, 28.2 ps at TT and 28.8 ps at FF for
``xbar_clk`` against 41.65 ps, over 8,997 port registers, and 0.4 ps for
``ring_clk`` over 34. The clock slew at TT was 44.8 ps at worst against
60 ps, and the tree reached all 34,326 clock pins in both modes. The
pending list now leaves the stale row out. Without it, every miss of this
run stands in the list, and the run would have ended OPEN.

The port audits of both modes started at 07:47, once the timing sessions
had ended. Each searches from every port bit in turn, first with the path
exceptions held back and then with them. The first pass covered the 6,428
port bits that are not clock sources at 45 (func) and 50 (shift) bits a
minute. The second ran at 31 and 34 bits a minute over its first half and
faster over the rest; shift ended at about 10:45 and func at about 11:03.
The command's memory scheduler held ir until the shift audit ended and
routing and lvs until the func audit ended, and clocks, sdc, constrained and
exceptions read the audits.
Beside the run, the machine carried r15's flow trials, the CI run of commit
f90e34c and a sign-off of slack, electrical, parasitics, power and ir on
r15's layout.

runs/signoff.csv is written by this run's ``--record`` and holds its main
figures (setup -0.016871 ns, hold 0.011154 ns, 238.58 mW, 149,920 cells);
the record check of a later whole run compares against it.
