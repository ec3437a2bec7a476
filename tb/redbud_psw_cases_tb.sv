`timescale 1ns/1ps
// Corner cases of Redbud-PSW at its pins, beside the main testbench
module redbud_psw_cases_tb;
  import psw_tb_tlp_pkg::*;
  import psw_ref_model_pkg::*;
  import psw_scoreboard_pkg::*;
  import psw_bench_pkg::*;

  `define CASE_PARTNER(port, field) \
    ((port) == 0 ? u_partner0.field : (port) == 1 ? u_partner1.field : (port) == 2 ? u_partner2.field : u_partner3.field)

  `define CASE_COLLECT(port, partner) \
    while (partner.rx_tlp_q.size() > 0) begin \
      received = partner.rx_tlp_q[0].bytes; \
      partner.rx_tlp_q.delete(0); \
      scoreboard.receive(port, received, $time); \
    end

  `define CASE_OUTBOX(port, partner) \
    while (bench.outbox[port].size() > 0) partner.send_tlp(bench.outbox[port].pop_front()); \
    bench.queue_mirror[port] = partner.tx_queue_size(); \
    bench.active_mirror[port] = partner.dl_active;

  // Clocks, resets and pins
  real period_ns;
  logic core_clk;
  logic scan_clk;
  logic scan_mode;
  logic core_rst_n;
  logic port_rst_n [4];
  wire pclk [4];
  wire [31:0] rx_data [4];
  wire [3:0] rx_datak [4];
  wire rx_valid [4];
  wire [2:0] rx_status [4];
  wire tx_ready [4];
  wire [31:0] tx_data [4];
  wire [3:0] tx_datak [4];
  wire link_up [4];
  wire link_training [4];
  wire dl_up [4];
  wire link_disable [4];
  wire retrain_req [4];
  wire [39:0] scan_out;

  redbud_psw dut (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .p0_rst_n(port_rst_n[0]),
    .p1_rst_n(port_rst_n[1]),
    .p2_rst_n(port_rst_n[2]),
    .p3_rst_n(port_rst_n[3]),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(40'h0),
    .scan_out(scan_out),
    .p0_link_up(link_up[0]),
    .p1_link_up(link_up[1]),
    .p2_link_up(link_up[2]),
    .p3_link_up(link_up[3]),
    .p0_link_training(link_training[0]),
    .p1_link_training(link_training[1]),
    .p2_link_training(link_training[2]),
    .p3_link_training(link_training[3]),
    .p0_dl_up(dl_up[0]),
    .p1_dl_up(dl_up[1]),
    .p2_dl_up(dl_up[2]),
    .p3_dl_up(dl_up[3]),
    .p0_link_disable(link_disable[0]),
    .p1_link_disable(link_disable[1]),
    .p2_link_disable(link_disable[2]),
    .p3_link_disable(link_disable[3]),
    .p0_retrain_req(retrain_req[0]),
    .p1_retrain_req(retrain_req[1]),
    .p2_retrain_req(retrain_req[2]),
    .p3_retrain_req(retrain_req[3]),
    .pclk0(pclk[0]),
    .pclk1(pclk[1]),
    .pclk2(pclk[2]),
    .pclk3(pclk[3]),
    .p0_rx_data(rx_data[0]),
    .p1_rx_data(rx_data[1]),
    .p2_rx_data(rx_data[2]),
    .p3_rx_data(rx_data[3]),
    .p0_rx_datak(rx_datak[0]),
    .p1_rx_datak(rx_datak[1]),
    .p2_rx_datak(rx_datak[2]),
    .p3_rx_datak(rx_datak[3]),
    .p0_rx_valid(rx_valid[0]),
    .p1_rx_valid(rx_valid[1]),
    .p2_rx_valid(rx_valid[2]),
    .p3_rx_valid(rx_valid[3]),
    .p0_rx_status(rx_status[0]),
    .p1_rx_status(rx_status[1]),
    .p2_rx_status(rx_status[2]),
    .p3_rx_status(rx_status[3]),
    .p0_tx_ready(tx_ready[0]),
    .p1_tx_ready(tx_ready[1]),
    .p2_tx_ready(tx_ready[2]),
    .p3_tx_ready(tx_ready[3]),
    .p0_tx_data(tx_data[0]),
    .p1_tx_data(tx_data[1]),
    .p2_tx_data(tx_data[2]),
    .p3_tx_data(tx_data[3]),
    .p0_tx_datak(tx_datak[0]),
    .p1_tx_datak(tx_datak[1]),
    .p2_tx_datak(tx_datak[2]),
    .p3_tx_datak(tx_datak[3])
  );

  psw_tb_partner #(.PORT(0)) u_partner0 (
    .pclk(pclk[0]),
    .rx_data(rx_data[0]), .rx_datak(rx_datak[0]), .rx_valid(rx_valid[0]), .rx_status(rx_status[0]), .tx_ready(tx_ready[0]),
    .tx_data(tx_data[0]), .tx_datak(tx_datak[0]),
    .link_up(link_up[0]), .link_training(link_training[0]),
    .link_disable(link_disable[0]), .retrain_req(retrain_req[0]), .dl_up(dl_up[0])
  );

  psw_tb_partner #(.PORT(1)) u_partner1 (
    .pclk(pclk[1]),
    .rx_data(rx_data[1]), .rx_datak(rx_datak[1]), .rx_valid(rx_valid[1]), .rx_status(rx_status[1]), .tx_ready(tx_ready[1]),
    .tx_data(tx_data[1]), .tx_datak(tx_datak[1]),
    .link_up(link_up[1]), .link_training(link_training[1]),
    .link_disable(link_disable[1]), .retrain_req(retrain_req[1]), .dl_up(dl_up[1])
  );

  psw_tb_partner #(.PORT(2)) u_partner2 (
    .pclk(pclk[2]),
    .rx_data(rx_data[2]), .rx_datak(rx_datak[2]), .rx_valid(rx_valid[2]), .rx_status(rx_status[2]), .tx_ready(tx_ready[2]),
    .tx_data(tx_data[2]), .tx_datak(tx_datak[2]),
    .link_up(link_up[2]), .link_training(link_training[2]),
    .link_disable(link_disable[2]), .retrain_req(retrain_req[2]), .dl_up(dl_up[2])
  );

  psw_tb_partner #(.PORT(3)) u_partner3 (
    .pclk(pclk[3]),
    .rx_data(rx_data[3]), .rx_datak(rx_datak[3]), .rx_valid(rx_valid[3]), .rx_status(rx_status[3]), .tx_ready(tx_ready[3]),
    .tx_data(tx_data[3]), .tx_datak(tx_datak[3]),
    .link_up(link_up[3]), .link_training(link_training[3]),
    .link_disable(link_disable[3]), .retrain_req(retrain_req[3]), .dl_up(dl_up[3])
  );

  psw_ref_model model;
  psw_scoreboard scoreboard;
  psw_bench bench;
  string test_name;
  bit test_started;
  bit expect_stable [4];

  // Clocks
  initial begin
    period_ns = 8.0;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    scan_clk = 0;
    forever #20 scan_clk = ~scan_clk;
  end

  // Watchdog
  initial begin
    time watchdog_ns;
    watchdog_ns = 1_000_000;
    if ($value$plusargs("watchdog_ns=%d", watchdog_ns)) ;
    #(watchdog_ns);
    $display("%t ERROR watchdog expired in test %s", $time, test_name);
    if (scoreboard != null) $display("  outstanding TLPs: %0d", scoreboard.outstanding(1));
    $display("BENCH FAIL");
    $finish;
  end

  // Partners to the scoreboard and the bench's outbox to the partners
  initial begin
    tlp_t received;
    wait (scoreboard != null);
    forever begin
      @(posedge core_clk);
      `CASE_COLLECT(0, u_partner0)
      `CASE_COLLECT(1, u_partner1)
      `CASE_COLLECT(2, u_partner2)
      `CASE_COLLECT(3, u_partner3)
    end
  end

  always @(negedge core_clk) begin
    if (bench != null) begin
      `CASE_OUTBOX(0, u_partner0)
      `CASE_OUTBOX(1, u_partner1)
      `CASE_OUTBOX(2, u_partner2)
      `CASE_OUTBOX(3, u_partner3)
    end
  end

  always @(posedge core_clk) if (bench != null) -> bench.clock_edge;

  // Link state seen by the model, and links that must not drop
  for (genvar p = 0; p < 4; p++) begin : g_link
    always @(dl_up[p]) begin
      if (model != null) model.port_up[p] = (dl_up[p] === 1'b1);
      if (expect_stable[p] && dl_up[p] !== 1'b1) scoreboard.error($sformatf("link of port %0d dropped", p));
    end
  end

  // TLP boundaries on the PIPE pins. The port frames its own packets from
  // symbol 0, while a partner may start one in any symbol.
  int rx_tlp_starts [4];
  time rx_tlp_start_time [4];
  int tx_tlp_ends [4];
  time tx_tlp_end_time [4];

  // Words of port 3's TLPs not yet acknowledged, by sequence number. An Ack
  // counts from the moment it is on the receive pins, which is never later
  // than the port takes it, so the count can only be low.
  bit watch_outstanding;
  int tlp_words [4096];
  int last_seq;
  int acked_seq [4];
  int outstanding_peak;

  function automatic void count_outstanding(int seq, int words);
    int distance;
    int total;
    if (!watch_outstanding) return;
    if (last_seq >= 0) begin
      distance = (seq - last_seq + 4096) % 4096;
      if (distance == 0 || distance >= 2048) return;
    end
    tlp_words[seq] = words;
    last_seq = seq;
    distance = (last_seq - acked_seq[3] + 4096) % 4096;
    total = 0;
    for (int n = 1; n <= distance; n++) total += tlp_words[(acked_seq[3] + n) % 4096];
    if (total > outstanding_peak) outstanding_peak = total;
    if (total > 512)
      scoreboard.error($sformatf("port 3 has %0d words in %0d TLPs unacknowledged after TLP %0d, more than its 512-word replay buffer", total, distance, seq));
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_frames
    bit rx_inside;
    bit rx_dllp;
    int rx_dllp_length;
    bit [7:0] rx_dllp_bytes [4];
    bit tx_inside;
    int tx_length;
    bit [11:0] tx_seq;

    initial begin
      rx_inside = 0;
      rx_dllp = 0;
      rx_dllp_length = 0;
      acked_seq[p] = 4095;
      tx_inside = 0;
      tx_length = 0;
      tx_seq = '0;
      rx_tlp_starts[p] = 0;
      rx_tlp_start_time[p] = 0;
      tx_tlp_ends[p] = 0;
      tx_tlp_end_time[p] = 0;
    end

    always @(posedge pclk[p]) begin
      if (rx_valid[p] === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          automatic bit [7:0] symbol = rx_data[p][8 * lane +: 8];
          automatic bit control = rx_datak[p][lane];
          if (control && symbol == 8'hFB) begin
            rx_inside = 1;
            rx_dllp = 0;
            rx_tlp_starts[p]++;
            rx_tlp_start_time[p] = $time;
          end else if (control && symbol == 8'h5C) begin
            rx_inside = 0;
            rx_dllp = 1;
            rx_dllp_length = 0;
          end else if (control) begin
            rx_inside = 0;
            rx_dllp = 0;
          end else if (rx_dllp) begin
            if (rx_dllp_length < 4) rx_dllp_bytes[rx_dllp_length] = symbol;
            rx_dllp_length++;
            if (rx_dllp_length == 4 && rx_dllp_bytes[0] inside {8'h00, 8'h10}) acked_seq[p] = int'({rx_dllp_bytes[2][3:0], rx_dllp_bytes[3]});
          end
        end
      end
      if (tx_ready[p] === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          automatic bit [7:0] symbol = tx_data[p][8 * lane +: 8];
          automatic bit control = tx_datak[p][lane];
          if (control && symbol == 8'hFB) begin
            tx_inside = 1;
            tx_length = 0;
          end else if (control && tx_inside) begin
            tx_inside = 0;
            if (symbol == 8'hFD) begin
              tx_tlp_ends[p]++;
              tx_tlp_end_time[p] = $time;
              if (p == 3) count_outstanding(int'(tx_seq), (tx_length - 6) / 4);
            end
          end else if (control) begin
            tx_inside = 0;
          end else if (tx_inside) begin
            if (tx_length == 0) tx_seq[11:8] = symbol[3:0];
            if (tx_length == 1) tx_seq[7:0] = symbol;
            tx_length++;
          end
        end
      end
    end
  end

  // Helpers
  function automatic tlp_t make_tlp(int source, int destination, byte kind, int length_dw);
    return bench.make_tlp(source, destination, kind, length_dw);
  endfunction

  function automatic int submit(int source, tlp_t tlp, bit optional = 0, int expected = 99);
    return bench.submit(source, tlp, optional, expected);
  endfunction

  function automatic bit done(int ticket);
    return scoreboard.done(ticket);
  endfunction

  // The same request with a 4-DW header, the added DW zero
  function automatic tlp_t four_dw_header(tlp_t tlp);
    tlp[0][5] = 1'b1;
    for (int i = 0; i < 4; i++) tlp.insert(12, 8'h00);
    return tlp;
  endfunction

  task automatic wait_ns(int delay);
    #(delay);
  endtask

  task automatic set_drain(int port, int pct);
    case (port)
      0: u_partner0.drain_rate_pct = pct;
      1: u_partner1.drain_rate_pct = pct;
      2: u_partner2.drain_rate_pct = pct;
      default: u_partner3.drain_rate_pct = pct;
    endcase
  endtask

  task automatic drain_one(int port);
    case (port)
      0: u_partner0.drain_tlps++;
      1: u_partner1.drain_tlps++;
      2: u_partner2.drain_tlps++;
      default: u_partner3.drain_tlps++;
    endcase
  endtask

  task automatic wait_partner_idle(int port, int timeout_ns);
    time deadline;
    deadline = $time + timeout_ns;
    while ((bench.partner_queue(port) != 0 || `CASE_PARTNER(port, tx_outstanding()) != 0) && $time < deadline) @(posedge core_clk);
    if (bench.partner_queue(port) != 0 || `CASE_PARTNER(port, tx_outstanding()) != 0)
      scoreboard.error($sformatf("partner %0d still has TLPs unsent or unacknowledged after %0d ns", port, timeout_ns));
  endtask

  task automatic wait_level(int port, bit level, int timeout_ns, string what);
    time deadline;
    deadline = $time + timeout_ns;
    while (dl_up[port] !== level && $time < deadline) @(posedge core_clk);
    if (dl_up[port] !== level) scoreboard.error($sformatf("port %0d: dl_up not %0d within %0d ns %s", port, level, timeout_ns, what));
  endtask

  // Non-posted header credits that a partner sees left at the port, and the requests it has sent
  function automatic int np_header_credits(int port);
    return int'((`CASE_PARTNER(port, dut_limit_hdr[1]) - `CASE_PARTNER(port, dut_consumed_hdr[1])) % 256);
  endfunction

  function automatic int np_sent(int port);
    return int'(`CASE_PARTNER(port, dut_consumed_hdr[1]));
  endfunction

  task automatic wait_np_sent(int port, int sent_mark, int count, string what);
    time deadline;
    deadline = $time + 20_000;
    while ((np_sent(port) - sent_mark + 256) % 256 < count && $time < deadline) @(posedge core_clk);
    if ((np_sent(port) - sent_mark + 256) % 256 < count) scoreboard.error($sformatf("%s: partner %0d did not send its requests", what, port));
  endtask

  task automatic bring_up(bit [3:0] mask);
    for (int p = 0; p < 4; p++) port_rst_n[p] = 0;
    core_rst_n = 0;
    #(10 * period_ns);
    for (int p = 0; p < 4; p++) port_rst_n[p] = 1;
    #(2 * period_ns);
    core_rst_n = 1;
    for (int p = 0; p < 4; p++) if (mask[p]) bench.wait_active(p, 20_000);
    #(200);
  endtask

  // With the queues empty, every port offers its partner all of its advertised credits again
  task automatic check_credits_returned();
    int full_header [3] = '{20, 12, 19};
    int full_data [3] = '{64, 4, 60};
    int unsigned header;
    int unsigned data;
    wait_ns(2000);
    for (int p = 0; p < 4; p++) begin
      if (!bench.port_active(p)) continue;
      for (int t = 0; t < 3; t++) begin
        header = (`CASE_PARTNER(p, dut_limit_hdr[t]) - `CASE_PARTNER(p, dut_consumed_hdr[t])) % 256;
        data = (`CASE_PARTNER(p, dut_limit_data[t]) - `CASE_PARTNER(p, dut_consumed_data[t])) % 4096;
        if (header != full_header[t] || data != full_data[t])
          scoreboard.error($sformatf("port %0d offers %0d/%0d credits of type %0d with its queues empty, %0d/%0d expected", p, header, data, t, full_header[t], full_data[t]));
      end
    end
  endtask

  task automatic finish_test();
    bench.wait_quiet(60_000, "end of test");
    check_credits_returned();
    scoreboard.final_check();
    $display("%t %s: %0d TLPs expected, received %0d %0d %0d %0d, %0d optional lost, %0d errors", $time, test_name, scoreboard.expected_count,
             scoreboard.received[0], scoreboard.received[1], scoreboard.received[2], scoreboard.received[3], scoreboard.optional_lost, scoreboard.errors);
    if (u_partner0.protocol_errors + u_partner1.protocol_errors + u_partner2.protocol_errors + u_partner3.protocol_errors != 0)
      scoreboard.error("a link partner reported protocol errors");
    if (scoreboard.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // A completion that is older than every posted TLP still queued at its port
  // must pass a later posted write that waits for credits. Port 0's completion
  // queue is first moved on to slot 15, then filled from there, so that the
  // write committed after it lands while its next slot is the queued head's.
  task automatic test_completion_pass();
    int held_write;
    int older_completion;
    int later_write;
    int last_write;
    int at_port3;
    u_partner1.adv_ph = 1;
    u_partner2.adv_ph = 1;
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 4; p++) expect_stable[p] = 1;

    // Slots 0 to 14
    for (int n = 0; n < 15; n++) void'(submit(0, make_tlp(0, 3, "C", 1)));
    bench.wait_quiet(20_000, "completions through slots 0 to 14");

    // Posted credits of ports 1 and 2 used up
    set_drain(1, 0);
    set_drain(2, 0);
    void'(submit(0, make_tlp(0, 1, "w", 1)));
    void'(submit(0, make_tlp(0, 2, "w", 1)));
    bench.wait_quiet(20_000, "writes that use up the posted credits of ports 1 and 2");

    // Write, completion, write, 18 completions, write
    held_write = submit(0, make_tlp(0, 1, "w", 1));
    older_completion = submit(0, make_tlp(0, 3, "C", 1));
    later_write = submit(0, make_tlp(0, 2, "w", 1));
    for (int n = 0; n < 18; n++) void'(submit(0, make_tlp(0, 3, "C", 1)));
    last_write = submit(0, make_tlp(0, 2, "w", 1));
    wait_partner_idle(0, 20_000);
    wait_ns(2000);
    if (done(older_completion)) scoreboard.error("the completion passed a posted write that arrived before it");

    // Port 1 takes one more write
    at_port3 = scoreboard.received[3];
    drain_one(1);
    bench.wait_ticket(held_write, 10_000, "the first held write, once port 1 has a credit");
    bench.wait_ticket(older_completion, 10_000, "the completion, older than every posted TLP still queued at port 0, while the later write waits for port 2");
    if (done(later_write) || done(last_write)) scoreboard.error("a write reached port 2, whose partner was given no credit");
    wait_ns(1000);
    if (scoreboard.received[3] - at_port3 != 1)
      scoreboard.error($sformatf("%0d completions left port 3 while the write ahead of all but the first waited, 1 expected", scoreboard.received[3] - at_port3));

    set_drain(1, 100);
    set_drain(2, 100);
    finish_test();
  endtask

  // At most 512 words may be outstanding. In each round port 3's link starts
  // afresh, a run of four-word writes is acknowledged up to entry count - 1 of
  // the replay table at an even word count, and the fill then needs exactly
  // 513 words, so one word too many in the returned space lets its last write
  // in. The rounds take the last release through every table entry.
  task automatic test_replay_space();
    int fill_ticket;
    int ends;
    time deadline;
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 3; p++) expect_stable[p] = 1;
    outstanding_peak = 0;

    for (int count = 1; count <= 24; count++) begin
      if (count > 1) begin
        u_partner3.force_link_down(300);
        wait_level(3, 0, 2000, "after its link went down");
        bench.wait_active(3, 30_000);
        wait_ns(500);
      end
      last_seq = -1;
      acked_seq[3] = 4095;
      watch_outstanding = 1;

      // Writes of four words, all acknowledged
      for (int n = 0; n < count; n++) void'(submit(1, make_tlp(1, 3, "w", 1)));
      bench.wait_quiet(20_000, "four-word writes to port 3");
      deadline = $time + 10_000;
      while (acked_seq[3] != count - 1 && $time < deadline) @(posedge core_clk);
      if (acked_seq[3] != count - 1) scoreboard.error($sformatf("partner 3 did not acknowledge TLP %0d", count - 1));
      wait_ns(500);

      // Seven writes of 67 words and one of 44 while port 3's partner holds its Acks
      u_partner3.stop_acking = 1;
      ends = tx_tlp_ends[3];
      for (int n = 0; n < 7; n++) void'(submit(1, make_tlp(1, 3, "W", 64)));
      fill_ticket = submit(1, make_tlp(1, 3, "W", 41));
      deadline = $time + 20_000;
      while (tx_tlp_ends[3] - ends < 7 && $time < deadline) @(posedge core_clk);
      wait_ns(1000);
      if (done(fill_ticket)) scoreboard.error($sformatf("round %0d: the write that needs word 513 left port 3 before any Ack released space", count));
      u_partner3.stop_acking = 0;
      bench.wait_ticket(fill_ticket, 20_000, "the last write once port 3 is acknowledged again");
      wait_partner_idle(1, 20_000);
      watch_outstanding = 0;
      wait_ns(500);
    end
    $display("%t replay words outstanding at port 3: at most %0d", $time, outstanding_peak);
    finish_test();
  endtask

  // The pclk domain of a port leaves reset on the second pclk edge after the
  // reset pins are all high, and link_disable needs two more edges for a low
  // link_up to pass its synchronizer and one to be registered.
  task automatic check_release(int port, string pin);
    int edges;
    edges = 0;
    while (edges < 400) begin
      @(posedge pclk[port]);
      edges++;
      #0.5;
      if (link_disable[port] !== 1'b1) break;
    end
    if (link_disable[port] === 1'b1)
      scoreboard.error($sformatf("port %0d: link_disable still high %0d edges after %s rose", port, edges, pin));
    else if (edges < 5)
      scoreboard.error($sformatf("port %0d: link_disable fell on pclk edge %0d after %s rose, not before the fifth", port, edges, pin));
    else
      $display("%t port %0d: link_disable fell on pclk edge %0d after %s rose", $time, port, edges, pin);
  endtask

  task automatic reset_port(int port);
    port_rst_n[port] = 0;
    #1;
    if (link_disable[port] !== 1'b1) scoreboard.error($sformatf("port %0d: link_disable not high as its reset asserts", port));
    wait_ns(2000);
    if (link_up[port] !== 1'b0) scoreboard.error($sformatf("partner %0d kept its link up through the reset", port));
    port_rst_n[port] = 1;
    check_release(port, $sformatf("p%0d_rst_n", port));
  endtask

  task automatic test_reset_release();
    for (int p = 0; p < 4; p++) port_rst_n[p] = 0;
    core_rst_n = 0;
    #(10 * period_ns);
    for (int p = 0; p < 4; p++) port_rst_n[p] = 1;
    #(2 * period_ns);
    core_rst_n = 1;
    fork
      check_release(0, "core_rst_n");
      check_release(1, "core_rst_n");
      check_release(2, "core_rst_n");
      check_release(3, "core_rst_n");
    join
    for (int p = 0; p < 4; p++) bench.wait_active(p, 20_000);
    bench.enumerate();

    // Each port reset alone, port 0 last since it takes the others down
    for (int p = 1; p < 4; p++) begin
      reset_port(p);
      bench.wait_active(p, 20_000);
    end
    reset_port(0);
    for (int p = 0; p < 4; p++) bench.wait_active(p, 30_000);
    model.reset();
    finish_test();
  endtask

  // A 256-byte write from port 1 to port 2 is cut by the loss of port 2's link.
  // The window from its STP at port 1 to its END at port 2, measured with the
  // link up, holds the whole grant and stream. The link drops at steps through
  // it and a little past its end, and the tail of a cut stream must never reach
  // port 2.
  task automatic test_link_cut();
    time window;
    time reference;
    time step;
    time down_at;
    int starts;
    int ends;
    int ticket;
    int delivered;
    int cut;
    int attempts;
    bring_up(4'hF);
    bench.enumerate();
    expect_stable[0] = 1;
    expect_stable[1] = 1;
    expect_stable[3] = 1;
    bench.stream_depth = 2;
    bench.stream_set(0, 3, "WC", 16);
    bench.stream_set(3, 0, "Ww", 16);
    wait_ns(1000);

    // The window with port 2 up
    starts = rx_tlp_starts[1];
    ends = tx_tlp_ends[2];
    ticket = submit(1, make_tlp(1, 2, "W", 64));
    wait (rx_tlp_starts[1] > starts);
    reference = rx_tlp_start_time[1];
    wait (tx_tlp_ends[2] > ends);
    window = tx_tlp_end_time[2] - reference;
    bench.wait_ticket(ticket, 10_000, "the write that measures the window");
    step = time'(8.0 * period_ns);
    attempts = int'(window / step) + 3;
    $display("%t window from STP at port 1 to END at port 2: %0t, %0d attempts", $time, window, attempts);

    delivered = 0;
    cut = 0;
    for (int n = 0; n < attempts; n++) begin
      bench.wait_active(2, 30_000);
      wait_partner_idle(1, 20_000);
      wait_ns(500);
      @(posedge core_clk);
      starts = rx_tlp_starts[1];
      ticket = submit(1, make_tlp(1, 2, "W", 64), 1);
      wait (rx_tlp_starts[1] > starts);
      reference = rx_tlp_start_time[1];
      wait ($time >= reference + n * step);
      u_partner2.force_link_down(300);
      wait_level(2, 0, 2000, "after its link went down");
      down_at = $time;
      wait_level(2, 1, 30_000, "after its link came back");
      if ($time - down_at < time'(128.0 * period_ns))
        scoreboard.error($sformatf("port 2 was down for %0t only after its link dropped", $time - down_at));
      bench.wait_active(2, 30_000);
      wait_ns(1000);
      if (done(ticket)) delivered++;
      else cut++;
      $display("%t link of port 2 dropped %0t after the STP: write %s", $time, n * step, done(ticket) ? "delivered" : "lost");

      // The port works again, and nothing of the cut write comes out with the next one
      ticket = submit(1, make_tlp(1, 2, "w", 1));
      bench.wait_ticket(ticket, 10_000, "a write through port 2 after its link came back");
    end
    $display("%t %0d writes delivered, %0d lost to the link loss", $time, delivered, cut);
    bench.stream_stop();
    finish_test();
  endtask

  // A malformed request is discarded as soon as it heads its queue, whether
  // its destination has credits or the completer is free
  task automatic test_malformed_held();
    int sent_mark;
    int read_ticket;
    int first_ur;
    int second_ur;
    time deadline;
    u_partner2.adv_nph = 2;
    u_partner1.adv_cplh = 1;
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 4; p++) expect_stable[p] = 1;

    // Port 2 keeps two reads and has no non-posted credit left
    set_drain(2, 0);
    void'(submit(0, make_tlp(0, 2, "R", 1)));
    void'(submit(0, make_tlp(0, 2, "R", 1)));
    bench.wait_quiet(20_000, "two reads that use up port 2's credits");
    wait_ns(1000);

    // A 4-DW type 1 read for port 2's bus, then a read for port 2 behind it
    sent_mark = np_sent(0);
    void'(submit(0, four_dw_header(cfg_read(1, bench.model.secondary(2), 5'd0, 3'd0, 12'h000, ROOT_ID, 8'h41)), 0, EXPECT_DISCARD));
    read_ticket = submit(0, make_tlp(0, 2, "R", 1));
    wait_np_sent(0, sent_mark, 2, "malformed request with port 2 out of credits");
    deadline = $time + 4000;
    while (np_header_credits(0) != 11 && $time < deadline) @(posedge core_clk);
    if (np_header_credits(0) != 11)
      scoreboard.error($sformatf("port 0 offers %0d non-posted header credits with one read held for port 2, 11 expected once the malformed request is discarded", np_header_credits(0)));
    if (done(read_ticket)) scoreboard.error("a read reached port 2, whose partner was given no credit");
    set_drain(2, 100);
    bench.wait_ticket(read_ticket, 10_000, "the read behind the malformed request");

    // Port 1 takes one UR completion and keeps it, so the completer holds the next one
    set_drain(1, 0);
    first_ur = submit(1, io_read(32'h0000_1000, bench.endpoint_id(1), 8'h51), 0, EXPECT_UR);
    bench.wait_ticket(first_ur, 10_000, "UR completion that uses up port 1's completion credit");
    wait_ns(1000);
    sent_mark = np_sent(1);
    second_ur = submit(1, io_read(32'h0000_1004, bench.endpoint_id(1), 8'h52), 0, EXPECT_UR);
    void'(submit(1, four_dw_header(cfg_read(0, 8'd3, 5'd0, 3'd0, 12'h000, bench.endpoint_id(1), 8'h53)), 0, EXPECT_DISCARD));
    wait_np_sent(1, sent_mark, 2, "malformed request with the completer busy");
    deadline = $time + 4000;
    while (np_header_credits(1) != 12 && $time < deadline) @(posedge core_clk);
    if (np_header_credits(1) != 12)
      scoreboard.error($sformatf("port 1 offers %0d non-posted header credits while its completer holds a UR completion, 12 expected once the malformed request is discarded", np_header_credits(1)));
    if (done(second_ur)) scoreboard.error("the second UR completion left port 1, whose partner was given no credit");
    set_drain(1, 100);
    bench.wait_ticket(second_ur, 10_000, "the held UR completion");
    finish_test();
  endtask

  // Reset start. scan_mode is held until the reset pins have fallen, so that every
  // reset synchronizer passes a falling edge whatever state the simulation starts in.
  initial begin
    scan_mode = 1;
    core_rst_n = 1;
    for (int p = 0; p < 4; p++) port_rst_n[p] = 1;
    watch_outstanding = 0;
    last_seq = -1;
    outstanding_peak = 0;
    #1;
    core_rst_n = 0;
    for (int p = 0; p < 4; p++) begin
      port_rst_n[p] = 0;
      expect_stable[p] = 0;
    end
    #1;
    scan_mode = 0;
    bench = new();
    model = bench.model;
    scoreboard = bench.scoreboard;
    if (!$value$plusargs("test=%s", test_name)) test_name = "completion_pass";
    $display("%t test %s", $time, test_name);
    fork
      bench.stream_source(0);
      bench.stream_source(1);
      bench.stream_source(2);
      bench.stream_source(3);
    join_none
    test_started = 1;
  end

  initial begin
    wait (test_started);
    case (test_name)
      "completion_pass": test_completion_pass();
      "replay_space": test_replay_space();
      "reset_release": test_reset_release();
      "link_cut": test_link_cut();
      "malformed_held": test_malformed_held();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
