// Merges a finished group into its bank word with saturation and forms the write-back.
module merge_writeback #(
  parameter int LINES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         group_valid,
  input  logic [1:0]                   group_line,
  input  logic                         group_bank,
  input  logic [7:0]                   group_address,
  input  logic [1:0]                   group_type,
  input  logic                         group_epoch,
  input  logic [36:0]                  group_sum,
  input  logic [16:0]                  group_term_i,
  input  logic [16:0]                  group_term_q,
  input  logic [LINES-1:0][1:0][127:0] bank_read_data,
  output logic                         group_write_valid,
  output logic [1:0]                   group_write_line,
  output logic                         group_write_bank,
  output logic [7:0]                   group_write_address,
  output logic [127:0]                 group_write_data
);

  localparam logic [1:0] TYPE_SYNC = 2'd1;
  localparam logic [1:0] TYPE_QUIET = 2'd2;

  // stage 0: old word
  logic [120:0] old_word;
  logic         same_window;
  logic [35:0]  old_noise;
  logic [35:0]  old_quiet;
  logic [23:0]  old_channel_i;
  logic [23:0]  old_channel_q;
  logic         is_quiet;

  // stage 1: sums
  logic         valid_merge1;
  logic [1:0]   line_merge1;
  logic         bank_merge1;
  logic [7:0]   address_merge1;
  logic         epoch_merge1;
  logic         quiet_merge1;
  logic         sync_merge1;
  logic [35:0]  target_merge1;
  logic [35:0]  kept_merge1;
  logic [36:0]  sum_merge1;
  logic [23:0]  channel_i_merge1;
  logic [23:0]  channel_q_merge1;
  logic [16:0]  term_i_merge1;
  logic [16:0]  term_q_merge1;
  logic [16:0]  added_i;
  logic [16:0]  added_q;

  // stage 2: saturation
  logic         valid_merge2;
  logic [1:0]   line_merge2;
  logic         bank_merge2;
  logic [7:0]   address_merge2;
  logic         epoch_merge2;
  logic         quiet_merge2;
  logic [35:0]  kept_merge2;
  logic [37:0]  raw_merge2;
  logic [24:0]  raw_i_merge2;
  logic [24:0]  raw_q_merge2;
  logic [35:0]  saturated;
  logic [23:0]  channel_i;
  logic [23:0]  channel_q;

  // STAGE 0: OLD WORD
  // The captured read data stand in registers, so this stage starts with the bank select.
  always_comb begin
    old_word = '0;
    for (int line = 0; line < LINES; line++) begin
      if (group_line == 2'(line)) begin
        old_word = bank_read_data[line][group_bank][120:0];
      end
    end
  end

  // A word of an earlier window counts as zero.
  assign same_window = old_word[120] == group_epoch;
  assign old_noise = same_window ? old_word[35:0] : 36'd0;
  assign old_quiet = same_window ? old_word[71:36] : 36'd0;
  assign old_channel_i = same_window ? old_word[95:72] : 24'd0;
  assign old_channel_q = same_window ? old_word[119:96] : 24'd0;
  assign is_quiet = group_type == TYPE_QUIET;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_merge1 <= 1'b0;
      line_merge1 <= '0;
      bank_merge1 <= 1'b0;
      address_merge1 <= '0;
      epoch_merge1 <= 1'b0;
      quiet_merge1 <= 1'b0;
      sync_merge1 <= 1'b0;
      target_merge1 <= '0;
      kept_merge1 <= '0;
      sum_merge1 <= '0;
      channel_i_merge1 <= '0;
      channel_q_merge1 <= '0;
      term_i_merge1 <= '0;
      term_q_merge1 <= '0;
    end else begin
      valid_merge1 <= group_valid;
      line_merge1 <= group_line;
      bank_merge1 <= group_bank;
      address_merge1 <= group_address;
      epoch_merge1 <= group_epoch;
      quiet_merge1 <= is_quiet;
      sync_merge1 <= group_type == TYPE_SYNC;
      target_merge1 <= is_quiet ? old_quiet : old_noise;
      kept_merge1 <= is_quiet ? old_noise : old_quiet;
      sum_merge1 <= group_sum;
      channel_i_merge1 <= old_channel_i;
      channel_q_merge1 <= old_channel_q;
      term_i_merge1 <= group_term_i;
      term_q_merge1 <= group_term_q;
    end
  end

  // STAGE 1: SUMS
  assign added_i = sync_merge1 ? term_i_merge1 : 17'd0;
  assign added_q = sync_merge1 ? term_q_merge1 : 17'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_merge2 <= 1'b0;
      line_merge2 <= '0;
      bank_merge2 <= 1'b0;
      address_merge2 <= '0;
      epoch_merge2 <= 1'b0;
      quiet_merge2 <= 1'b0;
      kept_merge2 <= '0;
      raw_merge2 <= '0;
      raw_i_merge2 <= '0;
      raw_q_merge2 <= '0;
    end else begin
      valid_merge2 <= valid_merge1;
      line_merge2 <= line_merge1;
      bank_merge2 <= bank_merge1;
      address_merge2 <= address_merge1;
      epoch_merge2 <= epoch_merge1;
      quiet_merge2 <= quiet_merge1;
      kept_merge2 <= kept_merge1;
      raw_merge2 <= {2'b0, target_merge1} + {1'b0, sum_merge1};
      raw_i_merge2 <= {channel_i_merge1[23], channel_i_merge1} + {{8{added_i[16]}}, added_i};
      raw_q_merge2 <= {channel_q_merge1[23], channel_q_merge1} + {{8{added_q[16]}}, added_q};
    end
  end

  // STAGE 2: SATURATION AND WORD
  assign saturated = raw_merge2[37:36] != 2'b00 ? {36{1'b1}} : raw_merge2[35:0];

  always_comb begin
    case (raw_i_merge2[24:23])
      2'b01: channel_i = 24'h7FFFFF;
      2'b10: channel_i = 24'h800000;
      default: channel_i = raw_i_merge2[23:0];
    endcase
    case (raw_q_merge2[24:23])
      2'b01: channel_q = 24'h7FFFFF;
      2'b10: channel_q = 24'h800000;
      default: channel_q = raw_q_merge2[23:0];
    endcase
  end

  assign group_write_valid = valid_merge2;
  assign group_write_line = line_merge2;
  assign group_write_bank = bank_merge2;
  assign group_write_address = address_merge2;
  assign group_write_data = {7'd0, epoch_merge2, channel_q, channel_i,
                             quiet_merge2 ? saturated : kept_merge2,
                             quiet_merge2 ? kept_merge2 : saturated};

endmodule
