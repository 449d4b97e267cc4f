Layout 29: the clk tree balanced on sign-off's parasitics
=========================================================

Release 3.1 (layout-27) failed the project's clock report at ss: its
``clk`` tree spread over 0.957 ns on sign-off's parasitics, against the
report's limit of 0.6 ns. Layout-29 is the set of trials that mended it,
all from release 3.1's netlist, placement, clock stage and route (the
clean build of commit c7d81f0). The trials were judged by the partial
sign-off (``routing``, ``antenna``, ``slack``, ``clocks`` and
``electrical``) and the clock report on its parasitics. The flow of
layout-29d was committed (cf63eff), and its clean run is layout-29, the
layout of release 3.2.

Where the spread came from
--------------------------

On sign-off's parasitics of layout-27's route the ``clk`` sinks spread
over 0.864 ns (0.957 ns after the ECO). The builder's own report already
read 0.667 ns on estimates (CTS-0912), since its skew limit binds only
registers that exchange data, and the route added the rest branch by
branch: the per-sink difference between the clock stage's estimates and
sign-off's arrivals had a spread of 0.09 ns, up to +0.32 ns. The latest
branches were the output FIFO gates (``sdlclkp_1`` gates driving a
``clkbuf_16`` up to 190 um away, up to +0.60 ns from the mean) and a deep
branch under the channel store's bank 3 read flip-flops (+0.45 ns); the
earliest were about thirty canceller gates (-0.29 ns).

Tried at the clock stage
------------------------

Each of these is a run of the clock stage alone on release 3.1's
placement, read on estimates at ss with the clock report.

.. list-table::
   :header-rows: 1

   * - trial
     - clk skew, mean, tree cells
     - result
   * - the builder as released
     - 0.687 ns, 4.418 ns, 1,006
     - reference
   * - ``-no_timing`` (no skew spent on timing)
     - 0.623 ns, 4.225 ns, 906
     - the builder's own skew fell only from 667 to 649 ps
   * - ``-no_timing -max_skew 0.15``
     - 0.623 ns, 4.225 ns, 906
     - no change
   * - the clock gates marked as leaves of the tree (``sdlclkp_4``)
     - 0.404 to 0.442 ns, 3.98 to 4.34 ns, 540 to 561
     - each gate then drives its 13 to 16 flip-flops directly: 2,979
       register clock pins over 0.25 ns of slew, up to 0.56 ns
   * - estimates from the kit's maximum extraction rules
     - \-
     - the estimates' per-sink difference from sign-off widened from
       0.091 to 0.110 ns, so the clock stage kept its wire values

The router's own extraction with the same rules read layout-27's final
tree at 0.860 ns where sign-off read 0.957 ns, which is why the router's
tree repair on its extraction had missed (layout-28). So the balance
works on sign-off's own parasitics of the route, which the ECO already
reads.

Tried at the ECO
----------------

Each trial ran the ECO on layout-27's route with eight threads and was
signed off in part. Skews are the clock report's at ss; "foretold" is the
balance's own figure before the new wires are routed, in late arrival.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - clk skew at ss
     - result
   * - (no layout)
     - sizing tree cells one step, each change timed on sign-off's
       parasitics
     - 0.864 to 0.828 ns foretold
     - the late cells had no room beside them to grow
   * - layout-29a
     - slow gates buffered in place; 42 branches moved: late ones take
       their clock from the net above their driver, early ones get a
       ``clkbuf_2`` in front
     - 0.357 foretold, 0.620 ns
     - a moved branch's new wire slowed the net it joined: lifting
       ``clkbuf_9_8_0_clk`` onto ``clkbuf_7_5_0_clk``'s net made that
       stage 0.29 ns slower and 16 leaves 0.25 ns later
   * - layout-29b
     - as 29a, a late branch moved only where the net above passes within
       60 um
     - 0.619 foretold, 0.762 ns
     - four leaves moved onto ``clkbuf_9_15_0_clk``'s net slowed it by
       0.21 ns, and the two leaves left under it came 0.58 ns late
   * - layout-29c
     - slow gates buffered; no branch moved up; 35 branches get one or
       two ``clkbuf_2`` in front, toward the latest sink
     - 0.380 foretold, 0.489 ns (0.288 at tt, 0.214 at ff)
     - the clock report failed ``axi_clk``, 0.409 ns before ``clk``
   * - layout-29d
     - as 29c, with delay cells at ``axi_clk``'s root for the crossing
       registers' new mean (3 ``clkbuf_2``)
     - 0.380 foretold, 0.413 ns (0.266 at tt, 0.212 at ff)
     - kept (release 3.2)

A pass of layout-29a's kind on layout-29a itself was started and stopped,
since 29c had shown that delay cells alone reach the limit.

Layout-29 (release 3.2)
-----------------------

``make signoff`` on a clean clone of commit cf63eff rebuilt the route
bit for bit (the same ``route.odb`` as release 3.1's clean build), and
its ECO made the same balance as layout-29d: the output FIFO gates
``u_out/clockgate$_1`` and ``$_4``, at 0.783 and 0.729 ns of slew on
their nets with no room in their rows to grow, each got a ``clkbuf_4``
behind them, which took their branches from +0.60 and +0.55 ns to about
+0.25 ns after the mean on the timer; 35 branches got a ``clkbuf_2`` in front, from
``clkbuf_leaf_0_clk``, which carries half the tree, down to single gates;
and ``axi_clk`` got three at its root. The balance foretold 0.380 ns of
skew from 0.754. Its setup repair then took another step than layout-29d's
(tools notes, Tree builder), and the ECO added 164 cells in all, the
balance's 40 among them (144 in its first round, 27 of them hold buffers),
where layout-29d's added 753.
Each round closed its antennas at the first detailed route.

.. list-table:: Clock report, layout-29, sign-off's parasitics
   :header-rows: 1

   * - corner
     - clk min / mean / max (ns)
     - clk skew (ns)
     - axi_clk mean (ns), against clk
   * - ss_100C_1v60
     - 5.074 / 5.255 / 5.488
     - 0.414 (layout-27: 0.957)
     - 5.332, +0.077
   * - tt_025C_1v80
     - 2.809 / 2.921 / 3.079
     - 0.271 (0.551)
     - 2.924, +0.003
   * - ff_n40C_1v95
     - 1.823 / 1.909 / 2.037
     - 0.214 (0.369)
     - 1.918, +0.009

The clock report passes at every corner, with the skew aim of 0.30 ns
(ss), the mean arrival aim of 4.0 ns and the tree cell aim of 900 (1,078:
1,043 in ``clk``'s tree, 35 in ``axi_clk``'s) open. The layout has 245 hold
buffers and 56 crossing delay cells. Sign-off, with the record taken from
this build: setup +0.219 ns and hold +0.018 ns, 541,432 um2 of cells,
123.77 mW, 3.344 m of wire (layout-27: +0.275 ns, +0.019 ns, 540,980 um2,
123.65 mW, 3.342 m). The worst setup path at ss runs in the canceller,
from ``queue_head[9]`` to ``slot_u_i[0][4][8]``.

Not kept or not run
-------------------

Moving late branches up the tree (layouts 29a and 29b) is not in the flow.
A second balance on the ECO's own result was not run. Layout-29d was
signed off in part only; its setup slack was +0.048 ns, its worst path the
``cell_valid`` input into the loader through three of its hold buffers.
