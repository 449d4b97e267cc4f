Layout 24: release 3.0 in an outline derived at 45%
====================================================

Release 3.0 adds the memory self-test and the SRAM shadow (specification,
section Memory self-test). Layout 23 showed that no netlist of that
release routed in release 2.1's outline. This layout follows the two
changes that the last ablation of layout 23 pointed to: the self-test
compares the cell and channel stores at the east ends of their read buses,
so nothing of it stands beside the banks (commit c2f5977, design review
rows R8-1 to R8-7), and the outline is derived again at 45% starting
utilization from the new netlist (commit 600883d). Every other flow
setting is release 2.1's. The full flow ran with eight threads, from the
synthesized netlist of commit c2f5977 (38,710 cells).

Outline
-------

Release 2.1's netlist still places without overflow in its own outline with
the head's flow, so the flow had not changed. Release 3.0's netlist uses
about 6 points more of the tracks there (49.5% against 43%), over the
whole die, since the self-test's controller, the register block, the
wrappers' folds and the repairs all grew, and its placements overflowed by
over 1,000 tracks. Holding the MMSE or the controller to a half of the
gap before the prior column moved the overflow about but did not remove
it. Taken out of copies of the RTL, the shadow's folds alone changed
nothing (2,130 tracks), the controller alone, never started, left 353, and
both together 45. The placements vary widely from netlist to netlist, but
the common cause is the new cells' area in the old outline. In an outline derived at 45%
(2,509.8 x 1,618.4 um, 4.06 mm\ :sup:`2`) the placement used 43.2% of the
tracks and overflowed by 8.

.. list-table::
   :header-rows: 1

   * - build
     - netlist and outline
     - tracks used at placement
     - overflow at placement
   * - layout-24k
     - release 2.1's netlist, its own outline, seeds 1, 2 and 3
     - 42.7% (seed 1)
     - 0, 86, 0
   * - layout-24a, 24b
     - release 3.0 (c2f5977), release 2.1's outline, seeds 1 and 2
     - 49.9%, 49.5%
     - 1,023, 1,102
   * - layout-24c, 24d
     - the same with the MMSE held to the gap's south half, seeds 1 and 2
     - 49.4%, 44.7%
     - 424, 58
   * - layout-24e, 24f, 24g
     - the MMSE south and the controller north, both south, the
       controller north alone
     - 47.4%, 48.3%, 48.2%
     - 812, 5,566, 1,010
   * - layout-24h, 24i, 24j
     - without the shadow's folds, with the controller never started, and
       both (release 2.1's outline)
     - 51.0%, 46.4%, 45.9%
     - 2,130, 353, 45
   * - layout-24l
     - release 3.0, derived outline, seeds 1, 2 and 3
     - 43.2%, 43.9%, 43.4%
     - 8, 26, 395
   * - layout-24m
     - the same with the MMSE held to the gap's south half
     - 44.8%
     - 367

The job for release 3.0 asked to keep release 2.1's outline. The
requirements' 45% starting utilization and the locked die-area goal, whose
outline is fixed at the RTL freeze, are kept instead (design review row
R8-1), and the departure is recorded in the release notes.

The full flow
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (flow's view)
     - hold
     - global route overflow
     - note
   * - place
     - +0.565 ns
     - +0.341 ns
     - 8 tracks at 8 edges
     - 43.22% of the tracks
   * - cts
     - +0.350 ns
     - +0.058 ns
     -
     - 184 crossing delay cells, 200 hold buffers
   * - route
     - +0.226 ns
     - -0.033 ns
     - 24 before the first detailed route, 15 before the second
     - both detailed routes end with no violation, no antenna left
   * - eco
     - +0.256 ns
     - +0.025 ns
     - 8 before its detailed route
     - 63 cells added, 48 resized, on extracted wires

Every overflowing edge is one track over, with free tracks around it. Of the
24 before the first detailed route, 13 are at the north mouth of the gap
between columns 1 and 2, on the cell store's request nets and their repair
buffers. The aim of at most 12 at each route is missed at the route
stage's two global routes (``route_global_overflow``), and the aim of none
at placement (``place_global_overflow``).

Sign-off
--------

``signoff run signoff/gibli_eq.toml -j 8 --record`` on the ECO's database
ended ``SIGNOFF PASS gibli_eq: 29 passed`` (commit 33bb37b, 32 minutes
with the test generator beside it). Its first run failed two checks, both
fixed outside the layout: the gate-level ``small`` run, whose ``scan_out``
check did not allow for the chains' ends in the test-mode run that release
3.0 added (commit 6745906), and the drop analysis, whose feed points were
still release 2.1's strap ends (commit 33bb37b).

.. code-block:: text

   slack setup/func/ss_100C_1v60   0.3505 ns, u_seq/word_real[7] to u_canceller/slot_u_q[0][5][2]
   slack hold/func/ff_n40C_1v95    0.020137 ns (hold_slack_ns)
   ir drop/VGND                    0.84656 % (at most 3), 15.2 mV at u_chan_store/gen_bank[2]
   ir drop/VPWR                    0.7965 % (at most 3), 14.3 mV at u_chan_store/gen_bank[2]
   power total                     126.6 mW on the run test=workload, corner tt_025C_1v80
   mutants                         30 of 30, control 19 of 20
   coverage                        1106 of 1106 lines, 480 of 480 branches
   figures: bench_mbist_cycles=53262 synth_cells=38700 die_area_um2=4.0618e+06
            cell_area_um2=5.512e+05 wire_length_um=3.321e+06 power_mw=126.57

Register-to-register setup at ss is +0.349 ns (``make register-slack``),
so the aim of +0.35 ns is met by the whole design and missed by 1 ps
between registers.

The worst path through the self-test's multiplexer into a macro pin ends
at ``csb1`` of prior macro 1. It starts at the controller's ``active``
flip-flop, which selects the test's read request, and runs through the
prior store's buffer look-up to the port-1 select: +2.557 ns at ss on
sign-off's parasitics, where the sequencer's worst path into the same pins
has +3.961 ns. The worst of each kind of macro input at ss:

.. list-table::
   :header-rows: 1

   * - macro input
     - worst setup slack
   * - ``addr0``
     - +9.204 ns
   * - ``din0``
     - +10.059 ns
   * - ``csb0``
     - +10.371 ns
   * - ``web0``
     - +10.269 ns
   * - ``wmask0``
     - +10.374 ns
   * - ``addr1``
     - +5.996 ns
   * - ``csb1``
     - +2.557 ns

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (layout-22)
     - release 3.0 (layout-24)
   * - die
     - 2,483.5 x 1,599.4 um, 3.97 mm\ :sup:`2`
     - 2,509.8 x 1,618.4 um, 4.06 mm\ :sup:`2`
   * - setup at ss, all paths and register to register
     - +0.501 and +0.502 ns
     - +0.351 and +0.349 ns
   * - hold, worst corner
     - +0.033 ns
     - +0.020 ns
   * - repair cells
     - 10,999
     - 12,307
   * - hold buffers and crossing delay cells
     - 179 and 177
     - 288 and 184
   * - standard cell area, without fill and taps
     - 501,221 um\ :sup:`2`
     - 551,202 um\ :sup:`2`
   * - power on the sustained workload (tt), self-test idle
     - 120.4 mW: clock network 12.4, SRAMs 65.1, registers 14.7, logic
       13.5, repair cells 14.8
     - 126.6 mW: clock network 15.2, SRAMs 65.1, registers 17.0, logic
       13.8, repair cells 15.4
   * - datapath region density
     - 59.6%
     - 58.5%
   * - ``clk`` mean arrival and skew at ss (``make clock-report``)
     - 4.87 and 0.451 ns
     - 4.887 and 0.540 ns
   * - clock tree cells, both clocks
     - 897
     - 1,106
   * - wire length (sign-off)
     - 3.085 m
     - 3.321 m
   * - spare reach: gate, ``clk`` and ``axi_clk`` flip-flop
     - 223, 236 and 199 um
     - 194, 217 and 462 um
   * - global route overflow: placement, first and last detailed route
     - 0, 5 and 4
     - 8, 24 and 15 (8 in the ECO's)
   * - static IR drop, worst rail
     - 0.85%
     - 0.85%
   * - cells with an open output, spares aside
     - 0
     - 0

Scan test
---------

``make atpg`` on the routed netlist (seed 1, four threads, 2,055 s) gave
97.74% stuck-at test coverage of 380,050 faults with 2,625 patterns
(132.5 ms at 20 MHz), under the 98% that release 3.0 must reach (release
2.1: 98.09%). The undetected faults:

.. list-table::
   :header-rows: 1

   * - class
     - release 2.1
     - layout-24
   * - ND-sram, observed only at SRAM inputs
     - 3,304
     - 2,176
   * - ND-sram, needs SRAM read data
     - 2,060
     - 3,190
   * - ND-test-mode
     - 40
     - 1,986
   * - ND-shift
     - not split out
     - 1,006

1,750 of the ND-test-mode faults are in the ten wrappers' read flip-flops:
with the fold entering through their hold path whenever no read arrives,
the hold path is never used in test mode (design review row R7-6). The
placed netlist's estimate of layout-23 had 420 faults observed only at SRAM
inputs; the routed netlist's macro feed buffers stand between the fold's
taps and the macro pins, and their faults reach only the pins.

Not done
--------

* The aims of at most 12 tracks at each global route of the route stage,
  the clock tree's 900 cells and the ``axi_clk`` spare reach are missed
  and listed in ``signoff/pending``; no attempt aimed at them.
* The test coverage of 98% is missed here. The next build holds a selected
  macro's read flip-flops in test mode, so that their hold path is
  tested (layout-25).
* The IHP trace against this routed netlist agreed on all 20,460 lines
  (``make trace-compare``), and ``make mbist-sequence`` passed on it with
  DONE read 53,264 ``clk`` cycles after the START write.
