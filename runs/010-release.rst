010 Release 1.0: make signoff of both revisions
================================================

``make -k -j 2 signoff SIGNOFF_JOBS=4`` ran once from a clean clone of
``588f302`` with an empty build folder. It built the base (synthesis, the flow
to GDS on 8 threads), the ECO revision on the base's routed layout (``make
eco-reserve``), and ran both sign-off configurations side by side with four
jobs each, ``signoff/rtr_core.toml`` and ``signoff/rtr_core_eco.toml``, each
with ``--record`` at four times the default time-outs, then the project's own
checks on both final layouts. It started at 20:07 and ended at 00:14 UTC
(4 hours 7 minutes), with every step passing. The two runs' main processes held 10 to
18 GB each, so swap space was added to the machine for the run; no check
stopped or ran out of memory.

The base layout is the one of run 008 byte for byte (``final.def`` and
``final.v`` equal), so the layout picture of run 008 is also this run's.

Verdicts
--------

::

    SIGNOFF PASS rtr_core: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    SIGNOFF PASS rtr_core-eco: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

The timing audit reached its verdict in all four SS sessions, after about 1 h
55 min each, so ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` passed
on both revisions. ``record`` wrote the figures of both configurations to
``runs/signoff.csv`` (the base's rows unchanged from run 008).

=================================== ================ ================
figure (sign-off)                   rtr_core         rtr_core-eco
=================================== ================ ================
setup WNS at SS (ps)                +73.6            +30.8
hold WNS at FF / SS (ps)            +12.2 / +35.6    +12.2 / +35.6
port registers from the mean (ps)   40.6             40.6
clock skew (ps)                     62.5             62.5
IR drop, worst rail                 0.675%           0.674%
power at the workload (mW)          90.37            90.07
synthesis cells                     83,570           83,046
placed cells                        114,457          114,539
die (um2)                           68,596.5         68,596.5
cells added / moved                 n/a              205 / 1 (206 of 300)
cells resized / removed             n/a              3 / 123
nets rerouted                       n/a              806
DRC, router markers                 0, 0             0, 0
coverage, lines / branches          100% / 99.2%     100% / 99.2%
mutants, all / control              100% / 95%       100% / 95%
flits per kcycle, latency margin    1000, 2          1000, 2
=================================== ================ ================

The revision-2 synthesis count is the patched RTL's own synthesis, which is
not the layout's netlist; the layout keeps the base's cells and adds the
patch. ``nets rerouted`` is sign-off's count of nets whose wires differ from
the base; the ECO stage's own report lists 461 nets that it routed again.

Worst setup path of revision 2 at SS (``func``, +30.8 ps): from the free count
of turn buffer W through the reserve logic that the ECO copied in to the
clock-gate enable of the host queue's VC0 lane word::

    u_turn_w.free[2] CLK to QN           SDFHx1       0.6159
    reserve_eco_cell_15/Y                AOI322xp5    0.8317
    reserve_eco_cell_16/Y                AND2x2       0.8736
    reserve_eco_cell_122/Y               NOR4xp25     0.8932
    reserve_eco_cell_123/Y               AND2x2       0.9844
    reserve_eco_cell_125/Y               O2A1O1Ixp5   1.0553
    u_host.u_queue.gen_vc[0].u_lane_gate.u_cell/ENA   1.1509 arrival
    required                                          1.1817
    slack (MET)                                       0.0308

The ECO stage
-------------

The stage is that of run 009 with two changes (``34f72a8``): the patch's
slews and loads are repaired to 20% below the limits, since sign-off had read
one NOR5-driven pin at 335 ps against 320 where the flow's extraction read it
inside the limit, and the base's fill cells stand again under their own names
wherever the patch left their room. Its report::

    cells added 205
    cells resized 3
    cells moved 0
    cells removed 123
    cells added, resized or moved 208, limit 300
    nets rerouted 461
    markers on signal nets 0
    eco: 891015 fill cells of the base restored, 558 left out where the
         patch needs their room

400 new fill cells (``ECO_FILLER_*``) close the gaps. Sign-off's ``frozen``
check kept ports, pins, pin order, outline and the clock tree (6 of 6, the new
flop under ``except``), and counts one cell moved where the stage counts it as
resized (``_090960_``, sized up and legalized 0.54 um aside). The fill cells
are not counted by either.

Own checks
----------

::

    base    scan shift PASS: 16 chains hold all 31639 scan flops
    base    xstate PASS: 77 control bits known at all 55 samples from core_clk edge 8
    base    vt share PASS: SLVT 0 of 1014333 cells, 0.00%, limit 25%
    base    clock skew at ss and ff: all checks passed (input registers lead
            -6.6 to 40.6 ps at SS)
    rev. 2  eco-reserve-equiv: EQUIVALENT against the patched RTL
    rev. 2  xstate PASS on the patched RTL: 77 control bits known
    rev. 2  vt share PASS: SLVT 0 of 1014257 cells, 0.00%
    rev. 2  clock skew at ss and ff: all checks passed (input registers lead
            -6.6 to 40.6 ps at SS)
    rev. 2  scan shift PASS: 16 chains hold all 31640 scan flops (the new flop
            included)

Views
-----

``make views`` and ``make eco-views`` then wrote the hand-off views of both
release layouts in the same clone (GDS, LEF, Liberty and SPEF at SS, TT and
FF, each corner in a session of its own, netlist, SDC, pin order and runs
record), in about a minute each. The two revisions' pin order files (2,567
pins) and LEF abstracts are identical.

Not checked
-----------

* DRC ran on the windows that the sign-off command draws, and the markers in
  rules that stock blocks break too were not judged (as in run 008).
* LVS traced metal and vias to the cells' pins; ASAP7 has no LVS deck.
* Power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only model and are estimates.
* The AXI outputs are not compared cycle by cycle against the reference model,
  and the other rows of ``signoff/pending`` stand as listed there.
