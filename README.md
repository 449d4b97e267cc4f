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

The current release is 3.0, commit 5751d02, and its figures are in the
table below. Build it at that commit: `make signoff` there rebuilds and
signs it off. Release 3.0 adds a memory self-test of all ten SRAMs, started
and read through the AXI4-Lite registers, and a testable SRAM shadow
(Gibli-EQ specification, section Memory self-test), in an outline derived
again at 45% starting utilization. Release 2.1 stays buildable at commit
86b6b54, and the [Gibli-EQ release notes](doc/release_notes.rst) give every
earlier release.

## Targets and results

The figures are release 3.0's. The run layout-24 is the build of
[Layout 24](runs/layout-24.rst) and its sign-off (commit 33bb37b), which
`make signoff` on a clean checkout of commit 5751d02 rebuilt byte for byte
with the same sign-off figures ([Sign-off from a clean
checkout](runs/signoff.rst), section Release 3.0). The cell counts, the
power split, the clock report, the spare reach, the density and the global
route overflow are those of layout-24 ([Layout 24](runs/layout-24.rst)),
taken from its final database and sign-off, the cell counts with
`scripts/cell_count.tcl`. An aim that the release has not met is marked
open and is listed in `signoff/pending` with its best figure and what
limits it. Figures that rest on the typical-only SRAM models (SRAM timing
through the constraints' derates, power and IR drop) are estimates.

| target | limit or aim | release 3.0 | run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 (func) | 75 MHz, 0.4 ns uncertainty, 5% OCV; aim +0.35 ns | +0.351 ns slack | layout-24 |
| register-to-register setup at ss, port paths aside | recorded for a later speed grade | +0.349 ns slack | layout-24 |
| hold, worst corner (ff_n40C_1v95) | 50 ps uncertainty; at least 0 | +0.020 ns slack | layout-24 |
| memory self-test of all ten macros (`mbist_cycles`) | at most 75,000 cycles (1 ms) | 53,262 cycles (0.710 ms) | layout-24 |
| worst path through a self-test multiplexer into a macro pin | recorded | +2.557 ns at ss, into `csb1` of prior macro 1 | layout-24 |
| stuck-at test coverage of the routed netlist (`make atpg`), shadow counted | at least 98%, aim above 99% | 97.74% of 380,050 faults, 2,625 patterns, 132.5 ms at 20 MHz (open) | layout-24 |
| faults seen only through SRAMs (ND-sram) | fewer than release 2.1's 3,304 at the inputs and 2,060 needing read data | 2,176 at the inputs, 3,190 needing read data (open) | layout-24 |
| repair cells (setup, slew, load and macro feed repairs) | aim at most 5,000 | 12,307 (open; release 2.1: 10,999) | layout-24 |
| hold buffers and crossing delay cells | aim at most 700 in all | 288 and 184 | layout-24 |
| standard cell area, without fill and taps | aim at most 470,000 um² | 551,202 um² (open; release 2.1: 501,221) | layout-24 |
| power on the sustained workload (tt), self-test idle | aim at most 116 mW | 126.6 mW (open): clock network 15.2, SRAMs 65.1, registers 17.0, logic 13.8, repair cells 15.4 mW | layout-24, layout-24 |
| `clk` mean arrival and skew at ss (`make clock-report`) | aim at most 4.0 and 0.30 ns | 4.887 and 0.540 ns (open) | layout-24 |
| clock tree cells, both clocks | aim at most 900 | 1,106 (open; release 2.1: 897) | layout-24 |
| wire length | aim no worse than release 2.0's 3.080 m | 3.321 m (open) | layout-24 |
| global route overflow at placement, before the first and the last detailed route | aim at most 12 each, 0 at best | 8, 24 and 15 tracks (open), 8 in the ECO's | layout-24 |
| datapath region density | aim at most 55% | 58.5% (open) | layout-24 |
| cells with an open output, spare cells aside | aim 0 | 0 | layout-24 |
| spare reach: gate, `clk` flip-flop, `axi_clk` flip-flop | aim no worse than release 2.0's 223, 236 and 199 um | 194, 217 and 462 um (`axi_clk` open) | layout-24 |
| four passes at N = 1,705 (`pass_cycles`) | under 7,000 cycles | 6,851 cycles | layout-24 |
| loop latency (`loop_latency_cycles`) | at most 20 cycles | 18 cycles | layout-24 |
| port budgets (prior 8.7, cell 6.0, eq 6.7, AXI 10.7 ns) | met in sign-off | met | layout-24 |
| static IR drop, each rail | 3% | 0.85% (15.2 mV) | layout-24 |
| starting utilization | 45% | 45.3% | layout-24 |
| pins | on their specified edges | cell stream west, prior and eq streams east, clocks, AXI, reset and scan north | layout-24 |
| cells | about 38,000 (limit 76,000) | 38,700 at synthesis, of them about 3,510 for the self-test and the shadow, and 1,000 spare cells | layout-24 |
| outline | rectangular, about 1.6:1; 1.55:1 to 1.65:1 in the specification | die 2,509.8 x 1,618.4 um, 1.551:1 | layout-24 |
| die area, set at RTL freeze | at most 4.10 mm² | 4.06 mm² | layout-24 |
| signal layers | met1 to met4 | met1 to met4, no signal on met5 | layout-24 |
| DRC, LVS, antennas | clean | clean | layout-24 |
| coverage | 90% of lines and branches | 100% of 1,106 lines and 480 branches | layout-24 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20; the survivor cannot change an output (runs/mbist.rst) | layout-24 |
| final netlist against the synthesized netlist (sign-off `equiv`) | equal | equal | layout-24 |
| tester's self-test sequence on the routed netlist (`make mbist-sequence`) | passes within its bound | DONE 53,264 `clk` cycles after START, sequence 710.8 us | layout-24 |
| spare cells | about 1% to 2% of the logic | 1,000 cells, all free | layout-24 |
| IHP reference trace against the routed sky130 netlist | equal, cycle for cycle | 20,460 lines equal | layout-24 |

## Status of release 3.0

The sign-off command passes the sky130 block of release 3.0 with
`SIGNOFF PASS gibli_eq: 30 passed` in the clean run of commit 5751d02,
which passed 36 of its 37 steps. The one that failed is the project's own
`check-views`: at ff the hand-off SDC's worst setup slack is 6.4 ps under
sign-off's, against its tolerance of 5 ps, because the SDC takes its port
budgets from one reference register for all three corners, 6.5 ps off the
ff mean arrival. Until that check passes too, release 3.0 is not fully
signed off by the project's rule that every step pass. The IHP
reference netlist passes the twelve testbench runs, and its output trace
on the sustained workload matches the routed sky130 netlist's line for
line. The IHP configuration is run by the sign-off command with `--only
lock,design,bench,size` and `--early`, since it is synthesized only.

Release 3.0 departs from its job in two places. The job asked to keep
release 2.1's outline, but the new cells start that outline at 49.6% and
its placements overflowed by over 1,000 tracks, so the outline was derived
again at the requirements' 45% (design review row R8-1). And the job asked
for at least 98% stuck-at test coverage: the routed netlist reaches 97.74%,
because the SRAM shadow's fold leaves the read flip-flops' hold path
untested in test mode (row R7-6). A wrapper change that tests it (commit
4d98957) gave a netlist whose two layouts did not finish their ECO route,
so it was taken back ([Layout 25](runs/layout-25.rst)).

The open items are in `signoff/pending`, each with its best figure, what
limits it and what was tried: the test coverage; the repair cells, the
cell area and the power; the clock aims (mean arrival, skew and tree
cells); the wire length; the global routes at placement and before the two
detailed routes (every edge over by one track, with free tracks, and both
detailed routes clean); the datapath density; and the `axi_clk` spare
reach. The clock report (`make clock-report`) and the floorplan and
congestion checks show them as open.

The equivalence checker of the project also proves the routed netlist equal
to the RTL in functional mode (`make equiv-final`), at the outputs and the
macro inputs, and CI proves the netlist after the clock stage the same way
(`make equiv-cts`). The sign-off command's own `equiv` and `rtl` checks
compare register by register. The unit benches in `tests/unit` run in
`make test`. The RTL is frozen at commit c2f5977.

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
of its own (`runs/layout-01.rst` to `runs/layout-25.rst`), and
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
