// Configuration port between clk_cfg and clk_noc. The clk_cfg side captures
// an access from the pins into held registers and raises a request level,
// which the clk_noc side synchronizes, copies the held fields, runs the
// access and answers with an acknowledge level and held read data. Both
// levels return to low before the next access. A reset of either side alone
// leaves the other waiting or repeating an access, and never half done.
module noc_cfg_port (
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
    input  wire        clk_noc,
    input  wire        rst_noc_n,
    input  wire        test_mode,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,
    output wire        cfg_irq,

    output reg         access_start,
    output reg         access_we,
    output reg  [15:0] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata,
    input  wire        irq
);

    localparam [1:0] CFG_IDLE    = 2'd0;
    localparam [1:0] CFG_REQUEST = 2'd1;
    localparam [1:0] CFG_RESPOND = 2'd2;

    localparam [1:0] NOC_IDLE = 2'd0;
    localparam [1:0] NOC_BUSY = 2'd1;
    localparam [1:0] NOC_ACK  = 2'd2;

    // clk_cfg side
    reg  [1:0]  cfg_state;
    reg         req_q;
    reg         request;
    reg         held_we;
    reg  [15:0] held_addr;
    reg  [31:0] held_wdata;
    wire        ack_seen;
    wire        clk_held;
    wire        clk_response;

    // clk_noc side
    reg  [1:0]  noc_state;
    reg         acknowledge;
    reg  [31:0] response;
    wire        request_seen;
    wire        clk_capture;
    wire        clk_answer;

    // Access capture on clk_cfg
    // Address, data and write flag are taken from the pins straight into the
    // held registers, once, in the cycle after req_q rises. The master keeps
    // them stable while cfg_req is high, and they need no pin register.
    wire capture = (cfg_state == CFG_IDLE) && req_q && !ack_seen;
    wire respond = (cfg_state == CFG_REQUEST) && ack_seen;

    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n)
            req_q <= 1'b0;
        else
            req_q <= cfg_req;
    end

    noc_clock_gate u_gate_held (
        .clk(clk_cfg),
        .enable(capture),
        .test_mode(test_mode),
        .gated_clk(clk_held)
    );

    always @(posedge clk_held) begin
        held_we    <= cfg_we;
        held_addr  <= cfg_addr;
        held_wdata <= cfg_wdata;
    end

    // Handshake on clk_cfg
    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            cfg_state <= CFG_IDLE;
            request   <= 1'b0;
            cfg_ack   <= 1'b0;
        end else begin
            case (cfg_state)
                CFG_IDLE: begin
                    if (capture) begin
                        cfg_state <= CFG_REQUEST;
                        request   <= 1'b1;
                    end
                end
                CFG_REQUEST: begin
                    if (respond) begin
                        cfg_state <= CFG_RESPOND;
                        request   <= 1'b0;
                        cfg_ack   <= 1'b1;
                    end
                end
                default: begin
                    if (!req_q && !ack_seen) begin
                        cfg_state <= CFG_IDLE;
                        cfg_ack   <= 1'b0;
                    end
                end
            endcase
        end
    end

    noc_clock_gate u_gate_response (
        .clk(clk_cfg),
        .enable(respond),
        .test_mode(test_mode),
        .gated_clk(clk_response)
    );

    always @(posedge clk_response or negedge rst_cfg_n) begin
        if (!rst_cfg_n)
            cfg_rdata <= 32'd0;
        else
            cfg_rdata <= response;
    end

    noc_sync2 u_sync_ack (
        .clk(clk_cfg),
        .rst_n(rst_cfg_n),
        .d(acknowledge),
        .q(ack_seen)
    );

    noc_sync2 u_sync_irq (
        .clk(clk_cfg),
        .rst_n(rst_cfg_n),
        .d(irq),
        .q(cfg_irq)
    );

    // Request on clk_noc
    noc_sync2 u_sync_request (
        .clk(clk_noc),
        .rst_n(rst_noc_n),
        .d(request),
        .q(request_seen)
    );

    wire start = (noc_state == NOC_IDLE) && request_seen;

    noc_clock_gate u_gate_capture (
        .clk(clk_noc),
        .enable(start),
        .test_mode(test_mode),
        .gated_clk(clk_capture)
    );

    always @(posedge clk_capture) begin
        access_we    <= held_we;
        access_addr  <= held_addr;
        access_wdata <= held_wdata;
    end

    always @(posedge clk_noc or negedge rst_noc_n) begin
        if (!rst_noc_n) begin
            noc_state    <= NOC_IDLE;
            access_start <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            access_start <= start;
            case (noc_state)
                NOC_IDLE: begin
                    if (start)
                        noc_state <= NOC_BUSY;
                end
                NOC_BUSY: begin
                    if (access_done) begin
                        noc_state   <= NOC_ACK;
                        acknowledge <= 1'b1;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        noc_state   <= NOC_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read data, held while the acknowledge crosses
    noc_clock_gate u_gate_answer (
        .clk(clk_noc),
        .enable(access_done),
        .test_mode(test_mode),
        .gated_clk(clk_answer)
    );

    always @(posedge clk_answer) begin
        response <= access_rdata;
    end

endmodule
