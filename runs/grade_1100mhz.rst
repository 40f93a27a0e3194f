Speed grade at 1.1 GHz (release 1.2)
====================================

The grade is release 1.1's RTL built for clk_core at 0.909 ns at SS (0.63 V,
100 C) in release 1.0's outline and pins, signed off by
signoff/olkhon_pre_1100mhz.toml against its own locked limits. The plan is the
specification's section Speed grade at 1.1 GHz, and the review of that plan is
in doc/design_review.rst (SG-1 to SG-5, GR-1 to GR-9).

What changed and why
--------------------

* Source. The rail ECO's patch is folded into rtl/, model/, tb/, tests/ and
  design.json, so the mainline is release 1.1's source with ``olkhon_rail`` as
  an ordinary unit. The testbench and its bench data are release 1.1's, byte
  for byte.
* RTL. Nothing changed for the grade. The lane keeps its 8-cycle loop, and no
  stage was added anywhere.
* Constraints. clk_core's functional period is the variable
  ``CORE_PERIOD_PS``, which make passes as 909 and without which the
  constraints refuse to load. The crossing and reset bounds of one clk_core
  cycle follow it. design.json gives clk_core 0.909 ns, so the testbench, the
  gate-level runs and the power activity run at the grade's clock.
* Flow. The same scripts in the mainline's build folder: synthesis at 909 ps,
  floorplan at the frozen outline and pins, scan swap and stitching, power
  grid, placement, clock tree, routing, the ECO stage and the leakage
  recovery. Nothing in the scripts changed for the grade.
* Vt plan. Synthesis maps to RVT and LVT, repair may use SLVT, flops stay RVT
  and the clock tree SLVT, and the recovery swaps one Vt step up wherever 5 ps
  stay at 909 ps.
* Floorplan and clock. Release 1.0's: the same macro band, pins and trunk, and
  no useful skew.

Misses by class, before layout
------------------------------

``scripts/miss_classes.tcl`` timed release 1.0's databases at 909 ps at SS
(func, SPEF of each database, propagated clocks) and sorted every failing
setup endpoint by class. The table is in the specification (Timing classes).
In short, release 1.0's closed database (5_3_eco) missed on 454 endpoints, by
-60.8 ps at worst, in the factor and balancing multipliers, the egress gain
product and the egress port. Its recovered database (5_4_recover) missed on
1,959, by -86.5 ps, because the recovery had slowed 1,505 paths to about 5 ps
at 1.0 ns. The same script on the grade's own closed database reads::

    MISS_RUN db build/backend/5_3_eco.odb corner ss mode func clk_core_ps 909.0 clocked 1 parasitics spef worst_ps 21.7
    MISS total              endpoints     0 worst_ps     0.0 tns_ps       0.0

The first attempt closed, so no second or third was needed: synthesis at
909 ps and repair with the Vt allowance met every class without an RTL change.

Flow stages
-----------

The flow's own timing with both modes and the SS and FF corners loaded, from
each stage's log (source and scripts of commit 825db37).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - Vt mix RVT / LVT / SLVT
     - cells
   * - synthesis
     -
     -
     -
     - 117,914
   * - detailed placement (ideal clocks)
     - +29.0
     - +19.0
     - 72.0 / 23.0 / 5.0%
     - 124,424
   * - clock tree
     - +24.8
     - +8.0
     -
     -
   * - routing
     - +21.7
     - +4.0
     -
     -
   * - ECO (closed database)
     - +21.7
     - +7.2
     - 72.4 / 19.3 / 8.3%
     - 141,373
   * - leakage recovery
     - +5.1
     - +7.2
     - 77.6 / 15.2 / 7.2%
     - 141,373

The first whole run
-------------------

``make signoff-run SIGNOFF_FLAGS=--record`` on that database (commit e171243,
after ``make backend views-commit``) gave::

    PASS  frozen       25 of 25 items passed, 871 s
    PASS  lvs          7 of 7 items passed, 1034 s
    PASS  slack        36 of 36 items passed, 4311 s
    PASS  clocks       16 of 16 items passed, 6457 s
    PASS  ir           2 of 2 items passed, 6548 s
    PASS  faults       1 of 1 items passed, 849 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olkhon_pre_1100mhz: 31 passed; not applicable: antenna, levels, record

The project's scan shift (16 chains, 32,735 flops), clock, Vt-mix, view-port
and four-state checks passed, but the new pin check failed::

    LEF_PINS FAIL 339 of 386 pins differ from views/olkhon_pre.lef

The floorplan had placed the pins by region, as release 1.0's did, and the pin
placer's order within each region follows the netlist, which the new synthesis
changed. The same edges and regions are therefore not enough for the chip's
floorplan slot. The floorplan now places each signal pin at the place, layer
and size that release 1.0's abstract gives (views/olkhon_pre.lef), and fails
if a port is left without one. The new floorplan's 384 pins equal those of
release 1.0's floorplan DEF in name, layer, shape, place and orientation. The
view-timing check did not run in the first whole run, since make stopped at
the failing pin check; the three view checks now run with ``make -k``.

The constraints no longer default to 909 ps (review finding GR-2). With the
period passed by make, the databases came out byte for byte as before
(5_3_eco and 5_4_recover DEFs, GDS and synthesis netlist compared by sha256).

Flow against sign-off
---------------------

The flow reads the same constraints, derates and uncertainties as sign-off,
with the same propagated clock tree. They differ in the parasitics (the flow
extracts with the router's extractor and the kit's rules, sign-off with its
own extraction at each corner) and in sign-off's own copy of the sequential
Liberty. At SS in func, on the release run's database, the flow's timer was
run on the five worst endpoints of sign-off with its own SPEF and with
sign-off's:

.. list-table::
   :header-rows: 1

   * - endpoint
     - flow
     - flow with sign-off's SPEF
     - sign-off
   * - ``u_solve.g_lane[1].u_lane.product_re[44]``
     - +5.4 ps
     - +9.9 ps
     - +10.0 ps
   * - ``u_egress.g_part[2].product[28]``
     - +6.2 ps
     - +12.0 ps
     - +12.6 ps
   * - ``u_solve.g_lane[2].u_lane.product_re[45]``
     - +5.5 ps
     - +13.3 ps
     - +13.4 ps
   * - ``u_solve.g_lane[1].u_lane.m3_sum[23]``
     - +7.4 ps
     - +14.8 ps
     - +15.2 ps
   * - ``u_egress.g_part[2].product[29]``
     - +9.1 ps
     - +14.7 ps
     - +15.8 ps

With sign-off's SPEF the flow's timer agrees with sign-off within 1.1 ps, so
the difference of 4.6 to 7.8 ps is the extraction, and the flow is the more
pessimistic on every one of these paths. The flow's worst path (+5.4 ps, the
lane's product) is also sign-off's worst. The first whole run's database
showed the same: 5.1 to 7.2 ps in the flow against 12.7 to 15.9 ps in
sign-off, and within 0.4 ps of sign-off with its SPEF.

Releases rebuilt
----------------

``make release-rebuild`` on the folded mainline (commit 825db37, six
threads, 14 minutes) cloned commit fea95c8 into build/releases/1.1, built
release 1.0's database from its own source and the rail ECO on it, and ended::

    build/backend/5_4_recover.def: OK
    build/backend/olkhon_pre.gds: OK
    diff -r build/releases/1.1/views/rail views/rail
    RELEASES PASS: release 1.0's database and release 1.1's views rebuilt to their sums

So release 1.0's DEF and GDS keep the sums of runs/release_1_0.rst, and
release 1.1's text views and the sums of its GDS, netlists and SPEF equal
views/rail.

Release 1.2
-----------

Release 1.2 is commit 6a8e2f7. We cloned it fresh beside the locked limits,
with an empty HOME and a build folder of its own, and ran ``make signoff
SIGNOFF_FLAGS=--release`` alone on the machine (2 h 33 min, 24.0 GB at most).
It rebuilt synthesis, layout, ECO, leakage recovery, GDS and views from the
checkout, byte for byte as in the mainline's build (synthesis netlist and
recovered DEF compared by sha256), and ended::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       25 of 25 items passed, 955 s
    PASS  lvs          7 of 7 items passed, 1225 s
    PASS  slack        36 of 36 items passed, 4302 s
    PASS  clocks       16 of 16 items passed, 5881 s
    PASS  ir           2 of 2 items passed, 6106 s
    PASS  drc          3 of 3 items passed, 7498 s
    PASS  faults       1 of 1 items passed, 866 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS olkhon_pre_1100mhz: 32 passed; not applicable: antenna, levels

tb/pending was empty. The project's checks passed in the same run::

    CLOCK ss func sinks 32613 (SRAM pins 13), insertion 333.2 ps at u_solve.g_lane[3].u_lane.ring[1902]$_DFF_P_/CLK
    CLOCK ss func earliest 284.7 ps at u_balance.judge_excess[1]$_DFF_P_/CLK, skew 48.5 ps
    VT_MIX SLVT  12769 cells   9.0%  pass, max 32.0%
    VT_MIX RVT  113210 cells  80.0%  pass, min 30.0%
    VIEW_PORTS PASS 8 views agree on 384 signal bits and 2 supplies
    LEF_PINS PASS 386 pins, their order and the outline equal views/olkhon_pre.lef
    VIEW_ARCS PASS build/backend/views/olkhon_pre_ss.lib: 108 points within 1.0 ps
    SCAN PASS: 16 chains, 32735 flops, 9207 cycles
    FOURSTATE PASS

The clock script passed at SS, TT and FF in both modes (insertion 333.2,
264.3 and 231.6 ps, skew 48.5, 41.6 and 41.1 ps).

Figures
-------

Release 1.1 at 1.0 GHz (its whole sign-off run, runs/eco_rail.rst) against
the grade at 1.1 GHz (the release run). Clock, Vt and leakage figures are the
project's scripts, the rest sign-off's. SRAM figures are estimates from
typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 1.0 GHz
     - grade, 1.1 GHz
   * - setup WNS func SS / TT / FF (ps)
     - +9.2 / +146.0 / +206.4
     - +10.0 / +121.4 / +162.2
   * - setup WNS shift SS / TT / FF (ps)
     - +697.9 / +800.6 / +857.0
     - +605.0 / +707.3 / +762.9
   * - setup TNS, every corner and mode
     - 0
     - 0
   * - hold WNS SS / TT / FF, both modes (ps)
     - +22.5 / +13.1 / +8.1
     - +25.4 / +15.1 / +8.7
   * - clock insertion SS / TT / FF (ps)
     - 347.9 / 274.6 / 236.2
     - 333.2 / 264.3 / 231.6
   * - clock skew SS / TT / FF (ps)
     - 40.6 / 31.1 / 27.1
     - 48.5 / 41.6 / 41.1
   * - Vt mix SLVT / LVT / RVT
     - 5.5% / 9.3% / 85.2%
     - 9.0% / 11.0% / 80.0%
   * - leakage at TT, SRAMs included (sign-off)
     - 1.46 mW
     - 1.55 mW
   * - power at TT, workload (SRAMs)
     - 120.9 mW (52.4)
     - 139.1 mW (57.4)
   * - static IR drop
     - 1.87%
     - 2.07%
   * - cells at synthesis / routed
     - 115,155 / 137,753
     - 117,905 / 141,560
   * - utilization (sign-off)
     - 58.9%
     - 59.7%
   * - update cycles, workload / most
     - 40,176 / 50,020
     - 40,220 / 50,075
   * - DRC / LVS
     - 0 / 7 of 7
     - 0 / 7 of 7

The update cycles rise by 44 and 55 at the same RTL because pclk stays at
100 MHz, so the register accesses and crossings of a slot take more clk_core
cycles. Power rises by 15%, a little more than the clock, from the repair
buffers and the larger share of LVT and SLVT cells. The project's leakage
record of the grade is runs/leakage_1100mhz.rst (cell leakage 325.5 uW at
TT after the recovery, against 384.4 uW before it).

Worst paths
-----------

The five worst setup paths at SS in func (sign-off), all in the lane's
product and the egress gain product::

    +10.0 ps  u_solve.g_lane[1].u_lane.m2_sum[3]       to u_solve.g_lane[1].u_lane.product_re[44]
    +12.6 ps  u_egress.gain_minus_one[7]               to u_egress.g_part[2].product[28]
    +13.4 ps  u_solve.g_lane[2].u_lane.m1_carry[15]    to u_solve.g_lane[2].u_lane.product_re[45]
    +15.2 ps  u_solve.g_lane[1].u_lane.f_re[23]        to u_solve.g_lane[1].u_lane.m3_sum[23]
    +15.8 ps  u_egress.gain_minus_one[7]               to u_egress.g_part[2].product[29]

The worst hold path at FF, in both modes, is a scan link in the factor unit
(+8.9 ps in the flow, ``u_factor.u_mac.y_first[23]`` to
``u_factor.u_mac.l_im[11]/SI``).

Not run or not checked
----------------------

* ATPG and a gate-level run with timing. The sign-off gate-level runs are
  zero-delay, at the grade's clock.
* Equivalence rests on random simulation for part of the compare points
  (748 of 100,298 in the first whole run).
* The SRAM views are typical only, so every figure on a macro path, and the
  SRAM share of power and IR drop, is an estimate.
