// Router pins in trace order

`define UPSET_PORT_INPUTS(path, port) \
    path.port``_rx_valid, path.port``_rx_vc, path.port``_rx_head, path.port``_rx_tail, \
    path.port``_rx_poison, path.port``_rx_flit, path.port``_tx_credit, path.port``_peer_ready

`define UPSET_PORT_OUTPUTS(path, port) \
    path.port``_rx_credit, path.port``_tx_valid, path.port``_tx_vc, path.port``_tx_head, \
    path.port``_tx_tail, path.port``_tx_poison, path.port``_tx_flit, path.port``_ready

`define UPSET_INPUTS(path) { \
    `UPSET_PORT_INPUTS(path, core0), `UPSET_PORT_INPUTS(path, core1), \
    `UPSET_PORT_INPUTS(path, link), `UPSET_PORT_INPUTS(path, meshx), \
    `UPSET_PORT_INPUTS(path, meshy), \
    path.rst_n, path.pos_x, path.pos_y, \
    path.mnt_req, path.mnt_we, path.mnt_sel, path.mnt_addr, path.mnt_wdata, \
    path.bist_en, \
    path.bist_a_men, path.bist_a_wen, path.bist_a_ren, path.bist_a_addr, path.bist_a_data, \
    path.bist_b_men, path.bist_b_wen, path.bist_b_ren, path.bist_b_addr, path.bist_b_data, \
    path.fault_dead, path.fault_far, path.scan_en, path.test_mode, path.scan_in }

`define UPSET_OUTPUTS(path) { \
    `UPSET_PORT_OUTPUTS(path, core0), `UPSET_PORT_OUTPUTS(path, core1), \
    `UPSET_PORT_OUTPUTS(path, link), `UPSET_PORT_OUTPUTS(path, meshx), \
    `UPSET_PORT_OUTPUTS(path, meshy), \
    path.mnt_ack, path.mnt_rdata, path.bist_fail, \
    path.event_corrected, path.event_uncorrectable, path.event_discard, path.event_table, \
    path.scan_out }

`define UPSET_INPUT_BITS 319
`define UPSET_OUTPUT_BITS 286
