// Route-table lookup of one input port, E2 to E4.
// A head's destination is on SRAM port A at E2, and E3 registers the read data
// straight from the macro beside the port-B write of the same edge. E4 takes
// the written word when port B wrote the same entry, corrects it, and hands
// the codeword and its unusable flag to the head's buffer entry.
module noc_route_lookup #(
    parameter DEPTH = 5
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   hold,

    input  wire                   start,
    input  wire                   start_vc,
    input  wire [DEPTH-1:0]       start_slot,
    input  wire [7:0]             start_address,

    input  wire                   write_now,
    input  wire [7:0]             write_address,
    input  wire [15:0]            write_data,

    input  wire [15:0]            sram_dout,
    output reg  [15:0]            sram_data,

    output wire                   store_enable,
    output wire                   store_vc,
    output wire [DEPTH-1:0]       store_slot,
    output wire [15:0]            store_route,
    output wire                   store_unusable,
    output wire                   table_error
);

    // E2
    wire                   e2_valid;
    wire                   e2_vc;
    wire [DEPTH-1:0]       e2_slot;
    reg  [7:0]             e2_address;

    noc_tmr_reg #(
        .WIDTH(DEPTH + 2)
    ) u_e2 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({start && !hold, start_vc, start_slot}),
        .q({e2_valid, e2_vc, e2_slot})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            e2_address <= 8'd0;
        else
            e2_address <= start_address;
    end

    // E3, with no logic in front of the SRAM data
    wire                   e3_valid;
    wire                   e3_vc;
    wire [DEPTH-1:0]       e3_slot;
    wire                   e3_bypass;
    reg  [15:0]            e3_written;

    noc_tmr_reg #(
        .WIDTH(DEPTH + 3)
    ) u_e3 (
        .clk(clk),
        .rst_n(rst_n),
        .enable(1'b1),
        .d({e2_valid && !hold, e2_vc, e2_slot, write_now && (write_address == e2_address)}),
        .q({e3_valid, e3_vc, e3_slot, e3_bypass})
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_data  <= 16'd0;
            e3_written <= 16'd0;
        end else begin
            sram_data  <= sram_dout;
            e3_written <= write_data;
        end
    end

    // E4
    wire [15:0] entry;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  syndrome;
    wire        corrected;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        uncorrectable;

    noc_secded16_dec u_check (
        .codeword(e3_bypass ? e3_written : sram_data),
        .corrected(entry),
        .syndrome(syndrome),
        .error_corrected(corrected),
        .error_uncorrectable(uncorrectable)
    );

    assign store_enable   = e3_valid && !hold;
    assign store_vc       = e3_vc;
    assign store_slot    = e3_slot;
    assign store_route    = entry;
    assign store_unusable = uncorrectable || !entry[10];
    assign table_error    = store_enable && uncorrectable;

endmodule
