// The network: four router partitions in a 2x2 mesh, a register stage on each
// mesh link, and the top's own fault, table, BIST and configuration units.
// Core and link ports go straight to the routers, which register them at
// their pins, and every other router pin is registered on the top side too.
module noc_top (
    input  wire        clk_noc,
    input  wire        clk_cfg,
    input  wire        rst_noc_n,
    input  wire        rst_cfg_n,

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
    input  wire        core0_heartbeat,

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
    input  wire        core1_heartbeat,

    input  wire        core2_rx_valid,
    input  wire        core2_rx_vc,
    input  wire        core2_rx_head,
    input  wire        core2_rx_tail,
    input  wire        core2_rx_poison,
    input  wire [38:0] core2_rx_flit,
    output wire [1:0]  core2_rx_credit,
    output wire        core2_tx_valid,
    output wire        core2_tx_vc,
    output wire        core2_tx_head,
    output wire        core2_tx_tail,
    output wire        core2_tx_poison,
    output wire [38:0] core2_tx_flit,
    input  wire [1:0]  core2_tx_credit,
    output wire        core2_ready,
    input  wire        core2_peer_ready,
    input  wire        core2_heartbeat,

    input  wire        core3_rx_valid,
    input  wire        core3_rx_vc,
    input  wire        core3_rx_head,
    input  wire        core3_rx_tail,
    input  wire        core3_rx_poison,
    input  wire [38:0] core3_rx_flit,
    output wire [1:0]  core3_rx_credit,
    output wire        core3_tx_valid,
    output wire        core3_tx_vc,
    output wire        core3_tx_head,
    output wire        core3_tx_tail,
    output wire        core3_tx_poison,
    output wire [38:0] core3_tx_flit,
    input  wire [1:0]  core3_tx_credit,
    output wire        core3_ready,
    input  wire        core3_peer_ready,
    input  wire        core3_heartbeat,

    input  wire        core4_rx_valid,
    input  wire        core4_rx_vc,
    input  wire        core4_rx_head,
    input  wire        core4_rx_tail,
    input  wire        core4_rx_poison,
    input  wire [38:0] core4_rx_flit,
    output wire [1:0]  core4_rx_credit,
    output wire        core4_tx_valid,
    output wire        core4_tx_vc,
    output wire        core4_tx_head,
    output wire        core4_tx_tail,
    output wire        core4_tx_poison,
    output wire [38:0] core4_tx_flit,
    input  wire [1:0]  core4_tx_credit,
    output wire        core4_ready,
    input  wire        core4_peer_ready,
    input  wire        core4_heartbeat,

    input  wire        core5_rx_valid,
    input  wire        core5_rx_vc,
    input  wire        core5_rx_head,
    input  wire        core5_rx_tail,
    input  wire        core5_rx_poison,
    input  wire [38:0] core5_rx_flit,
    output wire [1:0]  core5_rx_credit,
    output wire        core5_tx_valid,
    output wire        core5_tx_vc,
    output wire        core5_tx_head,
    output wire        core5_tx_tail,
    output wire        core5_tx_poison,
    output wire [38:0] core5_tx_flit,
    input  wire [1:0]  core5_tx_credit,
    output wire        core5_ready,
    input  wire        core5_peer_ready,
    input  wire        core5_heartbeat,

    input  wire        core6_rx_valid,
    input  wire        core6_rx_vc,
    input  wire        core6_rx_head,
    input  wire        core6_rx_tail,
    input  wire        core6_rx_poison,
    input  wire [38:0] core6_rx_flit,
    output wire [1:0]  core6_rx_credit,
    output wire        core6_tx_valid,
    output wire        core6_tx_vc,
    output wire        core6_tx_head,
    output wire        core6_tx_tail,
    output wire        core6_tx_poison,
    output wire [38:0] core6_tx_flit,
    input  wire [1:0]  core6_tx_credit,
    output wire        core6_ready,
    input  wire        core6_peer_ready,
    input  wire        core6_heartbeat,

    input  wire        core7_rx_valid,
    input  wire        core7_rx_vc,
    input  wire        core7_rx_head,
    input  wire        core7_rx_tail,
    input  wire        core7_rx_poison,
    input  wire [38:0] core7_rx_flit,
    output wire [1:0]  core7_rx_credit,
    output wire        core7_tx_valid,
    output wire        core7_tx_vc,
    output wire        core7_tx_head,
    output wire        core7_tx_tail,
    output wire        core7_tx_poison,
    output wire [38:0] core7_tx_flit,
    input  wire [1:0]  core7_tx_credit,
    output wire        core7_ready,
    input  wire        core7_peer_ready,
    input  wire        core7_heartbeat,

    input  wire        link0_rx_valid,
    input  wire        link0_rx_vc,
    input  wire        link0_rx_head,
    input  wire        link0_rx_tail,
    input  wire        link0_rx_poison,
    input  wire [38:0] link0_rx_flit,
    output wire [1:0]  link0_rx_credit,
    output wire        link0_tx_valid,
    output wire        link0_tx_vc,
    output wire        link0_tx_head,
    output wire        link0_tx_tail,
    output wire        link0_tx_poison,
    output wire [38:0] link0_tx_flit,
    input  wire [1:0]  link0_tx_credit,
    output wire        link0_ready,
    input  wire        link0_peer_ready,
    input  wire        link0_heartbeat,

    input  wire        link1_rx_valid,
    input  wire        link1_rx_vc,
    input  wire        link1_rx_head,
    input  wire        link1_rx_tail,
    input  wire        link1_rx_poison,
    input  wire [38:0] link1_rx_flit,
    output wire [1:0]  link1_rx_credit,
    output wire        link1_tx_valid,
    output wire        link1_tx_vc,
    output wire        link1_tx_head,
    output wire        link1_tx_tail,
    output wire        link1_tx_poison,
    output wire [38:0] link1_tx_flit,
    input  wire [1:0]  link1_tx_credit,
    output wire        link1_ready,
    input  wire        link1_peer_ready,
    input  wire        link1_heartbeat,

    input  wire        link2_rx_valid,
    input  wire        link2_rx_vc,
    input  wire        link2_rx_head,
    input  wire        link2_rx_tail,
    input  wire        link2_rx_poison,
    input  wire [38:0] link2_rx_flit,
    output wire [1:0]  link2_rx_credit,
    output wire        link2_tx_valid,
    output wire        link2_tx_vc,
    output wire        link2_tx_head,
    output wire        link2_tx_tail,
    output wire        link2_tx_poison,
    output wire [38:0] link2_tx_flit,
    input  wire [1:0]  link2_tx_credit,
    output wire        link2_ready,
    input  wire        link2_peer_ready,
    input  wire        link2_heartbeat,

    input  wire        link3_rx_valid,
    input  wire        link3_rx_vc,
    input  wire        link3_rx_head,
    input  wire        link3_rx_tail,
    input  wire        link3_rx_poison,
    input  wire [38:0] link3_rx_flit,
    output wire [1:0]  link3_rx_credit,
    output wire        link3_tx_valid,
    output wire        link3_tx_vc,
    output wire        link3_tx_head,
    output wire        link3_tx_tail,
    output wire        link3_tx_poison,
    output wire [38:0] link3_tx_flit,
    input  wire [1:0]  link3_tx_credit,
    output wire        link3_ready,
    input  wire        link3_peer_ready,
    input  wire        link3_heartbeat,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    output wire        cfg_irq,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [4:0]  scan_in,
    output wire [4:0]  scan_out
);

    // Global port g = 5*r + p of each heartbeat monitor: cores 0 to 7, then links 0 to 3
    localparam [59:0] HEARTBEAT_PORT = {5'd17, 5'd7, 5'd12, 5'd2,
                                        5'd16, 5'd15, 5'd11, 5'd10,
                                        5'd6, 5'd5, 5'd1, 5'd0};

    wire         rst_noc;
    wire         rst_cfg;

    // Mesh ports of the routers, by router index
    wire [3:0]   meshx_rx_valid;
    wire [3:0]   meshx_rx_vc;
    wire [3:0]   meshx_rx_head;
    wire [3:0]   meshx_rx_tail;
    wire [3:0]   meshx_rx_poison;
    wire [155:0] meshx_rx_flit;
    wire [7:0]   meshx_rx_credit;
    wire [3:0]   meshx_tx_valid;
    wire [3:0]   meshx_tx_vc;
    wire [3:0]   meshx_tx_head;
    wire [3:0]   meshx_tx_tail;
    wire [3:0]   meshx_tx_poison;
    wire [155:0] meshx_tx_flit;
    wire [7:0]   meshx_tx_credit;
    wire [3:0]   meshx_ready;
    wire [3:0]   meshx_peer_ready;

    wire [3:0]   meshy_rx_valid;
    wire [3:0]   meshy_rx_vc;
    wire [3:0]   meshy_rx_head;
    wire [3:0]   meshy_rx_tail;
    wire [3:0]   meshy_rx_poison;
    wire [155:0] meshy_rx_flit;
    wire [7:0]   meshy_rx_credit;
    wire [3:0]   meshy_tx_valid;
    wire [3:0]   meshy_tx_vc;
    wire [3:0]   meshy_tx_head;
    wire [3:0]   meshy_tx_tail;
    wire [3:0]   meshy_tx_poison;
    wire [155:0] meshy_tx_flit;
    wire [7:0]   meshy_tx_credit;
    wire [3:0]   meshy_ready;
    wire [3:0]   meshy_peer_ready;

    // Maintenance ports
    wire [3:0]   mnt_req;
    wire [3:0]   mnt_we;
    wire [11:0]  mnt_sel;
    wire [31:0]  mnt_addr;
    wire [63:0]  mnt_wdata;
    wire [3:0]   mnt_ack;
    wire [63:0]  mnt_rdata;

    // BIST ports, broadcast to all routers
    wire         bist_en;
    wire         bist_a_men;
    wire         bist_a_wen;
    wire         bist_a_ren;
    wire [7:0]   bist_a_addr;
    wire         bist_a_data;
    wire         bist_b_men;
    wire         bist_b_wen;
    wire         bist_b_ren;
    wire [7:0]   bist_b_addr;
    wire         bist_b_data;
    wire [39:0]  bist_fail;

    // Fault pins and events, by global port
    wire [59:0]  fault_dead;
    wire [23:0]  fault_far;
    wire [19:0]  event_corrected;
    wire [19:0]  event_uncorrectable;
    wire [19:0]  event_discard;
    wire [19:0]  event_table;

    // Scan joins
    wire [15:0]  router_scan_in;
    wire [15:0]  router_scan_out;

    // Top units
    wire [7:0]   link_error;
    wire [11:0]  heartbeat_pins;
    wire [11:0]  heartbeat_expired;
    wire [19:0]  expired_by_port;
    wire [19:0]  dead;
    wire         port_marked;
    wire [63:0]  link_error_count;
    wire         scrub_enable;
    wire         heartbeat_enable;
    wire [7:0]   threshold;
    wire [23:0]  heartbeat_limit;
    wire [19:0]  dead_set;
    wire [19:0]  dead_clear;
    wire         bist_start;
    wire         bist_busy;
    wire         bist_done;
    wire         bist_failed;
    wire [19:0]  bist_fail_tables;
    wire         bist_finished;
    wire         engine_idle;
    wire         table_start;
    wire         table_we;
    wire         table_raw;
    wire [1:0]   table_router;
    wire [2:0]   table_sel;
    wire [7:0]   table_addr;
    wire [15:0]  table_wdata;
    wire         table_done;
    wire [15:0]  table_rdata;
    wire [15:0]  scrub_passes;
    wire [15:0]  scrub_corrected;
    wire         scrub_uncorrectable;
    wire [4:0]   event_index;
    wire [31:0]  event_data;
    wire         access_start;
    wire         access_we;
    wire [15:0]  access_addr;
    wire [31:0]  access_wdata;
    wire         access_done;
    wire [31:0]  access_rdata;
    wire         irq;

    // Reset synchronizers
    noc_reset_sync u_reset_noc (
        .clk(clk_noc),
        .rst_in_n(rst_noc_n),
        .test_mode(test_mode),
        .rst_n(rst_noc)
    );

    noc_reset_sync u_reset_cfg (
        .clk(clk_cfg),
        .rst_in_n(rst_cfg_n),
        .test_mode(test_mode),
        .rst_n(rst_cfg)
    );

    // Routers
    noc_router u_router_00 (
        .clk_noc(clk_noc),
        .rst_n(rst_noc),
        .pos_x(1'b0),
        .pos_y(1'b0),

        .core0_rx_valid(core0_rx_valid),
        .core0_rx_vc(core0_rx_vc),
        .core0_rx_head(core0_rx_head),
        .core0_rx_tail(core0_rx_tail),
        .core0_rx_poison(core0_rx_poison),
        .core0_rx_flit(core0_rx_flit),
        .core0_rx_credit(core0_rx_credit),
        .core0_tx_valid(core0_tx_valid),
        .core0_tx_vc(core0_tx_vc),
        .core0_tx_head(core0_tx_head),
        .core0_tx_tail(core0_tx_tail),
        .core0_tx_poison(core0_tx_poison),
        .core0_tx_flit(core0_tx_flit),
        .core0_tx_credit(core0_tx_credit),
        .core0_ready(core0_ready),
        .core0_peer_ready(core0_peer_ready),

        .core1_rx_valid(core1_rx_valid),
        .core1_rx_vc(core1_rx_vc),
        .core1_rx_head(core1_rx_head),
        .core1_rx_tail(core1_rx_tail),
        .core1_rx_poison(core1_rx_poison),
        .core1_rx_flit(core1_rx_flit),
        .core1_rx_credit(core1_rx_credit),
        .core1_tx_valid(core1_tx_valid),
        .core1_tx_vc(core1_tx_vc),
        .core1_tx_head(core1_tx_head),
        .core1_tx_tail(core1_tx_tail),
        .core1_tx_poison(core1_tx_poison),
        .core1_tx_flit(core1_tx_flit),
        .core1_tx_credit(core1_tx_credit),
        .core1_ready(core1_ready),
        .core1_peer_ready(core1_peer_ready),

        .link_rx_valid(link0_rx_valid),
        .link_rx_vc(link0_rx_vc),
        .link_rx_head(link0_rx_head),
        .link_rx_tail(link0_rx_tail),
        .link_rx_poison(link0_rx_poison),
        .link_rx_flit(link0_rx_flit),
        .link_rx_credit(link0_rx_credit),
        .link_tx_valid(link0_tx_valid),
        .link_tx_vc(link0_tx_vc),
        .link_tx_head(link0_tx_head),
        .link_tx_tail(link0_tx_tail),
        .link_tx_poison(link0_tx_poison),
        .link_tx_flit(link0_tx_flit),
        .link_tx_credit(link0_tx_credit),
        .link_ready(link0_ready),
        .link_peer_ready(link0_peer_ready),

        .meshx_rx_valid(meshx_rx_valid[0]),
        .meshx_rx_vc(meshx_rx_vc[0]),
        .meshx_rx_head(meshx_rx_head[0]),
        .meshx_rx_tail(meshx_rx_tail[0]),
        .meshx_rx_poison(meshx_rx_poison[0]),
        .meshx_rx_flit(meshx_rx_flit[38:0]),
        .meshx_rx_credit(meshx_rx_credit[1:0]),
        .meshx_tx_valid(meshx_tx_valid[0]),
        .meshx_tx_vc(meshx_tx_vc[0]),
        .meshx_tx_head(meshx_tx_head[0]),
        .meshx_tx_tail(meshx_tx_tail[0]),
        .meshx_tx_poison(meshx_tx_poison[0]),
        .meshx_tx_flit(meshx_tx_flit[38:0]),
        .meshx_tx_credit(meshx_tx_credit[1:0]),
        .meshx_ready(meshx_ready[0]),
        .meshx_peer_ready(meshx_peer_ready[0]),

        .meshy_rx_valid(meshy_rx_valid[0]),
        .meshy_rx_vc(meshy_rx_vc[0]),
        .meshy_rx_head(meshy_rx_head[0]),
        .meshy_rx_tail(meshy_rx_tail[0]),
        .meshy_rx_poison(meshy_rx_poison[0]),
        .meshy_rx_flit(meshy_rx_flit[38:0]),
        .meshy_rx_credit(meshy_rx_credit[1:0]),
        .meshy_tx_valid(meshy_tx_valid[0]),
        .meshy_tx_vc(meshy_tx_vc[0]),
        .meshy_tx_head(meshy_tx_head[0]),
        .meshy_tx_tail(meshy_tx_tail[0]),
        .meshy_tx_poison(meshy_tx_poison[0]),
        .meshy_tx_flit(meshy_tx_flit[38:0]),
        .meshy_tx_credit(meshy_tx_credit[1:0]),
        .meshy_ready(meshy_ready[0]),
        .meshy_peer_ready(meshy_peer_ready[0]),

        .mnt_req(mnt_req[0]),
        .mnt_we(mnt_we[0]),
        .mnt_sel(mnt_sel[2:0]),
        .mnt_addr(mnt_addr[7:0]),
        .mnt_wdata(mnt_wdata[15:0]),
        .mnt_ack(mnt_ack[0]),
        .mnt_rdata(mnt_rdata[15:0]),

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
        .bist_fail(bist_fail[9:0]),

        .fault_dead(fault_dead[14:0]),
        .fault_far(fault_far[5:0]),

        .event_corrected(event_corrected[4:0]),
        .event_uncorrectable(event_uncorrectable[4:0]),
        .event_discard(event_discard[4:0]),
        .event_table(event_table[4:0]),

        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(router_scan_in[3:0]),
        .scan_out(router_scan_out[3:0])
    );

    noc_router u_router_10 (
        .clk_noc(clk_noc),
        .rst_n(rst_noc),
        .pos_x(1'b1),
        .pos_y(1'b0),

        .core0_rx_valid(core2_rx_valid),
        .core0_rx_vc(core2_rx_vc),
        .core0_rx_head(core2_rx_head),
        .core0_rx_tail(core2_rx_tail),
        .core0_rx_poison(core2_rx_poison),
        .core0_rx_flit(core2_rx_flit),
        .core0_rx_credit(core2_rx_credit),
        .core0_tx_valid(core2_tx_valid),
        .core0_tx_vc(core2_tx_vc),
        .core0_tx_head(core2_tx_head),
        .core0_tx_tail(core2_tx_tail),
        .core0_tx_poison(core2_tx_poison),
        .core0_tx_flit(core2_tx_flit),
        .core0_tx_credit(core2_tx_credit),
        .core0_ready(core2_ready),
        .core0_peer_ready(core2_peer_ready),

        .core1_rx_valid(core3_rx_valid),
        .core1_rx_vc(core3_rx_vc),
        .core1_rx_head(core3_rx_head),
        .core1_rx_tail(core3_rx_tail),
        .core1_rx_poison(core3_rx_poison),
        .core1_rx_flit(core3_rx_flit),
        .core1_rx_credit(core3_rx_credit),
        .core1_tx_valid(core3_tx_valid),
        .core1_tx_vc(core3_tx_vc),
        .core1_tx_head(core3_tx_head),
        .core1_tx_tail(core3_tx_tail),
        .core1_tx_poison(core3_tx_poison),
        .core1_tx_flit(core3_tx_flit),
        .core1_tx_credit(core3_tx_credit),
        .core1_ready(core3_ready),
        .core1_peer_ready(core3_peer_ready),

        .link_rx_valid(link2_rx_valid),
        .link_rx_vc(link2_rx_vc),
        .link_rx_head(link2_rx_head),
        .link_rx_tail(link2_rx_tail),
        .link_rx_poison(link2_rx_poison),
        .link_rx_flit(link2_rx_flit),
        .link_rx_credit(link2_rx_credit),
        .link_tx_valid(link2_tx_valid),
        .link_tx_vc(link2_tx_vc),
        .link_tx_head(link2_tx_head),
        .link_tx_tail(link2_tx_tail),
        .link_tx_poison(link2_tx_poison),
        .link_tx_flit(link2_tx_flit),
        .link_tx_credit(link2_tx_credit),
        .link_ready(link2_ready),
        .link_peer_ready(link2_peer_ready),

        .meshx_rx_valid(meshx_rx_valid[1]),
        .meshx_rx_vc(meshx_rx_vc[1]),
        .meshx_rx_head(meshx_rx_head[1]),
        .meshx_rx_tail(meshx_rx_tail[1]),
        .meshx_rx_poison(meshx_rx_poison[1]),
        .meshx_rx_flit(meshx_rx_flit[77:39]),
        .meshx_rx_credit(meshx_rx_credit[3:2]),
        .meshx_tx_valid(meshx_tx_valid[1]),
        .meshx_tx_vc(meshx_tx_vc[1]),
        .meshx_tx_head(meshx_tx_head[1]),
        .meshx_tx_tail(meshx_tx_tail[1]),
        .meshx_tx_poison(meshx_tx_poison[1]),
        .meshx_tx_flit(meshx_tx_flit[77:39]),
        .meshx_tx_credit(meshx_tx_credit[3:2]),
        .meshx_ready(meshx_ready[1]),
        .meshx_peer_ready(meshx_peer_ready[1]),

        .meshy_rx_valid(meshy_rx_valid[1]),
        .meshy_rx_vc(meshy_rx_vc[1]),
        .meshy_rx_head(meshy_rx_head[1]),
        .meshy_rx_tail(meshy_rx_tail[1]),
        .meshy_rx_poison(meshy_rx_poison[1]),
        .meshy_rx_flit(meshy_rx_flit[77:39]),
        .meshy_rx_credit(meshy_rx_credit[3:2]),
        .meshy_tx_valid(meshy_tx_valid[1]),
        .meshy_tx_vc(meshy_tx_vc[1]),
        .meshy_tx_head(meshy_tx_head[1]),
        .meshy_tx_tail(meshy_tx_tail[1]),
        .meshy_tx_poison(meshy_tx_poison[1]),
        .meshy_tx_flit(meshy_tx_flit[77:39]),
        .meshy_tx_credit(meshy_tx_credit[3:2]),
        .meshy_ready(meshy_ready[1]),
        .meshy_peer_ready(meshy_peer_ready[1]),

        .mnt_req(mnt_req[1]),
        .mnt_we(mnt_we[1]),
        .mnt_sel(mnt_sel[5:3]),
        .mnt_addr(mnt_addr[15:8]),
        .mnt_wdata(mnt_wdata[31:16]),
        .mnt_ack(mnt_ack[1]),
        .mnt_rdata(mnt_rdata[31:16]),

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
        .bist_fail(bist_fail[19:10]),

        .fault_dead(fault_dead[29:15]),
        .fault_far(fault_far[11:6]),

        .event_corrected(event_corrected[9:5]),
        .event_uncorrectable(event_uncorrectable[9:5]),
        .event_discard(event_discard[9:5]),
        .event_table(event_table[9:5]),

        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(router_scan_in[7:4]),
        .scan_out(router_scan_out[7:4])
    );

    noc_router u_router_01 (
        .clk_noc(clk_noc),
        .rst_n(rst_noc),
        .pos_x(1'b0),
        .pos_y(1'b1),

        .core0_rx_valid(core4_rx_valid),
        .core0_rx_vc(core4_rx_vc),
        .core0_rx_head(core4_rx_head),
        .core0_rx_tail(core4_rx_tail),
        .core0_rx_poison(core4_rx_poison),
        .core0_rx_flit(core4_rx_flit),
        .core0_rx_credit(core4_rx_credit),
        .core0_tx_valid(core4_tx_valid),
        .core0_tx_vc(core4_tx_vc),
        .core0_tx_head(core4_tx_head),
        .core0_tx_tail(core4_tx_tail),
        .core0_tx_poison(core4_tx_poison),
        .core0_tx_flit(core4_tx_flit),
        .core0_tx_credit(core4_tx_credit),
        .core0_ready(core4_ready),
        .core0_peer_ready(core4_peer_ready),

        .core1_rx_valid(core5_rx_valid),
        .core1_rx_vc(core5_rx_vc),
        .core1_rx_head(core5_rx_head),
        .core1_rx_tail(core5_rx_tail),
        .core1_rx_poison(core5_rx_poison),
        .core1_rx_flit(core5_rx_flit),
        .core1_rx_credit(core5_rx_credit),
        .core1_tx_valid(core5_tx_valid),
        .core1_tx_vc(core5_tx_vc),
        .core1_tx_head(core5_tx_head),
        .core1_tx_tail(core5_tx_tail),
        .core1_tx_poison(core5_tx_poison),
        .core1_tx_flit(core5_tx_flit),
        .core1_tx_credit(core5_tx_credit),
        .core1_ready(core5_ready),
        .core1_peer_ready(core5_peer_ready),

        .link_rx_valid(link1_rx_valid),
        .link_rx_vc(link1_rx_vc),
        .link_rx_head(link1_rx_head),
        .link_rx_tail(link1_rx_tail),
        .link_rx_poison(link1_rx_poison),
        .link_rx_flit(link1_rx_flit),
        .link_rx_credit(link1_rx_credit),
        .link_tx_valid(link1_tx_valid),
        .link_tx_vc(link1_tx_vc),
        .link_tx_head(link1_tx_head),
        .link_tx_tail(link1_tx_tail),
        .link_tx_poison(link1_tx_poison),
        .link_tx_flit(link1_tx_flit),
        .link_tx_credit(link1_tx_credit),
        .link_ready(link1_ready),
        .link_peer_ready(link1_peer_ready),

        .meshx_rx_valid(meshx_rx_valid[2]),
        .meshx_rx_vc(meshx_rx_vc[2]),
        .meshx_rx_head(meshx_rx_head[2]),
        .meshx_rx_tail(meshx_rx_tail[2]),
        .meshx_rx_poison(meshx_rx_poison[2]),
        .meshx_rx_flit(meshx_rx_flit[116:78]),
        .meshx_rx_credit(meshx_rx_credit[5:4]),
        .meshx_tx_valid(meshx_tx_valid[2]),
        .meshx_tx_vc(meshx_tx_vc[2]),
        .meshx_tx_head(meshx_tx_head[2]),
        .meshx_tx_tail(meshx_tx_tail[2]),
        .meshx_tx_poison(meshx_tx_poison[2]),
        .meshx_tx_flit(meshx_tx_flit[116:78]),
        .meshx_tx_credit(meshx_tx_credit[5:4]),
        .meshx_ready(meshx_ready[2]),
        .meshx_peer_ready(meshx_peer_ready[2]),

        .meshy_rx_valid(meshy_rx_valid[2]),
        .meshy_rx_vc(meshy_rx_vc[2]),
        .meshy_rx_head(meshy_rx_head[2]),
        .meshy_rx_tail(meshy_rx_tail[2]),
        .meshy_rx_poison(meshy_rx_poison[2]),
        .meshy_rx_flit(meshy_rx_flit[116:78]),
        .meshy_rx_credit(meshy_rx_credit[5:4]),
        .meshy_tx_valid(meshy_tx_valid[2]),
        .meshy_tx_vc(meshy_tx_vc[2]),
        .meshy_tx_head(meshy_tx_head[2]),
        .meshy_tx_tail(meshy_tx_tail[2]),
        .meshy_tx_poison(meshy_tx_poison[2]),
        .meshy_tx_flit(meshy_tx_flit[116:78]),
        .meshy_tx_credit(meshy_tx_credit[5:4]),
        .meshy_ready(meshy_ready[2]),
        .meshy_peer_ready(meshy_peer_ready[2]),

        .mnt_req(mnt_req[2]),
        .mnt_we(mnt_we[2]),
        .mnt_sel(mnt_sel[8:6]),
        .mnt_addr(mnt_addr[23:16]),
        .mnt_wdata(mnt_wdata[47:32]),
        .mnt_ack(mnt_ack[2]),
        .mnt_rdata(mnt_rdata[47:32]),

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
        .bist_fail(bist_fail[29:20]),

        .fault_dead(fault_dead[44:30]),
        .fault_far(fault_far[17:12]),

        .event_corrected(event_corrected[14:10]),
        .event_uncorrectable(event_uncorrectable[14:10]),
        .event_discard(event_discard[14:10]),
        .event_table(event_table[14:10]),

        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(router_scan_in[11:8]),
        .scan_out(router_scan_out[11:8])
    );

    noc_router u_router_11 (
        .clk_noc(clk_noc),
        .rst_n(rst_noc),
        .pos_x(1'b1),
        .pos_y(1'b1),

        .core0_rx_valid(core6_rx_valid),
        .core0_rx_vc(core6_rx_vc),
        .core0_rx_head(core6_rx_head),
        .core0_rx_tail(core6_rx_tail),
        .core0_rx_poison(core6_rx_poison),
        .core0_rx_flit(core6_rx_flit),
        .core0_rx_credit(core6_rx_credit),
        .core0_tx_valid(core6_tx_valid),
        .core0_tx_vc(core6_tx_vc),
        .core0_tx_head(core6_tx_head),
        .core0_tx_tail(core6_tx_tail),
        .core0_tx_poison(core6_tx_poison),
        .core0_tx_flit(core6_tx_flit),
        .core0_tx_credit(core6_tx_credit),
        .core0_ready(core6_ready),
        .core0_peer_ready(core6_peer_ready),

        .core1_rx_valid(core7_rx_valid),
        .core1_rx_vc(core7_rx_vc),
        .core1_rx_head(core7_rx_head),
        .core1_rx_tail(core7_rx_tail),
        .core1_rx_poison(core7_rx_poison),
        .core1_rx_flit(core7_rx_flit),
        .core1_rx_credit(core7_rx_credit),
        .core1_tx_valid(core7_tx_valid),
        .core1_tx_vc(core7_tx_vc),
        .core1_tx_head(core7_tx_head),
        .core1_tx_tail(core7_tx_tail),
        .core1_tx_poison(core7_tx_poison),
        .core1_tx_flit(core7_tx_flit),
        .core1_tx_credit(core7_tx_credit),
        .core1_ready(core7_ready),
        .core1_peer_ready(core7_peer_ready),

        .link_rx_valid(link3_rx_valid),
        .link_rx_vc(link3_rx_vc),
        .link_rx_head(link3_rx_head),
        .link_rx_tail(link3_rx_tail),
        .link_rx_poison(link3_rx_poison),
        .link_rx_flit(link3_rx_flit),
        .link_rx_credit(link3_rx_credit),
        .link_tx_valid(link3_tx_valid),
        .link_tx_vc(link3_tx_vc),
        .link_tx_head(link3_tx_head),
        .link_tx_tail(link3_tx_tail),
        .link_tx_poison(link3_tx_poison),
        .link_tx_flit(link3_tx_flit),
        .link_tx_credit(link3_tx_credit),
        .link_ready(link3_ready),
        .link_peer_ready(link3_peer_ready),

        .meshx_rx_valid(meshx_rx_valid[3]),
        .meshx_rx_vc(meshx_rx_vc[3]),
        .meshx_rx_head(meshx_rx_head[3]),
        .meshx_rx_tail(meshx_rx_tail[3]),
        .meshx_rx_poison(meshx_rx_poison[3]),
        .meshx_rx_flit(meshx_rx_flit[155:117]),
        .meshx_rx_credit(meshx_rx_credit[7:6]),
        .meshx_tx_valid(meshx_tx_valid[3]),
        .meshx_tx_vc(meshx_tx_vc[3]),
        .meshx_tx_head(meshx_tx_head[3]),
        .meshx_tx_tail(meshx_tx_tail[3]),
        .meshx_tx_poison(meshx_tx_poison[3]),
        .meshx_tx_flit(meshx_tx_flit[155:117]),
        .meshx_tx_credit(meshx_tx_credit[7:6]),
        .meshx_ready(meshx_ready[3]),
        .meshx_peer_ready(meshx_peer_ready[3]),

        .meshy_rx_valid(meshy_rx_valid[3]),
        .meshy_rx_vc(meshy_rx_vc[3]),
        .meshy_rx_head(meshy_rx_head[3]),
        .meshy_rx_tail(meshy_rx_tail[3]),
        .meshy_rx_poison(meshy_rx_poison[3]),
        .meshy_rx_flit(meshy_rx_flit[155:117]),
        .meshy_rx_credit(meshy_rx_credit[7:6]),
        .meshy_tx_valid(meshy_tx_valid[3]),
        .meshy_tx_vc(meshy_tx_vc[3]),
        .meshy_tx_head(meshy_tx_head[3]),
        .meshy_tx_tail(meshy_tx_tail[3]),
        .meshy_tx_poison(meshy_tx_poison[3]),
        .meshy_tx_flit(meshy_tx_flit[155:117]),
        .meshy_tx_credit(meshy_tx_credit[7:6]),
        .meshy_ready(meshy_ready[3]),
        .meshy_peer_ready(meshy_peer_ready[3]),

        .mnt_req(mnt_req[3]),
        .mnt_we(mnt_we[3]),
        .mnt_sel(mnt_sel[11:9]),
        .mnt_addr(mnt_addr[31:24]),
        .mnt_wdata(mnt_wdata[63:48]),
        .mnt_ack(mnt_ack[3]),
        .mnt_rdata(mnt_rdata[63:48]),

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
        .bist_fail(bist_fail[39:30]),

        .fault_dead(fault_dead[59:45]),
        .fault_far(fault_far[23:18]),

        .event_corrected(event_corrected[19:15]),
        .event_uncorrectable(event_uncorrectable[19:15]),
        .event_discard(event_discard[19:15]),
        .event_table(event_table[19:15]),

        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(router_scan_in[15:12]),
        .scan_out(router_scan_out[15:12])
    );

    // Mesh links
    noc_mesh_stage u_mesh_h0 (
        .clk(clk_noc),
        .rst_n(rst_noc),
        .test_mode(test_mode),

        .a_tx_valid(meshx_tx_valid[0]),
        .a_tx_vc(meshx_tx_vc[0]),
        .a_tx_head(meshx_tx_head[0]),
        .a_tx_tail(meshx_tx_tail[0]),
        .a_tx_poison(meshx_tx_poison[0]),
        .a_tx_flit(meshx_tx_flit[38:0]),
        .a_rx_credit(meshx_rx_credit[1:0]),
        .a_ready(meshx_ready[0]),
        .a_rx_valid(meshx_rx_valid[0]),
        .a_rx_vc(meshx_rx_vc[0]),
        .a_rx_head(meshx_rx_head[0]),
        .a_rx_tail(meshx_rx_tail[0]),
        .a_rx_poison(meshx_rx_poison[0]),
        .a_rx_flit(meshx_rx_flit[38:0]),
        .a_tx_credit(meshx_tx_credit[1:0]),
        .a_peer_ready(meshx_peer_ready[0]),

        .b_tx_valid(meshx_tx_valid[1]),
        .b_tx_vc(meshx_tx_vc[1]),
        .b_tx_head(meshx_tx_head[1]),
        .b_tx_tail(meshx_tx_tail[1]),
        .b_tx_poison(meshx_tx_poison[1]),
        .b_tx_flit(meshx_tx_flit[77:39]),
        .b_rx_credit(meshx_rx_credit[3:2]),
        .b_ready(meshx_ready[1]),
        .b_rx_valid(meshx_rx_valid[1]),
        .b_rx_vc(meshx_rx_vc[1]),
        .b_rx_head(meshx_rx_head[1]),
        .b_rx_tail(meshx_rx_tail[1]),
        .b_rx_poison(meshx_rx_poison[1]),
        .b_rx_flit(meshx_rx_flit[77:39]),
        .b_tx_credit(meshx_tx_credit[3:2]),
        .b_peer_ready(meshx_peer_ready[1]),

        .error_ab(link_error[0]),
        .error_ba(link_error[1])
    );

    noc_mesh_stage u_mesh_h1 (
        .clk(clk_noc),
        .rst_n(rst_noc),
        .test_mode(test_mode),

        .a_tx_valid(meshx_tx_valid[2]),
        .a_tx_vc(meshx_tx_vc[2]),
        .a_tx_head(meshx_tx_head[2]),
        .a_tx_tail(meshx_tx_tail[2]),
        .a_tx_poison(meshx_tx_poison[2]),
        .a_tx_flit(meshx_tx_flit[116:78]),
        .a_rx_credit(meshx_rx_credit[5:4]),
        .a_ready(meshx_ready[2]),
        .a_rx_valid(meshx_rx_valid[2]),
        .a_rx_vc(meshx_rx_vc[2]),
        .a_rx_head(meshx_rx_head[2]),
        .a_rx_tail(meshx_rx_tail[2]),
        .a_rx_poison(meshx_rx_poison[2]),
        .a_rx_flit(meshx_rx_flit[116:78]),
        .a_tx_credit(meshx_tx_credit[5:4]),
        .a_peer_ready(meshx_peer_ready[2]),

        .b_tx_valid(meshx_tx_valid[3]),
        .b_tx_vc(meshx_tx_vc[3]),
        .b_tx_head(meshx_tx_head[3]),
        .b_tx_tail(meshx_tx_tail[3]),
        .b_tx_poison(meshx_tx_poison[3]),
        .b_tx_flit(meshx_tx_flit[155:117]),
        .b_rx_credit(meshx_rx_credit[7:6]),
        .b_ready(meshx_ready[3]),
        .b_rx_valid(meshx_rx_valid[3]),
        .b_rx_vc(meshx_rx_vc[3]),
        .b_rx_head(meshx_rx_head[3]),
        .b_rx_tail(meshx_rx_tail[3]),
        .b_rx_poison(meshx_rx_poison[3]),
        .b_rx_flit(meshx_rx_flit[155:117]),
        .b_tx_credit(meshx_tx_credit[7:6]),
        .b_peer_ready(meshx_peer_ready[3]),

        .error_ab(link_error[2]),
        .error_ba(link_error[3])
    );

    noc_mesh_stage u_mesh_v0 (
        .clk(clk_noc),
        .rst_n(rst_noc),
        .test_mode(test_mode),

        .a_tx_valid(meshy_tx_valid[0]),
        .a_tx_vc(meshy_tx_vc[0]),
        .a_tx_head(meshy_tx_head[0]),
        .a_tx_tail(meshy_tx_tail[0]),
        .a_tx_poison(meshy_tx_poison[0]),
        .a_tx_flit(meshy_tx_flit[38:0]),
        .a_rx_credit(meshy_rx_credit[1:0]),
        .a_ready(meshy_ready[0]),
        .a_rx_valid(meshy_rx_valid[0]),
        .a_rx_vc(meshy_rx_vc[0]),
        .a_rx_head(meshy_rx_head[0]),
        .a_rx_tail(meshy_rx_tail[0]),
        .a_rx_poison(meshy_rx_poison[0]),
        .a_rx_flit(meshy_rx_flit[38:0]),
        .a_tx_credit(meshy_tx_credit[1:0]),
        .a_peer_ready(meshy_peer_ready[0]),

        .b_tx_valid(meshy_tx_valid[2]),
        .b_tx_vc(meshy_tx_vc[2]),
        .b_tx_head(meshy_tx_head[2]),
        .b_tx_tail(meshy_tx_tail[2]),
        .b_tx_poison(meshy_tx_poison[2]),
        .b_tx_flit(meshy_tx_flit[116:78]),
        .b_rx_credit(meshy_rx_credit[5:4]),
        .b_ready(meshy_ready[2]),
        .b_rx_valid(meshy_rx_valid[2]),
        .b_rx_vc(meshy_rx_vc[2]),
        .b_rx_head(meshy_rx_head[2]),
        .b_rx_tail(meshy_rx_tail[2]),
        .b_rx_poison(meshy_rx_poison[2]),
        .b_rx_flit(meshy_rx_flit[116:78]),
        .b_tx_credit(meshy_tx_credit[5:4]),
        .b_peer_ready(meshy_peer_ready[2]),

        .error_ab(link_error[4]),
        .error_ba(link_error[5])
    );

    noc_mesh_stage u_mesh_v1 (
        .clk(clk_noc),
        .rst_n(rst_noc),
        .test_mode(test_mode),

        .a_tx_valid(meshy_tx_valid[1]),
        .a_tx_vc(meshy_tx_vc[1]),
        .a_tx_head(meshy_tx_head[1]),
        .a_tx_tail(meshy_tx_tail[1]),
        .a_tx_poison(meshy_tx_poison[1]),
        .a_tx_flit(meshy_tx_flit[77:39]),
        .a_rx_credit(meshy_rx_credit[3:2]),
        .a_ready(meshy_ready[1]),
        .a_rx_valid(meshy_rx_valid[1]),
        .a_rx_vc(meshy_rx_vc[1]),
        .a_rx_head(meshy_rx_head[1]),
        .a_rx_tail(meshy_rx_tail[1]),
        .a_rx_poison(meshy_rx_poison[1]),
        .a_rx_flit(meshy_rx_flit[77:39]),
        .a_tx_credit(meshy_tx_credit[3:2]),
        .a_peer_ready(meshy_peer_ready[1]),

        .b_tx_valid(meshy_tx_valid[3]),
        .b_tx_vc(meshy_tx_vc[3]),
        .b_tx_head(meshy_tx_head[3]),
        .b_tx_tail(meshy_tx_tail[3]),
        .b_tx_poison(meshy_tx_poison[3]),
        .b_tx_flit(meshy_tx_flit[155:117]),
        .b_rx_credit(meshy_rx_credit[7:6]),
        .b_ready(meshy_ready[3]),
        .b_rx_valid(meshy_rx_valid[3]),
        .b_rx_vc(meshy_rx_vc[3]),
        .b_rx_head(meshy_rx_head[3]),
        .b_rx_tail(meshy_rx_tail[3]),
        .b_rx_poison(meshy_rx_poison[3]),
        .b_rx_flit(meshy_rx_flit[155:117]),
        .b_tx_credit(meshy_tx_credit[7:6]),
        .b_peer_ready(meshy_peer_ready[3]),

        .error_ab(link_error[6]),
        .error_ba(link_error[7])
    );

    // Fault map and heartbeat monitors
    assign heartbeat_pins = {link3_heartbeat, link2_heartbeat, link1_heartbeat, link0_heartbeat,
                             core7_heartbeat, core6_heartbeat, core5_heartbeat, core4_heartbeat,
                             core3_heartbeat, core2_heartbeat, core1_heartbeat, core0_heartbeat};

    genvar h;
    generate
        for (h = 0; h < 12; h = h + 1) begin : g_heartbeat
            localparam [4:0] PORT = HEARTBEAT_PORT[5*h +: 5];

            noc_heartbeat u_monitor (
                .clk(clk_noc),
                .rst_n(rst_noc),
                .enable(heartbeat_enable),
                .limit(heartbeat_limit),
                .clear(dead_set[PORT] | dead_clear[PORT]),
                .heartbeat(heartbeat_pins[h]),
                .expired(heartbeat_expired[h])
            );
        end
    endgenerate

    assign expired_by_port = {2'b00, heartbeat_expired[11], heartbeat_expired[7:6],
                              2'b00, heartbeat_expired[9], heartbeat_expired[5:4],
                              2'b00, heartbeat_expired[10], heartbeat_expired[3:2],
                              2'b00, heartbeat_expired[8], heartbeat_expired[1:0]};

    noc_fault_map u_fault_map (
        .clk(clk_noc),
        .rst_n(rst_noc),
        .dead_set(dead_set),
        .dead_clear(dead_clear),
        .heartbeat_expired(expired_by_port),
        .link_error(link_error),
        .threshold(threshold),
        .dead(dead),
        .port_marked(port_marked),
        .link_error_count(link_error_count),
        .fault_dead(fault_dead),
        .fault_far(fault_far)
    );

    // Event counters
    noc_event_counters u_events (
        .clk(clk_noc),
        .rst_n(rst_noc),
        .test_mode(test_mode),
        .event_corrected(event_corrected),
        .event_uncorrectable(event_uncorrectable),
        .event_discard(event_discard),
        .event_table(event_table),
        .read_index(event_index),
        .read_data(event_data)
    );

    // Route tables
    noc_table_engine u_table_engine (
        .clk(clk_noc),
        .rst_n(rst_noc),
        .scrub_enable(scrub_enable),
        .hold(bist_busy),
        .idle(engine_idle),

        .access_start(table_start),
        .access_we(table_we),
        .access_raw(table_raw),
        .access_router(table_router),
        .access_sel(table_sel),
        .access_addr(table_addr),
        .access_wdata(table_wdata),
        .access_done(table_done),
        .access_rdata(table_rdata),

        .mnt_req(mnt_req),
        .mnt_we(mnt_we),
        .mnt_sel(mnt_sel),
        .mnt_addr(mnt_addr),
        .mnt_wdata(mnt_wdata),
        .mnt_ack(mnt_ack),
        .mnt_rdata(mnt_rdata),

        .scrub_passes(scrub_passes),
        .scrub_corrected(scrub_corrected),
        .scrub_uncorrectable(scrub_uncorrectable)
    );

    noc_bist_ctrl u_bist (
        .clk(clk_noc),
        .rst_n(rst_noc),
        .start(bist_start),
        .engine_idle(engine_idle),
        .busy(bist_busy),
        .done(bist_done),
        .fail(bist_failed),
        .fail_tables(bist_fail_tables),
        .finished(bist_finished),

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
        .bist_fail(bist_fail)
    );

    // Configuration port and registers
    noc_cfg_port u_cfg_port (
        .clk_cfg(clk_cfg),
        .rst_cfg_n(rst_cfg),
        .clk_noc(clk_noc),
        .rst_noc_n(rst_noc),
        .test_mode(test_mode),

        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .cfg_irq(cfg_irq),

        .access_start(access_start),
        .access_we(access_we),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_done(access_done),
        .access_rdata(access_rdata),
        .irq(irq)
    );

    noc_top_registers u_registers (
        .clk(clk_noc),
        .rst_n(rst_noc),

        .access_start(access_start),
        .access_we(access_we),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_done(access_done),
        .access_rdata(access_rdata),

        .scrub_enable(scrub_enable),
        .heartbeat_enable(heartbeat_enable),
        .threshold(threshold),
        .heartbeat_limit(heartbeat_limit),
        .dead_set(dead_set),
        .dead_clear(dead_clear),
        .bist_start(bist_start),
        .irq(irq),

        .table_start(table_start),
        .table_we(table_we),
        .table_raw(table_raw),
        .table_router(table_router),
        .table_sel(table_sel),
        .table_addr(table_addr),
        .table_wdata(table_wdata),
        .table_done(table_done),
        .table_rdata(table_rdata),

        .event_index(event_index),
        .event_data(event_data),

        .dead(dead),
        .port_marked(port_marked),
        .link_error_count(link_error_count),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_fail(bist_failed),
        .bist_fail_tables(bist_fail_tables),
        .bist_finished(bist_finished),
        .scrub_passes(scrub_passes),
        .scrub_corrected(scrub_corrected),
        .scrub_uncorrectable(scrub_uncorrectable)
    );

    // Scan chains 0 to 3 run through the routers in index order, with a
    // lockup latch at each join. Chain 4 (clk_cfg) holds only top flops,
    // which the flow stitches in, so its output is tied low here.
    assign router_scan_in[3:0] = scan_in[3:0];

    genvar j;
    genvar c;
    generate
        for (j = 1; j < 4; j = j + 1) begin : g_scan_join
            for (c = 0; c < 4; c = c + 1) begin : g_chain
                noc_lockup u_lockup (
                    .clk(clk_noc),
                    .d(router_scan_out[4*(j-1) + c]),
                    .q(router_scan_in[4*j + c])
                );
            end
        end
    endgenerate

    assign scan_out = {1'b0, router_scan_out[15:12]};

endmodule
