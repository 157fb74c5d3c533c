013 Repairs of 1.2: the ECO on revision 1.1 and the new run
============================================================

The repairs of review rows R-9 (AXI response valids in a configuration
reset), R-10 (starvation at a link output shared with the turn buffer) and
CF-12 (a late head inside a refused packet) were first tried as a cut-point ECO
on the routed layout of revision 1.1, with the scripts of the credit ECO. The
patched RTL synthesized to 84,484 cells against 83,561 for revision 1.1, and
31,667 registers against 31,659 (the eight refusal flops). Both attempts ran in
the working checkout between ``8584455`` and ``4299df5``.

ECO attempts
------------

In the first form of the receive buffer change, a refused packet was framed
like an accepted one and its flits kept out of the queue by the store enable.
The enable reaches every word register of the flit queue, so 9,336 register
inputs changed function. The search copied logic back to the SRAM read data,
which its netlist reader does not take as driven (the read data is a bus group
in the Liberty view), and stopped::

    sinks whose function changed: 9336
    sinks equal to the base with the new registers off: 6631 of 9336
    re-driven base nets: 102, sinks reached past them: 113
    reserve patch FAIL: net _032956_ of the new netlist has no driver

The receive buffer change was then rewritten so that a refused packet stays
outside the framing and only masks the head bit, counted off by the framing's
flit count, and the valid clears were moved after the response logic so that
``axi_bresp`` and ``axi_rresp`` keep their function. The receive buffers then
left 160 changed register inputs, but the allocator change reaches every
crossbar and transmit register through the lane pick, which synthesis folds
into the ready terms::

    sinks whose function changed: 2853
    sinks equal to the base with the new registers off: 160 of 2853
    attempt 1: 49 re-driven nets, 2700 sinks differ, 17 re-driven nets given up
    round 1: 2700 sinks differ, copied straight
    KeyError: 'repair_cut_cell_146'

Copying 2,700 register inputs straight is far beyond the 300 cells that the
frozen rules allow, and the script then failed on its own report, where a cell
that it had added was also among the cells to remove. The script fault was not
mended, since no delivered revision needs that path. A gate-level patch written
by hand for the four allocators was not attempted.

New run of revision 1.2
-----------------------

Revision 1.2 is therefore the base's flow run again on the patched sources
(``make eco-repair``), with the constraints of the patched copy: the SRAM check
derate and the 20 ps window between the clock pins. Revision 2.2 is the
injection reserve ECO on that layout (``make eco-repair2``), as revision 2 is on
the base. The reserve ECO first stopped in routing on a copied full adder whose
carry output nothing reads::

    Error: reserve_route.tcl, 61 eco: net reserve_eco_net_125 has 1 drivers and 0 loads

The routing stage now takes such an output's net off (``ca4dc7a``). Figures of
the two layouts in the working checkout, with sign-off's slack, crossings and
frozen checks run alone (``--only``):

=================================== ================ ================
figure                              revision 1.2     revision 2.2
=================================== ================ ================
synthesis cells, registers          84,029, 31,667   83,185 (patch
                                                     synthesis)
flow setup / hold at SS / FF (ps)   +1.5 / +11.2     +0.5 / +11.2
sign-off setup WNS (ps)             +13.6            +10.6
sign-off hold WNS (ps)              +10.9            +11.0
reserve ECO cells added, resized,   n/a              251, 9, 0, 177
moved, removed
goal, added or moved, of 300        n/a              252
crossings, frozen                   pass, n/a        pass, pass
=================================== ================ ================

The worst setup path of revision 1.2 in the flow runs from ``cfg_clk``'s
request data register through a counter write into the top bit of
``g_counter[16]``, with the window's 20 ps in the inter-clock margin (50 ps in
all) and four hold buffers at its start::

    u_cfg.u_axi.request_data[2] CLK to QN   SDFHx1    498.2
    hold39689 ... hold36386                  HB1, BUF  633.3
    _100962_ ... _114149_                    write     1289.5 arrival
    required (50 ps inter-clock margin)                1291.0
    slack (MET)                                        1.5

The release run that judges both revisions is run 014.
