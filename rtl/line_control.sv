// Window, epoch and sync-index state of one line.
module line_control (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        rst,
  input  logic        axil_rst,
  input  logic        start_event,
  input  logic        count_event,
  input  logic        cut_event,
  input  logic [1:0]  event_type,
  input  logic [9:0]  cfg_window_len,
  input  logic [15:0] cfg_sync_pattern,
  input  logic [3:0]  cfg_sync_length,
  input  logic        cfg_sync_load,
  input  logic [3:0]  cfg_sync_load_index,
  output logic        load_event,
  output logic        epoch,
  output logic        symbol_element,
  output logic        close_valid,
  output logic [15:0] close_window,
  output logic [9:0]  close_n_ds,
  output logic [9:0]  close_n_q,
  output logic [9:0]  close_n_s,
  output logic        close_epoch,
  output logic        close_sync_ok,
  output logic        close_damaged,
  output logic [3:0]  sync_index,
  output logic        sync_aligned,
  output logic        sync_pending,
  output logic [15:0] window_count
);

  localparam logic [1:0] TYPE_SYNC = 2'd1;
  localparam logic [1:0] TYPE_QUIET = 2'd2;

  // Sync index after a counted sync symbol, (index + 1) mod (length + 1), for every index and length
  // field, since a loaded index may lie beyond the pattern.
  function automatic logic [255:0][3:0] index_after_table();
    for (int index = 0; index < 16; index++) begin
      for (int length = 0; length < 16; length++) begin
        index_after_table[index * 16 + length] = 4'((index + 1) % (length + 1));
      end
    end
  endfunction

  localparam logic [255:0][3:0] INDEX_AFTER = index_after_table();

  logic       load_previous;
  logic       load_strobe;
  logic       load_waiting;
  logic       window_open;
  logic [9:0] symbols_left;
  logic       final_symbol;
  logic [9:0] n_ds;
  logic [9:0] n_q;
  logic [9:0] n_s;
  logic       sync_ok;
  logic       damaged;
  logic [3:0] pending_index;
  logic [3:0] index_after;
  logic       is_sync;
  logic       is_quiet;
  logic       opening;
  logic       sync_start;
  logic [3:0] index_taken;
  logic       aligned_taken;
  logic [9:0] n_ds_next;
  logic [9:0] n_q_next;
  logic [9:0] n_s_next;
  logic       closing;

  // SYNC INDEX LOAD EVENT
  // The edge detection runs on the free clock, and the event opens the pipeline clock of the state below.
  // A strobe that rises while this line is in reset waits, and makes its event in the first cycle
  // after release, so that a write accepted during a reset of this domain alone is not lost. The
  // configuration domain's reset clears a waiting load together with the index that it would take.
  always_ff @(posedge clk) begin
    load_previous <= cfg_sync_load;
  end

  assign load_strobe = cfg_sync_load && !load_previous;

  always_ff @(posedge clk) begin
    if (axil_rst) begin
      load_waiting <= 1'b0;
    end else begin
      load_waiting <= rst && (load_waiting || load_strobe);
    end
  end

  assign load_event = load_strobe || load_waiting;

  // EVENT DECODE
  assign is_sync = event_type == TYPE_SYNC;
  assign is_quiet = event_type == TYPE_QUIET;
  assign opening = start_event && !window_open;
  assign sync_start = start_event && is_sync;
  assign index_taken = sync_pending ? pending_index : sync_index;
  assign aligned_taken = sync_aligned || sync_pending;

  // COUNTS WITH THE SYMBOL JUST COUNTED
  assign n_ds_next = n_ds + 10'(!is_quiet);
  assign n_q_next = n_q + 10'(is_quiet);
  assign n_s_next = n_s + 10'(is_sync);
  assign closing = count_event && final_symbol;

  // WINDOW
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      window_open <= 1'b0;
      symbols_left <= '0;
      final_symbol <= 1'b1;
      n_ds <= '0;
      n_q <= '0;
      n_s <= '0;
      sync_ok <= 1'b1;
      damaged <= 1'b0;
      epoch <= 1'b0;
      window_count <= '0;
    end else begin
      // A length of 0 acts as 1.
      if (opening) begin
        window_open <= 1'b1;
        symbols_left <= cfg_window_len == 10'd0 ? 10'd0 : cfg_window_len - 10'd1;
        final_symbol <= cfg_window_len <= 10'd1;
      end
      if (sync_start && !aligned_taken) begin
        sync_ok <= 1'b0;
      end
      if (cut_event) begin
        damaged <= 1'b1;
      end
      if (closing) begin
        window_open <= 1'b0;
        n_ds <= '0;
        n_q <= '0;
        n_s <= '0;
        sync_ok <= 1'b1;
        damaged <= 1'b0;
        epoch <= !epoch;
        window_count <= window_count + 16'd1;
      end else if (count_event) begin
        symbols_left <= symbols_left - 10'd1;
        final_symbol <= symbols_left == 10'd1;
        n_ds <= n_ds_next;
        n_q <= n_q_next;
        n_s <= n_s_next;
      end
    end
  end

  // CLOSE RECORD
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      close_valid <= 1'b0;
      close_window <= '0;
      close_n_ds <= '0;
      close_n_q <= '0;
      close_n_s <= '0;
      close_epoch <= 1'b0;
      close_sync_ok <= 1'b0;
      close_damaged <= 1'b0;
    end else begin
      close_valid <= closing;
      if (closing) begin
        close_window <= window_count;
        close_n_ds <= n_ds_next;
        close_n_q <= n_q_next;
        close_n_s <= n_s_next;
        close_epoch <= epoch;
        close_sync_ok <= sync_ok;
        close_damaged <= damaged;
      end
    end
  end

  // SYNC INDEX
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      sync_index <= '0;
      sync_aligned <= 1'b0;
      sync_pending <= 1'b0;
      pending_index <= '0;
      index_after <= '0;
      symbol_element <= 1'b0;
    end else begin
      if (load_event) begin
        sync_pending <= 1'b1;
        pending_index <= cfg_sync_load_index;
      end else if (sync_start) begin
        sync_pending <= 1'b0;
      end
      if (sync_start) begin
        sync_index <= index_taken;
        sync_aligned <= aligned_taken;
        index_after <= INDEX_AFTER[{index_taken, cfg_sync_length}];
        symbol_element <= cfg_sync_pattern[index_taken];
      end else if (count_event && is_sync) begin
        sync_index <= index_after;
      end
    end
  end

  // ASSERTIONS
  // The checks start with the first reset. Only the assertions read this register, so synthesis drops it,
  // and its start value holds also in simulations that start every other register at random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Each configuration-domain strobe (two clk edges long) makes exactly one load event, at once or,
  // if it rose during reset, at the release.
  assert property (@(posedge clk) disable iff (rst) checks_armed && !rst && $rose(cfg_sync_load) |-> load_event)
    else $error("sync index strobe made no load event");
  assert property (@(posedge clk) disable iff (rst) checks_armed && !rst && $rose(cfg_sync_load) |=> load_event == 1'b0)
    else $error("sync index strobe made a second load event");
  assert property (@(posedge clk) disable iff (rst) checks_armed && load_event |-> $rose(cfg_sync_load) || load_waiting)
    else $error("sync index load event without a new strobe");
  assert property (@(posedge clk) checks_armed && !axil_rst && rst && $rose(cfg_sync_load) |=> load_waiting)
    else $error("sync index strobe during reset not kept");

endmodule
