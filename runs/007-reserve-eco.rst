Run 007: first injection reserve ECO on the routed base
=======================================================

This run develops the ECO stage (``make eco-reserve``) on the routed base of run
006. The RTL is a provisional patch written beside the stage, with the reserve
flop on the ``CONTROL`` write path, the reserve term and the fairness hold in
turn buffers X to W. The patch set in ``eco/`` landed after these runs, and its
first pass is listed at the end. Setup was timed at SS and hold at SS and FF on
the extracted layout of the ECO.

Method
------

We synthesize the patched RTL with the project's script and simulate both
netlists on 16,384 random patterns, with the outputs of flops, clock gates and
SRAMs and the input ports as shared sources by name and ``scan_en`` at 0. A sink
(a register input, a clock gate enable, an SRAM pin or an output port) whose
value differs has changed. Nets whose value is almost constant (fewer than 48
ones or zeros) are never used as cut points.

The new flop feeds the grant of four turn buffers, and the grant selects every
entry's write data, so 2,301 sinks change. Copying their cones would cost
thousands of cells, so the search first looks for re-driven nets: a net of the
new netlist that depends on the new flop, whose value with the flop held at its
off value equals a base net that reaches only sinks the new net reaches too.
That base net takes the new logic and its loads stay as they are. Sinks that
still differ in a simulation of the patched base get their new logic straight,
cut at base nets of equal value. Base cells that then drive nothing are removed.

Results
-------

========================================= ================ ===============
figure                                    without repair   with repair
========================================= ================ ===============
re-driven base nets                       17               17
sinks rewired                             407              407
cells added by the patch                  271              271
cells added by repair                     0                89
cells resized by repair                   0                47
cells added or moved                      271              407
cells removed                             207              207
nets routed again                         810              965
router markers on signal nets             0                0
setup WNS, SS (ps)                        -1,217           +11.8
hold WNS, SS / FF (ps)                    +35.9 / +12.5    +35.9 / +12.5
max slew violations                       yes (940 ps)     none
wall time of the layout step              about 75 s       76 s
========================================= ================ ===============

The base had +52.7 ps of setup and +7.4 ps of hold in run 006. Without repair,
copied gates kept the sizes that synthesis chose for their own loads, and one of
them now drives the write data of turn buffer W with a slew of 940 ps. Repair
is therefore on by default, restricted to the patch and the cells and nets that
it joins, with hold repaired to zero margin. With the flow's 8 ps hold margin
the first attempt padded 308 base endpoints that the change never touched (320
buffers), so that margin is not used here.

Open items
----------

* The change is over the limit of 300 cells added or moved: 407 with repair.
  The re-driven nets cover the grant of turn buffer X and the injection terms,
  but synthesis built the grant of turn buffer Y differently in the two
  netlists, and its 352 write data sinks are rewired one by one. A search that
  covers a net's sinks with several base copies of it was tried and gave more
  cells (580 to 1,048), and is kept behind ``--cut cover``.
* With the patch set of ``eco/``, the search adds 384 cells before repair
  (2,279 changed sinks, 924 rewired), also over the limit.
* Equivalence checking of the ECO netlist against the provisional RTL was
  started and had not finished when this record was written. No scan shift
  simulation has been run on the ECO netlist yet.
* The sign-off run of revision 2 has not been run.
