// Sums the powers of a group, takes its channel term and tags it for the merge.
module group_accumulator #(
  parameter int LINES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      rx_i,
  input  logic [15:0]      rx_q,
  input  logic             accepted_valid,
  input  logic [1:0]       accepted_line,
  input  logic [1:0]       accepted_type,
  input  logic             accepted_first,
  input  logic             accepted_last,
  input  logic             accepted_flush,
  input  logic             accepted_bank,
  input  logic [7:0]       accepted_address,
  input  logic [LINES-1:0] line_epoch,
  input  logic [LINES-1:0] line_element,
  input  logic [33:0]      power,
  output logic             group_valid,
  output logic [1:0]       group_line,
  output logic             group_bank,
  output logic [7:0]       group_address,
  output logic [1:0]       group_type,
  output logic             group_epoch,
  output logic [36:0]      group_sum,
  output logic [16:0]      group_term_i,
  output logic [16:0]      group_term_q
);

  // stage 2: received point, one stage behind the tone registers
  logic [15:0] rx_i_stage2;
  logic [15:0] rx_q_stage2;

  // stage 3
  logic        valid_stage3;
  logic [1:0]  line_stage3;
  logic [1:0]  type_stage3;
  logic        first_stage3;
  logic        last_stage3;
  logic        flush_stage3;
  logic        bank_stage3;
  logic [7:0]  address_stage3;
  logic [15:0] rx_i_stage3;
  logic [15:0] rx_q_stage3;
  logic [3:0]  epoch_of_line;
  logic [3:0]  element_of_line;
  logic        epoch_stage3;
  logic        element_stage3;
  logic [16:0] term_i_stage3;
  logic [16:0] term_q_stage3;

  // stage 4
  logic        valid_stage4;
  logic        first_stage4;
  logic        last_stage4;
  logic        flush_stage4;
  logic [1:0]  line_stage4;
  logic        bank_stage4;
  logic [7:0]  address_stage4;
  logic [1:0]  type_stage4;
  logic        epoch_stage4;
  logic [16:0] term_i_stage4;
  logic [16:0] term_q_stage4;

  // open group
  logic [36:0] sum;
  logic [36:0] sum_next;
  logic [1:0]  tag_line;
  logic        tag_bank;
  logic [7:0]  tag_address;
  logic [1:0]  tag_type;
  logic        tag_epoch;
  logic [16:0] tag_term_i;
  logic [16:0] tag_term_q;

  // STAGE 2
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_i_stage2 <= '0;
      rx_q_stage2 <= '0;
    end else begin
      rx_i_stage2 <= rx_i;
      rx_q_stage2 <= rx_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage3 <= 1'b0;
      line_stage3 <= '0;
      type_stage3 <= '0;
      first_stage3 <= 1'b0;
      last_stage3 <= 1'b0;
      flush_stage3 <= 1'b0;
      bank_stage3 <= 1'b0;
      address_stage3 <= '0;
      rx_i_stage3 <= '0;
      rx_q_stage3 <= '0;
    end else begin
      valid_stage3 <= accepted_valid;
      line_stage3 <= accepted_line;
      type_stage3 <= accepted_type;
      first_stage3 <= accepted_first;
      last_stage3 <= accepted_last;
      flush_stage3 <= accepted_flush;
      bank_stage3 <= accepted_bank;
      address_stage3 <= accepted_address;
      rx_i_stage3 <= rx_i_stage2;
      rx_q_stage3 <= rx_q_stage2;
    end
  end

  // STAGE 3: EPOCH AND CHANNEL TERM
  // Line control updates epoch and sync element as events leave stage 2, so in stage 3 they belong to this tone.
  for (genvar line = 0; line < 4; line++) begin : g_line_state
    if (line < LINES) begin : g_present
      assign epoch_of_line[line] = line_epoch[line];
      assign element_of_line[line] = line_element[line];
    end else begin : g_absent
      assign epoch_of_line[line] = 1'b0;
      assign element_of_line[line] = 1'b0;
    end
  end

  assign epoch_stage3 = epoch_of_line[line_stage3];
  assign element_stage3 = element_of_line[line_stage3];
  assign term_i_stage3 = element_stage3 ? -{rx_i_stage3[15], rx_i_stage3} : {rx_i_stage3[15], rx_i_stage3};
  assign term_q_stage3 = element_stage3 ? -{rx_q_stage3[15], rx_q_stage3} : {rx_q_stage3[15], rx_q_stage3};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage4 <= 1'b0;
      first_stage4 <= 1'b0;
      last_stage4 <= 1'b0;
      flush_stage4 <= 1'b0;
      line_stage4 <= '0;
      bank_stage4 <= 1'b0;
      address_stage4 <= '0;
      type_stage4 <= '0;
      epoch_stage4 <= 1'b0;
      term_i_stage4 <= '0;
      term_q_stage4 <= '0;
    end else begin
      valid_stage4 <= valid_stage3;
      first_stage4 <= first_stage3;
      last_stage4 <= last_stage3;
      flush_stage4 <= flush_stage3;
      line_stage4 <= line_stage3;
      bank_stage4 <= bank_stage3;
      address_stage4 <= address_stage3;
      type_stage4 <= type_stage3;
      epoch_stage4 <= epoch_stage3;
      term_i_stage4 <= term_i_stage3;
      term_q_stage4 <= term_q_stage3;
    end
  end

  // STAGE 4: GROUP SUM
  // The loop holds this one adder: the sum restarts at a group's first tone and cannot overflow.
  assign sum_next = (first_stage4 ? 37'd0 : sum) + {3'b0, power};

  always_ff @(posedge clk) begin
    if (rst) begin
      sum <= '0;
    end else if (valid_stage4) begin
      sum <= sum_next;
    end
  end

  // GROUP TAG
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_line <= '0;
      tag_bank <= 1'b0;
      tag_address <= '0;
      tag_type <= '0;
      tag_epoch <= 1'b0;
      tag_term_i <= '0;
      tag_term_q <= '0;
    end else if (valid_stage4 && first_stage4) begin
      tag_line <= line_stage4;
      tag_bank <= bank_stage4;
      tag_address <= address_stage4;
      tag_type <= type_stage4;
      tag_epoch <= epoch_stage4;
      tag_term_i <= term_i_stage4;
      tag_term_q <= term_q_stage4;
    end
  end

  // FINISHED GROUP
  // A group ends with its last tone, or is flushed unfinished when a tone 0 cuts its symbol.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_line <= '0;
      group_bank <= 1'b0;
      group_address <= '0;
      group_type <= '0;
      group_epoch <= 1'b0;
      group_sum <= '0;
      group_term_i <= '0;
      group_term_q <= '0;
    end else begin
      group_valid <= valid_stage4 && (last_stage4 || flush_stage4);
      if (valid_stage4 && (last_stage4 || flush_stage4)) begin
        group_line <= tag_line;
        group_bank <= tag_bank;
        group_address <= tag_address;
        group_type <= tag_type;
        group_epoch <= tag_epoch;
        group_sum <= last_stage4 ? sum_next : sum;
        group_term_i <= tag_term_i;
        group_term_q <= tag_term_q;
      end
    end
  end

endmodule
