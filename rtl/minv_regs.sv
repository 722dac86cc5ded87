// Register file in the core clock domain
module minv_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Request and response words of the bridge
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [19:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        reset_flag,

  // Command start
  output logic        start_valid,
  output logic        start_factor_bank,
  output logic        start_weight_bank,
  output logic [5:0]  start_count,
  output logic [3:0]  start_tag,

  // Hardware events
  input  logic        busy,
  input  logic        factor_conflict,
  input  logic        weight_conflict,
  input  logic        start_overrun,
  input  logic        saturated,
  input  logic        tile_done,

  // Interrupt level
  output logic        irq_level
);

  localparam logic [5:0] ADDRESS_CTRL       = 6'd0;
  localparam logic [5:0] ADDRESS_STATUS     = 6'd1;
  localparam logic [5:0] ADDRESS_IRQ_STATUS = 6'd2;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'd3;
  localparam logic [5:0] ADDRESS_ID         = 6'd4;

  localparam logic [31:0] ID_VALUE = {16'h4D49, 8'h01, 8'(LANES)};

  // Synchronise the request
  logic request_sync;

  minv_sync request_synchroniser (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Perform a request once, while the reset flag is clear
  logic perform;
  logic write_strobe;

  assign perform      = request_sync & ~acknowledge & ~reset_flag;
  assign write_strobe = perform & request_write;

  // Hold the reset flag for eight cycles after the release. A flag that
  // clears before a request reaches the core is then long enough to have
  // reached hclk before the bridge raised that request.
  logic [2:0] flag_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag  <= 1'b1;
      flag_hold   <= 3'd0;
      acknowledge <= 1'b0;
    end else begin
      if (flag_hold != 3'd7) begin
        flag_hold <= flag_hold + 3'd1;
      end
      if (!request_sync && (flag_hold == 3'd7)) begin
        reset_flag <= 1'b0;
      end
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Registers
  logic [19:1] control;
  logic [4:1]  status;
  logic        tile_done_status;
  logic        tile_done_enable;
  logic [4:1]  status_set;
  logic [4:1]  status_clear;
  logic        tile_done_clear;

  assign status_set      = {saturated, start_overrun, weight_conflict, factor_conflict};
  assign status_clear    = (write_strobe && (request_address == ADDRESS_STATUS)) ? request_data[4:1] : 4'd0;
  assign tile_done_clear = write_strobe & (request_address == ADDRESS_IRQ_STATUS) & request_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control          <= '0;
      status           <= '0;
      tile_done_status <= 1'b0;
      tile_done_enable <= 1'b0;
      irq_level        <= 1'b0;
      start_valid      <= 1'b0;
    end else begin
      if (write_strobe && (request_address == ADDRESS_CTRL)) begin
        control <= request_data[19:1];
      end
      if (write_strobe && (request_address == ADDRESS_IRQ_ENABLE)) begin
        tile_done_enable <= request_data[0];
      end
      status           <= status_set | (status & ~status_clear);
      tile_done_status <= tile_done | (tile_done_status & ~tile_done_clear);
      irq_level        <= tile_done_status & tile_done_enable;
      start_valid      <= write_strobe & (request_address == ADDRESS_CTRL) & request_data[0];
    end
  end

  // Start fields of the command
  always_ff @(posedge clk) begin
    if (write_strobe) begin
      start_factor_bank <= request_data[1];
      start_weight_bank <= request_data[2];
      start_count       <= request_data[13:8];
      start_tag         <= request_data[19:16];
    end
  end

  // Read data, held while the acknowledge is high
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_CTRL:       read_value = {12'd0, control, 1'b0};
      ADDRESS_STATUS:     read_value = {27'd0, status, busy};
      ADDRESS_IRQ_STATUS: read_value = {31'd0, tile_done_status};
      ADDRESS_IRQ_ENABLE: read_value = {31'd0, tile_done_enable};
      ADDRESS_ID:         read_value = ID_VALUE;
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      response_data <= read_value;
    end
  end

endmodule
