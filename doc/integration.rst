Integration notes
=================

``rtr_core`` is delivered as one flat hard block with ten SRAMs inside. The chip
has one instance, placed in the slot between the receive link layers on its
west side and the transmit link layers on its east side. Release 1.3
delivers two revisions, which add to the credit fix of release 1.1 (review row
E-1) the repairs of review rows CF-12, R-9, R-10 and R-13:

=========== ============================================ =========================
revision    contents                                     layout
=========== ============================================ =========================
1.3         the base with the credit fix and repairs     new run of the flow
2.3         1.3 with the injection reserve               reserve ECO on 1.3
=========== ============================================ =========================

The revisions of releases 1.0, 1.1 and 1.2 are no longer delivered. Revision
1.3 keeps the outline, the pins, the pin order and the floorplan of the earlier
revisions, but its cells, clock tree and timing are new. The reserve ECO keeps
the outline, the pins, the pin order, the clock tree and the SRAMs of revision
1.3.

The ports, registers and reset behaviour are specified in *Colemanite-RTR
interface*, and the sizes and budgets are derived in *Colemanite-RTR
specification*. These notes give what the chip around the block must provide.

Outline
-------

================== ============================================
item               value
================== ============================================
die (LEF size)     226.638 x 302.670 um, 4:3, taller than wide
core               216.486 x 288.630 um, at (5.076, 7.020) um
margins            5.076 um east and west, 7.020 um north and south
layers used        M1 to M7 for signals, M1, M2, M8 and M9 for supplies
================== ============================================

The chip may route over the block only on layers above M9. The supply ring on
M8 and M9 lies in the core margin, 1.2 um off the core.

Pins
----

Every signal pin sits on the die edge. The west and east edges carry 1,212
pins each, 606 on M4 and 606 on M6, and each band of the block takes the pins
of its own ports, from north to south as follows.

=========== ============================= ==============================
band        west edge                     east edge
=========== ============================= ==============================
X           ``rx_xp_*``, ``rx_xm_*``      ``tx_xp_*``, ``tx_xm_*``
Y           ``rx_yp_*``, ``rx_ym_*``      ``tx_yp_*``, ``tx_ym_*``
center      ``inj_*``                     ``ej_*``
Z           ``rx_zp_*``, ``rx_zm_*``      ``tx_zp_*``, ``tx_zm_*``
W           ``rx_wp_*``, ``rx_wm_*``      ``tx_wp_*``, ``tx_wm_*``
=========== ============================= ==============================

The south edge carries 143 pins on M5: the AXI4-Lite ports, the clocks, the
resets and the scan ports, with ``core_clk`` near its middle. The pin order file
of the hand-off views gives the edge, layer, order along the edge and position
of every signal pin, and is the same for both revisions.

Clocks
------

``core_clk`` runs at 1.0 GHz. ``cfg_clk`` is ``core_clk`` divided by two outside
the block, and its rising edges must fall on every other ``core_clk`` rising
edge. The two come from one source, and paths between them inside the block are
timed as synchronous, with one ``core_clk`` period at worst.

The block's two trees are balanced to each other at the crossing registers,
within 30 ps of each other's mean arrival (``make skew``). A phase difference
between the pins comes straight out of the paths between the clocks, so the
chip must keep the rising edge of ``cfg_clk`` within 20 ps of the ``core_clk``
edge that it falls on, either way, at the pins. The constraints of revisions
1.3 and 2.3 add those 20 ps to the setup and hold margins of every path
between the clocks, so sign-off checks the window. A divider flop and a buffer
alone put ``cfg_clk`` about 56 ps (FF) to 115 ps (SS) late, so the chip must
balance the divided clock against ``core_clk``.

Port budgets count from the mean clock arrival at the port registers, which
the Liberty views carry as the clock's insertion delay. The port registers sit
within 50 ps of that mean at every corner.

In scan shift both clocks run at 100 MHz. There are no other clocks and no
asynchronous crossings.

Resets and bring-up
-------------------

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

After every core reset the router takes no flit until software has brought it
up in this order:

1. Write ``COORD``, ``RING_SIZE`` and ``DATELINE``.
2. In revisions 2 and 2.1, write ``INJ_RESERVE`` if the reserve is to be off.
   It resets to 1 (on), and revisions 1 and 1.1 read it as 0.
3. Set ``CONTROL.ENABLE``. Until then no receive buffer returns a credit and
   ``inj_ready`` stays low.

The routing registers must be written only while no packet is inside the
router. The interface note says what the hardware still guarantees otherwise.
``ENABLE`` and ``INJ_RESERVE`` may be changed under traffic. A host that was cut
off inside a packet by a core reset may go on with the rest of it, which the
router drops and counts in ``INJ_ERRORS``.

Links
-----

A core reset discards the packets inside the router. The link layers must lower
``rx_<link>_up`` and ``tx_<link>_up`` at both ends of a link while either router
is in reset, and raise them only when both are out of it. Once lowered, ``up``
must stay low for at least two cycles at both ends. At each end of a
link the sender's ``tx_up`` must rise at the same edge as the receiver's
``rx_up`` or earlier, because credits that arrive while ``tx_up`` is low are
lost for good. The credit handshake then brings every link back without a reset
of the neighbours.

Credits are counted per VC, with 64 entries a VC at the receiver. A single VC
keeps one flit a cycle while the credit round trip, from a flit leaving the
sender to its credit counted again at the sender, is at most 47 cycles. The
receiving router returns a credit within six cycles of the flit reaching its
pins when the flit leaves the buffer at once.

In revisions 1.1 to 1.3 and 2.1 to 2.3 a body flit on the wrong VC leaves the
credits exact once the flits of its packet have left, with no action from
software. The sender waits inside that packet for a credit of the flit's VC,
so where the flits of that VC wait for the output that the packet holds, the
packet and its link stall until the link goes down and up or the core is
reset. While a VC of a link owes credits for such flits, the link refuses every
head, and the refused packets are counted in ``RX_ERRORS``. The interface note
of those revisions gives the rules. In revisions 1.2, 1.3, 2.2 and 2.3 a
refused packet is dropped whole by its head's length field, so a sender that
spends only the credits it holds never overruns a VC. Revisions 1.1 and 2.1
take a flit with the head bit on the other VC inside a refused packet as a late
head once the debt is paid, which can overrun its VC and leave the link's
traffic undefined until a core reset (review row CF-12). With those revisions,
a chip whose link layers can send wrong-VC body flits and then a head bit
inside a packet must reset the core after ``RX_ERRORS`` grows on such a link.
A flit sent without a credit still leaves the link's credits undefined until
the link goes down and up or the core is reset.
In the 1.0 revisions a body flit on the wrong VC moves one credit between the
VCs, and the link must be taken down and up again after ``RX_ERRORS`` grows.

Port timing
-----------

Every port bit is registered next to its pin, except ``ej_ready``, which drives
the load enable of the ejection output registers in the same cycle.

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
larger load must be checked against the block's Liberty views.

Scan
----

The flops are stitched into 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` as the shift enable on the south edge. Chains 0 to 14 hold 2,103 to
2,104 ``core_clk`` flops each in revision 1.3, and chain 13 one more in
revision 2.3, and chain 15 holds the 104 ``cfg_clk`` flops, so no chain
crosses a clock domain. ``scan_en`` high shifts every chain at 100 MHz, and it
must be held low in functional mode, where every ``scan_out`` is held low. The
clock gates are enabled by ``scan_en`` during shift. The SRAMs are not on the
chains. Each chain inverts at every scan flop, and the scan shift check of each
revision gives the polarity of every chain. Revision 1.3 is stitched by the
flow like the base, and the reserve flop of revision 2.3 joins chain 13.

SRAMs
-----

The ten ``fakeram7_64x256`` SRAMs have a typical-only Liberty model, derated by
10% in sign-off. Every figure that rests on it is an estimate, including the
slack of SRAM paths and the SRAM share of power and IR drop. The SRAMs are
clocked ahead of the registers around them, by at least 40 ps at FF (48.6 ps
to 69.6 ps in revisions 1.3 and 2.3, run 016). This offset is inside the block
and does not change the timing at the pins.

Power and IR drop
-----------------

The supplies enter on M9 straps 1.6 um wide over the whole core, alternating
between VDD and VSS every 2.7 um, and the M8 and M9 ring joins them at both
ends. There are no M8 straps. The chip's grid or bumps connect to the M9
straps. The block is flat, so it has no lower level to share the IR-drop limit
with, and it takes the whole 2.5% per rail, measured from its straps, with each
SRAM counted at 3 mW and the cells at the activity of the workload run. The
drop of whatever feeds the straps adds to it, so the chip may use only what the
block's measured figure (in the README) leaves of the 2.5%. SLVT cells are at
most 25% of the cells of the block, for the leakage budget of the chip.

Hand-off views
--------------

``make eco-repair-views`` builds the views of revision 1.3 into
``build/rtr_core_repair/views`` from a clean checkout, and ``make
eco-repair2-views`` those of revision 2.3 into
``build/rtr_core_eco_repair/views``. Their SDC files are those of each
revision's patched copy, with the SRAM check derate and the clock window.
``make eco-credit-views``, ``make eco-credit2-views``, ``make views`` and
``make eco-views`` still build those of the revisions of releases 1.1 and
1.0.

=================== ==================================================
view                contents
=================== ==================================================
GDS                 layout of the block, with the SRAMs as empty cells
LEF                 abstract with outline, pins and blockages
Liberty             timing model at SS, TT and FF, one corner a file
netlist             Verilog netlist of the routed block
SPEF                parasitics of the routed block, one file a corner
SDC                 constraints of the ``func`` and ``shift`` modes, of
                    the scan ports and of the Liberty views
pin order           edge, layer, order and position of every signal pin
runs record         run table, run records and the sign-off figures
=================== ==================================================

The views leave out or estimate the following:

* The Liberty views rest on the SRAMs' typical-only model at every corner, so
  their SRAM paths are estimates, and they carry timing only, without power or
  noise data.
* The LEF abstract carries no antenna values for its pins, so the chip's
  antenna check must treat each pin as a gate of unknown area.
* The kit has one set of extraction rules, so the SPEF files of the three
  corners are the same extraction.
* The SRAMs ship with a LEF and no layout, so the GDS holds them as empty
  cells.

The views' SDC
~~~~~~~~~~~~~~

The project's constraints take their port delays from the sign-off command's
``at_mean_arrival``, which a chip flow does not have. Once the clock tree is
built, that helper propagates every clock and returns ``-clock CLOCK
-reference_pin PIN``, where ``PIN`` is the clock pin of the register whose
arrival lies nearest the clock's mean arrival. The SS session of ``make
views`` reads the routed database with its extracted SPEF, reads each mode as
sign-off does, and writes each SDC file with that clock, that pin and a
``set_propagated_clock`` in place of the helper. The files then source only
each other, and each one notes the mean arrival and the reference pin's
arrival at SS. The files in ``model/`` leave out ``set_driving_cell``, as the
Liberty views are timed without it. The scan port file is read after the
functional one, with the case analysis on ``scan_en`` and ``scan_in`` removed.

``make views`` then reads each mode's files in a timing session of their own,
with the views' netlist and SS SPEF, the kit's LEF and Liberty and no sign-off
helper. A mode fails when a file sources anything outside the views, a query
matches nothing or reading gives any warning or error. It also fails when one
of four figures differs by more than 0.002 ps from the one that the SS session
measured with the project's constraints. These are the worst setup and hold
slack over all paths and over the port paths. A failure stops ``make views``
and removes the LEF, so the next run writes the views again. ``make views-sdc
VIEW_CHECK_DIR=DIR`` checks the views in ``DIR/views``.

On the release 1.0 layouts every mode passed, with the figures below equal in
both sessions. They are in ps at SS on the views' own extraction, which reads
revision 2 about 14 ps worse in setup than sign-off's (30.8 ps).

========== ================= =============== ================= ===============
mode       base setup        base hold       rev. 2 setup      rev. 2 hold
           (all / ports)     (all / ports)   (all / ports)     (all / ports)
========== ================= =============== ================= ===============
``func``   68.271 / 72.075   35.909 / 41.899 16.808 / 73.351   35.910 / 43.258
``shift``  910.802 / 910.802 35.909 / 41.899 910.802 / 910.802 35.910 / 43.258
scan ports 68.271 / 72.075   35.909 / 41.899 16.808 / 73.351   35.910 / 43.258
model      63.090 / 88.335   10.602 / 10.602 16.808 / 91.888   14.274 / 14.274
========== ================= =============== ================= ===============

On the final layouts of revisions 1.1 and 2.1 every mode passed too, with the
same figures from run 011 (``14c9b69``) and from the release run 012
(``37b5b20``):

========== ================= =============== ================= ===============
mode       1.1 setup         1.1 hold        2.1 setup         2.1 hold
           (all / ports)     (all / ports)   (all / ports)     (all / ports)
========== ================= =============== ================= ===============
``func``   11.638 / 72.048   35.908 / 41.913 10.277 / 72.661   35.909 / 42.594
``shift``  911.120 / 911.120 35.908 / 41.913 911.128 / 911.128 35.909 / 42.594
scan ports 11.638 / 72.048   35.908 / 41.913 10.277 / 72.661   35.909 / 42.594
model      11.638 / 89.175   11.540 / 11.540 10.277 / 91.954   14.406 / 14.406
========== ================= =============== ================= ===============

On the final layouts of revisions 1.3 and 2.3 every mode passed, with the
figures from run 016 (``ad0662d``). The ``model`` row is timed without a
driving cell on the clock pins, and its worst paths are the ``cfg_clk`` to
``core_clk`` counter writes, which carry the 20 ps window between the clock
pins; a clock edge at the pins sharper than the specification's BUFx4 narrows
that window.

========== ================= =============== ================= ===============
mode       1.3 setup         1.3 hold        2.3 setup         2.3 hold
           (all / ports)     (all / ports)   (all / ports)     (all / ports)
========== ================= =============== ================= ===============
``func``   25.722 / 50.699   34.735 / 45.455 20.217 / 52.908   34.735 / 47.671
``shift``  797.652 / 797.652 34.735 / 45.455 797.652 / 797.652 34.735 / 47.671
scan ports 25.722 / 50.699   34.735 / 45.455 20.217 / 52.908   34.735 / 47.671
model      9.800 / 72.544    13.936 / 13.937 7.087 / 72.702    14.102 / 14.102
========== ================= =============== ================= ===============

The following is not covered:

* The reference pin is chosen at SS, where sign-off chooses one at each
  corner. On both release 1.0 layouts the ``core_clk`` register chosen at SS
  lies within 0.7 ps of the mean at TT and FF. ``cfg_clk`` has no register
  near its mean, and the helper takes the same register at every corner, 12.5
  ps after the mean at SS.
* Sign-off extracts the layout afresh, and on release 1.0 it chose other
  ``core_clk`` registers than the views session. The check compares with the
  views session, not with sign-off, and only at SS.
* The reference pins are named inside the block. A chip flow that times the
  block flat must prefix them with the block's instance path.

The figures of each revision and its sign-off status are in the README and in
``runs/``.
