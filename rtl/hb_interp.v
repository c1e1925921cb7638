// Bilinear interpolation, modulation, rounding and saturation over eight INT8 channels.
module hb_interp (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          hold,
    input  wire          lane_valid,
    input  wire [255:0]  lane_pixels,    // pixel of group g in [64g+63:64g]
    input  wire [3:0]    lane_x_select,  // fx, inverted for an odd x0
    input  wire [3:0]    lane_y_select,  // fy, inverted for an odd y0
    input  wire          lane_x_odd,
    input  wire          lane_y_odd,
    input  wire [7:0]    lane_m,

    output reg           out_valid,
    output wire [63:0]   out_data
);

    genvar ch;

    // One 3:2 compressor row, carry shifted up: {carry, sum}.
    function [47:0] compress;
        input [23:0] a;
        input [23:0] b;
        input [23:0] c;
        reg   [23:0] majority;
        begin
            majority = (a & b) | (a & c) | (b & c);
            compress = {majority[22:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    // STAGE CONTROL

    reg          row_valid;
    reg          acc_valid;
    reg          product_valid;
    reg  [3:0]   y_select;
    reg          row_y_odd;
    reg  [7:0]   row_m;
    reg  [7:0]   acc_m;
    wire         advance = !hold;
    wire         row_clk;
    wire         acc_clk;
    wire         product_clk;
    wire         out_clk;

    always @(posedge clk) begin
        if (!reset_n) begin
            row_valid     <= 1'b0;
            acc_valid     <= 1'b0;
            product_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else if (advance) begin
            row_valid     <= lane_valid;
            acc_valid     <= row_valid;
            product_valid <= acc_valid;
            out_valid     <= product_valid;
        end
    end

    hb_clock_gate u_row_gate (
        .clk         (clk),
        .enable      ((advance & lane_valid) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    hb_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      ((advance & row_valid) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    hb_clock_gate u_product_gate (
        .clk         (clk),
        .enable      ((advance & acc_valid) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    hb_clock_gate u_out_gate (
        .clk         (clk),
        .enable      ((advance & product_valid) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge row_clk) begin
        y_select  <= lane_y_select;
        row_y_odd <= lane_y_odd;
        row_m     <= lane_m;
    end

    always @(posedge acc_clk)
        acc_m <= row_m;

    // CHANNELS

    // Each row is (16-f) p + f q: the four fraction bits each choose p or q,
    // and p is added once more. An odd coordinate swaps p and q, which the
    // lane register has already folded into the select bits. Signed rows are
    // added with inverted sign bits and one constant, after the Baugh-Wooley
    // partial products and column reduction of ArithsGen, MultiplierCircuit
    // (Dadda and Wallace methods). The carry-propagate adds use plain +.
    generate
        for (ch = 0; ch < 8; ch = ch + 1) begin : channel
            wire [7:0]  g0 = lane_pixels[8*ch +: 8];
            wire [7:0]  g1 = lane_pixels[64 + 8*ch +: 8];
            wire [7:0]  g2 = lane_pixels[128 + 8*ch +: 8];
            wire [7:0]  g3 = lane_pixels[192 + 8*ch +: 8];
            reg  [11:0] row_even;           // row y0 when y0 is even
            reg  [11:0] row_odd;
            reg  [15:0] acc;                // (16-fy) a + fy b, signed
            reg  [8:0]  product_sum;        // bits 23 to 15 of the carry-save product
            reg  [8:0]  product_carry;
            reg         product_low;        // carry into bit 15
            reg  [7:0]  sample;

            // x interpolation of both rows
            wire [7:0]  even_0 = (lane_x_select[0] ? g1 : g0) ^ 8'h80;
            wire [7:0]  even_1 = (lane_x_select[1] ? g1 : g0) ^ 8'h80;
            wire [7:0]  even_2 = (lane_x_select[2] ? g1 : g0) ^ 8'h80;
            wire [7:0]  even_3 = (lane_x_select[3] ? g1 : g0) ^ 8'h80;
            wire [7:0]  even_p = (lane_x_odd ? g1 : g0) ^ 8'h80;
            wire [7:0]  odd_0  = (lane_x_select[0] ? g3 : g2) ^ 8'h80;
            wire [7:0]  odd_1  = (lane_x_select[1] ? g3 : g2) ^ 8'h80;
            wire [7:0]  odd_2  = (lane_x_select[2] ? g3 : g2) ^ 8'h80;
            wire [7:0]  odd_3  = (lane_x_select[3] ? g3 : g2) ^ 8'h80;
            wire [7:0]  odd_p  = (lane_x_odd ? g3 : g2) ^ 8'h80;
            wire [47:0] even_a = compress({16'd0, even_0}, {15'd0, even_1, 1'b0}, {14'd0, even_2, 2'b00});
            wire [47:0] even_b = compress(even_a[23:0], even_a[47:24], {13'd0, even_3, 3'b000});
            wire [47:0] even_c = compress(even_b[23:0], even_b[47:24], {16'd0, even_p});
            wire [47:0] odd_a  = compress({16'd0, odd_0}, {15'd0, odd_1, 1'b0}, {14'd0, odd_2, 2'b00});
            wire [47:0] odd_b  = compress(odd_a[23:0], odd_a[47:24], {13'd0, odd_3, 3'b000});
            wire [47:0] odd_c  = compress(odd_b[23:0], odd_b[47:24], {16'd0, odd_p});
            wire [11:0] even_sum = even_c[11:0] + even_c[35:24];
            wire [11:0] odd_sum  = odd_c[11:0] + odd_c[35:24];

            always @(posedge row_clk) begin
                row_even <= even_sum ^ 12'h800;
                row_odd  <= odd_sum ^ 12'h800;
            end

            // y interpolation
            wire [11:0] y_0    = (y_select[0] ? row_odd : row_even) ^ 12'h800;
            wire [11:0] y_1    = (y_select[1] ? row_odd : row_even) ^ 12'h800;
            wire [11:0] y_2    = (y_select[2] ? row_odd : row_even) ^ 12'h800;
            wire [11:0] y_3    = (y_select[3] ? row_odd : row_even) ^ 12'h800;
            wire [11:0] y_p    = (row_y_odd ? row_odd : row_even) ^ 12'h800;
            wire [47:0] y_a    = compress({12'd0, y_0}, {11'd0, y_1, 1'b0}, {10'd0, y_2, 2'b00});
            wire [47:0] y_b    = compress(y_a[23:0], y_a[47:24], {9'd0, y_3, 3'b000});
            wire [47:0] y_c    = compress(y_b[23:0], y_b[47:24], {12'd0, y_p});
            wire [15:0] y_sum  = y_c[15:0] + y_c[39:24];

            always @(posedge acc_clk)
                acc <= y_sum ^ 16'h8000;

            // modulation: acc m + 2^14, with the constant 2^14 - 255 * 2^15
            wire [15:0] part_0 = acc_m[0] ? {!acc[15], acc[14:0]} : 16'h8000;
            wire [15:0] part_1 = acc_m[1] ? {!acc[15], acc[14:0]} : 16'h8000;
            wire [15:0] part_2 = acc_m[2] ? {!acc[15], acc[14:0]} : 16'h8000;
            wire [15:0] part_3 = acc_m[3] ? {!acc[15], acc[14:0]} : 16'h8000;
            wire [15:0] part_4 = acc_m[4] ? {!acc[15], acc[14:0]} : 16'h8000;
            wire [15:0] part_5 = acc_m[5] ? {!acc[15], acc[14:0]} : 16'h8000;
            wire [15:0] part_6 = acc_m[6] ? {!acc[15], acc[14:0]} : 16'h8000;
            wire [15:0] part_7 = acc_m[7] ? {!acc[15], acc[14:0]} : 16'h8000;
            wire [47:0] m_a    = compress({8'd0, part_0}, {7'd0, part_1, 1'b0}, {6'd0, part_2, 2'b00});
            wire [47:0] m_b    = compress({5'd0, part_3, 3'b000}, {4'd0, part_4, 4'b0000}, {3'd0, part_5, 5'b00000});
            wire [47:0] m_c    = compress({2'd0, part_6, 6'b000000}, {1'd0, part_7, 7'b0000000}, 24'h80c000);
            wire [47:0] m_d    = compress(m_a[23:0], m_a[47:24], m_b[23:0]);
            wire [47:0] m_e    = compress(m_b[47:24], m_c[23:0], m_c[47:24]);
            wire [47:0] m_f    = compress(m_d[23:0], m_d[47:24], m_e[23:0]);
            wire [47:0] m_g    = compress(m_f[23:0], m_f[47:24], m_e[47:24]);

            // The bits below 15 only decide one carry, so that carry is
            // formed here and the low halves are not registered.
            wire [15:0] low_sum = {1'b0, m_g[14:0]} + {1'b0, m_g[38:24]};

            always @(posedge product_clk) begin
                product_sum   <= m_g[23:15];
                product_carry <= m_g[47:39];
                product_low   <= low_sum[15];
            end

            // floor((acc m + 2^14) / 2^15), saturated to INT8
            wire [8:0]  rounded = product_sum + product_carry + {8'd0, product_low};

            always @(posedge out_clk) begin
                if (rounded[8] != rounded[7])
                    sample <= rounded[8] ? 8'h80 : 8'h7f;
                else
                    sample <= rounded[7:0];
            end

            assign out_data[8*ch +: 8] = sample;
        end
    endgenerate

endmodule
