005 Hold margin and SRAM lead on run 001's placement
====================================================

Run 004's whole sign-off missed hold at FF by 2.7 ps on three scan inputs
behind input registers. A first pass with 8 ps of hold margin instead of 5
(run 005a) then left the ``u_rx_zm`` SRAM 39.9 ps ahead of its registers at FF,
short of 40 ps. This run took the same placement (run 001) through the back end
with both fixes:

* hold repair aims at 8 ps of margin, at the clock tree and at global routing,
* the SRAM taps aim at a 60 ps lead at FF instead of 55,
* a tap that leaves an SRAM short of its aim weighs three times as much as one
  that overshoots, because routing moved the estimated leads by up to 18 ps
  either way.

Whole sign-off of run 004
-------------------------

Run 004's whole run ended after 2 hours 3 minutes at 13.4 GB, with
``SIGNOFF FAIL``. Beside the failures that its record lists, these came in
later:

::

    FAIL  drc          3 of 4 items passed, 6934 s
          fail rule/M6.S.2: 8128 of 'Min. horizontal spacing between M6 : 40nm'
          at (184.06, 246.24) in rtr_core, ... stock blocks have none
    PASS  routing      6 of 6 items passed, 7174 s
    PASS  mutants      2 of 2 items passed, 7331 s
    ERROR sdc, exceptions, constrained, clocks
          error run: openroad had not finished after 60 minutes
    ERROR record       runs/signoff.csv has no row for rtr_core

The DRC markers lie at the columns of the grid's via stacks, like the router's
75,888, so they are the same M6 landings. The router's own checker leaves
spacing between supply shapes to DRC, which is why ``routing`` passes. The four
timing checks share one OpenROAD session, which took about 11 s for each of
the 2,526 data ports and reached port 305 in the hour, so they give no result
on this design within the default time-out.

Results
-------

========================== ============ ============ ============
item                       run 004      run 005a     run 005
========================== ============ ============ ============
hold margin, SRAM aim      5, 55        8, 55        8, 60
hold buffers               14,247       15,532       15,655
setup WNS (signoff)        +66.6 ps     n/a          +39.7 ps
hold WNS (signoff)         -2.7 ps      n/a          +0.8 ps
least SRAM lead at FF      40.9 ps      39.9 ps      43.8 ps
input register lead, FF    -2.0 to 20.8 -2.7 to 19.8 -2.1 to 23.9
output register lag, FF    -2.2 to 17.6 -2.4 to 18.2 -2.0 to 18.0
cfg_clk against core_clk   +4.9 ps      +5.1 ps      +3.9 ps
cell area (um2)            32,166       32,240       32,268
========================== ============ ============ ============

Run 005a had the new hold margin with the old SRAM aim, and 005 both. Sign-off
on run 005 (``--only slack,electrical``, 20 minutes):

::

    PASS  electrical   13 of 13 items passed, 1203 s
    FAIL  slack        36 of 38 items passed, 1209 s
          fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row
    figures: period_ns=1 setup_slack_ns=0.039652 hold_slack_ns=0.000763

Every path meets, and the two hold rows of ``signoff/pending`` are to go.
The clock offset check passes the SRAMs and the clock balance at both corners
and still fails the port registers. The tree builder places each register
within about 15 ps of its asked latency, so with the input registers asked for
22 ps at SS their leads span about 30 ps at each corner, from -2 to 24 ps at
FF and from 6 to 35 ps at SS.

Not run on run 005: the whole sign-off (the layout predates the third holding
word, see run 006).
