Colemanite-RTR specification
============================

Colemanite-RTR is the router core of our 4D-torus interconnect chip, which has
one router. The block, ``rtr_core``, takes packets from eight link ports and a
host injection port, routes them through four dimension slices and sends them
out on eight link ports or to the host through the ejection port. It is built
flat on ASAP7 for 1.0 GHz at the slow corner, with ten ``fakeram7_64x256``
SRAMs and about 84,000 cells (section Size).

Each node has a plus and a minus link in each of the dimensions X, Y, Z and W.
Routing is dimension order. A packet travels the X ring first, then Y, Z and W,
and takes the shorter way around each ring. Packets move by virtual cut-through,
so a head is sent on a link only when the next router has room for the whole
packet. Each link carries two virtual channels (VCs), which serve as dateline
VCs and break the cycle of each ring.

Virtual cut-through follows the Angara router described in A. S. Simonov,
*Simulation model of the Angara high-speed communication network with kD-torus
topology*, and the 128-bit flit follows his thesis *Architecture of a
communication network with kD-torus topology*, Appendix A.

Flit rate and packets
---------------------

A link is eight lanes at 16.25 GT/s with 128b/130b coding. Its payload rate is::

    16.25 GT/s x 8 lanes x 128 / 130 = 128 Gb/s = 128 bits x 1.0 GHz

One 128-bit flit a nanosecond is therefore the link rate, and ``core_clk`` runs
at it. Each port and each turn buffer must move one flit a cycle.

A flit is 128 data bits plus three sideband bits (``{vc, head, tail}``) on a
link and two type bits (``{head, tail}``) on the host ports. A packet has 1 to
17 flits, and its head carries the destination and the length. The header
layout, the ports, the registers and the reset behaviour are specified in
*Colemanite-RTR interface* (the interface note), and the modules and their
boundaries in *Units and their interfaces* (the unit note).

Microarchitecture
-----------------

Data flows west to east. Each link port and the host port fill a receive buffer
built on one SRAM. Each dimension has a slice with an allocator and a 3x3
crossbar. Its inputs are the two ring directions and its turn buffer, and its
outputs are the two transmit links and a turn queue. A packet that finishes a
dimension leaves through the turn queue into the turn buffer of the next
dimension it needs, or into turn buffer E, which feeds the ejection buffer (the
tenth SRAM). The configuration block holds the coordinates, ring sizes, dateline
positions and per-port counters behind AXI4-Lite.

Receive buffers
~~~~~~~~~~~~~~~

A link receive buffer holds two VCs of 64 flits in one ``fakeram7_64x256``. The
SRAM has one read-write port and no write mask, so a 256-bit word holds two
flits of the same VC and each VC owns 32 of the 64 words. Writes and reads
alternate on a fixed schedule, writes in even cycles and reads in odd ones. One
word written and one word read in alternate cycles carry one flit a cycle in and
one flit a cycle out. Only flit data is stored. The VC is given by the SRAM
half, and the head and tail bits are regenerated from the length field.

Each VC has pairing registers, which keep a flit until its partner arrives,
and holding words, which keep words that were read until their flits leave. A
pair can complete in a read cycle, after an odd-length packet on the other VC
or after a gap on the link. It then waits in a write staging word, shared by
both VCs, until the next write cycle.

One staging word is enough. In any n cycles at most n flits arrive, and each
completed pair uses two of them, except that up to two pairs can use a flit that
was already waiting in a pairing register. So at most n/2 + 1 pairs complete,
while at least floor(n/2) write cycles pass, and completed pairs never lead the
write cycles by more than one.

The read side serves each VC from its oldest flit. In order of age these are
the holding words, the SRAM, the staging word and the pairing registers.
A lane register takes a new flit in each cycle in which it is empty or popped.
It loads from the head holding word, else from a read that lands for its VC,
and only while its VC has no word in the SRAM or the staging word, from the
first pairing register or the input flit. A word that lands, or a pair that
moves to the holding words, in the cycle in which the lane takes its first flit
is kept with that half marked used.

A VC whose holding words run dry while older flits of it still wait in the
staging word or the SRAM cannot load its lane until the word is read back, so
the lane misses one cycle while the VC holds flits (review row L-5). We keep
this rule, because a load from the pairing registers or the input in that state
would pass the older flits, and the sustained traffic that reaches the state
once does not return to it. The reference model follows the same rule.

A full pair leaves the pairing registers in the next cycle. It goes to the
holding words when its VC has one free, no word in the SRAM or the staging word
and no read landing. Otherwise it is written to the SRAM in a write cycle with
an empty staging word, or it takes the staging word, which is written in the
next write cycle. When both VCs need the SRAM in one write cycle, VC0 writes
and VC1 is staged. A read cycle reads one word for a VC that has words in the
SRAM and a holding word free. Of two such VCs it serves the one with fewer
held words, and on a tie the VC popped in the cycle before, or else the VC
popped last.

The pop of a lane arrives late in the cycle, after arbitration, so it can only
enable loads. A read slot is therefore given to a VC before that cycle's pops
are known, and the SRAM's read data is valid only in the cycle after the read.
With two VCs this takes three holding words a VC. With two, a switch between
VCs at a packet boundary can find the new VC with one word left and its next
read two cycles away, and its lane misses a cycle (the DR-3 run found exactly
this, see the review table). A single-VC queue needs two. Each VC also has two
pairing registers, so that the pair's destination is chosen a cycle after the
pop instead of in its cycle. A
flit goes from the input register straight to the VC lane (the bypass) when its
VC holds nothing older, and the uncontended latency is set by that path. A lone
tail flit can be read from the pairing register. It does not wait for a partner,
so the credit count stays exact.

A credit is returned for each flit that leaves the buffer. The credit of a flit
popped at edge e is driven from edge e + 1, and that of a headless flit that
enters the input register at edge e from edge e + 2. Credits that cannot leave
at once, because ``ENABLE`` is 0 or another credit of the VC leaves, are owed
and leave one a VC a cycle. With 64 entries a VC, a single VC keeps one flit a cycle as long as the credit round trip, from a flit
leaving the sender to its credit counted again there, is at most 47 cycles,
since a 17-flit head needs 17 of the 64 credits.

The host receive buffer uses the same SRAM schedule as one queue of 128 flits,
because the host side has no dateline. Its output register is the injection
source of turn buffers X to W and is placed in the center band beside them.
``inj_ready`` is registered. It is set at an edge when the buffer's copy of
``ENABLE`` is 1 and the flits held, plus the flit in the input register, plus
one while ``inj_ready`` is high, are fewer than 128.

Slices and turn queues
~~~~~~~~~~~~~~~~~~~~~~

Each slice allocates its two transmit links and its turn queue among three
inputs, the VC lanes of its two ring buffers and the lane of its turn buffer. A
new packet is chosen round-robin at packet boundaries, and the output stays with
it up to its tail. A head is sent on a link only when the VC it takes there has
credits for the whole packet. The crossbar writes the transmit register next to
the east pins or the turn queue.

The credit counters and ``tx_<link>_up`` are registered at the slice before
they are used. A lane can move when its head has a free output (credits for
the whole packet on a link, a free entry in the turn queue) or when it holds
the output of its body flit. Each buffer first picks one of its VC lanes that
can move, and each output then grants one request by round robin over its
inputs in the order buffer of the minus link (travelling plus), buffer of the
plus link, turn buffer. The order moves past the winner at each head. A picked
lane that loses the round robin leaves its buffer unpopped for that cycle. The
dateline comparisons are registered and follow a routing register write one
cycle late.

A link buffer is popped at most once a cycle, so when both of its VC lanes can
move, the allocator picks one. It picks the VC that holds an output for which a
head of another input is waiting, and otherwise alternates between the two VCs,
so that a pop of VC0 favours VC1 next and a pop of VC1 favours VC0.
The held output then streams at one flit a cycle up to its tail and passes to
the waiting input, while the other VC waits. Without the rule two held packets
of one buffer split its pops, and an output with a second source idles inside
its packet (L-4 in the review table). The VC that waits loses rate only on an
output that the shared buffer feeds alone. The rule reads only registers (the
output owners and the heads and routes of the lanes), so it does not lengthen
the path from the credit checks to the pop.

The turn queue has two entries and sits beside its allocator, at the edge of
the slice band nearest the center. The allocator sees a pop one cycle after it
happens. An entry written in cycle c can be popped in cycle c + 1 and written
again in cycle c + 2, so the round trip is two cycles and two entries carry one
flit a cycle. The queue head is the source that requests the turn buffers.

Turn buffers and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are five turn buffers of ``TURN_DEPTH`` flits in flops, each with a
source arbiter and free-entry count.

============ ===============================
turn buffer  sources
============ ===============================
X            injection
Y            injection, X slice
Z            injection, X and Y slices
W            injection, X, Y and Z slices
E            X, Y, Z and W slices
============ ===============================

A packet addressed to its own node enters through turn buffer X, leaves the X
slice at its turn output without a hop and goes on to E. This keeps each turn
buffer at four sources or fewer.

In one cycle a turn buffer checks its free count, arbitrates among the
requesting queue heads, grants one and updates its count, and the granted flit
crosses to the turn buffer in the same cycle. A source keeps the grant from
head to tail, and packets do not interleave inside a turn buffer. The consumer is
the allocator of the buffer's slice (or the ejection buffer), and its pop
reaches the free count one cycle later, outside the loop.

This credit loop is the main timing risk of the block, and it has no pipeline
stage. The latency budget allows exactly two stages for each further turn (see
Latency below), and the performance model of the machine assumes these
latencies. A stage in the loop would add a third stage to each turn. The loop
runs from each queue head to the turn column at the die center and back. We
plan it at SS as follows, to be replaced by the timing of the first placement.

============================================= ==============
step                                          planned (ps)
============================================= ==============
request register, clock to output             80
request wire to the turn column, about 90 um  100
free-count check, arbitration, grant          250
grant wire back to the queue                  100
pop as load enable of the queue head          150
setup and uncertainty                         60
total                                         740
============================================= ==============

Turn buffer depth
~~~~~~~~~~~~~~~~~

An entry granted in cycle c holds its flit from cycle c + 1, is popped at the
earliest in that cycle and is counted free again in cycle c + 3. The round trip
is three cycles, so three entries carry one flit a cycle. The injection reserve
of the ECO keeps one more entry for network traffic, and an injected packet
then uses at most ``TURN_DEPTH - 1`` entries. Injection keeps one flit a cycle
with the reserve on only when ``TURN_DEPTH - 1 >= 3``, which gives a lower bound
of 4. A depth of 3 would inject at two thirds of the rate.

``TURN_DEPTH`` is the sizing parameter. Its accepted range is 3 to 6, and the
bound leaves 4, 5 and 6. The first plan aimed at about 50,000 cells and took
the depth whose count came nearest to it, which is 4, the lower end. The
counts of the first synthesis are in the run record, and section Size gives
where the cells of the frozen RTL are.

Ejection path
~~~~~~~~~~~~~

Turn buffer E feeds the ejection buffer, one SRAM holding a queue of 128 flits
with the same schedule and bypass as a receive buffer. Its output registers sit
in the east port channel next to the ``ej_`` pins.

``ej_ready`` is the one port bit that is not used only through a register. It
arrives 550 ps into the cycle. If it were registered, the buffer would learn of
a transfer a cycle late and could load a new flit only every second cycle. So
``ej_ready`` drives the load enable of the 131 ejection output registers
directly, besides its port register. The rest of the ejection buffer works
from the registered copy and keeps the next flit ready beside the output
registers. The timing of this path is in Timing budgets below. The buffer takes
a flit from turn buffer E whenever it held fewer than 128 flits after the
previous edge, so its pop to the turn buffer leaves a flop.

Latency
~~~~~~~

Latency counts ``core_clk`` cycles from a head valid at an input port to the
head valid at an output port, without contention. A turn replaces the transmit
register with the turn queue and adds the turn buffer and the allocation in the
next slice, so it costs two stages.

====================================== ======================================================= ====== ======
path                                   stages                                                  count  budget
====================================== ======================================================= ====== ======
link in, same dimension, link out      input register, buffer output (bypass), allocation      3      6
                                       into the transmit register
link in, one turn, link out            input register, buffer output, allocation into the      5      8
                                       turn queue, turn buffer, allocation into the transmit
                                       register
each further turn                      allocation into the next turn queue, turn buffer        +2     +2
                                       (reached only by the own-node packet, see below)
link in, host out                      input register, buffer output, turn queue, turn         5      8
                                       buffer E, ejection output register (bypass)
host in, first link                    input register, host buffer output, turn buffer,        4      8
                                       allocation into the transmit register
host in, host out (own node)           input register, host buffer output, turn buffer X,      6      8
                                       allocation into the X turn queue, turn buffer E,
                                       ejection output register
====================================== ======================================================= ====== ======

No packet turns twice between two links of one router. A route leads into the
first later dimension that the packet needs, and the slice of that dimension
always sends it out on one of its links, because the dimension is not done.
A packet from a link with no later dimension to travel goes from its own slice
into turn buffer E, and an injected packet enters the turn buffer of its first
dimension directly. The only path through two turn buffers is the own-node
packet, which enters turn buffer X from the host and turns from the X slice
into turn buffer E. That turn costs the two stages of the further-turn row over
the host-in path, 6 cycles against 4, and the ``latency`` run measures both.
The row stays, because the performance model of the machine assumes it, and a
change of the turn path must keep it.

The interface note (section Latency) gives the resulting latency of each path
as the contract, and the reference model matches it cycle for cycle. A wire
stage may be added where the floorplan needs one, but only before the first
allocation or after the last, so that a turn still costs two stages.

Deadlock freedom
~~~~~~~~~~~~~~~~

Within a ring, a packet enters on VC0 and moves to VC1 on the hop that crosses
the dateline link of that dimension, then stays on VC1 to the end of the
dimension. A shortest route crosses the dateline at most once and does not turn
back on its ring. The channel order within a ring is therefore VC0 before the
dateline, then VC1, and no cycle of dependencies closes around the ring.

Turn buffers lead only to later dimensions or to ejection, so the dependencies
between dimensions run X to Y to Z to W to E and close no cycle either. Link
buffers use whole-packet credits, and a VC holds 64 flits against a longest
packet of 17. A packet that has started on a link has room for all its flits in
the buffer ahead, so it does not wait for space on that link.
Traffic to the host drains as long as the host eventually raises ``ej_ready``.

Link down and up, and reset recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link has ``up`` inputs from its link layers, which lower them when either
router resets or the link fails. The receiver advertises its free entries after
a core reset and whenever its ``rx_<link>_up`` rises, one credit a VC a cycle,
once ``ENABLE`` is set (see Router enable below).
The sender's counters are zero after a core reset and while ``tx_<link>_up`` is
low. A router that resets alone therefore cannot overrun a neighbour that still
holds its flits, and the neighbour gets back the credits of the flits that were
discarded.

A packet cut off by a receive link going down is completed with filler flits up
to its length and counted as an error. Downstream outputs that already carry its
head are released at its tail. When a transmit link goes down inside a packet,
the rest of the packet is discarded at the router. The interface note (section
Link ports) gives the exact rules.

The rest of a packet whose head was lost can still arrive, from a sender that
goes on once ``rx_<link>_up`` has risen again, or from a host that goes on after
a core reset that it was not told of. If such a body flit were framed as a
head, a data word would be taken for its route and length. Each receive link
and the injection port therefore expect a head after a core reset, whenever
``rx_<link>_up`` rises, after a tail and after a filler completion, and drop a
flit without the head bit that arrives there. The flit takes no entry, counts
one error, and on a link its credit is returned at once. The framing state is
one per link, since packets do not interleave on a link.

Resets and the ready rule
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain clears only that domain. A core reset discards the
packets inside the router, clears the counters and the routing registers, and
the links recover through the credit handshake above without a reset of the
neighbours. The ``cfg_clk`` domain holds only the AXI4-Lite interface, its
response state and the read data path. Routing registers, ``ENABLE``, counters
and the later reserve enable are ``core_clk`` registers reset by
``core_rst_n``. A lone ``cfg_rst_n`` therefore leaves routing as configured, and
traffic goes on.

No port accepts a transfer while the logic behind it is in reset. A unit holds
its ready output low while either the synchronizer output or its reset
register is high, so ``inj_ready`` and the AXI ready outputs fall one cycle
before the logic enters reset and rise only after it has left. While the core
is in reset no credit is returned and ``tx_<link>_valid`` and ``ej_valid`` are
low. The interface note (section Clocks and resets) gives the edge of each
event and the AXI responses during a core reset.

Router enable
~~~~~~~~~~~~~

After a lone core reset the links come up again as soon as the neighbours see
this router out of reset, while the routing registers still hold their reset
values. A packet routed by them is forwarded instead of ejected, or takes the
wrong VC at a dateline, which can deadlock a ring, and this before software has
restored the registers. The router therefore takes no packet until it is
configured. ``ENABLE`` (``CONTROL`` bit 0) is cleared by a core reset. While it
is 0 the receive buffers return no credit and ``inj_ready`` is low. Credits held
back are owed and leave once it is set, so the sender's count stays exact.
Packets already inside are forwarded as usual. The interface note (section
Router enable) gives the exact rule.

The register sits with the routing registers in the configuration block, and
each receive buffer and the host buffer registers it once more beside its
credit or ready register. The nine loads, spread over the die, then get a
whole cycle from the configuration block, and the credit and ready paths each
gain one AND with a local register output. The copy adds one cycle, so a
change reaches the ports two cycles after the write takes effect, within the 4
cycles that the interface note allows for a credit.

Size
~~~~

The frozen RTL synthesizes to 83,580 cells, of which 31,643 are registers. The
first plan estimated about 50,000 cells, the first synthesis gave about 76,000
(review row L-2), and the third holding word a VC (review row L-1) brought the
count to its present value. The receive buffers hold four fifths of the
registers. The registers by unit, counted
from their names in the synthesized netlist (run 006):

===================================== ========= ====================================
unit                                  registers what they hold
===================================== ========= ====================================
holding words, 8 link buffers         18,560    three words a VC, two VCs a buffer
holding words, host and ejection      1,803     three words of the one queue each
staging words, 10 buffers             2,560     one SRAM word each
input registers, links and host       1,204     flit and sideband at each port
buffer pointers, credits, control     1,106
turn buffers, 5 x 4 entries           2,816     flit, route and length an entry
turn queues, 4 x 2 entries            1,122
slices, transmit registers            1,056     flit and sideband of each link
slices, credits and allocation        276
configuration                         1,132     counters, routing registers, AXI
reset synchronizers and other         8
total                                 31,643
===================================== ========= ====================================

The other 51,937 cells are combinational. Synthesis is flat, so they are not
counted by unit. ``TURN_DEPTH`` is at the lower end of its range, and a deeper
turn buffer would add about 680 registers an entry across the five buffers.

Clocks, resets and modes
------------------------

=============== ============ ============ ==========================================
clock           func         shift        domain
=============== ============ ============ ==========================================
``core_clk``    1.000 ns     10 ns        datapath, buffers, routing registers,
                                          counters
``cfg_clk``     2.000 ns     10 ns        AXI4-Lite interface and read data path
=============== ============ ============ ==========================================

``cfg_clk`` is ``core_clk`` divided by two outside the block, with its rising
edges on every other ``core_clk`` rising edge. The constraints create it on its
port with that phase, and the two clocks are timed together. A crossing path
gets one ``core_clk`` period at worst. The two trees are balanced to each other
at the crossing registers. There are no asynchronous clocks.

Both resets are active low and asserted asynchronously. Each is sampled by a
two-flop synchronizer in its domain, and each unit registers the synchronizer
output once more into a reset register of the unit. Registers that need a reset take
it synchronously, because no ASAP7 scan flop has an asynchronous reset. Data
registers have no reset.

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` is
low. In ``shift`` ``scan_en`` is high and both clocks run at 100 MHz. The flops
are scan flops stitched into 16 chains, chains 0 to 14 on ``core_clk`` and
chain 15 on ``cfg_clk``. Each chain holds one clock domain, so no lockup latch
is needed. Clock gates are ICGs whose test enable is ``scan_en``, so all
gated clocks run during shift. The chains are stitched by location after the
first global placement. Once the clock tree is built, each chain is reordered
so that it takes the flops of one clock leaf in a row, because a shift path
between two leaves can see 25 ps of skew at FF and one inside a leaf about 1 ps.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF
(0.77 V, 0 C). The clock uncertainty is 30 ps for setup and 8 ps for hold.

============================ ======= =========== ============== ===============
ports                        edge    clock       input delay    output delay
============================ ======= =========== ============== ===============
``rx_<link>_*``              west    core_clk    450 ps         450 ps
``inj_*``                    west    core_clk    550 ps         550 ps
``tx_<link>_*``              east    core_clk    450 ps         450 ps
``ej_*``                     east    core_clk    550 ps         550 ps
``axi_*``                    south   cfg_clk     900 ps         900 ps
all ports in ``shift``       all     both        40% of 10 ns   40% of 10 ns
============================ ======= =========== ============== ===============

The link budgets are 450 ps because the link layers abut the block on both
sides. Minimum input and output delays are zero, and each port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Port budgets count from the mean
clock arrival at the port registers. Every port bit has its register next to
its pin, and the 450 ps budgets leave over 400 ps for the wire between pin and
register.

The port registers' clock offsets from the mean are bounded by hold at the
ports and by sign-off, which holds every register on a port path within 50 ps
of the mean for ``core_clk`` (the larger of 5% of the period and 30 ps) and
100 ps for ``cfg_clk``. Setup leaves far more room, over 400 ps. With a zero
minimum input delay, an input register meets hold when its lead is at least
8 ps plus its hold time less the shortest delay from its pin. An output
register meets the zero minimum output delay when its clock-to-output and wire
exceed 8 ps plus its lag before the mean. The lower edge is therefore a figure
of each register and its path, and the sign-off hold check times it register by
register. On run 006 the most demanding input register needed a lead of 0.2 ps
at FF and -13.6 ps at SS, and the output registers could be 44.1 ps early at
FF and 98.4 ps at SS. The window for both clocks is:

================================= ======================== ================
registers                         lower edge               upper edge
================================= ======================== ================
input, lead before the mean       hold at the register     50 ps
output, lag after the mean        hold at the port         50 ps
================================= ======================== ================

``make skew`` measures every port register against the 50 ps edges at SS and
FF, and the sign-off hold check at both corners measures the lower edges.

The clock tree aims the input registers about 10 to 20 ps ahead of the mean,
so that hold is met without a delay buffer on each of some 1,200 inputs, and
the output registers a little after it. These aims are not requirements.

SRAM timing
~~~~~~~~~~~

The SRAM Liberty view is typical only. Sign-off derates it by 10%, and any
figure that rests on it is an estimate. Read data comes 218 ps after the clock
(240 ps derated), and the inputs need 50 ps of setup and hold (55 ps derated).

The SRAMs are clocked ahead of the registers around them. Hold at an SRAM input
needs the clock-to-output of the launching register plus its wire to exceed
55 + 8 ps minus the offset. A scan flop gives about 35 ps at FF, so without an
offset some 2,600 SRAM inputs would each need a delay buffer. The offset is set
at the fast corner, where clock buffers are nearly twice as fast as at SS. We
require at least 40 ps at FF, which is about 70 ps at SS.

===================================== ======================================
path at SS (estimate)                 time left for logic and wire
===================================== ======================================
register to SRAM input                1,000 - 70 - 30 - 55 = 845 ps, less
                                      clock-to-output
SRAM read to register                 1,000 + 70 - 240 - 30 = 800 ps, less
                                      setup
===================================== ======================================

The write side loses the offset and the read side gains it. Both keep wide
margins, and the read side carries the output selection.

Ejection ready
~~~~~~~~~~~~~~

``ej_ready`` arrives 550 ps after the clock, which leaves 1,000 - 550 - 30 =
420 ps to the enable of the ejection output registers before their setup. The
input buffer, a buffer tree to the 131 enables and the load multiplexers are
estimated at about 200 ps at SS. The pin, the tree and the registers all sit in
the east port channel of the center band.

Floorplan
---------

Outline
~~~~~~~

The outline is 4:3, taller than wide, and fits the slot between the receive and
transmit link layers. It is set from a starting utilization of 46%, counted as
standard cells and SRAMs over the core. The plan estimated 8,000 um2 of cells,
which gave a core of 196 x 261 um. The first synthesis (run 001) gave 12,129 um2
of cells and a core of 212.49 x 283.23 um. The RTL was frozen at commit
``9a225d0``, and the outline is now derived from its synthesis:

===================================== ==============
item                                  value
===================================== ==============
cells, frozen RTL                     83,580
registers                             31,643
standard cells                        13,183 um2
SRAMs, 10 x 33.25 x 46.8 um           15,561 um2
cells and SRAMs                       28,744 um2
core at 46%                           62,488 um2
core, whole sites and rows            216.486 x 288.630 um (62,484 um2, 46.00%)
die, 4:3 around the core              226.638 x 302.670 um (68,597 um2)
===================================== ==============

The core width is sqrt(62,488 x 3/4) = 216.49 um, rounded up to 4,009 sites of
0.054 um, and the height is 4/3 of it, 288.65 um, rounded to 1,069 rows of
0.27 um.

The die is what integration sees, so it is 4:3 as well. Its margins are whole
multiples of two sites (0.108 um) east and west and of two rows (0.54 um) north
and south, so that the core keeps the die's site, row and M2 track grids. Of
those pairs, 5.076 um east and west and 7.02 um north and south give the ratio
nearest to 4:3 (1.3355) within the outline's area goal of 68,627 um2, and the
ring, 1.2 um off the core with two 1.2 um rings 1.0 um apart, fits the narrower
margin with 0.48 um to spare. Equal margins of 5.94 um gave 228.366 x 300.510
um, which is 1.316:1. Later RTL changes need a reason from a report, a review or a failing
test.

Bands and columns
~~~~~~~~~~~~~~~~~

The core is cut into five horizontal bands. From north to south they hold the X
slice, the Y slice, the center band, the Z slice and the W slice. Data flows
west to east inside each band, and each slice band holds the receive buffers of
its two links. Stacked SRAMs stand at a 50.06 um pitch with a 1.62 um halo and a
hard placement blockage between them, so that no short row is left without
taps.

===================================== ========== ===================================================
region, west to east                  width      contents
===================================== ========== ===================================================
west port channel                     16.2 um    link and host input registers, credit outputs
SRAM column A, placed MY, pins east   33.25 um   ``xp``, ``yp``, host, ``zp``, ``wp`` receive SRAMs
buffer channel                        32.4 um    pairing, holding, staging and lane registers,
                                                 output selection and control of both columns
SRAM column B, placed R0, pins west   33.25 um   ``xm``, ``ym``, ``zm``, ``wm`` receive SRAMs
slice area                            81.2 um    allocators, crossbars, credit counters, turn
                                                 queues at the inner band edge
east port channel                     16.2 um    transmit and ejection output registers, credit
                                                 and ``up`` inputs
===================================== ========== ===================================================

The port channels are 16.2 um rather than the 12 um first planned, because rows
under 14 um beside a macro get no taps.

The buffer channel does not hold its buffers' registers. One slice band's two
link buffers keep 4,608 queue flops and 576 lane flops, about 1,890 um2 as scan
flops, against 1,690 um2 of channel. The placer spreads them east of column B,
and the flits that cross column B on M6 are then more than the selected lanes.
This is the open floorplan item of review row L-3, and the routing runs watch
the M6 congestion over column B.

In the center band the host SRAM stands in column A, and the ejection SRAM
(R0, pins west) stands against the east port channel. The region between them
holds the host buffer logic and the turn column.

Turn column and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five turn buffers and their arbiters form a compact column at the die
center (98 um, 130.5 um). Each turn queue is placed at the west end of its
slice area, on the band edge nearest the center. The X and W queues are then
about 80 um from the center vertically and 13 um horizontally, and the Y and Z
queues about 26 um vertically. Free space is kept beside the turn column for
the ECO.

The configuration block sits on the south side near the AXI pins. The
``core_clk`` pin is near the middle of the south edge, and the clock tree is
rooted at the die center.

Pins
~~~~

================= ========================================= ========= =====
edge              ports                                     layers    pins
================= ========================================= ========= =====
west              ``rx_<link>_*``, ``inj_*``                M4, M6    1,212
east              ``tx_<link>_*``, ``ej_*``                 M4, M6    1,212
south             ``axi_*``, clocks, resets, ``scan_*``     M5        143
================= ========================================= ========= =====

Each link port has 1 + 128 + 3 + 1 + 2 = 135 bits, and each host port
1 + 128 + 2 + 1 = 132, so each side edge carries 8 x 135 + 132 = 1,212 pins.
The south edge carries 106 AXI pins, 4 clock and reset pins, ``scan_en`` and
two 16-bit scan buses. On the west and east edges each band takes the pins of
its ports, the links of its dimension in the slice bands and the host port
in the center band.

The track capacity is taken from the ASAP7 technology LEF (M4 and M5 pitch
48 nm, M6 pitch 64 nm).

============== =========== ========================= ======================
edge           length      tracks                    use
============== =========== ========================= ======================
west, east     288.6 um    6,013 on M4, 4,509 on M6  1,212 pins, 12%
one band       57.7 um     1,202 on M4, 901 on M6    270 pins, 13%
south          216.5 um    4,510 on M5               143 pins, 3%
============== =========== ========================= ======================

Routing over the SRAMs
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs obstruct M1 to M4, so routing crosses them on M5 to M7, and M6 is the
only horizontal layer among these. A 46.8 um SRAM has 731 M6 tracks over it.

Column A carries the write side of the column B link from its input register in
the west port channel to the buffer channel, about 135 wires (18%). Column B
carries only the selected read flits, the four VC lanes of the band's two links
at 145 wires each, about 580 wires (79%). Carrying all unselected sources
instead (SRAM word, holding, staging, pairing and bypass, about 1,150 bits a
link) would need three times the tracks that exist.

The 79% over column B is the tightest routing figure of the floorplan, and the
placement and global-route run checks it. If it overflows there, the two lanes
of a link would share one flit bus, which changes the lane contract and gets the
same review as any change of the architecture.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7 and the supplies M8 and M9. The cell rows have rails on
M1 and M2, and M9 straps 1.6 um wide alternate between VDD and VSS every 2.7 um,
so that each rail meets a via stack of its own net every 5.4 um. An M8 and M9
ring in the core margin joins the straps at both ends. The stacks rise from the
M2 rails straight to M9, two cuts wide, with every via layer at the 0.114 um cut
pitch that V8 needs, so each landing on M3 to M8 is one shape. Cuts split at the
V6 spacing instead left M6 landings 32 nm apart, which the router and the DRC
deck both flagged (runs 002 and 004).

There are no M8 straps, because a horizontal strap of one net would block the
other net's stacks and leave the rails under it floating. The SRAMs' M4 supply
pins reach the straps above them through the same stacks. The straps are offset
away from the SRAM pin edges, where stacks would crowd the router's access to
the signal pins. A pitch of 10.8 um gave about twice the worst drop of 5.4 um,
mostly at rails that end against an SRAM halo.

Static IR drop must stay within 2.5% per rail, with each SRAM counted at 3 mW
at full rate and the cells at the activity of the workload run.

The block is flat, so it has no lower level to share the limit with, and it
takes the whole 2.5% per rail, measured from its M9 straps. The drop of
whatever feeds the straps adds to it, so the chip may use only what the
block's measured figure, given in the README, leaves of the 2.5%.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells are at most 25% of the cells, for the leakage budget of the chip.
LVT is unrestricted. Synthesis starts from LVT and RVT cells, and SLVT is kept
for the credit loop and the ``ej_ready`` enable, should they miss timing.

Verification
------------

The self-checking top-level testbench is written from this specification and
the reference model by an engineer other than the RTL author. The reference
model steps the buffers, slices, turn queues and turn buffers of this
specification at every edge from the port inputs alone. From the first reset
on, the bench compares every link transmit port, the ejection port, every
``rx_<link>_credit``, ``inj_ready`` and ``scan_out`` with it in each cycle, so
latency and arbitration under contention are checked as well as data.

The reference model also holds the configuration unit, written from the
interface note. It steps the AXI slave (readies, held beats, hand-over to the
core side and answers), the registers and counters with the edges at which
writes take effect and events are counted, both reset synchronizers and the
sampling of ``STATUS``. Counter events come from the model's own buffers and
outputs. The routing registers and ``ENABLE`` that the buffers and slices use
still come from the bench's record of each write and its edge, not from this
part of the model. The bench compares ``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_bresp``, ``axi_arready``, ``axi_rvalid``, ``axi_rresp``
and ``axi_rdata`` with it at every ``cfg_clk`` edge from the first
configuration reset on. ``axi_rdata`` has no reset and is undefined until the
first read, so it is compared from the first read answer on. Each run prints
``FIGURE axi_compared_cycles N``, the number of ``cfg_clk`` cycles compared.
The bench's AXI master still checks the protocol and the responses and read
data that each test expects. ``make bench-broken`` runs broken copies of the
model kept with the test cases, each of which must fail its named run. The copy
that raises the write response one cycle late fails the ``axi`` run at its
first write.

Each run is selected with ``+test=NAME``.

==================== ============================================================
run                  what it checks
==================== ============================================================
``workload``         saturated traffic that turns at every slice, with credits
                     and ``ej_ready`` always available, and a phase with both VCs
                     of ``rx_zm`` backlogged with 17-flit packets for ``tx_zp``.
                     Prints ``FIGURE min_flits_per_kcycle N``, the fewest flits
                     that any output port moved in a 1,000-cycle window of
                     steady traffic, which must be 1,000. Each turn buffer is
                     measured there at the port that carries its flow alone, and
                     inside the design by the turn flow build (see Turn buffer
                     flow). Gives the activity for power.
``latency``          uncontended packets on every path with and without a turn,
                     host to link, link to host and own node, on both VCs of
                     each link. Own-node packets of 1, 2 and 17 flits must take
                     exactly two cycles more than a host packet to ``tx_xp``.
                     Prints ``FIGURE latency_margin_cycles N``, the smallest
                     budget minus measured latency, which must be 0 or more.
``core_reset``       core reset alone in mid-traffic, with the link partners
                     taking the links down and up. For 200 cycles before
                     ``ENABLE`` no credit on any link and ``inj_ready`` low while
                     every neighbour and the host hold a packet for this node. A
                     write taken at ``m + 3`` is applied. After the node is
                     configured as (3,2,1,0) and enabled, every waiting packet is
                     ejected and each link gets its 64 credits a VC back.
``cfg_reset``        configuration reset alone in mid-traffic. Every packet
                     delivered to the right port, routing registers unchanged.
``link_down``        each receive and transmit link down and up inside a packet.
                     Filler completion, error count and credit advertisement.
                     Link up with the sender's side 50 cycles ahead of the
                     receiver's in both directions, where 64 flits a VC must go
                     back to back.
``errors``           every error class of the interface note and its counter,
                     and headless flits after link up and after a core reset, on
                     a link and on the host port, which are dropped, counted and
                     their credits returned. Heads with a length of 0, 18, 20,
                     24 and 31 followed by the flits that the sender meant for
                     them, on four links and on the host port. A body flit on
                     the other VC on two links, with the sender's credits
                     checked per VC (65 and 63) and again after the link goes
                     down and up (64 each).
``backpressure``     random credit return and random ``ej_ready``. No loss, no
                     duplication, order kept.
``axi``              every register, response, strobe and the write-before-read
                     rule. ``CONTROL``, and ``ENABLE`` cleared while idle, with
                     no credit and no injection until it is set again. Then
                     ``COORD`` and ``RING_SIZE`` rewritten while four 17-flit
                     packets cross the router (each keeps the route of its
                     head), a ``DATELINE`` write while two heads wait for
                     ``tx_yp`` (both leave on the new VC), and ``ENABLE``
                     cleared and set three times under random traffic with the
                     routing registers rewritten with their own values.
                     ``STATUS`` read at twelve offsets from a fall and a rise
                     of ``rx_zm_up`` and ``tx_wp_up``, and the flit counters of
                     busy ports read back to back under traffic, so that the
                     model's sampling edges are met. Last, 120 routing writes
                     at random edges under random traffic (see Routing writes
                     under traffic).
``odd_lengths``      odd-length packets alternating between VCs under backlog at
                     full rate. No loss, order kept, one flit a cycle. A lone tail
                     in a pairing register on every link VC and the host.
``turns``            back-to-back 17-flit packets through each turn at one flit
                     a cycle.
``ready_reset``      each reset asserted while a transfer is offered on its
                     ports, an access in the first cycle after each reset, and
                     the first injection transfer at ``w + 3`` after ``ENABLE``
                     is set.
``shared_lanes``     two outputs of the X slice hold the two lanes of ``rx_xm``
                     (VC0 continuing to ``tx_xp``, VC1 turning into Y) while turn
                     buffer X feeds ``tx_xp`` from the host. ``tx_xp`` must move
                     1,000 flits in 1,000 cycles. Prints ``FIGURE
                     shared_lanes_flits_per_kcycle N``. Then ``rx_xm`` VC0 is
                     driven into the starved holding-word state that the formal
                     check of the flit queue reaches, order is checked, and a
                     sustained form of the pattern must keep ``tx_xp`` at 1,000
                     flits a kcycle (``FIGURE starved_lane_flits_per_kcycle``).
                     Last, turn buffers Y, Z, W and E in turn, each fed by all
                     its sources for an output that it alone feeds, which must
                     carry 1,000 flits in 1,000 cycles (see Turn buffer flow).
==================== ============================================================

Sign-off runs the testbench on the RTL and on the netlists, with mutants from
the first passing testbench and coverage from RTL freeze on. A surviving mutant
leads to a better test. The receive buffer also has a unit bench,
which runs the pattern of ``odd_lengths`` at the buffer ports and two
cycle-by-cycle sequences that reach the starved holding-word state.

Short project scripts cover what the sign-off command does not. A scan shift
simulation of the stitched netlist passes a pattern through each chain. A
short four-state simulation checks that no control output is unknown after
reset. Flat timing across a hierarchy does not apply, since the block is flat.
A floorplan check holds the placed design to its utilization, keep-outs, pin
sides, SRAM orientations, chains and routing layers.

Turn buffer flow
~~~~~~~~~~~~~~~~

The sign-off bench drives and reads the ports alone, and its netlist runs have
no turn buffer to probe. ``make turn-flow`` therefore builds the bench a second
time with a counter bound into each turn buffer, and counts the buffer's own
writes (a grant to any source) and reads (the consumer's pop) in the
``workload`` and ``shared_lanes`` runs. It runs outside CI, because the second
build doubles the time spent compiling the bench.

A turn buffer is saturated in a window when at least one of its sources requests
it in every cycle of the window and its consumer is never held back. The bench
opens two kinds of 1,000-cycle window, each after 300 cycles of the same
traffic:

* the two permutation windows of ``workload``, saturated for all five buffers
  at once, in which each buffer has one source;
* one window for each of Y, Z, W and E at the end of ``shared_lanes``, in which
  every source of that buffer sends 17-flit packets to one output that the
  buffer alone feeds (``tx_yp``, ``tx_zm``, ``tx_wp`` and the host), so that up
  to four flits a cycle are offered.

In both, the bench keeps each source at least 20 flits deep, every link partner
returns each credit one cycle after the flit and ``ej_ready`` is held high, and
the buffer's output port has no other source. The counter checks the request
condition in each cycle and fails the run when a cycle of a window had none,
since the window is then not saturated. Each buffer must make 1,000 writes and
1,000 reads in each of its windows, and each run prints
``FIGURE turn_<name>_flits_per_kcycle``, the fewest of these counts over the
run's windows. The ``shared_lanes`` run also checks at the port, in the
sign-off bench, that each contended output carries 1,000 flits in its window.

The last build and run gave these figures, the fewest writes or reads in a
window:

=========== ====================== ======================== ========= =========
turn buffer single source          contending sources       single    contended
=========== ====================== ======================== ========= =========
X           host                   (host only)              1,000
Y           ``rx_xm``, ``rx_xp``   host, X slice            1,000     1,000
Z           ``rx_ym``, ``rx_yp``   host, X and Y slices     1,000     1,000
W           ``rx_zm``, ``rx_zp``   host, X, Y and Z slices  1,000     1,000
E           ``rx_wm``, ``rx_wp``   X, Y, Z and W slices     1,000     1,000
=========== ====================== ======================== ========= =========

In every contended window two or more sources requested the buffer in each of
the 1,000 cycles.

Routing writes under traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``axi`` run ends with 120 writes to ``COORD``, ``RING_SIZE`` and
``DATELINE``, 0 to 16 cycles apart, with random byte strobes, while every port
sends packets to random outputs. Each byte written comes from configuration A
or from a second configuration whose fields are all below both sets of ring
sizes, so every mixture is a legal configuration, and destinations are kept
below both ring sizes. The bench takes each write from the AXI ports and gives
it to the cycle model from edge ``h + 5``, so that a head loaded at ``h + 4`` is
routed by the old value, as the interface note states. The model is compared
at every port in every cycle as in the other runs.

The scoreboard does not know a packet's port in advance. It accepts the packet
at any port, and on any VC, that one of the register values held from its
head's arrival to its head's exit gives. Loss and duplication are checked as
in every run, order per input VC and output port, and the credits and counters
once the router is idle. The run also counts the heads that the model loaded
at the edge where a write takes effect, and at the edge after it, whose port
that write changes, and fails when either count is zero, so that both sides of
the edge are reached.

In the last run 123 writes were applied and 65 of them changed a register. 330
packets left by a value written after their head arrived, and 5 heads loaded
at the edge of a write and 6 loaded at the next edge had their port changed by
it. The ``axi`` run takes 11,667 cycles and under a second in the simulator.

Bad inputs
~~~~~~~~~~

``make bench-faults`` runs each of these checks once on an input that it must
reject, and passes when each run fails with the line named:

* ``+turn_floor=1001`` asks the turn buffer counters for more than one flit a
  cycle;
* ``+routing_fault=arrival_only`` lets the scoreboard take only the register
  values that stood when a head arrived;
* ``+routing_fault=late_model`` and ``early_model`` give each routing write to
  the cycle model one edge late or one edge early.

========================== ============ ================================================
bad input                  run          first failure in the last run
========================== ============ ================================================
``turn_floor=1001``        ``workload`` ``turn buffer e: 1000 writes and 1000 reads in
                                        1000 saturated cycles, below 1001 a kcycle``
``arrival_only``           ``axi``      ``zp: packet 1235 from ym leaves by no routing
                                        registers of its window``
``late_model``             ``axi``      ``model: tx_ym_valid 0, model 1``
``early_model``            ``axi``      ``model: tx_yp_valid 0, model 1``
========================== ============ ================================================

In both model cases the first difference is a link that the model sends a
head on and the design does not, so the edge at which a head takes its route
is held by the model, and not only the edge of the VC.

Model checks
~~~~~~~~~~~~

The link credit protocol and the turn-buffer loop are model-checked in Murphi
(``model/``) at the smallest size at which requests collide. ``make model`` runs
them outside CI on four threads, and each must finish within five minutes. The
figures below are from ``make model`` at this revision.

=================== ========== ======= ====== ============================================
model               states     time    result scope
=================== ========== ======= ====== ============================================
``link_credit.m``   1,373,111  220 s   pass   three routers on one ring, plus direction,
                                              two dateline VCs of two entries (three in
                                              one run), packets of one and two flits over
                                              one or two hops, cut-through allocation,
                                              fillers, sender discard, link failure with
                                              separate ``tx_up`` and ``rx_up`` edges,
                                              router reset, body flits sent on the wrong
                                              VC with the receiver's debt and refusal
``link_debt.m``     844,010    96 s    pass   the same protocol on the same ring with
                                              packets of up to four flits and buffers
                                              of three or four entries, so that the
                                              moved flits of one packet leave a debt of
                                              two or three entries
``turn_loop.m``     1,270,237  80 s    pass   one turn buffer of depth 3 or 4, with and
                                              without the reserve and its fairness hold,
                                              the injection source and two two-entry turn
                                              queues, a consumer that stalls at random,
                                              its pop one cycle late, and at depth 4 with
                                              one slice ``INJ_RESERVE`` written between
                                              any two cycles
=================== ========== ======= ====== ============================================

The link models check that credits, flits in flight, occupied entries and
pending fillers of a VC never exceed its buffer by more than its debt (see
below), that they equal the buffer plus the debt while a link is up, that every
flit of an undamaged packet is delivered once and in order, and that after the
faults stop every packet is delivered or counted as discarded and every counter
returns to full. The turn model checks the buffer, the free
count and the queues for overflow and underflow, packet interleaving, loss and
order, a bounded wait for each network source, and that a consumer that never
stalls sees no missed cycle. For the ECO it also checks that an injected head
waits for at most two packets under the reserve, that a hold lasts at most
three cycles in which the consumer pops, that the consumer finds a flit in
every cycle of a hold at depth 4, that a network packet in progress is never
held, and that no injected flit takes the reserved entry. The checker's stuck
detection finds no state without a successor. Together with the bounds, a
waiting source is therefore served whenever the consumer pops.

Body flits on the wrong VC
^^^^^^^^^^^^^^^^^^^^^^^^^^

The link models also contain the receive rule of revisions 1.1 and 2.1 for a
body flit whose VC bit differs from its head's (review row E-1, which the 1.0
revisions keep). A faulty sender may put any body flit on the other VC, and it
then spends a credit of that VC, as a real sender does. It still spends only
credits that it holds. The receiver then works as follows:

* The flit is kept on its head's VC. Its credit is returned at once on the VC
  that it named, and the owed count of the head's VC goes down by one.
* Credits return at once in the model, so the owed count is never above zero
  there, and the model keeps only the part below zero as the debt of the VC.
  While a VC is in debt no credit leaves on it, and each entry freed on it, and
  each headless flit or refused head that names it, pays one back.
* A head that arrives while either VC of its link is in debt is refused. The
  head takes no entry and its credit is returned at once. The rest of its packet then arrives
  headless and is dropped, with its credits returned. A refused packet is marked
  damaged, so it is accounted like a packet cut by a fault and must be retired
  once its flits are gone.
* ``rx_up`` falling and a router reset clear the debt.

Each wrong-VC flit multiplies the states by about five and each fault by ten or
more, so the model trades packets, faults and wrong-VC flits in five runs:

=== ========= ======= ====== ===============
run entries   packets faults wrong-VC flits
=== ========= ======= ====== ===============
0   2         3       0      1
1   3         2       0      2
2   2         2       1      0
3   2         1       1      1
4   2         1       2      0
=== ========= ======= ====== ===============

No head is taken on a link in debt, so a debt comes from the moved flits of
one packet. A packet has at most one body flit in ``link_credit.m``, and a debt
there never exceeds one entry. ``link_debt.m`` has the same rules and
properties with packets of up to four flits, in three runs:

=== ========= ======= ====== ===============
run entries   packets faults wrong-VC flits
=== ========= ======= ====== ===============
0   3         2       0      2
1   3         1       1      2
2   4         1       0      3
=== ========= ======= ====== ===============

A run injects no packet longer than its buffer, as the design's 64 entries and
17 flits ensure. Run 0 refuses heads while a VC owes two entries, run 1 clears
a debt of two by a link failure or a router reset, and run 2 reaches a debt of
three. The larger runs that we tried did not fit:

* Two packets of three flits with a fault, or three such packets with two
  wrong-VC flits, had not finished after ten minutes without the liveness
  check.
* Two packets of four flits with three wrong-VC flits had passed 5,300,000
  states after five minutes without the liveness check.
* One packet of four flits with a fault and three wrong-VC flits passed alone
  (1,789,828 states in 203 s), which with the runs above exceeds five minutes.

Debts above three, a refusal at a debt of three and a debt of three across a
link failure are therefore left to the ``errors`` run of the bench, which
reaches a debt of 16. The properties of both link models are:

* For every VC of a link that is up, the sender's counter, the flits in flight,
  the flits held and the pending fillers add up to the buffer plus the debt. In
  the design, the sender's counter, the credits in flight, the owed count, the
  flits in flight and the flits held, fillers included, add up to 64, with the
  owed count negative in debt.
* The debt of a VC never exceeds the wrong-VC flits that it holds. The credits
  of a VC are therefore exact whenever it holds none, which is checked as an
  invariant of its own, with no link down and up.
* A flit never finds its VC full (``flit overran its credits``), and a sender's
  counter never exceeds the buffer.
* Every packet that a receiver takes leaves whole, fillers included. Refused
  packets are retired like damaged ones, and the liveness property still
  holds.

Four covers must each be reached, because the checker reports a cover that is
never reached as an error. In the run above they were reached in these numbers
of states: a VC in debt (77,496), a sender holding credits for entries that are
not free (65,482), the rest of a refused packet arriving headless (39,768), and
a wrong-VC flit held while its link is down (462). ``link_debt.m`` has three
more covers, which it reached in these numbers of states: a head waiting on a
link that owes two entries (618), a link failing while a VC owes two entries
(240) and a VC owing three entries (48).

Results
^^^^^^^

The three models pass with no counterexample, and each of eleven broken variants
from the first version of the models (no credit check, advertising before the
fillers are in, no dateline switch, no sender discard, no fillers, a grant
without the free check, a grant hiding a late pop, no packet lock, fixed
priority, a pop counted in its own cycle) was caught. The results that the
design rests on are:

* With a consumer that never stalls, the free count never falls below
  ``TURN_DEPTH - 2``, and an entry granted in cycle ``t`` is granted again at
  ``t + 3`` at the earliest. Depth 4 carries one flit a cycle with or without
  the reserve. Depth 3 with the reserve writes an injected flit at most two
  cycles in three, so injection runs at two thirds (the DR-8 bound).
* The free count follows ``free(t+1) = free(t) - grant(t) + pop_late(t)``, and
  the grant reads only the register.
* Free entries are advertised at the later of ``rx_up`` rising and the last
  filler being written. Fillers take entries and return credits when they
  leave. A flit that leaves before the advertisement returns no credit of its
  own, because the advertisement counts its entry as free.
* When ``tx_up`` falls inside a packet, the counters are cleared and the output
  is released at once. The input VC that fed the packet drops its remaining
  flits, fillers included, as they arrive, and returns a credit for each.
* With the reserve that only skips a masked injected head, injection had no
  bound while the network sources kept one entry free (reached at depth 4 only
  with consumer stalls). With the fairness hold of the ECO every source waits
  for at most two packets at three sources, and a hold of three cycles with a
  pop is reached, so that bound is exact.
* After wrong-VC body flits the sender holds one credit too many on the head's
  VC for each credit of debt, and the right number on the other VC. The
  counters are exact again once the wrong-VC flits have left, without a link
  down and up. With the refusal no overrun is reachable.
* The same holds at debts of two and three entries. A receiver that keeps the
  debt as one bit, set by a moved flit and cleared by one freed entry, passes
  ``link_credit.m`` (1,373,111 states, no error) and fails ``link_debt.m``.
* Without the refusal, the shortest overrun takes three flits. Node 0 sends a
  two-flit packet to node 1 on VC1 (the dateline link) with its body on VC0,
  which fills VC1 of the receiver and leaves the sender one VC1 credit. A
  one-flit packet then spends that credit on VC1 and finds it full. With the
  fix this head is refused, so the sequence is the bench case for the rule.

The models leave out the minus direction and shortest-path routing, real buffer
sizes and 17-flit packets, the SRAM schedule and bypass, credit messages in
flight (credits return at once, which adds no behaviour as long as the link
layer drops credits in flight on a failure), resets that last several cycles,
``ENABLE`` (which only delays credits), register writes under traffic other
than ``INJ_RESERVE``, four-source turn buffers and depths 5 and 6.

Of the faulty senders the link models have only wrong-VC body flits, at most
three in a run. They leave out senders that overrun their credits, bad-length
heads and a head bit inside a packet, which the ``errors`` run of the bench
covers. Because credits return at once, every wrong-VC flit puts its VC in
debt in the models. In the design a wrong-VC flit can lower owed credits that
have not yet left, and the VC then stays out of debt and takes the next head.
Such a head has room by the sender's cut-through check, as every head without
debt does in the models, but they do not check that case themselves. A fault
and a wrong-VC flit meet only in run 3 of ``link_credit.m`` and run 1 of
``link_debt.m``, each with one packet, so a refusal across a link failure is
not checked. In ``link_credit.m`` two packets with one fault and one wrong-VC
flit came to 2,058,141 states in 79 s in a trial run before the liveness
check, which would not fit in five minutes with the other runs.

The turn model has one turn buffer and one injection register, so it leaves out
the host buffer behind that register and the other turn buffers that share it.
It writes ``INJ_RESERVE`` only at depth 4 with the second slice idle, which is
turn buffer Y, to stay within five minutes, and a write acts between two
cycles without the AXI path and its edges. The bound of three packets at turn
buffer W therefore rests on the argument in the ECO section and on the turn
buffer W case of the ``reserve_fairness`` run. Liveness is checked in the link
model only, and the turn model bounds waits with counters instead. The link
layer must deliver no flit or credit from before a failure once either end's
``up`` has risen again, lower ``up`` at both ends before either sees it rise,
and raise the sender's ``tx_up`` no later than the receiver's ``rx_up``.

Broken variants
^^^^^^^^^^^^^^^

The broken variants are patches in ``tests/cases`` that ``make model-broken``
applies to a copy of a model. Each run explores the whole space without traces
and passes only when the check named in its patch fails. The variants of the
ECO's rule give six bench scenarios, listed with the bench runs that hold them
in section Bench runs of the ECO. The eleven runs took 12 minutes one at a time
on four threads. ``make model-broken`` itself runs two at a time, which was
not timed.

=========================================== ====================================== ============
variant                                     check that fails                       error states
=========================================== ====================================== ============
no fairness hold (the rule before the ECO)  injection waits for at most two        156,412
                                            packets
hold only while the pointer is at injection injection waits for at most two        43,928
                                            packets
hold also inside a packet                   network packet held inside the packet  130,124
injection grant on a registered free check  injected flit took the reserved entry  466,979
hold released one cycle late                a hold lasts at most three cycles with 6,024
                                            a pop
hold until the buffer drains                hold left the consumer without a flit  7,056
=========================================== ====================================== ============

Most variants trip other checks as well, and four of them also report stuck
states, which were not analysed further because the variants are wrong by
construction. Each of these counterexamples is a case of the ECO's bench runs
(see Bench runs of the ECO).

The five variants of the wrong-VC rule break ``link_credit.m``:

========================================== ====================================== ============
variant                                    check that fails                       error states
========================================== ====================================== ============
rule of revision 1.0 (no debt, no refusal) credits exceed free entries only by    52,422
                                           the debt
no refusal of heads in debt                flit overran its credits               7,084
moved credit returned on the head's VC     credit beyond buffer size              26,584
a credit leaves on a VC in debt            credits exceed free entries only by    44,876
                                           the debt
debt kept when ``rx_up`` falls             no credit is lost while a link is up   192
========================================== ====================================== ============

The rule of revision 1.0 trips the credit bound as soon as the wrong-VC flit
is stored, which stops the search on that path before the overrun. With the
bound and the other credit invariants taken out of a copy, the checker finds
the sender's counter at three for two entries (``credit beyond buffer size``),
the 65 credits for 64 entries of review row E-1. The overrun itself is shown
by the variant without refusal. The variants that move the credit to the
head's VC or let a credit leave in debt also leave the sender short of credits
on a VC, which the checker reports as stuck states (479 and 115). The variant
that keeps the debt over a link failure also breaks the debt bound (240 error
states).

The same five variants break ``link_debt.m``, as do a debt kept as one bit and
a reach check that adds the invariant that no VC owes three entries. The seven
runs took 5 minutes 20 seconds one at a time on four threads.

========================================== ====================================== ============
variant                                    check that fails                       error states
========================================== ====================================== ============
rule of revision 1.0 (no debt, no refusal) credits exceed free entries only by    55,040
                                           the debt
no refusal of heads in debt                flit overran its credits               2,020
moved credit returned on the head's VC     credit beyond buffer size              26,962
a credit leaves on a VC in debt            credits exceed free entries only by    79,444
                                           the debt
debt kept when ``rx_up`` falls             no credit is lost while a link is up   3,024
debt kept as one bit                       credits exceed free entries only by    9,672
                                           the debt
reach check                                no VC owes three entries               48
========================================== ====================================== ============

The reach check fails in the 48 states of the cover of a debt of three, which
shows the largest debt that the model reaches. As in ``link_credit.m``, the
variants that move the credit or let it leave in debt report stuck states (742
and 415), and the variant that keeps the debt also breaks the debt bound (4,860
error states).

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

CI runs the sign-off command on the lock, design and bench checks, the flow
through global placement, and the early check of the placed design, and then
proves the netlist of that flow equal to the RTL by equivalence checking, with
``scan_en`` held low. ``make signoff`` rebuilds both revisions from a clean
checkout to GDS and runs the full sign-off. The block is signed off when both
levels pass there and the project scripts pass.

The injection reserve ECO
-------------------------

The ECO lets an injected flit enter turn buffer X, Y, Z or W only while two or
more of its entries are free, which keeps the last entry for network traffic.
Bit 0 of ``INJ_RESERVE`` enables the rule and resets to 1. The rule waits for
congestion runs at system level, so the base ships without it and both
revisions are delivered. The ECO changes the arbitration of the turn buffers,
and its plan was reviewed like the architecture (rows ECO-1 to ECO-7 of the review
table).

Arbitration with the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reserve alone can lock injection out. Under saturated traffic the consumer
of a turn buffer stalls on link credits, and a network source, for example the
X slice at turn buffer Y, can take each entry as soon as it is freed. The free
count then stays at 1, the reserve masks the injected head at every packet
boundary, and round-robin grants the network source again (R-4).

The ECO therefore keeps the arbitration of the base and gates only the
injection grant:

* At a packet boundary the round robin of the base runs, and the injected head
  takes part in it while one entry is free.
* When the injected head wins and fewer than two entries are free, nothing is
  granted in that cycle. The order does not move, so every network source
  behind the injected head stays behind it, and the injected head is granted
  in the first cycle with two free entries. We call these cycles a hold.
* Network sources ahead of the injected head in the order are granted as in
  the base.
* Inside a packet only its owner is eligible. A network owner needs one free
  entry and an injected owner two. An injected packet therefore goes on at the
  rate at which entries come back, and the entry that it leaves free stays
  unused until its tail.

The hold is defined by the order and not by the position of the round-robin
pointer. At turn buffer W with only the X slice sending, the pointer moves to Y
after every X head and never reaches injection, so a hold that waited for the
pointer would never begin (ECO-1). Inside a network packet the injected head is
always ahead of the owner, because the owner's head grant moved the order past
it. A hold applied there would refuse the owner the entry that the reserve
keeps for it (ECO-2).

With the rule, an injected head waits for at most one packet of each network
source of its buffer, so one packet at Y, two at Z and three at W. A hold lasts
at most three cycles in which the consumer pops, because three pops bring the
free count from 0 to 2 through the one-cycle lag of the pop. At depth 4 a hold
starts with two or more flits in the buffer, and the consumer finds a flit in
every cycle of the hold and in the cycle of the grant that ends it. The usual
hold, with the count at 1 and a pop in flight, lasts one cycle. The turn model
checks these bounds at three sources (see Model checks).

Register and write timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The base reserves the register address and answers a read with 0, so the
address decode and the response logic are the same in both revisions. The ECO
adds one ``core_clk`` flop for the bit. A write takes effect one edge after
the core side takes the access, as for every other register. The base keeps no
write strobe register for ``0x01C``, because it ignores writes there, and one
new flop cannot hold both the bit and its strobe (ECO-5). The ECO therefore
widens the decode of the ``CONTROL`` write strobe register to both addresses.
At the edge where the write takes effect the request address is still held,
and its bit 2 tells ``INJ_RESERVE`` (``0x01C``) from ``CONTROL`` (``0x020``).
The read data path gains bit 0 at ``0x01C``.

The bit acts in each cycle on the injection grants of turn buffers X to W, and
writes under traffic are allowed. Arbitration uses the new value from the
cycle after the edge at which the write takes effect. Clearing the bit ends a
hold at once. Setting it inside an injected packet makes the rest of that
packet wait for two free entries. No packet is lost, duplicated or interleaved
either way, which the turn model checks with the bit changing between any two
cycles.

Placement, clock leaf and scan chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new flop is placed beside the turn column and not with the routing
registers in the configuration block. From the south side the bit would travel
more than 110 um to the turn column at (98 um, 130.5 um), about 120 ps at the
100 ps per 90 um of the loop budget. It would reach the injection grants some
200 ps after the clock, later than the network requests at 180 ps (ECO-3).
Beside the turn column it is early like the free counts. Its write from the
configuration block and its read back are register-to-register paths of a whole
cycle outside the loop.

The flop is clocked from an ungated ``core_clk`` leaf of the turn column, one
that clocks the free counts, locks and round-robin orders of the turn buffers.
A flop on a gated leaf, such as that of the turn-buffer entries, would miss a
write at an edge where that gate is closed (ECO-4). It joins the chain among 0 to
14 whose strip holds the turn column, between two flops of that chain on the
same leaf. The configuration block also holds chain 15, whose ``cfg_clk``
flops would put two domains on one chain. The flop takes its reset from the
reset register of the turn buffers, which is loaded from the same synchronizer
as that of the configuration block, so the bit leaves reset at the same edge as
the other core registers.

Timing of the loop
~~~~~~~~~~~~~~~~~~

The reserve term, two or more entries free or the bit cleared, is formed from
registers only. It enters a copy of the injected head's eligibility that feeds
only the injection grant. The priority terms that refuse network sources behind
the injected head keep the eligibility of the base, with one free entry. The
late network requests then pass no new gate, and the injection request gains
one input on its eligibility gate instead of a gate in series.

The ECO needs at least 50 ps of setup slack at SS on the injection request
paths of turn buffers X to W in the base. In the SS Liberty an ``AND2x2`` with
a 40 ps input slew takes 45 to 47 ps into 2.9 fF and 53 to 55 ps into 5.8 fF.
A gate in series, 47 to 58 ps with 5% OCV, would take the whole margin before
any wire to the free space beside the turn column (ECO-6). Going from ``AND2x2``
to ``AND3x1`` costs about 15 ps on the rising edge at 2.9 fF, which leaves
about 35 ps for the wiring of the ECO. The slack of these paths on the routed
base has not been measured yet. The timing run of the ECO gives it before and
after the change.

Frozen base and limits
~~~~~~~~~~~~~~~~~~~~~~

The ECO lands inside the credit loop, on a routed base that is frozen. The
clock tree and the SRAMs stay in place, and at most 300 cells are added or
moved. By the plan above the ECO adds about 30 cells (estimate): the flop, one
reserve term and one eligibility gate in each of the four turn buffers, the
widened strobe decode, two address qualifiers, the read bit and repeaters on
the two paths to the configuration block. The base keeps free space beside the
turn column for them.

The frozen base keeps its RTL and scripts, so that the build still recreates its
database. The ECO is a script on the routed base, and its RTL and test changes
are a patch in ``eco/`` that the build applies to a copy.

With ``TURN_DEPTH`` of at least 4, injection keeps one flit a cycle with the
reserve on (see Turn buffer depth). The ECO revision has a separate sign-off
configuration with the same limits, a table of what stays frozen and targets of
its own, and the workload runs in it with the reserve on.

Bench runs of the ECO
~~~~~~~~~~~~~~~~~~~~~

In revision 2 the reference model arbitrates turn buffers X to W by the rules
above, and the bench gives it ``INJ_RESERVE`` from the cycle after the edge at
which a write takes effect. Every port listed under Verification is then
compared with the model in every cycle of every run, with the reserve on from
reset. The bench takes twelve runs at most, so each case of the ECO is a part
of an existing run, and ``reserve_fairness`` takes the place of ``turns``,
whose case it runs first. Each case also reads from the model how many cycles it
spent in the state that it is for, and fails when there were none:

* an injected head that won the round robin with one free entry, with a network
  source held behind it (``held_sources``);
* an injected head, or an injected flit inside its packet, kept back for a
  second free entry (``held_heads``, ``held_flits``);
* a network owner granted the last entry while an injected head waited
  (``passed_owner``).

Each counterexample that the turn model gave on a broken variant of the rule
(see Model checks) is one of these cases.

===================== ===================== ========================================= ==========================
case                  run                   what it checks                            counterexample
===================== ===================== ========================================= ==========================
fairness at Y         ``reserve_fairness``  turn buffer Y held at one free entry by   no fairness hold, hold
                                            X-slice traffic under consumer stalls.    until the buffer drains
                                            Each injected packet is granted after at
                                            most one X packet that came later, with
                                            no gap at the output.
order at W            ``reserve_fairness``  turn buffer W with only the X slice       hold only while the
                                            sending and Y and Z idle, one free entry. pointer is at injection
                                            The injected head waits for one X packet
                                            at most.
two sources at Z      ``reserve_fairness``  turn buffer Z fed by the X and Y slices,  none
                                            then by the Y slice alone, one free
                                            entry. The injected head waits for at
                                            most one packet of each slice.
hold inside a packet  ``reserve_fairness``  an injected head arrives inside an X      hold inside a packet
                                            packet at turn buffer Y with one free
                                            entry. The X packet takes the last entry
                                            in every cycle up to its tail, and the
                                            injected packet follows that tail.
entry rule            ``backpressure``      17-flit and 3-flit injected packets into  registered free check,
                                            each of X to W, with the output down at   late release of the hold
                                            first and credit holds later. No injected
                                            flit is written with fewer than two free
                                            entries, and a held head is granted in
                                            the first cycle with two.
register              ``axi``               reset value, strobes, address bits 1:0,   none (ECO-5)
                                            ``CONTROL`` and ``INJ_RESERVE`` written
                                            in turn, a write and a read together.
write at a reset      ``ready_reset``,      a write taken at ``m + 3`` after a core   none (ECO-4, ECO-5)
                      ``core_reset``        reset is applied, one at ``m + 2`` gets
                                            ``SLVERR``, a lone configuration reset
                                            keeps the bit, and a core reset returns
                                            it to 1.
write under traffic   ``reserve_fairness``  cleared while an injected packet at X     none (ECO-4, ECO-5)
                                            waits for its second free entry (one more
                                            flit is taken) and set again, then
                                            toggled ten times under random traffic
                                            with credit holds.
sustained workload    ``workload``          the workload with the reserve on, every   none (DR-8)
                                            turn buffer at 1,000 flits a kcycle
===================== ===================== ========================================= ==========================

Each of these checks was seen to fail on a broken copy of revision 2.
``make eco-bench-broken`` applies each patch ``tests/cases/eco_bench-*.patch``
to a copy, runs the run named in it with only the case that the patch is for,
and passes only when that run fails with the line named in the patch.

========================== ======================= ======================================
broken copy                case kept               first failure
========================== ======================= ======================================
hold also inside a network hold inside a packet    ``rx_xm_credit`` differs from the
packet                                             model, once in each round
hold stops only the first  two sources at Z        ``tx_zp`` differs from the model once
network source                                     the Y slice sends alone
no fairness hold           fairness at Y           ``tx_yp`` differs from the model
hold until the buffer      fairness at Y           ``tx_yp_valid`` is low where the
drains                                             model sends
hold only while injection  order at W              ``rx_xm_credit`` differs from the
is first in the round                              model
robin (ECO-1)
injection grant from a     entry rule              ``tx_xp`` differs from the model
registered check
reserve seen one cycle     write under traffic     ``inj_ready`` differs from the model
late by the turn buffers                           after the bit is cleared
write taking effect at     write under traffic     ``inj_ready`` differs from the model
``h + 3`` (ECO-5)                                  after the bit is cleared
reserve cleared by the     fairness at Y, hold     the counts of the states reached are
bench                      inside a packet         zero
========================== ======================= ======================================

The hold released one cycle late, a counterexample of the turn model, has no
broken copy of the RTL, so its case is not shown to catch it.

The order checks at the output (at most one packet of each network source
ahead, the injected packet right after the owner's tail) did not fire on the
copy with the hold inside a packet. The turn buffer still holds two flits
there, so the output does not idle, and only the credit timing of ``rx_xm``,
which the model predicts, shows the lost grant.
