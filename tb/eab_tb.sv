// Kalamazoo-EAB top-level testbench
`timescale 1ns/1fs

module eab_tb;
  import eab_ref_pkg::*;

  // clocks and resets
  real        core_period_ns;
  real        rx_period_ns [4];
  real        rx_phase_ns [4];
  logic       clk_core;
  logic [3:0] link_clk;
  logic [3:0] rx_run;
  logic       rst_core_n;
  logic       s_axi_aresetn;
  logic [3:0] rx_rst_n;

  // link words
  logic [127:0] rx_data [4];

  // egress
  wire [511:0] eg_data;
  wire [3:0]   eg_valid;
  wire [5:0]   eg_tag;
  logic        eg_credit;

  // AXI4-Lite master
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire         clk_cfg_out;
  wire [15:0]  scan_out;

  wire [3:0] rx_clk = link_clk & rx_run;

  eab_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx0_data      (rx_data[0]),
    .rx1_data      (rx_data[1]),
    .rx2_data      (rx_data[2]),
    .rx3_data      (rx_data[3]),
    .eg_data       (eg_data),
    .eg_valid      (eg_valid),
    .eg_tag        (eg_tag),
    .eg_credit     (eg_credit),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_aresetn (s_axi_aresetn),
    .clk_cfg_out   (clk_cfg_out),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // run state
  string        test_name;
  string        case_name;
  int           errors;
  bit           abort;
  int           checks;
  real          watchdog_ns;
  bit           random_start;
  bit [63:0]    seed;
  real          fabric_ppm;
  eab_traffic   traffic;
  eab_plane_tx  tx [4];
  eab_predictor sb;
  string        case_label;
  bit           case_lost;

  // credit loop of the packet buffer
  int           credit_delay;
  bit           credit_hold;
  longint       credit_cap;
  bit           credit_random;
  longint       core_cycle;
  longint       beats_total;
  longint       beats_since_reset;
  longint       credits_returned;
  longint       returned_before [3];
  longint       credit_due [$];
  longint       last_beat_cycle;
  bit           core_in_reset;
  real          reset_asserted_ns;
  real          axi_reset_asserted_ns;
  bit           reset_seen;

  // counter windows
  real          clear_from_ns [4][8];
  real          clear_to_ns [4][8];
  int           merge_base [4][3];
  int           merge_slack [4][3];
  real          idle_partial_ns;
  bit           counter_unsure [4][8];
  int           expected_overflow [4];
  int           lock_loss_extra [4];
  real          enable_from_ns;
  real          enable_to_ns;

  localparam real EVENT_LATENCY_NS = 150.0;

  `include "eab_tb_tasks.svh"
  `include "eab_tb_tests.svh"

  // clocks
  initial begin
    clk_core = 1'b0;
    wait (core_period_ns > 0.0);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  for (genvar p = 0; p < 4; p++) begin : g_link
    initial begin
      link_clk[p] = 1'b0;
      wait (rx_period_ns[p] > 0.0);
      #(rx_phase_ns[p]);
      forever #(rx_period_ns[p] / 2.0) link_clk[p] = ~link_clk[p];
    end

    // drive each PCS word half a cycle ahead of the edge that takes it
    always @(negedge link_clk[p]) begin
      if (tx[p] != null)
        rx_data[p] <= tx[p].next_pcs_word($realtime, rx_run[p] && rx_rst_n[p]);
      else if (random_start)
        rx_data[p] <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // egress monitor and packet buffer credits
  always @(negedge clk_core) begin
    core_cycle++;
    if (scan_out !== 16'h0000)
      fail($sformatf("scan_out is %h with test_mode low", scan_out));
    // judge no output before the first core reset has acted
    if (!reset_seen)
      ;
    else if (^eg_valid === 1'bx)
      fail("eg_valid is unknown");
    else if (eg_valid != 4'b0000)
      take_beat();

    returned_before[2] = returned_before[1];
    returned_before[1] = returned_before[0];
    returned_before[0] = credits_returned;

    eg_credit <= 1'b0;
    if (!rst_core_n) begin
      if (random_start)
        eg_credit <= 1'($urandom);
    end else if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= core_cycle
                 && credits_returned < credit_cap) begin
      void'(credit_due.pop_front());
      credits_returned++;
      eg_credit <= 1'b1;
    end
  end

  // clk_cfg edges since s_axi_aresetn fell, clk_core edges since rst_core_n fell
  int axi_reset_edges;
  int core_reset_edges;

  always @(posedge clk_cfg_out)
    if (!s_axi_aresetn)
      axi_reset_edges++;

  always @(posedge clk_core)
    if (!rst_core_n)
      core_reset_edges++;

  always @(negedge s_axi_aresetn) begin
    axi_reset_asserted_ns = $realtime;
    axi_reset_edges = 0;
  end

  always @(negedge rst_core_n)
    core_reset_edges = 0;

  // Ready outputs must be low from the third clk_cfg edge of an AXI reset, and from the first
  // clk_cfg edge that comes 8 clk_core cycles or more after rst_core_n falls.
  always @(negedge clk_cfg_out) begin
    #0.3;
    if (((!rst_core_n && $realtime - core_period_ns - 0.3 > reset_asserted_ns + 8.0 * core_period_ns + 0.05)
         || (!s_axi_aresetn && axi_reset_edges >= 3))
        && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
      fail("an AXI ready output is high during a reset");
  end

  // clk_cfg_out phase after a core reset
  longint cfg_edge;
  bit     cfg_armed;
  int     cfg_reset_parity [2];
  int     cfg_resets;

  // The power-up reset is left out, because its pin never falls while clk_core runs.
  always @(negedge rst_core_n)
    if (core_cycle > 0) begin
      cfg_edge = 0;
      cfg_armed = 1;
      cfg_resets++;
      cfg_reset_parity[clk_cfg_out === 1'b1]++;
    end

  always @(posedge clk_core)
    if (cfg_armed && (cfg_edge > 0 || !rst_core_n))
      cfg_edge++;

  // Sample half a clk_core cycle after each edge, where clk_cfg_out must be low after edge 3 and
  // high after edge 4. Stop at the first mismatch to keep the log short.
  always @(negedge clk_core)
    if (cfg_armed && cfg_edge >= 3 && clk_cfg_out !== 1'(cfg_edge % 2 == 0)) begin
      fail($sformatf("clk_cfg_out is %b after clk_core edge %0d of core reset %0d, expected %b", clk_cfg_out,
                     cfg_edge, cfg_resets, 1'(cfg_edge % 2 == 0)));
      cfg_armed = 0;
    end

  // watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    while ($realtime < watchdog_ns)
      #1000.0;
    fail($sformatf("watchdog at %0.0f ns", $realtime));
    finish_run();
  end

  // stop a run that has failed many times
  initial begin
    wait (abort);
    finish_run();
  end

  // run
  initial begin
    real period;
    errors = 0;
    abort = 0;
    reset_seen = 0;
    checks = 0;
    case_label = "";
    case_lost = 0;
    core_period_ns = 0.0;
    watchdog_ns = 0.0;
    random_start = 0;
    core_cycle = 0;
    cfg_armed = 0;
    cfg_resets = 0;
    cfg_reset_parity = '{0, 0};
    lock_loss_extra = '{default: 0};
    rst_core_n = 1'b0;
    s_axi_aresetn = 1'b0;
    rx_rst_n = 4'b0000;
    rx_run = 4'b1111;
    eg_credit = 1'b0;
    axi_idle();
    for (int p = 0; p < 4; p++) begin
      rx_period_ns[p] = 0.0;
      rx_phase_ns[p] = 0.0;
      rx_data[p] = '0;
    end
    credit_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    if ($test$plusargs("random_start"))
      random_start = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8889;
    $display("BENCH run test=%s %s seed %0d clk_core %0.4f ns", test_name, case_name, seed, period);

    self_check();
    core_period_ns = period;
    run_test();
    finish_run();
  end

endmodule
