--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -644,11 +644,13 @@
        against 64 in the unit case). Found by reading the interface note
        after the release run of revisions 1.1 and 2.1.
      - medium
-     - None in revisions 1.1 and 2.1, whose layouts keep it; the interface
-       and integration notes state it. A later revision could drop a refused
-       packet by its head's length, so that no late head exists.
-     - ``make buffers-credit`` runs the unit case ``late_head_other_vc`` as a
-       listed miss; it fails (two flits overrun VC1)
+     - Fixed in revisions 1.2 and 2.2. A refused head starts a refused packet
+       framed by its length field (a bad length counts as 1). Every flit of it
+       is dropped whatever its head bit, counted in ``RX_ERRORS`` and credited
+       on the VC of its own sideband, so no late head exists. A link that goes
+       down inside a refused packet ends it without fillers.
+     - the unit case ``late_head_other_vc`` of ``make buffers-credit``,
+       ``+test=errors``
 
 Findings on release 1.0
 -----------------------
@@ -726,3 +728,84 @@
      - low
      - The target reads the run's last line.
      - ``make bench`` (passes ``errors``, fails an unknown run)
+
+Findings on revisions 1.1 and 2.1
+---------------------------------
+
+The faults below were found after the release of revisions 1.1 and 2.1.
+Revisions 1.2 and 2.2 fix them together with CF-12. Revision 1.2 is a new run of
+the flow on the repaired sources, since a cut-point ECO of the allocator change
+on the 1.1 layout left far more than 300 cells to copy, and revision 2.2 is the
+injection reserve ECO on its layout.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 6 30 8 30 26
+
+   * - id
+     - failing case
+     - severity
+     - fix
+     - covered by
+   * - R-9
+     - ``cfg_rst_n`` is low at edges ``k`` and ``k + 1`` only, and the AXI
+       master leaves reset with it. ``axi_bvalid`` and ``axi_rvalid`` fell
+       only at ``k + 3``, and a transaction handed over at ``k + 1`` had its
+       response raised at ``k + 2``, so the master out of reset saw a
+       response to a transaction from before the reset.
+     - medium
+     - Fixed in revisions 1.2 and 2.2. The two valid registers also take the
+       pin and are low after every edge from ``k``, so no response from
+       before the reset is raised after ``k``. The synchronizer holds them
+       low when the pin rises, so only its fall reaches them unsynchronized.
+     - ``+test=cfg_reset``
+   * - R-10
+     - At a link output fed by a link buffer and the turn buffer, a VC head
+       of the link buffer could wait without end. The other VC of the same buffer
+       held the turn queue with a head of another input waiting there, took
+       the buffer's single pop at every packet boundary, and the head never
+       requested the output.
+     - high
+     - Fixed in revisions 1.2 and 2.2. When both lanes of a buffer can move,
+       the pop goes first to a VC that holds a link output for which another
+       input's head waits, then to a VC whose head waits for a free output at
+       which no other input with a waiting head comes before its buffer in
+       the round robin, then to a VC that holds
+       the turn queue for which another input's head waits, and otherwise
+       alternates. A head with the credits gets a free link output after at most
+       one packet of each other input that waits for it, or two when both VCs
+       of its buffer have heads for free outputs in the same cycle. ``tx_xp``
+       in the L-4 case still moves 1,000 flits a kcycle.
+     - ``+test=shared_lanes``
+   * - R-11
+     - The SRAM inputs need 55 ps of setup and hold with the 10% derate of a
+       typical-only view, but the timer applies the delay derate only to the
+       SRAM's arcs, so its setup and hold checks were signed off at 50 ps.
+     - low
+     - The constraints of revisions 1.2 and 2.2 derate the SRAM's checks by
+       10% as well (``set_timing_derate -cell_check``).
+     - ``slack`` of both sign-off configurations
+   * - R-12
+     - The integration notes bound the phase between ``core_clk`` and
+       ``cfg_clk`` at the pins by the worst slack between the two clocks, a
+       figure that no run record gave. A divider flop and one buffer put
+       ``cfg_clk`` 56 to 115 ps after ``core_clk``, against 30 to 40 ps of
+       hold slack on the paths between them.
+     - medium
+     - The constraints of revisions 1.2 and 2.2 add a window of 20 ps either
+       way to the margins of every path between the two clocks, and the
+       integration notes ask the chip to keep the pins' edges within it.
+     - ``slack`` of both sign-off configurations
+   * - R-13
+     - A VC head of a link buffer that waited for the turn queue could wait
+       without end. The other VC of the buffer held a link output with a head
+       of another input waiting, took the buffer's single pop at every packet
+       boundary of the queue under the first rule, and the queue went to
+       another input each time.
+     - high
+     - Fixed in revisions 1.3 and 2.3. A free turn queue takes a head only
+       from the input that is due at it and waits for that head's pop, at
+       most until the other VC of its buffer ends one packet on its link. A
+       head gets the queue after at most one packet of each other input that
+       waits for it, and a held link still streams to its tail.
+     - ``+test=shared_lanes``
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -16,11 +16,13 @@
 Ports
 -----
 
-All port bits are sampled or driven by a register next to the pin, with three
+All port bits are sampled or driven by a register next to the pin, with four
 exceptions. ``ej_ready`` drives the load enable of the ejection output
 registers (see `Ejection port`_), and ``axi_bready`` and ``axi_rready`` clear
 ``axi_bvalid`` and ``axi_rvalid`` directly, because an AXI valid must fall in
-the cycle after its handshake. Each also has its own port register.
+the cycle after its handshake. ``cfg_rst_n`` clears both valids directly as
+well, because the AXI master leaves reset with it (see `Clocks and resets`_).
+Each also has its own port register or, for ``cfg_rst_n``, its synchronizer.
 
 ======================== ===== ======= ==========================================
 port                     dir   width   meaning
@@ -107,15 +109,15 @@
 the distance ``delta = (dest - coord) mod size``, from the ``COORD`` and
 ``RING_SIZE`` registers. A dimension with ``delta = 0`` is done. Otherwise the
 packet moves in the plus direction when ``2 * delta <= size`` and in the minus
-direction otherwise, so a tie goes plus. A destination coordinate and the dateline
-position must be below the ring size. Other values route somewhere without loss, but not to a defined
-port.
+direction otherwise, so a tie goes plus. A destination coordinate, ``COORD``
+and the dateline position must be below the ring size. Other values route
+somewhere without loss, but not to a defined port.
 
 * A packet that arrives on a link of dimension ``d`` continues on the link of
   the same direction while ``delta`` in ``d`` is not zero. It never turns back
   on its ring.
 * When ``d`` is done, it turns into the first later dimension that is not done,
-  or is ejected to the host if all are done.
+  or is ejected to the host if all later dimensions are done.
 * An injected packet enters the first dimension that is not done. A packet
   addressed to its own node passes through the X slice and is ejected.
 * The route is computed from the registers as they stand when the head leaves
@@ -144,9 +146,9 @@
   cycle, starting within 4 cycles of the latest of ``rx_<link>_up`` rising, the
   last filler of a cut-off packet being written and ``ENABLE`` being set (see
   `Router enable`_). After that one credit is returned for each flit that
-  leaves the buffer, and for each headless flit that is dropped. It leaves
-  after at most 4 cycles unless moved flits add credits to the VC or put it
-  in debt (see `Body flits on the other VC`_). While ``rx_<link>_up`` is low
+  leaves the buffer, and for each headless or refused flit that is dropped. It
+  leaves after at most 4 cycles unless moved flits add credits to the VC or put
+  it in debt (see `Body flits on the other VC`_). While ``rx_<link>_up`` is low
   or the core is in reset, ``rx_<link>_valid`` is ignored and no credit is
   returned. While ``ENABLE`` is 0 flits are still taken, but no credit is
   returned. Entries that are freed meanwhile are advertised once the link is
@@ -158,7 +160,8 @@
   credit. A flit is never sent without a credit.
 * **Link layer.** The link layers lower ``up`` at both ends while either
   router is in reset or the link has failed, and raise it only when both ends
-  are out of reset. The credit recovery after a lone core reset rests on this.
+  are out of reset. Once lowered, ``up`` stays low for at least two cycles at
+  both ends. The credit recovery after a lone core reset rests on this.
   They raise the sender's ``tx_<link>_up`` at the same edge as the receiver's
   ``rx_<link>_up`` or earlier. The receiver advertises its space once, while
   its ``rx_<link>_up`` is high, and the sender ignores credits while its
@@ -166,11 +169,14 @@
   ``tx_<link>_up`` rises are lost for good.
 * **Link down.** When ``rx_<link>_up`` falls inside a packet, the router
   completes the packet with filler flits (all data bits zero) up to its length,
-  and counts one error. When ``tx_<link>_up`` falls inside a packet, the
-  output is released at once and the input VC that fed the packet drops its
-  remaining flits, fillers included, as they arrive, returning a credit for
-  each. The link's next packet waits for credits after ``tx_<link>_up`` rises.
-  A packet lost whole on a failing link, whose head never reached the
+  and counts one error. The fillers are written one a cycle at edges ``d + 1``
+  to ``d + r``, where ``d`` is the edge at which ``rx_<link>_up`` is first
+  sampled low and ``r`` the number of flits still due. When ``tx_<link>_up``
+  falls inside a packet, the output is released at once and the input VC that
+  fed the packet drops its remaining flits, fillers included, as they reach
+  the front of that VC, returning a credit for each as for a flit that leaves
+  the buffer. The link's next packet waits for credits after ``tx_<link>_up``
+  rises. A packet lost whole on a failing link, whose head never reached the
   receiver, is counted nowhere. Fillers take buffer entries and are forwarded
   like other flits, on the head's VC and route.
 * **Headless flits.** A receive link expects a head after a core reset,
@@ -184,9 +190,10 @@
   removes the rest of a packet that lost its head, which a sender other than
   this router may send on after ``rx_<link>_up`` rises, or after a core reset
   of this router. A flit with
-  the head bit where a body flit is expected is kept as a body flit of the
-  current packet and counts one error. If its VC bit differs from its head's,
-  it is a moved flit as well.
+  the head bit where a body flit is expected counts one error. It is kept as a
+  body flit of the current packet, or dropped with it if the packet is refused
+  (see `Body flits on the other VC`_). If a kept flit's VC bit differs from its
+  head's, it is a moved flit as well.
 
 Protocol errors on a receive link each add one to that link's ``RX_ERRORS``
 counter, at most one a cycle:
@@ -197,17 +204,17 @@
 * a head with a length of 0 or above 17;
 * a flit without the head bit where a head is expected. The flit is dropped
   (see Headless flits above);
-* a head refused because its VC is in debt. The head and the rest of its
-  packet are dropped (see below);
+* a head refused because a VC of its link is in debt, and each later flit of
+  its packet. The head and the rest of its packet are dropped (see below);
 * a flit that needs an entry of a VC with none free (the sender overran its
-  credits, or the flits behind a late head, see `Body flits on the other
-  VC`_). A body flit needs an entry of its head's VC, whatever its VC bit.
+  credits). A body flit needs an entry of its head's VC, whatever its VC bit.
   The flit is dropped, and traffic on that link is undefined until the next
   core reset;
 * a packet completed with fillers after the link went down.
 
 A flit with several of these faults counts one error. Apart from an overrun,
-a headless flit and a refused head, the flit is kept and forwarded as framed.
+a headless flit and a flit of a refused packet, the flit is kept and forwarded
+as framed.
 
 Body flits on the other VC
 ~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -238,7 +245,10 @@
 last entry of a debt is freed may be taken or refused. Once the flits of the
 packet have left the buffer and the owed credits have been driven, each of the
 sender's counters equals the free entries of its VC again, with no link down
-and up.
+and up. A sender waits inside the packet for a credit of a moved flit's VC, so
+where the flits of that VC wait for the output that the packet holds, the
+packet and its link stall until the link goes down and up or the core is
+reset.
 
 While a VC is in debt its sender can hold more credits than the VC has free
 entries, so the link takes no head, on either VC. A flit with the head bit,
@@ -247,32 +257,20 @@
 flit, whatever VC the head names. A refused head is dropped as a headless flit.
 It takes no entry, adds one to ``RX_ERRORS`` and one to ``RX_FLITS``, and its
 credit is due on the VC of its sideband, where it pays one credit of a debt.
-The link still expects a head, so the rest of the packet is dropped flit by
-flit as headless flits, and a flit of it with the head bit is refused in turn
-while a VC is in debt. A refused packet is lost whole and is never completed
-with fillers. Only one VC is in debt at a time, and by at most 16 credits,
-because a head is taken only while neither VC is in debt and a packet has at
-most 16 body flits.
+The refused head starts a refused packet, framed by its length field (a bad
+length counts as 1). Every later flit of that packet, whatever its head and
+tail bits, is dropped in the same way, and its credit is due on the VC of its
+own sideband, one a VC a cycle as for a headless flit. A refused packet is
+lost whole. When ``rx_<link>_up`` falls inside it, it ends without fillers
+and without an error. Only one VC is in debt at a time, and by at most 16
+credits, because a head is taken only while neither VC is in debt and a packet
+has at most 16 body flits.
 
-A headless flit takes no entry, so its credit is returned also when its VC is
+A dropped flit takes no entry, so its credit is returned also when its VC is
 full, which a sender can meet while the VC is in debt. Only a flit that is kept
-can overrun a VC, so a sender that spends only the credits it holds overruns
-none through the moved flits behind the heads that it sent. It can overrun one
-through a late head, a known fault of revisions 1.1 and 2.1 (review row CF-12):
-
-* Once no VC is in debt, a flit with the head bit inside a refused packet is
-  taken as a head on the VC of its sideband, and the flits behind it are
-  framed against its length.
-* If it names the other VC than its refused packet, the sender has charged
-  the flits behind it to the packet's VC, while the router keeps them as the
-  late head's body flits, moved flits on the late head's VC.
-* Where the late head's VC has fewer free entries than those flits, they
-  overrun it as above: each is dropped and counts one error, traffic on the
-  link is undefined until the next core reset, and the sender's count of that
-  VC stays below its free entries.
-
-Only a sender that sends moved flits and then a head bit on the other VC
-inside a packet meets this case.
+can overrun a VC, and no flit of a refused packet is kept, so a sender that
+spends only the credits it holds never overruns a VC, whatever wrong-VC or
+head bits it sends.
 
 While the link is closed each VC owes its free entries, which clears any debt
 and discards credits due from flits taken before it closed. A core reset sets
@@ -396,7 +394,20 @@
 link output (two ring inputs and    one packet at a time, held from head to tail.
 the slice's turn buffer)            A new head is chosen round-robin among the
                                     inputs whose head has the credits. The order
-                                    between packets of different inputs is free.
+                                    between packets of different inputs is free,
+                                    but a head that has the credits gets the
+                                    output after at most one packet of each other
+                                    input that waits for it, or two when both VCs
+                                    of its buffer have heads for free outputs in
+                                    the same cycle.
+turn queue of a slice (two ring     one packet at a time, held from head to tail.
+inputs and, in the X slice, the     A free queue takes a head only from the input
+turn buffer)                        next in its round-robin order among those with
+                                    a waiting head, and waits while that head's
+                                    buffer pops its other VC, at most until that
+                                    VC ends one packet on its link. A head gets
+                                    the queue after at most one packet of each
+                                    other input that waits for it.
 two VCs of one receive buffer       each VC keeps its own order. A blocked VC never
                                     holds the other one. Between the VCs the order
                                     is free.
@@ -418,7 +429,9 @@
 timed together. Each reset is asserted asynchronously and synchronized in its
 own domain by a two-stage synchronizer followed by one reset register. Let
 edge ``k`` be the first rising edge of the domain's clock at which the reset
-pin is sampled low, and ``m`` the first at which it is sampled high again.
+pin is sampled low, and ``m`` the first at which it is sampled high again. The
+pin may fall asynchronously, and ``k`` is then the first edge at which its fall
+meets setup.
 
 ======================================== =========================================
 event                                    edge
@@ -430,6 +443,9 @@
 first edge at which the logic runs       ``m + 3``
 ready outputs high again                 after edge ``m + 3``, so the first transfer
                                          can be at ``m + 4``
+``axi_bvalid`` and ``axi_rvalid`` low    in a configuration reset, after every
+                                         edge from ``k`` until a transaction
+                                         taken after the reset is answered
 ======================================== =========================================
 
 ``ENABLE`` is cleared with the core logic, so after a core reset ``inj_ready``
@@ -602,11 +618,12 @@
 waiting response.
 
 ``axi_bresp`` and ``axi_rresp`` hold the last response until the next one and
-return to ``OKAY`` in a configuration reset. ``axi_rdata`` holds the data of
-the last read that the core side answered. No reset clears it, so it is
-undefined until the first read, and a read answered at the first edge at which
-the configuration logic is cleared still loads it, though its response is
-lost.
+return to ``OKAY`` in a configuration reset. A response held low at edges
+``k`` to ``k + 2`` still sets ``axi_bresp`` or ``axi_rresp``. ``axi_rdata``
+holds the data of the last read that the core side answered. No reset clears
+it, so it is undefined until the first read. A read handed over at edge
+``k + 2`` of a configuration reset is not executed, and ``axi_rdata`` may
+change to any value at ``k + 3``.
 
 Router enable
 -------------
@@ -677,19 +694,20 @@
 
 With ``k`` and ``m`` as in the reset table:
 
-* **Core reset alone.** An access at 0x010 or above that is taken at an edge
-  where the core logic is cleared (``k + 3`` to ``m + 2``) gets ``SLVERR``. A
-  write taken at ``k + 2`` gets ``OKAY`` and is then cleared at ``k + 3``. A
-  write taken at ``m + 3`` is applied. An event at ``m + 3`` counts and one at
-  ``m + 2`` does not. The AXI side never waits on the core, so every accepted
-  transaction gets exactly one response. ``STATUS`` bit 0 is sampled when the
-  read is answered.
+* **Core reset alone.** An access to a mapped register at 0x010 or above that
+  is taken at an edge where the core logic is cleared (``k + 3`` to ``m + 2``)
+  gets ``SLVERR``. A write taken at ``k + 2`` gets ``OKAY`` and is then cleared
+  at ``k + 3``. A write taken at ``m + 3`` is applied. An event at ``m + 3``
+  counts and one at ``m + 2`` does not. The AXI side never waits on the core,
+  so every accepted transaction gets exactly one response. ``STATUS`` bit 0 is
+  sampled when the read is answered.
 * **Configuration reset alone.** A write whose last handshake is at ``k`` or
   earlier is applied, though its response may be lost. A write completed at
   ``k + 1`` or ``k + 2``, or with only its address or its data taken, is
-  discarded. No response from before the reset appears after ``k + 3``, and no
-  transaction is applied twice. Routing registers and counters keep their
-  values and counting goes on.
+  discarded. No response from before the reset appears after ``k``, so a master
+  that leaves reset with the pin sees no response until it has issued a
+  transaction. No transaction is applied twice. Routing registers and counters
+  keep their values and counting goes on.
 
 Scan
 ----
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -119,7 +119,10 @@
 and leave one a VC a cycle. A body flit whose VC bit differs from its head's
 returns its credit at once on the VC that it names and takes one from its
 head's VC. That VC can go into debt, and until the debt is paid it returns no
-credit and the link takes no head (interface note, section Link ports). With 64 entries a VC, a single VC keeps one flit a cycle as long as the credit round trip, from a flit
+credit and the link takes no head (interface note, section Link ports). A
+refused head frames its packet by its length field, and every flit of that
+packet is dropped like a headless flit, so a head bit inside it is never taken
+as a head (review row CF-12). With 64 entries a VC, a single VC keeps one flit a cycle as long as the credit round trip, from a flit
 leaving the sender to its credit counted again there, is at most 47 cycles,
 since a 17-flit head needs 17 of the 64 credits.
 
@@ -152,16 +155,40 @@
 cycle late.
 
 A link buffer is popped at most once a cycle, so when both of its VC lanes can
-move, the allocator picks one. It picks the VC that holds an output for which a
-head of another input is waiting, and otherwise alternates between the two VCs,
-so that a pop of VC0 favours VC1 next and a pop of VC1 favours VC0.
-The held output then streams at one flit a cycle up to its tail and passes to
-the waiting input, while the other VC waits. Without the rule two held packets
-of one buffer split its pops, and an output with a second source idles inside
-its packet (L-4 in the review table). The VC that waits loses rate only on an
-output that the shared buffer feeds alone. The rule reads only registers (the
-output owners and the heads and routes of the lanes), so it does not lengthen
-the path from the credit checks to the pop.
+move, the allocator gives the pop, in this order, to:
+
+1. the VC that holds a link output for which a head of another input waits;
+2. a VC whose head waits for a free output at which its buffer is due, that is
+   where no other input with a waiting head comes before it in the output's
+   round-robin order;
+3. the VC that holds the turn queue while a head of another input waits for
+   it;
+4. otherwise the VCs alternate, so that a pop of VC0 favours VC1 next and a pop
+   of VC1 favours VC0.
+
+A free turn queue takes a head only from the input that is due at it, as in
+the second rule, and stays free while that head waits for its buffer's pop.
+
+Under the first rule a held link streams at one flit a cycle up to its tail and
+passes to the waiting input. Without it two held packets of one buffer split
+its pops, and an output with a second source idles inside its packet (L-4 in
+the review table). Without the second, a VC that holds the turn queue with
+another input waiting there takes its buffer's pop at every packet boundary,
+and a head of the other VC can wait for a link output without end (review row
+R-10). A head that has the credits therefore gets a free link output after at
+most one packet of each other input that waits for it, or two where both VCs
+of its buffer have heads for free outputs in the same cycle, since the VCs then
+alternate. A head gets the turn queue after at most one packet of each other
+input that waits for it. The queue meanwhile idles at most until the other VC
+of the head's buffer ends one packet on its link; without that wait a head
+whose other VC streams a link at every boundary of the queue would never take
+it (review row R-13). In the L-4 case ``tx_xp`` moves 1,000 flits a kcycle.
+The VC that waits loses rate on an output that its buffer feeds alone, and on
+the turn queue, which can idle inside its packet while a head of the other VC
+takes a free output and its packet goes. The rules read only registers (the
+output owners and the heads and routes of the lanes), so they do not lengthen
+the path from the credit checks to the pop; the turn queue's wait adds a term
+from the same registers to its round robin.
 
 The turn queue has two entries and sits beside its allocator, at the edge of
 the slice band nearest the center. The allocator sees a pop one cycle after it
@@ -305,8 +332,9 @@
 Turn buffers lead only to later dimensions or to ejection, so the dependencies
 between dimensions run X to Y to Z to W to E and close no cycle either. Link
 buffers use whole-packet credits, and a VC holds 64 flits against a longest
-packet of 17. A packet that has started on a link has room for all its flits in
-the buffer ahead, so it does not wait for space on that link.
+packet of 17. A packet without moved flits that has started on a link has room
+for all its flits in the buffer ahead, so it does not wait for space on that
+link.
 Traffic to the host drains as long as the host eventually raises ``ej_ready``.
 
 Link down and up, and reset recovery
@@ -425,7 +453,10 @@
 edges on every other ``core_clk`` rising edge. The constraints create it on its
 port with that phase, and the two clocks are timed together. A crossing path
 gets one ``core_clk`` period at worst. The two trees are balanced to each other
-at the crossing registers. There are no asynchronous clocks.
+at the crossing registers. The chip must keep the rising edges of the two pins
+within 20 ps of each other, and the constraints add that window to the setup
+and hold margins of every path between the clocks. There are no asynchronous
+clocks.
 
 Both resets are active low and asserted asynchronously. Each is sampled by a
 two-flop synchronizer in its domain, and each unit registers the synchronizer
@@ -433,6 +464,12 @@
 it synchronously, because no ASAP7 scan flop has an asynchronous reset. Data
 registers have no reset.
 
+``axi_bvalid`` and ``axi_rvalid`` also take ``cfg_rst_n`` itself, so that they
+fall at the first edge that samples it low, because the AXI master leaves
+reset with the pin. The synchronizer holds them low when the pin rises, so
+only the falling pin reaches them unsynchronized, and the first edge at which
+its fall meets setup is edge ``k`` of the interface note.
+
 There are two modes. In ``func`` both clocks run at speed and ``scan_en`` is
 low. In ``shift`` ``scan_en`` is high and both clocks run at 100 MHz. The flops
 are scan flops stitched into 16 chains, chains 0 to 14 on ``core_clk`` and
@@ -497,9 +534,10 @@
 SRAM timing
 ~~~~~~~~~~~
 
-The SRAM Liberty view is typical only. Sign-off derates it by 10%, and any
-figure that rests on it is an estimate. Read data comes 218 ps after the clock
-(240 ps derated), and the inputs need 50 ps of setup and hold (55 ps derated).
+The SRAM Liberty view is typical only. Sign-off derates its delays and its
+setup and hold checks by 10%, and any figure that rests on it is an estimate.
+Read data comes 218 ps after the clock (240 ps derated), and the inputs need
+50 ps of setup and hold (55 ps derated).
 
 The SRAMs are clocked ahead of the registers around them. Hold at an SRAM input
 needs the clock-to-output of the launching register plus its wire to exceed
@@ -615,7 +653,9 @@
 slice area, on the band edge nearest the center. The X and W queues are then
 about 80 um from the center vertically and 13 um horizontally, and the Y and Z
 queues about 26 um vertically. Free space is kept beside the turn column for
-the ECO.
+the ECO, and each turn buffer keeps its source select as a net in synthesis,
+so that the ECO's change of the grant has a cut point ahead of the data
+multiplexers.
 
 The configuration block sits on the south side near the AXI pins. The
 ``core_clk`` pin is near the middle of the south edge, and the clock tree is
@@ -761,6 +801,10 @@
                      ejected and each link gets its 64 credits a VC back.
 ``cfg_reset``        configuration reset alone in mid-traffic. Every packet
                      delivered to the right port, routing registers unchanged.
+                     A held write response and then a held read response
+                     across a reset of two samples, with the master reset by
+                     the same pin: both valids low after every edge from ``k``
+                     and no response after ``m``.
 ``link_down``        each receive and transmit link down and up inside a packet.
                      Filler completion, error count and credit advertisement.
                      Link up with the sender's side 50 cycles ahead of the
@@ -776,7 +820,9 @@
                      checked per VC at each step, refused heads, both VCs
                      filled to the last credit in debt and after it, debts
                      cleared by a link going down and up and by a core reset,
-                     and no debt deeper than 16 credits.
+                     and no debt deeper than 16 credits. A head bit on the
+                     other VC inside a refused packet, with too little room on
+                     that VC, and a refused packet cut by the link going down.
 ``backpressure``     random credit return and random ``ej_ready``. No loss, no
                      duplication, order kept.
 ``axi``              every register, response, strobe and the write-before-read
@@ -815,6 +861,20 @@
                      Last, turn buffers Y, Z, W and E in turn, each fed by all
                      its sources for an output that it alone feeds, which must
                      carry 1,000 flits in 1,000 cycles (see Turn buffer flow).
+                     Then the case of review row R-10 in five sets of packet
+                     lengths: three VC0 packets of ``rx_xm`` for ``tx_xp``
+                     must leave within 2,000 cycles with at most one host
+                     packet ahead of each, while ``tx_xp`` moves a flit every
+                     cycle (``FIGURE shared_link_vc0_cycles``). Then the
+                     case of review row R-13 in five sets of packet lengths:
+                     ``rx_xm`` VC1 holds ``tx_xp`` against the host while
+                     ``rx_xp`` keeps the X turn queue busy, and three VC0
+                     packets of ``rx_xm`` for the queue must leave with at
+                     most one ``rx_xp`` packet ahead of each. Each is allowed
+                     one ``rx_xp`` packet and one VC1 packet before its head,
+                     one VC1 packet between any two of its flits and its own
+                     five cycles, and ``tx_xp`` must move a flit every cycle
+                     (``FIGURE turn_queue_vc0_cycles``).
 ==================== ============================================================
 
 Sign-off runs the testbench on the RTL and on the netlists, with mutants from
@@ -1122,9 +1182,9 @@
 Of the faulty senders the link models have only wrong-VC body flits, at most
 three in a run. They leave out senders that overrun their credits, bad-length
 heads and a head bit inside a packet, which the ``errors`` run of the bench
-covers. Neither the models nor the ``errors`` run send a head bit on the other
-VC inside a refused packet into a VC with too little room, which overruns it
-(review row CF-12). Because credits return at once, every wrong-VC flit puts its VC in
+covers. A head bit inside a refused packet, on either VC, is dropped with the
+packet, which the ``errors`` run and the unit case ``late_head_other_vc`` of
+the receive buffer check (review row CF-12). Because credits return at once, every wrong-VC flit puts its VC in
 debt in the models. In the design a wrong-VC flit can lower owed credits that
 have not yet left, and the VC then stays out of debt and takes the next head.
 Such a head has room by the sender's cut-through check, as every head without
