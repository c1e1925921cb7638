// Sample output register with a two-entry skid buffer and the run's done flag.
module hb_sample_out (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          run_clear,
    input  wire [9:0]    pixels,
    input  wire          in_valid,
    input  wire [63:0]   in_data,
    output reg           hold,

    output reg           smp_valid,
    input  wire          smp_ready,
    output reg  [63:0]   smp_data,
    output reg           sts_done
);

    reg         skid0_valid;
    reg         skid1_valid;
    reg  [63:0] skid0;
    reg  [63:0] skid1;
    reg  [12:0] remaining;
    wire        out_clk;
    wire        skid0_clk;
    wire        skid1_clk;
    wire        in_fire  = in_valid & !hold;
    wire        out_fire = smp_valid & smp_ready;
    wire        out_load = out_fire | !smp_valid;
    wire [1:0]  held     = {1'b0, smp_valid} + {1'b0, skid0_valid} + {1'b0, skid1_valid};

    // OUTPUT QUEUE

    // smp_ready only steers the output queue. The upstream hold is
    // registered without it, so the two skid entries take the samples
    // already on their way when the matrix engine stops.
    wire skid0_load = out_fire ? (skid1_valid | (skid0_valid & in_fire)) : (!skid0_valid & smp_valid & in_fire);
    wire skid1_load = in_fire & (out_fire ? skid1_valid : (skid0_valid & !skid1_valid));

    always @(posedge clk) begin
        if (!reset_n) begin
            smp_valid   <= 1'b0;
            skid0_valid <= 1'b0;
            skid1_valid <= 1'b0;
            hold        <= 1'b0;
        end else begin
            if (out_load)
                smp_valid <= skid0_valid | in_fire;
            if (out_fire)
                skid0_valid <= skid1_valid | (skid0_valid & in_fire);
            else
                skid0_valid <= skid0_valid | (smp_valid & in_fire);
            if (out_fire)
                skid1_valid <= skid1_valid & in_fire;
            else
                skid1_valid <= skid1_valid | (skid0_valid & in_fire);
            hold <= ({1'b0, held} + {2'b00, in_fire}) >= 3'd3;
        end
    end

    hb_clock_gate u_out_gate (
        .clk         (clk),
        .enable      ((out_load & (skid0_valid | in_fire)) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk)
        smp_data <= skid0_valid ? skid0 : in_data;

    hb_clock_gate u_skid0_gate (
        .clk         (clk),
        .enable      (skid0_load | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (skid0_clk)
    );

    always @(posedge skid0_clk)
        skid0 <= (out_fire & skid1_valid) ? skid1 : in_data;

    hb_clock_gate u_skid1_gate (
        .clk         (clk),
        .enable      (skid1_load | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (skid1_clk)
    );

    always @(posedge skid1_clk)
        skid1 <= in_data;

    // DONE

    always @(posedge clk) begin
        if (!reset_n) begin
            remaining <= 13'd0;
            sts_done  <= 1'b1;
        end else if (run_clear) begin
            remaining <= {pixels, 3'b000} + {3'b000, pixels};
            sts_done  <= 1'b0;
        end else begin
            if (out_fire)
                remaining <= remaining - 13'd1;
            sts_done <= remaining == 13'd0;
        end
    end

endmodule
