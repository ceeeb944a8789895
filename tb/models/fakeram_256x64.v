// Behavioral model of the kit's fakeram_256x64 macro, for simulation only
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

    // Read data is valid only in the cycle after a read, so every other
    // cycle, writes included, leaves X on rd_out.
    always @(posedge clk) begin
        if (ce_in & ~we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= 64'bx;

        if (ce_in & we_in)
            mem[addr_in] <= wd_in;
    end

endmodule
