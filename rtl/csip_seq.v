// Slot sequencer
//
// The sequencer takes each good slot through stages B and C, one slot at a
// time. A good slot waits in the pending register until the beam DFT has
// written its last transpose word and the previous slot has left stage C,
// and then carries its D0, MU and slot number through both stages. A restart
// request is attached to the next good slot, so the clear runs after stages
// B and C of every earlier slot and before stage B of the next one.
module csip_seq (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        enable,
    input  wire        restart,

    input  wire        slot_good,
    input  wire [15:0] slot_number,
    input  wire [4:0]  slot_d0,
    input  wire [3:0]  slot_mu,
    input  wire        frame_error,

    input  wire        beam_last,
    output reg         rd_start,
    output reg  [4:0]  dft_d0,
    input  wire        dft_done,
    output reg  [3:0]  wr_bank,

    output reg         clear_start,
    input  wire        clear_busy,

    output reg         c_start,
    output wire [3:0]  c_bank,
    output reg  [3:0]  c_mu,
    output reg  [15:0] c_slot,
    input  wire        c_done,

    output wire        status_busy,
    output reg  [3:0]  status_fill,
    output wire [15:0] status_slot,
    output reg         status_frame_error
);

    localparam IDLE       = 3'd0;
    localparam CLEAR_ARM  = 3'd1;
    localparam CLEAR_WAIT = 3'd2;
    localparam STAGE_B    = 3'd3;
    localparam STAGE_C    = 3'd4;

    reg [2:0] state;

    // restart requests
    reg  enable_seen;
    wire enable_rise = enable & ~enable_seen;
    wire restart_new = restart | enable_rise | frame_error;

    always @(posedge clk) begin
        if (rst)
            enable_seen <= 1'b0;
        else
            enable_seen <= enable;
    end

    // pending slot
    reg        pending;
    reg        pending_written;
    reg        pending_clear;
    reg [15:0] pending_slot;
    reg [4:0]  pending_d0;
    reg [3:0]  pending_mu;

    // history
    reg [3:0] pointer;
    reg [3:0] fill;
    reg [4:0] history_d0;
    reg       history_d0_valid;
    reg       restart_wanted;

    wire d0_changed = history_d0_valid & (pending_d0 != history_d0);
    wire pending_ready = pending & pending_written;
    // A request that arrives while a slot is pending belongs after that
    // slot, so only the slot's own flag or a new D0 clears ahead of it.
    wire go_clear = (state == IDLE) &
                    ((restart_wanted & ~pending) |
                     (pending_ready & (pending_clear | d0_changed)));
    wire go_b = (state == IDLE) & pending_ready & ~pending_clear & ~d0_changed;

    always @(posedge clk) begin
        if (rst) begin
            restart_wanted <= 1'b1;
            pending <= 1'b0;
            pending_written <= 1'b0;
            pending_clear <= 1'b0;
        end else begin
            if (slot_good) begin
                pending <= 1'b1;
                pending_clear <= restart_wanted & ~go_clear;
                restart_wanted <= restart_new;
            end else begin
                if (go_clear & ~pending)
                    restart_wanted <= restart_new;
                else
                    restart_wanted <= restart_wanted | restart_new;
                if (go_clear)
                    pending_clear <= 1'b0;
                if (go_b)
                    pending <= 1'b0;
            end

            if (go_b)
                pending_written <= 1'b0;
            else if (beam_last)
                pending_written <= 1'b1;
        end
    end

    wire pending_clk;

    csip_clock_gate u_pending_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (slot_good),
        .gclk    (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (rst) begin
            pending_slot <= 16'd0;
            pending_d0 <= 5'd0;
            pending_mu <= 4'd0;
        end else begin
            pending_slot <= slot_number;
            pending_d0 <= slot_d0;
            pending_mu <= slot_mu;
        end
    end

    // stage sequence
    reg clear_seen;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            clear_seen <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (go_clear)
                        state <= CLEAR_ARM;
                    else if (go_b)
                        state <= STAGE_B;
                end
                CLEAR_ARM: begin
                    clear_seen <= clear_busy;
                    state <= CLEAR_WAIT;
                end
                CLEAR_WAIT: begin
                    if (clear_busy)
                        clear_seen <= 1'b1;
                    else if (clear_seen)
                        state <= IDLE;
                end
                STAGE_B: begin
                    if (dft_done)
                        state <= STAGE_C;
                end
                STAGE_C: begin
                    if (c_done)
                        state <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // history ring and fill
    always @(posedge clk) begin
        if (rst) begin
            pointer <= 4'd0;
            fill <= 4'd0;
            history_d0 <= 5'd0;
            history_d0_valid <= 1'b0;
        end else if (go_clear) begin
            pointer <= 4'd0;
            fill <= 4'd0;
            history_d0_valid <= 1'b0;
        end else begin
            if (go_b) begin
                history_d0 <= pending_d0;
                history_d0_valid <= 1'b1;
            end
            if ((state == STAGE_B) & dft_done) begin
                pointer <= (pointer == 4'd11) ? 4'd0 : pointer + 4'd1;
                if (fill != 4'd12)
                    fill <= fill + 4'd1;
            end
        end
    end

    // stage strobes and the values that travel with the slot
    always @(posedge clk) begin
        if (rst) begin
            rd_start <= 1'b0;
            clear_start <= 1'b0;
            c_start <= 1'b0;
        end else begin
            rd_start <= go_b;
            clear_start <= go_clear;
            c_start <= (state == STAGE_B) & dft_done;
        end
    end

    wire slot_clk;

    csip_clock_gate u_slot_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (go_b),
        .gclk    (slot_clk)
    );

    // Stages B and C of one slot use the same history bank, and the slot
    // number and the predicted slot (four later) share their two low bits,
    // so those bits have one flop each.
    reg [15:2] status_slot_high;

    always @(posedge slot_clk) begin
        if (rst) begin
            dft_d0 <= 5'd0;
            wr_bank <= 4'd0;
            c_mu <= 4'd0;
            c_slot <= 16'd0;
            status_slot_high <= 14'd0;
        end else begin
            dft_d0 <= pending_d0;
            wr_bank <= pointer;
            c_mu <= pending_mu;
            c_slot <= pending_slot + 16'd4;
            status_slot_high <= pending_slot[15:2];
        end
    end

    assign c_bank = wr_bank;
    assign status_slot = {status_slot_high, c_slot[1:0]};

    // status
    assign status_busy = (state != IDLE);

    always @(posedge clk) begin
        if (rst) begin
            status_fill <= 4'd0;
            status_frame_error <= 1'b0;
        end else begin
            status_fill <= fill;
            status_frame_error <= frame_error;
        end
    end

endmodule
