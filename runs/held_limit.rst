Held LIMIT write, new layout of the 1.1 GHz grade
=================================================

A LIMIT write that arrives during the Leff conversion is held until the
conversion ends. Each capture start restarts the conversion from PA 0, and the
register file held the write while ``capture_start || limits_busy``, so a
neighbor that ended frames early and started new captures less than 600
cycles apart kept the write, and with it the APB bus, held without bound.

Fix
---

The register file remembers that a LIMIT write was held in the last cycle. A
capture start that finds the write already held ends the hold in its start
cycle, and the conversion that the capture starts one cycle later reads the
written value. A write first answered in a capture start cycle is held as
before, through that capture's conversion, which converts the old value. A
write is therefore held for one conversion at most (Olkhon-PRE interface, APB
transfers). The mend is one flop and its select in ``olkhon_regs`` (commit
bedda4e). It rests on every capture start restarting the conversion in the
next cycle, which the integration bench now checks at every capture start.

Tests
-----

Three tests in the integration bench (commit dcd55ef), run on the register
file before the mend (commit 6a476f7) and after it. pready is counted in pclk
cycles after penable, at clk_core 1 ns and pclk 10 ns.

.. list-table::
   :header-rows: 1

   * - test
     - before the mend
     - after the mend
   * - twelve one-beat captures 250 cycles apart, LIMIT_7 written 10 cycles
       after the first
     - pready after 334 cycles, the write ends 3,329 cycles after its capture
       start
     - pready after 26 cycles, the write ends in the first restart's start
       cycle
   * - one restart, then a correct slot; PA 9's root after its conversion
     - pready after 75 cycles; root 120, the old limit's
     - pready after 17 cycles; root 760, the written limit's
   * - write first answered in a restart's start cycle; PA 11's root
     - passes (held through the new conversion, root 120)
     - passes (held through the new conversion, root 120)

The bench printed on the register file before the mend::

    BENCH FAIL 369219000 write held across restarts: error 0 after 334
    BENCH FAIL 369219000 write held across restarts ended 3329 cycles after its capture start
    BENCH FAIL 369219000 held write did not end at the first restart
    BENCH FAIL 369222000 root of PA 7 is 65527 after the restarts
    BENCH FAIL 370139000 write held over a restart: error 0 after 75, ended 578 and returned 613 cycles past it
    BENCH FAIL 370142000 root of PA 9 is 120 after the restart
    BENCH FAIL 6 errors

and BENCH PASS after it. The third test fails on a register file that ends
any hold at a capture start, and the capture-start check fails on a sequencer
that does not restart the conversion from idle. The locked testbench passes on
the mended RTL (update cycles 40,220 in the workload run, as before).

Layout
------

The same scripts and settings as release 1.2, eight threads, from the mended
RTL. The flow's own timing, with both modes and the SS and FF corners loaded,
from each stage's log:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2, setup SS / hold FF (ps)
     - this layout, setup SS / hold FF (ps)
   * - synthesis (cells)
     - 117,914
     - 117,895
   * - detailed placement, ideal clocks
     - +29.0 / +19.0
     - +29.7 / +19.2
   * - clock tree
     - +24.8 / +8.0
     - +15.9 / +8.0
   * - routing
     - +21.7 / +4.0
     - +37.6 / +5.8
   * - ECO (closed database)
     - +21.7 / +7.2
     - +37.6 / +7.8
   * - leakage recovery
     - +5.1 / +7.2
     - +5.2 / +7.8
   * - cells routed
     - 141,373
     - 140,968

Routing and the ECO stage ended with no DRC violation and no antenna
violation. The ECO added 2,913 cells and routed 6,552 nets again. After the
recovery the Vt mix is 79.7% RVT, 12.1% LVT and 8.2% SLVT, and the flow reads
59.2% utilization. The flow's five worst setup paths at SS are in the solve
array's position counter and the lanes' products (+5.2 to +7.7 ps), and its
worst hold path at FF, in both modes, is the APB write data input (+7.8 ps).
The pin check holds the abstract's 386 pins, their order and the outline to
release 1.0's, and the view-port and view-timing checks pass.

Sign-off
--------

The first ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
03d845d, beside the locked limits and with an empty HOME, rebuilt synthesis,
layout, GDS and views byte for byte as in the mainline's build (synthesis
netlist, recovered DEF and GDS compared by sha256). Its sign-off command
passed lock, size, design, structure, bench, coverage, equivalence, crossings
and frozen, and was then ended by the kernel's out-of-memory killer at 22.2 GB,
while a CI run of the project shared the machine::

    PASS  frozen       25 of 25 items passed, 1067 s
    /bin/bash: line 10: 29333 Killed                  signoff run signoff/olkhon_pre_1100mhz.toml ...
    Out of memory: Killed process 29333 (python3) total-vm:27007220kB, anon-rss:22211396kB

Its project checks passed on the same database (clock, Vt mix, view ports,
pins and view timing), and we then ended the make target, whose scan
simulation was still being built. We ran the same command again in that clone with
nothing else on the machine but the scan shift simulation that make starts
beside it, and raised the out-of-memory score of the scan build's processes
so that the kernel would end them first. It gave::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        14 of 14 items passed, 215 s
    PASS  coverage     7 of 7 items passed, 354 s
    PASS  frozen       25 of 25 items passed, 824 s
    PASS  lvs          7 of 7 items passed, 1148 s
    PASS  slack        36 of 36 items passed, 3733 s
    PASS  ir           2 of 2 items passed, 7008 s
    PASS  clocks       16 of 16 items passed, 7074 s
    PASS  mutants      2 of 2 items passed, 7086 s
    PASS  gatesim      20 of 20 items passed, 7205 s
    PASS  drc          3 of 3 items passed, 8069 s
    PASS  faults       1 of 1 items passed, 1090 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olkhon_pre_1100mhz: 31 passed; not applicable: antenna, levels, record

The project's checks passed in the same run::

    CLOCK ss func sinks 32614 (SRAM pins 13), insertion 334.0 ps at u_solve.g_lane[3].u_lane.rhs_word[83]$_DFF_P_/CLK
    CLOCK ss func earliest 303.7 ps at u_solve.g_lane[0].u_lane.collector[67]$_DFF_P_/CLK, skew 30.3 ps
    VT_MIX SLVT  11509 cells   8.2%  pass, max 32.0%
    VT_MIX RVT  112361 cells  79.7%  pass, min 30.0%
    VIEW_PORTS PASS 8 views agree on 384 signal bits and 2 supplies
    LEF_PINS PASS 386 pins, their order and the outline equal views/olkhon_pre.lef
    VIEW_ARCS PASS build/backend/views/olkhon_pre_ss.lib: 108 points within 1.0 ps
    SCAN PASS: 16 chains, 32736 flops, 9208 cycles
    FOURSTATE PASS

The clock script passed at SS, TT and FF in both modes (insertion 334.0,
267.9 and 234.8 ps, skew 30.3, 26.0 and 27.7 ps). Coverage counts the
clock-ratio bench beside the locked one. The bridge's wait state stays
unreached by both, and coverage passes without it (99.3% of lines and 96.9% of
branches by the locked bench alone, which is what binds at a release).

Figures
-------

Release 1.2 (its release run, runs/grade_1100mhz.rst) against this layout (the
run above). Clock and Vt figures are the project's scripts, the rest
sign-off's. SRAM figures are estimates from typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this layout
   * - setup WNS func SS / TT / FF (ps)
     - +10.0 / +121.4 / +162.2
     - +15.2 / +128.7 / +171.4
   * - setup WNS shift SS / TT / FF (ps)
     - +605.0 / +707.3 / +762.9
     - +624.1 / +718.1 / +770.2
   * - setup TNS, every corner and mode
     - 0
     - 0
   * - hold WNS SS / TT / FF, both modes (ps)
     - +25.4 / +15.1 / +8.7
     - +23.2 / +13.4 / +7.3
   * - clock insertion SS / TT / FF (ps)
     - 333.2 / 264.3 / 231.6
     - 334.0 / 267.9 / 234.8
   * - clock skew SS / TT / FF (ps)
     - 48.5 / 41.6 / 41.1
     - 30.3 / 26.0 / 27.7
   * - Vt mix SLVT / LVT / RVT
     - 9.0% / 11.0% / 80.0%
     - 8.2% / 12.1% / 79.7%
   * - leakage at TT, SRAMs included (sign-off)
     - 1.55 mW
     - 1.51 mW
   * - power at TT, workload (SRAMs)
     - 139.1 mW (57.4)
     - 135.1 mW (57.4)
   * - static IR drop
     - 2.07%
     - 2.07%
   * - cells at synthesis / routed
     - 117,905 / 141,560
     - 117,886 / 140,968
   * - utilization (sign-off)
     - 59.7%
     - 59.5%
   * - update cycles, workload / most
     - 40,220 / 50,075
     - 40,220 / 50,075
   * - mutants, all / control
     - 90% / 85%
     - 90% / 85%
   * - DRC / LVS
     - 0 / 7 of 7
     - 0 / 7 of 7

Worst paths
-----------

Sign-off's setup slack at SS in func is +15.2 ps, against +5.2 ps in the
flow, whose five worst paths end in the solve array's right-hand-side
register and the lanes' products::

    PATH func ss max slack 5.2 stages 15 from u_solve.position[5]$_SDFFE_PP1P_/QN to u_solve.rhs_left[0]$_SDFFE_PP0P_/D
    PATH func ss max slack 6.0 stages 15 from u_solve.position[5]$_SDFFE_PP1P_/QN to u_solve.rhs_left[1]$_SDFFE_PP0P_/D
    PATH func ss max slack 7.0 stages 17 from u_solve.g_lane[2].u_lane.m1_carry[35]$_DFF_P_/QN to u_solve.g_lane[2].u_lane.product_im[45]$_DFF_P_/D
    PATH func ss max slack 7.2 stages 17 from u_solve.g_lane[1].u_lane.m3_carry[24]$_DFF_P_/QN to u_solve.g_lane[1].u_lane.product_im[45]$_DFF_P_/D
    PATH func ss max slack 7.7 stages 17 from u_solve.g_lane[1].u_lane.m1_carry[17]$_DFF_P_/QN to u_solve.g_lane[1].u_lane.product_re[45]$_DFF_P_/D
    LATENCY func ss sram pins 13 min 321.5 max 330.6
    PATH func ff min slack 7.8 stages 2 from apb_pwdata[9] to u_apb_bridge.pwdata[9]$_DFF_P_/D

Not run or not checked
----------------------

* No ``--release`` run has been made of this layout, so it is signed off but
  not a release.
* ATPG and a gate-level run with timing. The sign-off gate-level runs are
  zero-delay, at the grade's clock.
* Equivalence with the RTL rests on random simulation for 747 of 100,301
  compare points, and sign-off's DRC read 137 of the die's 682 windows.
* The SRAM views are typical only, so every figure on a macro path, and the
  SRAM share of power and IR drop, is an estimate.
* The bridge's wait state is covered only by the bridge's unit testbench,
  whose late acknowledge stands in for a synchronizer that resolves late.
