// Snapshot ingest and framing
//
// The ingest takes the snapshot stream, counts beats and slots, and passes
// the beats of live slots to the beam DFT. We count the beat number at the
// port, so that the snap_ready flop can drop for the cycle after a slot ends,
// and decide in the input register whether the beat's slot is live. A good
// slot marks the transpose banks full until stage B has read them, and beat 0
// of the next snapshot waits for that.
module csip_ingest (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        snap_valid,
    output wire        snap_ready,
    input  wire [63:0] snap_data,
    input  wire        snap_last,

    input  wire        enable,
    input  wire        restart,
    input  wire [4:0]  d0,
    input  wire [3:0]  mu,
    input  wire        transpose_read_done,

    output reg         beat_valid,
    output reg  [63:0] beat_data,
    output reg  [9:0]  beat_index,

    output reg         slot_good,
    output reg  [15:0] slot_number,
    output reg  [4:0]  slot_d0,
    output reg  [3:0]  slot_mu,
    output reg         frame_error
);

    // port side beat count
    reg  [9:0] port_beat;
    reg        port_first;
    reg        port_final;
    reg        ready;

    wire accept = snap_valid & ready;
    wire port_end = accept & (snap_last | port_final);
    wire next_first = port_end | (port_first & ~accept);

    always @(posedge clk) begin
        if (rst) begin
            port_beat <= 10'd0;
            port_first <= 1'b1;
            port_final <= 1'b0;
        end else if (accept) begin
            port_beat <= port_end ? 10'd0 : port_beat + 10'd1;
            port_first <= port_end;
            port_final <= ~port_end & (port_beat == 10'd1022);
        end
    end

    // input register
    reg        in_valid;
    reg [63:0] in_data;
    reg        in_last;
    reg        in_first;
    reg        in_final;
    reg [9:0]  in_index;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= accept;
    end

    always @(posedge clk) begin
        in_data <= snap_data;
        in_last <= snap_last;
        in_first <= port_first;
        in_final <= port_final;
        in_index <= port_beat;
    end

    // framing state
    reg        live;
    reg        resync;
    reg        full;
    reg [15:0] slot_count;

    wire in_end = in_valid & (in_last | in_final);
    wire start_live = enable & ~restart & ~full & ~resync;
    wire beat_live = in_first ? start_live : live & enable & ~restart;
    wire good_end = in_end & beat_live & in_last & in_final;
    wire misframed = (in_last & ~in_final) | (in_final & ~in_last);
    wire forward = in_valid & beat_live & (in_last | ~in_final);

    always @(posedge clk) begin
        if (rst) begin
            live <= 1'b0;
            resync <= 1'b0;
            slot_count <= 16'd0;
        end else begin
            if (in_end)
                live <= 1'b0;
            else if (in_valid & in_first)
                live <= start_live;
            else
                live <= live & enable & ~restart;

            if (in_end) begin
                resync <= ~in_last;
                slot_count <= slot_count + 16'd1;
            end
        end
    end

    // The banks are never full when a live slot ends, so a good end and the
    // read-done pulse of the previous slot cannot meet.
    always @(posedge clk) begin
        if (rst)
            full <= 1'b0;
        else if (good_end)
            full <= 1'b1;
        else if (transpose_read_done)
            full <= 1'b0;
    end

    // snap_ready
    // At a slot end the framing result is not known yet, so while enabled
    // the ready drops for one cycle. The cycle after sees the result through
    // full_next.
    wire full_next = (full | good_end) & ~transpose_read_done;
    wire ready_next = ~enable | ~next_first | (~port_end & ~full_next);

    always @(posedge clk) begin
        if (rst)
            ready <= 1'b0;
        else
            ready <= ready_next;
    end

    // The ready flop clears one edge after the domain reset rises, so the
    // reset itself masks the port in that first cycle.
    assign snap_ready = ready & ~rst;

    // beat output
    wire beat_clk;

    csip_clock_gate u_beat_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (forward),
        .gclk    (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= in_data;
        beat_index <= in_index;
    end

    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= forward;
    end

    // slot configuration, taken with beat 0
    wire slot_clk;
    wire take_slot = in_valid & in_first;

    csip_clock_gate u_slot_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (take_slot),
        .gclk    (slot_clk)
    );

    always @(posedge slot_clk) begin
        if (rst) begin
            slot_number <= 16'd0;
            slot_d0 <= 5'd0;
            slot_mu <= 4'd0;
        end else begin
            slot_number <= slot_count;
            slot_d0 <= d0;
            slot_mu <= mu;
        end
    end

    // slot events
    always @(posedge clk) begin
        if (rst) begin
            slot_good <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            slot_good <= good_end;
            frame_error <= in_end & enable & ~resync & misframed;
        end
    end

endmodule
