Design review
=============

Before any design work the architecture plan went to reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it step by step and reported only the faults they could show. The
specification carries the fix of every finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 17-flit packet turning from X into Y. The turn queue sat at the center
       behind registered hops with its own credits, which took four cycles to
       return, so two entries moved 500 flits in 1,000 cycles. Every turn,
       injection and ejection were capped the same way.
     - high
     - The turn queue sits beside the allocator of its slice, where its round
       trip is two cycles. The one-cycle loop runs from the queue head to the
       turn buffer and back, and the flit crosses in the cycle of its grant.
     - ``+test=workload`` (``min_flits_per_kcycle`` over every output and turn
       buffer), ``+test=turns``, ``make turn-flow`` (each turn buffer's own
       writes and reads in saturated windows, with one source and with all of
       its sources)
   * - DR-2
     - A packet with one turn counted nine stages against a budget of eight,
       and the row for a further turn left a stage out.
     - high
     - A stage table in which a turn costs two stages. Wire stages are allowed
       only before the first allocation or after the last.
     - ``+test=latency`` (``latency_margin_cycles``, zero to three turns, host
       paths)
   * - DR-3
     - VC0 drains its backlog in every read cycle while VC0 flits keep
       arriving, and a single-flit VC1 packet shifts the pairing phase of VC0.
       The next VC0 pair completes in a read cycle and a flit is overwritten,
       or the output loses a cycle for good.
     - high
     - One write staging word per buffer, shared by both VCs, with the fixed
       write and read schedule kept.
     - ``+test=odd_lengths``, the receive buffer unit bench
   * - DR-4
     - With ``ej_ready`` registered at the pin, the ejection buffer learns of a
       transfer a cycle late and loads a new flit only every second cycle.
     - high
     - ``ej_ready`` drives the load enable of the ejection output registers
       directly, as a written exception to registering every port bit.
     - ``+test=workload`` (ejection at 1,000 flits a kcycle),
       ``+test=backpressure`` (random ``ej_ready``)
   * - DR-5
     - After a core reset in mid-traffic the counters of the router returned
       to 64 while a neighbour still held 40 of its flits, so it could overrun
       the neighbour. The neighbour lost the credits of 50 discarded flits, and
       a partial packet left its output allocated.
     - high
     - Receivers advertise their space after a reset and on link up. Sender
       counters are zero after a reset and while the link is down. Each link
       has ``up`` inputs, and a packet cut off by a link going down is
       completed with filler flits and counted.
     - ``+test=core_reset``, ``+test=link_down``, the link credit model check
   * - DR-6
     - ``inj_ready`` and the AXI ready outputs were still high at the first edge
       at which the reset acted, so a flit or an AXI write was accepted and then
       cleared.
     - medium
     - Ready outputs fall one cycle before the logic behind them enters reset
       and rise only after it has left. ``cfg_rst_n`` is also the interface
       reset of the AXI master.
     - ``+test=ready_reset``
   * - DR-7
     - A lone configuration reset returned the coordinates to their reset
       values under traffic. Packets were ejected at the wrong node or bounced
       between two routers until the buffers deadlocked.
     - medium
     - Routing registers, counters and the later reserve enable are
       ``core_clk`` registers reset by ``core_rst_n``. The ``cfg_clk`` domain
       holds only the AXI interface and the read path.
     - ``+test=cfg_reset``
   * - DR-8
     - With a three-cycle round trip, depth 3 leaves an injected packet two
       entries once the reserve needs two free, and injection runs at two
       thirds of the rate. Sizing the depth by cell count also moved a
       throughput parameter by an estimate.
     - medium
     - ``TURN_DEPTH`` is at least the round trip plus the reserved entry, 4.
       The cell-count rule picks only among depths that meet this bound.
     - cell counts at each depth in the run record of the first synthesis,
       ``+test=workload`` with the reserve on in the ECO revision, the
       turn-buffer model check
   * - DR-9
     - The registers and output selection of two link buffers needed about
       630 um2 in a 1,045 um2 buffer channel, with 1,040 SRAM pins on its
       faces. The widths of the center band added to 204 um in a 196 um core.
     - medium
     - The buffer channel is about 32 um wide, and the center band has one
       105 um region between the host and ejection SRAMs for the host logic and
       the turn column.
     - the placement and global-route run record in ``runs/`` (congestion over
       the buffer channels and SRAM pin edges)
   * - C-1
     - An SRAM clock offset sized at SS shrinks by nearly half at FF, where
       clock buffers are nearly twice as fast, and SRAM input hold is lost
       there.
     - low
     - The offset is stated at FF, at least 40 ps.
     - hold at FF in sign-off
   * - C-2
     - With a zero minimum input delay, input port registers on the mean clock
       need a hold buffer on each of some 1,200 inputs.
     - low
     - Input port registers take their clock 10 to 20 ps ahead of the mean.
     - port budgets and hold at FF in sign-off
   * - C-3
     - The SRAM pin count was given as 519.
     - low
     - 520 signal pins and a clock, which sets the 1,040 pins on each buffer
       channel.
     - the placement and global-route run record in ``runs/``
   * - L-1
     - Found by the bench after the plan's buffer was built. Odd-length
       packets alternate VCs toward one output under backlog. At a VC switch
       the new VC had one holding word left and its next read two cycles away,
       so ``tx_xm`` idled inside a packet (1,495 flits in 1,500 cycles).
     - high
     - Three holding words a VC in a two-VC queue, since the late ``pop``
       cannot steer the read slot (4,128 flops).
     - ``+test=odd_lengths``, the ``switch`` case of the receive buffer unit
       bench
   * - L-2
     - The first synthesis gave about 76,000 cells against the plan's 50,000,
       and 83,000 with the fix above, most of it in the link buffers' queues
       and lanes.
     - medium
     - None in this revision: the flops serve the one-flit-a-cycle lanes. The
       outline is set from the synthesized area at 46%.
     - run 001 and the synthesis count at RTL freeze
   * - L-3
     - With the third holding word, one band's two link buffers keep about
       5,200 scan flops (1,890 um2) against 1,690 um2 of buffer channel, so
       cells spill east of column B and more than the selected lanes cross it
       on M6.
     - high
     - Not fixed in this revision. Each region is to be sized from the
       synthesized area of its own units at RTL freeze.
     - the routing runs in ``runs/`` (M6 congestion over column B)
   * - L-4
     - Two outputs of one slice can lock onto the two lanes of one receive
       buffer (a continuing VC0 packet and a turning VC1 packet of ``rx_xm``
       while turn buffer X feeds ``tx_xp``). With one pop a buffer a cycle,
       ``tx_xp`` then moves about 670 flits in 1,000 cycles.
     - medium
     - A pop rule. When both lanes of a buffer can move, the VC that holds an
       output for which another input waits is popped, otherwise the VCs
       alternate. ``tx_xp`` moves 1,000 flits, and the turning flow gets the
       cycles in which ``tx_xp`` serves the host.
     - ``+test=shared_lanes`` (``shared_lanes_flits_per_kcycle``)
   * - L-5
     - Found by the formal check of the flit queue. A VC popped every cycle
       while its own flits arrive, with older flits in the SRAM or staging word,
       can drain its holding words before the staged word is written and read
       back. The lane then misses one cycle while the VC holds flits, and a
       flit loaded from the input in that state would pass older ones.
     - low
     - None in this revision. The lane never loads from the input in that
       state (proved), so order is kept, and the sustained form of the pattern
       does not return to it. The single idle cycle stays listed.
     - ``make formal``, the receive buffer unit bench (``starved``),
       ``+test=shared_lanes`` (``starved_lane_flits_per_kcycle``)

Second review
-------------

A second reading of the plan and the requirements, after the RTL was written,
gave five more cases. Each was then run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - After a lone core reset the routing registers are back at their reset
       values, but the receive buffers advertise their space and ``inj_ready``
       rises as soon as the links are up. A neighbour's packet for this node is
       then forwarded instead of ejected, or put on the wrong VC at a dateline,
       before software can restore the registers.
     - high
     - A ``CONTROL.ENABLE`` bit in the core domain, cleared by core reset.
       Until software sets it, no receive buffer returns a credit and
       ``inj_ready`` stays low. Software writes the routing registers first.
     - ``+test=core_reset``, ``+test=axi``, ``+test=ready_reset``, the receive
       and host buffer unit benches
   * - R-2
     - The rest of a packet cut by a link failure or a core reset arrives later
       without its head, for example from a host that was not told of the core
       reset and goes on with flit 6. The buffer took the first body flit as a
       head, so a data word became a route.
     - high
     - Each link and the injection port expect a head after a reset, on link
       up and after each tail. A body flit that arrives there is dropped and
       counted as an error, and on a link its credit is returned.
     - ``+test=errors``, the receive and host buffer unit benches
   * - R-3
     - The receiver advertises its space once, when its ``rx_up`` rises, and the
       sender ignores credits while its ``tx_up`` is low. If the receiver's end
       comes up first, the early credits are lost for good, and a VC left with
       fewer than 17 credits never sends a long packet.
     - medium
     - A link-layer rule in the interface note: the sender's ``tx_up`` rises at
       the same edge as the receiver's ``rx_up`` or earlier.
     - ``+test=link_down`` (sender's side 50 cycles ahead in both
       directions), the link credit model check
   * - R-4
     - With the injection reserve on, a slice that takes every freed entry of a
       turn buffer keeps its free count at one. The reserve masks the injected
       request at each packet boundary, and round-robin grants the slice again,
       so injection waits as long as network traffic lasts.
     - medium
     - A rule for the ECO: once round-robin reaches a waiting injected packet
       that the reserve masks, no new network packet is granted until two
       entries are free, and injection goes next.
     - the turn model check (no-fairness variant caught), the fairness cases
       at Y, Z and W of ``+test=reserve_fairness`` in the ECO bench; the rule
       is restated in ECO-1
   * - R-5
     - With one holding register a VC, odd-length packets that alternate VCs
       from one input toward one output leave an empty cycle at each VC switch
       (971 flits in 1,000 cycles).
     - high
     - Already handled by three holding words a VC (row L-1).
     - ``+test=workload`` (both VCs of ``rx_zm`` with 17-flit packets for
       ``tx_zp``, 1,000 a kcycle), ``+test=odd_lengths``

Interface error cases
---------------------

Defining the outcome of malformed input and of register writes under traffic
from the RTL gave two more cases. The RTL was frozen by then, so both stand as
written in the interface note.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - A sender puts a body flit of a VC0 packet on VC1. The receive buffer
       keeps the flit with its head on VC0 and returns its credit on VC0, while
       the sender took it from VC1. The sender then holds 65 VC0 credits
       against 64 entries and 63 on VC1. If it spends the extra credit while
       VC0 is full, the flit is an overrun and the link is undefined until a
       core reset.
     - medium
     - None in this revision. The interface note requires the link to go down
       and up after ``RX_ERRORS`` grows, which advertises 64 a VC again.
     - ``+test=errors`` (per-VC counts 65 and 63 on ``rx_ym`` and ``rx_wp``,
       64 each after the link comes up again)
   * - E-2
     - The host injects a head with a length of 0 or above 17 and marks it as
       head and tail. The injection port checks only the type bits, so the
       flit is forwarded as a single-flit packet and counted nowhere at this
       router. The next router counts it on its receive link, and a packet for
       this node reaches the host uncounted.
     - low
     - None in this revision. The interface note states the outcome, and no
       credit or buffer entry is lost.
     - ``+test=errors`` (lengths 0 and 20 typed as single flits, ``INJ_ERRORS``
       unchanged)

Closure review
--------------

A reading of the frozen design, its layout and the sign-off results of run 006
gave eight more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The sign-off's timing audit, which the ``sdc``, ``exceptions``,
       ``constrained`` and ``clocks`` checks share, needs 150 to 180 minutes a
       mode on the routed block. Run 006 stopped it at 86 minutes and listed
       the four checks as faults of the command, which they were not.
     - high
     - Four times the default time-out (``patience = 4``), and the whole run
       started first, so that the four checks reach a verdict.
     - run 008 (whole sign-off)
   * - S-2
     - 26,508 hold cells on 31,643 registers, nine in ten on shift paths. The
       chains were cut by location before the tree, and 82% of the stitches
       joined flops of different clock leaves, up to 25 ps apart at FF.
     - high
     - Each chain takes the flops of one clock leaf in a row once the tree is
       built. 7,709 hold cells remain, 4,011 of them on stitches between
       leaves. The pre-route margin of 8 ps stays, since extraction read hold
       up to 7.3 ps worse than the estimate at global route.
     - run 007 (classes before and after, ``make hold-cells``), run 008
   * - S-3
     - The port-register windows of 10 to 20 ps lead and 0 to 30 ps lag were
       the plan's aims for the tree, not requirements, and the pending row
       measured the layout against them.
     - medium
     - The specification derives the window from hold at the ports, which
       sets each register's lower edge, and sign-off's 50 ps bar, which sets
       the upper. ``make skew`` measures the 50 ps edges and sign-off's hold
       check the lower ones. The aims stay as the tree's targets.
     - ``make skew``, sign-off ``clocks`` and ``slack``, run 008
   * - S-4
     - The reference model was cycle-exact only without contention, so
       arrival cycles and arbitration order between inputs went unchecked.
     - high
     - The model steps the buffers, slices, turn queues and turn buffers on
       the port inputs every cycle, and every transmit, ejection, credit,
       ``inj_ready`` and ``scan_out`` output is compared in every cycle of all
       twelve runs. The AXI outputs are checked for protocol, response and
       data only. The ``last_vc`` tie-order mutant of ``u_rx_yp`` passed
       every run, because no run reached a tied read slot after a cycle
       without a pop. The induction lemma that this state can't occur was
       false. The formal ``tie`` task reaches it 22 cycles after reset, and
       the tied read slot case drives that trace into ``rx_yp`` with one
       credit for each pop, so ``tx_ym`` idles for one cycle where the mutant
       would not. With the mutant applied to ``u_rx_yp`` in a copy of the RTL,
       ``+test=shared_lanes`` fails at ``tx_ym`` in both simulators, and so
       does the mutated design of the last sign-off run with its mutant 95
       selected. The sign-off mutants check itself has not been run again.
     - all twelve bench runs, ``make formal`` (``tie``), ``+test=shared_lanes``
       (tied read slot)
   * - S-5
     - The starved holding-word state of row L-5 costs one idle cycle at a
       port that should carry one flit a cycle.
     - low
     - Kept. The specification states the rule that produces it and its
       reason (Receive buffers), and the reference model follows it.
     - ``make formal``, ``+test=shared_lanes``
   * - S-6
     - The interface left open heads of length 0 or above 17, per-VC credit
       totals after a body flit on the other VC, and routing writes under
       traffic, and no run exercised the latency row of a further turn.
     - medium
     - Each outcome is written in the interface note and tested (rows E-1
       and E-2 for the two faults it exposed). A packet can turn twice inside
       a node only when it is addressed to the node itself (turn buffers X and
       E), and that path measures the two more cycles of the row.
     - ``+test=errors``, ``+test=latency``, ``+test=axi`` (routing writes
       at random edges under random traffic, with the cycle model and a
       scoreboard that takes each packet at a port of its window)
   * - S-7
     - The specification planned about 50,000 cells, while the frozen RTL has
       83,580 at the lowest usable ``TURN_DEPTH``.
     - low
     - The specification counts the registers by unit (section Size). No
       function was added or removed.
     - synthesis at RTL freeze
   * - S-8
     - The core was 4:3, but equal margins made the die 228.366 x 300.510 um
       (1.316:1), and the die is what integration sees.
     - low
     - A 4:3 die of 226.638 x 302.670 um (1.3355:1) around the same core,
       within the outline's area goal, and narrower supply rings to fit the
       east and west margins.
     - run 007, the floorplan check

Review of the injection reserve ECO
-----------------------------------

The ECO changes the arbitration of the turn buffers, so its plan was reviewed
from the specification, the interface note and the ECO plan alone. Each case
below was worked cycle by cycle through the plan as it stood. The ECO section of
the specification now carries each fix, and no RTL of the ECO exists yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - Turn buffer W at depth 4. The X slice sends 17-flit packets back to back
       and keeps the free count at 1 while the W slice stalls on credits, Y and
       Z are idle, and an injected head for W waits. After each X head the
       round robin starts at Y, so its pointer never reaches injection. Read as
       "the priority reaches the injected packet", the hold never begins and
       injection waits as long as X sends, which is R-4 again at Z and W. The
       plan's other wording (injection ahead of the source) holds X.
     - high
     - The hold is defined by the order. The injected head takes part in the
       base round robin with one free entry, and when it wins with fewer than
       two free, nothing is granted and the order stays.
     - turn model check (pointer-hold variant caught by the bound of two
       packets), the turn buffer W case of ``+test=reserve_fairness``
   * - ECO-2
     - Turn buffer Y at depth 4, an X packet of 17 flits in progress, one free
       entry, and an injected head arrives. The owner's head grant moved the
       order past injection, so injection is ahead of the owner, and by the
       plan's hold terms (injection request, free count, order) the owner's next
       flit is refused with an entry free. The buffer is locked to X, so nothing
       is granted, and the network packet loses the entry kept for it.
     - medium
     - The hold acts at packet boundaries only. Inside a packet only the owner
       is eligible, a network owner with one free entry and an injected owner
       with two.
     - turn model check "network packet held inside the packet"
       (hold-in-packet variant), the in-packet case of
       ``+test=reserve_fairness``
   * - ECO-3
     - The flop is reset "like the other routing registers", which places it in
       the configuration block on the south side. The turn column is more than
       110 um away, about 120 ps at the loop budget's 100 ps per 90 um, so the
       bit reaches the injection grants about 200 ps after the clock, later
       than the network requests (180 ps), and the wire alone uses up the
       50 ps of margin.
     - high
     - The flop is placed beside the turn column. Its write from the
       configuration block and its read back are whole-cycle paths outside
       the loop.
     - planned timing run of the ECO (slack at SS from the flop through the
       injection grants)
   * - ECO-4
     - "An existing clock leaf and scan chain" allows a gated leaf, where a
       write at an edge with the gate closed is lost and the reset to 1 needs
       the gate open, and allows chain 15 of the configuration block, which
       would put a ``core_clk`` flop on the ``cfg_clk`` chain.
     - medium
     - An ungated ``core_clk`` leaf of the turn column (the one of the free
       counts, locks and round-robin orders), and the chain among 0 to 14
       whose strip holds the turn column, between two flops on that leaf.
     - scan shift check of the ECO netlist (every chain, one flop more),
       ``+test=ready_reset``, ``+test=core_reset`` and the writes under
       traffic in ``+test=reserve_fairness``
   * - ECO-5
     - A write must take effect at ``h + 4``, one edge after the core side
       takes the access. The base ignores writes to ``0x01C`` and keeps no
       write strobe register for it. One new flop loaded from the request
       decode takes effect at ``h + 3``, one edge before every other register
       and the reference model, and a strobe register would be a second flop.
     - medium
     - The ``CONTROL`` write strobe register decodes both addresses, and
       request address bit 2, still held at ``h + 4``, selects
       ``INJ_RESERVE`` or ``CONTROL``. The read path gains bit 0 at ``0x01C``.
     - ``+test=axi`` and ``+test=ready_reset`` of the ECO bench, and the
       capacity case of ``+test=reserve_fairness``, whose reference model takes
       the bit from the cycle after ``h + 4`` (a copy that writes it at
       ``h + 3`` fails there)
   * - ECO-6
     - The 50 ps of setup slack planned on the injection request paths is
       "about the delay of the compare and gate". In the SS Liberty one
       ``AND2x2`` with a 40 ps input slew takes 45 to 47 ps into 2.9 fF and 53
       to 55 ps into 5.8 fF, 47 to 58 ps with 5% OCV, so a gate in series uses
       the whole margin before the wire to the free space beside the turn
       column.
     - medium
     - The reserve term is formed from registers and enters a copy of the
       injection eligibility that feeds only the injection grant. The series
       cost is one more gate input, about 15 ps (``AND2x2`` to ``AND3x1``,
       rising, 2.9 fF), which leaves about 35 ps for wiring.
     - planned timing run of the ECO (at least 50 ps on the routed base before
       the change, no negative slack after)
   * - ECO-7
     - For the second revision the interface note gave ``INJ_RESERVE`` as
       read-only and the turn-buffer order as plain round robin, so a bench
       written from it cannot predict when injected and network packets leave
       a turn buffer under the reserve.
     - low
     - The interface note gives the register for both revisions, the rule of
       the reserve and its hold, and the edge from which a write acts.
     - every run of the ECO bench, whose reference model follows the reserve
       and its hold, with every port compared in every cycle

Review of the credit fix
------------------------

Release 1.0 keeps fault E-1, a body flit on the other VC that moves a credit
between the sender's counters. The fix for release 1.1 changes the link
protocol, so its plan went to a reviewer with the specification, the interface
note and the plan alone. The plan kept the flit on its head's VC, returned its
credit at once on the VC that the sender charged, let the head's VC go into
debt, and refused a head on a VC in debt with more than 47 flits held. Each
row below was worked through that plan, and the interface note of the fixed
revisions carries every fix. Two rows changed again when the RTL met the
limit of 300 cells and the timing of the head bit (CF-3).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CF-1
     - A packet ends with a tail on the other VC at edge ``e`` and the sender
       spends the extra credit on a one-flit head at ``e + 1``. If the debt
       lands with the credit of the other VC, at ``e + 2``, the head is
       checked against a VC that is not yet in debt and is written into a
       full VC, an overrun by a sender that spent only credits it held.
     - high
     - A one-cycle register per VC marks the moved flit from ``e + 1``, and a
       head is refused in that cycle too. The count takes the debt at
       ``e + 2``.
     - ``+test=errors`` of both fixed revisions (a moved tail and a head in
       the next cycle), broken copy ``refusal-late`` (refusal without the
       moved flit of the cycle before) fails it, variant ``no-refusal`` of
       both link models
   * - CF-2
     - The rules hold for a sender that checks the whole packet on the head's
       VC and charges each flit to the VC that it names. A VC bit changed
       after the sender's credit logic leaves the other VC one credit high.
     - medium
     - The interface note states the fault that the fix covers and what a bit
       changed on the way leaves behind, and that a flit sent without a
       credit leaves the link's credits undefined until a link down and up or
       a core reset.
     - the interface note of the fixed revisions; broken copy ``stray-credit``
       (a flit without a credit) is caught by the count range check of
       ``+test=errors``
   * - CF-3
     - Refusing only above 47 held flits drops packets that fit, and refusing
       only what cannot fit would need the length against the free entries.
     - medium
     - Neither. The length compare did not fit the ECO's 300 cells on eight
       links, and selecting the debt by the head's VC bit put the path from
       the head bit into the buffer's count 0.2 to 81 ps short in four layout
       trials. A head is
       refused while either VC of its link is in debt or was paid a moved flit
       in the cycle before. The debt is at most 16 entries and clears as the
       VC drains, so refusals follow a faulty sender's wrong-VC flit only.
     - ``+test=errors`` (refused heads on both VCs, counted in ``RX_ERRORS``
       and ``RX_FLITS``), broken copy ``refusal-named-vc`` (refusal by the
       head's VC only) fails it, both link models (every head on a link in
       debt refused, at a debt of one and of two entries)
   * - CF-4
     - A body flit on the other VC that arrives while that VC is full reads
       as an overrun if the check uses its sideband VC.
     - medium
     - The overrun check and the write use the packet's VC.
     - ``+test=errors`` (moved flit with the named VC full)
   * - CF-5
     - The link goes down in the cycle after a moved flit, with its credit on
       the other VC and its debt still pending.
     - medium
     - While the link is closed each count is set to its free entries, which
       discards both, as the sender's counters are zero then.
     - ``+test=errors`` (the link down one and two cycles after a moved flit,
       the link down and up with a VC in debt, a core reset with a debt of
       16), variant ``debt-kept`` of both link models (debt kept across a
       link down), the several-entry link model (a link failure and a router
       reset at a debt of two)
   * - CF-6
     - The plan gave the debt range as -60 to 64, and a count above 64 would
       read as a large debt that never clears.
     - low
     - With every head refused in debt, a debt comes from the moved flits of
       one packet only, so the count stays within -16 to 64 and its top two
       bits mark the debt. A count outside that range needs a flit sent
       without a credit.
     - ``+test=errors`` (a debt of 16 reached, and an assertion that no count
       leaves -16 to 64), the several-entry link model (debts of two and three
       entries from the moved flits of one packet, variant ``debt-one-bit``)
   * - CF-7
     - A headless flit that meets a full VC was an overrun without a credit in
       1.0, but after a moved flit an honest sender's refused packet can meet
       its VC full.
     - low
     - Every headless flit, refused heads included, returns its credit. On a
       VC in debt that credit pays the debt first.
     - broken copy ``headless-full-no-credit`` fails ``+test=errors``
   * - CF-8
     - A head of length 0 or above 17 typed as a single flit at the injection
       port (E-2) must be counted once and only for a flit taken as a head.
     - low
     - One error in ``INJ_ERRORS`` for a taken head with a bad length, also
       when typed ``{1, 1}``, and one error in all for a flit with several
       faults. Forwarding is unchanged.
     - ``+test=errors`` (lengths 0 and 20 typed as single flits), broken copy
       with the 1.0 injection count
   * - CF-9
     - "Within 4 cycles" no longer holds for the other VC's credits behind a
       backlog or for a VC in debt.
     - low
     - The interface note gives the credit timing of a moved flit and of a VC
       in debt.
     - ``+test=errors`` (every credit output compared with the cycle model in
       every cycle)
   * - CF-10
     - The note did not say at which edge a credit that is due to a VC in
       debt pays it, nor when the credit left over at the end of a debt is
       driven. The unit bench of the fixed receive buffer met the second
       point (random traffic, seed 1, edge 7093), where the buffer drives the
       surplus credit one edge after the debt ends.
     - low
     - The note now says that a credit pays at the edge at which it would
       have been driven, that no credit is driven at an edge while its VC was
       in debt before it, and that the surplus leaves from the next edge.
     - ``make buffers-credit`` (every credit edge compared with the note's
       rules, seeds 1 to 3), ``make buffers-credit-broken`` (every named case
       fails on the 1.0 buffer)
   * - CF-11
     - A freed entry's credit leaves within 4 cycles rather than at a fixed
       edge, so the port rules cannot tell whether a head sampled just after
       the last entry of a debt is freed is taken or refused.
     - low
     - None in the RTL. The note says that such a head may be taken or
       refused, and a sender must treat its packet as possibly lost.
     - ``make buffers-credit`` (heads in that window accepted either way, with
       the packet delivered whole or dropped whole)
   * - CF-12
     - A flit with the head bit inside a refused packet that names the other
       VC than the packet, once the debt is paid, is taken as a head on the VC
       that it names (a late head). The sender has charged the flits behind
       it to the packet's VC, but the router frames them as the late head's
       body flits, moved into the late head's VC. Where that VC has fewer
       free entries than the late head's length, those flits overrun it,
       although the sender spent only the credits it held, and the sender's
       count of that VC stays below its free entries after the drain (62
       against 64 in the unit case). Found by reading the interface note
       after the release run of revisions 1.1 and 2.1.
     - medium
     - None in revisions 1.1 and 2.1, whose layouts keep it; the interface
       and integration notes state it. A later revision could drop a refused
       packet by its head's length, so that no late head exists.
     - ``make buffers-credit`` runs the unit case ``late_head_other_vc`` as a
       listed miss; it fails (two flits overrun VC1)

Findings on release 1.0
-----------------------

A reading of release 1.0 before 1.1 found the faults below. None changes the
1.0 layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - The AXI outputs were checked for protocol, responses and read data but
       not compared cycle by cycle with a model.
     - medium
     - The cycle model has the configuration unit, and every AXI output is
       compared with it at every ``cfg_clk`` edge of every run. Where the
       interface note was silent it now gives the RTL's ready, response,
       ``STATUS`` and counter edges.
     - every bench run (``FIGURE axi_compared_cycles``), ``make bench-broken``
       (a model with the write response one cycle late fails ``axi``)
   * - R-2
     - Turn buffers were measured at the ports only.
     - medium
     - Each turn buffer's own writes and reads are counted in a probed build
       of the bench and held to 1,000 a kcycle while saturated.
     - ``make turn-flow`` (X, Y, Z, W and E at 1,000), ``make bench-faults``
   * - R-3
     - Routing writes under traffic were run only where no head was arriving.
     - medium
     - The interface note gives the edges at which a head takes its route and
       its VC after a write, and 120 writes at random edges under random
       traffic are checked against them for loss, duplication, order, credits
       and counters.
     - ``+test=axi``, ``make bench-faults`` (a scoreboard and two models that
       take the wrong edge fail)
   * - R-4
     - The ``last_vc`` tie-order mutant of ``u_rx_yp`` survived an induction
       that did not close and an 18-step comparison.
     - low
     - The tied read slot after a cycle without a pop is reachable from reset
       (a cover at cycle 22), and the two queues' outputs then differ. A
       directed case in ``shared_lanes`` reaches it at the ports.
     - ``+test=shared_lanes`` fails on the mutant, formal task ``tie``
   * - R-5
     - The hand-off SDC sourced the sign-off helper at its install path, so a
       chip flow could not read it.
     - medium
     - The views' SDC has each mean clock arrival resolved to its clock and
       reference pin on the routed layout of its revision, and is read back
       in a plain timing session that must match the flow's slacks.
     - ``make views`` (the check fails on a helper left in, an unresolved call
       and a wrong reference pin)
   * - R-6
     - The Liberty views of 1.0 were written without reading back the SPEF,
       so their arcs had no wire delays (``axi_arready`` clock-to-output 607
       against 768 ps at SS).
     - medium
     - The views session reads its extraction before writing the models.
     - ``make views`` of every delivered revision
   * - R-7
     - The README named a tag that the repository does not hold.
     - low
     - Each release is named by its commit, with a release history in the
       README and in each run record.
     - README
   * - R-8
     - ``make bench`` exited 0 on ``BENCH FAIL``, because the simulator's exit
       status does not carry the bench's verdict.
     - low
     - The target reads the run's last line.
     - ``make bench`` (passes ``errors``, fails an unknown run)
