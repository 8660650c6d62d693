// Register map of the configuration port on the clk_noc side. An access is
// decoded in the cycle that it starts and executed in the next, or passed to
// the table engine. Read data passes the event counters' two stages, is
// registered once, and the access is done in the cycle after that. The access
// state and the settings that steer the network are triplicated.
module noc_top_registers (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        access_start,
    input  wire        access_we,
    input  wire [15:0] access_addr,
    input  wire [31:0] access_wdata,
    output wire        access_done,
    output reg  [31:0] access_rdata,

    output wire        scrub_enable,
    output wire        heartbeat_enable,
    output wire [7:0]  threshold,
    output wire [23:0] heartbeat_limit,
    output wire [19:0] dead_set,
    output wire [19:0] dead_clear,
    output wire        bist_start,
    output reg         irq,

    output wire        table_start,
    output reg         table_we,
    output reg         table_raw,
    output reg  [1:0]  table_router,
    output reg  [2:0]  table_sel,
    output reg  [7:0]  table_addr,
    output reg  [15:0] table_wdata,
    input  wire        table_done,
    input  wire [15:0] table_rdata,

    output reg  [4:0]  event_index,
    input  wire [31:0] event_data,

    input  wire [19:0] dead,
    input  wire        port_marked,
    input  wire [63:0] link_error_count,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [19:0] bist_fail_tables,
    input  wire        bist_finished,
    input  wire [15:0] scrub_passes,
    input  wire [15:0] scrub_corrected,
    input  wire        scrub_uncorrectable
);

    localparam [31:0] CHIP_ID = 32'h4E4F4301;

    localparam [3:0] KIND_NONE     = 4'd0;
    localparam [3:0] KIND_ID       = 4'd1;
    localparam [3:0] KIND_CONTROL  = 4'd2;
    localparam [3:0] KIND_BIST     = 4'd3;
    localparam [3:0] KIND_IRQ_STAT = 4'd4;
    localparam [3:0] KIND_IRQ_EN   = 4'd5;
    localparam [3:0] KIND_THRESH   = 4'd6;
    localparam [3:0] KIND_HB_LIMIT = 4'd7;
    localparam [3:0] KIND_SCRUB    = 4'd8;
    localparam [3:0] KIND_DEAD     = 4'd9;
    localparam [3:0] KIND_DEAD_SET = 4'd10;
    localparam [3:0] KIND_DEAD_CLR = 4'd11;
    localparam [3:0] KIND_BISTFAIL = 4'd12;
    localparam [3:0] KIND_LINKERR  = 4'd13;
    localparam [3:0] KIND_EVENTS   = 4'd14;
    localparam [3:0] KIND_TABLE    = 4'd15;

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_EXECUTE = 3'd1;
    localparam [2:0] STATE_SELECT  = 3'd2;
    localparam [2:0] STATE_READ    = 3'd3;
    localparam [2:0] STATE_TABLE   = 3'd4;
    localparam [2:0] STATE_DONE    = 3'd5;

    wire [2:0]  state;
    reg  [2:0]  next_state;
    reg  [3:0]  kind;
    reg  [2:0]  link_index;
    reg  [2:0]  irq_status;
    wire [2:0]  irq_enable;
    reg  [19:0] set_strobe;
    reg  [19:0] clear_strobe;
    reg         bist_strobe;
    reg  [3:0]  decoded_kind;
    reg         decoded_raw;
    reg  [4:0]  decoded_table;
    reg  [4:0]  table_location;

    wire [7:0]  page    = access_addr[15:8];
    wire        writing = (state == STATE_EXECUTE) && access_we;

    // Address decode
    always @(*) begin
        decoded_kind  = KIND_NONE;
        decoded_raw   = 1'b0;
        decoded_table = 5'd0;
        case (access_addr)
            16'h0000: decoded_kind = KIND_ID;
            16'h0001: decoded_kind = KIND_CONTROL;
            16'h0002: decoded_kind = KIND_BIST;
            16'h0003: decoded_kind = KIND_IRQ_STAT;
            16'h0004: decoded_kind = KIND_IRQ_EN;
            16'h0005: decoded_kind = KIND_THRESH;
            16'h0006: decoded_kind = KIND_HB_LIMIT;
            16'h0007: decoded_kind = KIND_SCRUB;
            16'h0010: decoded_kind = KIND_DEAD;
            16'h0011: decoded_kind = KIND_DEAD_SET;
            16'h0012: decoded_kind = KIND_DEAD_CLR;
            16'h0013: decoded_kind = KIND_BISTFAIL;
            default: begin
                if (access_addr[15:3] == 13'h0004) begin
                    decoded_kind = KIND_LINKERR;
                end else if (access_addr[15:5] == 11'h002 && access_addr[4:0] < 5'd20) begin
                    decoded_kind = KIND_EVENTS;
                end else if (page >= 8'h10 && page <= 8'h23) begin
                    decoded_kind  = KIND_TABLE;
                    decoded_table = page[4:0] - 5'h10;
                end else if (page >= 8'h30 && page <= 8'h43) begin
                    decoded_kind  = KIND_TABLE;
                    decoded_raw   = 1'b1;
                    decoded_table = page[4:0] - 5'h10;
                end
            end
        endcase
    end

    // Router and input port of each table
    always @(*) begin
        case (decoded_table)
            5'd0:    table_location = {2'd0, 3'd0};
            5'd1:    table_location = {2'd0, 3'd1};
            5'd2:    table_location = {2'd0, 3'd2};
            5'd3:    table_location = {2'd0, 3'd3};
            5'd4:    table_location = {2'd0, 3'd4};
            5'd5:    table_location = {2'd1, 3'd0};
            5'd6:    table_location = {2'd1, 3'd1};
            5'd7:    table_location = {2'd1, 3'd2};
            5'd8:    table_location = {2'd1, 3'd3};
            5'd9:    table_location = {2'd1, 3'd4};
            5'd10:   table_location = {2'd2, 3'd0};
            5'd11:   table_location = {2'd2, 3'd1};
            5'd12:   table_location = {2'd2, 3'd2};
            5'd13:   table_location = {2'd2, 3'd3};
            5'd14:   table_location = {2'd2, 3'd4};
            5'd15:   table_location = {2'd3, 3'd0};
            5'd16:   table_location = {2'd3, 3'd1};
            5'd17:   table_location = {2'd3, 3'd2};
            5'd18:   table_location = {2'd3, 3'd3};
            default: table_location = {2'd3, 3'd4};
        endcase
    end

    // Access sequence, triplicated
    always @(*) begin
        next_state = state;
        case (state)
            STATE_IDLE: begin
                if (access_start)
                    next_state = STATE_EXECUTE;
            end
            STATE_EXECUTE: next_state = (kind == KIND_TABLE) ? STATE_TABLE : STATE_SELECT;
            STATE_SELECT:  next_state = STATE_READ;
            STATE_READ:    next_state = STATE_DONE;
            STATE_TABLE: begin
                if (table_done)
                    next_state = STATE_DONE;
            end
            default:       next_state = STATE_IDLE;
        endcase
    end

    noc_tmr_reg #(
        .WIDTH(3)
    ) u_state (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(next_state),
        .q(state)
    );

    assign access_done = (state == STATE_DONE);
    assign table_start = (state == STATE_EXECUTE) && (kind == KIND_TABLE);

    // Access fields and read data
    // The read data is loaded once per access and held until the next one,
    // because the configuration port samples it in clk_cfg.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind         <= KIND_NONE;
            link_index   <= 3'd0;
            event_index  <= 5'd0;
            table_we     <= 1'b0;
            table_raw    <= 1'b0;
            table_router <= 2'd0;
            table_sel    <= 3'd0;
            table_addr   <= 8'd0;
            table_wdata  <= 16'd0;
            access_rdata <= 32'd0;
        end else begin
            if (state == STATE_IDLE && access_start) begin
                kind         <= decoded_kind;
                link_index   <= access_addr[2:0];
                event_index  <= access_addr[4:0];
                table_we     <= access_we;
                table_raw    <= decoded_raw;
                table_router <= table_location[4:3];
                table_sel    <= table_location[2:0];
                table_addr   <= access_addr[7:0];
                table_wdata  <= access_wdata[15:0];
            end
            if (state == STATE_READ) begin
                case (kind)
                    KIND_ID:       access_rdata <= CHIP_ID;
                    KIND_CONTROL:  access_rdata <= {30'd0, heartbeat_enable, scrub_enable};
                    KIND_BIST:     access_rdata <= {29'd0, bist_fail, bist_done, bist_busy};
                    KIND_IRQ_STAT: access_rdata <= {29'd0, irq_status};
                    KIND_IRQ_EN:   access_rdata <= {29'd0, irq_enable};
                    KIND_THRESH:   access_rdata <= {24'd0, threshold};
                    KIND_HB_LIMIT: access_rdata <= {8'd0, heartbeat_limit};
                    KIND_SCRUB:    access_rdata <= {scrub_corrected, scrub_passes};
                    KIND_DEAD:     access_rdata <= {12'd0, dead};
                    KIND_BISTFAIL: access_rdata <= {12'd0, bist_fail_tables};
                    KIND_LINKERR:  access_rdata <= {24'd0, link_error_count[8*link_index +: 8]};
                    KIND_EVENTS:   access_rdata <= event_data;
                    default:       access_rdata <= 32'd0;
                endcase
            end
            if (state == STATE_TABLE && table_done)
                access_rdata <= {16'd0, table_rdata};
        end
    end

    // Settings, triplicated
    // Each copy reloads the vote in every cycle that it is not written, so an
    // upset lasts one cycle and cannot pile up with a later one.
    noc_tmr_reg #(
        .WIDTH(2)
    ) u_control (
        .clk(clk),
        .rst_n(rst_n),
        .enable(writing && kind == KIND_CONTROL),
        .d(access_wdata[1:0]),
        .q({heartbeat_enable, scrub_enable})
    );

    noc_tmr_reg #(
        .WIDTH(3)
    ) u_irq_enable (
        .clk(clk),
        .rst_n(rst_n),
        .enable(writing && kind == KIND_IRQ_EN),
        .d(access_wdata[2:0]),
        .q(irq_enable)
    );

    noc_tmr_reg #(
        .WIDTH(8),
        .RESET_VALUE(8'd4)
    ) u_threshold (
        .clk(clk),
        .rst_n(rst_n),
        .enable(writing && kind == KIND_THRESH),
        .d(access_wdata[7:0]),
        .q(threshold)
    );

    noc_tmr_reg #(
        .WIDTH(24),
        .RESET_VALUE(24'd4096)
    ) u_heartbeat_limit (
        .clk(clk),
        .rst_n(rst_n),
        .enable(writing && kind == KIND_HB_LIMIT),
        .d(access_wdata[23:0]),
        .q(heartbeat_limit)
    );

    // Write strobes and interrupt status
    // A strobe register acts only in the cycle after its write, which the
    // voted state marks, so an upset in it cannot revive a port or start BIST.
    wire strobe_cycle = (state == STATE_SELECT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_strobe   <= 20'd0;
            clear_strobe <= 20'd0;
            bist_strobe  <= 1'b0;
            irq_status   <= 3'd0;
            irq          <= 1'b0;
        end else begin
            set_strobe   <= (writing && kind == KIND_DEAD_SET) ? access_wdata[19:0] : 20'd0;
            clear_strobe <= (writing && kind == KIND_DEAD_CLR) ? access_wdata[19:0] : 20'd0;
            bist_strobe  <= writing && (kind == KIND_BIST) && access_wdata[0] && !bist_busy;
            if (writing && kind == KIND_IRQ_STAT)
                irq_status <= (irq_status & ~access_wdata[2:0]) |
                              {scrub_uncorrectable, bist_finished, port_marked};
            else
                irq_status <= irq_status | {scrub_uncorrectable, bist_finished, port_marked};
            irq <= |(irq_status & irq_enable);
        end
    end

    assign dead_set   = set_strobe & {20{strobe_cycle}};
    assign dead_clear = clear_strobe & {20{strobe_cycle}};
    assign bist_start = bist_strobe && strobe_cycle;

endmodule
