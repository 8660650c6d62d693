// Configuration port between clk_cfg and clk_noc. The clk_cfg side captures
// an access from the pins into held registers and raises a request level,
// which the clk_noc side synchronizes before it copies the held fields, runs
// the access and answers with an acknowledge level and held read data. Both
// levels return to low before the next access. The clk_noc half is
// triplicated, and the clk_cfg half is single.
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

    output wire        access_start,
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

    localparam [2:0] NOC_IDLE  = 3'd0;
    localparam [2:0] NOC_START = 3'd1;
    localparam [2:0] NOC_BUSY  = 3'd2;
    localparam [2:0] NOC_DROP  = 3'd3;
    localparam [2:0] NOC_ACK   = 3'd4;

    // clk_cfg side
    reg  [1:0]  cfg_state;
    reg  [1:0]  next_cfg_state;
    reg         req_q;
    reg         req_confirm;
    reg         ack_cleared;
    reg         request;
    reg         held_we;
    reg  [15:0] held_addr;
    reg  [31:0] held_wdata;
    wire        ack_seen;
    wire        clk_held;
    wire        clk_response;

    // clk_noc side
    wire [2:0]  noc_state;
    reg  [2:0]  next_noc_state;
    reg         acknowledge;
    reg  [31:0] response;
    wire [2:0]  request_copies;
    wire        request_seen;
    wire        clk_capture;
    wire        clk_answer;

    // Access capture on clk_cfg
    // Address, data and write flag are taken from the pins straight into the
    // held registers, once, when the request has been sampled high on two
    // edges. The master keeps them stable while cfg_req is high. The second
    // sample keeps a one-cycle upset of req_q from starting an access.
    wire capture = (cfg_state == CFG_IDLE) && req_q && req_confirm && !ack_seen;

    // An acknowledge counts only after it has been seen low in this request,
    // so a stray pulse that arrives with the request cannot answer it.
    wire respond = (cfg_state == CFG_REQUEST) && ack_seen && ack_cleared;

    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            req_q       <= 1'b0;
            req_confirm <= 1'b0;
        end else begin
            req_q       <= cfg_req;
            req_confirm <= req_q;
        end
    end

    noc_clock_gate u_gate_held (
        .clk(clk_cfg),
        .enable(capture),
        .test_mode(test_mode),
        .gated_clk(clk_held)
    );

    always @(posedge clk_held) begin
        held_addr  <= cfg_addr;
        held_wdata <= cfg_wdata;
    end

    // The write flag is cleared once the access is answered, so that an
    // upset that raises the request again repeats it as a read.
    always @(posedge clk_cfg) begin
        if (capture)
            held_we <= cfg_we;
        else if (respond)
            held_we <= 1'b0;
    end

    // Handshake on clk_cfg
    // request and cfg_ack are decoded from the next state in every cycle, so
    // an upset in either lasts one cycle.
    always @(*) begin
        next_cfg_state = cfg_state;
        case (cfg_state)
            CFG_IDLE: begin
                if (capture)
                    next_cfg_state = CFG_REQUEST;
            end
            CFG_REQUEST: begin
                if (respond)
                    next_cfg_state = CFG_RESPOND;
            end
            default: begin
                if (!req_q && !ack_seen)
                    next_cfg_state = CFG_IDLE;
            end
        endcase
    end

    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            cfg_state   <= CFG_IDLE;
            request     <= 1'b0;
            cfg_ack     <= 1'b0;
            ack_cleared <= 1'b0;
        end else begin
            cfg_state   <= next_cfg_state;
            request     <= (next_cfg_state == CFG_REQUEST);
            cfg_ack     <= (next_cfg_state == CFG_RESPOND);
            ack_cleared <= (cfg_state == CFG_REQUEST) && (ack_cleared || !ack_seen);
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

    // Request on clk_noc, three synchronizers voted
    noc_sync2 u_sync_request_a (
        .clk(clk_noc),
        .rst_n(rst_noc_n),
        .d(request),
        .q(request_copies[0])
    );

    noc_sync2 u_sync_request_b (
        .clk(clk_noc),
        .rst_n(rst_noc_n),
        .d(request),
        .q(request_copies[1])
    );

    noc_sync2 u_sync_request_c (
        .clk(clk_noc),
        .rst_n(rst_noc_n),
        .d(request),
        .q(request_copies[2])
    );

    noc_vote #(
        .WIDTH(1)
    ) u_vote_request (
        .a(request_copies[0]),
        .b(request_copies[1]),
        .c(request_copies[2]),
        .y(request_seen)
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

    // Access state on clk_noc, triplicated
    // A request that falls before the access is done (rst_cfg_n, or an early
    // acknowledge in clk_cfg) lets the access finish without an acknowledge.
    always @(*) begin
        case (noc_state)
            NOC_IDLE:  next_noc_state = request_seen ? NOC_START : NOC_IDLE;
            NOC_START: next_noc_state = request_seen ? NOC_BUSY : NOC_DROP;
            NOC_BUSY: begin
                if (access_done)
                    next_noc_state = request_seen ? NOC_ACK : NOC_IDLE;
                else
                    next_noc_state = request_seen ? NOC_BUSY : NOC_DROP;
            end
            NOC_DROP:  next_noc_state = access_done ? NOC_IDLE : NOC_DROP;
            NOC_ACK:   next_noc_state = request_seen ? NOC_ACK : NOC_IDLE;
            default:   next_noc_state = NOC_IDLE;
        endcase
    end

    noc_tmr_reg #(
        .WIDTH(3)
    ) u_state (
        .clk(clk_noc),
        .rst_n(rst_noc_n),
        .enable(1'b1),
        .d(next_noc_state),
        .q(noc_state)
    );

    assign access_start = (noc_state == NOC_START);

    // The acknowledge crosses to clk_cfg from one flop, never from a voter,
    // and is decoded from the next state in every cycle.
    always @(posedge clk_noc or negedge rst_noc_n) begin
        if (!rst_noc_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= (next_noc_state == NOC_ACK);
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
