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
- Slew and load buffers are few (420) and follow long wires.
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
