Colemanite-RTR interface
========================

``rtr_core`` is the router of one node of a 4D torus. It has eight link ports
(``xp xm yp ym zp zm wp wm``), one host injection port (``inj_``), one host
ejection port (``ej_``), an AXI4-Lite configuration slave (``axi_``) and the
scan ports. This note gives what is seen at every port and register, so that
the block can be verified from it. Cycle numbers count rising edges of
``core_clk`` unless a port is on ``cfg_clk``.

Links are numbered in the order ``xp=0, xm=1, yp=2, ym=3, zp=4, zm=5, wp=6,
wm=7``. Dimensions are numbered ``X=0, Y=1, Z=2, W=3``. Link ``xp`` connects to
the plus-X neighbour, so ``rx_xp`` carries packets that travel in the minus
direction and ``rx_xm`` packets that travel in the plus direction.

Ports
-----

All port bits are sampled or driven by a register next to the pin, with three
exceptions. ``ej_ready`` drives the load enable of the ejection output
registers (see `Ejection port`_), and ``axi_bready`` and ``axi_rready`` clear
``axi_bvalid`` and ``axi_rvalid`` directly, because an AXI valid must fall in
the cycle after its handshake. Each also has its own port register.

======================== ===== ======= ==========================================
port                     dir   width   meaning
======================== ===== ======= ==========================================
``core_clk``             in    1       datapath clock, 1.0 GHz
``cfg_clk``              in    1       configuration clock, ``core_clk`` / 2, rising
                                       edges aligned with every other ``core_clk``
                                       rising edge
``core_rst_n``           in    1       core reset, active low, asynchronous assert
``cfg_rst_n``            in    1       configuration reset, active low, asynchronous
                                       assert; also the AXI master's reset
``rx_<link>_valid``      in    1       a flit is on ``rx_<link>_flit``
``rx_<link>_flit``       in    128     flit data
``rx_<link>_side``       in    3       ``{vc, head, tail}``
``rx_<link>_up``         in    1       receive link is up (from the link layer)
``rx_<link>_credit``     out   2       one bit a VC, a credit returned to the sender
``tx_<link>_valid``      out   1       a flit is on ``tx_<link>_flit``
``tx_<link>_flit``       out   128     flit data
``tx_<link>_side``       out   3       ``{vc, head, tail}``
``tx_<link>_credit``     in    2       one bit a VC, a credit returned by the receiver
``tx_<link>_up``         in    1       transmit link is up (from the link layer)
``inj_valid``            in    1       host offers a flit
``inj_flit``             in    128     flit data
``inj_type``             in    2       ``{head, tail}``
``inj_ready``            out   1       the router can take a flit
``ej_valid``             out   1       the router offers a flit to the host
``ej_flit``              out   128     flit data
``ej_type``              out   2       ``{head, tail}``
``ej_ready``             in    1       the host takes the flit
``axi_awvalid``          in    1       AXI4-Lite write address valid
``axi_awready``          out   1
``axi_awaddr``           in    12      byte address
``axi_wvalid``           in    1       AXI4-Lite write data valid
``axi_wready``           out   1
``axi_wdata``            in    32
``axi_wstrb``            in    4       byte strobes
``axi_bvalid``           out   1       write response valid
``axi_bready``           in    1
``axi_bresp``            out   2
``axi_arvalid``          in    1       read address valid
``axi_arready``          out   1
``axi_araddr``           in    12
``axi_rvalid``           out   1       read data valid
``axi_rready``           in    1
``axi_rdata``            out   32
``axi_rresp``            out   2
``scan_en``              in    1       scan shift enable, low in functional mode
``scan_in``              in    16      chain inputs; chains 0 to 14 are on
                                       ``core_clk``, chain 15 on ``cfg_clk``
``scan_out``             out   16      chain outputs, low in the RTL
======================== ===== ======= ==========================================

The AXI ports are timed on ``cfg_clk``. All other data ports are timed on
``core_clk``.

Packets and flits
-----------------

A packet has 1 to 17 flits of 128 bits. The first flit is the head and carries
the header. The last flit is the tail. A single-flit packet is both head and
tail.

============== ====================================================
head bits      field
============== ====================================================
``[7:0]``      destination X coordinate
``[15:8]``     destination Y coordinate
``[23:16]``    destination Z coordinate
``[31:24]``    destination W coordinate
``[36:32]``    length in flits, 1 to 17
``[127:37]``   payload, not read by the router
============== ====================================================

The router frames packets by the length field. A length of 0 or above 17 is a
protocol error, and the packet is then taken as a single flit. Flit data,
header included, leaves the router exactly as it entered. The sideband and
type bits at the outputs are generated from the framing, so they are always
consistent with the length field.

Routing
-------

Routing is dimension order X, Y, Z, W. For each dimension the router computes
the distance ``delta = (dest - coord) mod size``, from the ``COORD`` and
``RING_SIZE`` registers. A dimension with ``delta = 0`` is done. Otherwise the
packet moves in the plus direction when ``2 * delta <= size`` and in the minus
direction otherwise, so a tie goes plus. A destination coordinate and the dateline
position must be below the ring size. Other values route somewhere without loss, but not to a defined
port.

* A packet that arrives on a link of dimension ``d`` continues on the link of
  the same direction while ``delta`` in ``d`` is not zero. It never turns back
  on its ring.
* When ``d`` is done, it turns into the first later dimension that is not done,
  or is ejected to the host if all are done.
* An injected packet enters the first dimension that is not done. A packet
  addressed to its own node passes through the X slice and is ejected.
* The route is computed from the registers as they stand when the head leaves
  its receive buffer.

A packet enters each dimension on VC0. It is sent on VC1 when it crosses the
dimension's dateline link, that is when it leaves node ``p`` going plus or
node ``p + 1 mod size`` going minus, where ``p`` is the ``DATELINE`` position.
It stays on VC1 for the rest of that dimension: a packet received on VC1 is
sent on VC1 when it continues in the same dimension.

Link ports
----------

A link carries one flit a cycle, with ``rx_<link>_side = {vc, head, tail}``.
Flits of different packets never interleave on a link. Gaps (valid low) may
appear inside a packet.

Flow control is by credits, one counter for each VC at the sender, counting
free entries of that VC in the receiver's buffer (64 entries a VC).

* **Receive side.** The router returns a credit by holding
  ``rx_<link>_credit[vc]`` high for one cycle. At most one credit a VC leaves in
  a cycle. After a core reset, and whenever ``rx_<link>_up`` rises, the router
  advertises every free entry of each VC (64 for an empty buffer), one a VC a
  cycle, starting within 4 cycles of the latest of ``rx_<link>_up`` rising, the
  last filler of a cut-off packet being written and ``ENABLE`` being set (see
  `Router enable`_). After that one credit is returned for each flit that
  leaves the buffer, and for each headless flit that is dropped, after at most
  4 cycles. While ``rx_<link>_up`` is low or the core is in reset,
  ``rx_<link>_valid`` is ignored and no credit is returned. While ``ENABLE`` is
  0 flits are still taken, but no credit is returned. Entries that are freed
  meanwhile are advertised once the link is up and ``ENABLE`` is 1.
* **Transmit side.** The router's counters are zero after a core reset and
  while ``tx_<link>_up`` is low, and ``tx_<link>_credit`` is ignored then.
  Each credit pulse adds one. A head is sent on a VC only when that VC's
  counter covers the whole packet (cut-through), and each flit then takes one
  credit. A flit is never sent without a credit.
* **Link layer.** The link layers lower ``up`` at both ends while either
  router is in reset or the link has failed, and raise it only when both ends
  are out of reset. The credit recovery after a lone core reset rests on this.
  They raise the sender's ``tx_<link>_up`` at the same edge as the receiver's
  ``rx_<link>_up`` or earlier. The receiver advertises its space once, while
  its ``rx_<link>_up`` is high, and the sender ignores credits while its
  ``tx_<link>_up`` is low, so credits that arrive before the sender's
  ``tx_<link>_up`` rises are lost for good.
* **Link down.** When ``rx_<link>_up`` falls inside a packet, the router
  completes the packet with filler flits (all data bits zero) up to its length,
  and counts one error. When ``tx_<link>_up`` falls inside a packet, the
  output is released at once and the input VC that fed the packet drops its
  remaining flits, fillers included, as they arrive, returning a credit for
  each. The link's next packet waits for credits after ``tx_<link>_up`` rises.
  A packet lost whole on a failing link, whose head never reached the
  receiver, is counted nowhere. Fillers take buffer entries and are forwarded
  like other flits, on the head's VC and route.
* **Headless flits.** A receive link expects a head after a core reset,
  whenever ``rx_<link>_up`` rises, after a tail and after a packet completed
  with fillers. The link is framed as a whole, because packets do not
  interleave on it, so the VC bit of a flit does not change what is expected.
  A flit without the head bit where a head is expected is dropped. It takes no
  buffer entry, adds one to ``RX_ERRORS`` and one to ``RX_FLITS``, and its
  credit is returned on the VC of its sideband like that of a freed entry,
  within 4 cycles and subject to ``ENABLE``. This removes the rest of a packet
  that lost its head, which a sender other than this router may send on after
  ``rx_<link>_up`` rises, or after a core reset of this router. A flit with
  the head bit where a body flit is expected is kept as a body flit of the
  current packet and counts one error.

Protocol errors on a receive link each add one to that link's ``RX_ERRORS``
counter, at most one a cycle:

* a flit with the head bit where a body flit is expected, a tail bit that does
  not match the length count, or a body flit whose VC bit differs from its
  head's;
* a head with a length of 0 or above 17;
* a flit without the head bit where a head is expected. The flit is dropped
  (see Headless flits above);
* a flit that arrives on a VC with no free entry (the sender overran its
  credits). The flit is dropped, and traffic on that link is undefined until
  the next core reset;
* a packet completed with fillers after the link went down.

A flit with several of these faults counts one error. Apart from an overrun
and a headless flit, the flit is kept and forwarded as framed.

A body flit whose VC bit differs from its head's is stored and forwarded on
the head's VC, and its credit is returned on the head's VC when it leaves the
buffer. The sender took that credit from the VC of the flit's sideband, so
afterwards its counter for the head's VC holds one credit more than that VC
has free entries, and its counter for the other VC one less. The sum over both
VCs stays exact. Each further such flit moves one more credit the same way.
The counts are exact again after the next rise of ``rx_<link>_up``, which
advertises every free entry afresh, or after a core reset.

Software or the link layer must therefore take the link down and up, while no
packet is on it, whenever ``RX_ERRORS`` of that link has grown, because the
counter does not tell this error from the others. A sender that spends the
extra credit while the head's VC is full overruns the buffer, and the link is
then undefined until a core reset (see the list above). The shift is a design
fault of this revision (see the design review).

Injection port
--------------

The host offers one flit a cycle on ``inj_valid``, ``inj_flit`` and ``inj_type
= {head, tail}``. A transfer takes place at every rising edge at which both
``inj_valid`` and ``inj_ready`` are high. The host buffer holds one queue of 128
flits. ``inj_ready`` is registered and may fall while room remains, but a host
that offers a flit every cycle is served at one flit a cycle while the network
drains. Once a head is accepted the host must offer the rest of the packet
without gaps. A host that leaves gaps only delays traffic behind it.
``inj_ready`` is low while ``ENABLE`` is 0 (see `Router enable`_).

``inj_type`` is checked against the framing, and each mismatch adds one to
``INJ_ERRORS``. The port expects a head after a core reset and after a tail. A
flit without the head bit where a head is expected is dropped. It takes no
queue entry, adds one to ``INJ_ERRORS`` and counts in ``INJ_FLITS`` like any
transfer. This removes the rest of a packet that a host goes on with after a
core reset that it was not told of. A flit with the head bit where a body flit
is expected is kept as a body flit and counts one error.

Heads with a bad length
-----------------------

A head whose length field is 0 or above 17 is taken as a packet of one flit,
on a link and on the injection port alike. It is routed like any head and
leaves with both the head and the tail bit set, its data unchanged. The flits
that the sender meant to follow it arrive where a head is due, so each one
without the head bit is dropped as a headless flit. The next flit with the head
bit starts a new packet.

======================== ========================================= =========================================
outcome                  receive link                              injection port
======================== ========================================= =========================================
error count of the head  one in ``RX_ERRORS``                      one in ``INJ_ERRORS`` when ``inj_type`` is
                                                                   not ``{1, 1}``, none when it marks the
                                                                   head as a single flit
each following flit      dropped, one in ``RX_ERRORS`` and one in  dropped, one in ``INJ_ERRORS`` and one in
without the head bit     ``RX_FLITS``, its credit returned on the  ``INJ_FLITS``
                         VC of its sideband
credit of the head       returned on its VC when it leaves the     none (the port has no credits)
                         buffer
======================== ========================================= =========================================

The injection port checks only ``inj_type`` against the framing, so a bad
length that the host marks as a single flit is not counted at this router. The
next router counts it in ``RX_ERRORS`` of its receive link, and a packet for
this node reaches the ejection port uncounted. Every credit of a link comes
back, so a bad length leaves no VC short.

Ejection port
-------------

The router offers a flit on ``ej_valid``, ``ej_flit`` and ``ej_type = {head,
tail}``, and the host takes it at a rising edge with ``ej_ready`` high.
``ej_valid`` and the data hold until taken. ``ej_ready`` acts in the same cycle,
so a host that holds it high receives one flit a cycle. ``ej_ready`` may
arrive 550 ps into the cycle. The ejection buffer holds 128 flits and takes
the packets of the E turn buffer in order.

Latency
-------

Latency is counted from the cycle in which a head is valid at an input port to
the cycle in which it is valid at an output port, with no other traffic,
credits available and ``ej_ready`` high. The router gives these latencies
exactly, and the budget is the limit it is held to.

=========================================== ============== ==============
path                                        latency        budget
=========================================== ============== ==============
link in, same dimension, link out           3              6
link in, one turn, link out                 5              8
link in, host out                           5              8
host in, first dimension, link out          4              8
host in, host out (own node)                6              8
=========================================== ============== ==============

A packet turns at most once between two links of the router. Its route leads
into the first later dimension that it needs, and the slice of that dimension
sends it out on a link. An injected packet enters the turn buffer of its first
dimension directly, and a packet from a link with no later dimension to travel
goes straight into turn buffer E. The own-node path is the only one through two
turn buffers, X and then E. Its turn from the X slice into E costs two cycles
over the path from the host through turn buffer X to an X link, which is the
cost of a further turn in the specification.

Each further flit of a packet follows one cycle after the one ahead of it when
the flits enter back to back.

Throughput
----------

Every link output, the ejection port and each turn buffer moves one flit a cycle
under saturated traffic, with credits and ``ej_ready`` available. A link input
and the injection port take one flit a cycle while their buffer has room.

Arbitration and ordering
------------------------

Packets never interleave on a link, in a turn buffer or at the ejection port.
Flits of one packet leave in order and unchanged. Where requests meet, the
outcome is:

=================================== ===============================================
resource                            outcome
=================================== ===============================================
link output (two ring inputs and    one packet at a time, held from head to tail.
the slice's turn buffer)            A new head is chosen round-robin among the
                                    inputs whose head has the credits. The order
                                    between packets of different inputs is free.
two VCs of one receive buffer       each VC keeps its own order. A blocked VC never
                                    holds the other one. Between the VCs the order
                                    is free.
turn buffer (up to four sources)    one source at a time, held from head to tail,
                                    round-robin at packet boundaries in the order
                                    injection, X, Y, Z, W slice. The order between
                                    sources is free. In the second revision the
                                    injection reserve applies (see `Injection
                                    reserve`_).
ejection port                       packets in the order they enter turn buffer E
=================================== ===============================================

Packets from one input VC to one output keep their order.

Clocks and resets
-----------------

``cfg_clk`` is ``core_clk`` divided by two outside the block, and the two are
timed together. Each reset is asserted asynchronously and synchronized in its
own domain by a two-stage synchronizer followed by one reset register. Let
edge ``k`` be the first rising edge of the domain's clock at which the reset
pin is sampled low, and ``m`` the first at which it is sampled high again.

======================================== =========================================
event                                    edge
======================================== =========================================
last transfer accepted on the ready      ``k + 2``
ports of that domain
logic of the domain cleared              every edge from ``k + 3`` while the pin
                                         stays low, and up to ``m + 2``
first edge at which the logic runs       ``m + 3``
ready outputs high again                 after edge ``m + 3``, so the first transfer
                                         can be at ``m + 4``
======================================== =========================================

``ENABLE`` is cleared with the core logic, so after a core reset ``inj_ready``
rises, and the receive buffers start to advertise their space, only once
software has set ``ENABLE`` again. For them the table gives the earliest edges.

A reset pin must be sampled low at two or more consecutive rising edges of its
clock. With a single low sample ``m = k + 1``, and a transfer offered right after
the pin rises could be taken at ``k + 2`` and then discarded.

A core reset discards every packet inside the router, clears the credit
counters, the counters of ``RX_FLITS`` to ``INJ_ERRORS``, the routing
registers (``COORD``, ``RING_SIZE``, ``DATELINE`` and, in the second revision,
``INJ_RESERVE``, which returns to 1) and ``CONTROL``. While the core is in reset no credit is returned,
``tx_<link>_valid`` and ``ej_valid`` are low, and ``inj_ready`` is low. Once
software has written the routing registers again and set ``ENABLE``, the
receive buffers advertise their space and the links recover without a reset of
the neighbours.

A configuration reset alone clears only the AXI interface and its response
state. Routing, ``CONTROL`` and the counters keep their values, and traffic
goes on. A core reset alone leaves the AXI interface working.

Configuration registers
-----------------------

The AXI4-Lite slave takes one transaction at a time. A write needs its address
and its data, which may come in either order, and gets one response. When a
write and a read are both ready in the same ``cfg_clk`` cycle, the write is
done first. Address bits ``[1:0]`` are ignored. ``axi_wstrb`` selects the bytes
written. The ready outputs are registered and toggle (see `AXI timing`_).

======== ================ ====== =========== =====================================
offset   name             access reset       contents
======== ================ ====== =========== =====================================
0x000    ID               RO     0x52540001  block identifier and version
0x004    STATUS           RO                 bit 0: core in reset, bits [15:8]:
                                             ``rx_<link>_up``, bits [23:16]:
                                             ``tx_<link>_up``, by link number
0x010    COORD            RW     0           this node's coordinate, X in
                                             [7:0], Y [15:8], Z [23:16], W [31:24]
0x014    RING_SIZE        RW     0x01010101  ring size of each dimension, 1 to
                                             255, same layout
0x018    DATELINE         RW     0           dateline position ``p`` of each
                                             dimension, same layout
0x01C    INJ_RESERVE      RW     1           bit 0: ``RESERVE``, the injection
                                             reserve is on. Other bits read 0 and
                                             ignore writes. In the first revision
                                             the register is read-only and reads 0
0x020    CONTROL          RW     0           bit 0: ``ENABLE``, the router takes
                                             packets. Other bits read 0 and
                                             ignore writes
0x100    RX_FLITS[0..7]   RW     0           flits received on each link, at
                                             0x100 + 4 * link
0x120    INJ_FLITS        RW     0           flits accepted on the injection port
0x140    TX_FLITS[0..7]   RW     0           flits sent on each link, at 0x140 +
                                             4 * link
0x160    EJ_FLITS         RW     0           flits taken on the ejection port
0x180    RX_ERRORS[0..7]  RW     0           protocol errors on each receive
                                             link, at 0x180 + 4 * link
0x1A0    INJ_ERRORS       RW     0           type mismatches on the injection port
======== ================ ====== =========== =====================================

Responses:

* ``OKAY`` for every access to a mapped register. A write to a read-only
  register is ignored.
* ``DECERR`` (``2'b11``) for an unmapped address. A read returns 0 and a write
  is ignored.
* ``SLVERR`` (``2'b10``) for an access to a register at 0x010 and above while
  the core is in reset. A read returns 0 and a write is ignored. ``ID`` and
  ``STATUS`` answer ``OKAY`` at all times.

``STATUS`` is sampled at the edge at which the read is answered. Bit 0 is 1
when the core logic is cleared at that edge. The ``rx_<link>_up`` bits are the
pins as sampled one ``core_clk`` edge earlier, and the ``tx_<link>_up`` bits
the pins as sampled two edges earlier.

The counters are 32 bits and wrap. ``RX_FLITS`` counts every flit taken while
the link is up and ``INJ_FLITS`` every transfer on the injection port, dropped
flits included. ``TX_FLITS`` counts every flit sent. A write loads the
counter. An event in the core cycle in which the write is applied is added to
the written value, so no event is lost.

Each event is counted at a fixed ``core_clk`` edge after the port edge ``e``
that brings it. A counter holds the event after that edge, so a read that
samples at the next edge or later sees it.

============================= ================================================= ==========
counter                       event at port edge ``e``                          counted at
============================= ================================================= ==========
``RX_FLITS``, ``RX_ERRORS``   a flit sampled on ``rx_<link>``                   ``e + 2``
``RX_ERRORS``                 ``rx_<link>_up`` first sampled low while a packet ``e + 2``
                              is incomplete (the packet completed with fillers)
``INJ_FLITS``, ``INJ_ERRORS`` an injection transfer                             ``e + 2``
``TX_FLITS``                  a flit taken by the neighbour, that is            ``e + 1``
                              ``tx_<link>_valid`` high before edge ``e``
``EJ_FLITS``                  an ejection transfer                              ``e + 1``
============================= ================================================= ==========

Software must write ``COORD``, ``RING_SIZE`` and ``DATELINE`` only while no
packet is inside the router, that is after a core reset before ``ENABLE`` is
set, or with every source stopped and the router drained. Writing a register
with the value it already holds changes nothing and is allowed at any time.
``ENABLE`` may be cleared and set under traffic (see `Router enable`_).

A write of a new value under traffic does not corrupt the router. It still
guarantees:

* The route of a packet is decided once, at the edge at which its head is
  loaded into the output register of its receive or host buffer, from the
  values that ``COORD`` and ``RING_SIZE`` hold in the cycle before that edge.
  With ``w`` the edge at which a write takes effect (``h + 4``, with ``h`` as
  defined below), a head loaded at ``w`` or earlier keeps the old value and a
  head loaded at ``w + 1`` or later takes the new one. A head that waits in the output register keeps its
  route across any number of writes. The output port, the turn buffers on the
  way and the ejection all follow from that route, and every flit of the
  packet follows its head.
* The VC of a packet on a transmit link is chosen when its head is sent, from
  the values that ``COORD``, ``RING_SIZE`` and ``DATELINE`` held two cycles
  earlier, because the dateline comparisons are registered. A head sent at
  ``w + 1`` or earlier takes the old values and a head sent at ``w + 2`` or
  later the new ones. Its body flits keep that VC.
* A write with some byte strobes low changes only the bytes that it writes,
  and the two rules above apply to the merged value.
* No flit is lost, duplicated or reordered, packets do not interleave, every
  credit is returned and the counters stay exact.

It does not guarantee that a packet whose head is loaded while the writes are
applied reaches the port that the old or the new configuration would choose,
because the three registers change at different edges and a head loaded
between two writes is routed by the mixture that stands then. A head that
waits at its buffer output across a ``DATELINE`` write can be sent on the VC of
the new dateline, so the dateline order of a ring no longer holds and the ring
may deadlock. A core reset clears that state.

A write is applied in the core domain, and a read samples it, within 6
``core_clk`` cycles of the AXI handshake. Of a write and a read to one address,
the one handled first is seen first, and the write goes first when both are
ready together. A read taken while a write still lacks its address or its data
goes first.

AXI timing
~~~~~~~~~~

Let ``h`` be the ``core_clk`` edge of a transaction's last handshake. Every
edge of the AXI side named here is also a ``cfg_clk`` edge.

* The transaction is handed to the core side at ``h + 2``, and the core side
  takes the access at ``h + 3``. A read samples at that edge, so it returns the
  value that the register holds before it. A write takes effect at ``h + 4``.
* The response is raised at ``h + 4``. ``axi_bvalid`` or ``axi_rvalid`` is then
  high from the cycle after that edge up to the edge of its handshake.
* A read whose address is held while a write is complete or executing waits
  for the write and is handed over at the edge at which the write's response
  is raised. A read that was ready in the same cycle as a write is therefore
  taken by the core side at ``h + 5`` and answered at ``h + 6``.
* An event counted at the edge where a write takes effect is added to the
  written value. An event counted one or two edges earlier is overwritten.

The ready outputs are high for single ``cfg_clk`` cycles. A ready is set at a
``cfg_clk`` edge only when it was low, its channel holds no beat, and the slave
is idle. The slave is idle at an edge when no transaction was handed over and
left unanswered before it, none is handed over at it, and no response is
waiting. An idle slave therefore raises every ready whose channel is empty in
every other cycle, all in step, and a beat is taken within two ``cfg_clk``
cycles. A taken beat is held until its transaction is handed over. No beat is
taken while a transaction executes or a response waits, and the readies are
set again at the first ``cfg_clk`` edge after the handshake of the last
waiting response.

``axi_bresp`` and ``axi_rresp`` hold the last response until the next one and
return to ``OKAY`` in a configuration reset. ``axi_rdata`` holds the data of
the last read that the core side answered. No reset clears it, so it is
undefined until the first read, and a read answered at the first edge at which
the configuration logic is cleared still loads it, though its response is
lost.

Router enable
-------------

After a core reset the routing registers hold their reset values, and a packet
routed by them could be forwarded instead of ejected or sent on the wrong VC.
The router therefore takes no packet until software has set ``ENABLE``
(``CONTROL`` bit 0), which a core reset clears. While ``ENABLE`` is 0:

* no receive buffer returns a credit on any link. The credits that would have
  left, the advertisement after a core reset or a rising ``rx_<link>_up``
  included, are owed, and they leave once ``ENABLE`` is 1, one a VC a cycle as
  usual;
* ``inj_ready`` is low.

Flits already inside the router are forwarded as usual, and a link still takes
the flits for which its sender holds credits. Software writes ``COORD``,
``RING_SIZE`` and ``DATELINE``, then sets ``ENABLE``. Clearing ``ENABLE`` under
traffic stops new credits and injection, and setting it again returns what is
owed.

Let ``w = h + 4`` be the ``core_clk`` edge at which a write to ``CONTROL``
takes effect. The credit outputs and ``inj_ready`` act on the new value from
edge ``w + 2``:

* After a write that sets ``ENABLE``, owed credits leave from edge ``w + 2``,
  within 4 cycles of the write, and ``inj_ready`` can be high from ``w + 2``,
  so the first injection transfer can be at ``w + 3``.
* After a write that clears it, ``rx_<link>_credit`` and ``inj_ready`` are
  low from edge ``w + 2``. The last injection transfer can be at ``w + 2``.

An injected packet cut by clearing ``ENABLE`` keeps its turn buffer until its
remaining flits arrive after ``ENABLE`` is set again, and network packets into
that turn buffer wait meanwhile.

Injection reserve
-----------------

In the second revision ``INJ_RESERVE.RESERVE`` limits injection into turn
buffers X, Y, Z and W. While it is 1:

* an injected flit is written into a turn buffer only while two or more of its
  entries are free, for the head and for every later flit of the packet;
* at a packet boundary the round robin runs as without the reserve, with the
  injected head taking part while one entry is free. When the injected head
  wins with fewer than two entries free, no flit is granted in that cycle and
  the round-robin order stays as it is. Network sources behind the injected
  head in the order are not granted until it is, and sources ahead of it are
  granted as usual;
* inside a network packet the reserve has no effect, and the packet's flits
  need one free entry as without it.

An injected head therefore waits for at most one packet of each network source
of its turn buffer. The free count that the reserve reads is the one of the
base. It falls in the cycle after a grant and rises in the second cycle after a
flit leaves the turn buffer.

Let ``w = h + 4`` be the ``core_clk`` edge at which a write to ``INJ_RESERVE``
takes effect. The turn buffers arbitrate by the new value from the cycle after
edge ``w``, so every flit written at edge ``w + 1`` or later was granted under
it. Writes under traffic are allowed. Clearing the bit lets a held
injected head in at once, and setting it inside an injected packet makes the
rest of that packet wait for two free entries. No flit is lost, duplicated or
reordered either way.

Resets and the configuration interface
--------------------------------------

With ``k`` and ``m`` as in the reset table:

* **Core reset alone.** An access at 0x010 or above that is taken at an edge
  where the core logic is cleared (``k + 3`` to ``m + 2``) gets ``SLVERR``. A
  write taken at ``k + 2`` gets ``OKAY`` and is then cleared at ``k + 3``. A
  write taken at ``m + 3`` is applied. An event at ``m + 3`` counts and one at
  ``m + 2`` does not. The AXI side never waits on the core, so every accepted
  transaction gets exactly one response. ``STATUS`` bit 0 is sampled when the
  read is answered.
* **Configuration reset alone.** A write whose last handshake is at ``k`` or
  earlier is applied, though its response may be lost. A write completed at
  ``k + 1`` or ``k + 2``, or with only its address or its data taken, is
  discarded. No response from before the reset appears after ``k + 3``, and no
  transaction is applied twice. Routing registers and counters keep their
  values and counting goes on.

Scan
----

``scan_en`` high shifts every chain by one bit a clock. Chains 0 to 14 hold
``core_clk`` registers and chain 15 the ``cfg_clk`` registers. In the RTL the
chains are not yet stitched and ``scan_out`` is low. Scan is inserted after
synthesis, and functional mode holds ``scan_en`` low.
