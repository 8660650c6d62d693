// Replay of recorded router pins on the gate-level netlist
`timescale 1ns / 1ps
`include "upset_pins.vh"

module upset_replay;

    reg         clk_noc;
    reg         rst_n;
    reg         pos_x;
    reg         pos_y;

    reg         core0_rx_valid, core0_rx_vc, core0_rx_head, core0_rx_tail, core0_rx_poison;
    reg  [38:0] core0_rx_flit;
    reg  [1:0]  core0_tx_credit;
    reg         core0_peer_ready;
    reg         core1_rx_valid, core1_rx_vc, core1_rx_head, core1_rx_tail, core1_rx_poison;
    reg  [38:0] core1_rx_flit;
    reg  [1:0]  core1_tx_credit;
    reg         core1_peer_ready;
    reg         link_rx_valid, link_rx_vc, link_rx_head, link_rx_tail, link_rx_poison;
    reg  [38:0] link_rx_flit;
    reg  [1:0]  link_tx_credit;
    reg         link_peer_ready;
    reg         meshx_rx_valid, meshx_rx_vc, meshx_rx_head, meshx_rx_tail, meshx_rx_poison;
    reg  [38:0] meshx_rx_flit;
    reg  [1:0]  meshx_tx_credit;
    reg         meshx_peer_ready;
    reg         meshy_rx_valid, meshy_rx_vc, meshy_rx_head, meshy_rx_tail, meshy_rx_poison;
    reg  [38:0] meshy_rx_flit;
    reg  [1:0]  meshy_tx_credit;
    reg         meshy_peer_ready;

    reg         mnt_req;
    reg         mnt_we;
    reg  [2:0]  mnt_sel;
    reg  [7:0]  mnt_addr;
    reg  [15:0] mnt_wdata;
    reg         bist_en;
    reg         bist_a_men, bist_a_wen, bist_a_ren, bist_a_data;
    reg  [7:0]  bist_a_addr;
    reg         bist_b_men, bist_b_wen, bist_b_ren, bist_b_data;
    reg  [7:0]  bist_b_addr;
    reg  [14:0] fault_dead;
    reg  [5:0]  fault_far;
    reg         scan_en;
    reg         test_mode;
    reg  [3:0]  scan_in;

    wire [1:0]  core0_rx_credit, core1_rx_credit, link_rx_credit, meshx_rx_credit, meshy_rx_credit;
    wire        core0_tx_valid, core0_tx_vc, core0_tx_head, core0_tx_tail, core0_tx_poison, core0_ready;
    wire        core1_tx_valid, core1_tx_vc, core1_tx_head, core1_tx_tail, core1_tx_poison, core1_ready;
    wire        link_tx_valid, link_tx_vc, link_tx_head, link_tx_tail, link_tx_poison, link_ready;
    wire        meshx_tx_valid, meshx_tx_vc, meshx_tx_head, meshx_tx_tail, meshx_tx_poison, meshx_ready;
    wire        meshy_tx_valid, meshy_tx_vc, meshy_tx_head, meshy_tx_tail, meshy_tx_poison, meshy_ready;
    wire [38:0] core0_tx_flit, core1_tx_flit, link_tx_flit, meshx_tx_flit, meshy_tx_flit;
    wire        mnt_ack;
    wire [15:0] mnt_rdata;
    wire [9:0]  bist_fail;
    wire [4:0]  event_corrected, event_uncorrectable, event_discard, event_table;
    wire [3:0]  scan_out;

`define UPSET_PORT_PINS(port) \
        .port``_rx_valid(port``_rx_valid), .port``_rx_vc(port``_rx_vc), \
        .port``_rx_head(port``_rx_head), .port``_rx_tail(port``_rx_tail), \
        .port``_rx_poison(port``_rx_poison), .port``_rx_flit(port``_rx_flit), \
        .port``_rx_credit(port``_rx_credit), .port``_tx_valid(port``_tx_valid), \
        .port``_tx_vc(port``_tx_vc), .port``_tx_head(port``_tx_head), \
        .port``_tx_tail(port``_tx_tail), .port``_tx_poison(port``_tx_poison), \
        .port``_tx_flit(port``_tx_flit), .port``_tx_credit(port``_tx_credit), \
        .port``_ready(port``_ready), .port``_peer_ready(port``_peer_ready),

    noc_router dut (
        .clk_noc(clk_noc),
        .rst_n(rst_n),
        .pos_x(pos_x),
        .pos_y(pos_y),
        `UPSET_PORT_PINS(core0)
        `UPSET_PORT_PINS(core1)
        `UPSET_PORT_PINS(link)
        `UPSET_PORT_PINS(meshx)
        `UPSET_PORT_PINS(meshy)
        .mnt_req(mnt_req),
        .mnt_we(mnt_we),
        .mnt_sel(mnt_sel),
        .mnt_addr(mnt_addr),
        .mnt_wdata(mnt_wdata),
        .mnt_ack(mnt_ack),
        .mnt_rdata(mnt_rdata),
        .bist_en(bist_en),
        .bist_a_men(bist_a_men),
        .bist_a_wen(bist_a_wen),
        .bist_a_ren(bist_a_ren),
        .bist_a_addr(bist_a_addr),
        .bist_a_data(bist_a_data),
        .bist_b_men(bist_b_men),
        .bist_b_wen(bist_b_wen),
        .bist_b_ren(bist_b_ren),
        .bist_b_addr(bist_b_addr),
        .bist_b_data(bist_b_data),
        .bist_fail(bist_fail),
        .fault_dead(fault_dead),
        .fault_far(fault_far),
        .event_corrected(event_corrected),
        .event_uncorrectable(event_uncorrectable),
        .event_discard(event_discard),
        .event_table(event_table),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

`undef UPSET_PORT_PINS

    // Clock and replay
    // Inputs change at the falling edge, outputs are written 1 ns before the
    // rising edge and the injector acts 2 ns after it, so that none of the three
    // shares a time step with a clock edge of the zero-delay cell models.
    reg [`UPSET_INPUT_BITS-1:0] stimulus;
    integer stimulus_file;
    integer trace_file;
    integer cycles;
    integer status;
    reg [8*256-1:0] stimulus_name;
    reg [8*256-1:0] trace_name;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name)) begin
            $display("UPSET FAIL +stimulus= and +trace= are required");
            $finish;
        end
        stimulus_file = $fopen(stimulus_name, "r");
        trace_file = $fopen(trace_name, "w");
        if (stimulus_file == 0 || trace_file == 0) begin
            $display("UPSET FAIL cannot open %0s or %0s", stimulus_name, trace_name);
            $finish;
        end

        clk_noc = 1'b0;
        cycles = 0;
        status = $fscanf(stimulus_file, "%h\n", stimulus);
        while (status == 1) begin
            `UPSET_INPUTS(upset_replay) = stimulus;
            #4;
            $fwrite(trace_file, "%h\n", `UPSET_OUTPUTS(upset_replay));
            #1;
            clk_noc = 1'b1;
            cycles = cycles + 1;
            #5;
            clk_noc = 1'b0;
            status = $fscanf(stimulus_file, "%h\n", stimulus);
        end

        $fclose(trace_file);
        $display("UPSET REPLAY %0d cycles", cycles);
        $finish;
    end

endmodule
