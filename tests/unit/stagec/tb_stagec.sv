// Stage C unit testbench: history, lanes and output merge against golden.py
`timescale 1ns / 1ps

module tb_stagec #(
    parameter LANES = 4
);

    localparam PAIRS     = LANES / 2;
    localparam MAX_SLOTS = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = !clk;

    // Stimulus
    reg [63:0] words    [0:MAX_SLOTS*256-1];
    reg [27:0] config_w [0:MAX_SLOTS-1];
    reg [31:0] expected [0:MAX_SLOTS*512-1];

    reg        wr_valid    = 1'b0;
    reg [7:0]  wr_addr     = 8'd0;
    reg [63:0] wr_data     = 64'd0;
    reg [3:0]  wr_bank     = 4'd0;
    reg        clear_start = 1'b0;
    reg        c_start     = 1'b0;
    reg [3:0]  c_bank      = 4'd0;
    reg [3:0]  c_mu        = 4'd0;
    reg [15:0] c_slot      = 16'd0;
    reg        coef_ready  = 1'b0;

    wire                  clear_busy;
    wire                  c_done;
    wire                  group_start;
    wire [7:0]            group_base;
    wire [PAIRS-1:0]      rd_en;
    wire [4*PAIRS-1:0]    rd_age;
    wire [8*PAIRS-1:0]    rd_addr;
    wire [64*PAIRS-1:0]   rd_data;
    wire [PAIRS-1:0]      x0_en;
    wire [8*PAIRS-1:0]    x0_addr;
    wire [63:0]           x0_data;
    wire [LANES-1:0]      res_valid;
    wire [32*LANES-1:0]   res_data;
    wire [LANES-1:0]      lane_busy;
    wire                  coef_valid;
    wire [63:0]           coef_data;
    wire                  coef_last;

    csip_history #(.LANES(LANES)) u_history (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .wr_valid    (wr_valid),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .wr_bank     (wr_bank),
        .clear_start (clear_start),
        .clear_busy  (clear_busy),
        .c_start     (c_start),
        .c_bank      (c_bank),
        .rd_en       (rd_en),
        .rd_age      (rd_age),
        .rd_addr     (rd_addr),
        .rd_data     (rd_data),
        .x0_en       (x0_en),
        .x0_addr     (x0_addr),
        .x0_data     (x0_data)
    );

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire       lane_rd_en;
            wire [3:0] lane_rd_age;
            wire [7:0] lane_rd_addr;
            wire       lane_x0_en;
            wire [7:0] lane_x0_addr;

            csip_lane #(.LANE(l), .LANES(LANES)) u_lane (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (1'b0),
                .clear_start (clear_start),
                .c_start     (c_start),
                .c_mu        (c_mu),
                .group_start (group_start),
                .group_base  (group_base),
                .rd_en       (lane_rd_en),
                .rd_age      (lane_rd_age),
                .rd_addr     (lane_rd_addr),
                .x0_en       (lane_x0_en),
                .x0_addr     (lane_x0_addr),
                .rd_data     (rd_data[64*(l/2) +: 64]),
                .x0_data     (x0_data),
                .res_valid   (res_valid[l]),
                .res_data    (res_data[32*l +: 32]),
                .busy        (lane_busy[l])
            );

            if (l % 2 == 0) begin : g_request
                assign rd_en[l/2]           = lane_rd_en;
                assign rd_age[4*(l/2) +: 4]  = lane_rd_age;
                assign rd_addr[8*(l/2) +: 8] = lane_rd_addr;
                assign x0_en[l/2]           = lane_x0_en;
                assign x0_addr[8*(l/2) +: 8] = lane_x0_addr;
            end
        end
    endgenerate

    csip_out_merge #(.LANES(LANES)) u_out_merge (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .c_start     (c_start),
        .c_slot      (c_slot),
        .c_done      (c_done),
        .group_start (group_start),
        .group_base  (group_base),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .lane_busy   (lane_busy),
        .coef_valid  (coef_valid),
        .coef_ready  (coef_ready),
        .coef_data   (coef_data),
        .coef_last   (coef_last)
    );

    // Output sink
    integer ready_percent = 100;
    integer stall_period  = 0;
    integer cycle         = 0;
    integer errors        = 0;
    integer out_slot      = 0;
    integer out_beats     = 0;
    integer total_beats   = 0;
    reg [511:0] seen;
    reg         held_valid = 1'b0;
    reg [63:0]  held_data;
    reg         held_last;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (stall_period != 0 && ((cycle / stall_period) % 3) == 2)
            coef_ready <= 1'b0;
        else
            coef_ready <= ($urandom_range(0, 99) < ready_percent);
    end

    always @(posedge clk) begin
        if (!rst) begin
            if (held_valid
                && (!coef_valid || coef_data != held_data || coef_last != held_last)) begin
                $display("ERROR: beat changed before it was taken at cycle %0d", cycle);
                errors = errors + 1;
            end
            held_valid = coef_valid && !coef_ready;
            held_data  = coef_data;
            held_last  = coef_last;
            if (coef_valid && coef_ready) begin
                check_beat(coef_data, coef_last);
            end
        end
    end

    task check_beat(input [63:0] data, input last);
        integer c;
        reg [15:0] number;
        begin
            c = data[40:32];
            number = config_w[out_slot][19:4];
            if (data[63:48] != number || data[47:41] != 7'd0) begin
                $display("ERROR: slot %0d beat %0d header %h, expected slot %h", out_slot,
                         out_beats, data[63:32], number);
                errors = errors + 1;
            end
            if (seen[c]) begin
                $display("ERROR: slot %0d coefficient %0d twice", out_slot, c);
                errors = errors + 1;
            end
            seen[c] = 1'b1;
            if (data[31:0] !== expected[out_slot*512 + c]) begin
                if (errors < 20)
                    $display("ERROR: slot %0d c %0d got %h expected %h", out_slot, c, data[31:0],
                             expected[out_slot*512 + c]);
                errors = errors + 1;
            end
            out_beats   = out_beats + 1;
            total_beats = total_beats + 1;
            if (last != (out_beats == 512)) begin
                $display("ERROR: slot %0d coef_last %0d on beat %0d", out_slot, last, out_beats);
                errors = errors + 1;
            end
            if (out_beats == 512) begin
                out_slot  = out_slot + 1;
                out_beats = 0;
                seen      = 512'd0;
            end
        end
    endtask

    // Stimulus
    integer slots;
    integer slot;
    integer address;
    integer start_cycle;
    integer stage_c_cycles;
    integer expected_groups;
    reg [1023:0] data_dir;

    initial begin
        if (!$value$plusargs("data=%s", data_dir))
            data_dir = "build/stagec/data";
        if (!$value$plusargs("slots=%d", slots))
            slots = 16;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 100;
        if (!$value$plusargs("stall=%d", stall_period))
            stall_period = 0;
        $readmemh({data_dir, "/words.hex"}, words);
        $readmemh({data_dir, "/config.hex"}, config_w);
        $readmemh({data_dir, "/expected.hex"}, expected);
        seen = 512'd0;
        expected_groups = ((511 / LANES + 1) + 6) / 7;

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        clear_start <= 1'b1;
        @(posedge clk);
        clear_start <= 1'b0;
        @(posedge clk);
        while (clear_busy)
            @(posedge clk);

        for (slot = 0; slot < slots; slot = slot + 1) begin
            // A reset drops what the merge still holds, so it waits for the earlier slots.
            if (config_w[slot][27:24] == 4'd2) begin
                while (total_beats < slot * 512)
                    @(posedge clk);
                rst <= 1'b1;
                repeat (3) @(posedge clk);
                rst <= 1'b0;
                @(posedge clk);
            end
            if (config_w[slot][27:24] != 4'd0) begin
                clear_start <= 1'b1;
                @(posedge clk);
                clear_start <= 1'b0;
                @(posedge clk);
                while (clear_busy)
                    @(posedge clk);
                if (config_w[slot][27:24] == 4'd2)
                    $display("slot %0d after a reset and a clear", slot);
                else
                    $display("slot %0d after a clear", slot);
            end
            wr_bank <= config_w[slot][3:0];
            @(posedge clk);
            for (address = 0; address < 256; address = address + 1) begin
                wr_valid <= 1'b1;
                wr_addr  <= address;
                wr_data  <= words[slot*256 + address];
                @(posedge clk);
            end
            wr_valid <= 1'b0;
            @(posedge clk);
            c_start <= 1'b1;
            c_bank  <= config_w[slot][3:0];
            c_mu    <= config_w[slot][23:20];
            c_slot  <= config_w[slot][19:4];
            @(posedge clk);
            c_start <= 1'b0;
            start_cycle = cycle;
            @(posedge clk);
            while (!c_done)
                @(posedge clk);
            stage_c_cycles = cycle - start_cycle;
            $display("slot %0d mu %0d stage C %0d cycles (%0d groups of 168 = %0d)", slot,
                     config_w[slot][23:20], stage_c_cycles, expected_groups, expected_groups * 168);
        end

        while (total_beats < slots * 512 && cycle < start_cycle + 200000)
            @(posedge clk);
        if (total_beats != slots * 512) begin
            $display("ERROR: %0d beats received, %0d expected", total_beats, slots * 512);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS stagec LANES=%0d slots=%0d ready=%0d stall=%0d", LANES, slots,
                     ready_percent, stall_period);
        else
            $display("FAIL stagec LANES=%0d errors=%0d", LANES, errors);
        $finish;
    end

endmodule
