Memory self-test of release 3.0
===============================

The memory self-test and the SRAM shadow (specification, section Memory
self-test) were written after the plan's review (design review, rows R7-1
to R7-10) and changed three times when the layouts showed their wiring
(runs/layout-23.rst, runs/layout-24.rst). The last change, reviewed in rows
R8-1 to R8-7, moved the compares of the cell and channel stores to the east
ends of their read buses (commit c2f5977). This record gives the figures of
that RTL unless a line names another commit.

Length
------

The sign-off bench's ``small`` run prints ``FIGURE mbist_cycles 53262``:
``clk`` cycles from the ``axi_clk`` edge that takes the START write to the
first read of ``MBIST_STATUS`` that returns DONE. The specification's limit
is 75,000 (1 ms at 75 MHz). The test itself is 53,248 steps, one a cycle
(0.710 ms), and the rest is the crossing of START, the nine cycles to the
last result and the status crossing back. Before the compares moved (commit
8e7c330) the test ran March C- on all six backgrounds in 32,768 cycles;
reading the four banks of a store in turn on its one read bus costs the
downward elements of backgrounds 1 to 5.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - what it covers
     - result
   * - sign-off bench, 12 runs
     - a fault-free test with its length, forced failures on macros 0, 3, 5,
       6, 7, 8 and 9 at the first, middle and last words and at bits 0 to
       31, a macro above 9, refused starts in a load, in a pass, with the
       last beat held and after ENABLE, a second START, ENABLE during a
       test, a core reset and a register reset in a test, a register reset
       across DONE, TESTED and ``irq``, the new registers, and a symbol after
       every test, against the model; the SRAM model counts every port
       select of a whole test (81,920 port-0 reads, 104,448 port-0 writes,
       22,528 port-1 reads)
     - pass (16 of 16 items, all 12 runs)
   * - unit bench of the self-test (``make unit``)
     - one injected fault of each class of the specification, at words 0,
       256 and 511 and bits 0 and 31, on cell, channel and prior macros,
       with the first failure predicted by a reference March; first
       failures in every background; two macros failing in one step, of a
       store and a prior macro, of two stores and of both prior macros;
       the operations seen by every macro, in order, and the cycle of each
       against its step
     - 38 of 38 cases, about 5 s
   * - ``make unit-case``
     - a fault on port 1 of a cell macro, which the test does not use,
       declared as one it must find
     - the bench fails, as it must
   * - register and kit benches (``make unit``)
     - the new registers, the BUSY window after START, TESTED and its
       crossing, the folds of both wrappers on both kits
     - pass
   * - four-state simulation (``make four-state``)
     - the self-test status and ``IRQ_STATUS`` known after reset
     - pass, and its case with an unreset expected-word flip-flop fails
   * - coverage (sign-off of layout-24)
     - lines and branches of all runs
     - 100% of 1,106 lines and 480 branches
   * - mutants (sign-off of layout-24)
     - 30 drawn and 20 in control logic
     - 30 of 30 and 19 of 20 (29 of 30 and 20 of 20 at commit f0b94ad)
   * - gate-level runs of the routed netlist (sign-off of layout-24)
     - the twelve runs on the final netlist
     - pass after the testbench's ``scan_out`` check was held to functional
       mode; its first run failed in the test-mode run, where the chains'
       ends reach ``scan_out`` (commit 6745906)
   * - tester's sequence (``make mbist-sequence``, routed netlist of
       layout-24)
     - the hand-off sequence in the simulator
     - pass, DONE read 53,264 ``clk`` cycles after the START write, the
       whole sequence 53,312 (710.8 us); its case fails as it must

Mutants that survived
~~~~~~~~~~~~~~~~~~~~~

* Commit c2f5977: the broadcast flag of column 1 stuck at 0 where column 2
  takes a request. A write of the self-test always carries bank 0, so a
  broadcast write passes column 1 on its bank number alone, and only
  column 0's flag decides. The mutant cannot change any output of the
  design, so no test can catch it, but the sign-off command did not prove
  it equivalent and counts it as a survivor.
* Commit f0b94ad: the background 3 word in the controller's expected
  word, which only gives the failing bit of a failure in background 3. The
  sign-off bench sees failures only through FORCE, which always fails first
  in background 0. The unit bench has a failure first seen in each of
  backgrounds 1 to 3 (commit c88a574); the sign-off command does not run
  the unit bench. The draw of commit c2f5977 did not pick that mutant.
* The register block's read handshake stuck at 1 in the read response,
  which reloads the response code while a response waits. The ``axi_races``
  run now moves the read address, with ``s_axi_arvalid`` low and high,
  while a response waits, and fails on a hand-made copy of that mutant
  with ``read of 3c waiting with 58 offered (valid 0): 1 00022003 10``
  (commit 740c149), and the control draw of commit f0b94ad catches all 20.

Size
----

Cells at synthesis, by module, against release 2.1 (34,069 cells):

.. list-table::
   :header-rows: 1

   * - module
     - release 2.1
     - commit 405af8d
     - commit c2f5977
     - what is new at c2f5977
   * - self-test controller
     - 0
     - 1,068
     - 1,461
     - march, delay line of eight stages, the stores' two compares, the
       result register and the first failure
   * - cell and channel stores
     - 999
     - 2,235
     - 1,112
     - the broadcast flag of each column, the west entry's pattern
       multiplexer
   * - prior store
     - 220
     - 437
     - 456
     - the write register's test inputs, two compares
   * - register block
     - 996
     - 1,548
     - 1,519
     - six registers, TESTED, the expected word from its code
   * - SRAM wrappers (10)
     - 374
     - 1,352
     - 1,330
     - the shadow's folds and bytes
   * - top level
     - 153
     - with the other units
     - 376
     - the read request multiplexers
   * - other units
     - 31,327
     - 32,367
     - 32,456
     - no change in the RTL

At commit c2f5977 the self-test and the shadow take about 3,510 cells of
the 4,641 new ones, and synthesis gives the canceller 995 more cells than in
release 2.1 although its RTL did not change.

Scan test with the shadow
-------------------------

The test generator ran in full (seed 1, four threads, 2,055 s) on the
routed netlist of layout-24. An earlier run on the placed netlist of
commit f0b94ad (eight threads, 1,231 s), before the compares moved, is an
estimate that the routed netlist did not bear out.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, routed
     - commit f0b94ad, placed
     - layout-24, routed
   * - stuck-at test coverage, full list
     - 98.09%
     - 98.23%
     - 97.74%
   * - patterns, tester time at 20 MHz
     - 2,230, 104.4 ms
     - 3,022, 153.1 ms
     - 2,625, 132.5 ms
   * - ND-sram, observed only at SRAM inputs
     - 3,304
     - 420
     - 2,176
   * - ND-sram, needs SRAM read data
     - 2,060
     - 3,162
     - 3,190
   * - ND-test-mode
     - 40
     - 1,888
     - 1,986
   * - ND-shift
     - not split out
     - not split out
     - 1,006

The shadow's bytes make the macro inputs observable where the fold taps
them, but the route stage puts macro feed buffers between those taps and
the macro pins, and the buffers' faults show only at the pins: 2,176 in
the routed netlist against 420 placed. The test-mode class grew by the
read flip-flops' hold paths, which hold only with ``test_mode`` at 0 now
that the fold enters there (1,750 faults in the wrappers), and by the
self-test's refusal in test mode (188 in the controller); review row R7-6
expected the hold paths to stay testable, which the run does not bear
out. The self-test's own logic is at 98.64%. The change that tests the
hold path (commit 4d98957, taken back) is in runs/layout-25.rst, and the
miss is ``atpg_test_coverage`` in ``signoff/pending``.

Run on the routed netlist
-------------------------

On layout-24's routed netlist the twelve gate-level runs pass in sign-off,
the IHP netlist's workload trace agrees on all 20,460 lines, and the
tester's sequence reads DONE 53,264 ``clk`` cycles after the START write.
