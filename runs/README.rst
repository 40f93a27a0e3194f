Runs
====

One row a run that decided something. Timing is at the slow corner (SS, 0.63 V,
100 C) in func mode, with 5% derates and the locked uncertainties; before the
clock tree the clocks are ideal. Area is the placed design's (standard cells and
macros). A record of each run is beside this file. signoff.csv holds the
figures of the last recorded sign-off run; ``signoff run --record`` writes it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first full synthesis
     - b7897e4
     - detailed placement
     - -58.1
     - -293.6
     - -6.9
     - not routed
     - not routed
     - 37,080
     - trial_synthesis.rst
   * - cell rework
     - 5a463a2
     - detailed placement
     - -78.8
     - -1,782.6
     - -6.6
     - not routed
     - not routed
     - 34,317
     - placement_repair.rst
   * - setup repair at placement
     - 291b97e
     - detailed placement
     - +29.1
     - 0
     - -6.5
     - not routed
     - not routed
     - 34,282
     - placement_repair.rst
   * - first route, LVT clock tree
     - 291b97e
     - recovered database, GDS, sign-off (stopped)
     - +4.7
     - 0
     - +7.8
     - 0
     - 0
     - 35,897
     - clock_tree.rst, signoff_first.rst
   * - SLVT clock tree, gates for 64 registers
     - c31ef90
     - recovered database, GDS
     - +5.6
     - 0
     - +8.5
     - 0
     - 0
     - 36,133
     - clock_tree.rst
   * - ports buffered, shift constraints
     - 08fdba4
     - recovered database, GDS, whole sign-off
     - +17.4 (sign-off)
     - 0
     - +8.2 func, -12.6 shift
     - 0
     - 0 beyond stock rules (windows read)
     - 36,133
     - signoff_whole.rst, leakage.rst
   * - rebuilt with shift constraints
     - afb1a1c
     - recovered database, GDS, whole sign-off (FAIL)
     - +17.4 (sign-off)
     - 0
     - +8.2
     - 0
     - 0 beyond stock rules
     - 36,036
     - signoff_candidate.rst
   * - scan-enable tree repaired
     - 40ec847
     - recovered database, GDS, whole sign-off (PASS)
     - +11.7 (sign-off)
     - 0
     - +8.5
     - 0
     - 0 beyond stock rules
     - 36,052
     - signoff_candidate.rst
   * - layer scale, placement at the frozen outline
     - 7e33c4c
     - detailed placement
     - +36.4
     - 0
     - +18.9
     - not routed
     - not routed
     - 34,952
     - layer_scale.rst
   * - scan_en timed in shift (RTL of 7e33c4c)
     - 25084a6
     - recovered database, sign-off timing only
     - +9.2 (sign-off)
     - 0
     - +8.1
     - 0
     - 0
     - 36,782
     - signoff_final.rst
   * - re-closed block
     - cd701bf
     - recovered database, GDS, views, whole sign-off
     - +9.2 (sign-off)
     - 0
     - +8.1
     - 0
     - 0 beyond stock rules
     - 36,782
     - signoff_final.rst, leakage.rst
   * - release 1.0, fresh clone, two runs
     - 682b3b9
     - recovered database, GDS, views, whole sign-off with --release
     - +9.2 (sign-off)
     - 0
     - +8.1
     - 0
     - 0 beyond stock rules
     - 36,782
     - release_1_0.rst
   * - rail ECO, cells at the mean of their pins
     - before 43cd543
     - detailed route, 234 violations left; extraction refused the shorts
     - not extracted
     - not extracted
     - not extracted
     - 1,019
     - 234
     - not reported
     - eco_rail.rst
   * - rail ECO, spread cells and tap buffers, first RTL
     - before 43cd543
     - ECO database
     - -43.6 (layout's extraction)
     - -210.6
     - +6.4
     - 0
     - 0
     - 37,329
     - eco_rail.rst
   * - rail ECO, own clock leaves, whole sign-off
     - 3f6c429
     - ECO database, GDS, views, whole sign-off
     - +9.2 (sign-off)
     - 0
     - +8.1
     - 0
     - 0 beyond stock rules
     - 37,181
     - eco_rail.rst
   * - release 1.1, fresh clone
     - fea95c8
     - release 1.0's database held to its sums, ECO database, whole sign-off
       with --release, SIGNOFF PASS (32 checks)
     - +9.2 (sign-off)
     - 0
     - +8.1
     - 0
     - 0 beyond stock rules
     - 37,181
     - eco_rail.rst
   * - releases 1.0 and 1.1 rebuilt on the folded mainline
     - 825db37
     - clone of fea95c8, release 1.0's DEF and GDS and views/rail equal
     - as released
     - 0
     - as released
     - 0
     - as released
     - as released
     - grade_1100mhz.rst
   * - 1.1 GHz grade, first whole sign-off
     - e171243
     - recovered database, GDS, views, whole sign-off with --record, SIGNOFF
       PASS (31 checks); pin check failed on 339 pins
     - +12.7 (sign-off, 909 ps)
     - 0
     - +7.0
     - 0
     - 0 beyond stock rules
     - 37,556
     - grade_1100mhz.rst
   * - 1.1 GHz grade, pins at release 1.0's places
     - eaa7374
     - recovered database, GDS, views; pin check passes
     - +5.4 (flow, 909 ps)
     - 0
     - +8.9 (flow)
     - 0
     - not run
     - 37,674
     - grade_1100mhz.rst
   * - release 1.2 (1.1 GHz grade), fresh clone
     - 6a8e2f7
     - synthesis to GDS and views, whole sign-off with --release, SIGNOFF
       PASS (32 checks), project checks passing
     - +10.0 (sign-off, 909 ps)
     - 0
     - +8.7
     - 0
     - 0 beyond stock rules
     - 37,674
     - grade_1100mhz.rst
   * - held LIMIT write mend, 1.1 GHz grade laid out again, fresh clone
     - 03d845d
     - synthesis to GDS and views, whole sign-off with --record; the sign-off
       command was ended by the kernel's out-of-memory killer after frozen,
       with a CI run beside it
     - +15.2 (sign-off's slack check on the same DEF, 909 ps)
     - 0
     - +7.3
     - 0
     - not reached
     - 37,531
     - held_limit.rst
   * - held LIMIT write mend, the same clone alone
     - 03d845d
     - whole sign-off with --record, SIGNOFF PASS (31 checks), project
       checks passing
     - +15.2 (sign-off, 909 ps)
     - 0
     - +7.3
     - 0
     - 0 beyond stock rules
     - 37,531
     - held_limit.rst
   * - rounding slot and the lanes' sticky-bit fault
     - 213fae5
     - RTL simulation only: model test, slot testbench on 19 case folders,
       the fault's mutant killed at the ports
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - rounding_slot.rst
