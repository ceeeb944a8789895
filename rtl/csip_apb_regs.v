// APB4 register file
//
// Read data and the error flag are registered in every cycle with psel, so
// they are ready in the access phase that follows the setup phase and the
// transfer completes without a wait state. A transfer whose setup phase fell
// in reset gets one wait state while its read data is formed.
module csip_apb_regs #(
    parameter LANES = 4
) (
    input  wire        pclk,
    input  wire        prst,
    input  wire        scan_en,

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

    output reg         cfg_enable,
    output reg  [4:0]  cfg_d0,
    output reg  [3:0]  cfg_mu,
    output wire        cfg_write,
    output wire        cfg_restart,

    input  wire        main_reset,
    input  wire        status_busy,
    input  wire [3:0]  status_fill,
    input  wire [15:0] status_slot,
    input  wire        status_frame_error
);

    localparam [31:0] ID_VALUE = 32'h4353_0001 + 32'd256 * LANES;

    // address decode
    wire is_ctrl   = (apb_paddr == 12'h000);
    wire is_window = (apb_paddr == 12'h004);
    wire is_step   = (apb_paddr == 12'h008);
    wire is_status = (apb_paddr == 12'h00C);
    wire is_id     = (apb_paddr == 12'h010);
    wire is_known  = is_ctrl | is_window | is_step | is_status | is_id;
    wire is_error  = ~is_known | (apb_pwrite & is_id);

    // read data and error, formed one cycle ahead
    reg        prepared;
    reg [31:0] read_data;
    reg        read_error;
    reg        frame_error;

    wire [31:0] status_value = main_reset ?
        {30'd0, frame_error, 1'b1} :
        {status_slot, 8'd0, status_fill, 1'b0, status_busy, frame_error, 1'b0};

    wire [31:0] read_value =
        ({32{is_ctrl}}   & {31'd0, cfg_enable}) |
        ({32{is_window}} & {27'd0, cfg_d0}) |
        ({32{is_step}}   & {28'd0, cfg_mu}) |
        ({32{is_status}} & status_value) |
        ({32{is_id}}     & ID_VALUE);

    always @(posedge pclk) begin
        if (prst) begin
            prepared <= 1'b0;
            read_data <= 32'd0;
            read_error <= 1'b0;
        end else begin
            prepared <= apb_psel;
            read_data <= (apb_psel & ~apb_pwrite & ~is_error) ? read_value : 32'd0;
            read_error <= apb_psel & is_error;
        end
    end

    // The outputs are gated with prst so that they rest from the first cycle
    // of reset. The APB budget leaves ample time for the gate.
    assign apb_pready = prepared & ~prst;
    assign apb_prdata = read_data & {32{~prst}};
    assign apb_pslverr = read_error & ~prst;

    // writes
    wire write_done = apb_psel & apb_penable & apb_pwrite & apb_pready & ~read_error;
    wire write_low_byte = write_done & apb_pstrb[0];

    wire config_clk;

    csip_clock_gate u_config_gate (
        .clk     (pclk),
        .rst     (prst),
        .scan_en (scan_en),
        .en      (cfg_write),
        .gclk    (config_clk)
    );

    always @(posedge config_clk) begin
        if (prst) begin
            cfg_enable <= 1'b0;
            cfg_d0 <= 5'd0;
            cfg_mu <= 4'd3;
        end else begin
            if (write_low_byte & is_ctrl)
                cfg_enable <= apb_pwdata[0];
            if (write_low_byte & is_window)
                cfg_d0 <= apb_pwdata[4:0];
            if (write_low_byte & is_step)
                cfg_mu <= apb_pwdata[3:0];
        end
    end

    assign cfg_write = write_done & (is_ctrl | is_window | is_step);
    assign cfg_restart = write_low_byte & is_ctrl & ~apb_pwdata[0];

    // FRAME_ERR, sticky, write one to clear
    wire frame_error_clear = write_low_byte & is_status & apb_pwdata[1];

    always @(posedge pclk) begin
        if (prst)
            frame_error <= 1'b0;
        else if (status_frame_error)
            frame_error <= 1'b1;
        else if (frame_error_clear)
            frame_error <= 1'b0;
    end

endmodule
