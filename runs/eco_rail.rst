Rail ECO (release 1.1)
======================

Release 1.0 streamed clipped weight parts when g_l 2^e_l ``|w|`` reached 1 on a
PA under its limit (review finding LS-3). The slot ``weak`` streamed 7 of them
and leaked 0.257 of a layer into another's null. Release 1.1 adds the rail test
of the specification (Balancing) as an ECO on release 1.0's recovered
database. Release 1.0's RTL, constraints and scripts are as they were, and
``make`` still rebuilds its database: ``make release-sums`` holds its DEF and
GDS to the sums in eco/release_1_0.sha256, which are those of
runs/release_1_0.rst.

What changed and where
----------------------

* RTL, in eco/rail.patch, which make applies to a copy of the source in
  build/eco/src. A new module ``olkhon_rail`` in the balancing controller keeps
  the peak of each layer's stored weight parts from the power stream (two
  register stages, then the peak registers), and multiplies each layer's gain
  by its peak as the evaluation reads that layer (operand registers, a
  carry-save product, then the add and compare). Three next states of the
  controller change: ``any_over`` also takes the rail, ``test_pass`` lowers a
  layer at the rail, and a back-off write of a layer that neither an over PA
  nor the rail asks for is dropped. The decision reads
  ``last_resolve || !best_valid`` in place of ``last_resolve``, so the rail
  alone never starts a re-solve (review findings RL-1 and RL-2).
* Model, cases and testbenches, in the same patch. The copy's generator writes
  its own cases, with the new slot ``rail`` and the folder ``rail_clipped``
  (that slot as release 1.0 balances it). The top testbench's zero-forcing
  check no longer allows for the egress range, and the unit testbench of the
  balancing drives the weight stream and has ten directed rail slots.
* Layout, in flow/eco_rail.tcl (stage 6_1_rail on 5_4_recover). The cells of
  ``olkhon_rail`` and of the changed next states are synthesized on their own,
  from RVT cells (eco/rail_cells.sv), and created in the database under
  ``u_balance``. Their inputs come from 312 tap buffers beside the released
  registers that they read (eco/rail_taps.txt), so a released net gains one
  small load and no long wire. Their outputs take over the D pins of
  ``any_over``, ``test_pass`` and ``gain_write_valid``, and the two loads of
  ``last_resolve`` outside its own next state.
* Placement. The placer spreads the new cells into free room with every
  released cell fixed, and they are legalized with every released cell locked.
* Clock. The 354 new flops hang on 30 leaf buffers of their own, on 11 branch
  nets of the released tree, so no released leaf gains a load. Each branch is
  the one whose leaf sinks' arrival plus 0.4 ps a micron to the group is least.
* Scan. The new flops are shared out over the 15 clk_core chains, each share
  ahead of its chain's first flop behind a buffer of its own, so the chains
  stay within one flop of each other (2,173 or 2,174, from 2,149 or 2,150).
* Repair sizes and buffers only the new cells and nets, since every released
  cell and net is held, and only the touched nets are routed again.

The ECO in figures (sign-off's frozen check against release 1.0's recovered
DEF, and the stage's own log)::

    ECO cells: 2518 created, 354 of them flops
    ECO taps: 312 tap buffers, 2 loads moved to the changed last_resolve
    ECO clock: 354 flops on 30 new leaves, on 11 branches, latest estimate 353.0 ps
    ECO scan: chain lengths 2149 2150 before, 2173 2174 after
    ECO: 3008 cells added, 0 changed or moved, 0 removed, 3541 nets routed again

.. list-table::
   :header-rows: 1

   * - frozen figure
     - goal
     - ECO
   * - cells_moved
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_added
     - at most 3,400
     - 3,008
   * - nets_rerouted
     - at most 4,500
     - 3,775

The 3,008 added cells are the 2,518 synthesized cells, 312 tap buffers, 30
leaf buffers, 15 scan buffers and 133 repair buffers. The bound of 3,400 leaves
about 20% for repair over the cells that the plan adds. sign-off counts 3,775
rerouted nets where the stage routed 3,541 again, since it also counts the
released nets whose wires the router moved beside them.

Before and after
----------------

Sign-off figures of release 1.0 (runs/release_1_0.rst) against the whole
sign-off run of the ECO database (commit 3f6c429, make eco-signoff with
--record). Clock and Vt figures are the project's scripts on each database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - setup WNS func SS / TT / FF
     - +9.2 / +146.5 / +205.8 ps
     - +9.2 / +146.0 / +206.4 ps
   * - setup WNS shift SS / TT / FF
     - +697.9 / +800.6 / +857.1 ps
     - +697.9 / +800.6 / +857.0 ps
   * - hold SS / TT / FF
     - +22.5 / +13.1 / +8.1 ps
     - +22.5 / +13.1 / +8.1 ps
   * - clock insertion SS / TT / FF
     - 340.9 / 269.1 / 233.7 ps
     - 347.9 / 274.6 / 236.2 ps (new flops)
   * - clock skew SS / TT / FF
     - 34.4 / 26.1 / 25.0 ps
     - 40.6 / 31.1 / 27.1 ps
   * - Vt mix (SLVT / RVT)
     - 5.5% / 85.4%
     - 5.5% / 85.2%
   * - cells at synthesis / placed
     - 112,347 / 134,745
     - 115,155 / 137,753
   * - utilization (sign-off)
     - 58.3%
     - 58.9%
   * - power at TT, workload
     - 119.7 mW
     - 120.9 mW
   * - static IR drop
     - 1.87%
     - 1.87%
   * - DRC / LVS
     - 0 / 7 of 7
     - 0 / 7 of 7

The worst paths of both databases are released paths. The new flops took the
latest clock of the block (347.9 ps at SS), 3 ps under the 350 ps limit, which
is what the choice of branch was for. The power scan's square of a lane's
weight reads 6.7 ps less slack in the layout's own timing than in release 1.0
(-0.2 against +5.6 ps), from the tap on the weight register, and sign-off's
worst setup slack is the same +9.2 ps as before.

Worst paths of the ECO logic at SS in func (``make eco-path-report``, the
layout's own extraction)::

    PATH func ss max slack 22.0 stages 13 from u_balance.u_rail.operand_gain[5]$_DFF_P_/QN to u_balance.u_rail.test_sum[21]$_DFF_P_/D
    PATH func ss max slack 40.9 stages 14 from u_balance.u_rail.operand_gain[5]$_DFF_P_/QN to u_balance.u_rail.test_sum[18]$_DFF_P_/D
    PATH func ss max slack 53.1 stages 14 from u_balance.u_rail.operand_gain[9]$_DFF_P_/QN to u_balance.u_rail.test_sum[20]$_DFF_P_/D
    PATH func ss max slack 57.1 stages 16 from u_balance.u_rail.operand_gain[3]$_DFF_P_/QN to u_balance.u_rail.test_sum[17]$_DFF_P_/D
    PATH func ss max slack 60.4 stages 13 from u_balance.u_rail.operand_gain[3]$_DFF_P_/QN to u_balance.u_rail.test_sum[19]$_DFF_P_/D

Closing the ECO
---------------

The stage was judged at global route and by its extraction before any sign-off
run. The runs that decided something:

.. list-table::
   :header-rows: 1

   * - run
     - what was seen
     - what followed
   * - cells at the mean of their pins, no tap buffers
     - global route overflow of 1,019 around the balancing unit, 234 router
       violations left after 14 minutes
     - the placer spreads the new cells with the released ones fixed; tap
       buffers beside the registers
   * - spread cells, tap buffers, rail test as first written (gain and peak
       read through an 8:1 select into the multiplier)
     - no overflow and a clean route; the ECO logic missed by up to 44 ps at
       SS
     - an operand stage ahead of the multiplier, and a lane stage ahead of the
       pair peaks, in the RTL
   * - new flops on released leaves, up to four each
     - a released flop's clock came 13 ps later (its leaf's slew rose from 26
       to 76 ps), and its path missed by 13 ps
     - new flops get leaf buffers of their own
   * - own leaves beside the nearest released leaf
     - insertion 353.8 ps at a new flop
     - the branch with the least estimated arrival: 347.9 ps
   * - whole sign-off on 9bbd5e5
     - electrical: 327 ps slew at SS on one new flop's scan input (limit
       320), fed by a released scan-in net stretched to the new flops
     - a buffer of its own at each chain's first flop; stopped the run
   * - whole sign-off on 3f6c429
     - SIGNOFF FAIL, 30 passed, faults failed: the fault moved a released
       flop onto its neighbour, so the ECO build stopped at its placement
       check, which sign-off counts as no catch
     - the fault moves the flop to a legal place (fea95c8); ``--only faults``
       then passed, 1 of 1
   * - release run on a fresh clone of fea95c8, empty HOME
     - SIGNOFF PASS, 32 passed; not applicable: antenna, levels
     - release 1.1 is fea95c8

The whole run on 3f6c429 ended as below (its verdict lines, in order)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  size         2 of 2 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 151 s
    PASS  bench        14 of 14 items passed, 160 s
    PASS  design       14 of 14 items passed, 353 s
    PASS  crossings    8 of 8 items passed, 500 s
    PASS  coverage     11 of 11 items passed, 533 s
    PASS  frozen       7 of 7 items passed, 659 s
    PASS  placement    4 of 4 items passed, 660 s
    PASS  equiv        6 of 6 items passed, 666 s
    PASS  grid         7 of 7 items passed, 2085 s
    PASS  electrical   13 of 13 items passed, 2205 s
    PASS  parasitics   3 of 3 items passed, 2208 s
    PASS  slack        36 of 36 items passed, 2222 s
    PASS  corners      11 of 11 items passed, 2222 s
    PASS  lvs          7 of 7 items passed, 2258 s
    PASS  power        4 of 4 items passed, 3026 s
    PASS  exceptions   3 of 3 items passed, 4397 s
    PASS  constrained  19 of 19 items passed, 4400 s
    PASS  sdc          21 of 21 items passed, 4401 s
    PASS  clocks       16 of 16 items passed, 4401 s
    PASS  ir           2 of 2 items passed, 4981 s
    PASS  macros       15 of 15 items passed, 5069 s
    PASS  rtl          7 of 7 items passed, 5146 s
    PASS  gatesim      20 of 20 items passed, 5565 s
    PASS  drc          3 of 3 items passed, 5783 s
    PASS  mutants      2 of 2 items passed, 6091 s
    PASS  routing      6 of 6 items passed, 6574 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    ERROR faults       0 of 1 items passed, 141 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL olkhon_pre-rail (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

Its figures are the rows olkhon_pre-rail of runs/signoff.csv. The project's
checks passed in the same run on the ECO database: scan shift (16 chains,
32,735 flops, 9,207 cycles), clock at 6 corners and modes, Vt mix, view ports
(8 views agree) and view timing (107, 104 and 106 points within 1.0 ps), and
the four-state run of the patched RTL.

Function
--------

* Model: 61 tests pass, among them the threshold at both signs and every
  scale, an update for the rail alone, a back-off held only by the rail, the
  54-step back-off and a scale pass replacing the peaks. Each new test was
  seen to fail on a model mutant.
* Top testbench on the patched RTL: every slot passes bit for bit and the
  zero-forcing comparison. update_cycles is 40,176 in the workload run and
  50,020 at most (weak_zero), against 71,000; the slot rail takes 10,855.
* Release 1.0's RTL with the new testbench, run once by hand: weak streams 7
  clipped parts with null leakage 0.257 and rail_clipped 4 with 0.24, and the
  zero-forcing check fails both. Every bench run repeats the data side on
  rail_clipped (the check must fail on it).
* After the ECO, weak streams no clipped part and leaks 0.0011, and rail leaks
  0.0005.
* Mutants: sign-off's draw caught 27 of 30 and 17 of 20 in control. The one
  drawn mutant in the new logic (``test_valid`` stuck at 1) is killed by the
  top and unit testbenches. 31 mutants of the rail logic and the changed lines,
  written by hand and run on the unit testbench once, were killed but for two
  that change no output (a rewrite of layer 0's flag in idle cycles, and
  ``op_layer`` in place of a select that is 0 whenever it is read).

Not run or not checked
----------------------

* The 54-step back-off has no top-level slot; the unit testbench and the
  model cover it.
* The runs of release 1.0's RTL against the new checks were made by hand and
  are not repeated in CI.
* The ECO's equivalence and its gate-level runs are sign-off's, against the
  resynthesized patched RTL; the project's own equivalence job covers the
  release flow's placed netlist only.
* The comment above the goals of release 1.1's configuration
  (signoff/olkhon_pre_rail.toml in commit fea95c8) names 2,471 synthesized
  cells and 23 leaf buffers, the counts of an earlier trial of the stage. The
  run's counts are those above, 2,518 and 30. The goals themselves are
  unaffected, and the mainline no longer holds that configuration, since
  release 1.1 is rebuilt and signed off from its own commit.

Release 1.1
-----------

Release 1.1 is commit fea95c8. A fresh clone with an empty HOME ran ``make
eco-signoff SIGNOFF_FLAGS=--release`` alone: release 1.0's DEF and GDS matched
their sums, and the ECO database was built and signed off. Its verdict lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  size         2 of 2 items passed, 109 s
    PASS  design       14 of 14 items passed, 148 s
    PASS  structure    7 of 7 items passed, 185 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 196 s
    PASS  coverage     11 of 11 items passed, 400 s
    PASS  placement    4 of 4 items passed, 401 s
    PASS  frozen       7 of 7 items passed, 718 s
    PASS  equiv        6 of 6 items passed, 726 s
    PASS  grid         7 of 7 items passed, 1586 s
    PASS  lvs          7 of 7 items passed, 2090 s
    PASS  crossings    8 of 8 items passed, 2098 s
    PASS  power        4 of 4 items passed, 3295 s
    PASS  rtl          7 of 7 items passed, 3501 s
    PASS  electrical   13 of 13 items passed, 3999 s
    PASS  parasitics   3 of 3 items passed, 4004 s
    PASS  slack        36 of 36 items passed, 4015 s
    PASS  corners      11 of 11 items passed, 4016 s
    PASS  ir           2 of 2 items passed, 4572 s
    PASS  gatesim      20 of 20 items passed, 5325 s
    PASS  exceptions   3 of 3 items passed, 5763 s
    PASS  clocks       16 of 16 items passed, 5765 s
    PASS  constrained  19 of 19 items passed, 5766 s
    PASS  sdc          21 of 21 items passed, 5766 s
    PASS  macros       15 of 15 items passed, 5782 s
    PASS  drc          3 of 3 items passed, 6204 s
    PASS  mutants      2 of 2 items passed, 6298 s
    PASS  routing      6 of 6 items passed, 6824 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 796 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS olkhon_pre-rail: 32 passed; not applicable: antenna, levels

The project's scan shift, clock, Vt-mix, view and four-state checks passed in
the same run.
