# Clock report with one leaf delayed

# Two delay cells of about 0.8 ns each at ss in front of the first leaf
# buffer of clk must break the limit of 0.6 ns of skew.
set clock_report_edit {
  set late_leaf [lindex [concat [get_cells -quiet clkbuf_leaf_*_clk] [get_cells -quiet clk_leaf_clk_*]] 0]
  unset_dont_touch [get_nets -of_objects [get_pins [get_full_name $late_leaf]/A]]
  foreach step {1 2} {
    insert_buffer -load_pins [get_pins [get_full_name $late_leaf]/A] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 \
      -buffer_name late_leaf -net_name late_leaf
  }
}
