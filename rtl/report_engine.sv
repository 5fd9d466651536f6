// Report engine with the waiting reports, round robin, bank reads and report datapath.
module report_engine #(
  parameter int LINES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LINES-1:0]       close_valid,
  input  logic [LINES-1:0][15:0] close_window,
  input  logic [LINES-1:0][9:0]  close_n_ds,
  input  logic [LINES-1:0][9:0]  close_n_q,
  input  logic [LINES-1:0][9:0]  close_n_s,
  input  logic [LINES-1:0]       close_epoch,
  input  logic [LINES-1:0]       close_sync_ok,
  input  logic [LINES-1:0]       close_damaged,
  output logic [LINES-1:0]       cut_guard,
  output logic                   rpt_rd_valid,
  output logic [1:0]             rpt_rd_line,
  output logic [8:0]             rpt_rd_group,
  input  logic                   rpt_rd_ready,
  input  logic                   rpt_rd_data_valid,
  input  logic [127:0]           rpt_rd_data,
  input  logic [LINES-1:0][15:0] cfg_snr_offset,
  input  logic [LINES-1:0][15:0] cfg_qln_offset,
  input  logic [LINES-1:0][15:0] cfg_hlog_offset,
  output logic [LINES-1:0][15:0] st_overrun,
  output logic [31:0]            rpt_tdata,
  output logic                   rpt_tvalid,
  input  logic                   rpt_tready,
  output logic                   rpt_tlast
);

  localparam int FIFO_DEPTH = 16;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int LINE_BITS = $clog2(LINES);

  localparam logic [1:0] CODE_SNR = 2'd0;
  localparam logic [1:0] CODE_QLN = 2'd1;
  localparam logic [1:0] CODE_HLOG = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    HEADER_LINE,
    HEADER_COUNTS,
    READ,
    DRAIN
  } report_state_t;

  report_state_t state;

  // CLOCK GATE
  // Open while a window closes, a report waits or runs, or a beat remains anywhere up to
  // the output register. Every beat in the pipeline or the FIFO holds a credit.
  logic [LINES-1:0]       waiting;
  logic [CREDIT_BITS-1:0] credit;
  logic                   report_clk;
  logic                   report_clock_enable;

  assign report_clock_enable = rst | (|close_valid) | (|waiting) | (state != IDLE) | (credit != CREDIT_BITS'(FIFO_DEPTH)) | rpt_tvalid;

  clock_gate u_cg_report (
    .clk         (clk),
    .enable      (report_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  // WAITING REPORTS
  // These flags run on the free clock because they open the gate.
  logic [LINES-1:0]     startable;
  logic [LINES-1:0]     start_select;
  logic                 start;
  logic [1:0]           start_line;
  logic [LINE_BITS-1:0] start_index;
  logic [1:0]           last_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~start_select) | close_valid;
    end
  end

  // A close in the same cycle replaces the waiting report instead of starting it
  assign startable = waiting & ~close_valid;

  // Round robin from the line after the last one started
  always_comb begin
    start_line = '0;
    for (int step = LINES; step >= 1; step--) begin
      for (int line = 0; line < LINES; line++) begin
        if (startable[line] && (int'(last_line) + step) % LINES == line) begin
          start_line = 2'(line);
        end
      end
    end
  end

  assign start_index = start_line[LINE_BITS-1:0];
  assign start = (state == IDLE) & (|startable);
  assign start_select = start ? LINES'(1) << start_line : '0;

  // CLOSED WINDOWS
  logic [LINES-1:0][15:0] record_window;
  logic [LINES-1:0][9:0]  record_n_ds;
  logic [LINES-1:0][9:0]  record_n_q;
  logic [LINES-1:0][9:0]  record_n_s;
  logic [LINES-1:0]       record_epoch;
  logic [LINES-1:0]       record_sync_ok;
  logic [LINES-1:0]       record_damaged;

  always_ff @(posedge report_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (rst) begin
        record_window[line] <= '0;
        record_n_ds[line] <= '0;
        record_n_q[line] <= '0;
        record_n_s[line] <= '0;
        record_epoch[line] <= 1'b0;
        record_sync_ok[line] <= 1'b0;
        record_damaged[line] <= 1'b0;
      end else if (close_valid[line]) begin
        record_window[line] <= close_window[line];
        record_n_ds[line] <= close_n_ds[line];
        record_n_q[line] <= close_n_q[line];
        record_n_s[line] <= close_n_s[line];
        record_epoch[line] <= close_epoch[line];
        record_sync_ok[line] <= close_sync_ok[line];
        record_damaged[line] <= close_damaged[line];
      end
    end
  end

  // CURRENT REPORT
  logic [1:0]  report_line;
  logic [15:0] report_window;
  logic [9:0]  report_n_ds;
  logic [9:0]  report_n_q;
  logic [9:0]  report_n_s;
  logic        report_epoch;
  logic        report_sync_ok;
  logic        report_damaged;
  logic [15:0] report_snr_offset;
  logic [15:0] report_qln_offset;
  logic [15:0] report_hlog_offset;
  logic [LINE_BITS-1:0] report_index;

  assign report_index = report_line[LINE_BITS-1:0];

  always_ff @(posedge report_clk) begin
    if (rst) begin
      last_line <= 2'(LINES - 1);
      report_line <= '0;
      report_window <= '0;
      report_n_ds <= '0;
      report_n_q <= '0;
      report_n_s <= '0;
      report_epoch <= 1'b0;
      report_sync_ok <= 1'b0;
      report_damaged <= 1'b0;
      report_snr_offset <= '0;
      report_qln_offset <= '0;
      report_hlog_offset <= '0;
    end else if (start) begin
      last_line <= start_line;
      report_line <= start_line;
      report_window <= record_window[start_index];
      report_n_ds <= record_n_ds[start_index];
      report_n_q <= record_n_q[start_index];
      report_n_s <= record_n_s[start_index];
      report_epoch <= record_epoch[start_index];
      report_sync_ok <= record_sync_ok[start_index];
      report_damaged <= record_damaged[start_index];
      report_snr_offset <= cfg_snr_offset[start_index];
      report_qln_offset <= cfg_qln_offset[start_index];
      report_hlog_offset <= cfg_hlog_offset[start_index];
    end
  end

  // REPORT STATE
  logic       credit_available;
  logic       header_write;
  logic       read_raise;
  logic       read_accept;
  logic [9:0] read_count;
  logic       beat_valid;
  logic       beat_last;

  assign credit_available = credit != '0;
  assign read_accept = rpt_rd_valid & rpt_rd_ready;

  always_ff @(posedge report_clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER_LINE;
          end
        end
        HEADER_LINE: begin
          if (credit_available) begin
            state <= HEADER_COUNTS;
          end
        end
        HEADER_COUNTS: begin
          if (credit_available) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_accept && read_count == 10'd511) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (beat_valid && beat_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CREDITS
  // A slot is taken from the FIFO's free entries for each header beat and each group
  // read, and returned when a beat leaves the FIFO, so every beat in the pipeline has
  // a free entry waiting whatever rpt_tready does.
  logic popped;

  assign header_write = ((state == HEADER_LINE) | (state == HEADER_COUNTS)) & credit_available;

  always_ff @(posedge report_clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(FIFO_DEPTH);
    end else begin
      credit <= credit - CREDIT_BITS'(header_write | read_raise) + CREDIT_BITS'(popped);
    end
  end

  // BANK READS
  // One group every four cycles at most, so returned words are four cycles apart too.
  logic [1:0] read_gap;

  assign read_raise = (state == READ) & ~rpt_rd_valid & (read_gap == 2'd0) & credit_available;

  always_ff @(posedge report_clk) begin
    if (rst) begin
      rpt_rd_valid <= 1'b0;
      read_count <= '0;
      read_gap <= '0;
    end else begin
      if (read_raise) begin
        rpt_rd_valid <= 1'b1;
      end else if (read_accept) begin
        rpt_rd_valid <= 1'b0;
      end
      if (start) begin
        read_count <= '0;
      end else if (read_accept) begin
        read_count <= read_count + 1'b1;
      end
      if (read_accept) begin
        read_gap <= 2'd2;
      end else if (read_gap != 2'd0) begin
        read_gap <= read_gap - 1'b1;
      end
    end
  end

  assign rpt_rd_line = report_line;
  assign rpt_rd_group = read_count[8:0];

  // LINES WHOSE CUT GROUPS ARE DROPPED
  // From a close that finds the engine idle until the report's read of group 7 is accepted, the
  // symbol tracker drops the line's cut groups. A symbol that starts at the close writes group g
  // back 8g cycles or more later, and the report reads a group every 7 cycles at worst, so only
  // groups 0 to 6 can be overtaken; a stalled report is not covered.
  for (genvar line = 0; line < LINES; line++) begin : g_cut_guard
    assign cut_guard[line] = ((close_valid[line] | waiting[line]) & (state == IDLE))
                             | ((state != IDLE) & (report_index == LINE_BITS'(line)) & (read_count[9:3] == 7'd0));
  end

  // ABORT AND RETURNED WORDS
  // A close of the report's own line marks every group whose read is accepted after
  // the close cycle. Groups from abort_limit on are overrun; 512 means none.
  logic [9:0] abort_limit;
  logic [8:0] return_count;
  logic       return_overrun;

  always_ff @(posedge report_clk) begin
    if (rst) begin
      abort_limit <= 10'd512;
      return_count <= '0;
    end else begin
      if (start) begin
        abort_limit <= 10'd512;
      end else if (close_valid[report_index] && state != IDLE && abort_limit == 10'd512) begin
        abort_limit <= read_count + 10'(read_accept);
      end
      if (start) begin
        return_count <= '0;
      end else if (rpt_rd_data_valid) begin
        return_count <= return_count + 1'b1;
      end
    end
  end

  assign return_overrun = (rpt_rd_data[120] != report_epoch) | ({1'b0, return_count} >= abort_limit);

  // OVERRUN COUNTERS
  // A replaced waiting report and an overrun group of the current report can count in one cycle.
  logic [LINES-1:0]       replaced;
  logic [LINES-1:0]       group_lost;
  logic [LINES-1:0][16:0] overrun_sum;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      replaced[line] = close_valid[line] & waiting[line];
      group_lost[line] = rpt_rd_data_valid & return_overrun & (int'(report_line) == line);
      overrun_sum[line] = {1'b0, st_overrun[line]} + 17'(replaced[line]) + 17'(group_lost[line]);
    end
  end

  always_ff @(posedge report_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (rst) begin
        st_overrun[line] <= '0;
      end else if (overrun_sum[line][16]) begin
        st_overrun[line] <= 16'hFFFF;
      end else begin
        st_overrun[line] <= overrun_sum[line][15:0];
      end
    end
  end

  // DIVISIONS
  logic        division_valid;
  logic [35:0] division_dividend;
  logic [9:0]  division_divisor;
  logic [1:0]  division_kind;
  logic        division_overrun;

  report_sequencer u_sequencer (
    .clk             (report_clk),
    .rst             (rst),
    .in_valid        (rpt_rd_data_valid),
    .in_noise        (rpt_rd_data[35:0]),
    .in_quiet        (rpt_rd_data[71:36]),
    .in_channel_i    (rpt_rd_data[95:72]),
    .in_channel_q    (rpt_rd_data[119:96]),
    .in_overrun      (return_overrun),
    .count_data_sync (report_n_ds),
    .count_quiet     (report_n_q),
    .count_sync      (report_n_s),
    .out_valid       (division_valid),
    .out_dividend    (division_dividend),
    .out_divisor     (division_divisor),
    .out_kind        (division_kind),
    .out_overrun     (division_overrun)
  );

  logic        mean_valid;
  logic [41:0] mean;
  logic [2:0]  mean_tag;
  logic [1:0]  mean_kind;
  logic        mean_overrun;

  report_divider #(
    .TAG_WIDTH (3)
  ) u_divider (
    .clk         (report_clk),
    .rst         (rst),
    .in_valid    (division_valid),
    .in_dividend (division_dividend),
    .in_divisor  (division_divisor),
    .in_tag      ({division_overrun, division_kind}),
    .out_valid   (mean_valid),
    .out_mean    (mean),
    .out_tag     (mean_tag)
  );

  assign mean_overrun = mean_tag[2];
  assign mean_kind = mean_tag[1:0];

  // CHANNEL POWER
  logic        power_valid;
  logic [63:0] power;
  logic        power_overrun;

  channel_power #(
    .TAG_WIDTH (1)
  ) u_channel_power (
    .clk       (report_clk),
    .rst       (rst),
    .in_valid  (mean_valid & ~mean_kind[1]),
    .in_second (mean_kind[0]),
    .in_mean   (mean[31:0]),
    .in_tag    (mean_overrun),
    .out_valid (power_valid),
    .out_power (power),
    .out_tag   (power_overrun)
  );

  // LOGARITHM
  // The channel power follows the quiet mean by one cycle and the next group's noise mean
  // comes three cycles later at the earliest, so the two inputs never meet.
  logic        mean_to_log;
  logic        log_in_valid;
  logic [63:0] log_in_value;
  logic [2:0]  log_in_tag;

  assign mean_to_log = mean_valid & mean_kind[1];
  assign log_in_valid = mean_to_log | power_valid;
  assign log_in_value = mean_to_log ? {22'd0, mean} : power;
  assign log_in_tag = mean_to_log ? {mean_overrun, mean_kind[0] ? CODE_QLN : CODE_SNR} : {power_overrun, CODE_HLOG};

  logic        log_valid;
  logic [21:0] log_value;
  logic        log_zero;
  logic [2:0]  log_tag;
  logic [1:0]  log_kind;
  logic        log_overrun;

  log2_unit #(
    .TAG_WIDTH (3)
  ) u_log2 (
    .clk       (report_clk),
    .rst       (rst),
    .in_valid  (log_in_valid),
    .in_value  (log_in_value),
    .in_tag    (log_in_tag),
    .out_valid (log_valid),
    .out_log   (log_value),
    .out_zero  (log_zero),
    .out_tag   (log_tag)
  );

  assign log_overrun = log_tag[2];
  assign log_kind = log_tag[1:0];

  // CODES
  logic        none_snr;
  logic        none_qln;
  logic        none_hlog;
  logic        format_none;
  logic [15:0] format_offset;

  assign none_snr = report_damaged | (report_n_ds == 10'd0);
  assign none_qln = report_damaged | (report_n_q == 10'd0);
  assign none_hlog = report_damaged | (report_n_s == 10'd0) | ~report_sync_ok;

  always_comb begin
    case (log_kind)
      CODE_SNR: begin
        format_none = log_overrun | none_snr;
        format_offset = report_snr_offset;
      end
      CODE_QLN: begin
        format_none = log_overrun | none_qln;
        format_offset = report_qln_offset;
      end
      default: begin
        format_none = log_overrun | none_hlog;
        format_offset = report_hlog_offset;
      end
    endcase
  end

  logic       code_valid;
  logic [9:0] code;
  logic [2:0] code_tag;

  code_formatter #(
    .TAG_WIDTH (3)
  ) u_formatter (
    .clk       (report_clk),
    .rst       (rst),
    .in_valid  (log_valid),
    .in_log    (log_value),
    .in_zero   (log_zero),
    .in_none   (format_none),
    .in_hlog   (log_kind == CODE_HLOG),
    .in_offset (format_offset),
    .in_tag    (log_tag),
    .out_valid (code_valid),
    .out_code  (code),
    .out_tag   (code_tag)
  );

  logic [31:0] beat_data;

  report_assembly u_assembly (
    .clk        (report_clk),
    .rst        (rst),
    .in_valid   (code_valid),
    .in_code    (code),
    .in_kind    (code_tag[1:0]),
    .in_overrun (code_tag[2]),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last)
  );

  // HEADER BEATS
  logic [31:0] header_data;
  logic        fifo_write_valid;
  logic [32:0] fifo_write_data;

  assign header_data = (state == HEADER_LINE) ? {report_window, 12'd0, report_damaged, report_sync_ok, report_line} : {2'd0, report_n_s, report_n_q, report_n_ds};
  assign fifo_write_valid = header_write | beat_valid;
  assign fifo_write_data = header_write ? {1'b0, header_data} : {beat_last, beat_data};

  // OUTPUT
  logic        head_valid;
  logic [32:0] head_data;
  logic        stream_empty;

  report_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (33)
  ) u_fifo (
    .clk            (report_clk),
    .rst            (rst),
    .write_valid    (fifo_write_valid),
    .write_data     (fifo_write_data),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .consumer_ready (rpt_tready),
    .consumer_empty (stream_empty)
  );

  report_stream u_stream (
    .clk          (report_clk),
    .rst          (rst),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .stream_empty (stream_empty),
    .popped       (popped),
    .rpt_tdata    (rpt_tdata),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (rpt_tready),
    .rpt_tlast    (rpt_tlast)
  );

endmodule
