# Both macros of a page pair on the gate of the pair's lower macro, enabled by either one
s/\.enable\(coef_enable\[m\] \|\| bist_clock_request\[m\]\)/.enable(|coef_enable[m \/ PAGE_MACROS * PAGE_MACROS +: PAGE_MACROS] || |bist_clock_request[m \/ PAGE_MACROS * PAGE_MACROS +: PAGE_MACROS])/
    or die "pair_gate: no per-macro gate enable in the lane\n";
s/\.macro_clk\(macro_clk\[m\]\)/.macro_clk(macro_clk[m \/ PAGE_MACROS * PAGE_MACROS])/
    or die "pair_gate: no per-macro clock in the lane\n";
