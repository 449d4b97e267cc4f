# Gibli-EQ

Gibli-EQ is the soft-feedback ICI equalizer of a mobile DVB-T2 demodulator. It
holds one OFDM symbol of up to 1,705 active carriers, makes up to four passes
over it with the decoder's soft decisions, cancels the interference that a
time-varying channel leaks in from the Q = 3 carriers on each side, and sends
MMSE-equalized cells with their noise variance to the demapper. It is closed
flat on sky130hd at 75 MHz with ten 512x32 SRAMs. The same RTL synthesized for
IHP SG13G2 at 115 MHz is kept as a reference.

![layout](doc/layout.png)

## Targets and results

Figures from `make signoff` on a clean checkout of commit ef72539
(`runs/signoff.rst`), whose layout equals layout-15 (`runs/layout-15.rst`).

| target | limit | measured |
|---|---|---|
| core clock, setup at ss_100C_1v60 (func) | 75 MHz, 0.4 ns uncertainty, 5% OCV | +0.581 ns slack |
| scan shift, setup at ss (shift) | 20 MHz | +7.304 ns slack |
| hold, worst corner (ff_n40C_1v95) | 50 ps uncertainty | +0.074 ns slack |
| four passes at N = 1,705 (`pass_cycles`) | under 7,000 cycles | 6,851 cycles |
| loop latency (`loop_latency_cycles`) | at most 20 cycles | 18 cycles |
| port budgets (prior 8.7, cell 6.0, eq 6.7, AXI 10.7 ns) | met in sign-off | met |
| static IR drop, each rail | 3% | 0.71% (12.9 mV) |
| cells | about 38,000 (limit 76,000) | 34,887 logic cells at Q = 3 (49,515 placed) |
| starting utilization | 45% | 45.2% |
| outline | rectangular, about 1.6:1 | core 2,416.4 x 1,588.5 um (1.52:1), die 2,436.6 x 1,648.3 um |
| signal layers | met1 to met4 | met1 to met4, no signal on met5 |
| DRC, LVS, antennas | clean | clean |
| coverage | 90% of lines and branches | 100% and 100% |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 |
| power on the sustained workload (tt) | | 126.0 mW, 65.1 mW of it in the SRAMs (estimate, typical-only SRAM models) |

## Status

The sky130 block is signed off: the installed sign-off command gave
`SIGNOFF PASS gibli_eq: 30 passed` from a clean checkout of commit ef72539. The IHP reference netlist
(54,125 cells at 115 MHz) passes the twelve testbench runs, and its output
trace on the sustained workload matches the sky130 netlist's line for line
(`make ihp-bench`, `make trace-compare`). The IHP configuration is run by the
sign-off command with `--only lock,design,bench,size` and `--early`, since
it is synthesized only.

The equivalence checker proves the routed netlist of layout-15 after the ECO
equal to the RTL in functional mode, with all 684 compare points and every
register proven in 27 s. This settles the 1,218 points that sign-off's RTL
comparison leaves to random cycles. `make equiv-final` runs it as a step of
`make signoff` (`runs/verification.rst`).

The RTL is frozen at commit a58ef9e. A later RTL change needs a reason from a
report, a review or a failing test.

Open items are listed in `signoff/pending`: the datapath region of the
placement reaches 55.6% local density against the planned 55%. The outline is
1.52:1 rather than 1.6:1, which gives the channel between the SRAM rows the
222 um that routing needed (`runs/layout-08.rst`). Three control mutants
survive because they change no port behaviour with resets of the specified
length; `runs/verification.rst` gives the reason for each. The SRAM figures rest on
typical-only models and are estimates.

In that `make signoff` run the scan shift simulation failed on its own chain
tracer, which stopped at the buffered `test_mode` of the routed netlist.
Commit a9c71e0 mends the tracer, and both scan steps then pass on the same
build (`runs/signoff.rst`); `make signoff` has not been rerun whole since.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of every landing: testbench, coverage and mutants, synthesis on both kits, the layout through placement, equivalence of the placed netlist, early sign-off of both configurations, and the floorplan check with its failing case |
| `make synth`, `make synth-ihp` | synthesis for sky130hd and the IHP reference |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | the layout stages, each from the database of the one before |
| `make signoff` | every result from a clean checkout to GDS, then sign-off and the project's own checks |

The project needs the sign-off command `signoff` (its configurations are in
`signoff/`), OpenROAD, KLayout, Verilator and the house tools listed in
[tools/README.rst](tools/README.rst), with the sky130A and ihp-sg13g2 kits
under `$PDK_ROOT`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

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
| `flow/` | the layout scripts, one per stage |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | the specification, the interface, the integration notes, the kit-change record and the design review |
| `runs/` | the run table and the records of the runs that decided something |
| `scripts/`, `tests/` | the project's own checks, unit benches and their failing cases |
| `tools/` | everything that names the house tools |
