006 Frozen RTL to GDS and the whole sign-off run
================================================

The RTL was frozen at ``9a225d0``: the router enable, the dropped headless
flits and the shared-lanes pop rule on top of the third holding word. The
outline came from its synthesis (core 216.486 x 288.630 um at 46.00%), and the
back end of ``d68e686`` took it to GDS in ``build/rtr_core`` in 8 minutes 19
seconds on 8 threads. The whole ``signoff run signoff/rtr_core.toml --record``
ran on the result at ``e6b822e``, with twice the default time-outs, and
wrote its figures to ``runs/signoff.csv``.

Supply grid
-----------

Runs 002 and 004 left 75,888 router markers and 8,128 ``M6.S.2`` faults, all
at the via stacks under the M9 straps, where cuts split at the V6 spacing left
two M6 landings 32 nm apart. The stacks now take one cut pitch, 0.114 um, on
every via layer, so each landing is one shape, and the M9 straps alternate
between VDD and VSS every 2.7 um. Detailed routing ended with no marker at all,
and DRC found nothing beyond the rules that stock blocks break.

Hold on the routed layout
-------------------------

Hold repair on the extracted routed layout is now a stage of its own
(``flow/eco.tcl``). It found the FF hold margin at 0.66 ps against the 8 ps
aim and added 3,678 hold cells, routed without a marker.

::

    worst slack max 43.73     (before the ECO, SS setup, ps)
    worst slack min 0.66      (before the ECO, FF hold)
    eco: 3678 cells added, 0 resized or moved, 7354 nets to route again
    worst slack max 43.60     (after)
    worst slack min 8.07

Results
-------

=================================== ============ ============ ============
figure                              run 004      run 005      run 006
=================================== ============ ============ ============
RTL                                 run 001      run 001      ``9a225d0``
core (um)                           212.49 x     212.49 x     216.486 x
                                    283.23       283.23       288.630
cells, synthesis                    75,850       75,850       83,580
cells placed, without fill          n/a          n/a          130,141
hold cells                          14,247       15,655       30,157
router markers                      75,888       n/a          0
setup WNS at SS, sign-off (ps)      +66.6        +39.7        +52.7
hold WNS at FF, sign-off (ps)       -2.7         +0.8         +7.4
DRC beyond stock rules              8,128        not run      0
IR drop VDD / VSS                   2.74% / pass not run      0.62% / 0.56%
=================================== ============ ============ ============

Stage times on 8 threads, from the files' times: synthesis 0:24, floorplan to
detailed placement 1:12, clock tree 2:17, global route 0:36, detailed route
and extraction 1:54, ECO 0:42, fill 0:17 and GDS merge 0:57, in all 8:19.

The own checks on the final netlist and DEF: the scan shift passes all 16
chains (31,639 flops), no control output is unknown after reset (77 bits),
SLVT is 0%, the floorplan check passes, and every SRAM leads its registers by
49.9 ps or more at FF. The clock offsets at the port registers miss the plan:

::

    FAIL core_clk input registers   lead n 1232  min 3.3  mean 13.5  max 21.7, 122 outside 10 to 20 ps   (FF)
    FAIL core_clk output registers  lag  n 1204  min -4.6 mean 4.0   max 13.1, 158 outside 0 to 30 ps    (FF)
    FAIL cfg_clk input registers    lead n 59    min 9.8  mean 10.4  max 11.4, 10 outside 10 to 20 ps   (FF)
    FAIL core_clk input registers   lead n 1232  min 3.0  mean 29.2  max 38.8, 1185 outside 10 to 20 ps  (SS)

A third attempt at the clock-tree stage (moved leaves, RVT leaf buffers and
delay-cell leaves) made them worse and was not kept. The leaf stage of the tree
scales 1.9 times from FF to SS, against 1.64 above it, so one lead fits 10 to
20 ps at both corners only near 11 to 12 ps at FF. The tree lands 8 to 13 ps
short of that, and routing adds 8 to 12 ps more. Timing at the ports meets at
both corners.

Whole sign-off
--------------

The run took 2 hours 48 minutes and ended with ``SIGNOFF FAIL``:

::

    PASS  lock, design, size, structure, bench, coverage, mutants, equiv, crossings,
          placement, macros, grid, power, drc, lvs, corners, parasitics, electrical, goals
    FAIL  rtl          6 of 7 items passed      fail pending/*: nothing fails under the pending row rtr_core:rtl
    FAIL  gatesim      24 of 25 items passed    (the same, for rtr_core:gatesim)
    FAIL  slack        36 of 38 items passed    (the same, for the two FF hold rows)
    FAIL  ir           2 of 3 items passed      drop/VDD pass 0.62171 %, 4.35 mV at clkbuf_4_0__f_core_clk_tree31040
    FAIL  routing      6 of 7 items passed      rules pass 0 violations; opens pass 0 of 134649 signal nets open
    ERROR sdc, exceptions, constrained, clocks  error run: openroad exited with -15: no output
    figures: synth_cells=83570 die_area_um2=68626 core_area_um2=62484 cell_area_um2=19235
             power_mw=88.97 period_ns=1 setup_slack_ns=0.052694 hold_slack_ns=0.007409

Every item of ``rtl``, ``gatesim``, ``slack``, ``ir`` and ``routing`` passed.
They failed only on rows of the pending list that described the older layout,
and those rows were removed afterwards.

The four timing checks share one audit session a mode and corner, which asks
for the paths of each of the 2,569 ports alone, once before and once after the
exceptions. On the routed block each such query took about 2.5 s, and the
first census of func/SS took 66 minutes. The second had reached 658 ports
after 20 more, so the session would have run about three hours, past the
120-minute time-out. Both SS sessions were stopped at 86 minutes, so that
``ir`` and ``routing``, which waited behind them, could run. The same queries
in OpenROAD on sign-off's own database and SPEF took 1.8 to 2.4 s each, with
or without the 876,577 fill and tap cells. On the placed design the whole
audit takes 8 minutes and passes (``signoff --early`` in CI).
The four checks stay open as ``tool:`` rows.

Not checked in this run: the second census of the timing audit at any mode and
corner, and the bench changes made after ``e6b822e``, which CI runs.
