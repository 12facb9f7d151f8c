// Ring master between the host port and the register ring.
module ppg_ring_master (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire [7:0] host_in_data,
    input  wire       host_in_valid,
    input  wire       host_in_frame,
    output reg        host_in_ready,
    output reg  [7:0] host_out_data,
    output reg        host_out_valid,
    output reg        host_out_frame,
    output reg  [7:0] ring_out_data,
    output reg        ring_out_valid,
    output reg        ring_out_frame,
    input  wire [7:0] ring_in_data,
    input  wire       ring_in_valid,
    input  wire       ring_in_frame,
    input  wire       core_ready
);

    reg  [2:0] taken_count;            // bytes taken of the frame in progress
    reg  [2:0] next_count;

    wire       take;

    // FRAME COUNT
    assign take = host_in_valid & host_in_ready;

    always @(*) begin
        next_count = taken_count;
        if (take && host_in_frame)
            next_count = 3'd1;
        else if (take && taken_count == 3'd6)
            next_count = 3'd0;
        else if (take && taken_count != 3'd0)
            next_count = taken_count + 3'd1;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            taken_count <= 3'd0;
        else
            taken_count <= next_count;
    end

    // Ready stays up until the seventh byte of a frame that has begun
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            host_in_ready <= 1'b0;
        else
            host_in_ready <= core_ready || (next_count != 3'd0);
    end

    // HOST TO RING
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_data <= 8'd0;
            ring_out_valid <= 1'b0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= host_in_data;
            ring_out_valid <= take;
            ring_out_frame <= take & host_in_frame;
        end
    end

    // RING TO HOST
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            host_out_data <= 8'd0;
            host_out_valid <= 1'b0;
            host_out_frame <= 1'b0;
        end else begin
            host_out_data <= ring_in_data;
            host_out_valid <= ring_in_valid;
            host_out_frame <= ring_in_frame;
        end
    end

endmodule
