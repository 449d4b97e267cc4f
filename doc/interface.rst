Gibli-EQ interface
==================

Gibli-EQ equalizes one OFDM symbol of up to 2,048 carriers at a time (1,705
active carriers in the 2K mode). This page gives everything that is seen at
the ports and registers. The testbench and the reference model are written
from it, and the arithmetic below is exact: the model and the RTL must agree
bit for bit.

Ports
-----

Every signal port is synchronous to a rising edge of the clock in the table.
``axi_clk`` is ``clk`` divided by two outside the block, and each rising edge
of ``axi_clk`` coincides with a rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 37.5 MHz, ``clk`` divided by two
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``cell_valid``, ``cell_ready``
     - in, out
     - 1, 1
     - clk
     - cell stream handshake
   * - ``cell_data``
     - in
     - 64
     - clk
     - one carrier's cell, noise variance, gain and slope
   * - ``prior_valid``, ``prior_ready``
     - in, out
     - 1, 1
     - clk
     - prior stream handshake
   * - ``prior_data``
     - in
     - 48
     - clk
     - up to eight LLRs of one carrier
   * - ``eq_valid``, ``eq_ready``
     - out, in
     - 1, 1
     - clk
     - equalized stream handshake
   * - ``eq_data``
     - out
     - 40
     - clk
     - one equalized cell with its noise variance and flags
   * - ``s_axi_*``
     - 
     - 
     - axi_clk
     - AXI4-Lite slave, 8-bit address, 32-bit data, no prot ports
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, level, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use; 1 during scan test
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk, axi_clk
     - scan chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``

A transfer on a stream takes place at a rising edge of ``clk`` at which both
valid and ready are high. Valid never depends on ready. ``cell_ready`` and
``prior_ready`` come from flip-flops and do not depend on the valid input
in the same cycle. ``scan_out`` is low in functional mode.

Data formats
------------

All signed fields are two's complement.

.. list-table:: ``cell_data``
   :header-rows: 1

   * - bits
     - field
     - format
     - unit of the LSB
   * - [11:0]
     - received cell, I (``yI``)
     - signed
     - 2\ :sup:`-8`
   * - [23:12]
     - received cell, Q (``yQ``)
     - signed
     - 2\ :sup:`-8`
   * - [31:24]
     - noise variance (``n0``)
     - unsigned
     - 2\ :sup:`-6`
   * - [39:32]
     - channel gain, I (``hI``)
     - signed
     - 2\ :sup:`-5`
   * - [47:40]
     - channel gain, Q (``hQ``)
     - signed
     - 2\ :sup:`-5`
   * - [55:48]
     - channel slope, I (``sI``)
     - signed
     - 2\ :sup:`-5`
   * - [63:56]
     - channel slope, Q (``sQ``)
     - signed
     - 2\ :sup:`-5`

``prior_data`` holds the LLR of label bit b at [6b+5:6b], for b from 0 to 7.
Each LLR is signed with an LSB of 0.5. A positive LLR favours the bit value 0.
QPSK reads bits 0 and 1, 16-QAM bits 0 to 3, 64-QAM bits 0 to 5 and 256-QAM
all eight. The other bits are ignored.

.. list-table:: ``eq_data``
   :header-rows: 1

   * - bits
     - field
     - format
     - unit of the LSB
   * - [13:0]
     - equalized cell, I
     - signed
     - 2\ :sup:`-11` of a unit-energy symbol
   * - [27:14]
     - equalized cell, Q
     - signed
     - 2\ :sup:`-11`
   * - [37:28]
     - noise variance of the equalized cell
     - unsigned
     - 2\ :sup:`-9`
   * - [38]
     - last carrier of the pass (k = N-1)
     - flag
     -
   * - [39]
     - last pass of the symbol (p = P), set on every beat of that pass
     - flag
     -

Operation
---------

Software writes the configuration (``CONFIG`` and the ``COEF`` registers)
and sets ``CTRL.APPLY``, then sets ``CTRL.ENABLE``. A symbol starts when
``ENABLE`` is 1 and the previous symbol's last output beat has left the
block (or no symbol has run since the core reset). At that load start the
core copies the applied set and keeps it for the whole symbol.
``cell_ready`` rises at the second ``clk`` edge after the later of two
edges: the one that takes the ENABLE write, and the one at which the
previous symbol's last beat leaves.

Load. The block then accepts exactly N beats on the cell stream, carrier 0
first. ``cell_ready`` is low outside a load.

Passes. When the last cell beat is stored, pass 1 starts, and passes 1 to P
run back to back. Each pass sends N beats on the equalized stream, carrier 0
first, so a symbol sends P x N beats.

Priors. Pass 1 uses zero priors. Pass p (2 to P) uses the prior beats
(p-2)N to (p-1)N-1 of the symbol, one per carrier in carrier order, pilots
included. A beat of zero LLRs means no information. The block accepts the
priors of a symbol only after that symbol's pass 1 has started, and exactly
(P-1)N of them; ``prior_ready`` stays low after the last one until the next
symbol's pass 1 has started. With P = 1 no prior is accepted. The block
accepts a prior only when it has room for it, and ``prior_ready`` may drop at
any time. Priors may arrive late: the pass then waits for them, and the
output is unchanged.

Output. ``eq_data`` is held while ``eq_valid`` is high and ``eq_ready`` is
low. A low ``eq_ready`` never changes the output values, only their timing.

Throughput. With ``eq_ready`` high, priors offered whenever
``prior_ready`` is high and N + Q of 8 or more, a pass takes N + Q cycles
and the passes follow each other with no gap, so four passes at N = 1,705
end within 7,000 cycles of the last cell beat. A smaller symbol can wait
between passes, because a prior of the next pass is taken only once the
store word that it replaces has been read.

Loop latency. When priors come late, carrier k leaves at most 20 cycles after
the prior of carrier k+Q (or of the last carrier, near the end of a pass) is
accepted.

Arithmetic
----------

The equalizer works on integers. ``rs(x, s)`` is x shifted right by s bits
after adding 2\ :sup:`s-1` (round half up, arithmetic shift), and ``rs(x, 0)``
is x. ``satN(x)`` limits x to the range of an N-bit signed number and
``usatN(x)`` to [0, 2\ :sup:`N`-1]. Every intermediate value below is exact
in the width that the RTL gives it.

Soft mapper
~~~~~~~~~~~

Each prior beat becomes one store entry per carrier: a mean ``mI``, ``mQ``
(6 bits signed, LSB 2\ :sup:`-4` of a unit-energy symbol) and a variance
``v`` (4 bits unsigned, LSB 1/8 of the symbol energy).

The soft bit of an LLR L is t = T(L), with T(-L) = -T(L), T(-32) = -63 and

.. list-table::
   :header-rows: 1

   * - abs(L)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9 to 31
   * - T(L)
     - 0
     - 16
     - 30
     - 41
     - 49
     - 54
     - 58
     - 60
     - 62
     - 63

(T(L) = min(63, round(64 tanh(L/4))), the expected value of 1 - 2b times 64.)

Each axis has m bits: 1 for QPSK, 2 for 16-QAM, 3 for 64-QAM, 4 for 256-QAM.
The I axis takes the label bits 0, 2, 4, 6 and the Q axis the bits 1, 3, 5, 7,
in that order, as t\ :sub:`1` to t\ :sub:`m`. The level of an axis is
s\ :sub:`1` (2\ :sup:`m-1` + s\ :sub:`2` (2\ :sup:`m-2` + ... )) with
s\ :sub:`i` = 1 - 2b\ :sub:`i`, the Gray mapping of DVB-T2 without rotation.
For each axis:

- G\ :sub:`m` = 64 and S\ :sub:`m` = 4096.
- For i from m-1 down to 1:
  P\ :sub:`i+1` = rs(t\ :sub:`i+1` G\ :sub:`i+1`, 6),
  G\ :sub:`i` = 64 x 2\ :sup:`m-i` + P\ :sub:`i+1`,
  S\ :sub:`i` = 4096 x 4\ :sup:`m-i` + 128 x 2\ :sup:`m-i` x P\ :sub:`i+1` + S\ :sub:`i+1`.
- The mean level is M = rs(t\ :sub:`1` G\ :sub:`1`, 6), and the variance is
  V = max(0, S\ :sub:`1` - M\ :sup:`2`).

Then, with the constants of the table,

- mI = sat6(rs(M\ :sub:`I` K, 12)), mQ = sat6(rs(M\ :sub:`Q` K, 12)),
- v = min(15, rs(((V\ :sub:`I` + V\ :sub:`Q`) >> 6) J, 18)), where >> 6
  drops six bits without rounding.

.. list-table::
   :header-rows: 1

   * - modulation
     - code
     - m
     - K
     - J
   * - QPSK
     - 0
     - 1
     - 724
     - 16384
   * - 16-QAM
     - 1
     - 2
     - 324
     - 3277
   * - 64-QAM
     - 2
     - 3
     - 158
     - 780
   * - 256-QAM
     - 3
     - 4
     - 79
     - 193

A zero beat gives mI = mQ = 0 and v = 8 for every modulation. The entry is
stored as {v, mQ, mI}, 16 bits.

ICI canceller
~~~~~~~~~~~~~

For each output carrier k the canceller uses the carriers k+d, for the taps
d = -Q to -1 and 1 to Q. A carrier outside 0 to N-1 contributes nothing (all
its terms are 0). The leakage coefficient c\ :sub:`d` (``cI``, ``cQ``, 8
bits signed each, LSB 2\ :sup:`-7`) comes from the symbol's applied set. In
pass 1 every carrier's prior is mI = mQ = 0 and v = 8; in pass p the entry
made from that carrier's prior beat of pass p.

With j = k+d and the fields of the cell format:

- UI = sat10(rs(cI sI\ :sub:`j` - cQ sQ\ :sub:`j`, 5)),
  UQ = sat10(rs(cI sQ\ :sub:`j` + cQ sI\ :sub:`j`, 5)) (the leakage weight)
- AI = sat14(rs(hI\ :sub:`k` UI + hQ\ :sub:`k` UQ, 3)),
  AQ = sat14(rs(hI\ :sub:`k` UQ - hQ\ :sub:`k` UI, 3)) (the weight seen
  through the conjugate gain of carrier k)
- B = rs(UI\ :sup:`2` + UQ\ :sup:`2`, 4) (the variance weight, 0 to 32,768)

and for carrier k itself:

- YI = hI yI + hQ yQ, YQ = hI yQ - hQ yI
- H2 = hI\ :sup:`2` + hQ\ :sup:`2`
- NUM_I = YI - sum over d of (AI mI\ :sub:`j` - AQ mQ\ :sub:`j`)
- NUM_Q = YQ - sum over d of (AI mQ\ :sub:`j` + AQ mI\ :sub:`j`)
- DEN = 8 (H2 + 16 n0) + sum over d of B v\ :sub:`j`
- NU = DEN - 8 H2

NUM fits 24 bits signed and DEN 22 bits unsigned; neither is rounded or
limited.

MMSE
~~~~

- D = max(DEN, 1) and p is the position of its leading one (0 to 21).
- Dt = D >> (p-8) for p of 8 or more (truncated), else D << (8-p). Dt lies
  in 256 to 511.
- R = floor(2\ :sup:`18` / (2 Dt + 1) + 0.5), the reciprocal of the middle
  of Dt's interval. R lies in 256 to 511.
- The output I is sat14 of rs(NUM_I R, p-2) for p of 2 or more, and of
  NUM_I R x 2\ :sup:`2-p` for p below 2. Q likewise from NUM_Q.
- The output variance is min(1023, rs(NU R, p)).

The output is the biased MMSE estimate conj(H)z/D, and the variance is its
mean-square error (N0 + residual interference)/D, both for a unit-energy
symbol.

Registers
---------

The slave has 32-bit registers at word addresses. Byte strobes apply to
every writable field, and bits outside the listed fields read 0. A read of an address that is not in the table returns
0 with SLVERR, and a write to one is ignored and answered with SLVERR. All
other accesses answer OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - rw
     - 0
     - [0] ENABLE, [1] APPLY (write 1 to apply, reads 0)
   * - 0x04
     - STATUS
     - ro
     - 0
     - [0] BUSY, [1] CORE_RESET, [2] LOADING, [3] APPLY_PENDING,
       [15:8] SYMBOLS, [23:16] APPLIED_FROM
   * - 0x08
     - IRQ_STATUS
     - rw1c
     - 0
     - [0] DONE, [1] LOADED (from release 1.4), [2] TESTED (from release 3.0)
   * - 0x0C
     - IRQ_ENABLE
     - rw
     - 0
     - [0] DONE, [1] LOADED (from release 1.4), [2] TESTED (from release 3.0)
   * - 0x10
     - CONFIG
     - rw
     - 0x0000_36A8
     - [10:0] LAST_CARRIER (N-1), [13:12] LAST_PASS (P-1), [17:16] MODULATION
   * - 0x20, 0x24
     - COEF_M1, COEF_P1
     - rw
     - 0
     - c\ :sub:`-1`, c\ :sub:`+1`: [7:0] cI, [15:8] cQ
   * - 0x28, 0x2C
     - COEF_M2, COEF_P2
     - rw
     - 0
     - c\ :sub:`-2`, c\ :sub:`+2`
   * - 0x30, 0x34
     - COEF_M3, COEF_P3
     - rw
     - 0
     - c\ :sub:`-3`, c\ :sub:`+3`
   * - 0x3C
     - PARAMS
     - ro
     - Q
     - [1:0] Q, [15:8] FIFO depth (32), [23:16] REVISION
   * - 0x40
     - MBIST_CTRL
     - rw
     - 0
     - [0] START (write 1 to start, reads 0), [1] FORCE
   * - 0x44
     - MBIST_FORCE
     - rw
     - 0
     - [8:0] ADDRESS, [13:9] BIT, [17:14] MACRO
   * - 0x48
     - MBIST_STATUS
     - ro
     - 0 (core reset)
     - [0] BUSY, [1] DONE, [2] PASS, [3] REFUSED, [25:16] FAIL_MAP
   * - 0x4C
     - MBIST_FAIL
     - ro
     - 0 (core reset)
     - [8:0] ADDRESS, [13:9] BIT, [17:14] MACRO, [31] VALID
   * - 0x50
     - MBIST_EXPECTED
     - ro
     - 0 (core reset)
     - [31:0] the expected word of the first failure
   * - 0x54
     - MBIST_READ
     - ro
     - 0 (core reset)
     - [31:0] the word read at the first failure

``CONFIG`` and the ``COEF`` registers are shadows: a read returns what was
written. A ``COEF`` register of a tap beyond Q reads 0 and ignores writes
(answered OKAY). Writing 1 to ``CTRL.APPLY`` copies ``CONFIG`` and every
``COEF`` register, as they stand after that write, into the applied set in
one ``axi_clk`` cycle. Later shadow writes do not change the applied set
until the next APPLY. Each load start copies the whole applied set into the
core.

``STATUS.BUSY`` is 1 from a load start until that symbol's last output beat
has left. ``LOADING`` is 1 during the load. ``SYMBOLS`` counts the symbols
completed since the core reset, modulo 256. Symbols are numbered from 0 in
the order of their load starts after a core reset; ``APPLIED_FROM`` is the
number of the first symbol that took the set of the latest load start, and
``APPLY_PENDING`` is 1 from an APPLY until a load start takes that set.
``CORE_RESET`` is 1 while the core is in reset as seen from the register
clock. These fields lag the core by up to three ``axi_clk`` cycles.

Registers 0x40 to 0x54 (from release 3.0) run the memory self-test, whose
algorithm, macro numbers and failure order are in Gibli-EQ specification,
section Memory self-test. Writing 1 to ``MBIST_CTRL.START`` asks the core to
start a test. The core takes it only while the sequencer is idle, the core's
``CTRL.ENABLE`` is 0 and no test runs; otherwise it sets
``MBIST_STATUS.REFUSED`` and changes nothing else. A test that is taken
clears DONE, PASS, REFUSED, FAIL_MAP and the first failure, sets BUSY, and
copies ``MBIST_CTRL.FORCE`` and ``MBIST_FORCE`` for its whole run. BUSY is 1
while the test owns the macros, and also in the two ``axi_clk`` cycles
after a START write, in which ``MBIST_STATUS`` reads BUSY alone until the
core's answer can be seen. DONE is set, and BUSY cleared, when the result of
the last operation is in; PASS is DONE with FAIL_MAP at 0. The four
self-test status registers are cleared by the core reset and an accepted
START, not by the register reset. A START is also refused while
``test_mode`` is 1.
FAIL_MAP bit m is set when macro m fails a read. ``MBIST_FAIL.VALID`` is set
with the first failure, and ``MBIST_FAIL``, ``MBIST_EXPECTED`` and
``MBIST_READ`` then hold it until the next test that is taken. The test takes
53,248 ``clk`` cycles from the one after the core takes START, and
``MBIST_STATUS.DONE`` reads 1 within 53,280 ``clk`` cycles of the ``axi_clk``
edge that takes the START write.

While BUSY is 1, the core sees ``CTRL.ENABLE`` as 0: no load starts and the
stream ports accept nothing. A test destroys the contents of every store,
which no later symbol reads (section Resets). The status fields lag the core
by up to three ``axi_clk`` cycles, as ``STATUS`` does. ``IRQ_STATUS.TESTED``
is set at the fourth ``axi_clk`` edge after the ``clk`` edge at which a test
ends (eight ``clk`` cycles after it when that edge is an ``axi_clk`` edge,
seven when it is not), from a toggle that crosses as the symbol's done
toggle does. A test that ends just before a core reset can set TESTED
although the reset clears its result.

``IRQ_STATUS.DONE`` is set at the fourth ``axi_clk`` edge after the ``clk``
edge at which a symbol's last output beat leaves (eight ``clk`` cycles after
it when that edge is an ``axi_clk`` edge, seven when it is not).
``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are
both 1.

From release 1.4, ``IRQ_STATUS.LOADED`` is set when a symbol's load ends, so
that software can prepare the next symbol without polling. ``STATUS.LOADING``
falls at the ``clk`` edge after the one that takes the symbol's last cell
beat. LOADED is set, and ``irq`` rises if ``IRQ_ENABLE.LOADED`` is 1, at the
second ``axi_clk`` edge after that fall: four ``clk`` cycles after the last
beat when that beat is taken at an ``axi_clk`` edge, and five when it is
not. An ``IRQ_STATUS`` read taken at that edge still returns LOADED at 0,
and one taken at the next edge returns 1. LOADED is set once for each
symbol. A core reset in mid-load ends the load, so its fall of
``STATUS.LOADING`` sets LOADED too.

A register reset holds LOADED at 0 after the ``axi_clk`` edge at which the
reset takes effect, up to and including the edge at which it ends. A set
edge in that span is lost, and one at the edge where the reset takes effect
still counts but is cleared at the next edge. A load whose set edge comes after the reset has
ended sets LOADED, even if its last beat was taken during the reset.

``PARAMS.REVISION`` counts revisions of this register map. It starts at 0
and goes up by one with each release that adds, removes or changes a
register field or its behaviour; a release that changes only the layout,
the timing or the test logic keeps it. It reads 0 in releases 1.0 to 1.3,
whose register maps are the same, and 1 in releases 1.4 and 2.0, which have
the map of release 2.1: release 1.4 added LOADED by a metal-only change and
release 2.0 carries the same change in its RTL. It reads 2 from release 3.0,
which adds the self-test registers 0x40 to 0x54 and ``IRQ_STATUS.TESTED``,
and 3 from release 3.1, whose ``APPLY_PENDING``, ``APPLIED_FROM``, DONE and
TESTED behave as this page gives them.
Software that needs LOADED checks for a REVISION of 1 or more, and software
that runs the self-test for 2 or more.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
high and no write response is waiting: ``s_axi_awready`` and
``s_axi_wready`` are then high together for one cycle. The response follows
one cycle later and is held until ``s_axi_bready``. A read is taken when
``s_axi_arvalid`` is high and no read response is waiting, and its data
follows one cycle later, held until ``s_axi_rready``. Reads and writes are
independent.

While ``STATUS.CORE_RESET`` is 1, and for two ``axi_clk`` cycles after it
falls, the slave takes no write (``s_axi_awready`` and ``s_axi_wready`` stay
low). Reads go on.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write to one register taken in the same cycle
     - the read returns the value from before the write
   * - ``IRQ_STATUS`` cleared by software in the cycle in which DONE is set
     - DONE stays set
   * - ``IRQ_STATUS.LOADED`` cleared by software in the cycle in which it is
       set
     - LOADED stays set
   * - a shadow write during a symbol
     - changes nothing in the core until an APPLY and the next load start
   * - APPLY in the same ``axi_clk`` cycle as a load start
     - the load start takes the set from before that APPLY; the next load
       start takes the new one
   * - two APPLY writes between load starts
     - the later set is taken whole
   * - ENABLE and APPLY set in one write
     - the load start takes the new set
   * - ENABLE written at the edge where a register reset takes effect
     - the write counts: one symbol starts with the set applied before the
       reset, and no further load starts
   * - ENABLE or APPLY written while the core is in reset
     - the write waits (ready low) until the core is out of reset
   * - ENABLE cleared during a symbol
     - the symbol finishes; no new load starts
   * - priors offered before the symbol's pass 1 has started
     - not accepted until it has
   * - priors beyond (P-1)N of a symbol
     - not accepted until the next symbol's pass 1 has started, and then
       counted as that symbol's
   * - a prior offered late
     - the pass waits for it; values are unchanged
   * - prior store read and write of one word in one cycle
     - never happens; the newest writes are read from a forward buffer
   * - cell beats offered outside a load
     - not accepted
   * - ``MBIST_CTRL.START`` while a symbol is in flight, with ENABLE at 1,
       or while a test runs
     - refused; ``MBIST_STATUS.REFUSED`` is set and the symbol or test goes
       on
   * - START taken after a write of ENABLE = 1, with the symbol not yet
       loading
     - refused, since the core's ENABLE is 1 when it takes START
   * - ENABLE written during a test
     - the load starts when the test ends
   * - ``MBIST_FORCE`` or FORCE written during a test
     - the running test keeps the setting that it copied at its start
   * - ``IRQ_STATUS.TESTED`` cleared by software in the cycle in which it is
       set
     - TESTED stays set

Resets
------

Each reset port is taken through a two-flop synchronizer of its own clock,
for assertion and release alike, and the whole domain is then reset
synchronously. A reset takes effect at the second rising edge of its clock
after the port falls, and ends at the second rising edge after the port
rises. A transfer at the edge where a reset takes effect still counts. In
between, the domain's ports accept no transfer: ``cell_ready``,
``prior_ready`` and ``eq_valid`` are low for the core, and the AXI ready and
valid outputs and ``irq`` are low for the register domain. A transfer in the
first cycle after the port rises is therefore not taken.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - load and pass state, pipelines, prior store state, the output FIFO,
       the symbol counters (``SYMBOLS`` and ``APPLIED_FROM``), and
       ``CTRL.ENABLE``
     - the other registers; store contents become invalid
   * - ``axi_rst_n`` alone
     - 8 ``axi_clk`` cycles
     - every register to its reset value, the applied set to the reset
       values of ``CONFIG`` and ``COEF``, ``irq``, responses in flight
     - the symbol in flight, which finishes with its copied set; no further
       load starts because ENABLE is 0; ``SYMBOLS`` and ``APPLIED_FROM``,
       which the core keeps; a self-test in flight, which finishes with the
       setting that it copied, and its result
   * - both
     - 16 ``clk`` cycles
     - everything
     -

A register reset clears DONE and TESTED, and a symbol whose last beat
leaves, or a self-test that ends, before the edge at which that reset ends
sets neither.

A core reset during a self-test ends the test, and every ``MBIST_STATUS``,
``MBIST_FAIL``, ``MBIST_EXPECTED`` and ``MBIST_READ`` field reads 0 after
it. After any core reset, or any self-test, the stores hold no data
that the next symbol reads: its load writes every cell and channel word
that its passes read, pass 1 takes zero priors, and each later pass reads
only priors of the same symbol.

A core reset alone aborts the symbol in flight. Its partly sent output is
lost, and the sources must restart their streams at carrier 0 of a new
symbol before software sets ENABLE again. The register domain does not
report an aborted symbol as done.
