Design review
=============

The plan was reviewed against the requirements before design work began, and a
second set of cases was worked through the plan later. Each row gives the
failing case, its severity, what changed (or why nothing did) and the test or
run that covers it. "Listed" means the cover is planned and not yet in place;
the state of every cover is in README.rst.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - A re-solve bound of 32,768 lane-cycles counted from start to the last
       weight write has no slack: factor lead-in and seam bubbles give 34,412
       or 32,828 at 4 lanes, and 3 or 5 lanes cannot reach it with one
       broadcast stream.
     - high
     - RESOLVE_CYCLES is the issue window only, from a hardware counter.
       Seams and buffer swaps cost no cycle, the first factorization is hidden
       in ingest and the others in the updates. Closure stages stay inside the
       8-cycle interleave.
     - workload run prints resolve_cycles and lanes from the registers; RTL
       assertion that every lane issues in every window cycle; sign-off goal
       resolve_lane_cycles
   * - DR-2
     - Without conjugation, H = [[1, j], [0, 1]] at alpha 0 solves to
       x = (3, 2j) instead of (1, 0), and a model written from the same text
       agrees bit for bit.
     - high
     - Lanes solve A x = conj(h_a) and store conj(x); written in the
       specification with the worked example.
     - model test against floating point; bench run with an independent
       H^H W diagonal check on the egress stream
   * - DR-3
     - The re-solve figure lived only inside the sequencer, where a port-level
       bench cannot read it, and the power-bank rule was to be checked by a
       bench that cannot see the banks.
     - medium
     - Read-only registers RESOLVE_CYCLES, RESOLVE_COUNT and LANES; the bank
       rule is an assertion in the regfile wrapper.
     - bench figures over APB; wrapper assertion
   * - DR-4
     - Judging a PA on unrounded gain products: w = 3,072 LSB, g = 21,845 /
       32,768 passes a limit of 16 x 4,194,250 LSB^2 while 2,048 is streamed.
     - medium
     - Every decision compares with Leff = (isqrt(limit) - 8)^2, which bounds
       the streamed power including rounding (specification, Balancing).
     - model test of the bound on this case; the bench sums the streamed
       power of every PA against its limit in every run
   * - DR-5
     - No squarers were planned for the power scan, and squaring in the lanes
       would cost 9,216 cycles a re-solve.
     - medium
     - Two squarers a lane in the power scan.
     - trial synthesis cell table; workload resolve_cycles stays 8,192
   * - DR-6
     - A 1,281-beat frame, or any ignored strobe, shifted every later slot by
       one frame with no flag.
     - high
     - Frames are paired with strobes: owed frames are drained through their
       tlast, stray beats are dropped and counted.
     - bench run with a long frame, a short frame, a strobe right after reset
       and back-pressure across a strobe
   * - DR-7
     - Registers behind clock gates never saw the synchronous reset, and
       m_axis_tvalid stayed unknown.
     - high
     - Every gate enable is ORed with its domain's reset; the minimum reset
       length covers synchronizer, gate and register.
     - four-state simulation from all-X at the minimum reset length
   * - DR-8
     - An APB write issued during a core reset stalled for 90 pclk cycles and
       then took effect without an error.
     - high
     - Core-ready flag into pclk; the bridge answers at once with pslverr and
       no effect while it is low.
     - bench run with rst_core_n in each pclk cycle of a read and a write
   * - DR-9
     - A reset asserted just after an edge left s_axis_tready high for one more
       edge, and the beat was lost.
     - high
     - Superseded by SR-2: the handshakes are held low from registers one
       cycle before the logic resets, and beats taken in the synchronizer
       latency belong to the aborted frame.
     - bench run with rst_core_n at several offsets during ingest and egress
   * - DR-10
     - 14 um channels less the keep-outs left untapped 10 um rows and no room
       for hold repair; MX put the read pins high in the channel.
     - high
     - 20 um channels with rows tapped by script; R0 and MY only.
     - early sign-off tap rule on the placed DEF; floorplan check script
   * - DR-11
     - The locked cell ceiling of 104,000 is three times the estimate at the
       size bar.
     - high, not adopted
     - The figure is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half; the size is held by the cell
       table.
     - trial synthesis cell table in runs/
   * - DR-12
     - No goal holds insertion (350 ps) and skew (80 ps), and sign-off's clock
       figures leave out the macro clock pins.
     - high, not locked
     - A project script measures insertion and skew at every register and
       macro clock pin, at every corner and mode, and fails over either limit.
     - scripts/clock_report.tcl in make signoff, seen to fail on a late SRAM
       clock and on the first routed tree (394 ps)
   * - DR-13
     - The planned storage left too little area for the other cells; a lane is
       nearer 10,400 cells than 8,000.
     - medium
     - Budget corrected to about 62,000 cells; the table is corrected, the
       design neither padded nor cut.
     - trial synthesis per unit; utilization check at first placement
   * - DR-14
     - An RVT clock tree lands near 380 ps; an LVT-first library list would
       make every flop LVT.
     - medium
     - Flops RVT, clock buffers from an explicit list. The list became SLVT
       once the routed LVT tree of this 32,000-sink block measured 394 ps at
       SS; the SLVT tree measures 324 ps.
     - clock script on the recovered database at every corner and mode;
       Vt-mix script (runs/clock_tree.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - SR-1
     - Egress of slot N is stalled when strobe N+1 comes; after egress, strobe
       N+2 arrives before idle takes a beat, and the stale frame N+1 is taken
       for slot N+2. A strobe in mid-ingest made the old frame's remainder
       count as the new frame.
     - high
     - Owed-frame counter and one pending strobe: each owed frame is drained
       through its tlast before a pending strobe captures.
     - bench frame-pairing run with the stale-frame case
   * - SR-2
     - An unsynchronized reset assertion can change s_axis_tready inside the
       neighbor's setup window, and a pclk reset near a request edge can clear
       some address flops but not the request.
     - high
     - Both edges of each reset are synchronized; the second synchronizer
       stage holds the handshakes low from registers one cycle before the
       third resets the logic.
     - bench reset runs; the crossing check of sign-off on the netlist
   * - SR-3
     - The "nearest 52,000 cells" rule picks 3 lanes, for which whole-antenna
       schedules give 10,944 cycles a re-solve against 10,923 (5 lanes: 6,592
       against 6,554).
     - high
     - LANES is 4, not chosen from the cell count.
     - workload figures; sign-off goal resolve_lane_cycles
   * - SR-4
     - With m_axis_tready registered at the pin, the output register cannot
       both hold and advance correctly.
     - high
     - m_axis_tready enables the egress output register directly, budgeted
       as an input with 550 ps and a buffer tree.
     - back-pressure run; port timing at sign-off
   * - SR-5
     - A PA whose 128 weights are I = 3 LSB with gains of 0.5 and a limit of
       300 passes on 288 but streams 512, because the rounding bound was used
       only in the back-off.
     - medium
     - Leff is used in every decision (same fix as DR-4).
     - model test of this case; streamed-power check in every bench run
   * - SR-6
     - A weak layer has weights of magnitude 1 or more (``|h|`` = 0.045 on 16
       antennas, orthogonal to the other layers, alpha 0, gives 1.39), which
       saturate in the s16.15 store before the gains apply and lose their
       nulls. The model clipped the same way, so bit-exact runs passed.
     - high
     - Each layer has a power-of-two scale (0 to 4), chosen by one scale pass
       a slot and carried as part of the layer's gain through the power
       scan, the balancing and egress (specification, Layer scale). The scale
       went through its own review below.
     - slots weak_null (on the RTL without the scale its layer-7 weights are
       462 times their bound off), weak_phases (null leakage 0.38 before,
       0.00015 after) and weak; LAYER_SCALE checked after every slot;
       update_cycles 50,020 at most; runs/layer_scale.rst

Review of the layer scale
-------------------------

The specification change for SR-6 was reviewed against the requirements and
the changed specification alone, before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - LS-1
     - The first example (``|h|`` = 0.02 on all 32 antennas) gives G_ll = 0.0128,
       below the factor clamp, so D is clamped and the weights are 0.64. A
       test built on it never reaches the scale.
     - medium
     - The example became ``|h|`` = 0.045 on 16 antennas (G_ll = 0.0324,
       weights 1.39, need 1). The clamped case is a model test.
     - slot weak_null; model test of the clamped case
   * - LS-2
     - A result clipped at the s20.15 rail of the lane (a true weight of
       -27.8) has need 4 and stores without a flag, where the old rule
       flagged it. Its null leaks 2.12 times its own gain.
     - high
     - A result at a rail has need 5, above any scale, so it is stored
       saturated and flagged.
     - model flag tests; unit solve bench at the rails
   * - LS-3
     - With a scale of 1 and a gain of 1.0 on a PA under its limit, a
       streamed component clips at egress without a flag, and the nulls are
       lost.
     - medium
     - Release 1.0: egress saturation sets the weight-saturation flag, and
       such a slot streams clipped weights, flagged. Release 1.1 adds the
       rail test as an ECO (specification, Balancing): a layer with
       g_l M_l 2^e_l at or above (2^16 - 1) 2^14 holds the evaluation over,
       so no streamed component saturates.
     - slots weak (7 clipped components and null leakage 0.257 on release
       1.0, none and 0.0011 on 1.1) and rail (4 clipped, 0.2399 on release
       1.0 as rail_clipped); runs/eco_rail.rst
   * - LS-4
     - A weight can grow in a later re-solve as alpha releases the clamp, and
       a scale fixed in re-solve 0 clips it again.
     - medium
     - The scale pass follows the first re-solve whose needs exceed the
       scales, at most once a slot; scales never fall.
     - model test of a scale pass after re-solve 1; sequencer unit bench
   * - LS-5
     - The need ignored rounding, so 65,535 at scale 1 rounds to 32,768 and
       sets the flag for half an LSB.
     - low
     - The need is the smallest scale at which the narrowing does not
       saturate.
     - unit bench of every 20-bit value at every scale
   * - LS-6
     - The text let gain updates follow the run that a scale pass replaces,
       and "re-solves that the slot keeps" was unclear for the flags.
     - low
     - No evaluation follows a replaced run, and both flags collect over
       every re-solve except a replaced one.
     - bit-exact bench runs; model flag tests

Hand-off review
---------------

The signed-off database of the first release candidate was read as for a
hand-off to chip integration. The findings below were then worked, and the
block was closed and signed off again on the changed RTL and constraints.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - HR-1
     - SR-6 was still open: a weak layer's weights saturated in the store
       ahead of the gains.
     - high
     - The layer scale (SR-6 above, LS-1 to LS-6).
     - runs/layer_scale.rst
   * - HR-2
     - The constraints held scan_en at 0 in func and at 1 in shift, so its
       path to about 32,000 scan-flop SE pins and the clock gates' SE pins
       was timed in no mode, and nothing showed that a shift-to-capture
       change settles in a 100 MHz cycle.
     - medium
     - In shift only test_mode is held. scan_en is timed against its 4.0 ns
       budget at the shift clock into every SE pin, with hold, and the flow
       repairs both modes together. The enable's paths launched against the
       other clock are bounded by one shift period.
     - sign-off timing in shift; constraint case check-scan-enable (fails
       with the enable held, as before)
   * - HR-3
     - The floorplan stage sized the core from the netlist's cell area on
       every run, so any resynthesis moved the frozen outline.
     - medium
     - The frozen die and core are fixed in the floorplan stage, and the
       floorplan check compares them and reports the utilization that the
       netlist gives.
     - check-outline-case (fails on a changed outline); sign-off goal
       die_area_um2
   * - HR-4
     - The cell count stood as a miss against the requirements' estimate of
       about 52,000, although LANES = 4 is the only count that meets the
       re-solve bound.
     - low
     - The specification gives the planned size by unit from the trial
       synthesis, with the reason each unit is larger. Nothing was padded
       or cut.
     - specification, Size; sign-off size bar
   * - HR-5
     - From a random start the solve unit's assertions fired before its
       synchronized reset arrived.
     - low
     - The assertions of every unit wait for the reset pin and its
       synchronized reset.
     - make random-start in CI (1, 5, 2 and 1 failed assertions on seeds 1 to
       4 before the change, none after)
   * - HR-6
     - The records named no path of the signed-off database.
     - low
     - make path-report lists the five worst setup paths, the worst hold
       path in each mode and the clock arrival at the clock gates and SRAMs.
     - runs/signoff_final.rst

Review of the rail test
-----------------------

The rail test for LS-3 changed the Balancing, Egress and Cycle budget sections
of the specification after release 1.0. The changed specification was
reviewed against the requirements and that specification alone, before the
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - RL-1
     - A back-off held over only by the rail lowered every layer. With
       GAIN_STEP 0 and a stored -32,768 at scale 4 on layer 7, layers 0 to 6
       lost 24 dB that no PA needed.
     - high
     - With no PA over, a back-off step lowers only the layers at the rail.
     - slot rail (two rail-only back-off steps); model test of the rail-only
       back-off; unit bench of the balancing
   * - RL-2
     - A ninth evaluation over only at the rail started re-solve r+1, so a
       slot with no PA over ended with 33 times alpha0 and 16,384 more cycles,
       losing null depth on every layer.
     - medium
     - The rail alone never starts a re-solve. Such an evaluation starts the
       back-off, which then lowers only the layers at the rail.
     - slot rail (one re-solve, eight rail updates, then the back-off); model
       tests
   * - RL-3
     - The text said that the rail can only end a slot with lower gains. With
       two layers on one over PA, a rail step on layer 0 leaves layer 1 at
       30,720 where it would have ended at 28,800.
     - low
     - The text now says that no gain is ever raised, and that a final gain
       can still end higher than without the rail.
     - specification text
   * - RL-4
     - The test is exact only for positive components. A stored -32,768 at
       gain 1.0 and scale 0 is at the rail, though it streams as -32,768
       without clipping.
     - low
     - Kept, since it errs on the safe side. The text states the 2^15 by
       which the test is early for negative components.
     - model tests of the threshold at both signs and every scale
   * - RL-5
     - The text did not say when the peak starts afresh, and a peak kept over
       the slot gives another GAIN_FINAL and UPDATE_COUNT.
     - low
     - The peak starts with the first weight of its layer in subband 0 of
       every re-solve and scale pass.
     - model test of a scale pass replacing the peaks; bit-exact bench runs
   * - RL-6
     - The cycle budget left out the four deciding evaluations: the worst
       case is 58,052 cycles, not about 57,500.
     - low
     - The budget counts them: about 58,100 cycles, a margin of 18%.
     - specification; update_cycles in every bench run
   * - RL-7
     - RTL freeze still named the layer scale as the only change since the
       freeze, and did not say that the rail test is an ECO.
     - low
     - RTL freeze names the rail test, its patch and its configuration.
     - specification text


Speed grade at 1.1 GHz
----------------------

The cases below were found on the plan for the 1.1 GHz grade (Speed grade at
1.1 GHz in doc/plan.rst), before its layout. The GR rows come from a review of
that section against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - SG-1
     - An added register in the lane makes a 9-cycle step, 36,864
       lane-cycles against the 32,770 of the re-solve bound, while the
       update deadline still passes.
     - high
     - The grade's plan adds no stage to the lane or to anything that
       lengthens the re-solve window. Lane paths close by sizing, Vt and
       placement, and a stage may go only outside the re-solve.
     - the locked goal resolve_lane_cycles and the testbench's
       resolve_cycles check, in the bench step of CI and in every sign-off
       run of the grade
   * - SG-2
     - A locked testbench alone would leave its expected data open, so a
       timing push could change what the testbench checks.
     - high
     - The bench data of tests/cases (every file that the model's case
       generator writes) are locked with tb/.
     - ``signoff lock`` in the bench step of CI and in every sign-off run
   * - SG-3
     - Folding the rail patch into the mainline would break the ECO's
       source copy (the patch applied twice), and a release commit fails
       beside the new lock, since its testbench is release 1.0's.
     - high
     - The mainline holds release 1.1's source. ``make release-rebuild``
       rebuilds both releases in a clone of release 1.1's commit with no
       locked limits beside it.
     - release 1.0's DEF and GDS sums and views/rail, rebuilt by
       ``make release-rebuild`` on the folded mainline (runs/grade_1100mhz.rst)
   * - SG-4
     - The recovered database timed at 0.909 ns reads about -86 ps on every
       path that the recovery slowed, which hides what the design itself asks.
     - medium
     - The misses are classed on the closed database (5_3_eco), and the
       recovery's misses are a class of their own.
     - the class table in the specification (Timing classes), made by
       scripts/miss_classes.tcl
   * - SG-5
     - Useful skew bounded by the 80 ps skew cap alone ignores the insertion
       margin, the port registers' window and the FF hold margin.
     - medium
     - The grade's skew budget takes the smallest of the four bounds, and
       port registers get none. No useful skew is used.
     - the clock script at every corner and mode, and sign-off's clocks and
       hold checks
   * - GR-1
     - The first skew budget bounded a delayed register's clock by the hold
       margin of the paths it launches, which a later clock only widens, and
       set no setup bound on them. An 8 ps delay could then break FF hold on
       a path into the register.
     - high
     - A delay is bounded by the FF hold margin of the captured paths, the SS
       setup margin of the launched paths, and the insertion and skew cap
       margins. Port registers and SRAM clock pins get none. No useful skew
       is used.
     - specification text; sign-off's hold at FF and setup at SS on the
       grade
   * - GR-2
     - A constraints file with 909 ps as its default period would build any
       1.0 GHz rebuild from it at 909 ps, and sign-off at 1.0 ns would still
       pass.
     - high
     - The constraints refuse to load without ``CORE_PERIOD_PS``. The
       mainline's make and the grade's configuration pass 909. Releases 1.0
       and 1.1 are rebuilt from their own commit, whose constraints hold
       1,000 ps.
     - sign-off's sdc check of the period against the locked limit;
       ``make release-rebuild`` against release 1.0's sums
   * - GR-3
     - Lane closure named retiming, which either breaks the equivalence proof
       (synthesis retiming) or is an RTL change inside the re-solve, and gave
       no fallback if the lane still missed.
     - medium
     - Synthesis does not retime. The lane closes by sizing, Vt and
       placement. A reordered diagonal (R_5 last) is written down as the
       fallback, not planned.
     - the lane class in the grade's run record (no miss)
   * - GR-4
     - The worst egress port path of release 1.0 captures at a register 49 ps
       before the mean arrival, outside a port window of 45 ps at 909 ps.
     - medium
     - The egress output registers must stay within the window, and hold
       delay goes at the loads that need it.
     - sign-off's clocks check (port registers) and port budgets on the grade
   * - GR-5
     - A stage outside the re-solve was costed as "one cycle an egress word",
       and a stage at the power scan's input lengthens the drain that the
       evaluation waits for.
     - medium
     - Costs are latency: one cycle a slot for egress, one an evaluation for
       balancing (91 in the worst case). The power scan's input is no longer
       a place for a stage. No stage was added.
     - specification text; update_cycles in every bench run
   * - GR-6
     - Paths through the SRAMs at 909 ps rest on typical-only views with
       10% derate, and the plan reported them as met.
     - medium
     - Every figure on a macro path is an estimate, and the grade's results
       say so.
     - README and run record; sign-off's slack and pulse-width checks
   * - GR-7
     - Power and IR scaled from 1.0 GHz include leakage, and an activity
       recorded at 1.0 ns would give 1.0 GHz power. The grade's simulations
       were not named.
     - medium
     - Leakage is stated apart. The testbench takes its period from the
       design description (0.909 ns), so bench, gate-level runs and the power
       activity run at the grade's clock.
     - sign-off's bench, gatesim, power and ir on the grade; the project's
       scan shift and four-state runs in ``make signoff``
   * - GR-8
     - The Vt bounds did not say which cells count, and the room left for
       SLVT ignored the clock tree and clock-gate copies.
     - medium
     - Every netlist cell counts, the tree and hold buffers included, and
       fill, decap and taps do not. The grade's leakage and Vt report is
       generated as release 1.0's is.
     - the Vt-mix script on the grade; runs/leakage_1100mhz.rst
   * - GR-9
     - The crossing row applied the inside-share rule, the interface still
       gave 1.0 GHz, and the insertion aim differed between sections.
     - low
     - The crossing bound is stated on the path, the interface names both
       grades, and the grade aims at release 1.0's 341 ps.
     - specification text
