// Reorder ring, corner ring, request queues and tag FIFOs of one tile.
module hb_reorder #(
    parameter DEPTH = 16
) (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               scan_en,

    input  wire               tap_valid,
    input  wire               tap_frac,
    input  wire               tap_corner,     // tap_valid and tap_frac, registered apart for the stall
    input  wire [3:0]         tap_fx,
    input  wire [3:0]         tap_fy,
    input  wire               tap_x_odd,
    input  wire               tap_y_odd,
    input  wire [7:0]         tap_m,
    input  wire [1:0]         tap_group,
    input  wire               tap_shared,
    input  wire               tap_forward,
    input  wire [DEPTH-1:0]   tap_source,     // one-hot slot of a shared tap's source
    input  wire [3:0]         tap_request,    // groups that get a read
    input  wire [39:0]        tap_address,
    output wire               tap_hold,
    output wire               room_low_next,
    output wire               alloc,
    output wire [DEPTH-1:0]   alloc_slot,
    output wire [DEPTH-1:0]   response_slot,  // slots whose own response is written at this edge

    output wire [3:0]         xreq_valid,
    output wire [39:0]        xreq_addr,
    input  wire [3:0]         xreq_credit,
    input  wire [3:0]         xrsp_valid,
    input  wire [255:0]       xrsp_data,

    input  wire               lane_hold,
    output reg                lane_valid,
    output wire [255:0]       lane_pixels,    // pixel of group g in [64g+63:64g]
    output reg  [3:0]         lane_x_select,  // fx, inverted for an odd x0
    output reg  [3:0]         lane_y_select,  // fy, inverted for an odd y0
    output reg                lane_x_odd,
    output reg                lane_y_odd,
    output reg  [7:0]         lane_m,

    output wire [3:0]         trip_valid,
    output wire [19:0]        trip_age,
    output wire               trip_overdue
);

    function integer index_width;
        input integer count;
        integer bits;
        begin
            index_width = 1;
            for (bits = 1; bits < 31; bits = bits + 1)
                if ((1 << bits) < count)
                    index_width = bits + 1;
        end
    endfunction

    // Half the ring: fractional traffic alone is bank bound at half a tap per cycle per tile.
    localparam CORNERS     = DEPTH / 2;
    localparam INDEX_BITS  = index_width(DEPTH);
    localparam TAG_BITS    = INDEX_BITS + 1;
    localparam COUNT_BITS  = index_width(DEPTH + 1);

    function [INDEX_BITS-1:0] slot_index;
        input [DEPTH-1:0] onehot;
        integer i;
        begin
            slot_index = {INDEX_BITS{1'b0}};
            for (i = 0; i < DEPTH; i = i + 1)
                if (onehot[i])
                    slot_index = slot_index | i[INDEX_BITS-1:0];
        end
    endfunction

    function [INDEX_BITS-1:0] corner_index;
        input [CORNERS-1:0] onehot;
        integer i;
        begin
            corner_index = {INDEX_BITS{1'b0}};
            for (i = 0; i < CORNERS; i = i + 1)
                if (onehot[i])
                    corner_index = corner_index | i[INDEX_BITS-1:0];
        end
    endfunction

    function [DEPTH-1:0] slot_decode;
        input [INDEX_BITS-1:0] index;
        integer i;
        begin
            for (i = 0; i < DEPTH; i = i + 1)
                slot_decode[i] = index == i[INDEX_BITS-1:0];
        end
    endfunction

    function [CORNERS-1:0] corner_decode;
        input [INDEX_BITS-1:0] index;
        integer i;
        begin
            for (i = 0; i < CORNERS; i = i + 1)
                corner_decode[i] = index == i[INDEX_BITS-1:0];
        end
    endfunction

    genvar  s;
    genvar  c;
    genvar  g;
    genvar  e;

    // RESPONSE INPUT

    reg  [3:0]   response_valid;
    wire [255:0] response_pixel;

    always @(posedge clk) begin
        if (!reset_n)
            response_valid <= 4'd0;
        else
            response_valid <= xrsp_valid;
    end

    // The response registers take every edge. A clock gate here would need
    // xrsp_valid well before the edge, since a gate is clocked ahead of its
    // registers, and the port leaves the tile only 209 ps.
    generate
        for (g = 0; g < 4; g = g + 1) begin : response
            reg  [63:0] pixel;

            always @(posedge clk)
                pixel <= xrsp_data[64*g +: 64];

            assign response_pixel[64*g +: 64] = pixel;
        end
    endgenerate

    // ALLOCATION

    reg  [DEPTH-1:0]      slot_head;
    reg  [DEPTH-1:0]      slot_tail;
    reg  [COUNT_BITS-1:0] slot_free;
    reg                   slot_low;
    reg  [CORNERS-1:0]    corner_head;
    reg  [CORNERS-1:0]    corner_tail;
    reg  [COUNT_BITS-1:0] corner_free;
    reg                   corner_low;
    wire                  retire;
    wire                  head_frac;

    // The fill pointers turn every cycle, so the stall comes from registered
    // free counts with two slots to spare: one for the tap allocated in the
    // cycle the count is registered, one for the tap that follows it.
    assign tap_hold      = (tap_valid & slot_low) | (tap_corner & corner_low);
    assign alloc         = tap_valid & !tap_hold;
    assign alloc_slot    = slot_tail;
    assign room_low_next = (slot_free < 2) | (corner_free < 2);

    wire                  alloc_frac   = alloc & tap_frac;
    wire [DEPTH-1:0]      alloc_mask   = {DEPTH{alloc}} & slot_tail;
    wire [CORNERS-1:0]    corner_mask  = {CORNERS{alloc_frac}} & corner_tail;
    wire [DEPTH-1:0]      retire_mask  = {DEPTH{retire}} & slot_head;
    wire                  retire_frac  = retire & head_frac;
    wire [INDEX_BITS-1:0] source_index = slot_index(tap_source);
    wire [TAG_BITS-1:0]   alloc_tag    = tap_frac ? {1'b1, corner_index(corner_tail)} : {1'b0, slot_index(slot_tail)};

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_tail   <= {{(DEPTH-1){1'b0}}, 1'b1};
            slot_head   <= {{(DEPTH-1){1'b0}}, 1'b1};
            corner_tail <= {{(CORNERS-1){1'b0}}, 1'b1};
            corner_head <= {{(CORNERS-1){1'b0}}, 1'b1};
        end else begin
            if (alloc)
                slot_tail <= {slot_tail[DEPTH-2:0], slot_tail[DEPTH-1]};
            if (retire)
                slot_head <= {slot_head[DEPTH-2:0], slot_head[DEPTH-1]};
            if (alloc_frac)
                corner_tail <= {corner_tail[CORNERS-2:0], corner_tail[CORNERS-1]};
            if (retire_frac)
                corner_head <= {corner_head[CORNERS-2:0], corner_head[CORNERS-1]};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_free   <= DEPTH[COUNT_BITS-1:0];
            corner_free <= CORNERS[COUNT_BITS-1:0];
            slot_low    <= 1'b0;
            corner_low  <= 1'b0;
        end else begin
            slot_free   <= slot_free + {{(COUNT_BITS-1){1'b0}}, retire} - {{(COUNT_BITS-1){1'b0}}, alloc};
            corner_free <= corner_free + {{(COUNT_BITS-1){1'b0}}, retire_frac} - {{(COUNT_BITS-1){1'b0}}, alloc_frac};
            slot_low    <= slot_free < 2;
            corner_low  <= corner_free < 2;
        end
    end

    // REQUEST QUEUES AND TAG FIFOS

    reg  [4:0]               now;
    wire [4*DEPTH-1:0]       group_slot;
    wire [4*CORNERS-1:0]     group_corner;
    wire [3:0]               group_overdue;

    always @(posedge clk) begin
        if (!reset_n)
            now <= 5'd0;
        else
            now <= now + 5'd1;
    end

    // Every tap in the ring has at most one read in a group, so a queue as
    // deep as the ring never overflows. One ring per group holds the reads
    // still to send (send to tail) and the tags of those sent (head to send).
    generate
        for (g = 0; g < 4; g = g + 1) begin : queue
            reg  [DEPTH-1:0]      tail;
            reg  [DEPTH-1:0]      send;
            reg  [DEPTH-1:0]      head;
            reg  [COUNT_BITS-1:0] queued;
            reg  [COUNT_BITS-1:0] outstanding;
            reg  [2:0]            credit;
            reg                   credit_return;
            reg                   request_valid;
            reg  [9:0]            request_addr;
            reg  [9:0]            next_addr;          // address at the send pointer
            reg  [TAG_BITS-1:0]   head_tag;
            reg  [4:0]            head_stamp;
            reg  [9:0]            send_addr;
            reg  [TAG_BITS-1:0]   next_tag;
            reg  [4:0]            next_stamp;
            wire [10*DEPTH-1:0]   entry_addr;
            wire [TAG_BITS*DEPTH-1:0] entry_tag;
            wire [5*DEPTH-1:0]    entry_stamp;
            wire                  push        = alloc & tap_request[g];
            wire                  consume     = response_valid[g];
            wire                  fire        = (queued != 0) & ((credit != 3'd0) | credit_return);
            wire                  drained     = queued == {{(COUNT_BITS-1){1'b0}}, fire};
            wire [DEPTH-1:0]      next_send   = fire ? {send[DEPTH-2:0], send[DEPTH-1]} : send;
            wire [DEPTH-1:0]      next_head   = consume ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
            wire [4:0]            stamp       = now + 5'd1;
            wire [4:0]            age         = now - head_stamp;
            wire                  head_corner = head_tag[TAG_BITS-1];
            wire [INDEX_BITS-1:0] head_index  = head_tag[INDEX_BITS-1:0];

            for (e = 0; e < DEPTH; e = e + 1) begin : entry
                reg  [9:0]          addr;
                reg  [TAG_BITS-1:0] tag;
                reg  [4:0]          sent;
                wire                entry_clk;

                hb_clock_gate u_gate (
                    .clk         (clk),
                    .enable      ((push & tail[e]) | !reset_n),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    addr <= tap_address[10*g +: 10];
                    tag  <= alloc_tag;
                end

                always @(posedge clk) begin
                    if (fire & send[e])
                        sent <= stamp;
                end

                assign entry_addr[10*e +: 10]              = addr;
                assign entry_tag[TAG_BITS*e +: TAG_BITS]   = tag;
                assign entry_stamp[5*e +: 5]               = sent;
            end

            always @* begin : read_entries
                integer j;
                send_addr  = 10'd0;
                next_tag   = {TAG_BITS{1'b0}};
                next_stamp = 5'd0;
                for (j = 0; j < DEPTH; j = j + 1) begin
                    send_addr  = send_addr | ({10{next_send[j]}} & entry_addr[10*j +: 10]);
                    next_tag   = next_tag | ({TAG_BITS{next_head[j]}} & entry_tag[TAG_BITS*j +: TAG_BITS]);
                    next_stamp = next_stamp | ({5{next_head[j]}} & entry_stamp[5*j +: 5]);
                end
            end

            // pointers and counts
            always @(posedge clk) begin
                if (!reset_n) begin
                    tail          <= {{(DEPTH-1){1'b0}}, 1'b1};
                    send          <= {{(DEPTH-1){1'b0}}, 1'b1};
                    head          <= {{(DEPTH-1){1'b0}}, 1'b1};
                    queued        <= {COUNT_BITS{1'b0}};
                    outstanding   <= {COUNT_BITS{1'b0}};
                    credit        <= 3'd4;
                    credit_return <= 1'b0;
                    request_valid <= 1'b0;
                end else begin
                    if (push)
                        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
                    send          <= next_send;
                    head          <= next_head;
                    queued        <= queued + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, fire};
                    outstanding   <= outstanding + {{(COUNT_BITS-1){1'b0}}, fire} - {{(COUNT_BITS-1){1'b0}}, consume};
                    credit        <= credit + {2'b00, credit_return} - {2'b00, fire};
                    credit_return <= xreq_credit[g];
                    request_valid <= fire;
                end
            end

            // next_addr follows the send pointer one edge ahead, so the
            // request register copies one local register and can sit at its
            // pins. When nothing else waits, it takes the address being
            // classified, which is the entry that a push at this edge writes.
            always @(posedge clk) begin
                next_addr <= drained ? tap_address[10*g +: 10] : send_addr;
                if (fire)
                    request_addr <= next_addr;
            end

            // The head tag is read one cycle ahead, so a response finds its
            // destination already registered. A tag written at this edge is
            // refreshed at the next one, long before its response can return.
            always @(posedge clk) begin
                head_tag <= next_tag;
                if (fire & ((send & next_head) != {DEPTH{1'b0}}))
                    head_stamp <= stamp;
                else
                    head_stamp <= next_stamp;
            end

            assign xreq_valid[g]                       = request_valid;
            assign xreq_addr[10*g +: 10]               = request_addr;
            assign group_slot[DEPTH*g +: DEPTH]        = {DEPTH{consume & !head_corner}} & slot_decode(head_index);
            assign group_corner[CORNERS*g +: CORNERS]  = {CORNERS{consume & head_corner}} & corner_decode(head_index);
            assign trip_valid[g]                       = consume;
            assign trip_age[5*g +: 5]                  = age;
            assign group_overdue[g]                    = (outstanding != 0) & (age == 5'd31);
        end
    endgenerate

    assign response_slot = group_slot[DEPTH-1:0] | group_slot[2*DEPTH-1:DEPTH] | group_slot[3*DEPTH-1:2*DEPTH] | group_slot[4*DEPTH-1:3*DEPTH];
    assign trip_overdue  = |group_overdue;

    // WRITE STAGE
    // Slots take their pixel one edge after the response is consumed. The
    // write enable of a slot's clock gate then comes from a register, since
    // the gate is clocked well ahead of its registers and the same-cycle
    // enable, through the shared-tap forward, was too late for it.

    reg  [DEPTH-1:0] write_pending;
    wire [255:0]     held_pixel;

    generate
        for (g = 0; g < 4; g = g + 1) begin : held
            reg  [63:0] pixel;
            wire        pixel_clk;

            hb_clock_gate u_gate (
                .clk         (clk),
                .enable      (response_valid[g] | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (pixel_clk)
            );

            always @(posedge pixel_clk)
                pixel <= response_pixel[64*g +: 64];

            assign held_pixel[64*g +: 64] = pixel;
        end
    endgenerate

    // REORDER SLOTS

    reg  [DEPTH-1:0]    slot_valid;
    reg  [DEPTH-1:0]    slot_frac;
    reg  [DEPTH-1:0]    slot_done;
    reg  [DEPTH-1:0]    slot_waiting;
    wire [DEPTH-1:0]    slot_write;
    wire [DEPTH-1:0]    source_write;
    wire [64*DEPTH-1:0] slot_pixel;
    wire [8*DEPTH-1:0]  slot_m;
    wire                forward_now = tap_shared & tap_forward;

    // A shared tap has its source's position, so every write to a slot takes
    // the held pixel of the slot's own group.
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : slot
            reg  [INDEX_BITS-1:0] source;
            reg  [1:0]            group;
            reg  [7:0]            m;
            reg  [63:0]           pixel;
            wire                  meta_clk;
            wire                  pixel_clk;

            hb_clock_gate u_meta_gate (
                .clk         (clk),
                .enable      (alloc_mask[s] | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (meta_clk)
            );

            always @(posedge meta_clk) begin
                source <= source_index;
                group  <= tap_group;
                m      <= tap_m;
            end

            hb_clock_gate u_pixel_gate (
                .clk         (clk),
                .enable      (write_pending[s] | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (pixel_clk)
            );

            always @(posedge pixel_clk)
                pixel <= held_pixel[64*group +: 64];

            assign source_write[s]        = slot_waiting[s] & response_slot[source];
            assign slot_write[s]          = response_slot[s] | source_write[s] | (alloc_mask[s] & forward_now);
            assign slot_pixel[64*s +: 64] = pixel;
            assign slot_m[8*s +: 8]       = m;
        end
    endgenerate

    // A shared tap classified in the cycle that its source's response is
    // written takes that response at once (forward_now), or it would wait
    // for a write already past.
    always @(posedge clk) begin
        if (!reset_n) begin
            slot_valid   <= {DEPTH{1'b0}};
            slot_frac    <= {DEPTH{1'b0}};
            slot_done    <= {DEPTH{1'b0}};
            slot_waiting <= {DEPTH{1'b0}};
            write_pending <= {DEPTH{1'b0}};
        end else begin
            slot_valid   <= (slot_valid | alloc_mask) & ~retire_mask;
            slot_frac    <= (slot_frac & ~alloc_mask) | (alloc_mask & {DEPTH{tap_frac}});
            slot_done    <= (slot_done & ~alloc_mask) | write_pending;
            slot_waiting <= (slot_waiting & ~alloc_mask & ~source_write) | (alloc_mask & {DEPTH{tap_shared & !tap_forward}});
            write_pending <= slot_write;
        end
    end

    // CORNER RING

    reg  [4*CORNERS-1:0]   corner_arrived;
    wire [CORNERS-1:0]     corner_complete;
    wire [256*CORNERS-1:0] corner_pixels;
    wire [10*CORNERS-1:0]  corner_meta;

    generate
        for (c = 0; c < CORNERS; c = c + 1) begin : corner
            reg  [9:0] meta;
            wire       meta_clk;

            hb_clock_gate u_meta_gate (
                .clk         (clk),
                .enable      (corner_mask[c] | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (meta_clk)
            );

            always @(posedge meta_clk)
                meta <= {tap_y_odd, tap_x_odd, tap_fy, tap_fx};

            for (g = 0; g < 4; g = g + 1) begin : part
                reg  [63:0] pixel;
                wire        pixel_clk;

                hb_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (group_corner[CORNERS*g + c] | !reset_n),
                    .test_enable (scan_en),
                    .gated_clk   (pixel_clk)
                );

                always @(posedge pixel_clk)
                    pixel <= response_pixel[64*g +: 64];

                assign corner_pixels[256*c + 64*g +: 64] = pixel;
            end

            assign corner_complete[c]     = &corner_arrived[4*c +: 4];
            assign corner_meta[10*c +: 10] = meta;
        end
    endgenerate

    always @(posedge clk) begin : arrivals
        integer j;
        if (!reset_n) begin
            corner_arrived <= {4*CORNERS{1'b0}};
        end else begin
            for (j = 0; j < CORNERS; j = j + 1) begin
                if (corner_mask[j])
                    corner_arrived[4*j +: 4] <= 4'd0;
                else
                    corner_arrived[4*j +: 4] <= corner_arrived[4*j +: 4] | {group_corner[3*CORNERS + j], group_corner[2*CORNERS + j], group_corner[CORNERS + j], group_corner[j]};
            end
        end
    end

    // RETIRE

    reg  [63:0]  head_pixel;
    reg  [7:0]   head_m;
    reg  [255:0] head_corner_pixels;
    reg  [9:0]   head_corner_meta;

    always @* begin : read_head
        integer j;
        head_pixel         = 64'd0;
        head_m             = 8'd0;
        head_corner_pixels = 256'd0;
        head_corner_meta   = 10'd0;
        for (j = 0; j < DEPTH; j = j + 1) begin
            head_pixel = head_pixel | ({64{slot_head[j]}} & slot_pixel[64*j +: 64]);
            head_m     = head_m | ({8{slot_head[j]}} & slot_m[8*j +: 8]);
        end
        for (j = 0; j < CORNERS; j = j + 1) begin
            head_corner_pixels = head_corner_pixels | ({256{corner_head[j]}} & corner_pixels[256*j +: 256]);
            head_corner_meta   = head_corner_meta | ({10{corner_head[j]}} & corner_meta[10*j +: 10]);
        end
    end

    wire head_valid    = |(slot_head & slot_valid);
    wire head_done     = |(slot_head & slot_done);
    wire corner_ready  = |(corner_head & corner_complete);
    wire head_ready    = head_valid & (head_frac ? corner_ready : head_done);

    assign head_frac = |(slot_head & slot_frac);
    assign retire    = head_ready & !lane_hold;

    // LANE REGISTER

    reg  [63:0]  lane_first;
    reg  [191:0] lane_rest;
    wire         lane_clk;
    wire         lane_corner_clk;

    assign lane_pixels = {lane_rest, lane_first};

    always @(posedge clk) begin
        if (!reset_n)
            lane_valid <= 1'b0;
        else if (!lane_hold)
            lane_valid <= retire;
    end

    hb_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (retire | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Integer and shared taps enter as group 0 with zero fractions, which
    // makes the interpolator return 256 times that pixel.
    always @(posedge lane_clk) begin
        lane_first        <= head_frac ? head_corner_pixels[63:0] : head_pixel;
        lane_x_select     <= head_frac ? head_corner_meta[3:0] ^ {4{head_corner_meta[8]}} : 4'd0;
        lane_y_select     <= head_frac ? head_corner_meta[7:4] ^ {4{head_corner_meta[9]}} : 4'd0;
        lane_x_odd        <= head_frac & head_corner_meta[8];
        lane_y_odd        <= head_frac & head_corner_meta[9];
        lane_m            <= head_m;
    end

    hb_clock_gate u_lane_corner_gate (
        .clk         (clk),
        .enable      (retire_frac | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (lane_corner_clk)
    );

    always @(posedge lane_corner_clk)
        lane_rest <= head_corner_pixels[255:64];

endmodule
