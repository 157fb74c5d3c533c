008 Closing sign-off run of the base
====================================

``make signoff`` ran from a clean clone of ``eb6ac7f`` with an empty build
folder: synthesis, the flow to GDS on 8 threads, the whole ``signoff run
signoff/rtr_core.toml --record`` at four times the default time-outs, and the
project's own checks on the final layout. The layout is the one of run 007 cell
for cell (the same 7,709 hold cells by class), now with the bench's cycle model
and the defined interface cases in the bench. Commits after ``eb6ac7f`` changed
documents, the pending list, the ECO's files and make targets, but not the
base RTL, bench, constraints or flow.

Verdict
-------

The run ended with ``SIGNOFF PASS rtr_core: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The timing audit reached its
verdict in both SS sessions, each about two hours after it started, against
240 minutes of time-out, so ``sdc``, ``exceptions``,
``constrained`` and ``clocks`` passed, and their four rows left the pending
list.

::

    PASS  lock, size, design, structure, bench (16 of 16), coverage, equiv,
          grid, rtl, crossings, gatesim (24 of 24), placement, lvs, macros,
          mutants, drc, parasitics, electrical, slack (36 of 36), corners,
          power, exceptions, constrained (19 of 19), clocks (16 of 16),
          sdc (21 of 21), ir, routing, goals
    N/A   antenna (the kit has no antenna rules), frozen, rebuilt, levels,
          faults, record (17 figures written to runs/signoff.csv)
    note: survivor 95 (control): rtl/rtr_flit_queue.sv:120: '|popped' inverted,
          in the logic of u_rx_yp.u_queue.gen_two_vcs.last_vc
    note: 106551 markers lie in 11 rules that stock blocks break too, and are
          not judged
    note: the deck ran on 143 of the die's 713 windows; --seed draws others
    note: paths that touch fakeram7_64x256 are estimates: the timing views are
          typical only
    figures: setup_slack_ns=0.07363 hold_slack_ns=0.012214 port_skew_ns=0.04056
             clock_skew_ns=0.06248 ir_drop_pct=0.6749 power_mw=90.37
             die_area_um2=68596.5 placed_cells=114457 synth_cells=83570

The coverage check had failed in an earlier start of this run at ``ee5d510``:
its build drew other link gaps, and the routing-writes case of the ``axi`` run
let a tail in before its second write. The case now pauses its links until
both writes have taken effect (``eb6ac7f``), and the run was started again.

Timing
------

Worst setup path at SS (``func``, +73.6 ps): ``ej_ready`` into the clock-gate
enable of the ejection queue's first VC word, the only port path that is not
registered at its pin::

    ej_ready (in)                          0.0066  1.0292   550 ps input delay from the mean
    input64/Y      BUFx6f_ASAP7_75t_L      0.0216  1.0509
    remap36141/Y   OA21x2_ASAP7_75t_L      0.0304  1.0812
    remap36841/Y   AO21x2_ASAP7_75t_L      0.0403  1.1215
    u_eject.u_queue.gen_vc[0].u_first_gate.u_cell/ENA  (ICGx1)  1.1247 arrival
    clock at the gate 1.2981, uncertainty -0.030, setup -0.0697     1.1984 required
    slack (MET)                                                     0.0736

Worst hold path at FF (+12.2 ps): a scan stitch between two clock leaves,
``u_rx_xm.event_flit`` QN to ``u_rx_yp.u_queue.remaining[7]`` SI, on leaves
249 and 250 of the same branch::

    launch clock 0.2432 (leaf 249), clock to QN 0.0294, wire 0.0001   0.2726 arrival
    capture clock 0.2745 (leaf 250), uncertainty +0.008,
      reconvergence -0.0283, hold +0.0062                             0.2604 required
    slack (MET)                                                       0.0122

=================================== ============ ============
figure                              run 006      run 008
=================================== ============ ============
setup WNS at SS, sign-off (ps)      +52.7        +73.6
hold WNS at FF, sign-off (ps)       +7.4         +12.2
hold WNS at SS, sign-off (ps)       +25.7        +35.6
hold cells                          26,508       7,709
cells without fill and taps         130,141      114,467
die (um)                            228.366 x    226.638 x
                                    300.510      302.670
IR drop, worst rail                 0.62%        0.67%
power (mW)                          88.97        90.37
=================================== ============ ============

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, and all
passed. The whole target took 3 hours 59 minutes.

::

    scan shift PASS: 16 chains hold all 31639 scan flops
    xstate PASS: 77 control bits known at all 55 samples from core_clk edge 8
    vt share PASS: SLVT 0 of 1014333 cells, 0.00%, limit 25%
    PASS core_clk input registers   lead n 1232  min -6.6  mean 32.0  max 40.6, 0 outside -50 to 50 ps   (SS)
    PASS core_clk output registers  lag  n 1204  min -2.4  mean  9.2  max 17.0, 0 outside -50 to 50 ps   (SS)
    PASS core_clk input registers   lead n 1232  min -4.0  mean 12.7  max 19.2, 0 outside -50 to 50 ps   (FF)
    PASS sram u_rx_xp               lead 53.7 ps (least 40), the smallest of the ten at FF
    PASS cfg_clk against core_clk   mean arrival 19.6 ps later at SS, 11.8 at FF (at most 30 either way)

The hold cells of the final layout by class (``make hold-cells``) are those of
run 007: 7,709 in all, 4,011 on scan stitches alone and 3,545 on functional
register-to-register paths. The classes are not split by corner, because the
flow repairs SS and FF in one pass.

The room for the ECO (``make eco-room``): the injection request paths of turn
buffers X, Y, Z and W keep 229.1, 214.4, 234.7 and 235.4 ps of setup slack at
SS against the 50 ps that the ECO plan asks, and 49 to 64% of the area within
10 um of each turn buffer's registers is free.

Not checked
-----------

* DRC ran on 143 of the die's 713 windows, as the sign-off command draws
  them, and 106,551 markers in 11 rules that stock blocks break too were not
  judged.
* LVS traced the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  deck, and no device was extracted.
* Power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only model and are estimates.
* The AXI outputs are not compared cycle by cycle against the reference model.
