// Symbol port input register, symbol store and tap-select read of one lane.
module ppg_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  sym_data,
    input  wire        sym_valid,
    input  wire        sym_sync,
    output wire        command_start,
    output wire        command_stop,
    input  wire        running,
    input  wire        prbs_mode,
    input  wire        grant,
    input  wire [7:0]  prbs_symbols,
    input  wire        read_valid,
    input  wire        read_grant,
    input  wire        read_slip,
    input  wire [6:0]  read_base,
    input  wire [23:0] read_offset,
    input  wire [63:0] read_mu,
    output wire [31:0] seg,
    output wire [23:0] tap_offset,
    output wire [63:0] mu,
    output wire        acc_valid,
    output wire [1:0]  acc_marker,
    output wire        overrun
);

    // The interpolator puts its sum out this many cycles after the tap select
    localparam integer FARROW_LATENCY = 5;

    // INPUT REGISTER AND COMMANDS

    reg [7:0] input_data;
    reg       input_valid;
    reg       input_sync;
    reg       command_start_q;
    reg       command_stop_q;
    wire      command = input_sync & ~input_valid;
    wire      flush = command_start_q | command_stop_q;

    // The input register has no reset. It holds the port's previous cycle,
    // whose rst_n the registered reset carries in the same cycle, so a
    // command is ignored exactly while rst_n is asserted at the port.
    always @(posedge clk) begin
        input_data <= sym_data;
        input_valid <= sym_valid;
        input_sync <= sym_sync;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            command_start_q <= 1'b0;
            command_stop_q <= 1'b0;
        end else begin
            command_start_q <= command & (input_data == 8'h01);
            command_stop_q <= command & (input_data == 8'h00);
        end
    end

    assign command_start = command_start_q;
    assign command_stop = command_stop_q;

    // EXPECTED ARRIVALS

    // A port group comes back on the input register five cycles after its
    // grant, a generator group is ready one cycle after it.
    reg [4:0] expect_port;
    reg       expect_prbs;
    reg       first_group;
    reg       overrun_q;
    wire      port_accept = expect_port[4] & input_valid;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            expect_port <= 5'd0;
            expect_prbs <= 1'b0;
        end else begin
            expect_port <= {expect_port[3:0], grant & ~prbs_mode};
            expect_prbs <= grant & prbs_mode;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            first_group <= 1'b0;
        end else if (command_start_q) begin
            first_group <= 1'b1;
        end else if (expect_prbs) begin
            first_group <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || command_start_q) begin
            overrun_q <= 1'b0;
        end else if (running && input_valid && !expect_port[4]) begin
            overrun_q <= 1'b1;
        end
    end

    assign overrun = overrun_q;

    // STORE

    // Group slot g holds stream symbols 4g to 4g+3, so symbol n is at
    // bits 2n+1:2n. The store keeps its contents through a reset.
    reg  [4:0]   write_group;
    wire [31:0]  mark;
    wire [255:0] store;
    wire         write_slot = expect_port[4] | expect_prbs;
    wire         write_enable = port_accept | expect_prbs;
    wire [7:0]   write_data = expect_prbs ? prbs_symbols : input_data;
    wire         write_mark = expect_prbs ? first_group : input_valid & input_sync;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_group <= 5'd0;
        end else if (write_slot) begin
            write_group <= write_group + 5'd1;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_slot
            localparam [4:0] SLOT = g;
            reg [7:0] symbols;
            reg       marked;

            always @(posedge clk) begin
                if (write_enable && write_group == SLOT) begin
                    symbols <= write_data;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    marked <= 1'b0;
                end else if (write_slot && write_group == SLOT) begin
                    marked <= write_mark;
                end
            end

            assign store[8*g+7:8*g] = symbols;
            assign mark[g] = marked;
        end
    endgenerate

    // SEGMENT ROTATION

    // Each level takes the high half of the remaining shift, so the window
    // narrows from 79 symbols to the 16 of the segment.
    wire [157:0] rotate6;
    wire [93:0]  rotate5;
    wire [61:0]  rotate4;
    wire [45:0]  rotate3;
    wire [37:0]  rotate2;
    wire [33:0]  rotate1;
    wire [31:0]  rotate0;

    genvar m;
    generate
        for (m = 0; m < 79; m = m + 1) begin : g_rotate6
            assign rotate6[2*m+1:2*m] = read_base[6] ? store[2*((m+64)%128)+1:2*((m+64)%128)] : store[2*m+1:2*m];
        end
        for (m = 0; m < 47; m = m + 1) begin : g_rotate5
            assign rotate5[2*m+1:2*m] = read_base[5] ? rotate6[2*(m+32)+1:2*(m+32)] : rotate6[2*m+1:2*m];
        end
        for (m = 0; m < 31; m = m + 1) begin : g_rotate4
            assign rotate4[2*m+1:2*m] = read_base[4] ? rotate5[2*(m+16)+1:2*(m+16)] : rotate5[2*m+1:2*m];
        end
        for (m = 0; m < 23; m = m + 1) begin : g_rotate3
            assign rotate3[2*m+1:2*m] = read_base[3] ? rotate4[2*(m+8)+1:2*(m+8)] : rotate4[2*m+1:2*m];
        end
        for (m = 0; m < 19; m = m + 1) begin : g_rotate2
            assign rotate2[2*m+1:2*m] = read_base[2] ? rotate3[2*(m+4)+1:2*(m+4)] : rotate3[2*m+1:2*m];
        end
        for (m = 0; m < 17; m = m + 1) begin : g_rotate1
            assign rotate1[2*m+1:2*m] = read_base[1] ? rotate2[2*(m+2)+1:2*(m+2)] : rotate2[2*m+1:2*m];
        end
        for (m = 0; m < 16; m = m + 1) begin : g_rotate0
            assign rotate0[2*m+1:2*m] = read_base[0] ? rotate1[2*(m+1)+1:2*(m+1)] : rotate1[2*m+1:2*m];
        end
    endgenerate

    // TAP SELECT

    reg  [4:0]  read_group;
    reg  [31:0] seg_q;
    reg  [23:0] tap_offset_q;
    reg  [63:0] mu_q;
    reg         sample_valid;
    reg  [1:0]  sample_marker;
    wire        trigger = read_grant & mark[read_group];

    always @(posedge clk) begin
        seg_q <= rotate0;
        tap_offset_q <= read_offset;
        mu_q <= read_mu;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            read_group <= 5'd0;
        end else if (read_grant) begin
            read_group <= read_group + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            sample_valid <= 1'b0;
            sample_marker <= 2'b00;
        end else begin
            sample_valid <= read_valid;
            sample_marker <= {read_slip, trigger};
        end
    end

    assign seg = seg_q;
    assign tap_offset = tap_offset_q;
    assign mu = mu_q;

    // ALIGNMENT WITH THE INTERPOLATOR SUM

    reg [3*FARROW_LATENCY-1:0] acc_line;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            acc_line <= {3*FARROW_LATENCY{1'b0}};
        end else begin
            acc_line <= {acc_line[3*FARROW_LATENCY-4:0], sample_marker, sample_valid};
        end
    end

    assign acc_valid = acc_line[3*FARROW_LATENCY-3];
    assign acc_marker = acc_line[3*FARROW_LATENCY-1:3*FARROW_LATENCY-2];

endmodule
