// Self-checking top-level testbench of csip
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
module csip_tb;
  import csip_ref_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ID = 12'h010;

  // Every configuration transfer and status update is taken as settled after this many pclk cycles.
  localparam int SETTLE_PCLK = 40;

  // Run options

  string test_name;
  int slot_count;
  real clk_period_ns;
  real pclk_period_ns;
  longint clk_half_ps;
  longint pclk_half_ps;
  longint pclk_offset_ps;

  // Ports

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic snap_valid = 0;
  logic [63:0] snap_data = 0;
  logic snap_last = 0;
  logic coef_ready = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0] apb_pstrb = 0;
  logic [2:0] apb_pprot = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire snap_ready;
  wire coef_valid;
  wire [63:0] coef_data;
  wire coef_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  csip dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .snap_data(snap_data),
    .snap_last(snap_last),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .coef_last(coef_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failure and pass

  longint cycle = 0;

  function automatic void fail(string reason);
    $display("[clk %0d, %0t] %s", cycle, $realtime, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("slots=%d", slot_count))
      slot_count = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.16257;
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns))
      pclk_period_ns = 10.0;
    clk_half_ps = longint'(clk_period_ns * 500.0);
    pclk_half_ps = longint'(pclk_period_ns * 500.0);
    pclk_offset_ps = 100 + $urandom_range(0, int'(2 * pclk_half_ps - 200));
  end

  initial begin
    #1ps;
    forever begin
      #(clk_half_ps * 1ps);
      clk = ~clk;
    end
  end

  initial begin
    #1ps;
    #(pclk_offset_ps * 1ps);
    forever begin
      #(pclk_half_ps * 1ps);
      pclk = ~pclk;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // Distance in ps from t to the nearest rising edge of each clock
  function automatic longint edge_distance(longint t, longint origin, longint half);
    longint phase;
    phase = (t - origin) % (2 * half);
    if (phase < 0)
      phase += 2 * half;
    return (phase < 2 * half - phase) ? phase : 2 * half - phase;
  endfunction

  function automatic bit time_is_safe(longint t);
    longint clk_origin;
    longint pclk_origin;
    clk_origin = 1 + clk_half_ps;
    pclk_origin = 1 + pclk_offset_ps + pclk_half_ps;
    return edge_distance(t, clk_origin, clk_half_ps) > 120 && edge_distance(t, pclk_origin, pclk_half_ps) > 120;
  endfunction

  // Domain resets as the two-stage synchronizers give them

  logic [1:0] main_sync = 0;
  logic [1:0] apb_sync = 0;
  always @(posedge clk)
    main_sync <= {main_sync[0], rst_n};
  always @(posedge pclk)
    apb_sync <= {apb_sync[0], presetn};
  wire main_in_reset = !main_sync[1];
  wire apb_in_reset = !apb_sync[1];

  // Samples between edges

  // Inputs change 50 ps after their edge and outputs are sampled at the falling edge, because
  // the simulator resumes a bench process only after the design's updates of the same edge.

  logic s_snap_valid;
  logic [63:0] s_snap_data;
  logic s_snap_last;
  logic s_snap_ready;
  logic s_coef_valid;
  logic s_coef_ready;
  logic [63:0] s_coef_data;
  logic s_coef_last;
  logic s_main_rst;
  logic s_apb_rst;
  logic s_pready;
  logic s_pslverr;
  logic [31:0] s_prdata;
  logic last_main_rst = 1;

  always @(negedge clk) begin
    s_snap_valid = snap_valid;
    s_snap_data = snap_data;
    s_snap_last = snap_last;
    s_snap_ready = snap_ready;
    s_coef_valid = coef_valid;
    s_coef_ready = coef_ready;
    s_coef_data = coef_data;
    s_coef_last = coef_last;
    s_main_rst = main_in_reset;
    if (armed && last_main_rst && !s_main_rst) begin
      main_release_cycle = cycle;
      config_settle = SETTLE_PCLK;
    end
    last_main_rst = s_main_rst;
    check_main_outputs();
  end

  always @(negedge pclk) begin
    s_pready = apb_pready;
    s_pslverr = apb_pslverr;
    s_prdata = apb_prdata;
    s_apb_rst = apb_in_reset;
    check_apb_outputs();
  end

  // Bench state

  bit armed = 0;
  int lanes = 0;

  // Register shadow on the APB side
  bit shadow_enable;
  int shadow_d0;
  int shadow_mu;
  bit shadow_restart;
  bit shadow_frame_err;

  // Configuration as the main domain holds it
  bit main_enable;
  int main_d0;
  int main_mu;

  int config_settle = 0;
  int frame_err_settle = 0;
  longint main_release_cycle = -1000000;

  // Framing errors while the APB domain is in reset
  bit frame_err_after_apb_reset = 0;
  longint frame_error_ps = -1;
  bit frame_error_in_apb_reset = 0;

  // Ingest model
  int beat_index = 0;
  int slot_number = 0;
  bit resync = 0;
  bit slot_ok;
  int slot_d0;
  int slot_mu;
  bit slot_ready_rule;
  logic [63:0] slot_beats[1024];
  int last_good_slot = 0;
  int good_slots = 0;
  int dropped_slots = 0;
  int frame_errors = 0;
  longint slot_start_cycle[int];
  int good_slot_list[$];

  predictor reference = new;

  class coef_set;
    cplx_t value[512];
  endclass

  class expected_slot;
    int slot;
    logic [31:0] word[512];
  endclass

  expected_slot expected[$];
  coef_set actual_coef[int];
  coef_set observed[int];

  // Output monitor
  bit seen_index[512];
  int seen_count = 0;
  longint first_beat_ps[int];
  int slots_out = 0;
  longint beats_out = 0;
  coef_set partial;

  // Checks that hold only while nothing changes the configuration
  function automatic bit config_settled();
    return config_settle == 0;
  endfunction

  function automatic bit config_differs();
    return shadow_enable != main_enable || shadow_d0 != main_d0 || shadow_mu != main_mu || shadow_restart;
  endfunction

  // History restart in slot order
  function automatic void request_restart();
    reference.request_restart();
    if (beat_index != 0)
      slot_ok = 0;
    slot_ready_rule = 0;
  endfunction

  function automatic void apply_config();
    if (shadow_restart)
      request_restart();
    if (!main_enable && shadow_enable)
      request_restart();
    if (main_enable && !shadow_enable && beat_index != 0)
      slot_ok = 0;
    main_enable = shadow_enable;
    main_d0 = shadow_d0;
    main_mu = shadow_mu;
    shadow_restart = 0;
  endfunction

  function automatic void framing_error();
    frame_errors++;
    if (main_enable) begin
      frame_error_ps = now_ps();
      frame_error_in_apb_reset = apb_in_reset;
      if (apb_in_reset) begin
        frame_err_after_apb_reset = 1;
      end else begin
        shadow_frame_err = 1;
        frame_err_settle = SETTLE_PCLK;
      end
      request_restart();
    end
  endfunction

  function automatic void end_slot();
    beat_index = 0;
    slot_number = (slot_number + 1) & 16'hFFFF;
    slot_ready_rule = 0;
  endfunction

  function automatic void good_slot();
    cplx_t coef[512];
    cplx_t prediction[512];
    expected_slot entry;
    coef_set actual;
    reference.push(slot_beats, slot_d0, slot_mu, coef, prediction);
    entry = new;
    entry.slot = (slot_number + 4) & 16'hFFFF;
    for (int c = 0; c < 512; c++)
      entry.word[c] = pack_sample(prediction[c]);
    expected.push_back(entry);
    actual = new;
    actual.value = coef;
    actual_coef[slot_number] = actual;
    good_slot_list.push_back(slot_number);
    last_good_slot = slot_number;
    good_slots++;
  endfunction

  function automatic void ingest_beat(logic [63:0] data, logic last);
    if (beat_index == 0) begin
      if (!config_settled() && config_differs() && cycle - main_release_cycle > 16)
        fail($sformatf("bench: slot %0d starts while a configuration change is in flight", slot_number));
      slot_ok = main_enable && !resync;
      slot_d0 = main_d0;
      slot_mu = main_mu;
      slot_ready_rule = slot_ok && config_settled();
      slot_start_cycle[slot_number] = cycle;
    end
    slot_beats[beat_index] = data;

    if (last || beat_index == 1023) begin
      if (!config_settled() && config_differs() && cycle - main_release_cycle > 16)
        fail($sformatf("bench: slot %0d ends while a configuration change is in flight", slot_number));
      if (last && beat_index == 1023) begin
        if (slot_ok && main_enable && !resync)
          good_slot();
        else
          dropped_slots++;
        resync = 0;
      end else if (last) begin
        framing_error();
        dropped_slots++;
        resync = 0;
      end else begin
        framing_error();
        dropped_slots++;
        resync = 1;
      end
      end_slot();
    end else begin
      beat_index++;
    end
  endfunction

  function automatic void main_reset_state();
    beat_index = 0;
    slot_number = 0;
    resync = 0;
    slot_ok = 0;
    slot_ready_rule = 0;
    main_enable = 0;
    main_d0 = 0;
    main_mu = 3;
    last_good_slot = 0;
    // A full clear in every reset cycle slows long resets, so it is skipped once nothing is left.
    if (reference.fill != 0 || reference.history_d0 >= 0 || reference.restart_pending)
      reference.clear();
    expected.delete();
    for (int c = 0; c < 512; c++)
      seen_index[c] = 0;
    seen_count = 0;
  endfunction

  function automatic void output_beat(logic [63:0] data, logic last);
    expected_slot head;
    int slot;
    int index;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected output beat %h (no slot is due)", data));
      return;
    end
    head = expected[0];
    slot = data[63:48];
    index = data[40:32];
    if (data[47:41] != 0)
      fail($sformatf("output beat %h has nonzero bits 47:41", data));
    if (slot != head.slot)
      fail($sformatf("output beat of slot %0d while slot %0d is due (%0d of its beats seen)", slot, head.slot, seen_count));
    if (seen_index[index])
      fail($sformatf("slot %0d repeats coefficient %0d", slot, index));
    if (data[31:0] !== head.word[index])
      fail($sformatf("slot %0d coefficient %0d is %h, reference %h", slot, index, data[31:0], head.word[index]));
    seen_index[index] = 1;
    seen_count++;
    beats_out++;
    if (seen_count == 1) begin
      partial = new;
      first_beat_ps[slot] = now_ps();
    end
    partial.value[index] = unpack_sample(data[31:0]);
    if (seen_count == 512) begin
      if (!last)
        fail($sformatf("slot %0d: coef_last is 0 on the 512th beat", slot));
      observed[slot] = partial;
      expected.pop_front();
      for (int c = 0; c < 512; c++)
        seen_index[c] = 0;
      seen_count = 0;
      slots_out++;
    end else if (last) begin
      fail($sformatf("slot %0d: coef_last on beat %0d of 512", slot, seen_count));
    end
  endfunction

  // Main-domain monitor

  logic last_coef_valid = 0;
  logic last_coef_ready = 0;
  logic [63:0] last_coef_data;
  logic last_coef_last;

  always @(posedge clk) begin
    cycle++;
    if (armed) begin
      if (s_main_rst) begin
        main_reset_state();
      end else begin
        if (s_coef_valid && s_coef_ready)
          output_beat(s_coef_data, s_coef_last);
        if (s_snap_valid && s_snap_ready)
          ingest_beat(s_snap_data, s_snap_last);
      end
    end
  end

  function automatic void check_main_outputs();
    if (armed) begin
      if (s_main_rst) begin
        if (s_snap_ready)
          fail("snap_ready is 1 while the main domain is in reset");
        if (s_coef_valid)
          fail("coef_valid is 1 while the main domain is in reset");
      end else begin
        if (last_coef_valid && !last_coef_ready) begin
          if (!s_coef_valid)
            fail("coef_valid fell before its beat was taken");
          if (s_coef_data !== last_coef_data || s_coef_last !== last_coef_last)
            fail("coef_data or coef_last changed before the beat was taken");
        end
        if (slot_ready_rule && beat_index != 0 && !s_snap_ready)
          fail($sformatf("snap_ready fell within slot %0d at beat %0d", slot_number, beat_index));
        if (!main_enable && (config_settled() || !shadow_enable && cycle - main_release_cycle >= 2) && !s_snap_ready)
          fail("snap_ready is 0 while the predictor is disabled");
      end
      if ($isunknown({s_snap_ready, s_coef_valid}) || (s_coef_valid && $isunknown({s_coef_data, s_coef_last})))
        fail("unknown value on a stream output");
    end
    last_coef_valid = s_main_rst ? 1'b0 : s_coef_valid;
    last_coef_ready = s_coef_ready;
    last_coef_data = s_coef_data;
    last_coef_last = s_coef_last;
  endfunction

  // APB-domain bookkeeping

  logic last_apb_rst = 1;

  always @(posedge pclk) begin
    if (armed) begin
      if (s_apb_rst) begin
        shadow_enable = 0;
        shadow_d0 = 0;
        shadow_mu = 3;
        shadow_restart = 0;
        shadow_frame_err = 0;
        frame_err_settle = 0;
      end else if (last_apb_rst) begin
        config_settle = SETTLE_PCLK;
        if (frame_err_after_apb_reset) begin
          shadow_frame_err = 1;
          frame_err_settle = SETTLE_PCLK;
          frame_err_after_apb_reset = 0;
        end
      end
      if (!s_apb_rst && !main_in_reset) begin
        if (config_settle > 0) begin
          config_settle--;
          if (config_settle == 0)
            apply_config();
        end
        if (frame_err_settle > 0)
          frame_err_settle--;
      end
    end
    last_apb_rst = s_apb_rst;
  end

  function automatic void check_apb_outputs();
    if (armed && s_apb_rst) begin
      if (s_pready)
        fail("apb_pready is 1 while the APB domain is in reset");
      if (s_prdata != 0 || s_pslverr)
        fail("apb_prdata or apb_pslverr is nonzero while the APB domain is in reset");
    end
  endfunction

  // APB driver

  task automatic apb_align();
    @(posedge pclk);
  endtask

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        value[8 * i +: 8] = data[8 * i +: 8];
    return value;
  endfunction

  function automatic logic [31:0] expected_read(logic [11:0] address, output bit error, output bit known);
    error = 0;
    known = 1;
    case (address)
      ADDR_CTRL: return {31'b0, shadow_enable};
      ADDR_WINDOW: return shadow_d0;
      ADDR_STEP: return shadow_mu;
      ADDR_STATUS: begin
        known = 0;
        return 0;
      end
      ADDR_ID: return 32'h4353_0001 + 256 * lanes;
      default: begin
        error = 1;
        return 0;
      end
    endcase
  endfunction

  // Shadow effect of a completed write; returns the expected pslverr
  function automatic bit shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    case (address)
      ADDR_CTRL: begin
        value = merge_bytes({31'b0, shadow_enable}, data, strobe);
        shadow_enable = value[0];
        if (strobe[0] && !data[0])
          shadow_restart = 1;
        config_settle = SETTLE_PCLK;
        return 0;
      end
      ADDR_WINDOW: begin
        value = merge_bytes(shadow_d0, data, strobe);
        shadow_d0 = value[4:0];
        config_settle = SETTLE_PCLK;
        return 0;
      end
      ADDR_STEP: begin
        value = merge_bytes(shadow_mu, data, strobe);
        shadow_mu = value[3:0];
        config_settle = SETTLE_PCLK;
        return 0;
      end
      ADDR_STATUS: begin
        if (strobe[0] && data[1]) begin
          shadow_frame_err = 0;
          if (frame_err_settle < 4)
            frame_err_settle = 4;
        end
        return 0;
      end
      default: return 1;
    endcase
  endfunction

  int apb_transfers = 0;

  // One transfer from a pclk edge; the next may follow back to back.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    int waits;
    bit saw_reset;
    apb_psel <= #(50ps) 1;
    apb_penable <= #(50ps) 0;
    apb_pwrite <= #(50ps) write;
    apb_paddr <= #(50ps) address;
    apb_pwdata <= #(50ps) write ? data : $urandom;
    apb_pstrb <= #(50ps) write ? strobe : 4'($urandom);
    apb_pprot <= #(50ps) 3'($urandom);
    @(posedge pclk);
    apb_penable <= #(50ps) 1;
    waits = 0;
    saw_reset = s_apb_rst;
    forever begin
      @(posedge pclk);
      if (s_pready)
        break;
      saw_reset |= s_apb_rst;
      waits++;
      if (waits > 200)
        fail($sformatf("APB transfer to %h never completes", address));
    end
    if (waits != 0 && !saw_reset && !s_apb_rst)
      fail($sformatf("APB transfer to %h took %0d wait states", address, waits));
    read_data = s_prdata;
    error = s_pslverr;
    apb_psel <= #(50ps) 0;
    apb_penable <= #(50ps) 0;
    apb_transfers++;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit error;
    bit expected_error;
    apb_transfer(1, address, data, strobe, unused, error);
    expected_error = shadow_write(address, data, strobe);
    if (address == ADDR_ID)
      expected_error = 1;
    if (error != expected_error)
      fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, error, expected_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit expected_error;
    bit known;
    logic [31:0] value;
    apb_transfer(0, address, 0, 0, data, error);
    value = expected_read(address, expected_error, known);
    if (error != expected_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expected_error));
    if (known && data !== value)
      fail($sformatf("APB read of %h gives %h, expected %h", address, data, value));
  endtask

  task automatic apb_check(input logic [11:0] address);
    logic [31:0] data;
    apb_read(address, data);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_settled();
    apb_align();
    while (config_settle != 0 || frame_err_settle != 0)
      @(posedge pclk);
  endtask

  // STATUS, with the fields that can be known at this point
  task automatic check_status(input bit idle);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if (data[3] || data[15:8] != 0)
      fail($sformatf("STATUS %h has unused bits set", data));
    if (frame_err_settle == 0 && data[1] != shadow_frame_err)
      fail($sformatf("STATUS.FRAME_ERR is %0d, expected %0d", data[1], shadow_frame_err));
    if (main_in_reset) begin
      if (data[0] != 1 || data[2] || data[7:4] != 0 || data[31:16] != 0)
        fail($sformatf("STATUS %h while the main domain is in reset", data));
    end else if (idle) begin
      if (data[0] || data[2])
        fail($sformatf("STATUS %h: MAIN_RESET or BUSY set while idle", data));
      if (data[7:4] != reference.visible_fill())
        fail($sformatf("STATUS.FILL is %0d, expected %0d", data[7:4], reference.visible_fill()));
      if (data[31:16] != last_good_slot)
        fail($sformatf("STATUS.SLOT is %0d, expected %0d", data[31:16], last_good_slot));
    end
  endtask

  // Snapshot source

  snapshot source_queue[$];
  bit source_busy = 0;
  bit source_abort = 0;
  int source_spread = 0;
  int source_gap_percent = 0;
  int source_stop_at = -1;
  bit source_stopped = 0;

  initial begin
    snapshot frame;
    longint first_cycle;
    longint local_cycle;
    int index;
    bit offer;
    local_cycle = 0;
    forever begin
      @(posedge clk);
      local_cycle++;
      if (source_abort) begin
        source_abort = 0;
        snap_valid <= #(50ps) 0;
      end
      while (source_queue.size() != 0) begin
        frame = source_queue.pop_front();
        source_busy = 1;
        index = 0;
        first_cycle = local_cycle;
        while (index < frame.beat.size()) begin
          if (source_abort)
            break;
          offer = 1;
          if (index == source_stop_at) begin
            offer = 0;
            source_stopped = 1;
          end else if (source_spread > 0 && index > 0) begin
            offer = local_cycle - first_cycle >= longint'(index) * (source_spread - 1) / 1023;
          end else if (source_gap_percent > 0 && index > 0) begin
            offer = $urandom_range(0, 99) >= source_gap_percent;
          end
          snap_valid <= #(50ps) offer;
          snap_data <= #(50ps) offer ? frame.beat[index] : 64'($urandom) << 32 | 64'($urandom);
          snap_last <= #(50ps) offer ? index == frame.last_at : 1'($urandom);
          @(posedge clk);
          local_cycle++;
          if (snap_valid && s_snap_ready) begin
            if (index == 0)
              first_cycle = local_cycle - 1;
            index++;
          end
        end
        snap_valid <= #(50ps) 0;
        source_busy = 0;
        if (source_abort)
          break;
      end
    end
  end

  task automatic send(snapshot frame);
    source_queue.push_back(frame);
  endtask

  task automatic wait_source_idle();
    @(posedge clk);
    while (source_queue.size() != 0 || source_busy)
      @(posedge clk);
  endtask

  // Waits until every due slot has left and the ingest is between slots.
  task automatic wait_drained(int limit = 40000);
    longint start;
    wait_source_idle();
    start = cycle;
    while (expected.size() != 0 || beat_index != 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%0d slots still due after %0d cycles (%0d of the first seen)", expected.size(), limit, seen_count));
    end
  endtask

  // Stimulus

  stimulus stim = new;

  int stimulus_slot = 0;

  function automatic snapshot next_snapshot();
    stimulus_slot++;
    return stim.doppler(stimulus_slot);
  endfunction

  // Resets

  task automatic wait_safe_pair(longint length_ps);
    while (!time_is_safe(now_ps()) || !time_is_safe(now_ps() + length_ps))
      #(37ps);
  endtask

  // Drops the chosen raw resets for length_ps, at a time clear of every clock edge.
  task automatic reset_pulse(bit main, bit apb, longint length_ps = 50000, snapshot first = null);
    wait_safe_pair(length_ps);
    if (main) begin
      rst_n = 0;
      source_abort = 1;
      source_queue.delete();
      if (first != null)
        fork
          begin
            wait (main_in_reset);
            source_queue.push_back(first);
          end
        join_none
    end
    if (apb)
      presetn = 0;
    #(length_ps * 1ps);
    if (main)
      rst_n = 1;
    if (apb)
      presetn = 1;
  endtask

  // Random inputs, then both resets together at their minimum length
  task automatic start_up();
    logic [31:0] data;
    int cycles;
    cycles = $urandom_range(20, 80);
    rst_n = 1;
    presetn = 1;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      snap_valid <= #(50ps) 1'($urandom);
      snap_data <= #(50ps) {$urandom, $urandom};
      snap_last <= #(50ps) 1'($urandom);
      coef_ready <= #(50ps) 1'($urandom);
      scan_in <= #(50ps) 16'($urandom);
      apb_psel <= #(50ps) 1'($urandom);
      apb_penable <= #(50ps) 1'($urandom);
      apb_pwrite <= #(50ps) 1'($urandom);
      apb_paddr <= #(50ps) 12'($urandom_range(0, 31));
      apb_pwdata <= #(50ps) $urandom;
      apb_pstrb <= #(50ps) 4'($urandom);
      apb_pprot <= #(50ps) 3'($urandom);
    end
    #(100ps);
    wait_safe_pair(50000);
    rst_n = 0;
    presetn = 0;
    snap_valid <= #(50ps) 0;
    apb_psel <= #(50ps) 0;
    apb_penable <= #(50ps) 0;
    #(50000ps);
    rst_n = 1;
    presetn = 1;
    armed = 1;
    wait_clk(3);
    apb_align();
    while (apb_in_reset)
      @(posedge pclk);
    begin
      bit error;
      apb_transfer(0, ADDR_ID, 0, 0, data, error);
      if (error)
        fail("ID read completes with pslverr");
    end
    if ((data & 32'hFFFF_00FF) != 32'h4353_0001 || !(data[15:8] inside {2, 4, 6}))
      fail($sformatf("ID reads %h", data));
    lanes = data[15:8];
    apb_check(ADDR_ID);
    apb_check(ADDR_CTRL);
    apb_check(ADDR_WINDOW);
    apb_check(ADDR_STEP);
    check_status(0);
  endtask

  task automatic configure(int enable, int d0, int mu);
    apb_align();
    apb_write(ADDR_WINDOW, d0);
    apb_write(ADDR_STEP, mu);
    apb_write(ADDR_CTRL, enable);
    wait_settled();
  endtask

  task automatic run_slots(int count);
    for (int i = 0; i < count; i++)
      send(next_snapshot());
  endtask

  // Period of the beat-0 acceptances over the good slots from first to the end
  function automatic int measured_period(int first);
    int count;
    longint span;
    count = good_slot_list.size();
    if (count - first < 2)
      return -1;
    span = slot_start_cycle[good_slot_list[count - 1]] - slot_start_cycle[good_slot_list[first]];
    return int'((span + (count - 1 - first) / 2) / (count - 1 - first));
  endfunction

  // Normalized error of the predictions made at slot s, against the coefficients of slot s + 4
  function automatic real normalized_error(int s);
    real error;
    real signal;
    if (!observed.exists(s + 4) || !actual_coef.exists(s + 4))
      return -1.0;
    error = 0.0;
    signal = 0.0;
    for (int c = 0; c < 512; c++) begin
      error += real'(observed[s + 4].value[c].re - actual_coef[s + 4].value[c].re) ** 2
             + real'(observed[s + 4].value[c].im - actual_coef[s + 4].value[c].im) ** 2;
      signal += real'(actual_coef[s + 4].value[c].re) ** 2 + real'(actual_coef[s + 4].value[c].im) ** 2;
    end
    return signal > 0.0 ? error / signal : -1.0;
  endfunction

  function automatic real mean_error(int first, int last);
    real sum;
    real e;
    sum = 0.0;
    for (int s = first; s <= last; s++) begin
      e = normalized_error(s);
      if (e < 0.0)
        return -1.0;
      sum += e;
    end
    return sum / (last - first + 1);
  endfunction

  task automatic pass();
    $display("bench: %0d good slots, %0d dropped, %0d slots and %0d beats out, %0d APB transfers, %0d clk cycles",
             good_slots, dropped_slots, slots_out, beats_out, apb_transfers, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Output ready patterns

  int ready_mode = 0;

  initial begin
    int length;
    wait (armed);
    forever begin
      if (ready_mode == 0) begin
        @(posedge clk);
        coef_ready <= #(50ps) 1;
      end else begin
        length = $urandom_range(20, 250);
        repeat (length) begin
          @(posedge clk);
          coef_ready <= #(50ps) ($urandom_range(0, 9) != 0);
        end
        length = $urandom_range(100, 800);
        repeat (length) begin
          @(posedge clk);
          coef_ready <= #(50ps) 0;
        end
      end
    end
  end

  // Waits for a slot in mid-ingest while another leaves
  task automatic wait_mid_traffic();
    longint start;
    start = cycle;
    @(posedge clk);
    while (!(seen_count > 50 && beat_index > 100)) begin
      @(posedge clk);
      if (cycle - start > 30000)
        fail("bench: no point with a slot in mid-ingest while another leaves");
    end
  endtask

  // Waits between slots long enough that the last one is past stage A
  task automatic pause_between_slots();
    wait_source_idle();
    wait_clk(200);
  endtask

  task automatic check_period(string label, int first);
    int period;
    int bound;
    period = measured_period(first);
    bound = 24576 / lanes;
    $display("bench: %s period %0d cycles over %0d slots, bound %0d at LANES = %0d", label, period,
             good_slot_list.size() - first - 1, bound, lanes);
    $display("FIGURE slot_cycles %0d", period);
    if (period < 0)
      fail($sformatf("%s: too few slots to measure the period", label));
    if (period > bound)
      fail($sformatf("%s: slot period %0d cycles exceeds %0d", label, period, bound));
  endtask

  task automatic idle_status();
    wait_drained();
    wait_clk(100);
    wait_settled();
    wait_pclk(SETTLE_PCLK);
    check_status(1);
  endtask

  // Sustained workload with a Doppler input

  task automatic test_workload();
    real early;
    real late;
    int count;
    count = slot_count > 0 ? slot_count : 40;
    stim.noise_amplitude = 24;
    configure(1, 0, 3);
    run_slots(count);
    wait_drained();
    check_period("full rate", 3);
    $display("FIGURE lanes %0d", lanes);

    // The error must fall by the reference model's factor between these windows.
    for (int s = 0; s + 4 < count; s++)
      $display("bench: slot %0d normalized error %.4f", s, normalized_error(s));
    early = mean_error(4, 7);
    late = mean_error(count - 8, count - 5);
    $display("bench: mean normalized error %.4f in slots 4 to 7, %.4f in slots %0d to %0d, factor %.1f",
             early, late, count - 8, count - 5, early / late);
    if (early < 0.0 || late <= 0.0)
      fail("bench: the error windows are incomplete");
    if (early < 5.0 * late)
      fail($sformatf("prediction error falls by %.2f, less than 5.0", early / late));
    idle_status();
    pass();
  endtask

  // Slowest pace of the input contract

  task automatic test_slow_source();
    int count;
    count = slot_count > 0 ? slot_count : 6;
    source_spread = lanes == 2 ? 11100 : lanes == 6 ? 2900 : 5000;
    stim.noise_amplitude = 200;
    configure(1, 3, 3);
    run_slots(count);
    wait_drained();
    check_period($sformatf("spread over %0d cycles", source_spread), 1);
    idle_status();
    pass();
  endtask

  // Long coef_ready backpressure and input gaps

  task automatic test_backpressure();
    int count;
    count = slot_count > 0 ? slot_count : 14;
    stim.noise_amplitude = 300;
    stim.window_offset = 5;
    configure(1, 5, 2);
    ready_mode = 1;
    source_gap_percent = 15;
    run_slots(count);
    wait_drained(count * 20000);
    ready_mode = 0;
    source_gap_percent = 0;
    idle_status();
    pass();
  endtask

  // Framing errors

  task automatic framing_case(string label, snapshot broken, snapshot follow, int good_after);
    $display("bench: framing case %s", label);
    pause_between_slots();
    send(broken);
    if (follow != null)
      send(follow);
    run_slots(good_after);
    idle_status();
    if (!shadow_frame_err)
      fail($sformatf("%s: no framing error in the reference", label));
    apb_align();
    apb_write(ADDR_STATUS, 32'h2, 4'h1);
    wait_pclk(2);
    check_status(1);
  endtask

  task automatic test_framing();
    snapshot frame;
    snapshot longer;
    snapshot follow;
    stim.noise_amplitude = 100;
    configure(1, 0, 3);
    run_slots(5);

    // early snap_last
    frame = next_snapshot();
    frame.last_at = 600;
    frame.beat = new[601](frame.beat);
    framing_case("early", frame, null, 2);

    // late snap_last, on beat 1,029
    frame = next_snapshot();
    longer = new(1030);
    for (int i = 0; i < 1030; i++)
      longer.beat[i] = frame.beat[i % 1024];
    framing_case("late", longer, null, 2);

    // missing snap_last, then the next snapshot ends the resynchronization
    frame = next_snapshot();
    frame.last_at = -1;
    follow = next_snapshot();
    framing_case("missing", frame, follow, 2);
    if (frame_errors != 4)
      fail($sformatf("%0d framing errors counted, expected 4", frame_errors));

    // stall in mid-snapshot, then disable
    $display("bench: stall and disable");
    run_slots(4);
    pause_between_slots();
    source_stop_at = 500;
    send(next_snapshot());
    wait (source_stopped);
    wait_clk(300);
    apb_align();
    apb_write(ADDR_CTRL, 0);
    wait_settled();
    source_stop_at = -1;
    source_stopped = 0;
    pause_between_slots();
    send(next_snapshot());
    pause_between_slots();
    apb_align();
    apb_write(ADDR_CTRL, 1);
    wait_settled();
    run_slots(6);
    idle_status();
    pass();
  endtask

  // Configuration changes between slots

  task automatic test_config();
    snapshot single;
    stim.noise_amplitude = 100;

    // One-beat frames while disabled bring the slot count near its wrap, so the history spans it.
    $display("bench: slot count to 65,530 while disabled");
    single = new(1);
    single.beat[0] = 0;
    for (int i = 0; i < 65530; i++)
      send(single);
    wait_source_idle();
    if (slot_number != 65530)
      fail($sformatf("bench: slot count %0d after the one-beat frames", slot_number));
    configure(1, 0, 3);
    run_slots(6);

    $display("bench: MU change");
    pause_between_slots();
    apb_align();
    apb_write(ADDR_STEP, 1);
    wait_settled();
    run_slots(2);

    $display("bench: D0 change");
    pause_between_slots();
    stim.window_offset = 9;
    apb_align();
    apb_write(ADDR_WINDOW, 9);
    wait_settled();
    run_slots(5);

    $display("bench: D0 written with its own value");
    pause_between_slots();
    apb_align();
    apb_write(ADDR_WINDOW, 9);
    apb_write(ADDR_STEP, 2);
    wait_settled();
    run_slots(1);

    $display("bench: ENABLE off and on");
    pause_between_slots();
    apb_align();
    apb_write(ADDR_CTRL, 0);
    wait_settled();
    send(next_snapshot());
    pause_between_slots();
    apb_align();
    apb_write(ADDR_CTRL, 1);
    wait_settled();
    run_slots(5);

    $display("bench: disable and enable back to back");
    pause_between_slots();
    apb_align();
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_CTRL, 1);
    wait_settled();
    run_slots(5);

    // The STEP write starts a transfer, so both CTRL writes land during it.
    $display("bench: disable and enable within one transfer");
    pause_between_slots();
    apb_align();
    apb_write(ADDR_STEP, 3);
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_CTRL, 1);
    wait_settled();
    run_slots(2);
    idle_status();
    if (reference.restarts < 5)
      fail("bench: fewer restarts than planned");
    pass();
  endtask

  // Weights and errors at full scale

  // Only beam 0 at tap 0 is nonzero, so coefficients 0 and 1 (lanes 0 and 1) take the
  // sequence as it is, and 16 and 17 take its conjugate and its product with -j. The error
  // before saturation then comes near 2^21 in the imaginary part with both signs and in the
  // real part.
  function automatic snapshot flat_snapshot(cplx_t value);
    cplx_t pattern[2][2];
    pattern[0][0] = value;
    pattern[0][1] = value;
    pattern[1][0] = cx(value.re, -value.im);
    pattern[1][1] = cx(value.im, -value.re);
    return stim.flat(pattern);
  endfunction

  task automatic send_flat(int count, cplx_t value);
    repeat (count)
      send(flat_snapshot(value));
  endtask

  task automatic set_step(int mu);
    pause_between_slots();
    apb_align();
    apb_write(ADDR_STEP, mu);
    wait_settled();
  endtask

  task automatic test_saturation();
    // Small history and a large target at MU = 0 drive every weight to -4 + 4j.
    configure(1, 0, 0);
    send_flat(11, cx(256, 256));
    send_flat(4, cx(0, -32767));

    // MU = 15 holds the weights while full-scale samples fill the history.
    set_step(15);
    send_flat(8, cx(32767, 32767));
    send_flat(3, cx(-32767, -32767));

    // The error's imaginary part is now 2^21 + 1,904 before saturation.
    set_step(0);
    send_flat(1, cx(0, 2000));
    send_flat(2, cx(500, -300));
    idle_status();
    pass();
  endtask

  // Resets of the main domain

  // STATUS is read back to back across a main-domain reset. Once MAIN_RESET has been seen, FILL
  // and SLOT must read 0 until a new slot can reach the history, so no status word from before
  // the reset may show again after it.
  task automatic poll_status_across_reset();
    logic [31:0] data;
    bit error;
    bit seen_reset;
    int after;
    seen_reset = 0;
    after = 0;
    apb_align();
    for (int i = 0; i < 400 && after < SETTLE_PCLK; i++) begin
      apb_transfer(0, ADDR_STATUS, 0, 0, data, error);
      if (data[0]) begin
        seen_reset = 1;
      end else if (seen_reset) begin
        after++;
        if (data[7:4] != 0 || data[31:16] != 0)
          fail($sformatf("STATUS %h in read %0d after the main domain left reset", data, after));
      end
    end
    if (!seen_reset)
      fail("STATUS.MAIN_RESET never seen during a main-domain reset");
  endtask

  task automatic reset_sweep_main(int points);
    int enable;
    longint offset_ps;
    for (int k = 0; k < points; k++) begin
      enable = k % 2 == 0 ? 0 : 1;
      pause_between_slots();
      apb_align();
      apb_write(ADDR_WINDOW, k % 4);
      stim.window_offset = k % 4;
      apb_write(ADDR_CTRL, enable);
      offset_ps = longint'(k) * pclk_half_ps + $urandom_range(0, int'(pclk_half_ps));
      fork
        begin
          #(offset_ps * 1ps);
          reset_pulse(1, 0, 50000, next_snapshot());
        end
        poll_status_across_reset();
      join
      wait_settled();
      send(next_snapshot());
      idle_status();
    end
  endtask

  task automatic test_reset_main();
    int points;
    if (!$value$plusargs("points=%d", points))
      points = 16;
    stim.noise_amplitude = 100;
    stim.window_offset = 4;
    configure(1, 4, 2);
    run_slots(6);

    $display("bench: rst_n alone in mid-traffic");
    wait_mid_traffic();
    fork
      reset_pulse(1, 0, 50000, next_snapshot());
      poll_status_across_reset();
    join
    run_slots(2);
    idle_status();

    $display("bench: rst_n across a configuration transfer");
    reset_sweep_main(points);

    $display("bench: programming while rst_n is held low");
    pause_between_slots();
    wait_safe_pair(0);
    rst_n = 0;
    source_abort = 1;
    wait_pclk(8);
    check_status(0);
    stim.window_offset = 7;
    apb_align();
    apb_write(ADDR_WINDOW, 7);
    apb_write(ADDR_STEP, 1);
    apb_write(ADDR_CTRL, 1);
    apb_check(ADDR_WINDOW);
    apb_check(ADDR_STEP);
    apb_check(ADDR_CTRL);
    check_status(0);
    wait_pclk(20);
    send(next_snapshot());
    wait_safe_pair(0);
    rst_n = 1;
    run_slots(6);
    idle_status();
    pass();
  endtask

  // Resets of the APB domain, and both together

  task automatic apb_first_access();
    logic [31:0] data;
    wait (!presetn);
    @(posedge pclk);
    while (!presetn)
      @(posedge pclk);
    apb_read(ADDR_CTRL, data);
  endtask

  task automatic reset_sweep_apb(int points);
    longint offset_ps;
    for (int k = 0; k < points; k++) begin
      pause_between_slots();
      apb_align();
      apb_write(ADDR_STEP, 1 + k % 4);
      offset_ps = longint'(k) * pclk_half_ps + $urandom_range(0, int'(pclk_half_ps));
      #(offset_ps * 1ps);
      fork
        reset_pulse(0, 1);
        apb_first_access();
      join
      wait_settled();
      apb_check(ADDR_STEP);
      send(next_snapshot());
      pause_between_slots();
      configure(1, 0, 3);
      send(next_snapshot());
    end
  endtask

  task automatic test_reset_apb();
    int points;
    if (!$value$plusargs("points=%d", points))
      points = 16;
    stim.noise_amplitude = 100;
    configure(1, 0, 3);
    run_slots(3);

    $display("bench: presetn alone in mid-traffic");
    pause_between_slots();
    fork
      reset_pulse(0, 1);
      apb_first_access();
    join
    wait_settled();
    send(next_snapshot());
    idle_status();
    configure(1, 0, 3);
    run_slots(1);

    $display("bench: presetn across a configuration transfer");
    reset_sweep_apb(points);
    idle_status();

    $display("bench: both resets together in mid-traffic");
    run_slots(6);
    wait_mid_traffic();
    fork
      reset_pulse(1, 1, 50000, next_snapshot());
      apb_first_access();
    join
    wait_settled();
    configure(1, 0, 3);
    run_slots(6);
    idle_status();
    pass();
  endtask

  // APB corner cases

  // FILL changes only at a history restart or when a slot enters the history, and the block is
  // busy at both, so two STATUS reads in a row that show BUSY = 0 must show the same FILL. The
  // poll ends when STATUS shows the idle block with an empty history.
  task automatic poll_fill_across_restart();
    logic [31:0] data;
    logic [31:0] previous;
    bit error;
    apb_align();
    apb_transfer(0, ADDR_STATUS, 0, 0, previous, error);
    for (int i = 0; i < 400; i++) begin
      apb_transfer(0, ADDR_STATUS, 0, 0, data, error);
      if (!previous[2] && !data[2] && data[7:4] != previous[7:4])
        fail($sformatf("STATUS.FILL went from %0d to %0d while BUSY read 0", previous[7:4], data[7:4]));
      if (!data[2] && data[7:4] == 0)
        return;
      previous = data;
    end
    fail("STATUS never showed the history restart");
  endtask

  // One framing error sets FRAME_ERR once, and a W1C after the cycle that set it clears it
  // (interface specification: Framing and slot numbers, Access rules, Where requests meet).
  // STATUS is read back to back from the moment the snapshot is sent; the transfer after the first
  // read that shows FRAME_ERR = 1 is a W1C of it, and with no framing error after it every read in
  // the next 40 pclk cycles must show FRAME_ERR = 0.
  task automatic clear_frame_err_when_seen();
    logic [31:0] data;
    bit seen;
    seen = 0;
    apb_align();
    for (int i = 0; i < 400 && !seen; i++) begin
      apb_read(ADDR_STATUS, data);
      seen = data[1];
    end
    if (!seen)
      fail("STATUS.FRAME_ERR never set by the framing error");
    apb_write(ADDR_STATUS, 32'h2, 4'h1);
    for (int i = 0; i < SETTLE_PCLK / 2; i++) begin
      apb_read(ADDR_STATUS, data);
      if (data[1])
        fail($sformatf("STATUS.FRAME_ERR reads 1 in read %0d after its W1C, with no framing error since", i));
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    snapshot frame;
    logic [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] unaligned[8] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h00D, 12'h011, 12'h00F};

    $display("bench: unmapped and unaligned addresses");
    apb_align();
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (unaligned[i]) begin
      apb_check(unaligned[i]);
      apb_write(unaligned[i], 32'hFFFF_FFFF);
    end
    apb_check(ADDR_CTRL);
    apb_check(ADDR_WINDOW);
    apb_check(ADDR_STEP);

    $display("bench: writes to ID");
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 4'h3);
    apb_check(ADDR_ID);

    $display("bench: byte strobes and unused bits");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h0);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_WINDOW, 32'hFFFF_FFFF, 4'hE);
    apb_check(ADDR_WINDOW);
    apb_write(ADDR_WINDOW, 32'hFFFF_FFFF, 4'h1);
    apb_check(ADDR_WINDOW);
    apb_write(ADDR_STEP, 32'hFFFF_FF00, 4'hF);
    apb_check(ADDR_STEP);
    apb_write(ADDR_STEP, 32'h0000_0E05, 4'h2);
    apb_check(ADDR_STEP);
    apb_write(ADDR_STEP, 32'h0000_0E05, 4'h1);
    apb_check(ADDR_STEP);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFD);
    check_status(1);

    $display("bench: back-to-back transfers");
    apb_write(ADDR_WINDOW, 2);
    apb_check(ADDR_WINDOW);
    apb_write(ADDR_STEP, 3);
    apb_check(ADDR_STEP);
    apb_write(ADDR_WINDOW, 0);
    apb_write(ADDR_CTRL, 1);
    apb_check(ADDR_CTRL);
    apb_check(ADDR_WINDOW);
    apb_check(ADDR_ID);
    apb_check(12'h014);
    apb_check(ADDR_STEP);
    wait_settled();

    $display("bench: STATUS during traffic and W1C of FRAME_ERR");
    stim.noise_amplitude = 100;
    run_slots(2);
    begin
      bit busy_seen;
      busy_seen = 0;
      apb_align();
      repeat (400) begin
        apb_read(ADDR_STATUS, data);
        busy_seen |= data[2];
        if (busy_seen)
          break;
      end
      if (!busy_seen)
        fail("STATUS.BUSY never seen while slots are in flight");
    end
    idle_status();
    frame = next_snapshot();
    frame.last_at = 99;
    frame.beat = new[100](frame.beat);
    send(frame);
    poll_fill_across_restart();
    idle_status();
    apb_align();
    apb_write(ADDR_STATUS, 32'hFFFF_FFFD);
    apb_write(ADDR_STATUS, 32'h2, 4'hE);
    check_status(1);
    apb_write(ADDR_STATUS, 32'h2, 4'h1);
    check_status(1);
    check_status(1);

    $display("bench: W1C of FRAME_ERR in the transfer after the first read that shows it");
    frame = next_snapshot();
    frame.last_at = 199;
    frame.beat = new[200](frame.beat);
    send(frame);
    clear_frame_err_when_seen();
    idle_status();

    $display("bench: STATUS while the main domain is in reset");
    frame = next_snapshot();
    frame.last_at = 299;
    frame.beat = new[300](frame.beat);
    send(frame);
    run_slots(1);
    idle_status();
    wait_safe_pair(0);
    rst_n = 0;
    source_abort = 1;
    wait_pclk(8);
    check_status(0);
    apb_align();
    apb_write(ADDR_STATUS, 32'h2, 4'h1);
    check_status(0);
    wait_safe_pair(0);
    rst_n = 1;
    wait_settled();
    run_slots(1);
    idle_status();
    pass();
  endtask

  // Resets across the crossings

  function automatic bit case_selected(string cases, byte name);
    for (int i = 0; i < cases.len(); i++)
      if (cases[i] == name)
        return 1;
    return 0;
  endfunction

  // Point k of n, spread over 0 to 1.4 pclk periods with a random place within its step
  function automatic longint cross_phase_ps(int k, int n);
    longint span;
    span = 14 * 2 * pclk_half_ps / 10;
    return (longint'(k) * span + $urandom_range(0, int'(span) - 1)) / n;
  endfunction

  task automatic wait_apb_release();
    wait (!presetn);
    wait (presetn);
    @(posedge pclk);
    while (apb_in_reset)
      @(posedge pclk);
  endtask

  // A one-beat frame right after the main reset is taken before the resend, which carries
  // CTRL = 0, so its early snap_last must not count as a framing error.
  task automatic cross_config_word(longint offset_ps);
    snapshot single;
    logic [31:0] data;
    single = new(1);
    single.beat[0] = {$urandom, $urandom};
    pause_between_slots();
    configure(1, 3, 2);
    apb_write(ADDR_STATUS, 32'h2, 4'h1);
    wait_pclk(20);

    apb_align();
    apb_write(ADDR_WINDOW, 4);
    fork
      begin
        #(offset_ps * 1ps);
        reset_pulse(1, 0, 2300000, single);
      end
      begin
        wait (!rst_n);
        #(300ns);
        apb_align();
        apb_write(ADDR_CTRL, 0);
      end
    join
    wait_source_idle();
    if (slot_start_cycle[0] - main_release_cycle > 3)
      fail($sformatf("bench: case A frame taken %0d cycles after the main reset", slot_start_cycle[0] - main_release_cycle));

    wait_pclk(60);
    apb_align();
    apb_read(ADDR_STATUS, data);
    if (data[1])
      fail($sformatf("case A, rst_n %0d ps after the WINDOW write: STATUS %h has FRAME_ERR set by a frame taken before the resend",
                     offset_ps, data));
    check_status(0);
  endtask

  // The full snapshot offered from the first cycle after the main reset is dropped, and the
  // next ones are predicted. Slots leave in order, so once slot 1 has started to leave, slot 0
  // can no longer appear. Without a drain the next reset cuts slot 1 short.
  task automatic cross_first_slot(longint offset_ps, longint length_ps, int d0, int follow, bit drain);
    longint start;
    longint beats_before;
    pause_between_slots();
    apb_align();
    apb_write(ADDR_WINDOW, d0);
    stim.window_offset = d0;
    #(offset_ps * 1ps);
    reset_pulse(1, 0, length_ps, next_snapshot());
    run_slots(follow);
    if (drain) begin
      idle_status();
    end else begin
      wait_source_idle();
      beats_before = beats_out;
      start = cycle;
      while (beats_out < beats_before + 16) begin
        @(posedge clk);
        if (cycle - start > 5000)
          fail("case B: slot 1 does not leave");
      end
    end
    if (good_slot_list[good_slot_list.size() - 1] != follow || last_good_slot != follow)
      fail($sformatf("bench: case B expected slots 1 to %0d good, last good slot %0d", follow, last_good_slot));
  endtask

  // STATUS is read back to back from the first pclk cycle after an APB reset. Each read shows
  // zero in BUSY, FILL and SLOT, or a word the main domain held within the last 40 pclk cycles,
  // and from 40 cycles on the current one.
  task automatic poll_status_after_apb_reset(int slot, int previous_slot);
    logic [31:0] data;
    bit error;
    longint release_ps;
    longint sample_ps;
    longint window_ps;
    int output_slot;
    bit zero;
    bit current;
    bit earlier;
    window_ps = 2 * pclk_half_ps * SETTLE_PCLK;
    output_slot = (slot + 4) & 16'hFFFF;
    wait_apb_release();
    release_ps = now_ps();
    for (int i = 1; i <= 30; i++) begin
      apb_transfer(0, ADDR_STATUS, 0, 0, data, error);
      sample_ps = now_ps() - pclk_half_ps;
      if (error || data[1:0] != 0 || data[3] || data[15:8] != 0)
        fail($sformatf("STATUS %h in read %0d after the APB reset", data, i));
      zero = !data[2] && data[7:4] == 0 && data[31:16] == 0;
      current = data[2] && data[7:4] == 3 && data[31:16] == slot;
      earlier = data[2] && data[7:4] == 2 && (data[31:16] == previous_slot || data[31:16] == slot)
                && (!first_beat_ps.exists(output_slot) || sample_ps - first_beat_ps[output_slot] <= window_ps);
      if (i == 1)
        $display("bench: case C first read %h, %0d ns after the first beat of slot %0d", data,
                 first_beat_ps.exists(output_slot) ? (sample_ps - first_beat_ps[output_slot]) / 1000 : -1, output_slot);
      if (!(zero || current || earlier))
        fail($sformatf("case C: STATUS %h in read %0d after the APB reset is neither zero nor a status of the last 40 pclk cycles (FILL 3, SLOT %0d)",
                       data, i, slot));
      if (!current && sample_ps - release_ps > window_ps)
        fail($sformatf("case C: STATUS %h in read %0d, %0d ns after the APB reset, without the main domain's status",
                       data, i, (sample_ps - release_ps) / 1000));
    end
  endtask

  // The third slot is in its delay transform when presetn falls, so the status word captured
  // before the reset still shows FILL = 2.
  task automatic cross_status_word(int delay_cycles);
    int previous_slot;
    int slot;
    int good_before;
    pause_between_slots();
    apb_align();
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_CTRL, 1);
    wait_settled();
    run_slots(2);
    idle_status();
    if (reference.visible_fill() != 2)
      fail("bench: case C starts without two slots in the history");

    previous_slot = last_good_slot;
    good_before = good_slots;
    send(next_snapshot());
    while (good_slots == good_before)
      @(posedge clk);
    slot = last_good_slot;
    wait_clk(delay_cycles);
    if (first_beat_ps.exists((slot + 4) & 16'hFFFF))
      fail("bench: case C slot leaves before the APB reset");
    fork
      reset_pulse(0, 1, 1500000);
      poll_status_after_apb_reset(slot, previous_slot);
    join

    wait_settled();
    configure(1, 2, 3);
    idle_status();
  endtask

  // Rule: a framing error while the APB domain is in reset sets FRAME_ERR within 40 pclk cycles
  // after the reset ends. The main domain keeps ENABLE = 1 until the reset values are resent.
  task automatic cross_error_in_apb_reset(longint delay_ps);
    snapshot frame;
    logic [31:0] data;
    bit error;
    bit seen;
    longint domain_reset_ps;
    longint release_ps;
    longint sample_ps;
    pause_between_slots();
    configure(1, 0, 3);
    apb_write(ADDR_STATUS, 32'h2, 4'h1);
    wait_pclk(8);
    check_status(0);
    frame = next_snapshot();
    frame.last_at = 1;
    frame.beat = new[2](frame.beat);
    frame_error_ps = -1;

    fork
      reset_pulse(0, 1, 1000000);
      begin
        wait (!presetn);
        wait (apb_in_reset);
        domain_reset_ps = now_ps();
        #(delay_ps * 1ps);
        send(frame);
      end
      begin
        wait_apb_release();
        release_ps = now_ps();
        seen = 0;
        for (int i = 1; i <= 30; i++) begin
          apb_transfer(0, ADDR_STATUS, 0, 0, data, error);
          sample_ps = now_ps() - pclk_half_ps;
          if (data[1])
            seen = 1;
          else if (seen)
            fail($sformatf("case D: STATUS.FRAME_ERR fell again in read %0d", i));
          else if (sample_ps - release_ps > 2 * pclk_half_ps * SETTLE_PCLK)
            fail($sformatf("case D: STATUS %h, %0d ns after the APB reset, without the framing error from %0d ns into it",
                           data, (sample_ps - release_ps) / 1000, (frame_error_ps - domain_reset_ps) / 1000));
        end
      end
    join
    if (frame_error_ps < 0 || !frame_error_in_apb_reset)
      fail("bench: case D framing error outside the APB domain reset");
    $display("bench: case D framing error %0d ps into the APB domain reset", frame_error_ps - domain_reset_ps);

    apb_align();
    apb_write(ADDR_STATUS, 32'h2, 4'h1);
    wait_settled();
    check_status(0);
  endtask

  task automatic test_reset_cross();
    string cases;
    int lengths_ns[3] = '{2000, 3500, 5000};
    if (!$value$plusargs("case=%s", cases))
      cases = "ABCD";
    stim.noise_amplitude = 100;

    if (case_selected(cases, "A")) begin
      $display("bench: case A, configuration word from before a main reset");
      for (int k = 0; k < 6; k++)
        cross_config_word(cross_phase_ps(k, 6));
    end

    if (case_selected(cases, "B")) begin
      $display("bench: case B, first snapshot after a main reset");
      configure(1, 3, 2);
      for (int k = 0; k < 16; k++)
        cross_first_slot(cross_phase_ps(k, 16), 50000, k % 4, 1, k == 15);
      for (int k = 0; k < 6; k++)
        cross_first_slot(cross_phase_ps(k, 6), longint'(lengths_ns[k % 3]) * 1000, 4 + k % 2, k == 5 ? 5 : 1, k == 5);
    end

    if (case_selected(cases, "C")) begin
      $display("bench: case C, status word from before an APB reset");
      configure(1, 2, 3);
      cross_status_word(500);
      cross_status_word(800);
    end

    if (case_selected(cases, "D")) begin
      $display("bench: case D, framing error during an APB reset");
      cross_error_in_apb_reset(500000);
      for (int k = 0; k < 3; k++)
        cross_error_in_apb_reset(longint'(k) * 2 * pclk_half_ps + 2 * pclk_half_ps / 5);
    end

    configure(1, 0, 3);
    run_slots(1);
    idle_status();
    pass();
  endtask

  task automatic run_test();
    start_up();
    $display("bench: test %s, LANES = %0d, clk %.5f ns, pclk %.3f ns", test_name, lanes, clk_period_ns, pclk_period_ns);
    case (test_name)
      "workload": test_workload();
      "slow_source": test_slow_source();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "config": test_config();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "saturation": test_saturation();
      "reset_cross": test_reset_cross();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog

  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 3000000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, limit));
  end

  initial begin
    #(2ps);
    run_test();
  end

endmodule
