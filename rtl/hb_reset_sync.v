// Two-flop synchronizer for an asynchronous active-low reset.
module hb_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n
);

    reg [1:0] chain;

    // No reset on the chain itself, because the raw input is what resets
    // everything else.
    always @(posedge clk)
        chain <= {chain[0], reset_n_in};

    assign reset_n = chain[1];

endmodule
