Olkhon-PRE specification
========================

Olkhon-PRE computes the per-antenna precoding weights of one 100 MHz carrier of a
32T32R radio. In each slot it takes the channel matrix H and its Gram matrix
G = H^H H for 16 subbands, 32 antennas and 8 layers, solves regularized
zero-forcing weights W = H (G + alpha I)^-1 with an LDL factorization, measures
the average power that every PA would carry, and adjusts eight layer gains and
the regularization constant alpha until every PA is under its limit. It then
streams the weights, scaled by the final gains, to the precoding array.

The block is one flat level, ``olkhon_pre``, hardened on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), with a 1.1 GHz speed grade of the same RTL in the same
outline and pins (see Speed grade at 1.1 GHz). The ports and registers are specified in
doc/interface.rst. The reference model in model/ implements this document bit
for bit, and the RTL must match it at every store and port.

Number formats
--------------

We write sN.f for a signed two's-complement number of N bits with f fractional
bits, and uN.f for an unsigned one. All arithmetic is on integers.

Every narrowing is written ``narrow(v, s, N)``: v is shifted right by s bits with
round half to even, then saturated to the N-bit signed range (``narrowu`` for
the unsigned range)::

    q = floor(v / 2^s)
    r = v - q * 2^s
    if r > 2^(s-1) or (r == 2^(s-1) and q is odd): q = q + 1
    narrow = min(max(q, -2^(N-1)), 2^(N-1) - 1)

``sat(v, N)`` is ``narrow(v, 0, N)``. Complex values are narrowed part by part.
Accumulators are s40 and saturate on every add. All other intermediate results
are exact.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - channel h, stored weight w (I and Q)
     - s16.15
     - [-1, 1)
   * - layer scale e
     - u3
     - 0 to 4
   * - Gram entry G (real diagonal, complex lower entries)
     - s32.24
     - [-128, 128)
   * - alpha, alpha step
     - u32.24
     - [0, 256)
   * - factor work value C
     - s32.24
     - [-128, 128)
   * - factor L (I and Q), reciprocal 1/D
     - s24.18
     - [-32, 32)
   * - lane work values y, z, x (I and Q)
     - s20.15
     - [-16, 16)
   * - accumulators (factor and lanes)
     - s40.30
     - [-512, 512)
   * - layer gain
     - u16.15
     - [0, 2)
   * - gain step
     - u16.16
     - [0, 1)
   * - power sum S
     - u40, in LSB^2 of w
     - [0, 2^40)
   * - PA limit
     - u32, in LSB^2 of the streamed weight
     - [0, 2^32)

Regularized matrix
------------------

For each subband s, A = G + alpha_r I, where alpha_r is the value of the current
re-solve r (0 to 3)::

    alpha_r = min(alpha0 + r * alpha_step, 2^32 - 1)
    A_jj    = sat(G_jj + alpha_r, 32)
    A_ij    = G_ij                     (i > j)

Only the lower triangle is used.

LDL factorization
-----------------

A = L D L^H with L unit lower triangular and D real. The factor unit uses the
column form with C_ij = L_ij D_j, for j = 0 to 7::

    for i = j to 7:
        acc = A_ij << 6
        for k = 0 to j-1:
            acc = sat(acc - narrow(L_ik * conj(C_jk), 12, 40), 40)
        C_ij = narrow(acc, 6, 32)          (for i = j the real part only)
    D_j = C_jj
    if D_j < 2^19: D_j = 2^19, and the clamp flag is set
    R_j = recip(D_j)                       (s24.18)
    for i = j+1 to 7:
        L_ij = narrow(C_ij * R_j, 24, 24)

The products are exact before narrowing, and the order of the adds is as
written. For i = j the imaginary half of the accumulator is dropped, and the
unit keeps the row of C values as well as L. D_j is clamped at 2^19 (1/32),
whose reciprocal 2^23 saturates to 2^23 - 1 in s24.18. The clamp covers a
non-positive D_j (alpha of zero on a singular Gram matrix) as well as a merely
small one. The clamp flag collects over every re-solve of the slot that ran;
a discarded factorization of the next alpha does not count.

Reciprocal
~~~~~~~~~~

recip(D) for 2^19 <= D < 2^31 uses a 64-entry seed table and two Newton steps::

    p    = position of the leading one of D        (19 to 30)
    m    = D << (30 - p)                           (u31.30, 1 <= m < 2)
    idx  = bits 29 to 24 of m
    seed = round_half_even(2^23 / (129 + 2 * idx)) (u16.16, the table)
    r    = seed << 14                              (u32.30)
    twice:
        t = narrowu(m * r, 30, 32)
        e = 2^31 - t
        r = narrowu(r * e, 30, 32)
    recip = narrow(r, p - 12, 24)

The table entry is the reciprocal of the centre of its interval, rounded half
to even at division. After two steps the relative error is below 2^-24, so
recip is within one LSB of 2^42 / D.

Solve
-----

Each lane solves A x = conj(h_a) for each of its antennas a, with the factors of
the subband. The right-hand side is b_i = (Re h_ai, -Im h_ai) as s20.15, exactly.
The product of a factor f (s24.18) and a work value v (s20.15) is::

    p(f, v) = narrow(f * v, 3, 40)         (complex, s40.30)

with the complex product exact before narrowing, and for a conjugated factor
p(conj(f), v) uses the exact product of conj(f) and v.

Forward substitution (L y = b), 28 steps::

    y_0 = b_0
    for i = 1 to 7:
        acc = b_i << 15
        for k = 0 to i-1:
            acc = sat(acc - p(L_ik, y_k), 40)
        y_i = narrow(acc, 15, 20)

Diagonal scaling, 8 steps::

    z_i = narrow(p(R_i, y_i), 15, 20)      (i = 0 to 7)

Back substitution (L^H x = z), 28 steps::

    x_7 = z_7
    for i = 6 down to 0:
        acc = z_i << 15
        for k = 7 down to i+1:
            acc = sat(acc - p(conj(L_ki), x_k), 40)
        x_i = narrow(acc, 15, 20)

Weights, with e_i the scale of layer i::

    w_ai = (narrow(Re x_i, e_i, 16), narrow(-Im x_i, e_i, 16))     (s16.15)

The stored weight is x / 2^e_i. With every scale at 0 this is sat(Re x_i, 16)
and sat(-Im x_i, 16).

Layer scale
~~~~~~~~~~~

A layer whose channel is weak next to the others has weights of magnitude 1 or
more, which the s16.15 store can't hold. For example, with ``|h|`` = 0.045 on
antennas 0 to 15 of one layer and 0 on the rest, that layer orthogonal to the
others and alpha = 0, G_ll is 0.0324 (above the clamp) and the layer's weights
reach 1.39. Each layer l therefore has a power-of-two scale e_l: the store
holds the weights divided by 2^e_l, and the power scan, the balancing and
egress carry 2^e_l as part of the layer's gain. Note that a weak layer whose
G_ll falls below 1/32 is held by the factor clamp instead (``|h|`` = 0.02 on all 32
antennas gives G_ll = 0.0128, a clamped D and weights of 0.64).

The need of a lane result v (Re x_i or -Im x_i, exact, as a 21-bit value) is the
smallest e from 0 to 4 at which narrow(v, e, 16) does not saturate. A result at
a rail of the s20.15 work value (Re x_i or Im x_i equal to -2^19 or 2^19 - 1)
may have been clipped by the lane, so its need is 5. The need of layer l in a
re-solve is the largest need of all its 1,024 results (16 subbands, 32
antennas, I and Q).

Every scale is 0 at the start of a slot. After each re-solve, before any
evaluation:

1. If a scale pass has already run in this slot, or no layer's need is above
   its scale, the slot goes on with the evaluations.
2. Otherwise each scale becomes the larger of itself and its layer's need,
   capped at 4, and the same re-solve runs again with the same alpha (the scale
   pass). Its weights, power sums and flags replace those of the run before it,
   which is followed by no evaluation and no gain update.

The scale pass runs at most once a slot, and scales never fall within a slot.
A stored weight can still saturate: a need of 5, a need above the scale in a
re-solve after the scale pass, or a need above 4. The weight-saturation flag is
set by such a weight and by a streamed component that saturates, which the rail
test of the balancing prevents (see Egress).
It collects, like the clamp flag, over every re-solve of the slot except a run
that a scale pass replaces. The scales of the last slot are read in
LAYER_SCALE.

Conjugation convention
~~~~~~~~~~~~~~~~~~~~~~

G_ij = sum over antennas a of conj(H_ai) H_aj. The weight row of antenna a is
w_a = h_a A^-1, and since A is Hermitian its transpose is conj(A^-1 conj(h_a)).
The lane therefore solves with conj(h_a) and conjugates the result. For
H = [[1, j], [0, 1]] and alpha = 0 this gives w_0 = (1, 0) and w_1 = (j, 1), and
H^H W is the identity.

Power scan
----------

For every weight written, the power scan adds |w|^2 = Re(w)^2 + Im(w)^2 (integer
LSB^2) to the sum S of its antenna a and layer l. S is over the 16 subbands of
one re-solve and at most 2^35, so it never saturates. Subband 0 writes the sum
without reading it. The sums are kept in four 64x64 register files: bank
a / 8, address (a mod 8) * 8 + l, bits 39 to 0 of the word, bits 63 to 40 zero.

Balancing
---------

The controller judges each PA on the power that the streamed weights can carry.
The streamed weight component is q = narrow(g w 2^e, 15, 16), which is off from
g w 2^e by at most half an LSB. Over the 256 components of one PA (16 subbands, 8
layers, I and Q) the Cauchy-Schwarz inequality gives::

    sum q^2  <=  (sqrt(P) + 8)^2,    P = sum over l of g_l^2 S_al 2^(2 e_l) / 2^30

so P <= (sqrt(limit) - 8)^2 guarantees that the streamed power is within the
limit. At the start of the slot each limit is replaced by::

    Leff_a = (isqrt(limit_a) - 8)^2    if isqrt(limit_a) > 8, else 0

with isqrt the integer square root (floor). Every pass or fail decision uses
Leff, so the bound holds whether or not a back-off is needed. A PA is over when::

    E_a = sum over l of g_l^2 * S_al * 2^(2 e_l)  >  Leff_a * 2^30

evaluated exactly (80 bits). The product g_l^2 S_al is shifted left by 2 e_l,
so the scale costs no multiplier.

A PA under its limit can still stream a clipped component, since the limit
bounds a PA's sum and not its largest weight. The controller therefore also
keeps every layer's streamed components inside the 16-bit range. As the weights
of a re-solve are written, it keeps the peak M_l of each layer, the largest
magnitude of the real and imaginary parts of all 512 stored weights of layer l
(``|-32768|`` counts as 32,768). The peak starts afresh with the first weight of
the layer in subband 0 of every re-solve, so a scale pass replaces the peaks
with its own, as it does the sums. A layer is at the rail when::

    g_l * M_l * 2^(e_l)  >=  (2^16 - 1) * 2^14

For a positive component this is exactly the case in which
narrow(g_l M_l, 15 - e_l, 16) saturates. A negative one saturates only from
(2^16 + 1) 2^14, so for it the test is early by up to 2^15 (a stored -32,768 at
gain 1.0 and scale 0 is at the rail, although it would stream as -32,768). A
layer under the rail therefore streams every component with ``|q|`` <= 32,767.
The test is made for all eight layers in every evaluation, with the gains of
that evaluation, and the evaluation is over when a PA is over or a layer is at
the rail.

One gain update:

1. Evaluate E_a for all 32 PAs and test every layer against the rail. If no PA
   is over and no layer is at the rail, balancing ends.
2. If a PA is over, pick the worst PA a*, the one with the largest
   E_a - Leff_a 2^30 (the lowest index on a tie).
3. Lower the gain of every layer l with g_l > 0 that is at the rail, or, when a
   PA is over, that has 8 g_l^2 S_a*l 2^(2 e_l) >= E_a*::

       g_l = g_l - max(1, narrow(g_l * gain_step, 16, 17))

The second kind are the layers that carry at least an eighth of the worst PA's
power, so the step follows the gradient of that PA's power,
2 g_l S_a*l 2^(2 e_l). Every layer is tested against the gains from before the
update. An update made for the rail alone counts as an update like any other.

The slot runs up to four re-solves, and a scale pass repeats at most one of
them. After re-solve r (after its scale pass, if one follows it) the controller
makes up to eight updates, each after an evaluation, and a ninth evaluation
decides. If a PA is still over
then and r < 3, re-solve r+1 follows with alpha_(r+1); the gains are kept. After
re-solve 3, or after any re-solve whose ninth evaluation only the rail holds
over, the ninth evaluation is the first step of the back-off. A larger alpha
would cost every layer nulls that the rail does not need, so the rail alone
never starts a re-solve.

1. Evaluate. If no PA is over and no layer is at the rail, balancing ends.
2. If any PA has E_a > 4 Leff_a 2^30, every gain becomes narrow(g_l, 1, 17).
   Otherwise, if a PA is over, every non-zero gain becomes
   g_l - max(1, narrow(g_l, 4, 17)). If no PA is over, only the layers at the
   rail take that step.
3. Repeat.

Gains of zero pass every limit and are never at the rail, so the back-off ends.
No peak and scale can ask for more than 54 rail steps: a stored -32,768 at
scale 4 under a gain of 65,535 reaches 2,010, under 2,048, after 54. With its
real power sums such a PA is far over its limit, so halving steps end that
back-off sooner. A PA limit alone takes at most about 40. UPDATE_COUNT counts gain updates,
BACKOFF_STEPS the back-off steps that changed the gains, and the back-off flag is
set when there was at least one. The final gains are kept in GAIN_FINAL_l.

Balancing ends only on an evaluation that finds no PA over and no layer at the
rail, so the PA-limit guarantee above holds as before, and no streamed
component saturates. No gain is ever raised. A layer's final gain can still
end higher than without the rail, since a rail step changes which layers the
later updates lower.

Egress
------

Egress streams the stored weights of the last re-solve, in subband, layer,
antenna-group order, each component scaled as q = narrow(g_l w 2^(e_l), 15, 16),
which is narrow(g_l w, 15 - e_l, 16). The rail test keeps every component
inside the range, so egress saturates none. A component whose narrowing
saturates would still set the weight-saturation flag, which is therefore set
only by a stored weight that saturated (Layer scale). Such a weight streams as
stored, scaled by a gain that keeps it under the rail.

Stores
------

.. list-table::
   :header-rows: 1

   * - store
     - macro (wrapper)
     - address
     - word
   * - channel
     - 2 x fakeram7_256x256 (olkhon_channel_ram)
     - macro g / 2, address (s * 8 + l) * 2 + g mod 2
     - antennas 8g to 8g+7 of layer l, antenna k in bits 32k+31 to 32k (I low)
   * - Gram
     - fakeram_256x128 (olkhon_gram_ram)
     - s * 16 + word
     - words 0 and 1: G_00 to G_77 (diagonal, 32 bits each, G_kk at bits
       32(k mod 4)); words 2 to 15: the 28 lower entries in row order (1,0),
       (2,0), (2,1), (3,0) ..., two a word, entry n at bits 64(n mod 2), I low
   * - weights
     - 2 x fakeram7_256x256 (olkhon_weight_ram)
     - as channel
     - as channel, w in place of h
   * - power
     - 4 x fakeregfile_64x64 (olkhon_power_regfile)
     - bank a / 8, address (a mod 8) * 8 + l
     - S in bits 39 to 0

Every store is exactly full. Each wrapper has a behavioural model of its own for
simulation, with the macro's one-cycle read latency. A power-bank read and a
write to the same address never fall in one cycle; the regfile wrapper asserts
this.

Slot sequence
-------------

1. Idle. ``s_axis_tready`` is high. A ``slot_start`` pulse arms the next frame.
   The configuration registers (alpha, steps, initial gains) are copied to
   shadow registers in the cycle the frame's capture starts, and the limits are
   converted into Leff from that cycle on, so APB writes during a slot act on
   the next one.
2. Ingest. 1,280 beats: 256 Gram beats (one store word each, subband order),
   then 1,024 channel beats in subband, layer, antenna-group order, two beats a
   word (antennas 8g to 8g+3 first). ``s_axis_tlast`` marks beat 1,279. After the
   256th beat the factor unit starts on subband 0.
3. Update. From the last beat, up to four re-solves with gain updates, at most
   one scale pass, and after the fourth re-solve the back-off, as above.
4. Egress. 1,024 beats, ``m_axis_tlast`` on the last. The block then returns to
   idle and raises the slot-done flag.

Strobes and frames
~~~~~~~~~~~~~~~~~~

Each strobe is paired with the next frame (all beats up to and including a
``s_axis_tlast``). The ingest unit counts the frames still owed to strobes that
were ignored or aborted (owed, 0 to 15, saturating), and holds at most one
strobe pending capture.

.. list-table::
   :header-rows: 1

   * - event
     - phase
     - outcome
   * - strobe
     - idle, nothing pending
     - pending is set; capture starts once owed is 0
   * - strobe
     - idle, a strobe pending
     - the older frame is owed (owed + 1), the new strobe is pending, overrun
   * - strobe
     - ingest
     - framing error; the rest of the frame is owed (owed + 1); the new strobe
       is pending. A beat in the same cycle is handled first: if it completes
       the frame, the strobe meets update (overrun), and if it ends the frame
       early, the strobe meets idle
   * - strobe
     - update or egress
     - overrun; its frame is owed (owed + 1)
   * - beat
     - idle, owed > 0
     - accepted and dropped; a beat with tlast ends one owed frame (owed - 1)
   * - beat
     - idle, owed = 0, nothing pending
     - accepted, dropped and counted as a stray beat
   * - tlast before beat 1,279
     - ingest
     - framing error, the frame ends, no egress
   * - beat 1,279 without tlast
     - ingest
     - framing error, the rest of the frame is owed (owed + 1)

A beat and a strobe in the same cycle: the beat is handled in the phase before
the strobe, then the strobe, then the start of a capture. A strobe in the cycle of the last
egress beat counts as an overrun, and one in any later cycle meets idle.
``s_axis_tready`` is high again from the third cycle after the last egress
beat. A frame that ends in a framing error produces no egress and no
update; the block returns to idle, and the frame counters say what happened.

Cycle budget
------------

The deadline is 71,000 cycles from the last channel beat accepted to the last
egress beat accepted, with ``m_axis_tready`` high (``update_cycles``).

.. list-table::
   :header-rows: 1

   * - phase
     - cycles (LANES = 4)
   * - factor lead-in before a re-solve
     - hidden (during ingest, then during the previous re-solve's updates)
   * - re-solve issue window, 16 x 64 steps x 8 antennas a lane
     - 8,192, four times
   * - pipeline fill and drain of a re-solve
     - under 40, four times
   * - scale pass (a re-solve again, after a factor lead-in of one subband)
     - under 8,800, at most once
   * - evaluation and gain update (64 bank reads, two products a cycle,
       compare)
     - under 170, up to 32 updates and 4 deciding evaluations
   * - back-off
     - under 170 a step, at most 54 steps
   * - egress
     - 1,024 and the read pipeline
   * - worst case
     - about 58,100

The margin of about 18% is kept for pipeline stages added in timing closure.
The rail test adds no cycle to an evaluation or a re-solve, only the updates
and back-off steps that it asks for.
The evaluations run at two products a cycle, half the rate of the four banks,
which costs about 5,800 cycles in the worst case and saves two of the four
32 x 36 multipliers.

The re-solve issue window runs from the first to the last cycle in which the
lanes issue a step of one re-solve, and is exactly 8,192 cycles at LANES = 4:
subband seams and factor-buffer swaps cost no cycle. RESOLVE_CYCLES holds the
longest window of the last slot, RESOLVE_COUNT the number of re-solves, and
LANES the lane count. The scale pass counts in RESOLVE_CYCLES but not in
RESOLVE_COUNT.

LANES
~~~~~

LANES is 4. At 3 or 5 lanes a lane must take whole antennas, so the busiest of
3 lanes takes at least 171 of the 512 antenna solves (10,944 cycles against
ceil(32,768 / 3) = 10,923), and of 5 lanes at least 103 (6,592 against 6,554).
Neither meets the re-solve bound, so the lane count is not chosen from the cell
count.

Size
~~~~

The requirements' figure of about 52,000 cells is an estimate made before the
number formats were fixed, and the first plan (62,000) counted storage at half
its real width. The planned size is the trial synthesis at LANES = 4 (slow
corner, flops kept by name and polarity, before scan), by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - first plan
     - planned (trial synthesis)
     - flops
     - why it is larger than the first plan
   * - solve array, 4 lanes
     - 40,000
     - 46,601
     - 17,859
     - each lane keeps the 8 x 8 complex working vector (2,560 bits), eight
       80-bit accumulators, the multiplier pipeline and the weight collector,
       4,353 flops against 3,000
   * - factor unit
     - 9,000
     - 18,850
     - 5,918
     - the double factor store and the C working set are 4,864 bits, and the
       Newton steps share the complex MAC through wide multiplexers
   * - balancing
     - 3,000
     - 15,027
     - 2,446
     - two 32 x 36 multipliers, the exact wide compare and the Leff
       conversion, none of which the first plan counted
   * - egress
     - 3,000
     - 10,327
     - 1,145
     - a 512-bit read register and eight 16 x 16 gain products with rounding
   * - power scan and ingest
     - 4,000
     - 6,406
     - 1,251
     - eight squarers and a 40-bit read-modify-write a bank
   * - registers, bridge, sequencer
     - 3,000
     - 7,324
     - 2,200
     - 43 configuration words, result registers and their read multiplexer
   * - macro wrappers, synchronizers, top
     - 0
     - 2,900
     - 1,327
     - read-data registers of the macros
   * - total
     - 62,000
     - 107,435
     - 32,146
     -

Every ASAP7 scan flop has only an inverted output, and registers keep their
polarity for the equivalence proofs, so most flops bring an inverter: about a
quarter of the cells are flops and their inverters. Scan, the clock tree,
repair buffers and taps add about a fifth after synthesis. The size bar of
sign-off is 1.5 times the locked cell figure, and the outline is sized from
the trial synthesis at 53% utilization (see RTL freeze). Later RTL changes are
counted against this table in runs/.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - content
   * - ingest
     - olkhon_ingest
     - beat counter, frame pairing, Gram and channel writes
   * - factor unit
     - olkhon_factor
     - LDL, reciprocal, double factor store
   * - solve array
     - olkhon_solve, olkhon_lane x 4
     - step sequencer, channel reads, weight writes
   * - power scan
     - olkhon_power
     - squarers and bank read-modify-write
   * - balancing
     - olkhon_balance
     - Leff, evaluations, gain updates, back-off
   * - rail test
     - olkhon_rail, in olkhon_balance
     - layer peaks from the power stream, rail test in each evaluation
   * - egress
     - olkhon_egress
     - weight reads, gain products, output stage
   * - registers
     - olkhon_regs, olkhon_apb_bridge
     - register file in clk_core, APB3 slave in pclk
   * - sequencer
     - olkhon_ctrl
     - phases, re-solve loop, flags, counters

Lane schedule
~~~~~~~~~~~~~

Lane k takes antennas 8k to 8k+7 (antenna group k). A step applies one
broadcast factor to the lane's 8 antennas in 8 consecutive cycles, antenna
slot 0 first. The 64 steps of a subband are in this order:

* steps 0 to 27: L_ik for i = 1 to 7, k = 0 to i-1;
* steps 28 to 35: R_i for i = 0 to 7;
* steps 36 to 63: conj(L_ki) for i = 6 down to 0, k = 7 down to i+1.

A work value is read again at least 8 cycles after it is written (x_7 = z_7 is
the closest case, one step later), which covers the two-stage multiply, the
product rounding, the one-cycle accumulate and the narrowing. Each lane has
eight accumulators, one an antenna slot. The lane writes one weight word (its 8
antennas, one layer) when x_i of slot 7 is known, so eight words a subband;
lanes 0 and 1 write the weight macro 0, lanes 2 and 3 macro 1, and the second
lane of a pair writes one cycle after the first.

The right-hand sides b = conj(h) go straight into the working vector, so the
lane keeps no second buffer. Words 0 to 2 of subband s are read and written in
steps 61 to 63 of subband s-1, where those entries are no longer needed, and
words 3 to 7 during steps 1, 3, 6, 10 and 15 of subband s, ahead of the rows
that start from them.

Factor schedule
~~~~~~~~~~~~~~~

The factor unit works one subband ahead of the array into a double-buffered
store (buffer s mod 2), each holding 28 L entries and 8 reciprocals. It must
finish a subband within 480 cycles of its buffer being released, so the array
never waits. When it finishes subband 15 of re-solve r it starts subband 0 of
re-solve r+1 with alpha_(r+1) at once; if no further re-solve follows, that
work is dropped. When re-solve r ends with a scale pass, the work on alpha_(r+1) is
dropped too, and the unit starts subband 0 of re-solve r again with alpha_r;
the array waits for that one subband. The first factorization starts after the 256th Gram beat, so it
never meets an ingest write on the Gram macro.

Clocks and resets
-----------------

clk_core (1.0 GHz, or 1.1 GHz in the speed grade) runs the data path and the register file. pclk (100 MHz,
asynchronous) runs only the APB bridge and the status outputs. clk_core must be
at least four times pclk. pclk may stop while no APB access is in flight and no
reset is held. The core runs on, and the bridge and status outputs follow again
when pclk returns.

Each reset input passes through its own synchronizer of three flops, which
asserts and releases on its clock's edge. The second stage holds the port
handshakes (``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``) low from the next
edge, and the third resets the logic one cycle later, so no port accepts a
transfer while the logic behind it is in reset and every output stays a
register. All other flops reset synchronously. Every clock gate's enable is
ORed with its domain's reset, so gated registers see the reset. In test mode the
synchronizers are bypassed and the resets come from the pins.

A reset of clk_core alone aborts the slot in flight, empties both streams'
handshakes and clears every core register to its reset value, the
configuration included. Beats accepted at up to three clk_core edges after
the pin falls, before the port hold acts, belong to the aborted frame. From an
unknown power-on state the same first edges of the power-on reset may show a
beat that belongs to no frame; a consumer discards what it takes while its own
reset is asserted. The pclk side learns of
the reset through a core-ready flag, synchronized into pclk: while it is low
the bridge answers every access at once with ``apb_pslverr`` high and no effect,
an access in flight when it falls ends the same way (or normally, if its
acknowledge had already risen), and no new request is
raised until the core's acknowledge is seen low. After the reset, slot_start
counts from the edge that raises ``s_axis_tready``; earlier strobes are ignored.

A reset of pclk alone clears the bridge and the status outputs. An access in
flight is dropped; the core completes or ignores it, since its address and data
are held stable for as long as the request is seen high. An access whose setup
phase fell inside the bridge's reset is taken in its access phase.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - why
   * - rst_core_n
     - 16 clk_core cycles and 4 pclk cycles
     - synchronizer, port hold, clock-gate latch and logic; core-ready flag into pclk
   * - rst_apb_n
     - 4 pclk cycles and 16 clk_core cycles
     - synchronizer and bridge; the core sees the request fall

Floorplan and clocking
----------------------

These figures are the plan; the placed results are in runs/.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0e0b7ae (the last change to rtl/), and the outline
with it. Synthesis gives 20,107 um2 of standard cells after the scan swap and
13,513 um2 of macros, so 53% utilization at 1.4:1 gives::

    core area = (20,107 + 13,513) / 0.53 = 63,400 um2
    core      = 5,519 sites x 788 rows = 298.026 x 212.760 um   (1.40 : 1)
    margin    = 8 rows = 2.160 um on each side
    die       = 302.346 x 217.080 um = 65,633 um2

The floorplan stage places exactly this outline, with the core's lower left
corner at (2.160, 2.160) um, whatever netlist it is given. The floorplan check
fails on any other die or core, or on a row off the core's site and row grid.
After this, an RTL change needs a reason from a report, a review or a failing
test, and it moves the utilization, not the outline. The one such change so
far is the layer scale for review case SR-6 (commit 7e33c4c), which took the
placed utilization from 54.1% to 55.1%.

The rail test (review case LS-3) came after release 1.0 and was an ECO on
release 1.0's database (release 1.1, runs/eco_rail.rst). The mainline RTL
holds the rail test as ordinary source, and the speed grade is implemented
from it.

* Outline: a rectangle 1.4 times as wide as tall whose core gives 53%
  utilization (standard cells after the scan swap, taps and macros over the
  core) at the first placement.
* All nine macros stand in one band along the north edge, in data-flow order
  from west to east: the two channel macros facing a shared 20 um channel, the
  Gram macro, the four power banks 2 x 2, and the two weight macros facing a
  second 20 um channel. A macro is 84 um tall, so two cannot stand one above
  the other. With 2 um keep-outs a channel keeps 16 um of rows, which are tapped
  by script.
* Channel pair: 33.25 + 20 + 33.25 = 86.5 um; Gram 16.7 um; banks 2 x 8.4 um
  with a 4 um gap; weight pair 86.5 um. The band is about 220 um with 2 um gaps,
  which a core about 245 um wide holds.
* Read-data pins are at the bottom 37 um of a macro's pin edge, so the read
  registers sit at the channel mouth, below the band.
* The logic band along the south edge follows the data: ingest at the west
  edge, the factor unit under the Gram macro, the lanes in the middle, power
  scan and balancing under the banks, egress at the east edge, the registers
  and APB bridge at the south edge in the middle.
* Pins: ingest on the west edge, egress on the east edge, both below the macro
  band; APB, slot strobe, status, scan and resets on the south edge; clk_core at
  the southwest corner.
* Clock: insertion delay at most 350 ps from the corner pin and skew at most
  80 ps (we aim at 300 and 60 at SS). A trunk of two large buffers on M6 and M7
  carries the clock from the corner pin to the centre of the sinks, and the
  tree builder balances the leaves below it. The tree's buffers and clock
  gates are SLVT, since an LVT tree of this block reached 394 ps at SS; the
  flops stay RVT. Each clock gate is copied beside every group of up to 64 of
  its registers. The SRAM clock pins are sinks of the register tree.
* Power: M1 and M2 followpins, M5 and M6 straps, a macro grid on M5, M7 straps,
  and an M8 and M9 mesh whose M9 straps are the supply pins. Signals use M2 to M7.

Speed grade at 1.1 GHz
----------------------

The 1.1 GHz grade is the same RTL in the same floorplan slot: the same outline,
pins and pin order, LEF abstract, macros, modes, port budgets in picoseconds,
clock insertion and skew caps, IR limit, routing layers, Vt bounds and deadline
in cycles. Only the functional period of clk_core changes, to 0.909 ns at SS
(0.63 V, 100 C). Scan shift and pclk stay at 100 MHz. The period is one
variable of the constraints (``CORE_PERIOD_PS``), without which the
constraints refuse to load, and the bounds of one clk_core cycle on the
crossings and the reset wires follow it. The mainline's make passes 909 ps,
and the grade's sign-off configuration names the same value. It is exactly
909 ps, since 1/1.1 GHz rounded up would be longer than the limit. Releases
1.0 and 1.1 keep their own constraints with 1,000 ps, since they are rebuilt
from their own commit.

The grade is built by the same flow scripts in its own build folder, from a
new synthesis at 909 ps, with its own leakage recovery and sign-off
configuration (signoff/olkhon_pre_1100mhz.toml).

Clocking and budgets
~~~~~~~~~~~~~~~~~~~~

Setup uncertainty stays 30 ps and hold uncertainty 10 ps, with the 5% derates
on cells and nets and 10% on the SRAMs. A register-to-register path therefore
loses 91 ps against release 1.1. The port budgets are fixed in picoseconds, so
the share left inside the block shrinks by the same 91 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside (ps)
     - inside at 1.0 GHz (ps)
     - inside at 1.1 GHz (ps)
   * - ingest data and valid in, ``s_axis_tready`` out
     - 450
     - 520
     - 429
   * - egress data out, ``m_axis_tready`` in
     - 550
     - 420
     - 329
   * - ``slot_start`` in
     - 400
     - 570
     - 479

The inside share is the period less the outside budget and the setup
uncertainty, before the capturing flop's setup time. The crossings and the
reset wires keep a bound of one clk_core cycle, 909 ps, on the path itself,
with clock latency ignored.

Cycle budget
~~~~~~~~~~~~

The deadline stays 71,000 cycles, which is 64.5 us at 1.1 GHz, and the worst
case stays about 58,100 cycles (52.8 us). No stage is planned. The lane keeps
its 8-cycle loop: a work value sits in an 8-position ring whose write reaches
the read point exactly 8 cycles after issue, so one added register in the lane,
or anywhere that lengthens the re-solve window, would make a 9-cycle step,
36,864 lane-cycles against the 32,770 of the re-solve bound, while the deadline
would still pass. Lane paths close by sizing, Vt and
placement. Synthesis does not retime, since registers keep their names for the
equivalence proof, and logic may move between the lane's existing stages in
the RTL only where a repair at global route still misses. A stage may be added
only outside the re-solve (the egress gain product, the balancing datapath).
Its cost is latency: one cycle a slot for an egress stage, and one cycle an
evaluation for a balancing stage, of which the worst case has 91 (36
evaluations, 54 back-off steps and the last), so at most about 100 cycles in
all. It counts against the worst case of about 58,100 cycles, not against the
testbench's 50,020. A stage at the power scan's input would lengthen the drain
of every re-solve, so the first evaluation would have to wait for the scan's
last write rather than a fixed count. An egress stage must stall with
``m_axis_tready``, which must then still drive only the output registers.

If the lane itself still missed, the fallback would be a schedule change, not
a stage: issuing the diagonal steps as R_0 to R_4, R_6, R_7, R_5 makes every
read of a work value come at least two steps (16 cycles) after its write, so
one lane stage would fit in the 8,192-cycle window. That change needs the
model, the schedule of the channel-word reads and a review of its own, and it
is not planned.

Power and IR drop
~~~~~~~~~~~~~~~~~

Switching power scales with the clock at the same activity per cycle, so the
workload's 120.9 mW at TT in release 1.1 becomes about 133 mW. The power and IR
analysis of the grade uses the activity of the testbench run at 909 ps (the
testbench takes its period from the design description), not that of a 1.0 GHz
run. The SRAM powers for the IR analysis scale with the clock to 3.3, 1.98 and
0.66 mW a macro (17.8 mW for the nine). The grid is unchanged, and its 1.87%
static drop at 1.0 GHz becomes about 2.1%, against the 3% limit.

Leakage does not scale with the clock. It rises with the cells that leave RVT,
mostly in SLVT, which leaks about 25 times as much as RVT at TT. Cell leakage
was 0.24 mW at TT in release 1.0, so even at the 32% SLVT bound (roughly five
times release 1.0's SLVT leakage) it stays near 1 mW, under 1% of the total.
The grade's leakage and Vt mix of its closed and recovered databases are
reported as release 1.0's are (runs/leakage_1100mhz.rst).

Vt plan
~~~~~~~

After the leakage recovery at least 30% of the cells must be RVT and at most
32% SLVT. The count takes every standard cell of the netlist, the clock tree,
clock-gate copies and hold buffers included, and leaves out fill, decap and
tap cells. The flow prints the mix after placement and after the recovery, and
the Vt-mix script fails the run above either bound.

* Flops stay RVT (the scan swap's SDFH), and the clock tree and clock gates
  stay SLVT, as in release 1.0.
* Logic cells may leave RVT for LVT or SLVT where repair at 909 ps needs it.
  Synthesis maps to RVT and LVT, and placement, global-route and post-route
  repair may use SLVT.
* Hold buffers stay RVT, since a slow buffer is what they are for.
* The leakage recovery swaps cells one Vt step up wherever 5 ps of slack stay
  at 909 ps, so it must run on the grade's own closed database. Release 1.0's
  recovered database, timed at 909 ps, misses on almost every path that the
  recovery slowed (about -86 ps), so it is no starting point.

The grade's first placement at 909 ps had 72% RVT, 23% LVT and 5% SLVT cells.
The clock tree and the clock-gate copies (about 1,500 SLVT cells, 1% of the
cells) come after placement, so the bounds leave room for about 25 points more
of SLVT.

Skew budget
~~~~~~~~~~~

The tree is built as in release 1.0: a trunk from the corner pin to the
centre of the sinks, balanced leaves below it, the SRAM clock pins on the
register tree. The floorplan's aim of 300 ps was not reached in release 1.0
(340.9 ps), so for the grade we aim at no more than release 1.0's 341 ps at
SS, against the 350 ps cap, and at 60 ps of skew against the 80 ps cap. A tree
above 350 ps would need the trunk moved, since an LVT tree is slower (394 ps).

No useful skew is planned. Delaying a register's clock by d gives the paths
that it captures d more setup time and d less hold margin, and takes d from
the setup margin of the paths that it launches. Where one would be needed, d
is at most the smallest of these bounds, each read on the grade's own tree:

* the FF hold margin of the paths that the register captures (the block's
  worst is +8.1 ps in release 1.1);
* the SS setup margin at 909 ps of the paths that the register launches;
* the margin under the 350 ps insertion cap at SS (about 9 ps if the tree
  comes out as release 1.0's);
* the margin under the 80 ps skew cap.

Registers on port paths and the SRAM clock pins get none. Sign-off holds the
port registers within 5% of the period (45 ps) or 30 ps of their mean arrival,
and the port budgets count from that mean.

Timing classes
~~~~~~~~~~~~~~

We timed release 1.0's closed database (before the leakage recovery), its
recovered one and its 1.0 GHz placement at 909 ps at SS, and release 1.1's
rail ECO database, and sorted the failing setup endpoints by class
(scripts/miss_classes.tcl). The closed database shows what the design asks at
909 ps, and the recovered ones what the recovery adds.

.. list-table::
   :header-rows: 1

   * - class
     - closed, endpoints and worst (ps)
     - added by recovery
     - fix
   * - lane multiply and 40-bit accumulate
     - 12, -28.9
     - 594, -85.9
     - sizing and Vt, recovery at 909 ps; no stage
   * - factor multiply-accumulate
     - 100, -60.6
     - 199, -78.1
     - sizing and Vt
   * - factor broadcast into the lanes
     - 1, -4.3
     - 6, -47.4
     - sizing and Vt
   * - 512-bit read buses from the far macros
     - 0
     - 3, -26.8
     - none; the wrappers register the read word beside the macro
       (an estimate, see below)
   * - power scan's square
     - 5, -17.4
     - 116, -85.4
     - sizing and Vt
   * - balancing multiplier
     - 123, -53.5
     - 258, -80.5
     - sizing and Vt; a stage in the balancing datapath only if global
       route with the Vt allowance still misses
   * - egress gain product
     - 119, -53.0
     - 219, -83.1
     - sizing and Vt; a stage after the product only if global route
       still misses
   * - rail logic
     - not in release 1.0
     - 53, -69.0 (release 1.1, recovered)
     - sizing and Vt
   * - clock-gate enables
     - 0
     - 25, -38.6
     - recovery at 909 ps
   * - ingest, egress and strobe ports
     - 93, -60.8
     - 46, -42.1
     - placement and repair at 909 ps, see below
   * - scan enable
     - 0
     - 0
     - none
   * - sequencer and registers
     - 1, -8.5
     - 39, -61.2
     - sizing and Vt

Every port miss runs from ``m_axis_tready`` to the egress output registers.
The worst carries 101 ps of hold buffers on the shared input net, put there
at FF for the latest-clocked of its 27 loads, and a register whose clock
arrives 49 ps before the mean arrival that the budget counts from. These
paths must be repaired at 909 ps, with hold delay placed at the loads that
need it rather than on the shared net, and the egress output registers must
stay within the port registers' window of their mean arrival.

The SRAM views are typical only, with 10% on their delays, so every figure on
a macro path (access time into the read registers, setup of the address,
data and enables at the macro pins, and the macros' minimum period and pulse
width at 909 ps) is an estimate, and the grade's results say so.

The grade's own placement at 909 ps (ideal clocks, placement parasitics) had
no miss, with +29.0 ps worst. RTL is changed only where a repair at 909 ps at
global route with the Vt allowance still misses, and then only outside the
re-solve.
