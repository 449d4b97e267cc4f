Layout 27: release 3.1
======================

Release 3.1 mends the soft mapper's constellation, the tracking of the
applied set, DONE and TESTED around a register reset, and the scan
chain-end rule (commits 2ef56f4 to 82ef1cd). The mended RTL synthesizes to
37,351 cells, 1,359 fewer than release 3.0's, nearly all of the difference
in units whose RTL did not change. The builds ran with eight threads unless
a row says otherwise.

Outline and the register block
------------------------------

The outline derived at 45% from the new netlist shrank to 2,503.3 x
1,615.7 um (layout-27a). There the placer put the register block at the
north end of the gap before the prior column, its global route overflowed
by 679 tracks at placement, and the ECO stopped on 155 antenna violations.
Release 3.0's core (2,489.5 x 1,585.8 um), which keeps the outline and pins
that the chip has, starts the new netlist at 44.5%. Its placement put the
register block in the same place (picture below, navy) and overflowed by
only 11 tracks, but the route stage's global route was 50 tracks over and
the detailed route ended three calls at 4, 3 and 2 violations, all at the
south-west corner of the north prior macro (1,937, 907 um), where the
channel's wires from the gap turn into the channel between the prior
macros (layout-27b). A fourth call might have closed it, but it was
stopped once layout-27e had closed.

Held to the north half of the east strip beside its AXI pins (design
review rows R9-1 to R9-7), the register block's 1,522 cells left the gap
to the canceller, the prior store and the self-test, and the routes closed
in one call each.

.. list-table::
   :header-rows: 1

   * - build
     - outline, register block
     - overflow at placement
     - route stage, first and last global route
     - detailed route
   * - layout-27a
     - derived (2,503.3 x 1,615.7 um), free
     - 679
     - 2,189 before rerouting
     - clean; setup -1.659 ns before the ECO, ECO stopped on antennas
   * - layout-27b
     - release 3.0's, free
     - 11
     - 50
     - 4, 3 and 2 violations after three calls; stage stopped
   * - layout-27d (trial)
     - release 3.0's, free, placement seed 2
     - 275
     - not run
     - not run
   * - layout-27e (trial, 3 and 6 threads)
     - release 3.0's, held to the strip's north half
     - 12
     - 24 and 24
     - clean in one call each
   * - layout-27
     - as layout-27e, eight threads
     - 12
     - 24 and 24
     - clean in one call each

.. image:: pictures/layout-27b-cts.png

The ECO
-------

Before the ECO, on sign-off's parasitics, setup was +0.194 ns, hold
+0.008 ns, and 16 pins were over the slew limit. The first ECO run
(layout-27f) failed like layout-26: its three detailed routes ended at 14,
17 and 11 violations, again at the north prior macro's corner, and one
antenna violation stopped it. The setup repair had resized 13 cells, but
it had also tried a buffering step and taken it back, and the router
reported that the repair removed the wires of 1,084 nets. The incremental
global route then rerouted 1,286 nets. Moving no cells, and then also
skipping the repair's last steps, left the count at 1,084 (layout-27g, two
runs stopped after the repair). With the repair held to sizing
(``ECO_SETUP_ARGS``, tools/), it resized the same 13 cells to the same
slack, 215 nets were rerouted, and every detailed route closed
(layout-27h). It gives up the 0.35 ns that the ECO aims at: the buffering
step was the one that would have gone further.

Sign-off of that ECO failed on two pins. Two clock gates of the output
FIFO, sdlclkp_1 cells that synthesis made, drove their trees' first
buffers at 0.783 and 0.729 ns of slew on sign-off's parasitics, against
0.75, because the ECO's slew repair leaves clock nets alone. Sized to
sdlclkp_4 within the ECO's first round, they changed which nets the router
took up and the corner left 4 violations again (layout-27i, stopped).
Sized after the last round, their moves lengthened a scan enable net to
0.76 ns on the flow's extraction. Sized in a step of their own after the
first round, with the next rounds repairing the scan enable, the layout
passes sign-off (layout-27, commit c7c5f89). But the gates, legalized with
every other cell locked, found room only 450 um away, near the next
leaf's gates, and their branches come 0.6 ns after the registers' mean:
the clock report fails with 0.957 ns of ``clk`` skew at ss against its
limit of 0.6 ns.

Letting the cells within 10 um of each sized gate move with it
(layout-27k, commit 01c819e) kept both gates where the tree built them,
but sign-off then failed its clock checks: 14 clock pins of the output
FIFO over 150 ps at tt (169.9 ps at ``u_out/storage[29][5]``). The clock
report still read 0.723 ns of skew at ss there, from a deep sub-branch
that the tree builder made for the channel store's bank 3 read
flip-flops, three buffers below a leaf buffer (5.42 ns against a mean of
4.98 ns). That change was taken back (commit b0abb59), so release 3.1 is
layout-27, which sign-off passes and the clock report fails. A fix has to
size the gates where they stand and shorten that sub-branch, in the
clock stage or by a tree ECO; neither was tried.

Result
------

Layout-27 passes sign-off at commit c7c5f89 with only the record check
failing, since runs/signoff.csv still held release 3.0's figures
(``SIGNOFF FAIL gibli_eq: 29 passed; failed: record``); commit d07577b
records the new figures. The clean run of release 3.1 is in Sign-off from
a clean checkout, section Release 3.1. Register-to-register setup at ss is
+0.272 ns (``make register-slack``), and the clock report reads, at ss, tt
and ff, a ``clk`` mean arrival of 4.989, 2.782 and 1.818 ns with 0.957,
0.551 and 0.369 ns of skew, and 1,038 tree cells.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-27
     - layout-24 (release 3.0)
   * - setup at ss, sign-off
     - +0.275 ns
     - +0.351 ns
   * - hold at ff, sign-off
     - +0.019 ns
     - +0.020 ns
   * - standard cell area
     - 540,980 um2
     - 551,202 um2
   * - power on the sustained workload (tt)
     - 123.6 mW
     - 126.6 mW
   * - wire length
     - 3.342 m
     - 3.321 m
   * - IR drop
     - 0.86% (15.4 mV)
     - 0.85%
   * - repair cells, hold buffers, crossing cells
     - 12,804, 217, 55
     - 12,307, 288, 184
   * - global route over: placement, route stage, ECO
     - 12, 24 and 24, 23
     - 8, 24 and 15, 8
   * - spare reach: gate, clk, axi_clk flip-flop
     - 198, 209, 448 um
     - 194, 217, 462 um
   * - datapath region density
     - 64.8%
     - 58.5%
   * - starting utilization
     - 44.5%
     - 45.3%

The setup slack misses the ECO's aim of 0.35 ns (see above). The datapath
region is denser than in layout-24, and its cause was not looked into. The
other open aims are in signoff/pending.
