// System testbench of noc_top

`timescale 1ns/1ps

module noc_top_tb;

  import noc_ref_pkg::*;
  import noc_top_bench_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0001;
  localparam logic [15:0] ADDR_BIST     = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STAT = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_EN   = 16'h0004;
  localparam logic [15:0] ADDR_THRESH   = 16'h0005;
  localparam logic [15:0] ADDR_HB_LIMIT = 16'h0006;
  localparam logic [15:0] ADDR_SCRUB    = 16'h0007;
  localparam logic [15:0] ADDR_DEAD     = 16'h0010;
  localparam logic [15:0] ADDR_DEAD_SET = 16'h0011;
  localparam logic [15:0] ADDR_DEAD_CLR = 16'h0012;
  localparam logic [15:0] ADDR_BISTFAIL = 16'h0013;
  localparam logic [15:0] ADDR_LINKERR  = 16'h0020;
  localparam logic [15:0] ADDR_EVENTS   = 16'h0040;
  localparam logic [15:0] ADDR_TABLE    = 16'h1000;
  localparam logic [15:0] ADDR_RAWTABLE = 16'h3000;

  localparam logic [31:0] ID_VALUE = 32'h4E4F4301;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam int CFG_TIMEOUT = 4000;
  localparam int HEARTBEAT_INTERVAL = 16;
  localparam int MAX_ERRORS = 20;

  // One scrub pass reads five tables of 256 entries on each router, one read per cycle
  localparam int SCRUB_PASS_CYCLES = 5 * 256;

  // Clocks and resets
  real  period_ns = 7.407;
  logic clk_noc = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_noc_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // Split the period into whole picoseconds, so 7.407 ns stays 7.407 ns
  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk_noc = 1'b1;
      #(period_ns - low_ns) clk_noc = 1'b0;
    end
  end

  // Start clk_cfg 3.3 ns late so that its edges drift against those of clk_noc
  initial begin
    #3.3;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // Bench side of the twelve ports
  logic        rx_valid  [BENCH_PORTS];
  logic        rx_vc     [BENCH_PORTS];
  logic        rx_head   [BENCH_PORTS];
  logic        rx_tail   [BENCH_PORTS];
  logic        rx_poison [BENCH_PORTS];
  logic [38:0] rx_flit   [BENCH_PORTS];
  wire  [1:0]  rx_credit [BENCH_PORTS];
  wire         tx_valid  [BENCH_PORTS];
  wire         tx_vc     [BENCH_PORTS];
  wire         tx_head   [BENCH_PORTS];
  wire         tx_tail   [BENCH_PORTS];
  wire         tx_poison [BENCH_PORTS];
  wire  [38:0] tx_flit   [BENCH_PORTS];
  logic [1:0]  tx_credit [BENCH_PORTS];
  wire         ready     [BENCH_PORTS];
  logic        peer_ready [BENCH_PORTS];
  logic        heartbeat [BENCH_PORTS];

  // Configuration and test pins
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in = '0;
  wire  [4:0]  scan_out;

`define NOC_TOP_PORT(name, index) \
    .name``_rx_valid(rx_valid[index]), \
    .name``_rx_vc(rx_vc[index]), \
    .name``_rx_head(rx_head[index]), \
    .name``_rx_tail(rx_tail[index]), \
    .name``_rx_poison(rx_poison[index]), \
    .name``_rx_flit(rx_flit[index]), \
    .name``_rx_credit(rx_credit[index]), \
    .name``_tx_valid(tx_valid[index]), \
    .name``_tx_vc(tx_vc[index]), \
    .name``_tx_head(tx_head[index]), \
    .name``_tx_tail(tx_tail[index]), \
    .name``_tx_poison(tx_poison[index]), \
    .name``_tx_flit(tx_flit[index]), \
    .name``_tx_credit(tx_credit[index]), \
    .name``_ready(ready[index]), \
    .name``_peer_ready(peer_ready[index]), \
    .name``_heartbeat(heartbeat[index]),

  noc_top dut (
    .clk_noc   (clk_noc),
    .clk_cfg   (clk_cfg),
    .rst_noc_n (rst_noc_n),
    .rst_cfg_n (rst_cfg_n),
    `NOC_TOP_PORT(core0, 0)
    `NOC_TOP_PORT(core1, 1)
    `NOC_TOP_PORT(core2, 2)
    `NOC_TOP_PORT(core3, 3)
    `NOC_TOP_PORT(core4, 4)
    `NOC_TOP_PORT(core5, 5)
    `NOC_TOP_PORT(core6, 6)
    `NOC_TOP_PORT(core7, 7)
    `NOC_TOP_PORT(link0, 8)
    `NOC_TOP_PORT(link1, 9)
    `NOC_TOP_PORT(link2, 10)
    `NOC_TOP_PORT(link3, 11)
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_irq   (cfg_irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

`undef NOC_TOP_PORT

  // Run state
  string test_name = "";
  bit    run_go = 1'b0;
  int    errors = 0;
  int    unsigned random_state = 32'h2545F491;
  bit    bench_live = 1'b0;
  int    cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // Port agents
  bit    up_now [BENCH_PORTS];
  bit    up_next [BENCH_PORTS];
  int    down_cycles [BENCH_PORTS];
  bit    peer_on [BENCH_PORTS];
  int    credits [BENCH_PORTS][2];
  int    owed [BENCH_PORTS][2];
  int    dut_credits [BENCH_PORTS][2];
  int    announced [BENCH_PORTS][2];
  PacketFifo vc_queue [BENCH_PORTS][2];
  Packet sending [BENCH_PORTS][2];
  int    send_index [BENCH_PORTS][2];
  bit    last_vc [BENCH_PORTS];
  Packet receiving [BENCH_PORTS][2];
  bit    ignore_rest [BENCH_PORTS][2];
  bit    babble [BENCH_PORTS];
  bit    babble_when_down [BENCH_PORTS];
  bit    send_hold [BENCH_PORTS];
  int    send_interval [BENCH_PORTS];
  bit    heartbeat_stop [BENCH_PORTS];
  int    credit_return_percent = 100;
  bit    credit_hold [BENCH_PORTS];
  bit    credit_watch = 1'b0;
  IdFifo credit_log [BENCH_PORTS][2];

  // Traffic sources
  int    stream_dest [BENCH_PORTS];
  int    stream_max_length = 1;
  bit    stream_on = 1'b0;
  int    random_dests [$];
  int    random_percent = 0;
  bit    random_on = 1'b0;

  // Throughput window
  int    measure_start = -1;
  int    measure_end = -1;
  int    sent_count [BENCH_PORTS];
  int    received_count [BENCH_PORTS];

  // Scoreboard
  Packet packets [int];
  bit    live [int];
  IdFifo order_queue [int];
  int    next_id = 1;
  int    epoch = 0;
  bit    disrupted = 1'b0;
  bit    rerouting = 1'b0;
  bit    tables_valid = 1'b1;
  bit    loaded [GLOBAL_PORTS][256];
  logic [19:0] dead_ports = '0;
  int    delivered_total = 0;
  int    truncated_total = 0;
  int    lost_at_risk = 0;

  // Event counters
  int    base_corrected [GLOBAL_PORTS];
  int    base_uncorrectable [GLOBAL_PORTS];
  int    base_discarded [GLOBAL_PORTS];
  int    base_table [GLOBAL_PORTS];
  int    expected_discards [GLOBAL_PORTS];
  int    expected_table [GLOBAL_PORTS];
  bit    discards_unsure = 1'b0;

  // Reset and BIST watch
  int    noc_reset_edges = 0;
  int    cfg_reset_edges = 0;
  bit    ready_seen_high = 1'b0;
  bit    core0_ready_before = 1'b0;
  int    core0_ready_fall = -1;
  int    core0_ready_low = 0;

  always @(posedge clk_noc)
    noc_reset_edges = rst_noc_n ? 0 : noc_reset_edges + 1;

  always @(posedge clk_cfg)
    cfg_reset_edges = rst_cfg_n ? 0 : cfg_reset_edges + 1;

  // Packet generation

  function automatic Packet make_packet(int source, int vc, int dest, int length,
                                        int error_flit = -1, logic [38:0] error_mask = '0,
                                        bit strict = 1'b0);
    Packet packet;
    path_t path;
    int    key;
    packet = new(next_id, source, vc, dest, length);
    next_id++;
    packet.data[0] = {20'(packet.id), 4'(source), 8'(dest)};
    for (int i = 1; i < length; i++)
      packet.data[i] = random_word();
    if (error_flit >= 0)
      packet.error_mask[error_flit] = error_mask;
    packet.at_risk = disrupted && !strict;
    packet.rerouted = rerouting;

    // Expected outcome
    path = follow_path(port_router(source), port_local(source), vc[0], dest, dead_ports);
    if (packet.expected_poison(0)) begin
      packet.expect_discard = 1'b1;
      packet.discard_global = port_global(source);
    end else if (!tables_valid) begin
      packet.expect_discard = 1'b1;
      packet.discard_global = port_global(source);
    end else begin
      for (int g = 0; g < GLOBAL_PORTS; g++)
        if (path.tables[g] && !loaded[g][dest])
          fail($sformatf("bench: table %0d entry %0d is used by %s but was never loaded", g, dest, packet.name()));
      packet.expect_discard = !path.delivered;
      packet.discard_global = path.discard_global;
      if (path.delivered && bench_port(path.exit_router, path.exit_port) != packet.dest_port)
        fail($sformatf("bench: reference route of %s ends at %s", packet.name(),
                       router_port_name(path.exit_router, path.exit_port)));
    end
    packet.ordered = !path.choice && !packet.expect_discard;
    packet.expected_vc = path.vc;
    if (packet.expect_discard && !packet.at_risk) begin
      key = packet.discard_global;
      expected_discards[key]++;
    end

    // Order within one flow and one fault state
    key = ((source * 2 + vc) * 256 + dest) * 4096 + (epoch % 4096);
    packet.order_key = key;
    if (packet.ordered && !packet.at_risk && !packet.rerouted) begin
      if (!order_queue.exists(key))
        order_queue[key] = new;
      order_queue[key].items.push_back(packet.id);
    end

    packets[packet.id] = packet;
    live[packet.id] = 1'b1;
    vc_queue[source][vc].push(packet);
    return packet;
  endfunction

  function automatic void finish_packet(Packet packet);
    packet.done = 1'b1;
    if (live.exists(packet.id))
      live.delete(packet.id);
  endfunction

  // A lossy change may drop what is in flight. Any other change, such as a
  // link coming back, only frees the packets around it from order and VC checks.
  function automatic void disruption_begin(bit lossy = 1'b1);
    epoch++;
    if (lossy) begin
      disrupted = 1'b1;
      discards_unsure = 1'b1;
    end else begin
      rerouting = 1'b1;
    end
    foreach (live[id])
      if (lossy)
        packets[id].at_risk = 1'b1;
      else
        packets[id].rerouted = 1'b1;
  endfunction

  function automatic void disruption_end();
    disrupted = 1'b0;
    rerouting = 1'b0;
    epoch++;
  endfunction

  // Receiving side of the scoreboard

  function automatic void check_order(Packet packet);
    Packet earlier;
    IdFifo flow;
    if (!packet.ordered || packet.at_risk || packet.rerouted || !order_queue.exists(packet.order_key))
      return;
    flow = order_queue[packet.order_key];
    while (flow.items.size() > 0 && flow.items[0] != packet.id) begin
      earlier = packets[flow.items[0]];
      if (!earlier.at_risk && !earlier.rerouted && !earlier.arrived)
        fail($sformatf("%s arrived ahead of %s", packet.name(), earlier.name()));
      void'(flow.items.pop_front());
    end
    if (flow.items.size() > 0)
      void'(flow.items.pop_front());
  endfunction

  function automatic void receive_head(int port, bit vc, bit tail, bit poison, logic [38:0] flit);
    Packet packet;
    int    id;
    id = int'(flit[31:12]);
    if (poison)
      fail($sformatf("%s: poisoned head flit %h on VC%0d", port_name(port), flit, vc));
    if (!packets.exists(id) || packets[id].data[0] !== flit[31:0]) begin
      fail($sformatf("%s: unknown head flit %h on VC%0d", port_name(port), flit, vc));
      ignore_rest[port][vc] = 1'b1;
      return;
    end
    packet = packets[id];
    ignore_rest[port][vc] = 1'b0;
    if (packet.arrived)
      fail($sformatf("%s delivered twice (again at %s)", packet.name(), port_name(port)));
    if (port != packet.dest_port)
      fail($sformatf("%s delivered at %s", packet.name(), port_name(port)));
    if (packet.expect_discard && !packet.at_risk)
      fail($sformatf("%s delivered at %s, expected to be discarded at global port %0d",
                     packet.name(), port_name(port), packet.discard_global));
    if (flit_syndrome(flit) != 0)
      fail($sformatf("%s: head flit %h has a nonzero syndrome", packet.name(), flit));
    if (packet.ordered && !packet.at_risk && !packet.rerouted && packet.expected_vc != vc)
      fail($sformatf("%s left on VC%0d, expected VC%0d", packet.name(), vc, packet.expected_vc));
    check_order(packet);
    packet.arrived = 1'b1;
    packet.arrival_vc = vc;
    packet.arrival_cycle = cycle;
    packet.received = 1;
    if (tail) begin
      if (packet.length != 1)
        fail($sformatf("%s: tail mark on the head flit", packet.name()));
      delivered_total++;
      finish_packet(packet);
    end else begin
      receiving[port][vc] = packet;
    end
  endfunction

  function automatic void receive_flit(int port, bit vc, bit head, bit tail, bit poison, logic [38:0] flit);
    Packet packet;
    int    index;
    if (head) begin
      if (receiving[port][vc] != null) begin
        fail($sformatf("%s: head flit inside open %s", port_name(port), receiving[port][vc].name()));
        finish_packet(receiving[port][vc]);
        receiving[port][vc] = null;
      end
      receive_head(port, vc, tail, poison, flit);
      return;
    end
    packet = receiving[port][vc];
    if (packet == null) begin
      if (!ignore_rest[port][vc])
        fail($sformatf("%s: flit %h on VC%0d outside any packet", port_name(port), flit, vc));
      return;
    end
    index = packet.received;
    if (index >= packet.length) begin
      fail($sformatf("%s: more than %0d flits", packet.name(), packet.length));
      receiving[port][vc] = null;
      return;
    end

    // A receiver closes a packet cut by a port going down with a poisoned tail
    if (poison && tail && !(index == packet.length - 1 && packet.expected_poison(index))) begin
      if (!packet.at_risk)
        fail($sformatf("%s closed by a poisoned tail after %0d flits", packet.name(), index));
      if (packet.whole_close && index != packet.sent_flits)
        fail($sformatf("%s closed by a poisoned tail after %0d flits, but %0d were sent while its input was up",
                       packet.name(), index, packet.sent_flits));
      packet.truncated = 1'b1;
      truncated_total++;
      finish_packet(packet);
      receiving[port][vc] = null;
      return;
    end

    if (poison != packet.expected_poison(index))
      fail($sformatf("%s: flit %0d poison %0d, expected %0d", packet.name(), index, poison,
                     packet.expected_poison(index)));
    if (flit[31:0] !== packet.expected_data(index))
      fail($sformatf("%s: flit %0d data %h, expected %h", packet.name(), index, flit[31:0],
                     packet.expected_data(index)));
    if (poison && packet.expected_poison(index) && flit !== packet.wire_flit(index))
      fail($sformatf("%s: poisoned flit %0d is %h, sent as %h", packet.name(), index, flit,
                     packet.wire_flit(index)));
    if (!poison && flit_syndrome(flit) != 0)
      fail($sformatf("%s: flit %0d (%h) has a nonzero syndrome", packet.name(), index, flit));
    if (tail != (index == packet.length - 1))
      fail($sformatf("%s: tail mark %0d on flit %0d", packet.name(), tail, index));
    packet.received++;
    if (tail || packet.received == packet.length) begin
      delivered_total++;
      finish_packet(packet);
      receiving[port][vc] = null;
    end
  endfunction

  // One cycle of one port, at the falling edge of clk_noc

  function automatic void port_down(int port);
    if (!disrupted)
      fail($sformatf("%s went down", port_name(port)));
    for (int vc = 0; vc < 2; vc++) begin
      credits[port][vc] = 0;
      owed[port][vc] = 0;
      dut_credits[port][vc] = 0;
      if (sending[port][vc] != null) begin
        if (!sending[port][vc].at_risk)
          fail($sformatf("%s cut at its sender", sending[port][vc].name()));
        sending[port][vc] = null;
      end
      if (receiving[port][vc] != null) begin
        if (!receiving[port][vc].at_risk)
          fail($sformatf("%s cut at its receiver", receiving[port][vc].name()));
        receiving[port][vc].cut = 1'b1;
        finish_packet(receiving[port][vc]);
        receiving[port][vc] = null;
      end
      ignore_rest[port][vc] = 1'b0;
    end
    if (babble_when_down[port])
      babble[port] = 1'b1;
  endfunction

  function automatic void port_up(int port);
    for (int vc = 0; vc < 2; vc++) begin
      credits[port][vc] = 0;
      owed[port][vc] = DEPTH;
      dut_credits[port][vc] = 0;
      announced[port][vc] = 0;
    end
  endfunction

  function automatic void drive_flit(int port, bit measuring);
    Packet packet;
    int    chosen;
    int    index;
    int    vc;
    rx_valid[port] = 1'b0;
    rx_vc[port] = 1'b0;
    rx_head[port] = 1'b0;
    rx_tail[port] = 1'b0;
    rx_poison[port] = 1'b0;
    rx_flit[port] = '0;

    // A dead peer that keeps driving an all-zero flit, which is a valid codeword
    if (babble[port]) begin
      rx_valid[port] = 1'b1;
      return;
    end
    if (!up_now[port] || send_hold[port] || (cycle % send_interval[port]) != 0)
      return;

    chosen = -1;
    for (int k = 0; k < 2; k++) begin
      vc = k == 0 ? int'(!last_vc[port]) : int'(last_vc[port]);
      if (credits[port][vc] > 0 && (sending[port][vc] != null || vc_queue[port][vc].size() > 0)) begin
        chosen = vc;
        break;
      end
    end
    if (chosen < 0)
      return;

    if (sending[port][chosen] == null) begin
      sending[port][chosen] = vc_queue[port][chosen].pop();
      send_index[port][chosen] = 0;
    end
    packet = sending[port][chosen];
    index = send_index[port][chosen];
    if (index == 0)
      packet.head_cycle = cycle;
    rx_valid[port] = 1'b1;
    rx_vc[port] = chosen[0];
    rx_head[port] = index == 0;
    rx_tail[port] = index == packet.length - 1;
    rx_flit[port] = packet.wire_flit(index);
    credits[port][chosen]--;
    send_index[port][chosen]++;
    packet.sent_flits = index + 1;
    last_vc[port] = chosen[0];
    if (send_index[port][chosen] == packet.length)
      sending[port][chosen] = null;
    if (measuring)
      sent_count[port]++;
  endfunction

  function automatic void port_cycle(int port);
    bit was_up;
    bit measuring;
    bit vc;
    was_up = up_now[port];
    up_now[port] = up_next[port];
    measuring = cycle >= measure_start && cycle < measure_end;
    if (was_up && !up_now[port])
      port_down(port);
    if (!was_up && up_now[port])
      port_up(port);
    down_cycles[port] = up_now[port] ? 0 : down_cycles[port] + 1;

    // Flit from the network. A flit granted before a dead mark arrived may
    // still leave in the first cycle down, and the receiver ignores it.
    if (tx_valid[port] === 1'b1) begin
      vc = tx_vc[port];
      if (!up_now[port]) begin
        if (down_cycles[port] > 1)
          fail($sformatf("%s: flit %h sent in cycle %0d of the port being down", port_name(port), tx_flit[port],
                         down_cycles[port]));
      end else begin
        if (dut_credits[port][vc] <= 0)
          fail($sformatf("%s: flit sent on VC%0d without a credit", port_name(port), vc));
        else
          dut_credits[port][vc]--;
        owed[port][vc]++;
        receive_flit(port, vc, tx_head[port], tx_tail[port], tx_poison[port], tx_flit[port]);
        if (measuring)
          received_count[port]++;
      end
    end else if (tx_valid[port] !== 1'b0) begin
      fail($sformatf("%s: tx_valid is %b", port_name(port), tx_valid[port]));
    end

    // Credits back to the network
    for (int v = 0; v < 2; v++) begin
      tx_credit[port][v] = 1'b0;
      if (up_now[port] && owed[port][v] > 0 && !credit_hold[port] && chance(credit_return_percent)) begin
        tx_credit[port][v] = 1'b1;
        owed[port][v]--;
        dut_credits[port][v]++;
      end
    end

    drive_flit(port, measuring);

    // Credits from the network count from the next cycle
    for (int v = 0; v < 2; v++) begin
      if (rx_credit[port][v] === 1'b1) begin
        if (!up_now[port]) begin
          fail($sformatf("%s: credit pulse on VC%0d in cycle %0d of the port being down", port_name(port), v,
                         down_cycles[port]));
        end else begin
          credits[port][v]++;
          announced[port][v]++;
          if (credit_watch)
            credit_log[port][v].push(cycle);
          if (credits[port][v] > DEPTH)
            fail($sformatf("%s: %0d credits on VC%0d, more than DEPTH", port_name(port), credits[port][v], v));
        end
      end
    end

    peer_ready[port] = peer_on[port];
    up_next[port] = ready[port] === 1'b1 && peer_on[port];
  endfunction

  // Traffic sources

  function automatic void generate_traffic();
    int dest;
    if (stream_on) begin
      for (int source = 0; source < BENCH_PORTS; source++) begin
        if (stream_dest[source] < 0)
          continue;
        for (int vc = 0; vc < 2; vc++)
          while (vc_queue[source][vc].size() < 2)
            void'(make_packet(source, vc, stream_dest[source], random_range(1, stream_max_length)));
      end
    end
    if (random_on) begin
      for (int source = 0; source < BENCH_PORTS; source++) begin
        if (!chance(random_percent))
          continue;
        dest = random_dests[random_range(0, random_dests.size() - 1)];
        if (dest_bench_port(dest) == source)
          continue;
        if (vc_queue[source][0].size() + vc_queue[source][1].size() >= 4)
          continue;
        void'(make_packet(source, random_range(0, 1), dest, random_range(1, 6)));
      end
    end
  endfunction

  always @(negedge clk_noc) begin
    cycle++;
    if (cycle % HEARTBEAT_INTERVAL == 0)
      for (int port = 0; port < BENCH_PORTS; port++)
        if (!heartbeat_stop[port])
          heartbeat[port] = ~heartbeat[port];
    if (bench_live) begin
      for (int port = 0; port < BENCH_PORTS; port++) begin
        if (noc_reset_edges >= 2 && ready[port] !== 1'b0)
          fail($sformatf("%s: ready is %b while clk_noc is in reset", port_name(port), ready[port]));
        if (ready[port] !== 1'b0)
          ready_seen_high = 1'b1;
      end
      if (ready[0] !== 1'b1 && core0_ready_before)
        core0_ready_fall = cycle;
      if (ready[0] === 1'b1 && !core0_ready_before && core0_ready_fall >= 0)
        core0_ready_low = cycle - core0_ready_fall;
      core0_ready_before = ready[0] === 1'b1;
      generate_traffic();
      for (int port = 0; port < BENCH_PORTS; port++)
        port_cycle(port);
    end
  end

  // Configuration port

  logic cfg_req_at_edge = 1'b0;
  logic cfg_ack_before = 1'b0;
  real  cfg_request_time = 0.0;
  real  cfg_ack_time = 0.0;
  real  cfg_done_time = 0.0;
  int   cfg_retries = 0;
  int   cfg_accesses = 0;

  always @(posedge clk_cfg)
    cfg_req_at_edge = cfg_req;

  // The master sits in the clk_cfg domain and drops its request with it
  always @(negedge rst_cfg_n)
    cfg_req = 1'b0;

  always @(negedge clk_cfg) begin
    if (bench_live) begin
      if (cfg_reset_edges >= 1 && (cfg_ack !== 1'b0 || cfg_irq !== 1'b0))
        fail($sformatf("cfg_ack %b, cfg_irq %b while clk_cfg is in reset", cfg_ack, cfg_irq));
      if (cfg_ack === 1'b1 && cfg_ack_before !== 1'b1 && cfg_req_at_edge !== 1'b1)
        fail("cfg_ack rose without a request");
      if (cfg_ack !== 1'b1 && cfg_ack_before === 1'b1 && cfg_req_at_edge === 1'b1 && rst_cfg_n)
        fail("cfg_ack fell before cfg_req");
    end
    cfg_ack_before = cfg_ack;
  end

  // The handshake runs in its own process. Callers only post a request and
  // wait, because Verilator copies a waiting task into every caller.
  bit          cfg_job_pending = 1'b0;
  bit          cfg_job_write = 1'b0;
  logic [15:0] cfg_job_address = '0;
  logic [31:0] cfg_job_wdata = '0;
  logic [31:0] cfg_job_rdata = '0;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    cfg_job_write = write;
    cfg_job_address = address;
    cfg_job_wdata = wdata;
    cfg_job_pending = 1'b1;
    wait (!cfg_job_pending);
    rdata = cfg_job_rdata;
  endtask

  initial begin
    int waited;
    bit finished;
    forever begin
      wait (cfg_job_pending);
      finished = 1'b0;
      cfg_job_rdata = '0;
      while (!finished) begin
        @(negedge clk_cfg);
        waited = 0;
        while (!rst_cfg_n || cfg_ack !== 1'b0) begin
          @(negedge clk_cfg);
          if (++waited > CFG_TIMEOUT) begin
            fail($sformatf("configuration port busy before access to %h", cfg_job_address));
            break;
          end
        end
        if (waited > CFG_TIMEOUT)
          break;
        cfg_we = cfg_job_write;
        cfg_addr = cfg_job_address;
        cfg_wdata = cfg_job_wdata;
        cfg_req = 1'b1;
        cfg_request_time = $realtime;
        waited = 0;
        forever begin
          @(negedge clk_cfg);
          if (!rst_cfg_n || cfg_ack === 1'b1)
            break;
          if (++waited > CFG_TIMEOUT) begin
            fail($sformatf("no cfg_ack for access to %h (write %0d)", cfg_job_address, cfg_job_write));
            break;
          end
        end
        if (waited > CFG_TIMEOUT) begin
          cfg_req = 1'b0;
          break;
        end

        // Start again once the master's own reset is over
        if (!rst_cfg_n) begin
          cfg_req = 1'b0;
          cfg_retries++;
          continue;
        end

        cfg_job_rdata = cfg_rdata;
        cfg_ack_time = $realtime;
        cfg_req = 1'b0;
        waited = 0;
        forever begin
          @(negedge clk_cfg);
          if (cfg_ack !== 1'b1 || !rst_cfg_n)
            break;
          if (++waited > CFG_TIMEOUT) begin
            fail($sformatf("cfg_ack stays high after access to %h", cfg_job_address));
            break;
          end
        end
        cfg_done_time = $realtime;
        cfg_accesses++;
        finished = 1'b1;
      end
      cfg_job_pending = 1'b0;
    end
  end

  task automatic cfg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(logic [15:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, data, address, value, mask));
  endtask

  // Drives a write request that clk_cfg samples on one edge only, as an upset
  // of the request pin register leaves it, and expects no access and no
  // cfg_ack. The monitor above fails on any cfg_ack without a request.
  task automatic cfg_request_glitch(logic [15:0] address, logic [31:0] data);
    wait (!cfg_job_pending);
    @(negedge clk_cfg);
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    for (int k = 0; k < 16; k++) begin
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack %b after a one-cycle request to %h", cfg_ack, address));
        break;
      end
    end
  endtask

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_noc);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target)
      @(negedge clk_noc);
  endtask

  task automatic wait_flits_sent(Packet packet, int flits, int timeout);
    int start;
    start = cycle;
    while (packet.sent_flits < flits && cycle < start + timeout)
      @(negedge clk_noc);
    if (packet.sent_flits < flits)
      fail($sformatf("%s sent only %0d flits", packet.name(), packet.sent_flits));
  endtask

  task automatic wait_packet_done(Packet packet, int timeout);
    int start;
    start = cycle;
    while (!packet.done && cycle < start + timeout)
      @(negedge clk_noc);
  endtask

  function automatic logic [19:0] link_end(int link, int which);
    logic [19:0] both;
    both = link_dead_ports(link);
    for (int g = 0; g < GLOBAL_PORTS; g++)
      if (both[g]) begin
        if (which == 0)
          return 20'(1) << g;
        which--;
      end
    return '0;
  endfunction

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(negedge clk_cfg);
  endtask

  task automatic wait_ports_up(int timeout = 200);
    bit all_up;
    for (int waited = 0; waited < timeout; waited++) begin
      @(negedge clk_noc);
      all_up = 1'b1;
      for (int port = 0; port < BENCH_PORTS; port++)
        if (peer_on[port] && !dead_ports[port_global(port)] && !up_now[port])
          all_up = 1'b0;
      if (all_up)
        return;
    end
    for (int port = 0; port < BENCH_PORTS; port++)
      if (peer_on[port] && !dead_ports[port_global(port)] && !up_now[port])
        fail($sformatf("%s did not come up (ready %b)", port_name(port), ready[port]));
  endtask

  function automatic bit senders_idle();
    for (int port = 0; port < BENCH_PORTS; port++)
      for (int vc = 0; vc < 2; vc++)
        if (vc_queue[port][vc].size() > 0 || sending[port][vc] != null)
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic int strict_outstanding();
    int count;
    count = 0;
    foreach (live[id])
      if (!packets[id].at_risk && !packets[id].expect_discard)
        count++;
    return count;
  endfunction

  // Waits until every packet that must arrive has arrived. Packets at risk
  // that are still missing after a quiet spell are counted as lost.
  task automatic drain(int timeout = 4000);
    int waited;
    waited = 0;
    forever begin
      wait_cycles(8);
      waited += 8;
      if (senders_idle() && strict_outstanding() == 0)
        break;
      if (waited > timeout) begin
        fail($sformatf("traffic did not drain in %0d cycles", timeout));
        foreach (live[id])
          if (!packets[id].at_risk && !packets[id].expect_discard)
            $display("  outstanding %s: %0d of %0d flits sent, %0d received", packets[id].name(),
                     packets[id].sent_flits, packets[id].length, packets[id].received);
        return;
      end
    end
    wait_cycles(120);
    foreach (live[id])
      if (packets[id].at_risk && !packets[id].expect_discard && !packets[id].arrived)
        lost_at_risk++;
  endtask

  // Register access

  function automatic logic [19:0] with_partners(logic [19:0] ports);
    logic [19:0] result;
    int router;
    int port;
    result = ports;
    for (int g = 0; g < GLOBAL_PORTS; g++) begin
      router = g / 5;
      port = g % 5;
      if (ports[g] && is_mesh(port))
        result[global_port(neighbour(router, port), port)] = 1'b1;
    end
    return result;
  endfunction

  task automatic mark_dead(logic [19:0] ports);
    dead_ports |= with_partners(ports);
    epoch++;
    cfg_write(ADDR_DEAD_SET, {12'b0, ports});
  endtask

  task automatic mark_alive(logic [19:0] ports);
    logic [19:0] both;
    both = with_partners(ports);
    dead_ports &= ~both;
    epoch++;
    cfg_write(ADDR_DEAD_CLR, {12'b0, both});
  endtask

  task automatic check_dead(string what);
    expect_register(ADDR_DEAD, 32'h000F_FFFF, {12'b0, dead_ports}, what);
  endtask

  task automatic read_events(output int corrected [GLOBAL_PORTS], output int uncorrectable [GLOBAL_PORTS],
                             output int discarded [GLOBAL_PORTS], output int table_errors [GLOBAL_PORTS]);
    logic [31:0] data;
    for (int g = 0; g < GLOBAL_PORTS; g++) begin
      cfg_read(ADDR_EVENTS + 16'(g), data);
      corrected[g] = int'(data[7:0]);
      uncorrectable[g] = int'(data[15:8]);
      discarded[g] = int'(data[23:16]);
      table_errors[g] = int'(data[31:24]);
    end
  endtask

  task automatic take_baseline();
    read_events(base_corrected, base_uncorrectable, base_discarded, base_table);
    foreach (expected_discards[g]) begin
      expected_discards[g] = 0;
      expected_table[g] = 0;
    end
    discards_unsure = 1'b0;
  endtask

  // Compares the event counters with the baseline. Discards must match the
  // packets that the reference routes say are discarded, and nothing else
  // may move unless listed in the expected arrays.
  task automatic check_events(string what, int corrected [GLOBAL_PORTS], int uncorrectable [GLOBAL_PORTS]);
    int now_corrected [GLOBAL_PORTS];
    int now_uncorrectable [GLOBAL_PORTS];
    int now_discarded [GLOBAL_PORTS];
    int now_table [GLOBAL_PORTS];
    read_events(now_corrected, now_uncorrectable, now_discarded, now_table);
    if (discards_unsure)
      fail($sformatf("bench: %s checks events across a disruption", what));
    for (int g = 0; g < GLOBAL_PORTS; g++) begin
      if (now_discarded[g] - base_discarded[g] != expected_discards[g])
        fail($sformatf("%s: global port %0d discarded %0d packets, expected %0d", what, g,
                       now_discarded[g] - base_discarded[g], expected_discards[g]));
      if (corrected[g] >= 0 && now_corrected[g] - base_corrected[g] != corrected[g])
        fail($sformatf("%s: global port %0d corrected %0d flits, expected %0d", what, g,
                       now_corrected[g] - base_corrected[g], corrected[g]));
      if (now_uncorrectable[g] - base_uncorrectable[g] != uncorrectable[g])
        fail($sformatf("%s: global port %0d counted %0d uncorrectable flits, expected %0d", what, g,
                       now_uncorrectable[g] - base_uncorrectable[g], uncorrectable[g]));
      if (now_table[g] - base_table[g] != expected_table[g])
        fail($sformatf("%s: global port %0d counted %0d table errors, expected %0d", what, g,
                       now_table[g] - base_table[g], expected_table[g]));
    end
  endtask

  task automatic check_events_quiet(string what);
    int zero [GLOBAL_PORTS];
    foreach (zero[g])
      zero[g] = 0;
    check_events(what, zero, zero);
  endtask

  task automatic check_linkerr_zero(string what);
    for (int l = 0; l < 8; l++)
      expect_register(ADDR_LINKERR + 16'(l), 32'hFF, 32'h0, $sformatf("%s, LINKERR %0d", what, l));
  endtask

  // Route tables

  task automatic load_entry(int g, int dest);
    logic [10:0] data;
    string       problem;
    data = route_prefs(g / 5, g % 5, dest);
    problem = entry_rule_error(g / 5, g % 5, dest, data);
    if (problem != "")
      fail($sformatf("bench: reference entry %0d of table %0d breaks the table rules: %s", dest, g, problem));
    cfg_write(ADDR_TABLE + 16'(256 * g + dest), {21'b0, data});
    loaded[g][dest] = 1'b1;
  endtask

  // Every entry on the paths of one flow, both VCs
  task automatic load_path(int source, int dest, logic [19:0] dead, bit may_discard = 1'b0);
    path_t path;
    for (int vc = 0; vc < 2; vc++) begin
      path = follow_path(port_router(source), port_local(source), vc[0], dest, dead);
      if (!path.delivered && !may_discard)
        fail($sformatf("bench: reference tables do not take %s to %0d", port_name(source), dest));
      for (int g = 0; g < GLOBAL_PORTS; g++)
        if (path.tables[g] && !loaded[g][dest])
          load_entry(g, dest);
    end
  endtask

  function automatic void forget_tables();
    foreach (loaded[g, e])
      loaded[g][e] = 1'b0;
  endfunction

  // In the peak pattern each router's core0 streams to the x neighbour's core0,
  // its link to the y neighbour's core1, and its core1 to its own link.

  function automatic void setup_peak_pattern(int max_length);
    foreach (stream_dest[port])
      stream_dest[port] = -1;
    for (int router = 0; router < ROUTERS; router++) begin
      stream_dest[bench_port(router, CORE0)] = 2 * (router ^ 1);
      stream_dest[bench_port(router, LINK)] = 2 * (router ^ 2) + 1;
      stream_dest[bench_port(router, CORE1)] = 8 + router_link(router);
    end
    stream_max_length = max_length;
  endfunction

  task automatic load_stream_tables();
    for (int source = 0; source < BENCH_PORTS; source++)
      if (stream_dest[source] >= 0)
        load_path(source, stream_dest[source], dead_ports);
  endtask

  task automatic measure(int window);
    foreach (sent_count[port]) begin
      sent_count[port] = 0;
      received_count[port] = 0;
    end
    measure_start = cycle + 2;
    measure_end = measure_start + window;
    wait_cycles(window + 4);
  endtask

  // Every stream of the peak pattern crosses exactly one router port in
  // each direction, so a mesh port's share is read at the core ports.
  function automatic real report_port_rates(string label);
    real window;
    real rate;
    real slowest;
    int  counts [2];
    window = real'(measure_end - measure_start);
    slowest = 100.0;
    for (int router = 0; router < ROUTERS; router++) begin
      for (int port = 0; port < PORTS; port++) begin
        case (port)
          MESHX: begin
            counts[0] = received_count[bench_port(router ^ 1, CORE0)];
            counts[1] = received_count[bench_port(router, CORE0)];
          end
          MESHY: begin
            counts[0] = received_count[bench_port(router ^ 2, CORE1)];
            counts[1] = received_count[bench_port(router, CORE1)];
          end
          default: begin
            counts[0] = sent_count[bench_port(router, port)];
            counts[1] = received_count[bench_port(router, port)];
          end
        endcase
        rate = 100.0 * real'(counts[0] < counts[1] ? counts[0] : counts[1]) / window;
        if (rate < slowest)
          slowest = rate;
        $display("%s %s in %0d out %0d of %0d cycles, %0.1f%%", label, router_port_name(router, port),
                 counts[0], counts[1], int'(window), rate);
      end
    end
    return slowest;
  endfunction

  // Start and end of a run

  task automatic start_bench();
    foreach (rx_valid[port]) begin
      rx_valid[port] = 1'b0;
      rx_vc[port] = 1'b0;
      rx_head[port] = 1'b0;
      rx_tail[port] = 1'b0;
      rx_poison[port] = 1'b0;
      rx_flit[port] = '0;
      tx_credit[port] = '0;
      peer_ready[port] = peer_on[port];
      heartbeat[port] = 1'b0;
      up_now[port] = 1'b0;
      up_next[port] = 1'b0;
      down_cycles[port] = 0;
      last_vc[port] = 1'b0;
      babble[port] = 1'b0;
      babble_when_down[port] = 1'b0;
      send_hold[port] = 1'b0;
      credit_hold[port] = 1'b0;
      send_interval[port] = 1;
      heartbeat_stop[port] = 1'b0;
      stream_dest[port] = -1;
      sent_count[port] = 0;
      received_count[port] = 0;
      for (int vc = 0; vc < 2; vc++) begin
        vc_queue[port][vc] = new;
        credit_log[port][vc] = new;
        credits[port][vc] = 0;
        owed[port][vc] = 0;
        dut_credits[port][vc] = 0;
        announced[port][vc] = 0;
        sending[port][vc] = null;
        receiving[port][vc] = null;
        ignore_rest[port][vc] = 1'b0;
      end
    end
    foreach (expected_discards[g])
      expected_discards[g] = 0;
    forget_tables();
    rst_noc_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge clk_noc);
    bench_live = 1'b1;

    // Release the two resets apart
    fork
      begin
        repeat (4) @(posedge clk_cfg);
        #5.1 rst_cfg_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_noc);
        #1.3 rst_noc_n = 1'b1;
      end
    join
    wait_ports_up();
  endtask

  task automatic finish_bench();
    foreach (live[id])
      if (!packets[id].at_risk && !packets[id].expect_discard)
        fail($sformatf("%s never delivered (%0d of %0d flits sent, %0d received)", packets[id].name(),
                       packets[id].sent_flits, packets[id].length, packets[id].received));
    $display("packets %0d, delivered %0d, closed by a poisoned tail %0d, lost while at risk %0d",
             next_id - 1, delivered_total, truncated_total, lost_at_risk);
    $display("configuration accesses %0d, restarted after a clk_cfg reset %0d", cfg_accesses, cfg_retries);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Runs

  task automatic run_throughput();
    real slowest;
    setup_peak_pattern(1);
    load_stream_tables();
    take_baseline();
    stream_on = 1'b1;
    wait_cycles(200);
    measure(400);
    stream_on = 1'b0;
    drain();
    slowest = report_port_rates("throughput");
    $display("FIGURE port_throughput_pct %0.1f", slowest);
    if (slowest < 100.0)
      fail($sformatf("slowest router port carries %0.1f%% of one flit per cycle", slowest));
    check_events_quiet("throughput");
  endtask

  task automatic run_workload();
    logic [31:0] scrub_before;
    logic [31:0] scrub_after;
    int scrub_first;
    int scrub_last;
    real slowest;
    setup_peak_pattern(8);
    load_stream_tables();
    take_baseline();
    cfg_write(ADDR_CONTROL, 32'h1);
    stream_on = 1'b1;
    wait_cycles(100);
    scrub_first = cycle;
    cfg_read(ADDR_SCRUB, scrub_before);
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    measure(3000);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    cfg_read(ADDR_SCRUB, scrub_after);
    scrub_last = cycle;
    stream_on = 1'b0;
    drain();
    slowest = report_port_rates("utilization");
    $display("slowest port %0.1f%%, scrub passes %0d in the window, %0d in all, %0d entries corrected",
             slowest, int'(scrub_after[15:0]) - int'(scrub_before[15:0]), scrub_after[15:0], scrub_after[31:16]);
    if (int'(scrub_after[15:0]) - int'(scrub_before[15:0]) < 1)
      fail("the scrubber finished no pass during the workload");
    if (int'(scrub_after[15:0]) - int'(scrub_before[15:0]) > (scrub_last - scrub_first) / SCRUB_PASS_CYCLES + 1)
      fail($sformatf("%0d scrub passes in %0d cycles, at most %0d expected",
                     int'(scrub_after[15:0]) - int'(scrub_before[15:0]), scrub_last - scrub_first,
                     (scrub_last - scrub_first) / SCRUB_PASS_CYCLES + 1));
    cfg_write(ADDR_CONTROL, 32'h0);
    check_events_quiet("workload");
  endtask

  task automatic run_reach();
    int dests [$];
    int links [$];
    path_t path;
    logic [19:0] scenario;
    Packet diagonal [$];
    for (int dest = 0; dest < 12; dest++)
      dests.push_back(dest);
    links = '{-1, 0, 1, 2, 3};

    // Every entry on every path of the five fault states
    foreach (links[i]) begin
      scenario = links[i] < 0 ? '0 : link_dead_ports(links[i]);
      for (int source = 0; source < BENCH_PORTS; source++)
        foreach (dests[d])
          if (dests[d] != source)
            load_path(source, dests[d], scenario);
    end
    take_baseline();

    foreach (links[i]) begin
      if (links[i] >= 0) begin
        scenario = link_dead_ports(links[i]);

        // Mark one end and expect both
        mark_dead(link_end(links[i], links[i] % 2));
        check_dead($sformatf("mesh link %0d marked dead", links[i]));
      end
      for (int source = 0; source < BENCH_PORTS; source++)
        foreach (dests[d])
          if (dests[d] != source)
            for (int vc = 0; vc < 2; vc++) begin
              if (links[i] == 1 && source == 2 && dests[d] == 4)
                diagonal.push_back(make_packet(source, vc, dests[d], 2));
              else
                void'(make_packet(source, vc, dests[d], 2));
            end
      drain();
      if (links[i] >= 0) begin
        mark_alive(link_dead_ports(links[i]));
        check_dead($sformatf("mesh link %0d alive again", links[i]));
      end
    end

    foreach (diagonal[i]) begin
      if (!diagonal[i].done)
        fail($sformatf("diagonal case with H1 dead: %s not delivered", diagonal[i].name()));
      else
        $display("diagonal case with H1 dead: %s delivered on VC%0d", diagonal[i].name(), diagonal[i].arrival_vc);
    end
    check_events_quiet("reach");
    check_linkerr_zero("reach");
  endtask

  task automatic run_faults();
    Packet packet;
    Packet poisoned;
    Packet single [$];
    logic [31:0] data;
    int corrected [GLOBAL_PORTS];
    int uncorrectable [GLOBAL_PORTS];
    int discarded [GLOBAL_PORTS];
    int table_errors [GLOBAL_PORTS];
    int start;
    int link0;
    int discards_before;

    link0 = 8;
    load_path(link0, 6, '0);
    load_path(0, 6, '0);
    load_path(0, 6, link_dead_ports(0));
    load_path(1, 6, '0);
    load_path(3, 4, '0);
    take_baseline();

    // Link controller dies in mid-packet and keeps driving valid
    send_interval[link0] = 4;
    packet = make_packet(link0, 0, 6, 60);
    wait_flits_sent(packet, 12, 2000);
    disruption_begin();
    babble_when_down[link0] = 1'b1;
    mark_dead(20'(1) << port_global(link0));
    check_dead("link0 marked dead");
    wait_cycles(200);
    if (ready[link0] !== 1'b0)
      fail("link0 ready stays high after DEAD_SET");
    if (!packet.done || !packet.truncated)
      fail($sformatf("%s not closed by a poisoned tail after its input died (%0d flits received)",
                     packet.name(), packet.received));
    expect_register(ADDR_IRQ_STAT, 32'h1, 32'h1, "IRQ_STAT after DEAD_SET");
    babble[link0] = 1'b0;
    babble_when_down[link0] = 1'b0;
    send_interval[link0] = 1;
    read_events(corrected, uncorrectable, discarded, table_errors);
    if (discarded[port_global(link0)] != base_discarded[port_global(link0)]
        || uncorrectable[port_global(link0)] != base_uncorrectable[port_global(link0)])
      fail("a dead input counted flits that it should ignore");
    mark_alive(20'(1) << port_global(link0));
    check_dead("link0 revived");
    wait_ports_up();
    wait_cycles(20);
    disruption_end();
    void'(make_packet(link0, 1, 6, 2));
    drain();

    // Mesh link H0 dies in mid-packet, and V1 downstream counts nothing
    cfg_read(ADDR_EVENTS + 16'(global_port(0, CORE0)), data);
    discards_before = int'(data[23:16]);
    send_interval[0] = 4;
    packet = make_packet(0, 0, 6, 60);
    wait_flits_sent(packet, 12, 2000);
    disruption_begin();
    mark_dead(20'(1) << global_port(0, MESHX));
    check_dead("H0 marked dead from router 00");
    wait_packet_done(packet, 600);
    if (!packet.done || !packet.truncated)
      fail($sformatf("%s not closed by a poisoned tail after H0 died (%0d flits received)",
                     packet.name(), packet.received));
    send_interval[0] = 1;
    wait_cycles(20);
    drain();
    disruption_end();
    void'(make_packet(0, 0, 6, 3));
    void'(make_packet(0, 1, 6, 3));
    drain();
    check_linkerr_zero("after H0 died in mid-packet");
    expect_register(ADDR_EVENTS + 16'(global_port(0, CORE0)), 32'h00FF_0000, 32'(discards_before + 1) << 16,
                    "one discard for the rest of the packet cut by H0");
    mark_alive(link_dead_ports(0));
    check_dead("H0 revived");

    // Uncorrectable body flit crosses two mesh links as poison
    take_baseline();
    poisoned = make_packet(0, 0, 6, 3, 1, (39'(1) << 5) | (39'(1) << 20));
    single.push_back(make_packet(1, 0, 6, 3, 0, 39'(1) << 9));
    single.push_back(make_packet(1, 1, 6, 3, 2, 39'(1) << 17));
    void'(make_packet(1, 0, 6, 2, 0, (39'(1) << 1) | (39'(1) << 2)));
    drain();
    if (!poisoned.done)
      fail($sformatf("%s with a poisoned body flit not delivered", poisoned.name()));
    foreach (single[i])
      if (!single[i].done)
        fail($sformatf("%s with a corrected flit not delivered", single[i].name()));
    check_linkerr_zero("after a poisoned flit crossed two mesh links");
    foreach (corrected[g]) begin
      corrected[g] = 0;
      uncorrectable[g] = 0;
    end
    corrected[global_port(0, CORE1)] = 2;
    uncorrectable[global_port(0, CORE0)] = 1;
    uncorrectable[global_port(0, CORE1)] = 1;
    check_events("error flits", corrected, uncorrectable);

    // THRESH = 0 kills every mesh link, because a count of zero already reaches it
    cfg_write(ADDR_THRESH, 32'd0);
    dead_ports |= link_dead_ports(0) | link_dead_ports(1) | link_dead_ports(2) | link_dead_ports(3);
    epoch++;
    wait_cycles(10);
    check_dead("every mesh link at THRESH = 0");
    expect_register(ADDR_IRQ_STAT, 32'h1, 32'h1, "IRQ_STAT after THRESH = 0");
    cfg_write(ADDR_THRESH, 32'd4);
    mark_alive(link_dead_ports(0) | link_dead_ports(1) | link_dead_ports(2) | link_dead_ports(3));
    check_dead("mesh links revived after THRESH = 4");
    void'(make_packet(0, 0, 6, 2));
    drain();

    // Heartbeat counter restarts on DEAD_CLR
    cfg_write(ADDR_HB_LIMIT, 32'd400);
    cfg_write(ADDR_IRQ_STAT, 32'h7);
    cfg_write(ADDR_IRQ_EN, 32'h1);
    cfg_write(ADDR_CONTROL, 32'h2);
    disruption_begin();
    heartbeat_stop[5] = 1'b1;
    start = cycle;
    wait_until_cycle(start + 200);
    cfg_write(ADDR_DEAD_CLR, 32'(1) << port_global(5));
    wait_until_cycle(start + 450);
    check_dead("core5 heartbeat counter cleared by DEAD_CLR");
    wait_until_cycle(start + 800);
    dead_ports[port_global(5)] = 1'b1;
    check_dead("core5 heartbeat timeout");
    wait_cfg_cycles(8);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with a port marked dead and IRQ_EN bit 0 set");
    heartbeat_stop[5] = 1'b0;
    mark_alive(20'(1) << port_global(5));
    check_dead("core5 revived");

    // A core that stops its heartbeat but keeps sending
    stream_dest[3] = 4;
    stream_max_length = 4;
    stream_on = 1'b1;
    wait_cycles(100);
    babble_when_down[3] = 1'b1;
    heartbeat_stop[3] = 1'b1;
    start = cycle;
    wait_until_cycle(start + 500);
    stream_on = 1'b0;
    dead_ports[port_global(3)] = 1'b1;
    check_dead("core3 heartbeat timeout");
    if (ready[3] !== 1'b0)
      fail("core3 ready stays high after its heartbeat timeout");
    foreach (ready[port])
      if (port != 3 && ready[port] !== 1'b1)
        fail($sformatf("%s went down with core3", port_name(port)));
    wait_cycles(200);
    babble[3] = 1'b0;
    babble_when_down[3] = 1'b0;
    heartbeat_stop[3] = 1'b0;
    for (int vc = 0; vc < 2; vc++)
      vc_queue[3][vc].clear();
    cfg_write(ADDR_CONTROL, 32'h0);
    mark_alive(20'(1) << port_global(3));
    check_dead("core3 revived");
    wait_ports_up();
    wait_cycles(20);
    drain();
    disruption_end();
    void'(make_packet(3, 0, 4, 2));
    void'(make_packet(3, 1, 4, 2));
    drain();
    check_linkerr_zero("end of faults");
  endtask

  task automatic run_config();
    logic [31:0] data;
    logic [15:0] unlisted [$];
    logic [10:0] value;
    logic [15:0] raw;
    logic [15:0] address;
    logic [31:0] scrub_before;
    int scrub_start;
    int waited;

    // Reset values
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL reset");
    expect_register(ADDR_BIST, 32'h7, 32'h0, "BIST reset");
    expect_register(ADDR_IRQ_STAT, 32'h7, 32'h0, "IRQ_STAT reset");
    expect_register(ADDR_IRQ_EN, 32'h7, 32'h0, "IRQ_EN reset");
    expect_register(ADDR_THRESH, 32'hFF, 32'd4, "THRESH reset");
    expect_register(ADDR_HB_LIMIT, 32'hFF_FFFF, 32'd4096, "HB_LIMIT reset");
    expect_register(ADDR_SCRUB, 32'hFFFF_FFFF, 32'h0, "SCRUB reset");
    expect_register(ADDR_DEAD, 32'hF_FFFF, 32'h0, "DEAD reset");
    expect_register(ADDR_BISTFAIL, 32'hF_FFFF, 32'h0, "BISTFAIL reset");
    for (int l = 0; l < 8; l++)
      expect_register(ADDR_LINKERR + 16'(l), 32'hFF, 32'h0, $sformatf("LINKERR %0d reset", l));
    for (int g = 0; g < GLOBAL_PORTS; g++)
      expect_register(ADDR_EVENTS + 16'(g), 32'hFFFF_FFFF, 32'h0, $sformatf("EVENTS %0d reset", g));

    // Unlisted addresses read zero and ignore writes
    unlisted = '{16'h0008, 16'h000F, 16'h0014, 16'h001F, 16'h0028, 16'h003F, 16'h0054, 16'h0FFF,
                 16'h2400, 16'h2FFF, 16'h4400, 16'hFFFF};
    foreach (unlisted[i]) begin
      cfg_write(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unlisted address %h", unlisted[i]));
    end

    // Read-write registers
    cfg_write(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, 32'h3, 32'h2, "CONTROL");
    cfg_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL cleared");
    cfg_write(ADDR_IRQ_EN, 32'h5);
    expect_register(ADDR_IRQ_EN, 32'h7, 32'h5, "IRQ_EN");
    cfg_write(ADDR_IRQ_EN, 32'h2);
    expect_register(ADDR_IRQ_EN, 32'h7, 32'h2, "IRQ_EN");
    cfg_write(ADDR_IRQ_EN, 32'h0);
    cfg_write(ADDR_THRESH, 32'hA5);
    expect_register(ADDR_THRESH, 32'hFF, 32'hA5, "THRESH");
    cfg_write(ADDR_THRESH, 32'h5A);
    expect_register(ADDR_THRESH, 32'hFF, 32'h5A, "THRESH");
    cfg_write(ADDR_THRESH, 32'd4);
    cfg_write(ADDR_HB_LIMIT, 32'h00AB_CDEF);
    expect_register(ADDR_HB_LIMIT, 32'hFF_FFFF, 32'h00AB_CDEF, "HB_LIMIT");
    cfg_write(ADDR_HB_LIMIT, 32'h0054_3210);
    expect_register(ADDR_HB_LIMIT, 32'hFF_FFFF, 32'h0054_3210, "HB_LIMIT");
    cfg_write(ADDR_HB_LIMIT, 32'd4096);

    // Read-only registers ignore writes
    cfg_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    cfg_write(ADDR_SCRUB, 32'hFFFF_FFFF);
    expect_register(ADDR_SCRUB, 32'hFFFF_FFFF, 32'h0, "SCRUB after a write");
    cfg_write(ADDR_DEAD, 32'hF_FFFF);
    expect_register(ADDR_DEAD, 32'hF_FFFF, 32'h0, "DEAD after a write");
    cfg_write(ADDR_BISTFAIL, 32'hF_FFFF);
    expect_register(ADDR_BISTFAIL, 32'hF_FFFF, 32'h0, "BISTFAIL after a write");
    cfg_write(ADDR_LINKERR + 16'd3, 32'hFF);
    expect_register(ADDR_LINKERR + 16'd3, 32'hFF, 32'h0, "LINKERR 3 after a write");
    cfg_write(ADDR_EVENTS + 16'd7, 32'hFFFF_FFFF);
    expect_register(ADDR_EVENTS + 16'd7, 32'hFFFF_FFFF, 32'h0, "EVENTS 7 after a write");
    wait_cycles(4);
    foreach (ready[port])
      if (ready[port] !== 1'b1)
        fail($sformatf("%s went down after writes to read-only registers", port_name(port)));

    // A request on one clk_cfg edge starts nothing
    cfg_request_glitch(ADDR_THRESH, 32'h0);
    cfg_request_glitch(ADDR_DEAD_SET, 32'hF_FFFF);
    cfg_request_glitch(ADDR_BIST, 32'h1);
    expect_register(ADDR_THRESH, 32'hFF, 32'd4, "THRESH after a one-cycle request");
    expect_register(ADDR_DEAD, 32'hF_FFFF, 32'h0, "DEAD after a one-cycle request");
    expect_register(ADDR_BIST, 32'h7, 32'h0, "BIST after a one-cycle request");
    foreach (ready[port])
      if (ready[port] !== 1'b1)
        fail($sformatf("%s went down after a one-cycle request", port_name(port)));

    // DEAD_SET, DEAD_CLR, W1C and cfg_irq
    disruption_begin();
    mark_dead(20'(1) << global_port(0, CORE0) | 20'(1) << global_port(1, LINK));
    check_dead("core0 and link2 marked dead");
    wait_cycles(4);
    if (ready[0] !== 1'b0 || ready[10] !== 1'b0)
      fail("ready stays high on a port marked dead");
    expect_register(ADDR_IRQ_STAT, 32'h1, 32'h1, "IRQ_STAT bit 0 after DEAD_SET");
    wait_cfg_cycles(8);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high while IRQ_EN is zero");
    cfg_write(ADDR_IRQ_EN, 32'h1);
    wait_cfg_cycles(8);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with IRQ_STAT bit 0 and IRQ_EN bit 0 set");
    cfg_write(ADDR_IRQ_STAT, 32'h6);
    expect_register(ADDR_IRQ_STAT, 32'h1, 32'h1, "IRQ_STAT bit 0 after writing 1 to other bits");
    cfg_write(ADDR_IRQ_STAT, 32'h1);
    expect_register(ADDR_IRQ_STAT, 32'h1, 32'h0, "IRQ_STAT bit 0 after writing 1 to it");
    wait_cfg_cycles(8);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq stays high after IRQ_STAT was cleared");

    // Back-to-back set and clear
    mark_dead(20'(1) << global_port(2, CORE1));
    mark_alive(20'(1) << global_port(2, CORE1));
    check_dead("core5 set and cleared back to back");
    mark_dead(20'(1) << global_port(3, MESHY));
    check_dead("V1 marked from router 11");
    cfg_write(ADDR_DEAD_CLR, 32'(1) << global_port(1, MESHY));
    dead_ports &= ~link_dead_ports(3);
    check_dead("V1 cleared from router 10 alone");
    mark_dead(20'(1) << global_port(2, MESHX));
    mark_alive(link_dead_ports(1));
    check_dead("H1 set and cleared back to back");
    mark_alive(20'(1) << global_port(0, CORE0) | 20'(1) << global_port(1, LINK));
    check_dead("every port alive");
    wait_ports_up();
    wait_cycles(10);
    disruption_end();
    cfg_write(ADDR_IRQ_STAT, 32'h1);
    expect_register(ADDR_IRQ_STAT, 32'h1, 32'h0, "IRQ_STAT bit 0 cleared");
    cfg_write(ADDR_IRQ_EN, 32'h0);

    // TABLE computes check bits, RAWTABLE stores all 16 bits
    value = 11'h5A5;
    address = ADDR_TABLE + 16'(256 * 6 + 8'h20);
    cfg_write(address, {16'h0, 5'h1F, value});
    expect_register(address, 32'hFFFF, {16'h0, entry_encode(value)}, "TABLE entry with computed check bits");
    expect_register(ADDR_RAWTABLE + 16'(256 * 6 + 8'h20), 32'hFFFF, {16'h0, entry_encode(value)},
                    "RAWTABLE read of a TABLE write");
    raw = entry_encode(11'h3C3) ^ 16'h0008;
    cfg_write(ADDR_RAWTABLE + 16'(256 * 6 + 8'h21), {16'h0, raw});
    expect_register(ADDR_TABLE + 16'(256 * 6 + 8'h21), 32'hFFFF, {16'h0, raw}, "TABLE read of a single-error entry");
    raw = entry_encode(11'h2F0) ^ 16'h0003;
    cfg_write(ADDR_RAWTABLE + 16'(256 * 6 + 8'h22), {16'h0, raw});
    expect_register(ADDR_RAWTABLE + 16'(256 * 6 + 8'h22), 32'hFFFF, {16'h0, raw}, "RAWTABLE double-error entry");
    cfg_write(ADDR_TABLE + 16'h13FF, 32'h0000_0123);
    expect_register(ADDR_TABLE + 16'h13FF, 32'hFFFF, {16'h0, entry_encode(11'h123)}, "last TABLE entry");
    cfg_write(ADDR_RAWTABLE + 16'h13FE, 32'h0000_BEEF);
    expect_register(ADDR_RAWTABLE + 16'h13FE, 32'hFFFF, 32'h0000_BEEF, "RAWTABLE entry 254 of table 19");

    // Check bits of each data column, and of mixed entries, with bits 15:11 of the write ignored
    for (int i = 0; i < 16; i++) begin
      value = i < 11 ? 11'(1) << i : 11'(random_word());
      address = ADDR_TABLE + 16'(256 * (i + 2) + 8'h30 + i);
      cfg_write(address, {16'h0, 5'(random_word()), value});
      expect_register(address, 32'hFFFF, {16'h0, entry_encode(value)}, $sformatf("TABLE check bits of %h", value));
    end

    // Scrub corrects single errors and flags double errors
    cfg_write(ADDR_IRQ_STAT, 32'h7);
    cfg_read(ADDR_SCRUB, scrub_before);
    scrub_start = cycle;
    cfg_write(ADDR_CONTROL, 32'h1);
    waited = 0;
    do begin
      wait_cycles(500);
      waited += 500;
      cfg_read(ADDR_SCRUB, data);
      if (int'(data[15:0]) - int'(scrub_before[15:0]) > (cycle - scrub_start) / SCRUB_PASS_CYCLES + 1)
        fail($sformatf("SCRUB shows %0d passes %0d cycles after scrub was enabled",
                       int'(data[15:0]) - int'(scrub_before[15:0]), cycle - scrub_start));
    end while (int'(data[15:0]) < int'(scrub_before[15:0]) + 2 && waited < 20000);
    if (int'(data[15:0]) < int'(scrub_before[15:0]) + 2)
      fail($sformatf("scrub passes %0d after %0d cycles", data[15:0], waited));
    if (int'(data[31:16]) < int'(scrub_before[31:16]) + 1)
      fail("SCRUB counted no corrected entry");
    expect_register(ADDR_TABLE + 16'(256 * 6 + 8'h21), 32'hFFFF, {16'h0, entry_encode(11'h3C3)},
                    "single-error entry after a scrub pass");
    expect_register(ADDR_RAWTABLE + 16'(256 * 6 + 8'h22), 32'hFFFF,
                    {16'h0, entry_encode(11'h2F0) ^ 16'h0003}, "double-error entry after a scrub pass");
    expect_register(ADDR_IRQ_STAT, 32'h4, 32'h4, "IRQ_STAT bit 2 after an uncorrectable entry");

    // Configuration writes land after the scrubber's own write-backs
    for (int e = 0; e < 16; e++) begin
      cfg_write(ADDR_RAWTABLE + 16'(256 * 11 + 8'h40 + e), {16'h0, entry_encode(11'(e * 37)) ^ 16'(1 << (e % 11))});
      cfg_write(ADDR_TABLE + 16'(256 * 11 + 8'h40 + e), 32'(11'h400 | 11'(e * 5)));
    end
    cfg_read(ADDR_SCRUB, scrub_before);
    waited = 0;
    do begin
      wait_cycles(500);
      waited += 500;
      cfg_read(ADDR_SCRUB, data);
    end while (int'(data[15:0]) < int'(scrub_before[15:0]) + 1 && waited < 20000);
    for (int e = 0; e < 16; e++)
      expect_register(ADDR_TABLE + 16'(256 * 11 + 8'h40 + e), 32'hFFFF,
                      {16'h0, entry_encode(11'h400 | 11'(e * 5))}, $sformatf("entry %0d written during scrub", 8'h40 + e));
    cfg_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, "CONTROL scrub off");
  endtask

  // Resets

  task automatic noc_reset_pulse(int cycles);
    rst_noc_n = 1'b0;
    #(cycles * period_ns);
    rst_noc_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    rst_cfg_n = 1'b0;
    #(cycles * CFG_PERIOD_NS);
    rst_cfg_n = 1'b1;
  endtask

  task automatic expect_noc_registers_reset(string what);
    expect_register(ADDR_THRESH, 32'hFF, 32'd4, {what, ", THRESH"});
    expect_register(ADDR_HB_LIMIT, 32'hFF_FFFF, 32'd4096, {what, ", HB_LIMIT"});
    expect_register(ADDR_IRQ_EN, 32'h7, 32'h0, {what, ", IRQ_EN"});
    expect_register(ADDR_IRQ_STAT, 32'h7, 32'h0, {what, ", IRQ_STAT"});
    expect_register(ADDR_CONTROL, 32'h3, 32'h0, {what, ", CONTROL"});
    expect_register(ADDR_DEAD, 32'hF_FFFF, 32'h0, {what, ", DEAD"});
  endtask

  // Asserts rst_noc_n, rst_cfg_n or both at a chosen offset into one
  // configuration write, and checks what the register holds afterwards.
  task automatic reset_during_write(bit noc, bit cfg, real offset, logic [7:0] value, bit read_id);
    real asserted;
    real acknowledged;
    real completed;
    logic [31:0] data;
    fork
      begin
        if (read_id) begin
          cfg_read(ADDR_ID, data);
          if (data !== ID_VALUE)
            fail($sformatf("ID read %h with a reset %0.1f ns into the access", data, offset));
        end else begin
          cfg_write(ADDR_THRESH, {24'h0, value});
        end
      end
      begin
        wait (cfg_req === 1'b1);
        #(offset);
        asserted = $realtime;
        if (noc)
          rst_noc_n = 1'b0;
        if (cfg)
          rst_cfg_n = 1'b0;
        #(4 * period_ns);
        if (noc)
          rst_noc_n = 1'b1;
        if (cfg) begin
          #(4 * CFG_PERIOD_NS - 4 * period_ns);
          rst_cfg_n = 1'b1;
        end
      end
    join
    if (read_id)
      return;
    acknowledged = cfg_ack_time;
    completed = cfg_done_time;
    cfg_read(ADDR_THRESH, data);
    // The clk_noc side finishes a write up to four clk_cfg cycles before the
    // master sees cfg_ack, and a reset in that window clears the new value.
    if (!noc || asserted < acknowledged - 4 * CFG_PERIOD_NS) begin
      if (data[7:0] !== value)
        fail($sformatf("THRESH %h after a reset %0.1f ns into its write of %h, acknowledged at %0.1f ns",
                       data[7:0], offset, value, acknowledged - (asserted - offset)));
    end else if (asserted > completed) begin
      if (data[7:0] !== 8'd4)
        fail($sformatf("THRESH %h after a clk_noc reset that followed the write", data[7:0]));
    end else if (data[7:0] !== value && data[7:0] !== 8'd4) begin
      fail($sformatf("THRESH %h after a reset at the end of its write of %h", data[7:0], value));
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    real released;
    real duration;
    int steps;

    setup_peak_pattern(4);
    load_stream_tables();
    stream_on = 1'b1;
    wait_cycles(100);
    cfg_write(ADDR_THRESH, 32'd7);
    cfg_write(ADDR_HB_LIMIT, 32'd5000);
    cfg_write(ADDR_IRQ_EN, 32'h5);

    // clk_noc reset alone in mid-traffic, with a port marked dead before it
    disruption_begin();
    mark_dead(20'(1) << global_port(0, CORE1));
    wait_cycles(30);
    @(posedge clk_noc);
    #(0.4 * period_ns);
    noc_reset_pulse(4);
    dead_ports = '0;
    expect_register(ADDR_THRESH, 32'hFF, 32'd4, "THRESH read in the first cycle after a clk_noc reset");
    wait_ports_up();
    wait_cycles(30);
    disruption_end();
    expect_noc_registers_reset("after a clk_noc reset");
    wait_cycles(200);

    // clk_cfg reset alone in mid-traffic leaves the network untouched
    cfg_write(ADDR_THRESH, 32'd9);
    disruption_begin();
    mark_dead(20'(1) << global_port(0, CORE1));
    mark_alive(20'(1) << global_port(0, CORE1));
    wait_ports_up();
    wait_cycles(30);
    disruption_end();
    cfg_write(ADDR_IRQ_EN, 32'h1);
    wait_cfg_cycles(8);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low before the clk_cfg reset");
    @(posedge clk_cfg);
    #13.0;
    cfg_reset_pulse(4);
    expect_register(ADDR_THRESH, 32'hFF, 32'd9, "THRESH read in the first cycle after a clk_cfg reset");
    expect_register(ADDR_IRQ_EN, 32'h7, 32'h1, "IRQ_EN after a clk_cfg reset");
    wait_cfg_cycles(8);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low after a clk_cfg reset with the enabled status bit still set");
    wait_cycles(200);

    // Both resets together in mid-traffic
    disruption_begin();
    @(posedge clk_cfg);
    #11.0;
    fork
      noc_reset_pulse(4);
      cfg_reset_pulse(4);
    join
    expect_register(ADDR_THRESH, 32'hFF, 32'd4, "THRESH read in the first cycle after both resets");
    wait_ports_up();
    wait_cycles(30);
    disruption_end();
    expect_noc_registers_reset("after both resets");
    wait_cycles(200);
    stream_on = 1'b0;
    drain();

    // A request made while clk_noc is in reset waits for the release
    disruption_begin();
    rst_noc_n = 1'b0;
    wait_cycles(2);
    fork
      cfg_read(ADDR_ID, data);
      begin
        wait_cycles(60);
        released = $realtime;
        rst_noc_n = 1'b1;
      end
    join
    if (data !== ID_VALUE)
      fail($sformatf("ID read %h across a clk_noc reset", data));
    if (cfg_ack_time < released)
      fail("a read was acknowledged while clk_noc was in reset");
    rst_noc_n = 1'b0;
    wait_cycles(2);
    fork
      cfg_write(ADDR_THRESH, 32'h33);
      begin
        wait_cycles(60);
        released = $realtime;
        rst_noc_n = 1'b1;
      end
    join
    if (cfg_ack_time < released)
      fail("a write was acknowledged while clk_noc was in reset");
    expect_register(ADDR_THRESH, 32'hFF, 32'h33, "THRESH written while clk_noc was in reset");

    // Sweep each reset across the handshake
    cfg_write(ADDR_THRESH, 32'd4);
    duration = cfg_done_time - cfg_request_time;
    steps = int'(duration / period_ns) + 4;
    $display("configuration write takes %0.1f ns, sweeping %0d clk_noc cycles", duration, steps);
    for (int k = 0; k < steps; k++) begin
      reset_during_write(1'b1, 1'b0, k * period_ns + 0.3, 8'h40 + 8'(k), 1'b0);
      if (k % 3 == 0)
        reset_during_write(1'b1, 1'b0, k * period_ns + 0.3, 8'h0, 1'b1);
    end
    steps = int'(duration / CFG_PERIOD_NS) + 2;
    for (int k = 0; k < steps; k++) begin
      reset_during_write(1'b0, 1'b1, k * CFG_PERIOD_NS + 7.3, 8'h80 + 8'(k), 1'b0);
      reset_during_write(1'b1, 1'b1, k * CFG_PERIOD_NS + 9.1, 8'hC0 + 8'(k), 1'b0);
    end
    wait_ports_up();
    wait_cycles(30);
    disruption_end();

    // With test_mode high both reset pins act without the synchronizers
    disruption_begin();
    test_mode = 1'b1;
    wait_cycles(4);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read in test mode");
    cfg_write(ADDR_IRQ_EN, 32'h1);
    mark_dead(20'(1) << global_port(0, CORE1));
    wait_cfg_cycles(8);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low in test mode with IRQ_STAT bit 0 enabled");
    @(posedge clk_cfg);
    #13.0;
    rst_cfg_n = 1'b0;
    #1.0;
    if (cfg_irq !== 1'b0 || cfg_ack !== 1'b0)
      fail($sformatf("cfg_irq %b, cfg_ack %b just after rst_cfg_n fell in test mode", cfg_irq, cfg_ack));
    #(4 * CFG_PERIOD_NS);
    rst_cfg_n = 1'b1;
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read after a clk_cfg reset in test mode");
    @(posedge clk_noc);
    #(0.4 * period_ns);
    noc_reset_pulse(4);
    dead_ports = '0;
    @(posedge clk_noc);
    #(0.4 * period_ns);
    foreach (ready[port])
      if (ready[port] !== 1'b1)
        fail($sformatf("%s ready is %b after the first edge out of a clk_noc reset in test mode", port_name(port),
                       ready[port]));
    test_mode = 1'b0;
    wait_ports_up();
    wait_cycles(30);
    disruption_end();
    expect_noc_registers_reset("after a clk_noc reset in test mode");

    // Traffic after all of it, tables kept
    stream_on = 1'b1;
    wait_cycles(200);
    stream_on = 1'b0;
    drain();
  endtask

  task automatic run_bist();
    logic [31:0] data;
    bit was_busy;
    int polls;
    int where;
    int zero_entries [$];

    setup_peak_pattern(2);
    load_stream_tables();
    zero_entries = '{0, 1, 2, 9, 85, 170, 255, random_range(10, 80)};
    stream_on = 1'b1;
    wait_cycles(200);
    cfg_write(ADDR_IRQ_EN, 32'h2);

    // Start in mid-traffic
    disruption_begin();
    cfg_write(ADDR_BIST, 32'h1);
    stream_on = 1'b0;
    tables_valid = 1'b0;
    forget_tables();
    foreach (send_hold[port]) begin
      send_hold[port] = 1'b1;
      vc_queue[port][0].clear();
      vc_queue[port][1].clear();
    end

    // Offered while BIST runs, discarded once it ends
    for (int port = 0; port < BENCH_PORTS; port++)
      if (stream_dest[port] >= 0)
        void'(make_packet(port, port % 2, stream_dest[port], 2, -1, '0, 1'b1));

    // Ready must stay low between two reads that both show busy
    was_busy = 1'b0;
    polls = 0;
    forever begin
      ready_seen_high = 1'b0;
      cfg_read(ADDR_BIST, data);
      if (was_busy && data[0] && ready_seen_high)
        fail("a port was ready while BIST ran");
      was_busy = data[0];
      if (data[1] && !data[0])
        break;
      if (data[0] && polls == 2)
        cfg_write(ADDR_BIST, 32'h1);

      // A table access waits for the end of BIST and lands after it
      if (data[0] && polls == 4)
        cfg_write(ADDR_TABLE + 16'd200, 32'h0000_0555);
      wait_cycles(200);
      if (++polls > 400) begin
        fail("BIST did not finish");
        break;
      end
    end
    if (polls == 0)
      fail("BIST never showed busy");

    // March C- makes ten accesses per entry, on two backgrounds through each port
    $display("routers held for %0d cycles by BIST", core0_ready_low);
    if (core0_ready_low < 4 * 10 * 256 || core0_ready_low > 4 * 10 * 256 + 256)
      fail($sformatf("core0 ready low for %0d cycles during BIST, expected %0d and a few idle cycles",
                     core0_ready_low, 4 * 10 * 256));
    expect_register(ADDR_BIST, 32'h7, 32'h2, "BIST done and passed");
    expect_register(ADDR_BISTFAIL, 32'hF_FFFF, 32'h0, "BISTFAIL");
    expect_register(ADDR_TABLE + 16'd200, 32'hFFFF, {16'h0, entry_encode(11'h555)}, "table entry written during BIST");
    for (int g = 0; g < GLOBAL_PORTS; g++)
      foreach (zero_entries[i])
        expect_register(ADDR_RAWTABLE + 16'(256 * g) + 16'(zero_entries[i]), 32'hFFFF, 32'h0,
                        $sformatf("entry %0d of table %0d after BIST", zero_entries[i], g));
    expect_register(ADDR_IRQ_STAT, 32'h2, 32'h2, "IRQ_STAT bit 1 after BIST");
    wait_cfg_cycles(8);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low after BIST with IRQ_EN bit 1 set");
    wait_ports_up();
    wait_cycles(150);
    disruption_end();

    // Discarded and counted until the tables are loaded again
    take_baseline();
    foreach (live[id])
      if (packets[id].expect_discard && !packets[id].at_risk) begin
        where = packets[id].discard_global;
        expected_discards[where]++;
      end
    foreach (send_hold[port])
      send_hold[port] = 1'b0;
    for (int port = 0; port < BENCH_PORTS; port++)
      if (stream_dest[port] >= 0)
        void'(make_packet(port, 1 - port % 2, stream_dest[port], 3));
    drain();
    wait_cycles(50);
    check_events_quiet("traffic after BIST");

    // Delivered again after the reload
    tables_valid = 1'b1;
    load_stream_tables();
    stream_on = 1'b1;
    wait_cycles(300);
    stream_on = 1'b0;
    drain();
    cfg_write(ADDR_IRQ_STAT, 32'h2);
    expect_register(ADDR_IRQ_STAT, 32'h2, 32'h0, "IRQ_STAT bit 1 cleared");
  endtask

  task automatic run_revive();
    Packet waiting [$];
    int core5;
    int core7;

    core5 = 5;
    core7 = 7;
    if (ready[core7] !== 1'b1)
      fail("core7 ready low although the network is out of reset");
    if (up_now[core7])
      fail("core7 port up while its peer is in reset");
    load_path(0, 7, '0);
    load_path(core7, 0, '0);
    load_path(0, 5, '0);
    load_path(core5, 0, '0);
    load_path(0, 5, 20'(1) << port_global(core5), 1'b1);
    take_baseline();

    // Packets toward a core still in reset wait for it
    waiting.push_back(make_packet(0, 0, 7, 3));
    waiting.push_back(make_packet(0, 1, 7, 3));
    wait_cycles(300);
    foreach (waiting[i])
      if (waiting[i].arrived)
        fail($sformatf("%s delivered to a core in reset", waiting[i].name()));
    peer_on[core7] = 1'b1;
    wait_ports_up();
    wait_cycles(30);
    for (int vc = 0; vc < 2; vc++)
      if (announced[core7][vc] != DEPTH)
        fail($sformatf("core7 announced %0d credits on VC%0d when its peer left reset", announced[core7][vc], vc));
    drain();
    void'(make_packet(core7, 0, 0, 3));
    void'(make_packet(core7, 1, 0, 3));
    drain();
    check_events_quiet("core7 released from reset");

    // Kill core5 in mid-traffic
    stream_dest[0] = 5;
    stream_dest[core5] = 0;
    stream_max_length = 3;
    stream_on = 1'b1;
    wait_cycles(150);
    disruption_begin();
    mark_dead(20'(1) << port_global(core5));
    check_dead("core5 marked dead");
    if (ready[core5] !== 1'b0)
      fail("core5 ready stays high after DEAD_SET");
    stream_on = 1'b0;
    for (int vc = 0; vc < 2; vc++)
      vc_queue[core5][vc].clear();
    drain();
    disruption_end();

    // Toward a dead output: discarded at router 01
    take_baseline();
    void'(make_packet(0, 0, 5, 2));
    void'(make_packet(0, 1, 5, 2));
    drain();
    wait_cycles(50);
    check_events_quiet("packets toward dead core5");

    // Revived with a fresh credit announcement
    mark_alive(20'(1) << port_global(core5));
    check_dead("core5 revived");
    wait_ports_up();
    wait_cycles(30);
    for (int vc = 0; vc < 2; vc++)
      if (announced[core5][vc] != DEPTH)
        fail($sformatf("core5 announced %0d credits on VC%0d after revival", announced[core5][vc], vc));
    take_baseline();
    for (int vc = 0; vc < 2; vc++) begin
      void'(make_packet(0, vc, 5, 3));
      void'(make_packet(core5, vc, 0, 3));
    end
    stream_on = 1'b1;
    wait_cycles(200);
    stream_on = 1'b0;
    drain();
    check_events_quiet("after core5 revived");

    // Heads wait at every output while its peer is in reset, and leave only on announced credits
    for (int group = 0; group < 2; group++) begin
      waiting.delete();
      for (int port = group; port < BENCH_PORTS; port += 2)
        load_path(port ^ 1, port, '0);
      disruption_begin();
      for (int port = group; port < BENCH_PORTS; port += 2)
        peer_on[port] = 1'b0;
      wait_cycles(10);
      for (int port = group; port < BENCH_PORTS; port += 2)
        for (int vc = 0; vc < 2; vc++)
          waiting.push_back(make_packet(port ^ 1, vc, port, 3, -1, '0, 1'b1));
      wait_cycles(150);
      foreach (waiting[i])
        if (waiting[i].arrived)
          fail($sformatf("%s delivered to a port whose peer is in reset", waiting[i].name()));
      // The announcement may start late, and nothing may be sent before it
      for (int port = group; port < BENCH_PORTS; port += 2) begin
        credit_hold[port] = 1'b1;
        peer_on[port] = 1'b1;
      end
      wait_ports_up();
      wait_cycles(30);
      foreach (waiting[i])
        if (waiting[i].arrived)
          fail($sformatf("%s sent before any credit was announced", waiting[i].name()));
      foreach (credit_hold[port])
        credit_hold[port] = 1'b0;
      wait_cycles(30);
      disruption_end();
      drain();
      foreach (waiting[i])
        if (!waiting[i].done)
          fail($sformatf("%s not delivered after its output came up", waiting[i].name()));
    end
  endtask

  // Error runs

  function automatic logic [38:0] double_error(int low, int high);
    int first;
    int second;
    first = random_range(low, high);
    do
      second = random_range(low, high);
    while (second == first);
    return (39'(1) << first) | (39'(1) << second);
  endfunction

  // A core of another router, so that every error crosses the mesh
  function automatic int remote_dest(int source, int step);
    return 2 * (port_router(source) ^ step) + source % 2;
  endfunction

  function automatic int port_dest(int router, int port);
    if (port == LINK)
      return 8 + router_link(router);
    return 2 * router + port;
  endfunction

  // A head with two candidates may take either, so load the paths of every fault state
  task automatic load_every_path(int source, int dest);
    load_path(source, dest, '0);
    for (int link = 0; link < 4; link++)
      load_path(source, dest, link_dead_ports(link), 1'b1);
  endtask

  function automatic void expect_discard_at(Packet packet, int g);
    if (packet.expect_discard)
      return;
    packet.expect_discard = 1'b1;
    packet.discard_global = g;
    packet.ordered = 1'b0;
    expected_discards[g]++;
  endfunction

  task automatic run_errors();
    Packet packet;
    path_t path;
    int corrected [GLOBAL_PORTS];
    int uncorrectable [GLOBAL_PORTS];
    int source [GLOBAL_PORTS];
    int dest [GLOBAL_PORTS];
    int router;
    int port;
    int bad_vc;
    logic [10:0] data;

    for (int s = 0; s < BENCH_PORTS; s++)
      for (int step = 1; step < 4; step++)
        load_every_path(s, remote_dest(s, step));

    // Uncorrectable heads, with the destination bits intact
    take_baseline();
    foreach (corrected[g]) begin
      corrected[g] = 0;
      uncorrectable[g] = 0;
    end
    for (int s = 0; s < BENCH_PORTS; s++)
      for (int vc = 0; vc < 2; vc++) begin
        void'(make_packet(s, vc, remote_dest(s, vc + 1), 3, 0, double_error(8, 38)));
        void'(make_packet(s, vc, remote_dest(s, vc + 1), 2));
        uncorrectable[port_global(s)]++;
      end
    drain();
    wait_cycles(20);
    check_events("uncorrectable heads", corrected, uncorrectable);

    // Uncorrectable body flits arrive poisoned with every bit as sent
    take_baseline();
    foreach (uncorrectable[g])
      uncorrectable[g] = 0;
    for (int s = 0; s < BENCH_PORTS; s++)
      for (int vc = 0; vc < 2; vc++)
        for (int step = 1; step < 4; step++) begin
          packet = make_packet(s, vc, remote_dest(s, step), 4, 1, double_error(0, 38));
          packet.error_mask[2] = double_error(0, 38);
          packet.data[1][17] = step[0];
          packet.data[2][17] = !step[0];
          uncorrectable[port_global(s)] += 2;
        end
    drain();
    wait_cycles(20);
    check_events("poisoned body flits", corrected, uncorrectable);
    check_linkerr_zero("poisoned body flits");

    // A bad entry at each of the 20 tables, met by one VC while the other VC of the same input flows
    foreach (source[g]) begin
      router = g / 5;
      port = g % 5;
      if (is_mesh(port)) begin
        source[g] = bench_port(neighbour(router, port), CORE0);
        dest[g] = 32 + 4 * g + router_link(router);
      end else begin
        source[g] = bench_port(router, port);
        dest[g] = 32 + 4 * g + router_link(router ^ 3);
      end
      load_every_path(source[g], dest[g]);
      path = follow_path(port_router(source[g]), port_local(source[g]), g % 2, dest[g], '0);
      if (!path.delivered || !path.tables[g])
        fail($sformatf("bench: %s to %0d does not pass table %0d", port_name(source[g]), dest[g], g));
      data = route_prefs(router, port, dest[g]);
      if (g % 4 < 2)
        cfg_write(ADDR_TABLE + 16'(256 * g + dest[g]), {21'b0, 1'b0, data[9:0]});
      else
        cfg_write(ADDR_RAWTABLE + 16'(256 * g + dest[g]), {16'b0, entry_encode(data) ^ 16'(double_error(0, 15))});
    end
    take_baseline();
    foreach (uncorrectable[g])
      uncorrectable[g] = 0;
    foreach (source[g]) begin
      bad_vc = g % 2;
      for (int i = 0; i < 3; i++) begin
        void'(make_packet(source[g], 1 - bad_vc, remote_dest(source[g], 1), 3));
        if (i < 2) begin
          packet = make_packet(source[g], bad_vc, dest[g], 3);
          expect_discard_at(packet, g);
          if (g % 4 >= 2)
            expected_table[g]++;
        end
      end
    end
    drain();
    wait_cycles(20);
    check_events("invalid and uncorrectable table entries", corrected, uncorrectable);
  endtask

  // Cuts

  task automatic run_close();
    Packet cut [4][2];
    int    cut_flits [4];
    Packet held [BENCH_PORTS][2];
    int from_ports [3] = '{CORE0, CORE1, LINK};
    int to_ports [3] = '{CORE1, LINK, CORE0};
    int sender;
    int receiver;
    logic [19:0] killed;

    // H0 and H1 die in one write, so the same traffic is cut at the same flit on both
    load_path(0, 2, '0);
    load_path(2, 0, '0);
    load_path(4, 6, '0);
    load_path(6, 4, '0);
    for (int r = 0; r < ROUTERS; r++)
      for (int k = 0; k < 3; k++)
        load_path(bench_port(r, from_ports[k]), port_dest(r, to_ports[k]), '0);
    // Both VCs keep each link busy in every cycle, so a cut one cycle apart shows in the sums
    disruption_begin();
    for (int vc = 0; vc < 2; vc++) begin
      cut[0][vc] = make_packet(0, vc, 2, 60);
      cut[1][vc] = make_packet(4, vc, 6, 60);
      cut[2][vc] = make_packet(2, vc, 0, 60);
      cut[3][vc] = make_packet(6, vc, 4, 60);
    end
    wait_flits_sent(cut[0][0], 20, 500);
    mark_dead(20'(1) << global_port(0, MESHX) | 20'(1) << global_port(2, MESHX));
    check_dead("H0 and H1 marked dead together");
    foreach (cut[i]) begin
      cut_flits[i] = 0;
      for (int vc = 0; vc < 2; vc++) begin
        wait_packet_done(cut[i][vc], 600);
        if (!cut[i][vc].truncated)
          fail($sformatf("%s not closed by a poisoned tail when its mesh link died", cut[i][vc].name()));
        cut_flits[i] += cut[i][vc].received;
      end
    end
    if (cut_flits[0] != cut_flits[1] || cut_flits[2] != cut_flits[3])
      fail($sformatf("H0 and H1 cut at different flits: %0d and %0d one way, %0d and %0d the other",
                     cut_flits[0], cut_flits[1], cut_flits[2], cut_flits[3]));
    $display("H0 and H1 cut after %0d and %0d flits one way, %0d and %0d the other",
             cut_flits[0], cut_flits[1], cut_flits[2], cut_flits[3]);
    drain();
    mark_alive(link_dead_ports(0) | link_dead_ports(1));
    check_dead("H0 and H1 revived");
    wait_ports_up();
    wait_cycles(20);
    disruption_end();

    // An input that dies with a packet buffered behind a blocked output
    for (int k = 0; k < 3; k++) begin
      disruption_begin();
      killed = '0;
      for (int r = 0; r < ROUTERS; r++) begin
        sender = bench_port(r, from_ports[k]);
        receiver = bench_port(r, to_ports[k]);
        credit_hold[receiver] = 1'b1;
        killed[port_global(sender)] = 1'b1;
        for (int vc = 0; vc < 2; vc++) begin
          held[sender][vc] = make_packet(sender, vc, port_dest(r, to_ports[k]), 30);
          held[sender][vc].whole_close = 1'b1;
        end
      end
      wait_cycles(150);
      for (int r = 0; r < ROUTERS; r++)
        for (int vc = 0; vc < 2; vc++) begin
          sender = bench_port(r, from_ports[k]);
          if (held[sender][vc].sent_flits <= DEPTH || held[sender][vc].sent_flits >= 30)
            fail($sformatf("bench: %s sent %0d flits against a blocked output", held[sender][vc].name(),
                           held[sender][vc].sent_flits));
        end
      mark_dead(killed);
      check_dead("inputs with blocked packets marked dead");
      wait_cycles(20);
      foreach (credit_hold[port])
        credit_hold[port] = 1'b0;
      for (int r = 0; r < ROUTERS; r++)
        for (int vc = 0; vc < 2; vc++) begin
          sender = bench_port(r, from_ports[k]);
          wait_packet_done(held[sender][vc], 400);
          if (!held[sender][vc].truncated)
            fail($sformatf("%s not closed by a poisoned tail after its input died (%0d of %0d sent flits received)",
                           held[sender][vc].name(), held[sender][vc].received, held[sender][vc].sent_flits));
        end
      drain();
      mark_alive(killed);
      check_dead("inputs revived");
      wait_ports_up();
      wait_cycles(20);
      disruption_end();
      for (int r = 0; r < ROUTERS; r++)
        for (int vc = 0; vc < 2; vc++)
          void'(make_packet(bench_port(r, from_ports[k]), vc, port_dest(r, to_ports[k]), 3));
      drain();
    end
  endtask

  task automatic run_random();
    int dests [$];
    int link;
    logic [19:0] scenario;
    logic [19:0] one_end;
    dests = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 254};
    for (int l = -1; l < 4; l++) begin
      scenario = l < 0 ? '0 : link_dead_ports(l);
      for (int source = 0; source < BENCH_PORTS; source++)
        foreach (dests[d])
          if (dest_bench_port(dests[d]) != source)
            load_path(source, dests[d], scenario);
    end
    random_dests = dests;
    random_percent = 10;
    credit_return_percent = 75;
    random_on = 1'b1;

    for (int change = 0; change < 4; change++) begin
      wait_cycles(random_range(300, 700));
      link = random_range(0, 3);
      scenario = link_dead_ports(link);
      one_end = link_end(link, random_range(0, 1));
      $display("[%0t] mesh link %0d dies, DEAD_SET %h", $time, link, one_end);
      disruption_begin();
      mark_dead(one_end);
      wait_cycles(20);
      disruption_end();
      check_dead($sformatf("mesh link %0d dead", link));
      wait_cycles(random_range(300, 700));
      $display("[%0t] mesh link %0d revived", $time, link);
      disruption_begin(1'b0);
      mark_alive(scenario);
      wait_cycles(20);
      disruption_end();
      check_dead($sformatf("mesh link %0d alive", link));
    end
    wait_cycles(300);
    random_on = 1'b0;
    credit_return_percent = 100;
    drain();
    check_linkerr_zero("random");
  endtask

  // One-VC streams to the router's own ports

  localparam int STREAM_PACKETS = 40;
  localparam int HEAD_LATENCY = 6;
  localparam int CREDIT_LATENCY = 5;

  int stream_count = 0;
  int stream_heads = 0;

  // Variant 1 keeps the local output at preference 3 and adds mesh outputs
  // below it, which the head must never take. Away from (0,0) a ring path
  // back to the same router passes (0,0) between its mesh ports, so there
  // the rules allow preference 1 only.
  function automatic logic [10:0] stream_entry(int router, int in_port, int dest, int variant, int choice);
    logic [10:0] data;
    data = route_prefs(router, in_port, dest);
    if (variant == 0)
      return data;
    if (router == 0) begin
      data[2*MESHX +: 2] = choice == 0 ? 2'd2 : 2'd1;
      data[2*MESHY +: 2] = choice == 0 ? 2'd1 : 2'd2;
    end else begin
      data[2*MESHX +: 2] = 2'd1;
      data[2*MESHY +: 2] = 2'd1;
    end
    return data;
  endfunction

  function automatic int stream_output(int in_port, int choice);
    int outputs [3][2] = '{'{CORE1, LINK}, '{CORE0, LINK}, '{CORE0, CORE1}};
    return outputs[in_port][choice];
  endfunction

  task automatic load_stream_entries(int variant);
    logic [10:0] data;
    route_t      route;
    route_t      reference;
    string       problem;
    int          g;
    int          dest;
    for (int router = 0; router < ROUTERS; router++)
      for (int in_port = CORE0; in_port <= LINK; in_port++)
        for (int choice = 0; choice < 2; choice++) begin
          g = global_port(router, in_port);
          dest = port_dest(router, stream_output(in_port, choice));
          data = stream_entry(router, in_port, dest, variant, choice);
          problem = entry_rule_error(router, in_port, dest, data);
          if (problem != "")
            fail($sformatf("bench: entry %0d of table %0d (%h) breaks the table rules: %s", dest, g, data, problem));
          for (int vc = 0; vc < 2; vc++) begin
            route = route_choice(router, in_port, vc[0], data, '0, '0);
            reference = route_choice(router, in_port, vc[0], route_prefs(router, in_port, dest), '0, '0);
            if (route.discard || route.port != reference.port || route.vc != reference.vc)
              fail($sformatf("bench: entry %0d of table %0d (%h) changes the route of VC%0d", dest, g, data, vc));
          end
          cfg_write(ADDR_TABLE + 16'(256 * g + dest), {21'b0, data});
          loaded[g][dest] = 1'b1;
        end
  endtask

  // Each head must leave six cycles after it was presented, and the credit
  // pulse of its entry must come one cycle earlier. The bench sends in the
  // cycle after a pulse, so a credit is used again every six cycles and one
  // VC alone carries DEPTH heads in six cycles, never one in every cycle.
  function automatic void check_stream(PacketFifo stream, int source, int vc, string what);
    Packet packet;
    IdFifo pulses;
    int    missing;
    int    late;
    int    first_late;
    int    first_latency;
    int    off_credit;
    int    first_credit;
    int    slow;
    pulses = credit_log[source][vc];
    missing = 0;
    late = 0;
    off_credit = 0;
    slow = 0;
    first_late = -1;
    first_latency = 0;
    first_credit = -1;
    foreach (stream.items[i]) begin
      packet = stream.items[i];
      if (!packet.arrived) begin
        missing++;
        continue;
      end
      if (packet.arrival_cycle - packet.head_cycle != HEAD_LATENCY) begin
        if (late == 0) begin
          first_late = i;
          first_latency = packet.arrival_cycle - packet.head_cycle;
        end
        late++;
      end
      if (i >= pulses.items.size() || pulses.items[i] != packet.head_cycle + CREDIT_LATENCY) begin
        if (off_credit == 0)
          first_credit = i;
        off_credit++;
      end
      if (i >= DEPTH && stream.items[i - DEPTH].arrived
          && packet.arrival_cycle - stream.items[i - DEPTH].arrival_cycle != HEAD_LATENCY)
        slow++;
    end
    if (missing > 0)
      fail($sformatf("%s: %0d of %0d heads never left", what, missing, stream.size()));
    if (late > 0)
      fail($sformatf("%s: %0d of %0d heads did not leave %0d cycles after they were presented (head %0d took %0d)",
                     what, late, stream.size(), HEAD_LATENCY, first_late, first_latency));
    if (off_credit > 0 || pulses.items.size() != stream.size())
      fail($sformatf("%s: %0d credit pulses for %0d heads, %0d not %0d cycles after their head (first at head %0d)",
                     what, pulses.items.size(), stream.size(), off_credit, CREDIT_LATENCY, first_credit));
    if (credit_log[source][1 - vc].items.size() != 0)
      fail($sformatf("%s: %0d credit pulses on the idle VC%0d", what, credit_log[source][1 - vc].items.size(),
                     1 - vc));
    if (slow > 0)
      fail($sformatf("%s: %0d heads left more than %0d cycles after the head %0d places ahead", what, slow,
                     HEAD_LATENCY, DEPTH));
    pulses.items.delete();
    credit_log[source][1 - vc].items.delete();
    stream_count++;
    stream_heads += stream.size();
  endfunction

  // One stream at each router at once. The routers share nothing while the
  // mesh is idle, so each stream meets no contention.
  task automatic run_stream_round(int in_port, int choice, int vc, int variant);
    PacketFifo stream [ROUTERS];
    int source;
    int dest;
    int start;
    bit finished;
    for (int router = 0; router < ROUTERS; router++) begin
      source = bench_port(router, in_port);
      dest = port_dest(router, stream_output(in_port, choice));
      stream[router] = new;
      for (int i = 0; i < STREAM_PACKETS; i++)
        stream[router].push(make_packet(source, vc, dest, 1));
    end

    start = cycle;
    finished = 1'b0;
    while (!finished && cycle < start + 20 * STREAM_PACKETS) begin
      wait_cycles(1);
      finished = 1'b1;
      for (int router = 0; router < ROUTERS; router++)
        foreach (stream[router].items[i])
          if (!stream[router].items[i].done)
            finished = 1'b0;
    end
    wait_cycles(2);

    for (int router = 0; router < ROUTERS; router++)
      check_stream(stream[router], bench_port(router, in_port), vc,
                   $sformatf("%s VC%0d to %0d, table variant %0d", router_port_name(router, in_port), vc,
                             port_dest(router, stream_output(in_port, choice)), variant));
  endtask

  task automatic run_latency();
    load_stream_entries(0);
    for (int port = 0; port < BENCH_PORTS; port++)
      for (int vc = 0; vc < 2; vc++)
        if (credits[port][vc] != DEPTH)
          fail($sformatf("%s holds %0d credits on VC%0d before the streams", port_name(port), credits[port][vc],
                         vc));
    take_baseline();
    credit_watch = 1'b1;

    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1)
        load_stream_entries(1);
      for (int in_port = CORE0; in_port <= LINK; in_port++)
        for (int choice = 0; choice < 2; choice++)
          for (int vc = 0; vc < 2; vc++)
            run_stream_round(in_port, choice, vc, variant);
    end
    credit_watch = 1'b0;

    $display("latency: %0d one-VC streams of single-flit packets, %0d heads checked for %0d cycles from rx to tx",
             stream_count, stream_heads, HEAD_LATENCY);
    check_events_quiet("latency");
    check_linkerr_zero("latency");
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("[%0t] ERROR watchdog expired", $time);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "throughput";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h2545F491;
    foreach (peer_on[port])
      peer_on[port] = 1'b1;

    // core7 stays in reset past the network's release
    if (test_name == "revive")
      peer_on[7] = 1'b0;

    $display("test %s, clk_noc period %0.3f ns", test_name, period_ns);
    start_bench();
    run_go = 1'b1;
    if (!(test_name inside {"throughput", "workload", "reach", "faults", "config", "resets", "bist", "revive",
                            "random", "latency"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  // One process per run keeps each compiled coroutine small
  initial begin
    wait (run_go);
    if (test_name == "throughput") begin
      run_throughput();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reach") begin
      run_close();
      run_reach();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "faults") begin
      run_faults();
      run_errors();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "config") begin
      run_config();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bist") begin
      run_bist();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "revive") begin
      run_revive();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "random") begin
      run_random();
      finish_bench();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "latency") begin
      run_latency();
      finish_bench();
    end
  end

endmodule
