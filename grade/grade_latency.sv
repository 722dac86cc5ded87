// Latency monitor of the speed grade
`timescale 1ns/1ps

module grade_latency_top;

  localparam int LANES = 4;
  localparam int FACTOR_TO_WRITE = 40;
  localparam int FACTOR_TO_WRITE_LIMIT = 44;
  localparam int ELEMENT_TO_USE = 7;
  localparam int ELEMENT_TO_USE_LIMIT = 9;
  localparam int BYPASS = 32;

  // X entries x00 x01 x02 x03 x11 x12 x13 x22 x23 x33, and each element with the element of the next row that uses it
  localparam int PAIRS = 3;
  localparam int ABOVE [PAIRS] = '{8, 6, 5};
  localparam int BELOW [PAIRS] = '{6, 3, 2};
  localparam string PAIR_NAMES [PAIRS] = '{"x23 to x13", "x13 to x03", "x12 to x02"};

  minv_tb bench ();

  int     errors = 0;
  int     subcarriers = 0;
  int     writes = 0;
  int     uses = 0;
  int     write_low = 1000;
  int     write_high = 0;
  int     use_low = 1000;
  int     use_high = 0;
  longint reads [$];
  longint done_cycle [2][10];
  int     done_lane [2][10];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR latency monitor at cycle %0d: %s", bench.cycle, message);
  endfunction

  initial begin
    for (int bank = 0; bank < 2; bank++)
      for (int entry = 0; entry < 10; entry++)
        done_cycle[bank][entry] = -1;
  end

  // Sample each cycle after its rising edge, as the testbench does
  always @(negedge bench.clk) begin
    if (!bench.core_in_reset && bench.test_started) begin

      // First factor read and the weight write of each subcarrier
      if (bench.dut.factor_buffer.read_hit[2] || bench.dut.factor_buffer.read_hit[5]) begin
        reads.push_back(bench.cycle);
        subcarriers++;
      end
      if (|bench.dut.weight_buffer.write_hit) begin
        if (reads.size() == 0) begin
          fail("weight write without a factor read before it");
        end else begin
          int latency;
          latency = int'(bench.cycle - reads.pop_front());
          writes++;
          if (latency < write_low)
            write_low = latency;
          if (latency > write_high)
            write_high = latency;
          if (latency != FACTOR_TO_WRITE || latency > FACTOR_TO_WRITE_LIMIT)
            fail($sformatf("factor read to weight write %0d cycles, expected %0d (at most %0d)", latency,
                           FACTOR_TO_WRITE, FACTOR_TO_WRITE_LIMIT));
        end
      end

      // Elements of X at L0: the last term that completes one, and the term of the next row that takes it
      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        int dest;
        int b_sel;
        if (!bench.dut.op_valid[lane] || bench.dut.op_wterm[lane])
          continue;
        bank = int'(bench.dut.op_bank[lane]);
        dest = int'(bench.dut.op_dest[lane]);
        b_sel = int'(bench.dut.op_b_sel[lane]);
        for (int pair = 0; pair < PAIRS; pair++) begin
          int above;
          above = ABOVE[pair];
          if (dest != BELOW[pair] || done_cycle[bank][above] < 0)
            continue;
          if (b_sel == above || b_sel == BYPASS + done_lane[bank][above]) begin
            int latency;
            latency = int'(bench.cycle - done_cycle[bank][above]);
            done_cycle[bank][above] = -1;
            uses++;
            if (latency < use_low)
              use_low = latency;
            if (latency > use_high)
              use_high = latency;
            if (latency != ELEMENT_TO_USE || latency > ELEMENT_TO_USE_LIMIT)
              fail($sformatf("element %s %0d cycles, expected %0d (at most %0d)", PAIR_NAMES[pair], latency,
                             ELEMENT_TO_USE, ELEMENT_TO_USE_LIMIT));
          end
        end
        if (bench.dut.op_last[lane])
          begin
            done_cycle[bank][dest] = bench.cycle;
            done_lane[bank][dest] = lane;
          end
      end
    end
  end

  final begin
    if (subcarriers == 0)
      fail("no factor read seen");
    if (writes != subcarriers || reads.size() != 0)
      fail($sformatf("%0d factor reads and %0d weight writes", subcarriers, writes));
    if (uses != PAIRS * subcarriers)
      fail($sformatf("%0d uses of an element of X in the next row, expected %0d for %0d subcarriers", uses,
                     PAIRS * subcarriers, subcarriers));
    $display("latency monitor: %0d subcarriers, factor read to weight write %0d to %0d cycles, element to use %0d to %0d cycles",
             subcarriers, write_low, write_high, use_low, use_high);
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL with %0d errors", errors);
  end

endmodule
