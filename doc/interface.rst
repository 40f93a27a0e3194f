Olkhon-PRE interface
====================

Olkhon-PRE has two AXI4-Stream ports on clk_core (ingest from the beam-weight
neighbor, egress to the precoding array), a slot strobe, an APB3 slave on pclk
with two status outputs, and scan. Number formats and the slot sequence are in
the specification (doc/plan.rst); this document gives what is seen at the pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     -
     - south-west corner
     - core clock, 1.0 GHz (releases 1.0 and 1.1) or 1.1 GHz (speed grade)
   * - pclk
     - in
     - 1
     -
     - south
     - 100 MHz APB clock, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - rst_apb_n
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - s_axis_tdata
     - in
     - 128
     - clk_core
     - west
     - ingest beat
   * - s_axis_tvalid, s_axis_tlast
     - in
     - 1
     - clk_core
     - west
     - beat valid, last beat of a frame
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - west
     - beat taken when valid and ready are high at an edge
   * - m_axis_tdata
     - out
     - 128
     - clk_core
     - east
     - egress beat
   * - m_axis_tvalid, m_axis_tlast
     - out
     - 1
     - clk_core
     - east
     - beat valid, last beat of the slot
   * - m_axis_tready
     - in
     - 1
     - clk_core
     - east
     - precoding array takes the beat
   * - slot_start
     - in
     - 1
     - clk_core
     - south
     - strobe, one per frame; slot_start high at n edges is n strobes
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - south
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - south
     - byte address, bits 1 to 0 ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - south
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - south
     - read data, valid with pready
   * - apb_pready, apb_pslverr
     - out
     - 1
     - pclk
     - south
     - transfer end, error
   * - status_irq
     - out
     - 1
     - pclk
     - south
     - any enabled sticky flag in STATUS
   * - status_busy
     - out
     - 1
     - pclk
     - south
     - a frame is being captured, updated or streamed
   * - scan_en, test_mode
     - in
     - 1
     - 
     - south
     - scan shift enable, test mode (both 0 in functional mode)
   * - scan_in, scan_out
     - in, out
     - 16
     - clk_core, pclk
     - south
     - chains 0 to 14 on clk_core, chain 15 on pclk

Every output is driven by a register. ``m_axis_tready`` is the one input that
acts in its own cycle: it enables the egress output register, as AXI4-Stream
requires.

Streams
-------

Ingest beat layout. Gram beats carry one Gram store word each
(doc/plan.rst, Stores). A channel beat carries four antennas of one layer,
antenna 4j+k of the word in bits 32k+31 to 32k, I (Re h) in the low half and Q
(Im h) in the high half. Egress beats have the same layout with the scaled
weights q in place of h, in subband, layer, antenna-group order; beat 2n carries
antennas 8g to 8g+3 and beat 2n+1 antennas 8g+4 to 8g+7 of word n.

* ``s_axis_tready`` is high in idle and ingest, and low in update and egress
  and while the core is in reset. After the reset pin falls it can stay high
  for up to three edges; beats taken then belong to the aborted frame.
* The handshake is seen through an input register, so near the end of a frame
  ready is taken low early: once beat 1,278 is taken, ready is high only every
  other cycle until beat 1,279 is taken, and no beat can follow the last one
  into update. A pause of the neighbor there therefore shows ready low for one
  to three cycles. After beat 1,279 without tlast (a framing error) ready is
  low for up to two cycles while ingest returns to idle. A strobe that ends
  the capture once beat 1,278 is taken still leaves ready low for one cycle.
* ``m_axis_tvalid`` rises with the first egress beat and stays high until the
  last beat is taken; data and tlast are held while tready is low.
* A beat is taken at a rising edge of clk_core where valid and ready are both
  high.

Strobe and frame outcomes are specified in doc/plan.rst (Strobes and frames).

Registers
---------

Addresses are byte addresses; every register is 32 bits. Configuration
registers (rw) are copied to shadow registers in the cycle a frame's capture
starts, and act on that slot. The limits have no shadow: the balancing
controller converts LIMIT_0 to LIMIT_31 into Leff, one PA at a time, in the
first 600 cycles of the capture, and a LIMIT write that arrives meanwhile is
held (pready comes late) until the conversion ends. Result registers (ro) are written at the end of each slot's
balancing or by the events they count. Writing a read-only register, or any
access to an unmapped address, ends with ``apb_pslverr`` high and no effect.
A write to STATUS clears the flags whose bits are 1 (write one to clear).
In the rw registers and STATUS, bits that the table does not list read as 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - ro
     - 0x4F50_5245
     - identifier
   * - 0x004
     - IRQ_ENABLE
     - rw
     - 0
     - bits 5 to 0 enable the STATUS flags onto status_irq
   * - 0x008
     - STATUS
     - ro, w1c
     - 0
     - sticky flags: 0 slot done, 1 framing error, 2 overrun, 3 factor clamp,
       4 weight saturation (a stored weight saturated; no streamed component
       saturates), 5 back-off used; bit 8 busy (not sticky)
   * - 0x00C
     - ALPHA
     - rw
     - 0x0001_0000
     - alpha0, u32.24
   * - 0x010
     - ALPHA_STEP
     - rw
     - 0x0010_0000
     - alpha step, u32.24
   * - 0x014
     - GAIN_STEP
     - rw
     - 0x0000_1000
     - gain step, u16.16 in bits 15 to 0
   * - 0x020 + 4l
     - GAIN_INIT_l (l = 0 to 7)
     - rw
     - 0x0000_8000
     - starting gain of layer l, u16.15 in bits 15 to 0
   * - 0x040 + 4l
     - GAIN_FINAL_l
     - ro
     - 0
     - final gain of layer l in the last slot
   * - 0x080 + 4a
     - LIMIT_a (a = 0 to 31)
     - rw
     - 0xFFFF_FFFF
     - power limit of PA a, LSB^2 of the streamed weights summed over 16
       subbands and 8 layers
   * - 0x100
     - RESOLVE_CYCLES
     - ro
     - 0
     - longest re-solve issue window of the last slot
   * - 0x104
     - RESOLVE_COUNT
     - ro
     - 0
     - re-solves in the last slot (1 to 4)
   * - 0x108
     - LANES
     - ro
     - 4
     - lane count
   * - 0x10C
     - UPDATE_COUNT
     - ro
     - 0
     - gain updates in the last slot, those made for a layer at the rail
       included
   * - 0x110
     - BACKOFF_STEPS
     - ro
     - 0
     - back-off steps in the last slot (at most 54)
   * - 0x114
     - ALPHA_FINAL
     - ro
     - 0
     - alpha of the last re-solve
   * - 0x118
     - SLOT_COUNT
     - ro
     - 0
     - slots streamed since reset
   * - 0x11C
     - FRAME_ERRORS
     - ro
     - 0
     - framing errors since reset
   * - 0x120
     - OVERRUNS
     - ro
     - 0
     - overruns since reset
   * - 0x124
     - STRAY_BEATS
     - ro
     - 0
     - stray beats since reset (saturating)
   * - 0x128
     - DROPPED_FRAMES
     - ro
     - 0
     - owed frames drained since reset
   * - 0x12C
     - LAYER_SCALE
     - ro
     - 0
     - scale e_l of layer l in the last slot, bits 3l+2 to 3l (l = 0 to 7);
       the streamed weights of layer l carry the factor 2^e_l

Counters are 32 bits and wrap, except STRAY_BEATS.

APB transfers
~~~~~~~~~~~~~

The bridge takes an access in the setup phase, raises a request into clk_core
(four-phase handshake, address and data held in pclk) and ends the access phase
with pready once the acknowledge returns, 3 to 5 pclk cycles after penable,
back to back or not, with clk_core more than five times pclk, and up to 6 at
lower ratios, except in the cases of the table below. Requests and slot events
that meet on one register are ordered as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to a configuration register during a slot
     - takes effect at the next capture start
   * - LIMIT write during the Leff conversion
     - held until the conversion ends, then takes effect at the next capture
       start; pready comes up to the conversion's 600 clk_core cycles late (60
       pclk cycles at 10:1)
   * - capture start while a LIMIT write is held (a frame that ended early,
       then a new strobe)
     - the write ends in the start cycle and the new capture's conversion uses
       the written value, so no write is held for more than one conversion. A
       LIMIT write first answered in that start cycle is held through the new
       conversion, as at any capture start
   * - write in the same clk_core cycle as the capture start that copies it
     - the shadow takes the old value; the new one acts on the next slot
   * - STATUS write one to clear in the cycle a flag is set
     - the flag stays set (set wins)
   * - read of a result register while the slot ends
     - returns the old or the new value, whole, never a mix
   * - access while rst_core_n is low, or before core-ready returns
     - pready in the next cycle with pslverr high; no effect
   * - access in flight when rst_core_n falls
     - ends with pslverr high, or normally if its acknowledge had already
       risen; the write may or may not have taken effect before the reset,
       which clears it anyway
   * - access while rst_apb_n is low
     - pready stays low; the access is not taken
   * - first access after a reset ends
     - served normally once core-ready is high, and after an APB reset that
       dropped a held LIMIT write, once the core has ended that write's
       conversion

Power banks
~~~~~~~~~~~

The power scan reads and writes the banks during a re-solve; the balancing
controller only reads them, after the re-solve. A read and a write of one
address never fall in one cycle (asserted in the regfile wrapper).
