Units and their interfaces
==========================

The block is flat in layout but written as one module per unit. This note fixes
the module names, their ports and the contract at each boundary, so that the
units can be written and tested apart. All data ports are active high unless
the name ends in ``_n``. ``route_t``, the sizes and the register offsets are in
``rtr_pkg``.

Module list
-----------

==================== ===== =================================================
module               count contents
==================== ===== =================================================
``rtr_core``         1     top: ports, unit instances, scan ports
``rtr_rx_buffer``    8     link input register, framing, credit return, SRAM
                           schedule, per-VC output lanes, route computation
``rtr_host_buffer``  1     injection input register, 128-flit queue, route,
                           ``inj_ready``, injection source register
``rtr_ej_buffer``    1     128-flit ejection queue and the ejection port
``rtr_route``        9     combinational route of a head (``route_t``)
``rtr_slice``        4     allocator, 3x3 crossbar, transmit registers, link
                           credit counters, turn queue control
``rtr_turn_queue``   4     two-entry queue at the slice's inner band edge
``rtr_turn_buffer``  5     ``TURN_DEPTH`` flops, source arbiter, free count
``rtr_cfg_axi``      1     AXI4-Lite slave on ``cfg_clk``
``rtr_cfg_regs``     1     routing registers, ``CONTROL`` and counters on ``core_clk``
``rtr_reset_sync``   2     two-stage reset synchronizer
``rtr_clock_gate``   many  wrapper of ``ICGx1_ASAP7_75t_R``
``rtr_sram``         10    wrapper of ``fakeram7_64x256``
==================== ===== =================================================

Resets
------

Each domain has one ``rtr_reset_sync``. Its output ``reset_sync`` is the
second synchronizer stage, active high. Every unit registers it once more into
its own reset register and resets its logic from that copy, so that all units
enter and leave reset on the same edge. A unit with a ready output holds it low
while either ``reset_sync`` or its own reset register is high. Data registers
have no reset. No register has an asynchronous reset.

``enable`` (``CONTROL.ENABLE``) comes from ``rtr_cfg_regs`` to the eight
receive buffers and the host buffer. Each of them registers it once more into a
copy of its own and gates its credit outputs or ``inj_ready`` with that copy,
so that the long wire from the configuration block has a whole cycle and the
port paths see only a local register.

Lane contract
-------------

A lane carries one flit a cycle from a producer to a consumer:

========== ====== ===============================================
signal     width  meaning
========== ====== ===============================================
``valid``  1      the lane holds a flit
``flit``   128    data
``head``   1      first flit of a packet
``tail``   1      last flit of a packet
``length`` 5      packet length 1 to 17, valid with ``head``
``route``  8      ``route_t``, valid with ``head``
``pop``    1      from the consumer: the flit is taken at this edge
========== ====== ===============================================

``pop`` is asserted only with ``valid``. After a pop the lane shows its next
flit in the following cycle whenever the producer holds one, so a lane that is
popped every cycle moves one flit a cycle. ``pop`` arrives late in the cycle
(after arbitration), so a producer uses it only as a load enable.

Receive buffer
--------------

``rtr_rx_buffer #(DIM, MINUS)`` serves one link. ``DIM`` is the dimension and
``MINUS`` is 1 for the ``p`` link of the dimension, whose packets travel minus.

* Link side: ``rx_valid``, ``rx_flit``, ``rx_side``, ``rx_up`` in, ``rx_credit``
  out, all registered at the pin.
* Two output lanes, one a VC (``lane_valid[1:0]``, ``lane_flit0``,
  ``lane_flit1``, ``lane_head[1:0]``, ``lane_tail[1:0]``, ``lane_length0/1``,
  ``lane_route0/1``, ``lane_pop[1:0]``). The slice pops at most one lane a
  cycle.
* Configuration: ``coord[31:0]``, ``ring_size[31:0]``, ``enable``.
* Events, registered: ``event_flit`` (a flit taken from the link),
  ``event_error`` (one protocol error), ``link_up`` (registered ``rx_up``).
* A flit that is valid at the pin in cycle ``c`` is in the input register in
  cycle ``c + 1`` and in its lane in cycle ``c + 2`` when its VC holds nothing
  older (the bypass).

The route is computed when a head is loaded into its lane, by ``rtr_route``
from ``coord``, ``ring_size`` and the header. A flit without the head bit where
a head is due never reaches the queue. It gives ``event_flit`` and
``event_error``, and its credit is returned.

Host buffer
-----------

``rtr_host_buffer`` takes the injection port (``inj_valid``, ``inj_flit``,
``inj_type``, ``inj_ready``), holds one 128-flit queue in its SRAM and has one
output lane, the injection source, read by the turn buffers X to W. It takes
``coord``, ``ring_size`` and ``enable``. Its events are ``event_flit`` and
``event_error``, and a flit without the head bit where a head is due gives both
and is not stored.

Ejection buffer
---------------

``rtr_ej_buffer`` pops the lane of turn buffer E when it has room, holds a
128-flit queue in its SRAM and drives the ejection port (``ej_valid``,
``ej_flit``, ``ej_type``, ``ej_ready``). ``ej_ready`` drives the load enable of
the output registers directly. Its event is ``event_flit`` (a transfer).

Flit queue
----------

``rtr_flit_queue`` holds the SRAM schedule for one or two VCs and serves all
three buffer kinds. Each VC has two pairing registers and a ring of holding
words, three for a two-VC queue and two for a one-VC queue. A read slot is
given before that cycle's pops are known, and the SRAM's read data is valid only
in the cycle after a read, so two holding words a VC leave pop sequences that
empty a lane whichever VC is read. A third word a VC keeps both lanes full under
any pattern of one pop a cycle. The second pairing register lets the late
``pop`` act only as a load enable, so it never reaches the SRAM pins. Head and
tail are not stored. Each lane derives them again from the length field.

Slice
-----

``rtr_slice #(DIM)`` has three input ports: the lanes of the ``m`` link buffer
(packets travelling plus), the lanes of the ``p`` link buffer (travelling
minus) and the lane of turn buffer ``DIM``. Its outputs are the transmit port of
the ``p`` link, the transmit port of the ``m`` link and its turn queue. The
link transmit ports (``tx_valid``, ``tx_flit``, ``tx_side``, ``tx_credit``,
``tx_up``) are registered at the pin. It takes its own dimension's 8-bit fields of
``coord``, ``ring_size`` and ``dateline`` for the VC choice, and gives
``event_flit`` for each link. When both lanes of a link buffer can move, the
slice pops the one that holds an output for which another input waits, and
otherwise alternates between them. The register that holds which turn buffer the
host lane's packet is using sits in ``rtr_core``, because the lane's route is
valid only with the head.

Turn queue and turn buffer
--------------------------

``rtr_turn_queue`` is the two-entry queue written by its slice's allocator. Its
head is a lane with one request line for each turn buffer that it may use
(those of later dimensions and E). ``rtr_turn_buffer #(SOURCES)`` grants one of
its sources in the cycle of the request, when its free count allows, and the
flit is written at that edge. Its output is a lane to the slice ``DIM`` (or to
the ejection buffer), whose pop returns to the free count one cycle later.

Configuration
-------------

``rtr_cfg_axi`` holds the AXI4-Lite slave, its response state and the read data
path on ``cfg_clk``. ``rtr_cfg_regs`` holds ``COORD``, ``RING_SIZE``,
``DATELINE``, ``CONTROL`` and the counters on ``core_clk``. The two exchange
requests and acknowledgements by toggles across the synchronous crossing, which
is timed as one ``core_clk`` period.
