// Four-entry request queue of one tile at one crossbar, with credit return.
module hb_xbar_queue (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,

    input  wire       in_valid,
    input  wire [9:0] in_addr,          // bank [9:8], word [7:0]

    input  wire       pop,
    output wire       head_valid,
    output wire [9:0] head_addr,

    output reg        credit
);

    reg        landing_valid;
    reg  [9:0] landing_addr;
    wire       landing_clk;
    wire       landing_hold;

    reg  [9:0] stored_addr_0;
    reg  [9:0] stored_addr_1;
    reg  [9:0] stored_addr_2;
    reg  [2:0] write_select;            // one-hot
    reg  [2:0] read_select;             // one-hot
    reg  [2:0] occupied;                // thermometer, bit i set for more than i stored entries

    wire       stored_empty;
    wire       stored_full;
    wire [9:0] stored_head;
    wire       pop_stored;
    wire       push;
    wire       slot_write;

    // LANDING ENTRY

    // The request wires come straight from the tile, up to 350 um away, so the
    // landing entry has no mux in front of it and holds by stopping its clock.
    // It holds only while the three stored entries are full, and the tile has
    // no credit left then, so nothing arrives to overwrite it.
    assign stored_empty = ~occupied[0];
    assign stored_full = occupied[2];
    assign landing_hold = landing_valid & stored_full;

    hb_clock_gate u_landing_gate (
        .clk         (clk),
        .enable      (~landing_hold | reset),
        .test_enable (scan_en),
        .gated_clk   (landing_clk)
    );

    always @(posedge landing_clk) begin
        if (reset) begin
            landing_valid <= 1'b0;
        end else begin
            landing_valid <= in_valid;
        end
    end

    always @(posedge landing_clk) begin
        landing_addr <= in_addr;
    end

    // HEAD

    assign stored_head = ({10{read_select[0]}} & stored_addr_0)
                       | ({10{read_select[1]}} & stored_addr_1)
                       | ({10{read_select[2]}} & stored_addr_2);

    assign head_valid = landing_valid | ~stored_empty;
    assign head_addr = stored_empty ? landing_addr : stored_head;

    // STORED ENTRIES

    // A landing request granted at once skips the stored entries.
    assign pop_stored = pop & ~stored_empty;
    assign push = landing_valid & ~stored_full & ~(pop & stored_empty);

    always @(posedge clk) begin
        if (reset) begin
            write_select <= 3'b001;
            read_select <= 3'b001;
            occupied <= 3'b000;
        end else begin
            if (push) begin
                write_select <= {write_select[1:0], write_select[2]};
            end
            if (pop_stored) begin
                read_select <= {read_select[1:0], read_select[2]};
            end
            if (push & ~pop_stored) begin
                occupied <= {occupied[1:0], 1'b1};
            end
            if (pop_stored & ~push) begin
                occupied <= {1'b0, occupied[2:1]};
            end
        end
    end

    // The free slot under write_select takes the landing entry even when that
    // entry is granted at once, which keeps the grant out of these enables.
    assign slot_write = landing_valid & ~stored_full;

    always @(posedge clk) begin
        if (slot_write & write_select[0]) begin
            stored_addr_0 <= landing_addr;
        end
        if (slot_write & write_select[1]) begin
            stored_addr_1 <= landing_addr;
        end
        if (slot_write & write_select[2]) begin
            stored_addr_2 <= landing_addr;
        end
    end

    // CREDIT RETURN

    always @(posedge clk) begin
        if (reset) begin
            credit <= 1'b0;
        end else begin
            credit <= pop;
        end
    end

endmodule
