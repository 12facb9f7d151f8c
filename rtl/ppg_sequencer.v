// Plays one lane's pattern from its SRAM onto the tile's symbol port.
module ppg_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // control, lane enable already applied
    input  wire        start,
    input  wire        stop,
    input  wire [13:0] length,         // symbols, 4 to 8192, taken at start
    output wire        playing,

    // ring load, request held until load_done
    input  wire        load_request,
    input  wire [7:0]  load_address,
    output reg         load_done,

    // SRAM
    output wire        sram_enable,
    output wire        sram_write,
    output wire [7:0]  sram_address,
    input  wire [63:0] sram_read_data,

    // symbol port
    output reg  [7:0]  sym_data,
    output reg         sym_valid,
    output reg         sym_sync,
    input  wire        sym_credit
);

    reg        running;
    reg [2:0]  command_age;            // start or stop command on the port, and the two cycles after
    reg        credit_seen;

    reg [12:0] position;               // first pattern position of the next group
    reg [13:0] remaining;              // length minus position
    reg [13:0] pattern_length;
    reg        more;                   // remaining above 4, the next group starts inside the pattern
    reg        read_needed;
    reg [7:0]  read_address;
    reg        from_first;             // next group starts in word 0
    reg        from_previous;          // next group starts in the word read before its own
    reg        first_group;

    reg        issue_valid;
    reg        issue_read;
    reg        issue_first;
    reg        issue_from_first;
    reg        issue_from_previous;
    reg [4:0]  issue_offset;
    reg [1:0]  issue_wrap;
    reg        issue_sync;

    reg        word_valid;
    reg        word_from_first;
    reg        word_from_previous;
    reg [4:0]  word_offset;
    reg [1:0]  word_wrap;
    reg        word_sync;

    reg [63:0] first_word;
    reg [63:0] newest_word;
    reg [63:0] previous_word;

    reg        load_served;

    assign playing = running;

    // CREDIT INPUT
    // The tile takes a command two cycles after it is on the port, so a credit up
    // to then belongs to the old stream and is dropped.
    always @(posedge clk) begin
        if (!rst_n || start || stop) begin
            credit_seen <= 1'b0;
        end else begin
            credit_seen <= sym_credit & running & ~|command_age;
        end
    end

    // PLAY STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            command_age <= 3'd0;
        end else begin
            command_age <= {command_age[1:0], start | stop};
            if (stop) begin
                running <= 1'b0;
            end else if (start) begin
                running <= 1'b1;
            end
        end
    end

    // NEXT GROUP
    wire [12:0] position_step = position + 13'd4;
    wire [13:0] remaining_step = remaining - 14'd4;
    wire [1:0]  position_wrap = 2'd0 - remaining[1:0];
    wire [13:0] remaining_wrap = pattern_length - {12'd0, position_wrap};

    // The wrap decision is registered a group ahead, so it selects between
    // finished sums instead of feeding them.
    wire        more_step = remaining > 14'd8;
    wire        more_wrap = pattern_length > {11'd0, 1'b1, position_wrap};

    wire [12:0] position_next = more ? position_step : {11'd0, position_wrap};
    wire [13:0] remaining_next = more ? remaining_step : remaining_wrap;

    // A group reads at most one word: the one it starts in when it starts on a word
    // boundary, or the one it runs into from the last three positions of a word.
    // Word 0 comes from its own register, and the word of the previous group's last
    // symbol is the newest word read, or the previous one if this group reads.
    // Both cases follow from this group's position, which keeps the adders out of
    // these terms.
    wire [4:0]  word_rest = 5'd0 - position[4:0];
    wire        tail_next = (position[4:2] == 3'b110) & (|position[1:0]);
    wire        crosses_next = tail_next & (remaining > {9'd0, word_rest});
    wire        boundary_next = more & (position[4:0] == 5'd28);
    wire        word_zero_next = ~more | (position < 13'd28);
    wire        previous_next = crosses_next & (|position[12:5]);

    // Word of position + 7, the one read in both cases
    wire [7:0]  read_word_next = position[12:5] + {7'd0, position[4:0] >= 5'd25};

    // A start sets every one of these before the first credit, so they need no reset
    always @(posedge clk) begin
        if (start) begin
            position <= 13'd0;
            remaining <= length;
            pattern_length <= length;
            more <= length > 14'd4;
            read_needed <= 1'b1;
            read_address <= 8'd0;
            from_first <= 1'b1;
            from_previous <= 1'b0;
            first_group <= 1'b1;
        end else if (credit_seen) begin
            position <= position_next;
            remaining <= remaining_next;
            more <= more ? more_step : more_wrap;
            read_needed <= crosses_next | boundary_next;
            read_address <= read_word_next;
            from_first <= word_zero_next;
            from_previous <= previous_next;
            first_group <= 1'b0;
        end
    end

    // SRAM ACCESS
    // A read always wins. Reads never come in two consecutive cycles, so a load
    // waits one cycle at most.
    wire read_now = credit_seen & read_needed;
    wire write_now = load_request & ~load_served & ~read_now;

    assign sram_enable = read_now | write_now;
    assign sram_write = write_now;
    assign sram_address = read_now ? read_address : load_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            load_served <= 1'b0;
            load_done <= 1'b0;
        end else begin
            load_served <= load_request & (load_served | write_now);
            load_done <= write_now;
        end
    end

    // ISSUE STAGE
    wire wrap_now = ~|remaining[13:2];
    wire sync_now = (~|position) | wrap_now;

    always @(posedge clk) begin
        if (!rst_n || start || stop) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= credit_seen;
        end
    end

    always @(posedge clk) begin
        issue_read <= read_now;
        issue_first <= first_group;
        issue_from_first <= from_first;
        issue_from_previous <= from_previous;
        issue_offset <= position[4:0];
        issue_wrap <= wrap_now ? remaining[1:0] : 2'd0;
        issue_sync <= sync_now;
    end

    // WORD STAGE
    always @(posedge clk) begin
        if (!rst_n || start || stop) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        word_from_first <= issue_from_first;
        word_from_previous <= issue_from_previous;
        word_offset <= issue_offset;
        word_wrap <= issue_wrap;
        word_sync <= issue_sync;
    end

    // The SRAM output is valid only in the cycle after a read.
    always @(posedge clk) begin
        if (issue_valid && issue_read) begin
            previous_word <= newest_word;
            newest_word <= sram_read_data;
        end
        if (issue_valid && issue_read && issue_first) begin
            first_word <= sram_read_data;
        end
    end

    // UNPACK
    wire [63:0] base_word = word_from_first ? first_word : (word_from_previous ? previous_word : newest_word);
    wire [69:0] window = {newest_word[5:0], base_word};
    wire [7:0]  run = window[{1'b0, word_offset, 1'b0} +: 8];

    // Positions past the pattern's end continue from symbol 0 of word 0
    reg [7:0] group;
    always @(*) begin
        case (word_wrap)
            2'd1: group = {first_word[5:0], run[1:0]};
            2'd2: group = {first_word[3:0], run[3:0]};
            2'd3: group = {first_word[1:0], run[5:0]};
            default: group = run;
        endcase
    end

    // SYMBOL OUTPUT
    always @(posedge clk) begin
        if (!rst_n) begin
            sym_data <= 8'h00;
            sym_valid <= 1'b0;
            sym_sync <= 1'b0;
        end else if (stop) begin
            sym_data <= 8'h00;
            sym_valid <= 1'b0;
            sym_sync <= 1'b1;
        end else if (start) begin
            sym_data <= 8'h01;
            sym_valid <= 1'b0;
            sym_sync <= 1'b1;
        end else if (word_valid) begin
            sym_data <= group;
            sym_valid <= 1'b1;
            sym_sync <= word_sync;
        end else begin
            sym_data <= 8'h00;
            sym_valid <= 1'b0;
            sym_sync <= 1'b0;
        end
    end

endmodule
