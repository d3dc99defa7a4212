    // pass-through endpoints; both reset their counters with the pin itself
    int          link_epoch = 0;
    int          link_budget = 0;
    logic        link_drain = 1'b1;
    int          link_credits;
    int          sender_hold;
    int unsigned words_sent;
    int          edges_since_release;
    int          first_send_edge;
    int          link_fill;
    int          link_owed;
    int          receiver_hold;
    int unsigned words_received;

    function automatic logic [127:0] link_word(input int unsigned sequence_number);
        return {sequence_number, ~sequence_number, sequence_number ^ 32'hA5A5_5A5A, link_epoch};
    endfunction

    always @(posedge clk_fabric or negedge rst_fabric_n) begin : sender
        logic send;
        if (!rst_fabric_n) begin
            link_credits <= LINK_CREDITS;
            sender_hold <= 2;
            words_sent <= 0;
            edges_since_release <= 0;
            first_send_edge <= -1;
            pt_valid_i <= 1'b0;
            pt_data_i <= '0;
        end else begin
            send = link_budget > 0 && sender_hold == 0 && link_credits > 0;
            link_credits <= link_credits - int'(send) + int'(pt_credit_o);
            if (link_credits - int'(send) + int'(pt_credit_o) > LINK_CREDITS) begin
                fail("pass-through: more credits returned than words sent");
            end
            if (sender_hold > 0) begin
                sender_hold <= sender_hold - 1;
            end
            edges_since_release <= edges_since_release + 1;
            if (send && first_send_edge < 0) begin
                first_send_edge <= edges_since_release + 1;
            end
            pt_valid_i <= send;
            pt_data_i <= send ? link_word(words_sent) : {4{$urandom}};
            words_sent <= words_sent + int'(send);
            if (send) begin
                link_budget--;
            end
        end
    end

    always @(posedge clk_fabric or negedge rst_fabric_n) begin : receiver
        logic drain;
        logic give;
        if (!rst_fabric_n) begin
            link_fill <= 0;
            link_owed <= 0;
            receiver_hold <= 2;
            words_received <= 0;
            pt_credit_i <= 1'b0;
        end else begin
            if (pt_valid_o) begin
                if (link_fill >= LINK_CREDITS) begin
                    fail("pass-through: word without a credit");
                end
                if (pt_data_o !== link_word(words_received)) begin
                    fail($sformatf("pass-through: word %0h, want %0h", pt_data_o, link_word(words_received)));
                end
            end
            drain = link_drain && link_fill > 0 && $urandom_range(0, 3) != 0;
            give = receiver_hold == 0 && link_owed > 0;
            link_fill <= link_fill + int'(pt_valid_o) - int'(drain);
            link_owed <= link_owed + int'(drain) - int'(give);
            words_received <= words_received + int'(pt_valid_o);
            pt_credit_i <= give;
            if (receiver_hold > 0) begin
                receiver_hold <= receiver_hold - 1;
            end
        end
    end

    always @(posedge clk_fabric) begin
        if (fabric_rst_n === 1'b0 && (pt_valid_o || pt_credit_o)) begin
            fail("pass-through: output while the fabric is in reset");
        end
    end

    task automatic link_settle();
        link_drain = 1'b1;
        wait (link_budget == 0);
        fabric_cycles(24);
        checks++;
        if (link_credits != LINK_CREDITS || words_received != words_sent || link_fill != 0 || link_owed != 0) begin
            fail($sformatf("pass-through: credits %0d, sent %0d, received %0d, fill %0d, owed %0d",
                           link_credits, words_sent, words_received, link_fill, link_owed));
        end
    endtask

    task automatic fabric_reset_pulse(input int fall_phase, input int rise_phase);
        #(fall_phase);
        rst_fabric_n = 1'b0;
        link_epoch++;
        #(FABRIC_RESET_MIN);
        #(rise_phase);
        rst_fabric_n = 1'b1;
    endtask

    // a burst through the link, then a reset at every cycle of it
    task automatic test_link();
        link_budget = 64;
        link_settle();

        for (int offset = 0; offset < 24; offset++) begin
            link_budget = 16;
            fabric_cycles(offset);
            fabric_reset_pulse(2 + offset % 5 * 3, 2 + offset % 4 * 4);
            link_budget = 8;
            @(posedge clk_fabric);
            #1;
            wait (first_send_edge >= 0);
            checks++;
            if (first_send_edge != 3) begin
                fail($sformatf("pass-through: first word after reset at edge %0d", first_send_edge));
            end
            link_settle();
        end
        $display("pass-through: %0d resets in a burst", 24);
    endtask
