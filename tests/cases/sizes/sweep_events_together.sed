# Banks 8 and 9 send their sweep events without the extra cycle, in the cycles of the events of banks 0 and 1.
# expect: BENCH FAIL sweeper:
s/^  if (BANK >= 8) begin : g_sweep_late$/  if (1'b0) begin : g_sweep_late/
