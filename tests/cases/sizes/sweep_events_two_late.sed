# Banks 8 and 9 hold their sweep events one cycle more, into the cycles of the events of banks 1 and 2.
# expect: BENCH FAIL sweeper:
/^    sweep_event_t sweep_hold;$/a\
    sweep_event_t sweep_later;\
\
    always_ff @(posedge clk or negedge rst_n) begin\
      if (!rst_n) begin\
        sweep_later <= '0;\
      end else begin\
        sweep_later <= sweep_hold;\
      end\
    end
s/^        sweep_event <= sweep_hold;$/        sweep_event <= sweep_later;/
