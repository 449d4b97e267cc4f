Gibli-EQ specification
======================

Gibli-EQ is the soft-feedback ICI equalizer of a mobile DVB-T2 demodulator.
It holds one OFDM symbol of up to 1,705 active carriers (2K FFT) and makes up
to four passes over it. The first pass uses zero priors. Each later pass turns
the decoder's extrinsic LLRs into soft symbols, cancels the inter-carrier
interference (ICI) that a time-varying channel leaks in from the Q carriers on
each side, and applies an MMSE equalizer whose denominator includes the
residual interference variance. Every pass sends each equalized cell with its
noise variance to the decoder's demapper.

The block is closed flat on sky130hd at 75 MHz with ten 512x32 SRAMs. The same
RTL with the IHP SG13G2 wrappers is synthesized at 115 MHz as a reference, and
its netlist must give the same output trace as the routed sky130 netlist,
cycle for cycle, on the sustained workload.

The ports, formats, registers, arithmetic and reset behaviour are in
Gibli-EQ interface. This page gives the structure, the pipeline, the
memories, the clocking and the floorplan, and derives the main sizes.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module
     - ``gibli_eq``
   * - signed-off configuration (sky130hd, flat)
     - ``gibli_eq``
   * - reference configuration (IHP, synthesis only)
     - ``gibli_eq_ihp``
   * - clocks
     - ``clk`` (core, 75 MHz), ``axi_clk`` (37.5 MHz)
   * - resets
     - ``rst_n`` (core), ``axi_rst_n`` (registers), both active low
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``gibli_pkg::Q``, the ICI half-window, 1 to 3

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - job
   * - ``gibli_axi_regs``
     - ``u_regs``
     - AXI4-Lite slave, shadow and applied registers, ``irq`` (``axi_clk``)
   * - ``gibli_sequencer``
     - ``u_seq``
     - load and pass control, carrier issue, read-ahead, credits, prior
       acceptance
   * - ``gibli_loader``
     - ``u_load``
     - takes cell beats and drives the store write buses
   * - ``gibli_bank_store``
     - ``u_cell_store``, ``u_chan_store``
     - four banks each, with pipelined write and read buses
   * - ``gibli_soft_mapper``
     - ``u_mapper``
     - LLRs to mean and variance
   * - ``gibli_prior_store``
     - ``u_prior_store``
     - two macros, the forward buffer and the bypass of the newest prior
   * - ``gibli_ici_canceller``
     - ``u_canceller``
     - window of 2Q+1 carriers, tap products, numerator and variance sums
   * - ``gibli_mmse``
     - ``u_mmse``
     - denominator, reciprocal (``gibli_reciprocal``), scale, output variance
   * - ``gibli_out_fifo``
     - ``u_out``
     - 32-entry output FIFO that returns credits
   * - ``gibli_sram_sp``, ``gibli_sram_dp``, ``gibli_clock_gate``
     -
     - kit wrappers in ``rtl/kit/sky130`` and ``rtl/kit/ihp``
   * - ``gibli_reset_sync``, ``gibli_sync``
     - ``u_core_rst``, ``u_axi_rst``
     - reset synchronizers and two-flop synchronizers

Q is a package constant. The RTL is written for every Q from 1 to 3, and the
value is set once from the first synthesis (the trial synthesis record in
``runs/``).

Data flow
---------

The loader writes carrier k to cell bank and channel bank k[10:9]. When the
last cell beat is stored, pass 1 starts, and the passes run back to back. A
pass issues carriers 0 to N-1 as the newest entry of the window and then Q
empty slots, which push its last Q carriers out of the window. An issued slot
j makes carrier j-Q the centre, so a pass has N+Q slots and N outputs.

The cell and channel reads run ahead of the priors. Each carrier is read once
from each store in a pass, and the canceller computes everything that does
not depend on the newest prior (the leakage weights, the tap weights seen
through the centre's conjugate gain, the variance weights, conj(H)y and
\|H\|\ :sup:`2` + N0) before the prior of the newest carrier arrives. At most
``READ_AHEAD`` slots are read and not yet issued.

A slot is issued when its data is ready, the output FIFO has a credit for the
carrier that the slot completes, and, in passes 2 to P, the slot's prior has
been written or is being written. The output FIFO returns a credit for each
beat that leaves, so the pipeline after the issue never stalls and
``eq_ready`` reaches no pipeline enable.

Priors of pass p arrive in carrier order, one beat a carrier, (P-1)N beats a
symbol. A beat is accepted when its prior store word is free: the symbol's
pass 1 has started, and for pass 3 and later both entries of the word for the
previous pass have been read. The missing half of an odd N counts as read.
``prior_ready`` comes straight from a flip-flop.

Pipeline and the loop
---------------------

For output carrier k only the prior of carrier k+Q is on the loop. Its weight
products are ready when that prior arrives, so the loop path is one small
product with the new mean and variance, one add into each sum, the reciprocal
of the denominator, one scale product and the output register.

.. list-table::
   :header-rows: 1

   * - loop step
     - cycles
   * - prior capture flip-flop at the east edge
     - 1
   * - soft mapper: soft bits, nested products, mean squared, variance, pack
     - 6
   * - prior store write and the bypass of the newest entry
     - 1
   * - newest tap products and the adds into both sums
     - 2
   * - denominator, normalization, reciprocal table
     - 4
   * - scale, round, saturate
     - 3
   * - output FIFO flow-through to ``eq_valid``
     - 1
   * - total, against the limit of 20
     - 18

Each stage is timed at ss_100C_1v60 with scan flip-flops, clock gates, 5% OCV
and 0.4 ns of setup uncertainty. That leaves about 10.5 ns of logic, which is
one multiplier of up to about 10 by 14 bits or one wide add a stage.

Throughput. A pass takes N + Q slots, so four passes at N = 1,705 and Q = 2
take 6,828 slots. With about 20 cycles of pipeline after the last slot, the
symbol's last beat leaves about 6,850 cycles after its last cell beat,
against the limit of 6,999. The priors of pass p+1 are taken while pass p
runs, so with N + Q of 8 or more no pass waits when the decoder keeps up.

FIFO depth. The round trip from an issue to the credit that the leaving beat
returns is about 12 cycles (canceller 2, MMSE 7, FIFO write and read 2, credit
return 1). The FIFO holds that plus at least four, so 32 entries leave room
for output stalls without throttling the issue.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - wrapper
     - word
     - carrier k
   * - cell store
     - 4
     - ``gibli_sram_sp``
     - {n0, yQ, yI}
     - bank k[10:9], address k[8:0]
   * - channel store
     - 4
     - ``gibli_sram_sp``
     - {sQ, sI, hQ, hI}
     - bank k[10:9], address k[8:0]
   * - prior store
     - 2
     - ``gibli_sram_dp``
     - two entries {v, mQ, mI}
     - bank k[10], address k[9:1], half k[0]

On sky130 both wrappers use ``sky130_sram_2kbyte_1rw1r_32x512_8``. The
single-port wrapper uses port 0 and holds port 1 deselected with its clock
tied off. The dual-port wrapper writes on port 0 and reads on port 1. On IHP
the wrappers use ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (port A writes, port B reads, ``A_DLY``
and ``B_DLY`` tied to 1). A read takes one cycle in the macro, and the data
is registered at the next rising edge in flip-flops placed beside the
macro's pins, because sky130 delivers it after the falling edge. Both
wrappers therefore give read data in the second cycle after the request, on
both kits.

Prior writes are half-word writes under the byte mask. A word is never read
in the cycle in which it is written, because the two kits return different
data there. The prior store keeps the last three writes in a forward buffer,
and a read of one of those carriers is served from it without selecting the
macro. The dual-port wrapper asserts an error on a same-word read and write.

With block banking at most one cell bank, one channel bank and both prior
macros are active at a time. The clock tree reaches twelve macro clock pins:
``clk0`` of every macro and ``clk1`` of the two prior macros.

A macro is selected only for a request of the loader, the sequencer, the
mapper or the memory self-test, and once for each. Outside a self-test no
macro is therefore selected between symbols, from a symbol's last output
beat, or from the end of a core reset, until the next load takes its first
cell beat.

Memory self-test
----------------

From release 3.0 the block tests its ten macros itself. Software, or the
tester through the AXI4-Lite port, writes ``MBIST_CTRL.START`` while no
symbol is in flight. The test runs at speed on ``clk``, takes all ten
macros together for 53,248 cycles (0.71 ms at 75 MHz) and reports pass or
fail, a map of the failing macros and the first failure. The registers are
in Gibli-EQ interface, section Registers.

Macro numbers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - store and bank
     - ports tested
   * - 0 to 3
     - cell store, banks 0 to 3
     - port 0, read and write
   * - 4 to 7
     - channel store, banks 0 to 3
     - port 0, read and write
   * - 8, 9
     - prior store, banks 0 and 1
     - port 0 write with the byte mask, port 1 read

Port 1 of the store macros is not used by the function and is not tested.

Algorithm
~~~~~~~~~

The test is March C- on a zero background, a shorter march on five more
data backgrounds, and one element that tests the byte mask of the prior
macros. Background g sets bit j of the word D\ :sub:`g` to bit g-1 of j,
and D\ :sub:`0` is zero:

.. list-table::
   :header-rows: 1

   * - g
     - D\ :sub:`g`
   * - 0
     - 0x0000_0000
   * - 1
     - 0xAAAA_AAAA
   * - 2
     - 0xCCCC_CCCC
   * - 3
     - 0xF0F0_F0F0
   * - 4
     - 0xFF00_FF00
   * - 5
     - 0xFFFF_0000

For each g from 0 to 5 the elements run in this order, with ~D the inverted
word, over the 512 addresses upward (a = 0 to 511) or downward. Background 0
runs all six elements (March C-); backgrounds 1 to 5 leave out M3 and M4:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations on each address
     - backgrounds
   * - M0
     - up
     - write D
     - all
   * - M1
     - up
     - read D, write ~D
     - all
   * - M2
     - up
     - read ~D, write D
     - all
   * - M3
     - down
     - read D, write ~D
     - 0
   * - M4
     - down
     - read ~D, write D
     - 0
   * - M5
     - up
     - read D
     - all

The mask element M6 then runs upward on macros 8 and 9 only, starting from
D\ :sub:`5` in every word: write 0x0000_FFFF under byte mask 0011, read
0xFFFF_FFFF, write 0x0000_0000 under byte mask 1100, read 0x0000_FFFF. The
first write proves that the masked upper bytes keep their value and the
second that the masked lower bytes keep theirs. Macros 0 to 7 are not
selected during M6, because their wrappers write whole words.

The controller issues one step a cycle. A write is one step, and the cell
and channel stores take it in all four banks. A read is four steps, one for
each bank in turn, banks 0 to 3, because the read words of a store leave on
its one read bus (section Compare and result); the prior macros read in
the first of the four. In M6 only the prior macros run, and each of its
operations is one step. An address therefore takes 1 step in M0, 5 in M1 to
M4 and 4 in M5, and 4 in M6, and the test has

  512 x (1 + 4 x 5 + 4) + 5 x 512 x (1 + 2 x 5 + 4) + 4 x 512
  = 12,800 + 38,400 + 2,048 = 53,248

steps and as many cycles, 0.71 ms at 75 MHz. A word of macros 0 to 7
takes 40 operations (10 on background 0 and 6 on each other), and a word
of macros 8 and 9 takes 44. The step issued in cycle t reaches bank b of
the cell and channel stores at the end of cycle t + 1 + b, so each bank
takes its writes and its own reads in the order of the steps, one at a
time, and it reaches the prior macros at the end of cycle t + 5 (section
Wiring and timing). A read and a write of one word therefore never meet on
the two ports of a prior macro in one cycle, and an M6 read reaches the
macro one cycle after the write before it, when port 1 returns the new
word on both kits.

March C- on background 0 detects stuck-at, transition and address decoder
faults and the inversion, idempotent and state coupling faults between two
words. The other backgrounds add the faults between two bits of one word,
under the usual model for word-oriented memories: a coupling fault inside a
word acts after the write that triggers it, and so overrides the victim's
own write in that cycle. For bits i and j, background 0 holds them equal,
and the background of the lowest address bit in which i and j differ holds
them opposite. In each, M1 makes every bit rise and M2 makes it fall while
the other bit is written, and the next element reads the word before it
is written again, so every transition of either bit is met with the other
written to 0 and to 1, and the reads see all four pairs of values. Every
write of M1 to M4 inverts all 32 bits at once, so under the other model,
in which the victim's own write in the same cycle wins, these faults
between two bits of one word are not covered.
The unit bench of the self-test injects one fault of each class below
(runs/mbist.rst).

.. list-table::
   :header-rows: 1

   * - fault class
     - injected as
   * - stuck-at 0 and 1
     - the bit always reads 0 or 1
   * - transition up and down
     - the bit cannot rise, or cannot fall
   * - address decoder
     - an access to address a also reaches address b, or reaches b instead
   * - coupling between words
     - a transition of a bit in one word inverts or forces a bit of another
       word (inversion, idempotent), or a bit's value forces another
       (state)
   * - coupling within a word
     - the same between two bits of one word
   * - byte mask
     - a masked byte lane is written anyway, or an enabled one is not

Compare and result
~~~~~~~~~~~~~~~~~~

Each read is compared with the word that it must return, from flip-flops
that the function already has, so that no new path starts at a macro
output. A read of the cell or channel store returns on the store's read
bus, like a read of the sequencer, and the controller compares the word as
it leaves the bus at the east end of the store, in cycle t + 7 for the step
issued in cycle t. The prior store compares each macro's word beside the
macro, from the wrapper's read flip-flops, and its result also reaches the
controller in cycle t + 7. The controller registers the results, and the
first failure is taken from that register in cycle t + 8. A macro fails
when any of its reads differs in any bit. ``MBIST_STATUS.FAIL_MAP`` keeps a
bit for each macro that failed.

The first failure is the failing read that comes first in the order of the
steps, and among macros that fail in the same step the one with the lowest
number. In one step the cell and channel stores read the same bank, and in
the first step of a read the prior macros read as well. ``MBIST_FAIL``
holds its macro, its address and the lowest bit that differs, and
``MBIST_EXPECTED`` and ``MBIST_READ`` hold the two words. Later failures
change only the map.

The diagnostic setting ``MBIST_CTRL.FORCE`` inverts bit ``MBIST_FORCE.BIT`` of
the expected word at every read of address ``MBIST_FORCE.ADDRESS`` on macro
``MBIST_FORCE.MACRO``. The compare of the chosen macro (the store's
compare at its east end in the step that reads the chosen bank, or the
prior macro's compare) reports a mismatch at each read of that address, and
the controller inverts the bit in the expected word that it reports, so the
lowest differing bit is BIT. A fault-free macro then fails at its first
read of that address, in M1 of background 0, with ``MBIST_EXPECTED`` = 1 <<
BIT and ``MBIST_READ`` = 0. FORCE proves, in the field, the path from each
compare's output through the result register, the priority, the map and
the report, and it is how the testbench sees a failure, since it may not
reach inside the design. It does not exercise the 32-bit compare itself,
which the unit bench's injected faults cover. A macro number above 9 forces
nothing. For macros 8 and 9 the prior store passes the controller the word
of macro 8 when macro 8 fails and that of macro 9 otherwise, so
``MBIST_READ`` and the lowest differing bit are those of the lower failing
macro, as for the stores.

Control and crossing
~~~~~~~~~~~~~~~~~~~~

The self-test controller (``gibli_mbist``) runs on ``clk`` and is reset by
the core reset. ``MBIST_CTRL.START`` is a one-cycle ``axi_clk`` pulse, so
the core sees it high for two cycles and takes its rising edge once. In the
core cycle that sees the rising edge, the start is taken if the sequencer is
idle (``STATUS.BUSY`` would read 0), the core's copy of ``CTRL.ENABLE`` is 0,
no test is running and ``test_mode`` is 0. In test mode the read flip-flops
hold the folded inputs of section SRAM shadow, so a test there would fail
every macro. The controller then copies the ``MBIST_FORCE``
setting, clears the result and the map, and owns the macros from the next
cycle. Otherwise the start is refused: ``MBIST_STATUS.REFUSED`` is set and
nothing else changes. A start that is taken clears REFUSED.

While the test runs, the sequencer sees ``CTRL.ENABLE`` as 0. No load
starts, so ``cell_ready`` and ``prior_ready`` stay low and ``eq_valid``
has nothing to send. ENABLE written during the test takes effect when the
test ends. The status words cross to ``axi_clk`` as levels, as the other
status fields do, and lag the core by up to three ``axi_clk`` cycles. So
that a poll never reads the previous test's result, ``MBIST_STATUS`` reads
BUSY alone in the two ``axi_clk`` cycles after the START write, until the
core's answer can be seen. Since ``axi_clk`` is ``clk`` divided by two, the
answer's lag is fixed: the core takes or refuses the START at the second
``clk`` edge after the write's ``axi_clk`` edge, and the register block
samples BUSY, DONE and REFUSED at the second ``axi_clk`` edge after it,
where the window ends. The first step is issued in the cycle after the core
takes START, the last one 53,247 cycles later, and BUSY falls and DONE
rises at the end of the ninth cycle after the last step, when its result
is in. The core also toggles a flag at the end of each
test, which crosses as the symbol's done toggle does (section Clocks, resets
and modes), and ``IRQ_STATUS.TESTED`` is set from it. A test that ends just
before a core reset may therefore set TESTED although the reset clears its
result, and a START that the core takes right after a test ends clears the
result of that test, which still sets TESTED.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - START while a symbol is loaded, equalized or drained, or with
       ``CTRL.ENABLE`` at 1
     - refused; REFUSED is set
   * - START while a test runs
     - refused; REFUSED is set and the running test goes on
   * - core reset during a test
     - the test ends; BUSY, DONE, PASS, REFUSED, the map and the first
       failure read 0 after the reset
   * - register reset during a test
     - the test runs on with the setting that it copied; its result stays
       readable, and a test that ends before the edge at which the reset
       ends does not set TESTED
   * - START at the ``axi_clk`` edge where a register reset takes effect
     - the write still counts and the core takes or refuses the START
   * - START with ``test_mode`` = 1
     - refused; REFUSED is set
   * - ENABLE set during a test
     - the next load starts in the cycle after the test ends

After a whole test the store macros hold D\ :sub:`5` and the prior macros
0x0000_FFFF in every word, and after an aborted test they hold what the
test had written. Neither matters to the function: a load writes every cell
and channel word that its passes read, pass 1 takes zero priors, and every
later pass reads only priors written during the same symbol. The next
symbol's output is therefore the same as after any other symbol.

Wiring and timing
~~~~~~~~~~~~~~~~~

The controller is placed freely. It drives each store at the same place as
the function does, and the placer puts it in the channel between the prior
macros, next to the prior store and the east end of the read buses, with
about 100 nets to the register block (section Floorplan). The stores and the controller run on the ungated ``clk``, so no
clock gate has to open for a test.

* Cell and channel store. A test step is sent as a read request of the
  sequencer, on the same nets, with its write flag and the 4-bit code of
  its word (background and inversion) beside them. It enters the request
  bus at the west entry, where a write takes the pattern of its code as
  data, and travels east through the register stage of each column as a
  functional request does. A write carries a broadcast flag, so it selects
  the bank of every column that it passes instead of stopping at one, and
  bank b takes it b cycles after bank 0. A read names its bank like a read
  of the sequencer and stops there. The macro pins are driven by the same
  request flip-flops as before, so no multiplexer stands between them, and
  nothing of the test stands beside the banks except the broadcast flag of
  each column's request stage. The read word returns on the read bus as a
  functional read does: the step issued in cycle t reaches column 0's
  request flip-flops at the end of cycle t, bank b's macro takes it at the
  end of t + 1 + b, and the word leaves column 3 at the end of t + 6 for
  any b, where the canceller takes it too. The controller compares the two
  stores' words in cycle t + 7.
* Prior store. A write, delayed four cycles, enters the prior store's
  write register (slot 0 of its forward buffer, with the upper half and the
  byte mask of the macro write beside it) at the end of cycle t + 4, as a
  write of the mapper does, and selects both macros. A read, delayed five
  cycles, is put on the prior store's read request nets by the top level's
  multiplexer below, in place of the sequencer's request, and selects both
  macros in cycle t + 5. The macros take either at the end of t + 5, the
  read flip-flops at the end of t + 6, and the compare result reaches the
  controller in cycle t + 7. The forward buffer stays empty for the whole
  test, because the test clears its valid flags in every cycle and a test
  write passes slot 0 without setting one, so a test read never hits the
  buffer and always reads both macros, and no test word is served as a
  prior afterwards. The compare reads the wrappers' read flip-flops.

The only test multiplexer on a path into a macro pin is therefore the one
that chooses the prior macros' read address between the sequencer's request
and the test's, with an OR term in the select of each prior macro's ports.
A two-input multiplexer takes about 0.3 to 0.4 ns at the slow corner, and
the layout of release 3.0 measures the path (runs/layout-24.rst). The other test multiplexers stand in front of
flip-flops (the stores' west entries, the prior store's write register),
and every other test net ends on a flip-flop. The stores' compares load the
read buses at their east ends, where the canceller's registers already
load them, and the path from the read bus's last stage through a 32-bit
compare to the result register has a whole cycle; the prior macros'
compares stand on the path from their read flip-flops to the prior store's
result stage. The status and the first failure reach the register block as
levels, the expected word as its 4-bit code and forced bit, and the
register block forms the 32-bit word for ``MBIST_EXPECTED``.

Size
~~~~

At the synthesis of commit c2f5977 the design has 38,710 cells, against
release 2.1's 34,069. The self-test and the shadow take about 3,510 of the
4,641 new cells: the controller with its two compares and result register
1,461, the stores' broadcast flags and west-entry multiplexers 113, the
prior store's test registers and compares 236, the registers 523, the top
level's test multiplexers 223, and the shadow's folds in the ten wrappers
956 (runs/mbist.rst). The other 1,130 come from synthesis choosing other
structures in units that did not change, 995 of them in the canceller.

SRAM shadow
~~~~~~~~~~~

With ``test_mode`` = 1 each wrapper folds the macro's port-0 inputs (the
write data, with the address, select, write enable and mask added bitwise)
into one byte, in eight flip-flops beside the input pins that load only in
test mode. In every cycle in which the read flip-flops do not take a read,
they take that byte, and on a prior macro also the port-1 address and
select. The fold enters through the read flip-flops' hold path, so the path
from the macro output is the same multiplexer as before, and their enable
stays under scan control. A single stuck fault on any macro input changes
the byte, which the chains observe. Only the byte crosses from the input
pins to the read flip-flops, which matters on a prior macro, whose port-0
pins face east and whose read flip-flops stand at ``dout1`` on the west
face. The taps add one load to each macro input net and no cell in series,
and with ``test_mode`` = 0 by case analysis in the ``func`` mode the
function is unchanged.

Clocks, resets and modes
------------------------

``clk`` is the core clock (13.333 ns). ``axi_clk`` is divided by two from the
core clock outside the block, and every rising edge of ``axi_clk`` coincides
with a rising edge of ``clk``. The two clocks are timed against each other
with propagated clocks, without synchronizers, and the clock trees are
balanced against each other at the crossing registers. The constraints
model a skew of up to 0.3 ns either way between the two clock pins and a
``clk`` duty cycle of 45% to 55%.

A one-cycle ``axi_clk`` pulse spans two core cycles, so every event that
crosses is a level or a toggle. The core sends a toggle when a symbol's last
beat leaves, and clears it only eight cycles into a core reset. The register
side delays the toggle by three flip-flops and holds events off while the
core's reset flag, taken through its synchronizer and two more flip-flops,
is set. A symbol that ends at the edge where the core reset takes effect is
therefore still reported, and the clearing of the toggle never is. During
its own reset the register side loads the delay and its copy with the
toggle, so a symbol that ends before the edge at which that reset ends is
not reported.

The applied set crosses as levels, which the core copies at a load start.
With it goes a fresh flag, which an APPLY or a register reset sets. The core moves ``APPLIED_FROM`` only at a load start
that sees the flag, and flips a second toggle at every load start, with the
4-bit generation of the set that it took beside it. The register side takes
that toggle in one flip-flop and clears ``APPLY_PENDING`` and the flag when
the generation is still the newest, so a load start that took the set from
before an APPLY in flight leaves the newer set pending. The flag is cleared
within four ``clk`` cycles of the load start, and a symbol lasts longer than
its pipeline of about 20 cycles, so the next load start never sees it stale.

Each reset port is synchronized on both edges by two flip-flops of its own
clock (``gibli_reset_sync``), and every flip-flop of the domain is reset
synchronously from it, with the clock gates open during reset. No flip-flop
that is cleared asynchronously feeds a crossing or a port. With
``test_mode`` = 1 the synchronizer output is replaced by the reset port, so
that scan controls every reset.

In ``shift`` mode the tester drives both clock ports with the 20 MHz scan
clock, with ``scan_en`` = 1 and ``test_mode`` = 1. In ``func`` mode both are 0
by case analysis.

Clock gating and scan
---------------------

The clock gates are ``gibli_clock_gate`` instances (sky130
``sdlclkp``, IHP ``sg13g2_slgcp_1``) with their test enable on ``scan_en``:
one for the canceller and MMSE, open while a pass runs and until the last
flushed carrier has left, one for the mapper, open while a prior is in
flight, and one for the loader, open during a load. Synthesis adds gates on
inferred register enables.

There are eight scan chains, seven on ``clk`` balanced within 5% and one on
``axi_clk``, so no chain crosses a domain. The scan ports stand in the RTL,
the flip-flops are swapped for scan flip-flops after the floorplan, and the
chains are stitched by location after global placement. No chain ends on a
synchronizer's first stage.

Test
----

The block has full scan (section Clock gating and scan) and is tested for
stuck-at faults with patterns that the project generates itself from the
routed netlist after the ECO. This section is the plan of that test: the
protocol at the ports, the fault model, the classes that every fault ends
in, and the coverage target.

Protocol
~~~~~~~~

``test_mode`` is 1 for the whole test. The tester runs cycles of 50 ns
(20 MHz). In each cycle it applies the inputs at 0 ns, strobes the outputs at
20 ns and gives each pulsed clock port one pulse, high from 25 ns to 50 ns.
A clock port that is not pulsed stays low. A pattern has three phases.

#. **Load.** ``scan_en`` = 1. Both ``clk`` and ``axi_clk`` are pulsed in
   every cycle, for as many cycles as the longest chain has flip-flops. A
   shorter chain takes its bits in the last cycles of the load, and its
   ``scan_in`` is driven to 0 before them. During load and unload
   ``rst_n`` and ``axi_rst_n`` are held at 1 and every other input at 0, so
   the tester drives a known value in every cycle.
#. **Capture,** two cycles. In the first, ``scan_en`` falls to 0 and the
   pattern's primary inputs are applied; no clock is pulsed, so every clock
   gate's latch settles on its functional enable during the low phase. In
   the second, the inputs are held, the primary outputs are strobed at
   20 ns, and one capture pulse is given on the pattern's capture clock:
   ``clk`` or ``axi_clk``, never both. No pattern pulses both ports, so the
   order and distance of two capture pulses never arise, and the paths that
   cross from one domain to the other are tested by the patterns that pulse
   the receiving domain while the sending flip-flops hold their loaded
   values.
#. **Unload.** ``scan_en`` returns to 1 and the chains are shifted out as
   in the load; the next pattern's load is shifted in at the same time. The
   bit at ``scan_out`` is strobed before each shift pulse.

The first pattern is the chain test: ``scan_en`` stays 1 in its capture
cycle and both ports are pulsed, so that it is one long shift of the
sequence 0, 0, 1, 1 through every chain. A pattern of this kind is marked
``shift`` in the pattern file. Every other pattern holds ``scan_en`` at 0 in
its capture cycles. The chip must give the tester direct access to every
clock, reset, test and scan port of the block in test mode: the patterns pulse
``axi_clk`` on its own, which the functional divider outside the block
cannot do.

**Resets.** Both domains reset synchronously, and with ``test_mode`` = 1 the
bypass mux of each reset synchronizer passes the reset port straight to the
domain's reset tree. ``rst_n`` and ``axi_rst_n`` are therefore ordinary
primary inputs of the capture cycle: a pattern that sets one to 0 captures
the domain's reset values. The synchronizer flip-flops are in the chains and
are captured like the others, but their output reaches only the functional
side of the bypass mux, which ``test_mode`` holds off.

**Clock gates.** Every clock gate (sky130 ``sdlclkp``) has its test enable on
``scan_en``, so it is open during load and unload. In the capture cycle
``scan_en`` is 0 and the gate passes the capture pulse only when its
functional enable, computed from the loaded state and the inputs, is 1. A
flip-flop behind a closed gate keeps its loaded value.

**SRAMs.** The ten macros are black boxes. Their clocks run during the whole
test, and the values they drive at the capture edge depend on their
contents, which no pattern sets. Their outputs are therefore unknown (X)
sources: any expected output or captured bit that depends on them is masked.
Their inputs are not observed. The macros are not modelled; the faults that
only their contents could reach or observe stay in the denominator.

The tester time is the pattern count times (longest chain + 2) cycles, plus
one unload, at 50 ns a cycle.

Fault model
~~~~~~~~~~~

A fault is a single stuck-at 0 or stuck-at 1 on one signal pin, input or
output, of one standard cell instance of the routed netlist after the ECO.
A fault on an input pin acts on that pin alone; a fault on an output pin acts
on the whole net. Supply pins carry no faults. These cells are left out of
the fault list, with the counts of the release layout's netlist:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - reason
   * - fill (``fill_1`` to ``fill_8``)
     - 63,698
     - no signal pin
   * - tap (``tapvpwrvgnd_1``)
     - 11,676
     - no signal pin
   * - decap
     - 0
     - none in the layout; they have no signal pin
   * - antenna diode (``diode_2``)
     - 100
     - an input pin with no logic function; it cannot change a value
   * - tie (``conb_1``)
     - 133
     - its outputs are constants by design; the pins it drives stay in the
       list
   * - inside the SRAM macros
     - 10 macros
     - not standard cells; the cells that drive and read the macros' pins
       stay in the list

Faults are collapsed by equivalence only, and dominance is not used:

* on a net with one load, the driver's output stuck-at *v* is one fault with
  the load's input stuck-at *v*;
* an input stuck-at *v* that makes the cell's output the constant *c*, from
  the cell's Liberty function, is one fault with the output stuck-at *c*
  (for a single-output cell);
* on the clock network (from a clock port through buffers, inverters and
  clock gates to the clock pins), stuck-at 0 and stuck-at 1 on one pin both
  stop the pulses behind it, and are one fault.

Every figure is given on the full list, where each fault takes the class of
the collapsed fault that it belongs to, and on the collapsed list.

Each cell is counted in one group. A cell whose name the flow gave it as a
buffer is counted by that name: clock tree (``clkbuf``, ``clkload``,
``clkinv``, ``cts``), hold buffers (``hold``, ``crossing_hold``) and repair
buffers (``rebuffer``, ``load_slew``, ``remap``, ``split``, ``wire``,
``max_length``, ``max_cap``, ``antbuf``, ``antload``, ``input``,
``output``), wherever it stands in the hierarchy. Every other cell is counted
in the unit of its hierarchical prefix (``u_load``, ``u_cell_store``,
``u_chan_store``, ``u_seq``, ``u_prior_store``, ``u_mapper``,
``u_canceller``, ``u_mmse`` with its reciprocal, ``u_out``, ``u_regs``, and
``u_core_rst`` and ``u_axi_rst`` as the reset synchronizers), and a cell with
no prefix or in one of the top level's clock gates (``u_gate_``) in the top
level. The generator stops if a fault has no group or
the groups do not add up to the totals.

Model of the capture cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator sees the capture cycle as combinational logic, taking each
cell's function from the kit's Liberty (tt_025C_1v80). Its inputs are the
loaded flip-flop values, the primary inputs, ``scan_en`` and the capture
clock of the pattern; ``test_mode`` is the constant 1; the SRAM outputs and
the tie cells' outputs are X and constants. Its observed points are the
primary outputs at the strobe and the value that each flip-flop holds after
the capture pulse. Clock nets carry a pulse or none: a buffer or inverter
passes it, a clock gate passes it when its enable (``GATE`` or ``SCE``) is 1,
and a flip-flop without a pulse keeps its loaded value. Values have three
states, 0, 1 and X, and every gate is evaluated from its Liberty function
with X as unknown, which is never less pessimistic than the kit's simulation
models. The model assumes that the load and the unload shift correctly.

The faults that disturb the shift are therefore graded by the chain test
first, and are never taken to this model:

* a fault on the clock network that stops the pulses of at least one
  flip-flop: that flip-flop never shifts, and the chain test's sequence,
  which carries both values through it, comes out wrong;
* a fault on the shift path of a chain (from ``scan_in`` through buffers
  and each scan data pin and ``Q`` to the ``scan_out`` gate, and the
  ``test_mode`` input of that gate stuck at 0): every bit of the chain test
  passes the faulty pin, and half of them carry the other value;
* a stuck-at 0 on a ``scan_en`` net or on a scan enable pin (flip-flops and
  clock gates), which replaces a shift with a functional capture: these are
  graded by a three-valued simulation of the whole chain test, cycle by
  cycle from an unknown start, with the faulty machines in parallel, and
  count as detected only where an output bit is known in both machines and
  differs. A fault that this leaves unknown, usually because the flip-flop
  feeds its own functional input, is simulated again in the same way
  through the first 24 patterns run back to back (16 before release 2.0),
  whose captures bring the
  state to known values; it is then named by the pattern whose unload shows
  it with the scan inputs unknown through that unload, since the check runs
  the named pattern without the next one's load, and the proof runs the
  patterns before it too. The chain test's unloads count the same way.

Classes
~~~~~~~

Every fault ends in exactly one class:

.. list-table::
   :header-rows: 1

   * - class
     - meaning
     - proof
   * - DT detected
     - a pattern makes a strobed output or a captured bit known and
       different in the good and the faulty machine; the first such pattern
       is named
     - fault simulation; for the chain test, the rules above
   * - UT tied
     - the stuck value is the constant that a tie cell puts on the net
     - constant propagation through the netlist
   * - UT blocked
     - no path from the fault to an observed point or an SRAM pin is left
       once the tie cells' constants are applied
     - a structural search of the fault's fanout after constant propagation
   * - UT redundant
     - a path exists, but no input values make the fault visible, whatever
       the SRAMs return
     - the SAT solver returns unsatisfiable for the fault with the inputs,
       the SRAM outputs and the test controls free, as set out below
   * - ND SRAM shadow
     - the fault can be made visible only through values that the SRAMs
       return, or observed only at their inputs
     - the SAT solver returns unsatisfiable with the SRAM outputs X, and
       satisfiable with them free
   * - ND shift
     - a shift fault that neither the chain test nor the first 24 patterns
       show as known and wrong
     - the simulation of those patterns
   * - ND aborted
     - the solver ran out of its time limit, or gave no answer
     - none; counted as not detected

A fault is put in class UT only where no test of any protocol could detect
it: the tie cells are the only constants, and ``test_mode``, ``scan_en`` and
both capture clocks are free in the solver's proof. Each SRAM's outputs are
free, and the faulty machine has its own copy of one macro's outputs only
where the fault reaches that macro's inputs or clock. A fault that is
untestable only because the protocol holds ``test_mode`` at 1 and
``scan_en`` at 0 is in class ND, with its cause:

.. list-table::
   :header-rows: 1

   * - class
     - meaning
     - proof
   * - ND test mode
     - the fault is untestable with ``test_mode`` = 1 and ``scan_en`` = 0 in
       capture, and testable with them free (the functional side of the
       reset bypass, for example)
     - the two solver results

The fault's fanout is searched through the SRAMs: a fault that reaches a
macro's inputs or clock is never blocked, and a fault on a clock branch that
reaches only macros is in class ND SRAM shadow. The shift faults and the
faults on the shift path are graded before the tied and blocked faults are
marked, and the generator stops if any fault on a scan data pin, scan enable
pin or flip-flop output ends in class UT.

Test coverage is DT / (all - UT). Fault coverage is DT / all.

Target
~~~~~~

Stuck-at test coverage of at least 98%, on both the full and the collapsed
list, with fault coverage reported beside it. Coverage is also given for each
unit (loader, cell and channel stores, sequencer, prior store, soft mapper,
canceller, MMSE, output FIFO, registers), sorted by instance name, and for the
clock tree, hold buffers and repair buffers, sorted by the names that the
flow gives them.

Generator
~~~~~~~~~

#. Read the routed netlist and the kit's Liberty; build the capture model and
   the fault list; collapse it; mark the tied and blocked faults.
#. Grade the shift faults with the chain test.
#. Fault-simulate random patterns, 64 at a time in each machine word, in a
   three-valued, bit-parallel simulator written in C (compiled with -O2 and
   no -march=native) with a fixed thread count and a fixed seed, one fault at
   a time through its fanout cone, and drop each fault at its first
   detection. Stop when a block of patterns detects fewer than a set number
   of new faults.
#. Take each remaining fault to a SAT solver (python-sat, pinned to one
   release, with the CaDiCaL solver) in a dual-rail encoding, so that the X
   of the SRAM outputs is kept. Each call has a conflict budget, not a time
   limit, so that a loaded machine gives the same answers. Fill the bits that
   the test leaves free at random, pack tests whose set bits agree into one
   pattern, and fault-simulate each new block of patterns against all
   remaining faults.
#. Give every fault its class and write the pattern file, the fault list with
   classes and named patterns, and the coverage report.

Every random choice comes from the fixed seed, and the work is split over a
fixed number of threads with results merged in fault order, and the pattern
blocks are formed in fault order, so a rerun writes the same files at any
thread count.

Proof that the patterns work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The gate simulator of the scan shift check runs every pattern on the
  routed netlist with the kit's cell models and the SRAM's simulation
  model, under the protocol above, and compares every strobed bit that the
  file does not mask. Every pattern must match.
* A sample of at least 100 faults in class DT, drawn with a fixed seed from
  every unit and from the clock tree, hold and repair buffers, is forced one
  at a time in a copy of the netlist (an input pin disconnected and tied to
  the stuck value, or an output pin's net driven by it), and each must make
  its named pattern mismatch when that pattern is run alone (a shift fault
  from pattern 0 on, as it was graded). The sample
  also covers every mechanism: the chain test, the shift faults, clock gate
  enables, resets, ``axi_clk`` captures and flip-flop outputs. A mismatch
  must show a known wrong value. An unknown value where a known one is
  expected is accepted only for a fault that stops a clock, since the
  stopped flip-flop holds a constant that the chain test's sequence cannot
  match.
* A smaller sample of faults in class UT runs over the whole pattern set,
  and none may cause a mismatch. Because no pattern targets these faults,
  the same sample is also proven untestable by the equivalence checker,
  which compares the netlist with the faulty copy with the flip-flops
  matched, the macro pins cut and every input free. A testable fault
  planted in the sample must make that proof fail.
* ``make check-patterns`` also runs a copy of the pattern file with one
  expected bit flipped, and must see it fail.

Pattern file
~~~~~~~~~~~~

A text file with a header and one block for each pattern. Lines starting
with ``#`` are comments. The header gives the format version, the protocol
(cycle, strobe and pulse times, the settings held constant), the chains (name,
``scan_in`` and ``scan_out`` bits, length, clock), and the order of the primary
inputs and outputs. Each pattern block gives its number, its kind
(``capture`` or ``shift``), its capture clock, the load string of each chain,
the primary inputs, the expected primary outputs, and the expected unload
string of each chain. Strings use 0, 1 and X (masked). A chain string lists
the flip-flops in shift order, the one next to ``scan_out`` first: the load
string's first bit is the one shifted in first, and the unload string's first
bit is the one strobed first. Strings hold port values, so an inversion on
the shift path is already applied. The file gives a value for every bit that
the tester drives. The chain description lists, for each chain, its ports,
length and clock, and its flip-flops by routed instance name in the same
order, each with the inversion between it and ``scan_out``. ``make
check-views`` traces the chains in the routed netlist through buffers and
inverters and compares them with the description.

Floorplan
---------

The outline is set from the synthesis: the core area is the macros and
their keep-outs plus the scan-ready cell area divided by 0.45. The floorplan
script prints the derivation, which at Q = 3 gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (34,898)
     - 365,289 um\ :sup:`2`
   * - scan flop growth (6,751 flip-flops)
     - 42,234 um\ :sup:`2`
   * - free core at 45%
     - 905,607 um\ :sup:`2`
   * - macros and their keep-outs inside the core
     - 2,953,683 um\ :sup:`2`
   * - core
     - 3,859,291 um\ :sup:`2`, 2,463.3 x 1,566.7 um
   * - die, with 10 um margins east and west and 16 um north and south
     - 2,483.5 x 1,599.4 um, 1.553:1
   * - channel between the rows
     - 200.5 um, and 188.5 um between the prior macros
   * - column gaps
     - 60 um, 40 um, 40 um, and 120 um before the prior column
   * - east strip
     - 120 um

Release 3.0 derives its outline again by the same rule, from the
synthesis of its own RTL freeze, since the self-test and the SRAM shadow
bring the starting utilization in release 2.1's core to 49.6%. The
floorplan script gives:

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
   * - synthesized cells (38,700)
     - 401,600 um\ :sup:`2`
   * - scan flop growth (7,300 flip-flops)
     - 45,669 um\ :sup:`2`
   * - free core at 45%
     - 993,931 um\ :sup:`2`
   * - core
     - 3,947,614 um\ :sup:`2`, 2,489.5 x 1,585.8 um
   * - die
     - 2,509.8 x 1,618.4 um (4.06 mm\ :sup:`2`, within the limit of 4.10
       mm\ :sup:`2`), 1.551:1
   * - channel between the rows
     - 219.6 um, and 207.6 um between the prior macros
   * - column gaps
     - 60.0 um, 40.2 um, 40.2 um, and 120.3 um before the prior column
   * - east strip
     - 146.0 um

The 26 um of extra width goes to the east strip, and the 19 um of extra
height to the channel. The macros, their arrangement and orientations, the
margins, pin order and sides, the grid's rules and the spare cells stay
as in release 2.1, and every pin, macro and strap moves with the outline
(the met5 straps' regular pitch, chosen to clear the macros' rings, is now
54.0 um against 58.8 um). With
the flow's settings, the placement's global route of the 3.0 netlist
overflowed by 1,023 and 1,102 tracks in release 2.1's core (two placement
seeds), and by 8, 26 and 395 in the derived core (three seeds), where
release 2.1's netlist in its own core gave 0, 86 and 0 (runs/layout-24.rst).
The register block stays free in release 3.0, as in release 2.1, and the
placer puts it in the channel between the prior macros beside the self-test
controller, with which it shares about 100 nets (layout-24). A netlist with
a change to the wrappers (commit 4d98957, taken back) placed it at the
north end of the gap before the prior column instead, as in release 2.1,
where its nets to the AXI pins and to the controller overflowed the north
die margin by 481 tracks at placement. Held to the north half of the east
strip, beside its pins, it overflowed by only 2 tracks, but its long nets
to the core then broke the slew limit at 53 pins before the ECO, whose
150 buffers made a route that did not converge, so the region is not kept
(runs/layout-25.rst, design review rows R9-1 to R9-7).

Release 3.1 keeps release 3.0's core, so the outline and the macros stay
where the chip has them, and every pin keeps its edge and its place in the
order. The pins are placed after the cells, so they move along their
edges, by 10 um on average and at most 70 um (Gibli-EQ integration notes,
section Outline and pins). Its RTL synthesizes to 37,351 cells, from
which the rule above would derive a core of 2,483.1 x 1,583.0 um; the
floorplan script still prints that derivation and then takes the released
core, in which the netlist starts at 44.5%. The register block is held to
the north half of the east strip, beside its AXI pins. Left free, it went
to the north end of the gap before the prior column in both cores, and its
nets to the channel crowded the channel's west mouth at the north prior
macro's corner, where the detailed routes did not close
(runs/layout-27.rst). The rest of this section gives release 2.1's sizes,
which releases 3.0 and 3.1 keep except as above.

The aspect ratio of the die is 1.553:1, at the foot of the band of 1.55:1
to 1.65:1, rather than 1.6:1. The two macro rows are 1,366 um tall, so at
45% starting utilization the channel is 214 um at 1.53:1, 200.5 um at
1.553:1 and 173 to 184 um at 1.6:1, where three floorplans overflowed the
global route (``runs/layout-16.rst``). 1.6:1 routes only at about 40%
starting utilization. Release 1.0 had 1.53:1; release 1.1 has 1.553:1
(``runs/layout-18.rst``). The north and south die margins are 16 um,
without rows, and carry the request buses of the stores from gap to gap.
The macros (683.1 x 416.5 um, 2.85 mm\ :sup:`2`
together) stand in two rows of five, rotated so that they are 416.5 um wide.
The north row is R90 and the south row MYR90, so each macro's port-0 data
pins lie on its east face near the channel, its port-0 control pins face the
channel, and a prior macro's ``dout1`` faces west. The macros are flush with
the north and south core edges, except the north prior macro, which stands
12 um below the north edge, and a channel of 200.5 um runs west to east
between the rows. The register block sits west of the north prior macro
and the AXI pins east of it, so 107 nets cross above it; the 16 um die
margin carries about 70 tracks there, and the 12 um corridor without rows
adds about 50. Flush, 40 of those nets went round through the channel with
over 2 mm of wire. Between the prior macros the channel is 188.5 um.

.. list-table::
   :header-rows: 1

   * - column (west to east)
     - north row
     - south row
   * - 0 to 3
     - cell bank 0 to 3
     - channel bank 0 to 3
   * - 4
     - prior macro 0
     - prior macro 1

Cell beats enter on the west edge at channel height. The loader sits at the
channel's west end, and the write bus runs east with a register stage every
column. Each bank's read flip-flops sit beside its pins, and the read buses
join eastward with a register stage every column. The canceller and MMSE
(about 70% of the cells) were planned for the east part of the channel, the
wide gap between columns 3 and 4 and the east strip, at a local density of
at most 55%. As placed (layout-18), the canceller fills the whole channel
from the loader to the prior column, and that region reaches 56.6%. The MMSE
takes the south half of the gap before the prior column, and the register
block its north end. The narrow gaps are held to 15% to 25% of cells during
global placement, so that they keep their vertical tracks for the SRAM
port-0 wires, and each column's request and read-join stages are placed at
the ends of its gap. The other gaps hold only read flip-flops, bus stages
and buffers. The prior capture flip-flops, the mapper and the output FIFO sit
in the east strip beside the prior macros' write pins, and the ``eq_`` and
``prior_`` pins are on the east edge at channel height. ``clk`` and
``axi_clk`` enter above the gap between columns 2 and 3. The AXI, ``irq``,
scan and reset pins are on the north edge above the east strip.

Macros get a 5 um halo, and 10 um on their channel faces, where the port-0
control pins are, so that the wires that turn along a face find tracks. The
mouths of the gaps get soft blockages. The first gap is wider than the
others, because it also carries the request buses from the loader up to the
die margins.
Signals route on met1 to met4. Signal pins use met2 on the north edge and
met3 on the east and west edges.

Arrangements for 1.6:1
~~~~~~~~~~~~~~~~~~~~~~

Two macro arrangements are planned for an outline within 1.55:1 to 1.65:1.
Both keep the netlist, the 45% starting utilization and the pin edges. Both
are judged at placement and at the global route before detailed routing,
and the one that routes with no overflow is carried to sign-off.

The baseline is the arrangement above, two rows of five macros around one
channel, with the die at 1.56:1. It is the measured reference, and its
channel shrinks with the aspect.

The corner arrangement follows the loop instead. The soft feedback loop
runs from the ``prior_`` pins through the mapper into the prior store, out
of it into the canceller's prior side, and on through the MMSE and the
output FIFO to the ``eq_`` pins, all on the east edge. In the corner
arrangement the two prior macros keep their drawn orientation (683.1 x
416.5 um) and stand in the north-east and south-east corners, and the loop
logic fills the region between them, beside the pins. The eight store
macros stand west of them in two rows of four, turned as in the baseline,
around a channel that now holds only the store logic and the canceller's
cell side. Adjacent store columns are mirrored in pairs, so that columns 0
and 1 and columns 2 and 3 face their port-0 pins into one shared gap. The
backs of columns 1 and 2, which carry only the tied port-1 pins, stand 10 um
apart. A gap between column 3 and the prior macros carries the clock, AXI,
reset and scan wires from the north edge down to the register block at the
channel's east end.

Each prior macro turns its port 1 (read data, read clock, most read address
bits) towards the loop region and the gap, so that the read flip-flops stand
beside ``dout1``. Its port 0 (write data and address) then faces the die
edge and the east side. A 12 um corridor without cells between the prior
macros and the east core edge, and the 16 um die margin above and below
them, carry the 48 write wires from the loop region.

.. list-table:: Macros
   :header-rows: 1

   * - arrangement
     - macro
     - orientation
     - faces toward logic
   * - baseline
     - cell banks 0 to 3, north row; channel banks 0 to 3, south row
     - R90, MYR90
     - port-0 data east into the gap, port-0 control into the channel
   * - baseline
     - prior macros 0 and 1, column 4
     - R90, MYR90
     - port-0 data east into the strip, ``dout1`` west into the gap
   * - corner
     - cell bank 0 and 2, north; channel bank 0 and 2, south
     - R90, MYR90
     - port-0 data east into the shared gap, port-0 control into the
       channel
   * - corner
     - cell bank 1 and 3, north; channel bank 1 and 3, south
     - MXR90, R270
     - port-0 data west into the shared gap, port-0 control into the
       channel
   * - corner
     - prior macro 0, north-east corner
     - R180
     - ``dout1``, ``clk1`` and ``addr1[1:0]`` south into the loop region,
       ``addr1[6:2]`` and ``csb1`` west into the gap; port 0 north and east
   * - corner
     - prior macro 1, south-east corner
     - MY
     - the same, mirrored north to south

The outline is derived as above, with the corridor counted as keep-out.

.. list-table:: Outline and channels
   :header-rows: 1

   * - item
     - baseline
     - corner
   * - die
     - 2,490 x 1,597 um, 1.56:1
     - 2,546 x 1,561 um, 1.63:1
   * - channel between the store rows
     - 198 um
     - 162 um
   * - gaps between store columns
     - 60, 40, 40 um
     - 52 um shared, 10 um back to back, 52 um shared
   * - gap before the prior macros
     - 120 um
     - 50 um, with the clock and AXI wires
   * - east of the prior macros
     - strip of 128 um
     - corridor of 12 um, without cells
   * - loop region between the prior macros
     - none (channel)
     - 690 x 676 um

The cells are counted from the placement of the 1.0 layout: 498,600 um\
:sup:`2` with taps and buffers, which add 14% to the units. The canceller's
prior side (the terms, partial sums and output stage) is taken as a third of
the canceller, its share of the canceller's register area. Both groups then
come to about 249,000 um\ :sup:`2`. At 55% the cells would need 906,000 um\
:sup:`2`, nearly all of the free core, while the gaps must stay sparse for
their pin wires. The dense regions therefore come to about 60% in both
arrangements, as the baseline's 58% at 1.53:1 shows.

.. list-table:: Regions of the corner arrangement
   :header-rows: 1

   * - region
     - free area (um\ :sup:`2`)
     - cells planned (um\ :sup:`2`)
     - density
   * - loop region between the prior macros, with the mouth of the gap
       before them
     - 501,000
     - 309,000: mapper, prior store, MMSE, output FIFO, register block,
       the canceller's prior side and 60,000 of its cell side
     - 62%
   * - channel
     - 253,000
     - 150,000: the rest of the canceller's cell side, sequencer and loader
     - 59%
   * - shared gaps, and the gap before the prior macros beside them
     - 148,000
     - 40,000: read flip-flops, bus stages and the store logic
     - 27%

.. list-table:: Longest wires from store pins to their first register
   :header-rows: 1

   * - store pins
     - baseline
     - corner
   * - cell and channel bank read data
     - under 30 um, read flip-flops beside the pins
     - under 30 um
   * - cell and channel bank request, from the stage at the gap's far end
     - about 680 um
     - about 680 um
   * - prior read data
     - under 30 um, flip-flops in the gap
     - under 30 um, flip-flops in the loop region
   * - prior read address
     - about 200 um
     - about 550 um for ``addr1[8:7]``, which sit on the far face
   * - prior write data and address
     - about 150 um, from the strip
     - about 870 um, through the corridor and the die margin

Neither arrangement changes the RTL, so the loop latency stays at 18 cycles
against the limit of 20.

Both were measured (``runs/layout-17.rst``). The corner arrangement left
1,155 tracks over before detailed routing after three placements, because
its shared gaps carry two macros' port-0 wires and its 165 um channel still
holds the canceller's cell side. The baseline at 1.551:1, with flush prior
macros and the strip held to 40% beside the channel, reached detailed
routing and the ECO but began its detailed routes with 3 and 309 tracks
over, and sign-off failed its ECO on setup and slew at the coefficient
loads of the sequencer. Layout-18 (``runs/layout-18.rst``) mended those
causes in the flow (hold delay on the crossing paths placed where setup
allows, a full route after the routed hold repair, detours routed again
first, an ECO in rounds on its own extraction), moved the north prior macro
12 um below the core edge for the wires that cross above it, and signed off
at 1.553:1. That is the outline of release 1.1. Its global routes before
detailed routing still have 9 and 12 tracks over, so the aim of a route
with no overflow is not met (``signoff/pending``). The write and far read-address wires of the corner
arrangement are full-cycle paths. By estimate their unbuffered length adds
under 1 ns against the 5 ns of slack that the same paths have in the 1.0
layout, so it costs no pipeline stage.

Power grid
----------

The grid is met1 rails, met4 straps in the channel, strips and gaps, and met5
straps across the whole block, macros included. There are four met4 straps
to a column (114 um apart), a pair in each gap, because each strap's vias
down to the rails take horizontal tracks where it crosses the channel. Rotated, each macro's met4
ring sides run east to west, parallel to met5, so the grid puts a met5
pair over each macro's ring bands and joins them there. The pair belongs to
the core grid, because a separate macro grid cut the core's met5 straps
over the macros. The supply pins are
the met5 straps at the block edges. met5 is shared with the chip's routing,
so the straps take no more than about a third of its tracks. The static drop
must stay within 3% on each rail with every SRAM counted at 4 mW.

Clock distribution
------------------

Both clock pins stand on the north edge over the gap between the third and
fourth store columns (x 1,392 um and 1,400 um). Releases 2.0 and 2.1
build both trees with the layout tool's tree builder, as releases 1.0 to 1.4 did, with
a looser slew aim on the tree's inner nets. A network of the project's own,
designed below, was built and measured for release 2.0 and not released:
on the routed layout its mean arrival at ss was 4.47 ns, but its skew was
1.05 ns and 744 register clock pins missed sign-off's slew limit, where its
leaves had been made smaller to balance it (layout-21). It stays in the
flow (``CLOCK_TREE_METHOD=own``) for a later release.

Released trees
~~~~~~~~~~~~~~

The builder clusters the sinks of each clock net into leaves of at most
64 sinks, joins the leaves by binary levels, and balances the branches
behind the clock gates against the rest. It holds every net of the tree to
four fifths of the slew set on the clock paths. In release 1.4 that was
0.15 ns, which spaced its buffers about 300 um apart and, with the branch
of the canceller and MMSE gate at the west end of the die, gave 19 to 21
cells from the pin to a register. Release 2.0 sets 0.4 ns on the inner
nets and holds the register clock pins to 0.2 ns at ss with the builder's
sink limit, which is about 0.13 ns at tt against sign-off's 150 ps. Its
leaves span up to 300 um (250 in release 1.4), and it balances within
0.3 ns (0.2). The cells are ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``,
on met3 and met4 where the router can. The tree's nets take no wide rule:
the builder's default rule on half its levels took the global routes
before detailed routing to 441 tracks over once its nets grew long. The
SRAM clock pins are sinks of the register tree. The builder sizes no gate,
so from release 2.1 the three top gates (``u_gate_loader``,
``u_gate_mapper`` and ``u_gate_datapath``) are set to ``sdlclkp_4`` before
the tree is built. In release 2.0 the canceller and MMSE gate was an
``sdlclkp_1`` and started the launch clock of the worst setup path.

The gates are not copied. The builder's own copying of gates
(``-clone_clock_gates``) made 112 copies and raised the mean arrival by
1 ns at the same slew settings, and the own network's regional copies
came with the skew above.

From release 3.2 the ECO evens the routed ``clk`` tree on sign-off's
parasitics of the route, before it repairs anything. A clock gate whose
output net breaks the ECO's slew limit takes ``sdlclkp_4`` where its row
has room beside it, else a ``clkbuf_4`` behind it. Then, from the root
down, every branch whose earliest sink lies more than 0.38 ns (of late
arrival at ss) before the latest sink gets up to two ``clkbuf_2`` delay
cells in front of its input pin, about 0.17 ns each, as many as bring it
toward the latest sink without passing it; a branch below a delayed one
may get more. A delay cell takes the branch's input pin where it stands,
so the net above keeps its load and its wires. The delay cells move the
mean of the ``clk`` registers that exchange data with ``axi_clk``, so
``axi_clk`` gets ``clkbuf_2`` delay cells at its root for the difference.
Late branches are not moved up the tree: a branch's clock taken from the
net above its driver loaded that net with a new wire and slowed its
other branches by up to 0.29 ns.

``axi_clk`` is built the same way and brought to the mean of the ``clk``
registers at the crossing by delay cells at its root (``clkdlybuf4s25_1``
while it is more than 0.55 ns early, then ``clkbuf_2`` while more than
0.1 ns). The constraints add 0.35 ns of hold uncertainty between the clocks
to their real offset, so a direct crossing from one register to another,
with 0.1 to 0.15 ns of clock-to-output at ff, misses hold by about 0.25 ns
before repair. The crossing hold stage puts delay cells on those ends, and
the hold repair after it covers the rest.

``shift`` uses the same trees: ``scan_en`` holds every gate open, so the
arrivals are those of ``func`` and only the period differs.

Own network (tried)
~~~~~~~~~~~~~~~~~~~

The own network follows the floorplan's data flow: down the clock gap to
the channel, along the channel to both halves of the die, and out to the
gaps and strips from there. It was designed to take the die-wide gated
branch apart, with every gate copied near its registers.

Structure of the own ``clk`` network
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The trunk follows the floorplan's data flow: down the clock gap to the
channel, along the channel to both halves of the die, and out to the gaps
and strips from there.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed
   * - root
     - 1 ``clkbuf_16``
     - in the rows under the pin
   * - trunk
     - 1 ``clkbuf_16``
     - in the channel below the clock gap (1,380 um, 800 um), 700 um down
       the gap
   * - halves
     - 2 ``clkbuf_16``
     - between the trunk cell and the spine cells of the west and east half
   * - spines
     - 1 ``clkbuf_16`` to every three taps
     - at the centre of their taps, found by k-means over the taps of the
       half
   * - taps
     - 1 ``clkbuf_16`` to at most 6 first-level cells of a region
     - at the centre of the cells that it drives
   * - first level
     - a copy of a top gate driving 2 second-level cells, or a ``clkbuf_4``
       driving up to 8 for the sinks behind no top gate
     - at the centre of the cells that it drives
   * - second level
     - a copy of an inferred gate driving 1 leaf, or a ``clkbuf_4`` driving
       up to 3 leaves for the sinks behind no inferred gate
     - at the centre of the leaf cells that it drives
   * - leaves
     - 1 ``clkbuf_16`` to at most 24 sinks
     - at the centre of its sinks

The regions are found by k-means over the sinks from 20 seeds, with
regions of more than 420 sinks split again, which gives 27. A sink is a
register clock pin or an SRAM clock pin. Every sink reaches its tap through
exactly three cells (first level, second level and leaf), each a gate or a
buffer, so that the branches are balanced by their structure and not by
padding. The largest gate cell, ``sdlclkp_4``, drives about as well as a
``clkbuf_4``, so a gate copy drives few cells close by.

The remaining differences come from the trunk's unequal wires and from
the gates, which are slower than the buffers beside them. Two steps at ss,
on the placement's parasitics, size the buffers and add no cell. First the
buffers of each level move, one size a round for three rounds, toward the
median stage delay of the gates of their level (the leaves toward their
own median). Then, for two rounds and level by level from the leaves up to
the spines, a buffer whose registers arrive more than 0.05 ns before the
median register is made one size smaller, and one whose registers arrive
more than 0.05 ns after it one size larger. Delay cells in front of early
cells were tried and raised the mean by 0.45 ns, because each round padded
to a later latest arrival.

The nets from the root to the spines run on met3 and met4 with a
non-default rule of double width and double spacing, which halves their
resistance and their coupling. The nets below the spines use the default
rule on met1 to met4. The layout tool has no shielding, so none is used.
Once the network is built and legalized, its cells are placed FIRM, which
later legalizations keep, and its cells and nets are ``dont_touch``, which
the repairs keep. The enable and test enable nets of the gate copies and
the nets from the clock pins stay free for repair.

Gate copies of the own network
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The three gates of the RTL (canceller and MMSE, mapper, loader) are top
gates. Synthesis adds 289 gates on register enables, with 98 distinct
enables, because it splits an enable over gates of 4 to 16 registers.

* A top gate gets one copy for each pair of second-level cells in a
  region, placed at their centre. The canceller and MMSE gate, which
  drove 1,085 registers and 126 inferred gates over the whole die, becomes
  one copy near each group of its registers.
* The inferred gates are merged where both the top gate above them and the
  enable net are the same, and copied by region: each region gets one copy
  for each leaf of such a group. A gate left without registers is
  removed.

Every copy keeps the original's GATE and SCE nets, so its test enable stays
on ``scan_en``. The clock tree stage checks that every gate's SCE is reached
from ``scan_en`` after the build, as before. The copies have the original's
function on the same inputs, and the equivalence check proves them on the
netlist written after the clock stage (in CI) and on the routed one.

Macros and the AXI clock in the own network
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The twelve SRAM clock pins are sinks of their regions like register pins,
behind the same three levels, so they are balanced with the registers and
held in the same skew limit.

``axi_clk`` is built the same way from its own root at its pin: its 316
registers in the register block form two regions, and every sink reaches
its tap through three buffers. Its mean arrival is then brought to the
mean of the ``clk`` registers at the crossing by delay cells at its root
(``clkdlybuf4s25_1`` while it is more than 0.55 ns early, then
``clkbuf_2`` while more than 0.1 ns), as in release 1.4. The constraints
add 0.35 ns of hold uncertainty between the clocks to their real offset,
so a direct crossing from one register to another, with 0.1 to 0.15 ns
of clock-to-output at ff, misses hold by about 0.25 ns before repair. The
crossing hold stage puts delay cells on those ends, and the hold repair
after it covers the rest.

Budget
~~~~~~

The own network's budget counted from its levels: at ss a ``clkbuf_16``
on a trunk net about 0.45 ns, a tap or buffer below it 0.3 ns and a gate
copy 0.35 ns, about 3.2 ns from the pin to a register. Routed, the trunk
nets carried 0.7 pF each and took 1.2 ns, and the network came out at
4.47 ns with 1.05 ns of skew (layout-21). The released trees' figures are
sign-off's, on the routed layout; the table gives the aims beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - aim
     - own network (layout-21, before the ECO)
     - released trees (release 2.0)
     - released trees (release 2.1)
   * - ``clk`` mean arrival at ss / tt / ff
     - at most 4.0 ns at ss
     - 4.47 / 2.47 / 1.62 ns
     - 4.83 / 2.70 / 1.77 ns
     - 4.87 / 2.71 / 1.78 ns
   * - clock skew (sign-off)
     - at most 0.30 ns
     - 1.05 ns
     - 0.397 ns
     - 0.451 ns
   * - tree cells, both clocks
     - at most 900
     - 747, and 447 gates
     - 897 (871 and 19 of the builder, 7 AXI clock delay cells), and 292 gates
     - 897, as in release 2.0, and 292 gates
   * - hold buffers
     - at most 700
     - 663, and 201 crossing delay cells
     - 939, and 186 crossing delay cells
     - 179, and 177 crossing delay cells

Measurement
~~~~~~~~~~~

The clock report (``make clock-report``) reads the final database, after
the routed fixes, with sign-off's extracted parasitics of each corner, one
corner to a session, because with several corners loaded a generated
clock's latency mixes them. For each clock and corner it gives the count of register and
macro clock pins, the least, mean and largest arrival (midway between the
early and the late arrival, so without the derates), the skew over every
register and SRAM clock pin, and the tree's buffers, delay cells and gate
cells by level, with the hold buffers of the layout's repairs. Sign-off
holds the registers on port paths within 0.3 ns of their clock's mean and
the macros within 0.5 ns, so the report fails if a clock has no tree or a
sink without an arrival, if ``clk`` spreads over more than 0.6 ns, if an
SRAM clock pin lies more than 0.5 ns from the registers' mean, if
``axi_clk`` spreads over more than 0.3 ns, or if the two clocks' means are
more than 0.3 ns apart. It reports the release 2.0 aims (0.30 ns of skew,
4.0 ns of mean arrival, 900 tree cells) as failed, or as open where
``signoff/pending`` lists them. It is seen to fail on the placed design,
which has no tree, and on a copy of the final database with two delay
cells in front of one leaf. The clock network's power is sign-off's
``clock_power_mw`` figure.

Timing repair
-------------

Each layout stage repairs slew, load and setup on its own view of the
wires, and hold after the tree is built. The timing-driven global
placement buffers and sizes on estimated wires with ideal clocks, the
placement stage repairs slew, load and setup before the tree, the tree
stage repairs them again with propagated clocks, the route stage repairs
on the global routes and hold again on the extracted wires, and the ECO
repairs what sign-off's own parasitics still show.

The 0.75 ns slew limit at ss keeps a drive-1 gate to about 100 um of wire,
and the nets between the units span 400 um to over 1 mm, so most repair
cells are buffers and inverter pairs along long wires. Taken out where
their paths had more than 1 ns of setup slack, 5,500 to 7,000 of them came
back at once from the slew and load repair as larger buffers (layout-22).
The repair cells therefore follow the floorplan, and their count is not
a setting of the flow.

Setup and hold margins
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - setup repair
     - hold repair
   * - placement
     - every cell sized together
     - none
   * - clock tree
     - every cell sized together
     - ends that miss, on estimates
   * - global routes
     - cells of paths under 0.2 ns alone
     - ends that miss, on estimates
   * - extracted wires
     - none
     - ends that miss, on the flow's extraction
   * - ECO
     - paths under 0.35 ns on sign-off's parasitics, then under 0.25 ns
       on its own extraction, by sizing cells alone
     - ends under 0.01 ns, on sign-off's parasitics

Until release 2.0 the stages before the ECO repaired hold to 0.05 ns on
estimates and 0.04 ns on the flow's extraction, and each pass also padded
ends that met the margin narrowly. Sign-off later found 845 of the paths
of release 2.0's 939 hold buffers over 0.05 ns without them, so release
2.1 leaves every margin before the ECO at zero. The ECO works on
sign-off's parasitics, which read hold on average 0.006 ns worse than the
flow's extraction, and mends what is left to 0.01 ns.

On the global routes the setup repair changes only the cells of paths
under 0.2 ns. Sizing every cell together there, as the earlier stages do,
spent 8,000 um2 of cell area for less slack on release 2.1's placement.
At placement the same restriction cost 15,000 um2 on the global routes,
so the earlier stages size every cell together. The ECO's slew repair
can put a buffer on a path that met, as it did on a canceller path of
release 2.1 (0.428 to 0.300 ns), so its setup repair keeps the aim of
0.35 ns. Its later rounds time on the flow's own extraction, which read
setup 0.09 ns below sign-off's, and keep 0.25 ns. The ECO's setup repair
only sizes cells, because a buffering step that it tried and took back
left the wires of over a thousand nets to be routed again. Sizing reaches
less than the aim on release 3.1 (+0.275 ns at sign-off). The ECO's slew
repair leaves clock nets alone, so the ECO also sizes up to sdlclkp_4 each
clock gate whose net breaks the slew limit, with the slew margin, on
sign-off's parasitics, in a step of its own after its first round.

Spare cells and metal-only changes
----------------------------------

From release 1.3 on, the base layers carry spare cells, so that a late
functional fix or timing fix changes only met1 to met4 and the contacts and
vias between them. The cells are grouped in spare modules. Each module has
its own tie cell, every spare input is tied low, and every spare output is
open until a metal-only change connects it.

Spare module
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cell
     - per module
     - area (um2)
     - typical use in a change
   * - ``sdfxtp_1``
     - 2
     - 52.55
     - a new state bit, on the same scan flip-flop as every register
   * - ``nand2_2``
     - 2
     - 12.51
     - decodes, set and clear terms
   * - ``nand3_1``
     - 1
     - 5.00
     - three-input decode
   * - ``nor2_2``
     - 2
     - 12.51
     - reset and enable terms
   * - ``nor3_1``
     - 1
     - 5.00
     - three-input decode, short wires only
   * - ``a21oi_2``
     - 1
     - 8.76
     - hold-or-set with a synchronous reset
   * - ``o21ai_2``
     - 1
     - 8.76
     - the dual of the above
   * - ``inv_2``
     - 2
     - 7.51
     - polarity
   * - ``mux2_2``
     - 1
     - 11.26
     - a register's load enable, a read select
   * - ``xor2_1``
     - 1
     - 8.76
     - compares, edge detect, parity
   * - ``buf_2``, ``buf_8``
     - 1 each
     - 20.02
     - a new branch of a net, a long wire or a port load
   * - ``dlygate4sd3_1``
     - 1
     - 10.01
     - a hold fix without resizing
   * - ``diode_2``
     - 2
     - 5.00
     - an antenna fix without a new cell
   * - ``conb_1``
     - 1
     - 3.75
     - ties the module, and gives a new constant from its free output

A module has 20 cells and 171.4 um2. The mix follows the design's logic. Every
register is an ``sdfxtp`` with its reset and load enable in the logic in
front of it, so a new register needs one flip-flop, a multiplexer or an AOI
gate for its enable and hold, and two-input gates for its reset, set and
clear. Inverting gates are the smallest and the most general, so each
module has them in pairs. At the slow corner a drive-1 NOR gate keeps the
0.75 ns slew limit on only about 70 to 130 um of wire, so the two-input
NAND, NOR and AOI spares are drive 2. Buffers of two strengths and a delay
cell allow a timing fix in metal only, and the diodes an antenna fix.

Count and placement
~~~~~~~~~~~~~~~~~~~

There are two kinds of module. The 44 core modules have both flip-flops on
``clk`` and spread over the standard-cell area. The 6 register modules have
both flip-flops on ``axi_clk`` and lie in the register block, which sits in
the north-east corner beside the AXI pins. Spreading
``axi_clk`` flip-flops over the block would stretch that small tree across
the die for nothing. The 50 modules hold 1,000 cells and 8,571 um2, 1.6% of
the 530,000 um2 of logic cells of release 1.2 (fill and taps aside).

The stage ``spares`` runs after global placement and before the scan
stitch. It chooses the sites among the placed logic cells, so that a site
is always on a row, away from the macros and their halos, and where logic
is. The first 36 core sites follow the cells' density: they are the
centres of a k-means split of the logic cells' positions (20 rounds, seeded
by farthest-point selection). The last 8 go, one by one, to the logic cell
farthest from every site so far, which shortens the longest distances at
the edges of the gaps and strip. A core site whose surroundings (a 70 um
square) are over 70% full in the global placement moves to the least
crowded logic cell within 100 um, at least 60 um from the other sites,
because a module there would push the logic around it apart. A move to the
nearest cell under 70% instead emptied the east strip, which is over 80%
full along its length, and left logic 553 um from the nearest spare.

Four register modules are the centres of a k-means split of the slave's own
cells, those with a pin on an address, handshake, read data or ``irq``
port, where a register change lands. The other two split the whole register
block, most of which is the coefficient sets. The slave's decode gates are
drive-1 cells that already drive four to six pins, so a change can add only
short wires to them. With two modules among them, the release 1.4 change
had to reach 50 to 90 um from them and missed the slew limit.

A module's cells are put in a cluster of three rows at its site, and the
detailed placement of the stage ``place`` legalizes them with the rest.

After placement, the stage ``place`` reports the largest distance from any
logic cell to the nearest spare gate, from any ``clk`` cell to the nearest
``clk`` spare flip-flop, and from any register cell to the nearest
``axi_clk`` one. On release 1.3 (layout-20) these are 207 um, 218 um and
373 um, the last at the far end of the coefficient sets; on release 2.0
(layout-21) 223 um, 236 um and 199 um.

The outline and the die stay as in release 1.2. The modules raise the
cells' share of the standard-cell rows from 58.9% to 59.9%, and the
datapath region's density (``signoff/pending``, against 55%) from 56.6% to
56.7%, because the density rule keeps them out of its fullest windows.

Connections
~~~~~~~~~~~

* Every input of a spare gate, and the D input of every spare flip-flop, is
  tied to the LO output of its module's ``conb_1``. A floating input would
  draw current, and a tie in the module keeps short the wire that a change
  cuts. The diodes are left unconnected.
* Each spare flip-flop's clock is the root net of its clock (``clk`` or
  ``axi_clk``), ahead of every clock gate. The tree builder takes it as a
  sink like any other, so a change that uses it adds no sink to the tree in
  metal only. The 100 extra sinks (88 on ``clk``, 12 on ``axi_clk``) are
  1.5% of the 6,751 flip-flops. They toggle every cycle, which costs 0.28 mW
  at 75 MHz on release 1.3, skew is balanced with them included, and the
  only path from a spare flip-flop is its shift path, which is repaired for
  hold like every other.
* The gates, the tie cells, the diodes and the tie nets are marked
  ``dont_touch`` when they are created, so timing repair, buffer removal
  and the tree builder leave them as they are. The flip-flops are not
  marked, since the tree builder must take them. None can be removed,
  because each drives the next flip-flop of its scan chain.
* The spare flip-flops' scan enable is ``scan_en``. The scan stitch runs
  after this stage and puts them into the chains by location, in the chain
  of their clock, like every other flip-flop. A change that uses one only
  rewires its D input and adds loads to its Q output, so the chains, their
  order and the chain description stay as in the base.
* The test generator keeps the spare cells in the fault list, in the group
  ``spares``. Faults that only a tied input shows are UT-tied. The gates'
  other faults have no path to an observed point and are UT-blocked. A
  spare flip-flop's D stuck at 1 is detected by capture, and its clock, scan
  and output faults by the chain test. Test coverage leaves UT faults out,
  so the spares move it only through their detected faults.

Cells with an open output
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 had 114 UT-blocked faults. Most were on 17 inverters and
buffers named ``antload*`` and on three ``load_slew*`` buffers that drove
only them. The router's antenna repair at the stages ``route`` and ``eco``,
and its cure at the end of each detailed route, put these gates on long
nets in place of several diodes, as loads with an open output. They serve no
function, so from release 1.3 on the repair uses diodes only and the
detailed router cures with metal bridges only. On release 1.3 two inverters
of the route stage's timing repair (``rebuffer22745`` and
``u_canceller/rebuffer13354``) still drive only an antenna diode each: the
repair on the global routes runs after the diodes are placed and moved
their loads to a copy. They do nothing, and placing the diodes after that
repair would remove them. The other UT-blocked faults outside the spare
modules sit on the carry or sum outputs of full adders of which one output
alone is used. Those cells serve the function through that output, and
they stay.

Metal-only method
~~~~~~~~~~~~~~~~~

A change starts from the final database of a released base, release 1.3
for the release 1.4 change (``build/gibli_eq/eco.odb``), which make
rebuilds from the checkout. The
release records the SHA-256 of its ``final.def`` and ``final.gds``
(``eco/base.sha256``), and the stage ``metal_eco`` stops if the rebuild
differs, so that a change is never laid onto a base that was not released.
The stage writes its result to ``build/gibli_eq_eco``.

#. Find the nets of the change by query: named flip-flops, ports and the
   outputs of named cells of the synthesized netlist.
#. For each new cell, take the nearest free spare of its type to the pins
   that it connects. A gate is free while all its inputs are still on its
   module's tie net, a flip-flop while its D input is, and a flip-flop must
   also be on the clock of the register that it becomes.
#. Connect the pins and take ``dont_touch`` off the used cells.
#. Remove the wires of every net whose pins changed (new nets, the nets that
   gained or lost a load, and each tie net that lost one), and route those
   nets by incremental global routing and detailed routing, with antenna
   cures by metal bridges only.
#. Check antennas. A violation left after the bridges is fixed with a spare
   diode of the nearest module.
#. Extract, and write the database, DEF, netlist and GDS.

No cell is added, moved, resized or removed, and the fill stays. A timing
miss is fixed in metal only, by putting a spare buffer or delay cell into
the net, or by routing the net again on other layers.

The change is signed off by its own configuration,
``signoff/gibli_eq_eco.toml``, with the same locked limits. Its
``[frozen]`` table holds it to release 1.3's final DEF, and keeps the
ports, pin shapes, pin order, outline, base layers, placement and clock
tree, with via4 and met5 unchanged. li1 is not listed there, because the
sign-off check counts each new mcon contact, whose pad lies on li1, as a
change of li1. The mask check holds the li1 mask instead. The clock tree is kept, because
every spare flip-flop was a sink of it in the base. Equivalence is judged
against the patched RTL, synthesized again, and the IHP reference is
synthesized again from the same patched copy.

The masks that may change are met1, met2, met3 and met4, and mcon, via,
via2 and via3 between them. The mask check compares the GDS of the two
releases layer by layer, lists the layers that differ, and fails if any
other layer differs, every layer below mcon among them.

Pointing the method at a new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries the release 1.4 change in its RTL, so from its commit
no change is pending: ``eco/`` holds no patch, ``make signoff`` runs only
the mask check's own failing case, and ``flow/metal_eco.tcl`` keeps
release 1.4's change table as the worked example. Releases 1.3 and 1.4
stay buildable at their commit. ``eco/base.sha256`` holds release 2.1's
base, so step 1 below is done for it. A later change on release 2.0, or on any
other released base, goes in by these steps:

#. On the released commit, run ``make eco-base-sums`` to write the base's
   ``final.def`` and ``final.gds`` checksums to ``eco/base.sha256``, and
   keep the release's netlist names, since the change table names cells
   and nets of that netlist.
#. Put the change into ``eco/`` as patches to ``rtl/`` and ``tb/``. The
   make targets apply them to a copy of the sources, which the change's
   synthesis, equivalence, bench and IHP reference read.
#. Replace the change table, the reused nets and the weak drivers in
   ``flow/metal_eco.tcl`` with the new change's, found in the base's
   netlist.
#. Point ``signoff/gibli_eq_eco.toml`` and ``designs/gibli_eq_eco.json``
   at the new base's final DEF in their ``[frozen]`` table, and add the
   change's steps back to ``make signoff`` (layout, mask check, sign-off,
   scan patterns, views and the IHP trace comparison).

Release 1.4 change
~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``IRQ_STATUS.LOADED``, ``IRQ_ENABLE.LOADED`` and
``PARAMS.REVISION`` (Gibli-EQ interface, section Registers).
``PARAMS.REVISION`` counts revisions of the register map, not of the
masks: it goes up by one with each release that adds, removes or changes a
register field or its behaviour, and stays with a release that changes
only the layout. It is 0 up to release 1.3 and 1 from release 1.4. Release
2.0 folds the release 1.4 patches into ``rtl/`` and ``tb/`` and keeps the
release 1.4 register map, so its REVISION reads 1 too. The RTL patch
adds three ``axi_clk`` registers (``loading_last``, ``irq_loaded`` and
``irq_enable_loaded``) and changes the read word, ``irq`` and the
``PARAMS`` constant. The bench patch adds the tests of the change. The
mapping onto spares reuses these nets of the synthesized register block,
found by the name of the cell and pin that drives or reads them. The stage
stops if a named cell is missing. A setup repair can rebuild a gate with
its input inverted and keep its name: on release 1.3 the inverter
``u_regs/_0883_`` takes the write strobe itself, where synthesis gave it
the strobe's complement. The write strobe is therefore taken from its port,
and the equivalence check of the change's sign-off proves every tap.

.. list-table::
   :header-rows: 1

   * - net
     - function
   * - ``u_regs/_0726_`` Y
     - read address bits 7 to 4 not all 0
   * - ``u_regs/_0704_`` Y
     - read address bits 3 to 0 not 0x8
   * - ``u_regs/_0702_`` Y
     - read address bits 3 to 0 not 0xC
   * - ``u_regs/_0706_`` Y
     - read address bits 7 and 6 both 0
   * - ``s_axi_araddr[5:4]``
     - after their input buffers
   * - ``_1055_`` X, ``u_regs/_0698_`` Y
     - read taken, and its inverse
   * - ``u_regs/_0885_`` Y, ``u_regs/_0886_`` X
     - write address 0x08 (both high)
   * - ``s_axi_wstrb[0]``
     - after its input buffer
   * - ``_1058_`` X
     - write taken
   * - ``u_regs/_1379_`` Y
     - write taken at 0x0C, inverted
   * - ``u_axi_rst/u_bypass/u_cell`` X, ``u_regs/_1386_`` A
     - register domain out of reset, and in reset
   * - ``_1059_`` X
     - the DONE interrupt, ahead of the ``irq`` port's buffer

The three decode gates ``_0726_``, ``_0704_`` and ``_0702_`` are drive-1
cells with four to six loads. Each gets a spare buffer, which takes over
its present loads as well as the new ones, so the gate drives one pin. The
ORs into the read data flops are multiplexers whose other input is the HI
output of their module's tie cell, because a multiplexer's data input
loads the weak gate that drives the flop today less than any inverting
gate.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - buffers of the decode gates and of ``loading_seen``, which lies 250 um
       from the slave
     - 2 ``buf_2``, 2 ``buf_8``
   * - ``loading_last``, a copy of ``loading_seen``
     - 1 flip-flop
   * - LOADED: set on the fall, cleared by a write of 1 to bit 1 at 0x08 under
       strobe 0, set before clear, reset
     - 1 flip-flop, 1 ``buf_2`` on its output, 2 NAND3, 2 NAND2, 2
       inverters, 1 A21OI
   * - ``IRQ_ENABLE.LOADED``: data bit 1 under strobe 0 at 0x0C, reset
     - 1 flip-flop, 1 multiplexer, 2 NOR2, 2 inverters
   * - ``irq``: either enabled status bit, low in reset
     - 1 NAND3, 1 NAND2, 1 inverter
   * - read data bit 1: LOADED at 0x08 and its enable at 0x0C
     - 2 NOR2, 4 NAND2, 1 multiplexer
   * - read data bit 16: 1 at 0x3C
     - 1 NAND3, 1 NOR3, 1 multiplexer

That is 3 flip-flops and 30 gates (5 buffers, 7 NAND2, 4 NAND3, 4 NOR2,
1 NOR3, 5 inverters, 1 A21OI, 3 multiplexers), taken from four register
modules and the two core modules beside the register block. The three
flip-flops stay in the ``axi_clk`` chain at their base positions.

IHP reference
-------------

The same RTL with the IHP wrappers is synthesized at 8.695 ns at
slow_1p08V_125C on the IHP 512x32 macros. Its netlist passes the testbench,
and the sustained run's output trace (printed under ``+trace``) is compared
line by line with the routed sky130 netlist's.
