// Unit testbench of one Farrow lane against a model of the interpolator formula.
`timescale 1ns/1ps

module ppg_farrow_tb;

    parameter ORDER = 3;
    parameter RANDOM_CYCLES = 20000;
    parameter LATENCY = 5;

    localparam PIPE = 8;

    logic clk = 1'b0;
    logic [31:0] seg = '0;
    logic [2:0] tap_offset = '0;
    logic [7:0] mu = '0;
    logic [31:0] levels = '0;
    logic [19:0] acc;

    ppg_farrow #(.ORDER(ORDER)) dut (
        .clk        (clk),
        .seg        (seg),
        .tap_offset (tap_offset),
        .mu         (mu),
        .levels     (levels),
        .acc        (acc)
    );

    always #0.5 clk = ~clk;

    // QUANTIZED LAGRANGE MATRICES
    function automatic int weight(int row, int column);
        int m2 [3][3] = '{'{0, 256, 0}, '{-128, 0, 128}, '{128, -256, 128}};
        int m3 [4][4] = '{'{0, 256, 0, 0}, '{-85, -128, 256, -43}, '{128, -256, 128, 0},
                          '{-43, 128, -128, 43}};
        int m4 [5][5] = '{'{0, 0, 256, 0, 0}, '{21, -171, 0, 171, -21},
                          '{-11, 171, -320, 171, -11}, '{-21, 43, 0, -43, 21},
                          '{11, -43, 64, -43, 11}};
        int m5 [6][6] = '{'{0, 0, 256, 0, 0, 0}, '{13, -128, -85, 256, -64, 9},
                          '{-11, 171, -320, 171, -11, 0}, '{-11, -11, 107, -149, 75, -11},
                          '{11, -43, 64, -43, 11, 0}, '{-2, 11, -21, 21, -11, 2}};
        case (ORDER)
            2: return m2[row][column];
            3: return m3[row][column];
            4: return m4[row][column];
            default: return m5[row][column];
        endcase
    endfunction

    // MODEL
    longint branch_peak = 0;
    longint acc_peak = 0;
    int errors = 0;

    function automatic longint level_of(logic [31:0] level_word, int symbol);
        logic signed [7:0] level;
        level = level_word[8*symbol +: 8];
        return longint'(level);
    endfunction

    function automatic longint model(logic [31:0] segment, int offset, int fraction,
                                     logic [31:0] level_word);
        longint x [6];
        longint power [6];
        longint c;
        longint sum;
        for (int i = 0; i <= ORDER; i++) begin
            x[i] = level_of(level_word, (segment >> (2 * (offset + i))) & 3);
        end
        power[1] = longint'(fraction);
        for (int k = 2; k <= ORDER; k++) begin
            power[k] = (power[k-1] * fraction) / 256;
        end
        sum = 0;
        for (int k = 0; k <= ORDER; k++) begin
            c = 0;
            for (int i = 0; i <= ORDER; i++) begin
                c += weight(k, i) * x[i];
            end
            if (c < -(1 << 17) || c >= (1 << 17)) begin
                $display("ERROR branch %0d = %0d does not fit 18 bits", k, c);
                errors++;
            end
            if (c > branch_peak) branch_peak = c;
            if (-c > branch_peak) branch_peak = -c;
            if (k == 0) begin
                sum += c;
            end else begin
                // floor division, written apart from the shift in the design
                sum += (c * power[k] - ((c * power[k]) % 256 + 256) % 256) / 256;
            end
        end
        if (sum < -(1 << 19) || sum >= (1 << 19)) begin
            $display("ERROR acc %0d does not fit 20 bits", sum);
            errors++;
        end
        if (sum > acc_peak) acc_peak = sum;
        if (-sum > acc_peak) acc_peak = -sum;
        return sum;
    endfunction

    // STIMULUS
    // Symbol 0 maps to -128 and symbol 1 to +127 in the extreme cases, so any sign
    // pattern over the taps can be set up through the segment.
    localparam logic [31:0] EXTREME_LEVELS = 32'h807F_7F80;

    longint expected [PIPE];
    int cycle = 0;
    int checked = 0;

    task automatic apply(logic [31:0] segment, int offset, int fraction, logic [31:0] level_word);
        seg <= segment;
        tap_offset <= offset[2:0];
        mu <= fraction[7:0];
        levels <= level_word;
        expected[cycle % PIPE] = model(segment, offset, fraction, level_word);
    endtask

    function automatic logic [31:0] signs_to_segment(int signs, int offset);
        logic [31:0] segment;
        segment = $urandom;
        for (int i = 0; i <= ORDER; i++) begin
            segment[2 * (offset + i) +: 2] = {1'b0, signs[i]};
        end
        return segment;
    endfunction

    // tap sign pattern that drives the polynomial at one mu to its top or bottom
    function automatic int extreme_signs(int fraction, bit upward);
        longint w;
        longint power [6];
        int signs;
        power[1] = longint'(fraction);
        for (int k = 2; k <= ORDER; k++) power[k] = (power[k-1] * fraction) / 256;
        signs = 0;
        for (int i = 0; i <= ORDER; i++) begin
            w = 256 * weight(0, i);
            for (int k = 1; k <= ORDER; k++) w += weight(k, i) * power[k];
            if ((w > 0) == upward) signs |= 1 << i;
        end
        return signs;
    endfunction

    function automatic int row_signs(int row, bit upward);
        int signs;
        signs = 0;
        for (int i = 0; i <= ORDER; i++) begin
            if ((weight(row, i) > 0) == upward) signs |= 1 << i;
        end
        return signs;
    endfunction

    int phase = 0;
    int step = 0;

    always @(posedge clk) begin
        int offset;
        offset = $urandom_range(4);
        case (phase)
            0: begin
                apply($urandom, offset, $urandom_range(255), $urandom);
                if (++step == RANDOM_CYCLES) begin phase++; step = 0; end
            end
            1: begin
                apply(signs_to_segment(extreme_signs(step >> 1, step[0]), offset), offset,
                      step >> 1, EXTREME_LEVELS);
                if (++step == 512) begin phase++; step = 0; end
            end
            2: begin
                apply(signs_to_segment(row_signs(step % (ORDER + 1), step[0]), offset), offset,
                      ((step & 4) != 0) ? 255 : $urandom_range(255), EXTREME_LEVELS);
                if (++step == 64 * (ORDER + 1)) begin phase++; step = 0; end
            end
            3: begin
                apply($urandom, offset, ((step & 1) != 0) ? 0 : 255, $urandom);
                if (++step == 256) begin phase++; step = 0; end
            end
            default: begin
                apply('0, 0, 0, '0);
                if (++step == PIPE) begin
                    if (checked == 0) $fatal(1, "no output was checked");
                    if (errors != 0) $fatal(1, "FAIL ORDER=%0d: %0d errors in %0d samples", ORDER, errors, checked);
                    $display("PASS ORDER=%0d: %0d samples, peak |c_k| %0d, peak |acc| %0d",
                             ORDER, checked, branch_peak, acc_peak);
                    $finish;
                end
            end
        endcase
        cycle++;
    end

    // CHECK
    always @(negedge clk) begin
        if (cycle > LATENCY) begin
            if ($isunknown(acc) || longint'(signed'(acc)) != expected[(cycle - 1 - LATENCY) % PIPE]) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR cycle %0d: acc %0d, expected %0d", cycle - 1,
                             signed'(acc), expected[(cycle - 1 - LATENCY) % PIPE]);
                end
            end
            checked++;
        end
    end

    initial begin
        if (ORDER < 2 || ORDER > 5) $fatal(1, "ORDER %0d outside 2 to 5", ORDER);
    end

endmodule
