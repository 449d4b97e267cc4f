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

## Targets and results

Release 2.0 is a new set of all masks: the release 1.4 register change in
the RTL, the clock trees built again, and the layout closed again on the
same outline, pins, macros and power grid (layout-21, `runs/layout-21.rst`).
Its figures come from `make signoff` on a clean checkout of commit
e5df14f, which rebuilt the layout of the build (layout-21) byte for byte
(`runs/signoff.rst`, section Release 2.0); release 1.4's come from the
clean run of eaa5ae6 (section Releases 1.3 and 1.4). Aims that release 2.0 set itself are marked
aim; an aim that was missed is listed in `signoff/pending` with its best
figure and what limits it.

| target | limit or aim | release 1.4 | release 2.0 |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 (func) | 75 MHz, 0.4 ns uncertainty, 5% OCV; aim +0.35 ns | +0.119 ns slack | +0.570 ns slack |
| register-to-register setup at ss, port paths aside | recorded for a later speed grade | | +0.568 ns slack |
| scan shift, setup at ss (shift) | 20 MHz | +7.436 ns slack | +7.279 ns slack |
| hold, worst corner (ff_n40C_1v95) | 50 ps uncertainty | +0.084 ns slack | +0.080 ns slack |
| `clk` mean arrival at ss (sign-off) | aim at most 4.0 ns | 5.63 ns | 4.83 ns (open) |
| clock skew (sign-off) | aim at most 0.30 ns | 0.540 ns | 0.397 ns (open) |
| clock tree cells, both clocks | aim at most 900 | 1,546 | 897 |
| hold buffers (cells named by the hold repair) | aim at most 700 | 1,453, and 154 crossing delay cells | 939, and 186 (open) |
| repair cells (setup, slew, load and macro feed repairs) | aim at most 5,000 | 13,557 by the same count | 11,091 (open) |
| power on the sustained workload (tt) | aim at most 124 mW | 127.6 mW, 15.5 mW in the clock network | 121.2 mW, 12.3 mW in the clock network |
| global route overflow at placement, before the first and the last detailed route | aim at most 12 each, 0 at best | 2, 48 and 54 tracks | 0, 5 and 7 tracks (0 at best open) |
| datapath region density | aim at most 55% | 56.7% | 59.6% (open) |
| cells with an open output, spare cells aside | aim 0 | 6 by this count (2 were listed) | 0 |
| spare reach: gate, `clk` flip-flop, `axi_clk` flip-flop | aim no worse | 207, 218 and 373 um | 223, 236 and 199 um (gate and `clk` flip-flop open) |
| four passes at N = 1,705 (`pass_cycles`) | under 7,000 cycles | 6,851 cycles | 6,851 cycles |
| loop latency (`loop_latency_cycles`) | at most 20 cycles | 18 cycles | 18 cycles |
| port budgets (prior 8.7, cell 6.0, eq 6.7, AXI 10.7 ns) | met in sign-off | met | met |
| static IR drop, each rail | 3% | 0.87% (15.7 mV) | 0.86% (15.4 mV) |
| starting utilization | 45% | 45.3% | 45.3% |
| pins | on their specified edges | cell stream west, prior and eq streams east, clocks, AXI, reset and scan north | the same |
| cells | about 38,000 (limit 76,000) | 34,887 logic cells at Q = 3, and 1,000 spare cells | 34,048 logic cells, and 1,000 spare cells |
| outline | rectangular, about 1.6:1; 1.55:1 to 1.65:1 in the specification | die 2,483.5 x 1,599.4 um, 1.553:1 | the same |
| die area, set at RTL freeze | at most 4.10 mm² | 3.97 mm² | 3.97 mm² |
| signal layers | met1 to met4 | met1 to met4, no signal on met5 | the same |
| DRC, LVS, antennas | clean | clean | clean |
| coverage | 90% of lines and branches | 100% and 100% of the patched RTL | 100% and 100% |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 (commit a57b712) | 30 of 30, 20 of 20 |
| final netlist against the synthesized netlist (sign-off `equiv`) | equal | equal | equal |
| stuck-at test coverage of the routed netlist (`make atpg`) | at least 98% | 98.14%, 1,965 patterns | 98.11% of 342,374 faults, 2,137 patterns, 100.1 ms at 20 MHz |
| spare cells | about 1% to 2% of the logic | 1,000 cells, 33 used by the release 1.4 change | 1,000 cells, all free |
| IHP reference trace against the routed sky130 netlist | equal, cycle for cycle | 20,460 lines equal | 20,460 lines equal |

Release 1.4's hold, repair and open-output counts are taken from its final
database with `scripts/cell_count.tcl`, as release 2.0's are.

## Release 2.0

Release 2.0 of Gibli-EQ is commit e5df14f; the commits after it change
only records and documents. It is a new base for all
masks, with the register change of release 1.4 (`IRQ_STATUS.LOADED`,
`IRQ_ENABLE.LOADED`, `PARAMS.REVISION` = 1) in `rtl/` and its tests in the
bench (RTL freeze d208be3). Its register map is release 1.4's, so
`PARAMS.REVISION` still reads 1 (Gibli-EQ interface, section Registers).
`make signoff` at the head builds release 2.0; releases 1.3 and 1.4 stay
buildable at commit eaa5ae6, whose `make signoff` builds both. A sign-off of
eaa5ae6 against the current lock reports the bench as changed, because the
locked bench is now release 1.4's.

- Signed off: `SIGNOFF PASS gibli_eq: 30 passed` in the clean run of
  commit e5df14f, which rebuilt the layout byte for byte and passed 30 of
  its 31 steps (`runs/signoff.rst`, section Release 2.0). The one that
  failed is the equivalence check's failing case, whose changed gate reads
  a register bit that no NAND or NOR reads in release 2.0's netlist; the
  equivalence check itself passed, and the case stays open.
- Clock trees: the tool's builder, with a slew aim of 0.4 ns on its inner
  nets, 0.2 ns at the register clock pins and no wide rule, took the mean
  `clk` arrival at ss from 5.63 to 4.83 ns, the skew from 0.540 to
  0.397 ns and the tree from 1,546 to 897 cells (Gibli-EQ specification,
  section Clock distribution), with leaves of up to 300 um and 0.3 ns of
  balance. The clock network of the project's own
  design reached 4.47 ns but with 1.05 ns of skew and clock pins over the
  slew limit, so it is not released; it stays in the flow as
  `CLOCK_TREE_METHOD=own` (`runs/layout-21.rst`). The aims of 4.0 ns and
  0.30 ns are open; the one of 900 cells is met.
- Layout: the antenna diodes now go in after the route stage's timing
  repair, which leaves no cell with an open output. The spare modules, the
  outline, the pins, the macros and the power grid are those of release
  1.4.
- Scan test: `make atpg` reaches 98.11% test coverage of 342,374 faults (98.69% of the collapsed list) with 2,137 patterns, 100.1 ms at 20 MHz. The shift faults that the chain test leaves unknown are now simulated through 24 patterns: with 16 the same patterns graded 97.99%. The chains were stitched again on the new placement: seven on `clk` of 934 flip-flops and one on `axi_clk` of 316.
- IHP reference: synthesized again from `rtl/`, it passes the twelve
  testbench runs, and its workload trace equals the routed sky130
  netlist's on all 20,460 lines.
- Closed against release 1.4: setup (+0.570 ns against the aim of
  +0.35), power (121.2 mW against 124, 12.3 mW of it in the clock network
  against 15.5), tree cells (897), the global routes (0, 5 and 7 tracks
  over, each at most 12), and no cell with an open output.
- Open: the equivalence check's failing case (above); the mean clock
  arrival and skew, hold buffers, repair cells, the
  global routes' aim of no overflow, the datapath density (59.6%), the
  spare reach of the gates and `clk` flip-flops (223 and 236 um against
  207 and 218), in `signoff/pending`; the 1.553:1 outline against about
  1.6:1, as in every release.
- Metal-only changes: the method, `flow/metal_eco.tcl` and the mask
  comparison stay for the next late change (Gibli-EQ specification,
  section Pointing the method at a new base); no change is pending.

## Release 1.4

Release 1.4 of Gibli-EQ is commit eaa5ae6, whose `make signoff` builds it
and release 1.3. It adds `IRQ_STATUS.LOADED`,
`IRQ_ENABLE.LOADED` and `PARAMS.REVISION` = 1 (Gibli-EQ interface, section
Registers) in metal only, on the spare cells of release 1.3. The frozen RTL
and the locked bench stay as they are: the change is the patches in `eco/`,
which make applies to a copy in `build/eco/src`. `flow/metal_eco.tcl` runs on
release 1.3's final database, which make rebuilds and checks against the
release's checksums (`eco/base.sha256`), takes the nearest free spare of each
type and clock, connects 33 of them, routes the 61 touched nets alone and
extracts (Gibli-EQ specification, section Spare cells and metal-only
changes). It is signed off by `signoff/gibli_eq_eco.toml`, whose `[frozen]`
table keeps ports, pins, pin order, outline, base layers, placement and
clock tree against release 1.3, and whose goals allow no added, removed,
resized or moved cell.

- Signed off: `SIGNOFF PASS gibli_eq_eco: 30 passed`, with every test of
  the bench and the new ones of the change on the changed netlist
  (`runs/metal-eco-01.rst`, run 8). One control mutant survived there and
  in the clean run of eaa5ae6: the case match of `IRQ_ENABLE` stuck at 1 in
  the write merge. Commit a57b712 adds bench checks of `CONFIG` and `CTRL`
  writes without byte 0, and sign-off's mutant check then catches 30 of 30
  and 20 of 20.
- Masks: mcon, met1, via, met2, via2, met3, via3 and met4 differ from
  release 1.3. `make check-masks` compares the two GDS files layer by layer
  and fails if any other layer differs; li1's shapes differ by the pads of
  the new mcon contacts, and its merged geometry is the same.
- IHP reference: synthesized again from the patched copy, it passes the
  twelve runs of the changed bench, and its workload trace equals the
  changed sky130 netlist's on all 20,460 lines (`make ihp-bench-eco`,
  `make trace-compare-eco`).
- Scan test: `make atpg-eco` reaches 98.14% test coverage with 1,965
  patterns. The three flip-flops of the change are spare flip-flops that
  were stitched into the `axi_clk` chain in release 1.3, so the chains and
  their description are unchanged.
- Reproduced: `make signoff` on a clean checkout of eaa5ae6 passed all 38
  steps in 90 minutes, with `SIGNOFF PASS` on both configurations, the base
  rebuilt to the checksums recorded for release 1.3, and the figures of
  this README (`runs/signoff.rst`, section Releases 1.3 and 1.4).
- Handed over: `make views` at eaa5ae6 writes release 1.4's views into
  `build/gibli_eq_eco/handoff/`, beside release 1.3's in
  `build/gibli_eq/handoff/`. The integration notes, section Release 1.4,
  list the register change and the masks.

## Release 1.3

Release 1.3 of Gibli-EQ is the base that commit eaa5ae6 builds first:
`make signoff` lays it out, signs it off, checks it against the checksums
recorded for it (`eco/base.sha256`), and only then lays release 1.4 onto
it. It keeps the netlist of release
1.2 (RTL frozen at a58ef9e) and adds 50 spare modules (44 on `clk`, 6 on
`axi_clk`) of 20 cells each to the layout as the stage `spares`, after
global placement, with every input tied low by the module's own tie cell
and the flip-flops stitched into the scan chains. The antenna repairs now
use diodes and metal bridges only, so the gates with an open output that
they used to hang on long nets are gone. Layout-20 (`runs/layout-20.rst`)
gives the before-and-after table against release 1.2: setup went from
+0.173 to +0.119 ns, hold from +0.074 to +0.084 ns, power from 126.7 to
127.6 mW, and the global route overflow before detailed routing from 9 and
12 to 48 and 54 tracks, each 1 or 2 tracks over an edge with free tracks.
The test generator keeps the spare cells' faults, as UT faults of their own
group, and test coverage stays at 98.13%.

- Signed off: `SIGNOFF PASS gibli_eq: 29 passed` on layout-20, with
  release 1.3's figures in this README.
- Scan test: 98.13% test coverage of 361,144 faults with 1,935 patterns;
  the 5,500 faults of the spare cells are 900 detected and 4,600 untestable
  (`runs/scan_test.rst`, section Release 1.3 and release 1.4).
- Open: the global routes before detailed routing (2, 48 and 54 tracks
  over), the datapath density (56.7% against 55%) and the 1.553:1 outline
  against about 1.6:1, all in `signoff/pending`; and two inverters of the
  route stage's timing repair that drive only an antenna diode each
  (Gibli-EQ specification, section Spare cells and metal-only changes).

## Release 1.2

Release 1.2 of Gibli-EQ is commit c5968cf. It adds the scan test to the
layout of release 1.1, which it keeps unchanged (RTL frozen at a58ef9e): stuck-at patterns for the routed block,
the chain description and the coverage report, written by `make atpg` with
the project's own test generator and handed over by `make views`
(Gibli-EQ specification, section Test; integration notes, section Scan
test). Test coverage is 98.13% against the 98% target. The patterns pass on
the routed netlist in the simulator, 100 sampled detected faults each make
their pattern fail, and a sample of 100 untestable faults is proven
untestable by the equivalence checker (`runs/scan_test.rst`). `make signoff`
on a clean checkout of c5968cf passed all 29 steps with
`SIGNOFF PASS gibli_eq: 30 passed`, rebuilt the release 1.1 layout byte for
byte and wrote the same pattern file (SHA-256 `38c7862a…`), with the
figures of this README (`runs/signoff.rst`, section Release 1.2). So did a
clean checkout of commit 30a3ea7, which keeps run figures out of the
coverage report so that all four scan test files repeat.

- Open from the scan test: 6,644 faults stay undetected, 5,468 of them in
  the shadow of the SRAMs, which the block has no bypass or memory BIST
  for, and 1,131 scan enables stuck at 0 that the three-valued grading of
  the shift leaves unknown. No delay-fault patterns are generated.
- Open from release 1.1: the global routes before detailed routing and the
  datapath density, as below.

## Release 1.1

Release 1.1 of Gibli-EQ is commit d0a8ea8: the same netlist (RTL frozen at
a58ef9e) with an outline of 1.553:1, within the specification's band of
1.55:1 to 1.65:1, where release 1.0 (commit 6781043, recorded in
`runs/signoff.rst`) had 1.53:1. Its figures come from `make signoff` on a
clean checkout of commit 7fcb300, whose layout the release commit keeps;
the commits since then change only records and documents. `make signoff`
on a clean checkout of d0a8ea8 itself gave the same figures
(`runs/signoff.rst`, section Release 1.1 commit), and so did commit
d7e5104, which adds the trial options of layout-19, switched off, and
rebuilt the same layout byte for byte (section Commit d7e5104).

- Signed off: the flat sky130hd block, `SIGNOFF PASS gibli_eq: 30 passed`,
  with every project check passing in the same run and three items open.
- Open: the global routes before detailed routing (1 track over at
  placement, 9 and 12 before the two detailed routes, against none), and
  the datapath density (56.6% against 55%), as listed in `signoff/pending`
  and under Status.
- Changed for the chip: the outline and every pin position (Gibli-EQ
  integration notes, section Outline and pins), the met5 strap pitch
  (58.8 um) and the clock latencies. Ports, protocol, latency and
  registers are unchanged.
- Handed over: the GDS, LEF abstract, Liberty models at three corners,
  routed netlists, SPEF at three corners and standalone SDC of the block,
  and the IHP reference netlist with its SDC, written by `make views`
  (section Hand-off views), with the integration notes
  (`doc/integration.rst`) and the kit-change record (`doc/kit_change.rst`).

The layout changes from release 1.0 are in the flow (`runs/layout-18.rst`):
hold delay on the clock-crossing paths goes on the input with the most
setup slack rather than on the load flip-flop, the design is routed again in
full after the routed hold repair, nets that went a long way round are
routed again first, and the ECO runs in rounds on its own extraction. The
north prior macro stands 12 um below the core edge, so that the wires
between the register block and the AXI pins cross above it.

## Status

The sky130 block of release 2.0 is signed off at 1.553:1
(`SIGNOFF PASS gibli_eq: 30 passed`), as
releases 1.3 and 1.4 were at eaa5ae6. The IHP reference netlist passes the
twelve testbench runs, and its output trace on the sustained workload
matches the routed sky130 netlist's line for line. The IHP configuration is
run by the sign-off command with `--only lock,design,bench,size` and
`--early`, since it is synthesized only.

The equivalence checker of the project also proves the routed netlist equal
to the RTL in functional mode (`make equiv-final`), at the outputs and the
macro inputs, and CI proves the netlist after the clock stage the same way
(`make equiv-cts`). Registers are left free and are not paired, so that
proof covers what the ports and macros see. The sign-off command's own
`equiv` and `rtl` checks compare register by register. The RTL is frozen
at commit d208be3.

The open items are in `signoff/pending`, each with its best figure, what
limits it and what was tried: the clock aims of release 2.0 (mean arrival,
skew, tree cells), the hold buffers and repair cells, the placement's
the global routes before the two detailed
routes (5 and 7 tracks over, every edge with free tracks, both detailed
routes clean, against the aim of none), the datapath density (59.6%
against 55%) and the spare reach. The clock
report (`make clock-report`) and the floorplan and congestion checks show
them as open.

The outline of about 1.6:1 itself was tried in other arrangements
(`runs/layout-16.rst`, `runs/layout-17.rst`): at 1.6:1 the two macro rows
leave a channel of 173 to 184 um, which overflowed the global route, and an
arrangement with the prior macros unturned in the east corners (1.63:1)
still had 1,155 tracks over after three placements. 1.553:1 is the
nearest outline to 1.6:1 that signed off.

The layout picture colours the cells of each unit. The cells outside the
units are named by the step that added them: the clock tree, hold buffers,
timing and slew repairs, port buffers, antenna diodes with the macro feed
buffers, and the top level's own logic and ties. The clock trunk is drawn as
lines from each of its buffers to its loads, and the clock gates as dots.

Figures that rest on the typical-only SRAM models (SRAM timing through the
constraints' derates, power and IR drop) are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of every landing: testbench, coverage and mutants, synthesis on both kits, the layout through placement, equivalence of the placed netlist, early sign-off of both configurations, and the floorplan and congestion checks with their failing cases |
| `make synth`, `make synth-ihp` | synthesis for sky130hd and the IHP reference |
| `make place`, `make cts`, `make route`, `make eco`, `make picture` | the layout stages, each from the database of the one before; the ECO stage writes the final GDS, DEF and netlist |
| `make floorplan-trial TRIAL=name ARRANGEMENT=rows\|corner TRIAL_SETTINGS=file` | a floorplan trial to the global route before detailed routing, in `build/trial/name`, with its overflow, setup, density and a picture of the overflowing gcells; `TRIAL_ROUTE=full` goes on through the detailed routes and `TRIAL_SEED=N` draws another placement |
| `make atpg` | stuck-at patterns, chain description, fault list and coverage report of the routed netlist, in `build/atpg` |
| `make check-patterns`, `make prove-untestable` | the patterns on the routed netlist in the simulator with a fault-injection sample, and the equivalence proof of a sample of untestable faults; each has a `-case` target that must fail |
| `make views`, `make check-views` | the hand-off views of the signed-off layout, and their check |
| `make clock-report`, `make register-slack` | the clock trees of the final database at ss, tt and ff on sign-off's parasitics, and the worst register-to-register setup slack at ss |
| `make equiv-cts` | the netlist after the clock stage against the RTL |
| `make cts CLOCK_TREE_METHOD=own` | the clock stage with the own network of the specification instead of the tool's builder (not released) |
| `make spares` | the spare modules, after global placement |
| `make eco-src`, `make synth-eco`, `make metal-eco`, `make signoff-eco` | a metal-only change on the spare cells of a released base: the patched sources, their synthesis, the change on the base's database and its sign-off (no change is pending at this commit) |
| `make check-masks`, `make check-masks-case` | the layer-by-layer comparison of two releases' GDS, and its failing case with one li1 box added |
| `make eco-base-sums` | writes `eco/base.sha256` from a release build; run it only when a new base is released |
| `make signoff` | every result from a clean checkout to GDS, then sign-off and the project's own checks |

The project needs the sign-off command `signoff` (its configurations are in
`signoff/`), OpenROAD, KLayout, Verilator and the house tools listed in
[tools/README.rst](tools/README.rst), with the sky130A and ihp-sg13g2 kits
under `$PDK_ROOT`. The test generator needs gcc with OpenMP and the Python
packages NumPy and python-sat 1.9.dev27 (`.ci/run` installs the latter).
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Hand-off views

`make views` writes the views of the signed-off layout into
`build/gibli_eq/handoff/`. Run it after `make signoff-sky130`, because the
parasitics are sign-off's own extraction. It stops if sign-off's report names
another `final.def` than the layout folder holds. Gibli-EQ integration notes,
section Hand-off files, tells the chip team how to use them.

| file | contents | corner or mode | made by |
|---|---|---|---|
| `gibli_eq.gds` | the layout as signed off, cells and SRAMs merged | | `make views` |
| `gibli_eq.lef` | abstract: signal pins on met2 and met3 at the die edges, `VPWR` and `VGND` as the met5 straps, met1 to met4 blocked over the die | | `make views` |
| `gibli_eq.v`, `gibli_eq_pg.v` | routed netlist, without and with supply pins | | `make views` |
| `gibli_eq_ss_100C_1v60.spef` | parasitics of the final layout, maximum RC | ss_100C_1v60 | `make signoff-sky130`, copied by `make views` |
| `gibli_eq_tt_025C_1v80.spef` | the same, nominal RC | tt_025C_1v80 | `make signoff-sky130`, copied by `make views` |
| `gibli_eq_ff_n40C_1v95.spef` | the same, minimum RC | ff_n40C_1v95 | `make signoff-sky130`, copied by `make views` |
| `gibli_eq_func_ss_100C_1v60.lib` | Liberty timing model | func at ss_100C_1v60 | `make views` |
| `gibli_eq_func_tt_025C_1v80.lib` | Liberty timing model | func at tt_025C_1v80 | `make views` |
| `gibli_eq_func_ff_n40C_1v95.lib` | Liberty timing model | func at ff_n40C_1v95 | `make views` |
| `gibli_eq_func.sdc`, `gibli_eq_shift.sdc` | constraints that read without the sign-off helper | func, shift | `make views` |
| `gibli_eq_ihp.v` | IHP reference netlist | slow_1p08V_125C | `make synth-ihp`, copied by `make views` |
| `gibli_eq_ihp.sdc` | its constraints, readable alone | func | `make views` |
| `gibli_eq.patterns` | scan test patterns: protocol, chains, and the load, inputs, expected outputs and unload of every pattern | test mode | `make atpg`, copied by `make views` |
| `gibli_eq.chains` | scan chain description: each chain's ports, length and clock, and its flip-flops in shift order with their inversion to `scan_out` | test mode | `make atpg`, copied by `make views` |
| `gibli_eq.coverage` | stuck-at test and fault coverage, in total and by unit | | `make atpg`, copied by `make views` |
| `SHA256SUMS` | checksums of the files above | | `make views` |

In the two sky130 SDC files each port budget counts from one register whose
clock arrival lies at the mean of the registers' at every corner, so the
budgets mean what they meant in sign-off. The header of each file gives that
register's early and late arrival for every clock and corner. A Liberty
model's arcs start at the clock pin, so when you time a model instead of the
netlist, count the budgets from those arrivals, the late one on the setup
side and the early one on the hold side, as `make check-views` does. The
models already hold the constraints' derates, the scaling of the typical SRAM
view included, so you must not derate the block's instance again.

`make check-views` compares the abstract's pins with the routed DEF, times
the routed netlist with each SDC alone against sign-off's worst setup and hold
slack, and times each model with the functional budgets against the port
slacks of that flat run. `make check-views-case` shows it failing on views
with a pin moved to met4 and AXI budgets that count from the clock pin.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/kit/sky130` and `rtl/kit/ihp` hold the kit wrappers |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | constraints by mode (`func`, `shift`) and for the IHP reference |
| `flow/` | the layout scripts, one per stage, with the settings and the procedures that several stages share |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | the specification, the interface, the integration notes, the kit-change record and the design review |
| `runs/` | the run table and the records of the runs that decided something |
| `scripts/`, `tests/` | the project's own checks, unit benches and their failing cases |
| `tools/` | everything that names the house tools |
