// Heartbeat timeout monitor of one core or link controller
module noc_heartbeat (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire [23:0] limit,
    input  wire        clear,
    input  wire        heartbeat,
    output wire        expired
);

    reg        heartbeat_q;
    reg        heartbeat_last;
    reg [23:0] count;

    wire toggled = heartbeat_q ^ heartbeat_last;
    wire reached = (count >= limit);

    // Pin register and toggle detect
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heartbeat_q    <= 1'b0;
            heartbeat_last <= 1'b0;
        end else begin
            heartbeat_q    <= heartbeat;
            heartbeat_last <= heartbeat_q;
        end
    end

    // Cycles since the last toggle, held at the limit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= 24'd0;
        else if (!enable || clear || toggled)
            count <= 24'd0;
        else if (!reached)
            count <= count + 24'd1;
    end

    assign expired = enable && reached;

endmodule
