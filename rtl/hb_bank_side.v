// Two local input-tile banks with registered address, write and read-data ports.
module hb_bank_side (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire [1:0]    bank_req_valid,
    input  wire [15:0]   bank_req_addr,
    output wire [127:0]  bank_rdata,

    input  wire          write,
    input  wire          write_bank,
    input  wire [7:0]    write_addr,
    input  wire [63:0]   write_data
);

    genvar k;

    // Edge e+1 registers the address, e+2 reads the SRAM and e+3 registers
    // the data. A bank write from the load port takes the SRAM cycle.
    generate
        for (k = 0; k < 2; k = k + 1) begin : bank
            reg         read_valid;
            reg  [7:0]  read_addr;
            reg         read_taken;
            reg  [63:0] data;
            wire [63:0] ram_rdata;
            wire        data_clk;
            wire        selected   = (k == 1) ? write_bank : !write_bank;
            wire        bank_write = write & selected;

            always @(posedge clk) begin
                if (!reset_n) begin
                    read_valid <= 1'b0;
                    read_taken <= 1'b0;
                end else begin
                    read_valid <= bank_req_valid[k];
                    read_taken <= read_valid & !bank_write;
                end
            end

            always @(posedge clk)
                read_addr <= bank_req_addr[8*k +: 8];

            hb_sram_256x64 u_ram (
                .clk   (clk),
                .enable(read_valid | bank_write),
                .write (bank_write),
                .addr  (bank_write ? write_addr : read_addr),
                .wdata (write_data),
                .rdata (ram_rdata)
            );

            hb_clock_gate u_gate (
                .clk         (clk),
                .enable      (read_taken | !reset_n),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk)
                data <= ram_rdata;

            assign bank_rdata[64*k +: 64] = data;
        end
    endgenerate

endmodule
