// Ring node of the top with start, stop, lane and SRAM load registers.
module ppg_top_regs (
    input  wire          clk,
    input  wire          ring_clk,
    input  wire          rst_n,
    input  wire          ring_rst_n,
    input  wire [7:0]    ring_in_data,
    input  wire          ring_in_valid,
    input  wire          ring_in_frame,
    output wire [7:0]    ring_out_data,
    output wire          ring_out_valid,
    output wire          ring_out_frame,
    output wire          core_ready_ring,
    output reg           start_pulse,
    output reg           stop_pulse,
    output wire [7:0]    lane_enable,
    output wire [8*14-1:0] lane_length,
    output reg           load_valid,
    output reg  [2:0]    load_lane,
    output reg  [7:0]    load_address,
    output reg  [63:0]   load_data,
    input  wire          load_done,
    input  wire [7:0]    lane_playing
);

    // REGISTER MAP
    localparam [7:0] ADDRESS_CONTROL        = 8'h00;
    localparam [7:0] ADDRESS_LANE_ENABLE    = 8'h01;
    localparam [7:0] ADDRESS_STATUS         = 8'h02;
    localparam [7:0] ADDRESS_LOAD_DATA_LOW  = 8'h04;
    localparam [7:0] ADDRESS_LOAD_DATA_HIGH = 8'h05;
    localparam [7:0] ADDRESS_LOAD_COMMAND   = 8'h06;

    localparam [13:0] LENGTH_RESET   = 14'd8192;
    localparam [13:0] LENGTH_MINIMUM = 14'd4;
    localparam [13:0] LENGTH_MAXIMUM = 14'd8192;

    localparam WIDTH = 120;
    localparam [WIDTH-1:0] RESET_VALUE = {{8{LENGTH_RESET}}, 8'hFF};

    wire [7:0]  address;
    wire        access_read;
    wire        write_strobe;
    wire [31:0] write_data;
    reg  [31:0] read_data;
    reg  [2:0]  access_status;

    wire        busy;
    wire        ready;
    wire        clear_held;
    wire        clearing;
    wire        loaded_ring;
    wire        ring_running;
    wire        status_copied;
    wire        load_next;
    wire        load;
    reg         load_command;          // load with a load command, as one register for its fan-out
    wire [WIDTH-1:0] core_copy;
    wire [7:0]  status_ring;

    reg  [7:0]   held_lane_enable;
    reg  [111:0] held_length;
    reg          command_start;
    reg          command_stop;
    reg          command_load;
    reg  [2:0]   held_load_lane;
    reg  [7:0]   held_load_address;
    reg  [31:0]  load_data_low;
    reg  [31:0]  load_data_high;

    // FRAME PORT
    ppg_ring_port u_port (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame),
        .address        (address),
        .access_read    (access_read),
        .write_strobe   (write_strobe),
        .write_data     (write_data),
        .read_data      (read_data),
        .access_status  (access_status)
    );

    // ACCESS CHECKS
    wire length_register = (address[7:3] == 5'b00010);
    wire load_data_register = (address == ADDRESS_LOAD_DATA_LOW) || (address == ADDRESS_LOAD_DATA_HIGH);
    wire core_register = (address == ADDRESS_CONTROL) || (address == ADDRESS_LANE_ENABLE) ||
                         (address == ADDRESS_LOAD_COMMAND) || length_register;
    wire status_register = (address == ADDRESS_STATUS);
    wire length_valid = (write_data[13:0] >= LENGTH_MINIMUM) && (write_data[13:0] <= LENGTH_MAXIMUM);
    wire load_pending = command_load & busy;

    always @(*) begin
        if (access_read) begin
            if (!core_register && !status_register && !load_data_register)
                access_status = 3'b100;
            else if (!load_data_register && !ready)
                access_status = 3'b010;
            else
                access_status = 3'b001;
        end else begin
            if (!core_register && !load_data_register)
                access_status = 3'b100;
            else if (load_data_register && (load_pending || clearing))
                access_status = 3'b010;
            else if (core_register && (!ready || busy || (length_register && !length_valid)))
                access_status = 3'b010;
            else
                access_status = 3'b001;
        end
    end

    wire write_enable = write_strobe & access_status[0];
    wire send = write_enable & core_register;

    // READ DATA
    // After a ring reset the load buffer clears only once an unacknowledged
    // load has taken it, so until then it reads as its reset value.
    always @(*) begin
        if (length_register) begin
            read_data = {18'd0, held_length[14*address[2:0] +: 14]};
        end else begin
            case (address)
                ADDRESS_LANE_ENABLE:    read_data = {24'd0, held_lane_enable};
                ADDRESS_STATUS:         read_data = {24'd0, status_ring};
                ADDRESS_LOAD_DATA_LOW:  read_data = clearing ? 32'd0 : load_data_low;
                ADDRESS_LOAD_DATA_HIGH: read_data = clearing ? 32'd0 : load_data_high;
                default:                read_data = 32'd0;
            endcase
        end
    end

    // HELD COPIES
    always @(posedge ring_clk) begin
        if (clear_held)
            held_lane_enable <= 8'hFF;
        else if (write_enable && address == ADDRESS_LANE_ENABLE)
            held_lane_enable <= write_data[7:0];
    end

    // Each length is written through its own case arm. A variable part-select
    // here becomes a select with a negative base in the netlist of the
    // mutation check's reader, which its simulator evaluates wrongly.
    always @(posedge ring_clk) begin
        if (clear_held)
            held_length <= {8{LENGTH_RESET}};
        else if (write_enable && length_register) begin
            case (address[2:0])
                3'd0: held_length[13:0] <= write_data[13:0];
                3'd1: held_length[27:14] <= write_data[13:0];
                3'd2: held_length[41:28] <= write_data[13:0];
                3'd3: held_length[55:42] <= write_data[13:0];
                3'd4: held_length[69:56] <= write_data[13:0];
                3'd5: held_length[83:70] <= write_data[13:0];
                3'd6: held_length[97:84] <= write_data[13:0];
                3'd7: held_length[111:98] <= write_data[13:0];
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            load_data_low <= 32'd0;
        else if (write_enable && address == ADDRESS_LOAD_DATA_LOW)
            load_data_low <= write_data;
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            load_data_high <= 32'd0;
        else if (write_enable && address == ADDRESS_LOAD_DATA_HIGH)
            load_data_high <= write_data;
    end

    always @(posedge ring_clk) begin
        if (clear_held) begin
            held_load_lane <= 3'd0;
            held_load_address <= 8'd0;
        end else if (write_enable && address == ADDRESS_LOAD_COMMAND) begin
            held_load_lane <= write_data[10:8];
            held_load_address <= write_data[7:0];
        end
    end

    // ONE-SHOT COMMANDS
    // Each command bit is held for its own transfer only and clears when the
    // acknowledge returns, so no later transfer or reload can repeat it.
    always @(posedge ring_clk) begin
        if (clear_held) begin
            command_start <= 1'b0;
            command_stop <= 1'b0;
        end else if (write_enable && address == ADDRESS_CONTROL) begin
            command_start <= write_data[0];
            command_stop <= write_data[1];
        end else if (!busy) begin
            command_start <= 1'b0;
            command_stop <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (clear_held)
            command_load <= 1'b0;
        else if (write_enable && address == ADDRESS_LOAD_COMMAND)
            command_load <= 1'b1;
        else if (!busy)
            command_load <= 1'b0;
    end

    // CROSSINGS
    // The acknowledge waits for the sequencer's load_done, so a load stays
    // pending on the ring side until the word is in the SRAM.
    ppg_cdc_hold #(
        .WIDTH       (WIDTH),
        .RESET_VALUE (RESET_VALUE)
    ) u_hold (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .clk              (clk),
        .rst_n            (rst_n),
        .held             ({held_length, held_lane_enable}),
        .send             (send),
        .status_copied    (status_copied),
        .busy             (busy),
        .ready            (ready),
        .clear_held       (clear_held),
        .clearing         (clearing),
        .loaded_ring      (loaded_ring),
        .ring_running     (ring_running),
        .hold_acknowledge (load_valid),
        .load_next        (load_next),
        .load             (load),
        .core_copy        (core_copy)
    );

    ppg_cdc_snapshot #(
        .WIDTH (8)
    ) u_snapshot (
        .clk         (clk),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .loaded_ring (loaded_ring),
        .status      (lane_playing),
        .status_ring (status_ring),
        .copied      (status_copied)
    );

    assign core_ready_ring = ready;

    // CORE COPIES
    assign lane_enable = core_copy[7:0];
    assign lane_length = core_copy[119:8];

    always @(posedge clk) begin
        start_pulse <= rst_n & load & command_start & ~command_stop;
    end

    always @(posedge clk) begin
        stop_pulse <= rst_n & load & command_stop;
    end

    always @(posedge clk) begin
        load_command <= load_next & command_load;
    end

    // A load taken by the core stays pending through a reset of the core
    // alone and is written once the lanes leave it, since its access may
    // already be answered. Only both resets together drop it.
    always @(posedge clk) begin
        if (!rst_n && !ring_running)
            load_valid <= 1'b0;
        else if (load_command)
            load_valid <= 1'b1;
        else if (load_done)
            load_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n && !ring_running) begin
            load_lane <= 3'd0;
            load_address <= 8'd0;
            load_data <= 64'd0;
        end else if (load_command) begin
            load_lane <= held_load_lane;
            load_address <= held_load_address;
            load_data <= {load_data_high, load_data_low};
        end
    end

endmodule
