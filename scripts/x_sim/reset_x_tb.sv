`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 16;        // core cycles with every reset asserted
  localparam int SETTLE_CYCLES = 4;        // checks start this long after core_rst_n falls
  localparam int RUN_CYCLES = 700;         // after core_rst_n rises, past link ready at 512
  localparam int READ_CYCLE = 100;         // register read of LINK_STATUS

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic         mreq_valid;
  logic [319:0] mreq_data;
  logic         mrsp_valid;
  logic [319:0] mrsp_data;
  logic [7:0]   tx_credit_return;
  logic         tx_retry_request;
  logic [7:0]   tx_retry_sequence;
  logic [7:0]   tx_ack_sequence;
  logic         tx_link_ready;
  logic         reg_req = 0;
  logic         reg_ack;
  logic [15:0]  reg_addr = 16'h0004;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  cni_rx dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_clk0           (rx_clk[0]),
    .rx_clk1           (rx_clk[1]),
    .rx_clk2           (rx_clk[2]),
    .rx_clk3           (rx_clk[3]),
    .rx_rst_n0         (rx_rst_n[0]),
    .rx_rst_n1         (rx_rst_n[1]),
    .rx_rst_n2         (rx_rst_n[2]),
    .rx_rst_n3         (rx_rst_n[3]),
    .lane0_data        (64'd0),
    .lane1_data        (64'd0),
    .lane2_data        (64'd0),
    .lane3_data        (64'd0),
    .lane0_valid       (1'b0),
    .lane1_valid       (1'b0),
    .lane2_valid       (1'b0),
    .lane3_valid       (1'b0),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (1'b1),
    .mreq_data         (mreq_data),
    .mrsp_valid        (mrsp_valid),
    .mrsp_ready        (1'b1),
    .mrsp_data         (mrsp_data),
    .tx_credit_return  (tx_credit_return),
    .tx_retry_request  (tx_retry_request),
    .tx_retry_sequence (tx_retry_sequence),
    .tx_ack_sequence   (tx_ack_sequence),
    .tx_link_ready     (tx_link_ready),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (1'b0),
    .reg_addr          (reg_addr),
    .reg_wdata         (32'd0),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // CLOCKS
  // core_clk at 940 ps, the lanes at 1 ns with their own phases
  initial begin
    forever begin
      #0.47 core_clk = 1;
      #0.47 core_clk = 0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_clock
    initial begin
      #(0.13 + 0.21 * n);
      forever begin
        #0.5 rx_clk[n] = 1;
        #0.5 rx_clk[n] = 0;
      end
    end
  end

  // CONTROL OUTPUTS
  // Sampled on the falling edge of core_clk, half a cycle after the registers that drive them.
  // The width comes from the port declarations above. Names are given in the order of the
  // concatenation, and a name list that covers a different number of bits stops the run.
  localparam int CONTROL_BITS = $bits({mreq_valid, mrsp_valid, reg_ack, tx_link_ready,
                                       tx_retry_request, tx_credit_return, tx_retry_sequence,
                                       tx_ack_sequence});

  logic [CONTROL_BITS-1:0] control;
  string       control_names [CONTROL_BITS];
  int          unknown_count [CONTROL_BITS];
  int          named_bits = CONTROL_BITS;
  int          checked_cycles = 0;
  bit          checking = 0;
  bit          read_done = 0;
  int          rdata_unknown = 0;

  assign control = {mreq_valid, mrsp_valid, reg_ack, tx_link_ready, tx_retry_request,
                    tx_credit_return, tx_retry_sequence, tx_ack_sequence};

  task automatic name_port(input string name, input int width);
    for (int b = width - 1; b >= 0; b--) begin
      named_bits--;
      if (width == 1)
        control_names[named_bits] = name;
      else
        control_names[named_bits] = $sformatf("%s[%0d]", name, b);
    end
  endtask

  initial begin
    name_port("mreq_valid", $bits(mreq_valid));
    name_port("mrsp_valid", $bits(mrsp_valid));
    name_port("reg_ack", $bits(reg_ack));
    name_port("tx_link_ready", $bits(tx_link_ready));
    name_port("tx_retry_request", $bits(tx_retry_request));
    name_port("tx_credit_return", $bits(tx_credit_return));
    name_port("tx_retry_sequence", $bits(tx_retry_sequence));
    name_port("tx_ack_sequence", $bits(tx_ack_sequence));
    if (named_bits != 0) begin
      $display("FAIL names given to %0d of %0d control bits", CONTROL_BITS - named_bits, CONTROL_BITS);
      $fatal(1);
    end
    for (int b = 0; b < CONTROL_BITS; b++)
      unknown_count[b] = 0;
  end

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      for (int b = 0; b < CONTROL_BITS; b++) begin
        if (control[b] !== 1'b0 && control[b] !== 1'b1) begin
          if (unknown_count[b] == 0)
            $display("FAIL %s is %b at %0.3f ns", control_names[b], control[b], $realtime);
          unknown_count[b]++;
        end
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        rdata_unknown++;
    end
  end

  // SEQUENCE
  int failures = 0;
  int released_cycles = 0;
  int link_rise = -1;
  int credit_pulses = 0;

  always @(negedge core_clk) begin
    if (checking && core_rst_n) begin
      released_cycles++;
      if (tx_link_ready === 1'b1 && link_rise < 0)
        link_rise = released_cycles;
      for (int b = 0; b < 8; b++)
        if (tx_credit_return[b] === 1'b1)
          credit_pulses++;
    end
  end

  initial begin : sequence_control
    int unknown_bits;

    // RESET
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #0.31 rx_rst_n[0] = 1;
    #1.7  rx_rst_n[2] = 1;
    #2.9  rx_rst_n[1] = 1;
    rx_rst_n[3] = 1;
    #5.3  core_rst_n = 1;

    // REGISTER READ
    wait (released_cycles == READ_CYCLE);
    #0.2 reg_req = 1;
    fork
      begin
        wait (reg_ack === 1'b1);
        #1.0 reg_req = 0;
        wait (reg_ack === 1'b0);
        read_done = 1;
      end
      begin
        repeat (40) @(posedge core_clk);
      end
    join_any
    disable fork;
    reg_req = 0;

    // RUN
    wait (released_cycles == RUN_CYCLES);

    // RESULT
    $display("checked %0d core cycles, from the %0dth cycle of reset to %0d cycles after core_rst_n rose",
             checked_cycles, SETTLE_CYCLES + 1, RUN_CYCLES);
    for (int b = CONTROL_BITS - 1; b >= 0; b--) begin
      if (unknown_count[b] != 0) begin
        $display("FAIL %s unknown in %0d cycles", control_names[b], unknown_count[b]);
        failures++;
      end
    end
    if (!read_done) begin
      $display("FAIL register read of LINK_STATUS not acknowledged");
      failures++;
    end
    if (rdata_unknown != 0) begin
      $display("FAIL reg_rdata unknown in %0d cycles with reg_ack high", rdata_unknown);
      failures++;
    end
    if (link_rise < 0) begin
      $display("FAIL tx_link_ready did not rise");
      failures++;
    end
    $display("tx_link_ready rose %0d cycles after core_rst_n, %0d credit pulses followed", link_rise, credit_pulses);
    unknown_bits = 0;
    for (int b = 0; b < 320; b++)
      unknown_bits += (mreq_data[b] !== 1'b0 && mreq_data[b] !== 1'b1) + (mrsp_data[b] !== 1'b0 && mrsp_data[b] !== 1'b1);
    $display("not checked: %0d of 640 mesh data bits unknown at the end (valid low)", unknown_bits);
    if (failures == 0)
      $display("X-SIM PASS: %0d control output bits known in every checked cycle", CONTROL_BITS);
    else
      $display("X-SIM FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
