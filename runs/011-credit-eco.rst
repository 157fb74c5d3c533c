011 Credit fix ECO on both released layouts
=============================================

Run 011 built revisions 1.1 and 2.1, the credit fix of review row E-1 as a
functional ECO on the two routed layouts of release 1.0, and judged them with
their sign-off configurations ``signoff/rtr_core_credit.toml`` and
``signoff/rtr_core_eco_credit.toml``. It is a development run: the ECO stages
started from run 010's layouts of the base and revision 2 (``make`` rebuilds
them byte for byte from the same sources), and the sign-off runs were started
by hand, four jobs each, side by side. ``make signoff`` from a clean checkout
has not been run for release 1.1.

The final layouts are those of ``14c9b69``. Both took the same ECO stage,
``eco_credit.mk``, with ``ECO_SETUP_MARGIN=40``.

Patch
-----

The RTL change is small (two one-cycle registers and a few gates in each
receive buffer, and one term in the host buffer's error count), but the
reserve ECO's cut-point search found no way to reuse the synthesized receive
logic: with no new register that turns the change off, it copied every sink
whose function changed and asked for 1,579 cells against the limit of 300.
``scripts/credit_patch.py`` therefore writes the change gate by gate on the
released netlist:

* the two moved-flit flops of each link, on a clock leaf that no clock gate
  feeds, each spliced into the chain that runs beside it;
* the debt decode from the top two bits of each count, the credit term of each
  count and its pulse, found back from the credit flop through buffers and
  inverters;
* the refusal mask on the functional loads of the head flop, and the new
  inputs of the two dropped-credit flops and of the host's error flop.

In four of the sixteen counts (``rx_wp`` and ``rx_zp`` VC1, and bit 0 of
``rx_ym`` and ``rx_zm`` VC1) synthesis had folded the credit term into the
count's adder, so the gate patch leaves them wrong. A second pass of the
cut-point search on the gate-patched netlist copies the new logic of exactly
those bits. The pair check then found the patched netlist equal to the new
synthesis, register by register, in its first round on both revisions.

====================================== ============== ==============
patch (``patch.rpt``, ``hand.rpt``)    revision 1.1   revision 2.1
====================================== ============== ==============
gate patch, cells added                172 + 16 flops 172 + 16 flops
cut-point pass, cells added            61             58
cells removed (dead logic)             28 + 47        28 + 48
pair check rounds                      1              1
====================================== ============== ==============

Timing of the head bit
----------------------

The masked head bit feeds the buffer's framing and, through the store
strobe, its occupancy count and the free entries that the credit count reads
while a link is closed. In the trials that path reached the count of
``rx_yp`` 1,390 to 1,440 ps after the clock edge, against a required time of
about 1,393 ps, since the count's flop is clocked 58 ps before the head flop. Selecting the
debt by the head's VC bit put the count or the VC bit four gates in front of
it:

======= ========================================== ============== ==============
trial   refusal logic                              1.1 setup (ps) 2.1 setup (ps)
======= ========================================== ============== ==============
1       debt from the count above 64, VC select    -51.4          n/a
2       debt from two bits, VC select              -1.0           -19.2
3       as 2, low threshold, margin 30             -0.2           -0.6
4       three-input OAI select, margin 30          -69.9          -67.8
5       as 4 with a strong VC inverter, margin 40  -80.7          n/a
6       either VC refuses, margin 40               +3.4           +3.6
7       as 6, scan-safe mask                       -17.8          -19.7
8       as 7, mask gates beside the head flop      +11.6          +10.3
======= ========================================== ============== ==============

Setup is the flow's worst at SS after the ECO's extraction. Sign-off's worst
setup path of the final layouts is the same one, from ``owed[5]`` of
``rx_yp`` through the refusal gates and the head bit into the count, at +21.2
ps on revision 1.1 and +20.1 ps on 2.1. Trial 6 dropped the
VC select: a head is refused while either VC of its link is in debt. The rule
was carried into the interface note, the cycle model, the link model and the
errors run (review row CF-3).

Scan chains
-----------

Trial 6 re-drove the head flop's output net, which also feeds the next flop's
scan input, so the refusal gate sat inside seven scan chains. Equivalence did
not see it, because it holds ``scan_en`` at 0; the scan shift check failed 7
of 16 chains. From trial 7 on only the functional loads take the masked bit.

Results
-------

Both sign-off configurations ran on the ``14c9b69`` layouts, four jobs each,
side by side (``build/rtr_core_credit/signoff``, ``build/rtr_core_eco_credit/signoff``).
Their bench, coverage and mutants checks read the fixed revisions' bench as
merged at ``5af76b0``, which later commits left unchanged; a bench-only run at
``5af76b0`` gave the same bench and coverage results and the mutant figures.

The whole runs passed lock, size, design, structure, equiv, bench, crossings,
placement, coverage, frozen, lvs, rtl, grid, macros, gatesim, electrical,
slack, corners, drc and mutants on both configurations, found antenna and
rebuilt not applicable, and failed parasitics (below). Routing, power, IR,
clocks, the timing audit (sdc, constrained, exceptions), goals, levels, faults
and record had not reported after 2 h 40 min, when the runs were stopped to
end the session, so neither run reached a verdict.

====================================== ================ ================
figure                                 revision 1.1     revision 2.1
====================================== ================ ================
setup WNS at SS (ps)                   +21.2            +20.1
hold WNS at FF / SS (ps)               +12.2 / +35.6    +12.2 / +35.6
cells added / moved (sign-off)         267 / 2          263 / 3
goal, added or moved, of 300           269              266
cells resized / removed (ECO stage)    7 / 75           9 / 76
nets with changed wires (sign-off)     695              694
coverage, lines / branches             100% / 99.2%     100% / 99.2%
mutants, all / control                 100% / 100%      100% / 100%
scan chains, flops                     16, 31,655       16, 31,656
====================================== ================ ================

Sign-off's parasitics check failed on both: 76 loaded nets had no or partial
parasitics, all on the pins of the sixteen new flops. The patch had created
those flops with unescaped brackets in their names, while the database keeps
the synthesized names escaped, so the DEF named them in a form that the
extraction did not join to their nets. ``ec4af73`` escapes the names; the
layouts built from it have the same netlists byte for byte and the same DEF
apart from those names. On those layouts ``signoff run --only
parasitics,slack,electrical,frozen,goals,routing`` passed parasitics, slack,
electrical, frozen and routing (no router marker) for both configurations
with the slacks and counts of the table. Its goals check reported an error
for the three goals whose figures come from checks that ``--only`` left out
(bench figures, die area); the goal on cells added and moved read 269 and 266.

The project's own checks passed on both final netlists: equivalence with the
patched RTL (EQUIVALENT), scan shift (16 chains, every one shifting),
four-state reset (77 control bits known), SLVT share (0%) and the clock offsets
at SS and FF. The views and their SDC check passed every mode.

Not run
-------

* ``make signoff`` from a clean checkout for release 1.1, and with it sign-off
  runs with ``--record``; ``runs/signoff.csv`` holds no 1.1 rows.
* A whole sign-off run of the ``ec4af73`` layouts.
