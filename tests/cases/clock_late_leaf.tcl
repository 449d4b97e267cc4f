# Clock report with one leaf delayed

# Two delay cells of about 0.8 ns each at ss in front of the first leaf
# buffer of clk that drives registers must break the limit of 0.6 ns of
# skew.
set clock_report_edit {
  # Take the first leaf buffer that drives registers, not further buffers,
  # since the builder also names some inner buffers as leaves
  set late_leaf ""
  foreach leaf [concat [get_cells -quiet clkbuf_leaf_*_clk] [get_cells -quiet clk_leaf_clk_*]] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/X]] -filter "direction == input"]
    set buffered 0
    foreach load $loads {
      if {[string match *clkbuf* [get_property [get_cells -of_objects $load] ref_name]]} {
        set buffered 1
      }
    }
    if {!$buffered && [llength $loads] > 0} {
      set late_leaf $leaf
      break
    }
  }
  unset_dont_touch [get_nets -of_objects [get_pins [get_full_name $late_leaf]/A]]
  foreach step {1 2} {
    insert_buffer -load_pins [get_pins [get_full_name $late_leaf]/A] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 \
      -buffer_name late_leaf -net_name late_leaf
  }
}
