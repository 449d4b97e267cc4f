# Gibli-EQ

Gibli-EQ is the soft-feedback ICI equalizer of a mobile DVB-T2 demodulator. It
holds one OFDM symbol of up to 1,705 active carriers, makes up to four passes
over it with the decoder's soft decisions, cancels the interference that a
time-varying channel leaks in from the Q = 3 carriers on each side, and sends
MMSE-equalized cells with their noise variance to the demapper. It is closed
flat on sky130hd at 75 MHz with ten 512x32 SRAMs and 50 spare modules in its
base layers. The same RTL synthesized for IHP SG13G2 at 115 MHz is kept as a
reference.

![layout](doc/layout.png)

The layout picture colours the cells of each unit. The cells outside the
units are named by the step that added them: the clock tree, hold buffers,
timing and slew repairs, port buffers, antenna diodes with the macro feed
buffers, and the top level's own logic and ties. The clock trunk is drawn as
lines from each of its buffers to its loads, and the clock gates as dots.

## Release

The current release is 2.1, commit 86b6b54, and its figures are in the
table below. Build it at that commit: `make signoff` there rebuilds and
signs it off. Earlier releases are buildable at the commits that the
[Gibli-EQ release notes](doc/release_notes.rst) give.

The head holds the work on release 3.0, which adds a memory self-test of
all ten SRAMs, started and read through the AXI4-Lite registers, and a
testable SRAM shadow (Gibli-EQ specification, section Memory self-test).
Its RTL and benches pass, but its netlist does not route in release 2.1's
outline ([Layout 23](runs/layout-23.rst)), so release 3.0 is not laid out,
not signed off and not released, and `make signoff` at the head stops at
the layout.

## Targets and results

The figures are release 2.1's. The run 86b6b54 is `make signoff` on a
clean checkout of commit 86b6b54 ([Sign-off from a clean
checkout](runs/signoff.rst), section Release 2.1). The cell counts, the
power split, the spare reach, the density and the global route overflow
are those of layout-22 ([Layout 22](runs/layout-22.rst)), taken from its
final database, the cell counts with `scripts/cell_count.tcl`. An aim that
the release has not met is marked open and is listed in `signoff/pending`
with its best figure and what limits it. Figures that rest on the
typical-only SRAM models (SRAM timing through the constraints' derates,
power and IR drop) are estimates.

| target | limit or aim | release 2.1 | run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 (func) | 75 MHz, 0.4 ns uncertainty, 5% OCV; aim +0.35 ns | +0.501 ns slack | 86b6b54 |
| register-to-register setup at ss, port paths aside | recorded for a later speed grade | +0.502 ns slack | layout-22 |
| scan shift, setup at ss (shift) | 20 MHz | +6.917 ns slack | 86b6b54 |
| hold, worst corner (ff_n40C_1v95) | 50 ps uncertainty; at least 0 | +0.033 ns slack | 86b6b54 |
| repair cells (setup, slew, load and macro feed repairs) | aim at most 5,000 | 10,999 (open) | layout-22 |
| hold buffers and crossing delay cells | aim at most 700 in all | 179 and 177 | layout-22 |
| standard cell area, without fill and taps | aim at most 470,000 um² | 501,221 um² (open) | 86b6b54 |
| power on the sustained workload (tt) | aim at most 116 mW | 120.4 mW (open): clock network 12.4, SRAMs 65.1, registers 14.7, logic 13.5, repair cells 14.8 mW | 86b6b54, layout-22 |
| `clk` mean arrival at ss (sign-off) | aim at most 4.0 ns | 4.87 ns (open) | 86b6b54 |
| clock skew (sign-off) | aim at most 0.30 ns | 0.451 ns (open) | 86b6b54 |
| clock tree cells, both clocks | aim at most 900 | 897, top clock gates `sdlclkp_4` | layout-22 |
| wire length | aim no worse than release 2.0's 3.080 m | 3.085 m (open) | 86b6b54 |
| global route overflow at placement, before the first and the last detailed route | aim at most 12 each, 0 at best | 0, 5 and 4 tracks (0 at best open) | layout-22 |
| datapath region density | aim at most 55% | 59.6% (open) | layout-22 |
| cells with an open output, spare cells aside | aim 0 | 0 | layout-22 |
| spare reach: gate, `clk` flip-flop, `axi_clk` flip-flop | aim no worse than release 2.0; release 1.4's 207 and 218 um | 223, 236 and 199 um (release 1.4's open) | layout-22 |
| four passes at N = 1,705 (`pass_cycles`) | under 7,000 cycles | 6,851 cycles | 86b6b54 |
| loop latency (`loop_latency_cycles`) | at most 20 cycles | 18 cycles | 86b6b54 |
| port budgets (prior 8.7, cell 6.0, eq 6.7, AXI 10.7 ns) | met in sign-off | met | 86b6b54 |
| static IR drop, each rail | 3% | 0.85% (15.4 mV) | 86b6b54 |
| starting utilization | 45% | 45.3% | 86b6b54 |
| pins | on their specified edges | cell stream west, prior and eq streams east, clocks, AXI, reset and scan north | 86b6b54 |
| cells | about 38,000 (limit 76,000) | 34,048 logic cells, and 1,000 spare cells | layout-22 |
| outline | rectangular, about 1.6:1; 1.55:1 to 1.65:1 in the specification | die 2,483.5 x 1,599.4 um, 1.553:1 | 86b6b54 |
| die area, set at RTL freeze | at most 4.10 mm² | 3.97 mm² | 86b6b54 |
| signal layers | met1 to met4 | met1 to met4, no signal on met5 | 86b6b54 |
| DRC, LVS, antennas | clean | clean | 86b6b54 |
| coverage | 90% of lines and branches | 100% and 100% | 86b6b54 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 | 86b6b54 |
| final netlist against the synthesized netlist (sign-off `equiv`) | equal | equal | 86b6b54 |
| stuck-at test coverage of the routed netlist (`make atpg`) | at least 98% | 98.09% of 339,224 faults, 2,230 patterns, 104.4 ms at 20 MHz | 86b6b54 |
| spare cells | about 1% to 2% of the logic | 1,000 cells, all free | layout-22 |
| IHP reference trace against the routed sky130 netlist | equal, cycle for cycle | 20,460 lines equal | 86b6b54 |

## Release 3.0 at the head

| target | limit or aim | head | run |
|---|---|---|---|
| memory self-test of all ten macros (`mbist_cycles`) | at most 75,000 cycles (1 ms) | 32,782 cycles | sign-off bench, [Memory self-test](runs/mbist.rst) |
| testbench, 12 runs, on the RTL | pass | pass | sign-off bench |
| unit bench of the self-test, injected faults of every claimed class | detected, with the right first failure | 35 of 35 | `make unit` |
| coverage | 90% of lines and branches; 100% or a reason | 100% of 1,109 lines and 479 branches | CI of commit f0b94ad |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor is reached only by a real memory fault, which the unit bench injects | CI of commit f0b94ad |
| cells at synthesis | about 38,000 (limit 76,000) | 37,970, of them about 4,000 for the self-test and the shadow | synthesis, commit 8e7c330 |
| starting utilization in release 2.1's outline | 45% | 49.6% (open) | CI of commit 26a5526 |
| global route overflow at placement | none | 2,022 tracks (open) | layout-23j |
| stuck-at test coverage with the shadow, placed netlist (estimate) | at least 98%, aim above 99% | 98.23%; ND-sram 420 observed only at SRAM inputs (2.1: 3,304) and 3,162 needing read data (2.1: 2,060) | test generator on the placed netlist of f0b94ad |

## Status of release 2.1

The sky130 block of release 2.1 is signed off at 1.553:1 with
`SIGNOFF PASS gibli_eq: 30 passed`, and `make signoff` passed all 35 of
its steps on a clean checkout of 86b6b54, rebuilding the layout byte for
byte. The IHP reference netlist passes the
twelve testbench runs, and its output trace on the sustained workload
matches the routed sky130 netlist's line for line. The IHP configuration is
run by the sign-off command with `--only lock,design,bench,size` and
`--early`, since it is synthesized only. Of the aims of release 2.1, those
for setup, hold, hold buffers, clock tree cells, cells with an open output,
the spare reach against release 2.0 and at most 12 tracks of global route
overflow are met.

The equivalence checker of the project also proves the routed netlist equal
to the RTL in functional mode (`make equiv-final`), at the outputs and the
macro inputs, and CI proves the netlist after the clock stage the same way
(`make equiv-cts`). Registers are left free and are not paired, so that
proof covers what the ports and macros see. The sign-off command's own
`equiv` and `rtl` checks compare register by register. The failing case of
that proof (`make equiv-final-case`) chooses the gate it changes by the
netlist's structure, and fails on release 2.0's and release 2.1's netlists
within its 300 s budget. The unit benches in `tests/unit` run in
`make test`. The RTL is frozen at commit d208be3.

The open items are in `signoff/pending`, each with its best figure, what
limits it and what was tried: the repair cells, the cell area and the
power, which follow the long nets between the units under the 0.75 ns slew
limit and which three attempts in layout-22 did not take off; the clock
aims (mean arrival and skew); the wire length, 0.15% over release 2.0's;
the global routes before the two detailed routes (5 and 4 tracks over,
every edge with free tracks, both detailed routes clean, against the aim of
none); the datapath density (59.6% against 55%); and the spare reach
against release 1.4. The clock report (`make clock-report`) and the
floorplan and congestion checks show them as open.

The outline is 1.553:1 against about 1.6:1, as in every release. It was
tried in other arrangements ([Layout 16](runs/layout-16.rst),
[Layout 17](runs/layout-17.rst)). At 1.6:1 the two macro rows leave a
channel of 173 to 184 um, which overflowed the global route, and an
arrangement with the prior macros unturned in the east corners (1.63:1)
still had 1,155 tracks over after three placements. 1.553:1 is the nearest
outline to 1.6:1 that signed off.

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
of its own (`runs/layout-01.rst` to `runs/layout-23.rst`), and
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
