First sign-off run
==================

The first whole sign-off ran on the first routed database (LVT clock tree,
flow of commit 291b97e, RTL of 0e0b7ae). It was stopped after 67 minutes, once
the checks below had reported and the fixes were known, so that the second run
could start on the corrected database; gatesim, drc, ir and the remaining
timing checks had not finished.

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1]
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 731 of 98505 compare points rest on 20000 random cycles
    PASS  grid         7 of 7 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
                 apb_penable, apb_psel, m_axis_tready, rst_apb_n
    FAIL  slack        35 of 36 items passed
            fail setup/shift/SS: -0.13211 ns, rst_core_n to u_ingest.valid_seen/D;
                 342 of 65939 endpoints miss, by 12.57 ns in all
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed

The DRC windows that had finished held only markers of rules that stock
blocks break too (via arrays of the supply grid, cell abutment, M4 and M5
spacing).

Causes and fixes
----------------

* unread_input: the specification ignores the two low bits of the byte
  address, so they are listed under [[allow]] with that reason.
* port_buffers: the flow never ran buffer_ports; repair had put buffers on most
  ports for its own reasons and left these four. The repair stage now buffers
  every switching port first, and later repairs keep those buffers.
* setup in shift: in shift mode the reset synchronizers are bypassed, so
  rst_core_n reaches every flop's reset term straight from the pin, and the
  func-mode bound of 1 ns on the reset pins was applied to it. In shift the
  resets now carry the scan ports' budget (4 ns at 10 ns), as the tester
  drives them.

The clock script also failed this database at SS (394 ps of insertion against
350 ps); see clock_tree.rst.
