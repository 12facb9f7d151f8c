// Core status snapshot that reaches a ring copy on a toggle.
module ppg_cdc_snapshot #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             ring_clk,
    input  wire             ring_rst_n,
    input  wire             loaded_ring,    // core loaded since its reset, synchronized
    input  wire [WIDTH-1:0] status,         // core domain
    output reg  [WIDTH-1:0] status_ring,
    output wire             copied          // status_ring takes a snapshot at this edge
);

    reg             acknowledge;
    reg             answer;
    reg [WIDTH-1:0] snapshot;

    wire answer_ring;
    wire acknowledge_core;
    wire answered;

    // RING SIDE
    // The acknowledge of the last snapshot is also the request for the next.
    ppg_sync u_answer_sync (
        .clk (ring_clk),
        .d   (answer),
        .q   (answer_ring)
    );

    assign answered = (answer_ring == acknowledge);
    assign copied = ring_rst_n & answered;

    // Kept through a ring reset like the request toggle of the held copies
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            acknowledge <= acknowledge & loaded_ring;
        else if (answered)
            acknowledge <= ~acknowledge;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            status_ring <= {WIDTH{1'b0}};
        else if (answered)
            status_ring <= snapshot;
    end

    // CORE SIDE
    ppg_sync u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_core)
    );

    // Toggle and snapshot, no reset: the sources clear with the core reset
    always @(posedge clk) begin
        answer <= acknowledge_core;
    end

    always @(posedge clk) begin
        if (acknowledge_core != answer)
            snapshot <= status;
    end

endmodule
