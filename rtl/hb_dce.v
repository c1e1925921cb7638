// Honeybee-DCE block: eight tiles around the crossbars, load path and registers.
module hb_dce (
    input  wire         core_clk,
    input  wire         axi_phase,
    input  wire         core_rst_n,
    input  wire         axi_rst_n,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [7:0]   s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         irq,

    input  wire         ld_valid,
    output wire         ld_ready,
    input  wire [10:0]  ld_addr,
    input  wire [255:0] ld_data,

    output wire [7:0]   smp_valid,
    input  wire [7:0]   smp_ready,
    output wire [511:0] smp_data,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    wire          axi_clk;
    wire          phase;
    wire          core_sync_n;          // last stage of the core reset synchronizer
    reg           core_reset_n;
    wire          core_reset;
    wire          axi_reset_n;
    wire          axi_reset;

    wire          start_command;
    wire          clear_done_command;
    wire          clear_rejected_command;
    wire [5:0]    in_width_m1;
    wire [5:0]    in_height_m1;
    wire [5:0]    out_width_m1;
    wire [5:0]    out_height_m1;
    wire [1:0]    stride_m1;
    wire [1:0]    dilation_m1;
    wire          run_armed;
    wire          run_active;
    wire          run_done;
    wire          start_rejected;
    wire [39:0]   round_trip;

    wire          offset_open;
    wire          offset_taken;
    wire          count_step;
    wire [12:0]   offset_beats;
    wire          offset_beats_known;

    wire          cfg_start;
    wire [79:0]   cfg_pixels;
    wire [5:0]    cfg_in_width_m1;
    wire [5:0]    cfg_in_height_m1;
    wire [5:0]    cfg_out_width_m1;
    wire [1:0]    cfg_stride_m1;
    wire [1:0]    cfg_dilation_m1;

    wire [7:0]    tile_done;
    wire [39:0]   tile_round_trip;
    wire [7:0]    tile_scan_out;

    wire [7:0]    tile_ld_valid;
    wire [7:0]    tile_ld_ready;
    wire [7:0]    tile_ld_offset;
    wire [7:0]    tile_ld_bank;
    wire [15:0]   tile_ld_lane;
    wire [63:0]   tile_ld_waddr;
    wire [255:0]  west_data;
    wire [255:0]  east_data;

    wire [31:0]   tile_xreq_valid;      // tile t, group g in bit 4t+g
    wire [319:0]  tile_xreq_addr;
    wire [31:0]   tile_xreq_credit;
    wire [31:0]   tile_xrsp_valid;
    wire [2047:0] tile_xrsp_data;
    wire [15:0]   tile_bank_req_valid;  // tile t, local bank k in bit 2t+k
    wire [127:0]  tile_bank_req_addr;
    wire [1023:0] tile_bank_rdata;

    wire [31:0]   group_req_valid;      // group g, tile t in bit 8g+t
    wire [319:0]  group_req_addr;
    wire [31:0]   group_req_credit;
    wire [31:0]   group_rsp_valid;
    wire [2047:0] group_rsp_data;
    wire [15:0]   group_bank_valid;     // group g, bank b in bit 4g+b
    wire [127:0]  group_bank_addr;
    wire [1023:0] group_bank_rdata;

    genvar g;
    genvar t;
    genvar b;

    // CLOCKS AND RESETS

    hb_clock_div2 u_clock_div2 (
        .core_clk  (core_clk),
        .axi_phase (axi_phase),
        .scan_en   (scan_en),
        .phase     (phase),
        .axi_clk   (axi_clk)
    );

    hb_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .reset_n_in (core_rst_n),
        .reset_n    (core_sync_n)
    );

    // Every tile registers rst_n once at its input, and the top registers
    // its own copy here, so the whole core domain enters and leaves reset
    // at the same edge. The synchronizer's last stage feeds these nine
    // flops and nothing else.
    always @(posedge core_clk)
        core_reset_n <= core_sync_n;

    hb_reset_sync u_axi_reset_sync (
        .clk        (axi_clk),
        .reset_n_in (axi_rst_n),
        .reset_n    (axi_reset_n)
    );

    assign core_reset = ~core_reset_n;
    assign axi_reset = ~axi_reset_n;

    // REGISTERS AND RUN CONTROL

    hb_regs u_regs (
        .clk                    (axi_clk),
        .reset                  (axi_reset),
        .s_axi_awvalid          (s_axi_awvalid),
        .s_axi_awready          (s_axi_awready),
        .s_axi_awaddr           (s_axi_awaddr),
        .s_axi_wvalid           (s_axi_wvalid),
        .s_axi_wready           (s_axi_wready),
        .s_axi_wdata            (s_axi_wdata),
        .s_axi_wstrb            (s_axi_wstrb),
        .s_axi_bvalid           (s_axi_bvalid),
        .s_axi_bready           (s_axi_bready),
        .s_axi_bresp            (s_axi_bresp),
        .s_axi_arvalid          (s_axi_arvalid),
        .s_axi_arready          (s_axi_arready),
        .s_axi_araddr           (s_axi_araddr),
        .s_axi_rvalid           (s_axi_rvalid),
        .s_axi_rready           (s_axi_rready),
        .s_axi_rdata            (s_axi_rdata),
        .s_axi_rresp            (s_axi_rresp),
        .irq                    (irq),
        .core_reset             (core_reset),
        .run_armed              (run_armed),
        .run_active             (run_active),
        .run_done               (run_done),
        .start_rejected         (start_rejected),
        .round_trip             (round_trip),
        .start_command          (start_command),
        .clear_done_command     (clear_done_command),
        .clear_rejected_command (clear_rejected_command),
        .in_width_m1            (in_width_m1),
        .in_height_m1           (in_height_m1),
        .out_width_m1           (out_width_m1),
        .out_height_m1          (out_height_m1),
        .stride_m1              (stride_m1),
        .dilation_m1            (dilation_m1)
    );

    hb_run_control u_run_control (
        .clk                    (core_clk),
        .reset                  (core_reset),
        .phase                  (phase),
        .start_command          (start_command),
        .clear_done_command     (clear_done_command),
        .clear_rejected_command (clear_rejected_command),
        .in_width_m1            (in_width_m1),
        .in_height_m1           (in_height_m1),
        .out_width_m1           (out_width_m1),
        .out_height_m1          (out_height_m1),
        .stride_m1              (stride_m1),
        .dilation_m1            (dilation_m1),
        .run_armed              (run_armed),
        .run_active             (run_active),
        .run_done               (run_done),
        .start_rejected         (start_rejected),
        .offset_taken           (offset_taken),
        .offset_open            (offset_open),
        .count_step             (count_step),
        .offset_beats           (offset_beats),
        .offset_beats_known     (offset_beats_known),
        .cfg_start              (cfg_start),
        .cfg_pixels             (cfg_pixels),
        .cfg_in_width_m1        (cfg_in_width_m1),
        .cfg_in_height_m1       (cfg_in_height_m1),
        .cfg_out_width_m1       (cfg_out_width_m1),
        .cfg_stride_m1          (cfg_stride_m1),
        .cfg_dilation_m1        (cfg_dilation_m1),
        .tile_done              (tile_done),
        .tile_round_trip        (tile_round_trip),
        .round_trip             (round_trip)
    );

    // LOAD PATH

    hb_load_path u_load_path (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .ld_valid           (ld_valid),
        .ld_ready           (ld_ready),
        .ld_addr            (ld_addr),
        .ld_data            (ld_data),
        .run_armed          (run_armed),
        .run_active         (run_active),
        .run_start          (count_step),
        .offset_beats       (offset_beats),
        .offset_beats_known (offset_beats_known),
        .offset_open        (offset_open),
        .offset_taken       (offset_taken),
        .tile_valid         (tile_ld_valid),
        .tile_ready         (tile_ld_ready),
        .tile_offset        (tile_ld_offset),
        .tile_bank          (tile_ld_bank),
        .tile_lane          (tile_ld_lane),
        .tile_waddr         (tile_ld_waddr),
        .west_data          (west_data),
        .east_data          (east_data)
    );

    // CROSSBAR WIRING

    // Bank b of group g sits in quadrant q = (g + b) mod 4, in the quadrant's
    // outer tile (0, 3, 4, 7) for groups 0 and 1 and in its inner tile
    // (1, 2, 5, 6) for groups 2 and 3, as local bank g mod 2.
    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            for (t = 0; t < 8; t = t + 1) begin : tile
                assign group_req_valid[8*g+t] = tile_xreq_valid[4*t+g];
                assign group_req_addr[80*g+10*t +: 10] = tile_xreq_addr[40*t+10*g +: 10];
                assign tile_xreq_credit[4*t+g] = group_req_credit[8*g+t];
                assign tile_xrsp_valid[4*t+g] = group_rsp_valid[8*g+t];
                assign tile_xrsp_data[256*t+64*g +: 64] = group_rsp_data[512*g+64*t +: 64];
            end

            for (b = 0; b < 4; b = b + 1) begin : bank
                localparam integer QUADRANT = (g + b) % 4;
                localparam integer OUTER_TILE = 4 * (QUADRANT / 2) + 3 * (QUADRANT % 2);
                localparam integer INNER_TILE = 4 * (QUADRANT / 2) + 1 + (QUADRANT % 2);
                localparam integer TILE = (g < 2) ? OUTER_TILE : INNER_TILE;
                localparam integer LOCAL_BANK = g % 2;

                assign tile_bank_req_valid[2*TILE+LOCAL_BANK] = group_bank_valid[4*g+b];
                assign tile_bank_req_addr[16*TILE+8*LOCAL_BANK +: 8] = group_bank_addr[32*g+8*b +: 8];
                assign group_bank_rdata[256*g+64*b +: 64] = tile_bank_rdata[128*TILE+64*LOCAL_BANK +: 64];
            end
        end
    endgenerate

    // CROSSBARS

    hb_xbar u_xbar0 (
        .clk        (core_clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .req_valid  (group_req_valid[7:0]),
        .req_addr   (group_req_addr[79:0]),
        .req_credit (group_req_credit[7:0]),
        .bank_valid (group_bank_valid[3:0]),
        .bank_addr  (group_bank_addr[31:0]),
        .bank_rdata (group_bank_rdata[255:0]),
        .rsp_valid  (group_rsp_valid[7:0]),
        .rsp_data   (group_rsp_data[511:0])
    );

    hb_xbar u_xbar1 (
        .clk        (core_clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .req_valid  (group_req_valid[15:8]),
        .req_addr   (group_req_addr[159:80]),
        .req_credit (group_req_credit[15:8]),
        .bank_valid (group_bank_valid[7:4]),
        .bank_addr  (group_bank_addr[63:32]),
        .bank_rdata (group_bank_rdata[511:256]),
        .rsp_valid  (group_rsp_valid[15:8]),
        .rsp_data   (group_rsp_data[1023:512])
    );

    hb_xbar u_xbar2 (
        .clk        (core_clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .req_valid  (group_req_valid[23:16]),
        .req_addr   (group_req_addr[239:160]),
        .req_credit (group_req_credit[23:16]),
        .bank_valid (group_bank_valid[11:8]),
        .bank_addr  (group_bank_addr[95:64]),
        .bank_rdata (group_bank_rdata[767:512]),
        .rsp_valid  (group_rsp_valid[23:16]),
        .rsp_data   (group_rsp_data[1535:1024])
    );

    hb_xbar u_xbar3 (
        .clk        (core_clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .req_valid  (group_req_valid[31:24]),
        .req_addr   (group_req_addr[319:240]),
        .req_credit (group_req_credit[31:24]),
        .bank_valid (group_bank_valid[15:12]),
        .bank_addr  (group_bank_addr[127:96]),
        .bank_rdata (group_bank_rdata[1023:768]),
        .rsp_valid  (group_rsp_valid[31:24]),
        .rsp_data   (group_rsp_data[2047:1536])
    );

    // TILES

    // Each tile takes block chain t on scan_in[t]. Its scan_out is left open
    // and scan_out is tied low until scan insertion stitches the chains.
    assign scan_out = 8'd0;

    hb_tile u_tile0 (
        .core_clk         (core_clk),
        .rst_n            (core_sync_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[0]),
        .scan_out         (tile_scan_out[0]),
        .cfg_tile_id      (3'd0),
        .cfg_start        (cfg_start),
        .cfg_pixels       (cfg_pixels[9:0]),
        .cfg_in_width_m1  (cfg_in_width_m1),
        .cfg_in_height_m1 (cfg_in_height_m1),
        .cfg_out_width_m1 (cfg_out_width_m1),
        .cfg_stride_m1    (cfg_stride_m1),
        .cfg_dilation_m1  (cfg_dilation_m1),
        .sts_done         (tile_done[0]),
        .sts_round_trip   (tile_round_trip[4:0]),
        .ld_valid         (tile_ld_valid[0]),
        .ld_ready         (tile_ld_ready[0]),
        .ld_offset        (tile_ld_offset[0]),
        .ld_bank          (tile_ld_bank[0]),
        .ld_lane          (tile_ld_lane[1:0]),
        .ld_waddr         (tile_ld_waddr[7:0]),
        .ld_data          (west_data),
        .xreq_valid       (tile_xreq_valid[3:0]),
        .xreq_addr        (tile_xreq_addr[39:0]),
        .xreq_credit      (tile_xreq_credit[3:0]),
        .xrsp_valid       (tile_xrsp_valid[3:0]),
        .xrsp_data        (tile_xrsp_data[255:0]),
        .bank_req_valid   (tile_bank_req_valid[1:0]),
        .bank_req_addr    (tile_bank_req_addr[15:0]),
        .bank_rdata       (tile_bank_rdata[127:0]),
        .smp_valid        (smp_valid[0]),
        .smp_ready        (smp_ready[0]),
        .smp_data         (smp_data[63:0])
    );

    hb_tile u_tile1 (
        .core_clk         (core_clk),
        .rst_n            (core_sync_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[1]),
        .scan_out         (tile_scan_out[1]),
        .cfg_tile_id      (3'd1),
        .cfg_start        (cfg_start),
        .cfg_pixels       (cfg_pixels[19:10]),
        .cfg_in_width_m1  (cfg_in_width_m1),
        .cfg_in_height_m1 (cfg_in_height_m1),
        .cfg_out_width_m1 (cfg_out_width_m1),
        .cfg_stride_m1    (cfg_stride_m1),
        .cfg_dilation_m1  (cfg_dilation_m1),
        .sts_done         (tile_done[1]),
        .sts_round_trip   (tile_round_trip[9:5]),
        .ld_valid         (tile_ld_valid[1]),
        .ld_ready         (tile_ld_ready[1]),
        .ld_offset        (tile_ld_offset[1]),
        .ld_bank          (tile_ld_bank[1]),
        .ld_lane          (tile_ld_lane[3:2]),
        .ld_waddr         (tile_ld_waddr[15:8]),
        .ld_data          (west_data),
        .xreq_valid       (tile_xreq_valid[7:4]),
        .xreq_addr        (tile_xreq_addr[79:40]),
        .xreq_credit      (tile_xreq_credit[7:4]),
        .xrsp_valid       (tile_xrsp_valid[7:4]),
        .xrsp_data        (tile_xrsp_data[511:256]),
        .bank_req_valid   (tile_bank_req_valid[3:2]),
        .bank_req_addr    (tile_bank_req_addr[31:16]),
        .bank_rdata       (tile_bank_rdata[255:128]),
        .smp_valid        (smp_valid[1]),
        .smp_ready        (smp_ready[1]),
        .smp_data         (smp_data[127:64])
    );

    hb_tile u_tile2 (
        .core_clk         (core_clk),
        .rst_n            (core_sync_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[2]),
        .scan_out         (tile_scan_out[2]),
        .cfg_tile_id      (3'd2),
        .cfg_start        (cfg_start),
        .cfg_pixels       (cfg_pixels[29:20]),
        .cfg_in_width_m1  (cfg_in_width_m1),
        .cfg_in_height_m1 (cfg_in_height_m1),
        .cfg_out_width_m1 (cfg_out_width_m1),
        .cfg_stride_m1    (cfg_stride_m1),
        .cfg_dilation_m1  (cfg_dilation_m1),
        .sts_done         (tile_done[2]),
        .sts_round_trip   (tile_round_trip[14:10]),
        .ld_valid         (tile_ld_valid[2]),
        .ld_ready         (tile_ld_ready[2]),
        .ld_offset        (tile_ld_offset[2]),
        .ld_bank          (tile_ld_bank[2]),
        .ld_lane          (tile_ld_lane[5:4]),
        .ld_waddr         (tile_ld_waddr[23:16]),
        .ld_data          (east_data),
        .xreq_valid       (tile_xreq_valid[11:8]),
        .xreq_addr        (tile_xreq_addr[119:80]),
        .xreq_credit      (tile_xreq_credit[11:8]),
        .xrsp_valid       (tile_xrsp_valid[11:8]),
        .xrsp_data        (tile_xrsp_data[767:512]),
        .bank_req_valid   (tile_bank_req_valid[5:4]),
        .bank_req_addr    (tile_bank_req_addr[47:32]),
        .bank_rdata       (tile_bank_rdata[383:256]),
        .smp_valid        (smp_valid[2]),
        .smp_ready        (smp_ready[2]),
        .smp_data         (smp_data[191:128])
    );

    hb_tile u_tile3 (
        .core_clk         (core_clk),
        .rst_n            (core_sync_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3]),
        .scan_out         (tile_scan_out[3]),
        .cfg_tile_id      (3'd3),
        .cfg_start        (cfg_start),
        .cfg_pixels       (cfg_pixels[39:30]),
        .cfg_in_width_m1  (cfg_in_width_m1),
        .cfg_in_height_m1 (cfg_in_height_m1),
        .cfg_out_width_m1 (cfg_out_width_m1),
        .cfg_stride_m1    (cfg_stride_m1),
        .cfg_dilation_m1  (cfg_dilation_m1),
        .sts_done         (tile_done[3]),
        .sts_round_trip   (tile_round_trip[19:15]),
        .ld_valid         (tile_ld_valid[3]),
        .ld_ready         (tile_ld_ready[3]),
        .ld_offset        (tile_ld_offset[3]),
        .ld_bank          (tile_ld_bank[3]),
        .ld_lane          (tile_ld_lane[7:6]),
        .ld_waddr         (tile_ld_waddr[31:24]),
        .ld_data          (east_data),
        .xreq_valid       (tile_xreq_valid[15:12]),
        .xreq_addr        (tile_xreq_addr[159:120]),
        .xreq_credit      (tile_xreq_credit[15:12]),
        .xrsp_valid       (tile_xrsp_valid[15:12]),
        .xrsp_data        (tile_xrsp_data[1023:768]),
        .bank_req_valid   (tile_bank_req_valid[7:6]),
        .bank_req_addr    (tile_bank_req_addr[63:48]),
        .bank_rdata       (tile_bank_rdata[511:384]),
        .smp_valid        (smp_valid[3]),
        .smp_ready        (smp_ready[3]),
        .smp_data         (smp_data[255:192])
    );

    hb_tile u_tile4 (
        .core_clk         (core_clk),
        .rst_n            (core_sync_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[4]),
        .scan_out         (tile_scan_out[4]),
        .cfg_tile_id      (3'd4),
        .cfg_start        (cfg_start),
        .cfg_pixels       (cfg_pixels[49:40]),
        .cfg_in_width_m1  (cfg_in_width_m1),
        .cfg_in_height_m1 (cfg_in_height_m1),
        .cfg_out_width_m1 (cfg_out_width_m1),
        .cfg_stride_m1    (cfg_stride_m1),
        .cfg_dilation_m1  (cfg_dilation_m1),
        .sts_done         (tile_done[4]),
        .sts_round_trip   (tile_round_trip[24:20]),
        .ld_valid         (tile_ld_valid[4]),
        .ld_ready         (tile_ld_ready[4]),
        .ld_offset        (tile_ld_offset[4]),
        .ld_bank          (tile_ld_bank[4]),
        .ld_lane          (tile_ld_lane[9:8]),
        .ld_waddr         (tile_ld_waddr[39:32]),
        .ld_data          (west_data),
        .xreq_valid       (tile_xreq_valid[19:16]),
        .xreq_addr        (tile_xreq_addr[199:160]),
        .xreq_credit      (tile_xreq_credit[19:16]),
        .xrsp_valid       (tile_xrsp_valid[19:16]),
        .xrsp_data        (tile_xrsp_data[1279:1024]),
        .bank_req_valid   (tile_bank_req_valid[9:8]),
        .bank_req_addr    (tile_bank_req_addr[79:64]),
        .bank_rdata       (tile_bank_rdata[639:512]),
        .smp_valid        (smp_valid[4]),
        .smp_ready        (smp_ready[4]),
        .smp_data         (smp_data[319:256])
    );

    hb_tile u_tile5 (
        .core_clk         (core_clk),
        .rst_n            (core_sync_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[5]),
        .scan_out         (tile_scan_out[5]),
        .cfg_tile_id      (3'd5),
        .cfg_start        (cfg_start),
        .cfg_pixels       (cfg_pixels[59:50]),
        .cfg_in_width_m1  (cfg_in_width_m1),
        .cfg_in_height_m1 (cfg_in_height_m1),
        .cfg_out_width_m1 (cfg_out_width_m1),
        .cfg_stride_m1    (cfg_stride_m1),
        .cfg_dilation_m1  (cfg_dilation_m1),
        .sts_done         (tile_done[5]),
        .sts_round_trip   (tile_round_trip[29:25]),
        .ld_valid         (tile_ld_valid[5]),
        .ld_ready         (tile_ld_ready[5]),
        .ld_offset        (tile_ld_offset[5]),
        .ld_bank          (tile_ld_bank[5]),
        .ld_lane          (tile_ld_lane[11:10]),
        .ld_waddr         (tile_ld_waddr[47:40]),
        .ld_data          (west_data),
        .xreq_valid       (tile_xreq_valid[23:20]),
        .xreq_addr        (tile_xreq_addr[239:200]),
        .xreq_credit      (tile_xreq_credit[23:20]),
        .xrsp_valid       (tile_xrsp_valid[23:20]),
        .xrsp_data        (tile_xrsp_data[1535:1280]),
        .bank_req_valid   (tile_bank_req_valid[11:10]),
        .bank_req_addr    (tile_bank_req_addr[95:80]),
        .bank_rdata       (tile_bank_rdata[767:640]),
        .smp_valid        (smp_valid[5]),
        .smp_ready        (smp_ready[5]),
        .smp_data         (smp_data[383:320])
    );

    hb_tile u_tile6 (
        .core_clk         (core_clk),
        .rst_n            (core_sync_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[6]),
        .scan_out         (tile_scan_out[6]),
        .cfg_tile_id      (3'd6),
        .cfg_start        (cfg_start),
        .cfg_pixels       (cfg_pixels[69:60]),
        .cfg_in_width_m1  (cfg_in_width_m1),
        .cfg_in_height_m1 (cfg_in_height_m1),
        .cfg_out_width_m1 (cfg_out_width_m1),
        .cfg_stride_m1    (cfg_stride_m1),
        .cfg_dilation_m1  (cfg_dilation_m1),
        .sts_done         (tile_done[6]),
        .sts_round_trip   (tile_round_trip[34:30]),
        .ld_valid         (tile_ld_valid[6]),
        .ld_ready         (tile_ld_ready[6]),
        .ld_offset        (tile_ld_offset[6]),
        .ld_bank          (tile_ld_bank[6]),
        .ld_lane          (tile_ld_lane[13:12]),
        .ld_waddr         (tile_ld_waddr[55:48]),
        .ld_data          (east_data),
        .xreq_valid       (tile_xreq_valid[27:24]),
        .xreq_addr        (tile_xreq_addr[279:240]),
        .xreq_credit      (tile_xreq_credit[27:24]),
        .xrsp_valid       (tile_xrsp_valid[27:24]),
        .xrsp_data        (tile_xrsp_data[1791:1536]),
        .bank_req_valid   (tile_bank_req_valid[13:12]),
        .bank_req_addr    (tile_bank_req_addr[111:96]),
        .bank_rdata       (tile_bank_rdata[895:768]),
        .smp_valid        (smp_valid[6]),
        .smp_ready        (smp_ready[6]),
        .smp_data         (smp_data[447:384])
    );

    hb_tile u_tile7 (
        .core_clk         (core_clk),
        .rst_n            (core_sync_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7]),
        .scan_out         (tile_scan_out[7]),
        .cfg_tile_id      (3'd7),
        .cfg_start        (cfg_start),
        .cfg_pixels       (cfg_pixels[79:70]),
        .cfg_in_width_m1  (cfg_in_width_m1),
        .cfg_in_height_m1 (cfg_in_height_m1),
        .cfg_out_width_m1 (cfg_out_width_m1),
        .cfg_stride_m1    (cfg_stride_m1),
        .cfg_dilation_m1  (cfg_dilation_m1),
        .sts_done         (tile_done[7]),
        .sts_round_trip   (tile_round_trip[39:35]),
        .ld_valid         (tile_ld_valid[7]),
        .ld_ready         (tile_ld_ready[7]),
        .ld_offset        (tile_ld_offset[7]),
        .ld_bank          (tile_ld_bank[7]),
        .ld_lane          (tile_ld_lane[15:14]),
        .ld_waddr         (tile_ld_waddr[63:56]),
        .ld_data          (east_data),
        .xreq_valid       (tile_xreq_valid[31:28]),
        .xreq_addr        (tile_xreq_addr[319:280]),
        .xreq_credit      (tile_xreq_credit[31:28]),
        .xrsp_valid       (tile_xrsp_valid[31:28]),
        .xrsp_data        (tile_xrsp_data[2047:1792]),
        .bank_req_valid   (tile_bank_req_valid[15:14]),
        .bank_req_addr    (tile_bank_req_addr[127:112]),
        .bank_rdata       (tile_bank_rdata[1023:896]),
        .smp_valid        (smp_valid[7]),
        .smp_ready        (smp_ready[7]),
        .smp_data         (smp_data[511:448])
    );

endmodule
