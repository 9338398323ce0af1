// ============================================================================
// xpm_sine_cosine.sv  Sine and cosine of the five half angles
// ============================================================================

module xpm_sine_cosine
  import xpm_pkg::*;
#(
  localparam int HALF_ANGLES    = 5,
  localparam int NEGATED_ANGLES = 3
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic [3*ANGLE_WIDTH-1:0]              angle,
  input  logic [2*ANGLE_WIDTH-1:0]              angle_sum,
  input  logic                                  angle_valid,

  output logic [HALF_ANGLES*COEFF_WIDTH-1:0]    cosine,
  output logic [HALF_ANGLES*COEFF_WIDTH-1:0]    sine,
  output logic [NEGATED_ANGLES*COEFF_WIDTH-1:0] negated_cosine,
  output logic [NEGATED_ANGLES*COEFF_WIDTH-1:0] negated_sine,
  output logic                                  valid
);

  // ==========================================================================
  // Quarter wave, T[i] = round(16384 sin(pi i / 128)) and T[i+1] - T[i]
  // ==========================================================================

  function automatic logic [14:0] quarter_wave(input logic [6:0] index);
    case (index)
      7'd0:    quarter_wave = 15'd0;
      7'd1:    quarter_wave = 15'd402;
      7'd2:    quarter_wave = 15'd804;
      7'd3:    quarter_wave = 15'd1205;
      7'd4:    quarter_wave = 15'd1606;
      7'd5:    quarter_wave = 15'd2006;
      7'd6:    quarter_wave = 15'd2404;
      7'd7:    quarter_wave = 15'd2801;
      7'd8:    quarter_wave = 15'd3196;
      7'd9:    quarter_wave = 15'd3590;
      7'd10:   quarter_wave = 15'd3981;
      7'd11:   quarter_wave = 15'd4370;
      7'd12:   quarter_wave = 15'd4756;
      7'd13:   quarter_wave = 15'd5139;
      7'd14:   quarter_wave = 15'd5520;
      7'd15:   quarter_wave = 15'd5897;
      7'd16:   quarter_wave = 15'd6270;
      7'd17:   quarter_wave = 15'd6639;
      7'd18:   quarter_wave = 15'd7005;
      7'd19:   quarter_wave = 15'd7366;
      7'd20:   quarter_wave = 15'd7723;
      7'd21:   quarter_wave = 15'd8076;
      7'd22:   quarter_wave = 15'd8423;
      7'd23:   quarter_wave = 15'd8765;
      7'd24:   quarter_wave = 15'd9102;
      7'd25:   quarter_wave = 15'd9434;
      7'd26:   quarter_wave = 15'd9760;
      7'd27:   quarter_wave = 15'd10080;
      7'd28:   quarter_wave = 15'd10394;
      7'd29:   quarter_wave = 15'd10702;
      7'd30:   quarter_wave = 15'd11003;
      7'd31:   quarter_wave = 15'd11297;
      7'd32:   quarter_wave = 15'd11585;
      7'd33:   quarter_wave = 15'd11866;
      7'd34:   quarter_wave = 15'd12140;
      7'd35:   quarter_wave = 15'd12406;
      7'd36:   quarter_wave = 15'd12665;
      7'd37:   quarter_wave = 15'd12916;
      7'd38:   quarter_wave = 15'd13160;
      7'd39:   quarter_wave = 15'd13395;
      7'd40:   quarter_wave = 15'd13623;
      7'd41:   quarter_wave = 15'd13842;
      7'd42:   quarter_wave = 15'd14053;
      7'd43:   quarter_wave = 15'd14256;
      7'd44:   quarter_wave = 15'd14449;
      7'd45:   quarter_wave = 15'd14635;
      7'd46:   quarter_wave = 15'd14811;
      7'd47:   quarter_wave = 15'd14978;
      7'd48:   quarter_wave = 15'd15137;
      7'd49:   quarter_wave = 15'd15286;
      7'd50:   quarter_wave = 15'd15426;
      7'd51:   quarter_wave = 15'd15557;
      7'd52:   quarter_wave = 15'd15679;
      7'd53:   quarter_wave = 15'd15791;
      7'd54:   quarter_wave = 15'd15893;
      7'd55:   quarter_wave = 15'd15986;
      7'd56:   quarter_wave = 15'd16069;
      7'd57:   quarter_wave = 15'd16143;
      7'd58:   quarter_wave = 15'd16207;
      7'd59:   quarter_wave = 15'd16261;
      7'd60:   quarter_wave = 15'd16305;
      7'd61:   quarter_wave = 15'd16340;
      7'd62:   quarter_wave = 15'd16364;
      7'd63:   quarter_wave = 15'd16379;
      default: quarter_wave = 15'd16384;
    endcase
  endfunction

  function automatic logic [8:0] quarter_step(input logic [5:0] index);
    case (index)
      6'd0:    quarter_step = 9'd402;
      6'd1:    quarter_step = 9'd402;
      6'd2:    quarter_step = 9'd401;
      6'd3:    quarter_step = 9'd401;
      6'd4:    quarter_step = 9'd400;
      6'd5:    quarter_step = 9'd398;
      6'd6:    quarter_step = 9'd397;
      6'd7:    quarter_step = 9'd395;
      6'd8:    quarter_step = 9'd394;
      6'd9:    quarter_step = 9'd391;
      6'd10:   quarter_step = 9'd389;
      6'd11:   quarter_step = 9'd386;
      6'd12:   quarter_step = 9'd383;
      6'd13:   quarter_step = 9'd381;
      6'd14:   quarter_step = 9'd377;
      6'd15:   quarter_step = 9'd373;
      6'd16:   quarter_step = 9'd369;
      6'd17:   quarter_step = 9'd366;
      6'd18:   quarter_step = 9'd361;
      6'd19:   quarter_step = 9'd357;
      6'd20:   quarter_step = 9'd353;
      6'd21:   quarter_step = 9'd347;
      6'd22:   quarter_step = 9'd342;
      6'd23:   quarter_step = 9'd337;
      6'd24:   quarter_step = 9'd332;
      6'd25:   quarter_step = 9'd326;
      6'd26:   quarter_step = 9'd320;
      6'd27:   quarter_step = 9'd314;
      6'd28:   quarter_step = 9'd308;
      6'd29:   quarter_step = 9'd301;
      6'd30:   quarter_step = 9'd294;
      6'd31:   quarter_step = 9'd288;
      6'd32:   quarter_step = 9'd281;
      6'd33:   quarter_step = 9'd274;
      6'd34:   quarter_step = 9'd266;
      6'd35:   quarter_step = 9'd259;
      6'd36:   quarter_step = 9'd251;
      6'd37:   quarter_step = 9'd244;
      6'd38:   quarter_step = 9'd235;
      6'd39:   quarter_step = 9'd228;
      6'd40:   quarter_step = 9'd219;
      6'd41:   quarter_step = 9'd211;
      6'd42:   quarter_step = 9'd203;
      6'd43:   quarter_step = 9'd193;
      6'd44:   quarter_step = 9'd186;
      6'd45:   quarter_step = 9'd176;
      6'd46:   quarter_step = 9'd167;
      6'd47:   quarter_step = 9'd159;
      6'd48:   quarter_step = 9'd149;
      6'd49:   quarter_step = 9'd140;
      6'd50:   quarter_step = 9'd131;
      6'd51:   quarter_step = 9'd122;
      6'd52:   quarter_step = 9'd112;
      6'd53:   quarter_step = 9'd102;
      6'd54:   quarter_step = 9'd93;
      6'd55:   quarter_step = 9'd83;
      6'd56:   quarter_step = 9'd74;
      6'd57:   quarter_step = 9'd64;
      6'd58:   quarter_step = 9'd54;
      6'd59:   quarter_step = 9'd44;
      6'd60:   quarter_step = 9'd35;
      6'd61:   quarter_step = 9'd24;
      6'd62:   quarter_step = 9'd15;
      default: quarter_step = 9'd5;
    endcase
  endfunction

  // ==========================================================================
  // Quadrant fold, table and partial products, edge 13
  // ==========================================================================

  logic [ANGLE_WIDTH-1:0]             angle1;
  logic [ANGLE_WIDTH-1:0]             angle2;
  logic [ANGLE_WIDTH-1:0]             angle3;
  logic [ANGLE_WIDTH-1:0]             angle_plus;
  logic [ANGLE_WIDTH-1:0]             angle_minus;
  logic [HALF_ANGLES*ANGLE_WIDTH-1:0] half_angle;

  assign angle1                    = angle[0 +: ANGLE_WIDTH];
  assign angle2                    = angle[ANGLE_WIDTH +: ANGLE_WIDTH];
  assign angle3                    = angle[2*ANGLE_WIDTH +: ANGLE_WIDTH];
  assign {angle_minus, angle_plus} = angle_sum;

  // Half angles theta1, theta1 + theta0, theta1 - theta0, theta2 and theta3
  assign half_angle = {angle3, angle2, angle_minus, angle_plus, angle1};

  // The product of step and fraction is split at fraction bit 4 and summed
  // at edge 14, so that the table's fan-out and a full product never share
  // one edge.
  logic [5:0]  table_index [HALF_ANGLES];
  logic [3:0]  fraction_low [HALF_ANGLES];
  logic [3:0]  fraction_high [HALF_ANGLES];
  logic [8:0]  sine_step [HALF_ANGLES];
  logic [8:0]  cosine_step [HALF_ANGLES];
  logic [1:0]  quadrant [HALF_ANGLES];
  logic [14:0] sine_base [HALF_ANGLES];
  logic [14:0] cosine_base [HALF_ANGLES];
  logic [12:0] sine_low [HALF_ANGLES];
  logic [12:0] sine_high [HALF_ANGLES];
  logic [12:0] cosine_low [HALF_ANGLES];
  logic [12:0] cosine_high [HALF_ANGLES];
  logic        table_valid;

  always_comb begin
    for (int index = 0; index < HALF_ANGLES; index++) begin
      table_index[index]   = half_angle[ANGLE_WIDTH*index + 8 +: 6];
      fraction_low[index]  = half_angle[ANGLE_WIDTH*index +: 4];
      fraction_high[index] = half_angle[ANGLE_WIDTH*index + 4 +: 4];
      sine_step[index]     = quarter_step(table_index[index]);
      cosine_step[index]   = quarter_step(6'd63 - table_index[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < HALF_ANGLES; index++) begin
      quadrant[index]    <= half_angle[ANGLE_WIDTH*index + 14 +: 2];
      sine_base[index]   <= quarter_wave({1'b0, table_index[index]});
      cosine_base[index] <= quarter_wave(7'd64 - 7'(table_index[index]));
      sine_low[index]    <= 13'(sine_step[index]) * 13'(fraction_low[index]);
      sine_high[index]   <= 13'(sine_step[index]) * 13'(fraction_high[index]);
      cosine_low[index]  <= 13'(cosine_step[index]) * 13'(fraction_low[index]);
      cosine_high[index] <= 13'(cosine_step[index]) * 13'(fraction_high[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= angle_valid;
    end
  end

  // ==========================================================================
  // Interpolation and rounding to Q1.10, edge 14
  // ==========================================================================

  logic [16:0] sine_product [HALF_ANGLES];
  logic [16:0] cosine_product [HALF_ANGLES];
  logic [14:0] sine_value [HALF_ANGLES];
  logic [14:0] cosine_value [HALF_ANGLES];
  logic [1:0]  quadrant_late [HALF_ANGLES];
  logic [10:0] sine_rounded [HALF_ANGLES];
  logic [10:0] cosine_rounded [HALF_ANGLES];
  logic        rounded_valid;

  always_comb begin
    for (int index = 0; index < HALF_ANGLES; index++) begin
      sine_product[index]   = 17'(sine_low[index]) + {sine_high[index], 4'd0};
      cosine_product[index] = 17'(cosine_low[index]) + {cosine_high[index], 4'd0};
      sine_value[index]     = sine_base[index] + 15'(sine_product[index] >> 8);
      cosine_value[index]   = cosine_base[index] - 15'(cosine_product[index] >> 8);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < HALF_ANGLES; index++) begin
      quadrant_late[index]  <= quadrant[index];
      sine_rounded[index]   <= 11'((sine_value[index] + 15'd8) >> 4);
      cosine_rounded[index] <= 11'((cosine_value[index] + 15'd8) >> 4);
    end
  end

  // b, q and v turn by the negated codes of the first three half angles. A
  // negated code interpolates from the other table entry, so its cosine and
  // sine are those of the code with the correction rounded up, and the sine
  // negated. Rounding up moves a rounded value by at most one, which is
  // carried to edge 15 as one bit per value.
  logic sine_round_up [NEGATED_ANGLES];
  logic cosine_round_down [NEGATED_ANGLES];

  always_ff @(posedge clk) begin
    for (int index = 0; index < NEGATED_ANGLES; index++) begin
      sine_round_up[index]     <= sine_product[index][7:0] != 8'd0 && sine_value[index][3:0] == 4'd7;
      cosine_round_down[index] <= cosine_product[index][7:0] != 8'd0 && cosine_value[index][3:0] == 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= table_valid;
    end
  end

  // ==========================================================================
  // Quadrant unfold, edge 15
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int index = 0; index < HALF_ANGLES; index++) begin
      case (quadrant_late[index])
        2'd0: begin
          cosine[COEFF_WIDTH*index +: COEFF_WIDTH] <= 12'(cosine_rounded[index]);
          sine[COEFF_WIDTH*index +: COEFF_WIDTH]   <= 12'(sine_rounded[index]);
        end
        2'd1: begin
          cosine[COEFF_WIDTH*index +: COEFF_WIDTH] <= -12'(sine_rounded[index]);
          sine[COEFF_WIDTH*index +: COEFF_WIDTH]   <= 12'(cosine_rounded[index]);
        end
        2'd2: begin
          cosine[COEFF_WIDTH*index +: COEFF_WIDTH] <= -12'(cosine_rounded[index]);
          sine[COEFF_WIDTH*index +: COEFF_WIDTH]   <= -12'(sine_rounded[index]);
        end
        default: begin
          cosine[COEFF_WIDTH*index +: COEFF_WIDTH] <= 12'(sine_rounded[index]);
          sine[COEFF_WIDTH*index +: COEFF_WIDTH]   <= -12'(cosine_rounded[index]);
        end
      endcase
    end
  end

  // Negated codes, with -(x + d) formed as ~x + 1 - d
  logic [COEFF_WIDTH-1:0] sine_up [NEGATED_ANGLES];
  logic [COEFF_WIDTH-1:0] cosine_down [NEGATED_ANGLES];
  logic [COEFF_WIDTH-1:0] sine_up_negated [NEGATED_ANGLES];
  logic [COEFF_WIDTH-1:0] cosine_down_negated [NEGATED_ANGLES];

  always_comb begin
    for (int index = 0; index < NEGATED_ANGLES; index++) begin
      sine_up[index]             = 12'(sine_rounded[index]) + 12'(sine_round_up[index]);
      cosine_down[index]         = 12'(cosine_rounded[index]) - 12'(cosine_round_down[index]);
      sine_up_negated[index]     = ~12'(sine_rounded[index]) + 12'(!sine_round_up[index]);
      cosine_down_negated[index] = ~12'(cosine_rounded[index]) + 12'(1 + cosine_round_down[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < NEGATED_ANGLES; index++) begin
      case (quadrant_late[index])
        2'd0: begin
          negated_cosine[COEFF_WIDTH*index +: COEFF_WIDTH] <= cosine_down[index];
          negated_sine[COEFF_WIDTH*index +: COEFF_WIDTH]   <= sine_up_negated[index];
        end
        2'd1: begin
          negated_cosine[COEFF_WIDTH*index +: COEFF_WIDTH] <= sine_up_negated[index];
          negated_sine[COEFF_WIDTH*index +: COEFF_WIDTH]   <= cosine_down_negated[index];
        end
        2'd2: begin
          negated_cosine[COEFF_WIDTH*index +: COEFF_WIDTH] <= cosine_down_negated[index];
          negated_sine[COEFF_WIDTH*index +: COEFF_WIDTH]   <= sine_up[index];
        end
        default: begin
          negated_cosine[COEFF_WIDTH*index +: COEFF_WIDTH] <= sine_up[index];
          negated_sine[COEFF_WIDTH*index +: COEFF_WIDTH]   <= cosine_down[index];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= rounded_valid;
    end
  end

endmodule
