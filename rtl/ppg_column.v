// Reset, start and load distribution to the two lanes of one spine column.
module ppg_column #(
    parameter COLUMN = 0                  // lanes COLUMN and COLUMN + 4
) (
    input  wire        clk,
    input  wire        rst_n,

    // from the top's register node
    input  wire        start_pulse,
    input  wire        stop_pulse,
    input  wire [7:0]  lane_enable,
    input  wire        load_valid,
    input  wire [2:0]  load_lane,
    input  wire [7:0]  load_address,
    input  wire [63:0] load_data,

    // to the lanes, index 0 north and 1 south
    output wire        lane_rst_n,
    output reg  [1:0]  lane_start,
    output reg  [1:0]  lane_stop,
    output reg  [1:0]  load_request,
    output reg  [7:0]  column_load_address,
    output reg  [63:0] column_load_data
);

    localparam [2:0] NORTH = COLUMN;
    localparam [2:0] SOUTH = COLUMN + 4;

    // RESET, TWO STAGES
    // Every lane and every sequencer takes its reset from the second stage of
    // its column, so all leave reset in the same cycle.
    reg reset_stage1;
    reg reset_stage2;

    always @(posedge clk) begin
        reset_stage1 <= rst_n;
        reset_stage2 <= reset_stage1;
    end

    assign lane_rst_n = reset_stage2;

    // START AND STOP
    wire [1:0] enabled = {lane_enable[SOUTH], lane_enable[NORTH]};

    always @(posedge clk) begin
        lane_start <= {2{reset_stage2 & start_pulse}} & enabled;
        lane_stop <= {2{reset_stage2 & stop_pulse}} & enabled;
    end

    // LOAD
    // The word and address are held by the register node until load_done, so
    // this stage only moves them next to the SRAMs.
    always @(posedge clk) begin
        load_request[0] <= reset_stage2 & load_valid & (load_lane == NORTH);
        load_request[1] <= reset_stage2 & load_valid & (load_lane == SOUTH);
    end

    always @(posedge clk) begin
        column_load_address <= load_address;
        column_load_data <= load_data;
    end

endmodule
