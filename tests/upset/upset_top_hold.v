// One or two copies of the top's settings held at a wrong value through a replay
`timescale 1ns / 1ps

module upset_top_hold;

    integer copies;

    // Heartbeats on with both limits at 0 would mark every mesh, core and link
    // port dead at once, so a copy that the voters failed to mask shows at the
    // pins within a few cycles.
    initial begin
        if (!$value$plusargs("hold_copies=%d", copies))
            copies = 1;
        force upset_top_replay.dut.\u_registers.u_control.u_copy_a .q = 2'b10;
        force upset_top_replay.dut.\u_registers.u_threshold.u_copy_a .q = 8'd0;
        force upset_top_replay.dut.\u_registers.u_heartbeat_limit.u_copy_a .q = 24'd0;
        if (copies > 1) begin
            force upset_top_replay.dut.\u_registers.u_control.u_copy_b .q = 2'b10;
            force upset_top_replay.dut.\u_registers.u_threshold.u_copy_b .q = 8'd0;
            force upset_top_replay.dut.\u_registers.u_heartbeat_limit.u_copy_b .q = 24'd0;
        end
        $display("UPSET HOLD CONTROL, THRESH and HB_LIMIT held wrong in %0d copies", copies);
    end

endmodule
