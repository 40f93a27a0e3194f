Layer scale for weak layers
===========================

Before this change the lanes stored W = H (G + alpha I)^-1 saturated to s16.15
ahead of the layer gains. A layer whose channel is weak next to the others has
weights of 1 or more, so it was clipped antenna by antenna and lost its nulls.
The model clipped the same way, so every bit-exact run passed and only STATUS
bit 4 showed it (review case SR-6).

The specification now gives each layer a power-of-two scale, chosen by one
scale pass a slot and carried as part of the layer's gain (Olkhon-PRE
specification, Layer scale). The change went through its own review first
(doc/design_review.rst, LS-1 to LS-6), and the model, the cases and the
testbench were changed from the specification apart from the RTL.

Directed slots
--------------

Three slots of the top-level testbench have a weak layer. Each is checked bit
for bit against the model and against the floating-point zero-forcing solution
(weight error against its bound, off-diagonal leakage of H^H W, and H^H W
against I - alpha A^-1). The runs on the RTL without the scale use that RTL's
own model outputs, so only the zero-forcing comparison can fail.

.. list-table::
   :header-rows: 1

   * - slot
     - weak layer
     - RTL without the scale
     - RTL with the scale
   * - weak_null
     - layer 7 at 0.045 on antennas 0 to 15, orthogonal, alpha 0 in every
       re-solve
     - FAIL: weights 12,729.5 LSB off (462 times the bound),
       (H^H W)_77 = 0.720 in every subband
     - PASS: error 1.6 LSB, bounds used 0.42 / 0.09 / 0.09, e_7 = 1
   * - weak_phases
     - layer 2 at 0.08 with random phases on 8 antennas, alpha 2^-16
     - FAIL: off-diagonal 0.381 (76 times the bound), weights 18,385 LSB off
     - PASS: off-diagonal 0.00015, error 4.2 LSB
   * - weak
     - layer 3 of subband 5 at 1/12 of the others, gains near 2
     - passes, since egress saturation hides the clipped store
     - PASS with 7 streamed components saturated and flagged
       (off-diagonal 0.257, see below)

weak_null fails on the weights and the diagonal rather than the nulls: the
layer is orthogonal to the others and every one of its weights is 1.39, so the
clipping shrinks the whole column evenly. weak_phases is the slot that shows
lost nulls.

The ``weak`` slot keeps gains near 2, so g 2^e ``|w|`` passes 1 for a few
components and egress saturates them. The specification flags this (STATUS bit
4) and the zero-forcing comparison takes the egress range as specified. A gain
cap that would prevent it is not built (review finding LS-3); it stays an open
item.

Cycles and cells
----------------

The scale pass costs 8,593 cycles in weak_null, under the budget row of 8,800.
The worst slot of the bench (weak_zero: scale pass, four re-solves, 32 updates
and 16 back-off steps) takes 50,020 cycles against the deadline of 71,000. The
re-solve window stays 8,192 cycles in every slot (goal resolve_lane_cycles).

Synthesis, by unit (the project's cell count script on the synthesized
netlist):

.. list-table::
   :header-rows: 1

   * - unit
     - before
     - after
   * - solve array
     - 46,601
     - 47,954
   * - balancing
     - 15,027
     - 17,202
   * - egress
     - 10,327
     - 11,353
   * - sequencer
     - 2,376
     - 2,765
   * - total
     - 107,435
     - 112,356

Other units moved by under 100 cells. The balancing shifts each gain square
by 2e ahead of its multipliers, which widens them by eight bits; egress
narrows at 15 - e with a small shifter. At placement the worst setup slack at
SS was +36.4 ps (+32.4 before) on the factor unit's multiply-accumulate, which
the change does not touch. Utilization in the frozen outline rose from 54.1%
to 55.1%.

Other checks
------------

* The unit benches cover every 20-bit work value at every scale, a re-solve at
  random scales with results at the rails, balancing with scale passes and a
  scale pass after re-solve 1 in the sequencer; five mutants of the new
  sequencing logic are killed there.
* The random-start run (one slot from a random two-state start, seeds 1 to 4)
  failed on the old RTL with 1, 5, 2 and 1 failed assertions in the solve unit,
  the balancing and the top, all at the first edge. The assertions now wait
  for the synchronized reset, and the run passes.
* The synthesized netlist proved equal to the RTL at placement.
* A need of 5 with every scale already at 4 still starts the one scale pass,
  which changes nothing and costs about 8,600 cycles. Model and RTL agree on
  it, and it is listed.
