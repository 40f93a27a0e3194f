Trial synthesis and the lane count
==================================

The first synthesis of the full RTL (commit b7897e4, slow corner, RVT and LVT,
flops kept by name and polarity) gave 123,802 cells, about 2.4 times the
requirements' estimate of 52,000 and twice the plan's corrected 62,000.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - first synthesis
     - after rework (5a463a2)
     - flops after rework
   * - solve array, 4 lanes
     - 40,000
     - 46,370
     - 46,601
     - 17,859
   * - factor unit
     - 9,000
     - 18,735
     - 18,850
     - 5,918
   * - balancing
     - 3,000
     - 26,238
     - 15,027
     - 2,446
   * - egress
     - 3,000
     - 11,285
     - 10,327
     - 1,145
   * - power scan
     - with ingest 4,000
     - 5,074
     - 4,989
     - 816
   * - registers, bridge, sequencer
     - 3,000
     - 10,314
     - 7,324
     - 2,200
   * - ingest
     - see power scan
     - 1,393
     - 1,417
     - 435
   * - macro wrappers, synchronizers and top
     - 
     - 4,393
     - 2,900
     - 1,327
   * - total
     - 62,000
     - 123,802
     - 107,435
     - 32,146

Cause
-----

* Storage is twice the plan's. A lane keeps 4,353 flops (the 8 x 8 complex
  working vector of 2,560 bits, eight 80-bit accumulators, the multiplier
  pipeline and the weight collector), against the plan's 3,000. The factor
  unit's double store and C working set are 4,864 bits alone.
* Every ASAP7 scan flop has only an inverted output, and registers keep their
  polarity for the equivalence checks, so most flops bring an inverter. The
  lane stores odd ring positions complemented to avoid them, which took a lane
  from 14,031 to 10,603 cells.
* The balancing controller's four 32 x 36 multipliers and the exact 72-bit
  compare were 2,443 cells a multiplier.

Rework
------

* Balancing evaluates at two products a cycle (two multipliers), stores
  isqrt(limit) - 8 in 16 bits and reads the live limits, so the register file
  keeps no limit shadow: 25,789 to 14,714 cells, for 58 more cycles an update.
* Macro read registers and configuration registers load through clock gates
  instead of hold multiplexers: about 1,300 and 1,200 cells.
* The factor unit runs its complex MAC at half rate and puts the Newton steps
  on it (33,276 to 18,660 cells, 358 cycles a subband against 480 allowed).

LANES
-----

LANES stays at 4. The plan's rule (take the count nearest 52,000) would pick 3,
but at 3 or 5 lanes whole-antenna schedules cannot meet the re-solve bound (see
the specification, LANES). The cell count is therefore carried as it is: it is
under the sign-off size bar (1.5 times the locked 104,000) and the outline is
sized from it at 53% utilization.

Not done
--------

A further 600 flops could go from the factor's C store by reusing slots, and
about 500 cells from balancing by sharing the register file's read multiplexer.
Neither was tried.
