// Unit testbench of the DAC port rounding, saturation and blanking.
`timescale 1ns/1ps

module ppg_dac_out_tb;

    parameter CYCLES = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [159:0] acc = '0;
    logic valid = 1'b0;
    logic [1:0] marker = '0;
    logic [63:0] dac_data;
    logic [1:0] dac_marker;

    ppg_dac_out dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .acc        (acc),
        .valid      (valid),
        .marker     (marker),
        .dac_data   (dac_data),
        .dac_marker (dac_marker)
    );

    always #0.5 clk = ~clk;

    // MODEL
    function automatic int sample_of(logic [19:0] sum);
        int value;
        value = int'(signed'(sum)) + 128;
        value = (value - (((value % 256) + 256) % 256)) / 256;
        if (value > 127) value = 127;
        if (value < -128) value = -128;
        return value;
    endfunction

    // STIMULUS
    localparam int EDGES [10] = '{-524288, 524287, 524159, 524160, 32383, 32384, 32639,
                                  32640, -32896, -32897};

    function automatic logic [19:0] pick_sum(int mode);
        int value;
        case (mode)
            0: value = $urandom_range(1048575) - 524288;
            1: value = $urandom_range(2 * 33536) - 33536;
            2: value = EDGES[$urandom_range(9)] + $urandom_range(2) - 1;
            default: value = $urandom_range(511) - 256;
        endcase
        return value[19:0];
    endfunction

    logic [63:0] pending_data = '0;
    logic [1:0] pending_marker = '0;
    logic [63:0] expected_data = '0;
    logic [1:0] expected_marker = '0;
    int cycle = 0;
    int checked = 0;
    int errors = 0;
    int saturated = 0;
    int blanked = 0;

    always @(posedge clk) begin
        logic [159:0] next_acc;
        logic next_valid;
        logic next_rst_n;
        logic [1:0] next_marker;
        int y;
        for (int j = 0; j < 8; j++) next_acc[20*j +: 20] = pick_sum($urandom_range(3));
        next_rst_n = (cycle > 4) && ($urandom_range(63) != 0);
        next_valid = $urandom_range(7) != 0;
        next_marker = 2'($urandom_range(3));
        acc <= next_acc;
        rst_n <= next_rst_n;
        valid <= next_valid;
        marker <= next_marker;

        // the port takes these inputs at the next edge
        if (next_rst_n && next_valid) begin
            for (int j = 0; j < 8; j++) begin
                y = sample_of(next_acc[20*j +: 20]);
                if (y == 127 || y == -128) saturated++;
                pending_data[8*j +: 8] <= 8'(y);
            end
            pending_marker <= next_marker;
        end else begin
            pending_data <= '0;
            pending_marker <= '0;
            blanked++;
        end
        expected_data <= pending_data;
        expected_marker <= pending_marker;

        cycle++;
        if (cycle == CYCLES) begin
            if (checked == 0) $fatal(1, "no output was checked");
            if (errors != 0) $fatal(1, "FAIL: %0d errors in %0d cycles", errors, checked);
            $display("PASS: %0d cycles, %0d blanked, %0d saturated samples", checked, blanked, saturated);
            $finish;
        end
    end

    // CHECK
    always @(negedge clk) begin
        if (cycle > 2) begin
            if (dac_data !== expected_data || dac_marker !== expected_marker) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR cycle %0d: data %h marker %b, expected %h %b", cycle, dac_data,
                             dac_marker, expected_data, expected_marker);
                end
            end
            checked++;
        end
    end

endmodule
