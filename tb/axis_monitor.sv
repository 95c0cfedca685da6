// ============================================================================
// axis_monitor.sv : AXI4-Stream master protocol monitor
// ============================================================================

`timescale 1ns/1ps

module axis_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] tdata,
    input  logic        tvalid,
    input  logic        tready
);

    int unsigned errors  = 0;
    int unsigned beats   = 0;
    int unsigned stalls  = 0;
    bit          held    = 1'b0;
    logic [63:0] held_data = '0;
    int          edges   = 0;
    bit          active  = 1'b0;
    bit          settled = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0.1f ns axis: %s", $realtime, message);
    endtask

    // A reset while clk is stopped is seen here, not at a clock edge
    always @(negedge rst_n)
        edges = 0;

    // The core takes transfers from the second rising edge after rst_n rises.
    // A register that starts in reset sees no falling reset edge in
    // simulation, so nothing is judged before one clock edge in reset.
    always @(posedge clk) begin
        active  = rst_n && edges == 2;
        edges   = !rst_n ? 0 : (edges < 2 ? edges + 1 : 2);
        if (!active) begin
            if (settled && tvalid !== 1'b0)
                fail($sformatf("TVALID is %b while the core is in reset", tvalid));
            held    = 1'b0;
            settled = settled || !rst_n;
        end else begin

            // Known levels
            if ($isunknown(tvalid))
                fail("TVALID unknown");
            if (tvalid === 1'b1 && $isunknown(tdata))
                fail($sformatf("TDATA unknown in a valid beat: %h", tdata));
            if ($isunknown(tready))
                fail("TREADY unknown");

            // Beat held until its handshake
            if (held) begin
                if (tvalid !== 1'b1)
                    fail($sformatf("TVALID dropped before the handshake of beat %h", held_data));
                else if (tdata !== held_data)
                    fail($sformatf("TDATA changed from %h to %h before the handshake", held_data, tdata));
            end

            if (tvalid === 1'b1 && tready === 1'b1)
                beats++;
            if (tvalid === 1'b1 && tready !== 1'b1)
                stalls++;
            held      = tvalid === 1'b1 && tready !== 1'b1;
            held_data = tdata;
        end
    end

endmodule
