// Triangular down-spread of the step and its peak value.
module ppg_jitter_spread (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        start,      // this sample is the source's first
    input  wire        advance,
    input  wire [15:0] rate,
    input  wire [11:0] depth,
    input  wire [26:0] step,
    output wire [22:0] spread,     // U3.24, from the registers three cycles after the phase
    output wire [22:0] spread_max
);

    // TRIANGLE PHASE
    reg  [20:0] phase;
    wire [20:0] phase_now;
    reg  [11:0] triangle;

    assign phase_now = start ? 21'd0 : phase;

    always @(posedge clk) begin
        if (!rst_n || restart)
            phase <= 21'd0;
        else if (advance)
            phase <= phase_now + {5'd0, rate};
        else if (start)
            phase <= 21'd0;
    end

    always @(posedge clk) begin
        triangle <= phase_now[20] ? ~phase_now[19:8] : phase_now[19:8];
    end

    // DEPTH
    wire [23:0] depth_product;
    wire [23:0] depth_peak_product;
    reg  [11:0] depth_now;
    reg  [11:0] depth_peak;

    assign depth_product = triangle * depth;
    assign depth_peak_product = 12'd4095 * depth;

    always @(posedge clk) begin
        depth_now <= depth_product[23:12];
        depth_peak <= depth_peak_product[23:12];
    end

    // STEP PRODUCT
    // The depth is split in two halves to keep each product within one cycle
    reg [32:0] spread_low;
    reg [32:0] spread_high;
    reg [32:0] peak_low;
    reg [32:0] peak_high;

    always @(posedge clk) begin
        spread_low <= step * depth_now[5:0];
        spread_high <= step * depth_now[11:6];
        peak_low <= step * depth_peak[5:0];
        peak_high <= step * depth_peak[11:6];
    end

    wire [38:0] spread_product;
    wire [38:0] peak_product;

    assign spread_product = {spread_high, 6'd0} + {6'd0, spread_low};
    assign peak_product = {peak_high, 6'd0} + {6'd0, peak_low};

    assign spread = spread_product[38:16];
    assign spread_max = peak_product[38:16];

endmodule
