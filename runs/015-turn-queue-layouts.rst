015 Revisions 1.3 and 2.3: the turn queue wait and the reserve ECO's cut
=========================================================================

Revision 1.3 adds the turn queue wait of review row R-13 to the sources of
revision 1.2, and revision 2.3 is the injection reserve ECO on its layout, as
2.2 was on 1.2. An ECO of the allocator on the 1.2 layout was not tried, since
the allocator change of 1.2 had left 2,700 register inputs to copy (run 013),
and this one reaches the same lane picks. Both layouts were built in the
working checkout with ``make eco-repair2`` between ``8bf5849`` and
``1509e3d``. Each layout run took about 13 minutes, and each reserve ECO about
five.

First run
---------

The first run of revision 1.3, with the turn queue wait alone, closed in the
flow (83,702 synthesis cells). The reserve ECO on it did not fit the frozen
limit of 300 cells added or moved. Synthesis had merged the source select of
turn buffers W and Z into their write multiplexers, so the cut-point search
found no cut at the grant and copied about 36 multiplexer bits of turn buffer
W, two cells a bit. The copies drove the old nets of the base's repair
buffers, with fan-outs of up to 84, from the middle of the block to the
entries of turn buffer W, 150 um away::

    patch round 3: cells added 299 (298 gates, 1 flops), check exit 0
    u_turn_w.gen_entry[0].head_stored$_DFF_P_/D  320.00 1252.84 -932.84 (VIOLATED)
    [INFO RSZ-0034] Found 159 slew violations.
    Error: reserve_eco.tcl, 195 eco: 473 cells added, resized or moved, over the limit of 300

Attempts
--------

Each attempt changed the cut-point script or the sources, and ran the reserve
ECO stage again on the same layout of revision 1.3 but the last:

==================================== ============ ============ =========== ========
attempt                              patch cells  slew repair  added,      result
                                                  buffers      resized or
                                                               moved
==================================== ============ ============ =========== ========
first run                            299          130          473         over
patch drives a base buffer's input   297          68           399         over
as above, new cells placed among     297          89           437         over,
the registers they drive                                                   worse
patch drives a base buffer's input,  297          18           340 (321    over
and a complemented last cell an                                added)
inverter's input
source select kept as a net, new     115          1            121 (120    fits
run of revision 1.3                                            added)
==================================== ============ ============ =========== ========

Driving a kept buffer's input took 54 of the re-driven nets off the copied
cells, and complementing the last copied cell ahead of a kept inverter
(``OAI221`` to ``OA221`` and so on) took 29 more. Placing a new cell among the
registers it drives moved the long wires to its inputs and was dropped. The
copied multiplexers stayed in every form, because the base had no net with the
function of the grant.

Each turn buffer now keeps its source select as a net (a keep attribute on a
copy of the grant, in ``eco/repair/1-rtl.patch``), in the base and in the
patched copy, so the grant is a cut point in both. The script's buffer option
(``--keep-buffers``) stays on for revision 2.3.

Layouts
-------

Figures of the final layouts in the flow's own extraction. Sign-off's figures
are in run 016, which built the layouts again from a clean clone of
``ad0662d``, whose sources of the layouts are those of ``1509e3d``. There
synthesis gave the same 84,073 cells and 31,667 registers, and the views
session the same worst setup of +25.7 ps and +20.2 ps. The layouts of this run
were lost with the machine they were built on, so the two were not compared
byte for byte.

=================================== ================ ================
figure                              revision 1.3     revision 2.3
=================================== ================ ================
synthesis cells, registers          84,073, 31,667   84,056 (patch
                                                     synthesis)
flow setup / hold at SS / FF (ps)   +25.7 / +12.3    +20.2 / +12.3
global route overflow, router DRC   0, 0             n/a, 0
reserve ECO re-driven nets, buffer  n/a              12, 7
and sink inputs rewired
reserve ECO cells added, resized,   n/a              120, 1, 0, 49
moved, removed
=================================== ================ ================

The worst setup path of revision 1.3 in the flow is again a ``cfg_clk`` to
``core_clk`` counter write, from ``u_cfg.u_axi.request_strobe[0]`` into the top
bit of ``g_counter[21]``, which carries the 20 ps window between the clocks.
