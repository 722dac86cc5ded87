// AHB-Lite bridge on hclk
module minv_ahb_bridge (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite slave, without byte lanes, bursts or write data above bit 19
  // verilator lint_off UNUSEDSIGNAL
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Request and response words in the core domain
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [19:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        reset_flag,

  // Interrupt
  input  logic        irq_level,
  output logic        irq
);

  typedef enum logic [3:0] {
    IDLE,
    DATA,
    WAIT,
    REQUEST,
    DROP,
    HOLD1,
    HOLD2,
    ERROR1,
    ERROR2
  } state_t;

  // Synchronise the core-domain signals
  logic acknowledge_sync;
  logic reset_flag_sync;
  logic irq_sync;

  minv_sync acknowledge_synchroniser (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  minv_sync reset_flag_synchroniser (
    .clk (hclk),
    .d   (reset_flag),
    .q   (reset_flag_sync)
  );

  minv_sync irq_synchroniser (
    .clk (hclk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // Transfer state
  state_t     state;
  state_t     state_next;
  logic       address_phase;
  logic       word_size;
  logic [3:0] flag_wait;
  logic       flag_expired;
  logic [2:0] settle;
  logic       settled;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & ((state == IDLE) | (state == ERROR2));
  assign word_size     = (ahb_hsize == 3'd2);

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR2: begin
        if (!address_phase) begin
          state_next = IDLE;
        end else if (!word_size) begin
          state_next = ERROR1;
        end else begin
          state_next = DATA;
        end
      end
      DATA, WAIT: begin
        if (reset_flag_sync) begin
          state_next = flag_expired ? ERROR1 : WAIT;
        end else if (acknowledge_sync || !settled) begin
          state_next = WAIT;
        end else begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (reset_flag_sync) begin
          state_next = ERROR1;
        end else if (acknowledge_sync) begin
          state_next = DROP;
        end
      end
      DROP: begin
        if (reset_flag_sync) begin
          state_next = ERROR1;
        end else if (!acknowledge_sync) begin
          state_next = HOLD1;
        end
      end
      HOLD1: begin
        state_next = reset_flag_sync ? ERROR1 : HOLD2;
      end
      HOLD2: begin
        state_next = reset_flag_sync ? ERROR1 : IDLE;
      end
      default: begin
        state_next = ERROR2;
      end
    endcase
  end

  // A transfer that starts while the reset flag is set waits up to sixteen
  // cycles for it to clear before the error response. After a short core
  // reset the flag reaches hclk late and stays for some cycles.
  assign flag_expired = (flag_wait == 4'd15);

  always_ff @(posedge hclk) begin
    if ((state == DATA) || (state == WAIT)) begin
      flag_wait <= flag_wait + 4'(reset_flag_sync);
    end else begin
      flag_wait <= 4'd0;
    end
  end

  // After a fabric reset, an acknowledge of a request cut short by the reset
  // can still be on its way, so the first request waits seven cycles.
  assign settled = (settle == 3'd7);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      request       <= 1'b0;
      irq           <= 1'b0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= (state_next == IDLE) | (state_next == ERROR2);
      ahb_hresp     <= (state_next == ERROR1) | (state_next == ERROR2);
      request       <= (state_next == REQUEST);
      irq           <= irq_sync;
    end
  end

  // Request word, held while the request is high
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      request_write   <= ahb_hwrite;
      request_address <= ahb_haddr[7:2];
    end
    if ((state == DATA) || (state == WAIT)) begin
      request_data <= ahb_hwdata[19:0];
    end
  end

  // Read data of the response
  always_ff @(posedge hclk) begin
    if ((state == REQUEST) && (state_next == DROP) && !request_write) begin
      ahb_hrdata <= response_data;
    end
  end

endmodule
