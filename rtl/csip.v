// CSI predictor top level
module csip #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        presetn,

    input  wire        snap_valid,
    output wire        snap_ready,
    input  wire [63:0] snap_data,
    input  wire        snap_last,

    output wire        coef_valid,
    input  wire        coef_ready,
    output wire [63:0] coef_data,
    output wire        coef_last,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    input  wire [2:0]  apb_pprot,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam PAIRS = LANES / 2;

    // domain resets
    wire rst_n_seen;
    wire presetn_seen;

    csip_sync u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_seen)
    );

    csip_sync u_prst_sync (
        .clk (pclk),
        .d   (presetn),
        .q   (presetn_seen)
    );

    wire rst = ~rst_n_seen;
    wire prst = ~presetn_seen;

    // The flow stitches the scan chains.
    assign scan_out = 16'd0;

    // configuration and status
    wire        apb_enable;
    wire [4:0]  apb_d0;
    wire [3:0]  apb_mu;
    wire        apb_write;
    wire        apb_restart;
    wire        apb_main_reset;
    wire        apb_busy;
    wire [3:0]  apb_fill;
    wire [15:0] apb_slot;
    wire        apb_frame_error;

    wire        main_enable;
    wire [4:0]  main_d0;
    wire [3:0]  main_mu;
    wire        main_restart;
    wire        main_busy;
    wire [3:0]  main_fill;
    wire [15:0] main_slot;
    wire        main_frame_error;

    csip_apb_regs #(
        .LANES (LANES)
    ) u_apb_regs (
        .pclk               (pclk),
        .prst               (prst),
        .scan_en            (scan_en),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_pstrb          (apb_pstrb),
        .apb_pprot          (apb_pprot),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .cfg_enable         (apb_enable),
        .cfg_d0             (apb_d0),
        .cfg_mu             (apb_mu),
        .cfg_write          (apb_write),
        .cfg_restart        (apb_restart),
        .main_reset         (apb_main_reset),
        .status_busy        (apb_busy),
        .status_fill        (apb_fill),
        .status_slot        (apb_slot),
        .status_frame_error (apb_frame_error)
    );

    csip_cdc u_cdc (
        .clk              (clk),
        .rst              (rst),
        .rst_n_seen       (rst_n_seen),
        .pclk             (pclk),
        .prst             (prst),
        .scan_en          (scan_en),
        .apb_enable       (apb_enable),
        .apb_d0           (apb_d0),
        .apb_mu           (apb_mu),
        .apb_write        (apb_write),
        .apb_restart      (apb_restart),
        .apb_main_reset   (apb_main_reset),
        .apb_busy         (apb_busy),
        .apb_fill         (apb_fill),
        .apb_slot         (apb_slot),
        .apb_frame_error  (apb_frame_error),
        .main_enable      (main_enable),
        .main_d0          (main_d0),
        .main_mu          (main_mu),
        .main_restart     (main_restart),
        .main_busy        (main_busy),
        .main_fill        (main_fill),
        .main_slot        (main_slot),
        .main_frame_error (main_frame_error)
    );

    // stage A
    wire        beat_valid;
    wire [63:0] beat_data;
    wire [9:0]  beat_index;
    wire        slot_good;
    wire [15:0] slot_number;
    wire [4:0]  slot_d0;
    wire [3:0]  slot_mu;
    wire        frame_error;
    wire        transpose_rd_done;

    csip_ingest u_ingest (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .snap_valid          (snap_valid),
        .snap_ready          (snap_ready),
        .snap_data           (snap_data),
        .snap_last           (snap_last),
        .enable              (main_enable),
        .restart             (main_restart),
        .d0                  (main_d0),
        .mu                  (main_mu),
        .transpose_read_done (transpose_rd_done),
        .beat_valid          (beat_valid),
        .beat_data           (beat_data),
        .beat_index          (beat_index),
        .slot_good           (slot_good),
        .slot_number         (slot_number),
        .slot_d0             (slot_d0),
        .slot_mu             (slot_mu),
        .frame_error         (frame_error)
    );

    wire        beam_valid;
    wire [9:0]  beam_addr;
    wire [63:0] beam_data;
    wire        beam_last;

    csip_beam_dft u_beam_dft (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (beat_valid),
        .in_data   (beat_data),
        .in_index  (beat_index),
        .out_valid (beam_valid),
        .out_addr  (beam_addr),
        .out_data  (beam_data),
        .out_last  (beam_last)
    );

    // stage B
    wire        transpose_rd_start;
    wire        transpose_rd_valid;
    wire [9:0]  transpose_rd_index;
    wire [63:0] transpose_rd_data;

    csip_transpose u_transpose (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .wr_valid (beam_valid),
        .wr_addr  (beam_addr),
        .wr_data  (beam_data),
        .rd_start (transpose_rd_start),
        .rd_valid (transpose_rd_valid),
        .rd_index (transpose_rd_index),
        .rd_data  (transpose_rd_data),
        .rd_done  (transpose_rd_done)
    );

    wire [4:0]  delay_d0;
    wire        delay_valid;
    wire [7:0]  delay_addr;
    wire [63:0] delay_data;
    wire        delay_done;

    csip_delay_dft u_delay_dft (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (transpose_rd_valid),
        .in_index  (transpose_rd_index),
        .in_data   (transpose_rd_data),
        .d0        (delay_d0),
        .out_valid (delay_valid),
        .out_addr  (delay_addr),
        .out_data  (delay_data),
        .out_done  (delay_done)
    );

    // sequencer
    wire [3:0]  history_wr_bank;
    wire        clear_start;
    wire        clear_busy;
    wire        c_start;
    wire [3:0]  c_bank;
    wire [3:0]  c_mu;
    wire [15:0] c_slot;
    wire        c_done;

    csip_seq u_seq (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .enable             (main_enable),
        .restart            (main_restart),
        .slot_good          (slot_good),
        .slot_number        (slot_number),
        .slot_d0            (slot_d0),
        .slot_mu            (slot_mu),
        .frame_error        (frame_error),
        .beam_last          (beam_valid & beam_last),
        .rd_start           (transpose_rd_start),
        .dft_d0             (delay_d0),
        .dft_done           (delay_done),
        .wr_bank            (history_wr_bank),
        .clear_start        (clear_start),
        .clear_busy         (clear_busy),
        .c_start            (c_start),
        .c_bank             (c_bank),
        .c_mu               (c_mu),
        .c_slot             (c_slot),
        .c_done             (c_done),
        .status_busy        (main_busy),
        .status_fill        (main_fill),
        .status_slot        (main_slot),
        .status_frame_error (main_frame_error)
    );

    // stage C
    wire [PAIRS-1:0]    history_rd_en;
    wire [PAIRS*4-1:0]  history_rd_age;
    wire [PAIRS*8-1:0]  history_rd_addr;
    wire [PAIRS*64-1:0] history_rd_data;
    wire [PAIRS-1:0]    history_x0_en;
    wire [PAIRS*8-1:0]  history_x0_addr;
    wire [63:0]         history_x0_data;

    csip_history #(
        .LANES (LANES)
    ) u_history (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .wr_valid    (delay_valid),
        .wr_addr     (delay_addr),
        .wr_data     (delay_data),
        .wr_bank     (history_wr_bank),
        .clear_start (clear_start),
        .clear_busy  (clear_busy),
        .c_start     (c_start),
        .c_bank      (c_bank),
        .rd_en       (history_rd_en),
        .rd_age      (history_rd_age),
        .rd_addr     (history_rd_addr),
        .rd_data     (history_rd_data),
        .x0_en       (history_x0_en),
        .x0_addr     (history_x0_addr),
        .x0_data     (history_x0_data)
    );

    wire             group_start;
    wire [7:0]       group_base;
    wire [LANES-1:0] lane_valid;
    wire [LANES*32-1:0] lane_data;
    wire [LANES-1:0] lane_busy;

    // Both lanes of a pair issue the same history requests, so the even
    // lane drives the pair's port and the odd lane's copy is left open.
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire       rd_en;
            wire [3:0] rd_age;
            wire [7:0] rd_addr;
            wire       x0_en;
            wire [7:0] x0_addr;

            csip_lane #(
                .LANE  (l),
                .LANES (LANES)
            ) u_lane (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .clear_start (clear_start),
                .c_start     (c_start),
                .c_mu        (c_mu),
                .group_start (group_start),
                .group_base  (group_base),
                .rd_en       (rd_en),
                .rd_age      (rd_age),
                .rd_addr     (rd_addr),
                .x0_en       (x0_en),
                .x0_addr     (x0_addr),
                .rd_data     (history_rd_data[(l/2)*64 +: 64]),
                .x0_data     (history_x0_data),
                .res_valid   (lane_valid[l]),
                .res_data    (lane_data[l*32 +: 32]),
                .busy        (lane_busy[l])
            );

            if (l % 2 == 0) begin : g_pair
                assign history_rd_en[l/2] = rd_en;
                assign history_rd_age[(l/2)*4 +: 4] = rd_age;
                assign history_rd_addr[(l/2)*8 +: 8] = rd_addr;
                assign history_x0_en[l/2] = x0_en;
                assign history_x0_addr[(l/2)*8 +: 8] = x0_addr;
            end
        end
    endgenerate

    // The merge's valid flop clears one edge after the domain reset rises,
    // so the reset masks the port in that first cycle.
    wire merge_valid;

    csip_out_merge #(
        .LANES (LANES)
    ) u_out_merge (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .c_start     (c_start),
        .c_slot      (c_slot),
        .c_done      (c_done),
        .group_start (group_start),
        .group_base  (group_base),
        .res_valid   (lane_valid),
        .res_data    (lane_data),
        .lane_busy   (lane_busy),
        .coef_valid  (merge_valid),
        .coef_ready  (coef_ready),
        .coef_data   (coef_data),
        .coef_last   (coef_last)
    );

    assign coef_valid = merge_valid & ~rst;

endmodule
