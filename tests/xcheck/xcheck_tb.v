// Four-state reset check of the whole block
`timescale 1ps / 1ps

module xcheck_tb;

    parameter LANES = 4;

    // Both resets are held for the specification's minimum of 50 ns from
    // power-up, and every clock gate enable is forced closed until both
    // domain resets have ended, so gated flops can only see the reset
    // through the gate's own reset path.
    localparam RESET_PS = 50000;
    localparam SLOT_TIMEOUT = 20000;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    always #581 clk = ~clk;
    always #5000 pclk = ~pclk;

    reg         snap_valid = 1'b0;
    reg  [63:0] snap_data = 64'd0;
    reg         snap_last = 1'b0;
    reg         coef_ready = 1'b1;
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [11:0] apb_paddr = 12'd0;
    reg  [31:0] apb_pwdata = 32'd0;
    reg  [3:0]  apb_pstrb = 4'd0;
    wire        snap_ready;
    wire        coef_valid;
    wire [63:0] coef_data;
    wire        coef_last;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [15:0] scan_out;

    csip #(
        .LANES (LANES)
    ) dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .snap_valid  (snap_valid),
        .snap_ready  (snap_ready),
        .snap_data   (snap_data),
        .snap_last   (snap_last),
        .coef_valid  (coef_valid),
        .coef_ready  (coef_ready),
        .coef_data   (coef_data),
        .coef_last   (coef_last),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (3'b000),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (16'h0000),
        .scan_out    (scan_out)
    );

    integer errors = 0;
    integer gates = 0;
    integer macros = 0;
    integer writes_after_clear = 0;
    integer coefficients = 0;
    integer slots_out = 0;

    // phases, set by the stimulus below
    reg main_in_reset = 1'b0;
    reg apb_in_reset = 1'b0;
    reg clear_seen = 1'b0;
    reg gates_forced = 1'b1;

    // main domain reset seen by its flops
    always @(posedge clk) begin
        if (dut.rst === 1'b1)
            main_in_reset <= 1'b1;
        if (dut.clear_start === 1'b1)
            clear_seen <= 1'b1;
    end

    always @(posedge pclk) begin
        if (dut.prst === 1'b1)
            apb_in_reset <= 1'b1;
    end

    // control outputs, from the first edge after each domain reset is seen
    always @(posedge clk) begin
        if (main_in_reset) begin
            if (snap_ready !== 1'b0 && snap_ready !== 1'b1) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t snap_ready is %b", $time, snap_ready);
            end
            if (coef_valid !== 1'b0 && coef_valid !== 1'b1) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t coef_valid is %b", $time, coef_valid);
            end
            if (coef_last !== 1'b0 && coef_last !== 1'b1) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t coef_last is %b", $time, coef_last);
            end
            if (dut.rst === 1'b1 && (snap_ready !== 1'b0 || coef_valid !== 1'b0)) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t snap_ready %b coef_valid %b in reset", $time, snap_ready, coef_valid);
            end
        end
    end

    // output beats of the one snapshot
    always @(posedge clk) begin
        if (main_in_reset && coef_valid === 1'b1 && coef_ready) begin
            coefficients = coefficients + 1;
            if (^coef_data === 1'bx) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t coef_data is %h", $time, coef_data);
            end
            if (coef_last === 1'b1)
                slots_out = slots_out + 1;
        end
    end

    always @(posedge pclk) begin
        if (apb_in_reset) begin
            if (apb_pready !== 1'b0 && apb_pready !== 1'b1) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t apb_pready is %b", $time, apb_pready);
            end
            if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t apb_pslverr is %b", $time, apb_pslverr);
            end
            if (dut.prst === 1'b1 && (apb_pready !== 1'b0 || apb_prdata !== 32'd0 || apb_pslverr !== 1'b0)) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t APB outputs not at rest in reset", $time);
            end
        end
    end

    // clock gate forces and SRAM write monitors, one per instance
    `include "xcheck_instances.vh"

    // APB access
    reg [31:0] read_value;
    reg        read_error;

    task apb_access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        begin
            @(posedge pclk);
            #1;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            apb_pstrb = 4'hf;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
            @(posedge pclk);
            while (apb_pready !== 1'b1)
                @(posedge pclk);
            read_value = apb_prdata;
            read_error = apb_pslverr;
            #1;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
        end
    endtask

    task expect_read;
        input [11:0] address;
        input [31:0] mask;
        input [31:0] value;
        begin
            apb_access(1'b0, address, 32'd0);
            if (read_error !== 1'b0 || (read_value & mask) !== value) begin
                errors = errors + 1;
                $display("XCHECK FAIL %0t read 0x%h gave %h error %b", $time, address, read_value, read_error);
            end
        end
    endtask

    // one snapshot of known samples, a beat in every cycle
    task send_snapshot;
        integer beat;
        begin
            beat = 0;
            @(negedge clk);
            while (beat < 1024) begin
                snap_valid = 1'b1;
                snap_data = {beat[15:0] ^ 16'h1234, beat[15:0], ~beat[15:0], beat[15:0] + 16'd7};
                snap_last = (beat == 1023);
                @(posedge clk);
                if (snap_ready === 1'b1)
                    beat = beat + 1;
                @(negedge clk);
            end
            snap_valid = 1'b0;
            snap_last = 1'b0;
        end
    endtask

    integer wait_cycles;

    // Both synchronizers start in reset. Left at x, they would give an x
    // reset for two cycles, in which "if (rst)" takes its else branch and
    // clears registers that have no reset of their own.
    initial begin
        dut.u_rst_sync.stage1 = 1'b0;
        dut.u_rst_sync.stage2 = 1'b0;
        dut.u_prst_sync.stage1 = 1'b0;
        dut.u_prst_sync.stage2 = 1'b0;
    end

    initial begin
        #(RESET_PS);
        rst_n = 1'b1;
        presetn = 1'b1;

        wait (dut.rst === 1'b0 && dut.prst === 1'b0);
        @(negedge clk);
        gates_forced = 1'b0;

        // an access in the first cycle after the APB reset, then the
        // enable, which takes one more history clear
        expect_read(12'h010, 32'hffff_ffff, 32'h4353_0001 + 256 * LANES);
        apb_access(1'b1, 12'h000, 32'd1);
        expect_read(12'h000, 32'hffff_ffff, 32'd1);

        wait_cycles = 0;
        while (dut.u_seq.status_busy !== 1'b0 || wait_cycles < 600) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        expect_read(12'h00C, 32'h0000_00f7, 32'd0);

        send_snapshot;
        wait_cycles = 0;
        while (slots_out == 0 && wait_cycles < SLOT_TIMEOUT) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (100) @(posedge clk);
        if (slots_out != 1 || coefficients != 512) begin
            errors = errors + 1;
            $display("XCHECK FAIL %0d slots and %0d coefficients out, expected 1 and 512", slots_out, coefficients);
        end
        expect_read(12'h00C, 32'hffff_00f7, 32'h0000_0010);

        if (!clear_seen) begin
            errors = errors + 1;
            $display("XCHECK FAIL no history clear after reset");
        end
        if (gates == 0 || macros == 0) begin
            errors = errors + 1;
            $display("XCHECK FAIL no clock gate or SRAM found");
        end
        $display("XCHECK %0d clock gates forced closed, %0d SRAMs watched, %0d writes after the first clear", gates, macros, writes_after_clear);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d errors", errors);
        $finish;
    end

endmodule
