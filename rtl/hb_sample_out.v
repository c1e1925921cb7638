// Sample output register behind a two-entry queue, and the run's done flag.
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

    // PORT HISTORY

    // smp_ready goes straight into ready_seen. Its only other load is the
    // output register's clock-gate enable, because the register must hold
    // or advance at the very edge of a transfer. Everything else learns of a
    // transfer one cycle later from these three registers.
    reg          ready_seen;        // smp_ready at the last edge
    reg          offered;           // smp_valid before the last edge
    reg          candidate;         // a sample was ready for the output register at the last edge
    wire         taken  = ready_seen & offered;
    wire         popped = candidate & (ready_seen | !offered);

    always @(posedge clk)
        ready_seen <= smp_ready;

    // QUEUE

    // Every sample is written into the queue. The output register copies the
    // oldest sample it has not shown, from in_data when that is the arriving
    // one, and the entry is released one edge later, when popped is known.
    reg  [1:0]   stored;
    reg          write_select;
    reg          read_select;
    wire [127:0] entries;
    wire         in_fire     = in_valid & !hold;
    wire [1:0]   waiting     = stored - {1'b0, popped};
    wire [1:0]   stored_next = waiting + {1'b0, in_fire};
    wire         head_select = read_select ^ popped;
    wire         next_valid  = (waiting != 2'd0) | in_fire;
    wire [63:0]  next_data   = (waiting != 2'd0) ? entries[64*head_select +: 64] : in_data;

    genvar e;

    generate
        for (e = 0; e < 2; e = e + 1) begin : entry
            reg  [63:0] data;
            wire        entry_clk;
            wire        selected = (e == 1) ? write_select : !write_select;

            hb_clock_gate u_gate (
                .clk         (clk),
                .enable      ((in_fire & selected) | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= in_data;

            assign entries[64*e +: 64] = data;
        end
    endgenerate

    // The hold is a register and cannot count on a pop at the next edge, so
    // it rises as soon as two samples wait.
    always @(posedge clk) begin
        if (!reset_n) begin
            stored       <= 2'd0;
            write_select <= 1'b0;
            read_select  <= 1'b0;
            offered      <= 1'b0;
            candidate    <= 1'b0;
            hold         <= 1'b0;
        end else begin
            stored       <= stored_next;
            write_select <= write_select ^ in_fire;
            read_select  <= head_select;
            offered      <= smp_valid;
            candidate    <= next_valid;
            hold         <= stored_next[1];
        end
    end

    // OUTPUT REGISTER

    wire out_clk;

    hb_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (smp_ready | !smp_valid | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!reset_n)
            smp_valid <= 1'b0;
        else
            smp_valid <= next_valid;
        smp_data <= next_data;
    end

    // DONE

    reg  [12:0] remaining;

    always @(posedge clk) begin
        if (!reset_n) begin
            remaining <= 13'd0;
            sts_done  <= 1'b1;
        end else if (run_clear) begin
            remaining <= {pixels, 3'b000} + {3'b000, pixels};
            sts_done  <= 1'b0;
        end else begin
            if (taken)
                remaining <= remaining - 13'd1;
            sts_done <= remaining == {12'd0, taken};
        end
    end

endmodule
