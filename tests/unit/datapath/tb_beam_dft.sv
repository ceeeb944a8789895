// Unit bench of csip_beam_dft, driven from the golden's stimulus file
`timescale 1ns / 1ps
module tb_beam_dft;

    localparam integer MAX_CYCLES = 200000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg scan_en = 1'b0;
    reg in_valid = 1'b0;
    reg [63:0] in_data = 64'd0;
    reg [9:0] in_index = 10'd0;
    wire out_valid;
    wire [9:0] out_addr;
    wire [63:0] out_data;
    wire out_last;

    reg [75:0] stimulus [0:MAX_CYCLES-1];
    string directory;
    integer out_file;
    integer cycle;
    integer length;
    integer errors = 0;
    integer words = 0;

    csip_beam_dft dut (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_index  (in_index),
        .out_valid (out_valid),
        .out_addr  (out_addr),
        .out_data  (out_data),
        .out_last  (out_last)
    );

    always #0.58 clk = ~clk;

    // A stage must never send a difference and a sum in one cycle
    always @(posedge clk) begin
        if (!rst) begin
            if ((dut.g_stage[0].butterfly & dut.g_stage[0].pop_difference)
                | (dut.g_stage[1].butterfly & dut.g_stage[1].pop_difference)
                | (dut.g_stage[2].butterfly & dut.g_stage[2].pop_difference)
                | (dut.g_stage[3].butterfly & dut.g_stage[3].pop_difference)) begin
                $display("ERROR: butterfly and difference pop in one cycle at %0d", cycle);
                errors = errors + 1;
            end
            if (out_valid) begin
                $fwrite(out_file, "%03x %016x %0d\n", out_addr, out_data, out_last);
                words = words + 1;
            end
            if (out_last && !out_valid) begin
                $display("ERROR: out_last without out_valid");
                errors = errors + 1;
            end
        end
    end

    initial begin
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1)
            stimulus[cycle] = {76{1'b1}};
        $readmemh({directory, "/beam_in.hex"}, stimulus);
        length = 0;
        while (length < MAX_CYCLES && stimulus[length] !== {76{1'b1}})
            length = length + 1;
        out_file = $fopen({directory, "/beam_out.txt"}, "w");

        // Inputs change on the falling edge, because a bench process woken on
        // the rising edge races the gated datapath clock in Verilator.
        repeat (4) @(negedge clk);
        rst <= 1'b0;
        for (cycle = 0; cycle < length; cycle = cycle + 1) begin
            @(negedge clk);
            in_valid <= stimulus[cycle][74];
            in_index <= stimulus[cycle][73:64];
            // idle cycles carry random data, which must change nothing
            in_data  <= stimulus[cycle][74] ? stimulus[cycle][63:0] : {$random, $random};
        end
        @(negedge clk);
        in_valid <= 1'b0;
        repeat (200) @(negedge clk);
        if (dut.active) begin
            $display("ERROR: datapath clock still enabled when idle");
            errors = errors + 1;
        end
        $fclose(out_file);
        $display("tb_beam_dft: %0d cycles, %0d words written, %0d errors", length, words, errors);
        if (errors != 0)
            $fatal(1, "tb_beam_dft failed");
        $finish;
    end

endmodule
