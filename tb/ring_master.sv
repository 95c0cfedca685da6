// ============================================================================
// ring_master.sv : configuration ring frame master
// ============================================================================

`timescale 1ns/1ps

module ring_master #(
    parameter int NODES = 1
) (
    input  logic       ring_clk,
    output logic [7:0] ring_in_data,
    output logic       ring_in_frame,
    input  logic [7:0] ring_out_data,
    input  logic       ring_out_frame
);

    localparam logic [7:0] ADDRESS_COMMIT = 8'h0F;
    localparam logic [7:0] ADDRESS_STATUS = 8'h10;
    localparam logic [7:0] ADDRESS_SNAP   = 8'h11;

    localparam int DO_TRANSFER = 0;
    localparam int DO_PAIR     = 1;
    localparam int DO_WRITE    = 2;
    localparam int DO_READ     = 3;
    localparam int DO_CLEAR    = 4;

    int unsigned errors  = 0;
    int unsigned frames  = 0;
    int unsigned rejects = 0;
    bit          verbose = 1'b0;
    bit          judged  = 1'b1;

    real         ring_period_ns = 25.0;
    logic [23:0] returned [$];
    realtime     returned_time [$];
    int          receive_count = 3;
    logic [23:0] receive_frame = '0;
    realtime     receive_time  = 0;

    initial begin
        ring_in_data  = 8'h00;
        ring_in_frame = 1'b0;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0.1f ns ring: %s", $realtime, message);
    endtask

    // Returning frames
    always @(posedge ring_clk) begin
        if (ring_out_frame === 1'b1) begin
            receive_frame = {ring_out_data, 16'h0000};
            receive_count = 1;
            receive_time  = $realtime;
        end else if (receive_count < 3) begin
            receive_frame[23 - 8 * receive_count -: 8] = ring_out_data;
            receive_count = receive_count + 1;
            if (receive_count == 3) begin
                returned.push_back(receive_frame);
                returned_time.push_back(receive_time);
            end
        end
    end

    // ========================================================================
    // Requests, served one at a time by a single process. Each call site of a
    // task gets its own copy of the task in Verilator, so callers only post a
    // request and wait.
    // ========================================================================

    int          request_kind    = 0;
    int          request_node    = 0;
    int          request_bit     = 0;
    logic [23:0] request_first   = '0;
    logic [23:0] request_second  = '0;
    int          requests_posted = 0;
    int          requests_served = 0;
    bit          request_open    = 1'b0;
    logic [23:0] answer_first    = '0;
    logic [23:0] answer_second   = '0;
    bit          answer_back     = 1'b0;

    task automatic post(input int kind, input int node, input logic [23:0] first, input logic [23:0] second,
                        input int bit_index);
        wait (!request_open);
        request_open   = 1'b1;
        request_kind   = kind;
        request_node   = node;
        request_first  = first;
        request_second = second;
        request_bit    = bit_index;
        requests_posted++;

        // The wait names no local variable, so that every copy of this task
        // shares one trigger. A local in it gave each call site a trigger of
        // its own, which the simulator then checked in every time step.
        wait (requests_served == requests_posted);
        request_open = 1'b0;
    endtask

    initial begin
        forever begin
            wait (requests_posted != requests_served);
            case (request_kind)
                DO_TRANSFER:
                    serve_transfer(request_first, answer_first, answer_back);
                DO_PAIR:
                    serve_pair(request_first, request_second, answer_first, answer_second, answer_back);
                DO_WRITE:
                    serve_write(request_node, request_first[15:8], request_first[7:0]);
                DO_READ:
                    serve_read(request_node, request_first[15:8], answer_first[7:0]);
                default:
                    serve_clear(request_node, request_bit);
            endcase
            requests_served++;
        end
    end

    // ========================================================================
    // Frames
    // ========================================================================

    // One frame out and back
    task automatic serve_transfer(input logic [23:0] frame_out, output logic [23:0] frame_back, output bit came_back);
        realtime drive_time;
        int hops;

        // Bytes change at falling edges, away from the rising edges that take them
        @(negedge ring_clk);
        returned.delete();
        returned_time.delete();
        drive_time    = $realtime;
        ring_in_frame = 1'b1;
        ring_in_data  = frame_out[23:16];
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data  = frame_out[15:8];
        @(negedge ring_clk);
        ring_in_data  = frame_out[7:0];
        @(negedge ring_clk);
        ring_in_data  = 8'h00;

        came_back  = 1'b0;
        frame_back = '0;
        repeat (2 * NODES + 6) begin
            @(negedge ring_clk);
            if (returned.size() != 0) begin
                came_back = 1'b1;
                break;
            end
        end
        frames++;
        if (!came_back)
            return;
        frame_back = returned.pop_front();
        if (verbose)
            $display("%0.1f ns ring: sent %h, back %h", $realtime, frame_out, frame_back);

        // Frame checks, off while a ring reset may cut the frame
        if (!judged)
            return;
        hops = int'((returned_time[0] - drive_time - ring_period_ns / 2.0) / ring_period_ns);
        if (hops != 2 * NODES)
            fail($sformatf("frame %h returned after %0d ring cycles, expected %0d", frame_out, hops, 2 * NODES));
        if (frame_back[15:8] !== frame_out[15:8])
            fail($sformatf("frame %h returned address %h", frame_out, frame_back[15:8]));
        if (!frame_out[23] && frame_back[7:0] !== frame_out[7:0])
            fail($sformatf("write frame %h returned data %h", frame_out, frame_back[7:0]));
        if (frame_back[16] !== 1'b0 || frame_back[23] !== frame_out[23])
            fail($sformatf("frame %h returned command %h", frame_out, frame_back[23:16]));
    endtask

    // Two frames back to back, the second entering right behind the first
    task automatic serve_pair(input logic [23:0] first, input logic [23:0] second,
                              output logic [23:0] first_back, output logic [23:0] second_back, output bit came_back);
        @(negedge ring_clk);
        returned.delete();
        returned_time.delete();
        for (int k = 0; k < 6; k++) begin
            ring_in_frame = k == 0 || k == 3;
            ring_in_data  = k < 3 ? first[23 - 8 * k -: 8] : second[23 - 8 * (k - 3) -: 8];
            @(negedge ring_clk);
        end
        ring_in_frame = 1'b0;
        ring_in_data  = 8'h00;

        came_back   = 1'b0;
        first_back  = '0;
        second_back = '0;
        repeat (2 * NODES + 6) begin
            @(negedge ring_clk);
            if (returned.size() >= 2) begin
                came_back = 1'b1;
                break;
            end
        end
        frames += 2;
        if (!came_back)
            return;
        first_back  = returned.pop_front();
        second_back = returned.pop_front();
        if (int'((returned_time[1] - returned_time[0]) / ring_period_ns) != 3)
            fail($sformatf("frames %h and %h returned %0.1f ns apart", first, second,
                           returned_time[1] - returned_time[0]));
    endtask

    function automatic bit served(input logic [7:0] command_back);
        return command_back[3] === 1'b1 && command_back[6:4] === 3'd0;
    endfunction

    // Write, repeated while rejected
    task automatic serve_write(input int node, input logic [7:0] address, input logic [7:0] data);
        logic [23:0] frame_back;
        bit came_back;
        for (int attempt = 0; attempt < 64; attempt++) begin
            serve_transfer({1'b0, 3'(node), 4'b0000, address, data}, frame_back, came_back);
            if (!came_back) begin
                fail($sformatf("write node %0d address %h: frame lost", node, address));
                return;
            end
            if (!served(frame_back[23:16])) begin
                fail($sformatf("write node %0d address %h: not served, command %h", node, address, frame_back[23:16]));
                return;
            end
            if (frame_back[18] !== 1'b1)
                return;
            rejects++;
            repeat (4) @(negedge ring_clk);
        end
        fail($sformatf("write node %0d address %h: rejected 64 times", node, address));
    endtask

    // Read, repeated while rejected
    task automatic serve_read(input int node, input logic [7:0] address, output logic [7:0] data);
        logic [23:0] frame_back;
        bit came_back;
        data = 8'h00;
        for (int attempt = 0; attempt < 64; attempt++) begin
            serve_transfer({1'b1, 3'(node), 4'b0000, address, 8'h00}, frame_back, came_back);
            data = frame_back[7:0];
            if (!came_back) begin
                fail($sformatf("read node %0d address %h: frame lost", node, address));
                return;
            end
            if (!served(frame_back[23:16])) begin
                fail($sformatf("read node %0d address %h: not served, command %h", node, address, frame_back[23:16]));
                return;
            end
            if ($isunknown(data))
                fail($sformatf("read node %0d address %h: unknown data", node, address));
            if (frame_back[18] !== 1'b1)
                return;
            rejects++;
            repeat (4) @(negedge ring_clk);
        end
        fail($sformatf("read node %0d address %h: rejected 64 times", node, address));
    endtask

    // Wait for a STATUS bit to clear
    task automatic serve_clear(input int node, input int bit_index);
        logic [7:0] status;
        for (int poll = 0; poll < 40; poll++) begin
            serve_read(node, ADDRESS_STATUS, status);
            if (status[7:3] !== 5'd0)
                fail($sformatf("STATUS of node %0d reads %h, upper bits set", node, status));
            if (status[bit_index] === 1'b0)
                return;
        end
        fail($sformatf("%s of node %0d still pending after 40 status reads", bit_index == 0 ? "commit" : "snapshot", node));
    endtask

    // ========================================================================
    // Calls
    // ========================================================================

    task automatic transfer(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                            output logic [7:0] command_back, output logic [7:0] data_back, output bit came_back);
        post(DO_TRANSFER, 0, {command, address, data}, '0, 0);
        command_back = answer_first[23:16];
        data_back    = answer_first[7:0];
        came_back    = answer_back;
    endtask

    task automatic transfer_pair(input logic [23:0] first, input logic [23:0] second,
                                 output logic [23:0] first_back, output logic [23:0] second_back,
                                 output bit came_back);
        post(DO_PAIR, 0, first, second, 0);
        first_back  = answer_first;
        second_back = answer_second;
        came_back   = answer_back;
    endtask

    task automatic write_once(input int node, input logic [7:0] address, input logic [7:0] data,
                              output logic [7:0] command_back, output bit came_back);
        logic [7:0] data_back;
        transfer({1'b0, 3'(node), 4'b0000}, address, data, command_back, data_back, came_back);
    endtask

    task automatic read_once(input int node, input logic [7:0] address,
                             output logic [7:0] data, output logic [7:0] command_back, output bit came_back);
        transfer({1'b1, 3'(node), 4'b0000}, address, 8'h00, command_back, data, came_back);
    endtask

    task automatic write(input int node, input logic [7:0] address, input logic [7:0] data);
        post(DO_WRITE, node, {8'h00, address, data}, '0, 0);
    endtask

    task automatic read(input int node, input logic [7:0] address, output logic [7:0] data);
        post(DO_READ, node, {8'h00, address, 8'h00}, '0, 0);
        data = answer_first[7:0];
    endtask

    task automatic read_status(input int node, output logic [2:0] status);
        logic [7:0] data;
        read(node, ADDRESS_STATUS, data);
        status = data[2:0];
        if (data[7:3] !== 5'd0)
            fail($sformatf("STATUS of node %0d reads %h, upper bits set", node, data));
    endtask

    task automatic wait_status_clear(input int node, input int bit_index);
        post(DO_CLEAR, node, '0, '0, bit_index);
    endtask

    task automatic commit(input int node);
        write(node, ADDRESS_COMMIT, 8'h00);
        wait_status_clear(node, 0);
    endtask

    task automatic snapshot(input int node);
        write(node, ADDRESS_SNAP, 8'h00);
        wait_status_clear(node, 1);
    endtask

endmodule
