Layout 21: clock distribution trials for release 2.0
====================================================

Release 1.4's clock tree came from the layout tool's tree builder: 19 to
21 cells from the pin to a register, 1,546 tree cells, a mean arrival of
5.63 ns and 0.540 ns of skew at ss (sign-off). These trials looked for a
distribution with at most 4.0 ns of mean insertion and 0.30 ns of skew at
ss, with at most 900 tree cells. The netlist is release 2.0's (the RTL of
d208be3), placed with the released floorplan and settings.

Each trial ran the clock stage alone on the same placement, with four
threads. Figures are at ss on the placement's estimated wires, midway
between early and late arrival, over the 6,538 register clock pins and 12
SRAM clock pins, unless a row says the tool's own report. The trials ran
in scratch scripts that are not kept; the kept network is
``flow/clock_tree.tcl``.

Why the builder's trees are deep
--------------------------------

On release 1.4's settings the builder spaces its buffers about 300 um
apart on every net, which holds its slew aim of 0.12 ns (four fifths of
the 0.15 ns set on the clock paths), and builds binary levels above its
leaf clusters. The branch behind the canceller and MMSE gate, which stood
at the west end of the die, took 15 more levels, and every other branch
was padded to it.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - builder, release 1.4 settings
     - none
     - 1,441 + 34 buffers, 19 to 21 levels, mean 5.81 ns, skew 0.37 ns
   * - ``-clone_clock_gates``
     - the builder copies gates
     - 176 copies, latency 5.43 to 5.77 ns (tool's report), more buffers
   * - ``-distance_between_buffers 600``
     - longer nets allowed
     - no change: the slew aim sets the spacing
   * - canceller and MMSE gate in 8 copies by k-means
     - gate near its registers
     - gate 2.96 ns before its last register (4.54 before), same mean
   * - slew aim 0.4 ns, ``-max_sink_slew 0.2``
     - looser aim on inner nets
     - 969 + 47 buffers, mean 5.19 ns, skew 0.42 ns
   * - ``-no_insertion_delay``
     - no balancing behind gates
     - 15 to 41 levels, 7.5 ns of skew
   * - builder on every gate's net after copying the gates by region
     - local gated nets
     - 503 to 584 buffers, 14 to 16 levels, 4.4 to 4.5 ns (tool's report)

The builder's depth comes from its slew aim and its binary levels, not
from the floorplan, so the own network was tried.

Own network
-----------

The kept structure is described in the specification, section Clock
distribution. The trials on the way to it:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - own trunk, builder below the taps
     - builder on the tap nets and gated nets
     - the builder put 6 levels under a 229-sink tap and 10 under a gate of
       16 registers spread over 1 mm; latency 3.3 to 10.6 ns
   * - gates drive their registers
     - no leaf under a gate copy
     - ``sdlclkp_4`` reached 0.38 ns of slew at a register (0.075 pF)
   * - three cells to every sink
     - leaf buffers under the gates
     - 1,019 buffers, mean 3.78 ns (late), spread 1.2 ns
   * - delay cells in front of early taps and first-level cells
     - padding to the latest
     - each round raised the target: mean 4.44 ns, spread still 0.78 ns,
       286 delay cells
   * - buffers sized to the gates' stage delay, then to the median arrival
     - sizing, no padding
     - kept; mean 3.88 ns, spread 0.78 ns on the layout tool's timer
   * - bottom-up upper tree, quarter level, repeaters every 400 or 600 um
     - other trunks
     - no better: repeaters put 1.8 ns of skew in

The kept own network, routed and signed off in part (``routing``,
``antenna``, ``slack``, ``clocks``, ``electrical``) before the ECO:

.. list-table::
   :header-rows: 1

   * - figure, sign-off before the ECO
     - own network
   * - ``clk`` mean arrival at ss / tt / ff
     - 4.474 / 2.470 / 1.619 ns
   * - clock skew, port skew
     - 1.050 ns, 0.566 ns
   * - clock pin slew at tt
     - 273 ps at worst, 744 of 6,854 pins over 150 ps (``clocks`` fails)
   * - tree cells, gate cells
     - 747 (702 ``clk``, 45 ``axi_clk``), 447 gates (292 before)
   * - setup at ss, hold at ff
     - +0.336 ns, +0.099 ns
   * - hold buffers, crossing delay cells
     - 663, 201

What limits the own network
---------------------------

- The trunk nets are long. Each half cell drove 6 to 11 spines over its
  half of the die, 0.7 pF of wire, which took 1.2 ns, and the spines
  0.6 to 0.85 ns. Repeaters every 400 or 600 um and a level of quarter
  cells gave no better skew.
- The gates are weak. The largest clock gate, ``sdlclkp_4``, drives like a
  ``clkbuf_4``, so every gate copy needs a leaf behind it, and a gated
  branch is slower than the buffers beside it.
- The balancing sizes buffers on the placement's estimates. Routed, the
  skew came out at 1.05 ns, and the sizing had made 744 leaves so small that
  their registers' clock pins missed sign-off's slew limit.
- The first sign-off of the own network read a mean arrival of 2.14 ns and
  0.50 ns of skew, because its nets carried the names of their driving
  cells. Sign-off's parasitics then name internal nodes like pins of those
  cells, so 1,000 nodes were dropped and the clock nets had no wire. Nets
  are now named ``net_`` and the cell's name, and the figures above are
  the corrected ones. The equivalence check of that netlist had not ended
  after 36 minutes; with the names corrected it had not ended after
  8 minutes either, and the gate copies are the likely cause. Neither run
  was let to finish.

Released trees
--------------

The builder was kept, with three changes judged on release 2.0's placement:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - slew aim 0.4 ns on the inner nets, 0.2 ns at the register pins
       (layout-21b)
     - 969 + 47 buffers; sign-off before the ECO 5.14 ns, 0.40 ns of skew,
       but 269 and 441 tracks over in the global routes before detailed
       routing, most above the north prior macro, where the builder's
       wide rule on its longer upper nets took the tracks
   * - the same without the wide rule (layout-21c)
     - 12 and 30 tracks over; signed off at +0.804 ns setup, 5.33 ns and
       0.45 ns, 124.1 mW, but the core had been derived from the new netlist
       two sites narrow, so the die was 2482.6 um and the power sources of
       the configuration missed the straps (``ir`` failed)
   * - release 1.4's core kept (layout-21d)
     - a new placement: 1,107 tree cells, 5.76 ns and 0.45 ns before the
       ECO, 1,465 hold buffers
   * - leaves within 300 um, 0.3 ns of skew allowed (released)
     - on estimates 897 tree cells, 4.32 ns and 0.29 ns of spread, against
       1,107 cells, 5.14 ns and 0.18 ns at 250 um and 0.2 ns; 350 and
       400 um at 0.2 ns gave 4.58 and 4.86 ns, and 0.3 ns alone 4.16 ns
       with 975 cells

The slew aim above 0.4 ns changed nothing. Placement draws move these
figures: the same settings gave 5.33 ns and 5.76 ns of routed mean on two
placements that differ by two sites of core width.

Release 2.0 against release 1.4
-------------------------------

Sign-off figures come from ``make signoff-sky130`` of the build (the run
that recorded ``runs/signoff.csv``), release 1.4's from the clean run of
eaa5ae6. Cell counts come from ``scripts/cell_count.tcl`` on each final
database, overflows from ``make check-congestion``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - setup, func at ss_100C_1v60
     - +0.119 ns
     - +0.570 ns
   * - worst register-to-register setup at ss, port paths aside
     -
     - +0.568 ns (``u_canceller/slot_u_q[0][1][8]``)
   * - hold, worst corner (ff)
     - +0.084 ns
     - +0.080 ns
   * - ``clk`` mean arrival at ss / tt / ff
     - 5.63 / 3.08 / 2.04 ns
     - 4.83 / 2.70 / 1.77 ns
   * - clock skew, port skew, clock pin slew at tt
     - 0.540 ns, 0.290 ns, 97 ps
     - 0.397 ns, 0.218 ns, 112 ps
   * - clock tree cells, both clocks
     - 1,546
     - 897
   * - hold buffers, crossing delay cells
     - 1,453, 154
     - 939, 186
   * - repair cells (setup, slew, load, macro feeds)
     - 13,557
     - 11,091
   * - power on the sustained workload (tt), clock network
     - 127.6 mW, 15.5 mW
     - 121.2 mW, 12.3 mW
   * - global route overflow at placement, before the first and the last
       detailed route (tracks)
     - 2, 48, 54
     - 0, 5, 7
   * - datapath region density
     - 56.7%
     - 59.6%
   * - cells with an open output, spares aside
     - 6
     - 0
   * - spare reach: gate, ``clk`` flip-flop, ``axi_clk`` flip-flop
     - 207, 218, 373 um
     - 223, 236, 199 um
   * - cell area, wire length
     - 538,535 um2, 3.396 m
     - 511,116 um2, 3.080 m
   * - static IR drop
     - 0.87% (15.7 mV)
     - 0.86% (15.4 mV)

Setup gained 0.45 ns. The worst path of release 1.4 ran from the
``prior_valid`` port through three hold delay cells; release 2.0's lies
between canceller registers, and no port path is worse. Power fell by 6.4 mW, 3.2 mW of it in the clock network, with
649 fewer tree buffers and 514 fewer hold buffers. Release 1.4's six open
outputs were the two listed inverters, three tie cells and one more
inverter of the route stage's repair; with the diodes placed after that
repair there are none.

The worst setup and hold paths of sign-off are in
``runs/excerpts/layout21-paths.txt``. The setup path's launch clock runs
through ``u_gate_datapath/u_cell``, the RTL's canceller and MMSE gate,
which is an ``sdlclkp_1``: the builder sizes no gate, so its gated tree
starts from the weakest cell. Sizing the top gates up is not tried in this
release.

Not checked
-----------

The clock trials were judged on the clock stage's estimates at ss and, for
the released settings and the own network, on sign-off. None was repeated
with another placement seed, and the figures above move with the draw: the
same builder settings gave a routed mean of 5.33 ns and 5.76 ns on two
placements that differ by two sites of core width.
