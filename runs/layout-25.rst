Layout 25: the wrappers' hold path in test mode, and the register block
========================================================================

Layout 24 signed off, but its scan test reached 97.74% against the 98%
that release 3.0 must reach, with 1,750 undetected faults on the read
flip-flops' hold path in the ten wrappers (design review row R7-6). Commit
4d98957 holds a selected macro's read flip-flops in test mode, so that the
patterns reach that path. Synthesis of that RTL gives 38,413 cells, 297
fewer than commit c2f5977, most of the difference in units that did not
change, and the outline derived from it is 2,510.2 x 1,615.7 um. The
builds ran with eight threads.

Placement of the new netlist
----------------------------

With the flow's settings the placer put the register block at the north
end of the gap before the prior column, as in release 2.1, where layout 24
had it between the prior macros. Its nets to the AXI pins above the east
strip and to the self-test controller overflowed the north die margin
above the north prior macro.

.. list-table::
   :header-rows: 1

   * - build
     - register block
     - overflow at placement (seeds 1, 2, 3)
     - route stage, first and last global route
     - note
   * - layout-25
     - free
     - 481, 253, 2,039
     - 200 and 5
     - setup +0.520 ns and hold +0.029 ns after the route stage
   * - layout-26
     - held to the north half of the east strip (unit region, reviewed in
       rows R9-1 to R9-7)
     - 2, 284, 9
     - 51 and 52
     - setup +0.054 ns after the route stage; 53 pins over the slew limit
       before the ECO

Layout-26's register block sat beside its pins, 1,574 of its cells held in
the box, but its nets to the canceller's coefficients and to the core ran
across the strip into the channel. The ECO's 150 buffers for their slew
took its incremental global route to 337 tracks over at 312 edges, and
its detailed route went on at 18 to 29 violations, at the west corner of
the north prior macro (1,931 to 1,937 um, 887 to 902 um), over 79 starts,
and was stopped. The region is not kept.

Layout-25's own ECO
-------------------

Rebuilt with the flow's settings (the same placement, 481 tracks over), the
route stage closed both detailed routes with no violation, at +0.520 ns
of setup. Before the ECO, sign-off found 131 pins over the slew limit, the
worst on antenna diodes and the register block's repair buffers (2.084 ns
at ss against 0.75). The ECO added 148 cells and resized 49, its
incremental global route went 79 tracks over at 78 edges, and its detailed
route went on at 5 to 16 violations at the north-east corner of the north
prior macro (2,353 to 2,358 um, 1,583 to 1,590 um), where the nets from
the register block in the gap cross to the AXI pins over the strip. It was
stopped after 120 starts.

Decision
--------

Neither layout of the netlist with the wrappers' test-mode hold finished
its ECO, and a third, with the register block held between the prior
macros where layout 24 had it, overflowed by 3,155 and 1,837 tracks at
placement (seeds 1 and 2). The RTL change reshuffles the whole synthesized
netlist (every unit's cell count moved), so its placement cannot be held
to layout 24's. Release 3.0 takes the change back (commit cea1252) and is
layout 24, whose scan test stays at 97.74% against the 98% that release
3.0 must reach (``atpg_test_coverage`` in ``signoff/pending``). Simulating
more patterns back to back for the shift faults cannot close the gap: all
1,006 of them would bring 98.01%, and the 24 patterns of the flow already
take 1,466 s of the generator's 2,055 s.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - placement
     - route stage
     - ECO
   * - layout-24
     - c2f5977 RTL, 33bb37b flow
     - 8 tracks over
     - 24 and 15 tracks over, +0.226 ns
     - 63 cells, route closed; SIGNOFF PASS
   * - layout-25
     - 4d98957
     - 481
     - 200 and 5, +0.520 ns
     - 148 cells, route stopped at 5 to 16 violations
   * - layout-26
     - 4d98957, register block in the strip
     - 2
     - 51 and 52, +0.054 ns
     - 150 cells, route stopped at 18 to 29 violations
   * - layout-26b (trial)
     - 4d98957, register block between the prior macros
     - 3,155 and 1,837 (seeds 1 and 2)
     - not run
     - not run
