// Five-port router of the 2x2 mesh, placed four times under the top.
// A flit is registered and corrected at the input, written to its VC buffer,
// and a head looks up its port's route table on the way to its buffer entry.
// Allocation picks one flit per input and per output each cycle from the
// stored route results, credits and ownership, and the output register sends
// it after a second correction. Every flow-control bit is triplicated.
module noc_router #(
    parameter DEPTH = 5
) (
    input  wire        clk_noc,
    input  wire        rst_n,
    input  wire        pos_x,
    input  wire        pos_y,

    input  wire        core0_rx_valid,
    input  wire        core0_rx_vc,
    input  wire        core0_rx_head,
    input  wire        core0_rx_tail,
    input  wire        core0_rx_poison,
    input  wire [38:0] core0_rx_flit,
    output wire [1:0]  core0_rx_credit,
    output wire        core0_tx_valid,
    output wire        core0_tx_vc,
    output wire        core0_tx_head,
    output wire        core0_tx_tail,
    output wire        core0_tx_poison,
    output wire [38:0] core0_tx_flit,
    input  wire [1:0]  core0_tx_credit,
    output wire        core0_ready,
    input  wire        core0_peer_ready,

    input  wire        core1_rx_valid,
    input  wire        core1_rx_vc,
    input  wire        core1_rx_head,
    input  wire        core1_rx_tail,
    input  wire        core1_rx_poison,
    input  wire [38:0] core1_rx_flit,
    output wire [1:0]  core1_rx_credit,
    output wire        core1_tx_valid,
    output wire        core1_tx_vc,
    output wire        core1_tx_head,
    output wire        core1_tx_tail,
    output wire        core1_tx_poison,
    output wire [38:0] core1_tx_flit,
    input  wire [1:0]  core1_tx_credit,
    output wire        core1_ready,
    input  wire        core1_peer_ready,

    input  wire        link_rx_valid,
    input  wire        link_rx_vc,
    input  wire        link_rx_head,
    input  wire        link_rx_tail,
    input  wire        link_rx_poison,
    input  wire [38:0] link_rx_flit,
    output wire [1:0]  link_rx_credit,
    output wire        link_tx_valid,
    output wire        link_tx_vc,
    output wire        link_tx_head,
    output wire        link_tx_tail,
    output wire        link_tx_poison,
    output wire [38:0] link_tx_flit,
    input  wire [1:0]  link_tx_credit,
    output wire        link_ready,
    input  wire        link_peer_ready,

    input  wire        meshx_rx_valid,
    input  wire        meshx_rx_vc,
    input  wire        meshx_rx_head,
    input  wire        meshx_rx_tail,
    input  wire        meshx_rx_poison,
    input  wire [38:0] meshx_rx_flit,
    output wire [1:0]  meshx_rx_credit,
    output wire        meshx_tx_valid,
    output wire        meshx_tx_vc,
    output wire        meshx_tx_head,
    output wire        meshx_tx_tail,
    output wire        meshx_tx_poison,
    output wire [38:0] meshx_tx_flit,
    input  wire [1:0]  meshx_tx_credit,
    output wire        meshx_ready,
    input  wire        meshx_peer_ready,

    input  wire        meshy_rx_valid,
    input  wire        meshy_rx_vc,
    input  wire        meshy_rx_head,
    input  wire        meshy_rx_tail,
    input  wire        meshy_rx_poison,
    input  wire [38:0] meshy_rx_flit,
    output wire [1:0]  meshy_rx_credit,
    output wire        meshy_tx_valid,
    output wire        meshy_tx_vc,
    output wire        meshy_tx_head,
    output wire        meshy_tx_tail,
    output wire        meshy_tx_poison,
    output wire [38:0] meshy_tx_flit,
    input  wire [1:0]  meshy_tx_credit,
    output wire        meshy_ready,
    input  wire        meshy_peer_ready,

    input  wire        mnt_req,
    input  wire        mnt_we,
    input  wire [2:0]  mnt_sel,
    input  wire [7:0]  mnt_addr,
    input  wire [15:0] mnt_wdata,
    output wire        mnt_ack,
    output wire [15:0] mnt_rdata,

    input  wire        bist_en,
    input  wire        bist_a_men,
    input  wire        bist_a_wen,
    input  wire        bist_a_ren,
    input  wire [7:0]  bist_a_addr,
    input  wire        bist_a_data,
    input  wire        bist_b_men,
    input  wire        bist_b_wen,
    input  wire        bist_b_ren,
    input  wire [7:0]  bist_b_addr,
    input  wire        bist_b_data,
    output wire [9:0]  bist_fail,

    input  wire [14:0] fault_dead,
    input  wire [5:0]  fault_far,

    output wire [4:0]  event_corrected,
    output wire [4:0]  event_uncorrectable,
    output wire [4:0]  event_discard,
    output wire [4:0]  event_table,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // Pins as port-indexed vectors
    wire [4:0]   rx_valid   = {meshy_rx_valid, meshx_rx_valid, link_rx_valid, core1_rx_valid, core0_rx_valid};
    wire [4:0]   rx_vc      = {meshy_rx_vc, meshx_rx_vc, link_rx_vc, core1_rx_vc, core0_rx_vc};
    wire [4:0]   rx_head    = {meshy_rx_head, meshx_rx_head, link_rx_head, core1_rx_head, core0_rx_head};
    wire [4:0]   rx_tail    = {meshy_rx_tail, meshx_rx_tail, link_rx_tail, core1_rx_tail, core0_rx_tail};
    wire [4:0]   rx_poison  = {meshy_rx_poison, meshx_rx_poison, link_rx_poison, core1_rx_poison, core0_rx_poison};
    wire [194:0] rx_flit    = {meshy_rx_flit, meshx_rx_flit, link_rx_flit, core1_rx_flit, core0_rx_flit};
    wire [9:0]   tx_credit  = {meshy_tx_credit, meshx_tx_credit, link_tx_credit, core1_tx_credit, core0_tx_credit};
    wire [4:0]   peer_ready = {meshy_peer_ready, meshx_peer_ready, link_peer_ready, core1_peer_ready, core0_peer_ready};

    wire [9:0]   rx_credit;
    wire [4:0]   tx_valid;
    wire [4:0]   tx_vc;
    wire [4:0]   tx_head;
    wire [4:0]   tx_tail;
    wire [4:0]   tx_poison;
    wire [194:0] tx_flit;
    wire [4:0]   ready;

    assign {
        meshy_rx_credit, meshx_rx_credit, link_rx_credit, core1_rx_credit, core0_rx_credit
    } = rx_credit;
    assign {
        meshy_tx_valid, meshx_tx_valid, link_tx_valid, core1_tx_valid, core0_tx_valid
    } = tx_valid;
    assign {
        meshy_tx_vc, meshx_tx_vc, link_tx_vc, core1_tx_vc, core0_tx_vc
    } = tx_vc;
    assign {
        meshy_tx_head, meshx_tx_head, link_tx_head, core1_tx_head, core0_tx_head
    } = tx_head;
    assign {
        meshy_tx_tail, meshx_tx_tail, link_tx_tail, core1_tx_tail, core0_tx_tail
    } = tx_tail;
    assign {
        meshy_tx_poison, meshx_tx_poison, link_tx_poison, core1_tx_poison, core0_tx_poison
    } = tx_poison;
    assign {
        meshy_tx_flit, meshx_tx_flit, link_tx_flit, core1_tx_flit, core0_tx_flit
    } = tx_flit;
    assign {
        meshy_ready, meshx_ready, link_ready, core1_ready, core0_ready
    } = ready;

    // Scan chains are stitched by the flow
    assign scan_out = 4'd0;

    // Fault masks, three registered copies each
    wire [14:0] dead_copy;
    wire [5:0]  far_copy;
    wire [4:0]  dead;
    wire [1:0]  far_dead;
    wire [4:0]  dead_pins;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_fault
            noc_tmr_copy #(
                .WIDTH(7)
            ) u_copy (
                .clk(clk_noc),
                .rst_n(rst_n),
                .enable(1'b1),
                .d({fault_far[2*k +: 2], fault_dead[5*k +: 5]}),
                .voted({far_dead, dead}),
                .q({far_copy[2*k +: 2], dead_copy[5*k +: 5]})
            );
        end
    endgenerate

    noc_vote #(
        .WIDTH(7)
    ) u_fault_vote (
        .a({far_copy[1:0], dead_copy[4:0]}),
        .b({far_copy[3:2], dead_copy[9:5]}),
        .c({far_copy[5:4], dead_copy[14:10]}),
        .y({far_dead, dead})
    );

    // A dead mark stops new grants to its output one edge before P_ready falls,
    // so the last granted flit leaves while the peer still counts the port as
    // up. A port that is already low after reset stays low on the pins alone.
    noc_vote #(
        .WIDTH(5)
    ) u_dead_pin_vote (
        .a(fault_dead[4:0]),
        .b(fault_dead[9:5]),
        .c(fault_dead[14:10]),
        .y(dead_pins)
    );

    // BIST collar
    wire        hold;
    wire        bist_recent;
    wire        sram_allow;
    wire        sram_bist_en;
    wire        bist_a_men_q;
    wire        bist_a_wen_q;
    wire        bist_a_ren_q;
    wire [7:0]  bist_a_addr_q;
    wire [15:0] bist_a_din;
    wire        bist_b_men_q;
    wire        bist_b_wen_q;
    wire        bist_b_ren_q;
    wire [7:0]  bist_b_addr_q;
    wire [15:0] bist_b_din;
    wire [79:0] a_data;
    wire [79:0] b_data;

    noc_bist_collar u_bist (
        .clk(clk_noc),
        .rst_n(rst_n),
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
        .hold(hold),
        .recent(bist_recent),
        .sram_allow(sram_allow),
        .sram_bist_en(sram_bist_en),
        .a_men(bist_a_men_q),
        .a_wen(bist_a_wen_q),
        .a_ren(bist_a_ren_q),
        .a_addr(bist_a_addr_q),
        .a_din(bist_a_din),
        .b_men(bist_b_men_q),
        .b_wen(bist_b_wen_q),
        .b_ren(bist_b_ren_q),
        .b_addr(bist_b_addr_q),
        .b_din(bist_b_din),
        .a_data(a_data),
        .b_data(b_data)
    );

    // Table maintenance on port B
    wire [4:0]  b_men;
    wire        b_wen;
    wire [7:0]  b_addr;
    wire [15:0] b_din;
    wire [79:0] b_dout;
    wire [4:0]  write_now;
    wire [7:0]  write_address;
    wire [15:0] write_data;

    noc_maintenance u_maintenance (
        .clk(clk_noc),
        .rst_n(rst_n),
        .bist_en(bist_en),
        .bist_recent(bist_recent),
        .mnt_req(mnt_req),
        .mnt_we(mnt_we),
        .mnt_sel(mnt_sel),
        .mnt_addr(mnt_addr),
        .mnt_wdata(mnt_wdata),
        .mnt_ack(mnt_ack),
        .mnt_rdata(mnt_rdata),
        .sram_men(b_men),
        .sram_wen(b_wen),
        .sram_addr(b_addr),
        .sram_din(b_din),
        .sram_dout(b_dout),
        .sram_data(b_data),
        .write_now(write_now),
        .write_address(write_address),
        .write_data(write_data)
    );

    // Input units
    wire [4:0]   up;
    wire [4:0]   up_next;
    wire [4:0]   a_men;
    wire [39:0]  a_addr;
    wire [79:0]  a_dout;
    wire [9:0]   front_valid;
    wire [9:0]   front_head;
    wire [9:0]   front_tail;
    wire [9:0]   front_poison;
    wire [9:0]   front_ready;
    wire [9:0]   front_unusable;
    wire [9:0]   front_damaged;
    wire [109:0] front_route;
    wire [29:0]  pop;
    wire [4:0]   route_discard;
    wire [194:0] read_flit;
    wire [4:0]   read_uncorrectable;

    genvar p;
    generate
        for (p = 0; p < 5; p = p + 1) begin : g_port
            noc_input_unit #(
                .DEPTH(DEPTH)
            ) u_input (
                .clk(clk_noc),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .hold(hold),
                .ready_allow(!hold && !dead[p] && !(dead_pins[p] && !ready[p])),
                .rx_valid(rx_valid[p]),
                .rx_vc(rx_vc[p]),
                .rx_head(rx_head[p]),
                .rx_tail(rx_tail[p]),
                .rx_poison(rx_poison[p]),
                .rx_flit(rx_flit[39*p +: 39]),
                .rx_credit(rx_credit[2*p +: 2]),
                .ready(ready[p]),
                .peer_ready(peer_ready[p]),
                .up(up[p]),
                .up_next(up_next[p]),
                .sram_allow(sram_allow),
                .sram_men(a_men[p]),
                .sram_addr(a_addr[8*p +: 8]),
                .sram_dout(a_dout[16*p +: 16]),
                .sram_data(a_data[16*p +: 16]),
                .write_now(write_now[p]),
                .write_address(write_address),
                .write_data(write_data),
                .front_valid(front_valid[2*p +: 2]),
                .front_head(front_head[2*p +: 2]),
                .front_tail(front_tail[2*p +: 2]),
                .front_poison(front_poison[2*p +: 2]),
                .front_ready(front_ready[2*p +: 2]),
                .front_unusable(front_unusable[2*p +: 2]),
                .front_damaged(front_damaged[2*p +: 2]),
                .front_route(front_route[22*p +: 22]),
                .pop({pop[20 + 2*p +: 2], pop[10 + 2*p +: 2], pop[2*p +: 2]}),
                .route_discard(route_discard[p]),
                .read_flit(read_flit[39*p +: 39]),
                .read_uncorrectable(read_uncorrectable[p]),
                .event_corrected(event_corrected[p]),
                .event_uncorrectable(event_uncorrectable[p]),
                .event_discard(event_discard[p]),
                .event_table(event_table[p])
            );
        end
    endgenerate

    // Route tables
    noc_table_ram u_table_core0 (
        .clk(clk_noc),
        .a_men(a_men[0]),
        .a_wen(1'b0),
        .a_ren(1'b1),
        .a_addr(a_addr[7:0]),
        .a_din(16'd0),
        .a_dout(a_dout[15:0]),
        .b_men(b_men[0]),
        .b_wen(b_wen),
        .b_ren(!b_wen),
        .b_addr(b_addr),
        .b_din(b_din),
        .b_dout(b_dout[15:0]),
        .bist_en(sram_bist_en),
        .bist_a_men(bist_a_men_q),
        .bist_a_wen(bist_a_wen_q),
        .bist_a_ren(bist_a_ren_q),
        .bist_a_addr(bist_a_addr_q),
        .bist_a_din(bist_a_din),
        .bist_b_men(bist_b_men_q),
        .bist_b_wen(bist_b_wen_q),
        .bist_b_ren(bist_b_ren_q),
        .bist_b_addr(bist_b_addr_q),
        .bist_b_din(bist_b_din)
    );

    noc_table_ram u_table_core1 (
        .clk(clk_noc),
        .a_men(a_men[1]),
        .a_wen(1'b0),
        .a_ren(1'b1),
        .a_addr(a_addr[15:8]),
        .a_din(16'd0),
        .a_dout(a_dout[31:16]),
        .b_men(b_men[1]),
        .b_wen(b_wen),
        .b_ren(!b_wen),
        .b_addr(b_addr),
        .b_din(b_din),
        .b_dout(b_dout[31:16]),
        .bist_en(sram_bist_en),
        .bist_a_men(bist_a_men_q),
        .bist_a_wen(bist_a_wen_q),
        .bist_a_ren(bist_a_ren_q),
        .bist_a_addr(bist_a_addr_q),
        .bist_a_din(bist_a_din),
        .bist_b_men(bist_b_men_q),
        .bist_b_wen(bist_b_wen_q),
        .bist_b_ren(bist_b_ren_q),
        .bist_b_addr(bist_b_addr_q),
        .bist_b_din(bist_b_din)
    );

    noc_table_ram u_table_link (
        .clk(clk_noc),
        .a_men(a_men[2]),
        .a_wen(1'b0),
        .a_ren(1'b1),
        .a_addr(a_addr[23:16]),
        .a_din(16'd0),
        .a_dout(a_dout[47:32]),
        .b_men(b_men[2]),
        .b_wen(b_wen),
        .b_ren(!b_wen),
        .b_addr(b_addr),
        .b_din(b_din),
        .b_dout(b_dout[47:32]),
        .bist_en(sram_bist_en),
        .bist_a_men(bist_a_men_q),
        .bist_a_wen(bist_a_wen_q),
        .bist_a_ren(bist_a_ren_q),
        .bist_a_addr(bist_a_addr_q),
        .bist_a_din(bist_a_din),
        .bist_b_men(bist_b_men_q),
        .bist_b_wen(bist_b_wen_q),
        .bist_b_ren(bist_b_ren_q),
        .bist_b_addr(bist_b_addr_q),
        .bist_b_din(bist_b_din)
    );

    noc_table_ram u_table_meshx (
        .clk(clk_noc),
        .a_men(a_men[3]),
        .a_wen(1'b0),
        .a_ren(1'b1),
        .a_addr(a_addr[31:24]),
        .a_din(16'd0),
        .a_dout(a_dout[63:48]),
        .b_men(b_men[3]),
        .b_wen(b_wen),
        .b_ren(!b_wen),
        .b_addr(b_addr),
        .b_din(b_din),
        .b_dout(b_dout[63:48]),
        .bist_en(sram_bist_en),
        .bist_a_men(bist_a_men_q),
        .bist_a_wen(bist_a_wen_q),
        .bist_a_ren(bist_a_ren_q),
        .bist_a_addr(bist_a_addr_q),
        .bist_a_din(bist_a_din),
        .bist_b_men(bist_b_men_q),
        .bist_b_wen(bist_b_wen_q),
        .bist_b_ren(bist_b_ren_q),
        .bist_b_addr(bist_b_addr_q),
        .bist_b_din(bist_b_din)
    );

    noc_table_ram u_table_meshy (
        .clk(clk_noc),
        .a_men(a_men[4]),
        .a_wen(1'b0),
        .a_ren(1'b1),
        .a_addr(a_addr[39:32]),
        .a_din(16'd0),
        .a_dout(a_dout[79:64]),
        .b_men(b_men[4]),
        .b_wen(b_wen),
        .b_ren(!b_wen),
        .b_addr(b_addr),
        .b_din(b_din),
        .b_dout(b_dout[79:64]),
        .bist_en(sram_bist_en),
        .bist_a_men(bist_a_men_q),
        .bist_a_wen(bist_a_wen_q),
        .bist_a_ren(bist_a_ren_q),
        .bist_a_addr(bist_a_addr_q),
        .bist_a_din(bist_a_din),
        .bist_b_men(bist_b_men_q),
        .bist_b_wen(bist_b_wen_q),
        .bist_b_ren(bist_b_ren_q),
        .bist_b_addr(bist_b_addr_q),
        .bist_b_din(bist_b_din)
    );

    // Allocation
    wire [9:0]  available;
    wire [29:0] consume;
    wire [4:0]  grant_valid;
    wire [24:0] grant_source;
    wire [4:0]  grant_vc;
    wire [4:0]  grant_head;
    wire [4:0]  grant_tail;
    wire [4:0]  grant_poison;

    noc_allocator u_allocator (
        .clk(clk_noc),
        .rst_n(rst_n),
        .hold(hold),
        .pos_x(pos_x),
        .pos_y(pos_y),
        .dead(dead),
        .far_dead(far_dead),
        .up(up),
        .front_valid(front_valid),
        .front_head(front_head),
        .front_tail(front_tail),
        .front_poison(front_poison),
        .front_ready(front_ready),
        .front_unusable(front_unusable),
        .front_damaged(front_damaged),
        .front_route(front_route),
        .available(available),
        .pop(pop),
        .route_discard(route_discard),
        .consume(consume),
        .out_valid(grant_valid),
        .out_source(grant_source),
        .out_vc(grant_vc),
        .out_head(grant_head),
        .out_tail(grant_tail),
        .out_poison(grant_poison)
    );

    // Output units
    generate
        for (p = 0; p < 5; p = p + 1) begin : g_output
            noc_output_unit #(
                .DEPTH(DEPTH)
            ) u_output (
                .clk(clk_noc),
                .rst_n(rst_n),
                .hold(hold),
                .up(up[p]),
                .up_next(up_next[p]),
                .dying(dead_pins[p]),
                .tx_credit(tx_credit[2*p +: 2]),
                .consume({consume[20 + 2*p +: 2], consume[10 + 2*p +: 2], consume[2*p +: 2]}),
                .available(available[2*p +: 2]),
                .grant_valid(grant_valid[p]),
                .grant_source(grant_source[5*p +: 5]),
                .grant_vc(grant_vc[p]),
                .grant_head(grant_head[p]),
                .grant_tail(grant_tail[p]),
                .grant_poison(grant_poison[p]),
                .read_flit(read_flit),
                .read_uncorrectable(read_uncorrectable),
                .tx_valid(tx_valid[p]),
                .tx_vc(tx_vc[p]),
                .tx_head(tx_head[p]),
                .tx_tail(tx_tail[p]),
                .tx_poison(tx_poison[p]),
                .tx_flit(tx_flit[39*p +: 39])
            );
        end
    endgenerate

endmodule
