// Held ring copies that reach the core copies on a request toggle.
module ppg_cdc_hold #(
    parameter             WIDTH       = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             ring_clk,
    input  wire             ring_rst_n,
    input  wire             clk,
    input  wire             rst_n,

    // ring domain
    input  wire [WIDTH-1:0] held,
    input  wire             send,              // a write entered the held copies
    input  wire             status_copied,     // a status snapshot arrived
    output wire             busy,              // transfer not yet acknowledged
    output wire             ready,             // core out of reset and reloaded
    output wire             clear_held,        // held copies take their reset values
    output reg              clearing,          // ring reset not yet applied to the held copies
    output wire             loaded_ring,       // core loaded since its reset, synchronized

    // core domain
    input  wire             hold_acknowledge,  // keeps the acknowledge back, e.g. while a load is pending
    output wire             ring_running,      // ring reset released, synchronized
    output wire             load_next,         // load in the next cycle
    output reg              load,              // core copies take the held copies at this edge
    output reg  [WIDTH-1:0] core_copy
);

    localparam [1:0] STATE_RELOAD = 2'd0;
    localparam [1:0] STATE_WAIT   = 2'd1;
    localparam [1:0] STATE_FRESH  = 2'd2;
    localparam [1:0] STATE_READY  = 2'd3;

    reg        request;
    reg  [1:0] state;
    reg        fresh_seen;
    reg        request_seen;
    reg        acknowledge;
    reg        core_loaded;
    reg        ring_released;

    wire       acknowledge_ring;
    wire       request_core;
    wire       issue;

    // RING SIDE
    ppg_sync u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_ring)
    );

    ppg_sync u_loaded_sync (
        .clk (ring_clk),
        .d   (core_loaded),
        .q   (loaded_ring)
    );

    assign busy = request ^ acknowledge_ring;
    assign ready = (state == STATE_READY);
    assign issue = ring_rst_n & ~clearing & ~busy & (state == STATE_RELOAD);

    // The toggle keeps its value through a ring reset, so the core sees no
    // request that was never made. It is cleared only while the core has not
    // loaded since its own reset, which gives it a value at power-up.
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            request <= request & loaded_ring;
        else if (send || issue)
            request <= ~request;
    end

    always @(posedge ring_clk) begin
        ring_released <= ring_rst_n;
    end

    // Held copies clear only once no transfer is reading them.
    assign clear_held = (~ring_rst_n | clearing) & ~busy;

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            clearing <= 1'b1;
        else if (!busy)
            clearing <= 1'b0;
    end

    // Reload after either reset, then two fresh snapshots before ready
    always @(posedge ring_clk) begin
        if (!ring_rst_n || clearing) begin
            state <= STATE_RELOAD;
        end else begin
            case (state)
                STATE_RELOAD: begin
                    if (!busy)
                        state <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    if (!busy)
                        state <= loaded_ring ? STATE_FRESH : STATE_RELOAD;
                end
                STATE_FRESH: begin
                    if (!loaded_ring)
                        state <= STATE_RELOAD;
                    else if (status_copied && fresh_seen)
                        state <= STATE_READY;
                end
                default: begin
                    if (!loaded_ring)
                        state <= STATE_RELOAD;
                end
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (state != STATE_FRESH)
            fresh_seen <= 1'b0;
        else if (status_copied)
            fresh_seen <= 1'b1;
    end

    // CORE SIDE
    ppg_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_core)
    );

    ppg_sync u_ring_reset_sync (
        .clk (clk),
        .d   (ring_released),
        .q   (ring_running)
    );

    // Edge register, no reset. While the core alone is in reset a toggle
    // waits here and is loaded once the reset ends: the ring side learns of
    // the reset a few of its cycles late and may have answered the access.
    // While both resets are asserted it follows the toggle, which gives it a
    // value at power-up.
    always @(posedge clk) begin
        if (rst_n || !ring_running)
            request_seen <= request_core;
    end

    assign load_next = rst_n & (request_core ^ request_seen);

    always @(posedge clk) begin
        load <= load_next;
    end

    always @(posedge clk) begin
        if (!load && !hold_acknowledge)
            acknowledge <= request_seen;
    end

    // The core copies keep their values through a reset of the core alone,
    // so a lane started in the first cycles after it plays the held values
    // before the reload has repeated them. Both resets together give them
    // their reset values.
    always @(posedge clk) begin
        if (!rst_n && !ring_running)
            core_copy <= RESET_VALUE;
        else if (load)
            core_copy <= held;
    end

    always @(posedge clk) begin
        if (!rst_n)
            core_loaded <= 1'b0;
        else if (load)
            core_loaded <= 1'b1;
    end

endmodule
