// Frame parser and one-cycle forwarder of a ring node.
module ppg_ring_port (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    input  wire        ring_in_frame,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_valid,
    output reg         ring_out_frame,
    output reg  [7:0]  address,        // byte 1 of the frame taken
    output reg         access_read,    // read flag of the frame taken
    output wire        write_strobe,   // byte 5 of a write taken
    output wire [31:0] write_data,
    input  wire [31:0] read_data,      // follows address
    input  wire [2:0]  access_status   // [0] done [1] refused [2] no such register
);

    reg  [2:0]  next_index;            // 1 to 6 inside a frame, 7 between frames
    reg         taken;
    reg         replace;
    reg  [23:0] buffer;
    reg  [2:0]  result;
    reg  [7:0]  out_data;

    wire       first_byte;
    wire       later_byte;
    wire [3:0] hop;
    wire       hop_zero;
    wire [3:0] hop_out;
    wire       at_address;
    wire       at_first_data;
    wire       at_shift;
    wire       at_last_data;
    wire       at_status;
    wire       read_start;

    // BYTE POSITION
    assign first_byte = ring_in_valid & ring_in_frame;
    assign later_byte = ring_in_valid & ~ring_in_frame & (next_index != 3'd7);

    assign at_address = later_byte & (next_index == 3'd1);
    assign at_first_data = later_byte & (next_index == 3'd2);
    assign at_shift = later_byte & (next_index >= 3'd2) & (next_index <= 3'd4);
    assign at_last_data = later_byte & (next_index == 3'd5);
    assign at_status = later_byte & (next_index == 3'd6);

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            next_index <= 3'd7;
        else if (first_byte)
            next_index <= 3'd1;
        else if (later_byte)
            next_index <= next_index + 3'd1;
    end

    // HOP COUNT
    assign hop = ring_in_data[7:4];
    assign hop_zero = (hop == 4'd0);
    assign hop_out = (hop_zero || hop == 4'd15) ? 4'd15 : hop - 4'd1;

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            taken <= 1'b0;
        else if (first_byte)
            taken <= hop_zero;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            access_read <= 1'b0;
        else if (first_byte)
            access_read <= ring_in_data[3];
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            address <= 8'd0;
        else if (at_address && taken)
            address <= ring_in_data;
    end

    // DATA BYTES
    // A read keeps its upper three bytes here from byte 2 on, so a status
    // snapshot that lands during the frame cannot tear the value.
    assign read_start = at_first_data & taken & access_read;
    assign write_strobe = at_last_data & taken & ~access_read;
    assign write_data = {ring_in_data, buffer};

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            buffer <= 24'd0;
        else if (read_start)
            buffer <= read_data[31:8];
        else if (at_shift && taken)
            buffer <= {ring_in_data, buffer[23:8]};
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            replace <= 1'b0;
        else if (first_byte)
            replace <= 1'b0;
        else if (read_start)
            replace <= access_status[0];
    end

    // RESULT
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            result <= 3'd0;
        else if (first_byte)
            result <= 3'd0;
        else if (read_start || write_strobe)
            result <= access_status;
    end

    // OUTPUT BYTE
    always @(*) begin
        out_data = ring_in_data;
        if (first_byte)
            out_data = {hop_out, ring_in_data[3:0]};
        else if (read_start && access_status[0])
            out_data = read_data[7:0];
        else if (replace && later_byte && next_index >= 3'd3 && next_index <= 3'd5)
            out_data = buffer[7:0];
        else if (at_status && taken)
            out_data = ring_in_data | {5'd0, result};
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_data <= 8'd0;
            ring_out_valid <= 1'b0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= out_data;
            ring_out_valid <= ring_in_valid;
            ring_out_frame <= ring_in_frame;
        end
    end

endmodule
