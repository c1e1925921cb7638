// AXI4-Lite slave and software registers on axi_clk.
module hb_regs (
    input  wire        clk,
    input  wire        reset,

    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         irq,

    input  wire        core_reset,      // core domain levels
    input  wire        run_armed,
    input  wire        run_active,
    input  wire        run_done,
    input  wire        start_rejected,
    input  wire [39:0] round_trip,

    output reg         start_command,   // high for one axi_clk cycle
    output reg         clear_done_command,
    output reg         clear_rejected_command,

    output reg  [5:0]  in_width_m1,
    output reg  [5:0]  in_height_m1,
    output reg  [5:0]  out_width_m1,
    output reg  [5:0]  out_height_m1,
    output reg  [1:0]  stride_m1,
    output reg  [1:0]  dilation_m1
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [7:0] CTRL = 8'h00;
    localparam [7:0] STATUS = 8'h04;
    localparam [7:0] IRQ_ENABLE = 8'h08;
    localparam [7:0] IN_SIZE = 8'h0C;
    localparam [7:0] OUT_SIZE = 8'h10;
    localparam [7:0] STEP = 8'h14;

    reg         aw_held;
    reg  [7:0]  aw_addr_held;
    reg         w_held;
    reg  [31:0] w_data_held;
    reg  [3:0]  w_strb_held;

    reg  [1:0]  irq_enable;
    reg         start_dropped;
    reg         core_reset_seen;    // STATUS.CORE_RESET

    wire        aw_fire;
    wire        w_fire;
    wire        write_now;
    wire        aw_held_next;
    wire        w_held_next;
    wire        b_valid_next;
    wire [7:0]  write_addr;
    wire [31:0] write_data;
    wire [3:0]  write_strb;
    wire        start_write;
    wire        status_write;
    wire        start_blocked = core_reset | core_reset_seen;

    wire        ar_fire;
    wire        r_valid_next;
    reg  [31:0] read_value;

    function listed;
        input [7:0] addr;
        begin
            listed = (addr[1:0] == 2'b00) & ((addr <= STEP) | (addr[7:5] == 3'b001));
        end
    endfunction

    // WRITE CHANNELS

    // The write is performed at the edge where both address and data have
    // been seen, in either order.
    assign aw_fire = s_axi_awvalid & s_axi_awready;
    assign w_fire = s_axi_wvalid & s_axi_wready;
    assign write_now = (aw_held | aw_fire) & (w_held | w_fire);

    assign aw_held_next = ~write_now & (aw_held | aw_fire);
    assign w_held_next = ~write_now & (w_held | w_fire);
    assign b_valid_next = write_now | (s_axi_bvalid & ~s_axi_bready);

    always @(posedge clk) begin
        if (reset) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= OKAY;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            s_axi_awready <= ~aw_held_next & ~b_valid_next;
            s_axi_wready <= ~w_held_next & ~b_valid_next;
            s_axi_bvalid <= b_valid_next;
            if (write_now) begin
                s_axi_bresp <= listed(write_addr) ? OKAY : SLVERR;
            end
        end
    end

    always @(posedge clk) begin
        if (aw_fire) begin
            aw_addr_held <= s_axi_awaddr;
        end
        if (w_fire) begin
            w_data_held <= s_axi_wdata;
            w_strb_held <= s_axi_wstrb;
        end
    end

    assign write_addr = aw_held ? aw_addr_held : s_axi_awaddr;
    assign write_data = w_held ? w_data_held : s_axi_wdata;
    assign write_strb = w_held ? w_strb_held : s_axi_wstrb;

    // REGISTER WRITES

    assign start_write = write_now & (write_addr == CTRL) & write_strb[0] & write_data[0];
    assign status_write = write_now & (write_addr == STATUS) & write_strb[0];

    always @(posedge clk) begin
        if (reset) begin
            irq_enable <= 2'd0;
            in_width_m1 <= 6'd63;
            in_height_m1 <= 6'd63;
            out_width_m1 <= 6'd63;
            out_height_m1 <= 6'd63;
            stride_m1 <= 2'd0;
            dilation_m1 <= 2'd0;
        end else if (write_now) begin
            if ((write_addr == IRQ_ENABLE) & write_strb[0]) begin
                irq_enable <= write_data[1:0];
            end
            if ((write_addr == IN_SIZE) & write_strb[0]) begin
                in_width_m1 <= write_data[5:0];
            end
            if ((write_addr == IN_SIZE) & write_strb[2]) begin
                in_height_m1 <= write_data[21:16];
            end
            if ((write_addr == OUT_SIZE) & write_strb[0]) begin
                out_width_m1 <= write_data[5:0];
            end
            if ((write_addr == OUT_SIZE) & write_strb[2]) begin
                out_height_m1 <= write_data[21:16];
            end
            if ((write_addr == STEP) & write_strb[0]) begin
                stride_m1 <= write_data[1:0];
            end
            if ((write_addr == STEP) & write_strb[1]) begin
                dilation_m1 <= write_data[9:8];
            end
        end
    end

    // COMMANDS AND EVENTS

    // A command lasts exactly one axi_clk cycle, because the next write waits
    // for this write's response. The core takes it on its phase. START is
    // dropped while the internal core reset acts (core_reset) or while
    // STATUS.CORE_RESET shows it, so a START that the core would take inside
    // its reset always sets START_DROPPED.
    always @(posedge clk) begin
        if (reset) begin
            start_command <= 1'b0;
            clear_done_command <= 1'b0;
            clear_rejected_command <= 1'b0;
            start_dropped <= 1'b0;
            core_reset_seen <= 1'b1;
            irq <= 1'b0;
        end else begin
            start_command <= start_write & ~start_blocked;
            clear_done_command <= status_write & write_data[2];
            clear_rejected_command <= status_write & write_data[3];
            if (start_write & start_blocked) begin
                start_dropped <= 1'b1;
            end else if (status_write & write_data[4]) begin
                start_dropped <= 1'b0;
            end
            core_reset_seen <= core_reset;
            irq <= (run_done & irq_enable[0]) | ((start_rejected | start_dropped) & irq_enable[1]);
        end
    end

    // READ CHANNEL

    // Read data is captured at the address handshake, so a write accepted at
    // the same edge is not seen.
    assign ar_fire = s_axi_arvalid & s_axi_arready;
    assign r_valid_next = ar_fire | (s_axi_rvalid & ~s_axi_rready);

    always @(*) begin
        case (s_axi_araddr)
            STATUS: read_value = {26'd0, core_reset_seen, start_dropped, start_rejected, run_done, run_active, run_armed};
            IRQ_ENABLE: read_value = {30'd0, irq_enable};
            IN_SIZE: read_value = {10'd0, in_height_m1, 10'd0, in_width_m1};
            OUT_SIZE: read_value = {10'd0, out_height_m1, 10'd0, out_width_m1};
            STEP: read_value = {22'd0, dilation_m1, 6'd0, stride_m1};
            8'h20: read_value = {27'd0, round_trip[4:0]};
            8'h24: read_value = {27'd0, round_trip[9:5]};
            8'h28: read_value = {27'd0, round_trip[14:10]};
            8'h2C: read_value = {27'd0, round_trip[19:15]};
            8'h30: read_value = {27'd0, round_trip[24:20]};
            8'h34: read_value = {27'd0, round_trip[29:25]};
            8'h38: read_value = {27'd0, round_trip[34:30]};
            8'h3C: read_value = {27'd0, round_trip[39:35]};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= OKAY;
        end else begin
            s_axi_arready <= ~r_valid_next;
            s_axi_rvalid <= r_valid_next;
            if (ar_fire) begin
                s_axi_rdata <= read_value;
                s_axi_rresp <= listed(s_axi_araddr) ? OKAY : SLVERR;
            end
        end
    end

endmodule
