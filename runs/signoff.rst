Sign-off from a clean checkout
==============================

Release 3.2 (layout-29)
-----------------------

``make signoff`` ran on a fresh clone of commit cf63eff with
``THREADS=8`` and an empty ``HOME``, beside CI on another clone with
four threads. It rebuilt the layout: the route equals release 3.1's
(the same ``route.odb``), and the ECO with its clock balance gave
layout-29 (runs/layout-29.rst). Its run was stopped at the sign-off step,
since the sign-off's record check compares the figures with
``runs/signoff.csv``, which still held layout-27's. The sign-off command
then ran alone on that build with ``--record``
(``SIGNOFF PASS gibli_eq: 28 passed``, record not compared), and commit
786585e adds the figures it wrote and the layout picture. The clone was
brought to 786585e, which changes nothing that the build reads before the
sign-off step, and ``make signoff`` ran again: it rebuilt nothing of the
layout and passed all 38 steps.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    SIGNOFF PASS gibli_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 3 passed; not applicable: lock

* Sign-off figures (``record``, within 2% of the committed ones): setup
  +0.219 ns, hold +0.018 ns, 541,432 um2 of cells, 123.77 mW, 3.344 m of
  wire, 0.86% of drop, ``mbist_cycles`` 53,262.
* ``clock-report`` passed at ss, tt and ff: ``clk`` skew 0.414, 0.271 and
  0.214 ns, ``axi_clk`` +0.077, +0.003 and +0.009 ns from ``clk``; the skew,
  mean arrival (5.255 ns at ss) and tree cell (1,078) aims open. 245 hold
  buffers and 56 crossing delay cells. Its failing cases failed as they
  must.
* ``make atpg`` wrote 2,646 patterns (SHA-256 088ccbc6…) at 97.87% test
  coverage of 370,898 faults (98.00% of the collapsed list), 133.5 ms at
  20 MHz, in 1,174 s. ND-sram 2,104 faults at the SRAM inputs and 2,694
  needing read data, ND-shift 922. ``atpg-case`` passed.
* ``check-patterns`` passed 4 of 4, with 100 of 100 sampled detected
  faults mismatching and the 8 sampled untestable faults without a
  mismatch; ``prove-untestable`` proved 100 of 100.
* ``check-views`` passed 16 of 16: the largest model differences are
  45.8 ps at ss (``s_axi_wdata[12]`` hold), 25.7 ps at tt and 17.1 ps at
  ff, against 50 ps.
* ``register-slack``: +0.206 ns between registers at ss. ``equiv-final``
  proved 684 of 684 compare points in 19 s, and its failing case found
  its gate.
* ``repair-account``: 12,802 repair cells. ``power-split``: clock network
  13.3, SRAMs 65.1, registers 17.1, logic 13.5 and repair cells 14.8 mW.
* ``check-congestion``: 12, 24 and 24 tracks over at placement and before
  the two detailed routes, open as listed. ``check-floorplan``: the
  datapath density 64.8%, open as listed; every other check passed.
* The IHP bench passed its twelve runs, and its trace agrees with the
  routed netlist on all 20,460 lines. ``make mbist-sequence`` read DONE
  53,264 ``clk`` cycles after the START write, and the whole sequence took
  710.8 us.
* Every other step passed, each failing case failing as it must.

CI (``.ci/run``) passed 16 of 16 steps on a clean clone of commit cf63eff
in 21 minutes, beside the layout of this run.

Release 3.1 checks at commit c7d81f0
------------------------------------

Commit c7d81f0 returns placement, the clock stage and the ECO to release
3.1's, so its ``make signoff`` rebuilds layout-27. It changes the hand-off
models, whose wires now carry the derates, and the test generator, which
counts a fault seen in an unload only where it shows with the scan inputs
unknown, with its failing case ``make atpg-case``. These steps ran on the
clean build of release 3.1 above, in the same clone brought to commit
c7d81f0, with ``THREADS=12`` and an empty ``HOME``: ``views``,
``check-views``, ``check-views-case``, ``atpg-case``, ``check-patterns``,
``check-patterns-case`` and ``clock-report``. The layout, the sign-off
run and the other steps of ``make signoff`` were not run again.

* ``make atpg`` wrote the same pattern file as release 3.1's run (2,711
  patterns, SHA-256 64416f3c…), at 97.87% test coverage of 370,630 faults
  (98.00% collapsed), in 1,046 s. ND-shift rose from 919 to 922 faults.
* ``check-views`` passed 16 of 16. The largest differences of the models
  from the flat run are 45.7 ps at ss (``s_axi_wdata[12]`` hold, 52.5 ps
  before), 27.7 ps at tt and 17.6 ps at ff, against 50 ps. Its failing
  case failed as it must.
* ``atpg-case`` passed 496 of 496 claims on its planted netlist.
* ``check-patterns`` passed 4 of 4: 19,956,897 bits of the good run all
  match, the failing case fails on exactly the flipped bit, 100 of 100
  sampled detected faults mismatch (the named bit seen for 93), and the 8
  sampled untestable faults give no mismatch. Its failing case failed as
  it must.
* ``clock-report`` failed at ss as before: 0.957 ns of ``clk`` skew
  against 0.6 ns.

CI (``.ci/run``) passed 16 of 16 steps on a clean clone of commit
ce1ed15, whose flow and checks equal c7d81f0's, in 25 minutes beside
these steps.

Release 3.1 (layout-27)
-----------------------

``make signoff`` ran on a fresh clone of commit b0abb59 with
``THREADS=8``, beside the locked limits and with an empty ``HOME``. Its
first pass was disturbed: a run of the previous commit, stopped by hand,
still wrote a failed sign-off report into the clone's
``build/signoff/gibli_eq`` before it ended, so the sign-off command
refused that folder. The folder and the step logs were removed and
``make signoff`` ran again in the same clone, which rebuilt nothing of the
layout; the second pass is the one recorded here. Of its 37 steps,
34 passed and 3 failed: ``check-patterns``, ``check-views`` and ``clock-report``.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    SIGNOFF PASS gibli_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 3 passed; not applicable: lock

It reproduced the build of layout-27:

* Every sign-off figure equals layout-27's (``record``): setup +0.275 ns,
  hold +0.019 ns, 540,980 um2 of cells, 123.65 mW, 3.342 m of wire,
  ``mbist_cycles`` 53,262. The layout picture equals the committed one,
  and ``eco/base.sha256`` now records its ``final.def`` and ``final.gds``
  (``ab6bce56…`` and ``5089a78a…``).
* ``make atpg`` wrote 2,711 patterns at 97.87% test coverage of 370,630
  faults (98.00% of the collapsed list), 136.8 ms at 20 MHz.
* ``check-patterns`` failed: the patterns matched bit for bit, and its
  failing case failed on the flipped bit, but of the 100 sampled detected
  faults one gave no mismatch. ``u_canceller/clockgate$_14`` with its
  ``SCE`` stuck at 0 is counted detected by the chain test, since the
  flip-flops behind the gate then do not shift, but those flip-flops start
  unknown in the simulator, so the run read 1,007 unknown bits and no wrong
  one. The generator's claim rests on values that the simulator leaves
  unknown; neither was changed. The 8 sampled untestable faults gave no
  mismatch, and ``prove-untestable`` proved its sample.
* ``check-views`` failed one of 16: the flat timing with the hand-off SDC
  now equals sign-off's at every corner and mode within 1.6 ps, with the
  reference offset shown (6.0 ps at ss, 1.6 ps at tt, 0.2 ps at ff), but
  the ss Liberty model reads hold at three AXI write-data ports up to
  52.5 ps above the flat run (``s_axi_wdata[12]``, 1.502 against
  1.449 ns), against the model tolerance of 50 ps. Those ports have
  about 1.45 ns of hold slack. tt and ff pass.
* ``clock-report`` failed at ss: ``clk`` has 0.957 ns of skew over its
  registers and macros against the check's limit of 0.6 ns, because the
  ECO's two sized output FIFO clock gates stand 450 um from their trees
  (runs/layout-27.rst). tt and ff pass with their aims open, and its
  failing cases failed as they must.
* ``register-slack``: +0.272 ns between registers at ss. ``equiv-final``
  proved 684 of 684 compare points, and ``equiv-final-case`` found the
  changed gate (``_1412_``, in front of ``eq_valid``).
* The IHP bench passed and its trace agrees with the routed netlist on all
  20,460 lines. ``make mbist-sequence`` read DONE 53,264 ``clk`` cycles
  after the START write, and the whole sequence took 710.8 us.
* Every other step passed, each failing case failing as it must, the new
  chain-end case of ``check-floorplan-case`` among them.

CI (``.ci/run``) passed 16 of 16 steps on a clean clone of b0abb59 in
18.2 minutes, and on f9e244c, whose flow is the same, in 17.6 minutes.

Release 3.0 (layout-24)
-----------------------

``make signoff`` ran on a fresh clone of commit 5751d02 with
``THREADS=8``, beside the locked limits and with an empty ``HOME``, in
72 minutes. Release 3.0 has 37 steps: release 2.1's 35, and the
tester's self-test sequence with its failing case. 36 passed and one
failed.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    SIGNOFF PASS gibli_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 4 passed

    36 passed, 1 failed

It reproduced the build of layout-24:

* The layout was rebuilt byte for byte: ``final.def`` and ``final.gds``
  have the SHA-256 that ``eco/base.sha256`` now records (``34cfe4d8…`` and
  ``a1771f67…``), the same ``final.def`` as the build signed off at commit
  33bb37b, and the layout picture equals the committed one. Every sign-off figure equals the build's (``record``): setup
  +0.351 ns, hold +0.020 ns, 551,202 um2 of cells, 126.57 mW, 3.321 m of
  wire, ``mbist_cycles`` 53,262.
* ``make atpg`` wrote 2,625 patterns at 97.74% test coverage (SHA-256
  ``6fe9e8df…``, the same with eight threads as with four).
  ``check-patterns`` matched them bit for bit, its 100 sampled detected
  faults all mismatch and its 8 sampled untestable faults none, and
  ``prove-untestable`` proved 100 of 100 sampled untestable faults.
* ``check-views`` passed 15 of 16 and failed one: at ff_n40C_1v95 the
  hand-off SDC's worst setup slack, on the path from ``prior_valid``,
  is 6.4 ps under sign-off's, against its tolerance of 5 ps. The hand-off
  SDC takes the port budgets from one reference register for all three
  corners, the one that the sign-off helper finds nearest the mean arrival
  at every corner, and its arrival at ff is 6.5 ps off the ff mean, which
  sign-off measures one corner at a time. The step stays failed, and the
  tolerance is not changed.
* ``equiv-final`` proved 684 of 684 compare points. ``equiv-final-case``
  changed ``_1522_`` from ``nor2_1`` into ``nand2_1`` in front of
  ``s_axi_arready``, and the checker found the difference in 39 s of its
  300 s.
* The IHP bench passed 12 of 12 and its trace agrees on all 20,460 lines;
  ``make mbist-sequence`` read DONE 53,264 ``clk`` cycles after the START
  write; the clock report passed at ss, tt and ff with the clock aims open;
  the register-to-register slack is +0.349 ns; the power split adds up to
  126.574 mW.

A first clean run of commit 3fa16f8 passed 34 of its 37 steps. Besides
``check-views``, two failing cases did not fit release 3.0's build: the
four-state case's patch named a register that the controller no longer has,
and the late-leaf case delayed the tree's first ``clkbuf_leaf`` buffer,
which in this tree drives further buffers, so the skew did not move.
Commit 5751d02 brings both cases to the build and changes nothing else.

CI (``.ci/run``) passed 16 of 16 steps on clean clones of 3fa16f8 in
19.5 minutes and of 5b4715b, after the records, in 18.8 minutes.

Release 2.1 (layout-22)
-----------------------

``make signoff`` ran on a fresh clone of commit 86b6b54 with
``THREADS=8``, beside the locked limits and with an empty ``HOME``, in
64 minutes. Release 2.1 has 35 steps: release 2.0's 31, and the repair
account and the power split with their failing cases. All 35 passed.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibli_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 4 passed

    35 passed, 0 failed

It reproduced the README:

* The layout was rebuilt byte for byte: ``final.def`` and ``final.gds``
  have the SHA-256 that ``eco/base.sha256`` records for the build
  (``b1dc5fb9…`` and ``29d58684…``), and the layout picture equals the
  committed one. Every sign-off figure equals the build's but the RTL
  simulation time (``record`` 17 of 17): setup +0.501 ns, hold +0.033 ns,
  501,221 um2 of cells, 120.42 mW, ``clk`` at 4.872 ns with 0.451 ns of
  skew, 3.085 m of wire.
* ``make atpg`` wrote 2,230 patterns at 98.09% test coverage (SHA-256
  ``00ea205b…``). ``check-patterns`` matched them, its 100 sampled
  detected faults all mismatch and its 8 sampled untestable faults none,
  and ``prove-untestable`` proved 100 of 100 sampled untestable faults.
  ``check-views`` passed 16 of 16, the IHP bench 12 of 12 and its trace
  agrees on all 20,460 lines, and the clock report passed at ss, tt and ff
  with the clock aims shown open.
* ``equiv-final`` proved 684 of 684 compare points. ``equiv-final-case``
  changed ``_1103_`` from ``and2_1`` into ``or2_1`` in front of
  ``eq_valid``, and the checker found the difference in 53 s of its 300 s.
* The repair account and the power split equal the build's: 10,999
  repair cells, 179 hold buffers, 177 crossing delay cells, and parts that
  add up to 120.420 mW. Their failing cases failed, as they must.

CI (``.ci/run``) passed 16 of 16 steps on a clean clone of 86b6b54 in
16 minutes, with the unit benches and their failing case now among them.

Release 2.0 (layout-21)
-----------------------

``make signoff`` ran on a fresh clone of commit e5df14f with
``THREADS=8``, beside the locked limits and with an empty ``HOME``, in
58 minutes. Release 2.0 has 31 steps: the metal-only change's steps are
gone, and the clock report now runs on the final database at three
corners, followed by the register-to-register slack. 30 passed and one
failed.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibli_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 4 passed

    30 passed, 1 failed

It reproduced the README:

* The layout was rebuilt byte for byte: ``final.def`` equals the build's,
  and ``final.gds`` has the same SHA-256 (``7fe1eb5c…``). Every sign-off
  figure equals the recorded one (``record`` 17 of 17): setup +0.570 ns,
  hold +0.080 ns, 121.16 mW, ``clk`` at 4.830 ns with 0.397 ns of skew. The
  bench ran ``axi_races`` with ``+loaded``: 100% of lines and branches,
  30 of 30 and 20 of 20 mutants.
* ``make atpg`` wrote the same pattern file (SHA-256 ``54b02064…``) and the
  same coverage report as the build: 2,137 patterns, 98.11%.
  ``check-patterns`` matched all patterns, its 100 sampled detected faults
  all mismatch, and ``prove-untestable`` proved 100 of 100 sampled
  untestable faults. ``check-views`` passed 16 of 16, the IHP trace agrees
  on all 20,460 lines, and the clock report passed at ss, tt and ff with
  the two release 2.0 aims shown open.
* ``equiv-final-case`` failed: it turns the first NAND or NOR that reads
  ``u_canceller/partial_den[10]`` into its dual, and in release 2.0's
  netlist no NAND or NOR reads that bit any more, so the case stopped before
  the check ran. The equivalence check itself passed (``equiv-final``,
  684 of 684 compare points). A variant that takes any bit of the register
  (``partial_den[0]``) left the checker with no answer after 17 minutes in
  the build, so the case is not shown failing on release 2.0 and stays open.

Releases 1.3 and 1.4 (layout-20 and the metal-only change)
-----------------------------------------------------------

``make signoff`` ran on a fresh clone of commit eaa5ae6, which builds both
releases, with ``THREADS=8``, beside the locked limits and with an empty
``HOME``, in 90 minutes. It now has 38 steps: release 1.3's layout and every
check of release 1.2, then the change's synthesis on both kits, its
metal-only stage, the mask check and its failing case, its sign-off, its
scan patterns, its views and their check, and the IHP bench and trace of
the patched bench. All 38 passed.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibli_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_eco.toml -j 8
    PASS  frozen       9 of 9 items passed, 174 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS gibli_eq_eco: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 4 passed

    38 passed, 0 failed

It reproduced the README:

* The release 1.3 base was rebuilt byte for byte: ``final.def`` and
  ``final.gds`` have the SHA-256 recorded in ``eco/base.sha256``, which the
  metal-only stage checks before it starts. The change's ``final.def``
  equals the build folder's, and every sign-off figure of both releases
  equals the README's (setup +0.119 ns, hold +0.084 ns, 127.56 mW, 0 cells
  added, removed, resized or moved). The layout picture equals the
  committed one.
* ``make check-masks`` found mcon, met1, via, met2, via2, met3, via3 and
  met4 changed, li1's shapes changed with its merged geometry equal, and
  every other layer the same. Its failing case with an added li1 box failed.
* ``make atpg`` and ``make atpg-eco`` gave 1,935 and 1,965 patterns at
  98.13% and 98.14% test coverage, in 688 s and 709 s, with the pattern
  files of ``runs/scan_test.rst`` (``9a2affc5…`` and ``d59c3d97…``).
  ``make check-patterns`` matched all 13,159,680 bits of release 1.3's
  patterns, 100 of 100 sampled detected faults mismatched and 8 untestable
  ones did not, and ``make prove-untestable`` proved 100 of 100.
* ``make equiv-final`` proved release 1.3's routed netlist equal to the RTL
  at 684 of 684 compare points.
* The IHP references of both releases passed the twelve bench runs, and
  both workload traces agreed with the sky130 netlists on all 20,460 lines.
* ``make check-views`` and ``make check-views-eco`` passed 16 of 16 each.

The change's mutant check in this run caught 30 of 30 and 19 of 20 control
mutants. The survivor, the case match of ``IRQ_ENABLE`` stuck at 1 in the
write merge, is caught by the ``CTRL`` check of commit a57b712; sign-off's
mutant check alone on that commit caught 30 of 30 and 20 of 20. The whole
``make signoff`` was not run again on a57b712, whose only other changes are
documents and records.

The report lines are in ``runs/excerpts/signoff-eaa5ae6.txt``.

Release 1.2 (layout-18 with the scan test)
-------------------------------------------

``make signoff`` ran on a fresh clone of commit c5968cf, the release 1.2
commit, with ``THREADS=8``, beside the locked limits and with an empty
``HOME``, in 59 minutes. It now also generates the scan patterns, checks them
on the routed netlist with the fault-injection sample, proves a sample of
untestable faults with the equivalence checker, and hands the pattern file,
chain description and coverage report over with the views. All 29 steps
passed.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibli_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 4 passed

    29 passed, 0 failed

It reproduced the README:

* The layout is the build of layout-18 byte for byte (``route.def``,
  ``final.def`` and ``final.v``), the layout picture equals the committed
  one, and every sign-off figure equals release 1.1's (setup +0.173 ns,
  hold +0.074 ns, 126.7 mW).
* ``make atpg`` gave the same figures as ``runs/scan_test.rst``: 2,149
  patterns, test coverage 98.13% (98.68% collapsed), fault coverage 97.88%,
  in 692 s. The pattern file's SHA-256 is the recorded
  ``38c7862a714f722e072fd89d34369293c40fbaa09520d57f9dd4f1250e331cc0``, and
  the chain description and fault list equal the recorded run's. The
  coverage report differed from it only in its run-time line.
* ``make check-patterns``: every one of the 2,149 patterns matches
  (14,400,012 bits, 45 s), the flipped bit is caught alone, 100 of 100
  sampled detected faults mismatch, and 8 untestable faults run over all
  patterns without a mismatch (330 s). ``make prove-untestable`` proved 100
  of 100 sampled untestable faults, and both failing cases failed.
* ``make check-views`` found the chain description equal to the routed
  netlist's chains, and failed on the copy with two flip-flops swapped.

The report lines are in ``runs/excerpts/signoff-c5968cf.txt``.

Commit 30a3ea7
~~~~~~~~~~~~~~

Commit 30a3ea7 keeps the thread count and run time out of the coverage
report. ``make signoff`` ran on a fresh clone of it with the same settings,
in 59 minutes, and passed all 29 steps with ``SIGNOFF PASS gibli_eq: 30
passed``. The layout was again the build of layout-18 byte for byte. All four
scan test files equal those of the build folder's own run of the same
content, the coverage report included (SHA-256 ``1d5b811f…``), and the
pattern file is again ``38c7862a…``. The pattern check matched all 2,149
patterns, 100 of 100 sampled detected faults mismatched, and 100 of 100
sampled untestable faults were proven. The report lines are in
``runs/excerpts/signoff-30a3ea7.txt``.

Release 1.1 (layout-18)
-----------------------

``make signoff`` ran on a fresh clone of commit 7fcb300 with ``THREADS=8``,
beside the locked limits and with an empty ``HOME``, in about 45 minutes.
It built the layout from synthesis to GDS, the ECO included, proved the
routed netlist against the RTL, ran the sign-off command on both levels,
wrote and checked the hand-off views, and ran the project's own checks. The
layout came out the same as the build of layout-18: the same ``final.def``,
byte for byte, and every sign-off figure equal but the simulator's run time.
The record check compared the figures with ``runs/signoff.csv`` and passed.
All 24 steps passed.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibli_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 4 passed

    24 passed, 0 failed

The report lines are in ``runs/excerpts/signoff-7fcb300.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 0.173 / 2.203 / 2.954 ns
   * - setup slack, shift, ss / tt / ff
     - 7.140 / 8.396 / 8.843 ns
   * - hold slack, ss / tt / ff (both modes)
     - 0.397 / 0.178 / 0.074 ns
   * - clk mean arrival at ss / tt / ff (sign-off)
     - 5.96 / 3.26 / 2.16 ns
   * - axi_clk mean arrival at ss / tt / ff (sign-off)
     - 5.87 / 3.24 / 2.15 ns
   * - clk insertion delay and skew, ss / ff (own report)
     - 5.60 / 2.11 ns, 0.383 / 0.216 ns
   * - axi_clk insertion delay and skew, ss / ff
     - 5.57 / 2.11 ns, 0.028 / 0.009 ns
   * - clock skew, port skew, worst clock pin slew (sign-off)
     - 0.548 ns, 0.308 ns, 98 ps
   * - die, core
     - 2,483.5 x 1,599.4 um (3.97 mm\ :sup:`2`, 1.553:1), 2,463.3 x 1,566.7 um
   * - cells from synthesis, placed cells without fill and taps
     - 34,898, 50,815
   * - cell area
     - 529,998 um\ :sup:`2`
   * - wire length
     - 3.35 m
   * - IR drop
     - 0.87% (15.6 mV)
   * - power on the sustained workload
     - 126.7 mW, of which 65.1 mW in the SRAMs and 14.9 mW in the clock
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 100% (30 of 30), 100% (20 of 20)
   * - routed netlist against the RTL (equivalence checker)
     - equivalent, 684 of 684 compare points
   * - IHP reference, cells from synthesis
     - 54,485

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-power-sources``, and its case
     - the ``[power]`` sources equal the layout's strap ends; a moved feed fails
   * - ``check-views``, and its case
     - 15 passed: the standalone SDC gives sign-off's worst setup and hold
       within 0.8 ps at every corner and mode; the Liberty models' port
       slacks lie within 14.8 ps of the flat run's (tolerance 50 ps)
   * - ``check-floorplan``, and its case
     - pass: die aspect 1.553 (1.55 to 1.65), starting utilization 45.3%,
       pins on their edges; the datapath density (56.6%) open as listed in
       ``signoff/pending``
   * - ``check-congestion``, and its case
     - 1 track over at placement, 9 before the first detailed route and 12
       before the last, open as listed; the case fails under an unlisted key
   * - ``clock-report``, and its case
     - pass
   * - ``four-state``, and its case
     - 144 samples of 11 control outputs, none unknown
   * - ``scan-shift``, and its case
     - pass, all eight chains
   * - ``ihp-bench``
     - 12 passed
   * - ``trace-compare``, and its case
     - the IHP and routed sky130 traces agree on all 20,460 lines
   * - ``equiv-final-case``
     - the checker finds the changed gate

Not run here: the layout with other placement seeds, and density fill,
which the configuration does not ask for.

Release 1.1 commit
~~~~~~~~~~~~~~~~~~

``make signoff`` ran again on a fresh clone of commit d0a8ea8, which is
release 1.1, with the same settings, in about 45 minutes. It rebuilt the
same layout (the same ``final.def``, and a layout picture equal to the
committed one), and every figure of the README came out equal:
``SIGNOFF PASS gibli_eq: 30 passed`` with the record check passing, 24 of
24 steps passed, the views check within the same 0.8 and 14.8 ps, the
traces equal on all 20,460 lines, and the same three items open. Of the
sign-off figures only the simulator's run time differs. The report lines
are in ``runs/excerpts/signoff-d0a8ea8.txt``.

Commit d7e5104
~~~~~~~~~~~~~~

Commit d7e5104 adds the trial options of layout-19, off, and its records.
``make signoff`` ran on a fresh clone of it with the same settings, in
about 41 minutes. It rebuilt the same layout (the same ``route.def`` and
``final.def`` as the build of layout-18, byte for byte, and the committed
layout picture), and the figures came out equal to the release's:
``SIGNOFF PASS gibli_eq: 30 passed`` with the record check passing, 24 of
24 steps passed, the traces equal on all 20,460 lines and 684 of 684
compare points proven. The report lines are in
``runs/excerpts/signoff-d7e5104.txt``.

Release 1.0 (layout-16)
-----------------------

``make signoff`` ran on a fresh clone of commit 15c1e1b with
``THREADS=8``, beside the locked limits and with an empty ``HOME``. It built
the layout from synthesis to GDS, the ECO included, proved the routed
netlist against the RTL, ran the sign-off command on both levels, wrote and
checked the hand-off views, and ran the project's own checks. The layout
came out the same as layout-16 (the ECO added 18 cells and resized 7, with
the same slack to the picosecond), and the record check compared its
figures with ``runs/signoff.csv`` and passed. All 24 steps passed.

Verdicts::

    signoff run signoff/gibli_eq.toml -j 8
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibli_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/gibli_eq_ihp.toml --only lock,design,bench,size -j 8
    SIGNOFF PARTIAL gibli_eq_ihp (not signed off): 4 passed

    24 passed, 0 failed

The report lines are in ``runs/excerpts/signoff-15c1e1b.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 0.552 / 2.370 / 3.043 ns
   * - setup slack, shift, ss / tt / ff
     - 7.605 / 8.595 / 8.957 ns
   * - hold slack, ss / tt / ff (both modes)
     - 0.566 / 0.223 / 0.114 ns
   * - clk mean arrival at ss / tt / ff (sign-off)
     - 5.05 / 2.78 / 1.85 ns
   * - clk insertion delay and skew, ss / ff (own report)
     - 4.80 / 1.82 ns, 0.249 / 0.117 ns
   * - axi_clk insertion delay and skew, ss / ff
     - 4.76 / 1.82 ns, 0.014 / 0.007 ns
   * - clock skew, port skew, worst clock pin slew (sign-off)
     - 0.312 ns, 0.164 ns, 94 ps
   * - die, core
     - 2,465.1 x 1,613.0 um (3.98 mm\ :sup:`2`), 2,444.9 x 1,580.3 um
   * - cells from synthesis, placed cells without fill and taps
     - 34,898, 49,073
   * - cell area
     - 523,724 um\ :sup:`2`
   * - wire length
     - 3.09 m
   * - IR drop
     - 0.74% (13.2 mV)
   * - power on the sustained workload
     - 122.8 mW, of which 65.1 mW in the SRAMs and 13.8 mW in the clock
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 100% (30 of 30), 100% (20 of 20)
   * - routed netlist against the RTL (equivalence checker)
     - equivalent, 684 of 684 compare points, 17 s
   * - IHP reference, cells from synthesis
     - 54,485 (51,984 without buffers and ties)

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-power-sources``, and its case
     - the ``[power]`` sources equal the layout's strap ends; a moved feed fails
   * - ``check-views``, and its case
     - 15 passed: 281 LEF pins equal the DEF ports; the standalone SDC gives
       sign-off's worst setup and hold within 2.0 ps at every corner and mode;
       the Liberty models' port slacks lie within 14.5 ps of the flat run's
       (tolerance 50 ps)
   * - ``check-floorplan``, and its case
     - pass, with the die aspect (1.528) and the datapath density (58.4%)
       open as listed in ``signoff/pending``
   * - ``check-congestion``, and its case
     - 0 tracks over at placement; 1 track over before detailed routing,
       open as listed
   * - ``clock-report``, and its case
     - pass
   * - ``four-state``, and its case
     - 144 samples of 11 control outputs, none unknown
   * - ``scan-shift``, and its case
     - all eight chains return the pattern after exactly their length
       (921 or 922 flip-flops on ``clk``, 301 on ``axi_clk``)
   * - ``ihp-bench``
     - 12 passed
   * - ``trace-compare``, and its case
     - the IHP and routed sky130 traces agree on all 20,460 lines
   * - ``equiv-final-case``
     - the checker finds the changed gate

Not run here: the layout with other placement seeds, and density fill,
which the configuration does not ask for.

Release 1.0 commit
~~~~~~~~~~~~~~~~~~

``make signoff`` ran again on a fresh clone of commit 6781043, which is
release 1.0, with the same settings. It rebuilt the same layout, and every
figure of the README came out equal: ``SIGNOFF PASS gibli_eq: 30 passed``
with the record check passing, 24 of 24 steps passed, the views check
within the same 2.0 and 14.5 ps, and the same three items open. Of the
sign-off figures only the simulator's run time differs. The report lines
are in ``runs/excerpts/signoff-6781043.txt``.
