// Discard pulses owed at one router input, driven to 2 x DEPTH + 2
module owed_bench;

  localparam int DEPTH = 5;
  localparam int PORTS = 5;
  localparam int BOUND = 2 * DEPTH + 2;
  localparam int CORE0 = 0;
  localparam int CORE1 = 1;
  localparam int LINK = 2;
  localparam logic [7:0] TO_CORE1 = 8'h31;
  localparam logic [7:0] TO_LINK = 8'h32;
  localparam int WATCHDOG_CYCLES = 2000;

  // Pins

  logic clk_noc = 1'b0;
  logic rst_n;

  always #3.7 clk_noc = !clk_noc;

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

  logic [14:0] fault_dead;
  wire  [4:0]  event_corrected;
  wire  [4:0]  event_uncorrectable;
  wire  [4:0]  event_discard;
  wire  [4:0]  event_table;
  wire  [9:0]  bist_fail;
  wire  [3:0]  scan_out;

`define OWED_PORT(name, index) \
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

  noc_router #(
    .DEPTH(DEPTH)
  ) dut (
    .clk_noc             (clk_noc),
    .rst_n               (rst_n),
    .pos_x               (1'b1),
    .pos_y               (1'b1),
    `OWED_PORT(core0, 0)
    `OWED_PORT(core1, 1)
    `OWED_PORT(link, 2)
    `OWED_PORT(meshx, 3)
    `OWED_PORT(meshy, 4)
    .mnt_req             (mnt_req),
    .mnt_we              (mnt_we),
    .mnt_sel             (mnt_sel),
    .mnt_addr            (mnt_addr),
    .mnt_wdata           (mnt_wdata),
    .mnt_ack             (mnt_ack),
    .mnt_rdata           (mnt_rdata),
    .bist_en             (1'b0),
    .bist_a_men          (1'b0),
    .bist_a_wen          (1'b0),
    .bist_a_ren          (1'b0),
    .bist_a_addr         (8'd0),
    .bist_a_data         (1'b0),
    .bist_b_men          (1'b0),
    .bist_b_wen          (1'b0),
    .bist_b_ren          (1'b0),
    .bist_b_addr         (8'd0),
    .bist_b_data         (1'b0),
    .bist_fail           (bist_fail),
    .fault_dead          (fault_dead),
    .fault_far           (6'd0),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_discard       (event_discard),
    .event_table         (event_table),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out)
  );

`undef OWED_PORT

  // Codes

  function automatic logic [38:0] flit_code(logic [31:0] data);
    logic [6:0] check;
    int         column;
    check = '0;
    column = 0;
    for (int value = 0; value < 128; value++)
      if ($countones(value[6:0]) == 3 && column < 32) begin
        if (data[column])
          check ^= value[6:0];
        column++;
      end
    return {check, data};
  endfunction

  function automatic logic [15:0] entry_code(logic [10:0] data);
    logic [4:0] check;
    int         column;
    check = data[10] ? 5'd31 : 5'd0;
    column = 0;
    for (int value = 0; value < 32; value++)
      if ($countones(value[4:0]) == 3) begin
        if (data[column])
          check ^= value[4:0];
        column++;
      end
    return {check, data};
  endfunction

  // Bench state

  int cycle;
  int failures;
  int pulse_cycles[$];
  int stray_pulses;
  int credits[2];
  int last_credit[2];
  int sent_out[PORTS];
  int acknowledged;
  bit orphans_on;
  bit orphan_vc;
  int orphans;
  int last_orphan;

  task automatic check(bit condition, string message);
    if (!condition) begin
      failures++;
      $display("owed check failed in cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic send(bit vc, bit head, bit tail, logic [31:0] data);
    rx_valid[CORE0] = 1'b1;
    rx_vc[CORE0] = vc;
    rx_head[CORE0] = head;
    rx_tail[CORE0] = tail;
    rx_flit[CORE0] = flit_code(data);
  endtask

  // Each call samples the pins of one cycle and then drives the inputs for
  // the next edge. All waiting goes through here, so the cycle count stays
  // exact.
  task automatic tick();
    @(negedge clk_noc);
    cycle++;

    if (event_discard[CORE0])
      pulse_cycles.push_back(cycle);
    if (event_discard[4:1] != 4'd0)
      stray_pulses++;
    for (int vc = 0; vc < 2; vc++)
      if (rx_credit[CORE0][vc]) begin
        credits[vc]++;
        last_credit[vc] = cycle;
      end
    for (int port = 0; port < PORTS; port++)
      if (tx_valid[port])
        sent_out[port]++;
    if (mnt_ack)
      acknowledged++;

    rx_valid[CORE0] = 1'b0;
    rx_head[CORE0] = 1'b0;
    rx_tail[CORE0] = 1'b0;
    if (orphans_on) begin
      send(orphan_vc, 1'b0, 1'b1, 32'h7a110000 + orphans);
      orphans++;
      last_orphan = cycle + 1;
    end
  endtask

  task automatic table_write(logic [7:0] destination, logic [10:0] data);
    mnt_req = 1'b1;
    mnt_we = 1'b1;
    mnt_sel = 3'(CORE0);
    mnt_addr = destination;
    mnt_wdata = entry_code(data);
    tick();
    mnt_req = 1'b0;
  endtask

  function automatic int total_out();
    int sum;
    sum = 0;
    for (int port = 0; port < PORTS; port++)
      sum += sent_out[port];
    return sum;
  endfunction

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_noc);
    $display("OWED FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1);
  end

  initial begin
    int waited;
    int last_discard;
    int owed;
    int gaps;
    int expected;

    // Idle pins
    rst_n = 1'b0;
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
    mnt_req = 1'b0;
    mnt_we = 1'b0;
    mnt_sel = 3'd0;
    mnt_addr = 8'd0;
    mnt_wdata = 16'd0;
    fault_dead = '0;

    // Reset
    repeat (6) tick();
    rst_n = 1'b1;

    // Route entries at core0, preference 3 for one output each
    table_write(TO_CORE1, 11'h400 | (11'd3 << 2));
    table_write(TO_LINK, 11'h400 | (11'd3 << 4));
    waited = 0;
    while ((acknowledged < 2 || credits[0] < DEPTH || credits[1] < DEPTH) && waited < 40) begin
      tick();
      waited++;
    end
    check(acknowledged == 2, $sformatf("%0d of 2 table writes acknowledged", acknowledged));
    check(credits[0] == DEPTH && credits[1] == DEPTH,
          $sformatf("core0 announced %0d and %0d credits after reset", credits[0], credits[1]));

    // Two packets open on core1, one per VC, with one credit each
    tx_credit[CORE1] = 2'b11;
    tick();
    tx_credit[CORE1] = 2'b00;
    send(1'b0, 1'b1, 1'b0, {24'h0a0000, TO_CORE1});
    tick();
    send(1'b1, 1'b1, 1'b0, {24'h0b0000, TO_CORE1});
    repeat (16) tick();
    check(sent_out[CORE1] == 2 && total_out() == 2, "the heads of the two open packets did not leave on core1");

    // core0 down and up again, so each VC closes its packet at the front
    credits = '{0, 0};
    peer_ready[CORE0] = 1'b0;
    repeat (3) tick();
    peer_ready[CORE0] = 1'b1;
    repeat (12) tick();
    check(credits[0] == DEPTH && credits[1] == DEPTH,
          $sformatf("core0 announced %0d and %0d credits after coming up, the closes take no entry",
                    credits[0], credits[1]));

    // DEPTH single-flit packets behind each close. The vc1 heads are for
    // link, which has no credit, so they stay when their close drains.
    for (int i = 0; i < DEPTH; i++) begin
      send(1'b0, 1'b1, 1'b1, {24'h0c0000 + 24'(i), TO_CORE1});
      tick();
      send(1'b1, 1'b1, 1'b1, {24'h0d0000 + 24'(i), TO_LINK});
      tick();
    end
    credits = '{0, 0};
    repeat (12) tick();
    check(total_out() == 2, "a flit left while both closes waited");
    check(credits[0] == 0 && credits[1] == 0, "an entry was freed while both closes waited");
    check(pulse_cycles.size() == 0, "a discard was counted before any was arranged");

    // Orphan tails into the full vc1, then core1 dead. Both packets are cut
    // at once, both closes drain, and the vc0 heads are discarded.
    credits = '{0, 0};
    orphan_vc = 1'b1;
    orphans_on = 1'b1;
    repeat (4) tick();
    fault_dead = {3{5'b00010}};
    waited = 0;
    while (credits[0] < DEPTH && waited < 40) begin
      tick();
      waited++;
    end
    check(credits[0] == DEPTH, $sformatf("vc0 freed %0d of %0d entries after core1 died", credits[0], DEPTH));
    check(credits[1] == 0, "vc1 freed an entry while its heads waited on link");

    // Orphan tails into the empty vc0, then link dead. The vc1 heads are
    // discarded, and their credits alone mark those discards, because no
    // orphan goes to vc1 now.
    orphan_vc = 1'b0;
    fault_dead = {3{5'b00110}};
    credits[1] = 0;
    waited = 0;
    while (credits[1] < DEPTH && waited < 40) begin
      tick();
      waited++;
    end
    check(credits[1] == DEPTH, $sformatf("vc1 freed %0d of %0d entries after link died", credits[1], DEPTH));
    orphans_on = 1'b0;
    repeat (BOUND + 20) tick();

    // Owed count after the last discard
    // A vc1 head discard reaches the owed count in the cycle in which its
    // freed entry shows on rx_credit, which is not delayed because vc1 frees
    // at most one entry per cycle here. An orphan tail reaches it in the
    // cycle after it is driven. Every pulse from the second cycle after the
    // later of the two was still owed then, so their number is the count
    // that was reached. Orphans arrive in every cycle, so the count holds
    // between the two deaths and the pulse train has no gap.
    last_discard = (last_credit[1] > last_orphan) ? last_credit[1] : last_orphan;
    owed = 0;
    gaps = 0;
    foreach (pulse_cycles[i]) begin
      if (pulse_cycles[i] >= last_discard + 2)
        owed++;
      if (i > 0 && pulse_cycles[i] != pulse_cycles[i - 1] + 1)
        gaps++;
    end
    check(owed == BOUND, $sformatf("%0d pulses owed after the last discard, the arranged case reaches %0d",
                                   owed, BOUND));

    // Pulses against discards
    expected = orphans + 2 + 2 * DEPTH;
    check(pulse_cycles.size() == expected,
          $sformatf("%0d event_discard pulses at core0 for %0d discards", pulse_cycles.size(), expected));
    check(gaps == 0, $sformatf("the pulse train paused %0d times while discards were owed", gaps));
    check(stray_pulses == 0, $sformatf("%0d cycles with event_discard at another input", stray_pulses));
    check(total_out() == 2, $sformatf("%0d flits left the router, only the two first heads may", total_out()));

    if (failures == 0) begin
      $display("OWED PASS: %0d discards at core0 (2 cut packets, %0d heads, %0d orphan tails), %0d pulses, %0d owed after the last discard, bound %0d",
               expected, 2 * DEPTH, orphans, pulse_cycles.size(), owed, BOUND);
      $finish;
    end else begin
      $display("OWED FAIL: %0d checks failed, %0d discards at core0, %0d pulses, %0d owed after the last discard, bound %0d",
               failures, expected, pulse_cycles.size(), owed, BOUND);
      $fatal(1);
    end
  end

endmodule
