r16: the whole sign-off run of r14's layout
============================================

``signoff run signoff/wolin_mxb.toml -j 8 --record`` ran the whole
configuration on r14's layout (the flow of commit bc5cfd9, which the CI run
of commit 763dcef repeated exactly), with the pending list of commit 763dcef,
from 07:05 UTC at the start of a session. The machine had 15 cores and
47 GB. The flow trials of r15 and their sign-off checks ran beside it with
their own output folders.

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
       0.14 ns in all, as the pending row gave it
   * - crossings, power
     - PASS; 238.58 mW

The port audits of both modes started at 07:47, once the timing sessions had
ended. Each searches from every port bit in turn, first with the path
exceptions held back and then with them. The first pass covered the 6,428
port bits that are not clock sources at 45 (func) and 50 (shift) bits a
minute, and the second ran at 31 and 34 bits a minute. The command's memory
scheduler held routing, lvs and ir until the audits end, and clocks, sdc,
constrained, exceptions, levels, goals and record read them.
