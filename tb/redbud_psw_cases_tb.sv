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

  // Released TLPs at the pins (interface specification, section Transmit and
  // replay): a replay skips TLPs that are released while it runs, an Ack or
  // Nak takes effect within 16 cycles of its END on rx_data, and the framer
  // picks a packet when the MAC takes the fourth word before the packet's
  // first word. So with watch_release set, a TLP whose STP the MAC takes 21
  // or more cycles with tx_ready high after the END of an Ack or Nak that
  // covers it is an error. The 16 cycles of the release count whether
  // tx_ready is high or not, so counting only cycles with tx_ready high can
  // let a late STP pass in a run with stalls but never fails a timely one.
  // Each port's numbers start again when its dl_up falls.
  localparam int RELEASE_EFFECT_CYCLES = 16;
  localparam int PICK_WORDS = 4;
  localparam int RELEASED_STP_CYCLES = RELEASE_EFFECT_CYCLES + PICK_WORDS + 1;
  bit watch_release [4];
  bit release_known [4];
  int release_seq [4];
  longint unsigned release_ready [4];
  longint unsigned ready_count [4];
  bit stp_known [4];
  int top_seq [4];
  int last_stp_seq [4];
  int replay_stps [4];
  int skip_chances [4];
  int covered_stps [4];
  int covered_stp_latest [4];
  int late_stps [4];
  // DLLPs whose SDP the MAC took within five cycles of a cycle with tx_ready low
  int dllps_sent [4];
  int dllps_after_stall [4];

  function automatic bit seq_covered(int seq, int acked);
    return ((acked - seq + 4096) % 4096) < 2048;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_release
    int rx_state;
    bit [7:0] rx_kind;
    bit [11:0] rx_seq;
    int tx_state;
    bit [11:0] tx_seq;
    longint unsigned stp_ready;
    longint unsigned last_low;
    longint unsigned edge_count;

    initial begin
      rx_state = 0;
      tx_state = 0;
      stp_ready = 0;
      last_low = 0;
      edge_count = 0;
      watch_release[p] = 0;
      release_known[p] = 0;
      ready_count[p] = 0;
      stp_known[p] = 0;
      replay_stps[p] = 0;
      skip_chances[p] = 0;
      covered_stps[p] = 0;
      covered_stp_latest[p] = 0;
      late_stps[p] = 0;
      dllps_sent[p] = 0;
      dllps_after_stall[p] = 0;
    end

    always @(posedge pclk[p]) begin
      edge_count++;
      if (tx_ready[p] === 1'b1) ready_count[p]++;
      else last_low = edge_count;
      if (dl_up[p] !== 1'b1) begin
        release_known[p] = 0;
        stp_known[p] = 0;
        rx_state = 0;
        tx_state = 0;
      end else begin
        // Acks and Naks on rx_data: SDP, four bytes, CRC and END
        if (rx_valid[p] === 1'b1) begin
          for (int lane = 0; lane < 4; lane++) begin
            automatic bit [7:0] symbol = rx_data[p][8 * lane +: 8];
            automatic bit control = rx_datak[p][lane];
            if (control) begin
              if (symbol == 8'hFD && rx_state == 7 && rx_kind inside {8'h00, 8'h10} &&
                  (!release_known[p] || int'(rx_seq) != release_seq[p])) begin
                if (stp_known[p] && ((int'(rx_seq) - last_stp_seq[p] + 4096) % 4096) inside {[1:2047]})
                  skip_chances[p]++;
                release_known[p] = 1;
                release_seq[p] = int'(rx_seq);
                release_ready[p] = ready_count[p];
              end
              rx_state = (symbol == 8'h5C) ? 1 : 0;
            end else if (rx_state >= 1 && rx_state <= 6) begin
              if (rx_state == 1) rx_kind = symbol;
              if (rx_state == 3) rx_seq[11:8] = symbol[3:0];
              if (rx_state == 4) rx_seq[7:0] = symbol;
              rx_state++;
            end else begin
              rx_state = 0;
            end
          end
        end

        // TLP numbers and DLLP starts on tx_data, in words that the MAC takes
        if (tx_ready[p] === 1'b1) begin
          for (int lane = 0; lane < 4; lane++) begin
            automatic bit [7:0] symbol = tx_data[p][8 * lane +: 8];
            automatic bit control = tx_datak[p][lane];
            if (control && symbol == 8'hFB) begin
              tx_state = 1;
              stp_ready = ready_count[p];
            end else if (control) begin
              tx_state = 0;
              if (symbol == 8'h5C) begin
                dllps_sent[p]++;
                if (last_low != 0 && edge_count - last_low <= 5) dllps_after_stall[p]++;
              end
            end else if (tx_state == 1) begin
              tx_seq[11:8] = symbol[3:0];
              tx_state = 2;
            end else if (tx_state == 2) begin
              int seq;
              int distance;
              tx_seq[7:0] = symbol;
              tx_state = 0;
              seq = int'(tx_seq);
              if (stp_known[p] && !(((seq - last_stp_seq[p] + 4096) % 4096) inside {[1:2047]})) replay_stps[p]++;
              if (!stp_known[p] || ((seq - top_seq[p] + 4096) % 4096) inside {[1:2047]}) top_seq[p] = seq;
              stp_known[p] = 1;
              last_stp_seq[p] = seq;
              if (watch_release[p] && release_known[p] && seq_covered(seq, release_seq[p])) begin
                distance = int'(stp_ready - release_ready[p]);
                covered_stps[p]++;
                if (distance > covered_stp_latest[p]) covered_stp_latest[p] = distance;
                if (distance >= RELEASED_STP_CYCLES) begin
                  late_stps[p]++;
                  scoreboard.error($sformatf("port %0d: the STP of TLP %0d left tx_data %0d cycles with tx_ready high after the END of the Ack or Nak %0d that released it on rx_data, %0d at most",
                                             p, seq, distance, release_seq[p], RELEASED_STP_CYCLES - 1));
                end
              end
            end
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

  // Data link packets and sideband at the pins, counted in the pclk cycles of
  // their port. Side 0 is rx_data and side 1 is tx_data.
  typedef struct {
    bit [7:0] kind;
    bit [11:0] number;
    bit good;
    longint unsigned cycle;
    longint unsigned ready_cycle;
  } pin_packet_t;

  bit pin_watch = 0;
  longint unsigned pin_cycles [4];
  longint unsigned pin_ready_cycles [4];
  int link_rises [4];
  longint unsigned link_rise_cycle [4];
  int cut_tlps [4];
  int pin_retrain_rises [4];
  longint unsigned pin_retrain_rise_cycle [4];
  int pin_training_rises [4];
  int pin_state [2][4];
  byte unsigned pin_bytes [2][4][$];
  pin_packet_t rx_dllps [4][$];
  pin_packet_t tx_dllps [4][$];
  pin_packet_t rx_tlps [4][$];

  function automatic void pin_symbol(int side, int port, bit [7:0] symbol, bit control);
    pin_packet_t packet;
    bit [15:0] dllp_check;
    bit [31:0] lcrc;
    int length;
    if (control && (symbol == 8'hFB || symbol == 8'h5C)) begin
      pin_state[side][port] = (symbol == 8'hFB) ? 1 : 2;
      pin_bytes[side][port].delete();
      return;
    end
    if (!control) begin
      if (pin_state[side][port] != 0) pin_bytes[side][port].push_back(symbol);
      return;
    end

    // END, EDB or any other K symbol closes the packet
    length = pin_bytes[side][port].size();
    packet.cycle = pin_cycles[port];
    packet.ready_cycle = pin_ready_cycles[port];
    if (pin_state[side][port] == 2 && length == 6) begin
      dllp_check = psw_tb_partner_pkg::dllp_crc(pin_bytes[side][port][0], pin_bytes[side][port][1], pin_bytes[side][port][2], pin_bytes[side][port][3]);
      packet.kind = pin_bytes[side][port][0];
      packet.number = {pin_bytes[side][port][2][3:0], pin_bytes[side][port][3]};
      packet.good = symbol == 8'hFD && dllp_check == {pin_bytes[side][port][5], pin_bytes[side][port][4]};
      if (side == 0) rx_dllps[port].push_back(packet);
      else tx_dllps[port].push_back(packet);
    end else if (pin_state[side][port] == 1 && length >= 6 && side == 0) begin
      lcrc = 32'hFFFF_FFFF;
      for (int i = 0; i < length - 4; i++) lcrc = psw_tb_partner_pkg::lcrc_step(lcrc, pin_bytes[side][port][i]);
      lcrc = ~lcrc;
      packet.kind = pin_bytes[side][port][2];
      packet.number = {pin_bytes[side][port][0][3:0], pin_bytes[side][port][1]};
      packet.good = symbol == 8'hFD && lcrc == {pin_bytes[side][port][length - 1], pin_bytes[side][port][length - 2], pin_bytes[side][port][length - 3], pin_bytes[side][port][length - 4]};
      rx_tlps[port].push_back(packet);
    end
    pin_state[side][port] = 0;
  endfunction

  function automatic void clear_pin_packets(int port);
    rx_dllps[port].delete();
    tx_dllps[port].delete();
    rx_tlps[port].delete();
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_pin_packets
    bit link_level;
    bit retrain_level;
    bit training_level;

    initial begin
      link_level = 0;
      retrain_level = 0;
      training_level = 0;
      pin_cycles[p] = 0;
      pin_ready_cycles[p] = 0;
      link_rises[p] = 0;
      link_rise_cycle[p] = 0;
      cut_tlps[p] = 0;
      pin_retrain_rises[p] = 0;
      pin_retrain_rise_cycle[p] = 0;
      pin_training_rises[p] = 0;
      pin_state[0][p] = 0;
      pin_state[1][p] = 0;
    end

    always @(posedge pclk[p]) begin
      pin_cycles[p]++;
      if (tx_ready[p] === 1'b1) pin_ready_cycles[p]++;

      // Link and sideband
      if (link_up[p] === 1'b1 && !link_level) begin
        link_rises[p]++;
        link_rise_cycle[p] = pin_cycles[p];
      end
      if (link_up[p] !== 1'b1 && link_level) begin
        if (pin_state[0][p] == 1) cut_tlps[p]++;
        pin_state[0][p] = 0;
        pin_state[1][p] = 0;
      end
      link_level = link_up[p] === 1'b1;
      if (retrain_req[p] === 1'b1 && !retrain_level) begin
        pin_retrain_rises[p]++;
        pin_retrain_rise_cycle[p] = pin_cycles[p];
      end
      retrain_level = retrain_req[p] === 1'b1;
      if (link_training[p] === 1'b1 && !training_level) pin_training_rises[p]++;
      training_level = link_training[p] === 1'b1;

      // Symbols
      if (pin_watch && link_level && rx_valid[p] === 1'b1)
        for (int lane = 0; lane < 4; lane++) pin_symbol(0, p, rx_data[p][8 * lane +: 8], rx_datak[p][lane]);
      if (pin_watch && link_level && tx_ready[p] === 1'b1)
        for (int lane = 0; lane < 4; lane++) pin_symbol(1, p, tx_data[p][8 * lane +: 8], tx_datak[p][lane]);
    end
  end

  // Index of the n-th good DLLP of a kind ended after a cycle, or -1
  function automatic int find_dllp(int side, int port, bit [7:0] kind, longint unsigned after, int n = 1);
    int seen;
    seen = 0;
    if (side == 0) begin
      foreach (rx_dllps[port][i]) begin
        if (rx_dllps[port][i].good && rx_dllps[port][i].kind == kind && rx_dllps[port][i].cycle > after) seen++;
        if (seen == n) return i;
      end
    end else begin
      foreach (tx_dllps[port][i]) begin
        if (tx_dllps[port][i].good && tx_dllps[port][i].kind == kind && tx_dllps[port][i].cycle > after) seen++;
        if (seen == n) return i;
      end
    end
    return -1;
  endfunction

  // Port 2's link is taken down from its header with a TLP cut on rx_data, and
  // the first TLP of the next link has a bad LCRC. Nothing of the old link may
  // act on the new one: no Nak before that TLP, and a Nak for it.
  task automatic link_loss_round(bit [11:0] offset, bit [31:0] value, string cause);
    time deadline;
    int starts;
    int cuts;
    int rises;
    int ticket;
    int bad;
    int nak;
    int init_count;
    longint unsigned rise;
    longint unsigned delay;

    // Port 2 streams, and its MAC keeps the link up for a while after link_disable rises
    bench.stream_set(2, 0, "W", 16, 1);
    wait_ns(2000);
    u_partner2.disable_delay_ns = 20_000;
    bench.config_write(2, offset, value, 4'hF, 0);
    deadline = $time + 2000;
    while (link_disable[2] !== 1'b1 && $time < deadline) @(posedge pclk[2]);
    if (link_disable[2] !== 1'b1) scoreboard.error($sformatf("%s: p2_link_disable did not rise", cause));
    wait_level(2, 0, 2000, $sformatf("after %s", cause));
    bench.stream_stop();

    // The partner goes on sending, and its MAC drops the link inside a TLP
    u_partner2.ignore_dut_credits = 1;
    deadline = $time + 4000;
    while (bench.partner_queue(2) != 0 && $time < deadline) @(posedge core_clk);
    starts = rx_tlp_starts[2];
    cuts = cut_tlps[2];
    void'(submit(2, make_tlp(2, 0, "W", 64), 1));
    deadline = $time + 2000;
    while (rx_tlp_starts[2] == starts && $time < deadline) @(posedge pclk[2]);
    repeat (8) @(posedge pclk[2]);
    u_partner2.force_link_down(500);
    deadline = $time + 1000;
    while (link_up[2] !== 1'b0 && $time < deadline) @(posedge pclk[2]);
    @(posedge pclk[2]);
    u_partner2.ignore_dut_credits = 0;
    u_partner2.disable_delay_ns = 0;
    if (cut_tlps[2] == cuts) scoreboard.error($sformatf("%s: bench setup, port 2's link did not fall inside a TLP", cause));
    if (bench.partner_queue(2) != 0) scoreboard.error($sformatf("%s: bench setup, partner 2 still holds %0d TLPs for the next link", cause, bench.partner_queue(2)));

    // The link returns
    wait_ns(1000);
    clear_pin_packets(2);
    rises = link_rises[2];
    bench.config_write(2, offset, 32'h0);
    deadline = $time + 5000;
    while (link_rises[2] == rises && $time < deadline) @(posedge pclk[2]);
    rise = link_rise_cycle[2];
    bench.wait_active(2, 30_000);

    // One TLP with a bad LCRC, and nothing after it
    u_partner2.inject_lcrc_errors = 1;
    ticket = submit(2, make_tlp(2, 0, "w", 1));
    bench.wait_ticket(ticket, 20_000, $sformatf("the write with a bad LCRC after %s, once replayed", cause));
    wait_ns(500);

    // Nak at the pins
    bad = -1;
    foreach (rx_tlps[2][i]) if (bad < 0 && rx_tlps[2][i].cycle > rise) bad = i;
    if (bad < 0 || rx_tlps[2][bad].good || rx_tlps[2][bad].number != 0) begin
      scoreboard.error($sformatf("%s: bench setup, the first TLP on port 2's new link is not TLP 0 with a bad LCRC", cause));
      return;
    end
    init_count = 0;
    foreach (tx_dllps[2][i]) begin
      if (tx_dllps[2][i].cycle <= rise || tx_dllps[2][i].cycle > rx_tlps[2][bad].cycle) continue;
      if (tx_dllps[2][i].kind inside {8'h40, 8'h50, 8'h60}) init_count++;
      if (tx_dllps[2][i].kind == 8'h10 && tx_dllps[2][i].good)
        scoreboard.error($sformatf("%s: port 2 sent Nak %0d on tx_data in pclk2 cycle %0d after link_up rose, after %0d of its InitFC1 DLLPs and before any TLP of the new link (bad TLP's END in cycle %0d); expected no Nak",
                                   cause, tx_dllps[2][i].number, tx_dllps[2][i].cycle - rise, init_count, rx_tlps[2][bad].cycle - rise));
    end
    nak = find_dllp(1, 2, 8'h10, rx_tlps[2][bad].cycle);
    delay = (nak < 0) ? 0 : tx_dllps[2][nak].ready_cycle - rx_tlps[2][bad].ready_cycle;
    if (nak < 0 || delay > 98) begin
      if (rx_tlps[2].size() > bad + 1)
        scoreboard.error($sformatf("%s: TLP 0 with a bad LCRC ended on p2_rx_data in pclk2 cycle %0d after link_up rose and drew no Nak on tx_data within 98 cycles with tx_ready high (%s); the partner sent TLP %0d again in cycle %0d",
                                   cause, rx_tlps[2][bad].cycle - rise, nak < 0 ? "none at all" : $sformatf("Nak after %0d", delay),
                                   rx_tlps[2][bad + 1].number, rx_tlps[2][bad + 1].cycle - rise));
      else
        scoreboard.error($sformatf("%s: TLP 0 with a bad LCRC ended on p2_rx_data in pclk2 cycle %0d after link_up rose and drew no Nak on tx_data within 98 cycles with tx_ready high",
                                   cause, rx_tlps[2][bad].cycle - rise));
    end else if (tx_dllps[2][nak].number != 12'hFFF) begin
      scoreboard.error($sformatf("%s: the Nak for TLP 0 carries %0d, 4095 expected", cause, tx_dllps[2][nak].number));
    end else begin
      $display("%t %s: Nak 4095 left port 2 %0d cycles with tx_ready high after the END of the bad TLP", $time, cause, delay);
    end
  endtask

  task automatic test_link_loss_receive();
    bring_up(4'hF);
    bench.enumerate();
    expect_stable[0] = 1;
    expect_stable[1] = 1;
    expect_stable[3] = 1;
    pin_watch = 1;
    link_loss_round(12'h50, 32'h0000_0010, "Link Disable");
    link_loss_round(12'h3C, 32'h0040_0000, "Secondary Bus Reset");
    finish_test();
  endtask

  // Partner 3's data link layer is kept from scheduling packets by logical idle
  // queued ahead of it in its symbol ring, so the bench alone decides what it sends.
  bit partner3_held = 0;

  task automatic hold_partner3();
    while (partner3_held) begin
      @(negedge pclk[3]);
      while (partner3_held && u_partner3.ring_count() < 16) u_partner3.put_symbol(8'h00, 0, 0);
    end
  endtask

  // The partner's InitFC1 sets end while port 3 is still in DL_Inactive, and it
  // answers the port's InitFC1 set with exactly one InitFC2 set, which reaches the
  // port in FC_INIT1. The port must still reach DL_Active.
  task automatic fc_init2_round(int round);
    time deadline;
    int rises;
    int first_init1;
    int answered;
    int set_end;
    int init2;
    int partner_init1;
    int partner_other;
    int updates;
    int tlp_ends;
    longint unsigned rise;
    longint unsigned active_cycle;
    longint unsigned last_init1;

    clear_pin_packets(3);
    u_partner3.force_link_down(300);
    wait_level(3, 0, 2000, "after its link went down");
    rises = link_rises[3];
    deadline = $time + 5000;
    while (link_rises[3] == rises && $time < deadline) @(posedge pclk[3]);
    rise = link_rise_cycle[3];
    partner3_held = 1;
    fork
      hold_partner3();
    join_none

    // One more InitFC1 set while the port is in DL_Inactive
    repeat (30) @(negedge pclk[3]);
    for (int t = 0; t < 3; t++) u_partner3.put_fc_dllp(psw_tb_partner_pkg::DLLP_INITFC1, t, 0, 0, 0);

    // The port's InitFC1 set, and one InitFC2 set in answer
    deadline = $time + 5000;
    while (find_dllp(1, 3, 8'h60, rise, round + 1) < 0 && $time < deadline) @(negedge pclk[3]);
    answered = find_dllp(1, 3, 8'h60, rise, round + 1);
    if (answered < 0) begin
      scoreboard.error($sformatf("round %0d: port 3 sent no InitFC1 set after its link returned", round));
      partner3_held = 0;
      return;
    end
    repeat (round) u_partner3.put_symbol(8'h00, 0, 0);
    for (int t = 0; t < 3; t++) u_partner3.put_fc_dllp(psw_tb_partner_pkg::DLLP_INITFC2, t, 0, 0, 0);
    deadline = $time + 1000;
    while (find_dllp(0, 3, 8'hE0, rise) < 0 && $time < deadline) @(posedge pclk[3]);
    set_end = find_dllp(0, 3, 8'hE0, rise);
    if (set_end < 0) begin
      scoreboard.error($sformatf("round %0d: bench setup, partner 3's InitFC2 set did not reach rx_data", round));
      partner3_held = 0;
      return;
    end

    // DL_Active soon after
    tlp_ends = tx_tlp_ends[3];
    active_cycle = 0;
    repeat (1000) begin
      @(posedge pclk[3]);
      if (dl_up[3] === 1'b1 && active_cycle == 0) active_cycle = pin_cycles[3];
    end

    // The case as set up: every InitFC1 of the partner well before the port's first
    // one, nothing else from the partner, and no InitFC2 from the port before ours
    first_init1 = find_dllp(1, 3, 8'h40, rise);
    last_init1 = 0;
    partner_init1 = 0;
    partner_other = 0;
    foreach (rx_dllps[3][i]) begin
      if (rx_dllps[3][i].cycle <= rise) continue;
      if (rx_dllps[3][i].kind inside {8'h40, 8'h50, 8'h60}) begin
        last_init1 = rx_dllps[3][i].cycle;
        partner_init1++;
      end else if (!(rx_dllps[3][i].kind inside {8'hC0, 8'hD0, 8'hE0}) || !rx_dllps[3][i].good) begin
        partner_other++;
      end
    end
    if (first_init1 < 0 || last_init1 + 20 > tx_dllps[3][first_init1].cycle)
      scoreboard.error($sformatf("round %0d: bench setup, partner 3's last InitFC1 ended in cycle %0d, too close to the port's first InitFC1", round, last_init1 - rise));
    if (partner_init1 != 6 || partner_other != 0 || find_dllp(0, 3, 8'hC0, rise, 2) >= 0)
      scoreboard.error($sformatf("round %0d: bench setup, partner 3 sent %0d InitFC1 and %0d other DLLPs, 6 InitFC1 and one InitFC2 set intended", round, partner_init1, partner_other));
    init2 = find_dllp(1, 3, 8'hC0, rise);
    if (init2 >= 0 && tx_dllps[3][init2].cycle < rx_dllps[3][set_end].cycle)
      scoreboard.error($sformatf("round %0d: bench setup, port 3 sent InitFC2 in cycle %0d before the partner's InitFC2 set had arrived", round, tx_dllps[3][init2].cycle - rise));

    // Both ends in DL_Active. The partner waits in FC_INIT2 for an InitFC2, an
    // UpdateFC or a TLP from the port.
    init2 = 0;
    updates = 0;
    foreach (tx_dllps[3][i]) begin
      if (tx_dllps[3][i].cycle <= rx_dllps[3][set_end].cycle || !tx_dllps[3][i].good) continue;
      if (tx_dllps[3][i].kind inside {8'hC0, 8'hD0, 8'hE0}) init2++;
      if (tx_dllps[3][i].kind inside {8'h80, 8'h90, 8'hA0}) updates++;
    end
    if (active_cycle != 0 && dl_up[3] !== 1'b1)
      scoreboard.error($sformatf("round %0d: p3_dl_up rose in pclk3 cycle %0d after link_up rose and fell again with no link loss", round, active_cycle - rise));
    else if (dl_up[3] !== 1'b1)
      scoreboard.error($sformatf("round %0d: p3_dl_up still low in pclk3 cycle %0d after link_up rose, 1000 cycles after the END of partner 3's one InitFC2 set on rx_data (cycle %0d, the port's InitFC1 set ended in cycle %0d), with %0d InitFC2 DLLPs on tx_data since; expected DL_Active",
                                 round, pin_cycles[3] - rise, rx_dllps[3][set_end].cycle - rise, tx_dllps[3][answered].cycle - rise, init2));
    else if (init2 + updates == 0 && tx_tlp_ends[3] == tlp_ends)
      scoreboard.error($sformatf("round %0d: port 3 is in DL_Active but sent no InitFC2, UpdateFC or TLP in the 1000 cycles after the partner's InitFC2 set, so the partner cannot leave FC_INIT2", round));
    else
      $display("%t round %0d: port 3 in DL_Active %0d cycles after the END of the partner's one InitFC2 set, with %0d InitFC2 and %0d UpdateFC DLLPs sent", $time, round,
               active_cycle - rx_dllps[3][set_end].cycle, init2, updates);

    // Partner released
    partner3_held = 0;
    bench.wait_active(3, 30_000);
  endtask

  task automatic test_fc_init2_one_set();
    int ticket;
    // The scripted DLLPs take the partner's CRC, so it is held to the specification's vectors first
    if (psw_tb_partner_pkg::dllp_crc(8'h00, 8'h00, 8'h00, 8'h00) != 16'h62B3 || psw_tb_partner_pkg::dllp_crc(8'h40, 8'h05, 8'h00, 8'h40) != 16'h700C)
      scoreboard.error("bench setup, the partner's DLLP CRC disagrees with the test vectors");
    u_partner3.adv_ph = 0;
    u_partner3.adv_pd = 0;
    u_partner3.adv_nph = 0;
    u_partner3.adv_npd = 0;
    u_partner3.adv_cplh = 0;
    u_partner3.adv_cpld = 0;
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 3; p++) expect_stable[p] = 1;
    pin_watch = 1;
    fc_init2_round(0);
    fc_init2_round(1);

    // Port 3 carries traffic both ways
    ticket = submit(0, make_tlp(0, 3, "W", 16));
    bench.wait_ticket(ticket, 10_000, "a write to port 3 after the rounds");
    ticket = submit(3, make_tlp(3, 0, "W", 16));
    bench.wait_ticket(ticket, 10_000, "a write from port 3 after the rounds");
    finish_test();
  endtask

  // Retrain Link is written a number of times into port 3's header, each write
  // retrains the link once, and a port reset follows long after the last one.
  // The reset must raise no retrain request of its own.
  task automatic retrain_then_reset(int writes);
    time deadline;
    int rises;
    int trainings;
    longint unsigned release_cycle;
    string writes_text;

    if (writes == 1) writes_text = "one Retrain Link write";
    else writes_text = $sformatf("%0d Retrain Link writes", writes);
    bring_up(4'hF);
    model.reset();
    bench.enumerate();

    // Retrains
    for (int n = 1; n <= writes; n++) begin
      rises = pin_retrain_rises[3];
      trainings = pin_training_rises[3];
      bench.config_write(3, 12'h50, 32'h0000_0020);
      deadline = $time + 4000;
      while ((pin_retrain_rises[3] == rises || pin_training_rises[3] == trainings || retrain_req[3] !== 1'b0) && $time < deadline) @(posedge pclk[3]);
      if (pin_retrain_rises[3] != rises + 1 || pin_training_rises[3] == trainings || retrain_req[3] !== 1'b0)
        scoreboard.error($sformatf("Retrain Link write %0d of %0d: p3_retrain_req rose %0d times and is %b, link_training rose %0d times",
                                   n, writes, pin_retrain_rises[3] - rises, retrain_req[3], pin_training_rises[3] - trainings));
      wait_ns(2000);
    end

    // Port reset thousands of cycles later
    repeat (3000) @(posedge pclk[3]);
    port_rst_n[3] = 0;
    wait_ns(1000);
    rises = pin_retrain_rises[3];
    port_rst_n[3] = 1;
    release_cycle = pin_cycles[3];
    bench.wait_active(3, 30_000);
    wait_ns(2000);
    if (pin_retrain_rises[3] != rises)
      scoreboard.error($sformatf("p3_retrain_req rose in pclk3 cycle %0d after p3_rst_n was released, following %s and none since; expected it to stay low",
                                 pin_retrain_rise_cycle[3] - release_cycle, writes_text));
    else
      $display("%t no retrain request after the port reset that followed %s", $time, writes_text);
  endtask

  task automatic test_retrain_after_reset();
    retrain_then_reset(2);
    retrain_then_reset(1);
    retrain_then_reset(3);
    finish_test();
  endtask

  // UpdateFC DLLPs seen on tx_data, numbered by the pclk edges of their port
  typedef struct {
    int kind;
    int header;
    int data;
    bit [31:0] bytes;
    longint edge_number;
    longint ready_number;
    bit refresh;
  } updatefc_seen_t;

  localparam int UPDATE_SPACING = 32;
  localparam int REFRESH_PERIOD = 3501;
  localparam int REFRESH_SPAN = 24;
  localparam int UPDATE_WINDOW = 600;
  localparam int ACKNAK_CYCLES = 98;

  updatefc_seen_t updatefc_log [4][$];
  longint port_edge [4];
  longint port_ready_edge [4];
  longint refresh_end [4];

  function automatic string fc_type_name(int kind);
    return kind == 0 ? "P" : kind == 1 ? "NP" : "Cpl";
  endfunction

  function automatic string updatefc_text(updatefc_seen_t entry);
    return $sformatf("UpdateFC-%s %02x %02x %02x %02x (HdrFC %0d, DataFC %0d)", fc_type_name(entry.kind),
                     entry.bytes[31:24], entry.bytes[23:16], entry.bytes[15:8], entry.bytes[7:0], entry.header, entry.data);
  endfunction

  // A refresh sends every type in turn, so all three types within a few DLLPs mark one
  function automatic void log_updatefc(int port, bit [7:0] body [6]);
    updatefc_seen_t entry;
    bit [2:0] kinds;
    int first;
    entry.kind = int'(body[0][5:4]);
    entry.header = int'({body[1][5:0], body[2][7:6]});
    entry.data = int'({body[2][3:0], body[3]});
    entry.bytes = {body[0], body[1], body[2], body[3]};
    entry.edge_number = port_edge[port];
    entry.ready_number = port_ready_edge[port];
    entry.refresh = 0;
    updatefc_log[port].push_back(entry);

    kinds = '0;
    first = updatefc_log[port].size();
    while (first > 0 && updatefc_log[port][first - 1].ready_number + REFRESH_SPAN >= entry.ready_number) begin
      first--;
      kinds[updatefc_log[port][first].kind] = 1'b1;
    end
    if (kinds == 3'b111) begin
      for (int i = first; i < updatefc_log[port].size(); i++) updatefc_log[port][i].refresh = 1;
      refresh_end[port] = entry.ready_number;
    end
  endfunction

  // Edge counts and the UpdateFC log of one port, decoded symbol by symbol
  task automatic watch_port(int port);
    bit in_packet;
    int count;
    bit [7:0] body [6];
    in_packet = 0;
    count = 0;
    forever begin
      @(posedge pclk[port]);
      port_edge[port]++;
      if (tx_ready[port] !== 1'b1) continue;
      port_ready_edge[port]++;
      for (int lane = 0; lane < 4; lane++) begin
        automatic bit [7:0] symbol = tx_data[port][8 * lane +: 8];
        automatic bit control = tx_datak[port][lane];
        if (control && symbol == 8'h5C) begin
          in_packet = 1;
          count = 0;
        end else if (control) begin
          if (in_packet && symbol == 8'hFD && count == 6 && body[0][7:6] == 2'b10 && body[0][5:4] != 2'b11 && body[0][3:0] == 4'h0)
            log_updatefc(port, body);
          in_packet = 0;
        end else if (in_packet) begin
          if (count < 6) body[count] = symbol;
          count++;
        end
      end
    end
  endtask

  task automatic start_watch();
    for (int p = 0; p < 4; p++) refresh_end[p] = -1;
    fork
      watch_port(0);
      watch_port(1);
      watch_port(2);
      watch_port(3);
    join_none
  endtask

  // Waits until the next refresh of a port is more than a window away
  task automatic keep_clear_of_refresh(int port, int window);
    longint next;
    longint deadline;
    deadline = port_edge[port] + 2 * REFRESH_PERIOD;
    while (refresh_end[port] < 0 && port_edge[port] < deadline) @(posedge pclk[port]);
    if (refresh_end[port] < 0) begin
      scoreboard.error($sformatf("port %0d: no refresh of all three UpdateFC types on tx_data within %0d cycles", port, 2 * REFRESH_PERIOD));
      return;
    end
    next = refresh_end[port] + REFRESH_PERIOD;
    while (next < port_ready_edge[port]) next += REFRESH_PERIOD;
    if (port_ready_edge[port] + window >= next - 2 * REFRESH_SPAN)
      while (port_ready_edge[port] < next + 2 * REFRESH_SPAN) @(posedge pclk[port]);
  endtask

  // One TLP from an idle port and the UpdateFCs that return its credits. Every
  // UpdateFC of the window outside a refresh must carry credits that moved since
  // the last one of its type and come at least 32 cycles after the last such one.
  task automatic updatefc_case(int source, int destination, byte kind, int length_dw);
    tlp_t tlp;
    int ticket;
    int fc_kind;
    int data_credits;
    int full_header;
    int full_data;
    int header_before;
    int data_before;
    int header_expected;
    int data_expected;
    int updates;
    int refresh_at;
    int last;
    longint window_start;
    longint window_end;
    string what;
    updatefc_seen_t entry;

    bench.wait_quiet(20_000, "before an UpdateFC case");
    wait_ns(400);
    keep_clear_of_refresh(source, UPDATE_WINDOW);

    // The TLP and its credits
    case (kind)
      "W": begin
        tlp = make_tlp(source, destination, "W", length_dw);
        fc_kind = 0;
        data_credits = (length_dw + 3) / 4;
        what = $sformatf("memory write of %0d DW", length_dw);
      end
      "R": begin
        tlp = make_tlp(source, destination, "R", length_dw);
        fc_kind = 1;
        data_credits = 0;
        what = $sformatf("memory read of %0d DW", length_dw);
      end
      // A configuration write is non-posted with one data credit
      "F": begin
        tlp = bench.config_request(destination, 12'h048, 1, 32'h0);
        fc_kind = 1;
        data_credits = 1;
        what = "configuration write";
      end
      default: begin
        tlp = make_tlp(source, destination, "C", length_dw);
        fc_kind = 2;
        data_credits = (length_dw + 3) / 4;
        what = $sformatf("completion of %0d DW", length_dw);
      end
    endcase
    full_header = fc_kind == 0 ? `CASE_PARTNER(source, exp_init_ph) : fc_kind == 1 ? `CASE_PARTNER(source, exp_init_nph) : `CASE_PARTNER(source, exp_init_cplh);
    full_data = fc_kind == 0 ? `CASE_PARTNER(source, exp_init_pd) : fc_kind == 1 ? `CASE_PARTNER(source, exp_init_npd) : `CASE_PARTNER(source, exp_init_cpld);
    header_before = int'(`CASE_PARTNER(source, dut_limit_hdr[fc_kind]));
    data_before = int'(`CASE_PARTNER(source, dut_limit_data[fc_kind]));
    if ((header_before - int'(`CASE_PARTNER(source, dut_consumed_hdr[fc_kind])) + 256) % 256 != full_header ||
        (data_before - int'(`CASE_PARTNER(source, dut_consumed_data[fc_kind])) + 4096) % 4096 != full_data)
      scoreboard.error($sformatf("port %0d: credits of type %0d not all returned before the %s", source, fc_kind, what));
    header_expected = (header_before + 1) % 256;
    data_expected = (data_before + data_credits) % 4096;

    // Send it and watch the source port
    window_start = port_ready_edge[source];
    ticket = submit(source, tlp, 0, kind == "F" ? EXPECT_LOCAL : destination);
    while (port_ready_edge[source] < window_start + UPDATE_WINDOW) @(posedge pclk[source]);
    window_end = port_ready_edge[source];
    if (!done(ticket)) scoreboard.error($sformatf("port %0d: the %s did not reach its destination within %0d cycles", source, what, UPDATE_WINDOW));

    // Spacing and movement
    updates = 0;
    refresh_at = -1;
    last = -1;
    for (int i = 0; i < updatefc_log[source].size(); i++) begin
      int previous;
      int previous_own;
      entry = updatefc_log[source][i];
      if (entry.ready_number <= window_start || entry.ready_number > window_end) continue;
      if (entry.kind == fc_kind) last = i;
      if (entry.refresh) begin
        if (refresh_at < 0) refresh_at = i;
        continue;
      end
      if (entry.kind == fc_kind) updates++;
      previous = -1;
      previous_own = -1;
      for (int j = i - 1; j >= 0 && previous_own < 0; j--) begin
        if (updatefc_log[source][j].kind != entry.kind) continue;
        if (previous < 0) previous = j;
        if (!updatefc_log[source][j].refresh) previous_own = j;
      end
      if (previous_own >= 0 && entry.ready_number - updatefc_log[source][previous_own].ready_number < UPDATE_SPACING)
        scoreboard.error($sformatf("port %0d: after a %s, %s ended on tx_data at cycle %0d and %s at cycle %0d, %0d cycles later, at least %0d expected",
                                   source, what, updatefc_text(updatefc_log[source][previous_own]), updatefc_log[source][previous_own].edge_number,
                                   updatefc_text(entry), entry.edge_number, entry.ready_number - updatefc_log[source][previous_own].ready_number, UPDATE_SPACING));
      else if (previous >= 0 && updatefc_log[source][previous].header == entry.header && updatefc_log[source][previous].data == entry.data)
        scoreboard.error($sformatf("port %0d: after a %s, %s at cycle %0d repeats the credits of the UpdateFC at cycle %0d, though they had not moved",
                                   source, what, updatefc_text(entry), entry.edge_number, updatefc_log[source][previous].edge_number));
    end

    // Credits returned
    if (last < 0)
      scoreboard.error($sformatf("port %0d: no UpdateFC-%s on tx_data within %0d cycles of a %s, HdrFC %0d and DataFC %0d expected",
                                 source, fc_type_name(fc_kind), UPDATE_WINDOW, what, header_expected, data_expected));
    else if (updatefc_log[source][last].header != header_expected || updatefc_log[source][last].data != data_expected)
      scoreboard.error($sformatf("port %0d: the last UpdateFC-%s after a %s, at cycle %0d, carries HdrFC %0d and DataFC %0d, %0d and %0d expected",
                                 source, fc_type_name(fc_kind), what, updatefc_log[source][last].edge_number,
                                 updatefc_log[source][last].header, updatefc_log[source][last].data, header_expected, data_expected));
    else if (updates == 0)
      scoreboard.error($sformatf("port %0d: the credits of a %s came back without an UpdateFC-%s of their own", source, what, fc_type_name(fc_kind)));
    if (refresh_at >= 0)
      scoreboard.error($sformatf("port %0d: UpdateFCs of all three types from cycle %0d, inside a window kept clear of the refresh every %0d cycles",
                                 source, updatefc_log[source][refresh_at].edge_number, REFRESH_PERIOD));
    $display("%t port %0d: %s, %0d UpdateFC-%s outside a refresh, the last at cycle %0d", $time, source, what, updates, fc_type_name(fc_kind),
             last < 0 ? 0 : updatefc_log[source][last].edge_number);
  endtask

  task automatic test_updatefc_spacing();
    string kinds;
    int lengths [15] = '{1, 2, 4, 5, 16, 33, 64, 1, 64, 1, 1, 3, 8, 32, 64};
    int source;
    start_watch();
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 4; p++) expect_stable[p] = 1;

    // Posted, non-posted and completion TLPs of several lengths, one at a time
    kinds = "WWWWWWWRRFCCCCC";
    for (int n = 0; n < kinds.len(); n++) begin
      source = kinds[n] == "F" ? 0 : n % 4;
      updatefc_case(source, kinds[n] == "F" ? 1 : (source + 1) % 4, kinds[n], lengths[n]);
    end
    finish_test();
  endtask

  // Partner controls for symbols placed by hand
  task automatic set_hold(int port, int limit);
    case (port)
      0: u_partner0.max_outstanding = limit;
      1: u_partner1.max_outstanding = limit;
      2: u_partner2.max_outstanding = limit;
      default: u_partner3.max_outstanding = limit;
    endcase
  endtask

  function automatic void put_raw(int port, byte unsigned value, bit control, bit packet);
    case (port)
      0: u_partner0.put_symbol(value, control, packet);
      1: u_partner1.put_symbol(value, control, packet);
      2: u_partner2.put_symbol(value, control, packet);
      default: u_partner3.put_symbol(value, control, packet);
    endcase
  endfunction

  // Refresh and idle gaps of the partners would move the packets placed by hand
  task automatic raw_partners();
    u_partner0.no_gap = 1;
    u_partner1.no_gap = 1;
    u_partner2.no_gap = 1;
    u_partner3.no_gap = 1;
    u_partner0.updatefc_period = 1 << 30;
    u_partner1.updatefc_period = 1 << 30;
    u_partner2.updatefc_period = 1 << 30;
    u_partner3.updatefc_period = 1 << 30;
  endtask

  function automatic bit partner_settled(int port);
    return `CASE_PARTNER(port, ring_count()) == 0 && !`CASE_PARTNER(port, ack_pending) && !`CASE_PARTNER(port, nak_pending) &&
           !`CASE_PARTNER(port, fc_update_request[0]) && !`CASE_PARTNER(port, fc_update_request[1]) && !`CASE_PARTNER(port, fc_update_request[2]) &&
           `CASE_PARTNER(port, tx_outstanding()) == 0;
  endfunction

  function automatic string symbol_name(byte unsigned value);
    case (value)
      8'h1C: return "SKP";
      8'hBC: return "COM";
      8'hF7: return "PAD";
      8'h5C: return "SDP";
      default: return "STP";
    endcase
  endfunction

  task automatic set_replay_change(int port, int count);
    case (port)
      0: u_partner0.inject_replay_mismatch = count;
      1: u_partner1.inject_replay_mismatch = count;
      2: u_partner2.inject_replay_mismatch = count;
      default: u_partner3.inject_replay_mismatch = count;
    endcase
  endtask

  task automatic set_ack_checks(int port, bit value);
    case (port)
      0: begin u_partner0.check_ack_delay = value; u_partner0.check_ack_latency = value; end
      1: begin u_partner1.check_ack_delay = value; u_partner1.check_ack_latency = value; end
      2: begin u_partner2.check_ack_delay = value; u_partner2.check_ack_latency = value; end
      default: begin u_partner3.check_ack_delay = value; u_partner3.check_ack_latency = value; end
    endcase
  endtask

  // After a failed case the port's receiver may still be inside the cut packet,
  // so the link is taken down and brought up again. The partner's Ack checks are
  // off meanwhile, since its replay timer would stop the simulation.
  task automatic clear_port(int port);
    set_ack_checks(port, 0);
    scoreboard.make_optional(4'(1 << port));
    expect_stable[port] = 0;
    case (port)
      1: u_partner1.force_link_down(300);
      2: u_partner2.force_link_down(300);
      default: u_partner3.force_link_down(300);
    endcase
    wait_level(port, 0, 2000, "after its link was taken down to clear a cut packet");
    bench.wait_active(port, 30_000);
    wait_ns(500);
    expect_stable[port] = 1;
    set_ack_checks(port, 1);
  endtask

  // A packet that starts in symbol start and is cut by a K symbol distance symbols
  // later, followed by logical idle (follow 0) or by a good TLP from the next
  // symbol (follow 1). With follow 2 a good TLP ends in symbol 0, the cut packet
  // takes symbols 1 and 2 and a good TLP starts in symbol 3, so follow also counts
  // the partner's TLPs. These are held back until the symbols ahead of them are
  // queued, and their replays carry a changed last byte, so the destination shows
  // which copy the port took.
  task automatic cut_case(input int port, input int destination, input bit dllp, input int start, input int distance,
                          input byte unsigned cut, input int follow, output bit failed);
    int tickets [$];
    int changed_tickets [$];
    tlp_t originals [$];
    tlp_t changed;
    int last_byte;
    psw_prediction prediction;
    int hold;
    int seq;
    int naks_before;
    int replays_before;
    int cut_position;
    int cut_word;
    int end_word;
    int nak_delay;
    int ack_delay;
    int naks;
    longint base_edge;
    longint edge_now;
    bit [31:0] start_data;
    bit [3:0] start_datak;
    bit [31:0] cut_data;
    bit [3:0] cut_datak;
    time deadline;
    string packet;
    string where;
    string what;

    bench.wait_quiet(20_000, "before a cut packet");
    hold = `CASE_PARTNER(port, max_outstanding);
    set_hold(port, 0);

    // The changed copies are expected first and optional, so the scoreboard drops
    // them when the first copies arrive and takes them quietly otherwise
    for (int n = 0; n < follow; n++) begin
      originals.push_back(make_tlp(port, destination, "w", 1));
      changed = originals[n];
      last_byte = changed.size() - 1;
      changed[last_byte] = changed[last_byte] ^ 8'h01;
      prediction = bench.model.predict(port, changed);
      changed_tickets.push_back(scoreboard.add(port, prediction.destination, prediction.traffic_class, prediction.bytes, prediction.mask, 1, 0,
                                               "replay with a changed last byte", $time));
    end
    foreach (originals[n]) tickets.push_back(submit(port, originals[n], 0, destination));
    deadline = $time + 20_000;
    do begin
      @(posedge pclk[port]);
      #2;
    end while ((`CASE_PARTNER(port, tx_queue_size()) != tickets.size() || !partner_settled(port)) && $time < deadline);
    if (!partner_settled(port)) scoreboard.error($sformatf("bench: partner %0d not idle before a cut packet", port));

    // Symbols of the cut packet
    base_edge = port_edge[port];
    naks_before = `CASE_PARTNER(port, rx_nak_count);
    replays_before = `CASE_PARTNER(port, replay_count);
    set_replay_change(port, follow == 0 ? 0 : 1);
    seq = int'(`CASE_PARTNER(port, next_tx_seq));
    if (follow == 2) begin
      start = 25;
      distance = 1;
      put_raw(port, 8'h00, 0, 0);
      set_hold(port, hold);
      @(posedge pclk[port]);
      #2;
      if (`CASE_PARTNER(port, next_tx_seq) != (seq + 1) % 4096 || `CASE_PARTNER(port, ring_count()) != 21)
        scoreboard.error($sformatf("bench: partner %0d did not frame its first TLP from symbol 1", port));
      seq = (seq + 1) % 4096;
    end else begin
      for (int i = 0; i < start; i++) put_raw(port, 8'h00, 0, 0);
    end
    put_raw(port, dllp ? 8'h5C : 8'hFB, 1, 1);
    for (int i = 1; i < distance; i++) put_raw(port, dllp ? 8'h00 : i == 1 ? 8'(seq >> 8) : 8'(seq), 0, 1);
    put_raw(port, cut, 1, 1);
    set_hold(port, hold);
    cut_position = start + distance;
    cut_word = cut_position / 4;
    end_word = follow == 0 ? cut_word : (cut_position + 24) / 4;

    // Word n of the symbols is put on rx_data at edge base_edge + 1 + n. The
    // watch ends on the 98th edge after the last END, as the partner's own Ack
    // check would stop the simulation one edge later.
    nak_delay = -1;
    ack_delay = -1;
    do begin
      @(posedge pclk[port]);
      #2;
      edge_now = port_edge[port];
      if (edge_now == base_edge + 1 + start / 4) begin
        start_data = rx_data[port];
        start_datak = rx_datak[port];
      end
      if (edge_now == base_edge + 1 + cut_word) begin
        cut_data = rx_data[port];
        cut_datak = rx_datak[port];
      end
      if (nak_delay < 0 && `CASE_PARTNER(port, rx_nak_count) != naks_before) nak_delay = int'(edge_now - base_edge - 1 - cut_word);
      if (follow != 0 && ack_delay < 0 && edge_now >= base_edge + 1 + end_word && `CASE_PARTNER(port, tx_outstanding()) == 0)
        ack_delay = int'(edge_now - base_edge - 1 - end_word);
    end while (edge_now < base_edge + 1 + end_word + ACKNAK_CYCLES);

    // What the pins showed
    if (dllp) packet = "DLLP with SDP";
    else packet = "TLP with STP";
    if (cut_word == start / 4) where = "the same word";
    else where = $sformatf("the next word (start word rx_data %08x, rx_datak %04b)", start_data, start_datak);
    what = $sformatf("port %0d: %s in symbol %0d cut by %s in symbol %0d of %s (rx_data %08x, rx_datak %04b)",
                     port, packet, start % 4, symbol_name(cut), cut_position % 4, where, cut_data, cut_datak);
    if (follow == 2) what = {what, $sformatf(", after a TLP ending in symbol 0 and before TLP %0d starting in symbol 3", seq)};
    else if (follow == 1) what = {what, $sformatf(", then TLP %0d from the next symbol", seq)};
    else what = {what, ", then logical idle"};
    failed = 0;
    if (!dllp && nak_delay < 0) begin
      scoreboard.error($sformatf("%s: no Nak on tx_data within %0d cycles of the cut, a Nak expected", what, ACKNAK_CYCLES));
      failed = 1;
    end
    if (dllp && nak_delay >= 0) begin
      scoreboard.error($sformatf("%s: Nak on tx_data %0d cycles after the cut, none expected as the DLLP is discarded", what, nak_delay));
      failed = 1;
    end
    if (follow != 0 && ack_delay < 0) begin
      scoreboard.error($sformatf("%s: TLP %0d not acknowledged within %0d cycles of its END on rx_data (%0d Naks), received and acknowledged expected",
                                 what, seq, ACKNAK_CYCLES, `CASE_PARTNER(port, rx_nak_count) - naks_before));
      failed = 1;
    end

    // Forwarded as first sent
    if (!failed && follow != 0) begin
      deadline = $time + 4000;
      while ((!done(tickets[0]) || !done(tickets[tickets.size() - 1])) && $time < deadline) @(posedge core_clk);
      foreach (tickets[i])
        if (!done(tickets[i])) begin
          scoreboard.error($sformatf("%s: TLP %0d acknowledged but not forwarded to port %0d as first sent (%0d Naks, %0d replays), %s",
                                     what, (seq - tickets.size() + 1 + i + 4096) % 4096, destination, `CASE_PARTNER(port, rx_nak_count) - naks_before,
                                     `CASE_PARTNER(port, replay_count) - replays_before,
                                     done(changed_tickets[i]) ? "its replay with a changed last byte went out in its place" : "nor was its replay"));
          failed = 1;
        end
    end
    set_replay_change(port, 0);
    if (failed) begin
      set_hold(port, hold);
      clear_port(port);
      return;
    end

    // A good TLP after logical idle, then every TLP delivered and one Nak for a cut TLP
    if (follow == 0) tickets.push_back(submit(port, make_tlp(port, destination, "w", 1), 0, destination));
    foreach (tickets[i]) bench.wait_ticket(tickets[i], 10_000, $sformatf("TLP from port %0d after the cut packet", port));
    wait_partner_idle(port, 10_000);
    repeat (100) @(posedge pclk[port]);
    naks = `CASE_PARTNER(port, rx_nak_count) - naks_before;
    if (naks != (dllp ? 0 : 1)) begin
      scoreboard.error($sformatf("%s: %0d Naks on tx_data, %0d expected", what, naks, dllp ? 0 : 1));
      failed = 1;
    end
  endtask

  // Every start symbol and cut distance with three cutting symbols. Cuts past
  // the end of the start word are the control. Ports 1 to 3 send, since a link
  // loss on port 0 would take every port down.
  task automatic cut_sweep(int follow);
    byte unsigned cuts [3] = '{8'h1C, 8'hBC, 8'hF7};
    int count;
    int failures;
    int port;
    int destination;
    bit failed;
    count = 0;
    failures = 0;
    for (int dllp = 0; dllp < 2; dllp++)
      for (int start = 0; start < 4; start++)
        for (int distance = 1; distance <= 3; distance++)
          foreach (cuts[c]) begin
            port = 1 + count % 3;
            destination = (port + 1 + count / 3 % 3) % 4;
            cut_case(port, destination, dllp[0], start, distance, cuts[c], follow, failed);
            count++;
            failures += failed;
          end
    $display("%t %0d cut packets, %0d failed", $time, count, failures);
  endtask

  task automatic test_k_cut_start_word();
    start_watch();
    raw_partners();
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 4; p++) expect_stable[p] = 1;
    cut_sweep(0);
    finish_test();
  endtask

  task automatic test_k_cut_then_start();
    byte unsigned cuts [3] = '{8'h1C, 8'hBC, 8'hF7};
    int failures;
    bit failed;
    start_watch();
    raw_partners();
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 4; p++) expect_stable[p] = 1;
    cut_sweep(1);

    // A word that ends one packet, starts and cuts a second and starts a third
    failures = 0;
    for (int dllp = 0; dllp < 2; dllp++)
      foreach (cuts[c]) begin
        cut_case(1 + c, (2 + c) % 4, dllp[0], 0, 0, cuts[c], 2, failed);
        failures += failed;
      end
    $display("%t 6 words that end, start and cut, and start packets, %0d failed", $time, failures);
    finish_test();
  endtask

  // A replay skips the TLPs that an Ack releases while it runs (interface
  // specification, section Transmit and replay). In each round port 3's
  // partner holds its Acks while six writes leave port 3, so REPLAY_TIMER
  // starts a replay of all six, and the partner lets its Ack of the sixth go
  // a set number of cycles after the STP of the replay's first TLP. The
  // rounds move that point from 0 to 95 cycles, over the first replayed TLP
  // and past its end, so that in some rounds the next TLP has already been
  // picked and goes out whole. The watch on released TLPs then finds any
  // released TLP that starts later.
  task automatic test_replay_skip_released();
    int replays;
    time deadline;
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 4; p++) expect_stable[p] = 1;
    watch_release[3] = 1;
    for (int round = 0; round < 20; round++) begin
      u_partner3.stop_acking = 1;
      replays = replay_stps[3];
      for (int n = 0; n < 6; n++) void'(submit(1, make_tlp(1, 3, "W", n == 0 ? 64 : 12 * n)));
      deadline = $time + 40_000;
      while (replay_stps[3] == replays && $time < deadline) @(posedge pclk[3]);
      if (replay_stps[3] == replays) scoreboard.error($sformatf("round %0d: port 3 started no replay while its partner held its Acks", round));
      repeat (5 * round) @(posedge pclk[3]);
      u_partner3.stop_acking = 0;
      bench.wait_quiet(20_000, "writes to port 3");
      deadline = $time + 20_000;
      while (!(release_known[3] && release_seq[3] == top_seq[3]) && $time < deadline) @(posedge core_clk);
      if (!(release_known[3] && release_seq[3] == top_seq[3])) scoreboard.error($sformatf("round %0d: partner 3 did not acknowledge TLP %0d", round, top_seq[3]));
      wait_ns(2000);
    end
    watch_release[3] = 0;
    $display("%t port 3: %0d replays, %0d Acks released TLPs ahead of the TLP being sent, %0d released TLPs started, the latest %0d cycles with tx_ready high after the END of the Ack",
             $time, replay_stps[3], skip_chances[3], covered_stps[3], covered_stp_latest[3]);
    if (skip_chances[3] < 20)
      scoreboard.error($sformatf("only %0d Acks released TLPs ahead of the TLP being sent, 20 rounds expected them", skip_chances[3]));
    finish_test();
  endtask

  // A released TLP's words return to the egress writer only after its last
  // word has been read for transmission (interface specification, section
  // Transmit and replay). In each round port 3's partner holds its Acks while
  // six writes of 67 words leave port 3, and once REPLAY_TIMER has started
  // their replay the partner holds tx_ready low from the STP of the replay's
  // first TLP and lets its Ack of the sixth go. Four more writes of 67 words
  // then wait for port 3, and the 110 words that the replay buffer has free
  // ahead of the first TLP's start take only one of them. Had its words been
  // returned, the others would overwrite them before the framer reads them
  // after the stall, and the partner would see the first TLP sent again with
  // different bytes. The rounds move the stall's start over the first words.
  // Nothing at the pins shows the writes held during the stall, so the run
  // rests on the partner's comparison of the replayed bytes.
  task automatic test_replay_release_stall();
    int replays;
    int ends;
    int round_tickets [4];
    time deadline;
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 4; p++) expect_stable[p] = 1;
    watch_release[3] = 1;
    for (int round = 0; round < 6; round++) begin
      u_partner3.stop_acking = 1;
      replays = replay_stps[3];
      ends = tx_tlp_ends[3];
      for (int n = 0; n < 6; n++) void'(submit(1, make_tlp(1, 3, "W", 64)));
      deadline = $time + 40_000;
      while (replay_stps[3] == replays && $time < deadline) @(posedge pclk[3]);
      if (replay_stps[3] == replays) scoreboard.error($sformatf("round %0d: port 3 started no replay while its partner held its Acks", round));
      if (tx_tlp_ends[3] - ends != 6) scoreboard.error($sformatf("round %0d: %0d TLPs, not six, ended on port 3 before its replay", round, tx_tlp_ends[3] - ends));
      repeat (4 * round) @(posedge pclk[3]);
      u_partner3.tx_ready_gap_pct = 100;
      u_partner3.stop_acking = 0;
      for (int n = 0; n < 4; n++) round_tickets[n] = submit(1, make_tlp(1, 3, "W", 64));
      wait_ns(6000);
      u_partner3.tx_ready_gap_pct = 0;
      for (int n = 0; n < 4; n++) bench.wait_ticket(round_tickets[n], 20_000, "writes to port 3 after the stall");
      bench.wait_quiet(20_000, "writes to port 3");
      wait_ns(2000);
    end
    watch_release[3] = 0;
    $display("%t port 3: %0d replays, %0d Acks released TLPs ahead of the TLP being sent", $time, replay_stps[3], skip_chances[3]);
    if (skip_chances[3] < 6)
      scoreboard.error($sformatf("only %0d Acks released TLPs ahead of the TLP being sent, 6 rounds expected them", skip_chances[3]));
    finish_test();
  endtask

  task automatic set_tx_ready_gaps(int pct);
    u_partner0.tx_ready_gap_pct = pct;
    u_partner1.tx_ready_gap_pct = pct;
    u_partner2.tx_ready_gap_pct = pct;
    u_partner3.tx_ready_gap_pct = pct;
  endtask

  // The MAC may hold tx_ready low in any cycle (interface specification,
  // section PIPE transmit): the word is not taken and the block holds it. Here
  // every partner holds tx_ready low in 30% of the cycles, at random, while
  // traffic flows in every direction with Acks, UpdateFCs, Naks both ways and
  // replays. The partners check every DLLP's CRC and every TLP's LCRC, number
  // and replayed bytes, the scoreboard every TLP's bytes, and the watch on
  // released TLPs every STP. The run needs DLLPs whose SDP followed a stall
  // closely, so that stalls meet the framer's DLLP slots. Partner 3 holds its
  // Acks for 800 cycles, so port 3's REPLAY_TIMER runs out; that partner's
  // check of replay starts stays off, since it counts only cycles with
  // tx_ready high while REPLAY_TIMER counts every pclk cycle. The partners'
  // checks of the port's Ack delay stay off too: a partner takes a TLP as
  // covered by an Ack whose END comes 10 cycles after the TLP's, counting
  // cycles with tx_ready low, where the specification counts only cycles
  // with tx_ready high (section Sideband), so after a stall it can time the
  // next Ack from a later TLP than the one that started the port's timer.
  task automatic test_tx_ready_gaps();
    int sent;
    int stalled;
    bring_up(4'hF);
    bench.enumerate();
    for (int p = 0; p < 4; p++) begin
      expect_stable[p] = 1;
      watch_release[p] = 1;
      dllps_sent[p] = 0;
      dllps_after_stall[p] = 0;
    end
    u_partner3.check_replay_start = 0;
    u_partner0.check_ack_delay = 0;
    u_partner1.check_ack_delay = 0;
    u_partner2.check_ack_delay = 0;
    u_partner3.check_ack_delay = 0;
    set_tx_ready_gaps(30);
    bench.stream_depth = 4;
    bench.stream_set(0, 1, "CWCC");
    bench.stream_set(1, 2, "W");
    bench.stream_set(2, 3, "W");
    bench.stream_set(3, 0, "W");
    bench.stream_set(1, 0, "W", 8);
    bench.stream_set(2, 1, "W", 16);
    wait_ns(4000);
    u_partner1.inject_lcrc_errors = 2;
    u_partner2.discard_rx_tlps = 1;
    u_partner3.drop_acks = 800;
    wait_ns(12_000);
    bench.stream_stop();
    bench.wait_quiet(60_000, "traffic with tx_ready gaps");
    sent = 0;
    stalled = 0;
    for (int p = 0; p < 4; p++) begin
      sent += dllps_sent[p];
      stalled += dllps_after_stall[p];
      watch_release[p] = 0;
    end
    $display("%t %0d DLLPs left the ports, %0d of them within five cycles of a cycle with tx_ready low; replays at the pins %0d %0d %0d %0d",
             $time, sent, stalled, replay_stps[0], replay_stps[1], replay_stps[2], replay_stps[3]);
    if (stalled < 100)
      scoreboard.error($sformatf("only %0d DLLPs left within five cycles of a tx_ready stall, 100 at least expected", stalled));
    if (replay_stps[2] == 0 || replay_stps[3] == 0)
      scoreboard.error("ports 2 and 3 did not both replay");
    set_tx_ready_gaps(0);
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
      "link_loss_receive": test_link_loss_receive();
      "fc_init2_one_set": test_fc_init2_one_set();
      "retrain_after_reset": test_retrain_after_reset();
      "updatefc_spacing": test_updatefc_spacing();
      "k_cut_start_word": test_k_cut_start_word();
      "k_cut_then_start": test_k_cut_then_start();
      "replay_skip_released": test_replay_skip_released();
      "replay_release_stall": test_replay_release_stall();
      "tx_ready_gaps": test_tx_ready_gaps();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
