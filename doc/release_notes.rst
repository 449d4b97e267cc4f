Gibli-EQ release notes
======================

Every release of Gibli-EQ is a commit whose ``make signoff`` builds the
block from a clean checkout and signs it off. This page lists the releases,
newest first, each with its commit, what it changed, how it was signed off
and what it left open. You can build an earlier release at the commit that
its section names. The targets and figures of the current release are in
the README.

The sections were first written for the README and are kept here as they
stood there. Where one speaks of this README, its Status or its Hand-off
views, it means the README of that release.

Release 3.2
-----------

Release 3.2 of Gibli-EQ is commit 786585e; the commits after it change
only records and documents. It is release 3.1's block (layout-27) with its
``clk`` tree evened after routing (layout-29), and release 3.1 stays
buildable at commit b0abb59.

- Clock trees: the ECO reads the routed tree on sign-off's parasitics
  before it repairs. It puts a ``clkbuf_4`` behind each of the two output
  FIFO clock gates that broke the slew limit, where release 3.1 sized them
  up and legalized them 450 um from their trees; it puts one or two
  ``clkbuf_2`` in front of every branch that arrived over 0.38 ns before
  the latest sink (35 branches); and it delays ``axi_clk`` at its root for
  the crossing registers (3 cells). ``clk`` skew at ss 0.414 ns (0.957 in
  release 3.1), at tt 0.271, at ff 0.214; mean arrival 5.255 ns at ss.
- The RTL, netlist, placement, clock stage and route are release 3.1's,
  and so are the pins and ``PARAMS.REVISION`` (3). Setup +0.219 ns and
  hold +0.018 ns at sign-off, 541,432 um2 of cells, 123.8 mW, 0.86% of
  drop, 245 hold buffers and 56 crossing delay cells.
- Hand-off: the Liberty models' wires carry the derates (from commit
  c7d81f0), and the test generator counts a fault seen in an unload only
  where it shows with the scan inputs unknown.
- Signed off: ``SIGNOFF PASS gibli_eq: 29 passed`` and all 38 steps of
  ``make signoff`` in the clean run of commit 786585e (``runs/signoff.rst``,
  section Release 3.2). Scan test 97.87% of 370,898 faults with 2,646
  patterns; the IHP trace equals the routed netlist on all 20,460 lines.
- Open (``signoff/pending``): the test coverage (97.87% against 98%), the
  setup aim (+0.219 ns against +0.35), repair cells (12,802 against
  5,000), cell area (541,432 um2 against 470,000), power (123.8 mW against
  116), the clock's mean arrival, skew and tree cells (5.255 ns, 0.414 ns
  and 1,078 against 4.0, 0.30 and 900), the wire length (3.344 m against
  3.080), the global routes (12, 24 and 24 tracks against 0, 12 and 12),
  the datapath density (64.8% against 55%) and the ``axi_clk`` spare reach
  (448 um against 199).

Release 3.1
-----------

Release 3.1 of Gibli-EQ is commit b0abb59; the commits after it change
only records and documents. It is a new layout (layout-27) of release
3.0's block with four defects mended, and release 3.0 stays buildable at
commit 5751d02.

- Soft mapper: the inner label bits of 16-, 64- and 256-QAM follow the
  DVB-T2 Gray mapping (Gibli-EQ interface, section Soft mapper). Release
  3.0 inverted every label bit after the first of each axis, so later
  passes cancelled the interference of the wrong constellation points.
- ``STATUS.APPLY_PENDING`` and ``APPLIED_FROM`` follow every APPLY: the
  register block offers the core a fresh flag with the applied set, and
  the core's take toggle clears it. Release 3.0 lost the sixteenth APPLY
  between load starts, and an APPLY after a register reset whose 4-bit
  number matched the core's last taken one.
- DONE and TESTED: a register reset clears them, and a symbol or self-test
  that ends before the edge at which the reset ends sets neither.
  ``PARAMS.REVISION`` reads 3.
- Scan: no chain ends on a reset synchronizer's first stage, and the
  floorplan check's failing case moves both first stages to chain ends.
- Interface: the throughput rule is bounded to N + Q of 8 or more, and the
  load start, the flags' timing and four access cases are stated.
- Layout: release 3.0's outline and macros are kept, and the pins keep
  their edges and order but move along them by up to 70 um (Gibli-EQ
  integration notes, section Outline and pins). The register block is held
  to the north half of the east strip, the ECO's setup repair only sizes
  cells, and the ECO sizes up clock gates that break the slew limit
  (runs/layout-27.rst). Setup +0.275 ns and hold +0.019 ns at sign-off,
  540,980 um2 of cells, 123.6 mW, 0.86% of drop.
- Hand-off check: ``check-views`` allows the measured offset of the
  hand-off SDC's reference registers from sign-off's picks on top of its
  5 ps tolerance.
- Signed off: ``SIGNOFF PASS gibli_eq: 29 passed`` in the clean run of
  commit b0abb59, which reproduced layout-27 and passed 34 of its 37
  steps (``runs/signoff.rst``, section Release 3.1). ``clock-report``
  failed with 0.957 ns of ``clk`` skew at ss against 0.6 ns,
  ``check-views`` on the ss Liberty model at three AXI write-data ports
  (52.5 ps against 50 ps), and ``check-patterns`` on one sampled fault
  that the simulator leaves unknown. Until they pass, the release is not
  fully signed off by the project's rule that every step pass. Scan test
  97.87% of 370,630 faults with 2,711 patterns; the IHP trace equals the
  routed netlist on all 20,460 lines.
- Open (``signoff/pending``): the test coverage (97.87% against 98%), the setup aim
  (+0.275 ns against +0.35), repair cells (12,804 against 5,000), cell area
  (540,980 um2 against 470,000), power (123.6 mW against 116), the clock's
  mean arrival, skew and tree cells (4.989 ns, 0.957 ns and 1,038 against
  4.0, 0.30 and 900), the wire length (3.342 m against 3.080), the global
  routes (12, 24 and 24 tracks against 0, 12 and 12), the datapath density
  (64.8% against 55%) and the ``axi_clk`` spare reach (448 um against
  199).
- Later checks: at commit c7d81f0, which rebuilds the same layout, the
  hand-off models' wires carry the derates and the test generator counts
  a fault seen in an unload only where it shows with the scan inputs
  unknown. On the clean build of b0abb59, ``check-views`` (largest model
  difference 45.7 ps) and ``check-patterns`` (100 of 100 sampled faults)
  then pass, with the same patterns and coverage; ``clock-report`` still
  fails. The layouts that were to mend the skew as well did not finish
  their ECO (runs/layout-28.rst).

Release 3.0
-----------

Release 3.0 of Gibli-EQ is commit 5751d02; the commits after it change
only records and documents. It adds a memory built-in self-test of all ten
SRAMs and makes the SRAM shadow testable by scan (Gibli-EQ specification,
section Memory self-test), on a new RTL base (freeze c2f5977). Release 2.1
stays buildable at commit 86b6b54.

- Signed off: ``SIGNOFF PASS gibli_eq: 30 passed`` in the clean run of
  commit 5751d02, which rebuilt layout-24 byte for byte and passed
  36 of its 37 steps (``runs/signoff.rst``, section Release 3.0).
  The one that failed is ``check-views``: at ff the hand-off SDC's worst
  setup slack is 6.4 ps under sign-off's, against its tolerance of 5 ps,
  since the SDC takes its port budgets from one reference register for
  all three corners. Until it passes, the release is not fully signed off
  by the project's rule that every step pass.
- Self-test: March C- on background 0 and a shorter march (M0, M1, M2, M5)
  on five more data backgrounds, plus a byte-mask element on the prior
  macros, all ten macros together in 53,248 ``clk`` cycles (0.710 ms at
  75 MHz; ``mbist_cycles`` 53,262 against the limit of 75,000). Writes go
  to the four banks of a store at once, and reads take the banks in turn
  on the store's read bus, whose east end the controller compares, so no
  logic of the test stands beside the banks. Registers 0x40 to 0x54,
  ``IRQ_STATUS.TESTED`` and ``PARAMS.REVISION`` 2 (Gibli-EQ interface).
  The plan was reviewed twice before its RTL (design review, rows R7-1 to
  R7-10 and R8-1 to R8-7).
- SRAM shadow: each wrapper folds its macro's inputs into a byte that the
  chains observe through the read flip-flops' hold path.
- Outline: derived again at 45% starting utilization from release 3.0's
  netlist, 2,509.8 x 1,618.4 um (4.06 mm2), because release 2.1's outline
  would start at 49.6% and its placements overflowed by over 1,000 tracks
  (runs/layout-24.rst). The release job asked to keep release 2.1's
  outline; the requirements' 45% and the locked die-area goal, fixed at
  RTL freeze, were kept instead (design review row R8-1). Macros,
  arrangement, orientations, pin order and sides, the grid's rules, spare
  modules and the flow's other settings are release 2.1's, and every pin
  moves with the outline (Gibli-EQ integration notes, section Outline and
  pins).
- Layout: layout-24. Setup +0.351 ns and hold +0.020 ns at sign-off, 551,202 um2 of cells, 126.6 mW on the workload with the self-test idle, 0.85% of drop; 12,307 repair cells, 288 hold buffers and 184 crossing cells; global routes 8, 24 and 15 tracks over; the worst path through the self-test's multiplexer into a macro pin has +2.557 ns (runs/layout-24.rst).
- Scan test: 97.74% stuck-at test coverage of 380,050 faults with 2,625 patterns, 132.5 ms at 20 MHz (layout-24), under the 98% that release 3.0 aimed at: the shadow's fold leaves the read flip-flops' hold path untested in test mode (design review row R7-6), and the wrapper change that tests it (commit 4d98957) gave a netlist whose layouts did not finish their ECO route, so it was taken back (runs/layout-25.rst). ND-sram: 2,176 faults observed only at SRAM inputs (release 2.1: 3,304) and 3,190 needing read data (2,060).
- Tester's sequence: ``make views`` writes ``gibli_eq.mbist``, and ``make
  mbist-sequence`` runs it on the routed netlist: DONE read 53,264 ``clk`` cycles after the START write, the whole sequence 710.8 us.
- IHP reference: the same self-test and shadow logic on both kits, the IHP
  macros' BIST ports parked; its workload trace equals the routed sky130
  netlist's on all 20,460 lines.
- Metal-only method: ``eco/base.sha256`` holds release 3.0's base; the
  spare modules are release 2.1's in count and mix.
- Checks: coverage 100% of 1,106 lines and 480 branches; mutants 30 of 30 and 19 of 20 in control logic, the control survivor
  being the broadcast flag of column 1, which no test can reach because a
  self-test write always carries bank 0 (runs/mbist.rst); the unit bench
  of the self-test injects one fault of each claimed class (38 cases).
- Open (``signoff/pending``): the test coverage (97.74% against 98%), repair cells (12,307 against 5,000), cell area (551,202 um2 against 470,000), power (126.6 mW against 116), the clock's mean arrival, skew and tree cells (4.887 ns, 0.540 ns and 1,106 against 4.0, 0.30 and 900), the wire length (3.321 m against 3.080), the global routes (8, 24 and 15 tracks against 0, 12 and 12), the datapath density (58.5% against 55%) and the ``axi_clk`` spare reach (462 um against 199).

Release 2.1
-----------

Release 2.1 of Gibli-EQ is commit 86b6b54; the commits after it change
only records and documents. It keeps release 2.0's RTL (freeze d208be3),
ports, registers, pins and pin order, outline, macro arrangement, power
grid and spare modules, and takes back area and hold buffers that the
layout's repairs spent where timing did not need them (Gibli-EQ
specification, section Timing repair). Release 2.0 stays buildable at
commit e5df14f.

- Signed off: ``SIGNOFF PASS gibli_eq: 30 passed`` in the clean run of
  commit 86b6b54, which rebuilt the layout byte for byte and passed all 35
  of its steps (``runs/signoff.rst``, section Release 2.1).
- Cause first: ``make repair-account`` and ``make power-split`` account
  for the repair and hold cells of a final database by stage, repair call,
  place, setup slack and net, and split sign-off's power by part
  (``runs/layout-22.rst``). On release 2.0, 10,400 of its 12,216 repair,
  hold and crossing cells lay only on paths with over 1 ns of setup slack,
  and the paths of 845 of its 939 hold buffers kept their hold without
  them.
- Hold: every stage before the ECO now mends only the ends that miss, and
  the ECO gives buffers only to ends under its 0.01 ns margin on
  sign-off's parasitics: 179 hold buffers and 177 crossing delay cells,
  against 939 and 186.
- Setup repair on the global routes changes only the cells of paths under
  0.2 ns, and the ECO's setup repair keeps the 0.35 ns aim: 501,221 um2 of
  cells against 511,116, at +0.501 ns of setup (+0.570).
- The three top clock gates are ``sdlclkp_4``, sized once their trees
  stand. The tree is release 2.0's: 897 cells, 4.87 ns of mean ``clk``
  arrival at ss and 0.451 ns of skew.
- Trials: 25 settings were judged on the global routes before detailed
  routing. Taking repair cells off paths with slack, repair prices and
  margins, drive strengths, power recovery and merging inverter pairs
  moved the repair cells by under 10%, because the 0.75 ns slew limit at
  ss on the long nets between the units calls for them
  (``runs/layout-22.rst``, section Trials).
- Checks: ``make equiv-final-case`` chooses its gate by the netlist's
  structure and fails on release 2.0's and release 2.1's netlists within
  300 s; the unit benches in ``tests/unit`` run by ``make unit`` in
  ``make test``, the register block's bench on release 2.0's map
  (``runs/verification.rst``, section Release 2.1); the repair account and
  the power split, with their failing cases, run in ``make signoff``.
- Scan test: the chains were stitched again (seven on ``clk`` of 934
  flip-flops and one on ``axi_clk`` of 316), and ``make atpg`` reaches
  98.09% test coverage of 339,224 faults (98.69% of the collapsed list)
  with 2,230 patterns, 104.4 ms at 20 MHz.
- IHP reference: unchanged, and its workload trace equals the routed
  sky130 netlist's on all 20,460 lines.
- Metal-only method: ``eco/base.sha256`` holds release 2.1's base.
- Closed: setup (+0.501 ns against +0.35), hold (+0.033 ns), hold buffers
  and crossing cells (356 against 700), tree cells (897 against 900), no
  cell with an open output, the spare reach against release 2.0 and the
  global routes' 12 tracks (0, 5 and 4).
- Open (``signoff/pending``): repair cells (10,999 against 5,000), cell
  area (501,221 um2 against 470,000), power (120.4 mW against 116, with
  the split of ``runs/layout-22.rst`` for both releases), the mean clock
  arrival and skew (4.87 and 0.451 ns against 4.0 and 0.30), the wire
  length (3.085 m, 0.15% over release 2.0's), the global routes' aim of
  no overflow, the datapath density (59.6%) and the spare reach against
  release 1.4.

Release 2.0
-----------

Release 2.0 of Gibli-EQ is commit e5df14f; the commits after it change
only records and documents. It is a new base for all
masks, with the register change of release 1.4 (``IRQ_STATUS.LOADED``,
``IRQ_ENABLE.LOADED``, ``PARAMS.REVISION`` = 1) in ``rtl/`` and its tests in the
bench (RTL freeze d208be3). Its register map is release 1.4's, so
``PARAMS.REVISION`` still reads 1 (Gibli-EQ interface, section Registers).
``make signoff`` at the head builds release 2.0; releases 1.3 and 1.4 stay
buildable at commit eaa5ae6, whose ``make signoff`` builds both. A sign-off of
eaa5ae6 against the current lock reports the bench as changed, because the
locked bench is now release 1.4's.

- Signed off: ``SIGNOFF PASS gibli_eq: 30 passed`` in the clean run of
  commit e5df14f, which rebuilt the layout byte for byte and passed 30 of
  its 31 steps (``runs/signoff.rst``, section Release 2.0). The one that
  failed is the equivalence check's failing case, whose changed gate reads
  a register bit that no NAND or NOR reads in release 2.0's netlist; the
  equivalence check itself passed, and the case stays open.
- Clock trees: the tool's builder, with a slew aim of 0.4 ns on its inner
  nets, 0.2 ns at the register clock pins and no wide rule, took the mean
  ``clk`` arrival at ss from 5.63 to 4.83 ns, the skew from 0.540 to
  0.397 ns and the tree from 1,546 to 897 cells (Gibli-EQ specification,
  section Clock distribution), with leaves of up to 300 um and 0.3 ns of
  balance. The clock network of the project's own
  design reached 4.47 ns but with 1.05 ns of skew and clock pins over the
  slew limit, so it is not released; it stays in the flow as
  ``CLOCK_TREE_METHOD=own`` (``runs/layout-21.rst``). The aims of 4.0 ns and
  0.30 ns are open; the one of 900 cells is met.
- Layout: the antenna diodes now go in after the route stage's timing
  repair, which leaves no cell with an open output. The spare modules, the
  outline, the pins, the macros and the power grid are those of release
  1.4.
- Scan test: ``make atpg`` reaches 98.11% test coverage of 342,374 faults (98.69% of the collapsed list) with 2,137 patterns, 100.1 ms at 20 MHz. The shift faults that the chain test leaves unknown are now simulated through 24 patterns: with 16 the same patterns graded 97.99%. The chains were stitched again on the new placement: seven on ``clk`` of 934 flip-flops and one on ``axi_clk`` of 316.
- IHP reference: synthesized again from ``rtl/``, it passes the twelve
  testbench runs, and its workload trace equals the routed sky130
  netlist's on all 20,460 lines.
- Closed against release 1.4: setup (+0.570 ns against the aim of
  +0.35), power (121.2 mW against 124, 12.3 mW of it in the clock network
  against 15.5), tree cells (897), the global routes (0, 5 and 7 tracks
  over, each at most 12), and no cell with an open output.
- Open: the equivalence check's failing case (above); the mean clock
  arrival and skew, hold buffers, repair cells, the
  global routes' aim of no overflow, the datapath density (59.6%), the
  spare reach of the gates and ``clk`` flip-flops (223 and 236 um against
  207 and 218), in ``signoff/pending``; the 1.553:1 outline against about
  1.6:1, as in every release.
- Metal-only changes: the method, ``flow/metal_eco.tcl`` and the mask
  comparison stay for the next late change (Gibli-EQ specification,
  section Pointing the method at a new base); no change is pending.

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a new set of all masks: the release 1.4 register change in
the RTL, the clock trees built again, and the layout closed again on the
same outline, pins, macros and power grid (layout-21, ``runs/layout-21.rst``).
Its figures come from ``make signoff`` on a clean checkout of commit
e5df14f, which rebuilt the layout of the build (layout-21) byte for byte
(``runs/signoff.rst``, section Release 2.0); release 1.4's come from the
clean run of eaa5ae6 (section Releases 1.3 and 1.4). Aims that release 2.0 set itself are marked
aim; an aim that was missed is listed in ``signoff/pending`` with its best
figure and what limits it.

.. list-table::
   :header-rows: 1

   * - target
     - limit or aim
     - release 1.4
     - release 2.0
   * - core clock, setup at ss_100C_1v60 (func)
     - 75 MHz, 0.4 ns uncertainty, 5% OCV; aim +0.35 ns
     - +0.119 ns slack
     - +0.570 ns slack
   * - register-to-register setup at ss, port paths aside
     - recorded for a later speed grade
     -
     - +0.568 ns slack
   * - scan shift, setup at ss (shift)
     - 20 MHz
     - +7.436 ns slack
     - +7.279 ns slack
   * - hold, worst corner (ff_n40C_1v95)
     - 50 ps uncertainty
     - +0.084 ns slack
     - +0.080 ns slack
   * - ``clk`` mean arrival at ss (sign-off)
     - aim at most 4.0 ns
     - 5.63 ns
     - 4.83 ns (open)
   * - clock skew (sign-off)
     - aim at most 0.30 ns
     - 0.540 ns
     - 0.397 ns (open)
   * - clock tree cells, both clocks
     - aim at most 900
     - 1,546
     - 897
   * - hold buffers (cells named by the hold repair)
     - aim at most 700
     - 1,453, and 154 crossing delay cells
     - 939, and 186 (open)
   * - repair cells (setup, slew, load and macro feed repairs)
     - aim at most 5,000
     - 13,557 by the same count
     - 11,091 (open)
   * - power on the sustained workload (tt)
     - aim at most 124 mW
     - 127.6 mW, 15.5 mW in the clock network
     - 121.2 mW, 12.3 mW in the clock network
   * - global route overflow at placement, before the first and the last
       detailed route
     - aim at most 12 each, 0 at best
     - 2, 48 and 54 tracks
     - 0, 5 and 7 tracks (0 at best open)
   * - datapath region density
     - aim at most 55%
     - 56.7%
     - 59.6% (open)
   * - cells with an open output, spare cells aside
     - aim 0
     - 6 by this count (2 were listed)
     - 0
   * - spare reach: gate, ``clk`` flip-flop, ``axi_clk`` flip-flop
     - aim no worse
     - 207, 218 and 373 um
     - 223, 236 and 199 um (gate and ``clk`` flip-flop open)
   * - four passes at N = 1,705 (``pass_cycles``)
     - under 7,000 cycles
     - 6,851 cycles
     - 6,851 cycles
   * - loop latency (``loop_latency_cycles``)
     - at most 20 cycles
     - 18 cycles
     - 18 cycles
   * - port budgets (prior 8.7, cell 6.0, eq 6.7, AXI 10.7 ns)
     - met in sign-off
     - met
     - met
   * - static IR drop, each rail
     - 3%
     - 0.87% (15.7 mV)
     - 0.86% (15.4 mV)
   * - starting utilization
     - 45%
     - 45.3%
     - 45.3%
   * - pins
     - on their specified edges
     - cell stream west, prior and eq streams east, clocks, AXI, reset and scan
       north
     - the same
   * - cells
     - about 38,000 (limit 76,000)
     - 34,887 logic cells at Q = 3, and 1,000 spare cells
     - 34,048 logic cells, and 1,000 spare cells
   * - outline
     - rectangular, about 1.6:1; 1.55:1 to 1.65:1 in the specification
     - die 2,483.5 x 1,599.4 um, 1.553:1
     - the same
   * - die area, set at RTL freeze
     - at most 4.10 mm²
     - 3.97 mm²
     - 3.97 mm²
   * - signal layers
     - met1 to met4
     - met1 to met4, no signal on met5
     - the same
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - coverage
     - 90% of lines and branches
     - 100% and 100% of the patched RTL
     - 100% and 100%
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 30 of 30, 20 of 20 (commit a57b712)
     - 30 of 30, 20 of 20
   * - final netlist against the synthesized netlist (sign-off ``equiv``)
     - equal
     - equal
     - equal
   * - stuck-at test coverage of the routed netlist (``make atpg``)
     - at least 98%
     - 98.14%, 1,965 patterns
     - 98.11% of 342,374 faults, 2,137 patterns, 100.1 ms at 20 MHz
   * - spare cells
     - about 1% to 2% of the logic
     - 1,000 cells, 33 used by the release 1.4 change
     - 1,000 cells, all free
   * - IHP reference trace against the routed sky130 netlist
     - equal, cycle for cycle
     - 20,460 lines equal
     - 20,460 lines equal


Release 1.4's hold, repair and open-output counts are taken from its final

Release 1.4
-----------

Release 1.4 of Gibli-EQ is commit eaa5ae6, whose ``make signoff`` builds it
and release 1.3. It adds ``IRQ_STATUS.LOADED``,
``IRQ_ENABLE.LOADED`` and ``PARAMS.REVISION`` = 1 (Gibli-EQ interface, section
Registers) in metal only, on the spare cells of release 1.3. The frozen RTL
and the locked bench stay as they are: the change is the patches in ``eco/``,
which make applies to a copy in ``build/eco/src``. ``flow/metal_eco.tcl`` runs on
release 1.3's final database, which make rebuilds and checks against the
release's checksums (``eco/base.sha256``), takes the nearest free spare of each
type and clock, connects 33 of them, routes the 61 touched nets alone and
extracts (Gibli-EQ specification, section Spare cells and metal-only
changes). It is signed off by ``signoff/gibli_eq_eco.toml``, whose ``[frozen]``
table keeps ports, pins, pin order, outline, base layers, placement and
clock tree against release 1.3, and whose goals allow no added, removed,
resized or moved cell.

- Signed off: ``SIGNOFF PASS gibli_eq_eco: 30 passed``, with every test of
  the bench and the new ones of the change on the changed netlist
  (``runs/metal-eco-01.rst``, run 8). One control mutant survived there and
  in the clean run of eaa5ae6: the case match of ``IRQ_ENABLE`` stuck at 1 in
  the write merge. Commit a57b712 adds bench checks of ``CONFIG`` and ``CTRL``
  writes without byte 0, and sign-off's mutant check then catches 30 of 30
  and 20 of 20.
- Masks: mcon, met1, via, met2, via2, met3, via3 and met4 differ from
  release 1.3. ``make check-masks`` compares the two GDS files layer by layer
  and fails if any other layer differs; li1's shapes differ by the pads of
  the new mcon contacts, and its merged geometry is the same.
- IHP reference: synthesized again from the patched copy, it passes the
  twelve runs of the changed bench, and its workload trace equals the
  changed sky130 netlist's on all 20,460 lines (``make ihp-bench-eco``,
  ``make trace-compare-eco``).
- Scan test: ``make atpg-eco`` reaches 98.14% test coverage with 1,965
  patterns. The three flip-flops of the change are spare flip-flops that
  were stitched into the ``axi_clk`` chain in release 1.3, so the chains and
  their description are unchanged.
- Reproduced: ``make signoff`` on a clean checkout of eaa5ae6 passed all 38
  steps in 90 minutes, with ``SIGNOFF PASS`` on both configurations, the base
  rebuilt to the checksums recorded for release 1.3, and the figures of
  this README (``runs/signoff.rst``, section Releases 1.3 and 1.4).
- Handed over: ``make views`` at eaa5ae6 writes release 1.4's views into
  ``build/gibli_eq_eco/handoff/``, beside release 1.3's in
  ``build/gibli_eq/handoff/``. The integration notes, section Release 1.4,
  list the register change and the masks.

Release 1.3
-----------

Release 1.3 of Gibli-EQ is the base that commit eaa5ae6 builds first:
``make signoff`` lays it out, signs it off, checks it against the checksums
recorded for it (``eco/base.sha256``), and only then lays release 1.4 onto
it. It keeps the netlist of release
1.2 (RTL frozen at a58ef9e) and adds 50 spare modules (44 on ``clk``, 6 on
``axi_clk``) of 20 cells each to the layout as the stage ``spares``, after
global placement, with every input tied low by the module's own tie cell
and the flip-flops stitched into the scan chains. The antenna repairs now
use diodes and metal bridges only, so the gates with an open output that
they used to hang on long nets are gone. Layout-20 (``runs/layout-20.rst``)
gives the before-and-after table against release 1.2: setup went from
+0.173 to +0.119 ns, hold from +0.074 to +0.084 ns, power from 126.7 to
127.6 mW, and the global route overflow before detailed routing from 9 and
12 to 48 and 54 tracks, each 1 or 2 tracks over an edge with free tracks.
The test generator keeps the spare cells' faults, as UT faults of their own
group, and test coverage stays at 98.13%.

- Signed off: ``SIGNOFF PASS gibli_eq: 29 passed`` on layout-20, with
  release 1.3's figures in this README.
- Scan test: 98.13% test coverage of 361,144 faults with 1,935 patterns;
  the 5,500 faults of the spare cells are 900 detected and 4,600 untestable
  (``runs/scan_test.rst``, section Release 1.3 and release 1.4).
- Open: the global routes before detailed routing (2, 48 and 54 tracks
  over), the datapath density (56.7% against 55%) and the 1.553:1 outline
  against about 1.6:1, all in ``signoff/pending``; and two inverters of the
  route stage's timing repair that drive only an antenna diode each
  (Gibli-EQ specification, section Spare cells and metal-only changes).

Release 1.2
-----------

Release 1.2 of Gibli-EQ is commit c5968cf. It adds the scan test to the
layout of release 1.1, which it keeps unchanged (RTL frozen at a58ef9e): stuck-at patterns for the routed block,
the chain description and the coverage report, written by ``make atpg`` with
the project's own test generator and handed over by ``make views``
(Gibli-EQ specification, section Test; integration notes, section Scan
test). Test coverage is 98.13% against the 98% target. The patterns pass on
the routed netlist in the simulator, 100 sampled detected faults each make
their pattern fail, and a sample of 100 untestable faults is proven
untestable by the equivalence checker (``runs/scan_test.rst``). ``make signoff``
on a clean checkout of c5968cf passed all 29 steps with
``SIGNOFF PASS gibli_eq: 30 passed``, rebuilt the release 1.1 layout byte for
byte and wrote the same pattern file (SHA-256 ``38c7862a…``), with the
figures of this README (``runs/signoff.rst``, section Release 1.2). So did a
clean checkout of commit 30a3ea7, which keeps run figures out of the
coverage report so that all four scan test files repeat.

- Open from the scan test: 6,644 faults stay undetected, 5,468 of them in
  the shadow of the SRAMs, which the block has no bypass or memory BIST
  for, and 1,131 scan enables stuck at 0 that the three-valued grading of
  the shift leaves unknown. No delay-fault patterns are generated.
- Open from release 1.1: the global routes before detailed routing and the
  datapath density, as below.

Release 1.1
-----------

Release 1.1 of Gibli-EQ is commit d0a8ea8: the same netlist (RTL frozen at
a58ef9e) with an outline of 1.553:1, within the specification's band of
1.55:1 to 1.65:1, where release 1.0 (commit 6781043, recorded in
``runs/signoff.rst``) had 1.53:1. Its figures come from ``make signoff`` on a
clean checkout of commit 7fcb300, whose layout the release commit keeps;
the commits since then change only records and documents. ``make signoff``
on a clean checkout of d0a8ea8 itself gave the same figures
(``runs/signoff.rst``, section Release 1.1 commit), and so did commit
d7e5104, which adds the trial options of layout-19, switched off, and
rebuilt the same layout byte for byte (section Commit d7e5104).

- Signed off: the flat sky130hd block, ``SIGNOFF PASS gibli_eq: 30 passed``,
  with every project check passing in the same run and three items open.
- Open: the global routes before detailed routing (1 track over at
  placement, 9 and 12 before the two detailed routes, against none), and
  the datapath density (56.6% against 55%), as listed in ``signoff/pending``
  and under Status.
- Changed for the chip: the outline and every pin position (Gibli-EQ
  integration notes, section Outline and pins), the met5 strap pitch
  (58.8 um) and the clock latencies. Ports, protocol, latency and
  registers are unchanged.
- Handed over: the GDS, LEF abstract, Liberty models at three corners,
  routed netlists, SPEF at three corners and standalone SDC of the block,
  and the IHP reference netlist with its SDC, written by ``make views``
  (section Hand-off views), with the integration notes
  (``doc/integration.rst``) and the kit-change record (``doc/kit_change.rst``).

The layout changes from release 1.0 are in the flow (``runs/layout-18.rst``):
hold delay on the clock-crossing paths goes on the input with the most
setup slack rather than on the load flip-flop, the design is routed again in
full after the routed hold repair, nets that went a long way round are
routed again first, and the ECO runs in rounds on its own extraction. The
north prior macro stands 12 um below the core edge, so that the wires
between the register block and the AXI pins cross above it.
