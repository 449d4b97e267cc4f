Gibli-EQ design review
======================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and were given only the requirements and the
plan. A second review of the plan added the cases R2-1 to R2-6, a review
of the corner arrangement for a 1.6:1 outline added R3-1 to R3-6, and a
review of the scan test plan (specification, section Test) added R4-1 to
R4-8, and a review of the spare cells and the release 1.4 change
(specification, section Spare cells and metal-only changes) added R5-1 to
R5-9, and a review of the clock distribution of release 2.0
(specification, section Clock distribution) added R6-1 to R6-11, and a
review of the memory self-test and the SRAM shadow of release 3.0
(specification, section Memory self-test) added R7-1 to R7-10, and a
review of its change to compares at the stores' east ends and of release
3.0's outline added R8-1 to R8-7, and a review of holding release 3.0's
register block in the east strip added R9-1 to R9-7; the region was not
kept in release 3.0 and holds the register block from release 3.1. Release
2.0 did not release the own network that R6-1, R6-3, R6-4, R6-7, R6-8 and
R6-10 are about; their fixes stand in ``flow/clock_tree.tcl`` and were
measured in layout-21. Each row gives
the failing case, its severity, the change in the plan (or the reason for
none) and the test or run that covers it. Test names are runs of the
testbench (``+test=NAME``); the others are flow and sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Issuing only carriers 0 to N-1 leaves the last Q carriers of a pass in
       the window: at N = 8, Q = 2, P = 2 only 14 of 16 beats leave and the
       flagged last beat never does.
     - serious
     - Q empty slots end each pass. Credits are taken per output carrier.
     - ``small``, ``loop``, ``workload`` (pass_cycles)
   * - DR-02
     - Half-word writes and per-carrier freeing let a prior read meet a write
       of the same word, where the two kits return different data.
     - serious
     - Words are freed only when both entries are read. A forward buffer
       holds the last three writes. The dual-port wrapper asserts on a
       same-word read and write.
     - ``stalls`` (eq_ready periodic 2 to 12 and random), trace comparison
   * - DR-03
     - Pilot carriers have no LLRs.
     - serious
     - None in the function: one prior beat per active carrier, and a zero
       beat means no information. Stated in the integration notes.
     - ``pilots``
   * - DR-04
     - A one-sided reset corrupts the synchronous crossings (a false DONE,
       or configuration flops cleared inside a setup window).
     - serious
     - Crossing sources are reset synchronously. Each domain's reset flag
       crosses through a synchronizer. The receiver delays the toggle past
       that flag and realigns while either side is in reset.
     - ``reset_offsets``, ``core_reset``, ``axi_reset``
   * - DR-05
     - The next load overwrites the latched configuration while the last
       pass's carriers are still in the pipeline.
     - serious
     - The next load starts only after the previous symbol's last beat has
       left.
     - ``back_to_back``
   * - DR-06
     - The loop-latency figure fails by definition at the start of a pass.
     - serious
     - In the loop run the first Q+1 priors of a pass are offered only after
       the previous pass's last carrier has left.
     - ``loop`` (loop_latency_cycles)
   * - DR-07
     - A configuration written while symbols stream can be latched in part.
     - serious
     - Shadow registers and an apply bit. The core copies the whole applied
       set at the next load start, and STATUS names the symbol.
     - ``axi_races`` (APPLY at offsets -20 to +20 around a load start)
   * - DR-08
     - MXR90 in the south row puts port 0's pins on the core edge.
     - serious
     - South row MYR90. The floorplan check reads the pin faces.
     - CI floorplan check, with its failing case on MXR90
   * - DR-09
     - Rotated macros' rings run parallel to met5, so a regular met5 strap
       set misses them.
     - serious
     - A macro grid puts a met5 pair over each macro's ring bands.
     - check_power_grid in the power grid stage, ``signoff --early``
   * - DR-10
     - The datapath does not fit the east third of the channel.
     - serious
     - The datapath region is sized from the per-module areas of the first
       synthesis, at a local density of at most 55%. The placement of
       layout-18 (release 1.1) reaches 56.6%, and layout-16 (release 1.0)
       58.4%, which stays open.
     - trial synthesis record, CI placement check
   * - DR-11
     - The gap between columns 3 and 4 is oversubscribed at 50 um.
     - serious
     - That gap is 120 um; the other gaps hold only read flops, bus stages
       and buffers, and are held to 15% to 25% of cells in placement.
     - global route of the trial netlist (overflow at the gap mouths)
   * - DR-12
     - A core reset alone left the enable set, so the core restarted a load
       in the middle of the estimator's symbol.
     - minor
     - A core reset clears the enable.
     - ``core_reset``
   * - DR-13
     - The datapath clock gate would freeze the last carriers in the
       pipeline.
     - minor
     - That gate stays open until the last flushed carrier has left.
     - ``small``, ``workload``
   * - DR-14
     - The outside divider makes ``axi_clk`` lag ``clk`` at the pins.
     - minor
     - The integration notes bound the skew at 0.3 ns either way, and the
       constraints model it.
     - sign-off timing at the fast corner
   * - DR-15
     - The soft mapper needs about six stages at 256-QAM.
     - minor
     - Mapper budget 6 cycles, loop total 18 of 20.
     - ``loop`` at 256-QAM
   * - DR-16
     - The tree must reach twelve macro clock pins.
     - minor
     - Single-port macros hold ``csb1`` high with ``clk1`` tied off.
     - clock-tree sink list
   * - DR-17
     - The first outline gave 38.5% utilization, not 45%.
     - minor
     - The outline is derived from the formula at the first synthesis.
     - utilization check at the floorplan
   * - DR-18
     - Read flops at a macro's corner leave ``dout`` wires over the pins'
       27.6 fF limit.
     - minor
     - Read flops beside their pins along the macro face.
     - sign-off electrical (maximum capacitance)
   * - R2-1
     - After a core reset in mid-symbol, sources that were not reset stay
       misaligned for every later symbol, since nothing marks a symbol start.
     - serious
     - The integration notes require the sources to restart at carrier 0
       before ENABLE is set again. The interface has no marker to add.
     - ``core_reset`` with sources that are not reset
   * - R2-2
     - An asynchronous reset assertion reaches the D inputs of flops that
       drive the other domain.
     - serious
     - Both edges of each reset are synchronized, and every flop of a domain
       is reset synchronously, with the clock gates open during reset.
     - ``reset_offsets``, sign-off crossings
   * - R2-3
     - Resetting one domain makes a false toggle event in the other.
     - serious
     - The core clears the toggle only eight cycles into its reset. The
       receiver delays the toggle by three flops, holds events off while the
       core's reset flag, four flops late, is set, and realigns its copy
       during its own reset. A symbol that ends as the core reset takes
       effect is still reported.
     - ``reset_offsets`` (odd and even event counts)
   * - R2-4
     - ENABLE or APPLY written while the core is in reset is acknowledged
       and lost.
     - serious
     - The slave takes no write while the core is in reset and for two
       cycles after.
     - ``core_reset``
   * - R2-5
     - Configuration writes between APPLY and the next load start mix two
       sets.
     - serious
     - APPLY copies every shadow into a separate applied set, which alone
       the core reads.
     - ``axi_races``
   * - R2-6
     - Half-cycle SRAM reads are signed off with typical macro delays and an
       ideal duty cycle.
     - serious
     - At ss the macro's arcs are derated by the standard cells'
       slow-to-typical ratio, and the constraints model a 45% to 55% duty
       cycle, which the integration notes require.
     - sign-off timing at ss
   * - R3-1
     - In the corner arrangement, the first shared gap carries the loader's
       request bus up to the die margin and two macros' requests back down
       from stages at its far end: 156 to 168 wires on 169 tracks at 300 um
       from the channel.
     - serious
     - The request stages of the corner arrangement stand in a band along
       the channel face at each gap's mouth, and the request bus runs from
       stage to stage along the channel.
     - floorplan trials corner-1 and corner-2 (``runs/layout-17.rst``)
   * - R3-2
     - The 12 um write corridor east of the prior macros holds 39 vertical
       tracks for 48 write wires.
     - moderate
     - The corridor widens the die's east margin, so the wires have the
       corridor and the margin, 22 um and 72 tracks, with no rows in it.
     - floorplan trial corner-3, global route east of the prior macros
   * - R3-3
     - The 121 north pins need at least 56 um of edge on met2, and the
       plan gives them no place once the east strip is gone.
     - moderate
     - The north pins stand over the second shared gap, which is widened
       to 82 um, and spread 80 um either side of it.
     - floorplan trial corner-2, pin placement and the gap's global route
   * - R3-4
     - The plan's die figures for the corner arrangement do not follow its
       own derivation, and the starting utilization would be near 46%.
     - minor
     - The floorplan script derives the corner outline, keep-outs and
       corridor included, and the floorplan check measures the starting
       utilization.
     - floorplan trial corner-1 (derivation), ``make check-floorplan``
   * - R3-5
     - The corner plan puts the loop region at 62% and the channel at 59%,
       above the planned 55% and above the 58% that the baseline routed at.
     - moderate
     - None in the plan. The density of each trial is measured and
       recorded with its overflow before an arrangement is chosen.
     - floorplan trials, datapath region density
   * - R3-6
     - Unturned prior macros run their met4 ring sides north to south, and
       the grid plan assumed turned macros with met5 pairs over their bands.
     - minor
     - The band pairs are laid over the turned macros only. The regular
       met5 straps cross the unturned prior macros and join their ring
       sides where they cross.
     - ``check_power_grid`` in the corner trials, IR drop at sign-off
   * - R4-1
     - Shift faults would be marked tied or blocked before the chain test
       grades them, because scan data pins are dead with ``scan_en`` at 0 in
       capture.
     - serious
     - The shift faults and the shift path are graded first. Every capture
       holds ``scan_en`` at 0 except the chain test.
     - ``make atpg`` stops if a scan data pin, scan enable pin or flip-flop
       output fault is in class UT
   * - R4-2
     - With ``test_mode`` fixed at 1, the functional side of the reset bypass
       would leave the denominator as untestable.
     - serious
     - UT proofs leave ``test_mode``, ``scan_en`` and both capture clocks
       free. Faults untestable only under the protocol are class ND test
       mode.
     - fault classes in the ATPG record, ND count for each cause
   * - R4-3
     - A search that stops at the SRAMs calls their input logic blocked, and
       free macro outputs in both machines would make every fault
       satisfiable.
     - serious
     - The fanout search runs through the macros. The faulty machine has its
       own macro outputs only where the fault reaches that macro.
     - the ATPG record's count of faults on macro input and clock nets, none
       in class UT
   * - R4-4
     - No pattern targets a fault that is wrongly proven untestable, so
       running the pattern set over the UT sample can hardly fail.
     - serious
     - The UT sample is also proven by the equivalence checker, and a
       testable fault planted in the sample must fail that proof.
     - ``make check-patterns`` and its failing case
   * - R4-5
     - Solver time limits and another solver release change the aborted
       faults and so the pattern file's checksum.
     - serious
     - Conflict budgets, a pinned python-sat release, pattern blocks formed
       in fault order.
     - the pattern file's SHA-256 from two thread counts, in the sign-off
       record
   * - R4-6
     - Counting an unknown value as a mismatch lets a false detection pass
       the fault-injection check, and a sample by unit can miss the riskier
       mechanisms.
     - moderate
     - A mismatch must show a known wrong value, except for faults that stop
       a clock. The sample covers each mechanism as well as each unit.
     - ``make check-patterns``
   * - R4-7
     - The integrator cannot apply patterns that pulse ``axi_clk`` alone
       through the chip's divider, and cannot drive don't-care bits.
     - moderate
     - The integration notes require direct test access to every clock,
       reset, test and scan port. The pattern file gives every driven bit,
       and the chain description names routed instances with their
       inversions.
     - ``make check-views`` and its failing case with two flip-flops swapped
   * - R4-8
     - Cells added by placement, repair, hold fixing and the ECO carry no
       unit path, so the unit table would not add up.
     - moderate
     - Flow buffers are counted by name, other cells by hierarchical prefix,
       the rest as top level. The generator stops if the groups do not add
       up.
     - ``make atpg``
   * - R5-1
     - The bench reads ``IRQ_STATUS`` and ``IRQ_ENABLE`` under mask 0x1 and
       ``PARAMS`` under 0xFF03, so REVISION at 0, a clear on bit 0 and a
       LOADED that never sets all pass it. The IHP reference is not
       synthesized again.
     - serious
     - The change carries a bench patch with tests of the set edge, clears,
       strobes, ``irq``, resets and REVISION. The IHP reference is
       synthesized from the patched copy.
     - the runs of the release 1.4 bench, its mutants, the trace comparison
       of release 1.4
   * - R5-2
     - The router cures antennas on its own in detailed routing, with
       diodes, repeaters and gates with an open output (7 and 18 cells on
       layout-18), so "diodes only" does not hold, and a metal-only route
       would add cells.
     - serious
     - Release 1.3 repairs with diodes only and has the detailed router cure
       with metal bridges only. The ECO routes and repairs with bridges only,
       and each module has two spare diodes that a change can connect.
     - the unit table of ``make atpg`` (no ``antload`` cell), the
       ``[frozen]`` check of release 1.4
   * - R5-3
     - A spare flip-flop is never free under "all inputs on the tie net",
       because its clock and scan pins are wired, and the nearest flip-flop to
       ``irq_done`` is a ``clk`` one, 60 um away against 158 um to a register
       module.
     - moderate
     - A flip-flop is free while its D input is on the tie net, and it must
       be on the clock of the register it becomes.
     - the ECO stage's report of the cells used, sign-off ``crossings`` and
       ``equiv`` of release 1.4
   * - R5-4
     - The set edge is given only against ``STATUS`` reads, which lag and can
       be taken only every second cycle, so a bench cannot check it. The
       register reset windows are not given.
     - moderate
     - The set edge is given against the last cell beat, and both reset
       windows are given.
     - the release 1.4 bench tests of the set edge and of the resets
   * - R5-5
     - Farthest-point sites on the release layout give 164 um at worst, only
       11 to 15 sites in the channel that holds 55% of the cells, and
       register sites away from the slave logic. Drive-1 NOR gates reach
       about 70 to 130 um of wire within the slew limit.
     - moderate
     - Sites are chosen by cell density first and farthest-point after. The
       register modules are chosen among the register cells. NAND, NOR and
       AOI spares are drive 2.
     - the distances reported after placement, sign-off ``electrical`` of
       release 1.4
   * - R5-6
     - The frozen start is a rebuild of release 1.3, so a changed tool or
       setting would compare release 1.4 with a layout that was never
       released.
     - moderate
     - The release records the SHA-256 of its ``final.def`` and
       ``final.gds``, and the ECO stage stops on a rebuild that differs. The
       mask check compares li1 by its merged geometry, because sign-off's
       frozen layers count each new mcon contact as a change of li1.
     - the ECO stage's checksum step, ``make check-masks``
   * - R5-7
     - The module's cell areas add up to 148.9 um2, not 153.9.
     - minor
     - Recomputed for the new mix.
     - the area reported by the spare stage
   * - R5-8
     - The LOADED mapping is one NAND2 short, and the address decodes are
       not counted.
     - minor
     - The mapping names the nets that it reuses and counts every gate.
     - the ECO stage's report of the cells used
   * - R5-9
     - REVISION is a folded constant, so each later metal revision needs its
       own decode of 0x3C.
     - minor
     - None. The RTL is frozen for release 1.3, and the release 1.4 decode is
       five gates, which the spares carry.
     - none
   * - R6-1
     - The trunk nets from the root to the spines are long, and nothing in
       the plan held their slew, which the later repairs cannot mend once
       the network is ``dont_touch``.
     - serious
     - The nets above the taps take a rule of double width and spacing on
       met3 and met4, the network's own sizing sets each buffer for its
       load, and the slew at every pin is sign-off's ``electrical`` and
       ``clocks`` check at each corner, which the project does not repeat.
     - sign-off ``clocks`` and ``electrical`` of release 2.0
   * - R6-2
     - Insertion falls by about 2 ns at ss, so an integrator who keeps
       release 1.4's latencies balances the chip's clocks against the wrong
       figure.
     - serious
     - The views are written from the routed database, one corner to a
       session, and the integration notes give each clock's latency by
       corner for release 2.0.
     - ``make views``, ``make check-views``, Gibli-EQ integration notes,
       section Release 2.0
   * - R6-3
     - Merging inferred gates by enable alone could put registers behind a
       top gate that they were never behind, and the copies were only proven
       at sign-off.
     - serious
     - Gates merge only where both the top gate above them and the enable
       net are the same. The gate copies' enable and test enable nets stay
       free for repair. The netlist after the clock stage is proven against
       the RTL in CI.
     - ``make equiv-cts`` (CI), ``make equiv-final``
   * - R6-4
     - Delay cells in front of taps and first-level cells cannot reach the
       spread inside a subtree, and each round of padding raises the target.
     - moderate
     - No padding: the buffers of each level are sized toward the delay of
       the gates beside them, and then toward the median arrival, leaves
       first. Trials with padding (layout-21) raised the mean by 0.45 ns.
     - the clock stage's log, ``make clock-report`` at three corners
   * - R6-5
     - The crossing argument treated hold uncertainty as margin, where it is
       added to the clocks' real offset.
     - moderate
     - The specification now budgets crossing hold from the data path: the
       crossing hold stage puts delay cells on the crossing ends, and the
       report gives the two clocks' offset at each corner.
     - sign-off ``slack`` at ff, the crossing hold stage's count
   * - R6-6
     - A scan hop between clocks or between far leaves has no logic to
       hold it.
     - moderate
     - None in the network. Each chain stays on one clock, and the repairs
       see ``scan_en`` free, so hops between leaves get hold cells.
     - sign-off ``slack`` in ``shift`` at ff, ``make scan-shift``
   * - R6-7
     - The cell count was not derived, and leaves behind small gate copies
       can exceed it.
     - moderate
     - The clock stage prints the count by level, and the report fails
       above 900 tree cells.
     - the clock stage's log, ``make clock-report``
   * - R6-8
     - ``dont_touch`` stops the resizer but not the legalizer, so later
       stages could move the network after it was balanced.
     - moderate
     - Every network cell is made FIRM once legalized, which the later
       legalizations keep. No check compares the positions at the end.
     - the final clock report
   * - R6-9
     - The report left out the AXI clock's skew, sinks without an arrival,
       and failing cases for its other checks.
     - moderate
     - The report checks the AXI clock's skew and fails on a sink without an
       arrival. Its failing cases are the placed design and a tap delayed by
       a delay cell. The cell count, offset and macro checks have no case of
       their own.
     - ``make clock-report-case``
   * - R6-10
     - k-means seeded at random would give a different network on each
       rebuild, and an ECO script could not find its cells.
     - moderate
     - The seeds are the first sink and then the farthest ones, with a fixed
       number of rounds, and cells are named by level, region and serial.
       No spare clock cell is added: a leaf drives at most 24 sinks, so most
       leaves can take one more register.
     - the clean ``make signoff`` run, which rebuilds the layout
   * - R6-11
     - The SRAM clock pins are timed on a typical view with derates.
     - minor
     - Their arrivals are reported apart and read as estimates.
     - ``make clock-report``
   * - R7-1
     - Bit 0 is 0 in every background and every write of M1 to M4 inverts
       the whole word, so a fault such as "bit 1 rising forces bit 0 to 0"
       is caught only if it overrides bit 0's own write in that cycle.
     - moderate
     - The specification states the usual model for word-oriented memories,
       that a coupling fault inside a word acts after the write that
       triggers it, and that a fault masked by the victim's own write is
       not covered. The unit bench injects faults under that model.
     - ``make unit`` (self-test bench, bit coupling cases)
   * - R7-2
     - With ``test_mode`` = 1 the read flip-flops hold the folded inputs, so
       a test started there fails every macro (FAIL_MAP 0x3FF).
     - moderate
     - START is refused while ``test_mode`` is 1. The integration notes say
       that the test runs in functional mode.
     - mutants on the refusal term; integration notes
   * - R7-3
     - A status read in the first three ``axi_clk`` cycles after START
       returns the previous test's DONE and PASS, so a poll exits at once.
     - moderate
     - ``MBIST_STATUS`` reads BUSY alone in the two ``axi_clk`` cycles after
       the START write, after which the core's answer is visible.
     - ``make unit`` (register bench), ``make mbist-sequence``
   * - R7-4
     - DONE crossed as a level that a core reset or a new START can hold high
       for one core cycle only, so TESTED depended on the clock phase.
     - moderate
     - The end of a test crosses as a toggle, cleared late in a core reset
       and taken with the same hold-off as the symbol's done toggle. The
       remaining edges are stated in the interface.
     - ``core_reset`` and ``axi_reset`` runs of the testbench
   * - R7-5
     - Folding a prior macro's 47 port-0 inputs into its read flip-flops at
       ``dout1`` needs about 94 nets of 500 um around the macro, where the
       north margin already carries 107 nets.
     - moderate
     - The port-0 inputs of every macro fold into one byte in eight
       flip-flops beside the input pins, and only that byte reaches the read
       flip-flops. The first layout, with the single-port macros folded
       straight into their read flip-flops, added about 100 mm of wire. The
       prior macros' test no longer has registers or multiplexers at their
       pins at all: it writes through the prior store's write register and
       reads on the read requests (runs/layout-23.rst, layout-23j).
     - layout 3.0 (``runs/layout-23.rst``), global route overflow
   * - R7-6
     - Forcing the read flip-flops' enable high in test mode leaves about
       640 hold-path faults untestable and puts a multiplexer on the
       half-cycle read path.
     - moderate
     - The fold enters through the hold path (read, else in test mode the
       fold, else hold), so the path from the macro is unchanged and the
       enable stays under scan control. The scan test of layout-24 still
       found the hold path untestable in test mode (ND-test-mode 1,986
       against 40 in release 2.1, 1,750 of them in the wrappers), and
       test coverage 97.74%. Commit 4d98957 made a selected macro's read
       flip-flops hold in test mode, with a kit bench check, but its
       netlist laid out in neither layout-25 nor layout-26 (their ECO
       routes did not converge), so release 3.0 takes it back and the
       finding stays open (``atpg_test_coverage``).
     - ``make atpg`` (layout-24), runs/layout-25.rst
   * - R7-7
     - The plan did not say how FORCE reaches the compare beside each bank.
       Applied in the controller, it would leave the bank's compare and the
       read bus priority unproved.
     - minor
     - A force flag travels with each request to the chosen store, and the
       compare of the chosen bank reports a mismatch for it, so the failure
       vector, the read bus priority, the map and the report are proved. The
       32-bit compare itself is not; the unit bench's injected faults cover
       it. A flipped bit at every compare cost a 5-bit index sent to all ten,
       which the first layout could not route.
     - forced cases of the testbench and of the unit bench
   * - R7-8
     - The plan said that every macro takes each operation in the same
       cycle, and gave no stage count for the seven-cycle alignment.
     - minor
     - The specification gives the cycle of each stage for both stores and
       the skew of one cycle a column.
     - unit bench (operation order on every macro), ``mbist_cycles``
   * - R7-9
     - If the store flip-flops were behind the loader or mapper clock gate,
       a test would stall with those gates closed.
     - minor
     - None needed in the RTL: the stores and the controller run on the
       ungated ``clk``. The specification says so.
     - the fault-free test of the testbench
   * - R7-10
     - The register table gave reset value 0 for the self-test status
       registers, which the register reset does not clear, and a START at
       the edge where the register reset takes effect was not settled.
     - minor
     - The table marks them as cleared by the core reset, and the START at
       that edge still counts.
     - ``axi_reset`` run of the testbench
   * - R8-1
     - Release 3.0's job keeps release 2.1's outline, and the changed plan
       derives it again at 45% starting utilization, with a channel and
       strip of other widths that no table gives. The derived core also
       overflowed at placement in all three seeds (8, 26 and 395 tracks).
     - serious
     - The requirements' 45% starting utilization, and the locked die-area
       goal's outline fixed at RTL freeze, take precedence over the job's
       wording, so the outline is derived at release 3.0's RTL freeze; the
       departure is recorded as open. The Floorplan section gets release
       3.0's derivation and sizes from the floorplan script.
     - layout-24 (the placement's and every global route's overflow),
       ``make check-floorplan``
   * - R8-2
     - A test read of a prior macro that hits the forward buffer would be
       served from the buffer, so a fault could escape (M4 and M5 of
       background 0 near words 0 and 511, and every M6 read).
     - serious
     - None needed in the RTL: the test clears the buffer's valid flags in
       every cycle and a test write sets none, so no test read hits it. The
       specification now says so, and that an M6 read reaches the macro
       one cycle after its write.
     - unit bench (faults on macros 8 and 9 at words 0, 256 and 511, and
       the operations seen by each macro)
   * - R8-3
     - The Algorithm section gave the prior macros four cycles for writes
       and five for reads, against the end of t + 5 for both in Wiring and
       timing, which would put an M6 read and write of one word in the
       same cycle.
     - moderate
     - One statement: every step reaches the prior macros at the end of
       cycle t + 5.
     - unit bench (operation order), the SRAM model's same-word check in
       the testbench
   * - R8-4
     - The BUSY window after START is two ``axi_clk`` cycles, and status
       fields lag the core by up to three.
     - moderate
     - None needed: ``axi_clk`` is ``clk`` divided by two, so the answer's
       lag is exactly two ``axi_clk`` cycles, which the window covers. The
       specification gives the edges.
     - the START windows of the testbench's self-test runs, which read
       ``MBIST_STATUS`` with the START write and two and four
       ``axi_clk`` cycles after it
   * - R8-5
     - The core cycle of DONE, the steps of M6 and the operations per word
       were not given, and the test multiplexer's cost was left to the
       layout.
     - moderate
     - DONE at the end of the ninth cycle after the last step, one step for
       each M6 operation, 40 operations a word for macros 0 to 7 and 44 for
       8 and 9, and a multiplexer's delay at the slow corner, measured in
       the layout.
     - ``mbist_cycles``, unit bench (DONE cycle), layout-24
   * - R8-6
     - FORCE was said both to prove and not to exercise the compare, the
       prior read was said to use the sequencer's nets and a multiplexer,
       the failing word of macros 8 and 9 was not defined, and the
       intra-word caveat read against its model.
     - minor
     - Reworded: FORCE proves the path from each compare's output; the
       top level's multiplexer puts the test read on the prior store's
       request nets; the lower failing prior macro's word is reported; the
       other model is named as not covered.
     - forced failures on macros 8 and 9 in the testbench
   * - R8-7
     - The job asks for the compare from the read registers beside the
       macros; the plan compares at the east end of each store's read bus.
     - minor
     - Kept: the read bus's last stage is a register that the function
       already has, so no new path starts at a macro output, and the
       compares beside the banks cost about 1,300 tracks at the gaps'
       mouths (layout-23). The Size section gives release 3.0's figures.
     - layout-24, the size table of the self-test record
   * - R9-1
     - The region's gain rests on one placement with and one without it.
     - moderate
     - Three seeds each on the netlist of commit 4d98957: 2, 284 and 9
       tracks over at placement with the register block held, 481, 253 and
       2,039 without. Release 3.1's netlist: 12 held, 11 and 275 free, and
       only the held placement closed its detailed routes.
     - layout-25 and layout-26 (runs/layout-25.rst), layout-27
       (runs/layout-27.rst)
   * - R9-2
     - A region that matches no cell would leave the placement free without
       a word.
     - moderate
     - The global placement prints the cells that it holds (1,574 of the
       register block), and the record gives the count. The block's six
       spare modules are named apart and placed by clustering its cells
       after the placement, so they follow it.
     - layout-27: 1,522 cells held
   * - R9-3
     - The register block's south end meets the strip beside the ``prior_``
       and ``eq_`` pins at channel height, where the prior input has 4.2 ns.
     - moderate
     - None in the plan: the port budgets and the strip band's density are
       checked by sign-off and the floorplan check.
     - layout-27 sign-off and floorplan check
   * - R9-4
     - The ``axi_clk`` pin stays over the gap between columns 2 and 3, about
       1,000 um west of the block, so the trunk and the crossing registers
       may move against ``clk``.
     - moderate
     - None in the plan: the tree builder balances ``axi_clk`` to ``clk``
       at the crossing registers, and sign-off times hold at ff in both
       modes.
     - layout-27 sign-off
   * - R9-5
     - The coefficient nets from the register block to the canceller in
       the channel grow longer.
     - moderate
     - Found in layout-26: 53 pins over the slew limit on the register
       block's nets before the ECO, whose 150 buffers left a route that did
       not converge at the north prior macro's west corner, and the region
       was not kept in release 3.0. In layout-27, 16 pins were over before
       the ECO. Its routes closed once its setup repair only sized cells,
       since a buffering step that the repair took back had left 1,084
       nets without wires.
     - layout-26 (runs/layout-25.rst), layout-27
   * - R9-6
     - No room check for the register block and the mapper in the strip;
       the mapper's half is not a setting.
     - minor
     - The mapper stays free. The placement held 1,574 register block
       cells in the north half, and the strip band's density is checked.
     - layout-27 floorplan check
   * - R9-7
     - The text placed the controller with the register block and kept
       release 2.1's reason for the lowered north prior macro.
     - minor
     - The Wiring and timing and Floorplan text now say where the controller
       is placed and that the lowered macro is kept without that reason.
     - none needed
