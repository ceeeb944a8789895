// Beam-by-subband transpose
//
// Four single-port banks hold one slot, with the bank taken from the top two
// address bits. The beam DFT writes words in its own order, and a read sequence
// started by rd_start then returns all 1,024 words in address order, one a
// cycle, three cycles behind the request. Reads and writes never share a cycle
// in normal use, and a read wins a bank if they ever do.
module csip_transpose (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        wr_valid,
    input  wire [9:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire        rd_start,
    output reg         rd_valid,
    output reg  [9:0]  rd_index,
    output reg  [63:0] rd_data,
    output reg         rd_done
);

    reg        reading;
    reg  [9:0] read_address;
    reg        issued_valid;
    reg  [9:0] issued_index;

    wire [3:0]  read_select;
    wire [3:0]  write_select;
    wire [63:0] bank_data [0:3];

    // Read sequence
    always @(posedge clk) begin
        if (rst) begin
            reading      <= 1'b0;
            read_address <= 10'd0;
            issued_valid <= 1'b0;
            issued_index <= 10'd0;
            rd_valid     <= 1'b0;
            rd_index     <= 10'd0;
            rd_done      <= 1'b0;
        end else begin
            if (rd_start & ~reading) begin
                reading      <= 1'b1;
                read_address <= 10'd0;
            end else if (reading) begin
                reading      <= read_address != 10'd1023;
                read_address <= read_address + 10'd1;
            end

            issued_valid <= reading;
            issued_index <= read_address;
            rd_valid     <= issued_valid;
            rd_index     <= issued_index;
            rd_done      <= rd_valid & (rd_index == 10'd1023);
        end
    end

    // Banks
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_bank
            assign read_select[i]  = reading & (read_address[9:8] == i);
            assign write_select[i] = wr_valid & (wr_addr[9:8] == i);

            csip_sram_256x64 u_bank (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .ce      (read_select[i] | write_select[i]),
                .we      (~read_select[i]),
                .addr    (read_select[i] ? read_address[7:0] : wr_addr[7:0]),
                .wdata   (wr_data),
                .rdata   (bank_data[i])
            );
        end
    endgenerate

    // Read data register
    // The macro output arrives late in the cycle, so it passes only the bank
    // select before this register.
    wire gclk;

    csip_clock_gate u_clock_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (issued_valid),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        rd_data <= bank_data[issued_index[9:8]];
    end

    // Collision check
    always @(posedge clk) begin
        if (!rst)
            assert ((read_select & write_select) == 4'd0)
                else $error("csip_transpose: a bank is read and written in one cycle");
    end

endmodule
