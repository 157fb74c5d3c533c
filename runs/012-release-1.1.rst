012 Release 1.1: make signoff of revisions 1.1 and 2.1
=======================================================

``make -k -j 2 signoff SIGNOFF_JOBS=4`` ran once from a clean clone of
``37b5b20`` with an empty build folder, on a machine with 15 cores and 47 GB,
to which 24 GB of swap space was added for the run. It built the base
(synthesis, the flow to GDS on 8 threads) and revision 2 on the base's routed
layout (``make eco-reserve``), then revisions 1.1 and 2.1 by the credit ECO on
those two layouts, ran both sign-off configurations side by side with four
jobs each, ``signoff/rtr_core_credit.toml`` and
``signoff/rtr_core_eco_credit.toml``, each with ``--record``, and then each
fixed revision's own checks, its twelve bench runs in the simulator and its
broken copies. It started at 13:29 and ended at 16:06 UTC (2 hours 37
minutes), and make exited with 0. The four layouts were built in the first 7
minutes; the rest is sign-off, whose timing audit took about 1 hour 55
minutes in each of its four SS sessions. The largest process held 19.6 GB, the
memory left to the machine fell to 2.5 GB at its lowest, and at most 3.7 GB of
swap space was in use.

Verdicts
--------

::

    SIGNOFF PASS rtr_core-credit: 28 passed; not applicable: lock, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS rtr_core-eco-credit: 28 passed; not applicable: lock,
      antenna, rebuilt, levels, faults, record

``lock`` was not applicable in the clean clone, which had no locked limits
beside it to compare with. ``signoff run ... --only lock`` of both
configurations in a checkout that has them passed at the same limits files
("0 of 1 locked files are missing or changed"). ``record`` wrote 19 figures
of each configuration to ``runs/signoff.csv``. The 1.0 layouts were built on
the way and not judged again; run 010's verdicts stand for them.

=================================== ================ ================
figure (sign-off)                   revision 1.1     revision 2.1
=================================== ================ ================
setup WNS at SS (ps)                +21.2            +20.1
hold WNS at FF / SS (ps)            +12.2 / +35.6    +12.2 / +35.6
port registers from the mean (ps)   40.6             40.7
clock skew (ps)                     62.5             62.5
IR drop, worst rail                 0.675%           0.674%
power at the workload (mW)          90.41            90.11
synthesis cells (patched RTL)       83,551           83,309
placed cells                        114,649          114,726
registers                           31,659           31,660
die (um2)                           68,596.5         68,596.5
cells added / moved                 267 / 2          263 / 3
goal, added or moved, of 300        269              266
cells resized / removed             7 / 75           9 / 76
nets with changed wires             695              694
DRC, router markers                 0, 0             0, 0
coverage, lines / branches          100% / 99.2%     100% / 99.2%
mutants, all / control              100% / 100%      100% / 100%
flits per kcycle, latency margin    1000, 2          1000, 2
AXI cycles compared, per run        735 to 7,065     874 to 7,206
=================================== ================ ================

The synthesis count is that of each revision's patched RTL, which is not the
layout's netlist: the layout keeps the released cells and adds the patch.
Every figure that run 011 also reported is the same here (setup, hold, cells
added, moved, resized and removed, nets with changed wires, coverage and
mutants).

Worst setup path of revision 1.1 at SS (``func``, +21.2 ps), from the credit
count of ``rx_yp`` through the refusal gates of the patch and the count's
adder into its top bit; revision 2.1's worst path is the same one at +20.1
ps::

    u_rx_yp.owed[5] CLK to QN            SDFHx1       0.5868
    credit_eco_cell_49/Y                 OA21x2       0.6305
    credit_eco_cell_52/Y                 AO21x2       0.6794
    _105232_/Y (resized by the ECO)      NOR3x2       0.7224
    _127054_/SN ... _134783_/SN          FAx1 chain   1.3135
    _136574_/Y                           AOI21xp5     1.3782
    u_rx_yp.owed[13]/D                                1.3783 arrival
    required (after 30 ps uncertainty)                1.3995
    slack (MET)                                       0.0212

The ECO stage
-------------

The stage is that of ``ec4af73``. Its reports::

    revision 1.1: cells added 267, resized 7, moved 0, removed 75;
                  added, resized or moved 274, limit 300;
                  nets rerouted 542; markers on signal nets 0
    revision 2.1: cells added 263, resized 9, moved 0, removed 76;
                  added, resized or moved 272, limit 300;
                  nets rerouted 544; markers on signal nets 0

Sign-off counts two and three cells as moved where the stage counts none, and
more nets with changed wires than the stage routed again, as in run 011; which
cells it counts as moved was not read. The picture of revision 1.1 drawn from this run's final
layout by ``flow/picture.tcl`` is the committed ``doc/layout-1.1.png`` pixel
for pixel (0 pixels differ; the files differ only in PNG metadata).

Own checks
----------

On each fixed revision, after its sign-off run::

    rev. 1.1  eco-credit-equiv: EQUIVALENT against the patched RTL (exit 0)
    rev. 1.1  scan shift PASS: 16 chains hold all 31655 scan flops
    rev. 1.1  xstate PASS: 77 control bits known at all 55 samples
    rev. 1.1  vt share PASS: SLVT 0 of 1013940 cells, 0.00%, limit 25%
    rev. 1.1  clock skew at ss and ff: all checks passed (input registers lead
              -6.7 to 40.6 ps at SS)
    rev. 1.1  bench: all 12 runs pass; 8 broken copies each fail errors with
              their named line
    rev. 2.1  eco-credit2-equiv: EQUIVALENT against the patched RTL (exit 0)
    rev. 2.1  scan shift PASS: 16 chains hold all 31656 scan flops
    rev. 2.1  xstate PASS: 77 control bits known at all 55 samples
    rev. 2.1  vt share PASS: SLVT 0 of 1013811 cells, 0.00%, limit 25%
    rev. 2.1  clock skew at ss and ff: all checks passed (input registers lead
              -6.6 to 40.7 ps at SS)
    rev. 2.1  bench: all 12 runs pass; 8 broken copies each fail errors with
              their named line

Views
-----

``make eco-credit-views eco-credit2-views`` then wrote the hand-off views of
both fixed layouts in the same clone, each corner in a session of its own, in
2 minutes 52 seconds. Every mode of both views' SDC read back in a plain
timing session with the figures of the integration notes' table for run 011,
to the last digit (``func`` setup 11.638 and 10.277 ps, port setup 72.048 and
72.661 ps, hold 35.908 and 35.909 ps).

CI
--

``.ci/run`` in a clean clone of ``eb85e73`` with an empty home folder, beside
this run's two sign-off runs, passed in 15 minutes 30 seconds. ``eb85e73``
differs from ``37b5b20`` in unit benches, pending rows and notes only.

Found after the run
-------------------

Reading the interface note of revisions 1.1 and 2.1 while this run went on
found review row CF-12: a head bit on the other VC inside a refused packet,
taken as a late head once the debt is paid, makes the flits behind it overrun
the late head's VC where it has too little room, although the sender spent
only the credits it held. The unit case ``late_head_other_vc`` fails on it on
the patched receive buffer (two flits overrun VC1, and the sender holds 62
VC1 credits against 64 free entries after the drain). The layouts of this run
keep the fault; it is in ``signoff/pending`` and in the notes. Sign-off's bench
runs of this run do not reach it.

Commits after the run
---------------------

The release commit differs from ``37b5b20`` in the configuration unit bench
(its write-against-event pass on ``INJ_ERRORS``), the unit case
``late_head_other_vc`` and its listed-miss run, the pending rows, the
interface note's, specification's and integration notes' text on CF-12, the
review row, the README and the run records. The RTL, bench, constraints, flow
scripts, ECO stages and sign-off configurations are those of ``37b5b20``.

Not checked
-----------

* DRC ran on the 143 windows of 713 that the sign-off command draws, and the
  markers in rules that stock blocks break too were not judged.
* LVS traced metal and vias to the cells' pins; ASAP7 has no LVS deck.
* Power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only model and are estimates.
* The rebuilt 1.0 layouts were not compared with run 010's files, which were
  not on this machine.
* The rows of ``signoff/pending`` stand as listed there, CF-12 among them.
