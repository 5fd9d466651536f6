// Per-tone SNR, quiet-line noise and channel accumulator of up to four G.fast lines.
module purslane_snr #(
  parameter int LINES = `ifdef PURSLANE_SNR_LINES `PURSLANE_SNR_LINES `else 4 `endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tone_valid,
  input  logic [1:0]  tone_line,
  input  logic [11:0] tone_index,
  input  logic [1:0]  tone_type,
  input  logic [15:0] tone_rx_i,
  input  logic [15:0] tone_rx_q,
  input  logic [15:0] tone_dec_i,
  input  logic [15:0] tone_dec_q,
  output logic [31:0] rpt_tdata,
  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic        rpt_tlast,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Report read: accept cycle to rpt_rd_data_valid (pin register, macro edge, capture, select).
  localparam int REPORT_READ_LATENCY = 4;

  // RESETS
  logic rst;
  logic axil_rst;

  // TONE REGISTERS
  logic        tone_valid_q;
  logic [1:0]  tone_line_q;
  logic [11:0] tone_index_q;
  logic [1:0]  tone_type_q;
  logic [15:0] tone_rx_i_q;
  logic [15:0] tone_rx_q_q;
  logic [15:0] tone_dec_i_q;
  logic [15:0] tone_dec_q_q;

  // PIPELINE
  logic        pipe_enable;
  logic        pipe_clk;
  logic        accepted_valid;
  logic [1:0]  accepted_line;
  logic [1:0]  accepted_type;
  logic        accepted_first;
  logic        accepted_last;
  logic        accepted_flush;
  logic        accepted_bank;
  logic [7:0]  accepted_address;
  logic        group_read_valid;
  logic        group_read_flush;
  logic [1:0]  group_read_line;
  logic        group_read_bank;
  logic [7:0]  group_read_address;
  logic [33:0] power;
  logic        group_valid;
  logic [1:0]  group_line;
  logic        group_bank;
  logic [7:0]  group_address;
  logic [1:0]  group_type;
  logic        group_epoch;
  logic [36:0] group_sum;
  logic [16:0] group_term_i;
  logic [16:0] group_term_q;
  logic         group_write_valid;
  logic [1:0]   group_write_line;
  logic         group_write_bank;
  logic [7:0]   group_write_address;
  logic [127:0] group_write_data;

  // LINES
  logic [LINES-1:0] start_event;
  logic [LINES-1:0] count_event;
  logic [LINES-1:0] cut_event;
  logic [LINES-1:0] load_event;
  logic [LINES-1:0] cut_guard;
  logic [LINES-1:0] line_epoch;
  logic [LINES-1:0] line_element;

  // BANKS
  logic [LINES-1:0]             pair_init_done;
  logic [LINES-1:0]             pair_ready;
  logic [LINES-1:0]             pair_read_valid;
  logic                         pair_read_bank;
  logic [7:0]                   pair_read_address;
  logic [LINES-1:0][1:0][127:0] bank_read_data;
`ifdef PURSLANE_SNR_W256
  logic [LINES-1:0][255:0]      bank_last_word;
  logic [LINES-1:0][7:0]        bank_last_address;
  logic [255:0]                 group_write_word;
`endif

  // WINDOW CLOSE TO THE REPORT ENGINE
  logic [LINES-1:0]       close_valid;
  logic [LINES-1:0][15:0] close_window;
  logic [LINES-1:0][9:0]  close_n_ds;
  logic [LINES-1:0][9:0]  close_n_q;
  logic [LINES-1:0][9:0]  close_n_s;
  logic [LINES-1:0]       close_epoch;
  logic [LINES-1:0]       close_sync_ok;
  logic [LINES-1:0]       close_damaged;

  // REPORT BANK READ
  logic         rpt_rd_valid;
  logic [1:0]   rpt_rd_line;
  logic [8:0]   rpt_rd_group;
  logic         rpt_rd_ready;
  logic         rpt_rd_data_valid;
  logic [127:0] rpt_rd_data;

  // CONFIGURATION
  logic [LINES-1:0]       cfg_enable;
  logic [LINES-1:0][9:0]  cfg_window_len;
  logic [LINES-1:0][15:0] cfg_sync_pattern;
  logic [LINES-1:0][3:0]  cfg_sync_length;
  logic [LINES-1:0]       cfg_sync_load;
  logic [LINES-1:0][3:0]  cfg_sync_load_index;
  logic [LINES-1:0][15:0] cfg_snr_offset;
  logic [LINES-1:0][15:0] cfg_qln_offset;
  logic [LINES-1:0][15:0] cfg_hlog_offset;

  // STATUS
  logic                   st_init_done;
  logic                   st_compute_reset;
  logic [15:0]            st_dropped;
  logic [15:0]            st_cut;
  logic [LINES-1:0][3:0]  st_sync_index;
  logic [LINES-1:0]       st_sync_aligned;
  logic [LINES-1:0]       st_sync_pending;
  logic [LINES-1:0][15:0] st_window_count;
  logic [LINES-1:0][15:0] st_overrun;

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // RESET SYNCHRONISERS
  rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  rst_sync u_axil_rst_sync (
    .clk       (axil_clk),
    .rst_n     (axil_rst_n),
    .scan_mode (scan_mode),
    .rst       (axil_rst)
  );

  // TONE INPUT
  tone_input u_tone_input (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tone_valid   (tone_valid),
    .tone_line    (tone_line),
    .tone_index   (tone_index),
    .tone_type    (tone_type),
    .tone_rx_i    (tone_rx_i),
    .tone_rx_q    (tone_rx_q),
    .tone_dec_i   (tone_dec_i),
    .tone_dec_q   (tone_dec_q),
    .tone_valid_q (tone_valid_q),
    .tone_line_q  (tone_line_q),
    .tone_index_q (tone_index_q),
    .tone_type_q  (tone_type_q),
    .tone_rx_i_q  (tone_rx_i_q),
    .tone_rx_q_q  (tone_rx_q_q),
    .tone_dec_i_q (tone_dec_i_q),
    .tone_dec_q_q (tone_dec_q_q)
  );

  // SYMBOL TRACKER
  symbol_tracker #(
    .LINES (LINES)
  ) u_symbol_tracker (
    .clk                (clk),
    .pipe_clk           (pipe_clk),
    .rst                (rst),
    .init_done          (st_init_done),
    .load_event         (load_event),
    .cfg_enable         (cfg_enable),
    .cut_guard          (cut_guard),
    .tone_valid_q       (tone_valid_q),
    .tone_line_q        (tone_line_q),
    .tone_index_q       (tone_index_q),
    .tone_type_q        (tone_type_q),
    .pipe_enable        (pipe_enable),
    .accepted_valid     (accepted_valid),
    .accepted_line      (accepted_line),
    .accepted_type      (accepted_type),
    .accepted_first     (accepted_first),
    .accepted_last      (accepted_last),
    .accepted_flush     (accepted_flush),
    .accepted_bank      (accepted_bank),
    .accepted_address   (accepted_address),
    .group_read_valid   (group_read_valid),
    .group_read_flush   (group_read_flush),
    .group_read_line    (group_read_line),
    .group_read_bank    (group_read_bank),
    .group_read_address (group_read_address),
    .start_event        (start_event),
    .count_event        (count_event),
    .cut_event          (cut_event),
    .st_dropped         (st_dropped),
    .st_cut             (st_cut)
  );

  // PIPELINE CLOCK
  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // INPUT STAGE
  input_stage u_input_stage (
    .clk   (pipe_clk),
    .rst   (rst),
    .rx_i  (tone_rx_i_q),
    .rx_q  (tone_rx_q_q),
    .dec_i (tone_dec_i_q),
    .dec_q (tone_dec_q_q),
    .power (power)
  );

  // GROUP ACCUMULATOR
  group_accumulator #(
    .LINES (LINES)
  ) u_group_accumulator (
    .clk              (pipe_clk),
    .rst              (rst),
    .rx_i             (tone_rx_i_q),
    .rx_q             (tone_rx_q_q),
    .accepted_valid   (accepted_valid),
    .accepted_line    (accepted_line),
    .accepted_type    (accepted_type),
    .accepted_first   (accepted_first),
    .accepted_last    (accepted_last),
    .accepted_flush   (accepted_flush),
    .accepted_bank    (accepted_bank),
    .accepted_address (accepted_address),
    .line_epoch       (line_epoch),
    .line_element     (line_element),
    .power            (power),
    .group_valid      (group_valid),
    .group_line       (group_line),
    .group_bank       (group_bank),
    .group_address    (group_address),
    .group_type       (group_type),
    .group_epoch      (group_epoch),
    .group_sum        (group_sum),
    .group_term_i     (group_term_i),
    .group_term_q     (group_term_q)
  );

  // MERGE AND WRITE-BACK
  merge_writeback #(
    .LINES (LINES)
  ) u_merge_writeback (
    .clk                 (pipe_clk),
    .rst                 (rst),
    .group_valid         (group_valid),
    .group_line          (group_line),
    .group_bank          (group_bank),
    .group_address       (group_address),
    .group_type          (group_type),
    .group_epoch         (group_epoch),
    .group_sum           (group_sum),
    .group_term_i        (group_term_i),
    .group_term_q        (group_term_q),
    .bank_read_data      (bank_read_data),
    .group_write_valid   (group_write_valid),
    .group_write_line    (group_write_line),
    .group_write_bank    (group_write_bank),
    .group_write_address (group_write_address),
    .group_write_data    (group_write_data)
  );

`ifdef PURSLANE_SNR_W256
  // WIDE BANK WORD
  // The derivative purslane_snr_w256 sets this define in its design file: each line has one
  // 256 x 256 SRAM, whose word holds a group pair, so every write-back carries both halves.
  wide_write_word #(
    .LINES (LINES)
  ) u_wide_write_word (
    .clk                 (pipe_clk),
    .rst                 (rst),
    .group_valid         (group_valid),
    .group_line          (group_line),
    .group_half          (group_bank),
    .group_address       (group_address),
    .group_write_valid   (group_write_valid),
    .group_write_line    (group_write_line),
    .group_write_half    (group_write_bank),
    .group_write_address (group_write_address),
    .group_write_data    (group_write_data),
    .bank_read_data      (bank_read_data),
    .last_write_word     (bank_last_word),
    .last_write_address  (bank_last_address),
    .group_write_word    (group_write_word)
  );
`endif

  // LINE CONTROL AND BANK PAIRS
  for (genvar line = 0; line < LINES; line++) begin : g_line

    line_control u_line_control (
      .clk                 (clk),
      .pipe_clk            (pipe_clk),
      .rst                 (rst),
      .axil_rst            (axil_rst),
      .start_event         (start_event[line]),
      .count_event         (count_event[line]),
      .cut_event           (cut_event[line]),
      .event_type          (accepted_type),
      .cfg_window_len      (cfg_window_len[line]),
      .cfg_sync_pattern    (cfg_sync_pattern[line]),
      .cfg_sync_length     (cfg_sync_length[line]),
      .cfg_sync_load       (cfg_sync_load[line]),
      .cfg_sync_load_index (cfg_sync_load_index[line]),
      .load_event          (load_event[line]),
      .epoch               (line_epoch[line]),
      .symbol_element      (line_element[line]),
      .close_valid         (close_valid[line]),
      .close_window        (close_window[line]),
      .close_n_ds          (close_n_ds[line]),
      .close_n_q           (close_n_q[line]),
      .close_n_s           (close_n_s[line]),
      .close_epoch         (close_epoch[line]),
      .close_sync_ok       (close_sync_ok[line]),
      .close_damaged       (close_damaged[line]),
      .sync_index          (st_sync_index[line]),
      .sync_aligned        (st_sync_aligned[line]),
      .sync_pending        (st_sync_pending[line]),
      .window_count        (st_window_count[line])
    );

`ifdef PURSLANE_SNR_W256
    bank_wide u_bank_wide (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .group_read_valid    (group_read_valid && group_read_line == 2'(line)),
      .group_read_address  (group_read_address),
      .group_write_valid   (group_write_valid && group_write_line == 2'(line)),
      .group_write_half    (group_write_bank),
      .group_write_address (group_write_address),
      .group_write_word    (group_write_word),
      .report_read_valid   (pair_read_valid[line]),
      .report_read_address (pair_read_address),
      .report_read_ready   (pair_ready[line]),
      .read_data           (bank_read_data[line]),
      .last_write_word     (bank_last_word[line]),
      .last_write_address  (bank_last_address[line]),
      .init_done           (pair_init_done[line])
    );
`else
    bank_pair u_bank_pair (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .group_read_valid    (group_read_valid && group_read_line == 2'(line)),
      .group_read_flush    (group_read_flush),
      .group_read_bank     (group_read_bank),
      .group_read_address  (group_read_address),
      .group_write_valid   (group_write_valid && group_write_line == 2'(line)),
      .group_write_bank    (group_write_bank),
      .group_write_address (group_write_address),
      .group_write_data    (group_write_data),
      .report_read_valid   (pair_read_valid[line]),
      .report_read_bank    (pair_read_bank),
      .report_read_address (pair_read_address),
      .report_read_ready   (pair_ready[line]),
      .read_data           (bank_read_data[line]),
      .init_done           (pair_init_done[line])
    );
`endif

  end

  assign st_init_done = &pair_init_done;
  assign st_compute_reset = rst;

  // REPORT READ PORT
  report_read_port #(
    .LINES   (LINES),
    .LATENCY (REPORT_READ_LATENCY)
  ) u_report_read_port (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .rpt_rd_valid      (rpt_rd_valid),
    .rpt_rd_line       (rpt_rd_line),
    .rpt_rd_group      (rpt_rd_group),
    .rpt_rd_ready      (rpt_rd_ready),
    .rpt_rd_data_valid (rpt_rd_data_valid),
    .rpt_rd_data       (rpt_rd_data),
    .pair_ready        (pair_ready),
    .pair_read_valid   (pair_read_valid),
    .pair_read_bank    (pair_read_bank),
    .pair_read_address (pair_read_address),
    .bank_read_data    (bank_read_data)
  );

  // REPORT ENGINE
  report_engine #(
    .LINES (LINES)
  ) u_report_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .close_valid       (close_valid),
    .close_window      (close_window),
    .close_n_ds        (close_n_ds),
    .close_n_q         (close_n_q),
    .close_n_s         (close_n_s),
    .close_epoch       (close_epoch),
    .close_sync_ok     (close_sync_ok),
    .close_damaged     (close_damaged),
    .cut_guard         (cut_guard),
    .rpt_rd_valid      (rpt_rd_valid),
    .rpt_rd_line       (rpt_rd_line),
    .rpt_rd_group      (rpt_rd_group),
    .rpt_rd_ready      (rpt_rd_ready),
    .rpt_rd_data_valid (rpt_rd_data_valid),
    .rpt_rd_data       (rpt_rd_data),
    .cfg_snr_offset    (cfg_snr_offset),
    .cfg_qln_offset    (cfg_qln_offset),
    .cfg_hlog_offset   (cfg_hlog_offset),
    .st_overrun        (st_overrun),
    .rpt_tdata         (rpt_tdata),
    .rpt_tvalid        (rpt_tvalid),
    .rpt_tready        (rpt_tready),
    .rpt_tlast         (rpt_tlast)
  );

  // CONFIGURATION
  config_regs #(
    .LINES (LINES)
  ) u_config_regs (
    .clk                 (clk),
    .rst                 (rst),
    .axil_clk            (axil_clk),
    .axil_rst            (axil_rst),
    .scan_en             (scan_en),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bresp          (axil_bresp),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .cfg_enable          (cfg_enable),
    .cfg_window_len      (cfg_window_len),
    .cfg_sync_pattern    (cfg_sync_pattern),
    .cfg_sync_length     (cfg_sync_length),
    .cfg_sync_load       (cfg_sync_load),
    .cfg_sync_load_index (cfg_sync_load_index),
    .cfg_snr_offset      (cfg_snr_offset),
    .cfg_qln_offset      (cfg_qln_offset),
    .cfg_hlog_offset     (cfg_hlog_offset),
    .st_init_done        (st_init_done),
    .st_compute_reset    (st_compute_reset),
    .st_dropped          (st_dropped),
    .st_cut              (st_cut),
    .st_sync_index       (st_sync_index),
    .st_sync_aligned     (st_sync_aligned),
    .st_sync_pending     (st_sync_pending),
    .st_window_count     (st_window_count),
    .st_overrun          (st_overrun)
  );

endmodule
