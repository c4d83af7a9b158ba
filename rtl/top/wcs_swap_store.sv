// Context store: four swap banks of two 256x256 macros. In a cycle of phase f,
// bank b belongs to SIMD (b - f) mod 4, which may write its drained row to
// the macro of its drain context and read its next fill row from the other.
// Every macro pin is driven from a register set up in the cycle before, except
// the write data and the drain's enables, which come from the partition's
// swap-out register through the drain crossbar.
module wcs_swap_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    phase,

  // Drain side
  input  logic [3:0]    drain_running,
  input  logic [15:0]   drain_context,
  input  logic [3:0]    drain_valid,
  input  logic [1023:0] write_data,
  output logic [15:0]   bank_select,

  // Fill side
  input  logic [3:0]    fill_read,
  input  logic [27:0]   fill_next_row,
  input  logic [15:0]   fill_context,
  output logic [15:0]   fill_select,
  output logic [1023:0] read_data
);

  logic [1:0] phase_next;

  assign phase_next = phase + 2'd1;

  // Drain row counts
  // Rows leave a partition strictly in order, so the count of rows taken
  // gives the row index without waiting for the partition's sw_out_row.
  // Packed, as are the address registers below: synthesis named the bits of
  // an unpacked array of registers after pairs of its elements, so that the
  // register comparison of the final netlist with the RTL paired them wrongly.
  logic [3:0][6:0] drain_row;

  for (genvar p = 0; p < 4; p++) begin : drain_count
    always_ff @(posedge clk) begin
      if (!rst_n || !drain_running[p]) begin
        drain_row[p] <= 7'd0;
      end else begin
        drain_row[p] <= drain_row[p] + {6'd0, drain_valid[p]};
      end
    end
  end

  // Macro addresses for the next cycle
  // The next drained row of SIMD p in phase f is the first row at or after
  // its count whose index is f mod 4. This does not depend on whether the row
  // of the current cycle is taken, so the address needs no partition signal.
  logic [7:0] drain_address [4];
  logic [7:0] fill_address [4];

  always_comb begin
    logic [6:0] row;
    for (int p = 0; p < 4; p++) begin
      row = drain_row[p];
      drain_address[p] = {drain_context[4*p +: 3], row[6:2] + {4'd0, phase_next < row[1:0]}};
      fill_address[p]  = {fill_context[4*p +: 3], fill_next_row[7*p+2 +: 5]};
    end
  end

  // Bank pins
  for (genvar b = 0; b < 4; b++) begin : bank
    logic [1:0] simd_next;
    logic [1:0] drain_owner_next;
    logic [1:0] drain_owner;
    logic       fill_macro;
    logic       read_macro;
    logic       drain_now;
    logic       fill_now;
    logic [1:0][7:0] address;
    logic [255:0] macro_data [2];

    assign simd_next = 2'(b) - phase_next;

    always_comb begin
      for (int m = 0; m < 2; m++) begin
        drain_owner_next[m] = drain_running[simd_next] & (drain_context[4*simd_next + 3] == 1'(m));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_select[4*b +: 4] <= 4'd0;
        drain_owner           <= 2'd0;
        fill_macro            <= 1'b0;
        read_macro            <= 1'b0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          bank_select[4*b + p] <= simd_next == 2'(p);
        end
        drain_owner <= drain_owner_next;
        fill_macro  <= fill_context[4*simd_next + 3];
        read_macro  <= fill_macro;
      end
    end

    always_ff @(posedge clk) begin
      for (int m = 0; m < 2; m++) begin
        address[m] <= drain_owner_next[m] ? drain_address[simd_next] : fill_address[simd_next];
      end
    end

    assign drain_now = |(bank_select[4*b +: 4] & drain_valid);
    assign fill_now  = |(bank_select[4*b +: 4] & fill_read);

    for (genvar m = 0; m < 2; m++) begin : macro
      logic write;
      logic enable;

      assign write  = drain_owner[m] & drain_now;
      assign enable = write | (fill_now & (fill_macro == 1'(m)));

      wcs_sram_256x256 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address[m]),
        .write_data (write_data[256*b +: 256]),
        .read_data  (macro_data[m])
      );
    end

    assign read_data[256*b +: 256] = read_macro ? macro_data[1] : macro_data[0];
  end

  // Fill crossbar select
  // Read data leaves the macro one cycle after its address, when the phase
  // has moved on, so the select is the bank select of the address cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 16'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < 4; b++) begin
          fill_select[4*p + b] <= bank_select[4*b + p];
        end
      end
    end
  end

endmodule
