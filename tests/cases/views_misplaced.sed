# Move the port of cell_data[0] to met4 in the abstract
/^  PIN cell_data\[0\]$/,/^  END cell_data\[0\]$/s/^      LAYER met3 ;$/      LAYER met4 ;/

# Count the AXI budgets from the clock pin, as before the tree
s/^set axi \[list -clock axi_clk -reference_pin .*\]$/set axi [list -clock axi_clk]/
