// Route-table access and scrub engine on the maintenance ports of the four
// routers. With scrub enabled it reads one entry per router in every cycle,
// in lockstep on all four, and writes an entry with a single error back
// corrected. A configuration access stops the scrub reads, waits until every
// request in flight has been acknowledged and every write-back made, and is
// then sent alone to its router. Each router keeps a queue of the tags of its
// outstanding requests, since acknowledges return in order.
module noc_table_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scrub_enable,
    input  wire        hold,
    output wire        idle,

    input  wire        access_start,
    input  wire        access_we,
    input  wire        access_raw,
    input  wire [1:0]  access_router,
    input  wire [2:0]  access_sel,
    input  wire [7:0]  access_addr,
    input  wire [15:0] access_wdata,
    output reg         access_done,
    output reg  [15:0] access_rdata,

    output wire [3:0]  mnt_req,
    output wire [3:0]  mnt_we,
    output wire [11:0] mnt_sel,
    output wire [31:0] mnt_addr,
    output wire [63:0] mnt_wdata,
    input  wire [3:0]  mnt_ack,
    input  wire [63:0] mnt_rdata,

    output reg  [15:0] scrub_passes,
    output reg  [15:0] scrub_corrected,
    output reg         scrub_uncorrectable
);

    localparam [1:0] ACCESS_IDLE  = 2'd0;
    localparam [1:0] ACCESS_DRAIN = 2'd1;
    localparam [1:0] ACCESS_WAIT  = 2'd2;

    reg  [1:0]  access_state;
    reg  [2:0]  scrub_sel;
    reg  [7:0]  scrub_addr;
    wire [15:0] access_encoded;
    wire [15:0] access_codeword;
    wire [3:0]  writeback;
    wire [3:0]  uncorrectable;
    wire        pass_end;
    wire [3:0]  queue_empty;
    wire [3:0]  queue_high;
    wire [3:0]  access_response;
    wire [63:0] response_data;

    // Issue conditions
    wire drained      = (&queue_empty) && !(|writeback);
    wire scrub_issue  = scrub_enable && !hold && (access_state == ACCESS_IDLE) &&
                        !(|writeback) && !(|queue_high);
    wire access_issue = (access_state == ACCESS_DRAIN) && drained && !hold;

    assign idle = drained;

    noc_secded16_enc u_encode (
        .data(access_wdata[10:0]),
        .codeword(access_encoded)
    );

    assign access_codeword = access_raw ? access_wdata : access_encoded;

    // Configuration access
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            access_done  <= 1'b0;
            access_rdata <= 16'd0;
        end else begin
            access_done <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (access_start)
                        access_state <= ACCESS_DRAIN;
                end
                ACCESS_DRAIN: begin
                    if (access_issue)
                        access_state <= ACCESS_WAIT;
                end
                default: begin
                    if (|access_response) begin
                        access_state <= ACCESS_IDLE;
                        access_done  <= 1'b1;
                        access_rdata <= response_data[16*access_router +: 16];
                    end
                end
            endcase
        end
    end

    // Scrub position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_sel  <= 3'd0;
            scrub_addr <= 8'd0;
        end else if (scrub_issue) begin
            scrub_addr <= scrub_addr + 8'd1;
            if (scrub_addr == 8'hff) begin
                if (scrub_sel == 3'd4)
                    scrub_sel <= 3'd0;
                else
                    scrub_sel <= scrub_sel + 3'd1;
            end
        end
    end

    // Passes, corrected and uncorrectable entries
    // A pass is counted when the result of its last entry returns, together
    // with any correction of that entry. The routers run in lockstep, so the
    // result of router 0 stands for all four.
    wire [2:0]  corrections = {2'b00, writeback[0]} + {2'b00, writeback[1]} +
                              {2'b00, writeback[2]} + {2'b00, writeback[3]};
    wire [16:0] corrected_sum = {1'b0, scrub_corrected} + {14'd0, corrections};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_passes        <= 16'd0;
            scrub_corrected     <= 16'd0;
            scrub_uncorrectable <= 1'b0;
        end else begin
            if (pass_end && scrub_passes != 16'hffff)
                scrub_passes <= scrub_passes + 16'd1;
            scrub_corrected     <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
            scrub_uncorrectable <= |uncorrectable;
        end
    end

    // Per-router request, tag queue and response
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_router
            wire [27:0] fields;
            reg         ack_q;
            reg  [15:0] rdata_q;
            reg  [103:0] tags;
            reg  [2:0]  write_ptr;
            reg  [2:0]  read_ptr;
            reg  [3:0]  count;
            reg         result_valid;
            reg         result_single;
            reg         result_double;
            reg  [2:0]  result_sel;
            reg  [7:0]  result_addr;
            reg  [15:0] result_data;
            wire [15:0] corrected;
            wire        single;
            wire        double;

            localparam [1:0] INDEX = r;

            integer i;

            // Tag: scrub read, configuration access, table, entry
            wire        access_here = access_issue && (access_router == INDEX);
            wire        issue_here  = writeback[r] || access_here || scrub_issue;
            wire [12:0] tag_in      = writeback[r] ? {2'b00, result_sel, result_addr} :
                                      access_here  ? {2'b01, access_sel, access_addr} :
                                                     {2'b10, scrub_sel, scrub_addr};
            wire [12:0] tag_out     = tags[13*read_ptr +: 13];
            wire        pop         = ack_q && (count != 4'd0);

            assign writeback[r]       = result_valid && result_single;
            assign uncorrectable[r]   = result_valid && result_double;
            assign queue_empty[r]     = (count == 4'd0);
            assign queue_high[r]      = (count >= 4'd7);
            assign access_response[r] = pop && tag_out[11];
            assign response_data[16*r +: 16] = rdata_q;

            if (r == 0) begin : g_pass
                assign pass_end = result_valid && (result_sel == 3'd4) && (result_addr == 8'hff);
            end

            // Request to this router, triplicated
            // Each router has its own group so that the flow can place it at
            // that router's maintenance pins. A false request would bring an
            // acknowledge without a tag and send every later write-back to the
            // wrong entry.
            wire        we_next     = writeback[r] || (access_here && access_we);
            wire [15:0] wdata_next  = writeback[r] ? result_data : access_codeword;

            noc_tmr_reg #(
                .WIDTH(1)
            ) u_request (
                .clk(clk),
                .rst_n(rst_n),
                .enable(1'b1),
                .d(issue_here),
                .q(mnt_req[r])
            );

            noc_tmr_reg #(
                .WIDTH(28)
            ) u_fields (
                .clk(clk),
                .rst_n(rst_n),
                .enable(issue_here),
                .d({we_next, tag_in[10:0], wdata_next}),
                .q(fields)
            );

            assign mnt_we[r]              = fields[27];
            assign mnt_sel[3*r +: 3]      = fields[26:24];
            assign mnt_addr[8*r +: 8]     = fields[23:16];
            assign mnt_wdata[16*r +: 16]  = fields[15:0];

            // Tag queue
            always @(posedge clk) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (issue_here && write_ptr == i[2:0])
                        tags[13*i +: 13] <= tag_in;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_ptr <= 3'd0;
                    read_ptr  <= 3'd0;
                    count     <= 4'd0;
                end else begin
                    if (issue_here)
                        write_ptr <= write_ptr + 3'd1;
                    if (pop)
                        read_ptr <= read_ptr + 3'd1;
                    count <= count + {3'd0, issue_here} - {3'd0, pop};
                end
            end

            // Boundary registers of the acknowledge
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ack_q   <= 1'b0;
                    rdata_q <= 16'd0;
                end else begin
                    ack_q   <= mnt_ack[r];
                    rdata_q <= mnt_rdata[16*r +: 16];
                end
            end

            // Scrub result
            /* verilator lint_off PINCONNECTEMPTY */
            noc_secded16_dec u_check (
                .codeword(rdata_q),
                .corrected(corrected),
                .syndrome(),
                .error_corrected(single),
                .error_uncorrectable(double)
            );
            /* verilator lint_on PINCONNECTEMPTY */

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    result_valid  <= 1'b0;
                    result_single <= 1'b0;
                    result_double <= 1'b0;
                    result_sel    <= 3'd0;
                    result_addr   <= 8'd0;
                    result_data   <= 16'd0;
                end else begin
                    result_valid <= pop && tag_out[12];
                    if (pop) begin
                        result_single <= single;
                        result_double <= double;
                        result_sel    <= tag_out[10:8];
                        result_addr   <= tag_out[7:0];
                        result_data   <= corrected;
                    end
                end
            end
        end
    endgenerate

endmodule
