--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -333,7 +333,9 @@
 turn buffer (up to four sources)    one source at a time, held from head to tail,
                                     round-robin at packet boundaries in the order
                                     injection, X, Y, Z, W slice. The order between
-                                    sources is free.
+                                    sources is free. With the injection reserve on,
+                                    the rule of `Injection reserve`_ applies to
+                                    turn buffers X to W.
 ejection port                       packets in the order they enter turn buffer E
 =================================== ===============================================
 
@@ -370,8 +372,8 @@
 
 A core reset discards every packet inside the router, clears the credit
 counters, the counters of ``RX_FLITS`` to ``INJ_ERRORS``, the routing
-registers (``COORD``, ``RING_SIZE``, ``DATELINE`` and later the injection
-reserve) and ``CONTROL``. While the core is in reset no credit is returned,
+registers (``COORD``, ``RING_SIZE`` and ``DATELINE``) and ``CONTROL``, and it
+sets ``INJ_RESERVE`` to 1. While the core is in reset no credit is returned,
 ``tx_<link>_valid`` and ``ej_valid`` are low, and ``inj_ready`` is low. Once
 software has written the routing registers again and set ``ENABLE``, the
 receive buffers advertise their space and the links recover without a reset of
@@ -403,8 +405,10 @@
                                              255, same layout
 0x018    DATELINE         RW     0           dateline position ``p`` of each
                                              dimension, same layout
-0x01C    INJ_RESERVE      RO     0           reserved for the injection reserve
-                                             enable, reads 0 in this revision
+0x01C    INJ_RESERVE      RW     1           bit 0: ``RESERVE``, the injection
+                                             reserve is on (see `Injection
+                                             reserve`_). Other bits read 0 and
+                                             ignore writes
 0x020    CONTROL          RW     0           bit 0: ``ENABLE``, the router takes
                                              packets. Other bits read 0 and
                                              ignore writes
@@ -513,6 +517,51 @@
 remaining flits arrive after ``ENABLE`` is set again, and network packets into
 that turn buffer wait meanwhile.
 
+Injection reserve
+-----------------
+
+Bit 0 of ``INJ_RESERVE`` keeps the last free entry of turn buffers X, Y, Z and
+W for network traffic. While it is 1, an injected flit enters one of these turn
+buffers only while two or more of its entries are free. A network flit needs one
+free entry, as before. Turn buffer E has no injection source and is not
+affected.
+
+The reserve alone could keep an injected packet waiting for as long as a slice
+takes every entry that is freed. The turn buffer therefore keeps its round-robin
+order as if the injected head were eligible with one free entry. When the order
+reaches a waiting injected head and fewer than two entries are free, no new
+network packet is granted. The injected head is granted in the first cycle with
+two free entries, and the round robin then moves on as usual. As a result:
+
+* an injected packet waits for at most one packet of each network source of its
+  turn buffer, so at most one at Y, two at Z and three at W;
+* network sources ahead of the injected head in the round robin are granted as
+  without the reserve, and a network packet that holds the turn buffer keeps its
+  one-entry rule up to its tail;
+* inside an injected packet every flit waits for two free entries;
+* while the consumer of the turn buffer takes a flit every cycle, the wait for
+  two free entries leaves no idle cycle at the turn buffer's output, and
+  injection still moves one flit a cycle.
+
+The bit is a ``core_clk`` register reset by ``core_rst_n`` and written through
+the same path as ``CONTROL``. Let ``w = h + 4`` be the ``core_clk`` edge at
+which a write takes effect. The turn buffers arbitrate with the new value from
+the cycle that follows edge ``w``. The bit may be written at any time, also
+under traffic:
+
+* clearing it ends a wait for two free entries at once, and the injected head
+  can be granted from that cycle with one free entry;
+* setting it inside an injected packet makes the rest of that packet wait for
+  two free entries, and entries already taken are not given back;
+* no flit is lost, duplicated or reordered, and packets do not interleave.
+
+A core reset sets the bit to 1. From edge ``m + 3``, the first edge at which the
+core logic runs, the turn buffers apply the reserve, and a write taken at
+``m + 3`` takes effect at ``m + 4``. A write taken from ``k + 3`` to ``m + 2``
+gets ``SLVERR`` and is ignored, as for every register at 0x010 and above. A
+configuration reset alone leaves the bit as it is, and the first access after
+it, at ``cfg_clk`` edge ``m + 4``, reads or writes the kept value.
+
 Resets and the configuration interface
 --------------------------------------
 
