// AXI clock made by gating core_clk with the fabric's registered phase.
module hb_clock_div2 (
    input  wire core_clk,
    input  wire axi_phase,
    input  wire scan_en,
    output wire phase,      // axi_phase as sampled at the previous edge
    output wire axi_clk
);

    reg phase_sample;

    // No reset on this register or its gate, so axi_clk keeps running through
    // either reset.
    always @(posedge core_clk) begin
        phase_sample <= axi_phase;
    end

    assign phase = phase_sample;

    hb_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (phase_sample),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

endmodule
