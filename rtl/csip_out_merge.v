// Output merge and stage C group control
//
// The lanes run in lockstep, so a result of every lane arrives in the same cycle; we store the
// LANES results as one row, and the output reads a row beat by beat in lane order, which makes c
// simply the beat count of the slot. A lane keeps a finished group's results in its accumulator
// ring until the next group_start, so every group_start reserves the rows of the group before it,
// and a closing group_start with base 255 drains the slot's last group.
module csip_out_merge #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire                c_start,
    input  wire [15:0]         c_slot,
    output reg                 c_done,
    output reg                 group_start,
    output reg  [7:0]          group_base,
    input  wire [LANES-1:0]    res_valid,
    input  wire [32*LANES-1:0] res_data,
    input  wire [LANES-1:0]    lane_busy,
    output reg                 coef_valid,
    input  wire                coef_ready,
    output reg  [63:0]         coef_data,
    output reg                 coef_last
);

    // Lane 0 has the most coefficients, so its count sets the number of rows and groups.
    localparam COUNT = 511 / LANES + 1;
    localparam ROWS  = 7;

    localparam [8:0] COUNT_M = COUNT;
    localparam [4:0] ROWS_N  = ROWS;

    // Group sequencing
    reg       slot_active;
    reg [8:0] next_base;
    reg [7:0] gap;
    reg [4:0] committed;
    reg [4:0] owed_rows;
    reg       closed;

    wire [8:0] remaining   = COUNT_M - next_base;
    wire [4:0] group_rows  = (remaining >= 9'd7) ? 5'd7 : remaining[4:0];
    wire       groups_left = (next_base < COUNT_M);
    wire       room        = (ROWS_N - committed) >= owed_rows;
    wire       may_start   = slot_active && (gap == 8'd0) && !group_start && room;
    wire       start_group = may_start && groups_left;
    wire       close_slot  = may_start && !groups_left && !closed;
    wire       lanes_idle  = !(|lane_busy);
    wire       finish_slot = slot_active && closed && !group_start && lanes_idle;

    // Row store, a shift FIFO with its head in row 0
    localparam ROW_W = 32 * LANES;

    wire [ROW_W*ROWS-1:0] rows;
    reg  [ROWS-1:0]       row_valid;
    reg                   head_done;
    reg  [2:0]            read_lane;
    reg  [8:0]            beat;

    wire            row_write  = res_valid[0];
    wire            head_ready = row_valid[0] && !head_done;
    wire [ROWS-1:0] row_load;
    wire [ROWS-1:0] row_leave;

    // Output stage and the beat behind it
    reg        pre_valid;
    reg [31:0] pre_data;
    reg [8:0]  pre_index;
    reg        pre_last;
    reg [15:0] pre_slot;

    wire load_out = pre_valid && (!coef_valid || coef_ready);
    wire load_pre = head_ready && (!pre_valid || load_out);
    wire row_done = load_pre && ((read_lane == LANES - 1) || (beat == 9'd511));

    // Slot numbers of at most two slots in the store
    reg [15:0] slot_queue [0:1];
    reg        slot_write;
    reg        slot_read;
    reg [1:0]  slot_count;

    always @(posedge clk) begin
        if (rst) begin
            slot_active <= 1'b0;
            next_base   <= 9'd0;
            gap         <= 8'd0;
            group_start <= 1'b0;
            group_base  <= 8'd0;
            c_done      <= 1'b0;
            owed_rows   <= 5'd0;
            closed      <= 1'b0;
        end else begin
            group_start <= start_group || close_slot;
            c_done      <= finish_slot;
            if (start_group || close_slot) begin
                group_base <= start_group ? next_base[7:0] : 8'd255;
                owed_rows  <= start_group ? group_rows : 5'd0;
            end
            if (start_group) begin
                next_base <= next_base + 9'd7;
                gap       <= 8'd167;
            end else if (gap != 8'd0) begin
                gap <= gap - 8'd1;
            end
            if (close_slot)
                closed <= 1'b1;
            if (c_start) begin
                slot_active <= 1'b1;
                next_base   <= 9'd0;
                closed      <= 1'b0;
            end else if (finish_slot) begin
                slot_active <= 1'b0;
            end
        end
    end

    wire [4:0] rows_reserved = (start_group || close_slot) ? owed_rows : 5'd0;
    wire [4:0] rows_freed    = row_done ? 5'd1 : 5'd0;

    always @(posedge clk) begin
        if (rst)
            committed <= 5'd0;
        else
            committed <= committed + rows_reserved - rows_freed;
    end

    // A row moves down when the row below is empty or moving, so every row has a single source
    // and the FIFO needs no write or read multiplexer. The head leaves one cycle after its last
    // beat, which keeps coef_ready out of the shift chain.
    assign row_leave[0] = head_done;

    genvar r;
    generate
        for (r = 0; r < ROWS; r = r + 1) begin : g_row
            wire             source_valid;
            wire [ROW_W-1:0] source_data;
            wire             row_clk;
            reg  [ROW_W-1:0] data;

            if (r == ROWS - 1) begin : g_tail
                assign source_valid = row_write;
                assign source_data  = res_data;
            end else begin : g_inner
                assign source_valid = row_valid[r + 1];
                assign source_data  = rows[ROW_W*(r + 1) +: ROW_W];
                assign row_leave[r + 1] = row_load[r];
            end

            assign row_load[r] = source_valid && (!row_valid[r] || row_leave[r]);

            csip_clock_gate u_gate (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .en      (row_load[r]),
                .gclk    (row_clk)
            );

            always @(posedge row_clk)
                data <= source_data;

            assign rows[ROW_W*r +: ROW_W] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            row_valid <= {ROWS{1'b0}};
            head_done <= 1'b0;
            read_lane <= 3'd0;
            beat      <= 9'd0;
        end else begin
            row_valid <= row_load | (row_valid & ~row_leave);
            head_done <= row_done;
            if (row_done)
                read_lane <= 3'd0;
            else if (load_pre)
                read_lane <= read_lane + 3'd1;
            if (load_pre)
                beat <= (beat == 9'd511) ? 9'd0 : beat + 9'd1;
        end
    end

    // Slot queue
    wire slot_leaves = load_pre && (beat == 9'd511);

    always @(posedge clk) begin
        if (rst) begin
            slot_write <= 1'b0;
            slot_read  <= 1'b0;
            slot_count <= 2'd0;
        end else begin
            if (c_start)
                slot_write <= !slot_write;
            if (slot_leaves)
                slot_read <= !slot_read;
            slot_count <= slot_count + (c_start ? 2'd1 : 2'd0) - (slot_leaves ? 2'd1 : 2'd0);
        end
    end

    always @(posedge clk) begin
        if (c_start)
            slot_queue[slot_write] <= c_slot;
    end

    // Output pipeline
    wire [ROW_W-1:0] head_row = rows[ROW_W-1:0];

    always @(posedge clk) begin
        if (rst) begin
            pre_valid  <= 1'b0;
            pre_last   <= 1'b0;
            coef_valid <= 1'b0;
            coef_last  <= 1'b0;
        end else begin
            if (load_pre) begin
                pre_valid <= 1'b1;
                pre_last  <= (beat == 9'd511);
            end else if (load_out) begin
                pre_valid <= 1'b0;
            end
            if (load_out) begin
                coef_valid <= 1'b1;
                coef_last  <= pre_last;
            end else if (coef_ready) begin
                coef_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load_pre) begin
            pre_data  <= head_row[32*read_lane +: 32];
            pre_index <= beat;
            pre_slot  <= slot_queue[slot_read];
        end
        if (load_out)
            coef_data <= {pre_slot, 7'd0, pre_index, pre_data};
    end

    // Checks
    integer lane;
    integer rows_held;
    integer held_index;

    always @(*) begin
        rows_held = head_ready ? 1 : 0;
        for (held_index = 1; held_index < ROWS; held_index = held_index + 1)
            if (row_valid[held_index])
                rows_held = rows_held + 1;
    end

    always @(posedge clk) begin
        if (!rst) begin
            for (lane = 1; lane < LANES; lane = lane + 1) begin
                assert (!res_valid[lane] || res_valid[0])
                    else $error("lane %0d result without lane 0", lane);
            end
            assert (!row_write || row_load[ROWS-1])
                else $error("output store overflow");
            assert (committed >= rows_held)
                else $error("output store holds a row that was not reserved");
            assert (!(c_start && slot_active))
                else $error("stage C started during stage C");
            assert (!(c_start && (slot_count == 2'd2)))
                else $error("output slot queue overflow");
            assert (!(load_pre && (slot_count == 2'd0)))
                else $error("output beat without a slot");
        end
    end

endmodule
