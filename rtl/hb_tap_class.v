// Tap classifier: integer, shared or fractional, with the read address per group.
module hb_tap_class #(
    parameter DEPTH = 16
) (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               scan_en,

    input  wire [5:0]         tap_x,
    input  wire [5:0]         tap_y,
    input  wire               tap_frac,
    input  wire               alloc,
    input  wire [DEPTH-1:0]   alloc_slot,
    input  wire [DEPTH-1:0]   response_slot,

    output wire               tap_shared,
    output wire               tap_forward,
    output wire [DEPTH-1:0]   tap_source,
    output wire [1:0]         tap_group,
    output wire [3:0]         tap_request,
    output wire [39:0]        tap_address     // per group g: bank [10g+9:10g+8], word [10g+7:10g]
);

    genvar s;
    genvar g;

    // OUTSTANDING INTEGER READS

    reg  [DEPTH-1:0] pending;
    wire [DEPTH-1:0] match;
    wire             integer_read = alloc & !tap_frac & !tap_shared;
    wire [DEPTH-1:0] alloc_mask   = {DEPTH{alloc}} & alloc_slot;

    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : slot
            reg  [11:0] position;
            wire        position_clk;

            hb_clock_gate u_gate (
                .clk         (clk),
                .enable      ((integer_read & alloc_slot[s]) | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (position_clk)
            );

            always @(posedge position_clk)
                position <= {tap_y, tap_x};

            assign match[s] = pending[s] & (position == {tap_y, tap_x});
        end
    endgenerate

    // A source whose response is written at this edge still reads as
    // pending, so the reorder ring forwards that response to the new tap.
    always @(posedge clk) begin
        if (!reset_n)
            pending <= {DEPTH{1'b0}};
        else
            pending <= (pending & ~alloc_mask & ~response_slot) | ({DEPTH{integer_read}} & alloc_slot);
    end

    // CLASS

    assign tap_group   = {tap_y[0], tap_x[0]};
    assign tap_shared  = !tap_frac & (match != {DEPTH{1'b0}});
    assign tap_forward = (match & response_slot) != {DEPTH{1'b0}};
    assign tap_source  = match;
    assign tap_request = tap_frac ? 4'b1111 : tap_shared ? 4'b0000 : (4'b0001 << tap_group);

    // READ ADDRESS PER GROUP

    // The corner at x0+1 shares x0's quad column unless x0 is odd. A
    // coordinate of 64 wraps to 0 and keeps its parity group.
    wire [4:0] column      = tap_x[5:1];
    wire [4:0] row         = tap_y[5:1];
    wire [4:0] column_next = tap_x[5:1] + 5'd1;
    wire [4:0] row_next    = tap_y[5:1] + 5'd1;

    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            wire [4:0] quad_x = (tap_x[0] & (g % 2 == 0)) ? column_next : column;
            wire [4:0] quad_y = (tap_y[0] & (g / 2 == 0)) ? row_next : row;
            wire [1:0] bank   = quad_x[1:0] + quad_y[1:0];

            assign tap_address[10*g +: 10] = {bank, quad_y, quad_x[4:2]};
        end
    endgenerate

endmodule
