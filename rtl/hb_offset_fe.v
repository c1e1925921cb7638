// Offset front end: load buffer, offset SRAM, tap counters and clamped tap positions.
module hb_offset_fe (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          run_clear,
    input  wire [2:0]    tile_id,
    input  wire [9:0]    pixels,
    input  wire [5:0]    in_width_m1,
    input  wire [5:0]    in_height_m1,
    input  wire [5:0]    out_width_m1,
    input  wire [1:0]    stride_m1,
    input  wire [1:0]    dilation_m1,

    input  wire          ld_valid,
    output reg           ld_ready,
    input  wire          ld_offset,
    input  wire          ld_bank,
    input  wire [1:0]    ld_lane,
    input  wire [7:0]    ld_waddr,
    input  wire [255:0]  ld_data,

    output wire          bank_write,
    output reg           bank_select,
    output reg  [7:0]    bank_waddr,
    output wire [63:0]   load_word,

    input  wire          tap_hold,
    input  wire          room_low_next,
    output reg           tap_valid,
    output reg  [5:0]    tap_x,
    output reg  [5:0]    tap_y,
    output reg  [3:0]    tap_fx,
    output reg  [3:0]    tap_fy,
    output reg  [7:0]    tap_m,
    output reg           tap_frac,
    output reg           tap_corner      // a valid fractional tap, the stall decision's own copy
);

    genvar b;

    function [2:0] first_column;
        input [2:0] tile;
        input [2:0] width_m1;
        begin
            case (width_m1)
                3'd0:    first_column = 3'd0;
                3'd1:    first_column = {2'b00, tile[0]};
                3'd2:    first_column = (tile >= 3'd6) ? tile - 3'd6 : (tile >= 3'd3) ? tile - 3'd3 : tile;
                3'd3:    first_column = {1'b0, tile[1:0]};
                3'd4:    first_column = (tile >= 3'd5) ? tile - 3'd5 : tile;
                3'd5:    first_column = (tile >= 3'd6) ? tile - 3'd6 : tile;
                3'd6:    first_column = (tile == 3'd7) ? 3'd0 : tile;
                default: first_column = tile;
            endcase
        end
    endfunction

    function [2:0] first_row;
        input [2:0] tile;
        input [2:0] width_m1;
        begin
            case (width_m1)
                3'd0:    first_row = tile;
                3'd1:    first_row = {1'b0, tile[2:1]};
                3'd2:    first_row = (tile >= 3'd6) ? 3'd2 : (tile >= 3'd3) ? 3'd1 : 3'd0;
                3'd3:    first_row = {2'b00, tile[2]};
                3'd4:    first_row = {2'b00, tile >= 3'd5};
                3'd5:    first_row = {2'b00, tile >= 3'd6};
                3'd6:    first_row = {2'b00, tile == 3'd7};
                default: first_row = 3'd0;
            endcase
        end
    endfunction

    // 8 mod OW and 8 div OW for the step to pixel n+8
    function [7:0] step;
        input [2:0] width_m1;
        begin
            case (width_m1)
                3'd0:    step = {4'd0, 4'd8};
                3'd1:    step = {4'd0, 4'd4};
                3'd2:    step = {4'd2, 4'd2};
                3'd3:    step = {4'd0, 4'd2};
                3'd4:    step = {4'd3, 4'd1};
                3'd5:    step = {4'd2, 4'd1};
                3'd6:    step = {4'd1, 4'd1};
                default: step = {4'd0, 4'd1};
            endcase
        end
    endfunction

    // ox S and oy S, at most 252
    function [7:0] scaled;
        input [5:0] value;
        input [1:0] factor_m1;
        begin
            case (factor_m1)
                2'd0:    scaled = {2'b00, value};
                2'd1:    scaled = {1'b0, value, 1'b0};
                2'd2:    scaled = {2'b00, value} + {1'b0, value, 1'b0};
                default: scaled = {value, 2'b00};
            endcase
        end
    endfunction

    // RUN CONSTANTS

    reg  [11:0] last_word;          // ceil(9P/2) - 1
    reg         odd_taps;
    reg  [5:0]  out_width;          // OW mod 64
    reg  [3:0]  step_x;
    reg  [3:0]  step_y;
    reg  [2:0]  first_x;
    reg  [2:0]  first_y;
    reg  [7:0]  first_x_scaled;
    reg  [7:0]  first_y_scaled;
    reg  [1:0]  start_delay;
    wire        wide_output = out_width_m1[5:3] != 3'd0;
    wire [7:0]  step_pair = step(out_width_m1[2:0]);
    wire [12:0] taps_less_one = {pixels, 3'b000} + {3'b000, pixels} - 13'd1;
    wire [3:0]  dilation = {2'b00, dilation_m1} + 4'd1;
    wire        position_init = start_delay[1];

    always @(posedge clk) begin
        last_word      <= taps_less_one[12:1];
        odd_taps       <= !taps_less_one[0];
        out_width      <= out_width_m1 + 6'd1;
        step_x         <= wide_output ? 4'd8 : step_pair[7:4];
        step_y         <= wide_output ? 4'd0 : step_pair[3:0];
        first_x        <= wide_output ? tile_id : first_column(tile_id, out_width_m1[2:0]);
        first_y        <= wide_output ? 3'd0 : first_row(tile_id, out_width_m1[2:0]);
        first_x_scaled <= scaled({3'b000, first_x}, stride_m1);
        first_y_scaled <= scaled({3'b000, first_y}, stride_m1);
    end

    // Positions load two edges after the clear, once the constants above
    // have settled from the new configuration.
    always @(posedge clk) begin
        if (!reset_n)
            start_delay <= 2'b00;
        else
            start_delay <= {start_delay[0], run_clear};
    end

    // LOAD BUFFER

    reg          beat_valid;        // ld_valid at the last edge
    reg          beat_offset;       // ld_offset at the last edge
    reg          ready_shown;       // ld_ready before the last edge
    reg          buffer_write;
    reg          buffer_read;
    reg  [1:0]   buffer_count;      // offset beats held before the last edge
    reg  [1:0]   word_select;
    reg  [1:0]   bank_lane;
    reg          write_done;
    wire [511:0] buffer;
    wire         pop;
    wire         landed     = beat_valid & beat_offset & ready_shown;
    wire [1:0]   held       = buffer_count + {1'b0, landed};
    wire [1:0]   count_next = held - {1'b0, pop};
    wire         entry_next = buffer_write ^ landed;
    wire         entry_open = (held != 2'd2) | write_done;

    assign bank_write = beat_valid & !beat_offset;

    always @(posedge clk) begin
        beat_valid  <= ld_valid;
        beat_offset <= ld_offset;
        bank_select <= ld_bank;
        bank_waddr  <= ld_waddr;
        bank_lane   <= ld_lane;
    end

    // The free entry at the write pointer takes ld_data at every edge, so
    // ld_valid reaches no clock-gate enable, and the beat registers tell one
    // edge later whether it now holds a beat. A bank beat lands there too but
    // never moves the pointer. With both entries full the writing stops,
    // unless the beats are left over from a finished run and being dropped,
    // and a bank beat lands in the spare entry below.
    generate
        for (b = 0; b < 2; b = b + 1) begin : entry
            reg  [255:0] data;
            wire         entry_clk;
            wire         selected = (b == 1) ? entry_next : !entry_next;

            hb_clock_gate u_gate (
                .clk         (clk),
                .enable      ((selected & entry_open) | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= ld_data;

            assign buffer[256*b +: 256] = data;
        end
    endgenerate

    // While both entries hold offset beats that the run still needs, the
    // spare entry takes ld_data at every edge, so a bank beat that lands
    // then is written from there. Its lane is chosen after the register,
    // because a lane select in front of it left no time after the load
    // inputs' budget.
    reg          spare_taken;       // the spare took ld_data at the last edge
    reg  [255:0] spare;
    wire         spare_clk;

    hb_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (!entry_open | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk)
        spare <= ld_data;

    // ld_ready counts a beat that may land at this edge, which is not known
    // until the next one, so the buffer is never offered a third beat.
    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_write <= 1'b0;
            buffer_read  <= 1'b0;
            buffer_count <= 2'd0;
            ready_shown  <= 1'b0;
            ld_ready     <= 1'b0;
            spare_taken  <= 1'b0;
        end else begin
            buffer_write <= entry_next;
            buffer_read  <= buffer_read ^ pop;
            buffer_count <= count_next;
            ready_shown  <= ld_ready;
            spare_taken  <= !entry_open;
            ld_ready     <= ({1'b0, count_next} + {2'b00, ld_ready}) < 3'd2;
        end
    end

    // Bank writes and offset writes share the word select. They never meet,
    // and the bank write wins if they do.
    wire       word_entry = bank_write ? buffer_write : buffer_read;
    wire [1:0] word_lane  = bank_write ? bank_lane : word_select;

    assign load_word = (bank_write & spare_taken) ? spare[64*bank_lane +: 64] : buffer[256*word_entry + 64*word_lane +: 64];

    // OFFSET SRAM

    reg          phase;             // 0: read slot, 1: write slot
    reg  [11:0]  write_count;
    reg  [11:0]  read_count;
    reg  [1:0]   half_ready;
    reg          read_done;
    reg          read_return;
    reg          read_single;
    reg          word_even;
    reg          word_odd;
    reg          p1_valid;
    wire [63:0]  ram_rdata;
    wire         buffer_busy = held != 2'd0;
    wire         write_last  = write_count == last_word;
    wire         read_last   = read_count == last_word;
    wire         write_fire  = phase & !run_clear & buffer_busy & !write_done & !half_ready[write_count[7]] & !bank_write;
    wire         discard     = !run_clear & buffer_busy & write_done;
    wire         tap_emit    = !tap_hold & (word_even | word_odd);

    assign pop = discard | (write_fire & (write_last | (word_select == 2'd3)));

    // The SRAM data lasts one cycle, so a word is read only when the word
    // register will be empty by the time it arrives. The hold of the next
    // cycle is predicted as if the tap at the classifier were fractional.
    wire [1:0]   word_left  = {1'b0, word_even} + {1'b0, word_odd} - {1'b0, tap_emit};
    wire         hold_next  = (tap_hold | p1_valid) & room_low_next;
    wire         read_ok    = (word_left == 2'd0) | ((word_left == 2'd1) & !hold_next);
    wire         read_fire  = !phase & !run_clear & !read_done & half_ready[read_count[7]] & read_ok;

    hb_sram_256x64 u_offset_ram (
        .clk   (clk),
        .enable(read_fire | write_fire),
        .write (write_fire),
        .addr  (phase ? write_count[7:0] : read_count[7:0]),
        .wdata (load_word),
        .rdata (ram_rdata)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            phase       <= 1'b0;
            word_select <= 2'd0;
            read_return <= 1'b0;
            read_single <= 1'b0;
        end else begin
            phase       <= !phase;
            read_return <= read_fire;
            read_single <= read_fire & read_last & odd_taps;
            if (pop | run_clear)
                word_select <= 2'd0;
            else if (write_fire)
                word_select <= word_select + 2'd1;
        end
    end

    // A half becomes readable with its last word or the run's last word,
    // and writable again once its last word has been read.
    always @(posedge clk) begin
        if (!reset_n) begin
            write_count <= 12'd0;
            read_count  <= 12'd0;
            half_ready  <= 2'b00;
            write_done  <= 1'b1;
            read_done   <= 1'b1;
        end else if (run_clear) begin
            write_count <= 12'd0;
            read_count  <= 12'd0;
            half_ready  <= 2'b00;
            write_done  <= pixels == 10'd0;
            read_done   <= pixels == 10'd0;
        end else begin
            if (write_fire) begin
                write_count <= write_count + 12'd1;
                if (write_last | (write_count[6:0] == 7'd127))
                    half_ready[write_count[7]] <= 1'b1;
                if (write_last)
                    write_done <= 1'b1;
            end
            if (read_fire) begin
                read_count <= read_count + 12'd1;
                if (read_last | (read_count[6:0] == 7'd127))
                    half_ready[read_count[7]] <= 1'b0;
                if (read_last)
                    read_done <= 1'b1;
            end
        end
    end

    // WORD REGISTER

    reg  [63:0] word;
    wire        word_clk;

    hb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_return | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk)
        word <= ram_rdata;

    always @(posedge clk) begin
        if (!reset_n) begin
            word_even <= 1'b0;
            word_odd  <= 1'b0;
        end else if (read_return) begin
            word_even <= 1'b1;
            word_odd  <= !read_single;
        end else if (tap_emit) begin
            word_even <= 1'b0;
            word_odd  <= word_odd & word_even;
        end
    end

    // PIXEL AND KERNEL COUNTERS

    reg  [5:0]  pixel_x;
    reg  [5:0]  pixel_y;
    reg  [7:0]  pixel_x_scaled;
    reg  [7:0]  pixel_y_scaled;
    reg  [6:0]  sum_x;
    reg  [5:0]  sum_y;
    reg  [5:0]  next_x;
    reg  [5:0]  next_y;
    reg  [7:0]  next_x_scaled;
    reg  [7:0]  next_y_scaled;
    reg  [1:0]  kernel_x;
    reg  [1:0]  kernel_y;
    reg  [3:0]  kernel_x_offset;
    reg  [3:0]  kernel_y_offset;
    wire        wrap = sum_x > {1'b0, out_width_m1};
    wire [5:0]  wrapped_x = sum_x[5:0] - out_width;

    // The next pixel (n+8) is ready three edges after the current one
    // settles, well within the nine taps of a pixel.
    always @(posedge clk) begin
        sum_x         <= {1'b0, pixel_x} + {3'b000, step_x};
        sum_y         <= pixel_y + {2'b00, step_y};
        next_x        <= wrap ? wrapped_x : sum_x[5:0];
        next_y        <= sum_y + {5'd0, wrap};
        next_x_scaled <= scaled(next_x, stride_m1);
        next_y_scaled <= scaled(next_y, stride_m1);
    end

    always @(posedge clk) begin
        if (position_init) begin
            pixel_x        <= {3'b000, first_x};
            pixel_y        <= {3'b000, first_y};
            pixel_x_scaled <= first_x_scaled;
            pixel_y_scaled <= first_y_scaled;
        end else if (tap_emit & (kernel_x == 2'd2) & (kernel_y == 2'd2)) begin
            pixel_x        <= next_x;
            pixel_y        <= next_y;
            pixel_x_scaled <= next_x_scaled;
            pixel_y_scaled <= next_y_scaled;
        end
    end

    always @(posedge clk) begin
        if (!reset_n | position_init) begin
            kernel_x        <= 2'd0;
            kernel_y        <= 2'd0;
            kernel_x_offset <= 4'd0;
            kernel_y_offset <= 4'd0;
        end else if (tap_emit) begin
            if (kernel_x == 2'd2) begin
                kernel_x        <= 2'd0;
                kernel_x_offset <= 4'd0;
                if (kernel_y == 2'd2) begin
                    kernel_y        <= 2'd0;
                    kernel_y_offset <= 4'd0;
                end else begin
                    kernel_y        <= kernel_y + 2'd1;
                    kernel_y_offset <= kernel_y_offset + dilation;
                end
            end else begin
                kernel_x        <= kernel_x + 2'd1;
                kernel_x_offset <= kernel_x_offset + dilation;
            end
        end
    end

    // TAP PIPELINE

    reg         p0_valid;
    reg  [11:0] p0_dx;
    reg  [11:0] p0_dy;
    reg  [7:0]  p0_m;
    reg  [8:0]  p0_base_x;
    reg  [8:0]  p0_base_y;
    reg  [9:0]  p1_x_high;
    reg  [9:0]  p1_y_high;
    reg  [9:0]  p1_x_diff;
    reg  [9:0]  p1_y_diff;
    reg  [3:0]  p1_x_low;
    reg  [3:0]  p1_y_low;
    reg  [7:0]  p1_m;
    wire        p0_clk;
    wire        p1_clk;
    wire        p2_clk;
    wire [31:0] tap_word = word_even ? word[31:0] : word[63:32];
    wire [9:0]  x_high   = {1'b0, p0_base_x} + {{2{p0_dx[11]}}, p0_dx[11:4]};
    wire [9:0]  y_high   = {1'b0, p0_base_y} + {{2{p0_dy[11]}}, p0_dy[11:4]};
    wire [9:0]  x_diff   = {1'b0, p0_base_x} + {{2{p0_dx[11]}}, p0_dx[11:4]} - {4'd0, in_width_m1};
    wire [9:0]  y_diff   = {1'b0, p0_base_y} + {{2{p0_dy[11]}}, p0_dy[11:4]} - {4'd0, in_height_m1};
    wire        x_inside = !p1_x_high[9] & (p1_x_diff[9] | ((p1_x_diff == 10'd0) & (p1_x_low == 4'd0)));
    wire        y_inside = !p1_y_high[9] & (p1_y_diff[9] | ((p1_y_diff == 10'd0) & (p1_y_low == 4'd0)));
    wire        p1_frac  = (x_inside & (p1_x_low != 4'd0)) | (y_inside & (p1_y_low != 4'd0));

    always @(posedge clk) begin
        if (!reset_n) begin
            p0_valid   <= 1'b0;
            p1_valid   <= 1'b0;
            tap_valid  <= 1'b0;
            tap_corner <= 1'b0;
        end else if (!tap_hold) begin
            p0_valid   <= word_even | word_odd;
            p1_valid   <= p0_valid;
            tap_valid  <= p1_valid;
            tap_corner <= p1_valid & p1_frac;
        end
    end

    hb_clock_gate u_p0_gate (
        .clk         (clk),
        .enable      (tap_emit | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (p0_clk)
    );

    hb_clock_gate u_p1_gate (
        .clk         (clk),
        .enable      ((!tap_hold & p0_valid) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (p1_clk)
    );

    hb_clock_gate u_p2_gate (
        .clk         (clk),
        .enable      ((!tap_hold & p1_valid) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (p2_clk)
    );

    // position of the tap in sixteenths, X = 16 (ox S + kx D) + dx
    always @(posedge p0_clk) begin
        p0_dx     <= tap_word[11:0];
        p0_dy     <= tap_word[23:12];
        p0_m      <= tap_word[31:24];
        p0_base_x <= {1'b0, pixel_x_scaled} + {5'd0, kernel_x_offset};
        p0_base_y <= {1'b0, pixel_y_scaled} + {5'd0, kernel_y_offset};
    end

    always @(posedge p1_clk) begin
        p1_x_high <= x_high;
        p1_y_high <= y_high;
        p1_x_diff <= x_diff;
        p1_y_diff <= y_diff;
        p1_x_low  <= p0_dx[3:0];
        p1_y_low  <= p0_dy[3:0];
        p1_m      <= p0_m;
    end

    // clamp to [0, 16 (W-1)] and [0, 16 (H-1)]
    always @(posedge p2_clk) begin
        tap_x    <= x_inside ? p1_x_high[5:0] : p1_x_high[9] ? 6'd0 : in_width_m1;
        tap_y    <= y_inside ? p1_y_high[5:0] : p1_y_high[9] ? 6'd0 : in_height_m1;
        tap_fx   <= x_inside ? p1_x_low : 4'd0;
        tap_fy   <= y_inside ? p1_y_low : 4'd0;
        tap_m    <= p1_m;
        tap_frac <= p1_frac;
    end

endmodule
