Scan test generation
====================

The stuck-at patterns of release 1.2 come from ``make atpg`` on the routed
netlist after the ECO of layout-18 (``build/gibli_eq/final.v``), at commit
e132350, with seed 1 and 8 threads. The generator and its model are set out
in the Gibli-EQ specification, section Test. The run took 676 s, of which
about 100 s went to the chain test's simulation of the shift faults and 390 s
to their second simulation through the first 16 patterns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - full list
     - collapsed list
   * - faults
     - 355,880
     - 224,975
   * - detected (DT)
     - 348,322
     - 221,291
   * - proven untestable (UT)
     - 914
     - 727
   * - not detected (ND)
     - 6,644
     - 2,957
   * - test coverage
     - 98.13%
     - 98.68%
   * - fault coverage
     - 97.88%
     - 98.36%

The target of 98% test coverage is met on both lists, by 0.13 points on the
full list. There are 2,149 patterns, pattern 0 being the chain test, and
they take 1,986,598 tester cycles, 99.3 ms at 20 MHz. The pattern file's
SHA-256 is ``38c7862a714f722e072fd89d34369293c40fbaa09520d57f9dd4f1250e331cc0``.

The excluded cells are 63,698 fill, 11,676 tap, 100 antenna diode and 133
tie cells, and no decap cells. The faults sit on 177,940 pins of 50,582
cells.

Classes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - full
     - collapsed
   * - UT-tied
     - tie cell constant
     - 29
     - 28
   * - UT-blocked
     - no path to an observed point or SRAM pin (mostly the antenna load
       buffers, whose outputs are open)
     - 114
     - 71
   * - UT-redundant
     - solver proof with every input, test control and SRAM output free
     - 771
     - 628
   * - ND-sram
     - observed only at SRAM inputs
     - 3,304
     - 836
   * - ND-sram
     - needs SRAM read data
     - 2,060
     - 1,030
   * - ND-sram
     - clock branch that ends only on SRAM clock pins
     - 104
     - 13
   * - ND-test-mode
     - testable only with ``test_mode`` at 0 or ``scan_en`` at 1 in capture
       (the functional side of the reset bypass, and the scan-out gates'
       ``test_mode`` input stuck at 1)
     - 40
     - 20
   * - ND-shift
     - scan enable stuck at 0 that the simulation of patterns 0 to 15 leaves
       unknown
     - 1,131
     - 1,053
   * - ND-aborted
     - conflict budget of 100,000 spent
     - 5
     - 5

Coverage by group
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - faults
     - DT
     - UT
     - ND
     - test coverage
     - fault coverage
   * - loader
     - 2,308
     - 2,268
     - 37
     - 3
     - 99.87%
     - 98.27%
   * - cell store
     - 6,554
     - 5,419
     - 2
     - 1,133
     - 82.71%
     - 82.68%
   * - channel store
     - 6,534
     - 5,384
     - 2
     - 1,148
     - 82.42%
     - 82.40%
   * - sequencer
     - 15,816
     - 15,749
     - 31
     - 36
     - 99.77%
     - 99.58%
   * - prior store
     - 2,884
     - 2,380
     - 16
     - 488
     - 82.98%
     - 82.52%
   * - soft mapper
     - 25,292
     - 24,849
     - 330
     - 113
     - 99.55%
     - 98.25%
   * - canceller
     - 172,732
     - 172,358
     - 225
     - 149
     - 99.91%
     - 99.78%
   * - MMSE
     - 23,444
     - 23,386
     - 31
     - 27
     - 99.88%
     - 99.75%
   * - output FIFO
     - 23,058
     - 23,025
     - 1
     - 32
     - 99.86%
     - 99.86%
   * - registers
     - 8,790
     - 8,434
     - 113
     - 243
     - 97.20%
     - 95.95%
   * - reset synchronizers
     - 56
     - 50
     - 0
     - 6
     - 89.29%
     - 89.29%
   * - top level
     - 892
     - 881
     - 2
     - 9
     - 98.99%
     - 98.77%
   * - clock tree
     - 6,632
     - 6,528
     - 0
     - 104
     - 98.43%
     - 98.43%
   * - hold buffers
     - 6,328
     - 6,326
     - 0
     - 2
     - 99.97%
     - 99.97%
   * - repair buffers
     - 54,560
     - 51,285
     - 116
     - 3,159
     - 94.20%
     - 94.00%

Of the causes that a chip's test programme usually counts apart, clock
control is the 104 faults on clock branches that end only on SRAM clock pins
(counted as SRAM shadow above), and reset control is the 6 faults of the
reset synchronizers that only the functional side of the bypass mux, held
off by ``test_mode``, can show (counted as held by ``test_mode``). The reset
ports themselves are ordinary inputs of the capture cycle, and no fault of
the reset trees stays undetected.

The three stores lose most: their write address, data and mask logic is
observed only at the macros, and their read registers capture macro data. The
repair buffers lose 3,159 faults for the same reason, since most of them
drive macro pins (``macro_feed`` nets).

Test points
~~~~~~~~~~~

The target is met, so none is added. These would gain the most, each a job of
its own because it changes the RTL and the layout:

.. list-table::
   :header-rows: 1

   * - test point
     - faults it would reach (full list)
   * - an observation register on each macro's address, data, mask and
       select inputs, in the chains
     - up to 3,304 (ND-sram, observed only at SRAM inputs)
   * - a test-mode bypass from each macro's write data to its read data, or
       a write followed by a read in a capture of two cycles with the macro
       modelled
     - up to 2,060 (ND-sram, needs SRAM read data)
   * - none: a grading that follows each flip-flop that feeds its own input
       from both of its start values would claim most of the shift faults
     - up to 1,131 (ND-shift)

How the figure was reached
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ND-shift (collapsed)
     - test coverage, full / collapsed
   * - atpg-1, commit d754908
     - shift faults graded by the chain test alone
     - 3,105
     - 97.49% / 97.77%
   * - atpg-2, a trial of commit f048d27 with 6 patterns
     - shift faults left unknown simulated again through patterns 0 to 5
     - 1,551
     - 97.98% / 98.46%
   * - atpg-3, commit f048d27
     - the same through patterns 0 to 15, and macro pins kept out of
       single-load collapsing
     - 1,068
     - 98.13% / 98.68%
   * - atpg-4, commit e132350
     - clock branches with no flip-flop behind them taken out of the chain
       test
     - 1,053
     - 98.13% / 98.68%

The chain test starts from an unknown state, so a flip-flop whose scan enable
is stuck at 0 and whose functional input depends on itself, or on the
flip-flops behind it on its chain, stays unknown in three-valued simulation
(3,090 collapsed faults after the chain test). The captures of the following
patterns load such flip-flops with known values. The 1,053 that remain feed
their own input (accumulators and hold loops) or take SRAM data.

The pattern check (below) found that two shift faults named in pattern 1
left their named bit unknown when that pattern ran alone, because the
generator had graded them from pattern 0 on. The check now runs a shift
fault's sample from pattern 0 to its named pattern, and both show the named
value. The equivalence proof of the untestable faults found the one fault of
the generator: a buffer output on a net that also drives a macro pin was
collapsed onto its only standard-cell load, an antenna load buffer, and so
classed UT-blocked instead of ND-sram (4 faults). Macro pins and output ports
now count as loads.

Repeatability
-------------

Commit f048d27 was run at 8 and at 4 threads. The pattern file, the chain
description and the fault list were equal byte for byte, and the coverage
reports differed only in their thread count and run time (643 s and 1,099 s).
Since the commit after release 1.2 the coverage report holds neither, and
the run log gives them, so that all four files repeat.
The solver runs with a conflict budget and python-sat 1.9.dev27, which the
generator requires.

Proof on the routed netlist
---------------------------

``make check-patterns`` (4 threads) ran the patterns in the simulator of the
scan shift check, under the protocol of the specification:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - every pattern
     - 2,149 patterns, 14,400,012 bits compared, no wrong and no unknown
       value, 79 s
   * - one expected bit flipped (``check-patterns-case``)
     - fails on exactly pattern 1, ``unload:3:0``
   * - 100 detected faults from every group and mechanism, each forced in a
       netlist copy
     - 100 of 100 mismatch on their named pattern (76 capture, 11 chain, 8
       clock and 5 shift faults, from all 15 groups); the 92 that are not
       clock faults show the named bit known and wrong, the 8 clock faults
       unknown values only, which the plan accepts
   * - 8 untestable faults over all patterns (1 tied, 1 blocked, 6
       redundant)
     - no mismatch, 621 s

``make prove-untestable`` proves a sample of UT faults equal to the netlist
with the equivalence checker, with the flip-flops and clock gates paired,
every input free, the SRAM outputs shared and their input pins compared. On
the fault list of e132350 it proved all 100 of its sample in 79 s. Over all
905 UT faults of the first list it proved 901 and found the four collapsing
faults above. Its failing case, a testable fault planted in the sample,
fails.

Release 1.3 and release 1.4
---------------------------

The generator ran again on the routed netlists of release 1.3 (layout-20)
and release 1.4, with the same seed and settings, at six threads. The 100
spare flip-flops lengthen each ``clk`` chain from 922 to 934 flip-flops and
the ``axi_clk`` chain from 301 to 313. The spare cells form the group
``spares``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - release 1.4
   * - faults, full list
     - 355,880
     - 361,144
     - 361,144
   * - test coverage, full (collapsed)
     - 98.13% (98.68%)
     - 98.13% (98.69%)
     - 98.14% (98.69%)
   * - fault coverage, full
     - 97.88%
     - 96.65%
     - 96.69%
   * - patterns, tester time at 20 MHz
     - 2,149, 99.3 ms
     - 1,935, 90.6 ms
     - 1,965, 92.0 ms
   * - UT-blocked
     - 114
     - 2,328
     - 2,239
   * - spare cells: faults, DT, UT, ND
     -
     - 5,500, 900, 4,600, 0
     - 5,500, 1,077, 4,421, 2

The spare gates' faults are UT, tied or blocked as the specification
plans, and the spare flip-flops' are detected. Outside the spare modules,
the 114 UT-blocked faults of release 1.2 fall to 78: the 17 ``antload``
gates and the ``load_slew`` buffers that drove them are gone. What is left
is full adders of which one output alone is used, and the two inverters
``rebuffer22745`` and ``u_canceller/rebuffer13354``, which the route
stage's timing repair left driving only an antenna diode each.

In release 1.4 the 33 used spares leave UT: their faults are now detected,
but for the scan enables of the LOADED and enable flip-flops, which hold
their value and are left unknown by the shift grading (ND-shift), as for the
design's own hold loops. The placement's setup repair of release 1.3 turned
the scan output gate of chain 4 into a NAND2 and an inverter; the
generator and the chain, pattern and shift checks follow that form too. The
pattern files' SHA-256 are ``9a2affc5…`` (release 1.3) and ``d59c3d97…``
(release 1.4).

Not run
-------

* No SRAM model: faults that need macro data stay undetected.
* No delay-fault (transition) patterns.
* The check of the 100 detected faults runs each fault's named pattern
  alone, or patterns 0 to its named one for a shift fault, not the whole
  set.

Release 2.0
-----------

Release 2.0's netlist is new (the release 1.4 register change in the RTL),
and so are its placement, its chains and its clock trees, so the patterns
are generated again on its routed netlist (``make atpg``, seed 1, 14
threads, 634 s). The chains, stitched on the new placement, are seven of
934 flip-flops on ``clk`` and one of 316 on ``axi_clk``.

With the shift faults simulated through the first 16 patterns, as before,
the patterns graded 97.99% of test coverage, under the 98% target: 1,472
shift faults stayed unknown. Through 24 patterns (``ATPG_SHIFT_PATTERNS``)
the same 2,137 patterns detect 398 more of them, and the pattern file is
the same (SHA-256 ``54b02064…``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - faults (full list)
     - 361,144
     - 342,374
   * - test coverage, full and collapsed list
     - 98.14%, 98.69%
     - 98.11%, 98.69%
   * - fault coverage
     - 96.69%
     - 96.39%
   * - patterns, tester time at 20 MHz
     - 1,965, 92.0 ms
     - 2,137, 100.1 ms

.. list-table::
   :header-rows: 1

   * - undetected (full list)
     - faults
   * - SRAM shadow (observed only at SRAM inputs, needs SRAM read data,
       SRAM clock branches)
     - 5,250
   * - shift faults left unknown by patterns 0 to 23
     - 1,074
   * - held by ``test_mode`` or ``scan_en``
     - 36
   * - solver budget
     - 9

By unit, the canceller is at 99.91%, the MMSE at 99.98%, the output FIFO
at 99.91%, the mapper at 99.48%, the sequencer at 99.46% and the registers
at 97.23%; the three stores stay at 82.6% to 83.1% in the SRAM shadow. The
pattern check, the injected-fault check and the untestable proof sample
ran in the clean run of release 2.0 (``runs/signoff.rst``, section Release
2.0).

Release 2.1
-----------

Release 2.1 keeps release 2.0's netlist and placement up to the clock
stage, so its chains are stitched again to the same order: seven of 934
flip-flops on ``clk`` and one of 316 on ``axi_clk``. The routed netlist
differs in its repair, hold and crossing cells, so the patterns are
generated again on it (``make atpg``, seed 1, 8 threads, 1,031 s in the
clean run of 86b6b54), with the shift faults simulated through 24
patterns as in release 2.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - faults (full list)
     - 342,374
     - 339,224
   * - test coverage, full and collapsed list
     - 98.11%, 98.69%
     - 98.09%, 98.69%
   * - fault coverage
     - 96.39%
     - 96.36%
   * - patterns, tester time at 20 MHz
     - 2,137, 100.1 ms
     - 2,230, 104.4 ms
   * - pattern file, SHA-256
     - ``54b02064…``
     - ``00ea205b…``

The 3,150 fewer faults are those of the 760 hold buffers and crossing
delay cells that release 2.1 no longer has. The undetected faults keep
their causes: 5,260 in the SRAM shadow, 1,072 shift faults left unknown by
patterns 0 to 23, 36 held by ``test_mode`` or ``scan_en`` and 9 at the
solver's budget. By unit the figures are release 2.0's to within 0.01%:
the canceller at 99.91%, the MMSE at 99.98%, the output FIFO at 99.91%,
the mapper at 99.48%, the sequencer at 99.46%, the registers at 97.23%
and the three stores at 82.6% to 82.8%. The pattern check, the
injected-fault check and the untestable proof sample ran in the same
clean run (``runs/signoff.rst``, section Release 2.1).
