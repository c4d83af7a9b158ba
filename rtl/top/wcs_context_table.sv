// Context table: state, wave, home SIMD and row layout of the 16 contexts of
// the store. It answers the lookups of the command being judged, takes the
// contexts of an accepted command, follows drains and fills to their end, and
// applies posted MAP_ENTRY writes when no command or swap can be hurt by
// them. The free contexts of each macro are also counted in registers,
// because counting them from the states is too slow for the judge.
module wcs_context_table (
  input  logic        clk,
  input  logic        rst_n,

  // Lookup for the command being judged
  input  logic [1:0]  lookup_simd,
  input  logic [5:0]  lookup_drain_wave,
  input  logic [5:0]  lookup_fill_wave,
  output logic        fill_found,
  output logic [3:0]  fill_found_context,
  output logic [1:0]  fill_found_layout,
  output logic        drain_wave_held,
  output logic [1:0]  free_any,
  output logic [2:0]  free_lowest0,
  output logic [2:0]  free_lowest1,
  output logic        macro1_more_free,

  // Contexts of the command, taken if it is accepted: the lowest free one
  // in the drain macro, and the fill context found above
  input  logic        lookup_drain,
  input  logic        lookup_drain_macro,
  input  logic        lookup_fill,
  input  logic        take,

  // Swap progress, per SIMD
  input  logic [3:0]  drain_finished,
  input  logic [15:0] drain_context,
  input  logic [3:0]  fill_emptied,
  input  logic [15:0] fill_context,

  // Posted MAP_ENTRY write
  input  logic        map_write,
  input  logic [3:0]  map_write_context,
  input  logic [7:0]  map_write_data,
  input  logic [1:0]  map_write_home,
  output logic        map_write_rejected,

  output logic [31:0] entry_state,
  output logic [95:0] entry_wave,
  output logic [31:0] entry_home
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] DRAINING = 2'd1;
  localparam logic [1:0] SAVED    = 2'd2;
  localparam logic [1:0] FILLING  = 2'd3;

  // Packed, so that synthesis keeps one register for each bit under its own
  // name. As unpacked arrays they were inferred as memories, whose mapping
  // regrouped and renamed the flip-flops, and the register comparison of the
  // final netlist with the RTL then left them unmatched.
  logic [15:0][1:0] state;
  logic [15:0][5:0] wave;
  logic [15:0][1:0] home;
  logic [15:0][1:0] layout;
  logic [15:0]      recent;

  // The layout is the SIMD whose drain wrote the rows, which fixes the swap
  // bank of each row. A MAP_ENTRY write can give a saved context another
  // home, and its fill must still find every row where the drain put it.

  function automatic logic [2:0] lowest_of8(input logic [7:0] bits);
    lowest_of8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of8 = 3'(i);
      end
    end
  endfunction

  function automatic logic [7:0] first_of8(input logic [7:0] bits);
    logic [7:0] lower;
    lower = 8'd0;
    for (int i = 0; i < 8; i++) begin
      first_of8[i] = bits[i] & ~|lower;
      lower[i]     = bits[i];
    end
  endfunction

  // Lookups
  logic [15:0] free;
  logic [15:0] fill_hit;
  logic [15:0] drain_hit;
  logic [15:0] fill_first;
  logic [7:0]  free_first0;
  logic [7:0]  free_first1;
  logic [3:0]  free_count0;
  logic [3:0]  free_count1;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      free[c]      = state[c] == FREE;
      fill_hit[c]  = (state[c] == SAVED) & (wave[c] == lookup_fill_wave) & (home[c] == lookup_simd);
      drain_hit[c] = (state[c] != FREE) & (wave[c] == lookup_drain_wave);
    end
  end

  assign fill_first       = {first_of8(fill_hit[15:8]) & {8{~|fill_hit[7:0]}}, first_of8(fill_hit[7:0])};
  assign free_first0      = first_of8(free[7:0]);
  assign free_first1      = first_of8(free[15:8]);
  assign fill_found       = |fill_hit;
  assign drain_wave_held  = |drain_hit;
  assign free_any[0]      = |free[7:0];
  assign free_any[1]      = |free[15:8];
  assign free_lowest0     = lowest_of8(free[7:0]);
  assign free_lowest1     = lowest_of8(free[15:8]);
  assign macro1_more_free = free_count1 > free_count0;

  always_comb begin
    fill_found_context = 4'd0;
    fill_found_layout  = 2'd0;
    for (int c = 15; c >= 0; c--) begin
      if (fill_hit[c]) begin
        fill_found_context = 4'(c);
        fill_found_layout  = layout[c];
      end
    end
  end

  // Contexts taken
  // The judge settles late in the cycle, so everything below is prepared for
  // both outcomes and take only selects.
  logic [15:0] drain_candidate;
  logic [15:0] fill_candidate;
  logic [15:0] drain_take;
  logic [15:0] fill_take;

  assign drain_candidate = {free_first1 & {8{lookup_drain & lookup_drain_macro}}, free_first0 & {8{lookup_drain & ~lookup_drain_macro}}};
  assign fill_candidate  = fill_first & {16{lookup_fill}};
  assign drain_take      = drain_candidate & {16{take}};
  assign fill_take       = fill_candidate & {16{take}};

  // MAP_ENTRY write check
  // A write is also refused when the command accepted in the same cycle
  // drains the written wave, because the command was judged without seeing
  // the write and the wave would end up in two contexts. A context whose
  // drain or fill ended in the last 4,095 cycles refuses writes too: the
  // write may rest on a shadow read from before the swap.
  logic [1:0]  map_state;
  logic [5:0]  map_wave;
  logic        map_state_allowed;
  logic        map_entry_allowed;
  logic [15:0] map_wave_elsewhere;
  logic        map_allowed;
  logic        map_conflict;
  logic        map_apply;

  assign map_state         = map_write_data[7:6];
  assign map_wave          = map_write_data[5:0];
  assign map_state_allowed = (map_state == FREE) | (map_state == SAVED);
  assign map_entry_allowed = (state[map_write_context] == FREE) | (state[map_write_context] == SAVED);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      map_wave_elsewhere[c] = (4'(c) != map_write_context) & (state[c] != FREE) & (wave[c] == map_wave);
    end
  end

  assign map_allowed  = map_write & map_state_allowed & map_entry_allowed & ~recent[map_write_context] & ~(|map_wave_elsewhere);
  assign map_conflict = drain_candidate[map_write_context] | fill_candidate[map_write_context]
                      | (lookup_drain & (lookup_drain_wave == map_wave));
  assign map_apply    = map_allowed & ~(take & map_conflict);
  assign map_write_rejected = map_write & ~map_apply;

  // Entry updates
  // The sources never meet on one entry: a command takes free and saved
  // contexts, drains and fills end on draining and filling ones, and a
  // MAP_ENTRY write is applied only to a free or saved context not taken.
  for (genvar c = 0; c < 16; c++) begin : entry
    logic        saved_hit;
    logic        emptied_hit;
    logic        map_hit;
    logic        changed;
    logic [11:0] settle;

    assign map_hit = map_apply & (map_write_context == 4'(c));

    always_comb begin
      saved_hit   = 1'b0;
      emptied_hit = 1'b0;
      for (int p = 0; p < 4; p++) begin
        saved_hit   = saved_hit | (drain_finished[p] & (drain_context[4*p +: 4] == 4'(c)));
        emptied_hit = emptied_hit | (fill_emptied[p] & (fill_context[4*p +: 4] == 4'(c)));
      end
    end

    // A write to a free context gives the layout too, because the table
    // cannot know who drained the rows that the store holds there.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[c]  <= FREE;
        wave[c]   <= 6'd0;
        home[c]   <= 2'd0;
        layout[c] <= 2'd0;
      end else if (drain_take[c]) begin
        state[c]  <= DRAINING;
        wave[c]   <= lookup_drain_wave;
        home[c]   <= lookup_simd;
        layout[c] <= lookup_simd;
      end else if (fill_take[c]) begin
        state[c] <= FILLING;
      end else if (saved_hit) begin
        state[c] <= SAVED;
      end else if (emptied_hit) begin
        state[c] <= FREE;
      end else if (map_hit) begin
        state[c] <= map_state;
        wave[c]  <= map_wave;
        home[c]  <= map_write_home;
        if (state[c] == FREE) begin
          layout[c] <= map_write_home;
        end
      end
    end

    // Settle time after a swap ends
    // A context that a command takes is draining or filling until its swap
    // ends, and refuses writes on its state alone, so only the end counts.
    assign changed   = saved_hit | emptied_hit;
    assign recent[c] = settle != 12'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settle <= 12'd0;
      end else if (changed) begin
        settle <= 12'hfff;
      end else if (recent[c]) begin
        settle <= settle - 12'd1;
      end
    end

    assign entry_state[2*c +: 2] = state[c];
    assign entry_wave[6*c +: 6]  = wave[c];
    assign entry_home[2*c +: 2]  = home[c];
  end

  // Free counts
  // A context enters or leaves the free state only by a drain taking it, a
  // fill reading its last row, or a MAP_ENTRY write between free and saved.
  logic [1:0] map_frees;
  logic [1:0] map_takes;
  logic [1:0] drain_takes;
  logic [2:0] emptied [2];
  logic [3:0] count [2];
  logic [3:0] count_idle [2];
  logic [3:0] count_taken [2];

  assign count[0] = free_count0;
  assign count[1] = free_count1;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      map_frees[m]   = map_allowed & (map_write_context[3] == 1'(m)) & (state[map_write_context] != FREE) & (map_state == FREE);
      map_takes[m]   = map_allowed & (map_write_context[3] == 1'(m)) & (state[map_write_context] == FREE) & (map_state != FREE);
      drain_takes[m] = lookup_drain & (lookup_drain_macro == 1'(m));
      emptied[m]     = 3'd0;
      for (int p = 0; p < 4; p++) begin
        emptied[m] = emptied[m] + {2'd0, fill_emptied[p] & (fill_context[4*p + 3] == 1'(m))};
      end
      count_idle[m]  = count[m] + {1'b0, emptied[m]} + {3'd0, map_frees[m]} - {3'd0, map_takes[m]};
      count_taken[m] = count[m] + {1'b0, emptied[m]} - {3'd0, drain_takes[m]};
      if (!map_conflict) begin
        count_taken[m] = count_taken[m] + {3'd0, map_frees[m]} - {3'd0, map_takes[m]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count0 <= 4'd8;
      free_count1 <= 4'd8;
    end else if (take) begin
      free_count0 <= count_taken[0];
      free_count1 <= count_taken[1];
    end else begin
      free_count0 <= count_idle[0];
      free_count1 <= count_idle[1];
    end
  end

endmodule
