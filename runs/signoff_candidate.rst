Whole sign-off of the first release candidate
=============================================

We rebuilt the block from synthesis with the constraints of 950d0d2 and ran
the whole sign-off twice, each run alone with six cores. The first run found
the test-enable slews still over their limit, the second ran on the database
repaired for them and passed. Both runs finished. The second is recorded in
runs/signoff.csv, which ``signoff run --record`` writes.

First run: build/backend, flow of afb1a1c
-----------------------------------------

The database came from the flow of 950d0d2 (the bench change of afb1a1c does
not touch the layout). The run took 86 minutes and ended::

    OPEN  electrical   11 of 13 items passed, 2056 s
    FAIL  slack        36 of 37 items passed, 2065 s
            fail pending/hold/shift/*: nothing fails under the pending row olkhon_pre:slack:hold/shift/*: remove the row
    FAIL  gatesim      20 of 21 items passed, 3954 s
            fail pending/*: nothing fails under the pending row olkhon_pre:gatesim: remove the row
    SIGNOFF FAIL olkhon_pre (not signed off): 25 passed; failed: gatesim, slack; open: electrical

Shift-mode hold and the gate-level runs were clean, so only their pending rows
failed. The slew misses were the same 36 clock-gate test-enable pins as in the
run of signoff_whole.rst::

    fail slew/func/SS: 36 pins over; worst u_egress.u_data_gate.u_icg/SE 0.3346 ns (at most 0.32)

Cause and fix of the slew misses
--------------------------------

The flow's timer computes no slew on a net that case analysis holds constant,
and scan_en is held at 0 in func mode. repair_design therefore saw nothing to
repair on the scan-enable tree, even with port nets included. Sign-off reads
slews on held nets too. A BUFx2 leaf (rebuffer4) drove 23 loads and 40 fF over
about 130 um.

With the case analysis on scan_en and test_mode lifted, the flow's session
read 335.2 ps on u_egress.u_data_gate.u_icg/SE from sign-off's own SS
extraction, against sign-off's 334.6 ps. Commit 40ec847 lifts the holds around
repair_design in the clock-tree and ECO stages and puts them back before timing
repair. The rebuilt database has no slew or capacitance violator with both
ports free.

Second run: build/backend2, flow of 40ec847
-------------------------------------------

The run took 86 minutes and passed every check::

    PASS  lvs          7 of 7 items passed, 1144 s
    PASS  electrical   13 of 13 items passed, 1857 s
    PASS  slack        36 of 36 items passed, 1864 s
    PASS  gatesim      20 of 20 items passed, 4256 s
    PASS  drc          3 of 3 items passed, 4998 s
    PASS  mutants      2 of 2 items passed, 5115 s
    SIGNOFF PASS olkhon_pre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func (ps)
     - +11.7
     - +151.2
     - +218.0
   * - hold WNS, func (ps)
     - +24.6
     - +13.9
     - +8.5
   * - setup WNS, shift (ps)
     - +674.7
     - +786.6
     - +847.1
   * - hold WNS, shift (ps)
     - +24.6
     - +13.9
     - +8.5
   * - clk_core latency at the registers (ps)
     - 300.1
     - 238.6
     - 206.2

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 128,162, 22,539 um2 (57.2% of the core with the macros)
   * - wire length, vias
     - 816,858 um, 1,267,390
   * - detailed-route violations
     - 0
   * - DRC
     - 0 violations, 91,726 markers in 14 rules that stock blocks break too (137 of 682 windows)
   * - LVS
     - 7 of 7 items passed (metal and vias traced to the cells' pins, SRAMs as black boxes)
   * - static IR drop
     - 1.85% (12.9 mV) at the workload's power
   * - power at TT, workload
     - 118.9 mW, of which SRAMs 52.4 mW (estimate), clock 23.1 mW, leakage 1.45 mW
   * - coverage
     - 99.9% of lines, 98.0% of branches
   * - mutants caught
     - 93.3% of all, 80.0% of control

What these figures rest on, as the run's notes say:

* SRAM timing and power come from typical-only views, so paths through the
  macros, power and IR drop are estimates.
* Equivalence is not a full proof: 734 of 98,505 compare points rest on
  20,000 random cycles, and the scan outputs were compared with scan_en at 0
  only.
* DRC ran on 137 of the die's 682 windows.
* Power comes from a zero-delay run, so glitch power is left out.
* Six mutants survived the top testbench (gram and channel read registers,
  the factor issue term, the solve lane enable and read reset, and the factor
  run flag). The clock-gate unit testbench (``make unit-gating-mutants``)
  kills five. Mutant 94 drops the idle-phase term of the factor unit's issue
  condition, which is redundant in every state after reset, since the run
  flag and a phase other than idle are set and cleared at the same edges.

Gate-level runs from random starts
----------------------------------

The ten failing gate-level runs of the earlier whole run were not a design
fault. Their times were in picoseconds: the beats came at 1.5 and 2.5 ns, at
the first edges of the power-on reset, when an all-ones or random egress
register still held tvalid and the synchronizer's second stage had not yet
held the port. The specification allows beats in the first edges after the
reset pin falls. The egress monitor counted them as stray, while the reset
watch counted them as allowed late beats. The RTL reproduces them from an
all-ones start.

Commit afb1a1c leaves handshakes under a low reset pin to the reset watch and
adds a sentence on power-on beats to the specification. All ten runs then
passed from zero, all-ones and two random starts at RTL, and all gate-level
runs passed in both whole runs above. The stray-beat check still fails when a
beat arrives outside reset with no slot announced. A bench that leaves the
first slot unannounced reports "egress beat with no slot expected" at
12,923.5 ns in the conj run.

From a random start the RTL's assertions in olkhon_solve fire at the first
edge, before the reset has reached the unit, because their disable is the
synchronized reset itself. The RTL runs start from zeros, and the gate-level
runs carry no assertions, so no check sees this. It is listed, not fixed.

Project checks on the signed-off database
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - PASS: 16 chains, 32,140 flops, 9,059 cycles; chains 0 to 14 hold 2,133 or 2,134 flops, chain 15 (pclk) 138
   * - clock insertion and skew, func and shift
     - PASS: 333.2 / 264.1 / 228.6 ps insertion, 46.1 / 36.0 / 31.7 ps skew at SS / TT / FF
   * - Vt mix
     - PASS: SLVT 5.7%, LVT 7.9%, RVT 86.4%
   * - TT cell leakage, closed and recovered
     - 262.7 and 238.3 uW (SRAMs 1,160 uW, estimate)
   * - four-state reset run
     - PASS

The scan shift simulation took 69 minutes, most of it the simulator build of
the netlist. Its bad case (a broken chain) was seen to fail on an earlier
database and was not run again.

A rebuild of the clock tree, routing, ECO and recovery stages with eight
threads gave DEF files identical to those of the four-thread build that was
signed off.

Clean checkout
--------------

``make signoff`` ran on a fresh clone of commit 53f26e1 with an empty home
folder, from synthesis to GDS and views, then the sign-off command with the
scan shift simulation beside it, then the clock, Vt-mix and four-state checks.
It took about 90 minutes and exited 0::

    SIGNOFF PASS olkhon_pre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    CLOCK ss func PASS
    VT_MIX PASS
    SCAN PASS: 16 chains, 32140 flops, 9059 cycles
    FOURSTATE PASS

Its setup and hold slacks (+11.7 and +8.5 ps), cell count, power and IR drop
equal those above. The lock check had nothing to compare in the clone, since
the locked limits are kept outside the project; in the project's own checkout
it passed (2 of 2 items).
