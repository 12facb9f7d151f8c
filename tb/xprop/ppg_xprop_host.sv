// Ring frame writer with retry, for the four-state reset testbenches.
`timescale 1ns/1ps

module ppg_xprop_host (
    input  wire       ring_clk,
    input  wire       ready,
    output reg  [7:0] out_data,
    output reg        out_valid,
    output reg        out_frame,
    input  wire [7:0] in_data,
    input  wire       in_valid,
    input  wire       in_frame
);

    localparam int RETURN_LIMIT = 400;   // ring_clk cycles for a frame to come back
    localparam int RETRY_LIMIT = 200;

    initial begin
        out_data = 8'h00;
        out_valid = 1'b0;
        out_frame = 1'b0;
    end

    // RETURNED FRAMES
    reg [7:0] returned [7];
    int       returned_count = 0;
    int       byte_index = 7;

    // Counts for the report
    int cycle = 0;
    int first_offered = -1;
    int last_done = -1;
    int writes = 0;
    int refusals = 0;

    always @(posedge ring_clk) begin
        cycle++;
        if (in_valid === 1'b1) begin
            if (in_frame === 1'b1) begin
                byte_index = 0;
            end
            if (byte_index < 7) begin
                returned[byte_index] = in_data;
                byte_index++;
                if (byte_index == 7) begin
                    returned_count++;
                end
            end
        end
    end

    // One byte, held until the port takes it
    task automatic send_byte(bit [7:0] value, bit first);
        @(negedge ring_clk);
        out_data = value;
        out_valid = 1'b1;
        out_frame = first;
        if (first_offered < 0) begin
            first_offered = cycle;
        end
        @(posedge ring_clk);
        while (ready !== 1'b1) begin
            @(posedge ring_clk);
        end
        @(negedge ring_clk);
        out_valid = 1'b0;
        out_frame = 1'b0;
    endtask

    // Writes one register and repeats the frame while the node refuses it
    task automatic write(int hop, bit [7:0] address, bit [31:0] data);
        int tries = 0;
        int waited;
        int returned_before;
        bit [7:0] status;
        forever begin
            returned_before = returned_count;
            send_byte({4'(hop), 4'b0000}, 1'b1);
            send_byte(address, 1'b0);
            for (int index = 0; index < 4; index++) begin
                send_byte(data[8 * index +: 8], 1'b0);
            end
            send_byte(8'h00, 1'b0);
            waited = 0;
            while (returned_count == returned_before) begin
                @(posedge ring_clk);
                waited++;
                if (waited > RETURN_LIMIT) begin
                    $fatal(1, "write of register 0x%02h at hop %0d: no frame came back", address, hop);
                end
            end
            status = returned[6];
            if (status === 8'h01) begin
                writes++;
                last_done = cycle;
                return;
            end
            if (status !== 8'h02 && status !== 8'h03) begin
                $fatal(1, "write of register 0x%02h at hop %0d came back with status %b", address, hop, status);
            end
            tries++;
            refusals++;
            if (tries > RETRY_LIMIT) begin
                $fatal(1, "write of register 0x%02h at hop %0d refused %0d times", address, hop, tries);
            end
        end
    endtask

endmodule
