// Forms the 256-bit write-back word of the wide banks from the merged half and the other group's half.
module wide_write_word #(
  parameter int LINES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         group_valid,
  input  logic [1:0]                   group_line,
  input  logic                         group_half,
  input  logic [7:0]                   group_address,
  input  logic                         group_write_valid,
  input  logic [1:0]                   group_write_line,
  input  logic                         group_write_half,
  input  logic [7:0]                   group_write_address,
  input  logic [127:0]                 group_write_data,
  input  logic [LINES-1:0][1:0][127:0] bank_read_data,
  input  logic [LINES-1:0][255:0]      last_write_word,
  input  logic [LINES-1:0][7:0]        last_write_address,
  output logic [255:0]                 group_write_word
);

  // stage 0: the other half of the merge's current group
  logic [255:0] capture_word;
  logic [255:0] last_word;
  logic [7:0]   last_address;
  logic         write_hit0;
  logic [127:0] other_next0;

  // stage 1: the group beside the merge's sums
  logic         valid_word1;
  logic [1:0]   line_word1;
  logic         half_word1;
  logic [7:0]   address_word1;
  logic [127:0] other_word1;
  logic         write_hit1;
  logic [127:0] other_next1;

  // stage 2: the other half beside the saturated sums
  logic         valid_word2;
  logic [1:0]   line_word2;
  logic         half_word2;
  logic [7:0]   address_word2;
  logic [127:0] other_half;

  // STAGE 0: OTHER HALF
  // The newest copy of the word wins: the write-back formed in this cycle, then the line's
  // last write-back if it is of the same word, then the word captured at the group's read.
  // A write-back of the same word formed after the read would otherwise be undone.
  always_comb begin
    capture_word = '0;
    last_word = '0;
    last_address = '0;
    for (int line = 0; line < LINES; line++) begin
      if (group_line == 2'(line)) begin
        capture_word = bank_read_data[line];
        last_word = last_write_word[line];
        last_address = last_write_address[line];
      end
    end
  end

  assign write_hit0 = group_write_valid && group_write_line == group_line && group_write_address == group_address;

  always_comb begin
    if (write_hit0) begin
      other_next0 = group_half ? group_write_word[127:0] : group_write_word[255:128];
    end else if (last_address == group_address) begin
      other_next0 = group_half ? last_word[127:0] : last_word[255:128];
    end else begin
      other_next0 = group_half ? capture_word[127:0] : capture_word[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_word1 <= 1'b0;
      line_word1 <= '0;
      half_word1 <= 1'b0;
      address_word1 <= '0;
      other_word1 <= '0;
    end else begin
      valid_word1 <= group_valid;
      line_word1 <= group_line;
      half_word1 <= group_half;
      address_word1 <= group_address;
      other_word1 <= other_next0;
    end
  end

  // STAGE 1: A WRITE-BACK OF THE SAME WORD FORMED NOW
  assign write_hit1 = group_write_valid && group_write_line == line_word1 && group_write_address == address_word1;

  always_comb begin
    if (write_hit1) begin
      other_next1 = half_word1 ? group_write_word[127:0] : group_write_word[255:128];
    end else begin
      other_next1 = other_word1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_word2 <= 1'b0;
      line_word2 <= '0;
      half_word2 <= 1'b0;
      address_word2 <= '0;
      other_half <= '0;
    end else begin
      valid_word2 <= valid_word1;
      line_word2 <= line_word1;
      half_word2 <= half_word1;
      address_word2 <= address_word1;
      other_half <= other_next1;
    end
  end

  // STAGE 2: WORD
  assign group_write_word = group_write_half ? {group_write_data, other_half} : {other_half, group_write_data};

  // ASSERTIONS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
                   checks_armed |-> valid_word2 == group_write_valid)
    else $error("other half and merged half out of step");
  assert property (@(posedge clk) disable iff (rst)
                   checks_armed && group_write_valid |-> line_word2 == group_write_line
                                                          && half_word2 == group_write_half
                                                          && address_word2 == group_write_address)
    else $error("other half of another group");

endmodule
