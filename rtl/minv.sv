// MINV slot top level
module minv #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // Issue and completion
  input  logic         issue_valid,
  input  logic         issue_factor_bank,
  input  logic         issue_weight_bank,
  input  logic [5:0]   issue_count,
  input  logic [3:0]   issue_tag,
  output logic         issue_ready,
  output logic         cmpl_valid,
  output logic [3:0]   cmpl_tag,
  output logic [1:0]   cmpl_status,

  // QR write port
  input  logic         qr_wr_en,
  input  logic         qr_wr_bank,
  input  logic [7:0]   qr_wr_addr,
  input  logic [255:0] qr_wr_data,

  // Detector read port
  input  logic         det_rd_en,
  input  logic         det_rd_bank,
  input  logic [6:0]   det_rd_addr,
  output logic         det_rd_valid,
  output logic [255:0] det_rd_data,

  // Vector bus pass-through
  input  logic         vec_in_valid,
  input  logic [511:0] vec_in_data,
  output logic         vec_out_valid,
  output logic [511:0] vec_out_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BANKS     = minv_schedule_pkg::banks(LANES);
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  // Chains are stitched after placement, so the RTL drives the outputs low.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out    = 16'd0;

  // Reset synchronisers
  logic core_rst_n;
  logic fabric_rst_n;

  minv_reset_sync core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  minv_reset_sync fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_n)
  );

  // Port registers
  logic         issue_taken;
  logic         issue_factor_bank_q;
  logic         issue_weight_bank_q;
  logic [5:0]   issue_count_q;
  logic [3:0]   issue_tag_q;
  logic         qr_write;
  logic         qr_bank;
  logic [7:0]   qr_address;
  logic [255:0] qr_data;
  logic         det_read;
  logic         det_bank;
  logic [6:0]   det_address;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_taken <= 1'b0;
      qr_write    <= 1'b0;
      det_read    <= 1'b0;
    end else begin
      issue_taken <= issue_valid & issue_ready;
      qr_write    <= qr_wr_en;
      det_read    <= det_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    issue_factor_bank_q <= issue_factor_bank;
    issue_weight_bank_q <= issue_weight_bank;
    issue_count_q       <= issue_count;
    issue_tag_q         <= issue_tag;
    qr_bank             <= qr_wr_bank;
    qr_address          <= qr_wr_addr;
    qr_data             <= qr_wr_data;
    det_bank            <= det_rd_bank;
    det_address         <= det_rd_addr;
  end

  // Sequencer
  logic                            start_valid;
  logic                            start_factor_bank;
  logic                            start_weight_bank;
  logic [5:0]                      start_count;
  logic [3:0]                      start_tag;
  logic                            busy;
  logic                            tile_done;
  logic                            start_overrun;
  logic                            r_read;
  logic                            r_set;
  logic [5:0]                      r_address;
  logic                            q_read;
  logic                            q_set;
  logic [5:0]                      q_address;
  logic                            r_conflict;
  logic                            q_conflict;
  logic                            copy_valid;
  logic [BANK_BITS-1:0]            copy_bank;
  logic                            recip_in_valid;
  logic [1:0]                      recip_in_index;
  logic [BANK_BITS-1:0]            recip_in_bank;
  logic [LANES-1:0]                op_valid;
  logic [LANES-1:0]                op_wterm;
  logic [LANES-1:0]                op_first;
  logic [LANES-1:0]                op_last;
  logic [LANES-1:0][3:0]           op_a_sel;
  logic [LANES-1:0][5:0]           op_b_sel;
  logic [LANES-1:0][3:0]           op_dest;
  logic [LANES-1:0][1:0]           op_row;
  logic [LANES-1:0][BANK_BITS-1:0] op_bank;
  logic                            write_valid;
  logic                            write_set;
  logic [5:0]                      write_address;
  logic [LANES-1:0]                result_valid;
  logic [LANES-1:0]                result_wterm;
  logic [LANES-1:0][3:0]           result_dest;
  logic [LANES-1:0][BANK_BITS-1:0] result_bank;
  logic [LANES-1:0][31:0]          result_data;
  logic [LANES-1:0]                result_saturated;

  minv_sequencer #(
    .LANES     (LANES),
    .BANK_BITS (BANK_BITS)
  ) sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .issue_taken           (issue_taken),
    .issue_factor_bank     (issue_factor_bank_q),
    .issue_weight_bank     (issue_weight_bank_q),
    .issue_count           (issue_count_q),
    .issue_tag             (issue_tag_q),
    .issue_ready           (issue_ready),
    .start_valid           (start_valid),
    .start_factor_bank     (start_factor_bank),
    .start_weight_bank     (start_weight_bank),
    .start_count           (start_count),
    .start_tag             (start_tag),
    .cmpl_valid            (cmpl_valid),
    .cmpl_tag              (cmpl_tag),
    .cmpl_status           (cmpl_status),
    .lane_result_valid     (result_valid),
    .lane_result_saturated (result_saturated),
    .r_conflict            (r_conflict),
    .q_conflict            (q_conflict),
    .busy                  (busy),
    .tile_done             (tile_done),
    .start_overrun         (start_overrun),
    .r_read                (r_read),
    .r_set                 (r_set),
    .r_address             (r_address),
    .q_read                (q_read),
    .q_set                 (q_set),
    .q_address             (q_address),
    .copy_valid            (copy_valid),
    .copy_bank             (copy_bank),
    .recip_valid           (recip_in_valid),
    .recip_index           (recip_in_index),
    .recip_bank            (recip_in_bank),
    .op_valid              (op_valid),
    .op_wterm              (op_wterm),
    .op_first              (op_first),
    .op_last               (op_last),
    .op_a_sel              (op_a_sel),
    .op_b_sel              (op_b_sel),
    .op_dest               (op_dest),
    .op_row                (op_row),
    .op_bank               (op_bank),
    .write_valid           (write_valid),
    .write_set             (write_set),
    .write_address         (write_address)
  );

  // Factor buffer
  logic [255:0] r_word;
  logic [511:0] q_word;

  minv_factor_buffer factor_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .qr_write   (qr_write),
    .qr_bank    (qr_bank),
    .qr_address (qr_address),
    .qr_data    (qr_data),
    .r_read     (r_read),
    .r_set      (r_set),
    .r_address  (r_address),
    .q_read     (q_read),
    .q_set      (q_set),
    .q_address  (q_address),
    .r_word     (r_word),
    .q_word     (q_word),
    .r_conflict (r_conflict),
    .q_conflict (q_conflict)
  );

  // Reciprocal unit
  logic                 recip_valid;
  logic [1:0]           recip_index;
  logic [BANK_BITS-1:0] recip_bank;
  logic [15:0]          recip_y;
  logic [3:0]           recip_z;
  logic [15:0]          recip_x;

  minv_reciprocal #(
    .BANK_BITS (BANK_BITS)
  ) reciprocal (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (recip_in_valid),
    .in_index   (recip_in_index),
    .in_bank    (recip_in_bank),
    .r_diagonal (r_word[63:0]),
    .out_valid  (recip_valid),
    .out_index  (recip_index),
    .out_bank   (recip_bank),
    .out_y      (recip_y),
    .out_z      (recip_z),
    .out_x      (recip_x)
  );

  // Operand register file and crossbar
  logic [LANES-1:0][31:0]          operand_a;
  logic [LANES-1:0][31:0]          operand_b;
  logic [LANES-1:0][BANK_BITS-1:0] row_bank;
  logic [LANES-1:0][1:0]           row_index;
  logic [LANES-1:0][15:0]          row_y;
  logic [LANES-1:0][3:0]           row_z;

  minv_operand_rf #(
    .LANES     (LANES),
    .BANKS     (BANKS),
    .BANK_BITS (BANK_BITS)
  ) operand_rf (
    .clk           (clk),
    .scan_en       (scan_en),
    .copy_valid    (copy_valid),
    .copy_bank     (copy_bank),
    .r_offdiagonal (r_word[255:64]),
    .recip_valid   (recip_valid),
    .recip_index   (recip_index),
    .recip_bank    (recip_bank),
    .recip_y       (recip_y),
    .recip_z       (recip_z),
    .recip_x       (recip_x),
    .result_write  (result_valid & ~result_wterm),
    .result_bank   (result_bank),
    .result_dest   (result_dest),
    .result_data   (result_data),
    .op_bank       (op_bank),
    .op_a_sel      (op_a_sel),
    .op_b_sel      (op_b_sel),
    .q_word        (q_word),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .row_bank      (row_bank),
    .row_index     (row_index),
    .row_y         (row_y),
    .row_z         (row_z)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    minv_lane #(
      .BANK_BITS (BANK_BITS)
    ) lane_unit (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .op_valid         (op_valid[lane]),
      .op_wterm         (op_wterm[lane]),
      .op_first         (op_first[lane]),
      .op_last          (op_last[lane]),
      .op_dest          (op_dest[lane]),
      .op_row           (op_row[lane]),
      .op_bank          (op_bank[lane]),
      .operand_a        (operand_a[lane]),
      .operand_b        (operand_b[lane]),
      .recip_bank       (row_bank[lane]),
      .recip_row        (row_index[lane]),
      .recip_y          (row_y[lane]),
      .recip_z          (row_z[lane]),
      .result_valid     (result_valid[lane]),
      .result_wterm     (result_wterm[lane]),
      .result_dest      (result_dest[lane]),
      .result_bank      (result_bank[lane]),
      .result_data      (result_data[lane]),
      .result_saturated (result_saturated[lane])
    );
  end

  // Weight writer and weight buffer
  logic         weight_write;
  logic         weight_set;
  logic [5:0]   weight_address;
  logic [511:0] weight_data;
  logic         weight_conflict;

  minv_weight_writer #(
    .LANES (LANES)
  ) weight_writer (
    .clk            (clk),
    .result_write   (result_valid & result_wterm),
    .result_dest    (result_dest),
    .result_data    (result_data),
    .write_valid    (write_valid),
    .write_set      (write_set),
    .write_address  (write_address),
    .weight_write   (weight_write),
    .weight_set     (weight_set),
    .weight_address (weight_address),
    .weight_data    (weight_data)
  );

  minv_weight_buffer weight_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .weight_write   (weight_write),
    .weight_set     (weight_set),
    .weight_address (weight_address),
    .weight_data    (weight_data),
    .det_read       (det_read),
    .det_bank       (det_bank),
    .det_address    (det_address),
    .det_rd_valid   (det_rd_valid),
    .det_rd_data    (det_rd_data),
    .conflict       (weight_conflict)
  );

  // Registers and AHB bridge
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [19:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        reset_flag;
  logic        irq_level;

  minv_regs #(
    .LANES (LANES)
  ) regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .reset_flag        (reset_flag),
    .start_valid       (start_valid),
    .start_factor_bank (start_factor_bank),
    .start_weight_bank (start_weight_bank),
    .start_count       (start_count),
    .start_tag         (start_tag),
    .busy              (busy),
    .factor_conflict   (r_conflict | q_conflict),
    .weight_conflict   (weight_conflict),
    .start_overrun     (start_overrun),
    .saturated         (|(result_valid & result_saturated)),
    .tile_done         (tile_done),
    .irq_level         (irq_level)
  );

  minv_ahb_bridge ahb_bridge (
    .hclk            (hclk),
    .rst_n           (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .reset_flag      (reset_flag),
    .irq_level       (irq_level),
    .irq             (irq)
  );

  // Vector bus pass-through
  minv_passthrough passthrough (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (vec_in_valid),
    .in_data   (vec_in_data),
    .out_valid (vec_out_valid),
    .out_data  (vec_out_data)
  );

endmodule
