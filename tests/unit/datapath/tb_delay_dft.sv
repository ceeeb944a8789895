// Unit bench of csip_delay_dft, driven from the golden's stimulus file
`timescale 1ns / 1ps
module tb_delay_dft;

    localparam integer MAX_SLOTS = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg scan_en = 1'b0;
    reg in_valid = 1'b0;
    reg [9:0] in_index = 10'd0;
    reg [63:0] in_data = 64'd0;
    reg [4:0] d0 = 5'd0;
    wire out_valid;
    wire [7:0] out_addr;
    wire [63:0] out_data;
    wire out_done;

    reg [63:0] stimulus [0:MAX_SLOTS*1025-1];
    string directory;
    integer out_file;
    integer slots;
    integer slot = 0;
    integer done_count = 0;
    integer words = 0;
    integer errors = 0;
    integer cycle = 0;
    integer first_word_cycle = 0;
    integer last_word_cycle = 0;
    integer last_out_cycle = 0;
    integer first_out_cycle = -1;
    integer i;

    csip_delay_dft dut (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_index  (in_index),
        .in_data   (in_data),
        .d0        (d0),
        .out_valid (out_valid),
        .out_addr  (out_addr),
        .out_data  (out_data),
        .out_done  (out_done)
    );

    always #0.58 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && out_valid) begin
            $fwrite(out_file, "%0d %02x %016x\n", slot, out_addr, out_data);
            words = words + 1;
            last_out_cycle = cycle;
            if (first_out_cycle < 0)
                first_out_cycle = cycle;
        end
        if (!rst && out_done) begin
            done_count = done_count + 1;
            if (words != 256 || last_out_cycle >= cycle) begin
                $display("ERROR: slot %0d done after %0d words", slot, words);
                errors = errors + 1;
            end
            if (slot == 0)
                $display("latency: first word in to first out %0d, last word in to out_done %0d cycles",
                         first_out_cycle - first_word_cycle, cycle - last_word_cycle);
        end
    end

    initial begin
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        if (!$value$plusargs("slots=%d", slots))
            slots = 4;
        $readmemh({directory, "/delay_in.hex"}, stimulus);
        out_file = $fopen({directory, "/delay_out.txt"}, "w");

        // Inputs change on the falling edge, because a bench process woken on
        // the rising edge races the gated datapath clock in Verilator.
        repeat (4) @(negedge clk);
        rst <= 1'b0;
        for (slot = 0; slot < slots; slot = slot + 1) begin
            words = 0;
            first_out_cycle = -1;
            repeat ($urandom_range(3)) @(negedge clk);
            d0 <= stimulus[slot * 1025][4:0];
            for (i = 0; i < 1024; i = i + 1) begin
                @(negedge clk);
                in_valid <= 1'b1;
                in_index <= i[9:0];
                in_data  <= stimulus[slot * 1025 + 1 + i];
                if (i == 0)
                    first_word_cycle = cycle;
            end
            last_word_cycle = cycle;
            @(negedge clk);
            in_valid <= 1'b0;
            in_data  <= {$urandom, $urandom};
            wait (done_count == slot + 1);
            // d0 may change once out_done is seen
            @(negedge clk);
            d0 <= $urandom;
        end
        repeat (60) @(negedge clk);
        if (dut.advance) begin
            $display("ERROR: datapath clock still enabled when idle");
            errors = errors + 1;
        end
        $fclose(out_file);
        $display("tb_delay_dft: %0d slots, %0d errors", done_count, errors);
        if (errors != 0 || done_count != slots)
            $fatal(1, "tb_delay_dft failed");
        $finish;
    end

endmodule
