Verification runs
=================

These runs judge the function at commit acb4580. The testbench figures come
from sign-off's bench check, and the other checks are the project's own
scripts, run by ``make`` targets of the same names.

Testbench, coverage and mutants
-------------------------------

``signoff run signoff/gibli_eq.toml --only lock,design,bench,coverage,mutants``::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_pass_cycles=6851 bench_loop_latency_cycles=18

All twelve runs together take about 1.2 s of simulation. Coverage is 100% of
lines and 100% of branches in the whole sign-off of layout-15. All 30 general
mutants are caught, and 18 of 20 control mutants there (17 of 20 in an
earlier draw). Two control mutants of the earlier draw survive, and no test
was written for them, because each changes no port behaviour once a reset
lasts the specified 16 cycles:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``gibli_ici_canceller.sv:200``, reset constant inverted
     - ``slot_u_q[2]`` loads ``slot_u_q[1]``, which is cleared at the first
       reset edge, so the state agrees after two edges
   * - ``gibli_soft_mapper.sv:83``, mapper valid bits without reset
     - the mapper's input valid is held low in reset, so its six stages are
       empty after seven reset edges; resets of 1 to 6 cycles show it

SRAM access checks
~~~~~~~~~~~~~~~~~~

The draw of sign-off 1.6d left two control mutants alive, and neither changes
a port:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - caught by
   * - 94, ``gibli_bank_store.sv:62``, ``request_valid[b-1]`` stuck at 1
       (``u_cell_store.gen_bank[1].upstream_valid``)
     - stage 1 repeats the request left in stage 0 in every idle cycle, while
       that request is not for bank 0
     - ``port 0 selected while no symbol is in flight``, in
       ``u_cell_store.gen_bank[3]`` at 353 ns of ``prior_edges`` from the
       all-ones start, and from a zero start in ``workload`` and ``stalls``
   * - 111, ``gibli_prior_store.sv:76``, ``!buffer_hit`` stuck at 1
       (``u_prior_store.sram_read``)
     - a read that the forward buffer serves also reads the macro, so a hit
       on one entry reads the word while its other entry is written
     - ``word 0 read on port 1 while port 0 writes it``, in
       ``u_prior_store.gen_bank[0]`` in the new last case of ``prior_edges``
       (N = 8 and 11, P = 4), and in ``small`` at N = 8, P = 4

The checks cannot name signals inside ``dut``. The mutation check simulates
each mutant in the design as Yosys flattens it, with every internal name
replaced, and the design check fails a bench that reaches into ``dut`` or
holds a ``bind``, as a trial of a bind file on ``gibli_prior_store`` showed
(``fail bench/inside: ... bind gibli_prior_store``). The ten SRAM macros are
the only internal points that RTL, mutants and netlists all keep. The
checks therefore sit in a checking model of
``sky130_sram_2kbyte_1rw1r_32x512_8`` (``tb/sky130_sram_model.sv``), which
keeps the kit model's timing. It is the macro's model under ``[[macro]]`` in
the sign-off configuration (commit 706dbe0; at d8d0040 it stood among the
bench files), so it replaces the kit's model in every one of sign-off's
simulations, and the kit's own model no longer runs there. It fails with
``$error`` when a
macro is selected between symbols or after a core reset (Gibli-EQ
specification, Memories), and when port 1 reads the word that port 0 writes.
The bench tells the model when no symbol is in flight. Before the new case,
mutant 111 was caught by one symbol of ``small`` alone.

``signoff run signoff/gibli_eq.toml --only lock,design,bench,coverage,mutants -j 2``
(``build/mut/final``), with the two items of the mutation check and its rows
for the two mutants::

    PASS  bench        16 of 16 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  mutants      2 of 2 items passed, 417 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
    94,control,caught,test=prior_edges
    111,control,caught,test=prior_edges

.. list-table::
   :header-rows: 1

   * - draw
     - before (``build/mut/base``)
     - after (``build/mut/final``)
   * - general
     - 30 of 30 (1 equivalent)
     - 30 of 30 (1 equivalent)
   * - control
     - 18 of 20 (3 equivalent), survivors 94 and 111
     - 20 of 20 (3 equivalent)

The twelve runs take 1.9 s of simulation, against 1.7 s with the kit model.
With the model in place, ``signoff run ... --only gatesim -j 2`` gives
``PASS gatesim 24 of 24 items passed`` on the synthesized and the routed
netlist. The project's own netlist runs list their files themselves and keep
the kit models, so the model's checks do not run there. They still pass:
``make ihp-bench THREADS=2`` gives 12 passed, and ``make trace-compare
THREADS=2`` agrees on all 20,460 lines. The IHP macros have no such model.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seen to fail on
   * - ``four-state``: no control output unknown after both resets, from an
       X start and from a random start
     - 2 passed (144 samples of 11 outputs)
     - ``tests/cases/four_state_unreset.patch`` (eq_valid goes X)
   * - ``scan-shift``: a pattern through each of the eight chains of the
       stitched netlist in shift mode
     - 8 chains of 921 or 922 flops on clk and 301 on axi_clk
     - ``tests/cases/scan_cut_link.py`` (chain 3 cut)
   * - ``ihp-bench``: the twelve runs on the IHP synthesized netlist
     - 12 passed
     -
   * - ``trace-compare``: sustained-workload trace of the IHP netlist
       against the routed sky130 netlist (``final.v`` of layout-15)
     - all 20,460 lines agree
     - ``tests/cases/trace_alter_line.sed`` (one line differs)
   * - ``check-floorplan``: floorplan, pins, macro faces, grid, density,
       chains
     - pass, with the datapath density open (see ``signoff/pending``)
     - ``tests/cases/south_mxr90.tcl`` (south row MXR90)
   * - ``clock-report``: insertion delay and skew per clock at ss and ff
     - clk 5.44 / 2.07 ns insertion, 0.290 / 0.131 ns skew
     - ``tests/cases/clock_no_tree.tcl`` (no tree)
   * - ``equiv-final``: the routed netlist after the ECO against the RTL
     - proven, 684 of 684 compare points and every register, 27 s
     - ``tests/cases/equiv_swap_gate.py`` (one NOR of the canceller's
       denominator sum turned into a NAND)

The four-state check found the output flags of ``eq_data`` unknown after
reset, which the RTL now resets. The scan shift found the 264 clock gates
that synthesis infers with their test enable tied low, which the scan stage
now puts on ``scan_en``, and ``scan_out`` driven in functional mode, which a
gate on ``test_mode`` now holds low.

Equivalence of the routed netlist
---------------------------------

Sign-off's own RTL comparison passed layout-15 with 1,218 of its 20,928
compare points (``u_canceller.partial_den`` and others) resting on 20,000
random cycles rather than a proof. ``make equiv-final`` now proves the
routed netlist after the clock tree, hold buffers, scan stitching and the
ECO against the RTL with the equivalence checker, as a step of ``make
signoff`` after the layout. Its budget is 600 s, and running out of it
fails the step.

It ran on a copy of the signed-off layout in ``build/snap15``, whose
``final.def`` has the SHA-256 that sign-off recorded (1cb1d8f9), with four
threads::

    make equiv-final LAYOUT_DIR=build/snap15 EQUIV_HINTS=build/snap15/synth/hints \
      EQUIV_FOLDER=eqwork/final -o build/snap15/eco.odb

The run folder is ``build/eqwork/final``, and the step ended with::

    equivalence: equivalent (exit 0)
    equivalence: 684 of 684 compare points proven (85 outputs, 590 macro pins, 9 sequential inputs)
    equivalence: registers 6778 in the RTL and 7043 in the netlist, 80091 netlist cells without outputs dropped
    equivalence: 27 s of 600 s, peak 1126 MB

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - compare points proven
     - 684 of 684 (85 outputs, 590 SRAM input pins, 9 sequential inputs)
   * - compare points unproven
     - 0
   * - registers
     - all, by the sequential proof (6,778 in the RTL, 7,043 in the netlist)
   * - time, checker and whole step
     - 27 s and 29 s
   * - time without the synthesis hints
     - 109 s

Every point is proven, so the routed netlist is equal to the RTL in
functional mode. The registers are matched by the proof rather than one by
one, and their next states, ``u_canceller.partial_den`` among them, are
covered by it. The claim holds with these limits, each covered elsewhere:

.. list-table::
   :header-rows: 1

   * - not proven here
     - covered by
   * - scan mode (``scan_en`` is held at 0, ``scan_out`` is taken off both
       sides)
     - ``scan-shift`` and sign-off's shift-mode timing
   * - glitches on clocks and resets, and the crossings between ``clk`` and
       ``axi_clk``
     - sign-off's crossing check
   * - the SRAMs, which are compared at their pins
     - sign-off's bench check, which runs the testbench on the routed netlist

``test_mode`` is left free, so the reset bypass is proven for both values.

The failing case copies the routed netlist and turns the first NOR that
reads ``u_canceller.partial_den[10]`` into a NAND. The checker found the
difference at ``eq_data[0]`` in a trace of 4,238 steps and named the changed
cell, in 112 s (114 s for the step)::

    turned \u_canceller/_23501_ from nor2_1 into nand2_1, on \u_canceller/partial_den[10]
    equivalence: different (exit 1)
    equivalence: why: the designs differ at eq_data[0] in frame 4238; suspect cell u_canceller/_23501_ (sky130_fd_sc_hd__nand2_1)
    the equivalence check found the changed gate, as it must

Both steps then ran in the whole ``make signoff`` of commit 15c1e1b, on the
routed netlist of layout-16 (``runs/signoff.rst``)::

    equivalence: equivalent (exit 0)
    equivalence: 684 of 684 compare points proven (85 outputs, 590 macro pins, 9 sequential inputs)
    equivalence: registers 6778 in the RTL and 7043 in the netlist, 77487 netlist cells without outputs dropped
    equivalence: 17 s of 600 s, peak 1392 MB

and the failing case failed as it must.

Release 2.0
-----------

Release 2.0 moves the register change of release 1.4 into ``rtl/`` and its
bench checks into ``tb/`` (commit d208be3), so the bench equals the locked
one again. These checks ran on that RTL with four to six threads:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``
       (``make function``)
     - all pass; bench 16 of 16 runs, 100% of lines and branches
   * - mutants
     - pass; with the bench as the release 1.4 configuration ran it, two
       control mutants survived in the write merge of the register block
       (the ``ADDR_IRQ_ENABLE`` arm never taken, mutant 98, and its case
       match stuck at 1, mutant 105); with ``+loaded`` none survives
   * - synthesized netlist against the RTL (``make equiv``)
     - 684 of 684 compare points, 26 s
   * - IHP reference synthesized again, on the bench (``make ihp-bench``)
     - 12 of 12 runs pass

The locked bench checks LOADED and the ``IRQ_ENABLE`` byte strobes only
under ``+loaded``, which only the release 1.4 change's configuration gave
its ``axi_races`` run. The release 2.0 configuration ran without it at
first, so its sign-off bench did not exercise the change, and the two
mutants survived. With ``+test=axi_races +loaded`` in both configurations
(commit e5df14f) ``make function`` passes the bench, coverage and mutants
with no survivor. The register block's own unit bench (``tests/unit``)
predates the release 1.4 change and is run by no make target: run by hand
on release 2.0's RTL it fails 696 of 5,574 checks on LOADED and REVISION.

On the layouts of release 2.0 the equivalence check took 38 s on the
routed netlist of the released trees. On the own clock network's netlist,
with 447 gate copies, it had not ended after 36 minutes, and with the
nets renamed after 8 minutes; neither run was let to finish, and that
network was not released.

The failing case of ``make equiv-final`` (``tests/cases/equiv_swap_gate.py``)
turns the first NAND or NOR that reads ``u_canceller/partial_den[10]`` into
its dual. Release 2.0's netlist has no such gate, so the case stops before
the check runs and fails in ``make signoff``. Taking any bit of the register
instead chose ``u_canceller/_24500_`` on ``partial_den[0]``, and the checker
gave no answer within its budget (17 minutes), so that variant was not
kept; the case stays open.

Release 2.1
-----------

Release 2.1 keeps release 2.0's RTL (freeze d208be3) and bench, so
``make function`` and the IHP reference are unchanged. Two checks of the
project changed before the layout.

The failing case of ``make equiv-final`` now chooses its gate by the
netlist's structure: it walks the fan-in of every compared output, with
``scan_out`` left out, back to registers, macros and inputs, and turns the
two-input AND, OR, NAND or NOR nearest an output into its dual, the first
output in the netlist's order winning a tie. The case fails the step
unless the result is ``different`` within its budget of 300 s, so a
time-out fails it too. On release 2.0's routed netlist it chose ``_1103_``
(``and2_1`` to ``or2_1``), which gates the output-valid register with the
core's reset release in front of ``eq_valid``, and the checker answered in
72 s: "differ at eq_valid in frame 1; suspect cell _1103_". The same gate
is chosen on the placed and clock-stage netlists. With a budget of 10 s
the run ended with no answer and the case failed, as it must.

The unit benches in ``tests/unit`` now run by ``make unit``, in
``make test`` and so in CI (about 2 s at four threads): the register
block, the reset synchronizer and the kit wrappers
(``run_regs.sh``), the canceller, MMSE and soft mapper
(``run_datapath.sh``) and the core (``run_core.sh``). The register
block's bench was brought to the register map of Gibli-EQ interface,
section Registers: ``PARAMS.REVISION`` reads 1, and LOADED is set with
``irq`` at the second ``axi_clk`` edge after LOADING falls, at both phases
of ``clk``, cleared only by a 1 in bit 1, with a set winning over a clear,
and across a register reset. It passes 5,985 checks, where it failed 696
of 5,574 before. ``make unit-case`` runs it on a copy of the register
block with ``PARAMS.REVISION`` at 3 and fails, as it must ("read 3c:
00032003/0, expected 00012003/0"). Seven hand changes to the block's
LOADED logic were each caught; they are not kept as cases.

Release 3.1
-----------

Release 3.1 mends four defects of release 3.0, each with a test that fails
on release 3.0's RTL (commit 7bbd127) and passes on release 3.1's. The
runs on release 3.0 used copies of the new benches against the old RTL.

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - on release 3.0
   * - inner label bits of 16-, 64- and 256-QAM inverted against DVB-T2
     - the soft mapper's unit bench: every label of both axes driven with
       hard LLRs must decode to the constellation level typed in from the
       standard's Gray mapping, and all LLRs at +31 must give 11, 15, 17
       and 18
     - 10 of the 17 new checks fail (16-QAM label 00 reads mI = 5, level 1
       instead of 3)
   * - APPLY lost after a register reset or after sixteen APPLYs
     - ``axi_reset`` (``test_apply_after_axi_reset``) and ``axi_races``
       (``test_apply_sixteen``) in the testbench, and exact-cycle checks in
       the register block's unit bench
     - STATUS reads 0x0000_0100 where 0x0000_0108 is due, and
       APPLIED_FROM stays 0
   * - DONE and TESTED set after a register reset for a symbol or test that
       ended during it
     - ``axi_reset`` (``test_done_at_axi_reset_end``,
       ``test_tested_at_axi_reset_end``), with ends from 7 ``clk`` edges
       before to 2 after the reset's end, and the unit bench from 8 before
       to 2 after
     - DONE is set for a last beat 6, 2 and 1 edges before the end, and
       TESTED for a test that ends 3 edges before it; on release 3.0 the
       window is six edges, one more than the defect report gave
   * - scan chains may end on a reset synchronizer's first stage
     - ``check-floorplan-case``: both first stages moved to the ends of
       chains 0 and 7 of the placement
     - the floorplan check passes the altered placement
       ("All checks passed"); release 3.0's own layout ends no chain there

The sign-off of layout-27 (commit c7c5f89) passes the testbench (16 of 16
items, the twelve runs among them), coverage of 100% of 1,123 lines and
489 branches, and mutants 30 of 30 and 19 of 20 in control logic, the survivor being the column 1 broadcast flag of
release 3.0 (runs/mbist.rst). The soft mapper's unit bench passes
39,359 checks and the register block's 11,820. ``PARAMS.REVISION`` reads
3, and ``make unit-case`` now alters it to 1 ("read 3c: 0001...,
expected 0003").

Scan patterns of release 3.1
----------------------------

On the clean build of release 3.1, ``make check-patterns`` missed one of its
100 sampled detected faults. The test generator had named pattern 0 at
``unload:0:820`` for the SCE pin of ``u_canceller/clockgate$_14`` stuck at
0, and the run of pattern 0 alone unloaded chain 0 as unknown. The
generator's three-valued model and the kit's cell models agree on this
fault. Run on patterns 0 and 1, the simulator shows the named bit wrong
(expected 0, got 1), and its unload of pattern 0 matches the generator's
model bit for bit. The generator had found the fault in its run of the
first 24 patterns back to back, in which the unload of pattern 0 shifts in
the load of pattern 1. Those bits change the gate's enable before bit 820
leaves the chain, so the detection rested on a load that the check does not
apply when it runs pattern 0 alone. The chain test
had the same weakness the other way round, since it filled its unload with
zeros, which a tester applying the next pattern does not.

The generator now counts a strobe in an unload only where the fault also
shows with the scan inputs unknown for the whole unload (commit 937ac9d).
Each unload in which a fault shows is simulated again from the same states
with those inputs unknown, and only what the second run confirms counts.
The pattern file is unchanged (SHA-256 64416f3c), and the run took 2,026 s
at four threads. The chain test and the run through 24 patterns took 347 s
and 1,369 s of it, against 115 s and 589 s at eight threads before. At four
threads alone, the chain test took 219 s before the mend and 377 s after.

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 3.1)
     - after
   * - test coverage, full and collapsed list
     - 97.87% and 98.00%
     - 97.87% and 98.00%
   * - DT, full and collapsed list
     - 356,966 and 238,310
     - 356,963 and 238,308
   * - ND-shift, full and collapsed list
     - 919 and 850
     - 922 and 852
   * - found by the chain test, collapsed
     - 43,577 of 46,622
     - 43,405 of 46,622
   * - found through patterns 0 to 23, collapsed
     - 2,195 of 3,045
     - 2,365 of 3,217
   * - ``make check-patterns``
     - 3 passed, 1 failed (99 of 100 detected faults)
     - 4 passed (100 of 100, named bit seen for 93)

In all, 454 detections changed. Three faults are now ND-shift: the SCE pin
of ``u_canceller/clockgate$_77`` stuck at 0, and pins A and X of the buffer
``u_gate_mapper/rebuffer11969`` stuck at 0. The other 451 are named by a
later pattern or another bit, fault 177896 by pattern 1 at ``unload:1:0``.
Each of the 454 old claims and the 451 new ones was run as the check runs a
shift fault. Of the old claims, 211 gave no wrong bit at all and 17 gave
wrong bits but not the named one. Every new claim showed its named bit
wrong.

The failing case ``tests/cases/atpg_gate_fill.py`` writes a netlist with
the scan bench's ports, in which each of the eight chains holds a clock
gate that a flip-flop three places up the chain enables. It runs the
generator on it and then every claimed detection alone in the simulator,
as the check does. With the generator before the mend, 490 of 496 claims
showed their named bit, and the six gate faults named from the next load
failed. After the mend all 496 pass. No make target runs the case yet, so
you run it by hand, with ``NETLIST_SIM`` set as the make include in
``tools/`` sets it::

    python3 tests/cases/atpg_gate_fill.py --engine build/atpg/engine.so \
        --out build/verify/atpg_gate_fill
