// Port-to-beam DFT
//
// Two radix-2^2 single-path delay-feedback pipelines, one per polarization,
// turn each frame of 16 port samples into 16 beam samples for the transpose.
// Each butterfly stage keeps its delay line in a small circular buffer with its
// own frame position, so it takes an input whenever one arrives and sends the
// differences of a finished block on by itself. The source may therefore pause
// anywhere and every complete frame still drains. A frame start drops whatever
// an incomplete frame had stored.
module csip_beam_dft (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire [9:0]  in_index,
    output reg         out_valid,
    output reg  [9:0]  out_addr,
    output wire [63:0] out_data,
    output reg         out_last
);

    // Stage handshake, index 0 to 3 for the stages with delays 8, 4, 2 and 1
    wire [3:0]  stage_valid;
    wire [3:0]  stage_first;
    wire [23:0] stage_tag_in;
    wire [23:0] stage_tag;
    wire [3:0]  stage_butterfly;
    wire [3:0]  stage_rotate;
    wire [3:0]  stage_pop;
    wire [3:0]  stage_busy;
    wire [11:0] stage_read_pointer;
    wire [11:0] stage_write_pointer;
    wire [3:0]  stage_out_valid;
    wire [3:0]  stage_out_first;
    wire [15:0] stage_out_position;

    reg        input_valid;
    reg        input_first;
    reg  [5:0] input_tag;
    reg [63:0] input_data;

    reg        product_valid;
    reg        product_first;
    reg  [5:0] product_tag;
    reg        twiddled_valid;
    reg        twiddled_first;
    reg  [5:0] twiddled_tag;

    reg  [3:0] final_count;

    // Datapath clock
    wire active = in_valid
                | input_valid
                | (|stage_out_valid)
                | (|stage_busy)
                | product_valid
                | twiddled_valid;
    wire gclk;

    csip_clock_gate u_clock_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (active),
        .gclk    (gclk)
    );

    // Input register
    always @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= in_valid;
            input_first <= in_index[3:0] == 4'd0;
        end
    end

    always @(posedge gclk) begin
        if (in_valid) begin
            input_tag  <= in_index[9:4];
            input_data <= in_data;
        end
    end

    // Stage chaining
    assign stage_valid  = {stage_out_valid[2], twiddled_valid, stage_out_valid[0], input_valid};
    assign stage_first  = {stage_out_first[2], twiddled_first, stage_out_first[0], input_first};
    assign stage_tag_in = {stage_tag[17:12], twiddled_tag, stage_tag[5:0], input_tag};

    // Stage control, shared by both polarizations
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stage
            localparam [4:0] DEPTH = 5'd8 >> s;
            localparam [4:0] BLOCK = DEPTH << 1;

            reg [3:0] phase;
            reg [3:0] count;
            reg [3:0] pending;
            reg [2:0] read_pointer;
            reg [3:0] out_count;
            reg       out_valid_reg;
            reg       out_first_reg;
            reg [5:0] tag;

            wire       start = stage_valid[s] & stage_first[s];
            wire [4:0] position = start ? 5'd0 : {1'b0, phase};
            wire       butterfly = stage_valid[s] & ((position & DEPTH) != 5'd0);
            wire       block_end = butterfly & ((position & (BLOCK - 5'd1)) == BLOCK - 5'd1);
            wire       out_start = butterfly & (position == DEPTH);

            // A new frame keeps the differences of the previous one only while
            // they are still being sent, which is before the first butterfly.
            wire       drop = start & ({1'b0, phase} >= DEPTH);
            wire [3:0] pending_kept = drop ? 4'd0 : pending;
            wire [3:0] count_base = start ? pending_kept : count;
            wire       pop_difference = (pending_kept != 4'd0) & ~butterfly;
            wire       pop = butterfly | pop_difference;
            wire [2:0] pointer_mask = DEPTH[2:0] - 3'd1;
            wire [3:0] out_position = out_start ? 4'd0 : out_count;

            assign stage_butterfly[s] = butterfly;
            assign stage_rotate[s] = butterfly & ((position & BLOCK) != 5'd0);
            assign stage_pop[s] = pop;
            assign stage_busy[s] = pending != 4'd0;
            assign stage_read_pointer[3*s +: 3] = read_pointer;
            assign stage_write_pointer[3*s +: 3] = (read_pointer + count_base[2:0]) & pointer_mask;
            assign stage_out_valid[s] = out_valid_reg;
            assign stage_out_first[s] = out_first_reg;
            assign stage_out_position[4*s +: 4] = out_position;
            assign stage_tag[6*s +: 6] = tag;

            always @(posedge clk) begin
                if (rst) begin
                    phase         <= 4'd0;
                    count         <= 4'd0;
                    pending       <= 4'd0;
                    read_pointer  <= 3'd0;
                    out_count     <= 4'd0;
                    out_valid_reg <= 1'b0;
                    out_first_reg <= 1'b0;
                end else begin
                    if (stage_valid[s])
                        phase <= position[3:0] + 4'd1;

                    count <= count_base + {3'd0, stage_valid[s]} - {3'd0, pop};

                    if (block_end)
                        pending <= DEPTH[3:0];
                    else
                        pending <= pending_kept - {3'd0, pop_difference};

                    if (pop)
                        read_pointer <= (read_pointer + 3'd1) & pointer_mask;

                    if (pop)
                        out_count <= out_position + 4'd1;

                    out_valid_reg <= pop;
                    out_first_reg <= out_start;
                end
            end

            always @(posedge gclk) begin
                if (start)
                    tag <= stage_tag_in[6*s +: 6];
            end
        end
    endgenerate

    // Twiddle for the next output of the delay-4 stage
    // Position 8*k1 + 4*k2 + n3 takes T32[2*((n3*(k1 + 2*k2)) mod 16)] = C - jS.
    // Each of C and S is coded as a sign and a size: 0, 6270, 11585, 15137 or
    // 16384 (codes 0 to 4), so the multipliers reduce to fixed shift-add sums.
    reg [7:0] next_twiddle;

    always @(*) begin
        case (stage_out_position[7:4])
            4'd5:    next_twiddle = {1'b0, 3'd2, 1'b0, 3'd2};
            4'd6:    next_twiddle = {1'b0, 3'd0, 1'b0, 3'd4};
            4'd7:    next_twiddle = {1'b1, 3'd2, 1'b0, 3'd2};
            4'd9:    next_twiddle = {1'b0, 3'd3, 1'b0, 3'd1};
            4'd10:   next_twiddle = {1'b0, 3'd2, 1'b0, 3'd2};
            4'd11:   next_twiddle = {1'b0, 3'd1, 1'b0, 3'd3};
            4'd13:   next_twiddle = {1'b0, 3'd1, 1'b0, 3'd3};
            4'd14:   next_twiddle = {1'b1, 3'd2, 1'b0, 3'd2};
            4'd15:   next_twiddle = {1'b1, 3'd3, 1'b1, 3'd1};
            default: next_twiddle = {1'b0, 3'd4, 1'b0, 3'd0};
        endcase
    end

    // The sine code's low bit always equals the cosine code's, so twiddle[4]
    // serves both.
    reg [7:1] twiddle;
    reg       cos_negative;
    reg       sin_negative;

    always @(posedge gclk) begin
        if (stage_pop[1])
            twiddle <= next_twiddle[7:1];
        if (stage_out_valid[1]) begin
            cos_negative <= twiddle[7];
            sin_negative <= twiddle[3];
        end
    end

    // Twiddle pipeline control
    always @(posedge clk) begin
        if (rst) begin
            product_valid  <= 1'b0;
            product_first  <= 1'b0;
            twiddled_valid <= 1'b0;
            twiddled_first <= 1'b0;
        end else begin
            product_valid  <= stage_out_valid[1];
            product_first  <= stage_out_first[1];
            twiddled_valid <= product_valid;
            twiddled_first <= product_first;
        end
    end

    always @(posedge gclk) begin
        if (stage_out_valid[1])
            product_tag <= stage_tag[11:6];
        if (product_valid)
            twiddled_tag <= product_tag;
    end

    // Output position and frame tag
    wire [3:0] final_position = stage_out_first[3] ? 4'd0 : final_count;
    // Between first beats the tag stays in out_addr, which holds it as {tag[0], tag[5:1]}
    wire [5:0] final_tag = stage_out_first[3] ? stage_tag[23:18] : {out_addr[4:0], out_addr[5]};
    wire [3:0] final_beam = {final_position[0], final_position[1], final_position[2], final_position[3]};

    always @(posedge clk) begin
        if (rst) begin
            final_count <= 4'd0;
            out_valid   <= 1'b0;
            out_last    <= 1'b0;
        end else begin
            if (stage_out_valid[3])
                final_count <= final_position + 4'd1;
            out_valid <= stage_out_valid[3];
            out_last  <= stage_out_valid[3] & (final_tag == 6'd63) & (final_position == 4'd15);
        end
    end

    // out_addr = (beam*2 + rx)*32 + sb with the tag holding {sb, rx}
    always @(posedge gclk) begin
        if (stage_out_valid[3])
            out_addr <= {final_beam, final_tag[0], final_tag[5:1]};
    end

    // Butterflies, twiddle and rounding for each polarization
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pol
            wire signed [15:0] sample_re = input_data[32*p +: 16];
            wire signed [15:0] sample_im = input_data[32*p+16 +: 16];

            // Delay 8, radix 2
            reg signed [16:0] stage1_re [0:7];
            reg signed [16:0] stage1_im [0:7];
            reg signed [16:0] stage1_out_re;
            reg signed [16:0] stage1_out_im;

            wire signed [16:0] stage1_head_re = stage1_re[stage_read_pointer[2:0]];
            wire signed [16:0] stage1_head_im = stage1_im[stage_read_pointer[2:0]];
            wire signed [16:0] stage1_sum_re = stage1_head_re + sample_re;
            wire signed [16:0] stage1_sum_im = stage1_head_im + sample_im;
            wire signed [16:0] stage1_difference_re = stage1_head_re - sample_re;
            wire signed [16:0] stage1_difference_im = stage1_head_im - sample_im;

            always @(posedge gclk) begin
                if (stage_valid[0]) begin
                    stage1_re[stage_write_pointer[2:0]] <= stage_butterfly[0] ? stage1_difference_re : {sample_re[15], sample_re};
                    stage1_im[stage_write_pointer[2:0]] <= stage_butterfly[0] ? stage1_difference_im : {sample_im[15], sample_im};
                end
                if (stage_pop[0]) begin
                    stage1_out_re <= stage_butterfly[0] ? stage1_sum_re : stage1_head_re;
                    stage1_out_im <= stage_butterfly[0] ? stage1_sum_im : stage1_head_im;
                end
            end

            // Delay 4, radix 2 with -j on the second block
            reg signed [17:0] stage2_re [0:3];
            reg signed [17:0] stage2_im [0:3];
            reg signed [17:0] stage2_out_re;
            reg signed [17:0] stage2_out_im;

            wire signed [17:0] stage2_head_re = stage2_re[stage_read_pointer[4:3]];
            wire signed [17:0] stage2_head_im = stage2_im[stage_read_pointer[4:3]];
            wire signed [16:0] stage2_cross_re = stage_rotate[1] ? stage1_out_im : stage1_out_re;
            wire signed [17:0] stage2_sum_re = stage2_head_re + stage2_cross_re;
            wire signed [17:0] stage2_difference_re = stage2_head_re - stage2_cross_re;
            wire signed [17:0] stage2_sum_im = stage_rotate[1] ? stage2_head_im - stage1_out_re
                                                               : stage2_head_im + stage1_out_im;
            wire signed [17:0] stage2_difference_im = stage_rotate[1] ? stage2_head_im + stage1_out_re
                                                                      : stage2_head_im - stage1_out_im;

            always @(posedge gclk) begin
                if (stage_valid[1]) begin
                    stage2_re[stage_write_pointer[4:3]] <= stage_butterfly[1] ? stage2_difference_re : {stage1_out_re[16], stage1_out_re};
                    stage2_im[stage_write_pointer[4:3]] <= stage_butterfly[1] ? stage2_difference_im : {stage1_out_im[16], stage1_out_im};
                end
                if (stage_pop[1]) begin
                    stage2_out_re <= stage_butterfly[1] ? stage2_sum_re : stage2_head_re;
                    stage2_out_im <= stage_butterfly[1] ? stage2_sum_im : stage2_head_im;
                end
            end

            // Twiddle multiply
            // The first register holds each part times the size of C and of S,
            // the second their signed sum rounded by R14.
            wire signed [32:0] source_re = {{15{stage2_out_re[17]}}, stage2_out_re};
            wire signed [32:0] source_im = {{15{stage2_out_im[17]}}, stage2_out_im};

            wire signed [32:0] re_times_6270 = (source_re <<< 12) + (source_re <<< 11) + (source_re <<< 7)
                                             - (source_re <<< 1);
            wire signed [32:0] re_times_11585 = (source_re <<< 13) + (source_re <<< 12) - (source_re <<< 10)
                                              + (source_re <<< 8) + (source_re <<< 6) + source_re;
            wire signed [32:0] re_times_15137 = (source_re <<< 14) - (source_re <<< 10) - (source_re <<< 8)
                                              + (source_re <<< 5) + source_re;
            wire signed [32:0] re_times_16384 = source_re <<< 14;
            wire signed [32:0] im_times_6270 = (source_im <<< 12) + (source_im <<< 11) + (source_im <<< 7)
                                             - (source_im <<< 1);
            wire signed [32:0] im_times_11585 = (source_im <<< 13) + (source_im <<< 12) - (source_im <<< 10)
                                              + (source_im <<< 8) + (source_im <<< 6) + source_im;
            wire signed [32:0] im_times_15137 = (source_im <<< 14) - (source_im <<< 10) - (source_im <<< 8)
                                              + (source_im <<< 5) + source_im;
            wire signed [32:0] im_times_16384 = source_im <<< 14;

            reg [32:0] next_re_by_cos;
            reg [32:0] next_im_by_cos;
            reg [32:0] next_re_by_sin;
            reg [32:0] next_im_by_sin;

            always @(*) begin
                case (twiddle[6:4])
                    3'd1: begin
                        next_re_by_cos = re_times_6270;
                        next_im_by_cos = im_times_6270;
                    end
                    3'd2: begin
                        next_re_by_cos = re_times_11585;
                        next_im_by_cos = im_times_11585;
                    end
                    3'd3: begin
                        next_re_by_cos = re_times_15137;
                        next_im_by_cos = im_times_15137;
                    end
                    3'd4: begin
                        next_re_by_cos = re_times_16384;
                        next_im_by_cos = im_times_16384;
                    end
                    default: begin
                        next_re_by_cos = 33'd0;
                        next_im_by_cos = 33'd0;
                    end
                endcase
                case ({twiddle[2:1], twiddle[4]})
                    3'd1: begin
                        next_re_by_sin = re_times_6270;
                        next_im_by_sin = im_times_6270;
                    end
                    3'd2: begin
                        next_re_by_sin = re_times_11585;
                        next_im_by_sin = im_times_11585;
                    end
                    3'd3: begin
                        next_re_by_sin = re_times_15137;
                        next_im_by_sin = im_times_15137;
                    end
                    3'd4: begin
                        next_re_by_sin = re_times_16384;
                        next_im_by_sin = im_times_16384;
                    end
                    default: begin
                        next_re_by_sin = 33'd0;
                        next_im_by_sin = 33'd0;
                    end
                endcase
            end

            reg [32:0] re_by_cos;
            reg [32:0] im_by_cos;
            reg [32:0] re_by_sin;
            reg [32:0] im_by_sin;

            always @(posedge gclk) begin
                if (stage_out_valid[1]) begin
                    re_by_cos <= next_re_by_cos;
                    im_by_cos <= next_im_by_cos;
                    re_by_sin <= next_re_by_sin;
                    im_by_sin <= next_im_by_sin;
                end
            end

            // re = C*a.re + S*a.im and im = C*a.im - S*a.re, with each negation
            // done as an inversion and a carry into the rounding constant.
            wire       re_sin_negative = ~sin_negative;
            wire [33:0] rotated_re = ({re_by_cos[32], re_by_cos} ^ {34{cos_negative}})
                                   + ({im_by_sin[32], im_by_sin} ^ {34{sin_negative}})
                                   + 34'd8192 + cos_negative + sin_negative;
            wire [33:0] rotated_im = ({im_by_cos[32], im_by_cos} ^ {34{cos_negative}})
                                   + ({re_by_sin[32], re_by_sin} ^ {34{re_sin_negative}})
                                   + 34'd8192 + cos_negative + re_sin_negative;

            reg signed [18:0] twiddled_re;
            reg signed [18:0] twiddled_im;

            always @(posedge gclk) begin
                if (product_valid) begin
                    twiddled_re <= rotated_re[32:14];
                    twiddled_im <= rotated_im[32:14];
                end
            end

            // Delay 2, radix 2
            reg signed [19:0] stage3_re [0:1];
            reg signed [19:0] stage3_im [0:1];
            reg signed [19:0] stage3_out_re;
            reg signed [19:0] stage3_out_im;

            wire signed [19:0] stage3_head_re = stage3_re[stage_read_pointer[6]];
            wire signed [19:0] stage3_head_im = stage3_im[stage_read_pointer[6]];
            wire signed [19:0] stage3_sum_re = stage3_head_re + twiddled_re;
            wire signed [19:0] stage3_sum_im = stage3_head_im + twiddled_im;
            wire signed [19:0] stage3_difference_re = stage3_head_re - twiddled_re;
            wire signed [19:0] stage3_difference_im = stage3_head_im - twiddled_im;

            always @(posedge gclk) begin
                if (stage_valid[2]) begin
                    stage3_re[stage_write_pointer[6]] <= stage_butterfly[2] ? stage3_difference_re : {twiddled_re[18], twiddled_re};
                    stage3_im[stage_write_pointer[6]] <= stage_butterfly[2] ? stage3_difference_im : {twiddled_im[18], twiddled_im};
                end
                if (stage_pop[2]) begin
                    stage3_out_re <= stage_butterfly[2] ? stage3_sum_re : stage3_head_re;
                    stage3_out_im <= stage_butterfly[2] ? stage3_sum_im : stage3_head_im;
                end
            end

            // Delay 1, radix 2 with -j on odd pairs
            reg signed [20:0] stage4_re;
            reg signed [20:0] stage4_im;
            reg signed [20:0] stage4_out_re;
            reg signed [20:0] stage4_out_im;

            wire signed [19:0] stage4_cross_re = stage_rotate[3] ? stage3_out_im : stage3_out_re;
            wire signed [20:0] stage4_sum_re = stage4_re + stage4_cross_re;
            wire signed [20:0] stage4_difference_re = stage4_re - stage4_cross_re;
            wire signed [20:0] stage4_sum_im = stage_rotate[3] ? stage4_im - stage3_out_re
                                                               : stage4_im + stage3_out_im;
            wire signed [20:0] stage4_difference_im = stage_rotate[3] ? stage4_im + stage3_out_re
                                                                      : stage4_im - stage3_out_im;

            always @(posedge gclk) begin
                if (stage_valid[3]) begin
                    stage4_re <= stage_butterfly[3] ? stage4_difference_re : {stage3_out_re[19], stage3_out_re};
                    stage4_im <= stage_butterfly[3] ? stage4_difference_im : {stage3_out_im[19], stage3_out_im};
                end
                if (stage_pop[3]) begin
                    stage4_out_re <= stage_butterfly[3] ? stage4_sum_re : stage4_re;
                    stage4_out_im <= stage_butterfly[3] ? stage4_sum_im : stage4_im;
                end
            end

            // Scale by 1/16 and saturate
            wire signed [20:0] rounded_re = stage4_out_re + 21'sd8;
            wire signed [20:0] rounded_im = stage4_out_im + 21'sd8;
            wire [16:0] scaled_re = rounded_re[20:4];
            wire [16:0] scaled_im = rounded_im[20:4];
            wire [15:0] beam_re = (scaled_re[16] == scaled_re[15]) ? scaled_re[15:0]
                                : (scaled_re[16] ? 16'h8000 : 16'h7fff);
            wire [15:0] beam_im = (scaled_im[16] == scaled_im[15]) ? scaled_im[15:0]
                                : (scaled_im[16] ? 16'h8000 : 16'h7fff);

            reg [31:0] beam_word;

            always @(posedge gclk) begin
                if (stage_out_valid[3])
                    beam_word <= {beam_im, beam_re};
            end

            assign out_data[32*p +: 32] = beam_word;
        end
    endgenerate

endmodule
