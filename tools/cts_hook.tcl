# Clock tree evening after the builder

# Even out the standing trees by skew alone
# The builder's -max_skew holds only its own balancing, and left 0.69 ns
# over the clk registers and macros of layout-27 on estimates. With the slow
# gates sized, six rounds judged by skew alone took that to 0.38 ns. The
# register pins keep the builder's slew aim, since without -max_slew the
# leaves took the looser aim of the inner nets and four canceller pins
# missed sign-off's 150 ps at tt on layout-28a.
repair_clock_tree -max_skew 0.3 -max_slew 0.2 -no_timing -rounds 6 -more_rounds
