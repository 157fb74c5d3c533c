009 Injection reserve ECO on the routed base
============================================

``make eco-reserve`` adds the injection reserve of the patch set in ``eco/`` to
the routed base of run 007 (its ``8_eco.odb``), which the closing run 008
rebuilt cell for cell. The patched RTL is synthesized
on its own, the logic that changed is found against the base netlist and copied
into the base database, and only the copy is placed, routed and repaired. The
clock tree and the SRAMs are not touched. Setup was timed at SS and hold at SS
and FF on the flow's own extraction of the final layout. No sign-off run was
made on it.

Finding the change
------------------

Synthesis keeps register names, so both netlists are simulated on 16,384 random
patterns, with the outputs of flops, clock gates and SRAMs and the input ports
as shared sources and ``scan_en`` at 0. Of 70,354 sinks (register inputs, clock
gate enables, SRAM pins and output ports) 2,280 change, nearly all of them write
data of turn buffers X to W behind the injection grant.

A net of the new netlist that depends on the ``INJ_RESERVE`` flop and, with the
flop held off, has the value of a base net can re-drive that base net, if every
sink that the base net reaches is one that the new net reaches too. Every base
copy of the net (buffered or inverted) that adds sinks not yet covered is
re-driven, and the search goes on below a net whose sinks are not all covered.
The new logic of a re-driven net is copied down to base nets of equal value,
which serve as cut points. Sinks that still differ in a simulation of the
patched base get their new logic straight. Nets that are almost constant over
the patterns (fewer than 48 ones or zeros) are never cut points.

Random patterns missed two changes: the ``CONTROL`` write path, which now also
takes ``INJ_RESERVE`` behind the AXI address decode, and the valid flags of the
host queue's lane behind the injection grant. Each patch is therefore checked against the
new netlist register by register before layout, and a difference comes back as
patterns for the next round::

    patch round 1: cells added 175 (174 gates, 1 flops), check exit 1
    witness: u_cfg.u_regs.control_write$_DFF_P_:data differs, [0, 1]
    patch round 2: cells added 177 (176 gates, 1 flops), check exit 1
    witness: u_host.u_queue.first_valid$_DFFE_PP_:data differs, [0, 1]
    patch round 3: cells added 186 (185 gates, 1 flops), check exit 0

The ECO netlist of round 1 had been taken to layout. The whole equivalence job
ran out of its 900 s budget on it (INCONCLUSIVE, not a pass), and a random
simulation of that netlist against the new one had found no difference.

Two other searches were tried on the same inputs. Stopping at the first
candidate on each path re-drove a net that fed only 24 of the 547 sinks of the
grant of turn buffer Y and rewired the rest of its write data bit by bit (384
cells). Going on below partly covered nets with one copy per net gave 247
cells, but 112 of them re-drove single data bits beside turn buffer Z, where
global routing overflowed by 741 and the router still had 200 to 400 markers
after five passes. The second search stays available as ``--cut earliest``.

================================== =========
patch, round 3                     figure
================================== =========
changed sinks                      2,280
re-driven base nets                23
sinks rewired                      28
gates copied                       185
new flop                           1
base cells removed                 123
================================== =========

The new flop ``u_cfg.u_regs.reserve`` is an ``SDFHx1`` on the core_clk leaf
``clknet_leaf_196_core_clk_tree32133``, which also clocks its neighbours in the
chain, ``u_cfg.u_regs.control_write`` before it and
``u_cfg.u_regs.answer_data[22]`` after it.

Layout
------

The patch is placed with every other cell locked, routed and extracted in one
session (``flow/reserve_route.tcl``), and repaired on those wires in a second
one (``flow/reserve_eco.tcl``), with every cell and net outside the patch and
its neighbours marked untouchable. Copied gates keep the sizes that synthesis
chose for their own loads, and before repair one of them drove a re-driven net
of turn buffer Z with a slew of about 1 ns::

    worst slack max -993.63      (routed patch before repair, SS setup)
    worst slack min 12.53

Hold is repaired to zero margin. With the flow's 8 ps margin a first attempt
padded 308 base endpoints that the change never reached (320 buffers). Setup is
repaired with 15 ps of margin, since one path read -0.10 ps after routing when
the repair aimed at zero.

=============================== ============== ===============
figure                          base (run 007) after the ECO
=============================== ============== ===============
setup WNS, SS (ps)              +68.3          +18.4
setup TNS, SS (ps)              0              0
hold WNS, SS (ps)               +35.9          +35.9
hold WNS, FF (ps)               +12.5          +12.5
slew, capacitance, fanout       none           none
router markers on signal nets   0              0
cells added                                    197
cells resized                                  1
cells moved                                    0
cells added, resized or moved                  198 (limit 300)
cells removed                                  123
nets routed again                              451
scan flops                      31,639         31,640
=============================== ============== ===============

The base's figures are those of its own routed ECO stage in run 007. Repair added
11 cells (slew buffers, one of them on the new flop's output) and resized one
base driver of a cut point. The per-net lists are in
``build/rtr_core_eco/reports/eco_reserve.rpt``.

Checks
------

======================================= ======================================
check                                   result
======================================= ======================================
patched base against the new netlist,   EQUIVALENT in round 3
register by register
``make eco-reserve-equiv`` (the ECO     EQUIVALENT in 35 s
netlist against the patched RTL, both
resets, ``scan_en`` at 0)
``make eco-reserve-scan``               PASS, 16 chains hold all 31,640 scan
                                        flops
======================================= ======================================

``make eco-reserve`` took 5 minutes 49 seconds from a clean ECO folder, on
four router threads: synthesis 26 s, the three patch rounds 2 minutes 37
seconds (each about 45 s of search and 10 s of check), the patch and route
session about 55 s, the repair session about 60 s and the GDS merge about 50 s.
Equivalence took 35 s and the scan shift 4.5 minutes. A second run gave the
same netlist and report.

Rebuilt on the closing base
---------------------------

``make eco-reserve`` ran again at ``398141e`` on the base of run 008, in 5
minutes 57 seconds, and gave the same counts (197 cells added, 1 resized, 0
moved, 123 removed, 451 nets rerouted, no router marker), setup +18.4 ps at SS
and hold +12.5 ps at FF. ``make eco-reserve-equiv`` ended EQUIVALENT and ``make
eco-reserve-scan`` passed (16 chains, 31,640 flops). The views of revision 2
were built by ``make eco-views``.

Sign-off of revision 2
----------------------

The sign-off configuration of revision 2 was run without the timing audit
(``sdc``, ``exceptions``, ``constrained`` and ``clocks``), which takes about
two hours a mode on this block. A first run with three jobs was stopped by the
machine's memory limit after ``rtl``, and the rest ran again with eight jobs
once the base's run had ended.

::

    PASS  lock, size, design, structure, crossings, frozen (6 of 6), equiv, rtl
    PASS  bench (16 of 16), coverage, grid, lvs, gatesim (24 of 24), macros,
          mutants, drc, parasitics, placement, slack (36 of 36), corners
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst reserve_eco_cell_74/C 0.3353 ns (at most 0.32)
          fail slew/shift/SS: the same pin

Sign-off timing on the ECO layout: setup +34.3 ps at SS (``func``), hold
+12.2 ps at FF and +35.6 ps at SS. The slew miss lies on a copied gate whose
load the stage's own repair, on the flow's extraction, read under the limit.
Its driver has to be sized up in the stage.

Not run
-------

* The timing audit of revision 2, and its ``power``, ``ir``, ``routing`` and
  ``goals`` checks, which were stopped to end the session between runs.
* The base was a copy of the routed database of run 007; ``make eco-reserve``
  reads ``build/rtr_core`` unless ``ECO_BASE`` names another folder.
