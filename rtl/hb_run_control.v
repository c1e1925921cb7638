// Run state, shadow configuration and tile start in the core domain.
module hb_run_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        phase,               // axi_phase as sampled at the previous edge

    input  wire        start_command,       // axi_clk levels
    input  wire        clear_done_command,
    input  wire        clear_rejected_command,
    input  wire [5:0]  in_width_m1,
    input  wire [5:0]  in_height_m1,
    input  wire [5:0]  out_width_m1,
    input  wire [5:0]  out_height_m1,
    input  wire [1:0]  stride_m1,
    input  wire [1:0]  dilation_m1,

    output reg         run_armed,
    output reg         run_active,
    output reg         run_done,
    output reg         start_rejected,

    input  wire        offset_taken,
    output wire        offset_open,
    output reg         count_step,          // the edge after a START is accepted
    output reg  [12:0] offset_beats,        // offset beats the run needs, sum of ceil(9 P_t / 8)
    output reg         offset_beats_known,

    output reg         cfg_start,
    output reg  [79:0] cfg_pixels,          // P_t in [10t+9:10t]
    output reg  [5:0]  cfg_in_width_m1,
    output reg  [5:0]  cfg_in_height_m1,
    output reg  [5:0]  cfg_out_width_m1,
    output reg  [1:0]  cfg_stride_m1,
    output reg  [1:0]  cfg_dilation_m1,

    input  wire [7:0]  tile_done,
    input  wire [39:0] tile_round_trip,
    output reg  [39:0] round_trip
);

    reg  [5:0]  out_height_shadow;
    reg  [12:0] pixel_count;            // N = OW x OH
    reg         split_step;
    reg  [2:0]  sum_tile;
    reg         sum_busy;
    reg         tiles_started;
    reg  [2:0]  done_wait;
    reg  [7:0]  tile_done_seen;

    wire        command_edge;
    wire        start_take;
    wire        start_accept;
    wire        clear_done_take;
    wire        clear_rejected_take;
    wire        run_end;
    wire [9:0]  sum_pixels;
    wire [12:0] sum_beats;
    integer     t;

    // COMMAND TAKE

    // An AXI command is set at an axi_clk edge, where the phase register takes
    // a low sample, and is taken at the core edge right after it.
    assign command_edge = ~phase;
    assign start_take = start_command & command_edge;
    assign clear_done_take = clear_done_command & command_edge;
    assign clear_rejected_take = clear_rejected_command & command_edge;
    assign start_accept = start_take & ~run_armed & ~run_active;

    // RUN STATE

    assign run_end = run_active & (tile_done_seen == 8'hff) & (done_wait == 3'd0);
    assign offset_open = tiles_started & (run_armed | run_active);

    always @(posedge clk) begin
        if (reset) begin
            run_armed <= 1'b0;
            run_active <= 1'b0;
            run_done <= 1'b0;
            start_rejected <= 1'b0;
        end else begin
            if (start_accept) begin
                run_armed <= 1'b1;
            end else if (offset_taken) begin
                run_armed <= 1'b0;
            end
            if (offset_taken & run_armed) begin
                run_active <= 1'b1;
            end else if (run_end) begin
                run_active <= 1'b0;
            end
            run_done <= run_end | (run_done & ~clear_done_take);
            start_rejected <= (start_take & ~start_accept) | (start_rejected & ~clear_rejected_take);
        end
    end

    // SHADOW CONFIGURATION

    always @(posedge clk) begin
        if (reset) begin
            cfg_in_width_m1 <= 6'd0;
            cfg_in_height_m1 <= 6'd0;
            cfg_out_width_m1 <= 6'd0;
            out_height_shadow <= 6'd0;
            cfg_stride_m1 <= 2'd0;
            cfg_dilation_m1 <= 2'd0;
        end else if (start_accept) begin
            cfg_in_width_m1 <= in_width_m1;
            cfg_in_height_m1 <= in_height_m1;
            cfg_out_width_m1 <= out_width_m1;
            out_height_shadow <= out_height_m1;
            cfg_stride_m1 <= stride_m1;
            cfg_dilation_m1 <= dilation_m1;
        end
    end

    // TILE START

    // The start takes three edges: shadow copy, pixel count, per-tile split
    // with cfg_start. Offset beats wait one more edge so that no tile sees a
    // beat before it has cleared its run state.
    always @(posedge clk) begin
        if (reset) begin
            count_step <= 1'b0;
            split_step <= 1'b0;
            cfg_start <= 1'b0;
            tiles_started <= 1'b0;
        end else begin
            count_step <= start_accept;
            split_step <= count_step;
            cfg_start <= split_step;
            if (start_accept) begin
                tiles_started <= 1'b0;
            end else if (cfg_start) begin
                tiles_started <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pixel_count <= 13'd0;
        end else begin
            pixel_count <= ({7'd0, cfg_out_width_m1} + 13'd1) * ({7'd0, out_height_shadow} + 13'd1);
        end
    end

    // P_t = ceil((N - t) / 8) is N div 8, plus one for t below N mod 8.
    always @(posedge clk) begin
        if (reset) begin
            cfg_pixels <= 80'd0;
        end else if (split_step) begin
            for (t = 0; t < 8; t = t + 1) begin
                cfg_pixels[10*t +: 10] <= pixel_count[12:3] + {9'd0, (t < pixel_count[2:0])};
            end
        end
    end

    // OFFSET BEAT COUNT

    // The load path keeps ld_ready open while an active run still needs offset
    // beats. Tile t needs ceil(ceil(9 P_t / 2) / 4) = ceil(9 P_t / 8) beats, and
    // the sum takes one tile per edge after cfg_start.
    assign sum_pixels = cfg_pixels[10*sum_tile +: 10];
    assign sum_beats = ({sum_pixels, 3'd0} + {3'd0, sum_pixels} + 13'd7) >> 3;

    always @(posedge clk) begin
        if (reset) begin
            sum_tile <= 3'd0;
            sum_busy <= 1'b0;
            offset_beats <= 13'd0;
            offset_beats_known <= 1'b0;
        end else if (start_accept) begin
            sum_tile <= 3'd0;
            sum_busy <= 1'b0;
            offset_beats_known <= 1'b0;
        end else if (cfg_start) begin
            sum_tile <= 3'd1;
            sum_busy <= 1'b1;
            offset_beats <= sum_beats;
        end else if (sum_busy) begin
            sum_tile <= sum_tile + 3'd1;
            offset_beats <= offset_beats + sum_beats;
            if (sum_tile == 3'd7) begin
                sum_busy <= 1'b0;
                offset_beats_known <= 1'b1;
            end
        end
    end

    // RUN END

    // sts_done still shows the previous run until the second edge after a
    // tile takes cfg_start, and it is registered here once more, so the
    // first samples after cfg_start are ignored.
    always @(posedge clk) begin
        if (reset) begin
            done_wait <= 3'd0;
        end else if (split_step) begin
            done_wait <= 3'd4;
        end else if (done_wait != 3'd0) begin
            done_wait <= done_wait - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            tile_done_seen <= 8'd0;
            round_trip <= 40'd0;
        end else begin
            tile_done_seen <= tile_done;
            round_trip <= tile_round_trip;
        end
    end

endmodule
