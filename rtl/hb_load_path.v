// Load port buffer and steering of bank and offset beats to the tiles.
module hb_load_path (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         ld_valid,
    output reg          ld_ready,
    input  wire [10:0]  ld_addr,
    input  wire [255:0] ld_data,

    input  wire         run_armed,
    input  wire         run_active,
    input  wire         run_start,      // the edge after a START is accepted
    input  wire [12:0]  offset_beats,   // offset beats the run needs
    input  wire         offset_beats_known,
    input  wire         offset_open,    // a run is armed or active and the tiles have taken cfg_start
    output wire         offset_taken,

    output reg  [7:0]   tile_valid,
    input  wire [7:0]   tile_ready,
    output wire [7:0]   tile_offset,
    output wire [7:0]   tile_bank,
    output reg  [15:0]  tile_lane,      // tile t in [2t+1:2t]
    output wire [63:0]  tile_waddr,     // tile t in [8t+7:8t]
    output reg  [255:0] west_data,      // tiles 0, 1, 4 and 5
    output reg  [255:0] east_data       // tiles 2, 3, 6 and 7
);

    localparam [7:0] WEST_TILES = 8'b0011_0011;
    localparam [7:0] EAST_TILES = 8'b1100_1100;

    reg          port_valid;
    reg  [10:0]  port_addr;
    reg  [255:0] port_data;
    wire         port_clk;
    wire         port_offset;
    wire [1:0]   port_bank;
    wire [7:0]   port_waddr;
    wire [7:0]   port_target;
    wire [15:0]  port_group;

    reg          skid_valid;
    reg          skid_offset;
    reg  [7:0]   skid_target;
    reg  [15:0]  skid_group;
    reg  [7:0]   skid_waddr;
    reg  [255:0] skid_data;
    wire         skid_clk;
    wire         skid_load;
    wire         skid_valid_next;

    reg  [12:0]  offset_count;      // offset beats taken at the pins in this run
    wire         offset_fire;
    wire         offsets_left;
    wire         armed_after;
    wire         active_after;
    wire         port_open;
    wire         waiting_fits;

    wire         head_valid;
    wire         head_offset;
    wire [7:0]   head_target;
    wire [15:0]  head_group;
    wire [7:0]   head_waddr;
    wire [255:0] head_data;

    wire         head_west;
    wire         head_east;
    wire         bank_go;
    wire         offset_go;
    wire         take;
    wire         drop;
    wire         advance;
    wire [7:0]   taken;

    wire         west_free;         // no offset beat on the bus at the last edge
    wire         east_free;
    wire         west_room;
    wire         east_room;
    wire         west_enter;
    wire         east_enter;
    wire         west_load;
    wire         east_load;
    wire         west_park;
    wire         east_park;
    wire         west_clk;
    wire         east_clk;
    reg          west_offset;
    reg          east_offset;
    reg  [7:0]   west_waddr;
    reg  [7:0]   east_waddr;
    wire         west_spare_clk;
    wire         east_spare_clk;
    reg          west_spare_valid;
    reg          east_spare_valid;
    reg  [7:0]   west_spare_target;
    reg  [7:0]   east_spare_target;
    reg  [7:0]   west_spare_waddr;
    reg  [7:0]   east_spare_waddr;
    reg  [255:0] west_spare_data;
    reg  [255:0] east_spare_data;

    wire [7:0]   west_issue;
    wire [7:0]   east_issue;
    wire [7:0]   issue;
    wire [7:0]   pending;
    integer      i;

    genvar t;

    // PORT REGISTER

    // The port inputs arrive late in the cycle, so they go straight into this
    // register, which holds by stopping its clock while ld_ready is low.
    hb_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (ld_ready | reset),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        port_addr <= ld_addr;
        port_data <= ld_data;
    end

    // The valid bit also clears when its beat leaves while the gate is shut.
    always @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
        end else if (ld_ready) begin
            port_valid <= ld_valid;
        end else if (advance & ~skid_valid) begin
            port_valid <= 1'b0;
        end
    end

    // BEAT DECODE

    // A bank beat at quad (X, Y) = (ld_addr[4:0], ld_addr[9:5]) writes bank
    // b = (X + Y) mod 4 of every group, at word {Y, X[4:2]}. An offset beat
    // targets tile ld_addr[2:0].
    assign port_offset = port_addr[10];
    assign port_bank = port_addr[1:0] + port_addr[6:5];
    assign port_waddr = {port_addr[9:5], port_addr[4:2]};

    generate
        for (t = 0; t < 8; t = t + 1) begin : tile
            localparam [2:0] TILE = t;
            localparam [1:0] QUADRANT = TILE[2:1];
            localparam [0:0] INNER = TILE[0] ^ TILE[1];

            // Group g of bank b sits in quadrant (g + b) mod 4, and an inner
            // tile stores groups 2 and 3.
            assign port_group[2*t+1:2*t] = QUADRANT - port_bank;
            assign port_target[t] = port_offset ? (port_addr[2:0] == TILE) : (port_group[2*t+1] == INNER);
        end
    endgenerate

    // SKID REGISTER

    // ld_ready can be high only while the skid register is empty. A port beat
    // that is not taken moves there, decoded, and the port register is free
    // for the next one.
    assign skid_load = ld_ready & port_valid & ~advance;
    assign skid_valid_next = skid_valid ? ~advance : skid_load;

    hb_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load | reset),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_offset <= port_offset;
        skid_target <= port_target;
        skid_group <= port_group;
        skid_waddr <= port_waddr;
        skid_data <= port_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    // PORT ACCEPTANCE

    // ld_ready is a register and cannot see the beat it is offered. It stays
    // open only while any beat would be accepted, which is while a run is
    // armed or while an active run still needs offset beats (the producer
    // sends those before any bank beat). Otherwise a beat waits at the pins for
    // a cycle, and ld_ready rises only if its kind can be accepted, because a
    // waiting beat stays unchanged until its transfer.
    assign offset_fire = ld_valid & ld_ready & ld_addr[10];
    assign offsets_left = offset_beats_known
                        & (offset_fire ? ((offset_count + 13'd1) < offset_beats) : (offset_count < offset_beats));
    assign armed_after = run_armed & ~offset_go;
    assign active_after = run_active | (run_armed & offset_go);
    assign port_open = armed_after | (active_after & offsets_left);
    assign waiting_fits = ld_valid & ~ld_ready & (ld_addr[10] ? (armed_after | active_after) : ~active_after);

    always @(posedge clk) begin
        if (reset | run_start) begin
            offset_count <= 13'd0;
        end else if (offset_fire) begin
            offset_count <= offset_count + 13'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ld_ready <= 1'b0;
        end else begin
            ld_ready <= ~skid_valid_next & (port_open | waiting_fits);
        end
    end

    // HEAD OF THE PORT

    assign head_valid = skid_valid | port_valid;
    assign head_offset = skid_valid ? skid_offset : port_offset;
    assign head_target = skid_valid ? skid_target : port_target;
    assign head_group = skid_valid ? skid_group : port_group;
    assign head_waddr = skid_valid ? skid_waddr : port_waddr;
    assign head_data = skid_valid ? skid_data : port_data;

    // ACCEPTANCE

    // The head is taken on registered state alone. The tiles' ld_ready wires
    // cross half the block, so they reach only the tile_valid registers.
    assign head_west = ((head_target & WEST_TILES) != 8'd0);
    assign head_east = ((head_target & EAST_TILES) != 8'd0);

    assign bank_go = head_valid & ~head_offset & ~run_active & west_free & west_room & east_free & east_room;
    assign offset_go = head_valid & head_offset & offset_open & ~(head_west & ~west_room) & ~(head_east & ~east_room);
    assign take = bank_go | offset_go;
    assign offset_taken = offset_go;
    assign taken = head_target & {8{take}};

    // An offset beat can transfer at the edge where its run ends, and it is
    // then beyond the run's need. It is dropped at the head, because no run
    // would take it before the next input tile's bank beats.
    assign drop = head_valid & head_offset & ~run_armed & ~run_active;
    assign advance = take | drop;

    // SIDE BUSES

    // Each side drives its tiles from one register set. An offset beat holds
    // it until its tile takes the beat, and the side is free again one edge
    // later, when tile_valid has fallen. A second offset beat for the side
    // waits meanwhile in the spare entry, so the head can move on to the
    // other side.
    assign west_free = ~(west_offset & ((tile_valid & WEST_TILES) != 8'd0));
    assign east_free = ~(east_offset & ((tile_valid & EAST_TILES) != 8'd0));
    assign west_room = ~west_spare_valid;
    assign east_room = ~east_spare_valid;
    assign west_enter = take & head_west;
    assign east_enter = take & head_east;
    assign west_load = west_free & (west_spare_valid | west_enter);
    assign east_load = east_free & (east_spare_valid | east_enter);
    assign west_park = west_enter & ~west_free;
    assign east_park = east_enter & ~east_free;

    always @(posedge clk) begin
        if (reset) begin
            west_spare_valid <= 1'b0;
            east_spare_valid <= 1'b0;
        end else begin
            west_spare_valid <= west_spare_valid ? ~west_free : west_park;
            east_spare_valid <= east_spare_valid ? ~east_free : east_park;
        end
    end

    hb_clock_gate u_west_spare_gate (
        .clk         (clk),
        .enable      (west_park | reset),
        .test_enable (scan_en),
        .gated_clk   (west_spare_clk)
    );

    hb_clock_gate u_east_spare_gate (
        .clk         (clk),
        .enable      (east_park | reset),
        .test_enable (scan_en),
        .gated_clk   (east_spare_clk)
    );

    always @(posedge west_spare_clk) begin
        west_spare_target <= head_target;
        west_spare_waddr <= head_waddr;
        west_spare_data <= head_data;
    end

    always @(posedge east_spare_clk) begin
        east_spare_target <= head_target;
        east_spare_waddr <= head_waddr;
        east_spare_data <= head_data;
    end

    hb_clock_gate u_west_gate (
        .clk         (clk),
        .enable      (west_load | reset),
        .test_enable (scan_en),
        .gated_clk   (west_clk)
    );

    hb_clock_gate u_east_gate (
        .clk         (clk),
        .enable      (east_load | reset),
        .test_enable (scan_en),
        .gated_clk   (east_clk)
    );

    // Only offset beats are parked, and every offset beat goes to one tile.
    always @(posedge west_clk) begin
        west_offset <= west_spare_valid | head_offset;
        west_waddr <= west_spare_valid ? west_spare_waddr : head_waddr;
        west_data <= west_spare_valid ? west_spare_data : head_data;
    end

    always @(posedge east_clk) begin
        east_offset <= east_spare_valid | head_offset;
        east_waddr <= east_spare_valid ? east_spare_waddr : head_waddr;
        east_data <= east_spare_valid ? east_spare_data : head_data;
    end

    // TILE CONTROL

    assign west_issue = (west_spare_valid ? west_spare_target : head_target) & WEST_TILES & {8{west_load}};
    assign east_issue = (east_spare_valid ? east_spare_target : head_target) & EAST_TILES & {8{east_load}};
    assign issue = west_issue | east_issue;

    // An offset beat's tile_valid stays high until its tile takes it.
    assign pending = tile_valid & tile_offset & ~tile_ready;

    always @(posedge clk) begin
        if (reset) begin
            tile_valid <= 8'd0;
        end else begin
            tile_valid <= issue | pending;
        end
    end

    // The lane matters to bank beats only, which never park, so it is set
    // when the head is taken.
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (taken[i]) begin
                tile_lane[2*i +: 2] <= head_group[2*i +: 2];
            end
        end
    end

    // A tile's local bank is the low bit of its lane (group g goes to bank
    // g mod 2), and the beat kind and word address are the same for every
    // tile of a side, so these come from the side registers.
    generate
        for (t = 0; t < 8; t = t + 1) begin : tile_control
            localparam WEST = WEST_TILES[t];

            assign tile_bank[t] = tile_lane[2*t];
            assign tile_offset[t] = WEST ? west_offset : east_offset;
            assign tile_waddr[8*t +: 8] = WEST ? west_waddr : east_waddr;
        end
    endgenerate

endmodule
