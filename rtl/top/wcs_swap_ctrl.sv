// Swap controller. A command from the north port is registered, judged in the
// next cycle against the context table, the busy flags and PREFETCH, and its
// result registered onto the status port. An accepted command goes to its
// partition and starts the fill engine, at once or after the drain when the
// two cannot overlap; the controller then follows each SIMD to its last strobe.
module wcs_swap_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // North swap commands
  input  logic        swap_cmd_valid,
  input  logic [1:0]  swap_cmd_simd,
  input  logic [2:0]  swap_cmd_slot,
  input  logic        swap_cmd_drain,
  input  logic [5:0]  swap_cmd_drain_wave,
  input  logic        swap_cmd_fill,
  input  logic [5:0]  swap_cmd_fill_wave,

  // North swap status
  output logic        swap_st_accept,
  output logic        swap_st_drop,
  output logic [2:0]  swap_st_reason,
  output logic [3:0]  swap_st_busy,
  output logic [3:0]  swap_st_drain_done,
  output logic [3:0]  swap_st_fill_done,

  // Partitions
  output logic [3:0]  sw_cmd_valid,
  output logic [11:0] sw_cmd_slot,
  output logic [3:0]  sw_cmd_drain,
  output logic [3:0]  sw_cmd_fill,
  input  logic [3:0]  sw_drain_done,
  input  logic [3:0]  sw_fill_done,
  input  logic [3:0]  op_conflict,

  // Swap datapath
  output logic [3:0]  drain_running,
  output logic [15:0] drain_context,
  output logic [3:0]  fill_start,
  output logic [15:0] fill_context,
  output logic [7:0]  fill_offset,
  input  logic [3:0]  fill_last_read,

  // Posted ring writes
  input  logic        post_valid,
  input  logic [6:0]  post_address,
  input  logic [7:0]  post_data,
  input  logic [1:0]  post_home,

  // Registers read by the ring
  output logic [31:0] map_state,
  output logic [95:0] map_wave,
  output logic [31:0] map_home,
  output logic [7:0]  prefetch,
  output logic [2:0]  errors,
  output logic [2:0]  last_drop,
  output logic [31:0] drain_count,
  output logic [31:0] fill_count
);

  localparam logic [2:0] REASON_NONE        = 3'd0;
  localparam logic [2:0] REASON_BUSY        = 3'd1;
  localparam logic [2:0] REASON_EMPTY       = 3'd2;
  localparam logic [2:0] REASON_FILL_OFF    = 3'd3;
  localparam logic [2:0] REASON_NOT_SAVED   = 3'd4;
  localparam logic [2:0] REASON_WAVE_HELD   = 3'd5;
  localparam logic [2:0] REASON_NO_CONTEXT  = 3'd6;

  // Command register
  // The command pins arrive late in the cycle, so they go straight into
  // flops without a reset term. A command counts only if the logic was out
  // of reset in the cycle it arrived, which command_enable records.
  logic       command_valid;
  logic [1:0] command_simd;
  logic [2:0] command_slot;
  logic       command_drain;
  logic [5:0] command_drain_wave;
  logic       command_fill;
  logic [5:0] command_fill_wave;
  logic       command_enable;

  always_ff @(posedge clk) begin
    command_valid      <= swap_cmd_valid;
    command_simd       <= swap_cmd_simd;
    command_slot       <= swap_cmd_slot;
    command_drain      <= swap_cmd_drain;
    command_drain_wave <= swap_cmd_drain_wave;
    command_fill       <= swap_cmd_fill;
    command_fill_wave  <= swap_cmd_fill_wave;
    command_enable     <= rst_n;
  end

  // Context table
  logic       fill_found;
  logic [3:0] fill_found_context;
  logic [1:0] fill_found_layout;
  logic       drain_wave_held;
  logic [1:0] free_any;
  logic [2:0] free_lowest0;
  logic [2:0] free_lowest1;
  logic       macro1_more_free;
  logic       accept;
  logic       drain_macro;
  logic [3:0] drain_pick;
  logic [3:0] drain_event;
  logic       map_write;
  logic       map_write_rejected;

  assign map_write = post_valid & (post_address[6:4] == 3'd0);

  wcs_context_table u_context_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_simd        (command_simd),
    .lookup_drain_wave  (command_drain_wave),
    .lookup_fill_wave   (command_fill_wave),
    .fill_found         (fill_found),
    .fill_found_context (fill_found_context),
    .fill_found_layout  (fill_found_layout),
    .drain_wave_held    (drain_wave_held),
    .free_any           (free_any),
    .free_lowest0       (free_lowest0),
    .free_lowest1       (free_lowest1),
    .macro1_more_free   (macro1_more_free),
    .lookup_drain       (command_drain),
    .lookup_drain_macro (drain_macro),
    .lookup_fill        (command_fill),
    .take               (accept),
    .drain_finished     (drain_event),
    .drain_context      (drain_context),
    .fill_emptied       (fill_last_read),
    .fill_context       (fill_context),
    .map_write          (map_write),
    .map_write_context  (post_address[3:0]),
    .map_write_data     (post_data),
    .map_write_home     (post_home),
    .map_write_rejected (map_write_rejected),
    .entry_state        (map_state),
    .entry_wave         (map_wave),
    .entry_home         (map_home)
  );

  // Judge
  logic       command_live;
  logic [3:0] fill_enable;
  logic [3:0] overlap_enable;
  logic [2:0] reason;
  logic       drop;

  assign command_live   = command_valid & command_enable;
  assign fill_enable    = prefetch[3:0];
  assign overlap_enable = prefetch[7:4];

  always_comb begin
    if (swap_st_busy[command_simd]) begin
      reason = REASON_BUSY;
    end else if (!command_drain && !command_fill) begin
      reason = REASON_EMPTY;
    end else if (command_fill && !fill_enable[command_simd]) begin
      reason = REASON_FILL_OFF;
    end else if (command_fill && !fill_found) begin
      reason = REASON_NOT_SAVED;
    end else if (command_drain && drain_wave_held) begin
      reason = REASON_WAVE_HELD;
    end else if (command_drain && (free_any == 2'b00)) begin
      reason = REASON_NO_CONTEXT;
    end else begin
      reason = REASON_NONE;
    end
  end

  assign accept = command_live & (reason == REASON_NONE);
  assign drop   = command_live & (reason != REASON_NONE);

  // Drain context choice
  logic other_macro;
  logic overlap;
  logic serial;

  assign other_macro = ~fill_found_context[3];
  assign overlap     = command_drain & command_fill & overlap_enable[command_simd] & free_any[other_macro];
  assign serial      = command_drain & command_fill & ~overlap;
  assign drain_macro = overlap ? other_macro : macro1_more_free;
  assign drain_pick  = {drain_macro, drain_macro ? free_lowest1 : free_lowest0};

  // Per-SIMD swap state
  logic [3:0] take;
  logic [3:0] fill_waiting;
  logic [3:0] filling;
  logic [3:0] fill_event;
  logic [3:0] drain_running_next;
  logic [3:0] fill_waiting_next;
  logic [3:0] filling_next;
  logic [3:0] fill_start_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take[p]               = accept & (command_simd == 2'(p));
      drain_event[p]        = sw_drain_done[p] & drain_running[p];
      fill_event[p]         = sw_fill_done[p] & filling[p];
      drain_running_next[p] = take[p] ? command_drain : drain_running[p] & ~drain_event[p];
      fill_waiting_next[p]  = take[p] ? serial : fill_waiting[p] & ~drain_event[p];
      fill_start_next[p]    = (take[p] & command_fill & ~serial) | (fill_waiting[p] & drain_event[p]);
      filling_next[p]       = fill_start_next[p] | (filling[p] & ~fill_event[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_running      <= 4'd0;
      fill_waiting       <= 4'd0;
      filling            <= 4'd0;
      fill_start         <= 4'd0;
      swap_st_busy       <= 4'd0;
      swap_st_drain_done <= 4'd0;
      swap_st_fill_done  <= 4'd0;
    end else begin
      drain_running      <= drain_running_next;
      fill_waiting       <= fill_waiting_next;
      filling            <= filling_next;
      fill_start         <= fill_start_next;
      swap_st_busy       <= drain_running_next | fill_waiting_next | filling_next;
      swap_st_drain_done <= drain_event;
      swap_st_fill_done  <= fill_event;
    end
  end

  // The fill of SIMD p reads row r from swap bank (r + layout) mod 4, so it
  // takes the row in a cycle of phase (r + layout - p) mod 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_context <= 16'd0;
      fill_context  <= 16'd0;
      fill_offset   <= 8'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (take[p] && command_drain) begin
          drain_context[4*p +: 4] <= drain_pick;
        end
        if (take[p] && command_fill) begin
          fill_context[4*p +: 4] <= fill_found_context;
          fill_offset[2*p +: 2]  <= fill_found_layout - 2'(p);
        end
      end
    end
  end

  // Partition commands
  // A serial drain and fill goes to the partition as one command with both
  // set. Its fill rows simply arrive after the drain has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_cmd_valid <= 4'd0;
      sw_cmd_slot  <= 12'd0;
      sw_cmd_drain <= 4'd0;
      sw_cmd_fill  <= 4'd0;
    end else begin
      sw_cmd_valid <= take;
      for (int p = 0; p < 4; p++) begin
        if (take[p]) begin
          sw_cmd_slot[3*p +: 3] <= command_slot;
          sw_cmd_drain[p]       <= command_drain;
          sw_cmd_fill[p]        <= command_fill;
        end
      end
    end
  end

  // Command status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_st_accept <= 1'b0;
      swap_st_drop   <= 1'b0;
      swap_st_reason <= REASON_NONE;
      last_drop      <= REASON_NONE;
    end else begin
      swap_st_accept <= accept;
      swap_st_drop   <= drop;
      swap_st_reason <= drop ? reason : REASON_NONE;
      if (drop) begin
        last_drop <= reason;
      end
    end
  end

  // Completion counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 32'd0;
      fill_count  <= 32'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        drain_count[8*p +: 8] <= drain_count[8*p +: 8] + {7'd0, drain_event[p]};
        fill_count[8*p +: 8]  <= fill_count[8*p +: 8] + {7'd0, fill_event[p]};
      end
    end
  end

  // PREFETCH and ERRORS
  // An error raised in the cycle of a write-1-to-clear stays set.
  logic       prefetch_write;
  logic       errors_write;
  logic [2:0] errors_clear;
  logic [2:0] errors_raise;

  assign prefetch_write = post_valid & (post_address == 7'h21);
  assign errors_write   = post_valid & (post_address == 7'h23);
  assign errors_clear   = errors_write ? post_data[2:0] : 3'd0;
  assign errors_raise   = {map_write_rejected, |op_conflict, drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch <= 8'hff;
      errors   <= 3'd0;
    end else begin
      if (prefetch_write) begin
        prefetch <= post_data;
      end
      errors <= (errors & ~errors_clear) | errors_raise;
    end
  end

endmodule
