# Read PARAMS.REVISION as 0, not 2
s/localparam logic \[7:0\] REVISION = 8'd2;/localparam logic [7:0] REVISION = 8'd0;/
