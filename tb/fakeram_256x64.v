// Four-state model of the kit's fakeram_256x64 for simulation in Icarus.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] memory [0:255];
    integer    word;

    // Icarus cannot read the specify block of the kit's own model. As in that
    // model, the read data is unknown after an edge without chip enable, and
    // an unknown write enable or address corrupts the whole array.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (^{we_in, addr_in} === 1'bx) begin
                for (word = 0; word < 256; word = word + 1)
                    memory[word] <= {64{1'bx}};
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end
endmodule
