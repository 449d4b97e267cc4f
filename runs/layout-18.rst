Layout 18: the released arrangement at 1.553:1, carried to sign-off
===================================================================

Layout-17 left the released arrangement at 1.551:1 routed but not signed
off: setup missed by 0.149 ns at the coefficient loads of the sequencer, 64
pins missed the slew limit on the ECO's buffers, two AXI inputs lost their
buffer, and the global routes before the two detailed routes had 3 and 309
tracks over. This run found the cause of each, changed the flow and the
floorplan, and carried the layout to sign-off. The netlist and the RTL are
unchanged (RTL frozen at a58ef9e), so the loop latency stays at 18 cycles.

Runs in the build folder used eight threads, trials in scratch folders four
to seven. Overflow is counted in tracks over the adjusted capacity, at the
placement's global route and at the global routes before the first and
the last detailed route. Setup is the flow's worst slack at ss with OCV,
uncertainty, scan flip-flops and clock gates, with ``test_mode`` out of
case analysis, so that the reset bypass is timed too.

Coefficient loads
-----------------

The ten setup misses of layout-17 were loads of ``u_seq/coef`` from the
AXI registers, across ``axi_clk`` to ``clk``. The crossing carries 0.35 ns
of hold uncertainty, and the hold repair mended the short path from
``u_regs/coef`` by delay cells on the load flip-flop's D pin, after the
``a22o`` multiplexer whose select is the load enable. The enable reaches
the 112 coefficient flip-flops through a 9 ns tree, so the delay cells
(2.5 ns at ss) landed on the long path too.

Before each hold repair the flow now walks the shortest path of every
crossing endpoint that misses the hold margin, and puts one delay cell on
the input pin of that path with the most setup slack, if 3 ns stay
(``flow/crossing_hold.tcl``). At the coefficient loads that pin is the
multiplexer's data input, which the enable does not pass. On the layout-17
placement the tree stage placed 152 such cells in two rounds, and setup
after routing went from -1.149 ns to +0.710 ns.

The two AXI inputs without a buffer (``s_axi_wdata[5]`` and ``[11]``) had
lost it to the placement's own setup repair, before the stage kept the
input buffers. The stage now puts a buffer back on any input that lost it
(none on the layouts below).

Routing after the routed hold repair
------------------------------------

After the first detailed route the flow repairs hold on the extracted
wires and routes the touched nets again. That incremental global route
runs three rounds around the fixed wires of all other nets, and left 257
to 309 tracks over; more rounds (50 and 150 asked) changed nothing. A full
global route of the same cells left 10 tracks in a trial and 1 to 2 in the
build, so the flow now removes every signal wire after the routed repair
and routes the design again from the start (``routed_repair_reroute``).
The slew repair on the first route's wires then put its buffers along
wires that the second route no longer took (one buffer 60 um off a 14 um
net), so with the full route the ECO repairs slew and load alone.

Crossings over the north prior macro
------------------------------------

With both prior macros flush with the core edge (layout-17's setting), the
build with the two changes above had 0 tracks over at placement, 1 and 2
before its detailed routes, 0 violations and +0.258 ns of setup after
routing. Sign-off of the route passed setup but found 164 pins over the
slew limit, and three ECO rounds on the ECO's own extraction added 196, 194
and 190 cells without converging.

The cause is the register block. It sits at the north end of the gap
before the prior column, and the AXI, reset, scan and ``irq`` pins are over
the east strip, so 107 nets cross over the north prior macro: 53 port
buffer nets, 27 between port buffers and the block and 23 inside the
block. The SRAM blocks met1 and met2 everywhere and met3 in a band across
its whole width, so only the 16 um die margin above it crosses it, about
70 horizontal tracks. 71 nets used it, and 40 others went round through
the channel with 2.2 to 2.8 mm of wire for spans of 0.45 to 1.2 mm. Their
buffers could not meet the slew limit.

.. list-table:: Trials on the crossing, each routed to the end of the route stage
   :header-rows: 1

   * - trial
     - change
     - overflow: placement / first / last global route
     - detoured nets after routing
     - decision
   * - pins-gap
     - AXI, reset, scan and ``irq`` pins over the gap before the prior
       column, above the register block
     - 2,622 / 2,521 / 2,516
     - not counted
     - off: the port wires and buffers crowd the MMSE's gap
   * - pins-prior-west
     - those pins over the west 150 um of the north prior macro
     - 904 / 1,025 / 932
     - not counted
     - off: 98 nets behind the macro with 65 tracks to leave by
   * - north-9
     - north prior macro 9.04 um below the core edge, its edges 0.8 um
       above the 6.9 um gcell grid
     - 64 at placement, in the margin above the macro
     - not counted
     - off: too few tracks over the macro
   * - north-8
     - north prior macro 8 um below the core edge
     - 14 / 7 / 16
     - 2
     -
   * - north-12
     - 12 um
     - 1 / 12 / 12
     - 4
     - taken
   * - north-16
     - 16 um
     - 1 / 23 / 31
     - 1
     -

A 12 um corridor adds about 50 tracks over the macro and narrows the
channel between the prior macros from 200.5 to 188.5 um. The trials'
figures move by tens of tracks from one placement to the next, so the
corridor was chosen for the detours, which all three depths cured. The
ECO on the north-12 trial (on its own extraction) converged in three
rounds: 45, 3 and 0 cells.

A thinned channel before each gap's mouth (``mouth_channel_density`` 40)
was tried at the flush setting in a floorplan trial: 5 tracks at placement
and 76 before detailed routing, against 0 and 1 without it. It stays off.

Layout at 1.553:1
-----------------

The build (``make``, eight threads) with ``prior_corridor_north`` 12:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - die 2,483.5 x 1,599.4 um (1.553:1, 3.97 mm\ :sup:`2`), core
       2,463.3 x 1,566.7 um, channel 200.5 um and 188.5 um between the
       prior macros, east strip 119.8 um
   * - placement
     - 1 track over at the north prior macro's channel corner; setup +0.284
       ns; starting utilization 45.3%; datapath region 56.6%
   * - clock tree
     - 14 AXI clock delay cells; setup +0.321 ns, hold +0.055 ns
   * - global routes before the detailed routes
     - 9 tracks over before the first, 12 before the last (after the
       routed hold repair and the full route)
   * - detailed route
     - the first call left 44 shorts and spacing violations at the prior
       macros' corners ("more nets than tracks"), and a second call
       closed them; the last route closed in one call
   * - detours
     - 14 nets went round after the last route; routed again first, 2
       were left
   * - route
     - setup +0.112 ns and hold +0.095 ns on the flow's extraction
   * - ECO
     - sign-off of the route passed setup and failed slew at 35 pins
       (hold buffers of the routed repair on wires that the full route
       lengthened); four rounds added 69, 18, 8 and 1 cells and ended at
       +0.068 ns with no slew or load violation on the ECO's extraction

The first attempts at this build show why the last two flow changes were
made. Before the detailed route was called again, the first call's 44
violations stopped the stage at extraction. Before the detours were
routed again, the ECO left one net of the canceller's queue select 2.5 mm
long for a span of 80 um, and setup at -1.41 ns. Before the routed slew
repair was left to the ECO, its buffers on the first route's wires gave
the ECO a chain of 17 buffers on one ``u_load`` net and a setup miss of
0.97 ns at sign-off.

Sign-off
--------

``signoff run`` on the build's layout (commit bcf3be6, with ``--record``)
gave ``SIGNOFF PASS gibli_eq: 29 passed``
(``runs/excerpts/signoff-layout18.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - layout-18
     - layout-16 (release 1.0)
   * - die
     - 2,483.5 x 1,599.4 um, 1.553:1, 3.97 mm\ :sup:`2`
     - 2,465.1 x 1,613.0 um, 1.528:1, 3.98 mm\ :sup:`2`
   * - setup, func at ss / tt / ff
     - +0.173 / +2.203 / +2.954 ns
     - +0.552 ns at ss
   * - setup, shift at ss
     - +7.140 ns
     - +7.605 ns
   * - hold, worst (ff)
     - +0.074 ns
     - +0.114 ns
   * - clk mean arrival at ss / tt / ff
     - 5.96 / 3.26 / 2.16 ns
     - 5.05 / 2.78 / 1.85 ns
   * - clock skew, port skew, clock pin slew
     - 0.548 ns, 0.308 ns, 98 ps
     -
   * - static IR drop
     - 0.87% (15.6 mV)
     - 0.74% (13.2 mV)
   * - power on the sustained workload (tt)
     - 126.7 mW, 65.1 mW in the SRAMs (estimate)
     - 122.8 mW
   * - cell area (placed cells)
     - 529,998 um\ :sup:`2` (50,815 cells)
     - 523,724 um\ :sup:`2`
   * - wire
     - 3.35 m
     - 3.09 m

Setup at ss is 0.38 ns below release 1.0's and the clock arrives 0.9 ns
later at ss, because the tree reaches the same registers over the longer
wires of a narrower channel. The worst setup path is in the canceller's
queue select, as before.

The project's own checks on this build: the floorplan check passed (die
1.553:1 within 1.55 to 1.65, starting utilization 45.3%, pins on their
edges), and the congestion check reported the three global routes as open
items: 1, 9 and 12 tracks over (``signoff/pending``). ``make signoff`` on a
clean checkout of commit 7fcb300 rebuilt the same ``final.def`` and passed
all 24 steps (``runs/signoff.rst``, section Release 1.1).

Open
----

- Global routes before detailed routing: 9 and 12 tracks over, and 1 at
  placement. The overflow sits where the channel narrows at the prior
  column and at the macros' corners. More rounds of the global router left
  the same figure, a thinned channel at the gap mouths raised it, and the
  corridor depths moved it between edges by tens of tracks. With the
  register block west of the north prior macro and its pins east of it,
  the crossing needs the corridor, and the corridor narrows the channel at
  the prior column. These are the three attempts on this arrangement at
  1.55:1, so the item stays open with its best figure.
- The datapath region at 56.6% against 55%.
