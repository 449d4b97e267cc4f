Gibli-EQ integration notes
==========================

Gibli-EQ is delivered as a flat sky130hd block with ten SRAM macros inside.
This page lists what the chip around it must provide and what you get with
it. The port list, formats and registers are in Gibli-EQ interface.

The figures come from layout-29 (Gibli-EQ run records, Layout 29), the
layout of release 3.2, which a clean checkout rebuilds (Sign-off from a
clean checkout). Release 3.2 is release 3.1's layout with its ``clk`` tree
evened after routing; both keep release 3.0's ports, outline, macro
arrangement, pin order and sides and power grid, and their pins stand
where release 3.1 put them, up to 70 um along their edges from release
3.0's (section Outline and pins). Tables that name layout-27 hold for
release 3.2 unchanged, since its outline, pins, grid and placement are
layout-27's. Each figure of the
layout names its run and is given only once, so a new layout changes only
the tables that carry it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - requirement
   * - ``clk``
     - 75 MHz
     - duty cycle 45% to 55%
   * - ``axi_clk``
     - 37.5 MHz
     - ``clk`` divided by two, every rising edge on a rising edge of ``clk``;
       skew against ``clk`` at the block pins within 0.3 ns either way

The block times the paths between its two clocks as synchronous paths, with
no synchronizer, so the skew bound is part of the sign-off constraints. The
duty-cycle bound matters because the sky130 SRAMs deliver read data after the
falling edge of ``clk``. The functional constraints put that edge at 55% of
the period, the late end of the bound, which leaves the read flip-flops the
least time.

The clock trees of both clocks are balanced against each other inside the
block, so you balance the two pins and not the registers. Use these
latencies from the pin to the registers when you balance the chip's tree:

.. list-table:: Clock latency (layout-29, sign-off parasitics)
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers, routed (ns)
   * - ``clk``
     - ss_100C_1v60
     - 5.26
   * - ``clk``
     - tt_025C_1v80
     - 2.92
   * - ``clk``
     - ff_n40C_1v95
     - 1.91
   * - ``axi_clk``
     - ss_100C_1v60
     - 5.33
   * - ``axi_clk``
     - tt_025C_1v80
     - 2.92
   * - ``axi_clk``
     - ff_n40C_1v95
     - 1.92

The mean arrival is ``make clock-report``'s, on the routed layout with
sign-off's extracted parasitics at each corner. Release 3.2's trees are
release 3.1's with delay cells in front of their early ``clk`` branches and
at ``axi_clk``'s root, so ``clk`` arrives 0.27 ns later at ss than in
release 3.1 (4.99 ns) and ``axi_clk`` 0.40 ns later (4.93 ns): rebalance
the chip's tree to these figures. The trees are the tool's own, with
leaves of up to 64 registers within 300 um and a looser slew aim on their
inner nets, evened after routing on sign-off's parasitics (Gibli-EQ
specification, section Clock distribution). The project's clock report
(``make clock-report``) gives the spread of the arrivals at each corner.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Every port
was signed off with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - input and output delay (outside the block)
   * - ``prior_*``
     - 8.7 ns
   * - ``cell_*``
     - 6.0 ns
   * - ``eq_*``
     - 6.7 ns
   * - ``s_axi_*``, ``irq``
     - 10.7 ns on ``axi_clk``
   * - ``scan_in``, ``scan_out``
     - 40% of the period of their clock

The prior budget leaves about a third of the period inside the block, so the
decoder's re-interleaver may drive ``prior_data`` straight from its SRAM. In
shift mode every port has 40% of the 50 ns scan period.

Resets
------

Both resets may be asserted at any time, alone or together. Neither needs to
be released synchronously, because each enters through a two-flop
synchronizer of its own clock. Hold each reset low for at least the length
that Gibli-EQ interface, section Resets, gives:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
   * - ``axi_rst_n`` alone
     - 8 ``axi_clk`` cycles
   * - both
     - 16 ``clk`` cycles

A reset takes effect at the second rising edge of its clock after the port
falls, and ends at the second rising edge after the port rises.

A core reset aborts the symbol in flight, and nothing in the two input
streams marks a symbol's start. After a core reset the channel estimator
must therefore discard the aborted symbol and restart at carrier 0 of a new
symbol, and the decoder must discard the priors of the aborted symbol, before
software sets ``CTRL.ENABLE`` again. A core reset clears ``CTRL.ENABLE``, and
writes to the register block wait while the core is in reset.

Priors and pilots
-----------------

The prior stream carries one beat for every active carrier, pilots included,
in the order of the cell stream. A beat of zero LLRs means no information
(mean 0, variance Es). The decoder side must send it for pilots and for every
carrier without data, so that the interference of a pilot is treated as that
of an unknown data cell. A boosted pilot's known value cannot be expressed in
an LLR beat, so its interference is cancelled only through the variance term.

Scan
----

.. list-table::
   :header-rows: 1

   * - signal
     - shift mode
   * - ``test_mode``
     - 1 (bypasses both reset synchronizers)
   * - ``scan_en``
     - 1 while shifting
   * - ``clk``, ``axi_clk``
     - both driven by the 20 MHz scan clock
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - chains on ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - chain on ``axi_clk``

``test_mode`` and ``scan_en`` must be 0 in functional use. ``scan_out`` is 0
in functional mode. Move a reset in shift mode only while the scan clock is
stopped, because ``test_mode`` then takes the reset ports straight to the
flip-flops.

Scan test
---------

The block comes with stuck-at patterns for your tester (``gibli_eq.patterns``),
the chain description (``gibli_eq.chains``) and the coverage report
(``gibli_eq.coverage``). The patterns assume direct test access from chip
pins to every port in the Scan table above and to both resets: they pulse
``axi_clk`` on its own, so a divider that makes ``axi_clk`` from ``clk`` must
be bypassed in test mode, and they drive ``rst_n`` and ``axi_rst_n`` as data
in the capture cycles. Apply them in order, starting with pattern 0, the
chain test.

Each pattern loads the chains in 1,007 cycles of 50 ns with ``scan_en`` = 1
and both clocks pulsed, spends two cycles in capture with ``scan_en`` = 0,
and is unloaded while the next one loads. The capture pulse is on ``clk`` or
on ``axi_clk``, never on both. The file's header gives the strobe and pulse
times. The Gibli-EQ specification, section Test, gives the protocol and the
file format in full.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - patterns
     - 2,646, pattern 0 being the chain test
   * - tester time at 20 MHz
     - 2,670,821 cycles, 133.5 ms
   * - stuck-at test coverage
     - 97.87% of 370,898 faults (98.00% of 247,416 after collapsing)
   * - stuck-at fault coverage
     - 96.32% (the spare cells' faults count as untestable)

The figures come from the routed netlist of layout-29, with eight threads
(Gibli-EQ run records, Sign-off from a clean checkout, section Release
3.2). The test coverage is under the 98% that
the release aims at, which ``signoff/pending`` lists. The scan test does
not cover:

* the SRAM arrays, which the memory self-test covers (section Memory
  self-test), the logic whose faults show only through the data that the
  macros return (2,694 faults), and the buffers between the SRAM shadow's
  taps and the macro pins (2,104 faults), whose faults show only at the
  macro inputs;
* the read flip-flops' hold path, which test mode never uses, since the
  shadow enters there (about 1,750 faults in release 3.0's count);
* delay faults, since no transition patterns are generated;
* the functional side of the reset synchronizers, which ``test_mode`` holds
  off.

Scan overwrites the SRAM contents, so reload them after a test.

Memory self-test
----------------

From release 3.0 the block tests its ten SRAM macros itself (Gibli-EQ
specification, section Memory self-test). Production test starts the test
and reads its result through the chip's own AXI4-Lite path to the block, as
software reaches the registers. The block runs in functional mode, with
``test_mode`` and ``scan_en`` at 0, ``clk`` at 75 MHz and ``axi_clk`` at half
of it from the chip's divider. The test runs at speed on ``clk``, and the
block adds no port for it, so you need no test access beyond the bus.

Reset both domains together (``rst_n`` and ``axi_rst_n`` low for at least 16
``clk`` cycles), release them and run the sequence below. ``CTRL.ENABLE``
must stay 0 and no symbol may be in flight, because the block refuses START
otherwise and sets ``MBIST_STATUS.REFUSED``. Every response must be OKAY.

.. list-table:: Self-test sequence
   :header-rows: 1

   * - step
     - access
     - register
     - value, or expected value under mask
     - purpose
   * - 1
     - wait 8 ``axi_clk`` cycles
     -
     -
     - the reset synchronizers release
   * - 2
     - read
     - 0x00 ``CTRL``
     - 0x0000_0000 under 0x0000_0001
     - ENABLE = 0
   * - 3
     - read
     - 0x04 ``STATUS``
     - 0x0000_0000 under 0x0000_0003
     - BUSY = 0, CORE_RESET = 0
   * - 4
     - read
     - 0x3C ``PARAMS``
     - at least 0x0002_0000 under 0x00FF_0000
     - REVISION of 2 or more, so the self-test registers are there
   * - 5
     - write
     - 0x08 ``IRQ_STATUS``
     - 0x0000_0007
     - clears every flag
   * - 6
     - write
     - 0x40 ``MBIST_CTRL``
     - 0x0000_0001
     - START, with FORCE at 0
   * - 7
     - poll
     - 0x48 ``MBIST_STATUS``
     - 0x0000_0002 under 0x0000_0002
     - DONE, due within 53,280 ``clk`` cycles of the edge that takes the
       START write
   * - 8
     - read
     - 0x48 ``MBIST_STATUS``
     - 0x0000_0006 under 0x03FF_000F
     - DONE = 1, PASS = 1, BUSY = 0, REFUSED = 0, FAIL_MAP = 0
   * - 9
     - read
     - 0x4C ``MBIST_FAIL``
     - 0x0000_0000 under 0xFFFF_FFFF
     - no failure recorded (VALID = 0)
   * - 10
     - read
     - 0x08 ``IRQ_STATUS``
     - 0x0000_0004 under 0x0000_0007
     - TESTED = 1, DONE = 0, LOADED = 0

A device passes when every read matches. On a failing device PASS reads 0,
bit m of FAIL_MAP is set for each failing macro, and ``MBIST_FAIL``,
``MBIST_EXPECTED`` and ``MBIST_READ`` hold the first failure: its macro,
address and lowest differing bit, and the two words. Log those three
registers with the map. The macro numbers are in the specification's table.

The times below assume that each access takes two ``axi_clk`` cycles at the
block's port, with ready held high. Add the latency of the chip's bus to
each access, but not to the DONE bound, which counts from the edge at which
the block takes the START write.

.. list-table:: Self-test time at 75 MHz
   :header-rows: 1

   * - figure
     - ``clk`` cycles
     - time
   * - test length
     - 53,248
     - 0.710 ms
   * - DONE after the START write, bound
     - 53,280
     - 0.710 ms
   * - DONE after the START write, RTL in the testbench
     - 53,262
     - 0.710 ms
   * - whole sequence, bound
     - 53,328
     - 0.711 ms

``make mbist-sequence`` runs the hand-off sequence on the routed netlist in
the simulator. On the routed netlist of layout-29 it read DONE 53,264
``clk`` cycles after the START write, and the whole sequence took 53,312
``clk`` cycles (710.8 us).

The test writes every word of every macro, so it destroys the contents of
the cell, channel and prior stores. You need not restore them. The next
symbol's load writes every word that its passes read, so its output is the
same as after any other symbol, and you can set ``CTRL.ENABLE`` as soon as
DONE reads 1. While the test runs, ``cell_ready`` and ``prior_ready`` stay
low, and an ENABLE written during the test takes effect when it ends.

Sequence file
~~~~~~~~~~~~~

``make views`` writes the sequence of the table into the hand-off as
``gibli_eq.mbist``, and ``make mbist-sequence`` runs the same file on the
routed netlist. Lines that begin with ``#`` are comments, and the header
gives the clocks, the reset and the total time. Every other line holds one
operation. Addresses and data are hexadecimal without a prefix, and cycle
counts are decimal ``axi_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - operation
     - what the tester does
   * - ``wait CYCLES``
     - drives no access for CYCLES cycles
   * - ``write ADDR DATA``
     - writes DATA to ADDR with all four byte strobes
   * - ``read ADDR EXPECT MASK``
     - reads ADDR, and fails unless the data AND MASK equals EXPECT
   * - ``read_min ADDR MINIMUM MASK``
     - reads ADDR, and fails unless the data AND MASK is at least MINIMUM
   * - ``poll ADDR EXPECT MASK CYCLES``
     - reads ADDR until the data AND MASK equals EXPECT, and fails unless a
       read taken within CYCLES of the edge that took the last write matches

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner of the
die. The outline and every pin position below are in microns from that
origin.

The tables below are generated from the routed DEF by
``scripts/pin_table.py``. Do not edit them by hand. After a new layout,
regenerate them from the project root:

.. code-block:: sh

   python3 scripts/pin_table.py build/gibli_eq/final.def --run layout-NN --update doc/integration.rst

.. begin generated pin table

.. list-table:: Outline (layout-27, generated from ``build/gibli_eq/final.def``)
   :header-rows: 1

   * - area
     - x (um)
     - y (um)
     - size (um)
   * - die
     - 0.00 to 2,509.76
     - 0.00 to 1,618.40
     - 2,509.76 x 1,618.40
   * - core (rows)
     - 10.12 to 2,499.64
     - 16.32 to 1,602.08
     - 2,489.52 x 1,585.76

.. list-table:: Pins (layout-27, generated from ``build/gibli_eq/final.def``)
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layer
     - pin size (um)
     - positions (um)
   * - core clock
     - ``clk``
     - 1
     - north
     - met2
     - 0.140 x 0.485
     - x = 1,392.19
   * - register clock
     - ``axi_clk``
     - 1
     - north
     - met2
     - 0.140 x 0.485
     - x = 1,400.01
   * - core reset
     - ``rst_n``
     - 1
     - north
     - met2
     - 0.140 x 0.485
     - x = 2,371.07
   * - register reset
     - ``axi_rst_n``
     - 1
     - north
     - met2
     - 0.140 x 0.485
     - x = 2,398.21
   * - cell stream
     - ``cell_*``
     - 66
     - west
     - met3
     - 0.800 x 0.300
     - y = 817.70 to 869.38
   * - prior stream
     - ``prior_*``
     - 50
     - east
     - met3
     - 0.800 x 0.300
     - y = 873.46 to 913.58
   * - equalized stream
     - ``eq_*``
     - 42
     - east
     - met3
     - 0.800 x 0.300
     - y = 704.82 to 834.70
   * - AXI4-Lite slave
     - ``s_axi_*``
     - 98
     - north
     - met2
     - 0.140 x 0.485
     - x = 2,359.11 to 2,499.41
   * - interrupt
     - ``irq``
     - 1
     - north
     - met2
     - 0.140 x 0.485
     - x = 2,358.65
   * - scan
     - ``scan_*``, ``test_mode``
     - 18
     - north
     - met2
     - 0.140 x 0.485
     - x = 2,391.77 to 2,485.61
   * - power
     - ``VPWR``
     - 35 straps
     - west and east
     - met5
     - 1.600 wide
     - y = 21.95 to 1,596.45
   * - ground
     - ``VGND``
     - 35 straps
     - west and east
     - met5
     - 1.600 wide
     - y = 18.55 to 1,599.85

.. end generated pin table

Power
-----

The block has one supply, ``VPWR`` and ``VGND``, and was signed off from
1.60 V (ss_100C_1v60) to 1.95 V (ff_n40C_1v95). The SRAMs' own supply pins
are joined to it inside the block.

The supply pins are the met5 straps of the block's grid. Every strap runs
east to west across the whole die, over the macros too, and ends on the
west and east edges (the power and ground rows of the pin table). Connect
every strap at both ends. Sign-off's static IR drop fed the grid at those
two ends of each strap and nowhere else, so a chip grid that reaches a
strap at one end only, or leaves a strap open, is not covered by it.

The straps stand in pairs at a regular pitch, with further pairs over the
north and south ends of the macros, where the macros' rings lie. The
regular pitch is 54.0 um (power grid stage of layout-27). Signals use met1 to
met4 and have no wire on met5, so the rest of met5 over the block is free
for the chip's east-west wires.

Figures on the typical SRAM view
--------------------------------

The kit gives ``sky130_sram_2kbyte_1rw1r_32x512_8`` one Liberty view, at
tt_025C_1v80. These figures rest on it, and you should read them as
estimates:

.. list-table:: Figures on the typical SRAM view (layout-29 sign-off)
   :header-rows: 1

   * - figure
     - value
     - how it rests on the typical view
   * - timing of the paths into and out of the SRAMs at ss and ff
     - met in both modes. Their own slack is not recorded, and the block's
       worst setup path lies in the canceller
     - the macro's arcs are the typical ones, scaled by the derates of the
       constraints (Gibli-EQ kit change, section SRAM macros)
   * - power on the sustained workload at tt_025C_1v80
     - 123.8 mW, of which 65.1 mW in the SRAMs, with the self-test idle
     - the SRAM share is only what the typical view and the sign-off
       limits state for the macro
   * - static IR drop, worst rail
     - 0.86% (15.4 mV)
     - every one of the ten SRAMs is counted active at an estimated 4 mW,
       although banking keeps at most four active at a time

The block's Liberty views rest on the same typical SRAM view. Sign-off's
DRC and LVS treat the SRAM as a black box, so your chip checks are the first
to look inside it.

Release 3.2
-----------

Release 3.2 is release 3.1's layout with its ``clk`` tree evened in the
ECO: 40 buffers and delay cells join the trees, among the 164 cells that
the ECO added in all, and it resized 91. The ports, pins, outline, power grid,
placement before the ECO and RTL are release 3.1's, and ``PARAMS.REVISION``
still reads 3, so software sees no change. The base layers and the metal
change, so take release 3.2's timing views, netlist, SPEF, GDS, patterns,
chain description and clock latencies (section Clocks): ``clk`` arrives
0.27 ns and ``axi_clk`` 0.40 ns later at ss than in release 3.1.

Release 3.1
-----------

Release 3.1 is a new set of all masks in release 3.0's outline, with the
same ports, macros and power grid. Its pins keep their edges and order but
move along them by up to 70 um, so take the new pin table, timing views,
netlist, SPEF, patterns, chain description and clock latencies.
``PARAMS.REVISION`` reads 3. From commit c7d81f0 the Liberty models of the
same layout carry the derates on the block's wires too, and the pattern
file is unchanged. Software sees these changes (Gibli-EQ
interface): the soft mapper's means for 16-, 64- and 256-QAM follow the
DVB-T2 Gray mapping, ``STATUS.APPLY_PENDING`` and ``APPLIED_FROM`` follow
every APPLY, also after a register reset, and a symbol or self-test that
ends before a register reset's end sets neither DONE nor TESTED.

Release 3.0
-----------

Release 3.0 is a new set of all masks on a new RTL base. It adds the memory
self-test and its registers 0x40 to 0x54, ``IRQ_STATUS.TESTED`` and
``IRQ_ENABLE.TESTED``, and ``PARAMS.REVISION`` reads 2 (Gibli-EQ
interface). The ports, the pin order and sides and the macro arrangement
are release 2.1's. The outline grew to 2,509.8 x 1,618.4 um, so every pin,
strap end and macro moved with it: take the new pin table, timing views,
netlist, SPEF, patterns, chain description and clock latencies, and add the
memory self-test to your production test (section Memory self-test).

Release 2.1
-----------

Release 2.1 is a new set of all masks on release 2.0's RTL. The ports,
registers and pins are release 2.0's, and so are the outline, the pin
order, the macro arrangement, the power grid and the spare modules. The
placement before the clock trees is release 2.0's as well, and the trees
are built the same way with the three top clock gates one size larger.
The timing repairs after them changed: 770 fewer hold buffers and crossing
delay cells and 9,900 um2 less cell area, with +0.501 ns of setup and
+0.033 ns of hold at sign-off. Every mask from the cells up is new, so take
release 2.1's timing views, netlist, SPEF, patterns and chain description,
and the clock latencies above.

Release 2.0
-----------

Release 2.0 is a new set of all masks. The register change of release 1.4
(``IRQ_STATUS.LOADED``, ``IRQ_ENABLE.LOADED``, ``PARAMS.REVISION``) is now
in the RTL, and the registers, their timing and their reset behaviour are
release 1.4's, so ``PARAMS[23:16]`` (REVISION) still reads 1. The outline,
pins, macro arrangement and power grid are those of release 1.4, and the
spare modules stand in the same mix and count. Everything below the pins
is new: placement, clock trees, routing, scan chains and every mask, so
take the timing views, the netlist, the SPEF, the patterns and the chain
description of release 2.0, and the clock latencies above.

Release 1.4
-----------

Release 1.4 is a metal-only change of release 1.3. The registers gain
``IRQ_STATUS.LOADED`` (rw1c) and ``IRQ_ENABLE.LOADED`` (rw) in bit 1, and
``irq`` is high while either enabled status bit is set. ``PARAMS[23:16]``
(REVISION) reads 1 in release 1.4 and 0 in the earlier releases, so your
software can tell the two apart. Gibli-EQ interface, section Registers,
gives the exact timing, and what happens when a set meets a clear or a
reset.

The ports, pins, outline, base layers, placement, clock tree and scan
chains are those of release 1.3, so the abstract, the pin tables and the
chain description do not change. The timing views, netlist, SPEF and
patterns are written again for release 1.4, beside those of release 1.3.

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.4 against release 1.3
   * - mcon, met1, via, met2, via2, met3, via3, met4
     - changed
   * - li1
     - unchanged (the new mcon contacts bring li1 pads, which lie inside the
       cells' li1 pins)
   * - every other layer, met5 and via4 among them
     - unchanged

Hand-off files
--------------

``make views`` writes the views for the chip team from the signed-off
layout. The README lists their paths.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
   * - GDS, with the cells and the SRAM layout merged
     - no corner
   * - LEF abstract
     - no corner
   * - Liberty
     - func at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - routed netlist, with and without supply pins
     - no corner
   * - SPEF
     - ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - SDC, standalone
     - func and shift, one file each
   * - IHP reference netlist and its SDC
     - func at slow_1p08V_125C, synthesis only
   * - scan test patterns, in the format of the Gibli-EQ specification,
       section Pattern file
     - test mode
   * - scan chain description, with the flip-flops of each chain in shift
       order and their inversion to ``scan_out``
     - test mode
   * - stuck-at coverage report
     - no corner
   * - memory self-test sequence for the tester (``gibli_eq.mbist``, from
       release 3.0), in the format of section Memory self-test
     - functional mode, 75 MHz

The Liberty models already carry the constraints' derates, on the block's
wires as well as its cells, and the scaling of the typical SRAM view, so do
not derate the block's instance again. A model's arcs start at the block's
clock pin, so count the port budgets from the mean clock arrival that the
header of each standalone SDC gives: the late arrival for setup and the
early one for hold.

The Liberty covers the functional mode alone. Time shift mode from the
netlist, the SPEF and the shift SDC. The IHP reference is synthesized only,
and is not a layout you can place.
