001 First placement at full size
================================

The first synthesis of the whole RTL, with ``TURN_DEPTH`` at 4, was taken
through the floorplan, the power grid, the scan swap, global placement, scan
stitching and detailed placement with repair (commit ``03a933d``). Timing is
at the slow corner with ideal clocks, placement wire estimates, 5% derates (10%
on the SRAMs), the locked uncertainty, scan flops and clock gates.

Synthesis
---------

The cell count came out about 1.5 times the plan's estimate. Most of it is in
the eight link buffers (18,520 flops), whose flit queues keep two pairing
registers and two holding words a VC so that a lane moves one flit a cycle
with a late ``pop``. We set ``TURN_DEPTH`` from the same synthesis, among the
depths that meet the throughput bound of 4.

============= ======== ============ ======== ==========
TURN_DEPTH    cells    logic cells  flops    area um2
============= ======== ============ ======== ==========
4             75,850   75,505       27,488   27,251.7
5             76,555   76,167       28,182   27,500.1
6             77,532   77,152       28,866   27,743.1
============= ======== ============ ======== ==========

The areas include 15,174 um2 of SRAM by its Liberty view. Every depth is far
above 50,000 cells, so depth 4 is the nearest and stays. No SLVT cell is used.

Outline
-------

Cells (12,128.8 um2) and SRAMs by their LEF (10 x 33.25 x 46.8 = 15,561 um2)
make 27,690 um2, which needs 60,195 um2 of core at 46%. At 4:3 the core is
212.49 x 283.23 um (3,935 sites by 1,049 rows, 46.01%), and the die is
224.37 x 295.11 um with a 5.94 um margin for the supply ring. The port
channels are 16.2 um wide rather than 12 um, because rows under 14 um beside a
macro get no taps.

Placement
---------

Global placement ended at an overflow of 0.0995 with a target density of 0.45,
and utilization after repair is 51%. Repair before the clock tree took setup
from -113 ps to +27.2 ps.

::

    worst slack max 27.19
    tns max 0.00
    worst slack min 21.11
    Design area 30969 um^2 51% utilization.

The 20 worst endpoints are all route registers of the receive and host buffers,
fed from an SRAM read through the 8-bit ring arithmetic (27 to 47 ps). The turn
buffers keep 150 to 200 ps, and the ``ej_ready`` load enable 80 ps. A trial
global route read +18.8 ps and showed 1,980 congested spots over and around SRAM
column B, all within the track capacity. That area is the one to watch when
routing.

Not run here: the clock tree, hold at the fast corner, routing, IR drop and DRC.
