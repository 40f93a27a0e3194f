Whole sign-off run
==================

The whole sign-off ran on the recovered database of run build/be3 (flow of
commit 08fdba4, RTL frozen at 0e0b7ae, SLVT clock tree, every port buffered),
with four cores. An earlier start of the same run was killed by the machine's
memory limit while a simulator build of the netlist ran beside it; this one
ran alone. It had not finished when the session's time for landing came: the
checks gatesim (27 of the final netlist's runs done), drc (58 of 137 windows),
routing, mutants, goals, faults and record had not reported, so there is no
verdict and no runs/signoff.csv yet. The checks as they reported::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  structure    7 of 7 items passed, 107 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 197 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  coverage     12 of 12 items passed, 287 s
    PASS  crossings    6 of 6 items passed, 363 s
    PASS  grid         7 of 7 items passed, 523 s
    PASS  lvs          7 of 7 items passed, 698 s
    PASS  equiv        6 of 6 items passed, 2135 s
    PASS  parasitics   3 of 3 items passed, 2464 s
    FAIL  electrical   11 of 13 items passed, 2464 s
    FAIL  slack        33 of 36 items passed, 2469 s
    PASS  corners      11 of 11 items passed, 2469 s
    PASS  power        4 of 4 items passed, 2766 s
    PASS  exceptions   3 of 3 items passed, 3491 s
    PASS  constrained  19 of 19 items passed, 3492 s
    PASS  clocks       16 of 16 items passed, 3492 s
    PASS  sdc          21 of 21 items passed, 3492 s
    PASS  rtl          7 of 7 items passed, 3771 s
    PASS  ir           2 of 2 items passed, 3996 s
    PASS  macros       15 of 15 items passed, 4228 s

The misses::

    fail slew/func/SS: 36 pins over; worst u_egress.u_data_gate.u_icg/SE 0.3346 ns (at most 0.32)
    fail slew/shift/SS: 36 pins over; worst u_egress.u_data_gate.u_icg/SE 0.3346 ns (at most 0.32)
    fail hold/shift/SS: -0.01117 ns, rst_apb_n to u_apb_reset.stage[0]/D; 1 of 66422 endpoints miss
    fail hold/shift/TT: -0.011495 ns, same endpoint
    fail hold/shift/FF: -0.012578 ns, same endpoint

and, in the gate-level runs that had finished (zero delay, 63 of the runs on
both netlists), ten runs from all-ones or random starts failing with::

    ERROR: 1500 egress: egress beat with no slot expected
    ERROR: 2500 egress: egress beat with no slot expected

(times in ps)

Figures from the timing and drop reports of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS, func
     - +17.4 ps
     - +228.3 ps
   * - setup WNS, shift
     - +672.4 ps
     - +846.0 ps
   * - hold WNS, func
     - +23.4 ps
     - +8.2 ps
   * - hold WNS, shift
     - -11.2 ps
     - -12.6 ps

Static IR drop at the workload's power is 1.85% on VDD and 1.74% on VSS, fed
at the block's M9 supply pins. LVS passed with the SRAMs as black boxes; the
DRC windows read so far held only markers of rules that stock blocks break
too.

Causes and fixes
----------------

* Slew: every miss is a clock gate's test-enable pin. The tree stage copies
  each gate for every 64 registers and connects the copies to the existing
  scan_en leaves, and repair_design leaves nets of ports under case analysis
  alone unless told. The tree and ECO stages now repair them too
  (repair_design -case_ports), the ECO with a 10% slew margin, since sign-off's
  extracted slews read a few percent above the router's.
* Hold in shift: in shift the synchronizers are bypassed and their first stage
  samples the pin with no use for the result; the constraints no longer check
  that hold in shift, with the structural reason beside the exception.
* Gatesim: not diagnosed here. The times in the messages are in picoseconds,
  not microseconds, so the beats fall in the power-on reset itself; the cause
  and the bench fix are in signoff_candidate.rst.

Both fixes are in the flow of commit 950d0d2 and have not been through a whole
sign-off run yet.
