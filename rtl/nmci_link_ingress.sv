// Link ingress FIFO

module nmci_link_ingress (
    input  logic         ck,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         link_valid,
    input  logic [127:0] link_uop,
    output logic         link_ready,
    input  logic         head_removed,
    output logic         head_valid,
    output logic [31:0]  head_word,
    output logic         head_malformed,
    output logic [31:0]  head_pc_select,
    output logic [15:0]  head_bank_select,
    output logic [6:0]   held_next
);

    // Input register
    logic         transfer;
    logic         input_valid;
    logic [127:0] input_word;
    logic         input_clock;

    assign transfer = link_valid & link_ready;

    nmci_clock_gate u_input_gate (
        .clk         (ck),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (input_clock)
    );

    always_ff @(posedge input_clock) begin
        input_word <= link_uop;
    end

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= transfer;
        end
    end

    // Output buffer state
    // Three slots hold the head and the words behind it. Room is judged from
    // registered state alone, with no credit for this cycle's removal, so the
    // crossbar decision never reaches the macro pins.
    logic [2:0]  slot_valid;
    logic [31:0] slot_word [3];
    logic [2:0]  slot_malformed;
    logic        read_pending;
    logic [6:0]  stored_count;
    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic        room;
    logic        stored_empty;
    logic        bypass;
    logic        store;
    logic        read;

    assign room = ~slot_valid[2] & ~(slot_valid[1] & read_pending);
    assign stored_empty = (stored_count == 7'd0);
    assign bypass = input_valid & stored_empty & room;
    assign store = input_valid & ~bypass;
    assign read = ~stored_empty & room;

    // FIFO macros, low and high halves of the word
    logic [127:0] read_word;

    nmci_rf64x64 u_fifo_low (
        .clk           (ck),
        .test_enable   (scan_en),
        .write_enable  (store),
        .write_address (write_pointer),
        .write_data    (input_word[63:0]),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (read_word[63:0])
    );

    nmci_rf64x64 u_fifo_high (
        .clk           (ck),
        .test_enable   (scan_en),
        .write_enable  (store),
        .write_address (write_pointer),
        .write_data    (input_word[127:64]),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (read_word[127:64])
    );

    // Count the stored words
    logic [6:0] next_stored_count;

    always_comb begin
        if (store & ~read) begin
            next_stored_count = stored_count + 7'd1;
        end else if (~store & read) begin
            next_stored_count = stored_count - 7'd1;
        end else begin
            next_stored_count = stored_count;
        end
    end

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            stored_count <= 7'd0;
            read_pending <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {5'd0, store};
            read_pointer <= read_pointer + {5'd0, read};
            stored_count <= next_stored_count;
            read_pending <= read;
        end
    end

    // Words entering the buffer this cycle, older first
    logic        first_valid;
    logic [31:0] first_word;
    logic        first_malformed;
    logic        second_valid;
    logic        input_malformed;
    logic        read_malformed;

    assign input_malformed = |input_word[127:32];
    assign read_malformed = |read_word[127:32];
    assign first_valid = read_pending | bypass;
    assign first_word = read_pending ? read_word[31:0] : input_word[31:0];
    assign first_malformed = read_pending ? read_malformed : input_malformed;
    assign second_valid = read_pending & bypass;

    // Slots left after the head leaves
    logic [2:0]  kept_valid;
    logic [31:0] kept_word [3];
    logic [2:0]  kept_malformed;

    assign kept_valid = head_removed ? {1'b0, slot_valid[2:1]} : slot_valid;
    assign kept_word[0] = head_removed ? slot_word[1] : slot_word[0];
    assign kept_word[1] = head_removed ? slot_word[2] : slot_word[1];
    assign kept_word[2] = slot_word[2];
    assign kept_malformed = head_removed ? {1'b0, slot_malformed[2:1]} : slot_malformed;

    // Place the new words behind the kept ones
    logic [2:0] first_here;
    logic [2:0] second_here;

    assign first_here[0] = ~kept_valid[0];
    assign first_here[1] = ~kept_valid[1] & kept_valid[0];
    assign first_here[2] = ~kept_valid[2] & kept_valid[1];
    assign second_here[0] = 1'b0;
    assign second_here[1] = first_here[0];
    assign second_here[2] = first_here[1];

    logic [2:0]  next_valid;
    logic [31:0] next_word [3];
    logic [2:0]  next_malformed;

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            next_valid[slot] = kept_valid[slot] | (first_here[slot] & first_valid) | (second_here[slot] & second_valid);
            if (kept_valid[slot]) begin
                next_word[slot] = kept_word[slot];
                next_malformed[slot] = kept_malformed[slot];
            end else if (first_here[slot]) begin
                next_word[slot] = first_word;
                next_malformed[slot] = first_malformed;
            end else begin
                next_word[slot] = input_word[31:0];
                next_malformed[slot] = input_malformed;
            end
        end
    end

    // Decode the head's pseudo-channel and bank ahead of the crossbar
    // Each source is decoded before the slot mux, which waits on the late removal.
    logic [31:0] next_pc_select;
    logic [15:0] next_bank_select;

    always_comb begin
        if (kept_valid[0]) begin
            if (head_removed) begin
                next_pc_select = 32'd1 << slot_word[1][4:0];
                next_bank_select = 16'd1 << slot_word[1][9:6];
            end else begin
                next_pc_select = head_pc_select;
                next_bank_select = head_bank_select;
            end
        end else begin
            next_pc_select = 32'd1 << first_word[4:0];
            next_bank_select = 16'd1 << first_word[9:6];
        end
    end

    // Slot registers, each on its own gated clock
    // The enables come from registered state and cover every case in which a slot
    // takes a new word, so the late removal only steers the muxes.
    logic [2:0] slot_enable;
    logic [2:0] slot_clock;

    assign slot_enable[0] = slot_valid[1] | first_valid;
    assign slot_enable[1] = slot_valid[2] | (slot_valid[0] & first_valid) | second_valid;
    assign slot_enable[2] = (slot_valid[1] & first_valid) | (slot_valid[0] & second_valid);

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
        logic [31:0] word;
        logic        malformed;

        nmci_clock_gate u_slot_gate (
            .clk         (ck),
            .enable      (slot_enable[slot]),
            .test_enable (scan_en),
            .gated_clk   (slot_clock[slot])
        );

        always_ff @(posedge slot_clock[slot]) begin
            word <= next_word[slot];
            malformed <= next_malformed[slot];
        end

        assign slot_word[slot] = word;
        assign slot_malformed[slot] = malformed;
    end

    always_ff @(posedge slot_clock[0]) begin
        head_pc_select <= next_pc_select;
        head_bank_select <= next_bank_select;
    end

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            slot_valid <= 3'b000;
        end else begin
            slot_valid <= next_valid;
        end
    end

    assign head_valid = slot_valid[0];
    assign head_word = slot_word[0];
    assign head_malformed = slot_malformed[0];

    // Held words and ready
    // A word is held from its transfer until the crossbar removes it, so at most
    // 64 are held and the macros never overflow. The late transfer and removal
    // only choose among values prepared from the count.
    logic [6:0] held_count;
    logic       held_almost_full;
    logic       held_full;
    logic       space;

    assign held_almost_full = (held_count == 7'd63);
    assign held_full = held_count[6];

    always_comb begin
        if (transfer & ~head_removed) begin
            held_next = held_count + 7'd1;
        end else if (~transfer & head_removed) begin
            held_next = held_count - 7'd1;
        end else begin
            held_next = held_count;
        end
    end

    always_ff @(posedge ck) begin
        if (!reset_n) begin
            held_count <= 7'd0;
            space <= 1'b0;
        end else begin
            held_count <= held_next;
            space <= ~(held_full & ~head_removed) & ~(held_almost_full & transfer & ~head_removed);
        end
    end

    // Refuse transfers from the first cycle of a reset, before the registers clear
    assign link_ready = space & reset_n;

endmodule
