// Follows the current symbol, accepts or drops each tone and raises the bank reads and line events.
module symbol_tracker #(
  parameter int LINES = 4
) (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             rst,
  input  logic             init_done,
  input  logic [LINES-1:0] load_event,
  input  logic [LINES-1:0] cfg_enable,
  input  logic [LINES-1:0] cut_guard,
  input  logic             tone_valid_q,
  input  logic [1:0]       tone_line_q,
  input  logic [11:0]      tone_index_q,
  input  logic [1:0]       tone_type_q,
  output logic             pipe_enable,
  output logic             accepted_valid,
  output logic [1:0]       accepted_line,
  output logic [1:0]       accepted_type,
  output logic             accepted_first,
  output logic             accepted_last,
  output logic             accepted_flush,
  output logic             accepted_bank,
  output logic [7:0]       accepted_address,
  output logic             group_read_valid,
  output logic             group_read_flush,
  output logic [1:0]       group_read_line,
  output logic             group_read_bank,
  output logic [7:0]       group_read_address,
  output logic [LINES-1:0] start_event,
  output logic [LINES-1:0] count_event,
  output logic [LINES-1:0] cut_event,
  output logic [15:0]      st_dropped,
  output logic [15:0]      st_cut
);

  // Edges the pipeline needs after a tone leaves this stage: stages 2 to 4 and merge stages 0 to 2.
  localparam int DRAIN_CYCLES = 6;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;
  localparam logic [11:0] LAST_INDEX = 12'd4095;

  logic [3:0]  line_enabled;
  logic [3:0]  line_guarded;
  logic        symbol_open;
  logic [1:0]  symbol_line;
  logic [11:0] next_index;
  logic [1:0]  symbol_type;
  logic        starts;
  logic        continues;
  logic        accepted;
  logic        dropped;
  logic        cuts;
  logic        flush;
  logic        flush_kept;
  logic        group_complete;
  logic        symbol_complete;
  logic [2:0]  drain_count;
  logic        drop_to_count;
  logic        cut_to_count;

  // ACTIVE LINES
  for (genvar line = 0; line < 4; line++) begin : g_line_enabled
    if (line < LINES) begin : g_present
      assign line_enabled[line] = cfg_enable[line];
      assign line_guarded[line] = cut_guard[line];
    end else begin : g_absent
      assign line_enabled[line] = 1'b0;
      assign line_guarded[line] = 1'b0;
    end
  end

  // ACCEPT OR DROP
  assign starts = tone_valid_q && tone_index_q == 12'd0 && init_done && line_enabled[tone_line_q] && tone_type_q != TYPE_RESERVED;
  assign continues = tone_valid_q && symbol_open && tone_line_q == symbol_line && tone_index_q == next_index;
  assign accepted = starts || continues;
  assign dropped = tone_valid_q && !accepted;
  assign cuts = starts && symbol_open;
  assign flush = cuts && next_index[2:0] != 3'd0;

  // A group cut short between its line's close and the report's read of group 7 is dropped,
  // neither read nor written back. Its window is damaged and reports no sums, and its early
  // write-back could otherwise replace a group of the closed window before the report reads it.
  assign flush_kept = flush && !line_guarded[symbol_line];
  assign group_complete = continues && next_index[2:0] == 3'd7;
  assign symbol_complete = continues && next_index == LAST_INDEX;

  // CURRENT SYMBOL
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      symbol_open <= 1'b0;
      symbol_line <= '0;
      next_index <= '0;
      symbol_type <= '0;
    end else if (starts) begin
      symbol_open <= 1'b1;
      symbol_line <= tone_line_q;
      next_index <= 12'd1;
      symbol_type <= tone_type_q;
    end else if (continues) begin
      symbol_open <= !symbol_complete;
      next_index <= next_index + 12'd1;
    end
  end

  // DROPPED AND CUT COUNTERS
  // The counters take the events one stage late, off the accept path.
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      drop_to_count <= 1'b0;
      cut_to_count <= 1'b0;
      st_dropped <= '0;
      st_cut <= '0;
    end else begin
      drop_to_count <= dropped;
      cut_to_count <= cuts;
      if (drop_to_count && st_dropped != 16'hFFFF) begin
        st_dropped <= st_dropped + 16'd1;
      end
      if (cut_to_count && st_cut != 16'hFFFF) begin
        st_cut <= st_cut + 16'd1;
      end
    end
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      accepted_valid <= 1'b0;
      accepted_line <= '0;
      accepted_type <= '0;
      accepted_first <= 1'b0;
      accepted_last <= 1'b0;
      accepted_flush <= 1'b0;
      accepted_bank <= 1'b0;
      accepted_address <= '0;
      group_read_valid <= 1'b0;
      group_read_flush <= 1'b0;
      group_read_line <= '0;
      group_read_bank <= 1'b0;
      group_read_address <= '0;
    end else begin
      accepted_valid <= accepted;
      accepted_line <= tone_line_q;
      accepted_type <= starts ? tone_type_q : symbol_type;
      accepted_first <= tone_index_q[2:0] == 3'd0;
      accepted_last <= tone_index_q[2:0] == 3'd7;
      accepted_flush <= flush_kept;
      accepted_bank <= tone_index_q[3];
      accepted_address <= tone_index_q[11:4];
      group_read_valid <= group_complete || flush_kept;
      group_read_flush <= flush_kept;
      group_read_line <= symbol_line;
      group_read_bank <= next_index[3];
      group_read_address <= next_index[11:4];
    end
  end

  // LINE EVENTS
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      start_event <= '0;
      count_event <= '0;
      cut_event <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        start_event[line] <= starts && tone_line_q == 2'(line);
        count_event[line] <= symbol_complete && symbol_line == 2'(line);
        cut_event[line] <= cuts && symbol_line == 2'(line);
      end
    end
  end

  // PIPELINE CLOCK ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end else if (tone_valid_q) begin
      drain_count <= 3'(DRAIN_CYCLES);
    end else if (drain_count != 3'd0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  // Line control shares this clock, so a sync index load opens it too.
  assign pipe_enable = rst || tone_valid_q || drain_count != 3'd0 || |load_event;

endmodule
