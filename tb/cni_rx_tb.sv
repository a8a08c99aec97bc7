`timescale 1ns/1ps
module cni_rx_tb;
  import cni_rx_model_pkg::*;

  // PORTS
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [3:0] rx_clk = '0;
  logic [3:0] rx_rst_n = '0;
  logic [63:0] lane_data [4];
  logic lane_valid [4];
  logic mreq_valid;
  logic mreq_ready = 0;
  logic [319:0] mreq_data;
  logic mrsp_valid;
  logic mrsp_ready = 0;
  logic [319:0] mrsp_data;
  logic [7:0] tx_credit_return;
  logic tx_retry_request;
  logic [7:0] tx_retry_sequence;
  logic [7:0] tx_ack_sequence;
  logic tx_link_ready;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_mode = 0;
  logic [7:0] scan_out;

  cni_rx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_valid(lane_valid[0]),
    .lane1_valid(lane_valid[1]),
    .lane2_valid(lane_valid[2]),
    .lane3_valid(lane_valid[3]),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_data(mreq_data),
    .mrsp_valid(mrsp_valid),
    .mrsp_ready(mrsp_ready),
    .mrsp_data(mrsp_data),
    .tx_credit_return(tx_credit_return),
    .tx_retry_request(tx_retry_request),
    .tx_retry_sequence(tx_retry_sequence),
    .tx_ack_sequence(tx_ack_sequence),
    .tx_link_ready(tx_link_ready),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_list = "workload";   // comma-separated, run in order
  string test_name = "workload";
  real core_period = 0.941;
  real lane_period = 0.9997;
  real lane_phase [4] = '{0.20, 0.45, 0.70, 0.90};
  int lane_skew [4] = '{0, 1, 0, 1};
  bit lane_clock_run [4] = '{1, 1, 1, 1};
  bit lane_clock_stopped [4] = '{0, 0, 0, 0};
  bit lane_clock_cut [4] = '{0, 0, 0, 0};   // rising edges dropped from the next one on
  int lane_clock_rises [4] = '{0, 0, 0, 0};
  int lane_mute [4] = '{0, 0, 0, 0};
  real time_limit_ns = 60000.0;   // for each test of the list
  real test_start_ns = 0.0;
  bit verbose = 0;

  cni_rx_reference reference;
  cni_rx_transmitter tx;

  bit finished = 0;

  function automatic void fail(string text);
    if (finished)
      return;
    finished = 1;
    if (tx != null)
      report_transmitter();
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, text, $realtime);
    $finish;
  endfunction

  // CORE CLOCK
  // Outputs are sampled 50 ps before each rising edge and inputs change 200 ps after it, so no input moves on
  // an edge that samples it, whatever delta delays the clock network has.
  event core_sample;

  initial begin : core_clock
    real edge_time;
    edge_time = 0.5;
    forever begin
      #(edge_time - 0.05 - $realtime);
      -> core_sample;
      #(edge_time - $realtime);
      core_clk = 1;
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = 0;
      edge_time += core_period / 2.0;
    end
  end

  // LANE CLOCKS AND WORDS
  // The transmitter makes one slot a lane cycle at phase zero; physical lane p shows slot m - lane_skew[p]
  // 250 ps after its own rising edge at lane_phase[p] of the cycle.
  logic [63:0] wire_word [64][4];
  logic [63:0] next_data [4];
  bit next_valid [4] = '{0, 0, 0, 0};
  bit wire_valid [64];
  int generator_cycle = -1;

  initial begin : lane_side
    real generator_time;
    real rise_time [4];
    real fall_time [4];
    real word_time [4];
    real next_time;
    int which;
    logic [63:0] words [4];
    bit valid;
    int slot;

    generator_time = 0.25;
    for (int p = 0; p < 4; p++) begin
      rise_time[p] = 1.0e9;
      fall_time[p] = 1.0e9;
      word_time[p] = 1.0e9;
      lane_valid[p] = 0;
      lane_data[p] = '0;
    end
    forever begin
      next_time = generator_time;
      which = 8;
      for (int p = 0; p < 4; p++) begin
        if (rise_time[p] < next_time) begin
          next_time = rise_time[p];
          which = p;
        end
        if (fall_time[p] < next_time) begin
          next_time = fall_time[p];
          which = 4 + p;
        end
        if (word_time[p] < next_time) begin
          next_time = word_time[p];
          which = 9 + p;
        end
      end
      // Events less than half a picosecond ahead are taken now. A zero delay here lets a lane capture flop
      // miss its edge in Verilator 5.046.
      if (next_time - $realtime >= 0.0005)
        #(next_time - $realtime);

      if (which == 8) begin
        tx.lane_cycle(words, valid);
        generator_cycle++;
        slot = generator_cycle % 64;
        wire_word[slot] = words;
        wire_valid[slot] = valid;
        for (int p = 0; p < 4; p++) begin
          if (lane_clock_stopped[p] && lane_clock_run[p])
            lane_clock_stopped[p] = 0;
          rise_time[p] = lane_clock_stopped[p] ? 1.0e9 : generator_time + lane_phase[p] * lane_period;
        end
        generator_time += lane_period;
      end else if (which < 4 && lane_clock_cut[which]) begin
        rise_time[which] = 1.0e9;
      end else if (which < 4) begin
        slot = generator_cycle - lane_skew[which];
        if (slot < 0) begin
          next_valid[which] = 0;
          next_data[which] = '0;
        end else begin
          next_valid[which] = wire_valid[slot % 64] && lane_mute[which] == 0;
          next_data[which] = wire_word[slot % 64][which];
        end
        if (lane_mute[which] > 0)
          lane_mute[which]--;
        rx_clk[which] = 1;
        lane_clock_rises[which]++;
        rise_time[which] = 1.0e9;
        fall_time[which] = next_time + lane_period / 2.0;
        word_time[which] = next_time + 0.25;
      end else if (which > 8) begin
        lane_valid[which - 9] = next_valid[which - 9];
        lane_data[which - 9] = next_data[which - 9];
        word_time[which - 9] = 1.0e9;
      end else begin
        rx_clk[which - 4] = 0;
        fall_time[which - 4] = 1.0e9;
        if (!lane_clock_run[which - 4])
          lane_clock_stopped[which - 4] = 1;
      end
    end
  end

  // REGISTER MODEL
  bit model_enable = 1;
  logic [7:0] model_lane_map = 8'hE4;
  int model_split [3] = '{64, 64, 64};
  int model_limit [8] = '{64, 64, 64, 64, 64, 64, 128, 128};
  int credit_bound [8] = '{64, 64, 64, 64, 64, 64, 128, 128};

  function automatic void registers_reset();
    model_enable = 1;
    model_lane_map = 8'hE4;
    model_split = '{64, 64, 64};
    model_limit = '{64, 64, 64, 64, 64, 64, 128, 128};
    for (int n = 0; n < 4; n++)
      tx.lane_map[n] = n;
  endfunction

  function automatic int region(int t);
    int cls;
    cls = t / 2;
    if (cls == 3)
      return 256;
    return (t % 2 == 0) ? model_split[cls] : 128 - model_split[cls];
  endfunction

  function automatic logic [31:0] field_mask(logic [15:0] address);
    if (address == ADDR_LINK_CONTROL)
      return 32'h1;
    if (address >= ADDR_CREDIT_LIMIT && address < ADDR_CREDIT_LIMIT + 32)
      return 32'h1FF;
    return 32'hFF;
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    int t;
    if (address == ADDR_LINK_CONTROL)
      model_enable = data[0];
    else if (address == ADDR_LANE_MAP) begin
      model_lane_map = data[7:0];
      for (int n = 0; n < 4; n++)
        tx.lane_map[n] = data[2*n +: 2];
    end else if (address >= ADDR_REQ_SPLIT && address <= ADDR_RSP_SPLIT)
      model_split[(address - ADDR_REQ_SPLIT) / 4] = data[7:0];
    else if (address >= ADDR_CREDIT_LIMIT && address < ADDR_CREDIT_LIMIT + 32) begin
      t = (address - ADDR_CREDIT_LIMIT) / 4;
      model_limit[t] = data[8:0];
      if (model_limit[t] > credit_bound[t])
        credit_bound[t] = model_limit[t];
    end
  endfunction

  // MONITOR
  int core_cycle = 0;
  bit reset_seen = 0;
  bit reset_acted = 0;           // set at the first sample in full core reset
  int reset_samples = 0;
  bit previous_reset_n = 0;
  bit mreq_hold = 0;
  logic [319:0] mreq_hold_data = '0;
  bit mrsp_hold = 0;
  logic [319:0] mrsp_hold_data = '0;
  bit previous_reg_ack = 0;
  int reg_ack_rises = 0;
  int request_low_samples = 0;
  bit previous_link = 0;
  bit pending_write = 0;
  bit pending_taken = 0;
  logic [15:0] pending_address = '0;
  logic [31:0] pending_data = '0;
  int mreq_mode = 0;
  int mrsp_mode = 0;
  bit retry_allowed = 1;
  bit link_fall_allowed = 1;
  int retries = 0;
  int last_retry_cycle = -100000;
  int retry_gap = 0;
  int replays_at_retry = 0;
  int link_rises = 0;
  int link_low_start = 0;        // cycle of the last fall of tx_link_ready or core reset release
  int link_rise_cycle = 0;
  int final_ack = 0;             // logical E shown in the first cycle with tx_link_ready low
  int last_up_accepts = 0;       // counted flits accepted in the last cycle with tx_link_ready high
  int release_cycle = -1;        // sample at which the transmitter is let go
  int credits_returned [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int beats_total = 0;
  int deadline = 1 << 30;
  string deadline_text = "";
  logic [7:0] previous_ack = '0;
  bit turn_check = 0;
  int request_turns = 0;
  int request_history [3] = '{0, 0, 0};
  int response_turns = 0;
  bit last_response_network = 0;

  // With every queue holding headers, the port must grant each queue once in any four transfers. The first
  // eight transfers are skipped because the output buffer was filled in arrival order.
  function automatic void check_request_turn(int queue_index);
    bit all_waiting;
    if (!turn_check)
      return;
    all_waiting = reference.queued(0, 0) > 0 && reference.queued(0, 1) > 0 && reference.queued(1, 0) > 0 &&
                  reference.queued(1, 1) > 0;
    if (request_turns >= 8 && all_waiting &&
        (queue_index == request_history[0] || queue_index == request_history[1] ||
         queue_index == request_history[2]))
      fail($sformatf("mreq granted queue %0d twice in four transfers with all four queues waiting", queue_index));
    request_history[2] = request_history[1];
    request_history[1] = request_history[0];
    request_history[0] = queue_index;
    request_turns++;
  endfunction

  function automatic void check_response_turn(bit network);
    if (!turn_check)
      return;
    if (response_turns >= 8 && reference.queued(CLASS_RESPONSE, 0) > 0 && reference.queued(CLASS_RESPONSE, 1) > 0 &&
        network == last_response_network)
      fail($sformatf("mrsp took network %0d twice in a row with both networks waiting", network));
    last_response_network = network;
    response_turns++;
  endfunction

  // READY PATTERNS
  // Index 0 is mreq and 1 is mrsp. Modes: 0 low, 1 high, 2 random, 3 mostly high, 4 toggling every cycle,
  // 5 low for one cycle after a beat that is not the last of its message, 6 low for 40 to 120 cycles
  // between bursts of one to three cycles.
  bit ready_pause [2] = '{0, 0};
  int ready_stretch [2] = '{0, 0};
  int paused_messages = 0;

  function automatic bit ready_value(int port, int mode, bit current);
    case (mode)
      0: return 0;
      1: return 1;
      2: return $urandom_range(0, 1);
      3: return $urandom_range(0, 9) != 0;
      4: return !current;
      5: return !ready_pause[port];
      default: begin
        if (ready_stretch[port] > 0) begin
          ready_stretch[port]--;
          return current;
        end
        ready_stretch[port] = current ? $urandom_range(39, 119) : $urandom_range(0, 2);
        return !current;
      end
    endcase
  endfunction

  // Pattern events seen at the ports, so that a test can show its pattern took place
  bit previous_valid [2] = '{0, 0};
  bit previous_ready [2] = '{0, 0};
  int stall_length [2] = '{0, 0};
  int first_valid_drops [2] = '{0, 0};
  int middle_pauses = 0;
  int full_stalls [2] = '{0, 0};

  function automatic void count_ready_events(int port, bit valid, bit ready, int waiting);
    if (valid && !previous_valid[port] && previous_ready[port] && !ready)
      first_valid_drops[port]++;
    if (valid && !ready)
      stall_length[port]++;
    else begin
      if (stall_length[port] >= 40 && waiting >= 8)
        full_stalls[port]++;
      stall_length[port] = 0;
    end
    previous_valid[port] = valid;
    previous_ready[port] = ready;
  endfunction

  always @(core_sample) begin : monitor
    bit full_reset;
    int held [8];
    string text;

    core_cycle++;
    if (core_cycle == release_cycle)
      tx.hold_new = 0;
    reset_samples = core_rst_n ? 0 : reset_samples + 1;
    request_low_samples = reg_req ? 0 : request_low_samples + 1;
    full_reset = reset_samples >= (reset_seen ? 2 : 4);
    if (core_cycle > deadline)
      fail($sformatf("watchdog: %s", deadline_text));
    if ($realtime - test_start_ns > time_limit_ns)
      fail("watchdog: run time limit");

    // Flops start from random states and the synchronized core reset clears them only at the first edges,
    // so the first samples are neither judged nor kept as the previous sample of an edge check.
    if (full_reset)
      reset_acted = 1;
    if (!reset_acted) begin
      if (core_rst_n)
        fail("bench: core reset released before it took effect");
      mreq_ready_next = ready_value(0, mreq_mode, mreq_ready);
      mrsp_ready_next = ready_value(1, mrsp_mode, mrsp_ready);
      disable monitor;
    end

    // ports held in core reset
    if (full_reset) begin
      if (mreq_valid !== 1'b0 || mrsp_valid !== 1'b0)
        fail("mesh valid high in core reset");
      // An answered request keeps reg_ack through the reset until the synchronized reg_req is seen low
      if (reg_ack !== 1'b0 && !(previous_reg_ack && request_low_samples <= 3))
        fail("reg_ack high in core reset");
      if (tx_credit_return !== 8'd0 || tx_retry_request !== 1'b0)
        fail("credit or retry pulse in core reset");
      if (tx_link_ready !== 1'b0)
        fail("tx_link_ready high in core reset");
    end

    // mesh transfers
    if (mreq_hold && previous_reset_n && core_rst_n && (mreq_valid !== 1'b1 || mreq_data !== mreq_hold_data))
      fail("mreq valid or data changed before the transfer");
    if (mrsp_hold && previous_reset_n && core_rst_n && (mrsp_valid !== 1'b1 || mrsp_data !== mrsp_hold_data))
      fail("mrsp valid or data changed before the transfer");
    if (mreq_valid === 1'bx || mrsp_valid === 1'bx)
      if (reset_seen && !full_reset)
        fail("mesh valid unknown");
    if (mreq_valid === 1'b1 && mreq_ready) begin
      check_request_turn(2 * mreq_data[314:313] + mreq_data[312]);
      text = reference.check_request_beat(mreq_data);
      if (text != "")
        fail(text);
      beats_total++;
    end
    // With ready high, the beats of a data message leave in consecutive cycles
    if (reference.response_current != -1 && previous_ready[1] && mrsp_ready && mrsp_valid !== 1'b1 &&
        previous_reset_n && core_rst_n)
      fail($sformatf("mrsp left a cycle empty before data beat %0d with ready high", reference.response_beat));
    if (mrsp_valid === 1'b1 && !mrsp_ready && previous_ready[1] && reference.response_current != -1)
      middle_pauses++;
    ready_pause[1] = 0;
    if (mrsp_valid === 1'b1 && mrsp_ready) begin
      if (mrsp_data[319:316] == 4'd1)
        check_response_turn(mrsp_data[312]);
      text = reference.check_response_beat(mrsp_data);
      if (text != "")
        fail(text);
      beats_total++;

      // pause after the header, after half 0, or after both, in turn
      if (mrsp_data[315] == 1'b0)
        ready_pause[1] = (mrsp_data[319:316] == 4'd1) ? paused_messages % 3 != 1 : paused_messages % 3 != 0;
      else if (mrsp_data[319:316] == 4'd3)
        paused_messages++;
    end
    if (reset_seen && core_rst_n) begin
      count_ready_events(0, mreq_valid === 1'b1, mreq_ready, reference.queued(CLASS_REQUEST, 0) +
                         reference.queued(CLASS_REQUEST, 1) + reference.queued(CLASS_SNOOP, 0) +
                         reference.queued(CLASS_SNOOP, 1));
      count_ready_events(1, mrsp_valid === 1'b1, mrsp_ready, reference.queued(CLASS_RESPONSE, 0) +
                         reference.queued(CLASS_RESPONSE, 1));
    end
    mreq_hold = mreq_valid === 1'b1 && !mreq_ready;
    mreq_hold_data = mreq_data;
    mrsp_hold = mrsp_valid === 1'b1 && !mrsp_ready;
    mrsp_hold_data = mrsp_data;

    // core reset clears the block and its registers
    if (!core_rst_n && previous_reset_n) begin
      reference.clear();
      registers_reset();
    end

    // register handshake
    if (reg_ack === 1'b1 && !previous_reg_ack) begin
      reg_ack_rises++;
      if (!reg_req)
        fail("reg_ack rose with no request");
      if (pending_write && pending_taken)
        apply_write(pending_address, pending_data);
      pending_write = 0;
    end
    if (reg_ack === 1'b0 && previous_reg_ack && reg_req)
      fail("reg_ack fell while the request was still high");
    previous_reg_ack = reg_ack === 1'b1;

    // link ready
    if (tx_link_ready === 1'b1 && !previous_link) begin
      if (!model_enable)
        fail("tx_link_ready rose while the link is disabled");
      if (core_cycle - link_low_start < 512)
        fail($sformatf("tx_link_ready rose %0d cycles after its fall or the core reset release, 512 at least",
                       core_cycle - link_low_start));
      link_rise_cycle = core_cycle;
      if (reference.pending_messages() != 0 || reference.response_current != -1)
        fail($sformatf("tx_link_ready rose with %0d messages still in the block", reference.pending_messages()));
      if (mreq_valid === 1'b1 || mrsp_valid === 1'b1)
        fail("tx_link_ready rose with a mesh output pending");
      if (tx_ack_sequence !== 8'd0)
        fail($sformatf("tx_ack_sequence is %0d when the link comes up", tx_ack_sequence));
      tx.link_rise();
      for (int t = 0; t < 8; t++)
        credit_bound[t] = model_limit[t];
      link_rises++;
      last_retry_cycle = core_cycle;
      replays_at_retry = tx.good_replays_sent;
      previous_ack = 0;
    end else if (tx_link_ready !== 1'b1 && previous_link) begin
      if (!link_fall_allowed && core_rst_n)
        fail("tx_link_ready fell unexpectedly");
      link_low_start = core_cycle;
      tx.link_fall();
      if (core_rst_n && previous_reset_n) begin
        final_ack = tx.logical(tx_ack_sequence);
        last_up_accepts = final_ack - tx.acknowledged;
        reference.discard_at_fall(final_ack);
      end
    end
    if (!core_rst_n && tx.link_up)
      tx.link_fall();

    // credits
    for (int t = 0; t < 8; t++)
      if (tx_credit_return[t] === 1'b1) begin
        if (tx_link_ready !== 1'b1 && !previous_link)
          fail($sformatf("credit of type %0d returned while the link is down", t));
        else if (tx.link_up) begin
          tx.observe_credit(t);
          credits_returned[t]++;
        end
      end

    // acknowledgement and retry
    if (tx.link_up && tx_ack_sequence !== previous_ack) begin
      tx.observe_ack(tx_ack_sequence);
      previous_ack = tx_ack_sequence;
    end
    if (tx_retry_request === 1'b1) begin
      if (!retry_allowed)
        fail($sformatf("retry request for %0d with no error on the link", tx_retry_sequence));
      if (tx_retry_sequence !== tx_ack_sequence)
        fail($sformatf("retry request for %0d while tx_ack_sequence is %0d", tx_retry_sequence, tx_ack_sequence));
      retry_gap = core_cycle - last_retry_cycle;
      if (tx.good_replays_sent == replays_at_retry && retry_gap < 510)
        fail($sformatf("retry repeated after %0d cycles with no replay start sent", retry_gap));
      tx.observe_retry(tx_retry_sequence);
      retries++;
      last_retry_cycle = core_cycle;
      replays_at_retry = tx.good_replays_sent;
    end
    previous_link = tx_link_ready === 1'b1;
    previous_reset_n = core_rst_n;
    if (core_rst_n)
      reset_seen = 1;

    // credit accounting
    if (tx.link_up) begin
      for (int t = 0; t < 8; t++) begin
        held[t] = tx.credit[t] + reference.outstanding[t];
        if (tx.credit[t] < 0)
          fail($sformatf("bench: credit count of type %0d below zero", t));
        if (t < 6 && held[t] > region(t))
          fail($sformatf("credits of type %0d held %0d exceed the region of %0d", t, held[t], region(t)));
        if (held[t] > credit_bound[t])
          fail($sformatf("credits of type %0d held %0d exceed every limit since link-up (%0d)", t, held[t],
                         credit_bound[t]));
      end
      if (held[6] + held[7] > 256)
        fail($sformatf("data line credits held %0d exceed the 256 lines", held[6] + held[7]));
    end
    if (tx.error_text != "")
      fail(tx.error_text);
    if (reference.error_text != "")
      fail(reference.error_text);

    mreq_ready_next = ready_value(0, mreq_mode, mreq_ready);
    mrsp_ready_next = ready_value(1, mrsp_mode, mrsp_ready);
  end

  bit mreq_ready_next = 0;
  bit mrsp_ready_next = 0;

  // Taken at the release itself, so a release just before a sample still counts from the next edge
  always @(posedge core_rst_n)
    link_low_start = core_cycle;

  always @(posedge core_clk) begin : ready_drive
    #0.2;
    mreq_ready = mreq_ready_next;
    mrsp_ready = mrsp_ready_next;
  end

  // REGISTER PORT
  bit register_busy = 0;
  logic [31:0] reg_rdata_unused = '0;

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, bit taken,
                                 output logic [31:0] read_data);
    int waited;
    while (register_busy)
      @(posedge core_clk);
    register_busy = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    pending_write = write;
    pending_taken = taken;
    pending_address = address;
    pending_data = data;
    #0.3;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100)
        fail($sformatf("no reg_ack for the access to %04h", address));
    end
    #0.2;
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100)
        fail($sformatf("reg_ack stays high after the request of %04h", address));
    end
    #0.13;
    register_busy = 0;
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    register_access(0, address, 0, 0, value);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1, address, data, 1, unused);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %h, expected %h", what, address, value & mask, expected & mask));
  endtask

  // A write with the outcome the register table gives, checked by reading back the register and ERROR[0]
  task automatic write_expect(logic [15:0] address, logic [31:0] data, bit taken, string what);
    logic [31:0] earlier;
    logic [31:0] after;
    logic [31:0] error;
    logic [31:0] unused;
    read_register(address, earlier);
    register_access(1, address, data, taken, unused);
    read_register(address, after);
    if (taken && (after & field_mask(address)) !== (data & field_mask(address)))
      fail($sformatf("%s: write of %h to %04h not taken (reads %h)", what, data, address, after));
    if (!taken && after !== earlier)
      fail($sformatf("%s: refused write of %h to %04h changed it from %h to %h", what, data, address, earlier,
                     after));
    read_register(ADDR_ERROR, error);
    if (error[ERROR_REFUSED] !== !taken)
      fail($sformatf("%s: ERROR[0] is %0d after a write that should be %s", what, error[ERROR_REFUSED],
                     taken ? "taken" : "refused"));
    if (!taken) begin
      write_register(ADDR_ERROR, 32'h1);
      expect_register(ADDR_ERROR, 0, 32'h1, "ERROR[0] cleared by writing 1");
    end
  endtask

  function automatic logic [15:0] limit_address(int t);
    return ADDR_CREDIT_LIMIT + 16'(4 * t);
  endfunction

  // SEQUENCING HELPERS
  task automatic cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic guard(int count, string what);
    deadline = core_cycle + count;
    deadline_text = what;
  endtask

  task automatic unguard();
    deadline = 1 << 30;
  endtask

  task automatic traffic(int request, int snoop, int response, int data_header, int data_flit);
    tx.weight = '{request, snoop, response, data_header, data_flit};
    tx.group_size = 0;
    tx.pair_block = 0;
  endtask

  task automatic grouped(int size, bit pair_block);
    tx.weight = '{0, 0, 0, 0, 0};
    tx.group_size = size;
    tx.pair_block = pair_block;
    tx.group_count = 0;
    tx.in_data_phase = tx.open_messages() > 0;
  endtask

  // Data flits only until no message is open; the link stays full
  task automatic close_open(string what);
    tx.weight = '{0, 0, 0, 0, 1};
    tx.group_size = 0;
    tx.hold_new = 0;
    guard(4000, {what, ": open messages never closed"});
    while (tx.open_messages() > 0)
      @(posedge core_clk);
    unguard();
  endtask

  // New counted flits from the transmitter
  task automatic send(int count, string what);
    int target;
    int idle;
    int window;
    real start;
    tx.hold_new = 0;
    target = tx.new_sent + count;
    idle = tx.credit_blocked;
    window = tx.window_blocked;
    start = $realtime;
    guard(count * 8 + 4000, what);
    while (tx.new_sent < target)
      @(posedge core_clk);
    unguard();
    if (verbose)
      $display("%0.1f ns %s: %0d flits in %0.1f ns, %0d idle for credits, %0d for the window", $realtime, what, count,
               $realtime - start, tx.credit_blocked - idle, tx.window_blocked - window);
  endtask

  // New counted flits one at a time with idle gaps, so the mesh ports often run empty
  task automatic trickle(int count, string what);
    int target;
    guard(count * 60 + 4000, what);
    repeat (count) begin
      tx.hold_new = 0;
      target = tx.new_sent + 1;
      while (tx.new_sent < target)
        @(posedge core_clk);
      tx.hold_new = 1;
      cycles($urandom_range(3, 10));
    end
    tx.hold_new = 0;
    unguard();
  endtask

  // Stop new flits and wait until every sent flit is acknowledged
  task automatic quiesce(string what);
    tx.hold_new = 1;
    guard(5000, what);
    while (!tx.link_up || !tx.idle_link())
      @(posedge core_clk);
    cycles(8);
    unguard();
  endtask

  // Wait until no credit has been returned for 200 cycles
  task automatic settle_credits();
    int earlier;
    do begin
      earlier = 0;
      foreach (credits_returned[t])
        earlier += credits_returned[t];
      cycles(200);
      foreach (credits_returned[t])
        earlier -= credits_returned[t];
    end while (earlier != 0);
  endtask

  // Close the open messages, drain the mesh ports and let every credit return
  task automatic drain(string what);
    logic [31:0] withheld;
    close_open(what);
    quiesce({what, ": flits never acknowledged"});
    guard(8000, {what, ": messages never delivered"});
    while (reference.pending_messages() != 0 || reference.response_current != -1)
      @(posedge core_clk);
    unguard();
    settle_credits();
    for (int t = 0; t < 8; t++) begin
      read_register(ADDR_CREDIT_WITHHELD + 16'(4 * t), withheld);
      if (tx.credit[t] != model_limit[t] + int'(withheld[8:0]))
        fail($sformatf("%s: transmitter holds %0d credits of type %0d, limit %0d withheld %0d", what,
                       tx.credit[t], t, model_limit[t], withheld[8:0]));
    end
  endtask

  task automatic wait_link_up(string what);
    guard(3000, what);
    while (!tx.link_up)
      @(posedge core_clk);
    unguard();
  endtask

  // Link up and the first flits acknowledged
  task automatic wait_established(string what);
    wait_link_up(what);
    tx.hold_new = 0;
    guard(5000, what);
    while (tx.acknowledged < 4)
      @(posedge core_clk);
    unguard();
    cycles(4);
  endtask

  task automatic reset_core(real hold_ns);
    #0.37;
    core_rst_n = 0;
    #(hold_ns);
    core_rst_n = 1;
  endtask

  task automatic start_up();
    core_rst_n = 0;
    rx_rst_n = '0;
    mreq_mode = 1;
    mrsp_mode = 1;
    #23.1;
    rx_rst_n[0] = 1;
    #1.7;
    rx_rst_n[2] = 1;
    #2.9;
    rx_rst_n[1] = 1;
    rx_rst_n[3] = 1;
    #5.3;
    core_rst_n = 1;
  endtask

  task automatic expect_error_bits(logic [6:0] expected, logic [6:0] mask, string what);
    expect_register(ADDR_ERROR, {25'd0, expected}, {25'd0, mask}, what);
  endtask

  task automatic clear_errors();
    write_register(ADDR_ERROR, 32'h7F);
  endtask

  task automatic expect_retries(int earlier, int expected, string what);
    if (retries - earlier != expected)
      fail($sformatf("%s: %0d retry requests, expected %0d", what, retries - earlier, expected));
  endtask

  // THROUGHPUT
  real window_start_time;
  int window_start_beats;

  task automatic window_open();
    window_start_time = $realtime;
    window_start_beats = beats_total;
  endtask

  function automatic real window_gbps();
    return real'(beats_total - window_start_beats) * 256.0 / ($realtime - window_start_time);
  endfunction

  function automatic void report_transmitter();
    $display("transmitter: new %0d counted %0d idle %0d window-blocked %0d credit-blocked %0d replays %0d corrupted %0d",
             tx.new_sent, tx.counted_sent, tx.idle_sent, tx.window_blocked, tx.credit_blocked, tx.replays_sent,
             tx.corrupted);
    $display("receiver: messages %0d beats %0d retries %0d link rises %0d discarded %0d", reference.messages_delivered,
             reference.beats_delivered, retries, link_rises, reference.discarded_count);
  endfunction

  // TESTS
  task automatic test_workload();
    real gbps;
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    clear_errors();
    retry_allowed = 0;
    link_fall_allowed = 0;
    send(600, "warm-up");
    close_open("warm-up");
    traffic(1, 1, 0, 0, 0);
    send(300, "request and snoop stream");
    window_open();
    send(2200, "request and snoop stream");
    traffic(0, 0, 1, 0, 0);
    send(1500, "response stream");
    grouped(4, 0);
    send(2400, "4-way interleave");
    grouped(8, 0);
    send(2400, "8-way interleave");
    grouped(64, 0);
    send(3600, "64-way interleave");
    traffic(2, 2, 1, 2, 4);
    send(2500, "mixed traffic");
    close_open("mixed traffic");
    traffic(1, 1, 0, 0, 0);
    send(300, "request and snoop stream");
    gbps = window_gbps();
    $display("FIGURE steady_start_ns %0.1f", window_start_time);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    $display("FIGURE flit_gbps %0.2f", gbps);
    if (gbps < 254.0)
      fail($sformatf("throughput %0.2f Gb/s is below 254", gbps));
    drain("workload");
    expect_error_bits(0, 7'h7F, "no error in the workload");
  endtask

  task automatic test_skew();
    lane_period = 0.9997;
    lane_skew = '{0, 4, 2, 1};
    lane_phase = '{0.02, 0.98, 0.55, 0.30};
    tx.gap_period = 997;
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start at +300 ppm");
    clear_errors();
    retry_allowed = 0;
    link_fall_allowed = 0;
    send(5000, "traffic at +300 ppm with four cycles of skew");
    expect_error_bits(0, 7'h7F, "no error at +300 ppm");
    expect_register(ADDR_LINK_STATUS, 32'h3, 32'h7F, "aligned and up at +300 ppm");

    // re-aligned at -300 ppm with the other lanes early and late
    retry_allowed = 1;
    #0.41;
    rx_rst_n = '0;
    #6.0;
    lane_period = 1.0003;
    lane_skew = '{4, 1, 3, 0};
    lane_phase = '{0.97, 0.40, 0.65, 0.03};
    #5.3;
    rx_rst_n = '1;
    send(1500, "recovery at -300 ppm");
    clear_errors();
    retry_allowed = 0;
    send(5000, "traffic at -300 ppm with four cycles of skew");
    expect_error_bits(0, 7'h7F, "no error at -300 ppm");
    drain("skew");
  endtask

  task automatic crc_case(string what, int expected);
    int earlier;
    earlier = retries;
    send(400, what);
    quiesce(what);
    cycles(40);
    expect_retries(earlier, expected, what);
  endtask

  task automatic test_crc();
    int earlier;
    int first_retry;
    lane_period = 1.0003;
    lane_skew = '{1, 0, 2, 0};
    traffic(1, 1, 1, 2, 4);
    start_up();
    wait_established("link start");
    send(1000, "traffic before errors");
    quiesce("traffic before errors");
    clear_errors();

    // idle
    earlier = retries;
    tx.corrupt_kind[KIND_IDLE] = 1;
    guard(2000, "idle error");
    while (tx.corrupt_kind[KIND_IDLE] != 0 || !tx.idle_link())
      @(posedge core_clk);
    cycles(100);
    unguard();
    expect_retries(earlier, 1, "bad CRC on an idle");
    expect_error_bits(7'h40, 7'h7F, "ERROR[6] after a bad CRC");
    write_register(ADDR_ERROR, 0);
    expect_error_bits(7'h40, 7'h7F, "ERROR[6] kept after writing 0");
    clear_errors();

    // each counted kind
    tx.corrupt_kind[KIND_HEADER] = 1;
    crc_case("bad CRC on a header", 1);
    tx.corrupt_kind[KIND_DATA0] = 1;
    crc_case("bad CRC on data half 0", 1);
    tx.corrupt_kind[KIND_DATA1] = 1;
    crc_case("bad CRC on data half 1", 1);

    // replay start: the second retry comes from the time-out
    earlier = retries;
    tx.corrupt_kind[KIND_DATA0] = 1;
    tx.corrupt_kind[KIND_REPLAY] = 1;
    tx.hold_new = 0;
    guard(1000, "first retry before a lost replay start");
    while (retries == earlier)
      @(posedge core_clk);
    unguard();
    cycles(60);
    expect_register(ADDR_LINK_STATUS, 32'h7, 32'h7, "retry outstanding after a lost replay start");
    guard(3000, "retry after a lost replay start");
    while (retries - earlier < 2)
      @(posedge core_clk);
    unguard();
    if (retry_gap < 510 || retry_gap > 600)
      fail($sformatf("retry repeated %0d cycles after a lost replay start, expected 512", retry_gap));
    quiesce("bad CRC on the replay start");
    expect_retries(earlier, 2, "bad CRC on the replay start");

    // two errors in one gap
    tx.corrupt_cycle.push_back(tx.cycle + 3);
    tx.corrupt_cycle.push_back(tx.cycle + 6);
    crc_case("two errors in one gap", 1);
    tx.corrupt_cycle.push_back(tx.cycle + 3);
    tx.corrupt_cycle.push_back(tx.cycle + 4);
    crc_case("two errors back to back", 1);

    // invalid kind with a good CRC
    tx.invalid_kind_next = 1;
    crc_case("invalid kind", 1);

    // replay starts that no retry asked for
    tx.stray_replay_delta = 0;
    tx.stray_replay_next = 1;
    crc_case("replay start at E", 0);
    tx.stray_replay_delta = -6;
    tx.stray_replay_next = 1;
    crc_case("replay start 6 behind E", 0);
    tx.stray_replay_delta = 3;
    tx.stray_replay_next = 1;
    crc_case("replay start 3 ahead of E", 1);
    tx.stray_replay_delta = -12;
    tx.stray_replay_next = 1;
    tx.corrupt_cycle.push_back(tx.cycle + 8);
    crc_case("error while skipping replayed flits", 1);
    expect_error_bits(7'h40, 7'h7F, "ERROR after the replay cases");
    clear_errors();

    // protocol errors of the transmitter that the block drops
    tx.bad_class_next = 1;
    crc_case("header of class 3", 0);
    expect_error_bits(7'h20, 7'h7F, "ERROR[5] after a class 3 header");
    tx.unmatched_next = 1;
    crc_case("data flit of no open message", 0);
    expect_error_bits(7'h24, 7'h7F, "ERROR[2] after an unmatched data flit");
    if (reference.bad_class_count != 1 || reference.unmatched_count != 1)
      fail("bench: protocol errors not sent");
    clear_errors();
    expect_error_bits(0, 7'h7F, "ERROR cleared");

    // one lane slips by a word away from a marker: bad flits, then the markers no longer coincide
    earlier = retries;
    guard(2000, "lane slip");
    while ((tx.cycle - tx.marker_phase) % 512 < 100 || (tx.cycle - tx.marker_phase) % 512 > 300)
      @(posedge core_clk);
    unguard();
    lane_skew[2]++;
    send(1500, "recovery from a lane slip");
    if (retries == earlier)
      fail("no retry request after a lane slip");
    expect_error_bits(7'h50, 7'h50, "ERROR[6] and ERROR[4] after a lane slip");
    clear_errors();

    // one lane stops its words long enough for the others to overflow
    earlier = retries;
    lane_mute[3] = 40;
    send(1500, "recovery from a lane without words");
    if (retries == earlier)
      fail("no retry request after a lane overflow");
    expect_error_bits(7'h08, 7'h08, "ERROR[3] after a lane without words");
    clear_errors();
    drain("crc");
  endtask

  task automatic test_backpressure();
    int data_before;
    int open;
    int earlier;
    int earlier_drops [2];
    int earlier_stalls [2];
    logic [31:0] status;
    lane_period = 0.9997;
    lane_skew = '{2, 0, 1, 0};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    retry_allowed = 0;
    link_fall_allowed = 0;
    send(800, "traffic before the stall");

    // 70 data messages against a stalled mrsp; requests keep flowing
    drain("before the stall");
    mrsp_mode = 0;
    data_before = tx.allocations;
    traffic(1, 1, 0, 2, 3);
    tx.hold_new = 0;
    guard(4000, "70 data messages under a stalled mrsp");
    while (tx.allocations - data_before < 70)
      @(posedge core_clk);
    traffic(1, 1, 0, 0, 1);
    while (tx.open_messages() > 0)
      @(posedge core_clk);
    unguard();
    send(200, "requests beside the stalled responses");
    quiesce("70 data messages under a stalled mrsp");
    cycles(30);
    if (reference.queued(CLASS_RESPONSE, 0) + reference.queued(CLASS_RESPONSE, 1) < 70)
      fail("bench: fewer than 70 data messages waiting");
    if (reference.queued(CLASS_REQUEST, 0) + reference.queued(CLASS_REQUEST, 1) +
        reference.queued(CLASS_SNOOP, 0) + reference.queued(CLASS_SNOOP, 1) > 8)
      fail("requests held behind stalled responses");
    read_register(ADDR_LINK_STATUS, status);
    if (status[22:16] != 0)
      fail($sformatf("LINK_STATUS shows %0d open messages with every line complete", status[22:16]));
    mrsp_mode = 1;
    guard(3000, "drain after the stall");
    while (reference.pending_messages() != 0 || reference.response_current != -1)
      @(posedge core_clk);
    unguard();

    // slot reuse under a random stall
    mrsp_mode = 3;
    mreq_mode = 2;
    traffic(1, 1, 1, 3, 6);
    data_before = tx.allocations;
    send(2400, "data under random stalls");
    if (tx.allocations - data_before < 300)
      fail($sformatf("bench: only %0d lines through the buffer", tx.allocations - data_before));
    mrsp_mode = 1;
    mreq_mode = 1;

    // round robin on both ports after a stall
    drain("before the arbitration check");
    mreq_mode = 0;
    mrsp_mode = 0;
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < 2; n++) begin
        traffic(c == 0, c == 1, c == 2, 0, 0);
        tx.network_mask = 1 << n;
        send(20, "queues filled one after another");
      end
    tx.network_mask = 3;
    quiesce("queues filled one after another");
    turn_check = 1;
    mreq_mode = 1;
    mrsp_mode = 1;
    guard(2000, "arbitration check");
    while (reference.pending_messages() != 0)
      @(posedge core_clk);
    unguard();
    turn_check = 0;
    if (request_turns < 80 || response_turns < 40)
      fail("bench: arbitration check saw too few transfers");

    // an incomplete data message holds only its own network
    mrsp_mode = 1;
    traffic(0, 0, 0, 1, 0);
    tx.network_mask = 1;
    tx.max_open = 1;
    send(1, "data header of network 0");
    traffic(0, 0, 1, 0, 0);
    tx.network_mask = 3;
    send(40, "responses behind an incomplete data message");
    tx.max_open = 64;
    quiesce("responses behind an incomplete data message");
    cycles(60);
    if (reference.queued(CLASS_RESPONSE, 1) != 0)
      fail("network 1 responses wait behind an incomplete data message of network 0");
    if (reference.queued(CLASS_RESPONSE, 0) == 0)
      fail("network 0 responses passed their incomplete data message");
    close_open("incomplete data message");

    // responses keep flowing while mreq is stalled
    drain("before the mreq stall");
    mreq_mode = 0;
    traffic(1, 1, 1, 1, 2);
    send(600, "traffic under a stalled mreq");
    close_open("traffic under a stalled mreq");
    quiesce("traffic under a stalled mreq");
    guard(600, "responses held behind stalled requests");
    while (reference.queued(CLASS_RESPONSE, 0) + reference.queued(CLASS_RESPONSE, 1) != 0 ||
           reference.response_current != -1)
      @(posedge core_clk);
    unguard();
    mreq_mode = 1;

    // 64 open messages, and a header right after each closing data flit
    drain("before 64 open messages");
    traffic(0, 0, 0, 1, 0);
    tx.hold_new = 0;
    guard(2000, "64 open messages");
    while (tx.open_messages() < 64)
      @(posedge core_clk);
    unguard();
    quiesce("64 open messages");
    read_register(ADDR_LINK_STATUS, status);
    if (status[22:16] != 64)
      fail($sformatf("LINK_STATUS shows %0d open messages, expected 64", status[22:16]));
    tx.refill = 1;
    traffic(0, 0, 0, 1, 1);
    send(1500, "header right after a closing data flit");
    tx.refill = 0;
    if (tx.refills < 100)
      fail($sformatf("bench: only %0d headers right after a closing flit", tx.refills));

    // ready toggling every cycle under full traffic
    drain("before toggling ready");
    mreq_mode = 4;
    mrsp_mode = 4;
    traffic(1, 1, 1, 2, 3);
    send(900, "traffic with ready toggling");

    // toggling under sparse traffic, so that valid often rises in a cycle where ready falls
    drain("before sparse traffic");
    earlier_drops = first_valid_drops;
    traffic(1, 1, 2, 1, 2);
    tx.max_open = 1;
    trickle(200, "sparse traffic with ready toggling");
    tx.max_open = 64;
    for (int port = 0; port < 2; port++)
      if (first_valid_drops[port] - earlier_drops[port] < 15)
        fail($sformatf("bench: ready fell as valid rose only %0d times on port %0d",
                       first_valid_drops[port] - earlier_drops[port], port));

    // one cycle low inside every data message on mrsp
    earlier = middle_pauses;
    mreq_mode = 2;
    mrsp_mode = 5;
    traffic(1, 1, 1, 3, 6);
    send(900, "traffic with ready low inside data messages");
    if (middle_pauses - earlier < 100)
      fail($sformatf("bench: only %0d pauses inside data messages", middle_pauses - earlier));

    // long low stretches with the ports full, released for one to three cycles at a time
    drain("before long stalls");
    earlier_stalls = full_stalls;
    mreq_mode = 6;
    mrsp_mode = 6;
    traffic(1, 1, 1, 2, 3);
    tx.hold_new = 0;
    cycles(2500);
    for (int port = 0; port < 2; port++)
      if (full_stalls[port] - earlier_stalls[port] < 10)
        fail($sformatf("bench: only %0d long stalls with port %0d full", full_stalls[port] - earlier_stalls[port],
                       port));
    mreq_mode = 1;
    mrsp_mode = 1;
    drain("backpressure");
    expect_error_bits(0, 7'h7F, "no error under backpressure");
  endtask

  task automatic after_reset_accesses(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                                      string what);
    // first cycle after the reset ends: a register request and the mesh ready rise
    @(posedge core_clk);
    mreq_mode = 1;
    mrsp_mode = 3;
    mreq_ready_next = 1;
    mrsp_ready_next = 1;
    expect_register(address, expected, mask, what);
  endtask

  task automatic test_resets();
    int earlier;
    lane_period = 1.0003;
    lane_skew = '{0, 2, 1, 3};
    traffic(1, 1, 1, 2, 3);
    start_up();
    wait_established("link start");
    send(800, "traffic before the resets");

    // each lane alone
    for (int p = 0; p < 4; p++) begin
      earlier = retries;
      link_fall_allowed = 0;
      mreq_mode = 0;
      mrsp_mode = 0;
      #(0.29 + 0.17 * p);
      rx_rst_n[p] = 0;
      #(12.0 + 5.0 * p);
      rx_rst_n[p] = 1;
      after_reset_accesses(ADDR_LINK_STATUS, 32'h1, 32'h1, $sformatf("link up after lane %0d reset", p));
      send(1500, $sformatf("recovery from lane %0d reset", p));
      if (retries == earlier)
        fail($sformatf("no retry request after the reset of lane %0d", p));
      expect_error_bits(0, 7'h08, $sformatf("no overflow after the reset of lane %0d", p));
      clear_errors();
    end

    // core alone, then a write in its first cycle
    link_fall_allowed = 1;
    write_expect(limit_address(0), 40, 1, "limit before the core reset");
    earlier = link_rises;
    mreq_mode = 0;
    mrsp_mode = 0;
    reset_core(19.3);
    after_reset_accesses(limit_address(0), 64, 32'h1FF, "CREDIT_LIMIT 0 after the core reset");
    expect_register(ADDR_LANE_MAP, 32'hE4, 32'hFF, "LANE_MAP after the core reset");
    wait_established("link restart after the core reset");
    if (link_rises != earlier + 1)
      fail("bench: link did not restart once");
    send(1500, "traffic after the core reset");

    mreq_mode = 2;
    reset_core(7.1);
    @(posedge core_clk);
    mreq_mode = 1;
    mrsp_mode = 1;
    mreq_ready_next = 1;
    mrsp_ready_next = 1;
    register_access(1, limit_address(2), 48, 1, reg_rdata_unused);
    expect_register(limit_address(2), 48, 32'h1FF, "write in the first cycle after the core reset");
    wait_established("link restart after the second core reset");
    send(1500, "traffic after the second core reset");
    link_fall_allowed = 0;

    // scan_mode high: every reset acts from its pin, and traffic runs as before
    #0.23;
    scan_mode = 1;
    retry_allowed = 0;
    send(1000, "traffic with scan_mode high");
    retry_allowed = 1;
    for (int p = 0; p < 4; p++) begin
      earlier = retries;
      #(0.31 + 0.13 * p);
      rx_rst_n[p] = 0;
      #(9.0 + 2.0 * p);
      rx_rst_n[p] = 1;
      send(1200, $sformatf("recovery from lane %0d reset with scan_mode high", p));
      if (retries == earlier)
        fail($sformatf("no retry request after the reset of lane %0d with scan_mode high", p));
    end
    link_fall_allowed = 1;
    earlier = link_rises;
    reset_core(5.9);
    expect_register(limit_address(2), 64, 32'h1FF, "CREDIT_LIMIT 2 after a core reset with scan_mode high");
    wait_established("link restart after a core reset with scan_mode high");
    if (link_rises != earlier + 1)
      fail("bench: link did not restart after a core reset with scan_mode high");
    send(1000, "traffic after a core reset with scan_mode high");
    link_fall_allowed = 0;
    scan_mode = 0;
    drain("resets");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int returned [8];
    lane_period = 0.9997;
    lane_skew = '{1, 1, 0, 2};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    retry_allowed = 0;

    // reset values and unmapped addresses
    expect_register(ADDR_LINK_CONTROL, 1, 32'h1, "LINK_CONTROL reset");
    expect_register(ADDR_LANE_MAP, 32'hE4, 32'hFF, "LANE_MAP reset");
    for (int c = 0; c < 3; c++)
      expect_register(ADDR_REQ_SPLIT + 16'(4 * c), 64, 32'hFF, "split reset");
    for (int t = 0; t < 8; t++)
      expect_register(limit_address(t), t < 6 ? 64 : 128, 32'h1FF, "limit reset");
    expect_register(16'h001C, 0, 32'hFFFFFFFF, "unmapped read");
    expect_register(16'h0080, 0, 32'hFFFFFFFF, "unmapped read");
    write_register(16'h0084, 32'hFFFF_FFFF);
    expect_register(16'h0084, 0, 32'hFFFFFFFF, "unmapped write ignored");
    expect_error_bits(0, 7'h7F, "no error at start");

    // limits lowered and raised under traffic
    write_expect(limit_address(0), 16, 1, "request limit lowered under traffic");
    write_expect(limit_address(5), 20, 1, "response limit lowered under traffic");
    send(1500, "traffic with lowered limits");
    write_expect(limit_address(0), 64, 1, "request limit raised under traffic");
    write_expect(limit_address(5), 64, 1, "response limit raised under traffic");
    write_expect(limit_address(3), 65, 0, "snoop limit above its region");
    send(1000, "traffic with restored limits");

    // lower then raise back to back with mreq stalled
    mreq_mode = 0;
    traffic(1, 0, 0, 0, 0);
    tx.network_mask = 1;
    guard(3000, "request queue full under a stalled mreq");
    tx.hold_new = 0;
    while (tx.credit[0] > 0 || reference.queued(CLASS_REQUEST, 0) < 60)
      @(posedge core_clk);
    unguard();
    quiesce("request queue full");
    write_expect(limit_address(0), 8, 1, "lowered with the mesh stalled");
    expect_register(ADDR_CREDIT_WITHHELD, 64 - 8 - tx.credit[0], 32'h1FF, "withheld after lowering");
    write_expect(limit_address(0), 64, 1, "raised back with the mesh stalled");
    expect_register(ADDR_CREDIT_WITHHELD, 0, 32'h1FF, "withheld after raising");
    write_expect(limit_address(0), 8, 1, "lowered again");
    write_expect(limit_address(0), 30, 1, "raised part way");
    mreq_mode = 1;
    tx.network_mask = 3;
    traffic(1, 1, 1, 1, 2);
    send(1200, "traffic after the stall");
    write_expect(limit_address(0), 64, 1, "request limit restored");

    // queue split: refused while a limit is above the new region, or W is not zero
    drain("before the split change");
    write_expect(ADDR_RSP_SPLIT, 96, 0, "split that leaves limit 64 above a region of 32");
    write_expect(limit_address(5), 32, 1, "response network 1 limit lowered");
    expect_register(ADDR_CREDIT_WITHHELD + 20, 32, 32'h1FF, "withheld credits held by the transmitter");
    write_expect(ADDR_RSP_SPLIT, 96, 0, "split refused while credits are withheld");
    traffic(0, 0, 1, 0, 0);
    tx.network_mask = 2;
    send(200, "spend withheld response credits");
    tx.network_mask = 3;
    drain("withheld credits spent");
    expect_register(ADDR_CREDIT_WITHHELD + 20, 0, 32'h1FF, "withheld credits spent");
    write_expect(ADDR_RSP_SPLIT, 129, 0, "split above 128");
    write_expect(ADDR_RSP_SPLIT, 96, 1, "split taken");
    write_expect(limit_address(4), 97, 0, "limit above the new region");
    write_expect(limit_address(4), 96, 1, "limit up to the new region");

    // 96 responses of network 0 wait in the new region
    mrsp_mode = 0;
    traffic(0, 0, 1, 0, 0);
    tx.network_mask = 1;
    tx.hold_new = 0;
    guard(3000, "96 responses waiting");
    while (reference.queued(CLASS_RESPONSE, 0) < 96)
      @(posedge core_clk);
    unguard();
    quiesce("96 responses waiting");
    write_expect(ADDR_RSP_SPLIT, 64, 0, "split refused with entries queued");
    mrsp_mode = 1;
    tx.network_mask = 3;
    traffic(1, 1, 1, 1, 2);
    send(1000, "traffic with the new split");

    // data line limits add up to 256 at most
    write_expect(limit_address(6), 200, 0, "data line limits above 256");
    drain("before the data limit change");
    write_expect(limit_address(7), 56, 1, "data line limit of network 1 lowered");
    write_expect(limit_address(6), 200, 0, "data line limit refused while withheld");
    traffic(0, 0, 0, 1, 1);
    tx.network_mask = 2;
    send(400, "spend withheld data credits");
    tx.network_mask = 3;
    drain("withheld data credits spent");
    write_expect(limit_address(6), 200, 1, "data line limit of network 0 raised");
    write_expect(limit_address(7), 57, 0, "data line limits above 256 again");
    traffic(1, 1, 1, 2, 3);
    send(1000, "traffic with the new data limits");

    // request split at zero: network 1 takes every entry
    drain("before the request split change");
    write_expect(limit_address(0), 0, 1, "request network 0 limit to zero");
    expect_register(ADDR_CREDIT_WITHHELD, 64, 32'h1FF, "request credits withheld");
    write_expect(ADDR_REQ_SPLIT, 0, 0, "request split refused while credits are withheld");
    traffic(1, 0, 0, 0, 0);
    tx.network_mask = 1;
    send(64, "spend withheld request credits");
    tx.network_mask = 3;
    drain("withheld request credits spent");
    write_expect(ADDR_REQ_SPLIT, 0, 1, "request split of zero");
    write_expect(limit_address(0), 1, 0, "request limit above a region of zero");
    write_expect(limit_address(1), 128, 1, "request network 1 limit to 128");
    mreq_mode = 0;
    traffic(1, 0, 0, 0, 0);
    tx.hold_new = 0;
    guard(3000, "128 requests waiting");
    while (reference.queued(CLASS_REQUEST, 1) < 128)
      @(posedge core_clk);
    unguard();
    quiesce("128 requests waiting");
    mreq_mode = 1;
    traffic(1, 1, 1, 1, 2);
    send(800, "traffic with the request split at zero");

    // request split rewritten while snoops and responses wait in their own queues
    drain("before the snoop split");
    write_expect(limit_address(3), 32, 1, "snoop network 1 limit lowered");
    traffic(0, 1, 0, 0, 0);
    tx.network_mask = 2;
    send(100, "spend withheld snoop credits");
    tx.network_mask = 3;
    drain("withheld snoop credits spent");
    mreq_mode = 0;
    mrsp_mode = 0;
    traffic(0, 1, 1, 0, 0);
    send(60, "snoops and responses behind stalled ports");
    quiesce("snoops and responses behind stalled ports");
    write_expect(ADDR_REQ_SPLIT, 0, 1, "request split rewritten with other queues occupied");
    mreq_mode = 1;
    mrsp_mode = 1;
    drain("after the request split");

    // snoop split moved to 96 while requests and responses wait in their own queues
    mreq_mode = 0;
    mrsp_mode = 0;
    traffic(1, 0, 1, 0, 0);
    send(60, "requests and responses behind stalled ports");
    quiesce("requests and responses behind stalled ports");
    write_expect(ADDR_SNP_SPLIT, 96, 1, "snoop split moved with other queues occupied");
    write_expect(limit_address(2), 96, 1, "snoop network 0 limit up to the new region");
    mreq_mode = 1;
    mrsp_mode = 1;
    drain("after the snoop split");

    // both snoop regions filled to their new sizes
    mreq_mode = 0;
    traffic(0, 1, 0, 0, 0);
    tx.hold_new = 0;
    guard(3000, "snoop regions filled");
    while (reference.queued(CLASS_SNOOP, 0) < 96 || reference.queued(CLASS_SNOOP, 1) < 32)
      @(posedge core_clk);
    unguard();
    quiesce("snoop regions filled");
    write_expect(ADDR_SNP_SPLIT, 64, 0, "snoop split refused with entries queued");
    mreq_mode = 1;
    drain("snoop regions filled");
    write_expect(ADDR_SNP_SPLIT, 97, 0, "snoop split leaving limit 32 above a region of 31");

    // status fields at rest
    quiesce("status at rest");
    cycles(20);
    read_register(ADDR_LINK_STATUS, value);
    if (value[2:0] !== 3'b011 || value[6:3] !== 4'd0 || value[15:8] !== tx_ack_sequence ||
        value[22:16] !== tx.open_messages())
      fail($sformatf("LINK_STATUS %h at rest, expected up, aligned, E %0d and %0d open", value, tx_ack_sequence,
                     tx.open_messages()));

    // a data header with 64 messages open is dropped, and its two credits come back at once
    close_open("before 64 open messages");
    traffic(0, 0, 0, 1, 0);
    guard(2000, "64 open messages");
    while (tx.open_messages() < 64)
      @(posedge core_clk);
    unguard();
    quiesce("64 open messages");
    guard(3000, "mesh ports drained around 64 open messages");
    while (reference.pending_messages() != 64)
      @(posedge core_clk);
    unguard();
    settle_credits();
    returned = credits_returned;
    tx.overfill_next = 1;
    tx.hold_new = 0;
    guard(100, "data header with the tracker full");
    while (tx.overfill_next)
      @(posedge core_clk);
    unguard();
    quiesce("data header with the tracker full");
    cycles(50);
    if (reference.tracker_full_count != 1)
      fail("bench: no data header sent with the tracker full");
    for (int t = 0; t < 8; t++)
      if (credits_returned[t] - returned[t] != ((t == 4 || t == 6) ? 1 : 0))
        fail($sformatf("%0d credits of type %0d returned for a data header dropped with the tracker full",
                       credits_returned[t] - returned[t], t));
    expect_error_bits(7'h02, 7'h02, "ERROR[1] after a data header with the tracker full");
    read_register(ADDR_LINK_STATUS, value);
    if (value[22:16] != 64)
      fail($sformatf("LINK_STATUS shows %0d open messages, expected 64", value[22:16]));
    clear_errors();

    // lane map, and limits written while the link is down
    write_expect(ADDR_LANE_MAP, 32'h1B, 0, "lane map while enabled");
    write_expect(limit_address(3), 20, 1, "snoop network 1 limit lowered before disable");
    link_fall_allowed = 1;
    write_expect(ADDR_LINK_CONTROL, 0, 1, "link disabled");
    expect_register(ADDR_CREDIT_WITHHELD + 12, 0, 32'h1FF, "nothing withheld while the link is down");
    write_expect(ADDR_LANE_MAP, 32'h1B, 1, "lane map while disabled");
    write_expect(limit_address(2), 40, 1, "snoop network 0 limit written while the link is down");
    expect_register(ADDR_LINK_STATUS, 0, 32'h1, "link down");
    write_expect(ADDR_LINK_CONTROL, 1, 1, "link enabled");
    retry_allowed = 1;
    traffic(1, 1, 1, 1, 2);
    wait_established("link start with lanes reversed");
    link_fall_allowed = 0;
    send(1500, "traffic with lanes reversed");
    drain("registers");
  endtask

  task automatic test_disable();
    int rises;
    int start;
    lane_period = 1.0003;
    lane_skew = '{0, 1, 3, 2};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    send(1000, "traffic before disable");

    // headers and a complete data message wait on stalled ports, one data message stops after its first
    // half and another before it
    drain("before the stall");
    mreq_mode = 0;
    mrsp_mode = 0;
    traffic(1, 1, 1, 0, 0);
    send(40, "headers for stalled ports");
    traffic(0, 0, 0, 1, 1);
    tx.max_open = 1;
    send(3, "complete data message");
    traffic(0, 0, 0, 1, 0);
    tx.max_open = 2;
    send(2, "data headers");
    tx.half_next = 1;
    send(1, "first half");
    tx.max_open = 64;
    quiesce("before disabling");
    if (tx.open_messages() != 2)
      fail("bench: two open messages expected at disable");

    link_fall_allowed = 1;
    write_expect(ADDR_LINK_CONTROL, 0, 1, "link disabled");
    if (tx_link_ready)
      fail("tx_link_ready still high after disable");
    write_expect(ADDR_LANE_MAP, 32'h4E, 1, "lane map while disabled");
    rises = link_rises;
    write_expect(ADDR_LINK_CONTROL, 1, 1, "link enabled");

    // Wait past the minimum low time, so that only the stalled ports keep the link down
    while (core_cycle - link_low_start < 600)
      @(posedge core_clk);
    if (link_rises != rises || tx_link_ready)
      fail("tx_link_ready rose before the block drained");
    expect_register(ADDR_LINK_STATUS, 0, 32'h1, "link still down while draining");
    mreq_mode = 1;
    mrsp_mode = 1;
    wait_established("link restart after draining");
    if (reference.discarded_count != 2)
      fail($sformatf("bench: %0d incomplete messages discarded, expected 2", reference.discarded_count));
    traffic(1, 1, 1, 1, 2);
    send(2000, "traffic after enable");

    // disable and enable back to back on an empty block: the rise waits out the minimum low time, and a
    // replay start and headers of the last link-up period that arrive within a round trip are ignored
    drain("before a quick disable");
    rises = link_rises;
    start = core_cycle;

    // Stale flits run for 440 lane cycles after the fall and end with a replay start and seven headers, which
    // reach the link control about 480 core cycles after the fall. A link that rises before them takes the
    // replay start as the start of its new link-up period.
    tx.stale_after_fall = 440;
    write_register(ADDR_LINK_CONTROL, 0);
    write_register(ADDR_LINK_CONTROL, 1);
    if (link_low_start < start || tx_link_ready !== 1'b0)
      fail("tx_link_ready did not fall on a quick disable");
    if (core_cycle - link_low_start > 64)
      fail($sformatf("bench: enable written back %0d cycles after the fall", core_cycle - link_low_start));
    if (reference.pending_messages() != 0 || mreq_valid === 1'b1 || mrsp_valid === 1'b1)
      fail("bench: block not empty at a quick disable");
    guard(1000, "link rise after a quick disable");
    while (link_rises == rises)
      @(posedge core_clk);
    unguard();
    if (link_rise_cycle - link_low_start > 520)
      fail($sformatf("tx_link_ready rose %0d cycles after a quick disable of an empty block",
                     link_rise_cycle - link_low_start));
    traffic(1, 1, 1, 1, 2);
    wait_established("link restart after a quick disable");
    send(1500, "traffic after a quick disable");
    if (tx.stale_sent != 440)
      fail("bench: flits of the last link-up period not sent");
    link_fall_allowed = 0;
    drain("disable");
  endtask

  task automatic test_window();
    int earlier;
    lane_period = 0.9997;
    lane_skew = '{0, 2, 0, 1};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    link_fall_allowed = 0;
    send(1000, "traffic before the outage");
    for (int k = 0; k < 2; k++) begin
      earlier = tx.window_blocked;
      #0.53;
      rx_rst_n[1 + 2 * k] = 0;
      #(400.0 + 300.0 * k);
      rx_rst_n[1 + 2 * k] = 1;
      if (tx.window_blocked - earlier < 100)
        fail($sformatf("bench: the transmitter did not reach its window (%0d blocked cycles)",
                       tx.window_blocked - earlier));
      send(2000, "recovery after the outage");
    end
    drain("window");
  endtask

  task automatic test_paused_clock();
    logic [31:0] status;
    lane_period = 1.0003;
    lane_skew = '{1, 0, 2, 1};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    send(1000, "traffic before the pause");

    // lane 2 in reset with its clock stopped, then a core reset
    #0.31;
    rx_rst_n[2] = 0;
    lane_clock_run[2] = 0;
    cycles(20);
    reset_core(15.7);
    after_reset_accesses(ADDR_LANE_MAP, 32'hE4, 32'hFF, "register read with lane 2 stopped");
    write_expect(limit_address(1), 50, 1, "register write with lane 2 stopped");
    read_register(ADDR_LINK_STATUS, status);
    if (status[1] !== 1'b0 || status[6:3] !== 4'b0100)
      fail($sformatf("LINK_STATUS %h with lane 2 stopped: expected not aligned, flush on lane 2 only", status));
    cycles(600);
    if (tx.acknowledged != 0)
      fail("flits acknowledged with lane 2 stopped");

    // clock back, then reset released
    lane_clock_run[2] = 1;
    #20.3;
    rx_rst_n[2] = 1;
    wait_established("lane 2 joins");
    read_register(ADDR_LINK_STATUS, status);
    if (status[1] !== 1'b1 || status[6:3] !== 4'b0000)
      fail($sformatf("LINK_STATUS %h after lane 2 joined", status));
    send(2000, "traffic after lane 2 joined");
    drain("paused clock");
  endtask

  task automatic test_interleave();
    real gbps;
    lane_period = 0.9997;
    lane_skew = '{0, 1, 1, 0};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    retry_allowed = 0;
    link_fall_allowed = 0;
    send(600, "warm-up");
    close_open("warm-up");
    traffic(1, 1, 0, 0, 0);
    send(300, "request and snoop stream");
    window_open();
    grouped(64, 1);
    send(5000, "groups of 64 with one bank pair blocked");
    grouped(16, 1);
    send(3000, "groups of 16 with one bank pair blocked");
    grouped(8, 1);
    send(2000, "groups of 8 with one bank pair blocked");
    close_open("groups of 8");
    traffic(1, 1, 0, 0, 0);
    send(300, "request and snoop stream");
    gbps = window_gbps();
    $display("FIGURE interleave_flit_gbps %0.2f", gbps);
    if (gbps < 254.0)
      fail($sformatf("throughput %0.2f Gb/s under the worst interleave is below 254", gbps));
    drain("interleave");
    expect_error_bits(0, 7'h7F, "no error under the worst interleave");
  endtask

  // A response data header and its half 0 wait at the head of their region. Half 1 is let go so that it
  // reaches the link control near the cycle in which a write of LINK_CONTROL = 0 takes effect, placed from
  // the measured latencies of a flit and of that write. Each trial is judged by the final E alone.
  task automatic last_flit_setup(bit network, output int half_sequence);
    quiesce("before a data message");
    guard(3000, "block empty before a data message");
    while (reference.pending_messages() != 0 || reference.response_current != -1)
      @(posedge core_clk);
    unguard();
    traffic(0, 0, 0, 1, 0);
    tx.network_mask = network ? 2 : 1;
    tx.max_open = 1;
    send(1, "data header");
    tx.half_next = 1;
    send(1, "half 0");
    quiesce("data header and half 0");
    if (reference.queued(CLASS_RESPONSE, network) != 1 || mrsp_valid === 1'b1)
      fail("bench: data header not waiting for its line");
    traffic(0, 0, 0, 0, 1);
    half_sequence = tx.next_new;
  endtask

  task automatic test_disable_last_flit();
    int offsets [10] = '{0, -1, 1, -2, 2, -3, 3, 0, -1, 1};
    int half_sequence;
    int flit_latency;
    int write_latency;
    int lead;
    int base;
    int sent;
    int delivered;
    int discarded;
    bit counted;
    string outcome;
    int landed;
    int kept;
    lane_period = 0.9997;
    lane_skew = '{0, 1, 2, 1};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    retry_allowed = 0;
    link_fall_allowed = 1;
    send(600, "traffic before the trials");
    drain("before the trials");

    // latency from letting half 1 go to the sample that shows it in E
    last_flit_setup(0, half_sequence);
    @(posedge core_clk);
    release_cycle = core_cycle + 2;
    guard(200, "half 1 acknowledged");
    while (tx.acknowledged <= half_sequence)
      @(posedge core_clk);
    unguard();
    flit_latency = core_cycle - release_cycle;

    // latency from the write call to the first sample with tx_link_ready low
    traffic(1, 1, 1, 0, 0);
    tx.network_mask = 3;
    quiesce("before the timed disable");
    @(posedge core_clk);
    base = core_cycle;
    write_register(ADDR_LINK_CONTROL, 0);
    write_latency = link_low_start - base;
    write_register(ADDR_LINK_CONTROL, 1);
    wait_established("link restart after the timed disable");
    lead = flit_latency + 4;

    landed = 0;
    kept = 0;
    foreach (offsets[i]) begin
      last_flit_setup(i % 2, half_sequence);
      sent = tx.new_sent;
      delivered = reference.messages_delivered;
      discarded = reference.discarded_count;
      @(posedge core_clk);
      base = core_cycle;
      release_cycle = base + lead + write_latency - flit_latency + offsets[i];
      cycles(lead);
      write_register(ADDR_LINK_CONTROL, 0);
      if (tx_link_ready !== 1'b0 || link_low_start <= base)
        fail("tx_link_ready did not fall on the disable");

      // half 1 either counts before the final E and its message leaves, or the message is discarded
      counted = tx.new_sent > sent && final_ack > half_sequence;
      outcome = "not counted";
      if (counted)
        outcome = "counted";
      if (last_up_accepts > 1)
        fail($sformatf("bench: %0d flits accepted in the last cycle up, one at most expected", last_up_accepts));
      if (last_up_accepts == 1 && final_ack == half_sequence + 1)
        landed++;
      if (counted)
        kept++;
      if (verbose)
        $display("%0.1f ns offset %0d: half 1 %s, final E %0d, %0d accepted in the last cycle up", $realtime,
                 offsets[i], outcome, final_ack, last_up_accepts);
      write_register(ADDR_LINK_CONTROL, 1);
      wait_link_up("link rise after a disable around half 1");
      if (reference.messages_delivered - delivered != int'(counted) ||
          reference.discarded_count - discarded != int'(!counted))
        fail($sformatf("data message with half 1 %s before the final E: %0d delivered, %0d discarded",
                       outcome, reference.messages_delivered - delivered,
                       reference.discarded_count - discarded));
      traffic(1, 1, 1, 0, 0);
      tx.network_mask = 3;
      wait_established("link restart after a disable around half 1");
    end
    $display("disable_last_flit: %0d trials, half 1 counted in %0d, in the last cycle up in %0d", $size(offsets), kept,
             landed);
    $display("disable_last_flit: flit latency %0d cycles, write latency %0d cycles", flit_latency, write_latency);
    if (landed == 0)
      fail("bench: half 1 never accepted in the last cycle with tx_link_ready high");

    // nothing lost after the last rise
    link_fall_allowed = 0;
    tx.max_open = 64;
    traffic(1, 1, 1, 1, 2);
    send(1000, "traffic after the trials");
    drain("disable_last_flit");
  endtask

  // A read is answered, its pins are moved on to a write of LINK_CONTROL = 0 with reg_req still high, and a
  // core reset falls inside the handshake. That write must never be made.
  task automatic answered_reset_case(int gap, int hold, int fall);
    logic [31:0] status;
    int rises;
    int seen;
    int release_at;
    int earlier;
    earlier = link_rises;
    while (register_busy)
      @(posedge core_clk);
    register_busy = 1;
    pending_write = 0;
    rises = reg_ack_rises;
    reg_write = 0;
    reg_addr = ADDR_LINK_STATUS;
    reg_wdata = '0;
    #0.3;
    reg_req = 1;
    guard(100, "reg_ack for the LINK_STATUS read");
    while (reg_ack !== 1'b1)
      @(posedge core_clk);
    unguard();
    seen = core_cycle;
    #0.2;
    status = reg_rdata;
    if (status[1:0] !== 2'b11)
      fail($sformatf("LINK_STATUS %h before the core reset, expected up and aligned", status));

    // next access set up while reg_req stays high, then the reset
    reg_write = 1;
    reg_addr = ADDR_LINK_CONTROL;
    reg_wdata = '0;
    cycles(gap);
    #0.37;
    core_rst_n = 0;
    release_at = core_cycle + hold;
    while (!core_rst_n || reg_req) begin
      @(posedge core_clk);
      #0.2;
      if (!core_rst_n && core_cycle >= release_at)
        core_rst_n = 1;
      if (reg_req && core_cycle >= seen + fall)
        reg_req = 0;
    end
    guard(100, "reg_ack low after the answered request");
    while (reg_ack !== 1'b0)
      @(posedge core_clk);
    unguard();
    #0.13;
    reg_write = 0;
    reg_addr = '0;
    register_busy = 0;
    if (reg_ack_rises - rises != 1)
      fail($sformatf("reg_ack rose %0d times for one answered request across a core reset (%0d, %0d, %0d)",
                     reg_ack_rises - rises, gap, hold, fall));

    // the next request is served once, and the link restarts with enable set
    rises = reg_ack_rises;
    expect_register(ADDR_LINK_CONTROL, 1, 32'h1, "LINK_CONTROL after a core reset inside an answered request");
    if (reg_ack_rises - rises != 1)
      fail("the request after the core reset was not served exactly once");
    wait_link_up("link rise after a core reset inside an answered request");
    if (link_rises != earlier + 1 || link_rise_cycle - link_low_start > 520)
      fail($sformatf("tx_link_ready rose %0d cycles after the core reset, expected once at 512 to 520",
                     link_rise_cycle - link_low_start));
    wait_established("link restart after a core reset inside an answered request");
  endtask

  // A write raised in the middle of a core reset is made once, after the reset, with its own pins
  task automatic request_in_reset(int lead_cycles, int held_cycles);
    int rises;
    int earlier;
    earlier = link_rises;
    while (register_busy)
      @(posedge core_clk);
    register_busy = 1;
    #0.37;
    core_rst_n = 0;
    cycles(lead_cycles);
    rises = reg_ack_rises;
    reg_write = 1;
    reg_addr = limit_address(1);
    reg_wdata = 40;
    pending_write = 1;
    pending_taken = 1;
    pending_address = limit_address(1);
    pending_data = 40;
    #0.3;
    reg_req = 1;
    cycles(held_cycles);
    #0.37;
    core_rst_n = 1;
    guard(100, "reg_ack for a request raised in core reset");
    while (reg_ack !== 1'b1)
      @(posedge core_clk);
    unguard();
    #0.2;
    reg_req = 0;
    guard(100, "reg_ack low after a request raised in core reset");
    while (reg_ack !== 1'b0)
      @(posedge core_clk);
    unguard();
    #0.13;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    register_busy = 0;
    if (reg_ack_rises - rises != 1)
      fail($sformatf("reg_ack rose %0d times for a request raised in core reset", reg_ack_rises - rises));
    expect_register(limit_address(1), 40, 32'h1FF, "write raised in core reset");
    wait_established("link restart after a request raised in core reset");
    if (link_rises != earlier + 1)
      fail("bench: link did not restart once after a request raised in core reset");
  endtask

  // The fifth case lowers reg_req inside a long reset
  task automatic test_reset_answered();
    int gaps [7] = '{0, 3, 1, 2, 1, 0, 0};
    int holds [7] = '{2, 10, 5, 3, 40, 0, 0};
    int falls [7] = '{20, 60, 35, 47, 20, 0, 0};
    lane_period = 0.9997;
    lane_skew = '{0, 1, 1, 2};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    link_fall_allowed = 1;
    send(400, "traffic before the resets");
    for (int i = 0; i < 7; i++) begin
      if (i >= 5) begin
        gaps[i] = $urandom_range(0, 3);
        holds[i] = $urandom_range(2, 10);
        falls[i] = $urandom_range(20, 60);
      end
      answered_reset_case(gaps[i], holds[i], falls[i]);
      send(300, "traffic after a core reset inside an answered request");
    end
    request_in_reset(2, 4);
    link_fall_allowed = 0;
    send(600, "traffic after a request raised in core reset");
    drain("reset_answered");
  endtask

  // A PHY that loses its recovered clock asserts the lane reset at once. The reset is asserted while the
  // lane clock is low, and the clock gives no rising edge until after the check.
  task automatic test_lane_reset_stopped();
    logic [31:0] status;
    logic [31:0] error;
    logic [7:0] ack;
    int earlier;
    int rises;
    lane_period = 1.0003;
    lane_skew = '{0, 2, 1, 0};
    traffic(1, 1, 1, 1, 2);
    start_up();
    wait_established("link start");
    link_fall_allowed = 0;
    send(600, "traffic before the lane resets");
    for (int p = 0; p < 4; p++) begin
      clear_errors();
      expect_error_bits(0, 7'h7F, $sformatf("no error before the reset of lane %0d", p));
      earlier = retries;

      // reset and clock stop in the low phase
      @(negedge rx_clk[p]);
      #0.1;
      lane_clock_cut[p] = 1;
      rx_rst_n[p] = 0;
      rises = lane_clock_rises[p];
      cycles(200);
      read_register(ADDR_LINK_STATUS, status);
      read_register(ADDR_ERROR, error);
      if (status[6:3] !== 4'(1 << p) || status[1] !== 1'b0)
        fail($sformatf("LINK_STATUS %h with lane %0d in reset and its clock stopped, expected its flush alone",
                       status, p));
      if (error[4] !== 1'b1 || error[3] !== 1'b0)
        fail($sformatf("ERROR %h with lane %0d in reset and its clock stopped, expected alignment lost and no overflow",
                       error[6:0], p));
      if (retries == earlier)
        fail($sformatf("no retry request after the reset of lane %0d with its clock stopped", p));

      // held there, nothing is taken
      ack = tx_ack_sequence;
      cycles(300);
      read_register(ADDR_LINK_STATUS, status);
      if (status[6:3] !== 4'(1 << p) || status[1:0] !== 2'b01 || tx_ack_sequence !== ack)
        fail($sformatf("LINK_STATUS %h after 500 cycles with lane %0d in reset and its clock stopped", status, p));
      if (lane_clock_rises[p] != rises)
        fail("bench: lane clock edge while stopped");

      // clock back, then reset released
      lane_clock_cut[p] = 0;
      #20.3;
      rx_rst_n[p] = 1;
      send(1200, $sformatf("recovery after the reset of lane %0d", p));
      read_register(ADDR_LINK_STATUS, status);
      if (status[1] !== 1'b1 || status[6:3] !== 4'd0)
        fail($sformatf("LINK_STATUS %h after lane %0d rejoined", status, p));
      expect_error_bits(7'h10, 7'h18, $sformatf("no lane overflow through the reset of lane %0d", p));
    end
    drain("lane_reset_stopped");
  endtask

  // TEST LIST
  string test_names [13] = '{"workload", "skew", "crc", "backpressure", "resets", "registers", "disable", "window",
                             "paused_clock", "interleave", "disable_last_flit", "reset_answered",
                             "lane_reset_stopped"};

  function automatic void split_list(string text, ref string names [$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "skew": test_skew();
      "crc": test_crc();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "registers": test_registers();
      "disable": test_disable();
      "window": test_window();
      "paused_clock": test_paused_clock();
      "interleave": test_interleave();
      "disable_last_flit": test_disable_last_flit();
      "reset_answered": test_reset_answered();
      "lane_reset_stopped": test_lane_reset_stopped();
      default: fail($sformatf("bench: no task for test %s", name));
    endcase
  endtask

  // Every reset is asserted before the models are replaced, so the monitor sees the last test's link fall
  // on the old transmitter. The monitor's copies of the previous sample follow the pins and are kept.
  task automatic restart_bench();
    @(posedge core_clk);
    #0.37;
    core_rst_n = 0;
    rx_rst_n = '0;
    scan_mode = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    cycles(20);

    // models
    reference = new();
    tx = new(reference);
    tx.marker_phase = 40;
    registers_reset();
    for (int t = 0; t < 8; t++)
      credit_bound[t] = model_limit[t];

    // lane settings
    lane_period = 0.9997;
    lane_phase = '{0.20, 0.45, 0.70, 0.90};
    lane_skew = '{0, 1, 0, 1};
    lane_clock_run = '{1, 1, 1, 1};
    lane_clock_cut = '{0, 0, 0, 0};
    lane_clock_rises = '{0, 0, 0, 0};
    lane_mute = '{0, 0, 0, 0};

    // monitor flags and counters
    unguard();
    reg_ack_rises = 0;
    pending_write = 0;
    pending_taken = 0;
    pending_address = '0;
    pending_data = '0;
    retry_allowed = 1;
    link_fall_allowed = 1;
    retries = 0;
    last_retry_cycle = -100000;
    retry_gap = 0;
    replays_at_retry = 0;
    link_rises = 0;
    link_rise_cycle = 0;
    final_ack = 0;
    last_up_accepts = 0;
    release_cycle = -1;
    credits_returned = '{0, 0, 0, 0, 0, 0, 0, 0};
    beats_total = 0;
    previous_ack = '0;
    turn_check = 0;
    request_turns = 0;
    request_history = '{0, 0, 0};
    response_turns = 0;
    last_response_network = 0;

    // ready patterns
    ready_pause = '{0, 0};
    ready_stretch = '{0, 0};
    paused_messages = 0;
    previous_valid = '{0, 0};
    previous_ready = '{0, 0};
    stall_length = '{0, 0};
    first_valid_drops = '{0, 0};
    middle_pauses = 0;
    full_stalls = '{0, 0};
    test_start_ns = $realtime;
  endtask

  // MAIN
  initial begin : main
    string names [$];
    bit known;
    if ($value$plusargs("test=%s", test_list)) begin
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    verbose = $test$plusargs("verbose");
    if (crc16_bytes("123456789") != 16'h29B1)
      fail("bench: CRC-16/CCITT check value");
    reference = new();
    tx = new(reference);
    tx.marker_phase = 40;
    registers_reset();
    for (int t = 0; t < 8; t++)
      credit_bound[t] = model_limit[t];

    // every name is checked before the first test starts
    split_list(test_list, names);
    foreach (names[i]) begin
      known = 0;
      foreach (test_names[k])
        if (names[i] == test_names[k])
          known = 1;
      if (!known) begin
        test_name = names[i];
        fail($sformatf("unknown test %s", names[i]));
      end
    end

    foreach (names[i]) begin
      if (finished)
        break;
      test_name = names[i];
      if (i > 0)
        restart_bench();
      $display("%0.1f ns: test %s started", $realtime, test_name);
      run_test(test_name);
      report_transmitter();
      if (reference.pending_messages() != 0)
        fail("messages left undelivered");
      if (!finished)
        $display("%0.1f ns: test %s passed", $realtime, test_name);
    end
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end
endmodule
