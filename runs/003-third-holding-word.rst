003 Placement with three holding words a VC
===========================================

The bench's DR-3 run found ``tx_xm`` idle for one cycle inside a packet while
both VCs of ``rx_xp`` held backlog (1,495 flits in 1,500 cycles). The lane's
pop arrives too late to steer the SRAM read slot, and with two holding words a
VC a switch between VCs at a packet boundary can leave the new VC one word
short. Commit ``36218cc`` gives each VC of a two-VC queue a third holding word.
This run is the CI flow on commit ``4ebeafa`` (synthesis through detailed
placement, eight threads), followed by ``make report``.

=================================== ============ ============
figure                              run 001      run 002
=================================== ============ ============
cells (synthesis)                   75,850       83,025
registers                           27,488       31,616
area with SRAMs, synthesis (um2)    27,252       28,706
placed cell area (um2)              30,969       32,822
utilization after placement         51%          55%
setup WNS at SS (ps)                +27.2        +73.6
hold WNS at SS (ps)                 +21.1        +23.4
=================================== ============ ============

::

    worst slack max 73.63
    tns max 0.00
    worst slack min 23.39
    Design area 32822 um^2 55% utilization.

The worst endpoints are still the route registers behind the SRAM read
(``u_rx_zm.gen_route[0].route_stored[6]`` at +73.6 ps). Placement varies from
run to run, so the gain in slack is not taken as a result of the change. It
shows that the read path did not get longer. The outline was kept from run 001,
so utilization rose by 4 points. Global placement ended at an overflow of
0.0989. The placed netlist is proved equal to the RTL, the early sign-off
passes lock, placement, exceptions, constrained and sdc, and the floorplan
check passes (16 chains of 2,100 to 2,101 flops on ``core_clk`` and one of 104
on ``cfg_clk``).

Not run here: the clock tree, hold at the fast corner, routing, IR drop and DRC.
