// Integrated clock gate
module csip_clock_gate (
    input  wire clk,
    input  wire rst,
    input  wire scan_en,
    input  wire en,
    output wire gclk
);

    // The domain reset opens the gate so that every gated flop sees it.
    wire enable = en | rst;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
