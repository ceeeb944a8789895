// Single-port 256x64 SRAM wrapper
module csip_sram_256x64 (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    // Macro pins are held idle in reset and in scan shift, because the
    // macro is not on a chain and a shifting address would write garbage.
    wire access_allowed = ~rst & ~scan_en;
    wire ce_in = ce & access_allowed;
    wire we_in = we & access_allowed;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
