Layout 22: area and power recovery, release 2.1
===============================================

Release 2.0 (layout-21, commit e5df14f) signs off at 121.2 mW on the
sustained workload at tt, with 11,091 repair cells, 939 hold buffers and
186 crossing delay cells in its 511,116 um2 of cells. Release 2.1 aims to
take back area and power that the repairs spent where timing did not need
it. This record starts from an account of those cells in release 2.0.

Release 2.0's repair and hold cells
-----------------------------------

The figures come from layout-21's final database and its sign-off run,
read by ``make repair-account`` and ``make power-split`` with four threads:

.. code-block:: sh

   make repair-account power-split THREADS=4 \
     LAYOUT_DIR=/var/cache/gibli-eq/base20/gibli_eq \
     SIGNOFF_DIR=/var/cache/gibli-eq/base20/signoff

The cells are sorted by the prefixes of ``scripts/cell_count.tcl``, so the
totals are the 11,091, 939 and 186 of the release notes. A cell counts at
the first stage whose netlist holds its name (``global_place.v``,
``place.v``, ``cts.v``, then the route stage's DEF, else the ECO). No name
left a netlist and came back, so no later repair reused an earlier name.
Setup slack is the worst through the cell at ss_100C_1v60 on sign-off's
parasitics with propagated clocks. Hold paths are timed at ff_n40C_1v95 the
same way. The three wire buffers of the route stage count with the logic.

Stages and calls
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - call
     - cells kept
     - the stage's log
   * - global_place
     - timing-driven global placement (its slew and fanout repair)
     - 6,709 rebuffer
     - 47,141 um2 of repair area (+12%)
   * - place
     - ``repair_timing -setup``
     - 1,289 rebuffer
     - 1,713 inserted, 2,518 removed
   * - place
     - ``repair_design``
     - 284 load_slew, 19 max_cap
     - 824 inserted, 129 of them behind tie cells
   * - cts
     - ``repair_timing -setup``
     - 899 rebuffer, 1,429 remap
     - 1,038 inserted, 1,289 removed
   * - cts
     - ``repair_design``
     - 33 load_slew
     - 53 inserted
   * - cts
     - hold repair, crossing delays
     - 144 hold, 114 crossing_hold
     - as kept
   * - route
     - macro feeds, ``repair_design``
     - 345 macro_feed, 42 load_slew and max_cap
     - as kept
   * - route
     - hold repair, crossing delays
     - 747 hold, 72 crossing_hold
     - 682 of the hold buffers on the global routes
   * - eco
     - ``repair_design``, hold repair
     - 42 load_slew, 48 hold
     - 45 and 48 inserted
   * - all
     -
     - 12,216
     -

The timing-driven global placement adds most, 6,709 of the 12,216 cells.
It repairs on estimated wires with ideal clocks, where the placed design
read -2.28 ns of setup. The setup repairs of the place and clock stages
found no failing endpoint. The place stage's repair still inserted 1,713
buffers and resized 13,932 cells, and the clock stage's rebuilt 995 cones
of logic (the 1,429 remap cells).

Place
~~~~~

A cell is inside one unit when every cell on the net it reads and the nets
it drives belongs to that unit. A chain of cells named at the top level
counts as one and takes the units around it.

.. list-table::
   :header-rows: 1

   * - cells
     - inside one unit
     - between units or at a port
   * - named at the top level
     - 4,359
     - 1,940
   * - named in a unit
     - 4,901
     - 1,016

Three quarters stand inside one unit, 4,751 of them in the canceller. The
commonest joins are canceller and sequencer (324), register block and
sequencer (219), canceller and ``u_gate_mapper`` (193), and MMSE and
output FIFO (159).

Setup slack
~~~~~~~~~~~

No repair or hold cell lies on a path under 0.5 ns, and 10,400 of the
12,216 lie only on paths with more than 1 ns::

   class          under 0.5     0.5-1       1-2       2-4    over 4 unconstrained    over 1
   rebuffer               0       532      2223      1298      4149       695      7670
   remap                  0       446       629       218       134         2        981
   load_slew              0        20        41        65       246        28        352
   max_cap                0         0         0        19         1         0         20
   macro_feed             0         0         0         0       345         0        345
   hold                   0        90        64        43       739         3        846
   crossing_hold          0         0         0         0       186         0        186
   all                    0      1088      2957      1643      5800       728      10400

By stage, 5,706 of global placement's 6,709 cells lie only on paths over
1 ns, against 1,471 of 1,592 from the place stage and 2,010 of 2,619 from
the clock stage. The unconstrained rebuffers are mostly the ``scan_en``
tree (670 rebuffers and 27 load_slew cells on its 7,146 sinks), which the
functional constraints hold at 0.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - power at tt
     - area
   * - every repair and hold cell
     - 12,216
     - 15.383 mW
     - 77,748 um2 (15.2% of the cell area)
   * - of them only on paths over 1 ns
     - 10,400
     - 13.625 mW
     - 65,194 um2
   * - rebuffer cells
     - 8,897
     - 13.939 mW
     - 56,870 um2

A buffer's power includes the switching of the net it drives, which its
driver would carry without it. Of the repair cells' 15.2 mW, 13.1 mW is
switching, so taking them off saves far less (see Power).

Split nets
~~~~~~~~~~

Each slew, load and setup buffer is walked back through repair buffers to
the first driver that no repair added. The slew and load buffers stand on
332 nets. 285 of them have 8 sinks or fewer, and 185 of those span 200 um
or more (width plus height of the box round driver and sinks), so wire
length called for them, not fanout. Fifteen nets have over 32 sinks.

.. list-table::
   :header-rows: 1

   * - net (driver)
     - buffers
     - sinks
     - span
   * - ``net13551`` (port ``scan_en``)
     - 27 load_slew, 670 rebuffer
     - 7,146
     - 4,026 um
   * - ``u_load/_169_`` (``u_load/_373_/Y``)
     - 9 load_slew
     - 1
     - 5 um
   * - ``u_canceller/slot_h_q[2][7]``
     - 24 rebuffer
     - 184
     - 1,196 um
   * - ``u_canceller/_10758_``
     - 20 rebuffer
     - 259
     - 847 um
   * - ``u_seq/_0140_``
     - 13 rebuffer
     - 17
     - 3,332 um

The setup buffers stand on 4,134 nets. After ``scan_en``, the largest
trees hang on the canceller's ``slot_h_q[2]`` and ``slot_h_i[2]``
registers, 13 to 24 buffers each for 117 to 184 sinks over 0.9 to
1.24 mm. ``u_load/_373_`` is the driver that every ECO round still found
over the slew limit less its margin, and its one sink 5 um away carries
nine buffers in series.
``build/layout/repair_account/split_nets.tsv`` lists every net.

Hold cells
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cells, worst hold path at ff
     - count
     - skew, mean (max)
   * - hold, register to register, one clock
     - 565
     - +0.024 ns (+0.110)
   * - hold, port to register
     - 261
     - +0.014 ns (+0.096)
   * - hold, register to port
     - 33
     -
   * - hold, ``axi_clk`` to ``clk``, ``clk`` to ``axi_clk``
     - 63, 14
     - +0.059 ns, -0.030 ns
   * - hold, unconstrained
     - 3
     -
   * - crossing delay, ``axi_clk`` to ``clk``
     - 158
     - +0.105 ns (+0.120)
   * - crossing delay, ``clk`` to ``axi_clk``, one clock
     - 24, 4
     - -0.055 ns, 0.000 ns

Skew is the capture clock pin's arrival less the launch one's, each midway
between early and late; a port counts from its clock reference. Of the
565 buffers between registers of one clock, 127 see a negative skew, 433
up to 0.1 ns and 5 over it, so skew did not call for them. The largest
groups are input ports into the leaves ``clkbuf_leaf_176_clk`` (35),
``clkbuf_leaf_174_clk`` (28) and ``clkbuf_leaf_169_clk`` (24), and the cell
store's ``clkbuf_0_u_cell_store__0130_`` to ``__0139_`` (25, +0.085 ns). The
crossing delay cells sit between ``axi_clk`` leaves and ``clk`` leaves that
are 0.1 ns later.

Each hold path's slack at sign-off leaves room::

   class, taken off                         under 0    0-0.05 over 0.05
   hold, the cell alone                           7        18       911
   hold, every cell of the path                  46        45       845
   crossing_hold, the cell alone                 24         1       161
   crossing_hold, every cell of the path        178         3         5

With every hold and crossing cell of its worst path taken off, the paths
of 845 hold buffers still keep more than 0.05 ns of hold at ff, and 928 at
ss (``REPAIR_ACCOUNT_HOLD_CORNER=ss``). The crossing delay cells are needed
as a set. The route stage added 747 of the 939 hold buffers, 682 of them on
the global routes.

Power
~~~~~

``scripts/power_split.py`` splits sign-off's instance power, and the parts
add up to report.json's 121.157 mW. The clock network is found by tracing
``clk`` and ``axi_clk`` to the register pins, and it gives sign-off's own
clock figure.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - power at tt
     - internal, switching
     - what a recovery could gain
   * - clock network
     - 1,189
     - 12.328 mW
     - 5.178, 7.150 mW
     - tree buffers 11.451 mW, gates 0.863 mW; a smaller tree only
   * - SRAMs
     - 10
     - 65.105 mW
     - 64.854, 0.074 mW
     - none; 40.0 mW is sign-off's estimate of 4 mW a macro
   * - registers
     - 6,854
     - 14.722 mW
     - 12.346, 2.376 mW
     - 0.333 mW at the smallest drive (1,144 cells)
   * - combinational logic
     - 26,776
     - 13.619 mW
     - 5.380, 8.239 mW
     - 0.460 mW at the smallest drive (6,006 cells)
   * - repair cells
     - 11,091
     - 15.209 mW
     - 2.100, 13.109 mW
     - 2.100 mW if all went; 1.103 mW at the smallest drive (7,590 cells)
   * - hold buffers
     - 939
     - 0.174 mW
     - 0.097, 0.078 mW
     - 0.097 mW if all went
   * - crossing delay cells
     - 186
     - 0.000 mW
     -
     - none, they hold static values

The smallest-drive figures scale each cell's internal power by the
Liberty energy of its function's smallest drive at 0.1 ns and 0.005 pF.
Leakage is under 0.001 mW in every part but the SRAMs. The repair cells'
gain is their own internal power, because their switching moves to the
driver that takes their loads back.

Causes
~~~~~~

- The timing-driven global placement adds 55% of the cells and 10.6 mW of
  their power, on estimated wires with ideal clocks. At sign-off 5,706 of
  its cells lie only on paths with over 1 ns.
- The setup repairs of the place and clock stages add 3,617 cells to
  designs without a failing endpoint, 2,944 of them only on paths over
  1 ns.
- The cells named by the slew and load repair are few (420) and follow
  long wires. The trials below show that most of the placement's own
  buffers serve the same limits.
- The hold buffers come mostly from the route stage's repair on the global
  routes, and sign-off's timing keeps hold on their paths without them.
  Skew does not explain them: the groups' skews stay within 0.12 ns.
- The crossing delay cells are needed, because ``clk`` reaches the
  crossing registers about 0.1 ns after ``axi_clk``.

Not checked
~~~~~~~~~~~

Hold without the cells was judged at ff and ss only, not at tt, and from
the path delays alone. Taking a cell off also changes its driver's load and
the routed wires, which was not timed. The power gains are bounds from
the instance table, with the switching of the buffers' own input pins left
out. The drive estimate uses one slew and load for every cell. Nothing was
taken off the layout in this record.

Trials
------

Every trial ran ``make floorplan-trial`` with four threads from release
2.0's synthesized netlist, with the settings file named in the table (in
``runs/trials`` unless the table gives ``tools/trials``, where the files
that hold options of the layout tool's own stand), and was judged on the
global routes before detailed routing. The figures come from each stage's database: cell area without
fill and taps, the repair cells (setup, slew, load and macro feeds), the
hold buffers and crossing delay cells, and the flow's setup slack at ss at
placement, after the tree and on the global routes. The first row
reproduces release 2.0 (the global routes' area is within 700 um2 of its
final 511,116 um2), and the others differ from it in the settings named.

.. list-table::
   :header-rows: 1

   * - trial (settings file)
     - cause aimed at
     - area, um2
     - repair cells
     - hold, crossing
     - setup: place, tree, global routes (ns)
   * - release 2.0's settings (``release_20``)
     -
     - 510,467
     - 11,049
     - 827, 186
     - 0.766, 0.745, 0.445
   * - a quarter of the repairs' default area price of speed (``tools/trials/area_per_period``)
     - area spent on speed far from the target
     - 512,374
     - 11,128
     - 916, 179
     - 0.716, 0.720, 0.176
   * - slack beyond the target given back for area and power (``tools/trials/spend_slack``)
     - sizing of paths that met
     - 520,764
     - 11,392
     - 1,031, 218
     - 0.247, 0.278, 0.186
   * - setup repair of failing paths alone (``tools/trials/few_cells``)
     - sizing of paths that met
     - 516,644
     - 11,842
     - 1,469, 212
     - 0.365, 0.225, 0.005
   * - timing-driven placement keeps no buffers (``placement_keeps_nothing``)
     - the placement's repair on clumped cells
     - 554,494
     - 15,929
     - 508, 212
     - 0.560, -0.066, -13.815
   * - it keeps its second pass only (``placement_keeps_late``)
     - the same
     - 526,570
     - 14,223
     - 873, 146
     - 1.066, 0.884, 0.926
   * - power recovery after the placement's setup repair (``recover_power_place``)
     - sizes on paths with slack
     - 521,296
     - 10,453
     - 904, 164
     - 0.285, 0.303, 0.194
   * - the same at placement, tree and global routes (``recover_power_all``)
     - the same
     - 521,998
     - 10,468
     - 1,001, 168
     - 0.285, 0.303, 0.152
   * - repair cells with 1.5 ns of slack taken out at placement (``recovery_place``)
     - cells off critical paths
     - 522,545
     - 11,023
     - 944, 199
     - 0.845, 0.648, 0.496
   * - the same after the tree (``recovery_tree``)
     - the same
     - 522,094
     - 10,396
     - 810, 182
     - 0.766, 0.375, 0.492
   * - 1.0 ns at placement and after the tree (``recovery_both``)
     - the same
     - 521,294
     - 8,422
     - 996, 159
     - 0.819, 0.608, 0.563
   * - slew and load margins of 5% (``margins_5``)
     - the slew buffers' margin
     - 522,721
     - 11,374
     - 931, 188
     - 0.920, 0.664, 0.536
   * - every net buffered anew at placement (``pre_placement``)
     - buffer trees planned one net at a time
     - 513,887
     - 11,105
     - 814, 151
     - 0.854, 0.868, 0.755
   * - no drive-1 or drive-2 buffers and inverters (``strong_repair_cells``)
     - more buffers for each long wire
     - 528,011
     - 10,818
     - 810, 136
     - 0.803, 0.369, 0.603
   * - hold repaired before routing only where it misses (``hold_under_zero``)
     - the hold margin of 0.05 ns
     - 514,770
     - 11,354
     - 149, 176
     - 0.766, 0.745, 0.637
   * - the same with sdlclkp_4 top clock gates, sized before the tree (released, with the gates sized after it)
     - the weak top gate
     - 513,943
     - 10,880
     - 203, 179
     - 0.766, 0.564, 0.294
   * - with inverter pairs merged at placement (``pair_merge_place``)
     - two cells where one buffer serves
     - 514,325
     - 11,272
     - 262, 116
     - 0.296, 0.411, 0.376
   * - merged at each stage (``pair_merge_all``)
     - the same
     - 513,726
     - 11,168
     - 262, 116
     - 0.296, 0.411, -0.021
   * - merged at each stage, 1.5 ns, buffer where the second inverter stood (``pair_merge_all_15``)
     - the same
     - 513,878
     - 11,008
     - 158, 105
     - 0.232, 0.089, 0.423
   * - setup repair of failing paths alone on the global routes (``tools/trials/route_failing_paths``)
     - sizing of paths that met, where most cells are sized
     - 505,382
     - 10,229
     - 203, 179
     - 0.766, 0.564, 0.141
   * - the same, paths under 0.1 ns (``tools/trials/route_failing_paths_01``)
     - the same, with slack in hand
     - 505,674
     - 10,229
     - 203, 179
     - 0.766, 0.564, 0.256
   * - the same, paths under 0.2 ns (released)
     - the same
     - 506,018
     - 10,229
     - 203, 179
     - 0.766, 0.564, 0.324
   * - paths under 0.2 ns alone at placement too (``tools/trials/place_route_failing_paths``)
     - the same at placement
     - 521,022
     - 10,114
     - 162, 131
     - 0.520, 0.401, 0.066
   * - and after the tree (``tools/trials/all_failing_paths``)
     - the same
     - 524,512
     - 12,135
     - 211, 121
     - 0.520, 0.425, 0.086
   * - no room for routes in placement (``tools/trials/no_routability``)
     - wires stretched by the routability spreading
     - 510,118
     - 10,568
     - 208, 227
     - 0.890, 0.552, 0.761

The repair cells follow the wires. Without its own repair, the
timing-driven placement left 4,046 slew and 2,097 load violations and
-9.48 ns of setup, and the placement stage then needed 4,938 slew and load
buffers and 8,136 setup buffers. Taken out on paths with over 1 or 1.5 ns
of slack, 5,500 to 7,000 repair cells came back at once from the slew
and load repair, as larger buffers (3,092 load_slew cells and 34,136 um2
in ``recovery_both`` against 358 and 2,540 um2), because the 0.75 ns slew
limit at ss holds a drive-1 gate to about 100 um of wire and the nets
that they stand on span 400 um to over 1 mm (the slot registers of the
canceller, the sequencer's enables, the store request buses). The setup
repairs' prices and margins, the drive strengths and the power recovery
moved the count by under 10% and the area upwards. Merging the inverter
pairs into buffers cost 0.5 ns of setup at placement, because a buffer is
slower than the pair of the same drive, and the later repairs put back
what it saved. Counts between trials move by up to 5% with the draw of the
tree and the repairs.

On the global routes the setup repair of release 2.0 sized every cell
together wherever an end failed. Held to the paths under 0.2 ns, it left
8,000 um2 less cell area and more slack; held so at placement too, the
later stages spent 15,000 um2 more.

The hold margin is the one cause that a setting removes outright: hold repaired
before routing only where an end misses took the hold buffers on the
global routes from 827 to 149, and sign-off's own account above showed
those paths keep their hold without them.

Release 2.1 takes the hold margins of just under zero, the sdlclkp_4
top gates and the setup repair of paths under 0.2 ns on the global
routes. The recovery of repair cells and the merging of inverter pairs
stay in ``flow/recover.tcl`` as settings that are off, with the repair
options that the trials used (``flow/settings.tcl``, section Repair
settings).

Release 2.1 layout
------------------

The released settings were built in full four times before the last one
(``runs/runs.csv``, layout-22a to layout-22d), each signed off or timed on
sign-off's parasitics:

- With hold repaired only where it misses before routing (layout-22a), the
  routed repair still padded 422 ends to its 0.04 ns margin with no end
  missing, and the ECO padded 367 more that met its margin, where
  sign-off's least hold slack before the ECO was 0.047 ns: 570 hold
  buffers. The routed repair now mends only misses, and the ECO gives
  buffers only to ends under its margin (layout-22b: 203 hold buffers).
  Sign-off then failed only its ``record`` check, on 2,186 excepted
  endpoints against 2,178; release 2.1's sign-off recorded its own.
- Layout-22b had 514,228 um2 of cells, more than release 2.0, because the
  setup repair on the global routes sized every cell together. With that
  repair on paths under 0.2 ns alone (layout-22c) the cells took
  506,352 um2, but sign-off's setup was 0.300 ns: the ECO's slew repair
  had put a buffer on a canceller path that sign-off read at 0.428 ns
  before it, and the setup repairs had sized the datapath gate back to an
  ``sdlclkp_1``.
- The ECO's setup repair now keeps 0.35 ns on sign-off's parasitics and
  0.25 ns in its later rounds on its own extraction. Kept from the
  repairs before the tree was built, the ``sdlclkp_4`` gates made the tree
  builder build a later tree (layout-22d: 6.08 ns of mean arrival at ss,
  13.9 mW in the clock network). The gates are now sized and kept once the
  trees stand.

The release (layout-22) signs off with ``SIGNOFF PASS gibli_eq: 29
passed`` at +0.501 ns of setup and +0.033 ns of hold. Its placement is
release 2.0's, since nothing before the clock stage changed, so the
datapath density (59.6%), the spare reach (223, 236 and 199 um) and the
placement's global route (no overflow) are release 2.0's too.

Release 2.1 against release 2.0
-------------------------------

Sign-off figures come from ``make signoff-sky130`` of each build (the runs
that recorded ``runs/signoff.csv``), the cells from ``scripts/cell_count.tcl``
and ``make repair-account``, the power split from ``make power-split``, the
clock figures from ``make clock-report`` and the overflow from
``make check-congestion``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - aim
   * - repair cells (setup, slew, load, macro feeds)
     - 11,091
     - 10,999
     - at most 5,000 (open)
   * - hold buffers and crossing delay cells
     - 939 + 186 = 1,125
     - 179 + 177 = 356
     - at most 700
   * - cell area, counted as for release 2.0
     - 511,116 um2
     - 501,221 um2
     - at most 470,000 (open)
   * - power, sustained workload at tt
     - 121.2 mW
     - 120.4 mW
     - at most 116 mW (open)
   * - of it: clock network, SRAMs, registers
     - 12.3, 65.1, 14.7 mW
     - 12.4, 65.1, 14.7 mW
     -
   * - of it: combinational logic, repair cells, hold and crossing cells
     - 13.6, 15.2, 0.2 mW
     - 13.5, 14.8, 0.0 mW
     -
   * - datapath region density (placement)
     - 59.6%
     - 59.6%
     - at most 55% (open)
   * - setup at ss, ``func``
     - +0.570 ns
     - +0.501 ns
     - at least +0.35 ns
   * - worst register-to-register setup at ss
     - +0.568 ns
     - +0.502 ns
     - recorded
   * - hold at ff
     - +0.080 ns
     - +0.033 ns
     - at least 0
   * - ``clk`` mean arrival at ss, tt, ff
     - 4.83, 2.70, 1.77 ns
     - 4.87, 2.71, 1.78 ns
     - at most 4.0 ns at ss (open)
   * - clock skew
     - 0.397 ns
     - 0.451 ns
     - at most 0.30 ns (open)
   * - clock tree cells
     - 897
     - 897
     - at most 900
   * - wire length
     - 3.080 m
     - 3.085 m
     - no worse (open by 0.15%)
   * - global route overflow: placement, before the first and the last
       detailed route
     - 0, 5, 7 tracks
     - 0, 5, 4 tracks
     - at most 12 each, aim 0 (0 open)
   * - cells with an open output
     - 0
     - 0
     - 0
   * - spare reach: gate, ``clk`` flip-flop, ``axi_clk`` flip-flop
     - 223, 236, 199 um
     - 223, 236, 199 um
     - no worse
   * - static IR drop
     - 0.86% (15.4 mV)
     - 0.85% (15.4 mV)
     - within 3%

The hold buffers fell by 760, because no stage pads ends that meet hold
any more. The cell area fell by 9,900 um2, most of it in the setup repair
on the global routes. Power fell by 0.7 mW, 0.5 mW of it in the
combinational logic and the repair cells, and the clock network is
release 2.0's tree with the top gates sized. Setup gave up 0.07 ns of the
0.22 ns that the aim left to spend.

The repair cells moved by 0.8%. Of release 2.1's 10,999, the timing-driven
global placement added 6,833, and 8,713 of the 11,355 repair, hold and
crossing cells lie only on paths with over 1 ns of setup slack
(``make repair-account``). They stand for the slew and load limits on long
wires, as the trials showed, so the aim of 5,000 needs shorter nets between
the units, which only another floorplan or unit placement gives. The area
aim falls with them. The power aim is limited the same way: of the repair
cells' 14.8 mW, 12.9 mW is the switching of the nets they drive, which
would move to their drivers, and the SRAMs' 65.1 mW holds 40 mW of
sign-off's estimate. The clock figures are the builder's, within the draw
of its placement: the sized gates kept their tree, and the mean arrival
and skew stay open, as in release 2.0 (layout-21).

Worst paths
~~~~~~~~~~~

The worst setup and hold paths of sign-off are in
``runs/excerpts/layout22-paths.txt``.

Not checked
-----------

The trials were judged on the global routes of one placement draw each
and with four threads, so their figures differ from the released build's
by up to 5%. Power was compared only in sign-off, on the released builds;
the trials' power was not estimated. Hold at tt was not checked by the
project's own scripts. The wire length is 0.15% over release 2.0's; the
builds layout-22b and layout-22c were under it (3.072 and 3.063 m), and no
attempt aimed at it.
