// Largest read round trip since the run's start, saturating at 31.
module hb_round_trip (
    input  wire          clk,
    input  wire          reset_n,

    input  wire          run_clear,
    input  wire [3:0]    trip_valid,
    input  wire [19:0]   trip_age,       // cycles from request launch to response capture, per group
    input  wire          trip_overdue,   // a read has been out for 31 cycles
    output reg  [4:0]    largest
);

    function [4:0] larger;
        input [4:0] a;
        input [4:0] b;
        begin
            larger = (a > b) ? a : b;
        end
    endfunction

    reg  [4:0] pair_low;
    reg  [4:0] pair_high;
    reg        overdue;
    wire [4:0] age_0 = trip_valid[0] ? trip_age[4:0] : 5'd0;
    wire [4:0] age_1 = trip_valid[1] ? trip_age[9:5] : 5'd0;
    wire [4:0] age_2 = trip_valid[2] ? trip_age[14:10] : 5'd0;
    wire [4:0] age_3 = trip_valid[3] ? trip_age[19:15] : 5'd0;

    always @(posedge clk) begin
        if (!reset_n | run_clear) begin
            pair_low  <= 5'd0;
            pair_high <= 5'd0;
            overdue   <= 1'b0;
            largest   <= 5'd0;
        end else begin
            pair_low  <= larger(age_0, age_1);
            pair_high <= larger(age_2, age_3);
            overdue   <= trip_overdue;
            if (overdue)
                largest <= 5'd31;
            else
                largest <= larger(largest, larger(pair_low, pair_high));
        end
    end

endmodule
