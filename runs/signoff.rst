Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit 15c1e1b with
``THREADS=8``, beside the locked limits and with an empty ``HOME``. It built
the layout from synthesis to GDS, the ECO included, proved the routed
netlist against the RTL, ran the sign-off command on both levels, wrote and
checked the hand-off views, and ran the project's own checks. The layout
came out the same as layout-16 (the ECO added 18 cells and resized 7, with
the same slack to the picosecond), and the record check compared its
figures with ``runs/signoff.csv`` and passed. All 24 steps passed.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibli_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 4 passed

    24 passed, 0 failed

The report lines are in ``runs/excerpts/signoff-15c1e1b.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 0.552 / 2.370 / 3.043 ns
   * - setup slack, shift, ss / tt / ff
     - 7.605 / 8.595 / 8.957 ns
   * - hold slack, ss / tt / ff (both modes)
     - 0.566 / 0.223 / 0.114 ns
   * - clk mean arrival at ss / tt / ff (sign-off)
     - 5.05 / 2.78 / 1.85 ns
   * - clk insertion delay and skew, ss / ff (own report)
     - 4.80 / 1.82 ns, 0.249 / 0.117 ns
   * - axi_clk insertion delay and skew, ss / ff
     - 4.76 / 1.82 ns, 0.014 / 0.007 ns
   * - clock skew, port skew, worst clock pin slew (sign-off)
     - 0.312 ns, 0.164 ns, 94 ps
   * - die, core
     - 2,465.1 x 1,613.0 um (3.98 mm\ :sup:`2`), 2,444.9 x 1,580.3 um
   * - cells from synthesis, placed cells without fill and taps
     - 34,898, 49,073
   * - cell area
     - 523,724 um\ :sup:`2`
   * - wire length
     - 3.09 m
   * - IR drop
     - 0.74% (13.2 mV)
   * - power on the sustained workload
     - 122.8 mW, of which 65.1 mW in the SRAMs and 13.8 mW in the clock
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 100% (30 of 30), 100% (20 of 20)
   * - routed netlist against the RTL (equivalence checker)
     - equivalent, 684 of 684 compare points, 17 s
   * - IHP reference, cells from synthesis
     - 54,485 (51,984 without buffers and ties)

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-power-sources``, and its case
     - the ``[power]`` sources equal the layout's strap ends; a moved feed fails
   * - ``check-views``, and its case
     - 15 passed: 281 LEF pins equal the DEF ports; the standalone SDC gives
       sign-off's worst setup and hold within 2.0 ps at every corner and mode;
       the Liberty models' port slacks lie within 14.5 ps of the flat run's
       (tolerance 50 ps)
   * - ``check-floorplan``, and its case
     - pass, with the die aspect (1.528) and the datapath density (58.4%)
       open as listed in ``signoff/pending``
   * - ``check-congestion``, and its case
     - 0 tracks over at placement; 1 track over before detailed routing,
       open as listed
   * - ``clock-report``, and its case
     - pass
   * - ``four-state``, and its case
     - 144 samples of 11 control outputs, none unknown
   * - ``scan-shift``, and its case
     - all eight chains return the pattern after exactly their length
       (921 or 922 flip-flops on ``clk``, 301 on ``axi_clk``)
   * - ``ihp-bench``
     - 12 passed
   * - ``trace-compare``, and its case
     - the IHP and routed sky130 traces agree on all 20,460 lines
   * - ``equiv-final-case``
     - the checker finds the changed gate

Not run here: the layout with other placement seeds, and density fill,
which the configuration does not ask for.

Release 1.0
-----------

``make signoff`` ran again on a fresh clone of commit 6781043, which is
release 1.0, with the same settings. It rebuilt the same layout, and every
figure of the README came out equal: ``SIGNOFF PASS gibli_eq: 30 passed``
with the record check passing, 24 of 24 steps passed, the views check
within the same 2.0 and 14.5 ps, and the same three items open. Of the
sign-off figures only the simulator's run time differs. The report lines
are in ``runs/excerpts/signoff-6781043.txt``.
