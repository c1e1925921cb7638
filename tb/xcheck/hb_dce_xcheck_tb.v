`timescale 1ns / 1ps

module hb_dce_xcheck_tb;

    localparam CORE_RESET_EDGES = 4;    // minimum low time, core_clk edges
    localparam AXI_RESET_EDGES  = 4;    // minimum low time, axi_clk edges
    localparam REPORTED         = 10;

    reg          core_clk   = 1'b0;
    reg          axi_phase  = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          axi_rst_n  = 1'b0;

    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         irq;
    wire         ld_ready;
    wire [7:0]   smp_valid;
    wire [511:0] smp_data;
    wire [7:0]   scan_out;

    // core_clk at 937 ps
    always begin
        #0.469 core_clk = 1'b1;
        #0.468 core_clk = 1'b0;
    end

    // DEVICE UNDER TEST
    // Every input is driven to a known value and the ports stay idle.

    hb_dce dut (
        .core_clk      (core_clk),
        .axi_phase     (axi_phase),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (8'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (8'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .ld_valid      (1'b0),
        .ld_ready      (ld_ready),
        .ld_addr       (11'd0),
        .ld_data       (256'd0),
        .smp_valid     (smp_valid),
        .smp_ready     (8'hff),
        .smp_data      (smp_data),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // TILE CONTROL OUTPUTS
    wire [7:0] tile_done = {dut.u_tile7.sts_done, dut.u_tile6.sts_done, dut.u_tile5.sts_done, dut.u_tile4.sts_done,
                            dut.u_tile3.sts_done, dut.u_tile2.sts_done, dut.u_tile1.sts_done, dut.u_tile0.sts_done};
    wire [7:0] tile_ld_ready = {dut.u_tile7.ld_ready, dut.u_tile6.ld_ready, dut.u_tile5.ld_ready, dut.u_tile4.ld_ready,
                                dut.u_tile3.ld_ready, dut.u_tile2.ld_ready, dut.u_tile1.ld_ready, dut.u_tile0.ld_ready};
    wire [31:0] tile_xreq_valid = {dut.u_tile7.xreq_valid, dut.u_tile6.xreq_valid, dut.u_tile5.xreq_valid,
                                   dut.u_tile4.xreq_valid, dut.u_tile3.xreq_valid, dut.u_tile2.xreq_valid,
                                   dut.u_tile1.xreq_valid, dut.u_tile0.xreq_valid};

    // CLOCK PHASE
    // axi_phase alternates and changes at the falling edge. It is sampled
    // high at edge n, so axi_clk rises at edge n + 1.
    always @(negedge core_clk)
        axi_phase <= ~axi_phase;

    // EDGE BOOKKEEPING
    // The internal core reset ends at the third edge after the edge that
    // samples core_rst_n high, the AXI reset at the second axi_clk edge after
    // the one that samples axi_rst_n high.
    integer edges         = 0;
    integer axi_edges     = 0;
    integer core_released = -1;
    integer axi_released  = -1;
    integer core_end      = -1;
    integer axi_end       = -1;
    reg     phase_sampled = 1'b0;
    reg     axi_edge;

    always @(posedge core_clk) begin
        edges = edges + 1;
        axi_edge = phase_sampled;
        phase_sampled = axi_phase;
        if (axi_edge)
            axi_edges = axi_edges + 1;

        if (core_rst_n && core_released < 0)
            core_released = edges;
        if (core_released >= 0 && core_end < 0 && edges == core_released + 3)
            core_end = edges;
        if (axi_edge && axi_rst_n && axi_released < 0)
            axi_released = axi_edges;
        if (axi_edge && axi_released >= 0 && axi_end < 0 && axi_edges == axi_released + 2)
            axi_end = edges;
    end

    // RESETS
    // Both are asserted from the start, each for its minimum length.
    always @(negedge core_clk) begin
        if (edges >= CORE_RESET_EDGES)
            core_rst_n <= 1'b1;
        if (axi_edges >= AXI_RESET_EDGES)
            axi_rst_n <= 1'b1;
    end

    // CHECK
    integer cycles;
    integer checked  = 0;
    integer failures = 0;
    integer start_edge;

    task check;
        input [8*16-1:0] name;
        input [31:0]     value;
        input integer    width;
        integer          i;
        begin
            for (i = 0; i < width; i = i + 1)
                if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                    if (failures < REPORTED)
                        $display("XCHECK edge %0d: %0s[%0d] is %b", edges, name, i, value[i]);
                    failures = failures + 1;
                end
        end
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 500;
        wait (core_end >= 0 && axi_end >= 0);
        start_edge = (core_end > axi_end) ? core_end : axi_end;
        $display("XCHECK resets end at edge %0d (core %0d, AXI %0d), checking %0d cycles",
                 start_edge, core_end, axi_end, cycles);

        while (checked < cycles) begin
            @(negedge core_clk);
            check("smp_valid", smp_valid, 8);
            check("ld_ready", ld_ready, 1);
            check("s_axi_awready", s_axi_awready, 1);
            check("s_axi_wready", s_axi_wready, 1);
            check("s_axi_bvalid", s_axi_bvalid, 1);
            check("s_axi_arready", s_axi_arready, 1);
            check("s_axi_rvalid", s_axi_rvalid, 1);
            check("irq", irq, 1);
            check("scan_out", scan_out, 8);
            check("tile sts_done", tile_done, 8);
            check("tile ld_ready", tile_ld_ready, 8);
            check("tile xreq_valid", tile_xreq_valid, 32);
            checked = checked + 1;
        end

        if (failures == 0 && checked == cycles) begin
            $display("XCHECK PASS %0d cycles after reset", checked);
        end else begin
            $display("XCHECK FAIL %0d unknown control bits in %0d cycles", failures, checked);
        end
        $finish;
    end

    // A run that never leaves reset fails too.
    initial begin
        #1;
        #((cycles + 200) * 0.937);
        $display("XCHECK FAIL time-out, resets ended at core edge %0d and AXI edge %0d", core_end, axi_end);
        $finish;
    end

endmodule
