// Subband-to-delay DFT
//
// Two 32-point single-path delay-feedback pipelines, one per polarization,
// transform each run of 32 subbands of one (beam, rx) into delay taps: a
// radix-2^2 pair with a general twiddle, a second radix-2^2 pair whose twiddle
// is a multiple of 45 degrees, and a final radix-2 stage. The words of a slot
// arrive in consecutive cycles, and every register advances with them. After
// word 1,023 the pipeline keeps advancing on its own until the last frame is
// out, and only the eight taps of the window are sent.
module csip_delay_dft (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [9:0]  in_index,
    input  wire [63:0] in_data,
    input  wire [4:0]  d0,
    output reg         out_valid,
    output reg  [7:0]  out_addr,
    output wire [63:0] out_data,
    output reg         out_done
);

    // Pipeline depth from the input word to the output register, in advances
    localparam [10:0] LATENCY = 11'd40;
    localparam [10:0] LAST_STEP = 11'd1023 + LATENCY;

    reg  [10:0] step_count;
    reg         draining;
    reg         finishing;

    wire        start = in_valid & (in_index == 10'd0);
    wire [10:0] step = start ? 11'd0 : step_count;
    wire        advance = in_valid | draining;

    // Element positions of each stage input, from the step count
    wire [10:0] stage2_element = step - 11'd17;
    wire [10:0] twiddle_element = step - 11'd25;
    wire [10:0] stage3_element = step - 11'd28;
    wire [10:0] stage4_element = step - 11'd33;
    wire [10:0] rotation_element = step - 11'd35;
    wire [10:0] stage5_element = step - 11'd38;
    wire [10:0] output_element = step - LATENCY;

    wire stage1_butterfly = step[4];
    wire stage2_butterfly = stage2_element[3];
    wire stage2_rotate = stage2_element[4];
    wire stage3_butterfly = stage3_element[2];
    wire stage4_butterfly = stage4_element[1];
    wire stage4_rotate = stage4_element[2];
    wire stage5_butterfly = stage5_element[0];

    // Tap window
    // Output position 16*k1 + 8*k2 + 4*q1 + 2*q2 + q3 holds delay k, its bit reversal.
    wire [4:0] output_delay = {output_element[0], output_element[1], output_element[2],
                               output_element[3], output_element[4]};
    wire [4:0] output_tap = output_delay - d0;
    wire       output_kept = output_tap[4:3] == 2'd0;

    // Step and drain
    always @(posedge clk) begin
        if (rst) begin
            step_count <= 11'd0;
            draining   <= 1'b0;
            finishing  <= 1'b0;
            out_valid  <= 1'b0;
            out_done   <= 1'b0;
        end else begin
            if (advance)
                step_count <= step + 11'd1;

            if (in_valid & (in_index == 10'd1023))
                draining <= 1'b1;
            else if (advance & (step == LAST_STEP))
                draining <= 1'b0;

            finishing <= advance & (step == LAST_STEP);
            out_done  <= finishing;
            out_valid <= advance & (step >= LATENCY) & (step <= LAST_STEP) & output_kept;
        end
    end

    // Datapath clock
    wire gclk;

    csip_clock_gate u_clock_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (advance),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        out_addr <= {output_element[9:5], output_tap[2:0]};
    end

    // First twiddle, T32[(n*(k1 + 2*k2)) mod 32] at position 16*k1 + 8*k2 + n
    wire [1:0] twiddle_row = {twiddle_element[3], twiddle_element[4]};
    wire [4:0] twiddle_exponent = twiddle_element[2:0] * twiddle_row;

    // Three real products per complex product: with a = x + jy,
    // re = C*(x + y) - (C - S)*y and im = C*(x + y) - (C + S)*x.
    // The table holds C, C - S and C + S, so no adder follows it.
    reg signed [15:0] next_cos;
    reg signed [15:0] next_difference;
    reg signed [15:0] next_sum;

    always @(*) begin
        case (twiddle_exponent)
            5'd0: begin
                next_cos = 16'sd16384;
                next_difference = 16'sd16384;
                next_sum = 16'sd16384;
            end
            5'd1: begin
                next_cos = 16'sd16069;
                next_difference = 16'sd12873;
                next_sum = 16'sd19265;
            end
            5'd2: begin
                next_cos = 16'sd15137;
                next_difference = 16'sd8867;
                next_sum = 16'sd21407;
            end
            5'd3: begin
                next_cos = 16'sd13623;
                next_difference = 16'sd4521;
                next_sum = 16'sd22725;
            end
            5'd4: begin
                next_cos = 16'sd11585;
                next_difference = 16'sd0;
                next_sum = 16'sd23170;
            end
            5'd5: begin
                next_cos = 16'sd9102;
                next_difference = -16'sd4521;
                next_sum = 16'sd22725;
            end
            5'd6: begin
                next_cos = 16'sd6270;
                next_difference = -16'sd8867;
                next_sum = 16'sd21407;
            end
            5'd7: begin
                next_cos = 16'sd3196;
                next_difference = -16'sd12873;
                next_sum = 16'sd19265;
            end
            5'd8: begin
                next_cos = 16'sd0;
                next_difference = -16'sd16384;
                next_sum = 16'sd16384;
            end
            5'd9: begin
                next_cos = -16'sd3196;
                next_difference = -16'sd19265;
                next_sum = 16'sd12873;
            end
            5'd10: begin
                next_cos = -16'sd6270;
                next_difference = -16'sd21407;
                next_sum = 16'sd8867;
            end
            5'd11: begin
                next_cos = -16'sd9102;
                next_difference = -16'sd22725;
                next_sum = 16'sd4521;
            end
            5'd12: begin
                next_cos = -16'sd11585;
                next_difference = -16'sd23170;
                next_sum = 16'sd0;
            end
            5'd13: begin
                next_cos = -16'sd13623;
                next_difference = -16'sd22725;
                next_sum = -16'sd4521;
            end
            5'd14: begin
                next_cos = -16'sd15137;
                next_difference = -16'sd21407;
                next_sum = -16'sd8867;
            end
            5'd15: begin
                next_cos = -16'sd16069;
                next_difference = -16'sd19265;
                next_sum = -16'sd12873;
            end
            5'd16: begin
                next_cos = -16'sd16384;
                next_difference = -16'sd16384;
                next_sum = -16'sd16384;
            end
            5'd17: begin
                next_cos = -16'sd16069;
                next_difference = -16'sd12873;
                next_sum = -16'sd19265;
            end
            5'd18: begin
                next_cos = -16'sd15137;
                next_difference = -16'sd8867;
                next_sum = -16'sd21407;
            end
            5'd19: begin
                next_cos = -16'sd13623;
                next_difference = -16'sd4521;
                next_sum = -16'sd22725;
            end
            5'd20: begin
                next_cos = -16'sd11585;
                next_difference = 16'sd0;
                next_sum = -16'sd23170;
            end
            5'd21: begin
                next_cos = -16'sd9102;
                next_difference = 16'sd4521;
                next_sum = -16'sd22725;
            end
            5'd22: begin
                next_cos = -16'sd6270;
                next_difference = 16'sd8867;
                next_sum = -16'sd21407;
            end
            5'd23: begin
                next_cos = -16'sd3196;
                next_difference = 16'sd12873;
                next_sum = -16'sd19265;
            end
            5'd24: begin
                next_cos = 16'sd0;
                next_difference = 16'sd16384;
                next_sum = -16'sd16384;
            end
            5'd25: begin
                next_cos = 16'sd3196;
                next_difference = 16'sd19265;
                next_sum = -16'sd12873;
            end
            5'd26: begin
                next_cos = 16'sd6270;
                next_difference = 16'sd21407;
                next_sum = -16'sd8867;
            end
            5'd27: begin
                next_cos = 16'sd9102;
                next_difference = 16'sd22725;
                next_sum = -16'sd4521;
            end
            5'd28: begin
                next_cos = 16'sd11585;
                next_difference = 16'sd23170;
                next_sum = 16'sd0;
            end
            5'd29: begin
                next_cos = 16'sd13623;
                next_difference = 16'sd22725;
                next_sum = 16'sd4521;
            end
            5'd30: begin
                next_cos = 16'sd15137;
                next_difference = 16'sd21407;
                next_sum = 16'sd8867;
            end
            default: begin
                next_cos = 16'sd16069;
                next_difference = 16'sd19265;
                next_sum = 16'sd12873;
            end
        endcase
    end

    // C + S and C - S differ by 2S, so the difference keeps its low bit in
    // twiddle_sum[0].
    reg signed [15:0] twiddle_cos;
    reg        [15:1] twiddle_difference_high;
    reg signed [15:0] twiddle_sum;

    always @(posedge gclk) begin
        twiddle_cos             <= next_cos;
        twiddle_difference_high <= next_difference[15:1];
        twiddle_sum             <= next_sum;
    end

    wire signed [15:0] twiddle_difference = {twiddle_difference_high, twiddle_sum[0]};

    // Second twiddle, T32[(4*m3*(q1 + 2*q2)) mod 32] at position 4*q1 + 2*q2 + m3
    // of a block of eight: 0, 45, 90 or 135 degrees.
    reg [1:0] rotation;

    // Both polarizations scale in the same cycles, so one flop follows rotation[0]
    reg       operand_scaled;

    always @(posedge gclk) begin
        rotation <= rotation_element[0] ? {rotation_element[1], rotation_element[2]} : 2'd0;
        operand_scaled <= rotation[0];
    end

    // Butterflies, twiddles and rounding for each polarization
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pol
            wire signed [15:0] sample_re = in_data[32*p +: 16];
            wire signed [15:0] sample_im = in_data[32*p+16 +: 16];

            // Delay 16, radix 2
            reg [17*16-1:0] stage1_re_line;
            reg [17*16-1:0] stage1_im_line;
            reg signed [16:0] stage1_out_re;
            reg signed [16:0] stage1_out_im;

            wire signed [16:0] stage1_head_re = stage1_re_line[17*16-1 -: 17];
            wire signed [16:0] stage1_head_im = stage1_im_line[17*16-1 -: 17];
            wire signed [16:0] stage1_sum_re = stage1_head_re + sample_re;
            wire signed [16:0] stage1_sum_im = stage1_head_im + sample_im;
            wire signed [16:0] stage1_difference_re = stage1_head_re - sample_re;
            wire signed [16:0] stage1_difference_im = stage1_head_im - sample_im;

            always @(posedge gclk) begin
                stage1_re_line <= {stage1_re_line[17*15-1:0],
                                   stage1_butterfly ? stage1_difference_re : {sample_re[15], sample_re}};
                stage1_im_line <= {stage1_im_line[17*15-1:0],
                                   stage1_butterfly ? stage1_difference_im : {sample_im[15], sample_im}};
                stage1_out_re <= stage1_butterfly ? stage1_sum_re : stage1_head_re;
                stage1_out_im <= stage1_butterfly ? stage1_sum_im : stage1_head_im;
            end

            // Delay 8, radix 2 with -j on the second half of the frame
            reg [18*8-1:0] stage2_re_line;
            reg [18*8-1:0] stage2_im_line;
            reg signed [17:0] stage2_out_re;
            reg signed [17:0] stage2_out_im;

            wire signed [17:0] stage2_head_re = stage2_re_line[18*8-1 -: 18];
            wire signed [17:0] stage2_head_im = stage2_im_line[18*8-1 -: 18];
            wire signed [16:0] stage2_cross_re = stage2_rotate ? stage1_out_im : stage1_out_re;
            wire signed [17:0] stage2_sum_re = stage2_head_re + stage2_cross_re;
            wire signed [17:0] stage2_difference_re = stage2_head_re - stage2_cross_re;
            wire signed [17:0] stage2_sum_im = stage2_rotate ? stage2_head_im - stage1_out_re
                                                             : stage2_head_im + stage1_out_im;
            wire signed [17:0] stage2_difference_im = stage2_rotate ? stage2_head_im + stage1_out_re
                                                                    : stage2_head_im - stage1_out_im;

            always @(posedge gclk) begin
                stage2_re_line <= {stage2_re_line[18*7-1:0],
                                   stage2_butterfly ? stage2_difference_re : {stage1_out_re[16], stage1_out_re}};
                stage2_im_line <= {stage2_im_line[18*7-1:0],
                                   stage2_butterfly ? stage2_difference_im : {stage1_out_im[16], stage1_out_im}};
                stage2_out_re <= stage2_butterfly ? stage2_sum_re : stage2_head_re;
                stage2_out_im <= stage2_butterfly ? stage2_sum_im : stage2_head_im;
            end

            // First twiddle, products then sum and R14
            reg signed [18:0] stage2_out_total;

            always @(posedge gclk) begin
                stage2_out_total <= stage2_butterfly ? stage2_sum_re + stage2_sum_im
                                                     : stage2_head_re + stage2_head_im;
            end

            // Each product is split on the twiddle into a signed high byte and
            // an unsigned low byte, and the halves meet in the rotation sum.
            // A whole product in one stage left no margin at SS.
            wire signed [7:0] cos_high        = twiddle_cos[15:8];
            wire signed [8:0] cos_low         = {1'b0, twiddle_cos[7:0]};
            wire signed [7:0] difference_high = twiddle_difference[15:8];
            wire signed [8:0] difference_low  = {1'b0, twiddle_difference[7:0]};
            wire signed [7:0] sum_high        = twiddle_sum[15:8];
            wire signed [8:0] sum_low         = {1'b0, twiddle_sum[7:0]};

            reg signed [26:0] total_high;
            reg signed [27:0] total_low;
            reg signed [25:0] im_high;
            reg signed [26:0] im_low;
            reg signed [25:0] re_high;
            reg signed [26:0] re_low;
            reg signed [18:0] twiddled_re;
            reg signed [18:0] twiddled_im;

            wire signed [34:0] total_upper = $signed({total_high, 8'd0});
            wire signed [34:0] im_upper    = $signed({im_high, 8'd0});
            wire signed [34:0] re_upper    = $signed({re_high, 8'd0});
            wire signed [34:0] rotated_re  = total_upper + total_low - im_upper - im_low + 35'sd8192;
            wire signed [34:0] rotated_im  = total_upper + total_low - re_upper - re_low + 35'sd8192;

            always @(posedge gclk) begin
                total_high  <= stage2_out_total * cos_high;
                total_low   <= stage2_out_total * cos_low;
                im_high     <= stage2_out_im * difference_high;
                im_low      <= stage2_out_im * difference_low;
                re_high     <= stage2_out_re * sum_high;
                re_low      <= stage2_out_re * sum_low;
                twiddled_re <= rotated_re[32:14];
                twiddled_im <= rotated_im[32:14];
            end

            // Delay 4, radix 2
            reg [20*4-1:0] stage3_re_line;
            reg [20*4-1:0] stage3_im_line;
            reg signed [19:0] stage3_out_re;
            reg signed [19:0] stage3_out_im;

            wire signed [19:0] stage3_head_re = stage3_re_line[20*4-1 -: 20];
            wire signed [19:0] stage3_head_im = stage3_im_line[20*4-1 -: 20];
            wire signed [19:0] stage3_sum_re = stage3_head_re + twiddled_re;
            wire signed [19:0] stage3_sum_im = stage3_head_im + twiddled_im;
            wire signed [19:0] stage3_difference_re = stage3_head_re - twiddled_re;
            wire signed [19:0] stage3_difference_im = stage3_head_im - twiddled_im;

            always @(posedge gclk) begin
                stage3_re_line <= {stage3_re_line[20*3-1:0],
                                   stage3_butterfly ? stage3_difference_re : {twiddled_re[18], twiddled_re}};
                stage3_im_line <= {stage3_im_line[20*3-1:0],
                                   stage3_butterfly ? stage3_difference_im : {twiddled_im[18], twiddled_im}};
                stage3_out_re <= stage3_butterfly ? stage3_sum_re : stage3_head_re;
                stage3_out_im <= stage3_butterfly ? stage3_sum_im : stage3_head_im;
            end

            // Delay 2, radix 2 with -j on odd pairs of a block of eight
            reg [21*2-1:0] stage4_re_line;
            reg [21*2-1:0] stage4_im_line;
            reg signed [20:0] stage4_out_re;
            reg signed [20:0] stage4_out_im;

            wire signed [20:0] stage4_head_re = stage4_re_line[21*2-1 -: 21];
            wire signed [20:0] stage4_head_im = stage4_im_line[21*2-1 -: 21];
            wire signed [19:0] stage4_cross_re = stage4_rotate ? stage3_out_im : stage3_out_re;
            wire signed [20:0] stage4_sum_re = stage4_head_re + stage4_cross_re;
            wire signed [20:0] stage4_difference_re = stage4_head_re - stage4_cross_re;
            wire signed [20:0] stage4_sum_im = stage4_rotate ? stage4_head_im - stage3_out_re
                                                             : stage4_head_im + stage3_out_im;
            wire signed [20:0] stage4_difference_im = stage4_rotate ? stage4_head_im + stage3_out_re
                                                                    : stage4_head_im - stage3_out_im;

            always @(posedge gclk) begin
                stage4_re_line <= {stage4_re_line[20:0],
                                   stage4_butterfly ? stage4_difference_re : {stage3_out_re[19], stage3_out_re}};
                stage4_im_line <= {stage4_im_line[20:0],
                                   stage4_butterfly ? stage4_difference_im : {stage3_out_im[19], stage3_out_im}};
                stage4_out_re <= stage4_butterfly ? stage4_sum_re : stage4_head_re;
                stage4_out_im <= stage4_butterfly ? stage4_sum_im : stage4_head_im;
            end

            // Second twiddle
            // At 45 and 135 degrees C and S are both 11585 in size, so we form
            // the sum or difference of the parts first and scale it once.
            wire signed [21:0] part_sum = stage4_out_re + stage4_out_im;
            wire signed [21:0] part_difference = stage4_out_im - stage4_out_re;
            wire signed [21:0] part_negated_sum = -stage4_out_re - stage4_out_im;
            wire signed [21:0] part_negated_re = -stage4_out_re;

            reg signed [21:0] operand_re;
            reg signed [21:0] operand_im;

            always @(posedge gclk) begin
                case (rotation)
                    2'd0: begin
                        operand_re <= {stage4_out_re[20], stage4_out_re};
                        operand_im <= {stage4_out_im[20], stage4_out_im};
                    end
                    2'd1: begin
                        operand_re <= part_sum;
                        operand_im <= part_difference;
                    end
                    2'd2: begin
                        operand_re <= {stage4_out_im[20], stage4_out_im};
                        operand_im <= part_negated_re;
                    end
                    default: begin
                        operand_re <= part_difference;
                        operand_im <= part_negated_sum;
                    end
                endcase
            end

            wire signed [35:0] wide_re = {{14{operand_re[21]}}, operand_re};
            wire signed [35:0] wide_im = {{14{operand_im[21]}}, operand_im};
            wire signed [35:0] scaled_re = (wide_re <<< 13) + (wide_re <<< 12) - (wide_re <<< 10) + (wide_re <<< 8)
                                         + (wide_re <<< 6) + wide_re + 36'sd8192;
            wire signed [35:0] scaled_im = (wide_im <<< 13) + (wide_im <<< 12) - (wide_im <<< 10) + (wide_im <<< 8)
                                         + (wide_im <<< 6) + wide_im + 36'sd8192;

            reg signed [20:0] turned_re;
            reg signed [20:0] turned_im;

            always @(posedge gclk) begin
                turned_re <= operand_scaled ? scaled_re[34:14] : operand_re[20:0];
                turned_im <= operand_scaled ? scaled_im[34:14] : operand_im[20:0];
            end

            // Delay 1, radix 2
            reg signed [21:0] stage5_re;
            reg signed [21:0] stage5_im;
            reg signed [21:0] stage5_out_re;
            reg signed [21:0] stage5_out_im;

            wire signed [21:0] stage5_sum_re = stage5_re + turned_re;
            wire signed [21:0] stage5_sum_im = stage5_im + turned_im;
            wire signed [21:0] stage5_difference_re = stage5_re - turned_re;
            wire signed [21:0] stage5_difference_im = stage5_im - turned_im;

            always @(posedge gclk) begin
                stage5_re <= stage5_butterfly ? stage5_difference_re : {turned_re[20], turned_re};
                stage5_im <= stage5_butterfly ? stage5_difference_im : {turned_im[20], turned_im};
                stage5_out_re <= stage5_butterfly ? stage5_sum_re : stage5_re;
                stage5_out_im <= stage5_butterfly ? stage5_sum_im : stage5_im;
            end

            // Scale by 1/32 and saturate
            wire signed [21:0] rounded_re = stage5_out_re + 22'sd16;
            wire signed [21:0] rounded_im = stage5_out_im + 22'sd16;
            wire [16:0] delay_wide_re = rounded_re[21:5];
            wire [16:0] delay_wide_im = rounded_im[21:5];
            wire [15:0] delay_re = (delay_wide_re[16] == delay_wide_re[15]) ? delay_wide_re[15:0]
                                 : (delay_wide_re[16] ? 16'h8000 : 16'h7fff);
            wire [15:0] delay_im = (delay_wide_im[16] == delay_wide_im[15]) ? delay_wide_im[15:0]
                                 : (delay_wide_im[16] ? 16'h8000 : 16'h7fff);

            reg [31:0] delay_word;

            always @(posedge gclk) begin
                delay_word <= {delay_im, delay_re};
            end

            assign out_data[32*p +: 32] = delay_word;
        end
    endgenerate

endmodule
