// One sample lane of the Farrow interpolator, five register stages from taps to sum.
module ppg_farrow #(
    parameter ORDER = 2
) (
    input  wire        clk,
    input  wire [31:0] seg,
    input  wire [2:0]  tap_offset,
    input  wire [7:0]  mu,
    input  wire [31:0] levels,
    output wire [19:0] acc
);

    // LAGRANGE WEIGHTS
    // Rows k = 1 to ORDER in units of 2^-8, tap 0 leftmost. Row 0 is the centre tap
    // alone at 256 for every order and is handled as a plain level.
    function [59:0] lagrange_row;
        input integer k;
        begin
            lagrange_row = 60'd0;
            case (ORDER)
                2: case (k)
                    1: lagrange_row = {-10'sd128, 10'sd0, 10'sd128, 30'd0};
                    2: lagrange_row = {10'sd128, -10'sd256, 10'sd128, 30'd0};
                    default: lagrange_row = 60'd0;
                endcase
                3: case (k)
                    1: lagrange_row = {-10'sd85, -10'sd128, 10'sd256, -10'sd43, 20'd0};
                    2: lagrange_row = {10'sd128, -10'sd256, 10'sd128, 10'sd0, 20'd0};
                    3: lagrange_row = {-10'sd43, 10'sd128, -10'sd128, 10'sd43, 20'd0};
                    default: lagrange_row = 60'd0;
                endcase
                4: case (k)
                    1: lagrange_row = {10'sd21, -10'sd171, 10'sd0, 10'sd171, -10'sd21, 10'd0};
                    2: lagrange_row = {-10'sd11, 10'sd171, -10'sd320, 10'sd171, -10'sd11, 10'd0};
                    3: lagrange_row = {-10'sd21, 10'sd43, 10'sd0, -10'sd43, 10'sd21, 10'd0};
                    4: lagrange_row = {10'sd11, -10'sd43, 10'sd64, -10'sd43, 10'sd11, 10'd0};
                    default: lagrange_row = 60'd0;
                endcase
                5: case (k)
                    1: lagrange_row = {10'sd13, -10'sd128, -10'sd85, 10'sd256, -10'sd64, 10'sd9};
                    2: lagrange_row = {-10'sd11, 10'sd171, -10'sd320, 10'sd171, -10'sd11, 10'sd0};
                    3: lagrange_row = {-10'sd11, -10'sd11, 10'sd107, -10'sd149, 10'sd75, -10'sd11};
                    4: lagrange_row = {10'sd11, -10'sd43, 10'sd64, -10'sd43, 10'sd11, 10'sd0};
                    5: lagrange_row = {-10'sd2, 10'sd11, -10'sd21, 10'sd21, -10'sd11, 10'sd2};
                    default: lagrange_row = 60'd0;
                endcase
                default: lagrange_row = 60'd0;
            endcase
        end
    endfunction

    function integer weight;
        input integer k;
        input integer i;
        reg [59:0] row;
        reg [9:0] field;
        begin
            row = lagrange_row(k);
            field = row[59-10*i -: 10];
            weight = {{22{field[9]}}, field};
        end
    endfunction

    // Zero low bits common to a row are dropped from its branch register and put back
    // by a smaller shift of the product, so no register holds a constant.
    function integer row_shift;
        input integer k;
        integer i;
        integer common;
        integer found;
        begin
            common = 0;
            for (i = 0; i <= ORDER; i = i + 1) begin
                common = common | weight(k, i);
            end
            row_shift = 0;
            found = 0;
            for (i = 0; i < 8; i = i + 1) begin
                if (found == 0 && common[i] == 1'b0) begin
                    row_shift = i + 1;
                end else begin
                    found = 1;
                end
            end
        end
    endfunction

    // signed width that holds a value from low to high
    function integer width_of;
        input integer low;
        input integer high;
        begin
            width_of = 1;
            while (high > (1 << (width_of - 1)) - 1 || low < -(1 << (width_of - 1))) begin
                width_of = width_of + 1;
            end
        end
    endfunction

    // branch register width over every level from -128 to 127
    function integer row_width;
        input integer k;
        integer i;
        integer reduced;
        integer low;
        integer high;
        begin
            low = 0;
            high = 0;
            for (i = 0; i <= ORDER; i = i + 1) begin
                reduced = weight(k, i) >>> row_shift(k);
                if (reduced > 0) begin
                    high = high + 127 * reduced;
                    low = low - 128 * reduced;
                end else begin
                    high = high - 128 * reduced;
                    low = low + 127 * reduced;
                end
            end
            row_width = width_of(low, high);
        end
    endfunction

    function integer row_base;
        input integer k;
        integer r;
        begin
            row_base = 0;
            for (r = 1; r < k; r = r + 1) begin
                row_base = row_base + row_width(r);
            end
        end
    endfunction

    function integer term_base;
        input integer k;
        integer r;
        begin
            term_base = 0;
            for (r = 1; r < k; r = r + 1) begin
                term_base = term_base + row_width(r) + row_shift(r);
            end
        end
    endfunction

    // Sums are kept to 20 bits at most. The sample always fits 20 bits, so a wrap
    // in a partial sum cancels in the final one.
    function integer sum_width;
        input integer first;
        input integer last;
        input integer extra;
        integer r;
        integer reach;
        begin
            reach = extra;
            for (r = first; r <= last; r = r + 1) begin
                reach = reach + (1 << (row_width(r) + row_shift(r) - 1));
            end
            sum_width = width_of(-reach, reach - 1);
            if (sum_width > 20) begin
                sum_width = 20;
            end
        end
    endfunction

    localparam CENTRE = ORDER / 2;        // tap of the base symbol
    localparam EARLY = ORDER / 2 + 1;     // last power formed in TS2
    localparam LOW_TERMS = (ORDER + 1) / 2;
    localparam BRANCH_BITS = row_base(ORDER + 1);
    localparam TERM_BITS = term_base(ORDER + 1);
    localparam LOW_WIDTH = sum_width(1, LOW_TERMS, 0);
    localparam HIGH_WIDTH = sum_width(LOW_TERMS + 1, ORDER, 0);
    localparam ACC_WIDTH = sum_width(1, ORDER, 1 << 15);

    genvar i;
    genvar k;
    integer n;

    // TS2 TAP SELECT AND LEVEL MAP
    wire [8*ORDER+7:0] level_select;

    generate
        for (i = 0; i <= ORDER; i = i + 1) begin : g_tap
            wire [3:0] position;
            wire [1:0] symbol;

            assign position = tap_offset + i;
            assign symbol = seg[2*position +: 2];
            assign level_select[8*i +: 8] = levels[8*symbol +: 8];
        end
    endgenerate

    // Powers of mu are truncated after every step, so m_k must be built from m_(k-1)
    // and not from a product of lower powers. The chain is split over TS2 and TS3.
    reg [8*EARLY-1:0] power_early;
    reg [15:0] early_product;

    always @* begin
        power_early[7:0] = mu;
        for (n = 2; n <= EARLY; n = n + 1) begin
            early_product = power_early[8*n-9 -: 8] * mu;
            power_early[8*n-1 -: 8] = early_product[15:8];
        end
    end

    reg [8*ORDER+7:0] level_ts2;
    reg [8*EARLY-1:0] power_ts2;

    always @(posedge clk) begin
        level_ts2 <= level_select;
        power_ts2 <= power_early;
    end

    // TS3 BRANCH SUMS
    wire signed [7:0] tap [0:ORDER];
    wire [BRANCH_BITS-1:0] branch;

    generate
        for (i = 0; i <= ORDER; i = i + 1) begin : g_tap_level
            assign tap[i] = level_ts2[8*i +: 8];
        end

        for (k = 1; k <= ORDER; k = k + 1) begin : g_branch
            localparam SHIFT = row_shift(k);
            localparam WIDTH = row_width(k);
            integer sum;
            integer t;

            always @* begin
                sum = 0;
                for (t = 0; t <= ORDER; t = t + 1) begin
                    sum = sum + (weight(k, t) >>> SHIFT) * tap[t];
                end
            end

            assign branch[row_base(k) +: WIDTH] = sum[WIDTH-1:0];
        end
    endgenerate

    reg [8*ORDER-1:0] power_late;
    reg [15:0] late_product;

    always @* begin
        power_late[8*EARLY-1:0] = power_ts2;
        for (n = EARLY + 1; n <= ORDER; n = n + 1) begin
            late_product = power_late[8*n-9 -: 8] * power_ts2[7:0];
            power_late[8*n-1 -: 8] = late_product[15:8];
        end
    end

    reg [BRANCH_BITS-1:0] branch_ts3;
    reg [8*ORDER-1:0] power_ts3;
    reg [7:0] centre_ts3;

    always @(posedge clk) begin
        branch_ts3 <= branch;
        power_ts3 <= power_late;
        centre_ts3 <= level_ts2[8*CENTRE +: 8];
    end

    // P1 POLYNOMIAL TERMS
    wire [TERM_BITS-1:0] term;

    generate
        for (k = 1; k <= ORDER; k = k + 1) begin : g_term
            localparam SHIFT = row_shift(k);
            localparam WIDTH = row_width(k);
            wire signed [WIDTH-1:0] coefficient;
            wire signed [8:0] power;
            wire signed [WIDTH+8:0] product;

            assign coefficient = branch_ts3[row_base(k) +: WIDTH];
            assign power = {1'b0, power_ts3[8*k-1 -: 8]};
            assign product = coefficient * power;
            assign term[term_base(k) +: WIDTH+SHIFT] = product[WIDTH+7 -: WIDTH+SHIFT];
        end
    endgenerate

    reg [TERM_BITS-1:0] term_p1;
    reg [7:0] centre_p1;

    always @(posedge clk) begin
        term_p1 <= term;
        centre_p1 <= centre_ts3;
    end

    // P2 PARTIAL SUMS
    wire signed [19:0] term_value [1:ORDER];

    generate
        for (k = 1; k <= ORDER; k = k + 1) begin : g_term_value
            localparam TERM_WIDTH = row_width(k) + row_shift(k);
            wire signed [TERM_WIDTH-1:0] value;

            assign value = term_p1[term_base(k) +: TERM_WIDTH];
            assign term_value[k] = {{(20 - TERM_WIDTH){value[TERM_WIDTH-1]}}, value};
        end
    endgenerate

    reg signed [19:0] low_sum;
    reg signed [19:0] high_sum;

    always @* begin
        low_sum = 20'sd0;
        high_sum = 20'sd0;
        for (n = 1; n <= ORDER; n = n + 1) begin
            if (n <= LOW_TERMS) begin
                low_sum = low_sum + term_value[n];
            end else begin
                high_sum = high_sum + term_value[n];
            end
        end
    end

    reg [LOW_WIDTH-1:0] low_p2;
    reg [HIGH_WIDTH-1:0] high_p2;
    reg [7:0] centre_p2;

    always @(posedge clk) begin
        low_p2 <= low_sum[LOW_WIDTH-1:0];
        high_p2 <= high_sum[HIGH_WIDTH-1:0];
        centre_p2 <= centre_p1;
    end

    // P3 FINAL SUM
    wire [19:0] low_value;
    wire [19:0] high_value;
    wire [19:0] centre_value;
    wire [19:0] total;
    reg [ACC_WIDTH-1:0] acc_p3;

    assign low_value = {{(20 - LOW_WIDTH){low_p2[LOW_WIDTH-1]}}, low_p2};
    assign high_value = {{(20 - HIGH_WIDTH){high_p2[HIGH_WIDTH-1]}}, high_p2};
    assign centre_value = {{4{centre_p2[7]}}, centre_p2, 8'd0};
    assign total = centre_value + low_value + high_value;

    always @(posedge clk) begin
        acc_p3 <= total[ACC_WIDTH-1:0];
    end

    assign acc = {{(20 - ACC_WIDTH){acc_p3[ACC_WIDTH-1]}}, acc_p3};

endmodule
