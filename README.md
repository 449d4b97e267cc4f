# Gibli-EQ

Gibli-EQ is the soft-feedback ICI equalizer of a mobile DVB-T2 demodulator. It
holds one OFDM symbol of up to 1,705 active carriers, makes up to four passes
over it with the decoder's soft decisions, cancels the interference that a
time-varying channel leaks in from the Q = 3 carriers on each side, and sends
MMSE-equalized cells with their noise variance to the demapper. It tests
its ten 512x32 SRAMs itself with a memory self-test. It is closed flat on
sky130hd at 75 MHz with 50 spare modules in its base layers. The same RTL
synthesized for IHP SG13G2 at 115 MHz is kept as a reference.

![layout](doc/layout.png)

The layout picture colours the cells of each unit. The cells outside the
units are named by the step that added them: the clock tree, hold buffers,
timing and slew repairs, port buffers, antenna diodes with the macro feed
buffers, and the top level's own logic and ties. The self-test controller
is coloured as a unit of its own. The clock trunk is drawn as
lines from each of its buffers to its loads, and the clock gates as dots.

## Release

The current release is 3.2, commit 786585e, and its figures are in the
table below. Build it at that commit: `make signoff` there rebuilds and
signs it off. Release 3.2 is release 3.1's block with its `clk` tree
evened after routing: the ECO now reads the routed tree on sign-off's
parasitics, mends the two output FIFO clock gates that were too slow for
the slew limit in their place, puts delay cells in front of the branches
that arrive early, and delays `axi_clk` to match
([Layout 29](runs/layout-29.rst)). The clock report now passes at every
corner, with 0.414 ns of `clk` skew at ss where release 3.1 had 0.957 ns.
Release 3.2 keeps release 3.1's RTL, netlist, placement, clock stage and
detailed routes up to the ECO, and so its four mended defects: the soft
mapper follows the DVB-T2 Gray mapping for the inner label bits of 16-,
64- and 256-QAM; `STATUS.APPLY_PENDING` and `APPLIED_FROM` no longer lose
an APPLY after a register reset or after sixteen APPLY writes; DONE and
TESTED are no longer set after a register reset for a symbol or self-test
that ended during it; and no scan chain ends on a reset synchronizer's
first stage. `PARAMS.REVISION` reads 3. It keeps release 3.0's outline,
macros and pin edges, and release 3.1's pin positions. Release 3.1 stays
buildable at commit b0abb59, and the
[Gibli-EQ release notes](doc/release_notes.rst) give every earlier release.

The metal-only change scripts (`flow/metal_eco.tcl`, `eco/eco.mk`) are
not part of this layout or of CI. Their change table is release 1.4's on
the release 1.3 base, and it runs at commit eaa5ae6, whose `make signoff`
builds it.

## Targets and results

The figures are release 3.2's, from layout-29 ([Layout 29](runs/layout-29.rst)),
the clean build of commit cf63eff, and its sign-off at commit 786585e,
whose `make signoff` passed all 38 steps ([Sign-off from a clean
checkout](runs/signoff.rst), section Release 3.2). Rows that name
layout-27 hold figures that release 3.2 did not change or did not measure
again: its RTL, outline, pins and placement are layout-27's. The cell counts are taken from the final database
with `scripts/cell_count.tcl`. An aim that the release has not met is
marked open and is listed in `signoff/pending` with its best figure and
what limits it. Figures that rest on the typical-only SRAM models (SRAM
timing through the constraints' derates, power and IR drop) are estimates.

| target | limit or aim | release 3.2 | run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 (func) | 75 MHz, 0.4 ns uncertainty, 5% OCV; aim +0.35 ns | +0.219 ns slack (aim open; release 3.1: +0.275) | layout-29 |
| register-to-register setup at ss, port paths aside | recorded for a later speed grade | +0.206 ns slack | layout-29 |
| hold, worst corner (ff_n40C_1v95) | 50 ps uncertainty; at least 0 | +0.018 ns slack | layout-29 |
| memory self-test of all ten macros (`mbist_cycles`) | at most 75,000 cycles (1 ms) | 53,262 cycles (0.710 ms) | layout-29 |
| worst path through a self-test multiplexer into a macro pin | recorded | +2.672 ns at ss, into `csb1` of prior macro 1 (not measured on layout-29) | layout-27 |
| stuck-at test coverage of the routed netlist (`make atpg`), shadow counted | at least 98%, aim above 99% | 97.87% of 370,898 faults (98.00% collapsed), 2,646 patterns, 133.5 ms at 20 MHz (open) | layout-29 |
| faults seen only through SRAMs (ND-sram) | fewer than release 2.1's 3,304 at the inputs and 2,060 needing read data | 2,104 at the inputs, 2,694 needing read data (open) | layout-29 |
| repair cells (setup, slew, load and macro feed repairs) | aim at most 5,000 | 12,802 (open; release 3.1: 12,804) | layout-29 |
| hold buffers and crossing delay cells | aim at most 700 in all | 245 and 56 | layout-29 |
| standard cell area, without fill and taps | aim at most 470,000 um² | 541,432 um² (open; release 3.1: 540,980) | layout-29 |
| power on the sustained workload (tt), self-test idle | aim at most 116 mW | 123.8 mW (open): clock network 13.3, SRAMs 65.1, registers 17.1, logic 13.5, repair cells 14.8 mW | layout-29 |
| `clk` mean arrival and skew at ss (`make clock-report`) | limit 0.6 ns of skew; aim at most 4.0 and 0.30 ns | 5.255 and 0.414 ns (aims open; release 3.1: 4.989 and 0.957 ns, over the limit) | layout-29 |
| clock tree cells, both clocks | aim at most 900 | 1,078 (open) | layout-29 |
| wire length | aim no worse than release 2.0's 3.080 m | 3.344 m (open) | layout-29 |
| global route overflow at placement, before the first and the last detailed route | aim at most 12 each, 0 at best | 12, 24 and 24 tracks (open), 16 in the ECO's | layout-29 |
| datapath region density | aim at most 55% | 64.8% (open) | layout-29 |
| cells with an open output, spare cells aside | aim 0 | 0 | layout-29 |
| spare reach: gate, `clk` flip-flop, `axi_clk` flip-flop | aim no worse than release 2.0's 223, 236 and 199 um | 198, 209 and 448 um (`axi_clk` open) | layout-27 |
| four passes at N = 1,705 (`pass_cycles`) | under 7,000 cycles | 6,851 cycles | layout-29 |
| loop latency (`loop_latency_cycles`) | at most 20 cycles | 18 cycles | layout-29 |
| port budgets (prior 8.7, cell 6.0, eq 6.7, AXI 10.7 ns) | met in sign-off | met | layout-29 |
| static IR drop, each rail | 3% | 0.86% (15.4 mV) | layout-29 |
| starting utilization | 45% | 44.5% in release 3.0's core | layout-27 |
| pins | on their specified edges | cell stream west, prior and eq streams east, clocks, AXI, reset and scan north | layout-27 |
| cells | about 38,000 (limit 76,000) | 37,341 at synthesis and 1,000 spare cells | layout-27 |
| outline | rectangular, about 1.6:1; 1.55:1 to 1.65:1 in the specification | die 2,509.8 x 1,618.4 um, 1.551:1, release 3.0's | layout-27 |
| die area, set at RTL freeze | at most 4.10 mm² | 4.06 mm² | layout-27 |
| signal layers | met1 to met4 | met1 to met4, no signal on met5 | layout-27 |
| DRC, LVS, antennas | clean | clean | layout-29 |
| coverage | 90% of lines and branches | 100% of 1,123 lines and 489 branches | layout-27 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; the survivor cannot change an output (runs/mbist.rst) | layout-27 |
| final netlist against the synthesized netlist (sign-off `equiv`) | equal | equal | layout-29 |
| tester's self-test sequence on the routed netlist (`make mbist-sequence`) | passes within its bound | DONE 53,264 `clk` cycles after START, sequence 710.8 us | layout-29 |
| spare cells | about 1% to 2% of the logic | 1,000 cells, all free | layout-27 |
| IHP reference trace against the routed sky130 netlist | equal, cycle for cycle | 20,460 lines equal | layout-29 |

## Status of release 3.2

The sign-off command passes the sky130 block of release 3.2:
`SIGNOFF PASS gibli_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`
in the clean run of commit 786585e, and `make signoff` there passed all 38
of its steps ([Sign-off from a clean checkout](runs/signoff.rst), section
Release 3.2). That clone was made at commit cf63eff, which rebuilt the
layout; its first sign-off wrote the record of the new figures, which
commit 786585e adds, and the clone was brought to that commit before
`make signoff` ran again over the built layout. The lock check is not
applicable in the clone, since the clone has no copy of the locked limits
beside it.

The project's clock report now passes at ss, tt and ff: 0.414 ns of `clk`
skew at ss against its 0.6 ns limit, where release 3.1 had 0.957 ns. The
ECO evens the routed tree on sign-off's parasitics before it repairs
anything (Gibli-EQ specification, section Clock distribution); the
balance's own foretold skew was 0.380 ns. The delay cells move most `clk`
branches 0.17 to 0.34 ns later, so the mean arrival rose to 5.255 ns and
the setup slack fell from +0.275 to +0.219 ns; the skew, mean and
tree-cell aims stay open. Moving late branches up the tree was tried and
left out, since each new wire slowed the net that it joined
([Layout 29](runs/layout-29.rst)).

The hand-off Liberty models read hold at most 45.8 ps above the flat
timing (tolerance 50 ps), since their wires carry the derates, and the
test generator counts a fault seen in an unload only where it shows with
the scan inputs unknown (`make atpg-case`).

The router's setup repair in the ECO did not repeat itself between the
trial of this flow (layout-29d) and its clean run: from the same route
and balance, the trial's hold repair added 479 buffers in the first round
and the clean run's 27 (tools/README.rst, section Tree builder). The
released layout is the clean run's, whose figures the sign-off's record
check holds.

The IHP reference netlist passes the twelve testbench runs, and its output
trace on the sustained workload matches the routed sky130 netlist's line
for line. The IHP configuration is run by the sign-off command with
`--only lock,design,bench,size` and `--early`, since it is synthesized
only.

Release 3.1, and with it release 3.2, departs from release 3.0's plan in
three places, each recorded in [Layout 27](runs/layout-27.rst): the outline is release 3.0's, not one
derived again from the new netlist; the register block is held to the
north half of the east strip (design review rows R9-1 to R9-7); and the
ECO's setup repair only sizes cells, which leaves setup under the aim of
+0.35 ns. `check-views` now allows the measured
offset between the hand-off SDC's reference registers and sign-off's picks
on top of its 5 ps tolerance. The stuck-at test coverage stays under the
98% aim for the reason given in release 3.0 (design review row R7-6).

The open items are in `signoff/pending`, each with its best figure, what
limits it and what was tried: the test coverage; the setup aim; the repair
cells, the cell area and the power; the clock aims (mean arrival, skew and
tree cells); the wire length; the global routes at placement and before
the two detailed routes (every edge over by one track, with free tracks,
and both detailed routes clean); the datapath density; and the `axi_clk`
spare reach. The clock report (`make clock-report`) and the floorplan and
congestion checks show them as open. The RTL is frozen at commit cf8f51a.

The equivalence checker of the project also proves the routed netlist equal
to the RTL in functional mode (`make equiv-final`), at the outputs and the
macro inputs, and CI proves the netlist after the clock stage the same way
(`make equiv-cts`). The sign-off command's own `equiv` and `rtl` checks
compare register by register. The unit benches in `tests/unit` run in
`make test`.

The outline is 1.551:1 against about 1.6:1, as in every release: at 1.6:1
the two macro rows leave a channel that overflowed the global route
([Layout 16](runs/layout-16.rst), [Layout 17](runs/layout-17.rst)).

## Building and testing

The project needs the sign-off command `signoff`, which is installed on the
machine and reads its configurations from `signoff/`. Only a `SIGNOFF PASS`
from `signoff` counts as signed off. The flow also needs OpenROAD, KLayout,
Verilator and the house tools listed in [tools/README.rst](tools/README.rst),
with the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`. The test generator
needs gcc with OpenMP and the Python packages NumPy and python-sat 1.9.dev27
(`.ci/run` installs the latter). Runs use four threads unless you set
`THREADS`.

| command | what it does |
|---|---|
| `make test` | the checks of every landing: testbench, coverage and mutants, the unit benches, synthesis on both kits, the layout through placement, equivalence of the placed netlist, early sign-off of both configurations, and the floorplan and congestion checks with their failing cases |
| `make signoff` | every result from a clean checkout to GDS, then sign-off and the project's own checks |
| `make synth`, `make synth-ihp` | synthesis for sky130hd and the IHP reference |
| `make place`, `make cts`, `make route`, `make eco`, `make picture` | the layout stages, each from the database of the one before; the ECO stage writes the final GDS, DEF and netlist |
| `make floorplan-trial TRIAL=name ARRANGEMENT=rows\|corner TRIAL_SETTINGS=file` | a floorplan trial to the global route before detailed routing, in `build/trial/name`, with its overflow, setup, density and a picture of the overflowing gcells; `TRIAL_ROUTE=full` goes on through the detailed routes and `TRIAL_SEED=N` draws another placement |
| `make atpg` | stuck-at patterns, chain description, fault list and coverage report of the routed netlist, in `build/atpg` |
| `make check-patterns`, `make prove-untestable` | the patterns on the routed netlist in the simulator with a fault-injection sample, and the equivalence proof of a sample of untestable faults; each has a `-case` target that must fail |
| `make views`, `make check-views` | the hand-off views of the signed-off layout, and their check |
| `make clock-report`, `make register-slack` | the clock trees of the final database at ss, tt and ff on sign-off's parasitics, and the worst register-to-register setup slack at ss |
| `make repair-account`, `make power-split` | the repair and hold cells of the final database by stage, call, place, setup slack and net, and sign-off's power split by part; `LAYOUT_DIR` and `SIGNOFF_DIR` point them at another build |
| `make unit` | the unit benches of `tests/unit`, the self-test's fault-injection bench among them |
| `make mbist-sequence` | the tester's memory self-test sequence on the routed netlist, with a `-case` target that must fail |
| `make equiv-cts` | the netlist after the clock stage against the RTL |
| `make cts CLOCK_TREE_METHOD=own` | the clock stage with the own network of the specification instead of the tool's builder (not released) |
| `make spares` | the spare modules, after global placement |
| `make eco-src`, `make synth-eco`, `make metal-eco`, `make signoff-eco` | a metal-only change on the spare cells of a released base: the patched sources, their synthesis, the change on the base's database and its sign-off (no change is pending at this commit) |
| `make check-masks`, `make check-masks-case` | the layer-by-layer comparison of two releases' GDS, and its failing case with one li1 box added |
| `make eco-base-sums` | writes `eco/base.sha256` from a release build; run it only when a new base is released |

## Hand-off views

`make views` writes the views of the signed-off layout into
`build/gibli_eq/handoff/`, after `make signoff-sky130`. Gibli-EQ
integration notes, section Hand-off files, lists them and tells the chip
team how to use them, and `make check-views` checks them against the
routed layout.

## Documents and records

- [Gibli-EQ specification](doc/specification.rst): structure, pipeline,
  memories, clocking, floorplan, clock distribution, scan test and spare
  cells, with the main sizes derived
- [Gibli-EQ interface](doc/interface.rst): ports, formats, registers and
  arithmetic
- [Gibli-EQ integration notes](doc/integration.rst): what the chip around
  the block must provide, and the hand-off files
- [Gibli-EQ kit change](doc/kit_change.rst): how the IHP reference and the
  sky130hd block differ
- [Gibli-EQ design review](doc/design_review.rst): the review cases and the
  test or run that covers each
- [Gibli-EQ release notes](doc/release_notes.rst): every release with its
  commit, its changes, its sign-off and what it left open

The records of the runs that decided something are in `runs/`.
`runs/runs.csv` is the run table, and `runs/signoff.csv` holds the sign-off
figures that a later sign-off must reproduce. Each layout run has a record
of its own (`runs/layout-01.rst` to `runs/layout-28.rst`), and
[Sign-off from a clean checkout](runs/signoff.rst) gives the clean run of
every release. [Verification runs](runs/verification.rst),
[Scan test generation](runs/scan_test.rst),
[Memory self-test](runs/mbist.rst),
[First synthesis and the choice of Q](runs/synthesis.rst) and
[Metal-only change 1](runs/metal-eco-01.rst) record the other steps. Log
excerpts are kept in `runs/excerpts`, pictures in `runs/pictures` and the
settings of the floorplan and layout trials in `runs/trials` (those with the router's own options in `tools/trials`).

The repository is laid out as follows.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/kit/sky130` and `rtl/kit/ihp` hold the kit wrappers |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | constraints by mode (`func`, `shift`) and for the IHP reference |
| `flow/` | the layout scripts, one per stage, with the settings and the procedures that several stages share |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | the specification, the interface, the integration notes, the kit-change record, the design review and the release notes |
| `runs/` | the run table and the records of the runs that decided something |
| `scripts/`, `tests/` | the project's own checks, unit benches and their failing cases |
| `tools/` | everything that names the house tools |
