// Register delay line without reset for pipeline data.
module ppg_timing_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in_data,
    output wire [WIDTH-1:0] out_data
);

    reg [WIDTH*DEPTH-1:0] line;

    generate
        if (DEPTH == 1) begin : g_single
            always @(posedge clk) begin
                line <= in_data;
            end
        end else begin : g_chain
            always @(posedge clk) begin
                line <= {line[WIDTH*(DEPTH-1)-1:0], in_data};
            end
        end
    endgenerate

    assign out_data = line[WIDTH*DEPTH-1:WIDTH*(DEPTH-1)];

endmodule
