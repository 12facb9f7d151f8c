// Pattern SRAM of one lane, 256 words of 64 bits, quiet in shift.
module ppg_sram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // The macro is not scanned, so its chip enable is held low while the chains shift
    wire quiet_enable = enable & ~scan_en;
    wire quiet_write = write & ~scan_en;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (quiet_enable),
        .we_in   (quiet_write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
