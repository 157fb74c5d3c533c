014 Release 1.2: make signoff of revisions 1.2 and 2.2
======================================================

``make -k -j 2 signoff SIGNOFF_JOBS=4`` ran once from a clean clone of
``e356d73`` with an empty build folder, on a machine with 15 cores and 47 GB,
to which 24 GB of swap space was added. It built revision 1.2 by a new run of
the flow on its patched sources and revision 2.2 by the injection reserve ECO
on that layout, ran both sign-off configurations side by side with four jobs
each, ``signoff/rtr_core_repair.toml`` and ``signoff/rtr_core_eco_repair.toml``,
each with ``--record``, and then each revision's own checks, hand-off views,
twelve bench runs in the simulator and broken copies. It started at 00:26 and
ended at 02:24 UTC (1 hour 58 minutes). The two layouts were built in the
first 6 minutes, the sign-off runs ended at 02:11 and 02:14, and the own checks
took the last 10 minutes. make exited with 2, because the clock offset check
failed on both revisions (below). The memory left to the machine fell to 6.7 GB at its
lowest, the largest process held 13.7 GB, and no swap space was used. The
layouts are the same, byte for byte in their DEF, as those built in the
working checkout for run 013.

Verdicts
--------

::

    SIGNOFF PASS rtr_core-repair: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtr_core-eco-repair: 28 passed; not applicable: lock,
      antenna, rebuilt, levels, faults, record

``lock`` was not applicable in the clean clone, which had no locked limits
beside it. ``signoff run ... --only lock`` of both configurations in a
checkout that has them passed ("1 of 1 items passed"). ``record`` wrote 19 and
20 figures to ``runs/signoff.csv``. Revision 1.2 has no frozen start, since it
is a new run.

=================================== ================ ================
figure (sign-off)                   revision 1.2     revision 2.2
=================================== ================ ================
setup WNS at SS (ps)                +13.6            +10.6
hold WNS at FF / SS (ps)            +10.9 / +32.4    +11.0 / +32.4
port registers from the mean (ps)   29.7             29.9
clock skew (ps)                     51.0             51.2
IR drop, worst rail                 0.659%           0.651%
power at the workload (mW)          90.47            90.38
synthesis cells                     84,019           83,175
placed cells                        113,225          113,299
registers                           31,667           31,668
die (um2)                           68,596.5         68,596.5
reserve ECO cells added / moved     n/a              251 / 1
goal, added or moved, of 300        n/a              252
cells resized / removed             n/a              9 / 177
nets with changed wires             n/a              845
DRC, router markers                 0, 0             0, 0
coverage, lines / branches          100% / 99.3%     100% / 99.3%
mutants, all / control              96.7% / 100%     96.7% / 100%
gatesim                             24 of 24         24 of 24
flits per kcycle, latency margin    1000, 2          1000, 2
cycles until the VC0 packets left   66               66
=================================== ================ ================

The timing audit (sdc, constrained, exceptions, clocks) passed in every
session, with the SRAM check derate and the 20 ps window between the clock
pins in the constraints of both revisions. The worst setup path of revision
1.2 is a ``cfg_clk`` to ``core_clk`` counter write, which carries the window.

Own checks
----------

=================================== ================ ================
check                               revision 1.2     revision 2.2
=================================== ================ ================
equivalence with the patched RTL    ``equiv``,       EQUIVALENT
                                    ``rtl``
scan shift                          16 chains,       16 chains,
                                    31,663 flops     31,664 flops
four-state reset                    77 bits known    77 bits known
SLVT share                          0%               0%
clock offsets at SS                 pass             pass
clock offsets at FF                 FAIL             FAIL
bench, twelve runs                  all pass         all pass
broken copies of the repairs        7 of 7 fail      7 of 7 fail
hand-off views read back            every mode       every mode
=================================== ================ ================

The clock offset check holds each SRAM at least 40 ps ahead of the registers
around it at FF. One SRAM misses on both revisions, which share the tree::

    FAIL sram u_rx_zp    clock pin 197.5, 2639 registers around at 236.0,
                         lead 38.4 ps (least 40)

The clock tree step aimed every SRAM at 60 ps and left this one at 43.6 ps
on its estimate, for want of an earlier tap within reach, and routing took 5
ps more. Sign-off's hold check at that SRAM passes. The miss stays open
(pending row ``skew_sram_lead``); a change of the tree step would change the
flow of the 1.0 layouts too, and was not made for this release.

Mutants: one of 30 survived on both revisions, the refusal term of
``u_rx_zp`` inverted (``refusing`` for ``!refusing`` in ``refused``). The
late-head case of ``errors`` ran on ``rx_wm`` only, so no run put a head bit
inside a refused packet on ``rx_zp``. The case now runs on every receive link,
which catches it (see the record's last section).

Views: every mode of both revisions was read back in a plain session with the
flow's figures. In the session that writes the timing models, which leaves
the driving cell off the clock pins, the worst setup is -13.5 ps on revision
1.2 and -14.5 ps on revision 2.2, on the same ``cfg_clk`` to ``core_clk``
counter writes (pending row ``views_model_window_setup``). The models hold
port arcs only.

Commits after the run
---------------------

The commits after ``e356d73`` add this record and run 013's, the release
figures of the README and integration notes, the layout picture of revision
1.2, two pending rows, a make target for that picture, and the late-head case
of ``errors`` on every receive link (``e4cd15d``). The last changes the bench
of both revisions, which sign-off ran in run 014 with the case on ``rx_wm``
only. The layouts do not depend on the bench.

With that bench, ``signoff run ... --only design,bench,coverage,mutants,gatesim``
of both configurations in the working checkout, on run 014's layouts (the same
DEF), passed every check it ran (SIGNOFF PARTIAL, since it left the rest out)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed     (lines 100%, branches 99.3%)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed     (30 of 30 and 20 of 20 caught)

The survivor of run 014 is now caught by ``errors``::

    2,all,caught,test=errors,".../rtr_rx_buffer.sv:116: u_rx_zp.refusing
      inverted in '!refusing', in the logic of u_rx_zp.refused"

Sign-off was not run in whole again on this bench.
