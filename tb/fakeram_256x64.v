`timescale 1ns/1ps
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];
    integer    lane;

    // Words that were never loaded hold a pattern of their own, so a read of
    // the wrong word cannot pass for the loaded one.
    initial begin
        lane = ppg_tb_pkg::lane_of_path($sformatf("%m"));
        ppg_tb_pkg::sram_instances++;
        if (lane < 0) begin
            ppg_tb_pkg::unknown_instances++;
        end
        for (int address = 0; address < 256; address++) begin
            memory[address] = ppg_tb_pkg::sram_initial_word(lane, address);
        end
        rd_out = '0;
    end

    // The output is only defined after a read, so any other cycle leaves a
    // fixed poison word on it.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= 64'hDEAD_0BAD_DEAD_0BAD;
            if (lane >= 0) begin
                ppg_tb_pkg::write_time[lane].push_back($realtime);
                ppg_tb_pkg::write_address[lane].push_back(int'(addr_in));
                ppg_tb_pkg::write_data[lane].push_back(wd_in);
            end
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
            if (lane >= 0) begin
                ppg_tb_pkg::read_time[lane].push_back($realtime);
                ppg_tb_pkg::read_address[lane].push_back(int'(addr_in));
            end
        end else begin
            rd_out <= 64'hDEAD_0BAD_DEAD_0BAD;
        end
    end

endmodule
