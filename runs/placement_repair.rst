Placement without setup repair
==============================

After the balancing and register rework (commit 5a463a2) the placed design
missed at the slow corner, with ideal clocks, 5% derates and the 30 ps
uncertainty::

    worst slack max -78.8
    tns max -1782.6

The worst path ran from a balancing multiplier's operand register through the
Booth select and eight full adders of the carry-save tree::

    u_balance.g_multiplier[1].power[11]/QN (SDFHx1)   slew 268.9  184.0   184.0
    rebuffer1002/Y (BUFx3_SL)                 fanout 34        56.8   320.7
    ... 8 x FAx1 ...                                                1006.5
    slack                                                           -78.8

Cause
-----

* The operand register was the swapped scan flop SDFHx1, driving 17 fF with
  269 ps of slew. The layout scripts barred every SDF cell from use, so repair
  could not size it.
* The repair stage ran only repair_design. Setup repair was left to the clock
  tree stage, so placement reported the netlist as synthesis sized it.

Fix
---

* Only the SDFL cells stay barred; repair may size SDFH flops.
* The repair stage runs repair_timing -setup with a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
     - SLVT / LVT / RVT
   * - before (5a463a2)
     - -78.8
     - -1,782.6
     - -6.6
     - 54%
     - 4.1 / 17.5 / 78.5%
   * - after (291b97e)
     - +29.1
     - 0
     - -6.5
     - 54%
     - 4.0 / 17.2 / 78.8%

Hold is not repaired before the clock tree, so its figure is only a marker.

The timing repair put a string of seven inverters on one scan net, and the
floorplan check, which followed chains through at most six buffers, reported
chain 12 broken. The check now follows up to 24.
