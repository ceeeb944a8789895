// csip against the reference model's vectors, one LANES value a build
`timescale 1ps / 1ps

module lanes_tb;

    parameter int LANES = 4;
    parameter int MAX_RECORDS = 1 << 18;
    parameter int MAX_SLOTS = 256;
    parameter int STALL_LIMIT = 400000;
    parameter int REPORT_LIMIT = 10;

    localparam int COEFFICIENTS = 512;
    localparam int MAX_BEATS = MAX_SLOTS * COEFFICIENTS;

    localparam logic [3:0] OP_BEAT = 4'h0;
    localparam logic [3:0] OP_IDLE = 4'h1;
    localparam logic [3:0] OP_WRITE = 4'h2;
    localparam logic [3:0] OP_READ = 4'h3;
    localparam logic [3:0] OP_DRAIN = 4'h4;
    localparam logic [3:0] OP_MAIN_RESET = 4'h5;
    localparam logic [3:0] OP_APB_RESET = 4'h6;
    localparam logic [3:0] OP_READY = 4'h7;
    localparam logic [3:0] OP_FRAMES = 4'h8;
    localparam logic [3:0] OP_END = 4'hf;

    // Clocks and resets
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    always #581 clk = ~clk;
    always #5000 pclk = ~pclk;

    // Device under test
    logic        snap_valid = 1'b0;
    logic        snap_ready;
    logic [63:0] snap_data = '0;
    logic        snap_last = 1'b0;
    logic        coef_valid;
    logic        coef_ready = 1'b0;
    logic [63:0] coef_data;
    logic        coef_last;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [3:0]  apb_pstrb = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] scan_out;

    csip #(.LANES(LANES)) dut (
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

    // Vectors
    logic [79:0] stim [0:MAX_RECORDS-1];
    logic [63:0] expected [0:MAX_BEATS-1];
    logic [31:0] meta [0:1];
    string       vectors;
    int          record_count;
    int          slot_count;

    int errors = 0;
    int reported = 0;

    function automatic void fail(input string message);
        errors++;
        if (reported < REPORT_LIMIT) begin
            reported++;
            $display("lanes %0d: ERROR at %0t ps: %s", LANES, $time, message);
        end
    endfunction

    // Handshake monitors
    logic snap_taken = 1'b0;
    logic apb_done = 1'b0;
    logic [31:0] apb_read_data;
    logic apb_read_error;

    always @(posedge clk) begin
        snap_taken <= snap_valid & snap_ready;
    end

    always @(posedge pclk) begin
        apb_done <= apb_psel & apb_penable & apb_pready;
        apb_read_data <= apb_prdata;
        apb_read_error <= apb_pslverr;
    end

    // Input framing as the block must count it
    int  beat_count = 0;
    bit  ready_must_hold = 1'b0;

    always @(posedge clk) begin
        if (rst_n && ready_must_hold && !snap_ready)
            fail("snap_ready fell within a snapshot");
        if (!rst_n) begin
            beat_count <= 0;
            ready_must_hold <= 1'b0;
        end else if (snap_valid && snap_ready) begin
            if (snap_last || beat_count == 1023) begin
                beat_count <= 0;
                ready_must_hold <= 1'b0;
            end else begin
                beat_count <= beat_count + 1;
                ready_must_hold <= 1'b1;
            end
        end
    end

    // Output check: a set of 512 beats per slot, in slot order
    bit          seen [0:COEFFICIENTS-1];
    int          slots_done = 0;
    int          slot_beats = 0;
    int          beats_total = 0;
    int          extra_beats = 0;
    int          idle_cycles = 0;
    int          reset_edges = 0;
    logic        held_valid = 1'b0;
    logic [63:0] held_data;
    logic        held_last;

    always @(posedge clk) begin
        if (held_valid && rst_n) begin
            if (!coef_valid)
                fail("coef_valid dropped before the beat was taken");
            else if (coef_data !== held_data || coef_last !== held_last)
                fail($sformatf("coef_data changed while held: %016x to %016x", held_data, coef_data));
        end
        held_valid <= rst_n && coef_valid && !coef_ready;
        held_data <= coef_data;
        held_last <= coef_last;

        // The domain reset follows rst_n after two edges, and a flop cleared by it one edge later.
        reset_edges <= rst_n ? 0 : reset_edges + 1;
        if (reset_edges >= 3 && coef_valid)
            fail("coef_valid high in reset");

        idle_cycles <= idle_cycles + 1;
        if (rst_n && coef_valid && coef_ready) begin
            idle_cycles <= 0;
            beats_total <= beats_total + 1;
            check_beat(coef_data, coef_last);
        end
    end

    task automatic check_beat(input logic [63:0] data, input logic last);
        int c;
        int base;
        logic [63:0] want;
        c = int'(data[40:32]);
        if (slots_done >= slot_count) begin
            extra_beats++;
            fail($sformatf("beat %016x after the last expected slot", data));
            return;
        end
        base = slots_done * COEFFICIENTS;
        want = expected[base + c];
        if (data[63:48] !== want[63:48]) begin
            fail($sformatf("slot %0d (predicted %0d): beat %016x is of slot %0d after %0d of 512 beats",
                           slots_done, want[63:48], data, data[63:48], slot_beats));
        end else if (data[47:41] !== 7'b0) begin
            fail($sformatf("beat %016x has nonzero bits 47:41", data));
        end else if (seen[c]) begin
            fail($sformatf("slot %0d: c = %0d twice (%016x)", want[63:48], c, data));
        end else if (data !== want) begin
            fail($sformatf("slot %0d c = %0d: got I %0d Q %0d, model I %0d Q %0d",
                           want[63:48], c, $signed(data[15:0]), $signed(data[31:16]),
                           $signed(want[15:0]), $signed(want[31:16])));
        end
        seen[c] = 1'b1;
        slot_beats++;
        if (last !== (slot_beats == COEFFICIENTS))
            fail($sformatf("slot %0d: coef_last = %0d on beat %0d of 512", want[63:48], last, slot_beats));
        if (slot_beats == COEFFICIENTS) begin
            for (int i = 0; i < COEFFICIENTS; i++)
                seen[i] = 1'b0;
            slot_beats = 0;
            slots_done++;
        end
    endtask

    // Output backpressure
    int          ready_percent = 100;
    logic [31:0] lfsr = 32'h1234_5678;

    always @(negedge clk) begin
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        coef_ready <= (ready_percent >= 100) || (int'(lfsr[15:0]) % 100 < ready_percent);
    end

    // Drivers
    task automatic send_beat(input logic [63:0] data, input logic last);
        int stalled;
        snap_data = data;
        snap_last = last;
        snap_valid = 1'b1;
        stalled = 0;
        do begin
            @(negedge clk);
            stalled++;
            if (stalled == STALL_LIMIT) begin
                fail("snap_ready stayed low");
                finish_run();
            end
        end while (!snap_taken);
        snap_valid = 1'b0;
    endtask

    task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb);
        int waited;
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = data;
        apb_pstrb = write ? strb : 4'b0000;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(negedge pclk);
            waited++;
            if (waited == 1000) begin
                fail($sformatf("APB transfer to %03x never completed", addr));
                finish_run();
            end
        end while (!apb_done);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
        apb_transfer(1'b1, addr, data, strb);
        if (apb_read_error)
            fail($sformatf("APB write to %03x got pslverr", addr));
    endtask

    task automatic apb_check(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask);
        apb_transfer(1'b0, addr, 32'h0, 4'h0);
        if (apb_read_error)
            fail($sformatf("APB read of %03x got pslverr", addr));
        else if ((apb_read_data & mask) !== (want & mask))
            fail($sformatf("APB read of %03x: %08x, model %08x under mask %08x",
                           addr, apb_read_data, want, mask));
    endtask

    task automatic wait_slots(input int count);
        while (slots_done < count) begin
            @(negedge clk);
            if (idle_cycles > STALL_LIMIT) begin
                fail($sformatf("no output for %0d cycles with %0d of %0d slots out",
                               STALL_LIMIT, slots_done, count));
                finish_run();
            end
        end
    endtask

    // The run stops at the end of the current time step, so the task blocks after $finish
    // to keep the caller from going on with later records.
    task automatic finish_run();
        if (errors == 0 && slots_done == slot_count && extra_beats == 0) begin
            $display("lanes %0d: PASS %s: %0d slots, %0d beats", LANES, vectors, slots_done, beats_total);
            $finish;
        end else begin
            $display("lanes %0d: FAIL %s: %0d errors, %0d of %0d slots out", LANES, vectors, errors,
                     slots_done, slot_count);
            $fatal(1);
        end
        forever
            @(negedge clk);
    endtask

    // Record player
    initial begin
        logic [79:0] record;
        logic [3:0]  op;
        logic [11:0] aux;
        logic [63:0] data;

        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("lanes %0d: FAIL no +vectors=PREFIX", LANES);
            $fatal(1);
        end
        $readmemh({vectors, ".meta"}, meta);
        record_count = int'(meta[0]);
        slot_count = int'(meta[1]);
        if (record_count < 1 || record_count > MAX_RECORDS || slot_count > MAX_SLOTS) begin
            $display("lanes %0d: FAIL %s: %0d records and %0d slots do not fit", LANES, vectors,
                     record_count, slot_count);
            $fatal(1);
        end
        $readmemh({vectors, ".stim"}, stim, 0, record_count - 1);
        if (slot_count > 0)
            $readmemh({vectors, ".expect"}, expected, 0, slot_count * COEFFICIENTS - 1);
        for (int i = 0; i < COEFFICIENTS; i++)
            seen[i] = 1'b0;

        // Each domain reset comes out of a synchronizer without reset, so it is unknown for
        // its first two edges. RTL assertions start only once both have settled.
        $assertoff;
        repeat (10) @(negedge pclk);
        $asserton;
        presetn = 1'b1;
        repeat (7) @(negedge clk);
        rst_n = 1'b1;
        repeat (100) @(negedge pclk);
        apb_check(12'h010, 32'h4353_0001 + 256 * LANES, 32'hffff_ffff);
        apb_check(12'h00c, 32'h0000_0000, 32'h0000_0001);

        for (int index = 0; index < record_count; index++) begin
            record = stim[index];
            op = record[79:76];
            aux = record[75:64];
            data = record[63:0];
            case (op)
                OP_BEAT: send_beat(data, aux[0]);
                OP_IDLE: repeat (int'(data)) @(negedge clk);
                OP_WRITE: apb_write(aux, data[31:0], data[35:32]);
                OP_READ: apb_check(aux, data[31:0], data[63:32]);
                OP_DRAIN: wait_slots(int'(data));
                OP_MAIN_RESET: begin
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (int'(data)) @(negedge clk);
                    rst_n = 1'b1;
                end
                OP_APB_RESET: begin
                    @(negedge pclk);
                    presetn = 1'b0;
                    repeat (int'(data)) @(negedge pclk);
                    presetn = 1'b1;
                end
                OP_READY: ready_percent = int'(data);
                OP_FRAMES: for (longint i = 0; i < longint'(data); i++) send_beat(64'h0, 1'b1);
                OP_END: begin
                    wait_slots(slot_count);
                    repeat (2000) @(negedge clk);
                    finish_run();
                end
                default: begin
                    fail($sformatf("unknown record %020x", record));
                    finish_run();
                end
            endcase
        end
        fail("vectors end without an end record");
        finish_run();
    end

endmodule
