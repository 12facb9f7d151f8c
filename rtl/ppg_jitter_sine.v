// Sinusoidal jitter from a phase accumulator and a quarter-wave table.
module ppg_jitter_sine (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               restart,
    input  wire               start,      // this sample is the source's first
    input  wire               advance,
    input  wire        [23:0] frequency,
    input  wire        [15:0] amplitude,
    output reg  signed [23:0] value       // 2^-16 UI, three cycles after the phase
);

    // PHASE
    reg  [23:0] phase;
    wire [23:0] phase_now;

    assign phase_now = start ? 24'd0 : phase;

    always @(posedge clk) begin
        if (!rst_n || restart)
            phase <= 24'd0;
        else if (advance)
            phase <= phase_now + frequency;
        else if (start)
            phase <= 24'd0;
    end

    // QUARTER-WAVE TABLE
    wire [5:0] index;
    reg  [11:0] quarter;

    assign index = phase_now[22] ? ~phase_now[21:16] : phase_now[21:16];

    always @(*) begin
        case (index)
            6'd0:  quarter = 12'd50;
            6'd1:  quarter = 12'd151;
            6'd2:  quarter = 12'd251;
            6'd3:  quarter = 12'd351;
            6'd4:  quarter = 12'd451;
            6'd5:  quarter = 12'd551;
            6'd6:  quarter = 12'd651;
            6'd7:  quarter = 12'd750;
            6'd8:  quarter = 12'd848;
            6'd9:  quarter = 12'd946;
            6'd10: quarter = 12'd1044;
            6'd11: quarter = 12'd1141;
            6'd12: quarter = 12'd1237;
            6'd13: quarter = 12'd1332;
            6'd14: quarter = 12'd1427;
            6'd15: quarter = 12'd1521;
            6'd16: quarter = 12'd1613;
            6'd17: quarter = 12'd1705;
            6'd18: quarter = 12'd1796;
            6'd19: quarter = 12'd1886;
            6'd20: quarter = 12'd1975;
            6'd21: quarter = 12'd2062;
            6'd22: quarter = 12'd2148;
            6'd23: quarter = 12'd2233;
            6'd24: quarter = 12'd2317;
            6'd25: quarter = 12'd2399;
            6'd26: quarter = 12'd2480;
            6'd27: quarter = 12'd2559;
            6'd28: quarter = 12'd2636;
            6'd29: quarter = 12'd2713;
            6'd30: quarter = 12'd2787;
            6'd31: quarter = 12'd2860;
            6'd32: quarter = 12'd2931;
            6'd33: quarter = 12'd3000;
            6'd34: quarter = 12'd3068;
            6'd35: quarter = 12'd3133;
            6'd36: quarter = 12'd3197;
            6'd37: quarter = 12'd3259;
            6'd38: quarter = 12'd3319;
            6'd39: quarter = 12'd3377;
            6'd40: quarter = 12'd3433;
            6'd41: quarter = 12'd3486;
            6'd42: quarter = 12'd3538;
            6'd43: quarter = 12'd3588;
            6'd44: quarter = 12'd3635;
            6'd45: quarter = 12'd3680;
            6'd46: quarter = 12'd3723;
            6'd47: quarter = 12'd3764;
            6'd48: quarter = 12'd3802;
            6'd49: quarter = 12'd3838;
            6'd50: quarter = 12'd3872;
            6'd51: quarter = 12'd3904;
            6'd52: quarter = 12'd3933;
            6'd53: quarter = 12'd3960;
            6'd54: quarter = 12'd3984;
            6'd55: quarter = 12'd4006;
            6'd56: quarter = 12'd4026;
            6'd57: quarter = 12'd4043;
            6'd58: quarter = 12'd4058;
            6'd59: quarter = 12'd4070;
            6'd60: quarter = 12'd4080;
            6'd61: quarter = 12'd4087;
            6'd62: quarter = 12'd4092;
            default: quarter = 12'd4095;
        endcase
    end

    // WAVE
    reg signed [12:0] wave;

    always @(posedge clk) begin
        if (phase_now[23])
            wave <= -$signed({1'b0, quarter});
        else
            wave <= $signed({1'b0, quarter});
    end

    // AMPLITUDE PRODUCT
    // The amplitude is split in three slices to keep each product within one cycle
    reg signed [19:0] product_0;
    reg signed [18:0] product_1;
    reg signed [18:0] product_2;

    always @(posedge clk) begin
        product_0 <= wave * $signed({1'b0, amplitude[5:0]});
        product_1 <= wave * $signed({1'b0, amplitude[10:6]});
        product_2 <= wave * $signed({1'b0, amplitude[15:11]});
    end

    wire [29:0] term_0;
    wire [29:0] term_1;
    wire [29:0] term_2;
    wire [29:0] product;

    assign term_0 = {{10{product_0[19]}}, product_0};
    assign term_1 = {{5{product_1[18]}}, product_1, 6'd0};
    assign term_2 = {product_2[18:0], 11'd0};
    assign product = term_0 + term_1 + term_2;

    always @(posedge clk) begin
        value <= product[29:6];
    end

endmodule
