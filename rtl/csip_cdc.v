// Configuration and status crossings between pclk and clk
//
// The configuration crosses from pclk to clk and the status back, each by a
// four-phase request and acknowledge with the word in a holding register
// that changes only while neither the request nor the acknowledge is up. The
// pclk side sends {RESTART, MU, D0, ENABLE} whenever its dirty flag is set,
// which every configuration write, its own reset and the end of a main reset
// do. The clk side sends its status in a loop, and a frame error is kept
// pending until a status word carries it. Each receiving side holds its
// acknowledge high while its own domain is in reset, so that the sender drops
// a request from before that reset and the first word taken after it is one
// launched after it.
module csip_cdc (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_n_seen,
    input  wire        pclk,
    input  wire        prst,
    input  wire        scan_en,

    // pclk side, from and to the register file
    input  wire        apb_enable,
    input  wire [4:0]  apb_d0,
    input  wire [3:0]  apb_mu,
    input  wire        apb_write,
    input  wire        apb_restart,
    output wire        apb_main_reset,
    output reg         apb_busy,
    output reg  [3:0]  apb_fill,
    output reg  [15:0] apb_slot,
    output reg         apb_frame_error,

    // clk side, to and from the sequencer and ingest
    output reg         main_enable,
    output reg  [4:0]  main_d0,
    output reg  [3:0]  main_mu,
    output reg         main_restart,
    input  wire        main_busy,
    input  wire [3:0]  main_fill,
    input  wire [15:0] main_slot,
    input  wire        main_frame_error
);

    // synchronizers
    reg  config_request;
    reg  config_ack;
    reg  status_request;
    reg  status_ack;
    wire config_request_seen;
    wire config_ack_seen;
    wire status_request_seen;
    wire status_ack_seen;
    wire main_running_seen;

    csip_sync u_config_request_sync (
        .clk (clk),
        .d   (config_request),
        .q   (config_request_seen)
    );

    csip_sync u_config_ack_sync (
        .clk (pclk),
        .d   (config_ack),
        .q   (config_ack_seen)
    );

    csip_sync u_status_request_sync (
        .clk (pclk),
        .d   (status_request),
        .q   (status_request_seen)
    );

    csip_sync u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_seen)
    );

    // The main reset crosses from its synchronizer flop, ahead of the
    // inverter that makes rst.
    csip_sync u_main_reset_sync (
        .clk (pclk),
        .d   (rst_n_seen),
        .q   (main_running_seen)
    );

    wire main_reset_seen = ~main_running_seen;

    assign apb_main_reset = main_reset_seen;

    // configuration, pclk side
    reg main_reset_before;
    reg dirty;
    reg restart_pending;

    wire main_reset_end = main_reset_before & ~main_reset_seen;
    wire config_launch = dirty & ~config_request & ~config_ack_seen & ~main_reset_seen;

    always @(posedge pclk) begin
        if (prst) begin
            main_reset_before <= 1'b0;
            dirty <= 1'b1;
            restart_pending <= 1'b0;
            config_request <= 1'b0;
        end else begin
            main_reset_before <= main_reset_seen;
            dirty <= (dirty & ~config_launch) | apb_write | main_reset_end;
            restart_pending <= (restart_pending & ~config_launch) | apb_restart;
            if (config_launch)
                config_request <= 1'b1;
            else if (config_ack_seen)
                config_request <= 1'b0;
        end
    end

    // The holding registers have no reset and their gates are not forced open
    // by it, so that a reset of either domain never changes a word under a
    // request that the other side may still sample.
    reg        hold_restart;
    reg        hold_enable;
    reg [4:0]  hold_d0;
    reg [3:0]  hold_mu;
    wire       hold_clk;

    csip_clock_gate u_hold_gate (
        .clk     (pclk),
        .rst     (1'b0),
        .scan_en (scan_en),
        .en      (config_launch & ~prst),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_restart <= restart_pending;
        hold_enable <= apb_enable;
        hold_d0 <= apb_d0;
        hold_mu <= apb_mu;
    end

    // configuration, clk side
    wire config_take = config_request_seen & ~config_ack;

    always @(posedge clk) begin
        if (rst) begin
            config_ack <= 1'b1;
            main_enable <= 1'b0;
            main_d0 <= 5'd0;
            main_mu <= 4'd3;
            main_restart <= 1'b0;
        end else begin
            config_ack <= config_request_seen;
            main_restart <= config_take & hold_restart;
            if (config_take) begin
                main_enable <= hold_enable;
                main_d0 <= hold_d0;
                main_mu <= hold_mu;
            end
        end
    end

    // status, clk side
    reg        error_pending;
    reg        status_hold_error;
    reg        status_hold_busy;
    reg [3:0]  status_hold_fill;
    reg [15:0] status_hold_slot;
    wire       status_hold_clk;

    wire status_launch = ~status_request & ~status_ack_seen;

    always @(posedge clk) begin
        if (rst) begin
            error_pending <= 1'b0;
            status_request <= 1'b0;
        end else begin
            error_pending <= (error_pending & ~status_launch) | (main_frame_error & ~status_launch);
            if (status_launch)
                status_request <= 1'b1;
            else if (status_ack_seen)
                status_request <= 1'b0;
        end
    end

    csip_clock_gate u_status_hold_gate (
        .clk     (clk),
        .rst     (1'b0),
        .scan_en (scan_en),
        .en      (status_launch & ~rst),
        .gclk    (status_hold_clk)
    );

    always @(posedge status_hold_clk) begin
        status_hold_error <= error_pending | main_frame_error;
        status_hold_busy <= main_busy;
        status_hold_fill <= main_fill;
        status_hold_slot <= main_slot;
    end

    // status, pclk side
    wire status_take = status_request_seen & ~status_ack;

    // While the APB domain is in reset no word is taken, but the error bit of
    // a word whose request rises then is kept and raised after the reset. A
    // main reset clears it, as it clears the main domain's pending error.
    reg status_request_before;
    reg error_caught;

    always @(posedge pclk) begin
        status_request_before <= status_request_seen;
        if (main_reset_seen | ~prst)
            error_caught <= 1'b0;
        else if (status_request_seen & ~status_request_before & status_hold_error)
            error_caught <= 1'b1;
    end

    always @(posedge pclk) begin
        if (prst) begin
            status_ack <= 1'b1;
            apb_frame_error <= 1'b0;
            apb_busy <= 1'b0;
            apb_fill <= 4'd0;
            apb_slot <= 16'd0;
        end else begin
            status_ack <= status_request_seen;
            apb_frame_error <= (status_take & status_hold_error) | error_caught;
            if (main_reset_seen) begin
                apb_busy <= 1'b0;
                apb_fill <= 4'd0;
                apb_slot <= 16'd0;
            end else if (status_take) begin
                apb_busy <= status_hold_busy;
                apb_fill <= status_hold_fill;
                apb_slot <= status_hold_slot;
            end
        end
    end

endmodule
