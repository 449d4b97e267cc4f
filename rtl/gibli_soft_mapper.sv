// Gibli-EQ soft mapper

module gibli_soft_mapper
  import gibli_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [1:0]              modulation,
  input  logic                    in_valid,
  input  logic [47:0]             in_llr,
  input  logic [CARRIER_BITS-1:0] in_carrier,
  output logic                    out_valid,
  output logic [ENTRY_BITS-1:0]   out_entry,
  output logic [CARRIER_BITS-1:0] out_carrier
);

  // Map one LLR to its soft bit
  function automatic logic signed [6:0] soft_bit(input logic signed [5:0] llr);
    logic [5:0] magnitude;
    logic [6:0] level;
    magnitude = llr[5] ? 6'(-llr) : 6'(llr);
    case (magnitude)
      6'd0:    level = 7'd0;
      6'd1:    level = 7'd16;
      6'd2:    level = 7'd30;
      6'd3:    level = 7'd41;
      6'd4:    level = 7'd49;
      6'd5:    level = 7'd54;
      6'd6:    level = 7'd58;
      6'd7:    level = 7'd60;
      6'd8:    level = 7'd62;
      default: level = 7'd63;
    endcase
    return llr[5] ? -$signed(level) : $signed(level);
  endfunction

  // Select the constants of the modulation
  logic [5:0]  outer_gain;
  logic [19:0] outer_moment;
  logic [3:0]  outer_shift;
  logic [9:0]  mean_scale;
  logic [14:0] variance_scale;

  always_comb begin
    case (modulation)
      MOD_QPSK: begin
        outer_gain = 6'd1;
        outer_moment = 20'd4096;
        outer_shift = 4'd7;
        mean_scale = 10'd724;
        variance_scale = 15'd16384;
      end
      MOD_QAM16: begin
        outer_gain = 6'd2;
        outer_moment = 20'd16384;
        outer_shift = 4'd8;
        mean_scale = 10'd324;
        variance_scale = 15'd3277;
      end
      MOD_QAM64: begin
        outer_gain = 6'd4;
        outer_moment = 20'd65536;
        outer_shift = 4'd9;
        mean_scale = 10'd158;
        variance_scale = 15'd780;
      end
      default: begin
        outer_gain = 6'd8;
        outer_moment = 20'd262144;
        outer_shift = 4'd10;
        mean_scale = 10'd79;
        variance_scale = 15'd193;
      end
    endcase
  end

  // Delay valid and carrier tag
  logic [MAPPER_LATENCY-1:0] valid_stage;
  logic [CARRIER_BITS-1:0]   carrier_stage [MAPPER_LATENCY];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[MAPPER_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    carrier_stage[0] <= in_carrier;
    for (int stage = 1; stage < MAPPER_LATENCY; stage++) begin
      carrier_stage[stage] <= carrier_stage[stage - 1];
    end
  end

  // Stage 1: look up the soft bits
  logic signed [6:0] soft_s1 [8];

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      soft_s1[bit_index] <= soft_bit(in_llr[6 * bit_index +: 6]);
    end
  end

  // Run stages 2 to 5 once per axis
  // The I axis takes label bits 0, 2, 4 and 6 as soft bits 1 to 4, and the Q axis bits 1, 3, 5 and 7.
  logic signed [10:0] mean_s4 [2];
  logic signed [20:0] moment_s4 [2];
  logic [19:0]        variance_s5 [2];
  logic signed [20:0] mean_scaled_s5 [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis

    logic signed [6:0] soft1_s1;
    logic signed [6:0] soft2_s1;
    logic signed [6:0] soft3_s1;
    logic signed [6:0] soft4_s1;

    assign soft1_s1 = soft_s1[axis];
    assign soft2_s1 = soft_s1[axis + 2];
    assign soft3_s1 = soft_s1[axis + 4];
    assign soft4_s1 = soft_s1[axis + 6];

    // Stage 2: take the innermost step
    logic signed [8:0]  gain3;
    logic signed [15:0] product3;
    logic signed [9:0]  level3;
    logic signed [17:0] moment3;
    logic signed [6:0]  soft1_s2;
    logic signed [6:0]  soft2_s2;
    logic signed [10:0] gain2_s2;
    logic signed [18:0] moment2_s2;

    assign gain3 = 9'sd128 + 9'(soft4_s1);
    assign product3 = soft3_s1 * gain3;
    assign level3 = 10'((product3 + 16'sd32) >>> 6);
    assign moment3 = 18'sd20480 + 18'(soft4_s1 * 18'sd256);

    always_ff @(posedge clk) begin
      soft1_s2 <= soft1_s1;
      soft2_s2 <= soft2_s1;
      case (modulation)
        MOD_QPSK: begin
          gain2_s2 <= '0;
          moment2_s2 <= '0;
        end
        MOD_QAM16: begin
          gain2_s2 <= 11'sd64;
          moment2_s2 <= 19'sd4096;
        end
        MOD_QAM64: begin
          gain2_s2 <= 11'sd128 + 11'(soft3_s1);
          moment2_s2 <= 19'sd20480 + 19'(soft3_s1 * 19'sd256);
        end
        default: begin
          gain2_s2 <= 11'sd256 + level3;
          moment2_s2 <= 19'sd65536 + 19'(level3 * 19'sd512) + moment3;
        end
      endcase
    end

    // Stage 3: take the step of soft bit 2
    // QPSK enters with a zero gain, so this step leaves the outer constants.
    logic signed [17:0] product2;
    logic signed [10:0] level2;
    logic signed [6:0]  soft1_s3;
    logic signed [11:0] gain1_s3;
    logic signed [10:0] level2_s3;
    logic signed [18:0] moment2_s3;

    assign product2 = soft2_s2 * gain2_s2;
    assign level2 = 11'((product2 + 18'sd32) >>> 6);

    always_ff @(posedge clk) begin
      soft1_s3 <= soft1_s2;
      gain1_s3 <= 12'($signed({1'b0, outer_gain, 6'd0}) + 13'(level2));
      level2_s3 <= level2;
      moment2_s3 <= moment2_s2;
    end

    // Stage 4: form the mean level and the outer second moment
    logic signed [18:0] product1;
    logic signed [21:0] level2_moment;

    assign product1 = soft1_s3 * gain1_s3;
    assign level2_moment = 22'(level2_s3) <<< outer_shift;

    always_ff @(posedge clk) begin
      mean_s4[axis] <= 11'((product1 + 19'sd32) >>> 6);
      moment_s4[axis] <= 21'($signed({1'b0, outer_moment}) + level2_moment + 22'(moment2_s3));
    end

    // Stage 5: form the variance and the scaled mean
    // The variance is at least 127 for every input, so it is not clipped at zero.
    always_ff @(posedge clk) begin
      variance_s5[axis] <= 20'(moment_s4[axis] - 21'(mean_s4[axis] * mean_s4[axis]));
      mean_scaled_s5[axis] <= mean_s4[axis] * $signed({1'b0, mean_scale});
    end

  end

  // Stage 6: code the variance and saturate the means
  logic [15:0]       variance_sum;
  logic [30:0]       variance_scaled;
  logic [12:0]       variance_code;
  logic signed [9:0] mean_i;
  logic signed [9:0] mean_q;

  assign variance_sum = 16'((21'(variance_s5[0]) + 21'(variance_s5[1])) >> 6);
  assign variance_scaled = variance_sum * variance_scale;
  assign variance_code = 13'((variance_scaled + 31'd131072) >> 18);
  assign mean_i = 10'((mean_scaled_s5[0] + 21'sd2048) >>> 12);
  assign mean_q = 10'((mean_scaled_s5[1] + 21'sd2048) >>> 12);

  // Clip a mean to 6 bits
  function automatic logic [5:0] clip_mean(input logic signed [9:0] value);
    if (value > 10'sd31) begin
      return 6'h1f;
    end
    if (value < -10'sd32) begin
      return 6'h20;
    end
    return value[5:0];
  endfunction

  always_ff @(posedge clk) begin
    out_entry[15:12] <= (variance_code > 13'd15) ? 4'd15 : variance_code[3:0];
    out_entry[11:6] <= clip_mean(mean_q);
    out_entry[5:0] <= clip_mean(mean_i);
  end

  assign out_valid = valid_stage[MAPPER_LATENCY-1];
  assign out_carrier = carrier_stage[MAPPER_LATENCY-1];

endmodule
