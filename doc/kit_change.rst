Gibli-EQ kit change
===================

Gibli-EQ was ported from IHP SG13G2 to sky130hd. The RTL is the same on both
kits except for four kit wrappers in ``rtl/kit/ihp`` and ``rtl/kit/sky130``.
The sky130hd block is closed flat at 75 MHz and signed off. The IHP build is
kept as a reference at 115 MHz and is synthesized only, with no floorplan,
grid or routing. This page records what differs between the two builds and
which run gave each figure.

.. list-table::
   :header-rows: 1

   * - item
     - IHP SG13G2 reference
     - sky130hd block
   * - configuration
     - ``gibli_eq_ihp``
     - ``gibli_eq``
   * - last step
     - synthesis, and the sign-off checks lock, design, bench and size
     - layout to GDS and the whole sign-off
   * - core clock
     - 8.695 ns (115 MHz)
     - 13.333 ns (75 MHz)
   * - synthesis corner
     - slow_1p08V_125C
     - ss_100C_1v60
   * - sign-off corners
     - none
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - scan
     - scan ports in the RTL only, no scan flip-flops
     - eight chains stitched in the layout

SRAM macros
-----------

Both kits hold the stores in ten 512x32 macros, eight behind the single-port
wrapper ``gibli_sram_sp`` and two behind the dual-port wrapper
``gibli_sram_dp``. The sizes and pin faces below are read from the kits'
LEF and Liberty views under ``$PDK_ROOT`` and are given for the macro as
drawn, before any rotation.

.. list-table::
   :header-rows: 1

   * - item
     - IHP single port
     - IHP dual port
     - sky130 (both wrappers)
   * - macro
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ports
     - one read-write port, BIST port
     - two read-write ports, BIST ports
     - port 0 read-write, port 1 read only
   * - size (um)
     - 416.64 x 191.34
     - 685.49 x 219.77
     - 683.10 x 416.54
   * - area (um\ :sup:`2`)
     - 79,720
     - 150,650
     - 284,538
   * - port 0 or A pins
     - south face, Metal2
     - south face, Metal2
     - data, mask and ``addr0[1:0]`` on the south face (met4), ``clk0``,
       ``csb0``, ``web0`` and ``addr0[8:2]`` on the west face (met3)
   * - port 1 or B pins
     - no second port
     - south face, Metal2
     - ``dout1``, ``clk1`` and ``addr1[1:0]`` on the north face (met4),
       ``csb1`` and ``addr1[6:2]`` on the east face (met3), ``addr1[8:7]``
       on the south face (met4)
   * - BIST pins
     - south face, Metal2
     - south face, Metal2
     - none
   * - supply pins
     - ``VDD!``, ``VDDARRAY!``, ``VSS!`` on Metal4
     - ``VDD!``, ``VDDARRAY!``, ``VSS!`` on Metal4
     - ``vccd1``, ``vssd1`` ring on met3 and met4
   * - Liberty corners
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m55C
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m55C
     - TT_1p8V_25C only
   * - read data
     - after the rising edge
     - after the rising edge
     - after the falling edge (0.383 to 0.529 ns in the typical view)
   * - write mask
     - one bit per data bit
     - one bit per data bit
     - one bit per byte

The ten macros take 939,059 um\ :sup:`2` on IHP (eight single and two dual
port) and 2,845,385 um\ :sup:`2` on sky130.

The IHP wrappers use the 1P macro for the single port and the 2P macro for
the dual port, writing on port A and reading on port B. They tie ``A_DLY``
and ``B_DLY`` to 1, park the BIST ports, and widen the byte mask of the prior
store to the macro's bit mask. On sky130 both wrappers use the one 1rw1r
macro. The single-port wrapper uses port 0 and parks port 1 with ``clk1``
tied low and ``csb1`` high. The dual-port wrapper writes on port 0 and
reads on port 1. The clock tree reaches twelve macro clock pins on either
kit.

Every wrapper registers the read data at the second rising edge after the
request, in flip-flops that load only after a read. The sky130 model leaves
its output undefined shortly after every rising edge, so the register must
not load in other cycles. Read latency is therefore two cycles on both kits,
and the core sees no difference. The kits return different data when one
word is read and written in the same cycle, so the prior store never does
that, and the dual-port wrapper asserts on it.

Falling-edge read
~~~~~~~~~~~~~~~~~

The sky130 macro drives ``dout`` after the falling edge of ``clk``, so the
read path has only the low phase of the clock. The sky130 constraints place
the falling edge at 7.333 ns, 55% of the period, which is the late end of
the duty-cycle bound (Gibli-EQ integration notes, section Clocks). The IHP macros read on the
rising edge, and the IHP constraints keep the default 50% waveform.

The sky130 macro has a typical view only. The constraints of both sky130
modes apply the clock-to-output ratios of the kit's ``dfxtp_1`` flip-flop,
rounded outwards, at every corner, and give their derivation:

.. list-table::
   :header-rows: 1

   * - derate on ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - value
   * - late cell delay, for setup paths from the read data
     - 1.95
   * - early cell delay, for hold paths from the read data
     - 0.64
   * - late timing checks, for setup at the macro's inputs
     - 1.95

The same constraints hold every net to a 0.75 ns slew, because the run-time
copy of the sky130 SRAM view drops the kit's 0.04 ns limit on the address
and mask pins, which no cell meets. The IHP constraints need neither.

Kit cells
---------

.. list-table::
   :header-rows: 1

   * - wrapper or use
     - IHP SG13G2
     - sky130hd
   * - ``gibli_clock_gate`` (three instances)
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - clock gates inferred by synthesis
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_2``
   * - ``gibli_reset_mux`` (reset bypass in test mode)
     - ``sg13g2_mux2_1``
     - ``sky130_fd_sc_hd__mux2_1``
   * - driving cell of every input in the constraints
     - ``sg13g2_buf_4``
     - ``sky130_fd_sc_hd__buf_4``

Both clock gates take their test enable on ``SCE``. The IHP platform bars
``sg13g2_slgcp_1``, and synthesis frees it because it is the only IHP gate
with a test enable. The reset bypass has been one kit mux behind its own
wrapper since commit a58ef9e. Before that, synthesis merged the bypass into
the gates after the synchronizer, where the case analysis on ``test_mode``
no longer cut it, and sign-off's crossing check found ``rst_n`` reaching the
reset tree in func mode.

Clocks and port budgets
-----------------------

Both builds use the same uncertainty (0.4 ns setup, 0.05 ns hold), 5% OCV
and 0.3 ns of skew either way between ``clk`` and ``axi_clk``. Each port
budget is the same share of the period on both kits. The IHP constraints
take the shares from the sky130 budgets, which the sign-off limits fix in
nanoseconds.

.. list-table::
   :header-rows: 1

   * - ports
     - share of the period
     - sky130hd (ns)
     - IHP SG13G2 (ns)
   * - ``clk`` period
     -
     - 13.333
     - 8.695
   * - ``axi_clk`` period
     -
     - 26.666
     - 17.39
   * - ``prior_*``
     - 65.25%
     - 8.7
     - 5.674
   * - ``cell_*``
     - 45%
     - 6.0
     - 3.913
   * - ``eq_*``
     - 50.25%
     - 6.7
     - 4.370
   * - ``s_axi_*``, ``irq``
     - 40.13% of ``axi_clk``
     - 10.7
     - 6.978
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 40%
     - 5.334
     - 3.478
   * - ``scan_in[7]``, ``scan_out[7]``
     - 40% of ``axi_clk``
     - 10.667
     - 6.956
   * - resets, ``set_max_delay`` from the port
     - one core period
     - 13.333
     - 8.695

Note that the IHP sign-off configuration gives the AXI share as 40.12%,
while its constraints use 6.978 ns, which is 40.13%. The two differ by
about 1 ps.

Metal stack and power grid
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - IHP SG13G2
     - sky130hd
   * - routing layers of the kit
     - Metal1 to Metal5, TopMetal1, TopMetal2
     - li1, met1 to met5
   * - signal routing
     - not laid out
     - met1 to met4, clock tree on met3 and met4
   * - signal pins
     - not placed
     - met2 on the north edge, met3 on the west and east edges
   * - power grid
     - none
     - met1 rails, met4 straps in the channel, strips and gaps, met5 straps
       across the whole block
   * - supply pins
     - none
     - the met5 straps, fed at their west and east ends

The sky130 grid stage of layout-18 printed a met4 pitch of 114.2 um (four
straps to a column) and a met5 pitch of 58.8 um, with 1.6 um straps on both
layers (layout-16, in release 1.0: 114.2 um and 50 um). Rotated, each sky130
macro's met4 ring sides run east to west, parallel to met5, so the grid adds
a met5 pair over the ring bands at each end of every macro. The
specification, section Power grid, gives the reasons.

Floorplan
---------

Only the sky130 block has a floorplan. The macros stand in two rows of five,
rotated so that they are 416.54 um wide, with the north row R90 and the
south row MYR90. The outline is derived from the synthesis at 45% starting
utilization and a die aspect of 1.553:1, as the specification, section
Floorplan, explains; the north prior macro stands 12 um below the core
edge. Release 1.0 (layout-16) had 1.53:1. Layout-18's floorplan stage
printed these sizes:

.. list-table:: Floorplan (layout-18)
   :header-rows: 1

   * - item
     - value
   * - core
     - 2,463.30 x 1,566.72 um
   * - die
     - 2,483.54 x 1,599.36 um
   * - channel between the rows
     - 200.52 um, and 188.52 um between the prior macros
   * - column gaps
     - 60.02, 40.24 and 40.24 um, and 120.28 um before the prior column
   * - east strip
     - 119.82 um

The sky130 floorplan does not carry over to IHP. There the two macro types
differ in size, and every signal pin of both lies on one face.

Constraints
-----------

The constraints were written for each kit and added together in commit
f1b9d3c. They are arranged alike, by clock and by interface.

.. list-table::
   :header-rows: 1

   * - file
     - kit and mode
     - what only this file has
   * - ``constraints/gibli_eq_func.sdc``
     - sky130hd, func
     - falling edge at 55%, SRAM derates, 0.75 ns slew limit
   * - ``constraints/gibli_eq_shift.sdc``
     - sky130hd, shift
     - 20 MHz scan clock on both clock ports, ``test_mode`` held at 1,
       every port at 40% of the scan period
   * - ``constraints/gibli_eq_ihp.sdc``
     - IHP SG13G2, func
     - the IHP periods and budgets, IHP driving cell, no SRAM derates

Cell counts
-----------

Cells are counted as sign-off's size check counts them. All cells leave
out the ten macros, and logic cells also leave out buffers and ties.

.. list-table::
   :header-rows: 1

   * - netlist
     - all cells
     - logic cells
     - registers
     - cell area (um\ :sup:`2`)
     - run
   * - IHP, Q = 3, commit 9bd5a9a (md5 0cbaf01)
     - 54,125
     - 51,812
     - 6,751
     - 1,733,688 with the macros, about 794,600 without
     - First synthesis and the choice of Q, section IHP reference
   * - sky130, Q = 3, commit 9bd5a9a (md5 7c0f2b6)
     - 35,049
     - 35,038
     - 6,751
     - 367,142
     - First synthesis and the choice of Q, section Size against Q
   * - sky130, signed off, commit a58ef9e (md5 a4e16bd)
     - 34,898
     - 34,887
     - 6,751
     - 522,799 placed, with 49,515 placed cells
     - layout-15 sign-off

The IHP cell area without the macros is the synthesis area less the ten
macros of the table above. The register count is the same on both kits,
because synthesis keeps every register of the RTL. The clean ``make
signoff`` of commit 15c1e1b synthesized the RTL as frozen at commit a58ef9e
to 54,485 IHP cells (51,984 without buffers and ties).

Trace comparison
----------------

``make trace-compare`` runs the sustained workload (``+test=workload``
with ``+trace``) on the IHP synthesized netlist and on the routed sky130
netlist, and compares the two output traces line by line. Its failing case,
``make trace-compare-case``, alters one line of the second trace with
``tests/cases/trace_alter_line.sed`` and must fail.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - sky130 netlist
     - result
   * - Verification runs, section Own checks
     - acb4580
     - ``final.v`` of layout-15
     - all 20,460 lines agree, and the altered trace fails
   * - Sign-off from a clean checkout (of ef72539)
     - ef72539
     - ``final.v`` rebuilt from the clean checkout, equal to layout-15
     - both steps passed, and the record does not give the line count
   * - Sign-off from a clean checkout
     - 15c1e1b
     - ``final.v`` of layout-16, rebuilt from the clean checkout
     - all 20,460 lines agree, and the altered trace fails
   * - Sign-off from a clean checkout (release 1.1)
     - 7fcb300
     - ``final.v`` of layout-18, rebuilt from the clean checkout
     - all 20,460 lines agree, and the altered trace fails
   * - Layout 24 (release 3.0 work)
     - 33bb37b
     - ``final.v`` of layout-24
     - all 20,460 lines agree
   * - Sign-off from a clean checkout (release 3.0)
     - 5751d02
     - ``final.v`` of layout-24, rebuilt from the clean checkout
     - all 20,460 lines agree, and the altered trace fails
   * - Sign-off from a clean checkout (release 3.1)
     - b0abb59
     - ``final.v`` of layout-27, rebuilt from the clean checkout
     - all 20,460 lines agree, and the altered trace fails

The comparison shows that the two netlists give the same output trace on
this workload, cycle for cycle. It says nothing about IHP timing beyond what
synthesis estimated.

Release 3.0
-----------

Release 3.0 adds the memory self-test and the SRAM shadow (Gibli-EQ
specification, section Memory self-test) on both kits with the same logic.
The controller, the compares and the registers stand outside the wrappers,
and each kit's wrappers fold their port-0 inputs into a byte in the same
way. The IHP
macros' own BIST ports stay parked as before: the self-test reaches every
macro through its functional port, so that both kits run the same test and
return the same result, and the IHP wrappers keep ``A_DLY`` and ``B_DLY``
at 1. The IHP build therefore differs from release 2.1's only by the RTL
that both kits share, and its workload trace is compared with the routed
sky130 netlist as before (table above).


Release 3.1
-----------

Release 3.1 mends the soft mapper, the register block and the sequencer
(Gibli-EQ release notes, section Release 3.1). Both kits share that RTL,
so the IHP build changes with it and nothing of the IHP kit wrappers
changes. The IHP reference synthesizes to 57,898 cells (the sign-off
command's ``size`` check) and passes the twelve testbench runs, and its
workload trace is compared with layout-27's routed netlist (table above).
