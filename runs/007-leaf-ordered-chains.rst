007 Scan chains by clock leaf and a 4:3 die
===========================================

Run 006 ended with 26,508 hold cells on 31,643 registers. We counted them by
the start and the endpoints of the path that each one serves (``make
hold-cells``, which follows each cell named by repair to the pins behind it):

::

    hold cells: 26508
      22932  register -> scan_in
       2715  logic -> data
        426  register -> data
        239  register -> data+scan_in
         84  logic -> scan_in
         ...  (82 more on input ports, SRAM inputs and mixed endpoints)

Nine in ten served a shift path, a scan flop's QN to the next flop's SI. With
ideal clocks those paths keep 14.6 ps of hold slack at FF at the least (23.3 ps
median) after the 8 ps uncertainty. On the routed layout a sample of 1,265
stitches showed the cause: 82% of them joined flops of different clock leaves,
which stand up to 25 ps apart at FF and carried 0.92 hold cells each, while
the stitches inside one leaf (skew within 1.2 ps) carried 0.03. The chains were
cut by location into strips before the tree existed, and the tree's leaf
clusters cross every strip.

Fix
---

Once the tree is built, each chain now takes the flops of one clock leaf in a
row (``order_by_leaf`` in the scan procedures, called by the clock-tree stage
before timing repair). A chain keeps its flops and length, and its leaves follow
in the order of their flops' mean place in it. The 16 chains now visit 4,960
leaves in all. The pre-route hold margin stays at 8 ps, because the routed
database of run 006 read hold up to 7.3 ps worse after extraction than the
estimate at global route, and the routed ECO stage repairs the rest.

The same build moved the die to 4:3 around the unchanged core (doc/spec.rst,
Outline): 226.638 x 302.670 um with margins of 5.076 um east and west and 7.02
um north and south. The ring's two 1.6 um rings did not fit the narrower margin.
A first try with 0.8 um between the rings and 0.9 um off the core left the rails
of the first and last rows unconnected, and wires as long as the core need 1.0
um of spacing, so each ring is now 1.2 um wide, 1.2 um off the core and 1.0 um
from the other.

Results
-------

The trial build ran in ``build/trial`` from the synthesis of run 006 on 8
threads in 7 minutes 43 seconds. The figures are the flow's own reports on its
extracted layout and the project's scripts, not a sign-off run.

=================================== ================ ================
figure                              run 006          run 007
=================================== ================ ================
hold cells, clock-tree stage        16,560           4,224
hold cells, global route            6,270            980
hold cells, routed ECO              3,678            2,505
hold cells in all                   26,508           7,709
on scan stitches alone              23,040           4,011
cells without fill and taps         130,141          114,467
design area (um2)                   35,037           34,290
setup WNS at SS, flow (ps)          +43.6            +68.3
hold WNS at FF, flow (ps)           +8.1             +12.5
router markers                      0                0
die (um)                            228.366 x        226.638 x
                                    300.510          302.670
=================================== ================ ================

::

    hold cells: 7709
       3904  register -> scan_in
       3125  logic -> data
        420  register -> data
         90  register -> data+logic
         85  logic -> scan_in
         22  input_port -> scan_in
         ...  (63 more on input ports, SRAM inputs and mixed endpoints)

The functional register-to-register class grew from 3,141 to 3,545 cells. It
comes from skew between neighbouring leaves on data paths, which the tree
builder spends within its 40 ps bound, and it was not changed here. The ECO
stage still adds 2,505 cells for 17 endpoints below zero, because it lifts every
endpoint to the 8 ps margin.

The floorplan check passes on the placed trial, and make skew passes at SS and
fails at FF against the window first written, in which 11 ejection-counter
registers behind ``ej_ready`` led by -4.0 ps against a lower edge of 1 ps
taken from the most demanding input register. The window was then written with
a lower edge of each register's own hold (doc/spec.rst, Timing budgets), and
the trial's port registers lie within the 50 ps edges at both corners (input
lead -6.6 to 40.6 ps at SS and -4.0 to 19.2 at FF, output lag -2.4 to 17.0 and
-2.0 to 9.5).

The ECO's room (``make eco-room``) on the trial layout: the injection request
paths of turn buffers X, Y and Z keep 229.1, 214.4 and 234.7 ps of setup slack
at SS, and 51 to 64% of the area within 10 um of each turn buffer's registers is
free. The closing run measures all four again.
