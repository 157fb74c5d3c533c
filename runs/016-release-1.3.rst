016 Release 1.3: make signoff of revisions 1.3 and 2.3
======================================================

``make -k -j 2 signoff SIGNOFF_JOBS=4`` ran once from a clean clone of
``ad0662d`` with an empty build folder, on a machine with 15 cores and 47 GiB,
to which 24 GiB of swap space was added. It built revision 1.3 by a new run of
the flow on its patched sources and revision 2.3 by the injection reserve ECO
on that layout, ran both sign-off configurations side by side with four jobs
each, ``signoff/rtr_core_repair.toml`` and ``signoff/rtr_core_eco_repair.toml``,
each with ``--record``, and then each revision's own checks, hand-off views,
twelve bench runs in the simulator and broken copies. It started at 11:21:48
and ended at 13:14:23 UTC (1 hour 53 minutes), and make exited with 0. The
memory available to the machine fell to 4.8 GiB at its lowest, the largest
process held 19.8 GiB, and no swap space was used (sampled every 30 seconds).

Synthesis of revision 1.3 gave 84,073 cells and 31,667 registers, as in run
015, and the views session gave the same worst setup as the flow there, +25.7
ps (1.3) and +20.2 ps (2.3). The DEF files of run 015 were not kept, so the
layouts were not compared byte for byte.

Verdicts
--------

::

    SIGNOFF PASS rtr_core-repair: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtr_core-eco-repair: 28 passed; not applicable: lock,
      antenna, rebuilt, levels, faults, record

``lock`` was not applicable in the clean clone, which had no locked limits
beside it. ``signoff run ... --only lock`` of both configurations in a
checkout that has them, each with its own output folder, passed ("1 of 1 items
passed"). ``record`` wrote 20 and 21 figures to ``runs/signoff.csv``. Revision
1.3 has no frozen start, since it is a new run.

=================================== ================ ================
figure (sign-off)                   revision 1.3     revision 2.3
=================================== ================ ================
setup WNS at SS (ps)                +35.4            +13.3
hold WNS at FF / SS (ps)            +12.2 / +34.5    +12.2 / +34.5
port registers from the mean (ps)   32.8             32.8
clock skew (ps)                     72.4             72.4
IR drop, worst rail                 0.872%           0.872%
power at the workload (mW)          88.88            88.79
synthesis cells                     84,063           84,046
placed cells                        111,750          111,821
registers                           31,667           31,668
die (um2)                           68,596.5         68,596.5
reserve ECO cells added / moved     n/a              120 / 0
goal, added or moved, of 300        n/a              120
cells resized / removed             n/a              1 / 49
nets with changed wires             n/a              380
frozen ports, pins, pin order,      n/a              0 changes each
outline, clock tree
DRC, router markers                 0, 0             0, 0
coverage, lines / branches          100% / 99.3%     100% / 99.3%
mutants, all / control              30 of 30 /       30 of 30 /
                                    20 of 20         20 of 20
gatesim                             24 of 24         24 of 24
flits per kcycle, latency margin    1000, 2          1000, 2
cycles until the VC0 packets left,  66, 266          66, 266
link and turn queue cases
=================================== ================ ================

The timing audit (sdc, constrained, exceptions, clocks) passed in every
session, with the SRAM check derate and the 20 ps window between the clock
pins in the constraints of both revisions. The synthesis cells are sign-off's
count of the netlist it synthesizes; the flow's synthesis counted 84,073.

Own checks
----------

=================================== ================ ================
check                               revision 1.3     revision 2.3
=================================== ================ ================
equivalence with the patched RTL    ``equiv``,       EQUIVALENT
                                    ``rtl``
scan shift                          16 chains,       16 chains,
                                    31,663 flops     31,664 flops
four-state reset                    77 bits known    77 bits known
SLVT share                          0%               0%
clock offsets at SS                 pass             pass
clock offsets at FF                 pass             pass
bench, twelve runs                  all pass         all pass
broken copies of the repairs        8 of 8 fail      8 of 8 fail
hand-off views read back            every mode       every mode
=================================== ================ ================

At FF every SRAM leads the registers around it by 48.6 ps (``rx_xp``) to 69.6
ps (``rx_wp``), against the floor of 40 ps, on both revisions, which share the
tree; the SRAM of ``rx_zp``, which led by 38.4 ps in run 014, leads by 64.9
ps::

    PASS sram u_rx_xp    clock pin 180.0, 2647 registers around at 228.6,
                         lead 48.6 ps (least 40)
    PASS sram u_rx_zp    clock pin 164.4, 2639 registers around at 229.3,
                         lead 64.9 ps (least 40)

The new broken copy of revision 1.3's bench, the turn queue with no wait,
fails where it must::

    repair_bench-queue-no-wait: shared_lanes fails with "ERROR cycle 20054:
      turn queue, lengths 1/4/5: 0 of 3 rx_xm VC0 packets for the X turn
      queue left in 2000 cycles"

Views: every mode of both revisions was read back in a plain session with the
flow's figures. The session that writes the timing models, which leaves the
driving cell off the clock pins, has its worst setup at +9.8 ps (1.3) and
+7.1 ps (2.3), on the ``cfg_clk`` to ``core_clk`` counter writes that carry the
20 ps window; run 014 had -13.5 and -14.5 ps there.

=========== ================= =============== ================= ===============
mode        1.3 setup         1.3 hold        2.3 setup         2.3 hold
            (all / ports)     (all / ports)   (all / ports)     (all / ports)
=========== ================= =============== ================= ===============
``func``    25.722 / 50.699   34.735 / 45.455 20.217 / 52.908   34.735 / 47.671
``shift``   797.652 / 797.652 34.735 / 45.455 797.652 / 797.652 34.735 / 47.671
scan ports  25.722 / 50.699   34.735 / 45.455 20.217 / 52.908   34.735 / 47.671
model       9.800 / 72.544    13.936 / 13.937 7.087 / 72.702    14.102 / 14.102
=========== ================= =============== ================= ===============

CI
--

``.ci/run`` in a clean clone of ``ad0662d`` with an empty home folder, beside
the start of this run on the same machine, exited with 0 after 599 seconds.

Commits after the run
---------------------

The commit that adds this record changes records and documents only: the
README's figures and status, the run table, run 015's record, the integration
notes' SRAM lead, scan chain and views figures, the layout picture of revision
1.3 (drawn from this run's layout by ``flow/picture.tcl``), ``runs/signoff.csv``
as this run recorded it, and the pending rows of the SRAM clock lead and of
the timing models' setup, which this run no longer misses.
