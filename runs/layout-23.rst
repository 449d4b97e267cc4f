Layout 23: the release 3.0 netlist in release 2.1's outline
=============================================================

Release 3.0 adds the memory self-test and the SRAM shadow (specification,
section Memory self-test). The layout keeps release 2.1's outline, macros,
grid, pins, spare cells and flow settings. None of the builds below reached
a routed layout: the placement's global route overflows in every one, where
release 2.1 had none, so release 3.0 is not laid out and not signed off.
Every build ran with THREADS=8 or 6, from the synthesized netlist of the
commit in the table.

Cause
-----

Synthesis of commit 405af8d gives 39,007 cells and 3,248,629 um\ :sup:`2`
with the macros, against release 2.1's 34,069 cells and 3,210,114
um\ :sup:`2`. The self-test and the shadow are about 4,050 of the 4,938 new
cells (runs/mbist.rst), and the rest is synthesis choosing other
structures in the units that did not change (the canceller has 517 more
cells and 1,432 um\ :sup:`2` more area). The outline, fixed at release
1.4 for 45% starting utilization, now holds about 10% more standard cell
area, and the placement's datapath region rises from 59.6% to 66 to 70%.

The overflow moved with each change:

* With the first netlist (commit 53f03d7) the single-port macros folded all
  their inputs straight into their read flip-flops, 32 wires along each
  gap, and every compare took the force macro and bit. The placement's
  global route used 52.7% of the tracks (release 2.1: 42.7%).
* The controller placed itself between the prior macros, and its
  operations ran the length of the channel to the west entries of the
  stores. The prior store's test registers drove both faces of each prior
  macro, so 20 nets of about 1,100 um went round each one, over the north
  margin that the AXI nets already fill.
* With those removed (commit 7671db4), what is left is the channel before
  the gaps of columns 0 to 2, vertical, where each gap's port-0 wires turn
  and where the compares and the shadow bytes of the banks now stand.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - change
     - overflow at placement
     - before detailed routing
     - datapath density
   * - layout-23a
     - 53f03d7
     - first self-test netlist, full flow
     - 2,954
     - 1,647 (detailed routing stopped at 7,637 violations)
     - not printed
   * - layout-23b (trial)
     - 1a578af with the single-port byte fold
     - fold into a byte on the single-port macros
     - 4,990
     - 6,316
     - 67.2%
   * - layout-23c (trial)
     - 405af8d
     - operations on the stores' read requests, a forced mismatch instead of
       a forced bit at every compare, the expected word kept as its code
     - 2,737
     - 5,425
     - 66.4%
   * - layout-23
     - 405af8d
     - the same, full flow
     - 2,737
     - 4,018 (detailed routing stopped at 3,919 to 4,777 violations)
     - 66.4%
   * - layout-23d (trial)
     - 405af8d
     - MMSE held to the south half of the gap before the prior column
     - 1,283
     - 1,678
     - 68.1%
   * - layout-23e (trial)
     - 405af8d
     - the same, and the controller held to the north half
     - 3,643
     - 5,509
     - 72.2%
   * - layout-23f (trial)
     - 7671db4
     - the prior store's test registers split by port
     - 2,385
     - 2,634
     - 69.8%
   * - layout-23g (trial)
     - 7671db4
     - the same, with the MMSE held as in layout-23d
     - 1,387
     - 1,437
     - 67.2%

   * - layout-23j (trial)
     - 8e7c330
     - the prior macros tested through their write register and read
       requests, with no multiplexer at their pins (37,970 cells)
     - 2,022
     - 1,969
     - 65.7%
   * - layout-23i (trial)
     - 7671db4
     - core derived at 45% and the MMSE held as in layout-23d
     - 1,865
     - 1,833
     - 62.3%
   * - layout-23k (trial)
     - 8e7c330
     - layout-23j's netlist with a core derived at 45%
     - 4,027
     - 2,765
     - 61.6%
   * - layout-23l (trial)
     - 8e7c330
     - layout-23j's netlist with the MMSE held as in layout-23d
     - 1,038
     - 1,746
     - 67.2%
   * - layout-23h (trial)
     - 7671db4
     - core derived at 45% from the new netlist (die 2,507.9 x 1,618.4 um,
       4.06 mm\ :sup:`2`), which release 3.0 was not to change
     - 2,301
     - 2,116
     - 60.8%

The starting utilization in release 2.1's outline is 49.6% (the floorplan
check), against 45% in the specification. A core derived at 45% stays
within the die limit of 4.10 mm\ :sup:`2` and brings the datapath region
back to 60.8%, yet still overflows, now in the gap before the prior column
next to the prior macros' read flip-flops, so the cells alone do not
explain the overflow.

Parts of the self-test taken out
--------------------------------

To find which part of the self-test costs the tracks, five copies of the
RTL of commit 7671db4, each with one part disabled by a one-line edit that
was not committed, were synthesized and placed with release 2.1's flow
settings (THREADS=4):

.. list-table::
   :header-rows: 1

   * - part taken out
     - cells
     - tracks used at placement
     - overflow at placement
   * - none (layout-23f)
     - 38,208
     - not kept
     - 2,385
   * - the SRAM shadow (wrappers' folds)
     - 38,766
     - 49.7%
     - 2,392
   * - the compares (so also the buses of read words into the controller
       from the cell and channel stores)
     - 37,042
     - 46.7%
     - 973
   * - the prior store's multiplexers in front of the pins
     - 38,838
     - 46.4%
     - 1,131
   * - the read words of the first failure
     - 37,905
     - 49.2%
     - 2,486
   * - the read words and the prior multiplexers
     - 39,072
     - 53.9%
     - 5,991

With the RTL of commit 8e7c330 (the prior store's test without pin
multiplexers) and the compares disabled, the placement overflowed by 2,524
tracks with release 2.1's flow settings and by 251 with the MMSE held as in
layout-23d.

The placements of these netlists differ widely: taking out two parts gave
five times the overflow of taking out one of them. One build of each does
not rank the causes, but the compares with their result buses and the
prior store's pin multiplexers each took about 1,300 tracks off in theirs,
and the shadow none.

In layout-23j the controller's cells stand on both sides of the prior
column (their centroid falls inside the north prior macro), so its nets
cross the north die margin, where the AXI nets already run, and the channel
between the prior macros. The overflow left is there, at the mouths of the
gaps of columns 0 to 2 (the compares), and in the gap before the prior
column.

Setup after the clock tree was +0.44 to +0.67 ns in every trial, so timing
is not what stops the layout. The detailed routes of layout-23a and
layout-23 were stopped when the violation count had stopped falling.

In layout-23c the MMSE had moved west into the channel before column 2
(337 of its cells within 100 um of (870, 660) um), where release 2.1 had it
at the east end. Holding it there (a unit region, which needs a review of
the floorplan before it can be kept) halved the overflow, but the channel
before the gaps of columns 0 to 2 still overflows by about 1,300 tracks.

Not done
--------

* No routed layout, so no sign-off, scan patterns, hand-off views or
  figures against release 2.1 (area, power, repair cells, clock, wire
  length, spare reach) for release 3.0. The cost of the prior macros' test
  multiplexers on the macro input paths is not measured either.
* The unit region for the MMSE is not in the flow settings, because its
  review was not done.
* The next attempt follows from two more copies of commit 8e7c330's RTL
  with the compares beside the banks disabled: 2,524 tracks over with
  release 2.1's flow settings, and 251 with the MMSE held to the south half
  of the gap before the prior column (44.98% of the tracks used, against
  42.7% in release 2.1). A self-test that compares at the east end of each
  store, with the writes broadcast to the four banks and the reads of the
  banks taken in turn on the read bus, needs no logic beside the banks. It
  takes 25 cycles an address for March C- instead of 10, so within the
  75,000-cycle limit it can run March C- on background 0 only and a shorter
  march (write, read and invert, read) on backgrounds 1 to 5, about 40,500
  cycles in all. Both that change and the MMSE's unit region need a review
  before they are built.
