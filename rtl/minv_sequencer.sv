// Sequencer: command queue, schedule and completion
module minv_sequencer #(
  parameter int LANES     = 4,
  parameter int BANK_BITS = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Command in the issue port register
  input  logic                            issue_taken,
  input  logic                            issue_factor_bank,
  input  logic                            issue_weight_bank,
  input  logic [5:0]                      issue_count,
  input  logic [3:0]                      issue_tag,
  output logic                            issue_ready,

  // Command started over AHB
  input  logic                            start_valid,
  input  logic                            start_factor_bank,
  input  logic                            start_weight_bank,
  input  logic [5:0]                      start_count,
  input  logic [3:0]                      start_tag,

  // Completion
  output logic                            cmpl_valid,
  output logic [3:0]                      cmpl_tag,
  output logic [1:0]                      cmpl_status,

  // Status events
  input  logic [LANES-1:0]                lane_result_valid,
  input  logic [LANES-1:0]                lane_result_saturated,
  input  logic                            r_conflict,
  input  logic                            q_conflict,
  output logic                            busy,
  output logic                            tile_done,
  output logic                            start_overrun,

  // Factor reads
  output logic                            r_read,
  output logic                            r_set,
  output logic [5:0]                      r_address,
  output logic                            q_read,
  output logic                            q_set,
  output logic [5:0]                      q_address,

  // Register file copy and reciprocal input
  output logic                            copy_valid,
  output logic [BANK_BITS-1:0]            copy_bank,
  output logic                            recip_valid,
  output logic [1:0]                      recip_index,
  output logic [BANK_BITS-1:0]            recip_bank,

  // Lane operations at L0
  output logic [LANES-1:0]                op_valid,
  output logic [LANES-1:0]                op_wterm,
  output logic [LANES-1:0]                op_first,
  output logic [LANES-1:0]                op_last,
  output logic [LANES-1:0][3:0]           op_a_sel,
  output logic [LANES-1:0][5:0]           op_b_sel,
  output logic [LANES-1:0][3:0]           op_dest,
  output logic [LANES-1:0][1:0]           op_row,
  output logic [LANES-1:0][BANK_BITS-1:0] op_bank,

  // Weight write
  output logic                            write_valid,
  output logic                            write_set,
  output logic [5:0]                      write_address
);

  import minv_schedule_pkg::lane_op_t;

  localparam int II      = minv_schedule_pkg::ii(LANES);
  localparam int BANKS   = minv_schedule_pkg::banks(LANES);
  localparam int GROUPS  = minv_schedule_pkg::groups(LANES);
  localparam int Q_GROUP = minv_schedule_pkg::q_read(LANES) / II;
  localparam int Q_PHASE = minv_schedule_pkg::q_read(LANES) % II;
  localparam int W_GROUP = minv_schedule_pkg::w_write(LANES) / II;
  localparam int W_PHASE = minv_schedule_pkg::w_write(LANES) % II;

  // Conflicts are flagged one cycle after the read
  localparam int R_CONFLICT_GROUP = 1 / II;
  localparam int Q_CONFLICT_GROUP = (minv_schedule_pkg::q_read(LANES) + 1) / II;

  // Schedule table, idle above II - 1 so that every phase code reads a row
  typedef lane_op_t [LANES-1:0] phase_ops_t;

  function automatic phase_ops_t [31:0] build_ops();
    phase_ops_t [31:0] table_ops;
    table_ops = '0;
    for (int phase = 0; phase < II; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        table_ops[phase][lane] = minv_schedule_pkg::op(LANES, phase, lane);
      end
    end
    return table_ops;
  endfunction

  localparam phase_ops_t [31:0] OPS = build_ops();

  // Context of a lane result at L7, from the operation seven cycles before
  typedef logic [LANES-1:0][1:0] phase_groups_t;

  function automatic phase_groups_t [31:0] build_result_groups();
    phase_groups_t [31:0] table_groups;
    // Only the group of the earlier operation is read
    // verilator lint_off UNUSEDSIGNAL
    lane_op_t               start_op;
    // verilator lint_on UNUSEDSIGNAL
    int                     start_phase;
    table_groups = '0;
    for (int phase = 0; phase < II; phase++) begin
      start_phase = (phase + II - 7) % II;
      for (int lane = 0; lane < LANES; lane++) begin
        start_op = minv_schedule_pkg::op(LANES, start_phase, lane);
        table_groups[phase][lane] = 2'((int'(start_op.group) * II + start_phase + 7) / II);
      end
    end
    return table_groups;
  endfunction

  localparam phase_groups_t [31:0] RESULT_GROUPS = build_result_groups();

  typedef struct packed {
    logic       factor_set;
    logic       weight_set;
    logic [5:0] count;
    logic [3:0] tag;
    logic       issued;
  } command_t;

  typedef struct packed {
    logic                 valid;
    logic                 factor_set;
    logic                 weight_set;
    logic [5:0]           subcarrier;
    logic [BANK_BITS-1:0] bank;
    logic                 last;
    logic [3:0]           tag;
    logic                 issued;
    logic                 saturated;
    logic                 conflict;
  } context_t;

  // Phase counter
  logic [4:0] phase;
  logic [4:0] next_phase;
  logic       launch_slot;

  assign launch_slot = (phase == 5'(II - 1));
  assign next_phase  = launch_slot ? 5'd0 : phase + 5'd1;

  // Command queue: the head is the running command
  command_t             queue [3];
  logic [1:0]           queue_count;
  logic [5:0]           launch_index;
  logic [BANK_BITS-1:0] launch_bank;
  logic                 launching;
  logic                 dequeue;
  logic [1:0]           kept_count;
  logic [1:0]           issue_slot;
  logic [1:0]           start_slot;
  logic                 start_accept;
  logic [1:0]           queue_count_next;
  command_t             issue_command;
  command_t             start_command;

  assign launching     = launch_slot & (queue_count != 2'd0);
  assign dequeue       = launching & (launch_index == queue[0].count);
  assign kept_count    = queue_count - 2'(dequeue);
  assign issue_slot    = kept_count;
  assign start_slot    = kept_count + 2'(issue_taken);
  assign issue_command = '{issue_factor_bank, issue_weight_bank, issue_count, issue_tag, 1'b1};
  assign start_command = '{start_factor_bank, start_weight_bank, start_count, start_tag, 1'b0};

  // An AHB start keeps one entry free for a command taken at this edge
  assign start_accept     = start_valid & ((3'(start_slot) + 3'(issue_ready)) < 3'd3);
  assign queue_count_next = start_slot + 2'(start_accept);

  always_ff @(posedge clk) begin
    if (dequeue) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (issue_taken) begin
      queue[issue_slot] <= issue_command;
    end
    if (start_accept) begin
      queue[start_slot] <= start_command;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count   <= 2'd0;
      launch_index  <= 6'd0;
      launch_bank   <= '0;
      issue_ready   <= 1'b0;
      start_overrun <= 1'b0;
    end else begin
      queue_count   <= queue_count_next;
      issue_ready   <= (queue_count_next <= 2'd1);
      start_overrun <= start_valid & ~start_accept;
      if (launching) begin
        launch_index <= dequeue ? 6'd0 : launch_index + 6'd1;
      end
      if (launch_slot) begin
        launch_bank <= (launch_bank == BANK_BITS'(BANKS - 1)) ? '0 : launch_bank + 1'b1;
      end
    end
  end

  // Subcarrier contexts, shifted at every launch slot
  context_t contexts [GROUPS];
  context_t updated [GROUPS];
  context_t contexts_next [GROUPS];
  context_t launch_context;
  context_t group_next [4];

  assign launch_context = '{
    valid:      queue_count != 2'd0,
    factor_set: queue[0].factor_set,
    weight_set: queue[0].weight_set,
    subcarrier: launch_index,
    bank:       launch_bank,
    last:       launch_index == queue[0].count,
    tag:        queue[0].tag,
    issued:     queue[0].issued,
    saturated:  1'b0,
    conflict:   1'b0
  };

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      updated[group] = contexts[group];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_result_valid[lane] && lane_result_saturated[lane] && (int'(RESULT_GROUPS[phase][lane]) == group)) begin
          updated[group].saturated = 1'b1;
        end
      end
    end
    if (r_conflict) begin
      updated[R_CONFLICT_GROUP].conflict = 1'b1;
    end
    if (q_conflict) begin
      updated[Q_CONFLICT_GROUP].conflict = 1'b1;
    end
    if (write_valid) begin
      updated[W_GROUP].valid = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (!launch_slot) begin
        contexts_next[group] = updated[group];
      end else if (group == 0) begin
        contexts_next[group] = launch_context;
      end else begin
        contexts_next[group] = updated[group - 1];
      end
    end
  end

  // Contexts by the two-bit group code of the schedule table
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_next[group] = '0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = contexts_next[group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'd0;
      for (int group = 0; group < GROUPS; group++) begin
        contexts[group] <= '0;
      end
    end else begin
      phase <= next_phase;
      for (int group = 0; group < GROUPS; group++) begin
        contexts[group] <= contexts_next[group];
      end
    end
  end

  // Fixed events of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_read      <= 1'b0;
      copy_valid  <= 1'b0;
      recip_valid <= 1'b0;
      q_read      <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      r_read      <= (next_phase == 5'd0) & contexts_next[0].valid;
      copy_valid  <= (next_phase == 5'd2) & contexts_next[0].valid;
      recip_valid <= (next_phase >= 5'd2) & (next_phase <= 5'd5) & contexts_next[0].valid;
      q_read      <= (next_phase == 5'(Q_PHASE)) & contexts_next[Q_GROUP].valid;
      write_valid <= (next_phase == 5'(W_PHASE)) & contexts_next[W_GROUP].valid;
    end
  end

  always_ff @(posedge clk) begin
    r_set         <= contexts_next[0].factor_set;
    r_address     <= contexts_next[0].subcarrier;
    copy_bank     <= contexts_next[0].bank;
    recip_index   <= 2'(5'd5 - next_phase);
    recip_bank    <= contexts_next[0].bank;
    q_set         <= contexts_next[Q_GROUP].factor_set;
    q_address     <= contexts_next[Q_GROUP].subcarrier;
    write_set     <= contexts_next[W_GROUP].weight_set;
    write_address <= contexts_next[W_GROUP].subcarrier;
  end

  // Lane operations of the next cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_op_t             next_op;
    logic                 next_valid;
    logic [BANK_BITS-1:0] next_bank;

    assign next_op    = OPS[next_phase][lane];
    assign next_valid = group_next[next_op.group].valid;
    assign next_bank  = group_next[next_op.group].bank;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[lane] <= 1'b0;
      end else begin
        op_valid[lane] <= next_op.valid & next_valid;
      end
    end

    always_ff @(posedge clk) begin
      op_wterm[lane] <= next_op.wterm;
      op_first[lane] <= next_op.first;
      op_last[lane]  <= next_op.last;
      op_a_sel[lane] <= next_op.a_sel;
      op_b_sel[lane] <= next_op.b_sel;
      op_dest[lane]  <= next_op.dest;
      op_row[lane]   <= next_op.row;
      op_bank[lane]  <= next_bank;
    end
  end

  // Completion at the weight write of a command's last subcarrier
  logic       written_last;
  logic       written_issued;
  logic [3:0] written_tag;
  logic       written_saturated;
  logic       written_conflict;
  logic       tile_saturated;
  logic       tile_conflict;

  assign written_last      = contexts[W_GROUP].last;
  assign written_issued    = contexts[W_GROUP].issued;
  assign written_tag       = contexts[W_GROUP].tag;
  assign written_saturated = contexts[W_GROUP].saturated;
  assign written_conflict  = contexts[W_GROUP].conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_saturated <= 1'b0;
      tile_conflict  <= 1'b0;
      tile_done      <= 1'b0;
      cmpl_valid     <= 1'b0;
      cmpl_tag       <= 4'd0;
      cmpl_status    <= 2'd0;
    end else begin
      tile_done  <= write_valid & written_last;
      cmpl_valid <= write_valid & written_last & written_issued;
      if (write_valid) begin
        tile_saturated <= ~written_last & (tile_saturated | written_saturated);
        tile_conflict  <= ~written_last & (tile_conflict | written_conflict);
      end
      if (write_valid && written_last && written_issued) begin
        cmpl_tag    <= written_tag;
        cmpl_status <= {tile_conflict | written_conflict, tile_saturated | written_saturated};
      end
    end
  end

  // Busy while a command waits or a subcarrier is in flight
  always_comb begin
    busy = issue_taken | (queue_count != 2'd0);
    for (int group = 0; group < GROUPS; group++) begin
      busy = busy | contexts[group].valid;
    end
  end

endmodule
