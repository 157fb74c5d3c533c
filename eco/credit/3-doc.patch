diff --git a/doc/design_review.rst b/doc/design_review.rst
index a86d13e..cc2628c 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -245,8 +245,9 @@ Interface error cases
 ---------------------
 
 Defining the outcome of malformed input and of register writes under traffic
-from the RTL gave two more cases. The RTL was frozen by then, so both stand as
-written in the interface note.
+from the RTL gave two more cases. The RTL was frozen by then, so release 1.0
+keeps both as written in its interface note. A functional ECO of the receive
+links and the injection port fixes them in revisions 1.1 and 2.1.
 
 .. list-table::
    :header-rows: 1
@@ -265,10 +266,14 @@ written in the interface note.
        VC0 is full, the flit is an overrun and the link is undefined until a
        core reset.
      - medium
-     - None in this revision. The interface note requires the link to go down
-       and up after ``RX_ERRORS`` grows, which advertises 64 a VC again.
-     - ``+test=errors`` (per-VC counts 65 and 63 on ``rx_ym`` and ``rx_wp``,
-       64 each after the link comes up again)
+     - Fixed in revisions 1.1 and 2.1. The moved flit's credit returns at once
+       on the VC that the sender charged, and the head's VC goes into debt by
+       one, withholding its credits until the debt is paid. Heads are refused
+       while either VC of the link is in debt, and dropped with their packets
+       (interface note, Body flits on the other VC).
+     - ``+test=errors`` (sender counts per VC at each step on ``rx_ym``,
+       ``rx_zm``, ``rx_wp`` and ``rx_xm``, refused heads, VCs filled to the
+       last credit in debt and after it, no link down and up)
    * - E-2
      - The host injects a head with a length of 0 or above 17 and marks it as
        head and tail. The injection port checks only the type bits, so the
@@ -276,10 +281,10 @@ written in the interface note.
        router. The next router counts it on its receive link, and a packet for
        this node reaches the host uncounted.
      - low
-     - None in this revision. The interface note states the outcome, and no
-       credit or buffer entry is lost.
-     - ``+test=errors`` (lengths 0 and 20 typed as single flits, ``INJ_ERRORS``
-       unchanged)
+     - Fixed in revisions 1.1 and 2.1. Such a head counts one error in
+       ``INJ_ERRORS`` and is forwarded as before.
+     - ``+test=errors`` (lengths 0 and 20 typed as single flits, one error
+       each in ``INJ_ERRORS``)
 
 Closure review
 --------------
diff --git a/doc/interface.rst b/doc/interface.rst
index eb86fda..4e76d28 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -144,11 +144,13 @@ free entries of that VC in the receiver's buffer (64 entries a VC).
   cycle, starting within 4 cycles of the latest of ``rx_<link>_up`` rising, the
   last filler of a cut-off packet being written and ``ENABLE`` being set (see
   `Router enable`_). After that one credit is returned for each flit that
-  leaves the buffer, and for each headless flit that is dropped, after at most
-  4 cycles. While ``rx_<link>_up`` is low or the core is in reset,
-  ``rx_<link>_valid`` is ignored and no credit is returned. While ``ENABLE`` is
-  0 flits are still taken, but no credit is returned. Entries that are freed
-  meanwhile are advertised once the link is up and ``ENABLE`` is 1.
+  leaves the buffer, and for each headless flit that is dropped. It leaves
+  after at most 4 cycles unless moved flits add credits to the VC or put it
+  in debt (see `Body flits on the other VC`_). While ``rx_<link>_up`` is low
+  or the core is in reset, ``rx_<link>_valid`` is ignored and no credit is
+  returned. While ``ENABLE`` is 0 flits are still taken, but no credit is
+  returned. Entries that are freed meanwhile are advertised once the link is
+  up and ``ENABLE`` is 1.
 * **Transmit side.** The router's counters are zero after a core reset and
   while ``tx_<link>_up`` is low, and ``tx_<link>_credit`` is ignored then.
   Each credit pulse adds one. A head is sent on a VC only when that VC's
@@ -178,44 +180,111 @@ free entries of that VC in the receiver's buffer (64 entries a VC).
   A flit without the head bit where a head is expected is dropped. It takes no
   buffer entry, adds one to ``RX_ERRORS`` and one to ``RX_FLITS``, and its
   credit is returned on the VC of its sideband like that of a freed entry,
-  within 4 cycles and subject to ``ENABLE``. This removes the rest of a packet
-  that lost its head, which a sender other than this router may send on after
-  ``rx_<link>_up`` rises, or after a core reset of this router. A flit with
+  within 4 cycles and subject to ``ENABLE`` and to the debt of that VC. This
+  removes the rest of a packet that lost its head, which a sender other than
+  this router may send on after ``rx_<link>_up`` rises, or after a core reset
+  of this router. A flit with
   the head bit where a body flit is expected is kept as a body flit of the
-  current packet and counts one error.
+  current packet and counts one error. If its VC bit differs from its head's,
+  it is a moved flit as well.
 
 Protocol errors on a receive link each add one to that link's ``RX_ERRORS``
 counter, at most one a cycle:
 
 * a flit with the head bit where a body flit is expected, a tail bit that does
   not match the length count, or a body flit whose VC bit differs from its
-  head's;
+  head's (a moved flit, see below);
 * a head with a length of 0 or above 17;
 * a flit without the head bit where a head is expected. The flit is dropped
   (see Headless flits above);
-* a flit that arrives on a VC with no free entry (the sender overran its
-  credits). The flit is dropped, and traffic on that link is undefined until
-  the next core reset;
+* a head refused because its VC is in debt. The head and the rest of its
+  packet are dropped (see below);
+* a flit that needs an entry of a VC with none free (the sender overran its
+  credits, or the flits behind a late head, see `Body flits on the other
+  VC`_). A body flit needs an entry of its head's VC, whatever its VC bit.
+  The flit is dropped, and traffic on that link is undefined until the next
+  core reset;
 * a packet completed with fillers after the link went down.
 
-A flit with several of these faults counts one error. Apart from an overrun
-and a headless flit, the flit is kept and forwarded as framed.
-
-A body flit whose VC bit differs from its head's is stored and forwarded on
-the head's VC, and its credit is returned on the head's VC when it leaves the
-buffer. The sender took that credit from the VC of the flit's sideband, so
-afterwards its counter for the head's VC holds one credit more than that VC
-has free entries, and its counter for the other VC one less. The sum over both
-VCs stays exact. Each further such flit moves one more credit the same way.
-The counts are exact again after the next rise of ``rx_<link>_up``, which
-advertises every free entry afresh, or after a core reset.
-
-Software or the link layer must therefore take the link down and up, while no
-packet is on it, whenever ``RX_ERRORS`` of that link has grown, because the
-counter does not tell this error from the others. A sender that spends the
-extra credit while the head's VC is full overruns the buffer, and the link is
-then undefined until a core reset (see the list above). The shift is a design
-fault of this revision (see the design review).
+A flit with several of these faults counts one error. Apart from an overrun,
+a headless flit and a refused head, the flit is kept and forwarded as framed.
+
+Body flits on the other VC
+~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The sender charges each flit to the VC of its sideband, and checks a head
+against the whole packet on the head's VC, as the transmit side of this router
+does. A body flit whose VC bit differs from its head's is a moved flit. It is
+kept and forwarded on its head's VC with its data unchanged, and counts one
+error. It takes an entry of that VC that the sender paid for on the other one,
+so for a moved flit sampled at edge ``e`` the router moves one credit:
+
+* The VC of its sideband gets the credit back with the timing of a headless
+  flit, from edge ``e + 2``, one a VC a cycle and subject to ``ENABLE`` and to
+  the debt of that VC.
+* The head's VC gives up the credit that it would drive at edge ``e + 2``. If
+  it has none to drive then, the count of credits that it owes the sender
+  falls by one at that edge and may go below zero.
+
+A VC whose count is below zero is in debt. While it is in debt no credit is
+driven on it, and each entry freed on it and each credit due to it (from a
+headless or refused flit, or a moved flit of the other VC) raises the count by
+one instead. The debt is thus paid back from the next credits that the VC would
+have returned. A credit pays at the edge at which it would otherwise have been
+driven, and a credit is driven at an edge only if its VC was not in debt before
+that edge. When the credits due at one edge end a debt and leave one over, that
+one is driven from the next edge. Because a freed entry's credit leaves within
+4 cycles rather than at a fixed edge, a head sampled up to 4 cycles after the
+last entry of a debt is freed may be taken or refused. Once the flits of the
+packet have left the buffer and the owed credits have been driven, each of the
+sender's counters equals the free entries of its VC again, with no link down
+and up.
+
+While a VC is in debt its sender can hold more credits than the VC has free
+entries, so the link takes no head, on either VC. A flit with the head bit,
+sampled at edge ``e`` where a head is expected, is refused when either VC is in
+debt after edge ``e``, or when the flit sampled at edge ``e - 1`` was a moved
+flit, whatever VC the head names. A refused head is dropped as a headless flit.
+It takes no entry, adds one to ``RX_ERRORS`` and one to ``RX_FLITS``, and its
+credit is due on the VC of its sideband, where it pays one credit of a debt.
+The link still expects a head, so the rest of the packet is dropped flit by
+flit as headless flits, and a flit of it with the head bit is refused in turn
+while a VC is in debt. A refused packet is lost whole and is never completed
+with fillers. Only one VC is in debt at a time, and by at most 16 credits,
+because a head is taken only while neither VC is in debt and a packet has at
+most 16 body flits.
+
+A headless flit takes no entry, so its credit is returned also when its VC is
+full, which a sender can meet while the VC is in debt. Only a flit that is kept
+can overrun a VC, so a sender that spends only the credits it holds overruns
+none through the moved flits behind the heads that it sent. It can overrun one
+through a late head, a known fault of revisions 1.1 and 2.1 (review row CF-12):
+
+* Once no VC is in debt, a flit with the head bit inside a refused packet is
+  taken as a head on the VC of its sideband, and the flits behind it are
+  framed against its length.
+* If it names the other VC than its refused packet, the sender has charged
+  the flits behind it to the packet's VC, while the router keeps them as the
+  late head's body flits, moved flits on the late head's VC.
+* Where the late head's VC has fewer free entries than those flits, they
+  overrun it as above: each is dropped and counts one error, traffic on the
+  link is undefined until the next core reset, and the sender's count of that
+  VC stays below its free entries.
+
+Only a sender that sends moved flits and then a head bit on the other VC
+inside a packet meets this case.
+
+While the link is closed each VC owes its free entries, which clears any debt
+and discards credits due from flits taken before it closed. A core reset sets
+each count to 64. While ``ENABLE`` is 0 a debt is still paid back, and credits
+beyond it are owed as usual.
+
+These rules hold for a sender that sends no flit without a credit, and for a VC
+bit that arrives as the sender charged it. A flit sent without a credit leaves
+the credits of its link undefined until a link down and up or a core reset,
+also when the flit is dropped. A VC bit changed on the way leaves the head's VC
+one credit short at the sender and the other VC one over, which only a link
+down and up or a core reset corrects.
 
 Injection port
 --------------
@@ -230,7 +299,8 @@ without gaps. A host that leaves gaps only delays traffic behind it.
 ``inj_ready`` is low while ``ENABLE`` is 0 (see `Router enable`_).
 
 ``inj_type`` is checked against the framing, and each mismatch adds one to
-``INJ_ERRORS``. The port expects a head after a core reset and after a tail. A
+``INJ_ERRORS``, as does a head with a bad length (see `Heads with a bad
+length`_). The port expects a head after a core reset and after a tail. A
 flit without the head bit where a head is expected is dropped. It takes no
 queue entry, adds one to ``INJ_ERRORS`` and counts in ``INJ_FLITS`` like any
 transfer. This removes the rest of a packet that a host goes on with after a
@@ -250,9 +320,8 @@ bit starts a new packet.
 ======================== ========================================= =========================================
 outcome                  receive link                              injection port
 ======================== ========================================= =========================================
-error count of the head  one in ``RX_ERRORS``                      one in ``INJ_ERRORS`` when ``inj_type`` is
-                                                                   not ``{1, 1}``, none when it marks the
-                                                                   head as a single flit
+error count of the head  one in ``RX_ERRORS``                      one in ``INJ_ERRORS``, whether ``inj_type``
+                                                                   marks the head as a single flit or not
 each following flit      dropped, one in ``RX_ERRORS`` and one in  dropped, one in ``INJ_ERRORS`` and one in
 without the head bit     ``RX_FLITS``, its credit returned on the  ``INJ_FLITS``
                          VC of its sideband
@@ -260,11 +329,12 @@ credit of the head       returned on its VC when it leaves the     none (the por
                          buffer
 ======================== ========================================= =========================================
 
-The injection port checks only ``inj_type`` against the framing, so a bad
-length that the host marks as a single flit is not counted at this router. The
-next router counts it in ``RX_ERRORS`` of its receive link, and a packet for
-this node reaches the ejection port uncounted. Every credit of a link comes
-back, so a bad length leaves no VC short.
+Only a flit taken as a head has its length checked, so a flit with the head
+bit where a body flit is expected counts one error whatever its bits
+``[36:32]`` hold. A head with a bad length and the wrong ``inj_type`` also
+counts one error. A head that leaves on a link is counted again by the next
+router, in its own ``RX_ERRORS``. Every credit of a link comes back, so a bad
+length leaves no VC short.
 
 Ejection port
 -------------
@@ -420,7 +490,7 @@ offset   name             access reset       contents
 0x160    EJ_FLITS         RW     0           flits taken on the ejection port
 0x180    RX_ERRORS[0..7]  RW     0           protocol errors on each receive
                                              link, at 0x180 + 4 * link
-0x1A0    INJ_ERRORS       RW     0           type mismatches on the injection port
+0x1A0    INJ_ERRORS       RW     0           protocol errors on the injection port
 ======== ================ ====== =========== =====================================
 
 Responses:
diff --git a/doc/spec.rst b/doc/spec.rst
index 50078d0..56b36e8 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -116,7 +116,10 @@ A credit is returned for each flit that leaves the buffer. The credit of a flit
 popped at edge e is driven from edge e + 1, and that of a headless flit that
 enters the input register at edge e from edge e + 2. Credits that cannot leave
 at once, because ``ENABLE`` is 0 or another credit of the VC leaves, are owed
-and leave one a VC a cycle. With 64 entries a VC, a single VC keeps one flit a cycle as long as the credit round trip, from a flit
+and leave one a VC a cycle. A body flit whose VC bit differs from its head's
+returns its credit at once on the VC that it names and takes one from its
+head's VC. That VC can go into debt, and until the debt is paid it returns no
+credit and the link takes no head (interface note, section Link ports). With 64 entries a VC, a single VC keeps one flit a cycle as long as the credit round trip, from a flit
 leaving the sender to its credit counted again there, is at most 47 cycles,
 since a 17-flit head needs 17 of the 64 credits.
 
@@ -768,10 +771,12 @@ run                  what it checks
                      a link and on the host port, which are dropped, counted and
                      their credits returned. Heads with a length of 0, 18, 20,
                      24 and 31 followed by the flits that the sender meant for
-                     them, on four links and on the host port. A body flit on
-                     the other VC on two links, with the sender's credits
-                     checked per VC (65 and 63) and again after the link goes
-                     down and up (64 each).
+                     them, on four links and on the host port. Body flits on
+                     the other VC on five links, with the sender's credits
+                     checked per VC at each step, refused heads, both VCs
+                     filled to the last credit in debt and after it, debts
+                     cleared by a link going down and up and by a core reset,
+                     and no debt deeper than 16 credits.
 ``backpressure``     random credit return and random ``ej_ready``. No loss, no
                      duplication, order kept.
 ``axi``              every register, response, strobe and the write-before-read
@@ -1117,7 +1122,9 @@ than ``INJ_RESERVE``, four-source turn buffers and depths 5 and 6.
 Of the faulty senders the link models have only wrong-VC body flits, at most
 three in a run. They leave out senders that overrun their credits, bad-length
 heads and a head bit inside a packet, which the ``errors`` run of the bench
-covers. Because credits return at once, every wrong-VC flit puts its VC in
+covers. Neither the models nor the ``errors`` run send a head bit on the other
+VC inside a refused packet into a VC with too little room, which overruns it
+(review row CF-12). Because credits return at once, every wrong-VC flit puts its VC in
 debt in the models. In the design a wrong-VC flit can lower owed credits that
 have not yet left, and the VC then stays out of debt and takes the next head.
 Such a head has room by the sender's cut-through check, as every head without
