// Sampler tile: offsets, pixel reads, interpolation and in-order samples.
module hb_tile #(
    parameter REORDER_DEPTH = 16
) (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          scan_in,
    output wire          scan_out,

    input  wire [2:0]    cfg_tile_id,
    input  wire          cfg_start,
    input  wire [9:0]    cfg_pixels,
    input  wire [5:0]    cfg_in_width_m1,
    input  wire [5:0]    cfg_in_height_m1,
    input  wire [5:0]    cfg_out_width_m1,
    input  wire [1:0]    cfg_stride_m1,
    input  wire [1:0]    cfg_dilation_m1,
    output wire          sts_done,
    output wire [4:0]    sts_round_trip,

    input  wire          ld_valid,
    output wire          ld_ready,
    input  wire          ld_offset,
    input  wire          ld_bank,
    input  wire [1:0]    ld_lane,
    input  wire [7:0]    ld_waddr,
    input  wire [255:0]  ld_data,

    output wire [3:0]    xreq_valid,
    output wire [39:0]   xreq_addr,
    input  wire [3:0]    xreq_credit,
    input  wire [3:0]    xrsp_valid,
    input  wire [255:0]  xrsp_data,

    input  wire [1:0]    bank_req_valid,
    input  wire [15:0]   bank_req_addr,
    output wire [127:0]  bank_rdata,

    output wire          smp_valid,
    input  wire          smp_ready,
    output wire [63:0]   smp_data
);

    // RESET, SCAN AND CONFIGURATION

    reg        reset_n;
    reg        scan_last;
    reg        run_clear;           // cfg_start as registered, clears the run state
    reg  [2:0] tile_id;
    reg  [9:0] pixels;
    reg  [5:0] in_width_m1;
    reg  [5:0] in_height_m1;
    reg  [5:0] out_width_m1;
    reg  [1:0] stride_m1;
    reg  [1:0] dilation_m1;

    always @(posedge core_clk)
        reset_n <= rst_n;

    // Scan insertion stitches the tile's registers ahead of this one.
    always @(posedge core_clk)
        scan_last <= scan_in;

    assign scan_out = scan_last;

    always @(posedge core_clk) begin
        if (!reset_n)
            run_clear <= 1'b0;
        else
            run_clear <= cfg_start;
    end

    always @(posedge core_clk) begin
        tile_id      <= cfg_tile_id;
        pixels       <= cfg_pixels;
        in_width_m1  <= cfg_in_width_m1;
        in_height_m1 <= cfg_in_height_m1;
        out_width_m1 <= cfg_out_width_m1;
        stride_m1    <= cfg_stride_m1;
        dilation_m1  <= cfg_dilation_m1;
    end

    // UNITS

    wire                     bank_write;
    wire                     bank_select;
    wire [7:0]               bank_waddr;
    wire [63:0]              load_word;
    wire                     tap_hold;
    wire                     room_low_next;
    wire                     tap_valid;
    wire [5:0]               tap_x;
    wire [5:0]               tap_y;
    wire [3:0]               tap_fx;
    wire [3:0]               tap_fy;
    wire [7:0]               tap_m;
    wire                     tap_frac;
    wire                     tap_corner;
    wire                     tap_shared;
    wire                     tap_forward;
    wire [REORDER_DEPTH-1:0] tap_source;
    wire [1:0]               tap_group;
    wire [3:0]               tap_request;
    wire [39:0]              tap_address;
    wire                     alloc;
    wire [REORDER_DEPTH-1:0] alloc_slot;
    wire [REORDER_DEPTH-1:0] response_slot;
    wire                     lane_hold;
    wire                     lane_valid;
    wire [255:0]             lane_pixels;
    wire [3:0]               lane_x_select;
    wire [3:0]               lane_y_select;
    wire                     lane_x_odd;
    wire                     lane_y_odd;
    wire [7:0]               lane_m;
    wire [3:0]               trip_valid;
    wire [19:0]              trip_age;
    wire                     trip_overdue;
    wire                     sample_valid;
    wire [63:0]              sample_data;

    hb_offset_fe u_offset_fe (
        .clk           (core_clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .run_clear     (run_clear),
        .tile_id       (tile_id),
        .pixels        (pixels),
        .in_width_m1   (in_width_m1),
        .in_height_m1  (in_height_m1),
        .out_width_m1  (out_width_m1),
        .stride_m1     (stride_m1),
        .dilation_m1   (dilation_m1),
        .ld_valid      (ld_valid),
        .ld_ready      (ld_ready),
        .ld_offset     (ld_offset),
        .ld_bank       (ld_bank),
        .ld_lane       (ld_lane),
        .ld_waddr      (ld_waddr),
        .ld_data       (ld_data),
        .bank_write    (bank_write),
        .bank_select   (bank_select),
        .bank_waddr    (bank_waddr),
        .load_word     (load_word),
        .tap_hold      (tap_hold),
        .room_low_next (room_low_next),
        .tap_valid     (tap_valid),
        .tap_x         (tap_x),
        .tap_y         (tap_y),
        .tap_fx        (tap_fx),
        .tap_fy        (tap_fy),
        .tap_m         (tap_m),
        .tap_frac      (tap_frac),
        .tap_corner    (tap_corner)
    );

    hb_tap_class #(
        .DEPTH (REORDER_DEPTH)
    ) u_tap_class (
        .clk           (core_clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .tap_x         (tap_x),
        .tap_y         (tap_y),
        .tap_frac      (tap_frac),
        .alloc         (alloc),
        .alloc_slot    (alloc_slot),
        .response_slot (response_slot),
        .tap_shared    (tap_shared),
        .tap_forward   (tap_forward),
        .tap_source    (tap_source),
        .tap_group     (tap_group),
        .tap_request   (tap_request),
        .tap_address   (tap_address)
    );

    hb_reorder #(
        .DEPTH (REORDER_DEPTH)
    ) u_reorder (
        .clk           (core_clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .tap_valid     (tap_valid),
        .tap_frac      (tap_frac),
        .tap_corner    (tap_corner),
        .tap_fx        (tap_fx),
        .tap_fy        (tap_fy),
        .tap_x_odd     (tap_x[0]),
        .tap_y_odd     (tap_y[0]),
        .tap_m         (tap_m),
        .tap_group     (tap_group),
        .tap_shared    (tap_shared),
        .tap_forward   (tap_forward),
        .tap_source    (tap_source),
        .tap_request   (tap_request),
        .tap_address   (tap_address),
        .tap_hold      (tap_hold),
        .room_low_next (room_low_next),
        .alloc         (alloc),
        .alloc_slot    (alloc_slot),
        .response_slot (response_slot),
        .xreq_valid    (xreq_valid),
        .xreq_addr     (xreq_addr),
        .xreq_credit   (xreq_credit),
        .xrsp_valid    (xrsp_valid),
        .xrsp_data     (xrsp_data),
        .lane_hold     (lane_hold),
        .lane_valid    (lane_valid),
        .lane_pixels   (lane_pixels),
        .lane_x_select (lane_x_select),
        .lane_y_select (lane_y_select),
        .lane_x_odd    (lane_x_odd),
        .lane_y_odd    (lane_y_odd),
        .lane_m        (lane_m),
        .trip_valid    (trip_valid),
        .trip_age      (trip_age),
        .trip_overdue  (trip_overdue)
    );

    hb_round_trip u_round_trip (
        .clk          (core_clk),
        .reset_n      (reset_n),
        .run_clear    (run_clear),
        .trip_valid   (trip_valid),
        .trip_age     (trip_age),
        .trip_overdue (trip_overdue),
        .largest      (sts_round_trip)
    );

    hb_interp u_interp (
        .clk         (core_clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .hold        (lane_hold),
        .lane_valid  (lane_valid),
        .lane_pixels (lane_pixels),
        .lane_x_select (lane_x_select),
        .lane_y_select (lane_y_select),
        .lane_x_odd  (lane_x_odd),
        .lane_y_odd  (lane_y_odd),
        .lane_m      (lane_m),
        .out_valid   (sample_valid),
        .out_data    (sample_data)
    );

    hb_sample_out u_sample_out (
        .clk       (core_clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .run_clear (run_clear),
        .pixels    (pixels),
        .in_valid  (sample_valid),
        .in_data   (sample_data),
        .hold      (lane_hold),
        .smp_valid (smp_valid),
        .smp_ready (smp_ready),
        .smp_data  (smp_data),
        .sts_done  (sts_done)
    );

    hb_bank_side u_bank_side (
        .clk            (core_clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .bank_req_valid (bank_req_valid),
        .bank_req_addr  (bank_req_addr),
        .bank_rdata     (bank_rdata),
        .write          (bank_write),
        .write_bank     (bank_select),
        .write_addr     (bank_waddr),
        .write_data     (load_word)
    );

endmodule
