Memory self-test of release 3.0
===============================

The memory self-test and the SRAM shadow (specification, section Memory
self-test) were written after the plan's review (design review, rows R7-1
to R7-10) and changed twice when the first layouts showed their wiring
(runs/layout-23.rst). This record gives the figures of the RTL at commits 405af8d to f0b94ad,
as each line says.

Length
------

The sign-off bench's ``small`` run prints ``FIGURE mbist_cycles 32782``:
``clk`` cycles from the ``axi_clk`` edge that takes the START write to the
first read of ``MBIST_STATUS`` that returns DONE. The specification's limit
is 75,000 (1 ms at 75 MHz). The test itself is 32,768 operations, one a
cycle (0.437 ms), and the rest is the crossing of START, the seven cycles to
the last result and the status crossing back.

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
       select of a whole test (122,880 port-0 reads, 155,648 port-0 writes,
       32,768 port-1 reads)
     - pass, 7.7 s of simulation for all runs
   * - unit bench of the self-test (``make unit``)
     - one injected fault of each class of the specification, at words 0,
       256 and 511 and bits 0 and 31, on cell, channel and prior macros,
       with the first failure predicted by a reference March; first
       failures in every background; two macros failing on one operation;
       the operations seen by every macro, in order
     - 35 of 35 cases, about 5 s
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
   * - coverage (sign-off in CI, commit f0b94ad)
     - lines and branches of all runs
     - 100% of 1,109 lines and 479 branches; at commit 405af8d 99.1% and
       98.9%, before the runs read ``MBIST_STATUS`` in the BUSY window after
       START and ran a while in test mode with a refused START
   * - mutants (sign-off in CI, commit f0b94ad)
     - 30 drawn and 20 in control logic
     - 29 of 30 and 20 of 20 (29 of 30 and 19 of 20 at commit 405af8d)

Mutants that survived
~~~~~~~~~~~~~~~~~~~~~

* The background 3 word in the controller's expected word, which only gives
  the failing bit of a failure in background 3. The sign-off bench sees
  failures only through FORCE, which always fails first in background 0.
  The unit bench now has a failure first seen in each of backgrounds 1 to 3
  (commit c88a574); the sign-off command does not run the unit bench.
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
     - what is new
   * - self-test controller
     - 0
     - 1,068
     - march, delay line of seven stages, result and first failure
   * - cell and channel stores
     - 999
     - 2,235
     - the broadcast flag, code and force flag of each column, a compare
       beside each bank, the failure vector
   * - prior store
     - 220
     - 437
     - test registers and the multiplexers in front of the pins, two compares
       (commit 8e7c330 takes the registers and multiplexers out again)
   * - register block
     - 996
     - 1,548
     - six registers, TESTED, the expected word from its code
   * - SRAM wrappers (10)
     - 370
     - 1,352
     - the shadow's folds and bytes
   * - other units
     - 31,484
     - 32,367
     - no change in the RTL

The self-test and the shadow take about 4,050 cells. Commit 7671db4 gives
38,208 cells in all, the difference again mostly in the units that did not
change.

Scan test with the shadow
-------------------------

The test generator was run in full (seed 1, 8 threads, 1,231 s) on the
placed netlist of commit f0b94ad, with its chains, since no routed netlist
exists. The figures are an estimate for release 3.0; release 2.1's are
those of its routed netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, routed
     - commit f0b94ad, placed
   * - stuck-at test coverage, full list
     - 98.09%
     - 98.23%
   * - patterns, tester time at 20 MHz
     - 2,230, 104.4 ms
     - 3,022, 153.1 ms
   * - ND-sram, observed only at SRAM inputs
     - 3,304
     - 420
   * - ND-sram, needs SRAM read data
     - 2,060
     - 3,162
   * - ND-test-mode
     - 40
     - 1,888

The shadow's bytes make nearly all the macro inputs observable. The faults
that need read data grew, because the compares beside the macros and the
join of their results read the macros' data too. The test-mode class grew
by the read flip-flops' hold paths, which hold only with ``test_mode`` at 0
now that the fold enters there, and by the self-test's refusal in test
mode; review row R7-6 expected the hold paths to stay testable, which this
run does not bear out. The self-test's own logic is at 98.52%.

Not run
-------

The routed netlist does not exist (runs/layout-23.rst), so the gate-level
runs, the IHP trace comparison against the routed sky130 netlist, the scan
patterns with the shadow and the tester's sequence on the routed netlist
were not run for release 3.0.
