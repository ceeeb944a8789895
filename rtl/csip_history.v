// Twelve-slot coefficient history
//
// Twelve banks hold the last twelve slots of every coefficient word, one slot a bank, in a ring
// whose pointer the sequencer keeps. Stage B writes one bank, the clear zeroes all twelve at
// once, and in stage C every lane pair reads by slot age, which is mapped to a bank here. Each
// pair also has a read of age 0 for x0; all of those come from one bank, so they share one data
// bus and the lane schedule gives each pair its own cycles.
module csip_history #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  wr_valid,
    input  wire [7:0]            wr_addr,
    input  wire [63:0]           wr_data,
    input  wire [3:0]            wr_bank,
    input  wire                  clear_start,
    output reg                   clear_busy,
    input  wire                  c_start,
    input  wire [3:0]            c_bank,
    input  wire [LANES/2-1:0]    rd_en,
    input  wire [4*LANES/2-1:0]  rd_age,
    input  wire [8*LANES/2-1:0]  rd_addr,
    output wire [64*LANES/2-1:0] rd_data,
    input  wire [LANES/2-1:0]    x0_en,
    input  wire [8*LANES/2-1:0]  x0_addr,
    output wire [63:0]           x0_data
);

    localparam PAIRS = LANES / 2;

    // Clear
    reg [7:0] clear_addr;

    always @(posedge clk) begin
        if (rst) begin
            clear_busy <= 1'b0;
            clear_addr <= 8'd0;
        end else if (clear_start) begin
            clear_busy <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clear_busy) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255)
                clear_busy <= 1'b0;
        end
    end

    // Age 0 bank of the slot in stage C
    reg [3:0] now_bank;

    always @(posedge clk) begin
        if (rst)
            now_bank <= 4'd0;
        else if (c_start)
            now_bank <= c_bank;
    end

    // Bank of each pair read, (now_bank - age) mod 12
    reg [3:0] pair_bank [0:PAIRS-1];
    reg [4*PAIRS-1:0] pair_bank_q;

    integer pair;
    integer pair_reg;
    reg [4:0] difference;

    always @(*) begin
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            difference = {1'b0, now_bank} - {1'b0, rd_age[4*pair +: 4]};
            if (difference[4])
                pair_bank[pair] = difference[3:0] + 4'd12;
            else
                pair_bank[pair] = difference[3:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pair_bank_q <= {4*PAIRS{1'b0}};
        end else begin
            for (pair_reg = 0; pair_reg < PAIRS; pair_reg = pair_reg + 1)
                if (rd_en[pair_reg])
                    pair_bank_q[4*pair_reg +: 4] <= pair_bank[pair_reg];
        end
    end

    // Bank requests: clear, then the stage B write, then the lane reads
    reg [11:0] bank_ce;
    reg [11:0] bank_we;
    reg [7:0]  bank_addr [0:11];
    reg [63:0] bank_wdata [0:11];
    reg [3:0]  bank_users [0:11];

    integer bank;
    integer source;

    always @(*) begin
        for (bank = 0; bank < 12; bank = bank + 1) begin
            bank_ce[bank]    = 1'b0;
            bank_we[bank]    = 1'b0;
            bank_addr[bank]  = 8'd0;
            bank_wdata[bank] = wr_data;
            bank_users[bank] = 4'd0;
            for (source = 0; source < PAIRS; source = source + 1) begin
                if (rd_en[source] && (pair_bank[source] == bank)) begin
                    bank_ce[bank]    = 1'b1;
                    bank_addr[bank]  = bank_addr[bank] | rd_addr[8*source +: 8];
                    bank_users[bank] = bank_users[bank] + 4'd1;
                end
                if (x0_en[source] && (now_bank == bank)) begin
                    bank_ce[bank]    = 1'b1;
                    bank_addr[bank]  = bank_addr[bank] | x0_addr[8*source +: 8];
                    bank_users[bank] = bank_users[bank] + 4'd1;
                end
            end
            if (wr_valid && (wr_bank == bank)) begin
                bank_ce[bank]   = 1'b1;
                bank_we[bank]   = 1'b1;
                bank_addr[bank] = wr_addr;
            end
            if (clear_busy) begin
                bank_ce[bank]    = 1'b1;
                bank_we[bank]    = 1'b1;
                bank_addr[bank]  = clear_addr;
                bank_wdata[bank] = 64'd0;
            end
        end
    end

    // Banks
    wire [63:0] bank_rdata [0:11];

    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : g_bank
            csip_sram_256x64 u_bank (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .ce      (bank_ce[b]),
                .we      (bank_we[b]),
                .addr    (bank_addr[b]),
                .wdata   (bank_wdata[b]),
                .rdata   (bank_rdata[b])
            );
        end
    endgenerate

    // Read data, one cycle after the request
    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : g_pair
            assign rd_data[64*p +: 64] = bank_rdata[pair_bank_q[4*p +: 4]];
        end
    endgenerate

    assign x0_data = bank_rdata[now_bank];

    // Checks on the static read schedule
    integer readers;
    integer reader;
    integer check;

    always @(*) begin
        readers = 0;
        for (reader = 0; reader < PAIRS; reader = reader + 1)
            if (rd_en[reader] || x0_en[reader])
                readers = readers + 1;
    end

    always @(posedge clk) begin
        if (!rst) begin
            for (check = 0; check < 12; check = check + 1) begin
                assert (bank_users[check] <= 4'd1)
                    else $error("history bank %0d addressed by two lane pairs in one cycle", check);
            end
            for (check = 0; check < PAIRS; check = check + 1) begin
                if (rd_en[check]) begin
                    assert (rd_age[4*check +: 4] < 4'd12)
                        else $error("history read of pair %0d with age %0d", check,
                                    rd_age[4*check +: 4]);
                end
            end
            assert (!(clear_busy && (readers != 0 || wr_valid)))
                else $error("history access during the clear");
            assert (!(wr_valid && (readers != 0)))
                else $error("history read during a stage B write");
            assert (!(wr_valid && (wr_bank > 4'd11)))
                else $error("history write to bank %0d", wr_bank);
        end
    end

endmodule
