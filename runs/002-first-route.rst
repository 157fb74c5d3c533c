002 First clock tree, route and GDS
===================================

The placed database of run 001 went through the clock tree, global and
detailed routing, fill and the GDS merge, and sign-off's ``slack`` and
``electrical`` checks ran on the result. The back-end scripts were not
committed yet, so the commit column names the tree they ran on.

Clock tree
----------

The tree is rooted at a buffer in the die center. The port register offsets
are asked of the tree builder as pin latencies (input registers 26 ps ahead,
output registers 8 ps behind), the SRAM clock pins hang on taps of the register
tree through a buffer each, and ``cfg_clk`` takes a chain of 10 buffers to
meet ``core_clk``. Two earlier attempts built the offsets by hand, from
subtrees hung on taps and from small leaf buffers. Both spread the registers
over 150 ps, because every added load slowed the net above it, and were
dropped.

::

    Clock net "core_clk": 1877 buffers, 11 levels, latency 368.0 - 419.5 ps
    Clock net "cfg_clk": 57 buffers, latency 137.2 - 182.3 ps, then the chain

Hold repair after the tree added 9,842 buffers at 5,535 endpoints. Before
repair, 4,136 of the fast-corner misses were scan inputs (``SI``) and 719 data
inputs, most of them on input port paths. With 5% derates on launch and
capture, an input register needs a lead of about 23 ps at FF to meet hold from
a zero input delay, more than the plan's 10 to 20 ps. A first repair also
moved the input registers' clocks later, so the tree is now held with
``dont_touch`` during repair.

Routing
-------

Global routing started with 9,383 tracks of overflow on 5,928 gcell edges and
ended at zero after five extra rounds. The tightest spot is (87.8, 242.8) um,
the west face of SRAM column B in the X band, at 122% of what the router can
fill, and 1.1% of the die is above 100%. Detailed routing left 75,888 markers.
Every one lies on M6 between shapes of one supply net, at each column of via
stacks under the M9 straps, two landings 0.032 um apart a row:

::

    violation type: Metal Spacing
        srcs: net:VDD
        bbox = (7.5540, 21.8540) - (7.5700, 21.8860) on Layer M6

No marker touches a signal net. The markers belong to the grid's via stacks
(``-split_cuts`` on M6) and must be mended in the floorplan.

Sign-off
--------

``signoff run --only slack,electrical`` took 24 minutes.

::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    figures: period_ns=1 setup_slack_ns=0.033937 hold_slack_ns=0.005369

The scan outputs are stitched after the port buffers go in, so each is driven
by its chain's AND gate. The SPEF also names eleven instances after nets of
the same name (``clock_sram_*`` and ``scan_out_gate_*``), whose pins the timer
could then not find.

Clock offsets
-------------

``scripts/clock_skew.tcl`` on the final DEF, extracted as sign-off does:

================================ ============== ==============
item                             SS             FF
================================ ============== ==============
core_clk insertion, mean         363.5 ps       209.0 ps
core_clk skew at registers       53.0 ps        28.5 ps
input register lead              1.0 to 37.5    -0.1 to 17.6
output register lag              -6.5 to 9.7    -1.3 to 8.1
SRAM clock lead                  76.5 to 106.8  44.8 to 63.0
cfg_clk mean against core_clk    +20.5 ps       +13.6 ps
================================ ============== ==============

The SRAM leads and the clock balance pass. The input registers cannot sit 10 to
20 ps ahead at both corners, because a lead built from clock buffers shrinks
to about half at FF. The widest SS lead is over the 30 ps that sign-off allows
around the mean, so the next run asks for 22 ps.

Results
-------

======================= ============
item                    value
======================= ============
setup WNS (signoff, SS) +33.9 ps
hold WNS (signoff, FF)  +5.4 ps
global route overflow   0
router markers          75,888 (supply only)
cell area               32,144 um2
fillers                 885,283
======================= ============

Stage times on 8 threads: clock tree 4:22 (1.7 GB), global route 1:10
(2.0 GB), detailed route 1:39 (3.0 GB), fill 0:13, GDS merge 0:53 (1.5 GB).

Fixes for the next run: a buffer on each scan output, distinct names for the
SRAM clock buffers and their nets, and the smaller input lead. Not run here:
the rest of sign-off (DRC, LVS, IR drop, equivalence, crossings).
