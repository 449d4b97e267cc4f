Layout 16: real tracks, the outline, hold in the flow and the clock tree
========================================================================

Layout-15 was signed off, but it began detailed routing with 15,625 tracks
over the adjusted capacity, its ECO padded hold with 801 cells, its die was
1.48:1 against the specified 1.6:1, and the clock tree took 41% of the
period at ss. This run takes each of these at its cause. The netlist is the
one of layout-15 (md5 a4e16bd), and the RTL is unchanged.

Track budget
------------

``scripts/track_budget.tcl`` counts, layer by layer, the track length that
the macros' obstructions, the grid and the pin access take over the core.
On the placement of layout-15::

    layer   tracks (mm)   macros     grid     pins     free
    met1          11289    73.8%     7.0%     4.4%    19.2%
    met2           8344    73.8%     0.6%     2.1%    25.6%
    met3           5645    72.0%     1.3%     0.0%    26.7%
    met4           4172    72.8%     4.6%     0.0%    22.6%

The router's own resources (347,134, 320,347, 214,376 and 152,377 gcell
tracks) come to within 10% of the free column once multiplied by the 6.9 um
gcell, so the router already takes the macros and the grid out. The layer
adjustments of 0.45, 0.35, 0.1 and 0.1 removed them a second time, and
the overflow of layout-15 was counted against that. Once the estimate
overflowed, the router also offered tracks closer than the pitch on met3
and met4 (GRT-9013), which raised their capacity by 12% and 50%.

The adjustments are now 0.07 on met1 and 0.03 on met2, the pin access
share at the 60% cell density of the datapath, and nothing on met3 and
met4, and every global route runs with ``-keep_to_tracks``. On the same
placement the overflow fell from 15,625 to 547 tracks, but the picture
changed. The channel was no longer the problem. The first gap overflowed
vertically along its whole length (241 tracks), because it also carries the
request buses from the loader up to the die margins, and the mouth of the
gap before the prior column overflowed (162).

Outline
-------

The core area is fixed by 45% starting utilization. The two macro rows are
1,366 um tall, so the channel between them shrinks quickly as the die
approaches 1.6:1. Each attempt was placed and globally routed with the
adjustments above. The aspect is the die's, which the floorplan now
derives with the margins included.

.. list-table::
   :header-rows: 1

   * - attempt
     - die (um), aspect
     - channel
     - overflow (tracks)
     - result
   * - layout-09, core at 1.6:1 (layout-08's flow)
     - about 1.55:1
     - 184 um
     - 33,616 (old adjustments)
     - not routable
   * - die margins of 5 um, request stages at the gap mouths, request
       buses in the channel
     - 2,496.0 x 1,561.3, 1.60:1
     - 184 um
     - 46,036
     - the request buses filled the channel and ran over the macros
   * - die margins of 16 um that still carry the request buses, first gap
       60 um, prior gap 140 um
     - 2,513.4 x 1,572.2, 1.60:1
     - 173 um
     - 4,581
     - the channel between the prior macros is 133 um
   * - the same with every fix of the final layout (four met4 straps a
       column, face keep-out), prior gap 140 um, three placements
     - 2,520.8 x 1,577.6, 1.60:1
     - 179 um
     - 358, 42, 363
     - horizontal overflow at the channel between the prior macros and
       the channel east of column 3
   * - as above with a 10 um prior corridor, three placements
     - 1.60:1
     - 179 um
     - 124, 195, 1,664
     -
   * - **final**: die margins of 16 um, first gap 60 um, prior gap 120 um,
       at 1.53:1, three placements
     - 2,465.1 x 1,613.0, 1.53:1
     - 214 um
     - 0, 0, 9
     - routable

At 1.6:1 the die routes only when the starting utilization falls to 39.5%
(die 2,554.8 x 1,596.6 um, 4.08 mm\ :sup:`2`, 160 tracks), which the
specification's 45% does not allow. The outline is therefore 1.53:1, and
the aspect stays listed in ``signoff/pending``. The die is 3.98 mm\ :sup:`2`,
under the 4.10 mm\ :sup:`2` goal.

Overflow
--------

At 1.53:1 the remaining overflow stood on a few gcell columns across the
channel. Two causes were found and fixed:

#. The vias of each met4 strap down to the rails take met1 and met3 tracks
   where the strap crosses the channel, and the overflow sat on the strap
   columns (x = 876 and 1,932 um). The grid now has four met4 straps a
   column instead of 16 (114 um pitch), which the drop allows. Overflow went
   from 19 tracks at 16 straps a column to 9, 17 and 35 on three placements
   at eight, and 0, 107 and 0 at four.
#. The port-0 control pins of every macro lie on its channel face, and the
   wires that turn along the face to reach them overflowed the top and
   bottom gcells of the channel. Rows now stop 10 um from the channel faces
   instead of 5 um. Three placements then gave 0, 0 and 9 tracks, and the
   tightest area fell from 128 to 144% to 120 to 126% of what the detailed
   router can fill.

Three other tries did not help and were not kept: partial blockages at the
gap mouths and between the prior macros, the placer's routability target
at 0.9, and padding beside the full adders.

The final placement has 0 tracks over. The route stage then adds the clock
tree, 345 macro feed buffers and the diodes, and its first global route
ended with 21 tracks over at 21 gcell edges, all in the north half of the
gap before the prior column (x = 1,828 to 1,918 um, y = 1,235 to 1,283 um).
There the full adders of the canceller stand densest and the vertical
capacity of each gcell edge is 2 to 6 tracks. After the repairs, the global
routes from which both detailed routes start have 1 track over at one edge,
where the channel narrows at the west face of the prior macros. Every such
edge still has free tracks, and the detailed route closed with no violation.
The residue is listed in ``signoff/pending`` under ``route_global_overflow``,
and ``make check-congestion`` reports it.

Hold
----

``scripts/hold_compare.tcl`` timed the ECO database of layout-15 at
ff_n40C_1v95 with the flow's extraction, read back from SPEF, and with
sign-off's parasitics. Over the 1,890 ends within 0.2 ns of hold, the flow
read hold 0.006 ns better on average, 99% of them within 0.029 ns and one
end 0.062 ns better. Hold is now repaired after detailed routing on the
flow's own extraction to a margin of 0.04 ns, then the touched nets are
routed again. The ECO works on sign-off's parasitics and pads only what is
left.

A first version of this stage ran ``extract_parasitics`` without reading the
SPEF back, so its hold and slew repairs timed without wires. Sign-off then
found a weak driver of the loader (``a222oi_1``) 0.05 ns over the slew
limit, where the rows are 82% full and the ECO found no room for a buffer
beside it. With the extraction read back, the stage's own slew repair
clears it.

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers
     - other cells
   * - tree (margin 0.05 ns on placement parasitics)
     - 363
     - 40 (slew)
   * - route, before detailed routing (0.05 ns on global routes)
     - 1,048
     - 21 (slew)
   * - route, after detailed routing (0.04 ns on extraction)
     - 108
     - 15 (slew), 27 resized
   * - ECO (0.01 ns on sign-off's parasitics)
     - 7
     - 11 (slew), 7 resized

The ECO added 18 cells (801 on layout-15). The router pads ends that meet
hold narrowly before detailed routing as well, which accounts for most of
the 1,048.

Clock tree
----------

On layout-15 every path from ``clk`` to a register passed 19 or 20 cells of
0.20 to 0.35 ns each at ss, while the wires' own delay came to about
0.03 ns. The gate of the canceller and MMSE drives 2,945 registers over the
whole die, its branch needs 14 levels behind the gate, and every other
branch is padded to end with it. The SRAM clock pins sit on ordinary leaves,
and the 12 delay cells of ``axi_clk`` add 2.0 ns to that clock alone.

Tried from layout-15's placement, at ss and ff:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ns)
     - skew (ns)
     - clock cells
     - result
   * - leaves of 24 (layout-15)
     - 5.437 / 2.067
     - 0.290 / 0.131
     - 1,685
     -
   * - leaves of 64 within 250 um
     - 5.343 / 2.025
     - 0.251 / 0.108
     - 1,613
     - kept
   * - inverters added to the buffers
     - 4.875 / 1.905
     - 0.210 / 0.164
     - 1,903
     - 5 nets over the 0.15 ns clock slew
   * - inverters and leaves of 64
     - 4.657 / 1.808
     - 0.203 / 0.151
     - 1,559
     - 3 nets over the clock slew
   * - trunk behind the datapath gate, tree built on the taps
     - 7.091 / 2.738
     - 7.917 / 3.093
     - 1,537
     - the tree builder does not balance the taps against each other
   * - own trunks for the whole clock, balanced with delay cells
     - 11.926 / 4.514
     - 2.864 / 1.040
     - 3,381
     - did not converge

No trunk or spine cut the insertion without losing skew or the clock slew
limit, so the tree stays the tool's, with leaves of up to 64 sinks within
250 um. On the final placement that gives 4.80 ns at ss and 1.82 ns at ff,
against 5.57 and 2.10 ns with leaves of 24, at a skew of 0.249 and 0.117 ns
and with 235 fewer clock buffers. The chip must still balance about 4.8 ns
at ss; the integration notes give the latency at each corner.

Other changes
-------------

The setup repair of the tree stage removed the buffers on three AXI data
inputs, which sign-off's port check then failed. Each input's buffer is now
kept from the repairs once placement has sized it. The first gap is 60 um
and the prior gap 120 um, and the floorplan check now holds them to 55 to
65 um and 115 to 130 um.

Sign-off
--------

The whole sign-off of this layout before the last fix passed 28 checks and
failed ``electrical`` on the loader's slew::

    fail slew/func/ss_100C_1v60: 2 pins over; worst u_load/_365_/Y 0.8045 ns (at most 0.75), u_load/wire24319/A 0.8045 ns (at most 0.75)
    SIGNOFF FAIL gibli_eq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

With the hold and slew repair on the read-back extraction, the checks that
carry the recorded figures were run again with ``--record``::

    PASS  electrical   19 of 19 items passed, 68 s
    PASS  slack        36 of 36 items passed, 68 s
    PASS  ir           2 of 2 items passed, 171 s
    figures: ... setup_slack_ns=0.55216 hold_slack_ns=0.11415 ...
    SIGNOFF PARTIAL gibli_eq (not signed off): 14 passed; not applicable: record; not run: ...

.. list-table::
   :header-rows: 1

   * - figure
     - layout-15
     - layout-16
   * - die, aspect
     - 2,436.6 x 1,648.3 um, 1.48:1
     - 2,465.1 x 1,613.0 um, 1.53:1
   * - global route before detailed routing
     - 15,625 tracks over (old adjustments)
     - 1 track over (real tracks)
   * - setup slack, func, ss
     - 0.581 ns
     - 0.552 ns
   * - hold slack, ff
     - 0.074 ns
     - 0.114 ns
   * - cells added by the ECO
     - 801
     - 18
   * - clk mean arrival at ss, tt, ff
     - 5.80, 3.19, 2.11 ns
     - 5.05, 2.78, 1.85 ns
   * - clock skew, port skew (sign-off)
     - 0.462, 0.245 ns
     - 0.312, 0.164 ns
   * - static drop
     - 0.71%
     - 0.74%
   * - power on the workload
     - 126.0 mW
     - 122.8 mW

The whole ``make signoff`` of this layout from a clean checkout is recorded
in ``runs/signoff.rst``.
