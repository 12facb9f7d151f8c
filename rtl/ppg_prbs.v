// Gray-coded PRBS generator, four symbols per advance.
module ppg_prbs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        restart,
    input  wire        advance,
    input  wire [2:0]  order,
    input  wire [30:0] seed,
    output reg  [7:0]  symbols
);

    // CLOCK GATE
    wire gate_enable;
    wire prbs_clk;

    assign gate_enable = enable | ~rst_n | restart;

    ppg_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (prbs_clk)
    );

    // STEP FUNCTIONS
    reg  [30:0] state;
    wire [30:0] next_7;
    wire [30:0] next_9;
    wire [30:0] next_11;
    wire [30:0] next_13;
    wire [30:0] next_15;
    wire [30:0] next_20;
    wire [30:0] next_23;
    wire [30:0] next_31;
    wire [7:0]  bits_7;
    wire [7:0]  bits_9;
    wire [7:0]  bits_11;
    wire [7:0]  bits_13;
    wire [7:0]  bits_15;
    wire [7:0]  bits_20;
    wire [7:0]  bits_23;
    wire [7:0]  bits_31;

    ppg_prbs_step #(.LENGTH(7),  .TAPS(31'h0000_0060)) u_step_7  (.state(state), .next_state(next_7),  .bits(bits_7));
    ppg_prbs_step #(.LENGTH(9),  .TAPS(31'h0000_0110)) u_step_9  (.state(state), .next_state(next_9),  .bits(bits_9));
    ppg_prbs_step #(.LENGTH(11), .TAPS(31'h0000_0500)) u_step_11 (.state(state), .next_state(next_11), .bits(bits_11));
    ppg_prbs_step #(.LENGTH(13), .TAPS(31'h0000_1803)) u_step_13 (.state(state), .next_state(next_13), .bits(bits_13));
    ppg_prbs_step #(.LENGTH(15), .TAPS(31'h0000_6000)) u_step_15 (.state(state), .next_state(next_15), .bits(bits_15));
    ppg_prbs_step #(.LENGTH(20), .TAPS(31'h0008_0004)) u_step_20 (.state(state), .next_state(next_20), .bits(bits_20));
    ppg_prbs_step #(.LENGTH(23), .TAPS(31'h0042_0000)) u_step_23 (.state(state), .next_state(next_23), .bits(bits_23));
    ppg_prbs_step #(.LENGTH(31), .TAPS(31'h4800_0000)) u_step_31 (.state(state), .next_state(next_31), .bits(bits_31));

    // ORDER SELECT
    // The stream's order is taken at restart with the seed, so a SOURCE write
    // or a reload while the generator runs changes neither until the next start.
    reg [2:0]  stream_order;
    reg [30:0] next_state;
    reg [7:0]  bits;
    reg [30:0] mask;

    always @(*) begin
        case (stream_order)
            3'd0: begin
                next_state = next_7;
                bits = bits_7;
            end
            3'd1: begin
                next_state = next_9;
                bits = bits_9;
            end
            3'd2: begin
                next_state = next_11;
                bits = bits_11;
            end
            3'd3: begin
                next_state = next_13;
                bits = bits_13;
            end
            3'd4: begin
                next_state = next_15;
                bits = bits_15;
            end
            3'd5: begin
                next_state = next_20;
                bits = bits_20;
            end
            3'd6: begin
                next_state = next_23;
                bits = bits_23;
            end
            default: begin
                next_state = next_31;
                bits = bits_31;
            end
        endcase
    end

    // SEED
    always @(*) begin
        case (order)
            3'd0:    mask = 31'h0000_007F;
            3'd1:    mask = 31'h0000_01FF;
            3'd2:    mask = 31'h0000_07FF;
            3'd3:    mask = 31'h0000_1FFF;
            3'd4:    mask = 31'h0000_7FFF;
            3'd5:    mask = 31'h000F_FFFF;
            3'd6:    mask = 31'h007F_FFFF;
            default: mask = 31'h7FFF_FFFF;
        endcase
    end

    wire [30:0] seed_masked;
    wire [30:0] seed_load;

    assign seed_masked = seed & mask;
    assign seed_load = (seed_masked == 31'd0) ? mask : seed_masked;

    // GRAY DECODE
    // Each pair is taken in the order made, its first bit as the MSB
    wire [7:0] group;

    assign group[1] = bits[7];
    assign group[0] = bits[7] ^ bits[6];
    assign group[3] = bits[5];
    assign group[2] = bits[5] ^ bits[4];
    assign group[5] = bits[3];
    assign group[4] = bits[3] ^ bits[2];
    assign group[7] = bits[1];
    assign group[6] = bits[1] ^ bits[0];

    // GENERATOR REGISTERS
    always @(posedge prbs_clk) begin
        if (!rst_n) begin
            state <= {31{1'b1}};
            stream_order <= 3'd0;
            symbols <= 8'd0;
        end else if (restart) begin
            state <= seed_load;
            stream_order <= order;
        end else if (advance) begin
            state <= next_state;
            symbols <= group;
        end
    end

endmodule
