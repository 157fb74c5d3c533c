004 First whole sign-off run
============================

The second pass of the back end (``build/backend/run1``) took run 001's
placement through the same clock tree, routing and GDS stages as run 002, with
the scan outputs buffered, and ``signoff run signoff/rtr_core.toml`` ran on its
final DEF and GDS. The layout predates the third holding word, so the ``rtl``
check compares it with newer RTL and fails.

The checks that had reported when this record was written:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 96 s
    PASS  size         2 of 2 items passed, 112 s
    FAIL  structure    5 of 6 items passed, 153 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    3 of 3 items passed, 544 s
    PASS  grid         7 of 7 items passed, 755 s
    PASS  coverage     3 of 3 items passed, 968 s
    PASS  placement    4 of 4 items passed, 994 s
    PASS  equiv        6 of 6 items passed, 1180 s
    FAIL  rtl          4 of 6 items passed, 1588 s
    PASS  bench        15 of 15 items passed, 1625 s
    PASS  lvs          7 of 7 items passed, 1685 s
    PASS  macros       7 of 7 items passed, 1794 s
    PASS  power        4 of 4 items passed, 2021 s
    PASS  parasitics   3 of 3 items passed, 2464 s
    PASS  electrical   13 of 13 items passed, 2465 s
    FAIL  slack        34 of 36 items passed, 2473 s
    PASS  corners      11 of 11 items passed, 2473 s
    FAIL  gatesim      20 of 22 items passed, 2698 s
    FAIL  ir           1 of 2 items passed, 2899 s

The failing items:

* ``rtl``: 14,988 of 27,456 registers' next states and 2,112 SRAM inputs
  differ, and 4,096 RTL registers (the third holding words) have no partner.
  The layout is older than the RTL.
* ``slack``: hold at FF misses by 2.7 ps on three endpoints in ``func`` and
  four in ``shift``, from ``u_rx_zm.in_flit[72]`` to a holding word's scan
  input. Setup and every other corner pass.
* ``gatesim``: the DR-3 run fails on both netlists from every start
  (``tx_xm`` moves 1,495 flits in 1,500 cycles), because they carry two
  holding words a VC.
* ``ir``: VDD drops 2.74% (19.2 mV) at the SRAM clock buffer of ``u_rx_zm``
  (85.9, 121.2 um), against 2.5%. VSS passes. The grid has M9 straps and an
  M8/M9 ring but no M8 straps, which cut the rails below them in the first
  floorplan.
* ``structure`` (run on the configuration before the ``[[allow]]`` entry):
  ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are unread. The interface
  ignores them, and they are now listed with that reason.

Detailed routing left the same 75,888 markers as run 002, all on M6 between
VDD shapes of the grid's via stacks, so ``routing`` will fail. The remaining
checks (routing, drc, mutants, clocks and the rest) had not
reported when the session closed, and their results are not recorded here.
Electrical now passes with the scan outputs buffered.
