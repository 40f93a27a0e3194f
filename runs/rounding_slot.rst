Rounding slot and the lanes' sticky bits
========================================

The lanes narrow each product by 3 bits before the accumulate
(``round_product`` in ``olkhon_lane``), with the increment

    up = product[2] & (product[3] | product[1] | product[0])

that is, the round bit and then the kept LSB or either sticky bit. With the two
sticky bits ANDed instead (``product[1] & product[0]``), a product that drops
101 or 110 below an even LSB rounds down by one LSB of the accumulator, 2^-15
of a work value's LSB. Such a product is common, but it changes a work value
only when the accumulator sits at the work value's rounding boundary, and a
streamed part only when that change passes the weight narrowing and the
gain. The fault passed every test in CI at commit 3dcadf2, the 17 listed
slots of the locked testbench among them.

Test
----

The rounding slot (tests/cases, "rounding") puts one product in charge of a
work value in each subband: antenna 0's layer-0 diagonal-scaling product
r_0 y_0 ends in the bits s in subband s, with its bits 17 to 3 at half an LSB
of z_0 or one below it. The slot streams re-solve 0 at scale 0 and gains of
1.0, so z_0 reaches beat 64 s of the stream as it is. The construction is in
the case generator, and the test cases' notes describe it.

The slot testbench (tests/unit/olkhon_slot_tb.sv) runs one case folder
through ``olkhon_pre`` and compares every egress beat bit for bit, each PA's
streamed power and the result registers with the model's files.
``make unit-slot`` runs it on the rounding slot, and ``make unit-slot-mutants``
runs it on a copy of the lane with the ANDed sticky bits. Both are CI steps.

Runs
----

At commit 213fae5, on this machine, with the simulator and the model of
the repository:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - model test, the rounding slot: each of the 16 products rounded the
       other way
     - beat 64 s changes for every s; on the easy slot the check fails at
       subband 0, whose product ends in 0101, not 0000
   * - model test, the increment with ANDed sticky bits
     - the rounding slot streams beats 320 and 384 differently (subbands 5
       and 6, patterns 0101 and 0110); each of the 17 listed slots streams
       unchanged
   * - ``make unit-slot`` with SLOT_CASES set to the 17 listed slots,
       clamp_edge and rounding
     - BENCH PASS on all 19; 0 of 1,024 beats differ in each
   * - ``make unit-slot-mutants``
     - killed: beats 320 and 384 differ by one LSB in one part, and PA 0's
       streamed power is 1,908,842,303 against the model's 1,908,846,095
   * - slot testbench on bad inputs: no +case, a power file one line short,
       UPDATE_COUNT of the result file changed to 1
     - each fails: the first two before the slot, the third with UPDATE_COUNT
       reading 0 against the file's 1

Since each of the 16 patterns decides its subband's first beat, an increment
that is any function of bits 3 to 0 and differs from round half to even on
some pattern changes at least one beat of the slot.

A probe with the model, not kept in the repository, applied the same fault
(the dropped bits below the round bit ANDed) to the model's narrowings by 6,
12, 15 and 24 bits, those of the factor, the work values and egress. Each
changed beats of at least seven listed slots, so of that fault only the 3-bit
product narrowing of the lanes needed the rounding slot.

The listed slots are locked, so the locked testbench still does not see this
fault. It is seen at the ports only by the slot testbench on the rounding
slot. The solve unit testbench, which compares stored weight words bit for bit,
does not see it either on its slots and its stress and edge sets; it was run
once on the fault's copy of the lane and passed. No
RTL was changed.
