Layout 17: an outline within 1.55:1 to 1.65:1
=============================================

Release 1.0 has a die of 1.53:1, against about 1.6:1 in the requirements
and 1.55:1 to 1.65:1 in the specification. Every earlier attempt kept one
arrangement, two rows of five macros around one channel, and changed only
gaps and margins. This run planned a different arrangement (the corner
arrangement in the specification's floorplan section), had the plan
reviewed (R3-1 to R3-6 in the design review), and judged it and the
present arrangement at the low end of the band, each on several placements
and global routes. The netlist is that of layout-16 (md5 a4e16bd), and the
RTL is unchanged, so the loop latency stays at 18 cycles in every trial.

Each trial ran with ``make floorplan-trial`` at four threads, from the
floorplan to the global route before detailed routing. Its settings are in
``runs/trials/``. Overflow is counted against the adjusted capacity, in
tracks. Setup is the worst slack at ss with scan flip-flops, clock gates,
5% OCV and 0.4 ns of uncertainty, on placement parasitics and on the
global routes after the repairs. The density is the floorplan check's
datapath region.

Corner arrangement
------------------

The prior macros stand unturned in the east corners with the loop logic
between them, and the store macros in two rows of four, mirrored in pairs
around shared gaps. The die is 2,547.1 x 1,564.0 um (1.63:1) and the
channel 165 um.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow at placement
     - before detailed routing
     - setup at placement / global route (ns)
     - density
   * - corner-1
     - as planned, request stages at the far end of each shared gap
     - 4,236
     - 6,370
     - +0.180 / -0.002
     - 56.5%
   * - corner-2
     - request stages at the gap mouths, north pins over an 82 um second
       gap, 21 um gap before the prior macros
     - 1,467
     - 2,071
     - -0.358 / +0.098
     - 56.9%
   * - corner-3
     - request stages in a band along the channel face, no rows beside the
       prior macros
     - 859
     - 1,155
     - +0.765 / +0.112
     - 59.9%

In corner-1 the first shared gap overflowed vertically along its whole
length (2,428 of 4,236 tracks), as R3-1 predicted: the loader's request
bus went up it and two macros' requests came back down. Stages at the
mouths (corner-2) moved the chain into the channel and halved the overflow.
The next hot spot was the gap before the prior macros, where canceller cells
in an 11 um strip of rows routed over the prior macros' corners (capacity
0). With those rows removed and the request stages along the channel face
(corner-3), what is left is structural. The shared gaps carry two macros'
port-0 data wires (64 in, 64 out) and the read join beside them, 185 tracks
over at 100 to 200 um from the channel. The channel, 165 um against 198 um
in the baseline, carries the same canceller cell side, the request and
join chains and the register block, 350 tracks over between x = 600 and
1,300 um.

.. image:: pictures/corner-3.png
   :width: 600

Baseline arrangement
--------------------

.. list-table::
   :header-rows: 1

   * - trial
     - die, channel
     - change
     - overflow at placement
     - before detailed routing
     - setup at placement / global route (ns)
   * - rows-156
     - 1.560:1, 198 um
     - as released
     - 41
     - 437
     - +0.470 / +0.215
   * - rows-156-neck
     - 1.560:1, 198 um
     - prior macros 10 um off the edge instead of 20
     - 3
     - 191
     - +0.868 / +0.276
   * - rows-156-split
     - 1.560:1, 198 um
     - prior pins north of the channel, output pins south
     - 2,752
     - 4,286
     - +0.574 / -0.023
   * - rows-156-strip
     - 1.560:1, 198 um
     - 10 um off the edge, strip held to 40% within 50 um of the channel
     - 9
     - 46
     - +0.408 / +0.419
   * - rows-156-flush
     - 1.560:1, 198 um
     - flush prior macros, strip held to 40%
     - 34
     - 30
     - +0.705 / +0.575
   * - rows-156-c5
     - 1.560:1, 198 um
     - prior macros 5 um off the edge, strip held to 40%
     - 21
     - 58
     - +0.641 / +0.449
   * - rows-155
     - 1.555:1, 201 um
     - 10 um off the edge, strip held to 40%
     - 27
     - 77
     - +0.394 / +0.117
   * - rows-155-flush
     - 1.551:1, 201 um
     - flush prior macros, strip held to 40%
     - 0
     - 1
     - +1.016 / +0.622

At 1.56:1 the released arrangement overflowed horizontally where the
channel narrows between the prior macros, which stood 20 um off the core
edges. Their die-edge faces carry only the six read control pins, which the
16 um die margin reaches, so the corridor was cut. Canceller cells that
spilled through the neck then crowded the strip beside the east pins, which
overflowed vertically there, and a partial blockage holds that part of the
strip to 40%. Moving the prior pins north and the output pins south made it
far worse, because the mapper and the output FIFO followed the pins and
the canceller filled the gap before the prior column. At 1.56:1 the
residue stayed at 30 to 60 tracks spread along the channel, with free
tracks at every edge. At 1.551:1, 3 um more channel, flush prior macros and
the thinned strip gave 0 tracks at placement and 1 before detailed routing.

.. image:: pictures/rows-155-flush.png
   :width: 600

Decision
--------

The corner arrangement keeps the loop short, but at 45% starting
utilization its shared gaps and its narrower channel carry more wires
than their tracks, and three placements left 1,155 tracks over. The
baseline at 1.551:1 is the only arrangement within the band that reached
the detailed router, and it was built to the ECO (below). It is not
released, and the build keeps the 1.53:1 layout of release 1.0, for the
reasons that close this record.

Layout at 1.551:1
-----------------

The settings of rows-155-flush were put into ``flow/settings.tcl`` and the
layout was built with ``make``. Its placement equals the trial's (same
DEF), but the clock tree came out different in the build folder, so its
routes differ from the trial's.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - die 2,480.8 x 1,599.4 um (1.551:1, 3.97 mm\ :sup:`2`), core 2,460.5 x
       1,566.7 um, channel 200.5 um, east strip 117.1 um
   * - placement
     - 0 tracks over, setup +1.016 ns at ss, datapath region 58.9%
   * - clock tree
     - setup +0.232 ns, hold +0.070 ns
   * - global route before the first detailed route
     - 3 tracks over at 3 edges (first global route of the stage: 5)
   * - global route before the second detailed route, after the routed
       hold repair (110 hold buffers)
     - 309 tracks over at 285 edges, all with free tracks
   * - detailed route
     - 0 violations, setup -1.149 ns at ss on the flow's extraction
   * - ECO on the route's partial sign-off
     - 207 cells added, 50 resized, setup +0.012 ns and hold +0.106 ns on
       the flow's extraction

The setup misses after routing are ten loads of ``u_seq/coef`` and
``u_seq/last_carrier`` from the AXI registers, which cross from
``axi_clk`` to ``clk``. The coefficient's own path from ``u_regs`` needs
about 0.15 ns of hold at ff, and the global route's hold repair put two
delay cells (0.76 ns at ff, 2.5 ns at ss) on the flip-flop's D pin, after
the multiplexer that also takes the load enable. The enable reaches the
coefficient registers through a chain of 19 buffers and inverters (9.2 ns
at ss), so the delay cells that serve the short path land on the long one.
The ECO mended it by resizing and rebuffering, with 0.012 ns left. A
lasting fix puts the hold delay on the coefficient input of the
multiplexer and buffers the enable as a tree.

The global route overflow before detailed routing is above the released
layout's one track at both points, so this layout does not meet the aim of
starting detailed routing with none.

Sign-off of the ECO's layout (``signoff run`` on the build, not a clean
checkout) failed on two checks, and passed the others it reached (lock,
design, structure, equivalence, testbench and gate-level runs, grid,
crossings, placement, macros, coverage, mutants, antennas, parasitics,
corners, routing, power, exceptions, constraints, clocks, SDC, IR drop and
LVS). The run was stopped before DRC and the remaining checks once the
verdict was settled (``runs/excerpts/signoff-layout17.txt``)::

    FAIL  slack  setup/func/ss_100C_1v60: -0.14873 ns, u_regs/enable$_SDFFE_PP0P_/Q
          to u_seq/coef[39]$_DFFE_PP_/D; 4 of 14225 endpoints miss
    FAIL  electrical  slew/func/ss_100C_1v60: 64 pins over; worst
          load_slew25422/A 2.366 ns (at most 0.75)
          capacitance/func/ss_100C_1v60: 1 pin over, u_regs/load_slew25733/X

Both come from the coefficient load: the ECO's long buffers on the load
enable missed the slew limit on sign-off's parasitics, and the path it
mended is 0.149 ns short there. The electrical check also found two AXI
data inputs (``s_axi_wdata[5]`` and ``[11]``) without their port buffer
after the ECO, which the next attempt must keep. Its
settings are ``runs/trials/rows_155_flush.tcl``, and ``make
floorplan-trial`` rebuilds it to the global route. Three changes come
before it can be released: hold delay placed on the coefficient inputs of
the sequencer's load multiplexers with the load enable buffered as a tree,
the global route overflow at both points before detailed routing brought
to zero, and a clean ``make signoff`` of the release commit.
