// Table-interpolated base-2 logarithm with 16 fraction bits, one result per cycle.
module log2_unit #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [63:0]          in_value,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [21:0]          out_log,
  output logic                 out_zero,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // T[i] = floor(log2(1 + i/64) * 2^16 + 1/2)
  function automatic logic [16:0] table_entry(input int index);
    case (index)
      0: return 17'd0;
      1: return 17'd1466;
      2: return 17'd2909;
      3: return 17'd4331;
      4: return 17'd5732;
      5: return 17'd7112;
      6: return 17'd8473;
      7: return 17'd9814;
      8: return 17'd11136;
      9: return 17'd12440;
      10: return 17'd13727;
      11: return 17'd14996;
      12: return 17'd16248;
      13: return 17'd17484;
      14: return 17'd18704;
      15: return 17'd19909;
      16: return 17'd21098;
      17: return 17'd22272;
      18: return 17'd23433;
      19: return 17'd24579;
      20: return 17'd25711;
      21: return 17'd26830;
      22: return 17'd27936;
      23: return 17'd29029;
      24: return 17'd30109;
      25: return 17'd31178;
      26: return 17'd32234;
      27: return 17'd33279;
      28: return 17'd34312;
      29: return 17'd35334;
      30: return 17'd36346;
      31: return 17'd37346;
      32: return 17'd38336;
      33: return 17'd39316;
      34: return 17'd40286;
      35: return 17'd41246;
      36: return 17'd42196;
      37: return 17'd43137;
      38: return 17'd44068;
      39: return 17'd44990;
      40: return 17'd45904;
      41: return 17'd46809;
      42: return 17'd47705;
      43: return 17'd48593;
      44: return 17'd49472;
      45: return 17'd50344;
      46: return 17'd51207;
      47: return 17'd52063;
      48: return 17'd52911;
      49: return 17'd53751;
      50: return 17'd54584;
      51: return 17'd55410;
      52: return 17'd56229;
      53: return 17'd57040;
      54: return 17'd57845;
      55: return 17'd58643;
      56: return 17'd59434;
      57: return 17'd60219;
      58: return 17'd60997;
      59: return 17'd61769;
      60: return 17'd62534;
      61: return 17'd63294;
      62: return 17'd64047;
      63: return 17'd64794;
      64: return 17'd65536;
      default: return 17'd0;
    endcase
  endfunction

  function automatic logic [2:0] highest_of_eight(input logic [7:0] bits);
    logic [2:0] position;
    position = 3'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (bits[bit_index]) begin
        position = bit_index[2:0];
      end
    end
    return position;
  endfunction

  // LEADING ONE
  logic [7:0]      byte_any;
  logic [7:0][2:0] byte_position;
  logic [2:0]      top_byte;
  logic [5:0]      leading;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_any[byte_index] = |in_value[8*byte_index +: 8];
      byte_position[byte_index] = highest_of_eight(in_value[8*byte_index +: 8]);
    end
    top_byte = highest_of_eight(byte_any);
    leading = {top_byte, byte_position[top_byte]};
  end

  logic                 lead_valid;
  logic [63:0]          lead_value;
  logic [5:0]           lead_position;
  logic                 lead_zero;
  logic [TAG_WIDTH-1:0] lead_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= 1'b0;
      lead_value <= '0;
      lead_position <= '0;
      lead_zero <= 1'b0;
      lead_tag <= '0;
    end else begin
      lead_valid <= in_valid;
      if (in_valid) begin
        lead_value <= in_value;
        lead_position <= leading;
        lead_zero <= ~|byte_any;
        lead_tag <= in_tag;
      end
    end
  end

  // NORMALISE
  // The 16 bits below the leading one are m[62:47] for m = x << (63 - e).
  logic [79:0] extended_value;
  logic [15:0] below_leading;

  assign extended_value = {lead_value, 16'd0};
  assign below_leading = 16'(extended_value >> lead_position);

  logic                 shift_valid;
  logic [5:0]           shift_position;
  logic [5:0]           shift_index;
  logic [9:0]           shift_fraction;
  logic                 shift_zero;
  logic [TAG_WIDTH-1:0] shift_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      shift_position <= '0;
      shift_index <= '0;
      shift_fraction <= '0;
      shift_zero <= 1'b0;
      shift_tag <= '0;
    end else begin
      shift_valid <= lead_valid;
      if (lead_valid) begin
        shift_position <= lead_position;
        shift_index <= below_leading[15:10];
        shift_fraction <= below_leading[9:0];
        shift_zero <= lead_zero;
        shift_tag <= lead_tag;
      end
    end
  end

  // TABLE
  logic [16:0] entry_low;
  logic [16:0] entry_high;
  logic [15:0] table_base;
  logic [10:0] table_step;

  always_comb begin
    entry_low = '0;
    entry_high = '0;
    for (int index = 0; index < 64; index++) begin
      if (shift_index == index[5:0]) begin
        entry_low = table_entry(index);
        entry_high = table_entry(index + 1);
      end
    end
    table_base = entry_low[15:0];
    table_step = 11'(entry_high - entry_low);
  end

  logic                 table_valid;
  logic [5:0]           table_position;
  logic [15:0]          table_base_held;
  logic [10:0]          table_step_held;
  logic [9:0]           table_fraction;
  logic                 table_zero;
  logic [TAG_WIDTH-1:0] table_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      table_position <= '0;
      table_base_held <= '0;
      table_step_held <= '0;
      table_fraction <= '0;
      table_zero <= 1'b0;
      table_tag <= '0;
    end else begin
      table_valid <= shift_valid;
      if (shift_valid) begin
        table_position <= shift_position;
        table_base_held <= table_base;
        table_step_held <= table_step;
        table_fraction <= shift_fraction;
        table_zero <= shift_zero;
        table_tag <= shift_tag;
      end
    end
  end

  // INTERPOLATE
  // T[i] * 1024 has ten zero bits, so one sum gives T[i] + floor((step * f + 512) / 1024),
  // which stays below 2^16.
  logic [15:0] interpolated;

  assign interpolated = 16'(({table_base_held, 10'd0} + 26'(table_step_held) * 26'(table_fraction) + 26'd512) >> 10);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_log <= '0;
      out_zero <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= table_valid;
      if (table_valid) begin
        out_log <= {table_position, interpolated};
        out_zero <= table_zero;
        out_tag <= table_tag;
      end
    end
  end

endmodule
