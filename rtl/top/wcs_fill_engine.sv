// Fill engine of one SIMD. It reads the rows of the fill context from the
// store in order, row r only in a cycle of phase (r + phase_offset) mod 4,
// which selects the swap bank that the context's drain wrote the row to, and
// only while it holds a credit of the partition's swap-in buffer. Each row
// then passes the macro and the top's fill register, with its index, to the
// partition.
module wcs_fill_engine #(
  parameter int SWAP_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         start,
  input  logic [1:0]   phase_offset,
  input  logic         sw_in_credit,

  // Store read of this cycle
  output logic         read,
  output logic [6:0]   next_row,
  output logic         last_read,

  // Row from the fill crossbar, one cycle after its read
  input  logic [255:0] fill_data,

  output logic         sw_in_valid,
  output logic [6:0]   sw_in_row,
  output logic [255:0] sw_in_data
);

  logic       reading;
  logic [6:0] read_row;
  logic [3:0] credit;
  logic [3:0] credit_next;
  logic       rows_left;
  logic [1:0] phase_next;

  assign phase_next  = phase + 2'd1;
  assign next_row    = read_row + {6'd0, read};
  assign last_read   = read & (read_row == 7'd127);
  assign rows_left   = reading & ~last_read;
  assign credit_next = credit - {3'd0, read} + {3'd0, sw_in_credit};

  // Credits are never reloaded between fills. Every credit of one fill has
  // come back before its fill-done, so the count is full again by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      read_row <= 7'd0;
      read     <= 1'b0;
      credit   <= 4'(SWAP_DEPTH);
    end else begin
      credit <= credit_next;
      if (start) begin
        reading  <= 1'b1;
        read_row <= 7'd0;
        read     <= (phase_next == phase_offset) & (credit_next != 4'd0);
      end else begin
        reading  <= rows_left;
        read_row <= next_row;
        read     <= rows_left & (next_row[1:0] + phase_offset == phase_next) & (credit_next != 4'd0);
      end
    end
  end

  // Macro stage
  logic       stage_valid;
  logic [6:0] stage_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read;
    end
    stage_row <= read_row;
  end

  // Fill register
  logic data_clk;

  wcs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_in_valid <= 1'b0;
    end else begin
      sw_in_valid <= stage_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    sw_in_row  <= stage_row;
    sw_in_data <= fill_data;
  end

endmodule
