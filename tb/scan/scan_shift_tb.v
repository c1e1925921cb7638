`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP_HB_DCE
    localparam CHAINS = 8;
`else
    localparam CHAINS = 1;
`endif
    localparam MAX_CYCLES = 1 << 18;
    localparam MARGIN     = 16;
    localparam RANDOM     = 256;        // bits of the random pattern
    localparam REPORTED   = 5;          // mismatches printed per chain

    reg               core_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in  = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Shift runs at 100 MHz.
    always #5 core_clk = ~core_clk;

    // DEVICE UNDER TEST
    // Functional inputs are tied to 0 and both resets are held inactive, as
    // the tester holds them in shift.

`ifdef SCAN_TOP_HB_DCE
    hb_dce dut (
        .core_clk      (core_clk),
        .axi_phase     (1'b0),
        .core_rst_n    (1'b1),
        .axi_rst_n     (1'b1),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (8'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (8'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .irq           (),
        .ld_valid      (1'b0),
        .ld_ready      (),
        .ld_addr       (11'd0),
        .ld_data       (256'd0),
        .smp_valid     (),
        .smp_ready     (8'd0),
        .smp_data      (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    hb_tile dut (
        .core_clk         (core_clk),
        .rst_n            (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in[0]),
        .scan_out         (scan_out[0]),
        .cfg_tile_id      (3'd0),
        .cfg_start        (1'b0),
        .cfg_pixels       (10'd0),
        .cfg_in_width_m1  (6'd0),
        .cfg_in_height_m1 (6'd0),
        .cfg_out_width_m1 (6'd0),
        .cfg_stride_m1    (2'd0),
        .cfg_dilation_m1  (2'd0),
        .sts_done         (),
        .sts_round_trip   (),
        .ld_valid         (1'b0),
        .ld_ready         (),
        .ld_offset        (1'b0),
        .ld_bank          (1'b0),
        .ld_lane          (2'd0),
        .ld_waddr         (8'd0),
        .ld_data          (256'd0),
        .xreq_valid       (),
        .xreq_addr        (),
        .xreq_credit      (4'd0),
        .xrsp_valid       (4'd0),
        .xrsp_data        (256'd0),
        .bank_req_valid   (2'd0),
        .bank_req_addr    (16'd0),
        .bank_rdata       (),
        .smp_valid        (),
        .smp_ready        (1'b0),
        .smp_data         ()
    );
`endif

    // CHAINS FROM THE NETLIST
    // Each line of +chains=FILE gives a chain's index, its number of
    // registers and whether it inverts overall.
    integer length     [0:CHAINS-1];
    reg     inverting  [0:CHAINS-1];
    integer longest;
    integer file;
    integer fields;
    integer index;
    integer count;
    integer polarity;
    integer c;
    reg [8*256-1:0] chains_file;

    initial begin
        for (c = 0; c < CHAINS; c = c + 1)
            length[c] = 0;
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("SCAN FAIL no +chains file given");
            $finish;
        end
        file = $fopen(chains_file, "r");
        if (file == 0) begin
            $display("SCAN FAIL cannot open %0s", chains_file);
            $finish;
        end
        fields = $fscanf(file, "%d %d %d\n", index, count, polarity);
        while (fields == 3) begin
            if (index >= 0 && index < CHAINS) begin
                length[index]    = count;
                inverting[index] = polarity[0];
            end
            fields = $fscanf(file, "%d %d %d\n", index, count, polarity);
        end
        $fclose(file);
    end

    // PATTERN
    // A walking one and then a short random pattern, followed by zeros until
    // both have left the longest chain. Zeros keep an inverting chain still,
    // so a short pattern keeps the simulation fast on a full netlist.
    reg     [CHAINS-1:0] stream [0:MAX_CYCLES-1];
    integer seed;
    integer walk_at;
    integer random_start;
    integer random_end;
    integer cycles;
    integer n;

    // SHIFT AND COMPARE
    // scan_in changes and scan_out is sampled at the falling edge, so the
    // bit sampled before rising edge n left scan_in before edge n - length.
    integer mismatches [0:CHAINS-1];
    integer unknowns   [0:CHAINS-1];
    integer seen       [0:CHAINS-1];
    integer checked    [0:CHAINS-1];
    reg     expected;
    reg     bit_out;
    reg     failed;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        #1;

        longest = 0;
        failed  = 1'b0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            if (length[c] <= 0) begin
                $display("SCAN FAIL chain %0d has no length from the netlist", c);
                failed = 1'b1;
            end
            if (length[c] > longest)
                longest = length[c];
            mismatches[c] = 0;
            unknowns[c]   = 0;
            seen[c]       = -1;
            checked[c]    = 0;
        end

        walk_at      = MARGIN;
        random_start = walk_at + 2 * MARGIN;
        random_end   = random_start + RANDOM;
        cycles       = random_end + longest + MARGIN;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL chains of %0d registers need more than %0d cycles", longest, MAX_CYCLES);
            $finish;
        end
        for (n = 0; n < cycles; n = n + 1) begin
            if (n == walk_at)
                stream[n] = {CHAINS{1'b1}};
            else if (n >= random_start && n < random_end)
                stream[n] = $random(seed);
            else
                stream[n] = {CHAINS{1'b0}};
        end
        $display("SCAN start: %0d chains, longest %0d, %0d cycles", CHAINS, longest, cycles);

        for (n = 0; n < cycles; n = n + 1) begin
            if (n % 4096 == 0)
                $display("progress: cycle %0d of %0d", n, cycles);
            for (c = 0; c < CHAINS; c = c + 1) begin
                bit_out = scan_out[c];
                if (length[c] > 0 && n >= length[c]) begin
                    expected   = stream[n - length[c]][c] ^ inverting[c];
                    checked[c] = checked[c] + 1;
                    if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
                        if (unknowns[c] < REPORTED)
                            $display("SCAN chain %0d cycle %0d: scan_out is %b", c, n, bit_out);
                        unknowns[c] = unknowns[c] + 1;
                    end else if (bit_out !== expected) begin
                        if (mismatches[c] < REPORTED)
                            $display("SCAN chain %0d cycle %0d: scan_out is %b, expected %b", c, n, bit_out, expected);
                        mismatches[c] = mismatches[c] + 1;
                    end
                end
                if (seen[c] < 0 && n > walk_at && bit_out === !inverting[c])
                    seen[c] = n - walk_at;
            end
            scan_in = stream[n];
            @(negedge core_clk);
        end

        // RESULT
        for (c = 0; c < CHAINS; c = c + 1) begin
            $display("CHAIN %0d length %0d seen %0d inverting %0d checked %0d mismatches %0d unknown %0d",
                     c, length[c], seen[c], inverting[c], checked[c], mismatches[c], unknowns[c]);
            if (seen[c] != length[c] || mismatches[c] != 0 || unknowns[c] != 0 || checked[c] == 0)
                failed = 1'b1;
        end
        if (failed)
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
