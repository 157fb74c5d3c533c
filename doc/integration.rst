Integration notes
=================

``rtr_core`` is delivered as one flat hard block with ten SRAMs inside. The chip
has one instance, placed in the slot between the receive link layers on its
west side and the transmit link layers on its east side. The outline is 4:3,
taller than wide. The planned core is 196 by 261 um, which is an estimate until
RTL freeze, and the LEF of each revision gives the real outline.

The ports, registers and reset behaviour are specified in *Colemanite-RTR
interface*, and the sizes and budgets are derived in *Colemanite-RTR
specification*. These notes give what the chip around the block must provide.

Clocks
------

``core_clk`` runs at 1.0 GHz. ``cfg_clk`` is ``core_clk`` divided by two outside
the block, and its rising edges must fall on every other ``core_clk`` rising
edge. The two come from one source, and paths between them inside the block are
timed as synchronous, with one ``core_clk`` period at worst.

The block is timed with both clocks in phase at their pins, and its two trees
are balanced to each other at the crossing registers. A phase difference
between the pins comes straight out of the crossing paths. The chip must keep it
below the worst crossing slack, setup and hold, which the run record gives for
the signed-off layout.

In scan shift both clocks run at 100 MHz. There are no other clocks and no
asynchronous crossings.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. They may be asserted and
released at any time, because each is synchronized in its own domain. The
block has no asynchronous reset flops, so its clock must run while a reset is
asserted, and a reset must stay low for at least two cycles of its clock to be
seen.

The ready outputs (``inj_ready`` and the AXI ready outputs) fall before the
logic behind them enters reset and rise only after it has left, so no transfer
is accepted by logic in reset. ``cfg_rst_n`` must also reset the AXI master that
drives the block. A core reset alone leaves AXI working, and core registers then
answer with ``SLVERR``.

A core reset discards the packets inside the router. The link layers must lower
``rx_<link>_up`` and ``tx_<link>_up`` at both ends of a link while either router
is in reset, and raise them only when both are out of it. At each end of a
link the sender's ``tx_up`` must rise at the same edge as the receiver's
``rx_up`` or earlier, because credits that arrive while ``tx_up`` is low are
lost for good. The credit handshake then brings every link back without a reset
of the neighbours. Without that, a router that resets alone can overrun its
neighbour or lose its own credits.

After every core reset the router takes no flit until software has written
``COORD``, ``RING_SIZE`` and ``DATELINE`` and then set ``CONTROL.ENABLE``. Until
then no receive buffer returns a credit and ``inj_ready`` stays low. A host that
was cut off inside a packet by a core reset may go on with the rest of it, which
the router drops and counts in ``INJ_ERRORS``.

Links
-----

Credits are counted per VC, with 64 entries a VC at the receiver. A single VC
keeps one flit a cycle while the credit round trip, from a flit leaving the
sender to its credit counted again at the sender, is at most 47 cycles. The
receiving router returns a credit within six cycles of the flit reaching its
pins when the flit leaves the buffer at once, and the link layers and the
sender take the rest.

Routing registers (``COORD``, ``RING_SIZE``, ``DATELINE``) should be written only
while the router is idle. The interface note says what happens otherwise.

Port timing
-----------

Every port bit is registered next to its pin, except ``ej_ready``, which drives
the load enable of the ejection output registers in the same cycle. Port
budgets are the part of the cycle used outside the block, counted from the mean
clock arrival at the port registers.

================== =============== ============================================
ports              budget          chip side
================== =============== ============================================
``rx_<link>_*``    450 ps          receive link layers, abutting on the west
``inj_*``          550 ps          host injection logic
``tx_<link>_*``    450 ps          transmit link layers, abutting on the east
``ej_*``           550 ps          host ejection logic, ``ej_ready`` included
``axi_*``          900 ps          AXI4-Lite master on ``cfg_clk``
scan ports         40% of 10 ns    test controller, shift only
================== =============== ============================================

Minimum input and output delays are zero. Every input is assumed driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. A weaker driver or a
larger load must be checked against the block's Liberty view.

Pins
----

The west and east edges carry 1,212 pins each, on M4 and M6. Each band of the
block takes the pins of its own ports, from north to south as follows.

=========== ============================= ==============================
band        west edge                     east edge
=========== ============================= ==============================
X           ``rx_xp_*``, ``rx_xm_*``      ``tx_xp_*``, ``tx_xm_*``
Y           ``rx_yp_*``, ``rx_ym_*``      ``tx_yp_*``, ``tx_ym_*``
center      ``inj_*``                     ``ej_*``
Z           ``rx_zp_*``, ``rx_zm_*``      ``tx_zp_*``, ``tx_zm_*``
W           ``rx_wp_*``, ``rx_wm_*``      ``tx_wp_*``, ``tx_wm_*``
=========== ============================= ==============================

The south edge carries the AXI4-Lite ports, the clocks, the resets and the scan
ports on M5, 143 pins, with ``core_clk`` near its middle. The exact position of
each pin is in the pin order file of each revision.

Scan
----

The flops are stitched into 16 chains. Chains 0 to 14 hold ``core_clk`` flops
and chain 15 the ``cfg_clk`` flops, so no chain crosses a clock domain. ``scan_en``
high shifts every chain at 100 MHz, and it must be held low in functional mode.
The clock gates are enabled by ``scan_en`` during shift. The SRAMs are not on
the chains. The chain lengths are in the run record.

SRAMs
-----

The ten ``fakeram7_64x256`` SRAMs have a typical-only Liberty model, derated by
10% in sign-off. Every figure that rests on it is an estimate, including the
slack of SRAM paths and the SRAM share of power and IR drop. The SRAMs are
clocked at least 40 ps (at FF) ahead of the registers around them. This offset
is inside the block and does not change the timing at the pins.

Power and IR drop
-----------------

The block has power straps on M8 and M9, and the chip grid connects to its M9
straps. Static IR drop is limited to 2.5% per rail in all, and the drops of the
block grid and the chip grid add. We design the block grid for half of that,
1.25% per rail from its straps, with each SRAM counted at 3 mW at full rate and
the cells at the activity of the workload run. The chip grid may use the rest
of the 2.5% once the measured figure of the block is known. That figure is in
the README. SLVT cells are at most 25% of the cells of the block, for the
leakage budget of the chip.

Hand-off views
--------------

Both revisions are delivered, the base and the injection reserve ECO. The ECO
keeps the outline, the pins and the SRAMs of the base. It turns ``INJ_RESERVE``
into a read-write enable that resets to 1, where the base reads 0.

=================== ==================================================
view                contents
=================== ==================================================
GDS                 layout of the block with its SRAMs
LEF                 abstract with outline, pins and blockages
Liberty             timing model at SS and FF
netlist             Verilog netlist of the routed block
SPEF                parasitics of the routed block
SDC                 constraints of the ``func`` and ``shift`` modes
pin order           position and layer of every pin
runs record         run table and the record of each deciding run
=================== ==================================================

The Makefile builds these views from a clean checkout. The figures of each
revision and its sign-off status are in the README and in ``runs/``. A figure
that is not there as measured is a planned value.
