Release 1.0
===========

Release 1.0 is commit 682b3b9. We cloned it fresh, with an empty HOME, and ran
``make signoff SIGNOFF_FLAGS=--release`` alone on the machine. The target
rebuilds synthesis, layout, ECO, leakage recovery, GDS and views from the
checkout, then runs ``signoff run --release`` with six jobs and the project's
scan shift, clock, Vt-mix, view and four-state checks. signoff/pending was
empty, so nothing was open.

We ran it twice on the same commit. The first clone sat outside the folder
that holds the locked limits, so its lock check was not applicable. The second
clone sat beside them and compared them. Both runs gave SIGNOFF PASS with the
same figures and the same built files, byte for byte.

Verdict
-------

The second run ended as below (its ``PASS`` and ``N/A`` lines, in order)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  bench        14 of 14 items passed, 104 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  coverage     11 of 11 items passed, 243 s
    PASS  crossings    8 of 8 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  frozen       25 of 25 items passed, 556 s
    PASS  placement    4 of 4 items passed, 1366 s
    PASS  lvs          7 of 7 items passed, 1449 s
    PASS  electrical   13 of 13 items passed, 2149 s
    PASS  parasitics   3 of 3 items passed, 2153 s
    PASS  slack        36 of 36 items passed, 2171 s
    PASS  corners      11 of 11 items passed, 2171 s
    PASS  grid         7 of 7 items passed, 2425 s
    PASS  rtl          7 of 7 items passed, 3933 s
    PASS  exceptions   3 of 3 items passed, 4011 s
    PASS  constrained  19 of 19 items passed, 4014 s
    PASS  clocks       16 of 16 items passed, 4014 s
    PASS  sdc          21 of 21 items passed, 4014 s
    PASS  macros       15 of 15 items passed, 4188 s
    PASS  gatesim      20 of 20 items passed, 4208 s
    PASS  power        4 of 4 items passed, 4289 s
    PASS  drc          3 of 3 items passed, 4580 s
    PASS  mutants      2 of 2 items passed, 4790 s
    PASS  ir           2 of 2 items passed, 4838 s
    PASS  routing      6 of 6 items passed, 5483 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 664 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS olkhon_pre: 32 passed; not applicable: antenna, levels

The first run printed the same lines with the same item counts, except that
its lock check was not applicable, so its verdict counted 31 checks passed.
The checks ran in parallel, so their order and times differ between the runs.
Of the run's figures, only the RTL simulation's wall time differed.

.. list-table::
   :header-rows: 1

   * - run
     - lock
     - verdict
     - wall time of make signoff
     - largest process
   * - first clone, outside the limits folder
     - not applicable
     - SIGNOFF PASS, 31 passed
     - 1 h 55 min 27 s
     - 24.4 GB
   * - second clone, beside the limits folder
     - compared, 2 of 2 passed
     - SIGNOFF PASS, 32 passed
     - 1 h 50 min 52 s
     - 24.3 GB

The project's own checks passed in both runs: scan shift (16 chains, 32,381
flops, 9,119 cycles), clock in three corners and two modes, Vt mix of the
closed and recovered databases, view ports (8 views agree on 384 signal bits
and 2 supplies), view timing (107, 104 and 106 points at SS, TT and FF, each
within 1.0 ps) and four-state.

Figures
-------

The record check compared the run's 19 main figures with runs/signoff.csv and
passed. The figures equal those of the recorded run (runs/signoff_final.rst).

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
   * - hold WNS, func and shift (ps)
     - +22.5
     - +13.1
     - +8.1
   * - setup WNS, shift (ps)
     - +697.9
     - +800.6
     - +857.1
   * - clk_core insertion, skew (clock script, ps)
     - 340.9, 34.4
     - 269.1, 26.1
     - 233.7, 25.0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis, routed
     - 112,347, 134,745
   * - Vt mix of the recovered database
     - RVT 85.4%, LVT 9.2%, SLVT 5.5%
   * - leakage recovery ([frozen])
     - 11,783 cells resized, none moved, added or removed, no net rerouted
   * - static IR drop
     - 1.87% (13.1 mV), SRAM power from typical views (estimate)
   * - power at TT, workload
     - 119.7 mW, of which SRAMs 52.4 mW (estimate)
   * - DRC, LVS
     - 0 violations (90,542 markers in 13 rules that stock blocks break too),
       7 of 7
   * - update cycles (bench)
     - 40,176 in the workload run, 50,020 at most, against 71,000
   * - coverage, mutants caught
     - 99.8% of lines, 97.9% of branches, 90% of all and 85% of control

Views
-----

The views below are the release's. The text views are committed in views/,
and the large ones are given by their SHA-256 in views/olkhon_pre.sha256. Both
runs built every file equal to these, and the rebuilt check compared the
committed text views with the built ones. The closed and recovered DEF files
that sign-off read (sha256 a69e5073f735 and 9e491f813985) are the ones named
in runs/leakage.rst.

.. list-table::
   :header-rows: 1

   * - view
     - delivered as
     - SHA-256
   * - olkhon_pre.gds
     - checksum
     - d71201ada73c479a0bffbfe4d9811d03f29cfcd3db20c351aec521401387fc3f
   * - olkhon_pre.lef
     - committed
     - 5648e24a611a41c16817e21bb8379c65548bc100d6209ce3371383bde8c9539f
   * - olkhon_pre_ss.lib
     - committed
     - 521671155e9f3c00ce0ba4f95d37bfd408a999afda2f865f19e3e939b34ad422
   * - olkhon_pre_tt.lib
     - committed
     - a5792659ff233618c64b3444a8448936addbe3a3d8b295883c612014c61c23bf
   * - olkhon_pre_ff.lib
     - committed
     - 1e347ec66ead77186c27a5dec70449bb18b43a2e333360def13f0605dd961830
   * - olkhon_pre.v (netlist)
     - checksum
     - 176f24cb93fc80552d4f7c8406c2b64d8dfcd81120b49e84fcf07e0d973aafaf
   * - olkhon_pre_physical.v (netlist with physical cells)
     - checksum
     - dde68566966113af564f2776a9f7b21f549bf5c63dcd2afb2d76566d94569a7d
   * - olkhon_pre.spef (one extraction corner)
     - checksum
     - 433b8ea965a183cf41a18b035e5abec0c803367af40091bf818d200c5471f84e
   * - olkhon_pre_func.sdc
     - committed
     - 61fd06bef22a4705d0c1a616828611e2d725b8dfe1cc8b5975dd8728e40440fa
   * - olkhon_pre_shift.sdc
     - committed
     - eaef86453482195f23c4f56658f5607bdb781fd92b59f9c357b1d645f5ba15c3

What was not run
----------------

* ATPG, and gate-level runs with timing (sign-off's gate-level runs are
  zero-delay).
* Equivalence is not a full proof: 724 of 99,232 compare points rest on
  20,000 random cycles, and scan was compared with scan_en at 0 only.
* DRC ran on 137 of the die's 682 windows.
* The SRAM views exist at the typical corner only, so timing through the
  macros, their power, leakage and the IR drop are estimates.
