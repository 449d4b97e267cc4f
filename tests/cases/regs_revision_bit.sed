# Read PARAMS.REVISION as 1, not 3
s/localparam logic \[7:0\] REVISION = 8'd3;/localparam logic [7:0] REVISION = 8'd1;/
