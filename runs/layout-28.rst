Layout 28: trials on release 3.1's failed checks
================================================

Release 3.1's clean ``make signoff`` failed three steps: ``check-views``,
``check-patterns`` and ``clock-report`` (Sign-off from a clean checkout,
section Release 3.1). Layout-28 is the set of builds that tried to mend
them with release 3.1's RTL (freeze cf8f51a), outline and netlist. None of
its layouts finished, and release 3.1 stays layout-27. The two checks that
needed no new layout were mended without one (section Result). The builds
ran with eight threads unless a row says otherwise.

Input buffers and the hand-off models
-------------------------------------

Release 3.1's ss Liberty model read up to 52.5 ps more hold slack than the
flat run of the routed netlist at three AXI write-data ports, against the
check's 50 ps. The model writer lumps a port's wire into the pin
capacitance, which slows the top's driver, and also counts the wire's delay
inside the model, so a long port wire is counted twice. On layout-27 the
setup repair had replaced the input buffers of ``s_axi_wdata[4]`` to
``[15]`` with its own, placed by their loads 380 to 540 um from the pins
(0.113 pF on ``s_axi_wdata[12]``). OpenROAD's writer, which writes single
values, read 122.6 ps less than the flat run at the same port.

Two changes were tried:

- Each model reads copies of the corner's SPEF whose resistances carry the
  design-wide early and late derates, since the hand-off SDC scales wire
  delays as well (commit 99b4d6c). On layout-27 this alone took the
  largest difference from 52.5 to 45.7 ps. It is kept.
- Placement moved each input buffer that stood more than 40 um from its
  pin to the pin (commit 96e9022). On release 3.1's netlist 39 buffers
  moved, the farthest then stood 51 um from its pin, and the placement's
  slack stayed at +0.742 ns setup and +0.427 ns hold. No layout with it
  finished its ECO (below), and it was taken back (commit c7d81f0).

Clock skew
----------

Layout-27's clk tree spread over 0.957 ns at ss in the clock report, whose
limit is 0.6 ns, and over 0.864 ns on sign-off's parasitics of its route.
The two output FIFO gates that the ECO sized were legalized 450 um away,
and the tree builder balances the branches behind clock gates only
coarsely. The tries below were judged on sign-off's parasitics of the
route (the sign-off before the ECO) and, where the ECO ran, of the final
layout.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - clk skew at ss
     - result
   * - layout-28a
     - slow gates sized at the clock stage; tree evened after the
       builder on estimates (the router's tree repair, six rounds by skew
       alone)
     - 0.379 ns on estimates, 0.729 ns on the route
     - four canceller clock pins at 184.8 ps at tt against sign-off's
       150 ps; stopped before the ECO
   * - layout-28b
     - input buffers at their pins; as layout-28a with the register pins
       held to 0.2 ns; tree evened again at the ECO's start
     - 0.910 ns on the route
     - the same four pins at 181.7 ps; the ECO's evening took its round
       back on one routing violation and two opens
   * - layout-28c (4 threads)
     - input buffers at their pins; slow gates sized at the clock stage;
       tree evened at the ECO's start on the router's extraction
     - 0.713 ns on the route, 0.797 ns final
     - evened on the router's extraction (0.570 ns there), the tree came
       out more uneven in sign-off's; stopped after sign-off's
       parasitics
   * - layout-28d (6 threads)
     - as layout-28c, with the ECO extracting each corner with sign-off's
       rules and via resistances
     - 0.713 ns on the route
     - the ECO's repairs grew, and 5 antenna violations were left after
       three rounds of diodes
   * - layout-28e (6 threads)
     - as layout-28c without the evening; the ECO moves the clk branches
       over 0.2 ns from the mean on sign-off's parasitics: 26 late
       branches take their clock one level up the tree, 17 of them with
       a clkbuf_2 in front, and 26 early ones get a clkbuf_2
     - 0.713 ns on the route
     - the ECO resized 488 cells and added 300 for the moved clocks, and
       5 antenna violations were left after three rounds of diodes
   * - layout-28f
     - input buffers at their pins; slow gates sized at the clock stage,
       no evening (clean run of commit bebf372)
     - 0.713 ns on the route
     - the ECO's second round left 2 antenna violations after three
       rounds of diodes (below)

Sizing the slow gates at the clock stage (11 output FIFO gates on the
placement with the input buffers moved) kept them in place, and the
route's skew fell from 0.864 to 0.713 ns. What is left is the builder's
balance: the canceller's gates come about 0.29 ns before the registers'
mean, and the deep branch under the channel store's bank 3 read
flip-flops 0.43 ns after it. Both evenings were taken back (commits
f17f7d8 and bebf372), and the branch moves of layout-28e were not kept.

Antennas in the ECO
-------------------

Layout-28f stopped in the ECO: its second round left two antenna
violations after three rounds of diodes, on ``clknet_leaf_190_clk`` at
the clk0 pin of channel store bank 3 (side-area ratios 609 and 1,134
against 400) and on a signal net into ``u_chan_store/remap17537``. Six
rounds of diodes left the same two (layout-28c's database). Taking the two
nets' wires off and routing them again after a round that mends nothing
(commit 2906106, layout-28h) left four violations and one routing
violation. Release 3.1's placement with the slow gates sized at the clock
stage stopped the same way in the ECO's first round, on three
(layout-28g). None of these trials found why the routes into that corner
of bank 3 keep their antennas, where layout-27's closed.

Result
------

Placement, the clock stage and the ECO are release 3.1's again (commit
c7d81f0), so ``make signoff`` rebuilds layout-27, and ``clock-report``
still fails on it with 0.957 ns at ss. The model derates and the test
generator's unload rule need no new layout, and they were run on the clean
build of release 3.1 (Sign-off from a clean checkout, section Release 3.1
checks at commit c7d81f0).

Not checked: none of the layout-28 builds was signed off in full, and their
setup and hold were read only on the flow's and the pre-ECO sign-off's
figures in runs.csv.
