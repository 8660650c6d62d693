`timescale 1ns / 1ps

module noc_router_tb;

  import noc_ref_pkg::*;

  // Bench records

  typedef struct {
    logic [38:0] flit;
    bit          head;
    bit          tail;
    bit          poison;
    int          packet;
    int          index;
    int          not_before;
    bit          ignore_credit;
    bit          has_write;
    int          write_offset;
    logic [15:0] write_data;
  } flit_t;

  typedef struct {
    bit          we;
    int          sel;
    int          addr;
    logic [15:0] wdata;
    int          not_before;
    int          sample_edge;
    int          ack_edge;
    logic [15:0] expect_data;
    bit          check_data;
  } mnt_t;

  class packet_c;
    int          id;
    int          source;
    bit          vc;
    int          dest;
    int          length;
    logic [38:0] flits[$];
    bit          poison[$];
    int          rx_edge[$];
    int          tx_edge[$];
    int          sent;
    bit          head_sent;
    bit          closed_early;
    bit          evaluated;
    route_t      route;
    int          router;
    logic [4:0]  allowed;
    bit          uncertain;
    bit          expect_discard;
    bit          delivering;
    bit          done;
    bit          discarded;
    bit          truncated;
    bit          lost;
    int          out_port;
    bit          out_vc;
    int          received;
    int          head_latency;

    function new(int id_value, int source_value, bit vc_value, int dest_value);
      id = id_value;
      source = source_value;
      vc = vc_value;
      dest = dest_value;
      length = 0;
      sent = 0;
      head_sent = 0;
      closed_early = 0;
      evaluated = 0;
      route = '0;
      router = 0;
      allowed = '0;
      uncertain = 0;
      expect_discard = 0;
      delivering = 0;
      done = 0;
      discarded = 0;
      truncated = 0;
      lost = 0;
      out_port = -1;
      out_vc = 0;
      received = 0;
      head_latency = -1;
    endfunction

    function bit resolved();
      return done || discarded || truncated || lost;
    endfunction
  endclass

  // Clock, reset and pins

  real  period_ns;
  logic clk_noc;
  logic rst_n;
  logic pos_x;
  logic pos_y;

  logic        rx_valid  [PORTS];
  logic        rx_vc     [PORTS];
  logic        rx_head   [PORTS];
  logic        rx_tail   [PORTS];
  logic        rx_poison [PORTS];
  logic [38:0] rx_flit   [PORTS];
  wire  [1:0]  rx_credit [PORTS];
  wire         tx_valid  [PORTS];
  wire         tx_vc     [PORTS];
  wire         tx_head   [PORTS];
  wire         tx_tail   [PORTS];
  wire         tx_poison [PORTS];
  wire  [38:0] tx_flit   [PORTS];
  logic [1:0]  tx_credit [PORTS];
  wire         ready     [PORTS];
  logic        peer_ready[PORTS];

  logic        mnt_req;
  logic        mnt_we;
  logic [2:0]  mnt_sel;
  logic [7:0]  mnt_addr;
  logic [15:0] mnt_wdata;
  wire         mnt_ack;
  wire  [15:0] mnt_rdata;

  logic        bist_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [7:0]  bist_a_addr;
  logic        bist_a_data;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [7:0]  bist_b_addr;
  logic        bist_b_data;
  wire  [9:0]  bist_fail;

  logic [14:0] fault_dead;
  logic [5:0]  fault_far;

  wire  [4:0]  event_corrected;
  wire  [4:0]  event_uncorrectable;
  wire  [4:0]  event_discard;
  wire  [4:0]  event_table;

  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

`define NOC_TB_PORT(name, index) \
    .name``_rx_valid   (rx_valid[index]), \
    .name``_rx_vc      (rx_vc[index]), \
    .name``_rx_head    (rx_head[index]), \
    .name``_rx_tail    (rx_tail[index]), \
    .name``_rx_poison  (rx_poison[index]), \
    .name``_rx_flit    (rx_flit[index]), \
    .name``_rx_credit  (rx_credit[index]), \
    .name``_tx_valid   (tx_valid[index]), \
    .name``_tx_vc      (tx_vc[index]), \
    .name``_tx_head    (tx_head[index]), \
    .name``_tx_tail    (tx_tail[index]), \
    .name``_tx_poison  (tx_poison[index]), \
    .name``_tx_flit    (tx_flit[index]), \
    .name``_tx_credit  (tx_credit[index]), \
    .name``_ready      (ready[index]), \
    .name``_peer_ready (peer_ready[index]),

  noc_router dut (
    .clk_noc             (clk_noc),
    .rst_n               (rst_n),
    .pos_x               (pos_x),
    .pos_y               (pos_y),
    `NOC_TB_PORT(core0, 0)
    `NOC_TB_PORT(core1, 1)
    `NOC_TB_PORT(link, 2)
    `NOC_TB_PORT(meshx, 3)
    `NOC_TB_PORT(meshy, 4)
    .mnt_req             (mnt_req),
    .mnt_we              (mnt_we),
    .mnt_sel             (mnt_sel),
    .mnt_addr            (mnt_addr),
    .mnt_wdata           (mnt_wdata),
    .mnt_ack             (mnt_ack),
    .mnt_rdata           (mnt_rdata),
    .bist_en             (bist_en),
    .bist_a_men          (bist_a_men),
    .bist_a_wen          (bist_a_wen),
    .bist_a_ren          (bist_a_ren),
    .bist_a_addr         (bist_a_addr),
    .bist_a_data         (bist_a_data),
    .bist_b_men          (bist_b_men),
    .bist_b_wen          (bist_b_wen),
    .bist_b_ren          (bist_b_ren),
    .bist_b_addr         (bist_b_addr),
    .bist_b_data         (bist_b_data),
    .bist_fail           (bist_fail),
    .fault_dead          (fault_dead),
    .fault_far           (fault_far),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_discard       (event_discard),
    .event_table         (event_table),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

`undef NOC_TB_PORT

  // Bench state

  // Queue arrays take a power-of-two first dimension. Verilator 5.046 loses
  // push_back on a queue element selected by a variable index otherwise.
  localparam int PORT_SLOTS = 8;


  int          errors;
  int          cycle;
  bit          judge;
  int unsigned random_state;
  string       test_name;

  packet_c     packets[int];
  int          next_id;
  int          input_order[PORT_SLOTS][2][$];

  flit_t       send_queue[PORT_SLOTS][2][$];
  int          send_credit[PORTS][2];
  int          credit_due[PORT_SLOTS][2][$];
  int          send_credit_delay[PORTS];
  int          send_last_vc[PORTS];
  int          send_open[PORTS][2];
  bit          babble[PORTS];
  packet_c     evaluate_queue[$];
  int          pending_ids[$];

  bit          up[PORTS];
  int          given_credit[PORTS][2];
  int          announce[PORTS][2];
  int          announce_depth[PORTS];
  int          return_due[PORT_SLOTS][2][$];
  int          return_delay[PORTS];
  bit          hold_credits[PORTS];
  bit          credit_babble[PORTS];
  logic [1:0]  pulse_out[PORTS];
  int          open_packet[PORTS][2];
  int          rx_announced[PORTS][2];
  int          rx_credit_edges[PORT_SLOTS][2][$];
  int          credit_with_flit[PORTS];
  int          watch_port;
  int          watch_log[$];

  int          tx_count[PORTS];
  int          rx_count[PORTS];
  int          head_latency_min;
  int          head_latency_max;
  int          body_latency_min;
  int          body_latency_max;
  bit          strict_port;
  int          uncertain_discards[PORTS];

  int          event_seen[4][PORTS];
  int          event_expected[4][PORTS];
  bit          events_loose;

  mnt_t        mnt_queue[$];
  mnt_t        mnt_inflight[$];
  logic [15:0] table_shadow[PORTS][DESTINATIONS];
  bit          table_known[PORTS][DESTINATIONS];
  int          bist_low_edges;
  bit          reset_seen;
  bit          bist_seen;

  localparam int EVENT_CORRECTED = 0;
  localparam int EVENT_UNCORRECTABLE = 1;
  localparam int EVENT_DISCARD = 2;
  localparam int EVENT_TABLE = 3;

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic string port_name(int port);
    case (port)
      CORE0:   return "core0";
      CORE1:   return "core1";
      LINK:    return "link";
      MESHX:   return "meshx";
      default: return "meshy";
    endcase
  endfunction

  // Pin-side views

  function automatic int this_router();
    return router_index(pos_x, pos_y);
  endfunction

  function automatic logic [4:0] voted_dead();
    return (fault_dead[4:0] & fault_dead[9:5]) | (fault_dead[4:0] & fault_dead[14:10]) |
           (fault_dead[9:5] & fault_dead[14:10]);
  endfunction

  function automatic logic [1:0] voted_far();
    return (fault_far[1:0] & fault_far[3:2]) | (fault_far[1:0] & fault_far[5:4]) |
           (fault_far[3:2] & fault_far[5:4]);
  endfunction

  // Table requests near a BIST session do nothing.
  function automatic bit bist_window();
    return bist_en || bist_low_edges < 3;
  endfunction

  // Expected flit at the tx pins for a flit as sent

  function automatic bit expected_poison(packet_c packet, int index);
    if (packet.poison[index])
      return 1;
    return flit_status(packet.flits[index]) == ECC_UNCORRECTABLE;
  endfunction

  function automatic void count_input_errors(packet_c packet, int index);
    ecc_status_t status;
    if (packet.poison[index])
      return;
    status = flit_status(packet.flits[index]);
    if (status == ECC_CHECK_BIT || status == ECC_CORRECTED)
      event_expected[EVENT_CORRECTED][packet.source]++;
    if (status == ECC_UNCORRECTABLE)
      event_expected[EVENT_UNCORRECTABLE][packet.source]++;
  endfunction

  // Outcome of a head at the edge where the router samples it

  function automatic void evaluate_head(packet_c packet);
    logic [7:0]  dest;
    logic [15:0] entry;
    dest = flit_correct(packet.flits[0])[7:0];
    packet.router = this_router();
    if (!table_known[packet.source][dest])
      fail($sformatf("bench: head to %0d on %s before its table entry was loaded",
                     dest, port_name(packet.source)));
    entry = table_shadow[packet.source][dest];
    packet.route = packet_outcome(packet.router, packet.source, packet.vc, packet.flits[0],
                                  packet.poison[0], entry, voted_dead(), voted_far());
    packet.evaluated = 1;
    packet.expect_discard = packet.route.discard;
    if (packet.route.discard) begin
      packet.allowed = '0;
      event_expected[EVENT_DISCARD][packet.source]++;
      if (packet.route.table_error)
        event_expected[EVENT_TABLE][packet.source]++;
    end else if (strict_port) begin
      packet.allowed = 5'b1 << packet.route.port;
    end else begin
      packet.allowed = packet.route.candidates;
    end
  endfunction

  // Widens the expectation of every packet still in flight when the faults change
  function automatic void widen_in_flight();
    route_t later;
    logic [7:0] dest;
    foreach (packets[id]) begin
      packet_c packet = packets[id];
      if (packet.resolved() || !packet.head_sent)
        continue;
      if (!packet.uncertain) begin
        packet.uncertain = 1;
        uncertain_discards[packet.source]++;
        if (packet.evaluated && packet.expect_discard)
          event_expected[EVENT_DISCARD][packet.source]--;
      end
      dest = flit_correct(packet.flits[0])[7:0];
      later = packet_outcome(packet.router, packet.source, packet.vc, packet.flits[0], packet.poison[0],
                             table_shadow[packet.source][dest], voted_dead(), voted_far());
      if (!later.discard)
        packet.allowed |= later.candidates;
    end
  endfunction

  function automatic bit vc_allowed(packet_c packet, int port, bit vc);
    route_t route;
    route = packet.route;
    if (candidate_vc(route, packet.router, packet.source, packet.vc, port) == vc)
      return 1;
    if (packet.uncertain && packet.vc && !is_mesh(packet.source))
      return vc == output_vc(packet.router, packet.source, 1'b0, port) ||
             vc == output_vc(packet.router, packet.source, 1'b1, port);
    return 0;
  endfunction

  // Delivery order per input VC: every earlier packet must be gone by now.
  function automatic void settle_earlier(packet_c packet);
    int position;
    position = -1;
    foreach (input_order[packet.source][packet.vc][i])
      if (input_order[packet.source][packet.vc][i] == packet.id) begin
        position = i;
        break;
      end
    if (position < 0) begin
      fail($sformatf("packet %0d delivered twice or out of order", packet.id));
      return;
    end
    for (int i = 0; i < position; i++) begin
      packet_c earlier = packets[input_order[packet.source][packet.vc][0]];
      void'(input_order[packet.source][packet.vc].pop_front());
      settle_missing(earlier);
    end
    void'(input_order[packet.source][packet.vc].pop_front());
  endfunction

  function automatic void settle_missing(packet_c packet);
    if (packet.resolved())
      return;
    if (packet.expect_discard || packet.uncertain || packet.closed_early && packet.sent == 0) begin
      packet.discarded = 1;
      return;
    end
    fail($sformatf("packet %0d from %s vc%0d to %0d was lost (expected at %s)", packet.id,
                   port_name(packet.source), packet.vc, packet.dest, port_name(packet.route.port)));
    packet.discarded = 1;
  endfunction

  // Output monitor

  task automatic observe_tx(int port, bit valid, bit vc, bit head, bit tail, bit poison, logic [38:0] flit);
    packet_c packet;
    int      id;
    int      index;
    if (!valid)
      return;
    tx_count[port]++;
    if (!up[port])
      fail($sformatf("flit on %s while the port is down", port_name(port)));
    if (given_credit[port][vc] <= 0)
      fail($sformatf("flit on %s vc%0d without a credit", port_name(port), vc));
    else
      given_credit[port][vc]--;
    if (pulse_out[port][vc])
      credit_with_flit[port]++;
    if (!hold_credits[port] && up[port])
      return_due[port][vc].push_back(cycle + return_delay[port]);

    if (head) begin
      if (open_packet[port][vc] >= 0)
        fail($sformatf("head on %s vc%0d while packet %0d is open", port_name(port), vc,
                       open_packet[port][vc]));
      id = int'(flit[31:8]);
      if (!packets.exists(id) || !packets[id].head_sent || packets[id].delivering || packets[id].resolved()) begin
        fail($sformatf("unexpected head on %s vc%0d: %h", port_name(port), vc, flit));
        return;
      end
      packet = packets[id];
      if (packet.expect_discard && !packet.uncertain)
        fail($sformatf("packet %0d from %s to %0d should be discarded but left on %s", id,
                       port_name(packet.source), packet.dest, port_name(port)));
      else if (!packet.allowed[port])
        fail($sformatf("packet %0d from %s vc%0d to %0d left on %s, expected %s (candidates %b)", id,
                       port_name(packet.source), packet.vc, packet.dest, port_name(port),
                       port_name(packet.route.port), packet.route.candidates));
      else if (!vc_allowed(packet, port, vc))
        fail($sformatf("packet %0d from %s vc%0d to %0d left on %s vc%0d", id,
                       port_name(packet.source), packet.vc, packet.dest, port_name(port), vc));
      settle_earlier(packet);
      packet.delivering = 1;
      packet.out_port = port;
      packet.out_vc = vc;
      packet.head_latency = cycle - packet.rx_edge[0];
      if (port == watch_port)
        watch_log.push_back(2 * packet.source + packet.vc);
      head_latency_min = packet.head_latency < head_latency_min ? packet.head_latency : head_latency_min;
      head_latency_max = packet.head_latency > head_latency_max ? packet.head_latency : head_latency_max;
      open_packet[port][vc] = id;
    end else begin
      if (open_packet[port][vc] < 0) begin
        fail($sformatf("flit on %s vc%0d outside a packet: %h", port_name(port), vc, flit));
        return;
      end
      packet = packets[open_packet[port][vc]];
    end

    index = packet.received;
    if (packet.closed_early && index == packet.sent) begin
      if (!tail || !poison || head)
        fail($sformatf("packet %0d closed at its input: expected a poisoned tail on %s", packet.id,
                       port_name(port)));
    end else if (index >= packet.sent) begin
      fail($sformatf("packet %0d: flit %0d on %s was never sent", packet.id, index, port_name(port)));
    end else begin
      if (head != (index == 0) || tail != (index == packet.length - 1))
        fail($sformatf("packet %0d flit %0d on %s: head %0d tail %0d", packet.id, index, port_name(port),
                       head, tail));
      if (poison != expected_poison(packet, index))
        fail($sformatf("packet %0d flit %0d on %s: poison %0d", packet.id, index, port_name(port), poison));
      if (flit_status(packet.flits[index]) == ECC_UNCORRECTABLE) begin
        if (flit != packet.flits[index])
          fail($sformatf("packet %0d flit %0d on %s: uncorrectable flit left as %h, sent %h", packet.id, index,
                         port_name(port), flit, packet.flits[index]));
      end else if (flit != flit_clean(packet.flits[index])) begin
        fail($sformatf("packet %0d flit %0d on %s: %h, expected %h", packet.id, index, port_name(port), flit,
                       flit_clean(packet.flits[index])));
      end
      if (index > 0) begin
        body_latency_min = cycle - packet.rx_edge[index] < body_latency_min ? cycle - packet.rx_edge[index]
                                                                             : body_latency_min;
        body_latency_max = cycle - packet.rx_edge[index] > body_latency_max ? cycle - packet.rx_edge[index]
                                                                             : body_latency_max;
      end
    end
    packet.tx_edge.push_back(cycle);
    packet.received++;
    if (tail) begin
      packet.done = 1;
      packet.delivering = 0;
      open_packet[port][vc] = -1;
    end
  endtask

  // Port up and down at one edge

  task automatic port_edge(int port, bit next_up);
    if (next_up && !up[port]) begin
      for (int vc = 0; vc < 2; vc++) begin
        announce[port][vc] = announce_depth[port];
        rx_announced[port][vc] = 0;
      end
    end
    if (!next_up && up[port]) begin
      for (int vc = 0; vc < 2; vc++) begin
        send_credit[port][vc] = 0;
        credit_due[port][vc].delete();
        drop_open_send(port, vc);
        given_credit[port][vc] = 0;
        return_due[port][vc].delete();
        announce[port][vc] = 0;
        if (open_packet[port][vc] >= 0) begin
          packet_c packet;
          packet = packets[open_packet[port][vc]];
          packet.truncated = 1;
          packet.delivering = 0;
          uncertain_discards[packet.source]++;
          open_packet[port][vc] = -1;
        end
      end
    end
    up[port] = next_up;
  endtask

  // The sender drops the rest of its open packet when the port goes down.
  function automatic void drop_open_send(int port, int vc);
    packet_c packet;
    if (send_open[port][vc] < 0)
      return;
    packet = packets[send_open[port][vc]];
    packet.closed_early = 1;
    while (send_queue[port][vc].size() > 0 && send_queue[port][vc][0].packet == packet.id)
      void'(send_queue[port][vc].pop_front());
    send_open[port][vc] = -1;
  endfunction

  // Everything in flight is gone after a reset or a BIST session.
  function automatic void forget_traffic();
    foreach (packets[id]) begin
      packet_c packet = packets[id];
      if (packet != null && !packet.resolved())
        packet.lost = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < 2; vc++) begin
        send_queue[port][vc].delete();
        input_order[port][vc].delete();
        credit_due[port][vc].delete();
        return_due[port][vc].delete();
        send_credit[port][vc] = 0;
        given_credit[port][vc] = 0;
        announce[port][vc] = 0;
        send_open[port][vc] = -1;
        open_packet[port][vc] = -1;
      end
      up[port] = 0;
    end
    evaluate_queue.delete();
    pending_ids.delete();
  endfunction

  // Table port

  function automatic void mnt_sampled(int index);
    mnt_t request;
    request = mnt_inflight[index];
    request.check_data = 1;
    request.expect_data = '0;
    if (!rst_n) begin
      request.ack_edge = -1;
    end else if (!bist_window() && request.sel <= 4) begin
      if (request.we) begin
        table_shadow[request.sel][request.addr] = request.wdata;
        table_known[request.sel][request.addr] = 1;
      end else begin
        request.check_data = table_known[request.sel][request.addr];
        request.expect_data = table_shadow[request.sel][request.addr];
      end
    end
    mnt_inflight[index] = request;
  endfunction

  task automatic observe_mnt(bit ack, logic [15:0] rdata);
    while (mnt_inflight.size() > 0 && mnt_inflight[0].ack_edge < 0)
      void'(mnt_inflight.pop_front());
    if (mnt_inflight.size() > 0 && mnt_inflight[0].ack_edge == cycle) begin
      if (!ack)
        fail($sformatf("no mnt_ack for the request sampled at edge %0d", mnt_inflight[0].sample_edge));
      else if (mnt_inflight[0].check_data && rdata !== mnt_inflight[0].expect_data)
        fail($sformatf("mnt_rdata %h for %s of table %0d entry %0d, expected %h", rdata,
                       mnt_inflight[0].we ? "write" : "read", mnt_inflight[0].sel, mnt_inflight[0].addr,
                       mnt_inflight[0].expect_data));
      void'(mnt_inflight.pop_front());
    end else if (ack) begin
      fail("mnt_ack without a request");
    end
  endtask

  // One edge of the bench

  always @(posedge clk_noc) begin
    logic       sample_valid  [PORTS];
    logic       sample_vc     [PORTS];
    logic       sample_head   [PORTS];
    logic       sample_tail   [PORTS];
    logic       sample_poison [PORTS];
    logic [38:0] sample_flit  [PORTS];
    logic [1:0] sample_credit [PORTS];
    logic       sample_ready  [PORTS];
    logic       sample_ack;
    logic [15:0] sample_rdata;
    logic [4:0] sample_events [4];
    bit         next_up;
    bit         sent_write;

    cycle++;
    for (int port = 0; port < PORTS; port++) begin
      sample_valid[port] = tx_valid[port];
      sample_vc[port] = tx_vc[port];
      sample_head[port] = tx_head[port];
      sample_tail[port] = tx_tail[port];
      sample_poison[port] = tx_poison[port];
      sample_flit[port] = tx_flit[port];
      sample_credit[port] = rx_credit[port];
      sample_ready[port] = ready[port];
    end
    sample_ack = mnt_ack;
    sample_rdata = mnt_rdata;
    sample_events[EVENT_CORRECTED] = event_corrected;
    sample_events[EVENT_UNCORRECTABLE] = event_uncorrectable;
    sample_events[EVENT_DISCARD] = event_discard;
    sample_events[EVENT_TABLE] = event_table;
    bist_low_edges = bist_en ? 0 : bist_low_edges + 1;

    if (judge && reset_seen) begin
      // Outputs while the router is held
      for (int port = 0; port < PORTS; port++) begin
        if (sample_ready[port] !== 1'b0 || sample_valid[port] !== 1'b0 || sample_credit[port] !== 2'b00)
          fail($sformatf("%s active while held in reset or BIST", port_name(port)));
      end
      if (!bist_seen && (sample_ack !== 1'b0 || sample_events[0] !== 0 || sample_events[1] !== 0 ||
                         sample_events[2] !== 0 || sample_events[3] !== 0 || bist_fail !== 0 || scan_out !== 0))
        fail("service outputs not low in reset");
    end

    if (judge && !reset_seen) begin
      // Tx side and credits of the cycle that ended
      for (int port = 0; port < PORTS; port++) begin
        observe_tx(port, sample_valid[port], sample_vc[port], sample_head[port], sample_tail[port],
                   sample_poison[port], sample_flit[port]);
        for (int vc = 0; vc < 2; vc++) begin
          if (pulse_out[port][vc] && up[port]) begin
            given_credit[port][vc]++;
            if (given_credit[port][vc] > DEPTH)
              fail($sformatf("bench gave %s vc%0d more than DEPTH credits", port_name(port), vc));
          end
          if (sample_credit[port][vc]) begin
            if (!up[port]) begin
              fail($sformatf("credit on %s vc%0d while the port is down", port_name(port), vc));
            end else begin
              rx_announced[port][vc]++;
              rx_credit_edges[port][vc].push_back(cycle);
              credit_due[port][vc].push_back(cycle + send_credit_delay[port]);
              if (send_credit[port][vc] + credit_due[port][vc].size() > DEPTH)
                fail($sformatf("%s vc%0d returned more than DEPTH credits", port_name(port), vc));
            end
          end
        end
      end
      for (int kind = 0; kind < 4; kind++)
        for (int port = 0; port < PORTS; port++)
          if (sample_events[kind][port])
            event_seen[kind][port]++;
    end

    // Table port, which answers during BIST too
    if (judge) begin
      if (!rst_n)
        mnt_inflight.delete();
      observe_mnt(sample_ack, sample_rdata);
    end

    // Held state at this edge
    reset_seen = !rst_n || bist_en;
    bist_seen = bist_en;
    if (reset_seen)
      forget_traffic();
    if (!rst_n)
      mnt_inflight.delete();

    // Table requests and heads sampled at this edge
    foreach (mnt_inflight[i])
      if (mnt_inflight[i].sample_edge == cycle)
        mnt_sampled(i);
    while (evaluate_queue.size() > 0) begin
      evaluate_head(evaluate_queue[0]);
      void'(evaluate_queue.pop_front());
    end

    for (int port = 0; port < PORTS; port++) begin
      next_up = judge && !reset_seen && sample_ready[port] === 1'b1 && peer_ready[port];
      port_edge(port, next_up);
      for (int vc = 0; vc < 2; vc++)
        while (credit_due[port][vc].size() > 0 && credit_due[port][vc][0] <= cycle) begin
          send_credit[port][vc]++;
          void'(credit_due[port][vc].pop_front());
        end
    end

    // Credits toward the tx side
    for (int port = 0; port < PORTS; port++) begin
      logic [1:0] pulse;
      pulse = 2'b00;
      for (int vc = 0; vc < 2; vc++) begin
        if (!up[port]) begin
          pulse[vc] = credit_babble[port] && random_below(2) == 0;
        end else if (announce[port][vc] > 0) begin
          pulse[vc] = 1'b1;
          announce[port][vc]--;
        end else if (return_due[port][vc].size() > 0 && return_due[port][vc][0] <= cycle) begin
          pulse[vc] = 1'b1;
          void'(return_due[port][vc].pop_front());
        end
      end
      pulse_out[port] = up[port] ? pulse : 2'b00;
      tx_credit[port] <= pulse;
    end

    // Flits toward the rx side
    sent_write = 0;
    for (int port = 0; port < PORTS; port++) begin
      int    choice;
      flit_t flit;
      choice = -1;
      if (babble[port]) begin
        rx_valid[port] <= 1'b1;
        rx_vc[port] <= random_next() % 2;
        rx_head[port] <= 1'b1;
        rx_tail[port] <= random_next() % 2;
        rx_poison[port] <= 1'b0;
        rx_flit[port] <= flit_encode({random_next()});
        continue;
      end
      if (up[port]) begin
        for (int step = 1; step <= 2; step++) begin
          int vc;
          vc = (send_last_vc[port] + step) % 2;
          if (send_queue[port][vc].size() == 0)
            continue;
          if (send_credit[port][vc] <= 0 && !send_queue[port][vc][0].ignore_credit)
            continue;
          if (send_queue[port][vc][0].not_before > cycle)
            continue;
          choice = vc;
          break;
        end
      end
      if (choice >= 0 && send_queue[port][choice][0].has_write && send_queue[port][choice][0].write_offset < 0) begin
        flit = send_queue[port][choice][0];
        send_table_write(port, flit, 0);
        flit.has_write = 0;
        send_queue[port][choice][0] = flit;
        sent_write = 1;
        choice = -1;
      end
      if (choice < 0) begin
        rx_valid[port] <= 1'b0;
        rx_vc[port] <= random_next() % 2;
        rx_head[port] <= random_next() % 2;
        rx_tail[port] <= random_next() % 2;
        rx_poison[port] <= random_next() % 2;
        rx_flit[port] <= {random_next(), random_next()};
        continue;
      end
      flit = send_queue[port][choice].pop_front();
      send_credit[port][choice]--;
      send_last_vc[port] = choice;
      rx_valid[port] <= 1'b1;
      rx_vc[port] <= choice[0];
      rx_head[port] <= flit.head;
      rx_tail[port] <= flit.tail;
      rx_poison[port] <= flit.poison;
      rx_flit[port] <= flit.flit;
      rx_count[port]++;
      if (flit.has_write) begin
        send_table_write(port, flit, flit.write_offset);
        sent_write = flit.write_offset == 0;
      end
      if (flit.packet >= 0) begin
        packet_c packet;
        packet = packets[flit.packet];
        packet.rx_edge.push_back(cycle + 1);
        packet.sent++;
        count_input_errors(packet, flit.index);
        if (flit.head) begin
          packet.head_sent = 1;
          pending_ids.push_back(packet.id);
          input_order[port][choice].push_back(packet.id);
          evaluate_queue.push_back(packet);
        end
        send_open[port][choice] = flit.tail ? -1 : packet.id;
      end
    end

    // Table port requests
    if (!sent_write)
      drive_mnt_queue();
  end

  task automatic send_table_write(int port, flit_t flit, int offset);
    mnt_t request;
    request.we = 1;
    request.sel = port;
    request.addr = int'(flit_correct(flit.flit)[7:0]);
    request.wdata = flit.write_data;
    request.not_before = cycle + offset;
    request.sample_edge = 0;
    request.ack_edge = 0;
    request.expect_data = '0;
    request.check_data = 0;
    if (offset == 0)
      issue_mnt(request);
    else
      mnt_queue.push_front(request);
  endtask

  task automatic issue_mnt(mnt_t request);
    request.sample_edge = cycle + 1;
    request.ack_edge = cycle + 5;
    mnt_inflight.push_back(request);
    mnt_req <= 1'b1;
    mnt_we <= request.we;
    mnt_sel <= request.sel[2:0];
    mnt_addr <= request.addr[7:0];
    mnt_wdata <= request.wdata;
  endtask

  task automatic drive_mnt_queue();
    if (mnt_queue.size() > 0 && mnt_queue[0].not_before <= cycle) begin
      issue_mnt(mnt_queue.pop_front());
      return;
    end
    mnt_req <= 1'b0;
    mnt_we <= random_next() % 2;
    mnt_sel <= random_next() % 8;
    mnt_addr <= random_next() % 256;
    mnt_wdata <= random_next() % 65536;
  endtask

  // Test-side helpers, run at the falling edge

  task automatic step(int count = 1);
    repeat (count) @(negedge clk_noc);
  endtask

  function automatic packet_c make_packet(int source, bit vc, int dest, int length, bit random_payload = 0);
    packet_c packet;
    logic [31:0] data;
    packet = new(next_id, source, vc, dest);
    next_id++;
    packet.length = length;
    for (int i = 0; i < length; i++) begin
      if (i == 0)
        data = {packet.id[23:0], dest[7:0]};
      else if (random_payload)
        data = random_next();
      else
        data = {packet.id[15:0], 8'(i), 8'hA5};
      packet.flits.push_back(flit_encode(data));
      packet.poison.push_back(0);
    end
    packets[packet.id] = packet;
    return packet;
  endfunction

  // Flits from index hold_from on wait until edge hold_until.
  function automatic void queue_packet(packet_c packet, int not_before = 0, int hold_from = -1, int hold_until = 0);
    flit_t flit;
    for (int i = 0; i < packet.length; i++) begin
      flit.flit = packet.flits[i];
      flit.head = i == 0;
      flit.tail = i == packet.length - 1;
      flit.poison = packet.poison[i];
      flit.packet = packet.id;
      flit.index = i;
      flit.not_before = hold_from >= 0 && i >= hold_from ? hold_until : not_before;
      flit.ignore_credit = 0;
      flit.has_write = 0;
      flit.write_offset = 0;
      flit.write_data = '0;
      send_queue[packet.source][packet.vc].push_back(flit);
    end
  endfunction

  function automatic packet_c send(int source, bit vc, int dest, int length = 1, int not_before = 0);
    packet_c packet;
    packet = make_packet(source, vc, dest, length);
    queue_packet(packet, not_before);
    return packet;
  endfunction

  function automatic void queue_raw(int port, bit vc, bit head, bit tail, logic [38:0] flit_value,
                                    bit ignore_credit = 0);
    flit_t flit;
    flit.flit = flit_value;
    flit.head = head;
    flit.tail = tail;
    flit.poison = 0;
    flit.packet = -1;
    flit.index = 0;
    flit.not_before = 0;
    flit.ignore_credit = ignore_credit;
    flit.has_write = 0;
    flit.write_offset = 0;
    flit.write_data = '0;
    send_queue[port][vc].push_back(flit);
  endfunction

  function automatic int queued_flits();
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < 2; vc++)
        total += send_queue[port][vc].size();
    return total;
  endfunction

  task automatic table_write(int sel, int addr, logic [15:0] data, bit check_rules = 1);
    mnt_t request;
    string problem;
    if (check_rules && sel < PORTS && entry_status(data) != ECC_UNCORRECTABLE) begin
      problem = entry_rule_error(this_router(), sel, addr, entry_correct(data));
      if (problem != "")
        fail($sformatf("table %0d entry %0d breaks the table rules: %s", sel, addr, problem));
    end
    request.we = 1;
    request.sel = sel;
    request.addr = addr;
    request.wdata = data;
    request.not_before = 0;
    request.sample_edge = 0;
    request.ack_edge = 0;
    request.expect_data = '0;
    request.check_data = 0;
    mnt_queue.push_back(request);
  endtask

  task automatic table_read(int sel, int addr);
    mnt_t request;
    request.we = 0;
    request.sel = sel;
    request.addr = addr;
    request.wdata = '0;
    request.not_before = 0;
    request.sample_edge = 0;
    request.ack_edge = 0;
    request.expect_data = '0;
    request.check_data = 0;
    mnt_queue.push_back(request);
  endtask

  task automatic wait_mnt();
    int limit;
    limit = 0;
    while ((mnt_queue.size() > 0 || mnt_inflight.size() > 0) && limit < 5000) begin
      step();
      limit++;
    end
    if (limit >= 5000)
      fail("table port requests did not complete");
  endtask

  task automatic load_tables();
    for (int sel = 0; sel < PORTS; sel++)
      for (int dest = 0; dest < DESTINATIONS; dest++)
        table_write(sel, dest, route_entry(this_router(), sel, dest));
    wait_mnt();
  endtask

  task automatic set_dead(logic [4:0] dead);
    fault_dead = {dead, dead, dead};
  endtask

  task automatic set_far(logic [1:0] far);
    fault_far = {far, far, far};
  endtask

  task automatic all_peers(bit value);
    for (int port = 0; port < PORTS; port++)
      peer_ready[port] = value;
  endtask

  function automatic bit all_resolved();
    while (pending_ids.size() > 0) begin
      packet_c packet;
      packet = packets[pending_ids[0]];
      if (!packet.resolved() && !packet.expect_discard && !packet.uncertain)
        return 0;
      void'(pending_ids.pop_front());
    end
    return 1;
  endfunction

  function automatic bit outputs_open();
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < 2; vc++)
        if (open_packet[port][vc] >= 0)
          return 1;
    return 0;
  endfunction

  // Waits until the bench has sent everything and the router is quiet.
  task automatic drain(int limit = 4000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (waited < limit && quiet < 40) begin
      step();
      waited++;
      if (queued_flits() == 0 && all_resolved() && !outputs_open() && mnt_queue.size() == 0 &&
          mnt_inflight.size() == 0)
        quiet++;
      else
        quiet = 0;
      for (int port = 0; port < PORTS; port++)
        if (tx_valid[port] === 1'b1)
          quiet = 0;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain within %0d cycles (%0d flits queued)", limit, queued_flits()));
  endtask

  // Closes a phase: settles every packet and compares the event counts.
  task automatic check_phase(string name);
    int lost;
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < 2; vc++)
        while (input_order[port][vc].size() > 0) begin
          settle_missing(packets[input_order[port][vc][0]]);
          void'(input_order[port][vc].pop_front());
        end
    lost = 0;
    foreach (packets[id]) begin
      packet_c packet = packets[id];
      if (packet.head_sent && !packet.resolved()) begin
        lost++;
        packet.lost = 1;
      end
    end
    if (lost > 0)
      fail($sformatf("%s: %0d packets neither delivered nor discarded", name, lost));
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < 4; kind++) begin
        int slack;
        slack = kind == EVENT_DISCARD ? uncertain_discards[port] : 0;
        if (!(events_loose && kind == EVENT_DISCARD) &&
            (event_seen[kind][port] < event_expected[kind][port] ||
             event_seen[kind][port] > event_expected[kind][port] + slack))
          fail($sformatf("%s: %0d %s events at %s, expected %0d%s", name, event_seen[kind][port],
                         kind == 0 ? "corrected" : kind == 1 ? "uncorrectable" : kind == 2 ? "discard" : "table",
                         port_name(port), event_expected[kind][port],
                         slack > 0 ? $sformatf(" to %0d", event_expected[kind][port] + slack) : ""));
        // A cut packet is counted when its rest is dropped, which can fall in a
        // later phase, so unused slack carries over.
        if (kind == EVENT_DISCARD && !events_loose && event_seen[kind][port] >= event_expected[kind][port])
          uncertain_discards[port] -= event_seen[kind][port] - event_expected[kind][port];
        event_seen[kind][port] = 0;
        event_expected[kind][port] = 0;
      end
      // Credits plus occupancy equal DEPTH on a quiet port
      for (int vc = 0; vc < 2; vc++) begin
        if (up[port] && send_credit[port][vc] + credit_due[port][vc].size() != DEPTH)
          fail($sformatf("%s: %s vc%0d holds %0d credits when quiet, expected %0d", name, port_name(port), vc,
                         send_credit[port][vc] + credit_due[port][vc].size(), DEPTH));
        if (up[port] && !hold_credits[port] && announce_depth[port] == DEPTH &&
            given_credit[port][vc] + return_due[port][vc].size() + announce[port][vc] != DEPTH)
          fail($sformatf("%s: router %s vc%0d credit count drifted", name, port_name(port), vc));
      end
    end
    events_loose = 0;
    packets.delete();
    pending_ids.delete();
    $display("phase %s done, %0d errors so far", name, errors);
  endtask

  task automatic reset_router(int length = 4);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_ports_up();
    int waited;
    waited = 0;
    while (waited < 100) begin
      bit all_up;
      all_up = 1;
      for (int port = 0; port < PORTS; port++)
        if (peer_ready[port] && !voted_dead()[port] &&
            (!up[port] || send_credit[port][0] + send_credit[port][1] < 2 * DEPTH))
          all_up = 0;
      if (all_up)
        break;
      step();
      waited++;
    end
    if (waited >= 100)
      fail("ports did not come up with DEPTH credits per VC");
  endtask

  task automatic set_position(int router);
    rst_n = 1'b0;
    step(2);
    pos_x = router[0];
    pos_y = router[1];
    step(2);
    rst_n = 1'b1;
    wait_ports_up();
  endtask

  task automatic set_peer_delays(bit mesh_loop);
    for (int port = 0; port < PORTS; port++) begin
      send_credit_delay[port] = mesh_loop && is_mesh(port) ? 4 : 0;
      return_delay[port] = mesh_loop && is_mesh(port) ? 6 : 0;
    end
  endtask

  // A destination whose first choice from this input is the given output
  function automatic int dest_for(int source, int output_port);
    route_t route;
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      route = route_choice(this_router(), source, 1'b0, route_prefs(this_router(), source, dest), 5'b0, 2'b0);
      if (!route.discard && int'(route.port) == output_port && route.preference == 3)
        return dest;
    end
    return -1;
  endfunction

  // The k-th output, counted from the port after the source, that has a
  // first-choice destination
  function automatic int output_for(int source, int k);
    int found;
    found = 0;
    for (int step_count = 1; step_count < 2 * PORTS; step_count++) begin
      int output_port;
      output_port = (source + step_count) % PORTS;
      if (output_port == source || dest_for(source, output_port) < 0)
        continue;
      if (found == k % PORTS)
        return output_port;
      found++;
    end
    return -1;
  endfunction

  function automatic int source_for(int output_port, int k);
    int found;
    found = 0;
    for (int source = 0; source < PORTS; source++) begin
      if (source == output_port || dest_for(source, output_port) < 0)
        continue;
      if (found == k)
        return source;
      found++;
    end
    return -1;
  endfunction

  // Shared traffic patterns

  int pattern_source[5] = '{CORE0, LINK, CORE1, MESHX, MESHY};
  int pattern_output[5] = '{MESHX, MESHY, LINK, CORE0, CORE1};

  int pattern_dest[5];

  function automatic void prepare_pattern();
    for (int i = 0; i < 5; i++)
      pattern_dest[i] = dest_for(pattern_source[i], pattern_output[i]);
  endfunction

  // Keeps every queue of the peak pattern topped up for one cycle.
  task automatic feed_pattern(bit random_packets);
    int dest;
    int length;
    packet_c packet;
    for (int i = 0; i < 5; i++) begin
      dest = pattern_dest[i];
      for (int vc = 0; vc < 2; vc++) begin
        while (send_queue[pattern_source[i]][vc].size() < 8) begin
          length = random_packets ? 1 + random_below(6) : 1;
          packet = make_packet(pattern_source[i], vc[0], dest, length, random_packets);
          queue_packet(packet);
        end
      end
    end
  endtask

  // Removes packets whose head has not been sent yet.
  function automatic void stop_feeding();
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < 2; vc++) begin
        flit_t kept[$];
        foreach (send_queue[port][vc][i]) begin
          flit_t flit = send_queue[port][vc][i];
          if (flit.packet >= 0 && packets.exists(flit.packet) && packets[flit.packet].head_sent)
            kept.push_back(flit);
          else if (flit.packet >= 0 && packets.exists(flit.packet))
            packets.delete(flit.packet);
        end
        send_queue[port][vc] = kept;
      end
    end
  endfunction

  // latency

  task automatic test_latency();
    int dest;
    packet_c packet;
    int credit_mark;
    bit vc;
    set_position(1);
    load_tables();
    vc = 0;
    for (int source = 0; source < PORTS; source++) begin
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        dest = dest_for(source, output_port);
        if (dest < 0)
          continue;

        // Single head
        credit_mark = rx_credit_edges[source][vc].size();
        packet = send(source, vc, dest, 1);
        step(20);
        check_credit_timing(packet, credit_mark);

        // Head with spaced body flits
        credit_mark = rx_credit_edges[source][vc].size();
        packet = make_packet(source, vc, dest, 4);
        queue_packet(packet, 0, 1, cycle + 100000);
        step(20);
        for (int i = 1; i < 4; i++) begin
          release_next(source, vc);
          step(12);
        end
        check_credit_timing(packet, credit_mark);
        vc = !vc;
      end
    end
    drain();
    check_phase("latency");
    $display("FIGURE header_latency_cycles %0d", head_latency_max);
    if (head_latency_min != 6 || head_latency_max != 6)
      fail($sformatf("header latency %0d to %0d cycles, expected 6", head_latency_min, head_latency_max));
    if (body_latency_min != 4 || body_latency_max != 4)
      fail($sformatf("body latency %0d to %0d cycles, expected 4", body_latency_min, body_latency_max));

    // Body one to three cycles behind its head
    for (int source = 0; source < PORTS; source++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        packet = make_packet(source, (source + gap) % 2, dest_for(source, output_for(source, gap)), 2);
        queue_packet(packet, cycle + 2, 1, cycle + 2 + gap);
        step(20);
        check_body_behind(packet, gap);
      end
    end
    drain();
    check_phase("body close behind its head");

    // Heads queued back to back in one VC
    for (int source = 0; source < PORTS; source++) begin
      for (int vc = 0; vc < 2; vc++) begin
        packet_c queued[$];
        for (int i = 0; i < DEPTH; i++) begin
          queued.push_back(make_packet(source, vc[0], dest_for(source, output_for(source, i)), 1));
          queue_packet(queued[i], cycle + 2);
        end
        step(24);
        foreach (queued[i]) begin
          if (queued[i].tx_edge.size() != 1 || queued[i].rx_edge[0] != queued[0].rx_edge[0] + i)
            fail($sformatf("queued head %0d from %s vc%0d was not sent and delivered back to back", i,
                           port_name(source), vc));
          else if (queued[i].tx_edge[0] != queued[i].rx_edge[0] + 6)
            fail($sformatf("queued head %0d from %s vc%0d took %0d cycles, expected 6", i, port_name(source), vc,
                           queued[i].tx_edge[0] - queued[i].rx_edge[0]));
        end
      end
    end
    drain();
    check_phase("heads back to back");

    // Heads waiting behind a blocked head
    for (int source = 0; source < PORTS; source++) begin
      for (int vc = 0; vc < 2; vc++) begin
        packet_c queued[$];
        int blocked;
        int others[$];
        blocked = output_for(source, vc);
        for (int k = 0; k < PORTS; k++)
          if (output_for(source, k) != blocked && output_for(source, k) >= 0)
            others.push_back(output_for(source, k));
        peer_ready[blocked] = 1'b0;
        step(4);
        queued.push_back(send(source, vc[0], dest_for(source, blocked), 1));
        for (int i = 0; i < DEPTH - 1; i++)
          queued.push_back(send(source, vc[0], dest_for(source, others[i % others.size()]), 1));
        step(20);
        peer_ready[blocked] = 1'b1;
        step(30);
        foreach (queued[i])
          if (queued[i].tx_edge.size() != 1 || queued[i].tx_edge[0] != queued[0].tx_edge[0] + i) begin
            fail($sformatf("heads waiting in %s vc%0d did not leave one per cycle", port_name(source), vc));
            break;
          end
      end
    end
    drain();
    check_phase("waiting heads");
  endtask

  // The body leaves in the cycle after edge max(s+3, h+6), where s and h are
  // the sample edges of body and head. The bench sees it one edge later.
  function automatic void check_body_behind(packet_c packet, int gap);
    int expected;
    if (packet.rx_edge.size() != 2 || packet.rx_edge[1] != packet.rx_edge[0] + gap) begin
      fail($sformatf("packet %0d: body was not sent %0d cycles behind its head", packet.id, gap));
      return;
    end
    if (packet.tx_edge.size() != 2) begin
      fail($sformatf("packet %0d with its body %0d cycles behind was not delivered", packet.id, gap));
      return;
    end
    expected = packet.rx_edge[1] + 4 > packet.rx_edge[0] + 7 ? packet.rx_edge[1] + 4 : packet.rx_edge[0] + 7;
    if (packet.tx_edge[0] != packet.rx_edge[0] + 6 || packet.tx_edge[1] != expected)
      fail($sformatf("packet %0d, body %0d cycles behind: head after %0d and body after %0d cycles, expected 6 and %0d",
                     packet.id, gap, packet.tx_edge[0] - packet.rx_edge[0], packet.tx_edge[1] - packet.rx_edge[1],
                     expected - packet.rx_edge[1]));
  endfunction

  // Element fields are written whole, for the same Verilator reason as above.
  function automatic void release_next(int port, int vc);
    flit_t flit;
    if (send_queue[port][vc].size() == 0)
      return;
    flit = send_queue[port][vc][0];
    flit.not_before = cycle;
    send_queue[port][vc][0] = flit;
  endfunction

  // A credit leaves in the cycle after the grant: five edges after a head
  // was sampled and three after a body flit.
  function automatic void check_credit_timing(packet_c packet, int credit_mark);
    int seen;
    seen = rx_credit_edges[packet.source][packet.vc].size() - credit_mark;
    if (seen != packet.sent) begin
      fail($sformatf("packet %0d: %0d credits returned for %0d flits", packet.id, seen, packet.sent));
      return;
    end
    for (int i = 0; i < packet.sent; i++) begin
      int expected;
      expected = packet.rx_edge[i] + (i == 0 ? 5 : 3);
      if (rx_credit_edges[packet.source][packet.vc][credit_mark + i] != expected)
        fail($sformatf("packet %0d flit %0d: credit at edge %0d, expected %0d", packet.id, i,
                       rx_credit_edges[packet.source][packet.vc][credit_mark + i], expected));
    end
  endfunction

  // throughput and workload

  task automatic measure_pattern(bit random_packets, int warm, int window, output int slowest);
    int tx_start[PORTS];
    int rx_start[PORTS];
    int percent;
    for (int i = 0; i < warm; i++) begin
      feed_pattern(random_packets);
      step();
    end
    for (int port = 0; port < PORTS; port++) begin
      tx_start[port] = tx_count[port];
      rx_start[port] = rx_count[port];
    end
    if (random_packets)
      $display("FIGURE workload_start_ns %0d", int'($realtime));
    for (int i = 0; i < window; i++) begin
      feed_pattern(random_packets);
      if (random_packets && i % 2 == 0)
        for (int sel = 0; sel < PORTS; sel++)
          if (i / 2 < DESTINATIONS)
            table_read(sel, i / 2);
      step();
    end
    if (random_packets)
      $display("FIGURE workload_end_ns %0d", int'($realtime));
    slowest = 100;
    for (int port = 0; port < PORTS; port++) begin
      int tx_flits;
      int rx_flits;
      tx_flits = tx_count[port] - tx_start[port];
      rx_flits = rx_count[port] - rx_start[port];
      $display("port %-5s utilization rx %0d.%01d%% tx %0d.%01d%% (%0d and %0d flits in %0d cycles)", port_name(port),
               rx_flits * 100 / window, rx_flits * 1000 / window % 10, tx_flits * 100 / window,
               tx_flits * 1000 / window % 10, rx_flits, tx_flits, window);
      percent = (rx_flits < tx_flits ? rx_flits : tx_flits) * 100 / window;
      slowest = percent < slowest ? percent : slowest;
    end
    stop_feeding();
  endtask

  task automatic test_throughput();
    int slowest;
    set_position(0);
    load_tables();
    prepare_pattern();
    set_peer_delays(1);
    measure_pattern(0, 200, 2000, slowest);
    $display("FIGURE port_throughput_pct %0d", slowest);
    if (slowest < 100)
      fail($sformatf("slowest port carried %0d%% of one flit per cycle", slowest));
    drain();
    check_phase("throughput");
  endtask

  task automatic test_workload();
    int slowest;
    set_position(0);
    load_tables();
    prepare_pattern();
    set_peer_delays(1);
    measure_pattern(1, 200, 3000, slowest);
    $display("workload: slowest port at %0d%% while every table entry was read", slowest);
    drain();
    check_phase("workload");
  endtask

  // routes

  function automatic logic [19:0] mesh_fault(int router, int fault);
    case (fault)
      1: return link_dead_ports(router < 2 ? 0 : 1);
      2: return link_dead_ports(router % 2 == 0 ? 2 : 3);
      3: return link_dead_ports((router ^ 1) % 2 == 0 ? 2 : 3);
      4: return link_dead_ports((router ^ 2) < 2 ? 0 : 1);
      default: return '0;
    endcase
  endfunction

  task automatic test_routes();
    string fault_name[5] = '{"no fault", "dead meshx", "dead meshy", "onward mask x", "onward mask y"};
    packet_c sent_packets[$];
    for (int link = -1; link < 4; link++)
      $display("reference tables: %0d mesh entries undelivered with %s", mesh_unreachable_count(
               link < 0 ? 20'b0 : link_dead_ports(link)), link < 0 ? "no fault" : $sformatf("link %0d dead", link));
    for (int router = 0; router < ROUTERS; router++) begin
      set_position(router);
      load_tables();
      for (int fault = 0; fault < 5; fault++) begin
        int delivered;
        int discarded;
        int blocked;
        set_dead(fault == 1 ? 5'b01000 : fault == 2 ? 5'b10000 : 5'b0);
        set_far(fault == 3 ? 2'b01 : fault == 4 ? 2'b10 : 2'b00);
        step(6);
        wait_ports_up();
        sent_packets.delete();
        for (int source = 0; source < PORTS; source++) begin
          if (voted_dead()[source])
            continue;
          for (int dest = 0; dest < DESTINATIONS; dest++)
            for (int vc = 0; vc < 2; vc++)
              sent_packets.push_back(send(source, vc[0], dest, 1));
          while (queued_flits() > 0)
            step();
        end
        drain();
        delivered = 0;
        discarded = 0;
        blocked = 0;
        foreach (sent_packets[i]) begin
          packet_c packet = sent_packets[i];
          if (packet.route.discard) begin
            discarded++;
            if (case_reachable(router, packet.source, packet.vc, packet.dest, mesh_fault(router, fault))) begin
              blocked++;
              if (blocked <= 4)
                fail($sformatf("router %0d %s: reachable packet from %s vc%0d to %0d has no candidate", router,
                               fault_name[fault], port_name(packet.source), packet.vc, packet.dest));
            end
          end else begin
            delivered++;
          end
        end
        $display("router %0d %s: %0d delivered, %0d discarded, %0d reachable but discarded", router,
                 fault_name[fault], delivered, discarded, blocked);
        if (blocked > 4)
          fail($sformatf("router %0d %s: %0d reachable packets in all had no candidate", router, fault_name[fault],
                         blocked));
        check_phase($sformatf("routes router %0d %s", router, fault_name[fault]));
      end
      set_dead(5'b0);
      set_far(2'b00);
    end

    // Illegal turns as the only output at (0,0)
    set_position(0);
    for (int source = 0; source < PORTS; source++) begin
      for (int preference = 2; preference <= 3; preference++) begin
        logic [10:0] data;
        int dest;
        dest = 128 + 8 * source + preference;
        data = '0;
        data[2 * source +: 2] = preference[1:0];
        data[10] = 1'b1;
        table_write(source, dest, entry_encode(data), 0);
        if (is_mesh(source)) begin
          data = '0;
          data[2 * other_mesh(source) +: 2] = preference[1:0];
          data[10] = 1'b1;
          table_write(source, dest + 4, entry_encode(data), 0);
        end
      end
    end
    wait_mnt();
    for (int source = 0; source < PORTS; source++)
      for (int preference = 2; preference <= 3; preference++)
        for (int vc = 0; vc < 2; vc++) begin
          void'(send(source, vc[0], 128 + 8 * source + preference, 2));
          if (is_mesh(source))
            void'(send(source, vc[0], 128 + 8 * source + preference + 4, 2));
        end
    drain();
    check_phase("illegal turns at (0,0)");
  endtask

  // errors

  function automatic void flip(packet_c packet, int index, int bit_a, int bit_b = -1);
    logic [38:0] flit;
    flit = packet.flits[index];
    flit[bit_a] = ~flit[bit_a];
    if (bit_b >= 0)
      flit[bit_b] = ~flit[bit_b];
    packet.flits[index] = flit;
  endfunction

  task automatic test_errors();
    packet_c packet;
    int dest;
    logic [15:0] entry;
    set_position(3);
    load_tables();

    // Body flits
    packet = make_packet(CORE0, 0, dest_for(CORE0, MESHX), 4);
    flip(packet, 1, 5);
    flip(packet, 2, 35);
    queue_packet(packet);
    packet = make_packet(CORE1, 1, dest_for(CORE1, LINK), 4);
    flip(packet, 2, 3, 17);
    queue_packet(packet);
    packet = make_packet(LINK, 0, dest_for(LINK, MESHY), 3);
    flip(packet, 2, 33, 38);
    queue_packet(packet);
    drain();
    check_phase("body errors");

    // Head flits
    packet = make_packet(LINK, 0, dest_for(LINK, CORE0), 3);
    flip(packet, 0, 2);
    queue_packet(packet);
    packet = make_packet(MESHY, 1, dest_for(MESHY, CORE1), 2);
    flip(packet, 0, 20);
    queue_packet(packet);
    packet = make_packet(MESHX, 0, dest_for(MESHX, CORE0), 3);
    flip(packet, 0, 1, 9);
    queue_packet(packet);
    void'(send(MESHX, 0, dest_for(MESHX, CORE0), 2));
    packet = make_packet(CORE0, 1, dest_for(CORE0, MESHY), 1);
    flip(packet, 0, 36, 12);
    queue_packet(packet);
    void'(send(CORE0, 1, dest_for(CORE0, MESHY), 1));
    drain();
    check_phase("head errors");

    // Table entries
    dest = dest_for(CORE1, MESHX);
    entry = route_entry(this_router(), CORE1, dest);
    table_write(CORE1, dest, entry ^ 16'h0040);
    dest = dest_for(CORE1, MESHY);
    entry = route_entry(this_router(), CORE1, dest);
    table_write(CORE1, dest, entry ^ 16'h2000);
    dest = dest_for(LINK, MESHX);
    entry = route_entry(this_router(), LINK, dest);
    table_write(LINK, dest, entry ^ 16'h0041);
    dest = dest_for(LINK, CORE1);
    entry = route_entry(this_router(), LINK, dest);
    table_write(LINK, dest, entry ^ 16'h0800 ^ 16'h0400);
    table_write(MESHX, 7, 16'h0000);
    table_write(MESHY, 7, route_entry(this_router(), MESHY, 7) ^ 16'h0400);
    wait_mnt();
    void'(send(CORE1, 0, dest_for(CORE1, MESHX), 3));
    void'(send(CORE1, 1, dest_for(CORE1, MESHY), 2));
    void'(send(LINK, 0, dest_for(LINK, MESHX), 3));
    void'(send(LINK, 1, dest_for(LINK, CORE1), 1));
    void'(send(LINK, 1, dest_for(LINK, CORE0), 1));
    void'(send(MESHX, 1, 7, 2));
    void'(send(MESHY, 0, 7, 2));
    drain();
    check_phase("table errors");
    for (int sel = 0; sel < PORTS; sel++)
      for (int addr = 0; addr < 12; addr++)
        table_read(sel, addr);
    wait_mnt();

    // Poisoned arrivals
    packet = make_packet(MESHY, 1, dest_for(MESHY, CORE0), 3);
    packet.poison[1] = 1;
    queue_packet(packet);
    packet = make_packet(CORE0, 0, dest_for(CORE0, LINK), 2);
    packet.poison[0] = 1;
    packet.poison[1] = 1;
    queue_packet(packet);
    packet = make_packet(LINK, 1, dest_for(LINK, MESHX), 2);
    packet.poison[1] = 1;
    flip(packet, 1, 4, 30);
    queue_packet(packet);
    drain();
    check_phase("poisoned arrivals");

    // Uncorrectable bodies through every buffer entry. Bodies i and i+DEPTH
    // land in the same entry, and the second is the complement of the first,
    // so every stored bit is seen at 0 and at 1.
    for (int round = 0; round < 2; round++) begin
      for (int source = 0; source < PORTS; source++) begin
        for (int vc = 0; vc < 2; vc++) begin
          packet = make_packet(source, vc[0], dest_for(source, output_for(source, round + vc)), 2 * DEPTH + 1);
          for (int i = 1; i <= DEPTH; i++) begin
            logic [38:0] word;
            do
              word = double_error(flit_encode(random_next()));
            while (flit_status(~word) != ECC_UNCORRECTABLE);
            packet.flits[i] = word;
            packet.flits[i + DEPTH] = ~word;
          end
          queue_packet(packet);
        end
      end
    end
    drain();
    check_phase("uncorrectable bodies in every entry");

    // An uncorrectable entry at every input
    for (int source = 0; source < PORTS; source++) begin
      dest = dest_for(source, output_for(source, 1));
      entry = route_entry(this_router(), source, dest);
      table_write(source, dest, entry ^ (16'h0801 << source));
    end
    wait_mnt();
    for (int source = 0; source < PORTS; source++)
      for (int vc = 0; vc < 2; vc++)
        void'(send(source, vc[0], dest_for(source, output_for(source, 1)), 1 + vc));
    drain();
    check_phase("table errors at every input");
    for (int source = 0; source < PORTS; source++)
      for (int addr = 0; addr < DESTINATIONS; addr += 17)
        table_read(source, addr);
    wait_mnt();
    load_tables();

    // A sender that ignores credits. With the output down, DEPTH heads fill
    // the VC and the next flit finds no free entry.
    for (int source = 0; source < PORTS; source++) begin
      int blocked;
      blocked = output_for(source, 0);
      dest = dest_for(source, blocked);
      peer_ready[blocked] = 1'b0;
      step(4);
      for (int vc = 0; vc < 2; vc++) begin
        for (int i = 0; i < DEPTH; i++)
          void'(send(source, vc[0], dest, 1));
        queue_raw(source, vc[0], 1, 1, flit_encode({24'd0, dest[7:0]}), 1);
        event_expected[EVENT_DISCARD][source]++;
      end
      step(30);
      for (int vc = 0; vc < 2; vc++)
        if (send_queue[source][vc].size() != 0)
          fail($sformatf("bench: %s vc%0d did not fill", port_name(source), vc));
      peer_ready[blocked] = 1'b1;
      drain();
      for (int vc = 0; vc < 2; vc++)
        send_credit[source][vc]++;
      check_phase($sformatf("sixth flit on a full VC at %s", port_name(source)));
    end

    // A flit sent without a credit, sampled at the edge that grants the head
    // at the front of the full VC. It may be stored or discarded, and the
    // flits already held must leave intact. A first run finds the grant edge.
    for (int source = 0; source < PORTS; source++) begin
      int blocked;
      int grant_delay;
      blocked = output_for(source, 0);
      dest = dest_for(source, blocked);
      grant_delay = -1;
      for (int round = 0; round <= 2 * DEPTH; round++) begin
        packet_c heads[$];
        packet_c extra;
        bit vc;
        int rise_edge;
        vc = round % 2;
        void'(send(source, vc, dest_for(source, output_for(source, 1)), 1));
        step(10);
        peer_ready[blocked] = 1'b0;
        step(4);
        for (int i = 0; i < DEPTH; i++)
          heads.push_back(send(source, vc, dest, 1));
        rise_edge = cycle + 30;
        if (round > 0) begin
          flit_t flit;
          extra = make_packet(source, vc, dest, 1);
          queue_packet(extra, rise_edge + grant_delay - 1);
          flit = send_queue[source][vc].pop_back();
          flit.ignore_credit = 1;
          send_queue[source][vc].push_back(flit);
        end
        step(29);
        peer_ready[blocked] = 1'b1;
        drain();
        if (round == 0) begin
          grant_delay = heads[0].tx_edge.size() > 0 ? heads[0].tx_edge[0] - 2 - rise_edge : 0;
        end else if (extra.rx_edge.size() != 1 || extra.rx_edge[0] != rise_edge + grant_delay) begin
          fail($sformatf("bench: flit without a credit was not sent at edge %0d", rise_edge + grant_delay));
        end else if (!extra.done) begin
          extra.expect_discard = 1;
          event_expected[EVENT_DISCARD][source]++;
          send_credit[source][vc]++;
        end
        check_phase($sformatf("flit without a credit as %s vc%0d frees an entry", port_name(source), vc));
      end
    end
  endtask

  function automatic logic [38:0] double_error(logic [38:0] flit);
    int first;
    int second;
    first = random_below(39);
    second = (first + 1 + random_below(38)) % 39;
    flit[first] = ~flit[first];
    flit[second] = ~flit[second];
    return flit;
  endfunction

  // updown

  task automatic test_updown();
    packet_c held;
    packet_c waiting;
    int dest;
    set_position(1);
    load_tables();

    // Each port down and up from the peer side
    for (int port = 0; port < PORTS; port++) begin
      drain();
      peer_ready[port] = 1'b0;
      step(8);
      if (ready[port] !== 1'b1)
        fail($sformatf("%s dropped its ready while only the peer was down", port_name(port)));
      peer_ready[port] = 1'b1;
      wait_ports_up();
      for (int vc = 0; vc < 2; vc++)
        if (rx_announced[port][vc] != DEPTH)
          fail($sformatf("%s vc%0d announced %0d credits on coming up", port_name(port), vc,
                         rx_announced[port][vc]));
      for (int source = 0; source < PORTS; source++)
        if (source != port && dest_for(source, port) >= 0)
          void'(send(source, source % 2, dest_for(source, port), 3));
      for (int output_port = 0; output_port < PORTS; output_port++)
        if (dest_for(port, output_port) >= 0)
          void'(send(port, output_port % 2, dest_for(port, output_port), 2));
    end
    drain();
    check_phase("ports down and up");

    // Input down in mid-packet: poisoned tail, then stray flits are dropped
    held = make_packet(CORE0, 0, dest_for(CORE0, MESHX), 6);
    queue_packet(held, 0, 2, cycle + 1000);
    step(20);
    peer_ready[CORE0] = 1'b0;
    step(6);
    if (!held.closed_early || held.received != 3)
      fail($sformatf("open packet from core0 was not closed with a poisoned tail (%0d flits seen)", held.received));
    peer_ready[CORE0] = 1'b1;
    wait_ports_up();
    queue_raw(CORE0, 0, 0, 0, flit_encode(32'h5A5A_0001));
    queue_raw(CORE0, 0, 0, 1, flit_encode(32'h5A5A_0002));
    void'(send(CORE0, 0, dest_for(CORE0, MESHX), 2));
    events_loose = 1;
    drain();
    check_phase("input closed in mid-packet");

    // Dead input babbling, and its credits ignored
    set_dead(5'b00100);
    step(3);
    babble[LINK] = 1;
    credit_babble[LINK] = 1;
    for (int i = 0; i < 60; i++) begin
      if (i % 6 == 0)
        void'(send(CORE0, i % 12 == 0, dest_for(CORE1, LINK), 1));
      step();
      if (ready[LINK] !== 1'b0)
        fail("dead link port raised its ready");
    end
    babble[LINK] = 0;
    credit_babble[LINK] = 0;
    drain();
    check_phase("dead input");
    set_dead(5'b0);
    wait_ports_up();
    hold_credits[LINK] = 1;
    for (int i = 0; i < 2 * DEPTH + 4; i++)
      void'(send(i % 2 ? CORE0 : MESHX, i % 2, dest_for(CORE1, LINK), 1));
    step(60);
    hold_credits[LINK] = 0;
    for (int vc = 0; vc < 2; vc++)
      for (int i = 0; i < DEPTH; i++)
        return_due[LINK][vc].push_back(cycle);
    drain();
    check_phase("revived link");

    // Credits withheld on every output
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      hold_credits[output_port] = 1;
      for (int i = 0; i < 2 * DEPTH + 4; i++) begin
        int source;
        source = source_for(output_port, i % 2);
        void'(send(source, i % 2, dest_for(source, output_port), 1));
      end
      step(60);
      for (int vc = 0; vc < 2; vc++)
        if (given_credit[output_port][vc] != 0)
          fail($sformatf("%s vc%0d sent %0d flits fewer than its credits", port_name(output_port), vc,
                         given_credit[output_port][vc]));
      hold_credits[output_port] = 0;
      for (int vc = 0; vc < 2; vc++)
        for (int i = 0; i < DEPTH; i++)
          return_due[output_port][vc].push_back(cycle);
      drain();
      check_phase($sformatf("credits withheld on %s", port_name(output_port)));
    end

    // One copy of the dead mask is outvoted
    fault_dead = {5'b0, 5'b0, 5'b10000};
    step(4);
    void'(send(CORE0, 1, dest_for(CORE1, MESHY), 3));
    drain();
    if (ready[MESHY] !== 1'b1)
      fail("a single copy of fault_dead took meshy down");
    fault_dead = '0;
    check_phase("outvoted dead copy");

    // Output dies in mid-packet
    dest = dest_for(CORE1, MESHY);
    held = make_packet(CORE1, 1, dest, 8);
    queue_packet(held, 0, 3, cycle + 40);
    step(20);
    set_dead(5'b10000);
    widen_in_flight();
    step(40);
    void'(send(CORE1, 1, dest, 2));
    void'(send(CORE1, 0, dest, 2));
    events_loose = 1;
    drain();
    if (!held.truncated)
      fail("packet open on meshy was not cut when meshy died");
    check_phase("output died in mid-packet");
    set_dead(5'b0);
    wait_ports_up();

    // A waiting head moves to a lower preference
    held = make_packet(CORE0, 0, dest_for(CORE0, MESHX), 6);
    queue_packet(held, 0, 2, cycle + 200);
    step(12);
    waiting = send(LINK, 0, dest_for(LINK, MESHX), 2);
    step(20);
    if (waiting.delivering || waiting.done)
      fail("second head to meshx vc0 passed an open packet");
    set_dead(5'b01000);
    waiting.route = route_choice(this_router(), LINK, 1'b0, route_prefs(this_router(), LINK, waiting.dest),
                                 5'b01000, 2'b00);
    waiting.allowed = 5'b1 << waiting.route.port;
    if (waiting.route.discard || waiting.route.port == MESHX)
      fail("bench: no lower preference for the waiting head");
    step(30);
    if (!waiting.done)
      fail("waiting head did not move to its lower preference when meshx died");
    set_dead(5'b0);
    wait_ports_up();
    events_loose = 1;
    drain(400);
    check_phase("waiting head rerouted");

    // Revival
    for (int source = 0; source < PORTS; source++)
      if (dest_for(source, MESHX) >= 0)
        void'(send(source, 1, dest_for(source, MESHX), 4));
    drain();
    check_phase("meshx revived");
  endtask

  // reset

  task automatic test_reset();
    int length;
    set_position(2);
    load_tables();
    prepare_pattern();
    set_peer_delays(1);

    // Minimum reset from idle
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step();
    for (int port = 0; port < PORTS; port++)
      if (ready[port] !== 1'b1)
        fail($sformatf("%s ready not high in the cycle after the first edge with rst_n high", port_name(port)));
    wait_ports_up();

    for (int round = 0; round < 3; round++) begin
      // Traffic and table reads in flight
      for (int i = 0; i < 150 + random_below(100); i++) begin
        feed_pattern(1);
        if (i % 3 == 0)
          table_read(random_below(PORTS), random_below(DESTINATIONS));
        step();
      end

      // Reset in mid-traffic, with a babbling input and table requests
      rst_n = 1'b0;
      babble[CORE1] = 1;
      table_read(CORE0, 3);
      length = 4;
      step(length);
      babble[CORE1] = 0;
      mnt_queue.delete();

      // Flit, credit and table read in the first cycle after reset
      rst_n = 1'b1;
      babble[CORE0] = 1;
      credit_babble[MESHX] = 1;
      table_read(LINK, 9);
      step();
      babble[CORE0] = 0;
      credit_babble[MESHX] = 0;
      if (ready[CORE0] !== 1'b1)
        fail("ready did not rise in the cycle after reset");
      packets.delete();
      events_loose = 1;

      // The router must hold exactly DEPTH credits per VC toward meshx.
      hold_credits[MESHX] = 1;
      wait_ports_up();
      for (int i = 0; i < 2 * DEPTH + 4; i++)
        void'(send(i % 2 ? CORE0 : LINK, i % 2, dest_for(CORE0, MESHX), 1));
      step(40);
      hold_credits[MESHX] = 0;
      for (int vc = 0; vc < 2; vc++)
        for (int i = 0; i < DEPTH; i++)
          return_due[MESHX][vc].push_back(cycle);
      drain();
      check_phase($sformatf("reset round %0d", round));
    end
  endtask

  // bist

  task automatic bist_command(bit port_b, bit write, bit read, int addr, bit data);
    if (!port_b) begin
      bist_a_men = write || read;
      bist_a_wen = write;
      bist_a_ren = read;
      bist_a_addr = addr[7:0];
      bist_a_data = data;
    end else begin
      bist_b_men = write || read;
      bist_b_wen = write;
      bist_b_ren = read;
      bist_b_addr = addr[7:0];
      bist_b_data = data;
    end
    step();
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    bist_a_ren = 1'b0;
    bist_b_men = 1'b0;
    bist_b_wen = 1'b0;
    bist_b_ren = 1'b0;
  endtask

  task automatic short_march(bit port_b);
    for (int addr = 0; addr < 8; addr++) begin
      bist_command(port_b, 0, 1, addr, 0);
      bist_command(port_b, 1, 0, addr, 1);
    end
    for (int addr = 7; addr >= 0; addr--) begin
      bist_command(port_b, 0, 1, addr, 1);
      bist_command(port_b, 1, 0, addr, 0);
    end
    for (int addr = 0; addr < 8; addr++)
      bist_command(port_b, 0, 1, addr, 0);
    step(4);
  endtask

  // A read that expects 1 from a cell holding 0 sets the flag three edges
  // after it is sampled.
  task automatic planted_miscompare(bit port_b, logic [9:0] expected);
    logic [9:0] earlier_flags;
    earlier_flags = bist_fail;
    bist_command(port_b, 0, 1, 3, 1);
    step(2);
    if (bist_fail !== earlier_flags)
      fail($sformatf("bist_fail changed early: %b", bist_fail));
    step();
    if (bist_fail !== expected)
      fail($sformatf("bist_fail %b after a miscompare on port %s, expected %b", bist_fail, port_b ? "B" : "A",
                     expected));
  endtask

  task automatic test_bist();
    set_position(0);
    load_tables();
    prepare_pattern();

    // Before
    for (int i = 0; i < 60; i++) begin
      feed_pattern(1);
      step();
    end
    stop_feeding();
    drain();
    check_phase("before BIST");

    // Short sessions in mid-traffic, one to three cycles long. Each empties
    // the buffers, and the tables keep their contents. In the later rounds
    // every input discards a head per cycle on one VC, so that the session
    // starts while entries are being freed.
    for (int sel = 0; sel < PORTS; sel++)
      table_write(sel, DESTINATIONS - 1, 16'h0000);
    wait_mnt();
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < 40 + round; i++) begin
        if (round < 6)
          feed_pattern(1);
        else
          for (int source = 0; source < PORTS; source++)
            if (send_queue[source][round % 2].size() < 4)
              void'(send(source, round % 2, DESTINATIONS - 1, 1));
        step();
      end
      bist_en = 1'b1;
      step(round < 6 ? 1 + round % 3 : 1);
      bist_en = 1'b0;
      step(2);
      wait_ports_up();
      packets.delete();
      events_loose = 1;
      check_phase($sformatf("short BIST session %0d", round));
      for (int sel = 0; sel < PORTS; sel++)
        table_read(sel, random_below(DESTINATIONS));
      for (int i = 0; i < 30; i++) begin
        feed_pattern(1);
        step();
      end
      stop_feeding();
      drain();
      check_phase($sformatf("traffic after short BIST session %0d", round));
    end

    // BIST in mid-traffic
    for (int i = 0; i < 30; i++) begin
      feed_pattern(1);
      step();
    end
    bist_en = 1'b1;
    babble[CORE1] = 1;
    step(2);
    for (int port = 0; port < PORTS; port++)
      if (ready[port] !== 1'b0)
        fail($sformatf("%s ready high during BIST", port_name(port)));
    if (bist_fail !== 10'b0)
      fail("bist_fail not cleared when BIST started");
    step(2);

    // Address parity written through one port and read through the other.
    // Two addresses that alias through a stuck address bit differ in parity.
    for (int port_b = 0; port_b < 2; port_b++) begin
      for (int addr = 0; addr < DESTINATIONS; addr++)
        bist_command(port_b, 1, 0, addr, ^addr[7:0] ^ port_b[0]);
      for (int addr = 0; addr < DESTINATIONS; addr++)
        bist_command(!port_b, 0, 1, addr, ^addr[7:0] ^ port_b[0]);
    end
    step(4);
    if (bist_fail !== 10'b0)
      fail($sformatf("bist_fail %b after the address parity March", bist_fail));

    for (int addr = 0; addr < DESTINATIONS; addr++)
      bist_command(0, 1, 0, addr, 0);
    short_march(0);
    short_march(1);
    if (bist_fail !== 10'b0)
      fail($sformatf("bist_fail %b after a clean March", bist_fail));
    planted_miscompare(0, 10'b01_0101_0101);
    planted_miscompare(1, 10'b11_1111_1111);

    // Table requests during BIST do nothing
    table_write(CORE0, 0, route_entry(0, CORE0, 0));
    table_read(CORE0, 0);
    wait_mnt();
    step(2);
    babble[CORE1] = 0;
    bist_en = 1'b0;
    step(6);
    if (bist_fail !== 10'b11_1111_1111)
      fail("bist_fail did not hold after BIST ended");
    wait_ports_up();
    packets.delete();
    events_loose = 1;
    check_phase("during BIST");

    // After: every entry reads zero and every head is discarded
    for (int sel = 0; sel < PORTS; sel++)
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        table_shadow[sel][dest] = '0;
        table_known[sel][dest] = 1;
      end
    for (int sel = 0; sel < PORTS; sel++)
      for (int addr = 0; addr < DESTINATIONS; addr += 37)
        table_read(sel, addr);
    wait_mnt();
    for (int source = 0; source < PORTS; source++)
      for (int i = 0; i < 4; i++)
        void'(send(source, i % 2, dest_for(source, (source + 1 + i) % PORTS) < 0 ? i : dest_for(source, (source + 1) % PORTS), 1 + i));
    drain();
    check_phase("after BIST, tables empty");

    // Reloaded, and read back from every table
    load_tables();
    for (int sel = 0; sel < PORTS; sel++)
      for (int addr = 0; addr < DESTINATIONS; addr += 5)
        table_read(sel, addr);
    wait_mnt();
    for (int i = 0; i < 60; i++) begin
      feed_pattern(1);
      step();
    end
    stop_feeding();
    drain();
    check_phase("after BIST, tables reloaded");

    // A new session clears the flags
    bist_en = 1'b1;
    step(3);
    if (bist_fail !== 10'b0)
      fail("bist_fail not cleared by a new BIST session");
    bist_en = 1'b0;
    step(4);
    wait_ports_up();
    load_tables();

    // Sessions that start while a cut packet drains
    for (int source = 0; source < PORTS; source++)
      for (int vc = 0; vc < 2; vc++)
        for (int lead = 0; lead < 6; lead++)
          bist_over_waiting_flits(source, vc[0], lead);
  endtask

  // A head waits on a down output, and its input goes down behind the third
  // flit, so the VC holds three flits and a pending poisoned close. When the
  // output comes up, the head is granted at the third edge and the rest follow
  // one per edge. BIST starts lead cycles after the output rises, so leads 2
  // to 4 put the first held edge on a grant of the cut packet and lead 5 on
  // the grant of its close.
  task automatic bist_over_waiting_flits(int source, bit vc, int lead);
    int      output_port;
    int      other_port;
    int      dest;
    int      other_dest;
    int      flits_before;
    int      flits_after;
    string   name;
    packet_c cut;
    packet_c queued[$];

    output_port = output_for(source, vc);
    other_port = output_for(source, !vc);
    dest = dest_for(source, output_port);
    other_dest = dest_for(source, other_port);
    name = $sformatf("BIST over a cut packet in %s vc%0d, lead %0d", port_name(source), vc, lead);

    // Flits waiting behind a down output
    peer_ready[output_port] = 1'b0;
    step(3);
    cut = make_packet(source, vc, dest, 6);
    queue_packet(cut, 0, 3, cycle + 100000);
    step(12);
    if (cut.sent != 3 || cut.received != 0)
      fail($sformatf("%s: bench: %0d flits sent and %0d delivered before the cut, expected 3 and 0", name,
                     cut.sent, cut.received));
    peer_ready[source] = 1'b0;
    step(3);

    // BIST while the VC drains
    peer_ready[output_port] = 1'b1;
    step(lead);
    bist_en = 1'b1;
    peer_ready[source] = 1'b1;
    step();
    flits_before = 0;
    for (int port = 0; port < PORTS; port++)
      flits_before += tx_count[port];

    // Table writes sampled at the two edges after bist_en falls do nothing,
    // and the one at the third edge is carried out.
    table_write(source, dest, 16'h0000);
    table_write(source, other_dest, 16'h0000);
    table_write(source, DESTINATIONS - 2, 16'h0000);
    step();
    bist_en = 1'b0;

    // Exit at the edge after the one that samples bist_en low
    step();
    for (int port = 0; port < PORTS; port++)
      if (ready[port] !== 1'b0)
        fail($sformatf("%s: %s ready high after the edge that sampled bist_en low", name, port_name(port)));
    step();
    for (int port = 0; port < PORTS; port++)
      if (ready[port] !== 1'b1)
        fail($sformatf("%s: %s ready not high in the cycle after BIST ended", name, port_name(port)));

    // Nothing left in the buffers
    step(20);
    flits_after = 0;
    for (int port = 0; port < PORTS; port++)
      flits_after += tx_count[port];
    if (flits_after != flits_before)
      fail($sformatf("%s: %0d flits left after BIST from buffers that BIST empties", name,
                     flits_after - flits_before));
    for (int port = 0; port < PORTS; port++)
      for (int other_vc = 0; other_vc < 2; other_vc++)
        if (rx_announced[port][other_vc] != DEPTH)
          fail($sformatf("%s: %s vc%0d announced %0d credits after BIST, expected %0d", name, port_name(port),
                         other_vc, rx_announced[port][other_vc], DEPTH));
    table_read(source, dest);
    table_read(source, other_dest);
    table_read(source, DESTINATIONS - 2);
    wait_mnt();
    packets.delete();
    events_loose = 1;
    check_phase(name);

    // Every entry of the VC holds a new head, and they leave in order
    peer_ready[output_port] = 1'b0;
    step(3);
    for (int i = 0; i < DEPTH; i++) begin
      queued.push_back(make_packet(source, vc, dest, 1));
      queue_packet(queued[i]);
    end
    void'(send(source, !vc, other_dest, 3));
    step(16);
    foreach (queued[i])
      if (queued[i].sent != 1) begin
        fail($sformatf("%s: only %0d of %0d heads entered %s vc%0d", name, i, DEPTH, port_name(source), vc));
        break;
      end
    peer_ready[output_port] = 1'b1;
    step(30);
    foreach (queued[i])
      if (queued[i].tx_edge.size() != 1 || queued[i].tx_edge[0] != queued[0].tx_edge[0] + i) begin
        fail($sformatf("%s: heads refilled into %s vc%0d did not leave one per cycle in order", name,
                       port_name(source), vc));
        break;
      end
    drain();
    check_phase($sformatf("traffic after %s", name));
    table_write(source, DESTINATIONS - 2, route_entry(this_router(), source, DESTINATIONS - 2));
    wait_mnt();
  endtask

  // collide

  task automatic test_collide();
    int dests[4];
    logic [15:0] variant[4][2];
    packet_c first;
    packet_c second;
    set_position(2);
    load_tables();

    // Table writes meeting lookups of the same entry
    dests[0] = dest_for(CORE0, MESHX);
    dests[1] = dest_for(CORE0, MESHY);
    dests[2] = dest_for(CORE0, LINK);
    dests[3] = 13;
    for (int i = 0; i < 4; i++) begin
      logic [10:0] data;
      route_t route;
      data = route_prefs(this_router(), CORE0, dests[i]);
      route = route_choice(this_router(), CORE0, 1'b0, data, 5'b0, 2'b0);
      variant[i][0] = entry_encode(data);
      data[2 * route.port +: 2] = 2'b00;
      data[10] = data[9:0] != 0;
      variant[i][1] = entry_encode(data);
      if (!entry_rule_ok(this_router(), CORE0, dests[i], data))
        fail("bench: collision variant breaks the table rules");
    end
    head_latency_min = 1 << 30;
    head_latency_max = -1;
    for (int i = 0; i < 96; i++) begin
      packet_c packet;
      flit_t flit;
      packet = make_packet(CORE0, i % 2, dests[i % 4], 1);
      queue_packet(packet);
      flit = send_queue[CORE0][i % 2].pop_back();
      flit.has_write = 1;
      flit.write_offset = (i / 4) % 3 - 1;
      flit.write_data = variant[i % 4][(i / 12) % 2];
      send_queue[CORE0][i % 2].push_back(flit);
    end
    drain();
    check_phase("writes meeting lookups");
    if (head_latency_min != 6 || head_latency_max != 6)
      fail($sformatf("header latency %0d to %0d cycles while tables were written", head_latency_min,
                     head_latency_max));

    // Written words with one and two bit errors, each taken by a lookup of
    // the same entry at the same edge, on every input. Invalid words with
    // every preference set, and a valid word with none, put each bit at 1.
    for (int source = 0; source < PORTS; source++) begin
      logic [10:0] data[6];
      logic [15:0] words[$];
      route_t route;
      int dest;
      dest = dest_for(source, output_for(source, source));
      data[0] = route_prefs(this_router(), source, dest);
      route = route_choice(this_router(), source, 1'b0, data[0], 5'b0, 2'b0);
      data[1] = data[0];
      data[1][2 * route.port +: 2] = 2'b00;
      data[1][10] = data[1][9:0] != 0;
      data[2] = 11'h3ff & ~(11'h3 << (2 * source));
      data[3] = 11'h000;
      data[4] = 11'h3ff;
      data[5] = 11'h400;
      for (int bit_index = 0; bit_index < 16; bit_index++)
        for (int i = 0; i < 6; i++)
          words.push_back(entry_encode(data[i]) ^ (16'h1 << bit_index));
      for (int i = 0; i < 12; i++) begin
        int first;
        first = random_below(16);
        words.push_back(entry_encode(data[i % 2]) ^ (16'h1 << first) ^ (16'h1 << ((first + 1 + random_below(15)) % 16)));
      end
      head_latency_min = 1 << 30;
      head_latency_max = -1;
      foreach (words[i]) begin
        packet_c packet;
        flit_t flit;
        packet = make_packet(source, i % 2, dest, 1);
        queue_packet(packet);
        flit = send_queue[source][i % 2].pop_back();
        flit.has_write = 1;
        flit.write_offset = 0;
        flit.write_data = words[i];
        send_queue[source][i % 2].push_back(flit);
      end
      // Only one input at a time, because the table port takes one request
      // per cycle.
      while (queued_flits() > 0)
        step();
      drain();
      check_phase($sformatf("damaged writes meeting lookups at %s", port_name(source)));
      if (head_latency_max != 6 || head_latency_min != 6)
        fail($sformatf("header latency %0d to %0d cycles at %s while damaged words were written", head_latency_min,
                       head_latency_max, port_name(source)));
    end
    load_tables();

    // Several inputs for one output, each with heads on both VCs. The output
    // takes them in turn, and each input alternates its VCs.
    watch_port = MESHX;
    watch_log.delete();
    for (int i = 0; i < 400; i++) begin
      for (int k = 0; k < PORTS - 1; k++) begin
        int source;
        source = source_for(MESHX, k);
        for (int vc = 0; vc < 2; vc++)
          if (source >= 0 && send_queue[source][vc].size() < 4)
            void'(send(source, vc[0], dest_for(source, MESHX), 1));
      end
      step();
    end
    stop_feeding();
    check_rotation(source_count(MESHX), watch_log.size());
    watch_port = -1;
    drain();
    check_phase("several inputs for one output");

    // Two heads for one output VC
    for (int round = 0; round < 8; round++) begin
      int lead;
      lead = round % 3;
      first = make_packet(CORE0, round % 2, dest_for(CORE0, MESHX), 5);
      second = make_packet(round < 4 ? CORE1 : MESHY, round % 2, dest_for(round < 4 ? CORE1 : MESHY, MESHX), 4);
      queue_packet(first, cycle + 2 + (lead == 1));
      queue_packet(second, cycle + 2 + (lead == 2));
      step(30);
    end
    drain();
    check_phase("two heads for one output VC");

    // Credits arriving in the cycle of a flit
    announce_depth[MESHY] = 2;
    peer_ready[MESHY] = 1'b0;
    step(4);
    peer_ready[MESHY] = 1'b1;
    wait_ports_up();
    for (int i = 0; i < 40; i++)
      void'(send(i % 2 ? CORE1 : LINK, 0, dest_for(CORE1, MESHY), 1));
    drain();
    if (credit_with_flit[MESHY] == 0)
      fail("no credit met a flit on meshy");
    check_phase("credit and flit in one cycle");
    announce_depth[MESHY] = DEPTH;
    peer_ready[MESHY] = 1'b0;
    step(4);
    peer_ready[MESHY] = 1'b1;
    wait_ports_up();
  endtask

  function automatic int source_count(int output_port);
    int count;
    count = 0;
    while (source_for(output_port, count) >= 0)
      count++;
    return count;
  endfunction

  // Judges the heads seen while every input was still asking, after the
  // first rounds.
  function automatic void check_rotation(int inputs, int seen);
    int last_vc[PORTS];
    int rounds;
    for (int port = 0; port < PORTS; port++)
      last_vc[port] = -1;
    rounds = 0;
    for (int i = 40; i + inputs <= seen; i++) begin
      int mask;
      mask = 0;
      for (int j = i; j < i + inputs; j++)
        mask |= 1 << (watch_log[j] / 2);
      if ($countones(mask) != inputs) begin
        fail($sformatf("output took input %s twice within %0d grants", port_name(watch_log[i] / 2), inputs));
        break;
      end
      rounds++;
    end
    for (int i = 40; i < seen; i++) begin
      int source;
      source = watch_log[i] / 2;
      if (last_vc[source] == watch_log[i] % 2) begin
        fail($sformatf("%s sent two heads in a row on vc%0d with both VCs waiting", port_name(source),
                       watch_log[i] % 2));
        break;
      end
      last_vc[source] = watch_log[i] % 2;
    end
    if (rounds < 200)
      fail($sformatf("bench: only %0d grant rounds judged", rounds));
  endfunction

  // random

  task automatic test_random(int seed);
    int next_change;
    set_position(random_below(ROUTERS));
    load_tables();
    strict_port = 0;
    set_peer_delays(random_below(2));
    next_change = 400 + random_below(400);
    for (int i = 0; i < 6000; i++) begin
      for (int source = 0; source < PORTS; source++) begin
        int dest;
        if (voted_dead()[source] || random_below(3) != 0)
          continue;
        if (send_queue[source][0].size() + send_queue[source][1].size() > 12)
          continue;
        dest = random_below(2) ? random_below(12) : random_below(DESTINATIONS);
        queue_packet(make_packet(source, random_below(2), dest, 1 + random_below(6), 1));
      end
      if (i == next_change) begin
        if (random_below(3) == 0)
          set_far(random_below(4));
        else
          set_dead(voted_dead() ^ (5'b1 << random_below(PORTS)));
        if ($countones(voted_dead()) > 2)
          set_dead(5'b0);
        widen_in_flight();
        next_change = i + 300 + random_below(600);
      end
      step();
    end
    set_dead(5'b0);
    set_far(2'b00);
    widen_in_flight();
    drain(10000);
    check_phase($sformatf("random seed %0d", seed));
  endtask

  // Start-up and run

  initial begin
    int seed;
    int watchdog_cycles;
    errors = 0;
    cycle = 0;
    judge = 0;
    next_id = 1;
    reset_seen = 1;
    bist_seen = 0;
    bist_low_edges = 10;
    strict_port = 1;
    events_loose = 0;
    watch_port = -1;
    head_latency_min = 1 << 30;
    head_latency_max = -1;
    body_latency_min = 1 << 30;
    body_latency_max = -1;
    for (int port = 0; port < PORTS; port++) begin
      babble[port] = 0;
      credit_babble[port] = 0;
      hold_credits[port] = 0;
      announce_depth[port] = DEPTH;
      send_last_vc[port] = 1;
      pulse_out[port] = 2'b00;
      tx_count[port] = 0;
      rx_count[port] = 0;
      credit_with_flit[port] = 0;
      uncertain_discards[port] = 0;
      for (int vc = 0; vc < 2; vc++)
        rx_announced[port][vc] = 0;
      for (int kind = 0; kind < 4; kind++) begin
        event_seen[kind][port] = 0;
        event_expected[kind][port] = 0;
      end
      for (int dest = 0; dest < DESTINATIONS; dest++) begin
        table_known[port][dest] = 0;
        table_shadow[port][dest] = '0;
      end
    end
    forget_traffic();
    set_peer_delays(0);

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.407;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    if (random_state == 0)
      random_state = 1;

    rst_n = 1'b0;
    pos_x = 1'b0;
    pos_y = 1'b0;
    fault_dead = '0;
    fault_far = '0;
    bist_en = 1'b0;
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    bist_a_ren = 1'b0;
    bist_a_addr = '0;
    bist_a_data = 1'b0;
    bist_b_men = 1'b0;
    bist_b_wen = 1'b0;
    bist_b_ren = 1'b0;
    bist_b_addr = '0;
    bist_b_data = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mnt_req = 1'b0;
    mnt_we = 1'b0;
    mnt_sel = '0;
    mnt_addr = '0;
    mnt_wdata = '0;
    for (int port = 0; port < PORTS; port++) begin
      rx_valid[port] = 1'b0;
      rx_vc[port] = 1'b0;
      rx_head[port] = 1'b0;
      rx_tail[port] = 1'b0;
      rx_poison[port] = 1'b0;
      rx_flit[port] = '0;
      tx_credit[port] = 2'b00;
      peer_ready[port] = 1'b1;
    end

    // Watchdog
    watchdog_cycles = 60000;
    if (test_name == "routes")
      watchdog_cycles = 200000;
    fork
      begin
        #(period_ns * watchdog_cycles);
        $display("BENCH FAIL watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
        $finish;
      end
    join_none

    clk_noc = 1'b0;
    fork
      forever #(period_ns / 2.0) clk_noc = ~clk_noc;
    join_none

    // Reset acts before any output is judged.
    step(3);
    judge = 1;
    step(1);
    rst_n = 1'b1;
    wait_ports_up();

    case (test_name)
      "latency":    test_latency();
      "throughput": test_throughput();
      "workload":   test_workload();
      "routes":     test_routes();
      "errors":     test_errors();
      "updown":     test_updown();
      "reset":      test_reset();
      "bist":       test_bist();
      "collide":    test_collide();
      "random":     test_random(seed);
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    step(5);
    if (errors == 0) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
