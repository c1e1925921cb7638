// Single-port 256x64 SRAM wrapper around the kit's fakeram_256x64.
module hb_sram_256x64 (
    input  wire        clk,
    input  wire        enable,      // chip enable for a read or a write
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata        // valid after the edge that follows a read
);

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
