Integration notes
=================

Olkhon-PRE is one flat hard block, ``olkhon_pre``, on ASAP7 with nine SRAM
macros. It computes the power-balanced precoding weights of one 100 MHz
carrier, so the radio SoC places two copies. The beam-weight neighbor streams
into the west edge, the weights leave the east edge for the precoding array,
and APB, slot strobe, status, resets and scan share the south edge, with
clk_core at its west end. The ports, streams and registers are specified in
Olkhon-PRE interface, and the algorithm, clocks and resets in Olkhon-PRE
specification.

These notes are for the chip team. The figures of the run are read from the
hand-off database by ``make integration-figures`` into an included file, so
they change only with the database.

.. include:: integration_figures.rst
   :start-after: .. begin source
   :end-before: .. end source

Release 1.1
-----------

Release 1.1 is the rail ECO on release 1.0's database (Olkhon-PRE
specification, Balancing). Each evaluation of the balancing controller now
also tests every layer against the egress range with g_l M_l 2^e_l, where M_l
is the largest stored weight part of the layer, and lowers the gain of a layer
at the rail as it lowers those of an over PA. No streamed weight part
saturates any more, so a slot that clipped on release 1.0 (a strong gain on a
PA under its limit) now streams slightly lower gains on that layer and keeps
its nulls. What the chip sees:

* Ports, pins and their places, the outline, the supplies and the clock pin are
  those of release 1.0. The register map has no new register.
* STATUS bit 4 (weight saturation) is now set only by a stored weight that
  saturated. Egress can no longer clip.
* UPDATE_COUNT counts the updates made for the rail as well, and BACKOFF_STEPS
  the back-off steps. A ninth evaluation that only the rail holds over starts
  the back-off rather than another re-solve, so the back-off flag can be set
  in a slot whose PAs were all under their limits.
* The deadline holds: the longest bench slot takes 50,020 cycles against
  71,000, as before.
* The views of release 1.1 are in views/rail, built from the ECO database as
  those of release 1.0 were. views/ keeps release 1.0's.
* The SPEF is also named for each corner that sign-off times
  (olkhon_pre_ss.spef for the slow corner with max RC, olkhon_pre_tt.spef,
  olkhon_pre_ff.spef for the fast corner with min RC). The kit has one set of
  extraction rules, which sign-off also uses at every corner, so the three files
  are the same extraction and views/rail/olkhon_pre.sha256 gives them one sum.
* The clock tree gained 30 leaf buffers for the ECO's 354 flops. The insertion
  delay and skew of the ECO database are in runs/eco_rail.rst.
* The 15 clk_core scan chains are 2,173 or 2,174 flops long, up from 2,149 or
  2,150. The pclk chain is unchanged.

Held LIMIT write
----------------

The 1.1 GHz grade's layout in views/1100mhz carries the register file's mend
for a LIMIT write held during the Leff conversion (Olkhon-PRE interface, APB
transfers). A capture that starts while the write is held now ends the hold,
and its own conversion uses the written value, so pready is never held for
more than one conversion (600 clk_core cycles). Releases 1.0, 1.1 and 1.2 do
not carry it. In them each capture start during the hold restarts the
conversion and holds the write for a whole further conversion, so a neighbor
that keeps ending frames early and restarting captures can hold the APB bus,
reads included, for as long as it does so. A chip on one of those releases
should not write LIMIT registers while the neighbor can send short frames.

Nothing else that the chip sees changed: ports, pins and their places, the
outline, registers, modes and port budgets are the grade's. The views are new,
since the block was laid out again from the mended RTL.

Speed grades
------------

The block comes in two grades, which drop into the same floorplan slot. The
1.0 GHz grade is release 1.1's RTL, and the 1.1 GHz grade is that RTL with the
held LIMIT write mend. They have the same outline, pins, pin order and layers (one
LEF abstract), the same macros, modes, port budgets in picoseconds, supplies
and scan chains. Only clk_core's functional period differs.

.. list-table::
   :header-rows: 1

   * - grade
     - clk_core at SS, func
     - views
     - database
   * - 1.0 GHz (release 1.1)
     - 1.0 ns
     - views/rail
     - the rail ECO on release 1.0's database
   * - 1.1 GHz
     - 0.909 ns
     - views/1100mhz
     - its own synthesis and layout at 0.909 ns, with the held LIMIT write
       mend

What differs for the chip:

* Liberty. The grade's timing views are its own, at SS, TT and FF. Its port
  arcs differ from the 1.0 GHz grade's by the clock tree and the paths behind
  the ports, so a chip built with one grade must be timed with that grade's
  views.
* SDC. The grade's constraint views give clk_core a period of 0.909 ns in
  func. The crossing and reset bounds of one clk_core cycle are 0.909 ns. The
  shift mode and pclk are unchanged.
* Power. Switching power rises with the clock, so the workload's power at TT
  is higher, and the SRAM powers of the IR analysis scale by 1.1. The grade's
  figures are in runs/grade_1100mhz.rst.
* The LEF is the same: ``make views-pins`` holds the grade's abstract to
  release 1.0's, pin by pin, in order and on the same layers and outline.
* The update deadline is the same 71,000 cycles, which is 64.5 us at 1.1 GHz.

Take views/1100mhz for a chip that runs clk_core at 1.1 GHz, and views/rail for
one at 1.0 GHz. The grade's text views and the sums of its GDS, netlists and
SPEF are in views/1100mhz, and views/README.rst lists every folder.

Views
-----

The views in views/ are those of release 1.0 (commit 682b3b9), which a fresh
clone rebuilt byte for byte in its release run. The text views are committed.
The GDS, the two netlists and the SPEF are too large to commit, so views/ holds
only their sha256 sums, and we hand over the files that match them. ``make views`` writes every
view from the recovered database into the build folder, and ``make
views-commit`` copies the text views and the sums into views/.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners and modes
     - in views/
   * - abstract
     - olkhon_pre.lef
     -
     - file
   * - timing
     - olkhon_pre_ss.lib, olkhon_pre_tt.lib, olkhon_pre_ff.lib
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), func
     - file
   * - constraints
     - olkhon_pre_func.sdc, olkhon_pre_shift.sdc
     - func, shift
     - file
   * - layout
     - olkhon_pre.gds
     -
     - sha256
   * - netlist
     - olkhon_pre.v (no fill, decap or tap cells)
     -
     - sha256
   * - physical netlist
     - olkhon_pre_physical.v (every instance, with supplies)
     -
     - sha256
   * - parasitics
     - olkhon_pre.spef
     - all three corners
     - sha256

* One SPEF serves every corner because the kit has one set of extraction
  rules. The corners differ only in their cell libraries.
* The constraint views are plain SDC, written by the timer from the block's
  constraints, and need none of the project's scripts. They carry the 5%
  derate on cells and nets and the 10% derate on the SRAMs.
* The Liberty views are written in func mode, one corner a session, from the
  func constraints without the driving cells, which would otherwise be counted
  into every arc.
* Every output has two arcs from its clock edge. The early arc carries
  ``sdf_cond : "1'b1"``, as the writer produces it, and the late arc has no
  condition. The condition is always true, so a tool must keep both arcs and
  not treat the early one as state-dependent.
* The SRAM views are typical only. Paths through the macros carry 10% derate
  at every corner, and every figure that rests on the SRAMs (their timing,
  power and leakage, and the IR drop) is an estimate.
* The SRAMs are black boxes in the GDS, as in the kit.

.. include:: integration_figures.rst
   :start-after: .. begin checksums
   :end-before: .. end checksums

Outline and pins
----------------

The outline was fixed at RTL freeze. Ingest pins are on the west edge and
egress pins on the east edge, both below the macro band along the north edge.
All other pins are on the south edge. The beam-weight neighbor should be placed
on the west side and the clock generator at the south-west corner.

.. include:: integration_figures.rst
   :start-after: .. begin pins
   :end-before: .. end pins

* apb_paddr bits 1 and 0 are not read, since registers are 32-bit words at
  byte addresses.
* The abstract obstructs M1 to M7 over the interior. A band of 2 um along the
  edges keeps the block's own wires to the pins, so the chip can reach each pin
  on its track. On M8 and M9 only the block's straps are obstructed.
* Signals inside the block use M2 to M7.

Supply pins
~~~~~~~~~~~

M8 and M9 carry the block's power mesh, and its M9 straps are the supply pins.
The IR analysis puts an ideal supply on every strap, so the chip's grid must
connect to all of them.

.. include:: integration_figures.rst
   :start-after: .. begin supply
   :end-before: .. end supply

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - setup uncertainty
     - hold uncertainty
   * - clk_core
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 10 ps
   * - pclk
     - 10 ns
     - 10 ns
     - 300 ps
     - 10 ps

The two clocks are asynchronous. In func mode clk_core must be at least four
times pclk. Every crossing inside the block goes through a synchronizer or a
handshake word held stable, so the chip needs no phase relation between
them.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock report measures the late arrival of the rising clk_core edge from
its pin at every register and SRAM clock pin, with extracted parasitics and the
derates. The limits are 350 ps insertion delay and 80 ps skew at every corner.
Insertion is the latest arrival, and skew the latest less the earliest. The
tree is the same in both modes.

.. include:: integration_figures.rst
   :start-after: .. begin clock-tree
   :end-before: .. end clock-tree

The port budgets below count from the mean clock arrival at the block's port
registers. The sign-off report gives that mean, and the skew among the port
registers, for both clocks.

.. include:: integration_figures.rst
   :start-after: .. begin port-clocks
   :end-before: .. end port-clocks

To balance the block with the precoding array, the chip's tree must deliver
clk_core to the block's pin earlier than to the array's registers by the
clk_core mean at the corner in question. The same holds for the beam-weight
neighbor on the ingest side.

Port budgets
------------

The block was closed to these budgets. Each is the largest delay outside the
block, counted from the mean clock arrival at the port registers. The smallest
is 0 for every port, so hold is checked with no delay outside. In the
constraint views every budget is referenced to the clock pin of the port
register nearest that mean.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input
     - output
     - modes
   * - ingest
     - s_axis_tdata, s_axis_tvalid, s_axis_tlast in, s_axis_tready out
     - clk_core
     - 450 ps
     - 450 ps
     - func, shift
   * - egress
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast out, m_axis_tready in
     - clk_core
     - 550 ps
     - 550 ps
     - func, shift
   * - slot strobe
     - slot_start
     - clk_core
     - 400 ps
     -
     - func, shift
   * - APB
     - apb_*
     - pclk
     - 4.0 ns
     - 4.0 ns
     - func, shift
   * - status
     - status_irq, status_busy
     - pclk
     -
     - 4.0 ns
     - func, shift
   * - scan data
     - scan_in, scan_out
     - clk_core (0 to 14), pclk (15)
     - 4.0 ns
     - 4.0 ns
     - shift (func: hold only)
   * - scan enable
     - scan_en
     - clk_core and pclk
     - 4.0 ns
     -
     - shift (func: held at 0)
   * - test mode
     - test_mode
     -
     -
     -
     - held at 1 in shift, 0 in func
   * - resets
     - rst_core_n, rst_apb_n
     - clk_core (rst_core_n), pclk (rst_apb_n)
     - 4.0 ns
     -
     - shift (func: see below)

* The block was closed with every input driven by a BUFx2_ASAP7_75t_R and
  every output loaded with 4 fF, or 10 fF on egress for the distance to the
  precoding array.
* Every output is driven straight from a register. m_axis_tready is the one
  input that acts in its own cycle, since it enables the egress output
  register as AXI4-Stream requires.
* In func mode the resets are asynchronous. Only the wire from each pin to the
  first stage of its synchronizer is bounded, to 1.0 ns.
* In shift mode scan_en is not held. It is timed against its 4.0 ns budget at
  both clocks, so the shift and capture paths and the enable's own buffer tree
  are timed at 100 MHz. The resets carry the same budget in shift, because
  test mode bypasses their synchronizers.

Resets
------

rst_core_n and rst_apb_n are active low and asynchronous, so the chip can drive
them from any source. Each enters its own three-flop synchronizer, which
asserts and releases on its clock. The second stage holds the port handshakes
(s_axis_tready, m_axis_tvalid, apb_pready) low, and the third resets the logic
one cycle later, so no port takes a transfer while the logic behind it is in
reset. Both clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - rst_core_n
     - 16 clk_core cycles and 4 pclk cycles
     - Aborts the slot in flight, empties both stream handshakes and clears
       every core register, the configuration included. Until the core is
       ready again, APB accesses end at once with apb_pslverr high and no
       effect.
   * - rst_apb_n
     - 4 pclk cycles and 16 clk_core cycles
     - Clears the APB bridge and the status outputs. An access in flight is
       dropped, and the core completes or ignores it.

The order of the resets does not matter. Either can be asserted alone, both
can overlap, and they can be released in either order. Beats taken at up to
three clk_core edges after rst_core_n falls belong to the aborted frame, and
the neighbor and the precoding array must discard what they take while their
own reset is asserted. In test mode the synchronizers are bypassed and the
resets act straight from the pins.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 shift on clk_core and are
balanced to within one flop, and chain 15 holds the pclk flops. scan_in[n]
feeds chain n and scan_out[n] returns it. To shift, the tester sets test_mode
and scan_en to 1 and runs both clocks at 100 MHz from their own pins. In
functional use the chip ties test_mode and scan_en to 0.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Every ASAP7 scan flop has only an inverted output, so some chains return their
data inverted. The table gives which. We have not run ATPG, and capture is
timed only at the 100 MHz shift clock.

Power and IR drop
-----------------

Power is measured on the testbench's workload run in func mode at TT, with the
activity of a zero-delay simulation, so glitch power is left out. Each SRAM is
counted at the power that its typical view gives on the workload, plus a fixed
3.0 mW for each 256x256, 1.8 mW for the 256x128 and 0.6 mW for each 64x64
macro. The SRAM share and the IR drop that rests on it are therefore
estimates.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The IR drop is static, with an ideal supply on every M9 strap, and the block's
limit is 3% a rail. The chip's drop down to the straps adds to the block's, so
the chip's grid must hold its own share within the chip's total budget less
the block's figure.

Known limitations
-----------------

These follow the open items of the project README and will be updated with
them.

* A stored weight can still saturate (a need of 5, or a need above the scale
  after the scale pass). It is flagged in STATUS bit 4 and streamed as stored,
  under a gain that the rail test keeps inside the range.
* The block has about twice the cells of the requirements' early estimate of
  52,000, within sign-off's size bar.
* Six mutants survive the top testbench. Five change only a clock-gate enable
  or a reset that the ports cannot show, and the clock-gate unit testbench
  kills them. The sixth is equivalent.
* The bridge's wait for a late acknowledge is reached only when a
  synchronizer resolves a cycle late, so only the bridge's unit testbench
  covers it. There, if the core-ready synchronizer resolves a pclk cycle after
  the acknowledge's, a core reset during the wait lets the bridge raise its
  request for one pclk cycle before the access ends with pslverr. Whether that
  request can ever reach a core leaving a minimum-length reset has not been
  worked out.
* ATPG and a gate-level run with timing have not been run. The sign-off
  gate-level runs are zero-delay.
* Equivalence rests on random simulation for a small part of the compare
  points, and sign-off's DRC reads only part of the die's windows.
* The SRAM views exist at the typical corner only, so their timing, power and
  leakage figures are estimates, derated by 10% in the constraints.
