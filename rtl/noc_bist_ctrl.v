// March C- controller for the 20 route-table SRAMs, broadcast to the BIST
// ports of all four routers. A run first drains the table engine, raises
// bist_en, and after a few idle cycles tests port A and then port B, each on
// an all-ones and then an all-zeros background, so the tables end all zeros.
// The start, phase, enable and done flags are triplicated and the address
// counters always run to their end. An upset can spoil a result but cannot
// hold the routers in BIST.
module noc_bist_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        engine_idle,
    output wire        busy,
    output wire        done,
    output reg         fail,
    output reg  [19:0] fail_tables,
    output reg         finished,

    output wire        bist_en,
    output reg         bist_a_men,
    output reg         bist_a_wen,
    output reg         bist_a_ren,
    output reg  [7:0]  bist_a_addr,
    output reg         bist_a_data,
    output reg         bist_b_men,
    output reg         bist_b_wen,
    output reg         bist_b_ren,
    output reg  [7:0]  bist_b_addr,
    output reg         bist_b_data,
    input  wire [39:0] bist_fail
);

    localparam [2:0] PHASE_IDLE   = 3'd0;
    localparam [2:0] PHASE_DRAIN  = 3'd1;
    localparam [2:0] PHASE_ENTER  = 3'd2;
    localparam [2:0] PHASE_RUN    = 3'd3;
    localparam [2:0] PHASE_SETTLE = 3'd4;
    localparam [2:0] PHASE_LEAVE  = 3'd5;

    wire       start_q;
    wire [2:0] phase;
    reg  [2:0] next_phase;
    reg        next_enable;
    reg        next_done;
    reg  [2:0] wait_count;
    reg        port_b;
    reg        zeros_pass;
    reg  [2:0] element;
    reg        step;
    reg  [7:0] address;
    reg  [39:0] fail_q;
    wire [19:0] table_failed;

    // Triplicated start, phase, enable and done
    noc_tmr_reg #(
        .WIDTH(1)
    ) u_start (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d(start),
        .q(start_q)
    );

    noc_tmr_reg #(
        .WIDTH(5)
    ) u_state (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({next_done, next_enable, next_phase}),
        .q({done, bist_en, phase})
    );

    assign busy = (phase != PHASE_IDLE);

    // March position
    wire single_op    = (element == 3'd0) || (element == 3'd5);
    wire element_step = single_op || step;
    wire last_address = (address == 8'hff);
    wire last_command = port_b && zeros_pass && (element == 3'd5) && last_address;
    wire wait_over    = (wait_count == 3'd0);

    // Phase sequence
    always @(*) begin
        next_phase  = phase;
        next_enable = bist_en;
        next_done   = done;
        case (phase)
            PHASE_IDLE: begin
                if (start_q) begin
                    next_phase = PHASE_DRAIN;
                    next_done  = 1'b0;
                end
            end
            PHASE_DRAIN: begin
                if (engine_idle) begin
                    next_phase  = PHASE_ENTER;
                    next_enable = 1'b1;
                end
            end
            PHASE_ENTER: begin
                if (wait_over)
                    next_phase = PHASE_RUN;
            end
            PHASE_RUN: begin
                if (last_command)
                    next_phase = PHASE_SETTLE;
            end
            PHASE_SETTLE: begin
                if (wait_over) begin
                    next_phase  = PHASE_LEAVE;
                    next_enable = 1'b0;
                end
            end
            PHASE_LEAVE: begin
                if (wait_over) begin
                    next_phase = PHASE_IDLE;
                    next_done  = 1'b1;
                end
            end
            default: begin
                next_phase  = PHASE_IDLE;
                next_enable = 1'b0;
            end
        endcase
    end

    // Idle cycles around each bist_en change
    // Seven cycles cover the router's two-cycle switch of the SRAM pins, its
    // three-cycle read compare, and the two cycles after bist_en falls in
    // which a table access would be dropped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wait_count <= 3'd7;
        else if (next_phase != phase)
            wait_count <= 3'd7;
        else if (!wait_over)
            wait_count <= wait_count - 3'd1;
    end

    // March C- counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_b     <= 1'b0;
            zeros_pass <= 1'b0;
            element    <= 3'd0;
            step       <= 1'b0;
            address    <= 8'd0;
        end else if (phase == PHASE_DRAIN) begin
            port_b     <= 1'b0;
            zeros_pass <= 1'b0;
            element    <= 3'd0;
            step       <= 1'b0;
            address    <= 8'd0;
        end else if (phase == PHASE_RUN) begin
            if (!element_step) begin
                step <= 1'b1;
            end else begin
                step <= 1'b0;
                if (last_address) begin
                    address <= 8'd0;
                    if (element == 3'd5) begin
                        element    <= 3'd0;
                        zeros_pass <= !zeros_pass;
                        if (zeros_pass)
                            port_b <= 1'b1;
                    end else begin
                        element <= element + 3'd1;
                    end
                end else begin
                    address <= address + 8'd1;
                end
            end
        end
    end

    // Command of the current step
    // March elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
    wire       is_write = (element == 3'd0) || (!single_op && step);
    wire       value    = is_write ? (element == 3'd1 || element == 3'd3) :
                                     (element == 3'd2 || element == 3'd4);
    wire       data     = value ^ !zeros_pass;
    wire [7:0] word     = (element == 3'd3 || element == 3'd4) ? ~address : address;
    wire       running  = (phase == PHASE_RUN);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_a_men  <= 1'b0;
            bist_a_wen  <= 1'b0;
            bist_a_ren  <= 1'b0;
            bist_a_addr <= 8'd0;
            bist_a_data <= 1'b0;
            bist_b_men  <= 1'b0;
            bist_b_wen  <= 1'b0;
            bist_b_ren  <= 1'b0;
            bist_b_addr <= 8'd0;
            bist_b_data <= 1'b0;
        end else begin
            bist_a_men  <= running && !port_b;
            bist_a_wen  <= running && !port_b && is_write;
            bist_a_ren  <= running && !port_b && !is_write;
            bist_a_addr <= word;
            bist_a_data <= data;
            bist_b_men  <= running && port_b;
            bist_b_wen  <= running && port_b && is_write;
            bist_b_ren  <= running && port_b && !is_write;
            bist_b_addr <= word;
            bist_b_data <= data;
        end
    end

    // Results
    genvar g;
    generate
        for (g = 0; g < 20; g = g + 1) begin : g_table
            assign table_failed[g] = fail_q[2*g] | fail_q[2*g+1];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q      <= 40'd0;
            fail_tables <= 20'd0;
            fail        <= 1'b0;
            finished    <= 1'b0;
        end else begin
            fail_q   <= bist_fail;
            finished <= (phase == PHASE_LEAVE) && wait_over;
            if ((phase == PHASE_SETTLE) && wait_over) begin
                fail_tables <= table_failed;
                fail        <= |fail_q;
            end
        end
    end

endmodule
