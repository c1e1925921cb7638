// Read crossbar of one parity group, from eight tiles to four banks and back.
module hb_xbar (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [7:0]   req_valid,      // bit t from tile t
    input  wire [79:0]  req_addr,       // tile t in [10t+9:10t]
    output wire [7:0]   req_credit,

    output wire [3:0]   bank_valid,
    output wire [31:0]  bank_addr,      // bank b in [8b+7:8b]
    input  wire [255:0] bank_rdata,     // bank b in [64b+63:64b]

    output wire [7:0]   rsp_valid,
    output wire [511:0] rsp_data        // tile t in [64t+63:64t]
);

    wire [7:0]  head_valid;
    wire [79:0] head_addr;
    wire [7:0]  pop;
    wire [31:0] grant;                  // bank b, tile t in bit 8b+t
    wire [3:0]  sram_stage_valid;       // bank b's read is in its SRAM
    wire [11:0] sram_stage_tile;

    genvar t;
    genvar b;

    // INPUT QUEUES

    generate
        for (t = 0; t < 8; t = t + 1) begin : queue
            hb_xbar_queue u_queue (
                .clk        (clk),
                .reset      (reset),
                .scan_en    (scan_en),
                .in_valid   (req_valid[t]),
                .in_addr    (req_addr[10*t+9:10*t]),
                .pop        (pop[t]),
                .head_valid (head_valid[t]),
                .head_addr  (head_addr[10*t+9:10*t]),
                .credit     (req_credit[t])
            );

            assign pop[t] = grant[t] | grant[8+t] | grant[16+t] | grant[24+t];
        end
    endgenerate

    // BANK ARBITRATION AND REQUEST REGISTER

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            localparam [1:0] BANK = b;

            wire [7:0] request;
            wire [7:0] masked;
            wire [7:0] chosen;
            wire [7:0] chosen_below;    // a lower tile is chosen too
            wire [7:0] granted;
            reg  [7:0] granted_word;
            reg  [7:0] priority_mask;   // tiles at or after the round-robin pointer
            reg        request_valid;
            reg  [7:0] request_word;
            reg  [2:0] request_tile;
            reg        address_valid;
            reg  [2:0] address_tile;
            reg        sram_valid;
            reg  [2:0] sram_tile;
            integer    i;

            for (t = 0; t < 8; t = t + 1) begin : tile
                assign request[t] = head_valid[t] & (head_addr[10*t+9:10*t+8] == BANK);
            end

            // Lowest requesting tile at or after the pointer, else the lowest one.
            assign masked = request & priority_mask;
            assign chosen = (masked != 8'd0) ? masked : request;
            assign chosen_below[0] = 1'b0;
            for (t = 1; t < 8; t = t + 1) begin : prefix
                assign chosen_below[t] = chosen_below[t-1] | chosen[t-1];
            end
            assign granted = chosen & ~chosen_below;
            assign grant[8*b+7:8*b] = granted;

            always @(*) begin
                granted_word = 8'd0;
                for (i = 0; i < 8; i = i + 1) begin
                    granted_word = granted_word | ({8{granted[i]}} & head_addr[10*i +: 8]);
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    priority_mask <= 8'hff;
                end else if (request != 8'd0) begin
                    priority_mask <= chosen_below;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    request_valid <= 1'b0;
                end else begin
                    request_valid <= (request != 8'd0);
                end
            end

            always @(posedge clk) begin
                request_word <= granted_word;
                request_tile[0] <= granted[1] | granted[3] | granted[5] | granted[7];
                request_tile[1] <= granted[2] | granted[3] | granted[6] | granted[7];
                request_tile[2] <= granted[4] | granted[5] | granted[6] | granted[7];
            end

            assign bank_valid[b] = request_valid;
            assign bank_addr[8*b+7:8*b] = request_word;

            // Source tile delay line, matched to the bank side of the tile
            // (address register, SRAM read, read data register).
            always @(posedge clk) begin
                if (reset) begin
                    address_valid <= 1'b0;
                    sram_valid <= 1'b0;
                end else begin
                    address_valid <= request_valid;
                    sram_valid <= address_valid;
                end
            end

            always @(posedge clk) begin
                address_tile <= request_tile;
                sram_tile <= address_tile;
            end

            assign sram_stage_valid[b] = sram_valid;
            assign sram_stage_tile[3*b+2:3*b] = sram_tile;
        end
    endgenerate

    // RESPONSE STEERING

    generate
        for (t = 0; t < 8; t = t + 1) begin : response
            localparam [2:0] TILE = t;

            reg  [3:0]  deliver;        // bank b in bit b, valid with the bank's read data register
            reg         valid;
            reg  [63:0] data;

            always @(posedge clk) begin
                if (reset) begin
                    deliver <= 4'd0;
                    valid <= 1'b0;
                end else begin
                    deliver[0] <= sram_stage_valid[0] & (sram_stage_tile[2:0] == TILE);
                    deliver[1] <= sram_stage_valid[1] & (sram_stage_tile[5:3] == TILE);
                    deliver[2] <= sram_stage_valid[2] & (sram_stage_tile[8:6] == TILE);
                    deliver[3] <= sram_stage_valid[3] & (sram_stage_tile[11:9] == TILE);
                    valid <= (deliver != 4'd0);
                end
            end

            always @(posedge clk) begin
                data <= ({64{deliver[0]}} & bank_rdata[63:0])
                      | ({64{deliver[1]}} & bank_rdata[127:64])
                      | ({64{deliver[2]}} & bank_rdata[191:128])
                      | ({64{deliver[3]}} & bank_rdata[255:192]);
            end

            assign rsp_valid[t] = valid;
            assign rsp_data[64*t+63:64*t] = data;
        end
    endgenerate

endmodule
