// Register map of the configuration port on the clk_noc side. An access is
// decoded in the cycle that it starts, executed in the next, and its read
// data is registered in the third. A table access is passed to the table
// engine instead, and finishes when the engine reports it done.
module noc_top_registers (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        access_start,
    input  wire        access_we,
    input  wire [15:0] access_addr,
    input  wire [31:0] access_wdata,
    output reg         access_done,
    output reg  [31:0] access_rdata,

    output reg         scrub_enable,
    output reg         heartbeat_enable,
    output reg  [7:0]  threshold,
    output reg  [23:0] heartbeat_limit,
    output reg  [19:0] dead_set,
    output reg  [19:0] dead_clear,
    output reg         bist_start,
    output reg         irq,

    output reg         table_start,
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
    localparam [2:0] STATE_READ    = 3'd2;
    localparam [2:0] STATE_TABLE   = 3'd3;

    reg  [2:0] state;
    reg  [3:0] kind;
    reg  [2:0] link_index;
    reg  [2:0] irq_status;
    reg  [2:0] irq_enable;
    reg  [3:0] decoded_kind;
    reg        decoded_raw;
    reg  [4:0] decoded_table;
    reg  [4:0] table_location;

    wire [7:0] page    = access_addr[15:8];
    wire       writing = (state == STATE_EXECUTE) && access_we;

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

    // Access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            kind         <= KIND_NONE;
            link_index   <= 3'd0;
            event_index  <= 5'd0;
            table_start  <= 1'b0;
            table_we     <= 1'b0;
            table_raw    <= 1'b0;
            table_router <= 2'd0;
            table_sel    <= 3'd0;
            table_addr   <= 8'd0;
            table_wdata  <= 16'd0;
            access_done  <= 1'b0;
            access_rdata <= 32'd0;
        end else begin
            table_start <= 1'b0;
            access_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (access_start) begin
                        state        <= STATE_EXECUTE;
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
                end
                STATE_EXECUTE: begin
                    if (kind == KIND_TABLE) begin
                        state       <= STATE_TABLE;
                        table_start <= 1'b1;
                    end else begin
                        state <= STATE_READ;
                    end
                end
                STATE_READ: begin
                    state       <= STATE_IDLE;
                    access_done <= 1'b1;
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
                default: begin
                    if (table_done) begin
                        state        <= STATE_IDLE;
                        access_done  <= 1'b1;
                        access_rdata <= {16'd0, table_rdata};
                    end
                end
            endcase
        end
    end

    // Writable registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_enable     <= 1'b0;
            heartbeat_enable <= 1'b0;
            irq_enable       <= 3'd0;
            threshold        <= 8'd4;
            heartbeat_limit  <= 24'd4096;
        end else if (writing) begin
            if (kind == KIND_CONTROL) begin
                scrub_enable     <= access_wdata[0];
                heartbeat_enable <= access_wdata[1];
            end
            if (kind == KIND_IRQ_EN)
                irq_enable <= access_wdata[2:0];
            if (kind == KIND_THRESH)
                threshold <= access_wdata[7:0];
            if (kind == KIND_HB_LIMIT)
                heartbeat_limit <= access_wdata[23:0];
        end
    end

    // Write strobes and interrupt status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dead_set   <= 20'd0;
            dead_clear <= 20'd0;
            bist_start <= 1'b0;
            irq_status <= 3'd0;
            irq        <= 1'b0;
        end else begin
            dead_set   <= (writing && kind == KIND_DEAD_SET) ? access_wdata[19:0] : 20'd0;
            dead_clear <= (writing && kind == KIND_DEAD_CLR) ? access_wdata[19:0] : 20'd0;
            bist_start <= writing && (kind == KIND_BIST) && access_wdata[0] && !bist_busy;
            if (writing && kind == KIND_IRQ_STAT)
                irq_status <= (irq_status & ~access_wdata[2:0]) |
                              {scrub_uncorrectable, bist_finished, port_marked};
            else
                irq_status <= irq_status | {scrub_uncorrectable, bist_finished, port_marked};
            irq <= |(irq_status & irq_enable);
        end
    end

endmodule
