// ECO 1 lane rounding stage

module eco1_l6_round #(
    parameter int WIDTH = 36
) (
    input  logic                    clk,
    input  logic signed [WIDTH-1:0] shifted_re,
    input  logic signed [WIDTH-1:0] shifted_im,
    input  logic                    guard_re,
    input  logic                    guard_im,
    input  logic                    sticky_re,
    input  logic                    sticky_im,
    output logic signed [15:0]      result_re,
    output logic signed [15:0]      result_im
);

    logic signed [WIDTH-1:0] shifted_re_q;
    logic signed [WIDTH-1:0] shifted_im_q;
    logic                    guard_re_q;
    logic                    guard_im_q;
    logic                    sticky_re_q;
    logic                    sticky_im_q;
    logic                    round_re;
    logic                    round_im;
    logic signed [WIDTH:0]   rounded_re;
    logic signed [WIDTH:0]   rounded_im;

    function automatic logic signed [15:0] saturate(input logic signed [WIDTH:0] value);
        if (value > 32767) begin
            return 16'sh7fff;
        end
        if (value < -32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // Register the L5 outputs
    always_ff @(posedge clk) begin
        shifted_re_q <= shifted_re;
        shifted_im_q <= shifted_im;
        guard_re_q <= guard_re;
        guard_im_q <= guard_im;
        sticky_re_q <= sticky_re;
        sticky_im_q <= sticky_im;
    end

    // Round half to even
    assign round_re = guard_re_q & (sticky_re_q | shifted_re_q[0]);
    assign round_im = guard_im_q & (sticky_im_q | shifted_im_q[0]);
    assign rounded_re = shifted_re_q + $signed({1'b0, round_re});
    assign rounded_im = shifted_im_q + $signed({1'b0, round_im});

    // Saturate into the result registers
    always_ff @(posedge clk) begin
        result_re <= saturate(rounded_re);
        result_im <= saturate(rounded_im);
    end

endmodule
