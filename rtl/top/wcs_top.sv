// Flinders-WCS top: four register file partitions, the context store and its
// swap controller, and the control ring stop.
module wcs_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]   scan_out,

  // West: issue and write-back
  input  logic [3:0]    issue_valid,
  input  logic [11:0]   issue_slot,
  input  logic [7:0]    issue_quarter,
  input  logic [19:0]   issue_reg0,
  input  logic [19:0]   issue_reg1,
  input  logic [19:0]   issue_reg2,
  input  logic [11:0]   issue_read,
  input  logic [3:0]    wb_valid,
  input  logic [11:0]   wb_slot,
  input  logic [19:0]   wb_reg,
  input  logic [7:0]    wb_quarter,
  input  logic [1023:0] wb_data,

  // East: operands
  output logic [11:0]   op_valid,
  output logic [1023:0] op_data0,
  output logic [1023:0] op_data1,
  output logic [1023:0] op_data2,
  output logic [3:0]    op_conflict,

  // North: swap commands and status
  input  logic          swap_cmd_valid,
  input  logic [1:0]    swap_cmd_simd,
  input  logic [2:0]    swap_cmd_slot,
  input  logic          swap_cmd_drain,
  input  logic [5:0]    swap_cmd_drain_wave,
  input  logic          swap_cmd_fill,
  input  logic [5:0]    swap_cmd_fill_wave,
  output logic          swap_st_accept,
  output logic          swap_st_drop,
  output logic [2:0]    swap_st_reason,
  output logic [3:0]    swap_st_busy,
  output logic [3:0]    swap_st_drain_done,
  output logic [3:0]    swap_st_fill_done,

  // North: control ring
  input  logic [7:0]    ring_in,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out,
  output logic          ring_out_valid
);

  // Must equal the partition's SWAP_DEPTH, which is left at its default.
  localparam int SWAP_DEPTH = 8;

  // Resets
  logic [3:0] vrf_rst_n;
  logic       swap_rst_n;
  logic       link_rst_n;
  logic       ring_logic_rst_n;
  logic       ring_core_in_reset;

  wcs_reset_ctrl u_reset_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .vrf_rst_n          (vrf_rst_n),
    .swap_rst_n         (swap_rst_n),
    .link_rst_n         (link_rst_n),
    .ring_logic_rst_n   (ring_logic_rst_n),
    .ring_core_in_reset (ring_core_in_reset)
  );

  // Swap phase
  logic [1:0] phase;
  logic [7:0] sw_phase;

  wcs_swap_phase u_swap_phase (
    .clk       (clk),
    .rst_n     (swap_rst_n),
    .phase     (phase),
    .vrf_phase (sw_phase)
  );

  // Partition swap ports
  logic [3:0]    sw_cmd_valid;
  logic [11:0]   sw_cmd_slot;
  logic [3:0]    sw_cmd_drain;
  logic [3:0]    sw_cmd_fill;
  logic [3:0]    sw_out_valid;
  logic [1023:0] sw_out_data;
  logic [3:0]    sw_drain_done;
  logic [3:0]    sw_in_valid;
  logic [27:0]   sw_in_row;
  logic [1023:0] sw_in_data;
  logic [3:0]    sw_in_credit;
  logic [3:0]    sw_fill_done;

  // The store takes its drain addresses from its own row count, so the
  // partitions' sw_out_row is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]   sw_out_row;
  /* verilator lint_on UNUSEDSIGNAL */

  wcs_vrf u_vrf0 (
    .clk           (clk),
    .rst_n         (vrf_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .sw_cmd_valid  (sw_cmd_valid[0]),
    .sw_cmd_slot   (sw_cmd_slot[2:0]),
    .sw_cmd_drain  (sw_cmd_drain[0]),
    .sw_cmd_fill   (sw_cmd_fill[0]),
    .sw_phase      (sw_phase[1:0]),
    .sw_out_valid  (sw_out_valid[0]),
    .sw_out_row    (sw_out_row[6:0]),
    .sw_out_data   (sw_out_data[255:0]),
    .sw_drain_done (sw_drain_done[0]),
    .sw_in_valid   (sw_in_valid[0]),
    .sw_in_row     (sw_in_row[6:0]),
    .sw_in_data    (sw_in_data[255:0]),
    .sw_in_credit  (sw_in_credit[0]),
    .sw_fill_done  (sw_fill_done[0]),
    .issue_valid   (issue_valid[0]),
    .issue_slot    (issue_slot[2:0]),
    .issue_quarter (issue_quarter[1:0]),
    .issue_reg0    (issue_reg0[4:0]),
    .issue_reg1    (issue_reg1[4:0]),
    .issue_reg2    (issue_reg2[4:0]),
    .issue_read    (issue_read[2:0]),
    .wb_valid      (wb_valid[0]),
    .wb_slot       (wb_slot[2:0]),
    .wb_reg        (wb_reg[4:0]),
    .wb_quarter    (wb_quarter[1:0]),
    .wb_data       (wb_data[255:0]),
    .op_valid      (op_valid[2:0]),
    .op_data0      (op_data0[255:0]),
    .op_data1      (op_data1[255:0]),
    .op_data2      (op_data2[255:0]),
    .op_conflict   (op_conflict[0])
  );

  wcs_vrf u_vrf1 (
    .clk           (clk),
    .rst_n         (vrf_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .sw_cmd_valid  (sw_cmd_valid[1]),
    .sw_cmd_slot   (sw_cmd_slot[5:3]),
    .sw_cmd_drain  (sw_cmd_drain[1]),
    .sw_cmd_fill   (sw_cmd_fill[1]),
    .sw_phase      (sw_phase[3:2]),
    .sw_out_valid  (sw_out_valid[1]),
    .sw_out_row    (sw_out_row[13:7]),
    .sw_out_data   (sw_out_data[511:256]),
    .sw_drain_done (sw_drain_done[1]),
    .sw_in_valid   (sw_in_valid[1]),
    .sw_in_row     (sw_in_row[13:7]),
    .sw_in_data    (sw_in_data[511:256]),
    .sw_in_credit  (sw_in_credit[1]),
    .sw_fill_done  (sw_fill_done[1]),
    .issue_valid   (issue_valid[1]),
    .issue_slot    (issue_slot[5:3]),
    .issue_quarter (issue_quarter[3:2]),
    .issue_reg0    (issue_reg0[9:5]),
    .issue_reg1    (issue_reg1[9:5]),
    .issue_reg2    (issue_reg2[9:5]),
    .issue_read    (issue_read[5:3]),
    .wb_valid      (wb_valid[1]),
    .wb_slot       (wb_slot[5:3]),
    .wb_reg        (wb_reg[9:5]),
    .wb_quarter    (wb_quarter[3:2]),
    .wb_data       (wb_data[511:256]),
    .op_valid      (op_valid[5:3]),
    .op_data0      (op_data0[511:256]),
    .op_data1      (op_data1[511:256]),
    .op_data2      (op_data2[511:256]),
    .op_conflict   (op_conflict[1])
  );

  wcs_vrf u_vrf2 (
    .clk           (clk),
    .rst_n         (vrf_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .sw_cmd_valid  (sw_cmd_valid[2]),
    .sw_cmd_slot   (sw_cmd_slot[8:6]),
    .sw_cmd_drain  (sw_cmd_drain[2]),
    .sw_cmd_fill   (sw_cmd_fill[2]),
    .sw_phase      (sw_phase[5:4]),
    .sw_out_valid  (sw_out_valid[2]),
    .sw_out_row    (sw_out_row[20:14]),
    .sw_out_data   (sw_out_data[767:512]),
    .sw_drain_done (sw_drain_done[2]),
    .sw_in_valid   (sw_in_valid[2]),
    .sw_in_row     (sw_in_row[20:14]),
    .sw_in_data    (sw_in_data[767:512]),
    .sw_in_credit  (sw_in_credit[2]),
    .sw_fill_done  (sw_fill_done[2]),
    .issue_valid   (issue_valid[2]),
    .issue_slot    (issue_slot[8:6]),
    .issue_quarter (issue_quarter[5:4]),
    .issue_reg0    (issue_reg0[14:10]),
    .issue_reg1    (issue_reg1[14:10]),
    .issue_reg2    (issue_reg2[14:10]),
    .issue_read    (issue_read[8:6]),
    .wb_valid      (wb_valid[2]),
    .wb_slot       (wb_slot[8:6]),
    .wb_reg        (wb_reg[14:10]),
    .wb_quarter    (wb_quarter[5:4]),
    .wb_data       (wb_data[767:512]),
    .op_valid      (op_valid[8:6]),
    .op_data0      (op_data0[767:512]),
    .op_data1      (op_data1[767:512]),
    .op_data2      (op_data2[767:512]),
    .op_conflict   (op_conflict[2])
  );

  wcs_vrf u_vrf3 (
    .clk           (clk),
    .rst_n         (vrf_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .sw_cmd_valid  (sw_cmd_valid[3]),
    .sw_cmd_slot   (sw_cmd_slot[11:9]),
    .sw_cmd_drain  (sw_cmd_drain[3]),
    .sw_cmd_fill   (sw_cmd_fill[3]),
    .sw_phase      (sw_phase[7:6]),
    .sw_out_valid  (sw_out_valid[3]),
    .sw_out_row    (sw_out_row[27:21]),
    .sw_out_data   (sw_out_data[1023:768]),
    .sw_drain_done (sw_drain_done[3]),
    .sw_in_valid   (sw_in_valid[3]),
    .sw_in_row     (sw_in_row[27:21]),
    .sw_in_data    (sw_in_data[1023:768]),
    .sw_in_credit  (sw_in_credit[3]),
    .sw_fill_done  (sw_fill_done[3]),
    .issue_valid   (issue_valid[3]),
    .issue_slot    (issue_slot[11:9]),
    .issue_quarter (issue_quarter[7:6]),
    .issue_reg0    (issue_reg0[19:15]),
    .issue_reg1    (issue_reg1[19:15]),
    .issue_reg2    (issue_reg2[19:15]),
    .issue_read    (issue_read[11:9]),
    .wb_valid      (wb_valid[3]),
    .wb_slot       (wb_slot[11:9]),
    .wb_reg        (wb_reg[19:15]),
    .wb_quarter    (wb_quarter[7:6]),
    .wb_data       (wb_data[1023:768]),
    .op_valid      (op_valid[11:9]),
    .op_data0      (op_data0[1023:768]),
    .op_data1      (op_data1[1023:768]),
    .op_data2      (op_data2[1023:768]),
    .op_conflict   (op_conflict[3])
  );

  // Top scan chains are stitched by the flow.
  assign scan_out[36:32] = 5'd0;

  // Swap controller
  logic [3:0]  drain_running;
  logic [15:0] drain_context;
  logic [3:0]  fill_start;
  logic [15:0] fill_context;
  logic [7:0]  fill_offset;
  logic [3:0]  fill_last_read;
  logic        post_valid;
  logic [6:0]  post_address;
  logic [7:0]  post_data;
  logic [1:0]  post_home;
  logic [31:0] map_state;
  logic [95:0] map_wave;
  logic [31:0] map_home;
  logic [7:0]  prefetch;
  logic [2:0]  errors;
  logic [2:0]  last_drop;
  logic [31:0] drain_count;
  logic [31:0] fill_count;

  wcs_swap_ctrl u_swap_ctrl (
    .clk                 (clk),
    .rst_n               (swap_rst_n),
    .swap_cmd_valid      (swap_cmd_valid),
    .swap_cmd_simd       (swap_cmd_simd),
    .swap_cmd_slot       (swap_cmd_slot),
    .swap_cmd_drain      (swap_cmd_drain),
    .swap_cmd_drain_wave (swap_cmd_drain_wave),
    .swap_cmd_fill       (swap_cmd_fill),
    .swap_cmd_fill_wave  (swap_cmd_fill_wave),
    .swap_st_accept      (swap_st_accept),
    .swap_st_drop        (swap_st_drop),
    .swap_st_reason      (swap_st_reason),
    .swap_st_busy        (swap_st_busy),
    .swap_st_drain_done  (swap_st_drain_done),
    .swap_st_fill_done   (swap_st_fill_done),
    .sw_cmd_valid        (sw_cmd_valid),
    .sw_cmd_slot         (sw_cmd_slot),
    .sw_cmd_drain        (sw_cmd_drain),
    .sw_cmd_fill         (sw_cmd_fill),
    .sw_drain_done       (sw_drain_done),
    .sw_fill_done        (sw_fill_done),
    .op_conflict         (op_conflict),
    .drain_running       (drain_running),
    .drain_context       (drain_context),
    .fill_start          (fill_start),
    .fill_context        (fill_context),
    .fill_offset         (fill_offset),
    .fill_last_read      (fill_last_read),
    .post_valid          (post_valid),
    .post_address        (post_address),
    .post_data           (post_data),
    .post_home           (post_home),
    .map_state           (map_state),
    .map_wave            (map_wave),
    .map_home            (map_home),
    .prefetch            (prefetch),
    .errors              (errors),
    .last_drop           (last_drop),
    .drain_count         (drain_count),
    .fill_count          (fill_count)
  );

  // Fill engines
  logic [3:0]    fill_read;
  logic [27:0]   fill_next_row;
  logic [1023:0] fill_data;

  for (genvar p = 0; p < 4; p++) begin : fill
    wcs_fill_engine #(
      .SWAP_DEPTH (SWAP_DEPTH)
    ) u_fill_engine (
      .clk          (clk),
      .rst_n        (swap_rst_n),
      .scan_en      (scan_en),
      .phase        (phase),
      .start        (fill_start[p]),
      .phase_offset (fill_offset[2*p +: 2]),
      .sw_in_credit (sw_in_credit[p]),
      .read         (fill_read[p]),
      .next_row     (fill_next_row[7*p +: 7]),
      .last_read    (fill_last_read[p]),
      .fill_data    (fill_data[256*p +: 256]),
      .sw_in_valid  (sw_in_valid[p]),
      .sw_in_row    (sw_in_row[7*p +: 7]),
      .sw_in_data   (sw_in_data[256*p +: 256])
    );
  end

  // Context store and crossbars
  logic [15:0]   bank_select;
  logic [15:0]   fill_select;
  logic [1023:0] write_data;
  logic [1023:0] read_data;

  wcs_swap_xbar u_drain_xbar (
    .source_data (sw_out_data),
    .select      (bank_select),
    .target_data (write_data)
  );

  wcs_swap_store u_swap_store (
    .clk           (clk),
    .rst_n         (swap_rst_n),
    .phase         (phase),
    .drain_running (drain_running),
    .drain_context (drain_context),
    .drain_valid   (sw_out_valid),
    .write_data    (write_data),
    .bank_select   (bank_select),
    .fill_read     (fill_read),
    .fill_next_row (fill_next_row),
    .fill_context  (fill_context),
    .fill_select   (fill_select),
    .read_data     (read_data)
  );

  wcs_swap_xbar u_fill_xbar (
    .source_data (read_data),
    .select      (fill_select),
    .target_data (fill_data)
  );

  // Ring stop and its link to the core
  logic        post_accept;
  logic [6:0]  ring_post_address;
  logic [7:0]  ring_post_data;
  logic [1:0]  ring_post_home;
  logic        post_busy;
  logic        post_lost;
  logic [31:0] shadow_map_state;
  logic [95:0] shadow_map_wave;
  logic [31:0] shadow_map_home;
  logic [7:0]  shadow_prefetch;
  logic [3:0]  shadow_busy;
  logic [2:0]  shadow_errors;
  logic [2:0]  shadow_last_drop;
  logic [31:0] shadow_drain_count;
  logic [31:0] shadow_fill_count;

  wcs_ring_stop u_ring_stop (
    .ring_clk       (ring_clk),
    .rst_n          (ring_logic_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .core_in_reset  (ring_core_in_reset),
    .map_state      (shadow_map_state),
    .map_wave       (shadow_map_wave),
    .map_home       (shadow_map_home),
    .prefetch       (shadow_prefetch),
    .busy           (shadow_busy),
    .errors         (shadow_errors),
    .last_drop      (shadow_last_drop),
    .drain_count    (shadow_drain_count),
    .fill_count     (shadow_fill_count),
    .post_accept    (post_accept),
    .post_address   (ring_post_address),
    .post_data      (ring_post_data),
    .post_home      (ring_post_home),
    .post_busy      (post_busy),
    .post_lost      (post_lost)
  );

  wcs_ring_cdc u_ring_cdc (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_logic_rst_n),
    .core_in_reset      (ring_core_in_reset),
    .post_accept        (post_accept),
    .post_address       (ring_post_address),
    .post_data          (ring_post_data),
    .post_home          (ring_post_home),
    .post_busy          (post_busy),
    .post_lost          (post_lost),
    .shadow_map_state   (shadow_map_state),
    .shadow_map_wave    (shadow_map_wave),
    .shadow_map_home    (shadow_map_home),
    .shadow_prefetch    (shadow_prefetch),
    .shadow_busy        (shadow_busy),
    .shadow_errors      (shadow_errors),
    .shadow_last_drop   (shadow_last_drop),
    .shadow_drain_count (shadow_drain_count),
    .shadow_fill_count  (shadow_fill_count),
    .clk                (clk),
    .link_rst_n         (link_rst_n),
    .scan_en            (scan_en),
    .core_post_valid    (post_valid),
    .core_post_address  (post_address),
    .core_post_data     (post_data),
    .core_post_home     (post_home),
    .map_state          (map_state),
    .map_wave           (map_wave),
    .map_home           (map_home),
    .prefetch           (prefetch),
    .busy               (swap_st_busy),
    .errors             (errors),
    .last_drop          (last_drop),
    .drain_count        (drain_count),
    .fill_count         (fill_count)
  );

endmodule
