Clock insertion delay
=====================

The first routed database (clock tree of commit 291b97e's flow, LVT buffers,
one clock gate copy for each 256 registers) met setup and hold but missed the
insertion limit. The project's clock script, on the recovered database with its
extracted parasitics::

    CLOCK ss func sinks 32018 (SRAM pins 13), insertion 393.7 ps at u_balance.gain_square[66]/CLK
    CLOCK ss func earliest 356.9 ps at u_solve.stream_addr[1]/CLK, skew 36.8 ps
    CLOCK ss func SRAM clock pins 360.0 to 377.6 ps
    CLOCK ss func FAIL insertion 393.7 ps over 350 ps
    CLOCK tt func ... insertion 302.7 ps, skew 31.5 ps   PASS
    CLOCK ff func ... insertion 253.3 ps, skew 31.7 ps   PASS

Cause
-----

The latest clock path at SS, by stage::

    clk_core (in)                                   9.2
    clock_trunk_root/Y    BUFx24_L                  31.0    corner pin
    clock_trunk_tap/Y     BUFx24_L                  65.0    after the trunk wire
    five tree levels      BUFx16f/12f/6f_L         180.3
    u_icg_copy_7/GCLK     ICGx4_L                   32.3
    two levels behind the gate                      64.4
    register CLK                                   383.9

The tree builder balances every branch against the latest one, so the levels
behind the clock gates (two for groups of 256 registers) set the insertion of
the whole tree. The trunk from the corner pin to the centre of the sinks costs
about 100 ps, which the floorplan fixes.

Trials at the clock tree stage
------------------------------

Each trial changed one thing and was judged with the clock script on the tree
stage's database with placement estimates (these read about 28 ps above the
extracted figures of the same tree).

.. list-table::
   :header-rows: 1

   * - trial
     - insertion (ps)
     - skew (ps)
     - kept
   * - LVT, gates for 256 registers (as routed)
     - 421.7
     - 34.2
     -
   * - LVT, gates for 64 registers
     - 397.8
     - 29.0
     - yes
   * - as above, leaf clusters of 48 sinks instead of 24
     - 402.0
     - 31.6
     - no
   * - SLVT buffers and gates, gates for 64 registers
     - 344.0
     - 40.4
     - yes

Fix
---

The tree and its gates are SLVT, and each clock gate is copied for every 64
registers. The flops stay RVT, so the Vt mix moves by about 2,000 cells.
This departs from the plan's LVT list, which assumed an LVT tree of about
300 ps; the measured LVT tree of this 32,000-sink block did not get there.

Result
------

The same flow to the recovered database (run build/be2 of commit
c31ef90's flow), with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - corner (func)
     - insertion before (ps)
     - insertion after (ps)
     - skew before (ps)
     - skew after (ps)
   * - SS
     - 393.7
     - 323.5
     - 36.8
     - 40.8
   * - TT
     - 302.7
     - 257.7
     - 31.5
     - 33.8
   * - FF
     - 253.3
     - 223.7
     - 31.7
     - 30.6

The SRAM clock pins arrive 283 to 296 ps at SS, early against the registers,
which gives their inputs hold margin. Setup slack on the recovered database is
+5.6 ps and hold +8.5 ps by the flow's own extraction.
