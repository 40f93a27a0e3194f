Integration notes
=================

Olkhon-PRE is delivered as one hard block, ``olkhon_pre``, on ASAP7. The radio
SoC carries two copies, one per 100 MHz carrier. These notes are for the chip
team that places it; the pins and registers are in doc/interface.rst.

Views
-----

``make views`` writes the hand-off views into build/backend/views/ from the
recovered database: the LEF abstract, Liberty at the SS, TT and FF corners
(each written in a session of its own, from the constraints without the
driving-cell lines), the final netlist, the SPEF and the constraints.
``make gds`` writes the merged GDS. The SRAM macros are black boxes in the GDS,
as in the kit.

Placement in the floorplan
--------------------------

* The block's outline is fixed at RTL freeze (see doc/plan.rst). Its ingest pins
  are on the west edge, its egress pins on the east edge, and APB, slot strobe,
  status, scan, resets and pclk on the south edge. clk_core enters at the
  south-west corner.
* Put the beam-weight neighbor on the west side and the clock generator at the
  south-west corner. The precoding array may be distant: egress carries a
  550 ps output budget.
* Signal routing inside the block uses M2 to M7. M8 and M9 carry the block's
  power mesh; the M9 straps are its supply pins, and the chip's grid connects to
  them from above.

Clocks and resets
-----------------

* clk_core runs at 1.0 GHz, pclk at 100 MHz, asynchronous to each other.
  clk_core must be at least four times pclk.
* The clock tree's insertion delay from the clk_core pin is at most 350 ps, and
  its skew at most 80 ps, so that the block balances with the precoding array.
  The chip's tree should deliver clk_core to the pin with the array's latency
  less the block's.
* rst_core_n and rst_apb_n are asynchronous and active low. Each is
  synchronized inside the block on both edges, so the chip may drive them from
  any source. Hold each low for at least 16 clk_core and 4 pclk cycles.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay (max)
     - output delay (max)
   * - ingest, s_axis_*
     - clk_core
     - 450 ps
     - 450 ps
   * - egress, m_axis_*
     - clk_core
     - 550 ps
     - 550 ps
   * - slot_start
     - clk_core
     - 400 ps
     -
   * - APB and status
     - pclk
     - 4.0 ns
     - 4.0 ns
   * - scan (shift mode)
     - both
     - 4.0 ns
     - 4.0 ns

Delays count from the mean clock arrival at the block's port registers. Every
output is driven by a register. m_axis_tready is the exception among inputs:
it enables the egress output register in the same cycle, as AXI4-Stream
requires, and reaches about 130 flops.

Test
----

Full scan with 16 chains: chains 0 to 14 on clk_core, chain 15 on pclk.
scan_en and test_mode are 1 in shift mode and 0 in functional mode. Test mode
bypasses the reset synchronizers, so the resets act straight from the pins.
Both clocks shift at 100 MHz from their own pins.

Power
-----

Static IR drop is held within 3% on each rail with the SRAMs' fixed power
(3.0 mW for each 256x256, 1.8 mW for the 256x128 and 0.6 mW for each 64x64).
The chip's share of the drop comes on top of the block's, so the chip grid must
keep its own part within the chip's budget less the block's measured figure.
