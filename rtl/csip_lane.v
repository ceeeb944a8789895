// Order-8 complex NLMS predictor lane
//
// The lane predicts every coefficient c with c mod LANES = LANE, seven coefficients (a group) at a
// time on a static 168-cycle schedule. An error pass forms e and P of each coefficient, then each
// tap pair gets an update pass, which reads every weight word once and writes it back seven
// cycles later, and a prediction pass, which reads the word back after that write. One complex
// multiplier takes one product a cycle, so once a group has started it runs to its end. The
// finished predictions wait in the accumulator ring until the next group_start drains them.
module csip_lane #(
    parameter LANE  = 0,
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        clear_start,
    input  wire        c_start,
    input  wire [3:0]  c_mu,
    input  wire        group_start,
    input  wire [7:0]  group_base,
    output wire        rd_en,
    output reg  [3:0]  rd_age,
    output reg  [7:0]  rd_addr,
    output reg         x0_en,
    output wire [7:0]  x0_addr,
    input  wire [63:0] rd_data,
    input  wire [63:0] x0_data,
    output reg         res_valid,
    output reg  [31:0] res_data,
    output wire        busy
);

    localparam PAIR   = LANE / 2;
    localparam POL    = LANE % 2;
    localparam COUNT  = (511 - LANE) / LANES + 1;
    localparam WBANKS = (LANES == 2) ? 4 : 2;

    localparam [1:0] ROTATE  = PAIR % 4;
    localparam [2:0] X0_SLOT = 3'd5 + PAIR;
    localparam [8:0] COUNT_M = COUNT;

    // A group_start with base 255, which is no multiple of 7, starts no group and only drains
    // the results of the last one.
    wire group_go = group_start && (group_base != 8'd255);

    // Weight clear
    reg       clear_busy;
    reg [7:0] clear_addr;

    always @(posedge clk) begin
        if (rst) begin
            clear_busy <= 1'b0;
            clear_addr <= 8'd0;
        end else if (clear_start) begin
            clear_busy <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clear_busy) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255)
                clear_busy <= 1'b0;
        end
    end

    // Slot step exponent
    reg [3:0] mu;

    always @(posedge clk) begin
        if (rst)
            mu <= 4'd0;
        else if (c_start)
            mu <= c_mu;
    end

    // Group schedule: block 0 is the error pass (56 cycles), blocks 1 to 4 are the tap-pair
    // blocks (28 cycles each, 14 update then 14 prediction).
    reg       active;
    reg [2:0] block;
    reg [5:0] pos;
    reg [7:0] base;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            block  <= 3'd0;
            pos    <= 6'd0;
            base   <= 8'd0;
        end else if (group_go) begin
            active <= 1'b1;
            block  <= 3'd0;
            pos    <= 6'd0;
            base   <= group_base;
        end else if (active) begin
            if (block == 3'd0) begin
                if (pos == 6'd55) begin
                    block <= 3'd1;
                    pos   <= 6'd0;
                end else begin
                    pos <= pos + 6'd1;
                end
            end else if (pos == 6'd27) begin
                pos <= 6'd0;
                if (block == 3'd4)
                    active <= 1'b0;
                else
                    block <= block + 3'd1;
            end else begin
                pos <= pos + 6'd1;
            end
        end
    end

    // Step decode
    wire       error_pass  = (block == 3'd0);
    wire       update_pass = !error_pass && (pos < 6'd14);
    wire       predict_pass = !error_pass && !update_pass;
    wire [4:0] pass_pos    = update_pass ? pos[4:0] : pos[4:0] - 5'd14;
    wire [2:0] coef        = error_pass ? pos[5:3] : pass_pos[3:1];
    wire       half        = pos[0];
    wire [1:0] block_pair  = block[1:0] - 2'd1;

    // Lane pair j starts its tap order at tap pair j, so the pairs always read different ages.
    wire [1:0] tap_pair = (error_pass ? pos[2:1] : block_pair) + ROTATE;

    wire [3:0] tap       = {1'b0, tap_pair, half};
    wire [3:0] age       = predict_pass ? tap : tap + 4'd4;
    wire       first     = error_pass ? (pos[2:0] == 3'd0) : (block == 3'd1) && !half;
    wire       last      = error_pass ? (pos[2:0] == 3'd7) : (block == 3'd4) && half;
    wire [8:0] m         = {1'b0, base} + {6'd0, coef};
    wire       m_ok      = (m < COUNT_M);
    wire [9:0] word_full = m * (LANES / 2) + PAIR;
    wire [7:0] word      = word_full[7:0];

    // Weight write-back of the update pass, seven cycles after the word's read
    wire       write_slot = !error_pass && pos[0] && (pos >= 6'd7) && (pos <= 6'd19);
    wire [5:0] write_off  = pos - 6'd7;
    wire [2:0] write_coef = write_off[3:1];
    wire [8:0] write_m    = {1'b0, base} + {6'd0, write_coef};

    wire read_req  = active && !half && m_ok;
    wire write_req = active && write_slot && (write_m < COUNT_M);

    wire [8:0] access_m    = write_req ? write_m : m;
    wire [7:0] access_addr = {access_m[6:0], tap_pair[0]};
    wire [1:0] access_bank = (WBANKS == 4) ? {access_m[7], tap_pair[1]} : {1'b0, tap_pair[1]};

    // History and weight requests
    reg [WBANKS-1:0] wt_ce;
    reg              wt_we;
    reg [6:0]        wt_word;
    reg [1:0]        wt_bank;
    reg              wt_read_s2;
    reg [1:0]        wt_bank_s2;
    reg              x0_s2;

    integer bank_index;

    always @(posedge clk) begin
        if (rst) begin
            rd_age     <= 4'd0;
            rd_addr    <= 8'd0;
            x0_en      <= 1'b0;
            wt_ce      <= {WBANKS{1'b0}};
            wt_we      <= 1'b0;
            wt_word    <= 7'd0;
            wt_bank    <= 2'd0;
            wt_read_s2 <= 1'b0;
            wt_bank_s2 <= 2'd0;
            x0_s2      <= 1'b0;
        end else begin
            rd_age  <= age;
            rd_addr <= word;
            x0_en   <= active && error_pass && (pos[2:0] == X0_SLOT) && m_ok;
            for (bank_index = 0; bank_index < WBANKS; bank_index = bank_index + 1)
                wt_ce[bank_index] <= (read_req || write_req) && (access_bank == bank_index);
            wt_we      <= write_req;
            wt_word    <= access_addr[7:1];
            wt_bank    <= access_bank;
            wt_read_s2 <= (|wt_ce) && !wt_we;
            wt_bank_s2 <= wt_bank;
            x0_s2      <= x0_en;
        end
    end

    // The x0 read goes to the same word as the history read, and the weight
    // address's low bit is the tap pair's low bit, which rd_age[1] holds.
    // Each value has one flop, so that synthesis has no copies to merge.
    assign x0_addr = rd_addr;

    wire [7:0] wt_addr = {wt_word, rd_age[1]};

    // Product control pipeline, stage 1 (request) to stage 7
    reg [7:1] act_s;
    reg [7:1] valid_s;
    reg [7:1] error_s;
    reg [7:1] update_s;
    reg [7:1] predict_s;
    reg [7:2] half_s;
    reg [7:1] first_s;
    reg [7:1] last_s;
    // Coefficient index of each stage: one plain register per stage (not an array),
    // so that every flip-flop keeps its RTL name through synthesis.
    reg [2:0] coef_s1, coef_s2, coef_s3, coef_s4, coef_s5, coef_s6, coef_s7;


    always @(posedge clk) begin
        if (rst) begin
            act_s     <= 7'd0;
            valid_s   <= 7'd0;
            error_s   <= 7'd0;
            update_s  <= 7'd0;
            predict_s <= 7'd0;
            half_s    <= 6'd0;
            first_s   <= 7'd0;
            last_s    <= 7'd0;
            {coef_s1, coef_s2, coef_s3, coef_s4, coef_s5, coef_s6, coef_s7} <= 21'd0;
        end else begin
            act_s     <= {act_s[6:1], active};
            valid_s   <= {valid_s[6:1], active && m_ok};
            error_s   <= {error_s[6:1], error_pass};
            update_s  <= {update_s[6:1], update_pass};
            predict_s <= {predict_s[6:1], predict_pass};
            half_s    <= {half_s[6:2], rd_age[0]};
            first_s   <= {first_s[6:1], first};
            last_s    <= {last_s[6:1], last};
            {coef_s1, coef_s2, coef_s3, coef_s4, coef_s5, coef_s6, coef_s7} <=
                {coef, coef_s1, coef_s2, coef_s3, coef_s4, coef_s5, coef_s6};
        end
    end

    // Stage 1's history request is valid_s[1] and its half is rd_age[0], so
    // half_s starts at stage 2.
    assign rd_en = valid_s[1];

    // Result drain
    reg       owed;
    reg       drain_wanted;
    reg       ring_full;
    reg       draining;
    reg [2:0] drain_count;
    reg [6:0] final_valid;

    wire running = active || (|act_s) || draining;

    assign busy = running || ring_full || drain_wanted;

    // Datapath clock, open while a group is in flight or its results drain
    wire gclk;

    csip_clock_gate u_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (group_go || running),
        .gclk    (gclk)
    );

    // Weight banks
    reg  [31:0] update_lo;
    reg  [31:0] update_hi;
    wire [63:0] bank_rdata [0:WBANKS-1];

    genvar b;
    generate
        for (b = 0; b < WBANKS; b = b + 1) begin : g_wbank
            csip_sram_256x64 u_bank (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .ce      (clear_busy || wt_ce[b]),
                .we      (clear_busy || wt_we),
                .addr    (clear_busy ? clear_addr : wt_addr),
                .wdata   (clear_busy ? 64'd0 : {update_hi, update_lo}),
                .rdata   (bank_rdata[b])
            );
        end
    endgenerate

    // Stage 2: register the read data
    reg [63:0] weight_q;
    reg [31:0] sample_q;
    reg [31:0] x0_q;
    reg [31:0] operand_q;
    reg [31:0] error_mem [0:6];
    reg [5:0]  shift_mem [0:6];

    // The multiplier's first operand is chosen here, a stage early, so that
    // its select does not fan out into the product cone of stage 3.
    wire [63:0] weight_next = wt_read_s2 ? bank_rdata[wt_bank_s2] : weight_q;
    wire [31:0] weight_half = half_s[2] ? weight_next[63:32] : weight_next[31:0];

    always @(posedge gclk) begin
        if (wt_read_s2)
            weight_q <= bank_rdata[wt_bank_s2];
        if (valid_s[2])
            sample_q <= POL ? rd_data[63:32] : rd_data[31:0];
        if (x0_s2)
            x0_q <= POL ? x0_data[63:32] : x0_data[31:0];
        operand_q <= update_s[2] ? error_mem[coef_s2] : weight_half;
    end

    // Stage 3: partial products of conj(a) * b and the sample power
    wire [31:0] operand = operand_q;

    wire signed [15:0] a_re = operand[15:0];
    wire signed [15:0] a_im = operand[31:16];
    wire signed [15:0] b_re = sample_q[15:0];
    wire signed [15:0] b_im = sample_q[31:16];

    // Each 16x16 product is split on the second operand into a signed high
    // byte and an unsigned low byte, and the halves are summed in stage 4.
    // A whole product in one stage missed the clock at SS by about 100 ps.
    wire signed [7:0] b_re_high = b_re[15:8];
    wire signed [7:0] b_im_high = b_im[15:8];
    wire signed [8:0] b_re_low  = {1'b0, b_re[7:0]};
    wire signed [8:0] b_im_low  = {1'b0, b_im[7:0]};

    reg signed [23:0] part_rr_high;
    reg signed [24:0] part_rr_low;
    reg signed [23:0] part_ii_high;
    reg signed [24:0] part_ii_low;
    reg signed [23:0] part_ri_high;
    reg signed [24:0] part_ri_low;
    reg signed [23:0] part_ir_high;
    reg signed [24:0] part_ir_low;
    reg signed [23:0] part_square_re_high;
    reg signed [24:0] part_square_re_low;
    reg signed [23:0] part_square_im_high;
    reg signed [24:0] part_square_im_low;

    always @(posedge gclk) begin
        part_rr_high        <= a_re * b_re_high;
        part_rr_low         <= a_re * b_re_low;
        part_ii_high        <= a_im * b_im_high;
        part_ii_low         <= a_im * b_im_low;
        part_ri_high        <= a_re * b_im_high;
        part_ri_low         <= a_re * b_im_low;
        part_ir_high        <= a_im * b_re_high;
        part_ir_low         <= a_im * b_re_low;
        part_square_re_high <= b_re * b_re_high;
        part_square_re_low  <= b_re * b_re_low;
        part_square_im_high <= b_im * b_im_high;
        part_square_im_low  <= b_im * b_im_low;
    end

    // Stage 4: complex product and |x|^2
    wire signed [32:0] upper_rr = $signed({part_rr_high[23], part_rr_high, 8'd0});
    wire signed [32:0] sum_rr = upper_rr + part_rr_low;
    wire signed [32:0] upper_ii = $signed({part_ii_high[23], part_ii_high, 8'd0});
    wire signed [32:0] sum_ii = upper_ii + part_ii_low;
    wire signed [32:0] upper_ri = $signed({part_ri_high[23], part_ri_high, 8'd0});
    wire signed [32:0] sum_ri = upper_ri + part_ri_low;
    wire signed [32:0] upper_ir = $signed({part_ir_high[23], part_ir_high, 8'd0});
    wire signed [32:0] sum_ir = upper_ir + part_ir_low;
    wire signed [32:0] upper_square_re = $signed({part_square_re_high[23], part_square_re_high, 8'd0});
    wire signed [32:0] sum_square_re = upper_square_re + part_square_re_low;
    wire signed [32:0] upper_square_im = $signed({part_square_im_high[23], part_square_im_high, 8'd0});
    wire signed [32:0] sum_square_im = upper_square_im + part_square_im_low;

    reg signed [32:0] prod_re;
    reg signed [32:0] prod_im;
    reg        [31:0] power_term;
    reg        [63:0] update_w;
    reg        [5:0]  shift_q;

    wire signed [32:0] square_sum = sum_square_re + sum_square_im;

    always @(posedge gclk) begin
        prod_re    <= sum_rr + sum_ii;
        prod_im    <= sum_ri - sum_ir;
        power_term <= square_sum[31:0];
        shift_q    <= shift_mem[coef_s4];
        if (update_s[4] && !half_s[4])
            update_w <= weight_q;
    end

    // Stage 5: error and power accumulation, update shift, prediction accumulation
    reg signed [35:0] error_acc_re;
    reg signed [35:0] error_acc_im;
    reg        [34:0] power_acc;
    reg signed [18:0] step_re;
    reg signed [18:0] step_im;

    // The increment is u * 2^(1-s) = (u * 2^14) >>> (mu + L); the adder in stage 6 then
    // finishes the rounding. Clamping to 19 bits keeps the saturated result unchanged.
    wire signed [46:0] scaled_re = {prod_re, 14'd0};
    wire signed [46:0] scaled_im = {prod_im, 14'd0};
    wire signed [46:0] shifted_re = scaled_re >>> shift_q;
    wire signed [46:0] shifted_im = scaled_im >>> shift_q;

    function automatic signed [18:0] clamp19;
        input signed [46:0] value;
        begin
            if (value > 47'sd262143)
                clamp19 = 19'sd262143;
            else if (value < -47'sd262144)
                clamp19 = -19'sd262144;
            else
                clamp19 = value[18:0];
        end
    endfunction

    // Prediction accumulators, a ring of seven with coefficient j at its head during its
    // products. The ring turns once after the second product of every coefficient, seven times
    // a pass, so it needs neither a read multiplexer nor a write decoder.
    wire predict_step = act_s[5] && predict_s[5];
    wire predict_turn = predict_step && half_s[5];
    wire group_final  = predict_turn && last_s[5] && (coef_s5 == 3'd6);

    wire               head_clk;
    wire               ring_clk;
    reg  signed [35:0] head_re;
    reg  signed [35:0] head_im;
    reg         [215:0] ring_re;
    reg         [215:0] ring_im;

    csip_clock_gate u_head_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (predict_step || draining),
        .gclk    (head_clk)
    );

    csip_clock_gate u_ring_gate (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .en      (predict_turn || draining),
        .gclk    (ring_clk)
    );

    wire signed [35:0] predict_old_re = first_s[5] ? 36'sd0 : head_re;
    wire signed [35:0] predict_old_im = first_s[5] ? 36'sd0 : head_im;
    wire signed [35:0] predict_new_re = predict_old_re + prod_re;
    wire signed [35:0] predict_new_im = predict_old_im + prod_im;

    always @(posedge head_clk) begin
        head_re <= (half_s[5] || draining) ? ring_re[35:0] : predict_new_re;
        head_im <= (half_s[5] || draining) ? ring_im[35:0] : predict_new_im;
    end

    always @(posedge ring_clk) begin
        ring_re <= {predict_new_re, ring_re[215:36]};
        ring_im <= {predict_new_im, ring_im[215:36]};
    end

    always @(posedge gclk) begin
        if (valid_s[5] && error_s[5]) begin
            error_acc_re <= (first_s[5] ? 36'sd0 : error_acc_re) + prod_re;
            error_acc_im <= (first_s[5] ? 36'sd0 : error_acc_im) + prod_im;
            power_acc    <= (first_s[5] ? 35'd0 : power_acc) + power_term;
        end
        step_re <= clamp19(shifted_re);
        step_im <= clamp19(shifted_im);
    end

    // Stage 6: weight update, error rounding and log2 P, prediction rounding
    function automatic [15:0] sat16;
        input signed [35:0] value;
        begin
            if (value > 36'sd32767)
                sat16 = 16'h7fff;
            else if (value < -36'sd32768)
                sat16 = 16'h8000;
            else
                sat16 = value[15:0];
        end
    endfunction

    function automatic [5:0] log2_floor;
        input [34:0] value;
        integer bit_index;
        begin
            log2_floor = 6'd0;
            for (bit_index = 1; bit_index < 35; bit_index = bit_index + 1)
                if (value[bit_index])
                    log2_floor = bit_index;
        end
    endfunction

    reg [31:0] update_hi_w;

    wire [31:0]        weight_old = half_s[6] ? update_hi_w : update_w[31:0];
    wire signed [15:0] weight_re  = weight_old[15:0];
    wire signed [15:0] weight_im  = weight_old[31:16];
    wire signed [16:0] weight_twice_re = {weight_re, 1'b0};
    wire signed [16:0] weight_twice_im = {weight_im, 1'b0};
    wire signed [19:0] weight_sum_re = weight_twice_re + step_re + 20'sd1;
    wire signed [19:0] weight_sum_im = weight_twice_im + step_im + 20'sd1;
    wire [31:0]        weight_new = {sat16(weight_sum_im >>> 1), sat16(weight_sum_re >>> 1)};

    wire signed [35:0] predict_round_re = (head_re + 36'sd4096) >>> 13;
    wire signed [35:0] predict_round_im = (head_im + 36'sd4096) >>> 13;

    reg signed [22:0] error_round_re;
    reg signed [22:0] error_round_im;
    reg        [5:0]  power_log;

    always @(posedge gclk) begin
        if (valid_s[6] && update_s[6]) begin
            if (half_s[6]) begin
                update_hi <= weight_new;
            end else begin
                update_lo   <= weight_new;
                update_hi_w <= update_w[63:32];
            end
        end
        if (valid_s[6] && error_s[6] && last_s[6]) begin
            error_round_re <= (error_acc_re + 36'sd4096) >>> 13;
            error_round_im <= (error_acc_im + 36'sd4096) >>> 13;
            power_log      <= log2_floor(power_acc);
        end
        if (draining)
            res_data <= {sat16(predict_round_im), sat16(predict_round_re)};
    end

    // After its last prediction product the ring holds the seven results, coefficient 0 at the
    // head. A group_start means the merge has room for them, so the ring then turns once a
    // cycle and each turn gives one result. The next group's first prediction product comes
    // about 70 cycles after its start, long after the drain.
    always @(posedge clk) begin
        if (rst) begin
            owed         <= 1'b0;
            drain_wanted <= 1'b0;
            ring_full    <= 1'b0;
            draining     <= 1'b0;
            drain_count  <= 3'd0;
            final_valid  <= 7'd0;
            res_valid    <= 1'b0;
        end else begin
            if (group_start) begin
                owed         <= group_go;
                drain_wanted <= owed;
            end
            if (group_final)
                ring_full <= 1'b1;
            if (predict_turn && last_s[5])
                final_valid <= {valid_s[5], final_valid[6:1]};
            else if (draining)
                final_valid <= {1'b0, final_valid[6:1]};
            if (draining) begin
                drain_count <= drain_count + 3'd1;
                if (drain_count == 3'd6)
                    draining <= 1'b0;
            end else if (drain_wanted && ring_full && !group_start) begin
                draining     <= 1'b1;
                drain_count  <= 3'd0;
                drain_wanted <= 1'b0;
                ring_full    <= 1'b0;
            end
            res_valid <= draining && final_valid[0];
        end
    end

    // Stage 7: e = x0 - rnd(acc, 13) and the update shift of the coefficient
    wire signed [15:0] x0_re = x0_q[15:0];
    wire signed [15:0] x0_im = x0_q[31:16];
    wire signed [35:0] error_diff_re = x0_re - error_round_re;
    wire signed [35:0] error_diff_im = x0_im - error_round_im;

    always @(posedge gclk) begin
        if (valid_s[7] && error_s[7] && last_s[7]) begin
            error_mem[coef_s7] <= {sat16(error_diff_im), sat16(error_diff_re)};
            shift_mem[coef_s7] <= {2'b00, mu} + power_log;
        end
    end

    // Checks on the weight schedule. The registers below feed only the assertions.
    reg [10:0] read_log [1:7];
    reg [10:0] write_log [0:6];
    reg [6:0]  written;
    reg [12:0] last_key;
    reg        key_valid;
    reg [8:0]  group_next;

    wire [10:0] access_tag = {1'b1, access_bank, access_addr};
    wire [8:0]  spec_addr  = (access_m % 128) * 2 + (tap_pair % 2);
    wire [8:0]  spec_bank  = 2 * (access_m / 128) + (tap_pair / 2);
    wire [12:0] write_key  = {base, block_pair, write_coef};

    integer entry;
    integer check;
    integer hits;

    always @(*) begin
        hits = 0;
        for (check = 1; check <= 7; check = check + 1)
            if (read_log[check] == access_tag)
                hits = hits + 1;
    end

    always @(posedge clk) begin
        if (rst) begin
            for (entry = 1; entry <= 7; entry = entry + 1)
                read_log[entry] <= 11'd0;
            written    <= 7'd0;
            key_valid  <= 1'b0;
            last_key   <= 13'd0;
            group_next <= 9'd0;
        end else begin
            read_log[1] <= (read_req && update_pass) ? access_tag : 11'd0;
            for (entry = 2; entry <= 7; entry = entry + 1)
                read_log[entry] <= read_log[entry - 1];
            if (active && (pos == 6'd0))
                written <= 7'd0;
            if (write_req) begin
                written[write_coef]   <= 1'b1;
                write_log[write_coef] <= access_tag;
                last_key  <= write_key;
                key_valid <= 1'b1;
            end
            if (c_start) begin
                key_valid  <= 1'b0;
                group_next <= 9'd0;
            end else if (group_go) begin
                group_next <= {1'b0, group_base} + 9'd7;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(read_req && write_req))
                else $error("lane %0d: weight read and write requested in one cycle", LANE);
            assert (!(clear_busy && (read_req || write_req || rd_en || x0_en || (|wt_ce))))
                else $error("lane %0d: weight or history access during the clear", LANE);
            assert (!(group_start && active && !((block == 3'd4) && (pos == 6'd27))))
                else $error("lane %0d: group started before the previous one ended", LANE);
            assert (!(group_go && !c_start && ({1'b0, group_base} != group_next)))
                else $error("lane %0d: group base %0d out of order", LANE, group_base);
            assert (!(group_start && (drain_wanted || draining)))
                else $error("lane %0d: group started before the previous results drained", LANE);
            assert (!(draining && (predict_step || group_final)))
                else $error("lane %0d: result drain met a prediction product", LANE);
            if (read_req || write_req) begin
                assert ((access_m < COUNT_M) && (spec_addr == access_addr)
                        && (spec_bank == access_bank))
                    else $error("lane %0d: weight address %0d bank %0d is not the one of m %0d",
                                LANE, access_addr, access_bank, access_m);
            end
            if (write_req) begin
                assert (hits == 1)
                    else $error("lane %0d: write-back not within seven cycles of its read", LANE);
                assert (!written[write_coef])
                    else $error("lane %0d: weight word written twice in one pass", LANE);
                assert (!key_valid || (write_key > last_key))
                    else $error("lane %0d: weight address reused within the slot", LANE);
            end
            if (read_req && predict_pass) begin
                assert (written[coef] && (write_log[coef] == access_tag))
                    else $error("lane %0d: prediction read before its write-back", LANE);
            end
        end
    end

endmodule
