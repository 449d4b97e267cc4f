# Read PARAMS.REVISION as 3, not 1
s/localparam logic \[7:0\] REVISION = 8'd1;/localparam logic [7:0] REVISION = 8'd3;/
