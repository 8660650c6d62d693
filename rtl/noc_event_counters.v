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
    reg  [31:0]  selected;

    integer n;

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

    // Registered read port
    always @(*) begin
        selected = 32'd0;
        for (n = 0; n < 20; n = n + 1) begin
            if (read_index == n[4:0])
                selected = counts[32*n +: 32];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 32'd0;
        else
            read_data <= selected;
    end

endmodule
