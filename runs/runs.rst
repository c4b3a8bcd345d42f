Runs
====

One row for each run that decided something. Slack is the worst setup
slack at SS in mode func unless the record says otherwise; hold is the
worst hold slack. Area is the standard cell and macro area that the
placement reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 45eadd8
     - synthesis, depths 9 and 2
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 77,385 / 73,512
     - `r01 <r01_first_synthesis.rst>`_
   * - r02
     - 14f95ce
     - placement
     - -83.0
     - -1.55
     - +21 (ideal clocks)
     - not run
     - not run
     - 80,992
     - `r02 <r02_first_placement.rst>`_
   * - r03
     - 4ce3240
     - placement
     - -19.8
     - -0.20
     - +21 (ideal clocks)
     - not run
     - not run
     - 80,982
     - `r03 <r03_rtl_path_fixes.rst>`_
   * - r04
     - 551c2d1
     - bench, depths 2, 9 and 14
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - `r04 <r04_workload_depths.rst>`_
   * - r05
     - c0b0a17
     - placement, continuous integration
     - -19.8
     - -0.20
     - +20.9 (ideal clocks)
     - not run
     - not run
     - 80,982
     - `r05 <r05_ci_placement.rst>`_
   * - r06
     - 5c4b133
     - GDS and the whole sign-off
     - -401.6 (SS), -69.0 (FF), extracted
     - -47.6
     - +12.4 (SS), -0.9 (FF)
     - 0 before repair, 3 after
     - 58,357 router violations
     - 84,437
     - `r06 <r06_first_full_pass.rst>`_
   * - r07
     - d71ee62
     - placement, clock tree and global routing trials
     - +19.7 to -1,402 (placed)
     - see record
     - see record
     - 0 to 317
     - not run
     - see record
     - `r07 <r07_placement_trials.rst>`_
   * - r08
     - 1971ba9
     - GDS, continuous integration
     - -401.6 (SS), -69.0 (FF), extracted
     - -47.6
     - +12.4 (SS), -0.9 (FF)
     - 3 after repair
     - 58,357 router violations
     - 84,437
     - `r08 <r08_ci_full_flow.rst>`_
   * - r09
     - 4d7f6b8
     - GDS and the whole sign-off
     - -149.8 (SS), +118.6 (FF), extracted
     - -25.2
     - -20.6 (SS), -23.8 (FF)
     - 1 before repair, 1 after
     - 2,828 router violations
     - 84,775
     - `r09 <r09_routability.rst>`_
   * - r10
     - fa5d012
     - GDS, continuous integration
     - -185.7 (SS), +121.0 (FF), extracted
     - -37.8
     - +32.6 (SS), +10.5 (FF)
     - 0 before repair, 1 after
     - 2,355 router violations, 2,287 after mending
     - 84,837
     - `r10 <r10_port_budgets.rst>`_
   * - r11
     - 6f41219
     - GDS, continuous integration, sign-off runs stopped before their end
     - -186.0 (SS), +121.2 (FF), extracted; sign-off -173.4 (SS)
     - -37.9; sign-off -44.4
     - +32.6 (SS), +10.8 (FF); sign-off met
     - 0 before repair, 1 after
     - 2,287 router violations after mending; sign-off 2,530 markers
     - 84,837
     - `r11 <r11_fill_and_signoff_time.rst>`_
   * - r12
     - d82cf3a
     - GDS, continuous integration, sign-off of slack, electrical and parasitics; sign-off of routing, lvs and drc; whole sign-off run stopped before its end (r13 record); trials
     - -20.6 (SS), +138.6 (FF), extracted; sign-off -34.5 (SS)
     - -0.03; sign-off -0.43
     - +44.5 (SS), +20.1 (FF); sign-off met (+14.2)
     - 80 edges over the capacity given, none short of tracks
     - 0 router violations
     - 85,360
     - `r12 <r12_macro_band_holdback.rst>`_
   * - r13
     - c751375
     - GDS, continuous integration, sign-off of slack, electrical and parasitics; sign-off of routing, lvs, drc, power and ir; trials
     - -7.9 (SS), +139.4 (FF), extracted; sign-off -16.0 (SS)
     - -0.15; sign-off -0.47
     - +38.8 (SS), +19.7 (FF); sign-off met (+13.8)
     - 75 edges over the capacity given, none short of tracks
     - 0 router violations
     - 85,058
     - `r13 <r13_scan_enable_tree.rst>`_
   * - r14
     - bc5cfd9
     - GDS, continuous integration, sign-off of slack, electrical and parasitics; sign-off of power and ir; sign-off of routing, lvs and drc; trials
     - -6.5 (SS), +116.8 (FF), extracted; sign-off -16.9 (SS)
     - -0.01; sign-off -0.14
     - +44.0 (SS), +18.6 (FF); sign-off met (+11.2)
     - 131 edges over the capacity given, none short of tracks
     - 0 router violations
     - 85,066
     - `r14 <r14_upper_supply_mesh.rst>`_
   * - r15
     - ad7643f
     - GDS, continuous integration, sign-off of slack, electrical, parasitics, power and ir; trials
     - +15.1 (SS), +138.6 (FF), extracted; sign-off +5.7 (SS)
     - 0.00; sign-off 0.00
     - +50.1 (SS), +20.1 (FF); sign-off met (+10.2)
     - 229 edges over the capacity given, all with free tracks
     - 0 router violations
     - 84,959
     - `r15 <r15_band_grid_and_hold_buffers.rst>`_
   * - r16
     - 763dcef
     - whole sign-off run of r14's layout, ended: SIGNOFF FAIL on a stale pending row, slack and ir open
     - sign-off -16.9 (SS)
     - sign-off -0.14
     - sign-off met
     - as r14
     - sign-off drc clean in 306 windows
     - 85,066
     - `r16 <r16_whole_signoff.rst>`_
   * - r17
     - 810b17a
     - sign-off of power and ir on r15's layout with bumps as 16 um pads; trials of a denser M5 grid (stopped at global routing) and of the clock tree (two to GDS)
     - as r15; trials c1 +6.1, c6 -2.0 (SS, extracted)
     - as r15
     - as r15
     - as r15; trials 320 to 603 edges (M5 grid), 89 and 131 (clock tree)
     - as r15
     - 84,959
     - `r17 <r17_bump_pads_and_grid_trials.rst>`_
   * - r18
     - 4066f12
     - trial t4 with SUPPLY_PATCHES = 1 to GDS; sign-off of slack, power and ir on its layout
     - -4.3 (SS), +98.9 (FF), extracted; sign-off -10.4 (SS)
     - -0.004; sign-off -0.07
     - +50.2 (SS), +19.9 (FF); sign-off met (+11.0)
     - 90 edges over the capacity given
     - 0 router violations
     - 85,501
     - `r18 <r18_row_end_straps.rst>`_
   * - r19
     - 35b7974
     - GDS (trial c10 from t4's placement), sign-off of slack, power and ir
     - +7.1 (SS), +108.5 (FF), extracted; sign-off +1.4 (SS)
     - 0.00; sign-off 0.00
     - +41.5 (SS), +20.1 (FF); sign-off met (+10.8)
     - 122 edges over the capacity given
     - 0 router violations
     - 86,105
     - `r19 <r19_free_tap_delay.rst>`_
   * - r20
     - 1c17b60 (layout), 65a5e13 and 6449432 (trials)
     - whole sign-off of r19's layout; trials t9 and t10 to GDS, t11 to the
       ECO stage, t12 stopped at global route
     - sign-off +1.4 (SS); t9 -2.3, t10 -8.6 (SS), extracted
     - t10 -0.03
     - sign-off met (+10.8); t10 +45.5 (SS), +18.9 (FF)
     - t9 167, t10 192 edges over the capacity given
     - sign-off drc passed; t9 3, t10 0 router violations
     - 86,105; t9 84,658, t10 84,768
     - `r20 <r20_whole_signoff_and_supply_taps.rst>`_
   * - r21
     - 8075915 (layout); 83d682b (frozen RTL, repeated)
     - repaired reset logic to GDS, whole sign-off of its layout; trials t14
       to t21 (t14 to t20 stopped at or before global routing, t21 to GDS)
     - -16.1 (SS), +120.1 (FF), extracted; sign-off -23.3 (SS)
     - -0.11; sign-off -0.27
     - +41.3 (SS), +16.3 (FF); sign-off met (+8.9)
     - 342 edges over the capacity given
     - 0 router violations; sign-off drc passed
     - 84,805
     - `r21 <r21_reset_repair.rst>`_
   * - r22
     - 7814c3c (layout); 3e0637b (t28)
     - port control registers under their pins to GDS, whole sign-off of its
       layout; trials t22 to t28 (t22 to t25 stopped at or before global
       routing, t26 and t27 from routed databases, t28 to GDS and a whole
       sign-off stopped on slew)
     - +15.2 (SS), +142.2 (FF), extracted; sign-off +7.9 (SS)
     - 0.00; sign-off 0.00
     - +40.8 (SS), +20.1 (FF); sign-off met (+10.4)
     - 205 edges over the capacity given
     - 0 router violations; sign-off drc passed
     - 84,075
     - `r22 <r22_port_registers_under_pins.rst>`_
   * - r23
     - 4abe16b (layout)
     - supply taps and the nearer ungated trees to GDS, whole sign-off of its
       layout; trials t29 (taps alone, to GDS), t30 (nearer trees alone, to
       GDS) and t31 (row end straps, from r23's tree database to GDS)
     - +5.3 (SS), +157.0 (FF), extracted; sign-off +0.3 (SS)
     - 0.00; sign-off 0.00
     - +52.1 (SS), +20.1 (FF); sign-off met (+13.5)
     - 241 edges over the capacity given
     - 0 router violations; sign-off drc passed
     - 84,344
     - `r23 <r23_supply_taps_and_nearer_trees.rst>`_
   * - r24
     - 4c7807b (layout)
     - the clock input buffer over a VDD strap by the ECO on r23's routed
       database, to GDS, whole sign-off of its layout
     - +4.5 (SS), +157.0 (FF), extracted; sign-off +0.02 (SS)
     - 0.00; sign-off 0.00
     - +51.4 (SS), +20.1 (FF); sign-off met (+13.7)
     - 241 edges over the capacity given (r23's route stage)
     - 0 router violations; sign-off drc passed
     - 84,344
     - `r24 <r24_clock_input_buffer_on_supply.rst>`_
