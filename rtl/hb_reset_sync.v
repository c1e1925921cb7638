// Reset synchronizer, a chain of flops that passes an asynchronous active-low reset.
module hb_reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n
);

    reg [STAGES-1:0] chain;

    // No reset on the chain itself, because the raw input is what resets
    // everything else.
    generate
        if (STAGES == 1) begin : single
            always @(posedge clk) begin
                chain <= reset_n_in;
            end
        end else begin : multiple
            always @(posedge clk) begin
                chain <= {chain[STAGES-2:0], reset_n_in};
            end
        end
    endgenerate

    assign reset_n = chain[STAGES-1];

endmodule
