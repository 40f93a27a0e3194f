Whole sign-off of the re-closed block
=====================================

We rebuilt the block from synthesis on the RTL with the layer scale (7e33c4c)
and the constraints that time scan_en in shift (25084a6), at the frozen
outline, and ran the whole sign-off alone with six cores and ``--record``. The
database is build/backend from commit cd701bf. A rebuild of the same stages
with four threads in another folder gave a byte-identical DEF.

The first start of this run was killed by the kernel's out-of-memory handler
after 17 minutes, at 23.5 GB, while a CI run and a timing run went beside it
and the scan simulation compiled. The second start ran with only the scan
simulation beside it.

Verdict
-------

The run took 119 minutes and ended as below (a selection of its lines)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       25 of 25 items passed, 806 s
    PASS  lvs          7 of 7 items passed, 962 s
    PASS  electrical   13 of 13 items passed, 2101 s
    PASS  slack        36 of 36 items passed, 2116 s
    PASS  constrained  19 of 19 items passed, 3664 s
    PASS  ir           2 of 2 items passed, 4695 s
    PASS  gatesim      20 of 20 items passed, 5084 s
    PASS  drc          3 of 3 items passed, 6188 s
    PASS  mutants      2 of 2 items passed, 6231 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 863 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olkhon_pre: 31 passed; not applicable: antenna, levels, record

The constraints now have 14 exceptions (13 before). Besides the 1 ns bound of
the crossings, scan_en launched against the other clock in shift is bounded by
one shift period of 10 ns. The faults check
planted the recovery that moves a cell, and [frozen] failed on it as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func (ps)
     - +9.2
     - +146.5
     - +205.8
   * - hold WNS, func (ps)
     - +22.5
     - +13.1
     - +8.1
   * - setup WNS, shift (ps)
     - +697.9
     - +800.6
     - +857.1
   * - hold WNS, shift (ps)
     - +22.5
     - +13.1
     - +8.1
   * - clk_core insertion, skew (clock script, ps)
     - 340.9, 34.4
     - 269.1, 26.1
     - 233.7, 25.0

The previous candidate had +11.7 ps of setup and +8.5 ps of hold at the same
corners (runs/signoff_candidate.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis, placed cells, cell area
     - 112,347, 134,745, 23,270 um2 (58.3% of the core with the macros)
   * - die, core
     - 302.346 x 217.080 um (65,633 um2, goal 65,620 to 65,640), 298.026 x 212.760 um
   * - wire length, vias
     - 850,158 um, 1,319,791
   * - detailed-route violations
     - 0
   * - DRC
     - 0 violations, 90,542 markers in 13 rules that stock blocks break too (137 of 682 windows)
   * - LVS
     - 7 of 7 items passed (metal and vias traced to the cells' pins, SRAMs as black boxes)
   * - static IR drop
     - 1.87% (13.1 mV) at the workload's power
   * - power at TT, workload
     - 119.7 mW, of which SRAMs 52.4 mW (estimate), clock 23.1 mW, leakage 1.46 mW
   * - leakage recovery ([frozen] figures)
     - 11,783 cells resized, none moved, added or removed, no net rerouted
   * - coverage
     - 99.8% of lines, 97.9% of branches
   * - mutants caught
     - 90% of all, 85% of control
   * - bench update cycles
     - 40,176 in the workload run, 50,020 at most
   * - scan shift (project script)
     - PASS, 16 chains, 32,381 flops, 9,119 cycles

Worst paths
-----------

``make path-report`` lists the paths below from the flow's timer with the
database's own parasitics, one corner a session. Its slack reads up to 5 ps
under sign-off's, whose extraction differs slightly.

Setup at SS in func, the five worst endpoints::

    slack 4.5 stages 18 u_egress.word_low[127] -> u_egress.g_part[7].product[31]
    slack 4.9 stages 24 u_egress.word_low[52] -> u_egress.g_part[3].product[27]
    slack 5.0 stages 19 u_balance.g_multiplier[0].digit_plus_one[11] -> u_balance.g_multiplier[0].term_sum[32]
    slack 5.1 stages 21 u_solve.g_lane[0].u_lane.m1_carry[17] -> u_solve.g_lane[0].u_lane.product_re[44]
    slack 5.6 stages 20 u_solve.g_lane[0].u_lane.collector[238] -> u_power_scan.g_lane[0].square_i[30]

.. list-table::
   :header-rows: 1

   * - path
     - what limits it
     - what we would try next
   * - egress, two paths
     - the gain product of a weight from the macro read register, 16 x 16
       bits with the narrowing at 15 - e
     - a second product stage; egress latency is free within the deadline
   * - balancing
     - one Booth digit row into the term sum of a 32 x 36 multiplier
     - recode the gain square once an evaluation, outside the loop
   * - lane
     - the carry-save stage of the lane's complex multiply (lane accumulate
       pipeline)
     - move the product's last adder into the rounding stage
   * - lane to power scan
     - the weight collector of lane 0 straight into the squarer of the power
       scan, across the array
     - a register at the power scan's input; the scan has cycles to spare

None of the five is a macro read bus, the factor broadcast or a lane
accumulate. In the same session the worst path from a macro's read data has
+641.5 ps (the read registers sit at the channel mouths), the factor broadcast
into the array +43.6 ps and the lanes' 40-bit accumulate +99.9 ps. The leakage
recovery takes every path down towards the 5 ps that it keeps; the closed
database had +30.0 ps.

Hold at FF, the worst endpoint in each mode::

    func  slack 8.2 stages 1 u_egress.gain_minus_one[8] -> u_egress.word_low[21]/SI
    shift slack 8.2 stages 1 u_egress.gain_minus_one[8] -> u_egress.word_low[21]/SI

Both are scan-chain hops between neighbouring egress flops. The next step
would be a hold margin of 10 ps in the ECO stage, at the cost of a few hundred
delay cells. The worst hold of scan_en into an SE pin is +31.6 ps at FF.

Clock arrival at SS (func and shift are equal)::

    clock gates  810 pins  218.8 to 284.2 ps
    SRAMs         13 pins  316.9 to 337.2 ps
    registers    insertion 340.9 ps, earliest 306.5 ps, skew 34.4 ps

The SRAM clock pins hang at the end of the register tree, under the macro
band, which is why they come last. The insertion is 9 ps under the 350 ps
limit. The next step would be a shorter trunk to the macro band, or the SRAM
pins on a branch of their own that starts higher up the trunk.

What was not run or rests on estimates
--------------------------------------

* SRAM timing and power come from typical-only views, so paths through the
  macros, power and IR drop are estimates.
* Equivalence is not a full proof: 724 of 99,232 compare points rest on
  20,000 random cycles, and scan was compared with scan_en at 0 only.
* DRC ran on 137 of the die's 682 windows.
* Power comes from a zero-delay run, so glitch power is left out.
* The release run (``--release`` on a fresh clone) was not part of this
  record. It followed on commit 682b3b9 (release_1_0.rst).
