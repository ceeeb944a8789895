// Unit bench of csip_transpose: scattered writes, then full read sequences
`timescale 1ns / 1ps
module tb_transpose;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg scan_en = 1'b0;
    reg wr_valid = 1'b0;
    reg [9:0] wr_addr = 10'd0;
    reg [63:0] wr_data = 64'd0;
    reg rd_start = 1'b0;
    wire rd_valid;
    wire [9:0] rd_index;
    wire [63:0] rd_data;
    wire rd_done;

    reg [63:0] expected [0:1023];
    integer order [0:1023];
    integer errors = 0;
    integer next_index = 0;
    integer done_count = 0;
    integer last_valid_cycle = -10;
    integer start_cycle = 0;
    integer cycle = 0;
    integer slot;
    integer i;
    integer j;
    integer swap;
    integer collide;

    csip_transpose dut (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .wr_valid (wr_valid),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data),
        .rd_start (rd_start),
        .rd_valid (rd_valid),
        .rd_index (rd_index),
        .rd_data  (rd_data),
        .rd_done  (rd_done)
    );

    always #0.58 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rd_valid) begin
            if (next_index == 0 && cycle != start_cycle + 3) begin
                $display("ERROR: first word %0d cycles after rd_start", cycle - start_cycle);
                errors = errors + 1;
            end
            if (next_index != 0 && cycle != last_valid_cycle + 1) begin
                $display("ERROR: gap before word %0d", next_index);
                errors = errors + 1;
            end
            if (rd_index != next_index[9:0] || rd_data !== expected[next_index]) begin
                $display("ERROR: word %0d: index %0d data %h, expected %h",
                         next_index, rd_index, rd_data, expected[next_index]);
                errors = errors + 1;
            end
            last_valid_cycle = cycle;
            next_index = next_index + 1;
        end
        if (rd_done) begin
            done_count = done_count + 1;
            if (next_index != 1024 || cycle != last_valid_cycle + 1) begin
                $display("ERROR: rd_done after %0d words", next_index);
                errors = errors + 1;
            end
        end
    end

    initial begin
        if (!$value$plusargs("collide=%d", collide))
            collide = 0;
        // Inputs change on the falling edge, because a bench process woken on
        // the rising edge races the gated datapath clock in Verilator.
        repeat (4) @(negedge clk);
        rst <= 1'b0;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            for (i = 0; i < 1024; i = i + 1)
                order[i] = i;
            for (i = 1023; i > 0; i = i - 1) begin
                j = $urandom_range(i);
                swap = order[i];
                order[i] = order[j];
                order[j] = swap;
            end
            for (i = 0; i < 1024; i = i + 1) begin
                @(negedge clk);
                if (slot == 1 && $urandom_range(3) == 0) begin
                    wr_valid <= 1'b0;
                    @(negedge clk);
                end
                wr_valid <= 1'b1;
                wr_addr <= order[i][9:0];
                wr_data <= {$urandom, $urandom};
                @(posedge clk);
                expected[order[i]] = wr_data;
            end
            @(negedge clk);
            wr_valid <= 1'b0;
            repeat (slot) @(negedge clk);
            rd_start <= 1'b1;
            next_index = 0;
            @(posedge clk);
            start_cycle = cycle;
            @(negedge clk);
            rd_start <= 1'b0;
            // A second pulse during a read must not restart it
            if (slot == 2) begin
                repeat (100) @(negedge clk);
                rd_start <= 1'b1;
                @(negedge clk);
                rd_start <= 1'b0;
            end
            if (collide != 0) begin
                repeat (50) @(negedge clk);
                wr_valid <= 1'b1;
                wr_addr <= 10'd60;
                @(negedge clk);
                wr_valid <= 1'b0;
            end
            wait (done_count == slot + 1);
            repeat (3) @(negedge clk);
        end
        repeat (20) @(negedge clk);
        if (done_count != 3) begin
            $display("ERROR: %0d read sequences finished", done_count);
            errors = errors + 1;
        end
        $display("tb_transpose: %0d read sequences, %0d errors", done_count, errors);
        if (errors != 0)
            $fatal(1, "tb_transpose failed");
        $finish;
    end

endmodule
