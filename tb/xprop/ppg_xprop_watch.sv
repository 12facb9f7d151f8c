// Watches one control output for unknown bits once its domain leaves reset.
`timescale 1ns/1ps

module ppg_xprop_watch #(
    parameter string NAME = "output",
    parameter string CLOCK = "clk",
    parameter int WIDTH = 1
) (
    input wire             clk,
    input wire             released,    // the domain's reset has ended
    input wire [WIDTH-1:0] value
);

    int cycle = 0;
    int release_cycle = -1;
    int last_unknown = 0;
    int unknown_after_release = 0;

    // Sampled mid-cycle, where registered outputs are settled
    always @(negedge clk) begin
        cycle++;
        if (released && release_cycle < 0) begin
            release_cycle = cycle;
        end
        if ($isunknown(value)) begin
            last_unknown = cycle;
            if (released) begin
                if (unknown_after_release == 0) begin
                    $display("%s unknown (%b) at %s cycle %0d, %0d after reset", NAME, value, CLOCK,
                        cycle, cycle - release_cycle);
                end
                unknown_after_release++;
            end
        end
    end

    function automatic bit report();
        string known;
        if (last_unknown == cycle) begin
            known = "unknown at the end of the run";
        end else begin
            known = $sformatf("known from %s cycle %0d (%0d from the end of reset)", CLOCK,
                last_unknown + 1, last_unknown + 1 - release_cycle);
        end
        $display("output %s: %s, unknown in %0d cycles after reset: %s", NAME, known, unknown_after_release,
            unknown_after_release ? "FAIL" : "PASS");
        return unknown_after_release == 0;
    endfunction

endmodule
