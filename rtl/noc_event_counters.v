// Saturating event counters of the 20 router ports
module noc_event_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [19:0] event_corrected,
    input  wire [19:0] event_uncorrectable,
    input  wire [19:0] event_discard,
    input  wire [19:0] event_table,
    input  wire [4:0]  read_index,
    output reg  [31:0] read_data
);

    reg  [19:0]  corrected_q;
    reg  [19:0]  uncorrectable_q;
    reg  [19:0]  discard_q;
    reg  [19:0]  table_q;
    wire [639:0] counts;
    wire [127:0] router_data;

    // Boundary registers of the router event pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_q     <= 20'd0;
            uncorrectable_q <= 20'd0;
            discard_q       <= 20'd0;
            table_q         <= 20'd0;
        end else begin
            corrected_q     <= event_corrected;
            uncorrectable_q <= event_uncorrectable;
            discard_q       <= event_discard;
            table_q         <= event_table;
        end
    end

    // Counters of each port behind one clock gate
    genvar g;
    genvar k;
    generate
        for (g = 0; g < 20; g = g + 1) begin : g_port
            wire [3:0]  pulse = {table_q[g], discard_q[g], uncorrectable_q[g], corrected_q[g]};
            wire        clk_port;
            wire [31:0] count;

            noc_clock_gate u_gate (
                .clk(clk),
                .enable(|pulse),
                .test_mode(test_mode),
                .gated_clk(clk_port)
            );

            for (k = 0; k < 4; k = k + 1) begin : g_kind
                reg [7:0] value;

                always @(posedge clk_port or negedge rst_n) begin
                    if (!rst_n)
                        value <= 8'd0;
                    else if (pulse[k] && value != 8'hff)
                        value <= value + 8'd1;
                end

                assign count[8*k +: 8] = value;
            end

            assign counts[32*g +: 32] = count;
        end
    endgenerate

    // Read port in two stages
    // The first stage sits beside each router's counters and keeps only the
    // counter that read_index names, so the second stage is an OR of four
    // words. A read therefore takes two cycles from read_index.
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_router
            reg [31:0] selected;
            reg [31:0] held;

            integer n;

            always @(*) begin
                selected = 32'd0;
                for (n = 5 * r; n < 5 * r + 5; n = n + 1) begin
                    if (read_index == n[4:0])
                        selected = counts[32*n +: 32];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    held <= 32'd0;
                else
                    held <= selected;
            end

            assign router_data[32*r +: 32] = held;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else
            read_data <= router_data[31:0] | router_data[63:32] | router_data[95:64] | router_data[127:96];
    end

endmodule
